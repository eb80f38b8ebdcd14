# Godollo-BHS

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. In every dwell in which the satellite lights the
terminal's beam, it finds the 90-symbol physical-layer header of each burst in
two complex samples per cycle, and hands the demodulator an aligned sample
stream and a 64-bit burst descriptor. It is one flat hard macro, `godollo_bhs`,
on IHP SG13G2 with eight SRAMs, timed at 160 MHz at the slow corner.

![Placed layout](doc/figures/placed.png)

The picture shows the placed design of commit 6c71013 (run R02): hop plan
memories on the north edge, header capture and history on the south edge, the
beam-state memories as a second south row, and the logic in the middle band.

## Status

The design is **not signed off**. The RTL, reference model, testbench,
constraints and the flow through detailed placement are complete at full size.
Clock trees, routing, GDS and the first whole sign-off run are the next work.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 6.25 ns | -0.086 ns worst setup after placement, ideal clocks | R02, 6c71013 |
| Shift mode | 50 ns | +32.96 ns setup after placement | R02, 6c71013 |
| Header latency | at most 9 cycles | 7 cycles (RTL, every run) | bench, a326ed6 |
| Hop latency | at most 5 cycles | 0 cycles (RTL, every run) | bench, a326ed6 |
| Throughput | 2.0 samples per cycle | 2.0 (RTL, workload run) | bench, a326ed6 |
| Size | about 105,000 cells | 92,116 cells, 15,264 flops, `LANES` = 3 | R01, 6c71013 |
| Outline | 3:2 at 62% starting utilization | core 2404.32 x 1602.72 um at 61.7% | R01, 6c71013 |
| Scan | 16 chains of at most 1,100 | 15 chains of 1,012 core flops, 1 of 94 AXI flops | R02, 6c71013 |
| Coverage | 90% lines and branches | 99.1% lines, 99.0% branches | sign-off coverage, 4d017e6 |
| Static IR drop, idle power, hold | see the specification | not measured yet | |

## Using the repository

The project needs the sign-off command `signoff`, the tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout, and Python 3 with
NumPy. `build/` holds everything that is built.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make place` | synthesis to detailed placement, timing reports and the layout picture |
| `make vectors` | the reference model's test vectors in `tests/cases/` |
| `signoff run signoff/godollo_bhs.toml --only design,bench` | the testbench on the RTL, as sign-off runs it |

## Documents

- [Specification](doc/specification.rst): function, arithmetic, pipeline,
  memories, clocks, resets and the physical plan.
- [Interface](doc/interface.rst): ports, register map, descriptor and every
  place where requests meet.
- [Design review](doc/design_review.rst): the faults found in the plan and the
  tests that cover them.
- [Runs](runs/runs.rst): the table of flow runs and their records.

## Open items

- Clock tree, routing, ECO, GDS and the first whole sign-off run.
- Mutants pass: 27 of 30 caught over all modules and 19 of 20 in control logic.
  The survivors keep an output clock gate open, repeat a forwarded value that
  the prefetch reads anyway, or load lane signs early only in windows where
  detection is suppressed. None is proved equivalent.
- The locked limits plan 210,000 cells where the requirements plan about
  105,000; the size check therefore binds nothing. This is listed in
  `signoff/pending`.
- The block is one flat level, so there is no flat timing across a hierarchy
  to check.
