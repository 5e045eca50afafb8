// Stand-in for the kernel in the control unit bench, with take-up and weight read-back.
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
