// Band history: four single-port banks with write queues, the load crossbar and the receive band sets.
module lubin_history
  import lubin_kernel_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sweep,
  input  logic [7:0]       sweep_addr,
  input  logic             band_valid,
  input  logic [1:0]       band_chan,
  input  logic [1:0]       band_k1,
  input  logic [3:0][15:0] band_i,
  input  logic [3:0][15:0] band_q,
  input  logic [4:0]       write_frame,
  input  logic             load_valid,
  input  logic [3:0]       load_band,
  input  logic [1:0]       load_slot,
  input  logic [4:0]       load_position,
  output logic             rf_write_valid,
  output logic [2:0]       rf_write_entry,
  output logic [1:0][23:0] rf_write_data,   // term 3, term 5
  input  logic             d_parity,
  input  logic [3:0]       d_band,
  output logic [31:0]      d_sample
);

  localparam int DEPTH = QUEUE_DEPTH;

  // READS
  // The term-3 sample of a load lies in bank (p + b + b[3:2]) mod 4 and the
  // term-5 sample two banks on.
  logic [1:0]      read_base;
  logic [3:0]      read_hit;
  logic [3:0]      read_term;
  logic [3:0][7:0] read_word;

  assign read_base = load_position[1:0] + load_band[1:0] + load_band[3:2];

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    assign read_hit[bank]  = load_valid & (read_base[0] == 1'(bank % 2));
    assign read_term[bank] = read_base[1] ^ 1'(bank / 2);
    assign read_word[bank] = {load_band, read_term[bank], load_position[4:2]};
  end

  // ARRIVALS
  // One basis cycle brings bands k1 + 4j, j = 0..3, of one term, and they land
  // in four different banks: bank (p + 2t + k1 + j) mod 4.
  logic             arrival;
  logic             arrival_term;
  logic [3:0][1:0]  arrival_index;
  logic [3:0][23:0] arrival_data;

  assign arrival      = band_valid & !band_chan[1];
  assign arrival_term = band_chan[0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_arrival
    assign arrival_index[bank] = 2'(bank) - write_frame[1:0] - {arrival_term, 1'b0} - band_k1;
    assign arrival_data[bank]  = {band_q[arrival_index[bank]][11:0], band_i[arrival_index[bank]][11:0]};
  end

  // QUEUE SLOTS
  // The four banks take one write each from every arrival, so they share the
  // slots and the write pointer; each bank drains with its own read pointer.
  logic [2:0]                  write_pointer;
  logic [DEPTH-1:0][2:0]       slot_tag;     // {term, k1}
  logic [DEPTH-1:0][3:0][23:0] slot_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (arrival) begin
      write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? '0 : write_pointer + 3'd1;
    end
  end

  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic             slot_clk;
    logic [2:0]       tag;
    logic [3:0][23:0] data;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrival & (write_pointer == 3'(s))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        tag  <= '0;
        data <= '0;
      end else begin
        tag  <= {arrival_term, band_k1};
        data <= arrival_data;
      end
    end

    assign slot_tag[s]  = tag;
    assign slot_data[s] = data;
  end

  // BANKS
  logic [3:0][31:0] bank_data;
  logic [3:0]       drain;
  logic [3:0][2:0]  pending;
  logic [3:0][2:0]  read_pointer;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        empty;
    logic [2:0]  head_tag;
    logic [23:0] head_data;
    logic [1:0]  head_index;
    logic [7:0]  write_word;
    logic [2:0]  queued_tag;
    logic [23:0] queued_data;

    // The read pointer stays below DEPTH; the last slot also answers the
    // codes above it, so that every pointer value reads a defined slot.
    always_comb begin
      queued_tag  = slot_tag[DEPTH - 1];
      queued_data = slot_data[DEPTH - 1][bank];
      for (int s = 0; s < DEPTH - 1; s++) begin
        if (read_pointer[bank] == 3'(s)) begin
          queued_tag  = slot_tag[s];
          queued_data = slot_data[s][bank];
        end
      end
    end

    // An arrival for an empty queue goes straight to a free bank.
    assign empty       = (pending[bank] == '0);
    assign drain[bank] = !read_hit[bank] & (!empty | arrival) & !sweep;
    assign head_tag    = empty ? {arrival_term, band_k1} : queued_tag;
    assign head_data   = empty ? arrival_data[bank] : queued_data;
    assign head_index  = 2'(bank) - write_frame[1:0] - {head_tag[2], 1'b0} - head_tag[1:0];
    assign write_word  = {head_index, head_tag[1:0], head_tag[2], write_frame[4:2]};

    assign bank_enable[bank]     = sweep | read_hit[bank] | drain[bank];
    assign bank_write[bank]      = sweep | drain[bank];
    assign bank_address[bank]    = sweep ? sweep_addr : read_hit[bank] ? read_word[bank] : write_word;
    assign bank_write_data[bank] = sweep ? '0 : {8'h00, head_data};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[bank]      <= '0;
        read_pointer[bank] <= '0;
      end else begin
        pending[bank] <= pending[bank] + 3'(arrival) - 3'(drain[bank]);
        if (drain[bank]) begin
          read_pointer[bank] <= (read_pointer[bank] == 3'(DEPTH - 1)) ? '0 : read_pointer[bank] + 3'd1;
        end
      end
    end
  end

  lubin_hist_ram u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_data[0])
  );

  lubin_hist_ram u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_data[1])
  );

  lubin_hist_ram u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_data[2])
  );

  lubin_hist_ram u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_data[3])
  );

  // LOAD CROSSBAR
  logic [1:0] load_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_write_valid <= 1'b0;
      rf_write_entry <= '0;
      load_base      <= '0;
    end else begin
      rf_write_valid <= load_valid;
      rf_write_entry <= slot_entry(load_band, load_slot);
      load_base      <= read_base;
    end
  end

  assign rf_write_data[0] = bank_data[load_base][23:0];
  assign rf_write_data[1] = bank_data[load_base ^ 2'd2][23:0];

  // RECEIVE BANDS
  // Frame m's d values are still read by its last bands while frame m + 1
  // delivers its own, so they are kept in two sets chosen by frame parity.
  logic [1:0][15:0][31:0] d_set;

  for (genvar parity = 0; parity < 2; parity++) begin : g_parity
    for (genvar k1 = 0; k1 < 4; k1++) begin : g_group
      logic             group_clk;
      logic [3:0][31:0] value;

      lubin_clock_gate u_gate (
        .clk         (clk),
        .enable      ((band_valid & (band_chan == 2'd2) & (band_k1 == 2'(k1))
                       & (write_frame[0] == 1'(parity))) | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      for (genvar j = 0; j < 4; j++) begin : g_band
        always_ff @(posedge group_clk) begin
          if (!rst_n) begin
            value[j] <= '0;
          end else begin
            value[j] <= {band_q[j], band_i[j]};
          end
        end

        assign d_set[parity][k1 + 4 * j] = value[j];
      end
    end
  end

  assign d_sample = d_set[d_parity][d_band];

  // CHECKS
  function automatic logic queued(input int bank, input logic [7:0] word);
    logic       found;
    logic [2:0] place;
    logic [1:0] index;
    found = 1'b0;
    for (int n = 0; n < DEPTH; n++) begin
      place = 3'((32'(read_pointer[bank]) + n) % DEPTH);
      index = 2'(bank) - write_frame[1:0] - {slot_tag[place][2], 1'b0} - slot_tag[place][1:0];
      if (n < 32'(pending[bank]) && {index, slot_tag[place][1:0], slot_tag[place][2], write_frame[4:2]} == word) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  function automatic logic arriving(input int bank, input logic [7:0] word);
    logic [1:0] index;
    index = 2'(bank) - write_frame[1:0] - {arrival_term, 1'b0} - band_k1;
    return arrival && {index, band_k1, arrival_term, write_frame[4:2]} == word;
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                   !(pending[bank] == 3'(DEPTH) && arrival && !drain[bank]))
      else $error("history write queue of bank %0d overflows", bank);

    a_read_after_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                         read_hit[bank] |-> !queued(bank, read_word[bank]) && !arriving(bank, read_word[bank]))
      else $error("history bank %0d reads word %0h while its write is queued", bank, read_word[bank]);
  end

endmodule
