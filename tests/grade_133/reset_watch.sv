// Counts, for every core reset of a bench run, the core cycles of the core side's registered reset
// state and the fabric cycles in which the fabric side sees the core in reset, through the
// crossing's two-stage synchronizer. Bound into the testbench top for the investigation of the
// eight-cycle core reset at 7.5 ns; the runs of the grade are made without it.
module reset_watch (
  input logic core_clk,
  input logic fab_clk,
  input logic registered,
  input logic seen,
  input logic [43:0] start_state
);

  int core_cycles;
  int fab_cycles;
  int resets;
  int seen_resets;
  int fewest;
  int most;

  initial begin
    core_cycles = 0;
    fab_cycles = 0;
    resets = 0;
    seen_resets = 0;
    fewest = 1000;
    most = 0;
    // a register without reset, to show the start state (random with a random start)
    #0.001;
    $display("RESET WATCH start state of the crossing's held data %h", start_state);
  end

  // core side: cycles in which the registered reset state is high
  always @(posedge core_clk) begin
    if (registered === 1'b1) begin
      core_cycles++;
    end else if (core_cycles != 0) begin
      resets++;
      $display("RESET WATCH core reset %0d: registered reset state high for %0d core cycles", resets, core_cycles);
      core_cycles = 0;
    end
  end

  // fabric side: cycles in which the synchronizer's output, which the fabric logic reads, is high;
  // the synchronizer only delays, so this is the number of fabric edges that took the state high
  always @(posedge fab_clk) begin
    if (seen === 1'b1) begin
      fab_cycles++;
    end else if (fab_cycles != 0) begin
      seen_resets++;
      if (fab_cycles < fewest) fewest = fab_cycles;
      if (fab_cycles > most) most = fab_cycles;
      $display("RESET WATCH fabric side saw core reset %0d for %0d fabric cycles", seen_resets, fab_cycles);
      fab_cycles = 0;
    end
  end

  final begin
    if (resets == 0) begin
      $display("RESET WATCH no core reset ended");
    end else begin
      $display("RESET WATCH %0d core resets, %0d seen by the fabric side, %0d to %0d fabric cycles each",
               resets, seen_resets, fewest, most);
    end
  end

endmodule

bind tsq_tb reset_watch u_reset_watch (
  .core_clk    (core_clk),
  .fab_clk     (fab_clk),
  .registered  (dut.u_fabric.u_cfg_crossing.core_reset_registered),
  .seen        (dut.u_fabric.core_in_reset),
  .start_state (dut.u_fabric.u_cfg_crossing.held_data)
);
