// Kernel weights: two two-port banks, the crossbar to the lanes, write-back and the read-back for APB.
module lubin_weights #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   sweep,
  input  logic [7:0]             sweep_addr,
  input  logic                   read_valid,       // filter read of a band's tap word
  input  logic                   read_bank,
  input  logic [4:0]             read_address,     // {band[3:1], tap}
  output logic [63:0]            lane_weight,      // the word read in the last cycle
  input  logic                   wb_valid,
  input  logic                   wb_bank,
  input  logic [4:0]             wb_address,
  input  logic                   wb_pair,
  input  logic [LANES-1:0][31:0] weight_new,
  input  logic                   wread_req,
  input  logic [3:0]             wread_band,
  input  logic [1:0]             wread_tap,
  input  logic                   wread_term,
  output logic                   wread_ack,
  output logic [31:0]            wread_data
);

  // READ-BACK
  // A read-back takes a cycle in which the lanes leave its bank free. Bank 0
  // is read for the lanes in 6 of every 15 cycles, bank 1 likewise, so the
  // wait is a few cycles at most.
  logic       readback_busy;
  logic       readback_issue;
  logic       readback_data;
  logic       readback_bank;
  logic       readback_term;

  assign readback_issue = wread_req & !readback_busy & !(read_valid & (read_bank == wread_band[0]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_busy <= 1'b0;
      readback_data <= 1'b0;
      readback_bank <= 1'b0;
      readback_term <= 1'b0;
      wread_ack     <= 1'b0;
    end else begin
      if (readback_issue) begin
        readback_busy <= 1'b1;
      end else if (wread_ack) begin
        readback_busy <= 1'b0;
      end
      readback_data <= readback_issue;
      if (readback_issue) begin
        readback_bank <= wread_band[0];
        readback_term <= wread_term;
      end
      wread_ack <= readback_data;
    end
  end

  // BANK PORTS
  logic [1:0][63:0] bank_data;
  logic [1:0]       bank_read;
  logic [1:0][5:0]  bank_read_address;
  logic [1:0]       bank_write;
  logic [5:0]       write_address;
  logic [63:0]      write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_port
    logic lane_read;

    assign lane_read               = read_valid & (read_bank == 1'(bank));
    assign bank_read[bank]         = lane_read | (readback_issue & (wread_band[0] == 1'(bank)));
    assign bank_read_address[bank] = {1'b0, lane_read ? read_address : {wread_band[3:1], wread_tap}};
    assign bank_write[bank]        = sweep | (wb_valid & (wb_bank == 1'(bank)));
  end

  // A band's two lanes write their halves of the tap word in the same cycle.
  assign write_address = sweep ? sweep_addr[5:0] : {1'b0, wb_address};
  assign write_data    = sweep ? '0 : {weight_new[2 * wb_pair + 1], weight_new[2 * wb_pair]};

  lubin_tp_ram u_bank0 (
    .clk           (clk),
    .read_enable   (bank_read[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_data[0]),
    .write_enable  (bank_write[0]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  lubin_tp_ram u_bank1 (
    .clk           (clk),
    .read_enable   (bank_read[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_data[1]),
    .write_enable  (bank_write[1]),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    ({64{1'b1}})
  );

  // LANE CROSSBAR
  logic lane_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bank <= 1'b0;
    end else if (read_valid) begin
      lane_bank <= read_bank;
    end
  end

  assign lane_weight = bank_data[lane_bank];

  // READ-BACK DATA
  logic readback_clk;

  lubin_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (readback_data | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (!rst_n) begin
      wread_data <= '0;
    end else begin
      wread_data <= readback_term ? bank_data[readback_bank][63:32] : bank_data[readback_bank][31:0];
    end
  end

endmodule
