// Stand-in for the front end in the control unit bench.
module lubin_front (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic sweep, input logic [7:0] sweep_addr, input logic frame_tick,
  input  logic smp_valid, input logic [3:0] smp_index,
  input  logic [15:0] smp_ref_i, input logic [15:0] smp_ref_q,
  input  logic [15:0] smp_rx_i, input logic [15:0] smp_rx_q,
  output logic band_valid, output logic [1:0] band_chan, output logic [1:0] band_k1,
  output logic [3:0][15:0] band_i, output logic [3:0][15:0] band_q
);

  assign band_valid = 1'b0;
  assign band_chan  = '0;
  assign band_k1    = '0;
  assign band_i     = '0;
  assign band_q     = '0;

endmodule
