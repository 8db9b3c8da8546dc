.. ==========================================================================
.. r13_second_review.rst : layout and sign-off of the second review's RTL
.. ==========================================================================

==================================================
Runs 13 to 20: Second Review RTL on the New Trees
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

Run 18 started while the lane's own run was repeated, and read no lane
report. It therefore failed levels, checked the lanes flat (1,024 off-grid
Metal1 pin shapes inside their SRAM cells, and LVS), and counted no lane
power (28.5 mW for 104.1 mW). Run 19, with the lane's PASS report in place,
passed all of these. Its record item failed on the excepted endpoints (563
against 547 recorded from run 15, before the diodes), and the figures were
recorded again for run 20.

===================== ============= ============= ==================
Figure                Run 14 / 15   Run 16 / 17   Limit
===================== ============= ============= ==================
Lane mutants, all     25 of 30      26 of 30      26
Lane verdict          FAIL          PASS          PASS
Top antenna nets      1             0             0
Top setup, slow (ns)  +1.50         +1.60 (flow)  0
Top hold, fast (ns)   +0.085        +0.100 (flow) 0
===================== ============= ============= ==================

The verdicts of the last runs of both levels (17, repeated as the lane's
report that run 20 read, and 20) are:

::

    SIGNOFF PASS bbrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN bbrx_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    OPEN  mutants  fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent, 2 set aside)

3. Not Checked
==============

The lanes' SRAM cells hold Metal1 pin shapes off the 5 nm grid. The top's
sign-off leaves them unchecked once the lane's own run has passed on the
same GDS, as in runs 19 and 20, and the lane's sign-off passes its DRC. They
were not checked further.
