# Avesta-VTSEL

Avesta-VTSEL is the VT1.5 path-protection (UPSR/SNCP) selector of a quad
OC-12 two-ring add-drop multiplexer, implemented in IHP SG13G2. Four
identical line partitions (vtsel_line) monitor the 336 VTs of one line port
each, on that port's recovered 77.76 MHz clock, and keep a status word per
VT in a two-port SRAM. The top (vtsel_top) sweeps the 672 working/protection
pairs at one pair per sys_clk cycle, at 116.64 or 136.08 MHz, applies SNCP
request priority and posts every change of selected line to the
cross-connect port. Configuration packets provision pairs, carry operator
commands and drain a switch event log. The design holds 18 SRAMs.

![Top layout (R018)](runs/vtsel_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.9, commit c1e0ce2. Signed off at both speed grades, with the
stuck-at coverage and the partition's power open.** In a fresh clone of that
commit with an empty build folder, make signoff rebuilt release 1.7 from its
own commit and checked its final DEFs, abstract and netlists, laid out both
levels from rtl/ with all layers, gave SIGNOFF PASS at both levels in func
(116.64 MHz), func136 (136.08 MHz), shift and capture, passed every own
check, the utilization check at 53.47%, and ran every later target to its
end (run R018, runs/R018_release_1_9.rst). make handoff wrote and read back
every hand-off view of the four modes. make ci passed from a clean clone of
c1e0ce2 with an empty HOME (34 minutes, beside the release run); the
commits after it hold the run's record and documents.

Release 1.9 declares the line side's defects as GR-253 asks across VT
pointer justifications and after a fill. In the superframe of a
justification V5 is placed by the pointer from before it ahead of V3 and by
the new one after it, and BIP-2 is counted across the justification with the
stuff byte left out and a decrement's V3 byte counted, so an ordinary
justification raises no RDI-V and no false BIP-2 error (specification,
sections 5.2 and 5.3). UNEQ-V is declared only from an accepted label 000,
not from the cleared label after a chip reset or a line-clock stop (section
5.4), and a pair made non-revertive while its WTR count runs keeps its
selection (section 5.10). Each mend has a bench run that fails on release
1.8's RTL (make bench-release-1-8), and the modules that release 1.9 does not
change are proved equal to release 1.8's (make equivalence-release-1-8). The
top's SRAM clock pins are moved one tree level nearer the root, which keeps
the provisioning read at +0.189 ns at 7.349 ns.

Release 1.8 (commit 920c762, run R017) meets the bound of 1,500 sys_clk
cycles from a line clock's last edge until every pair on that port is
declared failed, at both grades, whatever status writes collide with the
reads: each member's two status reads are taken on their own, and a member
whose reads are not taken is graded from its kept grade in the pair state
for three visits running and failed from the fourth (specification, sections
5.5 and 5.8). By analysis the last post comes 683 cycles after the edge at
both grades, and make collision-test measures at most 679.9 cycles in
R018 on rtl/ and both final netlists, where release 1.7's RTL took up to
2,020.8 cycles at 116.64 MHz and 2,693.3 at 136.08 MHz.

Release 1.7 (commit 5bb13ba, run R016) recovered cell area: the SRAMs' tied
pins share tie cells, and the scan_en tree and the partition's clock tree
take fewer buffers, so that the partition's utilization fell from 54.00% to
53.43%, and make area-report classes every cell.

Release 1.6 (commit a55f67d, run R015) declares every line-clock stop of one
whole rx_clk period or more a loss, at either grade, puts the status entry's
address under its parity, and reads the overhead context SRAM only where it
is needed. Release 1.5 is commit 2fb83e6 (run R014), release 1.4 is commit
67abf2c (run R013), release 1.3 is commit 1404206 (run R012), release 1.2 is
commit e4c0ddc (run R010), release 1.1 is commit 6a04872 (run R009), and
release 1.0 is commit 1b5334b (run R008). The Building section says how each
is built. tb/pending lists each open item on its own row with its reason.

The design holds fewer cells than the early estimate (about 20,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure at each grade, all
from run R018 at commit c1e0ce2 unless a row names another run. Slacks are the
sign-off command's, at every corner it times, unless the row names an own
check or test. Rows that do not depend on sys_clk give one figure for both
grades.

| Target | Limit | 116.64 MHz (func) | 136.08 MHz (func136) |
|---|---|---|---|
| sys_clk period, setup uncertainty | | 8.573 ns, 0.258 ns | 7.349 ns, 0.221 ns |
| Setup, slow corner, 5% OCV | >= 0 | partition +1.445 ns, top +1.376 ns | partition +0.258 ns, top +0.189 ns |
| Hold, slow and fast corners | >= 0 | partition +0.068 ns, top +0.088 ns | partition +0.068 ns, top +0.088 ns |
| Minimum period of the partition view at the top (slow) | >= 0 | passes | passes |
| Flat timing across the hierarchy (own check) | >= 0 | setup +1.355 ns, hold +0.066 ns | setup +0.168 ns, hold +0.066 ns |
| Endpoints that miss, by path class (make grade-report) | none | none | none; worst a provisioning read (class provisioning, +0.168 ns flat) |
| Setup and hold, shift (scan_clk 20 ns) | >= 0 | partition +7.247 / +0.104 ns, top +5.811 / +0.058 ns | same |
| Setup and hold, capture (scan_clk 20 ns), rst_n's recovery and removal included | >= 0 | partition +5.280 / +0.088 ns, top +3.363 / +0.058 ns | same |
| Flat timing, shift and capture (own check) | >= 0 | shift +5.747 / +0.070 ns, capture +3.395 / +0.065 ns (worst setup a recovery check of rst_n) | same |
| sys_clk insertion and skew (own check, slow) | <= 5.1 ns, <= 0.8 ns | 2.076 ns, 0.542 ns (0.688 ns with derates) over 2,974 sinks, the banks' clock pins one level early included | same tree |
| rx_clk insertion and skew in the partition (own check, slow) | <= 2.7 ns, <= 0.5 ns | 0.744 ns, 0.276 ns | same tree |
| scan_clk insertion and skew, shift and capture (own check, slow) | <= 5.1 ns, <= 0.8 ns | 2.687 ns, 0.542 ns over 4,458 sinks | same |
| scan_clk at each partition's rx_clk pin less its sys_clk pin, with derates | window -0.600 to +0.100 ns | slow -0.469 to -0.007 ns, fast -0.153 to +0.023 ns | same |
| Clock-path slew at every clock tree pin, every mode (own check) | <= 0.5 ns | 0.219 ns slow, 0.083 ns fast (a state bank's clock pin) | same |
| Sinks clocked early or late on purpose | stated | the top's six bank clock pins, one tree level nearer the root (floorplan, section 2.6) | same |
| Every line-clock stop of one whole period or more declared (make short-stop-test) | every stop | 38 of 38 stops of 1 to 8 and 200 periods declared, port_lost at most 4.5 cycles after the last edge, 0 stale reads, on rtl/ and both final netlists; release 1.5 leaves every one-period stop undeclared | 38 of 38, at most 4.5 cycles, 0 stale reads, on rtl/ and both final netlists |
| Uninterrupted line clocks at +-20 ppm never declared lost (make short-stop-clean) | 0 losses in 10^6 cycles | 1,000,485 cycles, no loss, on rtl/ and both final netlists | 1,000,485 cycles, no loss, on rtl/ and both final netlists |
| Falling-edge toggle sample off half a period, smaller toggle delay (make grade-report, slow) | <= 1.8 ns, <= 1 ns | 1.466 ns, 0.354 ns | same |
| Synchronizer settling into sys_clk (make grade-report, slow) | stated | 7.54 to 7.76 ns | 6.35 to 6.57 ns |
| Chip's synchronizer MTBF, 33 synchronizers (make mtbf, slow) | >= 1,000 years | 3.00e15 years | 7.40e10 years |
| Status read to selection at the xc pins (line-clock test) | <= 7 cycles | 6 | 6 |
| Line clock's last edge to every pair failed (analysis, line-clock test, make collision-test) | <= 1,500 cycles | 683 by analysis (specification, section 5.5); 681 in the line-clock test; at most 679.9 in the collision test with a status write between the two reads of the deciding visit, on rtl/ and both final netlists (release 1.7's RTL: 2,020.8) | 683 by analysis; 680 in the line-clock test; at most 679.3 in the collision test with writes between the reads of two visits running (release 1.7's RTL: 2,693.3) |
| Line-clock test length | < 50,000 cycles | 32,529 | 33,201 |
| Testbench runs of design.json | all pass | 11 of 11 (sign-off bench and gatesim) | 11 of 11 on rtl/ and on both final netlists, 22 runs (make bench-136) |
| GR-253 defects across justifications and after a fill, a pair made non-revertive in WTR (bench runs justification, uneq_fill, wtr_revert) | pass; fail on release 1.8 | pass at both levels; release 1.8's RTL fails each (make bench-release-1-8: 5,684, 7,084 and 3 errors) | pass on rtl/ and both final netlists (make bench-136) |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) | 672 |
| Partition power (workload seed 1, typical) | <= 10.80 mW | 10.082 mW (10.046 in R017, 10.043 in R015; row partition-power) | 10.480 mW (10.479 in R017; make grade-power; goals at 116.64 MHz only) |
| Top power, partitions included (seed 1) | <= 87.0 mW | 51.695 mW (51.252 in R017) | 55.154 mW (54.806 in R017; make grade-power; goals at 116.64 MHz only) |
| Top sequential plus clock power (seed 1) | <= 9.0 mW | 5.261 mW (4.940 in R017) | goals at 116.64 MHz only |
| Static IR drop per level at the grade's power (make grade-power) | <= 1.5% | partition 0.025%, top 0.064% | partition 0.029%, top 0.074% |
| Top cell area | <= 284,362 um2 | 250,863 um2 (250,523 in R017; make area-report) | same |
| Partition utilization and aspect (own check) | 52% +- 2, 1.5:1 | 53.47% (53.474%; 53.43% in R017), 1.504 | same |
| Ports, pins, pin order and outline of release 1.7 (sign-off frozen) | unchanged | both levels against release 1.7's final DEFs; the partition's LEF equals release 1.7's in size and pins (make lef-compare) | same |
| Modules that release 1.9 does not change, against release 1.8 (make equivalence-release-1-8) | equal | 24 unchanged modules proved equal in four jobs each, the five changed modules as boxes, vtsel_enable_observe by its source; the planted faults detected | same |
| Modules that release 1.6 did not change, against release 1.5 (make equivalence-release-1-5) | equal | 16 unchanged modules proved equal (19 in R017; release 1.9 changes three of them), the changed or added modules as boxes, vtsel_enable_observe by its source; the planted faults detected | same |
| Partition cell area by class (make area-report) | every cell classed | 2,388 cells, 47,263 um2; the tied SRAM pins on 89 tie cells; the top's 10,744 cells, 250,863 um2, its tied pins on 84 (floorplan, section 4) | same |
| Status parity over the entry's address (make status-parity-test) | a write through a flipped address bit not taken where it lands | 3 of 3 seeds: the stray word lands with bad parity, its member is not taken at 8 of 8 sweeps (REJECT_COUNT), and the landing pair switches at its fourth untaken visit, 2,113 to 2,529 cycles after the stray write; release 1.5 fails every seed; the planted faults fail it | not run at 7.349 ns |
| Overhead context read only where needed (make sram-activity) | enabled = needed | overhead SRAM read enabled 151,589 to 157,630 times in about 286,000 cycles on each copy, every enable needed (0 without need); 30 ports within their limits; the payload-read fault and the every-V-byte fault fail it (make sram-activity-faults) | same |
| Recovery and removal at every reset pin, every mode, both corners | >= 0 | met (sign-off slack; capture recovery +3.395 ns flat) | same |
| Capture test on both final netlists, with rst_n patterns (own test) | every flop equal to the pre-scan netlist | partition 1,792 patterns over 430 flops, top 224 patterns over 4,420 flops, 0 failures; 28 planted faults caught at gates found by their connections, the 7 SRAM enable gate faults and the top's provisioning observation gate fault end as listed misses (row reset-test) | same |
| Tester's scan entry and exit on both final netlists (own test) | passes, every required order shown to matter | 8 patterns, 4,420 flops, 35,360 bits, 0 failures; 6 wrong orders and 1 fault detected, 3 orders listed as not shown to matter | same |
| Stuck-at test coverage, final scanned netlists (own fault simulator) | >= 95% | partition 89.27%, top 92.56% (89.34% and 92.75% in R017; row atpg-coverage, a listed miss in make signoff) | same |
| Disturbed status entry rewritten (status-refresh test) | <= 38,888 rx_clk cycles | 3 of 3 cases, rewritten after 21,383 to 36,516 rx_clk cycles; fails on rtl/ without the refresh | not run at 7.349 ns |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes | same |
| Configuration budget, north edge, each way | 4.287 ns outside | 50% of 8.573 ns, sdc check passes | 58.33% of 7.349 ns, sdc check passes |
| Cross-connect budget, east edge, each way | 5.572 ns outside | 65% of 8.573 ns, sdc check passes | 75.83% of 7.349 ns, sdc check passes |
| Partition east ports, each way | 5.144 ns outside | constrained, sdc check passes | constrained, sdc check passes |
| Scan and capture ports, rst_n in capture | 50% of 20 ns each way | constrained, sdc check passes | same |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 | same |
| DRC and LVS | clean | clean at both levels | same layout |
| Mutants caught by the bench | sign-off mutants check | partition 27 of 30 and 18 of 20, top 27 of 30 and 16 of 20 | same |
| Cells (early estimate) | about 66,000 | 4 x 2,388 + 10,744 = 20,296 placed | same |
| SRAMs | 18 | 18 | 18 |

The table below compares the releases, all from the sign-off reports of
R009, R010, R012, R013, R014, R015, R016, R017 and R018 (power on the
workload run of seed 1 at the typical corner, at 116.64 MHz).

| Figure | Release 1.1 (R009) | Release 1.2 (R010) | Release 1.3 (R012) | Release 1.4 (R013) | Release 1.5 (R014) | Release 1.6 (R015) | Release 1.7 (R016) | Release 1.8 (R017) | Release 1.9 (R018) |
|---|---|---|---|---|---|---|---|---|---|
| Top power, partitions included | 53.824 mW | 54.136 mW | 54.195 mW | 54.002 mW | 53.976 mW | 51.562 mW | 51.325 mW | 51.252 mW | 51.695 mW |
| Top sequential plus clock power | 5.086 mW | 5.087 mW | 4.919 mW | 4.842 mW | 4.906 mW | 5.275 mW | 5.050 mW | 4.940 mW | 5.261 mW |
| Partition power | 10.655 mW | 10.733 mW | 10.798 mW | 10.772 mW | 10.748 mW | 10.043 mW | 10.046 mW | 10.046 mW | 10.082 mW |
| Top cell area, placed cells | 257,603 um2, 11,454 | 257,603 um2, 11,454 | 256,317 um2, 11,442 | 255,838 um2, 11,290 | 255,404 um2, 11,328 | 259,178 um2, 11,383 | 248,442 um2, 10,626 | 250,523 um2, 10,743 | 250,863 um2, 10,744 |
| Partition cell area, placed cells | 49,909 um2, 2,843 | 49,909 um2, 2,843 | 50,838 um2, 2,898 | 50,872 um2, 2,919 | 50,883 um2, 2,909 | 51,582 um2, 2,961 | 46,862 um2, 2,352 | 46,862 um2, 2,352 | 47,263 um2, 2,388 |
| Setup slack at 8.573 ns, partition and top | +1.439, +1.334 ns | +1.439, +1.334 ns | +1.422, +1.277 ns | +1.421, +1.314 ns | +1.418, +1.345 ns | +1.428, +1.330 ns | +1.416, +1.233 ns | +1.416, +1.389 ns | +1.445, +1.376 ns |
| Setup slack at 7.349 ns, partition and top | not timed | not timed | +0.235, +0.090 ns (timed afterwards) | +0.234, +0.127 ns | +0.231, +0.158 ns | +0.241, +0.143 ns | +0.229, +0.046 ns | +0.229, +0.202 ns | +0.258, +0.189 ns |
| Hold slack, partition and top | +0.068, +0.064 ns | +0.068, +0.064 ns | +0.036, +0.061 ns | +0.064, +0.049 ns | +0.074, +0.048 ns | +0.065, +0.062 ns | +0.064, +0.057 ns | +0.064, +0.053 ns | +0.068, +0.058 ns |
| Modes timed | func, shift | func, shift | func, shift, capture | func, func136, shift, capture | func, func136, shift, capture, with rst_n timed in capture | as release 1.5 | as release 1.5 | as release 1.5 | as release 1.5 |

Release 1.9's margins against release 1.8's by path class, setup at 7.349 ns
and hold in every mode at both corners, are given in
runs/R018_release_1_9.rst (make margin-compare against release 1.8's
layouts, made by make gds at 8 threads from commit 3ee2268, whose RTL and
flow are release 1.8's). No class misses. The provisioning read keeps
+0.168 ns in flat timing (R017 +0.206) and the state bank read +0.646 ns
(R017 +0.795). The classes that lost more than 0.05 ns keep at least +0.512
ns in setup and +0.266 ns in hold, each explained from its path in the
record.

## Closed and open

Closed:

- Release 1.9: the V5 of a VT justification superframe placed by the pointer
  from before the justification ahead of V3 and by the new one after it,
  with BIP-2 counted across the justification as GR-253 counts it; UNEQ-V
  declared only from an accepted label 000, through a label-accepted bit
  that only the fill clears; rule 9 for revertive pairs only
  (runs/R018_release_1_9.rst). Each mend has a bench run that fails on
  release 1.8's RTL (make bench-release-1-8), the partition's sign-off bench
  takes two of them, the reference models, the own tests and their faults
  follow, and the unchanged modules are proved equal to release 1.8's (make
  equivalence-release-1-8). The points that the specification left open and
  the edge from which a pending request is served are stated (interface,
  sections 4, 6 and 7; specification, sections 5.1 to 5.11). The top's
  banks are clocked one tree level earlier (floorplan, section 2.6). The
  finished change was reviewed (design review, section 14).
- Release 1.8: every pair on a lost port declared failed within 1,500 cycles
  at both grades, whatever status writes collide with its reads
  (runs/R017_release_1_8.rst). Each member's reads are taken on their own,
  and a member not taken keeps its kept grade for three visits and is failed
  from the fourth. The analysis gives 683 cycles, and make collision-test,
  which fails on release 1.7's RTL, at most 679.9. The reference model, the
  held bench and the own tests follow the new rule, and the reject test has
  the change review's new cases and faults. The capture test's planted
  faults are found by connection (make capture-fault-gates and its fault).
  make release-1-7, make equivalence-release-1-7 and make lef-compare work
  against release 1.7. The top's SRAM reads are above R015's margins. make
  signoff of the release commit ran to its end, which closes row
  partition-utilization. The plan and the finished change were reviewed
  (design review, section 13), and the mutant survivors of the new draw are
  proved equivalent or caught (verification, section 6.12).
- Release 1.6: every line-clock stop of one whole period or more declared a
  loss at either grade (activity toggle at every rx_clk edge, sampled on
  both sys_clk edges), the top's replacement of words read between a clock's
  return and its declaration, with make short-stop-test on rtl/ and both
  final netlists, its clean run of 10^6 cycles at +-20 ppm, its duty cycle
  runs and faults, and its failure on release 1.5's RTL; the status parity
  over the entry's address with make status-parity-test, which fails on
  release 1.5; the overhead context read only where needed, held by make
  sram-activity and make activity-check, and the partition's power at 10.043
  mW; the synchronizers' MTBF from transient simulation (make mtbf); the
  post_now and unreset multiframe start survivors proved equivalent in
  functional mode (make mutant-proofs); the parts that the sign-off bench
  and the scan entry and exit bench share, and those of the line-clock,
  short-stop, status-parity and status-refresh benches, each kept once in an
  include file (tb/ and tests/common); the plan and the finished change
  reviewed (design review, section 11, M1 to M19).
- Release 1.7: the area recovery (runs/R016_release_1_7.rst). The SRAMs'
  tied pins share tie cells, eight a cell at most over 60 um of an edge,
  held by dont_touch and checked after every stage of the layout (make
  tie-keep-fault and make tie-check-fault); the scan_en tree cut in
  proportion to its groups with sg13g2_buf_2 leaves; the partition's clock
  clusters of 100 um; the spare groups kept; the routed repair fails on a
  limit violation it cannot mend (make eco-limit-fault); make area-report
  classes every cell of both levels (floorplan, section 4). The partition
  fills 53.43% of its core, inside its band. [frozen] at both levels started
  from release 1.6's final DEFs, which make release-1-6 rebuilds from commit
  a55f67d and checks against its sums, and each level's final netlist was
  proved equal to release 1.6's with scan_mode and scan_en at 0 (make
  equivalence-release-1-6). The flow change and the documents reviewed
  (design review, section 12, N1 to N33).
- Release 1.6 was signed off with [frozen] starting from release 1.5's final
  DEFs, and the modules that it does not change are proved equal to release
  1.5's (make equivalence-release-1-5).
- Release 1.5: the reset network under test control
  (runs/R014_release_1_5.rst); the partition's pins are fixed from release
  1.4's final DEFs (flow/vtsel_line/pins.txt).
- Release 1.4: the 136.08 MHz grade (mode func136) at both levels
  (runs/R013_release_1_4.rst).
- Release 1.3: the capture mode at both levels, the scan legs of the top's
  clock muxes, the clock-path slew limit of 0.5 ns in every mode and the
  gate-level capture test (runs/R012_release_1_3.rst).
- Release 1.2: the status refresh, now in rtl/, with its test and faults
  (doc/status_refresh_test.rst).
- Specification, interface, review tables (R1 to R12, S1 to S5, V1 to V9,
  the implementation faults I1 to I5, the findings F1 to F4, G1 to G18, H1
  to H14, K1 to K13, L1 to L9 and M1 to M19) and reference model.
- Power recovery of release 1.1 (clock gates at both levels, SRAM enables
  cut to the cycles whose data is used), held by make sram-activity and make
  activity-check.
- Spare-cell groups at both levels, placed after global placement and
  checked at the end of each layout; the metal-only stage kept in
  tools/metal_eco.mk for a next change.
- Line-clock (four-state and two-state), four-state reset, BER,
  planted-rejection, SRAM activity and status-refresh tests pass; scan shift
  simulation flushes all 40 chains.

Open:

- The partition's power on seed 1 is 10.082 mW at 116.64 MHz and 10.480 mW
  at 136.08 MHz in R018, above R015's 10.043 and 10.478 mW, where release 1.7
  was to hold it no higher (0.003 and 0.001 mW above after two layouts).
  Release 1.9 adds the logic and the V3 reads of its mends, and no layout of
  it aimed to lower the figure (row partition-power).
- Stuck-at test coverage is 89.27% for the partition and 92.56% for the
  top in R018, below the 95% target, after three attempts of different
  kinds (the open ATPG, which gave no result at this size; random and SAT
  patterns, which leave no testable fault undetected but the few where the
  search gave up; the release 1.5 test logic). The SRAM inputs are not
  observed in scan mode. A parity register over them would give about 97%
  and 98%, and release 1.7 recovered the partition's area for it as a later
  change (row atpg-coverage; Stuck-At Test Coverage, section 3).
- The status parity covers the entry's address from the overhead capture
  stage on; a flipped bit of an earlier address register, or of a context
  write's address, goes undetected (row address-parity-scope; design
  review, M10 and M11).
- The reset input of each partition SRAM enable gate is redundant in scan
  mode, and the top's provisioning banks' MEN gates take the reset beside
  NOT scan_mode, so the capture test cannot catch a stuck-inactive fault
  there (row reset-test; Scan Capture Test, section 4.1).
- SRAM read data hold the last functional read in shift and capture, and
  patterns must mask the flops that capture them (R012, make
  capture-test-faults).
- The scan entry and exit test runs without delays and with one set of clock
  stop levels, so the effect of the muxes' short pulses is shown at the mux
  outputs only (Scan Entry and Exit Test, section 6).
- The top's capture timing view reads the setup of its inputs up to 99 ps
  below its netlist at the slow corner (pessimistic); the hand-off check
  bounds only the optimistic side (R012 hand-off).
- The partition's merged timing view holds rst_n arcs up to 0.94 ns more
  pessimistic than its capture view, and rst_n's recovery to the falling-edge
  synchronizer stages, which the top's capture constraints cut (integration
  notes, section 1.9).
- The partition's hand-off shift and capture views carry the scan clock's
  minimum period on the sys_clk pin, so a chip flow that times func136 must
  read the func136 views (integration notes, section 10.4).
- The SRAM models give no read-write collision window (design review, K12).
- The sign-off command's port slacks read the reference pin's late clock
  arrival, up to 72.5 ps (func setup) and 154.7 ps (shift hold) more
  optimistic than the hand-off load check (R009; not measured again).
- The status refresh bounds only the status entry (design review, G2), and
  the status-refresh test runs at 8.573 ns only.
- Detection times were not checked against GR-253 or G.806; only SF 1E-3 and
  SD 1E-5 were run at their full window length (make ber-test).
- The sign-off command's utilisation_pct reads 76.7% for the partition (R018),
  taking the rows' area as the core, where the own check reads the core
  outline; no check judges the figure, so it has no pending row.
- IR drop and power are estimates (fed at every strap, partitions by their
  views, no glitch power).
- Surviving mutants stand in doc/verification.rst with the test that
  catches each or its reason (sections 6.6, 6.7, 6.9, 6.12 and 6.14; row
  mutant-survivors). Release 1.9's draw leaves a survivor in the partition's
  NORM change test that is argued equivalent at the ports, with no test and
  no proof. Two mutant proofs of release 1.8 rest on the premise
  that ports 0 and 1 keep their override until pair 0's first visit, which
  holds for line clocks near 77.76 MHz.
- The workload run has no decrement in a multiframe of full rows, so make
  sram-activity does not see a missing overhead read at the V3 byte of a
  decrement; the justification run's checks cover that read's function. The
  justification run does not run an increment from 77 or a decrement from
  78, and ring 1 carries no traffic in release 1.9's three runs
  (verification, section 6.13).
- In the bench's two-state runs, a first fall of rst_n before any sys_clk
  edge leaves TICK_FRAMES and WTR_TICKS at 0 instead of their defaults, since
  every flop starts at 0 and the asynchronous reset sees no edge; the runs
  start the clock first (verification, section 1).
- A member whose entry is upset is failed from the fourth visit running
  until the rewrite, so with a hold-off of 0 a single upset of the active
  member's entry switches the pair and, in revertive mode, returns it after
  the WTR time (specification, section 5.8).

## Building

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow of the partition through global placement
with its constraint, macro and supply checks, the equivalence of both
levels' synthesized netlists with their RTL, the early sign-off of both
levels, the floorplan check, the line-clock test (four-state and two-state),
the four-state reset, BER and planted-rejection tests, the clock gate
activity check, the SRAM activity test, the status-refresh test on rtl/ and
on rtl/ without the refresh, where it must fail, the eleven testbench runs
on rtl/ at sys_clk 7.349 ns, the short-stop test on rtl/ and on release
1.5's RTL, where it must fail, the status-parity test, the collision test on
rtl/ and on release 1.7's RTL, where it must miss the limit, and the three
bench runs of release 1.9's mends on release 1.8's RTL, where each must
fail.

Every test and the sign-off read rtl/. make signoff first rebuilds release
1.7 from its commit, since both levels' [frozen] tables start from release
1.7's final DEFs, each keeping its ports, pins, pin order and outline, then
lays out both levels with make gds, runs the
sign-off command at each level and the own checks and tests, among them the
grade report and the synchronizer MTBF, the short-stop and status-parity
tests, the capture test and its reset faults, the scan entry and exit test,
the stuck-at coverage (a listed miss while its row stands), the area report,
the tie check's faults, the collision test, the bench runs of the mends on
release 1.8's RTL, the proofs against release 1.5 and release 1.8 and the
mutant proofs. In R018, make signoff THREADS=8 from
an empty build folder reached own-checks in about 47 minutes and ran to its
end in 3 hours 12 minutes.

Each release is built from its own commit, as the table below gives. In a
fresh clone of the commit with an empty build folder, make signoff THREADS=8
builds and signs off that release again, as its run did. make release-1-7
down to make release-1-2 rebuild a release's final DEFs and partition
abstract in this tree, and the final netlists of releases 1.6 and 1.7 too:
each exports the commit to build/release_1_N/src, runs that commit's own
make there at 8 threads, and keeps the files that eco/release_1_N.sha256
names, checked against it. Releases 1.2 to 1.7 were laid out at 8 threads.
The partition of release 1.7 came out the same at 4 and 8 threads and the
top did not, so a release is rebuilt at the thread count that made it. In
R018, make release-1-7 rebuilt 5bb13ba with the five sums of
eco/release_1_7.sha256, written on a rebuild whose final DEFs and netlists
match the first 16 digits of R016's hashes; make release-1-6 rebuilt
a55f67d with all five sums of R015 in R017.

| Release | Commit | Run | Build |
|---|---|---|---|
| 1.9 | c1e0ce2 | R018 | `make signoff THREADS=8` in a clone of c1e0ce2, or `make gds THREADS=8` for the layouts alone |
| 1.8 | 920c762 | R017 | `make signoff THREADS=8` in a clone of 920c762, or `make gds THREADS=8` for the layouts alone |
| 1.7 | 5bb13ba | R016 | `make release-1-7` (make gds of the commit), or `make signoff THREADS=8` in a clone of 5bb13ba, where capture-test-faults fails on gate names of release 1.6, then the targets after it by hand |
| 1.6 | a55f67d | R015 | `make release-1-6` (make gds of the commit), or `make signoff THREADS=8` in a clone of a55f67d, then the targets after own-checks by hand |
| 1.5 | 2fb83e6 | R014 | `make release-1-5` (make gds of the commit), or `make signoff THREADS=8` in a clone of 2fb83e6 |
| 1.4 | 67abf2c | R013 | `make release-1-4` (make gds of the commit), or `make signoff THREADS=8` in a clone of 67abf2c |
| 1.3 | 1404206 | R012 | `make release-1-3` (make gds of the commit), or `make signoff THREADS=8` in a clone of 1404206 |
| 1.2 | e4c0ddc | R010 | `make release-1-2` (make gds and make eco of the commit), or `make signoff THREADS=8` in a clone of e4c0ddc |
| 1.1 | 6a04872 | R009 | `make signoff THREADS=8` in a clone of 6a04872 |
| 1.0 | 1b5334b | R008 | `make signoff THREADS=8` in a clone of 1b5334b |

Release 1.9 changes the function of both levels and lays them out again in
all layers. Release 1.8 changes the selector's function and lays out both
levels again in all layers, the partition's layout coming out as release
1.7's. Release
1.7 recovered cell area in all layers. Release 1.6 changed the function and
laid out both levels again in all layers. Release 1.5 changed the test logic
and laid out both levels again in all layers. Release 1.4 laid out both
levels again from the same RTL on the constraints of the faster grade.
Release 1.3 is an all-layer revision of both levels from rtl/. Release 1.2
changed the release 1.1 layouts in metal only. The metal-only stage stays in
tools/metal_eco.mk for a next change, outside make ci and make signoff
(doc/eco.rst, section 6).

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS from rtl/, with the partition's abstract and timing views |
| `make signoff` | release 1.7's layouts and final netlists from its commit, both levels from a clean build to GDS, the sign-off command at each level, the project's own checks and tests, the collision test, the bench runs of release 1.9's mends on release 1.8's RTL, the capture test, the scan entry and exit test, the stuck-at coverage, the abstract against release 1.7's, the unchanged modules against release 1.5 and release 1.8, the bench at 7.349 ns, power at both grades and the mutant proofs |
| `make area-report`, `make area-report-fault` | count and area of each level's cells by class from the final DEFs (floorplan, section 4), and a planted unclassed cell that must fail it |
| `make tie-keep-fault`, `make tie-check-fault`, `make tie-probe` | the partition placed with its shared SRAM ties unmarked, which the tie check must fail; the tie check against a changed record; the router's own tie sharing on release 1.6's partition |
| `make eco-limit-fault` | the routed repair in capture with a fanout limit that the scan_en tree's leaves break, which must fail the layout |
| `make release-1-7` | release 1.7's final DEFs, partition abstract and final netlists, rebuilt from commit 5bb13ba and checked against their sums (`make release-1-7-fault` plants a moved cell) |
| `make release-1-6` | release 1.6's final DEFs, partition abstract and final netlists, rebuilt from commit a55f67d and checked against their sums (`make release-1-6-fault` plants a moved cell); outside make signoff since release 1.9 |
| `make release-1-5` | release 1.5's final DEFs and partition abstract, rebuilt from commit 2fb83e6 and checked against their sums (`make release-1-5-fault` plants a moved cell) |
| `make short-stop-test`, `make short-stop-clean`, `make short-stop-duty`, `make short-stop-faults`, `make short-stop-test-release-1-5` | line-clock stops of 1 to 8 and 200 periods at both grades on rtl/ and both final netlists, the clean run of 10^6 cycles at +-20 ppm, sys_clk high 20% and 80%, the planted faults, and release 1.5's RTL, which must fail (Short-Stop Test document) |
| `make collision-test`, `make collision-faults`, `make collision-test-release-1-7` | a line loss with a status write of the other member between a visit's two reads (two visits running at 7.349 ns), the override's release between the lost member's reads, and both, at both grades on rtl/ and both final netlists, each pair's post against 1,500 cycles; the planted faults, and release 1.7's RTL, which must miss the limit (Collision Test document) |
| `make status-parity-test`, `make status-parity-base`, `make status-parity-faults` | a status write through a flipped address bit, on rtl/ and on release 1.5's RTL (must fail), and the planted faults |
| `make mtbf`, `make mtbf-fault`, `make metastability` | the chip's synchronizer MTBF at both grades from the grade report and the first-stage flops' transient characterization, and a planted short settling time (specification, section 8.4.1) |
| `make mutant-proofs`, `make mutant-proofs-fault` | the surviving mutants of post_now, the unreset multiframe start, the write-back valid, the provisioning bank's observation and the falling-edge stages' clear proved equivalent in functional mode, and planted non-equivalent mutants (verification document, sections 6.7 and 6.12) |
| `make equivalence-release-1-8` | every module that release 1.9 does not change proved equal to release 1.8's (commit 920c762), the five changed modules as boxes (`make equivalence-release-1-8-fault` plants changes) |
| `make bench-release-1-8` | the bench runs justification, uneq_fill and wtr_revert on release 1.8's RTL, where each must end in BENCH FAIL |
| `make equivalence-release-1-7` | the partition's final netlist proved equal to release 1.7's with scan_mode and scan_en at 0, and every module that release 1.8 does not change proved equal to release 1.7's, vtsel_config with its new output taken off (`make equivalence-release-1-7-fault` plants changes); outside make signoff since release 1.9, whose partition differs from release 1.7's by design, and run at commit 3ee2268 |
| `make equivalence-release-1-6` | the partition's final netlist proved equal to release 1.6's with scan_mode and scan_en at 0 (`make equivalence-release-1-6-fault` plants an inverted output buffer); outside make signoff since release 1.8, whose top differs from release 1.6's by design |
| `make equivalence-release-1-5` | every module that release 1.6 does not change proved equal to release 1.5's (`make equivalence-release-1-5-fault` plants a change) |
| `make release-1-4` | release 1.4's final DEFs and partition abstract, rebuilt from commit 67abf2c and checked against their sums (`make release-1-4-fault` plants a moved cell); `make line-pin-list` writes the partition's pins from them |
| `make release-1-3` | release 1.3's final DEFs and partition abstract, rebuilt from commit 1404206 and checked against their sums (`make release-1-3-fault` plants a moved cell) |
| `make release-1-2` | release 1.2's final DEFs and partition abstract, rebuilt from commit e4c0ddc and checked against their sums (`make release-1-2-fault` plants a moved cell) |
| `make grade-power` | power and static IR drop of both levels at both grades on the workload of seed 1, from the grade configurations signoff/vtsel_line.grade.toml and signoff/vtsel_top.grade.toml; part of make signoff, after everything else |
| `make grade-report` | setup by path class and the settling time of each synchronizer into sys_clk, in func136 and func at both corners, and the margin report (specification, sections 8 and 9) |
| `make margin-compare` | setup at 7.349 ns and hold in every mode by path class, one release's layouts against another's (specification, section 9) |
| `make lef-compare` | the partition's abstract against release 1.7's: size and every pin's direction, use, layers and shapes (`make lef-compare-fault` plants a moved pin) |
| `make equivalence-release-1-4` | rtl/ with scan_mode at 0 proved equal to release 1.4's RTL at both levels (`make equivalence-release-1-4-fault` plants functional differences) |
| `make equivalence-release-1-2` | the partition netlist of release 1.2's RTL proved equal to rtl/ with scan_mode at 0, and the two RTL trees compared |
| `make capture-test`, `make capture-test-faults`, `make capture-fault-gates`, `make capture-fault-gates-fault` | scan captures with and without rst_n pulses on both final netlists against their pre-scan netlists, and the planted faults, reset network faults among them, at gates found by their connections, with netlist copies whose connection is cut, which the finder must fail (Scan Capture Test document) |
| `make scan-entry-exit-test`, `make scan-entry-exit-faults` | the tester's scan entry and exit on both final netlists with traffic before and after, and the planted wrong orders (Scan Entry and Exit Test document) |
| `make atpg-coverage`, `make atpg-crosscheck`, `make atpg-fault` | stuck-at coverage of both final netlists, sampled verdicts against the simulator, and a planted redundant fault (Stuck-At Test Coverage document) |
| `make eco` | a metal-only change on the layouts of make gds, with the change's settings (doc/eco.rst, section 6) |
| `make status-refresh-test`, `make status-refresh-base`, `make status-refresh-faults` | the status-refresh test on rtl/, on rtl/ without the refresh (must fail), and its planted faults |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of func, func136, shift and capture |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test`, `make line-clock-two-state` | the line-clock test at sys_clk 8.573 and 7.349 ns, four-state and two-state from zeros and ones |
| `make bench-136`, `make bench-136-faults` | the eleven testbench runs at sys_clk 7.349 ns on rtl/ and on both final netlists, and its faults (verification document, section 7) |
| `make ber-test` | the BER test of the partition's SD-V and SF-V detectors |
| `make ber-seeds` | the BER test's random run over a seed list (BER_SEEDS), with the pooled window means |
| `make ber-replica` | a replica of the BER test's error injection outside the simulator |
| `make reject-test` | the planted status parity and REJECT_COUNT test, with the writes between a member's reads, the hold-off in WTR and the upset of the active member of release 1.8 |
| `make sram-activity` | enabled and needed cycles of every SRAM port in the workload run, and the partitions' fill writes |
| `make activity-check` | each clock gate enable's and each provisioning bank MEN's share of cycles in the workload run against its limit |
| `make equivalence-line`, `make equivalence-top` | each level's synthesized netlist proved equal to its RTL |
| `make view-timers` | the top's endpoint slacks with each partition view in both timers (integration notes, section 1.6) |
| `make integration-figures` | the clock and crossing figures of the integration notes |
| `make power-tables SIGNOFF_DIR=...` | the power tables of the specification (section 7.3) from a sign-off output folder, and with `make power-compare` the tables before and after a change |
| `make own-checks` | the project's own checks of doc/signoff.rst |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout with
its Python module, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. The
stuck-at coverage builds its fault simulator with g++ and installs
python-sat in a virtual environment of the build folder. Synthesis,
placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.
