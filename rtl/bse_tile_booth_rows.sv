// Partial product rows of a radix-4 Booth multiply, one row a digit.
module bse_tile_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 32,
  parameter int DIGITS = 9,
  parameter int WIDTH = 48
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]                    one,
  input  logic [DIGITS-1:0]                    two,
  input  logic [DIGITS-1:0]                    negative,
  output logic [WIDTH-1:0]                     rows [DIGITS]
);

  logic signed [WIDTH-1:0] single;
  logic signed [WIDTH-1:0] double;

  assign single = WIDTH'(multiplicand);
  assign double = WIDTH'(multiplicand) <<< 1;

  // A negative digit takes the inverted row here, and its +1 is placed in the
  // empty low bits of the next row. The encoder keeps the last digit positive.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_row
    logic [WIDTH-1:0] magnitude;
    logic [WIDTH-1:0] signed_row;

    assign magnitude = ({WIDTH{one[digit]}} & single) | ({WIDTH{two[digit]}} & double);
    assign signed_row = magnitude ^ {WIDTH{negative[digit]}};

    if (digit == 0) begin : g_first
      assign rows[digit] = signed_row;
    end else begin : g_next
      logic [WIDTH-1:0] shifted;

      assign shifted = signed_row << (2 * digit);
      assign rows[digit] = shifted | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

endmodule
