// Four-phase level handshake that carries core register accesses from pclk to clk.
module lubin_bridge (
  // APB half
  input  logic        pclk,
  input  logic        presetn_pclk,  // presetn synchronized into pclk
  input  logic        rst_n_pclk,    // rst_n synchronized into pclk
  input  logic        access,        // a core access waits on the APB side
  input  logic        pwrite,
  input  logic        weight,        // paddr[10], the WEIGHT region
  input  logic [8:2]  paddr,
  input  logic [15:0] pwdata,
  output logic        done,
  output logic [31:0] rdata,

  // core half
  input  logic        clk,
  input  logic        rst_n_clk,     // rst_n synchronized into clk
  input  logic        presetn_clk,   // presetn synchronized into clk
  input  logic        scan_en,
  output logic        cfg_req,
  output logic        cfg_write,
  output logic        cfg_weight,
  output logic [8:2]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic [31:0] cfg_rdata
);

  logic apb_half_rst_n;
  logic core_half_rst_n;

  assign apb_half_rst_n  = presetn_pclk & rst_n_pclk;
  assign core_half_rst_n = rst_n_clk & presetn_clk;

  // APB HALF: REQUEST
  // The request fields are registered on pclk, so that every path into clk
  // starts at a flop rather than at a port with the APB input delay.
  logic        request;
  logic        ack_seen;
  logic        load;
  logic        request_clk;
  logic        request_write;
  logic        request_weight;
  logic [8:2]  request_addr;
  logic [15:0] request_data;

  assign load = access & !request & !ack_seen;

  always_ff @(posedge pclk) begin
    if (!apb_half_rst_n) begin
      request <= 1'b0;
    end else if (ack_seen) begin
      request <= 1'b0;
    end else if (access) begin
      request <= 1'b1;
    end
  end

  lubin_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (load | !apb_half_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!apb_half_rst_n) begin
      request_write  <= 1'b0;
      request_weight <= 1'b0;
      request_addr   <= '0;
      request_data   <= '0;
    end else begin
      request_write  <= pwrite;
      request_weight <= weight;
      request_addr   <= paddr;
      request_data   <= pwdata;
    end
  end

  // APB HALF: ACKNOWLEDGE
  logic ack;

  lubin_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (apb_half_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign done = request & ack_seen;

  // CORE HALF: HANDSHAKE
  logic request_seen;
  logic busy;
  logic start;

  lubin_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_half_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign start = request_seen & !ack & !busy;

  always_ff @(posedge clk) begin
    if (!core_half_rst_n) begin
      cfg_req <= 1'b0;
      busy    <= 1'b0;
      ack     <= 1'b0;
    end else begin
      cfg_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (cfg_done) begin
        busy <= 1'b0;
      end
      if (busy & cfg_done) begin
        ack <= 1'b1;
      end else if (!request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // CORE HALF: REQUEST CAPTURE
  logic capture_clk;

  lubin_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start | !core_half_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!core_half_rst_n) begin
      cfg_write  <= 1'b0;
      cfg_weight <= 1'b0;
      cfg_addr   <= '0;
      cfg_wdata  <= '0;
    end else begin
      cfg_write  <= request_write;
      cfg_weight <= request_weight;
      cfg_addr   <= request_addr;
      cfg_wdata  <= request_data;
    end
  end

  // CORE HALF: READ DATA
  // Only the APB reset clears the read data. A core reset would change it while
  // the APB half may still be taking it under an acknowledge that has not yet
  // fallen there, and the access would end without an error but with bad data.
  logic read_clk;

  lubin_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((busy & cfg_done) | !presetn_clk),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!presetn_clk) begin
      rdata <= '0;
    end else begin
      rdata <= cfg_rdata;
    end
  end

endmodule
