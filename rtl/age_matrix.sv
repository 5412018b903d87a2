module age_matrix #(
  parameter int SLOTS = 64
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic [SLOTS-1:0]            launch_select,
  input  logic [SLOTS-1:0]            launch_at_or_above,
  output logic [SLOTS-1:0][SLOTS-1:0] older
);

  // row r keeps, for every higher slot c, whether r is older than c
  logic [SLOTS-1:0] upper [SLOTS];

  for (genvar row = 0; row < SLOTS; row++) begin : g_row
    if (row < SLOTS - 1) begin : g_stored
      logic                   row_enable;
      logic                   row_clock;
      logic [SLOTS-1:row + 1] bits;

      // a launch into this slot or any higher one touches the row
      assign row_enable = reset | launch_at_or_above[row];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gclk        (row_clock)
      );

      always_ff @(posedge row_clock) begin
        for (int column = row + 1; column < SLOTS; column++) begin
          if (reset) begin
            bits[column] <= 1'b0;
          end else begin
            bits[column] <= ~launch_select[row] & (bits[column] | launch_select[column]);
          end
        end
      end

      assign upper[row] = {bits, {(row + 1){1'b0}}};
    end else begin : g_last
      assign upper[row] = '0;
    end
  end

  // full relation for the arbiter
  for (genvar row = 0; row < SLOTS; row++) begin : g_older_row
    for (genvar column = 0; column < SLOTS; column++) begin : g_older_column
      if (row < column) begin : g_above
        assign older[row][column] = upper[row][column];
      end else if (row > column) begin : g_below
        assign older[row][column] = ~upper[column][row];
      end else begin : g_self
        assign older[row][column] = 1'b0;
      end
    end
  end

endmodule
