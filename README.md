# Godollo-BHS

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. In every dwell in which the satellite lights the
terminal's beam, it finds the 90-symbol physical-layer header of each burst in
two complex samples per cycle, and hands the demodulator an aligned sample
stream and a 64-bit burst descriptor. It is one flat hard macro, `godollo_bhs`,
on IHP SG13G2 with eight SRAMs, timed at 160 MHz at the slow corner.

![Routed layout](doc/figures/layout.png)

The picture shows the final layout of the release run R09 (commit 1fd554f):
hop plan memories on the north edge, header capture and history on the south
edge, the beam-state memories as a second south row with their pins facing
the middle band, and the logic in the middle band.

## Status

Release 1.1 is built from run R09, `make signoff` in a clean clone of commit
1fd554f, which ends in **SIGNOFF PASS** (28 checks passed); `signoff run
--release` on the same layout in the work tree passed the release bars too (30
checks, the lock and the recorded figures included). The project's own
checks (equivalence, four-state reset, scan shift, idle power, floorplan
targets and routing gate) passed on the same layout. One item of the
project's own stays listed in `signoff/pending`: global route leaves 2 tracks
over the adjusted capacity on 2 gcell edges (see Open items).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, func | 6.25 ns, 190 ps uncertainty, 5% OCV | +0.243 ns worst setup | R09, 1fd554f |
| Hold, fast corner, func and shift | 50 ps uncertainty | +0.118 ns | R09, 1fd554f |
| Shift mode | 50 ns | +34.75 ns setup, +0.118 ns hold | R09, 1fd554f |
| Header latency | at most 9 cycles | 7 cycles, on RTL and both netlists | R09 (bench, gatesim) |
| Hop latency | at most 5 cycles | 1 cycle in the ticks run, 0 in the other runs, on RTL and both netlists | R09 (bench, gatesim) |
| Throughput | 2.0 samples per cycle | 2.0 in the workload run | R09 (bench) |
| Static IR drop | at most 2% per rail | 0.11%, fed over the TopMetal1 pins | R09, 1fd554f |
| Idle power | at most 15% of dwell power | 5.70% (10.9 of 192.0 mW, standard cells, typical corner, extracted wires) | R09 layout, own check |
| Dwell power | none | 234.8 mW, memories and clock tree included (sign-off, typical corner) | R09, 1fd554f |
| Size | 92,116 cells planned at the first synthesis (`LANES` = 3); 210,000 as a ceiling | 94,892 cells, 15,609 flops after synthesis | R09, 1fd554f |
| Outline | 3:2 at 62% starting utilization; die at most 4,029,000 um2 | core 2404.32 x 1602.72 um (62.96%), die 2444.64 x 1648.08 um (4,028,962 um2) | R09, 1fd554f |
| Scan | 16 chains of at most 1,100 | 15 core chains of 1,034 or 1,035 flops and one AXI chain, all shifted in simulation | R09 layout, own check |
| DRC, LVS, antennas, routing | clean | clean | R09, 1fd554f |
| Global route | no overflow | 2 tracks over on 2 edges, free tracks left | R09, 1fd554f |
| Coverage | 90% lines and branches | 99.68% lines, 99.43% branches | R09, 1fd554f |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | R09, 1fd554f |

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
| `make signoff` | the whole sign-off run, sign-off's power check over the dark interval and the project's own checks on the final layout (`SIGNOFF_FLAGS=--record` records the whole run) |
| `make handoff` | the hand-off views of that layout and sign-off run, with their checks and manifest |
| `make correlation` | the flow's slack and net capacitance against those of a sign-off run |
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

## Open items

- Global route ends 2 tracks over the adjusted capacity on 2 gcell edges, one
  above the north mouth of the gap between the beam state memories and one in
  the correlator (162 before the closure work, 0 on the RTL of 0383dd7);
  detailed routing is clean. Listed in `signoff/pending`, with four attempts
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
  sign load), and the predictor's 109 and 110, are believed unobservable but
  are not proved.
- Sign-off's power (234.8 mW for the dwell) and the project's own check (192.0
  mW of standard cells) agree on switching power and differ on internal power;
  the 15% judgement uses the own check, which prices both windows alike.

