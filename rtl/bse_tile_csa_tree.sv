// Carry-save reduction of a set of operands to a sum and a carry vector.
module bse_tile_csa_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] operands [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int reduce_count(int count);
    return (count / 3) * 2 + (count % 3);
  endfunction

  function automatic int count_at(int level);
    int count;
    count = COUNT;
    for (int step = 0; step < level; step++) begin
      count = reduce_count(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = COUNT;
    levels = 0;
    while (count > 2) begin
      count = reduce_count(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 COMPRESSOR LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = count_at(level);

    logic [WIDTH-1:0] rows [INPUTS];

    if (level == 0) begin : g_operands
      assign rows = operands;
    end else begin : g_compress
      localparam int GROUPS = count_at(level - 1) / 3;
      localparam int PASSED = count_at(level - 1) - 3 * GROUPS;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].rows[3*group];
        assign b = g_level[level-1].rows[3*group+1];
        assign c = g_level[level-1].rows[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign rows[2*group] = a ^ b ^ c;
        assign rows[2*group+1] = {majority, 1'b0};
      end

      for (genvar row = 0; row < PASSED; row++) begin : g_pass
        assign rows[2*GROUPS+row] = g_level[level-1].rows[3*GROUPS+row];
      end
    end
  end

  // OUTPUT PAIR
  assign sum = g_level[LEVELS].rows[0];
  if (COUNT > 1) begin : g_carry
    assign carry = g_level[LEVELS].rows[1];
  end else begin : g_single
    assign carry = '0;
  end

endmodule
