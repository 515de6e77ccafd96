// Gather crossbar
module gather_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // lane gather requests
  input  wire [3:0]   gq_valid,
  input  wire [43:0]  gq_col,
  output reg  [3:0]   gq_credit,

  // lane bank writes
  input  wire [3:0]   pw_valid,
  input  wire [31:0]  pw_addr,
  input  wire [255:0] pw_data,

  // bank accesses
  output wire [7:0]   bank_valid,
  output wire [7:0]   bank_write,
  output wire [15:0]  bank_lane,
  output wire [63:0]  bank_address,
  output wire [255:0] bank_data,

  // bank output registers
  input  wire [7:0]   bank_response_valid,
  input  wire [15:0]  bank_response_lane,
  input  wire [255:0] bank_response_data,

  // lane gather responses
  output reg  [3:0]   gr_valid,
  output wire [127:0] gr_data
);

  wire local_rst_n;

  wire [3:0]  head_valid;
  wire [31:0] head_address;
  wire [31:0] head_target;
  wire [31:0] bank_grant;
  reg  [3:0]  lane_granted;

  integer bank_index;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  genvar lane;
  genvar bank;

  // Request stations, one four-entry queue per lane
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_station
      reg [10:0] entry [0:3];
      reg [1:0]  write_pointer;
      reg [1:0]  read_pointer;
      reg [2:0]  occupancy;

      wire [10:0] column = entry[read_pointer];
      wire [2:0]  target = {column[10:9], column[0]};

      // Store the request the lane registered
      always @(posedge clk) begin
        if (gq_valid[lane])
          entry[write_pointer] <= gq_col[11*lane +: 11];
      end

      // Advance the pointers
      always @(posedge clk) begin
        if (!local_rst_n) begin
          write_pointer <= 2'd0;
          read_pointer <= 2'd0;
          occupancy <= 3'd0;
        end else begin
          if (gq_valid[lane])
            write_pointer <= write_pointer + 2'd1;
          if (lane_granted[lane])
            read_pointer <= read_pointer + 2'd1;
          occupancy <= occupancy + {2'd0, gq_valid[lane]} - {2'd0, lane_granted[lane]};
        end
      end

      // Present the oldest request to its bank
      assign head_valid[lane] = occupancy != 3'd0;
      assign head_address[8*lane +: 8] = column[8:1];
      assign head_target[8*lane +: 8] = head_valid[lane] ? (8'd1 << target) : 8'd0;
    end
  endgenerate

  // Bank arbiters and access selection
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire       write = pw_valid[bank / 2];
      wire [3:0] request = {head_target[24 + bank], head_target[16 + bank], head_target[8 + bank], head_target[bank]};
      wire [3:0] grant = bank_grant[4*bank +: 4];

      // Decide among four lanes, holding them while the owner writes
      round_robin_arbiter u_arbiter (
        .clk     (clk),
        .rst_n   (local_rst_n),
        .hold    (write),
        .request (request),
        .grant   (bank_grant[4*bank +: 4])
      );

      // Select the granted address
      wire [7:0] read_address = ({8{grant[0]}} & head_address[7:0])
                              | ({8{grant[1]}} & head_address[15:8])
                              | ({8{grant[2]}} & head_address[23:16])
                              | ({8{grant[3]}} & head_address[31:24]);

      assign bank_valid[bank] = write | (grant != 4'd0);
      assign bank_write[bank] = write;
      assign bank_address[8*bank +: 8] = write ? pw_addr[8*(bank / 2) +: 8] : read_address;
      assign bank_data[32*bank +: 32] = pw_data[32*bank +: 32];
      assign bank_lane[2*bank +: 2] = {grant[3] | grant[2], grant[3] | grant[1]};
    end
  endgenerate

  // Collect the grants of each lane
  always @(*) begin
    lane_granted = 4'd0;
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1)
      lane_granted = lane_granted | bank_grant[4*bank_index +: 4];
  end

  // Return one credit per grant
  always @(posedge clk) begin
    if (!local_rst_n)
      gq_credit <= 4'd0;
    else
      gq_credit <= lane_granted;
  end

  // Response stations, one per lane
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_response
      reg  [7:0]  match;
      reg  [31:0] data;
      reg  [31:0] held_data;
      wire        data_clk;

      integer source;

      // Pick the bank answering this lane
      always @(*) begin
        match = 8'd0;
        data = 32'd0;
        for (source = 0; source < 8; source = source + 1) begin
          match[source] = bank_response_valid[source] & (bank_response_lane[2*source +: 2] == lane);
          data = data | ({32{match[source]}} & bank_response_data[32*source +: 32]);
        end
      end

      always @(posedge clk) begin
        if (!local_rst_n)
          gr_valid[lane] <= 1'b0;
        else
          gr_valid[lane] <= match != 8'd0;
      end

      clock_gate u_data_gate (
        .clk       (clk),
        .enable    (match != 8'd0),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
      );

      always @(posedge data_clk) begin
        held_data <= data;
      end

      assign gr_data[32*lane +: 32] = held_data;
    end
  endgenerate

endmodule
