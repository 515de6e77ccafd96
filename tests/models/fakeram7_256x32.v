// Single-port SRAM, simulation model
module fakeram7_256x32 (
  output reg  [32-1:0] rd_out,
  input  wire [7:0]    addr_in,
  input  wire          we_in,
  input  wire [32-1:0] wd_in,
  input  wire          clk,
  input  wire          ce_in
);

  reg [32-1:0] memory [0:255];

  // Read the old word on a write, as the macro does
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
