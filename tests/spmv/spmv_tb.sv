// SpMV pipe testbench
`timescale 1ns / 1ps

module spmv_tb;

parameter FMA_LATENCY = 5;
parameter ADD_LATENCY = 3;

// A full-rate pass of N entries must finish within N + OVERHEAD cycles,
// counted from the cycle of its first slot to the cycle of done.
parameter OVERHEAD = 10 + FMA_LATENCY + 3 * ADD_LATENCY;

localparam MAX_PASSES = 64;
localparam MAX_SLOTS = 1 << 18;
localparam MAX_WORDS = MAX_PASSES * 256;
localparam GATHER_LATENCY = 5;
localparam STALL_LIMIT = 5000;

// Design

reg         clk = 1'b0;
reg         rst_n = 1'b0;
reg         start = 1'b0;
reg         nz_valid = 1'b0;
reg         nz_last = 1'b0;
reg  [63:0] slot_data = 64'd0;
reg         gq_credit = 1'b0;
reg         gr_valid = 1'b0;
reg  [31:0] gr_data = 32'd0;
wire        done;
wire        error;
wire        nz_credit;
wire        gq_valid;
wire [10:0] gq_col;
wire        res_valid;
wire [7:0]  res_addr;
wire [63:0] res_data;
wire [3:0]  latency;

spmv_pipe #(
  .FMA_LATENCY (FMA_LATENCY),
  .ADD_LATENCY (ADD_LATENCY)
) dut (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (1'b0),
  .start     (start),
  .done      (done),
  .error     (error),
  .nz_valid  (nz_valid),
  .nz_last   (nz_last),
  .slot_data (slot_data),
  .nz_credit (nz_credit),
  .gq_valid  (gq_valid),
  .gq_col    (gq_col),
  .gq_credit (gq_credit),
  .gr_valid  (gr_valid),
  .gr_data   (gr_data),
  .res_valid (res_valid),
  .res_addr  (res_addr),
  .res_data  (res_data),
  .latency   (latency)
);

always #0.5555 clk = ~clk;

// Vectors

reg [63:0] pass_table [0:MAX_PASSES];
reg [67:0] slot_table [0:MAX_SLOTS-1];
reg [31:0] x_table [0:MAX_PASSES*2048-1];
reg [63:0] word_table [0:MAX_WORDS-1];

integer pass_count;
string  directory;

initial begin
  if (!$value$plusargs("vectors=%s", directory)) begin
    directory = "build/spmv/vectors";
  end
  $readmemh({directory, "/passes.hex"}, pass_table);
  $readmemh({directory, "/slots.hex"}, slot_table);
  $readmemh({directory, "/x.hex"}, x_table);
  $readmemh({directory, "/words.hex"}, word_table);
  pass_count = int'(pass_table[0]);
  $display("spmv_tb: %0d passes from %s, FMA latency %0d, add latency %0d", pass_count, directory, FMA_LATENCY, ADD_LATENCY);
end

// Pass fields

integer pass_index = 0;
integer slot_base = 0;
integer word_base = 0;
integer slot_total;
integer word_total;
bit     error_expected;
bit     random_latency;
bit     throughput_check;
integer idle_cycles;
integer lead_cycles;
integer late_cycles;
integer gather_total;

task automatic load_pass;
  reg [63:0] fields;
  begin
    fields = pass_table[pass_index + 1];
    slot_total = int'(fields[19:0]);
    word_total = int'(fields[28:20]);
    error_expected = fields[29];
    random_latency = fields[30];
    throughput_check = fields[31];
    idle_cycles = int'(fields[39:32]);
    lead_cycles = int'(fields[43:40]);
    late_cycles = int'(fields[47:44]);
    gather_total = int'(fields[63:48]);
  end
endtask

// Bench state

localparam IDLE = 0;
localparam STREAM = 1;
localparam FINISHED = 2;

integer cycle = 0;
integer failures = 0;
integer state = IDLE;
integer wait_cycles = 0;
integer start_countdown = -1;
integer stream_countdown = -1;
bit     streaming = 1'b0;
integer slot_index = 0;
integer gap_left = 0;
integer nz_credits = 8;
integer words_seen = 0;
integer errors_seen = 0;
integer first_slot_cycle = 0;
integer entries = 0;
integer gathers_seen = 0;
integer last_progress = 0;
bit     done_before = 1'b0;
bit     word_sent = 1'b0;
reg [63:0] sent_word;

// Gather network: requests in order, each with its earliest grant cycle
integer request_column [0:15];
integer request_ready [0:15];
integer request_head = 0;
integer request_tail = 0;
integer first_extra = -1;
bit     credit_due [0:63];
bit     response_due [0:63];
reg [31:0] response_value [0:63];

initial begin
  for (int i = 0; i < 64; i++) begin
    credit_due[i] = 1'b0;
    response_due[i] = 1'b0;
  end
end

task automatic fail(input string message);
  begin
    failures = failures + 1;
    $display("spmv_tb: FAIL cycle %0d pass %0d: %s", cycle, pass_index, message);
    if (failures > 20) begin
      $fatal(1, "spmv_tb: too many failures");
    end
  end
endtask

// Draw the extra grant delay of one request
function automatic integer extra_delay();
  integer draw;
  begin
    draw = $urandom_range(99);
    if (!random_latency || draw < 70) begin
      extra_delay = 0;
    end else if (draw < 90) begin
      extra_delay = $urandom_range(3, 1);
    end else if (draw < 98) begin
      extra_delay = $urandom_range(8, 4);
    end else begin
      extra_delay = $urandom_range(20, 10);
    end
  end
endfunction

// Cycle loop

// Sample the registered outputs and drive the inputs once a cycle, at the falling edge
always @(negedge clk) begin
  cycle = cycle + 1;

  // Release reset after eight cycles
  if (cycle == 8) begin
    rst_n <= 1'b1;
  end

  // Take back stream credits
  if (nz_credit) begin
    nz_credits = nz_credits + 1;
    if (nz_credits > 8) begin
      fail("more stream credits returned than slots sent");
    end
  end

  // Queue a new gather request
  if (gq_valid) begin
    if (request_tail - request_head >= 4) begin
      fail("gather request without a credit");
    end
    request_column[request_tail % 16] = int'(gq_col);
    request_ready[request_tail % 16] = cycle + 1 + extra_delay();
    if (first_extra < 0) begin
      first_extra = request_ready[request_tail % 16] - cycle - 1;
    end
    request_tail = request_tail + 1;
    gathers_seen = gathers_seen + 1;
  end

  // Grant the oldest request; credit one cycle and response three cycles later
  if (request_tail != request_head && request_ready[request_head % 16] <= cycle) begin
    credit_due[(cycle + 1) % 64] = 1'b1;
    response_due[(cycle + 3) % 64] = 1'b1;
    response_value[(cycle + 3) % 64] = x_table[pass_index * 2048 + request_column[request_head % 16]];
    request_head = request_head + 1;
  end
  gq_credit <= credit_due[cycle % 64];
  gr_valid <= response_due[cycle % 64];
  gr_data <= response_due[cycle % 64] ? response_value[cycle % 64] : 32'hxxxxxxxx;
  credit_due[cycle % 64] = 1'b0;
  response_due[cycle % 64] = 1'b0;

  // Check result words in order
  if (res_valid) begin
    last_progress = cycle;
    if (words_seen >= word_total) begin
      fail($sformatf("unexpected word, address %0d", res_addr));
    end else begin
      if (res_addr != words_seen[7:0]) begin
        fail($sformatf("word %0d has address %0d", words_seen, res_addr));
      end
      if (res_data !== word_table[word_base + words_seen]) begin
        fail($sformatf("word %0d is %016x, expected %016x", words_seen, res_data, word_table[word_base + words_seen]));
      end
    end
    words_seen = words_seen + 1;
  end
  if (error) begin
    errors_seen = errors_seen + 1;
  end
  if (done && done_before) begin
    fail("done longer than one cycle");
  end
  done_before = done;

  // Finish a pass on done
  if (done) begin
    if (state != STREAM || streaming || slot_index != slot_total) begin
      fail("done before the pass was sent");
    end
    if (words_seen != word_total) begin
      fail($sformatf("%0d words, expected %0d", words_seen, word_total));
    end
    if (errors_seen != (error_expected ? 1 : 0)) begin
      fail($sformatf("%0d error pulses, expected %0d", errors_seen, error_expected ? 1 : 0));
    end
    if (request_tail != request_head) begin
      fail("done with gather requests outstanding");
    end
    if (gathers_seen != gather_total) begin
      fail($sformatf("%0d gather requests, expected %0d", gathers_seen, gather_total));
    end
    if (int'(latency) != ((GATHER_LATENCY + first_extra > 15) ? 15 : GATHER_LATENCY + first_extra)) begin
      fail($sformatf("latency probe %0d, expected %0d", latency, GATHER_LATENCY + first_extra));
    end
    $display("spmv_tb: pass %0d done, %0d slots, %0d entries, %0d words, %0d cycles, latency %0d%s",
             pass_index, slot_total, entries, words_seen, cycle - first_slot_cycle, latency, error_expected ? ", error" : "");
    if (throughput_check) begin
      $display("spmv_tb: pass %0d full rate: %0d entries in %0d cycles, overhead %0d (limit %0d)",
               pass_index, entries, cycle - first_slot_cycle, cycle - first_slot_cycle - entries, OVERHEAD);
      if (cycle - first_slot_cycle > entries + OVERHEAD) begin
        fail("pass too slow");
      end
    end
    slot_base = slot_base + slot_total;
    word_base = word_base + word_total;
    pass_index = pass_index + 1;
    state = IDLE;
    wait_cycles = 0;
    last_progress = cycle;
  end

  // Begin the next pass after its idle cycles
  start <= 1'b0;
  if (cycle > 10 && state == IDLE) begin
    if (pass_index == pass_count) begin
      state = FINISHED;
    end else begin
      load_pass();
      if (wait_cycles == idle_cycles) begin
        state = STREAM;
        words_seen = 0;
        errors_seen = 0;
        entries = 0;
        gathers_seen = 0;
        first_extra = -1;
        slot_index = 0;
        gap_left = int'(slot_table[slot_base][67:64]);
        if (late_cycles > 0) begin
          streaming = 1'b1;
          stream_countdown = -1;
          start_countdown = late_cycles;
        end else begin
          streaming = 1'b0;
          start_countdown = 0;
          stream_countdown = lead_cycles;
        end
      end
      wait_cycles = wait_cycles + 1;
    end
  end

  // Pulse start
  if (state == STREAM && start_countdown >= 0) begin
    if (start_countdown == 0) begin
      start <= 1'b1;
    end
    start_countdown = start_countdown - 1;
  end
  if (state == STREAM && stream_countdown >= 0) begin
    if (stream_countdown == 0) begin
      streaming = 1'b1;
    end
    stream_countdown = stream_countdown - 1;
  end

  // Present last cycle's slot as the lane's input word register would
  // The pipe takes the word one cycle after its strobe. In a cycle that follows no slot the
  // word is random, because the lane's register then holds a load word or an old slot.
  slot_data <= word_sent ? sent_word : {$urandom, $urandom};
  word_sent = 1'b0;

  // Send one slot when a credit is held and the slot's gap has passed
  nz_valid <= 1'b0;
  nz_last <= 1'b0;
  if (streaming) begin
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
    end else if (nz_credits > 0) begin
      nz_valid <= 1'b1;
      nz_last <= slot_table[slot_base + slot_index][64];
      word_sent = 1'b1;
      sent_word = slot_table[slot_base + slot_index][63:0];
      if (slot_index == 0) begin
        first_slot_cycle = cycle;
      end
      if (slot_table[slot_base + slot_index][63]) begin
        entries = entries + 1;
      end
      nz_credits = nz_credits - 1;
      slot_index = slot_index + 1;
      last_progress = cycle;
      if (slot_index == slot_total) begin
        streaming = 1'b0;
      end else begin
        gap_left = int'(slot_table[slot_base + slot_index][67:64]);
      end
    end
  end

  // End the run
  if (state == FINISHED) begin
    if (nz_credits != 8) begin
      fail($sformatf("%0d stream credits held at the end, expected 8", nz_credits));
    end
    if (failures == 0) begin
      $display("spmv_tb: PASS, %0d passes, %0d cycles", pass_count, cycle);
      $finish;
    end else begin
      $fatal(1, "spmv_tb: FAIL, %0d failures", failures);
    end
  end
  if (cycle - last_progress > STALL_LIMIT) begin
    $fatal(1, "spmv_tb: FAIL, no progress for %0d cycles in pass %0d", STALL_LIMIT, pass_index);
  end
end

endmodule
