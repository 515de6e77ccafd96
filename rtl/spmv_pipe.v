// Sparse matrix-vector pipe

module spmv_pipe #(
  parameter FMA_LATENCY = 5,
  parameter ADD_LATENCY = 3
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  output reg         done,
  output reg         error,
  input  wire        nz_valid,
  input  wire        nz_last,
  input  wire [63:0] slot_data,
  output reg         nz_credit,
  output reg         gq_valid,
  output reg  [10:0] gq_col,
  input  wire        gq_credit,
  input  wire        gr_valid,
  input  wire [31:0] gr_data,
  output reg         res_valid,
  output reg  [7:0]  res_addr,
  output wire [63:0] res_data,
  output reg  [3:0]  latency
);

localparam NEGATIVE_ZERO = 32'h80000000;
localparam SLOT_BITS = 46;
localparam QUEUE_BITS = 37;

// The last result word leaves FMA_LATENCY + 3 * ADD_LATENCY cycles after the
// last multiply-add starts, and done follows one cycle after that at the latest.
localparam DRAIN_CYCLES = FMA_LATENCY + 3 * ADD_LATENCY - 1;

// Input registers

// Capture the lane ports
// The slot's fields come from the lane's input word register, which holds the word of the
// cycle before, as slot_strobe and slot_last do.
wire        slot_present = slot_data[63];
wire        slot_row_end = slot_data[62];
wire [10:0] slot_column = slot_data[42:32];
wire [31:0] slot_value = slot_data[31:0];
reg        slot_strobe;
reg        slot_last;
reg        credit_return;
reg        response_valid;
reg [31:0] response_data;

always @(posedge clk) begin
  if (!rst_n) begin
    slot_strobe <= 1'b0;
    credit_return <= 1'b0;
    response_valid <= 1'b0;
  end else begin
    slot_strobe <= nz_valid;
    credit_return <= gq_credit;
    response_valid <= gr_valid;
  end
end

always @(posedge clk) begin
  slot_last <= nz_last;
  response_data <= gr_data;
end

// Slot buffer

// Pointers carry a wrap bit, so equal pointers mean an empty buffer
reg  [3:0] buffer_write_pointer;
reg  [3:0] buffer_read_pointer;
wire       buffer_ready = buffer_write_pointer != buffer_read_pointer;

wire [SLOT_BITS-1:0]   slot_word = {slot_present, slot_last, slot_row_end, slot_column, slot_value};
wire [SLOT_BITS*8-1:0] buffer_flat;

genvar k;
generate
  for (k = 0; k < 8; k = k + 1) begin : buffer
    wire                 gated_clk;
    reg  [SLOT_BITS-1:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_strobe & (buffer_write_pointer[2:0] == k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
      entry <= slot_word;
    end

    assign buffer_flat[k*SLOT_BITS +: SLOT_BITS] = entry;
  end
endgenerate

// Read the oldest slot
wire [SLOT_BITS-1:0] head = buffer_flat[buffer_read_pointer[2:0]*SLOT_BITS +: SLOT_BITS];
wire                 head_present = head[45];
wire                 head_last = head[44];
wire                 head_row_end = head[43];
wire [10:0]          head_column = head[42:32];
wire [31:0]          head_value = head[31:0];

// Request issue

reg  [2:0] gather_credits;
reg  [3:0] queue_count;
reg        rows_complete;
reg  [8:0] row_count;
reg  [2:0] entry_index;
reg        entry_first;

// Decide whether the oldest slot leaves the buffer this cycle
// A credit arriving this cycle counts at once, so four credits cover the
// four-cycle credit loop.
wire credit_ready = (gather_credits != 3'd0) | credit_return;
wire queue_room = ~queue_count[3];
wire head_gathers = head_present & ~rows_complete;
wire take = buffer_ready & (~head_gathers | (credit_ready & queue_room));
wire issue = take & head_gathers;
wire consume = response_valid;
wire pass_end = take & head_last;
wire last_row = issue & head_row_end & (row_count == 9'd511);
wire ignored = take & head_present & rows_complete;
wire short_pass = pass_end & ~rows_complete & ~last_row;

// Step the buffer pointers
always @(posedge clk) begin
  if (!rst_n) begin
    buffer_write_pointer <= 4'd0;
    buffer_read_pointer <= 4'd0;
  end else begin
    if (slot_strobe) begin
      buffer_write_pointer <= buffer_write_pointer + 4'd1;
    end
    if (take) begin
      buffer_read_pointer <= buffer_read_pointer + 4'd1;
    end
  end
end

// Drive the credit and request ports
always @(posedge clk) begin
  if (!rst_n) begin
    nz_credit <= 1'b0;
    gq_valid <= 1'b0;
  end else begin
    nz_credit <= take;
    gq_valid <= issue;
  end
end

// Hold the requested column
always @(posedge clk) begin
  if (issue) begin
    gq_col <= head_column;
  end
end

// Count gather credits and reserved queue entries
always @(posedge clk) begin
  if (!rst_n) begin
    gather_credits <= 3'd4;
    queue_count <= 4'd0;
  end else begin
    gather_credits <= gather_credits + {2'd0, credit_return} - {2'd0, issue};
    queue_count <= queue_count + {3'd0, issue} - {3'd0, consume};
  end
end

// Number the entries of each row and count row ends
always @(posedge clk) begin
  if (!rst_n) begin
    entry_index <= 3'd0;
    entry_first <= 1'b1;
    row_count <= 9'd0;
    rows_complete <= 1'b0;
  end else if (pass_end) begin
    entry_index <= 3'd0;
    entry_first <= 1'b1;
    row_count <= 9'd0;
    rows_complete <= 1'b0;
  end else if (issue) begin
    if (head_row_end) begin
      entry_index <= 3'd0;
      entry_first <= 1'b1;
      row_count <= row_count + 9'd1;
    end else begin
      entry_index <= entry_index + 3'd1;
      entry_first <= entry_first & (entry_index != 3'd7);
    end
    if (last_row) begin
      rows_complete <= 1'b1;
    end
  end
end

// Response queue

reg  [2:0] queue_write_pointer;
reg  [2:0] queue_read_pointer;

wire [QUEUE_BITS-1:0]   queue_word = {entry_first, head_row_end, entry_index, head_value};
wire [QUEUE_BITS*8-1:0] queue_flat;

generate
  for (k = 0; k < 8; k = k + 1) begin : queue
    wire                  gated_clk;
    reg  [QUEUE_BITS-1:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (issue & (queue_write_pointer == k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
      entry <= queue_word;
    end

    assign queue_flat[k*QUEUE_BITS +: QUEUE_BITS] = entry;
  end
endgenerate

// Step the queue pointers
always @(posedge clk) begin
  if (!rst_n) begin
    queue_write_pointer <= 3'd0;
    queue_read_pointer <= 3'd0;
  end else begin
    if (issue) begin
      queue_write_pointer <= queue_write_pointer + 3'd1;
    end
    if (consume) begin
      queue_read_pointer <= queue_read_pointer + 3'd1;
    end
  end
end

// Read the entry that the response belongs to
wire [QUEUE_BITS-1:0] waiting = queue_flat[queue_read_pointer*QUEUE_BITS +: QUEUE_BITS];
wire                  waiting_first = waiting[36];
wire                  waiting_row_end = waiting[35];
wire [2:0]            waiting_index = waiting[34:32];
wire [31:0]           waiting_value = waiting[31:0];

// Multiply-add

// Partial sums of the current row, by entry index mod 8
wire [255:0] partial_flat;
wire [31:0]  product;

// Start each partial at -0 and accumulate into it afterwards
// The file is read without a bypass. fp_fma registers its operands, and the
// previous entry of the same partial started at least 8 cycles earlier, so
// for FMA_LATENCY up to 7 its result is already in the file.
wire [31:0] addend = waiting_first ? NEGATIVE_ZERO : partial_flat[waiting_index*32 +: 32];

fp_fma #(
  .LATENCY (FMA_LATENCY)
) u_fma (
  .clk (clk),
  .a   (waiting_value),
  .b   (response_data),
  .c   (addend),
  .y   (product)
);

// Delay the entry's tags to the multiply-add output
reg [FMA_LATENCY-1:0]   fma_valid_pipe;
reg [FMA_LATENCY*5-1:0] fma_tag_pipe;

always @(posedge clk) begin
  if (!rst_n) begin
    fma_valid_pipe <= {FMA_LATENCY{1'b0}};
  end else begin
    fma_valid_pipe <= {fma_valid_pipe[FMA_LATENCY-2:0], consume};
  end
end

always @(posedge clk) begin
  fma_tag_pipe <= {fma_tag_pipe[FMA_LATENCY*5-6:0], waiting_first, waiting_row_end, waiting_index};
end

wire       product_valid = fma_valid_pipe[FMA_LATENCY-1];
wire       product_first = fma_tag_pipe[FMA_LATENCY*5-1];
wire       product_row_end = fma_tag_pipe[FMA_LATENCY*5-2];
wire [2:0] product_index = fma_tag_pipe[FMA_LATENCY*5-3 -: 3];

// Write the partial-sum file
generate
  for (k = 0; k < 8; k = k + 1) begin : partial
    wire        gated_clk;
    reg  [31:0] sum;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (product_valid & (product_index == k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
      sum <= product;
    end

    assign partial_flat[k*32 +: 32] = sum;
  end
endgenerate

// Row combine

// The tree ((P0+P1)+(P2+P3))+((P4+P5)+(P6+P7)) is summed level by level
// while the row's entries arrive. A node is summed whenever its right child
// changes, and once more at the row end when the last entry lies under its
// left child, so it holds its final sum once the last entry has passed its
// level. The root is summed at the row end only. A missing right child is -0,
// which passes the left child through unchanged. Each level starts at most
// one add per cycle, and every row leaves a fixed delay after its last entry.

// Pair partials at level one
wire [2:0]  pair_sibling_index = {product_index[2:1], ~product_index[0]};
wire [31:0] pair_sibling = partial_flat[pair_sibling_index*32 +: 32];
wire        pair_start = product_valid & (product_index[0] | product_row_end);
wire [31:0] pair_left = product_index[0] ? pair_sibling : product;
wire [31:0] pair_right = product_index[0] ? product : (product_first ? NEGATIVE_ZERO : pair_sibling);
wire [31:0] pair_result;

fp_add #(
  .LATENCY (ADD_LATENCY)
) u_pair_add (
  .clk (clk),
  .a   (pair_left),
  .c   (pair_right),
  .y   (pair_result)
);

reg [ADD_LATENCY-1:0]   pair_valid_pipe;
reg [ADD_LATENCY*4-1:0] pair_tag_pipe;

always @(posedge clk) begin
  if (!rst_n) begin
    pair_valid_pipe <= {ADD_LATENCY{1'b0}};
  end else begin
    pair_valid_pipe <= {pair_valid_pipe[ADD_LATENCY-2:0], pair_start};
  end
end

always @(posedge clk) begin
  pair_tag_pipe <= {pair_tag_pipe[ADD_LATENCY*4-5:0], product_first, product_row_end, product_index[2:1]};
end

wire       pair_valid = pair_valid_pipe[ADD_LATENCY-1];
wire       pair_first = pair_tag_pipe[ADD_LATENCY*4-1];
wire       pair_row_end = pair_tag_pipe[ADD_LATENCY*4-2];
wire [1:0] pair_index = pair_tag_pipe[ADD_LATENCY*4-3 -: 2];

// Keep the pair sums
wire [127:0] pair_flat;

generate
  for (k = 0; k < 4; k = k + 1) begin : pair
    wire        gated_clk;
    reg  [31:0] sum;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pair_valid & (pair_index == k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
      sum <= pair_result;
    end

    assign pair_flat[k*32 +: 32] = sum;
  end
endgenerate

// Add pairs at level two
wire [1:0]  quad_sibling_index = {pair_index[1], ~pair_index[0]};
wire [31:0] quad_sibling = pair_flat[quad_sibling_index*32 +: 32];
wire        quad_start = pair_valid & (pair_index[0] | pair_row_end);
wire [31:0] quad_left = pair_index[0] ? quad_sibling : pair_result;
wire [31:0] quad_right = pair_index[0] ? pair_result : (pair_first ? NEGATIVE_ZERO : quad_sibling);
wire [31:0] quad_result;

fp_add #(
  .LATENCY (ADD_LATENCY)
) u_quad_add (
  .clk (clk),
  .a   (quad_left),
  .c   (quad_right),
  .y   (quad_result)
);

reg [ADD_LATENCY-1:0]   quad_valid_pipe;
reg [ADD_LATENCY*3-1:0] quad_tag_pipe;

always @(posedge clk) begin
  if (!rst_n) begin
    quad_valid_pipe <= {ADD_LATENCY{1'b0}};
  end else begin
    quad_valid_pipe <= {quad_valid_pipe[ADD_LATENCY-2:0], quad_start};
  end
end

always @(posedge clk) begin
  quad_tag_pipe <= {quad_tag_pipe[ADD_LATENCY*3-4:0], pair_first, pair_row_end, pair_index[1]};
end

wire quad_valid = quad_valid_pipe[ADD_LATENCY-1];
wire quad_first = quad_tag_pipe[ADD_LATENCY*3-1];
wire quad_row_end = quad_tag_pipe[ADD_LATENCY*3-2];
wire quad_index = quad_tag_pipe[ADD_LATENCY*3-3];

// Keep the quad sums
wire [63:0] quad_flat;

generate
  for (k = 0; k < 2; k = k + 1) begin : quad
    wire        gated_clk;
    reg  [31:0] sum;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (quad_valid & (quad_index == k)),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) begin
      sum <= quad_result;
    end

    assign quad_flat[k*32 +: 32] = sum;
  end
endgenerate

// Add the two halves at the row end
wire [31:0] row_left = quad_index ? quad_flat[31:0] : quad_result;
wire [31:0] row_right = quad_index ? quad_result : (quad_first ? NEGATIVE_ZERO : quad_flat[63:32]);
wire        row_start = quad_valid & quad_row_end;
wire [31:0] row_result;

fp_add #(
  .LATENCY (ADD_LATENCY)
) u_row_add (
  .clk (clk),
  .a   (row_left),
  .c   (row_right),
  .y   (row_result)
);

reg [ADD_LATENCY-1:0] row_valid_pipe;

always @(posedge clk) begin
  if (!rst_n) begin
    row_valid_pipe <= {ADD_LATENCY{1'b0}};
  end else begin
    row_valid_pipe <= {row_valid_pipe[ADD_LATENCY-2:0], row_start};
  end
end

wire row_valid = row_valid_pipe[ADD_LATENCY-1];

// Result words

reg         odd_row;
reg  [7:0]  word_count;
reg  [31:0] even_result;
reg  [31:0] odd_result;
wire        finish;

// Load the even row into the low half and the odd row into the high half
wire low_gated_clk;
wire high_gated_clk;

clock_gate u_low_gate (
  .clk       (clk),
  .enable    (row_valid & ~odd_row),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .gated_clk (low_gated_clk)
);

clock_gate u_high_gate (
  .clk       (clk),
  .enable    (row_valid & odd_row),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .gated_clk (high_gated_clk)
);

always @(posedge low_gated_clk) begin
  even_result <= row_result;
end

always @(posedge high_gated_clk) begin
  odd_result <= row_result;
  res_addr <= word_count;
end

assign res_data = {odd_result, even_result};

// Count rows and words
always @(posedge clk) begin
  if (!rst_n) begin
    odd_row <= 1'b0;
    word_count <= 8'd0;
    res_valid <= 1'b0;
  end else begin
    res_valid <= row_valid & odd_row;
    if (finish) begin
      odd_row <= 1'b0;
      word_count <= 8'd0;
    end else if (row_valid) begin
      odd_row <= ~odd_row;
      if (odd_row) begin
        word_count <= word_count + 8'd1;
      end
    end
  end
end

// Pass end

reg       pass_started;
reg       pass_closing;
reg       malformed;
reg       draining;
reg [4:0] drain_count;

// Wait for every response, then for the last row to leave the combine
// Slots taken before start are still summed, and done waits for start.
assign finish = draining & (drain_count == 5'd0) & pass_started;

always @(posedge clk) begin
  if (!rst_n) begin
    pass_started <= 1'b0;
    pass_closing <= 1'b0;
    malformed <= 1'b0;
    draining <= 1'b0;
    drain_count <= 5'd0;
    done <= 1'b0;
    error <= 1'b0;
  end else begin
    done <= finish;
    error <= finish & malformed;
    if (start) begin
      pass_started <= 1'b1;
    end
    if (pass_end) begin
      pass_closing <= 1'b1;
    end
    if (ignored | short_pass) begin
      malformed <= 1'b1;
    end
    if (pass_closing & ~draining & (queue_count == 4'd0)) begin
      draining <= 1'b1;
      drain_count <= DRAIN_CYCLES[4:0];
    end else if (draining & (drain_count != 5'd0)) begin
      drain_count <= drain_count - 5'd1;
    end
    if (finish) begin
      pass_started <= 1'b0;
      pass_closing <= 1'b0;
      malformed <= 1'b0;
      draining <= 1'b0;
    end
  end
end

// Latency probe

reg       probe_armed;
reg       probe_running;
reg [3:0] probe_count;

// Count from the first request in gq_col to its response in response_data
always @(posedge clk) begin
  if (!rst_n) begin
    probe_armed <= 1'b1;
    probe_running <= 1'b0;
    probe_count <= 4'd0;
    latency <= 4'd0;
  end else begin
    if (probe_armed & issue) begin
      probe_armed <= 1'b0;
      probe_running <= 1'b1;
      probe_count <= 4'd0;
    end else if (probe_running) begin
      if (response_valid) begin
        probe_running <= 1'b0;
        latency <= probe_count;
      end else if (probe_count != 4'd15) begin
        probe_count <= probe_count + 4'd1;
      end
    end
    if (finish) begin
      probe_armed <= 1'b1;
    end
  end
end

endmodule
