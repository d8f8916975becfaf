`timescale 1ns / 1ps

module pcc_cluster_port_tb;

  import pcc_tb_pkg::*;

  localparam int CREDITS = 5;
  localparam int PAGE_PARAM = 2;
  localparam int PAGE_RESULT0 = 3;
  localparam int PAGE_UCODE = 5;

  real clk_period_ns;
  logic clk;
  logic rst_n;

  logic        host_req;
  logic        host_we;
  logic [12:0] host_addr;
  logic [63:0] host_wdata;
  logic [7:0]  host_wstrb;
  logic        host_last;
  logic        host_gnt;
  logic        host_rvalid;
  logic        host_err;
  logic [63:0] host_rdata;
  logic        ctl_start;
  logic        ctl_halt;
  logic [7:0]  ctl_flag_set;
  logic [7:0]  ctl_flag_clr;
  logic        ctl_busy;
  logic        ctl_waiting;
  logic        ctl_quiet;
  logic        ctl_done;
  logic [7:0]  ctl_flags;
  logic [1:0]  ctl_err;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pcc_cluster dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_req     (host_req),
    .host_we      (host_we),
    .host_addr    (host_addr),
    .host_wdata   (host_wdata),
    .host_wstrb   (host_wstrb),
    .host_last    (host_last),
    .host_gnt     (host_gnt),
    .host_rvalid  (host_rvalid),
    .host_err     (host_err),
    .host_rdata   (host_rdata),
    .ctl_start    (ctl_start),
    .ctl_halt     (ctl_halt),
    .ctl_flag_set (ctl_flag_set),
    .ctl_flag_clr (ctl_flag_clr),
    .ctl_busy     (ctl_busy),
    .ctl_waiting  (ctl_waiting),
    .ctl_quiet    (ctl_quiet),
    .ctl_done     (ctl_done),
    .ctl_flags    (ctl_flags),
    .ctl_err      (ctl_err),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.25;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // checks and verdict
  string test_name;
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40)
        $display("BENCH FAIL: %s (%0.3f ns, cycle %0d)", what, $realtime, cycle);
    end
  endfunction

  function automatic void note(string what);
    $display("[cycle %0d] %s", cycle, what);
  endfunction

  task automatic finish_run();
    $display("cycles %0d", cycle);
    $display("checks %0d, failures %0d", checks, failures);
    if (checks == 0)
      $display("BENCH FAIL: run %s made no check", test_name);
    else if (failures != 0)
      $display("BENCH FAIL: run %s, %0d of %0d checks failed", test_name, failures, checks);
    else
      $display("BENCH PASS");
    $finish(0);
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog expired in run %s after %0.0f ns", test_name, $realtime);
    $finish(0);
  end

  // reference model of the host port
  typedef struct {
    logic        we;
    logic [12:0] addr;
    logic [63:0] wdata;
    logic [7:0]  wstrb;
    logic        last;
  } access_t;

  typedef struct {
    bit          error;
    bit          known;
    logic [63:0] rdata;
    string       what;
  } response_t;

  logic [63:0]  space_data [5][512];
  bit           space_known [5][512];
  logic [127:0] ucode_data [256];
  bit           ucode_known [256];
  logic [7:0]   model_flags = 8'h00;
  bit           model_quiet = 1'b1;
  bit           staged = 1'b0;
  int           staged_row;
  logic [63:0]  staged_low;

  function automatic int flag_of_page(int page);
    case (page)
      0: return 0;
      1: return 1;
      2: return 4;
      3: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic response_t model(access_t access);
    response_t response;
    int page;
    int word;
    int row;
    bit high;
    bit refused;
    bit full;

    page = int'(access.addr[12:9]);
    word = int'(access.addr[8:0]);
    response.error = 1'b0;
    response.known = 1'b1;
    response.rdata = 64'h0;
    response.what = "";

    if (page == PAGE_UCODE) begin
      row = word / 2;
      high = access.addr[0];
      refused = !model_quiet;
      if (access.we) begin
        refused = refused || access.wstrb != 8'hff || access.last != high;
        refused = refused || (high && !(staged && staged_row == row));
        if (!refused && high) begin
          ucode_data[row] = {access.wdata, staged_low};
          ucode_known[row] = 1'b1;
        end
        staged = !refused && !high;
        staged_row = row;
        staged_low = access.wdata;
      end else if (!refused) begin
        response.known = ucode_known[row];
        response.rdata = high ? ucode_data[row][127:64] : ucode_data[row][63:0];
      end
      response.error = refused;
      return response;
    end

    refused = page > PAGE_UCODE || (page != PAGE_PARAM && word > 255);
    refused = refused || model_flags[flag_of_page(page)];
    response.error = refused;
    if (refused)
      return response;

    if (access.we) begin
      full = 1'b1;
      for (int lane = 0; lane < 8; lane++) begin
        if (page >= PAGE_RESULT0 && lane >= 4)
          continue;
        if (access.wstrb[lane])
          space_data[page][word][8 * lane +: 8] = access.wdata[8 * lane +: 8];
        else
          full = 1'b0;
      end
      if (full)
        space_known[page][word] = 1'b1;
    end else begin
      response.known = space_known[page][word];
      response.rdata = space_data[page][word];
    end
    return response;
  endfunction

  // sender, which holds the credits
  // a grant is counted one cycle late, as the top's arbiter does, so a returned credit is
  // spent two cycles after the grant at the earliest
  int credits;
  int credit_stalls = 0;
  logic grant_seen;
  response_t pending [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
      grant_seen <= 1'b0;
    end else begin
      grant_seen <= host_gnt;
      credits <= credits - int'(host_req) + int'(grant_seen);
      if (credits - int'(host_req) + int'(grant_seen) > CREDITS)
        check(1'b0, "a grant returns a credit that was never spent");
    end
  end

  // an expected_error of -1 takes the outcome from the model alone
  task automatic send(input logic we, input logic [12:0] addr, input logic [63:0] wdata, input logic [7:0] wstrb,
                      input logic last, input int expected_error, input string what);
    access_t access;
    response_t response;

    access.we = we;
    access.addr = addr;
    access.wdata = wdata;
    access.wstrb = wstrb;
    access.last = last;
    response = model(access);
    response.what = what;
    if (expected_error >= 0) begin
      if (response.error != expected_error[0])
        check(1'b0, $sformatf("model and stated outcome differ for %s", what));
      response.error = expected_error[0];
    end
    pending.push_back(response);

    while (credits == 0) begin
      credit_stalls++;
      @(negedge clk);
    end
    host_req = 1'b1;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_wstrb = wstrb;
    host_last = last;
    @(negedge clk);
    host_req = 1'b0;
  endtask

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((pending.size() != 0 || credits != CREDITS) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    check(pending.size() == 0 && credits == CREDITS, $sformatf("every access of %s answered and its credit returned", what));
    pending.delete();
  endtask

  // responses in request order
  bit started = 1'b0;
  bit reset_edge = 1'b0;

  always @(posedge clk) begin
    response_t response;
    if (started && reset_edge) begin
      if (host_gnt || host_rvalid)
        check(1'b0, "grant or response from a cluster in reset");
    end else if (started && host_rvalid) begin
      if (pending.size() == 0) begin
        check(1'b0, "response with no access outstanding");
      end else begin
        response = pending.pop_front();
        check(host_err == response.error,
              $sformatf("%s: host_err %0d, expected %0d", response.what, host_err, response.error));
        if (response.known)
          check(host_rdata == response.rdata,
                $sformatf("%s: read data %016h, expected %016h", response.what, host_rdata, response.rdata));
      end
    end
    reset_edge <= !rst_n;
    if (!rst_n)
      started <= 1'b1;
  end

  // access tasks
  function automatic logic [12:0] address(int page, int word);
    return {4'(page), 9'(word)};
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  task automatic ucode_half(input int row, input int high, input logic [63:0] data, input int expected_error,
                            input string what);
    send(1'b1, address(PAGE_UCODE, 2 * row + high), data, 8'hff, 1'(high), expected_error, what);
  endtask

  task automatic ucode_word(input int row, input logic [127:0] data, input string what);
    ucode_half(row, 0, data[63:0], 0, {what, ", low half"});
    ucode_half(row, 1, data[127:64], 0, {what, ", high half"});
  endtask

  task automatic ucode_readback(input int row, input string what);
    send(1'b0, address(PAGE_UCODE, 2 * row), 64'h0, 8'h00, 1'b0, 0, $sformatf("%s, word %0d low half", what, row));
    send(1'b0, address(PAGE_UCODE, 2 * row + 1), 64'h0, 8'h00, 1'b0, 0, $sformatf("%s, word %0d high half", what, row));
  endtask

  task automatic pulse_control(input logic start, input logic halt, input logic [7:0] set, input logic [7:0] clear);
    ctl_start = start;
    ctl_halt = halt;
    ctl_flag_set = set;
    ctl_flag_clr = clear;
    @(negedge clk);
    ctl_start = 1'b0;
    ctl_halt = 1'b0;
    ctl_flag_set = 8'h00;
    ctl_flag_clr = 8'h00;
  endtask

  task automatic fill_space(input int page, input int words);
    for (int word = 0; word < words; word++)
      send(1'b1, address(page, word), random64(), 8'hff, 1'b0, 0, $sformatf("page %0d word %0d filled", page, word));
  endtask

  task automatic readback_space(input int page, input int words, input string what);
    for (int word = 0; word < words; word++)
      send(1'b0, address(page, word), 64'h0, 8'h00, 1'b0, -1, $sformatf("%s, page %0d word %0d", what, page, word));
  endtask

  task automatic readback_all(input string what);
    for (int page = 0; page < PAGE_UCODE; page++)
      readback_space(page, page == PAGE_PARAM ? 512 : 256, what);
    for (int row = 0; row < 256; row++)
      ucode_readback(row, what);
    drain(what);
  endtask

  // random traffic over every page, with microcode words mostly written as pairs
  task automatic random_traffic(input int count, input string what);
    int page;
    int word;
    int choice;
    logic we;
    logic [7:0] strobes;
    logic last;

    for (int index = 0; index < count; index++) begin
      choice = $urandom_range(0, 99);
      if (choice < 80)
        page = $urandom_range(0, 4);
      else if (choice < 92)
        page = PAGE_UCODE;
      else
        page = $urandom_range(6, 15);
      word = (page == PAGE_PARAM || page == PAGE_UCODE || $urandom_range(0, 9) == 0) ? $urandom_range(0, 511)
                                                                                      : $urandom_range(0, 255);
      we = 1'($urandom_range(0, 1));
      choice = $urandom_range(0, 9);
      strobes = choice < 5 ? 8'hff : choice < 6 ? 8'h00 : 8'($urandom);
      last = 1'($urandom_range(0, 1));

      if (page == PAGE_UCODE && we && $urandom_range(0, 3) != 0) begin
        ucode_half(word / 2, 0, random64(), -1, $sformatf("%s %0d, microcode low half", what, index));
        ucode_half(word / 2, 1, random64(), -1, $sformatf("%s %0d, microcode high half", what, index));
        continue;
      end
      // no empty microcode write, because the refusal rule and the empty-write rule give it opposite outcomes
      if (page == PAGE_UCODE) begin
        if (strobes == 8'h00)
          strobes = 8'h0f;
        if ($urandom_range(0, 7) != 0)
          last = word[0];
      end
      send(we, address(page, word), random64(), strobes, last, -1,
           $sformatf("%s %0d, %s page %0d word %0d strobes %02h", what, index, we ? "write" : "read", page, word,
                     strobes));
    end
    drain(what);
  endtask

  initial begin
    longint unsigned first_cycle;
    int waited;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "host_port";
    host_req = 1'b0;
    host_we = 1'b0;
    host_addr = 13'h0;
    host_wdata = 64'h0;
    host_wstrb = 8'h00;
    host_last = 1'b0;
    ctl_start = 1'b0;
    ctl_halt = 1'b0;
    ctl_flag_set = 8'h00;
    ctl_flag_clr = 8'h00;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    for (int page = 0; page < PAGE_UCODE; page++) begin
      for (int word = 0; word < 512; word++) begin
        space_data[page][word] = 64'h0;
        space_known[page][word] = 1'b0;
      end
    end
    for (int row = 0; row < 256; row++)
      ucode_known[row] = 1'b0;

    // requests while in reset are not taken
    repeat (4) @(negedge clk);
    for (int word = 0; word < 3; word++) begin
      host_req = 1'b1;
      host_we = 1'b1;
      host_addr = address(0, word);
      host_wstrb = 8'hff;
      @(negedge clk);
    end
    host_req = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(negedge clk);
    check(credits == CREDITS && pending.size() == 0, "no request taken during reset");
    check(ctl_quiet && !ctl_busy && !ctl_waiting && !ctl_done, "cluster halted and quiet after reset");
    check(ctl_flags == 8'h00 && ctl_err == 2'b00, "flags and errors clear after reset");

    // lone high half with nothing staged
    note("microcode staging");
    ucode_half(40, 1, random64(), 1, "high half after reset, nothing staged");
    for (int row = 40; row < 48; row++)
      ucode_word(row, {random64(), random64()}, $sformatf("word %0d", row));
    for (int row = 40; row < 48; row++)
      ucode_readback(row, "whole word written as two halves");

    // lone high half right after a completed pair
    ucode_word(40, {random64(), random64()}, "word 40 rewritten");
    ucode_half(40, 1, random64(), 1, "second high half right after a completed pair");
    ucode_readback(40, "word 40 after the refused high half");
    ucode_half(40, 1, random64(), 1, "third high half");
    ucode_readback(40, "word 40 after the third high half");

    // a low half to another word drops the first low half
    ucode_half(41, 0, random64(), 0, "word 41 low half");
    ucode_half(42, 0, random64(), 0, "word 42 low half");
    ucode_half(41, 1, random64(), 1, "word 41 high half after word 42 low half");
    ucode_half(42, 1, random64(), 1, "word 42 high half after a refused write");
    ucode_readback(41, "word 41 after its dropped half");
    ucode_readback(42, "word 42 after its dropped half");

    // a second low half of the same word replaces the first
    ucode_half(43, 0, random64(), 0, "word 43 low half");
    ucode_half(43, 0, random64(), 0, "word 43 low half again");
    ucode_half(43, 1, random64(), 0, "word 43 high half");
    ucode_readback(43, "word 43 built from the second low half");

    // high half of another word
    ucode_half(44, 0, random64(), 0, "word 44 low half");
    ucode_half(45, 1, random64(), 1, "word 45 high half with word 44 staged");
    ucode_half(44, 1, random64(), 1, "word 44 high half after a refused write");
    ucode_readback(44, "word 44 after a high half of another word");
    ucode_readback(45, "word 45 after its refused high half");

    // refused formats drop the staged half
    ucode_half(46, 0, random64(), 0, "word 46 low half");
    send(1'b1, address(PAGE_UCODE, 2 * 47), random64(), 8'h7f, 1'b0, 1, "word 47 low half with a strobe off");
    ucode_half(46, 1, random64(), 1, "word 46 high half after a strobe error");
    ucode_half(46, 0, random64(), 0, "word 46 low half");
    send(1'b1, address(PAGE_UCODE, 2 * 47), random64(), 8'hff, 1'b1, 1, "word 47 low half marked last");
    ucode_half(46, 1, random64(), 1, "word 46 high half after a last error");
    ucode_half(46, 0, random64(), 0, "word 46 low half");
    send(1'b1, address(PAGE_UCODE, 2 * 46 + 1), random64(), 8'hff, 1'b0, 1, "word 46 high half not marked last");
    ucode_half(46, 1, random64(), 1, "word 46 high half after it was refused");
    ucode_half(47, 0, random64(), 0, "word 47 low half");
    send(1'b1, address(PAGE_UCODE, 2 * 47 + 1), random64(), 8'hef, 1'b1, 1, "word 47 high half with a strobe off");
    ucode_readback(46, "word 46 after refused halves");
    ucode_readback(47, "word 47 after refused halves");
    drain("microcode staging");

    // every space written and read back, one access per cycle
    note("fill and read back");
    credit_stalls = 0;
    first_cycle = cycle;
    for (int page = 0; page < PAGE_UCODE; page++)
      fill_space(page, page == PAGE_PARAM ? 512 : 256);
    for (int row = 0; row < 256; row++)
      ucode_word(row, {random64(), random64()}, $sformatf("word %0d", row));
    drain("fill");
    check(credit_stalls == 0, $sformatf("full writes sent every cycle on five credits (%0d stalls)", credit_stalls));
    check(cycle - first_cycle < 2048 + 64, $sformatf("2048 full writes took %0d cycles", cycle - first_cycle));
    credit_stalls = 0;
    first_cycle = cycle;
    readback_all("read back after fill");
    check(credit_stalls == 0, $sformatf("reads sent every cycle on five credits (%0d stalls)", credit_stalls));
    check(cycle - first_cycle < 2048 + 64, $sformatf("2048 reads took %0d cycles", cycle - first_cycle));

    // partial writes merge, two cycles each
    note("partial writes");
    first_cycle = cycle;
    for (int index = 0; index < 128; index++) begin
      logic [7:0] strobes;
      strobes = 8'($urandom);
      if (strobes == 8'hff || strobes == 8'h00)
        strobes = 8'h5a;
      send(1'b1, address(1, index), random64(), strobes, 1'b0, 0, $sformatf("partial write %0d", index));
    end
    drain("partial writes");
    check(cycle - first_cycle < 2 * 128 + 64, $sformatf("128 partial writes took %0d cycles", cycle - first_cycle));
    for (int index = 0; index < 64; index++)
      send(1'b1, address(PAGE_RESULT0 + index % 2, index), random64(), 8'($urandom), 1'b0, 0,
           $sformatf("result buffer write %0d", index));
    send(1'b1, address(0, 9), random64(), 8'h00, 1'b0, 0, "write with every strobe off");
    send(1'b1, address(PAGE_PARAM, 300), random64(), 8'h00, 1'b0, 0, "parameter write with every strobe off");
    readback_space(1, 128, "after partial writes");
    readback_space(PAGE_RESULT0, 64, "result buffer 0 after partial writes");
    readback_space(PAGE_RESULT0 + 1, 64, "result buffer 1 after partial writes");
    send(1'b0, address(0, 9), 64'h0, 8'h00, 1'b0, 0, "word left by an empty write");
    send(1'b0, address(PAGE_PARAM, 300), 64'h0, 8'h00, 1'b0, 0, "parameter word left by an empty write");
    drain("partial writes read back");

    // unmapped accesses
    note("unmapped");
    for (int page = 0; page < 16; page++) begin
      if (page == PAGE_PARAM || page == PAGE_UCODE)
        continue;
      send(1'b1, address(page, page < PAGE_UCODE ? 256 + page : page), random64(), 8'hff, 1'b0, 1,
           $sformatf("write to unmapped page %0d", page));
      send(1'b0, address(page, page < PAGE_UCODE ? 511 - page : 511), 64'h0, 8'h00, 1'b0, 1,
           $sformatf("read of unmapped page %0d", page));
    end
    for (int page = 0; page < PAGE_UCODE; page++)
      if (page != PAGE_PARAM)
        readback_space(page, 16, "after unmapped writes");
    drain("unmapped");

    // microcode refused while the cluster runs
    note("microcode while running");
    ucode_word(0, u_ctrl(C_WAIT, 5), "wait on flag 5");
    for (int row = 1; row < 4; row++)
      ucode_word(row, u_idle(), "idle word");
    ucode_half(48, 0, random64(), 0, "word 48 low half before the start");
    drain("program");
    pulse_control(1'b1, 1'b0, 8'h00, 8'h00);
    waited = 0;
    while (!(ctl_waiting && !ctl_quiet) && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(ctl_waiting && ctl_busy && !ctl_quiet, "cluster waits on flag 5 after a start");
    model_quiet = 1'b0;
    send(1'b0, address(PAGE_UCODE, 80), 64'h0, 8'h00, 1'b0, 1, "microcode read while running");
    ucode_half(48, 1, random64(), 1, "word 48 high half while running");
    send(1'b1, address(0, 20), random64(), 8'hff, 1'b0, 0, "input buffer write while running");
    send(1'b0, address(0, 20), 64'h0, 8'h00, 1'b0, 0, "input buffer read while running");
    drain("microcode while running");
    pulse_control(1'b0, 1'b1, 8'h00, 8'h00);
    waited = 0;
    while (!ctl_quiet && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    check(ctl_quiet && !ctl_busy && !ctl_done, "cluster quiet after a halt, and not done");
    model_quiet = 1'b1;
    ucode_half(48, 1, random64(), 1, "word 48 high half after the halt");
    ucode_readback(48, "word 48 after refused halves");
    ucode_readback(0, "program word 0");
    drain("after the halt");

    // spaces owned by the cluster refuse the host, and keep a staged half
    note("owner flags");
    pulse_control(1'b0, 1'b0, 8'h11, 8'h00);
    repeat (4) @(negedge clk);
    check(ctl_flags == 8'h11, "flags 0 and 4 set");
    model_flags = 8'h11;
    ucode_half(49, 0, random64(), 0, "word 49 low half");
    send(1'b1, address(0, 30), random64(), 8'hff, 1'b0, 1, "write to owned input buffer 0");
    send(1'b0, address(0, 30), 64'h0, 8'h00, 1'b0, 1, "read of owned input buffer 0");
    send(1'b1, address(PAGE_PARAM, 31), random64(), 8'h0f, 1'b0, 1, "partial write to the owned parameter space");
    send(1'b1, address(PAGE_PARAM, 300), random64(), 8'hff, 1'b0, 1, "write to the owned parameter space, macro 1");
    send(1'b0, address(PAGE_PARAM, 301), 64'h0, 8'h00, 1'b0, 1, "read of the owned parameter space");
    send(1'b1, address(1, 30), random64(), 8'hff, 1'b0, 0, "write to input buffer 1, host owned");
    send(1'b0, address(1, 30), 64'h0, 8'h00, 1'b0, 0, "read of input buffer 1");
    send(1'b1, address(PAGE_RESULT0, 30), random64(), 8'hff, 1'b0, 0, "write to result buffer 0");
    ucode_half(49, 1, random64(), 0, "word 49 high half after other spaces");
    ucode_readback(49, "word 49 across other spaces");
    drain("owner flags");
    pulse_control(1'b0, 1'b0, 8'h00, 8'h1f);
    repeat (4) @(negedge clk);
    check(ctl_flags == 8'h11, "host clear of flags 0 to 4 ignored");
    send(1'b0, address(0, 31), 64'h0, 8'h00, 1'b0, 1, "input buffer 0 still owned");
    random_traffic(600, "random with flags 0 and 4 set");

    // core reset in mid-traffic, requests during it, an access in the first cycle after it
    note("reset in mid-traffic");
    send(1'b1, address(PAGE_UCODE, 1), random64(), 8'h0f, 1'b1, 1, "refused microcode write drops any staged half");
    for (int index = 0; index < 24; index++)
      send(1'b1, address(index % 2 ? 1 : PAGE_RESULT0, index), random64(), index % 3 ? 8'hff : 8'h3c, 1'b0, -1,
           $sformatf("write %0d cut by reset", index));
    rst_n = 1'b0;
    @(negedge clk);
    pending.delete();
    for (int index = 0; index < 24; index++)
      if (index % 2)
        space_known[1][index] = 1'b0;
      else
        space_known[PAGE_RESULT0][index] = 1'b0;
    for (int word = 40; word < 43; word++) begin
      host_req = 1'b1;
      host_we = 1'b1;
      host_addr = address(PAGE_RESULT0 + 1, word);
      host_wdata = random64();
      host_wstrb = 8'hff;
      @(negedge clk);
    end
    host_req = 1'b0;
    model_flags = 8'h00;
    rst_n = 1'b1;
    send(1'b0, address(PAGE_RESULT0 + 1, 40), 64'h0, 8'h00, 1'b0, 0, "read in the first cycle after reset");
    drain("first access after reset");
    check(ctl_flags == 8'h00 && ctl_quiet, "reset clears the owner flags and leaves the cluster quiet");
    readback_all("after reset");

    random_traffic(600, "random after reset");
    readback_all("final read back");

    finish_run();
  end

endmodule
