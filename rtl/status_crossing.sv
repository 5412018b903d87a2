module status_crossing (
  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       scan_en,

  // core side
  input  logic [6:0] status_count,
  input  logic       status_idle,
  input  logic       err_tex,
  input  logic [5:0] err_tex_slot,
  input  logic       err_cmp,
  input  logic [5:0] err_cmp_slot,

  // fabric side
  input  logic       core_in_reset,
  output logic       status_copy,
  output logic [6:0] snapshot_count,
  output logic       snapshot_idle,
  output logic [1:0] snapshot_error,
  output logic [5:0] snapshot_tag
);

  logic       sreq;
  logic       sreq_seen;
  logic       sack;
  logic       sack_seen;
  logic       raise;
  logic [1:0] error_bits;
  logic [5:0] error_tag;
  logic [1:0] error_kept;
  logic [5:0] error_new_tag;

  // core side request
  assign raise = !sreq && !sack_seen && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sreq <= 1'b0;
    end else begin
      sreq <= raise || (sreq && !sack_seen);
    end
  end

  // error record, restarted at each snapshot
  assign error_kept = raise ? 2'b00 : error_bits;
  assign error_new_tag = err_tex ? err_tex_slot : err_cmp_slot;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_bits <= 2'b00;
      error_tag <= '0;
    end else begin
      error_bits <= error_kept | {err_cmp, err_tex};
      if (error_kept == 2'b00) begin
        error_tag <= (err_tex || err_cmp) ? error_new_tag : 6'd0;
      end
    end
  end

  // snapshot held for the fabric side
  logic snapshot_clk;

  clock_gate u_gate_snapshot (
    .clk         (core_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gclk        (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_count <= status_count;
    snapshot_idle <= status_idle;
    snapshot_error <= error_bits;
    snapshot_tag <= error_tag;
  end

  sync_2ff u_sync_sack (
    .clk (core_clk),
    .d   (sack),
    .q   (sack_seen)
  );

  // fabric side acknowledge
  sync_2ff u_sync_sreq (
    .clk (fab_clk),
    .d   (sreq),
    .q   (sreq_seen)
  );

  assign status_copy = sreq_seen && !sack && !core_in_reset;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      sack <= 1'b0;
    end else begin
      sack <= status_copy || (sack && sreq_seen);
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(raise && sreq));
      assert (error_bits != 2'b00 || error_tag == 6'd0);
    end
  end

endmodule
