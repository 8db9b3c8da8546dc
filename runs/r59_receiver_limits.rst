.. ==========================================================================
.. r59_receiver_limits.rst : runs 59 to 62, receive path at its limits
.. ==========================================================================

=============================================
Runs 59 to 62: Receive Path at Its Limits
=============================================

1. Cause
========

Three faults of release 1.4 lost packets from transmitters that the
Bluetooth Core Specification allows, on a clean channel.

* The access-code search decided every bit against 0, with no correction
  for the carrier offset. At modulation index 0.28 an isolated bit advances
  the phase by about two thirds of the nominal 573 units per symbol, and a
  75 kHz offset adds 307 units, so isolated bits against the offset were
  decided wrong. Some sync words counted 47 to 53 of 64, under the
  CORR_THRESHOLD of 54 that the Interface Description, section 4, gives for
  such transmitters.
* The offset estimate took the sync word's excess of ones off after its
  16-bit window had been sign-extended. The window holds the offset's
  advance plus the excess times 656 units, so for a sync word of 44 ones it
  wrapped from 65 kHz on, and the bits after the sync word were decided
  against an estimate about 250 kHz wrong.
* The EDR demodulator read the reference and sync symbols at t(n) - 1,
  t(n) and t(n) + 1, centred for a 5 us guard. A 5.25 us guard puts the
  symbols two samples late, and with the rounding of ``sync_index`` the
  best of the three phases could lie 1.5 samples from the centre, where the
  intersymbol interference is too large for 8DPSK.

2. Tests
========

Each test was written first and seen to fail on release 1.4's RTL.

========================================= ======================================== ========================================
Test                                      Release 1.4                              Release 1.5
========================================= ======================================== ========================================
lane front unit bench, group ``limits``,  18 of 28 fail at 36 taps: CORR_PEAK 47   28 of 28 pass at each of 8, 32, 36 and
at CORR_THRESHOLD 54 (7a706e1)            to 53 at index 0.28 and 0.30, estimates  40 taps, every CORR_PEAK 64 at 36 taps
                                          of -94 units at +65 kHz (44 ones)
decoder unit bench, guard sets of 13      4.75 us sets pass, 5.25 us sets fail     52 of 52 packets as sent
packets at 4.75 and 5.25 us (f347e04)     with 12 and 53 wrong words
========================================= ======================================== ========================================

3. Fix
======

The offset estimate and the EDR search were mended once each. The search's
decisions took two forms.

* The excess of ones is taken off inside the 16-bit window, which then
  holds the offset alone (Lane Receive Front, section 6.3).
* The EDR demodulator reads the reference and sync symbols at seven phases,
  t(n) - 3 to t(n) + 3, once the third sample after the centre is written,
  and the payload symbols at the chosen one. The choice is made by a tree of
  comparisons whose last level is registered (Lane Back End, section 5.1).
  EDR symbols come two lane samples later than in release 1.4.
* The first form of the search (c139a1d) kept a second 505-bit decision
  register, so that the count could be taken against 0 or +/-62.5 kHz,
  chosen by the offset window. It met every case, but the lane grew to
  34,196 cells and its outline to 1.444 mm2, and run 60 failed the lane's
  sign-off on its outline goal:

  .. code-block:: text

     FAIL  goals        1 of 2 items passed, 0 s
             fail die_area_um2: 1.444e+06 (at most 1.37e+06)

* The second form (edff7e3) adds no register. Even sample phases are
  decided against +31.25 kHz and odd ones against -31.25 kHz, and since a
  clean signal reaches its top count at neighbouring phases, a phase within
  a sample of the best timing always has the nearer offset. At +/-37.6 kHz
  the interference case at -3 MHz, C/I -40 dB, moved the detection two
  samples (36 taps), so 31.25 kHz was taken.

The larger lanes also showed a fault of the top's post-tree clock matching
(BBRX Layout Flow, section 1). The top's clk_lc registers reached their
clock 0.462 ns before clk_rf's. The match took its buffer count from the
first buffer's step and stopped 0.107 ns past zero, so in shift the top's
clk_lc registers were the latest of scan_clk. The flat timing step of the
CI of a88c64f read a spread of 0.823 ns against 0.8 ns, from the lanes'
payload SRAM clock pins (2.944 ns) to the top's configuration shadow
registers (3.767 ns). The match now adds one buffer at a time while another
would bring the gap nearer to zero (four buffers, 0.014 ns left), each lane
clk_lane pin more than 0.06 ns ahead of the latest gets buffers in front of
it, and the window buffers go in front of the lanes' own clk_lc pins
(4eb0aad).

4. Runs
=======

Run 59 is ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit a88c64f, the first form of the mends. It was
stopped in the lane's sign-off once the CI of the same commit, run beside
it, had failed its flat timing step on the scan_clk spread, and that CI
stopped with it (``runs/excerpts/ci_a88c64f_flat.txt``):

.. code-block:: text

   clock   scan_clk  pins 29115  missing 0  min 2.944  max 3.767  mean 3.368  insertion -  spread 0.823  skew miss

Run 60 is the same command at commit 4eb0aad, with the clock matching
mended. The lane's sign-off failed on its outline goal alone, with 28 checks
passing (mutants 26 of 30 and 17 of 20, 10.99 mW, setup +4.667 ns, hold
+0.070 ns), and make stopped before the top
(``runs/excerpts/run60_signoff.txt``). The CI of the same commit passed 34
of 35 steps and its flat timing, and failed the top's function step on its
mutant score, 23 of 30 (``runs/excerpts/ci_4eb0aad.txt``).

Run 61 is the same command at commit edff7e3, the second form of the search.
The lane's outline came to 777.6 x 1,750.1 um (1.361 mm2) and gave SIGNOFF
PASS with 29 checks. The top gave SIGNOFF FAIL on its mutant score alone, 24
of 30 (``runs/excerpts/run61_signoff.txt``):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2001 s
           fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent, 3 set aside)
   SIGNOFF FAIL bbrx_top (not signed off): 29 passed; failed: mutants

Its survivors are 10, 14, 17, 28, 32 and 34. Mutants 28, 32 and 34 survived
in release 1.4 too, and mutant 13, unproved then, was set aside here.
Mutants 10, 14 and 17 change low bits of the channelizer (the half-band's
centre tap, the mixer's product, the cosine table's address). Release 1.4's
bench caught each of them only in ``reset_rf``, where each moved lane 3's ID
record 5 to AGE 23 against the bench's measurement of 47.9 +/- 24, one unit
outside its window (the bench's AGE offset is an open item of the README).
Built as the sign-off builds it, ``reset_rf`` of release 1.5 prints the same
lines with each of the three mutants as without, with every AGE within 23
units of the bench's measurement. No run at the ports shows them, and the
sample-level bench that checks the channelizer's low bits against a
bit-true reference cannot count in the sign-off. The miss is listed in
``tb/pending`` under the top's mutant check. The CI of edff7e3 passed 34 of
35 steps in 52.4 minutes and failed the top's function step the same way,
at 23 of 30 with mutant 13 a survivor (``runs/excerpts/ci_edff7e3.txt``).

Run 62 is the top's sign-off alone (``signoff run signoff/bbrx_top.toml -j 8
--record``) on the layouts of run 61, in its checkout brought to commit
6acf0ee, which adds the miss to ``tb/pending``. It gave SIGNOFF OPEN with
the same 29 checks passing and the same figures
(``runs/excerpts/run62_top_open.txt``).

The CI of commit d689eb3, which holds the listed miss, passed all 35 steps
in 40.0 minutes alone on the machine, with the top's function step at 23 of
30 as a listed miss (``runs/excerpts/ci_d689eb3.txt``).

The project's checks were run by hand on the layouts of run 61, since make
stopped at the top's FAIL. Flat timing at both corners and both
RC corners, the clock gates, the power table (after run 62 had written the
top's report), the clock window, the clock tree, the shift exceptions, scan
shift at both levels, the four-state reset check and the final netlists'
equivalence all passed, each with its check-of-check where it has one
(``runs/excerpts/run61_checks.txt``). Every lane is inside its clock window
with leads of 0.083 to 0.140 ns and 0.210 ns or more to spare, and the
scan_clk spread is 0.729 ns, 0.774 ns at maximum RC.

5. Figures
==========

The figures of release 1.5 (run 61) are compared with release 1.4's (run
57) in the following table.

============================== ==================== ====================
Figure                         Release 1.4 (run 57) Release 1.5 (run 61)
============================== ==================== ====================
Lane cells, synthesized        31,032               32,298
Lane outline                   770.4 x 1,727.5 um   777.6 x 1,750.1 um
Top outline                    3,196.8 x 1,988.3 um 3,199.7 x 2,011.0 um
Lane power, workload           10.15 mW             10.63 mW
Top power, workload            64.71 mW             66.50 mW
Lane setup / hold              +4.670 / +0.073 ns   +4.674 / +0.082 ns
Top setup / hold               +1.128 / +0.103 ns   +1.397 / +0.077 ns
Flat scan_clk spread, slow     0.624 ns             0.729 ns
Lane mutants, all / control    26 / 18 of 30 / 20   26 / 18 of 30 / 20
Top mutants, all / control     26 / 19 of 30 / 20   24 / 18 of 30 / 20
============================== ==================== ====================

6. Not checked
==============

* The release bars were not run on release 1.5.
* The search's sensitivity at low signal-to-noise ratio was not compared
  with release 1.4's. Every search decision now carries 31.25 kHz of offset
  for a transmitter without one.
* The noise-alone runs of the ``limits`` group cover 96,000 samples per tap
  count, too few to measure the false detection rate at CORR_THRESHOLD 54.
* No simulation of the netlist beyond the sign-off's own was run.
