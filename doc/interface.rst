=======================
Godollo-BHS interface
=======================

This document gives what is seen at the ports and registers of ``godollo_bhs``,
fully enough to verify the block from it. The function and arithmetic behind
it are in the specification.

Ports
=====

=====================  ======  =====  ==========  ============================================
Port                   Dir     Bits   Clock       Function
=====================  ======  =====  ==========  ============================================
``clk``                in      1                  core clock, 160 MHz
``rst_n``              in      1                  core reset, active low
``in_valid``           in      1      core_clk    ``in_data`` holds two samples
``in_data``            in      40     core_clk    two complex samples, see `Sample formats`_
``sf_tick``            in      1      core_clk    superframe tick from the timing unit
``out_valid``          out     1      core_clk    ``out_data`` holds two corrected samples
``out_data``           out     48     core_clk    two corrected samples
``out_sof``            out     1      core_clk    the sample pair is the first after a header
``out_beam``           out     8      core_clk    beam of the dwell that the samples belong to
``desc_valid``         out     1      core_clk    a descriptor is offered
``desc_data``          out     64     core_clk    burst descriptor
``desc_ready``         in      1      core_clk    the demodulator takes the descriptor
``s_axi_aclk``         in      1                  AXI clock, 80 MHz, divided from ``clk``
``s_axi_aresetn``      in      1                  AXI reset, active low
``s_axi_aw*``          in/out         axi_clk     write address: ``awvalid``, ``awready``,
                                                  ``awaddr[15:0]``, ``awprot[2:0]``
``s_axi_w*``           in/out         axi_clk     write data: ``wvalid``, ``wready``,
                                                  ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``           in/out         axi_clk     write response: ``bvalid``, ``bready``,
                                                  ``bresp[1:0]``
``s_axi_ar*``          in/out         axi_clk     read address: ``arvalid``, ``arready``,
                                                  ``araddr[15:0]``, ``arprot[2:0]``
``s_axi_r*``           in/out         axi_clk     read data: ``rvalid``, ``rready``,
                                                  ``rdata[31:0]``, ``rresp[1:0]``
``irq``                out     1      axi_clk     interrupt, active high, level
``scan_mode``          in      1                  test mode
``scan_en``            in      1                  scan shift enable
``scan_in``            in      16                 scan chain inputs
``scan_out``           out     16                 scan chain outputs
=====================  ======  =====  ==========  ============================================

In functional operation ``scan_mode`` and ``scan_en`` are held low. ``awprot`` and
``arprot`` are ignored.

Sample formats
--------------

==========  ===============  ============================================
Port        Bits             Field
==========  ===============  ============================================
in_data     9:0, 19:10       sample 0 (phase 0) I and Q, 10-bit signed
in_data     29:20, 39:30     sample 1 (phase 1) I and Q, 10-bit signed
out_data    11:0, 23:12      sample 0 I and Q, 12-bit signed
out_data    35:24, 47:36     sample 1 I and Q, 12-bit signed
==========  ===============  ============================================

Sample stream
=============

``out_data`` follows ``in_data`` by exactly 6 ``clk`` cycles. The pair that
enters in cycle c leaves in cycle c + 6 with ``out_valid`` high when cycle c is
an open cycle of a dwell and ``in_valid`` was high, and ``out_beam`` then gives the
dwell's beam. In every other cycle ``out_valid``, ``out_data``, ``out_sof`` and
``out_beam`` are zero. There is no backpressure. ``out_sof`` is high with the
pair that entered in cycle t + 1 when a detection's last header sample entered
in cycle t and cycle t + 1 is open in the same dwell, so ``out_sof`` and the
detection's descriptor are produced in the same cycle, t + 7.

Descriptor
==========

A descriptor is offered with ``desc_valid`` and taken in a cycle in which
``desc_valid`` and ``desc_ready`` are both high. ``desc_data`` holds while
``desc_valid`` is high and ``desc_ready`` low. Descriptors leave in the order of
their detections, each exactly once. A FIFO holds up to four, including the one
offered. From release 2.1, a detection that finds four held is kept when one of
them is taken in the same cycle, and is dropped and flagged as
``FIFO_OVERFLOW`` only when none is taken. In releases 1.1 to 2.0 it is dropped
and flagged even when one of them is taken in that cycle. With the FIFO empty,
``desc_valid`` rises in cycle t + 7.

========  =========  ==============================================================
Bits      Field      Meaning
========  =========  ==============================================================
7:0       beam       beam of the dwell
8         phase      sample phase of the peak
9         captured   1 if the header was captured and a retention pass runs
10        half       capture half that holds the header (valid when captured)
11        zero
26:12     metric     m[t], unsigned
31:27     zero
51:32     cycle      dwell cycle of the last header sample, counted from 0 at the
                     hop event
63:52     sequence   detection count, 0 after reset, one more for every
                     detection, dropped ones too
========  =========  ==============================================================

AXI4-Lite
=========

The slave has 16-bit byte addresses and 32-bit data, and handles one access at
a time. A write is accepted when address and data are both valid, with
``awready`` and ``wready`` high together. A write and a read presented in the
same cycle are taken write first. Every accepted access gets exactly one
response. Every write is of a whole word. A write whose ``wstrb`` is not
4'b1111, 4'b0000 included, is refused: it is answered with ``SLVERR``, no
request reaches the core, and no register, staging word, memory, counter or
interrupt changes. Release 1.1 ignored ``wstrb`` and wrote the whole word
whatever the strobes. A response is ``OKAY`` (0) or ``SLVERR`` (2). Reads of
unmapped addresses return 0 with ``SLVERR``, writes to them or to read-only
registers are discarded with ``SLVERR``. Accesses travel to the core domain and
wait there for their memory, so response times vary. After either reset the
ready signals stay low until both domains are out of reset.

Registers
---------

Every register is in the core domain and is reset by ``rst_n``. Only a write
with all four strobes set reaches a register, a staging word or a memory
window. A byte or halfword store (a partial ``wstrb``, often with the byte
copied onto every lane) is refused with ``SLVERR``, so software writes these
registers with word stores only.

=========  ====================  ======  ===========  ==========================================
Address    Name                  Access  Reset        Fields
=========  ====================  ======  ===========  ==========================================
0x0000     ID                    RO      0x42485301   block identifier and version
0x0004     CTRL                  RW      0            0: ENABLE. 1: SWAP, write 1 to request a
                                                      bank swap, reads 1 while pending. A
                                                      request while it reads 1 merges with
                                                      the pending swap.
                                                      8: ACTIVE_BANK (RO)
0x0008     STATUS                RO      0            0: window open. 1: dwell enable.
                                                      2: retention pass running.
                                                      5:3: descriptors held at the start
                                                      of the cycle, one taken in that
                                                      cycle included
0x000C     IRQ_STATUS            W1C     0            see `Interrupts`_
0x0010     IRQ_ENABLE            RW      0            same bits
0x0014     GUARD                 RW      64           15:0: guard G in cycles
0x0018     SF_LENGTH             RW      0            23:0: superframe length, 0 for none
0x001C     LOOP_CONFIG           RW      0x19222      3:0 carrier shift, 7:4 timing shift,
                                                      11:8 gain shift, 15:12 TS,
                                                      16 LOOP_ENABLE
0x0020     BEAM_MASK             RW      0x1F         fields a beam commit writes: 0 code,
                                                      1 carrier, 2 timing, 3 gain,
                                                      4 threshold and reserved
0x0024     DETECTION_COUNT       RO      0            15:0, detections, dropped ones too, wraps
0x0028     DROP_COUNT            RO      0            15:0, write-backs dropped, wraps
0x002C     PLAN_ERROR_COUNT      RO      0            15:0, entries skipped, wraps
0x0030     CAPTURE_MISS_COUNT    RO      0            15:0, wraps
0x0040     STAGING0 .. 3         RW      0            the 128-bit staging register, word n at
 .. 0x4C                                              0x0040 + 4n, bits 32n+31 .. 32n
=========  ====================  ======  ===========  ==========================================

Memory windows
--------------

===============  ======  ===================================================================
Addresses        Access  Contents
===============  ======  ===================================================================
0x1000-0x1FFF    RW      beam record b, word w (bits 32w+31 .. 32w) at 0x1000 + 16b + 4w
0x2000-0x27FF    RW      history record b, word w at 0x2000 + 8b + 4w
0x4000-0x47FF    RW      hop plan bank 0, entry e, word w at 0x4000 + 8e + 4w
0x4800-0x4FFF    RW      hop plan bank 1, the same
0x6000-0x67FF    RO      capture half 0, address a: word 0 is bits 31:0, word 1 bits 47:32,
                         at 0x6000 + 8a + 4w, the samples as in ``out_data``
0x6800-0x6FFF    RO      capture half 1, the same
===============  ======  ===================================================================

A read returns the word from the memory. A write to any word but the last of a
record goes into the staging register at the same word. A write to the last
word (word 3 of a beam record, word 1 of a history record or plan entry) stores
that word in the staging register too, and then commits the whole record in one
write to both macros. A beam commit writes only the fields selected by
``BEAM_MASK``. A history or plan commit writes the whole record. A plan commit to
the active bank is discarded with ``SLVERR``. Its word is still stored in the
staging register.

Hop plan entry
--------------

=======  ========  ===================================================
Bits     Field     Meaning
=======  ========  ===================================================
23:0     start     predicted illumination, cycles after the tick
43:24    length    illumination length in cycles, at least 96
51:44    beam      beam index
62:52    zero
63       last      last entry of the superframe
=======  ========  ===================================================

Interrupts
----------

``irq`` is high while any bit of IRQ_STATUS is set whose IRQ_ENABLE bit is set.
It follows the core's state within a few ``axi_clk`` cycles, also while the bus
is idle. A detection sets DETECTION and FIFO_OVERFLOW with its descriptor
(cycle t + 7) and CAPTURE_MISSED one cycle later. An event in the cycle of a
clear leaves its bit set.

=====  ====================  =================================================
Bit    Name                  Set when
=====  ====================  =================================================
0      DETECTION             a detection is made, a dropped one too
1      SUPERFRAME            a tick (real or flywheel) is taken
2      PLAN_ERROR            an entry is skipped
3      TICK_MISSING          a flywheel tick is taken
4      TICK_EARLY            a tick arrives before the count reaches SF_LENGTH
5      WRITEBACK_DROPPED     a software commit wins over a write-back
6      CAPTURE_MISSED        a detection's header could not be captured
7      FIFO_OVERFLOW         a detection was dropped, since the descriptor FIFO was full
8      SWAP_DONE             a bank swap took effect
=====  ====================  =================================================

Where requests meet
===================

===============================  =================================================================
Place                            Outcome
===============================  =================================================================
beam state and history macros    A retention pass's read and write go first, then the prefetch,
                                 then software. A software access waits.
software commit and retention    A commit that writes carrier, timing or gain after the pass has
write-back of one beam           read the record, and before its write, wins, and the write-back
                                 (beam record and history) is dropped and counted. A commit
                                 before the pass's read is the pass's starting value. A commit
                                 after the write replaces it. A commit of other fields never
                                 drops a write-back.
software commit and prefetch     Whether a dwell sees a commit to its beam made between its
of one beam                      prefetch and its hop event is free. A commit before the prefetch
                                 is seen, and one after the hop event is not.
staging register                 The staging register is shared by all windows. Software must
                                 write a record's words without a commit of another record in
                                 between. Words of one record can be written in any order, the
                                 last word's write commits.
hop plan banks at a swap         The predictor reads only the active bank. A swap takes effect at
                                 a tick, as the specification says. A write to the bank that is
                                 to become active, after entry 0 of the next superframe has been
                                 fetched from it, may or may not be seen by that superframe.
header capture halves            The writer writes its current half in every open cycle. A
                                 software read of that half waits for a cycle in which the writer
                                 does not write it, through at most 64 cycles in which it does.
                                 A read that meets the writer in 64 cycles is answered ``SLVERR``
                                 with data 0. The frozen half can be read at once.
hop plan macros                  The predictor's fetch goes first, then software. An access that a
                                 fetch starting on its bank has refused in four cycles in a row
                                 takes the bank in the fifth, and a fetch starting on that bank in
                                 that cycle reads its entry one cycle later. Fetches start on one
                                 bank in four cycles in a row only when ticks act in consecutive
                                 cycles (``SF_LENGTH`` 1, or ``sf_tick`` high in two).
descriptor FIFO                  Descriptors leave in detection order. A push and a pop in the
                                 same cycle both take place. A detection finding four held is
                                 kept if one is taken in that cycle (release 2.1), and dropped
                                 otherwise. Releases 1.1 to 2.0 drop it in either case.
partial write strobes            A write with ``wstrb`` other than 4'b1111 is answered with
                                 ``SLVERR`` from the AXI side, without a request to the core.
                                 It changes nothing, also when it addresses the last word of a
                                 record or of a plan entry, so it never commits. The next access
                                 is taken as after any other response.
transfers between the clocks     One access at a time, a request toggle held until the
                                 acknowledge returns. The core takes a request on the third core
                                 edge in a row that sees it. A write and a read in the same
                                 cycle: the write first.
resets                           See the specification's section on resets. Each accepted access
                                 is answered once, a core reset answers with SLVERR.
===============================  =================================================================

Reset lengths
=============

Each reset must be held low for at least 16 ``clk`` cycles, with both clocks
running. The core's registers are reset from the 13th cycle after ``rst_n``
falls, and the AXI port is closed before then. After ``s_axi_aresetn`` rises,
with the core running, the slave accepts no access at the first five rising
edges of ``s_axi_aclk``, because the release passes its own reset synchronizer
and then the synchronizer that shows it the core's state. The first access may be presented in the first ``s_axi_aclk`` cycle after
both resets have ended, and it is held until ``awready`` or ``arready`` rises.
