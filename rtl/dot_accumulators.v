// Dot-product accumulators
module dot_accumulators #(
  parameter VECTOR_PIPES = 2
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,

  // start every accumulator at -0
  input  wire                      clear,

  // results from the pipes
  input  wire [VECTOR_PIPES-1:0]   write_valid,
  input  wire [5*VECTOR_PIPES-1:0] write_index,
  input  wire [32*VECTOR_PIPES-1:0] write_data,

  // operand reads, index is {set, accumulator}
  input  wire [5*VECTOR_PIPES-1:0] read_a_index,
  input  wire [5*VECTOR_PIPES-1:0] read_c_index,
  output wire [32*VECTOR_PIPES-1:0] read_a_data,
  output wire [32*VECTOR_PIPES-1:0] read_c_data,

  // finished sums of set A and set B
  output wire [31:0]               root_a,
  output wire [31:0]               root_b
);

  localparam NEGATIVE_ZERO = 32'h80000000;

  // Set A lives at indexes 0 to 15, set B at 16 to 31
  wire [1023:0] value_flat;

  genvar k;
  genvar p;
  generate
    for (k = 0; k < 32; k = k + 1) begin : accumulator
      // With two pipes each accumulator has one writer, the pipe of its parity
      localparam OWNER = (VECTOR_PIPES == 2) ? (k % 2) : 0;

      wire        hit = write_valid[OWNER] & (write_index[5*OWNER +: 5] == k);
      wire        gated_clk;
      reg  [31:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (clear | hit),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= clear ? NEGATIVE_ZERO : write_data[32*OWNER +: 32];
      end

      assign value_flat[32*k +: 32] = value;
    end

    for (p = 0; p < VECTOR_PIPES; p = p + 1) begin : port
      localparam [0:0] PIPE_BIT = p;

      wire [4:0] a_index;
      wire [4:0] c_index;

      // Pin the index bits that a pipe never varies, so that its muxes shrink
      // With two pipes, pipe p reduces set p and accumulates terms of parity p.
      if (VECTOR_PIPES == 2) begin : pinned
        assign a_index = {PIPE_BIT, read_a_index[5*p +: 4]};
        assign c_index = {read_c_index[5*p+4 -: 4], PIPE_BIT};
      end else begin : free
        assign a_index = read_a_index[5*p +: 5];
        assign c_index = read_c_index[5*p +: 5];
      end

      assign read_a_data[32*p +: 32] = value_flat[32*a_index +: 32];
      assign read_c_data[32*p +: 32] = value_flat[32*c_index +: 32];
    end
  endgenerate

  assign root_a = value_flat[32*0 +: 32];
  assign root_b = value_flat[32*17 +: 32];

endmodule
