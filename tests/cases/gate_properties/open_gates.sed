# every root gate held open: the output gate as sign-off's mutant 13 (the FIFO flag stuck at 1 in its
# enable), the others with their enable tied high
s/assign output_enable = dwell_enable | fifo_nonempty;/assign output_enable = dwell_enable | 1'b1;/
/u_gate_front_end (/,/);/s/(dwell_enable)/(1'b1)/
/u_gate_lane (/,/);/s/(dwell_enable)/(1'b1)/
/u_gate_peak (/,/);/s/(dwell_enable)/(1'b1)/
/u_gate_axi (/,/);/s/(axi_clock_enable)/(1'b1)/
