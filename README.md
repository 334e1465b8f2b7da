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

![Top layout](runs/vtsel_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.4, commit 67abf2c. Signed off at both speed grades.** In a
fresh clone of that commit with an empty build folder, make signoff rebuilt
release 1.3 from its own commit and checked its final DEFs, laid out both
levels from rtl/ with all layers, and gave SIGNOFF PASS at both levels in
func (116.64 MHz), func136 (136.08 MHz), shift and capture, with every own
check and test passing and one listed miss of the held testbench (run R013,
runs/R013_release_1_4.rst). make handoff then wrote and read back every
hand-off view of the four modes. The commits after 67abf2c hold the run's
record and documents, and one change to the build scripts: the rules that
rebuild releases 1.2 and 1.3 were merged into flow/releases.mk, after which
make release-1-3 and make release-1-2 rebuilt both from an empty folder to
their sums and both fault targets were detected. make signoff THREADS=8 was
then run again in a fresh clone of 8b0ba00, which holds that change, and
passed in 66 minutes with the same final DEFs, SIGNOFF PASS at both levels
and the record check passing against R013's figures. make ci passed from
clean clones of 67abf2c (32 minutes) and 8b0ba00 (35 minutes) with an empty
HOME at 4 threads, beside those runs.

Release 1.4 adds a speed grade of 136.08 MHz (7 x 19.44 MHz, sys_clk
7.349 ns) on the same layout of each level, in the same outline with the
same pins. The chip selects the grade by its sys_clk source alone. Release
1.3's layouts already met 7.349 ns at every endpoint, with SRAM reads the
only paths within 0.25 ns (specification, section 8). Both levels are now
laid out on the grade's constraints, the routed repair runs in every mode,
and the partition's timing views are written at 7.349 ns, so that the top
times at both grades from one set of views. The RTL is unchanged and no
clock is skewed on purpose. The held testbench runs at 7.349 ns on the RTL
and on the final netlists. Seven of its eight runs pass there, and the
workload run fails the bench's own count of timing probes (row
bench-136-workload). No check of the design fails in it.

![Top layout (R013)](runs/vtsel_top.png)

Release 1.3 is commit 1404206 (run R012), release 1.2 is commit e4c0ddc
(run R010), release 1.1 is commit 6a04872 (run R009), and release 1.0 is
commit 1b5334b (run R008). The Building section says how each is built.
tb/pending lists each open item on its own row with its reason.

The design holds fewer cells than the early estimate (about 23,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure at each grade, all
from run R013 at commit 67abf2c. Slacks are the sign-off command's, at every
corner it times, unless the row names an own check or test. Rows that do
not depend on sys_clk give one figure for both grades.

| Target | Limit | 116.64 MHz (func) | 136.08 MHz (func136) |
|---|---|---|---|
| sys_clk period, setup uncertainty | | 8.573 ns, 0.258 ns | 7.349 ns, 0.221 ns |
| Setup, slow corner, 5% OCV | >= 0 | partition +1.421 ns, top +1.314 ns | partition +0.234 ns, top +0.127 ns |
| Hold, slow and fast corners | >= 0 | partition +0.070 ns, top +0.105 ns | partition +0.070 ns, top +0.105 ns |
| Minimum period of the partition view at the top (slow) | >= 0 | passes | passes |
| Flat timing across the hierarchy (own check) | >= 0 | setup +1.338 ns, hold +0.071 ns | setup +0.151 ns, hold +0.071 ns |
| Endpoints that miss, by path class (make grade-report) | none | none | none; worst a provisioning SRAM read |
| Setup and hold, shift (scan_clk 20 ns) | >= 0 | partition +7.258 / +0.140 ns, top +5.638 / +0.049 ns | same |
| Setup and hold, capture (scan_clk 20 ns) | >= 0 | partition +6.842 / +0.064 ns, top +5.013 / +0.049 ns | same |
| Flat timing, shift and capture (own check) | >= 0 | shift +5.591 / +0.065 ns, capture +5.057 / +0.065 ns | same |
| sys_clk insertion and skew (own check, slow) | <= 5.1 ns, <= 0.8 ns | 1.768 ns, 0.374 ns (0.507 ns with derates) over 2,956 sinks | same tree |
| rx_clk insertion and skew in the partition (own check, slow) | <= 2.7 ns, <= 0.5 ns | 0.770 ns, 0.271 ns | same tree |
| scan_clk insertion and skew, shift and capture (own check, slow) | <= 5.1 ns, <= 0.8 ns | 2.530 ns, 0.527 ns over 4,436 sinks | same |
| scan_clk at each partition's rx_clk pin less its sys_clk pin, with derates | window -0.600 to +0.100 ns | slow -0.396 to +0.045 ns, fast -0.132 to +0.038 ns | same |
| Clock-path slew at every clock tree pin, every mode (own check) | <= 0.5 ns | 0.173 ns slow, 0.075 ns fast | 0.173 ns slow, 0.075 ns fast |
| Sinks clocked early or late on purpose | stated | none | none |
| Synchronizer settling into sys_clk (make grade-report, slow) | stated | 7.51 to 7.61 ns | 6.32 to 6.42 ns |
| Status read to selection at the xc pins (line-clock test) | <= 7 cycles | 6 | 6 |
| Line clock's last edge to every pair failed (line-clock test) | <= 1,500 cycles | 689 | 689 |
| Line-clock test length | < 50,000 cycles | 32,523 | 33,195 |
| Testbench runs of design.json | all pass | 8 of 8 (sign-off bench and gatesim) | 7 of 8 on rtl/ and netlists, workload a listed miss (make bench-136) |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) | 672 |
| Partition power (workload seed 1, typical) | <= 10.80 mW | 10.772 mW | goals at 116.64 MHz only |
| Top power, partitions included (seed 1) | <= 87.0 mW | 54.002 mW | goals at 116.64 MHz only |
| Top sequential plus clock power (seed 1) | <= 9.0 mW | 4.842 mW | goals at 116.64 MHz only |
| Power on the workload of seed 2, partition and top (make grade-power) | stated | 10.785 mW, 54.055 mW | 11.249 mW, 57.709 mW |
| Static IR drop per level at the grade's power (make grade-power) | <= 1.5% | partition 0.020%, top 0.034% | partition 0.021%, top 0.040% |
| Top cell area | <= 284,362 um2 | 255,838 um2 | same |
| Ports, pins, pin order and outline of release 1.3 (sign-off frozen) | unchanged | both levels pass; the partition's LEF equals release 1.3's in size and pins (make lef-compare) | same |
| rtl/ against release 1.2's RTL (make equivalence-release-1-2) | equal | equivalent, and equal file for file | same |
| Capture test on both final netlists (own test) | every flop equal to the pre-scan netlist | passes, with its planted faults caught | same |
| Disturbed status entry rewritten (status-refresh test) | <= 38,888 rx_clk cycles | passes (fails on rtl/ without the refresh) | not run at 7.349 ns |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes | same |
| Configuration budget, north edge, each way | 4.287 ns outside | 50% of 8.573 ns, sdc check passes | 58.33% of 7.349 ns, sdc check passes |
| Cross-connect budget, east edge, each way | 5.572 ns outside | 65% of 8.573 ns, sdc check passes | 75.83% of 7.349 ns, sdc check passes |
| Partition east ports, each way | 5.144 ns outside | constrained, sdc check passes | constrained, sdc check passes |
| Scan and capture ports | 50% of 20 ns each way | constrained, sdc check passes | same |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 53.92%, 1.504 (check allows 52 +- 2%) | same |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 | same |
| DRC and LVS | clean | clean at both levels | same layout |
| Mutants caught by the bench | sign-off mutants check | passes at both levels | same |
| Cells (early estimate) | about 66,000 | 4 x 2,919 + 11,290 = 22,966 placed | same |
| SRAMs | 18 | 18 | 18 |

The table below compares the releases, all from the sign-off reports of
R009, R010, R012 and R013 (power on the workload run of seed 1 at the
typical corner, at 116.64 MHz).

| Figure | Release 1.1 (R009) | Release 1.2 (R010) | Release 1.3 (R012) | Release 1.4 (R013) |
|---|---|---|---|---|
| Top power, partitions included | 53.824 mW | 54.136 mW | 54.195 mW | 54.002 mW |
| Top sequential plus clock power | 5.086 mW | 5.087 mW | 4.919 mW | 4.842 mW |
| Partition power | 10.655 mW | 10.733 mW | 10.798 mW | 10.772 mW |
| Top cell area, placed cells | 257,603 um2, 11,454 | 257,603 um2, 11,454 | 256,317 um2, 11,442 | 255,838 um2, 11,290 |
| Partition cell area, placed cells | 49,909 um2, 2,843 | 49,909 um2, 2,843 | 50,838 um2, 2,898 | 50,872 um2, 2,919 |
| Setup slack at 8.573 ns, partition and top | +1.439, +1.334 ns | +1.439, +1.334 ns | +1.422, +1.277 ns | +1.421, +1.314 ns |
| Setup slack at 7.349 ns, partition and top | not timed | not timed | +0.235, +0.090 ns (timed afterwards) | +0.234, +0.127 ns |
| Hold slack, partition and top | +0.068, +0.064 ns | +0.068, +0.064 ns | +0.036, +0.061 ns | +0.064, +0.049 ns |
| Modes timed | func, shift | func, shift | func, shift, capture | func, func136, shift, capture |

## Closed and open

Closed:

- Release 1.4: the 136.08 MHz grade (mode func136) signed off at both
  levels on the layouts that sign off at 116.64 MHz, in every mode and at
  both corners; the endpoints at 7.349 ns grouped by path class before and
  after (make grade-report, specification 8); the partition's views at the
  grade, whose minimum period had come from scan_clk's uncertainty; the
  hand-off of func136 at both levels; crossings listed in func136; the
  grade parity check (make check-grade-parity); the bench at 7.349 ns on the
  RTL and the final netlists (make bench-136) and the line-clock test at
  both periods; power and IR drop at both grades (make grade-power); the
  review K1 to K13 entered with what was done for each (design review,
  section 9). The own signoff document's results are renewed from the
  release run with every mode (doc/signoff.rst, section 9).
- [frozen] at both levels starts from release 1.3's final DEFs, which make
  release-1-3 rebuilds from commit 1404206 and checks against its sums.
- The minimum reset is stated as 68.6 ns (10 sys_clk cycles at 136.08 MHz),
  since eight cycles at 7.349 ns cover no five rx_clk periods.
- Release 1.3: the capture mode at both levels, the scan legs of the top's
  clock muxes, the clock-path slew limit of 0.5 ns in every mode and the
  gate-level capture test (runs/R012_release_1_3.rst).
- Release 1.2: the status refresh, now in rtl/, with its test and faults
  (doc/status_refresh_test.rst).
- Specification, interface, review tables (R1 to R12, S1 to S5, V1 to V9, the
  implementation faults I1 to I5, the findings F1 to F4, G1 to G18, H1 to
  H14 and K1 to K13) and reference model.
- Power recovery of release 1.1 (clock gates at both levels, SRAM enables cut
  to the cycles whose data is used), held by make sram-activity and make
  activity-check.
- Spare-cell groups at both levels, placed after global placement and checked
  at the end of each layout; the metal-only stage kept in tools/metal_eco.mk
  for a next change.
- Line-clock, four-state reset, BER, planted-rejection, SRAM activity and
  status-refresh tests pass; scan shift simulation flushes all 40 chains.

Open:

- The held testbench's workload run fails its own count of timing probes
  with sys_clk at 7.349 ns, on rtl/ and on the final netlists: after two
  chip resets the four ports release within one sys_clk cycle, and the
  release probe finds no port to read. Its other seven runs pass, and no
  check of the design fails (verification document, section 7). make
  bench-136 reports it as a listed miss and fails on any other error in that
  run. Power is therefore compared between the grades on the workload of
  seed 2 (row bench-136-workload; R013).
- The reset network is not tested by capture: scan_mode holds every reset
  synchronizer's clear and output inactive, so stuck-inactive faults on the
  asynchronous reset pins, the line-loss reset and the SRAM enables' reset
  input are not covered. A change needs the RTL (design review, H9; row
  reset-test).
- The tester's scan entry and exit are not simulated: the capture test holds
  scan_mode and rst_n static (row scan-entry-exit).
- No ATPG tool is installed, so there is no pattern set, rule check or
  stuck-at coverage figure (row atpg-coverage).
- SRAM read data hold the last functional read in shift and capture, and
  patterns must mask the flops that capture them (R012, make
  capture-test-faults).
- The top's capture timing view reads the setup of its inputs up to 99 ps
  below its netlist at the slow corner (pessimistic); the hand-off check
  bounds only the optimistic side (R012 hand-off).
- The partition's hand-off shift and capture views carry the scan clock's
  minimum period (7.486 ns) on the sys_clk pin, so a chip flow that times
  func136 must read the func136 views (integration notes, section 10.4).
- No MTBF is given for the synchronizers, and the SRAM models give no
  read-write collision window (design review, K11 and K12).
- The sign-off command's port slacks read the reference pin's late clock
  arrival, up to 72.5 ps (func setup) and 154.7 ps (shift hold) more
  optimistic than the hand-off load check (R009; not measured again).
- make line-clock-two-state fails with seed 1 at its second stop, a fault of
  the two-state simulation's reset, not of the design (line-clock test
  document, section 5); not part of make ci or make signoff.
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
- Surviving mutants stand in doc/verification.rst with their reasons (the
  sign-off mutants check passes at both levels in R013).

## Building

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at both
levels, the flow of the partition through global placement with its
constraint, macro and supply checks, the equivalence of both levels'
synthesized netlists with their RTL, the early sign-off of both levels, the
floorplan check, the line-clock, four-state reset, BER and planted-rejection
tests, the clock gate activity check, the SRAM activity test and the
status-refresh test on rtl/ and on rtl/ without the refresh, where it must
fail, and the eight testbench runs on rtl/ at sys_clk 7.349 ns, with the
workload run as the listed miss of make bench-136.

Every test and the sign-off read rtl/, which holds the status refresh of
release 1.2 (make equivalence-release-1-2 proves the partition netlist of
release 1.2's RTL equal to it). make signoff first rebuilds release 1.3 from
its commit, since the [frozen] tables of both levels start from its final DEFs
and keep their ports, pins, pin order and outline, then lays out both levels
with make gds. make lef-compare checks the partition's abstract against
release 1.3's. make signoff THREADS=8 from an empty build folder took 63
minutes in R013, with make ci beside it.

Each release is built from its own commit, as the table below gives. In a
fresh clone of the commit with an empty build folder, make signoff THREADS=8
builds and signs off that release again, as its run did. make release-1-3
and make release-1-2 rebuild a release's final DEFs and partition abstract in
this tree: each exports the commit to build/release_1_3/src or
build/release_1_2/src, runs that commit's own make there at 8 threads, and
keeps the files, checked against eco/release_1_3.sha256 or
eco/release_1_2.sha256. A layout repeats exactly only at the thread count
that made it.

| Release | Commit | Run | Build |
|---|---|---|---|
| 1.4 | 67abf2c | R013 | `make signoff THREADS=8` in a clone of 67abf2c, or `make gds THREADS=8` for the layouts alone |
| 1.3 | 1404206 | R012 | `make release-1-3` (make gds of the commit), or `make signoff THREADS=8` in a clone of 1404206 |
| 1.2 | e4c0ddc | R010 | `make release-1-2` (make gds and make eco of the commit), or `make signoff THREADS=8` in a clone of e4c0ddc |
| 1.1 | 6a04872 | R009 | `make signoff THREADS=8` in a clone of 6a04872 |
| 1.0 | 1b5334b | R008 | `make signoff THREADS=8` in a clone of 1b5334b |

Release 1.4 lays out both levels again from the same RTL on the constraints of the faster grade. Release 1.3 is an all-layer revision of both levels from rtl/. Release 1.2
changed the release 1.1 layouts in metal only. The metal-only stage stays in
tools/metal_eco.mk for a next change, outside make ci and make signoff
(doc/eco.rst, section 6).

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS from rtl/, with the partition's abstract and timing views |
| `make signoff` | release 1.3's layouts from its commit, both levels from a clean build to GDS, the sign-off command at each level, the project's own checks and tests, the capture test, the abstract against release 1.3's, rtl/ against release 1.2's, the bench at 7.349 ns and power at both grades |
| `make release-1-3` | release 1.3's final DEFs and partition abstract, rebuilt from commit 1404206 and checked against their sums (`make release-1-3-fault` plants a moved cell) |
| `make grade-power` | power and static IR drop of both levels at both grades on the workload of seed 2, from the grade configurations signoff/vtsel_line.grade.toml and signoff/vtsel_top.grade.toml; part of make signoff, after everything else |
| `make grade-report` | setup by path class and the settling time of each synchronizer into sys_clk, in func136 and func at both corners (specification, section 8) |
| `make release-1-2` | release 1.2's final DEFs and partition abstract, rebuilt from commit e4c0ddc and checked against their sums (`make release-1-2-fault` plants a moved cell) |
| `make lef-compare` | the partition's abstract against release 1.3's: size and every pin's direction, use, layers and shapes (`make lef-compare-fault` plants a moved pin) |
| `make equivalence-release-1-2` | the partition netlist of release 1.2's RTL proved equal to rtl/, and the two RTL trees compared |
| `make eco` | a metal-only change on the layouts of make gds, with the change's settings (doc/eco.rst, section 6) |
| `make status-refresh-test`, `make status-refresh-base`, `make status-refresh-faults` | the status-refresh test on rtl/, on rtl/ without the refresh (must fail), and its planted faults |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of func, func136, shift and capture |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test` | the line-clock test at sys_clk 8.573 and 7.349 ns |
| `make bench-136`, `make bench-136-faults` | the eight testbench runs at sys_clk 7.349 ns on rtl/ and on both final netlists, and its faults (verification document, section 7) |
| `make ber-test` | the BER test of the partition's SD-V and SF-V detectors |
| `make ber-seeds` | the BER test's random run over a seed list (BER_SEEDS), with the pooled window means |
| `make ber-replica` | a replica of the BER test's error injection outside the simulator |
| `make reject-test` | the planted status parity and REJECT_COUNT test |
| `make capture-test`, `make capture-test-faults` | one scan capture a pattern on both final netlists against their pre-scan netlists, and its planted faults (Scan Capture Test document) |
| `make sram-activity` | enabled and needed cycles of every SRAM port in the workload run, and the partitions' fill writes |
| `make activity-check` | each clock gate enable's share of cycles in the workload run against its limit |
| `make equivalence-line`, `make equivalence-top` | each level's synthesized netlist proved equal to its RTL |
| `make view-timers` | the top's endpoint slacks with each partition view in both timers (integration notes, section 1.6) |
| `make integration-figures` | the clock and crossing figures of the integration notes |
| `make power-tables SIGNOFF_DIR=...` | the power tables of the specification (section 7.3) from a sign-off output folder, and with `make power-compare` the tables before and after a change |
| `make own-checks` | the project's own checks of doc/signoff.rst |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout with its
Python module, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. Synthesis,
placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.
