// One synthesis lane: two multipliers, the twiddle rounding, and the overlap-add over its half of the store.
module lubin_synthesis_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        operand_load,
  input  logic [15:0] coef_x,
  input  logic [15:0] coef_y,
  input  logic [19:0] data_x,
  input  logic [19:0] data_y,
  input  logic        product_enable,
  input  logic        twiddle_enable,
  input  logic        overlap_enable,
  input  logic        add_enable,
  input  logic        add_fresh,       // first contribution to the sample: the old sum reads as zero
  input  logic [4:0]  slot,            // 0..25
  output logic [17:0] twiddle_part,
  output logic [39:0] sum              // {q, i} of the updated sum
);

  // OPERANDS
  logic               operand_clk;
  logic signed [15:0] coef_x_q;
  logic signed [15:0] coef_y_q;
  logic signed [19:0] data_x_q;
  logic signed [19:0] data_y_q;

  lubin_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk)
    if (!rst_n) begin
      coef_x_q <= '0;
      coef_y_q <= '0;
      data_x_q <= '0;
      data_y_q <= '0;
    end else begin
      coef_x_q <= coef_x;
      coef_y_q <= coef_y;
      data_x_q <= data_x;
      data_y_q <= data_y;
    end

  // PARTIAL PRODUCTS
  // The data splits into a signed high and an unsigned low half, so that the first
  // stage holds two 16 x 10 products and the second adds them.
  logic               product_clk;
  logic signed [25:0] high_x;
  logic signed [25:0] low_x;
  logic signed [25:0] high_y;
  logic signed [25:0] low_y;
  logic               negative_x;
  logic               negative_y;

  lubin_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk)
    if (!rst_n) begin
      high_x     <= '0;
      low_x      <= '0;
      high_y     <= '0;
      low_y      <= '0;
      negative_x <= 1'b0;
      negative_y <= 1'b0;
    end else begin
      high_x     <= coef_x_q * $signed(data_x_q[19:10]);
      low_x      <= coef_x_q * $signed({1'b0, data_x_q[9:0]});
      high_y     <= coef_y_q * $signed(data_y_q[19:10]);
      low_y      <= coef_y_q * $signed({1'b0, data_y_q[9:0]});
      negative_x <= coef_x_q[15] ^ data_x_q[19];
      negative_y <= coef_y_q[15] ^ data_y_q[19];
    end

  // PRODUCTS
  logic signed [35:0] full_x;
  logic signed [35:0] full_y;
  logic signed [35:0] pair_sum;
  logic signed [36:0] biased_x;
  logic signed [36:0] biased_y;

  assign full_x   = (high_x <<< 10) + low_x;
  assign full_y   = (high_y <<< 10) + low_y;
  assign pair_sum = full_x + full_y;

  // The sign of a product follows from its operands, so the bias for ties away from
  // zero is known before the sum; a zero product rounds to zero with either bias.
  assign biased_x = full_x + (negative_x ? 37'sd4095 : 37'sd4096);
  assign biased_y = full_y + (negative_y ? 37'sd4095 : 37'sd4096);

  // TWIDDLE SUM
  logic               twiddle_clk;
  logic signed [33:0] twiddle_sum;
  logic signed [34:0] twiddle_biased;

  lubin_clock_gate u_twiddle_gate (
    .clk         (clk),
    .enable      (twiddle_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (twiddle_clk)
  );

  always_ff @(posedge twiddle_clk)
    if (!rst_n)
      twiddle_sum <= '0;
    else
      twiddle_sum <= pair_sum[33:0];

  assign twiddle_biased = twiddle_sum + (twiddle_sum[33] ? 35'sd8191 : 35'sd8192);

  lubin_synthesis_clip #(.IN(21), .OUT(18)) u_twiddle_clip (
    .value   (twiddle_biased[34:14]),
    .clipped (twiddle_part)
  );

  // OVERLAP PRODUCTS
  logic               overlap_clk;
  logic [19:0]        rounded_i;
  logic [19:0]        rounded_q;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;

  lubin_synthesis_clip #(.IN(24), .OUT(20)) u_product_clip_i (
    .value   (biased_x[36:13]),
    .clipped (rounded_i)
  );

  lubin_synthesis_clip #(.IN(24), .OUT(20)) u_product_clip_q (
    .value   (biased_y[36:13]),
    .clipped (rounded_q)
  );

  lubin_clock_gate u_overlap_gate (
    .clk         (clk),
    .enable      (overlap_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (overlap_clk)
  );

  always_ff @(posedge overlap_clk)
    if (!rst_n) begin
      product_i <= '0;
      product_q <= '0;
    end else begin
      product_i <= rounded_i;
      product_q <= rounded_q;
    end

  // OVERLAP STORE
  // Sample t of the lane's parity lies in entry ((t - 11) mod 52) / 2. Entries 26 to
  // 31 read as zero so that every slot value reads a defined word.
  logic [39:0]        store [32];
  logic [39:0]        previous;
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;

  assign previous = add_fresh ? 40'd0 : store[slot];
  assign total_i  = $signed(previous[19:0]) + product_i;
  assign total_q  = $signed(previous[39:20]) + product_q;

  lubin_synthesis_clip #(.IN(24), .OUT(20)) u_sum_clip_i (
    .value   (total_i),
    .clipped (sum[19:0])
  );

  lubin_synthesis_clip #(.IN(24), .OUT(20)) u_sum_clip_q (
    .value   (total_q),
    .clipped (sum[39:20])
  );

  for (genvar entry = 0; entry < 26; entry++) begin : g_store
    logic        store_clk;
    logic [39:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((add_enable && slot == entry) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= sum;

    assign store[entry] = value;
  end

  for (genvar entry = 26; entry < 32; entry++) begin : g_spare
    assign store[entry] = '0;
  end

endmodule
