.. ==========================================================================
.. r13_second_review.rst : layout and sign-off of the second review's RTL
.. ==========================================================================

==================================================
Runs 13 to 17: Second Review RTL on the New Trees
==================================================

1. Cause
========

The second review of the plan changed the RTL at both levels: early
records and the AGE word, the gain code on the new lane port ``smp_gain``,
buffer ownership kept through ``rst_rf_n``, and synchronous clears for the
resets of the other domain. The lane grew from 27,663 to 30,137 cells. The
layout of commit d8a6d17 took these changes together with the clock trees of
run 12.

2. Results and Fixes
====================

The lane routed clean at its first attempt (run 13), with 3 tracks of
global-route overflow and 59.5% routed utilization, which the larger cell
area raised from 54.7%. Flat timing across both levels met every clock
figure at both corners and in both modes.

The lane's first sign-off (run 14) failed two items. The mutant check
caught 25 of 30 against 26. The decoder's watchdog had been reached only by
disabling a lane in mid-packet, and a commit now ends such a packet at once,
so its mutant survives. The DPSK demodulator's candidate mutant also
survived. A case with a longer EDR guard time, which puts the EDR symbols
1.5 samples away from the centre that the sync word gives, now catches the
latter. The record item failed because ``runs/signoff.csv`` still held the
figures of the old RTL. ``scripts/record_figures.py`` now copies a run's
figures line into it.

The top's first sign-off (run 15) failed its antenna check on one net:

::

    fail nets: 1 nets break an antenna rule: net4368 on Metal4 at
    u_lane2/cfg_data[18] (ratio 244.22, at most 200.00)

The router's antenna repair had found the net clean. The top now places an
antenna diode beside every signal input of each lane before global routing
(``flow/lane_antennas.tcl``, 300 diodes), and the antenna check passes on
run 16. The levels item failed in run 15 because the lane's report did not
say PASS at the time.

===================== ============= ============= ==================
Figure                Run 14 / 15   Run 16 / 17   Limit
===================== ============= ============= ==================
Lane mutants, all     25 of 30      26 of 30      26
Lane verdict          FAIL          PASS          PASS
Top antenna nets      1             0             0
Top setup, slow (ns)  +1.50         +1.60 (flow)  0
Top hold, fast (ns)   +0.085        +0.100 (flow) 0
===================== ============= ============= ==================

3. Not Checked
==============

A partial sign-off run of the top (``--only`` without the levels item)
checked the lanes' SRAM cells flat and reported 1,024 off-grid Metal1 pin
shapes inside them. The whole run 15 passed DRC on the same lanes, so that
finding comes from the partial run's handling of the hardened lane. It was
not followed further.
