.. ==========================================================================
.. layout.rst : layout stages of both levels and the ECO
.. ==========================================================================

==================
BBRX Layout Flow
==================

1. Stages
=========

Each level is laid out by OpenROAD-flow-scripts from its synthesized
netlist and functional SDC, with the project's hooks in ``flow/``. The lane
is built first. Its ECO result gives the LEF and the timing views of each
corner, and the top is then built around four instances of that view. The
stages of one level are listed in the following table.

===== ===================== ===================================================== ==========================
Stage Name                  Work                                                  Result
===== ===================== ===================================================== ==========================
1     Floorplan             outline, macros, pins, taps, power grid, scan flops   ``2_floorplan.odb``
2     Placement             global placement, scan stitching, repair, legalizing  ``3_place.odb``
3     Clock tree            clock entry, tree, matching, port budgets, repair     ``4_cts.odb``
4     Routing               global and detailed routing, fill                     ``5_route.odb``
5     Finish                extraction, DEF, netlist, SPEF, GDS                   ``base/6_final.*``
6     ECO                   timing and design-rule repair, incremental routing    ``eco/6_final.*``
===== ===================== ===================================================== ==========================

``make layout`` runs all six stages on the lane, writes the lane's views
from ``eco/6_final.odb`` and its SPEF, and then runs them on the top. Every
later step reads the ECO result: the top's copy of the lane GDS, the layout
and floorplan checks, equivalence of the final netlist, flat timing, scan
shift and sign-off (``[files]`` in ``signoff/bbrx_*.toml``).

Each of the lane's three timing views is written in a session of its own
that holds only that corner's libraries (``scripts/lane_views.tcl``). With
several corners loaded, the fast view would take the slow corner's clock to
output and hide hold misses at the top. In the views of run 48 the first
entry of the lane's first clock-to-output table reads 3.09 ns in the slow
view, 1.96 ns in the typical view and 1.33 ns in the fast view.

The bank clock gates of release 1.3 are placed by two different rules. The
lane's gates stay where the global placer puts them, between the clock
entry and their banks. A trial that moved each lane gate to the centre of
its registers after global placement, and split every bank over 600 um
across into up to four parts with one gate each (11 clones), drew 10.44 mW
against 10.51 mW, but the lane's registers took their clock 0.35 ns later
(1.95 to 2.05 ns against 1.55 to 1.71 ns at the slow corner), because the
free tree then reaches each gate inside its bank. It was not taken. At the
top, the clock entry step ahead of the tree (``flow/clock_entry.tcl``)
moves every gate that drives no lane, which is the clk_adc divider and each
bank gate, to the centre of the registers it drives. The lane gates stay
where the floorplan fixed them, at the lanes' clock pins.

After the tree the top's clocks are matched in three steps
(``flow/post_cts.tcl``). Buffers on the clk_lc root after its test mux are
added one at a time while another would bring the mean arrival at its
registers nearer to clk_rf's. Each lane's clk_lane pin that arrives more
than 0.06 ns before the latest lane's then gets buffers in front of it, and
each lane's clk_lc pin that leads its clk_lane pin by more than 0.12 ns at
the slow corner with the placement's estimates, a third of the lane's clock
window, gets buffers in front of it (``LANE_ALIGN_TARGET``,
``LANE_CLOCK_PINS`` and ``LANE_LEAD_TARGET`` in ``flow/bbrx_top.mk``). The
last two steps touch only the lanes' pins, so the top's own registers keep
the first step's match.

The larger lanes of commit a88c64f, whose search kept a second decision
register, left the top's clk_lc registers 0.462 ns ahead of clk_rf. The
match then took its buffer count from the first buffer's step and stopped
0.107 ns past zero, and the lane window step put its buffers on the same
root. In shift the top's clk_lc registers became the latest of scan_clk,
0.823 ns after the lanes' payload SRAM clock pins, against the 0.8 ns limit.
On the same files with the three steps (commit 4eb0aad, built in a working
tree) the first step added four buffers (0.014 ns left), the second one
buffer at the clk_lane pins of lanes 2 and 3 and the third one buffer at
the clk_lc pins of lanes 0, 1 and 3, and the spread came to 0.649 ns. In run
61 (edff7e3), whose lanes are smaller, clk_lc already reached its registers
0.256 ns after clk_rf, the lanes' pins were within 0.025 ns of each other
and their leads 0.107 ns or less, so no step added a buffer, and the spread
was 0.729 ns. In run 57 the match added none (0.083 ns apart), and two root
buffers took the lead from 0.229 ns to 0.027 ns. Without the window step
the routed top of run 56 read leads up to 0.387 ns at maximum RC.

The scan stitch after the first global placement (``flow/scan_stitch.tcl``)
starts and ends each chain on its tree's ungated branch, which it splits
into two halves, one at each end of the chain. The scan ports are timed
against scan_clk's mean arrival, which a gated branch can lead or trail by
its own stage. The top's first layout with bank gates ended chain 0 on a
channelizer register behind its gate, 0.235 ns ahead of that mean arrival,
and missed hold at ``scan_out[0]`` by 0.028 ns at the fast corner.

2. ECO
======

2.1 Operation
-------------

The ECO (``flow/eco.tcl``) reads the level's routed database
``base/6_final.odb`` and repairs what sign-off would fail. Before it runs,
``flow/eco_timing.tcl`` times the database once for each mode and corner, in
a session of its own with that corner's libraries alone, because sign-off
times each corner alone and a divided clock would take the slow corner's
latency at the fast corner in a session that holds both. The ECO runs
twice, first with the functional SDC and then, on that result, with the
shift SDC, because one session holds one mode's constraints. Each pass
decides from the figures of its own mode:

* setup is repaired when the worst setup slack at either corner is below
  the setup margin,
* hold is repaired when the worst hold slack at either corner is below the
  hold margin,
* design rules (slew, capacitance, fanout) are repaired when either corner
  has a violation, or when a net's capacitance lies within the capacitance
  margin of its limit. The repair then keeps that margin.

The repair session loads both corners, so that a hold repair never breaks
setup at the slow corner. The fillers are removed and the repair runs
inside an incremental global route. Cells that the repair neither added nor
resized are locked while the new cells are legalized, so no routed cell
moves. Each net whose pins changed, or that touches an added or resized
cell, loses its wires and is routed again by the incremental global route
and the detailed router. Fill is then placed again. When nothing needs
repair, the database is written again unchanged and nothing is rerouted.

Every ECO ends with a design-rule check of the whole result, extraction
with the kit's rules, and ``eco/6_final.odb``, ``.def``, ``.v``, ``.spef``
and ``.sdc``. The GDS is streamed again by the flow's own merge, run as the
flow variant ``eco``. The same four timing sessions are then run on the
result.

The margins are given in the following table. They are make variables
(``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``, ``ECO_CAP_MARGIN``).

============ ======== ==========================================================
Margin       Value    Reason
============ ======== ==========================================================
Setup        0.05 ns  sign-off's extraction at maximum RC may read later wires
Hold         0.03 ns  sign-off read the run 21 lane's hold 0.018 ns below the ECO
Capacitance  12%      sign-off reads the slow corner with 1.12 times the wire
                      capacitance of this extraction. A lane output of run 67
                      at 280 fF here read 303.2 fF there, against 300 fF
============ ======== ==========================================================

The shift pass repairs hold on the paths between the lane's two clock
trees, which the functional SDC leaves untimed for hold because clk_lane and
clk_lc are unrelated there. In shift and in a capture cycle both trees are
driven by scan_clk, and the top delivers it to the two pins of a lane at
different times (BBRX Clock Tree Figures, section 3.2). The lane is closed
for clk_lc arriving up to the lane's clock window before or after clk_lane.
The window is set once, in ``constraints/bbrx_lane.clock_window.tcl``, and
``flow/bbrx_lane.shift.eco.sdc`` gives clk_lc an early and a late latency
that far either side of the scan_clk latency of the lane's shift SDC.
``make clock-window`` checks the built top against the same file (BBRX
Integration Notes, section 9.3).

The window is 0.35 ns. With the earlier window of 0.2 ns, flat timing of
the top of run 33 read a clk_lc lead of up to 0.236 ns. On the lane of run
42 the shift pass with 0.35 ns started from 351 hold misses at the fast
corner (worst -0.236 ns) and ended at +0.084 ns, with 384 cells added and
34 resized. On the lane of release 1.2 (run 36) it had started from 360
misses (worst -0.242 ns) and added 420 cells. The figures are those of the
flow's extraction with one RC model, not sign-off's extraction at minimum
and maximum RC, so the record is no sign-off result.

2.2 Record
----------

Each ECO writes its record to ``build/flow/LEVEL/eco/eco.rpt``. It lists
what was repaired (or that nothing was), the cells added, resized, moved
and removed, the nets rerouted, the router's violations after incremental
routing and those of the final check, and the worst setup and hold slack,
failing endpoints and design-rule violations before and after, for each
mode and corner. The record ends with ``ECO CLEAN`` or with an ``UNMET``
line for each miss left. A design-rule violation after the ECO stops the
build. Slack left negative does not, since the layout checks judge it
against the pending list.

2.3 Check
---------

``make eco-check-lane`` removes the hold buffers of the routed lane (74 in
run 42, ``tests/eco/remove_hold_buffers.tcl``), routes the nets again and
runs the ECO on that database as the variant ``eco_check``. The target
fails unless the input misses hold at the fast corner, the record names a
hold repair with cells added, and the result ends ``ECO CLEAN``. It is not
part of CI. On the lane of run 42 it took about 70 s at two threads and
passed. The input missed functional hold at the fast corner at 33
endpoints (worst -0.113 ns), and the ECO added 445 cells, resized 44 and
ended ``ECO CLEAN``.

3. Results
==========

The ECO results of run 42 (commit da4edfd) are given in the following
table, from each level's ``eco.rpt``.

===== ============== ===== ======= ===== ========== ================
Level Repaired       Added Resized Nets  Router DRC DRC after the ECO
===== ============== ===== ======= ===== ========== ================
lane  hold (shift)   384   34      704   0          0
top   nothing        0     0       0     --         0
===== ============== ===== ======= ===== ========== ================

The worst slack before and after the ECO is listed in the following table
for each mode and corner, in ns. The failing column counts hold endpoints
below zero before and after. No slew, capacitance or fanout violation was
found before or after at either level.

===== ===== ====== ================= =============== =======
Level Mode  Corner Setup             Hold            Failing
===== ===== ====== ================= =============== =======
lane  func  slow   +4.652 / +4.651   +0.248 / +0.245 0 / 0
lane  func  fast   +4.867 / +4.867   +0.085 / +0.084 0 / 0
lane  shift slow   +16.765 / +16.811 +0.070 / +0.245 0 / 0
lane  shift fast   +17.741 / +17.762 -0.236 / +0.084 351 / 0
top   func  slow   +1.633 / +1.633   +0.333 / +0.333 0 / 0
top   func  fast   +2.508 / +2.508   +0.114 / +0.114 0 / 0
top   shift slow   +16.933 / +16.933 +0.333 / +0.333 0 / 0
top   shift fast   +18.050 / +18.050 +0.114 / +0.114 0 / 0
===== ===== ====== ================= =============== =======

Both records end with ``ECO CLEAN``. The top needed no repair, and its
database was written again unchanged. The first ECO results, on the 36-tap
RTL, are given in the record Runs 21 and 22: ECO on the Routed Levels.

4. Constraint Coverage
======================

The floorplan stage runs the timer's setup check on each level's netlist
and functional SDC. In run 42 it reported two input ports without an input
delay at each level, two unconstrained endpoints in the lane and ten at the
top, the same counts as in the clean build of commit f7ba0a9, where the
ports and endpoints were listed. The check prints only the counts, and the
list below is that of commit f7ba0a9. All are on the asynchronous reset
paths, which the SDC bounds with a maximum delay from the reset ports
instead of an input delay, and whose hold is dropped. The timer reports
those paths under the maximum delay (the top's ``rst_rf_n`` to
``u_family_clear`` reads +7.515 ns of slack on the synthesized netlist), but
the setup check counts only ports and endpoints with a clocked input delay.
They are listed in the following table.

======================================================= ===== ===============================================================
Port or endpoint                                        Level Covering constraint
======================================================= ===== ===============================================================
``rst_rf_n``, ``rst_lc_n`` (input ports)                both  ``set_max_delay -ignore_clock_latency -from`` the reset ports
                                                              (5.0 ns lane, 7.8125 ns top), ``set_false_path -hold``
``u_family_clear.stage1``, ``u_link_clear.stage1`` (D)  lane  the same bound from the reset ports
``u_clock_reset.u_family_clear.stage1`` (D)             top   the same bound from the reset ports
``u_clock_reset.u_link_clear.stage1`` (D)               top   the same bound from the reset ports
``u_lane0`` to ``u_lane3``, ``rst_rf_n`` and            top   ``set_max_delay 7.8125 -ignore_clock_latency -to`` the lanes'
``rst_lc_n`` (8 pins of the lane views)                       reset pins, since the views give them no check
======================================================= ===== ===============================================================

The clear stages sample the raw reset level into the other clock domain,
so their D pins are asynchronous inputs by design. The sign-off's
``constrained`` check passes on both levels of run 42 with these bounds, in
the sign-off of each level (BBRX Integration Notes, section 1).

5. Utilization and Scan Chains
==============================

``make check-routed`` holds each level's ECO result to the floorplan and
scan targets. On run 42 it passed every item at both levels. Its figures
are listed in the following table. Utilization is the cell area over the
core area outside macros and keep-outs.

==================================== ==================== ======================
Figure                               Lane                 Top
==================================== ==================== ======================
Outline                              770.40 x 1,727.46 um 3,191.04 x 1,988.28 um
Utilization, routed                  62.3% (62% target)   64.1% (64% target)
Band allowed                         61.5% to 62.5%       63.5% to 64.5%
Channel between lanes                --                   23.0 um (limit 30)
Scan flops                           5,619                3,675
Plain flops, all synchronizer stages 46                   16
==================================== ==================== ======================

The top's floorplan allows 7.1% of growth from the scan netlist to the
routed layout, where release 1.2 allowed 6.2%, because the gated branches
add leaf buffers. The first top with bank gates, built with 6.2%, routed at
64.5%, the upper end of its band.

The chains of both levels are listed in the following table, with the
flops that each chain borrows from the other tree and its lockup latches.
A lockup latch stands at every change of tree or of gated branch along a
chain (BBRX Scan Chains). ``make scan-lane scan-top`` shifted a pattern
through every chain of run 42 and counted the same flops and latches, and
passed.

===== ===== ======== ===== ======== ======= ======================
Level Chain Tree     Flops Borrowed Latches Latches in release 1.2
===== ===== ======== ===== ======== ======= ======================
lane  0     clk_lane 2,810 0        32      2
lane  1     clk_lc   2,809 2,193    5       2
top   0     clk_rf   1,838 0        8       1
top   1     clk_lc   1,837 529      15      2
===== ===== ======== ===== ======== ======= ======================

The bank gates raise the lockup latches from 4 to 37 in each lane and from
3 to 23 at the top. The stitch puts both ends of each chain on its tree's
ungated branch (section 1), and the check found both ends of every chain
on its own tree.
