// FP32 divider

module fp_div (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [31:0] a,
  input  wire [31:0] b,
  output wire        busy,
  output wire        done,
  output wire [31:0] y
);

// Decode operands
wire       sign_a = a[31];
wire       sign_b = b[31];
wire [7:0] exponent_a = a[30:23];
wire [7:0] exponent_b = b[30:23];

wire zero_a = exponent_a == 8'd0;
wire zero_b = exponent_b == 8'd0;
wire top_a = exponent_a == 8'hFF;
wire top_b = exponent_b == 8'hFF;
wire empty_fraction_a = a[22:0] == 23'd0;
wire empty_fraction_b = b[22:0] == 23'd0;
wire infinite_a = top_a & empty_fraction_a;
wire infinite_b = top_b & empty_fraction_b;
wire nan_a = top_a & ~empty_fraction_a;
wire nan_b = top_b & ~empty_fraction_b;

// Resolve special operands
wire operand_nan = nan_a | nan_b | (infinite_a & infinite_b) | (zero_a & zero_b);
wire operand_infinite = infinite_a | zero_b;
wire operand_zero = zero_a | infinite_b;

// Control
reg       active;
reg [3:0] step;
reg       finished;

wire last_step = step == 4'd13;

always @(posedge clk) begin
  if (!rst_n) begin
    active <= 1'b0;
    step <= 4'd0;
    finished <= 1'b0;
  end else if (start) begin
    active <= 1'b1;
    step <= 4'd0;
    finished <= 1'b0;
  end else if (active) begin
    active <= ~last_step;
    step <= step + 4'd1;
    finished <= last_step;
  end else begin
    finished <= 1'b0;
  end
end

assign busy = active;
assign done = finished;

// Two restoring steps a cycle
// The remainder stays below twice the divisor, so the quotient bit before the
// binary point comes first and the quotient holds 26 bits after 13 cycles.
reg [24:0] remainder;
reg [23:0] divisor;
reg [25:0] quotient;
reg [9:0]  exponent;
reg        sign;
reg        result_nan;
reg        result_infinite;
reg        result_zero;

wire [25:0] first_difference = {1'b0, remainder} - {2'b00, divisor};
wire        first_bit = ~first_difference[25];
wire [24:0] first_remainder = first_bit ? first_difference[24:0] : remainder;
wire [25:0] second_partial = {first_remainder, 1'b0};
wire [25:0] second_difference = second_partial - {2'b00, divisor};
wire        second_bit = ~second_difference[25];
wire [24:0] second_remainder = second_bit ? second_difference[24:0] : second_partial[24:0];

always @(posedge clk) begin
  if (start) begin
    remainder <= {1'b0, ~zero_a, a[22:0]};
    divisor <= {~zero_b, b[22:0]};
    quotient <= 26'd0;
    exponent <= {2'b00, exponent_a} - {2'b00, exponent_b} + 10'd127;
    sign <= sign_a ^ sign_b;
    result_nan <= operand_nan;
    result_infinite <= operand_infinite;
    result_zero <= operand_zero;
  end else if (active && !last_step) begin
    remainder <= {second_remainder[23:0], 1'b0};
    quotient <= {quotient[23:0], first_bit, second_bit};
  end
end

// Normalize so that the leading quotient bit is bit 23
wire        leading = quotient[25];
wire [23:0] significand = leading ? quotient[25:2] : quotient[24:1];
wire        round_bit = leading ? quotient[1] : quotient[0];
wire        sticky = (leading & quotient[0]) | (|remainder);
wire [9:0]  normal_exponent = leading ? exponent : exponent - 10'd1;

// Round to nearest even
wire        round_up = round_bit & (sticky | significand[0]);
wire [24:0] rounded = {1'b0, significand} + {24'd0, round_up};
wire [9:0]  rounded_exponent = normal_exponent + {9'd0, rounded[24]};

// Flush below the smallest normal, saturate to infinity above the largest
wire underflow = rounded_exponent[9] | (rounded_exponent == 10'd0);
wire overflow = ~rounded_exponent[9] & (rounded_exponent[8] | (rounded_exponent[7:0] == 8'hFF));

reg [31:0] result;

always @(posedge clk) begin
  if (active && last_step) begin
    if (result_nan) begin
      result <= 32'h7FC00000;
    end else if (result_infinite || overflow) begin
      result <= {sign, 8'hFF, 23'd0};
    end else if (result_zero || underflow) begin
      result <= {sign, 31'd0};
    end else begin
      result <= {sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end
end

assign y = result;

endmodule
