module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  // assertion and release both pass two stages, so that no SRAM pin changes between edges
  logic rst_n_sync;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // test_mode hands the raw port to the resets, so that scan controls them
  assign reset = test_mode ? ~rst_n : ~rst_n_sync;

endmodule
