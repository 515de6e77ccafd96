// Clock gate wrapper
module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire rst_n,
  input  wire scan_en,
  output wire gated_clk
);

  // Open while the local reset is asserted, so that registers whose
  // enable starts low still see the reset edge.
  wire gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
