module launch_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        open_next,
  input  logic        link_valid,
  input  logic [63:0] link_data,
  output logic        link_ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_data
);

  logic       full;
  logic       read_pointer;
  logic       write_pointer;
  logic       take;
  logic [1:0] count;
  logic [1:0] count_next;

  assign take = link_valid & link_ready;

  // two-entry queue
  logic [63:0] entries [2];

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (take & (write_pointer == index))),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry <= '0;
      end else begin
        entry <= link_data;
      end
    end

    assign entries[index] = entry;
  end

  assign head_data = entries[read_pointer];

  // occupancy and pointers
  logic control_clock;

  assign count = {full, head_valid & ~full};
  assign count_next = count + 2'(take) - 2'(pop);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | take | pop),
    .test_enable (scan_en),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      head_valid <= 1'b0;
      full <= 1'b0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      head_valid <= count_next != 2'd0;
      full <= count_next == 2'd2;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ take;
    end
  end

  // ready register, loaded with the state after each edge
  // The ready is low in every cycle in which the core is in reset: at the edge that ends the first of
  // them, the register still holds the state from before the reset, and the queue takes its reset.
  logic ready_register;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= (count_next != 2'd2) & open_next;
    end
  end

  assign link_ready = ready_register & ~reset;

endmodule
