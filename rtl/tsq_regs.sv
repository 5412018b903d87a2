module tsq_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,

  // bus side
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [31:0] wdata,
  output logic [31:0] read_value,

  // configuration
  output logic        ctrl_enable,
  output logic [9:0]  vtx_base,
  output logic [9:0]  frag_base,
  output logic [7:0]  bound,
  output logic        config_write,

  // status snapshot
  input  logic        core_in_reset,
  input  logic        status_copy,
  input  logic [6:0]  snapshot_count,
  input  logic        snapshot_idle,
  input  logic [1:0]  snapshot_error,
  input  logic [5:0]  snapshot_tag
);

  localparam logic [3:0] IndexCtrl = 4'd0;
  localparam logic [3:0] IndexVtxBase = 4'd1;
  localparam logic [3:0] IndexFragBase = 4'd2;
  localparam logic [3:0] IndexBound = 4'd3;
  localparam logic [3:0] IndexStatus = 4'd4;
  localparam logic [3:0] IndexError = 4'd5;

  logic write_ctrl;
  logic write_vtx_base;
  logic write_frag_base;
  logic write_bound;
  logic write_error;

  assign write_ctrl = write && index == IndexCtrl;
  assign write_vtx_base = write && index == IndexVtxBase;
  assign write_frag_base = write && index == IndexFragBase;
  assign write_bound = write && index == IndexBound;
  assign write_error = write && index == IndexError;
  assign config_write = write && index[3:2] == 2'b00;

  // the gates also open while fab_rst_n is low, so that a reset held from power-up reaches these flops at the first
  // clock edge, as it does every ungated flop, and simulation from a random start state agrees with the hardware
  logic in_reset;

  assign in_reset = !fab_rst_n;

  // configuration registers
  logic vtx_base_clk;
  logic frag_base_clk;
  logic bound_clk;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= wdata[0];
    end
  end

  clock_gate u_gate_vtx_base (
    .clk         (fab_clk),
    .enable      (write_vtx_base || in_reset),
    .test_enable (scan_en),
    .gclk        (vtx_base_clk)
  );

  always_ff @(posedge vtx_base_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      vtx_base <= '0;
    end else begin
      vtx_base <= wdata[9:0];
    end
  end

  clock_gate u_gate_frag_base (
    .clk         (fab_clk),
    .enable      (write_frag_base || in_reset),
    .test_enable (scan_en),
    .gclk        (frag_base_clk)
  );

  always_ff @(posedge frag_base_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      frag_base <= '0;
    end else begin
      frag_base <= wdata[9:0];
    end
  end

  clock_gate u_gate_bound (
    .clk         (fab_clk),
    .enable      (write_bound || in_reset),
    .test_enable (scan_en),
    .gclk        (bound_clk)
  );

  always_ff @(posedge bound_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      bound <= '0;
    end else begin
      bound <= wdata[7:0];
    end
  end

  // status
  logic [6:0] status_count;
  logic       status_idle;
  logic       status_clk;

  clock_gate u_gate_status (
    .clk         (fab_clk),
    .enable      (status_copy || in_reset),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status_count <= '0;
      status_idle <= 1'b0;
    end else begin
      status_count <= snapshot_count;
      status_idle <= snapshot_idle;
    end
  end

  // error, write one to clear, a new error wins
  logic [1:0] error_bits;
  logic [5:0] error_tag;
  logic [1:0] error_kept;
  logic [1:0] error_new;
  logic       error_clk;

  assign error_kept = write_error ? error_bits & ~wdata[1:0] : error_bits;
  assign error_new = status_copy ? snapshot_error : 2'b00;

  clock_gate u_gate_error (
    .clk         (fab_clk),
    .enable      (status_copy || write_error || in_reset),
    .test_enable (scan_en),
    .gclk        (error_clk)
  );

  // the snapshot tag is zero when it carries no error bit
  always_ff @(posedge error_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      error_bits <= 2'b00;
      error_tag <= '0;
    end else begin
      error_bits <= error_kept | error_new;
      if (error_kept == 2'b00) begin
        error_tag <= status_copy ? snapshot_tag : 6'd0;
      end
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (index)
      IndexCtrl: read_value[0] = ctrl_enable;
      IndexVtxBase: read_value[9:0] = vtx_base;
      IndexFragBase: read_value[9:0] = frag_base;
      IndexBound: read_value[7:0] = bound;
      IndexStatus: begin
        read_value[6:0] = core_in_reset ? 7'd0 : status_count;
        read_value[8] = status_idle && !core_in_reset;
        read_value[9] = core_in_reset;
      end
      IndexError: begin
        read_value[1:0] = error_bits;
        read_value[13:8] = error_tag;
      end
      default: read_value = '0;
    endcase
  end

endmodule
