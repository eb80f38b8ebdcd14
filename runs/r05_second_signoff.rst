==============================
R05: second whole sign-off run
==============================

After the fixes of R04, the flow ran again from synthesis on commit d2beefd
(4 minutes 40 seconds on 8 threads), and the whole sign-off ran on its final
layout in 34 minutes with ``--record``, which wrote ``runs/signoff.csv``. It
passed 28 checks and failed one::

   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.022778 ns (at least 0),
           u_correlator.g_lane[1].u_lane.g_phase[1].product_q[6]$_DFF_PP0_/Q to
           u_correlator.g_lane[1].u_lane.g_phase[1].g_part[1].g_segment[0]
           .g_tap[15].g_register.partial_sum_q[11]$_DFF_PP0_/D;
           2 of 31525 endpoints miss, by 0.04551 ns in all

The path is the lane's product register driving its output segment's last
tap, the broadcast the plan names as the known risk. The flow's ECO stage read
+0.165 ns on it with its own extraction, whose capacitance is nominal, while
sign-off times the slow corner with 12% more. A second layout with the ECO's
setup margin raised from 0.1 to 0.3 ns was timed by sign-off's slack check and
read -0.111 ns, now on the core registers' read path
(``u_beam_state.software_target_q[0]`` to ``register_read_data[28]``), so a
larger margin alone does not close it. The next step is to time the ECO on
sign-off's own parasitics at the slow corner, as the closing notes describe,
and to keep the product registers beside their segments. The miss is listed in
``signoff/pending``.

========================  ============  ====================
Figure                    R05           Specification
========================  ============  ====================
setup slack, slow func    -0.023 ns     at least 0
setup slack, slow shift   +33.90 ns     at least 0
hold slack, fast          +0.075 ns     at least 0
router violations         0             0
DRC markers               0             0
LVS                       clean         clean
IR drop                   0.13%         at most 2%
clock slew                87 ps         at most 150 ps
power, workload window    234.1 mW
utilization               65.0%
mutants                   27 of 30      26 of 30
control mutants           19 of 20      14 of 20
lines, branches           99.1%, 99.0%  90%
========================  ============  ====================

The project's own checks on the same final netlist: equivalence with the RTL
proved (656 s), idle power 5.25% of the dwell (10.0 mW against 191.4 mW,
typical corner, extracted wires), scan shift through all 16 chains, each with
its bad input refused, and the routing gate clean. The reset X-check passed 15
of 16 ports and failed on ``scan_out``, listed in ``signoff/pending``.
