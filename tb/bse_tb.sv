module bse_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] RUN_ADDR = 12'h008;
  localparam logic [11:0] LOAD_ADDR = 12'h00C;
  localparam logic [11:0] TCOUNT_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h020;
  localparam logic [11:0] ERRORS_ADDR = 12'h024;
  localparam logic [11:0] DONE_ADDR = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4253_4531;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;
  localparam logic [31:0] CMD_CLEAR = 32'h4;
  localparam logic [31:0] CMD_LOAD = 32'h8;

  localparam int READY = 0;    // STATUS bits
  localparam int BUSY = 1;
  localparam int RUNNING = 2;
  localparam int LOADING = 3;
  localparam int ABORTING = 4;
  localparam int PENDING = 5;

  localparam logic [31:0] REJECTED = 32'h0001_0000;

  // BOOK FILE LAYOUT
  localparam int SCENARIO_BASE = 'h0000;
  localparam int NODE_BASE = 'h0100;
  localparam int PV_BASE = 'h0140;
  localparam int BANK_BASE = 'h0240;
  localparam int HEADER_BASE = 'h1240;
  localparam int BOOK_WORDS = 'h1250;
  localparam int EXPECT_WORDS = 8192;

  localparam int KIND_RESULT = 1;
  localparam int KIND_TOTAL = 2;
  localparam int KIND_FLAGS = 3;

  // LIMITS
  localparam int AHB_WAIT_LIMIT = 400;     // fab cycles a data phase may be held
  localparam int LOAD_BEAT_LIMIT = 64;     // core cycles to wait for one load beat
  localparam int DRAIN_LIMIT = 64;         // core cycles from busy = 0 to the last beat
  localparam int READY_LIMIT = 200;        // fab cycles from reset release to STATUS.ready

  // Inputs change this long after a clock edge. Verilator lets a process that resumes on an edge drive before the
  // design samples that edge, so a drive exactly on the edge would race the design.
  localparam real DRIVE_DELAY = 0.1;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  real core_period_ns = 0.889;
  real fab_period_ns = 2.5;
  longint core_cycle = 0;
  longint fab_cycle = 0;

  // AHB
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic data_phase_sel = 1'b0;   // the bus holds a data phase of this slave

  // STREAMS
  logic ld_valid = 1'b0;
  logic [255:0] ld_data = '0;
  logic ld_ready;
  logic res_valid;
  logic res_last;
  logic [63:0] res_data;
  logic res_ready = 1'b1;
  logic res_ready_want = 1'b1;   // tests set this, and it reaches res_ready at the next falling edge

  logic [4:0] scan_out;

  // DESIGN
  bse_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out)
  );

  // A single-slave bus: HREADY follows this slave only while it owns the data phase.
  assign ahb_hready = data_phase_sel ? ahb_hreadyout : 1'b1;

  always @(posedge fab_clk) begin
    if (ahb_hready) begin
      data_phase_sel <= ahb_hsel;
    end
  end

  // VERDICT
  string test_name = "";
  string step = "power-on";
  bit failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s, at %0.3f ns (core cycle %0d), step: %s", test_name, reason, $realtime, core_cycle, step);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void pass();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // CLOCK GENERATION
  initial begin : core_clock
    int period_ps;
    int high_ps;
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      core_period_ns = value;
    end
    period_ps = int'(core_period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b1;
      #(high_ps / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin : fab_clock
    int phase_ps;
    int period_ps;
    if ($value$plusargs("fab_period_ps=%d", period_ps)) begin
      fab_period_ns = period_ps / 1000.0;
    end
    if (!$value$plusargs("fab_phase_ps=%d", phase_ps)) begin
      phase_ps = 300;
    end
    #(phase_ps / 1000.0);
    forever begin
      #(fab_period_ns / 2.0) fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(negedge core_clk) begin
    res_ready <= res_ready_want;
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
  end

  // BOOK AND EXPECTED RESULTS
  logic [127:0] book_mem [0:BOOK_WORDS-1];
  logic [79:0] expect_mem [0:EXPECT_WORDS-1];
  int scenario_record [0:255];   // first record of each scenario, -1 where the file has none
  int total_record [0:255];
  logic [3:0] book_flags [0:3];
  string book_name = "";

  function automatic int header(input int index);
    return int'(book_mem[HEADER_BASE + index][31:0]);
  endfunction

  function automatic int tcount_of(input int tile);
    return header(tile);
  endfunction

  function automatic logic [31:0] flags_of_book();
    logic [31:0] flags = '0;
    for (int tile = 0; tile < 4; tile++) begin
      flags[4 * tile +: 4] = book_flags[tile];
    end
    return flags;
  endfunction

  task automatic read_book(input string name);
    int start;
    int flag_records = 0;
    book_name = name;
    for (int index = 0; index < BOOK_WORDS; index++) begin
      book_mem[index] = '0;
    end
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      expect_mem[index] = '0;
    end
    $readmemh({"tests/cases/", name, ".hex"}, book_mem);
    $readmemh({"tests/cases/", name, "_expect.hex"}, expect_mem);

    for (int s = 0; s < 256; s++) begin
      scenario_record[s] = -1;
      total_record[s] = -1;
    end
    start = -1;
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      int kind = int'(expect_mem[index][79:76]);
      int s = int'(expect_mem[index][63:56]);
      if (kind == KIND_FLAGS) begin
        book_flags[expect_mem[index][73:72]] = expect_mem[index][3:0];
        flag_records++;
      end else if (kind == KIND_RESULT || kind == KIND_TOTAL) begin
        if (start < 0) begin
          start = index;
        end
        if (kind == KIND_TOTAL) begin
          scenario_record[s] = start;
          total_record[s] = index;
          start = -1;
        end
      end
    end

    // A missing or truncated file must not pass as an empty book.
    if (flag_records != 4 || header(5) == 0) begin
      fail($sformatf("vectors of book %s are missing or incomplete", name));
    end
  endtask

  // RESULT CHECKER
  logic [63:0] expect_queue [4][$];
  logic [63:0] total_queue [$];
  longint total_cycles [$];
  int totals_seen = 0;
  int beats_seen = 0;
  bit show_beats = 1'b0;
  bit show_ahb = 1'b0;
  int spare_totals_first = -1;   // zero totals from this scenario on are taken outside the queues
  int spare_totals_seen = 0;

  function automatic string queue_heads();
    string text = "";
    for (int tile = 0; tile < 4; tile++) begin
      if (expect_queue[tile].size() > 0) begin
        text = {text, $sformatf(" tile%0d %016h", tile, expect_queue[tile][0])};
      end else begin
        text = {text, $sformatf(" tile%0d none", tile)};
      end
    end
    return text;
  endfunction

  // Where a result that came out of turn stands in the queues, to tell order from content.
  function automatic string place_of(input logic [63:0] data);
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < expect_queue[tile].size(); index++) begin
        if (expect_queue[tile][index][63:48] == data[63:48]) begin
          return $sformatf(" (tile %0d expects it after %0d other results)", tile, index);
        end
      end
    end
    return " (no tile expects it)";
  endfunction

  function automatic void check_beat(input logic last, input logic [63:0] data);
    int tile = -1;
    beats_seen++;
    if (show_beats) begin
      $display("%0.3f ns beat last=%0d %016h", $realtime, last, data);
    end
    if (!last) begin
      for (int index = 0; index < 4; index++) begin
        if (expect_queue[index].size() > 0 && expect_queue[index][0][63:48] == data[63:48]) begin
          tile = index;
        end
      end
      if (tile < 0) begin
        fail($sformatf("result %016h (scenario %0d, tag %0d) is not the next result of any tile%s; expected next:%s",
                       data, data[63:56], data[55:48], place_of(data), queue_heads()));
      end else if (expect_queue[tile][0] != data) begin
        fail($sformatf("result of scenario %0d tag %0d: expected %016h, seen %016h",
                       data[63:56], data[55:48], expect_queue[tile][0], data));
      end else begin
        void'(expect_queue[tile].pop_front());
      end
    end else begin
      if (spare_totals_first >= 0 && data == {8'(spare_totals_first + spare_totals_seen), 56'd0}) begin
        spare_totals_seen++;
      end else if (total_queue.size() == 0) begin
        fail($sformatf("total %016h with no total expected", data));
      end else if (total_queue[0] != data) begin
        fail($sformatf("total: expected %016h, seen %016h", total_queue[0], data));
      end else begin
        for (int index = 0; index < 4; index++) begin
          if (expect_queue[index].size() > 0 && expect_queue[index][0][63:56] == data[63:56]) begin
            fail($sformatf("total of scenario %0d came before result %016h of tile %0d",
                           data[63:56], expect_queue[index][0], index));
          end
        end
        void'(total_queue.pop_front());
        total_cycles.push_back(core_cycle);
        totals_seen++;
      end
    end
  endfunction

  function automatic bit all_delivered();
    bit empty = total_queue.size() == 0;
    for (int tile = 0; tile < 4; tile++) begin
      empty = empty && expect_queue[tile].size() == 0;
    end
    return empty;
  endfunction

  function automatic int outstanding();
    int count = total_queue.size();
    for (int tile = 0; tile < 4; tile++) begin
      count += expect_queue[tile].size();
    end
    return count;
  endfunction

  function automatic void forget_expected();
    for (int tile = 0; tile < 4; tile++) begin
      expect_queue[tile].delete();
    end
    total_queue.delete();
  endfunction

  function automatic void clear_counts();
    totals_seen = 0;
    beats_seen = 0;
    total_cycles.delete();
  endfunction

  // Queues the results of scenarios first to first + count - 1 of the book as the file gives them.
  function automatic void expect_scenarios(input int first, input int count);
    for (int j = 0; j < count; j++) begin
      int s = (first + j) % 256;
      if (scenario_record[s] < 0) begin
        fail($sformatf("book %s has no expected results for scenario %0d", book_name, s));
        return;
      end
      for (int index = scenario_record[s]; index < total_record[s]; index++) begin
        expect_queue[expect_mem[index][73:72]].push_back(expect_mem[index][63:0]);
      end
      total_queue.push_back(expect_mem[total_record[s]][63:0]);
    end
  endfunction

  function automatic void expect_empty_totals(input int first, input int count);
    for (int j = 0; j < count; j++) begin
      total_queue.push_back({8'((first + j) % 256), 56'd0});
    end
  endfunction

  // RESULT STREAM MONITOR
  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [63:0] held_data = '0;
  int core_reset_edges = 0;
  int core_reset_falls = 0;
  int core_reset_seen = 0;
  bit core_reset_acted = 1'b0;   // a core reset has dropped a held result beat

  always @(negedge core_rst_n) begin
    core_reset_falls++;
  end

  // Outputs are judged from the edge at which the power-on reset must have acted, since the design starts from any
  // state.
  bit powered = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 8) begin
      powered = 1'b1;
    end

    // At most seven core cycles from core_rst_n falling to both stream outputs low.
    if (core_reset_edges >= 8 && (ld_ready || res_valid)) begin
      fail($sformatf("ld_ready %0d, res_valid %0d, more than 7 core cycles into a core reset", ld_ready, res_valid));
    end

    if (held_valid && powered && core_rst_n && core_reset_seen == core_reset_falls) begin
      if (!res_valid) begin
        fail("res_valid fell before its beat moved");
      end else if (res_last != held_last || res_data != held_data) begin
        fail($sformatf("held beat changed from %0d %016h to %0d %016h", held_last, held_data, res_last, res_data));
      end
    end

    // A held beat can only vanish at the edge where the core reset acts, and both streams are closed from there on.
    if (powered && !core_rst_n && held_valid && !res_valid) begin
      core_reset_acted = 1'b1;
    end else if (core_rst_n) begin
      core_reset_acted = 1'b0;
    end
    if (core_reset_acted && ld_ready) begin
      fail("ld_ready still high after the core reset dropped a held result beat");
    end
    core_reset_seen = core_reset_falls;
    held_valid = res_valid && !res_ready;
    held_last = res_last;
    held_data = res_data;

    if (res_valid && res_ready && powered) begin
      check_beat(res_last, res_data);
    end
  end

  // LOAD STREAM MONITOR
  bit load_window = 1'b0;   // a load command has been written and not all of its beats have moved
  int load_taken = 0;

  int load_moves = 0;

  always @(posedge core_clk) begin
    if (ld_ready && !load_window && powered) begin
      fail("ld_ready is high outside a load");
    end
    if (ld_valid && ld_ready) begin
      load_moves++;
    end
  end

  // FABRIC RESET MONITOR
  int fab_reset_edges = 0;
  int fab_reset_falls = 0;

  always @(negedge fab_rst_n) begin
    fab_reset_falls++;
  end

  bit fab_error_first = 1'b0;   // the last fab edge showed a first ERROR cycle

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_reset_edges++;
    end else begin
      fab_reset_edges = 0;
    end

    // Three synchronizer stages, then one edge at which the reset acts. A first stage that misses the fall moves
    // that edge to the fourth, and an ERROR whose first cycle ended there still takes its second on the fifth.
    if (fab_reset_edges >= 5 && ahb_hreadyout && !(fab_reset_edges == 5 && fab_error_first && ahb_hresp)) begin
      fail("ahb_hreadyout is high while the fabric reset is held");
    end
    fab_error_first = ahb_hresp && !ahb_hreadyout;
  end

  // AHB MASTER
  typedef struct packed {
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_request_t;

  typedef struct packed {
    logic error;
    logic in_reset;   // accepted while the slave showed ahb_hreadyout low
    logic overlap;    // a fabric reset fell or was held during the transfer
    logic [15:0] waits;
    logic [31:0] rdata;
    longint cycle;    // core cycle at which the data phase ended
  } ahb_reply_t;

  ahb_request_t ahb_requests [$];
  ahb_reply_t ahb_replies [$];

  function automatic ahb_request_t write_request(input logic [11:0] addr, input logic [31:0] data);
    return '{sel: 1'b1, trans: 2'b10, write: 1'b1, size: 3'd2, addr: addr, wdata: data};
  endfunction

  function automatic ahb_request_t read_request(input logic [11:0] addr);
    return '{sel: 1'b1, trans: 2'b10, write: 1'b0, size: 3'd2, addr: addr, wdata: 32'h0};
  endfunction

  function automatic bit may_wait(input ahb_request_t request);
    logic [11:0] word = {request.addr[11:2], 2'b00};
    return request.write && request.trans[1] && request.size == 3'd2
           && (word == CTRL_ADDR || word == RUN_ADDR || word == LOAD_ADDR || (word >= TCOUNT_ADDR && word <= 12'h01C));
  endfunction

  task automatic ahb_drive(input ahb_request_t request);
    ahb_hsel = request.sel;
    ahb_htrans = request.trans;
    ahb_hwrite = request.write;
    ahb_hsize = request.size;
    ahb_haddr = request.addr;
  endtask

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  // Every transfer goes through this one process, which keeps the code at each call small.
  bit ahb_go = 1'b0;
  bit ahb_at_once = 1'b0;

  // Issues ahb_requests back to back, pipelined, and leaves one reply for each in ahb_replies. With at_once set
  // the first address goes on the bus now rather than after the next edge.
  task automatic ahb_issue(input bit at_once = 1'b0);
    if (ahb_go) begin
      fail("two processes drive the AHB master");
    end
    ahb_at_once = at_once;
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  initial begin : ahb_master
    int address_index;
    int data_index;
    bit error_open;
    int waits;
    bit accepted;
    int falls_at_start [$];
    forever begin
      wait (ahb_go);
      address_index = 0;
      data_index = -1;
      error_open = 1'b0;
      waits = 0;
      falls_at_start.delete();
      ahb_replies.delete();
      for (int index = 0; index < ahb_requests.size(); index++) begin
        ahb_replies.push_back('0);
        falls_at_start.push_back(0);
      end

      if (!ahb_at_once) begin
        @(posedge fab_clk);
        #(DRIVE_DELAY);
      end
      ahb_drive(ahb_requests[0]);
      while (address_index < ahb_requests.size() || data_index >= 0) begin
        @(posedge fab_clk);

        // data phase
        if (data_index >= 0) begin
          if (!fab_rst_n) begin
            ahb_replies[data_index].overlap = 1'b1;
          end
          if (!ahb_hreadyout) begin
            if (ahb_hresp) begin
              if (error_open) begin
                fail("AHB ERROR response with two first cycles");
              end
              error_open = 1'b1;
            end else begin
              if (error_open) begin
                fail($sformatf("AHB ERROR response to %03h without its second cycle%s", ahb_requests[data_index].addr,
                               fab_rst_n ? "" : ", cut by the fabric reset"));
              end
              waits++;
              if (waits > AHB_WAIT_LIMIT) begin
                fail($sformatf("AHB transfer to %03h held for %0d fab cycles", ahb_requests[data_index].addr, waits));
              end
            end
          end else begin
            if (ahb_hresp && !error_open) begin
              fail("AHB ERROR response without its first cycle");
            end
            if (!ahb_hresp && error_open) begin
              fail("AHB ERROR response first cycle followed by OKAY");
            end
            ahb_replies[data_index].error = error_open;
            ahb_replies[data_index].rdata = ahb_hrdata;
            ahb_replies[data_index].waits = 16'(waits);
            ahb_replies[data_index].cycle = core_cycle;
            if (fab_reset_falls != falls_at_start[data_index]) begin
              ahb_replies[data_index].overlap = 1'b1;
            end
            if (show_ahb) begin
              $display("%0.3f ns AHB %s %03h %08h %s waits %0d", $realtime, ahb_requests[data_index].write ? "write" : "read ",
                       ahb_requests[data_index].addr,
                       ahb_requests[data_index].write ? ahb_requests[data_index].wdata : ahb_hrdata,
                       error_open ? "ERROR" : "OKAY", waits);
            end
            judge_transfer(ahb_requests[data_index], ahb_replies[data_index]);
            data_index = -1;
            error_open = 1'b0;
            waits = 0;
          end
        end

        // address phase
        accepted = ahb_hready && address_index < ahb_requests.size();
        if (accepted) begin
          ahb_replies[address_index].in_reset = !ahb_hreadyout && fab_rst_n;
          ahb_replies[address_index].overlap = !fab_rst_n;
          falls_at_start[address_index] = fab_reset_falls;
          if (ahb_requests[address_index].sel) begin
            data_index = address_index;
          end
        end

        #(DRIVE_DELAY);
        if (accepted) begin
          ahb_hwdata = ahb_requests[address_index].wdata;
          address_index++;
          if (address_index < ahb_requests.size()) begin
            ahb_drive(ahb_requests[address_index]);
          end else begin
            ahb_drive_idle();
          end
        end
      end
      ahb_go = 1'b0;
    end
  end

  // Rules that hold for every transfer, whoever asked for it.
  function automatic void judge_transfer(input ahb_request_t request, input ahb_reply_t reply);
    if (reply.overlap) begin
      return;
    end
    if (reply.in_reset) begin
      if (!reply.error) begin
        fail($sformatf("transfer to %03h accepted while the slave was in reset ended with OKAY", request.addr));
      end
      return;
    end
    if (!request.trans[1] && (reply.error || reply.waits != 0)) begin
      fail($sformatf("IDLE or BUSY transfer to %03h got %0d wait states, error %0d", request.addr, reply.waits, reply.error));
    end
    if (reply.waits != 0 && !may_wait(request)) begin
      fail($sformatf("%s of %03h got %0d wait states", request.write ? "write" : "read", request.addr, reply.waits));
    end
  endfunction

  task automatic ahb_single(input ahb_request_t request, output ahb_reply_t reply);
    ahb_requests = '{request};
    ahb_issue();
    reply = ahb_replies[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_reply_t reply;
    ahb_single(write_request(addr, data), reply);
    if (reply.error) begin
      fail($sformatf("write of %08h to %03h answered with ERROR", data, addr));
    end
  endtask

  task automatic reg_write_error(input logic [11:0] addr, input logic [31:0] data);
    ahb_reply_t reply;
    ahb_single(write_request(addr, data), reply);
    if (!reply.error) begin
      fail($sformatf("write of %08h to %03h answered with OKAY, ERROR expected", data, addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_reply_t reply;
    ahb_single(read_request(addr), reply);
    if (reply.error) begin
      fail($sformatf("read of %03h answered with ERROR", addr));
    end
    data = reply.rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      fail($sformatf("register %03h: expected %08h, read %08h", addr, value, data));
    end
  endtask

  // STATUS AND COMMANDS
  logic [31:0] expected_errors = '0;

  function automatic void check_status_word(input logic [31:0] status);
    if (status[BUSY] !== |status[PENDING:RUNNING]) begin
      fail($sformatf("STATUS %02h: busy is not pending or running or loading or aborting", status[5:0]));
    end
    if (status[31:6] != 0) begin
      fail($sformatf("STATUS %08h has unlisted bits set", status));
    end

    // The core's ready flag and state bits are registered on one core edge and cross in parallel synchronizers,
    // so in simulation a core that reads not ready never reads running, loading or aborting.
    if (!status[READY] && |status[ABORTING:RUNNING]) begin
      fail($sformatf("STATUS %02h: running, loading or aborting with ready 0", status[5:0]));
    end
  endfunction

  // Writes CTRL and reads STATUS in the very next transfer.
  task automatic command(input logic [31:0] bits, output logic error, output logic [31:0] status);
    ahb_requests = '{write_request(CTRL_ADDR, bits), read_request(STATUS_ADDR)};
    ahb_issue();
    if (ahb_replies[1].error) begin
      fail("STATUS read after a CTRL write answered with ERROR");
    end
    error = ahb_replies[0].error;
    status = ahb_replies[1].rdata;
    check_status_word(status);
  endtask

  // A start or load that must be accepted: busy reads 1 from the first transfer after the write.
  task automatic command_accepted(input logic [31:0] bits);
    logic error;
    logic [31:0] status;
    command(bits, error, status);
    if (error) begin
      fail($sformatf("CTRL %08h answered with ERROR", bits));
    end
    if (!status[BUSY]) begin
      fail($sformatf("STATUS.busy read 0 in the transfer right after CTRL %08h", bits));
    end
  endtask

  task automatic command_ok(input logic [31:0] bits);
    logic error;
    logic [31:0] status;
    command(bits, error, status);
    if (error) begin
      fail($sformatf("CTRL %08h answered with ERROR", bits));
    end
  endtask

  // Polls STATUS until busy reads 0. gap is the number of idle fab cycles between reads. With read_done set, each
  // STATUS read is followed by a DONE read in the very next transfer, and the DONE of the last pair is kept.
  logic [31:0] done_after_idle = '0;

  task automatic wait_idle(input int gap, input int limit, input bit read_done = 1'b0);
    logic [31:0] status;
    longint start = fab_cycle;
    forever begin
      if (read_done) begin
        ahb_requests = '{read_request(STATUS_ADDR), read_request(DONE_ADDR)};
        ahb_issue();
        if (ahb_replies[0].error || ahb_replies[1].error) begin
          fail("STATUS or DONE read answered with ERROR");
        end
        status = ahb_replies[0].rdata;
        done_after_idle = ahb_replies[1].rdata;
      end else begin
        reg_read(STATUS_ADDR, status);
      end
      check_status_word(status);
      if (!status[BUSY]) begin
        break;
      end
      if (fab_cycle - start > longint'(limit)) begin
        fail($sformatf("STATUS.busy still 1 after %0d fab cycles (STATUS %02h)", limit, status[5:0]));
      end
      repeat (gap) @(posedge fab_clk);
    end
    if (!status[READY]) begin
      fail("STATUS.ready read 0 at the end of a command");
    end
  endtask

  // The DONE read that came right after the STATUS read showing busy at 0 must already hold the final count.
  function automatic void expect_done_after_idle(input int value);
    if (done_after_idle != 32'(value)) begin
      fail($sformatf("DONE read %0d in the transfer after STATUS showed busy at 0, %0d expected", done_after_idle, value));
    end
  endfunction

  // Waits for the slave to leave its reset, then polls STATUS until the core is ready.
  task automatic wait_ready();
    logic [31:0] status;
    longint start = fab_cycle;
    while (!ahb_hreadyout) begin
      @(posedge fab_clk);
      if (fab_cycle - start > 16) begin
        fail("ahb_hreadyout stays low after the fabric reset");
      end
    end
    forever begin
      reg_read(STATUS_ADDR, status);
      check_status_word(status);
      if (status[READY]) begin
        break;
      end
      if (fab_cycle - start > longint'(READY_LIMIT)) begin
        fail("STATUS.ready does not rise after reset");
      end
    end
  endtask

  task automatic expect_errors_reg();
    logic [31:0] data;
    longint start = fab_cycle;
    forever begin
      reg_read(ERRORS_ADDR, data);
      if (data == expected_errors) begin
        break;
      end
      if (fab_cycle - start > 12) begin
        fail($sformatf("ERRORS: expected %05h, read %05h", expected_errors, data));
      end
    end
  endtask

  // DONE is a snapshot and can lag by a few fabric cycles.
  task automatic expect_done_reg(input int value);
    logic [31:0] data;
    longint start = fab_cycle;
    forever begin
      reg_read(DONE_ADDR, data);
      if (data > 32'd256) begin
        fail($sformatf("DONE reads %0d", data));
      end
      if (data == value) begin
        break;
      end
      if (fab_cycle - start > 12) begin
        fail($sformatf("DONE: expected %0d, read %0d", value, data));
      end
    end
  endtask

  task automatic clear_errors();
    command_ok(CMD_CLEAR);
    expected_errors = '0;
    expect_errors_reg();
  endtask

  // LOAD STREAM DRIVER
  int load_gap_percent = 0;   // chance of an idle cycle before a beat
  int load_trailing = 0;      // cycles ld_valid stays high with junk after the last beat

  function automatic logic [255:0] load_beat(input int target, input int tile, input int address, input int beat);
    logic [255:0] data = '0;
    if (target == 0) begin
      data[127:0] = book_mem[SCENARIO_BASE + (address + 2 * beat) % 256];
      data[255:128] = book_mem[SCENARIO_BASE + (address + 2 * beat + 1) % 256];
    end else begin
      for (int j = 0; j < 4; j++) begin
        int index = address + 4 * beat + j;
        if (target == 1) begin
          data[64 * j +: 64] = book_mem[NODE_BASE + index % 64][63:0];
        end else if (target == 2) begin
          data[64 * j +: 64] = {16'($urandom), book_mem[PV_BASE + index % 256][47:0]};
        end else begin
          data[64 * j +: 64] = book_mem[BANK_BASE + 1024 * tile + index % 1024][63:0];
        end
      end
    end
    return data;
  endfunction

  int stream_target = 0;
  int stream_tile = 0;
  int stream_address = 0;
  int stream_beats = 0;
  int stream_stop = 0;
  bit stream_go = 1'b0;

  // Offers beats of a load on the stream and stops after stop_after of them have moved.
  task automatic drive_beats(input int target, input int tile, input int address, input int beats, input int stop_after);
    stream_target = target;
    stream_tile = tile;
    stream_address = address;
    stream_beats = beats;
    stream_stop = stop_after;
    stream_go = 1'b1;
    wait (!stream_go);
  endtask

  initial begin : load_driver
    int sent;
    longint waited;
    forever begin
      wait (stream_go);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      sent = 0;
      load_taken = 0;
      while (sent < stream_beats && sent < stream_stop) begin
        if (load_gap_percent > 0 && int'($urandom_range(99)) < load_gap_percent) begin
          ld_valid = 1'b0;
          @(posedge core_clk);
          #(DRIVE_DELAY);
        end
        ld_valid = 1'b1;
        ld_data = load_beat(stream_target, stream_tile, stream_address, sent);
        waited = 0;
        do begin
          @(posedge core_clk);
          waited++;
          if (waited > longint'(LOAD_BEAT_LIMIT)) begin
            fail($sformatf("load beat %0d of %0d not taken", sent, stream_beats));
          end
        end while (!ld_ready);
        #(DRIVE_DELAY);
        sent++;
        load_taken = sent;
        if (sent == stream_beats) begin
          load_window = 1'b0;
        end
      end
      if (sent == stream_beats) begin
        ld_data = {8{32'hDEAD_BEEF}};
        repeat (load_trailing) begin
          @(posedge core_clk);
        end
        #(DRIVE_DELAY);
      end
      ld_valid = 1'b0;
      stream_go = 1'b0;
    end
  end

  task automatic load_target(input int target, input int tile, input int address, input int words);
    int beats = target == 0 ? (words + 1) / 2 : (words + 3) / 4;
    reg_write(LOAD_ADDR, {8'b0, 8'(beats - 1), 2'b0, 10'(address), 2'(tile), 2'(target)});
    load_window = 1'b1;
    fork
      drive_beats(target, tile, address, beats, beats);
      begin
        command_accepted(CMD_LOAD);
        wait_idle(0, 4 * LOAD_BEAT_LIMIT * beats);
      end
    join
    if (load_taken != beats) begin
      fail($sformatf("load ended after %0d of %0d beats", load_taken, beats));
    end
  endtask

  // Loads every memory of the current book as its header directs.
  task automatic load_book();
    string outer = step;
    step = {outer, ", loading book ", book_name};
    load_target(1, 0, header(10), 64);
    load_target(0, 0, header(8), header(9));
    load_target(2, 0, header(6), header(7));
    for (int tile = 0; tile < 4; tile++) begin
      if (header(12 + tile) > 0) begin
        load_target(3, tile, header(11), header(12 + tile));
      end
    end
    step = outer;
  endtask

  // RUNS
  task automatic configure_run(input int first, input int count);
    reg_write(RUN_ADDR, {16'b0, 8'(count - 1), 8'(first)});
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'(tcount_of(tile)));
    end
  endtask

  task automatic start_run(input int first, input int count);
    configure_run(first, count);
    forget_expected();
    clear_counts();
    expect_scenarios(first, count);
    command_accepted(CMD_START);
  endtask

  task automatic wait_delivered(input int limit);
    int waited = 0;
    while (!all_delivered()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d beats missing; expected next:%s%s", outstanding(), queue_heads(),
                       total_queue.size() > 0 ? $sformatf(" total %016h", total_queue[0]) : ""));
      end
    end
  endtask

  // After busy reads 0 the run has ended, so its beats can only be waiting in the stations.
  task automatic finish_run(input int count, input int gap, input int drain = DRAIN_LIMIT);
    wait_idle(gap, 400000, 1'b1);
    expect_done_after_idle(count);
    wait_delivered(drain);
    expected_errors |= flags_of_book();
    reg_expect(ERRORS_ADDR, expected_errors);
    expect_done_reg(count);
    repeat (32) @(posedge core_clk);
  endtask

  task automatic run_book(input int first, input int count);
    start_run(first, count);
    finish_run(count, 4);
  endtask

  // Results stop arriving: the engine is idle and nothing is left in the stations.
  task automatic expect_quiet(input int cycles);
    int seen_before = beats_seen;
    repeat (cycles) @(posedge core_clk);
    if (beats_seen != seen_before) begin
      fail("result beats arrived while the engine was idle");
    end
  endtask

  // RESETS
  // The load window closes inside the reset, after the 7 cycles that ld_ready may take to fall.
  task automatic core_reset_for(input real cycles);
    core_rst_n = 1'b0;
    #(cycles * core_period_ns);
    load_window = 1'b0;
    core_rst_n = 1'b1;
  endtask

  task automatic fab_reset_for(input real cycles);
    fab_rst_n = 1'b0;
    #(cycles * fab_period_ns);
    fab_rst_n = 1'b1;
  endtask

  // Checks that follow a core reset: engine idle, counters clear, nothing from before.
  task automatic after_core_reset();
    forget_expected();
    load_window = 1'b0;
    wait_ready();
    expected_errors = '0;
    reg_expect(ERRORS_ADDR, 32'h0);
    reg_expect(DONE_ADDR, 32'h0);
    wait_idle(0, 100);
  endtask

  task automatic expect_fabric_reset_values();
    reg_expect(ID_ADDR, ID_VALUE);
    reg_expect(CTRL_ADDR, 32'h0);
    reg_expect(RUN_ADDR, 32'h0);
    reg_expect(LOAD_ADDR, 32'h0);
    for (int tile = 0; tile < 4; tile++) begin
      reg_expect(TCOUNT_ADDR + 12'(4 * tile), 32'h0);
    end
  endtask

  // Both resets at their minimum lengths, as at power-on.
  task automatic power_on();
    step = "power-on reset";
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    @(posedge core_clk);
    #0.05;
    fork
      core_reset_for(16);
      fab_reset_for(8);
    join
    wait_ready();
    expect_fabric_reset_values();
    reg_expect(STATUS_ADDR, 32'h1);
    reg_expect(ERRORS_ADDR, 32'h0);
    reg_expect(DONE_ADDR, 32'h0);
    expected_errors = '0;
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    longint span;
    int count;
    int cycles;
    read_book("workload");
    load_book();
    count = header(5);
    step = "workload run";
    start_run(header(4), count);
    finish_run(count, 16);
    span = total_cycles[count - 1] - total_cycles[0];
    cycles = int'((span + longint'((count - 1) / 2)) / longint'(count - 1));
    $display("FIGURE scenario_cycles %0d", cycles);
    if (cycles > 1024) begin
      fail($sformatf("a scenario takes %0d core cycles on a book that keeps the throughput rule", cycles));
    end
  endtask

  // TEST: REVIEW CASES
  task automatic test_review();
    longint span;

    // one bond per tile, back to back, and a busy poll with no gaps
    read_book("onebond");
    load_book();
    step = "one bond per tile";
    start_run(10, 6);
    finish_run(6, 0);

    // last end markers close behind the last results
    read_book("ends");
    load_book();
    step = "ends with res_ready high";
    run_book(40, 8);
    step = "ends under backpressure";
    fork
      begin
        start_run(40, 8);
        finish_run(8, 4, 2000);
      end
      toggle_res_ready(8, 40, 4, 24);
    join

    // four tiles each closing a bond every two cashflows
    read_book("burst");
    load_book();
    step = "burst beyond the throughput rule";
    run_book(0, 3);
    span = total_cycles[2] - total_cycles[0];
    $display("FIGURE burst_scenario_cycles %0d", (span + 1) / 2);

    read_book("singles");
    load_book();
    step = "single-cashflow bonds only";
    run_book(20, 2);
  endtask

  // Drives res_ready low and high in random stretches until that many totals have arrived.
  task automatic toggle_res_ready(input int totals, input int low_most, input int high_least, input int high_most);
    while (totals_seen < totals && !failed) begin
      res_ready_want = 1'b0;
      repeat ($urandom_range(low_most, 1)) @(posedge core_clk);
      res_ready_want = 1'b1;
      repeat ($urandom_range(high_most, high_least)) @(posedge core_clk);
    end
    res_ready_want = 1'b1;
  endtask

  // TEST: ABORT
  // Aborts a run once after beats beats, checks what was delivered and that the engine is idle.
  task automatic abort_after(input int first, input int count, input int beats, input int delay);
    int totals_before;
    start_run(first, count);
    wait (beats_seen >= beats);
    repeat (delay) @(posedge core_clk);
    command_ok(CMD_ABORT);
    if (delay % 2 == 1) begin
      command_ok(CMD_ABORT);
    end
    wait_idle(0, 20000, 1'b1);
    repeat (DRAIN_LIMIT) @(posedge core_clk);
    totals_before = totals_seen;
    if (totals_before >= count) begin
      fail("the abort came after the run had ended");
    end
    expect_done_after_idle(totals_before);
    expect_done_reg(totals_before);
    forget_expected();
    expect_quiet(200);
  endtask

  task automatic test_abort();
    logic [31:0] status;
    int ended = 0;
    int moves_before;

    read_book("small");
    load_book();

    step = "abort while idle";
    command_ok(CMD_ABORT);
    wait_idle(0, 100);
    expect_errors_reg();

    step = "abort mid-run";
    for (int trial = 0; trial < 4; trial++) begin
      abort_after(1, 16, 5 + 40 * trial, trial);
    end
    step = "restart after abort";
    run_book(1, 16);

    step = "abort with res_ready low";
    start_run(1, 16);
    wait (beats_seen >= 30);
    res_ready_want = 1'b0;
    repeat (300) @(posedge core_clk);
    command_ok(CMD_ABORT);
    repeat (400) @(posedge core_clk);
    res_ready_want = 1'b1;
    wait_idle(0, 20000, 1'b1);
    repeat (DRAIN_LIMIT) @(posedge core_clk);
    if (totals_seen >= 16) begin
      fail("the abort came after the run had ended");
    end
    expect_done_after_idle(totals_seen);
    expect_done_reg(totals_seen);
    forget_expected();
    expect_quiet(200);
    run_book(1, 16);

    // tiles mid-message: every tile closes a bond every second cashflow
    read_book("burst");
    load_book();
    for (int trial = 0; trial < 6; trial++) begin
      step = $sformatf("abort mid-message, offset %0d", trial);
      abort_after(0, 3, 100 + 17 * trial, trial);
      run_book(0, 1);
    end
    step = "restart after mid-message aborts";
    run_book(0, 3);

    // abort and the natural end of a run close together
    read_book("small");
    load_book();
    for (int trial = 0; trial < 16; trial++) begin
      step = $sformatf("abort near the end, offset %0d", trial);
      start_run(1, 2);
      wait (totals_seen == 1);
      repeat (6 * trial) @(posedge core_clk);
      command_ok(CMD_ABORT);
      wait_idle(0, 20000, 1'b1);
      repeat (DRAIN_LIMIT) @(posedge core_clk);
      expect_done_after_idle(totals_seen);
      expect_done_reg(totals_seen);
      ended += totals_seen == 2;
      forget_expected();
      expect_quiet(100);
    end
    $display("abort near the end: %0d of 16 runs ended normally", ended);
    if (ended == 0 || ended == 16) begin
      fail("the aborts near the end of a run no longer straddle it");
    end
    run_book(1, 2);

    // The start lands either while aborting (rejected) or just after (an empty run of two totals).
    step = "start while aborting";
    start_run(1, 16);
    wait (beats_seen >= 20);
    reg_write(RUN_ADDR, {16'b0, 8'd1, 8'd200});
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd0);
    end
    spare_totals_first = 200;
    spare_totals_seen = 0;
    ahb_requests = '{write_request(CTRL_ADDR, CMD_ABORT), write_request(CTRL_ADDR, CMD_START)};
    ahb_issue();
    if (ahb_replies[0].error || ahb_replies[1].error) begin
      fail("abort or start answered with ERROR");
    end
    wait_idle(0, 20000);
    repeat (DRAIN_LIMIT) @(posedge core_clk);
    reg_read(ERRORS_ADDR, status);
    forget_expected();
    if (status[16]) begin
      if (spare_totals_seen != 0) begin
        fail("a rejected start still ran");
      end
      expected_errors = REJECTED;
      clear_errors();
      $display("start while aborting: rejected");
    end else begin
      $display("start while aborting: accepted after the abort ended");
      if (spare_totals_seen != 2) begin
        fail($sformatf("a start accepted after an abort gave %0d of 2 totals", spare_totals_seen));
      end
      expect_done_reg(2);
    end
    spare_totals_first = -1;
    expect_quiet(200);

    step = "abort while loading";
    reg_write(LOAD_ADDR, {8'b0, 8'd63, 2'b0, 10'd0, 2'd0, 2'd2});
    load_window = 1'b1;
    moves_before = load_moves;
    fork
      drive_beats(2, 0, 0, 64, 6);
      command_accepted(CMD_LOAD);
    join
    #(DRIVE_DELAY) ld_valid = 1'b1;
    command_ok(CMD_ABORT);
    wait_idle(0, 2000);
    load_window = 1'b0;
    repeat (40) @(posedge core_clk);
    #(DRIVE_DELAY) ld_valid = 1'b0;
    if (load_moves - moves_before >= 64) begin
      fail("an aborted load still took all of its beats");
    end
    load_book();
    step = "run after an aborted load";
    run_book(1, 4);
    expect_errors_reg();
  endtask

  // TEST: ERRORS AND REJECTED COMMANDS
  task automatic test_errors();

    read_book("errors");
    load_book();
    step = "error flags";
    run_book(60, 3);
    if (expected_errors != 32'h0000_8421) begin
      fail($sformatf("the errors book gives flags %05h, not one flag a tile", expected_errors));
    end
    step = "clear";
    clear_errors();

    step = "clear while running";
    start_run(60, 3);
    wait (totals_seen >= 1);
    command_ok(CMD_CLEAR);
    finish_run(3, 4);

    step = "load while running";
    clear_errors();
    read_book("small");
    load_book();
    start_run(1, 16);
    wait (beats_seen >= 10);
    command_ok(CMD_LOAD);
    command_ok(CMD_START);
    expected_errors |= REJECTED;
    finish_run(16, 4);
    clear_errors();

    step = "start while loading";
    reg_write(LOAD_ADDR, {8'b0, 8'd63, 2'b0, 10'd0, 2'd0, 2'd2});
    load_window = 1'b1;
    load_gap_percent = 60;
    fork
      drive_beats(2, 0, 0, 64, 64);
      begin
        command_accepted(CMD_LOAD);
        repeat (8) @(posedge fab_clk);
        command_ok(CMD_START);
        command_ok(CMD_LOAD);
        wait_idle(0, 4000);
      end
    join
    load_gap_percent = 0;
    expected_errors = REJECTED;
    expect_errors_reg();
    run_book(1, 16);
    clear_errors();
    reg_expect(ERRORS_ADDR, 32'h0);

    // The bank of tile 1 is loaded again from address 44, so that its used words come in the last beats, well
    // after LOAD has been rewritten and three commands have been taken. Each command captures the new LOAD, and
    // the load in progress must still finish as it was started.
    step = "LOAD rewritten and commands taken during a bank load";
    reg_write(LOAD_ADDR, {8'b0, 8'd255, 2'b0, 10'd44, 2'd1, 2'd3});
    load_window = 1'b1;
    fork
      drive_beats(3, 1, 44, 256, 256);
      begin
        logic [31:0] status;
        command_accepted(CMD_LOAD);
        reg_write(LOAD_ADDR, {8'b0, 8'd2, 2'b0, 10'd300, 2'd2, 2'd1});
        command_ok(CMD_CLEAR);
        command_ok(CMD_LOAD);
        command_ok(CMD_START);
        reg_read(STATUS_ADDR, status);
        if (!status[LOADING]) begin
          fail("the bank load ended before the commands behind it were taken");
        end
        wait_idle(0, 4000);
      end
    join
    if (load_taken != 256) begin
      fail($sformatf("load ended after %0d of 256 beats", load_taken));
    end
    expected_errors = REJECTED;
    expect_errors_reg();
    run_book(1, 16);
  endtask

  // TEST: AHB SLAVE
  task automatic test_ahb();
    ahb_reply_t reply;
    ahb_request_t request;
    logic [31:0] status;
    logic [11:0] read_only [4] = '{ID_ADDR, STATUS_ADDR, ERRORS_ADDR, DONE_ADDR};
    logic [11:0] outside [6] = '{12'h02C, 12'h030, 12'h040, 12'h100, 12'h7FC, 12'hFFC};

    step = "register read and write";
    reg_expect(ID_ADDR, ID_VALUE);
    reg_write(RUN_ADDR, 32'hFFFF_FFFF);
    reg_expect(RUN_ADDR, 32'h0000_FFFF);
    reg_write(LOAD_ADDR, 32'hFFFF_FFFF);
    reg_expect(LOAD_ADDR, 32'h00FF_3FFF);
    reg_write(LOAD_ADDR, 32'h0012_3456);
    reg_expect(LOAD_ADDR, 32'h0012_3456);
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd1024 - 32'(tile));
      reg_expect(TCOUNT_ADDR + 12'(4 * tile), 32'd1024 - 32'(tile));
    end
    reg_write(TCOUNT_ADDR, 32'd0);
    reg_expect(TCOUNT_ADDR, 32'd0);
    reg_write(RUN_ADDR, 32'h0000_A55A);
    reg_expect(RUN_ADDR + 12'd1, 32'h0000_A55A);
    reg_expect(RUN_ADDR + 12'd3, 32'h0000_A55A);
    reg_write(RUN_ADDR + 12'd2, 32'h0000_1234);
    reg_expect(RUN_ADDR, 32'h0000_1234);
    reg_expect(CTRL_ADDR, 32'h0);

    step = "write followed by a read of the same register";
    ahb_requests = '{write_request(RUN_ADDR, 32'h0000_5A5A), read_request(RUN_ADDR)};
    ahb_issue();
    if (ahb_replies[1].rdata != 32'h0000_5A5A) begin
      fail($sformatf("read right behind a write of RUN returned %08h", ahb_replies[1].rdata));
    end

    step = "transfer sizes";
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      request = write_request(RUN_ADDR, 32'h0000_0F0F);
      request.size = 3'(size);
      ahb_single(request, reply);
      if (!reply.error) begin
        fail($sformatf("write with hsize %0d answered with OKAY", size));
      end
      request = read_request(ID_ADDR);
      request.size = 3'(size);
      ahb_single(request, reply);
      if (!reply.error) begin
        fail($sformatf("read with hsize %0d answered with OKAY", size));
      end
    end
    reg_expect(RUN_ADDR, 32'h0000_5A5A);

    step = "addresses outside the map";
    foreach (outside[index]) begin
      ahb_single(read_request(outside[index]), reply);
      if (!reply.error) begin
        fail($sformatf("read of %03h answered with OKAY", outside[index]));
      end
      reg_write_error(outside[index], 32'hFFFF_FFFF);
    end

    step = "writes to read-only registers";
    foreach (read_only[index]) begin
      reg_write_error(read_only[index], 32'hFFFF_FFFF);
    end
    reg_expect(ID_ADDR, ID_VALUE);
    reg_expect(ERRORS_ADDR, 32'h0);
    reg_expect(DONE_ADDR, 32'h0);

    step = "CTRL with several commands";
    for (int bits = 3; bits < 16; bits++) begin
      if (bits == 4 || bits == 8) begin
        continue;
      end
      reg_write_error(CTRL_ADDR, 32'(bits));
    end
    reg_expect(STATUS_ADDR, 32'h1);
    reg_expect(ERRORS_ADDR, 32'h0);

    step = "TCOUNT above 1024";
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd7);
      reg_write_error(TCOUNT_ADDR + 12'(4 * tile), 32'd1025);
      reg_write_error(TCOUNT_ADDR + 12'(4 * tile), 32'd2047);
      reg_expect(TCOUNT_ADDR + 12'(4 * tile), 32'd7);
    end

    step = "IDLE, BUSY and unselected transfers";
    for (int trans = 0; trans < 2; trans++) begin
      request = write_request(RUN_ADDR, 32'h0000_0001);
      request.trans = 2'(trans);
      ahb_single(request, reply);
      request = read_request(RUN_ADDR);
      request.trans = 2'(trans);
      ahb_single(request, reply);
    end
    request = write_request(RUN_ADDR, 32'h0000_0002);
    request.sel = 1'b0;
    ahb_single(request, reply);
    reg_expect(RUN_ADDR, 32'h0000_5A5A);

    step = "CTRL writes without a command";
    reg_write(CTRL_ADDR, 32'h0);
    reg_write(CTRL_ADDR, 32'hFFFF_FFF0);
    wait_idle(0, 50);
    reg_expect(ERRORS_ADDR, 32'h0);

    // an empty run needs no book: every total is zero
    step = "config writes held while a start is pending";
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd0);
    end
    reg_write(RUN_ADDR, {16'b0, 8'd7, 8'd30});
    forget_expected();
    clear_counts();
    expect_empty_totals(30, 8);
    ahb_requests = '{write_request(CTRL_ADDR, CMD_START), write_request(RUN_ADDR, {16'b0, 8'd0, 8'd99}),
                     read_request(RUN_ADDR), read_request(STATUS_ADDR)};
    ahb_issue();
    if (ahb_replies[0].error || ahb_replies[1].error) begin
      fail("start or RUN write answered with ERROR");
    end
    if (ahb_replies[1].waits == 0) begin
      fail("RUN write right behind a start was not held while the command was pending");
    end
    if (ahb_replies[2].rdata != {16'b0, 8'd0, 8'd99}) begin
      fail($sformatf("RUN reads %08h after a held write", ahb_replies[2].rdata));
    end
    if (!ahb_replies[3].rdata[BUSY]) begin
      fail("STATUS.busy read 0 during a run");
    end

    step = "start while running";
    ahb_requests = '{write_request(CTRL_ADDR, CMD_START)};
    ahb_issue();
    wait_idle(0, 20000);
    wait_delivered(DRAIN_LIMIT);
    expected_errors = REJECTED;
    expect_errors_reg();
    expect_done_reg(8);
    clear_errors();

    step = "CTRL held behind a start, then accepted";
    reg_write(RUN_ADDR, {16'b0, 8'd1, 8'd254});
    forget_expected();
    clear_counts();
    expect_empty_totals(254, 2);
    ahb_requests = '{write_request(CTRL_ADDR, CMD_START), write_request(CTRL_ADDR, CMD_CLEAR),
                     read_request(STATUS_ADDR)};
    ahb_issue();
    if (ahb_replies[0].error || ahb_replies[1].error) begin
      fail("start or clear answered with ERROR");
    end
    if (ahb_replies[1].waits == 0) begin
      fail("CTRL write right behind a start was not held while the command was pending");
    end
    wait_idle(0, 20000);
    wait_delivered(DRAIN_LIMIT);
    expect_done_reg(2);
    expect_errors_reg();

    step = "DONE counts totals during a run";
    reg_write(RUN_ADDR, {16'b0, 8'd15, 8'd0});
    forget_expected();
    clear_counts();
    expect_empty_totals(0, 16);
    command_accepted(CMD_START);
    begin
      logic [31:0] done;
      logic [31:0] last_done;
      bit cleared = 1'b0;

      // The count of the last run (2) may still show until the snapshot catches up with the start.
      forever begin
        reg_read(STATUS_ADDR, status);
        reg_read(DONE_ADDR, done);
        if (!cleared && done != 2) begin
          cleared = 1'b1;
          last_done = 0;
        end
        if (cleared && (done < last_done || done > 16)) begin
          fail($sformatf("DONE read %0d after %0d", done, last_done));
        end
        last_done = done;
        if (!status[BUSY]) begin
          break;
        end
      end
    end
    wait_delivered(DRAIN_LIMIT);
    expect_done_reg(16);
  endtask

  // TEST: STREAMS
  task automatic test_stream();
    load_gap_percent = 30;
    load_trailing = 5;

    read_book("small");
    load_book();
    step = "random result backpressure";
    fork
      begin
        start_run(1, 16);
        finish_run(16, 4, 2000);
      end
      toggle_res_ready(16, 12, 1, 12);
    join

    step = "result backpressure held then released";
    res_ready_want = 1'b0;
    start_run(1, 16);
    repeat (3000) @(posedge core_clk);
    if (beats_seen != 0) begin
      fail("beats moved while res_ready was low");
    end
    res_ready_want = 1'b1;
    finish_run(16, 4);

    step = "count 1";
    run_book(16, 1);

    read_book("unequal");
    load_book();
    step = "unequal tiles under backpressure";
    res_ready_want = 1'b0;
    start_run(100, 8);
    repeat (4000) @(posedge core_clk);
    res_ready_want = 1'b1;
    finish_run(8, 4);
    step = "unequal tiles";
    run_book(100, 8);

    read_book("empty");
    load_book();
    step = "empty tiles";
    run_book(5, 4);
    run_book(7, 1);

    load_gap_percent = 0;
    load_trailing = 0;
    read_book("wrap");
    load_book();
    step = "256 scenarios";
    run_book(200, 256);
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    logic [31:0] status;
    int refused = 0;

    read_book("small");
    load_book();

    step = "core reset mid-load";
    reg_write(LOAD_ADDR, {8'b0, 8'd9, 2'b0, 10'd0, 2'd1, 2'd3});
    load_window = 1'b1;
    fork
      drive_beats(3, 1, 0, 10, 3);
      command_accepted(CMD_LOAD);
    join
    #(DRIVE_DELAY) ld_valid = 1'b1;
    core_reset_for(20);
    repeat (30) @(posedge core_clk);
    #(DRIVE_DELAY) ld_valid = 1'b0;
    after_core_reset();
    load_book();
    run_book(1, 4);

    step = "core reset mid-run";
    start_run(1, 16);
    wait (beats_seen >= 30);
    core_reset_for(16);
    after_core_reset();
    expect_quiet(300);
    load_book();
    run_book(1, 16);

    step = "core reset with the result path full";
    read_book("burst");
    load_book();
    res_ready_want = 1'b0;
    start_run(0, 3);
    repeat (1500) @(posedge core_clk);
    core_reset_for(16);
    res_ready_want = 1'b1;
    after_core_reset();
    expect_quiet(400);
    load_book();
    run_book(0, 1);

    for (int trial = 0; trial < 4; trial++) begin
      step = $sformatf("core reset mid-message, offset %0d", trial);
      start_run(0, 3);
      wait (beats_seen >= 150);
      repeat (trial) @(posedge core_clk);
      #(0.2 * trial);
      core_reset_for(16);
      after_core_reset();
      expect_quiet(100);
      load_book();
      run_book(0, 2);
    end

    // An empty run leaves its total held at the port, and a load is opened behind it with no beat offered.
    step = "core reset with a held total and an open load";
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd0);
    end
    reg_write(RUN_ADDR, {16'b0, 8'd0, 8'd9});
    forget_expected();
    clear_counts();
    expect_empty_totals(9, 1);
    res_ready_want = 1'b0;
    command_accepted(CMD_START);
    wait_idle(0, 2000);
    begin
      int waited = 0;
      while (!res_valid) begin
        @(posedge core_clk);
        waited++;
        if (waited > DRAIN_LIMIT) begin
          fail("the total of an ended run is not offered on the result stream");
        end
      end
      reg_write(LOAD_ADDR, {8'b0, 8'd3, 2'b0, 10'd0, 2'd0, 2'd2});
      load_window = 1'b1;
      command_accepted(CMD_LOAD);
      waited = 0;
      while (!ld_ready) begin
        @(posedge core_clk);
        waited++;
        if (waited > LOAD_BEAT_LIMIT) begin
          fail("ld_ready does not rise in a load");
        end
      end
    end
    #(DRIVE_DELAY);
    core_reset_for(16);
    res_ready_want = 1'b1;
    after_core_reset();
    expect_quiet(200);
    load_book();
    run_book(0, 1);

    step = "CTRL while the core is in reset";
    fork
      core_reset_for(100);
      begin
        repeat (60) @(posedge core_clk);
        reg_read(STATUS_ADDR, status);
        if (status[READY]) begin
          fail("STATUS.ready reads 1 deep inside a core reset");
        end
        reg_write_error(CTRL_ADDR, CMD_START);
        reg_write_error(CTRL_ADDR, CMD_CLEAR);
        reg_write(CTRL_ADDR, 32'h0);
        reg_write(RUN_ADDR, 32'h0000_0101);
        reg_expect(RUN_ADDR, 32'h0000_0101);
      end
    join
    after_core_reset();

    step = "config write held when the core enters reset";
    configure_run(1, 16);
    fork
      begin
        ahb_requests = '{write_request(CTRL_ADDR, CMD_START), write_request(RUN_ADDR, 32'h0000_0303),
                         write_request(CTRL_ADDR, CMD_CLEAR)};
        ahb_issue();
        if (ahb_replies[1].error) begin
          fail("RUN write held across a core reset answered with ERROR");
        end
        if (ahb_replies[1].waits == 0) begin
          fail("RUN write right behind a start was not held");
        end
        if (!ahb_replies[2].error) begin
          fail("CTRL clear held across a core reset answered with OKAY");
        end
      end
      begin
        @(posedge fab_clk);
        @(posedge fab_clk);
        #0.3;
        core_reset_for(16);
      end
    join
    after_core_reset();
    reg_expect(RUN_ADDR, 32'h0000_0303);
    expect_quiet(300);

    // ld_valid stays high across the end of the reset and the load follows at once
    step = "ld_valid high across the end of a core reset";
    read_book("tiny");
    fork
      core_reset_for(20);
      begin
        repeat (8) @(posedge core_clk);
        #(DRIVE_DELAY);
        ld_valid = 1'b1;
        ld_data = load_beat(1, 0, header(10), 0);
      end
    join
    wait_ready();
    reg_expect(ERRORS_ADDR, 32'h0);
    reg_expect(DONE_ADDR, 32'h0);
    reg_write(LOAD_ADDR, {8'b0, 8'd15, 2'b0, 10'(header(10)), 2'd0, 2'd1});
    load_window = 1'b1;
    fork
      drive_beats(1, 0, header(10), 16, 16);
      begin
        command_accepted(CMD_LOAD);
        wait_idle(0, 2000);
      end
    join
    expected_errors = '0;
    load_target(0, 0, header(8), header(9));
    load_target(2, 0, header(6), header(7));
    for (int tile = 0; tile < 4; tile++) begin
      load_target(3, tile, header(11), header(12 + tile));
    end
    run_book(0, 4);

    step = "access in the first cycle after a core reset";
    configure_run(0, 1);
    for (int tile = 0; tile < 4; tile++) begin
      reg_write(TCOUNT_ADDR + 12'(4 * tile), 32'd0);
    end
    forget_expected();
    clear_counts();
    core_reset_for(16);
    ahb_requests = '{write_request(CTRL_ADDR, CMD_START), read_request(STATUS_ADDR)};
    ahb_issue(1'b1);
    if (!ahb_replies[0].error) begin
      if (!ahb_replies[1].rdata[BUSY]) begin
        fail("start accepted in the first cycle after a core reset, but busy reads 0");
      end
      expect_empty_totals(0, 1);
    end
    $display("start in the first cycle after a core reset: %s", ahb_replies[0].error ? "ERROR" : "accepted");
    wait_ready();
    wait_idle(0, 20000);
    wait_delivered(DRAIN_LIMIT);
    expect_quiet(200);
    expected_errors = '0;
    expect_errors_reg();

    // a start whose handshake meets a core reset is never carried out
    read_book("tiny");
    load_book();
    for (int offset = 0; offset < 48; offset++) begin
      step = $sformatf("core reset swept over a start handshake, offset %0d", offset);
      configure_run(0, 1);
      forget_expected();
      clear_counts();
      @(posedge fab_clk);
      #0.1;
      fork
        begin
          ahb_requests = '{write_request(CTRL_ADDR, CMD_START)};
          ahb_issue();
          refused += ahb_replies[0].error;
        end
        begin
          #(offset * core_period_ns + 0.13 * (offset % 7));
          core_reset_for(16);
        end
      join
      after_core_reset();
      expect_quiet(150);
      reg_expect(DONE_ADDR, 32'h0);
      if (offset % 8 == 7) begin
        run_book(0, 1);
      end
    end
    $display("core reset sweep: %0d of 48 starts answered with ERROR", refused);
    run_book(0, 4);
  endtask

  // TEST: FABRIC RESET
  // Bus on each fab edge of transfer_across_fall, numbered from the fall of fab_rst_n (edge 1 is the first after it)
  typedef struct packed {
    logic accepted;    // an address phase of this slave
    logic ended;       // a data phase of this slave
    logic hresp;
    logic hreadyout;
  } fall_sample_t;

  fall_sample_t fall_samples [$];
  int fall_first_edge;   // edge of fall_samples[0]

  // One transfer accepted on fab edge accept, counted from a fall of fab_rst_n that lies phase ns after a fab edge.
  // The reset is held for hold fab cycles.
  task automatic transfer_across_fall(input ahb_request_t request, input int accept, input real phase, input int hold,
                                      output ahb_reply_t reply);
    int lead = accept > 1 ? accept - 1 : 0;   // edges before the address is driven
    int delay = lead + 1 - accept;           // edges before fab_rst_n falls
    bit open = 1'b1;
    fall_samples.delete();
    fall_first_edge = 1 - delay;
    @(posedge fab_clk);
    fork
      begin
        repeat (lead) @(posedge fab_clk);
        #(DRIVE_DELAY);
        ahb_requests = '{request};
        ahb_issue(1'b1);
        reply = ahb_replies[0];
        open = 1'b0;
      end
      begin
        repeat (delay) @(posedge fab_clk);
        #(phase);
        fab_reset_for(hold);
      end
      while (open) begin
        @(posedge fab_clk);
        fall_samples.push_back('{accepted: ahb_hsel && ahb_htrans[1] && ahb_hready,
                                 ended: data_phase_sel && ahb_hready, hresp: ahb_hresp, hreadyout: ahb_hreadyout});
      end
    join
  endtask

  // An erroneous transfer must end with ERROR. A response that completes before the reset acts on edge 3, or whose
  // first cycle ends there, must end on its own edge. Any other must wait until the slave has left reset, three
  // edges after the rise.
  function automatic void check_error_across_fall(input ahb_request_t request, input int accept, input int waits,
                                                  input int hold, input ahb_reply_t reply);
    int response_end = accept + waits + 2;
    int accepted_at = accept - 1;
    int ended_at = accept;
    foreach (fall_samples[index]) begin
      if (fall_samples[index].accepted) begin
        accepted_at = fall_first_edge + index;
      end
      if (fall_samples[index].ended) begin
        ended_at = fall_first_edge + index;
        break;
      end
    end
    if (accepted_at != accept) begin
      fail($sformatf("address phase accepted on fab edge %0d after the fall, %0d intended", accepted_at, accept));
    end
    if (!reply.error) begin
      fail($sformatf("%s of %03h across a fabric reset ended with OKAY", request.write ? "write" : "read", request.addr));
    end
    if (response_end <= 4 && ended_at != response_end) begin
      fail($sformatf("ERROR response to %03h ended on fab edge %0d after the fall, %0d expected", request.addr,
                     ended_at, response_end));
    end
    if (response_end > 4 && ended_at <= hold + 3) begin
      fail($sformatf("transfer to %03h ended on fab edge %0d after the fall, with the slave in reset up to edge %0d",
                     request.addr, ended_at, hold + 3));
    end
  endfunction

  // Kinds 3 and 4 take a wait state before their ERROR.
  function automatic ahb_request_t error_request(input int kind, input int variant);
    logic [11:0] read_only [4] = '{ID_ADDR, STATUS_ADDR, ERRORS_ADDR, DONE_ADDR};
    logic [11:0] outside [4] = '{12'h02C, 12'h040, 12'h7FC, 12'hFFC};
    logic [2:0] sizes [7] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    logic [3:0] pairs [6] = '{4'h3, 4'h5, 4'h6, 4'h9, 4'hA, 4'hC};
    ahb_request_t request;
    case (kind)
      0: request = write_request(read_only[variant % 4], 32'hFFFF_FFFF);
      1: begin
        request = variant % 2 == 0 ? write_request(RUN_ADDR, 32'h0000_0F0F) : read_request(ID_ADDR);
        request.size = sizes[variant % 7];
      end
      2: request = variant % 2 == 0 ? write_request(outside[variant / 2 % 4], 32'hFFFF_FFFF)
                                    : read_request(outside[variant / 2 % 4]);
      3: request = write_request(CTRL_ADDR, 32'(pairs[variant % 6]));
      default: request = write_request(TCOUNT_ADDR + 12'(4 * (variant % 4)), 32'd1025 + 32'(variant * 37 % 1023));
    endcase
    return request;
  endfunction

  task automatic test_fab_reset();
    ahb_reply_t reply;
    ahb_request_t request;
    int done_before;
    int runs_seen;
    int points;
    string kind_names [5] = '{"read-only write", "bad size", "unmapped address", "CTRL with two commands",
                              "TCOUNT above 1024"};

    read_book("small");
    load_book();

    step = "fabric reset mid-run";
    start_run(1, 16);
    wait (beats_seen >= 40);
    fab_reset_for(8);
    wait_ready();
    expect_fabric_reset_values();
    wait_idle(4, 40000);
    wait_delivered(DRAIN_LIMIT);
    expect_done_reg(16);

    step = "fabric reset mid-load";
    reg_write(LOAD_ADDR, {8'b0, 8'(header(12) / 4 - 1), 2'b0, 10'(header(11)), 2'd0, 2'd3});
    load_window = 1'b1;
    load_gap_percent = 50;
    fork
      drive_beats(3, 0, header(11), header(12) / 4, header(12) / 4);
      begin
        command_accepted(CMD_LOAD);
        repeat (3) @(posedge fab_clk);
        fab_reset_for(8);
        wait_ready();
        wait_idle(0, 4000);
      end
    join
    load_gap_percent = 0;
    if (load_taken != header(12) / 4) begin
      fail("a load did not go on through a fabric reset");
    end
    run_book(1, 4);

    step = "write in the first fabric cycle after release";
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    #0.4;
    fab_rst_n = 1'b1;
    ahb_requests = '{write_request(RUN_ADDR, 32'h0000_0707)};
    ahb_issue(1'b1);
    reply = ahb_replies[0];
    if (!reply.error) begin
      fail("write in the first fabric cycle after fab_rst_n rose answered with OKAY");
    end
    wait_ready();
    reg_expect(RUN_ADDR, 32'h0);
    reg_write(RUN_ADDR, 32'h0000_0808);
    reg_expect(RUN_ADDR, 32'h0000_0808);

    step = "read in the first fabric cycle after release";
    fab_rst_n = 1'b0;
    repeat (8) @(posedge fab_clk);
    #1.9;
    fab_rst_n = 1'b1;
    ahb_requests = '{read_request(ID_ADDR)};
    ahb_issue(1'b1);
    reply = ahb_replies[0];
    if (!reply.error) begin
      fail("read in the first fabric cycle after fab_rst_n rose answered with OKAY");
    end
    wait_ready();

    // an access accepted in the middle of the reset is answered after release
    step = "start accepted during a fabric reset";
    configure_run(1, 1);
    fork
      fab_reset_for(12);
      begin
        repeat (6) @(posedge fab_clk);
        ahb_single(write_request(CTRL_ADDR, CMD_START), reply);
        if (!reply.error) begin
          fail("start accepted during a fabric reset answered with OKAY");
        end
      end
    join
    wait_ready();
    expect_quiet(300);
    wait_idle(0, 100);

    // a start whose handshake meets a fabric reset runs completely or not at all
    done_before = 4;
    runs_seen = 0;
    for (int offset = 0; offset < 40; offset++) begin
      int first = 1 + offset % 16;
      step = $sformatf("fabric reset swept over a start handshake, offset %0d", offset);
      configure_run(first, 1);
      forget_expected();
      clear_counts();
      expect_scenarios(first, 1);
      @(posedge fab_clk);
      #0.1;
      fork
        begin
          ahb_requests = '{write_request(CTRL_ADDR, CMD_START)};
          ahb_issue();
        end
        begin
          #(offset * core_period_ns + 0.11 * (offset % 5));
          fab_reset_for(8);
        end
      join
      wait_ready();
      expect_fabric_reset_values();
      wait_idle(0, 4000);
      repeat (400) @(posedge core_clk);
      if (beats_seen == 0) begin
        expect_done_reg(done_before);
      end else begin
        if (!all_delivered()) begin
          fail($sformatf("a run that went on through a fabric reset lost %0d beats", outstanding()));
        end
        expect_done_reg(1);
        done_before = 1;
        runs_seen++;
      end
      forget_expected();
    end
    $display("fabric reset sweep: %0d of 40 starts ran", runs_seen);

    // Here the reset falls in the fabric cycle before the start is driven, so the write can still complete and raise
    // its request one fabric cycle before the registers clear. A command taken from the clearing registers would
    // run scenario 0 with no cashflows. The extra idle cycles move the core clock phase from one trial to the next.
    runs_seen = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int first = 1 + offset % 16;
      step = $sformatf("fabric reset just before a start is driven, offset %0d", offset);
      configure_run(first, 1);
      forget_expected();
      clear_counts();
      expect_scenarios(first, 1);
      repeat (1 + offset % 7) @(posedge fab_clk);
      #0.1;
      fork
        begin
          ahb_requests = '{write_request(CTRL_ADDR, CMD_START)};
          ahb_issue();
        end
        begin
          #(0.1 * offset);
          fab_reset_for(8);
        end
      join
      wait_ready();
      expect_fabric_reset_values();
      wait_idle(0, 4000);
      repeat (400) @(posedge core_clk);
      if (beats_seen == 0) begin
        expect_done_reg(done_before);
      end else begin
        if (!all_delivered()) begin
          fail($sformatf("a run that went on through a fabric reset lost %0d beats", outstanding()));
        end
        expect_done_reg(1);
        done_before = 1;
        runs_seen++;
      end
      forget_expected();
    end
    $display("fabric reset before a start: %0d of 24 starts ran", runs_seen);

    step = "fabric reset between the two cycles of an ERROR";
    request = write_request(ID_ADDR, 32'hFFFF_FFFF);
    transfer_across_fall(request, 2, 0.44 * fab_period_ns, 12, reply);
    check_error_across_fall(request, 2, 0, 12, reply);
    wait_ready();
    reg_expect(ID_ADDR, ID_VALUE);

    // Accepts on edges -2 to 4 put the reset after the response, between its cycles, in the wait state, before the
    // first cycle and ahead of the address phase.
    points = 0;
    for (int kind = 0; kind < 5; kind++) begin
      for (int accept = -2; accept <= 4; accept++) begin
        for (int slot = 0; slot < 5; slot++) begin
          real phase = fab_period_ns * (0.02 + 0.24 * slot);
          int hold = 8 + points % 9;
          request = error_request(kind, points);
          step = $sformatf("fabric reset across an ERROR, %s, accepted on edge %0d, fall %0.2f ns after an edge",
                           kind_names[kind], accept, phase);
          transfer_across_fall(request, accept, phase, hold, reply);
          check_error_across_fall(request, accept, kind >= 3 ? 1 : 0, hold, reply);
          wait_ready();
          reg_expect(ID_ADDR, ID_VALUE);
          reg_expect(STATUS_ADDR, 32'h1);
          points++;
        end
      end
    end
    $display("fabric reset across ERROR responses: %0d points", points);

    step = "after the fabric reset sweep";
    run_book(1, 16);
  endtask

  // TEST: RESETS AT MINIMUM LENGTH
  task automatic test_reset_min();
    read_book("tiny");
    load_book();
    step = "first run from a random start";
    run_book(0, 4);

    step = "both resets together, core released first";
    fork
      core_reset_for(16);
      fab_reset_for(8);
    join
    after_core_reset();
    expect_fabric_reset_values();
    load_book();
    run_book(0, 4);

    step = "both resets together, fabric released first";
    fork
      core_reset_for(30);
      fab_reset_for(8);
    join
    after_core_reset();
    expect_fabric_reset_values();
    load_book();
    run_book(0, 4);

    step = "fabric reset inside a core reset";
    fork
      core_reset_for(40);
      begin
        #(5 * core_period_ns + 0.37);
        fab_reset_for(8);
      end
    join
    after_core_reset();
    expect_fabric_reset_values();
    load_book();
    run_book(0, 4);

    step = "core reset alone mid-run";
    start_run(0, 4);
    wait (beats_seen >= 6);
    core_reset_for(16);
    after_core_reset();
    expect_quiet(100);
    load_book();
    run_book(0, 4);

    step = "fabric reset alone mid-run";
    start_run(0, 4);
    wait (beats_seen >= 6);
    fab_reset_for(8);
    wait_ready();
    expect_fabric_reset_values();
    wait_idle(0, 4000);
    wait_delivered(DRAIN_LIMIT);
    expect_done_reg(4);
    run_book(0, 4);
  endtask

  // TEST: COMMANDS AND STATUS AROUND RESETS
  realtime fab_rise_time = 0.0;

  always @(posedge fab_clk) begin
    fab_rise_time = $realtime;
  end

  // Both clocks return to the same phase after this many fab cycles (889 at 889 ps and 2.5 ns).
  function automatic longint phase_cycles();
    longint core_ps = longint'(core_period_ns * 1000.0);
    longint fab_ps = longint'(fab_period_ns * 1000.0);
    longint divisor = core_ps;
    longint remainder = fab_ps;
    while (remainder != 0) begin
      longint next = divisor % remainder;
      divisor = remainder;
      remainder = next;
    end
    return core_ps / divisor;
  endfunction

  // Opens a one-beat load of the base curve just after fab edge number slot, so that every such load starts at the
  // same clock phase, and returns the time from there to ld_ready rising.
  task automatic load_at(input longint slot, output longint latency_ps);
    realtime started;
    realtime rose;
    reg_write(LOAD_ADDR, {8'b0, 8'd0, 2'b0, 10'd0, 2'd0, 2'd1});
    if (fab_cycle >= slot) begin
      fail($sformatf("fab cycle %0d already past the load slot %0d", fab_cycle, slot));
    end
    while (fab_cycle < slot) begin
      @(posedge fab_clk);
      #(DRIVE_DELAY);
    end
    started = $realtime;
    load_window = 1'b1;
    fork
      drive_beats(1, 0, 0, 1, 1);
      begin
        command_accepted(CMD_LOAD);
        wait_idle(0, 400);
      end
      begin
        wait (ld_ready);
        rose = $realtime;
      end
    join
    latency_ps = longint'((rose - started) * 1000.0);
  endtask

  function automatic longint next_slot(input longint origin);
    longint period = phase_cycles();
    return origin + period * ((fab_cycle + 8 - origin + period - 1) / period);
  endfunction

  // Polls STATUS until the load that was just accepted shows loading.
  task automatic wait_loading();
    logic [31:0] status;
    longint start = fab_cycle;
    do begin
      reg_read(STATUS_ADDR, status);
      check_status_word(status);
      if (fab_cycle - start > 40) begin
        fail("STATUS.loading does not rise after an accepted load");
      end
    end while (!status[LOADING]);
  endtask

  // Waits for a core edge that comes low_ns to low_ns + 0.25 after the last fab edge.
  task automatic core_edge_after_fab(input real low_ns);
    real since;
    int edges = 0;
    do begin
      @(posedge core_clk);
      since = $realtime - fab_rise_time;
      edges++;
      if (edges > 200) begin
        fail($sformatf("no core edge %0.2f ns after a fab edge", low_ns));
      end
    end while (since < low_ns || since >= low_ns + 0.25);
  endtask

  task automatic test_reset_handshake();
    longint origin;
    longint later;
    longint first;
    logic [31:0] status;
    bit seen_ready;
    bit seen_reset;

    read_book("tiny");
    origin = fab_cycle;

    // The core has seen the request low throughout a reset, so the first command after it must be taken exactly
    // as fast as a later one started at the same clock phase. The power-on reset is followed by a clear, so that
    // the reference load is not the first command after a reset.
    step = "load at a fixed clock phase, reference";
    command_ok(CMD_CLEAR);
    load_at(next_slot(origin), later);

    step = "first load after a fabric reset alone";
    fab_reset_for(8);
    wait_ready();
    load_at(next_slot(origin), first);
    if (first != later) begin
      fail($sformatf("ld_ready rose %0d ps after the first load command behind a fabric reset, %0d ps after a later one",
                     first, later));
    end

    step = "first load after a core reset alone";
    core_reset_for(16);
    after_core_reset();
    load_at(next_slot(origin), first);
    if (first != later) begin
      fail($sformatf("ld_ready rose %0d ps after the first load command behind a core reset, %0d ps after a later one",
                     first, later));
    end
    $display("load command to ld_ready: %0d ps at every start", later);

    // A core reset cuts an open load while STATUS is read in every fab cycle. The reset is asserted just after a
    // core edge that lies 0 to 2.5 ns after a fab edge, in ten steps, so that the edge at which the reset acts meets
    // every position between two fab edges.
    for (int bin = 0; bin < 10; bin++) begin
      step = $sformatf("STATUS in every fab cycle while a core reset cuts a load, core edge %0.2f ns after a fab edge",
                       0.25 * bin);
      reg_write(LOAD_ADDR, {8'b0, 8'd255, 2'b0, 10'd0, 2'd0, 2'd3});
      load_window = 1'b1;
      command_accepted(CMD_LOAD);
      wait_loading();
      ahb_requests.delete();
      repeat (32) begin
        ahb_requests.push_back(read_request(STATUS_ADDR));
      end
      fork
        ahb_issue();
        begin
          core_edge_after_fab(0.25 * bin);
          #(DRIVE_DELAY);
          core_reset_for(16);
        end
      join
      seen_ready = 1'b0;
      seen_reset = 1'b0;
      foreach (ahb_replies[index]) begin
        status = ahb_replies[index].rdata;
        check_status_word(status);
        if (status[READY] && status[LOADING] && !seen_reset) begin
          seen_ready = 1'b1;
        end
        if (!status[READY]) begin
          seen_reset = 1'b1;
        end
      end
      if (!seen_ready || !seen_reset) begin
        fail("the STATUS reads did not span the moment the core reset reached the fabric side");
      end
      after_core_reset();
    end
  endtask

  // TEST: CLEAR WITH FLAGS IN FLIGHT
  // Each pair of books holds one memory image. The _stray book counts one more cashflow in every tile, of a tag that
  // no bond of the tile opens, so every scenario of it sets flag 1 in every tile.
  localparam int SWEEP_SCENARIOS = 2;
  localparam int SWEEP_STALL = 256;    // core cycles, longer than a whole sweep run

  // Starts count scenarios of the current book and writes clear once delay core cycles have passed since the start
  // write ended. distance is the number of core cycles between the ends of the two writes.
  task automatic clear_into_run(input int count, input int delay, input int stall, output int distance);
    longint origin;
    start_run(0, count);
    origin = ahb_replies[0].cycle;
    wait (core_cycle >= origin + longint'(delay));
    command_ok(CMD_CLEAR);
    distance = int'(ahb_replies[0].cycle - origin);
    expected_errors = '0;
    if (stall > 0) begin
      res_ready_want = 1'b0;
      repeat (stall) @(posedge core_clk);
      res_ready_want = 1'b1;
    end
  endtask

  // One point a core cycle, from the end of the start write to the last total of a run with no clear.
  task automatic sweep_clear(input int span, input int stall);
    string mode = stall > 0 ? "res_ready stalled" : "res_ready high";
    bit reached [int];
    int distance;
    int nearest = 1 << 30;
    int farthest = 0;
    for (int delay = 0; delay <= span; delay++) begin
      step = $sformatf("flags before a clear %0d core cycles into a run, %s", delay, mode);
      read_book("sweep_stray");
      start_run(0, 1);
      finish_run(1, 0);

      step = $sformatf("clear %0d core cycles into a run, %s", delay, mode);
      read_book("sweep");
      clear_into_run(SWEEP_SCENARIOS, delay, stall, distance);
      finish_run(SWEEP_SCENARIOS, 0);
      reached[distance] = 1'b1;
      nearest = distance < nearest ? distance : nearest;
      farthest = distance > farthest ? distance : farthest;
    end
    $display("clear swept with %s: %0d points, clear written %0d to %0d core cycles after the start (%0d distinct)",
             mode, span + 1, nearest, farthest, reached.num());
  endtask

  task automatic test_clear();
    longint origin;
    int distance;
    int span;

    // flags left by one run, cleared 85 cycles into the next
    read_book("clear_stray");
    load_book();
    step = "stray cashflows in every tile";
    run_book(0, 1);
    if (expected_errors != 32'h0000_2222) begin
      fail($sformatf("the clear_stray book gives flags %05h, not flag 1 in every tile", expected_errors));
    end

    step = "clear 85 core cycles into a run of eight scenarios";
    read_book("clear");
    clear_into_run(8, 85, 0, distance);
    expect_errors_reg();
    finish_run(8, 4);

    // Scenarios that start after the clear has reached the tiles set the flags again.
    step = "flags set in scenarios after a clear";
    read_book("clear_stray");
    start_run(0, 8);
    wait (totals_seen >= 1);
    command_ok(CMD_CLEAR);
    expected_errors = '0;
    finish_run(8, 4);

    step = "sweep run with no clear";
    clear_errors();
    read_book("sweep_stray");
    load_book();
    read_book("sweep");
    start_run(0, SWEEP_SCENARIOS);
    origin = ahb_replies[0].cycle;
    finish_run(SWEEP_SCENARIOS, 4);
    span = int'(total_cycles[SWEEP_SCENARIOS - 1] - origin);

    sweep_clear(span, 0);
    sweep_clear(span, SWEEP_STALL);
  endtask

  // WATCHDOG
  initial begin : watchdog
    real limit_us;
    string name;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) begin
      limit_us = 150.0;

      // The clear run is about 500 short runs back to back.
      if ($value$plusargs("test=%s", name) && name == "clear") begin
        limit_us = 600.0;
      end
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", limit_us));
  end

  // SEQUENCE
  // Each test is a process of its own, so that no single process grows too large to compile.
  bit test_ready = 1'b0;
  bit test_known = 1'b0;

  task automatic end_test();
    step = "end";
    expect_quiet(100);
    pass();
  endtask

  initial begin : main_sequence
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    show_beats = $test$plusargs("show_beats");
    show_ahb = $test$plusargs("show_ahb");
    power_on();
    step = "start";
    test_ready = 1'b1;
    #1;
    if (!test_known) begin
      fail("unknown test");
    end
  end

  initial begin : workload_test
    wait (test_ready);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      end_test();
    end
  end

  initial begin : review_test
    wait (test_ready);
    if (test_name == "review") begin
      test_known = 1'b1;
      test_review();
      end_test();
    end
  end

  initial begin : abort_test
    wait (test_ready);
    if (test_name == "abort") begin
      test_known = 1'b1;
      test_abort();
      end_test();
    end
  end

  initial begin : errors_test
    wait (test_ready);
    if (test_name == "errors") begin
      test_known = 1'b1;
      test_errors();
      end_test();
    end
  end

  initial begin : ahb_test
    wait (test_ready);
    if (test_name == "ahb") begin
      test_known = 1'b1;
      test_ahb();
      end_test();
    end
  end

  initial begin : stream_test
    wait (test_ready);
    if (test_name == "stream") begin
      test_known = 1'b1;
      test_stream();
      end_test();
    end
  end

  initial begin : core_reset_test
    wait (test_ready);
    if (test_name == "core_reset") begin
      test_known = 1'b1;
      test_core_reset();
      end_test();
    end
  end

  initial begin : fab_reset_test
    wait (test_ready);
    if (test_name == "fab_reset") begin
      test_known = 1'b1;
      test_fab_reset();
      end_test();
    end
  end

  initial begin : reset_min_test
    wait (test_ready);
    if (test_name == "reset_min") begin
      test_known = 1'b1;
      test_reset_min();
      end_test();
    end
  end

  initial begin : reset_handshake_test
    wait (test_ready);
    if (test_name == "reset_handshake") begin
      test_known = 1'b1;
      test_reset_handshake();
      end_test();
    end
  end

  initial begin : clear_test
    wait (test_ready);
    if (test_name == "clear") begin
      test_known = 1'b1;
      test_clear();
      end_test();
    end
  end

endmodule
