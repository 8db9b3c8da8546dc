.. ==========================================================================
.. r32_rate_figure.rst : record of the rate figure and the top's rebuild
.. ==========================================================================

=================================================
Runs 32 to 34: Rate Figure and Single-Derated Top
=================================================

1. Cause
========

In run 30 the top's goal ``bench_rf_cycles_per_lane_sample`` read 8.001
against at most 8.0. The bench took each lane's rate from the sync ends and
timestamps of its first and last matched packets in ``workload``. Sync
detection moves a timestamp by a sample or two against the scenario, and
lane 1's last packet came two samples earlier against its prediction than
its first, which over 16,830 lane samples gave 8.00095. The lanes'
sample strobes are one clk_rf edge in eight by construction, so the miss
was the estimate's and not the design's.

2. Fix
======

Every record with an AGE word gives the lane's sample count at a clk_lc
edge a fixed number of cycles before its header word is presented, as the
timestamp plus (AGE - 5) / 3 (BBRX Verification Plan, section 4). Such a
reading does not depend on sync detection, and its error lies within a band
of under 1.4 samples. The bench now fits the presentation times against
these counts by least squares for each lane, and prints the first-and-last
ratio beside the fit. ``make rate-check-perturbed`` scales the readings as
a lane that loses one sample in 2,000 would give them, and the figure then
reads 8.004.

Two more changes went into run 33. The lane's timing views for the top are
written without the lane's derates, because the top's SDC derates every arc
of the model with its own 5% and the views had carried both. The setup
constraints at the lane's inputs fell by about 0.08 ns at the slow corner.
The bench's ``basic`` run also ends with a commit to lane 0 in the header
of its DH1, which catches the lane draw's mutant 93 (section 6.3 of the
plan).

3. Runs
=======

Run 32 was ``make signoff FLOW_THREADS=8 SIGNOFF_JOBS=10`` from a clean
checkout of commit 0204da0, the bench change alone. Both layouts equalled
those of run 30 (the DEFs are identical). The lane gave SIGNOFF PASS. The
top passed 30 checks and its goal read 8.000, but the goals check failed on
the pending row that was no longer needed:

::

    bench: lane 1 rate 8.00008 clk_rf cycles per sample from 6 count readings over 19716 samples, spread 0.44 samples; first and last packets alone 8.00095
    FIGURE rf_cycles_per_lane_sample 8.000
    fail pending/*  nothing fails under the pending row bbrx_top:goals: remove the row

Run 33 was the same command from a clean checkout of commit d87a7aa, with
the row removed, the single-derated views and the new ``basic`` case. The
lane's layout again equalled run 30's, and the top was rebuilt on the new
views. Both levels gave SIGNOFF PASS, and flat timing, scan shift, the
four-state reset check and the equivalence of both final netlists passed.
Run 34 was ``make release`` on the same layouts.

The following table compares the top's figures.

========================= ================ ================
Figure                    Run 30           Run 33
========================= ================ ================
Verdict                   FAIL (goals)     PASS, 31 checks
Rate figure               8.001            8.000
Setup, slow               +1.28 ns         +1.39 ns
Hold, worst               +0.079 ns        +0.087 ns
Flat setup, slow          +1.53 ns         +1.67 ns
Flat hold, worst          +0.087 ns        +0.087 ns
Cell area                 411,850 um2      409,380 um2
Routed cells              22,980           22,781
Antenna diodes            382              372
Routed utilization        64.3%            63.9%
Power, workload           106.6 mW         106.4 mW
Mutants, all and control  26/30, 18/20     26/30, 18/20
========================= ================ ================

The lane's figures are those of run 30, apart from its control mutants,
which rose from 17 to 18 of 20 with the new case.

4. Not Checked
==============

The rate figure's error band rests on the synchronizer's delay as the
decoder specification states it, and on readings of ``workload`` alone,
which has five or six records per lane. The hand-off views and flat timing
at maximum and minimum RC were made afterwards on the layouts of run 33, at
later commits that changed the hand-off's extraction and added
``make flat-timing-rc`` (BBRX Clock Tree Figures, section 6). The kit's own
extraction rules files, which the sign-off does not use, give a setup miss
of 5.356 ns on clk_rf at maximum RC there, which stays open.
