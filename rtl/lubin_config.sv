// Staged and active configuration registers, error flags and weight read-back.
module lubin_config (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // bridge
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic              cfg_weight,
  input  logic [8:2]        cfg_addr,
  input  logic [15:0]       cfg_wdata,
  output logic              cfg_done,
  output logic [31:0]       cfg_rdata,

  // strobe errors
  input  logic              rx_missing,
  input  logic              rx_extra,
  input  logic              ref_missing,
  input  logic              ref_extra,
  input  logic              resync,

  // active set to the kernel
  input  logic              take_up,
  output logic              adapt_en,
  output logic              cancel_en,
  output logic [15:0]       band_en,
  output logic [15:0][15:0] step,
  output logic [15:0][4:0]  delay,

  // weight read-back
  output logic              wread_req,
  output logic [3:0]        wread_band,
  output logic [1:0]        wread_tap,
  output logic              wread_term,
  input  logic              wread_ack,
  input  logic [31:0]       wread_data
);

  // ADDRESS DECODE
  // The APB slave forwards mapped addresses only, so a few bits tell the registers apart.
  logic       weight_sel;
  logic       delay_sel;
  logic       step_sel;
  logic       group_sel;
  logic [3:0] band;
  logic       write;
  logic       read;
  logic       ctrl_write;
  logic       band_en_write;
  logic       errors_write;
  logic       weight_read;

  assign weight_sel    = cfg_weight;
  assign delay_sel     = !cfg_weight & cfg_addr[7];
  assign step_sel      = !cfg_weight & cfg_addr[6];
  assign group_sel     = !cfg_weight & !cfg_addr[7] & !cfg_addr[6];
  assign band          = cfg_addr[5:2];
  assign write         = cfg_req & cfg_write;
  assign read          = cfg_req & !cfg_write;
  assign ctrl_write    = write & group_sel & (cfg_addr[3:2] == 2'd0);
  assign band_en_write = write & group_sel & (cfg_addr[3:2] == 2'd1);
  assign errors_write  = write & group_sel & (cfg_addr[3:2] == 2'd2);
  assign weight_read   = read & weight_sel;

  // STAGED CTRL AND DELAY
  // These groups are too small to pay for a clock gate.
  logic [1:0]       ctrl_staged;
  logic [15:0][4:0] delay_staged;
  logic [4:0]       delay_value;

  assign delay_value = (cfg_wdata[4:0] > 5'd28) ? 5'd28 : cfg_wdata[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_staged <= '0;
    end else if (ctrl_write) begin
      ctrl_staged <= cfg_wdata[1:0];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_delay
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_staged[b] <= '0;
      end else if (write & delay_sel & (band == b)) begin
        delay_staged[b] <= delay_value;
      end
    end
  end

  // STAGED BAND_EN
  logic [15:0] band_en_staged;
  logic        band_en_clk;

  lubin_clock_gate u_band_en_gate (
    .clk         (clk),
    .enable      (band_en_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (band_en_clk)
  );

  always_ff @(posedge band_en_clk) begin
    if (!rst_n) begin
      band_en_staged <= 16'hFFFF;
    end else begin
      band_en_staged <= cfg_wdata;
    end
  end

  // STAGED STEP
  logic [15:0][15:0] step_staged;

  for (genvar b = 0; b < 16; b++) begin : g_step
    logic        step_clk;
    logic [15:0] value;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & step_sel & (band == b)) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= cfg_wdata;
      end
    end

    assign step_staged[b] = value;
  end

  // ERRORS
  // A new event sets its bit even when a write clears it in the same cycle.
  logic [4:0] errors;
  logic [4:0] events;
  logic [4:0] clear;

  assign events = {resync, ref_extra, ref_missing, rx_extra, rx_missing};
  assign clear  = errors_write ? cfg_wdata[4:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors <= (errors & ~clear) | events;
    end
  end

  // ACTIVE SET
  logic active_clk;

  lubin_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (take_up | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      adapt_en  <= 1'b0;
      cancel_en <= 1'b0;
      band_en   <= 16'hFFFF;
      step      <= '0;
      delay     <= '0;
    end else begin
      adapt_en  <= ctrl_staged[0];
      cancel_en <= ctrl_staged[1];
      band_en   <= band_en_staged;
      step      <= step_staged;
      delay     <= delay_staged;
    end
  end

  // WEIGHT READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wread_req  <= 1'b0;
      wread_band <= '0;
      wread_tap  <= '0;
      wread_term <= 1'b0;
    end else begin
      if (weight_read) begin
        wread_req <= 1'b1;
      end else if (wread_ack) begin
        wread_req <= 1'b0;
      end
      if (weight_read) begin
        wread_band <= cfg_addr[8:5];
        wread_tap  <= cfg_addr[4:3];
        wread_term <= cfg_addr[2];
      end
    end
  end

  // READ DATA AND DONE
  // Register accesses answer in the cycle after the request, while cfg_addr
  // still holds; a weight read answers with the kernel's acknowledge.
  logic        register_done;
  logic [15:0] register_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_done <= 1'b0;
    end else begin
      register_done <= cfg_req & !weight_read;
    end
  end

  always_comb begin
    register_value = '0;
    if (delay_sel) begin
      register_value[4:0] = delay_staged[band];
    end else if (step_sel) begin
      register_value = step_staged[band];
    end else begin
      case (cfg_addr[3:2])
        2'd0:    register_value[1:0] = ctrl_staged;
        2'd1:    register_value      = band_en_staged;
        default: register_value[4:0] = errors;
      endcase
    end
  end

  assign cfg_done  = register_done | (wread_req & wread_ack);
  assign cfg_rdata = wread_req ? wread_data : {16'h0000, register_value};

  // CHECKS
  // The bridge waits for cfg_done, so a request never meets a weight read in
  // flight. The checks rest until the reset is known, which its synchronizer
  // gives only after two edges.
  a_request_alone : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cfg_req |-> !wread_req);
  a_ack_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) wread_ack |-> wread_req);

endmodule
