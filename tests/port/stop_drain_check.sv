// Input port after the stop decision, watched beside the cluster testbench
//
// Culcairn-BCG interface, section Operation and ordering: once the stop is
// decided, MATRIX packets are accepted and discarded again, while SOLUTION
// and STATUS go out. The testbench compares every output beat with the
// reference model but does not time the input port in that window, so this
// monitor is bound into it and watches the port from the SOLUTION header to
// the STATUS beat of each solve.
//
// The testbench drives its inputs and its own state on the falling edge.
// The monitor samples them on the rising edge, where the cluster takes or
// refuses the beat on offer. A refused beat leaves the testbench's packet
// state as it was, so in_open and in_kind still describe that beat.

`timescale 1ns/1ps

module stop_drain_check (
  input wire         clk,
  input wire         rst_n,
  input wire         s_axis_tvalid,
  input wire         s_axis_tready,
  input wire [7:0]   s_axis_type,
  input wire         status_due,
  input wire         in_open,
  input wire [7:0]   in_kind
);

  localparam [7:0] TYPE_MATRIX = 8'h04;
  localparam integer SHOWN_ERRORS = 5;

  integer offered = 0;
  integer refused = 0;
  integer cycle = 0;

  wire [7:0] offered_kind = in_open ? in_kind : s_axis_type;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b1 && status_due === 1'b1 && s_axis_tvalid === 1'b1 && offered_kind == TYPE_MATRIX) begin
      offered = offered + 1;
      if (s_axis_tready !== 1'b1) begin
        refused = refused + 1;
        if (refused <= SHOWN_ERRORS)
          $display("PORT CHECK ERROR rising edge %0d: MATRIX beat refused between a SOLUTION header and its STATUS beat (s_axis_tready %b)",
                   cycle, s_axis_tready);
      end
    end
  end

  final
    $display("PORT CHECK SUMMARY %0d MATRIX beats offered between a SOLUTION header and its STATUS beat, %0d refused",
             offered, refused);

endmodule

bind bcg_cluster_tb stop_drain_check u_stop_drain_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .s_axis_type   (s_axis_tdata[7:0]),
  .status_due    (status_due),
  .in_open       (in_open),
  .in_kind       (in_kind)
);
