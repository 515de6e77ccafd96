// Lane phase control
module lane_control #(
  parameter VECTOR_PIPES = 2,
  parameter BUFFER_BITS = 3,
  parameter TAG_WIDTH = 18
) (
  input  wire                             clk,
  input  wire                             rst_n,
  input  wire                             scan_en,

  // port registers
  input  wire                             command_valid,
  input  wire [3:0]                       command_op,
  input  wire [3:0]                       command_flags,
  input  wire                             load_valid,
  input  wire [1:0]                       load_select,
  input  wire [7:0]                       load_address,
  input  wire [63:0]                      load_data,
  input  wire                             scalar_valid,
  input  wire [1:0]                       scalar_select,
  input  wire [31:0]                      scalar_data,
  input  wire                             solution_credit,

  // matrix pass
  output reg                              pass_start,
  input  wire                             pass_done,
  input  wire                             row_valid,
  input  wire [7:0]                       row_address,
  input  wire [63:0]                      row_data,

  // vector memory
  output wire                             role_reset,
  output wire                             role_swap,
  output wire                             read_a,
  output wire [2:0]                       read_a_role,
  output wire                             read_b,
  output wire [2:0]                       read_b_role,
  output wire [7:0]                       read_address,
  input  wire [63:0]                      read_a_data,
  output wire [7:0]                       write_roles,
  output wire [7:0]                       write_address,
  output wire [63:0]                      write_data,
  output wire                             stream_write,
  output wire [2:0]                       stream_role,
  output wire [7:0]                       stream_address,
  output wire [63:0]                      stream_data,

  // vector pipe slots
  output wire [VECTOR_PIPES-1:0]          slot_issue,
  output wire [VECTOR_PIPES-1:0]          slot_element,
  output wire [2*VECTOR_PIPES-1:0]        slot_a_select,
  output wire [2*VECTOR_PIPES-1:0]        slot_b_select,
  output wire [2*VECTOR_PIPES-1:0]        slot_c_select,
  output wire [32*VECTOR_PIPES-1:0]       slot_scalar,
  output wire [BUFFER_BITS*VECTOR_PIPES-1:0] slot_buffer_index,
  output wire [VECTOR_PIPES-1:0]          slot_buffer_write,
  output wire [VECTOR_PIPES-1:0]          slot_accumulator_write,
  output wire [5*VECTOR_PIPES-1:0]        slot_accumulator_a_index,
  output wire [5*VECTOR_PIPES-1:0]        slot_accumulator_c_index,
  output wire [TAG_WIDTH*VECTOR_PIPES-1:0] slot_tag,

  // vector pipe results
  input  wire [32*VECTOR_PIPES-1:0]       pipe_result,
  input  wire [VECTOR_PIPES-1:0]          pipe_result_valid,
  input  wire [TAG_WIDTH*VECTOR_PIPES-1:0] pipe_result_tag,
  input  wire [VECTOR_PIPES-1:0]          pipe_accumulator_write,
  input  wire [5*VECTOR_PIPES-1:0]        pipe_accumulator_index,
  input  wire [VECTOR_PIPES-1:0]          pipe_busy,

  // dot-product accumulators
  output wire                             accumulator_clear,
  input  wire [31:0]                      root_a,
  input  wire [31:0]                      root_b,

  // lane outputs
  output reg                              pw_valid,
  output reg  [7:0]                       pw_addr,
  output reg  [63:0]                      pw_data,
  output reg                              ps_valid,
  output reg  [2:0]                       ps_sel,
  output reg  [31:0]                      ps_data,
  output reg                              xo_valid,
  output reg  [63:0]                      xo_data,
  output reg                              st_done
);

  localparam TWO_PIPES = (VECTOR_PIPES == 2);

  // Phase codes
  localparam PHASE_INIT = 4'd1;
  localparam PHASE_XBANK = 4'd2;
  localparam PHASE_RESID = 4'd3;
  localparam PHASE_SPMV1 = 4'd4;
  localparam PHASE_S = 4'd5;
  localparam PHASE_SPMV2 = 4'd6;
  localparam PHASE_R = 4'd7;
  localparam PHASE_P = 4'd8;
  localparam PHASE_CLOSE = 4'd9;
  localparam PHASE_UNLOAD = 4'd10;

  // Vector roles
  localparam ROLE_X = 3'd0;
  localparam ROLE_R = 3'd1;
  localparam ROLE_RH = 3'd2;
  localparam ROLE_P = 3'd3;
  localparam ROLE_V = 3'd4;
  localparam ROLE_S = 3'd5;
  localparam ROLE_T = 3'd6;
  localparam ROLE_D = 3'd7;

  // Operand sources, as vector_pipe decodes them
  localparam A_PORT = 2'd0;
  localparam A_SCALAR = 2'd1;
  localparam A_BUFFER = 2'd2;
  localparam A_ACCUMULATOR = 2'd3;
  localparam B_PORT_A = 2'd0;
  localparam B_PORT_B = 2'd1;
  localparam B_BUFFER = 2'd2;
  localparam B_ONE = 2'd3;
  localparam C_PORT = 2'd0;
  localparam C_ZERO = 2'd1;
  localparam C_ACCUMULATOR = 2'd2;

  // Scalars of the a operand
  localparam SCALAR_ONE = 3'd0;
  localparam SCALAR_MINUS_ONE = 3'd1;
  localparam SCALAR_ALPHA = 3'd2;
  localparam SCALAR_MINUS_ALPHA = 3'd3;
  localparam SCALAR_OMEGA = 3'd4;
  localparam SCALAR_MINUS_OMEGA = 3'd5;
  localparam SCALAR_BETA = 3'd6;

  // Element operations
  localparam OP_NONE = 5'd0;
  localparam OP_INIT_RESIDUAL = 5'd1;
  localparam OP_INIT_COPY = 5'd2;
  localparam OP_BANK = 5'd3;
  localparam OP_INIT_TERM = 5'd4;
  localparam OP_MOVE_BANK = 5'd5;
  localparam OP_SH = 5'd6;
  localparam OP_X_OMEGA = 5'd7;
  localparam OP_RR = 5'd8;
  localparam OP_S_UPDATE = 5'd9;
  localparam OP_PH = 5'd10;
  localparam OP_X_ALPHA = 5'd11;
  localparam OP_R_UPDATE = 5'd12;
  localparam OP_R_COPY = 5'd13;
  localparam OP_RHO_TERM = 5'd14;
  localparam OP_P_DIRECTION = 5'd15;
  localparam OP_P_UPDATE = 5'd16;
  localparam OP_MOVE_OUT = 5'd17;
  localparam OP_RV_TERM = 5'd18;
  localparam OP_TS_TERM = 5'd19;
  localparam OP_TT_TERM = 5'd20;

  // ---------------------------------------------------------------- operation table

  // Give the operation at a step of a phase's block program
  function [4:0] program_step;
    input [3:0] phase;
    input       flag;
    input [1:0] index;
    begin
      program_step = OP_NONE;
      case (phase)
        PHASE_INIT: begin
          case (index)
            2'd0: program_step = flag ? OP_INIT_COPY : OP_INIT_RESIDUAL;
            2'd1: program_step = OP_BANK;
            2'd2: program_step = OP_INIT_TERM;
            default: program_step = OP_NONE;
          endcase
        end
        PHASE_XBANK: begin
          program_step = (index == 2'd0) ? OP_MOVE_BANK : OP_NONE;
        end
        PHASE_SPMV1, PHASE_CLOSE: begin
          // SPMV1 updates x with flag 0 set, CLOSE with flag 0 clear
          if (flag == (phase == PHASE_SPMV1)) begin
            case (index)
              2'd0: program_step = OP_SH;
              2'd1: program_step = OP_X_OMEGA;
              2'd2: program_step = OP_RR;
              default: program_step = OP_NONE;
            endcase
          end else begin
            program_step = (index == 2'd0) ? OP_RR : OP_NONE;
          end
        end
        PHASE_S: begin
          case (index)
            2'd0: program_step = OP_S_UPDATE;
            2'd1: program_step = OP_BANK;
            default: program_step = OP_NONE;
          endcase
        end
        PHASE_SPMV2: begin
          case (index)
            2'd0: program_step = OP_PH;
            2'd1: program_step = OP_X_ALPHA;
            default: program_step = OP_NONE;
          endcase
        end
        PHASE_R: begin
          case (index)
            2'd0: program_step = flag ? OP_R_COPY : OP_R_UPDATE;
            2'd1: program_step = OP_RHO_TERM;
            default: program_step = OP_NONE;
          endcase
        end
        PHASE_P: begin
          case (index)
            2'd0: program_step = OP_P_DIRECTION;
            2'd1: program_step = OP_P_UPDATE;
            2'd2: program_step = OP_BANK;
            default: program_step = OP_NONE;
          endcase
        end
        PHASE_UNLOAD: begin
          program_step = (index == 2'd0) ? OP_MOVE_OUT : OP_NONE;
        end
        default: begin
          program_step = OP_NONE;
        end
      endcase
    end
  endfunction

  // Decode an operation into its reads, operands and destinations
  // Fields from the top: read a, role a, read b, role b, a, b and c sources,
  // scalar, buffer write, term, term set, written roles, bank, move, move out,
  // clear x.
  function [31:0] operation;
    input [4:0] step;
    reg       use_a;
    reg [2:0] role_a;
    reg       use_b;
    reg [2:0] role_b;
    reg [1:0] source_a;
    reg [1:0] source_b;
    reg [1:0] source_c;
    reg [2:0] scalar_choice;
    reg       to_buffer;
    reg       term;
    reg       term_set;
    reg [7:0] roles;
    reg       bank;
    reg       move;
    reg       move_out;
    reg       clear_x;
    begin
      use_a = 1'b0;
      role_a = ROLE_X;
      use_b = 1'b0;
      role_b = ROLE_X;
      source_a = A_PORT;
      source_b = B_PORT_A;
      source_c = C_ZERO;
      scalar_choice = SCALAR_ONE;
      to_buffer = 1'b0;
      term = 1'b0;
      term_set = 1'b0;
      roles = 8'd0;
      bank = 1'b0;
      move = 1'b0;
      move_out = 1'b0;
      clear_x = 1'b0;
      case (step)
        OP_INIT_RESIDUAL: begin
          use_a = 1'b1;
          role_a = ROLE_V;
          use_b = 1'b1;
          role_b = ROLE_S;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_MINUS_ONE;
          source_b = B_PORT_A;
          source_c = C_PORT;
          to_buffer = 1'b1;
          roles = (8'd1 << ROLE_R) | (8'd1 << ROLE_RH) | (8'd1 << ROLE_P);
        end
        OP_INIT_COPY: begin
          use_a = 1'b1;
          role_a = ROLE_S;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_ONE;
          source_b = B_PORT_A;
          source_c = C_ZERO;
          to_buffer = 1'b1;
          roles = (8'd1 << ROLE_R) | (8'd1 << ROLE_RH) | (8'd1 << ROLE_P);
          clear_x = 1'b1;
        end
        OP_BANK: begin
          use_a = 1'b1;
          role_a = ROLE_D;
          source_a = A_PORT;
          source_b = B_BUFFER;
          source_c = C_ZERO;
          bank = 1'b1;
        end
        OP_INIT_TERM: begin
          source_a = A_BUFFER;
          source_b = B_BUFFER;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
        end
        OP_MOVE_BANK: begin
          use_a = 1'b1;
          role_a = ROLE_X;
          move = 1'b1;
        end
        OP_SH: begin
          use_a = 1'b1;
          role_a = ROLE_D;
          use_b = 1'b1;
          role_b = ROLE_S;
          source_a = A_PORT;
          source_b = B_PORT_B;
          source_c = C_ZERO;
          to_buffer = 1'b1;
        end
        OP_X_OMEGA: begin
          use_b = 1'b1;
          role_b = ROLE_X;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_OMEGA;
          source_b = B_BUFFER;
          source_c = C_PORT;
          roles = 8'd1 << ROLE_X;
        end
        OP_RR: begin
          use_a = 1'b1;
          role_a = ROLE_R;
          source_a = A_PORT;
          source_b = B_PORT_A;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
        end
        OP_S_UPDATE: begin
          use_a = 1'b1;
          role_a = ROLE_V;
          use_b = 1'b1;
          role_b = ROLE_R;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_MINUS_ALPHA;
          source_b = B_PORT_A;
          source_c = C_PORT;
          to_buffer = 1'b1;
          roles = 8'd1 << ROLE_S;
        end
        OP_PH: begin
          use_a = 1'b1;
          role_a = ROLE_D;
          use_b = 1'b1;
          role_b = ROLE_P;
          source_a = A_PORT;
          source_b = B_PORT_B;
          source_c = C_ZERO;
          to_buffer = 1'b1;
        end
        OP_X_ALPHA: begin
          use_b = 1'b1;
          role_b = ROLE_X;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_ALPHA;
          source_b = B_BUFFER;
          source_c = C_PORT;
          roles = 8'd1 << ROLE_X;
        end
        OP_R_UPDATE: begin
          use_a = 1'b1;
          role_a = ROLE_T;
          use_b = 1'b1;
          role_b = ROLE_S;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_MINUS_OMEGA;
          source_b = B_PORT_A;
          source_c = C_PORT;
          to_buffer = 1'b1;
          roles = 8'd1 << ROLE_R;
        end
        OP_R_COPY: begin
          use_a = 1'b1;
          role_a = ROLE_S;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_ONE;
          source_b = B_PORT_A;
          source_c = C_ZERO;
          to_buffer = 1'b1;
          roles = 8'd1 << ROLE_R;
        end
        OP_RHO_TERM: begin
          use_a = 1'b1;
          role_a = ROLE_RH;
          source_a = A_PORT;
          source_b = B_BUFFER;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
        end
        OP_P_DIRECTION: begin
          use_a = 1'b1;
          role_a = ROLE_V;
          use_b = 1'b1;
          role_b = ROLE_P;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_MINUS_OMEGA;
          source_b = B_PORT_A;
          source_c = C_PORT;
          to_buffer = 1'b1;
        end
        OP_P_UPDATE: begin
          use_b = 1'b1;
          role_b = ROLE_R;
          source_a = A_SCALAR;
          scalar_choice = SCALAR_BETA;
          source_b = B_BUFFER;
          source_c = C_PORT;
          to_buffer = 1'b1;
          roles = 8'd1 << ROLE_T;
        end
        OP_MOVE_OUT: begin
          use_a = 1'b1;
          role_a = ROLE_X;
          move = 1'b1;
          move_out = 1'b1;
        end
        OP_RV_TERM: begin
          use_a = 1'b1;
          role_a = ROLE_RH;
          use_b = 1'b1;
          role_b = ROLE_V;
          source_a = A_PORT;
          source_b = B_PORT_B;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
          term_set = 1'b1;
        end
        OP_TS_TERM: begin
          use_a = 1'b1;
          role_a = ROLE_T;
          use_b = 1'b1;
          role_b = ROLE_S;
          source_a = A_PORT;
          source_b = B_PORT_B;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
        end
        OP_TT_TERM: begin
          use_a = 1'b1;
          role_a = ROLE_T;
          source_a = A_PORT;
          source_b = B_PORT_A;
          source_c = C_ACCUMULATOR;
          term = 1'b1;
          term_set = 1'b1;
        end
        default: begin
          use_a = 1'b0;
        end
      endcase
      operation = {use_a, role_a, use_b, role_b, source_a, source_b, source_c, scalar_choice,
                   to_buffer, term, term_set, roles, bank, move, move_out, clear_x};
    end
  endfunction

  // Pair the accumulators of set A level by level, writing each sum in place
  // Set B uses the odd neighbours, so each pipe reads and writes only
  // accumulators of its own parity.
  function [3:0] reduce_target;
    input [3:0] step;
    begin
      if (step < 4'd8) begin
        reduce_target = {step[2:0], 1'b0};
      end else if (step < 4'd12) begin
        reduce_target = {step[1:0], 2'b00};
      end else if (step < 4'd14) begin
        reduce_target = {step[0], 3'b000};
      end else begin
        reduce_target = 4'd0;
      end
    end
  endfunction

  function [3:0] reduce_source;
    input [3:0] step;
    begin
      if (step < 4'd8) begin
        reduce_source = {step[2:0], 1'b1};
      end else if (step < 4'd12) begin
        reduce_source = {step[1:0], 2'b10};
      end else if (step < 4'd14) begin
        reduce_source = {step[0], 3'b100};
      end else begin
        reduce_source = 4'd8;
      end
    end
  endfunction

  // ---------------------------------------------------------------- phase state

  reg       active;
  reg [3:0] phase;
  reg       phase_flag;
  reg       pass_seen;
  reg       target_t;

  wire start = command_valid & ~active;
  wire pass_phase = (phase == PHASE_RESID) | (phase == PHASE_SPMV1) | (phase == PHASE_SPMV2);
  wire dot_phase = (phase == PHASE_SPMV1) | (phase == PHASE_SPMV2);
  wire command_pass = (command_op == PHASE_RESID) | (command_op == PHASE_SPMV1) | (command_op == PHASE_SPMV2);
  wire command_set_a = (command_op == PHASE_INIT) | (command_op == PHASE_SPMV1) | (command_op == PHASE_SPMV2)
                       | (command_op == PHASE_R) | (command_op == PHASE_CLOSE);
  wire command_set_b = (command_op == PHASE_SPMV1) | (command_op == PHASE_SPMV2);

  assign accumulator_clear = start;
  assign role_reset = start & (command_op == PHASE_INIT);

  // ---------------------------------------------------------------- scalars

  reg [31:0] alpha;
  reg [31:0] omega;
  reg [31:0] beta;

  wire alpha_clk;
  wire omega_clk;
  wire beta_clk;

  clock_gate u_alpha_gate (
    .clk       (clk),
    .enable    (scalar_valid & (scalar_select == 2'd0)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (alpha_clk)
  );

  clock_gate u_omega_gate (
    .clk       (clk),
    .enable    (scalar_valid & (scalar_select == 2'd1)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (omega_clk)
  );

  clock_gate u_beta_gate (
    .clk       (clk),
    .enable    (scalar_valid & (scalar_select == 2'd2)),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (beta_clk)
  );

  always @(posedge alpha_clk) begin
    alpha <= scalar_data;
  end

  always @(posedge omega_clk) begin
    omega <= scalar_data;
  end

  always @(posedge beta_clk) begin
    beta <= scalar_data;
  end

  // ---------------------------------------------------------------- writes in this cycle

  wire [7:0] written_roles;

  // Refuse a read of an SRAM that is written in the same cycle
  function blocked;
    input [31:0] fields;
    input [7:0]  written;
    begin
      blocked = (fields[31] & written[fields[30:28]]) | (fields[27] & written[fields[26:24]]);
    end
  endfunction

  // ---------------------------------------------------------------- dot thread

  // Works on row results as they are written, in word order
  reg [8:0] arrived;
  reg [8:0] dot_word;
  reg       dot_op;
  reg       dot_element;

  wire [4:0]  dot_step = (phase == PHASE_SPMV1) ? OP_RV_TERM : (dot_op ? OP_TT_TERM : OP_TS_TERM);
  wire [31:0] dot_fields = operation(dot_step);
  wire        dot_last_op = (phase == PHASE_SPMV1) | dot_op;
  wire        dot_can = active & dot_phase & (dot_word != arrived) & ~blocked(dot_fields, written_roles);
  wire        dot_done = ~dot_phase | (pass_seen & (dot_word == arrived));
  wire        dot_issue = dot_can;

  // ---------------------------------------------------------------- block thread

  // Works through blocks of eight words, one operation over the block at a time
  reg       block_busy;
  reg [4:0] block_index;
  reg [1:0] block_op;
  reg [2:0] block_word;
  reg       block_element;
  reg [2:0] credits;

  wire [4:0]  block_step = program_step(phase, phase_flag, block_op);
  wire [31:0] block_fields = operation(block_step);
  wire        block_last_op = program_step(phase, phase_flag, block_op + 2'd1) == OP_NONE;
  wire        block_move = block_fields[2];
  wire        block_move_out = block_fields[1];
  wire        block_can = active & block_busy & ~blocked(block_fields, written_roles)
                          & (~block_move_out | (credits != 3'd0));

  // ---------------------------------------------------------------- reduction

  reg [3:0]  reduce_step_a;
  reg [3:0]  reduce_step_b;
  reg [8:0]  term_count_a;
  reg [8:0]  term_count_b;
  reg [31:0] pending;
  reg        sent_a;
  reg        sent_b;

  // Send each finished set once
  wire send_a = active & ~sent_a & (reduce_step_a == 4'd15) & ~pending[0];
  wire send_b = active & ~sent_b & (reduce_step_b == 4'd15) & ~pending[17];

  // Accumulators written by a result in this cycle can be read from the next
  reg [31:0] writing;
  integer    p_index;

  always @(*) begin
    writing = 32'd0;
    for (p_index = 0; p_index < VECTOR_PIPES; p_index = p_index + 1) begin
      if (pipe_accumulator_write[p_index]) begin
        writing = writing | (32'd1 << pipe_accumulator_index[5*p_index +: 5]);
      end
    end
  end

  // An accumulator is final once the term of lane row 496+k has been issued
  wire terms_done_a = (phase == PHASE_SPMV2) ? dot_done : ~block_busy;
  wire terms_done_b = dot_done;

  function available;
    input [8:0]  count;
    input        done;
    input [3:0]  index;
    input        busy;
    input        written;
    begin
      available = ((count > (9'd248 + {6'd0, index[3:1]})) | done) & (~busy | written);
    end
  endfunction

  wire [3:0] target_a = reduce_target(reduce_step_a);
  wire [3:0] source_a = reduce_source(reduce_step_a);
  wire [3:0] target_b = reduce_target(reduce_step_b) ^ 4'd1;
  wire [3:0] source_b = reduce_source(reduce_step_b) ^ 4'd1;

  wire ready_a = active & (reduce_step_a != 4'd15)
                 & available(term_count_a, terms_done_a, target_a, pending[{1'b0, target_a}], writing[{1'b0, target_a}])
                 & available(term_count_a, terms_done_a, source_a, pending[{1'b0, source_a}], writing[{1'b0, source_a}]);
  wire ready_b = active & (reduce_step_b != 4'd15)
                 & available(term_count_b, terms_done_b, target_b, pending[{1'b1, target_b}], writing[{1'b1, target_b}])
                 & available(term_count_b, terms_done_b, source_b, pending[{1'b1, source_b}], writing[{1'b1, source_b}]);

  // ---------------------------------------------------------------- slot choice

  // Row results first, then sums, then the block program
  wire       reduce_a;
  wire       reduce_b;
  wire [VECTOR_PIPES-1:0] reduce_issue;
  wire [VECTOR_PIPES-1:0] reduce_set;

  generate
    if (TWO_PIPES) begin : two_pipes
      assign reduce_a = ~dot_issue & ready_a;
      assign reduce_b = ~dot_issue & ready_b;
      assign reduce_issue = {reduce_b, reduce_a};
      assign reduce_set = 2'b10;
    end else begin : one_pipe
      assign reduce_a = ~dot_issue & ready_a;
      assign reduce_b = ~dot_issue & ~ready_a & ready_b;
      assign reduce_issue = reduce_a | reduce_b;
      assign reduce_set = reduce_b;
    end
  endgenerate

  wire block_issue = block_can & ~dot_issue & ~(|reduce_issue);
  wire move_issue = block_issue & block_move;
  wire thread_issue = dot_issue | (block_issue & ~block_move);

  // Describe the thread's slot
  wire [31:0] fields = dot_issue ? dot_fields : block_fields;
  wire [7:0]  word_address = dot_issue ? dot_word[7:0] : {block_index, block_word};
  wire        thread_element = dot_issue ? dot_element : block_element;

  wire       field_read_a = fields[31];
  wire [2:0] field_role_a = fields[30:28];
  wire       field_read_b = fields[27];
  wire [2:0] field_role_b = fields[26:24];
  wire [1:0] field_source_a = fields[23:22];
  wire [1:0] field_source_b = fields[21:20];
  wire [1:0] field_source_c = fields[19:18];
  wire [2:0] field_scalar = fields[17:15];
  wire       field_buffer = fields[14];
  wire       field_term = fields[13];
  wire       field_term_set = fields[12];
  wire [7:0] field_roles = fields[11:4];
  wire       field_bank = fields[3];
  wire       field_clear_x = fields[0];

  // Pick the scalar
  reg [31:0] scalar_value;

  always @(*) begin
    case (field_scalar)
      SCALAR_ONE:         scalar_value = 32'h3F800000;
      SCALAR_MINUS_ONE:   scalar_value = 32'hBF800000;
      SCALAR_ALPHA:       scalar_value = alpha;
      SCALAR_MINUS_ALPHA: scalar_value = {~alpha[31], alpha[30:0]};
      SCALAR_OMEGA:       scalar_value = omega;
      SCALAR_MINUS_OMEGA: scalar_value = {~omega[31], omega[30:0]};
      default:            scalar_value = beta;
    endcase
  end

  assign read_a = (thread_issue | move_issue) & field_read_a;
  assign read_a_role = field_role_a;
  assign read_b = thread_issue & field_read_b;
  assign read_b_role = field_role_b;
  assign read_address = word_address;

  // Build each pipe's slot
  genvar p;
  generate
    for (p = 0; p < VECTOR_PIPES; p = p + 1) begin : slot
      localparam [0:0] PIPE_BIT = p;

      wire       element = TWO_PIPES ? PIPE_BIT : thread_element;
      wire [3:0] term_index = {word_address[2:0], element};
      wire       reduce_high = reduce_set[p];
      wire [3:0] reduce_c = reduce_high ? target_b : target_a;
      wire [3:0] reduce_a_index = reduce_high ? source_b : source_a;

      assign slot_issue[p] = thread_issue | reduce_issue[p];
      assign slot_element[p] = element;
      assign slot_a_select[2*p +: 2] = reduce_issue[p] ? A_ACCUMULATOR : field_source_a;
      assign slot_b_select[2*p +: 2] = reduce_issue[p] ? B_ONE : field_source_b;
      assign slot_c_select[2*p +: 2] = reduce_issue[p] ? C_ACCUMULATOR : field_source_c;
      assign slot_scalar[32*p +: 32] = scalar_value;
      assign slot_buffer_write[p] = ~reduce_issue[p] & field_buffer;
      assign slot_accumulator_write[p] = reduce_issue[p] | field_term;
      assign slot_accumulator_a_index[5*p +: 5] = {reduce_high, reduce_a_index};
      assign slot_accumulator_c_index[5*p +: 5] = reduce_issue[p] ? {reduce_high, reduce_c} : {field_term_set, term_index};
      assign slot_tag[TAG_WIDTH*p +: TAG_WIDTH] = reduce_issue[p] ? {TAG_WIDTH{1'b0}}
                                                  : {word_address, element, field_bank, field_roles};

      if (TWO_PIPES) begin : word_buffer
        assign slot_buffer_index[BUFFER_BITS*p +: BUFFER_BITS] = word_address[2:0];
      end else begin : element_buffer
        assign slot_buffer_index[BUFFER_BITS*p +: BUFFER_BITS] = {word_address[2:0], element};
      end
    end
  endgenerate

  // Count pending accumulators
  reg [31:0] issuing;
  integer    s_index;

  always @(*) begin
    issuing = 32'd0;
    for (s_index = 0; s_index < VECTOR_PIPES; s_index = s_index + 1) begin
      if (slot_issue[s_index] & slot_accumulator_write[s_index]) begin
        issuing = issuing | (32'd1 << slot_accumulator_c_index[5*s_index +: 5]);
      end
    end
  end

  wire word_complete = TWO_PIPES | thread_element;
  wire count_a = thread_issue & field_term & ~field_term_set & word_complete;
  wire count_b = thread_issue & field_term & field_term_set & word_complete;

  // ---------------------------------------------------------------- phase sequencing

  wire any_busy = |pipe_busy;
  reg  clear_write;
  reg  [7:0] clear_address;
  reg  move_valid;
  reg  move_out;
  reg  [7:0] move_address;

  wire complete = active & ~block_busy & dot_done & (~pass_phase | pass_seen) & ~any_busy
                  & ~move_valid & ~clear_write & sent_a & sent_b;

  assign role_swap = complete & (phase == PHASE_P);

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= 4'd0;
      phase_flag <= 1'b0;
      pass_seen <= 1'b0;
      target_t <= 1'b0;
      pass_start <= 1'b0;
      st_done <= 1'b0;
    end else begin
      pass_start <= start & command_pass;
      st_done <= complete;
      if (start) begin
        active <= 1'b1;
        phase <= command_op;
        phase_flag <= command_flags[0];
        pass_seen <= 1'b0;
        if (command_pass) begin
          target_t <= command_op == PHASE_SPMV2;
        end
      end else begin
        if (pass_done) begin
          pass_seen <= 1'b1;
        end
        if (complete) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Step the dot thread
  always @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 9'd0;
      dot_word <= 9'd0;
      dot_op <= 1'b0;
      dot_element <= 1'b0;
    end else if (start) begin
      arrived <= 9'd0;
      dot_word <= 9'd0;
      dot_op <= 1'b0;
      dot_element <= 1'b0;
    end else begin
      if (row_valid) begin
        arrived <= arrived + 9'd1;
      end
      if (dot_issue) begin
        if (TWO_PIPES | dot_element) begin
          dot_element <= 1'b0;
          if (dot_last_op) begin
            dot_op <= 1'b0;
            dot_word <= dot_word + 9'd1;
          end else begin
            dot_op <= 1'b1;
          end
        end else begin
          dot_element <= 1'b1;
        end
      end
    end
  end

  // Step the block thread
  always @(posedge clk) begin
    if (!rst_n) begin
      block_busy <= 1'b0;
      block_index <= 5'd0;
      block_op <= 2'd0;
      block_word <= 3'd0;
      block_element <= 1'b0;
    end else if (start) begin
      block_busy <= program_step(command_op, command_flags[0], 2'd0) != OP_NONE;
      block_index <= 5'd0;
      block_op <= 2'd0;
      block_word <= 3'd0;
      block_element <= 1'b0;
    end else if (block_issue) begin
      if (TWO_PIPES | block_move | block_element) begin
        block_element <= 1'b0;
        block_word <= block_word + 3'd1;
        if (block_word == 3'd7) begin
          if (block_last_op) begin
            block_op <= 2'd0;
            block_index <= block_index + 5'd1;
            if (block_index == 5'd31) begin
              block_busy <= 1'b0;
            end
          end else begin
            block_op <= block_op + 2'd1;
          end
        end
      end else begin
        block_element <= 1'b1;
      end
    end
  end

  // Step the reduction and track accumulators in flight
  always @(posedge clk) begin
    if (!rst_n) begin
      reduce_step_a <= 4'd15;
      reduce_step_b <= 4'd15;
      term_count_a <= 9'd0;
      term_count_b <= 9'd0;
      pending <= 32'd0;
      sent_a <= 1'b1;
      sent_b <= 1'b1;
    end else if (start) begin
      reduce_step_a <= command_set_a ? 4'd0 : 4'd15;
      reduce_step_b <= command_set_b ? 4'd0 : 4'd15;
      term_count_a <= 9'd0;
      term_count_b <= 9'd0;
      pending <= 32'd0;
      sent_a <= ~command_set_a;
      sent_b <= ~command_set_b;
    end else begin
      if (reduce_a) begin
        reduce_step_a <= reduce_step_a + 4'd1;
      end
      if (reduce_b) begin
        reduce_step_b <= reduce_step_b + 4'd1;
      end
      if (count_a) begin
        term_count_a <= term_count_a + 9'd1;
      end
      if (count_b) begin
        term_count_b <= term_count_b + 9'd1;
      end
      pending <= (pending & ~writing) | issuing;
      if (send_a) begin
        sent_a <= 1'b1;
      end else if (send_b) begin
        sent_b <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- partial sums out

  // Give each set its selector for the phase
  wire [2:0] select_a = (phase == PHASE_SPMV2) ? 3'd2 : (((phase == PHASE_INIT) | (phase == PHASE_R)) ? 3'd4 : 3'd0);
  wire [2:0] select_b = (phase == PHASE_SPMV2) ? 3'd3 : 3'd1;

  wire partial_clk;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (send_a | send_b),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
    end else begin
      ps_valid <= send_a | send_b;
    end
  end

  always @(posedge partial_clk) begin
    ps_sel <= send_a ? select_a : select_b;
    ps_data <= send_a ? root_a : root_b;
  end

  // ---------------------------------------------------------------- result writes

  wire [TAG_WIDTH-1:0] result_tag = pipe_result_tag[TAG_WIDTH-1:0];
  wire [7:0]           result_roles = result_tag[7:0];
  wire                 result_bank = result_tag[8];
  wire                 result_element = result_tag[9];
  wire [7:0]           result_address = result_tag[17:10];
  wire                 result_store = pipe_result_valid[0] & ((|result_roles) | result_bank);

  wire        word_ready;
  wire [63:0] word_data;

  generate
    if (TWO_PIPES) begin : pair_word
      assign word_ready = result_store;
      assign word_data = {pipe_result[63:32], pipe_result[31:0]};
    end else begin : joined_word
      // Hold the even element until the odd one completes the word
      reg  [31:0] even_result;
      wire        even_clk;

      clock_gate u_even_gate (
        .clk       (clk),
        .enable    (result_store & ~result_element),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .gated_clk (even_clk)
      );

      always @(posedge even_clk) begin
        even_result <= pipe_result[31:0];
      end

      assign word_ready = result_store & result_element;
      assign word_data = {pipe_result[31:0], even_result};
    end
  endgenerate

  assign write_roles = word_ready ? result_roles : 8'd0;
  assign write_address = result_address;
  assign write_data = word_data;

  // Route row results, loads and the clear of x to the stream port
  // Delay the clear by a cycle to keep the issue choice off the write-data
  // selects; INIT uses the stream port for nothing else.
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_write <= 1'b0;
    end else begin
      clear_write <= block_issue & field_clear_x;
    end
  end

  always @(posedge clk) begin
    clear_address <= word_address;
  end

  wire load_write = load_valid & ~active & (load_select != 2'd3);

  reg [2:0] load_role;

  always @(*) begin
    case (load_select)
      2'd0:    load_role = ROLE_S;
      2'd1:    load_role = ROLE_X;
      default: load_role = ROLE_D;
    endcase
  end

  assign stream_write = row_valid | clear_write | load_write;
  assign stream_role = row_valid ? (target_t ? ROLE_T : ROLE_V) : (clear_write ? ROLE_X : load_role);
  assign stream_address = row_valid ? row_address : (clear_write ? clear_address : load_address);
  assign stream_data = row_valid ? row_data : (clear_write ? 64'd0 : load_data);

  // Only result writes and row results meet a read; the clear of x goes to an
  // SRAM that INIT never reads, and loads come only while idle.
  assign written_roles = write_roles | (row_valid ? (8'd1 << (target_t ? ROLE_T : ROLE_V)) : 8'd0);

  // ---------------------------------------------------------------- moves and outputs

  // Count solution credits
  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'd4;
    end else begin
      credits <= credits + {2'd0, solution_credit} - {2'd0, move_issue & block_move_out};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= move_issue;
    end
  end

  always @(posedge clk) begin
    if (move_issue) begin
      move_out <= block_move_out;
      move_address <= word_address;
    end
  end

  wire bank_write = (word_ready & result_bank) | (move_valid & ~move_out);
  wire out_write = move_valid & move_out;

  wire bank_clk;
  wire out_clk;

  clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (bank_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_write),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
      xo_valid <= 1'b0;
    end else begin
      pw_valid <= bank_write;
      xo_valid <= out_write;
    end
  end

  always @(posedge bank_clk) begin
    pw_addr <= move_valid ? move_address : result_address;
    pw_data <= move_valid ? read_a_data : word_data;
  end

  always @(posedge out_clk) begin
    xo_data <= read_a_data;
  end

endmodule
