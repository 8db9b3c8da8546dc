.. ==========================================================================
.. r27_release.rst : record of the clean builds and the release
.. ==========================================================================

=========================================
Runs 27 to 31: Clean Builds and Release
=========================================

1. Purpose
==========

With the 36-tap filter, the DPSK phase ranking, the new outlines, the
balanced scan chains, the sample-level bench and the ECO stage merged, both
levels were built from clean checkouts (``git clone`` of the repository,
``build/`` empty) by ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10``, which
builds both levels to GDS, runs the lane's and the top's sign-off and then
flat timing, scan shift, the four-state reset check and equivalence.

2. Runs
=======

Run 27 ran the top's function checks (``--only
lock,design,bench,coverage,mutants``) at commit 3477f34. The bench passed
its 17 items and the mutants were 26 of 30 and 18 of 20 in control logic,
which meets both bars (BBRX Verification Plan, section 6.3).

Run 28 was the first clean build, of commit b489953. Both levels reached
GDS with the routed utilizations of 61.7% and 64.3%, and the lane's sign-off
passed 28 checks and failed the record check alone, because
runs/signoff.csv still held the 32-tap lane's figures. The make stopped
there. Flat timing of that layout then failed in shift mode:

::

    u_lane0/u_record.record_trailer[28]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    1.272    1.245   -0.027 (VIOLATED)
    slack   lane_hold   -0.027  endpoints   44932   miss

The path runs from a clk_lane register of the record output to a clk_lc
register in lane 0. The lane's shift SDC creates scan_clk on both clock
ports with one latency, while the top delivers it to lane 0's ``clk_lc``
pin 0.15 ns after its ``clk_lane`` pin at the slow corner (0.07 ns at the
fast corner), and to lane 3's 0.11 ns before. The functional SDC leaves
these paths without a hold check, since the two clocks are unrelated there,
so nothing in the flow repaired them. Shift itself never uses the D input,
but a capture cycle does.

The ECO now runs a second pass in shift mode on its functional result, and
for that pass and its measurements the lane's shift SDC is joined by
``flow/bbrx_lane.shift.eco.sdc``, which gives clk_lc an early and a late
latency 0.2 ns either side of clk_lane's. Run 29 (commit bb07fdc) put that
window into the shift SDC itself. Its ECO added 514 hold cells for 60
endpoints and flat timing passed, but the lane's sign-off failed its sdc
check:

::

    fail read/shift: clk_lc: set a source latency on the clock, not on a pin or port

The window therefore moved to the ECO's own file, with the same ECO result
(the lane's DEF of commit 702b5e9 equals that of run 29).

Run 30 is the clean build of the release commit, and run 31 the release
bars on its layouts. Their results are given in section 3.

3. Results
==========

The results of run 30 are given in the following table.

====================== ============================ ============================
Figure                 bbrx_lane                    bbrx_top
====================== ============================ ============================
Run 30 verdict         SIGNOFF PASS, 30 checks      SIGNOFF FAIL, 30 passed
Run 31 verdict         SIGNOFF PASS, 30 checks      SIGNOFF FAIL, 30 passed
Failed check           none                         goals: lane rate 8.001
Setup, slow            +4.67 ns                     +1.28 ns
Hold, worst            +0.088 ns                    +0.079 ns
Mutants                26 of 30, 17 of 20           26 of 30, 18 of 20
Power, workload        19.5 mW                      106.6 mW
Routed utilization     62.1%                        64.3%
====================== ============================ ============================

Flat timing of run 30 met every figure (0 misses at both corners and
modes), scan shift passed every chain at both levels, the four-state reset
check passed and the final netlists of both levels were proved equivalent.
The top's goal ``bench_rf_cycles_per_lane_sample`` read 8.001 against at
most 8.0: lane 1's last packet of ``workload`` was detected two lane
samples earlier against its prediction than the first two, which the
bench's two-point estimate over 16,830 lane samples turns into 8.00095.
It is listed in signoff/pending. The test command then passed 28 of 28
steps from a fresh clone of commit d66f19d in 15.9 minutes, after a first
run at commit b82aea8 failed its hand-off step on a shared equivalence
folder (27 passed).

4. Not Checked
==============

The layouts were built at eight threads, and CI builds them at two, so the
CI layouts are not those of the release. The top's power in
runs/signoff.csv was first set from a partial run of run 29 and replaced by
the whole run's figure.
