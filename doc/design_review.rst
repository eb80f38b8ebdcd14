=============
Design review
=============

Before design work the plan was read against the requirements alone, and each
fault below was kept only where a failing case could show it. The plan was then
fixed, and the specification carries each fix.
A second reading of the plan and the requirements gave six more cases, entered
below as SR-1 to SR-6. SR-7 and SR-8 were found by the testbench after the RTL freeze, and SR-9 in
release 1.1, whose fix is the functional ECO of release 1.2. SR-10 comes from the power table of
release 1.2, and release 1.3 carries its fix.
The last column names the testbench run (``+test=NAME``) or the sign-off check
that covers each case.

Faults shown
============

=====  ==========================================================  ========  ==================================================  ==========================================
ID     Failing case                                                Severity  Fix                                                 Covered by
=====  ==========================================================  ========  ==================================================  ==========================================
DR-1   The latency count started at the input register and         serious   Cycles count from the port. The derotator is off    every model-driven run measures
       included the derotator. Two 12x12 products in one stage               the detection path, products are formed from        ``header_latency_cycles`` and fails above
       needed about 6 ns, and ``desc_valid`` came 10 to 11 cycles            8-bit samples at the lane's output segment, and     9, on RTL and netlists; placed timing of
       after the last header sample.                                         the descriptor loads on the edge that decides the   the gain and product stages
                                                                             peak: 7 of 9 cycles.
DR-2   The hop bound was measured at ``out_data``, 6 to 8 cycles   serious   The hop figure is counted in input time. The        every model-driven run measures
       behind ``in_data``, so it could never be 5 or less.                   interface states the fixed delay of 6 cycles, and   ``hop_latency_cycles`` at every hop and
                                                                             the testbench maps the output back by it.           fails above 5
DR-3   Beam A lit until cycle E and beam B from E+1: the enable    serious   Every dwell has its own hop event, the later of     ``hops`` (gaps 0, 1, G and G + 8, same and
       stayed high, so B had no hop, or A's last samples got B's             its guard opening and the previous window's end.    different beams)
       gain.                                                                 A beam index and a dwell parity travel with the
                                                                             samples, and detection waits for a full header
                                                                             window of the new dwell.
DR-4   A descriptor held by ``desc_ready`` low past the dwell's    serious   The FIFO and output registers have their own        ``desc_hold``
       end: the peak detector's gate closed with the FIFO full               gate, open while the dwell enable is high or the
       and the same descriptor was taken on every edge.                      FIFO holds a descriptor.
DR-5   Software waits for ``irq`` with the bus idle, so the AXI    serious   The AXI gate stays open while a transfer is         ``irq_idle``
       clock is gated and ``irq`` never rises.                               pending or ``irq`` differs from the core's
                                                                             interrupt.
DR-6   A reset of one domain alone replayed or invented a          serious   Transfer registers are cleared on clock edges       ``reset_core``, ``reset_axi``,
       transfer, and the AXI enable bit restarted the datapath               while either domain is in reset. Datapath control   ``reset_sweep``, ``reset_random``
       after a core reset.                                                   lives in the core domain. Ready stays low until
                                                                             both releases. Each reset lasts at least 16 core
                                                                             cycles.
DR-7   Software wrote half a beam record while the retention       serious   Records are written through a 128-bit staging       ``writeback``, ``loop`` (commits around
       loop wrote all of it, and a prefetch between the words                register and committed in one write. A commit       outcomes checked), ``registers``
       loaded half a record.                                                 after the pass's read wins, and the write-back is
                                                                             dropped and counted.
DR-8   SRAM input hold is up to 1.05 ns at the slow corner, and a  minor     The SRAM clock leads by 0.5 to 1.0 ns, chosen at    hold at both corners in the first whole
       0.5 ns clock lead left -0.4 ns on every address and data              clock tree synthesis, and about 1,600 hold delay    sign-off run
       pin.                                                                  cells are budgeted beside the macros.
DR-9   The same beam in two dwells closer than the write-back      minor     A write-back that lands between the prefetch's      ``hops`` (same beam back to back after a
       used the unrefined state.                                             read and the hop event is forwarded into the        detection)
                                                                             shadow registers.
=====  ==========================================================  ========  ==================================================  ==========================================

Suspected, not shown
====================

=====  ==========================================================  ==================================================  ==========================================
ID     Suspicion                                                   Rule in the specification                           Covered by
=====  ==========================================================  ==================================================  ==========================================
DR-10  Several headers in one dwell each add their correction, so  Each pass forms an absolute estimate and moves the  ``hops`` (several headers in one dwell),
       the loop over-corrects.                                     stored value toward it by a power-of-two fraction.  reference model
DR-11  A second detection during a pass swaps the writer onto the  A half freezes only if the other is free, and a     ``hops`` (two detections closer than a
       frozen half.                                                detection that cannot be captured says so in its    pass)
                                                                   descriptor.
DR-12  Correlator sums without reset make ``desc_valid`` unknown   Every register is reset.                            four-state simulation after reset
       at the first dwell.
DR-13  A dwell near the tick, or an early, late or missing tick,   The tick acts two cycles after it, the flywheel     ``ticks``
       leaves the wrong beam in the shadow registers.              stands in for a missing tick, and each case has
                                                                   its stated outcome.
DR-14  A small AXI tree leaves 2 to 3 ns of skew against the core  The two trees are balanced to the same insertion    setup and hold of crossing paths in the
       tree.                                                       delay.                                              first whole sign-off run
=====  ==========================================================  ==================================================  ==========================================

Second reading
==============

=====  ==========================================================  ========  ==================================================  ==========================================
ID     Failing case                                                Severity  Fix                                                 Covered by
=====  ==========================================================  ========  ==================================================  ==========================================
SR-1   A pass that ends after a touching hop formed beam A's       serious   The beam, the working carrier, timing and gain and  ``hops`` (detection just before a touching
       estimates from beam B's working values.                               the predicted illumination are frozen with the      dwell of another beam)
                                                                             capture half, and a pass uses only that copy.
SR-2   A core reset alone left an accepted AXI access without a    serious   The AXI side answers each interrupted access once   ``reset_core``, ``reset_sweep``
       response.                                                             with SLVERR and holds a valid response until it is
                                                                             taken.
SR-3   An asynchronous reset of one domain changed transfer        serious   Transfer registers take no asynchronous reset.      ``reset_sweep``, and the crossings check of
       registers that the running domain samples between edges.              Each domain clears its own on a clock edge when it  sign-off on the final netlist
                                                                             sees either reset through a synchronizer.
SR-4   Software updating a beam's signaling code overwrote the     serious   Beam commits write only the fields in               ``loop`` (code-only commit during a pass
       retention loop's carrier, timing and gain, or dropped its             ``BEAM_MASK``, through the macros' bit masks, and   drops nothing), ``registers``
       write-back.                                                           only a commit of carrier, timing or gain drops a
                                                                             write-back.
SR-5   The stored timing was never applied, so the timing          serious   The window is placed with the stored timing, and    ``loop`` (bursts 8 cycles late converge)
       estimate grew every dwell instead of settling.                        the residual is measured from that corrected
                                                                             prediction.
SR-6   A dwell lit less than a guard plus 8 cycles after the tick  serious   The first entry of the next superframe is fetched   ``ticks``
       was skipped in every superframe.                                      after the last entry and timed against
                                                                             ``SF_LENGTH``, so its window opens before the
                                                                             tick, and an open window continues across a
                                                                             tick.
SR-7   The hop latency counted from the plan's opening reached 6   serious   The predictor holds two fetched entries, each with  ``ticks``, ``hops`` (hop latency from the
       and 7 cycles after windows cut to 3 and 2 cycles, because             its own shadow registers, and fetches the next one  plan's opening at every hop)
       the next entry was fetched only after the previous hop                once one is ready and the one before it is
       and was ready 8 cycles later. An entry 0 fetched when its             released. An entry 0 fetched when its tick acts
       tick acted opened at count 10, 8 cycles late.                         is skipped as a plan error when its window would
                                                                             open before count 8.
SR-8   With SR-7, three windows of 3, 2 and 4 cycles in a row      serious   A window that would stay open for fewer than 96     ``ticks`` (the three entries are skipped,
       (entries with one start, each cut short by the window                 cycles, too short to hold a header, is skipped as   hop latency from the plan's opening at
       before) outran the two held entries, since one fetch                  a plan error, as an entry shorter than 96 cycles    every hop)
       takes 9 cycles. The dwell after them was in force 9                   already was. Dwells then open at least 96 cycles
       cycles after its opening.                                             apart, and the next entry is ready in time.
SR-9   A byte store to ``GUARD`` (``wdata`` 0x40404040, ``wstrb``  serious   A write whose ``wstrb`` is not 4'b1111 is answered  ``registers +strobe`` (partial strobes,
       4'b0001) set the guard to 0x4040, 16,448 cycles, where 64             with ``SLVERR`` on the AXI side and sends no        4'b0000 too, on ``GUARD``, a staging word
       was meant, because ``wstrb`` was ignored. A partial store             request to the core, so nothing changes. Release    and a plan entry's last word, each followed
       to a staging word corrupted its other bytes, and one to a             1.2, an ECO on the routed release 1.1 database.     by a full write; fails on release 1.1's
       record's last word committed the corrupted record.                                                                        RTL)
SR-10  Sign-off's power check put 234.8 mW into a sustained        moderate  Release 1.3's lane adds a register after every      ``lane-compare`` (release 1.2's lane
       dwell of release 1.2, of which 122.8 mW went to the                   group of four taps and keeps a shared history of    beside release 1.3's, from reset, loads
       correlator's 11,239 registers, all clocked in every cycle             each phase's products, with each tap's earlier      96 cycles apart or more), equivalence
       of a dwell (R12 record). One partial sum per tap and                  sign for products from before a load: 7,421         of the final netlist, the locked
       part kept 10,600 of them.                                             registers, the same output in every cycle.          testbench on RTL and both netlists
=====  ==========================================================  ========  ==================================================  ==========================================
