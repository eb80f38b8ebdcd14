# Godollo-BHS

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. In every dwell in which the satellite lights the
terminal's beam, it finds the 90-symbol physical-layer header of each burst in
two complex samples per cycle, and hands the demodulator an aligned sample
stream and a 64-bit burst descriptor. It is one flat hard macro, `godollo_bhs`,
on IHP SG13G2 with eight SRAMs, timed at 160 MHz at the slow corner.

![Routed layout](doc/figures/layout.png)

The picture shows the final layout of run R05 (commit d2beefd): hop plan
memories on the north edge, header capture and history on the south edge, the
beam-state memories as a second south row, and the logic in the middle band.

## Status

The design is **not signed off**. The second whole sign-off run (R05) passed
every check but one: setup at the slow corner in functional mode misses by
0.023 ns on 2 of 31,525 endpoints. That miss and the project's own open items
are listed in `signoff/pending`. The RTL is frozen at commit d2beefd.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 6.25 ns, 190 ps uncertainty, 5% OCV | -0.023 ns worst setup (2 endpoints) | R05, d2beefd |
| Hold, fast corner | 50 ps uncertainty | +0.075 ns | R05, d2beefd |
| Shift mode | 50 ns | +33.90 ns setup, +0.075 ns hold | R05, d2beefd |
| Header latency | at most 9 cycles | 7 cycles, on RTL and both netlists | R05 (bench and gatesim) |
| Hop latency | at most 5 cycles | 0 cycles, on RTL and both netlists | R05 (bench and gatesim) |
| Throughput | 2.0 samples per cycle | 2.0 in the workload run | R05 (bench) |
| Static IR drop | at most 2% per rail | 0.13%, fed over the TopMetal1 pins | R05, d2beefd |
| Idle power | at most 15% of dwell power | 5.25% (10.0 of 191.4 mW, typical corner, extracted wires) | R05 netlist, own check |
| Size | 92,116 cells planned at the first synthesis (`LANES` = 3); 210,000 as a ceiling | 92,458 cells, 15,266 flops | R05, d2beefd |
| Outline | 3:2 at 62% starting utilization | core 2404.32 x 1602.72 um at 61.7%, die 2444.64 x 1648.08 um | R01, d2beefd |
| Scan | 16 chains of at most 1,100 | 15 chains of about 1,012 core flops, 1 of 96 AXI flops, all shifted in simulation | R05, own check |
| DRC, LVS, antennas, routing | clean | clean | R05, d2beefd |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches | R05 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 | R05 |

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
| `make signoff` | the whole sign-off run and the project's own checks on the final layout |
| `make vectors` | the reference model's test vectors in `tests/cases/` |

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline,
  memories, clocks, resets and the physical plan.
- [Interface](doc/interface.rst): ports, register map, descriptor and every
  place where requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the
  tests that cover them.
- [Runs](runs/runs.rst): the table of flow and sign-off runs and their records.

## Open items

- Setup at the slow corner: -0.023 ns on two lane paths by sign-off's
  extraction, where the flow's own reads +0.165 ns (run R05). The ECO stage is
  to time on sign-off's slow-corner parasitics.
- The reset X-check on the final netlist finds `scan_out` unknown in functional
  mode, because twelve chains end on registers that load SRAM read data. The
  functional outputs are all known.
- Hand-off views (abstract LEF and Liberty at both corners) are not written
  yet, and no run has passed, so nothing has been handed over.
- Mutant survivors keep an output clock gate open, repeat a forwarded value
  that the prefetch reads anyway, load lane signs early only in windows where
  detection is suppressed, or invert a mask used only for beam commits. None is
  proved equivalent.
