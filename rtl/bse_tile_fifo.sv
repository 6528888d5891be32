// Result FIFO that takes up to two messages a cycle and releases one.
module bse_tile_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_write,
  input  logic [64:0] first_data,
  input  logic        second_write,
  input  logic [64:0] second_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [64:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_q;
  logic [POINTER_WIDTH-1:0] read_q;
  logic [POINTER_WIDTH:0]   count_q;
  logic [64:0]              entries [DEPTH];

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + POINTER_WIDTH'(1);
  endfunction

  // WRITE
  // With both ports active the first message goes to the write pointer and the second
  // behind it, otherwise the single message goes to the write pointer.
  logic [POINTER_WIDTH-1:0] second_index;

  assign second_index = first_write ? advance(write_q) : write_q;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic take_first;
    logic take_second;
    logic entry_clk;

    assign take_first = first_write && (write_q == POINTER_WIDTH'(entry));
    assign take_second = second_write && (second_index == POINTER_WIDTH'(entry));

    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_first || take_second || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [64:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= take_second ? second_data : first_data;
    end

    assign entries[entry] = entry_q;
  end

  // POINTERS
  logic [1:0] writes;

  assign writes = 2'(first_write) + 2'(second_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      if (writes == 2'd2) begin
        write_q <= advance(advance(write_q));
      end else if (writes == 2'd1) begin
        write_q <= advance(write_q);
      end
      if (pop) begin
        read_q <= advance(read_q);
      end
      count_q <= count_q + (POINTER_WIDTH + 1)'(writes) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // READ
  assign head_valid = count_q != '0;
  assign head_data = entries[read_q];

endmodule
