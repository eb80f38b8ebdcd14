# Godollo-BHS

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. In every dwell in which the satellite lights the
terminal's beam, it finds the 90-symbol physical-layer header of each burst in
two complex samples per cycle, and hands the demodulator an aligned sample
stream and a 64-bit burst descriptor. It is one flat hard macro, `godollo_bhs`,
on IHP SG13G2 with eight SRAMs, timed at 160 MHz at the slow corner.

![Routed layout](doc/figures/layout.png)

The picture shows the final layout of the release run R09 (commit 1fd554f),
which release 1.2 keeps but for the ECO's 34 cells near the north-east corner:
hop plan memories on the north edge, header capture and history on the south
edge, the beam-state memories as a second south row with their pins facing
the middle band, and the logic in the middle band.

## Status

Two releases are signed off, each from one whole sign-off run that ends in
**SIGNOFF PASS**, with the project's own checks passed on the same layout:

| Release | Layout | Run, commit | Sign-off |
|---|---|---|---|
| 1.1 | the frozen design, from synthesis | R09, 1fd554f | 28 passed; `--release` 30 passed |
| 1.2 | release 1.1's routed database with the strobe ECO (a write with a partial `wstrb` is refused with SLVERR) | R11, 1f74c4a | 29 passed; `--release` 31 passed |

Release 1.2 is a functional ECO: `rtl/`, `tb/`, `design.json`, the flow's
scripts, the constraints and `signoff/godollo_bhs.toml` keep release 1.1's
content, the RTL and bench changes are patches in `eco/`, and the ECO stage
copies the changed logic cones into the routed database (34 cells added, 13
removed, none moved, 82 nets routed again). `signoff/godollo_bhs_strobe.toml`
signs it off with a `[frozen]` table against release 1.1's layout. One item of
the project's own stays listed in `tb/pending` (the locked list, whose row `*` is narrowed to this item): global route leaves 2
tracks over the adjusted capacity on 2 gcell edges (see Open items).

The figures below are release 1.1's (R09) and release 1.2's (R11), which are
equal where one value is given.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.243 ns worst setup | R09, 1fd554f; R11, 1f74c4a |
| Hold, fast corner, func and shift | 50 ps uncertainty | +0.118 ns | R09; R11 |
| Shift mode | 50 ns | +34.75 ns setup, +0.118 ns hold | R09; R11 |
| Header latency | at most 9 cycles | 7 cycles, on RTL and both netlists | R09; R11 (bench, gatesim) |
| Hop latency | at most 5 cycles | 1 cycle in the ticks run, 0 in the other runs, on RTL and both netlists | R09; R11 (bench, gatesim) |
| Throughput | 2.0 samples per cycle | 2.0 in the workload run | R09; R11 (bench) |
| Static IR drop | at most 2% per rail | 0.11%, fed over the TopMetal1 pins | R09; R11 |
| Idle power | at most 15% of dwell power | 5.70% by the own check (10.9 of 192.0 mW) and 6.01% by sign-off's power check (13.6 of 226.7 mW), standard cells, typical corner, extracted wires | R09 layout (R10); R11 |
| Dwell power | none | 234.8 mW, memories and clock tree included (sign-off, typical corner) | R09; R11 |
| Size | 92,116 cells planned at the first synthesis (`LANES` = 3); 210,000 as a ceiling | 94,892 cells, 15,609 flops after synthesis; the patched RTL 95,155 | R09; R11 |
| Outline | 3:2 at 62% starting utilization; die at most 4,029,000 um2 | core 2404.32 x 1602.72 um (62.96%), die 2444.64 x 1648.08 um (4,028,962 um2) | R09; R11 |
| Scan | 16 chains of at most 1,100 | 15 core chains of 1,034 or 1,035 flops and one AXI chain, all shifted in simulation | R09; R11 (own check) |
| DRC, LVS, antennas, routing | clean | clean | R09; R11 |
| Global route | no overflow | 2 tracks over on 2 edges, free tracks left (the ECO routes incrementally on it) | R09; R11 |
| Coverage | 90% lines and branches | 99.68% lines, 99.43% branches | R09; R11 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 (1.1); 28 of 30, 20 of 20 (1.2) | R09; R11 |
| ECO size (release 1.2) | goals from the patch's cones: at most 58 added, 32 removed, 0 moved, 106 nets | 34 added, 13 removed, 0 resized or moved, 82 nets routed again | R11 |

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
| `make signoff` | for release 1.1 and then for the strobe ECO of release 1.2: the whole sign-off run, sign-off's power check over the dark interval and the project's own checks (`SIGNOFF_FLAGS=--record` records the whole runs) |
| `make strobe-final` | the strobe ECO alone: patched copy, its synthesis, the ECO stage on release 1.1's routed database, DEF, netlist, SPEF, GDS and the picture of the changed region |
| `make strobe-signoff` | the ECO's half of `make signoff` |
| `make handoff`, `make strobe-handoff` | the hand-off views of release 1.1's or 1.2's layout and sign-off run, with their checks and manifest |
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

`make ci` checks the vectors, runs sign-off's function checks (lock, design,
bench, coverage, mutants) on release 1.1 and then on the ECO's patched copy,
runs the flow at full size through detailed routing with early sign-off, the
floorplan targets, the routing gate, equivalence of the placed netlist and the
reset and scan checks, and then the ECO's synthesis, the ECO stage and its
routing gate. It leaves out what `make signoff` adds: the whole sign-off runs
of both layouts, sign-off's dark-interval power runs, and the own checks on
the final layouts, among them the equivalence of the ECO's netlist (about 10
minutes more).

## Open items

- Global route ends 2 tracks over the adjusted capacity on 2 gcell edges, one
  above the north mouth of the gap between the beam state memories and one in
  the correlator (162 before the closure work, 0 on the RTL of 0383dd7);
  detailed routing is clean. Listed in `tb/pending` (the locked list, whose row `*` is narrowed to this item), with four attempts
  in the R06 and R08 records.
- The hop latency bound holds for every dwell that follows at most ten skipped
  plan entries in a row. A longer run of plan errors, or a skipped entry 0
  fetched at its tick, can delay the next dwell (specification, Hop plan
  entries). The ticks run reaches ten skipped entries in a row and skipped
  entries 0 at a tick, but no plan that shows the delay.
- The memories' Liberty views give `A_DOUT` a capacitance limit of 6.4e-14 in
  a 1 pF unit, which no net meets; read as farads it is 0.064 pF, and the
  largest extracted load on a memory output is 0.011 pF at the slow corner
  (measured on R07's layout).
- Mutant survivors 13 (the output gate's enable held high) and 27 (a lane's
  sign load, drawn as 26 on release 1.2's RTL) are not proved unobservable. 13
  changes no output, and sign-off refuses a bench that looks inside the design
  to assert the gate; no proof or test of 27 was tried. Release 1.2's bench
  catches 109 and 110 of release 1.1 (plan reads during a fetch, a core reset
  on a candidate cycle).
- Sign-off's power check puts 34.8 mW more into the dwell's standard cells than
  the own check (226.7 against 192.0 mW), all in register internal power: its
  engine adds the unconditional internal power group of a flop's clock pin to
  the conditional ones (R10 record). Both idle power ratios are within 15%.
- Release 1.2's stage ran only on release 1.1's layout; `make signoff` runs
  both halves, but R11 ran the ECO's half alone, on a release layout rebuilt
  byte for byte equal to R09's.
