// Lane partition
module bcg_lane #(
  parameter VECTOR_PIPES = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,

  // input word, a nonzero slot under nz_valid or a vector word under ld_valid
  input  wire [63:0] in_data,

  // nonzero slots
  input  wire        nz_valid,
  input  wire        nz_last,
  output wire        nz_credit,

  // vector loads
  input  wire        ld_valid,
  input  wire [1:0]  ld_sel,
  input  wire [7:0]  ld_addr,

  // phase commands
  input  wire        cmd_valid,
  input  wire [3:0]  cmd_op,
  input  wire [3:0]  cmd_flags,

  // scalars
  input  wire        sc_valid,
  input  wire [1:0]  sc_sel,
  input  wire [31:0] sc_data,

  // gather requests and responses
  output wire        gq_valid,
  output wire [10:0] gq_col,
  input  wire        gq_credit,
  input  wire        gr_valid,
  input  wire [31:0] gr_data,

  // preconditioned-vector writes
  output wire        pw_valid,
  output wire [7:0]  pw_addr,
  output wire [63:0] pw_data,

  // partial dot products
  output wire        ps_valid,
  output wire [2:0]  ps_sel,
  output wire [31:0] ps_data,

  // solution words
  output wire        xo_valid,
  output wire [63:0] xo_data,
  input  wire        xo_credit,

  // status
  output wire        st_done,
  output wire        st_error,
  output wire [3:0]  st_latency
);

  // Latencies of fp_fma and fp_add
  localparam FMA_LATENCY = 5;
  localparam ADD_LATENCY = 3;
  localparam BUFFER_BITS = (VECTOR_PIPES == 2) ? 3 : 4;
  localparam TAG_WIDTH = 18;

  // The flow stitches the chains after synthesis
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------- port registers

  // Take the last reset stage
  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  reg        load_valid;
  reg [1:0]  load_select;
  reg [7:0]  load_address;
  reg [63:0] input_word;
  reg        command_valid;
  reg [3:0]  command_op;
  reg [3:0]  command_flags;
  reg        scalar_valid;
  reg [1:0]  scalar_select;
  reg [31:0] scalar_data;
  reg        solution_credit;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      load_valid <= 1'b0;
      command_valid <= 1'b0;
      scalar_valid <= 1'b0;
      solution_credit <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      command_valid <= cmd_valid;
      scalar_valid <= sc_valid;
      solution_credit <= xo_credit;
    end
  end

  always @(posedge clk) begin
    command_op <= cmd_op;
    command_flags <= cmd_flags;
  end

  // Capture input words, load fields and scalars only when they come
  // The input word is registered once for both of its users: the SpMV pipe reads it under the
  // registered nz_valid and the load path under the registered ld_valid, one cycle after the
  // pins, so the gate opens on either strobe.
  wire word_clk;
  wire load_clk;
  wire scalar_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (nz_valid | ld_valid),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (ld_valid),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  clock_gate u_scalar_gate (
    .clk       (clk),
    .enable    (sc_valid),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .gated_clk (scalar_clk)
  );

  always @(posedge word_clk) begin
    input_word <= in_data;
  end

  always @(posedge load_clk) begin
    load_select <= ld_sel;
    load_address <= ld_addr;
  end

`ifndef SYNTHESIS
  // The cluster sends a slot or a vector word in a cycle, never both, since they share in_data
  // The check starts once the local reset has been low for 4 cycles, the shortest reset at the
  // pin. Before that the reset stages and the strobes' registers in the cluster hold any value
  // from power-up, and a gate-level run from random values showed both strobes high there.
  reg [2:0] reset_cycles = 3'd0;
  reg       reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!local_rst_n) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
      if (reset_cycles >= 3'd3) begin
        reset_seen <= 1'b1;
      end
    end else begin
      reset_cycles <= 3'd0;
      if (reset_seen && nz_valid && ld_valid) begin
        $error("bcg_lane: nz_valid and ld_valid are high in one cycle");
      end
    end
  end
`endif

  always @(posedge scalar_clk) begin
    scalar_select <= sc_sel;
    scalar_data <= sc_data;
  end

  // ---------------------------------------------------------------- SpMV pipe

  wire        pass_start;
  wire        pass_done;
  wire        row_valid;
  wire [7:0]  row_address;
  wire [63:0] row_data;

  // The pipe owns the registers of the nz_, gq_ and gr_ ports
  spmv_pipe #(
    .FMA_LATENCY (FMA_LATENCY),
    .ADD_LATENCY (ADD_LATENCY)
  ) u_spmv (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .scan_en   (scan_en),
    .start     (pass_start),
    .done      (pass_done),
    .error     (st_error),
    .nz_valid  (nz_valid),
    .nz_last   (nz_last),
    .slot_data (input_word),
    .nz_credit (nz_credit),
    .gq_valid  (gq_valid),
    .gq_col    (gq_col),
    .gq_credit (gq_credit),
    .gr_valid  (gr_valid),
    .gr_data   (gr_data),
    .res_valid (row_valid),
    .res_addr  (row_address),
    .res_data  (row_data),
    .latency   (st_latency)
  );

  // ---------------------------------------------------------------- vector memory

  wire        role_reset;
  wire        role_swap;
  wire        read_a;
  wire [2:0]  read_a_role;
  wire        read_b;
  wire [2:0]  read_b_role;
  wire [7:0]  read_address;
  wire [63:0] read_a_data;
  wire [63:0] read_b_data;
  wire [7:0]  write_roles;
  wire [7:0]  write_address;
  wire [63:0] write_data;
  wire        stream_write;
  wire [2:0]  stream_role;
  wire [7:0]  stream_address;
  wire [63:0] stream_data;

  vector_memory u_memory (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .role_reset     (role_reset),
    .role_swap      (role_swap),
    .read_a         (read_a),
    .read_a_role    (read_a_role),
    .read_b         (read_b),
    .read_b_role    (read_b_role),
    .read_address   (read_address),
    .read_a_data    (read_a_data),
    .read_b_data    (read_b_data),
    .write_roles    (write_roles),
    .write_address  (write_address),
    .write_data     (write_data),
    .stream_write   (stream_write),
    .stream_role    (stream_role),
    .stream_address (stream_address),
    .stream_data    (stream_data)
  );

  // ---------------------------------------------------------------- vector pipes

  wire [VECTOR_PIPES-1:0]             slot_issue;
  wire [VECTOR_PIPES-1:0]             slot_element;
  wire [2*VECTOR_PIPES-1:0]           slot_a_select;
  wire [2*VECTOR_PIPES-1:0]           slot_b_select;
  wire [2*VECTOR_PIPES-1:0]           slot_c_select;
  wire [32*VECTOR_PIPES-1:0]          slot_scalar;
  wire [BUFFER_BITS*VECTOR_PIPES-1:0] slot_buffer_index;
  wire [VECTOR_PIPES-1:0]             slot_buffer_write;
  wire [VECTOR_PIPES-1:0]             slot_accumulator_write;
  wire [5*VECTOR_PIPES-1:0]           slot_accumulator_a_index;
  wire [5*VECTOR_PIPES-1:0]           slot_accumulator_c_index;
  wire [TAG_WIDTH*VECTOR_PIPES-1:0]   slot_tag;
  wire [32*VECTOR_PIPES-1:0]          pipe_result;
  wire [VECTOR_PIPES-1:0]             pipe_result_valid;
  wire [TAG_WIDTH*VECTOR_PIPES-1:0]   pipe_result_tag;
  wire [VECTOR_PIPES-1:0]             pipe_accumulator_write;
  wire [5*VECTOR_PIPES-1:0]           pipe_accumulator_index;
  wire [VECTOR_PIPES-1:0]             pipe_busy;
  wire [5*VECTOR_PIPES-1:0]           read_a_index;
  wire [5*VECTOR_PIPES-1:0]           read_c_index;
  wire [32*VECTOR_PIPES-1:0]          accumulator_a_data;
  wire [32*VECTOR_PIPES-1:0]          accumulator_c_data;

  genvar p;
  generate
    for (p = 0; p < VECTOR_PIPES; p = p + 1) begin : pipe
      vector_pipe #(
        .FMA_LATENCY  (FMA_LATENCY),
        .VECTOR_PIPES (VECTOR_PIPES),
        .PIPE_INDEX   (p),
        .BUFFER_BITS  (BUFFER_BITS),
        .TAG_WIDTH    (TAG_WIDTH)
      ) u_pipe (
        .clk                      (clk),
        .rst_n                    (local_rst_n),
        .scan_en                  (scan_en),
        .issue                    (slot_issue[p]),
        .element                  (slot_element[p]),
        .a_select                 (slot_a_select[2*p +: 2]),
        .b_select                 (slot_b_select[2*p +: 2]),
        .c_select                 (slot_c_select[2*p +: 2]),
        .scalar                   (slot_scalar[32*p +: 32]),
        .buffer_index             (slot_buffer_index[BUFFER_BITS*p +: BUFFER_BITS]),
        .buffer_write             (slot_buffer_write[p]),
        .accumulator_write        (slot_accumulator_write[p]),
        .accumulator_a_index      (slot_accumulator_a_index[5*p +: 5]),
        .accumulator_c_index      (slot_accumulator_c_index[5*p +: 5]),
        .tag                      (slot_tag[TAG_WIDTH*p +: TAG_WIDTH]),
        .port_a_data              (read_a_data),
        .port_b_data              (read_b_data),
        .read_a_index             (read_a_index[5*p +: 5]),
        .read_c_index             (read_c_index[5*p +: 5]),
        .accumulator_a_data       (accumulator_a_data[32*p +: 32]),
        .accumulator_c_data       (accumulator_c_data[32*p +: 32]),
        .result                   (pipe_result[32*p +: 32]),
        .result_valid             (pipe_result_valid[p]),
        .result_tag               (pipe_result_tag[TAG_WIDTH*p +: TAG_WIDTH]),
        .result_accumulator_write (pipe_accumulator_write[p]),
        .result_accumulator_index (pipe_accumulator_index[5*p +: 5]),
        .busy                     (pipe_busy[p])
      );
    end
  endgenerate

  // ---------------------------------------------------------------- accumulators

  wire        accumulator_clear;
  wire [31:0] root_a;
  wire [31:0] root_b;

  dot_accumulators #(
    .VECTOR_PIPES (VECTOR_PIPES)
  ) u_accumulators (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_en      (scan_en),
    .clear        (accumulator_clear),
    .write_valid  (pipe_accumulator_write),
    .write_index  (pipe_accumulator_index),
    .write_data   (pipe_result),
    .read_a_index (read_a_index),
    .read_c_index (read_c_index),
    .read_a_data  (accumulator_a_data),
    .read_c_data  (accumulator_c_data),
    .root_a       (root_a),
    .root_b       (root_b)
  );

  // ---------------------------------------------------------------- control

  lane_control #(
    .VECTOR_PIPES (VECTOR_PIPES),
    .BUFFER_BITS  (BUFFER_BITS),
    .TAG_WIDTH    (TAG_WIDTH)
  ) u_control (
    .clk                      (clk),
    .rst_n                    (local_rst_n),
    .scan_en                  (scan_en),
    .command_valid            (command_valid),
    .command_op               (command_op),
    .command_flags            (command_flags),
    .load_valid               (load_valid),
    .load_select              (load_select),
    .load_address             (load_address),
    .load_data                (input_word),
    .scalar_valid             (scalar_valid),
    .scalar_select            (scalar_select),
    .scalar_data              (scalar_data),
    .solution_credit          (solution_credit),
    .pass_start               (pass_start),
    .pass_done                (pass_done),
    .row_valid                (row_valid),
    .row_address              (row_address),
    .row_data                 (row_data),
    .role_reset               (role_reset),
    .role_swap                (role_swap),
    .read_a                   (read_a),
    .read_a_role              (read_a_role),
    .read_b                   (read_b),
    .read_b_role              (read_b_role),
    .read_address             (read_address),
    .read_a_data              (read_a_data),
    .write_roles              (write_roles),
    .write_address            (write_address),
    .write_data               (write_data),
    .stream_write             (stream_write),
    .stream_role              (stream_role),
    .stream_address           (stream_address),
    .stream_data              (stream_data),
    .slot_issue               (slot_issue),
    .slot_element             (slot_element),
    .slot_a_select            (slot_a_select),
    .slot_b_select            (slot_b_select),
    .slot_c_select            (slot_c_select),
    .slot_scalar              (slot_scalar),
    .slot_buffer_index        (slot_buffer_index),
    .slot_buffer_write        (slot_buffer_write),
    .slot_accumulator_write   (slot_accumulator_write),
    .slot_accumulator_a_index (slot_accumulator_a_index),
    .slot_accumulator_c_index (slot_accumulator_c_index),
    .slot_tag                 (slot_tag),
    .pipe_result              (pipe_result),
    .pipe_result_valid        (pipe_result_valid),
    .pipe_result_tag          (pipe_result_tag),
    .pipe_accumulator_write   (pipe_accumulator_write),
    .pipe_accumulator_index   (pipe_accumulator_index),
    .pipe_busy                (pipe_busy),
    .accumulator_clear        (accumulator_clear),
    .root_a                   (root_a),
    .root_b                   (root_b),
    .pw_valid                 (pw_valid),
    .pw_addr                  (pw_addr),
    .pw_data                  (pw_data),
    .ps_valid                 (ps_valid),
    .ps_sel                   (ps_sel),
    .ps_data                  (ps_data),
    .xo_valid                 (xo_valid),
    .xo_data                  (xo_data),
    .st_done                  (st_done)
  );

endmodule
