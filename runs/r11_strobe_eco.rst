===================================================
R11: the strobe ECO, release 1.2
===================================================

R11 is ``make strobe-signoff SIGNOFF_FLAGS=--record`` in a clean clone of
commit 1f74c4a, with an empty HOME. It rebuilt release 1.1 from synthesis
(final DEF and synthesized netlist equal, byte for byte, to R09's), applied the
patches in ``eco/`` to a copy of the RTL and bench, synthesized the patched RTL,
ran the ECO stage on the release's final database, and then ran the whole
sign-off of ``signoff/godollo_bhs_strobe.toml`` with ``--record``, the
project's own checks on the ECO layout and sign-off's power run over the dark
interval. The ECO's final DEF equals the work tree's build of the same commit.

Cause
=====

Release 1.1 ignored ``s_axi_wstrb`` (SR-9). A byte store of 0x40 to
``GUARD``, presented as ``wdata`` 0x40404040 with ``wstrb`` 4'b0001, set the
guard to 0x4040, and partial stores to a record's words corrupted them. The
patched slave answers a write whose strobe is not 4'b1111 with ``SLVERR`` in
the write response and sends no request to the core: only
``request_pending``, ``request_toggle``, ``s_axi_bvalid`` and ``write_error``
change their next state.

The bench patch gives every ordinary write full strobes and adds the strobe
checks, which run within the ``registers`` run since sign-off takes twelve
runs at most. On release 1.1's RTL, with only the bench patch applied, they
fail at once::

    MISMATCH core cycle 603: s_axi_bresp, GUARD, write 0x40404040 to 0x0014 with wstrb 0001 expected 0x2 seen 0x0
    MISMATCH core cycle 687: s_axi_rdata, after the write of 0x40404040 to GUARD with wstrb 0001, read of 0x0014 expected 0x40 seen 0x4040
    MISMATCH core cycle 1537: s_axi_bresp, beam 5 word 1, write 0xd8d8d8d8 to 0x1054 with wstrb 0001 expected 0x2 seen 0x0
    BENCH FAIL strobe: 10 mismatches, stopped

The same happens in the sign-off's simulator, and with the mismatch limit
raised every part of the checks fails there (staging word, record and plan
commits, ``CTRL``, the interrupt registers, a partial write beside a read).

The ECO
=======

The patched RTL synthesizes to 95,155 cells (94,892 in release 1.1), and its
netlist differs from the release's well beyond the slave, so the stage copies
only cones. The new strobe inputs reach four register inputs through logic::

    eco_cones:   u_axi_slave.request_pending$_SDFFE_PP0P_/D 10 cells
    eco_cones:   u_axi_slave.request_toggle$_SDFFE_PP0P_/D 9 cells
    eco_cones:   u_axi_slave.s_axi_bvalid$_DFFE_PP0P_/D 14 cells
    eco_cones:   u_axi_slave.write_error$_DFFE_PP0P_/D 16 cells
    eco_cones: 25 cells, 20 leaves (8 ports)

A first form of the patch set the refusal through the slave's shared
``respond`` term. Its synthesis reached 38 register inputs (the read data
and valid as well) with 118 cells, since those cones depend on the strobes in
states that the slave never enters. The refusal was moved into the write
response alone, which gives the same behaviour and the four cones above.

The stage's summary::

    before: setup 0.193 ns, hold 0.116 ns; at the changed registers setup 3.598 ns, hold 0.129 ns
    start cones of the 4 changed register inputs: 32 cells
    placed: at the changed registers setup 2.215 ns, hold 0.135 ns
    after: setup 0.193 ns, hold 0.094 ns; at the changed registers setup 1.778 ns, hold 0.127 ns
    cells added: 25 in the cones, 9 input and repair buffers, 0 hold buffers; start cells resized: 0;
    cells swept: 13; fill cells cleared: 238; nets routed anew: 61

The slack figures are the flow's own on its extraction (the "after" hold is
read with the repair view, whose memory pins carry more uncertainty). The
strobe pins lie at the north-east corner, about 400 um from the slave's
registers, so the cones' long wires got five slew buffers from the release's
slew limit. No hold repair was needed. Detailed routing of the changed nets,
with the rest of the layout already routed, took under two minutes and left
no violation or antenna. The changed region is in
``doc/figures/strobe_eco.png``.

.. image:: ../doc/figures/strobe_eco.png
   :width: 400

Bounds of the frozen figures
============================

The goals in ``signoff/godollo_bhs_strobe.toml`` come from the patch's own
synthesis and from the start layout:

=================  =====  =========================================================  ========
Figure             Bound  Derivation                                                 R11
=================  =====  =========================================================  ========
``cells_added``    58     25 cone cells and 4 input buffers, and at most one slew    34
                          buffer for each of those 29 driving cells
``cells_removed``  32     the start's cells ahead of the four changed inputs, the    13
                          most that the sweep can remove
``cells_resized``  0      start cells are held                                       0
``cells_moved``    0      start cells are held                                       0
``nets_rerouted``  106    twice the nets that the cones touch (25 cone outputs, 20   82
                          leaves, 4 register inputs, 4 ports), for the neighbours
                          that the router moves
=================  =====  =========================================================  ========

The ``[frozen]`` table keeps pins, pin order, outline, clock tree and
placement, and names the 13 swept cells as its only exception. Fill cells
cleared and placed again are not counted by the check.

Verdict
=======

::

    PASS  frozen       6 of 6 items passed, 943 s
    PASS  gatesim      24 of 24 items passed, 2020 s
    PASS  mutants      2 of 2 items passed, 2081 s
    PASS  lvs          12 of 12 items passed, 2206 s
    PASS  rtl          7 of 7 items passed, 2690 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS godollo_bhs_strobe: 29 passed; not applicable: lock, rebuilt,
    levels, faults, record

``lock`` is not applicable in the clone, which has no locked folder beside it,
and ``record`` wrote the figures without comparing them. The project's own
checks on the ECO layout in the same run::

    all targets met                         (floorplan targets, starting utilization 62.96%)
    route_gate: 10 passed, 0 failed         (route-overflow listed, as in release 1.1)
    equivalence of the ECO netlist: proved equal (status 0) in 619 s

    idle_power: dark 10.939 mW is 5.70% of dwell 191.973 mW, within the limit of 15%
    reset_xcheck: 16 passed, 0 failed       (patched RTL, and ECO netlist)
    scan_shift: 16 passed, 0 failed         (ECO netlist; the bad chain refused)

Each check's bad input was refused in the same run. Sign-off's power run over
the dark interval read 14.163 mW. The ratio by sign-off's figures then failed
to form: its script compared every layout among the two runs' inputs, and the
ECO's whole run also reads the release's DEF as the frozen start. The script
now compares the layout that each configuration names (commit after 1f74c4a,
with a case of two runs on different layouts that it refuses), and formed on
the same two reports::

    idle_power_signoff: dark 13.635 mW is 6.01% of dwell 226.744 mW, within the limit of 15%

``signoff run --release`` in the work tree, on the same layout, with the
recorded figures committed:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS godollo_bhs_strobe: 31 passed; not applicable: rebuilt, levels,
    faults

Hand-off
========

``make strobe-handoff RUN=R11`` in the same clone wrote release 1.2's views
from the ECO's final database and this sign-off run, and every check passed::

    handoff_lef: 325 signal pins, 322 antenna figures of the router agree with the cells' LEF, 0 added
    handoff_lef: 15 passed, 0 failed
    handoff_ports: 8 passed, 0 failed          (each corner)
    handoff_budgets: 23 passed, 0 failed       (each corner)

The smallest port margin is 0.197 ns of hold on ``s_axi_araddr[13]`` at the
fast corner. The manifest names the commit as modified, because ``--record``
had written ``runs/signoff.csv`` in the clone.

Figures
=======

==========================================  ================  ================  ====================
Figure                                      R09 (1.1)         R11 (1.2)         Specification
==========================================  ================  ================  ====================
setup slack, slow corner, func              +0.243 ns         +0.243 ns         at least 0
setup slack, slow corner, shift             +34.75 ns         +34.75 ns         at least 0
hold slack, fast corner, func and shift     +0.118 ns         +0.118 ns         at least 0
router violations, DRC markers              0, 0              0, 0              0
LVS                                         clean             clean             clean
static IR drop                              0.11%             0.11%             at most 2%
clock slew                                  80 ps             80 ps             at most 150 ps
power, workload window                      234.8 mW          234.8 mW
synthesized cells, flops                    94,892, 15,609    95,155, 15,609
utilization of the core                     66.5%             66.5%
coverage, lines and branches                99.68%, 99.43%    99.68%, 99.43%    90%, 90%
mutants, all and control                    28 of 30, 18/20   28 of 30, 20/20   26, 14
==========================================  ================  ================  ====================

The worst paths are the release's, away from the slave, so the slack figures
do not move. The synthesized count is that of the patched RTL, which
``files.synth`` names; the layout keeps the release's netlist but for the 34
cells added and 13 removed.

Continuous integration
======================

``.ci/run`` in a clean clone of commit 07f4c7a, with an empty HOME and a bare
environment, passed 20 of 20 steps in 24.5 minutes, among them the ECO's
function checks (bench, coverage 99.68%/99.43%, mutants 28 of 30 and 20 of
20), its synthesis, the ECO stage (69 s) and its routing gate.

Later commits
=============

After R11 the ECO stage and the cone script were simplified (one placement
procedure, one function for net ends) and a comment of the survivors' bench
patch was reworded. The cones file and the ECO's final DEF came out
byte-equal to R11's (DEF sha256 0a7b20ce...), and the bench's code is
unchanged, so R11's figures stand for them.

Not checked
===========

- The mutant survivors of the patched design are the changes of release 1.1's
  13 (the output gate's enable) and 27 (drawn as 26, a lane's sign load); no
  proof of either was run.
- The ECO stage's guard that every new net has a driver stopped one build
  during development; no committed case shows it failing.
- Only release 1.2's half of ``make signoff`` ran here; release 1.1's half is
  R09, whose layout this run rebuilt byte for byte.
