module tsq(core_clk, core_rst_n, scan_en, vtx_valid, vtx_ready);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input vtx_valid;
  output vtx_ready;
  wire _00001_;
  wire _00002_;
  sg13g2_slgcp_1 \u_issue.u_issue_gate.u_cell  (
    .GCLK(_00001_),
    .CLK(core_clk),
    .GATE(vtx_valid),
    .SCE(scan_en)
  );
  sg13g2_dfrbpq_1 \u_launch_vtx.valid$_DFF_PN0_  (
    .CLK(_00001_),
    .D(vtx_valid),
    .RESET_B(core_rst_n),
