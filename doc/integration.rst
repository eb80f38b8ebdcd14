=============================
Godollo-BHS integration notes
=============================

Godollo-BHS is delivered to the chip as one flat hard macro, ``godollo_bhs``, of
2444.64 x 1648.08 um on IHP SG13G2. Its signals use Metal1 to Metal5, its
supplies are vertical TopMetal1 stripes, and TopMetal2 is left to the chip. The
ports and their function are given in the interface specification. This
document gives what the chip needs to place, connect, time and test the macro.

This document is for release 1.3, the whole sign-off run R14 of commit
6eb64c2, which ended in SIGNOFF PASS, and the hand-off views built from it in
a clean clone of commit 2f493cd. Release 1.3 has release 1.2's function, pins,
pin order and outline, and a new layout inside them that takes the dwell's
power from 234.8 to 169.9 mW. It can take release 1.2's place in the chip's
floorplan, but its timing models, clock insertion delays and parasitics are
its own. Release 1.2 is release 1.1's layout (run R09, commit 1fd554f) with the
strobe ECO: a write whose ``s_axi_wstrb`` is not 4'b1111 is answered with
``SLVERR`` and changes nothing. Figures marked R14 were measured on release
1.3, those marked R11 on release 1.2, and those marked R09 on release 1.1,
which release 1.2 repeats where R11 measured them too.

Release 2.0 (R16) has release 1.3's function and pin order in a smaller
outline, with spare cells for fixes in metal. Section Release 2.0 gives what
differs for it: outline, pin positions, views, spare cells, clocks and power.
Release 2.1 (R18) is release 2.0's layout with a fix in metal to the
descriptor FIFO, and section Release 2.1 gives what differs for it. Release
2.2 (R20) is a new layout in release 2.0's outline and pins with four faults
of release 2.1 mended, and section Release 2.2 gives what differs for it.

Views
=====

``make lp-handoff`` writes release 1.3's views into ``build/lp/handoff/``, and
``make strobe-handoff`` release 1.2's into ``build/strobe/handoff/``, in the same
way, from each release's final database and sign-off run. Release 1.2's views
were written again from the clean commit 6eb64c2, which holds R11's record, so
that their manifest names it; every view equals R11's but for the GDS's date
stamps (R14 record).
``make handoff`` writes the views into ``build/handoff/`` from the final
database of the layout that ``make signoff`` judges, and then runs the checks
of `Checks of the views`_. It reads the layout and the sign-off run as plain
files and never starts a stage of the flow, so it runs after ``make signoff``.
``SIGNOFF_OUT`` names another sign-off folder of the same layout, and ``RUN``
names the run in the manifest.

======================================  ===================================================================
File                                    Content
======================================  ===================================================================
``godollo_bhs.gds``                     merged layout, the stream that sign-off's DRC and LVS read
``godollo_bhs.lef``                     abstract: die size, signal pins with layer and shape, supply pins on
                                        TopMetal1, obstructions over the die on Metal1 to Metal5, antenna
                                        figures on every signal pin
``godollo_bhs.v``                       routed netlist without supply pins
``godollo_bhs_pg.v``                    routed netlist with supply pins
``godollo_bhs_<corner>.spef``           extracted parasitics of the sign-off run, at
                                        ``slow_1p08V_125C`` and ``fast_1p32V_m40C``
``godollo_bhs_<corner>.lib``            timing model of mode ``func`` at each corner
``godollo_bhs_<corner>.clocks.txt``     clock insertion delays and the slack between the two clocks
``godollo_bhs_func.sdc``,               the block's constraints by mode, with each port budget's reference
``godollo_bhs_shift.sdc``               register resolved
``MANIFEST.txt``                        commit, sign-off run and sha256 of each file
======================================  ===================================================================

The manifest is refused when the sign-off run read another DEF than the final
one, because the parasitics would then belong to another layout.

Each timing model is written in a session with that corner alone. With both
corners loaded, the fast model would take the slow corner's clock-to-output and
hide hold misses at the chip. The models and the SDC files are written from
the constraints without ``set_driving_cell``, so that no arc carries the delay
of a driver that the chip replaces with its own cells. The driver and load of
the port budgets (``sg13g2_buf_4``, 20 fF) are the limits' port environment.

The router writes gate and diffusion areas into the abstract. The hand-off
script sums them again over each pin's net in the final DEF from the cells'
and macros' LEFs, takes the largest figure that a cell pin lists on any layer,
and refuses the abstract where the two differ. Where the router writes none,
the script adds them. On release 1.3's layout the router's 320 figures agreed, on
release 1.2's its 322 (317 on
release 1.1's, before the strobe pins were connected).

Where the router gives a pin's area on several layers, each figure counts what
that layer reaches, so the script compares the largest of them with the net's
sum. ``make handoff-lef-bad`` must see the script refuse an abstract whose
``scan_en`` gives 0.1807 um2 on both Metal4 and Metal5 against a net of two
gates and 0.3614 um2, for that pin alone and without writing the LEF, and
write the same abstract with 0.3614 um2 on Metal5 (cases in
``tests/cases/handoff/lef_writer/``).

Pins
====

Every signal pin is 0.72 x 0.2 um on Metal3 (east and west edges) or 0.2 x
0.72 um on Metal2 (north and south edges), flush with the die edge. Positions
are along the edge from the south-west corner of the die.

======================  ======  ======  =====================================  ==================
Interface               Edge    Layer   Ports                                  Position (um)
======================  ======  ======  =====================================  ==================
Core clock              west    Metal3  ``clk``                                y 808.92
Samples                 west    Metal3  ``in_data[39:0]``, ``in_valid``        y 176.40-1411.20
Core reset, tick        west    Metal3  ``rst_n``, ``sf_tick``                 y 1441.44-1471.68
Descriptor              east    Metal3  ``desc_data[63:0]``, ``desc_ready``,   y 28.98-869.40
                                        ``desc_valid``
Sample stream           east    Metal3  ``out_beam``, ``out_data``,            y 882.00-1619.10
                                        ``out_sof``, ``out_valid``
AXI4-Lite, clock, irq   north   Metal2  ``irq``, ``s_axi_*``                   x 1632.48-2421.12
Scan                    south   Metal2  ``scan_mode``, ``scan_en``,            x 2130.72-2420.16
                                        ``scan_in[15:0]``, ``scan_out[15:0]``
======================  ======  ======  =====================================  ==================

``s_axi_awprot`` and ``s_axi_arprot`` are not connected inside the block and
carry no gate area, but must still be driven or tied by the chip. In releases
1.2 and 1.3 ``s_axi_wstrb`` has an input buffer on each bit and is timed like the other
write-data inputs; in release 1.1 it was unconnected.
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are driven low by tie cells.

Clocks
======

``clk`` (``core_clk``, 6.25 ns) and ``s_axi_aclk`` (``axi_clk``, 12.5 ns) must
come from one origin. ``s_axi_aclk`` is ``clk`` divided by two, and its rising
edges must reach the pin with every second rising edge of ``clk``. Paths between
the two clocks are timed as synchronous and have no synchronizer, so the skew
between the two pins is bounded. Both trees were balanced to the same mean
insertion delay.

The mean insertion delay is the mean arrival of the clock's rising edge at the
block's registers, memories and clock gates left out, measured on the final
database with parasitics, in a session with one corner alone.

=================  ==========  ==========  =============================  ================
Corner             core_clk    axi_clk     core_clk registers, range,     Source
                                           derates included
=================  ==========  ==========  =============================  ================
slow_1p08V_125C    1.681 ns    1.697 ns    0.405-1.875 ns                 R14
fast_1p32V_m40C    0.771 ns    0.708 ns    0.221-0.871 ns                 R14
slow_1p08V_125C    1.766 ns    1.758 ns    0.454-1.946 ns                 R11 means, R09 range
fast_1p32V_m40C    0.815 ns    0.726 ns    0.235-0.916 ns                 R11 means, R09 range
=================  ==========  ==========  =============================  ================

The earliest ``core_clk`` register is the dwell enable register, which is
clocked early on purpose. The memories are clocked 0.5 to 1.0 ns ahead of the
registers.

Let d be the arrival of a ``s_axi_aclk`` edge at its pin less the arrival of the
matching ``clk`` edge at its pin. A late ``s_axi_aclk`` (d > 0) takes d from the
hold slack of paths from ``core_clk`` to ``axi_clk`` and from the setup slack of
paths from ``axi_clk`` to ``core_clk``, and an early one the reverse. The slacks
below were timed with the pins aligned, so they already hold the difference
between the two trees' insertion delays, the 0.19 ns setup and 0.05 ns hold
uncertainty and the 5% derates.

=================  ============  ============  ============  ============  ========================
Corner             core to axi   core to axi   axi to core   axi to core   Skew allowed, d
                   setup         hold          setup         hold
=================  ============  ============  ============  ============  ========================
slow_1p08V_125C    2.987 ns      0.473 ns      1.734 ns      0.735 ns      -0.735 to +0.473 ns (R14)
fast_1p32V_m40C    4.811 ns      0.214 ns      4.472 ns      0.199 ns      -0.199 to +0.214 ns (R14)
slow_1p08V_125C    1.772 ns      0.558 ns      1.359 ns      0.779 ns      -0.779 to +0.558 ns (R11)
fast_1p32V_m40C    4.451 ns      0.263 ns      4.359 ns      0.204 ns      -0.204 to +0.263 ns (R11)
=================  ============  ============  ============  ============  ========================

The chip must therefore hold d between -0.199 and +0.214 ns for release 1.3
(R14) and between -0.204 and +0.263 ns for release 1.2 (R11, as in R09) at
both corners. The ECO's new paths from ``core_clk`` into the write response
set the slow corner's core-to-axi setup figure (1.772 ns, 3.454 ns in R09),
and the longer loads on the request registers take 0.23 ns from the
axi-to-core setup figure; neither comes near the allowed skew.

Port timing
===========

A port budget is the share of its clock's period that the chip may use outside
the block. It counts from the mean insertion delay L of that clock, so an input
budget of 2.8 ns means that the chip's data may reach the pin up to L + 2.8 ns
after the clock edge at the ``clk`` pin. The budgets come from the limits of the
sign-off configuration, for mode ``func``.

==================  ==========  =======================  =========================
Interface           Clock       Input (min, max)         Output (min, max)
==================  ==========  =======================  =========================
Samples             core_clk    0, 2.8 ns
``sf_tick``         core_clk    0, 2.2 ns
Sample stream       core_clk                             0, 2.5 ns
Descriptor          core_clk    0, 2.5 ns                0, 2.5 ns
AXI4-Lite, irq      axi_clk     0, 6.3 ns                0, 6.3 ns
Other ports         own clock   0, 50% of the period     0, 50% of the period
==================  ==========  =======================  =========================

In mode ``shift`` every port has 20% of the 50 ns period. ``rst_n`` and
``s_axi_aresetn`` are asynchronous. Each reaches only its reset synchronizer,
within one period of its clock, and has no hold requirement.

The timing models give every arc from the clock pin, so the chip times the
ports with its own clock arrival at ``clk`` and ``s_axi_aclk``. The budget check
of `Checks of the views`_ shows that each model's arcs lie within these
budgets. The models hold no clock uncertainty, which the chip adds.

Resets
======

Both resets are active low and must be held low for at least 16 ``clk`` cycles
(8 ``s_axi_aclk`` cycles) with both clocks running. ``s_axi_aresetn`` resets the
AXI slave asynchronously. ``rst_n`` is synchronized on assertion too, so that the
AXI side can close its port before the core goes into reset.

=================  ==============  =========================================================
Reset              Clock           Clears
=================  ==============  =========================================================
``rst_n``          ``clk``         the whole core domain: control and status registers,
                                   dwell predictor, beam-state unit, pipelines and the
                                   descriptor FIFO. SRAM contents are kept, and the block is
                                   dark until software sets ``ENABLE`` again.
``s_axi_aresetn``  ``s_axi_aclk``  the AXI slave. The datapath runs on.
=================  ==============  =========================================================

The core registers are reset from the 13th ``clk`` cycle after ``rst_n`` falls
until two cycles after it rises. After ``s_axi_aresetn`` rises, the slave takes
no access at the first five rising edges of ``s_axi_aclk``. The behaviour of each
reset alone is given in the specification, section Resets.

Supplies
========

=======  ===================  ============================================================
Pin      Use                  Shapes on TopMetal1
=======  ===================  ============================================================
``VDD``  power, 1.2 V typ.    32 stripes 3 um wide at x = 57.96 + 75.6 n um, and the ring's
                              sides 5 um wide at x = 13.66 and 2430.98 um
``VSS``  ground               31 stripes 3 um wide at x = 95.76 + 75.6 n um, and the ring's
                              sides 5 um wide at x = 6.66 and 2437.98 um
=======  ===================  ============================================================

Every stripe runs from y = 6.68 to 1641.40 um (13.68 to 1634.40 um for the
inner ring side). The chip must strap every ``VDD`` and every ``VSS`` stripe with
horizontal TopMetal2 straps and TopVia2 at each crossing. The strap pitch is
the chip's, and the drop that it adds counts against the chip's share.

The static IR drop of each rail is limited to 2%, shared between the block and
the chip. The block's figure is its own drop, with every pin shape held at the
supply.

=======  ==================  ===================  ==============================  ======
Rail     Block's drop        Share of 2% used     Share left to the chip          Run
=======  ==================  ===================  ==============================  ======
VDD      1.01 mV             0.084%               1.92%                           R14
VSS      1.00 mV             0.083%               1.92%                           R14
VDD      1.28 mV             0.11%                1.89%                           R09
VSS      1.04 mV             0.09%                1.91%                           R09
=======  ==================  ===================  ==============================  ======

Routing over the block
======================

Metal1 to Metal5 are obstructed over the whole die, and the chip reaches the
signal pins only from the die edge. TopMetal1 holds the supply pins alone, so
the abstract leaves it open between the stripes. TopMetal2 is free over the
whole block.

Scan
====

In mode ``shift`` ``scan_mode`` and ``scan_en`` are high, both clocks run at 20
MHz (50 ns) from the tester from one origin, every clock gate is open, every
reset synchronizer is bypassed so that ``rst_n`` and ``s_axi_aresetn`` drive the
registers directly, and every SRAM is disabled. ``scan_in[n]`` and ``scan_out[n]``
are the ends of chain n. No chain mixes the two clocks, so no chain has a
lockup latch.

========  ==========  ==================================  ===========
Chains    Clock       Flops                               Source
========  ==========  ==================================  ===========
0 to 14   core_clk    779 or 780 each                     R14
15        axi_clk     96                                  R14
0 to 14   core_clk    1,034 or 1,035 each, 15,513 in all  R09
15        axi_clk     96                                  R09
========  ==========  ==================================  ===========

In functional operation ``scan_mode`` and ``scan_en`` must be held low. The
timing models cover mode ``func`` only. The shift mode is timed from
``godollo_bhs_shift.sdc`` with the netlist and parasitics.

SRAM test pins
==============

The eight SRAM macros (``RM_IHPSG13_1P_256x64_c2_bm_bist``,
``RM_IHPSG13_1P_256x48_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``)
have their test pins tied inside the block, and none reaches a port.

======================================================  ========
Macro pins                                              Tied to
======================================================  ========
``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,          0
``A_BIST_WEN``, ``A_BIST_REN``
``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``          all 0
``A_DLY``                                               1
======================================================  ========

Every memory can be written and read through the AXI memory windows of the
interface specification, which is the only way to test them.

Memory outputs
==============

The load on every memory read data pin (``A_DOUT``) must stay within 64 fF at
the slow corner (the specification, section Memories, gives how the views'
limit is read). These nets lie wholly inside the block, so the chip adds
nothing to them. The table gives the five pins nearest the limit in each release, by the
load of extracted wire and pins at the slow corner (``make memory-loads``).
The flow's figure is its own extraction with sign-off's factor of 1.12, and
sign-off's figure is the same script on sign-off's slow-corner extraction.

========  ========================================  ==============  ==========  ==========
Release   Memory instance                           Pin             Flow's      Sign-off's
                                                                    extraction  extraction
========  ========================================  ==============  ==========  ==========
1.3       ``u_beam_state.u_history_ram_1.u_macro``  ``A_DOUT[16]``  36.16 fF    35.74 fF
1.3       ``u_beam_state.u_history_ram_1.u_macro``  ``A_DOUT[15]``  32.53 fF    32.01 fF
1.3       ``u_beam_state.u_history_ram_1.u_macro``  ``A_DOUT[5]``   31.39 fF    31.14 fF
1.3       ``u_beam_state.u_history_ram_1.u_macro``  ``A_DOUT[14]``  29.72 fF    31.11 fF
1.3       ``u_beam_state.u_history_ram_1.u_macro``  ``A_DOUT[20]``  29.66 fF    29.33 fF
1.1, 1.2  ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[1]``   23.82 fF    23.70 fF
1.1, 1.2  ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[0]``   21.24 fF    21.27 fF
1.1, 1.2  ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[3]``   20.88 fF    20.84 fF
1.1, 1.2  ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[2]``   19.49 fF    19.32 fF
1.1, 1.2  ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[4]``   17.96 fF    18.09 fF
2.0       ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[2]``   23.41 fF    23.22 fF
2.0       ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[3]``   22.66 fF    22.61 fF
2.0       ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[1]``   21.61 fF    21.54 fF
2.0       ``u_beam_state.u_history_ram_0.u_macro``  ``A_DOUT[21]``  21.37 fF    20.92 fF
2.0       ``u_beam_state.u_state_ram_1.u_macro``    ``A_DOUT[0]``   20.23 fF    20.48 fF
========  ========================================  ==============  ==========  ==========

The release 2.0 figures were measured on the R16 layout and its sign-off
extraction, the release 1.3 figures on the R14 layout and its. The flow's extraction reads the same load on every memory output
of releases 1.1 (R09) and 1.2 (R11), since the ECO left these nets as they
were. The sign-off figures of those rows are from R11's extraction.
On sign-off's extraction the script gives exactly the figure of sign-off's
electrical check (35.74 fF in R14, 23.7 fF in R11), so both count the same
wire and pins at the same corner.

Release 1.3's worst load is higher than release 1.2's because its layout is
new. The net of history memory 1's ``A_DOUT[16]`` has 32.6 fF of wire (32.2 fF
in sign-off's extraction), against 20.6 fF on beam state memory 1's
``A_DOUT[1]`` in releases 1.1 and 1.2. Every pin keeps at least 27.8 fF of
margin.

Power
=====

The chip's power budget should carry **169.9 mW** for release 1.3 in a
sustained dwell (234.8 mW for releases 1.1 and 1.2). This is sign-off's power
check at the typical corner (1.2 V, 25 C) on its own extraction of the final
layout, over the testbench's workload dwell (2,425 to 24,075 ns, two samples
in every 160 MHz cycle), memories and clock tree included. Activity comes
from a simulation without cell delays, so glitch power is left out.

The project's own check prices the same dwell at 146.2 mW (200.1 mW for
release 1.2). The engines agree within 0.7 mW on the clock network,
combinational logic and memories, and differ in the registers' internal
power. Sign-off's engine adds the unconditional internal power group of a
flop's clock pin to its conditional groups, so that a flop which holds its
value pays its clock energy twice. The own check's engine applies the
unconditional group only to the states that no condition names (R10). Which
reading of the Liberty views is right has not been settled against a
reference, so the budget takes the higher figure.

===================================  ===========  ===========  ===========
Figure                               Release 1.3  Release 1.2  Run
===================================  ===========  ===========  ===========
dwell, sign-off                      169.9 mW     234.8 mW     R14, R11
registers                            93.6 mW      140.4 mW     R14, R11
clock network                        26.0 mW      37.7 mW      R14, R11
combinational                        42.2 mW      48.6 mW      R14, R11
memories                             8.1 mW       8.1 mW       R14, R11
leakage                              0.02 mW      0.03 mW      R14, R09
dwell, own check                     146.2 mW     200.1 mW     R14, R12
dark interval, standard cells,       13.6 mW      13.6 mW      R14, R10
sign-off
dark interval, standard cells, own   10.9 mW      10.9 mW      R14, R10
idle ratio, sign-off and own         8.42, 7.92%  6.01, 5.70%  R14, R10
===================================  ===========  ===========  ===========

Checks of the views
===================

``make handoff`` runs these checks after writing the views and fails if any
fails. ``make handoff-checks-bad`` shows each of them refusing a bad input from
``tests/cases/handoff/``.

======================================  ================================================  ==========================
Check                                   Reads                                             Present layout
======================================  ================================================  ==========================
``scripts/handoff_check_lef.py``        abstract, final DEF and netlist: macro name and   15 passed (R14 and R11)
                                        size against the die, signal pins, directions,
                                        layers and shapes, supply pins, obstructions,
                                        antenna figures
``scripts/handoff_check_ports.py``      each model and the netlist: every port, its       8 passed at each corner
                                        direction, ``clk`` and ``s_axi_aclk`` as clocks
                                        with arcs related to them
``scripts/handoff_check_budgets.py``    each model's setup, hold and clock-to-output      23 passed at each corner
                                        arcs, the clocks' mean insertion delays, the
                                        func SDC and the limits' budgets
``scripts/handoff_manifest.py``         the sign-off report's checksum of the DEF         same layout
======================================  ================================================  ==========================

The budget check reads the tables where the port is driven by
``sg13g2_buf_4`` (0.05 to 0.06 ns at the slow corner, 0.02 to 0.03 ns at the
fast one) and an output drives 20 fF. With the clock edge at the pin at 0, the
period T and a budget (min, max), it requires

==================  ====================
Arc                 Must be
==================  ====================
input setup         at most T - max - L
input hold          at most L + min
output, late        at most T + L - max
output, early       at least L - min
==================  ====================

The smallest margins of release 1.3 are 0.427 ns of hold on ``s_axi_awvalid``
at the slow corner and 0.186 ns of hold on the same port at the fast one
(R14). Those of release 1.2 are 0.489 ns of hold on ``s_axi_araddr[13]`` at
the slow corner and 0.197 ns at the fast one (R11; 0.196 ns in R09). Ports with no
arc must be held constant in the mode (``scan_mode``, ``scan_en``) or listed as
unread or constant in the sign-off configuration (``s_axi_awprot``,
``s_axi_arprot``, ``s_axi_bresp[0]``, ``s_axi_rresp[0]``; ``s_axi_wstrb`` too in
release 1.1).

Release 2.0
===========

Release 2.0 has release 1.3's function, ports and pin order in a smaller
outline: **2296.80 x 1549.80 um** (3,559,581 um2), against release 1.3's
2444.64 x 1648.08 um. The core is 2256.48 x 1504.44 um, 20.16 um in from the
west and east edges and 22.68 um from the south and north edges. Everything in
the sections above holds for it unless this section says otherwise, and its
figures come from its own whole sign-off run, R16 (commit 9037afb).

Views
-----

``make v2-handoff`` writes the views into ``build/v2/handoff/`` after ``make
v2-signoff``, in the same form as release 1.3's, and adds
``godollo_bhs_spares.tsv``, the list of spare cells with their cells, units
and places. The released views were written in a clean clone of commit
bf8dc24 from R16's sign-off run (R17 record). Their checks passed (LEF 15,
ports 8 and budgets 23 at each corner), and the smallest budget margin is
+0.190 ns, the hold of ``s_axi_rready`` at the fast corner.

Pins
----

Every pin keeps its edge, layer, shape and order. The positions follow the
new edges, from the south-west corner of the die (pin centres):

======================  ======  ======  =====================================  ==================
Interface               Edge    Layer   Ports                                  Position (um)
======================  ======  ======  =====================================  ==================
Core clock              west    Metal3  ``clk``                                y 761.04
Samples                 west    Metal3  ``in_data[39:0]``, ``in_valid``        y 175.56-1318.80
Core reset, tick        west    Metal3  ``rst_n``, ``sf_tick``                 y 1346.52-1374.24
Descriptor              east    Metal3  ``desc_data[63:0]``, ``desc_ready``,   y 28.56-817.32
                                        ``desc_valid``
Sample stream           east    Metal3  ``out_beam``, ``out_data``,            y 829.50-1521.24
                                        ``out_sof``, ``out_valid``
AXI4-Lite, clock, irq   north   Metal2  ``irq``, ``s_axi_*``                   x 1631.52-2274.24
Scan                    south   Metal2  ``scan_mode``, ``scan_en``,            x 2128.80-2274.24
                                        ``scan_in[15:0]``, ``scan_out[15:0]``
======================  ======  ======  =====================================  ==================

Sign-off's frozen check holds the edges and order to release 1.3's final
layout.

Spare cells
-----------

The base layers hold 20 groups of spare cells, 300 cells in all, for fixes in
metal. Each group has two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two
``sg13g2_inv_2``, two ``sg13g2_mux2_1`` (one of them the register's enable), an
``sg13g2_xor2_1``, an ``sg13g2_a21o_1``, an ``sg13g2_sdfrbp_1`` register and
four ``sg13g2_tielo``. Every input is tied low by its group's ties and every
output is open, so the spare register is held in reset with its clock low. The
specification (Release 2.0, Spare cells) says how a fix connects a spare
register's clock, reset and scan pins. The groups lie in their units' regions:

=====================  ======  ==========================================================
Unit                   Groups  Places of the groups (um, lower left of the group's cells)
=====================  ======  ==========================================================
correlator             8       (333, 835), (589, 903), (811, 862), (1012, 1006),
                               (1329, 1089), (1663, 1164), (1979, 1130), (2170, 930)
beam-state unit        2       (1153, 518), (1645, 473)
dwell predictor        2       (1308, 798), (1826, 699)
front end              2       (150, 563), (659, 253)
peak detector          2       (2101, 382), (2216, 318)
core registers         2       (1505, 703), (1567, 567)
AXI slave              2       (1732, 1482), (1754, 888)
=====================  ======  ==========================================================

A fix in metal must keep the spares' tie nets of the cells it leaves unused,
and run the project's own checks again. The spare checks find the cells by
their names, ``spare_*``.

Clocks and timing
-----------------

Release 2.0's tree is built as release 1.3's, with its own insertion delay.
The registers' mean ``core_clk`` arrival is 1.931 ns at the slow corner,
1.253 ns at the typical and 0.856 ns at the fast corner (R16), and the port
budgets follow it as for the other releases. Sign-off's port skew on
``core_clk`` is at most 0.148 ns (slow) and on ``axi_clk`` at most 0.013 ns.
Setup slack is +0.254 ns at the slow corner and hold slack +0.112 ns at the
fast corner (R16).

The slacks between the clocks give the skew allowed between the pins (section
Clocks). They were timed as in the hand-off's clock report, one corner a
session, on sign-off's extraction of R16's layout (DEF 81b9205a), extracted
again by sign-off's parasitics check alone (R22 record):

=================  ============  ============  ============  ============  ==========================
Corner             core to axi   core to axi   axi to core   axi to core   Skew allowed, d
                   setup         hold          setup         hold
=================  ============  ============  ============  ============  ==========================
slow_1p08V_125C    3.470 ns      0.409 ns      1.564 ns      0.734 ns      -0.734 to +0.409 ns (R16)
fast_1p32V_m40C    4.956 ns      0.189 ns      4.404 ns      0.193 ns      -0.193 to +0.189 ns (R16)
=================  ============  ============  ============  ============  ==========================

The chip must hold d between -0.193 and +0.189 ns for release 2.0.

Power
-----

The chip's power budget should carry **169.7 mW** for release 2.0 in a
sustained dwell, by the same check, corner and workload as release 1.3's
figure: registers 93.6, clock network 25.7, combinational 42.2 and memories
8.1 mW (R16). The own check gives 146.0 mW. In a dark interval the standard
cells take 12.7 mW by sign-off's check (7.89% of the dwell) and 10.1 mW by
the own check (7.33%). The static IR drop is 0.106% on VDD and 0.103% on
VSS.

Memory outputs
--------------

The largest memory output load is 23.22 fF on ``A_DOUT[2]`` of beam state
memory 1 at the slow corner (section Memory outputs).

Release 2.1
===========

Release 2.1 is release 2.0's layout with a metal-only fix: a detection that
finds the descriptor FIFO full is kept when a descriptor leaves in the same
cycle (interface, Descriptor). Its base layers, clock tree, pins and outline
are release 2.0's, so its outline, pin positions, clocks and the sections of
Release 2.0 hold for it. Its LEF abstract is byte for byte release 2.0's.
The fix changes the masks of Metal1 to Metal5 and Via1 to Via4. TopMetal1,
TopMetal2, TopVia1, TopVia2 and every base layer keep release 2.0's masks.
Its figures come from its own whole sign-off run, R18 (commit abd3ecc).

Views
-----

``make v21-handoff`` writes the views into ``build/v21/handoff/`` after
``make v21-signoff``, in the same form as release 2.0's. The released views
were written in a clean clone of commit 041d813, which holds R18's record,
from R18's sign-off run: the clone's final DEF is byte-equal to R18's
(dbfd088f), and the checks passed (LEF 15, ports 8 and budgets 23 at each
corner). The smallest budget margin is +0.190 ns, the hold of
``s_axi_rready`` at the fast corner, as in release 2.0. The timing models
and parasitics are release 2.1's own. They differ from release 2.0's in the
last digits of many figures, and ``desc_ready``'s input capacitance is the
same to 0.02 fF.

Clocks, timing and power
------------------------

The tree is release 2.0's, with the same mean arrivals (1.931 ns slow, 1.253
ns typical, 0.856 ns fast) and port skews. Timed in the same way on R18's
layout (DEF dbfd088f), the slacks between the clocks are release 2.0's to the
third decimal, so d must stay between -0.193 and +0.189 ns for release 2.1
too. Setup slack is +0.254 ns at the slow corner and hold slack +0.112 ns at
the fast corner (R18). From ``desc_ready``, the setup slack at the slow corner
is +0.577 ns (+0.743 ns in release 2.0), on the input budget of 2.5 ns. The
chip's power budget carries release 2.0's **169.7 mW** in a sustained dwell,
and 12.7 mW in a dark interval (7.89%), by sign-off's check. The largest
memory output load is release 2.0's, 23.22 fF on ``A_DOUT[2]`` of beam state
memory 1, since the fix touches no memory net.


Spare cells after the fix
-------------------------

The fix uses three cells of the peak detector's first group, at (2101, 382):
``spare_peak_detector_0_ao21`` builds the new push condition, and
``spare_peak_detector_0_inv_a`` and ``_inv_b`` drive it as a buffer to the
``FIFO_OVERFLOW`` event gate in the core registers' region. They are now the
design's logic and no longer spares. The hand-off list
``godollo_bhs_spares.tsv`` marks them ``used`` and the other 297 ``free``.

=====================  ======  ============================================================
Unit                   Groups  Free spare cells
=====================  ======  ============================================================
peak detector          2       27: group 0 keeps its two NAND2, two NOR2, both
                               multiplexers, the XOR2, the register and the four ties;
                               group 1, at (2216, 318), is whole
every other unit       as      all of them (section Release 2.0, Spare cells)
                       before
=====================  ======  ============================================================

The fix needed no spare register, so the connection of a spare register's
clock to a leaf of the tree, its reset and its scan pins (specification,
Spare cells) is still not exercised by any fix.

Release 2.2
===========

Release 2.2 is a new layout of release 2.1's function with four faults
mended (specification, Release 2.2) and the core reset's assertion timed. It
keeps release 2.0's outline (**2296.80 x 1549.80 um**) and the shape, layer
and place of every pin, which sign-off's frozen check holds to release 2.0's
final layout, so it takes release 2.1's place in the chip's floorplan. The
sections of Release 2.0 on the outline and pins hold for it. Its figures
come from its own whole sign-off run, R20 (commit 3a7335f).

What the chip sees
------------------

- Every AXI access takes one ``axi_clk`` cycle longer than in release 2.1,
  because the core takes a request on the third core edge that sees it.
- A read of the capture half that the writer is writing returns ``SLVERR``
  and data 0 if the writer writes that half in 64 cycles of the wait, so
  software should read the frozen half or wait for a dark interval
  (interface, Where requests meet).
- A plan access is answered within a bound for every ``SF_LENGTH``, 1
  included.
- A second swap request while ``SWAP`` reads 1 merges with the pending swap.

Views
-----

``make v22-handoff`` writes the views into ``build/v22/handoff/`` after
``make v22-signoff``, in the same form as release 2.0's, with the list of
spare cells. The released views were written in a clean clone of commit
e72f370, which holds R20's record, from that clone's ``--release`` run (R21):
its final DEF is byte-equal to R20's (332fba64), and the checks passed (LEF
15, ports 8 and budgets 23 at each corner). The smallest budget margin is
+0.194 ns, the hold of ``s_axi_awaddr[0]`` at the fast corner. The LEF
abstract differs from release 2.0's only in its antenna figures.

Clocks and timing
-----------------

The registers' mean ``core_clk`` arrival is 1.861 ns at the slow corner, 1.201
ns at the typical and 0.821 ns at the fast corner, and the mean ``axi_clk``
arrival 1.833, 1.147 and 0.767 ns (R20, sign-off's clocks check). The core
reset's register and the dwell enable register are clocked on the early
branch, at 0.585 ns at the slow corner, and neither has a path to a port in
``func`` mode. Sign-off's port skew on ``core_clk`` is at most 0.100 ns and on
``axi_clk`` at most 0.008 ns (slow). Setup slack is +0.214 ns at the slow
corner and hold slack +0.115 ns at the fast corner (R20).

The slacks between the clocks, timed with the pins aligned in the hand-off's
clock report of R20's run, one corner a session, give the skew allowed between
the pins (section Clocks):

=================  ============  ============  ============  ============  ==========================
Corner             core to axi   core to axi   axi to core   axi to core   Skew allowed, d
                   setup         hold          setup         hold
=================  ============  ============  ============  ============  ==========================
slow_1p08V_125C    2.759 ns      0.493 ns      1.883 ns      0.581 ns      -0.581 to +0.493 ns (R20)
fast_1p32V_m40C    4.742 ns      0.220 ns      4.500 ns      0.178 ns      -0.178 to +0.220 ns (R20)
=================  ============  ============  ============  ============  ==========================

The chip must hold d between -0.178 and +0.220 ns for release 2.2.

The core reset's assertion reaches the memories, the clock gates' enables and
the outputs within the cycle: on R20's parasitics its worst setup slack is
+0.304 ns (``out_data[3]``) and its worst hold slack +0.639 ns
(``make reset-timing``). Sign-off's timer does not time these paths.

Power
-----

The chip's power budget should carry **169.4 mW** for release 2.2 in a
sustained dwell, by the same check, corner and workload as release 2.0's
figure: registers 93.2, clock network 25.8, combinational 42.3 and memories
8.1 mW (R20). The own check gives 145.7 mW. In a dark interval the standard
cells take 13.4 mW by sign-off's check (8.32% of the dwell) and 10.7 mW by
the own check (7.80%). The static IR drop is 0.092% on VDD and 0.108% on
VSS.

Spare cells and memory outputs
------------------------------

The 20 groups of spare cells are release 2.0's groups, placed anew in their
units' regions (lower left of each group's cells, um): correlator (104, 786),
(297, 933), (504, 990), (774, 1031), (1071, 1016), (1419, 1081), (1789,
1285), (2149, 1054); beam-state unit (1354, 559), (1838, 498); dwell
predictor (1363, 1251), (1877, 869); front end (662, 268), (1207, 272); peak
detector (2175, 464), (2229, 385); core registers (1729, 635), (1656, 744);
AXI slave (1847, 1141), (1824, 1217). All 300 are free.

The largest memory output load is 31.20 fF on ``A_DOUT[26]`` of history
memory 0 at the slow corner by sign-off's extraction (29.83 fF by the
flow's), 49% of the 64 fF limit.

Known limitations
=================

========================================================  =============================================
Limitation                                                Figure
========================================================  =============================================
The hop latency bound holds for every dwell that          1 cycle in the ticks run, 0 in every other
follows at most ten skipped plan entries in a row, not    run (R09)
for longer runs of plan errors, after any skipped entry
0, or for an entry whose guarded opening lies before the
cycle in which it can first be ready (specification, Hop
plan entries).
The models hold no clock uncertainty and no port          setup 0.19 ns and hold 0.05 ns uncertainty
driver. The chip adds its own.                            to add
The arcs grow with the transition at the pin. A slower    ``in_data`` hold at the slow corner, 1.25 ns
driver than ``sg13g2_buf_4`` uses up the margin.          at the budget's driver (R09), about 1.7 ns
                                                          at a 2.5 ns transition (estimated on R07)
The skew allowed between ``clk`` and ``s_axi_aclk`` is     -0.178 to +0.220 ns (R20, release 2.2, fast)
narrow at the fast corner.
Mode shift has no timing model.                           50 ns, timed from the shift SDC
The IR drop is the block's alone, with ideal supplies on  0.084% of 2% (R14), 0.11% (R09)
every pin shape.
Power leaves out glitches.                                zero-delay activity (R14, R09)
========================================================  =============================================
