// Load unit: takes load stream beats and writes them word by word to their target.
module bse_curve_load (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_start,
  input  logic         load_abort,
  input  logic [1:0]   cfg_target,
  input  logic [1:0]   cfg_tile,
  input  logic [9:0]   cfg_addr,
  input  logic [7:0]   cfg_beats,
  input  logic         ld_valid,
  input  logic [255:0] ld_data,
  output logic         ld_ready,
  output logic         active,
  output logic         word_valid,
  output logic [1:0]   word_target,
  output logic [1:0]   word_tile,
  output logic [9:0]   word_addr,
  output logic [127:0] word_wide,
  output logic [63:0]  word_narrow
);

  // LOAD STATE
  logic [1:0] target;
  logic [1:0] tile;
  logic [9:0] addr;
  logic [8:0] beats_left;                    // beats still to be taken
  logic       stop;
  logic       full;                          // beat register holds words to write
  logic [1:0] word;
  logic [1:0] last_word;

  assign last_word = (target == 2'd0) ? 2'd1 : 2'd3;

  // NEXT STATE
  logic       accept;
  logic       full_next;
  logic [1:0] word_next;
  logic [8:0] beats_left_next;
  logic       stop_next;
  logic       active_next;
  logic       ready_next;

  assign accept = ld_valid && ld_ready;
  assign full_next = accept || (full && (word != last_word));
  assign word_next = accept ? 2'd0 : word + {1'b0, full};
  assign beats_left_next = beats_left - {8'd0, accept};
  assign stop_next = stop || load_abort;

  always_comb begin
    if (load_start) begin
      active_next = 1'b1;
    end else if (!full_next && ((beats_left_next == 9'd0) || stop_next)) begin
      active_next = 1'b0;
    end else begin
      active_next = active;
    end
  end

  // A beat can be taken in the cycle in which the last word of the previous beat is written.
  assign ready_next = active_next && !load_start && !stop_next && (beats_left_next != 9'd0)
                   && (!full_next || (word_next == last_word));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      ld_ready <= 1'b0;
      target <= 2'd0;
      tile <= 2'd0;
      addr <= 10'd0;
      beats_left <= 9'd0;
      stop <= 1'b0;
      full <= 1'b0;
      word <= 2'd0;
    end else begin
      active <= active_next;
      ld_ready <= ready_next;
      full <= full_next;
      word <= word_next;
      if (load_start) begin
        target <= cfg_target;
        tile <= cfg_tile;
        addr <= cfg_addr;
        beats_left <= {1'b0, cfg_beats} + 9'd1;
        stop <= 1'b0;
      end else begin
        beats_left <= beats_left_next;
        stop <= stop_next;
        if (full) begin
          addr <= addr + 10'd1;
        end
      end
    end
  end

  // BEAT REGISTER
  logic         gated_clk;
  logic [255:0] beat;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    beat <= ld_data;
  end

  // WORD SELECT
  assign word_valid = full;
  assign word_target = target;
  assign word_tile = tile;
  assign word_addr = addr;
  assign word_wide = word[0] ? beat[255:128] : beat[127:0];
  assign word_narrow = beat[64 * word +: 64];

endmodule
