// Reset synchronizer with a test-mode bypass.
module lubin_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic stable;

  // The stages carry the reset itself, so they have no reset of their own.
  always_ff @(posedge clk) begin
    meta   <= raw_rst_n;
    stable <= meta;
  end

  // In test mode the tester drives the reset directly.
  assign rst_n = test_mode ? raw_rst_n : stable;

endmodule
