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
placement. A chain stays within one clock tree. Within a tree, a lockup
latch (``sg13g2_dllrq_1``) is placed wherever the chain passes from one
branch to another, where a branch is the set of flops behind one clock gate.
The latch is open while the clock of the launching branch is low, so the next
branch captures the bit half a cycle later whatever the skew between the two
branches. A lockup latch adds no shift cycle.

The chains of the lane are listed in the following table. The flops are the
scan flops on each clock tree of the routed lane of the signed-off layout.

===== ========= =========== ======= ======= ==============================================
Chain Port bit  Clock tree  Flops   Latches Branches in shift order
===== ========= =========== ======= ======= ==============================================
0     0         clk_lane    4869    2       ungated, correlator gate, decode gate
1     1         clk_lc      616     0       ungated
===== ========= =========== ======= ======= ==============================================

The chains of the top are listed in the next table, counted the same way on
the routed top of run 16. Chains 2k+2 and 2k+3 run from the top's scan
ports through lane k (``u_lane0`` to ``u_lane3``) and have no flop of the
top on them.

===== ========= ========================= ======= ======= ===================================
Chain Port bit  Clock tree                Flops   Latches Branches in shift order
===== ========= ========================= ======= ======= ===================================
0     0         clk_rf family             2367    1       clk_rf (2083), clk_adc gate (284)
1     1         clk_lc                    1308    0       ungated
2k+2  2k+2      clk_lane of lane k        4869    2       lane chain 0
2k+3  2k+3      clk_lc of lane k          616     0       lane chain 1
===== ========= ========================= ======= ======= ===================================

The longest chain therefore has 4869 flops and takes 4869 scan_clk cycles,
or 195 us at 40 ns, to load.

The flops kept off the chains are the two stages of each reset synchronizer
and the first stage of each data synchronizer, which in the lane include
the 32 bits of the Gray-coded sample count. In the signed-off layout the
lane has 46 such flops and the top 16.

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
fails as well.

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

The results in the following table are from a build of the RTL before the
record output, ``smp_gain`` and the synchronous clears were added, when the
lane's chains held 4496 and 338 flops and the top's 2246 and 1303. Every
chain measured the length found in its database, and no bit was wrong.
On the RTL of the signed-off layouts the simulation passes through every
chain of both levels in CI at commit c71043e (BBRX Plan Review, section 2),
but its figures are not tabulated here.

========= ======== ============== ======== ======== =======
Level     Stage    Simulator      Chains   Passed   Failed
========= ======== ============== ======== ======== =======
lane      3_place  Verilator      2        2        0
lane      4_cts    Verilator      2        2        0
lane      6_final  Verilator      2        2        0
lane      6_final  Icarus         2        2        0
top       3_place  Verilator      10       10       0
top       4_cts    Verilator      10       10       0
top       6_final  Verilator      10       10       0
top       6_final  Icarus         10       10       0
========= ======== ============== ======== ======== =======

Stage 5_route was not run. In the four-state runs every output was unknown
until the flush reached it and was known from then on. The runs with a damaged netlist failed as the next table shows.

========= ============ ============================================ ==================
Level     Damage       Result                                       Exit status
========= ============ ============================================ ==================
lane      swap         chain 0 measured 2997 flops against 4496     1
lane      cut          chain 0 marker never seen                    1
top       swap         chain 0 measured 1497 flops against 2246     1
========= ============ ============================================ ==================

A zero-delay simulation can still show a race where a flop and its
successor are clocked through different numbers of cells. No chain showed
one, so no link is reported as hold-critical from the simulation.

5. Notes on the Stitched Chains
===============================

Lockup latches are placed at every change of clock gate within a tree,
which is more than the change of tree that the specification asks for. The
lane has two and the top one. They cost a cell each and remove the skew of
the gated branches from hold on those links.

From the clock tree stage on, repair places inverter pairs on some chain
links, and some of them take their input from a functional inverter of the
launching flop. The data keep their polarity and the chains shift
correctly, but such a link shares a cell with functional logic.
