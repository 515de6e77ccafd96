// FP32 fused multiply-add

module fp_fma (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] b,
  input  wire [31:0] c,
  output wire [31:0] y
);

parameter LATENCY = 5;   // y holds the result of the operands presented LATENCY cycles earlier

// Carry-save adder on window-wide rows
function [74:0] carry_save_sum;
  input [74:0] x;
  input [74:0] z;
  input [74:0] w;
  begin
    carry_save_sum = x ^ z ^ w;
  end
endfunction

function [74:0] carry_save_carry;
  input [74:0] x;
  input [74:0] z;
  input [74:0] w;
  begin
    carry_save_carry = {(x[73:0] & z[73:0]) | (x[73:0] & w[73:0]) | (z[73:0] & w[73:0]), 1'b0};
  end
endfunction

// Register the operands
reg [31:0] operand_a;
reg [31:0] operand_b;
reg [31:0] operand_c;

always @(posedge clk) begin
  operand_a <= a;
  operand_b <= b;
  operand_c <= c;
end

// Decode operands
wire       sign_a = operand_a[31];
wire       sign_b = operand_b[31];
wire       sign_c = operand_c[31];
wire [7:0] exponent_a = operand_a[30:23];
wire [7:0] exponent_b = operand_b[30:23];
wire [7:0] exponent_c = operand_c[30:23];

wire zero_a = exponent_a == 8'd0;
wire zero_b = exponent_b == 8'd0;
wire zero_c = exponent_c == 8'd0;
wire top_a = exponent_a == 8'hFF;
wire top_b = exponent_b == 8'hFF;
wire top_c = exponent_c == 8'hFF;
wire empty_fraction_a = operand_a[22:0] == 23'd0;
wire empty_fraction_b = operand_b[22:0] == 23'd0;
wire empty_fraction_c = operand_c[22:0] == 23'd0;
wire infinite_a = top_a & empty_fraction_a;
wire infinite_b = top_b & empty_fraction_b;
wire infinite_c = top_c & empty_fraction_c;
wire nan_a = top_a & ~empty_fraction_a;
wire nan_b = top_b & ~empty_fraction_b;
wire nan_c = top_c & ~empty_fraction_c;

wire sign_product = sign_a ^ sign_b;
wire subtract = sign_product ^ sign_c;
wire product_zero = zero_a | zero_b;

// Resolve special operands
wire infinite_product = infinite_a | infinite_b;
wire invalid_product = (infinite_a & zero_b) | (infinite_b & zero_a);
wire invalid_sum = infinite_product & infinite_c & subtract;
wire result_nan = nan_a | nan_b | nan_c | invalid_product | invalid_sum;
wire result_infinite = infinite_product | infinite_c;
wire infinite_sign = infinite_product ? sign_product : sign_c;

// Form Booth digits of b
// Subnormal operands read as zero. A zero product clears every digit, so the
// rows sum to zero and the leading bit of b need not be masked.
wire [23:0] significand_a = {1'b1, operand_a[22:0]};
wire [26:0] booth_bits = {2'b00, 1'b1, operand_b[22:0], 1'b0};
wire [12:0] booth_one;
wire [12:0] booth_two;
wire [12:0] booth_negative;
wire [25:0] booth_row [0:12];

genvar digit;
generate
  for (digit = 0; digit < 13; digit = digit + 1) begin : booth
    wire [2:0] window = booth_bits[2 * digit + 2 : 2 * digit];
    wire [25:0] magnitude;
    assign booth_one[digit] = (window[1] ^ window[0]) & ~product_zero;
    assign booth_two[digit] = ((window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0])) & ~product_zero;
    assign booth_negative[digit] = window[2];
    assign magnitude = ({26{booth_one[digit]}} & {2'b00, significand_a}) | ({26{booth_two[digit]}} & {1'b0, significand_a, 1'b0});
    assign booth_row[digit] = magnitude ^ {26{booth_negative[digit]}};
  end
endgenerate

// Place the partial products
// Each negative row is its one's complement plus a one in the next row. The
// sign extensions are replaced by constant ones, so the rows sum to the
// product modulo 2^75.
wire [74:0] row_0 = {46'd0, 1'b1, ~booth_negative[0], booth_negative[0], booth_negative[0], booth_row[0][24:0]};
wire [74:0] row_1 = {47'd0, ~booth_negative[1], booth_row[1][24:0], 1'b0, booth_negative[0]};
wire [74:0] row_2 = {44'd0, 1'b1, ~booth_negative[2], booth_row[2][24:0], 1'b0, booth_negative[1], 2'd0};
wire [74:0] row_3 = {42'd0, 1'b1, ~booth_negative[3], booth_row[3][24:0], 1'b0, booth_negative[2], 4'd0};
wire [74:0] row_4 = {40'd0, 1'b1, ~booth_negative[4], booth_row[4][24:0], 1'b0, booth_negative[3], 6'd0};
wire [74:0] row_5 = {38'd0, 1'b1, ~booth_negative[5], booth_row[5][24:0], 1'b0, booth_negative[4], 8'd0};
wire [74:0] row_6 = {36'd0, 1'b1, ~booth_negative[6], booth_row[6][24:0], 1'b0, booth_negative[5], 10'd0};
wire [74:0] row_7 = {34'd0, 1'b1, ~booth_negative[7], booth_row[7][24:0], 1'b0, booth_negative[6], 12'd0};
wire [74:0] row_8 = {32'd0, 1'b1, ~booth_negative[8], booth_row[8][24:0], 1'b0, booth_negative[7], 14'd0};
wire [74:0] row_9 = {30'd0, 1'b1, ~booth_negative[9], booth_row[9][24:0], 1'b0, booth_negative[8], 16'd0};
wire [74:0] row_10 = {28'd0, 1'b1, ~booth_negative[10], booth_row[10][24:0], 1'b0, booth_negative[9], 18'd0};
wire [74:0] row_11 = {{27{1'b1}}, ~booth_negative[11], booth_row[11][24:0], 1'b0, booth_negative[10], 20'd0};
wire [74:0] row_12 = {27'd0, booth_row[12][23:0], 1'b0, booth_negative[11], 22'd0};

// Reduce thirteen rows to two
wire [74:0] level1_sum_0 = carry_save_sum(row_0, row_1, row_2);
wire [74:0] level1_carry_0 = carry_save_carry(row_0, row_1, row_2);
wire [74:0] level1_sum_1 = carry_save_sum(row_3, row_4, row_5);
wire [74:0] level1_carry_1 = carry_save_carry(row_3, row_4, row_5);
wire [74:0] level1_sum_2 = carry_save_sum(row_6, row_7, row_8);
wire [74:0] level1_carry_2 = carry_save_carry(row_6, row_7, row_8);
wire [74:0] level1_sum_3 = carry_save_sum(row_9, row_10, row_11);
wire [74:0] level1_carry_3 = carry_save_carry(row_9, row_10, row_11);

wire [74:0] level2_sum_0 = carry_save_sum(level1_sum_0, level1_carry_0, level1_sum_1);
wire [74:0] level2_carry_0 = carry_save_carry(level1_sum_0, level1_carry_0, level1_sum_1);
wire [74:0] level2_sum_1 = carry_save_sum(level1_carry_1, level1_sum_2, level1_carry_2);
wire [74:0] level2_carry_1 = carry_save_carry(level1_carry_1, level1_sum_2, level1_carry_2);
wire [74:0] level2_sum_2 = carry_save_sum(level1_sum_3, level1_carry_3, row_12);
wire [74:0] level2_carry_2 = carry_save_carry(level1_sum_3, level1_carry_3, row_12);

wire [74:0] level3_sum_0 = carry_save_sum(level2_sum_0, level2_carry_0, level2_sum_1);
wire [74:0] level3_carry_0 = carry_save_carry(level2_sum_0, level2_carry_0, level2_sum_1);
wire [74:0] level3_sum_1 = carry_save_sum(level2_carry_1, level2_sum_2, level2_carry_2);
wire [74:0] level3_carry_1 = carry_save_carry(level2_carry_1, level2_sum_2, level2_carry_2);

wire [74:0] level4_sum = carry_save_sum(level3_sum_0, level3_carry_0, level3_sum_1);
wire [74:0] level4_carry = carry_save_carry(level3_sum_0, level3_carry_0, level3_sum_1);

wire [74:0] product_sum = carry_save_sum(level4_sum, level4_carry, level3_carry_1);
wire [74:0] product_carry = carry_save_carry(level4_sum, level4_carry, level3_carry_1);

// Place c against the product
// The window holds the product in bits 47:0. The addend is shifted right from
// bits 73:50 by exponent_a + exponent_b - exponent_c - 100. A larger c stays
// at the top, where the product only decides the round and sticky bits, which
// gives the same rounded result.
wire [9:0] align_distance = {2'b00, exponent_a} + {2'b00, exponent_b} - {2'b00, exponent_c} - 10'd100;
wire       addend_dominant = product_zero | (~zero_c & align_distance[9]);
wire       align_saturated = align_distance[8] | align_distance[7];
wire [6:0] align_shift = addend_dominant ? 7'd0 : (align_saturated ? 7'd127 : align_distance[6:0]);
wire [23:0] significand_c = {~zero_c, operand_c[22:0] & {23{~zero_c}}};

// Shift the addend right, largest step first
wire [73:0] addend_window = {significand_c, 50'd0};
wire [73:0] addend_shift_64 = align_shift[6] ? {64'd0, addend_window[73:64]} : addend_window;
wire [73:0] addend_shift_32 = align_shift[5] ? {32'd0, addend_shift_64[73:32]} : addend_shift_64;
wire [73:0] addend_shift_16 = align_shift[4] ? {16'd0, addend_shift_32[73:16]} : addend_shift_32;
wire [73:0] addend_shift_8 = align_shift[3] ? {8'd0, addend_shift_16[73:8]} : addend_shift_16;
wire [73:0] addend_shift_4 = align_shift[2] ? {4'd0, addend_shift_8[73:4]} : addend_shift_8;
wire [73:0] addend_shift_2 = align_shift[1] ? {2'd0, addend_shift_4[73:2]} : addend_shift_4;
wire [73:0] addend_aligned = align_shift[0] ? {1'b0, addend_shift_2[73:1]} : addend_shift_2;

// Collect addend bits shifted below the window
wire [23:0] addend_below;

genvar bit_index;
generate
  for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : below
    assign addend_below[bit_index] = significand_c[bit_index] & (align_shift > bit_index + 50);
  end
endgenerate

wire addend_sticky = |addend_below;

// Add the addend, complemented for a subtraction
wire [74:0] addend_row = {subtract, addend_aligned ^ {74{subtract}}};
wire [74:0] window_sum = carry_save_sum(product_sum, product_carry, addend_row);
wire [74:0] window_carry = carry_save_carry(product_sum, product_carry, addend_row);

// Exponent of window bit 73
wire [9:0] product_exponent = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd100;
wire [9:0] window_exponent = addend_dominant ? {2'b00, exponent_c} : product_exponent;

reg [74:0] stage1_sum;
reg [74:0] stage1_carry;
reg        stage1_sticky;
reg        stage1_subtract;
reg        stage1_sign_product;
reg        stage1_sign_c;
reg [9:0]  stage1_exponent;
reg        stage1_nan;
reg        stage1_infinite;
reg        stage1_infinite_sign;

always @(posedge clk) begin
  stage1_sum <= window_sum;
  stage1_carry <= window_carry;
  stage1_sticky <= addend_sticky;
  stage1_subtract <= subtract;
  stage1_sign_product <= sign_product;
  stage1_sign_c <= sign_c;
  stage1_exponent <= window_exponent;
  stage1_nan <= result_nan;
  stage1_infinite <= result_infinite;
  stage1_infinite_sign <= infinite_sign;
end

// Add the two rows with and without a carry-in
wire [74:0] add_generate [0:7];
wire [74:0] add_propagate [0:7];

assign add_generate[0] = stage1_sum & stage1_carry;
assign add_propagate[0] = stage1_sum ^ stage1_carry;

genvar level;
genvar position;
generate
  for (level = 0; level < 7; level = level + 1) begin : prefix
    for (position = 0; position < 75; position = position + 1) begin : node
      if ((position >> level) % 2 == 1) begin : combine
        localparam integer SOURCE = ((position >> level) << level) - 1;
        assign add_generate[level + 1][position] = add_generate[level][position] | (add_propagate[level][position] & add_generate[level][SOURCE]);
        assign add_propagate[level + 1][position] = add_propagate[level][position] & add_propagate[level][SOURCE];
      end else begin : pass
        assign add_generate[level + 1][position] = add_generate[level][position];
        assign add_propagate[level + 1][position] = add_propagate[level][position];
      end
    end
  end
endgenerate

wire [74:0] carry_without = {add_generate[7][73:0], 1'b0};
wire [74:0] carry_with = {add_generate[7][73:0] | add_propagate[7][73:0], 1'b1};
wire [74:0] total_without = add_propagate[0] ^ carry_without;
wire [74:0] total_with = add_propagate[0] ^ carry_with;

// Take the magnitude of the sum
// A subtraction with sticky bits takes the sum without carry-in, which
// accounts for the fraction below the window. A subtraction that went negative
// is the complement of that sum, so no second increment is needed.
wire exact_subtract = stage1_subtract & ~stage1_sticky;
wire sum_negative = exact_subtract & total_with[74];
wire [73:0] magnitude = sum_negative ? ~total_without[73:0] : (exact_subtract ? total_with[73:0] : total_without[73:0]);

reg [73:0] stage2_magnitude;
reg        stage2_sticky;
reg        stage2_sign;
reg        stage2_zero_sign;
reg [9:0]  stage2_exponent;
reg        stage2_nan;
reg        stage2_infinite;
reg        stage2_infinite_sign;

always @(posedge clk) begin
  stage2_magnitude <= magnitude;
  stage2_sticky <= stage1_sticky;
  stage2_sign <= sum_negative ? stage1_sign_c : stage1_sign_product;
  stage2_zero_sign <= stage1_sign_product & stage1_sign_c;
  stage2_exponent <= stage1_exponent;
  stage2_nan <= stage1_nan;
  stage2_infinite <= stage1_infinite;
  stage2_infinite_sign <= stage1_infinite_sign;
end

// Count leading zeros over a 128-bit tree
// The one below the magnitude stops the count at 74 for a zero sum.
wire [127:0] count_input = {stage2_magnitude, 1'b1, 53'd0};
wire [127:0] count_empty [0:7];
wire [895:0] count_value [0:7];

genvar group;
generate
  for (position = 0; position < 128; position = position + 1) begin : leaf
    assign count_empty[0][position] = ~count_input[position];
    assign count_value[0][7 * position +: 7] = 7'd0;
  end
  for (level = 1; level < 8; level = level + 1) begin : count_level
    for (group = 0; group < (128 >> level); group = group + 1) begin : count_group
      wire upper_empty = count_empty[level - 1][2 * group + 1];
      wire [6:0] upper_value = count_value[level - 1][7 * (2 * group + 1) +: 7];
      wire [6:0] lower_value = count_value[level - 1][7 * (2 * group) +: 7];
      assign count_empty[level][group] = upper_empty & count_empty[level - 1][2 * group];
      assign count_value[level][7 * group +: 7] = upper_empty ? (lower_value | (7'd1 << (level - 1))) : upper_value;
    end
    for (group = (128 >> level); group < 128; group = group + 1) begin : count_unused
      assign count_empty[level][group] = 1'b0;
      assign count_value[level][7 * group +: 7] = 7'd0;
    end
  end
endgenerate

wire [6:0] leading_zeros = count_value[7][6:0];
wire       magnitude_zero = leading_zeros[6] & leading_zeros[3] & leading_zeros[1];

// Shift the leading one to bit 73, largest step first
wire [73:0] normal_shift_64 = leading_zeros[6] ? {stage2_magnitude[9:0], 64'd0} : stage2_magnitude;
wire [73:0] normal_shift_32 = leading_zeros[5] ? {normal_shift_64[41:0], 32'd0} : normal_shift_64;
wire [73:0] normal_shift_16 = leading_zeros[4] ? {normal_shift_32[57:0], 16'd0} : normal_shift_32;
wire [73:0] normal_shift_8 = leading_zeros[3] ? {normal_shift_16[65:0], 8'd0} : normal_shift_16;
wire [73:0] normal_shift_4 = leading_zeros[2] ? {normal_shift_8[69:0], 4'd0} : normal_shift_8;
wire [73:0] normal_shift_2 = leading_zeros[1] ? {normal_shift_4[71:0], 2'd0} : normal_shift_4;
wire [73:0] normalized = leading_zeros[0] ? {normal_shift_2[72:0], 1'b0} : normal_shift_2;

// Collect the bits that land below the round bit
wire [48:0] magnitude_below;

generate
  for (bit_index = 0; bit_index < 49; bit_index = bit_index + 1) begin : below_round
    assign magnitude_below[bit_index] = stage2_magnitude[bit_index] & ({1'b0, leading_zeros} < 8'd49 - bit_index);
  end
endgenerate

wire [9:0] normal_exponent = stage2_exponent - {3'd0, leading_zeros};

reg [23:0] stage3_significand;
reg        stage3_round;
reg        stage3_sticky;
reg [9:0]  stage3_exponent;
reg        stage3_sign;
reg        stage3_zero;
reg        stage3_zero_sign;
reg        stage3_nan;
reg        stage3_infinite;
reg        stage3_infinite_sign;

always @(posedge clk) begin
  stage3_significand <= normalized[73:50];
  stage3_round <= normalized[49];
  stage3_sticky <= stage2_sticky | (|magnitude_below);
  stage3_exponent <= normal_exponent;
  stage3_sign <= stage2_sign;
  stage3_zero <= magnitude_zero;
  stage3_zero_sign <= stage2_zero_sign;
  stage3_nan <= stage2_nan;
  stage3_infinite <= stage2_infinite;
  stage3_infinite_sign <= stage2_infinite_sign;
end

// Round to nearest even
wire        round_up = stage3_round & (stage3_sticky | stage3_significand[0]);
wire [24:0] rounded = {1'b0, stage3_significand} + {24'd0, round_up};
wire [9:0]  rounded_exponent = stage3_exponent + {9'd0, rounded[24]};

// Flush below the smallest normal, saturate to infinity above the largest
wire underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);
wire overflow = ~rounded_exponent[9] & (rounded_exponent[8] | (rounded_exponent[7:0] == 8'hFF));

reg [31:0] result;

always @(posedge clk) begin
  if (stage3_nan) begin
    result <= 32'h7FC00000;
  end else if (stage3_infinite) begin
    result <= {stage3_infinite_sign, 8'hFF, 23'd0};
  end else if (stage3_zero) begin
    result <= {stage3_zero_sign, 31'd0};
  end else if (overflow) begin
    result <= {stage3_sign, 8'hFF, 23'd0};
  end else if (underflow) begin
    result <= {stage3_sign, 31'd0};
  end else begin
    result <= {stage3_sign, rounded_exponent[7:0], rounded[22:0]};
  end
end

assign y = result;

endmodule
