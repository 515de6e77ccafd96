// Gather crossbar testbench
`timescale 1ns/1ps

module crossbar_tb;

  // Figures from the specification's gather path
  localparam int SPECIFIED_LATENCY = 5;
  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int CREDITS = 4;
  localparam int FAIR_WAIT = LANES - 1;

  typedef struct {
    int column;
    int not_before;
  } request_t;

  typedef struct {
    int column;
    int issued;
  } flight_t;

  typedef struct {
    int address;
    int not_before;
  } write_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int cycle = 0;
  int errors = 0;

  // Lane registers on the crossbar side
  logic [3:0]   gq_valid = '0;
  logic [43:0]  gq_col = '0;
  logic [3:0]   pw_valid = '0;
  logic [31:0]  pw_addr = '0;
  logic [255:0] pw_data = '0;

  wire [3:0]   gq_credit;
  wire [3:0]   gr_valid;
  wire [127:0] gr_data;

  wire [7:0]   bank_valid;
  wire [7:0]   bank_write;
  wire [15:0]  bank_lane;
  wire [63:0]  bank_address;
  wire [255:0] bank_data;
  wire [7:0]   bank_response_valid;
  wire [15:0]  bank_response_lane;
  wire [255:0] bank_response_data;

  always #0.5 clk = ~clk;

  gather_crossbar u_crossbar (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      gather_bank u_bank (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .access_valid   (bank_valid[bank]),
        .access_write   (bank_write[bank]),
        .access_lane    (bank_lane[2*bank +: 2]),
        .access_address (bank_address[8*bank +: 8]),
        .access_data    (bank_data[32*bank +: 32]),
        .response_valid (bank_response_valid[bank]),
        .response_lane  (bank_response_lane[2*bank +: 2]),
        .response_data  (bank_response_data[32*bank +: 32])
      );
    end
  endgenerate

  // Scripts, flights and results of the lane models
  request_t script [LANES][$];
  write_t   write_script [LANES][$];
  flight_t  in_flight [LANES][$];
  int       grants [LANES][$];
  int       last_grant [LANES];
  int       first_issue [LANES];
  int       last_issue [LANES];
  int       credits [LANES];
  logic     credit_register [LANES];
  logic [31:0] response_register [LANES];
  logic [31:0] memory [2048];

  bit conflict_free = 1'b0;
  int free_latency_max = 0;
  int free_latency_min = 1000;
  int free_count [LANES][BANKS];
  int free_worst [LANES][BANKS];
  int conflict_latency_max = 0;
  int conflict_wait_max = 0;
  int responses = 0;

  function automatic logic [31:0] word_of(int column);
    return {column[10:0], 10'h2A5, column[10:0]};
  endfunction

  function automatic int bank_of(int column);
    return 2 * (column / 512) + (column % 2);
  endfunction

  function automatic int column_of(int bank_number, int address);
    return 512 * (bank_number / 2) + 2 * address + (bank_number % 2);
  endfunction

  task automatic fail(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Check one response against the oldest request of its lane
  task automatic check_response(int lane, logic [31:0] data);
    flight_t flight;
    int grant;
    int latency;
    int wait_cycles;
    int head_since;
    int target;
    if (in_flight[lane].size() == 0) begin
      fail($sformatf("lane %0d got a response with no request", lane));
      return;
    end
    flight = in_flight[lane].pop_front();
    latency = cycle - flight.issued;
    responses = responses + 1;
    if (data !== memory[flight.column])
      fail($sformatf("lane %0d column %0d read %h, expected %h", lane, flight.column, data, memory[flight.column]));
    if (grants[lane].size() == 0) begin
      fail($sformatf("lane %0d response before any grant", lane));
      return;
    end
    grant = grants[lane].pop_front();
    wait_cycles = grant - (flight.issued + 1);
    head_since = (last_grant[lane] + 1 > flight.issued + 1) ? last_grant[lane] + 1 : flight.issued + 1;
    last_grant[lane] = grant;
    if (cycle - grant != SPECIFIED_LATENCY - 1)
      fail($sformatf("lane %0d response %0d cycles after its grant", lane, cycle - grant));
    if (latency != SPECIFIED_LATENCY + wait_cycles)
      fail($sformatf("lane %0d latency %0d with a wait of %0d", lane, latency, wait_cycles));
    if (grant - head_since > FAIR_WAIT)
      fail($sformatf("lane %0d waited %0d cycles at the head", lane, grant - head_since));
    if (conflict_free) begin
      target = bank_of(flight.column);
      if (latency != SPECIFIED_LATENCY)
        fail($sformatf("lane %0d bank %0d latency %0d without conflicts", lane, target, latency));
      free_count[lane][target] = free_count[lane][target] + 1;
      if (latency > free_worst[lane][target])
        free_worst[lane][target] = latency;
      if (latency > free_latency_max)
        free_latency_max = latency;
      if (latency < free_latency_min)
        free_latency_min = latency;
    end else begin
      if (latency > conflict_latency_max)
        conflict_latency_max = latency;
      if (wait_cycles > conflict_wait_max)
        conflict_wait_max = wait_cycles;
    end
  endtask

  // Lane models, one register stage on each side as in the lane
  always @(posedge clk) begin
    cycle = cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      // Record grants from the returned credits
      if (rst_n && gq_credit[lane])
        grants[lane].push_back(cycle - 2);

      // Load the response register
      if (rst_n && gr_valid[lane]) begin
        response_register[lane] = gr_data[32*lane +: 32];
        check_response(lane, response_register[lane]);
      end

      // Issue the next request when a credit is available
      if (!rst_n) begin
        credits[lane] = CREDITS;
        credit_register[lane] = 1'b0;
        gq_valid[lane] <= 1'b0;
      end else begin
        int available;
        available = credits[lane] + (credit_register[lane] ? 1 : 0);
        if (script[lane].size() != 0 && script[lane][0].not_before <= cycle && available > 0) begin
          request_t request;
          flight_t flight;
          request = script[lane].pop_front();
          gq_valid[lane] <= 1'b1;
          gq_col[11*lane +: 11] <= request.column[10:0];
          flight.column = request.column;
          flight.issued = cycle;
          in_flight[lane].push_back(flight);
          if (first_issue[lane] < 0)
            first_issue[lane] = cycle;
          last_issue[lane] = cycle;
          available = available - 1;
        end else begin
          gq_valid[lane] <= 1'b0;
        end
        credits[lane] = available;
        credit_register[lane] = gq_credit[lane];
      end

      // Present the next bank write
      if (rst_n && write_script[lane].size() != 0 && write_script[lane][0].not_before <= cycle) begin
        write_t write;
        int low;
        int high;
        write = write_script[lane].pop_front();
        low = column_of(2 * lane, write.address);
        high = column_of(2 * lane + 1, write.address);
        pw_valid[lane] <= 1'b1;
        pw_addr[8*lane +: 8] <= write.address[7:0];
        pw_data[64*lane +: 64] <= {word_of(high) ^ 32'hFFFF0000, word_of(low) ^ 32'hFFFF0000};
        memory[low] = word_of(low) ^ 32'hFFFF0000;
        memory[high] = word_of(high) ^ 32'hFFFF0000;
      end else begin
        pw_valid[lane] <= 1'b0;
      end
    end
  end

  // Wait until every script, write and flight has drained
  task automatic drain(string phase);
    int busy;
    int watchdog;
    watchdog = 0;
    do begin
      @(posedge clk);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++)
        busy += script[lane].size() + write_script[lane].size() + in_flight[lane].size();
      watchdog++;
    end while (busy != 0 && watchdog < 200000);
    if (busy != 0)
      fail($sformatf("%s did not drain", phase));
    repeat (8) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (grants[lane].size() != 0)
        fail($sformatf("%s left %0d grants on lane %0d without a response", phase, grants[lane].size(), lane));
      grants[lane].delete();
    end
  endtask

  // Fill every bank through the lanes' own write ports
  task automatic fill_banks();
    for (int lane = 0; lane < LANES; lane++)
      for (int address = 0; address < 256; address++) begin
        write_t write;
        write.address = address;
        write.not_before = 0;
        write_script[lane].push_back(write);
      end
    drain("fill");
    for (int column = 0; column < 2048; column++)
      memory[column] = word_of(column) ^ 32'hFFFF0000;
  endtask

  task automatic add_request(int lane, int column, int not_before);
    request_t request;
    request.column = column;
    request.not_before = not_before;
    script[lane].push_back(request);
  endtask

  initial begin
    int start;
    int seed;
    seed = 7;
    for (int lane = 0; lane < LANES; lane++) begin
      last_grant[lane] = -10;
      for (int b = 0; b < BANKS; b++) begin
        free_count[lane][b] = 0;
        free_worst[lane][b] = 0;
      end
    end

    // Hold reset for the specified minimum and more
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    $display("crossbar_tb: filling the eight banks");
    fill_banks();

    // One request at a time for every lane and bank
    $display("crossbar_tb: single requests, every lane and bank");
    conflict_free = 1'b1;
    start = cycle + 4;
    for (int lane = 0; lane < LANES; lane++)
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 4; k++) begin
          add_request(lane, column_of(b, $urandom(seed) % 256), start);
          start = start + 10;
        end
    drain("single requests");

    // Every lane at full rate on a different bank each cycle
    $display("crossbar_tb: full rate without conflicts");
    start = cycle + 4;
    for (int k = 0; k < 1024; k++)
      for (int lane = 0; lane < LANES; lane++)
        add_request(lane, column_of((k + 2 * lane) % BANKS, $urandom() % 256), start);
    for (int lane = 0; lane < LANES; lane++)
      first_issue[lane] = -1;
    drain("full rate");
    for (int lane = 0; lane < LANES; lane++)
      if (last_issue[lane] - first_issue[lane] != 1023)
        fail($sformatf("lane %0d took %0d cycles to issue 1024 requests", lane, last_issue[lane] - first_issue[lane] + 1));
    if (responses != 128 + 4096)
      fail($sformatf("%0d responses after the conflict-free runs", responses));
    conflict_free = 1'b0;

    // Up to four lanes on one bank
    for (int b = 0; b < BANKS; b++) begin
      $display("crossbar_tb: four lanes on bank %0d", b);
      start = cycle + 4;
      for (int k = 0; k < 64; k++)
        for (int lane = 0; lane < LANES; lane++)
          add_request(lane, column_of(b, $urandom() % 256), start);
      drain("one bank");
    end

    $display("crossbar_tb: two and three lanes on one bank");
    start = cycle + 4;
    for (int k = 0; k < 512; k++) begin
      add_request(0, column_of(3, $urandom() % 256), start);
      add_request(1, column_of(3, $urandom() % 256), start);
      add_request(2, column_of(3, $urandom() % 256), start);
      add_request(3, column_of(k % BANKS, $urandom() % 256), start);
    end
    drain("three lanes");

    // Random columns and gaps
    $display("crossbar_tb: random traffic");
    for (int lane = 0; lane < LANES; lane++) begin
      start = cycle + 4;
      for (int k = 0; k < 4000; k++) begin
        start = start + (($urandom() % 4 == 0) ? ($urandom() % 3) : 0);
        add_request(lane, $urandom() % 2048, start);
      end
    end
    drain("random traffic");

    // A write holds a gather of its bank for one cycle
    $display("crossbar_tb: write priority");
    begin
      write_t write;
      int earlier_max;
      start = cycle + 4;
      add_request(1, column_of(0, 17), start);
      write.address = 99;
      write.not_before = start + 1;
      write_script[0].push_back(write);
      earlier_max = conflict_latency_max;
      conflict_latency_max = 0;
      drain("write priority");
      if (conflict_latency_max != SPECIFIED_LATENCY + 1)
        fail($sformatf("gather beside a write took %0d cycles", conflict_latency_max));
      if (earlier_max > conflict_latency_max)
        conflict_latency_max = earlier_max;
      add_request(3, column_of(0, 99), cycle + 2);
      add_request(3, column_of(1, 99), cycle + 2);
      drain("write readback");
    end

    // Report the measurement
    $display("crossbar_tb: conflict-free latency per lane and bank (cycles, requests)");
    for (int lane = 0; lane < LANES; lane++) begin
      string line;
      line = $sformatf("  lane %0d:", lane);
      for (int b = 0; b < BANKS; b++)
        line = {line, $sformatf(" b%0d=%0d/%0d", b, free_worst[lane][b], free_count[lane][b])};
      $display("%s", line);
      for (int b = 0; b < BANKS; b++)
        if (free_count[lane][b] == 0)
          fail($sformatf("lane %0d never reached bank %0d without conflicts", lane, b));
    end
    $display("crossbar_tb: %0d responses, conflict-free latency %0d to %0d, with conflicts up to %0d (wait up to %0d)",
             responses, free_latency_min, free_latency_max, conflict_latency_max, conflict_wait_max);
    if (free_latency_min != SPECIFIED_LATENCY || free_latency_max != SPECIFIED_LATENCY)
      fail("conflict-free latency differs from the specification");
    if (errors != 0) begin
      $display("crossbar_tb: FAIL with %0d errors", errors);
      $fatal(1, "crossbar_tb failed");
    end
    $display("FIGURE gather_latency %0d", free_latency_max);
    $display("crossbar_tb: PASS");
    $finish;
  end

endmodule
