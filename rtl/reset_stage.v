// Reset pipeline stage
module reset_stage (
  input  wire clk,
  input  wire rst_in_n,
  output reg  rst_out_n
);

  always @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
