// Kernel lane: complex multiplier for the filter products w*x and the update products mu_e*conj(x).
module lubin_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        op_valid,        // read cycle of a filter or update slot
  input  logic        op_update,
  input  logic [2:0]  op_store,        // {band[0], load slot}: where the weight is kept
  input  logic [23:0] sample,          // {q, i} from the register-file read port
  input  logic [31:0] weight,          // {q, i} from the weight crossbar
  input  logic [31:0] scaled_error,    // {q, i} mu_e of the band in its update slots
  output logic [28:0] product_i,       // filter product, two cycles after the operands
  output logic [28:0] product_q,
  output logic [31:0] weight_new       // {q, i} w + delta, three cycles after the operands
);

  // OPERANDS
  logic               operand_clk;
  logic signed [15:0] factor_i;
  logic signed [15:0] factor_q;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               operand_valid;
  logic               operand_update;
  logic [2:0]         operand_store;

  lubin_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (op_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (!rst_n) begin
      factor_i <= '0;
      factor_q <= '0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      factor_i <= op_update ? scaled_error[15:0] : weight[15:0];
      factor_q <= op_update ? scaled_error[31:16] : weight[31:16];
      sample_i <= sample[11:0];
      sample_q <= sample[23:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid  <= 1'b0;
      operand_update <= 1'b0;
      operand_store  <= '0;
    end else begin
      operand_valid  <= op_valid;
      operand_update <= op_update;
      operand_store  <= op_store;
    end
  end

  // KEPT WEIGHTS
  // The weight read for a filter slot is kept until the band's update slot of
  // the same tap, eight cycles later; two bands share the lane pair meanwhile.
  logic [5:0][31:0] kept;

  for (genvar n = 0; n < 6; n++) begin : g_kept
    logic        kept_clk;
    logic [31:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((op_valid & !op_update & (op_store == 3'(4 * (n / 3) + n % 3))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= weight;
      end
    end

    assign kept[n] = value;
  end

  // PARTIAL PRODUCTS
  logic               partial_clk;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_qq;
  logic signed [27:0] product_iq;
  logic signed [27:0] product_qi;
  logic               partial_valid;
  logic               partial_update;
  logic [2:0]         partial_store;

  lubin_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    if (!rst_n) begin
      product_ii <= '0;
      product_qq <= '0;
      product_iq <= '0;
      product_qi <= '0;
    end else begin
      product_ii <= factor_i * sample_i;
      product_qq <= factor_q * sample_q;
      product_iq <= factor_i * sample_q;
      product_qi <= factor_q * sample_i;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid  <= 1'b0;
      partial_update <= 1'b0;
      partial_store  <= '0;
    end else begin
      partial_valid  <= operand_valid;
      partial_update <= operand_update;
      partial_store  <= operand_store;
    end
  end

  // COMPLEX PRODUCT
  // Filter: (wi xi - wq xq, wq xi + wi xq). Update with conj(x): (mi xi + mq xq, mq xi - mi xq).
  logic               complex_clk;
  logic signed [28:0] complex_i;
  logic signed [28:0] complex_q;
  logic               complex_valid;
  logic               complex_update;
  logic [2:0]         complex_store;

  lubin_clock_gate u_complex_gate (
    .clk         (clk),
    .enable      (partial_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (complex_clk)
  );

  always_ff @(posedge complex_clk) begin
    if (!rst_n) begin
      complex_i <= '0;
      complex_q <= '0;
    end else if (partial_update) begin
      complex_i <= 29'(product_ii) + 29'(product_qq);
      complex_q <= 29'(product_qi) - 29'(product_iq);
    end else begin
      complex_i <= 29'(product_ii) - 29'(product_qq);
      complex_q <= 29'(product_qi) + 29'(product_iq);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complex_valid  <= 1'b0;
      complex_update <= 1'b0;
      complex_store  <= '0;
    end else begin
      complex_valid  <= partial_valid;
      complex_update <= partial_update;
      complex_store  <= partial_store;
    end
  end

  assign product_i = complex_i;
  assign product_q = complex_q;

  // WEIGHT UPDATE
  // delta = rnd(p, 12) is p[28:12] plus a carry: bit 11 rounds up, except at
  // a tie below zero. The sum w + delta then saturates to 16 bits.
  logic               update_clk;
  logic [31:0]        weight_old;
  logic               carry_i;
  logic               carry_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  // Places are {band[0], slot} with slot 0 to 2; the last place also answers slot code 3.
  always_comb begin
    weight_old = kept[5];
    for (int n = 0; n < 5; n++) begin
      if (complex_store == 3'(4 * (n / 3) + n % 3)) begin
        weight_old = kept[n];
      end
    end
  end

  assign carry_i    = complex_i[11] & (!complex_i[28] | (complex_i[10:0] != '0));
  assign carry_q    = complex_q[11] & (!complex_q[28] | (complex_q[10:0] != '0));
  assign sum_i      = 18'($signed(weight_old[15:0])) + 18'($signed(complex_i[28:12])) + 18'(carry_i);
  assign sum_q      = 18'($signed(weight_old[31:16])) + 18'($signed(complex_q[28:12])) + 18'(carry_q);

  lubin_clock_gate u_update_gate (
    .clk         (clk),
    .enable      ((complex_valid & complex_update) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (!rst_n) begin
      weight_new <= '0;
    end else begin
      weight_new[15:0]  <= saturate(sum_i);
      weight_new[31:16] <= saturate(sum_q);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
