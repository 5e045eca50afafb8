// Synthesis bank: inverse transform of the band errors and polyphase overlap-add into clean samples.
module lubin_synthesis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_tick,
  input  logic        err_valid,
  input  logic [3:0]  err_band,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  import lubin_tables_pkg::*;

  // FRAME TIMING
  // Two laps of 60 cycles carry frame_tick (cycle T + 1) to the transform at T + 121.
  // Ticks come at least 60 cycles apart, so the next frame can start the first lap
  // while this one is in the second.
  logic       lap0_run;
  logic [5:0] lap0_count;
  logic       lap0_done;
  logic       lap1_run;
  logic [5:0] lap1_count;
  logic       lap1_done;
  logic       phase_run;
  logic [5:0] phase;

  assign lap0_done = lap0_run && lap0_count == 6'd59;
  assign lap1_done = lap1_run && lap1_count == 6'd59;

  always_ff @(posedge clk)
    if (!rst_n) begin
      lap0_run   <= 1'b0;
      lap0_count <= '0;
    end else if (frame_tick) begin
      lap0_run   <= 1'b1;
      lap0_count <= 6'd1;
    end else if (lap0_run) begin
      lap0_run   <= !lap0_done;
      lap0_count <= lap0_count + 6'd1;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      lap1_run   <= 1'b0;
      lap1_count <= '0;
    end else if (lap0_done) begin
      lap1_run   <= 1'b1;
      lap1_count <= '0;
    end else if (lap1_run) begin
      lap1_run   <= !lap1_done;
      lap1_count <= lap1_count + 6'd1;
    end

  // Phase p is cycle T + 121 + p.
  always_ff @(posedge clk)
    if (!rst_n) begin
      phase_run <= 1'b0;
      phase     <= '0;
    end else if (lap1_done) begin
      phase_run <= 1'b1;
      phase     <= '0;
    end else if (phase_run) begin
      phase_run <= phase != 6'd46;
      phase     <= phase + 6'd1;
    end

  // SCHEDULE
  // Twiddles: operands at phases 0..8, products 1..9, sums 2..10, T' written 3..11.
  // Stage 2 of column 0 at phase 1 and of columns 1..3 at 6, 9 and 12, once their
  // three twiddled values are in. Overlap: operands 12..43, products 13..44,
  // rounding 14..45, add 15..46, of which 15..20 finish the frame's twelve samples.
  logic       twiddle_load;
  logic       sweep_load;
  logic       product_enable;
  logic       twiddle_enable;
  logic       overlap_enable;
  logic       twiddle_write;
  logic [1:0] twiddle_slot;
  logic       column_start;
  logic [1:0] column;
  logic       add_enable;
  logic       add_fresh;
  logic       add_final;
  logic [2:0] final_pair;
  logic [4:0] sweep_step;

  assign twiddle_load   = phase_run && phase <= 6'd8;
  assign sweep_load     = phase_run && phase >= 6'd12 && phase <= 6'd43;
  assign product_enable = phase_run && (phase inside {[6'd1:6'd9], [6'd13:6'd44]});
  assign twiddle_enable = phase_run && phase >= 6'd2 && phase <= 6'd10;
  assign overlap_enable = phase_run && phase >= 6'd14 && phase <= 6'd45;
  assign twiddle_write  = phase_run && phase >= 6'd3 && phase <= 6'd11;
  assign add_enable     = phase_run && phase >= 6'd15;
  assign add_fresh      = phase >= 6'd41;
  assign add_final      = phase_run && phase >= 6'd15 && phase <= 6'd20;
  assign final_pair     = 3'(phase - 6'd15);
  assign sweep_step     = 5'(phase - 6'd12);

  always_comb
    case (phase)
      6'd3, 6'd6, 6'd9: twiddle_slot = 2'd0;
      6'd4, 6'd7, 6'd10: twiddle_slot = 2'd1;
      default: twiddle_slot = 2'd2;
    endcase

  always_comb begin
    column_start = phase_run;
    column       = 2'd0;
    case (phase)
      6'd1: column = 2'd0;
      6'd6: column = 2'd1;
      6'd9: column = 2'd2;
      6'd12: column = 2'd3;
      default: column_start = 1'b0;
    endcase
  end

  // FRAME POSITION
  // frame_count is m mod 4 and gives the z phase: sweep step i of frame m reads
  // z[(12m + 12 + 2i) mod 16] and the next one. slot advances by 32 a frame, which is
  // the 12-sample frame advance in a store of 26 entries a lane.
  logic [1:0] frame_count;
  logic [4:0] slot;
  logic [2:0] z_index;

  always_ff @(posedge clk)
    if (!rst_n)
      frame_count <= '0;
    else if (phase_run && phase == 6'd46)
      frame_count <= frame_count + 2'd1;

  always_ff @(posedge clk)
    if (!rst_n)
      slot <= '0;
    else if (add_enable)
      slot <= slot == 5'd25 ? 5'd0 : slot + 5'd1;

  assign z_index = {~frame_count, 1'b0} + sweep_step[2:0];

  // INVERSE TRANSFORM
  logic [35:0] twiddle_operand;
  logic [17:0] twiddle_i;
  logic [17:0] twiddle_q;
  logic [39:0] z_even;
  logic [39:0] z_odd;

  lubin_synthesis_idft u_idft (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .err_valid       (err_valid),
    .err_band        (err_band),
    .err_i           (err_i),
    .err_q           (err_q),
    .twiddle_step    (phase[3:0]),
    .twiddle_operand (twiddle_operand),
    .twiddle_write   (twiddle_write),
    .twiddle_slot    (twiddle_slot),
    .twiddle_i       (twiddle_i),
    .twiddle_q       (twiddle_q),
    .column_start    (column_start),
    .column          (column),
    .z_index         (z_index),
    .z_even          (z_even),
    .z_odd           (z_odd)
  );

  // OPERANDS
  // Lane 0 forms the real part of G' * conj(C) as Gi * Ci + Gq * Cq, lane 1 the
  // imaginary part as Gq * Ci + Gi * (-Cq). In the sweep lane 0 takes the even
  // taps n = 2i and lane 1 the odd ones, each with both parts of its z.
  logic [15:0] cos_part;
  logic [15:0] sin_part;
  logic [15:0] sin_negated;
  logic [19:0] stage_i;
  logic [19:0] stage_q;
  logic [15:0] tap_even;
  logic [15:0] tap_odd;

  // Twiddle step t = 3(k1 - 1) + b - 1 takes C_(b * k1).
  always_comb
    case (phase[3:0])
      4'd0: begin
        cos_part = TWIDDLE_I[1];
        sin_part = TWIDDLE_Q[1];
      end
      4'd1, 4'd3: begin
        cos_part = TWIDDLE_I[2];
        sin_part = TWIDDLE_Q[2];
      end
      4'd2, 4'd6: begin
        cos_part = TWIDDLE_I[3];
        sin_part = TWIDDLE_Q[3];
      end
      4'd4: begin
        cos_part = TWIDDLE_I[4];
        sin_part = TWIDDLE_Q[4];
      end
      4'd5, 4'd7: begin
        cos_part = TWIDDLE_I[6];
        sin_part = TWIDDLE_Q[6];
      end
      default: begin
        cos_part = TWIDDLE_I[9];
        sin_part = TWIDDLE_Q[9];
      end
    endcase

  assign sin_negated = -sin_part;
  assign stage_i     = 20'($signed(twiddle_operand[17:0]));
  assign stage_q     = 20'($signed(twiddle_operand[35:18]));
  assign tap_even    = SYNTH_G[{sweep_step, 1'b0}];
  assign tap_odd     = SYNTH_G[{sweep_step, 1'b1}];

  // LANES
  logic [39:0] sum_even;
  logic [39:0] sum_odd;

  lubin_synthesis_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .operand_load   (twiddle_load | sweep_load),
    .coef_x         (twiddle_load ? cos_part : tap_even),
    .coef_y         (twiddle_load ? sin_part : tap_even),
    .data_x         (twiddle_load ? stage_i : z_even[19:0]),
    .data_y         (twiddle_load ? stage_q : z_even[39:20]),
    .product_enable (product_enable),
    .twiddle_enable (twiddle_enable),
    .overlap_enable (overlap_enable),
    .add_enable     (add_enable),
    .add_fresh      (add_fresh),
    .slot           (slot),
    .twiddle_part   (twiddle_i),
    .sum            (sum_even)
  );

  lubin_synthesis_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .operand_load   (twiddle_load | sweep_load),
    .coef_x         (twiddle_load ? cos_part : tap_odd),
    .coef_y         (twiddle_load ? sin_negated : tap_odd),
    .data_x         (twiddle_load ? stage_q : z_odd[19:0]),
    .data_y         (twiddle_load ? stage_i : z_odd[39:20]),
    .product_enable (product_enable),
    .twiddle_enable (twiddle_enable),
    .overlap_enable (overlap_enable),
    .add_enable     (add_enable),
    .add_fresh      (add_fresh),
    .slot           (slot),
    .twiddle_part   (twiddle_q),
    .sum            (sum_odd)
  );

  // FINISHED SAMPLES
  // Sums of samples N_m .. N_m + 11, kept apart from the overlap store because the
  // next frame's sweep reuses their entries while they still wait for the port.
  // Entries 12 to 15 read as zero.
  logic [39:0] finished [16];

  for (genvar pair = 0; pair < 6; pair++) begin : g_finished
    logic        finished_clk;
    logic [39:0] even;
    logic [39:0] odd;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((add_final && final_pair == pair) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (finished_clk)
    );

    always_ff @(posedge finished_clk)
      if (!rst_n) begin
        even <= '0;
        odd  <= '0;
      end else begin
        even <= sum_even;
        odd  <= sum_odd;
      end

    assign finished[2 * pair]     = even;
    assign finished[2 * pair + 1] = odd;
  end

  for (genvar entry = 12; entry < 16; entry++) begin : g_spare
    assign finished[entry] = '0;
  end

  // OUTPUT TIMING
  // Sample n is loaded at the end of phase 22 + 5n and leaves in cycle T + 144 + 5n.
  logic       out_run;
  logic [2:0] out_cycle;
  logic [3:0] out_index;
  logic       out_load;

  assign out_load = out_run && out_cycle == 3'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_run   <= 1'b0;
      out_cycle <= '0;
      out_index <= '0;
    end else if (phase_run && phase == 6'd21) begin
      out_run   <= 1'b1;
      out_cycle <= '0;
      out_index <= '0;
    end else if (out_run) begin
      out_run   <= !(out_load && out_index == 4'd11);
      out_cycle <= out_cycle == 3'd4 ? 3'd0 : out_cycle + 3'd1;
      out_index <= out_cycle == 3'd4 ? out_index + 4'd1 : out_index;
    end

  // OUTPUT REGISTERS
  // clean = sat16(rnd(A, 2)), with the bias one less for a negative sum.
  logic               out_clk;
  logic [39:0]        out_word;
  logic signed [20:0] biased_i;
  logic signed [20:0] biased_q;
  logic [15:0]        clean_i;
  logic [15:0]        clean_q;

  assign out_word = finished[out_index];
  assign biased_i = $signed(out_word[19:0]) + (out_word[19] ? 21'sd1 : 21'sd2);
  assign biased_q = $signed(out_word[39:20]) + (out_word[39] ? 21'sd1 : 21'sd2);

  lubin_synthesis_clip #(.IN(19), .OUT(16)) u_clean_clip_i (
    .value   (biased_i[20:2]),
    .clipped (clean_i)
  );

  lubin_synthesis_clip #(.IN(19), .OUT(16)) u_clean_clip_q (
    .value   (biased_q[20:2]),
    .clipped (clean_q)
  );

  lubin_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= out_load;

  always_ff @(posedge out_clk)
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= clean_i;
      out_q <= clean_q;
    end

  // CHECKS
  // A band that completes a group after cycle T + 120 would reach stage 1 after the
  // transform has read it; the next frame's groups come from phase 32 on.
  a_tick_spacing: assert property (@(posedge clk) disable iff (!rst_n) frame_tick |-> !lap0_run)
    else $error("frame_tick less than 60 cycles after the previous one");
  a_band_in_time: assert property (@(posedge clk) disable iff (!rst_n)
                                   err_valid && err_band[3:2] == 2'd3 |-> !(phase_run && phase <= 6'd11))
    else $error("band %0d later than cycle T + 120", err_band);

endmodule
