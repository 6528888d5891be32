// AHB-Lite register slave whose reset cuts the second ERROR cycle, a fault for the reset bypass simulation.
module bse_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // synchronized core status
  input  logic        core_ready,
  input  logic        core_running,
  input  logic        core_loading,
  input  logic        core_aborting,
  input  logic [16:0] core_errors,
  input  logic [8:0]  core_done,
  input  logic        pending,

  // command and configuration
  output logic        command_open,
  output logic [1:0]  command_op,
  output logic [7:0]  run_first,
  output logic [7:0]  run_count,
  output logic [1:0]  load_target,
  output logic [1:0]  load_tile,
  output logic [9:0]  load_addr,
  output logic [7:0]  load_beats,
  output logic [43:0] tcount
);

  localparam logic [3:0]  REG_ID      = 4'd0;
  localparam logic [3:0]  REG_CTRL    = 4'd1;
  localparam logic [3:0]  REG_RUN     = 4'd2;
  localparam logic [3:0]  REG_LOAD    = 4'd3;
  localparam logic [3:0]  REG_STATUS  = 4'd8;
  localparam logic [3:0]  REG_ERRORS  = 4'd9;
  localparam logic [3:0]  REG_DONE    = 4'd10;
  localparam logic [31:0] ID_VALUE    = 32'h4253_4531;
  localparam logic [10:0] TCOUNT_MAX  = 11'd1024;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } response_t;

  response_t        state;
  logic [3:0][10:0] tcount_words;

  // Bits that the register map does not use
  logic unused_bus_bits;

  assign unused_bus_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:24]};

  // ADDRESS PHASE
  logic       address_valid;
  logic [3:0] address_index;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_error;

  assign address_valid = ahb_hsel && ahb_htrans[1];
  assign address_index = ahb_haddr[5:2];
  assign address_mapped = (ahb_haddr[11:6] == 6'd0) && (address_index <= REG_DONE);
  assign address_read_only = (address_index == REG_ID) || (address_index >= REG_STATUS);
  assign address_error = (ahb_hsize != 3'd2) || !address_mapped || (ahb_hwrite && address_read_only);

  // The data-phase record has no reset, so an access that the bus accepts
  // while the slave is held in reset is still known after release. A data
  // phase that overlaps the reset in any cycle is marked and ends with ERROR.
  logic       data_valid;
  logic       data_write;
  logic [3:0] data_index;
  logic       data_error;
  logic       data_in_reset;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_valid <= address_valid;
      data_write <= ahb_hwrite;
      data_index <= address_index;
      data_error <= address_error;
      data_in_reset <= !rst_n;
    end else if (!rst_n) begin
      data_in_reset <= 1'b1;
    end
  end

  // WRITE CHECKS
  logic       data_fault;
  logic       write_first;
  logic       write_evaluate;
  logic       write_is_ctrl;
  logic       write_is_tcount;
  logic [3:0] ctrl_bits;
  logic       ctrl_any;
  logic       ctrl_several;
  logic       write_rejected;
  logic       write_now;

  assign data_fault = data_valid && (data_error || data_in_reset);
  assign write_first = (state == IDLE) && data_valid && !data_fault && data_write;
  assign write_evaluate = write_first || (state == WRITE);

  assign write_is_ctrl = data_index == REG_CTRL;
  assign write_is_tcount = data_index[3:2] == 2'b01;
  assign ctrl_bits = ahb_hwdata[3:0];
  assign ctrl_any = ctrl_bits != 4'd0;
  assign ctrl_several = (ctrl_bits & (ctrl_bits - 4'd1)) != 4'd0;

  assign write_rejected = (write_is_ctrl && ctrl_several)
                       || (write_is_ctrl && ctrl_any && !core_ready)
                       || (write_is_tcount && ahb_hwdata[10:0] > TCOUNT_MAX);

  assign write_now = write_evaluate && !pending && !write_rejected;

  // RESPONSE
  // Every write takes at least one wait state. The write checks depend on
  // hwdata, which arrives in the data phase, and an ERROR must show in the
  // first cycle of the response, so the checks are registered first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (data_fault) begin
            state <= ERROR_SECOND;
          end else if (write_first && pending) begin
            state <= WRITE;
          end else if (write_first && write_rejected) begin
            state <= ERROR_FIRST;
          end else if (write_first) begin
            state <= DONE;
          end
        end
        WRITE: begin
          if (pending) begin
            state <= WRITE;
          end else if (write_rejected) begin
            state <= ERROR_FIRST;
          end else begin
            state <= DONE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic error_first;   // first ERROR cycle on the bus
  logic error_second;  // second ERROR cycle on the bus

  assign error_first = rst_n && ((state == ERROR_FIRST) || ((state == IDLE) && data_fault));

  // The second ERROR cycle has no reset, so that a response whose first cycle
  // ends on the edge at which the reset acts still ends with its second. Its
  // input is low in reset, so it clears on the next edge.
  always_ff @(posedge clk) begin
    error_second <= error_first;
  end

  // The reset cuts the second ERROR cycle
  assign ahb_hreadyout = rst_n
                      && (error_second
                       || (state == DONE)
                       || ((state == IDLE) && !data_fault && !write_first));

  assign ahb_hresp = rst_n && (error_first || error_second);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_first <= '0;
      run_count <= '0;
      load_target <= '0;
      load_tile <= '0;
      load_addr <= '0;
      load_beats <= '0;
      tcount_words <= '0;
    end else if (write_now) begin
      case (data_index)
        REG_RUN: begin
          run_first <= ahb_hwdata[7:0];
          run_count <= ahb_hwdata[15:8];
        end
        REG_LOAD: begin
          load_target <= ahb_hwdata[1:0];
          load_tile <= ahb_hwdata[3:2];
          load_addr <= ahb_hwdata[13:4];
          load_beats <= ahb_hwdata[23:16];
        end
        4'd4, 4'd5, 4'd6, 4'd7: begin
          tcount_words[data_index[1:0]] <= ahb_hwdata[10:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign tcount = tcount_words;

  // COMMAND
  assign command_open = write_now && write_is_ctrl && ctrl_any;

  always_comb begin
    case (ctrl_bits)
      4'b0010: command_op = 2'd1;
      4'b0100: command_op = 2'd2;
      4'b1000: command_op = 2'd3;
      default: command_op = 2'd0;
    endcase
  end

  // READ DATA
  logic busy;

  assign busy = pending || core_running || core_loading || core_aborting;

  always_comb begin
    ahb_hrdata = '0;
    case (data_index)
      REG_ID: ahb_hrdata = ID_VALUE;
      REG_RUN: ahb_hrdata[15:0] = {run_count, run_first};
      REG_LOAD: ahb_hrdata[23:0] = {load_beats, 2'b00, load_addr, load_tile, load_target};
      4'd4, 4'd5, 4'd6, 4'd7: ahb_hrdata[10:0] = tcount_words[data_index[1:0]];
      REG_STATUS: ahb_hrdata[5:0] = {pending, core_aborting, core_loading, core_running, busy, core_ready};
      REG_ERRORS: ahb_hrdata[16:0] = core_errors;
      REG_DONE: ahb_hrdata[8:0] = core_done;
      default: ahb_hrdata = '0;
    endcase
  end

endmodule
