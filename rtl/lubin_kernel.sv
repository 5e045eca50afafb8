// Kernel of the canceller: band history, register file, lanes, weights, step control and slot scheduler.
module lubin_kernel #(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              sweep,
  input  logic [7:0]        sweep_addr,
  input  logic              frame_tick,
  input  logic              band_valid,
  input  logic [1:0]        band_chan,
  input  logic [1:0]        band_k1,
  input  logic [3:0][15:0]  band_i,
  input  logic [3:0][15:0]  band_q,
  output logic              take_up,
  input  logic              adapt_en,
  input  logic              cancel_en,
  input  logic [15:0]       band_en,
  input  logic [15:0][15:0] step,
  input  logic [15:0][4:0]  delay,
  input  logic              wread_req,
  input  logic [3:0]        wread_band,
  input  logic [1:0]        wread_tap,
  input  logic              wread_term,
  output logic              wread_ack,
  output logic [31:0]       wread_data,
  output logic              err_valid,
  output logic [3:0]        err_band,
  output logic [15:0]       err_i,
  output logic [15:0]       err_q
);

  // The slot tables are written for four lanes in two pairs, three taps a term.
  if (LANES != 4) begin : g_lanes_check
    $error("lubin_kernel: the slot schedule supports LANES = 4 only, not %0d", LANES);
  end

  // SCHEDULER
  logic [4:0]       write_frame;
  logic             load_valid;
  logic [3:0]       load_band;
  logic [1:0]       load_slot;
  logic [4:0]       load_position;
  logic             weight_read_valid;
  logic             weight_read_bank;
  logic [4:0]       weight_read_address;
  logic [1:0]       op_valid;
  logic [1:0]       op_update;
  logic [1:0][2:0]  op_entry;
  logic [1:0][2:0]  op_store;
  logic             acc_valid;
  logic             acc_last;
  logic             acc_pair;
  logic [3:0]       acc_band;
  logic             acc_cancel;
  logic             d_valid;
  logic             d_parity;
  logic [3:0]       d_band;
  logic             capture_valid;
  logic [3:0]       capture_band;
  logic             wb_valid;
  logic             wb_bank;
  logic [4:0]       wb_address;
  logic             wb_pair;

  lubin_sched u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .frame_tick          (frame_tick),
    .take_up             (take_up),
    .adapt_en            (adapt_en),
    .cancel_en           (cancel_en),
    .band_en             (band_en),
    .delay               (delay),
    .write_frame         (write_frame),
    .load_valid          (load_valid),
    .load_band           (load_band),
    .load_slot           (load_slot),
    .load_position       (load_position),
    .weight_read_valid   (weight_read_valid),
    .weight_read_bank    (weight_read_bank),
    .weight_read_address (weight_read_address),
    .op_valid            (op_valid),
    .op_update           (op_update),
    .op_entry            (op_entry),
    .op_store            (op_store),
    .acc_valid           (acc_valid),
    .acc_last            (acc_last),
    .acc_pair            (acc_pair),
    .acc_band            (acc_band),
    .acc_cancel          (acc_cancel),
    .d_valid             (d_valid),
    .d_parity            (d_parity),
    .d_band              (d_band),
    .capture_valid       (capture_valid),
    .capture_band        (capture_band),
    .wb_valid            (wb_valid),
    .wb_bank             (wb_bank),
    .wb_address          (wb_address),
    .wb_pair             (wb_pair)
  );

  // HISTORY
  logic             rf_write_valid;
  logic [2:0]       rf_write_entry;
  logic [1:0][23:0] rf_write_data;
  logic [31:0]      d_sample;

  lubin_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .band_valid     (band_valid),
    .band_chan      (band_chan),
    .band_k1        (band_k1),
    .band_i         (band_i),
    .band_q         (band_q),
    .write_frame    (write_frame),
    .load_valid     (load_valid),
    .load_band      (load_band),
    .load_slot      (load_slot),
    .load_position  (load_position),
    .rf_write_valid (rf_write_valid),
    .rf_write_entry (rf_write_entry),
    .rf_write_data  (rf_write_data),
    .d_parity       (d_parity),
    .d_band         (d_band),
    .d_sample       (d_sample)
  );

  // REGISTER FILE
  logic [LANES-1:0][2:0]  read_entry;
  logic [LANES-1:0][23:0] read_data;

  for (genvar l = 0; l < LANES; l++) begin : g_read_entry
    assign read_entry[l] = op_entry[l / 2];
  end

  lubin_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (rf_write_valid),
    .write_entry (rf_write_entry),
    .write_data  (rf_write_data),
    .read_entry  (read_entry),
    .read_data   (read_data)
  );

  // WEIGHTS
  logic [63:0]            lane_weight;
  logic [LANES-1:0][31:0] weight_new;

  lubin_weights #(
    .LANES (LANES)
  ) u_weights (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .read_valid   (weight_read_valid),
    .read_bank    (weight_read_bank),
    .read_address (weight_read_address),
    .lane_weight  (lane_weight),
    .wb_valid     (wb_valid),
    .wb_bank      (wb_bank),
    .wb_address   (wb_address),
    .wb_pair      (wb_pair),
    .weight_new   (weight_new),
    .wread_req    (wread_req),
    .wread_band   (wread_band),
    .wread_tap    (wread_tap),
    .wread_term   (wread_term),
    .wread_ack    (wread_ack),
    .wread_data   (wread_data)
  );

  // STEP CONTROL
  logic [15:0] mantissa;
  logic [4:0]  shift;

  lubin_step u_step (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .step           (step),
    .load_valid     (load_valid),
    .load_band      (load_band),
    .load_slot      (load_slot),
    .capture_valid  (capture_valid),
    .capture_band   (capture_band),
    .capture_sample (rf_write_data),
    .mantissa       (mantissa),
    .shift          (shift)
  );

  // LANES
  // Lane l serves term l mod 2 of lane pair l / 2.
  logic [31:0]            scaled_error;
  logic [LANES-1:0][28:0] product_i;
  logic [LANES-1:0][28:0] product_q;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lubin_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .op_valid     (op_valid[i / 2]),
      .op_update    (op_update[i / 2]),
      .op_store     (op_store[i / 2]),
      .sample       (read_data[i]),
      .weight       (lane_weight[32 * (i % 2) +: 32]),
      .scaled_error (scaled_error),
      .product_i    (product_i[i]),
      .product_q    (product_q[i]),
      .weight_new   (weight_new[i])
    );
  end

  // FILTER SUM AND ERROR
  lubin_error #(
    .LANES (LANES)
  ) u_error (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .acc_valid    (acc_valid),
    .acc_last     (acc_last),
    .acc_pair     (acc_pair),
    .acc_band     (acc_band),
    .acc_cancel   (acc_cancel),
    .product_i    (product_i),
    .product_q    (product_q),
    .d_valid      (d_valid),
    .d_sample     (d_sample),
    .mantissa     (mantissa),
    .shift        (shift),
    .scaled_error (scaled_error),
    .err_valid    (err_valid),
    .err_band     (err_band),
    .err_i        (err_i),
    .err_q        (err_q)
  );

endmodule
