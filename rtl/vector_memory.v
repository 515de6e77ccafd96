// Lane vector memory
module vector_memory (
  input  wire        clk,
  input  wire        rst_n,

  // role map of p and t
  input  wire        role_reset,
  input  wire        role_swap,

  // operand reads at one word address
  input  wire        read_a,
  input  wire [2:0]  read_a_role,
  input  wire        read_b,
  input  wire [2:0]  read_b_role,
  input  wire [7:0]  read_address,
  output wire [63:0] read_a_data,
  output wire [63:0] read_b_data,

  // result writes from the vector pipes
  input  wire [7:0]  write_roles,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_data,

  // row results, vector loads and clears
  input  wire        stream_write,
  input  wire [2:0]  stream_role,
  input  wire [7:0]  stream_address,
  input  wire [63:0] stream_data
);

  // Roles, also the physical order of the SRAMs at identity
  localparam ROLE_P = 3;
  localparam ROLE_T = 6;

  // SRAMs that each write source reaches, by physical place
  // Row results go to v and t, loads to s, x and d, the clear to x; the pipes
  // write x, r, r^, s and both places of p and t.
  localparam [7:0] STREAM_TARGETS = 8'b1111_1001;
  localparam [7:0] RESULT_TARGETS = 8'b0110_1111;

  reg swapped;

  // Track the p and t exchange
  always @(posedge clk) begin
    if (!rst_n) begin
      swapped <= 1'b0;
    end else if (role_reset) begin
      swapped <= 1'b0;
    end else if (role_swap) begin
      swapped <= ~swapped;
    end
  end

  // Map role masks to SRAM masks
  function [7:0] physical;
    input [7:0] roles;
    input       exchange;
    begin
      physical = roles;
      if (exchange) begin
        physical[ROLE_P] = roles[ROLE_T];
        physical[ROLE_T] = roles[ROLE_P];
      end
    end
  endfunction

  wire [7:0] read_a_roles = read_a ? (8'd1 << read_a_role) : 8'd0;
  wire [7:0] read_b_roles = read_b ? (8'd1 << read_b_role) : 8'd0;
  wire [7:0] stream_roles = stream_write ? (8'd1 << stream_role) : 8'd0;

  wire [7:0] read_a_hit = physical(read_a_roles, swapped);
  wire [7:0] read_b_hit = physical(read_b_roles, swapped);
  wire [7:0] write_hit = physical(write_roles, swapped);
  wire [7:0] stream_hit = physical(stream_roles, swapped);

  // Remember which SRAM each port read
  reg [7:0] read_a_source;
  reg [7:0] read_b_source;

  always @(posedge clk) begin
    read_a_source <= read_a_hit;
    read_b_source <= read_b_hit;
  end

  wire [511:0] read_flat;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : bank
      wire        from_stream = stream_hit[k] & STREAM_TARGETS[k];
      wire        from_result = write_hit[k] & RESULT_TARGETS[k];
      wire        enable = read_a_hit[k] | read_b_hit[k] | from_result | from_stream;
      wire        write = from_result | from_stream;
      wire [7:0]  address = from_stream ? stream_address : (from_result ? write_address : read_address);
      wire [63:0] data = from_stream ? stream_data : write_data;

      sram_256x64 u_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (data),
        .read_data  (read_flat[64*k +: 64])
      );
    end
  endgenerate

  // Select the read words
  reg [63:0] port_a;
  reg [63:0] port_b;
  integer j;

  always @(*) begin
    port_a = 64'd0;
    port_b = 64'd0;
    for (j = 0; j < 8; j = j + 1) begin
      port_a = port_a | (read_flat[64*j +: 64] & {64{read_a_source[j]}});
      port_b = port_b | (read_flat[64*j +: 64] & {64{read_b_source[j]}});
    end
  end

  assign read_a_data = port_a;
  assign read_b_data = port_b;

endmodule
