// Radix-4 butterfly: out[k] = sum over a of in[a] * (-j)^(a k), exact.
module lubin_fft_butterfly #(
  parameter int IN_BITS = 15
) (
  input  logic [3:0][IN_BITS-1:0]   in_i,
  input  logic [3:0][IN_BITS-1:0]   in_q,
  output logic [3:0][IN_BITS+1:0]   out_i,
  output logic [3:0][IN_BITS+1:0]   out_q
);

  localparam int MID_BITS = IN_BITS + 1;
  localparam int OUT_BITS = IN_BITS + 2;

  logic signed [MID_BITS-1:0] sum02_i;
  logic signed [MID_BITS-1:0] sum02_q;
  logic signed [MID_BITS-1:0] diff02_i;
  logic signed [MID_BITS-1:0] diff02_q;
  logic signed [MID_BITS-1:0] sum13_i;
  logic signed [MID_BITS-1:0] sum13_q;
  logic signed [MID_BITS-1:0] diff13_i;
  logic signed [MID_BITS-1:0] diff13_q;

  assign sum02_i  = MID_BITS'($signed(in_i[0])) + MID_BITS'($signed(in_i[2]));
  assign sum02_q  = MID_BITS'($signed(in_q[0])) + MID_BITS'($signed(in_q[2]));
  assign diff02_i = MID_BITS'($signed(in_i[0])) - MID_BITS'($signed(in_i[2]));
  assign diff02_q = MID_BITS'($signed(in_q[0])) - MID_BITS'($signed(in_q[2]));
  assign sum13_i  = MID_BITS'($signed(in_i[1])) + MID_BITS'($signed(in_i[3]));
  assign sum13_q  = MID_BITS'($signed(in_q[1])) + MID_BITS'($signed(in_q[3]));
  assign diff13_i = MID_BITS'($signed(in_i[1])) - MID_BITS'($signed(in_i[3]));
  assign diff13_q = MID_BITS'($signed(in_q[1])) - MID_BITS'($signed(in_q[3]));

  // Multiplying by -j maps (i, q) to (q, -i).
  assign out_i[0] = OUT_BITS'(sum02_i) + OUT_BITS'(sum13_i);
  assign out_q[0] = OUT_BITS'(sum02_q) + OUT_BITS'(sum13_q);
  assign out_i[1] = OUT_BITS'(diff02_i) + OUT_BITS'(diff13_q);
  assign out_q[1] = OUT_BITS'(diff02_q) - OUT_BITS'(diff13_i);
  assign out_i[2] = OUT_BITS'(sum02_i) - OUT_BITS'(sum13_i);
  assign out_q[2] = OUT_BITS'(sum02_q) - OUT_BITS'(sum13_q);
  assign out_i[3] = OUT_BITS'(diff02_i) - OUT_BITS'(diff13_q);
  assign out_q[3] = OUT_BITS'(diff02_q) + OUT_BITS'(diff13_i);

endmodule
