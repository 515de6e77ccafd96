// Dot product reduction
module dot_reduction (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // lane partials
  input  wire [3:0]   ps_valid,
  input  wire [11:0]  ps_sel,
  input  wire [127:0] ps_data,

  // cluster sums
  output wire         sum_valid,
  output wire [2:0]   sum_sel,
  output wire [31:0]  sum_data
);

  localparam ADD_LATENCY = 3;

  wire local_rst_n;

  reset_stage u_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (local_rst_n)
  );

  // Partials are kept in two slots, so that (r,r) and (r^,v), or (t,s)
  // and (t,t), reduce together. Odd selectors use slot 1.
  reg  [7:0]   partial_valid;
  wire [255:0] partial;
  reg  [5:0]   slot_sel;
  wire [7:0]   partial_write;

  genvar lane;
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        reg  [31:0] value;
        wire        value_clk;

        assign partial_write[4*slot + lane] = ps_valid[lane] & (ps_sel[3*lane] == slot);

        clock_gate u_gate (
          .clk       (clk),
          .enable    (partial_write[4*slot + lane]),
          .rst_n     (local_rst_n),
          .scan_en   (scan_en),
          .gated_clk (value_clk)
        );

        always @(posedge value_clk) begin
          value <= ps_data[32*lane +: 32];
        end

        assign partial[32*(4*slot + lane) +: 32] = value;
      end
    end
  endgenerate

  // Record the selector of each slot
  always @(posedge clk) begin
    if (partial_write[0])
      slot_sel[2:0] <= ps_sel[2:0];
    else if (partial_write[1])
      slot_sel[2:0] <= ps_sel[5:3];
    else if (partial_write[2])
      slot_sel[2:0] <= ps_sel[8:6];
    else if (partial_write[3])
      slot_sel[2:0] <= ps_sel[11:9];
    if (partial_write[4])
      slot_sel[5:3] <= ps_sel[2:0];
    else if (partial_write[5])
      slot_sel[5:3] <= ps_sel[5:3];
    else if (partial_write[6])
      slot_sel[5:3] <= ps_sel[8:6];
    else if (partial_write[7])
      slot_sel[5:3] <= ps_sel[11:9];
  end

  // ------------------------------------------------------------------ lane pairs

  // Pair p of slot s is lanes 2p and 2p+1, indexed 2s+p
  wire [3:0] pair_ready;

  assign pair_ready[0] = partial_valid[0] & partial_valid[1];
  assign pair_ready[1] = partial_valid[2] & partial_valid[3];
  assign pair_ready[2] = partial_valid[4] & partial_valid[5];
  assign pair_ready[3] = partial_valid[6] & partial_valid[7];

  // Serve slot 1 first, because (r^,v) feeds the alpha division
  wire [3:0] pair_issue;

  assign pair_issue[2] = pair_ready[2];
  assign pair_issue[3] = pair_ready[3] & ~pair_ready[2];
  assign pair_issue[0] = pair_ready[0] & ~pair_ready[2] & ~pair_ready[3];
  assign pair_issue[1] = pair_ready[1] & ~pair_ready[2] & ~pair_ready[3] & ~pair_ready[0];

  wire [31:0] pair_first = ({32{pair_issue[0]}} & partial[0 +: 32])
                         | ({32{pair_issue[1]}} & partial[64 +: 32])
                         | ({32{pair_issue[2]}} & partial[128 +: 32])
                         | ({32{pair_issue[3]}} & partial[192 +: 32]);

  wire [31:0] pair_second = ({32{pair_issue[0]}} & partial[32 +: 32])
                          | ({32{pair_issue[1]}} & partial[96 +: 32])
                          | ({32{pair_issue[2]}} & partial[160 +: 32])
                          | ({32{pair_issue[3]}} & partial[224 +: 32]);

  wire [7:0] partial_clear = {{2{pair_issue[3]}}, {2{pair_issue[2]}}, {2{pair_issue[1]}}, {2{pair_issue[0]}}};

  always @(posedge clk) begin
    if (!local_rst_n)
      partial_valid <= 8'd0;
    else
      partial_valid <= (partial_valid & ~partial_clear) | partial_write;
  end

  wire [31:0] pair_result;

  fp_add u_pair_adder (
    .clk (clk),
    .a   (pair_first),
    .c   (pair_second),
    .y   (pair_result)
  );

  // Follow each pair through the adder
  reg [ADD_LATENCY-1:0] pair_tag_valid;
  reg [2*ADD_LATENCY-1:0] pair_tag_index;

  always @(posedge clk) begin
    if (!local_rst_n)
      pair_tag_valid <= {ADD_LATENCY{1'b0}};
    else
      pair_tag_valid <= {pair_tag_valid[ADD_LATENCY-2:0], pair_issue != 4'd0};
  end

  always @(posedge clk) begin
    pair_tag_index <= {pair_tag_index[2*ADD_LATENCY-3:0], pair_issue[3] | pair_issue[2], pair_issue[3] | pair_issue[1]};
  end

  wire       pair_done = pair_tag_valid[ADD_LATENCY-1];
  wire [1:0] pair_done_index = pair_tag_index[2*ADD_LATENCY-1 -: 2];

  // ------------------------------------------------------------------ pair sums

  reg  [3:0]   pair_sum_valid;
  wire [127:0] pair_sum;
  wire [3:0]   pair_sum_write;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
      reg  [31:0] value;
      wire        value_clk;

      assign pair_sum_write[pair] = pair_done & (pair_done_index == pair);

      clock_gate u_gate (
        .clk       (clk),
        .enable    (pair_sum_write[pair]),
        .rst_n     (local_rst_n),
        .scan_en   (scan_en),
        .gated_clk (value_clk)
      );

      always @(posedge value_clk) begin
        value <= pair_result;
      end

      assign pair_sum[32*pair +: 32] = value;
    end
  endgenerate

  wire [1:0] final_ready = {pair_sum_valid[3] & pair_sum_valid[2], pair_sum_valid[1] & pair_sum_valid[0]};
  wire [1:0] final_issue = {final_ready[1], final_ready[0] & ~final_ready[1]};

  always @(posedge clk) begin
    if (!local_rst_n)
      pair_sum_valid <= 4'd0;
    else
      pair_sum_valid <= (pair_sum_valid & ~{{2{final_issue[1]}}, {2{final_issue[0]}}}) | pair_sum_write;
  end

  wire [31:0] final_first = final_issue[1] ? pair_sum[64 +: 32] : pair_sum[0 +: 32];
  wire [31:0] final_second = final_issue[1] ? pair_sum[96 +: 32] : pair_sum[32 +: 32];

  fp_add u_final_adder (
    .clk (clk),
    .a   (final_first),
    .c   (final_second),
    .y   (sum_data)
  );

  // Follow each sum through the adder
  reg [ADD_LATENCY-1:0] final_tag_valid;
  reg [3*ADD_LATENCY-1:0] final_tag_sel;

  always @(posedge clk) begin
    if (!local_rst_n)
      final_tag_valid <= {ADD_LATENCY{1'b0}};
    else
      final_tag_valid <= {final_tag_valid[ADD_LATENCY-2:0], final_issue != 2'd0};
  end

  always @(posedge clk) begin
    final_tag_sel <= {final_tag_sel[3*ADD_LATENCY-4:0], final_issue[1] ? slot_sel[5:3] : slot_sel[2:0]};
  end

  assign sum_valid = final_tag_valid[ADD_LATENCY-1];
  assign sum_sel = final_tag_sel[3*ADD_LATENCY-1 -: 3];

endmodule
