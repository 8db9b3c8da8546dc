# BBRX receive baseband

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window, channelizes them into four lanes and delivers decoded packets
to the link controller over a 32-bit valid/ready stream. It is built on
IHP SG13G2 as one lane partition, `bbrx_lane`, placed four times under the
top `bbrx_top`. The datasheet is in [doc/](doc/specification.rst), with the
ports and packet formats in [doc/interface.rst](doc/interface.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

<img src="runs/bbrx_top.png" alt="bbrx_top, routed, run 69" width="640">

**Status: release 1.6 is signed off at the lane and not at the top, whose
mutant score misses its bar (23 of 30 against 26) and is listed in
[tb/pending](tb/pending).** Release 1.6 mends a fault of release 1.5's
lane back end, an EDR packet read at a wrong timing phase after a commit
had ended the packet before it (Release 1.6 below). From a clean checkout
of commit 357dbcb with `build/` empty, `make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record` (run 69) built both levels to GDS and gave
SIGNOFF PASS on `bbrx_lane` (29 checks, with the lane port bench) and
SIGNOFF OPEN on `bbrx_top`, whose only failing check is the listed mutant
miss (29 checks passed, with the lane pair bench)
([runs/excerpts/run69_signoff.txt](runs/excerpts/run69_signoff.txt)).
Three of the top's survivors are low-bit faults of the channelizer that
only the sample-level bench shows, on copies of the RTL, and the sign-off
cannot count a bench that reaches inside the design. The
project's own checks of the same layouts all passed in the same make run
([runs/excerpts/run69_checks.txt](runs/excerpts/run69_checks.txt)). The
lane draws 10.53 mW and the top 66.27 mW on the bench's workload run. The test
command (`.ci/run` from a fresh clone, empty HOME) passed all 35 steps at
commit 357dbcb in 47.9 minutes, beside run 69 on the same machine, the
top's function step reading its mutant score (23 of 30) as the listed miss
([runs/excerpts/ci_357dbcb.txt](runs/excerpts/ci_357dbcb.txt)). The
commits after 357dbcb change documents and records, and take the router's
command line of the clock gate check's broken run from tools/. CI passed
all 35 steps at commit 1d0189f in 37.4 minutes alone on the machine
([runs/excerpts/ci_1d0189f.txt](runs/excerpts/ci_1d0189f.txt)). The release
bars were not run on release 1.6. See the open items below.

## Targets

Each figure below names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was built from. Run 69 is `make signoff` from a clean checkout of
commit 357dbcb (both levels to GDS at eight threads, the sign-off of each
level, then the project's checks of the same layouts), the layout of
release 1.6. The CI of the same commit built the same layouts. The flat
clock figures are in BBRX Clock Tree Figures, section 9. Figures that name
an earlier run were not measured again. Timing is the sign-off command's,
with extracted parasitics and 5% OCV, setup at the slow corner (1.08 V,
125 C) and hold at the worst corner, over both modes.

| Target | Limit | Lane | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks, with the lane port bench | OPEN: mutants alone fail (23 of 30), listed in tb/pending; 29 checks pass, with the lane pair bench | 69, 357dbcb |
| Release verdict | SIGNOFF PASS with --release | not run on release 1.6; release 1.4: FAIL, mutants 25 of 30 by the bench as released | not run on release 1.6; release 1.4: run 58 stopped before its DRC and mutant checks ended | 58, ecc01d7 |
| Power, workload (goal) | lane <= 14.6 mW, top <= 85.0 mW | 10.53 mW (10.63 in release 1.5) | 66.27 mW, four lanes included (66.50) | 69, 357dbcb |
| Setup, clk_rf 128 MHz and the divided clocks | >= 0 | +4.67 ns | +1.34 ns, flat +1.53 | 69, 357dbcb |
| Hold, both modes, slow and fast | >= 0 | +0.074 ns | +0.104 ns, flat +0.093 | 69, 357dbcb |
| Electrical: slew, capacitance, fanout at every corner | Liberty's and the SDC's | 19 of 19 items | 19 of 19 items (run 67: one lane output at 303.2 fF against 300) | 69, 357dbcb |
| Uncertainty, setup and hold | 3% of period, 50 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | 69, 357dbcb |
| ADC input and rf_gain output delay | 11.0 ns (ADC min 1.0) | -- | sdc check passes | 69, 357dbcb |
| Link controller streams | 10.4 ns both ways | -- | sdc check passes | 69, 357dbcb |
| Insertion delay from clk_rf, dividers included | <= 5.1 ns | flat across both levels: 2.872 ns slow, 1.251 ns fast (3.137 ns at maximum RC) | | flat timing, 69 |
| Skew per clock | 0.8 ns | flat, slow: clk_rf 0.162, clk_lane 0.507, clk_adc 0.053, clk_lc 0.170 (clk_lane 0.551 at maximum RC) | | flat timing, 69 |
| Related clocks at crossing registers | 0.5 ns | flat, slow: clk_adc to clk_rf 0.024, clk_rf to clk_lane 0.068 to 0.091 (lane 3 0.091) | | flat timing, 69 |
| scan_clk spread in shift | 0.8 ns | flat: 0.733 ns slow, 0.309 ns fast (0.729 ns at maximum RC, 0.341 ns at minimum) | | flat timing, 69 |
| clk_lc against clk_lane at each lane's pins in shift | the lane's clock window, 0.35 ns | clk_lc from 0.057 ns after to 0.054 ns before clk_lane; margin 0.293 ns or more | | clock window, 69 |
| Channelizer to lane latency | <= 3 clk_rf, equal | -- | 3 for every lane and all 256 crossbar settings (crossbar unit bench) | unit bench, 9ccf547 |
| Lane sample rate (bench figure) | <= 8.0 clk_rf per sample | 8.000 | 8.000 | 69 |
| Adjacent and alternate channel rejection | 0.1% BER at C/I 0, -30, -40 dB, both signals on their nominal frequencies, the desired channel 1 MHz or more from the window centre | 6 of 6 at 36 taps (lane front unit bench) | | unit tests, edff7e3 |
| Sync words at the transmitter limits (Interface Description, section 4) | found at CORR_THRESHOLD 54, index 0.28 to 0.35, up to 75 kHz | 28 of 28 at each of 8, 32, 36 and 40 taps, every CORR_PEAK 64 at 36 taps (lane front unit bench, `limits`) | | unit tests, edff7e3 |
| Search in noise and noise alone (no limit given) | -- | 36 taps: every packet detected from 12 dB Eb/N0, 42 of 400 of them 1.5 to 8 samples off the centre at 12 dB; one detection in 65.5 million samples of noise (0.32 expected) (`sensitivity`) | | unit tests, 04552c5 |
| EDR guard 4.75 to 5.25 us | every payload as sent | 52 of 52 packets (decoder unit bench, guard sets) | | unit tests, edff7e3 |
| EDR packet after one ended in its sync search | every word as sent | 128 of 128 abort cycles (decoder unit bench, set `abort`; 13 fail on release 1.5) | | unit tests, 25b14a0 |
| Outline | 1.6:1, < 7 mm2; goals 1.37 and 6.5 mm2 | 780.0 x 1753.9 um, 1.368 mm2 | 3199.2 x 2014.7 um, 6.45 mm2, 1.588:1 | 69, 357dbcb |
| Utilization, routed | 62% lane, 64% top, within half a point | 62.1% | 64.1% | CI of 357dbcb, the layouts of 69 |
| Channels between lanes | < 30 um | -- | floorplan check passes | CI of 357dbcb |
| Pins | ADC, gain, clk_rf NE; link controller W | lane pins on the north edge | floorplan check passes | CI of 357dbcb |
| Routing layers | Metal1 to Metal5, grid TopMetal1 / TopMetal2 | routing check passes | routing check passes | 69 |
| Static IR drop per rail | 1.5% per level | 0.03% | 0.14% | 69 |
| DRC, LVS, antennas | clean | clean | clean | 69 |
| Scan chains | balanced within 10% | 2,892 and 2,892 flops, 37 lockup latches | 1,838 and 1,837 flops, 23 lockup latches | CI of 357dbcb |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 with the lane port bench, 17 of 20 | 23 of 30 with the lane pair bench (listed in tb/pending), 19 of 20 | 69, 357dbcb |
| Coverage, lines and branches | 90% | 98.8%, 95.9% | 98.6%, 95.0% | 69 |
| Cells, synthesized | estimates 25,000 lane, 24,000 top | 32,209 | 20,447 | 69 |

## Building

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs which step, and their
versions, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make layout` | both levels from RTL to GDS at eight threads (`LAYOUT_THREADS`), each ending with its ECO: lane, its views from the lane's ECO result, then the top ([doc/layout.rst](doc/layout.rst)) |
| `make eco-check-lane` | the ECO on the routed lane without its hold buffers, which must end clean |
| `make signoff` | both layouts, the whole sign-off of the lane, then of the top, then the project's checks of the same layouts (flat timing, clock window, clock tree, shift exceptions, scan shift, four-state reset, equivalence) |
| `make release` | the sign-off of both levels with the release bars, on the built layouts |
| `make flat-timing` | flat timing and clock figures across both levels, both corners and modes |
| `make clock-window` | scan_clk at each lane's clk_lc pin against its clk_lane pin in shift, at both corners and extraction corners, against the lane's clock window; `make clock-window-narrow` must fail |
| `make clock-tree` | the top's clock tree parts, taps and division of the insertion delay |
| `make check-shift-exceptions` | structural proof of the shift hold exceptions on the final netlists; `make check-shift-exceptions-broken` must fail |
| `make gating-equivalence` | every unit that the clock gates of release 1.3 changed, proved against its release 1.2 RTL with test mode off, one line a unit, after a check that the clock gate lines of `rtl/` are release 1.3's (doc/verification.rst, section 9); `make gating-equivalence-broken` must see both proof methods fail on a wrong enable |
| `make probe-bench` | the bench with probes bound beside the RTL, printing the figures of the survivor reasons; `make probe-check-perturbed` must fail |
| `make survivor-checks` | the top's mutant 28 on a miter of the decode gate held open against the gate, bounded to 20 cycles from reset; a gate without `sync_found` must fail (doc/verification.rst, section 6.4) |
| `make lane-ports` | the lane port bench on the lane RTL and on hand-made copies of the lane's survivors, one line a copy; a copy that the bench must catch and that survives fails it (doc/verification.rst, section 3.11) |
| `make lane-pairs` | the lane pair bench on the top RTL and on hand-made copies of the top's survivors, each in one lane instance, one line a copy; a copy that the bench must catch and that survives, or the same change in every lane caught, fails it (doc/verification.rst, section 3.12) |
| `make load-fractions` | the share of clock cycles in which each register bank of lane 0 and the top loads a new value on the workload run, from a probe bound beside the RTL; `make load-fractions-broken` must fail |
| `make power-table` | power by unit and by class of each level from its sign-off; `make power-table-broken` must fail |
| `make clock-gates` | each bank clock gate of a routed level against its registers, their clock arrivals and the enable's setup slack; `make clock-gates-broken` must fail |
| `make flat-timing-rc` | the same with the hand-off's SPEF at maximum RC (slow) and minimum RC (fast); `make flat-timing-kit-rc` with the kit's own rules files, a listed miss |
| `make ci` | the test command: unit tests, reset domain check, bench, coverage and mutants, layout to GDS and ECO with its checks, early sign-off, equivalence, flat timing, scan shift, four-state reset check, run side by side within 14 threads (`python3 scripts/ci.py --dry-run` prints the schedule) |
| `make images` | placement pictures |
| `make handoff` | integration views of both levels from the signed-off files: GDS, LEF, Liberty at three corners, netlists, SPEF, boundary SDC |
| `make handoff-check` | each view held to its source; `make handoff-check-broken` shows every check failing on a bad input |

`build/` holds every output and is never committed. The views and their
use at chip level are described in [doc/integration.rst](doc/integration.rst).

## Open items

- The top misses its mutant bar in the normal sign-off of releases 1.5 and
  1.6, 23 or 24 of 30 against 26 (24 in run 61, 23 in runs 65, 67 and 69
  and in the CI of 357dbcb, where the proof of mutant 13 did not finish). Three of its survivors (10,
  14 and 17) change low bits of the channelizer, and release 1.4's bench
  caught them only because each moved one AGE word of `reset_rf` one unit
  outside the bench's window (the bench's AGE offset below). With the
  detection timing of release 1.5 that run prints the same lines with and
  without them. The sample-level bench fails on a copy with each of them
  (`make sample-copies`), but the sign-off cannot count a bench that
  reaches inside the design, and no test at the top's ports that shows
  them was found. They move lane samples by a unit or two, which only a
  bit-true reference of the whole receive path could tell at the ports.
  The miss is listed in [tb/pending](tb/pending) (run record 59). Mutant
  28 (lane 3's decode gate held open) showed a fault of the gate itself,
  mended in release 1.6, and is read from the RTL to change no output
  since. Mutant 32 (lane 2's gain line without reset) shows only when a
  detection falls where the two lanes' gain codes differ, which a probe of
  weaker POLLs after each reset met in 2 of 11 case variants.
- The release bars count only the bench held as released, which catches 25
  of the lane's 30 mutants against 26 (runs 43 and 48), so both levels fail
  `make release`. The gates changed the RTL's text, and the draw follows
  the text: it now holds the lost reset of `sample_valid` (mutant 14),
  which the top-level bench cannot show, because the channelizer holds
  `smp_valid` low through a reset (survivor probe 14). The lane port bench
  (doc/verification.rst, section 3.11) drives the lane at its own ports
  and catches it, so the lane signs off at 26 of 30 (run 47), but an extra
  bench does not count at a release. Neither the bench held as released
  nor the design nor the draw is changed to remove a survivor. Run 53
  at commit 1d1d624 gave the same scores. The sign-off fails a pending row
  under which nothing fails, and a row under the lane's mutant check would
  fail the normal sign-off, which passes it at 26 of 30. The miss is
  therefore listed in tb/pending under the project's own keys
  `release-bbrx_lane` and `release-bbrx_top`, which the sign-off does not
  judge. The other four survivors are release 1.2's
  (doc/verification.rst, section 6.4).
- In release 1.4, at a release the top met its mutant bar by one (26 of 30
  by the bench as released), and only when the sign-off's proof that mutant 13 changes
  no output finishes within the sign-off's own limit. It did in runs 43, 47,
  49 and 53 and in the CI runs of commits 390f3ac, 98f148a and 5813096, and
  did not in runs 48 and 55 or in the CI runs of
  commits 1e15797 and f6723dc, which caught 25 of 30. Run 55 ran alone on
  the machine. Since commit 17abc55
  the lane pair bench (doc/verification.rst, section 3.12), an extra bench
  of the top's sign-off, catches lane 1's history bit (mutant 0), so the
  normal sign-off and CI reach 26 of 30 without that proof and 27 with it
  (run 51). An extra bench does not count at a release. The other
  survivors of the top (lane 3's decode gate held open, lane 2's gain line
  without reset, a bit of lane 1's tuning word) have no port effect that a
  case of the bench reaches (doc/verification.rst, sections 6.2 to 6.4).
  The pair bench caught the gain line on a hand-made copy, but only in 2 of
  8 detections, and the sign-off's copy survived it. The gain line rests on
  a survivor probe, and the decode gate on a bounded check of 20 cycles
  (`make survivor-checks`, outside CI), since no unbounded proof of it
  finished.
- The registers behind a bank gate keep their own load conditions, so a gate
  stuck open changes no port, and capture with every gate held open by
  `test_mode` observes no gate's enable. The retained conditions also leave
  branches that no run takes: branch coverage fell from 97.5% to 95.6% in
  the lane and from 97.6% to 94.8% at the top, over the 90% bar.
- The lane's bank gates stay where the placer puts them, up to 336 um from
  the centre of their registers (the channel filter's line gate). Placing
  them at their banks and cloning the spread ones delayed every register's
  clock by 0.35 ns for 0.07 mW (run 40).
- Proved directly against the RTL, the lane's final netlist took from
  147 s to 1,198 s in three runs with the same files and gave no answer
  within 1,800 s in two, and its hand-off netlist took 1,202 s (run 42).
  Final and hand-off netlists are now proved against the synthesized
  netlist, which is proved against the RTL first (doc/equivalence.rst,
  section 1.4). The direct proofs stay as `make equiv-lane-final-direct`
  and `equiv-top-final-direct`, outside CI.

- The sample-level bench (`make sample-bench`, in CI) compares every lane
  input sample with a bit-true reference of the channelizer, but the
  sign-off cannot count it: its bench may not reach inside the design, and
  its mutant check builds the benches on a flattened netlist without the
  lane instances (doc/verification.rst, section 3.9). The top's mutant bar
  is met at the ports alone (27 of 30 and 19 of 20 in run 51).
- Every survivor of the draws of runs 33 and 36 (the same RTL, the same
  draws) has a case that catches it or a written
  reason why no port shows it (doc/verification.rst, sections 6.2 and 6.3).
  The figures behind the reasons of section 6.3 come from probes bound
  beside the RTL (`make probe-bench`, in CI but outside the sign-off,
  section 3.10), which show where a survivor's register would differ from
  the RTL's and never play the mutant.
- CI aims at 30 minutes. It took 29.2 at commit 17abc55, which starts the
  lane's function step first, 33.5 at commit 5cffcca, 32.1 at commit
  af4f055 and 36.2 at commit 657c951 with the same steps and nothing else
  running, against 32.3 at
  commit 5813096 (42.2 at commit 1e15797 beside a release run, and 40.4 at
  commit ecc01d7 beside `make signoff`). The lane's
  and the top's function steps take 21 to 31 minutes each, almost all of it
  in the mutant checks. Each step's threads times its minutes add up to 372
  to 458 thread-minutes over the four runs, which is 27 to 33 minutes of
  the 14 threads, so the schedule is bound by the work itself, and the aim
  is met only in some runs.
- The bench's twelve runs take about 86 s together at the top and 90 s at
  the lane, well over the 40 s aimed at.
- The lane's clock window in shift (0.35 ns, clk_lc against clk_lane at
  the lane's pins) cannot stand in the lane's own SDC, because the sign-off
  refuses a source latency on a port. The ECO, `make clock-window` and the
  hand-off SDC take it. Timed alone with its hand-off shift SDC, the lane
  reads hold misses at its synchronizer first stages, whose exception names
  inner pins, and by up to 0.039 ns at `cfg_*` inputs at the slow corner
  (doc/integration.rst, section 9.3).
- With the kit's own min and max extraction rules files, which give 2.4 to
  3 times the flow's net capacitance and which neither the flow nor the
  sign-off uses, the top misses setup on clk_rf at maximum RC by 6.426 ns,
  and hold by up to 0.022 ns at two chain links (`make flat-timing-kit-rc`
  fails on run 36). On run 42 the setup miss is 7.031 ns, and clk_lane's skew
  reads 0.827 ns against 0.8 ns. The kit's own LibreLane
  configuration uses the flow's rules by default, noted as generated with a
  reference extractor, and leaves these files commented out. Which model is
  closer to silicon was not measured (doc/clocks.rst, section 6.2). The hand-off
  SPEF use the flow's rules with capacitance scaled by 0.88 and 1.12.
- The lane is accepted at 36 channel filter taps only, where the
  specification accepts 8 to 40, and its RTL stops elaboration at any
  other count. At
  32 taps the channel filter misses the adjacent-channel test (9 errors in
  1,004 bits, 4 before release 1.5's search decisions), 34 taps misses the detection time in two interference
  cases, and 8 taps misses all six. Those tap counts stay in the lane front
  unit bench as listed misses in [tests/pending](tests/pending). At 38 taps
  the top-level bench's early records came up to 2,114 ns after their
  header on air, over its 2,083 ns limit (Datasheet, section 7).
- The clock tree builder made two clk_rf taps (lanes 0 and 1, lanes 2 and
  3) where the plan drew one per lane, and the lane gate with its two
  inverters and the tree inside the lane exceed their budgets by up to
  0.053 and 0.162 ns in run 36, and the bank gates add a stage of their own
  (doc/clocks.rst). Every flat clock figure of run 42 is met with it
  (doc/clocks.rst, sections 1 and 3.4).
- The decoder's watchdog can no longer be reached from the ports, because a
  commit that disables a lane ends its packet at once. Its mutant survives.
- An AGE word is not kept across a family reset: a record whose header
  word is taken at the lane's `pay` port after the reset is seen on clk_lc,
  and whose hit came before the release, carries all ones.
- The `pay_ready` lane input reaches its queue through one gate ahead of
  the register, because a valid/ready sender cannot hold its word on a
  registered ready.
- After each release of `rst_rf_n` the discriminator gives one nonzero
  output (0x470) about 0.85 us later, even for zero input. A lane enabled
  before it carries that phase in its access correlator, so two lanes on
  one context that are committed on either side of it differed by one unit
  in their frequency estimate and, at -47 dBFS, in one 8DPSK decision. The
  lane pair bench commits its lanes before the first lane sample to avoid
  it (doc/verification.rst, section 3.12). Read from the RTL, the cause is
  that the discriminator's last phase is reset to 0, so its first output
  after a reset is the first sample's own phase, not a difference. For a
  zero sample the CORDIC takes every rotation with a non-negative y and
  gives 0x470, the sum of its twelve arctangents (18,177 of 65,536 per
  turn, 1,136 of 4,096 at its output). No simulation of a changed RTL was
  run. The design is unchanged.
- The 8DPSK decisions keep 48 phase units of margin against 256, limited
  by intersymbol interference without a pulse-matched filter.
- The top-level bench, held as released, takes the first lane sample at
  the release of `rst_rf_n`, while the channelizer and crossbar deliver it
  61 to 68 clk_rf cycles later, so every AGE word reads 19 to 24 units
  below the bench's measurement against its window of 24. The design's AGE
  counts from the sample as the Interface Description, section 5.4,
  defines it. A change of the commit timing by one clk_lc cycle moved one
  ID record over the window (run record 56), so the top's configuration
  crossings were mended without changing their cycle timing.
- The reference model gives CRC_OK 0 for every packet with LENGTH_ERROR,
  where the decoder checks the CRC over the stored limit and the 16 bits
  after it (Lane Back End and Decoder, section 4.3). No case carries a
  valid CRC there, so the difference is not tested.
- The search of releases 1.5 and 1.6 takes every decision against +31.25
  or -31.25 kHz, so a transmitter without offset meets its sync word with
  31.25 kHz of offset in each decision. Measured against release 1.4's
  search at 36 taps, it found more packets at every Eb/N0 from 2 to 14 dB
  (for example 244 against 220 of 400 at 6 dB), and the sensitivity group
  was run at 36 taps and index 0.32 only. Noise alone reached
  CORR_THRESHOLD 54 once in 65.5 million lane samples against 0.32
  expected from the binomial tail, which extrapolates to about 0.08 false
  detections per second in each searching lane (Lane Receive Front,
  section 8).
- The lane's outline is 1.368 mm2 against its goal of 1.37 mm2, which
  leaves about 2,000 um2. Its cells grow about 7.0% from the scan netlist
  to the routed lane, and the outline takes 6.1%, so the routed
  utilization stands near the top of its band.
- The lane's tap check stops synthesis and the lane top unit run at any
  count but 36. Verilator reports it as a warning, which a build with
  `-Wno-fatal`, as the benches use, lets through.

## Release 1.6

Release 1.6 mends one fault of release 1.5's lane back end, found while
tracing the top's mutant 28 (lane 3's decode gate held open), whose copy
delivered the right record where the design did not:

- a commit that ended an EDR packet during its sync search (Interface
  Description, section 5.5) stopped the decode clock gate with history
  reads still in the demodulator's CORDIC. They came out at the next
  packet's sync search as new samples, and that EDR packet was read at a
  wrong timing phase. A probe of the top bench (not kept) moved the commit
  of its `commit_mid_packet` case over 361 ADC samples, and at 30 of them
  the 2-DH1 that followed came out with 17 words and CRC_OK 0 where 11 were
  sent. The demodulator now clears the CORDIC's valid pipeline at its start
  (Lane Back End and Decoder, section 3). The decoder bench's set `abort`
  fails on release 1.5 at 13 of its 128 abort cycles and passes on release
  1.6 (same document, section 8; design review G11).

The lane's outline grew from 777.6 x 1750.1 um to 780.0 x 1753.9 um (1.368
mm2 against the goal of 1.37 mm2), because on release 1.6's RTL the routed
lane reached 62.6% utilization, over the half-point band around its 62%
target (scripts/floorplan.py takes a growth of 6.1% from the scan netlist
where 5.5% stood). On the larger outline the top failed the sign-off's
electrical check on one lane output, 303.2 fF against 300 fF at the slow
corner's maximum RC (run 67), which the flow's extraction had read as 280
fF. The ECO now repairs every net within 12% of its capacitance limit (BBRX
Layout Flow, section 2.1), and on run 69 it added one buffer there.

The same release adds tests and measurements without changing the design:

- the lane pair bench's run `gfsk_pairs` (DM1 packets from -44 to -51
  dBFS) catches the top's control mutant 97, which moves the GFSK sample
  phase to the first phase at the top count,
- `make sample-copies` shows the sample-level bench failing on copies of
  the top's three channelizer survivors (10, 14, 17),
- the lane front bench's group `sensitivity` measures the search against
  release 1.4's at Eb/N0 from 2 to 14 dB and on 65.5 million samples of
  noise alone (Lane Receive Front, section 8).

## Release 1.5

Release 1.5 mends three faults of release 1.4's receive path, each with a
test that fails on the design before it
([runs/r59_receiver_limits.rst](runs/r59_receiver_limits.rst)):

- sync words from a transmitter at the core specification's limits
  (modulation index 0.28 to 0.35, carrier offset up to 75 kHz) are found at
  CORR_THRESHOLD 54, as the Interface Description, section 4, states: the
  search takes its decisions against +31.25 kHz at even sample phases and
  -31.25 kHz at odd ones (Lane Receive Front, section 6.1), where release
  1.4 decided every bit against 0 and some sync words counted only 47 of 64
  (lane front unit bench, group `limits`),
- the offset estimate takes the sync word's excess of ones off inside its
  16-bit window, so it no longer wraps at 55 to 75 kHz for a sync word far
  from balance (Lane Receive Front, section 6.3; the same group),
- the EDR demodulator reads the reference and sync symbols at seven timing
  phases, t(n) - 3 to t(n) + 3, which covers the guard of 4.75 to 5.25 us
  with a sample to spare (Lane Back End, section 5.1; decoder unit bench,
  guard sets). Its EDR symbols and the records of EDR packets come two lane
  samples (250 ns) later than in release 1.4.

The first form of the search mend, a second decision register with the
count taken against 0 or +/-62.5 kHz, grew the lane to 1.444 mm2 against
its goal of 1.37 mm2 and failed the lane's sign-off on that goal (run 60).
The larger lanes also showed that the top's post-tree clock matching
overshot, and the flat scan_clk spread in shift read 0.823 ns against
0.8 ns. The matching now stops nearest zero, aligns the lanes' clk_lane
pins and puts the lane window buffers at the lanes' own clk_lc pins (BBRX
Layout Flow, section 1).

## Release 1.4

Release 1.4 mends four faults of release 1.3's design, each with a test
that fails on the design before it where a simulation can show the fault
([runs/r56_lane_mends.rst](runs/r56_lane_mends.rst)):

- a packet dropped for want of a payload buffer no longer gets an early
  record (Interface Description, sections 5.3 and 7; lane port bench run
  `drop_early`),
- the LENGTH field of a DH3 or DH5 payload header is read from bits 12:3
  (decoder unit bench),
- the holding write of every configuration crossing comes at least one
  clk_lc edge before the edge that raises its request, so a `rst_lc_n` at
  that edge cannot offer a half-written set: the lane raises request a
  cycle later, and the top loads its held words a cycle earlier, which
  keeps the top's transfer timing (Lane Integration 3, Top Logic 4),
- the lane is accepted at 36 channel filter taps only, with a check in its
  RTL (Datasheet, section 7).

The documents also state the early record bound at `lc_out`, the records
after a reset, AGE across a family reset, DC_SHIFT near the window centre,
the AGC window across AGC_ENABLE, the correlator's tolerance of a
transmitter at the core specification's limits, the search across a commit
and the scan port budgets. The top's clock tree step now also delays
clk_lc at its root until each lane's pins are within a third of the lane's
clock window (BBRX Layout Flow, section 1), since the first layout of the
mended RTL (run 56) missed the window at maximum RC. The clock gating
proofs read release 1.3's RTL after a check that `rtl/` keeps its gates
(doc/verification.rst, section 9).

## Release 1.3

Release 1.3 adds bank clock gates to both levels for power
(doc/specification.rst, section 10), with their review
(doc/design_review.rst, section 4), a proof of every gated unit against
release 1.2 (`make gating-equivalence`, doc/verification.rst), the register
load probe and the power table. Its design and layouts were first built
from commit 38558f6 (runs 43 and 44, both levels SIGNOFF OPEN on the lane's
mutant score). Commit 98f148a adds the lane port bench (doc/verification.rst,
section 3.11) as an extra bench of the lane's sign-off, and was built from
a clean checkout with `build/` empty by `make signoff SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record` (run 47), which built DEF files equal to run 43's
and wrote [runs/signoff.csv](runs/signoff.csv) with the same figures.
`make release` (run 48) judged the same layouts at commit 1e15797, and
the top's release bars were run again alone on the machine (run 49). The
commits after 98f148a change the project's equivalence targets (final and
hand-off netlists proved through the synthesized netlist), CI, the survivor
probes and checks, and the documents, and none of the sign-off's inputs.
The records are
[runs/r45_lane_port_bench.rst](runs/r45_lane_port_bench.rst) and
[runs/r49_top_survivors.rst](runs/r49_top_survivors.rst), and excerpts
are in [runs/excerpts/run47_signoff.txt](runs/excerpts/run47_signoff.txt),
[runs/excerpts/run48_release.txt](runs/excerpts/run48_release.txt),
[runs/excerpts/run49_top_release.txt](runs/excerpts/run49_top_release.txt) and
[runs/excerpts/power_r13.txt](runs/excerpts/power_r13.txt), beside release
1.2's [runs/excerpts/power_r12.txt](runs/excerpts/power_r12.txt).

Commit 17abc55 adds the lane pair bench (doc/verification.rst, section
3.12) to the top's sign-off as an extra bench, and CI runs it. From a clean
checkout of commit 4c17aad (17abc55 with documents and records only),
`make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` (run 52) built the same
DEF files, gave SIGNOFF PASS at both levels with the figures of run 47, and
left runs/signoff.csv unchanged. `make release` on those layouts at commit
1d1d624 (run 53) gave the scores of runs 48 and 49, since an extra bench
does not count at a release and no other input of the release bars changed
([runs/r51_lane_pair_bench.rst](runs/r51_lane_pair_bench.rst),
[runs/excerpts/run52_signoff.txt](runs/excerpts/run52_signoff.txt),
[runs/excerpts/run53_release.txt](runs/excerpts/run53_release.txt)).

From a clean checkout of commit a529d29, which adds the project's rows of
tb/pending, `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` (run 54)
built the same DEF files and gave SIGNOFF PASS at both levels with the
figures of run 52, leaving runs/signoff.csv unchanged, and the project's
checks passed. `make release` on those layouts (run 55) failed the lane on
its mutant score, and the top, run alone, on its levels check and on 25 of
30 mutants, since the proof of mutant 13 did not finish. `signoff lock`
passes at that commit
([runs/excerpts/run54_signoff.txt](runs/excerpts/run54_signoff.txt),
[runs/excerpts/run55_release.txt](runs/excerpts/run55_release.txt)).

| Level | make signoff (runs 47, 52 and 54) | --release (runs 48, 49, 53 and 55) |
|---|---|---|
| bbrx_lane | SIGNOFF PASS, 29 checks (mutants 26 of 30 with the port bench) | SIGNOFF FAIL: 29 checks pass, mutants 25 of 30 by the bench as released (runs 48, 53 and 55) |
| bbrx_top | SIGNOFF PASS, 30 checks (mutants 26 of 30 in run 47, 27 of 30 with the lane pair bench in runs 52 and 54) | SIGNOFF FAIL, each run on its own after make stopped at the lane. Runs 49 and 53, alone on the machine: 30 checks pass (mutants 26 of 30), levels fails. Run 48 beside CI and run 55 alone: 29 checks pass, mutants 25 of 30 (the proof of mutant 13 did not finish) and levels fail |

| Figure | Release 1.2 (run 38) | Release 1.3 (runs 43 and 47) | Goal |
|---|---|---|---|
| Lane power | 19.46 mW | 10.34 mW | 14.6 mW |
| Top power, four lanes included | 106.79 mW | 65.37 mW | 85.0 mW |
| Lane setup / hold | +4.67 / +0.060 ns | +4.67 / +0.071 ns | >= 0 |
| Top setup / hold | +1.42 / +0.075 ns | +1.65 / +0.080 ns | >= 0 |

## Release 1.2

Release 1.2 is commit 1a13f57, built from a clean checkout with `build/`
empty by `make signoff` (run 36) and judged again with `make release` (run
37) on the same layouts. Excerpts are in
[runs/excerpts/run36_signoff.txt](runs/excerpts/run36_signoff.txt),
[runs/excerpts/run37_release.txt](runs/excerpts/run37_release.txt) and, for
the lane clock window check,
[runs/excerpts/run36_clock_window.txt](runs/excerpts/run36_clock_window.txt).

| Level | make signoff (run 36) | --release (run 37) |
|---|---|---|
| bbrx_lane | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| bbrx_top | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Release 1.2 closes the lane's clock window in shift. The window (scan_clk
at a lane's clk_lc pin within 0.35 ns of its clk_lane pin) is one figure in
`constraints/bbrx_lane.clock_window.tcl`, the lane's ECO was repaired
against it, and `make clock-window` holds every lane of the built top to
it (largest lead 0.254 ns). It also pins the layouts at eight threads for
`make layout` and CI, and adds the clock tree measurement, flat timing at
the hand-off's RC corners and the proof of the shift hold exceptions to
`make signoff`. The record is
[runs/r35_clock_window.rst](runs/r35_clock_window.rst). Commits after
1a13f57 change documents only.

## Release 1.1

Release 1.1 is commit d87a7aa, built from a clean checkout with `build/`
empty by `make signoff` (run 33) and judged again with `make release`
(run 34, `signoff run signoff/NAME.toml --release` at each level) on the
same layouts.

| Level | make signoff (run 33) | --release (run 34) |
|---|---|---|
| bbrx_lane | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| bbrx_top | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 31 checks |

Release 1.0 (commit 702b5e9, runs 30 and 31) left the top open on its
lane-rate goal, which read 8.001 from the first and last packets of each
lane. Release 1.1 reads the rate from the lanes' own sample counts, writes
the lane's views for the top without the lane's derates, and adds one bench
case. The record is [runs/r32_rate_figure.rst](runs/r32_rate_figure.rst).
The hand-off views of `make handoff` (doc/integration.rst) were made on the
layouts of run 33 at a later commit, whose hand-off SPEF use the flow's
extraction rules. Its layout inputs are those of commit d87a7aa.
