.. ==========================================================================
.. r21_eco_stage.rst : record of the first ECO runs
.. ==========================================================================

========================================
Runs 21 and 22: ECO on the Routed Levels
========================================

1. Purpose
==========

Until run 20 the flow ended at the finish stage, and sign-off read
``base/6_final.*``. The ECO stage (``flow/eco.tcl``, described in BBRX
Layout Flow, section 2) now repairs each level's routed database and writes
``eco/6_final.*``, which the lane's views, the top, the checks and sign-off
read. Run 21 is the first ``make layout`` with the ECO, on the 36-tap RTL
(layout files of commit a68f661, ECO of commit 103f76c, top rebuilt on the
ECO lane's views at commit 2c6330c), at two threads. Run 22 is the ECO's
own check on the run 21 lane (commit bc5dee6).

2. Run 21
=========

Neither level needed repair. Every functional slack, timed one corner at a
time, met the margins of 0.05 ns (setup) and 0.03 ns (hold), and no slew,
capacitance or fanout limit was broken, so both databases were written
again without change. The lane's ECO netlist and DEF equal those of the
finish stage line for line, apart from the DEF's header. The lane's record
reads:

::

    Repaired         nothing: every functional slack met its margin and no design rule was broken,
                     so the database was written again without change and not rerouted
    DRC after ECO    0 (design-rule check of the whole result)
    Mode   Corner Setup before  Setup after  Hold before   Hold after   Failing     Rules
    func   slow          4.671        4.671        0.212        0.212       0/0       0/0
    func   fast          4.868        4.868        0.078        0.078       0/0       0/0

The top's worst slack was +1.794 ns setup at the slow corner and +0.113 ns
hold at the fast corner, also unchanged. Each ECO took about 35 s at two
threads, most of it in the eight single-corner timing sessions.

3. Run 22
=========

``make eco-check-lane`` removed the lane's 73 hold buffers, rerouted their
nets and ran the ECO on the result. The slow corner missed hold further than
the fast one, since the misses are at SRAM inputs, whose hold time is
longest at the slow corner. The ECO inserted 53 hold buffers and 4 slew
buffers, resized 8 cells and rerouted 110 nets, with no router violation.

==================== ================= ============
Figure               Before            After
==================== ================= ============
Hold, slow corner    -0.186 ns         +0.156 ns
Hold, fast corner    -0.080 ns         +0.054 ns
Failing endpoints    21 slow, 26 fast  0
Slew violations      4 (slow)          0
Setup, slow corner   +4.671 ns         +4.671 ns
DRC violations       0                 0
==================== ================= ============

4. Sign-off
===========

``signoff run signoff/bbrx_lane.toml --only slack,electrical,drc,lvs -j 2``
on the run 21 lane passed all four checks (SIGNOFF PARTIAL, since the rest
was left out):

::

    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  lvs          11 of 11 items passed, 733 s
    PASS  drc          3 of 3 items passed, 770 s
    figures: period_ns=15.625 setup_slack_ns=4.6708 hold_slack_ns=0.06045

Sign-off's setup slack equals the ECO's figure (+4.671 ns). Its hold slack
is 0.018 ns below the ECO's fast-corner figure (+0.078 ns), which the hold
margin of 0.03 ns covers. DRC ran without the kit's extra rules, as
configured, and density was not checked.

``signoff run signoff/bbrx_top.toml --only slack,electrical -j 2`` on the
run 21 top, with the lane's views from its ECO result, passed both checks:

::

    PASS  electrical   19 of 19 items passed, 88 s
    PASS  slack        42 of 42 items passed, 88 s
    figures: period_ns=7.8125 setup_slack_ns=1.7718 hold_slack_ns=0.10891

The top's DRC, LVS and level checks were not run, since the level check
needs a whole passing sign-off of the lane.

5. Not checked
==============

The ECO repairs only the functional mode, since its session reads only the
functional SDC. Shift-mode slack is measured before and after and was met
at both levels. The record's slack comes from the flow's extraction with one
RC model and is no sign-off figure. The run 22 result was not signed off.

6. Test command side by side
============================

The test command (``.ci/run``) ran once from a fresh clone of commit
ebcda6b, with the steps side by side within 14 threads, on a machine that
other work loaded to about twice its 15 cores. It took 12.6 min and passed
24 of 26 steps. Both function sign-offs failed the bench runs ``r6_commit``
and ``edr_mix`` on the 36-tap RTL, whose files this branch leaves as they
are:

::

    fail run/test=r6_commit: BENCH FAIL: lane 0 wrong packet 1, header 34500000: 3 words where 11 are expected
    fail run/test=edr_mix: BENCH FAIL: lane 0 packet 0 timestamp 1941 where 1935 +/- 5 is expected

With the bench failing, coverage and mutants ended early, so these two
steps took 4.8 and 5.1 min where a passing bench takes 17.0 and 11.7 min one
after another. The wall time of a passing run is therefore not yet
measured. ``python3 scripts/ci.py --dry-run`` with this run's step times and
the function times of the earlier one-by-one run plans 18.9 min. The step
times are compared in the following table, beside those of the one-by-one
pass on commit 5e6c19d, whose 25 steps took 40.8 min together.

========================== ============= ==========================================
Step                       One by one    Side by side
========================== ============= ==========================================
Top sign-off, function     17.0 min      4.8 min (bench failed)
Lane sign-off, function    11.7 min      5.1 min (bench failed)
Lane layout                1.2 min       5.6 min, with the ECO, 2 threads
Top layout                 1.1 min       4.3 min, with views and ECO, 2 threads
Unit tests                 5.5 min       15.9 min, 2 threads each
Whole command              40.8 min      12.6 min
========================== ============= ==========================================
