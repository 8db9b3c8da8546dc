.. ==========================================================================
.. r49_top_survivors.rst : record of the top's release bars and survivors
.. ==========================================================================

====================================================
Runs 49 and 50: The Top's Release Bars and Survivors
====================================================

1. Cause
========

Run 48 failed the top's release bars on its mutants (25 of 30) as well as
on its levels check. The sign-off's proof that mutant 13 (bit 0 of
``u_lane0.u_record.state`` after ``state <= IDLE``) changes no output did
not finish while the run shared the machine with a CI run, so mutant 13
counted as a survivor. Four other survivors of the top's gated draw were
listed without analysis: 28 (lane 3's decode gate enable stuck at 1), 32
(lane 2's ``gain_line`` never reset), 34 (bit 0 of lane 1's tuning word in
force stuck at 0) and 108 (lane 1's filtered gain loaded in every cycle,
control).

2. Run 49
=========

``signoff run signoff/bbrx_top.toml --release -j 8`` on the layouts of run
47 (commit 1e15797), with nothing else running on the machine. The proof of
mutant 13 finished and a caught draw took its place. The excerpt is
``runs/excerpts/run49_top_release.txt``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1674 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bbrx_lane: build/signoff/bbrx_lane/report.json says FAIL
   SIGNOFF FAIL bbrx_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

Every release bar of the top is met apart from ``levels``, which requires a
passing lane. The figures are those of run 47.

3. Run 50
=========

The survivors of the gated draw were analysed with these results.

======= ===================================================================
Mutant  Result
======= ===================================================================
32      The survivor probe ``bbrx_probe_gain_line_reset`` (BBRX
        Verification Plan, section 3.10) keeps lane 2's line without reset,
        from all ones, beside the RTL. In the twelve runs of ``make
        probe-bench`` lane 2's reset was released 162 times. The mutant's
        filtered gain differed at 276 of 326,565 filter outputs, always
        among the first nine after a release. The first detection after a
        release came 1,125 filter outputs after it at the earliest
34      the same bit as mutant 34 of the 36-tap draw (BBRX Verification
        Plan, section 6.3), a 1.9 Hz tuning error
108     the same change as mutant 108 of the 36-tap draw, with the figures
        of probe 108
28      ``make survivor-checks``: the demodulator and decoder behind the
        decode gate against the same units on the free clock gave the same
        outputs for 20 cycles from reset with free inputs (bounded, 888 s),
        and a gate without ``sync_found`` failed at step 3
======= ===================================================================

Unbounded proofs of mutant 28 were tried on the same miter and none ended
in a proof. Property-directed reachability gave no answer within 40
minutes. Induction with every register of the two copies paired failed at
the CORDIC stage registers, which hold different values in idle cycles,
where their outputs are not read. The pairing script was not kept.

4. Not Done
===========

No test catches mutants 28, 32, 34 or 108, and the top's margin over its
bar stays one mutant whenever mutant 13's proof does not finish. The lane's
release bar is still missed by one mutant, so the top's ``levels`` check
fails with it.

5. CI
=====

``.ci/run`` from a fresh clone of commit 5813096, with an empty HOME and only
the bounded check of mutant 28 (one thread) beside it, passed all 34 steps
in 32.3 minutes (``runs/excerpts/ci_5813096.txt``). The survivor probes
step played the new probe, and the top's function step proved mutant 13
and caught 26 of 30 mutants.
