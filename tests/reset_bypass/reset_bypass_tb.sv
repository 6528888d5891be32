`timescale 1ns/1ps

module reset_bypass_tb;

  localparam real CORE_PERIOD_NS = 0.889;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int STAGES = 3;
  localparam real SETTLE_NS = 0.05;        // from a pin change to the judgement
  localparam int EDGE_LIMIT = 8;           // fab cycles waited for a synchronizer output
  localparam real WATCHDOG_NS = 1000.0;

  // CLOCKS
  // Each clock can be stopped low, so that the bypass is seen to act with no
  // edge at all.
  bit   core_clock_on = 1'b1;
  bit   fab_clock_on = 1'b1;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  // 889 ps does not halve on the 1 ps grid, so the high phase is 444 ps
  always begin
    #(CORE_PERIOD_NS - 0.444) core_clk = core_clock_on;
    #0.444 core_clk = 1'b0;
  end

  always begin
    #(FAB_PERIOD_NS / 2) fab_clk = fab_clock_on;
    #(FAB_PERIOD_NS / 2) fab_clk = 1'b0;
  end

  int core_edges = 0;
  int fab_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(posedge fab_clk) begin
    fab_edges++;
  end

  // DEVICE UNDER TEST
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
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

  bse_top dut (.*);

  // While hready_follows is set, ahb_hready follows the slave's
  // ahb_hreadyout, as on a bus with this slave alone.
  bit hready_follows = 1'b0;

  always @(ahb_hreadyout or hready_follows) begin
    if (hready_follows) begin
      ahb_hready = ahb_hreadyout;
    end
  end

  // SYNCHRONIZER INSTANCES
  // Index 0 and 2 run on core_clk, index 1 on fab_clk. Index 0 takes
  // core_rst_n, the other two take fab_rst_n.
  localparam int INSTANCES = 3;

  logic [INSTANCES-1:0] sync_out;

  assign sync_out[0] = dut.u_core_reset_sync.rst_n;
  assign sync_out[1] = dut.u_fab_reset_sync.rst_n;
  assign sync_out[2] = dut.u_cmd_core.u_fabric_reset_sync.rst_n;

  function automatic string instance_name(input int index);
    case (index)
      0: return "u_core_reset_sync";
      1: return "u_fab_reset_sync";
      default: return "u_cmd_core.u_fabric_reset_sync";
    endcase
  endfunction

  function automatic int edges_of(input int index);
    return (index == 1) ? fab_edges : core_edges;
  endfunction

  function automatic logic pin_of(input int index);
    return (index == 0) ? core_rst_n : fab_rst_n;
  endfunction

  // CHECKS
  int    errors = 0;
  int    checks = 0;
  string first_error = "";

  function automatic void fail(input string message);
    $display("%0.3f ns: %s", $realtime, message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
  endfunction

  // Every output must equal its own pin a moment after a pin change, and no
  // clock edge may come in between.
  task automatic expect_follow(input string step);
    int core_before;
    int fab_before;
    core_before = core_edges;
    fab_before = fab_edges;
    #(SETTLE_NS);
    for (int index = 0; index < INSTANCES; index++) begin
      checks++;
      if (sync_out[index] !== pin_of(index)) begin
        fail($sformatf("%s: %s is %b, its pin is %b", step, instance_name(index), sync_out[index], pin_of(index)));
      end
    end
    if (core_edges != core_before || fab_edges != fab_before) begin
      fail($sformatf("%s: a clock edge came inside the settle time", step));
    end
  endtask

  // With test_mode low and the clocks stopped, a pin change must not reach
  // any output.
  task automatic expect_hold(input string step, input logic [INSTANCES-1:0] held);
    #(SETTLE_NS);
    for (int index = 0; index < INSTANCES; index++) begin
      checks++;
      if (sync_out[index] !== held[index]) begin
        fail($sformatf("%s: %s moved to %b with no clock edge", step, instance_name(index), sync_out[index]));
      end
    end
  endtask

  // Edge count of the output's own clock at its last change
  int changed_on [INSTANCES];
  int changes [INSTANCES];

  always @(sync_out[0]) begin
    changed_on[0] = core_edges;
    changes[0]++;
  end

  always @(sync_out[1]) begin
    changed_on[1] = fab_edges;
    changes[1]++;
  end

  always @(sync_out[2]) begin
    changed_on[2] = core_edges;
    changes[2]++;
  end

  // The pins have just changed. Each output named in the mask must change
  // once, on exactly the third edge of its own clock.
  task automatic expect_stages(input string step, input logic [INSTANCES-1:0] mask);
    int start [INSTANCES];
    int changes_before [INSTANCES];
    for (int index = 0; index < INSTANCES; index++) begin
      start[index] = edges_of(index);
      changes_before[index] = changes[index];
    end
    #(EDGE_LIMIT * FAB_PERIOD_NS);
    for (int index = 0; index < INSTANCES; index++) begin
      if (mask[index]) begin
        checks++;
        if (sync_out[index] !== pin_of(index)) begin
          fail($sformatf("%s: %s still %b after %0d edges", step, instance_name(index), sync_out[index], edges_of(index) - start[index]));
        end else if (changes[index] - changes_before[index] != 1) begin
          fail($sformatf("%s: %s changed %0d times", step, instance_name(index), changes[index] - changes_before[index]));
        end else if (changed_on[index] - start[index] != STAGES) begin
          fail($sformatf("%s: %s followed its pin on edge %0d, edge %0d expected", step, instance_name(index), changed_on[index] - start[index], STAGES));
        end
      end
    end
  endtask

  // A quarter period after a rising edge
  task automatic core_mid_cycle();
    @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
  endtask

  task automatic fab_mid_cycle();
    @(posedge fab_clk);
    #(FAB_PERIOD_NS / 4);
  endtask

  // SEQUENCE
  initial begin
    #(WATCHDOG_NS);
    $display("no verdict after %0.0f ns", WATCHDOG_NS);
    $display("RESET BYPASS FAIL");
    $fatal(1);
  end

  initial begin
    // Functional reset at the minimum lengths
    fork
      #(CORE_RESET_CYCLES * CORE_PERIOD_NS);
      #(FAB_RESET_CYCLES * FAB_PERIOD_NS);
    join
    checks++;
    if (sync_out !== 3'b000) begin
      fail($sformatf("outputs %b with both resets held, 000 expected", sync_out));
    end

    // Functional release and assertion through the stages
    core_mid_cycle();
    core_rst_n = 1'b1;
    expect_stages("functional core release", 3'b001);
    fab_mid_cycle();
    fab_rst_n = 1'b1;
    expect_stages("functional fabric release", 3'b110);
    repeat (4) @(posedge fab_clk);
    core_mid_cycle();
    core_rst_n = 1'b0;
    expect_stages("functional core assertion", 3'b001);
    fab_mid_cycle();
    fab_rst_n = 1'b0;
    expect_stages("functional fabric assertion", 3'b110);

    // Functional mode with the clocks stopped
    fab_mid_cycle();
    core_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    #(FAB_PERIOD_NS);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    expect_hold("functional release, clocks stopped", 3'b000);
    core_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    repeat (STAGES + 1) @(posedge fab_clk);
    checks++;
    if (sync_out !== 3'b111) begin
      fail($sformatf("outputs %b after the clocks restarted, 111 expected", sync_out));
    end

    // Test mode with the clocks stopped
    fab_mid_cycle();
    core_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    #(FAB_PERIOD_NS);
    test_mode = 1'b1;
    expect_follow("test mode entry");
    core_rst_n = 1'b0;
    expect_follow("test-mode core assertion, clocks stopped");
    fab_rst_n = 1'b0;
    expect_follow("test-mode fabric assertion, clocks stopped");
    checks++;
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("ahb_hreadyout %b with fab_rst_n low in test mode, 0 expected", ahb_hreadyout));
    end
    core_rst_n = 1'b1;
    expect_follow("test-mode core release, clocks stopped");
    fab_rst_n = 1'b1;
    expect_follow("test-mode fabric release, clocks stopped");
    checks++;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("ahb_hreadyout %b after fab_rst_n rose in test mode, 1 expected", ahb_hreadyout));
    end

    // Test mode with the clocks running, each change inside one cycle
    core_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    repeat (STAGES + 1) @(posedge fab_clk);
    core_mid_cycle();
    core_rst_n = 1'b0;
    expect_follow("test-mode core assertion, clocks running");
    core_mid_cycle();
    core_rst_n = 1'b1;
    expect_follow("test-mode core release, clocks running");
    fab_mid_cycle();
    fab_rst_n = 1'b0;
    expect_follow("test-mode fabric assertion, clocks running");
    fab_mid_cycle();
    fab_rst_n = 1'b1;
    expect_follow("test-mode fabric release, clocks running");

    // Test mode, a second ERROR cycle with the clocks stopped
    // A write to ID is answered with ERROR. The clocks stop just after the
    // edge that ends its first cycle, and fab_rst_n falls. The second cycle
    // (ahb_hresp and ahb_hreadyout both 1) must stay on the bus, so that the
    // transfer ends on the next edge, and the slave must then show its reset.
    repeat (STAGES + 1) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hready_follows = 1'b1;
    @(posedge fab_clk);
    #(SETTLE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_0001;
    checks++;
    if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b0) begin
      fail($sformatf("test-mode write to ID: ahb_hresp %b ahb_hreadyout %b, the first ERROR cycle (1 0) expected", ahb_hresp, ahb_hreadyout));
    end
    @(posedge fab_clk);
    #(SETTLE_NS);
    core_clock_on = 1'b0;
    fab_clock_on = 1'b0;
    checks++;
    if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      fail($sformatf("test-mode write to ID: ahb_hresp %b ahb_hreadyout %b, the second ERROR cycle (1 1) expected", ahb_hresp, ahb_hreadyout));
    end
    #(FAB_PERIOD_NS);
    fab_rst_n = 1'b0;
    expect_follow("test-mode fabric assertion in a second ERROR cycle, clocks stopped");
    checks++;
    if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      fail($sformatf("test-mode fabric assertion in a second ERROR cycle, clocks stopped: ahb_hresp %b ahb_hreadyout %b, the second ERROR cycle (1 1) expected", ahb_hresp, ahb_hreadyout));
    end
    core_clock_on = 1'b1;
    fab_clock_on = 1'b1;
    @(posedge fab_clk);
    #(SETTLE_NS);
    checks++;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b0) begin
      fail($sformatf("test-mode reset after the edge that ends the ERROR: ahb_hresp %b ahb_hreadyout %b, 0 0 expected", ahb_hresp, ahb_hreadyout));
    end
    hready_follows = 1'b0;
    ahb_hready = 1'b1;
    fab_mid_cycle();
    fab_rst_n = 1'b1;
    expect_follow("test-mode fabric release after the ERROR, clocks running");
    checks++;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
      fail($sformatf("test-mode release after the ERROR: ahb_hresp %b ahb_hreadyout %b, an idle OKAY (0 1) expected", ahb_hresp, ahb_hreadyout));
    end

    // VERDICT
    if (errors == 0 && checks > 0) begin
      $display("%0d checks on %0d synchronizers", checks, INSTANCES);
      $display("RESET BYPASS PASS");
      $finish;
    end
    $display("%0d of %0d checks failed, first: %s", errors, checks, first_error);
    $display("RESET BYPASS FAIL");
    $fatal(1);
  end

endmodule
