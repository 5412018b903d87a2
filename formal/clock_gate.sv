// the kit cell as a latch and an AND
// The latch holds enable | test_enable from the low phase of clk, so gclk rises with clk only in a
// cycle whose enable was high. The gate_enable pass relies on that: it clocks every register behind
// such a gate by clk and loads it only when the latch input is high, a plain clock enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic gate_open;

  \$_DLATCH_N_ u_latch (
    .E (clk),
    .D (enable | test_enable),
    .Q (gate_open)
  );

  assign gclk = clk & gate_open;

endmodule

// the same gate, also opened by a free input in any cycle
module clock_gate_open (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic forced_open;

  assign forced_open = $anyseq;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | forced_open),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

endmodule
