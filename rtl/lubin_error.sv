// Filter sum, error against the receive band, band output and the scaled error of the update slots.
module lubin_error #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   acc_valid,        // band cycles 5 to 7, one load slot each
  input  logic                   acc_last,
  input  logic                   acc_pair,
  input  logic [3:0]             acc_band,
  input  logic                   acc_cancel,
  input  logic [LANES-1:0][28:0] product_i,
  input  logic [LANES-1:0][28:0] product_q,
  input  logic                   d_valid,          // band cycle 6
  input  logic [31:0]            d_sample,
  input  logic [15:0]            mantissa,         // band cycle 8
  input  logic [4:0]             shift,
  output logic [31:0]            scaled_error,     // band cycles 9 to 11
  output logic                   err_valid,
  output logic [3:0]             err_band,
  output logic [15:0]            err_i,
  output logic [15:0]            err_q
);

  // RECEIVE SAMPLE
  logic               d_clk;
  logic signed [15:0] d_i;
  logic signed [15:0] d_q;

  lubin_clock_gate u_d_gate (
    .clk         (clk),
    .enable      (d_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (!rst_n) begin
      d_i <= '0;
      d_q <= '0;
    end else begin
      d_i <= d_sample[15:0];
      d_q <= d_sample[31:16];
    end
  end

  // FILTER SUM
  // Two products of the band's lane pair come in each of three cycles. The
  // last pair completes S, and the partial sum clears for the next band.
  logic               sum_clk;
  logic signed [31:0] partial_i;
  logic signed [31:0] partial_q;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;

  assign total_i = partial_i + 32'($signed(product_i[2 * acc_pair])) + 32'($signed(product_i[2 * acc_pair + 1]));
  assign total_q = partial_q + 32'($signed(product_q[2 * acc_pair])) + 32'($signed(product_q[2 * acc_pair + 1]));

  lubin_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (acc_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n || acc_last) begin
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      partial_i <= total_i;
      partial_q <= total_q;
    end
  end

  // ERROR
  // e = sat16(d - rnd(S, 8)). rnd(S, 8) is S[31:8] plus a carry, so
  // d - rnd(S, 8) = d + ~S[31:8] + !carry.
  logic               error_clk;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic               error_cancel;

  lubin_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (acc_last | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_i      <= '0;
      error_q      <= '0;
      error_cancel <= 1'b0;
      err_band     <= '0;
    end else begin
      error_i      <= difference(d_i, total_i);
      error_q      <= difference(d_q, total_q);
      error_cancel <= acc_cancel;
      err_band     <= acc_band;
    end
  end

  function automatic logic [15:0] difference(input logic signed [15:0] d, input logic signed [31:0] sum);
    logic               carry;
    logic signed [24:0] value;
    carry = sum[7] & (!sum[31] | (sum[6:0] != '0));
    value = 25'(d) + 25'($signed(~sum[31:8])) + 25'(!carry);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end
    if (value < -25'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
    end else begin
      err_valid <= acc_last;
    end
  end

  // The band output is e while the band cancels, else its receive sample.
  assign err_i = error_cancel ? error_i : d_i;
  assign err_q = error_cancel ? error_q : d_q;

  // SCALED ERROR
  // mu_e = sat16(rnd(M * e, E - 4)): the product is registered in band cycle 8
  // and rounded on its way to the lanes' operand registers in cycles 9 to 11.
  logic               scale_clk;
  logic signed [31:0] scaled_i;
  logic signed [31:0] scaled_q;
  logic [4:0]         scale_shift;

  lubin_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (err_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!rst_n) begin
      scaled_i    <= '0;
      scaled_q    <= '0;
      scale_shift <= '0;
    end else begin
      scaled_i    <= $signed({1'b0, mantissa}) * error_i;
      scaled_q    <= $signed({1'b0, mantissa}) * error_q;
      scale_shift <= shift;
    end
  end

  assign scaled_error[15:0]  = round_scaled(scaled_i, scale_shift);
  assign scaled_error[31:16] = round_scaled(scaled_q, scale_shift);

  function automatic logic [15:0] round_scaled(input logic signed [31:0] value, input logic [4:0] places);
    logic signed [32:0] biased;
    logic signed [32:0] rounded;
    biased = 33'(value) + (33'sd1 <<< (places - 5'd1));
    if (value < 0) begin
      biased = biased - 33'sd1;
    end
    rounded = biased >>> places;
    if (rounded > 33'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -33'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

endmodule
