// Culcairn-BCG cluster
module bcg_cluster (
  input  wire         clk,
  input  wire         rst_n,

  // NoC input stream
  input  wire [255:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  // NoC output stream
  output wire [255:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  // tile controller
  output wire         tc_done,
  output wire         tc_brk_irq,

  // scan
  input  wire         scan_en,
  input  wire [19:0]  scan_in,
  output wire [19:0]  scan_out
);

  // ------------------------------------------------------------------ reset pipeline

  // Register rst_n at the west edge and again at the spine centre. Every
  // unit and lane registers it once more, so that the whole cluster
  // enters and leaves reset in the same cycle.
  wire reset_west_n;
  wire reset_centre_n;

  reset_stage u_reset_west (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_west_n)
  );

  reset_stage u_reset_centre (
    .clk       (clk),
    .rst_in_n  (reset_west_n),
    .rst_out_n (reset_centre_n)
  );

  // Chains 16 to 19 are stitched through the cluster's own flops by the flow
  assign scan_out[19:16] = 4'd0;

  // ------------------------------------------------------------------ nets

  // input stream to lanes
  wire [255:0] lane_data;
  wire         nz_valid;
  wire         nz_last;
  wire [3:0]   nz_credit;
  wire         ld_valid;
  wire [1:0]   ld_sel;
  wire [7:0]   ld_addr;

  // commands and scalars
  wire         cmd_valid;
  wire [3:0]   cmd_op;
  wire [3:0]   cmd_flags;
  wire         sc_valid;
  wire [1:0]   sc_sel;
  wire [31:0]  sc_data;

  // gather path
  wire [3:0]   gq_valid;
  wire [43:0]  gq_col;
  wire [3:0]   gq_credit;
  wire [3:0]   gr_valid;
  wire [127:0] gr_data;
  wire [3:0]   pw_valid;
  wire [31:0]  pw_addr;
  wire [255:0] pw_data;
  wire [7:0]   bank_valid;
  wire [7:0]   bank_write;
  wire [15:0]  bank_lane;
  wire [63:0]  bank_address;
  wire [255:0] bank_data;
  wire [7:0]   bank_response_valid;
  wire [15:0]  bank_response_lane;
  wire [255:0] bank_response_data;

  // partials, solution words and lane status
  wire [3:0]   ps_valid;
  wire [11:0]  ps_sel;
  wire [127:0] ps_data;
  wire [3:0]   xo_valid;
  wire [255:0] xo_data;
  wire [3:0]   xo_credit;
  wire [3:0]   st_done;
  wire [3:0]   st_error;
  wire [15:0]  st_latency;

  // packet events and solve state
  wire         solving;
  wire         stopped;
  wire         start_ready;
  wire         start_ack;
  wire         pass_request;
  wire         consume_vectors;
  wire         start_seen;
  wire         pass_start;
  wire [5:0]   error_set;
  wire         config_valid;
  wire         x0_zero;
  wire [15:0]  iteration_limit;
  wire [31:0]  tolerance;
  wire [31:0]  rho_threshold;
  wire [31:0]  omega_threshold;
  wire         b_loaded;
  wire         x0_loaded;
  wire         d_loaded;

  // output packets
  wire         packet_request;
  wire         packet_solution;
  wire [255:0] status_beat;
  wire         status_break;
  wire         start_taken;
  wire         status_accepted;

  // sums, quotients and their tests
  wire         sum_valid;
  wire [2:0]   sum_sel;
  wire [31:0]  sum_data;
  wire         checked_sum_valid;
  wire [2:0]   checked_sum_sel;
  wire [31:0]  checked_sum;
  wire         sum_zero;
  wire         sum_finite;
  wire         sum_converged;
  wire         sum_below_rho;
  wire         scalar_request;
  wire [1:0]   scalar_operation;
  wire [31:0]  scalar_a;
  wire [31:0]  scalar_b;
  wire [31:0]  scalar_c;
  wire         quotient_valid;
  wire [31:0]  quotient;
  wire         checked_quotient_valid;
  wire [31:0]  checked_quotient;
  wire         quotient_finite;
  wire         quotient_below_omega;

  // ------------------------------------------------------------------ streams

  noc_rx u_noc_rx (
    .clk             (clk),
    .rst_n           (reset_centre_n),
    .scan_en         (scan_en),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .solving         (solving),
    .stopped         (stopped),
    .start_ready     (start_ready),
    .start_ack       (start_ack),
    .pass_request    (pass_request),
    .consume_vectors (consume_vectors),
    .start_seen      (start_seen),
    .pass_start      (pass_start),
    .error_set       (error_set),
    .config_valid    (config_valid),
    .x0_zero         (x0_zero),
    .iteration_limit (iteration_limit),
    .tolerance       (tolerance),
    .rho_threshold   (rho_threshold),
    .omega_threshold (omega_threshold),
    .b_loaded        (b_loaded),
    .x0_loaded       (x0_loaded),
    .d_loaded        (d_loaded),
    .lane_data       (lane_data),
    .nz_valid        (nz_valid),
    .nz_last         (nz_last),
    .nz_credit       (nz_credit),
    .ld_valid        (ld_valid),
    .ld_sel          (ld_sel),
    .ld_addr         (ld_addr)
  );

  noc_tx u_noc_tx (
    .clk             (clk),
    .rst_n           (reset_centre_n),
    .scan_en         (scan_en),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .xo_valid        (xo_valid),
    .xo_data         (xo_data),
    .xo_credit       (xo_credit),
    .packet_request  (packet_request),
    .packet_solution (packet_solution),
    .status_beat     (status_beat),
    .status_break    (status_break),
    .start_taken     (start_taken),
    .status_accepted (status_accepted),
    .tc_done         (tc_done),
    .tc_brk_irq      (tc_brk_irq)
  );

  // ------------------------------------------------------------------ solve control

  packet_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (reset_centre_n),
    .config_valid           (config_valid),
    .x0_zero                (x0_zero),
    .iteration_limit        (iteration_limit),
    .b_loaded               (b_loaded),
    .x0_loaded              (x0_loaded),
    .d_loaded               (d_loaded),
    .start_seen             (start_seen),
    .pass_start             (pass_start),
    .error_set              (error_set),
    .solving                (solving),
    .stopped                (stopped),
    .start_ready            (start_ready),
    .start_ack              (start_ack),
    .pass_request           (pass_request),
    .consume_vectors        (consume_vectors),
    .cmd_valid              (cmd_valid),
    .cmd_op                 (cmd_op),
    .cmd_flags              (cmd_flags),
    .sc_valid               (sc_valid),
    .sc_sel                 (sc_sel),
    .sc_data                (sc_data),
    .st_done                (st_done),
    .st_error               (st_error),
    .st_latency             (st_latency),
    .sum_valid              (sum_valid),
    .sum_sel                (sum_sel),
    .sum_data               (sum_data),
    .checked_sum_valid      (checked_sum_valid),
    .checked_sum_sel        (checked_sum_sel),
    .checked_sum            (checked_sum),
    .sum_zero               (sum_zero),
    .sum_finite             (sum_finite),
    .sum_converged          (sum_converged),
    .sum_below_rho          (sum_below_rho),
    .scalar_request         (scalar_request),
    .scalar_operation       (scalar_operation),
    .scalar_a               (scalar_a),
    .scalar_b               (scalar_b),
    .scalar_c               (scalar_c),
    .quotient_valid         (quotient_valid),
    .quotient               (quotient),
    .checked_quotient_valid (checked_quotient_valid),
    .checked_quotient       (checked_quotient),
    .quotient_finite        (quotient_finite),
    .quotient_below_omega   (quotient_below_omega),
    .packet_request         (packet_request),
    .packet_solution        (packet_solution),
    .status_beat            (status_beat),
    .status_break           (status_break),
    .start_taken            (start_taken),
    .status_accepted        (status_accepted)
  );

  dot_reduction u_reduction (
    .clk       (clk),
    .rst_n     (reset_centre_n),
    .scan_en   (scan_en),
    .ps_valid  (ps_valid),
    .ps_sel    (ps_sel),
    .ps_data   (ps_data),
    .sum_valid (sum_valid),
    .sum_sel   (sum_sel),
    .sum_data  (sum_data)
  );

  scalar_unit u_scalar (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .request        (scalar_request),
    .operation      (scalar_operation),
    .operand_a      (scalar_a),
    .operand_b      (scalar_b),
    .operand_c      (scalar_c),
    .quotient_valid (quotient_valid),
    .quotient       (quotient)
  );

  breakdown_monitor u_monitor (
    .clk                    (clk),
    .rst_n                  (reset_centre_n),
    .tolerance              (tolerance),
    .rho_threshold          (rho_threshold),
    .omega_threshold        (omega_threshold),
    .sum_valid              (sum_valid),
    .sum_sel                (sum_sel),
    .sum_data               (sum_data),
    .quotient_valid         (quotient_valid),
    .quotient               (quotient),
    .checked_sum_valid      (checked_sum_valid),
    .checked_sum_sel        (checked_sum_sel),
    .checked_sum            (checked_sum),
    .sum_zero               (sum_zero),
    .sum_finite             (sum_finite),
    .sum_converged          (sum_converged),
    .sum_below_rho          (sum_below_rho),
    .checked_quotient_valid (checked_quotient_valid),
    .checked_quotient       (checked_quotient),
    .quotient_finite        (quotient_finite),
    .quotient_below_omega   (quotient_below_omega)
  );

  // ------------------------------------------------------------------ gather path

  gather_crossbar u_crossbar (
    .clk                 (clk),
    .rst_n               (reset_centre_n),
    .scan_en             (scan_en),
    .gq_valid            (gq_valid),
    .gq_col              (gq_col),
    .gq_credit           (gq_credit),
    .pw_valid            (pw_valid),
    .pw_addr             (pw_addr),
    .pw_data             (pw_data),
    .bank_valid          (bank_valid),
    .bank_write          (bank_write),
    .bank_lane           (bank_lane),
    .bank_address        (bank_address),
    .bank_data           (bank_data),
    .bank_response_valid (bank_response_valid),
    .bank_response_lane  (bank_response_lane),
    .bank_response_data  (bank_response_data),
    .gr_valid            (gr_valid),
    .gr_data             (gr_data)
  );

  gather_bank u_bank0 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[0]),
    .access_write   (bank_write[0]),
    .access_lane    (bank_lane[1:0]),
    .access_address (bank_address[7:0]),
    .access_data    (bank_data[31:0]),
    .response_valid (bank_response_valid[0]),
    .response_lane  (bank_response_lane[1:0]),
    .response_data  (bank_response_data[31:0])
  );

  gather_bank u_bank1 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[1]),
    .access_write   (bank_write[1]),
    .access_lane    (bank_lane[3:2]),
    .access_address (bank_address[15:8]),
    .access_data    (bank_data[63:32]),
    .response_valid (bank_response_valid[1]),
    .response_lane  (bank_response_lane[3:2]),
    .response_data  (bank_response_data[63:32])
  );

  gather_bank u_bank2 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[2]),
    .access_write   (bank_write[2]),
    .access_lane    (bank_lane[5:4]),
    .access_address (bank_address[23:16]),
    .access_data    (bank_data[95:64]),
    .response_valid (bank_response_valid[2]),
    .response_lane  (bank_response_lane[5:4]),
    .response_data  (bank_response_data[95:64])
  );

  gather_bank u_bank3 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[3]),
    .access_write   (bank_write[3]),
    .access_lane    (bank_lane[7:6]),
    .access_address (bank_address[31:24]),
    .access_data    (bank_data[127:96]),
    .response_valid (bank_response_valid[3]),
    .response_lane  (bank_response_lane[7:6]),
    .response_data  (bank_response_data[127:96])
  );

  gather_bank u_bank4 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[4]),
    .access_write   (bank_write[4]),
    .access_lane    (bank_lane[9:8]),
    .access_address (bank_address[39:32]),
    .access_data    (bank_data[159:128]),
    .response_valid (bank_response_valid[4]),
    .response_lane  (bank_response_lane[9:8]),
    .response_data  (bank_response_data[159:128])
  );

  gather_bank u_bank5 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[5]),
    .access_write   (bank_write[5]),
    .access_lane    (bank_lane[11:10]),
    .access_address (bank_address[47:40]),
    .access_data    (bank_data[191:160]),
    .response_valid (bank_response_valid[5]),
    .response_lane  (bank_response_lane[11:10]),
    .response_data  (bank_response_data[191:160])
  );

  gather_bank u_bank6 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[6]),
    .access_write   (bank_write[6]),
    .access_lane    (bank_lane[13:12]),
    .access_address (bank_address[55:48]),
    .access_data    (bank_data[223:192]),
    .response_valid (bank_response_valid[6]),
    .response_lane  (bank_response_lane[13:12]),
    .response_data  (bank_response_data[223:192])
  );

  gather_bank u_bank7 (
    .clk            (clk),
    .rst_n          (reset_centre_n),
    .scan_en        (scan_en),
    .access_valid   (bank_valid[7]),
    .access_write   (bank_write[7]),
    .access_lane    (bank_lane[15:14]),
    .access_address (bank_address[63:56]),
    .access_data    (bank_data[255:224]),
    .response_valid (bank_response_valid[7]),
    .response_lane  (bank_response_lane[15:14]),
    .response_data  (bank_response_data[255:224])
  );

  // ------------------------------------------------------------------ lanes

  bcg_lane u_lane0 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .nz_valid   (nz_valid),
    .nz_last    (nz_last),
    .nz_credit  (nz_credit[0]),
    .ld_valid   (ld_valid),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .in_data    (lane_data[63:0]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_flags  (cmd_flags),
    .sc_valid   (sc_valid),
    .sc_sel     (sc_sel),
    .sc_data    (sc_data),
    .gq_valid   (gq_valid[0]),
    .gq_col     (gq_col[10:0]),
    .gq_credit  (gq_credit[0]),
    .gr_valid   (gr_valid[0]),
    .gr_data    (gr_data[31:0]),
    .pw_valid   (pw_valid[0]),
    .pw_addr    (pw_addr[7:0]),
    .pw_data    (pw_data[63:0]),
    .ps_valid   (ps_valid[0]),
    .ps_sel     (ps_sel[2:0]),
    .ps_data    (ps_data[31:0]),
    .xo_valid   (xo_valid[0]),
    .xo_data    (xo_data[63:0]),
    .xo_credit  (xo_credit[0]),
    .st_done    (st_done[0]),
    .st_error   (st_error[0]),
    .st_latency (st_latency[3:0])
  );

  bcg_lane u_lane1 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .nz_valid   (nz_valid),
    .nz_last    (nz_last),
    .nz_credit  (nz_credit[1]),
    .ld_valid   (ld_valid),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .in_data    (lane_data[127:64]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_flags  (cmd_flags),
    .sc_valid   (sc_valid),
    .sc_sel     (sc_sel),
    .sc_data    (sc_data),
    .gq_valid   (gq_valid[1]),
    .gq_col     (gq_col[21:11]),
    .gq_credit  (gq_credit[1]),
    .gr_valid   (gr_valid[1]),
    .gr_data    (gr_data[63:32]),
    .pw_valid   (pw_valid[1]),
    .pw_addr    (pw_addr[15:8]),
    .pw_data    (pw_data[127:64]),
    .ps_valid   (ps_valid[1]),
    .ps_sel     (ps_sel[5:3]),
    .ps_data    (ps_data[63:32]),
    .xo_valid   (xo_valid[1]),
    .xo_data    (xo_data[127:64]),
    .xo_credit  (xo_credit[1]),
    .st_done    (st_done[1]),
    .st_error   (st_error[1]),
    .st_latency (st_latency[7:4])
  );

  bcg_lane u_lane2 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .nz_valid   (nz_valid),
    .nz_last    (nz_last),
    .nz_credit  (nz_credit[2]),
    .ld_valid   (ld_valid),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .in_data    (lane_data[191:128]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_flags  (cmd_flags),
    .sc_valid   (sc_valid),
    .sc_sel     (sc_sel),
    .sc_data    (sc_data),
    .gq_valid   (gq_valid[2]),
    .gq_col     (gq_col[32:22]),
    .gq_credit  (gq_credit[2]),
    .gr_valid   (gr_valid[2]),
    .gr_data    (gr_data[95:64]),
    .pw_valid   (pw_valid[2]),
    .pw_addr    (pw_addr[23:16]),
    .pw_data    (pw_data[191:128]),
    .ps_valid   (ps_valid[2]),
    .ps_sel     (ps_sel[8:6]),
    .ps_data    (ps_data[95:64]),
    .xo_valid   (xo_valid[2]),
    .xo_data    (xo_data[191:128]),
    .xo_credit  (xo_credit[2]),
    .st_done    (st_done[2]),
    .st_error   (st_error[2]),
    .st_latency (st_latency[11:8])
  );

  bcg_lane u_lane3 (
    .clk        (clk),
    .rst_n      (reset_centre_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .nz_valid   (nz_valid),
    .nz_last    (nz_last),
    .nz_credit  (nz_credit[3]),
    .ld_valid   (ld_valid),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .in_data    (lane_data[255:192]),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_flags  (cmd_flags),
    .sc_valid   (sc_valid),
    .sc_sel     (sc_sel),
    .sc_data    (sc_data),
    .gq_valid   (gq_valid[3]),
    .gq_col     (gq_col[43:33]),
    .gq_credit  (gq_credit[3]),
    .gr_valid   (gr_valid[3]),
    .gr_data    (gr_data[127:96]),
    .pw_valid   (pw_valid[3]),
    .pw_addr    (pw_addr[31:24]),
    .pw_data    (pw_data[255:192]),
    .ps_valid   (ps_valid[3]),
    .ps_sel     (ps_sel[11:9]),
    .ps_data    (ps_data[127:96]),
    .xo_valid   (xo_valid[3]),
    .xo_data    (xo_data[255:192]),
    .xo_credit  (xo_credit[3]),
    .st_done    (st_done[3]),
    .st_error   (st_error[3]),
    .st_latency (st_latency[15:12])
  );

endmodule
