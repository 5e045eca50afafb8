// Sub-band nonlinear echo canceller with its APB4 configuration port.
module lubin_nlec #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        ref_valid,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,
  output logic        clean_valid,
  output logic [15:0] clean_i,
  output logic [15:0] clean_q,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESETS
  // Each raw reset is synchronized into both clocks.
  logic rst_n_clk;
  logic rst_n_pclk;
  logic presetn_pclk;
  logic presetn_clk;

  lubin_reset_sync u_rst_n_clk_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_clk)
  );

  lubin_reset_sync u_rst_n_pclk_sync (
    .clk       (pclk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n_pclk)
  );

  lubin_reset_sync u_presetn_pclk_sync (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .test_mode (test_mode),
    .rst_n     (presetn_pclk)
  );

  lubin_reset_sync u_presetn_clk_sync (
    .clk       (clk),
    .raw_rst_n (presetn),
    .test_mode (test_mode),
    .rst_n     (presetn_clk)
  );

  // FRAME UNIT
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        core_ready;
  logic        frame_tick;
  logic        smp_valid;
  logic [3:0]  smp_index;
  logic [15:0] smp_ref_i;
  logic [15:0] smp_ref_q;
  logic [15:0] smp_rx_i;
  logic [15:0] smp_rx_q;
  logic        rx_missing;
  logic        rx_extra;
  logic        ref_missing;
  logic        ref_extra;
  logic        resync;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;

  lubin_frame u_frame (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .rx_valid    (rx_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .ref_valid   (ref_valid),
    .ref_i       (ref_i),
    .ref_q       (ref_q),
    .clean_valid (clean_valid),
    .clean_i     (clean_i),
    .clean_q     (clean_q),
    .sweep       (sweep),
    .sweep_addr  (sweep_addr),
    .core_ready  (core_ready),
    .frame_tick  (frame_tick),
    .smp_valid   (smp_valid),
    .smp_index   (smp_index),
    .smp_ref_i   (smp_ref_i),
    .smp_ref_q   (smp_ref_q),
    .smp_rx_i    (smp_rx_i),
    .smp_rx_q    (smp_rx_q),
    .rx_missing  (rx_missing),
    .rx_extra    (rx_extra),
    .ref_missing (ref_missing),
    .ref_extra   (ref_extra),
    .resync      (resync),
    .out_valid   (out_valid),
    .out_i       (out_i),
    .out_q       (out_q)
  );

  // FRONT END
  logic             band_valid;
  logic [1:0]       band_chan;
  logic [1:0]       band_k1;
  logic [3:0][15:0] band_i;
  logic [3:0][15:0] band_q;

  lubin_front u_front (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .frame_tick (frame_tick),
    .smp_valid  (smp_valid),
    .smp_index  (smp_index),
    .smp_ref_i  (smp_ref_i),
    .smp_ref_q  (smp_ref_q),
    .smp_rx_i   (smp_rx_i),
    .smp_rx_q   (smp_rx_q),
    .band_valid (band_valid),
    .band_chan  (band_chan),
    .band_k1    (band_k1),
    .band_i     (band_i),
    .band_q     (band_q)
  );

  // KERNEL
  logic              take_up;
  logic              adapt_en;
  logic              cancel_en;
  logic [15:0]       band_en;
  logic [15:0][15:0] step;
  logic [15:0][4:0]  delay;
  logic              wread_req;
  logic [3:0]        wread_band;
  logic [1:0]        wread_tap;
  logic              wread_term;
  logic              wread_ack;
  logic [31:0]       wread_data;
  logic              err_valid;
  logic [3:0]        err_band;
  logic [15:0]       err_i;
  logic [15:0]       err_q;

  lubin_kernel #(
    .LANES (LANES)
  ) u_kernel (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .frame_tick (frame_tick),
    .band_valid (band_valid),
    .band_chan  (band_chan),
    .band_k1    (band_k1),
    .band_i     (band_i),
    .band_q     (band_q),
    .take_up    (take_up),
    .adapt_en   (adapt_en),
    .cancel_en  (cancel_en),
    .band_en    (band_en),
    .step       (step),
    .delay      (delay),
    .wread_req  (wread_req),
    .wread_band (wread_band),
    .wread_tap  (wread_tap),
    .wread_term (wread_term),
    .wread_ack  (wread_ack),
    .wread_data (wread_data),
    .err_valid  (err_valid),
    .err_band   (err_band),
    .err_i      (err_i),
    .err_q      (err_q)
  );

  // SYNTHESIS BANK
  lubin_synthesis u_synthesis (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .frame_tick (frame_tick),
    .err_valid  (err_valid),
    .err_band   (err_band),
    .err_i      (err_i),
    .err_q      (err_q),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q)
  );

  // CONFIGURATION
  logic        cfg_req;
  logic        cfg_write;
  logic        cfg_weight;
  logic [8:2]  cfg_addr;
  logic [15:0] cfg_wdata;
  logic        cfg_done;
  logic [31:0] cfg_rdata;

  lubin_config u_config (
    .clk         (clk),
    .rst_n       (rst_n_clk),
    .scan_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_weight  (cfg_weight),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .rx_missing  (rx_missing),
    .rx_extra    (rx_extra),
    .ref_missing (ref_missing),
    .ref_extra   (ref_extra),
    .resync      (resync),
    .take_up     (take_up),
    .adapt_en    (adapt_en),
    .cancel_en   (cancel_en),
    .band_en     (band_en),
    .step        (step),
    .delay       (delay),
    .wread_req   (wread_req),
    .wread_band  (wread_band),
    .wread_tap   (wread_tap),
    .wread_term  (wread_term),
    .wread_ack   (wread_ack),
    .wread_data  (wread_data)
  );

  // BRIDGE
  logic        access;
  logic        done;
  logic [31:0] rdata;

  lubin_bridge u_bridge (
    .pclk         (pclk),
    .presetn_pclk (presetn_pclk),
    .rst_n_pclk   (rst_n_pclk),
    .access       (access),
    .pwrite       (pwrite),
    .weight       (paddr[10]),
    .paddr        (paddr[8:2]),
    .pwdata       (pwdata[15:0]),
    .done         (done),
    .rdata        (rdata),
    .clk          (clk),
    .rst_n_clk    (rst_n_clk),
    .presetn_clk  (presetn_clk),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_weight   (cfg_weight),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
  );

  // APB SLAVE
  lubin_apb u_apb (
    .pclk         (pclk),
    .presetn_pclk (presetn_pclk),
    .rst_n_pclk   (rst_n_pclk),
    .psel         (psel),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pstrb        (pstrb),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .core_ready   (core_ready),
    .access       (access),
    .done         (done),
    .rdata        (rdata)
  );

  // SCAN
  // The chains are stitched in layout; until then the outputs rest at zero.
  assign scan_out = '0;

endmodule
