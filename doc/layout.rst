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
3     Clock tree            tree, clock matching, port budgets, repair            ``4_cts.odb``
4     Routing               global and detailed routing, fill                     ``5_route.odb``
5     Finish                extraction, DEF, netlist, SPEF, GDS                   ``base/6_final.*``
6     ECO                   timing and design-rule repair, incremental routing    ``eco/6_final.*``
===== ===================== ===================================================== ==========================

``make layout`` runs all six stages on the lane, writes the lane's views
from ``eco/6_final.odb`` and its SPEF, and then runs them on the top. Every
later step reads the ECO result: the top's copy of the lane GDS, the layout
and floorplan checks, equivalence of the final netlist, flat timing, scan
shift and sign-off (``[files]`` in ``signoff/bbrx_*.toml``).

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
  has a violation.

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
(``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).

============ ======== ==========================================================
Margin       Value    Reason
============ ======== ==========================================================
Setup        0.05 ns  sign-off's extraction at maximum RC may read later wires
Hold         0.03 ns  sign-off read the run 21 lane's hold 0.018 ns below the ECO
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
36 the shift pass with 0.35 ns started from 360 hold misses at the fast
corner (worst -0.242 ns) and ended at +0.062 ns, with 420 cells added and
44 resized. The figures are those of the flow's extraction with one RC
model, not sign-off's extraction at minimum and maximum RC, so the record is
no sign-off result.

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

``make eco-check-lane`` removes the 73 hold buffers of the routed lane
(``tests/eco/remove_hold_buffers.tcl``), routes the nets again and runs the
ECO on that database as the variant ``eco_check``. The target fails unless
the input misses hold at the fast corner, the record names a hold repair
with cells added, and the result ends ``ECO CLEAN``. It takes about 40 s at
two threads and is not part of CI.

3. Results
==========

The ECO results of the 36-tap RTL (runs 21 and 22 of the run table) are
given in the following table. Slack is the worst over both modes, in ns.

============ ============== ======== ===== ======= ===== ========== ========= ===
Run          Database       Repaired Added Resized Nets  Setup slow Hold fast DRC
============ ============== ======== ===== ======= ===== ========== ========= ===
21, lane     routed lane    nothing  0     0       0     +4.671     +0.078    0
21, top      routed top     nothing  0     0       0     +1.794     +0.113    0
22, lane     no hold cells  hold     57    8       110   +4.671     +0.054    0
============ ============== ======== ===== ======= ===== ========== ========= ===

In run 22 the lane without hold buffers missed hold at 21 endpoints by up
to 0.186 ns at the slow corner and at 26 endpoints by up to 0.080 ns at the
fast corner, with four slew violations at the slow corner. After the ECO the
worst hold slack was +0.156 ns slow and +0.054 ns fast, with no violation.

4. Constraint Coverage
======================

The floorplan stage runs the timer's setup check on each level's netlist
and functional SDC. In the clean build of commit f7ba0a9 it reported two
input ports without an input delay at each level, two unconstrained
endpoints in the lane and ten at the top. All are on the asynchronous reset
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
``constrained`` check passes on both levels with these bounds.
