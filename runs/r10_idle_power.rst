===========================================================
R10: idle power by the project's check and by sign-off
===========================================================

R10 measures the dark interval's standard-cell power against the sustained
dwell's on the release layout of R09 (the final DEF, netlist and SPEF of
commit 1fd554f, unchanged), once with each power engine. It consists of three
runs on the configuration of commit 5087da1, one after the other:

- ``signoff run signoff/godollo_bhs.toml --only power -j 4`` for the dwell
  (11.5 minutes),
- ``signoff run signoff/godollo_bhs_dark.toml --only power -j 4`` for the dark
  interval (11.3 minutes), a copy of the first configuration whose power
  window runs from ``dark_start_ns`` to ``dark_end_ns``,
- ``make idle-power``, the project's own check (4.9 minutes).

``make idle-power-signoff`` then formed sign-off's ratio from the two runs'
reports.

Ratios
======

Both ratios are within the specification's limit of 15%:

========================  ============  ============  ========
Check                     Dwell         Dark          Ratio
========================  ============  ============  ========
project's own check       191.967 mW    10.939 mW     5.70%
sign-off's power check    226.737 mW    13.635 mW     6.01%
========================  ============  ============  ========

Standard-cell power is the total less the memories (8.098 mW in the dwell and
0.528 mW in the dark interval, the same in both engines) and the pads (none).
The dwell run repeats R09's sign-off figures to the last digit, 234.835 mW in
all. The two checks end with::

    idle_power: dark 10.939 mW is 5.70% of dwell 191.967 mW, within the limit of 15%
    idle_power_signoff: dark 13.635 mW is 6.01% of dwell 226.737 mW, within the limit of 15%

Where the figures part
======================

The own check's groups are those of the router's power report. Sign-off's are
its own: the registers, the cells that drive a clock pin (buffers and clock
gates, 3,264 cells), and the rest. The groups agree except for the registers:

==================  ===========  ===========  ===========  ===========
Group               Dwell, own   Dwell,       Dark, own    Dark,
                                 sign-off                  sign-off
==================  ===========  ===========  ===========  ===========
registers           104.872 mW   140.386 mW   3.002 mW     5.819 mW
combinational       48.624 mW    48.641 mW    0.363 mW     0.366 mW
clock network       38.471 mW    37.711 mW    7.574 mW     7.451 mW
memories            8.098 mW     8.098 mW     0.528 mW     0.528 mW
==================  ===========  ===========  ===========  ===========

Switching power agrees within 1.4 mW (63.4 against 62.1 mW in the dwell), on
the flow's SPEF and on sign-off's own extraction respectively. The difference
is register internal power, 35.5 mW in the dwell and 2.8 mW in the dark
interval. R09's record set sign-off's internal power with the memories
(172.7 mW) beside the own check's without them (128.6 mW). With the memories
on both sides the gap is 36.1 mW (172.7 against 136.7 mW).

Activity
========

The two simulations give the same activity. The own check dumps the 109,560
one-bit nets under the testbench's ``dut`` and annotates 392,455 cell pins and
the 325 port bits from the dump. The 294 cell pins left over sit on the 292
connected bits of the bus ports, which the dump holds as vectors. They are the
input buffers and antenna diodes behind input bits and the drivers of output
bits, and the router propagates their activity from the annotated port or
input pin. Sign-off samples 83,216 signals in its own simulation and sets all
392,749 cell pins from them, so no pin falls back to a default. Neither
simulation has cell delays, and neither counts glitches.

Given sign-off's per-pin activity in place of its own dump, the router gives
the same power as the own check, 200.11 against 200.06 mW for the dwell and
11.467 mW for the dark interval in both cases. Clock gates and gated clock
nets are priced from simulated activity in both engines, and the memories from
the same Liberty views (sign-off's copies differ only in one timing arc type).

Cause
=====

The engines differ on the internal power of an input pin that Liberty
describes by several ``internal_power`` groups, some with a ``when`` condition
and one without. The router weights each conditional group by the probability
of its state and applies the unconditional group to the states that no
condition names. The engine that sign-off's power check runs (OpenROAD)
applies the unconditional group at full weight and adds each conditional group
by its probability.

The clock pin of the scan flops (``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``,
15,609 in all) has seven conditional groups and an unconditional one of nearly
the same energy. In functional mode two of the conditions (D and Q both high or
both low, with the reset released and scan off) hold in every cycle in which a
flop keeps its value, and in those
cycles sign-off counts the clock pin's energy twice. ``make power-groups``
prices one flop in both engines, with its clock at 0.1 transitions per ns and
an input slew of 18.6 ps:

=========================  ===========  ======================
D and Q                    Router       Sign-off's engine
=========================  ===========  ======================
both high                  1.105 uW     2.198 uW
each high half the time    1.091 uW     1.638 uW
D high, Q low              1.093 uW     1.093 uW
=========================  ===========  ======================

The cells bear it out. With the same activity, the router puts 89.5 mW into
the ``sg13g2_sdfrbpq_1`` cells where sign-off puts 124.0 mW, and 2.2 against
3.4 mW into the ``sg13g2_sdfrbpq_2`` cells. In the dark interval the figures
are 2.3 against 4.5 mW and 0.6 against 1.3 mW. Sign-off's engine, run by hand
on the own check's netlist, SPEF and constraints with sign-off's dwell
activity, gave:

=============================================  ==========  ==================
Engine, with sign-off's dwell activity         Total       Register internal
=============================================  ==========  ==================
router                                         200.11 mW   91.69 mW
sign-off's engine                              237.60 mW   128.58 mW
sign-off's engine, reduced Liberty copy        203.47 mW   95.07 mW
sign-off's power check                         234.84 mW   n/a
=============================================  ==========  ==================

The reduced copy of the typical Liberty file lacks the 162 conditional groups
of input pins that also have an unconditional group. It brings sign-off's
engine within 3.4 mW of the router. The remaining 2.76 mW between the second
row and sign-off come from sign-off's own extraction and its power run, which
reads the port loads and transitions but not the mode's clocks.

The extra energy is paid at each clock edge of a flop that holds its value, so
it follows the registers' clock activity. In the dark interval the clock gates
stop most register clocks, and the clock network, which both engines price
alike, carries most of the power. Sign-off therefore adds 2.7 mW to the dark
interval against 34.8 mW to the dwell, and the ratio moves from 5.70% to
6.01%. Had the 34.8 mW been in the clock network, which runs in both windows,
the dark interval would have come to about 20% of the dwell.

In the reading of Liberty that the router follows, the unconditional group
stands for the states without a condition of their own. Sign-off's figure then
counts the clock energy of a holding flop twice, and its dwell power is about
34 mW high, the difference between the second and third rows above.

Not checked
===========

- Glitch power, since neither simulation has cell delays.
- Corners other than the typical one.
- Any layout other than R09's, in particular the strobe ECO's.
- The router and sign-off's engine on sign-off's activity, and sign-off's
  engine with the reduced Liberty copy, were run by hand outside make. The
  copy is not kept.
- The 2.76 mW between sign-off's engine on the flow's files and sign-off's own
  run is not split between extraction and constraints.
- The two engines' groups were compared in total and by cell type, not
  instance by instance.
