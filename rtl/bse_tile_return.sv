// Return port sender, two beats a message against the credits from the curve.
module bse_tile_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic [64:0] head_data,
  output logic        pop,
  input  logic        rt_credit,
  output logic        rt_valid,
  output logic        rt_last,
  output logic [31:0] rt_data
);

  localparam logic [2:0] CREDITS = 3'd4;

  logic       credit_q;
  logic [2:0] credits_q;
  logic       second_beat_q;
  logic       send;

  assign send = !second_beat_q && head_valid && (credits_q != 3'd0);
  assign pop = second_beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= CREDITS;
      second_beat_q <= 1'b0;
      rt_valid <= 1'b0;
      rt_last <= 1'b0;
      rt_data <= 32'd0;
    end else begin
      credit_q <= rt_credit;
      credits_q <= credits_q - 3'(send) + 3'(credit_q);
      second_beat_q <= send;
      rt_valid <= send || second_beat_q;
      rt_last <= head_data[64] && (send || second_beat_q);
      if (second_beat_q) begin
        rt_data <= head_data[31:0];
      end else if (send) begin
        rt_data <= head_data[63:32];
      end else begin
        rt_data <= 32'd0;
      end
    end
  end

endmodule
