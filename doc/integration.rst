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

The figures below come from run 42, the ``make signoff`` that built both
levels from the RTL, constraints and layout scripts of commit da4edfd, with
the bank clock gates (BBRX Receive Baseband Datasheet, section 10). Run 42
is not signed off. The lane's sign-off gave SIGNOFF FAIL
on its mutant score and its record of figures, and the top's gave SIGNOFF
FAIL on the lane's verdict and its record of figures. Every other check of
both levels passed, and so did the project's own checks that ``make
signoff`` runs after the sign-offs, run on the same layouts. The checks
that this page and the BBRX Clock Tree Figures quote were then run again on
a copy of those layouts, and gave the same figures. The steps and their
results are listed in the following table.

=================================================== ===== =======================================================
Step                                                Level Result
=================================================== ===== =======================================================
sign-off of run 42                                  lane  FAIL: 27 checks passed, 5 had nothing to judge, and
                                                          ``mutants`` and ``record`` failed
sign-off of run 42                                  top   FAIL: 28 checks passed, 4 had nothing to judge, and
                                                          ``levels`` and ``record`` failed
project checks of ``make signoff``: flat timing,    both  passed, both final netlists equivalent to the RTL
clock gates, power table, clock window, clock
tree, shift exceptions, scan, reset-x, equivalence
``make handoff`` and ``make handoff-check``         both  passed, both hand-off netlists equivalent (section 3)
``make handoff-check-broken``                       both  passed, every bad input failed (section 3)
``make flat-timing``, ``flat-timing-rc``,           both  passed
``clock-window``, ``clock-window-narrow``,
``clock-gates``, ``clock-gates-broken``,
``clock-tree``, ``check-routed``, ``scan-lane``,
``scan-top``
``make flat-timing-kit-rc``                         both  failed, a listed miss (section 2.4)
=================================================== ===== =======================================================

The lane's ``mutants`` check caught 25 of 30 mutants (83.3%), one short of
the 26 that 85% needs, because the lane's draw holds a mutant that no run of
the bench can show. From commit 98f148a on, the lane port bench (BBRX
Top-Level Verification Plan, section 3.11) catches it as an extra bench of
the lane's sign-off, and runs 47 and 52 built the DEF files of run 42 again
and gave SIGNOFF PASS at both levels. An extra bench does not count at a
release, so the release bars (runs 48, 49 and 53) still fail on the lane's
25 of 30, and the miss is listed in the testbench's pending list with its
cause. The lane's ``rtl`` check, which ended in an error on run 41, passed
on the CORDIC stage registers of commit da4edfd. The ``record`` check
compares each figure with the recorded one and failed on those that the bank
gates moved: in the lane the power (10.34 mW), the excepted endpoints (848)
and the wire length (1.2996 million um), and at the top the power (65.37 mW)
and the worst setup slack (+1.654 ns). The top's ``levels`` check fails
because the lane's report says FAIL. The function, layout, timing,
electrical, power, IR drop, DRC and LVS checks of both levels passed.

The views were made by ``make handoff`` at commit 38558f6, whose RTL,
constraints and layout scripts equal those of commit da4edfd, from the ECO
results of both levels of run 42. The clock figures are given in the BBRX
Clock Tree Figures. Figures that name another run come from the run table
(BBRX Runs, section 1). The following were not measured again on run 42
and keep the figures of the run they name: the hold misses that the lane
reads when it is timed alone with its hand-off shift SDC (section 9.3, run
36) and the sign-off's refusal of the clock window in the lane's own SDC
(section 9.3, run 33). The kit's nominal rules were not extracted.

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
LEVEL_min.spef, _nom, _max       parasitics at the minimum, nominal and maximum RC corner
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
SPEF        extraction of the routed DEF with the flow's rules, one session per corner (2.4)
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
for the cells.

2.4 Extraction
--------------

Every SPEF is extracted from the routed DEF with ``IHP_rcx_patterns.rules``,
which is the same file as the layout flow's ``rcx_patterns.rules`` and made
the flow's own ``6_final.spef``. The file holds one model. Each corner
scales its capacitance through the SPEF's unit line, as the following table
shows, because the router has no command to scale extracted capacitance.
Resistance is the same at every corner. The sign-off command reads its RC
corners in the same way, with the rules taken as nominal and the minimum
and maximum corners at 0.88 and 1.12 times their capacitance, so the
hand-off SPEF and the sign-off's extraction rest on one model.

====== ========================== ==============
SPEF   Rules                      ``*C_UNIT``
====== ========================== ==============
min    IHP_rcx_patterns.rules     0.88 PF
nom    IHP_rcx_patterns.rules     1.0 PF
max    IHP_rcx_patterns.rules     1.12 PF
====== ========================== ==============

The PDK also gives OpenRCX rules at three corners (``ihp-sg13g2.min``,
``nom`` and ``max.magic.rules`` under ``libs.tech/librelane/openrcx``),
called the kit's rules here. They are not used, because they give the top
about 2.4 to 3 times the net capacitance of the flow's rules and of the
sign-off's extraction, so models made with them would disagree with the
sign-off of the block. The following table gives the total net capacitance
of the top's own nets on the layout of run 42, summed over the SPEF's nets
with its unit applied. The sign-off command's figures are its wire
capacitance at the fast, typical and slow corners. The kit's nominal rules
were not extracted.

=============================== ========== ========== ==========
Extraction                      Minimum    Nominal    Maximum
=============================== ========== ========== ==========
Kit's rules                     518 pF     --         647 pF
Flow's rules, hand-off SPEF     190 pF     216 pF     242 pF
Sign-off command                184 pF     209 pF     234 pF
=============================== ========== ========== ==========

``make flat-timing-kit-rc`` keeps the kit's rules for comparison. It
extracts both levels with the kit's minimum and maximum rules into
``build/handoff_kit`` and times the design flat with them. On the layout of
run 42 the top then misses setup on clk_rf at maximum RC by 7.031 ns, the
skew of clk_lane at maximum RC reaches 0.827 ns and the spread of scan_clk
0.929 ns, both against 0.8 ns, while every figure is met with the flow's
rules at 0.88 and 1.12 (BBRX Clock Tree Figures, section 6). The kit's own
configuration for the LibreLane flow extracts with
``IHP_rcx_patterns.rules`` by default, noted there as generated with a
reference extractor, and leaves the min, nom and max files, noted as made
with open-source tools, commented out as an alternative to try. Which of
the two models is closer to silicon was not measured. No measurement of the
process is at hand, the PDK's ITF files have no extractor on this machine,
and no coupled-capacitance (signal integrity) view is written.

3. Checks of the Views
======================

``make handoff-check`` holds each view to its source. The checks and their
results on the views of run 42 are listed in the following table. Every
check passed. Both equivalence runs were given three threads
(``EQUIV_THREADS=3``). The lane's proof took 1,202 s of its 1,800 s budget,
and at one thread on run 41 it gave no answer within the budget.

=========== ============================================================ ==========================================
View        Check                                                        Result, run 42
=========== ============================================================ ==========================================
GDS         SHA-256 against the file that the configuration names        equal at both levels
LEF         each pin's name, direction, use, layers and boxes (1 nm)     114 lane and 122 top signal pins equal,
            against the routed DEF, the outline, supply pins on the      supply pins on TopMetal1 (lane) and
            supply layer alone, every layer up to it obstructed          TopMetal2 (top), every layer obstructed
Liberty     worst setup and hold slack of every port through the model,  218 (lane) and 232 (top) slacks at each
            against the routed netlists with SPEF read flat, under the   corner, all within 9 ps (setup) and 1 ps
            boundary SDC, at each corner, with a tolerance of 50 ps      (hold) but the reset ports (section 3.1)
Netlist     equivalence against the RTL with the project's settings      lane: equivalent in 1,202 s. Top:
            (``tools/equivalence.mk``), the netlist without supplies     equivalent in 35 s
=========== ============================================================ ==========================================

The checks are ``scripts/handoff_check_gds.py``, ``handoff_check_lef.py``,
``handoff_compare.py`` with ``handoff_timing.tcl``, and the project's
equivalence rule.

Since commit 1e15797 each hand-off netlist is proved against its level's
synthesized netlist, after that netlist is proved against the RTL in the
same target (BBRX Equivalence and Reset Checks, section 1.4). In the CI run
of that commit, on views built from layouts equal to run 47's, the lane's hand-off
netlist was proved in 1.3 s and the top's in 0.7 s, and the lane netlist
with one NAND gate turned into a NOR was found not equivalent to the RTL
after 61 s.

``make handoff-check-broken`` feeds each check a bad input, which it must
fail: a lane abstract with one pin moved by 0.1 um, the slow top model
compared with fast flat timing (the fault that a session with several
corners loaded gives), a GDS with one byte added, and the lane netlist with
one NAND gate turned into a NOR. On the views of run 42 each bad input
failed, as the following table shows, and the target passed.

============================================ ================================================
Bad input                                    Result, run 42
============================================ ================================================
lane abstract, one pin moved by 0.1 um       LEF check fails, 1 miss (``cfg_addr[0]``)
slow top model against fast flat timing      Liberty check fails, 231 of 232 slacks, up to
                                             3.525 ns apart
lane GDS with one byte added                 GDS check fails, SHA-256 differs
lane netlist, one NAND gate turned into NOR  not equivalent (exit 1) after 53 s
============================================ ================================================

3.1 Reset ports in the models
-----------------------------

The SDC bounds ``rst_rf_n`` and ``rst_lc_n`` by a maximum delay with the
clock latency left out, while a model can only state them as setup checks
against a clock pin, with the latency inside. The models therefore read
the reset ports' slack too high, by 0.64 to 1.57 ns in the lane and by 1.21
to 2.83 ns at the top (run 42, fast to slow). The check prints these
figures at every run and does not fail on them. The chip must time the
reset assertion path on the netlist with SPEF, or hold the top's bound
(7.8125 ns from the pin to every synchronizer) by its own budget.

3.2 Not checked
---------------

The following were not checked:

* The netlist with supply pins is written in the same session as the one
  without them, and is not compared with it.
* The SPEF files are compared with the sign-off command's extraction only
  by total net capacitance (section 2.4), not net by net.
* The LEF's antenna figures are taken as written, and its obstructions are
  not compared with the routed shapes.
* The Liberty models are written for the functional mode only. Shift mode
  has no model and must be timed on the netlist with the shift SDC.
* The GDS is compared with the file that the configuration names, not with
  a record of the sign-off run that passed it. DRC and LVS of the GDS are
  the sign-off command's, and in run 42 both passed at both levels.
* The equivalence holds in the functional mode only, with ``scan_en`` at
  0 and ``scan_out`` taken off, as for every netlist of the project (BBRX
  Equivalence and Reset Checks). Cells without function (fill and
  antenna diodes, 41,998 in the lane and 26,294 at the top in run 42) are
  dropped by the check, and the top's four lanes are compared at their
  pins.
* The bank gates are compared as cells. Their enables are proved equal to
  the RTL's, not shown to open in every cycle in which their bank loads.

4. Outline and Pins
===================

The top's outline is 3,199.20 x 2,014.74 um and the lane's 780.00 x
1,753.92 um (run 71). Every signal pin of the top is listed in the
following table with its edge, the position of its centre and its layer,
as the abstract of run 42 gives them, on outlines of 3,191.04 x 1,988.28 um
and 770.40 x 1,727.46 um. The positions move with the outline and must be
read from the abstract that is handed over.

========================= ========= =================================== =========
Pins                      Edge      Position (um)                       Layer
========================= ========= =================================== =========
clk_rf                    east      y 1,764.4                           Metal3
adc_strobe                east      y 1,771.6                           Metal3
adc_i[9:0]                east      y 1,778.7 to 1,845.1                Metal3
adc_q[9:0]                east      y 1,852.2 to 1,918.1                Metal3
rf_gain[5:0]              east      y 1,925.7 to 1,962.2                Metal3
rst_rf_n                  north     x 3,141.6                           Metal2
clk_lc                    west      y 1,761.9                           Metal3
rst_lc_n                  west      y 1,764.8                           Metal3
lc_in_valid, lc_in_ready  west      y 1,767.8 and 1,770.7               Metal3
lc_in_data[31:0]          west      y 1,773.7 to 1,864.8                Metal3
lc_out_valid, ready       west      y 1,867.7 and 1,870.7               Metal3
lc_out_data[31:0]         west      y 1,873.6 to 1,964.3                Metal3
scan_in[9:0]              north     x 1,538.4 to 1,585.4                Metal2
test_mode, scan_en        north     x 1,590.7 and 1,596.0               Metal2
scan_clk                  north     x 1,601.3                           Metal2
scan_out[9:0]             north     x 1,606.6 to 1,653.6                Metal2
========================= ========= =================================== =========

Every lane pin is on the lane's north edge on Metal4.

5. Supply
=========

5.1 Straps
----------

The top's supply pins are its TopMetal2 straps, 2.2 um wide on a 75.6 um
pitch and running east to west over the whole outline, from x 3.66 to
3,187.38 um (26 for VDD and 26 for VSS in run 42). Each supply pin also
holds the north and south sides of that net's ring on TopMetal2. Below
them lie the top's TopMetal1 straps at the same width and pitch, a ring on
TopMetal1 and TopMetal2 (5.0 um wide, 2.0 um apart, 4.5 um outside the
core) and the Metal1 rails. The lanes' own supply pins are TopMetal1
straps, which the top's TopMetal2 straps join by vias over each lane.
TopMetal2 is the PDK's top layer, so the chip's grid meets the block's
straps on TopMetal2 itself, at their ends on the west and east edges, or by
bumps or pads placed on them. The abstract obstructs TopMetal2 over the whole outline
apart from the pins, so no chip wire may cross the block on that layer.

5.2 IR drop
-----------

The specification allows 3% static drop on each rail inside BBRX, shared
as 1.5% (18 mV at 1.2 V) for each lane and 1.5% for the top's own grid,
since the drops of the two levels add. Both levels of run 42 pass their
sign-off IR check against their share. The lane's worst static drop is
0.391 mV (0.033%) on VSS and 0.342 mV on VDD, and the top's is 1.72 mV
(0.143%) on VDD and 1.43 mV on VSS. The top of run 33 read 1.57 mV
(0.13%).

The chip's budget for its own grid ends at the block's TopMetal2 pins. Note
that the sign-off command feeds a level over all of its top straps, because
no supply sources are configured, so a passing figure assumes every strap
held at the rail along its whole length. A chip that feeds the top's
straps only at their ends adds the drop along 3.2 mm of 2.2 um TopMetal2
strap, which was not analysed. The top's IR analysis sees each lane through
its abstract, so its figure is an estimate.

6. Keep-outs
============

The abstract obstructs Metal1 to TopMetal2 over the whole outline, so the
chip can neither place cells nor route wires over the block. The block's
rows stand inside its outline (x 20.16 to 3,170.88 um, y 22.68 to
1,965.60 um in run 42), and the ring and pins fill the margin, so the block
needs no halo of its own. The chip must leave routing room outside the
west edge for 70 pins on Metal3 within 203 um (y 1,761.8 to 1,964.5), and
outside the east edge for 28 pins on Metal3 within 198 um (y 1,764.3 to
1,962.4). Inside the block every SRAM keeps a 10 um halo and the lanes
stand 23.0 um apart in run 42, which concerns only the block.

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
Mean arrival, slow         2.737 ns         2.841 ns         2.770 ns
Mean arrival, fast         1.250 ns         1.233 ns         1.185 ns
========================== ================ ================ ================

The mean arrival is that of the port registers, measured flat on the
hand-off netlists with their SPEF (maximum RC at the slow corner, minimum
at the fast) in run 42. The divided clocks clk_lane and clk_adc are high
for the high half of one clk_rf period, so the duty cycle of clk_rf sets
their pulse width. The radio must launch the ADC word and ``adc_strobe`` on
the clk_rf edge that reaches the block's pin, with the budgets of section
9, because clk_adc is aligned to the strobe while ``rst_rf_n`` is asserted
(Interface Description, section 1.1).

clk_lane and clk_adc are generated clocks of the block's own SDC. They are
defined on the outputs of the dividers, which the SDC names by instance:
``u_clock_reset.u_lane_gate0`` to ``u_lane_gate3`` make clk_lane, one per
lane, and ``u_clock_reset.u_adc_gate`` makes clk_adc. The bank gates of
both levels are the same cell and make no clock of their own, so their
registers stay on the clock of their tree. Measured flat with derates and
the flow's SPEF, the family's registers take their clock from the
``clk_rf`` pin within 2.978 ns at the slow corner and 1.294 ns at the fast
corner, against the 5.1 ns limit (BBRX Clock Tree Figures, section 3.1).

The models state the clock tree inside the block as ``min_clock_tree_path``
and ``max_clock_tree_path`` on the clock pins, without derates. The top's
values at the smallest input slew of their tables are listed in the
following table for run 42, in ns.

========== ============= ============= =============
Pin        Slow, min/max Typ, min/max  Fast, min/max
========== ============= ============= =============
clk_rf     2.473 / 2.942 1.612 / 1.895 1.117 / 1.308
clk_lc     2.755 / 2.967 1.751 / 1.873 1.203 / 1.275
========== ============= ============= =============

The top's model also gives each functional clock pin a ``minimum_period``,
listed in the following table for run 42. Every one is shorter than the
clock's period at every corner, so a period check at the chip level passes
without a waiver.

========== ========== ========== ========== ============
Pin        Slow       Typ        Fast       Period
========== ========== ========== ========== ============
clk_rf     5.90 ns    3.79 ns    2.56 ns    7.8125 ns
clk_lc     11.27 ns   7.25 ns    4.94 ns    20.833 ns
========== ========== ========== ========== ============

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
following table, as the scan shift simulation (``make scan-lane
scan-top``) counted them on the layouts of run 42, where every chain
passed. Chains 2k+2 and 2k+3 pass from the top's scan ports straight
through lane k and hold no flop of the top. The BBRX Scan Chains document
gives their segments.

======== ========== ========================================= ======= =========
Chains   Port bits  Clock tree at both ends                   Flops   Latches
======== ========== ========================================= ======= =========
0        0          clk_rf family                             1,838   8
1        1          clk_lc, with 529 clk_rf flops borrowed    1,837   15
2k+2     2k+2       clk_lane of lane k                        2,810   32
2k+3     2k+3       clk_lc of lane k, 2,193 clk_lane borrowed 2,809   5
======== ========== ========================================= ======= =========

Lockup latches are ``sg13g2_dllrq_1``, one at each change of clock tree or
clock gate along a chain, so the bank gates raise their count from 3 to 23
at the top and from 4 to 37 in each lane. The scan stitch starts and ends
every chain on the ungated branch of its tree. The shift clock is 25 MHz,
and the longest chain takes 2,810 cycles (112.4 us) to load. The shift mode
holds both resets at 1, and the functional clocks at 0. Capture with ``test_mode`` at 1 and
``scan_en`` at 0 is not a mode of the project and has no constraints.
``test_mode`` also holds every bank gate open, so capture observes no
gate's enable, and a gate stuck shut is not covered by scan.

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
  corner for ``-min``), so ``adc_i`` reads 13.773 / 2.297 ns against 11.0
  / 1.0 in run 42. The arrival procedures that the block's SDC sources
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
``constraints/`` is needed instead. Its divider search keeps only the gates
of ``u_clock_reset`` by instance path. The project's flat runs still read it
through ``scripts/handoff_sdc_copy.tcl``, which also keeps the search out
of the lanes. Reading it unchanged on a flat netlist was not tried.

9.3 Shift Clocks of the Lane
----------------------------

In shift the top drives scan_clk into both clock pins of each lane, and
the lane's shift SDC (``constraints/bbrx_lane.shift.sdc``) creates scan_clk
on both, with one source latency of 1.2 ns. The lane is closed for scan_clk
reaching its ``clk_lc`` pin up to the lane's clock window before or after
its ``clk_lane`` pin, at either corner. The window is one figure in one
file, which reads as follows.

.. include:: ../constraints/bbrx_lane.clock_window.tcl
   :literal:

The steps that take the window are listed in the following table.

================================ =====================================================================================================================
File or step                     How it takes the window
================================ =====================================================================================================================
``flow/bbrx_lane.shift.eco.sdc`` clk_lc source latency 0.35 ns either side of the shift SDC's 1.2 ns, for the ECO's shift pass and its timing sessions
``make clock-window``            judges each lane's clk_lc lead against it (``scripts/clock_window.py``)
``make handoff``, lane shift SDC section Lane clock window: early 0.850 ns and late 1.550 ns at clk_lc, port delays counted from the clk_lane pin
This section                     includes the file below
================================ =====================================================================================================================

The sign-off command refuses the window in the lane's own shift SDC. With
the two latency lines added there, its ``sdc`` check fails with
``read/shift: clk_lc: set a source latency on the clock, not on a pin or
port`` (signoff 1.6d on the lane of run 33,
``runs/excerpts/sdc_window_refused.txt``). The lane's sign-off therefore
times both pins with the one latency, and the window stands in the ECO's
shift pass, in ``make clock-window`` and in the hand-off SDC.

The top does not deliver the two pins exactly together. Its tree builder
balances each lane's registers, reading the insertion delay of each pin from
the lane's timing view. The lane's clk_lc tree is longer than its clk_lane
tree, so the top reaches clk_lc earlier and clk_lc leads at every lane. The
window is wide enough for that lead, rather than the top's tree delivering
both pins together, because the lead is what keeps the registers of the
lane's two trees together. Delaying the clk_lc pins by the lead would put
each lane's clk_lc registers that much after the top's clk_lc registers in
the functional mode, where the lane's ``cfg_*`` and ``pay_*`` ports run on
clk_lc between the two, and would cost the top's tree the buffers to do it.
The window of 0.35 ns covers the largest lead of run 33, 0.236 ns, with a
margin of 0.114 ns for a top built again, and the ECO's shift pass is run
against it. On the lane of run 42 that pass started from 351 shift hold
misses at the fast corner (worst -0.236 ns) and ended at +0.084 ns, with 384
cells added and 34 resized (BBRX Layout Flow, section 2.1).

In the lane of run 42 the clk_lc tree is 0.05 to 0.48 ns longer than the
clk_lane tree at the slow corner, and the top of run 42, built on
that lane, reaches clk_lc first at every lane, by up to 0.206 ns. The lead
of clk_lc at each lane pin (the clk_lane arrival less the clk_lc arrival),
early and late, in ns, as ``make clock-window`` measures it at the first
cell behind each pin, is given in the following table with the flow's SPEF
and with the hand-off SPEF of the corner (maximum RC at slow, minimum RC at
fast). A negative lead means that clk_lc arrives after clk_lane. The margin
is the window less the largest lead of the lane, either way.

======= =============== =============== =============== =============== ======
Lane    Slow, flow      Slow, max RC    Fast, flow      Fast, min RC    Margin
======= =============== =============== =============== =============== ======
u_lane0 0.118 / 0.130   0.127 / 0.141   0.060 / 0.067   0.080 / 0.088   0.209
u_lane1 0.165 / 0.183   0.186 / 0.206   0.086 / 0.096   0.113 / 0.125   0.144
u_lane2 0.126 / 0.139   0.174 / 0.193   0.081 / 0.090   0.127 / 0.140   0.157
u_lane3 0.116 / 0.128   0.151 / 0.167   0.072 / 0.079   0.109 / 0.121   0.183
======= =============== =============== =============== =============== ======

Every lane is inside the window, by 0.144 ns at the least (lane 1, slow
corner, maximum RC). clk_lc arrives first at every lane, so the window's
late side is not used. ``make clock-window-narrow`` judges the same figures
against a window of 0.1 ns and fails, with 11 figures outside, at every
lane.

The flat timing of run 42 times the paths between the two trees across
both levels with the real arrivals, and meets shift hold inside the lanes
with every extraction, as the following table shows (BBRX Clock Tree
Figures, sections 5 and 6). Where the extraction has corners, the slow
corner is timed at maximum RC and the fast corner at minimum RC.

===================================================== ========= =========
Extraction                                            Slow      Fast
===================================================== ========= =========
flow's SPEF (``make flat-timing``)                    +0.245 ns +0.084 ns
flow's rules, 1.12 and 0.88 (``make flat-timing-rc``) +0.279 ns +0.074 ns
kit's rules (``make flat-timing-kit-rc``)             +0.172 ns +0.074 ns
===================================================== ========= =========

The lane's hand-off shift SDC carries the window, with its port delays
counted from the clk_lane pin so that the window moves only the clk_lc
tree. With the window, the lane of run 36 timed alone with that
SDC read hold misses that its sign-off and the ECO do not: at the fast
corner 40, all at synchronizer first stages (worst -0.346 ns), whose hold
exception names inner pins and is left out of a boundary SDC (section
9.2), and at the slow corner 36 of those and 24 at ``cfg_*`` inputs into
clk_lc registers, by up to 0.039 ns, where the window's late side moves
their capture 0.35 ns after the clk_lane pin that the port budgets count
from. The lane's own SDC counts those budgets from the mean register
arrival instead. The first stages are off the chains and unread in shift
(BBRX Scan Chains, section 2.1). This was not measured again on the lane
of run 42.

10. Antennas
============

Every port carries its antenna figures in the abstract. The table below
sums them per port group of the top, in um2 (run 42). The block metal is
the sum of the partial metal areas that the abstract gives for a pin. A
diffusion area of 2.0 is an ``sg13g2_antennanp`` diode inside the block,
and one of 0.63 to 0.71 is an output driver.

=================== ====== ================ ===================== ===========
Ports               Dir    Gate area        Diode or drive        Block metal
=================== ====== ================ ===================== ===========
adc_i               in     0.181            2.015 (diode)         142 to 184
adc_q               in     0.181            2.015 (diode)         123 to 188
adc_strobe          in     0.181            2.015 (diode)         169
clk_rf, clk_lc      in     1.934            none                  82 and 101
lc_in_*, ready      in     0.109 to 0.725   none                  4 to 21
lc_*, outputs       out    --               0.63 to 0.71          4 to 65
rf_gain             out    --               0.63 to 0.71          5 to 128
rst_rf_n, rst_lc_n  in     0.725 and 0.213  none                  14 and 8
scan_clk            in     0.315            none                  10
scan_en             in     2.071            none                  135
test_mode           in     4.050            none                  26
scan_in             in     0.109 to 0.213   none                  15 to 169
scan_out            out    --               0.71                  19 to 194
=================== ====== ================ ===================== ===========

Inputs without a diode rely on the chip's own antenna repair, which must
count the block metal given for each pin. Inside the block, every lane
input other than its two clock pins has a diode beside the lane's pin
(``flow/lane_antennas.tcl``). Both levels pass the sign-off antenna check
in run 42.

11. Weaknesses
==============

The points below were found while making the views and are not resolved:

* Run 42 is not signed off. The lane's sign-off failed its ``mutants``
  check, one mutant short of 85%, and both levels failed their ``record``
  check, and the top's ``levels`` check failed on the lane's verdict
  (section 1).
* The lane's hand-off netlist takes 1,202 s of the 1,800 s equivalence
  budget at three threads, where the lane of run 33 was proved in 70 s and
  the final netlist of run 42 in about 100 s (section 3).
* The top's sign-off times each lane through the lane's timing views in
  ``build/flow/bbrx_lane/views``, written by ``scripts/lane_views.tcl``
  from the flow's ``6_final.spef``, one RC model for every corner. The
  sign-off's own extraction and the hand-off models scale that model's
  capacitance by 0.88 and 1.12 at the minimum and maximum corners, so the
  lane's share of the top's sign-off slack is timed without those corners,
  and the top's sign-off slack is an estimate on an abstract. Flat timing
  at the flow's rules with 0.88 and 1.12 meets every figure (BBRX Clock Tree
  Figures, section 6).
* Which extraction is closer to silicon was not measured. The kit's own
  LibreLane configuration uses the flow's rules by default, as generated
  with a reference extractor. With the kit's min and max files the top
  carries 2.4 to 3 times the net capacitance, misses setup on clk_rf at
  maximum RC by 7.031 ns, and spreads clk_lane by 0.827 ns and scan_clk by
  0.929 ns against 0.8 ns (section 2.4).
* The bank gates take more of the insertion delay than the specification's
  Clock Tree budget gives them (0.35 to 1.22 ns in the lane and 0.42 to
  0.68 ns at the top against 0.3 ns), and the trunk, the lane gates and
  the tree inside the lane exceed their own segments too. The family's
  insertion delay of 2.978 ns still meets the sum of the budgets and the
  5.1 ns limit (BBRX Clock Tree
  Figures, section 3.4).
* Scan capture holds every bank gate open, so a gate stuck shut is not
  covered (section 8.2).
* The reset ports' slack in the models is optimistic (section 3.1).
* The lane's hand-off shift SDC with the clock window read hold misses
  when the lane of run 36 was timed alone with it: at the synchronizer
  first stages, whose exception names inner pins, and by up to 0.039 ns at
  ``cfg_*`` inputs at the slow corner, whose budgets count from the
  clk_lane pin (section 9.3). Flat timing of the top with its lanes meets
  them. This was not measured again on run 42.
