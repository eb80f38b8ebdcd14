================================================
R17: release 2.0's views and clean sign-off runs
================================================

R17 rebuilt release 2.0 in clean clones, wrote its hand-off views from R16's
passing run, and ran ``make signoff`` with the release bars.

Views
=====

In a clean clone of commit bf8dc24, which holds R16's record, ``make
v2-final`` rebuilt release 2.0 from synthesis with a final DEF byte-equal to
R16's (sha256 81b9205a). R16's sign-off folder was copied beside it, and
``make v2-handoff RUN=R16`` wrote and checked the views::

    handoff_manifest: 13 files, commit bf8dc246b4e4, run R16, sign-off verdict PASS
    handoff_lef: 15 passed, 0 failed
    handoff_ports: 8 passed, 0 failed
    handoff_budgets: 23 passed, 0 failed
    handoff: views in build/v2/handoff, every check passed

The views include ``godollo_bhs_spares.tsv``, the 300 spare cells with their
cells, units and places. The smallest margin of a port budget is +0.190 ns,
the hold of ``s_axi_rready`` at the fast corner. A first attempt in a clone
of beb8d63 stopped in the hand-off LEF: the abstract gives ``scan_en``'s gate
area on Metal4 and Metal5, and the writer added the two figures (1.4274 um2)
where the larger one (1.0764 um2, the net's) is the pin's whole area. The
writer was corrected in bf8dc24.

make signoff
============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit
6e78d4e beside the locked limits, with an empty build folder. Release 1.1's
quarter ended as before: final DEF byte-equal to R09's (sha256 3970941e),
SIGNOFF PASS with the release bars (30 checks, lock and record among them),
every own check passed, and the idle ratio by sign-off's figures 6.01%. The
run was then stopped ahead of release 1.2's quarter, so that release 2.0's
could run first in the time left, and the clone was brought to commit
bf8dc24 (documents, the power table's spare option, the hand-off LEF writer
and ``v2-own-checks``; no input of a layout changed).

``make v2-signoff SIGNOFF_FLAGS=--release`` then rebuilt release 2.0 in the
clone, with a final DEF byte-equal to R16's (81b9205a), and ran its whole
sign-off with the release bars. It ended in SIGNOFF FAIL with 30 checks
passed, the lock and the record (23 of 23 figures within 2% of R16's) among
them, and one failed::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/lp/final/godollo_bhs.def

Release 1.3's final layout, which the frozen table compares with, had not been
built, because the stopped ``make signoff`` had not reached release 1.3's
quarter and ``v2-signoff-run`` did not ask for it. It now depends on
``lp-final`` (commit 5ae14b3). In the clone, brought to that commit, ``make
lp-final`` rebuilt release 1.3 and ``make v2-signoff-run
SIGNOFF_FLAGS=--release`` ran again, with ``make v2-own-checks`` beside it:

::

    PASS  frozen       1 of 1 items passed, 814 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS godollo_bhs_v2: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3's rebuilt final DEF is byte-equal to R14's (sha256 0e449cab).
Every own check of ``make v2-own-checks`` passed in the clone as in R16
(equivalence proved in 331 s). The dark-interval power run was not repeated
in the clone; R16's ratio stands.

Not run in this session: release 1.2's and release 1.3's quarters of ``make
signoff`` after these changes (release 1.3's final DEF was rebuilt byte for
byte, release 1.2's ECO stage was not run), and one uninterrupted ``make
signoff`` of all four releases from one clean checkout.
