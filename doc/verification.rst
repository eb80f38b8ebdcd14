============
Verification
============

The testbench ``tb_godollo_bhs`` drives ``godollo_bhs`` at its ports and
compares it with the reference model in ``model/``. Six runs stream a case of
the same name that ``model/make_cases.py`` generates into ``tests/cases/``: the
stimulus of every cycle, the configuration and runtime register writes, and
the expected output of every cycle, descriptors, hops, plan openings and final
register and memory values. Three more replay one of these cases around resets
or an idle bus, and the rest drive the AXI4-Lite port and the resets and check
the interface rules directly. Each run is selected with
``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. Sign-off runs
the twelve runs listed in ``design.json`` in the simulator, on the RTL and on
both netlists. Sign-off takes at most twelve runs, so in release 1.2 the
``strobe`` checks run within the ``registers`` run, as ``+test=registers
+strobe``.

Runs
====

The streamed runs compare ``out_valid``, ``out_sof``, ``out_beam`` and
``out_data`` with the model in every cycle, check every descriptor and the
``desc_valid`` handshake, and read the registers and memory words that the case
lists after a drain of 400 cycles. They also measure the header and hop
latencies.

==========================  ==============================================  ==============================================
Run                         Drives                                          Checks beyond the stream
==========================  ==============================================  ==============================================
``workload``                a sustained dwell of 3,400 cycles with six      samples per cycle over the sustained dwell,
                            headers, a dark interval of 3,000 cycles and a  and the marks of the dwell and dark interval
                            short BPSK dwell of a second beam               for the power check
``hops``                    25 dwells of 15 beams: gaps of 0, 1, G and      forwarding of a write-back into the shadow
                            G + 8, overlaps, the same beam back to back,    registers, passes that end after a touching
                            several headers in one dwell, stored timing of  hop of another beam, capture halves, a
                            up to -3,000; in release 1.2 a read of the      missed capture
                            active plan bank in the cycles of each fetch
                            after a hop
``ticks``                   ticks on time, early, missing and late, a       plan errors and their count, bank swaps,
                            superframe of 66,200 cycles with SF_LENGTH at   windows across a tick, ticks during a fetch of
                            0, short and out-of-order entries, three        the next superframe, both saturations of the
                            entries cut to 3, 2 and 4 cycles with a         timing estimate, the wait for the tick when a
                            retention pass on one of their prefetch reads,  list ends twice, the 96-cycle skip rule at its
                            a window cut to exactly 96 cycles and one to    boundary, the hop bound after ten skipped
                            95, ten entries skipped in a row, a one-entry   entries in a row
                            plan lit just after each tick
``desc_hold``               eight headers in one dwell with ``desc_ready``  descriptor hold, FIFO overflow and its drop,
                            low for 2,200 cycles                            sequence numbers
``loop``                    six superframes of three beams, one beam's      convergence of stored timing and carrier, a
                            bursts 8 cycles late, commits that race         code-only commit that drops nothing, a commit
                            passes                                          taking BEAM_MASK as changed after its staging
                                                                            write, final values allowed for any of nine
                                                                            write latencies
``writeback``               twelve beams, commits placed around their       at least one write-back dropped, DROP_COUNT
                            passes so that one drops for any commit         and WRITEBACK_DROPPED
                            latency from 1 to 22 cycles, gain and carrier
                            estimates driven into saturation
``registers``               every register and memory window, random AXI    reset values, read-only and unmapped
                            delays                                          responses, write-one-to-clear, whole and
                                                                            partial beam commits, the shared staging
                                                                            register, refused plan commits, write before
                                                                            read
``irq_idle``                a bank swap and a detection with the bus idle   ``irq`` rises and falls within 40 cycles while
                                                                            the AXI clock is gated, STATUS in and after a
                                                                            window
``reset_core``              a core reset in mid-traffic of the ``hops``     dark outputs in reset, SLVERR for a write cut
                            case, then the case again; in release 1.2 a     by the reset, a read held over it, registers
                            third pass with a core reset on the first       reset; in release 1.2 DETECTION_COUNT and
                            detection's candidate cycle, from a random      IRQ_STATUS at their reset values after the
                            start (seed 11)                                 third pass
``reset_axi``               three AXI resets during the ``workload`` case   no answer to an access cut by the reset, a
                                                                            capture read waiting for the dark interval,
                                                                            the datapath undisturbed
``reset_sweep``             each reset (AXI, core, both) at each of 16      one response for each accepted access, no
                            cycles into a write and a read of GUARD; in     invented, replayed or torn write, the first
                            release 1.2 from a random start (seed 3)        access after the release
``strobe`` (release 1.2)    writes with partial strobes (each byte lane,    SLVERR for every partial write, with no
                            both halfwords, three bytes, none), the byte    change to any register, staging word, record
                            or halfword copied onto every lane, to GUARD,   or counter and ``irq`` held, no commit by a
                            CTRL, IRQ_STATUS, IRQ_ENABLE, word 1 of a       last word, the word store taking effect, a
                            beam record and the last word of a beam         partial write presented with a read of the
                            record, a history record and a plan entry,      same word
                            each followed by a word store, random AXI
                            delays
``reset_core`` with random  the ``reset_core`` run from a random start      no unknown control output after reset
start (seed 7)              state of every variable
==========================  ==============================================  ==============================================

Release 1.2's bench is release 1.1's with ``eco/strobe_bench.patch`` applied,
which make applies to a copy under ``build/`` together with the RTL patch. In
it every ordinary write drives ``wstrb`` at 4'b1111, where release 1.1's bench
drove a random strobe that the slave ignored. The ``registers`` entry of
``design.json`` becomes ``+test=registers +strobe``, which runs the ``strobe``
checks after the register checks, from a new reset of both domains;
``+test=strobe`` runs them alone. The ``strobe`` checks fail on release 1.1's
RTL at their first write, a byte store of 0x40404040 with ``wstrb`` 4'b0001
that sets GUARD to 0x4040.

Figures
=======

===========================  ====================  ==========  ===============================================
FIGURE line                  Limit                 Measured    Runs
===========================  ====================  ==========  ===============================================
``header_latency_cycles``    at most 9             7           every streamed run
``hop_latency_cycles``       at most 5             1           ``ticks``, 0 in every other run
``samples_per_cycle``        2.0                   2.0         ``workload``
``dwell_start_ns`` and       marks for the power   2,425 and   ``workload``
``dwell_end_ns``             check                 24,075
``dark_start_ns`` and        marks for the power   24,700 and  ``workload``
``dark_end_ns``              check                 43,450
``cycles``                   none                  5,059 to    every run
                                                   86,825
===========================  ====================  ==========  ===============================================

The figures are from the sign-off run of 2026-12-24 on commit cdd6aca, in
which all twelve runs pass, and agree with those of the release run R09
(commit 1fd554f), whose gate-level simulation passed every run on both
netlists (24 of 24) with the same FIGURE lines. The runs take 6.8 s together in the simulator,
against a budget of 40 s. The 1 cycle of ``ticks`` is at hop 4, the entry 0
of the superframe that the early tick of cycle 2,816 starts, which opens in
the cycle after that tick acts.

Latency definitions
-------------------

The header latency of a detection is the number of cycles from the cycle in
which its last header sample is on ``in_data`` to the cycle in which
``desc_valid`` shows its descriptor. Only descriptors that find the FIFO empty
count.

The hop latency of a dwell is counted in input time, from its opening to the
first input cycle whose output pair carries the new beam. The opening is the
later of two cycles:

- the cycle in which the superframe count reaches start + tau - G, with start
  from the plan entry, tau the beam's stored timing read at the prefetch and G
  from GUARD. An entry of the next superframe is timed against SF_LENGTH. Where
  the predictor could not time the entry before its superframe's tick, the
  cycle in which that tick acts is used if it is later: the tick was not
  predicted by SF_LENGTH (the first tick, an early tick, SF_LENGTH at 0), or
  the predictor held no entry of the new superframe when it came (after ENABLE
  was set, or after a dropped entry).
- the cycle after the last open cycle of the previous window.

The model computes the opening of every dwell from the plan, the count and the
previous window, without the prefetch, and writes it to ``open.hex``. The
testbench finds the first ``out_valid`` cycle with the dwell's ``out_beam`` at
or after the opening plus the stream delay of 6 cycles, and the stream
comparison checks that this pair carries the new gain and carrier. The run
fails when a dwell exceeds the bound of 5 cycles. ``+hop_bound=N`` raises the
bound for a copy of the runs, so that coverage and mutants can be measured
while a miss is open.

The samples per cycle are twice the number of ``out_valid`` cycles over the
cycles of the sustained dwell, mapped back by the stream delay.

Open misses
-----------

No run misses a bound. Windows of 3, 2 and 4 cycles back to back (beams 14 to
16 in ``ticks``) used to delay the dwell after them (beam 17) by 9 cycles,
because the predictor fetches one entry in 9 cycles. A window that would stay
open for fewer than 96 cycles is now skipped as a plan error, so the three
entries are skipped as soon as beam 13 opens and beam 17 opens with a latency
of 0.

The same run cuts the window of beam 4 to exactly 96 cycles, which opens, and
the window of the next entry to 95 cycles, which is skipped. Ten entries are
skipped in a row after that dwell, and the dwell after them opens at the end
of the 96-cycle window. Its entry is ready 6 cycles before that opening, so the
bound that the specification states for at most ten skipped entries in a row
holds at its limit. No run builds a plan with more skipped entries in a row.

An entry 0 that is fetched when its tick acts and is due before count 8 is
skipped as a plan error, as the specification requires. The ``ticks`` run has
three, after the first tick, after the late tick at cycle 6,256 and after its
last tick. Such a dwell is lost rather than late, so it counts in
PLAN_ERROR_COUNT and not in the hop figure.

Coverage
========

Coverage and mutants were measured by the sign-off run of 2026-12-24 on commit
736793e, with every run at its own bounds, and again in R09 with the same
figures. The twelve runs reach 99.7% of the
RTL's lines (1,546 of 1,551, bar 90%) and 99.4% of its branches (699 of 703,
bar 90%). The uncovered points are:

- the saturation of the output branch's gain product (``bhs_front_end``), which
  no 10-bit sample and 12-bit gain can reach;
- the scan-mode arms of the reset synchronizers, which functional runs hold
  off;
- the predictor's choice of entry 0 when a tick acts in the very cycle in which
  the fetch of a later entry of the old superframe would begin, with no entry
  of the old superframe held.

Mutants
=======

Sign-off draws 30 mutants over the RTL and 20 more in its control logic, and a
mutant is caught when a run fails or hangs. On release 1.1 the runs caught 28
of 30 (bar 26) and 18 of 20 control mutants (bar 14), and four survived.

Release 1.2 adds three checks for them. The ``hops`` run reads entry 0 of the
active bank (bank 1) once for each fetch that follows a hop, started 6 to 8
cycles ahead of the hop, so that most reads are taken in the cycle after the
fetch begins. Such a read replaces the plan macro's output between the decode
and the placement sums. The ``reset_core`` run ends with a third pass, in
which the core domain enters reset in the edge that loads the compare stage's
candidate for the first detection of the ``hops`` case (the edge at the end of
stream cycle 214), and DETECTION_COUNT and IRQ_STATUS must then read their
reset values. The plain ``reset_core`` run and ``reset_sweep`` start from
random states (seeds 11 and 3), so three runs now start at random and the bench
still has twelve runs.

With these the runs catch 28 of 30 and 20 of 20 control mutants on the release
1.1 RTL. Sign-off proved one mutant of each draw equivalent and set one more
aside as a change of idle memory pins, and drew others in their place. A
patched RTL can draw other numbers, so survivors are matched by their change.
On the release 1.2 RTL the runs also catch 28 of 30 and 20 of 20. The changes
of mutants 13 and 27 survive there as 13 and 26, the change of 109 is drawn as
110 and caught by ``hops``, and the lost reset of 110 is not drawn.

==========  ==========================================================  =============================================
Mutant      Change                                                      Disposition
==========  ==========================================================  =============================================
13          the output gate's enable held high                          survives. While the dwell enable is low and
                                                                        the FIFO empty, the gated registers load the
                                                                        idle values that they already hold, so no
                                                                        output differs.
27          lane 2 tap 25 loads its sign in every cycle but the         survives. The tap differs only between the
            segment's load cycle                                        hop and the load of its segment, in window
                                                                        ends less than 89 cycles into the dwell,
                                                                        where detection is suppressed.
28          bit 12 of the predictor's early-opening sum held low        caught by ``ticks``, whose first entry 0 is
                                                                        refused at its tick with a start 136 cycles
                                                                        past the guard
94          the core registers load ``memory_mask`` on register         caught by ``loop``, which changes BEAM_MASK
            accesses and staging writes instead of memory accesses      between a staging write and its commit
109         ``entry_start_q`` loaded in every cycle, not only when the  caught by ``hops``. A read taken in the cycle
            fields are decoded                                          after a fetch begins places the window with
                                                                        the start of entry 0, and the beam and
                                                                        history records that the final reads compare
                                                                        depart from the model.
110         ``compare_candidate_q`` without its reset                   caught by ``reset_core`` (seed 11). The
                                                                        candidate held over the core reset counts a
                                                                        detection in every cycle while the peak
                                                                        detector's clock is gated, and
                                                                        DETECTION_COUNT reads 11 instead of 0.
==========  ==========================================================  =============================================

None of the survivors is proved equivalent by sign-off. Both are settled by
properties of the project's own, which SymbiYosys proves on the RTL
(``make gate-properties`` and ``make survivor-26``):

- Mutant 13. On the whole top of release 1.2, with the kit's clock gate
  modelled as a latch open while the clock is low and an AND, each of the five
  root gates is proved to keep its clock low through the next high phase after
  a low phase in which its conditions were low: the output gate while the
  dwell enable, the FIFO's nonempty flag and ``scan_en`` are low, the gates of
  the front end, the lanes and the peak detector while the dwell enable and
  ``scan_en`` are low, and the AXI gate while the bus is idle, no transfer is
  pending, ``irq`` equals the core's interrupt, both resets are released and
  ``scan_en`` is low. The memories are black boxes with free outputs, and
  neither reset nor start state is assumed. The five proofs take about 75 s,
  and each fails at step 2 on a copy that holds every gate open
  (``gate-properties-bad``). Mutant 13 opens the output gate in those cycles,
  which changes power only.
- Mutant 26 of release 1.2 (27 of release 1.1). Release 1.2's lane 3 and the
  mutant, each with its own peak detector, sharing the front end's tags and
  loading the working code and threshold at the hop, are proved to give the
  same peak detector outputs in every cycle, from a reset in the first cycle
  and with the 96-cycle rule as an assumption (1-induction, 17 minutes; not in
  CI). The mutant changes the lane's sums only for window ends 23 and 24
  cycles into a dwell after a touching window, and detection starts at 89. A
  copy in which tap 25 keeps its reset sign is refused in 20 s
  (``survivor-26-bad``). Plain bounded checking reached only step 43 of the
  95 that a detection needs, and PDR gave no answer in 47 minutes.

Release 1.3
-----------

Release 1.3 keeps the bench as release 1.2 has it, locked. Its lane is checked
against release 1.2's by a bench of its own, ``lp/lane_compare_tb.sv``
(``make lane-compare``). It places release 1.2's lane, renamed, beside release
1.3's for each lag and compares ``correlation`` in every cycle, X included,
for 300,000 cycles a seed in three phases: loads 96 cycles apart or more with
clock stops, resets, random codes and samples of every amplitude, small
samples with the lagged sample as a delay line, and loads exactly 96 cycles
apart. Five seeds pass in about 20 s. ``lane-compare-bad`` must see it refuse
release 1.2's lane with segment 2's sign load one cycle late and release 1.3's
lane, less its load spacing assertion, with loads 60 cycles apart, since
without the assertion the lanes of lags 1 and 2 differ for loads 65 cycles
apart or less. The locked bench passes on release 1.3's RTL and both netlists
in sign-off (R14).

Release 1.3's lane also checks its own load spacing. An immediate assertion
beside the countdown in ``lp/rtl.patch`` stops the simulation with a fatal
error that starts with ``load spacing:`` when a pattern load comes while the
countdown is above 1, that is fewer lane cycles after the previous load than
the lane's product history (Specification, Lane structure). It therefore
accepts loads 66 lane cycles apart for lags 1 and 2 and 65 for lag 3. Loads
exactly that far apart give release 1.2's sums with no stop, which ``make
lane-spacing-edge`` shows with five seeds of the lane comparison at 66 cycles
on every lag and five at 65 on lag 3 alone, for which the bench holds the lanes
of lags 1 and 2 in reset (``+lag=3``). Each run must report the spacing and
lags of its case and reach that spacing as its shortest. The assertion is
armed by the lane's first reset, because the bench's runs from random register
values can hold any countdown and load before it.

The assertion is for simulation only. It sits under ``ifndef SYNTHESIS``,
which synthesis defines, and release 1.3's synthesized netlist is the same
file as before it (sha256 ``f3ecb5bac16b6c1e``). It is part of every RTL run
of the locked bench in sign-off and of every run of ``make lane-compare``. It
is not part of sign-off's mutant runs, which simulate sign-off's own reading
of the RTL without assertions and keep R14's figures and survivors. It adds
one line to coverage, which the runs reach (1,570 of 1,575 lines, 710 of 714
branches). ``make lane-spacing-bad`` must see the lane comparison stopped by
the assertion, before any correlation differs and with the spacing of the
case (``tests/cases/lane_compare/spacing_check_*.plusargs``): loads 60 cycles
apart, 65, one short of the history of lags 1 and 2, and 64 on lag 3 alone,
one short of its history, where the stop must come from lag 3's lane. CI runs
both targets with the other lane checks.

In R14 the runs catch 27 of 30 mutants and 19 of 20 control mutants on release
1.3's RTL (bars 26 and 14), with coverage at 99.68% of lines and 99.44% of
branches. Four survive:

==========  ==========================================================  =============================================
Mutant      Change                                                      Disposition
==========  ==========================================================  =============================================
13          the output gate's enable held high                          as in release 1.2, settled by the root gate
                                                                        properties
25          lane 3 tap 25 loads its sign on the inverted segment load   caught by ``lane-survivors``, 6 lane edges
                                                                        after a load
28          lane 1 tap 49's earlier sign held at 1                      caught by ``lane-survivors``, 49 lane edges
                                                                        after a load
106         lane 2 tap 36 takes its earlier sign in every cycle         caught by ``lane-survivors``, 13 lane edges
                                                                        after a load
==========  ==========================================================  =============================================

Each lane survivor changes the lane's sums only in windows that end within 66
cycles of a pattern load, where detection is suppressed, and ``make
lane-survivors`` shows the lane comparison refusing each. No port-level test
or proof of the three was tried.

Release 2.0
-----------

Release 2.0 has release 1.3's RTL and bench, so sign-off's function checks of
its configuration repeat release 1.3's: in R16 the bench passed 16 of 16
runs, coverage 99.68% of lines and 99.44% of branches, and the mutants 27 of
30 and 19 of 20 with release 1.3's survivors (13, 25, 28 and 106). Gate
simulation of the final netlist, spare cells included, passed 24 of 24. Its own checks run
on its final layout and netlist (``make v2-own-checks``), and each finds the
spare cells by their names, ``spare_*``:

=====================  ===========================================================================
Check                  Spare cells
=====================  ===========================================================================
floorplan and scan     ``--spares 'spare_*'``: counts them, holds every spare input to a spare tie
targets                and every spare output open, and keeps them off the chains, which the check
                       traces from ``scan_in`` to ``scan_out``
spares                 ``make v2-spares``: the same on the final netlist, with the LEF's input pins,
                       writes the list of spares with their places and the netlist without them;
                       ``v2-spares-bad`` must see it refuse an open clock pin, a spare output that
                       drives logic, a tie that holds a cell of the design and a net named like a
                       cell
equivalence            the final netlist without the spares, which the spare check has shown to be
                       cut off from the design, against release 1.3's RTL
four-state reset       the whole final netlist; the spare registers are held in reset by their ties
scan shift             the whole final netlist; the spares are on no chain
clock slew             lists the spares' clock pins apart and fails if one is on a clock net
=====================  ===========================================================================

In R16 every one of these passed on the final layout: 300 spare cells in 20
groups, equivalence proved in 362 s, reset 16 of 16, scan shift 16 of 16 and
clock slew at 14,291 tree pins with the 20 spare clock pins left out.
Sign-off's structure, equivalence and rtl checks passed with the spares in
the netlist.

Release 2.1
-----------

Release 2.1's bench and model are release 1.3's with ``eco/v21_bench.patch``
and ``eco/v21_model.patch``, applied to the copy in ``build/v21/source``.
The run ``+test=desc_hold`` gains ``+fifo``, so sign-off still runs twelve
benches. In it the bench follows the FIFO by release 2.1's rule at the ports:
from ``out_sof``, the ``desc_ready`` that it drives and each handshake, it
decides for every detection whether it is kept, checks ``desc_valid`` in every
cycle and the sequence number of every descriptor taken, and 40 cycles after
each detection reads ``IRQ_STATUS`` (``FIFO_OVERFLOW``), ``DETECTION_COUNT``
and ``STATUS`` (``FIFO_LEVEL``). The case ``tests/cases/v21_fifo`` gives the
stimulus: 22 detections 200 cycles apart in one dwell, with ``desc_ready`` held
low by bit 42 of the stimulus word.

==============  ==============  =============================================================
Part            Detections      Outcome
==============  ==============  =============================================================
fill            0 to 3          all kept
four held,      4 and 9         kept, in order, without ``FIFO_OVERFLOW``
one leaving
four held,      5, and 6 with   dropped with ``FIFO_OVERFLOW``
none leaving    its pop a
                cycle late
three held      7 and 8         kept
back-pressure   10 to 21        one descriptor taken every 400 cycles, then every 600
==============  ==============  =============================================================

The run ends with 7 detections kept while four were held, 9 dropped and 13
descriptors taken, and it checks these totals against the case's parameters,
so it cannot pass without reaching the corner. The same case fails on release
2.0's RTL and final netlist (``FIFO_OVERFLOW`` raised and a later descriptor
shown after detection 4) and passes on release 2.1's RTL and on its
synthesized and final netlists. A steady ready of one descriptor per cycle
cannot fill the FIFO, because detections come about 90 cycles apart or more,
so the case's back-pressure takes one descriptor in every 400 or 600 cycles.

The model decides a detection in the cycle in which its descriptor would
appear, one cycle after the RTL's decision, when a descriptor taken in the
RTL's cycle has already left its list. Its count of fewer than four therefore
already gave release 2.1's outcome, and in this corner it never matched
release 1.1 to 2.0's RTL. No earlier case reached the corner: only
``desc_hold`` fills the FIFO, and its one detection that finds four held has
none leaving. The patch keeps the rule and adds the ready pattern and the
case. ``make v21-vectors-check`` regenerates all seven cases from the patched
model and finds them equal to the committed ones. Sign-off's function checks
on release 2.1's copy give coverage of 99.68% of lines and 99.44% of
branches, and mutants 27 of 30 and 19 of 20 with release 2.0's survivors (13,
25, 28 and 106). Forcing the new ``| pop`` term to 0, or raising the overflow
on the old condition, passes the plain ``desc_hold`` run and fails the new
case.

Release 2.1's own checks (``make v21-own-checks``) take the three spares that
the fix used as the design's logic (``--used`` from ``eco/v21_wiring.tcl``):
the spare check requires them off every tie and driving, the floorplan check
holds the other 297 to their ties, equivalence compares the final netlist
without the free spares with release 2.1's RTL, and the clock slew check
leaves only free spares out. ``make v21-def-changes`` compares the final DEF
with release 2.0's: the same cells, pins and supply wiring, only the nine
nets of the ECO rewired, and TopMetal1, TopMetal2 and their vias unchanged.
Each of these checks has a bad case that it refuses.

Release 2.2
-----------

Release 2.2's bench and model are release 2.1's with ``eco/v22_bench.patch``
and ``eco/v22_model.patch``, applied to the copy in ``build/v22/source``. The
tests were written from the interface and the specification, not from the RTL
change, and sign-off still runs twelve benches: three runs gain a flag.

==============================  ==================================================================
Run and flag                    What it drives and checks
==============================  ==================================================================
``irq_idle +swap_merge``        bank 1 active from a tick T, ticks every 3,000 cycles; bank 0
                                filled after T + 100; ``CTRL`` = 3 at T + 3040, so that the next
                                superframe's entry 0 binds the swap, and again at T + 3400, where
                                ``CTRL`` reads 0x103. ``CTRL`` must read 0x001 after the ticks at
                                T + 6000 and T + 9000, and ``SWAP_DONE`` set once
``reset_axi +capture_bound``    a plan whose windows touch, so every cycle from the first
                                window on is open; a read of capture half 0 at T + 6000 must be
                                answered ``SLVERR`` with data 0 within 104 cycles and the write of
                                ``CTRL`` = 0 after it ``OKAY``; once the block is dark, the same
                                words return the streamed sample with ``OKAY``
``ticks +plan_reads``           reads of the active plan bank with ``SF_LENGTH`` 4, 3, 2 and 1,
                                each within 40 cycles with the written word; with ``SF_LENGTH`` 1
                                a commit to the active bank is answered ``SLVERR`` and leaves the
                                entry as it was
==============================  ==================================================================

Each flag fails on release 2.1's RTL for its fault (``CTRL`` 0x003 and then
0x101, no answer to the capture read within the bound, no answer to the plan
read at ``SF_LENGTH`` 1) and passes on release 2.2's.

The fourth fault, a request torn by an AXI reset, cannot be seen in
zero-delay simulation. The bench's ``transfer_tear`` test drops
``s_axi_aresetn`` 0.2 ns before the edge at which a write of ``GUARD`` is
accepted, and right after that edge forces each group of the AXI side's
transfer registers (pending, toggle, write flag, address, data) to the old or
the new access: all 32 combinations after a completed write and 32 after a
completed read. After the AXI reset it reads every register back and requires
that the cut write was neither performed, nor replayed, nor mixed with the
earlier access, and that it got no response. The test reaches inside the
design, which sign-off's bench does not allow, so it is built only with
``BHS_TRANSFER_FAULTS`` defined: ``make v22-transfer-tear`` runs it on release
2.2's RTL (64 cases pass) and ``make v22-transfer-tear-bad`` on release 2.1's,
where it must fail (it finds a replay, ``CTRL`` 0x102, and torn writes such as
``GUARD`` = 2). CI runs both.

The model commits a plan write after four refused cycles, as the RTL does.
Its other rules already gave release 2.2's outcomes, and it models neither
the AXI latency nor capture reads. ``make v22-vectors-check`` regenerates all
seven cases from the patched model and finds them equal to the committed
ones.

Sign-off's function checks on release 2.2's copy (R20) give coverage of
99.69% of lines and 99.45% of branches, and mutants 27 of 30 and 19 of 20.
The survivors, 13, 24, 27 and 107, are release 2.0's 13, 25, 28 and 106: the
same mutations, numbered anew because release 2.2's RTL has more places to
mutate, and covered as before by the gate properties and the lane survivors'
comparison.

``make reset-timing`` times the core reset's assertion (specification,
Release 2.2). Its bad cases are five report pairs (a negative setup slack, a
hold miss, a group with no path, a group whose paths pass no clear pin, and a
group that the report does not end), and ``reset-timing-arcs-off`` times the
final layout with the clear arcs off and must be refused. On release 2.1's
layout the check fails with the figures that the specification gives.

Not checked
===========

- Timing, clock-domain crossings and glitches, which sign-off checks on the
  netlists.
- Scan shifting, checked by its own testbench.
- Whether a write to the bank that is to become active, made after entry 0 of
  the next superframe was fetched from it, is seen by that superframe, which
  the interface leaves free.
- Access latencies of the AXI port beyond the bounds above.
- Release 2.2's ``transfer_tear`` imitates a torn capture with forces 0.3 ns
  after the edge, on the five groups of transfer registers. It does not
  simulate metastability, and a register that settles later than a core cycle
  is outside it. After a read, the cases with the write flag old perform a
  read, which no register can show.
- Release 2.2's ``capture_bound`` allows 40 cycles beyond the 64, reads one
  address of half 0 with no detection, and cannot see whether a free cycle
  inside the bound is used. ``swap_merge`` checks ``CTRL`` and ``SWAP_DONE``,
  not which plan the later dwells follow. ``plan_reads`` reads two words of
  one entry.
- The output stage's clock gate, which the testbench cannot see, so mutant 13
  survives sign-off's draw; the gate properties settle it on the RTL.
- Scan capture of release 1.2's mutant 26: the proof holds scan off, and a
  capture in the two cycles in which the tap differs would show on the
  netlist's ``scan_out``.
- Release 1.3's lane survivors 25, 28 and 106 at the ports.
- The dwell predictor's spacing of pattern loads at 96 lane cycles or more,
  which is not proved. The lane's assertion stops a simulation only at a load
  closer than the lane's product history, not at one between that and 96
  cycles.
- Start values of unreset registers beyond the three random starts.
- A fix that uses a spare register: release 2.1 uses two inverters and an
  AND-OR gate, so the ways to connect a spare register's clock, reset and scan
  pins (specification, Spare cells) are still untried.
- Release 2.1's ``+fifo`` checks skip the ``FIFO_LEVEL`` read, without a
  message, when the expected level changes during the read, and the
  ``FIFO_OVERFLOW`` read relies on the clear write landing within 80 cycles.
