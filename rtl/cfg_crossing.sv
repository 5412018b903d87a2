module cfg_crossing (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // fabric side
  input  logic        config_write,
  input  logic        ctrl_enable,
  input  logic [9:0]  vtx_base,
  input  logic [9:0]  frag_base,
  input  logic [7:0]  bound,
  input  logic        store_pending,
  input  logic        store_write_fab,
  input  logic [9:0]  store_index_fab,
  input  logic        store_half_fab,
  input  logic [31:0] store_wdata_fab,
  output logic        store_ack,
  output logic [31:0] ack_data,
  output logic        core_in_reset,

  // core side
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_open_next,
  output logic [9:0]  cfg_vtx_base,
  output logic [9:0]  cfg_frag_base,
  output logic [7:0]  cfg_bound,
  output logic        store_req,
  input  logic        store_grant,
  output logic        store_write,
  output logic [9:0]  store_index,
  output logic        store_half,
  output logic [31:0] store_wdata,
  input  logic        store_done,
  input  logic [31:0] store_rdata
);

  // reset state of each side
  logic fab_reset_flag;
  logic core_reset_registered;
  logic fab_in_reset;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_reset_flag <= 1'b1;
    end else begin
      fab_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    core_reset_registered <= core_reset;
  end

  sync_2ff u_sync_fab_reset (
    .clk (core_clk),
    .d   (fab_reset_flag),
    .q   (fab_in_reset)
  );

  sync_2ff u_sync_core_reset (
    .clk (fab_clk),
    .d   (core_reset_registered),
    .q   (core_in_reset)
  );

  // fabric side request
  logic        req;
  logic        ack;
  logic        ack_seen;
  logic        config_dirty;
  logic        held_store;
  logic [43:0] held_data;
  logic        crossing_free;
  logic        raise;
  logic        held_clk;

  assign crossing_free = !req && !ack_seen && !core_in_reset;
  // no request, and so no load of the held data, while the fabric is in reset
  assign raise = fab_rst_n && crossing_free && (config_dirty || store_pending);
  assign store_ack = req && held_store && ack_seen && !core_in_reset;

  // a register write at the sending edge keeps the configuration dirty, so it is sent again
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= config_write || core_in_reset || (config_dirty && !crossing_free);
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      req <= 1'b0;
    end else begin
      req <= raise || (req && !ack_seen && !core_in_reset);
    end
  end

  clock_gate u_gate_held (
    .clk         (fab_clk),
    .enable      (raise),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  // a configuration uses the low 29 bits, a store access all 44
  always_ff @(posedge held_clk) begin
    held_store <= !config_dirty;
    held_data[43] <= store_write_fab;
    held_data[42] <= store_half_fab;
    held_data[41:32] <= store_index_fab;
    if (config_dirty) begin
      held_data[31:0] <= {3'b000, ctrl_enable, vtx_base, frag_base, bound};
    end else begin
      held_data[31:0] <= store_wdata_fab;
    end
  end

  sync_2ff u_sync_ack (
    .clk (fab_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // core side accept
  logic req_seen;
  logic armed;
  logic busy;
  logic accept;
  logic accept_config;
  logic accept_store;

  sync_2ff u_sync_req (
    .clk (core_clk),
    .d   (req),
    .q   (req_seen)
  );

  assign accept = req_seen && !ack && !busy && !fab_in_reset && armed;
  assign accept_config = accept && !held_store;
  assign accept_store = accept && held_store;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      ack <= 1'b0;
      store_req <= 1'b0;
    end else begin
      armed <= armed || !req_seen;
      busy <= accept_store || (busy && !store_done);
      ack <= req_seen && (accept_config || store_done || ack);
      store_req <= accept_store || (store_req && !store_grant);
    end
  end

  // configuration copy
  logic config_clk;

  clock_gate u_gate_config (
    .clk         (core_clk),
    .enable      (accept_config || core_reset),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (core_reset) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_vtx_base <= '0;
      cfg_frag_base <= '0;
      cfg_bound <= '0;
    end else begin
      cfg_valid <= 1'b1;
      cfg_enable <= held_data[28];
      cfg_vtx_base <= held_data[27:18];
      cfg_frag_base <= held_data[17:8];
      cfg_bound <= held_data[7:0];
    end
  end

  // launch links open after this edge, so that the readies can be registers
  assign cfg_open_next = !core_reset && (accept_config ? held_data[28] : (cfg_valid && cfg_enable));

  // store access copy
  logic store_clk;

  clock_gate u_gate_store (
    .clk         (core_clk),
    .enable      (accept_store),
    .test_enable (scan_en),
    .gclk        (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_write <= held_data[43];
    store_half <= held_data[42];
    store_index <= held_data[41:32];
    store_wdata <= held_data[31:0];
  end

  // read half returned with the acknowledge
  logic ack_data_clk;

  clock_gate u_gate_ack_data (
    .clk         (core_clk),
    .enable      (store_done && !store_write && !core_reset),
    .test_enable (scan_en),
    .gclk        (ack_data_clk)
  );

  always_ff @(posedge ack_data_clk) begin
    ack_data <= store_rdata;
  end

  // handshake checks
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n) begin
      assert (!(raise && req));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!store_grant || store_req);
      assert (!store_done || (busy && !store_req));
    end
  end

endmodule
