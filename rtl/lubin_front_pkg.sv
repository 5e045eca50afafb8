// Word widths of the front end, derived from the analysis prototype.
package lubin_front_pkg;

  import lubin_tables_pkg::*;

  // Smallest signed width that holds -peak .. peak.
  function automatic int signed_bits(input longint peak);
    int bits;
    bits = 1;
    while ((longint'(1) <<< (bits - 1)) <= peak)
      bits++;
    return bits;
  endfunction

  function automatic longint tap_peak();
    longint peak;
    longint tap;
    peak = 0;
    for (int n = 0; n < 64; n++) begin
      tap = longint'($signed(PROTO_H[n]));
      if (tap < 0)
        tap = -tap;
      if (tap > peak)
        peak = tap;
    end
    return peak;
  endfunction

  // Largest sum of |h| over one polyphase branch: the peak of u_r for full-scale input.
  function automatic longint branch_peak();
    longint peak;
    longint sum;
    longint tap;
    peak = 0;
    for (int r = 0; r < 16; r++) begin
      sum = 0;
      for (int l = 0; l < 4; l++) begin
        tap = longint'($signed(PROTO_H[r + 16 * l]));
        sum += (tap < 0) ? -tap : tap;
      end
      if (sum > peak)
        peak = sum;
    end
    return peak;
  endfunction

  // WIDTHS
  // Every sum below is exact at these widths for any s16 input, so the saturation
  // of u_r to 20 bits and of the twiddle output to 22 bits never acts and is left out.
  localparam int H_BITS    = signed_bits(tap_peak());     // prototype tap
  localparam int H_LOW     = H_BITS / 2;                  // unsigned low part of a split tap
  localparam int U_BITS    = signed_bits(branch_peak());  // polyphase sum u_r
  localparam int SUM_BITS  = U_BITS + 15;                 // u_r before rounding, with its bias
  localparam int G_BITS    = U_BITS + 2;                  // DFT stage 1
  localparam int T_BITS    = G_BITS + 1;                  // twiddled value, |C_i| + |C_q| < 2^15
  localparam int Y_BITS    = T_BITS + 2;                  // DFT stage 2

endpackage
