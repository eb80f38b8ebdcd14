=========================
Godollo-BHS release notes
=========================

Release 2.2
===========

Release 2.2 mends four faults of release 2.1 and times the core reset's
assertion. It is a new layout in release 2.0's outline and pins, so it takes
release 2.1's place in the chip. The whole sign-off run of the release (run
R20, commit 3a7335f) ends in SIGNOFF PASS, and the project's own checks
passed on the same layout.

Changes from release 2.1
------------------------

- A swap request while ``SWAP`` reads 1 merges with the pending swap, also
  once the next superframe's entry 0 has bound it. Release 2.1 made it a
  second swap at the following tick.
- A read of the capture half being written waits through at most 64 cycles
  in which the writer writes it, and is then answered ``SLVERR`` with data 0.
  Release 2.1 waited for a dark interval, which a plan without one never
  gave, and held the port.
- A plan access refused by fetch starts on its bank in four cycles in a row
  takes the bank in the fifth. With ``SF_LENGTH`` 1, release 2.1 never
  answered a read or commit of the active bank.
- The core takes an AXI request on the third core edge that sees it, so that
  an AXI reset at an accepting edge can neither replay an earlier access nor
  perform a torn one. Every access takes one ``axi_clk`` cycle longer.
- The core reset's assertion through the registers it clears into the
  memories, the clock gates' enables and the outputs is timed and met: its
  register is clocked on the dwell enable register's early branch, and the
  repairs see these paths. Release 2.1's layout missed by up to 3.685 ns.
- Dwell power 169.39 mW (169.65 mW in release 2.1), worst setup +0.214 ns,
  hold +0.115 ns, global route without overflow. All 300 spare cells are free.
- Release 2.1's metal-only ECO leaves the build. Its rules, checks and
  sign-off run at commit a8322ff.

Checked
-------

R20 ran release 2.2's whole sign-off with ``--record``: 30 checks passed,
the frozen pins and outline against release 2.0's layout and the goals on
die area and power among them. The bench's three new flags fail on release
2.1's RTL and pass on release 2.2's RTL and netlists, and ``transfer_tear``
fails on release 2.1's RTL and passes on release 2.2's. The own checks
passed: vectors, routing gate, spares, floorplan, clock slew, the reset
timing check on the flow's and on sign-off's parasitics, equivalence with
release 2.2's RTL, reset, scan shift and idle power (8.32% by sign-off's
figures). In a clean clone of commit e72f370, which holds R20's record, the
``--release`` run passed 31 checks, the record 23 of 23 among them, on a
final DEF byte-equal to R20's (R21), and the hand-off views were written from
that run with their checks passed (integration notes, Release 2.2).

Not checked or open
-------------------

- Paths through a clear pin into another flip-flop's data pin are not timed
  (specification, Release 2.2).
- ``transfer_tear`` imitates torn transfer registers with forces; it does not
  simulate metastability.

Release 2.1
===========

Release 2.1 keeps a detection that finds the descriptor FIFO full while the
demodulator takes a descriptor in the same cycle. It is a metal-only ECO on
release 2.0's final routed database, made with three spare cells of the peak
detector's first group. The whole sign-off run of the release (run R18,
commit abd3ecc) ends in SIGNOFF PASS, and the project's own checks passed on
the same layout.

Changes from release 2.0
------------------------

- A detection that finds four descriptors held is pushed when a descriptor
  leaves in that cycle. Descriptors still leave in detection order, and
  ``FIFO_OVERFLOW`` is raised only for a detection that is dropped.
  ``DETECTION_COUNT`` counts every detection, as before (interface,
  Descriptor).
- The fix uses the AND-OR gate and the two inverters of
  ``spare_peak_detector_0``. No cell is added, removed, resized or moved, fill
  stays, and 9 nets are routed again. The masks of Metal1 to Metal5 and Via1
  to Via4 change. TopMetal1, TopMetal2, their vias and every base layer keep
  release 2.0's masks (specification, Release 2.1).
- Setup from ``desc_ready`` at the slow corner falls from +0.743 to +0.577 ns
  on each run's parasitics. The block's worst setup (+0.254 ns) and hold
  (+0.112 ns), the dwell power (169.65 mW), IR drop and clock slew are
  release 2.0's.
- 297 spare cells stay free. The hand-off list marks the three used ones.

Checked
-------

R18 ran release 2.1's whole sign-off with ``--record``: 30 checks passed,
the frozen table (base layers, clock tree, pins, outline and the four upper
layers) and the goals on die area, power, cells added, removed, resized and
moved (0) and nets routed again (9) among them. The bench's new FIFO case
passed on the RTL and on both netlists, and fails on release 2.0's. The own
checks passed: the model's vectors, the routing gate, the DEF comparison with
release 2.0's, the spare and floorplan checks with the used spares, clock
slew, equivalence with release 2.1's RTL, reset, scan shift and idle power.
A clean clone rebuilt release 2.0's final DEF byte for byte and release 2.1's
from it. In a clean clone of commit 041d813, which holds R18's record,
``make signoff SIGNOFF_FLAGS=--release`` signed off all five releases in
184.4 minutes (R19), release 2.1's with 31 checks. The hand-off views were written
from R18's run in a clean clone of the same commit (integration notes,
Release 2.1).

Not checked or open
-------------------

- The fix used no spare register, so a spare register's connection to the
  clock tree, reset and scan is still not exercised.
- Keeping Metal5 and Via4 was tried twice and given up (R18 record).

Release 2.0
===========

Release 2.0 is release 1.3's function in the outline that the specification's
rule gives its netlist, with spare cells in the base layers for fixes in
metal. It is a new layout from synthesis, signed off at 160 MHz at the slow
corner: the whole sign-off run of the release (run R16, commit 9037afb) ends in
SIGNOFF PASS,
and the project's own checks passed on the same layout.

Changes from release 1.3
------------------------

- The die is 2296.80 x 1549.80 um (3,559,581 um2), 11.7% smaller than
  release 1.3's 2444.64 x 1648.08 um. The core is sized at 62% starting
  utilization and 3:2 for release 1.3's netlist (61.78%), and sign-off's goal
  holds the die to 3,560,000 um2.
- Pins keep release 1.3's edges, layers, shapes and order, held by a frozen
  table against release 1.3's final layout. Their positions follow the new
  edges (integration notes, Release 2.0).
- The floorplan scripts place the memories, the channel, the gap between the
  beam state memories, its strips and screens for the new outline. Global
  route ends without overflow, where releases 1.1 and 1.3 leave 2 tracks
  over. The placer aims at 80% of the routing capacity, and the repairs after
  the tree at 0.3 ns of setup and 0.08 ns of hold (R15 record).
- 20 groups of spare cells (300 cells, 4,100 um2) in the regions of the
  units: two-input gates, inverters, multiplexers, XOR, AND-OR and a register
  with its enable, every input tied low (specification, Release 2.0).
- Dwell power: 169.65 mW by sign-off's power check (registers 93.6, clock
  network 25.7, combinational 42.2, memories 8.1 mW) and 146.0 mW by the own
  check, against 169.9 and 146.2 mW for release 1.3. The goal was 170.0 mW.
- Setup slack at the slow corner is +0.254 ns and hold at the fast corner
  +0.112 ns; IR drop 0.106%.
- The RTL, bench and function are release 1.3's. Releases 1.1, 1.2 and 1.3
  are unchanged and rebuild byte for byte.

Checked
-------

R16 built release 2.0 from synthesis in the work tree of commit 9037afb and
ran its whole sign-off with ``--record``: 30 checks passed, the frozen pin
order and the goals on die area and power among them. The project's own
checks passed on the same layout: floorplan and scan targets at 62% with the
spare cells held to their ties, the routing gate with nothing listed (no
overflow, no router violation, no negative slack after the ECO stage), the
spare check and its bad cases, equivalence of the final netlist without its
spares (362 s), four-state reset, scan shift through all 16 chains, clock
slew at every tree pin at the slow and fast corners, and idle power by the own
check (7.33%) and by sign-off's (7.89%). Release 1.3's final DEF rebuilt byte for byte
after the shared flow scripts gained release 2.0's settings.

Release 2.0's views were written in a clean clone of commit bf8dc24, which
holds R16's record, from R16's sign-off run (R17): the rebuilt final DEF is
byte-equal to R16's, and the checks passed (LEF 15, ports 8 and budgets 23 at
each corner), with the list of spare cells among the 13 files.
In a clean clone of commit 5ae14b3 beside the locked limits, ``signoff run
--release`` on the rebuilt layout (final DEF byte-equal to R16's) passed the
release bars (31 checks, the lock, the frozen pin order and the record among
them), and the own checks passed again. A first such run failed only frozen,
because release 1.3's DEF, its start, had not been built (R17).

Not checked or open
-------------------

- Release 2.0's global route without overflow was reached at placement seed
  1. At seed 2 the released settings leave 22 edges over at the gap's south
  mouth (R15).
- Detailed routing leaves 20 input ports' hold at the fast corner at up to
  -0.049 ns, which the ECO stage repairs; the routing gate reads the database
  after that stage.
- The dwell power meets its goal by 0.35 mW. No power lever was tried.
- No fix with the spare cells was drawn or checked in release 2.0 (release 2.1
  draws the first).

Release 1.3
===========

Release 1.3 lowers the power of a sustained dwell from 234.8 to 169.9 mW in
sign-off's figure, at the same clock, outline, pins and function as release
1.2. It is a new layout from synthesis, signed off at 160 MHz at the slow
corner: the whole sign-off run of the release (run R14, commit 6eb64c2) ends
in SIGNOFF PASS, and the project's own checks passed on the same layout.

Changes from release 1.2
------------------------

- The correlator lane adds a register after every four taps instead of every
  tap, and keeps a history of each phase's products that both parts share
  (SR-10). A tap whose product arrived before a pattern load takes the sign
  that it held before the load. The correlator drops from 11,239 to 7,421
  registers, and the design from 95,155 cells and 15,609 flops to 83,275 and
  11,791. The lane's output is release 1.2's in every cycle, given the
  96-cycle rule.
- Every cluster of clock sinks is driven by ``sg13g2_buf_2``, where the tree
  builder chose ``sg13g2_buf_4`` for most of them.
- Dwell power: 169.9 mW by sign-off's power check (registers 93.6, clock
  network 26.0, combinational 42.2, memories 8.1 mW) and 146.2 mW by the own
  check, against 234.8 and 200.1 mW for release 1.2. The goal was 211.3 mW.
- Setup slack at the slow corner is +0.145 ns (+0.243 in release 1.2), and
  hold at the fast corner +0.109 ns (+0.118).
- Pins, pin order and outline are release 1.2's, held by a frozen table in
  ``signoff/godollo_bhs_lp.toml``. The starting utilization of the frozen
  outline falls to 54.43%.
- Releases 1.1 and 1.2 are unchanged. Release 1.3's RTL is release 1.2's
  patched copy with ``lp/rtl.patch``, and its flow is the release flow with
  ``flow/lp_config.mk`` over it, built by ``make lp-final``.
- New checks of the project's own: the lane comparison against release 1.2's
  lane, proofs of the five root clock gates and of release 1.2's survivor 26,
  the clock slew at every pin of the tree, and the memories' output loads.

Checked
-------

R14 ran in a clean clone of commit 6eb64c2: releases 1.1 and 1.2 rebuilt
byte for byte, release 1.3 from synthesis, the whole sign-off with
``--record`` (29 checks passed, frozen and the power goal among them),
equivalence of the final netlist to release 1.3's RTL (proved in 216 s), the
floorplan targets in the frozen outline, the routing gate after the timing
ECO, clock slew (registers 104.5 ps at the typical corner, every tree pin at
most 274.7 ps at the slow corner), four-state reset and scan shift through all
16 chains, and idle power by the own check (7.92%) and by sign-off's (8.42%).
In the same clone, release 1.2's views were written again from a clean commit,
and repeat R11's checks and files. Release 1.3's views were written in a clean
clone of commit 2f493cd, which holds R14's record, and passed their checks
(LEF 15, ports 8 and budgets 23 at each corner). ``signoff run --release`` on
the same layout passed the release bars (31 checks, the lock and the record
included).

Not checked or open
-------------------

- Sign-off's survivors 25, 28 and 106 on the lane change its sums only within
  66 cycles of a pattern load, where detection is suppressed. The lane
  comparison catches each, but no port-level test or proof of them was tried.
- Glitch power and corners other than the typical one.
- Global route ends 2 tracks over on 2 gcell edges, as in release 1.1.

Release 1.2
===========

Release 1.2 is release 1.1's routed layout with one functional ECO, signed
off at 160 MHz at the slow corner: the whole sign-off run of the ECO (run R11,
commit 1f74c4a) ends in SIGNOFF PASS, and the project's own checks passed on
the same layout.

Changes from release 1.1
------------------------

- A write whose ``s_axi_wstrb`` is not 4'b1111, 4'b0000 included, is answered
  with ``SLVERR``, sends no request to the core and changes nothing (SR-9).
  Release 1.1 ignored the strobes, so a byte store of 0x40 to ``GUARD`` set it
  to 0x4040. Full-strobe writes and all reads behave as in release 1.1.
- The change is an ECO on release 1.1's routed database: the patched RTL's
  changed cones (25 cells for four register inputs), input buffers on the
  strobe pins and five slew buffers were added, 13 cells were swept, no start
  cell moved, and 82 nets were routed again. ``rtl/``, the flow and the
  release's constraints and sign-off configuration are unchanged, so release
  1.1 still rebuilds and signs off as it was.
- The bench (a patch in ``eco/``) drives full strobes on ordinary writes, adds
  the strobe checks to the ``registers`` run, reads the active plan bank during
  fetches, resets the core on a detection's candidate cycle and starts two more
  runs from random states. Mutants 109 and 110 of release 1.1 are now caught.
- Idle power is also formed from sign-off's own power check: 6.01%, beside
  the own check's 5.70%.
- The equivalence check's work folder is under ``build/``, so two checkouts do
  not share it.

Checked
-------

R11 ran ``make strobe-signoff SIGNOFF_FLAGS=--record`` from a clean clone: the
release 1.1 flow (layout byte for byte R09's), the patched synthesis, the ECO
stage, the whole sign-off with ``--record`` (29 checks passed, among them
frozen and the ECO's goals), equivalence of the ECO netlist to the patched RTL
(proved in 619 s), floorplan targets, routing gate, idle power, four-state
reset and scan shift through all 16 chains. ``make strobe-handoff RUN=R11``
wrote the views and passed its checks (LEF 15, ports 8 and budgets 23 at each
corner). ``signoff run --release`` on the same layout, in the work tree with
the recorded figures committed, passed the release bars (31 checks, the lock
and the record included).

Not checked or open
-------------------

- Mutant survivors 13 (the output gate's enable) and 27 (a lane's sign load)
  are not proved unobservable.
- The sign-off ratio of idle power first failed to form in R11, because its
  script compared the ECO's start layout too; the corrected script formed it
  on the same reports.
- Global route still ends 2 tracks over on 2 gcell edges of release 1.1's
  layout; detailed routing is clean.

Release 1.1
===========

Release 1.1 is the full-size ``godollo_bhs`` hard macro on IHP SG13G2, signed
off at 160 MHz at the slow corner: the whole sign-off run of the release (run
R09, commit 1fd554f) ends in SIGNOFF PASS, and the project's own checks passed
on the same layout.

Changes from release 1.0
------------------------

- The dwell predictor skips, as a plan error, an entry whose window would stay
  open for fewer than 96 cycles, too short to hold a header (SR-8). Every dwell
  then stays open for 96 cycles, and the hop latency is within its bound for
  every dwell that follows at most ten skipped entries in a row: 1 cycle in
  the ticks run, which measured 9 in release 1.0.
- The skip test is one five-input sum, which keeps the starting utilization of
  the frozen outline at 62.96%.
- The corner of the gap's north mouth above beam state memory 1 is filled to
  the gap's density of 40%. Global route leaves 2 tracks over on 2 edges (4 in
  release 1.0).
- The reference model and the ticks case follow the new rule, with the
  96/95-cycle boundary and ten skipped entries in a row.

Checked
-------

Run R09 ran ``make signoff`` from a clean clone of the release commit: the
flow from synthesis, the whole sign-off with ``--record`` and the project's own
checks. ``make handoff RUN=R09`` in the same clone wrote the views and passed
its checks (LEF 15, ports 8 and budgets 23 at each corner). ``signoff run
--release`` on the same layout passed the release bars (30 checks). The figures
are in the README and in ``runs/r09_release.rst``.

Not checked or open
-------------------

- Global route ends 2 tracks over the adjusted capacity on 2 gcell edges;
  detailed routing is clean.
- A run of more than ten skipped plan entries, or a skipped entry 0 fetched at
  its tick, can delay the next dwell beyond the hop bound.
- Mutant survivors 13, 27, 109 and 110 are believed unobservable but are not
  proved.
- No formal proof compares the two RTL versions of the skip test; the final
  netlist is proved equal to the release RTL.
- The static IR drop is the block's own, fed at its TopMetal1 pins; the chip's
  share comes on top.

Release 1.0
===========

Release 1.0 is the full-size ``godollo_bhs`` hard macro on IHP SG13G2, routed
at 160 MHz at the slow corner, with the views that chip integration needs. It
is **not signed off**: the whole sign-off run of the release (run R07) ends in
SIGNOFF OPEN, because the testbench's ticks run measures a hop latency of 9
cycles against the limit of 5, and sign-off's bench, gate-level simulation,
coverage and mutant checks stand open on that run. Every other check passed.

Contents
--------

- RTL of the burst acquisition and synchronizer, 19 modules, three correlator
  lanes, eight SRAMs behind wrappers, 94,308 cells and 15,609 flops after
  synthesis.
- Constraints for the functional and shift modes.
- The flow from synthesis through scan, floorplan, power grid, placement, clock
  trees, routing and an ECO stage to the final DEF, netlist, SPEF and GDS, and
  ``make handoff``, which writes the GDS, abstract LEF, netlists with and
  without supply pins, SPEF and Liberty at the slow and the fast corner, the
  constraints by mode and a manifest.
- The reference model, its generated test vectors, the testbench of 12 runs,
  and the project's own checks: four-state reset, scan shift, idle power,
  equivalence of the final netlist, floorplan targets, routing gate and the
  hand-off views.
- The specification, interface, design review, integration notes, verification
  notes and the run records R01 to R07.

Checked
-------

The release run R07 ran ``make signoff`` from a clean clone of the release
commit: the flow from synthesis, the whole sign-off with ``--record``, and the
project's own checks. Its figures are in the README and in
``runs/r07_release.rst``. ``signoff run --release`` was not run, because it
applies only to a run that ends in SIGNOFF PASS.

Not checked or open
-------------------

- Hop latency: 9 cycles against 5 in the ticks run, where three windows of 3,
  2 and 4 cycles come in a row. The bound holds while dwells open at least 9
  cycles apart.
- Coverage and mutants were not measured by sign-off while the ticks run fails.
  A copy of the bench with that run's hop bound raised to 9 measured 99.68% of
  lines, 99.43% of branches, 28 of 30 mutants and 18 of 20 control mutants.
- Global route ends 4 tracks over the adjusted capacity on 4 gcell edges at
  one corner of beam state memory 1; detailed routing is clean.
- Mutant survivors 13 (the output gate's enable held high), 27 (a lane's sign
  load) and two new predictor survivors are believed unobservable but are not
  proved.
- The static IR drop is the block's own, fed at its TopMetal1 pins; the chip's
  share comes on top.
