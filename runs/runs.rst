.. ==========================================================================
.. runs.rst : table of the layout and sign-off runs
.. ==========================================================================

=========
BBRX Runs
=========

1. Table
========

Every run that decided something is listed below with the commit whose
files it built. WNS is the worst setup slack at the slow corner and hold the
worst hold slack at the fast corner, both in the functional mode. Overflow is
the global router's total overflow before detailed routing. Area is the
standard-cell area. A run record is linked by its number where one was
written.

=== ======= ===== ========================= ======== === ========= ======== === ========== ======
Run Commit  Level Stage reached             WNS (ns) TNS Hold (ns) Overflow DRC Area (um2) Cells
=== ======= ===== ========================= ======== === ========= ======== === ========== ======
1   ed64eff lane  synthesis                 +0.94    0   --        --       --  686,523    27,275
1   ed64eff top   synthesis                 --       --  --        --       --  325,179    19,963
2   337ee7b lane  routed, GDS               +4.41    0   +0.071    1,002    0   553,700    27,594
2   337ee7b top   routed, GDS               +1.59    0   --        33       0   --         19,963
3   0ef5de7 lane  sign-off, 20 of 29 passed +4.41    0   +0.071    --       0   553,700    27,594
4   7c11ae4 lane  routed, GDS               +4.09    0   +0.063    1,002    0   558,100    27,666
4   7c11ae4 top   routed, GDS               +1.67    0   0.000     33       0   410,300    19,967
5   ce30c91 lane  sign-off, 27 passed       +4.08    0   +0.054    --       0   558,231    27,663
6   ce30c91 top   sign-off, partial         +1.47    0   --        --       0   --         19,967
7   87e9078 lane  routed, GDS               +4.02    0   +0.089    7        0   557,000    27,666
7   87e9078 top   routed, GDS               +1.09    0   +0.106    79       0   415,000    19,967
8   87e9078 lane  sign-off, 27 passed       +4.00    0   +0.076    7        0   556,740    27,663
9   81049a6 top   sign-off, 26 passed       +1.05    0   +0.064    79       0   414,970    19,963
10  74c682f lane  sign-off, PASS (29)       +4.00    0   +0.076    7        0   556,740    27,663
11  80fbee3 top   sign-off, OPEN (30)       +1.05    0   +0.064    79       0   414,970    19,963
12  8779906 lane  routed, GDS               +4.32    0   +0.078    1        0   --         --
12  8779906 top   routed, GDS               +1.59    0   +0.101    18       0   --         --
13  d8a6d17 lane  routed, GDS               +4.49    0   +0.089    3        0   615,390    30,137
13  d8a6d17 top   routed, GDS               +1.64    0   +0.100    40       0   408,600    20,250
14  d8a6d17 lane  sign-off, 27 passed       +4.51    0   +0.088    3        0   615,390    30,137
15  d8a6d17 top   sign-off, 27 passed       +1.50    0   +0.085    40       0   408,600    20,250
16  7887112 top   routed, GDS               +1.60    0   +0.100    35       0   --         20,250
17  e64ef5d lane  sign-off, PASS (29)       +4.51    0   +0.088    3        0   615,390    30,137
18  c71043e top   sign-off, 26 passed       +1.49    0   +0.090    35       --  410,220    20,250
19  c71043e top   sign-off, 29 passed       +1.49    0   +0.090    35       0   410,220    20,250
20  2ff2bdc top   sign-off, OPEN (30)       +1.49    0   +0.090    35       0   410,220    20,250
21  2c6330c lane  routed, GDS, ECO          +4.67    0   +0.078    16       0   630,435    34,927
21  2c6330c top   routed, GDS, ECO          +1.79    0   +0.113    106      0   409,437    22,988
22  bc5dee6 lane  ECO check, 57 cells added +4.67    0   +0.054    --       0   --         --
23  6389cbf lane  routed, GDS               --       --  --        --       0   630,744    --
23  6389cbf top   routed, GDS               --       --  --        --       0   412,763    --
24  6389cbf lane  sign-off, FAIL (bench)    +4.67    0   +0.055    --       0   630,240    30,975
25  64ce996 lane  routed, GDS, ECO          +4.67    0   +0.087    --       0   630,860    34,948
25  64ce996 top   routed, GDS, ECO          +1.79    0   +0.106    --       0   410,200    22,912
26  64ce996 lane  sign-off, 29 passed       +4.67    0   +0.087    --       0   630,860    31,019
27  3477f34 top   function checks, pass     --       --  --        --       --  --         --
28  b489953 lane  sign-off, FAIL (record)   +4.67    0   +0.044    --       0   630,520    31,019
28  b489953 top   partial; flat shift FAIL  +1.18    0   +0.111    --       0   411,810    20,250
29  bb07fdc lane  sign-off, FAIL (sdc)      +4.67    0   +0.075    --       0   634,890    31,019
29  bb07fdc top   partial sign-off          +1.28    0   +0.079    --       0   411,850    20,250
30  702b5e9 lane  sign-off, PASS (30)       +4.67    0   +0.088    --       0   634,890    31,019
30  702b5e9 top   sign-off, FAIL (goals)    +1.28    0   +0.079    --       0   411,850    20,250
31  702b5e9 lane  release, PASS (30)        +4.67    0   +0.088    --       0   634,890    31,019
31  702b5e9 top   release, FAIL (goals)     +1.28    0   +0.079    --       0   411,850    20,250
32  0204da0 lane  sign-off, PASS (30)       +4.67    0   +0.088    --       0   634,890    31,019
32  0204da0 top   sign-off, FAIL (pending)  +1.28    0   +0.079    --       0   411,850    20,250
33  d87a7aa lane  sign-off, PASS (30)       +4.67    0   +0.088    --       0   634,890    31,019
33  d87a7aa top   sign-off, PASS (31)       +1.39    0   +0.087    --       0   409,380    20,250
34  d87a7aa lane  release, PASS (30)        +4.67    0   +0.088    --       0   634,890    31,019
34  d87a7aa top   release, PASS (31)        +1.39    0   +0.087    --       0   409,380    20,250
35  dc4d4c3 lane  sign-off, PASS (30)       +4.67    0   +0.060    --       0   636,029    31,019
35  dc4d4c3 top   sign-off, PASS (31)       +1.42    0   +0.075    --       0   412,047    20,250
36  1a13f57 lane  sign-off, PASS (30)       +4.67    0   +0.060    --       0   636,029    31,019
36  1a13f57 top   sign-off, PASS (31)       +1.42    0   +0.075    --       0   412,047    20,250
37  1a13f57 lane  release, PASS (30)        +4.67    0   +0.060    --       0   636,029    31,019
37  1a13f57 top   release, PASS (31)        +1.42    0   +0.075    --       0   412,047    20,250
38  711afee lane  sign-off, PASS (30)       +4.67    0   +0.060    --       0   636,029    31,019
38  711afee top   sign-off, PASS (31)       +1.42    0   +0.075    --       0   412,047    20,250
39  c5066a4 lane  routed, ECO, power        +4.67    0   +0.070    --       0   --         31,022
39  c5066a4 top   routed, ECO               +1.39    0   +0.109    --       0   --         20,363
40  bf80673 lane  routed, power (trial)     --       --  --        --       0   --         31,022
41  7101c7d lane  sign-off, FAIL            +4.67    0   +0.072    --       0   640,790    31,019
42  da4edfd lane  sign-off, FAIL (mutants)  +4.67    0   +0.071    --       0   641,621    31,019
42  da4edfd top   sign-off, FAIL (levels)   +1.65    0   +0.080    --       0   414,659    20,363
43  38558f6 lane  sign-off, OPEN (mutants)  +4.67    0   +0.071    --       0   641,621    31,019
43  38558f6 top   sign-off, OPEN (levels)   +1.65    0   +0.080    --       0   414,659    20,363
44  38558f6 lane  release, FAIL (mutants)   +4.67    0   +0.071    --       0   641,621    31,019
44  38558f6 top   release, FAIL (levels)    +1.65    0   +0.080    --       0   414,659    20,363
45  660227b lane  sign-off, OPEN (mutants)  +4.67    0   +0.071    --       0   641,621    31,019
46  1f30ea1 lane  mutant check alone, FAIL  --       --  --        --       --  --         --
47  98f148a lane  sign-off, PASS            +4.67    0   +0.071    --       0   641,621    31,019
47  98f148a top   sign-off, PASS            +1.65    0   +0.080    --       0   414,659    20,363
48  1e15797 lane  release, FAIL (mutants)   +4.67    0   +0.071    --       0   641,621    31,019
48  1e15797 top   release, FAIL (mutants,   +1.65    0   +0.080    --       0   414,659    20,363
                  levels)
49  1e15797 top   release alone, FAIL       +1.65    0   +0.080    --       0   414,659    20,363
                  (levels)
51  17abc55 top   function checks, PARTIAL  --       --  --        --       --  --         --
                  (5 passed)
52  4c17aad lane  sign-off, PASS            +4.67    0   +0.071    --       0   641,621    31,019
52  4c17aad top   sign-off, PASS            +1.65    0   +0.080    --       0   414,659    20,363
53  1d1d624 lane  release, FAIL (mutants)   +4.67    0   +0.071    --       0   641,621    31,019
53  1d1d624 top   release alone, FAIL       +1.65    0   +0.080    --       0   414,659    20,363
                  (levels)
54  a529d29 lane  sign-off, PASS            +4.67    0   +0.071    --       0   641,621    31,019
54  a529d29 top   sign-off, PASS            +1.65    0   +0.080    --       0   414,659    20,363
55  a529d29 lane  release, FAIL (mutants)   +4.67    0   +0.071    --       0   641,621    31,019
55  a529d29 top   release alone, FAIL       +1.65    0   +0.080    --       0   414,659    20,363
                  (mutants, levels)
56  841d738 lane  sign-off, PASS            +4.67    0   +0.073    --       0   640,514    31,032
56  841d738 top   sign-off, PASS; clock     --       --  --        --       0   --         --
                  window FAIL
57  ecc01d7 lane  sign-off, PASS            +4.67    0   +0.073    --       0   640,514    31,032
57  ecc01d7 top   sign-off, PASS            +1.13    0   +0.103    --       0   416,006    20,447
58  ecc01d7 lane  release, FAIL (mutants)   +4.67    0   +0.073    --       0   640,514    31,032
58  ecc01d7 top   release, stopped          +1.13    0   +0.103    --       0   416,006    20,447
59  a88c64f lane  sign-off, stopped         --       --  --        --       --  --         34,193
59  a88c64f top   CI flat timing FAIL       --       --  --        --       --  --         --
                  (scan_clk spread 0.823)
60  4eb0aad lane  sign-off, FAIL (goals)    +4.67    0   +0.070    --       0   707,680    34,193
61  edff7e3 lane  sign-off, PASS            +4.67    0   +0.082    --       0   661,660    32,298
61  edff7e3 top   sign-off, FAIL (mutants)  +1.40    0   +0.077    --       0   414,600    20,447
62  6acf0ee top   sign-off, OPEN (mutants   +1.40    0   +0.077    --       0   414,600    20,447
                  listed)
65  cb47465 lane  sign-off, PASS            +4.67    0   +0.056    --       0   663,210    32,209
65  cb47465 top   sign-off, OPEN (mutants   +1.57    0   +0.080    --       0   414,430    20,447
                  listed)
67  6bf0eae lane  sign-off, PASS            +4.67    0   +0.074    --       0   661,860    32,209
67  6bf0eae top   sign-off, FAIL            +1.34    0   +0.104    --       0   415,830    20,447
                  (electrical)
69  357dbcb lane  sign-off, PASS            +4.67    0   +0.074    --       0   661,860    32,209
69  357dbcb top   sign-off, OPEN (mutants   +1.34    0   +0.104    --       0   415,840    20,447
                  listed)
70  5e28fb9 lane  sign-off, FAIL (bench,    +4.67    0   +0.090    --       0   661,215    32,298
                  AGE)
71  a35a0b0 lane  sign-off, PASS            +4.63    0   +0.084    --       0   661,570    32,283
71  a35a0b0 top   sign-off, OPEN (mutants   +1.32    0   +0.092    --       0   414,950    20,447
                  listed)
=== ======= ===== ========================= ======== === ========= ======== === ========== ======

Runs 2, 4 and 7 give the slack of the project's layout check on the final
database with its extracted wires. Runs 3, 5 and 6 give the sign-off
command's figures. Run 6 was stopped in its DRC step, which ran the extra
rules, and its bench items did not build on a working copy in the middle of
an edit, so only its layout and timing items stand. Run 45 was stopped in
the top's sign-off. Run 46 ran the lane's mutant check alone, which failed
only on a pending row that no longer matched a failure. Run 50 analysed the
top's survivors without a sign-off run. Run 51 ran the top's function checks
alone (``make signoff-function-top``), on no layout. Run 53 judged the
layouts of run 52 with the release bars and built nothing, and run 55 those
of run 54. Run 56's top figures were not kept, since run 57 wrote over its
build folder and console log. Run 58 judged the layouts of run 57, and its
top run was stopped before its DRC and mutant checks ended. Run 59 was
stopped in the lane's sign-off once the CI of the same commit had failed its
flat timing step, and that CI stopped with it. Run 60 stopped after the
lane's FAIL, so its top was not signed off. Run 61 stopped after the top's
FAIL, and its project checks were run by hand on its layouts. Run 62 judged
the top of run 61 again with the top's mutant miss listed in tb/pending, and
built nothing. Run 64 judged the top of run 61 with the lane pair bench's
third run, and was stopped once the RTL changed. Runs 66, 68 and 70 are the
CI runs of commits 2625530, 6bf0eae and 357dbcb. Run 67 stopped after the
top's FAIL, so its project checks did not run. Run 70 stopped after the lane's FAIL,
so its top was not signed off. Runs 72 and 73 are the CI runs of commits
a35a0b0 and fa9ea8f.

2. Records
==========

The records below give the cause and fix of each run that changed the
design or its set-up.

* Run 3, the lane's first sign-off: ``r03_lane_signoff.rst``.
* The DPSK timing choice found by the top-level bench: ``r04_dpsk_timing.rst``.
* Run 7, routing room beside the payload SRAMs: ``r07_payload_channel.rst``.
* Runs 8 and 9, the sign-off of both levels on the run 7 layout: ``r09_signoff.rst``.
* Run 12, the clock trees: ``r12_clock_tree.rst``.
* Runs 13 to 20, the second review's RTL on the new trees: ``r13_second_review.rst``.
* Runs 21 and 22, the ECO stage: ``r21_eco_stage.rst``.
* Runs 23 to 26, the 36-tap channel filter and the new outlines: ``r23_channel_taps.rst``.
* Runs 27 to 31, the clean builds and the release: ``r27_release.rst``.
* Runs 32 to 34, the rate figure and the single-derated top: ``r32_rate_figure.rst``.
* Runs 35 to 37, the lane clock window in shift: ``r35_clock_window.rst``.
* Runs 38 to 44, the bank clock gates of release 1.3: ``r38_clock_gating.rst``.
* Runs 45 to 48, the lane port bench: ``r45_lane_port_bench.rst``.
* Runs 49 and 50, the top's release bars run alone and its survivors of the gated draw: ``r49_top_survivors.rst``.
* Runs 51 to 55, the lane pair bench in the top's mutant check, the sign-off with it and the release bars: ``r51_lane_pair_bench.rst``.
* Runs 56 to 58, four design mends of release 1.4, the lane clock window at the top and the release bars: ``r56_lane_mends.rst``.
* Runs 59 to 62, the receive path at the transmitter limits and the EDR guard, the lane's outline goal, the top's post-tree clock matching and its mutant score: ``r59_receiver_limits.rst``.
* Runs 64 to 70, the decode gate fault of release 1.5, the lane's outline and the ECO's capacitance margin: ``r65_decode_gate.rst``.
* Runs 70 to 72, the sync search's timing and the AGE offset: ``r70_search_timing.rst``.
