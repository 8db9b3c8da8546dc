.. ==========================================================================
.. r38_clock_gating.rst : record of the bank clock gates for power
.. ==========================================================================

=============================================
Runs 38 to 44: Bank Clock Gates for Power
=============================================

1. Cause
========

Release 1.3 sets power goals of 14.6 mW for the lane and 85.0 mW for the
top. Run 38, ``make signoff`` of commit 711afee on this machine, rebuilt
release 1.2 with its figures unchanged: 19.46 mW in the lane and 106.79 mW
at the top, both SIGNOFF PASS. In the lane the registers took 13.07 mW and
the clock tree 4.96 mW (``make power-table``), while ``make load-fractions``
found the channel filter's lines loading in a quarter of the clk_lane
cycles, the correlator's decisions in 5% and its snapshots in 1.6%.

2. Fix
======

Bank clock gates in the RTL, each through the clock-gate wrapper with
``test_mode`` as its test enable (Receive Baseband Datasheet, section 10).
The registers behind a gate keep their own load conditions, so the cell
area and the floorplan stay those of release 1.2. A first lane without them
(commit 2af2bd5, 9.68 mW) lost 5,000 multiplexers, and its outline, which
the payload SRAMs' width and the 1.6:1 die fix, then routed at 58.5%
against 62%.

The layout needed three changes. The top's SDC named its dividers by a
search that the new gates also matched. The first gated top (run 39) ended
scan chain 0 on a channelizer register behind its gate, 0.235 ns ahead of
scan_clk's mean arrival, and missed hold at ``scan_out[0]`` by 0.028 ns at
the fast corner, so each chain now starts and ends on its tree's ungated
branch. The same top routed at 64.5%, so the top's growth allowance went
from 6.2% to 7.1%.

Run 40 tried each lane gate at the centre of its bank, with the gates of
banks over 600 um across cloned (11 clones). It drew 10.44 mW against 10.51
mW, but every register's clock arrived 0.35 ns later, so it was not taken.

Run 41 (commit 7101c7d) stopped at the lane. Its RTL check could not read
the CORDIC's stage arrays, now written under several gated clocks, as
flip-flops (``$mem_v2``). Commit da4edfd gave each stage its own registers.

3. Runs
=======

The figures of release 1.2 and of the gated layouts are compared in the
following table.

============================== ================= ================= =======
Figure                         Run 38            Run 42            Goal
============================== ================= ================= =======
Lane power, workload           19.46 mW          10.34 mW          14.6 mW
Top power, four lanes included 106.79 mW         65.37 mW          85.0 mW
Lane setup / hold              +4.67 / +0.060 ns +4.67 / +0.071 ns >= 0
Top setup / hold               +1.42 / +0.075 ns +1.65 / +0.080 ns >= 0
Lane utilization, routed       62.2%             62.3%             62%
Top utilization, routed        64.3%             64.1%             64%
============================== ================= ================= =======

Run 42 passed every check of both levels but three. The lane's mutants
caught 25 of 30 against 26:

::

  FAIL  mutants      1 of 2 items passed, 1608 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
        equivalent, 2 set aside)
        note: survivor 14 (all): rtl/bbrx_lane.sv:94: sample_valid is never reset

The top failed only its levels check, which needs the lane's PASS, and both
failed the record check against release 1.2's figures. The project's own
checks all passed on run 42's layouts: flat timing, the clock window (every
lane inside 0.35 ns, the narrow window failing as it must), the clock tree,
the shift exceptions, scan shift, the four-state reset check and the
equivalence of both final netlists.

Run 43, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 38558f6, built DEF files equal to run 42's and gave the same figures.
With the lane's mutant score listed in tb/pending it gave SIGNOFF OPEN at
both levels: the lane with 28 checks passed and its mutants open, the top
with 29 passed and its levels check open on the lane. It wrote
runs/signoff.csv. The project's checks all passed again.

4. Open
=======

The lane's mutant score stays open (tb/pending). The bench is held as
released, extra benches do not count at a release, and the design and the
draw are not changed to remove a survivor. Mutant 14 is the lost reset of
``sample_valid``, which no run can show (survivor probe 14). Gating capture
coverage is listed as lost in the datasheet.
