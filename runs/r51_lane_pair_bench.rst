.. ==========================================================================
.. r51_lane_pair_bench.rst : runs 51 to 55, lane pair bench at the top
.. ==========================================================================

==========================================
Runs 51 to 55: Lane Pair Bench at the Top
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

4. Release Bars
===============

Run 53 is ``make -k release SIGNOFF_JOBS=8`` at commit 1d1d624 on the
layouts of run 52, with nothing else running on the machine. The lane
failed on its mutant check alone, and make stopped there, so the top was
then run alone with ``--release -j 8``. The figures are given in the
following table.

============================== ======================== ========================
Figure                         Runs 48 and 49           Run 53
============================== ======================== ========================
Lane verdict                   FAIL, 29 checks pass     FAIL, 29 checks pass
Lane mutants, all modules      25 of 30                 25 of 30
Lane survivors, all modules    2, 6, 9, 14, 29          2, 6, 9, 14, 29
Top verdict (alone)            FAIL, 30 checks pass     FAIL, 30 checks pass
Top failed check               levels                   levels
Top mutants, all modules       26 of 30 (13 proved)     26 of 30 (13 proved)
Top mutant check time          --                       1,788 s
============================== ======================== ========================

The lane's bench counts only at the sign-off, so mutant 14 survived here
as in run 48. The top's survivors were 0, 28, 32 and 34, since the lane
pair bench does not count at a release either, and its bar held because
the proof of mutant 13 finished. The top's ``levels`` check failed on the
lane's report alone:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
   fail bbrx_lane: /var/cache/bbrx/rel16.build/signoff/bbrx_lane/report.json says FAIL

Both misses are listed in ``tb/pending`` under the project's own keys
``release-bbrx_lane`` and ``release-bbrx_top``, which the sign-off does not
judge. A row under ``bbrx_lane:mutants`` would fail the normal sign-off,
which passes that check at 26 of 30 and fails every row under which
nothing fails. The excerpt is ``excerpts/run53_release.txt``.

5. Clean Build at Commit a529d29
================================

Run 54 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit a529d29 with ``build/`` empty, which adds the
project's rows to ``tb/pending``. It built ECO DEF files with the MD5 sums
of run 52's at both levels, gave SIGNOFF PASS on ``bbrx_lane`` (29 checks)
and on ``bbrx_top`` (30 checks) with the figures and mutant scores of run
52, left ``runs/signoff.csv`` unchanged, and the project's checks passed.
Run 55 is ``make release SIGNOFF_JOBS=8`` on those layouts, followed by the
top alone with ``--release -j 8`` once make had stopped at the lane.

============================== ======================== ========================
Figure                         Run 53                   Run 55
============================== ======================== ========================
Lane verdict                   FAIL, mutants 25 of 30   FAIL, mutants 25 of 30
Top verdict (alone)            FAIL, levels             FAIL, mutants and levels
Top mutants, all modules       26 of 30 (13 proved)     25 of 30 (13 a survivor)
Top mutant check time          1,788 s                  1,998 s
============================== ======================== ========================

In run 55 the proof that mutant 13 changes no output did not finish within
the sign-off's limit of 20 s of CPU time, although nothing else ran on the
machine, so the top's release bars caught 25 of 30:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   note: survivor 13 (all): rtl/bbrx_record_output.sv:265: bit 0 of the value after 'state <= IDLE;' stuck at 0 ...

The excerpts are ``excerpts/run54_signoff.txt`` and
``excerpts/run55_release.txt``.

6. Not Checked
==============

Run 51 ran the function checks alone, with no layout and no release bars.
The lane's sign-off does not take the lane pair bench, since the lane has
no crossbar. Runs 53 and 55 judged the layouts of runs 52 and 54 and did
not build them again.
