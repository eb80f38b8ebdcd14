===============================================
R19: make signoff of five releases, clean clone
===============================================

R19 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of commit
041d813 (which holds R18's record) beside the locked limits, with the whole
runs in the order 1.1, 2.1, 1.2, 1.3, 2.0 and the side steps in the same
order (``SIGNOFF_RUN_ORDER``, ``SIDE_STEPS``), so that release 2.1's
``--release`` run came second. The schedule ran three make jobs: the whole
runs one at a time under the lock with 8 threads, one side step at a time
beside them (layouts, own checks, and dark-interval runs with 4 threads), and
each idle ratio after its two runs.

The rebuilt final DEFs are byte for byte R09's, R11's, R14's, R16's and R18's
(sha256 3970941e, 0a7b20ce, 0e449cab, 81b9205a and dbfd088f).

Every step passed, and ``make signoff`` took 184.4 minutes from the clean
checkout. The whole runs took 30.8 to 44.0 minutes each, and the five of them
with release 1.1's layout ahead of the first make the critical path. The side
lane ended well before the last whole run. The machine's memory in use
peaked at 27.3 GB (sampled every 15 s), with a whole run and a side step side by side.

==========  ========  ========  =======  ======
Step        Start     End       Minutes  Result
==========  ========  ========  =======  ======
signoff     20:32:33  23:36:56  184.4    passed
layout-1.1  20:32:34  20:35:54  3.3      passed
layout-1.3  20:32:34  20:37:03  4.5      passed
run-1.1     20:35:54  21:19:53  44.0     passed
layout-2.0  20:37:03  20:42:43  5.7      passed
layout-2.1  20:42:43  20:44:42  2.0      passed
layout-1.2  20:44:42  20:46:50  2.1      passed
own-1.1     20:46:50  21:08:07  21.3     passed
dark-1.1    21:08:07  21:18:59  10.9     passed
own-2.1     21:18:59  21:33:33  14.6     passed
idle-1.1    21:19:53  21:19:55  0.0      passed
run-2.1     21:19:53  21:56:29  36.6     passed
dark-2.1    21:33:33  21:41:43  8.2      passed
own-1.2     21:41:43  22:02:25  20.7     passed
idle-2.1    21:56:29  21:56:32  0.1      passed
run-1.2     21:56:29  22:34:05  37.6     passed
dark-1.2    22:02:25  22:11:06  8.7      passed
own-1.3     22:11:06  22:23:13  12.1     passed
dark-1.3    22:23:13  22:30:53  7.7      passed
own-2.0     22:30:53  22:45:50  14.9     passed
idle-1.2    22:34:05  22:34:07  0.0      passed
run-1.3     22:34:05  23:06:05  32.0     passed
dark-2.0    22:45:50  22:52:48  7.0      passed
idle-1.3    23:06:05  23:06:07  0.0      passed
run-2.0     23:06:05  23:36:53  30.8     passed
idle-2.0    23:36:53  23:36:56  0.1      passed
==========  ========  ========  =======  ======

Each whole run ended in SIGNOFF PASS with the release bars, the lock and the
record among its checks: release 1.1 30 checks, 1.2, 1.3, 2.0 and 2.1 31
each (record 23 of 23 in release 2.1's), frozen and goals in 1.2 to 2.1. Every
own check passed, and the idle ratios by sign-off's figures were release
1.1's and 1.2's 6.01%, 1.3's 8.42%, 2.0's and 2.1's 7.89%.
