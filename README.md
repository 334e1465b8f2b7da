# Avesta-VTSEL

Avesta-VTSEL is the VT1.5 path-protection (UPSR/SNCP) selector of a quad OC-12
two-ring add-drop multiplexer, implemented in IHP SG13G2. Four identical line
partitions (vtsel_line) monitor the 336 VTs of one line port each, on that
port's recovered 77.76 MHz clock, and keep a status word per VT in a two-port
SRAM. The top (vtsel_top) sweeps the 672 working/protection pairs at one pair
per sys_clk cycle, at 116.64 or 136.08 MHz, applies SNCP request priority and posts every
change of selected line to the cross-connect port. Configuration packets
provision pairs, carry operator commands and drain a switch event log. The
design holds 18 SRAMs.

![Top layout (R014)](runs/vtsel_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.5, commit 2fb83e6. Signed off at both speed grades, with the stuck-at
coverage target open.** In a fresh clone of that commit with an empty build
folder, make signoff rebuilt release 1.4 from its own commit and checked its
final DEFs, laid out both levels from rtl/ with all layers, and gave SIGNOFF
PASS at both levels in func (116.64 MHz), func136 (136.08 MHz), shift and
capture, with every own check and test passing (run R014,
runs/R014_release_1_5.rst). make handoff then wrote and read back every
hand-off view of the four modes. The clone stood where no lock folder lies
beside it, so the sign-off command's lock check had nothing to compare there
(N/A); signoff lock passes in the working tree and in make ci. The commits
after 2fb83e6 hold the run's record and documents, the floorplan check's
acceptance of a delay cell at the scan enable root, two own-test additions
for mutants that had survived, and a parser fix of the own tables; the
changed checks were run again on R014's layouts and passed, and make ci
passed from a clean clone of 5d3d607 with an empty HOME in 25 minutes.

Release 1.5 puts the reset network under test control. In scan mode every
asynchronous reset of both levels follows the rst_n pin: each reset
synchronizer's output and its own clear, the line-loss reset of each
partition and the reset input of each SRAM enable gate. In shift the tester
holds rst_n high, and in capture a pattern may assert and release it, timed
as recovery and removal on scan_clk. One register a clock domain observes
the SRAM enable gates in scan mode. With scan_mode at 0 the logic is that of
release 1.4, proved at both levels (make equivalence-release-1-4). No port
was added or moved, and both levels keep release 1.4's outline and pins.

The capture test now asserts and releases rst_n in the capture cycle and
catches planted stuck-inactive faults on every synchronizer output and clear
and on the line-loss reset at both levels. A gate-level test runs the
tester's scan entry and exit from end to end on both final netlists, with
functional traffic before and after. Stuck-at test coverage is measured on
both final netlists by an own fault simulator with a SAT top-up: 86.96%
for the partition and 91.33% for the top, below the 95% target, because
the SRAM inputs are not observed in scan mode (row atpg-coverage). The held
testbench's workload run was mended at its cause, so all eight runs pass at
both grades on rtl/ and on the final netlists, and the two-state line-clock
run passes and joins make ci.

Release 1.4 is commit 67abf2c (run R013), release 1.3 is commit 1404206 (run
R012), release 1.2 is commit e4c0ddc (run R010), release 1.1 is commit
6a04872 (run R009), and release 1.0 is commit 1b5334b (run R008). The
Building section says how each is built. tb/pending lists each open item on
its own row with its reason.

The design holds fewer cells than the early estimate (about 23,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure at each grade, all
from run R014 at commit 2fb83e6 unless a row names another run. Slacks are the
sign-off command's, at every corner it times, unless the row names an own
check or test. Rows that do not depend on sys_clk give one figure for both
grades.

| Target | Limit | 116.64 MHz (func) | 136.08 MHz (func136) |
|---|---|---|---|
| sys_clk period, setup uncertainty | | 8.573 ns, 0.258 ns | 7.349 ns, 0.221 ns |
| Setup, slow corner, 5% OCV | >= 0 | partition +1.418 ns, top +1.345 ns | partition +0.231 ns, top +0.158 ns |
| Hold, slow and fast corners | >= 0 | partition +0.074 ns, top +0.048 ns | partition +0.074 ns, top +0.048 ns |
| Minimum period of the partition view at the top (slow) | >= 0 | passes | passes |
| Flat timing across the hierarchy (own check) | >= 0 | setup +1.347 ns, hold +0.067 ns | setup +0.160 ns, hold +0.067 ns |
| Endpoints that miss, by path class (make grade-report, release 1.5 layouts) | none | none | none; worst a provisioning SRAM read (+0.160 ns) |
| Setup and hold, shift (scan_clk 20 ns) | >= 0 | partition +7.460 / +0.131 ns, top +5.274 / +0.109 ns | same |
| Setup and hold, capture (scan_clk 20 ns), rst_n's recovery and removal included | >= 0 | partition +5.403 / +0.097 ns, top +3.948 / +0.109 ns | same |
| Flat timing, shift and capture (own check) | >= 0 | shift +5.271 / +0.126 ns, capture +3.913 / +0.126 ns (worst setup a recovery check of rst_n) | same |
| sys_clk insertion and skew (own check, slow) | <= 5.1 ns, <= 0.8 ns | 1.844 ns, 0.390 ns (0.528 ns with derates) over 2,961 sinks | same tree |
| rx_clk insertion and skew in the partition (own check, slow) | <= 2.7 ns, <= 0.5 ns | 0.810 ns, 0.284 ns | same tree |
| scan_clk insertion and skew, shift and capture (own check, slow) | <= 5.1 ns, <= 0.8 ns | 2.570 ns, 0.525 ns over 4,445 sinks | same |
| scan_clk at each partition's rx_clk pin less its sys_clk pin, with derates | window -0.600 to +0.100 ns | slow -0.385 to -0.007 ns, fast -0.142 to +0.030 ns | same |
| Clock-path slew at every clock tree pin, every mode (own check) | <= 0.5 ns | 0.190 ns slow, 0.077 ns fast | 0.190 ns slow, 0.077 ns fast |
| Sinks clocked early or late on purpose | stated | none | none |
| Synchronizer settling into sys_clk (make grade-report, slow, release 1.5 layouts) | stated | 7.56 to 7.62 ns | 6.37 to 6.43 ns |
| Status read to selection at the xc pins (line-clock test) | <= 7 cycles | 6 | 6 |
| Line clock's last edge to every pair failed (line-clock test) | <= 1,500 cycles | 689 | 689 |
| Line-clock test length | < 50,000 cycles | 32,529 | 33,201 |
| Testbench runs of design.json | all pass | 8 of 8 (sign-off bench and gatesim) | 8 of 8 on rtl/ and on both final netlists, 16 runs (make bench-136) |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) | 672 |
| Partition power (workload seed 1, typical) | <= 10.80 mW | 10.748 mW | 11.207 mW (make grade-power; goals at 116.64 MHz only) |
| Top power, partitions included (seed 1) | <= 87.0 mW | 53.976 mW | 57.614 mW (make grade-power; goals at 116.64 MHz only) |
| Top sequential plus clock power (seed 1) | <= 9.0 mW | 4.906 mW | goals at 116.64 MHz only |
| Static IR drop per level at the grade's power (make grade-power) | <= 1.5% | partition 0.022%, top 0.027% | partition 0.025%, top 0.032% |
| Top cell area | <= 284,362 um2 | 255,404 um2 | same |
| Ports, pins, pin order and outline of release 1.4 (sign-off frozen) | unchanged | both levels pass; the partition's LEF equals release 1.4's in size and pins (make lef-compare) | same |
| rtl/ with scan_mode at 0 against release 1.4's RTL (make equivalence-release-1-4) | equal | equivalent at both levels, the top with boxes and flat, and the planted faults detected | same |
| rtl/ against release 1.2's RTL with scan_mode at 0 (make equivalence-release-1-2) | equal | equivalent | same |
| Recovery and removal at every reset pin, every mode, both corners | >= 0 | met (sign-off slack; capture recovery +3.913 ns and removal +0.126 ns flat) | same |
| Capture test on both final netlists, with rst_n patterns (own test) | every flop equal to the pre-scan netlist | passes at both levels with 1,792 patterns at the partition and 224 at the top, 768 and 96 of them with rst_n low in one of three ways; every planted fault caught, the reset network faults among them, and the SRAM enable gates' reset inputs as listed misses (make capture-test-faults) | same |
| Tester's scan entry and exit on both final netlists (own test) | passes, every required order shown to matter | passes: 4,415 flops chained, 35,320 bits compared, 0 failures; every required wrong order fails it (make scan-entry-exit-faults) | passes at 7.349 ns (run of the test's own document) |
| Stuck-at test coverage, final scanned netlists (own fault simulator) | >= 95% | partition 86.96%, top 91.33% (row atpg-coverage, a listed miss in make signoff) | same |
| Disturbed status entry rewritten (status-refresh test) | <= 38,888 rx_clk cycles | passes (fails on rtl/ without the refresh) | not run at 7.349 ns |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes | same |
| Configuration budget, north edge, each way | 4.287 ns outside | 50% of 8.573 ns, sdc check passes | 58.33% of 7.349 ns, sdc check passes |
| Cross-connect budget, east edge, each way | 5.572 ns outside | 65% of 8.573 ns, sdc check passes | 75.83% of 7.349 ns, sdc check passes |
| Partition east ports, each way | 5.144 ns outside | constrained, sdc check passes | constrained, sdc check passes |
| Scan and capture ports, rst_n in capture | 50% of 20 ns each way | constrained, sdc check passes | same |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 53.92%, 1.504 (check allows 52 +- 2%) | same |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 | same |
| DRC and LVS | clean | clean at both levels | same layout |
| Mutants caught by the bench | sign-off mutants check | partition 28 of 30 and 17 of 20, top 27 of 30 and 16 of 20 | same |
| Cells (early estimate) | about 66,000 | 4 x 2,909 + 11,328 = 22,964 placed | same |
| SRAMs | 18 | 18 | 18 |

The table below compares the releases, all from the sign-off reports of
R009, R010, R012, R013 and R014 (power on the workload run of seed 1 at the
typical corner, at 116.64 MHz).

| Figure | Release 1.1 (R009) | Release 1.2 (R010) | Release 1.3 (R012) | Release 1.4 (R013) | Release 1.5 (R014) |
|---|---|---|---|---|---|
| Top power, partitions included | 53.824 mW | 54.136 mW | 54.195 mW | 54.002 mW | 53.976 mW |
| Top sequential plus clock power | 5.086 mW | 5.087 mW | 4.919 mW | 4.842 mW | 4.906 mW |
| Partition power | 10.655 mW | 10.733 mW | 10.798 mW | 10.772 mW | 10.748 mW |
| Top cell area, placed cells | 257,603 um2, 11,454 | 257,603 um2, 11,454 | 256,317 um2, 11,442 | 255,838 um2, 11,290 | 255,404 um2, 11,328 |
| Partition cell area, placed cells | 49,909 um2, 2,843 | 49,909 um2, 2,843 | 50,838 um2, 2,898 | 50,872 um2, 2,919 | 50,883 um2, 2,909 |
| Setup slack at 8.573 ns, partition and top | +1.439, +1.334 ns | +1.439, +1.334 ns | +1.422, +1.277 ns | +1.421, +1.314 ns | +1.418, +1.345 ns |
| Setup slack at 7.349 ns, partition and top | not timed | not timed | +0.235, +0.090 ns (timed afterwards) | +0.234, +0.127 ns | +0.231, +0.158 ns |
| Hold slack, partition and top | +0.068, +0.064 ns | +0.068, +0.064 ns | +0.036, +0.061 ns | +0.064, +0.049 ns | +0.074, +0.048 ns |
| Modes timed | func, shift | func, shift | func, shift, capture | func, func136, shift, capture | func, func136, shift, capture, with rst_n timed in capture |

Release 1.5's margins against release 1.4's by path class, setup at 7.349 ns
and hold in every mode at both corners, are given in the specification
(section 9). No class misses. The reset pins' recovery (new in capture) and
the event log lost the most setup at the slow corner, 0.672 and 0.638 ns,
and keep +1.594 and +0.834 ns. The workload's length changed with the mended
bench (425,461 cycles against 423,816), so the power figures of R013 and R014
come from runs of slightly different length.

## Closed and open

Closed:

- Release 1.5: every asynchronous reset under rst_n in scan mode at both
  levels, the SRAM enable observation registers, rst_n held in shift and
  timed as recovery and removal on scan_clk in capture, the partition views
  with rst_n's reset arcs and check-view-modes comparing the capture views;
  the proof of rtl/ with scan_mode at 0 against release 1.4's RTL; the
  capture test's reset patterns and reset network faults; the tester's scan
  entry and exit simulated with every required order shown to matter and
  the integration notes corrected where an order was not (Scan Entry and Exit
  Test, section 5); stuck-at coverage measured, with its cross-check against
  the simulator and a planted redundant fault; the held bench's workload run
  and the two-state line-clock run mended at their causes; power at both
  grades on the seed 1 workload; margins by path class against release 1.4
  (specification, section 9); the review L1 to L9 entered (design review,
  section 10).
- [frozen] at both levels starts from release 1.4's final DEFs, which make
  release-1-4 rebuilds from commit 67abf2c and checks against its sums; the
  partition's pins are fixed from them (flow/vtsel_line/pins.txt).
- Release 1.4: the 136.08 MHz grade (mode func136) at both levels
  (runs/R013_release_1_4.rst).
- Release 1.3: the capture mode at both levels, the scan legs of the top's
  clock muxes, the clock-path slew limit of 0.5 ns in every mode and the
  gate-level capture test (runs/R012_release_1_3.rst).
- Release 1.2: the status refresh, now in rtl/, with its test and faults
  (doc/status_refresh_test.rst).
- Specification, interface, review tables (R1 to R12, S1 to S5, V1 to V9, the
  implementation faults I1 to I5, the findings F1 to F4, G1 to G18, H1 to
  H14, K1 to K13 and L1 to L9) and reference model.
- Power recovery of release 1.1 (clock gates at both levels, SRAM enables cut
  to the cycles whose data is used), held by make sram-activity and make
  activity-check.
- Spare-cell groups at both levels, placed after global placement and checked
  at the end of each layout; the metal-only stage kept in tools/metal_eco.mk
  for a next change.
- Line-clock (four-state and two-state), four-state reset, BER,
  planted-rejection, SRAM activity and status-refresh tests pass; scan shift
  simulation flushes all 40 chains.

Open:

- Stuck-at test coverage is 86.96% for the partition and 91.33% for
  the top, below the 95% target, after three attempts of different kinds (the
  open ATPG, which gave no result at this size; random and SAT patterns,
  which leave no testable fault undetected; the release 1.5 test logic,
  which raised the figures from 83.32% and 87.06%). The SRAM inputs are not
  observed in scan mode (1,640 and 9,562 faults). A parity register over
  them would give about 97% and 98%, but does not fit the partition's frozen
  outline at its utilization target (row atpg-coverage; Stuck-At Test
  Coverage, section 3).
- The reset input of each partition SRAM enable gate is redundant in scan
  mode, and at the top one reset term shared by both provisioning banks is
  masked by the observation parity, so the capture test cannot catch a
  stuck-inactive fault there (row reset-test; Scan Capture Test, section
  4.1).
- A line-clock stop of one or two rx_clk periods stays below the loss
  timeout, so a disturbed status entry reads wrong until the refresh
  rewrites it, within one VT multiframe, where the requirements ask for
  LOP-V until reacquisition (row short-stop-status; design review, L2). It
  predates release 1.5.
- SRAM read data hold the last functional read in shift and capture, and
  patterns must mask the flops that capture them (R012, make
  capture-test-faults).
- The scan entry and exit test runs without delays and with one set of clock
  stop levels, so the effect of the muxes' short pulses is shown at the mux
  outputs only (Scan Entry and Exit Test, section 6).
- The top's capture timing view reads the setup of its inputs up to 99 ps
  below its netlist at the slow corner (pessimistic); the hand-off check
  bounds only the optimistic side (R012 hand-off).
- The partition's merged timing view holds rst_n arcs up to 647 ps more
  pessimistic than its capture view, since with scan_mode free rst_n also
  reaches the SRAM enables, and the model writer leaves out exceptions with
  -to (timing constraints document, section 9).
- The partition's hand-off shift and capture views carry the scan clock's
  minimum period (7.486 ns) on the sys_clk pin, so a chip flow that times
  func136 must read the func136 views (integration notes, section 10.4).
- No MTBF is given for the synchronizers, and the SRAM models give no
  read-write collision window (design review, K11 and K12).
- The sign-off command's port slacks read the reference pin's late clock
  arrival, up to 72.5 ps (func setup) and 154.7 ps (shift hold) more
  optimistic than the hand-off load check (R009; not measured again).
- The status refresh bounds only the status entry (design review, G2 and
  G3), and the status-refresh test runs at 8.573 ns only.
- The overhead context is still read at payload bytes outside NORM
  (specification, section 2.2).
- Detection times were not checked against GR-253 or G.806; only SF 1E-3 and
  SD 1E-5 were run at their full window length (make ber-test).
- The sign-off command's utilisation_pct reads 77.3% for the partition,
  taking the rows' area as the core, where the own check reads the core
  outline; no check judges the figure, so it has no pending row.
- IR drop and power are estimates (fed at every strap, partitions by their
  views, no glitch power).
- Surviving mutants stand in doc/verification.rst with the test that
  catches each or its reason (section 6.6 for release 1.5; row
  mutant-survivors).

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
on rtl/ without the refresh, where it must fail, and the eight testbench
runs on rtl/ at sys_clk 7.349 ns.

Every test and the sign-off read rtl/. make signoff first rebuilds release
1.4 from its commit, since the [frozen] tables of both levels start from its
final DEFs and keep their ports, pins, pin order and outline, then lays out
both levels with make gds, runs the sign-off command at each level and the
own checks and tests, among them the capture test and its reset faults, the
scan entry and exit test, the stuck-at coverage (a listed miss while its row
stands) and the proofs against releases 1.2 and 1.4. make signoff THREADS=8
from an empty build folder took 95 minutes in R014, with make ci
beside it.

Each release is built from its own commit, as the table below gives. In a
fresh clone of the commit with an empty build folder, make signoff THREADS=8
builds and signs off that release again, as its run did. make release-1-4,
make release-1-3 and make release-1-2 rebuild a release's final DEFs and
partition abstract in this tree: each exports the commit to
build/release_1_N/src, runs that commit's own make there at 8 threads, and
keeps the files, checked against eco/release_1_N.sha256. A layout repeats
exactly only at the thread count that made it.

| Release | Commit | Run | Build |
|---|---|---|---|
| 1.5 | 2fb83e6 | R014 | `make signoff THREADS=8` in a clone of 2fb83e6, or `make gds THREADS=8` for the layouts alone |
| 1.4 | 67abf2c | R013 | `make release-1-4` (make gds of the commit), or `make signoff THREADS=8` in a clone of 67abf2c |
| 1.3 | 1404206 | R012 | `make release-1-3` (make gds of the commit), or `make signoff THREADS=8` in a clone of 1404206 |
| 1.2 | e4c0ddc | R010 | `make release-1-2` (make gds and make eco of the commit), or `make signoff THREADS=8` in a clone of e4c0ddc |
| 1.1 | 6a04872 | R009 | `make signoff THREADS=8` in a clone of 6a04872 |
| 1.0 | 1b5334b | R008 | `make signoff THREADS=8` in a clone of 1b5334b |

Release 1.5 changes the test logic and lays out both levels again in all
layers. Release 1.4 laid out both levels again from the same RTL on the
constraints of the faster grade. Release 1.3 is an all-layer revision of
both levels from rtl/. Release 1.2 changed the release 1.1 layouts in metal
only. The metal-only stage stays in tools/metal_eco.mk for a next change,
outside make ci and make signoff (doc/eco.rst, section 6).

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS from rtl/, with the partition's abstract and timing views |
| `make signoff` | release 1.4's layouts from its commit, both levels from a clean build to GDS, the sign-off command at each level, the project's own checks and tests, the capture test, the scan entry and exit test, the stuck-at coverage, the abstract against release 1.4's, rtl/ against releases 1.2 and 1.4, the bench at 7.349 ns and power at both grades |
| `make release-1-4` | release 1.4's final DEFs and partition abstract, rebuilt from commit 67abf2c and checked against their sums (`make release-1-4-fault` plants a moved cell); `make line-pin-list` writes the partition's pins from them |
| `make release-1-3` | release 1.3's final DEFs and partition abstract, rebuilt from commit 1404206 and checked against their sums (`make release-1-3-fault` plants a moved cell) |
| `make release-1-2` | release 1.2's final DEFs and partition abstract, rebuilt from commit e4c0ddc and checked against their sums (`make release-1-2-fault` plants a moved cell) |
| `make grade-power` | power and static IR drop of both levels at both grades on the workload of seed 1, from the grade configurations signoff/vtsel_line.grade.toml and signoff/vtsel_top.grade.toml; part of make signoff, after everything else |
| `make grade-report` | setup by path class and the settling time of each synchronizer into sys_clk, in func136 and func at both corners, and the margin report (specification, sections 8 and 9) |
| `make margin-compare` | setup at 7.349 ns and hold in every mode by path class, one release's layouts against another's (specification, section 9) |
| `make lef-compare` | the partition's abstract against release 1.4's: size and every pin's direction, use, layers and shapes (`make lef-compare-fault` plants a moved pin) |
| `make equivalence-release-1-4` | rtl/ with scan_mode at 0 proved equal to release 1.4's RTL at both levels (`make equivalence-release-1-4-fault` plants functional differences) |
| `make equivalence-release-1-2` | the partition netlist of release 1.2's RTL proved equal to rtl/ with scan_mode at 0, and the two RTL trees compared |
| `make capture-test`, `make capture-test-faults` | scan captures with and without rst_n pulses on both final netlists against their pre-scan netlists, and the planted faults, reset network faults among them (Scan Capture Test document) |
| `make scan-entry-exit-test`, `make scan-entry-exit-faults` | the tester's scan entry and exit on both final netlists with traffic before and after, and the planted wrong orders (Scan Entry and Exit Test document) |
| `make atpg-coverage`, `make atpg-crosscheck`, `make atpg-fault` | stuck-at coverage of both final netlists, sampled verdicts against the simulator, and a planted redundant fault (Stuck-At Test Coverage document) |
| `make eco` | a metal-only change on the layouts of make gds, with the change's settings (doc/eco.rst, section 6) |
| `make status-refresh-test`, `make status-refresh-base`, `make status-refresh-faults` | the status-refresh test on rtl/, on rtl/ without the refresh (must fail), and its planted faults |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of func, func136, shift and capture |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test`, `make line-clock-two-state` | the line-clock test at sys_clk 8.573 and 7.349 ns, four-state and two-state from zeros and ones |
| `make bench-136`, `make bench-136-faults` | the eight testbench runs at sys_clk 7.349 ns on rtl/ and on both final netlists, and its faults (verification document, section 7) |
| `make ber-test` | the BER test of the partition's SD-V and SF-V detectors |
| `make ber-seeds` | the BER test's random run over a seed list (BER_SEEDS), with the pooled window means |
| `make ber-replica` | a replica of the BER test's error injection outside the simulator |
| `make reject-test` | the planted status parity and REJECT_COUNT test |
| `make sram-activity` | enabled and needed cycles of every SRAM port in the workload run, and the partitions' fill writes |
| `make activity-check` | each clock gate enable's and each provisioning bank MEN's share of cycles in the workload run against its limit |
| `make equivalence-line`, `make equivalence-top` | each level's synthesized netlist proved equal to its RTL |
| `make view-timers` | the top's endpoint slacks with each partition view in both timers (integration notes, section 1.6) |
| `make integration-figures` | the clock and crossing figures of the integration notes |
| `make power-tables SIGNOFF_DIR=...` | the power tables of the specification (section 7.3) from a sign-off output folder, and with `make power-compare` the tables before and after a change |
| `make own-checks` | the project's own checks of doc/signoff.rst |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout with its
Python module, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. The stuck-at coverage builds its fault simulator with g++ and
installs python-sat in a virtual environment of the build folder. Synthesis,
placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.
