// Slot scheduler of the kernel: frame lead-in, band group contexts and the commands of every cycle.
module lubin_sched
  import lubin_kernel_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_tick,
  output logic             take_up,
  input  logic             adapt_en,
  input  logic             cancel_en,
  input  logic [15:0]      band_en,
  input  logic [15:0][4:0] delay,
  output logic [4:0]       write_frame,
  output logic             load_valid,
  output logic [3:0]       load_band,
  output logic [1:0]       load_slot,
  output logic [4:0]       load_position,
  output logic             weight_read_valid,
  output logic             weight_read_bank,
  output logic [4:0]       weight_read_address,  // {band[3:1], tap}
  output logic [1:0]       op_valid,             // per lane pair
  output logic [1:0]       op_update,
  output logic [1:0][2:0]  op_entry,
  output logic [1:0][2:0]  op_store,
  output logic             acc_valid,
  output logic             acc_last,
  output logic             acc_pair,
  output logic [3:0]       acc_band,
  output logic             acc_cancel,
  output logic             d_valid,
  output logic             d_parity,
  output logic [3:0]       d_band,
  output logic             capture_valid,
  output logic [3:0]       capture_band,
  output logic             wb_valid,
  output logic             wb_bank,
  output logic [4:0]       wb_address,
  output logic             wb_pair
);

  // Band-relative cycles of the commands; a command decoded at context count n
  // is registered and acts in band cycle n - offset.
  localparam logic [4:0] AT_LOAD    = 5'd0;
  localparam logic [4:0] AT_WEIGHT  = 5'd1;
  localparam logic [4:0] AT_FILTER  = 5'd2;
  localparam logic [4:0] AT_CAPTURE = 5'd2;
  localparam logic [4:0] AT_ACC     = 5'd5;
  localparam logic [4:0] AT_D       = 5'd6;
  localparam logic [4:0] AT_UPDATE  = 5'd9;
  localparam logic [4:0] AT_WB      = 5'd13;

  localparam logic [5:0] LEAD_GO    = 6'd45;  // frame_tick + 45 is L - 2
  localparam logic [4:0] COUNT_NEXT = 5'd14;  // next group starts one count before 15
  localparam logic [4:0] COUNT_LAST = 5'd26;  // last write-back of the group's fourth band

  typedef struct packed {
    logic       valid;
    logic [3:0] band;
    logic [1:0] slot;
  } event_t;

  // FRAME NUMBER AND LEAD-IN
  logic [4:0] frame_number;
  logic [5:0] lead;
  logic [4:0] pass_frame;
  logic       pass_go;

  assign pass_go = (lead == LEAD_GO);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_number <= '1;
      lead         <= '0;
      take_up      <= 1'b0;
      pass_frame   <= '0;
    end else begin
      if (frame_tick) begin
        frame_number <= frame_number + 5'd1;
      end
      if (frame_tick) begin
        lead <= 6'd1;
      end else if (take_up) begin
        lead <= '0;
      end else if (lead != '0) begin
        lead <= lead + 6'd1;
      end
      take_up <= pass_go;
      if (pass_go) begin
        pass_frame <= frame_number;
      end
    end
  end

  assign write_frame = frame_number;

  // GROUP CONTEXTS
  // Group g of a pass runs in context g mod 2 from cycle L + 15g - 1 for 27 cycles.
  logic [1:0]      ctx_active;
  logic [1:0][4:0] ctx_count;
  logic [1:0][1:0] ctx_group;
  logic [1:0]      ctx_parity;
  logic [1:0]      ctx_start;
  logic [1:0][1:0] start_group;
  logic [1:0]      start_parity;

  always_comb begin
    ctx_start[0]    = pass_go | (ctx_active[1] & (ctx_count[1] == COUNT_NEXT) & (ctx_group[1] != 2'd3));
    start_group[0]  = pass_go ? 2'd0 : ctx_group[1] + 2'd1;
    start_parity[0] = pass_go ? frame_number[0] : ctx_parity[1];
    ctx_start[1]    = ctx_active[0] & (ctx_count[0] == COUNT_NEXT) & (ctx_group[0] != 2'd3);
    start_group[1]  = ctx_group[0] + 2'd1;
    start_parity[1] = ctx_parity[0];
  end

  for (genvar c = 0; c < 2; c++) begin : g_ctx
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_active[c] <= 1'b0;
        ctx_count[c]  <= '0;
        ctx_group[c]  <= '0;
        ctx_parity[c] <= 1'b0;
      end else if (ctx_start[c]) begin
        ctx_active[c] <= 1'b1;
        ctx_count[c]  <= '0;
        ctx_group[c]  <= start_group[c];
        ctx_parity[c] <= start_parity[c];
      end else if (ctx_active[c]) begin
        ctx_active[c] <= (ctx_count[c] != COUNT_LAST);
        ctx_count[c]  <= ctx_count[c] + 5'd1;
      end
    end
  end

  // DECODE
  // A band of the group is in a three-cycle window [at, at + span] of its own cycles.
  function automatic event_t find(input logic active, input logic [4:0] count, input logic [1:0] group,
                                  input logic [4:0] at, input logic [1:0] span);
    event_t found;
    logic [4:0] start;
    logic [4:0] since;
    found = '0;
    for (int q = 0; q < 4; q++) begin
      start = BAND_OFFSET[q] + at;
      since = count - start;
      if (active && count >= start && since <= 5'(span)) begin
        found.valid = 1'b1;
        found.band  = {group, 2'(q)};
        found.slot  = since[1:0];
      end
    end
    return found;
  endfunction

  function automatic event_t either(input event_t first, input event_t second);
    return first.valid ? first : second;
  endfunction

  event_t load_next;
  event_t weight_next;
  event_t filter_next;
  event_t capture_next;
  event_t acc_next;
  event_t d_next;
  event_t update_next;
  event_t wb_next;
  logic   d_parity_next;

  always_comb begin
    load_next    = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_LOAD, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_LOAD, 2'd2));
    weight_next  = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_WEIGHT, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_WEIGHT, 2'd2));
    filter_next  = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_FILTER, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_FILTER, 2'd2));
    capture_next = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_CAPTURE, 2'd0),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_CAPTURE, 2'd0));
    acc_next     = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_ACC, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_ACC, 2'd2));
    update_next  = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_UPDATE, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_UPDATE, 2'd2));
    wb_next      = either(find(ctx_active[0], ctx_count[0], ctx_group[0], AT_WB, 2'd2),
                          find(ctx_active[1], ctx_count[1], ctx_group[1], AT_WB, 2'd2));
    d_next       = find(ctx_active[0], ctx_count[0], ctx_group[0], AT_D, 2'd0);
    d_parity_next = ctx_parity[0];
    if (!d_next.valid) begin
      d_next        = find(ctx_active[1], ctx_count[1], ctx_group[1], AT_D, 2'd0);
      d_parity_next = ctx_parity[1];
    end
  end

  // BAND SETTINGS
  // Each band keeps its enables from its start cycle to its last write-back,
  // 16 cycles, so four places indexed by the band's low bits are enough.
  logic       band_start;
  logic [3:0] keep_cancel;
  logic [3:0] keep_adapt;

  assign band_start = load_valid & (load_slot == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_cancel <= '0;
      keep_adapt  <= '0;
    end else if (band_start) begin
      keep_cancel[load_band[1:0]] <= cancel_en & band_en[load_band];
      keep_adapt[load_band[1:0]]  <= adapt_en & band_en[load_band];
    end
  end

  // The delay is read in the load cycles, which all lie before the next take-up.
  assign load_position = pass_frame - delay[load_band] - 5'(slot_tap(load_slot));

  // COMMANDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid          <= 1'b0;
      load_band           <= '0;
      load_slot           <= '0;
      weight_read_valid   <= 1'b0;
      weight_read_bank    <= 1'b0;
      weight_read_address <= '0;
      acc_valid           <= 1'b0;
      acc_last            <= 1'b0;
      acc_pair            <= 1'b0;
      acc_band            <= '0;
      acc_cancel          <= 1'b0;
      d_valid             <= 1'b0;
      d_parity            <= 1'b0;
      d_band              <= '0;
      capture_valid       <= 1'b0;
      capture_band        <= '0;
      wb_valid            <= 1'b0;
      wb_bank             <= 1'b0;
      wb_address          <= '0;
      wb_pair             <= 1'b0;
    end else begin
      load_valid          <= load_next.valid;
      load_band           <= load_next.band;
      load_slot           <= load_next.slot;
      weight_read_valid   <= weight_next.valid;
      weight_read_bank    <= weight_next.band[0];
      weight_read_address <= {weight_next.band[3:1], slot_tap(weight_next.slot)};
      acc_valid           <= acc_next.valid;
      acc_last            <= acc_next.valid & (acc_next.slot == 2'd2);
      acc_pair            <= acc_next.band[1];
      acc_band            <= acc_next.band;
      acc_cancel          <= keep_cancel[acc_next.band[1:0]];
      d_valid             <= d_next.valid;
      d_parity            <= d_parity_next;
      d_band              <= d_next.band;
      capture_valid       <= capture_next.valid;
      capture_band        <= capture_next.band;
      wb_valid            <= wb_next.valid & keep_adapt[wb_next.band[1:0]];
      wb_bank             <= wb_next.band[0];
      wb_address          <= {wb_next.band[3:1], slot_tap(wb_next.slot)};
      wb_pair             <= wb_next.band[1];
    end
  end

  // LANE PAIRS
  // Bands 4g and 4g + 1 use pair 0, bands 4g + 2 and 4g + 3 pair 1. A pair has at
  // most one filter or update slot in a cycle.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic       filter_here;
    logic       update_here;
    event_t     chosen;

    assign filter_here = filter_next.valid & (filter_next.band[1] == 1'(p));
    assign update_here = update_next.valid & (update_next.band[1] == 1'(p));
    assign chosen      = filter_here ? filter_next : update_next;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[p]  <= 1'b0;
        op_update[p] <= 1'b0;
        op_entry[p]  <= '0;
        op_store[p]  <= '0;
      end else begin
        op_valid[p]  <= filter_here | update_here;
        op_update[p] <= update_here;
        op_entry[p]  <= slot_entry(chosen.band, chosen.slot);
        op_store[p]  <= {chosen.band[0], chosen.slot};
      end
    end

    a_pair_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(filter_here && update_here))
      else $error("filter and update slots meet on lane pair %0d", p);
  end

  // CHECKS
  // Register-file entries from the group contexts. In cycle x a context with
  // count n is in band cycle n - 1 - offset; entry (b, j) is written in band
  // cycle 1 + j and read last in band cycle 9 + j.
  function automatic logic [8:0] band_cycle(input logic [4:0] count, input int q);
    return 9'(count) - 9'd1 - 9'(BAND_OFFSET[q]);
  endfunction

  function automatic logic [4:0] live_count();
    logic [4:0] total;
    logic [8:0] at;
    total = '0;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        at = band_cycle(ctx_count[c], q);
        for (int j = 0; j < 3; j++) begin
          if (ctx_active[c] && 32'($signed(at)) >= 1 + j && 32'($signed(at)) <= 9 + j) begin
            total = total + 5'd2;
          end
        end
      end
    end
    return total;
  endfunction

  // Entries whose reads are due after this cycle, and the entry written in it.
  function automatic logic [7:0] pending_entries();
    logic [7:0] mask;
    logic [8:0] at;
    mask = '0;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        at = band_cycle(ctx_count[c], q);
        for (int j = 0; j < 3; j++) begin
          if (ctx_active[c] && 32'($signed(at)) >= 2 + j && 32'($signed(at)) <= 8 + j) begin
            mask[slot_entry({ctx_group[c], 2'(q)}, 2'(j))] = 1'b1;
          end
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [8:0] written_entry();
    logic [8:0] found;
    logic [8:0] at;
    found = '0;
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 4; q++) begin
        at = band_cycle(ctx_count[c], q);
        for (int j = 0; j < 3; j++) begin
          if (ctx_active[c] && 32'($signed(at)) == 1 + j) begin
            found = {1'b1, 5'd0, slot_entry({ctx_group[c], 2'(q)}, 2'(j))};
          end
        end
      end
    end
    return found;
  endfunction

  a_occupancy: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) live_count() <= 5'd16)
    else $error("register file holds more than 16 live entries");

  a_entry_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                 written_entry() == '0 || !pending_entries()[written_entry()[2:0]])
    else $error("register-file entry %0d written while a read of it is due", written_entry()[2:0]);

  // DR-5: no tap window reaches the slot that the next frame is writing.
  a_window_clear: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   load_valid && frame_number != pass_frame |-> load_position != frame_number)
    else $error("band %0d reads history slot %0d while it is written", load_band, load_position);

endmodule
