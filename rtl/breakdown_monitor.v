// Breakdown and convergence tests
module breakdown_monitor (
  input  wire        clk,
  input  wire        rst_n,

  // limits from the configuration
  input  wire [31:0] tolerance,
  input  wire [31:0] rho_threshold,
  input  wire [31:0] omega_threshold,

  // values under test
  input  wire        sum_valid,
  input  wire [2:0]  sum_sel,
  input  wire [31:0] sum_data,
  input  wire        quotient_valid,
  input  wire [31:0] quotient,

  // tested sums
  output reg         checked_sum_valid,
  output reg  [2:0]  checked_sum_sel,
  output reg  [31:0] checked_sum,
  output reg         sum_zero,
  output reg         sum_finite,
  output reg         sum_converged,
  output reg         sum_below_rho,

  // tested quotients
  output reg         checked_quotient_valid,
  output reg  [31:0] checked_quotient,
  output reg         quotient_finite,
  output reg         quotient_below_omega
);

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  function is_nan;
    input [30:0] value;
    begin
      is_nan = (value[30:23] == 8'hFF) & (value[22:0] != 23'd0);
    end
  endfunction

  // Compare two magnitudes by a tree of four-bit groups. Returns
  // {a < b, a == b}.
  function [1:0] magnitude_order;
    input [31:0] a;
    input [31:0] b;
    reg [31:0] less;
    reg [31:0] equal;
    integer width;
    integer k;
    begin
      less = ~a & b;
      equal = ~(a ^ b);
      for (width = 1; width < 32; width = width * 2) begin
        for (k = 0; k < 32; k = k + 2 * width) begin
          less[k] = less[k + width] | (equal[k + width] & less[k]);
          equal[k] = equal[k + width] & equal[k];
        end
      end
      magnitude_order = {less[0], equal[0]};
    end
  endfunction

  // Compare as IEEE-754 does, subnormals as zero, false for a NaN
  function at_most;
    input [31:0] value;
    input [31:0] limit;
    reg [31:0] value_magnitude;
    reg [31:0] limit_magnitude;
    reg [1:0]  order;
    reg        both_zero;
    begin
      value_magnitude = (value[30:23] == 8'd0) ? 32'd0 : {1'b0, value[30:0]};
      limit_magnitude = (limit[30:23] == 8'd0) ? 32'd0 : {1'b0, limit[30:0]};
      order = magnitude_order(value_magnitude, limit_magnitude);
      both_zero = (value[30:23] == 8'd0) & (limit[30:23] == 8'd0);
      case ({value[31], limit[31]})
        2'b00: at_most = order[1] | order[0];
        2'b11: at_most = ~order[1];
        2'b10: at_most = 1'b1;
        default: at_most = both_zero;
      endcase
      at_most = at_most & ~is_nan(value[30:0]) & ~is_nan(limit[30:0]);
    end
  endfunction

  function magnitude_below;
    input [30:0] value;
    input [31:0] limit;
    reg [31:0] value_magnitude;
    reg [31:0] limit_magnitude;
    reg [1:0]  order;
    begin
      value_magnitude = (value[30:23] == 8'd0) ? 32'd0 : {1'b0, value};
      limit_magnitude = (limit[30:23] == 8'd0) ? 32'd0 : {1'b0, limit[30:0]};
      order = magnitude_order(value_magnitude, limit_magnitude);
      magnitude_below = ~limit[31] & order[1] & ~is_nan(value) & ~is_nan(limit[30:0]);
    end
  endfunction

  // Test the sums
  always @(posedge clk) begin
    if (!local_rst_n)
      checked_sum_valid <= 1'b0;
    else
      checked_sum_valid <= sum_valid;
  end

  always @(posedge clk) begin
    checked_sum_sel <= sum_sel;
    checked_sum <= sum_data;
    sum_zero <= sum_data[30:23] == 8'd0;
    sum_finite <= sum_data[30:23] != 8'hFF;
    sum_converged <= at_most(sum_data, tolerance);
    sum_below_rho <= magnitude_below(sum_data[30:0], rho_threshold);
  end

  // Test the quotients
  always @(posedge clk) begin
    if (!local_rst_n)
      checked_quotient_valid <= 1'b0;
    else
      checked_quotient_valid <= quotient_valid;
  end

  always @(posedge clk) begin
    checked_quotient <= quotient;
    quotient_finite <= quotient[30:23] != 8'hFF;
    quotient_below_omega <= magnitude_below(quotient[30:0], omega_threshold);
  end

endmodule
