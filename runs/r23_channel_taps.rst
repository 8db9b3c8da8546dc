.. ==========================================================================
.. r23_channel_taps.rst : record of the 36-tap filter and the new outlines
.. ==========================================================================

=====================================================
Runs 23 to 26: 36-Tap Channel Filter and New Outlines
=====================================================

1. Cause
========

At 32 taps the lane front missed the adjacent-channel case of its unit
bench (interferer 1 MHz above at C/I 0 dB, 4 errors in 1,004 bits against
1 allowed), and the lane's routed utilization was 59.5% against the
floorplan's 62%. The outline script counted the whole payload channel as
keep-out, but the floorplan check counts it as free area, since its buffers
are placed there, so the lane came out 3% larger than planned.

2. Tap Count
============

The interference cases of the lane front's unit bench were run alone at 34,
36 and 38 taps, then the whole unit bench at 8, 32, 36 and 40 taps
(commit a68f661). The results are listed in the following table.

==== ================================================= ===========================
Taps Interference cases                                Other unit checks
==== ================================================= ===========================
32   5 of 6, +1 MHz with 4 errors                      pass
34   4 of 6, detection two samples early at +1 MHz     not run
     and at -3 MHz (history index 354 against 356)
36   6 of 6                                            pass
38   6 of 6                                            not run
40   6 of 6                                            pass
==== ================================================= ===========================

The unit bench ended with 90 passed and 7 failed, the 7 being the listed
misses at 8 and 32 taps. Copies of the top-level bench built at 32, 38 and
40 taps gave the tap count's effect on the whole design. At 40 taps the
early record of ``r6_commit`` came 2,090 ns after the header on air, over
the 2 us of the Interface Description, section 5.3, with the merge's four
cycles added. ``CHANNEL_TAPS`` is 36.

3. Outline
==========

The outline script now takes the SRAMs' keep-out area as the SRAMs with
their halos, the growth from the scan netlist to the routed database as
measured on runs 13 and 16 (5.5% in the lane, 6.2% at the top), and trims
the three channels between lanes until the top's strip, which comes in whole
rows, holds its cells at 64%. The floorplan check's routed band was
narrowed from 59 to 65% to half a point round each target. On the old
outlines (runs 13 and 16) it fails:

::

    FAIL utilization   59.5% of 1034993 um2 outside macros and keep-outs (routed: 61.5% to 62.5%; routed target 62%)
    FAIL utilization   64.7% of 633598 um2 outside macros and keep-outs (routed: 63.5% to 64.5%; routed target 64%)

Run 23 (commit 6389cbf, six threads) took both levels to GDS in under three
minutes. The results are given in the following table.

======================== ======================== ========================
Figure                   Runs 13 and 16           Runs 23 and 25
======================== ======================== ========================
Lane outline             770.4 x 1,735.0 um       768.0 x 1,723.7 um
Lane utilization         59.5%                    61.7%
Top outline              3,181.9 x 1,992.1 um     3,159.8 x 1,984.5 um
Top aspect               1.597:1                  1.592:1
Top utilization          64.7%                    64.4% (23), 64.0% (25)
Channels between lanes   19.7 to 20.2 um          15.8 um
======================== ======================== ========================

4. Lane Sign-Off
================

Run 24 judged the lane of run 23 and failed two bench runs, with coverage
and mutants left without a figure:

::

    fail run/test=r6_commit,period_is_clk_lane: BENCH FAIL: lane 0 wrong packet 1, header 34500000: 3 words where 11 are expected
    fail run/test=edr_mix,period_is_clk_lane: BENCH FAIL: lane 0 packet 0 timestamp 1941 where 1935 +/- 5 is expected

The timestamp counts the lane samples up to the detection, so it grows with
the filter's delay, two lane samples from 32 to 36 taps. The bench's offset
moved from 29 to 31. The lost packet is the next-hop 2-DH1 of
``commit_mid_packet``, whose trailer had EDR_SYNC_ERR. A print of the DPSK
demodulator's phase search in a scratch copy gave the following sums.

==== =================== ============== ======
Taps Magnitude sums      Wrong steps    Chosen
==== =================== ============== ======
32   550, 641, 663       0, 0, 0        late
36   668, 552, 648       7, 0, 0        early
==== =================== ============== ======

The largest magnitude fell on a phase that missed 7 of the 10 sync steps,
while the two others decoded the sequence. The demodulator now ranks the
phases by wrong steps first and by magnitude among equals (commit 64ce996,
Lane Back End and Decoder, section 5.1). The change leaves every other EDR
packet of the bench on the phase that it had, since each had a phase with
no wrong step and the largest sum. With it all twelve runs of the top's
bench and the twelve of the lane's pass, and so do the decoder's unit
benches.

Run 25 rebuilt both levels from commit 64ce996 with the ECO stage, which
found nothing to repair at either level. Run 26 judged the lane: 29 checks
passed and only the record check failed, because the figures of
runs/signoff.csv are those of the 32-tap lane (31,019 cells against
30,137, 19.5 mW against 18.9). Its mutants were 26 of 30 and 17 of 20 in
control logic.

5. Not Checked
==============

The interference cases were not run at 38 taps beyond those six, and no
bench ran with the DPSK change at 32 taps. Runs 23 to 26 predate the
balanced scan chains and the bench's sample-level check.
