.. ==========================================================================
.. r35_clock_window.rst : record of the lane clock window in shift
.. ==========================================================================

===========================================
Runs 35 to 37: Lane Clock Window in Shift
===========================================

1. Cause
========

The lane's ECO repaired shift hold for scan_clk reaching a lane's clk_lc
pin 0.2 ns either side of its clk_lane pin. Flat timing of the top of run
33 showed clk_lc leading at every lane, by up to 0.236 ns at the slow
corner with the flow's SPEF, outside that window, and nothing in the build
held the top to it. The lead comes from the top's tree builder, which
balances each lane's registers by the insertion delays of the lane's
timing view, where the clk_lc tree is 0.13 to 0.47 ns longer than the
clk_lane tree at the slow corner. The clk_lc path from the ``scan_clk``
pin also has no lane gate and no inverters behind one (BBRX Clock Tree
Figures, section 3.2).

2. Fix
======

The window was widened to 0.35 ns and made one figure in
``constraints/bbrx_lane.clock_window.tcl``, which the ECO's shift pass, the
lane's hand-off shift SDC and the integration notes take. ``make
clock-window`` measures the lead at each lane at both corners, with the
flow's SPEF and with the hand-off's SPEF at maximum and minimum RC, and
fails outside the window or on a figure it cannot read.
``make clock-window-narrow`` judges the same reports against 0.1 ns and
must fail. Both are among the checks of ``make signoff`` and a step of CI.
Moving the top's clk_lc pins later was not chosen, because the lead keeps
the registers of the lane's two trees together and the lane's clk_lc
registers in step with the top's (BBRX Integration Notes, section 9.3).

The same build pins its layouts at eight threads (``LAYOUT_THREADS``) for
``make layout`` and for CI, and adds the clock tree measurement, flat timing
at the hand-off's RC corners and the structural proof of the shift hold
exceptions to the checks of ``make signoff``.

3. Runs
=======

Run 35 was ``make signoff SIGNOFF_JOBS=10`` from a clean checkout of commit
dc4d4c3, the window and the thread pin alone. On the lane the ECO's shift
pass started from 360 hold misses at the fast corner and added 420 cells:

::

    Repaired         hold (shift)
    Cells added      420
    Cells resized    44
    shift  fast         17.728       17.733       -0.242        0.062     360/0       0/0

Both levels gave SIGNOFF PASS, and the project's checks of that commit
passed. ``make clock-window`` and the later checks were run on its layouts
at commit 009da4c.

Run 36 was the same command from a clean checkout of commit 1a13f57, with
every new check in ``make signoff``. Its DEF files equal those of run 35 at
both levels. Run 37 was ``make release`` on the same layouts.

The figures of runs 33 and 36 are compared in the following table.

============================================== =============== ===============
Figure                                         Run 33          Run 36
============================================== =============== ===============
Lane sign-off, setup / hold (ns)               +4.67 / +0.088  +4.67 / +0.060
Top sign-off, setup / hold (ns)                +1.39 / +0.087  +1.42 / +0.075
Largest clk_lc lead, slow, flow (ns)           0.236           0.243
Largest clk_lc lead, slow, maximum RC (ns)     0.215           0.254
Largest clk_lc lead, fast, flow (ns)           0.092           0.097
Flat shift hold inside lanes, slow / fast (ns) +0.209 / +0.087 +0.174 / +0.062
Family insertion delay, slow (ns)              2.862           3.070
Lane ECO cells added / resized                 514 / 15        420 / 44
============================================== =============== ===============

The lane's hold slack at the sign-off fell from +0.088 to +0.060 ns, at
the fast corner in both modes, where the ECO's own timing reads +0.062 ns
after its repair (+0.087 ns in run 33). The routed lane before the ECO is
the same in both runs (identical DEF). The top's hold slack fell from
+0.087 to +0.075 ns. The lead grew by 0.007 ns with the
flow's SPEF and by 0.039 ns at maximum RC on the rebuilt top, and every
lane stays inside the window by 0.096 ns or more.

4. Not Checked
==============

* The window is not in the lane's own sign-off, which refuses a source
  latency on a port (``runs/excerpts/sdc_window_refused.txt``).
* The lane timed alone with its hand-off shift SDC reads hold misses at its
  synchronizer first stages and at ``cfg_*`` inputs at the slow corner (BBRX
  Integration Notes, section 9.3).
* The lead was measured at the first cell behind each lane pin, not at the
  pin itself, which the flat design holds as a hierarchical pin.
