// Analysis channel: 128-sample delay line and the 16 polyphase sums of each frame.
module lubin_analysis
  import lubin_front_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sweep,
  input  logic [5:0]               sweep_word,
  input  logic                     line_write,
  input  logic [5:0]               line_word,
  input  logic                     line_odd,
  input  logic [15:0]              line_i,
  input  logic [15:0]              line_q,
  input  logic                     pass_next,    // word reads start in the next cycle
  input  logic [5:0]               pass_word,    // word of the oldest pair
  input  logic [2:0]               pair_select,  // pair read out after the pass, a cycle ahead
  output logic                     sum_valid,    // a pair takes its last product
  output logic [2:0]               sum_pair,
  output logic [3:0][SUM_BITS-1:0] sum_data,
  output logic [3:0][SUM_BITS-1:0] pair_data
);

  import lubin_tables_pkg::*;

  // A pair p holds v_2p and v_2p+1 as {i, q} of each, the sums over the samples
  // s = 2p and 2p + 1 mod 16. Word w of the line holds samples 2w and 2w + 1
  // mod 128, so a word accumulates into pair w mod 8 with no rotation.
  localparam int HIGH_BITS  = 16 + H_BITS - H_LOW;
  localparam int LOW_BITS   = 17 + H_LOW;
  localparam int LAST_READ  = 31;
  localparam int FIRST_ADD  = 3;
  localparam int FINAL_ADD  = LAST_READ + FIRST_ADD - 7;
  localparam int LAST_STEP  = LAST_READ + FIRST_ADD;
  localparam logic signed [SUM_BITS-1:0] BIAS = SUM_BITS'(16384);  // rounding at 2^-15

  // PASS CONTROL
  // Step 0 reads the oldest word; words are read at steps 0..31, multiplied at 2..33
  // and accumulated at 3..34.
  logic       busy;
  logic [5:0] step;
  logic [5:0] read_word;

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy      <= 1'b0;
      step      <= '0;
      read_word <= '0;
    end else if (pass_next) begin
      busy      <= 1'b1;
      step      <= '0;
      read_word <= pass_word;
    end else if (busy) begin
      busy      <= step != 6'(LAST_STEP);
      step      <= step + 6'd1;
      read_word <= read_word + 6'd1;
    end

  assert property (@(posedge clk) disable iff (!rst_n) pass_next |-> !busy);

  logic       read_enable;
  logic       add_enable;
  logic       add_first;
  logic [4:0] tap_word;
  logic [5:0] next_word;

  assign read_enable = busy && step <= 6'(LAST_READ);
  assign add_enable  = busy && step >= 6'(FIRST_ADD);
  assign add_first   = step < 6'(FIRST_ADD + 8);
  assign tap_word    = 5'(step - 6'd1);
  assign next_word   = read_word - 6'(FIRST_ADD - 1);

  // Pair of the accumulating stage, or of the DFT's read a cycle later. The DFT's
  // address crosses the die, so it ends in this register and not in the adders.
  logic [2:0] select;

  always_ff @(posedge clk)
    if (!rst_n)
      select <= '0;
    else
      select <= busy ? next_word[2:0] : pair_select;

  // DELAY LINE
  // The sweep clears every word; a sample writes its half of a word.
  logic [63:0] read_data;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign write_enable  = sweep || line_write;
  assign write_address = sweep ? sweep_word : line_word;
  assign write_data    = sweep ? 64'd0 : {line_q, line_i, line_q, line_i};
  assign write_mask    = sweep ? '1 : line_odd ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  lubin_tp_ram u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_word),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // CLOCK GATES
  logic pass_clk;

  lubin_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // READ DATA AND TAPS
  // Word w carries taps n = 63 - 2w (even sample, low half) and 62 - 2w (odd sample).
  logic        [63:0]       word;
  logic signed [H_BITS-1:0] tap_even;
  logic signed [H_BITS-1:0] tap_odd;
  logic        [5:0]        even_index;
  logic        [5:0]        odd_index;

  assign even_index = ~{tap_word, 1'b0};
  assign odd_index  = {~tap_word, 1'b0};

  always_ff @(posedge pass_clk)
    if (!rst_n) begin
      word     <= '0;
      tap_even <= '0;
      tap_odd  <= '0;
    end else begin
      word     <= read_data;
      tap_even <= H_BITS'($signed(PROTO_H[even_index]));
      tap_odd  <= H_BITS'($signed(PROTO_H[odd_index]));
    end

  // PRODUCTS
  // Lanes 0..3 are the even sample's i and q and the odd sample's i and q. Each tap
  // is split into a signed high and an unsigned low part, and the two partial
  // products are added in the accumulating stage.
  logic signed [15:0]          lane_x   [4];
  logic signed [H_BITS-1:0]    lane_tap [4];
  logic signed [HIGH_BITS-1:0] high     [4];
  logic signed [LOW_BITS-1:0]  low      [4];

  assign lane_x   = '{word[15:0], word[31:16], word[47:32], word[63:48]};
  assign lane_tap = '{tap_even, tap_even, tap_odd, tap_odd};

  always_ff @(posedge pass_clk)
    for (int lane = 0; lane < 4; lane++)
      if (!rst_n) begin
        high[lane] <= '0;
        low[lane]  <= '0;
      end else begin
        high[lane] <= lane_x[lane] * $signed(lane_tap[lane][H_BITS-1:H_LOW]);
        low[lane]  <= lane_x[lane] * $signed({1'b0, lane_tap[lane][H_LOW-1:0]});
      end

  // ACCUMULATION
  // The first product of a pair starts from the rounding bias instead of the old sum.
  // After the pass the pair multiplexer serves the DFT's reads.
  logic [3:0][SUM_BITS-1:0]      pair [8];
  logic [3:0][SUM_BITS-1:0]      held;
  logic [3:0][SUM_BITS-1:0]      sum;

  assign held      = pair[select];
  assign pair_data = held;

  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    logic signed [SUM_BITS-1:0] base;
    assign base      = add_first ? BIAS : $signed(held[lane]);
    assign sum[lane] = base + (SUM_BITS'(high[lane]) <<< H_LOW) + SUM_BITS'(low[lane]);
  end

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic                     pair_clk;
    logic [3:0][SUM_BITS-1:0] value;

    lubin_clock_gate u_pair_gate (
      .clk         (clk),
      .enable      ((add_enable && select == 3'(p)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk)
      if (!rst_n)
        value <= '0;
      else
        value <= sum;

    assign pair[p] = value;
  end

  assign sum_valid = busy && step >= 6'(FINAL_ADD);
  assign sum_pair  = select;
  assign sum_data  = sum;

endmodule
