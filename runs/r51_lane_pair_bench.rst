.. ==========================================================================
.. r51_lane_pair_bench.rst : runs 51 and 52, lane pair bench at the top
.. ==========================================================================

==========================================
Runs 51 and 52: Lane Pair Bench at the Top
==========================================

1. Cause
========

The top met its mutant bar of 26 of 30 over all modules by one mutant, and
only when the sign-off's proof that mutant 13 changes no output finished
within the sign-off's own limit. The CI run of commit f6723dc did not
finish it, caught 25 of 30 and failed the top's function step. The
survivors that change an output (lane 1's history read bit 0, lane 2's
gain line without reset, bit 0 of lane 1's tuning word) each sit in one
lane instance or one context, and the bench as released compares
CORR_PEAK and LANE_GAIN by range, so none of its cases shows them.

2. Fix
======

The lane pair bench (doc/verification.rst, section 3.12) feeds one
channelizer context to two lanes through the crossbar and requires the two
lanes' records to be equal word for word. It joined the top's sign-off as
an extra bench at commit 17abc55. Run 51 is ``make
signoff-function-top SIGNOFF_JOBS=8`` on the files of that commit, with
nothing else running on the machine. The mutant items read as follows.

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 2 set aside)
   control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   0,all,caught,"bbrx_lane_pairs_tb.case=edr_pairs,seed=1","rtl/bbrx_sample_history.sv:56: u_lane1.u_back.u_history.read_i[0] stuck at 0 ..."

The figures before and after are given in the following table.

============================== ======================== ========================
Figure                         CI run of f6723dc        Run 51
============================== ======================== ========================
Mutants over all modules       25 of 30 (13 unproved)   27 of 30 (13 proved)
Mutants without mutant 13      25 of 30                 26 of 30
Mutants in control logic       19 of 20                 19 of 20
Survivors over all modules     0, 13, 28, 32, 34        28, 32, 34
Lines, branches (top)          98.6%, 94.8%             98.6%, 94.8%
Mutant check time              1,356 s (6 jobs, CI)     998 s (8 jobs, alone)
============================== ======================== ========================

The draw is that of the runs before, since it follows the RTL's text. The
sign-off's note gives 86.7% by the bench as released alone, which is what
binds at a release, so the release bars of the top still rest on the proof
of mutant 13. Mutant 32 survived, as the narrow margin of ``make
lane-pairs`` allowed. The excerpt is ``excerpts/run51_top_function.txt``.

3. Sign-off with the Bench
==========================

Run 52 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 4c17aad, whose files differ from 17abc55 only in
documents and run records. It built DEF files equal to those of runs 47
and 48 at both levels, gave SIGNOFF PASS on ``bbrx_lane`` (29 checks) and on
``bbrx_top`` (30 checks), left ``runs/signoff.csv`` unchanged, and the
project's checks of the same layouts passed. The top's mutant check caught
27 of 30 over all modules and 19 of 20 in control logic, as in run 51. The
excerpt is ``excerpts/run52_signoff.txt``.

4. Not Checked
==============

Run 51 ran the function checks alone, with no layout and no release bars.
The release bars were not run again at commit 17abc55 or later. Their
inputs differ from run 48's only in the top's extra bench, which does not
count at a release. The lane's sign-off does not take the lane pair bench,
since the lane has no crossbar.
