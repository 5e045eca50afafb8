// Front end: basis generator, the three analysis channels and the analysis DFT.
module lubin_front
  import lubin_front_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sweep,
  input  logic [7:0]       sweep_addr,
  input  logic             frame_tick,
  input  logic             smp_valid,
  input  logic [3:0]       smp_index,
  input  logic [15:0]      smp_ref_i,
  input  logic [15:0]      smp_ref_q,
  input  logic [15:0]      smp_rx_i,
  input  logic [15:0]      smp_rx_q,
  output logic             band_valid,
  output logic [1:0]       band_chan,
  output logic [1:0]       band_k1,
  output logic [3:0][15:0] band_i,
  output logic [3:0][15:0] band_q
);

  // BASIS GENERATOR
  logic        line_write;
  logic [5:0]  line_word;
  logic        line_odd;
  logic [15:0] b3_i;
  logic [15:0] b3_q;
  logic [15:0] b5_i;
  logic [15:0] b5_q;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        pass_next;
  logic [5:0]  pass_word;

  lubin_basis u_basis (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .smp_valid  (smp_valid),
    .smp_index  (smp_index),
    .smp_ref_i  (smp_ref_i),
    .smp_ref_q  (smp_ref_q),
    .smp_rx_i   (smp_rx_i),
    .smp_rx_q   (smp_rx_q),
    .line_write (line_write),
    .line_word  (line_word),
    .line_odd   (line_odd),
    .b3_i       (b3_i),
    .b3_q       (b3_q),
    .b5_i       (b5_i),
    .b5_q       (b5_q),
    .rx_i       (rx_i),
    .rx_q       (rx_q),
    .pass_next  (pass_next),
    .pass_word  (pass_word)
  );

  // ANALYSIS CHANNELS
  // Term 3 streams its sums to the DFT as they finish; the DFT reads the other two
  // channels' sums afterwards, one pair a cycle.
  logic                     term3_valid;
  logic [2:0]               term3_pair;
  logic [3:0][SUM_BITS-1:0] term3_data;
  logic [2:0]               pair_select;
  logic [3:0][SUM_BITS-1:0] term5_data;
  logic [3:0][SUM_BITS-1:0] rx_data;

  lubin_analysis u_chan_b3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep       (sweep),
    .sweep_word  (sweep_addr[5:0]),
    .line_write  (line_write),
    .line_word   (line_word),
    .line_odd    (line_odd),
    .line_i      (b3_i),
    .line_q      (b3_q),
    .pass_next   (pass_next),
    .pass_word   (pass_word),
    .pair_select (3'd0),
    .sum_valid   (term3_valid),
    .sum_pair    (term3_pair),
    .sum_data    (term3_data),
    .pair_data   ()
  );

  lubin_analysis u_chan_b5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep       (sweep),
    .sweep_word  (sweep_addr[5:0]),
    .line_write  (line_write),
    .line_word   (line_word),
    .line_odd    (line_odd),
    .line_i      (b5_i),
    .line_q      (b5_q),
    .pass_next   (pass_next),
    .pass_word   (pass_word),
    .pair_select (pair_select),
    .sum_valid   (),
    .sum_pair    (),
    .sum_data    (),
    .pair_data   (term5_data)
  );

  lubin_analysis u_chan_rx (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep       (sweep),
    .sweep_word  (sweep_addr[5:0]),
    .line_write  (line_write),
    .line_word   (line_word),
    .line_odd    (line_odd),
    .line_i      (rx_i),
    .line_q      (rx_q),
    .pass_next   (pass_next),
    .pass_word   (pass_word),
    .pair_select (pair_select),
    .sum_valid   (),
    .sum_pair    (),
    .sum_data    (),
    .pair_data   (rx_data)
  );

  // ANALYSIS DFT
  lubin_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_tick  (frame_tick),
    .term3_valid (term3_valid),
    .term3_pair  (term3_pair),
    .term3_data  (term3_data),
    .pair_select (pair_select),
    .term5_data  (term5_data),
    .rx_data     (rx_data),
    .band_valid  (band_valid),
    .band_chan   (band_chan),
    .band_k1     (band_k1),
    .band_i      (band_i),
    .band_q      (band_q)
  );

endmodule
