==================================================
R13: power levers for release 1.3 on trial layouts
==================================================

R13 judges the levers of release 1.3 on two trial layouts, each built from
synthesis to the final layout with the release flow and judged by sign-off's
power, slack, clocks and electrical checks and by the own power table
(``make power-table``). The trials ran in a scratch clone of commit 3fcf8f3
whose ``rtl/`` and ``tb/`` were patched in place by the three strobe patches
and by the first form of the lane patch. That form declared an earlier sign
for tap 0 too, which synthesis removed as unused. The committed patch (978c4aa)
leaves it out, and its synthesis gives the same 83,275 cells and 11,791 flops.
Release 1.3's own layout and sign-off are the R14 record.

Choice of levers
================

The R12 table puts 188.2 of the dwell's 234.8 mW (sign-off's figure) into the
correlator with its share of the clock tree, and 122.8 mW into the
correlator's 11,239 registers alone. They hold their value at about half of
their edges, and all are clocked in every cycle of a dwell, so clock gating
has nothing to take there. The 1,996 registers that hold at 99% or more of
their edges in other units cost 6.9 mW in all, and the clock network 37.7 mW,
of which the buffers' internal power is 16.1 mW. The levers therefore came in
that order:

1. Fewer registers in the correlator lanes (RTL, ``lp/rtl.patch``, SR-10): a
   register after every four taps instead of every tap, and a product history
   shared by both parts. The correlator drops from 11,239 to 7,421 registers.
2. Smaller buffers at the sink clusters of the clock tree (flow setting, the
   tree builder's ``-sink_clustering_buffer sg13g2_buf_2``): the tree builder
   had chosen ``sg13g2_buf_4`` for 922 of the 1,665 cluster drivers, at twice
   the internal energy of ``sg13g2_buf_2`` per edge, for clusters of at most 8
   clock pins.

Results
=======

Both trials met timing in the flow and in sign-off's slack, clocks and
electrical checks (``signoff run ... --only slack,clocks,electrical -j 4``,
about 15 minutes each). Power is sign-off's ``--only power`` run (12 minutes)
and the own check's engine in ``make power-table`` on the same netlist, on the
flow's extraction. Cells are the placed standard cells without fill and
decap, and the area is theirs.

============================  ============  ============  ============
Figure                        R11 layout    Lever 1       Levers 1, 2
============================  ============  ============  ============
sign-off ``power_mw``         234.841       173.895       169.899
own check, dwell              200.071       149.786       146.207
sign-off setup slack (ns)     +0.243        +0.166        +0.145
sign-off hold slack (ns)      +0.118        +0.098        +0.109
flow setup slack (ns)         n/a           +0.088        +0.108
flow hold slack (ns)          n/a           +0.099        +0.108
registers                     15,609        11,791        11,791
cells                         111,617       98,426        98,740
cell area (mm2)               1.938         1.587         1.582
global route over capacity    2 tracks      1 track       2 tracks
============================  ============  ============  ============

Each lever's saving by group, in mW, sign-off first and the own check second:

==============  ===============  ===============  ===============
Group           Lever 1          Lever 2          Both
==============  ===============  ===============  ===============
registers       -46.42 / -35.53  -0.35 / +0.04    -46.77 / -35.49
clock network   -8.07 / -8.24    -3.64 / -3.61    -11.71 / -11.85
combinational   -6.46 / -6.52    -0.01 / -0.01    -6.46 / -6.52
memories        0.00 / 0.00      0.00 / 0.00      0.00 / 0.00
total           -60.95 / -50.29  -4.00 / -3.58    -64.94 / -53.86
==============  ===============  ===============  ===============

Both engines see both levers. Sign-off's engine sees 10.7 mW more of the
first, all in the registers, because it counts the clock pin's energy twice at
an edge where a flop holds (R10), and every removed register was clocked at
every edge. The clock network's saving is the same in both engines.

Lever 2 took the buffers' internal power from 12.53 to 9.45 mW, the input
capacitance of the tree's buffers from 2.03 to 1.68 mW of switching, and the
wire from 6.64 to 6.43 mW (sign-off's figures). The tree has 2,370 buffers
against 2,169, since a cluster driver of the smaller cell serves fewer sinks
at the longest edges. It cost 0.021 ns of setup slack at sign-off and gave
0.011 ns of hold slack.

With both levers the dwell is at 169.9 mW, 27.7% below release 1.2 and
41.4 mW under the goal of 211.3 mW.

Levers not taken
================

- Clock gating of the registers that hold in the predictor, the beam-state
  unit and the configuration copies: 6.9 mW at most in sign-off's figure, and
  an RTL change of its own in units that the bench exercises less than the
  lanes. Not tried, since the first two levers met the goal four times over.
- Cell sizes on paths with slack: the combinational power is 42.2 mW, mostly
  in the lanes' adders, which are already small cells. Not tried.
- Gates placed near their sinks: the root gates sit at the root, and the
  branches below them carry nearly all the tree. Not tried.

Not checked
===========

- The trials' bench, coverage, mutants, DRC, LVS, antennas and IR drop; R14
  runs them on the release layout.
- Glitch power, corners other than the typical one, and the dark interval.
