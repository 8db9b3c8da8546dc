.. ==========================================================================
.. integration.rst : hand-off views and chip integration notes
.. ==========================================================================

==============================
BBRX Integration Notes
==============================

1. Design
=========

BBRX is handed to chip integration as the routed top ``bbrx_top`` with its
four lane instances ``u_lane0`` to ``u_lane3`` inside it. The chip places
one hard block, with one GDS that already holds the lanes, their SRAMs and
every standard cell. Its ports, registers and packet formats are given in
the BBRX Interface Description, its clocks, resets and budgets in the BBRX
Receive Baseband Datasheet.

Figures marked *provisional* below come from the hand-off build of the
layout of commit a68f661 (channel filter at 36 taps), with the views made by
``make handoff`` on this branch. They must be refreshed from the release
build, whose databases the views will then follow. Figures that name a run
come from the run table in ``runs/runs.rst``.

2. Views
========

2.1 Contents
------------

``make handoff`` writes the views below into ``build/handoff/bbrx_top`` and
``build/handoff/bbrx_lane``, and ``build/handoff/MANIFEST.txt`` lists every
file with its SHA-256 and the commit that made it. The lane's views serve
the top's own build and a second look at the block. The chip needs only
those of the top.

================================ ===================================================================
File                             Contents
================================ ===================================================================
LEVEL.gds                        the signed-off GDS, copied whole
LEVEL.lef                        abstract with pins, obstructions and supply pins
LEVEL_slow.lib, _typ, _fast      Liberty timing model of one corner, functional mode
LEVEL.v                          Verilog netlist without supply pins
LEVEL.pg.v                       Verilog netlist with VDD and VSS connections
LEVEL_min.spef, _nom, _max       parasitics at each extraction corner of the PDK
LEVEL.func.sdc, LEVEL.shift.sdc  constraints at the block's boundary, one file per mode
================================ ===================================================================

2.2 Sources
-----------

Every view is made by make from the files that the sign-off configuration
of its level names (``[files]`` in ``signoff/bbrx_top.toml`` and
``signoff/bbrx_lane.toml``, and the lane's ``[[macro]]`` entry at the top),
read by ``scripts/handoff_files.py``. A later build that moves those files,
such as an ECO stage after routing, moves the views with it. The table
below gives how each view is made.

=========== ====================================================================================
View        Made by
=========== ====================================================================================
GDS         a copy of the sign-off ``gds``. The top's holds the lane GDS, the SRAMs and the cells
LEF         ``write_abstract_lef -bloat_occupied_layers`` on the routed DEF (``handoff_layout.tcl``)
Netlists    ``write_verilog`` on the routed DEF, once with ``-include_pwr_gnd``
SPEF        extraction of the routed DEF with each of the PDK's rules files, one session each
Liberty     ``write_timing_model`` in one session per corner (``handoff_timing.tcl``)
SDC         ``scripts/handoff_sdc.py`` from ``constraints/bbrx_top.*.sdc`` and measured arrivals
=========== ====================================================================================

The timing models follow the method of ``scripts/lane_views.tcl``: one
session per corner with only that corner's libraries loaded, because a
model written with several corners loaded takes the slow corner's clock to
output at the fast corner too. Each model is written from the hand-off
netlist and the SPEF of its extraction corner, with propagated clocks, the
level's functional SDC less its ``set_driving_cell`` lines, and the source
latency of every clock set to 0. The top is read flat, with each lane
instance taken from the lane's own hand-off netlist and SPEF, so its model
contains no lane abstract. The models carry no derates. The chip must apply
its own on-chip variation to the model, as to any cell.

2.3 Corners
-----------

The corners behind the models are listed in the following table. The SRAMs
are the PDK's own models at all three corners, so no figure here rests on a
typical-only SRAM model.

====== ======================= ========================== ==============
Model  Standard cells          SRAMs                      Parasitics
====== ======================= ========================== ==============
slow   1.08 V, 125 C           1.08 V, 125 C              max
typ    1.20 V, 25 C            1.20 V, 25 C               nom
fast   1.32 V, -40 C           1.32 V, -55 C              min
====== ======================= ========================== ==============

Note that the SRAMs' fast corner is characterized at -55 C against -40 C
for the cells. The PDK gives OpenRCX rules at three corners (min, nom and
max under ``libs.tech/librelane/openrcx``), so three SPEF files are written
per level. It also holds ``IHP_rcx_patterns.rules``, which is the same file
as the layout flow's ``rcx_patterns.rules``, holds one model only, and made
the flow's own ``6_final.spef``. No other extraction corner exists for this
PDK here. The PDK's ITF files have no extractor on this machine, and no
coupled-capacitance (signal integrity) view is written.

3. Checks of the Views
======================

``make handoff-check`` holds each view to its source. The checks and their
provisional results are listed in the following table.

=========== ============================================================ ==========================================
View        Check                                                        Provisional result
=========== ============================================================ ==========================================
GDS         SHA-256 against the file that the configuration names        equal at both levels
LEF         each pin's name, direction, use, layers and boxes (1 nm)     114 lane and 122 top signal pins equal,
            against the routed DEF, the outline, supply pins on the      supply pins on TopMetal1 (lane) and
            supply layer alone, every layer up to it obstructed          TopMetal2 (top), every layer obstructed
Liberty     worst setup and hold slack of every port through the model,  218 (lane) and 232 (top) slacks at each
            against the routed netlists with SPEF read flat, under the   corner, all within 8 ps but the reset
            boundary SDC, at each corner, with a tolerance of 50 ps      ports (section 3.1)
Netlist     equivalence against the RTL with the project's settings      equivalent at both levels, the lane in
            (``tools/equivalence.mk``), the netlist without supplies     113 s and the top in 25 s
=========== ============================================================ ==========================================

The checks are ``scripts/handoff_check_gds.py``, ``handoff_check_lef.py``,
``handoff_compare.py`` with ``handoff_timing.tcl``, and the project's
equivalence rule.

``make handoff-check-broken`` feeds each check a bad input, which it must
fail: a lane abstract with one pin moved by 0.1 um, the slow top model
compared with fast flat timing (the fault that a session with several
corners loaded gives), a GDS with one byte added, and the lane netlist with
one NAND gate turned into a NOR.

3.1 Reset ports in the models
-----------------------------

The SDC bounds ``rst_rf_n`` and ``rst_lc_n`` by a maximum delay with the
clock latency left out, while a model can only state them as setup checks
against a clock pin, with the latency inside. The models therefore read
the reset ports' slack too high, by 0.58 to 1.41 ns in the lane and by 1.27
to 3.08 ns at the top (provisional, fast to slow). The check prints these
figures at every run and does not fail on them. The chip must time the
reset assertion path on the netlist with SPEF, or hold the top's bound
(7.8125 ns from the pin to every synchronizer) by its own budget.

3.2 Not checked
---------------

The following were not checked:

* The netlist with supply pins is written in the same session as the one
  without them, and is not compared with it.
* The SPEF files are not compared with the sign-off command's extraction.
* The LEF's antenna figures are taken as written, and its obstructions are
  not compared with the routed shapes.
* The Liberty models are written for the functional mode only. Shift mode
  has no model and must be timed on the netlist with the shift SDC.
* The GDS is compared with the file that the configuration names, not with
  a record of the sign-off run that passed it. DRC and LVS of the GDS are
  the sign-off command's.
* The equivalence holds in the functional mode only, with ``scan_en`` at
  0 and ``scan_out`` taken off, as for every netlist of the project (BBRX
  Equivalence and Reset Checks). Cells without function (fill, taps and
  antenna diodes, 45,035 in the lane and 25,601 at the top) are dropped by
  the check, and the top's four lanes are compared at their pins.

4. Outline and Pins
===================

The top's outline is 3,210.72 x 2,010.96 um and the lane's 777.6 x
1,753.92 um (provisional). The sizes of the signed-off layouts are given in
the Datasheet's Floorplan section. Every signal pin of the top is listed in
the following table with its edge, position and layer (provisional,
``handoff_check_lef.py --sides``).

========================= ========= =================================== =========
Pins                      Edge      Position (um)                       Layer
========================= ========= =================================== =========
clk_rf                    east      y 1,790.5                           Metal3
adc_strobe                east      y 1,798.0                           Metal3
adc_i[9:0]                east      y 1,805.2 to 1,869.8                Metal3
adc_q[9:0]                east      y 1,877.0 to 1,942.1                Metal3
rf_gain[5:0]              east      y 1,949.2 to 1,984.9                Metal3
rst_rf_n                  north     x 3,161.3                           Metal2
clk_lc                    west      y 1,788.4                           Metal3
rst_lc_n                  west      y 1,791.3                           Metal3
lc_in_valid, lc_in_ready  west      y 1,794.2 and 1,797.2               Metal3
lc_in_data[31:0]          west      y 1,800.1 to 1,889.2                Metal3
lc_out_valid, ready       west      y 1,892.1 and 1,895.0               Metal3
lc_out_data[31:0]         west      y 1,898.0 to 1,987.4                Metal3
scan_in[9:0]              north     x 1,548.5 to 1,595.5                Metal2
test_mode, scan_en        north     x 1,600.8 and 1,605.6               Metal2
scan_clk                  north     x 1,610.9                           Metal2
scan_out[9:0]             north     x 1,616.2 to 1,663.2                Metal2
========================= ========= =================================== =========

Every lane pin is on the lane's north edge on Metal4.

5. Supply
=========

5.1 Straps
----------

The top's supply pins are its TopMetal2 straps, 2.2 um wide on a 75.6 um
pitch and running east to west over the whole outline, from x 3.66 to
3,207.06 um (29 for VDD and 29 for VSS, provisional). Below them lie the
top's TopMetal1 straps at the same width and pitch, a ring on TopMetal1 and
TopMetal2 (5.0 um wide, 2.0 um apart, 4.5 um outside the core) and the
Metal1 rails. The lanes' own supply pins are TopMetal1 straps, which the
top's TopMetal2 straps join by vias over each lane. TopMetal2 is the
PDK's top layer, so the chip's grid meets the block's straps on TopMetal2
itself, at their ends on the west and east edges, or by bumps or pads
placed on them. The abstract obstructs TopMetal2 over the whole outline
apart from the pins, so no chip wire may cross the block on that layer.

5.2 IR drop
-----------

The specification allows 3% static drop on each rail inside BBRX, shared
as 1.5% (18 mV at 1.2 V) for each lane and 1.5% for the top's own grid,
since the drops of the two levels add. Both levels pass their sign-off IR
check against their share (runs 17 and 20). The chip's budget for its
own grid ends at the block's TopMetal2 pins. Note that the sign-off command
feeds the block over all of its top straps, because no supply sources are
configured, so the passing figure assumes every TopMetal2 strap held at the
rail along its whole length. A chip that feeds the straps only at their
ends adds the drop along 3.2 mm of 2.2 um TopMetal2 strap, which was not
analysed. The top's IR analysis sees each lane through its abstract, so its
figure is an estimate.

6. Keep-outs
============

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the
chip can neither place cells nor route wires over the block. The block's
rows stand inside its outline (x 20.16 to 3,190.56 um, y 22.68 to
1,988.28 um), and the ring and pins fill the margin, so the block needs no
halo of its own. The chip must leave routing room outside the west edge for
68 pins on Metal3 within 200 um, and outside the east edge for 28 pins on
Metal3 within 195 um. Inside the block every SRAM keeps a 10 um halo and
the lanes stand about 20 um apart, which concerns only the block.

7. Clocks
=========

clk_rf enters at the east edge near the northeast corner, and clk_lc at the
west edge, both on Metal3. The chip must hold the figures in the following
table at those pins. Jitter and the chip's own skew to the block must fit
within the uncertainty that the block's constraints already carry (3% of
the period for setup, 50 ps for hold).

========================== ================ ================ ================
Figure                     clk_rf           clk_lc           scan_clk
========================== ================ ================ ================
Period                     7.8125 ns        20.833 ns        40 ns, shift only
Duty cycle                 50%              50%              50%
Setup uncertainty held     0.234 ns         0.625 ns         1.2 ns
Relation                   root of clk_lane asynchronous     tester
                           and clk_adc
Driver                     sg13g2_buf_4 or  sg13g2_buf_4 or  sg13g2_buf_4 or
                           stronger         stronger         stronger
Mean arrival, slow         2.843 ns         3.168 ns         2.919 ns
Mean arrival, fast         1.216 ns         1.319 ns         1.209 ns
========================== ================ ================ ================

The mean arrival is that of the port registers, measured flat on the routed
netlists (provisional). The divided clocks clk_lane and clk_adc are high
for the high half of one clk_rf period, so the duty cycle of clk_rf sets
their pulse width. The radio must launch the ADC word and ``adc_strobe`` on
the clk_rf edge that reaches the block's pin, with the budgets of section
9, because clk_adc is aligned to the strobe while ``rst_rf_n`` is asserted
(Interface Description, section 1.1).

The models state the clock tree inside the block as ``min_clock_tree_path``
and ``max_clock_tree_path`` on the clock pins. Note that the top's model
also gives clk_rf a ``minimum_period`` of 14.66 ns (slow), 10.48 ns (typ)
and 6.36 ns (fast), longer than the 7.8125 ns period at the slow and typical
corners. It is the worst path of the divided clocks referred to clk_rf, and
the divided clocks' own sign-off holds those paths, so a chip timer that
flags it reports no fault of the block. A period check on clk_rf must be
waived at the chip level with this reason.

8. Resets and Test
==================

8.1 Resets
----------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. The table below gives what the chip must
hold.

=========== ================ ====================================================
Port        Minimum length   Condition
=========== ================ ====================================================
rst_rf_n    250 ns           clk_rf and clk_lc running, one adc_strobe inside it
rst_lc_n    250 ns           clk_lc and clk_rf running
=========== ================ ====================================================

The resets may be asserted and released in any order and each may be used
alone, as the Interface Description's Resets section states. Both clocks
must run through either reset, because each reset is also taken into the
other domain as a synchronous clear. No port accepts a transfer while the
logic behind it is in reset (``lc_in_ready`` is 0). The derivation of the
250 ns is given in the Datasheet's Minimum reset length section.

8.2 Scan
--------

``test_mode`` at 1 selects scan_clk at both clock multiplexers, opens both
dividers and bypasses every reset synchronizer. ``scan_en`` at 1 shifts the
chains. Both must be 0 in the functional mode. The chains are listed in the
following table, from the Scan Chains document of the signed-off layouts
(lane of run 13, top of run 16). The chains are being rebalanced, and these
figures must be refreshed from that document at the release.

======== ========== =============== ======= =========
Chains   Port bits  Clock tree      Flops   Latches
======== ========== =============== ======= =========
0        0          clk_rf family   2,367   1
1        1          clk_lc          1,308   0
2k+2     2k+2       clk_lane, lane  4,869   2
2k+3     2k+3       clk_lc, lane    616     0
======== ========== =============== ======= =========

Lockup latches are ``sg13g2_dllrq_1``, one at each change of clock gate. The
shift clock is 25 MHz, and the longest chain takes 4,869 cycles (195 us)
to load. The shift mode holds both resets at 1, and the functional clocks
at 0. Capture with ``test_mode`` at 1 and ``scan_en`` at 0 is not a mode of
the project and has no constraints.

9. Timing at the Boundary
=========================

9.1 Budgets
-----------

The port budgets of the top are listed in the following table, each
counted from the mean clock arrival at the block's port registers. Every
port is driven by an ``sg13g2_buf_4`` and loaded with 10 fF in the block's
own sign-off.

============================ ========== ============= ============== ======
Ports                        Clock      Input max/min Output max/min Mode
============================ ========== ============= ============== ======
adc_i, adc_q                 clk_adc    11.0 / 1.0    --             func
adc_strobe                   clk_rf     2.7 / 1.0     --             func
rf_gain                      clk_adc    --            11.0 / 0       func
lc_in_data, valid, lc_out_rd clk_lc     10.4 / 0      --             func
lc_in_ready, lc_out_*        clk_lc     --            10.4 / 0       func
scan_in, scan_out            chain's    40% of period 40% of period  func
every data and scan port     scan_clk   16.0 / 1.0    16.0 / 0       shift
rst_rf_n, rst_lc_n           --         7.8125 max    --             func
============================ ========== ============= ============== ======

9.2 Boundary SDC
----------------

The boundary SDC of each mode is made from the top's own SDC of that mode
by ``scripts/handoff_sdc.py``, and the file names its source. The
functional file is to be used in the functional mode, the shift file in
shift, both with the Liberty models or with the netlist. They differ from
the block's own SDC as follows:

* Port delays count from the clock at the block's pin, not from the mean
  arrival at the port registers. Each budget is moved by that arrival,
  measured flat on the routed netlists (slow corner for ``-max``, fast
  corner for ``-min``), so ``adc_i`` reads 13.954 / 2.268 ns against 11.0
  / 1.0 (provisional). The arrival procedures that the block's SDC sources
  are not needed.
* clk_lane and clk_adc are made inside the block, so they are virtual
  clocks in phase with clk_rf, with a multicycle path of two and four
  clk_rf periods between each and clk_rf. The block's own generated clocks
  time those paths with no exception, which is the reason for these ones.
* The divider search, the clock domain crossings, the bound on the lanes'
  reset pins and the shift mode's hold exceptions on synchronizer and
  handshake registers are left out, since they name logic inside the block
  and the block's sign-off holds them.
* Derates, the fanout limit, the drive and the load are left out, since
  they are the chip's own.

To time the inside of the block flat, the block's own SDC of
``constraints/`` is needed instead, with its divider search kept out of
the lanes as ``scripts/handoff_sdc_copy.tcl`` does. Read unchanged on a flat
netlist, the top's SDC finds the lanes' clock gates as well and stops.

10. Antennas
============

Every port carries its antenna figures in the abstract. The table below
sums them per port group of the top, in um2 (provisional). A diffusion area
of 2.0 is an ``sg13g2_antennanp`` diode inside the block, and one of 0.63
to 0.71 is an output driver.

================ ====== ============== ============== ====================
Ports            Dir    Gate area      Diode or drive Block metal
================ ====== ============== ============== ====================
adc_i            in     0.181          2.015 (diode)  157 to 191
adc_q            in     0.181          2.015 on 9     35 to 192
adc_strobe       in     0.181          2.015 (diode)  290
clk_rf, clk_lc   in     1.934          none           82 and 96
lc_in_*, ready   in     0.109 to 0.213 none           4 to 21
lc_*, outputs    out    --             0.63 to 0.71   4 to 10
rf_gain          out    --             0.709          28 to 95
rst_rf_n, lc_n   in     0.725          none           3 and 16
scan_clk         in     0.315          none           5
scan_en          in     1.374          none           12
test_mode        in     1.205          none           51
scan_in          in     0.181 to 0.213 2.015 on 5, 9  22 to 143
scan_out         out    --             0.63 to 0.71   2 to 144
================ ====== ============== ============== ====================

Inputs without a diode rely on the chip's own antenna repair, which must
count the block metal given for each pin. Inside the block, every lane
input has a diode at the lane's pin (``flow/lane_antennas.tcl``), and both
levels pass the sign-off antenna check (runs 17 and 20).

11. Weaknesses
==============

The points below were found while making the views and are not resolved:

* The top's sign-off times each lane through the lane's timing views in
  ``build/flow/bbrx_lane/views``, which ``scripts/lane_views.tcl`` writes
  with the lane SDC's 5% derates inside, and the top's SDC applies its own
  5% on top of them. The lane's share of the top's slack is therefore
  derated twice, and the top's sign-off slack is an estimate on an
  abstract. The hand-off models carry no derates.
* Those lane views are written from the flow's single-model extraction for
  every corner, while the hand-off models use the PDK's min, nom and max
  rules.
* The reset ports' slack in the models is optimistic (section 3.1).
* The top's model states a clk_rf minimum period longer than the period
  (section 7).
