module access_queue
  import tsq_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    scan_en,
  input  logic    push,
  input  access_t push_entry,
  input  logic    pop,
  output logic    head_valid,
  output access_t head
);

  localparam int DEPTH = 8;

  logic [2:0] read_pointer;
  logic [2:0] write_pointer;
  logic [3:0] count;

  // entries
  access_t entries [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic    entry_clock;
    access_t entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (push & (write_pointer == index))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= push_entry;
      end
    end

    assign entries[index] = entry;
  end

  // pointers and count
  logic control_clock;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | push | pop),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + 3'(pop);
      write_pointer <= write_pointer + 3'(push);
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign head_valid = count != 4'd0;
  assign head = entries[read_pointer];

  // one entry leaves every cycle except in a store access, so the queue never fills
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
    end
  end

endmodule
