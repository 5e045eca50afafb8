// Stand-ins for the front end, kernel and synthesis bank in the control unit bench.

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


module lubin_kernel #(parameter int LANES = 4) (
  input  logic clk, input logic rst_n, input logic scan_en,
  input  logic sweep, input logic [7:0] sweep_addr, input logic frame_tick,
  input  logic band_valid, input logic [1:0] band_chan, input logic [1:0] band_k1,
  input  logic [3:0][15:0] band_i, input logic [3:0][15:0] band_q,
  output logic take_up,
  input  logic adapt_en, input logic cancel_en, input logic [15:0] band_en,
  input  logic [15:0][15:0] step, input logic [15:0][4:0] delay,
  input  logic wread_req, input logic [3:0] wread_band, input logic [1:0] wread_tap, input logic wread_term,
  output logic wread_ack, output logic [31:0] wread_data,
  output logic err_valid, output logic [3:0] err_band, output logic [15:0] err_i, output logic [15:0] err_q
);

  assign err_valid = 1'b0;
  assign err_band  = '0;
  assign err_i     = '0;
  assign err_q     = '0;

  // TAKE-UP IN T + 47
  logic [45:0] ticks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks <= '0;
    end else begin
      ticks <= {ticks[44:0], frame_tick};
    end
  end

  assign take_up = ticks[45];

  // WEIGHT READ-BACK
  // The answer comes 2 to 16 cycles after the request, at random.
  bit       serving;
  int       wait_left;
  bit       was_requested;
  bit [6:0] held_address;

  always @(posedge clk) begin
    wread_ack <= 1'b0;
    if (!rst_n) begin
      serving       <= 1'b0;
      was_requested <= 1'b0;
    end else begin
      was_requested <= wread_req & !wread_ack;
      held_address  <= {wread_band, wread_tap, wread_term};
      if (was_requested & wread_req & !wread_ack & ({wread_band, wread_tap, wread_term} != held_address)) begin
        $error("wread address changed while the request was held");
      end
      if (wread_req & !serving & !wread_ack) begin
        serving   <= 1'b1;
        wait_left <= $urandom_range(14, 0);
      end else if (serving) begin
        if (wait_left == 0) begin
          serving    <= 1'b0;
          wread_ack  <= 1'b1;
          wread_data <= (wread_tap == 2'd3) ? 32'h0 : {8'h5A, 4'h0, wread_band, 6'h00, wread_tap, 7'h00, wread_term};
        end else begin
          wait_left <= wait_left - 1;
        end
      end
    end
  end

endmodule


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
