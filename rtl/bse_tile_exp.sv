// Discount factor from the log discount factor, with the Booth digits for the scale.
module bse_tile_exp (
  input  logic               clk,
  input  logic signed [31:0] x,
  output logic [12:0]        df_one,
  output logic [12:0]        df_two,
  output logic [12:0]        df_negative
);

  // 2^(k/64) x 2^24, rounded
  function automatic logic [24:0] power(input logic [5:0] k);
    case (k)
      6'd0: power = 25'd16777216;
      6'd1: power = 25'd16959908;
      6'd2: power = 25'd17144589;
      6'd3: power = 25'd17331282;
      6'd4: power = 25'd17520007;
      6'd5: power = 25'd17710787;
      6'd6: power = 25'd17903645;
      6'd7: power = 25'd18098603;
      6'd8: power = 25'd18295684;
      6'd9: power = 25'd18494911;
      6'd10: power = 25'd18696307;
      6'd11: power = 25'd18899897;
      6'd12: power = 25'd19105703;
      6'd13: power = 25'd19313750;
      6'd14: power = 25'd19524063;
      6'd15: power = 25'd19736666;
      6'd16: power = 25'd19951585;
      6'd17: power = 25'd20168843;
      6'd18: power = 25'd20388467;
      6'd19: power = 25'd20610483;
      6'd20: power = 25'd20834917;
      6'd21: power = 25'd21061794;
      6'd22: power = 25'd21291142;
      6'd23: power = 25'd21522987;
      6'd24: power = 25'd21757357;
      6'd25: power = 25'd21994279;
      6'd26: power = 25'd22233781;
      6'd27: power = 25'd22475891;
      6'd28: power = 25'd22720638;
      6'd29: power = 25'd22968049;
      6'd30: power = 25'd23218155;
      6'd31: power = 25'd23470984;
      6'd32: power = 25'd23726566;
      6'd33: power = 25'd23984932;
      6'd34: power = 25'd24246111;
      6'd35: power = 25'd24510133;
      6'd36: power = 25'd24777031;
      6'd37: power = 25'd25046835;
      6'd38: power = 25'd25319578;
      6'd39: power = 25'd25595290;
      6'd40: power = 25'd25874004;
      6'd41: power = 25'd26155754;
      6'd42: power = 25'd26440571;
      6'd43: power = 25'd26728490;
      6'd44: power = 25'd27019544;
      6'd45: power = 25'd27313768;
      6'd46: power = 25'd27611195;
      6'd47: power = 25'd27911861;
      6'd48: power = 25'd28215802;
      6'd49: power = 25'd28523052;
      6'd50: power = 25'd28833647;
      6'd51: power = 25'd29147625;
      6'd52: power = 25'd29465022;
      6'd53: power = 25'd29785875;
      6'd54: power = 25'd30110222;
      6'd55: power = 25'd30438101;
      6'd56: power = 25'd30769550;
      6'd57: power = 25'd31104608;
      6'd58: power = 25'd31443315;
      6'd59: power = 25'd31785710;
      6'd60: power = 25'd32131834;
      6'd61: power = 25'd32481727;
      6'd62: power = 25'd32835430;
      6'd63: power = 25'd33192984;
      default: power = 25'd0;
    endcase
  endfunction

  // Y PARTIAL SUMS
  // Inputs outside [-2^29, 2^24) saturate, so the product only needs 30 bits of x.
  logic              high;
  logic              low;
  logic signed [60:0] xs;

  assign high = ~x[31] & (|x[30:24]);
  assign low = x[31] & ~(x[30] & x[29]);
  assign xs = 61'(signed'(x[29:0]));

  // log2(e) x 2^30 = 1549082005 in signed digits, the +1 of the four negative rows at bit 2
  logic [60:0] y_rows [13];
  logic [60:0] y_sum;
  logic [60:0] y_carry;

  assign y_rows[0] = xs;
  assign y_rows[1] = xs <<< 2;
  assign y_rows[2] = (xs <<< 4) | 61'd4;
  assign y_rows[3] = ~(xs <<< 7);
  assign y_rows[4] = ~(xs <<< 9);
  assign y_rows[5] = xs <<< 13;
  assign y_rows[6] = xs <<< 16;
  assign y_rows[7] = xs <<< 18;
  assign y_rows[8] = xs <<< 20;
  assign y_rows[9] = xs <<< 22;
  assign y_rows[10] = ~(xs <<< 26);
  assign y_rows[11] = ~(xs <<< 29);
  assign y_rows[12] = xs <<< 31;

  bse_tile_csa_tree #(
    .COUNT (13),
    .WIDTH (61)
  ) u_y_tree (
    .operands (y_rows),
    .sum      (y_sum),
    .carry    (y_carry)
  );

  logic [60:0] y_sum_q;
  logic [60:0] y_carry_q;
  logic        high_q;
  logic        low_q;

  always_ff @(posedge clk) begin
    y_sum_q <= y_sum;
    y_carry_q <= y_carry;
    high_q <= high;
    low_q <= low;
  end

  // Y FINAL ADD, LOWER PART
  // Only the fraction r is needed at once, so bits 60:48 are added in the next stage
  // with the carry out of this one.
  // verilator lint_off UNUSEDSIGNAL
  logic [48:0] y_low;
  // verilator lint_on UNUSEDSIGNAL

  assign y_low = {1'b0, y_sum_q[47:0]} + {1'b0, y_carry_q[47:0]};

  logic [12:0] y_high_sum_q;
  logic [12:0] y_high_carry_q;
  logic        y_low_carry_q;
  logic [17:0] r_q;
  logic        high_y_q;
  logic        low_y_q;

  always_ff @(posedge clk) begin
    y_high_sum_q <= y_sum_q[60:48];
    y_high_carry_q <= y_carry_q[60:48];
    y_low_carry_q <= y_low[48];
    r_q <= y_low[47:30];
    high_y_q <= high_q;
    low_y_q <= low_q;
  end

  // Y FINAL ADD, UPPER PART
  // verilator lint_off UNUSEDSIGNAL
  logic [13:0]       y_high;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [6:0] n;
  logic [5:0]        k;

  assign y_high = {y_high_sum_q, 1'b1} + {y_high_carry_q, y_low_carry_q};
  assign n = y_high[13:7];
  assign k = y_high[6:1];

  // U PARTIAL SUMS, RANGE AND TABLE
  // ln(2) x 2^26 >> 5 = 1453635 in signed digits, the +5 of the negative rows at bits 0 and 2
  logic [39:0] r_wide;
  logic [39:0] u_rows [9];
  logic [39:0] u_sum;
  logic [39:0] u_carry;

  assign r_wide = 40'(r_q);
  assign u_rows[0] = ~r_wide;
  assign u_rows[1] = (r_wide << 2) | 40'd1;
  assign u_rows[2] = (r_wide << 6) | 40'd4;
  assign u_rows[3] = ~(r_wide << 9);
  assign u_rows[4] = ~(r_wide << 12);
  assign u_rows[5] = r_wide << 14;
  assign u_rows[6] = ~(r_wide << 17);
  assign u_rows[7] = ~(r_wide << 19);
  assign u_rows[8] = r_wide << 21;

  bse_tile_csa_tree #(
    .COUNT (9),
    .WIDTH (40)
  ) u_u_tree (
    .operands (u_rows),
    .sum      (u_sum),
    .carry    (u_carry)
  );

  logic saturate;
  logic zero;

  assign saturate = high_y_q | (~low_y_q & (n >= 7'sd1));
  assign zero = ~high_y_q & (low_y_q | (n <= -7'sd25));

  logic [39:0] u_sum_q;
  logic [39:0] u_carry_q;
  logic [24:0] power_q;
  logic [4:0]  shift_q;
  logic        saturate_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    u_sum_q <= u_sum;
    u_carry_q <= u_carry;
    power_q <= power(k);
    shift_q <= 5'(-n);
    saturate_q <= saturate;
    zero_q <= zero;
  end

  // U FINAL ADD
  // verilator lint_off UNUSEDSIGNAL
  logic [39:0] u_total;
  // verilator lint_on UNUSEDSIGNAL

  assign u_total = u_sum_q + u_carry_q;

  logic [19:0] u_q;
  logic [24:0] power_u_q;
  logic [4:0]  shift_u_q;
  logic        saturate_u_q;
  logic        zero_u_q;

  always_ff @(posedge clk) begin
    u_q <= u_total[38:19];
    power_u_q <= power_q;
    shift_u_q <= shift_q;
    saturate_u_q <= saturate_q;
    zero_u_q <= zero_q;
  end

  // SQUARE PARTIAL SUMS
  // Row i holds u[i] x (2^2i + 2^(i+1) x u[19:i+1]) and spans bits 2i to i+20, so rows i
  // and i+11 never overlap and share one operand.
  logic [39:0] square_terms [20];
  logic [39:0] square_rows [11];
  logic [39:0] square_sum;
  logic [39:0] square_carry;

  for (genvar i = 0; i < 19; i++) begin : g_square_term
    logic [39:0] upper;

    assign upper = 40'(u_q >> (i + 1));
    assign square_terms[i] = u_q[i] ? ((40'd1 << (2 * i)) | (upper << (2 * i + 2))) : 40'd0;
  end

  assign square_terms[19] = u_q[19] ? (40'd1 << 38) : 40'd0;

  for (genvar i = 0; i < 9; i++) begin : g_square_pair
    assign square_rows[i] = square_terms[i] | square_terms[i+11];
  end

  assign square_rows[9] = square_terms[9];
  assign square_rows[10] = square_terms[10];

  bse_tile_csa_tree #(
    .COUNT (11),
    .WIDTH (40)
  ) u_square_tree (
    .operands (square_rows),
    .sum      (square_sum),
    .carry    (square_carry)
  );

  logic [39:0] square_sum_q;
  logic [39:0] square_carry_q;
  logic [19:0] u_square_q;
  logic [24:0] power_square_q;
  logic [4:0]  shift_square_q;
  logic        saturate_square_q;
  logic        zero_square_q;

  always_ff @(posedge clk) begin
    square_sum_q <= square_sum;
    square_carry_q <= square_carry;
    u_square_q <= u_q;
    power_square_q <= power_u_q;
    shift_square_q <= shift_u_q;
    saturate_square_q <= saturate_u_q;
    zero_square_q <= zero_u_q;
  end

  // V = U + Q
  // The square rows are never negative, so the vectors add up to u^2 exactly and
  // q = (u^2 >> 27) can be taken as the sum of the upper parts plus the carry out of the lower.
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0] low_total;
  // verilator lint_on UNUSEDSIGNAL
  logic        low_carry;
  logic [20:0] v_operands [3];
  logic [20:0] v_sum;
  logic [20:0] v_carry;

  assign low_total = {1'b0, square_sum_q[26:0]} + {1'b0, square_carry_q[26:0]};
  assign low_carry = low_total[27];
  assign v_operands[0] = 21'(u_square_q);
  assign v_operands[1] = 21'(square_sum_q[39:27]);
  assign v_operands[2] = 21'(square_carry_q[39:27]);

  bse_tile_csa_tree #(
    .COUNT (3),
    .WIDTH (21)
  ) u_v_tree (
    .operands (v_operands),
    .sum      (v_sum),
    .carry    (v_carry)
  );

  // Both values of v are recoded, and the late carry out of the lower bits picks one.
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0] v_plain;
  logic [20:0] v_carry_in;
  // verilator lint_on UNUSEDSIGNAL
  logic [10:0] v_plain_one;
  logic [10:0] v_plain_two;
  logic [10:0] v_plain_negative;
  logic [10:0] v_carry_one;
  logic [10:0] v_carry_two;
  logic [10:0] v_carry_negative;

  assign v_plain = v_sum + v_carry;
  assign v_carry_in = v_sum + v_carry + 21'd1;

  bse_tile_booth_encode #(
    .WIDTH (20)
  ) u_v_plain_encode (
    .multiplier (v_plain[19:0]),
    .one        (v_plain_one),
    .two        (v_plain_two),
    .negative   (v_plain_negative)
  );

  bse_tile_booth_encode #(
    .WIDTH (20)
  ) u_v_carry_encode (
    .multiplier (v_carry_in[19:0]),
    .one        (v_carry_one),
    .two        (v_carry_two),
    .negative   (v_carry_negative)
  );

  logic [10:0] v_one;
  logic [10:0] v_two;
  logic [10:0] v_negative;

  assign v_one = low_carry ? v_carry_one : v_plain_one;
  assign v_two = low_carry ? v_carry_two : v_plain_two;
  assign v_negative = low_carry ? v_carry_negative : v_plain_negative;

  logic [10:0] v_one_q;
  logic [10:0] v_two_q;
  logic [10:0] v_negative_q;
  logic [24:0] power_v_q;
  logic [24:0] round_v_q;
  logic [4:0]  shift_v_q;
  logic        saturate_v_q;
  logic        zero_v_q;

  always_ff @(posedge clk) begin
    v_one_q <= v_one;
    v_two_q <= v_two;
    v_negative_q <= v_negative;
    power_v_q <= power_square_q;
    round_v_q <= 25'd1 << shift_square_q;
    shift_v_q <= shift_square_q;
    saturate_v_q <= saturate_square_q;
    zero_v_q <= zero_square_q;
  end

  // M PARTIAL SUMS
  // T x (2^26 + v) + 2^25 + 2^(s+25) summed at once, so m + 2^(s-1) comes out of one add.
  logic [51:0] booth_rows [11];
  logic [51:0] m_rows [13];
  logic [51:0] m_sum;
  logic [51:0] m_carry;

  bse_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (26),
    .DIGITS             (11),
    .WIDTH              (52)
  ) u_m_rows (
    .multiplicand ({1'b0, power_v_q}),
    .one          (v_one_q),
    .two          (v_two_q),
    .negative     (v_negative_q),
    .rows         (booth_rows)
  );

  for (genvar row = 0; row < 11; row++) begin : g_m_row
    assign m_rows[row] = booth_rows[row];
  end

  assign m_rows[11] = {1'b0, power_v_q, 26'h2000000};
  assign m_rows[12] = {1'b0, round_v_q, 26'd0};

  bse_tile_csa_tree #(
    .COUNT (13),
    .WIDTH (52)
  ) u_m_tree (
    .operands (m_rows),
    .sum      (m_sum),
    .carry    (m_carry)
  );

  logic [51:0] m_sum_q;
  logic [51:0] m_carry_q;
  logic [4:0]  shift_m_q;
  logic        saturate_m_q;
  logic        zero_m_q;

  always_ff @(posedge clk) begin
    m_sum_q <= m_sum;
    m_carry_q <= m_carry;
    shift_m_q <= shift_v_q;
    saturate_m_q <= saturate_v_q;
    zero_m_q <= zero_v_q;
  end

  // M FINAL ADD
  // verilator lint_off UNUSEDSIGNAL
  logic [51:0] m_total;
  // verilator lint_on UNUSEDSIGNAL

  assign m_total = m_sum_q + m_carry_q;

  logic [25:0] m_rounded_q;
  logic [4:0]  shift_df_q;
  logic        saturate_df_q;
  logic        zero_df_q;

  always_ff @(posedge clk) begin
    m_rounded_q <= m_total[51:26];
    shift_df_q <= shift_m_q;
    saturate_df_q <= saturate_m_q;
    zero_df_q <= zero_m_q;
  end

  // SHIFT AND CLAMP
  logic [25:0] shifted;
  logic [23:0] df;

  assign shifted = (m_rounded_q >> shift_df_q) >> 1;

  always_comb begin
    if (zero_df_q) begin
      df = 24'd0;
    end else if (saturate_df_q || (shifted[25:24] != 2'd0)) begin
      df = 24'hFFFFFF;
    end else begin
      df = shifted[23:0];
    end
  end

  logic [12:0] df_one_d;
  logic [12:0] df_two_d;
  logic [12:0] df_negative_d;

  bse_tile_booth_encode #(
    .WIDTH (24)
  ) u_df_encode (
    .multiplier (df),
    .one        (df_one_d),
    .two        (df_two_d),
    .negative   (df_negative_d)
  );

  always_ff @(posedge clk) begin
    df_one <= df_one_d;
    df_two <= df_two_d;
    df_negative <= df_negative_d;
  end

endmodule
