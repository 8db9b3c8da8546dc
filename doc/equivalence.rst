.. ==========================================================================
.. equivalence.rst : netlist equivalence and the four-state reset check
.. ==========================================================================

==========================================
BBRX Equivalence and Reset Checks
==========================================

1. Equivalence
==============

Each hardened level is proved equal to its RTL at every netlist that the
flow writes: the synthesized netlist, the netlist of the placed database and
the final routed netlist. The lane ``bbrx_lane`` is proved with its two
payload SRAMs and its sample history SRAM compared at their pins. The top
``bbrx_top`` is proved with the four lane instances as black boxes compared
at their pins, so the SRAMs are not seen at the top. Together with the
lane's own proof this covers the whole design.

The final routed netlist and the hand-off netlist are proved against the
synthesized netlist of their level, in the same target that first proves the
synthesized netlist against the RTL, as the sign-off's own check does. The
claim below composes, so the pair of proofs gives the final netlist against
the RTL (section 1.4).

The reference is read from the current source list of each level
(``rtl/bbrx_lane.f``, ``rtl/bbrx_top.f``) at every run, so the check always
follows the RTL as it stands. Without a netlist given, the synthesized
netlist is rebuilt first when the RTL is newer, so that a stale netlist is
never compared.

The claim is one-way. Every power-up of the netlist must behave, at every
output and every box pin, as some power-up of the RTL. Registers are matched
by behaviour and not one to one, because synthesis removes registers that
are constant or duplicated from reset on (4,883 registers in the lane
reference against 4,851 in its synthesized netlist at commit 1b7fa90).

1.1 Settings that weaken the proof
----------------------------------

The settings in the following table are needed for a proof to be found.
Each one leaves something out, which another check must cover.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Setting
     - Reason
     - Left to
   * - Pulse and crossing rule off
     - Both levels have several clocks (clk_lane and clk_lc in the lane,
       clk_rf, clk_lc and scan_clk at the top), and the rule cannot be kept
       with more than one.
     - Glitches on clocks and resets and the behaviour of crossings, which
       the sign-off crossing and timing checks judge.
   * - Registers free
     - Synthesis drops constant and duplicated registers.
     - A one-to-one register map, which the sign-off register check judges.
   * - scan_en held at 0 (scan netlists only)
     - The stitched chains are not in the RTL.
     - Shift mode, for the scan shift simulation.
   * - scan_out removed (scan netlists only)
     - The chains drive it, while the RTL ties it to 0.
     - The functional value of scan_out, which the reset check below samples.
   * - Macros and lanes compared at their pins
     - Their contents are not in the netlist.
     - SRAM contents, and the inside of the lane at the top, which the lane's
       own proof and the simulations with the SRAM models cover.

The hints written by synthesis only guide the search. Nothing in them is
taken as proved.

1.2 Running the check
---------------------

The make targets are listed in the following table. Each one exits non-zero
on anything but a proof, including a run that gives no answer within the
time budget (1,800 s). Every run leaves its job, report and log in
``build/equiv/<level>[.<stage>]/``. On no answer the points left open are
written to ``points.txt`` there.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Netlist compared
   * - ``equiv-lane``, ``equiv-top``
     - The synthesized netlist, or the file given as ``NETLIST=``
   * - ``equiv-lane-place``, ``equiv-top-place``
     - A netlist written from the placed database
   * - ``equiv-lane-final``, ``equiv-top-final``
     - The final routed netlist of the flow against the synthesized netlist,
       after the synthesized netlist is proved against the RTL
   * - ``equiv-lane-final-direct``, ``equiv-top-final-direct``
     - The final routed netlist against the RTL
   * - ``equiv-lane-mutated``
     - A copy of the lane netlist with its first two-input NAND changed to
       a NOR, which must be found not equivalent to the RTL
   * - ``equiv-lane-final-mutated``
     - A copy of the lane's final netlist with its first two-input AND
       changed to an OR, which must be found not equivalent to the
       synthesized netlist

The tool commands and job settings stand in ``tools/`` (see its README).

1.3 Results
-----------

On the RTL of the signed-off layouts the equivalence steps of CI (both
levels, synthesized and final netlists, and the mutated netlist that must
fail) passed at commit c71043e, and their figures are not tabulated here.
The runs in the following table were made on the RTL of commit 1b7fa90 with
three threads. The synthesized netlists were built from that RTL. The placed
and routed netlists came from a layout of the RTL before that commit, which
changed the timing phase choice of the DPSK demodulator.

.. list-table::
   :header-rows: 1
   :widths: 30 22 12 14 22

   * - Netlist
     - Result
     - Time (s)
     - Memory (MB)
     - Outputs and box pins
   * - Lane, synthesized
     - proved
     - 13
     - 597
     - 37 and 708
   * - Top, synthesized
     - proved
     - 11
     - 737
     - 50 and 284
   * - Lane, placed
     - no answer (fail)
     - 137
     - 599
     - 35 and 708
   * - Top, placed
     - proved
     - 8
     - 725
     - 40 and 284
   * - Lane, routed
     - no answer (fail)
     - 124
     - 607
     - 35 and 708
   * - Top, routed
     - proved
     - 20
     - 750
     - 40 and 284
   * - Lane, one gate changed
     - not equivalent
     - 25
     - 579
     - 37 and 708

The 16 points left open in the placed and routed lane all lie in
``u_back.u_demod``, where the commit replaced the error sums by magnitude
sums, so the cause is the older layout and not the router. The same two
netlists were proved against the RTL they were built from in an earlier run
(lane routed in 59 s). A synthesized lane netlist older than a change of
the channel filter coefficients was likewise found not equivalent, with the
differences in the channel filter registers.

No run of these targets on the RTL of the signed-off layouts is recorded
(commit 9ccf547), which adds the record output, ``smp_gain`` and the
synchronous clears. On those layouts the sign-off of the lane (run 17) and
of the top (run 20) passes its own equivalence checks, of the synthesized
netlist against the RTL and of the final netlist against the synthesized
one, with ``scan_en`` and ``test_mode`` at 0.

1.4 Final netlists against the synthesized netlist
--------------------------------------------------

Proved directly against the RTL, the lane's final netlist of release 1.3
took 147 s in run 43 and 150 s in the CI run of commit 390f3ac. On commit
98f148a the same files gave no answer within the 1,800 s budget in the CI
run, with bits 11, 12, 13 and 15 of the access correlator's
``imbalance_phase`` left open, and were proved in 1,198 s in the project
checks of run 47. A run of the same job at six threads also gave no answer
(seven bits of the same register open). The search time of the direct
proof thus varies from run to run on this netlist, and a check that gives
no answer fails. The final netlists are therefore proved against the
synthesized netlist, whose proof against the RTL takes under half a minute.
The log lines are kept with the tool files.
Both proofs use the settings of section 1.1, and the claim of each is that
every power-up of the later netlist behaves as some power-up of the earlier
one, so the two together give the final netlist against the RTL.

The results on the layouts of run 45, whose DEF files equal those of runs
43 and 47, are given in the following table. They were made with three
threads at commit 744e293.

.. list-table::
   :header-rows: 1
   :widths: 44 22 14 20

   * - Proof
     - Result
     - Time (s)
     - Memory (MB)
   * - Lane, synthesized against the RTL
     - proved
     - 27
     - 656
   * - Lane, final against synthesized
     - proved
     - 2.2
     - 88
   * - Top, synthesized against the RTL
     - proved
     - 20
     - 604
   * - Top, final against synthesized
     - proved
     - 0.9
     - 72
   * - Lane, final with one gate changed, against synthesized
     - not equivalent
     - 7.4
     - 152

2. Four-state Reset Check
=========================

``make reset-x`` simulates ``bbrx_top`` in four states from an unknown start.
Both clocks and the radio strobe run from time zero, and the ADC data changes
with each strobe as the BBRX Interface Description gives in section 1.1.
Both resets are asserted together at 23 ns for the specification's minimum
length of 250 ns and released together. The outputs are then sampled at
every falling edge of clk_rf and clk_lc for 5 us. The run fails if any of
the control outputs ``lc_in_ready``, ``lc_out_valid``, ``rf_gain`` or
``scan_out`` is unknown or floating in any sample. The design's own
assertions are switched off until the release, since they cannot hold while
registers are still unknown.

The design is the RTL by default. A netlist run gives the top and lane
netlists as ``RESET_X_DESIGN``, and uses the PDK's cell and SRAM models
without timing. Note that an RTL simulation can hide an unknown that the
netlist shows: before reset the RTL already gave known values on
``lc_in_ready`` and ``lc_out_valid``, while the netlists gave unknowns, so
the netlist runs are the stronger check.

The results on the RTL of commit 1b7fa90 are given in the following table.
On the RTL of the signed-off layouts, the RTL run and its broken variant
(``make reset-x reset-x-broken``) passed in CI at commit c71043e. The
netlist runs were not repeated on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Design
     - Result
     - Notes
   * - RTL
     - pass
     - 880 samples, no unknown
   * - Synthesized top and lane netlists
     - pass
     - 880 samples, no unknown
   * - Placed and routed top and lane netlists
     - pass
     - 880 samples, no unknown
   * - RTL copy whose AGC reset no longer sets ``rf_gain``
     - fail, as required
     - ``rf_gain`` unknown in every sample (``make reset-x-broken``)

Two earlier layouts failed, and the cause is still present. The scan chains
are stitched by location, so a chain can end on a data register that no
reset sets. In one layout the top's clk_lc chain ended on
``u_output_merge.held_data[77]``, which is loaded only when a lane delivers
a packet, so ``scan_out[1]`` stayed unknown in functional mode until then.
An earlier layout ended each lane's clk_lc chain on such a register and left
``scan_out[3]``, ``[5]``, ``[7]`` and ``[9]`` unknown. Every chain must end
on a register that a reset sets, or scan_out must be held at 0 while
``scan_en`` is 0.
