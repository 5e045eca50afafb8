// Stand-in for the synthesis bank in the control unit bench.
module lubin_synthesis (
  input  logic clk, input logic rst_n, input logic scan_en, input logic frame_tick,
  input  logic err_valid, input logic [3:0] err_band, input logic [15:0] err_i, input logic [15:0] err_q,
  output logic out_valid, output logic [15:0] out_i, output logic [15:0] out_q
);

  // OUTPUT IN T + 144 + 5n
  // history[j] is frame_tick delayed by j + 1 cycles.
  logic [197:0] history;
  logic [15:0]  count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
      count   <= '0;
    end else begin
      history <= {history[196:0], frame_tick};
      count   <= count + {15'd0, out_valid};
    end
  end

  always_comb begin
    out_valid = 1'b0;
    for (int n = 0; n < 12; n++) begin
      out_valid = out_valid | history[142 + 5 * n];
    end
  end

  // The data also move between samples, so that the port registers must hold.
  assign out_i = out_valid ? count : ~count;
  assign out_q = out_valid ? (count ^ 16'hA5A5) : count;

endmodule
