# BBRX receive baseband

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window, channelizes them into four lanes and delivers decoded packets
to the link controller over a 32-bit valid/ready stream. It is built on
IHP SG13G2 as one lane partition, `bbrx_lane`, placed four times under the
top `bbrx_top`. The datasheet is in [doc/](doc/specification.rst), with the
ports and packet formats in [doc/interface.rst](doc/interface.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

<img src="runs/bbrx_top.png" alt="bbrx_top, routed, run 36" width="640">

**Status: both levels are signed off.** Release 1.2 is commit 1a13f57.
From a clean checkout of it, `make signoff` (run 36) gives SIGNOFF PASS on
`bbrx_lane` (30 checks) and on `bbrx_top` (31 checks), and the project's
own checks all pass on the same layouts: flat timing at the flow's
extraction and at the hand-off's RC corners, the lane clock window in shift
(`make clock-window`, with its narrowed window failing as it must), the
clock tree measurement, the proof of the shift hold exceptions, scan shift,
the four-state reset check and equivalence of the final netlists. The
release bars (run 37) give SIGNOFF PASS on both levels as well. The test
command (`make ci`, through `.ci/run`) passed all 31 steps from a fresh
clone of commit 0da6c96 in 18.6 minutes, with both layouts built at eight
threads and equal to the release's (identical DEFs)
([runs/excerpts/ci_0da6c96.txt](runs/excerpts/ci_0da6c96.txt)).

## Targets

Each figure below names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was built from. Run 36 is `make signoff` from a clean checkout of
commit 1a13f57 (both levels to GDS at eight threads, then the sign-off of
each level and the project's checks), and run 37 the release bars on the
same layouts. Timing is the sign-off command's, with extracted parasitics
and 5% OCV, setup at the slow corner (1.08 V, 125 C) and hold at the worst
corner, over both modes. Flat figures come from `make flat-timing` and
`make clock-window` on the same layouts (BBRX Clock Tree Figures).

| Target | Limit | Lane | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | PASS, 31 checks | 36, 1a13f57 |
| Release verdict | SIGNOFF PASS with --release | PASS, 30 checks | PASS, 31 checks | 37, 1a13f57 |
| Setup, clk_rf 128 MHz and the divided clocks | >= 0 | +4.67 ns | +1.42 ns, flat +1.64 | 36, 1a13f57 |
| Hold, both modes, slow and fast | >= 0 | +0.060 ns | +0.075 ns, flat +0.062 | 36, 1a13f57 |
| Uncertainty, setup and hold | 3% of period, 50 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | 36, 1a13f57 |
| ADC input and rf_gain output delay | 11.0 ns (ADC min 1.0) | -- | sdc check passes | 36, 1a13f57 |
| Link controller streams | 10.4 ns both ways | -- | sdc check passes | 36, 1a13f57 |
| Insertion delay from clk_rf, dividers included | <= 5.1 ns | flat across both levels: 3.070 ns slow, 1.320 ns fast; lane 0 2.961 ns slow | | flat timing, 36 |
| Skew per clock | 0.8 ns | flat, slow: clk_rf 0.208, clk_lane 0.362, clk_adc 0.044, clk_lc 0.177 | | flat timing, 36 |
| Related clocks at crossing registers | 0.5 ns | flat: clk_adc to clk_rf 0.029, clk_rf to clk_lane 0.040 to 0.159 (lane 0 0.159) | | flat timing, 36 |
| scan_clk spread in shift | 0.8 ns | flat: 0.464 ns slow, 0.188 ns fast | | flat timing, 36 |
| clk_lc against clk_lane at each lane's pins in shift | the lane's clock window, 0.35 ns | lead 0.059 to 0.243 ns (flow), up to 0.254 ns at maximum RC; margin 0.096 ns or more | | clock window, 36 |
| Channelizer to lane latency | <= 3 clk_rf, equal | -- | 3 for every lane and all 256 crossbar settings (crossbar unit bench) | unit bench, 9ccf547 |
| Lane sample rate (bench figure) | <= 8.0 clk_rf per sample | 8.000 | 8.000 | 36 |
| Adjacent and alternate channel rejection | 0.1% BER at C/I 0, -30, -40 dB | 6 of 6 at 36 taps (lane front unit bench) | | unit tests, a68f661 |
| Outline | 1.6:1, < 7 mm2; goals 1.37 and 6.5 mm2 | 768.0 x 1723.7 um, 1.324 mm2 | 3159.8 x 1984.5 um, 6.27 mm2, 1.592:1 | 36, 1a13f57 |
| Utilization, routed | 62% lane, 64% top, within half a point | 62.2% | 64.3% | 36, 1a13f57 |
| Channels between lanes | < 30 um | -- | 15.8 um | 36 |
| Pins | ADC, gain, clk_rf NE; link controller W | lane pins on the north edge | floorplan check passes | 36 |
| Routing layers | Metal1 to Metal5, grid TopMetal1 / TopMetal2 | routing check passes | routing check passes | 36 |
| Static IR drop per rail | 1.5% per level | 0.04% | 0.14% | 36 |
| DRC, LVS, antennas | clean | clean | clean | 36 |
| Scan chains | balanced within 10% | 2,810 and 2,809 flops, 4 lockup latches | 1,838 and 1,837 flops, 3 lockup latches | 36 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 36 |
| Coverage, lines and branches | 90% | 98.6%, 97.5% | 98.6%, 97.6% | 36 |
| Cells, synthesized | estimates 25,000 lane, 24,000 top | 31,019 (35,336 placed after the ECO) | 20,250 (23,013 placed, 373 antenna diodes beside) | 36 |
| Power, workload | -- | 19.5 mW | 106.8 mW, four lanes included | 36 |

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
| `make gating-equivalence` | every unit that the clock gates changed, proved against its release 1.2 RTL with test mode off, one line a unit (doc/verification.rst, section 9); `make gating-equivalence-broken` must see both proof methods fail on a wrong enable |
| `make probe-bench` | the bench with probes bound beside the RTL, printing the figures of the survivor reasons; `make probe-check-perturbed` must fail |
| `make flat-timing-rc` | the same with the hand-off's SPEF at maximum RC (slow) and minimum RC (fast); `make flat-timing-kit-rc` with the kit's own rules files, a listed miss |
| `make ci` | the test command: unit tests, reset domain check, bench, coverage and mutants, layout to GDS and ECO with its checks, early sign-off, equivalence, flat timing, scan shift, four-state reset check, run side by side within 14 threads (`python3 scripts/ci.py --dry-run` prints the schedule) |
| `make images` | placement pictures |
| `make handoff` | integration views of both levels from the signed-off files: GDS, LEF, Liberty at three corners, netlists, SPEF, boundary SDC |
| `make handoff-check` | each view held to its source; `make handoff-check-broken` shows every check failing on a bad input |

`build/` holds every output and is never committed. The views and their
use at chip level are described in [doc/integration.rst](doc/integration.rst).

## Open items

- The sample-level bench (`make sample-bench`, in CI) compares every lane
  input sample with a bit-true reference of the channelizer, but the
  sign-off cannot count it: its bench may not reach inside the design, and
  its mutant check builds the benches on a flattened netlist without the
  lane instances (doc/verification.rst, section 3.9). The top's mutant bar
  is met at the ports alone (26 of 30, 18 of 20).
- Every survivor of the draws of runs 33 and 36 (the same RTL, the same
  draws) has a case that catches it or a written
  reason why no port shows it (doc/verification.rst, sections 6.2 and 6.3).
  The figures behind the reasons of section 6.3 come from probes bound
  beside the RTL (`make probe-bench`, in CI but outside the sign-off,
  section 3.10), which show where a survivor's register would differ from
  the RTL's and never play the mutant.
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
  fails on run 36). The kit's own LibreLane
  configuration uses the flow's rules by default, noted as generated with a
  reference extractor, and leaves these files commented out. Which model is
  closer to silicon was not measured (doc/clocks.rst, section 6.2). The hand-off
  SPEF use the flow's rules with capacitance scaled by 0.88 and 1.12.
- At 32 taps the channel filter misses the adjacent-channel test (4 errors
  in 1,004 bits), and 8 taps misses all six interference cases. Both tap
  counts stay in the unit benches as listed misses in
  [tests/pending](tests/pending). The built count is 36.
- The clock tree builder made two clk_rf taps (lanes 0 and 1, lanes 2 and
  3) where the plan drew one per lane, and the lane gate with its two
  inverters and the tree inside the lane exceed their budgets by up to
  0.053 and 0.162 ns. Every flat clock figure of run 36 is met with it
  (doc/clocks.rst, sections 1 and 3.4).
- The decoder's watchdog can no longer be reached from the ports, because a
  commit that disables a lane ends its packet at once. Its mutant survives.
- An AGE word is not kept across a family reset: a record whose hit came
  before the latest release of `rst_rf_n` carries all ones.
- The `pay_ready` lane input reaches its queue through one gate ahead of
  the register, because a valid/ready sender cannot hold its word on a
  registered ready.
- The 8DPSK decisions keep 48 phase units of margin against 256, limited
  by intersymbol interference without a pulse-matched filter.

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
