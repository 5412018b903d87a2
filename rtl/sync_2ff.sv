module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // no reset: both stages settle within two edges, and every reset outlasts that
  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
