# BBRX receive baseband

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window, channelizes them into four lanes and delivers decoded packets
to the link controller over a 32-bit valid/ready stream. It is built on
IHP SG13G2 as one lane partition, `bbrx_lane`, placed four times under the
top `bbrx_top`. The datasheet is in [doc/](doc/specification.rst), with the
ports and packet formats in [doc/interface.rst](doc/interface.rst).

![bbrx_top, routed, run 16](runs/bbrx_top.png)

**Status: the lane is signed off, the top is open on its mutant bar.** Both
levels are routed to GDS from the frozen RTL (commit 9ccf547, see the
specification's RTL Freeze section), which carries the fixes of the plan's
second review (doc/design_review.rst, section 3). The lane gives SIGNOFF
PASS with all 29 checks (run 17). The top gives SIGNOFF OPEN with 30 checks
passed (run 20), and its only open item is the mutant bar: the bench catches
21 of 30 mutants against 26. Flat across both levels, every clock figure of
the specification is met at both corners (doc/clocks.rst). Every miss is
listed in [signoff/pending](signoff/pending) or
[tests/pending](tests/pending). The test command (`make ci`, through
`.ci/run`) passed all 25 steps from a fresh clone of commit 5e6c19d.

![bbrx_lane, routed, run 13](runs/bbrx_lane.png)

## Targets

Each figure below names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was built from. Timing is the sign-off command's, with extracted
parasitics and 5% OCV, setup at the slow corner (1.08 V, 125 C) and hold at
the worst corner, over both modes. Flat figures come from `make
flat-timing` on the run 16 layout (commit 7887112).

| Target | Limit | Lane | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 checks | OPEN, 30 passed, mutants open | 17, e64ef5d; 20, 2ff2bdc |
| Setup, clk_rf 128 MHz and the divided clocks | >= 0 | +4.51 ns | +1.49 ns, flat +1.60 | 17; 20 |
| Hold, both modes, slow and fast | >= 0 | +0.088 ns | +0.090 ns, flat +0.073 | 17; 20 |
| Uncertainty, setup and hold | 3% of period, 50 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | 17, 20 |
| ADC input and rf_gain output delay | 11.0 ns (ADC min 1.0) | -- | sdc check passes | 20 |
| Link controller streams | 10.4 ns both ways | -- | sdc check passes | 20 |
| Insertion delay from clk_rf, dividers included | <= 5.1 ns | flat across both levels: 2.97 ns slow, 1.31 ns fast | | flat timing, 7887112 |
| Skew per clock | 0.8 ns | flat, slow: clk_rf 0.145, clk_lane 0.310, clk_adc 0.019, clk_lc 0.214 | | flat timing, 7887112 |
| Related clocks at crossing registers | 0.5 ns | flat: clk_adc to clk_rf 0.081, clk_rf to clk_lane 0.032 to 0.134 | | flat timing, 7887112 |
| scan_clk spread in shift | 0.8 ns | flat, slow: 0.390 ns | | flat timing, 7887112 |
| Channelizer to lane latency | <= 3 clk_rf, equal | -- | 3 for every lane and all 256 crossbar settings (crossbar unit bench) | unit bench, 9ccf547 |
| Lane sample rate (bench figure) | <= 8.0 clk_rf per sample | 8.0 | 8.0 | 17, 20 |
| Outline | 1.6:1, < 7 mm2 | 770.4 x 1735.0 um | 3181.9 x 1992.1 um, 6.34 mm2, 1.597:1 | 13, 16 |
| Utilization, routed | 62% lane, 64% top | 59.5% (the check allows 59 to 65) | 64.7% | 13, 16 |
| Channels between lanes | < 30 um | -- | 19.7 to 20.2 um | 16 |
| Pins | ADC, gain, clk_rf NE; link controller W | lane pins on the north edge | floorplan check passes | 13, 16 |
| Routing layers | Metal1 to Metal5, grid TopMetal1 / TopMetal2 | routing check passes | routing check passes | 17, 20 |
| Static IR drop per rail | 1.5% per level | passes | passes | 17, 20 |
| DRC, LVS, antennas | clean | clean | clean | 17, 20 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | 21 of 30 (miss), 18 of 20 | 17, 20 |
| Coverage, lines and branches | 90% | passes | passes | 17, 20 |
| Cells | estimates 25,000 lane, 24,000 top | 30,137 | 20,250 | 17, 20 |
| Power, workload | -- | 18.9 mW | 104.1 mW | 17, 20 |

## Building

The project needs the machine's `signoff` command (the sign-off), the IHP
SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Verilator, Python 3 with NumPy, and the team's synthesis, place-and-route,
simulation and equivalence tools. Which tool runs which step, and their
versions, are listed in [tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make layout` | both levels from RTL to GDS, each ending with its ECO: lane, its views from the lane's ECO result, then the top ([doc/layout.rst](doc/layout.rst)) |
| `make eco-check-lane` | the ECO on the routed lane without its hold buffers, which must end clean |
| `make signoff` | the whole sign-off of the lane, then of the top |
| `make flat-timing` | flat timing and clock figures across both levels, both corners and modes |
| `make ci` | the test command: unit tests, reset domain check, bench, coverage and mutants, layout to GDS and ECO with its checks, early sign-off, equivalence, flat timing, scan shift, four-state reset check, run side by side within 14 threads (`python3 scripts/ci.py --dry-run` prints the schedule) |
| `make images` | placement pictures |
| `make handoff` | integration views of both levels from the signed-off files: GDS, LEF, Liberty at three corners, netlists, SPEF, boundary SDC |
| `make handoff-check` | each view held to its source; `make handoff-check-broken` shows every check failing on a bad input |

`build/` holds every output and is never committed. The views and their
use at chip level are described in [doc/integration.rst](doc/integration.rst).

## Open items

- The top's bench catches 21 of 30 mutants against 26. Most survivors sit
  in the channelizer, whose samples reach no port. A sample-level bench
  (`make sample-bench`) now compares every lane input sample with a
  bit-true reference, but the sign-off cannot count it: its bench may not
  reach inside the design, and its mutant check builds the benches on a
  flattened netlist without the lane instances
  (doc/verification.rst, section 3.9).
- With the 36-tap channel filter the bench run `r6_commit` fails: the
  next-hop 2-DH1 of `commit_mid_packet` arrives with EDR_SYNC_ERR, where
  the same run passes at 32 taps. Until it passes, the sign-off's coverage
  and mutant checks of both levels give no figure.
- The bench's twelve runs take about 75 s together, well over the 40 s
  aimed at, after the directed parts of the second review were added.
- At 32 taps the channel filter misses the adjacent-channel test at +1 MHz
  and 0 dB C/I (4 errors in 1,004 bits). Unit-test misses are listed in
  [tests/pending](tests/pending).
- The lane's routed utilization is 59.5% against the plan's 62%, inside the
  floorplan check's window of 59 to 65%.
- The clock tree builder made three taps (lane 0, lanes 1 and 2 with the
  top's clk_rf leaves, lane 3), where the plan drew one per lane with
  separate taps for the strip's ends, and the clock multiplexers stand
  under the scan_clk pin at the strip's centre (doc/clocks.rst). Every flat
  clock figure is met with it.
- The decoder's watchdog can no longer be reached from the ports, because a
  commit that disables a lane ends its packet at once. Its mutant survives.
- An AGE word is not kept across a family reset: a record whose hit came
  before the latest release of `rst_rf_n` carries all ones.
- The `pay_ready` lane input reaches its queue through one gate ahead of
  the register, because a valid/ready sender cannot hold its word on a
  registered ready.
- The 8DPSK decisions keep 48 phase units of margin against 256, limited
  by intersymbol interference without a pulse-matched filter.
