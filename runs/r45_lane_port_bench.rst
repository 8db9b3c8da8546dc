.. ==========================================================================
.. r45_lane_port_bench.rst : record of the lane port bench
.. ==========================================================================

=======================================
Runs 45 to 48: The Lane Port Bench
=======================================

1. Cause
========

Release 1.3 (runs 43 and 44, commit 38558f6) left the lane's mutant score at
25 of 30 against 26. The new survivor, mutant 14, takes the reset off
``sample_valid``. The top-level bench cannot show it, because the
channelizer's own reset holds ``smp_valid`` low through ``rst_rf_n`` (survivor
probe 14). The lane port table, however, gives ``smp_valid`` its one-in-four
cadence with no exception for a reset, so a lane that is driven at its own
ports can see a valid sample at the clk_lane edge at which its reset is
released.

Run 45, ``make signoff SIGNOFF_JOBS=8`` from a clean checkout of commit
660227b on this machine, repeated run 43 for the lane: SIGNOFF OPEN on the
mutant score alone, 10.34 mW, setup +4.67 ns and hold +0.071 ns. It was
stopped in the top's sign-off to free the machine.

2. Fix
======

A bench of the lane alone, ``bbrx_lane_ports_tb`` (BBRX Verification Plan,
section 3.11), driven and checked at the lane's ports, entered in the lane's
sign-off as an extra bench. Neither the design nor the bench held as
released changed. Its run ``reset_phase`` releases ``rst_rf_n`` at each of
the four sample phases while samples keep coming and requires equal
timestamps. Its two ``stall`` runs queue records behind ``pay_ready`` and
require every offered word to stay until it is taken. ``make lane-ports``
plays the three runs on the RTL and on hand-made copies of the survivors.

=========== ================================================ ==========
Copy        Result                                           Must catch
=========== ================================================ ==========
14          caught: timestamp 1359 after the release at      yes
            phase 2, 1357 at phase 0
9, entry 0  caught: ``offered word changed from 00020000 to  yes
            0000054d before it moved``
9, entry 1  survived, shows only while ``pay_valid`` is 0    no
6, 2, 29    survived (section 3.11 of the plan)              no
=========== ================================================ ==========

Run 46, the lane's mutant check alone on commit 1f30ea1 with the bench,
caught 26 of 30 and failed only on the pending row that no longer matched a
failure:

::

  FAIL  mutants      2 of 3 items passed, 1687 s
        fail pending/*: nothing fails under the pending row bbrx_lane:mutants: remove the row
        note: all: 83.3% by the design's own bench alone, which is what binds at a release

The row was removed (commit 98f148a).

3. Result
=========

Run 47, ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 98f148a with ``build/`` empty, built DEF files equal to
run 43's at both levels. Its figures are those of run 43.

::

  PASS  mutants      2 of 2 items passed, 2021 s
  SIGNOFF PASS bbrx_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top, judged on the lane's PASS, passed every check:

::

  PASS  mutants      2 of 2 items passed, 2144 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS bbrx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's checks passed on the same layouts, with the same figures as
in run 43 (flat setup +1.633 ns, hold +0.084 ns, every lane inside the
clock window). The lane's final netlist, proved directly against the RTL,
took 1,198 s of its 1,800 s budget, where run 43 took 147 s. The CI run of
the same commit gave no answer within the budget on it, and a third run at
six threads neither, so the final and hand-off netlists are now proved
against the synthesized netlist (commits 744e293 and 1e15797; BBRX
Equivalence and Reset Checks, section 1.4).

==================================== ================== ==================
Figure                               Run 43             Run 47
==================================== ================== ==================
Lane verdict                         OPEN (mutants)     PASS
Top verdict                          OPEN (levels)      PASS
Lane mutants, all and control        25/30, 18/20       26/30, 18/20
Top mutants, all and control         26/30, 19/20       26/30, 19/20
Lane and top power                   10.34, 65.37 mW    10.34, 65.37 mW
Lane and top setup                   +4.67, +1.65 ns    +4.67, +1.65 ns
Lane and top hold                    +0.071, +0.080 ns  +0.071, +0.080 ns
==================================== ================== ==================

4. Open
=======

Run 48, ``make release`` at commit 1e15797 on the same layouts, failed the
lane on its mutants alone, since the release bars count only the bench held
as released (25 of 30). ``make`` stopped there, and the top, run alone with
``--release``, failed its levels check on the lane and its mutants at 25 of
30:

::

  FAIL  mutants      1 of 2 items passed, 2242 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 2 set aside)
  SIGNOFF FAIL bbrx_lane (not signed off): 29 passed; failed: mutants
  FAIL  mutants      1 of 2 items passed, 2088 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
        note: survivor 13 (all): rtl/bbrx_record_output.sv:265: bit 0 of the value after 'state <= IDLE;' stuck at 0
  SIGNOFF FAIL bbrx_top (not signed off): 29 passed; failed: mutants, levels

The top's mutant 13 changes no output. Its proof finished in runs 43 and 47
and in two CI runs, where a caught mutant took its place, and did not
finish in run 48 or in the CI run of commit 1e15797, both of which ran
while the other shared the machine. The top thus meets its bar by one
mutant and only when that proof finishes. The lane's release score stays
at 25 of 30: neither the bench held as released, nor the design, nor the
draw is changed to remove a survivor. The lane's pending row could not
stay, because the sign-off fails a row under which nothing fails, so the
item is listed in the README's open items.
