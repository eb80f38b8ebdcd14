=======================================
R01: first synthesis and the lane count
=======================================

The first synthesis of the full RTL set ``LANES``. Both counts came from the
project's synthesis script at the slow corner, flat, with registers kept as
written (commit 6c71013 for three lanes, and the same RTL with ``LANES`` = 4 in
``bhs_pkg`` for four). Cells include the eight SRAMs, and flops are counted
before the scan swap.

=======  ========  ======  ===================  ================================
LANES    Cells     Flops   Cell area (mm2)      Verdict
=======  ========  ======  ===================  ================================
3        92,116    15,264  1.543 (1.765 scan)   within the scan budget
4        114,600   18,947  not kept             over 17,600 flops
=======  ========  ======  ===================  ================================

Four lanes come nearer the planned 105,000 cells (9,600 over against 12,900
under), but they need 18,947 flops, which 16 chains of 1,100 cannot hold. The
lane count is therefore 3. A lane alone maps to about 21,000 cells and 3,800
flops, so each lane is close to a quarter of the block as planned. The flops
outside the lanes came to about 4,000, 500 more than the plan's estimate,
mostly the beam-state unit's code copies and the front end's pipeline.

The starting utilization counts every flop at its scan flop's area: 1.765 mm2 of
cells and 0.613 mm2 of SRAM give a 3:2 core of 2404.32 x 1602.72 um at 61.7%.
