// =============================================================================
// power_window.sv
// Net dump of the testbench's design in one window
// =============================================================================

`timescale 1ns / 1ps

module power_window;

  string  dump_file;
  longint from_ns;
  longint to_ns;

  // Only the nets of the netlist are dumped, not the inside of its cells.
  initial begin
    if ($value$plusargs("window_dump=%s", dump_file) && $value$plusargs("window_from_ns=%d", from_ns)
        && $value$plusargs("window_to_ns=%d", to_ns)) begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(1, falcon_foe_tb.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("WINDOW %0d %0d %s", from_ns, to_ns, dump_file);
    end
  end

endmodule
