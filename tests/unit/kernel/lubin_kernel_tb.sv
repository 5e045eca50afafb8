// Unit testbench of the kernel, driven and checked by the model's band vectors.
`timescale 1ns/1ps

module lubin_kernel_tb;

  localparam int MAX_FRAMES = 256;
  localparam int MAX_WRITES = 1024;
  localparam int DEADLINE   = 16;

  // RUN SETTINGS
  // +case=NAME       vectors under tests/cases/NAME
  // +timing=MODE     band delivery: random, early, late (basis bands last, back to
  //                  back), burst (basis bands back to back from a random cycle)
  // +gap=N           frames up to N cycles further apart than 60, every third frame
  // +readback        APB weight reads during the stream, checked for their latency
  // +delays=random   a new random bulk delay for every band and frame; the band
  //                  values are then not the model's, so only order, deadlines
  //                  and the kernel's assertions are checked
  // +reset_at=F     a core reset in the middle of the pass before frame F, then
  //                  the whole case again from a fresh sweep
  // +seed=N
  string case_name;
  string timing;
  string delays;
  int    gap;
  int    reset_at;
  int    seed;
  bit    readback;
  bit    values_checked;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "workload";
    if (!$value$plusargs("timing=%s", timing)) timing = "random";
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("delays=%s", delays)) delays = "case";
    readback       = $test$plusargs("readback");
    values_checked = (delays == "case");
  end

  // CLOCK AND DUT
  logic              clk = 1'b0;
  logic              rst_n = 1'bx;    // unknown until the core's reset synchronizer has clocked twice
  logic              sweep = 1'b0;
  logic [7:0]        sweep_addr = '0;
  logic              frame_tick = 1'b0;
  logic              band_valid = 1'b0;
  logic [1:0]        band_chan = '0;
  logic [1:0]        band_k1 = '0;
  logic [3:0][15:0]  band_i = '0;
  logic [3:0][15:0]  band_q = '0;
  logic              take_up;
  logic              adapt_en = 1'b0;
  logic              cancel_en = 1'b0;
  logic [15:0]       band_en = 16'hffff;
  logic [15:0][15:0] step = '0;
  logic [15:0][4:0]  delay = '0;
  logic              wread_req = 1'b0;
  logic [3:0]        wread_band = '0;
  logic [1:0]        wread_tap = '0;
  logic              wread_term = 1'b0;
  logic              wread_ack;
  logic [31:0]       wread_data;
  logic              err_valid;
  logic [3:0]        err_band;
  logic [15:0]       err_i;
  logic [15:0]       err_q;

  always #0.5 clk = !clk;

  lubin_kernel #(
    .LANES (4)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .frame_tick (frame_tick),
    .band_valid (band_valid),
    .band_chan  (band_chan),
    .band_k1    (band_k1),
    .band_i     (band_i),
    .band_q     (band_q),
    .take_up    (take_up),
    .adapt_en   (adapt_en),
    .cancel_en  (cancel_en),
    .band_en    (band_en),
    .step       (step),
    .delay      (delay),
    .wread_req  (wread_req),
    .wread_band (wread_band),
    .wread_tap  (wread_tap),
    .wread_term (wread_term),
    .wread_ack  (wread_ack),
    .wread_data (wread_data),
    .err_valid  (err_valid),
    .err_band   (err_band),
    .err_i      (err_i),
    .err_q      (err_q)
  );

  // VECTORS
  logic [31:0] bands   [MAX_FRAMES * 48];
  logic [31:0] bandout [MAX_FRAMES * 16];
  logic [63:0] writes  [MAX_WRITES];
  logic [31:0] weights [128];
  logic [31:0] counts  [3];
  int          frames;
  int          write_count;

  initial begin
    $readmemh({"tests/cases/", case_name, "/counts.hex"}, counts);
    $readmemh({"tests/cases/", case_name, "/bands.hex"}, bands);
    $readmemh({"tests/cases/", case_name, "/bandout.hex"}, bandout);
    $readmemh({"tests/cases/", case_name, "/cfg.hex"}, writes);
    $readmemh({"tests/cases/", case_name, "/weights.hex"}, weights);
    frames      = int'(counts[2]) / 12;
    write_count = int'(counts[1]);
  end

  // CYCLE COUNT AND TALLY
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int take_ups = 0;
  int out_frame = 0;
  int out_band = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic miss(input string what);
    failed++;
    if (failed <= 20) begin
      $error("%s", what);
    end
  endtask

  // CONFIGURATION
  // The staged set takes the vector writes of frame f at its frame_tick and is
  // copied to the active set on take_up, as the configuration unit does.
  logic        staged_adapt = 1'b0;
  logic        staged_cancel = 1'b0;
  logic [15:0] staged_band_en = 16'hffff;
  logic [15:0][15:0] staged_step = '0;
  logic [15:0][4:0]  staged_delay = '0;
  int          next_write = 0;

  task automatic stage_writes(input int frame);
    logic [15:0] addr;
    logic [31:0] data;
    while (next_write < write_count && int'(writes[next_write][63:48]) == frame) begin
      addr = writes[next_write][47:32];
      data = writes[next_write][31:0];
      if (addr == 16'h010) begin
        staged_adapt  = data[0];
        staged_cancel = data[1];
      end else if (addr == 16'h014) begin
        staged_band_en = data[15:0];
      end else if (addr >= 16'h040 && addr < 16'h080) begin
        staged_step[(addr - 16'h040) >> 2] = data[15:0];
      end else if (addr >= 16'h080 && addr < 16'h0c0) begin
        staged_delay[(addr - 16'h080) >> 2] = (data[4:0] > 5'd28) ? 5'd28 : data[4:0];
      end
      next_write++;
    end
    if (delays == "random") begin
      for (int b = 0; b < 16; b++) begin
        staged_delay[b] = 5'($urandom_range(28, 0));
      end
      if ($urandom_range(1, 0) == 0) begin
        staged_delay[0] = '0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (take_up) begin
      adapt_en  <= staged_adapt;
      cancel_en <= staged_cancel;
      band_en   <= staged_band_en;
      step      <= staged_step;
      delay     <= staged_delay;
    end
  end

  // FRAME TIMES
  // T of frame f is frame_start[f]; frame_tick is in T + 1 and the lane pass in T + 48.
  int frame_start [MAX_FRAMES];
  int frames_sent = 0;
  bit stream_done = 1'b0;

  // Twelve delivery cycles in T + 8 .. T + 40 and an order of the twelve groups.
  task automatic delivery_plan(output int at [12], output int group [12]);
    int used [33];
    int pick;
    int swap;
    foreach (used[n]) used[n] = 0;
    for (int n = 0; n < 12; n++) group[n] = n;
    if (timing == "early") begin
      for (int n = 0; n < 12; n++) at[n] = 8 + n;
    end else if (timing == "late") begin
      // d first, then the eight basis groups in the last eight cycles, band 0's last
      for (int n = 0; n < 12; n++) begin
        at[n]    = 29 + n;
        group[n] = (n < 4) ? 8 + n : 11 - n;
      end
    end else if (timing == "burst") begin
      // eight basis cycles from a random start, the four d cycles in the rest
      pick = $urandom_range(25, 0);
      for (int n = 0; n < 8; n++) begin
        at[n] = 8 + pick + n;
        used[pick + n] = 1;
      end
      for (int n = 8; n < 12; n++) begin
        do swap = $urandom_range(32, 0); while (used[swap] != 0);
        used[swap] = 1;
        at[n] = 8 + swap;
      end
      for (int n = 7; n > 0; n--) begin
        pick = $urandom_range(n, 0);
        swap = group[n];
        group[n] = group[pick];
        group[pick] = swap;
      end
    end else begin
      for (int n = 0; n < 12; n++) begin
        do pick = $urandom_range(32, 0); while (used[pick] != 0);
        used[pick] = 1;
      end
      pick = 0;
      for (int n = 0; n < 33; n++) begin
        if (used[n] != 0) begin
          at[pick] = 8 + n;
          pick++;
        end
      end
      for (int n = 11; n > 0; n--) begin
        pick = $urandom_range(n, 0);
        swap = group[n];
        group[n] = group[pick];
        group[pick] = swap;
      end
    end
  endtask

  // STIMULUS
  // play() runs the sweep and the frames of the case; with stop_frame >= 0 it
  // returns in cycle T + 30 of that frame, in the middle of the previous pass.
  task automatic play(input int stop_frame);
    int at [12];
    int group [12];
    int t;
    int spacing;

    // memory sweep, as the frame unit runs it after reset
    for (int n = 0; n < 256; n++) begin
      @(negedge clk);
      sweep      = 1'b1;
      sweep_addr = 8'(n);
    end
    @(negedge clk);
    sweep      = 1'b0;
    sweep_addr = '0;
    repeat (20) @(negedge clk);

    t = cycle;
    for (int f = 0; f < frames; f++) begin
      frame_start[f] = t;
      frames_sent    = f + 1;
      stage_writes(f);
      delivery_plan(at, group);
      spacing = 60;
      if (gap > 0 && f % 3 == 2) begin
        spacing = 60 + $urandom_range(gap, 1);
      end
      for (int c = 0; c < spacing; c++) begin
        if (f == stop_frame && c == 30) begin
          frame_tick = 1'b0;
          band_valid = 1'b0;
          return;
        end
        // this negedge precedes cycle t + c
        frame_tick = (c == 1);
        band_valid = 1'b0;
        for (int n = 0; n < 12; n++) begin
          if (at[n] == c) begin
            band_valid = 1'b1;
            band_chan  = 2'(group[n] / 4);
            band_k1    = 2'(group[n] % 4);
            for (int j = 0; j < 4; j++) begin
              band_i[j] = bands[f * 48 + 16 * (group[n] / 4) + group[n] % 4 + 4 * j][15:0];
              band_q[j] = bands[f * 48 + 16 * (group[n] / 4) + group[n] % 4 + 4 * j][31:16];
            end
          end
        end
        @(negedge clk);
      end
      frame_tick = 1'b0;
      band_valid = 1'b0;
      t += spacing;
    end
  endtask

  // A core reset clears the configuration as well.
  task automatic restart();
    rst_n          = 1'b0;
    adapt_en       = 1'b0;
    cancel_en      = 1'b0;
    band_en        = 16'hffff;
    step           = '0;
    delay          = '0;
    staged_adapt   = 1'b0;
    staged_cancel  = 1'b0;
    staged_band_en = 16'hffff;
    staged_step    = '0;
    staged_delay   = '0;
    next_write     = 0;
    repeat (8) @(negedge clk);
    out_frame = 0;
    out_band  = 0;
    take_ups  = 0;
    rst_n     = 1'b1;
  endtask

  initial begin
    void'($urandom(seed));
    // the other units' outputs are unknown too until the reset is known
    frame_tick = 1'bx;
    band_valid = 1'bx;
    wread_req  = 1'bx;
    repeat (2) @(negedge clk);
    frame_tick = 1'b0;
    band_valid = 1'b0;
    wread_req  = 1'b0;
    rst_n      = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    if (reset_at >= 0) begin
      play(reset_at);
      restart();
    end
    play(-1);
    stream_done = 1'b1;
  end

  // TAKE-UP
  always @(posedge clk) begin
    if (rst_n && take_up) begin
      if (take_ups >= frames_sent || cycle != frame_start[take_ups] + 47) begin
        miss($sformatf("take_up in cycle %0d, due in %0d", cycle, frame_start[take_ups] + 47));
      end
      take_ups++;
    end
  end

  // BAND OUTPUTS
  int latest_slack = 1000;

  function automatic int band_start(input int band);
    int offset [4] = '{0, 4, 8, 11};
    return 15 * (band / 4) + offset[band % 4];
  endfunction

  always @(posedge clk) begin
    int due;
    logic [31:0] expected;
    if (rst_n && err_valid) begin
      due      = frame_start[out_frame] + 48 + band_start(out_band) + DEADLINE;
      expected = bandout[out_frame * 16 + out_band];
      if (out_frame >= frames) begin
        miss($sformatf("band output in cycle %0d after the last frame", cycle));
      end else if (err_band != 4'(out_band)) begin
        miss($sformatf("frame %0d: band %0d out where band %0d is due", out_frame, err_band, out_band));
      end else if (values_checked && {err_q, err_i} !== expected) begin
        miss($sformatf("frame %0d band %0d: E = %08h, model %08h", out_frame, out_band, {err_q, err_i}, expected));
      end else if (cycle > due) begin
        miss($sformatf("frame %0d band %0d: out in cycle %0d, due by %0d", out_frame, out_band, cycle, due));
      end else begin
        passed++;
      end
      if (due - cycle < latest_slack) begin
        latest_slack = due - cycle;
      end
      out_band++;
      if (out_band == 16) begin
        out_band = 0;
        out_frame++;
      end
    end
  end

  // WEIGHT READ-BACK
  int readback_worst = 0;

  // The request rises in a period R and the acknowledge is due by period R + 16.
  task automatic read_weight(input int index, output logic [31:0] value);
    int waited;
    @(negedge clk);
    wread_band = 4'(index / 8);
    wread_tap  = 2'((index / 2) % 4);
    wread_term = index[0];
    wread_req  = 1'b1;
    waited     = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!wread_ack && waited < 40);
    value = wread_data;
    if (!wread_ack) begin
      miss($sformatf("weight read %0d: no acknowledge in 40 cycles", index));
    end else if (waited > 16) begin
      miss($sformatf("weight read %0d: acknowledge after %0d cycles", index, waited));
    end
    if (waited > readback_worst) begin
      readback_worst = waited;
    end
    wread_req = 1'b0;
  endtask

  // Reads during the stream check the latency only: the word may change under them.
  initial begin
    logic [31:0] value;
    wait (rst_n);
    if (readback) begin
      wait (frames_sent > 1);
      while (!stream_done) begin
        read_weight($urandom_range(127, 0), value);
        repeat ($urandom_range(3, 0)) @(negedge clk);
      end
    end
  end

  // HISTORY QUEUES
  int queue_worst = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (int'(dut.u_history.pending[bank]) > queue_worst) begin
        queue_worst = int'(dut.u_history.pending[bank]);
      end
    end
  end

  // END OF RUN
  initial begin
    logic [31:0] value;
    int last;
    wait (stream_done);
    last = frame_start[frames - 1] + 48 + band_start(15) + DEADLINE + 8;
    while (cycle < last) @(negedge clk);
    if (out_frame != frames) begin
      miss($sformatf("%0d of %0d frames came out", out_frame, frames));
    end
    for (int n = 0; n < 128; n++) begin
      read_weight(n, value);
      if (values_checked && value !== weights[n]) begin
        miss($sformatf("weight %0d (band %0d tap %0d term %0d): %08h, model %08h",
                       n, n / 8, (n / 2) % 4, n % 2 == 0 ? 3 : 5, value, weights[n]));
      end else if (values_checked) begin
        passed++;
      end
    end
    $display("case %s, timing %s, delays %s, gap %0d, seed %0d: %0d frames, least slack to the band deadline %0d cycles, slowest weight read %0d cycles, deepest history queue %0d",
             case_name, timing, delays, gap, seed, frames, latest_slack, readback_worst, queue_worst);
    if (!values_checked) begin
      $display("band values and weights not compared: the delays are not the case's");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000);
    $error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
