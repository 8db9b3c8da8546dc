.. ==========================================================================
.. r70_search_timing.rst : runs 70 to 72, the search's timing and AGE
.. ==========================================================================

=====================================================
Runs 70 to 72: The Search's Timing and the AGE Window
=====================================================

1. Cause
========

The sync search decided even sample phases against +128 units per symbol
and odd ones against -128, so that one phase near the best timing had the
nearer of two offsets at the transmitter limits. Each phase's count then
depended on its plane as well as on the eye. An isolated bit near the edge
of the eye was kept at one parity and lost at the other, and the run of
phases at the top count grew or shrank on one side. Where one parity
dominated (offsets near +/-31 and +/-75 kHz) the run's ends came in steps
of two samples, so the chosen timing spread to half a sample after the
symbol centre, and a packet beside an interferer at C/I 0 dB could be timed
off the centre and lose bits. Early records came later with it.

2. Fix
======

Every phase now decides against a threshold of 128 units on the side of the
previous decision of the same phase, which takes the previous bit's share
off the symbol sum (Lane Receive Front, section 6.1). No phase is favoured,
so the run's middle follows the eye alone. The feedback moves the run about
one sample early, so the chosen sample is the one after the middle, and a
ninth count lets it be counted before ``sync_found`` (commit 5e28fb9). The
first eight samples of a search decide against 0, so no decision from
before the search is fed back and no unknown value circulates in four-state
simulation.

3. Evidence
===========

=========================================== ===================================================================
Bench                                       Result
=========================================== ===================================================================
lane front ``timing``: 100 packets in each  5e28fb9: 10 of 10, no packet after the centre. Parity planes: 7 of
of ten conditions, Eb/N0 30 dB, no packet   10 fail, up to 17 of 100 half a sample late at +/-75 kHz. Decisions
timed after the symbol centre               against 0: 3 fail (two packets late, 15 missed at index 0.28)
lane front ``limits`` at CORR_THRESHOLD 54  5e28fb9: 28 of 28 at 8, 32, 36 and 40 taps, every CORR_PEAK 64.
                                            Decisions against 0: 12 of 28 fail at 36 taps (counts 47 to 53)
top, the adjacent-channel cases of          fd5db76: 9 of 181 fail, 10 packets above 0.1% (up to 62 bits).
``make adjacent``: 181 cases of DH5 beside  5e28fb9: 181 pass, 3 wrong bits in 2 of 362 packets
a GFSK interferer at C/I 0 dB
lane front ``adjacent``, channelizer        listed miss on every RTL: worst packet 5 bits (5e28fb9), 32
stand-in, at most 2 wrong bits a packet     (parity planes), 11 (decisions against 0)
lane front ``sensitivity``, 400 packets a   from 8 dB as many hits as decisions against 0 or more; 27 and 22
point                                       more misses of 400 at 4 and 6 dB; noise alone no detection
=========================================== ===================================================================

4. Runs
=======

Run 70 is ``make signoff`` from a clean checkout of commit 5e28fb9. The
lane's layout and every layout, timing and power check passed, but its
bench failed one record of ``reset_rf``, and the coverage, mutant and
gate-level checks, which need that run to pass, failed with it. The run
stopped after the lane.

======================================== =======================================================
Item                                     Sign-off's reading
======================================== =======================================================
bench, test=reset_rf                     lane 3 ID record 5 AGE 23 where the bench measures
                                         47.9 +/- 24
======================================== =======================================================

The bench takes the hit of timestamp T at the release of ``rst_rf_n`` plus
40 ns plus T lane sample periods. The lane's sample count starts only with
the first sample, 58 to 65 clk_rf cycles after the release: a probe bound
into the bench put the count's first edge 438 ns (lane 0, crossbar context
0) to 485 ns (lane 3, context 3) after the bench's model. Every record's
AGE therefore stood 20 to 25 units below the bench's measurement against a
window of 24, in run 69 as well (within 21 to 24 in each run), and the new
detection timing moved one record to 24.9. The record output now adds 22
units (AGE_OFFSET 27), and the Interface Description, section 5.4, takes
the hit as the bench does (commit a35a0b0). On the bench of 5e28fb9 with
that change, ``reset_rf``, ``workload``, ``basic`` and ``reset_lc`` gave
every AGE within 3 units of the bench. The lane port bench and the record
unit bench take the same 22 units into their true age.

The same record of ``reset_rf`` had failed in run 56 when a commit's timing
moved by one clk_lc cycle (run record 56), and the top's configuration
crossings were then kept at their cycle timing. The offset now leaves the
window's full width for the design's own error.

Run 71 is ``make signoff`` from a clean checkout of commit a35a0b0. The
lane gave SIGNOFF PASS (29 checks) and the top SIGNOFF OPEN on the listed
mutant miss alone (24 of 30, mutant 13 set aside by the analysis; 19 of 20
in control). Every AGE word of both levels' twelve bench runs came within
3 units of the bench, and the latest early record within 2,031 ns. The
project's checks of the same layouts passed in the same make run. Run 72,
the CI of a35a0b0, passed its 35 steps in 56.8 minutes beside run 71.

============================== ================== ==================
Figure                         Run 69 (357dbcb)   Run 71 (a35a0b0)
============================== ================== ==================
Lane setup, hold (ns)          +4.670, +0.074     +4.631, +0.084
Top setup, hold (ns)           +1.342, +0.104     +1.325, +0.092
Lane, top power (mW)           10.53, 66.27       10.64, 66.38
Lane cells                     32,209             32,283
Lane mutants, all and control  26 of 30, 17 of 20 26 of 30, 17 of 20
Top mutants, all and control   23 of 30, 19 of 20 24 of 30, 19 of 20
Largest AGE error (units)      24                 3
Flat setup, hold (ns)          +1.529, +0.093     +1.352, +0.088
scan_clk spread in shift (ns)  0.733              0.690
Clock window margin (ns)       0.293              0.263
============================== ================== ==================

The lane's control survivors are 96, 101 and 103. Mutant 101 lets the
window's ninth count into the top-count run, and no bench run reaches it.
Release bars were not run.
