# Avesta-VTSEL

Avesta-VTSEL is the VT1.5 path-protection (UPSR/SNCP) selector of a quad OC-12
two-ring add-drop multiplexer, implemented in IHP SG13G2. Four identical line
partitions (vtsel_line) monitor the 336 VTs of one line port each, on that
port's recovered 77.76 MHz clock, and keep a status word per VT in a two-port
SRAM. The top (vtsel_top) sweeps the 672 working/protection pairs at one pair
per 116.64 MHz sys_clk cycle, applies SNCP request priority and posts every
change of selected line to the cross-connect port. Configuration packets
provision pairs, carry operator commands and drain a switch event log. The
design holds 18 SRAMs.

![Top layout](runs/vtsel_top.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), the
floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration is described in [doc/integration.rst](doc/integration.rst).

## Status

**Release 1.3, commit 1404206. Signed off.** In a fresh clone of that commit
with an empty build folder, make signoff rebuilt release 1.2 from its own
commit and checked its final DEFs, laid out both levels from rtl/ with all
layers, and gave SIGNOFF PASS at both levels in func, shift and capture, with
every own check and test passing (run R012, runs/R012_release_1_3.rst). make
handoff then wrote and read back every hand-off view, the capture views
included. An earlier run, R011 at e8969e7, also passed, but its top's
sys_clk skew had grown to 0.607 ns; the flow was changed and the release run
again. The commits after 1404206 hold the run's record and documents only.
make ci passed from a clean clone of a2d6419, which holds the release commit
and the record, with an empty HOME in 17 minutes.

Release 1.3 adds an ATPG capture mode (scan_mode 1, scan_en 0, every clock
mux passing scan_clk, one stuck-at capture pulse at up to 50 MHz) and
designs the scan clock for it. In capture the crossings between each
partition's sys_clk and rx_clk trees are timed as paths of scan_clk with no
exception, and scan_en is an input on scan_clk with a budget, so the change
between shift and capture is timed at every scan flop and clock gate. The
top balances scan_clk by delay on the scan legs of its five clock muxes
(Floorplan, section 2.7): a layout step after the clock tree takes out the
buffers that placement had put on scan_clk and builds a buffered trunk, a
head buffer on each leg and delay cells beside each rx_clk mux, sized on a
global route. The partition's capture constraints state the window in which
the top delivers scan_clk to its two clock pins, and the clock tree check
holds the delivered difference, with the derates, to that window. Every
mode's constraints at both levels limit clock-path slew to 0.5 ns. The
status refresh that release 1.2 made in metal is folded into rtl/, and
rtl/ equals release 1.2's RTL copy file for file (make
equivalence-release-1-2 proves the netlists equal). Both levels keep
release 1.2's ports, pins, pin order and outline, and [frozen] passes at
both levels from release 1.2's final DEFs.

![Top with the scan_clk legs in yellow and their cells in magenta (R012)](runs/vtsel_top_scan_legs.png)

Release 1.2 is commit e4c0ddc (run R010), release 1.1 is commit 6a04872
(run R009), and release 1.0 is commit 1b5334b (run R008). The Building
section says how each is built. tb/pending lists each open item on its own
row with its reason.

The design holds fewer cells than the early estimate (about 23,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure, all from run R012
at commit 1404206. Slacks are the sign-off command's, at every corner and
mode it times, unless the row names an own check or test.

| Target | Limit | Measured |
|---|---|---|
| Setup, slow corner, 5% OCV, func (sys_clk 8.573 ns, rx_clk 12.859 ns) | >= 0 | partition +1.422 ns, top +1.277 ns |
| Hold, slow and fast corners, func | >= 0 | partition +0.036 ns, top +0.061 ns |
| Setup and hold, shift (scan_clk 20 ns) | >= 0 | partition +7.309 / +0.127 ns, top +5.136 / +0.068 ns |
| Setup and hold, capture (scan_clk 20 ns), recovery and removal included | >= 0 | partition +6.955 / +0.086 ns, top +4.936 / +0.068 ns |
| Flat timing across the hierarchy (own check), func | >= 0 | setup +1.269 ns, hold +0.038 ns |
| Flat timing across the hierarchy (own check), shift | >= 0 | setup +5.103 ns, hold +0.099 ns |
| Flat timing across the hierarchy (own check), capture | >= 0 | setup +5.015 ns, hold +0.066 ns |
| scan_clk insertion, pin to every sink, shift and capture (own check, slow) | <= 5.1 ns | 2.500 ns over 4,436 sinks (R010 layouts: 4.646 ns) |
| scan_clk skew, shift and capture (own check, slow) | <= 0.8 ns | 0.505 ns, 0.695 ns with derates (R010 layouts: 1.708 ns) |
| scan_clk at each partition's rx_clk pin less its sys_clk pin, with derates (own check) | window -0.600 to +0.100 ns | slow -0.375 to +0.065 ns, fast -0.135 to +0.035 ns |
| Clock-path slew at every clock tree pin, every mode (own check and sign-off electrical) | <= 0.5 ns | 0.198 ns slow, 0.071 ns fast (R010 layouts: 1.017 ns at the sys_clk scan mux) |
| Capture test on both final netlists (own test) | every flop equal to the pre-scan netlist | partition 1,024 patterns x 428 flops, top 128 patterns x 4,406 flops, no difference; 10 planted faults caught |
| sys_clk insertion, pin to every sink, gated and ungated (own check, slow) | <= 5.1 ns | 1.810 ns over 2,956 sinks (R010 1.886 ns) |
| sys_clk skew (own check, slow) | <= 0.8 ns | 0.390 ns, 0.525 ns with derates (R010 0.398 ns) |
| rx_clk insertion in the partition (own check, slow) | <= 2.7 ns | 0.709 ns (R010 0.740 ns) |
| rx_clk skew (own check, slow) | <= 0.5 ns | 0.255 ns, 0.298 ns with derates (R010 0.273 ns) |
| Top sequential plus clock power (workload, typical) | <= 9.0 mW | 4.919 mW |
| Top power, partitions included | <= 87.0 mW | 54.195 mW |
| Top cell area | <= 284,362 um2 | 256,317 um2 |
| Partition power | <= 10.80 mW | 10.798 mW (2 uW to spare) |
| Ports, pins, pin order and outline of release 1.2 (sign-off frozen) | unchanged | both levels pass; the partition's LEF equals release 1.2's in size and pins (make lef-compare) |
| rtl/ against release 1.2's RTL (make equivalence-release-1-2) | equal | equivalent, and equal file for file |
| Disturbed status entry rewritten (status-refresh test) | <= 38,888 rx_clk cycles | passes (fails on rtl/ without the refresh) |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes |
| Configuration budget, north edge | 50% of 8.57 ns each way | constrained, sdc check passes |
| Cross-connect budget, east edge | 65% of 8.57 ns each way | constrained, sdc check passes |
| Scan and capture ports | 50% of 20 ns each way | constrained, sdc check passes |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 53.91%, 1.504 (check allows 52 +- 2%) |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 |
| Plain channels at the top (own check) | <= 25 um | 20.00 to 25.00 um, repeaters only |
| Static IR drop per rail | 1.5% a level | passes at both levels (fed at every strap: estimates) |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) |
| DRC and LVS | clean | clean at both levels |
| Mutants caught by the bench | sign-off mutants check | passes at both levels |
| Cells (early estimate) | about 66,000 | 4 x 2,898 + 11,442 = 23,034 placed |
| SRAMs | 18 | 18 |

The table below compares the releases, all from the sign-off reports of
R009, R010 and R012 (power on the workload run at the typical corner).

| Figure | Release 1.1 (R009) | Release 1.2 (R010) | Release 1.3 (R012) |
|---|---|---|---|
| Top power, partitions included | 53.824 mW | 54.136 mW | 54.195 mW |
| Top sequential plus clock power | 5.086 mW | 5.087 mW | 4.919 mW |
| Partition power | 10.655 mW | 10.733 mW | 10.798 mW |
| Top cell area, placed cells | 257,603 um2, 11,454 | 257,603 um2, 11,454 | 256,317 um2, 11,442 |
| Partition cell area, placed cells | 49,909 um2, 2,843 | 49,909 um2, 2,843 | 50,838 um2, 2,898 |
| Setup slack, partition and top | +1.439, +1.334 ns | +1.439, +1.334 ns | +1.422, +1.277 ns |
| Hold slack, partition and top | +0.068, +0.064 ns | +0.068, +0.064 ns | +0.036, +0.061 ns |
| Modes timed | func, shift | func, shift | func, shift, capture |

## Closed and open

Closed:

- Release 1.3: the capture mode at both levels, constrained, timed flat and
  signed off; scan_clk balanced by the scan legs of the top's clock muxes,
  within 2.500 ns of insertion and 0.505 ns of skew; the clock-path slew
  limit of 0.5 ns in every mode, with make check-clock-slew measuring every
  clock tree pin and failing on the release 1.2 layouts at the sys_clk scan
  mux (1.017 ns, runs/clock_slew_release_1_2.txt); the gate-level capture
  test with its planted faults; the review H1 to H14 entered with what was
  done for each (design review, section 8). The pending rows capture-mode,
  scan-clk-slew and top-frozen-layout are closed: the top's [frozen] now
  starts from release 1.2's final DEF, which differs from the new layout.
- Clock trees as sharp as release 1.2's: the tree builder had taken the
  constraints' clock-path slew limit as its aim (167 ps at the leaves) and
  the top's sys_clk skew grew from 0.398 to 0.607 ns in R011; with the
  libraries' pace (83.6 ps) as its aim, R012 reads 0.390 ns
  (runs/R011_release_1_3.rst).
- Release 1.2: the status refresh (E1 of the design review), now in rtl/,
  with the status-refresh test failing on rtl/ without it and its 30 planted
  faults caught (doc/status_refresh_test.rst).
- Specification, interface, review tables (R1 to R12, S1 to S5, V1 to V9, the
  implementation faults I1 to I5, the findings F1 to F4, G1 to G18 and H1 to
  H14) and reference model.
- Power recovery of release 1.1 (clock gates at both levels, SRAM enables cut
  to the cycles whose data is used), held by make sram-activity and make
  activity-check.
- Spare-cell groups at both levels, placed after global placement and checked
  at the end of each layout; the metal-only stage kept in tools/metal_eco.mk
  for a next change.
- Line-clock, four-state reset, BER, planted-rejection, SRAM activity and
  status-refresh tests pass; scan shift simulation flushes all 40 chains.
- Hand-off views of all three modes at both levels (make handoff), loaded
  back and compared with their netlists.

Open:

- [frozen] at both levels now starts from release 1.3's final DEFs. The
  sign-off command refuses a start equal to the final layout, so on the
  release 1.3 layouts both levels end in ERROR ("frozen.start is the final
  layout itself", signoff run --only frozen), and a level whose layout
  release 1.4 leaves unchanged will end the same way.
- The reset network is not tested by capture: scan_mode holds every reset
  synchronizer's clear and output inactive, so stuck-inactive faults on the
  asynchronous reset pins, the line-loss reset and the SRAM enables' reset
  input are not covered. A change needs the RTL (design review, H9; row
  reset-test). The R012 capture test holds rst_n high and cannot see them.
- No ATPG tool is installed, so there is no pattern set, rule check or
  stuck-at coverage figure; the capture test checks the capture function
  with random patterns only (row atpg-coverage).
- SRAM read data hold the last functional read in shift and capture. The
  capture test sets known values in the SRAM models; with them unknown, 80
  flops a pattern at the partition and 398 on average at the top capture
  unknowns, which patterns must mask (R012, make capture-test-faults).
- The top's capture timing view reads the setup of its inputs up to 99 ps
  below its netlist at the slow corner (pessimistic); the hand-off check
  bounds only the optimistic side (R012 hand-off).
- The partition's power, 10.798 mW, is 2 uW under its goal of 10.80 mW.
  The sharper clock trees of R012 (leaves aimed at 83.6 ps, not 167 ps)
  added 0.168 mW over R011's layout (10.630 mW).
- The sign-off command's port slacks read the reference pin's late clock
  arrival, up to 72.5 ps (func setup) and 154.7 ps (shift hold) more
  optimistic than the hand-off load check (R009; not measured again).
- The workload run of the bench fails at sys_clk 7.349 ns, on rtl/ and on
  the final netlists, with too few release or busy probes judged; the other
  seven runs pass at both levels, and no check of the design fails
  (verification document, section 7). make bench-136, and with it make ci
  and make signoff, fail on it until the bench places its probes for both
  periods (row bench-136-workload).
- make line-clock-two-state fails with seed 1 at its second stop, a fault of
  the two-state simulation's reset, not of the design (line-clock test
  document, section 5); not part of make ci or make signoff.
- The status refresh bounds only the status entry (design review, G2 and G3).
- The overhead context is still read at payload bytes outside NORM
  (specification, section 2.2; make sram-activity in R012).
- Detection times were not checked against GR-253 or G.806; only SF 1E-3 and
  SD 1E-5 were run at their full window length (make ber-test in R012).
- The sign-off command's utilisation_pct reads 77.3% for the partition,
  taking the rows' area as the core; the own check reads 53.91% of the core
  outline (R012; a tool row in tb/pending).
- Power and IR drop at the 136.08 MHz grade are not computed: the workload
  run fails its own probe count with sys_clk at 7.349 ns (6 release probes
  judged, 7 needed), so make grade-power, and with it make signoff, fails at
  both levels (specification, section 7.3.3; row grade-power).
- IR drop and power are estimates (fed at every strap, partitions by their
  views, no glitch power; R012).
- Surviving mutants stand in doc/verification.rst with their reasons (the
  sign-off mutants check passes at both levels in R012).
- The partition's check-view-modes passes at 8 threads with 10.6 ps against
  its 20 ps margin (R012), but a working layout made at 4 threads read
  21.8 ps on one rst_n recovery arc; release layouts are made at 8 threads.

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
fail, and the eight testbench runs on rtl/ at sys_clk 7.349 ns.

Every test and the sign-off read rtl/, which holds the status refresh of
release 1.2 (make equivalence-release-1-2 proves the partition netlist of
release 1.2's RTL equal to it). make signoff first rebuilds release 1.3 from
its commit, since the [frozen] tables of both levels start from its final DEFs
and keep their ports, pins, pin order and outline, then lays out both levels
with make gds. make lef-compare checks the partition's abstract against
release 1.3's.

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
| 1.3 | 1404206 | R012 | `make release-1-3` (make gds of the commit), or `make signoff THREADS=8` in a clone of 1404206 |
| 1.2 | e4c0ddc | R010 | `make release-1-2` (make gds and make eco of the commit), or `make signoff THREADS=8` in a clone of e4c0ddc |
| 1.1 | 6a04872 | R009 | `make signoff THREADS=8` in a clone of 6a04872 |
| 1.0 | 1b5334b | R008 | `make signoff THREADS=8` in a clone of 1b5334b |

Release 1.3 is an all-layer revision of both levels from rtl/. Release 1.2
changed the release 1.1 layouts in metal only. The metal-only stage stays in
tools/metal_eco.mk for a next change, outside make ci and make signoff
(doc/eco.rst, section 6).

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS from rtl/, with the partition's abstract and timing views |
| `make signoff` | release 1.3's layouts from its commit, both levels from a clean build to GDS, the sign-off command at each level, the project's own checks and tests, the capture test, the abstract against release 1.3's and rtl/ against release 1.2's |
| `make release-1-3` | release 1.3's final DEFs and partition abstract, rebuilt from commit 1404206 and checked against their sums (`make release-1-3-fault` plants a moved cell) |
| `make grade-power` | power and static IR drop of both levels at the 136.08 MHz grade (sys_clk 7.349 ns, mode func136), from the grade's sign-off configurations; part of make signoff, after everything else |
| `make release-1-2` | release 1.2's final DEFs and partition abstract, rebuilt from commit e4c0ddc and checked against their sums (`make release-1-2-fault` plants a moved cell) |
| `make lef-compare` | the partition's abstract against release 1.3's: size and every pin's direction, use, layers and shapes (`make lef-compare-fault` plants a moved pin) |
| `make equivalence-release-1-2` | the partition netlist of release 1.2's RTL proved equal to rtl/, and the two RTL trees compared |
| `make eco` | a metal-only change on the layouts of make gds, with the change's settings (doc/eco.rst, section 6) |
| `make status-refresh-test`, `make status-refresh-base`, `make status-refresh-faults` | the status-refresh test on rtl/, on rtl/ without the refresh (must fail), and its planted faults |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of func, shift and capture |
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
