// Broadcast port registers and decode of the broadcast words for one tile.
module bse_tile_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  tile_id,
  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [1:0]  bc_tile,
  input  logic [9:0]  bc_addr,
  input  logic [63:0] bc_data,
  output logic        table_write,
  output logic [6:0]  table_addr,
  output logic [63:0] table_data,
  output logic        bank_write,
  output logic [9:0]  bank_index,
  output logic [63:0] bank_data,
  output logic        commit,
  output logic [7:0]  commit_scenario,
  output logic        start,
  output logic        abort,
  output logic        clear,
  output logic        clear_epoch,
  output logic [10:0] count
);

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_CASHFLOW = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam logic [1:0] KIND_CONFIG = 2'd3;

  // PORT REGISTERS
  logic        valid_q;
  logic [1:0]  kind_q;
  logic [1:0]  tile_q;
  logic [9:0]  addr_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= bc_valid;
    end
    kind_q <= bc_kind;
    tile_q <= bc_tile;
    addr_q <= bc_addr;
    data_q <= bc_data;
  end

  // DECODE
  logic mine;
  logic config_word;

  assign mine = tile_q == tile_id;
  assign commit = valid_q && (kind_q == KIND_COMMIT);
  assign commit_scenario = data_q[7:0];
  assign config_word = valid_q && (kind_q == KIND_CONFIG) && mine;
  assign start = config_word && data_q[16];
  assign abort = config_word && data_q[17];
  assign clear = config_word && data_q[18];
  assign clear_epoch = data_q[19];
  assign count = data_q[10:0];

  // MEMORY WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      table_write <= valid_q && (kind_q == KIND_PAIR);
      bank_write <= valid_q && (kind_q == KIND_CASHFLOW) && mine;
    end
    table_addr <= addr_q[6:0];
    table_data <= data_q;
    bank_index <= addr_q;
    bank_data <= data_q;
  end

endmodule
