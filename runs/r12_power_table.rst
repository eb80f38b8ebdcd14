=============================================================
R12: the dwell's power table on R11's layout
=============================================================

R12 sets out where the dwell's power goes on R11's layout (release 1.2,
commit 60ff336), by unit, group, register, clock gate and net, and with both
power engines. The strobe ECO's final netlist and SPEF are used unchanged.
Release 1.3 must bring sign-off's dwell power 10% below R11's. R11's power
check reports 234.841 mW (typical corner, memories included), so the target
is 211.357 mW and release 1.3 must find 23.484 mW in sign-off's figure.

R12 is one command on the work tree, beside R11's sign-off run::

    make power-table power-table-bad POWER_THREADS=4 \
      POWER_TABLE_DIR=/var/cache/godollo_bhs/power_table \
      POWER_TABLE_SIGNOFF=/var/cache/godollo_bhs/r11_build/signoff_strobe

The netlist, SPEF and bench are the target's defaults
(``build/strobe/final/godollo_bhs.v`` and ``.spef``, and the patched bench
in ``build/strobe/source/tb``). ``power-table`` took 6.0 minutes and ended with
``power_table: 1 passed, 0 failed``. It runs the own check's flow for the dwell
alone (the workload on the netlist in the simulator, then the window from
2425 to 24075 ns dumped and priced in the router's engine with the flow's
SPEF), has the router list each instance's power and each pin's activity, and
forms the tables with ``scripts/power_table.py``. Sign-off's side was not run
again. The table reads R11's ``power/instances.tsv``, ``activity/activity.tcl``
and ``parasitics/typ_1p20V_25C.spef``. Both engines count the same window, and
the own run gives 99.9% of the pins their activity from its dump.

Groups
======

The groups are formed from the instance tables, whose sums are the engines'
totals. The clock network is every buffer, inverter and clock gate between a
clock port and a clock pin (3,264 cells, the same set as sign-off's clock
group), and the registers are the 15,609 scan flops.

==============  ==========  ===========  ==========  =============
Group           Sign-off    Own check    Difference  Share of
                                                     sign-off
==============  ==========  ===========  ==========  =============
registers       140.387 mW  104.873 mW   35.514 mW   59.8%
clock network   37.712 mW   38.473 mW    -0.761 mW   16.1%
combinational   48.644 mW   48.627 mW    0.017 mW    20.7%
memories        8.098 mW    8.098 mW     0.000 mW    3.4%
total           234.841 mW  200.071 mW   34.771 mW   100.0%
==============  ==========  ===========  ==========  =============

Sign-off's own groups (``sequential_power_mw`` and the rest of R11's report)
are the same to the last digit. As in R10, the engines part mainly on register
internal power (127.388 against 91.674 mW), since sign-off's engine counts a
flop's clock pin twice at an edge where the flop holds its value. The clock
network differs mostly by its wires (7.924 mW on sign-off's extraction against
8.429 mW on the flow's).

Units
=====

A cell takes the unit of its name's prefix. Only the registers and memories
carry a unit's prefix, since every combinational cell is synthesis's numbered
cell or one of the router's buffers. Such a cell takes the unit of the nearest
cell that its output reaches, where an output port counts as top-level glue
and a clock gate's enable counts for the unit of most of its registers. The
clock tree column shares each clock network cell's power among the units of
the registers and memories behind it, in proportion to their number.

=================  ==========  =============  ========  ==========  =========  =========
Unit               Registers   Combinational  Memories  Clock tree  Sign-off   Own check
                   (sign-off)  (sign-off)               (sign-off)  with tree  with tree
=================  ==========  =============  ========  ==========  =========  =========
u_correlator       122.831     38.822         0.000     26.497      188.150    158.972
u_front_end        8.807       7.138          0.000     2.583       18.528     16.411
u_beam_state       3.720       1.165          7.996     4.124       17.005     15.600
u_dwell_predictor  1.790       0.136          0.102     2.243       4.270      3.524
u_peak_detector    2.178       0.566          0.000     1.157       3.902      3.066
u_core_registers   0.551       0.016          0.000     0.690       1.257      1.007
u_axi_slave        0.412       0.011          0.000     0.362       0.785      0.593
reset syncs        0.098       0.001          0.000     0.056       0.155      0.109
top-level glue     0.000       0.790          0.000     0.000       0.790      0.788
total              140.387     48.644         8.098     37.712      234.841    200.071
=================  ==========  =============  ========  ==========  =========  =========

All figures are in mW. The correlator holds 80.1% of sign-off's figure and
79.5% of the own check's. The top-level glue is the buffering between the
last registers and the output ports (``out_data`` and ``scan_out``). The combinational power agrees
between the engines in every unit (38.822 against 38.784 mW in the
correlator).

Registers in the dwell
======================

A register is clocked when its clock pin toggles in the dwell. It holds at a
rising edge after which its output keeps its value, so the share of edges held
is one less its output's transitions over its clock's rising edges. The gate
columns count the registers by the nearest clock gate on the way back from the
clock pin through the tree's buffers. Both simulations give the same figures
in this table, the power aside. The power is sign-off's, of the clocked
registers alone.

=================  =========  =======  ==========  ========  ==========  ====  ==========
Unit               Registers  Clocked  Edges held  Inferred  Root gate   Port  Power
                                                   gate      (u_gate_*)        (sign-off)
=================  =========  =======  ==========  ========  ==========  ====  ==========
u_correlator       11,239     11,239   52.1%       264       10,975      0     122.831 mW
u_front_end        802        802      58.2%       0         802         0     8.807 mW
u_beam_state       1,624      1,481    95.2%       1,010     0           471   3.696 mW
u_peak_detector    466        274      91.9%       80        194         0     2.015 mW
u_dwell_predictor  951        644      97.5%       449       0           195   1.756 mW
u_core_registers   330        79       100.0%      0         0           79    0.541 mW
u_axi_slave        182        60       100.0%      0         0           60    0.410 mW
reset syncs        15         15       100.0%      0         0           15    0.098 mW
total              15,609     14,594   56.4%       1,803     11,971      820   140.155 mW
=================  =========  =======  ==========  ========  ==========  ====  ==========

The correlator's registers change at 47.9% of their edges, as registers that
take a new sample of random data at every edge would. They are behind the lane
gates, which stay open through the dwell. By the share of edges held, the
clocked registers divide as follows (sign-off's power):

=========  =========  ==========  ==========  ===========  ==========
           below 50%  50% to 90%  90% to 99%  99% to 100%  every edge
=========  =========  ==========  ==========  ===========  ==========
registers  3,316      9,024       258         306          1,690
sign-off   35.813 mW  95.980 mW   1.420 mW    2.009 mW     4.932 mW
own check  27.025 mW  72.950 mW   0.954 mW    1.201 mW     2.573 mW
=========  =========  ==========  ==========  ===========  ==========

Clock gates
===========

The netlist has 585 clock gates: seven instantiated from ``bhs_clock_gate``
(``u_gate_front_end``, ``u_gate_peak``, ``u_gate_output``, ``u_gate_axi`` and
one ``u_gate_lane`` in each of the three ``g_lane_gate`` blocks) and 578
inferred by synthesis on ``sg13g2_slgcp_1``. Every root gate of clk is open for
the whole dwell, and the AXI gate is closed:

==================================  ==========  =========  ========  ============  =========
Root gate                           Clock       GATE duty  GCLK /us  Edges passed  Registers
==================================  ==========  =========  ========  ============  =========
``g_lane_gate[0].u_gate_lane``      clk         1.000      319.95    100.0%        3,794
``g_lane_gate[1].u_gate_lane``      clk         1.000      319.95    100.0%        3,745
``g_lane_gate[2].u_gate_lane``      clk         1.000      319.95    100.0%        3,700
``u_gate_front_end``                clk         1.000      319.95    100.0%        688
``u_gate_output``                   clk         1.000      319.95    100.0%        390
``u_gate_peak``                     clk         1.000      319.95    100.0%        190
``u_gate_axi``                      s_axi_aclk  0.000      0.00      0.0%          90
==================================  ==========  =========  ========  ============  =========

The rates are in transitions per microsecond (clk gives 320). In the own run
each of the six open gates' enable toggles once in the window (0.046 per
microsecond), where sign-off's activity has none. This difference at the
window's edge was not traced. The inferred gates divide by the duty of their
enable (sign-off's activity):

==============  =====  =========  ============  ========
GATE duty       Gates  Registers  Edges passed  Power
==============  =====  =========  ============  ========
never enabled   198    942        0.0%          0.474 mW
up to 1%        296    1,388      0.1%          0.711 mW
10% to 50%      60     284        15.7%         0.177 mW
90% to 100%     5      21         100.0%        0.028 mW
always enabled  19     93         100.0%        0.105 mW
==============  =====  =========  ============  ========

No gate has a duty between 1% and 10% or between 50% and 90%. The own run
gives the same bins within four gates.

Clock tree
==========

Switching power is half the square of the supply (1.2 V) times a net's
transition rate times a capacitance: the wire's from the SPEF and each load
pin's from Liberty. Formed so, the clock nets' switching comes to 20.086 mW on
sign-off's side and 20.590 mW on the own side, equal to each engine's own
switching power of the same cells to the last digit shown.

=========================================  ===========  ============
Part                                       Sign-off     Own check
=========================================  ===========  ============
buffers' internal power                    16.131 mW    16.359 mW
clock gates' internal power                1.494 mW     1.523 mW
switching on wire capacitance              7.924 mW     8.429 mW
switching on registers' clock pins         8.884 mW     8.883 mW
switching on clock gates' clock pins       0.679 mW     0.679 mW
switching on memories' clock pins          0.007 mW     0.007 mW
switching on buffer and inverter inputs    2.590 mW     2.590 mW
switching on other pins and leakage        0.003 mW     0.003 mW
clock network                              37.712 mW    38.473 mW
=========================================  ===========  ============

The nets from the ports clk and s_axi_aclk to the first buffers (0.005 mW) are
in neither engine's total.

Nets
====

No data net carries much. The twenty with the most switching power in
sign-off's figure carry 8.4 to 12.0 uW each, on wires of 74 to 195 fF. Eleven
of them go to the output ports, and the two engines agree on each within
0.3 uW. The data nets' switching, formed from capacitance and activity,
is 41.957 mW on sign-off's side against 41.992 mW in its instance table, which
also counts the output ports' loads.

========================================  ================  ===============  =====  ========  ===========
Net                                       Driver            Unit             Loads  Rate /us  Sign-off uW
========================================  ================  ===============  =====  ========  ===========
net6960                                   sg13g2_buf_2      u_beam_state     6      159.7     12.01
net21087                                  sg13g2_inv_4      top-level glue   1      83.3      11.85
u_front_end.derotated_address_q[0]        sg13g2_sdfrbpq_2  u_front_end      2      159.8     11.59
net21273                                  sg13g2_inv_4      top-level glue   1      79.1      11.07
net21256                                  sg13g2_inv_4      top-level glue   1      79.9      10.78
u_peak_detector.compare_dwell_cycle_q[0]  sg13g2_sdfrbpq_2  u_peak_detector  6      159.7     10.48
net15572                                  sg13g2_buf_4      u_front_end      1      80.5      10.20
net15797                                  sg13g2_buf_2      top-level glue   1      85.5      9.98
net6556                                   sg13g2_inv_4      u_beam_state     1      79.5      9.81
net6573                                   sg13g2_inv_4      u_beam_state     2      82.1      9.53
net15589                                  sg13g2_buf_4      u_front_end      1      86.9      9.42
net15798                                  sg13g2_buf_2      top-level glue   1      96.7      9.41
net21266                                  sg13g2_inv_4      top-level glue   1      78.5      9.36
net15804                                  sg13g2_buf_2      top-level glue   1      80.3      9.08
net20222                                  sg13g2_buf_2      top-level glue   1      83.9      8.98
net20829                                  sg13g2_inv_4      top-level glue   1      79.1      8.90
net21086                                  sg13g2_inv_4      top-level glue   1      83.3      8.74
net19880                                  sg13g2_buf_2      u_beam_state     1      96.7      8.61
net17391                                  sg13g2_buf_2      u_front_end      6      109.3     8.60
net20223                                  sg13g2_buf_2      top-level glue   1      95.4      8.40
========================================  ================  ===============  =====  ========  ===========

Levers
======

The 23.484 mW must come from the parts below, ranked by their share of
sign-off's figure:

===================================================  ==========  =====  ==========
Part                                                 Sign-off    Share  Own check
===================================================  ==========  =====  ==========
correlator registers                                 122.831 mW  52.3%  93.128 mW
correlator combinational logic                       38.822 mW   16.5%  38.784 mW
clock tree behind the correlator                     26.497 mW   11.3%  27.059 mW
front end, with its clock tree                       18.528 mW   7.9%   16.411 mW
beam state, with its clock tree (memories 7.996 mW)  17.005 mW   7.2%   15.600 mW
clocked registers that hold at 99% of edges or more  6.941 mW    3.0%   3.774 mW
other units, with their clock trees                  10.369 mW   4.4%   8.299 mW
===================================================  ==========  =====  ==========

The registers that hold at 99% of their edges or more lie outside the
correlator except for 158, and overlap the unit rows.

Only the correlator can give 23.484 mW alone. Sign-off counts 10.93 uW for each
of its registers and 2.36 uW of clock tree behind each, 13.29 uW in all, so
removing about 1,770 of its 11,239 registers (15.7%) gives the target with no
change in its logic. Were the logic to shrink in proportion, 12.5% of the
correlator (188.150 mW with its tree) would do. A correlator register's own
power is 32% higher in sign-off's figure than in the own check's (8.29 uW),
because it holds at about half of its edges.

Clock gating gives little in the dwell. The root gates of clk are open
throughout it, and the 494 inferred gates enabled at most 1% of the time
already stop 2,330 registers. Gating every clocked register that holds at 99%
of its edges or more would save at most their 6.941 mW and part of their leaf
buffers. The memories (8.098 mW) and the top-level glue (0.790 mW) are out of
reach, and no single data net is worth more than 12 uW.

Failure case
============

``power-table-bad`` applies ``tests/cases/power_table/release_1_1/edits.tsv``
to R11's instance table, which turns it into the table of release 1.1's layout.
The two differ in the ECO's 29 cells and five slew buffers, the 13 cells that
the ECO removed, and the fill cells around them. The table refuses it before
forming any section, and the target passes only on that refusal::

    FAIL /var/cache/godollo_bhs/power_table/bad/release_1_1/instances.tsv is not a table of this netlist: 72 of the netlist's instances are missing (such as FILLER_259_3898), 48 are not in the netlist (such as FILLER_243_3925), 10 have another cell (such as FILLER_300_3844, sg13g2_fill_8 against sg13g2_fill_4)
    tests/cases/power_table/release_1_1: refused as expected
    power_table_bad: 1 passed, 0 failed

The table also fails when the two engines' windows differ by more than 1 ns,
when an instance table does not add up to its engine's reported total, when
the own run annotates fewer than 95% of the pins, when a unit, group, root
gate or inferred gate is missing, and when the clock nets' or the
combinational nets' switching formed from capacitance misses the engine's own
by more than 3%. Of these, only the wrong table was tried.

Not checked
===========

- The dark interval, which R12 does not price.
- Glitch power, since neither simulation has cell delays.
- Corners other than the typical one.
- Whether a holding register's D equals its Q at the edge, which sets how much
  sign-off's engine adds. The share of edges held is taken from the output's
  transitions alone.
- The unit given to a combinational cell by connection is a rule of this
  table, not a hierarchy of the netlist. A cell whose output reaches several
  units goes to the one most of its nearest loads belong to.
- The clock tree's share by unit counts registers and memories, not their pin
  capacitance or the wire to them.
- The lever figures assume that power scales with the register count. Neither
  the lane's new logic nor its tree has been priced.
