// Unit testbench of the front end against the model's polyphase sums and band samples.
module lubin_front_tb;

  localparam int MAX_SLOTS    = 4096;
  localparam int MAX_FRAMES   = MAX_SLOTS / 12;
  localparam int RESET_CYCLES = 12;
  localparam int SWEEP_CYCLES = 256;
  localparam int LEAD_CYCLES  = 7;      // idle cycles between the sweep and slot 0
  localparam int BAND_FIRST   = 8;      // band window of frame m: T_m + 8 .. T_m + 40
  localparam int BAND_LAST    = 40;

  // SETTINGS AND CLOCK
  logic             clk;
  logic             rst_n = 1'b0;
  logic             sweep = 1'b0;
  logic [7:0]       sweep_addr = '0;
  logic             frame_tick = 1'b0;
  logic             smp_valid = 1'b0;
  logic [3:0]       smp_index = '0;
  logic [15:0]      smp_ref_i = '0;
  logic [15:0]      smp_ref_q = '0;
  logic [15:0]      smp_rx_i = '0;
  logic [15:0]      smp_rx_q = '0;
  logic             band_valid;
  logic [1:0]       band_chan;
  logic [1:0]       band_k1;
  logic [3:0][15:0] band_i;
  logic [3:0][15:0] band_q;
  string            case_root;
  string            case_name;
  real              period_ns;
  int               reset_at;

  initial begin
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  lubin_front dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .frame_tick (frame_tick),
    .smp_valid  (smp_valid),
    .smp_index  (smp_index),
    .smp_ref_i  (smp_ref_i),
    .smp_ref_q  (smp_ref_q),
    .smp_rx_i   (smp_rx_i),
    .smp_rx_q   (smp_rx_q),
    .band_valid (band_valid),
    .band_chan  (band_chan),
    .band_k1    (band_k1),
    .band_i     (band_i),
    .band_q     (band_q)
  );

  // VECTORS
  logic [31:0] counts [3];
  logic [75:0] stim [MAX_SLOTS];
  logic [39:0] polyphase_word [MAX_FRAMES * 48];
  logic [31:0] band_word [MAX_FRAMES * 48];
  int          slots;
  int          frames;

  task automatic load();
    $readmemh({case_root, "/", case_name, "/counts.hex"}, counts);
    slots = int'(counts[0]);
    if (slots < 12 || slots > MAX_SLOTS)
      $fatal(1, "case %s: %0d stimulus slots", case_name, slots);
    $readmemh({case_root, "/", case_name, "/stim.hex"}, stim, 0, slots - 1);
  endtask

  // FRAME SEQUENCER
  // The frame unit's rules, run over the port timeline: each taken strobe becomes a
  // smp_valid in the next cycle, and slot 11's strobe cycle is T_m. Cycles count from
  // cycle 0 of stimulus slot 0.
  int          taken;
  int          taken_cycle [MAX_SLOTS];
  logic [3:0]  taken_index [MAX_SLOTS];
  logic [63:0] taken_data  [MAX_SLOTS];
  int          frame_last  [MAX_FRAMES];

  task automatic run_sequencer();
    bit          running;
    bit          any_rx;
    int          accept_from;
    int          halt_at;
    int          strobe;
    int          slot_count;
    logic [11:0] ctrl;
    logic [63:0] data;
    bit          rx_valid;
    bit          ref_valid;
    running     = 1'b0;
    any_rx      = 1'b0;
    accept_from = 0;
    halt_at     = -1;
    strobe      = -1;
    slot_count  = 0;
    taken       = 0;
    frames      = 0;
    for (int cycle = 0; cycle < slots * 5; cycle++) begin
      ctrl      = stim[cycle / 5][75:64];
      data      = stim[cycle / 5][63:0];
      rx_valid  = ctrl[cycle % 5];
      ref_valid = ctrl[5 + cycle % 5];
      if (running && halt_at >= 0 && cycle >= halt_at) begin
        running     = 1'b0;
        accept_from = halt_at;
        halt_at     = -1;
      end
      if (!running) begin
        if (cycle >= accept_from && rx_valid) begin
          running = 1'b1;
          strobe  = cycle;
        end else begin
          continue;
        end
      end
      if (cycle != strobe || halt_at >= 0)
        continue;
      taken_cycle[taken] = cycle;
      taken_index[taken] = 4'(slot_count);
      taken_data[taken]  = {ref_valid ? data[63:32] : 32'd0, rx_valid ? data[31:0] : 32'd0};
      taken++;
      any_rx     |= rx_valid;
      strobe     += 5;
      slot_count += 1;
      if (slot_count == 12) begin
        frame_last[frames] = cycle;
        frames++;
        slot_count = 0;
        if (!any_rx)
          halt_at = cycle + 5;
        any_rx = 1'b0;
      end
    end
    if (frames < 1)
      $fatal(1, "case %s: no frame", case_name);
    $readmemh({case_root, "/", case_name, "/polyphase.hex"}, polyphase_word, 0, frames * 48 - 1);
    $readmemh({case_root, "/", case_name, "/bands.hex"}, band_word, 0, frames * 48 - 1);
  endtask

  // CHECKS
  int passed;
  int failed;
  int cycle;            // cycle of the stimulus timeline
  logic [11:0] band_seen [MAX_FRAMES];
  logic [47:0] sum_seen  [MAX_FRAMES];

  task automatic fail(input string what);
    failed++;
    if (failed <= 20)
      $display("cycle %0d: %s", cycle, what);
  endtask

  // Frame whose T_m lies within low .. high cycles before this one, or -1.
  function automatic int frame_at(input int low, input int high);
    for (int m = 0; m < frames; m++)
      if (cycle - frame_last[m] >= low && cycle - frame_last[m] <= high)
        return m;
    return -1;
  endfunction

  task automatic check_bands();
    int          m;
    int          line;
    logic [31:0] want;
    if (!band_valid)
      return;
    m = frame_at(BAND_FIRST, BAND_LAST);
    if (m < 0) begin
      fail($sformatf("band_valid outside every frame's window (chan %0d, k1 %0d)", band_chan, band_k1));
      return;
    end
    if (band_chan > 2'd2) begin
      fail($sformatf("frame %0d: band_chan %0d", m, band_chan));
      return;
    end
    if (band_seen[m][4 * band_chan + band_k1]) begin
      fail($sformatf("frame %0d: chan %0d k1 %0d twice", m, band_chan, band_k1));
      return;
    end
    band_seen[m][4 * band_chan + band_k1] = 1'b1;
    for (int j = 0; j < 4; j++) begin
      line = 48 * m + 16 * int'(band_chan) + int'(band_k1) + 4 * j;
      want = band_word[line];
      if (band_i[j] === want[15:0] && band_q[j] === want[31:16])
        passed++;
      else
        fail($sformatf("frame %0d chan %0d band %0d: got %h %h, want %h %h", m, band_chan,
                       int'(band_k1) + 4 * j, band_i[j], band_q[j], want[15:0], want[31:16]));
    end
  endtask

  // The DFT's store takes the rounded sums of the term-3 channel at T+3..T+10, of
  // term 5 at T+12..T+19 and of the receive channel at T+20..T+27; entry p holds
  // v_2p and v_2p+1, and v_s = u_r with r = (N_m - s) mod 16.
  task automatic check_sums();
    int          m;
    int          chan;
    int          offset;
    int          s;
    int          r;
    logic [39:0] want;
    logic [19:0] got_i;
    logic [19:0] got_q;
    if (!dut.u_fft.pair_full)
      return;
    m = frame_at(3, 27);
    if (m < 0) begin
      fail("sum store written outside every frame's window");
      return;
    end
    offset = cycle - frame_last[m];
    chan   = offset <= 10 ? 0 : offset <= 19 ? 1 : 2;
    for (int half = 0; half < 2; half++) begin
      s     = 2 * int'(dut.u_fft.pair_slot) + half;
      r     = (12 * m + 11 - s) & 15;
      want  = polyphase_word[48 * m + 16 * chan + r];
      got_i = 20'($signed(dut.u_fft.rounded[2 * half]));
      got_q = 20'($signed(dut.u_fft.rounded[2 * half + 1]));
      if (sum_seen[m][16 * chan + r])
        fail($sformatf("frame %0d chan %0d: u_%0d twice", m, chan, r));
      sum_seen[m][16 * chan + r] = 1'b1;
      if (got_i === want[19:0] && got_q === want[39:20])
        passed++;
      else
        fail($sformatf("frame %0d chan %0d u_%0d: got %h %h, want %h %h", m, chan, r,
                       got_i, got_q, want[19:0], want[39:20]));
    end
  endtask

  // Delay lines: sample k is written at its strobe + 5 into word (k mod 128) >> 1,
  // and frame m reads its 32 words at T_m - 25 .. T_m + 6, oldest pair first.
  int next_write;

  task automatic check_line(input string name, input logic read_enable, input logic [5:0] read_address,
                            input logic write_enable, input logic [5:0] write_address,
                            input logic [63:0] write_mask);
    int          m;
    int          k;
    logic [5:0]  word;
    logic [63:0] mask;
    m = frame_at(-25, 6);
    if (m >= 0) begin
      word = 6'((((12 * m + 11 - 63) & 127) >> 1) + cycle - frame_last[m] + 25);
      if (read_enable !== 1'b1 || read_address !== word)
        fail($sformatf("%s: frame %0d read %b of word %0d, want word %0d", name, m, read_enable,
                       read_address, word));
    end else if (read_enable !== 1'b0) begin
      fail($sformatf("%s: read outside every frame's window", name));
    end
    k = next_write;
    if (k < taken && taken_cycle[k] + 5 == cycle) begin
      word = 6'((k & 127) >> 1);
      mask = k % 2 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      if (write_enable !== 1'b1 || write_address !== word || write_mask !== mask)
        fail($sformatf("%s: sample %0d written %b at word %0d, want word %0d", name, k, write_enable,
                       write_address, word));
    end else if (write_enable !== 1'b0) begin
      fail($sformatf("%s: write with no sample due", name));
    end
  endtask

  task automatic check_lines();
    check_line("b3", dut.u_chan_b3.u_ram.read_enable, dut.u_chan_b3.u_ram.read_address,
               dut.u_chan_b3.u_ram.write_enable, dut.u_chan_b3.u_ram.write_address,
               dut.u_chan_b3.u_ram.write_mask);
    check_line("b5", dut.u_chan_b5.u_ram.read_enable, dut.u_chan_b5.u_ram.read_address,
               dut.u_chan_b5.u_ram.write_enable, dut.u_chan_b5.u_ram.write_address,
               dut.u_chan_b5.u_ram.write_mask);
    check_line("rx", dut.u_chan_rx.u_ram.read_enable, dut.u_chan_rx.u_ram.read_address,
               dut.u_chan_rx.u_ram.write_enable, dut.u_chan_rx.u_ram.write_address,
               dut.u_chan_rx.u_ram.write_mask);
    if (next_write < taken && taken_cycle[next_write] + 5 == cycle)
      next_write++;
  endtask

  // Each frame has all 48 sums and 12 band cycles once its window has closed.
  task automatic check_complete(input int m);
    for (int k = 0; k < 48; k++)
      if (!sum_seen[m][k])
        fail($sformatf("frame %0d: chan %0d u_%0d missing", m, k / 16, k % 16));
    for (int k = 0; k < 12; k++)
      if (!band_seen[m][k])
        fail($sformatf("frame %0d: chan %0d k1 %0d missing", m, k / 4, k % 4));
  endtask

  // STIMULUS
  int next_taken;
  int next_frame;
  int closed;

  task automatic drive_inputs();
    smp_valid  = next_taken < taken && taken_cycle[next_taken] + 1 == cycle;
    frame_tick = next_frame < frames && frame_last[next_frame] + 1 == cycle;
    if (frame_tick)
      next_frame++;
    if (smp_valid) begin
      smp_index = taken_index[next_taken];
      smp_ref_i = taken_data[next_taken][63:48];
      smp_ref_q = taken_data[next_taken][47:32];
      smp_rx_i  = taken_data[next_taken][31:16];
      smp_rx_q  = taken_data[next_taken][15:0];
      next_taken++;
    end else begin
      smp_index = 4'($urandom);
      smp_ref_i = 16'($urandom);
      smp_ref_q = 16'($urandom);
      smp_rx_i  = 16'($urandom);
      smp_rx_q  = 16'($urandom);
    end
  endtask

  // Reset and sweep, then slot 0 after a few idle cycles.
  task automatic restart();
    smp_valid  = 1'b0;
    frame_tick = 1'b0;
    sweep      = 1'b0;
    rst_n      = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    sweep = 1'b1;
    for (int c = 0; c < SWEEP_CYCLES; c++) begin
      sweep_addr = 8'(c);
      @(negedge clk);
      if (band_valid !== 1'b0)
        fail("band_valid during the sweep");
    end
    sweep = 1'b0;
    repeat (LEAD_CYCLES) @(negedge clk);
  endtask

  initial begin
    bit restarted;
    #1;
    load();
    run_sequencer();
    passed      = 0;
    failed      = 0;
    closed      = 0;
    restarted   = 1'b0;
    for (int m = 0; m < frames; m++) begin
      band_seen[m] = 0;
      sum_seen[m]  = 0;
    end
    restart();
    cycle      = -1;
    next_taken = 0;
    next_frame = 0;
    next_write = 0;
    forever begin
      @(negedge clk);
      cycle++;
      check_bands();
      check_sums();
      check_lines();
      while (closed < frames && cycle > frame_last[closed] + BAND_LAST) begin
        check_complete(closed);
        closed++;
      end
      if (closed >= frames)
        break;
      if (!restarted && reset_at >= 0 && cycle == reset_at) begin
        restarted = 1'b1;
        restart();
        // A core reset restarts the sample numbering, so the timeline is replayed
        // from slot 0 and every frame is checked again.
        cycle       = -1;
        next_taken  = 0;
        next_frame  = 0;
        next_write  = 0;
        closed      = 0;
        for (int m = 0; m < frames; m++) begin
          band_seen[m] = 0;
          sum_seen[m]  = 0;
        end
        continue;
      end
      drive_inputs();
    end
    $display("case %s%s: %0d frames", case_name, restarted ? ", reset in flight" : "", frames);
    $display("front: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
