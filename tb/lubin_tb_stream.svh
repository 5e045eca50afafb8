// VECTORS

localparam int STIM_MAX   = 1 << 16;
localparam int CFG_MAX    = 4096;
localparam int CLEAN_MAX  = 1 << 17;
localparam int FRAME_MAX  = 1 << 14;
localparam int LATENCY    = 460;
localparam int FIRST_OUT  = 200;       // strobe of slot 0 to clean sample 0 of a frame: 55 + 145

logic [75:0] stim_mem   [STIM_MAX];    // {ctrl, ref_i, ref_q, rx_i, rx_q}
logic [63:0] cfg_mem    [CFG_MAX];     // {frame, addr, data}
logic [63:0] clean_mem  [CLEAN_MAX];   // {src_cycle, clean_q, clean_i}
logic [31:0] due_mem    [CLEAN_MAX];   // cycle of each clean sample
logic [31:0] weight_mem [128];
logic [31:0] error_mem  [1];
logic [31:0] count_mem  [3];
int n_stim = 0;
int n_cfg = 0;
int n_clean = 0;
string case_name = "";
string case_root = "tests/cases";     // +cases=DIR for another set of vectors
int frame_start [FRAME_MAX];           // strobe of slot 0, from stream cycle 0
int n_frames = 0;

function automatic bit file_exists(string path);
  int fd = $fopen(path, "r");
  if (fd == 0) return 0;
  $fclose(fd);
  return 1;
endfunction

task automatic load_case(input string name);
  string dir = {case_root, "/", name, "/"};
  string files [7] = '{"counts.hex", "stim.hex", "cfg.hex", "clean.hex", "outcycle.hex", "weights.hex",
                       "errors.hex"};
  case_name = name;
  foreach (files[i])
    if (!file_exists({dir, files[i]})) begin
      fail({"missing vector file ", dir, files[i]});
      finish_run();
    end
  $readmemh({dir, "counts.hex"}, count_mem);
  n_stim = count_mem[0];
  n_cfg = count_mem[1];
  n_clean = count_mem[2];
  if (n_stim <= 0 || n_stim > STIM_MAX || n_cfg < 0 || n_cfg > CFG_MAX || n_clean < 0 || n_clean > CLEAN_MAX) begin
    fail($sformatf("case %s: counts %0d %0d %0d out of range", name, n_stim, n_cfg, n_clean));
    finish_run();
  end
  $readmemh({dir, "stim.hex"}, stim_mem, 0, n_stim - 1);
  if (n_cfg > 0) $readmemh({dir, "cfg.hex"}, cfg_mem, 0, n_cfg - 1);
  if (n_clean > 0) $readmemh({dir, "clean.hex"}, clean_mem, 0, n_clean - 1);
  if (n_clean > 0) $readmemh({dir, "outcycle.hex"}, due_mem, 0, n_clean - 1);
  $readmemh({dir, "weights.hex"}, weight_mem);
  $readmemh({dir, "errors.hex"}, error_mem);
  model_sequencer();
  plan_config();
  $display("case %s: %0d slots, %0d writes, %0d clean samples, %0d frames", name, n_stim, n_cfg,
           n_clean, n_frames);
endtask

// STREAM SETS

// A set holds streams that are played one after another, each from its own
// core reset. Every vector file lists them in order, streams.hex gives each
// stream's {stim, cfg, clean} line counts, and weights.hex and errors.hex
// have 128 lines and one line a stream.
localparam int STREAM_MAX = 64;

logic [95:0] streams_mem [STREAM_MAX];
logic [75:0] set_stim    [STIM_MAX];
logic [63:0] set_cfg     [CFG_MAX];
logic [63:0] set_clean   [CLEAN_MAX];
logic [31:0] set_due     [CLEAN_MAX];
logic [31:0] set_weight  [128 * STREAM_MAX];
logic [31:0] set_error   [STREAM_MAX];
int set_streams = 0;
int set_stim_base  [STREAM_MAX];
int set_cfg_base   [STREAM_MAX];
int set_clean_base [STREAM_MAX];
string set_name = "";

task automatic load_stream_set(input string name);
  string dir = {case_root, "/", name, "/"};
  string files [8] = '{"counts.hex", "streams.hex", "stim.hex", "cfg.hex", "clean.hex", "outcycle.hex",
                       "weights.hex", "errors.hex"};
  int stim_total, cfg_total, clean_total;
  int stim_sum = 0, cfg_sum = 0, clean_sum = 0;
  set_name = name;
  foreach (files[i])
    if (!file_exists({dir, files[i]})) begin
      fail({"missing vector file ", dir, files[i]});
      finish_run();
    end
  $readmemh({dir, "counts.hex"}, count_mem);
  stim_total = count_mem[0];
  cfg_total = count_mem[1];
  clean_total = count_mem[2];
  if (stim_total <= 0 || stim_total > STIM_MAX || cfg_total < 0 || cfg_total > CFG_MAX || clean_total <= 0
      || clean_total > CLEAN_MAX) begin
    fail($sformatf("case %s: counts %0d %0d %0d out of range", name, stim_total, cfg_total, clean_total));
    finish_run();
  end

  // Streams up to the stim total
  for (int s = 0; s < STREAM_MAX; s++) streams_mem[s] = '0;
  $readmemh({dir, "streams.hex"}, streams_mem);
  set_streams = 0;
  while (set_streams < STREAM_MAX && stim_sum < stim_total) begin
    set_stim_base[set_streams] = stim_sum;
    set_cfg_base[set_streams] = cfg_sum;
    set_clean_base[set_streams] = clean_sum;
    stim_sum += int'(streams_mem[set_streams][95:64]);
    cfg_sum += int'(streams_mem[set_streams][63:32]);
    clean_sum += int'(streams_mem[set_streams][31:0]);
    set_streams++;
  end
  if (stim_sum != stim_total || cfg_sum != cfg_total || clean_sum != clean_total) begin
    fail($sformatf("case %s: %0d streams give counts %0d %0d %0d, counts.hex %0d %0d %0d", name, set_streams,
                   stim_sum, cfg_sum, clean_sum, stim_total, cfg_total, clean_total));
    finish_run();
  end

  $readmemh({dir, "stim.hex"}, set_stim, 0, stim_total - 1);
  if (cfg_total > 0) $readmemh({dir, "cfg.hex"}, set_cfg, 0, cfg_total - 1);
  $readmemh({dir, "clean.hex"}, set_clean, 0, clean_total - 1);
  $readmemh({dir, "outcycle.hex"}, set_due, 0, clean_total - 1);
  $readmemh({dir, "weights.hex"}, set_weight, 0, 128 * set_streams - 1);
  $readmemh({dir, "errors.hex"}, set_error, 0, set_streams - 1);
  $display("case %s: %0d streams, %0d slots, %0d writes, %0d clean samples", name, set_streams, stim_total,
           cfg_total, clean_total);
endtask

// Stream s of the loaded set becomes the case that the stream tasks play.
task automatic select_stream(input int s);
  n_stim = int'(streams_mem[s][95:64]);
  n_cfg = int'(streams_mem[s][63:32]);
  n_clean = int'(streams_mem[s][31:0]);
  for (int i = 0; i < n_stim; i++) stim_mem[i] = set_stim[set_stim_base[s] + i];
  for (int i = 0; i < n_cfg; i++) cfg_mem[i] = set_cfg[set_cfg_base[s] + i];
  for (int i = 0; i < n_clean; i++) begin
    clean_mem[i] = set_clean[set_clean_base[s] + i];
    due_mem[i] = set_due[set_clean_base[s] + i];
  end
  for (int w = 0; w < 128; w++) weight_mem[w] = set_weight[128 * s + w];
  error_mem[0] = set_error[s];
  case_name = $sformatf("%s stream %0d", set_name, s);
  model_sequencer();
  plan_config();
endtask

// FRAME SEQUENCER MODEL

function automatic bit stim_rx_valid(int c);
  if (c < 0 || c >= 5 * n_stim) return 0;
  return stim_mem[c / 5][64 + c % 5];
endfunction

// Frames by the strobe rules: a frame starts on the first rx_valid the
// sequencer waits for. Five frames in a row with no rx_valid at any strobe
// stop it, because the last of them carries the clean sample of the last
// received sample; it then waits again from the next slot boundary. The
// stream idles after its end.
localparam int SILENT_STOP = 5;

function automatic void model_sequencer();
  int c = 0;
  int start;
  int silent;
  bit seen;
  n_frames = 0;
  forever begin
    while (c < 5 * n_stim && !stim_rx_valid(c)) c++;
    if (c >= 5 * n_stim) break;
    start = c;
    silent = 0;
    do begin
      if (n_frames >= FRAME_MAX) return;
      frame_start[n_frames++] = start;
      seen = 0;
      for (int j = 0; j < 12; j++) seen |= stim_rx_valid(start + 5 * j);
      silent = seen ? 0 : silent + 1;
      start += 60;
    end while (silent < SILENT_STOP);
    c = start;
  end
endfunction

function automatic int frame_take_up(int m);      // lane pass L_m, from stream cycle 0
  return frame_start[m] + 55 + 48;
endfunction

// SAMPLE PORT DRIVER

bit     stream_request = 0;     // start at the first negedge at or after stream_at
longint stream_at = 0;
bit     stream_active = 0;
longint stream_start = 0;
longint stream_stop = -1;       // idle the ports from this cycle on
bit     stream_zero_data = 0;   // drive zero data for generated streams
bit     noise_on = 0;           // random strobes outside a stream

always @(negedge clk) begin
  int c;
  logic [75:0] line;
  scan_in = 4'($urandom);
  if (stream_request && cyc >= stream_at) begin
    stream_request = 0;
    stream_active = 1;
    stream_start = cyc;
    arm_expectations();
  end
  c = int'(cyc - stream_start);
  if (stream_active && c < 5 * n_stim && !(stream_stop >= 0 && cyc >= stream_stop)) begin
    line = stim_mem[c / 5];
    rx_valid  = line[64 + c % 5];
    ref_valid = line[69 + c % 5];
    {ref_i, ref_q, rx_i, rx_q} = stream_zero_data ? 64'd0 : line[63:0];
  end else begin
    rx_valid  = noise_on && ($urandom % 4) == 0;
    ref_valid = noise_on && ($urandom % 4) == 0;
    {ref_i, ref_q} = {$urandom};
    {rx_i, rx_q}   = {$urandom};
  end
end

// CLEAN PORT CHECKER

bit     exp_armed = 0;
bit     exp_zero = 0;           // expect zero samples instead of clean.hex
longint exp_start = 0;
int     exp_index = 0;
int     exp_total = 0;
longint obs_cycle [CLEAN_MAX];
int     latency_min = 1 << 30;
int     latency_max = -1;
int     latency_count = 0;
int     samples_checked = 0;

int     core_reset_edges = 0;   // consecutive clk edges with rst_n low
bit     core_judged = 0;
longint core_release_cycle = 0; // cycle in which rst_n last rose
logic [15:0] hold_i = 0;
logic [15:0] hold_q = 0;
bit     seen_valid = 0;
longint last_valid = 0;
int     frame_pos = 0;

function automatic void arm_expectations();
  exp_start = stream_start;
  exp_index = 0;
  exp_total = 12 * n_frames;
  exp_armed = 1;
  if (!exp_zero && n_clean != exp_total)
    fail($sformatf("case %s lists %0d clean samples, the strobe rules give %0d frames (%0d samples)",
                   case_name, n_clean, n_frames, exp_total));
endfunction

function automatic void check_sample(int k);
  int frame = k / 12;
  longint due = exp_start + frame_start[frame] + FIRST_OUT + 5 * (k % 12);
  logic [31:0] want = 0;
  logic [31:0] src = 32'hFFFF_FFFF;
  obs_cycle[k] = cyc;
  if (!exp_zero) begin
    if (k < n_clean) {src, want} = clean_mem[k];
    else fail($sformatf("no expected value for clean sample %0d", k));
  end
  if (cyc != due)
    fail($sformatf("clean sample %0d (frame %0d) in cycle %0d, due in cycle %0d", k, frame,
                   cyc - exp_start, due - exp_start));
  if ({clean_q, clean_i} !== want)
    fail($sformatf("clean sample %0d (frame %0d): I %h Q %h, expected I %h Q %h", k, frame, clean_i,
                   clean_q, want[15:0], want[31:16]));
  samples_checked++;
  if (!exp_zero && k < n_clean && due_mem[k] != due - exp_start)
    fail($sformatf("clean sample %0d: the strobe rules give cycle %0d, outcycle.hex %0d", k,
                   due - exp_start, due_mem[k]));
  if (src != 32'hFFFF_FFFF) begin
    int s = k - 52;             // clean sample 11 + k reconstructs receive sample k - 52
    int latency = int'(cyc - (exp_start + src));
    if (s < 0 || s / 12 >= n_frames || src != frame_start[s / 12] + 5 * (s % 12)) begin
      fail($sformatf("clean sample %0d: source cycle %0d is not the strobe of receive sample %0d",
                     k, src, s));
    end else if (stim_rx_valid(int'(src))) begin
      // Every receive sample that was taken leaves at the fixed latency. A
      // slot without rx_valid carries a zero sample and is held to its due
      // cycle alone.
      if (latency != LATENCY) fail($sformatf("clean sample %0d: latency %0d cycles", k, latency));
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      latency_count++;
    end
  end
endfunction

always @(posedge clk) begin
  if (rst_n && core_reset_edges > 0) core_release_cycle = cyc;
  core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  if (core_reset_edges == 1) exp_armed = 0;

  // Outputs are judged only once a reset has had eight edges to act.
  if (core_reset_edges >= 8) begin
    core_judged = 1;
    if (clean_valid || clean_i != 0 || clean_q != 0)
      fail($sformatf("clean port %b %h %h during core reset", clean_valid, clean_i, clean_q));
    hold_i = 0;
    hold_q = 0;
    seen_valid = 0;
    frame_pos = 0;
  end else if (core_judged && core_reset_edges == 0) begin
    if (clean_valid) begin
      if (seen_valid && frame_pos != 0 && cyc - last_valid != 5)
        fail($sformatf("clean_valid %0d cycles after the previous one within a frame", cyc - last_valid));
      if (seen_valid && frame_pos == 0 && cyc - last_valid < 5)
        fail($sformatf("clean_valid %0d cycles after the previous frame's last", cyc - last_valid));
      seen_valid = 1;
      last_valid = cyc;
      frame_pos = (frame_pos + 1) % 12;
      if (exp_armed && exp_index < exp_total) check_sample(exp_index++);
      else fail($sformatf("unexpected clean sample %h %h", clean_i, clean_q));
      hold_i = clean_i;
      hold_q = clean_q;
    end else if (clean_i != hold_i || clean_q != hold_q) begin
      fail($sformatf("clean port changed to %h %h without clean_valid", clean_i, clean_q));
      hold_i = clean_i;
      hold_q = clean_q;
    end
  end
  if (core_judged && scan_out != 0) fail($sformatf("scan_out %b with scan_en low", scan_out));
  cyc <= cyc + 1;
end

// STREAM TASKS

// Cycle by which every frame of the loaded stream has left the clean port.
function automatic longint stream_end_cycle();
  if (n_frames == 0) return stream_start + 5 * n_stim;
  return stream_start + frame_start[n_frames - 1] + FIRST_OUT + 55;
endfunction

task automatic start_stream(input longint at = 0);
  stream_stop = -1;
  stream_at = at;
  stream_request = 1;
  wait (stream_active && !stream_request);
endtask

task automatic wait_cycle(input longint target);
  while (cyc < target) @(posedge clk);
endtask

task automatic finish_stream();
  wait_cycle(stream_end_cycle() + 100);
  if (exp_index != exp_total)
    fail($sformatf("%0d of %0d clean samples seen", exp_index, exp_total));
  stream_active = 0;
endtask

// CONFIGURATION WRITES

// A line for frame m that changes its register must be performed after the
// take-up of frame m - 1 and complete before that of frame m. One that
// leaves the staged value as it is can go at any time after the register's
// previous change and before its next, so such lines fill idle time and
// leave the windows to the changing ones.
bit cfg_changes [CFG_MAX];
int cfg_after   [CFG_MAX];      // line that must be performed first, or -1

function automatic logic [31:0] config_value(logic [11:0] addr, logic [31:0] data);
  case (reg_kind(addr))
    REG_CTRL:  return data & 32'h3;
    REG_BAND_EN, REG_STEP: return data & 32'hFFFF;
    REG_DELAY: return (data[4:0] > 5'd28) ? 32'd28 : {27'd0, data[4:0]};
    default:   return data;
  endcase
endfunction

function automatic void plan_config();
  logic [31:0] staged [int];
  int last_change [int];
  for (int i = 0; i < n_cfg; i++) begin
    int addr = int'(cfg_mem[i][43:32]);
    logic [31:0] value = config_value(cfg_mem[i][43:32], cfg_mem[i][31:0]);
    reg_kind_t kind = reg_kind(cfg_mem[i][43:32]);
    bit known = staged.exists(addr);
    if (!known && kind inside {REG_CTRL, REG_BAND_EN, REG_STEP, REG_DELAY}) begin
      staged[addr] = kind == REG_BAND_EN ? 32'hFFFF : 32'd0;
      known = 1;
    end
    cfg_changes[i] = cfg_mem[i][63:48] == 0 || !known || kind == REG_ERRORS || staged[addr] != value;
    cfg_after[i] = last_change.exists(addr) ? last_change[addr] : -1;
    if (cfg_changes[i]) begin
      staged[addr] = value;
      last_change[addr] = i;
    end
  end
endfunction

int  landings = 0;
int  landing_min = 1 << 30;
int  landing_max = -1;
int  cfg_late = 0;
bit  cfg_done [CFG_MAX];

task automatic config_line(input int i);
  logic [31:0] rdata;
  bit err;
  apb_checked(1'b1, cfg_mem[i][43:32], cfg_mem[i][31:0], 4'hF, rdata, err);
  cfg_done[i] = 1;
endtask

// Lines that change nothing, while the next window is far enough away.
task automatic config_idle_lines(input longint deadline, input int stop_frame);
  for (int i = 0; i < n_cfg; i++) begin
    if (cfg_done[i] || cfg_changes[i] || int'(cfg_mem[i][63:48]) > stop_frame) continue;
    if (cfg_after[i] >= 0 && !cfg_done[cfg_after[i]]) continue;
    if (cyc + 11 * (apb_core_wait_max + 4) >= deadline) return;
    config_line(i);
  end
endtask

int  pairs = 0;

// The enable phase of the next access falls two pclk edges after this
// returns, at or after cycle target.
task automatic config_align(input longint target);
  @(negedge pclk);
  while (cyc + 21 < target) @(negedge pclk);
endtask

task automatic write_config(input bit before_stream, input int stop_frame = 1 << 30);
  if (before_stream) begin
    for (int i = 0; i < n_cfg; i++) begin
      cfg_done[i] = 0;
      if (cfg_mem[i][47:44] != 0) fail($sformatf("configuration line %0d: address %h", i, cfg_mem[i][47:32]));
      if (cfg_mem[i][63:48] == 0) config_line(i);
    end
    return;
  end
  for (int m = 1; m < n_frames && m <= stop_frame; m++) begin
    longint open_at = stream_start + frame_take_up(m - 1);
    longint close_at = stream_start + frame_take_up(m) - 1;
    int lines = 0;
    config_idle_lines(open_at - 22, stop_frame);

    for (int i = 0; i < n_cfg; i++) begin
      int edges;
      if (int'(cfg_mem[i][63:48]) != m || !cfg_changes[i]) continue;
      for (int j = 0; j < i; j++)
        if (!cfg_done[j] && cfg_mem[j][43:32] == cfg_mem[i][43:32]) config_line(j);
      // Later pclk edges of the window while the write still fits.
      edges = (int'(close_at - open_at) - 14 - 11 * apb_core_wait_max) / 11;
      if (edges < 0) edges = 0;
      config_align(open_at + 11 * (landings % (edges + 1)));
      config_line(i);
      lines++;
      landings++;
      if (apb_enable_cycle - open_at < landing_min) landing_min = int'(apb_enable_cycle - open_at);
      if (apb_enable_cycle - open_at > landing_max) landing_max = int'(apb_enable_cycle - open_at);
      if (apb_enable_cycle < open_at)
        fail($sformatf("configuration line %0d for frame %0d enabled in cycle %0d, before the take-up of frame %0d",
                       i, m, apb_enable_cycle - stream_start, m - 1));
      if (apb_done_cycle >= close_at)
        fail($sformatf("configuration line %0d for frame %0d completed in cycle %0d, after the take-up in cycle %0d",
                       i, m, apb_done_cycle - stream_start, close_at - stream_start));
    end

    // A long window, as in a resync pause, takes a write and its undoing:
    // the later write must win, and no take-up may fall between the two.
    if (lines == 0 && close_at - open_at >= 11 * (2 * apb_core_wait_max + 4) + 14) begin
      logic [11:0] addr = (pairs % 2) ? ADDR_CTRL : ADDR_STEP + 12'(4 * (m % 16));
      logic [31:0] keep = model_read(addr);
      logic [31:0] rdata;
      bit err;
      longint first_enable;
      config_align(open_at + 1);
      apb_checked(1'b1, addr, ~keep, 4'hF, rdata, err, 1);
      first_enable = apb_enable_cycle;
      apb_checked(1'b1, addr, keep, 4'hF, rdata, err);
      pairs++;
      if (first_enable < open_at || apb_done_cycle >= close_at)
        fail($sformatf("write pair in the window of frame %0d ran from cycle %0d to %0d, outside %0d to %0d",
                       m, first_enable - stream_start, apb_done_cycle - stream_start,
                       open_at - stream_start, close_at - stream_start));
    end
  end
  config_idle_lines(1 << 62, stop_frame);
  for (int i = 0; i < n_cfg; i++)
    if (!cfg_done[i] && int'(cfg_mem[i][63:48]) <= stop_frame) config_line(i);
endtask

// Weights, errors and the staged configuration after the stream.
task automatic check_final_state();
  logic [31:0] data;
  for (int w = 0; w < 128; w++) begin
    reg_read(ADDR_WEIGHT + 12'(4 * w), data);
    if (data !== weight_mem[w])
      fail($sformatf("WEIGHT %0d (band %0d, tap %0d, term %0d) reads %h, expected %h", w, w / 8,
                     (w / 2) % 4, w % 2, data, weight_mem[w]));
  end
  reg_expect(ADDR_ERRORS, error_mem[0], "after the stream");
  check_config_regs("after the stream");
endtask
