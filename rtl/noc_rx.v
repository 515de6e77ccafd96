// NoC input stream
module noc_rx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // input stream
  input  wire [255:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  // solve state from the sequencer
  input  wire         solving,
  input  wire         stopped,
  input  wire         start_ready,
  input  wire         start_ack,
  input  wire         pass_request,
  input  wire         consume_vectors,

  // events for the sequencer
  output reg          start_seen,
  output reg          pass_start,
  output reg  [5:0]   error_set,

  // configuration and loaded vectors
  output reg          config_valid,
  output reg          x0_zero,
  output reg  [15:0]  iteration_limit,
  output reg  [31:0]  tolerance,
  output reg  [31:0]  rho_threshold,
  output reg  [31:0]  omega_threshold,
  output reg          b_loaded,
  output reg          x0_loaded,
  output reg          d_loaded,

  // lane inputs
  output reg  [255:0] lane_data,
  output reg          nz_valid,
  output reg          nz_last,
  input  wire [3:0]   nz_credit,
  output reg          ld_valid,
  output reg  [1:0]   ld_sel,
  output reg  [7:0]   ld_addr
);

  localparam [1:0] HEADER = 2'd0;
  localparam [1:0] LOAD = 2'd1;
  localparam [1:0] PASS = 2'd2;
  localparam [1:0] DISCARD = 2'd3;

  localparam [7:0] TYPE_CONFIG = 8'h01;
  localparam [7:0] TYPE_LOAD = 8'h02;
  localparam [7:0] TYPE_START = 8'h03;
  localparam [7:0] TYPE_MATRIX = 8'h04;

  localparam [3:0] LANE_CREDITS = 4'd8;

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // ------------------------------------------------------------------ pins

  reg         ready;
  reg         pin_valid;
  reg         pin_last;
  reg [255:0] pin_data;
  wire        pin_clk;

  assign s_axis_tready = ready;

  wire accepted = s_axis_tvalid & s_axis_tready;

  clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (ready),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= s_axis_tdata;
  end

  always @(posedge clk) begin
    pin_last <= s_axis_tlast;
  end

  always @(posedge clk) begin
    if (!local_rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= accepted;
  end

  // ------------------------------------------------------------------ skid buffer

  reg [255:0] skid_data_0;
  reg [255:0] skid_data_1;
  reg         skid_last_0;
  reg         skid_last_1;
  reg         skid_write;
  reg         skid_read;
  reg [1:0]   skid_count;
  wire        skid_clk_0;
  wire        skid_clk_1;

  wire pop;
  wire skid_empty = skid_count == 2'd0;

  // Take the oldest beat from the buffer, or straight from the pins
  wire         head_valid = ~skid_empty | pin_valid;
  wire [255:0] head_data = skid_empty ? pin_data : (skid_read ? skid_data_1 : skid_data_0);
  wire         head_last = skid_empty ? pin_last : (skid_read ? skid_last_1 : skid_last_0);

  wire push = pin_valid & ~(skid_empty & pop);
  wire skid_pop = pop & ~skid_empty;
  wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, skid_pop};

  clock_gate u_skid_gate_0 (
    .clk       (clk),
    .enable    (push & ~skid_write),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk_0)
  );

  clock_gate u_skid_gate_1 (
    .clk       (clk),
    .enable    (push & skid_write),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (skid_clk_1)
  );

  always @(posedge skid_clk_0) begin
    skid_data_0 <= pin_data;
    skid_last_0 <= pin_last;
  end

  always @(posedge skid_clk_1) begin
    skid_data_1 <= pin_data;
    skid_last_1 <= pin_last;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (push)
        skid_write <= ~skid_write;
      if (skid_pop)
        skid_read <= ~skid_read;
      skid_count <= skid_count_next;
    end
  end

  // ------------------------------------------------------------------ packet parser

  reg [1:0]  state;
  reg [1:0]  load_select;
  reg [7:0]  load_index;
  reg [15:0] matrix_beats;
  reg [15:0] beats_left;
  reg        final_beat;
  reg        left_two;
  reg        left_three;
  reg        start_waiting;
  reg        pass_wanted;
  reg [3:0]  credit_count_0;
  reg [3:0]  credit_count_1;
  reg [3:0]  credit_count_2;
  reg [3:0]  credit_count_3;
  reg [3:0]  credit_return;

  wire [7:0] head_type = head_data[7:0];
  wire type_config = head_type == TYPE_CONFIG;
  wire type_load = head_type == TYPE_LOAD;
  wire type_start = head_type == TYPE_START;
  wire type_matrix = head_type == TYPE_MATRIX;
  wire type_command = type_config | type_load | type_start;

  wire credits_ready = (credit_count_0 != 4'd0) & (credit_count_1 != 4'd0) & (credit_count_2 != 4'd0) & (credit_count_3 != 4'd0);

  wire solve_open = solving & ~stopped;
  wire pass_open = solve_open & pass_wanted;

  // Hold a header that the solve state does not allow yet
  wire hold_header = start_waiting
                   | (solve_open & ~pass_wanted)
                   | (pass_open & type_matrix & head_last & ~credits_ready)
                   | (solving & stopped & type_command)
                   | (~solving & type_start & ~start_ready);

  wire take_header = head_valid & (state == HEADER) & ~hold_header;
  wire take_load = head_valid & (state == LOAD);
  wire take_pass = head_valid & (state == PASS) & credits_ready;
  wire take_discard = head_valid & (state == DISCARD);

  assign pop = take_header | take_load | take_pass | take_discard;

  // Classify the header taken
  wire pass_header = take_header & pass_open & type_matrix;
  wire empty_pass = pass_header & head_last;
  wire enter_pass = pass_header & ~head_last;
  wire misplaced_command = take_header & pass_open & type_command;
  wire unknown_type = take_header & ~type_command & ~type_matrix;
  wire config_header = take_header & ~pass_open & type_config;
  wire load_header = take_header & ~pass_open & type_load;
  wire start_header = take_header & ~pass_open & type_start;

  wire [1:0] header_select = head_data[9:8];
  wire bad_select = header_select == 2'd3;
  wire enter_load = load_header & ~bad_select & ~head_last;

  // Check the configuration values
  wire config_rows = head_data[47:32] == 16'd2048;
  wire config_limit = head_data[63:48] != 16'd0;
  wire config_beats = head_data[79:73] != 7'd0;
  wire config_good = config_rows & config_limit & config_beats;
  wire config_write = config_header & head_last;

  // End of a load or a pass
  wire load_end = take_load & (head_last | (load_index == 8'd255));
  wire load_complete = take_load & head_last & (load_index == 8'd255);
  wire pass_end = take_pass & (head_last | final_beat);
  wire pass_mismatch = take_pass & (head_last ^ final_beat);

  // Next parser state
  reg [1:0] state_next;

  always @(*) begin
    state_next = state;
    case (state)
      HEADER: begin
        if (enter_pass)
          state_next = PASS;
        else if (enter_load)
          state_next = LOAD;
        else if (take_header & ~head_last & ~enter_pass & ~enter_load)
          state_next = DISCARD;
      end
      LOAD: begin
        if (load_end)
          state_next = head_last ? HEADER : DISCARD;
      end
      PASS: begin
        if (pass_end)
          state_next = head_last ? HEADER : DISCARD;
      end
      default: begin
        if (take_discard & head_last)
          state_next = HEADER;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!local_rst_n)
      state <= HEADER;
    else
      state <= state_next;
  end

  // Count the beats of a load
  always @(posedge clk) begin
    if (enter_load) begin
      load_select <= header_select;
      load_index <= 8'd0;
    end else if (take_load) begin
      load_index <= load_index + 8'd1;
    end
  end

  // Count the beats of a pass. The flags for the count after a beat are
  // formed from the register and selected by the late take_pass.
  wire left_exactly_two = beats_left == 16'd2;
  wire left_four = beats_left >= 16'd4;

  always @(posedge clk) begin
    if (enter_pass) begin
      beats_left <= matrix_beats;
      final_beat <= 1'b0;
      left_two <= 1'b1;
      left_three <= 1'b1;
    end else if (take_pass) begin
      beats_left <= beats_left - 16'd1;
      final_beat <= left_exactly_two;
      left_two <= left_three;
      left_three <= left_four;
    end
  end

  // Wait for the sequencer after a START
  wire start_waiting_next = start_header & head_last ? 1'b1 : (start_ack ? 1'b0 : start_waiting);

  always @(posedge clk) begin
    if (!local_rst_n)
      start_waiting <= 1'b0;
    else
      start_waiting <= start_waiting_next;
  end

  // Remember that the sequencer wants a pass
  wire pass_wanted_next = (pass_wanted | pass_request) & ~pass_header;

  always @(posedge clk) begin
    if (!local_rst_n)
      pass_wanted <= 1'b0;
    else
      pass_wanted <= pass_wanted_next;
  end

  // ------------------------------------------------------------------ ready

  // Count the beats the parser will still take, so that the pins stop
  // exactly after the last beat of a pass and never take a beat between
  // passes. Outside a solve the parser takes everything.
  wire open_next = (~solving & ~start_waiting_next)
                 | stopped
                 | (state_next == LOAD)
                 | (state_next == DISCARD);

  wire header_wanted_next = (state_next == HEADER) & solve_open & pass_wanted_next;

  wire pass_two_next = enter_pass | (take_pass ? left_three : left_two);

  wire wanted_one = open_next | header_wanted_next | (state_next == PASS);
  wire wanted_two = open_next | header_wanted_next | ((state_next == PASS) & pass_two_next);

  // Allow for the beat in flight at the pins
  wire ready_if_idle = ((skid_count_next == 2'd0) & wanted_one) | ((skid_count_next == 2'd1) & wanted_two);
  wire ready_if_accepted = (skid_count_next == 2'd0) & wanted_two;

  // Drop ready one cycle ahead of the other registers, so that no beat is
  // taken while the local reset acts, and keep it low for the first cycle
  // after it.
  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= local_rst_n & (accepted ? ready_if_accepted : ready_if_idle);
  end

  // ------------------------------------------------------------------ configuration

  wire config_clk;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_write),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always @(posedge config_clk) begin
    x0_zero <= head_data[8];
    iteration_limit <= head_data[63:48];
    matrix_beats <= head_data[79:64];
    tolerance <= head_data[127:96];
    rho_threshold <= head_data[159:128];
    omega_threshold <= head_data[191:160];
  end

  always @(posedge clk) begin
    if (!local_rst_n)
      config_valid <= 1'b0;
    else if (config_write)
      config_valid <= config_good;
  end

  // Track the loaded vectors
  wire clear_b = (load_header & ~bad_select & (header_select == 2'd0)) | consume_vectors;
  wire clear_x0 = (load_header & ~bad_select & (header_select == 2'd1)) | consume_vectors;
  wire clear_d = load_header & ~bad_select & (header_select == 2'd2);

  always @(posedge clk) begin
    if (!local_rst_n) begin
      b_loaded <= 1'b0;
      x0_loaded <= 1'b0;
      d_loaded <= 1'b0;
    end else begin
      if (clear_b)
        b_loaded <= 1'b0;
      else if (load_complete & (load_select == 2'd0))
        b_loaded <= 1'b1;
      if (clear_x0)
        x0_loaded <= 1'b0;
      else if (load_complete & (load_select == 2'd1))
        x0_loaded <= 1'b1;
      if (clear_d)
        d_loaded <= 1'b0;
      else if (load_complete & (load_select == 2'd2))
        d_loaded <= 1'b1;
    end
  end

  // ------------------------------------------------------------------ events

  // Collect the error flags of the packets taken
  wire flag_unknown = unknown_type;
  wire flag_length = (config_header & ~head_last)
                   | (load_header & ~bad_select & head_last)
                   | (start_header & ~head_last)
                   | (load_end & ~load_complete);
  wire flag_solve = misplaced_command;
  wire flag_matrix = empty_pass | pass_mismatch;
  wire flag_range = (config_write & ~config_good) | (load_header & bad_select);

  always @(posedge clk) begin
    if (!local_rst_n) begin
      error_set <= 6'd0;
      start_seen <= 1'b0;
      pass_start <= 1'b0;
    end else begin
      error_set <= {flag_range, 1'b0, flag_matrix, flag_solve, flag_length, flag_unknown};
      start_seen <= start_header & head_last;
      pass_start <= pass_header;
    end
  end

  // ------------------------------------------------------------------ lanes

  wire send_slots = take_pass | empty_pass;
  wire send_words = take_load;
  wire lane_clk;

  // Clear the slot valid bits when a header stands in for an empty beat
  wire [255:0] empty_mask = {1'b1, 63'd0, 1'b1, 63'd0, 1'b1, 63'd0, 1'b1, 63'd0};
  wire [255:0] slot_data = empty_pass ? (head_data & ~empty_mask) : head_data;

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (send_slots | send_words),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_data <= slot_data;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      nz_valid <= 1'b0;
      ld_valid <= 1'b0;
    end else begin
      nz_valid <= send_slots;
      ld_valid <= send_words;
    end
  end

  always @(posedge clk) begin
    nz_last <= empty_pass | pass_end;
    ld_sel <= load_select;
    ld_addr <= load_index;
  end

  // Spend a credit of every lane per beat sent
  always @(posedge clk) begin
    if (!local_rst_n) begin
      credit_return <= 4'd0;
      credit_count_0 <= LANE_CREDITS;
      credit_count_1 <= LANE_CREDITS;
      credit_count_2 <= LANE_CREDITS;
      credit_count_3 <= LANE_CREDITS;
    end else begin
      credit_return <= nz_credit;
      credit_count_0 <= credit_count_0 + {3'd0, credit_return[0]} - {3'd0, send_slots};
      credit_count_1 <= credit_count_1 + {3'd0, credit_return[1]} - {3'd0, send_slots};
      credit_count_2 <= credit_count_2 + {3'd0, credit_return[2]} - {3'd0, send_slots};
      credit_count_3 <= credit_count_3 + {3'd0, credit_return[3]} - {3'd0, send_slots};
    end
  end

endmodule
