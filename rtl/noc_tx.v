// NoC output stream
module noc_tx (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // output stream
  output wire [255:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  // lane solution words
  input  wire [3:0]   xo_valid,
  input  wire [255:0] xo_data,
  output reg  [3:0]   xo_credit,

  // packets from the sequencer
  input  wire         packet_request,
  input  wire         packet_solution,
  input  wire [255:0] status_beat,
  input  wire         status_break,
  input  wire         start_taken,
  output reg          status_accepted,

  // tile controller
  output reg          tc_done,
  output reg          tc_brk_irq
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] HEADER = 2'd1;
  localparam [1:0] VECTOR = 2'd2;
  localparam [1:0] STATUS = 2'd3;

  localparam [7:0] TYPE_SOLUTION = 8'h81;

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // ------------------------------------------------------------------ lane words

  reg  [3:0] words_ready;
  reg  [1:0] read_pointer;
  wire [255:0] word_heads;
  wire pop_words;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      reg [63:0] entry_0;
      reg [63:0] entry_1;
      reg [63:0] entry_2;
      reg [63:0] entry_3;
      reg [1:0]  write_pointer;
      reg [2:0]  occupancy;
      wire       entry_clk_0;
      wire       entry_clk_1;
      wire       entry_clk_2;
      wire       entry_clk_3;

      wire write = xo_valid[lane];

      clock_gate u_gate_0 (
        .clk       (clk),
        .enable    (write & (write_pointer == 2'd0)),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk_0)
      );

      clock_gate u_gate_1 (
        .clk       (clk),
        .enable    (write & (write_pointer == 2'd1)),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk_1)
      );

      clock_gate u_gate_2 (
        .clk       (clk),
        .enable    (write & (write_pointer == 2'd2)),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk_2)
      );

      clock_gate u_gate_3 (
        .clk       (clk),
        .enable    (write & (write_pointer == 2'd3)),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (entry_clk_3)
      );

      always @(posedge entry_clk_0) begin
        entry_0 <= xo_data[64*lane +: 64];
      end

      always @(posedge entry_clk_1) begin
        entry_1 <= xo_data[64*lane +: 64];
      end

      always @(posedge entry_clk_2) begin
        entry_2 <= xo_data[64*lane +: 64];
      end

      always @(posedge entry_clk_3) begin
        entry_3 <= xo_data[64*lane +: 64];
      end

      // Count the words held, with the pop applied last
      wire [2:0] occupancy_kept = occupancy + {2'd0, write};
      wire [2:0] occupancy_popped = occupancy_kept - 3'd1;

      always @(posedge clk) begin
        if (!local_rst_n) begin
          write_pointer <= 2'd0;
          occupancy <= 3'd0;
          words_ready[lane] <= 1'b0;
        end else begin
          if (write)
            write_pointer <= write_pointer + 2'd1;
          occupancy <= pop_words ? occupancy_popped : occupancy_kept;
          words_ready[lane] <= pop_words ? (occupancy_popped != 3'd0) : (occupancy_kept != 3'd0);
        end
      end

      assign word_heads[64*lane +: 64] = (read_pointer == 2'd0) ? entry_0
                                       : (read_pointer == 2'd1) ? entry_1
                                       : (read_pointer == 2'd2) ? entry_2
                                       : entry_3;
    end
  endgenerate

  // ------------------------------------------------------------------ packet state

  reg [1:0] state;
  reg [7:0] beat_index;

  reg         out_valid;
  reg         out_last;
  reg         out_status;

  // Form the next beat from registered state only
  wire beat_ready = (state == HEADER) | (state == STATUS) | ((state == VECTOR) & (words_ready == 4'hF));

  wire [255:0] next_beat = (state == VECTOR) ? word_heads
                         : (state == STATUS) ? status_beat
                         : {248'd0, TYPE_SOLUTION};

  wire next_last = (state == STATUS) | ((state == VECTOR) & (beat_index == 8'd255));

  // Let m_axis_tready load the output stage in the same cycle. Only the
  // output register, the word pointers and the packet state see it, and
  // each of them selects between next values formed beforehand.
  wire taken = m_axis_tvalid & m_axis_tready;
  wire load = beat_ready & (~out_valid | m_axis_tready);

  assign pop_words = load & (state == VECTOR);

  // Next packet state after a beat leaves
  reg [1:0] state_loaded;

  always @(*) begin
    case (state)
      HEADER: state_loaded = VECTOR;
      VECTOR: state_loaded = (beat_index == 8'd255) ? STATUS : VECTOR;
      STATUS: state_loaded = IDLE;
      default: state_loaded = IDLE;
    endcase
  end

  wire [1:0] state_idle = packet_solution ? HEADER : STATUS;
  wire [1:0] state_kept = ((state == IDLE) & packet_request) ? state_idle : state;
  wire [7:0] beat_index_loaded = (state == VECTOR) ? beat_index + 8'd1 : 8'd0;
  wire [1:0] read_pointer_loaded = (state == VECTOR) ? read_pointer + 2'd1 : read_pointer;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      state <= IDLE;
      beat_index <= 8'd0;
      read_pointer <= 2'd0;
    end else begin
      state <= load ? state_loaded : state_kept;
      if (load)
        beat_index <= beat_index_loaded;
      if (load)
        read_pointer <= read_pointer_loaded;
    end
  end

  // ------------------------------------------------------------------ output stage

  wire [3:0] out_clk;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_output
      reg [63:0] out_data;

      // Open the gate on registered state alone and let m_axis_tready select
      // the data. With the enable on m_axis_tready, the input budget and the
      // gate's early clock left the gating check 55 ps short at SS. The gate
      // opens only with beat_ready, so the select leaves it out.
      clock_gate u_gate (
        .clk       (clk),
        .enable    (beat_ready),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (out_clk[lane])
      );

      always @(posedge out_clk[lane]) begin
        if (m_axis_tready | ~out_valid)
          out_data <= next_beat[64*lane +: 64];
      end

      assign m_axis_tdata[64*lane +: 64] = out_data;
    end
  endgenerate

  // Drop valid one cycle ahead of the other registers, so that no beat is
  // offered while the local reset acts, and keep it low for the first
  // cycle after it.
  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= local_rst_n & (load | (out_valid & ~m_axis_tready));
  end

  // Reset tlast too, so that no control output is unknown after reset
  always @(posedge clk) begin
    if (!local_rst_n)
      out_last <= 1'b0;
    else if (load)
      out_last <= next_last;
  end

  always @(posedge clk) begin
    if (load)
      out_status <= state == STATUS;
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = out_last;

  // Return a credit to every lane per vector beat
  always @(posedge clk) begin
    if (!local_rst_n)
      xo_credit <= 4'd0;
    else
      xo_credit <= {4{pop_words}};
  end

  // ------------------------------------------------------------------ tile controller

  wire status_taken = taken & out_status;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      tc_done <= 1'b0;
      tc_brk_irq <= 1'b0;
      status_accepted <= 1'b0;
    end else begin
      if (status_taken) begin
        tc_done <= 1'b1;
        tc_brk_irq <= status_break;
      end else if (start_taken) begin
        tc_done <= 1'b0;
        tc_brk_irq <= 1'b0;
      end
      status_accepted <= status_taken;
    end
  end

endmodule
