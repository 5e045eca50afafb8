// Register file of the tap windows in flight: 16 entries of 24 bits, two write ports, a read port per lane.
module lubin_regfile #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  write_valid,
  input  logic [2:0]            write_entry,
  input  logic [1:0][23:0]      write_data,    // port 0 term 3, port 1 term 5
  input  logic [LANES-1:0][2:0] read_entry,
  output logic [LANES-1:0][23:0] read_data
);

  // Entries 0..7 hold term-3 samples and 8..15 term-5 samples. A load writes
  // entry e of both halves, and lane l only ever reads half l mod 2, so each
  // write port drives eight entries and each read mux has eight inputs.
  logic [1:0][7:0][23:0] entry;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [23:0] term3;
    logic [23:0] term5;

    lubin_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_valid & (write_entry == 3'(e))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        term3 <= '0;
        term5 <= '0;
      end else begin
        term3 <= write_data[0];
        term5 <= write_data[1];
      end
    end

    assign entry[0][e] = term3;
    assign entry[1][e] = term5;
  end

  // READ PORTS
  for (genvar l = 0; l < LANES; l++) begin : g_read
    assign read_data[l] = entry[l % 2][read_entry[l]];
  end

endmodule
