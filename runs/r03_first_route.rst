===================================
R03: clock trees and first routing
===================================

The flow ran from synthesis to the final layout on commit 4ff0c44. Clock
trees, routing and the ECO stage take about five minutes on 8 threads, and the
whole flow about ten.

====================  ==========  ==========  ==========  ==========
Stage                 Setup (ns)  TNS (ns)    Hold (ns)   Corner
====================  ==========  ==========  ==========  ==========
clock tree            +0.380      0           +0.054      slow / fast
global route          -0.748      -1.742      +0.040      slow / fast
detailed route        +0.376      0           +0.054      slow / fast
ECO                   +0.371      0           +0.072      slow / fast
====================  ==========  ==========  ==========  ==========

Global routing had no overflow, and detailed routing left no router
violation. Global route reads slow because its wire estimate is pessimistic,
as the kit's notes lead one to expect; the extracted layout is better again.

The memories are clocked 0.86 to 0.90 ns ahead of the registers' mean at the
slow corner, inside the planned 0.5 to 1.0 ns, which turned the placed SRAM
read path of R02 from -0.086 ns into a margin. The AXI tree's mean latency is
within 0.1 ns of the core tree's.

An earlier pass of the same stages ended at -0.193 ns after detailed routing
on the core registers' read path (``u_axi_slave.register_request`` to
``u_core_registers.register_read_data``). Placement density and the ECO
stage's repair on extracted parasitics closed it; sign-off's own extraction
then gave +0.130 ns.
