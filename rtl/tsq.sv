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

  import tsq_pkg::*;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic core_reset;

  reset_sync u_reset_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  // fabric side
  logic        cfg_open_next;
  logic [9:0]  cfg_vtx_base;
  logic [9:0]  cfg_frag_base;
  logic [7:0]  cfg_bound;
  logic        store_req;
  logic        store_grant;
  logic        store_write;
  logic [9:0]  store_index;
  logic        store_half;
  logic [31:0] store_wdata;
  logic        store_done;
  logic [31:0] store_rdata;
  logic [6:0]  status_count;
  logic        status_idle;
  logic        err_tex;
  logic [5:0]  err_tex_slot;
  logic        err_cmp;
  logic [5:0]  err_cmp_slot;

  fabric u_fabric (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_open_next (cfg_open_next),
    .cfg_vtx_base  (cfg_vtx_base),
    .cfg_frag_base (cfg_frag_base),
    .cfg_bound     (cfg_bound),
    .store_req     (store_req),
    .store_grant   (store_grant),
    .store_write   (store_write),
    .store_index   (store_index),
    .store_half    (store_half),
    .store_wdata   (store_wdata),
    .store_done    (store_done),
    .store_rdata   (store_rdata),
    .status_count  (status_count),
    .status_idle   (status_idle),
    .err_tex       (err_tex),
    .err_tex_slot  (err_tex_slot),
    .err_cmp       (err_cmp),
    .err_cmp_slot  (err_cmp_slot)
  );

  // launch queues
  logic        vertex_head;
  logic [63:0] vertex_data;
  logic        vertex_pop;
  logic        fragment_head;
  logic [63:0] fragment_data;
  logic        fragment_pop;

  launch_unit u_launch_vtx (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .open_next  (cfg_open_next),
    .link_valid (vtx_valid),
    .link_data  (vtx_data),
    .link_ready (vtx_ready),
    .pop        (vertex_pop),
    .head_valid (vertex_head),
    .head_data  (vertex_data)
  );

  launch_unit u_launch_frag (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .open_next  (cfg_open_next),
    .link_valid (frag_valid),
    .link_data  (frag_data),
    .link_ready (frag_ready),
    .pop        (fragment_pop),
    .head_valid (fragment_head),
    .head_data  (fragment_data)
  );

  // slot allocation
  logic [SLOTS-1:0] resident;
  logic             lane_write;
  logic             held_any;
  logic             launch_valid;
  logic             launch_queue;
  logic [SLOTS-1:0] launch_select;
  logic [SLOTS-1:0] launch_at_or_above;
  logic [5:0]       launch_slot;

  slot_allocator #(
    .SLOTS (SLOTS)
  ) u_alloc (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .resident           (resident),
    .vertex_head        (vertex_head),
    .fragment_head      (fragment_head),
    .lanes_busy         (lane_write | held_any),
    .bound              (cfg_bound),
    .launch_valid       (launch_valid),
    .launch_queue       (launch_queue),
    .launch_select      (launch_select),
    .launch_at_or_above (launch_at_or_above),
    .launch_slot        (launch_slot),
    .vertex_pop         (vertex_pop),
    .fragment_pop       (fragment_pop)
  );

  // age matrix
  logic [SLOTS-1:0][SLOTS-1:0] older;

  age_matrix #(
    .SLOTS (SLOTS)
  ) u_age (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .launch_select      (launch_select),
    .launch_at_or_above (launch_at_or_above),
    .older              (older)
  );

  // scoreboard
  logic [SLOTS-1:0] grant;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] ready_fragment;
  logic [SLOTS-1:0] ready_vertex;
  logic             update_valid;
  logic [5:0]       update_slot;
  logic             update_done;
  logic             update_instruction;
  logic             update_wait;
  logic             update_texture;
  logic             update_compare;
  logic [3:0]       update_compare_mask;
  logic             update_end;
  logic             compare_write;
  logic [5:0]       compare_slot;
  logic [2:0]       compare_pred;
  logic [3:0]       compare_result;
  logic [3:0]       compare_mask;

  scoreboard #(
    .SLOTS (SLOTS)
  ) u_scoreboard (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .tex_valid           (tex_valid),
    .tex_slot            (tex_slot),
    .cmp_valid           (cmp_valid),
    .cmp_slot            (cmp_slot),
    .cmp_pred            (cmp_pred),
    .cmp_result          (cmp_result),
    .launch_select       (launch_select),
    .launch_queue        (launch_queue),
    .grant               (grant),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .update_done         (update_done),
    .update_instruction  (update_instruction),
    .update_wait         (update_wait),
    .update_texture      (update_texture),
    .update_compare      (update_compare),
    .update_compare_mask (update_compare_mask),
    .update_end          (update_end),
    .lane_write_busy     (lane_write),
    .held_any            (held_any),
    .compare_write       (compare_write),
    .compare_slot        (compare_slot),
    .compare_pred        (compare_pred),
    .compare_result      (compare_result),
    .compare_mask        (compare_mask),
    .resident            (resident),
    .fresh               (fresh),
    .ready_fragment      (ready_fragment),
    .ready_vertex        (ready_vertex),
    .resident_count      (status_count),
    .err_tex             (err_tex),
    .err_tex_slot        (err_tex_slot),
    .err_cmp             (err_cmp),
    .err_cmp_slot        (err_cmp_slot)
  );

  // extra-access queue
  logic    access_push;
  access_t access_entry;
  logic    access_pop;
  logic    access_valid;
  access_t access_head;

  access_queue u_access_queue (
    .clk        (core_clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .push       (access_push),
    .push_entry (access_entry),
    .pop        (access_pop),
    .head_valid (access_valid),
    .head       (access_head)
  );

  // arbiter
  logic       pick_valid;
  logic [5:0] pick_slot;
  logic       p1_valid;
  item_t      p1;

  arbiter #(
    .SLOTS (SLOTS)
  ) u_arbiter (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .ready_fragment (ready_fragment),
    .ready_vertex   (ready_vertex),
    .older          (older),
    .fresh          (fresh),
    .bound          (cfg_bound),
    .store_req      (store_req),
    .store_grant    (store_grant),
    .access_valid   (access_valid),
    .access_head    (access_head),
    .access_pop     (access_pop),
    .grant          (grant),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .p1_valid       (p1_valid),
    .p1             (p1)
  );

  // context and lane SRAMs
  logic        p2_valid;
  item_t       p2;
  logic [9:0]  context_pc;
  logic [9:0]  fetch_pc;
  logic        p3_valid;
  fetched_t    p3;
  logic        context_write;
  logic [7:0]  context_address;
  logic [31:0] context_data;
  logic [7:0]  lane_address;
  logic [63:0] lane_data;
  logic [63:0] lane_mask;

  context_unit u_context (
    .clk             (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .p1_valid        (p1_valid),
    .p1              (p1),
    .p2_valid        (p2_valid),
    .p2              (p2),
    .context_pc      (context_pc),
    .fetch_pc        (fetch_pc),
    .p3_valid        (p3_valid),
    .p3              (p3),
    .context_write   (context_write),
    .context_address (context_address),
    .context_data    (context_data),
    .lane_write      (lane_write),
    .lane_address    (lane_address),
    .lane_data       (lane_data),
    .lane_mask       (lane_mask),
    .compare_write   (compare_write),
    .compare_slot    (compare_slot),
    .compare_pred    (compare_pred),
    .compare_result  (compare_result),
    .compare_mask    (compare_mask),
    .launch_valid    (launch_valid),
    .launch_slot     (launch_slot),
    .launch_data     (launch_queue ? fragment_data : vertex_data)
  );

  // program store
  logic [63:0] instruction;

  program_store u_store (
    .clk         (core_clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .p2_valid    (p2_valid),
    .p2          (p2),
    .context_pc  (context_pc),
    .vtx_base    (cfg_vtx_base),
    .frag_base   (cfg_frag_base),
    .fetch_pc    (fetch_pc),
    .p3_valid    (p3_valid),
    .p3          (p3),
    .store_write (store_write),
    .store_index (store_index),
    .store_half  (store_half),
    .store_wdata (store_wdata),
    .store_done  (store_done),
    .store_rdata (store_rdata),
    .instruction (instruction)
  );

  // decode and issue
  logic p4_valid;

  issue_unit u_issue (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .p3_valid            (p3_valid),
    .p3                  (p3),
    .instruction         (instruction),
    .issue_valid         (issue_valid),
    .issue_slot          (issue_slot),
    .issue_op            (issue_op),
    .issue_mask          (issue_mask),
    .context_write       (context_write),
    .context_address     (context_address),
    .context_data        (context_data),
    .lane_write          (lane_write),
    .lane_address        (lane_address),
    .lane_data           (lane_data),
    .lane_mask           (lane_mask),
    .update_valid        (update_valid),
    .update_slot         (update_slot),
    .update_done         (update_done),
    .update_instruction  (update_instruction),
    .update_wait         (update_wait),
    .update_texture      (update_texture),
    .update_compare      (update_compare),
    .update_compare_mask (update_compare_mask),
    .update_end          (update_end),
    .access_push         (access_push),
    .access_entry        (access_entry),
    .p4_valid            (p4_valid)
  );

  // idle for the status snapshot
  assign status_idle = ~|resident
                     & ~vertex_head
                     & ~fragment_head
                     & ~p1_valid
                     & ~p2_valid
                     & ~p3_valid
                     & ~p4_valid
                     & ~access_valid;

  // five-cycle select-to-issue latency, off while the reset is high or still unknown
  property pick_to_issue;
    @(posedge core_clk) disable iff (core_reset !== 1'b0)
      ($past(pick_valid, 5) && !$past(core_reset, 1) && !$past(core_reset, 2) && !$past(core_reset, 3) && !$past(core_reset, 4) && !$past(core_reset, 5))
      |-> (issue_valid && issue_slot == $past(pick_slot, 5));
  endproperty

  assert property (pick_to_issue);

endmodule
