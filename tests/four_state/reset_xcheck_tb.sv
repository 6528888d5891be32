`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int READY_LIMIT = 200;        // fab cycles from release to STATUS.ready
  localparam int TAIL_CYCLES = 32;         // fab cycles still judged after the last read
  localparam real WATCHDOG_NS = 2000.0;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] STATUS_ADDR = 12'h020;
  localparam logic [11:0] ERRORS_ADDR = 12'h024;
  localparam logic [11:0] DONE_ADDR = 12'h028;

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  // 889 ps does not halve on the 1 ps grid, so the high phase is 444 ps
  always begin
    #(CORE_PERIOD_NS - 0.444) core_clk = 1'b1;
    #0.444 core_clk = 1'b0;
  end

  always #(FAB_PERIOD_NS / 2) fab_clk = ~fab_clk;

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [255:0] ld_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic         res_last;
  logic [63:0]  res_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  logic data_phase = 1'b0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  bse_top dut (.*);

  // OUTPUT JUDGE
  bit    core_judged = 1'b0;
  bit    fab_judged = 1'b0;
  int    core_checks = 0;
  int    fab_checks = 0;
  int    control_errors = 0;
  int    data_errors = 0;
  string first_control = "";
  string first_data = "";

  function automatic void judge(input string name, input logic unknown, input bit control);
    if (!unknown) begin
      return;
    end
    if (control) begin
      if (control_errors == 0) begin
        first_control = $sformatf("%s at %0.3f ns", name, $realtime);
      end
      control_errors++;
    end else begin
      if (data_errors == 0) begin
        first_data = $sformatf("%s at %0.3f ns", name, $realtime);
      end
      data_errors++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_judged) begin
      core_checks++;
      judge("ld_ready", $isunknown(ld_ready), 1'b1);
      judge("res_valid", $isunknown(res_valid), 1'b1);
      judge("res_last", $isunknown(res_last), 1'b1);
      judge("res_data", $isunknown(res_data), 1'b0);
      judge("scan_out", $isunknown(scan_out), 1'b0);
    end
  end

  always @(negedge fab_clk) begin
    if (fab_judged) begin
      fab_checks++;
      judge("ahb_hreadyout", $isunknown(ahb_hreadyout), 1'b1);
      judge("ahb_hresp", $isunknown(ahb_hresp), 1'b1);
      judge("ahb_hrdata", $isunknown(ahb_hrdata), 1'b0);
    end
  end

  // AHB READ
  // Inputs change on the falling edge and outputs are sampled there, so
  // nothing races the rising edge.
  int  read_errors = 0;
  int  fab_released_at = 0;
  int  fab_cycle = 0;

  always @(posedge fab_clk) begin
    fab_cycle++;
  end

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    data_phase = 1'b1;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $display("read of %03h: hreadyout %b hresp %b, a zero-wait OKAY expected", addr, ahb_hreadyout, ahb_hresp);
      read_errors++;
    end
    data = ahb_hrdata;
    @(negedge fab_clk);
    data_phase = 1'b0;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      $display("register %03h read %08h, %08h expected", addr, data, value);
      read_errors++;
    end
  endtask

  // SEQUENCE
  // Outputs are judged from the release of their own reset on. By then the
  // reset has acted for its minimum length and every output must be known.
  logic [31:0] status;

  initial begin
    #(WATCHDOG_NS);
    $display("no verdict after %0.0f ns", WATCHDOG_NS);
    $display("XCHECK FAIL");
    $fatal(1);
  end

  initial begin
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
        core_rst_n = 1'b1;
        core_judged = 1'b1;
      end
      begin
        #(FAB_RESET_CYCLES * FAB_PERIOD_NS);
        fab_rst_n = 1'b1;
        fab_released_at = fab_cycle;
        fab_judged = 1'b1;
      end
    join
    $display("resets released at %0.3f ns (core) and %0.3f ns (fabric)",
             CORE_RESET_CYCLES * CORE_PERIOD_NS, FAB_RESET_CYCLES * FAB_PERIOD_NS);

    status = '0;
    while (status[0] !== 1'b1 && fab_cycle - fab_released_at < READY_LIMIT) begin
      reg_read(STATUS_ADDR, status);
      if ($isunknown(status)) begin
        $display("STATUS read %08h", status);
        read_errors++;
      end
    end
    if (status !== 32'h1) begin
      $display("STATUS read %08h after %0d fab cycles, 00000001 expected", status, fab_cycle - fab_released_at);
      read_errors++;
    end else begin
      $display("STATUS.ready read 1 after %0d fab cycles", fab_cycle - fab_released_at);
    end
    reg_expect(ID_ADDR, 32'h4253_4531);
    reg_expect(ERRORS_ADDR, 32'h0);
    reg_expect(DONE_ADDR, 32'h0);
    repeat (TAIL_CYCLES) @(negedge fab_clk);

    // VERDICT
    if (control_errors == 0) begin
      $display("control outputs known in %0d core and %0d fab cycles", core_checks, fab_checks);
    end else begin
      $display("control outputs unknown %0d times, first %s", control_errors, first_control);
    end
    if (data_errors == 0) begin
      $display("data outputs known in %0d core and %0d fab cycles", core_checks, fab_checks);
    end else begin
      $display("data outputs unknown %0d times, first %s", data_errors, first_data);
    end
    if (control_errors == 0 && data_errors == 0 && read_errors == 0 && core_checks > 0 && fab_checks > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
