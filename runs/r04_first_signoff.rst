=============================
R04: first whole sign-off run
=============================

The whole sign-off ran on the final layout of commit 4ff0c44 in 35 minutes,
with the kit's extra DRC rules left out as for a release of this size. It
failed three checks and passed all the others, timing at both corners in both
modes, DRC, LVS, routing, antennas, the grid, IR drop, power, equivalence,
the RTL comparison, gate simulation, coverage and mutants among them.

::

   FAIL  structure    6 of 7 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]]
           what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   FAIL  crossings    1 of 3 items passed
           fail unlisted/func: 266 crossings with no [[crossing]] entry ...
           fail reset/rst_n: s_axi_aresetn to u_axi_slave.request_pending: stage
           1 of 2 (u_axi_slave.request_pending) must feed one flip-flop of its
           own clock and nothing else ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for godollo_bhs

Diagnosis and fixes:

- The low bits of the AXI responses are constant, because the slave answers
  only OKAY or SLVERR. They are listed with that reason.
- The 266 unlisted crossings were the transfers between ``axi_clk`` and
  ``core_clk``, which the SDC times together from a common origin. The
  configuration now states that the two clocks keep a fixed phase.
- The reset item was a real fault. The AXI reset asserts asynchronously, and
  the AXI side's transfer registers were cleared from the reset net and from
  the core-state synchronizer, which that reset also cleared, so their data
  changed between clock edges at the start of an AXI reset, the hazard of the
  second reading's SR-3. Commit d2beefd clears them only from a two-stage
  synchronizer of the AXI reset and from a core-state synchronizer that takes
  no reset from it. Every bench run passes, and the first access after an AXI
  reset is still taken at the sixth edge.
- The record file is written by the next whole run.

========================  ============  ============
Figure                    R04           Specification
========================  ============  ============
setup slack, slow func    +0.130 ns     at least 0
hold slack, fast func     +0.057 ns     at least 0
router violations         0             0
DRC markers               0             0
IR drop                   0.11%         at most 2%
power, workload window    235.2 mW
utilization               64.9%
========================  ============  ============
