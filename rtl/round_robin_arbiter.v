// Four-way round-robin arbiter
module round_robin_arbiter (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       hold,
  input  wire [3:0] request,
  output reg  [3:0] grant
);

  reg [1:0] last_grant;

  // Grant the first requester after the last one granted
  always @(*) begin
    grant = 4'b0000;
    if (!hold) begin
      case (last_grant)
        2'd0: begin
          if (request[1])
            grant = 4'b0010;
          else if (request[2])
            grant = 4'b0100;
          else if (request[3])
            grant = 4'b1000;
          else if (request[0])
            grant = 4'b0001;
        end
        2'd1: begin
          if (request[2])
            grant = 4'b0100;
          else if (request[3])
            grant = 4'b1000;
          else if (request[0])
            grant = 4'b0001;
          else if (request[1])
            grant = 4'b0010;
        end
        2'd2: begin
          if (request[3])
            grant = 4'b1000;
          else if (request[0])
            grant = 4'b0001;
          else if (request[1])
            grant = 4'b0010;
          else if (request[2])
            grant = 4'b0100;
        end
        default: begin
          if (request[0])
            grant = 4'b0001;
          else if (request[1])
            grant = 4'b0010;
          else if (request[2])
            grant = 4'b0100;
          else if (request[3])
            grant = 4'b1000;
        end
      endcase
    end
  end

  // Remember the lane granted
  always @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (grant[0])
      last_grant <= 2'd0;
    else if (grant[1])
      last_grant <= 2'd1;
    else if (grant[2])
      last_grant <= 2'd2;
    else if (grant[3])
      last_grant <= 2'd3;
  end

endmodule
