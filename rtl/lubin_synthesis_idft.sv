// Inverse 16-point transform of the band errors, from the band store through both radix-4 stages to the z store.
module lubin_synthesis_idft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        err_valid,
  input  logic [3:0]  err_band,
  input  logic [15:0] err_i,
  input  logic [15:0] err_q,
  input  logic [3:0]  twiddle_step,     // 0..8, column-major over b = 1..3, k1 = 1..3
  output logic [35:0] twiddle_operand,  // {q, i} of stage 1
  input  logic        twiddle_write,
  input  logic [1:0]  twiddle_slot,     // b - 1
  input  logic [17:0] twiddle_i,
  input  logic [17:0] twiddle_q,
  input  logic        column_start,
  input  logic [1:0]  column,
  input  logic [2:0]  z_index,
  output logic [39:0] z_even,           // {q, i} of z[2 * z_index]
  output logic [39:0] z_odd             // {q, i} of z[2 * z_index + 1]
);

  // INPUT REGISTER
  logic        newest_clk;
  logic        newest_valid;
  logic [3:0]  newest_band;
  logic [31:0] newest;

  lubin_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      (err_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  always_ff @(posedge clk)
    if (!rst_n)
      newest_valid <= 1'b0;
    else
      newest_valid <= err_valid;

  always_ff @(posedge newest_clk)
    if (!rst_n) begin
      newest_band <= '0;
      newest      <= '0;
    end else begin
      newest_band <= err_band;
      newest      <= {err_q, err_i};
    end

  // BAND STORE
  // Bands 0 to 11 wait here; each of bands 12 to 15 completes its group and goes straight into stage 1.
  logic        first_stage;
  logic [1:0]  group;
  logic [31:0] band_store [12];

  assign first_stage = newest_valid && newest_band[3:2] == 2'd3;
  assign group       = newest_band[1:0];

  for (genvar band = 0; band < 12; band++) begin : g_band
    logic        band_clk;
    logic [31:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((newest_valid && newest_band == band) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (band_clk)
    );

    always_ff @(posedge band_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= newest;

    assign band_store[band] = value;
  end

  // BUTTERFLY INPUTS
  // Stage 1 takes one group of four bands. Stage 2 takes one column: b = 0 and the
  // whole of column 0 come from stage 1 unchanged, the rest from the twiddled values.
  logic [35:0]      stage_store [4][4];
  logic [35:0]      twiddled [3];
  logic [3:0][31:0] group_word;
  logic [3:0][35:0] column_word;
  logic [3:0][17:0] butterfly_in_i;
  logic [3:0][17:0] butterfly_in_q;
  logic [3:0][19:0] butterfly_out_i;
  logic [3:0][19:0] butterfly_out_q;

  assign group_word[0] = band_store[{2'd0, group}];
  assign group_word[1] = band_store[{2'd1, group}];
  assign group_word[2] = band_store[{2'd2, group}];
  assign group_word[3] = newest;

  assign column_word[0] = stage_store[0][column];
  for (genvar b = 1; b < 4; b++) begin : g_column
    assign column_word[b] = column == 2'd0 ? stage_store[b][0] : twiddled[b - 1];
  end

  for (genvar a = 0; a < 4; a++) begin : g_input
    assign butterfly_in_i[a] = first_stage ? 18'($signed(group_word[a][15:0])) : column_word[a][17:0];
    assign butterfly_in_q[a] = first_stage ? 18'($signed(group_word[a][31:16])) : column_word[a][35:18];
  end

  lubin_synthesis_butterfly u_butterfly (
    .in_i  (butterfly_in_i),
    .in_q  (butterfly_in_q),
    .out_i (butterfly_out_i),
    .out_q (butterfly_out_q)
  );

  // STAGE 1 STORE
  // Group b holds G'_b[k1] for k1 = 0..3; stage 1 is exact in 18 bits.
  for (genvar b = 0; b < 4; b++) begin : g_stage
    logic stage_clk;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((first_stage && group == b) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    for (genvar k1 = 0; k1 < 4; k1++) begin : g_entry
      logic [35:0] value;

      always_ff @(posedge stage_clk)
        if (!rst_n)
          value <= '0;
        else
          value <= {butterfly_out_q[k1][17:0], butterfly_out_i[k1][17:0]};

      assign stage_store[b][k1] = value;
    end
  end

  // TWIDDLED VALUES
  // One column's T'_b[k1], b = 1..3, as the lanes return them.
  for (genvar slot = 0; slot < 3; slot++) begin : g_twiddled
    logic        twiddled_clk;
    logic [35:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((twiddle_write && twiddle_slot == slot) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (twiddled_clk)
    );

    always_ff @(posedge twiddled_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= {twiddle_q, twiddle_i};

    assign twiddled[slot] = value;
  end

  always_comb
    case (twiddle_step)
      4'd0:    twiddle_operand = stage_store[1][1];
      4'd1:    twiddle_operand = stage_store[2][1];
      4'd2:    twiddle_operand = stage_store[3][1];
      4'd3:    twiddle_operand = stage_store[1][2];
      4'd4:    twiddle_operand = stage_store[2][2];
      4'd5:    twiddle_operand = stage_store[3][2];
      4'd6:    twiddle_operand = stage_store[1][3];
      4'd7:    twiddle_operand = stage_store[2][3];
      default: twiddle_operand = stage_store[3][3];
    endcase

  // Z STORE
  // Column k1 holds z[k1 + 4 * k2] for k2 = 0..3.
  logic [39:0] z_store [4][4];

  for (genvar k1 = 0; k1 < 4; k1++) begin : g_z
    logic z_clk;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((column_start && column == k1) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (z_clk)
    );

    for (genvar k2 = 0; k2 < 4; k2++) begin : g_entry
      logic [39:0] value;

      always_ff @(posedge z_clk)
        if (!rst_n)
          value <= '0;
        else
          value <= {butterfly_out_q[k2], butterfly_out_i[k2]};

      assign z_store[k1][k2] = value;
    end
  end

  assign z_even = z_store[{z_index[0], 1'b0}][z_index[2:1]];
  assign z_odd  = z_store[{z_index[0], 1'b1}][z_index[2:1]];

  // CHECKS
  // The last group of a frame completes by cycle T + 121 and stage 2 starts after it.
  a_butterfly_free: assert property (@(posedge clk) disable iff (!rst_n) !(first_stage && column_start))
    else $error("stage 1 and stage 2 meet in the butterfly");

endmodule
