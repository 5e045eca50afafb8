// Unit testbench of the analysis DFT on random and tie-seeking sums, against the specification's arithmetic.
module lubin_fft_tb;

  import lubin_front_pkg::*;
  import lubin_tables_pkg::*;

  localparam int RESET_CYCLES = 12;
  localparam int U_LIMIT      = (1 << (U_BITS - 1)) - 1;

  // SETTINGS AND CLOCK
  logic                     clk;
  logic                     rst_n = 1'b0;
  logic                     frame_tick = 1'b0;
  logic                     term3_valid = 1'b0;
  logic [2:0]               term3_pair = '0;
  logic [3:0][SUM_BITS-1:0] term3_data = '0;
  logic [2:0]               pair_select;
  logic [3:0][SUM_BITS-1:0] term5_data;
  logic [3:0][SUM_BITS-1:0] rx_data;
  logic                     band_valid;
  logic [1:0]               band_chan;
  logic [1:0]               band_k1;
  logic [3:0][15:0]         band_i;
  logic [3:0][15:0]         band_q;
  int                       frames;
  int unsigned              seed;
  real                      period_ns;

  initial begin
    if (!$value$plusargs("frames=%d", frames))
      frames = 400;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  lubin_fft dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .frame_tick  (frame_tick),
    .term3_valid (term3_valid),
    .term3_pair  (term3_pair),
    .term3_data  (term3_data),
    .pair_select (pair_select),
    .term5_data  (term5_data),
    .rx_data     (rx_data),
    .band_valid  (band_valid),
    .band_chan   (band_chan),
    .band_k1     (band_k1),
    .band_i      (band_i),
    .band_q      (band_q)
  );

  // REFERENCE ARITHMETIC
  function automatic longint rnd(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((half - value) >>> shift);
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return top;
    if (value < -top - 1)
      return -top - 1;
    return value;
  endfunction

  // Multiplies (i, q) by (-j)^quarters.
  task automatic rotate(input longint i, input longint q, input int quarters, output longint out_i,
                        output longint out_q);
    case (quarters % 4)
      0: begin
        out_i = i;
        out_q = q;
      end
      1: begin
        out_i = q;
        out_q = -i;
      end
      2: begin
        out_i = -i;
        out_q = -q;
      end
      default: begin
        out_i = -q;
        out_q = i;
      end
    endcase
  endtask

  // STIMULUS
  // v[c][s] are the DFT inputs of channel c in rotated order; the channel hands over
  // sums that carry the rounding bias 2^14 before the shift by 15.
  longint v_i [3][16];
  longint v_q [3][16];
  longint sum_i [3][16];
  longint sum_q [3][16];
  longint want_i [3][16];
  longint want_q [3][16];

  // A polyphase sum that rounds to u, on a rounding tie a third of the time.
  function automatic longint draw_sum(input longint u);
    if ($urandom % 3 == 0)
      return u * 32768 - 16384;
    return u * 32768 + longint'($urandom % 32768) - 16384;
  endfunction

  // Inverse of an odd number modulo 2^14.
  function automatic longint inverse(input longint odd);
    longint x;
    x = odd;
    for (int n = 0; n < 5; n++)
      x = (x * (2 - odd * x)) & 16'h3FFF;
    return x;
  endfunction

  // (i, q) that put one part of G * C_e on a tie of the rounding by 14, with the sign asked for.
  task automatic tie_input(input int e, input bit negative, output longint g_i, output longint g_q);
    longint c_i;
    longint c_q;
    longint free;
    longint solved;
    longint product;
    bit     done;
    c_i  = longint'($signed(TWIDDLE_I[e]));
    c_q  = longint'($signed(TWIDDLE_Q[e]));
    done = 1'b0;
    for (int attempt = 0; attempt < 64 && !done; attempt++) begin
      free = longint'($urandom % 16384) - 8192;
      // Real part g_i c_i - g_q c_q must be 8192 mod 16384.
      if (c_i % 2 != 0) begin
        solved = ((8192 + free * c_q) * inverse(c_i)) & 16'h3FFF;
        g_q = free;
        g_i = solved;
      end else begin
        solved = ((free * c_i - 8192) * inverse(c_q)) & 16'h3FFF;
        g_i = free;
        g_q = solved;
      end
      for (int shift = 0; shift < 3 && !done; shift++) begin
        if (c_i % 2 != 0)
          g_i = solved - 16384 * shift;
        else
          g_q = solved - 16384 * shift;
        product = g_i * c_i - g_q * c_q + 8192;
        if (product % 16384 == 0 && (product <= 0) == negative && g_i >= -U_LIMIT && g_i <= U_LIMIT
            && g_q >= -U_LIMIT && g_q <= U_LIMIT)
          done = 1'b1;
      end
    end
    if (!done) begin
      g_i = 0;
      g_q = 0;
    end
  endtask

  // Frames 0 mod 4 are random over the full input range and 2 mod 4 hold one
  // full-scale value in every input, which drives band 0 into saturation. Odd frames
  // hold a single value in each of classes 1..3, solved so that one twiddle product
  // lands on a tie.
  task automatic make_frame(input int m);
    longint    u_i;
    longint    u_q;
    int        powers [3][3];
    int        b;
    int        k1;
    powers = '{'{1, 2, 3}, '{2, 4, 6}, '{3, 6, 9}};
    for (int c = 0; c < 3; c++) begin
      for (int s = 0; s < 16; s++) begin
        if (m % 4 == 0) begin
          u_i = longint'($urandom % (2 * U_LIMIT + 1)) - U_LIMIT;
          u_q = longint'($urandom % (2 * U_LIMIT + 1)) - U_LIMIT;
        end else if (m % 4 == 2) begin
          u_i = s == 0 ? (($urandom % 2) ? U_LIMIT : -U_LIMIT) : v_i[c][0];
          u_q = s == 0 ? (($urandom % 2) ? U_LIMIT : -U_LIMIT) : v_q[c][0];
        end else begin
          u_i = 0;
          u_q = 0;
        end
        v_i[c][s] = u_i;
        v_q[c][s] = u_q;
      end
      if (m % 2 == 1) begin
        for (b = 1; b < 4; b++) begin
          k1 = 1 + int'($urandom % 3);
          if (powers[b - 1][k1 - 1] != 4)
            tie_input(powers[b - 1][k1 - 1], ($urandom % 4) != 0, v_i[c][b], v_q[c][b]);
        end
      end
      for (int s = 0; s < 16; s++) begin
        if (m % 2 == 0) begin
          sum_i[c][s] = draw_sum(v_i[c][s]);
          sum_q[c][s] = draw_sum(v_q[c][s]);
        end else begin
          sum_i[c][s] = v_i[c][s] * 32768;
          sum_q[c][s] = v_q[c][s] * 32768;
        end
        v_i[c][s]   = rnd(sum_i[c][s], 15);
        v_q[c][s]   = rnd(sum_q[c][s], 15);
        sum_i[c][s] += 16384;
        sum_q[c][s] += 16384;
      end
    end
  endtask

  // Counts of the cases that the random vectors seldom reach.
  int negative_ties;
  int positive_ties;
  int clamped;

  function automatic void count_tie(input longint product);
    if ((product + 8192) % 16384 == 0) begin
      if (product < 0)
        negative_ties++;
      else
        positive_ties++;
    end
  endfunction

  function automatic void count_clamp(input longint value, input int bits);
    if (sat(value, bits) != value)
      clamped++;
  endfunction

  task automatic reference();
    longint g_i [4][4];
    longint g_q [4][4];
    longint t_i [4][4];
    longint t_q [4][4];
    longint r_i;
    longint r_q;
    longint c_i;
    longint c_q;
    longint y_i;
    longint y_q;
    for (int c = 0; c < 3; c++) begin
      for (int b = 0; b < 4; b++)
        for (int k1 = 0; k1 < 4; k1++) begin
          g_i[b][k1] = 0;
          g_q[b][k1] = 0;
          for (int a = 0; a < 4; a++) begin
            rotate(v_i[c][4 * a + b], v_q[c][4 * a + b], a * k1, r_i, r_q);
            g_i[b][k1] += r_i;
            g_q[b][k1] += r_q;
          end
          c_i = longint'($signed(TWIDDLE_I[b * k1]));
          c_q = longint'($signed(TWIDDLE_Q[b * k1]));
          count_tie(g_i[b][k1] * c_i - g_q[b][k1] * c_q);
          count_tie(g_i[b][k1] * c_q + g_q[b][k1] * c_i);
          t_i[b][k1] = sat(rnd(g_i[b][k1] * c_i - g_q[b][k1] * c_q, 14), 22);
          t_q[b][k1] = sat(rnd(g_i[b][k1] * c_q + g_q[b][k1] * c_i, 14), 22);
        end
      for (int k1 = 0; k1 < 4; k1++)
        for (int k2 = 0; k2 < 4; k2++) begin
          y_i = 0;
          y_q = 0;
          for (int b = 0; b < 4; b++) begin
            rotate(t_i[b][k1], t_q[b][k1], b * k2, r_i, r_q);
            y_i += r_i;
            y_q += r_q;
          end
          count_clamp(rnd(y_i, c == 2 ? 2 : 6), c == 2 ? 16 : 12);
          count_clamp(rnd(y_q, c == 2 ? 2 : 6), c == 2 ? 16 : 12);
          if (c == 2) begin
            want_i[c][k1 + 4 * k2] = sat(rnd(y_i, 2), 16);
            want_q[c][k1 + 4 * k2] = sat(rnd(y_q, 2), 16);
          end else begin
            want_i[c][k1 + 4 * k2] = sat(rnd(y_i, 6), 12);
            want_q[c][k1 + 4 * k2] = sat(rnd(y_q, 6), 12);
          end
        end
    end
  endtask

  // The other two channels answer a pair read in the next cycle from their held sums.
  function automatic logic [3:0][SUM_BITS-1:0] pair_word(input int c, input logic [2:0] p);
    return {SUM_BITS'(sum_q[c][2 * p + 1]), SUM_BITS'(sum_i[c][2 * p + 1]),
            SUM_BITS'(sum_q[c][2 * p]), SUM_BITS'(sum_i[c][2 * p])};
  endfunction

  logic [2:0] asked;

  always_ff @(posedge clk)
    asked <= pair_select;

  assign term5_data = pair_word(1, asked);
  assign rx_data    = pair_word(2, asked);

  // CHECKS
  // Inputs change and outputs are read at the falling edge; T is the cycle of slot 11.
  int passed;
  int failed;
  int cycle;
  int frame_last;
  int seen;

  task automatic fail(input string what);
    failed++;
    if (failed <= 20)
      $display("cycle %0d: %s", cycle, what);
  endtask

  task automatic check_bands(input int m);
    int band;
    if (!band_valid)
      return;
    if (cycle - frame_last < 8 || cycle - frame_last > 40 || band_chan > 2'd2) begin
      fail($sformatf("frame %0d: band_valid at T+%0d, chan %0d", m, cycle - frame_last, band_chan));
      return;
    end
    if (seen[4 * band_chan + band_k1])
      fail($sformatf("frame %0d: chan %0d k1 %0d twice", m, band_chan, band_k1));
    seen[4 * band_chan + band_k1] = 1'b1;
    for (int j = 0; j < 4; j++) begin
      band = int'(band_k1) + 4 * j;
      if (band_i[j] === 16'(want_i[band_chan][band]) && band_q[j] === 16'(want_q[band_chan][band]))
        passed++;
      else
        fail($sformatf("frame %0d chan %0d band %0d: got %h %h, want %h %h", m, band_chan, band,
                       band_i[j], band_q[j], 16'(want_i[band_chan][band]), 16'(want_q[band_chan][band])));
    end
  endtask

  initial begin
    int gap;
    int first;
    #1;
    void'($urandom(seed));
    passed        = 0;
    failed        = 0;
    negative_ties = 0;
    positive_ties = 0;
    clamped       = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycle = 0;
    for (int m = 0; m < frames; m++) begin
      make_frame(m);
      reference();
      // Frames come at least 60 cycles apart, further after a pause.
      gap        = ($urandom % 4 == 0) ? 60 + int'($urandom % 40) : 60;
      frame_last = cycle + 1;
      seen       = 0;
      first      = 2 * int'($urandom % 4);
      for (int step = 1; step <= gap; step++) begin
        @(negedge clk);
        cycle++;
        check_bands(m);
        frame_tick  = cycle == frame_last + 1;
        term3_valid = cycle >= frame_last + 2 && cycle <= frame_last + 9;
        if (term3_valid) begin
          term3_pair = 3'(first + cycle - frame_last - 2);
          term3_data = pair_word(0, term3_pair);
        end else begin
          term3_pair = 3'($urandom);
          term3_data = {4{SUM_BITS'($urandom)}};
        end
      end
      if (seen != 12'hFFF)
        fail($sformatf("frame %0d: band cycles %h", m, seen));
    end
    $display("analysis DFT: %0d frames, twiddle ties %0d negative and %0d positive, %0d bands clamped",
             frames, negative_ties, positive_ties, clamped);
    $display("fft: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == frames * 48)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
