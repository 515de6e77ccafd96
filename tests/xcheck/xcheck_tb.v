// Four-state reset testbench
`timescale 1ns/1ps
module xcheck_tb;

  localparam integer IDLE_CYCLES = 300;
  localparam integer STATUS_TIMEOUT = 2000;
  localparam integer TAIL_CYCLES = 100;

  // Stages from the pin to a unit's own reset register
  localparam integer RESET_STAGES = 3;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg  [255:0] s_axis_tdata = 256'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tlast = 1'b0;
  wire         s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg          m_axis_tready = 1'b1;
  wire         tc_done;
  wire         tc_brk_irq;
  reg          scan_en = 1'b0;
  reg  [19:0]  scan_in = 20'd0;
  wire [19:0]  scan_out;

  bcg_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tc_done       (tc_done),
    .tc_brk_irq    (tc_brk_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #5 clk = ~clk;

  // Cycle count, one per rising edge
  integer cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Control outputs watched after reset
  localparam integer WATCHED = 6;
  wire [WATCHED-1:0] unknown = {
    ^scan_out === 1'bx,
    ^tc_brk_irq === 1'bx,
    ^tc_done === 1'bx,
    ^m_axis_tlast === 1'bx,
    ^m_axis_tvalid === 1'bx,
    ^s_axis_tready === 1'bx
  };

  reg [8*16-1:0] names [0:WATCHED-1];
  integer first_unknown [0:WATCHED-1];
  integer unknown_cycles [0:WATCHED-1];
  integer errors = 0;
  integer checked_cycles = 0;
  integer reset_cycles;
  integer reset_end;
  integer index;
  integer signal;
  integer known;
  reg     watching = 1'b0;

  initial begin
    names[0] = "s_axis_tready";
    names[1] = "m_axis_tvalid";
    names[2] = "m_axis_tlast";
    names[3] = "tc_done";
    names[4] = "tc_brk_irq";
    names[5] = "scan_out";
    for (index = 0; index < WATCHED; index = index + 1) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end
  end

  // Check each cycle at the falling edge once the reset has acted
  always @(negedge clk) begin
    if (watching) begin
      checked_cycles = checked_cycles + 1;
      for (signal = 0; signal < WATCHED; signal = signal + 1) begin
        if (unknown[signal]) begin
          if (first_unknown[signal] < 0) begin
            first_unknown[signal] = cycle;
            $display("xcheck_tb: ERROR %0s is unknown in cycle %0d", names[signal], cycle);
          end
          unknown_cycles[signal] = unknown_cycles[signal] + 1;
        end
      end

      // Check that no transfer is offered while the reset acts inside
      if (cycle <= reset_end && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        $display("xcheck_tb: ERROR transfer offered in cycle %0d during reset (s_axis_tready %b, m_axis_tvalid %b)",
                 cycle, s_axis_tready, m_axis_tvalid);
        errors = errors + 1;
      end
    end
  end

  // Send one beat and wait until it is taken
  task send_beat(input [255:0] data, input last);
    begin
      @(negedge clk);
      s_axis_tdata = data;
      s_axis_tlast = last;
      s_axis_tvalid = 1'b1;
      @(posedge clk);
      while (s_axis_tready !== 1'b1)
        @(posedge clk);
      @(negedge clk);
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = 256'd0;
    end
  endtask

  reg [255:0] config_beat;
  reg [255:0] start_beat;
  reg [255:0] status;
  integer     wait_cycles;

  initial begin
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 4;

    // Hold the reset for the minimum length
    // rst_n is low from time zero. It reaches the unit registers through RESET_STAGES
    // registers, so it goes on acting inside for RESET_STAGES cycles after the pin rises.
    reset_end = reset_cycles + RESET_STAGES;
    $display("xcheck_tb: rst_n low for %0d cycles, inputs idle", reset_cycles);
    repeat (reset_cycles) @(posedge clk);
    watching = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck_tb: rst_n released after cycle %0d, checked from then on", cycle);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("xcheck_tb: %0d idle cycles done at cycle %0d", IDLE_CYCLES, cycle);
    if (tc_done !== 1'b0 || tc_brk_irq !== 1'b0) begin
      $display("xcheck_tb: ERROR tc_done %b, tc_brk_irq %b after reset", tc_done, tc_brk_irq);
      errors = errors + 1;
    end

    // Send a valid CONFIG
    // 2,048 rows, 8 iterations, 1,024 beats a pass, tolerance 1e-5, thresholds 1e-20
    config_beat = 256'd0;
    config_beat[7:0] = 8'h01;
    config_beat[47:32] = 16'd2048;
    config_beat[63:48] = 16'd8;
    config_beat[79:64] = 16'd1024;
    config_beat[127:96] = 32'h3727C5AC;
    config_beat[159:128] = 32'h1E3CE508;
    config_beat[191:160] = 32'h1E3CE508;
    send_beat(config_beat, 1'b1);
    $display("xcheck_tb: CONFIG accepted in cycle %0d", cycle);

    // Send a START with nothing loaded, which is refused
    start_beat = 256'd0;
    start_beat[7:0] = 8'h03;
    send_beat(start_beat, 1'b1);
    $display("xcheck_tb: START accepted in cycle %0d", cycle);

    // Wait for the STATUS beat
    wait_cycles = 0;
    @(posedge clk);
    while (!(m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) && wait_cycles < STATUS_TIMEOUT) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    status = m_axis_tdata;
    if (wait_cycles >= STATUS_TIMEOUT) begin
      $display("xcheck_tb: ERROR no STATUS within %0d cycles", STATUS_TIMEOUT);
      errors = errors + 1;
    end else begin
      $display("xcheck_tb: STATUS in cycle %0d, type %h, cause %0d, tlast %b", cycle, status[7:0], status[10:8], m_axis_tlast);
      if (status[7:0] !== 8'h82 || status[10:8] !== 3'd7 || m_axis_tlast !== 1'b1) begin
        $display("xcheck_tb: ERROR expected a one-beat STATUS with cause 7");
        errors = errors + 1;
      end
      if (^status === 1'bx) begin
        $display("xcheck_tb: ERROR STATUS beat has unknown bits: %h", status);
        errors = errors + 1;
      end
    end

    // Check tc_done after the STATUS and run on
    repeat (2) @(posedge clk);
    if (tc_done !== 1'b1 || tc_brk_irq !== 1'b0) begin
      $display("xcheck_tb: ERROR tc_done %b, tc_brk_irq %b after the refused START", tc_done, tc_brk_irq);
      errors = errors + 1;
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    // Report
    known = 0;
    for (index = 0; index < WATCHED; index = index + 1) begin
      if (first_unknown[index] < 0) begin
        known = known + 1;
      end else begin
        $display("xcheck_tb: %0s unknown in %0d cycles, first in cycle %0d", names[index],
                 unknown_cycles[index], first_unknown[index]);
        errors = errors + 1;
      end
    end
    $display("control outputs known after reset: %0d of %0d, in %0d cycles", known, WATCHED, checked_cycles);
    if (errors == 0)
      $display("xcheck_tb: PASS");
    else
      $display("xcheck_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
