=====================================
R06: closure of the layout by classes
=====================================

R06 is the series of flow runs that took the R05 layout to a clean partial
sign-off, one class of miss at a time. The RTL is commit 9a75522 (two held
plan entries, see the hop latency class below), 94,308 cells and 15,609 flops
after synthesis, in the outline frozen at R05. The final layout of the series
was timed by sign-off's placement, antenna, electrical, parasitics, slack,
clocks and routing checks (``--only``), which all passed.

Setup at the slow corner
========================

R05 failed setup in functional mode by 0.023 ns on two lane product registers
driving their first segment's last tap, while the flow's own extraction read
+0.165 ns there. The cause was not the path but the parasitics: sign-off
extracts with the kit's rules and scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one (the capacitance unit of its SPEF files),
while the flow read its extraction unscaled. On equal nets the two extractors
agree closely where it matters::

    flow net (fF)   nets  median    10%    90%   sign-off over flow
         2 to 4      17923   0.917  0.853  0.971
         4 to 8      15132   0.946  0.892  0.986
         8 to 16     15156   0.950  0.902  0.988
        16 to 32      4550   0.979  0.941  1.006
        32 to 64      1852   0.995  0.975  1.028
        64 to 128     1277   1.003  0.990  1.034
       128 to 256      196   1.004  0.995  1.019

The flow now reads a copy of its SPEF at each corner with sign-off's factor
(``flow/parasitics.tcl``). ``make correlation`` times the final layout's 2,000
worst endpoints of each check on both sources and compares the 300 worst by
sign-off (flow minus sign-off, ns):

=====================  =====  ==============  ==========  =========  ========  ========
Layout, parasitics     Check  Sign-off worst  Flow worst  Mean diff  Min diff  Max diff
=====================  =====  ==============  ==========  =========  ========  ========
late R05 variant,      setup  0.2249          0.3070      +0.0466    -0.0111   +0.3129
flow unscaled          hold   0.0778          0.0788      +0.0019    -0.0080   +0.0169
late R05 variant,      setup  0.2249          0.1590      -0.0658    -0.0992   -0.0010
flow scaled            hold   0.0778          0.0781      +0.0005    -0.0028   +0.0037
R06 final,             setup  0.2740          0.1935      -0.0668    -0.1131   +0.0071
flow scaled            hold   0.1126          0.1141      +0.0009    -0.0031   +0.0060
=====================  =====  ==============  ==========  =========  ========  ========

Unscaled, the flow read the core registers' read path (``register_read_data``)
up to 0.16 ns better than sign-off, which is why a larger flat margin in R05
only moved the miss there. Scaled, it reads setup no better than sign-off
within 0.007 ns. The margins of the specification's parasitics section follow
from this table and from the stage-to-stage slack of the same netlist: the
worst setup fell from +0.292 ns (tree, estimated) to +0.194 ns (detailed
route, scaled extraction), and fast-corner hold from +0.051 to +0.029 ns.

No RTL change was needed for setup: the lane broadcast has +0.27 ns at
sign-off, so the product registers were not copied per segment.

======================================  ============  ============
Figure                                  R05           R06 final
======================================  ============  ============
setup, slow corner, func (sign-off)     -0.023 ns     +0.275 ns
hold, fast corner (sign-off)            +0.075 ns     +0.114 ns
ECO aim for hold                        0.05 ns       0.08 ns
======================================  ============  ============

Hold at the fast corner
=======================

Hold reads within 0.006 ns of sign-off on the scaled extraction, so the ECO
aims at 0.08 ns, the 0.075 ns kept at sign-off plus that residual, in place of
the tree's 0.05 ns. The ECO found +0.013 ns on the routed layout and left
+0.114 ns, which sign-off read as +0.114 ns.

Global route
============

The late R05 variant, with its 0.75 ns slew limit, overflowed by 162 tracks on
126 gcell edges. The congestion report put them in two places: the channel in
front of the gap's west side, and the gap's east side along beam state memory
1, on the beam state memories' own read and write data and the retention
loop's products. Each row below is one layout to global route on 4 threads
(overflow in tracks over the adjusted capacity; setup at global route):

=====  ==========================================================  ========  =========
Run    Change from the row above or from the base                  Overflow  GR setup
=====  ==========================================================  ========  =========
base   140 um channel, gap filled like the middle band             162       -0.111
v1     gap between its corridors filled to 40% at most              84       -0.242
v2     v1 with a 150 um channel                                     21       n/a
v3     v2 with the gap at 25%                                       56       n/a
v4     v1 with a 160 um channel                                     20       -0.026
v5     v4 with a 340 um gap                                         29       -0.100
v6     v2 with a 340 um gap                                         48       -0.089
v7     v4 with the facing edges on the 7.2 um gcell grid            33       +0.085
v9     v7 with 40% also over the channel and band at the mouths    1616      -0.262
v11    v7 with a 1.5 ns slew limit                                  36       -0.351
v12    v7 with Metal2 reserved at 0.6 in place of 0.65              29       +0.085
v13    v7 with a 180 um channel                                    101       -0.015
v14    v7 with a 200 um channel                                     80       +0.090
=====  ==========================================================  ========  =========

A wider channel or gap did not lower the overflow further, nor did more
rounds of the router (100 or 250 in place of 50: 33 both). The map of v7 showed
the residue at the gap's corners, on the beam state memories' data nets that
turn out of the gap towards the prefetch, the retention loop and the core
registers in the middle band. Turning the beam state memories so that their
pins face the middle band (MX) removed that traffic from the gap:

=====  ==========================================================  ========  =========
Run    Layout on the RTL of 9a75522                                Overflow  GR setup
=====  ==========================================================  ========  =========
r1     v7 geometry, Metal3 and upper layers reserved at 0.4, 0.05   17       n/a
v15    r1 with the beam state memories facing the middle band        8       +0.003
r2     v15 with their pin edge on the gcell grid                     10       n/a
final  r2 with Metal3 reserved at 0.35                               4       +0.241
=====  ==========================================================  ========  =========

The 4 tracks left are one each on 4 edges at the north-west corner of beam
state memory 1, where the history memories' read data turns out of the gap to
the retention loop. Every edge still has free tracks, and detailed routing is
clean. Three well-founded attempts (the gap's fill and grid, the memories'
orientation, the upper-layer reservations) took it from 162 to 4, and the
rest stands in ``signoff/pending`` as ``route-overflow``; the routing gate of
CI now reads the congestion report.

Four-state reset check on the final netlist
===========================================

Twelve chains ended on registers loaded from SRAM read data, so ``scan_out``
was unknown after reset in functional mode. The scan stitch now moves a chain's
end back past such registers, as it does past synchronizer first stages; the
check passes all 16 ports on the final netlist, and its pending row was
removed.

Electrical
==========

Slew, capacitance and fanout pass at sign-off (19 of 19 items). The memories'
``A_DOUT`` capacitance limit of 6.4e-14 in a 1 pF library unit cannot be met by
any net. Read as farads it is 0.064 pF, the end of the delay tables. The
largest extracted load on a memory output of the final layout is 0.011 pF at
the slow corner (ECO report). The router's warning on it is in the tools
notes.

Hop latency
===========

The bench now counts the hop latency from the plan's opening (the later of
start + tau - G and the end of the previous window) instead of the design's
own hop event. On the frozen RTL the ticks run then failed::

    hop 0: beam 1 opens at cycle 18, in force from input cycle 26, latency 8
    hop 19: beam 15 opens at cycle 10259, in force from input cycle 10265, latency 6
    hop 20: beam 16 opens at cycle 10267, in force from input cycle 10274, latency 7

The causes were that an entry was fetched only after the previous hop, ready
8 cycles later, and that entry 0 of an unforeseen superframe was fetched only
when its tick acted. Commit 9a75522 holds two fetched entries with a shadow set
each and refuses, as the plan requires, an entry 0 fetched at its tick that
would open before count 8 (SR-7 in the design review). Two windows cut short
back to back now open on time. Three windows of 3, 2 and 4 cycles in a row
still outrun the two held entries, since one fetch takes 9 cycles: the third
is skipped and the dwell after it opens 9 cycles late, so the ticks run fails.
A fetch that starts an entry every cycle, with about five held entries, would
meet the bound for any plan; it was not built in this series, and the miss is
listed in ``signoff/pending``.

Not checked in R06
==================

The function, logic, power and deck checks of sign-off were not part of these
partial runs; they ran in the whole sign-off run that follows.
