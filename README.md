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

**Release 1.0, commit 1b5334b. Signed off.** In a fresh clone of that commit
with an empty build folder, make signoff gave SIGNOFF PASS at both levels,
and every own check and test passed (run R008, runs/R008_release_1_0.rst).
make handoff then wrote and read back every hand-off view. signoff/pending
is empty. The commits after 1b5334b hold the run's record, the documents'
figures and a make target that draws the record's pictures; none of them
changes an input of the build.

RTL freeze was declared at 43d5866. After it, SD-V and SF-V were rebuilt as
BER detectors (75f183d), because a window of 16 V5 bytes could measure only a
BER near 1E-3 (design review I1), and a review of that change found that a
threshold change judged an old count against new limits, which a
resynchronization now prevents (fb5aacf, review V1). The freeze is declared
again at 1b5334b, whose RTL last changed at fb5aacf.

The design holds far fewer cells than the early estimate (about 26,000 placed
cells against 66,000), because every VT's state lives in the SRAMs, and no
logic was added to reach the estimate.

## Targets and results

The table gives each target against its measured figure, all from run R008
at commit 1b5334b. Slacks are the sign-off command's, at every corner and
mode it times, unless the row names an own check or test.

| Target | Limit | Measured |
|---|---|---|
| sys_clk setup, slow corner, 5% OCV, 3% uncertainty | >= 0 | partition +1.443 ns, top +1.381 ns |
| Hold, slow and fast corners, both modes | >= 0 | partition +0.049 ns, top +0.065 ns |
| Flat timing across the hierarchy (own check), func | >= 0 | setup +1.389 ns, hold +0.053 ns |
| Flat timing across the hierarchy (own check), shift | >= 0 | setup +4.099 ns, hold +0.115 ns |
| rx_clk0-3 at 77.76 MHz +20 ppm (12.859 ns) | >= 0 | in the partition's slack above |
| scan_clk 50 MHz, shift mode | >= 0 | in both levels' slack above |
| sys_clk insertion, pin to every sink (own check, slow) | <= 5.1 ns | 1.395 ns over 2,950 sinks |
| sys_clk skew (own check, slow) | <= 0.8 ns | 0.285 ns (0.391 ns with derates) |
| rx_clk insertion in the partition (own check, slow) | <= 2.7 ns | 0.614 ns |
| rx_clk skew (own check, slow) | <= 0.5 ns | 0.255 ns (0.289 ns with derates) |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes |
| Configuration budget, north edge | 50% of 8.57 ns each way | constrained, sdc check passes |
| Cross-connect budget, east edge | 65% of 8.57 ns each way | constrained, sdc check passes |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 53.57%, 1.504 (check allows 52 +- 2%) |
| Die area, partition and top (locked goals) | <= 832,830 and 5,100,470 um2 | 832,828 and 5,100,467 um2 |
| Plain channels at the top (own check) | <= 25 um | 20.00 to 25.00 um |
| TopMetal2 spacing, lines over 5 um (own check) | >= 5 um | passes |
| Static IR drop per rail | 1.5% a level | partition 0.026%, top 0.047% (fed at every strap: estimates) |
| SD-V and SF-V per GR-253 (BER test) | declare at 10^-x, clear at 10^-(x+1) | SF 1E-3 and SD 1E-5 in full: every change resolved within two windows, none flapping |
| Status read to cross-connect pins (line-clock test) | <= 7 cycles | 6 cycles on every post |
| Line clock's last edge to every pair failed (line-clock test) | <= 1,500 cycles | 689 cycles (loss_cycles) |
| Line-clock test length | < 50,000 cycles | 32,523 cycles |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) |
| DRC and LVS | clean | clean at both levels |
| Mutants caught by the bench | sign-off mutants check | passes: partition 30 of 30, top 27 of 30 |
| Cells (early estimate) | about 66,000 | 4 x 2,731 + 15,247 = 26,171 placed |
| SRAMs | 18 | 18 |

## Closed and open

Closed:

- Specification, interface, review tables (R1 to R12, S1 to S5, the review of
  the later changes V1 to V9, and the implementation faults I1 to I5) and
  reference model.
- SD-V and SF-V as BER detectors over thresholds of 1E-3 to 1E-9, with the
  derivation of each setting's window and counts in the specification
  (section 5.3.1), and the BER test (doc/ber_test.rst).
- RTL of both levels; the testbench passes its eight runs (about 24 s), covers
  every line and branch, and the own reject and BER tests catch the survivors
  that the bench cannot reach.
- Both levels: whole sign-off run passes at release 1.0 (R008), with the
  project's planted faults entered and caught (faults 5 of 5).
- Flat timing across the hierarchy passes in both modes at both corners; the
  shift-mode hold miss of R006 was the check's own reference pin.
- Hand-off views of both levels (make handoff), loaded back and compared
  with sign-off in doc/integration.rst.
- The partition's timing views that the top's sign-off reads hold the arcs
  of both modes, and the top's shift setup difference between sign-off and
  the hand-off load check is settled: the two timers take the clock at a
  budget's reference pin from different sides (doc/integration.rst,
  section 1.6).
- Line-clock, four-state reset, BER and planted-rejection tests pass; scan
  shift simulation flushes all 40 chains.

Open:

- Detection times were not checked against GR-253 or G.806, of which no copy
  was at hand; the worst is two windows, from 64 ms (SF 1E-3) to 18.6 h
  (SD 1E-9). Only SF 1E-3 and SD 1E-5 were run at their full window length.
- The sign-off command's utilisation_pct reads 76.8% for the partition,
  since it takes the core as the area of the rows, which the SRAM keep-outs
  cut. The own check takes cells and SRAMs over the core outline, 53.57%.
- No capture mode is defined. In a capture cycle the crossings from the
  sys_clk tree into the partitions' synchronizers would miss hold (68 D pins
  at the slow corner in the shift-mode analysis, an estimate).
- IR drop is fed at every top strap and counts the partitions by their
  timing views, so the figures are estimates.
- Surviving mutants stand in doc/verification.rst with their reasons; one
  (u_line0 load_waiting_next) changes only a response time that the
  specification does not bound.

## Building

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at both
levels, the flow of the partition through global placement with its
constraint, macro and supply checks and the equivalence of that netlist with
the RTL, the early sign-off of both levels, the floorplan check, and the
line-clock, four-state reset, BER and planted-rejection tests.

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS, with the partition's abstract and timing views |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each level, and the project's own checks |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of both modes |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test` | the line-clock test |
| `make ber-test` | the BER test of the partition's SD-V and SF-V detectors |
| `make ber-seeds` | the BER test's random run over a seed list (BER_SEEDS), with the pooled window means |
| `make ber-replica` | a replica of the BER test's error injection outside the simulator |
| `make reject-test` | the planted status parity and REJECT_COUNT test |
| `make sram-activity` | enabled and needed cycles of every SRAM port in the workload run, and the partitions' fill writes |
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
