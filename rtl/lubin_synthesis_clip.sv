// Saturation of a signed value to a narrower signed width.
module lubin_synthesis_clip #(
  parameter int IN  = 24,
  parameter int OUT = 20
) (
  input  logic [IN-1:0]  value,
  output logic [OUT-1:0] clipped
);

  logic sign;
  logic fits;

  assign sign    = value[IN-1];
  assign fits    = value[IN-1:OUT-1] == {(IN - OUT + 1){sign}};
  assign clipped = fits ? value[OUT-1:0] : {sign, {(OUT - 1){~sign}}};

endmodule
