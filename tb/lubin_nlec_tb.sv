`timescale 1ns/1fs

module lubin_nlec_tb;

  // PORTS

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i = '0;
  logic [15:0] ref_q = '0;
  logic        rx_valid = 1'b0;
  logic [15:0] rx_i = '0;
  logic [15:0] rx_q = '0;
  logic        clean_valid;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [2:0]  pprot = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  lubin_nlec dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .rx_valid    (rx_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .clean_valid (clean_valid),
    .clean_i     (clean_i),
    .clean_q     (clean_q),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .paddr       (paddr),
    .pwdata      (pwdata),
    .pstrb       (pstrb),
    .pprot       (pprot),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULTS

  longint cyc = 0;              // core cycle; at a posedge, the cycle that ends there
  int     fails = 0;
  string  test_name = "";
  bit     expect_latency = 0;
  int     messages = 40;        // failed checks printed, +messages=N

  function automatic void fail(string message);
    fails++;
    if (fails <= messages) $display("CHECK FAILED at %0.3f ns, cycle %0d: %s", $realtime, cyc, message);
    else if (fails == messages + 1) $display("further failed checks are counted only");
  endfunction

  `include "lubin_tb_apb.svh"
  `include "lubin_tb_stream.svh"

  bit finished = 0;

  // A run ends here; the caller is held so that nothing prints after the verdict.
  task automatic finish_run();
    if (finished) forever #1000.0;
    finished = 1;
    if (latency_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_min != latency_max)
        fail($sformatf("latency ranges from %0d to %0d cycles", latency_min, latency_max));
    end else if (expect_latency) begin
      fail("no latency measured");
    end
    if (landings > 0)
      $display("%0d configuration writes enabled %0d to %0d cycles after the take-up before theirs",
               landings, landing_min, landing_max);
    if (pairs > 0) $display("%0d write pairs in long take-up windows", pairs);
    $display("run %s: %0d clean samples checked, %0d APB accesses, core accesses up to %0d wait states",
             test_name, samples_checked, apb_accesses, apb_core_wait_max);
    if (fails == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d checks failed)", fails);
    $finish;
    forever #1000.0;
  endtask

  // CLOCKS

  real period_ns = 0.941;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The pclk offset keeps its edges off the core clock's grid.
  initial begin
    #3.3001;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // WATCHDOG

  real watchdog_ns = 100_000.0;

  initial forever begin
    #1000.0;
    if ($realtime > watchdog_ns) begin
      fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
      finish_run();
    end
  end

  function automatic void watchdog_after(real budget_ns);
    watchdog_ns = $realtime + budget_ns;
  endfunction

  // Time for the loaded case played once, with read-back.
  function automatic real case_budget_ns();
    return (5.0 * n_stim + 3000.0) * period_ns * 2.0 + 300.0 * 100.0;
  endfunction

  // RESETS

  // The core's reset synchronizers pass a reset in only after a few clock
  // edges, so the RTL assertions stay off until it has held for eight, to
  // avoid judging a random start state.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (8) @(posedge clk);
    $asserton;
  end

  // Both resets, long enough for any start state; the configuration model
  // restarts and STATUS is polled until the sweep has ended.
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_up = 0;
    repeat (8) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    model_reset();
    wait_ready();
  endtask

  task automatic core_reset_pulse(input int pclk_cycles = 4);
    @(negedge pclk);
    rst_n = 1'b0;
    core_up = 0;
    repeat (pclk_cycles) @(negedge pclk);
    rst_n = 1'b1;
    model_reset();
  endtask

  // Every register at its reset value, weights swept to zero.
  task automatic check_reset_values(input string when);
    logic [31:0] data;
    reg_expect(ADDR_ID, ID_VALUE, when);
    reg_expect(ADDR_STATUS, 32'd1, when);
    reg_expect(ADDR_ERRORS, 32'd0, when);
    check_config_regs(when);
    for (int w = 0; w < 128; w++) begin
      reg_read(ADDR_WEIGHT + 12'(4 * w), data);
      if (data != 0) fail($sformatf("WEIGHT %0d reads %h %s", w, data, when));
    end
  endtask

  // STREAM RUNS

  task automatic play_case(input int stop_frame = 1 << 30);
    write_config(1);
    start_stream();
    write_config(0, stop_frame);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    watchdog_after(case_budget_ns());
    expect_latency = 1;
    power_up();
    play_case();
    finish_stream();
    check_final_state();
  endtask

  // Mean spacing of clean samples over the longest run of back-to-back frames.
  task automatic report_cycles_per_sample();
    int best_first = 0, best_count = 0, first = 0;
    for (int m = 1; m <= n_frames; m++)
      if (m == n_frames || frame_start[m] != frame_start[m - 1] + 60) begin
        if (m - first > best_count) begin
          best_first = first;
          best_count = m - first;
        end
        first = m;
      end
    if (best_count < 2 || exp_index < 12 * (best_first + best_count)) begin
      fail("too few sustained frames for cycles_per_sample");
    end else begin
      longint span = obs_cycle[12 * (best_first + best_count) - 1] - obs_cycle[12 * best_first];
      real mean = real'(span) / real'(12 * best_count - 1);
      if (span == 5 * (12 * best_count - 1)) $display("FIGURE cycles_per_sample 5");
      else $display("FIGURE cycles_per_sample %0.4f", mean);
      $display("cycles_per_sample over frames %0d to %0d", best_first, best_first + best_count - 1);
    end
  endtask

  // CORE RESET RUN

  task automatic run_core_reset();
    logic [31:0] data;
    bit err, dropped;
    int waits, edges;
    int frame;
    load_case("short");
    watchdog_after(3.0 * case_budget_ns());
    expect_latency = 1;
    power_up();

    // Reset in the middle of frame traffic
    frame = n_frames / 2;
    play_case(frame);
    wait_cycle(stream_start + frame_take_up(frame) + 20);
    @(negedge pclk);
    rst_n = 1'b0;
    core_up = 0;
    fork
      begin
        repeat (4) @(negedge pclk);
        rst_n = 1'b1;
        stream_stop = cyc + 150;
      end
      begin
        apb_access(1'b0, ADDR_ID, 0, 4'hF, data, err, waits, dropped, edges);
        if (err || waits != 0 || data != ID_VALUE)
          fail($sformatf("ID during core reset: %h, pslverr %0b, %0d wait states", data, err, waits));
        apb_access(1'b0, ADDR_STATUS, 0, 4'hF, data, err, waits, dropped, edges);
        if (err || waits != 0 || data != 0)
          fail($sformatf("STATUS during core reset: %h, pslverr %0b, %0d wait states", data, err, waits));
        // first cycle after the reset ends
        apb_access(1'b1, ADDR_CTRL, 32'h3, 4'hF, data, err, waits, dropped, edges);
        if (!err || waits != 0 || data != 0)
          fail($sformatf("CTRL write right after core reset: pslverr %0b, %0d wait states", err, waits));
        apb_idle();
      end
    join
    model_reset();

    // Sweep, then reset values
    wait_ready();
    check_reset_values("after core reset");

    // Fresh start
    play_case();
    finish_stream();
    check_final_state();

    // Test mode bypasses the reset synchronizers, so rst_n clears the clean
    // port at its first edge, where the synchronizers take three. The reset
    // follows a non-zero sample, so that the port has something to clear.
    core_reset_pulse();
    wait_ready();
    play_case(3);
    wait_cycle(stream_start + frame_start[3] + FIRST_OUT);
    while ({hold_i, hold_q} == 0 && cyc < stream_start + frame_start[5]) @(posedge clk);
    if ({hold_i, hold_q} == 0) fail("no non-zero clean sample before the test-mode reset");
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    core_up = 0;
    repeat (2) @(posedge clk);
    if (clean_valid || clean_i != 0 || clean_q != 0)
      fail($sformatf("clean port %b %h %h one edge into rst_n in test mode", clean_valid, clean_i, clean_q));
    repeat (43) @(negedge clk);
    rst_n = 1'b1;
    stream_stop = cyc;
    repeat (8) @(negedge clk);
    test_mode = 1'b0;
    model_reset();
    wait_ready();
    check_config_regs("after the test-mode reset");
    reg_expect(ADDR_ERRORS, 32'd0, "after the test-mode reset");
  endtask

  // APB RESET RUN

  task automatic run_apb_reset();
    int span, in_stream = 0, completed = 0;
    load_case("short");
    watchdog_after(3.0 * case_budget_ns());
    expect_latency = 1;
    power_up();
    play_case();
    span = apb_core_wait_max + 8;

    // presetn in each pclk cycle of a core read and write and of their
    // return to idle, the first pulses while frames run
    fork
      finish_stream();
      for (int write = 0; write < 2; write++)
        for (int offset = 1; offset <= span; offset++) begin
          logic [31:0] data;
          bit err, dropped;
          int waits, edges, pulse = write * span + offset;
          logic [11:0] first_addr;
          if (stream_active && cyc < stream_end_cycle()) in_stream++;
          fork
            begin
              if (write) apb_access(1'b1, ADDR_CTRL, model_ctrl, 4'hF, data, err, waits, dropped, edges);
              else apb_access(1'b0, ADDR_BAND_EN, 0, 4'hF, data, err, waits, dropped, edges);
              apb_idle();
              if (!dropped && (err || (!write && data != model_band_en)))
                fail($sformatf("access caught by presetn at pclk %0d: %h, pslverr %0b", offset, data, err));
              completed += !dropped;
            end
            begin
              repeat (offset) @(negedge pclk);
              presetn = 1'b0;
              repeat (4) @(negedge pclk);
              presetn = 1'b1;
            end
          join
          // first cycle after presetn rises
          case (pulse % 3)
            0: first_addr = ADDR_ID;
            1: first_addr = ADDR_STATUS;
            default: first_addr = ADDR_STEP + 12'(4 * (pulse % 16));
          endcase
          apb_access(1'b0, first_addr, 0, 4'hF, data, err, waits, dropped, edges);
          apb_idle();
          if (err || dropped || data != (first_addr == ADDR_ID ? ID_VALUE :
                                         first_addr == ADDR_STATUS ? 32'd1 : model_read(first_addr)))
            fail($sformatf("access to %h right after presetn: %h, pslverr %0b", first_addr, data, err));
          if (waits == 0) fail($sformatf("access to %h right after presetn did not wait", first_addr));
          repeat (2) @(negedge pclk);
        end
    join
    if (in_stream < 4) fail($sformatf("only %0d presetn pulses during the stream", in_stream));
    $display("%0d presetn pulses, %0d during the stream; %0d caught accesses completed, the rest dropped",
             2 * span, in_stream, completed);
    check_final_state();
  endtask

  // BRIDGE RUN

  int bridge_outcome [2][2] = '{'{0, 0}, '{0, 0}};   // [write][pslverr]

  // One core access with rst_n asserted after a number of pclk edges from
  // its setup, or of core cycles from its enable phase. The access may
  // complete or end with pslverr, and must end soon after the reset
  // reaches the APB side. The reset clears the register either way.
  task automatic bridge_reset_case(input bit write, input bit core_steps, input int offset);
    logic [31:0] data, old_value;
    bit err, dropped;
    int waits, edges;
    old_value = 32'h0000_5A00 + 32'(offset) + (core_steps ? 32'h80 : 32'h0);
    if (write) reg_write(ADDR_STEP + 4, old_value);
    else reg_write(ADDR_BAND_EN, old_value);
    fork
      begin
        if (write) apb_access(1'b1, ADDR_STEP + 4, ~old_value & 32'hFFFF, 4'hF, data, err, waits, dropped, edges);
        else apb_access(1'b0, ADDR_BAND_EN, 0, 4'hF, data, err, waits, dropped, edges);
        apb_idle();
        if (dropped) fail("access dropped without presetn");
        if (err && data != 0) fail($sformatf("prdata %h with pslverr", data));
        if (!err && !write && data != old_value)
          fail($sformatf("read caught by rst_n at %0d returns %h, expected %h", offset, data, old_value));
        if (!err && edges >= 4)
          fail($sformatf("access completed without error %0d pclk edges into rst_n", edges));
        if (waits > (core_steps ? 8 : offset + 5))
          fail($sformatf("access caught by rst_n at %0d ended after %0d wait states", offset, waits));
        bridge_outcome[write][err]++;
      end
      if (core_steps) begin
        @(posedge penable);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        core_up = 0;
        repeat (43) @(negedge clk);
        rst_n = 1'b1;
      end else begin
        repeat (offset) @(negedge pclk);
        rst_n = 1'b0;
        core_up = 0;
        repeat (4) @(negedge pclk);
        rst_n = 1'b1;
      end
    join
    model_reset();
    wait_ready();
    reg_expect(ADDR_STEP + 4, 32'd0, "after rst_n");
    reg_expect(ADDR_BAND_EN, 32'hFFFF, "after rst_n");
  endtask

  task automatic run_bridge();
    logic [31:0] data;
    bit err, dropped;
    int waits, edges;
    int frame;
    load_case("short");
    watchdog_after(5.0 * case_budget_ns());
    expect_latency = 1;
    power_up();

    // rst_n in each pclk cycle of a transfer and of its return to idle, and
    // in each core cycle of the core half's handshake
    reg_write(ADDR_STEP + 4, 32'h0000_7777);
    for (int write = 0; write < 2; write++) begin
      for (int offset = 1; offset <= apb_core_wait_max + 8; offset++) bridge_reset_case(write, 0, offset);
      for (int offset = 0; offset <= 10; offset++) bridge_reset_case(write, 1, offset);
    end
    $display("rst_n during a transfer: reads %0d completed, %0d pslverr; writes %0d completed, %0d pslverr",
             bridge_outcome[0][0], bridge_outcome[0][1], bridge_outcome[1][0], bridge_outcome[1][1]);

    // Both resets at once, during traffic and a core access
    frame = n_frames / 2;
    play_case(frame);
    wait_cycle(stream_start + frame_take_up(frame) + 30);
    fork
      begin
        apb_access(1'b0, ADDR_BAND_EN, 0, 4'hF, data, err, waits, dropped, edges);
        apb_idle();
        if (!dropped && (err || data != model_band_en))
          fail($sformatf("access under both resets: %h, pslverr %0b", data, err));
      end
      begin
        repeat (2) @(negedge pclk);
        rst_n = 1'b0;
        presetn = 1'b0;
        core_up = 0;
        repeat (4) @(negedge pclk);
        rst_n = 1'b1;
        presetn = 1'b1;
        stream_stop = cyc + 150;
      end
    join
    model_reset();
    wait_ready();
    check_reset_values("after both resets");
    play_case();
    finish_stream();
    check_final_state();
  endtask

  // PHASE RUN

  task automatic run_phase();
    longint release_cycle, at;
    load_case("short");
    watchdog_after(6.0 * case_budget_ns());
    expect_latency = 1;
    power_up();
    for (int phase = 0; phase < 5; phase++) begin
      int measured = latency_count;
      if (phase > 0) begin
        // core reset on the core clock, 43 cycles (40.5 ns)
        @(negedge clk);
        rst_n = 1'b0;
        core_up = 0;
        repeat (43) @(negedge clk);
        rst_n = 1'b1;
        model_reset();
      end
      if (phase > 0) wait_ready();
      release_cycle = core_release_cycle;
      write_config(1);
      at = cyc + 5;
      at += (phase - (at - release_cycle) % 5 + 5) % 5;
      start_stream(at);
      write_config(0);
      finish_stream();
      if (phase == 4) check_final_state();
      else reg_expect(ADDR_ERRORS, error_mem[0], "after the stream");
      $display("phase %0d: stream %0d cycles after the reset, %0d latencies of %0d..%0d", phase,
               stream_start - release_cycle, latency_count - measured, latency_min, latency_max);
    end
  endtask

  // RESTARTS

  // Short streams, each from its own core reset, so that the first frames
  // after a reset are checked many times over with different data. The
  // weights of one band are read after each stream, all of them after the
  // last.
  task automatic run_restarts();
    int fails_before;
    load_stream_set("restarts");
    expect_latency = 1;
    power_up();
    for (int s = 0; s < set_streams; s++) begin
      logic [31:0] data;
      int band = s % 16;
      fails_before = fails;
      if (s > 0) begin
        core_reset_pulse();
        wait_ready();
      end
      select_stream(s);
      watchdog_after(case_budget_ns());
      play_case();
      finish_stream();
      reg_expect(ADDR_ERRORS, error_mem[0], $sformatf("after stream %0d", s));
      for (int w = 8 * band; w < 8 * band + 8; w++) begin
        reg_read(ADDR_WEIGHT + 12'(4 * w), data);
        if (data !== weight_mem[w])
          fail($sformatf("WEIGHT %0d after stream %0d reads %h, expected %h", w, s, data, weight_mem[w]));
      end
      if (fails > fails_before) $display("stream %0d: %0d checks failed", s, fails - fails_before);
    end
    check_final_state();
    $display("%0d streams, each from its own core reset", set_streams);
  endtask

  // REGISTER RUN

  task automatic run_registers();
    logic [31:0] data;
    bit err;
    longint release_cycle;
    logic [11:0] unmapped [] = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC,
                                 12'h100, 12'h200, 12'h3FC, 12'h600, 12'h7FC, 12'h800, 12'hFFC,
                                 12'h001, 12'h002, 12'h003, 12'h005, 12'h011, 12'h016, 12'h01B,
                                 12'h041, 12'h07E, 12'h082, 12'h401, 12'h5FF};
    watchdog_after(200_000.0);

    // Core held in reset with the APB side up
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    noise_on = 1;
    model_reset();
    reg_expect(ADDR_ID, ID_VALUE, "during core reset");
    reg_expect(ADDR_STATUS, 32'd0, "during core reset");
    apb_checked(1'b1, ADDR_CTRL, 32'h3, 4'hF, data, err);
    apb_checked(1'b1, ADDR_BAND_EN, 32'h0, 4'hF, data, err);
    apb_checked(1'b1, ADDR_ERRORS, 32'h1F, 4'hF, data, err);
    apb_checked(1'b1, ADDR_STEP + 8, 32'h1234, 4'hF, data, err);
    apb_checked(1'b1, ADDR_DELAY + 8, 32'h7, 4'hF, data, err);
    apb_checked(1'b0, ADDR_CTRL, 0, 4'hF, data, err);
    apb_checked(1'b0, ADDR_WEIGHT + 12'h1FC, 0, 4'hF, data, err);
    @(negedge pclk);
    rst_n = 1'b1;
    release_cycle = cyc;
    fork
      begin
        wait_cycle(release_cycle + 150);
        noise_on = 0;
      end
      wait_ready();
    join
    check_reset_values("after the sweep");

    // Read and write patterns, with the unused bits
    foreach (unmapped[i]) begin
      apb_checked(1'b0, unmapped[i], 0, 4'($urandom), data, err);
      apb_checked(1'b1, unmapped[i], $urandom, 4'hF, data, err);
    end
    for (int pattern = 0; pattern < 4; pattern++) begin
      logic [31:0] value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'h0 :
                           pattern == 2 ? 32'hA5A5_A5A5 : 32'h5A5A_5A5A;
      reg_write(ADDR_CTRL, value);
      reg_write(ADDR_BAND_EN, value);
      for (int b = 0; b < 16; b++) begin
        reg_write(ADDR_STEP + 12'(4 * b), value ^ (32'h0001_1111 * b));
        reg_write(ADDR_DELAY + 12'(4 * b), value ^ b);
      end
      check_config_regs($sformatf("with pattern %0d", pattern));
    end

    // Delay limit
    for (int value = 0; value < 32; value++)
      reg_write(ADDR_DELAY + 12'(4 * (value % 16)), {$urandom} << 5 | value);
    check_config_regs("after the delay sweep");

    // Sub-word writes and read-only registers change nothing
    for (int strb = 0; strb < 15; strb++) begin
      apb_checked(1'b1, ADDR_CTRL, ~model_ctrl, 4'(strb), data, err);
      apb_checked(1'b1, ADDR_STEP + 12'(4 * strb), ~model_step[strb], 4'(strb), data, err);
    end
    foreach (unmapped[i]) apb_checked(1'b1, unmapped[i], $urandom, 4'hF, data, err);
    apb_checked(1'b1, ADDR_ID, 32'h0, 4'hF, data, err);
    apb_checked(1'b1, ADDR_STATUS, 32'h0, 4'hF, data, err);
    for (int w = 0; w < 128; w += 9) apb_checked(1'b1, ADDR_WEIGHT + 12'(4 * w), 32'hFFFF_FFFF, 4'hF, data, err);
    reg_expect(ADDR_ID, ID_VALUE, "after a write");
    reg_expect(ADDR_STATUS, 32'd1, "after a write");
    reg_expect(ADDR_WEIGHT + 12'(4 * 9), 32'd0, "after a write");
    check_config_regs("after refused writes");

    // Error bits from a generated stream of zeros: both extras in slot 0,
    // missing strobes from slot 1 on and a resync after five silent frames
    n_stim = 30;
    for (int s = 0; s < n_stim; s++) stim_mem[s] = '0;
    stim_mem[0][75:64] = 12'b00_00101_01001;
    n_cfg = 0;
    n_clean = 0;
    case_name = "generated";
    model_sequencer();
    exp_zero = 1;
    stream_zero_data = 1;
    start_stream();
    finish_stream();
    if (n_frames != 6) fail($sformatf("generated stream gives %0d frames", n_frames));
    reg_expect(ADDR_ERRORS, 32'h1F, "after the generated stream");
    for (int strb = 0; strb < 15; strb += 7) apb_checked(1'b1, ADDR_ERRORS, 32'h1F, 4'(strb), data, err);
    reg_write(ADDR_ERRORS, 32'h0);
    reg_expect(ADDR_ERRORS, 32'h1F, "after writing zero");
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      reg_write(ADDR_ERRORS, 32'hFFFF_FFE0 | (32'd1 << bit_index));
      reg_expect(ADDR_ERRORS, 32'h1F & ~((32'd2 << bit_index) - 1), $sformatf("after clearing bit %0d", bit_index));
    end
    check_config_regs("after the generated stream");
    $display("FIGURE apb_core_wait_cycles %0d", apb_core_wait_max);
  endtask

  // RUN SELECTION

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    void'($value$plusargs("messages=%d", messages));
    void'($value$plusargs("cases=%s", case_root));
    $display("run %s, clk period %0.4f ns", test_name, period_ns);
    case (test_name)
      "workload": begin
        run_case("workload");
        report_cycles_per_sample();
      end
      "strobes", "resync", "bulkdelay", "config", "quiet", "saturate": run_case(test_name);
      "core_reset": begin
        run_core_reset();
        run_restarts();
      end
      "apb_reset":  run_apb_reset();
      "bridge":     run_bridge();
      "phase":      run_phase();
      "registers":  run_registers();
      default: fail({"unknown run '", test_name, "'"});
    endcase
    finish_run();
  end

endmodule
