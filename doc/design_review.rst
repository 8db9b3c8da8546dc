.. ==========================================================================
.. design_review.rst : findings of the plan review and their cover
.. ==========================================================================

====================
BBRX Plan Review
====================

1. Findings
===========

The plan's review worked concrete cases through it before design work.
Each finding is listed in the following
table with its severity, the fix now in the design (or the reason for none),
and the test or run that covers it. The result of each cover is kept in the
verification plan and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A 3-DH5 fills all 256 words of a payload buffer, so a status word stored in the macro wraps to word 0. A corrupted EDR length wraps the address even without a status word.
     - high
     - The SRAM holds payload header and body only. Packet header and status sit in registers beside each buffer. Writing stops at the type's maximum length with LENGTH_ERROR.
     - Bench run ``r1_3dh5`` (back-to-back 3-DH5 on all four lanes word by word, and a 3-DH5 whose length reads 1,023 with a bad CRC). RTL assertion that the write address never wraps within a packet.
   * - R2
     - (A) rst_rf_n pulses while buffer A waits on lc_out_ready = 0, and the write side reuses A. (B) rst_lc_n asserts between the synchronizer edges of a commit, and a lane loads a half-cleared set.
     - high
     - Either reset is synchronized into the other side of every clk_lc crossing. Held data registers have no reset. A packet being read when its write side resets is completed and marked CUT. Each reset's minimum length covers the other side's synchronizer.
     - Bench runs ``r2``, ``reset_rf``, ``reset_lc`` and ``reset_min``. No CRC-good header may carry another packet's words, and a lane holds the old set or the new one.
   * - R3
     - Lane 0 at -6 dBFS and lane 2 at -46 dBFS with the AGC on lane 0: the 8-bit history cannot hold both.
     - high
     - A lane gain stage after the channel filter, set over the preamble and sync word and held through the packet. The gain goes out in the trailer.
     - Bench run ``r3_levels``, repeated with the strong signal stopping between packets.
   * - R4
     - In shift, scan_clk reaches a lane's two clock pins through different trees, 0.7 to 1.3 ns apart, and a chain link inside the lane misses hold.
     - medium
     - scan_clk pin midway on the north edge, clk_lc tree built to the family's insertion delay, a lockup latch at every change of tree or gated branch along a chain, and each lane clock port's top arrival given in the lane's shift SDC.
     - The project's flat timing in shift mode at both corners, with hold on chain links and scan_clk's spread against 0.8 ns.
   * - R5
     - A reset synchronizer on a chain shifts a 0 into its last stage and clears the domain mid-shift.
     - medium
     - With test_mode at 1 each synchronized reset takes its raw port, the synchronizer flops stay off the chains, and the shift SDC holds the resets off.
     - The scan shift simulation with a flush pattern through every chain at both levels.
   * - R6
     - A commit for hop n followed at once by hop n+1's packet: the lane gets a mixed set and fails HEC.
     - medium
     - A commit copies the shadow set into a commit register in one clk_lc cycle. Both handshakes read from it, and lc_in_ready is held for a packet to a lane whose commit is not yet acknowledged.
     - Bench run ``r6_commit``: a commit to lane 0 followed with no gap by the next hop's packet, and commits to all four lanes back to back, each lane then receiving a CRC-good packet on hop n.
   * - R7
     - I/Q correction had no source of its coefficients. At 0.5 dB and 3 degrees a -50 dBm mirror signal lands over a -80 dBm wanted one.
     - medium
     - The configuration decode writes a front-end register group (G, P, DC time constant, AGC target and window).
     - Bench run ``r7_image``: lane 2 fails at the reset coefficients and passes once the model's coefficients are written.
   * - R8
     - HV1 payloads were not decoded.
     - medium
     - The decoder applies FEC 1/3 to HV1 payloads.
     - Bench run ``r8_hv1`` with one bit flipped in each triplet.
   * - R9
     - Utilization measured before scan, tree and repair growth lands the routed design near 80%.
     - high
     - Utilization is measured on the routed database, and the core is sized from the scan-inserted area plus the measured growth. The outline is checked against 7 mm2 at the first placement.
     - The project's floorplan check on the placed and routed database of each level, and the utilization rows of the README's target table.
   * - R10
     - clk_lc period written two ways fails the period limit at both levels.
     - high
     - 20.833 ns everywhere, with 0.625 ns setup uncertainty.
     - ``signoff run --early`` on each level in CI.
   * - R11
     - The size check allows three times the estimate.
     - none
     - Not changed. The counts are estimates and synthesis settings alone move a count by half. The design aims at the estimates through CHANNEL_TAPS.
     - The cell count of the first synthesis at each level in runs/, beside its estimate.

2. Results
==========

The result of each cover on the current design is given in the following
table, with the run of the run table that produced it.

===== ============================================================= ==============
ID    Result                                                        Run
===== ============================================================= ==============
R1    ``r1_3dh5`` passes word by word on all four lanes              17, 20
R2    ``r2``, ``reset_rf``, ``reset_lc`` and ``reset_min`` pass       17, 20
R3    ``r3_levels`` passes, both CRCs good                          17, 20
R4    flat shift: scan_clk spread 0.390 ns, lane hold +0.089 ns     flat timing, 16
R5    scan shift through every chain of both levels passes          CI, c71043e
R6    ``r6_commit`` passes                                          17, 20
R7    ``r7_image`` passes in both variants                          17, 20
R8    ``r8_hv1`` passes with FEC_FIXED exact                        17, 20
R9    top 64.7%, lane 59.5% routed, inside the check's window       13, 16
R10   early sign-off passes at both levels                          CI, c71043e
R11   27,275 lane and 19,963 top cells at the first synthesis       1
===== ============================================================= ==============

3. Second Review
================

A second reading of the plan raised the five cases below. Each was shown by
a directed test or a check, run first on the design of commit d1fae2b and
then on the fixed design. The cases and their outcome are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 27 25 15

   * - ID
     - Case
     - Fix
     - Covered by
     - Result
   * - S1
     - A multi-slot packet gives no record until it ends, so the link controller cannot tell it from an empty slot, commits the next hop and loses it. What a commit does to a packet in progress was not stated.
     - Fixed. An early record (EARLY set, LENGTH 0) follows every payload-carrying header that passes its HEC, within 2 us at the lane port. A commit taken into force during a packet ends it with ABORTED.
     - Bench: early records checked in every run against their full records. ``r6_commit`` commits during a 2-DH5. Decoder and record unit benches.
     - Before: the 2-DH5 ran to full length with wrong payload and no ABORTED. After: pass.
   * - S2
     - A wideband AGC step during a packet buries or clips a lane whose gain is held, since the lane does not know of the step.
     - Fixed. The gain code travels with each sample to a new lane port ``smp_gain``, and the lane gain undoes it before rounding to 8 bits.
     - Bench: ``r3_levels`` plays two closed-loop AGC steps of 16 codes during a weak 3-DH1. Front-end and lane-front unit tests of the code's alignment.
     - Before: CRC failed in both directions. After: pass.
   * - S3
     - An ID packet has no defined record, and no record carries its time of arrival, so a page response cannot be placed.
     - The ID record at the hit was already in the design. Fixed for time: every record carries AGE, the time from its hit to its presentation on ``lc_out``.
     - Bench: AGE checked in every record within 24 clk_lc cycles, and ``r1_3dh5`` sends an ID record behind three long records and a stall.
     - Before: no AGE word. After: pass.
   * - S4
     - After ``rst_rf_n`` alone, a new packet overwrites the buffer whose packet is still being read.
     - Fixed. The buffer being read stays owned by the read side through ``rst_rf_n``, and the write side takes the other buffer.
     - Bench: ``r2`` plays the case with the cut packet in each buffer. Lane top unit tests ``stalled_cut_buffer0`` and ``stalled_cut_buffer1``.
     - Before: the cut packet carried zeros from word 102 and lost its status. After: stored words and status with CUT.
   * - S5
     - A reset applied to the other domain asserts asynchronously into logic that keeps running.
     - Fixed. In the other domain each reset is synchronized on both edges and acts as a synchronous clear.
     - ``make check-reset-domains`` on both synthesized netlists, with a rewired netlist that must fail.
     - Before: 38 lane and 60 top registers reset from the other domain. After: pass.
