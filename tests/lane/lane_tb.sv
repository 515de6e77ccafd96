// Lane testbench
`timescale 1ns/1ps

module lane_tb;

  parameter VECTOR_PIPES = 2;
  parameter LANE = 2;
  parameter STALLS = 1;

  localparam RECORD_LOAD = 1;
  localparam RECORD_DATA = 2;
  localparam RECORD_SCALAR = 3;
  localparam RECORD_BANK = 4;
  localparam RECORD_COMMAND = 5;
  localparam RECORD_SLOT = 6;
  localparam RECORD_BANK_WRITE = 7;
  localparam RECORD_PARTIAL = 8;
  localparam RECORD_SOLUTION = 9;
  localparam RECORD_ERROR = 10;
  localparam RECORD_RUN = 11;
  localparam RECORD_END = 15;

  localparam TIMEOUT = 30000;

  // ---------------------------------------------------------------- lane under test

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5 clk = ~clk;

  wire [63:0] in_data;
  reg         nz_valid = 1'b0;
  reg         nz_last = 1'b0;
  reg  [63:0] slot_word = 64'd0;
  wire        nz_credit;
  reg         ld_valid = 1'b0;
  reg  [1:0]  ld_sel = 2'd0;
  reg  [7:0]  ld_addr = 8'd0;
  reg  [63:0] load_word = 64'd0;
  reg  [63:0] idle_word = 64'd0;
  reg         cmd_valid = 1'b0;
  reg  [3:0]  cmd_op = 4'd0;
  reg  [3:0]  cmd_flags = 4'd0;
  reg         sc_valid = 1'b0;
  reg  [1:0]  sc_sel = 2'd0;
  reg  [31:0] sc_data = 32'd0;
  wire        gq_valid;
  wire [10:0] gq_col;
  reg         gq_credit = 1'b0;
  reg         gr_valid = 1'b0;
  reg  [31:0] gr_data = 32'd0;
  wire        pw_valid;
  wire [7:0]  pw_addr;
  wire [63:0] pw_data;
  wire        ps_valid;
  wire [2:0]  ps_sel;
  wire [31:0] ps_data;
  wire        xo_valid;
  wire [63:0] xo_data;
  reg         xo_credit = 1'b0;
  wire        st_done;
  wire        st_error;
  wire [3:0]  st_latency;
  wire [3:0]  scan_out;

  bcg_lane #(
    .VECTOR_PIPES (VECTOR_PIPES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .in_data    (in_data),
    .nz_valid   (nz_valid),
    .nz_last    (nz_last),
    .nz_credit  (nz_credit),
    .ld_valid   (ld_valid),
    .ld_sel     (ld_sel),
    .ld_addr    (ld_addr),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_flags  (cmd_flags),
    .sc_valid   (sc_valid),
    .sc_sel     (sc_sel),
    .sc_data    (sc_data),
    .gq_valid   (gq_valid),
    .gq_col     (gq_col),
    .gq_credit  (gq_credit),
    .gr_valid   (gr_valid),
    .gr_data    (gr_data),
    .pw_valid   (pw_valid),
    .pw_addr    (pw_addr),
    .pw_data    (pw_data),
    .ps_valid   (ps_valid),
    .ps_sel     (ps_sel),
    .ps_data    (ps_data),
    .xo_valid   (xo_valid),
    .xo_data    (xo_data),
    .xo_credit  (xo_credit),
    .st_done    (st_done),
    .st_error   (st_error),
    .st_latency (st_latency)
  );

  // Share the input word between slots and loads
  // A cycle without a strobe carries a random word, as the cluster's bus does for other
  // beats, so the lane must read in_data only under its strobes.
  assign in_data = ld_valid ? load_word : (nz_valid ? slot_word : idle_word);

  always @(negedge clk) begin
    idle_word <= {$urandom, $urandom};
  end

  // ---------------------------------------------------------------- bench state

  int cycle = 0;
  int errors = 0;

  // Count cycles
  // The bench drives and samples on the falling edge, because a gated clock
  // rises a step after clk and would see an input driven on the rising edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 400) begin
      $display("lane_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Expected outputs of the running command
  logic [7:0]  expect_bank_address [$];
  logic [63:0] expect_bank_data [$];
  logic [2:0]  expect_partial_select [$];
  logic [31:0] expect_partial_data [$];
  bit          expect_partial_checked [$];
  logic [63:0] expect_solution [$];
  int          expect_errors = 0;

  // ---------------------------------------------------------------- gather network

  // All eight banks by column; the lane's own two fill from its pw_ writes
  logic [31:0] bank_memory [0:2047];
  int          request_time [$];
  logic [10:0] request_column [$];
  int          response_time [$];
  logic [31:0] response_value [$];

  // Grant in order two cycles after the request register, so that the lane's
  // response register holds the word five cycles after its request register
  always @(negedge clk) begin
    gq_credit <= 1'b0;
    gr_valid <= 1'b0;
    if (gq_valid) begin
      request_time.push_back(cycle);
      request_column.push_back(gq_col);
    end
    if ((request_time.size() > 0) && (request_time[0] + 2 <= cycle)
        && ((STALLS == 0) || ($urandom_range(3) != 0))) begin
      gq_credit <= 1'b1;
      response_time.push_back(cycle + 2);
      response_value.push_back(bank_memory[request_column[0]]);
      void'(request_time.pop_front());
      void'(request_column.pop_front());
    end
    if ((response_time.size() > 0) && (response_time[0] <= cycle)) begin
      gr_valid <= 1'b1;
      gr_data <= response_value.pop_front();
      void'(response_time.pop_front());
    end
  end

  // ---------------------------------------------------------------- nonzero stream

  logic [63:0] slot_data [$];
  bit          slot_last [$];
  int          slot_credits = 8;
  bit          stream_open = 1'b0;
  bit          overlap_slot = 1'b0;

  // Send slots against the lane's eight credits, with random gaps unless STALLS is 0
  always @(negedge clk) begin
    automatic int credits = slot_credits + (nz_credit ? 1 : 0);
    nz_valid <= 1'b0;
    nz_last <= 1'b0;
    if (overlap_slot) begin
      nz_valid <= 1'b1;
      slot_word <= 64'h8000_0000_0000_0000;
      overlap_slot = 1'b0;
    end else if (stream_open && (slot_data.size() > 0) && (credits > 0) && ((STALLS == 0) || ($urandom_range(7) != 0))) begin
      nz_valid <= 1'b1;
      slot_word <= slot_data.pop_front();
      nz_last <= slot_last.pop_front();
      credits--;
    end
    slot_credits <= credits;
    if (credits > 8) begin
      fail("nonzero credits above 8");
    end
  end

  // ---------------------------------------------------------------- output checks

  int done_count = 0;
  int error_count = 0;
  int last_partial_cycle = 0;
  int last_row_cycle = 0;
  int solution_credits_due [$];

  always @(negedge clk) begin
    if (st_done) begin
      done_count <= done_count + 1;
    end
    if (st_error) begin
      error_count <= error_count + 1;
    end
    if (dut.u_spmv.res_valid) begin
      last_row_cycle <= cycle;
    end
  end

  // Check bank writes in order and keep them for the gather network
  always @(negedge clk) begin
    if (pw_valid) begin
      if (expect_bank_address.size() == 0) begin
        fail($sformatf("unexpected pw_ write at %0d", pw_addr));
      end else begin
        if ((pw_addr !== expect_bank_address[0]) || (pw_data !== expect_bank_data[0])) begin
          fail($sformatf("pw_ write %0d %016x, expected %0d %016x", pw_addr, pw_data,
                         expect_bank_address[0], expect_bank_data[0]));
        end
        void'(expect_bank_address.pop_front());
        void'(expect_bank_data.pop_front());
      end
      bank_memory[512 * LANE + 2 * pw_addr] = pw_data[31:0];
      bank_memory[512 * LANE + 2 * pw_addr + 1] = pw_data[63:32];
    end
  end

  // Check each partial once, in any order
  always @(negedge clk) begin
    if (ps_valid) begin
      automatic int found = -1;
      last_partial_cycle <= cycle;
      foreach (expect_partial_select[k]) begin
        if ((found < 0) && (expect_partial_select[k] == ps_sel)) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected partial select %0d", ps_sel));
      end else begin
        if (expect_partial_checked[found] && (ps_data !== expect_partial_data[found])) begin
          fail($sformatf("partial %0d is %08x, expected %08x", ps_sel, ps_data, expect_partial_data[found]));
        end
        $display("lane_tb: partial %0d = %08x", ps_sel, ps_data);
        expect_partial_select.delete(found);
        expect_partial_data.delete(found);
        expect_partial_checked.delete(found);
      end
    end
  end

  // Check solution words and return their credits after a random delay
  always @(negedge clk) begin
    xo_credit <= 1'b0;
    if (xo_valid) begin
      if (expect_solution.size() == 0) begin
        fail("unexpected xo_ word");
      end else begin
        if (xo_data !== expect_solution[0]) begin
          fail($sformatf("xo_ word %016x, expected %016x", xo_data, expect_solution[0]));
        end
        void'(expect_solution.pop_front());
      end
      solution_credits_due.push_back(cycle + 1 + $urandom_range(6));
    end
    if ((solution_credits_due.size() > 0) && (solution_credits_due[0] <= cycle)) begin
      xo_credit <= 1'b1;
      void'(solution_credits_due.pop_front());
    end
  end

  // ---------------------------------------------------------------- script

  logic [127:0] script [0:65535];
  int           position = 0;

  function automatic [7:0] kind_of(input int at);
    return script[at][127:120];
  endfunction

  function automatic string phase_name(input int op);
    case (op)
      1: return "INIT";
      2: return "XBANK";
      3: return "RESID";
      4: return "SPMV1";
      5: return "S";
      6: return "SPMV2";
      7: return "R";
      8: return "P";
      9: return "CLOSE";
      10: return "UNLOAD";
      default: return "?";
    endcase
  endfunction

  // Write one vector through ld_, with gaps
  task automatic load_vector(input int select);
    for (int k = 0; k < 256; k++) begin
      while ($urandom_range(3) == 0) begin
        @(negedge clk);
      end
      ld_valid <= 1'b1;
      ld_sel <= select[1:0];
      ld_addr <= k[7:0];
      load_word <= script[position][63:0];
      position++;
      @(negedge clk);
      ld_valid <= 1'b0;
    end
  endtask

  task automatic run_command(input int op, input int flags);
    int start_done;
    int start_errors;
    int start_cycle;
    int finish_cycle;
    int start_failures;
    bit pass;

    pass = (op == 3) || (op == 4) || (op == 6);
    start_done = done_count;
    start_errors = error_count;
    start_failures = errors;

    // Issue the command, then open the matrix stream
    cmd_valid <= 1'b1;
    cmd_op <= op[3:0];
    cmd_flags <= flags[3:0];
    @(negedge clk);
    start_cycle = cycle;
    cmd_valid <= 1'b0;
    stream_open = 1'b1;

    // Wait for the one done pulse
    while (done_count == start_done) begin
      @(negedge clk);
      if (cycle - start_cycle > TIMEOUT) begin
        fail($sformatf("%s did not finish", phase_name(op)));
        $fatal(1, "lane_tb: FAIL (timeout)");
      end
    end
    finish_cycle = cycle - 1;
    stream_open = 1'b0;
    $display("lane_tb: phase %s(%0d) cycles %0d", phase_name(op), flags, finish_cycle - start_cycle);
    if (pass && (op != 3) && (expect_errors == 0)) begin
      $display("lane_tb: %s last row result to last partial %0d cycles, to done %0d cycles",
               phase_name(op), last_partial_cycle - last_row_cycle, finish_cycle - last_row_cycle);
    end
    if (pass) begin
      $display("lane_tb: gather latency probe %0d", st_latency);
      if ((STALLS == 0) && (st_latency != 4'd5)) begin
        fail($sformatf("gather latency probe %0d, expected 5", st_latency));
      end
    end

    // Let stray outputs show
    repeat (12) @(negedge clk);
    if (done_count != start_done + 1) begin
      fail($sformatf("%s gave %0d done pulses", phase_name(op), done_count - start_done));
    end
    if (error_count - start_errors != expect_errors) begin
      fail($sformatf("%s gave %0d error pulses, expected %0d", phase_name(op), error_count - start_errors, expect_errors));
    end
    if (expect_bank_address.size() != 0) begin
      fail($sformatf("%s left %0d bank writes", phase_name(op), expect_bank_address.size()));
    end
    if (expect_partial_select.size() != 0) begin
      fail($sformatf("%s left %0d partials", phase_name(op), expect_partial_select.size()));
    end
    if (expect_solution.size() != 0) begin
      fail($sformatf("%s left %0d solution words", phase_name(op), expect_solution.size()));
    end
    if (slot_data.size() != 0) begin
      fail($sformatf("%s left %0d slots unsent", phase_name(op), slot_data.size()));
    end
    if (errors != start_failures) begin
      $display("lane_tb: phase %s(%0d) had %0d errors", phase_name(op), flags, errors - start_failures);
    end
  endtask

  initial begin
    string path;
    int op;
    int flags;
    bit running;

    if (!$value$plusargs("script=%s", path)) begin
      path = "build/lane/script.hex";
    end
    $readmemh(path, script);
    $display("lane_tb: %0d vector pipes, lane %0d, script %s", VECTOR_PIPES, LANE, path);

    // Reset for eight cycles
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Send a slot and a load word in one cycle, which the lane's own check must stop
    // The flag is raised at a rising edge, so the stream process sees it at the same falling
    // edge at which ld_valid is driven.
    if ($test$plusargs("both_strobes")) begin
      $display("lane_tb: negative run, nz_valid and ld_valid high in one cycle after reset");
      @(posedge clk);
      overlap_slot = 1'b1;
      @(negedge clk);
      ld_valid <= 1'b1;
      ld_sel <= 2'd0;
      ld_addr <= 8'd0;
      load_word <= 64'd0;
      @(negedge clk);
      ld_valid <= 1'b0;
      repeat (8) @(negedge clk);
      $fatal(1, "lane_tb: FAIL (the lane's strobe check did not stop the run)");
    end

    running = 1'b1;
    while (running) begin
      case (kind_of(position))
        RECORD_LOAD: begin
          op = script[position][119:112];
          position++;
          load_vector(op);
          $display("lane_tb: loaded vector %0d", op);
        end
        RECORD_SCALAR: begin
          sc_valid <= 1'b1;
          sc_sel <= script[position][113:112];
          sc_data <= script[position][95:64];
          position++;
          @(negedge clk);
          sc_valid <= 1'b0;
        end
        RECORD_BANK: begin
          bank_memory[script[position][106:96]] = script[position][95:64];
          position++;
        end
        RECORD_COMMAND: begin
          op = script[position][119:112];
          flags = script[position][111:96];
          position++;
          expect_errors = 0;

          // Collect the command's slots and expected outputs
          while (kind_of(position) != RECORD_RUN) begin
            case (kind_of(position))
              RECORD_SLOT: begin
                slot_data.push_back(script[position][63:0]);
                slot_last.push_back(script[position][112]);
              end
              RECORD_BANK_WRITE: begin
                expect_bank_address.push_back(script[position][103:96]);
                expect_bank_data.push_back(script[position][63:0]);
              end
              RECORD_PARTIAL: begin
                expect_partial_select.push_back(script[position][114:112]);
                expect_partial_data.push_back(script[position][95:64]);
                expect_partial_checked.push_back(script[position][96] == 1'b0);
              end
              RECORD_SOLUTION: begin
                expect_solution.push_back(script[position][63:0]);
              end
              RECORD_ERROR: begin
                expect_errors = 1;
              end
              default: begin
                $fatal(1, "lane_tb: FAIL (bad record %0d)", position);
              end
            endcase
            position++;
          end
          position++;
          run_command(op, flags);
        end
        RECORD_END: begin
          running = 1'b0;
        end
        default: begin
          $fatal(1, "lane_tb: FAIL (bad record %0d)", position);
        end
      endcase
    end

    if (errors != 0) begin
      $fatal(1, "lane_tb: FAIL (%0d errors)", errors);
    end
    $display("lane_tb: PASS");
    $finish;
  end

endmodule
