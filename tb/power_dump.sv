`timescale 1ns/1ps

// a second top beside tb_godollo_bhs, so that the testbench itself writes no file
module power_dump;
  string file;
  real   from_ns;
  real   to_ns;

  // Each bound is taken 1 ps early, so the window holds the clock edge at its start and not the one at its
  // end. Only the nets of dut are dumped, because the cells' inner wires would make the file four times
  // larger, and the cell pins are named from the netlist afterwards. The run stops with its window, since an
  // identical run to the end has already passed and printed the bounds.
  initial
    if ($value$plusargs("activity_vcd=%s", file)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
          || to_ns <= from_ns || from_ns < 0.001)
        $fatal(1, "power_dump: +activity_from_ns and +activity_to_ns must give a window");
      $dumpfile(file);
      #(from_ns - 0.001);
      $dumpvars(1, tb_godollo_bhs.dut);
      #(to_ns - from_ns);
      $dumpoff;
      $finish;
    end
endmodule
