// Unit bench of the frame unit, APB slave, bridge and configuration registers.
module control_tb;

  // CLOCKS
  // Times are in ps. The pclk phase is drawn from the seed.
  localparam int CLK_HIGH = 470;
  localparam int CLK_LOW  = 471;
  localparam int PCLK_HALF = 5000;
  localparam int PCLK = 2 * PCLK_HALF;
  localparam int RESET_MIN = 4 * PCLK;

  logic clk  = 1'b0;
  logic pclk = 1'b0;
  int   seed = 1;
  int   pclk_phase;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    pclk_phase = $urandom_range(PCLK - 1, 1);
  end

  initial begin
    forever begin
      #CLK_LOW clk = 1'b1;
      #CLK_HIGH clk = 1'b0;
    end
  end

  initial begin
    #1;
    #pclk_phase;
    forever begin
      pclk = 1'b1;
      #PCLK_HALF pclk = 1'b0;
      #PCLK_HALF;
    end
  end

  // DEVICE
  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        ref_valid = 1'b0;
  logic [15:0] ref_i     = '0;
  logic [15:0] ref_q     = '0;
  logic        rx_valid  = 1'b0;
  logic [15:0] rx_i      = '0;
  logic [15:0] rx_q      = '0;
  logic        clean_valid;
  logic [15:0] clean_i;
  logic [15:0] clean_q;
  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [2:0]  pprot   = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in   = '0;
  logic [3:0]  scan_out;

  lubin_nlec #(.LANES(4)) dut (.*);

  // RESULTS
  int checks;
  int failures;
  int scenario_failures;
  int passed;
  int failed;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      scenario_failures++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endfunction

  function automatic void begin_scenario(string name);
    scenario_failures = 0;
    $display("%0t ps: %s", $time, name);
  endfunction

  function automatic void end_scenario(string name);
    if (scenario_failures == 0) begin
      passed++;
    end else begin
      failed++;
      $display("scenario %s: %0d failures", name, scenario_failures);
    end
  endfunction

  // SAMPLE STREAM
  // The stream runs on its own; the scenarios steer it through these variables.
  bit stream_on;
  int stream_phase;   // 0 is the strobe cycle
  int drop_rx;        // strobes to leave out
  int drop_ref;
  bit extra_rx;       // one extra pulse in cycle 2 of the next slot
  bit extra_ref;
  bit rx_stuck;       // rx_valid high in every cycle
  int pause;          // cycles without strobes, which shift the phase

  always @(negedge clk) begin
    rx_valid  = 1'b0;
    ref_valid = 1'b0;
    rx_i      = 16'($urandom);
    rx_q      = 16'($urandom);
    ref_i     = 16'($urandom);
    ref_q     = 16'($urandom);
    if (pause > 0) begin
      pause--;
    end else if (stream_on) begin
      if (stream_phase == 0) begin
        rx_valid  = drop_rx == 0;
        ref_valid = drop_ref == 0;
        if (drop_rx > 0) drop_rx--;
        if (drop_ref > 0) drop_ref--;
      end else if (stream_phase == 2) begin
        rx_valid  = extra_rx;
        ref_valid = extra_ref;
        extra_rx  = 1'b0;
        extra_ref = 1'b0;
      end
      stream_phase = (stream_phase + 1) % 5;
    end
    if (rx_stuck) rx_valid = 1'b1;
  end

  // SEQUENCER MODEL
  // A cycle-level model of the strobe rules on absolute cycle numbers. Edge c
  // samples the ports; the expectations hold for the cycle after it.
  localparam logic [4:0] RX_MISSING  = 5'b00001;
  localparam logic [4:0] RX_EXTRA    = 5'b00010;
  localparam logic [4:0] REF_MISSING = 5'b00100;
  localparam logic [4:0] REF_EXTRA   = 5'b01000;
  localparam logic [4:0] RESYNC      = 5'b10000;

  longint     cycle;
  int         m_active;         // edges since the core reset ended
  bit         m_running;
  longint     m_strobe;
  longint     m_accept_from;
  longint     m_halt_at;
  int         m_slot;
  bit         m_heard;
  int         m_silent;         // frames in a row with no rx_valid at a strobe
  int         m_sample;         // sample number, carried across a resync
  bit         e_smp_valid;
  int         e_smp_index;
  logic [15:0] e_rx_i, e_rx_q, e_ref_i, e_ref_q;
  bit         e_tick;
  logic [4:0] e_events;
  logic [4:0] e_events_last;
  logic [4:0] e_events_older;
  logic [4:0] m_errors;
  bit         e_clean[longint];
  longint     sample_cycle[int];
  bit         sample_taken[int];
  int         frame_first[longint];
  int         coincidences;
  int         plain_clears;
  int         latency_min;
  int         latency_max;
  int         frames_seen;
  int         resyncs_seen;
  int         core_reset_count;
  bit         core_in_reset;

  always @(posedge clk) begin
    logic [4:0] clear;
    cycle++;
    e_smp_valid    = 1'b0;
    e_tick         = 1'b0;
    e_events_older = e_events_last;
    e_events_last  = e_events;
    e_events       = '0;

    // ERRORS register: clears of the previous cycle, events of two edges back
    clear = dut.u_config.errors_write ? dut.u_config.cfg_wdata[4:0] : 5'd0;
    for (int b = 0; b < 5; b++) begin
      if (clear[b] & e_events_older[b]) coincidences++;
      if (clear[b] & !e_events_older[b] & m_errors[b]) plain_clears++;
    end

    if (!dut.rst_n_clk && !core_in_reset) core_reset_count++;
    core_in_reset = !dut.rst_n_clk;
    if (!dut.rst_n_clk) begin
      m_active      = 0;
      m_running     = 1'b0;
      m_accept_from = 0;
      m_halt_at     = -1;
      m_silent      = 0;
      m_sample      = 0;
      m_errors      = '0;
      e_events_last = '0;
      e_clean.delete();
    end else begin
      m_errors = (m_errors & ~clear) | e_events_older;
      if (m_active < 1000000) m_active++;
      sequencer_step();
    end
  end

  task automatic sequencer_step();
    bit rv;
    bit fv;
    rv = rx_valid;
    fv = ref_valid;
    if (m_running && m_halt_at >= 0 && cycle >= m_halt_at) begin
      m_running     = 1'b0;
      m_accept_from = m_halt_at;
      m_halt_at     = -1;
    end
    if (!m_running) begin
      if (m_active >= 256 && cycle >= m_accept_from && rv) begin
        m_running = 1'b1;
        m_strobe  = cycle;
        m_slot    = 0;
      end else begin
        return;
      end
    end
    if (cycle != m_strobe || m_halt_at >= 0) begin
      if (rv) e_events |= RX_EXTRA;
      if (fv) e_events |= REF_EXTRA;
      return;
    end
    if (!rv) e_events |= RX_MISSING;
    if (!fv) e_events |= REF_MISSING;
    e_smp_valid = 1'b1;
    e_smp_index = m_slot;
    e_rx_i      = rv ? rx_i : 16'd0;
    e_rx_q      = rv ? rx_q : 16'd0;
    e_ref_i     = fv ? ref_i : 16'd0;
    e_ref_q     = fv ? ref_q : 16'd0;
    if (m_slot == 0) m_heard = 1'b0;
    if (rv) m_heard = 1'b1;
    sample_cycle[m_sample] = cycle - 1;
    sample_taken[m_sample] = rv;
    m_sample++;
    if (m_slot == 11) begin
      e_tick = 1'b1;
      frames_seen++;
      // clean sample N_m + n leaves in T_m + 145 + 5n
      for (int n = 0; n < 12; n++) begin
        e_clean[cycle + 144 + 5 * n] = 1'b1;
        frame_first[cycle + 144 + 5 * n] = m_sample - 1 + n;
      end
      // the fifth frame in a row without rx_valid stops the sequencer
      m_silent = m_heard ? 0 : m_silent + 1;
      if (m_silent == 5) begin
        e_events |= RESYNC;
        m_halt_at = cycle + 5;
        m_silent  = 0;
        resyncs_seen++;
      end
      m_slot = 0;
    end else begin
      m_slot++;
    end
    m_strobe += 5;
  endtask

  // FRAME UNIT CHECKS
  bit          last_out_valid;
  logic [15:0] last_out_i, last_out_q;
  logic [15:0] e_clean_i = '0;
  logic [15:0] e_clean_q = '0;
  bit          last_rst_n;

  always @(negedge clk) begin
    if (cycle > 4) begin
      check(dut.u_frame.smp_valid == e_smp_valid, $sformatf("smp_valid %0d, expected %0d", dut.u_frame.smp_valid, e_smp_valid));
      if (e_smp_valid & dut.u_frame.smp_valid) begin
        check(dut.u_frame.smp_index == 4'(e_smp_index), $sformatf("smp_index %0d, expected %0d", dut.u_frame.smp_index, e_smp_index));
        check({dut.u_frame.smp_rx_i, dut.u_frame.smp_rx_q} == {e_rx_i, e_rx_q}, "receive sample");
        check({dut.u_frame.smp_ref_i, dut.u_frame.smp_ref_q} == {e_ref_i, e_ref_q}, "reference sample");
      end
      check(dut.u_frame.frame_tick == e_tick, $sformatf("frame_tick %0d, expected %0d", dut.u_frame.frame_tick, e_tick));
      check({dut.u_frame.resync, dut.u_frame.ref_extra, dut.u_frame.ref_missing, dut.u_frame.rx_extra, dut.u_frame.rx_missing}
            == e_events_last, $sformatf("error pulses %b, expected %b",
            {dut.u_frame.resync, dut.u_frame.ref_extra, dut.u_frame.ref_missing, dut.u_frame.rx_extra, dut.u_frame.rx_missing},
            e_events_last));
      check(dut.u_config.errors == m_errors, $sformatf("ERRORS flags %b, expected %b", dut.u_config.errors, m_errors));

      // sweep and core_ready
      check(dut.u_frame.sweep == (dut.rst_n_clk && m_active < 256), $sformatf("sweep %0d at %0d", dut.u_frame.sweep, m_active));
      if (dut.u_frame.sweep) begin
        check(dut.u_frame.sweep_addr == 8'(m_active), "sweep_addr");
      end
      check(dut.u_frame.core_ready == (m_active >= 256), "core_ready");

      // output registers and the fixed latency
      if (!last_rst_n) begin
        e_clean_i = '0;
        e_clean_q = '0;
      end
      check(clean_valid == e_clean.exists(cycle), $sformatf("clean_valid %0d, expected %0d", clean_valid, e_clean.exists(cycle)));
      check(clean_valid == last_out_valid, "clean_valid follows out_valid");
      if (last_out_valid) begin
        e_clean_i = last_out_i;
        e_clean_q = last_out_q;
      end
      check({clean_i, clean_q} == {e_clean_i, e_clean_q}, "clean_i and clean_q change only with clean_valid");
      if (clean_valid && e_clean.exists(cycle) && frame_first[cycle] >= 63) begin
        int source;
        source = frame_first[cycle] - 63;
        // every receive sample taken with rx_valid leaves at the fixed latency
        if (sample_taken.exists(source) && sample_taken[source]) begin
          int latency;
          latency = int'(cycle - sample_cycle[source]);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          check(latency == 460, $sformatf("latency %0d", latency));
        end
      end
      if (e_clean.exists(cycle)) e_clean.delete(cycle);
    end
    last_rst_n     = dut.rst_n_clk;
    last_out_valid = dut.u_synthesis.out_valid & dut.rst_n_clk;
    last_out_i     = dut.u_synthesis.out_i;
    last_out_q     = dut.u_synthesis.out_q;
  end

  // TAKE-UP CHECK
  // The active set changes only after take_up, to the staged values of that cycle.
  typedef logic [2 + 16 + 256 + 80 - 1:0] config_set;
  config_set e_active;
  int        take_ups;

  function automatic config_set staged_set();
    return {dut.u_config.ctrl_staged, dut.u_config.band_en_staged, dut.u_config.step_staged, dut.u_config.delay_staged};
  endfunction

  function automatic config_set active_set();
    return {dut.u_config.cancel_en, dut.u_config.adapt_en, dut.u_config.band_en, dut.u_config.step, dut.u_config.delay};
  endfunction

  always @(posedge clk) begin
    if (!dut.rst_n_clk) begin
      e_active = {2'b00, 16'hFFFF, 256'd0, 80'd0};
    end else if (dut.take_up) begin
      e_active = staged_set();
      take_ups++;
    end
  end

  always @(negedge clk) begin
    if (cycle > 4) begin
      check(active_set() == e_active, "active configuration");
    end
  end

  // APB CHECKS
  // A master in reset drops its access at once, while the slave follows
  // presetn two edges later through its synchronizer.
  bit apb_in_reset;
  int edges_since_presetn;

  int apb_edges;

  always @(posedge pclk) begin
    if (apb_edges < 3) begin
      apb_edges++;
    end else if (pready) begin
      check(!apb_in_reset, "pready during the APB reset");
      check((psel && penable) || !presetn || edges_since_presetn < 3, "pready outside an access phase");
      if (pslverr || pwrite) check(prdata == 32'd0, "prdata on an error or a write");
    end else begin
      check(prdata == 32'd0 && !pslverr, "prdata or pslverr outside the completing cycle");
    end
    apb_in_reset = !dut.presetn_pclk;
    if (!presetn) edges_since_presetn = 0;
    else if (edges_since_presetn < 100) edges_since_presetn++;
  end

  always @(negedge clk) begin
    check(scan_out == 4'd0, "scan_out");
  end

  // APB MASTER
  // An access starts at the next pclk edge, or at once when the last one kept
  // psel. It is dropped when presetn falls, as a master in reset would.
  bit keep_select;
  bit last_kept;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                     output logic [31:0] read_data, output bit error, output int waits);
    if (!last_kept) begin
      @(posedge pclk);
      #1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = strobes;
    pprot   = 3'($urandom);
    waits     = 0;
    read_data = '0;
    error     = 1'b0;
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #1;
      penable = 1'b1;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn || pready) break;
        waits++;
        if (waits > 200) begin
          check(1'b0, $sformatf("access to 0x%03h hangs", address));
          break;
        end
      end
    end
    if (!presetn) begin
      psel      = 1'b0;
      penable   = 1'b0;
      last_kept = 1'b0;
      return;
    end
    read_data = prdata;
    error     = pslverr;
    #1;
    penable = 1'b0;
    if (!keep_select) psel = 1'b0;
    last_kept = keep_select;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error, output int waits);
    apb(1'b0, address, 32'($urandom), 4'($urandom), read_data, error, waits);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error, output int waits);
    logic [31:0] ignored;
    apb(1'b1, address, data, 4'b1111, ignored, error, waits);
  endtask

  int core_waits_min = 1000;
  int core_waits_max = 0;

  function automatic void count_waits(input logic [11:0] address, input bit error, input int waits);
    if (!error && address >= 12'h010) begin  // core registers
      if (waits < core_waits_min) core_waits_min = waits;
      if (waits > core_waits_max) core_waits_max = waits;
    end
  endfunction

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    apb_read(address, value, error, waits);
    count_waits(address, error, waits);
    check(!error && value == expected, $sformatf("%s: read 0x%03h gave %08h (error %0d), expected %08h",
          what, address, value, error, expected));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input string what);
    bit error;
    int waits;
    apb_write(address, data, error, waits);
    count_waits(address, error, waits);
    check(!error, $sformatf("%s: write 0x%03h refused", what, address));
  endtask

  task automatic expect_refused(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes, input string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    apb(write, address, data, strobes, value, error, waits);
    check(error && value == 0 && waits == 0, $sformatf("%s: 0x%03h gave error %0d, data %08h after %0d waits",
          what, address, error, value, waits));
  endtask

  // REGISTER MAP
  localparam logic [11:0] ID      = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] CTRL    = 12'h010;
  localparam logic [11:0] BAND_EN = 12'h014;
  localparam logic [11:0] ERRORS  = 12'h018;

  function automatic logic [11:0] step_address(int band);
    return 12'h040 + 12'(4 * band);
  endfunction

  function automatic logic [11:0] delay_address(int band);
    return 12'h080 + 12'(4 * band);
  endfunction

  function automatic logic [11:0] weight_address(int band, int tap, int term);
    return 12'h400 + 12'(4 * (8 * band + 2 * tap + term));
  endfunction

  // The stand-in kernel answers with a pattern of the address. The real one,
  // with +real_kernel, holds zero weights wherever this bench reads them,
  // because adaptation is off from the last core reset on.
  bit real_kernel;

  initial real_kernel = $test$plusargs("real_kernel");

  function automatic logic [31:0] weight_word(int band, int tap, int term);
    if (tap == 3 || real_kernel) return 32'h0;
    return {8'h5A, 4'h0, 4'(band), 6'h00, 2'(tap), 7'h00, 1'(term)};
  endfunction

  // Staged values as the bench wrote them
  logic [1:0]  shadow_ctrl;
  logic [15:0] shadow_band_en;
  logic [15:0] shadow_step[16];
  logic [4:0]  shadow_delay[16];

  function automatic void shadow_reset();
    shadow_ctrl    = '0;
    shadow_band_en = 16'hFFFF;
    for (int b = 0; b < 16; b++) begin
      shadow_step[b]  = '0;
      shadow_delay[b] = '0;
    end
  endfunction

  task automatic expect_registers(input string what);
    expect_read(CTRL, {30'd0, shadow_ctrl}, what);
    expect_read(BAND_EN, {16'd0, shadow_band_en}, what);
    for (int b = 0; b < 16; b++) begin
      expect_read(step_address(b), {16'd0, shadow_step[b]}, what);
      expect_read(delay_address(b), {27'd0, shadow_delay[b]}, what);
    end
  endtask

  // RESETS AND WAITS
  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic wait_core_ready();
    int limit;
    limit = 0;
    while (!dut.u_apb.core_ready_seen) begin
      @(posedge pclk);
      limit++;
      if (limit > 100) begin
        check(1'b0, "core_ready never reached the APB side");
        return;
      end
    end
  endtask

  // Waits for the first pclk cycle in which STATUS reads one and starts an
  // access there, which must be served.
  task automatic first_access_after_sweep(input string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    int          limit;
    limit = 0;
    @(posedge pclk);
    #1;
    while (!dut.u_apb.core_ready_seen && limit < 100) begin
      @(posedge pclk);
      #1;
      limit++;
    end
    last_kept = 1'b1;
    apb_read(CTRL, value, error, waits);
    check(!error && value == {30'd0, shadow_ctrl}, $sformatf("%s: first access after the sweep gave %08h, error %0d", what, value, error));
  endtask

  // Starts an access in the first pclk cycle after presetn rises.
  task automatic release_presetn_and_access(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit          error;
    int          waits;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge pclk);
    #1;
    last_kept = 1'b1;
    apb_read(address, value, error, waits);
    check(!error && value == expected && waits > 0, $sformatf("%s: access after presetn gave %08h, error %0d, %0d waits",
          what, value, error, waits));
  endtask

  // SCENARIOS
  task automatic power_up();
    logic [31:0] value;
    bit          error;
    int          waits;
    begin_scenario("both resets at minimum length, accesses in the first cycles after");
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN + 1000);
    check(!pready, "pready during reset");
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    release_presetn_and_access(ID, 32'h4C4E4543, "ID after both resets");
    apb_read(STATUS, value, error, waits);
    check(!error && value == 0 && waits == 0, "STATUS during the sweep");
    expect_refused(1'b0, CTRL, 0, 4'hF, "CTRL read during the sweep");
    expect_refused(1'b1, step_address(3), 32'h1234, 4'hF, "STEP write during the sweep");
    expect_refused(1'b0, weight_address(1, 1, 0), 0, 4'hF, "WEIGHT read during the sweep");
    shadow_reset();
    first_access_after_sweep("power-up");
    expect_read(STATUS, 32'd1, "STATUS after the sweep");
    end_scenario("power-up");
  endtask

  task automatic reset_values();
    expect_read(ID, 32'h4C4E4543, "ID");
    expect_read(STATUS, 32'd1, "STATUS");
    expect_read(ERRORS, 32'd0, "ERRORS");
    expect_registers("reset value");
  endtask

  task automatic read_write();
    logic [31:0] data;
    begin_scenario("register read and write");
    for (int pass = 0; pass < 3; pass++) begin
      data = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
      expect_write(CTRL, data, "CTRL");
      shadow_ctrl = data[1:0];
      data = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
      expect_write(BAND_EN, data, "BAND_EN");
      shadow_band_en = data[15:0];
      for (int b = 0; b < 16; b++) begin
        data = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
        expect_write(step_address(b), data, "STEP");
        shadow_step[b] = data[15:0];
      end
      expect_registers("read back");
    end

    // DELAY takes 0 to 28, and larger fields are stored as 28
    for (int value = 0; value < 32; value++) begin
      data = {27'($urandom), 5'(value)};
      expect_write(delay_address(value % 16), data, "DELAY");
      shadow_delay[value % 16] = (value > 28) ? 5'd28 : 5'(value);
      expect_read(delay_address(value % 16), {27'd0, shadow_delay[value % 16]}, "DELAY clamp");
    end

    // back-to-back accesses, psel kept high between them
    keep_select = 1'b1;
    for (int b = 0; b < 16; b++) begin
      data = $urandom;
      expect_write(step_address(b), data, "STEP back to back");
      shadow_step[b] = data[15:0];
      expect_read(ID, 32'h4C4E4543, "ID back to back");
    end
    keep_select = 1'b0;
    expect_registers("after back-to-back accesses");

    for (int b = 0; b < 16; b++) begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 2; t++) begin
          expect_read(weight_address(b, k, t), weight_word(b, k, t), "WEIGHT");
        end
      end
    end
    end_scenario("read and write");
  endtask

  task automatic error_responses();
    logic [11:0] unmapped[$];
    logic [11:0] misaligned[$];
    begin_scenario("error responses");
    unmapped = '{12'h008, 12'h00C, 12'h01C, 12'h020, 12'h03C, 12'h0C0, 12'h0FC, 12'h100, 12'h3FC,
                 12'h600, 12'h7FC, 12'h800, 12'hC00, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h006, 12'h011, 12'h016, 12'h043, 12'h081, 12'h402, 12'h5FF};
    foreach (unmapped[j]) begin
      expect_refused(1'b0, unmapped[j], 0, 4'hF, "unmapped read");
      expect_refused(1'b1, unmapped[j], $urandom, 4'hF, "unmapped write");
    end
    foreach (misaligned[j]) begin
      expect_refused(1'b0, misaligned[j], 0, 4'hF, "misaligned read");
      expect_refused(1'b1, misaligned[j], $urandom, 4'hF, "misaligned write");
    end
    expect_refused(1'b1, ID, $urandom, 4'hF, "write to ID");
    expect_refused(1'b1, STATUS, $urandom, 4'hF, "write to STATUS");
    expect_refused(1'b1, weight_address(5, 2, 1), $urandom, 4'hF, "write to WEIGHT");
    expect_refused(1'b1, weight_address(15, 3, 0), $urandom, 4'hF, "write to WEIGHT");
    for (int s = 0; s < 15; s++) begin
      expect_refused(1'b1, CTRL, 32'h3, 4'(s), "sub-word write to CTRL");
      expect_refused(1'b1, step_address(s), 32'hBEEF, 4'(s), "sub-word write to STEP");
      expect_refused(1'b1, delay_address(s), 32'h7, 4'(s), "sub-word write to DELAY");
      expect_refused(1'b1, ERRORS, 32'h1F, 4'(s), "sub-word write to ERRORS");
    end
    expect_registers("after refused accesses");
    end_scenario("error responses");
  endtask

  task automatic strobe_rules();
    logic [31:0] value;
    bit          error;
    int          waits;
    begin_scenario("strobe rules");
    // the stream runs through the sweep; nothing is taken or flagged before its end
    check(m_running, "sequencer running");
    expect_read(ERRORS, 32'd0, "no error bit for strobes in the sweep");
    clk_cycles(300);

    drop_rx = 1;
    clk_cycles(40);
    expect_read(ERRORS, {27'd0, RX_MISSING}, "rx_missing");
    expect_write(ERRORS, {27'd0, RX_MISSING}, "clear rx_missing");
    expect_read(ERRORS, 32'd0, "rx_missing cleared");

    drop_ref = 1;
    clk_cycles(40);
    expect_read(ERRORS, {27'd0, REF_MISSING}, "ref_missing");
    expect_write(ERRORS, 32'hFFFF_FFE0, "writing zeros clears nothing");
    expect_read(ERRORS, {27'd0, REF_MISSING}, "ref_missing kept");
    expect_write(ERRORS, {27'd0, REF_MISSING}, "clear ref_missing");

    extra_rx = 1'b1;
    clk_cycles(40);
    expect_read(ERRORS, {27'd0, RX_EXTRA}, "rx_extra");
    extra_ref = 1'b1;
    clk_cycles(40);
    expect_read(ERRORS, {27'd0, RX_EXTRA | REF_EXTRA}, "ref_extra");
    expect_write(ERRORS, {27'd0, RX_EXTRA}, "clear rx_extra");
    expect_read(ERRORS, {27'd0, REF_EXTRA}, "ref_extra kept");
    expect_write(ERRORS, 32'h1F, "clear all");

    drop_rx  = 3;
    drop_ref = 2;
    clk_cycles(100);
    expect_read(ERRORS, {27'd0, RX_MISSING | REF_MISSING}, "several missing strobes");
    expect_write(ERRORS, 32'h1F, "clear all");
    expect_read(ERRORS, 32'd0, "all cleared");
    check(resyncs_seen == 0, "a few missing strobes keep the phase");
    end_scenario("strobe rules");
  endtask

  task automatic resync_rule();
    int resyncs_before;
    int relock_max;
    longint start;
    begin_scenario("resync");
    relock_max = 0;
    for (int p = 0; p < 5; p++) begin
      // a pause of more than six frames stops the sequencer after five silent frames
      resyncs_before = resyncs_seen;
      pause  = 400 + p;
      clk_cycles(410 + p + 200);
      check(resyncs_seen == resyncs_before + 1, $sformatf("one resync for a pause that shifts the phase by %0d", p));
      expect_read(ERRORS, {27'd0, RESYNC | RX_MISSING | REF_MISSING}, "resync after a pause");
      expect_write(ERRORS, 32'h1F, "clear all");
    end
    for (int jump = 1; jump < 5; jump++) begin
      for (int offset = 0; offset < 60; offset += 7) begin
        // a phase jump without a pause relocks within six frames and two slots
        clk_cycles(offset);
        resyncs_before = resyncs_seen;
        start  = cycle;
        pause  = jump;
        while (resyncs_seen == resyncs_before && cycle < start + 6 * 60 + 60) @(posedge clk);
        check(resyncs_seen == resyncs_before + 1, $sformatf("resync for a phase jump of %0d", jump));
        while (!(m_running && m_halt_at < 0) && cycle < start + 6 * 60 + 160) @(posedge clk);
        if (cycle - start > relock_max) relock_max = int'(cycle - start);
        check(cycle - start <= 6 * 60 + 10, $sformatf("relocked %0d cycles after a phase jump", cycle - start));
      end
    end
    $display("  relocked at most %0d cycles after a phase jump", relock_max);
    expect_read(ERRORS, 32'h1F, "resync after phase jumps");
    expect_write(ERRORS, 32'h1F, "clear all");
    end_scenario("resync");
  endtask

  task automatic clear_against_events();
    int before_coincidences;
    int before_clears;
    begin_scenario("clear and event in one cycle");
    before_coincidences = coincidences;
    before_clears       = plain_clears;
    rx_stuck = 1'b1;
    for (int j = 0; j < 40; j++) begin
      expect_write(ERRORS, {27'd0, RX_EXTRA}, "clear rx_extra");
    end
    rx_stuck = 1'b0;
    clk_cycles(200);
    expect_write(ERRORS, 32'h1F, "clear all");
    check(coincidences > before_coincidences, "a clear met an event");
    $display("  clears that met an event: %0d, clears alone: %0d",
             coincidences - before_coincidences, plain_clears - before_clears);
    end_scenario("clear and event");
  endtask

  task automatic take_up_points();
    logic [31:0] data;
    int          take_ups_before;
    begin_scenario("configuration take-up");
    take_ups_before = take_ups;
    for (int j = 0; j < 24; j++) begin
      data = $urandom;
      expect_write(step_address(j % 16), data, "STEP during lane passes");
      shadow_step[j % 16] = data[15:0];
      data = $urandom;
      expect_write(CTRL, data, "CTRL during lane passes");
      shadow_ctrl = data[1:0];
      expect_write(delay_address(j % 16), data, "DELAY during lane passes");
      shadow_delay[j % 16] = (data[4:0] > 28) ? 5'd28 : data[4:0];
      data = $urandom;
      expect_write(BAND_EN, data, "BAND_EN during lane passes");
      shadow_band_en = data[15:0];
    end
    clk_cycles(130);
    check(take_ups > take_ups_before + 3, "take-up pulses");
    check(e_active == staged_set(), "active set equals the staged set after a take-up");
    end_scenario("configuration take-up");
  endtask

  // rst_n falls k core cycles after the setup phase of a core access
  task automatic core_reset_in_transfer(int k, inout int errors_seen, inout int completions_seen);
    logic [31:0] value;
    logic [31:0] old_value;
    bit          error;
    int          waits;
    int          band;
    int          kind;
    band = k % 16;
    kind = k % 3;
    old_value = {16'd0, 16'($urandom)};
    expect_write(step_address(band), old_value, "set up");
    shadow_step[band] = old_value[15:0];
    fork
      begin
        if (kind == 0) apb(1'b1, step_address(band), $urandom, 4'hF, value, error, waits);
        else if (kind == 1) apb_read(step_address(band), value, error, waits);
        else apb_read(weight_address(band, k % 4, k % 2), value, error, waits);
      end
      begin
        @(posedge pclk);
        #(2 + k * (CLK_HIGH + CLK_LOW));
        rst_n = 1'b0;
        #RESET_MIN;
        rst_n = 1'b1;
      end
    join
    if (error) begin
      errors_seen++;
    end else begin
      completions_seen++;
      if (kind == 1) check(value == old_value, $sformatf("read of STEP completed under rst_n with %08h", value));
      if (kind == 2) check(value == weight_word(band, k % 4, k % 2), "read of WEIGHT completed under rst_n");
    end
    shadow_reset();
    // the first access after rst_n rises is served by the APB side, refused by the core
    expect_read(ID, 32'h4C4E4543, "ID after rst_n");
    expect_refused(1'b0, step_address(band), 0, 4'hF, "STEP read in the sweep after rst_n");
    first_access_after_sweep("after rst_n");
    expect_read(step_address(band), 32'd0, "STEP reset by rst_n");
  endtask

  task automatic core_resets();
    int errors_seen;
    int completions_seen;
    logic [31:0] value;
    bit          error;
    int          waits;
    begin_scenario("rst_n in each cycle of a bridge transfer");
    errors_seen      = 0;
    completions_seen = 0;
    for (int k = 0; k < 84; k++) begin
      core_reset_in_transfer(k, errors_seen, completions_seen);
    end
    $display("  accesses ended by pslverr: %0d, completed: %0d", errors_seen, completions_seen);
    check(errors_seen > 0 && completions_seen > 0, "rst_n both before and after the core answered");

    // rst_n alone: the APB side stays up throughout
    expect_write(CTRL, 32'h3, "CTRL");
    shadow_ctrl = 2'b11;
    @(posedge pclk);
    #3;
    rst_n = 1'b0;
    pclk_cycles(3);
    #1;
    apb_read(STATUS, value, error, waits);
    check(!error && value == 0 && waits == 0, "STATUS during rst_n");
    expect_read(ID, 32'h4C4E4543, "ID during rst_n");
    expect_refused(1'b0, CTRL, 0, 4'hF, "CTRL during rst_n");
    check(clean_i == 0 && clean_q == 0 && !clean_valid, "clean outputs in reset");
    rst_n = 1'b1;
    shadow_reset();
    first_access_after_sweep("rst_n alone");
    expect_registers("after rst_n alone");
    end_scenario("core resets");
  endtask

  // presetn falls k core cycles after the setup phase of a core access
  task automatic apb_reset_in_transfer(int k, inout int performed, inout int dropped);
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          error;
    int          waits;
    int          band;
    int          frames_before;
    band      = k % 16;
    old_value = {16'd0, 16'($urandom)};
    new_value = {16'd0, ~old_value[15:0]};
    expect_write(step_address(band), old_value, "set up");
    fork
      begin
        if (k % 2 == 0) apb(1'b1, step_address(band), new_value, 4'hF, value, error, waits);
        else apb_read(weight_address(band, k % 4, 1), value, error, waits);
      end
      begin
        @(posedge pclk);
        #(2 + k * (CLK_HIGH + CLK_LOW));
        presetn = 1'b0;
      end
    join
    frames_before = frames_seen;
    #RESET_MIN;
    if (k % 4 == 0) begin
      release_presetn_and_access(ID, 32'h4C4E4543, "ID in the first cycle after presetn");
    end else begin
      release_presetn_and_access(CTRL, {30'd0, shadow_ctrl}, "CTRL in the first cycle after presetn");
    end
    check(frames_seen > frames_before, "frames go on through presetn");
    if (k % 2 == 0) begin
      apb_read(step_address(band), value, error, waits);
      check(!error && (value == old_value || value == new_value), $sformatf("STEP after presetn reads %08h", value));
      if (value == new_value) performed++;
      else dropped++;
      shadow_step[band] = value[15:0];
    end else begin
      shadow_step[band] = old_value[15:0];
    end
  endtask

  task automatic apb_resets();
    int performed;
    int dropped;
    int core_resets_before;
    begin_scenario("presetn alone, in each cycle of a bridge transfer");
    performed = 0;
    dropped   = 0;
    core_resets_before = core_reset_count;
    for (int k = 0; k < 84; k++) begin
      apb_reset_in_transfer(k, performed, dropped);
    end
    $display("  writes performed before presetn: %0d, dropped: %0d", performed, dropped);
    check(performed > 0 && dropped > 0, "presetn both before and after the core performed a write");
    check(core_reset_count == core_resets_before, "no core reset through presetn");

    // presetn while idle keeps the configuration and the error flags
    drop_rx = 1;
    clk_cycles(20);
    @(posedge pclk);
    #7;
    presetn = 1'b0;
    #RESET_MIN;
    release_presetn_and_access(STATUS, 32'd1, "STATUS in the first cycle after presetn");
    expect_read(ERRORS, {27'd0, RX_MISSING}, "ERRORS kept through presetn");
    expect_write(ERRORS, 32'h1F, "clear all");
    expect_registers("configuration kept through presetn");
    end_scenario("APB resets");
  endtask

  task automatic both_resets_again();
    begin_scenario("both resets together at minimum length, mid-stream");
    expect_write(CTRL, 32'h2, "CTRL");
    @(posedge clk);
    #5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #RESET_MIN;
    rst_n = 1'b1;
    shadow_reset();
    release_presetn_and_access(ID, 32'h4C4E4543, "ID in the first cycle after both resets");
    expect_refused(1'b0, ERRORS, 0, 4'hF, "ERRORS in the sweep");
    first_access_after_sweep("after both resets");
    clk_cycles(400);
    reset_values();
    end_scenario("both resets");
  endtask

  // MAIN
  initial begin
    int result_waits;
    latency_min = 1 << 30;
    latency_max = 0;
    last_kept   = 1'b0;
    keep_select = 1'b0;
    stream_on   = 1'b0;

    power_up();
    begin_scenario("reset values");
    reset_values();
    end_scenario("reset values");
    read_write();
    error_responses();

    // the stream starts during a sweep
    stream_on = 1'b1;
    @(posedge pclk);
    rst_n = 1'b0;
    #RESET_MIN;
    rst_n = 1'b1;
    shadow_reset();
    first_access_after_sweep("stream in the sweep");
    strobe_rules();
    resync_rule();
    clear_against_events();
    take_up_points();
    core_resets();
    apb_resets();
    both_resets_again();

    clk_cycles(300);
    $display("frames %0d, resyncs %0d, take-ups %0d, latency %0d to %0d cycles", frames_seen, resyncs_seen,
             take_ups, latency_min, latency_max);
    check(latency_min == 460 && latency_max == 460, "latency measured");
    $display("core accesses took %0d to %0d pclk wait states", core_waits_min, core_waits_max);
    $display("%0d checks, %0d failures", checks, failures);
    $display("control: %0d passed, %0d failed", passed, failed);
    if (failures > 0) begin
      $error("control unit bench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #400_000_000;
    $error("watchdog: the bench did not finish");
    $finish;
  end

endmodule
