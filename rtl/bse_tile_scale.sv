// Cashflow value from the discount factor and the amount.
module bse_tile_scale (
  input  logic               clk,
  input  logic [12:0]        df_one,
  input  logic [12:0]        df_two,
  input  logic [12:0]        df_negative,
  input  logic signed [31:0] amount,
  output logic signed [37:0] value
);

  // PARTIAL PRODUCTS
  logic [55:0] rows [13];
  logic [55:0] sum;
  logic [55:0] carry;
  logic [55:0] sum_q;
  logic [55:0] carry_q;

  bse_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (32),
    .DIGITS             (13),
    .WIDTH              (56)
  ) u_rows (
    .multiplicand (amount),
    .one          (df_one),
    .two          (df_two),
    .negative     (df_negative),
    .rows         (rows)
  );

  bse_tile_csa_tree #(
    .COUNT (13),
    .WIDTH (56)
  ) u_tree (
    .operands (rows),
    .sum      (sum),
    .carry    (carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // FINAL ADD
  // verilator lint_off UNUSEDSIGNAL
  logic [55:0] total;
  // verilator lint_on UNUSEDSIGNAL

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    value <= total[55:18];
  end

endmodule
