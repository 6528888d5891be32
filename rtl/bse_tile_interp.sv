// Log discount factor interpolation between two curve nodes.
module bse_tile_interp (
  input  logic               clk,
  input  logic signed [31:0] log_df,
  input  logic signed [31:0] step,
  input  logic [8:0]         offset_one,
  input  logic [8:0]         offset_two,
  input  logic [8:0]         offset_negative,
  output logic signed [31:0] x
);

  // PARTIAL PRODUCTS
  logic [47:0] booth_rows [9];
  logic [47:0] rows [10];
  logic [47:0] sum;
  logic [47:0] carry;
  logic [47:0] sum_q;
  logic [47:0] carry_q;

  bse_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (32),
    .DIGITS             (9),
    .WIDTH              (48)
  ) u_rows (
    .multiplicand (step),
    .one          (offset_one),
    .two          (offset_two),
    .negative     (offset_negative),
    .rows         (booth_rows)
  );

  for (genvar row = 0; row < 9; row++) begin : g_row
    assign rows[row] = booth_rows[row];
  end

  assign rows[9] = {log_df, 16'd0};

  bse_tile_csa_tree #(
    .COUNT (10),
    .WIDTH (48)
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
  logic [47:0] total;
  // verilator lint_on UNUSEDSIGNAL

  assign total = sum_q + carry_q;

  always_ff @(posedge clk) begin
    x <= total[47:16];
  end

endmodule
