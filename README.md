# BBRX receive baseband

BBRX is the receive baseband of a true-wireless earbud for Bluetooth BR/EDR.
It takes 10-bit I/Q samples at 32 MS/s from the radio's ADC, covering a
24 MHz window, channelizes them into four lanes and delivers decoded packets
to the link controller over a 32-bit valid/ready stream. It is built on
IHP SG13G2 as one lane partition, `bbrx_lane`, placed four times under the
top `bbrx_top`. The datasheet is in [doc/](doc/specification.rst), with the
ports and packet formats in [doc/interface.rst](doc/interface.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

<img src="runs/bbrx_top.png" alt="bbrx_top, routed, run 30" width="640">

**Status: the lane is signed off, the top is open on one goal.** From a
clean checkout of commit 702b5e9, `make signoff` (run 30) gives SIGNOFF PASS
on `bbrx_lane` (30 checks) and 30 passed checks on `bbrx_top`, whose only
miss is the bench's lane-rate goal (8.001 against 8.0, listed in
[signoff/pending](signoff/pending)). Flat timing, scan shift, the four-state
reset check and equivalence of the final netlists all pass on the same
layouts. The release bars (run 31) give SIGNOFF PASS on the lane and
SIGNOFF FAIL on the top for that goal alone. The test command (`make ci`,
through `.ci/run`) passed all 28 steps from a fresh clone of commit d66f19d
in 15.9 minutes.

## Targets

Each figure below names its run in [runs/runs.rst](runs/runs.rst) and the
commit it was built from. Run 30 is `make signoff` from a clean checkout of
commit 702b5e9 (both levels to GDS, then the sign-off of each level, flat
timing, scan shift, the four-state reset check and equivalence), and run 31
the release bars on the same layouts. Timing is the sign-off command's,
with extracted parasitics and 5% OCV, setup at the slow corner (1.08 V,
125 C) and hold at the worst corner, over both modes. Flat figures come
from `make flat-timing` on the same layouts (BBRX Clock Tree Figures).

| Target | Limit | Lane | Top | Run, commit |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 checks | FAIL, 30 passed, lane-rate goal 8.001 (pending) | 30, 702b5e9 |
| Release verdict | SIGNOFF PASS with --release | PASS | FAIL, the same goal | 31, 702b5e9 |
| Setup, clk_rf 128 MHz and the divided clocks | >= 0 | +4.67 ns | +1.28 ns, flat +1.53 | 30, 702b5e9 |
| Hold, both modes, slow and fast | >= 0 | +0.088 ns | +0.079 ns, flat +0.087 | 30, 702b5e9 |
| Uncertainty, setup and hold | 3% of period, 50 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | 30, 702b5e9 |
| ADC input and rf_gain output delay | 11.0 ns (ADC min 1.0) | -- | sdc check passes | 30, 702b5e9 |
| Link controller streams | 10.4 ns both ways | -- | sdc check passes | 30, 702b5e9 |
| Insertion delay from clk_rf, dividers included | <= 5.1 ns | flat across both levels: 2.972 ns slow, 1.300 ns fast; lane 0 2.890 ns slow | | flat timing, 30 |
| Skew per clock | 0.8 ns | flat, slow: clk_rf 0.114, clk_lane 0.339, clk_adc 0.033, clk_lc 0.139 | | flat timing, 30 |
| Related clocks at crossing registers | 0.5 ns | flat: clk_adc to clk_rf 0.036, clk_rf to clk_lane 0.077 to 0.149 (lane 0 0.115) | | flat timing, 30 |
| scan_clk spread in shift | 0.8 ns | flat: 0.413 ns slow, 0.194 ns fast | | flat timing, 30 |
| Channelizer to lane latency | <= 3 clk_rf, equal | -- | 3 for every lane and all 256 crossbar settings (crossbar unit bench) | unit bench, 9ccf547 |
| Lane sample rate (bench figure) | <= 8.0 clk_rf per sample | 8.001 | 8.001 | 30 |
| Adjacent and alternate channel rejection | 0.1% BER at C/I 0, -30, -40 dB | 6 of 6 at 36 taps (lane front unit bench) | | unit tests, a68f661 |
| Outline | 1.6:1, < 7 mm2; goals 1.37 and 6.5 mm2 | 768.0 x 1723.7 um, 1.324 mm2 | 3159.8 x 1984.5 um, 6.27 mm2, 1.592:1 | 30, 702b5e9 |
| Utilization, routed | 62% lane, 64% top, within half a point | 62.1% | 64.3% | 30, 702b5e9 |
| Channels between lanes | < 30 um | -- | 15.8 um | 30 |
| Pins | ADC, gain, clk_rf NE; link controller W | lane pins on the north edge | floorplan check passes | 30 |
| Routing layers | Metal1 to Metal5, grid TopMetal1 / TopMetal2 | routing check passes | routing check passes | 30 |
| Static IR drop per rail | 1.5% per level | passes | passes | 30 |
| DRC, LVS, antennas | clean | clean | clean | 30 |
| Scan chains | balanced within 10% | 2,810 and 2,809 flops, 4 lockup latches | 1,838 and 1,837 flops, 3 lockup latches | 30 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | 30 |
| Coverage, lines and branches | 90% | passes | passes | 30 |
| Cells, synthesized | estimates 25,000 lane, 24,000 top | 31,019 (35,427 routed) | 20,250 (22,980 routed, 382 antenna diodes beside) | 30 |
| Power, workload | -- | 19.5 mW | 106.6 mW, four lanes included | 30 |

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

- The top's lane-rate goal reads 8.001 clk_rf cycles per lane sample
  against at most 8.0 (run 30), listed in
  [signoff/pending](signoff/pending). The bench measures each lane's rate
  from the timestamps of its first and last packet in the `workload` run.
  Lane 1's last packet was detected two lane samples earlier against its
  prediction than the first two, which over 16,830 lane samples reads
  8.00095. Lanes 0, 2 and 3 read 8.000. The lane's strobe is one clk_rf
  edge in eight by construction, but the bench's estimate cannot resolve it
  better than about 0.001, and no better measurement at the ports was
  found in this round. The top is therefore SIGNOFF OPEN, not PASS.
- The sample-level bench (`make sample-bench`, in CI) compares every lane
  input sample with a bit-true reference of the channelizer, but the
  sign-off cannot count it: its bench may not reach inside the design, and
  its mutant check builds the benches on a flattened netlist without the
  lane instances (doc/verification.rst, section 3.9). The top's mutant bar
  is met at the ports alone (26 of 30, 18 of 20).
- One top survivor is not explained: bit 3 of one register of lane 0's gain
  line inverted, which should move LANE_GAIN (doc/verification.rst,
  section 6.3). The lane's LINK holding register, four decoder states and
  the correlator's lock timer, survivors of an earlier draw, were not in
  this draw and were not analysed.
- The bench's twelve runs take about 96 s together, well over the 40 s
  aimed at.
- The ECO's shift pass allows the top to deliver scan_clk to a lane's
  clk_lc pin 0.2 ns either side of its clk_lane pin. On the layout of run 30
  clk_lc leads by up to 0.22 ns with the flow's extraction and 0.29 ns at
  maximum RC at the slow corner. Flat timing with the flow's extraction
  passes (shift hold +0.209 ns slow, +0.087 ns fast); flat timing at maximum
  and minimum RC was not run (doc/integration.rst, section 9.3).
- The lane's timing views for the top carry the lane's 5% derates, and the
  top's SDC adds its own, so the top times the lanes' boundary arcs twice
  derated. The hand-off models are written without derates.
- CI builds the layouts at two threads, so its layouts are not the
  release's, which were built at eight.
- At 32 taps the channel filter misses the adjacent-channel test (4 errors
  in 1,004 bits), and 8 taps misses all six interference cases. Both tap
  counts stay in the unit benches as listed misses in
  [tests/pending](tests/pending). The built count is 36.
- The clock tree builder made three taps (lane 0, lanes 1 and 2 with the
  top's clk_rf leaves, lane 3), where the plan drew one per lane, as
  measured on run 16 and not measured again (doc/clocks.rst). Every flat
  clock figure of run 30 is met with it.
- The decoder's watchdog can no longer be reached from the ports, because a
  commit that disables a lane ends its packet at once. Its mutant survives.
- An AGE word is not kept across a family reset: a record whose hit came
  before the latest release of `rst_rf_n` carries all ones.
- The `pay_ready` lane input reaches its queue through one gate ahead of
  the register, because a valid/ready sender cannot hold its word on a
  registered ready.
- The 8DPSK decisions keep 48 phase units of margin against 256, limited
  by intersymbol interference without a pulse-matched filter.
- The top's hand-off model gives clk_rf a minimum period of 12.29 ns at the
  slow corner, from the divided clocks' paths referred to clk_rf, which a
  chip timer must waive (doc/integration.rst, section 7).

## Release 1.0

Release 1.0 is commit 702b5e9, built from a clean checkout with `build/`
empty by `make signoff` (run 30) and judged again with `make release`
(run 31, `signoff run signoff/NAME.toml --release` at each level) on the
same layouts.

| Level | make signoff (run 30) | --release (run 31) |
|---|---|---|
| bbrx_lane | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |
| bbrx_top | SIGNOFF FAIL, 30 passed, goals failed | SIGNOFF FAIL, 30 passed, goals failed |

The top is not signed off. Its open item is the lane-rate goal of the
first item under Open items, and the release goes on from its routed
database of run 30, with the hand-off views of `make handoff`
(doc/integration.rst).
