// FP32 adder

module fp_add (
  input  wire        clk,
  input  wire [31:0] a,
  input  wire [31:0] c,
  output wire [31:0] y
);

parameter LATENCY = 3;   // y holds the sum of the operands presented LATENCY cycles earlier

// Operand registers
reg [31:0] operand_a;
reg [31:0] operand_c;

always @(posedge clk) begin
  operand_a <= a;
  operand_c <= c;
end

// Decode operands
wire       sign_a = operand_a[31];
wire       sign_c = operand_c[31];
wire [7:0] exponent_a = operand_a[30:23];
wire [7:0] exponent_c = operand_c[30:23];

wire zero_a = exponent_a == 8'd0;
wire zero_c = exponent_c == 8'd0;
wire top_a = exponent_a == 8'hFF;
wire top_c = exponent_c == 8'hFF;
wire empty_fraction_a = operand_a[22:0] == 23'd0;
wire empty_fraction_c = operand_c[22:0] == 23'd0;
wire infinite_a = top_a & empty_fraction_a;
wire infinite_c = top_c & empty_fraction_c;
wire nan_a = top_a & ~empty_fraction_a;
wire nan_c = top_c & ~empty_fraction_c;
wire subtract = sign_a ^ sign_c;

// Resolve special operands
wire result_nan = nan_a | nan_c | (infinite_a & infinite_c & subtract);
wire result_infinite = infinite_a | infinite_c;
wire infinite_sign = infinite_a ? sign_a : sign_c;

// Align each operand against the other
// Both shifts run in parallel with the magnitude compare, which then picks one.
wire [7:0]  difference_a = exponent_a - exponent_c;
wire [7:0]  difference_c = exponent_c - exponent_a;
wire [23:0] significand_a = {~zero_a, operand_a[22:0] & {23{~zero_a}}};
wire [23:0] significand_c = {~zero_c, operand_c[22:0] & {23{~zero_c}}};

wire [25:0] aligned_a = {significand_a, 2'b00} >> difference_c;
wire [25:0] aligned_c = {significand_c, 2'b00} >> difference_a;

// Collect bits shifted below the round bit
wire [23:0] below_a;
wire [23:0] below_c;

genvar bit_index;
generate
  for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin : below
    assign below_a[bit_index] = significand_a[bit_index] & (difference_c > bit_index + 2);
    assign below_c[bit_index] = significand_c[bit_index] & (difference_a > bit_index + 2);
  end
endgenerate

// Order the operands by magnitude
// Subnormals compare above zero here, but both read as zero, so the order
// between them does not matter.
wire        swap = operand_c[30:0] > operand_a[30:0];
wire        large_sign = swap ? sign_c : sign_a;
wire [7:0]  large_exponent = swap ? exponent_c : exponent_a;
wire [23:0] large_significand = swap ? significand_c : significand_a;
wire [25:0] small_aligned = swap ? aligned_a : aligned_c;
wire        small_sticky = swap ? |below_a : |below_c;

// Add or subtract
// The sticky bit sits below the round bit, so subtracting it as an ordinary
// bit rounds the same as the exact difference.
wire [27:0] large_window = {1'b0, large_significand, 3'b000};
wire [27:0] small_window = {1'b0, small_aligned, small_sticky};
wire [27:0] sum = subtract ? large_window - small_window : large_window + small_window;

reg [27:0] stage1_sum;
reg [7:0]  stage1_exponent;
reg        stage1_sign;
reg        stage1_zero_sign;
reg        stage1_nan;
reg        stage1_infinite;
reg        stage1_infinite_sign;

always @(posedge clk) begin
  stage1_sum <= sum;
  stage1_exponent <= large_exponent;
  stage1_sign <= large_sign;
  stage1_zero_sign <= sign_a & sign_c;
  stage1_nan <= result_nan;
  stage1_infinite <= result_infinite;
  stage1_infinite_sign <= infinite_sign;
end

// Count leading zeros
// The one below the sum stops the count at 28 for a zero sum.
wire [31:0] count_input = {stage1_sum, 1'b1, 3'd0};
wire [31:0] count_empty [0:5];
wire [159:0] count_value [0:5];

genvar level;
genvar group;
generate
  for (group = 0; group < 32; group = group + 1) begin : leaf
    assign count_empty[0][group] = ~count_input[group];
    assign count_value[0][5 * group +: 5] = 5'd0;
  end
  for (level = 1; level < 6; level = level + 1) begin : count_level
    for (group = 0; group < (32 >> level); group = group + 1) begin : count_group
      wire upper_empty = count_empty[level - 1][2 * group + 1];
      wire [4:0] upper_value = count_value[level - 1][5 * (2 * group + 1) +: 5];
      wire [4:0] lower_value = count_value[level - 1][5 * (2 * group) +: 5];
      assign count_empty[level][group] = upper_empty & count_empty[level - 1][2 * group];
      assign count_value[level][5 * group +: 5] = upper_empty ? (lower_value | (5'd1 << (level - 1))) : upper_value;
    end
    for (group = (32 >> level); group < 32; group = group + 1) begin : count_unused
      assign count_empty[level][group] = 1'b0;
      assign count_value[level][5 * group +: 5] = 5'd0;
    end
  end
endgenerate

wire [4:0] leading_zeros = count_value[5][4:0];
wire       sum_zero = leading_zeros[4] & leading_zeros[3] & leading_zeros[2];

// Shift the leading one to bit 27
wire [27:0] normalized = stage1_sum << leading_zeros;

// Form both exponents that rounding can give
// A carry out of bit 27 in the sum makes the exponent one above the larger
// operand's, so the exponent is that plus one, less the leading zeros.
wire [9:0] exponent_base = {2'b00, stage1_exponent} + 10'd1 - {5'd0, leading_zeros};
wire [9:0] exponent_next = {2'b00, stage1_exponent} + 10'd2 - {5'd0, leading_zeros};
wire underflow_base = exponent_base[9] | (exponent_base == 10'd0);
wire underflow_next = exponent_next[9] | (exponent_next == 10'd0);
wire overflow_base = ~exponent_base[9] & (exponent_base[8] | (exponent_base[7:0] == 8'hFF));
wire overflow_next = ~exponent_next[9] & (exponent_next[8] | (exponent_next[7:0] == 8'hFF));

// Round to nearest even
wire        round_bit = normalized[3];
wire        sticky = |normalized[2:0];
wire        round_up = round_bit & (sticky | normalized[4]);
wire        round_carry = round_up & (&normalized[27:4]);
wire [23:0] rounded = normalized[27:4] + {23'd0, round_up};
wire [7:0]  rounded_exponent = round_carry ? exponent_next[7:0] : exponent_base[7:0];

// Flush below the smallest normal, saturate to infinity above the largest
wire underflow = round_carry ? underflow_next : underflow_base;
wire overflow = round_carry ? overflow_next : overflow_base;

reg [31:0] result;

always @(posedge clk) begin
  if (stage1_nan) begin
    result <= 32'h7FC00000;
  end else if (stage1_infinite) begin
    result <= {stage1_infinite_sign, 8'hFF, 23'd0};
  end else if (sum_zero) begin
    result <= {stage1_zero_sign, 31'd0};
  end else if (overflow) begin
    result <= {stage1_sign, 8'hFF, 23'd0};
  end else if (underflow) begin
    result <= {stage1_sign, 31'd0};
  end else begin
    result <= {stage1_sign, rounded_exponent, rounded[22:0]};
  end
end

assign y = result;

endmodule
