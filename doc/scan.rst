.. ==========================================================================
.. scan.rst : scan chains and their shift simulation
.. ==========================================================================

=====================
BBRX Scan Chains
=====================

1. Design
=========

Every register of BBRX is a scan flop on a chain, except the flops of the
synchronizers. Scan flops replace the plain flops after the floorplan, and
the chains are stitched in placement order after the first global
placement (``flow/scan_stitch.tcl``). Each level has two chains of its own,
and the chains of a level are balanced to within one flop of each other,
because the test time follows the longest chain. Shift runs at the scan_clk
period of 40 ns (25 MHz).

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. In functional mode the
constraints time those ports on the clock of the chain's own tree (clk_lane
and clk_lc in the lane, clk_rf and clk_lc at the top), so every chain
starts and ends on that tree. Balancing moves flops from the longest chain
to the shortest. The flops moved are a north-to-south stripe of the longest
chain's largest branch, cut at a vertical line on the side nearer the
shorter chain's own flops. The stripe is placed inside the shorter chain,
after its first branch, or between the two halves of its only branch, so
that both ends of that chain stay on its own tree. Each branch and each
stripe is taken in a snake order that starts and ends at the north edge,
where the scan ports are, and a branch is halved along that order.

A lockup latch (``sg13g2_dllrq_1`` with RESET_B tied high, named
``scan_lockup_<chain>_<count>``) is placed wherever a chain passes to
another clock tree or to another branch of its tree, where a branch is the
set of flops behind one clock gate. The latch follows the last flop of the
launching branch and takes that flop's clock, so it is open while that
clock is low. A bit therefore leaves the latch on the falling edge of the
launching clock, and the next branch captures it on its following rising
edge, which keeps shift hold safe for any skew between the two branches up
to half a period. A lockup latch adds no shift cycle.

The chains of the lane are listed in the following table, with their
segments in shift order. The figures come from the routed lane built from
commit 1a7471a.

===== ========= ======= ======= ===============================================================
Chain Port bit  Flops   Latches Segments in shift order (flops)
===== ========= ======= ======= ===============================================================
0     0         2810    2       clk_lane ungated (409), correlator gate (1410), decode gate (991)
1     1         2809    2       clk_lc (308), clk_lane ungated stripe (2193), clk_lc (308)
===== ========= ======= ======= ===============================================================

The chains of the top are listed in the next table, counted the same way
on the routed top of the same commit. Chains 2k+2 and 2k+3 run from the
top's scan ports through lane k (``u_lane0`` to ``u_lane3``) and have no
flop of the top on them.

===== ========= ======= ======= ===============================================================
Chain Port bit  Flops   Latches Segments in shift order (flops)
===== ========= ======= ======= ===============================================================
0     0         1838    1       clk_adc gate (284), clk_rf (1554)
1     1         1837    2       clk_lc (654), clk_rf stripe (529), clk_lc (654)
2k+2  2k+2      2810    2       lane chain 0
2k+3  2k+3      2809    2       lane chain 1
===== ========= ======= ======= ===============================================================

The longest chain has 2810 flops and takes 2810 scan_clk cycles, or
112.4 us, to load. The chains before balancing are compared in the
following table, on the same RTL (commit a68f661). Load time is that of the
level's longest own chain.

===== ======================= ======================= =========== ==========
Level Flops before (latches)  Flops after (latches)   Load before Load after
===== ======================= ======================= =========== ==========
lane  5003 (2), 616 (0)       2810 (2), 2809 (2)      200.1 us    112.4 us
top   2367 (1), 1308 (0)      1838 (1), 1837 (2)      94.7 us     73.5 us
===== ======================= ======================= =========== ==========

The top's two own chains are balanced with each other, but not with the
eight chains that pass through the lanes. Each of those holds a lane chain
of 2810 or 2809 flops, while the top has 3675 flops for its two own ports.
Its own chains could come within 10% of the lanes' chains only with at
least 2555 flops each, 5110 in all, and moving the top's flops onto the
lanes' chains would lengthen the longest chain. The test time of the top is
therefore set by the lanes' chains, at 112.4 us against 200.1 us before
balancing.

The flops kept off the chains are the two stages of each reset synchronizer
and the first stage of each data synchronizer, which in the lane include
the 32 bits of the Gray-coded sample count. No chain can therefore end on a
synchronizer's first stage. The lane has 46 such flops and the top 16.

2. Shift Mode
=============

Shift mode is entered with the inputs in the following table. The clock
multiplexers then give scan_clk to both trees, the clock gates are forced
open by their test enable, and every synchronized reset follows its raw
port (BBRX Interface Description, section 9).

=========== ========= ===================================================
Input       Value     Note
=========== ========= ===================================================
test_mode   1         selects scan_clk at both clock multiplexers
scan_en     1         every scan flop takes its scan input
rst_rf_n    1         inactive
rst_lc_n    1         inactive
scan_clk    40 ns     top only. At the lane, clk_lane and clk_lc carry it
=========== ========= ===================================================

3. Shift Simulation
===================

3.1 Method
----------

The netlist of each level is written from its layout database, and every
chain is traced in the same database from ``scan_in`` to ``scan_out``
through buffers, delay cells, inverters and, at the top, the lane
instances. The trace gives the expected length of each chain, and it fails
on a chain that forks, loops, inverts its data or ends at the wrong port,
and on any scan flop that is on no chain. At the top the four lane
instances are bound to the lane netlist of the same stage.

The netlists are simulated with zero delay in Verilator, or in Icarus
Verilog where unknown values must be seen. The cells are
modelled from the typical Liberty of the cell library, the clock gates by a
model of the project's own (their Liberty gives no function), and the
SRAMs by the kit's functional models. In Verilator every flop starts from a
random value, and in Icarus Verilog from the unknown value.

Every ``scan_in`` bit receives the same stream at once. The stream is the
pattern 0011 repeated until every chain is full, then the 32-bit marker
FF00A5C3 (hexadecimal, most significant bit first), then 0011 again. The
functional clocks of the top run at their own rates, and the functional
data inputs change to random values every cycle, since neither may reach a
chain in shift mode.

A chain passes when all of the following hold:

* the last 64 pattern bits and the marker appear at its ``scan_out``,
* the number of cycles from a bit in to the same bit out equals the
  number of flops found in the database,
* every output bit from that point to the end of the run equals the input
  stream delayed by that number of cycles,
* no output bit in that range is unknown.

A run that cannot build, cannot start or records fewer cycles than it drove
fails as well. The trace also counts the lockup latches of each chain, and
a level fails when its own chains (those that pass through no lane
instance) are out of balance, that is when the longest holds more than 1.10
times the flops of the shortest.

3.2 Commands
------------

The netlists must be written by the program that wrote the databases, which
is given with ``--router``. The make include ``tools/scan.mk`` sets it in
``SCAN_SHIFT``, and the two targets are as follows.

.. code-block:: make

   scan-lane:
   	$(SCAN_SHIFT) --level lane

   scan-top:
   	$(SCAN_SHIFT) --level top

``SCAN_STAGE`` selects the database (``3_place`` by default, or
``4_cts``, ``5_route`` and ``6_final``). ``--break swap`` swaps the scan
inputs of two flops of chain 0 in a copy of the netlist, and
``--break cut`` ties one of them low, and ``--simulator icarus`` runs the
four-state simulation. Output is written to ``build/scan/<stage>/<level>``.
In Verilator the lane takes about 35 s and the top about 70 s on two
threads. Icarus Verilog takes about 5 minutes for the lane and 40 minutes
for the top on one thread.

3.3 Coverage
------------

The simulation checks connectivity, order and polarity of every chain and
the shift-mode control of clocks, gates and resets. It does not check
timing. Hold on chain links, including the links through the lockup
latches and between a lane's two clock pins, is covered by the project's
flat timing in shift mode. Verilator is a two-state simulator, so the
check for unknown bits has no effect there, and random start values stand
in for it. The four-state run in Icarus Verilog makes that check.

4. Results
==========

The results in the following table are from the routed levels built from
commit 1a7471a, whose chains are those of section 1. Every chain measured
the length found in its database, no bit was wrong, and both levels passed
the balance check (longest over shortest 1.000 in the lane and 1.001 at
the top).

========= ======== ============== ======== ======== ======= ============
Level     Stage    Simulator      Chains   Passed   Failed  Balance
========= ======== ============== ======== ======== ======= ============
lane      6_final  Verilator      2        2        0       1.000, pass
lane      6_final  Icarus         2        2        0       1.000, pass
top       6_final  Verilator      10       10       0       1.001, pass
top       6_final  Icarus         10       10       0       1.001, pass
========= ======== ============== ======== ======== ======= ============

In the four-state runs no output bit was unknown once the flush had
reached it. Stages 3_place, 4_cts and 5_route were not run on this layout. They last
passed on a build of the RTL before the record output, ``smp_gain`` and the
synchronous clears were added, with one chain per tree. The runs with a
damaged netlist or unbalanced chains failed as the next table shows. The unbalanced top is
that of commit a68f661, whose chains were stitched one per tree.

========= ============ ============================================= ===========
Level     Damage       Result                                        Exit status
========= ============ ============================================= ===========
lane      swap         chain 0 measured 1873 flops against 2810      1
lane      cut          chain 0 marker never seen                     1
top       swap         chain 0 measured 1225 flops against 1838      1
top       unbalanced   own chains of 2367 and 1308 flops, 1.810      1
========= ============ ============================================= ===========

A zero-delay simulation can still show a race where a flop and its
successor are clocked through different numbers of cells. No chain showed
one, so no link is reported as hold-critical from the simulation.

5. Shift Timing
===============

Shift timing of the routed levels of commit 1a7471a is given in the
following table, from the sign-off command's slack check (extracted
parasitics, 5% derates) and from the project's flat timing across the top
and its four lanes (``make flat-timing``). Shift setup is worst on links
out of a lockup latch, which launch on the falling edge.

========================================= ========== ========== ==========
Figure                                    Slow       Typical    Fast
========================================= ========== ========== ==========
Lane, shift setup (ns)                    +16.691    +17.543    +18.023
Lane, shift hold (ns)                     +0.237     +0.142     +0.086
Top, shift setup (ns)                     +16.735    +17.558    +18.043
Top, shift hold (ns)                      +0.330     +0.191     +0.110
Flat, shift setup (ns)                    +16.610    --         +17.921
Flat, shift hold, every endpoint (ns)     +0.205     --         +0.083
Flat, shift hold inside the lanes (ns)    +0.205     --         +0.083
Flat, scan_clk spread (ns, limit 0.8)     0.464      --         0.216
========================================= ========== ========== ==========

The functional mode stayed clean as well. The lane's worst setup slack is
+4.670 ns and its worst hold slack +0.086 ns, against +4.671 and +0.060 ns
with the unbalanced chains of commit a68f661. At the top they are +1.588
and +0.110 ns, against +1.772 and +0.109 ns. Sign-off's electrical,
crossings, clocks, structure, constrained and exceptions checks pass at
both levels. The routed
netlists of both levels are proved equal to the RTL in functional mode
(``make equiv-lane-final equiv-top-final``).

6. Notes on the Stitched Chains
===============================

Lockup latches are placed at every change of clock gate within a tree as
well as at every change of tree. The lane has four and the top three. They
cost a cell each and remove the skew between the trees and of the gated
branches from hold on those links.

A chain that borrows a stripe crosses from one tree to another and back,
as the BBRX Receive Baseband Datasheet (section 2.3) allows, between
lockup latches, with both ends on the tree of its scan ports. In functional
mode such a link is a path between clk_lc and the family, bound by the same
maximum delay as the other crossings between them, and ``scan_en`` at 0
keeps it from reaching a register.

The project's floorplan check (``make check-lane check-routed-lane`` and
the same for the top) follows each chain from its ``scan_in`` port to its
``scan_out`` port and requires both ends on the tree of its ports and one
lockup latch for each change of tree or branch. On the layout of commit
b489953 (run 28) it passes every chain item at both levels. With the two
roots of the lane swapped it fails both chains (``an end off clk_lc``).

The links into and out of a stripe are the longest of the chains, up to
1.54 mm in the lane and 1.46 mm at the top (Manhattan distance between the
cells at placement), and repair buffers them.

From the clock tree stage on, repair places inverter pairs on some chain
links, and some of them take their input from a functional inverter of the
launching flop. The data keep their polarity and the chains shift
correctly, but such a link shares a cell with functional logic.
