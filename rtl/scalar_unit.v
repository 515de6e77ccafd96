// Scalar arithmetic
module scalar_unit (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // operation from the sequencer
  input  wire        request,
  input  wire [1:0]  operation,
  input  wire [31:0] operand_a,
  input  wire [31:0] operand_b,
  input  wire [31:0] operand_c,

  // quotient
  output wire        quotient_valid,
  output wire [31:0] quotient
);

  // Operations: a/b; a/b and then c times the quotient kept as the next
  // denominator; (a times b) over the kept denominator.
  localparam [1:0] DIVIDE = 2'd0;
  localparam [1:0] OMEGA = 2'd1;
  localparam [1:0] BETA = 2'd2;

  localparam FMA_LATENCY = 5;
  localparam [31:0] NEGATIVE_ZERO = 32'h80000000;

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // Register the operation
  reg        operation_valid;
  reg [1:0]  operation_code;
  reg [31:0] value_a;
  reg [31:0] value_b;
  reg [31:0] value_c;
  wire       operand_clk;

  clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (request),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always @(posedge operand_clk) begin
    operation_code <= operation;
    value_a <= operand_a;
    value_b <= operand_b;
    value_c <= operand_c;
  end

  always @(posedge clk) begin
    if (!local_rst_n)
      operation_valid <= 1'b0;
    else
      operation_valid <= request;
  end

  // ------------------------------------------------------------------ products

  reg                   omega_pending;
  reg  [FMA_LATENCY-1:0] product_valid;
  reg  [FMA_LATENCY-1:0] product_denominator;
  reg  [31:0]           denominator;
  wire [31:0]           product;
  wire                  divide_done;
  wire [31:0]           divide_result;

  // Form the numerator of beta, or the next denominator after omega
  wire numerator_start = operation_valid & (operation_code == BETA);
  wire denominator_start = divide_done & omega_pending;

  wire [31:0] product_a = denominator_start ? value_c : value_a;
  wire [31:0] product_b = denominator_start ? divide_result : value_b;

  fp_fma u_product (
    .clk (clk),
    .a   (product_a),
    .b   (product_b),
    .c   (NEGATIVE_ZERO),
    .y   (product)
  );

  always @(posedge clk) begin
    if (!local_rst_n) begin
      product_valid <= {FMA_LATENCY{1'b0}};
      omega_pending <= 1'b0;
    end else begin
      product_valid <= {product_valid[FMA_LATENCY-2:0], numerator_start | denominator_start};
      if (operation_valid)
        omega_pending <= operation_code == OMEGA;
      else if (divide_done)
        omega_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    product_denominator <= {product_denominator[FMA_LATENCY-2:0], denominator_start};
  end

  wire product_done = product_valid[FMA_LATENCY-1];
  wire numerator_done = product_done & ~product_denominator[FMA_LATENCY-1];
  wire denominator_done = product_done & product_denominator[FMA_LATENCY-1];

  // Keep mul(rho, omega) for the next beta
  always @(posedge clk) begin
    if (denominator_done)
      denominator <= product;
  end

  // ------------------------------------------------------------------ division

  wire divide_start = (operation_valid & ((operation_code == DIVIDE) | (operation_code == OMEGA))) | numerator_done;
  wire [31:0] dividend = numerator_done ? product : value_a;
  wire [31:0] divisor = numerator_done ? denominator : value_b;

  fp_div u_divide (
    .clk   (clk),
    .rst_n (local_rst_n),
    .start (divide_start),
    .a     (dividend),
    .b     (divisor),
    .busy  (),
    .done  (divide_done),
    .y     (divide_result)
  );

  assign quotient_valid = divide_done;
  assign quotient = divide_result;

endmodule
