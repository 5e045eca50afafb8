// REGISTER MAP

localparam logic [11:0] ADDR_ID      = 12'h000;
localparam logic [11:0] ADDR_STATUS  = 12'h004;
localparam logic [11:0] ADDR_CTRL    = 12'h010;
localparam logic [11:0] ADDR_BAND_EN = 12'h014;
localparam logic [11:0] ADDR_ERRORS  = 12'h018;
localparam logic [11:0] ADDR_STEP    = 12'h040;
localparam logic [11:0] ADDR_DELAY   = 12'h080;
localparam logic [11:0] ADDR_WEIGHT  = 12'h400;
localparam logic [31:0] ID_VALUE     = 32'h4C4E4543;
localparam int          CORE_WAIT_MAX = 16;     // pclk wait states before a core access counts as hung

typedef enum int {
  REG_NONE, REG_ID, REG_STATUS, REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT
} reg_kind_t;

function automatic reg_kind_t reg_kind(logic [11:0] addr);
  if (addr[1:0] != 2'b00) return REG_NONE;
  if (addr == ADDR_ID) return REG_ID;
  if (addr == ADDR_STATUS) return REG_STATUS;
  if (addr == ADDR_CTRL) return REG_CTRL;
  if (addr == ADDR_BAND_EN) return REG_BAND_EN;
  if (addr == ADDR_ERRORS) return REG_ERRORS;
  if (addr >= 12'h040 && addr < 12'h080) return REG_STEP;
  if (addr >= 12'h080 && addr < 12'h0C0) return REG_DELAY;
  if (addr >= 12'h400 && addr < 12'h600) return REG_WEIGHT;
  return REG_NONE;
endfunction

function automatic bit reg_on_core(reg_kind_t kind);
  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY, REG_WEIGHT};
endfunction

function automatic bit reg_writable(reg_kind_t kind);
  return kind inside {REG_CTRL, REG_BAND_EN, REG_ERRORS, REG_STEP, REG_DELAY};
endfunction

function automatic bit expect_error(bit write, logic [11:0] addr, logic [3:0] strb, bit ready);
  reg_kind_t kind = reg_kind(addr);
  if (kind == REG_NONE) return 1;
  if (write && !reg_writable(kind)) return 1;
  if (write && strb != 4'b1111) return 1;
  if (reg_on_core(kind) && !ready) return 1;
  return 0;
endfunction

// STAGED CONFIGURATION

logic [31:0] model_ctrl;
logic [31:0] model_band_en;
logic [31:0] model_step [16];
logic [31:0] model_delay [16];

function automatic void model_reset();
  model_ctrl = 0;
  model_band_en = 32'h0000_FFFF;
  for (int b = 0; b < 16; b++) begin
    model_step[b] = 0;
    model_delay[b] = 0;
  end
endfunction

function automatic void model_write(logic [11:0] addr, logic [31:0] data);
  case (reg_kind(addr))
    REG_CTRL:    model_ctrl = data & 32'h3;
    REG_BAND_EN: model_band_en = data & 32'hFFFF;
    REG_STEP:    model_step[addr[5:2]] = data & 32'hFFFF;
    REG_DELAY:   model_delay[addr[5:2]] = (data[4:0] > 5'd28) ? 32'd28 : {27'd0, data[4:0]};
    default: ;
  endcase
endfunction

function automatic logic [31:0] model_read(logic [11:0] addr);
  case (reg_kind(addr))
    REG_CTRL:    return model_ctrl;
    REG_BAND_EN: return model_band_en;
    REG_STEP:    return model_step[addr[5:2]];
    REG_DELAY:   return model_delay[addr[5:2]];
    default:     return 0;
  endcase
endfunction

// PROTOCOL MONITOR

int apb_reset_edges = 0;        // consecutive pclk edges with presetn low
int apb_up_edges = 0;           // pclk edges since presetn was last sampled low
bit apb_judged = 0;

always @(posedge pclk) begin
  apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;
  apb_up_edges = presetn ? apb_up_edges + 1 : 0;
  if (apb_reset_edges >= 4) apb_judged = 1;
  // In the first three edges of presetn the master has dropped its access,
  // but the APB side, not yet reset through its synchronizer, may still
  // complete it, so the outputs are not judged there.
  if (apb_judged && !(apb_reset_edges inside {[1:3]})) begin
    if (pready && !(psel && penable))
      fail("pready high outside an access phase");
    if (pready && apb_reset_edges >= 4)
      fail("pready high while the APB side is in reset");
    if (!(psel && penable && pready) && (pslverr || prdata != 0))
      fail($sformatf("pslverr %0b, prdata %h outside a completing cycle", pslverr, prdata));
  end
end

// MASTER

bit  core_up = 0;               // the bench's view of STATUS.core_ready
int  apb_core_wait_max = 0;
int  apb_accesses = 0;
longint apb_enable_cycle = 0;   // core cycle in which penable of the last access rose
longint apb_done_cycle = 0;     // core cycle of its completing pclk edge
int     apb_setup_up_edges = 0; // apb_up_edges in its setup phase

// One access, ending at its completing edge with the bus still driven. An
// access that presetn catches is dropped, as the APB side drops it.
task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                          output int waits, output bit dropped, output int reset_edges);
  @(negedge pclk);
  psel    = 1'b1;
  penable = 1'b0;
  pwrite  = write;
  paddr   = addr;
  pwdata  = write ? wdata : $urandom;
  pstrb   = strb;
  pprot   = 3'($urandom);
  apb_setup_up_edges = apb_up_edges;
  @(negedge pclk);
  penable = 1'b1;
  apb_enable_cycle = cyc;
  waits = 0;
  dropped = 0;
  reset_edges = 0;
  forever begin
    @(posedge pclk);
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (pready) break;
    if (!presetn) begin
      dropped = 1;
      break;
    end
    waits++;
    if (waits > 40) begin
      fail($sformatf("APB access to %h hangs", addr));
      break;
    end
  end
  apb_done_cycle = cyc;
  rdata = dropped ? 32'd0 : prdata;
  err = dropped ? 1'b0 : pslverr;
  apb_accesses++;
endtask

task automatic apb_idle();
  @(negedge pclk);
  psel    = 1'b0;
  penable = 1'b0;
  pwrite  = 1'($urandom);
  paddr   = 12'($urandom);
  pwdata  = $urandom;
  pstrb   = 4'($urandom);
  pprot   = 3'($urandom);
endtask

// An access judged against the map: the response, its wait states and the
// data rules. With keep set the next access follows without an idle cycle.
// One set up in the first cycle after presetn rises must wait, and the two
// after it may, while the APB side leaves reset.
task automatic apb_checked(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                           input logic [3:0] strb, output logic [31:0] rdata, output bit err,
                           input bit keep = 0);
  int waits, reset_edges;
  bit dropped, want_err;
  reg_kind_t kind = reg_kind(addr);
  apb_access(write, addr, wdata, strb, rdata, err, waits, dropped, reset_edges);
  if (!keep) apb_idle();
  want_err = expect_error(write, addr, strb, core_up);
  if (dropped) fail($sformatf("access to %h dropped without presetn", addr));
  if (err != want_err)
    fail($sformatf("%s %h strb %b: pslverr %0b, expected %0b", write ? "write" : "read", addr, strb,
                   err, want_err));
  if ((err || write) && rdata != 0)
    fail($sformatf("prdata %h on a write or an error at %h", rdata, addr));
  if ((err || !reg_on_core(kind)) && apb_setup_up_edges == 1 && waits == 0)
    fail($sformatf("access to %h in the first cycle after presetn did not wait", addr));
  if ((err || !reg_on_core(kind)) && apb_setup_up_edges > 3 && waits != 0)
    fail($sformatf("%0d wait states for a zero-wait response at %h", waits, addr));
  if (!err && reg_on_core(kind)) begin
    if (waits == 0) fail($sformatf("core register %h answered without crossing the bridge", addr));
    if (waits > CORE_WAIT_MAX) fail($sformatf("core access to %h took %0d wait states", addr, waits));
    if (waits > apb_core_wait_max) apb_core_wait_max = waits;
  end
  if (write && !err) model_write(addr, wdata);
endtask

task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
  logic [31:0] rdata;
  bit err;
  apb_checked(1'b1, addr, data, strb, rdata, err);
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
  bit err;
  apb_checked(1'b0, addr, 32'd0, 4'($urandom), data, err);
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what = "");
  logic [31:0] data;
  reg_read(addr, data);
  if (data !== want)
    fail($sformatf("register %h %s reads %h, expected %h", addr, what, data, want));
endtask

// Every configuration register against the staged model.
task automatic check_config_regs(input string when);
  reg_expect(ADDR_CTRL, model_ctrl, when);
  reg_expect(ADDR_BAND_EN, model_band_en, when);
  for (int b = 0; b < 16; b++) begin
    reg_expect(ADDR_STEP + 12'(4 * b), model_step[b], when);
    reg_expect(ADDR_DELAY + 12'(4 * b), model_delay[b], when);
  end
endtask

// STATUS polled until the core is ready. Core registers answer with an error
// until then, and the access right after the first ready reading is served.
task automatic wait_ready(input bit probe_core = 1);
  logic [31:0] status, data;
  bit err, served_early;
  int polls = 0;
  core_up = 0;
  served_early = 0;
  forever begin
    apb_checked(1'b0, ADDR_STATUS, 0, 4'($urandom), status, err, 1);
    if (status[31:1] != 0) fail($sformatf("STATUS reads %h", status));
    if (status[0]) break;
    if (served_early) fail("a core register was served while STATUS.core_ready read 0");
    if (probe_core) begin
      int waits, reset_edges;
      bit dropped;
      apb_access(1'b0, ADDR_CTRL, 0, 4'($urandom), data, err, waits, dropped, reset_edges);
      if (!err) served_early = 1;
      else if (waits != 0 || data != 0)
        fail($sformatf("CTRL during the sweep: %0d wait states, prdata %h", waits, data));
    end
    if (++polls > 200) begin
      fail("STATUS.core_ready never rose");
      break;
    end
  end
  core_up = 1;
  apb_checked(1'b0, ADDR_CTRL, 0, 4'($urandom), data, err);
  if (data != model_ctrl) fail($sformatf("CTRL reads %h after the sweep, expected %h", data, model_ctrl));
endtask
