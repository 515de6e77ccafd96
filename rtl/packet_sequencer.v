// Solve sequencer
module packet_sequencer (
  input  wire         clk,
  input  wire         rst_n,

  // configuration and packet events
  input  wire         config_valid,
  input  wire         x0_zero,
  input  wire [15:0]  iteration_limit,
  input  wire         b_loaded,
  input  wire         x0_loaded,
  input  wire         d_loaded,
  input  wire         start_seen,
  input  wire         pass_start,
  input  wire [5:0]   error_set,

  // solve state for the input stream
  output reg          solving,
  output reg          stopped,
  output wire         start_ready,
  output reg          start_ack,
  output reg          pass_request,
  output reg          consume_vectors,

  // lane commands and scalars
  output reg          cmd_valid,
  output reg  [3:0]   cmd_op,
  output reg  [3:0]   cmd_flags,
  output reg          sc_valid,
  output reg  [1:0]   sc_sel,
  output reg  [31:0]  sc_data,

  // lane status
  input  wire [3:0]   st_done,
  input  wire [3:0]   st_error,
  input  wire [15:0]  st_latency,

  // cluster sums, as they leave the reduction and once tested
  input  wire         sum_valid,
  input  wire [2:0]   sum_sel,
  input  wire [31:0]  sum_data,
  input  wire         checked_sum_valid,
  input  wire [2:0]   checked_sum_sel,
  input  wire [31:0]  checked_sum,
  input  wire         sum_zero,
  input  wire         sum_finite,
  input  wire         sum_converged,
  input  wire         sum_below_rho,

  // scalar unit
  output reg          scalar_request,
  output reg  [1:0]   scalar_operation,
  output reg  [31:0]  scalar_a,
  output reg  [31:0]  scalar_b,
  output wire [31:0]  scalar_c,
  input  wire         quotient_valid,
  input  wire [31:0]  quotient,
  input  wire         checked_quotient_valid,
  input  wire [31:0]  checked_quotient,
  input  wire         quotient_finite,
  input  wire         quotient_below_omega,

  // output packets
  output reg          packet_request,
  output reg          packet_solution,
  output wire [255:0] status_beat,
  output wire         status_break,
  output reg          start_taken,
  input  wire         status_accepted
);

  // Solve states
  localparam [3:0] STATE_IDLE = 4'd0;
  localparam [3:0] STATE_CHECK = 4'd1;
  localparam [3:0] STATE_XBANK = 4'd2;
  localparam [3:0] STATE_RESID = 4'd3;
  localparam [3:0] STATE_INIT = 4'd4;
  localparam [3:0] STATE_SPMV1 = 4'd5;
  localparam [3:0] STATE_ALPHA = 4'd6;
  localparam [3:0] STATE_S = 4'd7;
  localparam [3:0] STATE_SPMV2 = 4'd8;
  localparam [3:0] STATE_OMEGA = 4'd9;
  localparam [3:0] STATE_R = 4'd10;
  localparam [3:0] STATE_BETA = 4'd11;
  localparam [3:0] STATE_P = 4'd12;
  localparam [3:0] STATE_CLOSE = 4'd13;
  localparam [3:0] STATE_REPORT = 4'd14;

  // Phase commands
  localparam [3:0] OP_INIT = 4'd1;
  localparam [3:0] OP_XBANK = 4'd2;
  localparam [3:0] OP_RESID = 4'd3;
  localparam [3:0] OP_SPMV1 = 4'd4;
  localparam [3:0] OP_S = 4'd5;
  localparam [3:0] OP_SPMV2 = 4'd6;
  localparam [3:0] OP_R = 4'd7;
  localparam [3:0] OP_P = 4'd8;
  localparam [3:0] OP_CLOSE = 4'd9;
  localparam [3:0] OP_UNLOAD = 4'd10;

  // Stop causes
  localparam [2:0] CAUSE_CONVERGED = 3'd1;
  localparam [2:0] CAUSE_RHO = 3'd2;
  localparam [2:0] CAUSE_OMEGA = 3'd3;
  localparam [2:0] CAUSE_ALPHA = 3'd4;
  localparam [2:0] CAUSE_LIMIT = 3'd5;
  localparam [2:0] CAUSE_MATRIX = 3'd6;
  localparam [2:0] CAUSE_REFUSED = 3'd7;

  // Scalar selectors and operations
  localparam [1:0] SCALAR_ALPHA = 2'd0;
  localparam [1:0] SCALAR_OMEGA = 2'd1;
  localparam [1:0] SCALAR_BETA = 2'd2;
  localparam [1:0] OPERATION_DIVIDE = 2'd0;
  localparam [1:0] OPERATION_OMEGA = 2'd1;
  localparam [1:0] OPERATION_BETA = 2'd2;

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // ------------------------------------------------------------------ lane status

  reg [3:0]  done_in;
  reg [3:0]  error_in;
  reg [15:0] latency_in;
  reg [3:0]  done_seen;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      done_in <= 4'd0;
      error_in <= 4'd0;
    end else begin
      done_in <= st_done;
      error_in <= st_error;
    end
  end

  always @(posedge clk) begin
    latency_in <= st_latency;
  end

  wire all_done = (done_seen | done_in) == 4'hF;

  // Largest gather latency of the four lanes
  wire [3:0] latency_01 = (latency_in[7:4] > latency_in[3:0]) ? latency_in[7:4] : latency_in[3:0];
  wire [3:0] latency_23 = (latency_in[15:12] > latency_in[11:8]) ? latency_in[15:12] : latency_in[11:8];
  wire [3:0] latency_max = (latency_23 > latency_01) ? latency_23 : latency_01;

  // ------------------------------------------------------------------ solve values

  reg [3:0]  state;
  reg        pass_error;
  reg        omega_zero;
  reg [2:0]  pending_cause;
  reg [2:0]  cause;
  reg [5:0]  flags_collected;
  reg [5:0]  status_flags;
  reg [3:0]  status_latency;
  reg        status_seen;

  reg [31:0] rho;
  reg [31:0] rho_latest;
  reg [31:0] alpha;
  reg [31:0] omega;
  reg [31:0] rr_latest;
  reg [15:0] iterations;
  reg [31:0] passes;

  reg        have_rr;
  reg [31:0] rr_value;
  reg        rr_converged;
  reg        have_rv;
  reg        rv_zero;
  reg        have_ts;
  reg [31:0] ts_value;
  reg        have_tt;
  reg [31:0] tt_value;
  reg        have_tt_check;
  reg        tt_zero;
  reg        have_rho;
  reg        rho_below;
  reg        rho_finite;
  reg        have_quotient;
  reg [31:0] quotient_value;
  reg        quotient_good;
  reg        quotient_small;

  // A malformed pass shows as flag 3 from the parser or an error from a lane
  wire lane_error = error_in != 4'd0;
  wire [5:0] new_flags = error_set | {1'b0, lane_error, 4'd0};
  wire malformed = pass_error | error_set[3] | lane_error;

  // Use a quotient in the cycle its tests arrive, or later from store
  wire        quotient_known = have_quotient | checked_quotient_valid;
  wire [31:0] quotient_now = checked_quotient_valid ? checked_quotient : quotient_value;
  wire        quotient_now_finite = checked_quotient_valid ? quotient_finite : quotient_good;
  wire        quotient_now_small = checked_quotient_valid ? quotient_below_omega : quotient_small;

  wire start_good = config_valid & b_loaded & d_loaded & (x0_loaded | x0_zero);
  wire omega_taken_zero = tt_zero | ~quotient_now_finite;

  assign start_ready = state == STATE_IDLE;

  // ------------------------------------------------------------------ next step

  reg [3:0] state_next;
  reg       issue;
  reg [3:0] issue_op;
  reg [3:0] issue_flags;
  reg       issue_pass;
  reg       stop_now;
  reg [2:0] stop_cause;
  reg       refuse;
  reg       accept;
  reg       commit_rr;
  reg       commit_alpha;
  reg       commit_omega;
  reg       commit_rho;
  reg       set_pending;
  reg [2:0] pending_next;
  reg       finish;

  always @(*) begin
    state_next = state;
    issue = 1'b0;
    issue_op = 4'd0;
    issue_flags = 4'd0;
    issue_pass = 1'b0;
    stop_now = 1'b0;
    stop_cause = 3'd0;
    refuse = 1'b0;
    accept = 1'b0;
    commit_rr = 1'b0;
    commit_alpha = 1'b0;
    commit_omega = 1'b0;
    commit_rho = 1'b0;
    set_pending = 1'b0;
    pending_next = pending_cause;
    finish = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (start_seen)
          state_next = STATE_CHECK;
      end

      // Begin the solve, or refuse it
      STATE_CHECK: begin
        if (start_good) begin
          accept = 1'b1;
          issue = 1'b1;
          if (x0_zero) begin
            issue_op = OP_INIT;
            issue_flags = 4'd1;
            state_next = STATE_INIT;
          end else begin
            issue_op = OP_XBANK;
            state_next = STATE_XBANK;
          end
        end else begin
          refuse = 1'b1;
          stop_now = 1'b1;
          stop_cause = CAUSE_REFUSED;
        end
      end

      STATE_XBANK: begin
        if (all_done) begin
          issue = 1'b1;
          issue_op = OP_RESID;
          issue_pass = 1'b1;
          state_next = STATE_RESID;
        end
      end

      STATE_RESID: begin
        if (all_done) begin
          if (malformed) begin
            stop_now = 1'b1;
            stop_cause = CAUSE_MATRIX;
          end else begin
            issue = 1'b1;
            issue_op = OP_INIT;
            state_next = STATE_INIT;
          end
        end
      end

      // Take the first rho
      STATE_INIT: begin
        if (all_done & have_rho) begin
          commit_rho = 1'b1;
          issue = 1'b1;
          issue_op = OP_SPMV1;
          issue_pass = 1'b1;
          state_next = STATE_SPMV1;
        end
      end

      // Test (r,r) for convergence
      STATE_SPMV1: begin
        if (all_done & malformed) begin
          stop_now = 1'b1;
          stop_cause = CAUSE_MATRIX;
        end else if (all_done & have_rr & have_rv) begin
          commit_rr = 1'b1;
          if (rr_converged) begin
            stop_now = 1'b1;
            stop_cause = CAUSE_CONVERGED;
          end else begin
            state_next = STATE_ALPHA;
          end
        end
      end

      // Test alpha before S writes anything
      STATE_ALPHA: begin
        if (quotient_known) begin
          commit_alpha = 1'b1;
          if (rv_zero | ~quotient_now_finite) begin
            stop_now = 1'b1;
            stop_cause = CAUSE_ALPHA;
          end else begin
            issue = 1'b1;
            issue_op = OP_S;
            state_next = STATE_S;
          end
        end
      end

      STATE_S: begin
        if (all_done) begin
          issue = 1'b1;
          issue_op = OP_SPMV2;
          issue_pass = 1'b1;
          state_next = STATE_SPMV2;
        end
      end

      STATE_SPMV2: begin
        if (all_done & malformed) begin
          stop_now = 1'b1;
          stop_cause = CAUSE_MATRIX;
        end else if (all_done & have_ts & have_tt & have_tt_check) begin
          state_next = STATE_OMEGA;
        end
      end

      // Take omega as zero when it cannot be used
      STATE_OMEGA: begin
        if (quotient_known) begin
          commit_omega = 1'b1;
          set_pending = 1'b1;
          pending_next = (omega_taken_zero | quotient_now_small) ? CAUSE_OMEGA : 3'd0;
          issue = 1'b1;
          issue_op = OP_R;
          issue_flags = {3'd0, omega_taken_zero};
          state_next = STATE_R;
        end
      end

      // Test rho_new and the iteration limit
      STATE_R: begin
        if (all_done & have_rho) begin
          if (pending_cause == 3'd0) begin
            if (rho_below | ~rho_finite) begin
              set_pending = 1'b1;
              pending_next = CAUSE_RHO;
            end else if (iterations >= iteration_limit) begin
              set_pending = 1'b1;
              pending_next = CAUSE_LIMIT;
            end
          end
          if ((pending_cause != 3'd0) | rho_below | ~rho_finite | (iterations >= iteration_limit)) begin
            issue = 1'b1;
            issue_op = OP_CLOSE;
            issue_flags = {3'd0, omega_zero};
            state_next = STATE_CLOSE;
          end else begin
            state_next = STATE_BETA;
          end
        end
      end

      // Test beta
      STATE_BETA: begin
        if (quotient_known) begin
          issue = 1'b1;
          if (~quotient_now_finite) begin
            set_pending = 1'b1;
            pending_next = CAUSE_RHO;
            issue_op = OP_CLOSE;
            issue_flags = {3'd0, omega_zero};
            state_next = STATE_CLOSE;
          end else begin
            commit_rho = 1'b1;
            issue_op = OP_P;
            state_next = STATE_P;
          end
        end
      end

      STATE_P: begin
        if (all_done) begin
          issue = 1'b1;
          issue_op = OP_SPMV1;
          issue_flags = 4'd1;
          issue_pass = 1'b1;
          state_next = STATE_SPMV1;
        end
      end

      // Convergence outranks a pending breakdown
      STATE_CLOSE: begin
        if (all_done & have_rr) begin
          commit_rr = 1'b1;
          stop_now = 1'b1;
          stop_cause = rr_converged ? CAUSE_CONVERGED : pending_cause;
        end
      end

      STATE_REPORT: begin
        if ((status_seen | status_accepted) & all_done) begin
          finish = 1'b1;
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase

    // Unload after every stop except a refusal
    if (stop_now) begin
      state_next = STATE_REPORT;
      if (!refuse) begin
        issue = 1'b1;
        issue_op = OP_UNLOAD;
        issue_flags = 4'd0;
      end
    end
  end

  // ------------------------------------------------------------------ control state

  always @(posedge clk) begin
    if (!local_rst_n) begin
      state <= STATE_IDLE;
      solving <= 1'b0;
      stopped <= 1'b0;
      done_seen <= 4'd0;
      pass_error <= 1'b0;
      flags_collected <= 6'd0;
      status_seen <= 1'b0;
      cause <= 3'd0;
    end else begin
      state <= state_next;

      // Follow the solve for the input stream
      if (accept)
        solving <= 1'b1;
      else if (finish)
        solving <= 1'b0;
      if (stop_now & ~refuse)
        stopped <= 1'b1;
      else if (finish)
        stopped <= 1'b0;

      // Collect the lanes' reports of the current command
      if (issue)
        done_seen <= 4'd0;
      else if (refuse)
        done_seen <= 4'hF;
      else
        done_seen <= done_seen | done_in;

      if (issue_pass)
        pass_error <= 1'b0;
      else if (error_set[3] | lane_error)
        pass_error <= 1'b1;

      // Capture the flags at the stop decision
      if (stop_now)
        flags_collected <= 6'd0;
      else
        flags_collected <= flags_collected | new_flags;

      if (stop_now)
        status_seen <= 1'b0;
      else if (status_accepted)
        status_seen <= 1'b1;

      if (stop_now)
        cause <= stop_cause;
    end
  end

  // ------------------------------------------------------------------ outputs

  always @(posedge clk) begin
    if (!local_rst_n) begin
      cmd_valid <= 1'b0;
      sc_valid <= 1'b0;
      start_ack <= 1'b0;
      start_taken <= 1'b0;
      pass_request <= 1'b0;
      consume_vectors <= 1'b0;
      packet_request <= 1'b0;
    end else begin
      cmd_valid <= issue;
      sc_valid <= quotient_valid & ((state == STATE_SPMV1) | (state == STATE_ALPHA) | (state == STATE_SPMV2) | (state == STATE_OMEGA) | (state == STATE_R) | (state == STATE_BETA));
      start_ack <= state == STATE_CHECK;
      start_taken <= state == STATE_CHECK;
      pass_request <= issue_pass;
      consume_vectors <= accept;
      packet_request <= stop_now;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      cmd_op <= issue_op;
      cmd_flags <= issue_flags;
    end
    if (stop_now)
      packet_solution <= ~refuse;
  end

  // Send each scalar as soon as its quotient leaves the divider, one
  // cycle ahead of the command that uses it. An omega that cannot be used
  // goes out as zero.
  wire quotient_unusable = tt_zero | (quotient[30:23] == 8'hFF);

  always @(posedge clk) begin
    if ((state == STATE_SPMV2) | (state == STATE_OMEGA)) begin
      sc_sel <= SCALAR_OMEGA;
      sc_data <= quotient_unusable ? 32'd0 : quotient;
    end else if ((state == STATE_R) | (state == STATE_BETA)) begin
      sc_sel <= SCALAR_BETA;
      sc_data <= quotient;
    end else begin
      sc_sel <= SCALAR_ALPHA;
      sc_data <= quotient;
    end
  end

  // ------------------------------------------------------------------ scalar requests

  // Start the divisions from the sums as they leave the reduction
  wire alpha_request = sum_valid & (sum_sel == 3'd1) & (state == STATE_SPMV1);
  wire omega_request = sum_valid & (state == STATE_SPMV2) & (((sum_sel == 3'd3) & have_ts) | ((sum_sel == 3'd2) & have_tt));
  wire beta_request = sum_valid & (sum_sel == 3'd4) & (state == STATE_R) & (pending_cause == 3'd0);

  always @(*) begin
    scalar_request = alpha_request | omega_request | beta_request;
    if (beta_request) begin
      scalar_operation = OPERATION_BETA;
      scalar_a = sum_data;
      scalar_b = alpha;
    end else if (omega_request) begin
      scalar_operation = OPERATION_OMEGA;
      scalar_a = (sum_sel == 3'd2) ? sum_data : ts_value;
      scalar_b = (sum_sel == 3'd3) ? sum_data : tt_value;
    end else begin
      scalar_operation = OPERATION_DIVIDE;
      scalar_a = rho;
      scalar_b = sum_data;
    end
  end

  assign scalar_c = rho;

  // ------------------------------------------------------------------ phase results

  always @(posedge clk) begin
    if (!local_rst_n) begin
      have_rr <= 1'b0;
      have_rv <= 1'b0;
      have_ts <= 1'b0;
      have_tt <= 1'b0;
      have_tt_check <= 1'b0;
      have_rho <= 1'b0;
      have_quotient <= 1'b0;
    end else if (issue) begin
      have_rr <= 1'b0;
      have_rv <= 1'b0;
      have_ts <= 1'b0;
      have_tt <= 1'b0;
      have_tt_check <= 1'b0;
      have_rho <= 1'b0;
      have_quotient <= 1'b0;
    end else begin
      if (checked_sum_valid & (checked_sum_sel == 3'd0))
        have_rr <= 1'b1;
      if (checked_sum_valid & (checked_sum_sel == 3'd1))
        have_rv <= 1'b1;
      if (sum_valid & (sum_sel == 3'd2))
        have_ts <= 1'b1;
      if (sum_valid & (sum_sel == 3'd3))
        have_tt <= 1'b1;
      if (checked_sum_valid & (checked_sum_sel == 3'd3))
        have_tt_check <= 1'b1;
      if (checked_sum_valid & (checked_sum_sel == 3'd4))
        have_rho <= 1'b1;
      if (scalar_request)
        have_quotient <= 1'b0;
      else if (checked_quotient_valid)
        have_quotient <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checked_sum_valid & (checked_sum_sel == 3'd0)) begin
      rr_value <= checked_sum;
      rr_converged <= sum_converged;
    end
    if (checked_sum_valid & (checked_sum_sel == 3'd1))
      rv_zero <= sum_zero;
    if (sum_valid & (sum_sel == 3'd2))
      ts_value <= sum_data;
    if (sum_valid & (sum_sel == 3'd3))
      tt_value <= sum_data;
    if (checked_sum_valid & (checked_sum_sel == 3'd3))
      tt_zero <= sum_zero;
    if (checked_sum_valid & (checked_sum_sel == 3'd4)) begin
      rho_below <= sum_below_rho;
      rho_finite <= sum_finite;
    end
    if (checked_quotient_valid) begin
      quotient_value <= checked_quotient;
      quotient_good <= quotient_finite;
      quotient_small <= quotient_below_omega;
    end
  end

  // ------------------------------------------------------------------ status fields

  // Carry into the upper half of the pass count one cycle later, which is
  // safe because passes start hundreds of cycles apart
  reg passes_carry;

  always @(posedge clk) begin
    if (!local_rst_n)
      passes_carry <= 1'b0;
    else
      passes_carry <= pass_start & solving & (passes[15:0] == 16'hFFFF);
  end

  always @(posedge clk) begin
    // Clear the values of the previous solve when a START is taken
    if (state == STATE_CHECK) begin
      rr_latest <= 32'd0;
      rho_latest <= 32'd0;
      alpha <= 32'd0;
      omega <= 32'd0;
      iterations <= 16'd0;
      passes <= 32'd0;
      omega_zero <= 1'b0;
      pending_cause <= 3'd0;
    end else begin
      if (commit_rr)
        rr_latest <= rr_value;
      if (sum_valid & (sum_sel == 3'd4) & ((state == STATE_INIT) | (state == STATE_R)))
        rho_latest <= sum_data;
      if (commit_alpha)
        alpha <= quotient_now;
      if (commit_omega) begin
        omega <= omega_taken_zero ? 32'd0 : quotient_now;
        omega_zero <= omega_taken_zero;
        iterations <= iterations + 16'd1;
      end
      if (pass_start & solving)
        passes[15:0] <= passes[15:0] + 16'd1;
      if (passes_carry)
        passes[31:16] <= passes[31:16] + 16'd1;
      if (set_pending)
        pending_cause <= pending_next;
    end

    // Rho moves on only when P runs
    if (commit_rho)
      rho <= rho_latest;

    if (stop_now) begin
      status_flags <= flags_collected | new_flags;
      status_latency <= refuse ? 4'd0 : latency_max;
    end
  end

  assign status_break = (cause == CAUSE_RHO) | (cause == CAUSE_OMEGA) | (cause == CAUSE_ALPHA);

  assign status_beat = {passes, 26'd0, status_flags, omega, alpha, rho_latest, rr_latest,
                        12'd0, status_latency, iterations, 21'd0, cause, 8'h82};

endmodule
