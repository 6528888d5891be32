// Radix-4 Booth recoding of an unsigned multiplier.
module bse_tile_booth_encode #(
  parameter int WIDTH = 16,
  parameter int DIGITS = WIDTH / 2 + 1
) (
  input  logic [WIDTH-1:0]  multiplier,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negative
);

  // Zero padding on top keeps the last digit non-negative, so its row never needs the +1.
  logic [2*DIGITS:0] padded;

  assign padded = {{(2 * DIGITS + 1 - WIDTH - 1){1'b0}}, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = padded[2*digit];
    assign middle = padded[2*digit+1];
    assign high = padded[2*digit+2];
    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
  end

endmodule
