module tsq #(
  parameter int SLOTS = 64
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // vertex launch
  input  logic         vtx_valid,
  input  logic [63:0]  vtx_data,
  output logic         vtx_ready,

  // fragment launch
  input  logic         frag_valid,
  input  logic [63:0]  frag_data,
  output logic         frag_ready,

  // issue
  output logic         issue_valid,
  output logic [5:0]   issue_slot,
  output logic [119:0] issue_op,
  output logic [3:0]   issue_mask,

  // texture returns
  input  logic         tex_valid,
  input  logic [5:0]   tex_slot,

  // compare results
  input  logic         cmp_valid,
  input  logic [5:0]   cmp_slot,
  input  logic [2:0]   cmp_pred,
  input  logic [3:0]   cmp_result,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [13:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
