// Gather bank
module gather_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // access from the crossbar
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [1:0]  access_lane,
  input  wire [7:0]  access_address,
  input  wire [31:0] access_data,

  // bank output register
  output reg         response_valid,
  output reg  [1:0]  response_lane,
  output reg  [31:0] response_data
);

  wire local_rst_n;
  wire [31:0] read_data;
  wire data_clk;

  reg       read_pending;
  reg [1:0] read_lane;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // Capture the address in the macro
  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_data),
    .read_data  (read_data)
  );

  // Track the requester beside the macro
  always @(posedge clk) begin
    if (!local_rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= access_valid & ~access_write;
  end

  always @(posedge clk) begin
    read_lane <= access_lane;
  end

  // Register the read word and its requester
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always @(posedge data_clk) begin
    response_data <= read_data;
  end

  always @(posedge clk) begin
    if (!local_rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= read_pending;
  end

  always @(posedge clk) begin
    response_lane <= read_lane;
  end

endmodule
