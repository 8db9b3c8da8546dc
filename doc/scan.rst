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
segments in shift order from ``scan_in``. The figures come from the ECO
result of the lane in run 29 (commit bb07fdc), as the floorplan check
(``make check-routed-lane``) traced it.

===== ========= ======= ======= ===============================================================
Chain Port bit  Flops   Latches Segments in shift order (flops)
===== ========= ======= ======= ===============================================================
0     0         2810    2       correlator gate (1410), decode gate (991), clk_lane ungated (409)
1     1         2809    2       clk_lc (308), clk_lane ungated stripe (2193), clk_lc (308)
===== ========= ======= ======= ===============================================================

The chains of the top are listed in the next table, counted the same way
on the ECO result of the top in run 29. Chains 2k+2 and 2k+3 run from the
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
112.4 us, to load. The chains before balancing, on the RTL of commit
a68f661, are compared with those of run 29 in the following table. Load
time is that of the level's longest own chain at 40 ns.

===== ======================= ======================= =========== ==========
Level Flops before (latches)  Run 29 (latches)        Load before Load after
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

2.1 Hold Exceptions in Shift
----------------------------

The shift constraints of each level remove hold checks inside the one shift
clock at two groups of registers. Both exceptions rest on the scan flop's
next state, which with SCE at 1 is its SCD input whatever its D input is.
The exceptions are listed in the following table.

===== =========================== =============================== ==========================================
Level Constraint section          Pins                            Reason
===== =========================== =============================== ==========================================
lane  Synchronizer first stages   ``*.stage1$*/D``                every reader of the first stage ignores it
top   Synchronizer first stages   ``*.stage1$*/D``                every reader of the first stage ignores it
top   Handshake words             ``*_sink.data_out*/D``          the register loads its scan input
===== =========================== =============================== ==========================================

A synchronizer's first stage is kept off the chains. In a data
synchronizer its output goes to the D pin of the second stage, a scan flop,
in the handshake synchronizers through the one gate of their synchronous
clear. With scan_en at 1 the second stage loads its scan input, so nothing
that the first stage captures during shift is used. The first stage of a
reset synchronizer has its D pin tied high, so no timing path ends there
and the exception removes nothing. The registers that take a handshake word
on the far side of a clk_lc crossing at the top are scan flops, and with
scan_en at 1 their D pin is not captured.

``make check-shift-exceptions`` proves both arguments on each level's final
netlist (the ECO result by default, or the netlists named by
``EXCEPTIONS_LANE`` and ``EXCEPTIONS_TOP``), read with the slow Liberty of
the cell library. The patterns are read from the ``set_false_path -hold``
lines of each constraint section above and matched against the netlist's
instance names as the timer matches them. A hold exception to pins in any
other section, or a pattern that matches no register, fails the check. For
every first stage the check follows the output through all combinational
cells and requires the following:

* the register is not a scan flop,
* no output port, scan input or black-box pin is reached,
* every register reached takes the value on a D pin that the scan enable
  masks in its Liberty next state, unless the first stage's own D pin is
  tied to a constant,
* the SCE pin of every such register is 1 with the scan_en port at 1,
  traced back through buffers and inverters only, with their polarity.

Every handshake word register must be a scan flop with the same SCE rule.
At the top the lane instances are black boxes, and the scan_en pin of each
must also trace back to the scan_en port. A cell that is not in the
Liberty, a pin of unknown direction or a construct that cannot be read
fails the check wherever the proof meets it. Both levels take about 3 s on
one thread.

The results on the ECO results of run 33 are given in the next table.

===== ============= ========= =============================================== ======
Level Exception     Registers Loads                                           Result
===== ============= ========= =============================================== ======
lane  first stages  44        42 scan flop D pins (4 through a gate), 2 tied  pass
top   first stages  14        12 scan flop D pins (10 through a gate), 2 tied pass
top   handshake     159       SCE from scan_en in every register              pass
===== ============= ========= =============================================== ======

Together with the two second stages of the reset synchronizers, the first
stages account for the 46 flops of the lane and the 16 of the top that are
kept off the chains (section 1). The scan enable trees are built of
buffers and inverter pairs, and every SCE pin reached lies behind an even
number of inverters, from none to ten. At the top the scan_en pins of all
four lane instances come from the scan_en port in the same way.

``make check-shift-exceptions-broken`` damages each netlist in memory and
must see the check fail and name the damaged register. Both runs on run 33
failed as the following table shows.

===== ============================================================ ==================================================
Level Damage                                                       Failure
===== ============================================================ ==================================================
lane  ``u_config.u_request_sync.stage1`` also drives the D pin     the first stage reaches a pin that is not a scan
      of the clk_lc reset synchronizer's second stage              flop's data pin
top   SCE of ``u_config_decode.gen_lane[2].u_rf_sink.data_out[7]`` the register's SCE comes from constant 0, not from
      tied to 0                                                    the scan_en port
===== ============================================================ ==================================================

The proof is structural. It reads the netlist with scan_en at 1 and
assumes that scan_en stays at 1 in every shift cycle. It does not simulate
and does not time any path, so the hold of each second stage's scan input
is still left to the shift timing of section 5, and the capture cycle with
scan_en at 0 is outside it. The scan enable trace accepts buffers and
inverters only, so a gate on that path fails the check rather than being
evaluated with test_mode and the resets at their shift values. At the top
the inside of each lane instance is covered by the lane's own run.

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

The results in the following table are from the ECO results of run 29
(commit bb07fdc), whose chains are those of section 1. The release build
stopped at the lane's sign-off, before its own scan targets, so ``make
scan-lane scan-top`` was run on the databases of run 29 in a second
checkout of the same commit. Every chain measured the length found in its
database, no bit was wrong, and both levels passed the balance check
(longest over shortest 1.000 in the lane and 1.001 at the top). The
four-state runs in Icarus Verilog were not repeated on run 29, and their
rows are those of the routed levels of commit 1a7471a, which have the same
chain lengths.

========= ========= ============== ======== ======== ======= ============
Level     Build     Simulator      Chains   Passed   Failed  Balance
========= ========= ============== ======== ======== ======= ============
lane      run 29    Verilator      2        2        0       1.000, pass
top       run 29    Verilator      10       10       0       1.001, pass
lane      1a7471a   Icarus         2        2        0       1.000, pass
top       1a7471a   Icarus         10       10       0       1.001, pass
========= ========= ============== ======== ======== ======= ============

Both Verilator runs of run 29 shifted 6420 cycles, with a flush of 2876.
In the four-state runs no output bit was unknown once the flush had
reached it. Stages 3_place, 4_cts and 5_route were not run on either
layout. They last passed on a build of the RTL before the record output,
``smp_gain`` and the synchronous clears were added, with one chain per
tree.

The runs with a damaged netlist were also made on the databases of run 29,
and failed as the next table shows. The unbalanced top is that of commit
a68f661, whose chains were stitched one per tree.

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

Shift timing is given in the following table. The lane's rows are from the
sign-off command's slack check in run 29 (extracted parasitics, 5%
derates). Run 29 stopped after the lane's sign-off, so neither the top's
sign-off nor the project's flat timing across the top and its four lanes
(``make flat-timing``) ran on its layouts. Those rows are still the figures
of the routed levels of commit 1a7471a and were not refreshed. Shift setup
is worst on links out of a lockup latch, which launch on the falling edge.

========================================= ======= ========== ========== ==========
Figure                                    Build   Slow       Typical    Fast
========================================= ======= ========== ========== ==========
Lane, shift setup (ns)                    run 29  +16.736    +17.470    +17.887
Lane, shift hold (ns)                     run 29  +0.267     +0.161     +0.075
Top, shift setup (ns)                     1a7471a +16.735    +17.558    +18.043
Top, shift hold (ns)                      1a7471a +0.330     +0.191     +0.110
Flat, shift setup (ns)                    1a7471a +16.610    --         +17.921
Flat, shift hold, every endpoint (ns)     1a7471a +0.205     --         +0.083
Flat, shift hold inside the lanes (ns)    1a7471a +0.205     --         +0.083
Flat, scan_clk spread (ns, limit 0.8)     1a7471a 0.464      --         0.216
========================================= ======= ========== ========== ==========

The lane's shift figures of run 29 are timed with the early and late
source latency that its shift SDC gives clk_lc, after the ECO repaired
shift hold between its two trees. That spread falls short of the top of
run 29 at the slow corner (BBRX Integration Notes, section 9.3). In
run 29 the lane's sign-off passed 29 checks and failed its SDC check alone,
because the sign-off command accepts a source latency only on a clock, not
on a port (``read/shift: clk_lc: set a source latency on the clock, not on
a pin or port``). The lane's functional mode in run 29 has a worst setup
slack of +4.670 ns and a worst hold slack of +0.088 ns.

On commit 1a7471a the balanced chains left the functional mode clean as
well. The lane's worst setup slack was +4.670 ns and its worst hold slack
+0.086 ns, against +4.671 and +0.060 ns with the unbalanced chains of
commit a68f661. At the top they were +1.588 and +0.110 ns, against +1.772
and +0.109 ns. The hand-off netlists of run 29, written from the ECO
results of both levels, are proved equal to the RTL in functional mode
(``make handoff-check``). ``make equiv-lane-final equiv-top-final`` did not
run on run 29.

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
lockup latch for each change of tree or branch. It passes every chain
item at both levels on the layouts of commit b489953 (run 28) and of run
29. With the two roots of the lane swapped it fails both chains (``an end
off clk_lc``), which was not repeated on run 29.

The links into and out of a stripe are the longest of the chains, up to
1.41 mm in the lane and 1.79 mm at the top in run 29 (Manhattan distance
between the cells), and repair buffers them.

From the clock tree stage on, repair places inverter pairs on some chain
links, and some of them take their input from a functional inverter of the
launching flop. The data keep their polarity and the chains shift
correctly, but such a link shares a cell with functional logic.
