# Godollo-BHS

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. In every dwell in which the satellite lights the
terminal's beam, it finds the 90-symbol physical-layer header of each burst in
two complex samples per cycle, and hands the demodulator an aligned sample
stream and a 64-bit burst descriptor. It is one flat hard macro, `godollo_bhs`,
on IHP SG13G2 with eight SRAMs, timed at 160 MHz at the slow corner.

![Routed layout of release 2.2](doc/figures/v22_layout.png)

The picture shows release 2.2's final layout (run R20): hop plan memories on
the north edge, header capture and history on the south edge, the beam-state
memories as a second south row with their pins facing the middle band, and
the logic in the middle band, in release 2.0's outline of 2296.80 x 1549.80
um. Release 2.0's layout is [here](doc/figures/v2_layout.png) (R16), release
2.1's fix in metal [here](doc/figures/v21_eco.png) (R18) and release 1.3's
layout, in release 1.1's outline, [here](doc/figures/lp_layout.png) (R14).

## Status

Six releases are signed off, each from one whole sign-off run that ends in
**SIGNOFF PASS**, with the project's own checks passed on the same layout.
Release 2.2 is the one to integrate:

| Release | Layout | Run, commit | Sign-off |
|---|---|---|---|
| 1.1 | the frozen design, from synthesis | R09, 1fd554f | 28 passed; `--release` 30 passed |
| 1.2 | release 1.1's routed database with the strobe ECO (a write with a partial `wstrb` is refused with SLVERR) | R11, 1f74c4a | 29 passed; `--release` 31 passed |
| 1.3 | release 1.2's function, a new layout from synthesis for lower power: the correlator lanes with a register every four taps, and the smallest buffer at the clock tree's sink clusters | R14, 6eb64c2 | 29 passed, the 211.3 mW goal and release 1.2's pins and outline among them; `--release` 31 passed |
| 2.0 | release 1.3's function in the outline that 62% gives its netlist, with 300 spare cells in the base layers | R16, 9037afb; clean R17, 5ae14b3 | 30 passed, the goals on die area (3,560,000 um2) and power (170.0 mW) and release 1.3's pin order among them; `--release` 31 passed (R17) |
| 2.1 | release 2.0's layout with a metal-only ECO: a detection that finds the descriptor FIFO full is kept when a descriptor leaves in the same cycle | R18, abd3ecc; clean R19, 041d813 | 30 passed, the frozen base layers, clock tree, pins, outline and upper layers, and the goals on die area, power, 0 cells added, removed, resized or moved and 9 nets routed again among them; `--release` 31 passed (R19). The ECO runs at commit a8322ff |
| 2.2 | release 2.1's function with four faults mended, a new layout in release 2.0's outline and pins, with the core reset's assertion timed | R20, 3a7335f; clean R21, e72f370 | 30 passed, release 2.0's pins and outline and the goals on die area and power (169.39 mW) among them; `--release` 31 passed (R21) |

Release 1.2 is a functional ECO: `rtl/`, `tb/`, `design.json`, the flow's
scripts, the constraints and `signoff/godollo_bhs.toml` keep release 1.1's
content, the RTL and bench changes are patches in `eco/`, and the ECO stage
copies the changed logic cones into the routed database (34 cells added, 13
removed, none moved, 82 nets routed again). `signoff/godollo_bhs_strobe.toml`
signs it off with a `[frozen]` table against release 1.1's layout.

Release 1.3 takes the dwell's power from 234.8 to 169.9 mW in sign-off's
figure (200.1 to 146.2 mW by the own check). Its RTL is release 1.2's patched
copy with `lp/rtl.patch`, its flow the release flow with `flow/lp_config.mk`
over it, and `signoff/godollo_bhs_lp.toml` signs it off with the power goal
and a `[frozen]` table of pins, pin order and outline against release 1.2's
layout. Releases 1.1 and 1.2 still rebuild byte for byte. The testbench is
locked. One item of the project's own stays listed in `tb/pending` (the locked
list, whose row `*` is narrowed to it): global route leaves 2 tracks over the
adjusted capacity on 2 gcell edges in releases 1.1 and 1.3 (see Open items).

Release 2.0 is release 1.3's RTL, unchanged, laid out anew in the outline that
the specification's rule of 62% and 3:2 gives its netlist: a die of 2296.80 x
1549.80 um, 11.7% smaller than release 1.3's. Its flow is release 1.3's with
`flow/v2_config.mk` over it, which adds 20 groups of spare cells in the base
layers after scan stitching, aims the placer at 80% of the routing capacity
and raises the repairs' margins, and `signoff/godollo_bhs_v2.toml` signs it
off with goals on die area and power and a `[frozen]` table of release 1.3's
pin order. Global route ends without overflow, and detailed routing meets
timing at the slow corner (R15 record).

Release 2.1 changes the descriptor FIFO's push condition to `detect_now &
((held != 4) | pop)`. The RTL, bench and model changes are patches
(`eco/v21_*.patch`) on release 1.3's patched copy, and the ECO stage
(`flow/v21_eco.tcl`) rewires three spare cells of the peak detector on
release 2.0's final routed database as `eco/v21_wiring.tcl` lists. No cell is
added, removed, resized or moved, and only the 9 nets whose pins change are
routed again, on Metal1 to Metal5. `signoff/godollo_bhs_v21.toml` signs it
off with a `[frozen]` table that keeps release 2.0's base layers, clock tree,
pins, outline and top metals. Release 2.0 still rebuilds byte for byte.

Release 2.2 mends four faults of release 2.1's RTL: a swap request while
`SWAP` reads 1 merges with the pending one, a read of the capture half being
written ends with `SLVERR` in the 64th cycle in which the writer writes it, a
plan access refused by fetch starts in four cycles in a row takes the bank,
and the core takes an AXI request only on the third core edge that sees it,
so that an AXI reset at an accepting edge can neither replay nor tear one.
The RTL, bench and model changes are patches (`eco/v22_*.patch`) on release
2.1's patched copy, and the release is a new layout in release 2.0's outline
with its pins, built by release 2.0's flow with `flow/v22_config.mk` over it.
That layout also times the core reset's assertion through the registers it
clears into the memories, the clock gates' enables and the outputs, which no
sign-off check times: the repairs see those paths, the reset's register is
clocked on the dwell enable register's early branch, and `make reset-timing`
checks them (release 2.1's layout misses by up to 3.685 ns). After the
tree's repairs the spare setup slack goes back for power.
`signoff/godollo_bhs_v22.toml` signs it off with a `[frozen]` table of
release 2.0's pins and outline and the goals on die area and power. Release
2.1's metal-only ECO is no longer part of the build: its make rules
(`eco/v21_eco.mk`), `flow/v21_eco.tcl`, `eco/v21_wiring.tcl`, its checks and
its sign-off run at commit a8322ff. Releases 1.1, 1.3 and 2.0 still rebuild
byte for byte.

| Target | Specification | 1.1 (R09, 1fd554f) | 1.2 (R11, 1f74c4a) | 1.3 (R14, 6eb64c2) | 2.0 (R16, 9037afb) | 2.1 (R18, abd3ecc) | 2.2 (R20, 3a7335f) |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner, func | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.243 ns worst setup | +0.243 ns | +0.145 ns | +0.254 ns | +0.254 ns | +0.214 ns |
| Hold, fast corner, func and shift | 50 ps uncertainty | +0.118 ns | +0.118 ns | +0.109 ns | +0.112 ns | +0.112 ns | +0.115 ns |
| Shift mode | 50 ns | +34.75 ns setup, +0.118 ns hold | same | +34.75 ns setup, +0.109 ns hold | +34.71 ns setup, +0.112 ns hold | same as 2.0 | +34.23 ns setup, +0.115 ns hold |
| Header latency | at most 9 cycles | 7 cycles, on RTL and both netlists | same | same | same | same | same |
| Hop latency | at most 5 cycles | 1 cycle in the ticks run, 0 in the others, on RTL and both netlists | same | same | same | same | same |
| Throughput | 2.0 samples per cycle | 2.0 in the workload run | same | same | same | same | same |
| Static IR drop | at most 2% per rail | 0.11%, fed over the TopMetal1 pins | 0.11% | 0.084% | 0.106% | 0.106% | 0.108% |
| Dwell power | release 1.3: at most 211.3 mW, releases 2.0 to 2.2: at most 170.0 mW (sign-off) | 234.8 mW by sign-off, 200.1 mW by the own check | 234.8 mW, 200.1 mW (R12) | 169.9 mW, 146.2 mW | 169.65 mW (goal 170.0), 146.0 mW | 169.65 mW, 146.0 mW | 169.39 mW (goal 170.0), 145.7 mW |
| Idle power | at most 15% of dwell power, by both engines | 5.70% own, 6.01% sign-off (R10) | 5.70%, 6.01% | 7.92% own, 8.42% sign-off | 7.33% own, 7.89% sign-off | 7.33% own, 7.89% sign-off | 7.80% own, 8.32% sign-off |
| Size | 92,116 cells planned at the first synthesis (`LANES` = 3); 210,000 as a ceiling | 94,892 cells, 15,609 flops after synthesis | 95,155 cells | 83,275 cells, 11,791 flops | 83,275 cells, 11,791 flops, and 300 spare cells | as 2.0; 3 spare cells used by the fix, 297 free | 83,513 cells, 11,804 flops, and 300 spare cells |
| Outline | 3:2 at 62% starting utilization, fixed at the RTL freeze; die at most 4,029,000 um2; release 2.0: sized anew, die at most 3,560,000 um2 | core 2404.32 x 1602.72 um (62.96%), die 2444.64 x 1648.08 um (4,028,962 um2) | same | same outline (54.43%) | core 2256.48 x 1504.44 um (61.78%), die 2296.80 x 1549.80 um (3,559,581 um2, goal 3,560,000) | release 2.0's | release 2.0's (61.91%) |
| Scan | 16 chains of at most 1,100 | 15 core chains of 1,034 or 1,035 flops and one AXI chain, all shifted in simulation | same | 15 core chains of 779 or 780 flops and one AXI chain | same as 1.3; spares on no chain | as 2.0 | as 2.0 |
| DRC, LVS, antennas, routing | clean | clean | clean | clean | clean | clean | clean |
| Global route | no overflow | 2 tracks over on 2 edges, free tracks left | same (the ECO routes incrementally) | 2 tracks over on 2 edges | no overflow | release 2.0's (the ECO routes 9 nets incrementally) | no overflow |
| Coverage | 90% lines and branches | 99.68% lines, 99.43% branches | same | 99.68%, 99.44% | 99.68%, 99.44% | 99.68%, 99.44% | 99.69%, 99.45% |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | 28 of 30, 20 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 |
| ECO size | release 1.2: goals from the patch's cones, at most 58 added, 32 removed, 0 moved, 106 nets; release 2.1: 0 added, removed, resized or moved, at most 9 nets | n/a | 34 added, 13 removed, 0 resized or moved, 82 nets | n/a | n/a | 0 added, removed, resized or moved, 9 nets | n/a (a new layout) |

The block is one flat level, so there is no flat timing across a hierarchy to
check. The IR drop is the block's own with its pins as ideal sources; the
chip's share of the 2% budget comes on top.

## Using the repository

The project needs the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, and Python 3 with
NumPy. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make route` | synthesis to detailed routing, with timing and congestion reports |
| `make final` | the ECO stage, final DEF, netlist, SPEF, GDS and layout picture |
| `make signoff` | for releases 1.1, 1.2, 1.3, 2.0 and 2.2: the layouts, the whole sign-off runs one at a time in release order, each as soon as its layout exists, and beside them sign-off's power runs over the dark interval and the project's own checks, then idle power by sign-off's figures. Step logs and times go to `build/schedule/`. `SIGNOFF_FLAGS=--record` records the whole runs, `--release` holds them to the release bars; `SIGNOFF_RUN_ORDER` and `SIDE_STEPS` change the order. With release 2.1 in place of 2.2, it took 184.4 minutes from a clean clone (R19) |
| `make strobe-final` | the strobe ECO alone: patched copy, its synthesis, the ECO stage on release 1.1's routed database, DEF, netlist, SPEF, GDS and the picture of the changed region |
| `make strobe-signoff` | the ECO's half of `make signoff` |
| `make lp-final` | release 1.3 alone: patched copy, synthesis to the final layout under `build/lp`, with its pictures `doc/figures/lp_*.png` |
| `make lp-signoff` | release 1.3's third of `make signoff`; `make lp-own-checks` runs its own checks alone |
| `make v2-final` | release 2.0 alone: release 1.3's patched copy, synthesis, the spare cells and the layout to the final views under `build/v2`, with its pictures `doc/figures/v2_*.png` |
| `make v2-signoff` | release 2.0's quarter of `make signoff`; `make v2-own-checks` runs its own checks alone, `make v2-spares` checks and lists the spare cells |
| `make v22-final` | release 2.2 alone: release 2.1's patched copy with `eco/v22_*.patch`, synthesis, the spare cells and the layout to the final views under `build/v22`, with its pictures `doc/figures/v22_*.png` |
| `make v22-signoff` | release 2.2's part of `make signoff`; `make v22-own-checks` runs its own checks alone: `v22-vectors-check`, the routing gate, spares, floorplan, clock slew, `reset-timing` (with its bad cases and `reset-timing-arcs-off`), `v22-transfer-tear` and `v22-transfer-tear-bad`, equivalence, reset, scan and idle power |
| `make reset-timing` | the core reset's assertion through the registers it clears into the memories, the clock gates' enables and the outputs, setup at the slow and hold at the fast corner, on a final layout of the make's build folder (`RESET_TIMING_SIGNOFF` for a sign-off run's parasitics); the register comes from `RESET_ARCS`, so run it with release 2.2's settings (`make v22-own-checks`) |
| release 2.1 | the ECO (`make v21-final`, `make v21-signoff`, `make v21-handoff`, `make v21-fix-timing`) runs at commit a8322ff; `make v21-source` and `make v21-vectors-check` remain, since release 2.2 builds on the patched copy |
| `make lane-compare`, `make lane-survivors`, `make gate-properties`, `make survivor-26` | release 1.3's lane against release 1.2's, the lane comparison on sign-off's lane survivors, the root clock gates' proofs, and the proof of release 1.2's survivor 26 (each with a `-bad` target where it has one); `make lane-spacing-edge` runs the comparison at loads exactly as far apart as the assertion accepts, and `make lane-spacing-bad` must see the lane's load spacing assertion stop it one cycle closer |
| `make clock-slew`, `make memory-loads` | clock slew at every pin of the tree at the slow and the fast corner, and the load on every memory output with the pins nearest their limit, of a final layout (`CLOCK_SLEW_FINAL`, `MEMORY_LOADS_FINAL`) |
| `make handoff`, `make strobe-handoff`, `make lp-handoff`, `make v2-handoff`, `make v22-handoff` | the hand-off views of release 1.1's, 1.2's, 1.3's, 2.0's or 2.2's layout and sign-off run, with their checks and manifest (releases 2.0 and 2.2 with the list of spare cells) |
| `make correlation` | the flow's slack and net capacitance against those of a sign-off run |
| `make power-table` | the dwell's power by unit, group, register, clock gate and net on a layout, by the own check's engine and from a sign-off run of the same layout (`POWER_TABLE_DIR`, `POWER_TABLE_NETLIST`, `POWER_TABLE_SPEF`, `POWER_TABLE_SIGNOFF`, `POWER_TABLE_BENCH`); `make power-table-bad` must see it refuse another layout's table |
| `make vectors` | the reference model's test vectors in `tests/cases/` |

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline,
  memories, clocks, resets, the physical plan, parasitics and margins.
- [Interface](doc/interface.rst): ports, register map, descriptor and every
  place where requests meet.
- [Integration notes](doc/integration.rst): views, pins, clocks, port timing,
  resets, supplies, scan and power for chip integration.
- [Verification](doc/verification.rst): the testbench's runs, figures and
  mutant survivors.
- [Design review](doc/design_review.rst): the faults found in the plan and the
  runs that cover them.
- [Release notes](doc/release_notes.rst): what each release contains and what
  was checked.
- [Runs](runs/runs.rst): the table of flow and sign-off runs and their records.

## Continuous integration

`make ci` checks the vectors, builds the patched copies of releases 1.2, 1.3,
2.1 and 2.2 and regenerates release 2.2's vectors from its patched model, runs
release 2.2's `transfer_tear` test on its RTL and on release 2.1's (where it
must fail), and runs sign-off's function checks (lock, design, bench,
coverage, mutants) on release 1.1, the ECO's patched copy, release 1.3's copy
and release 2.2's copy. It runs the flow at full size through detailed
routing with early sign-off, the floorplan targets, the routing gate,
equivalence of the placed netlist and the reset and scan checks, and then
the ECO's synthesis, the ECO stage and its routing gate. Beside them it runs
release 1.3's flow through detailed routing and the timing ECO with its
routing gate, release 2.0's flow to the same stage with its floorplan check,
its routing gate (which lists nothing) and the spare check's bad cases,
release 2.2's flow to the same stage with its routing gate (which lists
nothing) and the core reset's assertion timing on its routed database, with
the check's bad cases and the same database timed without the clear arcs,
then the lane comparison with its load-spacing cases, the lane survivors and
the root clock gates' proofs. Each check of the project's own is also shown
refusing its bad input. Release 2.0 has release 1.3's RTL and bench, so its
function checks are release 1.3's. CI leaves out what `make signoff` adds:
the whole sign-off runs of the five layouts, sign-off's dark-interval power
runs, and the own checks on the final layouts, among them the equivalence of
the ECO's, release 1.3's, 2.0's and 2.2's final netlists (3 to 6 minutes
each), and the 17-minute proof of release 1.2's survivor 26. A clean run of
commit 7bd4dba with an empty HOME passed 48 of 48 in 22.4 minutes; the only
later code change is a comment in `flow/cts.tcl`.

## Open items

- Global route ends 2 tracks over the adjusted capacity on 2 gcell edges, one
  above the north mouth of the gap between the beam state memories and one in
  the correlator (162 before the closure work, 0 on the RTL of 0383dd7), in
  releases 1.1 and 1.3; detailed routing is clean. Listed in `tb/pending`,
  with four attempts in the R06 and R08 records. Release 2.0 ends without
  overflow, with its placement aimed at 80% of the routing capacity (R15), and
  so does release 2.2 (R20); the frozen releases keep their layouts.
- Release 2.0's global route depends on the placement. At placement seed 2
  the released settings leave 22 edges over, 21 of them in the channel at the
  gap's south mouth under the east beam state memory, and detailed routing
  misses setup by 0.206 ns (R15). A density screen at the south mouth is the
  next step for a later layout; it was not tried.
- The hop latency bound holds for every dwell that follows at most ten skipped
  plan entries in a row. A longer run of plan errors, any skipped entry 0, or
  an entry whose guarded opening lies before the cycle in which it can first
  be ready can delay a dwell (specification, Hop plan entries). The ticks run reaches ten skipped entries in a row and skipped
  entries 0 at a tick, but no plan that shows the delay.
- The memories' Liberty views give `A_DOUT` a capacitance limit of 6.4e-14 in
  a 1 pF unit, which no net meets. Read as farads it is 0.064 pF (64 fF). The
  table gives the largest load on a memory output at the slow corner, wire
  and pins, by sign-off's extraction and by the flow's (`make memory-loads`).
  The integration notes (Memory outputs) list the five pins nearest the limit
  in each release.

  | Release | Memory pin | Sign-off's extraction | Flow's extraction |
  |---|---|---|---|
  | 1.1 (R09) | beam state memory 1, `A_DOUT[1]` | 23.70 fF, on release 1.2's equal net | 23.82 fF |
  | 1.2 (R11) | beam state memory 1, `A_DOUT[1]` | 23.70 fF | 23.82 fF |
  | 1.3 (R14) | history memory 1, `A_DOUT[16]` | 35.74 fF | 36.16 fF |
  | 2.0 (R16) | beam state memory 1, `A_DOUT[2]` | 23.22 fF | 23.41 fF |
  | 2.1 (R18) | beam state memory 1, `A_DOUT[2]` | 23.22 fF | 23.41 fF |
  | 2.2 (R20) | history memory 0, `A_DOUT[26]` | 31.20 fF | 29.83 fF |
- Release 1.3's lane equals release 1.2's while pattern loads come at least
  as far apart as the lane's product history, which is 66 lane cycles for lags
  1 and 2 and 65 for lag 3. The 96-cycle rule keeps them at least 96 apart.
  The equality is shown by simulation (`make lane-compare`, and
  `make lane-spacing-edge` at exactly those spacings), not proved. An
  assertion in the lane stops the locked bench's RTL runs and the lane
  comparison at a closer load. That the dwell predictor keeps loads 96 lane
  cycles apart is not proved.
- Sign-off's mutant survivors on release 1.3's lane (25, 28, 106) change its
  sums only within 66 cycles of a pattern load, where detection is
  suppressed. The lane comparison catches each; no port-level test or proof
  was tried. Survivor 13 (the output gate) is settled by the root gate
  properties, and release 1.2's survivor 26 is proved to change no peak
  detector output.
- Sign-off's power check puts more into the dwell's registers than the own
  check (93.6 against 69.4 mW in release 1.3, 140.4 against 104.9 mW in
  release 1.2): its engine adds the unconditional internal power group of a
  flop's clock pin to the conditional ones (R10 record). Which reading of
  Liberty is right is not settled; the integration notes give sign-off's
  figure for the chip's budget.
- In release 1.3, detailed routing ends 0.011 ns short on one retention path
  at the slow corner, which the flow's timing ECO repairs; the routing gate
  judges the database after that stage (R14 record). In release 2.0, detailed
  routing meets setup (+0.078 ns) and hold at the slow corner, but leaves 20
  input ports' hold at the fast corner at up to -0.049 ns (the front end's
  sample registers, clocked 0.2 ns after the tree's mean), which the ECO
  repairs; its routing gate also reads the database after the ECO (R15).
- `make signoff` of commit cb4fdfa ran once from a clean checkout beside the
  locked limits in 263 minutes, with the four releases in turn: SIGNOFF PASS
  for releases 1.1 (30 checks), 1.2 (31), 1.3 (31) and 2.0 (31), final DEFs
  byte for byte R09's, R11's, R14's and R16's, and every own check passed.
  With release 2.1 it now runs as a schedule: the whole runs one at a time,
  everything else beside them. In a clean clone of 041d813 beside the locked
  limits, `make signoff SIGNOFF_FLAGS=--release` took 184.4 minutes (R19):
  SIGNOFF PASS with the release bars for all five releases, every own check
  passed, and the five final DEFs byte for byte R09's, R11's, R14's, R16's
  and R18's. Memory in use peaked at 27.3 GB. With release 2.2 in place of
  release 2.1, `make signoff` has not been run; release 2.2's whole run, own
  checks, dark run and hand-off were run one by one (R20), and in a clean
  clone of e72f370 beside the locked limits `make v22-signoff-run
  SIGNOFF_FLAGS=--release` rebuilt release 2.0's and 2.2's final DEFs byte for
  byte (81b9205a, 332fba64) and passed 31 checks, the record 23 of 23 among
  them (R21).
- Release 2.1's fix changes the masks of Metal1 to Metal5 and Via1 to Via4.
  Keeping Metal5 and Via4 was tried with the router's top layer at Metal4
  (every net on Metal5 rerouted) and with the global route held below Metal5
  (the detailed routes of six nets still took Metal5), and given up (R18).
- The reference model decides a detection one cycle after the RTL, so its
  FIFO already kept a detection that finds four held while one leaves. In
  that corner it never matched the RTL of releases 1.1 to 2.0, which no case
  reached before release 2.1's (verification, Release 2.1).
- No release uses a spare register, so connecting one to the clock tree,
  reset and scan is still untried.
- The lane's assertion accepts loads 65 lane cycles apart for lag 3. Without
  the assertion, probes of lag 3 alone gave release 1.2's sums at 64 (11
  seeds) and other sums at 63, so the bound of lag 3 is one cycle stricter
  than its sums need; the probe is not a committed check.
- Release 2.0's dwell power is 169.65 mW against its goal of 170.0 mW, a
  margin of 0.35 mW. The 1.9% shorter signal wires and smaller tree saved
  0.29 mW on the clock network, while registers and combinational logic
  stayed within 0.03 mW of release 1.3's (R16). No power lever was tried.
- The core reset's paths through a clear pin into another flip-flop's data
  pin are not timed by any run: each such flip-flop is cleared by the same
  reset, but whether its own clear arrives before the edge that could capture
  the changed data is not checked. `make reset-timing` times the memories'
  inputs, the clock gates' enables and the outputs. Sign-off's timer leaves
  the clear arcs out, so the check is the project's own; its figures on
  sign-off's parasitics come from a run by hand with `RESET_TIMING_SIGNOFF`
  (R20).
- Release 2.2's `transfer_tear` imitates transfer registers torn by an AXI
  reset with forces 0.3 ns after the edge; metastability itself is not
  simulated. `capture_bound` allows 40 cycles beyond the 64-cycle bound.
- Release 2.2's model refuses a plan commit to the active bank when it is
  written, the RTL when it takes the bank, so a commit to a bank that becomes
  active in between differs. This was so in release 2.1 too, and no case
  reaches it.
- An access accepted one AXI edge before an AXI reset can still be taken by
  the core after the reset pin falls, before the core's view of it falls, and
  complete there unanswered, which the specification's rule allows.
- Release 2.2's dwell power is 169.39 mW against the goal of 170.0 mW, a
  margin of 0.61 mW, with the spare setup slack given back for power after
  the tree's repairs (R20).
