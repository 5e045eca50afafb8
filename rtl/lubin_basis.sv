// Basis generator: b3 = x|x|^2 and b5 = x|x|^4 of the reference, four cycles behind the sample.
module lubin_basis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [3:0]  smp_index,
  input  logic [15:0] smp_ref_i,
  input  logic [15:0] smp_ref_q,
  input  logic [15:0] smp_rx_i,
  input  logic [15:0] smp_rx_q,
  output logic        line_write,   // delay-line write of the sample below
  output logic [5:0]  line_word,
  output logic        line_odd,
  output logic [15:0] b3_i,
  output logic [15:0] b3_q,
  output logic [15:0] b5_i,
  output logic [15:0] b5_q,
  output logic [15:0] rx_i,
  output logic [15:0] rx_q,
  output logic        pass_next,    // polyphase reads start in the next cycle
  output logic [5:0]  pass_word     // word of the oldest pair of that pass
);

  localparam int PASS_SLOT = 5;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'h7FFF;
    else if (value < -18'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // STAGE VALIDS
  // stage[k] is high k cycles after smp_valid; stage 4 is the delay-line write.
  logic [4:1] stage;
  logic [3:1] pass_stage;

  always_ff @(posedge clk)
    if (!rst_n) begin
      stage      <= '0;
      pass_stage <= '0;
    end else begin
      stage      <= {stage[3:1], smp_valid};
      pass_stage <= {pass_stage[2:1], smp_valid && smp_index == 4'(PASS_SLOT)};
    end

  // The held sample and the shared multiplier serve one sample for four cycles.
  assert property (@(posedge clk) disable iff (!rst_n) smp_valid |-> stage[3:1] == '0);

  // CLOCK GATES
  logic input_clk;
  logic square_clk;
  logic product_clk;
  logic term3_clk;
  logic term5_clk;

  lubin_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (smp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  lubin_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (stage[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  lubin_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage[1] || stage[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  lubin_clock_gate u_term3_gate (
    .clk         (clk),
    .enable      (stage[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (term3_clk)
  );

  lubin_clock_gate u_term5_gate (
    .clk         (clk),
    .enable      (stage[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (term5_clk)
  );

  // STAGE 1: |x|^2 with its rounding bias
  // The sample and the receive sample are held until the next one arrives.
  logic        [31:0] power;
  logic        [16:0] power_high;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;
  logic        [15:0] hold_rx_i;
  logic        [15:0] hold_rx_q;

  assign power = 32'($signed(smp_ref_i) * $signed(smp_ref_i)) + 32'($signed(smp_ref_q) * $signed(smp_ref_q)) + 32'd16384;

  always_ff @(posedge input_clk)
    if (!rst_n) begin
      power_high <= '0;
      x_i        <= '0;
      x_q        <= '0;
      hold_rx_i  <= '0;
      hold_rx_q  <= '0;
    end else begin
      power_high <= power[31:15];
      x_i        <= smp_ref_i;
      x_q        <= smp_ref_q;
      hold_rx_i  <= smp_rx_i;
      hold_rx_q  <= smp_rx_q;
    end

  // STAGE 2: m2, and |x|^4 with its rounding bias
  logic [15:0] m2;
  logic [31:0] fourth;
  logic [16:0] fourth_high;
  logic [15:0] m4;

  assign m2     = power_high[16] ? 16'hFFFF : power_high[15:0];
  assign fourth = m2 * m2 + 32'd16384;
  assign m4     = fourth_high[16] ? 16'hFFFF : fourth_high[15:0];

  always_ff @(posedge square_clk)
    if (!rst_n)
      fourth_high <= '0;
    else
      fourth_high <= fourth[31:15];

  // PARTIAL PRODUCTS
  // One multiplier per part serves x * m2 in stage 2 and x * m4 in stage 3, split at
  // the middle byte of m. The low product carries the bias 2^14 - [x < 0], which
  // rounds ties away from zero because m is never negative.
  logic        [15:0] factor;
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic signed [24:0] low_i;
  logic signed [24:0] low_q;

  assign factor = stage[1] ? m2 : m4;

  always_ff @(posedge product_clk)
    if (!rst_n) begin
      high_i <= '0;
      high_q <= '0;
      low_i  <= '0;
      low_q  <= '0;
    end else begin
      high_i <= x_i * $signed({1'b0, factor[15:8]});
      high_q <= x_q * $signed({1'b0, factor[15:8]});
      low_i  <= x_i * $signed({1'b0, factor[7:0]}) + (x_i[15] ? 25'sd16383 : 25'sd16384);
      low_q  <= x_q * $signed({1'b0, factor[7:0]}) + (x_q[15] ? 25'sd16383 : 25'sd16384);
    end

  // STAGES 3 AND 4: the sum of the two halves, b3 in stage 3 and b5 in stage 4
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [17:0] term3_i;
  logic signed [17:0] term3_q;
  logic signed [17:0] term5_i;
  logic signed [17:0] term5_q;

  assign sum_i = (33'(high_i) <<< 8) + 33'(low_i);
  assign sum_q = (33'(high_q) <<< 8) + 33'(low_q);

  always_ff @(posedge term3_clk)
    if (!rst_n) begin
      term3_i <= '0;
      term3_q <= '0;
    end else begin
      term3_i <= sum_i[32:15];
      term3_q <= sum_q[32:15];
    end

  always_ff @(posedge term5_clk)
    if (!rst_n) begin
      term5_i <= '0;
      term5_q <= '0;
    end else begin
      term5_i <= sum_i[32:15];
      term5_q <= sum_q[32:15];
    end

  // Saturation sits between the last registers and the delay-line macros, whose
  // write pins have most of the cycle to spare.
  assign b3_i = saturate(term3_i);
  assign b3_q = saturate(term3_q);
  assign b5_i = saturate(term5_i);
  assign b5_q = saturate(term5_q);
  assign rx_i = hold_rx_i;
  assign rx_q = hold_rx_q;

  // SAMPLE NUMBER
  // Counts delay-line writes; sample s goes to word (s mod 128) >> 1.
  logic [6:0] sample;

  always_ff @(posedge clk)
    if (!rst_n)
      sample <= '0;
    else if (stage[4])
      sample <= sample + 7'd1;

  assign line_write = stage[4];
  assign line_word  = sample[6:1];
  assign line_odd   = sample[0];

  // PASS START
  // One cycle before slot 5 of frame m is written, sample holds N_m - 6. The pass
  // reads N_m - 63 onwards, at word (N_m - 63) >> 1 = (sample + 71) >> 1 mod 64.
  logic [6:0] oldest;

  assign oldest    = sample + 7'd71;
  assign pass_next = stage[3] && pass_stage[3];
  assign pass_word = oldest[6:1];

endmodule
