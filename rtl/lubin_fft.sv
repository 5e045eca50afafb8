// Analysis DFT shared by the three channels: rounding of u_r, radix-4 stages and band quantization.
module lubin_fft
  import lubin_front_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     frame_tick,
  input  logic                     term3_valid,   // term-3 pair streamed as it finishes
  input  logic [2:0]               term3_pair,
  input  logic [3:0][SUM_BITS-1:0] term3_data,
  output logic [2:0]               pair_select,   // pair of term 5 and receive wanted next cycle
  input  logic [3:0][SUM_BITS-1:0] term5_data,
  input  logic [3:0][SUM_BITS-1:0] rx_data,
  output logic                     band_valid,
  output logic [1:0]               band_chan,
  output logic [1:0]               band_k1,
  output logic [3:0][15:0]         band_i,
  output logic [3:0][15:0]         band_q
);

  import lubin_tables_pkg::*;

  localparam int PART_BITS  = G_BITS + 9;      // half of a twiddle product sum
  localparam int TWIST_BITS = G_BITS + 18;     // twiddle product sum with its bias
  localparam int LAST_COUNT = 36;

  // u_r = round(sum, 15) of a sum that already carries 2^14: only a negative tie,
  // whose low bits are zero, needs the extra -1.
  function automatic logic [U_BITS-1:0] round_sum(input logic signed [SUM_BITS-1:0] sum);
    logic tie;
    tie = sum[14:0] == '0 && (sum[SUM_BITS-1] || sum[SUM_BITS-1:15] == '0);
    return U_BITS'(sum[SUM_BITS-1:15] - (SUM_BITS-15)'(tie));
  endfunction

  function automatic logic [T_BITS-1:0] round_twist(input logic signed [TWIST_BITS-1:0] sum);
    logic tie;
    tie = sum[13:0] == '0 && (sum[TWIST_BITS-1] || sum[TWIST_BITS-1:14] == '0);
    return T_BITS'(sum[TWIST_BITS-1:14] - (TWIST_BITS-14)'(tie));
  endfunction

  // Basis bands are sat12(rnd(Y, 6)) sign-extended, receive bands sat16(rnd(Y, 2)).
  function automatic logic [15:0] quantize(input logic signed [Y_BITS-1:0] y, input logic receive);
    logic signed [Y_BITS:0]   biased;
    logic signed [Y_BITS-2:0] fine;
    logic signed [Y_BITS-6:0] coarse;
    if (receive)
      biased = (Y_BITS+1)'(y) + (y[Y_BITS-1] ? (Y_BITS+1)'(1) : (Y_BITS+1)'(2));
    else
      biased = (Y_BITS+1)'(y) + (y[Y_BITS-1] ? (Y_BITS+1)'(31) : (Y_BITS+1)'(32));
    fine   = biased[Y_BITS:2];
    coarse = biased[Y_BITS:6];
    if (receive) begin
      if (fine > (Y_BITS-1)'(32767))
        return 16'h7FFF;
      else if (fine < -(Y_BITS-1)'(32768))
        return 16'h8000;
      else
        return fine[15:0];
    end else begin
      if (coarse > (Y_BITS-5)'(2047))
        return 16'h07FF;
      else if (coarse < -(Y_BITS-5)'(2048))
        return 16'hF800;
      else
        return {{4{coarse[11]}}, coarse[11:0]};
    end
  endfunction

  // FRAME TIMING
  // count n is cycle T + 2 + n. Per channel c the schedule repeats every 8 cycles:
  //   pairs into the store: term 3 streamed at T+3..T+10, term 5 at T+12..T+19,
  //     receive at T+20..T+27 (even pairs first);
  //   class reads at n = 8 + 8c + {0, 2, 3, 5} for classes 1, 0, 2, 3;
  //   twiddles at n = 9 + 8c .. 16 + 8c, one a cycle, with results a cycle later;
  //   stage 2 of columns 0..3 at n = 15 + 8c .. 18 + 8c, bands two cycles later.
  // A class of the next channel is written only after this channel's last read of
  // it, and each stored value outlives its last use, so one buffer of each serves.
  logic       active;
  logic [5:0] count;

  always_ff @(posedge clk)
    if (!rst_n) begin
      active <= 1'b0;
      count  <= '0;
    end else if (frame_tick) begin
      active <= 1'b1;
      count  <= '0;
    end else if (active) begin
      active <= count != 6'(LAST_COUNT);
      count  <= count + 6'd1;
    end

  logic [5:0] ahead;
  logic [5:0] late;
  logic [2:0] phase;
  logic [2:0] item;
  logic [2:0] result;
  logic       port_read;
  logic       port_rx;
  logic       class_read;
  logic [1:0] class_index;
  logic       twist_run;
  logic       twist_done;
  logic       column_run;
  logic [1:0] column;
  logic [1:0] column_chan;

  assign ahead       = count - 6'd8;
  assign late        = count - 6'd9;
  assign phase       = count[2:0];
  assign item        = late[2:0];
  assign result      = 3'(count - 6'd10);
  assign port_read   = active && count >= 6'd9 && count <= 6'd24;
  assign port_rx     = count >= 6'd17;
  assign pair_select = {ahead[1:0], ahead[2]};
  assign class_read  = active && count >= 6'd8 && count <= 6'd29 && phase inside {3'd0, 3'd2, 3'd3, 3'd5};
  assign twist_run   = active && count >= 6'd9 && count <= 6'd32;
  assign twist_done  = active && count >= 6'd10 && count <= 6'd33;
  assign column_run  = active && count >= 6'd15 && count <= 6'd34 && (phase == 3'd7 || phase <= 3'd2);
  assign column      = 2'(phase + 3'd1);
  assign column_chan = 2'((count - 6'd15) >> 3);

  // Frames come at least 60 cycles apart, and term 3 finishes its even pairs, those
  // of classes 0 and 1, in the even cycles of its stream.
  assert property (@(posedge clk) disable iff (!rst_n) frame_tick |-> !active);
  assert property (@(posedge clk) disable iff (!rst_n) term3_valid |-> active && term3_pair[0] == count[0]);

  always_comb
    case (phase)
      3'd0: class_index = 2'd1;
      3'd2: class_index = 2'd0;
      3'd3: class_index = 2'd2;
      default: class_index = 2'd3;
    endcase

  // CLOCK GATES
  // Every stored group below is written in a few cycles of the frame and holds otherwise.
  logic pair_load;
  logic pair_clk;
  logic stage1_clk;
  logic class0_clk;
  logic class1_clk;
  logic class2_clk;
  logic class3_clk;
  logic twist_clk;
  logic stage2_clk;
  logic band_clk;

  assign pair_load = term3_valid || port_read;

  lubin_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  lubin_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      ((class_read && class_index != 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  lubin_clock_gate u_class0_gate (
    .clk         (clk),
    .enable      ((class_read && class_index == 2'd0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (class0_clk)
  );

  lubin_clock_gate u_class1_gate (
    .clk         (clk),
    .enable      ((class_read && class_index == 2'd1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (class1_clk)
  );

  lubin_clock_gate u_class2_gate (
    .clk         (clk),
    .enable      ((class_read && class_index == 2'd2) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (class2_clk)
  );

  lubin_clock_gate u_class3_gate (
    .clk         (clk),
    .enable      ((class_read && class_index == 2'd3) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (class3_clk)
  );

  lubin_clock_gate u_twist_gate (
    .clk         (clk),
    .enable      (twist_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (twist_clk)
  );

  lubin_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (column_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // PAIR INPUT
  // One pair a cycle: the term-3 sums straight from its adders, the others from
  // their held pairs.
  logic [3:0][SUM_BITS-1:0] pair_data;
  logic [2:0]               pair_slot;
  logic                     pair_full;
  logic [3:0][U_BITS-1:0]   rounded;

  always_ff @(posedge pair_clk)
    if (!rst_n) begin
      pair_data <= '0;
      pair_slot <= '0;
    end else if (term3_valid) begin
      pair_data <= term3_data;
      pair_slot <= term3_pair;
    end else begin
      pair_data <= port_rx ? rx_data : term5_data;
      pair_slot <= {late[1:0], late[2]};
    end

  always_ff @(posedge clk)
    if (!rst_n)
      pair_full <= 1'b0;
    else
      pair_full <= pair_load;

  for (genvar lane = 0; lane < 4; lane++) begin : g_round
    assign rounded[lane] = round_sum($signed(pair_data[lane]));
  end

  // SUM STORE
  // Entry p holds v_2p and v_2p+1 of one channel as {i, q, i, q}.
  logic [3:0][U_BITS-1:0] store [8];

  for (genvar p = 0; p < 8; p++) begin : g_store
    logic                   store_clk;
    logic [3:0][U_BITS-1:0] value;

    lubin_clock_gate u_store_gate (
      .clk         (clk),
      .enable      ((pair_full && pair_slot == 3'(p)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= rounded;

    assign store[p] = value;
  end

  // STAGE 1
  // Class b is v_b, v_4+b, v_8+b, v_12+b: entry 2a + b[1], half b[0], for a = 0..3.
  logic [3:0][U_BITS-1:0] class_i;
  logic [3:0][U_BITS-1:0] class_q;
  logic [3:0][G_BITS-1:0] stage1_i;
  logic [3:0][G_BITS-1:0] stage1_q;

  for (genvar a = 0; a < 4; a++) begin : g_class
    logic [3:0][U_BITS-1:0] entry;
    assign entry      = store[2 * a + int'(class_index[1])];
    assign class_i[a] = class_index[0] ? entry[2] : entry[0];
    assign class_q[a] = class_index[0] ? entry[3] : entry[1];
  end

  lubin_fft_butterfly #(
    .IN_BITS (U_BITS)
  ) u_stage1 (
    .in_i  (class_i),
    .in_q  (class_q),
    .out_i (stage1_i),
    .out_q (stage1_q)
  );

  // STAGE 1 RESULTS
  // Classes 1..3 wait in held for their twiddles. Values whose twiddle is 1 (b = 0 or
  // k1 = 0) or -j (b = k1 = 2) go straight to the stage-2 store, the latter rotated.
  logic [3:0][G_BITS-1:0] held_i;
  logic [3:0][G_BITS-1:0] held_q;
  logic [3:0][G_BITS-1:0] plain0_i;
  logic [3:0][G_BITS-1:0] plain0_q;
  logic [G_BITS-1:0]      plain1_i;
  logic [G_BITS-1:0]      plain1_q;
  logic [G_BITS-1:0]      plain2_i;
  logic [G_BITS-1:0]      plain2_q;
  logic [G_BITS-1:0]      turned_i;
  logic [G_BITS-1:0]      turned_q;
  logic [G_BITS-1:0]      plain3_i;
  logic [G_BITS-1:0]      plain3_q;

  always_ff @(posedge stage1_clk)
    if (!rst_n) begin
      held_i <= '0;
      held_q <= '0;
    end else begin
      held_i <= stage1_i;
      held_q <= stage1_q;
    end

  always_ff @(posedge class0_clk)
    if (!rst_n) begin
      plain0_i <= '0;
      plain0_q <= '0;
    end else begin
      plain0_i <= stage1_i;
      plain0_q <= stage1_q;
    end

  always_ff @(posedge class1_clk)
    if (!rst_n) begin
      plain1_i <= '0;
      plain1_q <= '0;
    end else begin
      plain1_i <= stage1_i[0];
      plain1_q <= stage1_q[0];
    end

  always_ff @(posedge class2_clk)
    if (!rst_n) begin
      plain2_i <= '0;
      plain2_q <= '0;
      turned_i <= '0;
      turned_q <= '0;
    end else begin
      plain2_i <= stage1_i[0];
      plain2_q <= stage1_q[0];
      turned_i <= stage1_q[2];
      turned_q <= -stage1_i[2];
    end

  always_ff @(posedge class3_clk)
    if (!rst_n) begin
      plain3_i <= '0;
      plain3_q <= '0;
    end else begin
      plain3_i <= stage1_i[0];
      plain3_q <= stage1_q[0];
    end

  // TWIDDLE
  // Items in order (b, k1) = (1,1) (1,2) (1,3) (2,1) (2,3) (3,1) (3,2) (3,3). The
  // twiddle is split at its middle byte: the first cycle forms the high and low
  // product sums of each part, the second adds them with the bias 2^13 and rounds.
  logic        [1:0]        item_k1;
  logic signed [G_BITS-1:0] g_i;
  logic signed [G_BITS-1:0] g_q;
  logic signed [15:0]       c_i;
  logic signed [15:0]       c_q;

  always_comb
    case (item)
      3'd0: begin
        item_k1 = 2'd1;
        c_i     = TWIDDLE_I[1];
        c_q     = TWIDDLE_Q[1];
      end
      3'd1: begin
        item_k1 = 2'd2;
        c_i     = TWIDDLE_I[2];
        c_q     = TWIDDLE_Q[2];
      end
      3'd2: begin
        item_k1 = 2'd3;
        c_i     = TWIDDLE_I[3];
        c_q     = TWIDDLE_Q[3];
      end
      3'd3: begin
        item_k1 = 2'd1;
        c_i     = TWIDDLE_I[2];
        c_q     = TWIDDLE_Q[2];
      end
      3'd4: begin
        item_k1 = 2'd3;
        c_i     = TWIDDLE_I[6];
        c_q     = TWIDDLE_Q[6];
      end
      3'd5: begin
        item_k1 = 2'd1;
        c_i     = TWIDDLE_I[3];
        c_q     = TWIDDLE_Q[3];
      end
      3'd6: begin
        item_k1 = 2'd2;
        c_i     = TWIDDLE_I[6];
        c_q     = TWIDDLE_Q[6];
      end
      default: begin
        item_k1 = 2'd3;
        c_i     = TWIDDLE_I[9];
        c_q     = TWIDDLE_Q[9];
      end
    endcase

  logic signed [PART_BITS-1:0] real_high;
  logic signed [PART_BITS-1:0] real_low;
  logic signed [PART_BITS-1:0] imag_high;
  logic signed [PART_BITS-1:0] imag_low;

  assign g_i = $signed(held_i[item_k1]);
  assign g_q = $signed(held_q[item_k1]);

  always_ff @(posedge twist_clk)
    if (!rst_n) begin
      real_high <= '0;
      real_low  <= '0;
      imag_high <= '0;
      imag_low  <= '0;
    end else begin
      real_high <= g_i * $signed(c_i[15:8]) - g_q * $signed(c_q[15:8]);
      real_low  <= g_i * $signed({1'b0, c_i[7:0]}) - g_q * $signed({1'b0, c_q[7:0]});
      imag_high <= g_i * $signed(c_q[15:8]) + g_q * $signed(c_i[15:8]);
      imag_low  <= g_i * $signed({1'b0, c_q[7:0]}) + g_q * $signed({1'b0, c_i[7:0]});
    end

  logic signed [TWIST_BITS-1:0] real_sum;
  logic signed [TWIST_BITS-1:0] imag_sum;
  logic        [T_BITS-1:0]     twist_i;
  logic        [T_BITS-1:0]     twist_q;

  assign real_sum = (TWIST_BITS'(real_high) <<< 8) + TWIST_BITS'(real_low) + TWIST_BITS'(8192);
  assign imag_sum = (TWIST_BITS'(imag_high) <<< 8) + TWIST_BITS'(imag_low) + TWIST_BITS'(8192);
  assign twist_i  = round_twist(real_sum);
  assign twist_q  = round_twist(imag_sum);

  // Results of items 0..4 are kept for stage 2; those of class 3 are used as they come.
  logic [T_BITS-1:0] kept_i [5];
  logic [T_BITS-1:0] kept_q [5];
  logic [T_BITS-1:0] newest_i;
  logic [T_BITS-1:0] newest_q;

  for (genvar k = 0; k < 6; k++) begin : g_kept
    logic kept_clk;

    lubin_clock_gate u_kept_gate (
      .clk         (clk),
      .enable      ((twist_done && (k < 5 ? result == 3'(k) : result >= 3'd5)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    if (k < 5) begin : g_item
      logic [T_BITS-1:0] value_i;
      logic [T_BITS-1:0] value_q;

      always_ff @(posedge kept_clk)
        if (!rst_n) begin
          value_i <= '0;
          value_q <= '0;
        end else begin
          value_i <= twist_i;
          value_q <= twist_q;
        end

      assign kept_i[k] = value_i;
      assign kept_q[k] = value_q;
    end else begin : g_newest
      always_ff @(posedge kept_clk)
        if (!rst_n) begin
          newest_i <= '0;
          newest_q <= '0;
        end else begin
          newest_i <= twist_i;
          newest_q <= twist_q;
        end
    end
  end

  // STAGE 2
  // Column k1 takes T_b[k1] for b = 0..3.
  logic [3:0][T_BITS-1:0] column_i;
  logic [3:0][T_BITS-1:0] column_q;
  logic [3:0][Y_BITS-1:0] stage2_i;
  logic [3:0][Y_BITS-1:0] stage2_q;

  always_comb begin
    column_i[0] = T_BITS'($signed(plain0_i[column]));
    column_q[0] = T_BITS'($signed(plain0_q[column]));
    case (column)
      2'd0: begin
        column_i[1] = T_BITS'($signed(plain1_i));
        column_q[1] = T_BITS'($signed(plain1_q));
        column_i[2] = T_BITS'($signed(plain2_i));
        column_q[2] = T_BITS'($signed(plain2_q));
        column_i[3] = T_BITS'($signed(plain3_i));
        column_q[3] = T_BITS'($signed(plain3_q));
      end
      2'd1: begin
        column_i[1] = kept_i[0];
        column_q[1] = kept_q[0];
        column_i[2] = kept_i[3];
        column_q[2] = kept_q[3];
        column_i[3] = newest_i;
        column_q[3] = newest_q;
      end
      2'd2: begin
        column_i[1] = kept_i[1];
        column_q[1] = kept_q[1];
        column_i[2] = T_BITS'($signed(turned_i));
        column_q[2] = T_BITS'($signed(turned_q));
        column_i[3] = newest_i;
        column_q[3] = newest_q;
      end
      default: begin
        column_i[1] = kept_i[2];
        column_q[1] = kept_q[2];
        column_i[2] = kept_i[4];
        column_q[2] = kept_q[4];
        column_i[3] = newest_i;
        column_q[3] = newest_q;
      end
    endcase
  end

  lubin_fft_butterfly #(
    .IN_BITS (T_BITS)
  ) u_stage2 (
    .in_i  (column_i),
    .in_q  (column_q),
    .out_i (stage2_i),
    .out_q (stage2_q)
  );

  logic [3:0][Y_BITS-1:0] y_i;
  logic [3:0][Y_BITS-1:0] y_q;
  logic [1:0]             y_chan;
  logic [1:0]             y_k1;
  logic                   y_full;

  always_ff @(posedge stage2_clk)
    if (!rst_n) begin
      y_i    <= '0;
      y_q    <= '0;
      y_chan <= '0;
      y_k1   <= '0;
    end else begin
      y_i    <= stage2_i;
      y_q    <= stage2_q;
      y_chan <= column_chan;
      y_k1   <= column;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      y_full <= 1'b0;
    else
      y_full <= column_run;

  // BAND OUTPUT
  lubin_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (y_full || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk)
    if (!rst_n) begin
      band_chan <= '0;
      band_k1   <= '0;
      band_i    <= '0;
      band_q    <= '0;
    end else begin
      band_chan <= y_chan;
      band_k1   <= y_k1;
      for (int k2 = 0; k2 < 4; k2++) begin
        band_i[k2] <= quantize($signed(y_i[k2]), y_chan == 2'd2);
        band_q[k2] <= quantize($signed(y_q[k2]), y_chan == 2'd2);
      end
    end

  always_ff @(posedge clk)
    if (!rst_n)
      band_valid <= 1'b0;
    else
      band_valid <= y_full;

endmodule
