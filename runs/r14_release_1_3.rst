=====================================
R14: release 1.3, whole sign-off
=====================================

R14 is release 1.3's layout and its whole sign-off. It ran in a clean clone of
commit 6eb64c2 with an empty build folder:

- ``make strobe-final`` rebuilt releases 1.1 and 1.2, whose final DEFs came
  out byte for byte R09's and R11's (sha256 3970941e and 0a7b20ce), since the
  frozen table of release 1.3 compares with release 1.2's layout;
- ``make lp-final`` built release 1.3 from synthesis in 6.1 minutes on 6
  threads, with a final DEF equal to the work tree's (sha256 0e449cab);
- ``make lp-signoff-run SIGNOFF_FLAGS=--record`` ran the whole sign-off of
  ``signoff/godollo_bhs_lp.toml`` in 38.5 minutes;
- the project's own checks on the same layout, beside the sign-off run;
- ``make lp-signoff-dark lp-idle-power-signoff`` after it.

Sign-off
========

The run ended in SIGNOFF PASS with 29 checks passed, the goal of 211.3 mW and
release 1.2's pins, pin order and outline (frozen) among them::

    PASS  frozen       3 of 3 items passed, 823 s
    PASS  power        4 of 4 items passed, 1543 s
    PASS  mutants      2 of 2 items passed, 2096 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... synth_cells=83275 ... power_mw=169.9 period_ns=6.25 setup_slack_ns=0.14486 hold_slack_ns=0.10922
    SIGNOFF PASS godollo_bhs_lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Lock was not applicable in the clone, which has no locked folder beside it,
and ``--record`` wrote the figures without comparing them.

===========================  ============  ============
Figure                       Release 1.2   Release 1.3
                             (R11)         (R14)
===========================  ============  ============
dwell power, sign-off        234.8 mW      169.9 mW
setup slack, slow corner     +0.243 ns     +0.145 ns
hold slack, fast corner      +0.118 ns     +0.109 ns
synthesized cells            95,155        83,275
flops                        15,609        11,791
cell area                    1.950 mm2     1.608 mm2
wire length                  4.899 m       4.554 m
static IR drop               0.11%         0.084%
coverage, lines, branches    99.68, 99.43  99.68, 99.44
mutants, all, control        28/30, 20/20  27/30, 19/20
===========================  ============  ============

Sign-off's power check gives 169.899 mW for the dwell: registers 93.616,
clock network 26.005, combinational 42.180 and memories 8.098 mW. That is
64.9 mW or 27.7% below release 1.2, and 41.4 mW under the goal.

Both engines
------------

``make power-table`` on the final netlist and SPEF, with R14's sign-off run
beside it, gives the dwell by group in both engines. The figures equal those
of the second trial layout of R13 to the microwatt.

==============  ============  ============  ============  ============
Group           Sign-off,     Sign-off,     Own check,    Own check,
                release 1.2   release 1.3   release 1.2   release 1.3
==============  ============  ============  ============  ============
registers       140.387       93.616        104.873       69.380
clock network   37.712        26.005        38.473        26.622
combinational   48.644        42.180        48.627        42.107
memories        8.098         8.098         8.098         8.098
total (mW)      234.841       169.899       200.071       146.207
==============  ============  ============  ============  ============

Idle power
----------

``make lp-signoff-dark lp-idle-power-signoff`` ran sign-off's power check
over the dark interval (``signoff/godollo_bhs_lp_dark.toml``) and formed the
ratio from the standard cells' power of the two runs::

    idle_power_signoff: dark 13.631 mW is 8.42% of dwell 161.801 mW, within the limit of 15%

The own check gives 7.92% (10.938 of 138.110 mW). The dark interval costs what
it cost in release 1.2 (13.635 and 10.939 mW), since the lanes are gated off
there, and the ratio rises because the dwell falls.

Own checks
==========

The own checks ran by hand on the layout of the clone, each as ``lp-own-checks``
calls it, with the routing gate on the reports of the timing ECO, since
detailed routing ends 0.011 ns short on one retention path (``sample_q`` to
``amplitude_sum_q``) at the slow corner, which the ECO stage repairs. The gate
was moved there in commit 34c2e0d, after the first run of ``lp-own-checks``
had stopped on it.

=================================  ==============================================
Check                              Result
=================================  ==============================================
floorplan, frozen outline          all targets met, starting utilization 54.43%
routing gate (after the ECO)       10 passed; route-overflow listed, 2 tracks
clock slew                         registers 104.5 ps at typical (limit 150),
                                   every tree pin at most 274.7 ps at slow
equivalence, final netlist         proved equal in 216 s
four-state reset                   16 of 16 on the RTL and the final netlist
scan shift                         16 of 16 chains; chain 3 cut refused
idle power, own check              7.92% (10.938 of 138.110 mW)
=================================  ==============================================

Release 1.2's views again
=========================

Before ``--record`` changed ``runs/signoff.csv`` in the clone, ``make
strobe-handoff RUN=R11 STROBE_SIGNOFF_OUT=<R11's sign-off folder>`` wrote
release 1.2's views from the clean commit 6eb64c2, which holds R11's record.
The manifest names commit 6eb64c2d4832 with nothing modified, and the checks
repeat R11's: LEF 15 passed, ports 8 and budgets 23 at each corner. Every view
is byte for byte R11's, but for the GDS, whose 495 date stamps differ and
nothing else.

Hand-off views
==============

The views were written in a clean clone of commit 2f493cd, which holds R14's
record: ``make strobe-final`` (DEFs byte for byte R09's and R11's), ``make
lp-final`` (DEF byte for byte R14's), then ``make lp-handoff RUN=R14
LP_SIGNOFF_OUT=<R14's sign-off folder>``. The manifest names commit
2f493cdf60d9 with nothing modified, and every check passed: LEF 15 (320 of
the router's antenna figures agree with the cells' LEF), ports 8 and budgets
23 at each corner. The smallest margin is 0.186 ns of hold on
``s_axi_awvalid`` at the fast corner, and the skew allowed between ``clk`` and
``s_axi_aclk`` is -0.199 to +0.214 ns.

Release bars
============

``signoff run signoff/godollo_bhs_lp.toml --release -j 6`` in the work tree,
started at commit 2f493cd (the commits made during the run changed documents
and the project's own checks only), on release 1.3's layout (DEF byte for byte R14's) with the
recorded figures committed, passed 31 checks in 49 minutes, the lock and the
record among them::

    SIGNOFF PASS godollo_bhs_lp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3's third of make signoff
===================================

After these, ``make lp-signoff`` ran in the clean clone of the views, pulled to
commit f21ef42, as ``make signoff`` calls it: the whole sign-off (SIGNOFF PASS,
30 checks, the record compared 23 of 23), the own checks with the routing gate
after the timing ECO (equivalence proved in 568 s), the dark run and the
ratio (8.42%), in 59.8 minutes, with the same figures as above. The halves of
releases 1.1 and 1.2 were not run again in this session.

Not checked
===========

- Glitch power and corners other than the typical one.
