// Radix-4 butterfly of the inverse transform, out[k] = sum over a of in[a] * j^(a*k).
module lubin_synthesis_butterfly (
  input  logic [3:0][17:0] in_i,
  input  logic [3:0][17:0] in_q,
  output logic [3:0][19:0] out_i,
  output logic [3:0][19:0] out_q
);

  logic signed [18:0] even_sum_i;
  logic signed [18:0] even_sum_q;
  logic signed [18:0] even_diff_i;
  logic signed [18:0] even_diff_q;
  logic signed [18:0] odd_sum_i;
  logic signed [18:0] odd_sum_q;
  logic signed [18:0] odd_diff_i;
  logic signed [18:0] odd_diff_q;

  // FIRST LEVEL
  assign even_sum_i  = $signed(in_i[0]) + $signed(in_i[2]);
  assign even_sum_q  = $signed(in_q[0]) + $signed(in_q[2]);
  assign even_diff_i = $signed(in_i[0]) - $signed(in_i[2]);
  assign even_diff_q = $signed(in_q[0]) - $signed(in_q[2]);
  assign odd_sum_i   = $signed(in_i[1]) + $signed(in_i[3]);
  assign odd_sum_q   = $signed(in_q[1]) + $signed(in_q[3]);
  assign odd_diff_i  = $signed(in_i[1]) - $signed(in_i[3]);
  assign odd_diff_q  = $signed(in_q[1]) - $signed(in_q[3]);

  // SECOND LEVEL
  // Outputs 1 and 3 add and subtract j times the odd difference, that is (-q, i).
  assign out_i[0] = even_sum_i + odd_sum_i;
  assign out_q[0] = even_sum_q + odd_sum_q;
  assign out_i[1] = even_diff_i - odd_diff_q;
  assign out_q[1] = even_diff_q + odd_diff_i;
  assign out_i[2] = even_sum_i - odd_sum_i;
  assign out_q[2] = even_sum_q - odd_sum_q;
  assign out_i[3] = even_diff_i + odd_diff_q;
  assign out_q[3] = even_diff_q - odd_diff_i;

endmodule
