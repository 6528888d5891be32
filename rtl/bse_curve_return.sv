// Return input buffer of one tile, four messages with one credit each.
module bse_curve_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rt_valid,
  input  logic        rt_last,
  input  logic [31:0] rt_data,
  output logic        rt_credit,
  output logic        head_valid,
  output logic        head_last,
  output logic [63:0] head_data,
  input  logic        pop
);

  // STORAGE
  logic [63:0] entry_data [4];
  logic [3:0]  entry_last;
  logic [1:0]  write_ptr;
  logic [1:0]  read_ptr;
  logic [2:0]  count;
  logic        beat;                        // 1 after beat 0 of a message

  // BEAT FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 1'b0;
      write_ptr <= 2'd0;
    end else if (rt_valid) begin
      beat <= !beat;
      if (beat) begin
        write_ptr <= write_ptr + 2'd1;
      end
    end
  end

  // Entries carry no reset because head_valid masks them.
  always_ff @(posedge clk) begin
    if (rt_valid) begin
      if (beat) begin
        entry_data[write_ptr][31:0] <= rt_data;
      end else begin
        entry_data[write_ptr][63:32] <= rt_data;
        entry_last[write_ptr] <= rt_last;
      end
    end
  end

  // OCCUPANCY AND CREDIT
  logic complete;

  assign complete = rt_valid && beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      read_ptr <= 2'd0;
      rt_credit <= 1'b0;
    end else begin
      count <= count + {2'd0, complete} - {2'd0, pop};
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      rt_credit <= pop;
    end
  end

  assign head_valid = count != 3'd0;
  assign head_last = entry_last[read_ptr];
  assign head_data = entry_data[read_ptr];

endmodule
