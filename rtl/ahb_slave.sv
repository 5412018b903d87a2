module ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_en,

  // bus
  input  logic        ahb_hsel,
  input  logic [13:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // registers
  output logic        reg_write,
  output logic [3:0]  reg_index,
  input  logic [31:0] reg_read_value,

  // program store access
  input  logic        core_in_reset,
  output logic        store_pending,
  output logic        store_write,
  output logic [9:0]  store_index,
  output logic        store_half,
  input  logic        store_ack,
  input  logic [31:0] ack_data
);

  // address phase
  logic accept;
  logic bad_access;
  logic store_target;
  logic register_access;
  logic store_start;
  logic error_start;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign bad_access = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || (ahb_haddr[13] && ahb_haddr[12:6] != '0);
  assign store_target = !ahb_haddr[13];
  assign register_access = accept && !bad_access && !store_target;
  assign store_start = accept && !bad_access && store_target && !core_in_reset;
  assign error_start = accept && (bad_access || (store_target && core_in_reset));

  // address and direction of the transfer
  logic [13:2] address;
  logic        write;
  logic        address_clk;

  clock_gate u_gate_address (
    .clk         (fab_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= ahb_haddr[13:2];
    write <= ahb_hwrite;
  end

  assign reg_index = address[5:2];
  assign store_write = write;
  assign store_index = address[12:3];
  assign store_half = address[2];

  // data phase
  logic read_phase;
  logic store_pending_next;
  logic error_first;

  // a core reset seen at the acknowledge edge still ends the access with ERROR
  assign store_pending_next = store_start || (store_pending && !store_ack && !core_in_reset);
  assign error_first = error_start || (store_pending && core_in_reset);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      reg_write <= 1'b0;
      read_phase <= 1'b0;
      store_pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      reg_write <= register_access && ahb_hwrite;
      read_phase <= (register_access && !ahb_hwrite) || (store_ack && !write);
      store_pending <= store_pending_next;
      ahb_hreadyout <= !error_first && !store_pending_next;
      ahb_hresp <= error_first || (ahb_hresp && !ahb_hreadyout);
    end
  end

  // read half of a store access
  logic [31:0] read_half;
  logic        read_half_clk;

  clock_gate u_gate_read_half (
    .clk         (fab_clk),
    .enable      (store_ack && !write),
    .test_enable (scan_en),
    .gclk        (read_half_clk)
  );

  always_ff @(posedge read_half_clk) begin
    read_half <= ack_data;
  end

  // read data
  always_comb begin
    if (!read_phase) begin
      ahb_hrdata = '0;
    end else if (address[13]) begin
      ahb_hrdata = reg_read_value;
    end else begin
      ahb_hrdata = read_half;
    end
  end

  // checks
  always_ff @(posedge fab_clk) begin
    if (fab_rst_n) begin
      assert (!store_ack || store_pending);
      assert (!accept || ahb_hreadyout);
    end
  end

endmodule
