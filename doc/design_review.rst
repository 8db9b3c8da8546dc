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
     - Fixed. An early record (EARLY set, LENGTH 0) follows every payload-carrying header that passes its HEC, within the bound of BBRX Interface Description, section 5.3, at the lane port. A commit taken into force during a packet ends it with ABORTED.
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

4. Clock Gating Review
======================

The bank clock gates of release 1.3 change the clock structure, so the
power section of the specification was reviewed as the plan was, by working
cases through it. The findings and their cover are listed in the following
table. Every figure is from run 42 (BBRX Runs) unless the row names another.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - A gate stage in the lane's clk_lane tree raises the clk_lane insertion delay of the lane's timing view, so the top reaches each lane's clk_lane pin earlier and clk_lc's lead at the pins in shift moves by the stage (0.12 to 0.36 ns).
     - high
     - The lane's clk_lc tree is built to the insertion delay of clk_lane (``CLOCK_MATCH``), which now includes the gates, and the top is rebuilt on the new lane views. The lead is measured at every lane, both corners and both extractions, against the window of 0.35 ns on either side.
     - ``make clock-window`` (every lane inside the window) and ``make clock-window-narrow`` (fails, as it must), BBRX Clock Tree Figures, section 3.2.
   * - G2
     - The crossing registers stay ungated, but a larger lane view figure delays the top's crossbar ports, which could move lane 0's clk_rf to clk_lane alignment past 0.5 ns.
     - medium
     - The lane's input registers are on its free branch, and the top balances each lane's registers by the view. The alignment is measured flat across both levels.
     - ``make flat-timing`` and ``make flat-timing-rc``, alignment per lane in BBRX Clock Tree Figures, section 4.
   * - G3
     - The top's SDC found its dividers by searching for the gate cell with "lane" in its path, which the configuration decode's new bank gates also match.
     - medium
     - Seen in the first gated top (run 39: 16 clk_lane gates found). The SDC names the dividers as ``u_clock_reset.u_adc_gate`` and ``u_clock_reset.u_lane_gate*``.
     - The top's func SDC stops with an error unless it finds one clk_adc and four clk_lane gates. The sign-off's sdc and clocks checks pass.
   * - G4
     - If every CORDIC stage were gated by the read valid alone, a sample would move one stage per read and the last samples of a packet would never leave.
     - medium
     - No fault in the design: stage k is gated by ``valid_pipe[k]``, the valid of the sample it holds. The plan's table said only the first stage's enable and now names both.
     - Bench runs ``edr_mix`` and ``r1_3dh5`` (EDR payloads through the demodulator's CORDIC) pass on RTL and netlists. CORDIC unit bench.
   * - G5
     - A gate that stays shut when a register behind it should load drops that load, and no port or status names a gate as the cause.
     - medium
     - Each gate's enable is the OR of the load conditions of every register behind it. For the banks that keep their load condition this is proved against release 1.2 with each gate taken as an enable. The CORDIC and channel filter stages rest on the bench and their own proof.
     - ``make gating-equivalence``, the mutants of the sign-off (a gate enable stuck at 0 is caught), the bench.
   * - G6
     - The plan's clock tree budget has no row for a bank gate, and the lane's internal budget was already exceeded in release 1.2.
     - medium
     - A row of 0.3 ns for a bank gate and its branch is added to the specification's budget, which then sums to 3.8 ns against the 5.1 ns limit. The measured division, with the segments over their budgets, is in BBRX Clock Tree Figures.
     - ``make clock-tree``, ``make clock-gates``, the sign-off's clocks check.
   * - G7
     - In capture every gate is held open, so a gate stuck shut is not observed by scan, and the gated stages load in idle capture cycles.
     - low
     - Stated in the specification. The project has no ATPG run, so the test enable stays ``test_mode``. The capture sentence of the plan was corrected.
     - None. Listed in the specification's power section.
   * - G8
     - The enable does not settle a whole period before the gate's latch closes: it loses the gate's lead and the OCV on it.
     - low
     - The plan gives the enable budget as the period less the lead, its OCV, the uncertainty and the gate's setup. Every enable is a register output through a small decode.
     - ``make clock-gates``: the least enable setup slack is 9.55 ns in the lane, 2.43 ns at the top (a lane divider) and 3.37 ns at a top bank gate.
   * - G9
     - The savings were priced as if every bank had been clocked in every cycle in release 1.2, but the correlator's and demodulator's banks already sat behind gates.
     - low
     - The plan prices them from the open shares of those gates on the workload (99.98% and 60.8%).
     - The power goals of the sign-off at both levels, and ``make power-table``.
   * - G10
     - Gates, lockup latches and gated branches add area that the outline did not plan.
     - low
     - The top's growth from the scan netlist to the routed layout is measured again (7.1%) and the floorplan takes it. Each chain changes gated branch once per branch and starts and ends on its ungated branch.
     - ``make check-routed``: utilization 62.3% in the lane and 64.1% at the top, chains and lockups counted.
   * - G11
     - A gate that closes while a pipeline behind it still holds valid samples keeps them until it opens again, and they then come out as new samples.
     - high
     - Seen in release 1.5: a commit that ended an EDR packet in its sync search stopped the decode gate with read answers in the demodulator's CORDIC, and the next EDR packet was read at a wrong timing phase. The demodulator now clears the CORDIC's valid pipeline at its start. The other registers on the decode clock that can load while the gate is shut were read one by one, and none carries a value into the next packet.
     - Decoder bench set ``abort`` (Lane Back End and Decoder, section 8): 13 of 128 abort cycles fail on release 1.5's RTL, all pass on release 1.6's. BBRX Top-Level Verification Plan, section 6.4 (the top's mutant 28).
