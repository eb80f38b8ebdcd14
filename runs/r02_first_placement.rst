========================
R02: first placed design
========================

The flow ran from synthesis to detailed placement on commit 6c71013 in about
1.5 minutes on 8 threads. Timing is at the slow corner with ideal clocks, 190 ps
of setup uncertainty and 5% derates.

===========================  ==============
Figure                       Value
===========================  ==============
instances after placement    101,806
utilization                  63.8%
func setup WNS / TNS         -0.086 / -0.086 ns
func hold (no tree yet)      -0.638 ns
shift setup / hold           +32.96 / +0.321 ns
scan chains                  15 of 1,011 to 1,012 core flops, 1 of 94 AXI flops
===========================  ==============

The only failing path is an SRAM read (``u_state_ram_1`` to ``state_read_1_q[17]``):
the macro gives its data 5.43 ns after an ideal clock, and three repair buffers
stand between the pin and the register. The plan clocks every SRAM 0.5 to 1.0 ns
early, which the clock tree stage must provide, so the path was left to that
stage rather than moved in the RTL. Every other path meets 6.25 ns, within the
5% of the period that the placement target allows. The hold figure is before
the tree and before any repair.

Early sign-off on the placed DEF (lock, sdc, constrained, exceptions) passed,
with 93,157 timed endpoints and 8 exceptions covering 14 endpoints.
