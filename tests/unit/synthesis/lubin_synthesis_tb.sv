// Unit testbench of the synthesis bank against the model's band errors and clean samples.
module lubin_synthesis_tb;

  import lubin_tables_pkg::*;

  localparam int MAX_FRAMES   = 512;
  localparam int WATCHDOG     = 200_000;
  localparam int CLEAN_DELAY  = 145;   // strobe of slot 11 to the port
  localparam int RESET_CYCLES = 12;

  // SETTINGS AND CLOCK
  logic        clk;
  logic        rst_n = 1'b0;
  logic        frame_tick = 1'b0;
  logic        err_valid = 1'b0;
  logic [3:0]  err_band = '0;
  logic [15:0] err_i = '0;
  logic [15:0] err_q = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  string       case_root;
  string       case_name;
  string       timing;
  int unsigned seed;
  int          reset_at;
  int          corners;
  bit          pause;
  real         period_ns;

  initial begin
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("timing=%s", timing))
      timing = "latest";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    if (!$value$plusargs("corners=%d", corners))
      corners = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    pause = $test$plusargs("pause");
    clk   = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  lubin_synthesis dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .frame_tick (frame_tick),
    .err_valid  (err_valid),
    .err_band   (err_band),
    .err_i      (err_i),
    .err_q      (err_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  // VECTORS
  // A case from the model, or with +corners=N frames of band errors made here:
  // full-scale values, multiples of 2048 that land products on rounding ties, values
  // over the whole range and small ones, ten frames of each in turn.
  logic [31:0] counts [3];
  logic [31:0] band_word [MAX_FRAMES * 16];
  logic [63:0] clean_word [MAX_FRAMES * 12];
  logic [31:0] port_cycle [MAX_FRAMES * 12];
  int          frames;

  task automatic load();
    $readmemh({case_root, "/", case_name, "/counts.hex"}, counts);
    frames = counts[2] / 12;
    if (frames < 1 || frames > MAX_FRAMES || counts[2] % 12 != 0)
      $fatal(1, "case %s: %0d clean samples", case_name, counts[2]);
    $readmemh({case_root, "/", case_name, "/bandout.hex"}, band_word, 0, frames * 16 - 1);
    $readmemh({case_root, "/", case_name, "/clean.hex"}, clean_word, 0, frames * 12 - 1);
    $readmemh({case_root, "/", case_name, "/outcycle.hex"}, port_cycle, 0, frames * 12 - 1);
  endtask

  function automatic logic [15:0] corner_value(input int kind);
    logic [15:0] extremes [4] = '{16'h7FFF, 16'h8000, 16'h7FFF, 16'h8001};
    case (kind)
      0:       return extremes[next_random() % 4];
      1:       return 16'(2048 * (int'(next_random() % 32) - 16));
      2:       return 16'(next_random());
      default: return 16'(int'(next_random() % 601) - 300);
    endcase
  endfunction

  task automatic make_corners();
    if (corners > MAX_FRAMES)
      $fatal(1, "at most %0d frames", MAX_FRAMES);
    frames       = corners;
    random_state = seed ^ 32'h5EED;
    for (int m = 0; m < frames; m++) begin
      port_cycle[12 * m] = 60 * m;
      for (int b = 0; b < 16; b++)
        band_word[16 * m + b] = {corner_value((m / 10) % 4), corner_value((m / 10) % 4)};
    end
  endtask

  // REFERENCE
  // The synthesis steps on whole numbers, as the specification writes them. For a
  // case from the model it must agree with the model's clean samples.
  logic [31:0] reference_word [MAX_FRAMES * 12];
  longint      overlap_i [128];
  longint      overlap_q [128];

  function automatic longint rounded(input longint value, input int shift);
    longint half;
    half = 64'sd1 <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((half - value) >>> shift);
  endfunction

  function automatic longint clamped(input longint value, input int bits);
    longint top;
    top = (64'sd1 <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // (i, q) times j^quarters, added to (sum_i, sum_q)
  task automatic add_rotated(input longint i, input longint q, input int quarters,
                             inout longint sum_i, inout longint sum_q);
    case (quarters % 4)
      0: begin
        sum_i += i;
        sum_q += q;
      end
      1: begin
        sum_i -= q;
        sum_q += i;
      end
      2: begin
        sum_i -= i;
        sum_q -= q;
      end
      default: begin
        sum_i += q;
        sum_q -= i;
      end
    endcase
  endtask

  task automatic reference();
    longint band_i [16];
    longint band_q [16];
    longint twiddled_i [4][4];
    longint twiddled_q [4][4];
    longint z_i [16];
    longint z_q [16];
    longint sum_i;
    longint sum_q;
    longint cos_part;
    longint sin_part;
    longint tap;
    int     t;
    logic signed [15:0] part_i;
    logic signed [15:0] part_q;
    logic signed [15:0] table_value;
    for (int k = 0; k < 128; k++) begin
      overlap_i[k] = 0;
      overlap_q[k] = 0;
    end
    for (int m = 0; m < frames; m++) begin
      // Words and table entries go through signed variables, because $signed on an
      // indexed select lost its sign in Verilator.
      for (int b = 0; b < 16; b++) begin
        {part_q, part_i} = band_word[16 * m + b];
        band_i[b] = part_i;
        band_q[b] = part_q;
      end
      for (int b = 0; b < 4; b++)
        for (int k1 = 0; k1 < 4; k1++) begin
          sum_i = 0;
          sum_q = 0;
          for (int a = 0; a < 4; a++)
            add_rotated(band_i[4 * a + b], band_q[4 * a + b], a * k1, sum_i, sum_q);
          table_value = TWIDDLE_I[b * k1];
          cos_part    = table_value;
          table_value = TWIDDLE_Q[b * k1];
          sin_part    = table_value;
          twiddled_i[b][k1] = clamped(rounded(sum_i * cos_part + sum_q * sin_part, 14), 18);
          twiddled_q[b][k1] = clamped(rounded(sum_q * cos_part - sum_i * sin_part, 14), 18);
        end
      for (int k1 = 0; k1 < 4; k1++)
        for (int k2 = 0; k2 < 4; k2++) begin
          z_i[k1 + 4 * k2] = 0;
          z_q[k1 + 4 * k2] = 0;
          for (int b = 0; b < 4; b++)
            add_rotated(twiddled_i[b][k1], twiddled_q[b][k1], b * k2, z_i[k1 + 4 * k2], z_q[k1 + 4 * k2]);
        end
      for (int n = 0; n < 64; n++) begin
        t   = 12 * m + 11 + n;
        table_value = SYNTH_G[n];
        tap         = table_value;
        overlap_i[t % 128] = clamped(overlap_i[t % 128] + clamped(rounded(tap * z_i[(t - 63 + 64) % 16], 13), 20), 20);
        overlap_q[t % 128] = clamped(overlap_q[t % 128] + clamped(rounded(tap * z_q[(t - 63 + 64) % 16], 13), 20), 20);
      end
      for (int n = 0; n < 12; n++) begin
        t = 12 * m + 11 + n;
        reference_word[12 * m + n] = {16'(clamped(rounded(overlap_q[t % 128], 2), 16)),
                                      16'(clamped(rounded(overlap_i[t % 128], 2), 16))};
        overlap_i[t % 128] = 0;
        overlap_q[t % 128] = 0;
      end
    end
  endtask

  // SCHEDULE
  // Frame m has its slot-11 strobe in cycle T_m, the case's own frame spacing plus
  // optional pauses. Band b is due by T_m + 64 + s_b and cannot come before its lane
  // pass starts at T_m + 48 + s_b; the random timing picks a point in that window and
  // keeps the bands in order.
  int tick_cycle [MAX_FRAMES];
  int band_cycle [MAX_FRAMES * 16];
  int expect_cycle [MAX_FRAMES * 12];

  function automatic int band_offset(input int band);
    int spacing [4] = '{0, 4, 8, 11};
    return 15 * (band / 4) + spacing[band % 4];
  endfunction

  task automatic plan();
    int          frame_time;
    int          previous;
    int          earliest;
    int          lag;
    random_state = seed;
    previous   = -1;
    frame_time = 20;
    for (int m = 0; m < frames; m++) begin
      if (m > 0)
        frame_time += int'(port_cycle[12 * m]) - int'(port_cycle[12 * m - 12]);
      if (pause && m > 0 && next_random() % 3 == 0)
        frame_time += int'(next_random() % 200);
      tick_cycle[m] = frame_time + 1;
      for (int b = 0; b < 16; b++) begin
        earliest = frame_time + 48 + band_offset(b);
        case (timing)
          "earliest": lag = 0;
          "random":   lag = int'(next_random() % 17);
          default:    lag = 16;
        endcase
        band_cycle[16 * m + b] = earliest + lag > previous ? earliest + lag : previous + 1;
        previous = band_cycle[16 * m + b];
      end
      for (int n = 0; n < 12; n++)
        expect_cycle[12 * m + n] = frame_time + CLEAN_DELAY - 1 + 5 * n;
    end
  endtask

  // STIMULUS AND CHECKS
  // Inputs change and outputs are read at the falling edge; cycle c runs from one
  // rising edge to the next.
  int          cycle;
  int          next_tick;
  int          next_band;
  int          next_out;
  int          passed;
  int          failed;
  int          episode;
  int          expected;
  logic [15:0] held_i;
  logic [15:0] held_q;

  task automatic fail(input string what);
    failed++;
    if (failed <= 20)
      $display("cycle %0d: %s", cycle, what);
  endtask

  task automatic check_outputs();
    logic [15:0] want_i;
    logic [15:0] want_q;
    if (out_valid) begin
      if (next_out >= frames * 12 || expect_cycle[next_out] != cycle) begin
        fail($sformatf("out_valid with no sample due (next %0d due in cycle %0d)", next_out, expect_cycle[next_out]));
      end else begin
        want_i = clean_word[next_out][15:0];
        want_q = clean_word[next_out][31:16];
        if (out_i === want_i && out_q === want_q)
          passed++;
        else
          fail($sformatf("sample %0d: got %h %h, want %h %h", next_out, out_i, out_q, want_i, want_q));
        next_out++;
      end
      held_i = out_i;
      held_q = out_q;
    end else begin
      if (next_out < frames * 12 && expect_cycle[next_out] == cycle) begin
        fail($sformatf("sample %0d missing", next_out));
        next_out++;
      end
      if (out_i !== held_i || out_q !== held_q)
        fail("out_i or out_q changed without out_valid");
    end
  endtask

  task automatic drive_inputs();
    frame_tick = next_tick < frames && tick_cycle[next_tick] == cycle;
    if (frame_tick)
      next_tick++;
    err_valid = next_band < frames * 16 && band_cycle[next_band] == cycle;
    if (err_valid) begin
      err_band = 4'(next_band % 16);
      err_i    = band_word[next_band][15:0];
      err_q    = band_word[next_band][31:16];
      next_band++;
    end else begin
      err_band = 4'($urandom);
      err_i    = 16'($urandom);
      err_q    = 16'($urandom);
    end
  endtask

  task automatic restart();
    cycle     = 0;
    next_tick = 0;
    next_band = 0;
    next_out  = 0;
    held_i    = '0;
    held_q    = '0;
    frame_tick = 1'b0;
    err_valid  = 1'b0;
    for (int c = 0; c < RESET_CYCLES; c++) begin
      @(negedge clk);
      if (c > 0 && out_valid !== 1'b0)
        fail("out_valid during reset");
    end
    rst_n = 1'b1;
  endtask

  initial begin
    #1;
    passed   = 0;
    failed   = 0;
    episode  = 0;
    expected = 0;
    if (corners > 0)
      make_corners();
    else
      load();
    reference();
    for (int k = 0; k < frames * 12; k++)
      if (corners > 0)
        clean_word[k] = {32'hFFFFFFFF, reference_word[k]};
      else if (reference_word[k] !== clean_word[k][31:0])
        fail($sformatf("the bench's reference gives %h for sample %0d, the model %h", reference_word[k], k, clean_word[k][31:0]));
    plan();
    restart();
    forever begin
      @(negedge clk);
      cycle++;
      check_outputs();
      if (episode == 0 && reset_at >= 0 && cycle == reset_at) begin
        if (next_out == 0)
          fail("reset_at comes before the first sample");
        episode  = 1;
        expected = next_out;
        rst_n    = 1'b0;
        restart();
        continue;
      end
      if (next_out >= frames * 12 && cycle > expect_cycle[frames * 12 - 1] + 100)
        break;
      if (cycle > WATCHDOG) begin
        fail("watchdog");
        break;
      end
      drive_inputs();
    end
    $display("%s, %s band timing%s%s: %0d frames", corners > 0 ? "corners" : {"case ", case_name}, timing, pause ? ", pauses" : "",
             reset_at >= 0 ? ", reset in flight" : "", frames);
    $display("synthesis: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == expected + frames * 12)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
