module fabric (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // configuration
  output logic        cfg_open_next,
  output logic [9:0]  cfg_vtx_base,
  output logic [9:0]  cfg_frag_base,
  output logic [7:0]  cfg_bound,

  // program store access
  output logic        store_req,
  input  logic        store_grant,
  output logic        store_write,
  output logic [9:0]  store_index,
  output logic        store_half,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata,

  // status and errors
  input  logic [6:0]  status_count,
  input  logic        status_idle,
  input  logic        err_tex,
  input  logic [5:0]  err_tex_slot,
  input  logic        err_cmp,
  input  logic [5:0]  err_cmp_slot
);

  logic        reg_write;
  logic [3:0]  reg_index;
  logic [31:0] reg_read_value;
  logic        ctrl_enable;
  logic [9:0]  vtx_base;
  logic [9:0]  frag_base;
  logic [7:0]  bound;
  logic        config_write;
  logic        core_in_reset;
  logic        store_pending;
  logic        store_write_fab;
  logic [9:0]  store_index_fab;
  logic        store_half_fab;
  logic        store_ack;
  logic [31:0] ack_data;
  logic        status_copy;
  logic [6:0]  snapshot_count;
  logic        snapshot_idle;
  logic [1:0]  snapshot_error;
  logic [5:0]  snapshot_tag;

  ahb_slave u_ahb_slave (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_read_value (reg_read_value),
    .core_in_reset  (core_in_reset),
    .store_pending  (store_pending),
    .store_write    (store_write_fab),
    .store_index    (store_index_fab),
    .store_half     (store_half_fab),
    .store_ack      (store_ack),
    .ack_data       (ack_data)
  );

  tsq_regs u_regs (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (scan_en),
    .write          (reg_write),
    .index          (reg_index),
    .wdata          (ahb_hwdata),
    .read_value     (reg_read_value),
    .ctrl_enable    (ctrl_enable),
    .vtx_base       (vtx_base),
    .frag_base      (frag_base),
    .bound          (bound),
    .config_write   (config_write),
    .core_in_reset  (core_in_reset),
    .status_copy    (status_copy),
    .snapshot_count (snapshot_count),
    .snapshot_idle  (snapshot_idle),
    .snapshot_error (snapshot_error),
    .snapshot_tag   (snapshot_tag)
  );

  cfg_crossing u_cfg_crossing (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_rst_n),
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .config_write    (config_write),
    .ctrl_enable     (ctrl_enable),
    .vtx_base        (vtx_base),
    .frag_base       (frag_base),
    .bound           (bound),
    .store_pending   (store_pending),
    .store_write_fab (store_write_fab),
    .store_index_fab (store_index_fab),
    .store_half_fab  (store_half_fab),
    .store_wdata_fab (ahb_hwdata),
    .store_ack       (store_ack),
    .ack_data        (ack_data),
    .core_in_reset   (core_in_reset),
    .cfg_valid       (),
    .cfg_enable      (),
    .cfg_open_next   (cfg_open_next),
    .cfg_vtx_base    (cfg_vtx_base),
    .cfg_frag_base   (cfg_frag_base),
    .cfg_bound       (cfg_bound),
    .store_req       (store_req),
    .store_grant     (store_grant),
    .store_write     (store_write),
    .store_index     (store_index),
    .store_half      (store_half),
    .store_wdata     (store_wdata),
    .store_done      (store_done),
    .store_rdata     (store_rdata)
  );

  status_crossing u_status_crossing (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .status_count   (status_count),
    .status_idle    (status_idle),
    .err_tex        (err_tex),
    .err_tex_slot   (err_tex_slot),
    .err_cmp        (err_cmp),
    .err_cmp_slot   (err_cmp_slot),
    .core_in_reset  (core_in_reset),
    .status_copy    (status_copy),
    .snapshot_count (snapshot_count),
    .snapshot_idle  (snapshot_idle),
    .snapshot_error (snapshot_error),
    .snapshot_tag   (snapshot_tag)
  );

endmodule
