=====================================
R20: release 2.2, a new layout
=====================================

R20 is release 2.2's layout and its whole sign-off, in the work tree at
commit 3a7335f:

- ``make v22-final`` applied ``eco/v22_*.patch`` to release 2.1's patched
  copy, synthesized it (83,513 cells, 11,804 registers) and ran release 2.0's
  flow with ``flow/v22_config.mk``; final DEF sha256 332fba64;
- ``make v22-signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off of
  ``signoff/godollo_bhs_v22.toml`` in 26.6 minutes;
- ``make v22-own-checks``, ``make v22-signoff-dark v22-idle-power-signoff``,
  ``make reset-timing`` on the run's parasitics, ``make memory-loads`` and
  ``make v22-handoff`` on the same layout.

Release 2.0's final DEF rebuilt byte for byte (81b9205a) after each change
of the shared flow scripts, and releases 1.1 and 1.3 (3970941e, 0e449cab)
after the first.

The core reset's assertion
==========================

``make reset-timing`` on release 2.1's final layout (flow wires with the
corners' factors) found the assertion late at every kind of end::

    slow  setup  memory       568 endpoints   568 through a clear pin  worst -2.098 ns at u_beam_state.u_capture_ram_0.u_macro/A_MEN
    slow  setup  clock_gate   640 endpoints   640 through a clear pin  worst -3.685 ns at clockgate$_489/GATE
    slow  setup  output       138 endpoints   138 through a clear pin  worst -3.307 ns at out_data[28]

The reset left its register at the registers' clock (2.0 ns) and reached the
far registers' clear pins up to 4.5 ns later, through chains of buffers that
the repairs had added for recovery alone. A trial on release 2.0's netlist
with the arcs on in the repairs and reports left -1.10 ns. Clocking the
reset register on the dwell enable register's early branch gave the tree
about 1.3 ns and closed the check (+0.287 ns worst).

Layouts
=======

==========================================  ===========  =========  ========  =====================================
Layout                                      Setup        Overflow   Power     Result
                                            (flow, ns)   (edges)    (mW)
==========================================  ===========  =========  ========  =====================================
register on the early branch, left near     +0.031       0          n/a       its clock pin hung 1.3 mm on the
the ``rst_n`` pin                                                             tree's common branch: every clock
                                                                              0.26 ns later after routing
register placed beside the root gate        +0.123       0          n/a       sign-off: recovery -1.385 ns at 223
                                                                              lane registers (the exception's
                                                                              ends held the clear pins), stopped
exception ends without the clear pins       +0.049       1          170.23    sign-off: 29 passed, goal power_mw
                                                                              failed (170.23 against 170.0)
the same, channel under the gap at 40%      +0.165       2          n/a       excess moved over the east beam
                                                                              state memory: dropped
no reset arcs in the placement repairs      -0.279       n/a        n/a       the ECO stage left a derotation
                                                                              path short: dropped
power recovery after the tree's repairs     +0.212       0          169.39    released (R20)
==========================================  ===========  =========  ========  =====================================

The third layout's power by group against release 2.0's (R16), by sign-off:
registers 93.24 (93.64), clock 25.76 (25.72), combinational 43.14 (42.20)
and memories 8.10 (8.10) mW. The repairs at placement time the reset's paths
while the reset register has the registers' ideal clock and upsize the logic
behind the cleared registers (inverters of drive 4 and more went from 610 to
1,137). Giving the slack above the 0.3 ns setup margin back for power after
the tree's repairs took the own check's dwell figure from 146.49 to 145.66 mW
and sign-off's to 169.39 mW, and global route then ended without overflow.

Sign-off
========

The run ended in SIGNOFF PASS with 30 checks passed::

    PASS  slack        42 of 42 items passed, 207 s
    PASS  frozen       2 of 2 items passed, 448 s
    PASS  power        4 of 4 items passed, 1000 s
    PASS  gatesim      24 of 24 items passed, 1040 s
    PASS  drc          3 of 3 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1363 s
    PASS  rtl          7 of 7 items passed, 1595 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS godollo_bhs_v22: 30 passed; not applicable: rebuilt, levels, faults, record

    setup/func/slow_1p08V_125C 0.21388 ns, u_beam_state.u_state_ram_1.u_macro/A_DOUT[0] to u_beam_state.state_read_1_q[0]$_DFF_PP0_/D
    recovery/func/slow_1p08V_125C 1.2966 ns, u_core_reset_sync.g_sync_entry.domain_rst_n_q$_SDFF_PP1_/Q to u_front_end.g_derotate[0].imag_sine_q[8]$_DFF_PP0_/RESET_B
    total 169.4 mW on the run test=workload, mode func, corner typ_1p20V_25C

=================================  ===============  ===============
Figure                             Release 2.0      Release 2.2
                                   (R16)            (R20)
=================================  ===============  ===============
worst setup, slow corner           +0.254 ns        +0.214 ns
worst hold, fast corner            +0.112 ns        +0.115 ns
dwell power                        169.65 mW        169.39 mW
idle power, sign-off / own         7.89% / 7.33%    8.32% / 7.80%
static IR drop                     0.106%           0.108%
registers' clock slew (typical)    117.4 ps         110.9 ps
coverage, lines / branches         99.68 / 99.44%   99.69 / 99.45%
mutants                            27/30, 19/20     27/30, 19/20
gate-level runs                    24 of 24         24 of 24
=================================  ===============  ===============

Sign-off's mutant survivors are 13, 24, 27 and 107. They are release 2.0's
survivors 13, 25, 28 and 106, the same mutations (the output gate's enable,
and lag 3 tap 25, lag 1 tap 49 and lag 2 tap 36 of the lanes), numbered anew
since release 2.2's RTL has more places to mutate; ``make lane-survivors`` and
the gate properties cover them as before.

The reset check on the run's own parasitics gave setup +0.434 ns (memory),
+0.324 ns (clock gates) and +0.304 ns (outputs), and hold +0.639, +0.682 and
+0.711 ns. The own checks passed: vectors (7 cases), routing gate (10 of
10), spares, clock slew (slow 296.7 ps, fast 153.7 ps at most), equivalence
of the final netlist without the spares (proved in 296 s), reset 16 of 16,
scan 16 of 16, idle power, reset timing with its bad cases and with the arcs
off, and ``transfer_tear`` (64 cases) with its failure on release 2.1's RTL.
The hand-off checks passed (LEF 15, ports 8 and budgets 23 at each corner),
smallest margin +0.194 ns.

Not run
=======

``make signoff`` of all releases was not run after these changes.

R21: clean clone
================

In a clean clone of commit e72f370 beside the locked limits, ``make
v22-signoff-run SIGNOFF_FLAGS=--release`` built release 2.0's and release
2.2's layouts from synthesis, byte for byte R16's and R20's (81b9205a,
332fba64), and the whole run passed::

    PASS  rtl          7 of 7 items passed, 1933 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS godollo_bhs_v22: 31 passed; not applicable: rebuilt, levels, faults

``make v22-handoff RUN=R21`` then wrote the views from that run: LEF 15,
ports 8 and budgets 23 at each corner passed, smallest margin +0.194 ns. CI
(``.ci/run``) passed 48 of 48 in a second clean clone of the same commit with
an empty HOME, beside the run.
