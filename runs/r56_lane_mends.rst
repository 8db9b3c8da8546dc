.. ==========================================================================
.. r56_lane_mends.rst : runs 56 to 58, four design mends
.. ==========================================================================

====================================
Runs 56 to 58: Four Design Mends
====================================

1. Cause
========

Four faults were found in the design of release 1.3 by reading it against
the BBRX Interface Description, the Lane Integration and Lane Back End
specifications, the datasheet and the Bluetooth Core Specification.

* A packet that starts while neither payload buffer is free is dropped at
  its start in the payload buffer's write side, but the decoder's early
  pulse went to the record output unchecked. The dropped packet got an
  early record and never its full record, so a link controller that waits
  for the full record before committing (Interface Description, section
  3.1) stopped committing that lane.
* The decoder read the LENGTH field of a DH3 or DH5 payload header from
  bits 11:3, where every two-byte payload header holds it in bits 12:3. A
  field of 512 + n stored 2 + n bytes without LENGTH_ERROR.
* The lane's configuration port wrote its last holding register and raised
  ``request`` on one clk_lc edge, and the top's handshake source loaded its
  held word and raised ``request`` on one edge. A ``rst_lc_n`` asserted just
  before that edge, whose tree is bounded only by the 5.0 ns maximum delay
  of the constraints, could clear the port register before the edge and
  reach ``request``'s own reset pin after it. ``request`` then pulsed while
  the holding register kept the old word or went metastable, and a lane
  could load a mixed set.
* The lane accepted ``CHANNEL_TAPS`` from 8 to 40 without meeting its
  functions at every count.

2. Fix
======

Each mend is a commit of its own, with a test that fails on the design
before it, except the third, as below.

============================== ===================================== =====================================
Mend                           Test                                  Before the mend
============================== ===================================== =====================================
Early record only while the    lane port bench, drop_early           record 3, an early record of the
write side holds a claimed     (doc/verification.rst, section 3.11)  dropped packet 2, and no full record
buffer (8a169bc)                                                     with its timestamp
LENGTH from bits 12:3 of every decoder unit bench, six BR packets    header 1b300002 against 1b3000b9,
two-byte payload header        with LENGTH fields 512, 517 and 552   24 errors
(430724b)
Holding write a cycle or more  reset sweeps of the configuration     none, see below; the assertion fails
before request: registered     and handshake unit benches, and an    on a decode without the load at the
commit in the lane (76e18a0),  assertion that a send follows a load  COMMIT header
early load at the top
(841d738)
Lane accepted at 36 taps only  lane top unit run elaborates the      34 and 38 taps elaborated without
(3d897a1)                      lane at 34, 36 and 38 taps            error
============================== ===================================== =====================================

No simulation failed on the reset race before its mend, because the
simulator gives a reset no delay: it reaches every register in the same
instant, so the port register, the holding register's enable and
``request`` all see it together and ``request`` never rises. The race needs
a reset tree whose arrival differs by register, within the 5.0 ns that the
constraints allow. In both mends the holding write comes at least one edge
before the edge that raises ``request``, so a reset that meets the write
edge reaches every register of that side within 5.0 ns, long before the
next edge 20.8 ns later, and ``request`` cannot rise. The lane raises
``request`` a cycle later. The top loads the held word a cycle earlier
instead: the front-end group with the packet's last write, from the
shadow's next value, and the tuning word while the COMMIT header is decoded
and while it waits for its lane. The configuration bench's reset sweep (160 offsets, 1.3 ns apart)
and the handshake bench's resets passed unchanged after the mend.

The tap count is bounded by measured figures. Below 36 taps the lane front
bench's interference cases fail (32 and 34 taps in run 23, and 8 taps).
Above it the early record comes later than 2 us plus four clk_lc cycles
at ``lc_out``: the top-level bench, built on a scratch copy of the RTL with
the lane at 38 taps, presented two early records of ``r1_3dh5`` at 2,100
and 2,114 ns after their header on air against 2,083 ns, where at 36 taps
the latest of the twelve runs came at 2,004 ns (``edr_mix``). Synthesis
stops with the check's message at another count. Verilator reports it as
a warning, which a build with ``-Wno-fatal`` lets through, so the unit
check promotes that warning to an error.

The top first raised ``request`` a cycle later as well (76e18a0). That made
every COMMIT one clk_lc cycle longer, which moved one ID record of the
bench's ``reset_rf`` run by two AGE units, and the run failed at both
levels (``lane 3 ID record 5 AGE 23 where the bench measures 47.9 +/-
24``). Builds of the bench with one crossing mended at a time showed that
the top's tuning word crossing alone moved it. Every AGE word of the bench
reads 19 to 24 units below the bench's measurement, because the bench takes
the first lane sample at the release of ``rst_rf_n`` while the channelizer's
first valid output and the crossbar put it 61 to 68 clk_rf cycles later,
so a change of the commit timing can cross its window of 24. The bench is
held as released, so a correction of its hit time (c5ba016) failed the
sign-off's lock check and was reverted (1690135). The top's mend was then
made to keep the transfers' cycle timing (841d738), and the bench passes at
both levels with every AGE word as before.

3. Sign-off
===========

Two starts of the sign-off from clean checkouts came before it and are not
counted as runs: at commit 39c0ced the lane's bench failed ``reset_rf`` and
the run was stopped, and at commit c5ba016 the lane's lock check failed on
the changed bench. Run 56 is ``make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 841d738, with
``build/`` empty. Both levels gave
SIGNOFF PASS, the lane with 29 checks (mutants 26 of 30 over all modules
and 18 of 20 in control logic, as in release 1.3) and the top with 30. The
lane drew 10.15 mW, against 10.34 mW in release 1.3, with setup +4.670 ns
and hold +0.073 ns. The project's checks stopped at the clock window in
shift, which two lanes missed at the slow corner with the hand-off's SPEF
at maximum RC:

.. code-block:: text

   u_lane1  slow   max RC   1.272 /  1.405   0.921 /  1.018   0.350 / 0.387  -0.037  OUTSIDE
   u_lane2  slow   max RC   1.248 /  1.379   0.914 /  1.010   0.334 / 0.369  -0.019  OUTSIDE
   clock window: 2 lane figures outside the 0.350 ns window

The top's tree matching reads the mean arrival at its registers, which
were 0.083 ns apart, under its threshold of 0.1 ns, so no buffer was added,
while the lanes' clk_lc pins led their clk_lane pins by up to 0.229 ns
with the placement's estimates. The new step after it (ecc01d7, BBRX Layout
Flow, section 1) adds buffers on the clk_lc root until that lead is within
0.12 ns. A build of the same commit in the working tree added two buffers
(lead 0.027 ns), and ``make clock-window`` then read leads of 0.018 to
0.110 ns, with 0.240 ns or more to spare, and ``make flat-timing`` passed.

Run 57 is the same command from a clean checkout of commit ecc01d7. The
lane's DEF file has the MD5 sum of run 56's (e3682658...), and the top's
(e9b48bf5...) that of the working tree's build. Both levels gave SIGNOFF
PASS, and the project's checks passed, the clock window with leads of 0.018
to 0.110 ns. The figures are given in the following table, with release
1.3's (run 54).

============================== ==================== ====================
Figure                         Release 1.3 (run 54) Release 1.4 (run 57)
============================== ==================== ====================
Lane power                     10.34 mW             10.15 mW
Top power, four lanes included 65.37 mW             64.71 mW
Lane setup / hold              +4.672 / +0.071 ns   +4.670 / +0.073 ns
Top setup / hold               +1.654 / +0.080 ns   +1.128 / +0.103 ns
Lane / top cells, synthesized  31,019 / 20,363      31,032 / 20,447
Top outline                    3191.0 x 1988.3 um   3196.8 x 1988.3 um
Lane mutants, all / control    26 of 30 / 18 of 20  26 of 30 / 18 of 20
Top mutants, all / control     27 of 30 / 19 of 20  26 of 30 / 19 of 20
Largest lead at the lane pins  0.206 ns (run 42)    0.110 ns
============================== ==================== ====================

The top's setup slack fell by 0.53 ns. Its worst path in the functional
mode runs from a scan lockup latch to a scan data pin of the half-band
(``scan_lockup_0_6/Q`` to ``even_line_q[88]/SCD``), which that mode times
although ``scan_en`` holds the chains. The cause of the change was not
traced. The
proof of the top's mutant 13 did not finish in run 57, as in run 55, so the
top caught 26 of 30 with the lane pair bench. The test command passed all
35 steps at ecc01d7 in 40.4 minutes beside run 57 (``excerpts/ci_ecc01d7.txt``),
and the sign-off's excerpt is ``excerpts/run57_signoff.txt``.

4. Release Bars
===============

Run 58 is ``signoff run`` with ``--release`` at eight jobs on the layouts of
run 57. The lane failed on its mutant score alone, 29 checks passing:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2015 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)

The survivors are those of run 57 with mutant 14, which only the lane port
bench catches. The top's release run was started beside the lane's, at
six jobs, once the lane's report was due before the top's levels check,
and it was stopped at the end of the session before its DRC and mutant
checks ended. Its levels check would read the lane's failed verdict. The excerpt
is ``excerpts/run58_release.txt``.

5. Not Checked
==============

* The top's release bars on these layouts (run 58 stopped). The
  sign-off's note of run 57 gives 83.3% by the bench as released at the
  top, under the bar of 85%, with mutant 13 unproved.
* The decoder's CRC over the stored limit with a valid CRC there: the model
  gives CRC_OK 0 for every LENGTH_ERROR and no case has a valid CRC.
* The tap count's ISI figure at 8 taps for 8DPSK was not measured; the
  lower bound rests on the interference cases.
* The reset race itself has no simulation. The argument is by timing: the
  reset reaches every register within the 5.0 ns maximum delay of the
  constraints, well inside one clk_lc period.
