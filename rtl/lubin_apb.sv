// APB4 slave with the APB-side registers and the decode of every access.
module lubin_apb (
  input  logic        pclk,
  input  logic        presetn_pclk,  // presetn synchronized into pclk
  input  logic        rst_n_pclk,    // rst_n synchronized into pclk

  // APB
  input  logic        psel,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // core state, clk domain
  input  logic        core_ready,

  // bridge
  output logic        access,
  input  logic        done,
  input  logic [31:0] rdata
);

  localparam logic [31:0] ID = 32'h4C4E4543;

  // CORE READY
  // The core reset clears the synchronizer, so that an APB reset alone does not
  // hide a core that is up from the first access after it.
  logic core_ready_seen;
  logic core_up;

  lubin_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (rst_n_pclk),
    .d     (core_ready),
    .q     (core_ready_seen)
  );

  assign core_up = core_ready_seen & rst_n_pclk;

  // DECODE
  logic [9:0] word;
  logic       id_sel;
  logic       status_sel;
  logic       apb_sel;
  logic       core_rw_sel;
  logic       weight_sel;
  logic       core_sel;
  logic       refused;

  assign word        = paddr[11:2];
  assign id_sel      = word == 10'h000;
  assign status_sel  = word == 10'h001;
  assign apb_sel     = id_sel | status_sel;
  assign core_rw_sel = ((word[9:2] == 8'h01) & (word[1:0] != 2'd3))  // CTRL, BAND_EN, ERRORS
                     | (word[9:4] == 6'h01)                          // STEP
                     | (word[9:4] == 6'h02);                         // DELAY
  assign weight_sel  = word[9:7] == 3'b010;
  assign core_sel    = core_rw_sel | weight_sel;

  assign refused = (paddr[1:0] != 2'd0)
                 | !(apb_sel | core_sel)
                 | (pwrite & !core_rw_sel)
                 | (pwrite & (pstrb != 4'b1111))
                 | (core_sel & !core_up);

  // RESPONSE
  // A new access is decoded in its setup phase, so that APB-side registers and
  // errors answer without wait states. One whose setup phase fell into the APB
  // reset is decoded in its access phase instead.
  always_ff @(posedge pclk) begin
    if (!presetn_pclk) begin
      access  <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
      if (access) begin
        if (!rst_n_pclk) begin
          access  <= 1'b0;
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (done) begin
          access <= 1'b0;
          pready <= 1'b1;
          prdata <= pwrite ? '0 : rdata;
        end
      end else if (psel & !pready) begin
        if (refused) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
        end else if (apb_sel) begin
          pready <= 1'b1;
          prdata <= status_sel ? {31'd0, core_ready_seen} : ID;
        end else begin
          access <= 1'b1;
        end
      end
    end
  end

endmodule
