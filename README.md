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

**Release 1.2, commit e4c0ddc. Signed off.** In a fresh clone of that commit
with an empty build folder, make signoff rebuilt the release 1.1 layouts,
checked them against release 1.1's final DEFs, made the metal-only change of
release 1.2 on them, and gave SIGNOFF PASS at both levels, with every own
check and test passing (run R010, runs/R010_release_1_2.rst). make handoff
then wrote and read back every hand-off view.

Release 1.2 mends a fault of the release 1.1 partition: a status entry
disturbed by a line-clock stop too short to be declared a loss, or upset,
kept its wrong word until the VT's status word changed, so a pair whose
protection entry failed parity never acted on a failure of its working member
(design review, section 7). Every status entry is now also written at its
VT's V2 byte once a multiframe (specification, section 5.4). The RTL change
is one term of the status write request, kept as a patch in eco/rtl that make
applies to a copy of rtl/; rtl/ and the layout scripts stay as release 1.1
froze them. The change was made in metal only on two spare gates of the
release 1.1 partition layout: no cell was added, removed, resized or moved,
six nets were routed again, and the top's own layout is release 1.1's byte
for byte (doc/eco.rst). The directed status-refresh test fails on release 1.1
and passes on release 1.2 (doc/status_refresh_test.rst). The RTL freeze is
declared again at e4c0ddc, with that test as its reason. The commits after
e4c0ddc hold the run's record, documents, faults of the change's own checks
and a fault hook in the patch script, with which make eco gives the same
patched DEF as the release run. make ci passed from a clean clone of 0a91cf6,
which holds the release commit and the record, with an empty HOME in 22
minutes; the commits after it hold documents only.

![Partition with the patched nets of release 1.2 in yellow and the two spares taken in magenta (R010)](runs/vtsel_line_eco_patch.png)

Release 1.1 is commit 6a04872 (run R009), and release 1.0 is commit 1b5334b
(run R008). Each is built as this release is, from a clean checkout of its
commit with make signoff. tb/pending lists each open item on its own row
with its reason.

The design holds fewer cells than the early estimate (about 23,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure, all from run R010
at commit e4c0ddc. Slacks are the sign-off command's, at every corner and
mode it times, unless the row names an own check or test.

| Target | Limit | Measured |
|---|---|---|
| sys_clk setup, slow corner, 5% OCV, 3% uncertainty | >= 0 | partition +1.439 ns, top +1.334 ns |
| Hold, slow and fast corners, both modes | >= 0 | partition +0.068 ns, top +0.064 ns |
| Flat timing across the hierarchy (own check), func | >= 0 | setup +1.340 ns, hold +0.069 ns |
| Flat timing across the hierarchy (own check), shift | >= 0 | setup +4.585 ns, hold +0.114 ns |
| rx_clk0-3 at 77.76 MHz +20 ppm (12.859 ns) | >= 0 | in the partition's slack above |
| scan_clk 50 MHz, shift mode | >= 0 | in both levels' slack above |
| Top sequential plus clock power (workload, typical) | <= 9.0 mW | 5.087 mW |
| Top power, partitions included | <= 87.0 mW | 54.136 mW |
| Top cell area | <= 284,362 um2 | 257,603 um2 |
| Partition power, release 1.2 | <= 10.80 mW | 10.733 mW (R009 10.655 mW) |
| Metal-only change: cells added, removed, resized, moved (sign-off frozen) | 0 | 0, 0, 0, 0; 6 nets routed again |
| Base layers of release 1.1 unchanged | frozen check | partition: frozen passes (base layers, placement, clock tree, pins, outline); top: frozen passes from the release 1.1 netlist, and its final DEF equals release 1.1's (eco-top-check) |
| Disturbed status entry rewritten (status-refresh test) | <= 38,888 rx_clk cycles | 27,677 to 36,516 cycles |
| Pair switched after the rewrite (status-refresh test) | <= 683 sys_clk cycles | 198 to 571 cycles |
| sys_clk insertion, pin to every sink, gated and ungated (own check, slow) | <= 5.1 ns | 1.886 ns over 2,956 sinks |
| sys_clk skew (own check, slow) | <= 0.8 ns | 0.398 ns (0.540 ns with derates) |
| rx_clk insertion in the partition (own check, slow) | <= 2.7 ns | 0.740 ns |
| rx_clk skew (own check, slow) | <= 0.5 ns | 0.273 ns (0.317 ns with derates) |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes |
| Configuration budget, north edge | 50% of 8.57 ns each way | constrained, sdc check passes |
| Cross-connect budget, east edge | 65% of 8.57 ns each way | constrained, sdc check passes |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 53.80%, 1.504 (check allows 52 +- 2%) |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 |
| Plain channels at the top (own check) | <= 25 um | 20.00 to 25.00 um |
| TopMetal2 spacing, lines over 5 um (own check) | >= 5 um | passes |
| Static IR drop per rail | 1.5% a level | partition 0.024%, top 0.044% (fed at every strap: estimates) |
| SD-V and SF-V per GR-253 (BER test) | declare at 10^-x, clear at 10^-(x+1) | SF 1E-3 and SD 1E-5 in full: every change resolved within two windows, none flapping |
| Status read to cross-connect pins (line-clock test) | <= 7 cycles | 6 cycles on every post |
| Line clock's last edge to every pair failed (line-clock test) | <= 1,500 cycles | 689 cycles (loss_cycles) |
| Line-clock test length | < 50,000 cycles | 32,523 cycles |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) |
| DRC and LVS | clean | clean at both levels |
| Mutants caught by the bench | sign-off mutants check | passes: partition 29 of 30, top 27 of 30 |
| Cells (early estimate) | about 66,000 | 4 x 2,843 + 11,454 = 22,826 placed |
| Spare cells | about 1% of each level | partition 30 gates (2 taken by release 1.2), top 100 gates, with their tie cells |
| SRAMs | 18 | 18 |

The table below compares the releases, all from the sign-off reports of R008,
R009 and R010 (power on the workload run at the typical corner).

| Figure | Release 1.0 (R008) | Release 1.1 (R009) | Release 1.2 (R010) |
|---|---|---|---|
| Top power, partitions included | 95.462 mW | 53.824 mW | 54.136 mW |
| Top sequential / clock / combinational power | 12.874 / 5.500 / 0.697 mW | 2.856 / 2.230 / 0.591 mW | 2.856 / 2.230 / 0.591 mW |
| Top SRAMs | 8.012 mW | 5.527 mW | 5.526 mW |
| Partition power | 17.095 mW | 10.655 mW | 10.733 mW |
| Partition SRAMs | 14.675 mW | 8.754 mW | 8.828 mW |
| Clock gates | none | 84 at the top, 6 in each partition | as release 1.1 |
| Top cell area, placed cells | 284,362 um2, 15,247 | 257,603 um2, 11,454 | 257,603 um2, 11,454 |
| Partition cell area, placed cells | 48,071 um2, 2,731 | 49,909 um2, 2,843 | 49,909 um2, 2,843 |
| Partition wire length | 138,647 um | 144,655 um | 145,859 um |
| Setup slack, partition and top | +1.443, +1.381 ns | +1.439, +1.334 ns | +1.439, +1.334 ns |
| Hold slack, partition and top | +0.049, +0.065 ns | +0.068, +0.064 ns | +0.068, +0.064 ns |

## Closed and open

Closed:

- Release 1.2: the status refresh (E1 of the design review) in the RTL as a
  patch in eco/rtl and in the release 1.1 partition layout by a metal-only
  change on spares (doc/eco.rst), both levels signed off again with [frozen],
  the directed status-refresh test failing on release 1.1 and passing on 1.2
  with 30 planted faults caught (doc/status_refresh_test.rst), and the
  change's review G1 to G18 entered with what was done for each (design
  review, section 7).
- Specification, interface, review tables (R1 to R12, S1 to S5, V1 to V9, the
  implementation faults I1 to I5 and the findings F1 to F4 of the release 1.0
  review) and reference model.
- Power recovery of release 1.1: clock gates at both levels, SRAM enables cut
  to the cycles whose data is used, with per-port figures from make
  sram-activity and gate enables held to limits by make activity-check; every
  power and area target met.
- Spare-cell groups at both levels, placed after global placement and
  checked at the end of each layout.
- F1: the partition's timing views hold the arcs of both modes, so the top's
  sign-off times shift on real arcs; the 147 ps shift difference of the hand-off
  load check is the two timers' reading of the reference pin's clock, not the
  view (integration notes, sections 1.5 and 1.6).
- F3: the BER test's low SD window mean over four seeds is within chance over
  100 more (BER test document, section 6).
- SD-V and SF-V as BER detectors over thresholds of 1E-3 to 1E-9, with the
  derivation of each setting's window and counts in the specification
  (section 5.3.1), and the BER test (doc/ber_test.rst).
- RTL of both levels; the testbench passes its eight runs, covers every line
  and branch, and the own reject, BER and SRAM activity tests catch the
  survivors that the bench cannot reach.
- Both levels: whole sign-off run passes at release 1.1 (R009), with the
  project's planted faults entered and caught (faults 5 of 5), and the power
  targets entered as sign-off goals.
- Flat timing across the hierarchy passes in both modes at both corners, and
  the equivalence of both levels' netlists with their RTL proves each clock
  gate as an enable.
- Hand-off views of both levels (make handoff), loaded back and compared
  with sign-off in doc/integration.rst.
- Line-clock, four-state reset, BER, planted-rejection and SRAM activity
  tests pass; scan shift simulation flushes all 40 chains through the gated
  banks.
- Activity limits on the six clock gates of each partition, set from the
  workload run on the release 1.2 RTL, with the status data gate held open
  seen to fail the check (own checks document, sections 8.1 and 10). The
  limits bound each enable from above only.

Open:

- The sign-off command's port slacks read the reference pin's late clock
  arrival, while the hand-off load check reads the early one with its
  pessimism credit, so sign-off's slack on port paths is up to 72.5 ps (func
  setup) and 154.7 ps (shift hold) more optimistic than the load check's
  (R009, hand-off run H2, integration notes, section 10; not measured again
  for R010). The load check passes everywhere, in R010's hand-off too.
- make line-clock-two-state, the line-clock bench in the two-state
  simulator, fails with seed 1 at its second stop on an unexpected post of
  pair 308, since the top's clock gates (62d8c24); the four-state run, the
  bench and gate-level simulation pass. The two-state simulator starts every
  variable at 0, so the synchronized reset never falls and a gated register
  such as WTR_TICKS, whose gate stays closed in reset, never takes its reset
  value; started from all ones the run passes. The cells' reset is
  level-sensitive, so this is a fault of the simulation's reset, not of the
  design (line-clock test document, section 5, seen at d3d61d8). The run is
  not part of make ci or make signoff.
- The status refresh bounds only the status entry. A disturbed context word
  is mended by the pointer interpreter's and the V5 monitor's own rules, for
  which no recovery time is given, and the status word's parity does not
  cover its address (design review, G3; a full-layer change). The refresh
  waits while the framer's signals are out of step, which no test runs (G2).
- The top's [frozen] table starts from the release 1.1 netlist, since the
  sign-off command refuses a DEF start equal to the final layout ("frozen.start
  is the final layout itself", a tool row in tb/pending). make eco-top-check
  stands in for the layout items and shows the top's final DEF equal to
  release 1.1's checksum (R010).
- The overhead context is still read at payload bytes outside NORM, about 30
  points of the port's cycles, since cutting them needs a further pipeline
  stage (specification, section 2.2; make sram-activity in R010).
- The scan_clk path from its pin to the top's sys_clk scan mux reaches a
  slew of 1.017 ns at the slow corner in shift (R009 top layout, which R010
  keeps; 0.488 ns in R008). No Liberty or constraint limit covers it, so every check passes, but
  the clock slew check fails it once a 0.8 ns clock-path limit is set (own
  checks document, section 11). Placement's port buffering gave scan_clk an
  sg13g2_buf_1, and repair a sg13g2_buf_2 and pairs of inverters out to the
  five clock muxes; scan_clk is not among the clock pins that the flow
  buffers with an sg13g2_buf_8 before the tree.
- Detection times were not checked against GR-253 or G.806, of which no copy
  was at hand; the worst is two windows, from 64 ms (SF 1E-3) to 18.6 h
  (SD 1E-9). Only SF 1E-3 and SD 1E-5 were run at their full window length
  (make ber-test in R010).
- The sign-off command's utilisation_pct reads 77.1% for the partition,
  since it takes the core as the area of the rows, which the SRAM keep-outs
  cut. The own check takes cells and SRAMs over the core outline, 53.80%
  (both in R010; a tool row in tb/pending).
- No capture mode is defined. In a capture cycle the crossings from the
  sys_clk tree into the partitions' synchronizers would miss hold (34 D pins
  at the slow corner on the release 1.1 layouts, integration notes, an
  estimate).
- IR drop is fed at every top strap and counts the partitions by their
  timing views, so the figures are estimates. Power comes from a simulation
  without cell delays, so glitch power is left out (R010).
- Surviving mutants stand in doc/verification.rst with their reasons; one
  (u_line0 load_waiting_next) changes only a response time that the
  specification does not bound, and one at the top (selector post_now) is
  argued equivalent, not proved. In R010 the partition's sample left one
  survivor of the release 1.2 RTL (the held LOP-V in u_held_defects), and
  four control survivors, which change only which cycles write the status
  SRAM; each is caught by the gate activity or SRAM activity test
  (doc/verification.rst), not by the bench.
- The duplicates tool shows the status-refresh bench sharing about 43 lines
  (and 14 shorter runs) with the line-clock bench, mostly packet and port
  helpers, which are not yet factored into tests/common.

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
fail.

Release 1.3 is an all-layer revision of both levels, built from rtl/, which
holds the status refresh of release 1.2 (make equivalence-release-1-2 proves
the partition netlist of release 1.2's RTL equal to it). Every test and the
sign-off read rtl/. make signoff first rebuilds release 1.2 from its commit,
since the [frozen] tables of both levels start from its final DEFs and keep
their ports, pins, pin order and outline, then lays out both levels with make
gds. make lef-compare checks the partition's abstract against release 1.2's.

Release 1.2 (e4c0ddc) changed the release 1.1 layouts in metal only, and is
built from its own commit. make release-1-2 exports that commit to
build/release_1_2/src, runs make gds and make eco there at 8 threads, and
keeps the partition's final DEF and abstract and the top's final DEF, checked
against eco/release_1_2.sha256. A clean checkout of e4c0ddc with make signoff
signs it off again. The metal-only stage stays in tools/metal_eco.mk for a
next change, outside make ci and make signoff (doc/eco.rst, section 6).
Releases 1.1 (6a04872) and 1.0 (1b5334b) are built from a clean checkout of
their commit with make signoff.

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS from rtl/, with the partition's abstract and timing views |
| `make signoff` | release 1.2's layouts from its commit, both levels from a clean build to GDS, the sign-off command at each level, and the project's own checks |
| `make release-1-2` | release 1.2's final DEFs and partition abstract, rebuilt from commit e4c0ddc and checked against their sums (`make release-1-2-fault` plants a moved cell) |
| `make lef-compare` | the partition's abstract against release 1.2's: size and every pin's direction, use, layers and shapes (`make lef-compare-fault` plants a moved pin) |
| `make equivalence-release-1-2` | the partition netlist of release 1.2's RTL proved equal to rtl/, and the two RTL trees compared |
| `make eco` | a metal-only change on the layouts of make gds, with the change's settings (doc/eco.rst, section 6) |
| `make status-refresh-test`, `make status-refresh-base`, `make status-refresh-faults` | the status-refresh test on rtl/, on rtl/ without the refresh (must fail), and its planted faults |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of both modes |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test` | the line-clock test |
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
