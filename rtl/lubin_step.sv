// Step control: per-band power estimate, floor, leading-one detector, reciprocal and step mantissa.
module lubin_step
  import lubin_tables_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0][15:0] step,
  input  logic              load_valid,
  input  logic [3:0]        load_band,
  input  logic [1:0]        load_slot,
  input  logic              capture_valid,     // band cycle 2: the newest tap is on the load ports
  input  logic [3:0]        capture_band,
  input  logic [1:0][23:0]  capture_sample,    // {q, i} of terms 3 and 5
  output logic [15:0]       mantissa,          // M, band cycle 8
  output logic [4:0]        shift              // E - 4, band cycle 8
);

  // STEP OF EACH BAND
  // A band takes its step in its start cycle and uses it in band cycle 7;
  // bands two apart are at least 7 cycles apart, so two places suffice.
  logic [1:0][15:0] band_step;

  for (genvar n = 0; n < 2; n++) begin : g_step
    logic        step_clk;
    logic [15:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load_valid & (load_slot == 2'd0) & (load_band[0] == 1'(n))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= step[load_band];
      end
    end

    assign band_step[n] = value;
  end

  logic [2:0] stage_parity;    // band[0] from band cycle 4 to the mantissa stage in cycle 7

  // NEWEST SAMPLES (band cycle 3)
  logic               sample_clk;
  logic signed [11:0] term3_i;
  logic signed [11:0] term3_q;
  logic signed [11:0] term5_i;
  logic signed [11:0] term5_q;
  logic               sample_valid;
  logic [3:0]         sample_band;

  lubin_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (capture_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      term3_i     <= '0;
      term3_q     <= '0;
      term5_i     <= '0;
      term5_q     <= '0;
      sample_band <= '0;
    end else begin
      term3_i     <= capture_sample[0][11:0];
      term3_q     <= capture_sample[0][23:12];
      term5_i     <= capture_sample[1][11:0];
      term5_q     <= capture_sample[1][23:12];
      sample_band <= capture_band;
    end
  end

  // POWER OF THE NEWEST SAMPLES (band cycle 4)
  logic              power_in_clk;
  logic [24:0]       newest;
  logic [24:0]       previous;
  logic              newest_valid;
  logic [3:0]        newest_band;
  logic [15:0][24:0] power;

  lubin_clock_gate u_power_in_gate (
    .clk         (clk),
    .enable      (sample_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (power_in_clk)
  );

  always_ff @(posedge power_in_clk) begin
    if (!rst_n) begin
      newest      <= '0;
      previous    <= '0;
      newest_band <= '0;
    end else begin
      newest      <= 25'(term3_i * term3_i) + 25'(term3_q * term3_q) + 25'(term5_i * term5_i) + 25'(term5_q * term5_q);
      previous    <= power[sample_band];
      newest_band <= sample_band;
    end
  end

  // POWER ESTIMATE (band cycle 5)
  // P + rnd(v - P, 3), with the rounding carry as in the other stages.
  logic signed [25:0] change;
  logic               change_carry;
  logic signed [22:0] change_rounded;
  logic [24:0]        updated;
  logic               level_clk;
  logic [24:4]        level;        // bits 3:0 of P never reach the table index
  logic               level_valid;

  assign change         = $signed({1'b0, newest}) - $signed({1'b0, previous});
  assign change_carry   = change[2] & (!change[25] | (change[1:0] != '0));
  assign change_rounded = 23'(change >>> 3) + 23'(change_carry);
  assign updated        = previous + 25'(change_rounded);

  for (genvar b = 0; b < 16; b++) begin : g_power
    logic        power_clk;
    logic [24:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((newest_valid & (newest_band == 4'(b))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= updated;
      end
    end

    assign power[b] = value;
  end

  lubin_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (newest_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= updated[24:4];
    end
  end

  // EXPONENT AND TABLE INDEX (band cycle 6)
  // Q = P + 1024 lies in [2^10, 2^25), so E is 10 to 24 and the six bits
  // below the leading one index the reciprocal table. The index shift
  // E - 6 is at least 4, and adding 1024 carries nothing out of bits 3:0, so
  // those bits of P are not kept.
  logic [24:0] floor_level;
  logic [4:0]  exponent;
  logic [5:0]  index;
  logic        index_clk;
  logic [5:0]  table_index;
  logic [4:0]  table_exponent;
  logic        table_valid;

  assign floor_level = {level, 4'b0000} + 25'd1024;

  always_comb begin
    exponent = 5'd10;
    for (int n = 11; n < 25; n++) begin
      if (floor_level[n]) begin
        exponent = 5'(n);
      end
    end
  end

  assign index = 6'(floor_level >> (exponent - 5'd6));

  lubin_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (level_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (!rst_n) begin
      table_index    <= '0;
      table_exponent <= '0;
    end else begin
      table_index    <= index;
      table_exponent <= exponent;
    end
  end

  // RECIPROCAL (band cycle 7)
  // Every R[i] lies in [2^15, 2^16), so its top bit is not stored.
  logic        recip_clk;
  logic [14:0] recip;
  logic [4:0]  recip_exponent;
  logic        recip_valid;

  lubin_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (table_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (!rst_n) begin
      recip          <= '0;
      recip_exponent <= '0;
    end else begin
      recip          <= RECIP[table_index][14:0];
      recip_exponent <= table_exponent;
    end
  end

  // MANTISSA (band cycle 8)
  // M = rnd(step * R, 16); both factors are unsigned, so the rounding is a plain half-add.
  logic        mantissa_clk;
  logic [31:0] scaled_step;

  assign scaled_step = band_step[stage_parity[2]] * {1'b1, recip};

  lubin_clock_gate u_mantissa_gate (
    .clk         (clk),
    .enable      (recip_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mantissa_clk)
  );

  always_ff @(posedge mantissa_clk) begin
    if (!rst_n) begin
      mantissa <= '0;
      shift    <= '0;
    end else begin
      mantissa <= 16'((33'(scaled_step) + 33'd32768) >> 16);
      shift    <= recip_exponent - 5'd4;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      newest_valid <= 1'b0;
      level_valid  <= 1'b0;
      table_valid  <= 1'b0;
      recip_valid  <= 1'b0;
      stage_parity <= '0;
    end else begin
      sample_valid <= capture_valid;
      newest_valid <= sample_valid;
      level_valid  <= newest_valid;
      table_valid  <= level_valid;
      recip_valid  <= table_valid;
      stage_parity <= {stage_parity[1:0], newest_band[0]};
    end
  end

endmodule
