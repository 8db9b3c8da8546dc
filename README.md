# BBRX receive baseband

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window, channelizes them into four lanes and delivers decoded packets
to the link controller over a 32-bit valid/ready stream. It is built on
IHP SG13G2 as one lane partition, `bbrx_lane`, placed four times under the
top `bbrx_top`. The datasheet is in [doc/](doc/specification.rst), with the
ports and packet formats in [doc/interface.rst](doc/interface.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

<img src="runs/bbrx_top.png" alt="bbrx_top, routed, run 71" width="640">

**Status: signed off at the lane and not at the top, whose mutant score
misses its bar (24 of 30 against 26) and is listed in
[tb/pending](tb/pending).** From a clean checkout of commit a35a0b0 with
`build/` empty, `make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record` (run
71) built both levels to GDS and gave SIGNOFF PASS on `bbrx_lane` (29
checks, with the lane port bench) and SIGNOFF OPEN on `bbrx_top`, whose
only failing check is the listed mutant miss (29 checks passed, with the
lane pair bench)
([runs/excerpts/run71_signoff.txt](runs/excerpts/run71_signoff.txt), run
record [runs/r70_search_timing.rst](runs/r70_search_timing.rst)). Three of
the top's survivors are low-bit faults of the channelizer that only the
sample-level bench shows, on copies of the RTL, and the sign-off cannot
count a bench that reaches inside the design. The project's own checks of
the same layouts all passed in the same make run
([runs/excerpts/run71_checks.txt](runs/excerpts/run71_checks.txt)). The
lane draws 10.64 mW and the top 66.38 mW on the bench's workload run. The
test command (`.ci/run` from a fresh clone, empty HOME) passed all 35 steps
at commit a35a0b0 in 56.8 minutes, beside run 71 on the same machine, the
top's function step reading its mutant score (24 of 30) as the listed miss
([runs/excerpts/ci_a35a0b0.txt](runs/excerpts/ci_a35a0b0.txt)).
CI also passed all 35 steps at commit fa9ea8f, which adds the
adjacent-channel cases (`make adjacent`, outside CI), documents and run
71's records, in 35.5 minutes alone on the machine
([runs/excerpts/ci_fa9ea8f.txt](runs/excerpts/ci_fa9ea8f.txt)). The
commits after it change documents and records only.
The release bars were not run on this design. See the open items below.

## Targets

Each figure below names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was built from. Run 71 is `make signoff` from a clean checkout
of commit a35a0b0 (both levels to GDS at eight threads, the sign-off of
each level, then the project's checks of the same layouts). The CI of the
same commit built the same layouts. The flat clock figures are in BBRX
Clock Tree Figures, section 9. Figures that name an earlier run were not
measured again. The run records behind the figures are
[runs/r70_search_timing.rst](runs/r70_search_timing.rst) (run 71, the
search's timing and the AGE offset),
[runs/r65_decode_gate.rst](runs/r65_decode_gate.rst) (the decoder's set
`abort`), [runs/r59_receiver_limits.rst](runs/r59_receiver_limits.rst)
(the EDR guard sets),
[runs/r45_lane_port_bench.rst](runs/r45_lane_port_bench.rst),
[runs/r49_top_survivors.rst](runs/r49_top_survivors.rst) and
[runs/r51_lane_pair_bench.rst](runs/r51_lane_pair_bench.rst) (the mutant
scores and the extra benches),
[runs/r35_clock_window.rst](runs/r35_clock_window.rst) (the lane's clock
window) and [runs/r32_rate_figure.rst](runs/r32_rate_figure.rst) (the lane
sample rate). Timing is the sign-off command's, with extracted parasitics
and 5% OCV, setup at the slow corner (1.08 V, 125 C) and hold at the worst
corner, over both modes.

| Target | Limit | Lane | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks, with the lane port bench | OPEN: mutants alone fail (24 of 30), listed in tb/pending; 29 checks pass, with the lane pair bench | 71, a35a0b0 |
| Release verdict | SIGNOFF PASS with --release | not run on this design | not run on this design | -- |
| Power, workload (goal) | lane <= 14.6 mW, top <= 85.0 mW | 10.64 mW | 66.38 mW, four lanes included | 71, a35a0b0 |
| Setup, clk_rf 128 MHz and the divided clocks | >= 0 | +4.63 ns | +1.32 ns, flat +1.35 | 71, a35a0b0 |
| Hold, both modes, slow and fast | >= 0 | +0.084 ns | +0.092 ns, flat +0.088 | 71, a35a0b0 |
| Electrical: slew, capacitance, fanout at every corner | Liberty's and the SDC's | 19 of 19 items | 19 of 19 items | 71, a35a0b0 |
| Uncertainty, setup and hold | 3% of period, 50 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | 71, a35a0b0 |
| ADC input and rf_gain output delay | 11.0 ns (ADC min 1.0) | -- | sdc check passes | 71, a35a0b0 |
| Link controller streams | 10.4 ns both ways | -- | sdc check passes | 71, a35a0b0 |
| Insertion delay from clk_rf, dividers included | <= 5.1 ns | flat across both levels: 3.127 ns slow, 1.387 ns fast (3.404 ns at maximum RC) | | flat timing, 71 |
| Skew per clock | 0.8 ns | flat, slow: clk_rf 0.135, clk_lane 0.493, clk_adc 0.020, clk_lc 0.221 (clk_lane 0.517 at maximum RC) | | flat timing, 71 |
| Related clocks at crossing registers | 0.5 ns | flat, slow: clk_adc to clk_rf 0.035, clk_rf to clk_lane 0.075 to 0.129 (lane 2 0.129) | | flat timing, 71 |
| scan_clk spread in shift | 0.8 ns | flat: 0.690 ns slow, 0.281 ns fast (0.678 ns at maximum RC, 0.267 ns at minimum) | | flat timing, 71 |
| clk_lc against clk_lane at each lane's pins in shift | the lane's clock window, 0.35 ns | clk_lc from 0.007 to 0.087 ns before clk_lane; margin 0.263 ns or more | | clock window, 71 |
| Channelizer to lane latency | <= 3 clk_rf, equal | -- | 3 for every lane and all 256 crossbar settings (crossbar unit bench) | unit bench, 9ccf547 |
| Early record at `lc_out` (Interface Description, section 3.1) | 2.4 us plus eight clk_lc cycles after the header's end at the ADC pins | -- | the bench's runs: latest 2,031 ns, within its own 2 us plus four cycles; adjacent cases: 1,850 to 2,131 ns | 71; adjacent cases, 5e28fb9 |
| AGE word (Interface Description, section 5.4) | within 24 units | every record within 3 units of the bench in its twelve runs | the same | 71 |
| Lane sample rate (bench figure) | <= 8.0 clk_rf per sample | 8.000 | 8.000 | 71 |
| Adjacent and alternate channel rejection | 0.1% BER at C/I 0, -30, -40 dB, both signals on their nominal frequencies, the desired channel 1 MHz or more from the window centre | 6 of 6 at 36 taps (lane front unit bench) | C/I 0 dB: 181 of 181 cases, 362 DH5 packets, none over 0.1% of its bits (`make adjacent`, tests/adjacent/README.rst) | unit tests, 5e28fb9; adjacent cases, 5e28fb9 and ba939e2 |
| Sync words at the transmitter limits (Interface Description, section 4) | found at CORR_THRESHOLD 54, index 0.28 to 0.35, up to 75 kHz | 28 of 28 at each of 8, 32, 36 and 40 taps, every CORR_PEAK 64 (lane front unit bench, `limits`) | | unit tests, 5e28fb9 |
| Sync timing against the symbol centre (no limit given) | -- | no packet timed after the centre of its last sync symbol, 1,000 packets at Eb/N0 30 dB with offsets 0, +/-31.25 and +/-75 kHz (`timing`); in noise every packet detected from 12 dB, 53 of 400 of them 1.5 to 8 samples off the centre at 12 dB; no detection in 65.5 million samples of noise alone (0.32 expected) (`sensitivity`) | | unit tests, 5e28fb9 and 10e5114 |
| EDR guard 4.75 to 5.25 us | every payload as sent | 52 of 52 packets (decoder unit bench, guard sets) | | unit tests, edff7e3 |
| EDR packet after one ended in its sync search | every word as sent | 128 of 128 abort cycles (decoder unit bench, set `abort`) | | unit tests, 25b14a0 |
| Outline | 1.6:1, < 7 mm2; goals 1.37 and 6.5 mm2 | 780.0 x 1753.9 um, 1.368 mm2 | 3199.2 x 2014.7 um, 6.45 mm2, 1.588:1 | 71, a35a0b0 |
| Utilization, routed | 62% lane, 64% top, within half a point | 62.1% | 63.9% | CI of a35a0b0, the layouts of 71 |
| Channels between lanes | < 30 um | -- | floorplan check passes | CI of a35a0b0 |
| Pins | ADC, gain, clk_rf NE; link controller W | lane pins on the north edge | floorplan check passes | CI of a35a0b0 |
| Routing layers | Metal1 to Metal5, grid TopMetal1 / TopMetal2 | routing check passes | routing check passes | 71 |
| Static IR drop per rail | 1.5% per level | 0.03% | 0.14% | 71 |
| DRC, LVS, antennas | clean | clean | clean | 71 |
| Scan chains | balanced within 10% | 2,892 and 2,892 flops, 37 lockup latches | 1,838 and 1,837 flops, 23 lockup latches | CI of a35a0b0 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 with the lane port bench, 17 of 20 | 24 of 30 with the lane pair bench (listed in tb/pending), 19 of 20 | 71, a35a0b0 |
| Coverage, lines and branches | 90% | 98.8%, 95.9% | 98.6%, 95.0% | 71 |
| Cells, synthesized | estimates 25,000 lane, 24,000 top | 32,283 | 20,447 | 71 |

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
| `make adjacent` | the top-level bench on GFSK packets beside an interferer one channel away at C/I 0 dB, the measured case and `ADJACENT_CASES` seeded ones, each packet within 0.1% of its payload bits and each early record within the bound of the Interface Description, section 3.1; `make adjacent-release16` runs the same cases on the RTL of commit fd5db76, where they must fail (tests/adjacent/README.rst) |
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

- The top misses its mutant bar in the normal sign-off, 24 of 30 against
  26 (run 71 and the CI of a35a0b0, where the proof of mutant 13 did not
  finish and the analysis set it aside). Three of its survivors (10, 14 and 17) change low
  bits of the channelizer. The sample-level bench fails on a copy with each
  of them (`make sample-copies`), but the sign-off cannot count a bench
  that reaches inside the design, and no test at the top's ports that shows
  them was found. They move lane samples by a unit or two, which only a
  bit-true reference of the whole receive path could tell at the ports.
  The miss is listed in [tb/pending](tb/pending) (run record 59). Mutant
  28 (lane 3's decode gate held open) is read from the RTL to change no
  output (run record 65). Mutant 32 (lane 2's gain line without reset)
  shows only when a detection falls where the two lanes' gain codes
  differ, which a probe of weaker POLLs after each reset met in 2 of 11
  case variants.
- The release bars count only the bench held as released, which cannot
  show the lane's lost reset of `sample_valid` (mutant 14), because the
  channelizer holds `smp_valid` low through a reset (survivor probe 14).
  The lane port bench (doc/verification.rst, section 3.11) drives the lane
  at its own ports and catches it, so the lane signs off at 26 of 30, but
  an extra bench does not count at a release. Neither the bench held as
  released nor the design nor the draw is changed to remove a survivor.
  The sign-off fails a pending row under which nothing fails, and a row
  under the lane's mutant check would fail the normal sign-off, which
  passes it at 26 of 30. The miss is therefore listed in tb/pending under
  the project's own keys `release-bbrx_lane` and `release-bbrx_top`, which
  the sign-off does not judge. The release bars were not run on release
  1.6.
- The sign-off's proof that the top's mutant 13 changes no output does not
  always finish within the sign-off's own limit. The lane pair bench
  (doc/verification.rst, section 3.12), an extra bench of the top's
  sign-off, catches lane 1's history bit (mutant 0), and an extra bench
  does not count at a release. Lane 2's gain line without reset and a
  bit of lane 1's tuning word have no port effect that a case of the
  bench reaches (doc/verification.rst, sections 6.2 to 6.4). The pair
  bench caught the gain line on a hand-made copy, but only in 2 of 8
  detections, and the sign-off's copy survived it. The gain line rests
  on a survivor probe, and the decode gate (mutant 28) on a bounded
  check of 20 cycles (`make survivor-checks`, outside CI), since no
  unbounded proof of it finished.
- The registers behind a bank gate keep their own load conditions, so a gate
  stuck open changes no port, and capture with every gate held open by
  `test_mode` observes no gate's enable. The retained conditions also leave
  branches that no run takes. Branch coverage stands at 95.9% in the lane
  and 95.0% at the top (run 71), over the 90% bar.
- The lane's bank gates stay where the placer puts them, up to 336 um from
  the centre of their registers (the channel filter's line gate). Placing
  them at their banks and cloning the spread ones delayed every register's
  clock by 0.35 ns for 0.07 mW (run 40).
- Proved directly against the RTL, the lane's final netlist took from
  147 s to 1,198 s in three runs with the same files and gave no answer
  within 1,800 s in two, and its hand-off netlist took 1,202 s (run 42).
  Final and hand-off netlists are therefore proved against the synthesized
  netlist, which is proved against the RTL first (doc/equivalence.rst,
  section 1.4). The direct proofs stay as `make equiv-lane-final-direct`
  and `equiv-top-final-direct`, outside CI.
- The sample-level bench (`make sample-bench`, in CI) compares every lane
  input sample with a bit-true reference of the channelizer, but the
  sign-off cannot count it: its bench may not reach inside the design, and
  its mutant check builds the benches on a flattened netlist without the
  lane instances (doc/verification.rst, section 3.9).
- Survivors that no case catches have a written reason why no port shows
  them (doc/verification.rst, sections 6.2 to 6.4). The figures behind the
  reasons of section 6.3 come from probes bound beside the RTL (`make
  probe-bench`, in CI but outside the sign-off, section 3.10), which show
  where a survivor's register would differ from the RTL's and never play
  the mutant.
- CI aims at 30 minutes. It took 35.5 minutes at commit fa9ea8f alone on
  the machine and 56.8 at commit a35a0b0 beside `make signoff` and other
  runs. The top's function step alone takes 32.3 minutes and the lane's
  27.4 (CI of 1d0189f), mostly in their mutant checks, so the aim cannot be
  met with these steps.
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
  sign-off uses, the top missed setup on clk_rf at maximum RC by several
  nanoseconds on the layouts where it was timed (doc/integration.rst,
  section 2.4), so `make flat-timing-kit-rc` is a listed miss.
  The kit's own LibreLane configuration uses the flow's rules by default,
  noted as generated with a reference extractor, and leaves these files
  commented out. Which model is closer to silicon was not measured
  (doc/clocks.rst, section 6.2). The hand-off SPEF use the flow's rules
  with capacitance scaled by 0.88 and 1.12.
- The lane is accepted at 36 channel filter taps only, where the
  specification accepts 8 to 40, and its RTL stops elaboration at any
  other count. At 32 taps the channel filter misses the adjacent-channel
  test at +1 MHz, 34 taps misses the detection time in two interference
  cases, and 8 taps misses all six. Those tap counts stay in
  the lane front unit bench as listed misses in
  [tests/pending](tests/pending). More taps bring the early record later
  than the bound of the Interface Description, section 3.1, which is
  derived for 36 taps (Datasheet, section 4.4).
- The clock tree builder made two clk_rf taps (lanes 0 and 1, lanes 2 and
  3) where the plan drew one per lane, and the lane gate with its two
  inverters, the tree inside the lane and the bank gates' own stage exceed
  their budgets (doc/clocks.rst). Every flat clock figure of run 71 is met
  with it (the targets above).
- The decoder's watchdog cannot be reached from the ports, because a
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
- The top-level bench, held as released, takes the hit of a timestamp at
  the release of `rst_rf_n` plus that many lane sample periods, while the
  channelizer and crossbar deliver the first lane sample 58 to 65 clk_rf
  cycles after the release. The lane adds those 22 units to AGE, and the
  Interface Description, section 5.4, takes the hit the same way, so AGE
  reads within 3 units of the bench in its runs (run record
  [r70_search_timing.rst](runs/r70_search_timing.rst)). One figure serves
  every crossbar context, whose latencies differ by up to 6 clk_rf cycles,
  so the error by context spans about 2.3 units.
- The reference model gives CRC_OK 0 for every packet with LENGTH_ERROR,
  where the decoder checks the CRC over the stored limit and the 16 bits
  after it (Lane Back End and Decoder, section 4.3). No case carries a
  valid CRC there, so the difference is not tested.
- The search's sensitivity group was run at 36 taps and index 0.32 only
  (commit 5e28fb9). Its decision feedback loses about half a decibel at 4
  and 6 dB Eb/N0 against decisions taken against 0 (27 and 22 more packets
  missed of 400), because a wrong decision moves the next threshold of its
  phase the wrong way, and gains from 10 dB up. Noise alone gave no
  detection in 65.5 million lane samples against 0.32 expected from the
  binomial tail, about 0.08 false detections per second in each searching
  lane by the fitted tail (Lane Receive Front, section 8).
- The lane front's `adjacent` group, DH5 packets beside a GFSK interferer
  at C/I 0 dB through a floating-point stand-in of the channelizer, has
  up to 5 wrong bits in a packet against 2 (0.1% of its payload), and
  misses on every search tried (11 bits deciding against 0). It is listed
  in [tests/pending](tests/pending). The same packets through the whole
  top (`make adjacent`, outside CI) stay within 0.1% in all 362 packets.
- By its own verdict the top-level bench fails 9 of those 181 cases: two
  packets with 1 and 2 wrong bits, and seven early records 17 to 48 ns over
  its limit of 2 us plus four clk_lc cycles, which is tighter than the 2.4
  us plus eight clk_lc cycles of the Interface Description, section 3.1.
  Why those records come late was not examined.
- The lane's control mutant 101, the correlator's ninth count allowed into
  the top-count run, survives: no bench run puts the run's last sample on
  that count. It has no better test yet.
- The lane's outline is 1.368 mm2 against its goal of 1.37 mm2, which
  leaves about 2,000 um2. Its cells grow about 7.0% from the scan netlist
  to the routed lane, and the outline takes 6.1%, so the routed
  utilization stands near the top of its band.
- The lane's tap check stops synthesis and the lane top unit run at any
  count but 36. Verilator reports it as a warning, which a build with
  `-Wno-fatal`, as the benches use, lets through.
