.. ==========================================================================
.. r65_decode_gate.rst : runs 64 to 70, the decode gate and release 1.6
.. ==========================================================================

==============================================
Runs 64 to 70: The Decode Gate and Release 1.6
==============================================

1. Cause
========

The top's mutant 28 holds lane 3's decode clock gate open. No port had
shown it, and a bounded check of 20 cycles from reset found no output that
differed. The registers behind the gate were therefore read one by one for
any that can load while the gate is shut, and the lane was simulated with
the gate held open beside the RTL.

* Of the registers on the decode clock that can load while the gate is
  shut, only the valid pipeline of the demodulator's CORDIC, which shifts
  on every edge, can carry a value into the next packet (BBRX Top-Level
  Verification Plan, section 6.4, gives the others).
* A commit that ends an EDR packet during its sync search stops the gate
  three cycles later. History reads answered in the cycles before it stay
  in the CORDIC's pipeline, up to four of them.
* They come out on the second to fifth edge of the next packet, once the
  demodulator is searching again, as new samples. Each one moves the
  timing phase labels by one, so that packet is read at a wrong phase.

With every lane's gate held open the same runs gave the right records: the
samples then drain while the demodulator is idle and are ignored. The fault
lay in the design, and the mutant was the better circuit.

2. Evidence
===========

=========================================== ===================================================================
Run                                         Result
=========================================== ===================================================================
the twelve bench runs, the lane port bench  gate held open and gate as designed gave the same port values in
and the three lane pair runs (probe, not    every lane at every cycle
kept)
the top bench's ``commit_mid_packet`` with  30 of 361 commit times gave the following 2-DH1 as 17 words with
its commit moved over 361 ADC samples       CRC_OK 0 where 11 were sent (commit 2,119 to 2,121 ADC samples
(probe, not kept)                           after the aborted packet's sync end, every 32); with the gate held
                                            open the record was as sent
decoder bench set ``abort`` (25b14a0):      release 1.5: 13 of 128 fail (+4 to +9 and +67 to +73), the 2-DH1
a 2-DH5 ended at each of 128 cycles of its  with every payload word wrong; release 1.6: 128 of 128 pass
search, then a clean 2-DH1 and 3-DH1
=========================================== ===================================================================

3. Fix
======

``bbrx_cordic`` takes a ``clear`` input that empties its valid pipeline at
the next edge. The EDR demodulator drives it with ``start``, when no read of
its own is in flight, and the discriminator ties it low (commit cb47465).
No clock gate line changed, so the gating proofs of release 1.3 and their
line check stand.

4. Runs
=======

Run 64 judged the top of run 61's layouts with the third lane pair run at
commit 362c340, and was stopped once the RTL changed. Run 65 is ``make
signoff`` from a clean checkout of commit cb47465. Its lane gave SIGNOFF
PASS, and its top SIGNOFF OPEN on the listed mutant miss alone (23 of 30,
the proof of mutant 13 not finishing, and 19 of 20 in control, where mutant
97 is now caught). The CI of commit 2625530 (run 66) built the same layouts
and failed two steps of its own: the lane's routed utilization was 62.6%,
over the half-point band around 62%, and the lane's clock leads (0.084 ns
at most) fell inside the narrow window that must fail. The narrow window
became 0.01 ns (bc71922) and the lane's outline 780.0 x 1,753.9 um
(6bf0eae). Run 67 is ``make signoff`` from a clean checkout of commit
6bf0eae. Its lane gave SIGNOFF PASS at 62.1% routed utilization, and its
CI (run 68) passed all 35 steps. Its top failed the electrical check on
one pin, as given below, besides the listed mutant miss.

======================================== ================================
Item                                     Sign-off's reading
======================================== ================================
capacitance/func/slow_1p08V_125C         u_lane3/pay_data[26] 303.2 fF
                                         (at most 300)
======================================== ================================

The flow's extraction read 280 fF on that net (0.09 pF of pin and 0.19 of
wire, its only load a buffer about 840 um from the lane's pin), and sign-off
reads the slow corner at maximum RC, 1.12 times the wire capacitance. The
top's ECO had seen no violation and repaired nothing. The ECO now repairs
every net within 12% of its capacitance limit and keeps that margin
(357dbcb). On run 67's layouts the lane's worst net stood at 39% under its
limit and the top's at 6.7%. Run 69 is ``make signoff`` from a clean
checkout of commit 357dbcb, the layout of release 1.6: its top ECO added
one buffer on that net, after which the worst share was 14.5%, and the
lane's ECO repaired nothing. Run 70 is its CI.
