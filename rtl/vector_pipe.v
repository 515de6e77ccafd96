// Vector FMA pipe
module vector_pipe #(
  parameter FMA_LATENCY = 5,
  parameter VECTOR_PIPES = 2,
  parameter PIPE_INDEX = 0,
  parameter BUFFER_BITS = 3,
  parameter TAG_WIDTH = 18
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   scan_en,

  // slot, in the cycle of its SRAM read
  input  wire                   issue,
  input  wire                   element,
  input  wire [1:0]             a_select,
  input  wire [1:0]             b_select,
  input  wire [1:0]             c_select,
  input  wire [31:0]            scalar,
  input  wire [BUFFER_BITS-1:0] buffer_index,
  input  wire                   buffer_write,
  input  wire                   accumulator_write,
  input  wire [4:0]             accumulator_a_index,
  input  wire [4:0]             accumulator_c_index,
  input  wire [TAG_WIDTH-1:0]   tag,

  // operand words, one cycle after the read
  input  wire [63:0]            port_a_data,
  input  wire [63:0]            port_b_data,
  output wire [4:0]             read_a_index,
  output wire [4:0]             read_c_index,
  input  wire [31:0]            accumulator_a_data,
  input  wire [31:0]            accumulator_c_data,

  // result and its destinations
  output wire [31:0]            result,
  output wire                   result_valid,
  output wire [TAG_WIDTH-1:0]   result_tag,
  output wire                   result_accumulator_write,
  output wire [4:0]             result_accumulator_index,
  output wire                   busy
);

  localparam ONE = 32'h3F800000;
  localparam NEGATIVE_ZERO = 32'h80000000;
  localparam BUFFER_DEPTH = 1 << BUFFER_BITS;

  // Operand sources
  localparam A_PORT = 2'd0;
  localparam A_SCALAR = 2'd1;
  localparam A_BUFFER = 2'd2;
  localparam B_PORT_A = 2'd0;
  localparam B_PORT_B = 2'd1;
  localparam B_BUFFER = 2'd2;
  localparam C_PORT = 2'd0;
  localparam C_ZERO = 2'd1;

  // Pipeline word: buffer write, its index, accumulator write, its index, tag
  localparam WORD = 1 + BUFFER_BITS + 1 + 5 + TAG_WIDTH;

  // ---------------------------------------------------------------- slot register

  reg                   slot_valid;
  reg                   slot_element;
  reg [1:0]             slot_a_select;
  reg [1:0]             slot_b_select;
  reg [1:0]             slot_c_select;
  reg [31:0]            slot_scalar;
  reg [BUFFER_BITS-1:0] slot_buffer_index;
  reg                   slot_buffer_write;
  reg                   slot_accumulator_write;
  reg [4:0]             slot_a_index;
  reg [4:0]             slot_c_index;
  reg [TAG_WIDTH-1:0]   slot_tag;

  wire slot_clk;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (issue),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
  end

  always @(posedge slot_clk) begin
    slot_element <= element;
    slot_a_select <= a_select;
    slot_b_select <= b_select;
    slot_c_select <= c_select;
    slot_scalar <= scalar;
    slot_buffer_index <= buffer_index;
    slot_buffer_write <= buffer_write;
    slot_accumulator_write <= accumulator_write;
    slot_a_index <= accumulator_a_index;
    slot_c_index <= accumulator_c_index;
    slot_tag <= tag;
  end

  assign read_a_index = slot_a_index;
  assign read_c_index = slot_c_index;

  // ---------------------------------------------------------------- operands

  // Take this pipe's element of the SRAM words
  // With two pipes the element is fixed by the pipe's place.
  wire take_high = (VECTOR_PIPES == 2) ? (PIPE_INDEX == 1) : slot_element;

  wire [31:0] element_a = take_high ? port_a_data[63:32] : port_a_data[31:0];
  wire [31:0] element_b = take_high ? port_b_data[63:32] : port_b_data[31:0];

  // Read the result buffer
  wire [32*BUFFER_DEPTH-1:0] buffer_flat;
  wire [31:0]                buffer_value = buffer_flat[32*slot_buffer_index +: 32];

  reg [31:0] operand_a;
  reg [31:0] operand_b;
  reg [31:0] operand_c;

  always @(*) begin
    case (slot_a_select)
      A_PORT:   operand_a = element_a;
      A_SCALAR: operand_a = slot_scalar;
      A_BUFFER: operand_a = buffer_value;
      default:  operand_a = accumulator_a_data;
    endcase
    case (slot_b_select)
      B_PORT_A: operand_b = element_a;
      B_PORT_B: operand_b = element_b;
      B_BUFFER: operand_b = buffer_value;
      default:  operand_b = ONE;
    endcase
    case (slot_c_select)
      C_PORT:  operand_c = element_b;
      C_ZERO:  operand_c = NEGATIVE_ZERO;
      default: operand_c = accumulator_c_data;
    endcase
  end

  // The FMA registers its operands on entry
  fp_fma #(
    .LATENCY (FMA_LATENCY)
  ) u_fma (
    .clk (clk),
    .a   (operand_a),
    .b   (operand_b),
    .c   (operand_c),
    .y   (result)
  );

  // ---------------------------------------------------------------- destination tags

  reg [FMA_LATENCY-1:0]      valid_pipe;
  reg [WORD*FMA_LATENCY-1:0] word_pipe;

  wire [WORD-1:0] slot_word = {slot_buffer_write, slot_buffer_index, slot_accumulator_write, slot_c_index, slot_tag};

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= {FMA_LATENCY{1'b0}};
    end else begin
      valid_pipe <= {valid_pipe[FMA_LATENCY-2:0], slot_valid};
    end
  end

  always @(posedge clk) begin
    word_pipe <= {word_pipe[WORD*(FMA_LATENCY-1)-1:0], slot_word};
  end

  wire [WORD-1:0]        done_word = word_pipe[WORD*FMA_LATENCY-1 -: WORD];
  wire                   done_buffer_write = done_word[WORD-1];
  wire [BUFFER_BITS-1:0] done_buffer_index = done_word[WORD-2 -: BUFFER_BITS];

  assign result_valid = valid_pipe[FMA_LATENCY-1];
  assign result_accumulator_write = result_valid & done_word[TAG_WIDTH+5];
  assign result_accumulator_index = done_word[TAG_WIDTH+4 -: 5];
  assign result_tag = done_word[TAG_WIDTH-1:0];
  assign busy = slot_valid | (|valid_pipe);

  // ---------------------------------------------------------------- result buffer

  genvar k;
  generate
    for (k = 0; k < BUFFER_DEPTH; k = k + 1) begin : buffer
      wire        gated_clk;
      reg  [31:0] entry;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (result_valid & done_buffer_write & (done_buffer_index == k)),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry <= result;
      end

      assign buffer_flat[32*k +: 32] = entry;
    end
  endgenerate

endmodule
