// port activity of the bench's workload, for the power test of placement and repair
module workload_ports;
  string file;

  initial begin
    if (!$value$plusargs("vcd=%s", file)) $fatal(1, "workload_ports: no +vcd=FILE given");
    $dumpfile(file);
    $dumpvars(1, tsq_tb.dut);
  end
endmodule
