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
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
floorplan is derived in [doc/floorplan.rst](doc/floorplan.rst).

## Status

**Not signed off.** Both levels pass a whole run of the sign-off command
(SIGNOFF PASS) on the layouts that commit ed2f90a builds (run R007), but the
project's own flat timing check across the hierarchy misses hold in shift
mode at one output, so the design is not signed off. signoff/pending lists
that miss with its figure. The design holds far fewer cells than the early
estimate (about 25,000 placed cells against 66,000), because every VT's state
lives in the SRAMs, and no logic was added to reach the estimate.

RTL freeze is declared at commit 43d5866. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

The table gives each target against its measured figure. Runs are recorded
in runs/ (runs.csv and one record per run). Slacks are the sign-off command's,
at every corner and mode it times, unless the run names an own check.

| Target | Limit | Measured | Commit, run |
|---|---|---|---|
| sys_clk setup, slow corner, 5% OCV, 3% uncertainty | >= 0 | partition +1.473 ns, top +1.334 ns | 43d5866 / ed2f90a R007 |
| Hold, slow and fast corners, both modes | >= 0 | partition +0.038 ns, top +0.054 ns | 43d5866 / ed2f90a R007 |
| Flat timing across the hierarchy (own check), func | >= 0 | setup +1.332 ns, hold +0.043 ns | a729676 R006 |
| Flat timing across the hierarchy (own check), shift | >= 0 | setup +4.419 ns, **hold -0.266 ns** at xc_pair[9] | a729676 R006 |
| rx_clk0-3 at 77.76 MHz +20 ppm (12.859 ns) | >= 0 | in the partition's slack above | 43d5866 R007 |
| scan_clk 50 MHz, shift mode | >= 0 | in both levels' slack above | 43d5866 R007 |
| sys_clk insertion, root to every sink (own check, slow) | <= 5.1 ns | 1.716 ns over 2,946 sinks | a729676 R006 |
| sys_clk skew (own check, slow) | <= 0.8 ns | 0.411 ns (0.535 ns with derates) | a729676 R006 |
| rx_clk insertion from the partition pin (own check, slow) | <= 2.7 ns | 0.676 ns | a729676 R006 |
| rx_clk skew (own check, slow) | <= 0.5 ns | 0.277 ns (0.315 ns with derates) | a729676 R006 |
| Line input budget, west edge | 45% of 12.86 ns | constrained, sdc check passes | 43d5866 R007 |
| Configuration budget, north edge | 50% of 8.57 ns each way | constrained, sdc check passes | 43d5866 R007 |
| Cross-connect budget, east edge | 65% of 8.57 ns each way | constrained, sdc check passes | 43d5866 R007 |
| Partition utilization and aspect (own check) | 52%, 1.5:1 | 52.97%, 1.504 | a729676 R006 |
| Plain channels at the top (own check) | <= 25 um | 20.00 to 25.00 um | a729676 R006 |
| TopMetal2 spacing, lines over 5 um (own check) | >= 5 um | passes, no pair closer | a729676 R006 |
| Static IR drop per rail | 1.5% a level | partition 0.027%, top 0.046% (fed at every strap) | 43d5866 / ed2f90a R007 |
| Status read to cross-connect pins | <= 7 cycles | 6 cycles on every post | c24abcf line-clock test |
| Line clock's last edge to every pair failed | <= 1,500 cycles | 689 cycles (loss_cycles) | c24abcf line-clock test |
| Line-clock test length | < 50,000 cycles | 32,523 cycles | c24abcf line-clock test |
| Sweep period at the xc pins | <= 672 cycles | 672 (bench_sweep_cycles) | 43d5866 R007 |
| DRC and LVS | clean | clean at both levels | 43d5866 / ed2f90a R007 |
| Cells (early estimate) | about 66,000 | 4 x 2,477 + 15,456 = 25,364 placed | a729676 R006 |
| SRAMs | 18 | 18 | |


## Closed and open

Closed:

- Specification, interface, review table (R1 to R12 and S1 to S5) and reference model.
- RTL of both levels, frozen at 43d5866; the testbench passes its seven runs,
  catches 27 of 30 mutants at both levels and covers every reachable line
  and branch but one unreachable saturation.
- Partition: whole sign-off run passes on its layout (R007).
- Top: whole sign-off run passes on the final layout (R007); TopMetal2
  spacing fixed (R006).
- Line-clock test (loss_cycles 689) and four-state reset test pass; scan shift
  simulation flushes all 40 chains.

Open (each stands in signoff/pending):

- Flat timing in shift mode misses hold by 0.266 ns at xc_pair[9]. The flat
  check counts the output budget from a scan_clk arrival inside a partition,
  where sign-off with the partition's views meets it; the cause is not yet
  settled.
- The sign-off command's utilisation_pct reads 76% for the partition, since
  it takes the core as the area of the rows, which the SRAM keep-outs cut.
  The own check takes cells and SRAMs over the core outline, 52.97%.
- The sys_clk tree is the tree builder's own with the partitions' pins as
  sinks, not a hand-built trunk; its insertion and skew meet the targets.


## Building

The test command, which CI runs from a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks at both
levels, the flow of the partition through global placement with its
constraint, macro and supply checks and the equivalence of that netlist with
the RTL, the early sign-off of both levels, the floorplan check, and the
line-clock and four-state reset tests.

Other targets:

| Target | Result |
|---|---|
| `make gds` | both levels to GDS, with the partition's abstract and timing views |
| `make signoff` | both levels from a clean build to GDS, the sign-off command at each level, and the project's own checks |
| `make handoff` | the hand-off views in build/handoff: GDS, LEF, Liberty, netlists, SPEF and SDC of both modes |
| `make bench` | the testbench runs in the simulator |
| `make line-clock-test` | the line-clock test |
| `make own-checks` | the project's own checks of doc/signoff.rst |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, OpenROAD, KLayout with its
Python module, Verilator and the IHP SG13G2 PDK in `$PDK_ROOT`. Synthesis,
placement and routing, simulation and equivalence run on the tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which tool runs each step.
