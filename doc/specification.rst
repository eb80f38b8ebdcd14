=========================
Godollo-BHS specification
=========================

Godollo-BHS is the burst acquisition and synchronizer of a DVB-S2X beam-hopping
terminal demodulator. It finds the 90-symbol physical-layer header of every
burst in the dwells in which the satellite lights the terminal's beam, and hands
the demodulator an aligned sample stream and a 64-bit burst descriptor. The
block is one flat hard macro, ``godollo_bhs``, on IHP SG13G2 with eight
single-port SRAMs, timed at 160 MHz at the slow corner (1.08 V, 125 C).

The ports, the register map and every ordering rule that software or the
demodulator can see are given in the interface specification. This document
gives the function, the arithmetic, the pipeline, the memories, clocks, resets,
modes and the physical plan. The reference model in ``model/`` implements this
document bit for bit, and the testbench compares the design with it.

Data flow
=========

Samples arrive on the west edge, two complex samples per cycle (10-bit I and Q,
two samples per symbol) with ``in_valid`` and no backpressure. Sample 0 of a
cycle is sample phase 0 and sample 1 is phase 1, so each phase is a stream of
one symbol per cycle. The front end scales both samples by the beam's gain. The
detection branch rounds them to 8 bits and forms the differential products at
lags 1 to ``LANES`` within each phase. Each product is rounded and saturated to
5-bit I and Q. A carrier offset turns every product of one lag by the same
angle, so detection needs no derotation. The output branch keeps 12 bits,
derotates by the beam's carrier and feeds the output stream and the header
capture.

Each correlator lane takes one lag and correlates its products against the
differential header pattern, in both phases, at full precision. The peak
detector adds abs(I) + abs(Q) over the lanes for each phase, compares the larger sum with
the beam's threshold and issues a descriptor at each peak. The sample stream
leaves on the east edge a fixed six cycles after it entered, so the first sample
after a header leaves in the cycle in which its descriptor is produced.

The dwell predictor counts core cycles from the superframe tick, reads the
active hop plan bank and opens a window a guard interval before each predicted
illumination. The beam-state unit prefetches the next beam's record into
shadow registers and copies it into the working registers at the hop event.
After a detection whose header was captured, the retention loop measures the
header, forms estimates of carrier, timing and gain, and moves the stored
values toward them for the beam's next dwell. The AXI4-Lite slave gives
software the control registers and access to every memory.

Units
-----

========================  ========================  =============================================================
Unit                      Module                    Contents
========================  ========================  =============================================================
Front end                 ``bhs_front_end``         input register, gain, lag delay lines, carrier NCO and
                                                    derotator, capture writer, output stream delay
Correlator bank           ``bhs_correlator``        ``LANES`` instances of ``bhs_correlator_lane``, the pattern
                                                    generator ``bhs_header_pattern``
Peak detector             ``bhs_peak_detector``     lane magnitudes and sum, threshold, peak test, descriptor
                                                    FIFO
Dwell predictor           ``bhs_dwell_predictor``   superframe counter, hop plan banks and reader, window and
                                                    hop event, dwell enable
Beam-state unit           ``bhs_beam_state``        beam state, history and capture memories, prefetch and
                                                    shadow registers, working registers, retention loop,
                                                    arbitration
AXI4-Lite slave           ``bhs_axi_slave``         AXI handshakes, transfer into the core domain, interrupt
Core registers            ``bhs_core_registers``    control and status registers, staging register, software
                                                    memory requests, all in the core domain
Wrappers                  ``bhs_sram_256x64``,      kit macros and cells. BIST pins are tied off, ``A_DLY`` is
                          ``bhs_sram_256x48``,      tied high and every macro is disabled while ``scan_en`` is
                          ``bhs_sram_256x32``,      high.
                          ``bhs_clock_gate``,
                          ``bhs_sync``,
                          ``bhs_reset_sync``
========================  ========================  =============================================================

The lane count is the parameter ``LANES`` in ``bhs_pkg``. The architecture
accepts 1 to 4. It was set at the first synthesis to the value whose cell count
comes nearest 105,000 while the flop count stays within the scan budget of
17,600 (see `Size and area`_).

Arithmetic
==========

All values are two's complement unless called unsigned. Two functions
are used throughout.

``rnd(v, s)``
   Division by 2\ :sup:`s` rounded to nearest with ties away from zero:
   sign(v) * floor((abs(v) + 2\ :sup:`s-1`) / 2\ :sup:`s`).

``sat(v, b)``
   Saturation to a b-bit signed range, [-2\ :sup:`b-1`, 2\ :sup:`b-1` - 1].

Gain
----

The working gain G is a 12-bit unsigned value that stands for G/1024. For an
input component x (10 bits) of a cycle that is open and has ``in_valid`` high,
the two branches take

=================  ===============================  =========
Branch             Value                            Width
=================  ===============================  =========
detection          d = sat(rnd(x * G, 12), 8)       8 bits
output             o = sat(rnd(x * G, 10), 12)      12 bits
=================  ===============================  =========

A cycle that is not open, or whose ``in_valid`` is low, gives x = 0 on both
branches.

Differential products
---------------------

For lag k and phase p, with z the current detection symbol and w the same
phase's symbol k cycles earlier, the product is P = z * conj(w)::

   Re P = zI*wI + zQ*wQ
   Im P = zQ*wI - zI*wQ

and each component becomes sat(rnd(v, 10), 5), in [-16, 15].

Header pattern
--------------

The header bits h[0..89] are the 26 start-of-frame bits 0x18D2E82, most
significant bit first (h[0] is bit 25), followed by the beam's 64-bit signaling
code from its record, most significant bit first (h[26 + i] is code bit 63 - i).
Symbol n of the header is the pi/2-BPSK point (1 - 2h[n]) * j\ :sup:`n mod 2` *
(1 + j) / sqrt(2), so the expected differential symbol at lag k is
(1 - 2(h[n] xor h[n-k])) times j\ :sup:`q`, with q = 0 for even k, q = -1 for odd
k and even n, and q = 1 for odd k and odd n.

Correlation
-----------

Let x\ :sub:`k,p`\ [c] be the product of lag k and phase p formed from the
symbols of input cycles c and c - k. For a window ending at input cycle t, the
correlation of lane k is

   C\ :sub:`k,p`\ [t] = sum over n = k .. 89 of x\ :sub:`k,p`\ [t - 89 + n] * conj(e\ :sub:`k,n`)

where conj(e\ :sub:`k,n`) rotates by j\ :sup:`-q` and negates when h[n] xor h[n-k]
is 1. Every term is an exact integer in [-16, 16], and the sum is kept at full
precision, 12-bit I and Q. Each term takes the signs of the dwell that contains
the cycle of its newer symbol, t - 89 + n, or of the last dwell before that
cycle if none contains it. The lanes load their signs as the dwell's first
product enters them, and each retimed segment loads its own one cycle later
than the segment before it, so a product meets the same signs in every
segment.

Metric and peak
---------------

For each phase the metric is M\ :sub:`p`\ [t] = sum over the lanes of
abs(Re C) + abs(Im C), unsigned 15 bits. The cycle's metric is
m[t] = max(M\ :sub:`0`, M\ :sub:`1`), and its phase is 1 when M\ :sub:`1` > M\ :sub:`0`,
else 0.

Window end t is a detection when all of these hold:

- t and the 89 cycles before it lie in one dwell's window, so t - h >= 89 for
  the dwell's hop event h, and t is an open cycle of that dwell;
- m[t] >= the dwell's threshold;
- m[t] > m[t-1];
- m[t] >= m[t+1].

A plateau therefore gives one detection, at its first cycle. m[t+1] is formed
as above whether or not cycle t+1 is open.

Output branch and carrier
-------------------------

The working carrier f is a 16-bit value, the phase step per sample in units of
2\ :sup:`-16` of a turn. In dwell cycle n (n = 0 at the hop event) the phase of
sample 0 is (2f * n) mod 2\ :sup:`16` and that of sample 1 is (2f * n + f) mod
2\ :sup:`16`. The table index is the phase's top 8 bits. The tables hold
COS[i] = round(2047 * cos(2 pi i / 256)) and SIN[i] = round(2047 * sin(2 pi i / 256)),
rounded to nearest with ties away from zero, and are generated into
``rtl/bhs_carrier_table.sv`` by ``model/carrier_table.py``. The derotated sample
is::

   yI = sat(rnd(oI*COS + oQ*SIN, 11), 12)
   yQ = sat(rnd(oQ*COS - oI*SIN, 11), 12)

``out_data`` carries y for every open cycle with ``in_valid`` high, six cycles
later. The header capture stores the same y for every open cycle (zero where
``in_valid`` is low).

Latency budget
==============

Both bounds are counted in core cycles at the ports. Cycle t is the cycle in
which the last header sample is on ``in_data``, and each row is the cycle in
which a register's output is valid.

======  ===============  =================================================================
Cycle   Register         Work before it
======  ===============  =================================================================
t+1     input            sample captured
t+2     gain             gain multiply, round, saturate (both branches)
t+3     product          complex differential product, round, saturate, at the lane's output
                         segment
t+4     correlation      last tap add
t+5     metric           abs(I)+abs(Q) of each lane and phase, sum over lanes
t+6     compare          threshold compare, comparison with the previous metric
t+7     descriptor       peak decided against the next metric, ``desc_valid`` and
                         ``desc_data`` loaded when the FIFO is empty, ``out_sof`` set
======  ===============  =================================================================

The header latency is therefore 7 of the 9 cycles allowed when the descriptor
FIFO is empty. The derotator is not on this path. The output branch runs in the
same six cycles from input to ``out_data``.

The hop bound is counted in input time, from the dwell's opening that the plan
and the previous window give (the later of the count reaching start + tau - G
and the end of the previous window) to the input cycle of the first sample that
carries the new beam's gain and carrier. The testbench maps the first
``out_data`` sample of a dwell back six cycles to its ``in_data`` cycle. Gain
and carrier switch at the design's hop event, which is the opening itself while
the entry is ready in time, so the latency is then 0 of the 5 cycles allowed.
Every dwell stays open for at least 96 cycles, so the entry after it is
ready in time except after the plan errors named in `Hop plan entries`_.

Dwell predictor
===============

Superframe count and tick
-------------------------

The superframe count is 0 in the cycle in which ``sf_tick`` is high and rises by
one in every later cycle (24 bits, held at its top value). ``SF_LENGTH`` gives the
expected superframe length in cycles. When it is not zero and the count reaches
``SF_LENGTH`` in a cycle without a tick, that cycle acts as a tick (a flywheel
tick) and ``TICK_MISSING`` is flagged. A tick that arrives while the count is
below ``SF_LENGTH`` flags ``TICK_EARLY``. A late tick therefore shows as a missing
tick followed by an early one. The flywheel runs only after the first real tick
since reset.

A tick in cycle c acts on the predictor from cycle c + 2, where the count is 2.
Up to then the predictor follows the superframe before the tick. The flywheel
tick follows the same rule.

Hop plan entries
----------------

Each bank holds up to 256 entries of 64 bits, listed in the interface
specification: ``start`` (24 bits, cycles from the tick), ``length`` (20 bits),
``beam`` (8 bits) and ``last``. For an entry with stored timing tau of its beam
(read at the prefetch), the predicted illumination is [start + tau,
start + tau + length), and the window is [start + tau - G, start + tau + length)
with the guard G from ``GUARD``.

The hop event h of a dwell is the first cycle at which all hold:

- the entry is ready, 8 cycles after the predictor began fetching it;
- the previous window has closed (a touching dwell opens in the cycle after the
  previous one's last cycle);
- the count has reached start + tau - G (at once if that is negative).

The window then stays open until the end of the predicted illumination, so its
last cycle is the one before count start + tau + length. An open window always
continues to its end, across a tick too. The dwell cycle n counts from 0 at h.

The predictor holds up to two fetched entries, each with its own shadow
registers in the beam-state unit, so that the entry after a dwell is fetched
while the dwell waits to open. Entries are fetched one at a time, in plan order. The fetch of
entry k + 1 begins in cycle F, the later of the cycle after entry k is ready and
the cycle after entry k - 1 is released, where an entry is released by its hop
event or its skip. The first fetch after a tick or after ``ENABLE`` rises begins
in the cycle in which the tick acts. The predictor reads the plan in cycle F,
asks for the beam's record, which the beam-state unit reads in cycle F + 3 or,
when a retention pass uses that cycle, in F + 4, and the entry is ready in
cycle F + 8. With the entry ahead of it ready in time, a dwell therefore opens
at its guarded start or at the end of the previous window, whichever is later.

A dwell stays open for at least 96 cycles (see the skip rules below), and one
fetch takes 9. The entry after a dwell is fetched by the cycle after the dwell's
hop event and is ready in time. Each entry skipped after a dwell costs 9
cycles more, so the hop latency stays within its bound for every dwell that
follows at most ten skipped entries in a row. The bound is not kept after more
skipped entries in a row, after any skipped entry 0, or for an entry whose
guarded opening lies before the cycle in which it can first be ready. The
successor of an entry 0 that was fetched when its tick acted and skipped is
ready at count 19, and that of an entry 0 fetched before an early tick and
skipped at it at count 11. Entry 0 of the superframe after next, fetched at the
tick after the next superframe's list ended, opens up to 10 cycles late when G
is above ``SF_LENGTH`` + start + tau. Skipped entries are plan errors, and no
depth of held entries covers every such plan.

Entry 0 of a superframe that is fetched only when its tick acts (after the
first tick since ``ENABLE`` rose, or after a tick that came while entries of the
old superframe were still to open) is ready at count 10. Such an entry whose
window would open before count 8 is skipped and flagged as ``PLAN_ERROR``, as
the first dwell of a superframe must open at least 8 cycles after its tick.
After the entry with ``last`` set (or after entry 255) it fetches entry 0 of the
bank that will be active in the next superframe, and times that entry against
``SF_LENGTH``. It opens when the count reaches ``SF_LENGTH`` + start + tau - G, so
a dwell lit soon after the tick still gets its whole guard, opening before the
tick. With ``SF_LENGTH`` zero it waits for the tick.

An entry is skipped, flagged as ``PLAN_ERROR`` and counted when its length is
below 96 cycles, its start is below that of the entry before it in the same
superframe, or its window would stay open for fewer than 96 cycles, too short
to hold a header. The last is tested in each cycle c from the one in which the
entry is ready (for an entry that waits for its tick, from the cycle in which
the tick acts) until it opens. It is skipped in the first such cycle in which
fewer than 96 cycles of its window would remain from the later of c and the end
of the window still open (the first cycle after that window's last). A window
cut short by the one before it is therefore not opened. A skipped entry
uses its 8 fetch cycles, and the next entry is then fetched.

At a tick (real or flywheel):

- an entry of the next superframe that has not opened becomes an entry of the
  new superframe, timed from the new count;
- an entry of the old superframe that has not opened is dropped (this happens
  only at an early tick), and unless an entry of the next superframe is held,
  entry 0 of the active bank is fetched from the cycle in which the tick acts;
- a pending bank swap takes effect. The swap belongs to the superframe whose
  entry 0 was fetched with it: a swap requested before that fetch is used for
  it, and a later one waits for the following tick.

With ``ENABLE`` low no entry is fetched and no window opens, and an entry that
has been fetched but has not opened is dropped. A window that is open when
``ENABLE`` falls runs to its end. After ``ENABLE`` rises, the predictor starts at
entry 0 of the active bank when the next tick acts. The plan's order rule
compares an entry's start with that of the entry at the index before it, skipped
or not.

Predictor details
-----------------

The rules above leave these points, which the design and the reference model
both follow.

- After reset the count holds its top value until the first tick, so the
  first tick is never early and arms the flywheel.
- A tick in cycle c is early when the count of cycle c - 1, plus one, is below
  ``SF_LENGTH``. The flywheel acts in a cycle without a tick in which that sum
  has reached ``SF_LENGTH``, so lowering ``SF_LENGTH`` below the count acts at
  once. A real tick in the same cycle wins.
- The tick, missing-tick, early-tick and swap events are raised in the cycle in
  which the tick acts. A plan error is raised in the cycle in which the entry is
  skipped.
- The plan is read in cycle F, the prefetch is asked for in F + 2, and
  ``GUARD`` and ``SF_LENGTH`` are taken for the entry in F + 2.
- Length and order are checked in F + 8. An entry whose window would stay open
  for fewer than 96 cycles is skipped in the first cycle from F + 8 in which it
  has not opened and the rule holds, even while the previous window is still
  open. While that window is open the later of c and its end is its end, so the
  entry is then skipped at once or not before that window closes. The rule for
  an entry 0 fetched when its tick acts is checked in F + 8 as well.
- Entries fetched after the last entry and before the tick belong to the next
  superframe. If that list also ends before the tick, the predictor waits and
  fetches entry 0 again when the tick acts.
- Of the two held entries only the earlier one in plan order is tested for its
  hop or skip. The later one is tested from the cycle of the earlier one's hop
  event or skip, so its own hop event or skip, for an error found in F + 8
  too, falls in the later of F + 8 and the cycle after that release. An entry
  of the next superframe held behind an old entry that a tick drops is tested
  from the cycle after the tick acts.
- The fetch after the last entry follows the same rule as any other, so with
  ``SF_LENGTH`` zero both entries held can belong to the next superframe and
  wait for the tick. When the entry fetched last ends the next superframe's
  list, the following fetch begins in the first cycle from its F in which the
  tick acts, and reads entry 0 of the superframe after the new one.
- At a tick, a fetch in progress of an entry of the old superframe is abandoned
  with the other old entries. A fetch in progress of an entry of the next
  superframe goes on, and the entry is timed from the new count.
- An early tick that finds an entry of the next superframe held or in fetch
  drops the old entries and does not fetch entry 0 again. The entry 0 already
  fetched keeps the bank that was bound to it.
- The rule for an entry 0 fetched when its tick acts covers every entry 0 of
  the new superframe whose fetch begins in the cycle in which the tick acts.
  This includes the case in which the last entry of the old superframe opened
  or was skipped in the cycle before, but not the entry 0 of the following
  superframe fetched at a tick after the next superframe's list ended. The
  window is tested with the timing read at the prefetch, and the entry is
  skipped when start + tau - G is below 8.
- With ``ENABLE`` low both held entries and a fetch in progress are dropped.
- A swap requested up to cycle F - 1 goes with the next superframe's entry 0
  read in F. Without such a fetch (after an early tick, while idle or with
  ``ENABLE`` low), a pending swap takes effect at the tick. Repeated requests
  merge: a request while ``SWAP`` reads 1, the swap bound to a fetched entry 0
  or not, adds nothing to the pending swap. ``ENABLE`` does not affect the
  count, ticks or swaps. An entry 0 dropped by ``ENABLE`` low keeps the bank
  bound to it, so a swap requested after its fetch waits for the following
  tick.
- An entry dropped by a tick is released in the cycle in which the tick acts,
  so the following fetch begins in the cycle after. A fetch of a later entry
  of the next superframe that begins in the cycle in which a tick acts goes
  on, and the entry is timed from the new count.
- The order rule allows equal starts. ``hop_offset``, the distance of the
  predicted illumination from the hop event, saturates to 16 bits.
- After reset the active bank is 0, so software fills bank 1 and starts the
  block with ``CTRL`` = 3 (``ENABLE`` and ``SWAP``).

Dwell enable
------------

The dwell enable is high while any window is open and for 8 cycles after the
last open cycle, and opens the root clock gates of the front end, the lanes and
the peak detector. The descriptor FIFO and output registers have their own gate,
open while the dwell enable is high or the FIFO holds a descriptor.

Beam-state unit
===============

Beam record
-----------

===========  ============  ==========================================================
Bits         Field         Meaning
===========  ============  ==========================================================
63:0         code          the beam's last decoded signaling code, supplied by software
79:64        carrier       f, phase step per sample, 2\ :sup:`-16` turn
95:80        timing        tau, offset of the burst from the plan, cycles
107:96       gain          G, unsigned, G/1024
122:108      threshold     detection threshold on m[t], unsigned
127:123      reserved      stored and read back
===========  ============  ==========================================================

Bits 63:0 are in beam state macro 0 and bits 127:64 in macro 1, at the beam
index. The estimate history record is 64 bits at the beam index, bits 31:0 in
history macro 0 and 63:32 in macro 1: the last carrier estimate (15:0), timing
estimate (31:16), gain estimate (43:32), zero (47:44) and the pass count
(63:48), which wraps.

Prefetch, hop and forwarding
----------------------------

The predictor hands each fetched entry's beam to the beam-state unit, which
reads its record into the shadow registers of that entry's slot. There are two
sets of shadow registers, one for each entry the predictor holds. At the hop
event the working registers take the carrier, gain, timing, threshold and code
of the opening entry's shadow. Carrier and gain are in force from the dwell's
first sample. Threshold and code reach the peak detector and the lanes with the
dwell's first sample.

A write-back of the retention loop to the same beam that lands after a
shadow's read and no later than its entry's hop event is forwarded into that
shadow, so the dwell uses the refined carrier and gain. When both shadows hold
the beam, both take the write-back. Timing is never forwarded, because the
window was already placed with the prefetched value. A write-back that lands
after the read is therefore used for timing from the beam's next prefetch, and
one that lands after the hop event is used from the beam's next dwell.

Header capture
--------------

The capture writer stores the output branch's y of every open cycle at address
n mod 256 of its current half. The sample of input cycle c is written in cycle
c + 6. When the peak test finds a detection in cycle t + 6, the writer moves to
the other half from the sample of input cycle t + 1 on, if that half is free. The half that
held the header is then frozen, together with the beam, the working carrier,
timing and gain, the detection's dwell cycle and phase, the offset of the
predicted illumination from the hop event and the dwell's signaling code, and a
retention pass starts. If the other half is still in use by a pass, the header
is not captured, the descriptor says so, ``CAPTURE_MISSED`` is flagged and
counted, and no pass runs. After reset the writer is in half 0. A detection
whose descriptor is dropped is captured and passed like any other.

Retention loop
--------------

A pass works on the frozen copy, never on the working registers, so a pass that
ends after the next hop refines the right beam. A half frozen by a detection
decided in cycle t + 6 is free again from cycle t + 107. For the header samples
y\ :sub:`n` (n = 0..89, the detection's phase, dwell cycles n\ :sub:`det` - 89 + n):

Gain
   A = sum of abs(yI) + abs(yQ), a = (A * 91) >> 13, T = 2\ :sup:`TS` (``LOOP_CONFIG``).
   G\ :sub:`est` = min(4095, max(0, G\ :sub:`w` + ((G\ :sub:`w` * (T - a)) >>> TS))).

Carrier
   u\ :sub:`n` = (1 - 2h[n]) * y\ :sub:`n` * (1 - j) for even n and
   (1 - 2h[n]) * y\ :sub:`n` * (-1 - j) for odd n, which removes the
   modulation. I = sum over n = 1..89 of Im(u\ :sub:`n` * conj(u\ :sub:`n-1`)).
   f\ :sub:`est` = sat(f\ :sub:`w` + (I >>> max(0, 2TS - 6)), 16).

Timing
   tau\ :sub:`est` = sat(tau\ :sub:`w` + n\ :sub:`det` - (offset + 89), 16), where offset
   is the predicted illumination's distance from the hop event, so the residual
   is measured from the corrected prediction.

``>>>`` is an arithmetic shift to the right (rounding toward minus infinity).
The pass reads the beam's stored record and its history in cycle t + 102 and
its write lands in cycle t + 106. Each stored value S moves toward its estimate
E by S + ((E - S) >>> k), with k per field from ``LOOP_CONFIG``. Only the carrier,
timing and gain fields are written, with the macros' bit masks. The history
record takes the three estimates and the pass count plus one. Because every
pass starts from the stored value, several headers in one dwell average rather
than add. With ``LOOP_ENABLE`` low a pass writes nothing.

``LOOP_CONFIG`` is taken when the header is frozen and used for the whole pass.
A software commit to the history of the pass's beam made between the pass's
read and its write is overwritten by the pass.

A software commit to the same beam that writes the carrier, timing or gain field
and is performed after the pass's read and before its write drops the
write-back (software wins), which is counted and flagged as ``WRITEBACK_DROPPED``.
A commit that writes only code, threshold or reserved bits drops nothing.

Arbitration
-----------

=========================  =================================================
Memory                     Priority, first to last
=========================  =================================================
beam state, history        retention pass read and write, prefetch, software
hop plan                   predictor fetch (active bank), software
header capture             capture writer, retention pass read, software
=========================  =================================================

A software access waits until its memory is free, within a bound. A capture
half is written in every open cycle, so a software read of the current half
completes in a dark interval, or is answered ``SLVERR`` with data 0 in the 64th
cycle in which the writer writes that half. Waits behind the retention pass are
not counted, since the pass is bounded. A hop plan access that a fetch starting
on its bank has refused in four cycles in a row takes the bank in the fifth.
A fetch starting on that bank in that cycle keeps its slot, index and bank,
reads the macro one cycle later with its age held for that cycle, and is
superseded if another fetch starts in the later cycle. Fetches start on one
bank in four consecutive cycles only when ticks act in consecutive cycles, so
the rule never changes a plan's timing otherwise.

Clocks, resets and modes
========================

=============  ================  ========  ========  ===================================
Clock          Port              func      shift     Domain
=============  ================  ========  ========  ===================================
``core_clk``   ``clk``           6.25 ns   50 ns     everything but the AXI slave
``axi_clk``    ``s_axi_aclk``    12.5 ns   50 ns     AXI slave
=============  ================  ========  ========  ===================================

The chip divides ``axi_clk`` from ``core_clk``. Its rising edges reach the pins
aligned with every second rising edge of ``core_clk``, so both clocks are created
on their ports with a common origin and paths between them are timed as
synchronous, with no synchronizer. The two trees are balanced to the same
insertion delay. A transfer between the domains is a request toggle held until
an acknowledge toggle returns, so it never depends on which core edge an AXI
edge meets. ``axi_clk`` is gated while the bus is idle, no transfer is pending,
``irq`` already shows the core's interrupt state and both resets are released
as the slave sees them. While either domain is in reset, the gate stays open.

Resets
------

Each domain has its own reset, ``rst_n`` for the core and ``s_axi_aresetn`` for the
AXI slave, each taken through ``bhs_reset_sync`` in its own domain. Both clocks
must run during a reset. Each reset must be held low for at least 16
``core_clk`` cycles (8 ``axi_clk`` cycles), which covers two AXI cycles, the
synchronizers of both domains and the transfer registers.

``s_axi_aresetn`` resets the AXI slave asynchronously and is released after two
``axi_clk`` cycles. ``rst_n`` is synchronized on assertion too, so that the AXI
side can close its port before the logic behind it goes into reset. When
``rst_n`` falls in cycle c, the core requests its reset in cycle c + 2, and its
registers are reset from cycle c + 13 until two cycles after ``rst_n`` rises.
The core takes ``sf_tick`` from cycle r + 3, where r is the first cycle in which
``rst_n`` is high.
Between the request and the reset the core starts no new access, and the AXI
side, which sees the request through its synchronizer within six cycles,
lowers its ready signals and ``irq`` and answers the open access. The flops of
the reset sequence have no reset of their own, and are the only ones without
one. The assertion leaves the synchronizer at one register, and its paths
through the registers it clears into the memories, the clock gates' enables
and the outputs are timed within the cycle (section Release 2.2, Core reset
assertion).

The registers of a transfer between the domains (request and acknowledge
toggles, pending flags, held address and data) never take an asynchronous reset
from the other domain. Each domain sees the other's reset through a
synchronizer and clears its transfer registers on a clock edge, so a running
domain is never disturbed between edges, and a memory write at the SRAM pins
always completes whole.

``rst_n`` alone
   The whole core domain is reset: control registers (so the block is dark until
   software sets ``ENABLE`` again), predictor, beam-state unit, pipelines and
   FIFO. SRAM contents are kept. An access that the core finishes before it
   sees the request is answered normally. An access that the core started
   before its request is completed, so a write answered ``SLVERR`` may have
   been performed. Every other access that the AXI slave
   has accepted and not answered gets one ``SLVERR`` response (read data 0), and
   the slave accepts no new access until the core's release has reached it. A
   response that is already valid is held until it is taken.

``s_axi_aresetn`` alone
   The AXI slave is reset. An access that has already reached the core registers
   completes there, one that has not is abandoned, and none is replayed or
   answered after the reset. The datapath runs on unchanged. ``irq`` is low
   while the AXI slave is in reset. The reset can fall
   just before the edge at which an access is accepted, so that each transfer
   register takes the old or the new access. The core therefore takes a request
   only on the third core edge in a row that sees it. By then its view of the
   AXI reset, two flops on ``core_clk``, has fallen even if the first flop went
   metastable at the accepting edge, so a request torn by the reset is never
   performed.

While either domain is in reset and until both releases have been seen,
``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low. While the core's
registers are reset, ``out_valid``, ``out_sof``, ``desc_valid`` and ``irq`` are low.
Every other register of the design has a reset, so no control output is
unknown after reset.

Modes
-----

In ``func`` mode ``scan_mode`` and ``scan_en`` are low. In ``shift`` mode both are
high, both clocks run at 20 MHz from the tester, every clock gate is open
through its test enable, every reset synchronizer is bypassed so that the reset
pins drive the registers directly, and every SRAM is disabled.

Scan
----

Full scan in 16 chains of at most 1,100 flops, stitched by placement after the
first global placement. No chain mixes clock domains, so no lockup latch is
needed, and the AXI domain's flops form chains of their own. No chain ends on
the first stage of a synchronizer.

Size and area
=============

Lane k holds 90 - k taps in each phase, with partial sums growing from 6 to 12
bits, so a lane holds about 3,500 flops and a quarter of the cells. The first
synthesis fixes ``LANES``. Four lanes would give about 114,600 cells but need
18,947 flops, more than the 17,600 that 16 chains of 1,100 can hold, so
``LANES`` is 3, with 92,116 cells and 15,264 flops (run R01). These 92,116
cells are the planned size. The specification's cell limit of 210,000 is a
ceiling against runaway synthesis growth, which fails at 1.5 times that figure,
and not the planned size.

The starting utilization counts the synthesized cells, with every flop at its
scan flop's area, and the eight SRAMs, over the core. At 62% and a 3:2 core
this gives the outline. Clock tree, repair and hold buffers add 10 to 15 points,
so the density is watched at global route.

RTL freeze
----------

The RTL is frozen at commit d2beefd. Its synthesis gives 92,116 cells and
15,264 flops, 1.765 mm2 of cells with every flop at its scan flop's area, and
0.613 mm2 of SRAM. At 62% and 3:2 this fixes the core at 2404.32 x 1602.72 um
(61.7%) and the die at 2444.64 x 1648.08 um. A later RTL change needs a reason
from a report, a review or a failing test, given in its commit. Two such
changes followed, both for the hop latency that the testbench measured from the
plan's opening. Commit 9a75522 holds two fetched plan entries (SR-7), which
brought the synthesis to 94,308 cells and 15,609 flops in the same outline
(62.9%). Commit 63a50cc skips a window left open for fewer than 96 cycles
(SR-8), and commit 9497895 gives that test one sum, for 94,892 cells and 15,609
flops (62.96%).

Release 1.1 is frozen with that RTL, and later functional changes are ECOs on
its routed database. ``rtl/``, ``tb/``, ``design.json``, the flow's scripts, the
constraints and the release's sign-off configuration keep release 1.1's
content, so the release rebuilds as it was signed off. An ECO's RTL and bench
changes are patches in ``eco/``, applied by make to a copy under ``build/``.
Release 1.2 is the first such ECO (SR-9): the patched RTL synthesizes to
95,155 cells and 15,609 flops, of which the ECO takes only the changed logic.

Functional ECO
--------------

The ECO stage starts from the release's final database. The patched RTL is
synthesized with the release's script, and every register input that a new
input port reaches through logic alone is taken as changed. Its whole fan-in
cone is copied from the new netlist into the database, back to register and
memory outputs and ports, which match by name. Logic that fed only the old
inputs is swept. New cells start at the mean place of the cells that they
connect, get the release's slew limit and buffers, and are legalized with
every start cell held, in room cleared of fill cells. Hold is repaired only if
the changed inputs miss their aim. Only the changed nets are routed again,
antennas are repaired in up to three rounds, whose cells are placed with the
start cells held as well, and the gaps are filled. A port
that the release left unread gets an input buffer, as the flow gives every
input.

========================  ========  ===========================================================
Setting                   Value     Reason
========================  ========  ===========================================================
``ECO_INPUT_BUFFER``      buf_2     the cell of the flow's other AXI input buffers
``ECO_FILL_CLEARANCE``    6 um      fill cleared round each new cell; a row there is two thirds
                                    full, so this leaves each cell several times its width
``ECO_HOLD_TARGET``       0.08 ns   the release's ``ECO_HOLD_MARGIN``
========================  ========  ===========================================================

The ECO's sign-off configuration compares the final layout with the release's
(``[frozen]``: pins, pin order, outline, clock tree and placement) and bounds
the cells added, removed, resized and moved and the nets routed again, from
the patch's own cones (runs, R11 record).

Release 1.3
-----------

Release 1.3 lowers the power of a sustained dwell at the same clock, outline,
pins and function as release 1.2. In release 1.2 the correlator's registers
take 122.8 of the 234.8 mW that sign-off's power check gives the dwell, and
the correlator with its share of the clock tree 188.2 mW (R12 record). Its
lanes keep one partial sum for every tap of each phase and part, and every one
of those 10,456 registers is clocked in every cycle of a dwell.

Release 1.3 is a new layout from synthesis. Its RTL is release 1.2's patched
copy with one more patch, ``lp/rtl.patch``, which rebuilds the correlator lane
(SR-10). Its flow is the release flow with the settings of
``flow/lp_config.mk`` on top, built under ``build/lp`` by ``lp.mk``. The
frozen RTL, scripts and settings of releases 1.1 and 1.2 are not touched, so
both still rebuild byte for byte.

Lane structure
~~~~~~~~~~~~~~

A lane of release 1.3 adds a register after every group of four taps. Group g
holds taps 4g to 4g + 3, and the register that it feeds is g cycles from the
lane's output. Tap t = 4g + i therefore adds the product that is a(t) = 3g + i
cycles old, and each phase keeps its last products in a history of H registers
of 10 bits, which both parts of the phase share. H, the age a(89 - k) of the
last tap of lag k, is 66 for lags 1 and 2 and 65 for lag 3. Every term still
reaches the output t cycles after its product, as in release 1.2, where a
register followed every tap and the product was delayed by one cycle for each
segment of 16 taps.

===========================  ============  ============
Registers of the correlator  Release 1.2   Release 1.3
===========================  ============  ============
partial and output sums      10,600        2,860
product delay and history    300           3,940
products                     60            60
tap signs                    264           525
segment loads and count      15            36
total                        11,239        7,421
===========================  ============  ============

The whole design synthesizes to 83,275 cells and 11,791 flops, against 95,155
and 15,609 for release 1.2. The outline is kept, so the starting utilization
falls from 62.96% to 54.4%.

Signs
~~~~~

Each term takes the signs of the dwell of its product (Correlation). A segment
of 16 taps loads new signs s cycles after the lane's pattern load, where s is
its index, so in release 1.2 a product met the signs of its own dwell in every
segment. In release 1.3 tap t adds its term a(t) cycles after the product
arrived, which can be after its segment's load for a product that arrived
before it. Each tap of such an age therefore keeps the sign that it held
before the last load, and a countdown that starts at H in the cycle after a
pattern load and falls by one in each lane cycle selects it. Tap t takes the
earlier sign while the countdown c satisfies H + 1 - a(t) <= c <= H - s, which
are the cycles in which its product arrived before the load and its segment
has already loaded.

Pattern loads come at least 96 lane cycles apart, because every dwell stays
open for at least 96 cycles (Hop plan entries) and the lanes are clocked in
every open cycle. A product older than the last load but one is then never in
the history, so one earlier sign is enough, and the lane's output equals
release 1.2's in every cycle from reset. The same holds for loads exactly H
lane cycles apart, because the oldest product left in the history is then the
first of the dwell before. A closer pair of loads can give other sums, and only
in the cycles after the second load. Each register holds a true partial sum of
its taps and of the groups behind it, within the widths of release 1.2's sums,
so the modular additions give the exact value.

The equality is sequential, so equivalence cannot show it. ``make
lane-compare`` runs release 1.2's lane beside release 1.3's for each lag, from
reset, with random samples, codes, clock stops, resets and loads 96 cycles
apart or more, and fails on the first cycle in which the outputs differ.
Release 1.3's final netlist is proved equal to its own RTL, and the locked
testbench runs on that RTL and on both netlists in sign-off.

Physical plan
=============

Memories
--------

=================  ====================================  ================  ===================================
Memory             Macro                                 Size (um)         Use
=================  ====================================  ================  ===================================
beam state 0, 1    ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78   128 bits a beam, one address
hop plan 0, 1      ``RM_IHPSG13_1P_256x64_c2_bm_bist``   784.48 x 118.78   active bank read, the other written
header capture     ``RM_IHPSG13_1P_256x48_c2_bm_bist``   596.48 x 118.78   ping-pong halves of the capture
0, 1
history 0, 1       ``RM_IHPSG13_1P_256x32_c2_bm_bist``   416.64 x 118.78   64 bits a beam
=================  ====================================  ================  ===================================

The eight macros take 0.614 mm2. At the slow corner a read gives data 5.15 to
5.40 ns after the clock, so read data goes straight into a register beside the
macro with no logic in between, and every SRAM is clocked 0.5 to 1.0 ns ahead
of the register sinks. Address and data need up to 1.05 ns of hold at the slow
corner, which the early clock and delay cells on the input pins provide.

The memories' Liberty views give ``A_DOUT`` a maximum capacitance of 6.4e-14 in
a library whose load unit is 1 pF, a limit of 6.4e-26 F that no net can meet.
Read as farads, the value is 0.064 pF, the largest load of the output delay
tables, which is the limit the design keeps. The kit's view of the 256x32
memory gives 0.064 pF directly. The integration notes, section Memory outputs,
give each release's largest loads on these pins, extracted wire and pins at
the slow corner (``make memory-loads``). Sign-off's electrical check passes
these pins, and the flow's repairs leave them out.

Floorplan
---------

The floorplan follows the west to east sample flow in a middle band, with the
memories in rows at the north and south. No macro is rotated, because each
macro's power pins run vertically on Metal4 and are crossed by horizontal
Metal5 stripes.

==========================  ==================================================================
Place                       Contents
==========================  ==================================================================
north edge row, R0          hop plan 0 and 1 from the west end, next to the dwell predictor.
                            The AXI pins lie on the north edge east of them.
south edge row, MX          header capture 0 and 1 at the west end, history 0 and 1 east of
                            them. The scan pins lie on the south edge east of the row.
south second row, MX        beam state 0 and 1, centred, 160 um above the edge row, with their
                            pins facing the middle band. The channel between the rows holds
                            the registers of the edge row's memories, and a gap of about
                            300 um between the beam state memories leads the channel's
                            wires to the middle band.
middle band, west           front end, beside the sample pins
middle band, centre         correlator lanes, the clock root and the root gates at the centre
middle band, east           peak detector, descriptor FIFO and output registers, beside the
                            east pins
==========================  ==================================================================

The beam state memories' facing edges and their pin edge lie on the global
router's 7.2 um grid, because a gcell that a macro covers in part keeps only a
share of its tracks, and the wires that turn into the gap and reach the pins
pass exactly there. A strip of 50 um beside each memory's halo in the gap is
kept free of cells, and the placer fills the rest of the gap to a density of
40% at most. With the pins facing the channel, the data of the beam state
memories crossed the gap to the prefetch, the retention loop and the core
registers in the middle band, and global route overflowed at the gap's corners
(run R06 record). The corner of the gap's north mouth and the east memory's pin
edge, from the east strip to 100 um past the memory's west edge and 86.4 um (12
gcells) deep above its halo, is filled to the same 40%, because the gap's wires
turn east there and left a few edges one track short (run R08 record).

Clock structure and power
-------------------------

``core_clk`` enters on the west edge and runs to the root at the centre of the
correlator. The root clock gates (``bhs_clock_gate`` on ``sg13g2_slgcp_1``) sit
there, one for the front end, one for each lane and one for the peak detector,
with the dwell enable register beside them on the shallowest branch, because
the enable must reach the gated branch's registers in one cycle. The descriptor
FIFO and output registers have their own gate. The SRAMs, the dwell predictor
and the beam-state unit hang on ungated branches. Synthesis infers further gates
for register banks with an enable. ``axi_clk`` has its own tree, balanced to the
core tree.

The tree is built of buffers alone, at most 8 loads to a buffer. In releases
1.1 and 1.2 the tree builder chose the cell that drives each cluster of sinks
itself, and chose ``sg13g2_buf_4`` for most of them. In release 1.3 every
cluster of sinks is driven by ``sg13g2_buf_2``. A cluster is at most 8 clock
pins of about 3 fF and a short wire, well within the smaller buffer's reach
and the clock slew limit, and ``sg13g2_buf_2`` takes about half the internal
energy of ``sg13g2_buf_4`` at each edge and presents less input capacitance to
the level above, which then needs fewer and smaller buffers. The tree's shape,
its gates and their places are those of release 1.2. On the R13 trial layouts
this took the clock network from 29.6 to 26.0 mW in sign-off's figure, for
0.021 ns of setup slack (R13 record).

The slew at every register's clock pin must stay within 150 ps at the typical
corner, which sign-off's clocks check measures (102.3 ps on release 1.3, R14).
``make clock-slew`` covers what that check does not: every pin of the tree
(buffers, clock gates, register and memory clock pins) at the slow and the
fast corner, on the final layout's extracted wires, against ``MAX_SLEW``. Cells
named ``spare_*`` have their clock pin tied low and are not part of the tree.
The check lists their clock pins apart and fails if one of them is on a clock
net.

============  ========  ========  ==================================================
Corner        Pins      Worst     Worst pin (release 1.3, R14 layout)
============  ========  ========  ==================================================
slow          14,810    274.7 ps  ``A_CLK`` of beam state memory 0
fast          14,810    166.9 ps  ``clkbuf_leaf_0_clk/A`` (``sg13g2_buf_8``)
============  ========  ========  ==================================================

The block grid has Metal1 rails, horizontal Metal5 stripes and vertical
TopMetal1 stripes, which are also the block's power pins. TopMetal2 is left to
the chip. Metal5 stripes cross every SRAM to reach its ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins. Static IR drop must stay within 2% on each rail. Signals use
Metal1 to Metal5.

Parasitics and margins
----------------------

The flow and sign-off extract the routed wires with the kit's rules, in
different extractors. On the run R06 layout, the flow's extraction reads within
1% of sign-off's typical corner on nets of 32 fF and more, and 2 to 9% more on
shorter nets. Sign-off scales the extracted capacitance by 1.12 at the slow
corner and by 0.88 at the fast one, so the flow reads its extraction at each
corner with the same factor. On the 300 worst endpoints of that layout the flow
then reads setup slack up to 0.113 ns below sign-off's and at most 0.007 ns
above it, and hold slack within 0.006 ns of it (``make correlation``, table in
the R06 record). Before the factors, the flow read setup up to 0.31 ns above
sign-off on the R05 netlist.

The margins follow from that correlation and from the change in slack between
the flow's stages on the same netlist.

======================  ========  ===============================================================
Setting                 Value     Derivation
======================  ========  ===============================================================
``SETUP_MARGIN``        0.10 ns   the worst setup slack fell by 0.098 ns from the tree's estimate
                                  to the scaled extraction of the R06 layout, so repairs after
                                  the tree aim this far above zero; the ECO stage keeps the same
                                  aim on an extraction that reads no better than sign-off
``HOLD_MARGIN``         0.05 ns   hold at the fast corner fell by 0.022 ns from the tree to the
                                  extraction; the rest is held for the ECO
``ECO_HOLD_MARGIN``     0.08 ns   the ECO's aim: 0.075 ns kept at sign-off for the chip's own
                                  timing of the macro, plus the 0.006 ns by which the flow may
                                  read hold above sign-off
``HOLD_MARGIN_MEMORY``  0.10 ns   memory inputs, whose hold needs grow most from placement to
                                  extraction (early clock, long channel wires)
``MAX_SLEW``            0.75 ns   keeps weak cells off long wires, whose delay grows most at the
                                  slow corner
======================  ========  ===============================================================

Power in a dark interval
------------------------

Standard-cell power in a dark interval must be at most 15% of the power in a
sustained dwell. Both figures come from the testbench's workload run, which
marks a sustained dwell and a dark interval with FIGURE lines of their start and
end times.

Release 2.0
-----------

Release 2.0 is release 1.3's function in an outline of its own size, with
spare cells for later fixes in metal. Its RTL is release 1.3's patched copy,
unchanged. Its flow is release 1.3's with the settings of ``flow/v2_config.mk``
on top, built under ``build/v2`` by ``v2.mk``, and
``signoff/godollo_bhs_v2.toml`` signs it off with goals on die area and
power and a ``[frozen]`` table that keeps release 1.3's pin edges and order.
Releases 1.1, 1.2 and 1.3 keep their settings and layouts. The flow scripts
that release 2.0 shares with them act on its settings only where the variant
sets them, and the older releases' final DEFs rebuild byte for byte.

Outline
~~~~~~~

The rule of Size and area applied to release 1.3's netlist gives the
outline:

===========================  ===============================================
Figure                       Release 2.0
===========================  ===============================================
cells, flops                 83,275 and 11,791 after synthesis
cell area at scan size       1,483,942 um2 (floorplan's count from the LEF)
SRAM area                    613,399 um2
core at 62% and 3:2          3,382,808 um2, so 398 rows of 3.78 um and 4,701
                             sites of 0.48 um: 2256.48 x 1504.44 um
starting utilization         61.78%
die                          2296.80 x 1549.80 um (3,559,581 um2), with the
                             supply ring's margins of 20.16 and 22.68 um
===========================  ===============================================

The die must stay within 3,560,000 um2 (a goal of the sign-off
configuration). A larger die would mean that the floorplan cannot hold the
netlist at 62%, which calls for a new floorplan, not a larger figure. The
spare cells are not counted in the starting utilization.

Floorplan at the smaller outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts place every macro, strip and screen from the core's
edges and the memories' sizes, found by their instance names, so release
2.0's places follow from the new outline with the rules of Floorplan:

============================  ===================================================================
Place                         Release 2.0 (release 1.1 in parentheses)
============================  ===================================================================
north edge row, R0            hop plan 0 and 1 from x = 20.16 to 1609.12 um. The row takes 1,589
                              of the 2,256 um, and the 648 um east of it hold the AXI pins and
                              the core registers' corner of the middle band (795 um).
south edge row, MX            capture 0 and 1, history 0 and 1, from x = 20.16 to 2106.40 um.
                              The 2,086 um row still fits, with 150 um left at the east end for
                              the scan pins (298 um).
south second row, MX          beam state 0 and 1 at x = 209.12 and 1296.00 um, y = 298.82 um,
                              centred, with a gap of 302.4 um (42 gcells) between them. The
                              channel below is 157.4 um, as before. Each end of the row leaves
                              169 to 176 um between the halo and the core's edge (245 to 248 um),
                              so more of the channel's wires pass the gap.
middle band                   from the beam state memories' halo at y = 437.60 um to the plan
                              memories' halo at 1388.34 um: 950.7 um high (1,049.0 um), 2.145 mm2.
                              After detailed placement it holds 1.331 mm2 of cells, a density of
                              62%. The channel holds 0.135 mm2 and the corner beside the plan
                              row 0.049 mm2.
gap strips and screens        50 um strips beside each halo in the gap, the gap between them
                              filled to 40%, and the corner of the north mouth over the east
                              memory's pin edge (100 x 86.4 um) filled to 40%, as in release 1.1
clock root                    the centre of the correlator lanes, placed at 1238.9, 1000.6 um
============================  ===================================================================

The wires of the gap carry the beam-state unit's retention loop and history
data between the channel and the middle band. They leave the gap at its north
mouth and turn east over the east memory's pin edge, where the band's cells
meet them. In the first layouts of the new outline, single gcell edges were
one track over there and in the middle band after the tree and the repairs
(R15 record). The placer therefore swells cells until the wires' demand is at
most 80% of the routing capacity (``PLACE_ROUTABILITY_TARGET``), which ends
global routing without overflow.

======================  ========  ===============================================================
Setting                 Value     Derivation
======================  ========  ===============================================================
``SETUP_MARGIN``        0.30 ns   at 62% the worst setup fell by up to 0.17 ns from the tree's
                                  estimate to detailed routing (R15 record), against 0.10 ns at
                                  54%, so the repairs after the tree aim at 0.30 ns
``HOLD_MARGIN``         0.08 ns   input ports' hold at the fast corner fell by up to 0.08 ns from
                                  the tree to detailed routing
======================  ========  ===============================================================

Detailed routing then meets setup and hold at the slow corner. A few input
ports' hold at the fast corner (``in_data`` into the front end's sample
registers, whose clock arrives about 0.2 ns after the tree's mean) is left to
the ECO stage, and the routing gate judges the database after it.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells in the base layers, so that a later logic fix
can be made in the metal and via masks alone. A fix of this block is expected
to change a decision in one unit: a condition of a state machine, an enable or
a select of a register bank, the polarity of a flag, or one more register bit
to delay or hold a control signal. Such a fix needs a few two-input gates, an
inverter, a multiplexer, an XOR and an AND-OR, and at most one register with its
enable, close to the logic that it changes, because a fix that crosses the
block in metal costs timing that the slow corner does not have to spare.

Every spare group holds these cells:

==============================  =====  =====================================================
Cell                            Count  Use in a fix
==============================  =====  =====================================================
``sg13g2_nand2_1``              2      condition terms
``sg13g2_nor2_1``               2      condition terms
``sg13g2_inv_2``                2      polarity, or a buffer of a long new wire
``sg13g2_mux2_1``               1      a select
``sg13g2_xor2_1``               1      a comparison or a polarity under control
``sg13g2_a21o_1``               1      AND-OR of a set and hold term
``sg13g2_sdfrbp_1``             1      a register bit (``register``)
``sg13g2_mux2_1``               1      the register's enable (``enable``), Q fed back
``sg13g2_tielo``                4      ties, at most 7 inputs each
==============================  =====  =====================================================

A unit gets one group for every 1,000 of its registers, rounded up, and at
least two, so that a unit can take two independent fixes. This gives 8 groups
in the correlator and 2 in each of the beam-state unit, the dwell predictor,
the front end, the peak detector, the core registers and the AXI slave: 20
groups of 15 cells, 300 cells and 4,100 um2, about 0.3% of the cell area. The
spares are not counted in the starting utilization, which is that of the
synthesized netlist.

The groups are placed after global placement and scan stitching, ahead of
detailed placement. A unit's registers are sorted along the longer side of
their bounding box and cut into as many slices of equal count as the unit has
groups, and each group is placed at the register nearest the median point of
its slice. Detailed placement then legalizes them among the design's cells, so
the groups spread over each unit's region and never form a block.

Every input of a spare is tied low by a tie cell of its own group, and every
output is left open. The spare register is therefore held in reset with its
clock low, and has a known state in every simulation. Gates and ties are marked
do-not-touch, so that no repair resizes or removes them. The register is left
free, because the tree builder stops on a do-not-touch register. A fix that
uses a spare register cuts its pins from the tie and connects:

- ``CLK`` to the nearest leaf net of the clock tree of the unit, whose buffer
  drives at most 8 sinks. A leaf that already drives 8 takes the register only
  through a spare ``sg13g2_inv_2`` pair, or after moving a sink to another leaf.
- ``RESET_B`` to the unit's synchronized reset, as every register of the unit.
- ``SCE`` to ``scan_en``, and ``SCD`` into a scan chain between two registers
  of the same clock domain, with the chain's length in the scan check raised by
  one; otherwise ``SCE`` stays tied low and the register is left off the chains.
- ``D`` to the ``enable`` multiplexer's output, whose inputs are the new data
  and the register's own ``Q``.

Instances are named ``spare_UNIT_K_CELL`` (for example
``spare_correlator_3_nand2_a``), their ties ``spare_UNIT_K_tie_N`` and the tie
nets ``spare_UNIT_K_low_N``. A net must not share a cell's name, because
sign-off's netlist reader refuses it. The integration notes list the groups by
region.

Release 2.1
-----------

Release 2.1 keeps a detection that finds the descriptor FIFO full while a
descriptor leaves in the same cycle (interface, Descriptor). It is a metal-only
ECO on release 2.0's final routed database: release 2.0's RTL, flow scripts,
settings and layout stay as they are, and the fix is made by spare cells of the
base layers and the metal and via layers above them. ``v21.mk`` applies
``eco/v21_*.patch`` to a copy of release 1.3's patched RTL, bench and model
under ``build/v21/source``. The ECO stage (``flow/v21_eco.tcl``) runs on
``build/v2/final/final.odb``, and ``signoff/godollo_bhs_v21.toml`` signs it off
with a ``[frozen]`` table against release 2.0's final DEF that keeps
``base_layers``, ``clock_tree``, ``pins``, ``outline`` and the layers TopMetal1,
TopVia1, TopMetal2 and TopVia2, and with goals on die area, power and the ECO's
own figures. Release 2.2 takes this layout's place, so the ECO's make rules
(``eco/v21_eco.mk``), its checks and its sign-off are no longer part of the
build. They run at commit a8322ff, and release 2.2 builds on the patched copy.

Logic change
~~~~~~~~~~~~

In the peak detector the push condition becomes

``push = detect_now & ((held != 4) | pop)``, with ``pop = desc_valid_q & desc_ready``.

With four held, the output register holds a descriptor and the buffer holds
three, so the write pointer equals the read pointer. A pop then loads the
output register from the buffer's head, and the push writes the new
descriptor into the same entry in the same cycle, behind the other two. The
count stays at three and the order is kept. ``FIFO_OVERFLOW`` is
``detect_now & ~push``, so it is raised only for a detection that is dropped.
A direct load into the output register needs an empty buffer, which is never
the case with four held, so the output register's load is unchanged.

Release 2.0's netlist computes ``held != 4`` once, as the NAND of
``buffer_count_q[1]`` with the NAND of ``desc_valid_q`` and
``buffer_count_q[0]`` (net ``_001519_``). The net has two kinds of loads. The
push gate ahead of the buffer's write enables, pointer and count, and the
``FIFO_OVERFLOW`` event term of ``IRQ_STATUS`` use it as the push condition.
``FIFO_LEVEL``'s read path in the status register uses it as a bit of ``held``,
which must not change. The fix therefore builds

``fifo_room = (held != 4) | (desc_valid_q & desc_ready)``

and moves only the two push loads onto it.

Spares and wiring
~~~~~~~~~~~~~~~~~

The peak detector's first spare group lies 50 um south-west of the push gate.
Its AND-OR gate (``sg13g2_a21o_1``) gives ``fifo_room`` in one stage, with
``desc_valid_q`` and the input buffer of ``desc_ready`` on its AND inputs and
``held != 4`` on its OR input. The ``FIFO_OVERFLOW`` event's gate sits beside
``IRQ_STATUS`` in the core registers' region, 600 um to the west. Driven by the
AND-OR gate, that wire put 0.11 pF on the push path and left 0.147 ns of setup
from ``desc_ready``. The group's two ``sg13g2_inv_2`` now drive it as a buffer,
so the AND-OR gate sees only the short wires to the push gate and the first
inverter. ``eco/v21_wiring.tcl`` lists every connection with the net that
each pin leaves, and the stage refuses a start in which a pin is on another
net or a spare is no longer on its tie.

=====================================  ===================================================
Pin                                    Net
=====================================  ===================================================
``spare_peak_detector_0_ao21`` A1      ``desc_valid_q`` (``net11988``)
``spare_peak_detector_0_ao21`` A2      ``desc_ready`` after its input buffer (``net11791``)
``spare_peak_detector_0_ao21`` B1      ``held != 4`` (``_001519_``)
``spare_peak_detector_0_ao21`` X       ``u_peak_detector.fifo_room``
push gate ``_096370_`` B_N             ``u_peak_detector.fifo_room``, from ``_001519_``
``spare_peak_detector_0_inv_a``        ``fifo_room`` to ``u_peak_detector.fifo_room_n``
``spare_peak_detector_0_inv_b``        ``fifo_room_n`` to ``u_peak_detector.fifo_room_event``
event gate ``_096514_`` A1             ``u_peak_detector.fifo_room_event``, from the
                                       buffered ``held != 4`` (``net15894``)
=====================================  ===================================================

The stage changes only these connections, adds, removes, resizes and moves no
cell, and leaves fill in place. The wires of every net whose pins change are
destroyed and routed again by incremental global routing and detailed
routing, and the stage stops on a router violation or an antenna violation,
since a metal-only fix can add no diode. The nets routed again are the fix's
cones and the cut ties:

==========================================  ===================================================
Nets                                        Why
==========================================  ===================================================
3 new                                       ``fifo_room``, ``fifo_room_n``, ``fifo_room_event``
``net11988``, ``net11791``, ``_001519_``    each gains an input of the AND-OR gate
``_001519_``, ``net15894``                  each leaves a push load to the new nets
2 ties                                      ``spare_peak_detector_0_low_2`` (the AND-OR gate's
                                            three inputs) and ``_low_1`` (the inverters')
==========================================  ===================================================

That is 9 nets (``_001519_`` counted once), the sign-off goal's bound on
``nets_rerouted``. The goals on cells added, removed, resized and moved are 0.

Each rerouted net is routed whole, so its old and new wires differ on every
layer that either uses: Metal1 to Metal5 and Via1 to Via4. The fix therefore
needs new masks for those nine layers, and keeps the base layers, TopMetal1,
TopMetal2, TopVia1 and TopVia2 (``make v21-def-changes`` compares the final DEF
with release 2.0's). Keeping Metal5 and Via4 was tried: the detailed router
with Metal4 as its top layer ripped up every net that uses Metal5 (11,777
violations in its first pass), and guides held to Metal4 by the global
router's layer range and capacity still left the router's Metal5 detours on
six of the nine nets (R18 record).

Timing
~~~~~~

``desc_ready`` arrives with 2.5 ns of its 6.25 ns left (input budget), and
the fix puts the AND-OR gate into its paths to the buffer's write pointer and
enables and to the count. A metal-only fix cannot upsize or buffer the cells
on that path, so the choice of spares and the wiring set the slack. The
figures come from ``make v21-fix-timing``, the router's timer on the
parasitics of each release's whole sign-off run (R16 and R18), one corner a
session:

===================================================  ===========  ==========
Figure                                               Release 2.0  Release 2.1
===================================================  ===========  ==========
setup from ``desc_ready``, slow corner               +0.743 ns    +0.577 ns
hold from ``desc_ready``, fast corner                +0.223 ns    +0.274 ns
hold through the fix's pins, fast corner             +0.424 ns    +0.395 ns
worst setup, slow corner (sign-off)                  +0.254 ns    +0.254 ns
worst hold, fast corner (sign-off)                   +0.112 ns    +0.112 ns
===================================================  ===========  ==========

The worst path from ``desc_ready`` after the fix ends at
``buffer_write_q[0]`` through the AND-OR gate, the push gate and the pointer's
next-state logic. Before, it ran through the output register's free term into
``desc_data_q``. The flow's own extraction in the ECO stage gives +0.811 and
+0.640 ns for the first row.

Release 2.2
-----------

Release 2.2 mends four faults of release 2.1's RTL and times the core reset's
assertion, which no earlier run did. It is a new layout from synthesis of
release 2.1's RTL with ``eco/v22_rtl.patch``, in release 2.0's outline and with
its pin shapes, which release 2.1 kept, so that it takes release 2.1's place in
the chip. ``v22.mk`` applies ``eco/v22_*.patch`` (RTL, bench and model) to
release 2.1's patched copy under ``build/v22/source`` and runs release 2.0's
flow with ``flow/v22_config.mk`` over it. ``signoff/godollo_bhs_v22.toml``
signs it off with a ``[frozen]`` table that keeps the pins and the outline of
release 2.0's final DEF, and with release 2.0's goals on die area and power.

Logic changes
~~~~~~~~~~~~~

===============================  ======================================================  =========
Rule                             Change                                                  Registers
===============================  ======================================================  =========
repeated swap requests merge     ``swap_asked = swap_unbound_q | (swap_request &         0
                                 ~swap_pending_q)``: a request while ``SWAP`` reads 1
                                 adds nothing, also while the swap is bound to a
                                 fetched entry 0
a capture read ends in a bound   a count of the cycles in which the writer writes the    7
                                 read's half; in the 64th the read ends without a
                                 macro access, and ``state_error`` answers it
                                 ``SLVERR`` with data 0
a plan access ends in a bound    a count of the cycles in a row in which a fetch         4
                                 starting on the access's bank refused it; at four the
                                 access takes the bank, and the fetch starting then
                                 reads its macro one cycle later (``fetch_late_q``)
an AXI reset tears no request    ``request_seen_q``: the core takes a request on the     2
                                 third core edge in a row that sees it
===============================  ======================================================  =========

The request registers of the AXI side take the accept term, which the ready
signals (cleared asynchronously by ``s_axi_aresetn``) and the master's valid
signals form. A reset that falls just before an accepting edge can therefore
leave each of them with the old or the new access. The core sees the request
at the next core edge at the earliest, while its view of the AXI reset is two
flops on ``core_clk``, whose first may go metastable at the accepting edge and
resolve to running. The second flop then falls one edge later, so the core
must not act before the third edge that sees the request. This adds one AXI
cycle to every access. No other register that the other domain reads takes an
asynchronously asserted reset into its input: the core's answer registers and
``core_irq`` are cleared on clock edges, and ``rst_n`` asserts through its
synchronizer.

A plan access meets a fetch start in four consecutive cycles only when ticks
act in consecutive cycles, since every fetch start after the first of a run
needs a tick acting in its cycle and the flywheel cannot act in the cycle after
a tick with ``SF_LENGTH`` 0 or at least 2. In every other case the count stays
below four and the predictor's timing is release 2.1's, cycle for cycle.

Synthesis gives 83,513 cells and 11,804 registers, 76 cells and 13 registers
more than release 2.1.

Core reset assertion
~~~~~~~~~~~~~~~~~~~~

The core reset leaves ``u_core_reset_sync`` at one register,
``domain_rst_n_q``, and clears 11,648 registers through their ``RESET_B``
pins. Registers that it clears drive every memory input, the enables of the
clock gates and the outputs, so its assertion is an event of ``core_clk`` like
any other. A change that it causes at those pins must arrive within the cycle,
or a memory write, a clock gate or an output could take a value between two
states. The timer leaves the arcs through clear and preset pins out unless it
is asked, and sign-off's timer does not ask, so its checks time the reset's
recovery and removal at the clear pins and nothing beyond them.

``make reset-timing`` times these paths from the register's clock pin through
any clear pin into every memory input but the clock, every clock gate input
but the clock and every output: setup at the slow corner and hold at the fast
corner, each in a session of its own, in ``func`` mode with the constraints'
uncertainty and derates. It reads the final layout's extracted wires with the
corner's factor, or a sign-off run's own (``RESET_TIMING_SIGNOFF``). It fails
on a negative slack, on a group without a path and on a group none of whose
paths passes a clear pin, as the same layout timed without the arcs does.

On release 2.1's layout the reset reached the far registers up to 4.5 ns
after its register's clock, through a tree that the repairs had built for
recovery alone. Release 2.2's flow turns the arcs on in the repairs and the
stage reports for paths from the register named by ``RESET_ARCS``
(``flow/reset_arcs.tcl``). Paths through a clear pin that start elsewhere (the
AXI reset asserts asynchronously) or that end at a flip-flop's data pin stay
untimed, as without the arcs, and the reset's recovery and removal checks stay
in the repairs. The register is clocked from the dwell enable register's early
branch and placed beside the earliest root clock gate (``flow/cts.tcl``), so
the assertion leaves about 1.3 ns before the registers' mean clock arrival,
and its clock pin hangs no long wire on the tree's common branch.

=============================  ===============  ===============  ===============
Worst slack of the assertion   Release 2.1      Release 2.2      Release 2.2
                               (flow wires)     (flow wires)     (R20's wires)
=============================  ===============  ===============  ===============
setup, memory inputs           -2.098 ns        +0.389 ns        +0.434 ns
setup, clock gate enables      -3.685 ns        +0.281 ns        +0.324 ns
setup, outputs                 -3.307 ns        +0.311 ns        +0.304 ns
hold, memory inputs            +1.047 ns        +0.644 ns        +0.639 ns
hold, clock gate enables       +1.120 ns        +0.682 ns        +0.682 ns
hold, outputs                  +1.108 ns        +0.710 ns        +0.711 ns
=============================  ===============  ===============  ===============

A path through a clear pin into another flip-flop's data pin is not timed.
Every flip-flop of the core but those of the reset sequence is cleared by the
same reset, but whether its own clear arrives before the edge that could
capture the changed data is not checked.

Power
~~~~~

The repairs at placement time the reset's paths while the reset register
still has the registers' ideal clock, so they see them about 1.3 ns later
than the tree will give, and upsize and buffer the logic behind the cleared
registers. After the tree's repairs, release 2.2's flow therefore gives the
slack above the setup margin back for power on all paths (``POWER_RECOVERY``
100), and repairs hold again. Release 2.2 takes 169.39 mW against release
2.0's goal of 170.0 mW (R20), with a worst setup slack of +0.214 ns and
global route without overflow.
