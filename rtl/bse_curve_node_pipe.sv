// Node pipe: shifts the base log discount factors of one scenario and forms the node pairs.
module bse_curve_node_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         scenario_read,
  input  logic [7:0]   scenario,
  input  logic [127:0] scenario_word,
  input  logic         node_issue,
  input  logic         node_commit,
  input  logic [5:0]   node_index,
  input  logic [63:0]  node_word,
  output logic         busy,
  output logic         out_valid,
  output logic [1:0]   out_kind,
  output logic [9:0]   out_addr,
  output logic [63:0]  out_data
);

  // VALID BITS
  // Valid bits stay on the free-running clock so that a flush always acts.
  logic read_scenario;                       // scenario word on the SRAM output
  logic read_valid;                          // node word on the SRAM output
  logic word_valid;
  logic diff_valid;
  logic part_valid;
  logic shift_valid;
  logic prod_valid;
  logic log_valid;
  logic pair_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read_scenario <= 1'b0;
      read_valid <= 1'b0;
      word_valid <= 1'b0;
      diff_valid <= 1'b0;
      part_valid <= 1'b0;
      shift_valid <= 1'b0;
      prod_valid <= 1'b0;
      log_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      read_scenario <= scenario_read;
      read_valid <= node_issue;
      word_valid <= read_valid;
      diff_valid <= word_valid;
      part_valid <= diff_valid;
      shift_valid <= part_valid;
      prod_valid <= shift_valid;
      log_valid <= prod_valid;
      pair_valid <= log_valid;
    end
  end

  assign busy = read_scenario || read_valid || word_valid || diff_valid || part_valid
             || shift_valid || prod_valid || log_valid || pair_valid;

  // CLOCK GATE
  logic gated_clk;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (scenario_read || node_issue || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SCENARIO REGISTERS
  logic [15:0] shift [8];
  logic [7:0]  burst_scenario;

  always_ff @(posedge gated_clk) begin
    if (read_scenario) begin
      for (int k = 0; k < 8; k++) begin
        shift[k] <= scenario_word[16 * k +: 16];
      end
      burst_scenario <= scenario;
    end
  end

  // STAGE 0: SRAM READ
  logic       read_commit;
  logic [5:0] read_index;

  always_ff @(posedge gated_clk) begin
    read_commit <= node_commit;
    read_index <= node_index;
  end

  // STAGE 1: NODE WORD
  logic        word_commit;
  logic [5:0]  word_index;
  logic [63:0] word;

  always_ff @(posedge gated_clk) begin
    word_commit <= read_commit;
    word_index <= read_index;
    word <= node_word;
  end

  // STAGE 2: KEY RATE DIFFERENCE
  logic [2:0]         key;
  logic [2:0]         key_next;
  logic signed [15:0] low_shift;
  logic signed [15:0] high_shift;

  assign key = word[15:13];
  assign key_next = (key == 3'd7) ? 3'd7 : key + 3'd1;
  assign low_shift = shift[key];
  assign high_shift = shift[key_next];

  logic               diff_commit;
  logic [5:0]         diff_index;
  logic signed [16:0] diff;
  logic signed [15:0] diff_low;
  logic [12:0]        diff_weight;
  logic [15:0]        diff_time;
  logic [31:0]        diff_base;

  always_ff @(posedge gated_clk) begin
    diff_commit <= word_commit;
    diff_index <= word_index;
    diff <= 17'(high_shift) - 17'(low_shift);
    diff_low <= low_shift;
    diff_weight <= word[12:0];
    diff_time <= word[31:16];
    diff_base <= word[63:32];
  end

  // STAGE 3: WEIGHT PRODUCTS
  // The 17x13 product is split into three narrow products, summed in the next stage.
  logic               part_commit;
  logic [5:0]         part_index;
  logic signed [22:0] part_low;
  logic signed [22:0] part_mid;
  logic signed [20:0] part_high;
  logic signed [15:0] part_shift;
  logic [15:0]        part_time;
  logic [31:0]        part_base;

  always_ff @(posedge gated_clk) begin
    part_commit <= diff_commit;
    part_index <= diff_index;
    part_low <= diff * $signed({1'b0, diff_weight[4:0]});
    part_mid <= diff * $signed({1'b0, diff_weight[9:5]});
    part_high <= diff * $signed({1'b0, diff_weight[12:10]});
    part_shift <= diff_low;
    part_time <= diff_time;
    part_base <= diff_base;
  end

  // STAGE 4: NODE SHIFT
  logic signed [29:0] weighted;
  logic signed [16:0] interpolated;

  assign weighted = 30'(part_low) + (30'(part_mid) <<< 5) + (30'(part_high) <<< 10);
  assign interpolated = 17'(weighted >>> 13);

  logic               shift_commit;
  logic [5:0]         shift_index;
  logic signed [16:0] node_shift;
  logic [15:0]        shift_time;
  logic [31:0]        shift_base;

  always_ff @(posedge gated_clk) begin
    shift_commit <= part_commit;
    shift_index <= part_index;
    node_shift <= 17'(part_shift) + interpolated;
    shift_time <= part_time;
    shift_base <= part_base;
  end

  // STAGE 5: TIME PRODUCTS
  // The 17x16 product is split the same way, at t bits 6 and 11.
  logic               prod_commit;
  logic [5:0]         prod_index;
  logic signed [23:0] prod_low;
  logic signed [22:0] prod_mid;
  logic signed [22:0] prod_high;
  logic [31:0]        prod_base;

  always_ff @(posedge gated_clk) begin
    prod_commit <= shift_commit;
    prod_index <= shift_index;
    prod_low <= node_shift * $signed({1'b0, shift_time[5:0]});
    prod_mid <= node_shift * $signed({1'b0, shift_time[10:6]});
    prod_high <= node_shift * $signed({1'b0, shift_time[15:11]});
    prod_base <= shift_base;
  end

  // STAGE 6: SHIFTED LOG DISCOUNT FACTOR
  // (snode * t) >> 6 equals prod_mid + 32 * prod_high + (prod_low >> 6), exactly,
  // because the two upper products are whole multiples of 64.
  logic signed [31:0] mid_term;
  logic signed [31:0] high_term;
  logic signed [31:0] low_term;

  assign mid_term = 32'(prod_mid);
  assign high_term = 32'(prod_high) <<< 5;
  assign low_term = 32'(prod_low >>> 6);

  logic        log_commit;
  logic [5:0]  log_index;
  logic [31:0] log_value;

  always_ff @(posedge gated_clk) begin
    log_commit <= prod_commit;
    log_index <= prod_index;
    log_value <= prod_base - mid_term - high_term - low_term;
  end

  // STAGE 7: NODE PAIR
  // Nodes leave the pipe back to back, so the log stage holds node i+1 while
  // the pair stage holds node i. Node 63 gets a zero step.
  logic        pair_commit;
  logic [5:0]  pair_index;
  logic [31:0] pair_value;

  always_ff @(posedge gated_clk) begin
    pair_commit <= log_commit;
    pair_index <= log_index;
    pair_value <= log_value;
  end

  logic [31:0] step;

  assign step = (pair_index == 6'd63) ? 32'd0 : log_value - pair_value;

  // OUTPUT WORD
  assign out_valid = pair_valid;
  assign out_kind = pair_commit ? 2'd2 : 2'd0;
  assign out_addr = pair_commit ? 10'd0 : {3'd0, burst_scenario[0], pair_index};
  assign out_data = pair_commit ? {56'd0, burst_scenario} : {pair_value, step};

endmodule
