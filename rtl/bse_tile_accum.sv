// Bond slot table, one-cycle accumulate and the sticky error flags.
module bse_tile_accum #(
  parameter int SLOTS = 16
) (
  input  logic               clk,
  input  logic               pipe_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear_slots,
  input  logic               clear_flags,
  input  logic               clear_epoch,
  input  logic               lookup_valid,
  input  logic               lookup_cashflow,
  input  logic               lookup_end,
  input  logic               lookup_abort,
  input  logic [7:0]         lookup_scenario,
  input  logic [7:0]         lookup_tag,
  input  logic               lookup_first,
  input  logic               lookup_last,
  input  logic signed [37:0] value,
  output logic               busy,
  output logic               release_drop,
  output logic               result_write,
  output logic [63:0]        result_data,
  output logic               marker_write,
  output logic [63:0]        marker_data
);

  // ACCUMULATE STAGE REGISTERS
  logic             valid_q;
  logic             write_q;
  logic             open_q;
  logic             close_q;
  logic             drop_last_q;
  logic             end_q;
  logic             abort_q;
  logic             overflow_q;
  logic             unopened_q;
  logic             reopened_q;
  logic [SLOTS-1:0] slot_q;
  logic             forward_q;
  logic [47:0]      base_q;
  logic [7:0]       scenario_q;
  logic [7:0]       tag_q;

  // SLOT TABLE
  logic [SLOTS-1:0] slot_valid_q;
  logic [7:0]       slot_tag_q [SLOTS];
  logic [3:0]       flags_q;
  logic             epoch_q;                 // epoch of the last clear taken

  // ACCUMULATE
  logic        write;
  logic        open;
  logic        close;
  logic [47:0] operand;
  logic [47:0] sum;
  logic [47:0] sum_q;

  assign write = valid_q && write_q;
  assign open = write && open_q;
  assign close = write && close_q;
  assign operand = forward_q ? sum_q : base_q;

  // Carry select on the upper half keeps the loop through sum_q to a 24-bit add and a mux.
  logic [24:0] sum_low;
  logic [23:0] value_high;
  logic [23:0] sum_high;
  logic [23:0] sum_high_carry;

  assign sum_low = {1'b0, operand[23:0]} + {1'b0, value[23:0]};
  assign value_high = {{10{value[37]}}, value[37:24]};
  assign sum_high = operand[47:24] + value_high;
  assign sum_high_carry = operand[47:24] + value_high + 24'd1;
  assign sum = {sum_low[24] ? sum_high_carry : sum_high, sum_low[23:0]};

  always_ff @(posedge pipe_clk) begin
    sum_q <= sum;
  end

  // WRITE-BACK
  // The slot sums are written from sum_q one cycle after the add, so the adder only drives
  // sum_q. A lookup that hits the slot being written back takes sum_q instead of the slot.
  logic             write_back_q;
  logic [SLOTS-1:0] write_back_slot_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      write_back_q <= 1'b0;
    end else begin
      write_back_q <= write;
    end
    write_back_slot_q <= slot_q;
  end

  logic [47:0]      read_part [SLOTS];
  logic [SLOTS-1:0] read_slots;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [47:0] slot_sum_q;

    bse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_back_q && write_back_slot_q[slot]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_sum_q <= sum_q;
    end

    assign read_part[slot] = {48{read_slots[slot]}} & slot_sum_q;
  end

  // SLOT STATE UPDATE
  logic [SLOTS-1:0] valid_after;
  logic [SLOTS-1:0] valid_next;
  logic             clear_all;
  logic             left_open;
  logic [3:0]       flags_next;
  logic             epoch_next;

  assign valid_after = (slot_valid_q | ({SLOTS{open}} & slot_q)) & ~({SLOTS{close}} & slot_q);
  assign clear_all = (valid_q && (end_q || abort_q)) || clear_slots;
  assign valid_next = clear_all ? '0 : valid_after;
  assign left_open = valid_q && end_q && (|valid_after);
  assign flags_next = (clear_flags ? 4'd0 : flags_q)
                      | {valid_q && reopened_q, left_open, valid_q && unopened_q, valid_q && overflow_q};
  assign epoch_next = clear_flags ? clear_epoch : epoch_q;
  assign release_drop = valid_q && drop_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      flags_q <= 4'd0;
      epoch_q <= 1'b0;
    end else begin
      slot_valid_q <= valid_next;
      flags_q <= flags_next;
      epoch_q <= epoch_next;
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tag
    always_ff @(posedge clk) begin
      if (open && slot_q[slot]) begin
        slot_tag_q[slot] <= tag_q;
      end
    end
  end

  // LOOKUP
  // The accumulate stage may open, close or clear slots in this cycle, so the lookup
  // compares against the slot state that it leaves. A slot closing now is free here,
  // which lets the same tag open again right behind it.
  logic             same_tag;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] hit_slots;
  logic [SLOTS-1:0] free_slots;
  logic [SLOTS-1:0] free_pick;
  logic             hit;
  logic             any_free;
  logic             cashflow;
  logic [SLOTS-1:0] written_back;
  logic [SLOTS-1:0] readable;
  logic             read_written_back;
  logic [47:0]      base;

  assign same_tag = tag_q == lookup_tag;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_match
    assign match[slot] = (open && slot_q[slot]) ? same_tag : (slot_tag_q[slot] == lookup_tag);
  end

  assign hit_slots = valid_next & match;
  assign free_slots = ~valid_next;
  assign free_pick = free_slots & (~free_slots + SLOTS'(1));
  assign hit = |hit_slots;
  assign any_free = |free_slots;
  assign cashflow = lookup_valid && lookup_cashflow;

  // The base of a join is read in the same AND-OR tree from the hit slot, or from sum_q
  // when that slot is being written back. A first cashflow reads nothing and starts at zero.
  assign written_back = {SLOTS{write_back_q}} & write_back_slot_q;
  assign readable = valid_next & ~written_back & {SLOTS{!lookup_first}};
  assign read_slots = readable & match;
  assign read_written_back = !lookup_first && (|(valid_next & written_back & match));

  always_comb begin
    base = {48{read_written_back}} & sum_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      base = base | read_part[slot];
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      open_q <= 1'b0;
      close_q <= 1'b0;
      drop_last_q <= 1'b0;
      end_q <= 1'b0;
      abort_q <= 1'b0;
      overflow_q <= 1'b0;
      unopened_q <= 1'b0;
      reopened_q <= 1'b0;
    end else begin
      valid_q <= lookup_valid;
      write_q <= cashflow && (hit || (lookup_first && any_free));
      open_q <= lookup_first;
      close_q <= lookup_last;
      drop_last_q <= cashflow && lookup_last && !hit && !(lookup_first && any_free);
      end_q <= lookup_end;
      abort_q <= lookup_abort;
      overflow_q <= cashflow && lookup_first && !hit && !any_free;
      unopened_q <= cashflow && !lookup_first && !hit;
      reopened_q <= cashflow && lookup_first && hit;
    end
    slot_q <= hit ? hit_slots : free_pick;
    forward_q <= !lookup_first && write && (|(hit_slots & slot_q));
    base_q <= base;
    scenario_q <= lookup_scenario;
    tag_q <= lookup_tag;
  end

  // MESSAGE REGISTERS
  // A marker carries the epoch of the clear that its flags follow, so the curve can
  // drop flags that were formed before a later clear reached this tile.
  logic       result_write_q;
  logic       marker_write_q;
  logic [7:0] message_scenario_q;
  logic [7:0] message_tag_q;
  logic       message_abort_q;
  logic [3:0] message_flags_q;
  logic       message_epoch_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      result_write_q <= 1'b0;
      marker_write_q <= 1'b0;
    end else begin
      result_write_q <= close;
      marker_write_q <= valid_q && (end_q || abort_q);
    end
    message_scenario_q <= scenario_q;
    message_tag_q <= tag_q;
    message_abort_q <= abort_q;
    message_flags_q <= flags_next;
    message_epoch_q <= epoch_next;
  end

  assign result_write = result_write_q;
  assign result_data = {message_scenario_q, message_tag_q, sum_q};
  assign marker_write = marker_write_q;
  assign marker_data = {message_scenario_q, 7'd0, message_abort_q, 11'd0, message_epoch_q, message_flags_q, 32'd0};
  assign busy = valid_q || write_back_q || result_write_q || marker_write_q;

endmodule
