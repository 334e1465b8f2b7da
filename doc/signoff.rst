=======================================
Avesta-VTSEL Own Sign-off Checks
=======================================

1 Checks
========

The sign-off tool judges each level on its own and times the top with the
partition's Liberty views. The checks below judge what it does not: timing
and clock trees across both levels as one flat design, the floorplan figures
of the specification, the TopMetal2 spacing of the top, the clock path slew
limits of the constraints and the scan chains of the final netlists. Each is
a make target that exits non-zero when a limit is missed or when it cannot
run, and make own-checks runs all six, carries on past a failure and fails
if any did. Outputs go to build/checks. Unless told otherwise, the checks
read the finished layouts in build/vtsel_line and build/vtsel_top, and they
run with four threads. CHECK_LINE_DIR and CHECK_TOP_DIR name other folders
that hold the same files. make signoff runs make own-checks after the
sign-off command has passed at both levels.

The checks, their limits and the sections of the specification that give
the limits are listed below.

======================  ==============================================  ============================  ================
Target                  Measures                                        Limit                         Specification
======================  ==============================================  ============================  ================
check-flat-timing       setup and hold slack of the flat design,        no negative slack             1, 3.2, 4
                        func and shift, slow and fast corners
check-clock-tree        sys_clk insertion and skew over every sink,     sys_clk 5.1 ns and 0.8 ns;    7, 7.1
                        its latency by group (reported); rx_clk         rx_clk 2.7 ns and 0.5 ns,
                        insertion and skew in each partition            at the slow corner
check-utilization       partition cells and SRAMs over the core,        52% +- 2 points,              6.1, 6.2
                        core aspect ratio, top channel widths           1.5 +- 0.03, 25 um
check-tm2-spacing       TopMetal2 space beside lines wider than 5 um    5 um where the run            6.2
                        over runs of more than 50 um                    exceeds 50 um
check-clock-slew        slew at every clock tree pin                    each set_max_transition       none
                                                                        -clock_path of the
                                                                        constraints
scan-shift-sim          pattern flush through all 40 chains of the      length as listed, every       3.2
                        final netlists in shift mode                    bit out as shifted in
======================  ==============================================  ============================  ================

Two more targets in checks/checks.mk, make check-flat-timing-fault and make
check-clock-slew-fault, plant a fault for a run by hand (section 9). make
integration-figures reads the flat design of section 2 in each mode and
corner and reports the clock insertion by group of sinks, the reference pins
of the port budgets and the hold slack of the shift-mode D pins that
check-flat-timing does not judge. It is a measurement for the Integration
Notes and the specification's table of the sys_clk tree as built (section
7.1), not a check. It fails only where a figure cannot be read, it is not
part of make own-checks, and it needs make handoff first, because it also
reads the reference pins of the hand-off constraints.

make power-tables writes the specification's power tables (section 7.3)
from a sign-off output folder, and make power-compare the tables of two
such folders side by side. Neither is part of make own-checks. Both fail on
a missing file, a line that cannot be parsed, or sums of the instances'
power that differ from the sign-off figures by more than 1 nW.

2 Flat Timing
=============

Each level's routed database is extracted with the kit's calibrated OpenRCX
rules (IHP_rcx_patterns.rules of the kit's flow set-up). The kit gives one
rule set, so the capacitance is scaled by 1.12 at the slow corner and 0.88 at
the fast one, through the unit line of the SPEF, which is the spread that the
sign-off run's own corner extraction applies to the same rules.

The timer keeps a single parasitic network for each flat net. Read one file
after the other, the partition's wire from its pin to the first cell would
be lost on every net that crosses a partition pin, because the top's file
annotates the same flat net. The partition's file is therefore merged into
the top's, once for each copy u_line0 to u_line3, by checks/spef_merge.py:
the two sides of each crossing net are joined at the pin, couplings become
capacitance to ground at their own node (as the timer takes them anyway),
and the antenna diodes, which the final netlists leave out, keep their wire
and their Liberty pin capacitance as plain nodes. On the layouts of commit
400caaf the joined wires moved the arrival at u_line0's clock roots by under
1 ps, against separate reads. That comparison has not been repeated since.

One session is run for each mode and corner. It reads the cell and SRAM
Liberty of the corner (the SRAMs' fast view is at m55C), both final
netlists, links vtsel_top and reads the merged SPEF. Every driver that has a
load must carry parasitics, in the top's session below and in the flat one.
Drivers of unloaded nets (the unused read outputs of the SRAMs' write ports,
320 in R008) are counted and left out. A warning of the timer that the SPEF
names a pin or node that the netlists lack also fails the check, since the
two would then come from different layouts. The top's constraints of the
mode are first read in a session of the top's own routed database, with the
partition by its timing view and the top's own parasitics, as sign-off reads
them. There the port-budget helper finds the mean clock arrival over the
top's registers, and the constraints are written out with its reference pins
resolved. The flat session then reads that file with propagated clocks, so
every sys_clk and scan_clk port budget counts from a top register, as the
specification's budgets do, and never from a register inside a partition.
The top holds no rx_clk register, so the line inputs' budgets count from the
rx_clk edge at the top pin (section 10). Each session lists the reference
pin of every clock and fails on one that the flat netlist lacks. The
partition's exceptions are not in the top's file, so the partition's
constraints are run in a scratch interpreter that records them, and each is
applied again to every copy: cells and pins under the instance, ports as the
instance's pins, and the partition's clocks as the top clocks that reach
those pins. A command the recorder does not know, or an object that matches
nothing, fails the check.

The cells' timing checks on D carry no condition on SCE. In shift mode,
where the case analysis holds every scan flop's SCE at 1 and the flop loads
SCD, the checks on D are still reported. They are counted apart and not
judged, and this is done only where the timer's own logic simulation shows
SCE at 1 on that flop, so no D pin is left out in func mode. make
integration-figures gives the hold slack of these D pins as an estimate of a
capture cycle (section 8).

3 Clock Trees
=============

The check runs at both corners in func mode on the flat design of section 2.
The sinks are the clock pins of every register and SRAM. A sink that no clock
reaches fails. Insertion is the late rising arrival at a sink less that at
the reference, and skew is the spread of the late arrivals over the sinks.
The spread from the earliest early arrival to the latest late one, which
holds the 5% derates, is given beside it and not judged.

For sys_clk the reference is the top pin, and the sinks are every sys_clk
sink of both levels. The check fails unless every partition copy has sinks
and the read clock B_CLK of its status SRAM is among them, and unless the
clock pins of the six top SRAMs are among them. For rx_clkN the sinks are the
rx_clkN sinks inside u_lineN, and a sink of rx_clkN outside it fails. A
hierarchical pin has no arrival of its own, so the reference is the top cell
that drives the partition's rx_clk pin. The insertion therefore also holds
the top's wire up to the pin, which makes it longer, never shorter. The
limits bind at the slow corner. The fast corner is reported.

The check also gives the sys_clk latency from the top pin, as minimum, mean
and maximum, for groups of sinks at both corners: each partition's sys_clk
pin (the first cell inside it), each partition's own sinks, and the top's
status capture and cross-connect registers. These rows are reported and not
judged. make integration-figures gives the same groups for the
specification's table (section 7.1).

4 Utilization and Channels
==========================

The partition's utilization is the area of its cells (every LEF class but
CORE SPACER, so fill and decap cells are left out and antenna diodes count)
and SRAMs, over the core. The rows under the SRAMs are removed, so the core
is the box of the rows and the SRAM outlines together. The aspect ratio is
the core's width over its height.

The core was sized for 52% from a cell area estimate, and the SRAMs alone
take 47.7 points of it. A tolerance of 2 points either side is used. Within
it, a core sized again from the final cell area at 52% would differ from the
built one by less than 4% in area, which would not change the floorplan. The
aspect tolerance of 0.03, about four rows of height, covers the rounding of
the core to whole sites and rows.

At the top the channels are the gaps between the partitions' outlines (from
the partition LEF and the placements in the DEF), between the stack and the
die edge to the south, north and west, and east of the stack the width of
the soft placement blockage that keeps logic out of the channel. Each must
be at most 25 um. A channel that holds a cell other than a buffer, inverter,
delay cell, antenna diode, tie, fill or decap cell (an rx_clk scan mux in the
west channel excepted) also fails, because the channels hold only buffers.

5 TopMetal2 Spacing
===================

The check reads the top's GDS with KLayout, takes every shape of TopMetal2
(134/0) through the whole hierarchy and merges them, so straps, rings and
pins all count. Lines wider than 5 um are what survives an opening by half
of 5 um plus one grid step, so a line of exactly 5 um is not wide. A space
check with the projection metric then finds facing edges closer than 5 um
whose common run is more than 50 um, and a pair fails where at least one of
its edges lies on a wide line. That is the kit's recommended rule TM2.bR.
Pairs in which both lines are wide are counted apart, since the
specification's wording can also be read as applying only between two wide
lines.

Six small layouts were made to see the check decide, each of two lines 100 um
long unless noted. It failed on 6 um lines 4 um apart, on a 6 um and a 2 um
line 4 um apart, and on a U of 6 um lines with a 4 um notch. It passed on
6 um lines 4 um apart over 40 um, on 6 um lines 5 um apart, and on 5 um
lines 4 um apart.

6 Clock Slew
============

Every constraint file of the repository (every .sdc outside build) is read,
with the files that it sources, for set_max_transition with -clock_path. A
command whose value or clocks cannot be read, a source that cannot be
followed, or a set_max_transition in a form not understood fails the check.
When no file sets a clock path limit, the check says so and passes. When one
does, the slew at every pin of every clock tree (ports, buffers, inverters,
muxes, gates and sinks: every pin where the timer propagates that clock) is
measured on the flat design of section 2 at each corner and mode, against the
tightest limit that names the pin's clock. A limit set in the partition's
file, such as one on rx_clk, is applied to rx_clk0 to rx_clk3 over both
levels, which is stricter than applying it to the partition alone.

7 Scan Shift Simulation
=======================

The testbench scan_shift_tb instantiates vtsel_top from the final netlists of
both levels, with the kit's cell models and the kit's SRAM models (FUNCTIONAL,
no specify delays), in the simulator. It holds scan_mode and scan_en at 1,
the functional clocks at 0 and rst_n at 1, and drives scan_clk at 20 ns. It
reads both chain lists: the partition's eight chains stand at scan ports
8N to 8N+7 of every copy N, and the top's at 32 to 39. Each of the 40 scan
inputs gets its own pseudo-random sequence for the longest chain plus 128
cycles. After the run, each chain's length is measured as the shortest delay
at which every later scan output bit equals the bit shifted in that many
edges before, with no unknown bit. The check fails on a port with no chain
in the lists, a measured length other than the listed one, or a chain with
no such delay, and a bit lost in a chain shows as one of these.

8 Results
=========

The results below come from R008, the release sign-off run. make signoff
was run in a fresh clone of commit 1b5334b with an empty build folder. It
laid out both levels, ran the sign-off command on each, which gave SIGNOFF
PASS at both, and then ran make own-checks, which passed all six checks. The
layouts' files are listed below. The hashes are the first 16 hexadecimal
digits of each file's SHA-256.

==============  ===========================  ======================================
Level           File                         SHA-256 (first 16)
==============  ===========================  ======================================
vtsel_line      final.def                    e5cf87c8d493b6ad
vtsel_line      final.gds                    0773d9ce4006a126
vtsel_line      final.v                      a074a0231d2bc8fc
vtsel_top       final.def                    8c99cb63868d89bf
vtsel_top       final.gds                    8928f7e480813a0c
vtsel_top       final.v                      816351b0887ee3b6
==============  ===========================  ======================================

The outcome of each check in R008 is given below.

======================  ========  ==================================================================
Target                  Result    Figures
======================  ========  ==================================================================
check-flat-timing       pass      func setup +1.389 ns and hold +0.053 ns, shift setup +4.099 ns
                                  and hold +0.115 ns, the worst of both corners
check-clock-tree        pass      sys_clk 1.395 ns and 0.285 ns over 2,950 sinks, rx_clk at most
                                  0.614 ns and 0.255 ns over 368 sinks each, at the slow corner
check-utilization       pass      53.57%, aspect 1.504, channels 20.00 to 25.00 um
check-tm2-spacing       pass      114 TopMetal2 shapes, all 6 um wide, no pair closer than 5 um
                                  over a run of more than 50 um
check-clock-slew        pass      no constraint file sets a clock path limit
scan-shift-sim          pass      40 chains as listed (63, 51 and six of 52 flops in each
                                  partition, 336 in each top chain), 464 cycles
======================  ========  ==================================================================

In every flat session of R008 each loaded driver carried parasitics, at the
top and on the flat design, and 320 drivers without load were left out. The
merge joined 312 nets at the partitions' pins. The 98 port delays of sys_clk
and the 348 of scan_clk each count from one top register, whose clock
arrival lies within 1 ps of the mean over the top's own sinks in both modes
and at both corners (make integration-figures). The 22 port delays of each
rx_clk count from the clock edge at its pin. The partition's func
constraints gave 16 exceptions, applied to each of the four copies, and its
shift constraints hold none.

The worst slack of each mode, corner and check in R008 is listed below. The
timer counts 14,326 endpoints in func and 9,969 in shift.

=====  ================  =====  ========  ================================================
Mode   Corner            Check  Slack ns  Worst endpoint
=====  ================  =====  ========  ================================================
func   slow_1p08V_125C   setup  +1.389    u_pair_banks.provision_read[9] D
func   slow_1p08V_125C   hold   +0.189    u_line2/u_pointer_ram.u_macro A_DIN[24]
func   fast_1p32V_m40C   setup  +2.397    u_xc_port.frame_pulse D
func   fast_1p32V_m40C   hold   +0.053    u_line2/u_status_ram.u_macro A_ADDR[5]
shift  slow_1p08V_125C   setup  +4.099    scan_out[25]
shift  slow_1p08V_125C   hold   +0.368    u_line0/u_config_shadow.port_config[4] SCD
shift  fast_1p32V_m40C   setup  +7.564    scan_out[25]
shift  fast_1p32V_m40C   hold   +0.115    u_pair_banks.state_read[127] SCD
=====  ================  =====  ========  ================================================

The worst func setup path starts at u_prov_bank0, and it is the path that
the sign-off command reports worst at the top, at +1.381 ns. The two func
hold paths are the partition's writes into its SRAMs, which the partition's
sign-off also reports worst (+0.178 ns and +0.049 ns). The shift setup path
runs from a register in u_line3 to scan_out[25], where the sign-off command
reports +4.248 ns, 0.149 ns more than the flat check. xc_pair[9], which
missed hold in shift by 0.266 ns in R006 while the flat check's reference
pin lay inside u_line0, now meets it by +0.416 ns at the slow corner and
+0.128 ns at the fast one. These are the slacks of the xc_pair_hold fault run
(section 9) plus the 1 ns that the fault adds.

In shift mode 4,379 D pins were not judged at each corner (section 2). Their
worst setup was +7.162 ns (slow) and +8.424 ns (fast), and their worst hold
-0.827 ns and -0.257 ns. make integration-figures, run in the same clone
after make handoff, gives the hold slack of each as an estimate of a capture
cycle (scan_en at 0 with scan_clk running), a mode that the project does not
define. Every one of these D pins has a timed hold check. Those with a
negative slack are listed below (R008). Each worst path starts at a flop
behind the partition's sys_clk pin and ends at one behind its rx_clk pin,
because in shift scan_clk reaches each partition's rx_clk pin 0.46 to
1.17 ns after its sys_clk pin at the slow corner.

======================================  ==========  ==========  ================
D pins (every copy u_lineN)             Slow count  Fast count  Worst hold ns,
                                                                slow and fast
======================================  ==========  ==========  ================
u_config_shadow.port_config             64          44          -0.827, -0.257
u_load_sync.stage1                      4           2           -0.755, -0.222
======================================  ==========  ==========  ================

The clock trees at the slow corner in R008 are listed below, in ns.

=========  =====  =========  =========  ======  ========
Clock      Sinks  Insertion  Earliest   Skew    Derated
=========  =====  =========  =========  ======  ========
sys_clk    2,950  1.395      1.110      0.285   0.391
rx_clk0    368    0.613      0.359      0.255   0.289
rx_clk1    368    0.614      0.359      0.255   0.289
rx_clk2    368    0.614      0.359      0.255   0.289
rx_clk3    368    0.613      0.358      0.255   0.289
=========  =====  =========  =========  ======  ========

At the fast corner sys_clk reads 0.557 ns and 0.111 ns (0.153 ns with the
derates) and each rx_clk 0.241 ns and 0.096 ns (0.110 ns). Each partition
holds 64 sys_clk sinks, its status SRAM's read clock among them. The
check's sys_clk latency rows equal those of the specification's table
(section 7.1), which make integration-figures gave in the same clone.

After the own checks, make signoff ran the line-clock test (32,523 cycles,
no error), the four-state reset test (5,460 cycles with the line clocks
stopped and again running, no unknown control output), the BER test and the
planted-rejection test, and each passed in R008.

9 Checks Seen to Fail
=====================

The sign-off configuration of the top carries five planted faults as
[[fault]] entries, listed below. The sign-off command's faults check plants
each in a scratch copy of the checkout, runs the command, and passes only
when the command fails with the message given in quotes. In R008 (commit
1b5334b) it passed 5 of 5, and the figures below are taken from its logs.

=================  ======================  ========================================  ==================================
Fault              Command                 Planted                                   Outcome in R008
=================  ======================  ========================================  ==================================
xc_pair_hold       make check-flat-timing  an outside hold of 1 ns on xc_pair[9] in  "FAIL shift slow_1p08V_125C: hold
                                           shift (minimum output delay -1 ns)        slack": -0.584 ns, and -0.872 ns
                                                                                     at the fast corner, xc_pair[9]
                                                                                     the worst hold endpoint at both
weak_clock_buffer  make check-clock-slew   a constraint file with                    "clock pins over their slew
                                           set_max_transition 0.800 -clock_path on   limit": 39 pins at the slow corner
                                           every clock, and the top's 519 clock      in each mode, worst 1.132 ns at
                                           tree cells at their weakest size          clkbuf_2_0_0__00255_/A, none at
                                                                                     the fast corner (0.374 ns)
sys_reset_open     make reset-x-test       the top's sys_clk reset synchronizer      "unknown control output:
                                           with its asynchronous reset tied          cfg_in_ready" from cycle 12, in
                                           inactive in the RTL                       26,511 of 26,512 cycles
broken_chain       make scan-shift-sim     SCD of the tenth flop of the top's        "SCAN SHIFT FAIL": the chain at
                                           first chain tied low in the routed        scan_out[32] shows no length,
                                           netlist                                   first wrong bit after edge 337
stale_second       make line-clock-test    a port's status words from before its     "stale status": port 2 read old
                                           second stop written back after its        words at VT 16 to 21 after its
                                           restart, in the testbench                 restart
=================  ======================  ========================================  ==================================

make check-flat-timing-fault and make check-clock-slew-fault plant the first
two of these faults in build/checks/fault and fail when the check catches
them. Both were run after R008 on a build whose final DEFs equal R008's: the
first failed with shift hold at -0.584 ns (slow) and -0.872 ns (fast), the
second with 39 clock pins over 0.8 ns at the slow corner in each mode
(worst 1.132 ns). With the 0.8 ns limit alone and the tree as built, the
clock slew check passed, worst 0.488 ns (shift, slow).

Each own check was also run once on a bad input when the checks were
written (commit 400caaf), on the layouts of that time, as listed below. The
inputs were made in build/checks/bad and are not kept in the repository.
None of these runs was repeated on the layouts of R008. The runs of
check-flat-timing, check-clock-tree and check-clock-slew predate the session
on the top's layout (section 2), which changed how the constraints are read
but not how parasitics, slack, insertion and slew are judged. The final top
GDS of that time still had narrow lines within 5 um of the TopMetal2 straps,
which R006 removed.

======================  ==================================================  ==================================
Target                  Bad input                                           Outcome
======================  ==================================================  ==================================
check-flat-timing       copy of the constraints with sys_clk at 6.0 ns      fail: setup -1.251 ns (slow),
                        (CHECK_SDC_DIR)                                     -0.231 ns (fast)
check-flat-timing       the top's SPEF alone at the slow corner             fail: 255 drivers annotated
                        (CHECK_SPEF_slow_1p08V_125C)                        only in part
check-flat-timing       flat SPEF with the input pins of the inv_4 cells    fail: the SPEF and the netlists
                        renamed from A to Z                                 disagree
check-clock-tree        flat SPEF with the capacitance of the sys_clk net   fail: insertion 8.980 ns, skew
                        into u_line0 times 300                              7.834 ns
check-utilization       partition DEF with the pointer SRAM 150 um higher,  fail: 43.99% and 1.250, north
                        top DEF with u_line3 10 um higher                   channel 34.74 um
check-utilization       a partition folder that does not exist              fail: file not found
check-tm2-spacing       the final top GDS of that time, and three of the    fail
                        six layouts of section 5
check-clock-slew        an added file with set_max_transition 0.080         fail: 531 pins over in func and
                        -clock_path on sys_clk, rx_clk and scan_clk         550 in shift at the slow corner,
                                                                            16 in shift at the fast one
check-clock-slew        an added file that sets the limit from a variable   fail: value not a number
scan-shift-sim          partition netlist with one flop's SCD tied to 0     fail: the four copies of chain 0
scan-shift-sim          partition chain list with chain 3 at 44 flops       fail: flush shows 45 in every copy
======================  ==================================================  ==================================

make power-tables-fault copies the power files of both levels from a
sign-off output folder (SIGNOFF_DIR) five times into build/checks/fault,
plants one fault in the top of four of the copies, and passes only when the
clean copy passes and each fault fails. It passed on the sign-off output of
R008, with the outcomes below.

=========  ==================================================  =========================================
Copy       Planted                                             Outcome
=========  ==================================================  =========================================
clean      nothing                                             passes
missing    the top's clocks.log removed                        fail: missing file
unparsed   the last field of the first instance line cut       fail: unparsed line, at line 2 of
                                                               instances.tsv
total      the first clock cell's group line removed, so the   fail: clock_power_mw adds up to
           cell counts as combinational                        5.457199 mW, report.json gives 5.499629
partition  the partition's folder removed                      fail: vtsel_line reads 0 W and no
                                                               sign-off folder of it was found
=========  ==================================================  =========================================

10 Not Run and Open Points
==========================

The following was not run or is not covered.

- The shift-mode D pins are not judged (section 2), and no capture mode is
  timed. By the estimate of section 8, 68 D pins at the slow corner and 46
  at the fast one would miss hold in a capture cycle, all on crossings from
  a partition's sys_clk tree into its rx_clk tree (R008).
- The top holds no rx_clk register, so the line inputs' port delays count
  from the rx_clk edge at the top pin, as the constraints document sets
  them for the top. The partition's registers are reached about 1 ns later
  at the slow corner (0.99 ns on average over each partition's rx_clk
  sinks, R008), so the top's line budget is looser in setup and tighter in
  hold than the partition's own, which counts from its registers.
- The bad inputs of section 9 were not repeated on the layouts of R008, and
  the merged SPEF was last compared with separate reads (section 2) on the
  layouts of commit 400caaf.
- At scan_out[25] in shift the flat check finds 0.149 ns less setup slack
  than the sign-off command (R008). The difference has not been traced.
- Flat timing uses the capacitance scale of section 2 for the corners, not
  a minimum and maximum rule set of the kit, which has none.
- Flat timing grounds every coupling capacitance. No crosstalk or noise
  analysis was run.
- The scan simulation runs at zero delay with the kit's models and no
  timing annotation, so it shows the chains' connections and order, not
  their shift timing, which check-flat-timing covers in shift mode.
- The TopMetal2 check measures the parallel run along each merged edge, so a
  run broken by a jog in one of the lines is measured in pieces.
- The power tables' sums pass within 1 nW, so a lost cell that only leaks
  (about 0.04 nW) goes unseen. The grouping of register banks by generate
  index was tried on made-up names only, since neither level has such a
  register.
