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
                        func, shift and capture, slow and fast corners
check-clock-tree        sys_clk insertion and skew over every sink,     sys_clk 5.1 ns and 0.8 ns;    7, 7.1, 7.2
                        its latency by group and behind each clock      rx_clk 2.7 ns and 0.5 ns;
                        gate (reported); rx_clk insertion and skew in   scan_clk 5.1 ns and 0.8 ns,
                        each partition; scan_clk insertion and skew     at the slow corner
                        over every sink in shift and capture, and its
                        arrival at each copy's pins (reported)
check-utilization       partition cells and SRAMs over the core,        52% +- 2 points,              6.1, 6.2
                        core aspect ratio, top channel widths           1.5 +- 0.03, 25 um
check-tm2-spacing       TopMetal2 space beside lines wider than 5 um    5 um where the run            6.2
                        over runs of more than 50 um                    exceeds 50 um
check-clock-slew        slew at every clock tree pin, func, shift and   each set_max_transition       none
                        capture, slow and fast corners                  -clock_path of the mode's
                                                                        constraints at both levels
scan-shift-sim          pattern flush through all 40 chains of the      length as listed, every       3.2
                        final netlists in shift mode                    bit out as shifted in
======================  ==============================================  ============================  ================

Release 1.1 added the checks below, which judge the clock gates, the
enables and the spare cells. They run where their inputs are made, not in
make own-checks, and each exits non-zero when a limit is missed. The column
on the right gives the targets that run each one.

====================  ==============================================  ============================  ======================
Check                 Measures                                        Limit                         Run by
====================  ==============================================  ============================  ======================
activity-check        share of cycles in which each gate enable of    each probe's limit, 0.1% to   make signoff, make ci
                      both levels and each state bank write is        51% (section 8.1)
                      active, workload run on the release 1.2 RTL
sram-activity         enabled, written and needed cycles of every     no needed access without      make signoff, make ci
                      SRAM port of both levels, workload run, and     its enable, a whole fill on
                      the fills of the partitions' write ports        every partition write port
spare check           every spare cell of a finished level against    present, placed, tied, open   make layout-line,
                      its list                                        (section 8.5)                 make layout-top
check-view-modes      the partition's timing view of both modes       every arc, 1 ps on the        make views-line
                      against a func, a func136 and a shift view,     unsafe side, 20 ps beyond,
                      each corner                                     minimum period by verdict
equivalence-line,     each level's synthesized netlist against its    proved equal, each clock      make ci
equivalence-top       RTL                                             gate taken as an enable
floorplan-check       floorplan, scan flops and chains of a level,    each chain on one clock       make ci (partition)
                      a flop's clock followed through clock gates     tree, as listed
hand-off chain trace  scan chains of both levels as delivered, a      each chain on one clock       make handoff
                      flop's clock followed through clock gates       tree
====================  ==============================================  ============================  ======================

Release 1.2 added the checks below for its metal-only change (Avesta-VTSEL
Metal-Only Change). They run in make eco, which make signoff runs after make
gds, and each exits non-zero when it fails.

======================  ==============================================  ============================  ======================
Check                   Measures                                        Limit                         Run by
======================  ==============================================  ============================  ======================
eco-base                final DEFs of make gds against release 1.1's    equal SHA-256                 make eco, make signoff
                        checksums
patch's cell check      every instance's name, cell, place and          none changed                  make eco (eco-line)
                        orientation after the patch against the start
spare check, taken      spares that the patch took                      present, dont_touch, untied,  make eco (eco-line)
spares                                                                  driving (section 8.5)
eco-top-check           the top's final DEF, netlist and database       equal to release 1.1's        make eco (eco-top)
                        against release 1.1's
equivalence-line-eco    the release 1.2 netlist against the release     proved equal                  make ci, make signoff
                        1.2 RTL
status-refresh-test     a disturbed status entry rewritten and the      38,888 rx_clk cycles, then    make ci, make signoff
                        pair switched (Status-Refresh Test)             683 sys_clk cycles
status-refresh-base     the same test on the release 1.1 RTL            must fail                     make ci, make signoff
======================  ==============================================  ============================  ======================

Further targets plant a fault for a run by hand: make
check-flat-timing-fault and make check-clock-slew-fault in
checks/checks.mk, and make check-spares-fault, make activity-faults and make
sram-activity-faults for the checks of release 1.1 (section 10). make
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

python3 checks/signoff_tables.py --build BUILD_DIR prints the tables of
section 9 from the build folder of a make signoff run, in the order in
which section 9 gives them. It reads both levels' sign-off reports, the own
checks' logs and worst-path reports, the SRAM activity, spare, view-mode and
hand-off results, and the final layouts. A mode that the run's sign-off
configuration holds at neither level is left out with a note. It fails on a
missing file, a line that cannot be parsed, a mode that the sign-off holds
at one level only, or a mode of the sign-off that a check's log lacks. It is
not a check and not part of make own-checks.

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

One session is run for each mode (func, func136, shift and capture) and
corner. func136, the mode of the 136.08 MHz grade (specification, section
8), was added after R012, so the results of section 9 hold none of it. A
mode whose constraint file is missing at either level fails before any read.
The session reads the cell and SRAM Liberty of the corner (the SRAMs' fast
view is at m55C), both final netlists, links vtsel_top and reads the merged
SPEF. Every driver that has a load must carry parasitics, in the top's
session below and in the flat one. Drivers of unloaded nets (the unused read
outputs of the SRAMs' write ports and the open outputs of the spare cells)
are counted and left out. A warning of the timer that the SPEF names a pin
or node that the netlists lack also fails the check, since the two would
then come from different layouts. The top's constraints of the mode are
first read in a session of the top's own routed database, with the partition
by its timing view and the top's own parasitics, as sign-off reads them.
There the port-budget helper finds the mean clock arrival over the top's
registers, and the constraints are written out with its reference pins
resolved. The flat session then reads that file with propagated clocks, so
every sys_clk and scan_clk port budget counts from a top register, as the
specification's budgets do, and never from a register inside a partition.
The top holds no rx_clk register, so the line inputs' budgets count from the
rx_clk edge at the top pin (section 11). Each session lists the reference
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
SCE at 1 on that flop, so no D pin is left out in func or capture mode,
where scan_en is an input timed on scan_clk. A capture cycle is therefore
judged at these D pins in capture mode.

Since release 1.3 capture is timed from its own constraints at both levels,
vtsel_top.capture.sdc and vtsel_line.capture.sdc. There every clock mux
passes scan_clk, and the crossings between each partition's sys_clk and
rx_clk trees are timed as paths of scan_clk with no exception. In R012 the
flat check read +5.015 ns of setup and +0.242 ns of hold at the slow corner
and +7.737 ns and +0.066 ns at the fast one (section 9).

Before the change the repository held no capture constraints, and
check-flat-timing failed in capture (make check-flat-timing at commit
5f5f992). As a trial, scratch copies of the shift files without the case
analysis on scan_en were timed on the release 1.2 layouts at that commit.
Capture then missed hold by 0.805 ns at the slow corner and 0.196 ns at the
fast one, both at u_line3/u_load_sync.stage1, a crossing from the
partition's sys_clk tree into its rx_clk tree. scan_clk reached the rx_clk
pins of u_line2 and u_line3 about 1 ns after their sys_clk pins (section
3.1). These figures are not those of the project's capture constraints.

3 Clock Trees
=============

The check runs at both corners in func, shift and capture on the flat design
of section 2. The sinks are the clock pins of every register and SRAM. A
sink that no clock reaches fails. Insertion is the late rising arrival at a
sink less that at the reference, and skew is the spread of the late arrivals
over the sinks. The spread from the earliest early arrival to the latest
late one, which holds the 5% derates, is given beside it and not judged.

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

A spare flop, whose clock pin is tied low, is counted apart and is not a
sink. Every other register or SRAM clock pin that no clock reaches fails.

Every clock gate (sg13g2_slgcp and sg13g2_lgcp cells) is listed with its
clock, the number of sinks behind it and the arrival at its clock pin and at
its earliest and latest sink, in clock_tree_CORNER.txt. The sinks behind a
gate are found by following its output through buffers and inverters. A gate
that drives no sink fails. The sys_clk sinks are then split into those
behind a gate and the others, and the latency of each group is given as
minimum, mean and maximum. These rows are reported and not judged, but both
groups belong to the sys_clk sinks on which the insertion and skew limits
bind.

3.1 scan_clk in Shift and Capture
---------------------------------

In shift and capture every sink of both levels must be reached by scan_clk
and by no other clock, and every copy must hold scan_clk sinks. Insertion
counts from the scan_clk top pin and skew spans every sink. scan_clk is held
to the sys_clk targets of 5.1 ns and 0.8 ns (specification, section 7),
which the specification does not set for scan_clk itself, at the slow corner
and is reported at the fast one. Latency rows give each copy's sys_clk and
rx_clk pins, each copy's sinks and the top's sinks, in
clock_tree_MODE_CORNER.txt.

In capture one scan_clk edge reaches each copy's rx_clk and sys_clk pins at
different times. The check reports for each copy the arrival at both pins
from the scan_clk top pin and their difference (rx_clk less sys_clk), and
with the derates the range from the rx_clk pin's early arrival less the
sys_clk pin's late one to the rx_clk pin's late arrival less the sys_clk
pin's early one. A RESULT line gives the minimum and maximum over the
copies. This is the window that the partition's capture constraints state:
the check reads that window from the partition's capture file, as the
source latency of scan_clk_rx, and fails at either corner where the range
with the derates leaves it. A hierarchical pin has no arrival, so the
arrival at a pin is the earliest late arrival at its first cells inside the
copy, which adds the partition's short wire to them.

The figures of the release 1.2 layouts are given below as the figures
before the change, from make check-clock-tree at commit 5f5f992
(2026-12-26). Shift was run with the constraints of that commit. Capture,
whose constraints the repository did not hold then, was run with the
scratch copies of section 2 and gave the same tree figures as shift. The
check failed on the skew at the slow corner.

=======  ===============  =====  =========  ========  ==========  ========
Mode     Corner           Sinks  Insertion  Skew      Derated     Result
                                 ns         ns        spread ns
=======  ===============  =====  =========  ========  ==========  ========
shift    slow_1p08V_125C  4,436  4.646      1.708     1.988       fail
shift    fast_1p32V_m40C  4,436  1.620      0.539     0.642       reported
capture  slow_1p08V_125C  4,436  4.646      1.708     1.988       fail
capture  fast_1p32V_m40C  4,436  1.620      0.539     0.642       reported
=======  ===============  =====  =========  ========  ==========  ========

The earliest sink is the top SRAM clock u_prov_bank0.u_macro/A_CLK (2.938 ns
at the slow corner) and the latest u_line3's
u_rx_pipeline.pointer_field_write[20] (4.646 ns). The skew comes from the
rx_clk pins of u_line2 and u_line3, which scan_clk reaches about 1 ns after
their sys_clk pins, where u_line0 and u_line1 see about 0.1 ns. The capture
window of each copy is given in the table below, in ns from the scan_clk top
pin.

=======  ===============  ======  =======  ==========  ===============
Copy     Corner           rx_clk  sys_clk  Difference  With derates
=======  ===============  ======  =======  ==========  ===============
u_line0  slow_1p08V_125C  2.952   2.864    0.087       -0.194 to 0.360
u_line1  slow_1p08V_125C  2.984   2.877    0.107       -0.177 to 0.381
u_line2  slow_1p08V_125C  3.891   2.894    0.997       0.627 to 1.273
u_line3  slow_1p08V_125C  3.906   2.877    1.030       0.658 to 1.303
u_line0  fast_1p32V_m40C  0.987   1.045    -0.058      -0.152 to 0.041
u_line1  fast_1p32V_m40C  1.013   1.050    -0.037      -0.134 to 0.063
u_line2  fast_1p32V_m40C  1.301   1.056    0.245       0.121 to 0.346
u_line3  fast_1p32V_m40C  1.313   1.051    0.263       0.137 to 0.363
=======  ===============  ======  =======  ==========  ===============

Over the copies the difference runs from 0.087 to 1.030 ns at the slow
corner (-0.194 to 1.303 ns with the derates) and from -0.058 to 0.263 ns at
the fast one (-0.152 to 0.363 ns).

Release 1.3 balances scan_clk by delay on the scan legs of the top's clock
muxes (Floorplan, section 2.7), and the partition's capture constraints
state a window of -0.600 to +0.100 ns for the difference. In R012 scan_clk
reads 2.500 ns of insertion and 0.505 ns of skew (0.695 ns with the
derates) at the slow corner in shift and capture, and the difference with
the derates runs from -0.375 to +0.065 ns at the slow corner and from
-0.135 to +0.035 ns at the fast one, inside the window (section 9).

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

Each mode (func, func136, shift and capture) is judged against the clock
path limits of its own constraint files, vtsel_top.MODE.sdc and
vtsel_line.MODE.sdc. Each file is read, with the files that it sources, for
set_max_transition with -clock_path. A missing file, a command whose value or clocks cannot be
read, a source that cannot be followed, or a set_max_transition in a form
not understood fails the mode, which is then not measured.

The slew at every pin of every clock tree is measured on the flat design of
section 2 at both corners. These are the ports, the partitions' clock pins,
buffers, inverters, clock gates, muxes and the register and SRAM clock pins,
every pin where the timer propagates a clock. A limit of the top's file
binds every pin of its clocks at both levels. A limit of the partition's
file names the partition's clocks and binds, inside each copy, the top
clocks that reach that clock's ports there (the partition's rx_clk is
rx_clk2 in u_line2 in func, and scan_clk in shift and capture). Where both
bind a pin, the tighter applies.

A mode fails where a pin is over its limit, where either file sets no clock
path limit, where a clock that a file creates has no limit in that file, and
where a limit names a clock that the mode lacks. For each mode and corner
the check reports the worst pin of each clock and overall (the RESULT line),
and lists the pins over, the 20 worst in the log and every one in
clock_slew_MODE_CORNER.txt.

Since release 1.3 the constraints of every mode at both levels, capture
included, set a clock path limit of 0.5 ns on every clock. Before the
change no committed constraint file set a clock path limit and the capture
files were missing, so the check failed in every mode on the release 1.2
layouts (make check-clock-slew at commit 5f5f992). The 0.5 ns limit was
then tried on scratch copies of the constraints, with capture made from
shift as in section 2, in the run Clock Slew Check on Release 1.2 at 0.5 ns
(make check-clock-slew at commit 5f5f992, 2026-12-26). Its results, the
figures before the change, are given below.

=======  ===============  ===========  ====  ========  ================================
Mode     Corner           Clock pins   Over  Worst ns  Worst pin
=======  ===============  ===========  ====  ========  ================================
func     slow_1p08V_125C  7,997        0     0.180     u_line0/clkbuf_leaf_0__0168_/A
func     fast_1p32V_m40C  7,997        0     0.077     u_line0/clkbuf_leaf_0__0168_/A
shift    slow_1p08V_125C  7,995        6     1.017     u_sys_clock_mux.u_mux/A1
shift    fast_1p32V_m40C  7,995        0     0.358     u_sys_clock_mux.u_mux/A1
capture  slow_1p08V_125C  7,995        6     1.017     u_sys_clock_mux.u_mux/A1
capture  fast_1p32V_m40C  7,995        0     0.358     u_sys_clock_mux.u_mux/A1
=======  ===============  ===========  ====  ========  ================================

The six pins over lie on the scan_clk path from its pin to the clock
muxes: u_sys_clock_mux.u_mux/A1 1.017 ns, rebuffer1740/A 1.011 ns,
load_slew3980/X 1.005 ns, u_rx_clock_mux3.u_mux/A1 0.630 ns,
u_rx_clock_mux2.u_mux/A1 0.629 ns and rebuffer1738/Y 0.628 ns. The scan_clk
pin drives an sg13g2_buf_1, which drives an sg13g2_buf_2 (load_slew3980), and
the top's other clock pins get an sg13g2_buf_8 before the tree. In func the
worst pins, 0.180 ns at the slow corner, are the same rx_clk tree pin in
each copy, and the worst sys_clk pin reads 0.168 ns.

Release 1.3 replaced those cells by the scan legs (Floorplan, section 2.7).
In R012 no pin is over its limit in any mode, and the worst pin reads
0.198 ns at the slow corner and 0.071 ns at the fast one in func, shift and
capture alike (section 9).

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

8 Clock Gates, Enables and Spares
=================================

8.1 Gate Activity
-----------------

A clock gate whose enable is held at 1 changes no port, so the bench cannot
see it (Verification, section 6.3). make activity-check runs the bench's
workload run (test workload, seed 1) with probes on the enables of the clock
gates of both levels, on the writes of the four state banks and on the MEN
of both provisioning banks, and counts
the cycles of each probe's clock in which the probe is 1. The run reads the
release 1.2 RTL, the copy of rtl/ with the patches of eco/rtl that make
writes to build/eco. The event log's entry gates are probed as the log's
entry write and as entry 0's own enable. The check fails on a probe over its
limit, a probe with an unknown value, a probe not measured or a probe
without a limit.

The top's limits are upper bounds from the design, listed below.

========================================  =====  ============================================
Probes                                    Limit  Reason
========================================  =====  ============================================
state_read0 to state_read3                25%    a state bank is read in one cycle of four
provision_read0, provision_read1          51%    the sweep reads a provisioning bank in one
                                                 cycle of two, plus configuration reads
provision_bank0_enable,                   51%    MEN of each provisioning bank, for the same
provision_bank1_enable                           reads and the initialization writes
state_bank0_write to state_bank3_write    1%     written after reset and where a visit
                                                 changes the pair's state
16 other probes                           2%     banks loaded on events of the workload
========================================  =====  ============================================

Two more probes count the edges of two gated clocks, state_read0's and
entry 0's. Their limit of 100% cannot fail, and they are reported only.

The six clock gates of each partition (specification, section 3.5) are
probed in all four partitions, u_line0 to u_line3, as line0_shadow to
line3_status_data. Their limits come from the measured duty, because the
duty of most of them is set by the bench's line streams and configuration
writes rather than by the design. Each limit is the highest duty of the four
partitions plus a margin. The pointer and status data gates open with SRAM
writes, which follow the line's bytes, and the four partitions lie within 0.2
points of each other, so these get 2 points and are rounded up to a whole
percent. The other four gates open once a multiframe or on a configuration
change, in at most 66 cycles of the run, and their limit of 0.1% is over four
times the highest of them.

The table below gives each gate's duty as a share of its own clock's cycles,
lowest and highest of the four partitions, for release 1.1 and release 1.2,
with the limit. The release 1.2 figures are from make activity-check at
commit 94025d5, and those of release 1.1 from make activity at the same
commit with the same probe list and ACTIVITY_ROOT set to the checkout, which
reads rtl/. The run covers 423,817 sys_clk cycles and 281,311 to 282,478
rx_clk cycles a partition.

=========================================  =======  ================  ================  =========
Gate                                       Clock    Release 1.1 (%)   Release 1.2 (%)   Limit (%)
=========================================  =======  ================  ================  =========
u_config_shadow.u_shadow_clock_gate        sys_clk  0.0005 to 0.0019  0.0005 to 0.0019  0.1
u_config_shadow.u_port_config_clock_gate   rx_clk   0.0039 to 0.0060  0.0039 to 0.0060  0.1
u_rx_pipeline.u_multiframe_clock_gate      rx_clk   0.0178 to 0.0234  0.0178 to 0.0234  0.1
u_rx_pipeline.u_settings_clock_gate        rx_clk   0.0014 to 0.0018  0.0014 to 0.0018  0.1
u_rx_pipeline.u_pointer_data_clock_gate    rx_clk   10.918 to 11.082  10.918 to 11.082  14
u_rx_pipeline.u_status_data_clock_gate     rx_clk   2.157 to 2.521    6.663 to 6.830    9
=========================================  =======  ================  ================  =========

Release 1.2 rewrites every status entry at its VT's V2 byte (specification,
section 5.4), which adds 4.2 to 4.6 points to the status data gate. Every
other probe of both levels counts the same cycles on both releases. The
multiframe figures mix the full multiframes of the workload's start with the
compact ones after it (Verification, section 3), so they are far above the
0.0026% of an STS-12 line. A probe of the gated clock behind u_line0's status
data gate, line0_status_data_edges, counts 18,791 edges, one for each cycle
with the gate's enable at 1, and like the top's edge probes it is reported
only. make activity-check took 1 min 27 s with four threads, against 1 min
25 s for the top's probes alone at commit 8cb9268.

8.2 SRAM Activity
-----------------

make sram-activity runs the same workload with monitors on every SRAM port
of both levels: three two-port SRAMs in each partition and the six banks of
the top. For each port it counts the clock cycles, the enabled cycles, the
writes and the needed accesses by the rules of the specification (section
2.2). An overhead context read is needed one rx_clk cycle after the pointer
context read of a V2 byte or of a payload byte whose stored pointer state is
NORM, and the test fails where an overhead read port is enabled in a cycle
without such a read (EXACT lines). The waste of the other ports is reported
and not judged. A fill monitor on each partition write port
follows the fill after every rx_clk reset. The test fails on a port without
a clock cycle or an enabled cycle, a needed read without its enable, a write
port without a whole fill, a fill error, a table of other than 30 rows, or
a bench run that does not end in BENCH PASS.

8.3 Equivalence with Clock Gates
--------------------------------

make equivalence-line and make equivalence-top prove each level's
synthesized netlist equal to its RTL. A library clock gate in the netlist
may stand for the enable of the flip-flops behind it, so every gate of the
RTL's clock gate wrapper is proved as an enable. The SRAMs, and at the top
the four partitions, are compared at their pins alone. The registers are
matched freely rather than one to one, the reference may start in any
state, and glitches on clocks and resets are not looked for (section 11).
The proof reads the synthesized netlist, not the final one of the layout.

8.4 Scan Chains through Clock Gates
-----------------------------------

Each chain must stay on one clock tree, because a flop on another tree
could miss hold at the crossing in shift. scan_en opens every clock gate,
so a gated flop shifts on the clock of the gate's own tree. The floorplan
check (make floorplan-check) and the hand-off's chain trace (make handoff)
therefore follow a flop's clock from its pin through buffers, inverters and
clock gates to its source, as the scan stitch does. Before this, both took a
gate's output for the root of a tree, and both failed on the release 1.1
layouts with every gated chain read as crossing trees. The floorplan check
also counts the chained flops against the scan flops, needs eight chains of
at most 400 flops ending at their own scan outputs, and fails a chain that
ends on a synchronizer's first stage.

8.5 Spare Cells
---------------

At the end of each layout the spare check reads the final database against
the level's spares.txt (Floorplan, section 3.4). It fails where a spare is
missing, has changed its cell, is not placed, has an input that is not held
by a tie cell of its own group, has a connected output or clock net, or has
the wrong dont_touch setting, or where a tie cell drives more than eight
inputs or a spare that the list does not hold is found.

After a metal-only change the list holds only the spares still free, and
spares_used.txt beside it names those that the change took. The check then
also fails where a taken spare is missing, is still on the free list, has
lost dont_touch, has an open pin or an input still on a tie cell, or drives
nothing.

8.6 Partition View Modes
------------------------

make check-view-modes, the last step of make views-line, writes a func, a
func136, a shift and a capture view of each corner on the parasitics that
the merged view read, and compares them arc by arc with the merged view
(Timing Constraints, section 9). It fails where the merged view lacks an arc
of any mode, is more than 1 ps on the unsafe side of the worst mode, or more
than 20 ps beyond it (700 ps for rst_n, whose merged arcs hold paths to the
SRAM enables that no mode has), and on any Liberty text that it does not
understand. With rst_n held to 20 ps it failed on the release 1.5 partition,
at 646.9 ps of excess on the hold arc to rx_clk at the slow corner. A
clock pin's minimum period is judged against the period that each mode's
constraints give the pin, and fails where the merged view and the mode's own
view disagree on pass or fail. On release 1.3's views it failed at the slow
corner in func136, where the merged view read 7.487 ns, the func136 view
7.108 ns and the period is 7.349 ns (Integration Notes, section 10.3).

9 Results
=========

The results below come from R017, the release 1.8 sign-off run. make signoff
SIGNOFF_ARGS=--record THREADS=8 was run in a fresh clone of commit 920c762
with an empty build folder, and make handoff THREADS=8 after it. It rebuilt
releases 1.7 and 1.6 from their own commits, laid out both levels, ran the
sign-off command on each, which gave SIGNOFF PASS at both in func, func136,
shift and capture with the lock check, and then ran make own-checks, whose
seven checks passed, and every target after them to its end
(runs/R017_release_1_8.rst). The tables of this section were printed by
checks/signoff_tables.py on the run's build folder after make handoff.

The figures of release 1.7 (R016) are given in the text where they are
compared, as the figures before the change. The layouts' files are listed
below. The hashes are the first 16 hexadecimal digits of each file's
SHA-256.

==========  =========  ==================
Level       File       SHA-256 (first 16)
==========  =========  ==================
vtsel_line  final.def  6aa05ab7a1fa8dce
vtsel_line  final.gds  24bc612f9121b34f
vtsel_line  final.v    c3b27d62a3709959
vtsel_top   final.def  7e7d422898b9a165
vtsel_top   final.gds  e279d1eb4080306b
vtsel_top   final.v    31d2926a1b65b361
==========  =========  ==================

The outcome of each own check in R017 is given below. The utilization
check passes at 53.43%, as in R016, since the partition's final DEF is
R016's.

=================  ======  ==================================================================
Target             Result  Figures
=================  ======  ==================================================================
check-flat-timing  pass    func setup +1.393 ns and hold +0.066 ns, func136 setup +0.206 ns
                           and hold +0.066 ns, shift setup +5.689 ns and hold +0.058 ns,
                           capture setup +4.204 ns and hold +0.058 ns, the worst of both
                           corners
check-clock-tree   pass    func sys_clk 1.967 ns and 0.437 ns over 2,974 sinks, func rx_clk
                           at most 0.759 ns and 0.328 ns over 371 sinks each, func136 sys_clk
                           1.967 ns and 0.437 ns over 2,974 sinks, func136 rx_clk at most
                           0.759 ns and 0.328 ns over 371 sinks each, shift scan_clk 2.556 ns
                           and 0.456 ns over 4,458 sinks, capture scan_clk 2.556 ns and
                           0.456 ns over 4,458 sinks, at the slow corner, 108 clock gates
                           listed
check-utilization  pass    53.43%, aspect 1.504, channels 20.00 to 25.00 um
check-tm2-spacing  pass    114 TopMetal2 shapes, widths 6.0 um, 0 pairs closer than 5 um over
                           a run of more than 50 um
check-clock-slew   pass    worst 0.189 ns against 0.500 ns (slow), 0 pins over; worst
                           0.080 ns against 0.500 ns (fast), 0 pins over, in func, func136,
                           shift and capture
scan-shift-sim     pass    40 chains as listed (52 to 64 flops in the partitions, 337 to 338
                           at the top), 466 cycles
=================  ======  ==================================================================

The sign-off command's worst slack of each level, mode and corner in R017 is
listed below, as its report gives it.

==========  =======  ===============  ========  =======
Level       Mode     Corner           Setup ns  Hold ns
==========  =======  ===============  ========  =======
vtsel_line  func     slow_1p08V_125C    +1.416   +0.205
vtsel_line  func     typ_1p20V_25C      +2.358   +0.130
vtsel_line  func     fast_1p32V_m40C    +2.640   +0.064
vtsel_line  func136  slow_1p08V_125C    +0.229   +0.205
vtsel_line  func136  typ_1p20V_25C      +1.171   +0.130
vtsel_line  func136  fast_1p32V_m40C    +1.453   +0.064
vtsel_line  shift    slow_1p08V_125C    +7.224   +0.322
vtsel_line  shift    typ_1p20V_25C      +8.084   +0.186
vtsel_line  shift    fast_1p32V_m40C    +8.563   +0.107
vtsel_line  capture  slow_1p08V_125C    +5.614   +0.322
vtsel_line  capture  typ_1p20V_25C      +6.885   +0.186
vtsel_line  capture  fast_1p32V_m40C    +7.602   +0.102
vtsel_top   func     slow_1p08V_125C    +1.389   +0.277
vtsel_top   func     typ_1p20V_25C      +2.249   +0.155
vtsel_top   func     fast_1p32V_m40C    +2.429   +0.079
vtsel_top   func136  slow_1p08V_125C    +0.202   +0.277
vtsel_top   func136  typ_1p20V_25C      +1.062   +0.155
vtsel_top   func136  fast_1p32V_m40C    +1.242   +0.079
vtsel_top   shift    slow_1p08V_125C    +5.749   +0.219
vtsel_top   shift    typ_1p20V_25C      +7.224   +0.117
vtsel_top   shift    fast_1p32V_m40C    +8.018   +0.053
vtsel_top   capture  slow_1p08V_125C    +4.218   +0.219
vtsel_top   capture  typ_1p20V_25C      +6.187   +0.117
vtsel_top   capture  fast_1p32V_m40C    +7.345   +0.053
==========  =======  ===============  ========  =======

The flat check's worst slack of each mode, corner and check in R017 is
listed below, with the endpoints that the timer counts.

=======  ===============  =====  ========  =========  ========================================
Mode     Corner           Check  Slack ns  Endpoints  Worst endpoint
=======  ===============  =====  ========  =========  ========================================
func     slow_1p08V_125C  setup    +1.393     14,563  u_pair_banks.provision_read[7] D
func     slow_1p08V_125C  hold     +0.213     14,563  u_line0/u_overhead_ram.u_macro A_DIN[10]
func     fast_1p32V_m40C  setup    +2.426     14,563  u_xc_port.frame_pulse D
func     fast_1p32V_m40C  hold     +0.066     14,563  u_line0/u_overhead_ram.u_macro B_ADDR[5]
func136  slow_1p08V_125C  setup    +0.206     14,563  u_pair_banks.provision_read[7] D
func136  slow_1p08V_125C  hold     +0.213     14,563  u_line0/u_overhead_ram.u_macro A_DIN[10]
func136  fast_1p32V_m40C  setup    +1.239     14,563  u_xc_port.frame_pulse D
func136  fast_1p32V_m40C  hold     +0.066     14,563  u_line0/u_overhead_ram.u_macro B_ADDR[5]
shift    slow_1p08V_125C  setup    +5.689     10,143  scan_out[26]
shift    slow_1p08V_125C  hold     +0.257     10,143  u_pair_banks.state_read[101] SCD
shift    fast_1p32V_m40C  setup    +7.981     10,143  scan_out[26]
shift    fast_1p32V_m40C  hold     +0.058     10,143  u_pair_banks.state_read[101] SCD
capture  slow_1p08V_125C  setup    +4.204     19,086  u_event_log.entries[1776] RESET_B
capture  slow_1p08V_125C  hold     +0.224     19,086  u_xc_port.frame_pulse D
capture  fast_1p32V_m40C  setup    +7.358     19,086  u_event_log.entries[1776] RESET_B
capture  fast_1p32V_m40C  hold     +0.058     19,086  u_pair_banks.state_read[101] SCD
=======  ===============  =====  ========  =========  ========================================

The worst func and func136 setup path is a provisioning SRAM read into
u_pair_banks.provision_read[7], as in R016 (bit 3 then). The func hold path
ends at a data pin of u_line0's overhead SRAM at the slow corner and at an
address pin of the same SRAM at the fast one. The worst capture setup figure
is the recovery check from rst_n to the reset pin of
u_event_log.entries[1776]. In R016 the flat check read func setup +1.226 ns
and hold +0.066 ns, func136 setup +0.039 ns, shift setup +5.627 ns and hold
+0.071 ns, and capture setup +3.760 ns and hold +0.071 ns.

In shift mode the D pins below were not judged (section 2); capture times
them with scan_en at 0, and none misses. R016 left 4,406 unjudged as well.

=====  ===============  ======  ==============  =============
Mode   Corner           D pins  Worst setup ns  Worst hold ns
=====  ===============  ======  ==============  =============
shift  slow_1p08V_125C   4,406          +7.077         +0.224
shift  fast_1p32V_m40C   4,406          +8.492         +0.062
=====  ===============  ======  ==============  =============

The clock trees in R017 are listed below by mode and corner. func and
func136 read the same trees.

=======  ===============  ========  =====  ============  ===========  =======  ==========
Mode     Corner           Clock     Sinks  Insertion ns  Earliest ns  Skew ns  Derated ns
=======  ===============  ========  =====  ============  ===========  =======  ==========
func     slow_1p08V_125C  sys_clk   2,974         1.967        1.530    0.437       0.583
func     slow_1p08V_125C  rx_clk0     371         0.759        0.430    0.328       0.369
func     slow_1p08V_125C  rx_clk1     371         0.759        0.431    0.328       0.369
func     slow_1p08V_125C  rx_clk2     371         0.759        0.431    0.328       0.369
func     slow_1p08V_125C  rx_clk3     371         0.759        0.430    0.328       0.369
func     fast_1p32V_m40C  sys_clk   2,974         0.786        0.600    0.186       0.243
func     fast_1p32V_m40C  rx_clk0     371         0.318        0.184    0.134       0.152
func     fast_1p32V_m40C  rx_clk1     371         0.319        0.184    0.134       0.152
func     fast_1p32V_m40C  rx_clk2     371         0.319        0.184    0.134       0.152
func     fast_1p32V_m40C  rx_clk3     371         0.318        0.184    0.134       0.152
func136  slow_1p08V_125C  sys_clk   2,974         1.967        1.530    0.437       0.583
func136  slow_1p08V_125C  rx_clk0     371         0.759        0.430    0.328       0.369
func136  slow_1p08V_125C  rx_clk1     371         0.759        0.431    0.328       0.369
func136  slow_1p08V_125C  rx_clk2     371         0.759        0.431    0.328       0.369
func136  slow_1p08V_125C  rx_clk3     371         0.759        0.430    0.328       0.369
func136  fast_1p32V_m40C  sys_clk   2,974         0.786        0.600    0.186       0.243
func136  fast_1p32V_m40C  rx_clk0     371         0.318        0.184    0.134       0.152
func136  fast_1p32V_m40C  rx_clk1     371         0.319        0.184    0.134       0.152
func136  fast_1p32V_m40C  rx_clk2     371         0.319        0.184    0.134       0.152
func136  fast_1p32V_m40C  rx_clk3     371         0.318        0.184    0.134       0.152
shift    slow_1p08V_125C  scan_clk  4,458         2.556        2.100    0.456       0.656
shift    fast_1p32V_m40C  scan_clk  4,458         1.053        0.858    0.194       0.276
capture  slow_1p08V_125C  scan_clk  4,458         2.556        2.100    0.456       0.656
capture  fast_1p32V_m40C  scan_clk  4,458         1.053        0.858    0.194       0.276
=======  ===============  ========  =====  ============  ===========  =======  ==========

sys_clk reaches 2,974 sinks and scan_clk 4,458, one more than in R016: the
flop of pending_is_status. In R016 sys_clk read 1.921 ns and 0.368 ns,
rx_clk 0.759 ns and 0.328 ns and scan_clk 2.624 ns and 0.479 ns at the slow
corner.

The arrival of scan_clk at each copy's rx_clk and sys_clk pins in capture is
listed below, from the scan_clk top pin, with the window that the
partition's capture constraints state.

=======  ===============  =========  ==========  =============  ================  ================
Copy     Corner           rx_clk ns  sys_clk ns  Difference ns  With derates ns   Window ns
=======  ===============  =========  ==========  =============  ================  ================
u_line0  slow_1p08V_125C      1.764       2.027         -0.264  -0.432 to -0.071  -0.600 to +0.100
u_line1  slow_1p08V_125C      1.738       2.001         -0.263  -0.429 to -0.073  -0.600 to +0.100
u_line2  slow_1p08V_125C      1.726       2.010         -0.284  -0.449 to -0.093  -0.600 to +0.100
u_line3  slow_1p08V_125C      1.670       1.981         -0.312  -0.471 to -0.123  -0.600 to +0.100
u_line0  fast_1p32V_m40C      0.735       0.816         -0.081  -0.151 to -0.003  -0.600 to +0.100
u_line1  fast_1p32V_m40C      0.733       0.808         -0.075  -0.145 to +0.002  -0.600 to +0.100
u_line2  fast_1p32V_m40C      0.727       0.823         -0.096  -0.166 to -0.018  -0.600 to +0.100
u_line3  fast_1p32V_m40C      0.715       0.815         -0.100  -0.168 to -0.023  -0.600 to +0.100
=======  ===============  =========  ==========  =============  ================  ================

Every copy is reached at its rx_clk pin before its sys_clk pin, by 0.263 to
0.312 ns at the slow corner (0.177 to 0.282 ns in R016), and every figure
with derates lies inside the window.

The check found 108 clock gates in R017, as in R016. They are summarized
below, with the arrival at the gates' clock pins and at the sinks behind
them, from the clock's source.

=======  ===============  =====  =====  =================  ===============
Clock    Corner           Gates  Sinks  Gate clock pin ns  Sinks behind ns
=======  ===============  =====  =====  =================  ===============
sys_clk  slow_1p08V_125C     88  2,403  0.943 to 1.440     1.707 to 1.967
rx_clk0  slow_1p08V_125C      5    107  0.696 to 0.721     1.073 to 1.176
rx_clk1  slow_1p08V_125C      5    107  0.698 to 0.722     1.074 to 1.177
rx_clk2  slow_1p08V_125C      5    107  0.699 to 0.723     1.075 to 1.178
rx_clk3  slow_1p08V_125C      5    107  0.696 to 0.720     1.072 to 1.175
sys_clk  fast_1p32V_m40C     88  2,403  0.364 to 0.566     0.674 to 0.786
rx_clk0  fast_1p32V_m40C      5    107  0.297 to 0.307     0.451 to 0.493
rx_clk1  fast_1p32V_m40C      5    107  0.298 to 0.308     0.451 to 0.493
rx_clk2  fast_1p32V_m40C      5    107  0.298 to 0.308     0.452 to 0.493
rx_clk3  fast_1p32V_m40C      5    107  0.297 to 0.307     0.451 to 0.492
=======  ===============  =====  =====  =================  ===============

The sys_clk latency of the two groups of sinks is listed below, from the top
pin, as minimum, mean and maximum.

===============  =====  ===================  ===================
Group            Sinks  Slow ns              Fast ns
===============  =====  ===================  ===================
sys_clk gated    2,403  1.707, 1.791, 1.967  0.674, 0.705, 0.786
sys_clk ungated    571  1.530, 1.763, 1.831  0.600, 0.693, 0.719
===============  =====  ===================  ===================

The clock slew of each mode and corner in R017 is listed below, against the
limit of the mode's constraints (section 6).

=======  ===============  ==========  ====  ========  ========  =========================================
Mode     Corner           Clock pins  Over  Worst ns  Limit ns  Worst pin
=======  ===============  ==========  ====  ========  ========  =========================================
func     slow_1p08V_125C       7,979     0     0.189     0.500  u_line0/clkbuf_leaf_0__0167_/A (rx_clk0)
func     fast_1p32V_m40C       7,979     0     0.080     0.500  u_line0/clkbuf_leaf_0__0167_/A (rx_clk0)
func136  slow_1p08V_125C       7,979     0     0.189     0.500  u_line0/clkbuf_leaf_0__0167_/A (rx_clk0)
func136  fast_1p32V_m40C       7,979     0     0.080     0.500  u_line0/clkbuf_leaf_0__0167_/A (rx_clk0)
shift    slow_1p08V_125C       8,005     0     0.189     0.500  u_line0/clkbuf_leaf_0__0167_/A (scan_clk)
shift    fast_1p32V_m40C       8,005     0     0.080     0.500  u_line0/clkbuf_leaf_0__0167_/A (scan_clk)
capture  slow_1p08V_125C       8,005     0     0.189     0.500  u_line0/clkbuf_leaf_0__0167_/A (scan_clk)
capture  fast_1p32V_m40C       8,005     0     0.080     0.500  u_line0/clkbuf_leaf_0__0167_/A (scan_clk)
=======  ===============  ==========  ====  ========  ========  =========================================

The worst pin at both corners is the input of a leaf buffer of a
partition's rx_clk tree, which carries scan_clk in shift and capture. In
R016 the worst pin read 0.196 ns (slow), at a buffer of the top's sys_clk
tree, and 0.080 ns (fast).

The checks of release 1.1 that make signoff and make handoff run gave the
results below in R017.

====================  ======  ==================================================================
Check                 Result  Figures
====================  ======  ==================================================================
sram-activity         pass    30 ports and 4 overhead NORM counts; at least 9 fills on each of
                              12 partition write ports, 0 fill errors
spare check           pass    partition 30 gates and 9 tie cells in 3 groups, top 100 gates and
                              30 tie cells in 10 groups
check-view-modes      pass    164 arcs a corner against func, func136, shift and capture, 8 only
                              in the merged view, largest excess 0.0 ps (slow), 0.0 ps (typ),
                              0.0 ps (fast), largest shortfall 0.0 ps
hand-off chain trace  pass    8 chains of 430 flops in the partition, 40 chains of 4,420 flops
                              at the top
====================  ======  ==================================================================

make handoff then wrote and read back the views of both levels in func,
func136, shift and capture (views check: PASS, 0 failures).

The view modes check holds the arcs of rst_n to a margin of their own,
1,000 ps, since a release 1.6 layout read up to 939 ps of merged-view
pessimism on rst_n's hold to rx_clk (slow corner) during its closure; any
optimism of the merged view is still held to 1 ps. In R017 the largest
excess on rst_n was 715.3 ps (slow), 503.3 ps (typ) and 403.6 ps (fast), as
in R016, since the partition's views come from the same layout.

After own-checks, make signoff ran the area report with its fault, the tie
check's two faults and the routed repair's limit fault, the grade report
with its fault, the synchronizer MTBF with its fault, the line-clock test at
both periods, the short-stop test with its clean, duty-cycle, fault and
release 1.5 runs, the collision test on rtl/ and both final netlists with
its faults and its run on release 1.7's RTL, the four-state reset test, the
BER test, the planted-rejection test, the activity check, the SRAM activity
test and the faults of both, the status-parity and status-refresh tests with
their bases and faults, the capture test and its planted faults at gates
found by their connections, with the finder's own fault, the scan entry and
exit test with its wrong orders and faults, the stuck-at coverage with its
planted fault, the comparison of the partition's abstract with release
1.7's, the equivalence with release 1.5 and with release 1.7 with their
faults, the testbench at 7.349 ns with its faults, the power runs of both
grades and the mutant proofs with their fault, and each passed in the run.
Two of them pass on listed misses: the stuck-at test coverage is 89.34% in
the partition and 92.75% at the top, below the target of 95% (tb/pending,
row atpg-coverage), and the reset inputs of the SRAM enable gates and the
top's provisioning observation gate end as listed misses of the capture
test (row reset-test).

make bench-136 passed all sixteen runs (bench-136: PASS, 16 of 16 runs), the
held testbench's eight on the RTL and on the final netlists, the workload
with eight release probes and four busy probes judged on both. At 8.573 ns
the sign-off command's bench and gate-level simulation passed the eight runs
at the top.

10 Checks Seen to Fail
======================

The sign-off configuration of the top carries seven planted faults as
[[fault]] entries. The five of release 1.1 are listed below, and the other
two are status_refresh_dropped (below) and clock_slew_unlimited (after the
table). The sign-off command's faults check plants each in a scratch copy
of the checkout, runs the command, and passes only when the command passes
on a clean copy and fails on the planted one with the message given in
quotes. In R009 (commit
6a04872) it passed 5 of 5, on the release 1.1 layouts, and the figures below
are taken from its logs. In R012 it passed 7 of 7.

=================  ======================  ========================================  ==================================
Fault              Command                 Planted                                   Outcome in R009
=================  ======================  ========================================  ==================================
xc_pair_hold       make check-flat-timing  an outside hold of 1 ns on xc_pair[9] in  "FAIL shift slow_1p08V_125C: hold
                                           shift (minimum output delay -1 ns)        slack": -0.540 ns, and -0.838 ns
                                                                                     at the fast corner, xc_pair[9]
                                                                                     the worst hold endpoint at both
weak_clock_buffer  make check-clock-slew   a constraint file with                    "clock pins over their slew
                                           set_max_transition 0.800 -clock_path on   limit": 27 pins in func and 30 in
                                           every clock, and the top's 1,232 clock    shift at the slow corner, worst
                                           tree cells at their weakest size          1.517 ns at clkbuf_3_2_0__00255_/A,
                                                                                     none at the fast corner (0.507 ns)
sys_reset_open     make reset-x-test       the top's sys_clk reset synchronizer      "unknown control output:
                                           with its asynchronous reset tied          cfg_in_ready" from cycle 12, in
                                           inactive in the RTL                       26,511 of 26,512 cycles
broken_chain       make scan-shift-sim     SCD of the tenth flop of the top's        "SCAN SHIFT FAIL": the chain at
                                           first chain tied low in the routed        scan_out[32] shows no length,
                                           netlist (u_event_log.entries[1673])       first wrong bit after edge 337
stale_second       make line-clock-test    a port's status words from before its     "stale status": port 2 read old
                                           second stop written back after its        words at VT 16 to 21 after its
                                           restart, in the testbench                 restart
=================  ======================  ========================================  ==================================

make check-flat-timing-fault and make check-clock-slew-fault plant the first
two of these faults in build/checks/fault and fail when the check catches
them. Both were run after R009 on a copy of its build: the first failed with
shift hold at -0.540 ns (slow) and -0.838 ns (fast), the second with 27
clock pins over 0.8 ns in func and 30 in shift at the slow corner (worst
1.517 ns), as in the sign-off faults check. With the 0.8 ns limit alone and
the tree as built, the clock slew check failed on the release 1.1 layouts,
where it passed on R008's (worst 0.488 ns). In shift at the slow corner
three pins on the scan_clk path into the top's sys_clk scan mux read over
0.8 ns: load_slew3980/X 1.005 ns, rebuffer1740/A 1.011 ns and
u_sys_clock_mux.u_mux/A1 1.017 ns. Every other pin of both modes and
corners stayed under 0.8 ns, the worst in func 0.180 ns (slow). No
constraint set a clock path limit, so the check of that time passed on the
release (section 6).

Since commit c9b74c9 the clock slew check reads only each mode's own
constraints, so the fault's patch appends its 0.8 ns limit to the top's func
file. The fault is judged in func alone (make check-clock-slew
CHECK_MODES=func in the [[fault]] entry and in make check-clock-slew-fault),
because release 1.2 missed any limit under 1.02 ns in shift and capture. A
seventh entry, clock_slew_unlimited, removes every clock path limit from the
func files of both levels (tests/faults/drop_clock_slew_limit.py, also make
check-clock-slew-unlimited-fault) and expects "sets no clock path limit".
The runs below were made at commit 5f5f992 on the release 1.2 layouts,
each with the committed constraints and with the scratch constraints of
section 6, which carry the 0.5 ns limit in every mode. The sign-off faults
check was not run.

==================================  ===========  ==============================================
Run                                 Constraints  Outcome
==================================  ===========  ==============================================
make check-clock-slew-fault         committed    fail: 27 clock pins over 0.8 ns in func at the
                                                 slow corner, worst 1.517 ns at
                                                 clkbuf_3_2_0__00255_/A, none at the fast
                                                 corner (0.507 ns), and vtsel_line.func.sdc
                                                 sets no clock path limit
make check-clock-slew-fault         scratch      fail: 74 pins over 0.5 ns at the slow corner
                                                 (worst 1.517 ns) and 6 at the fast one
                                                 (0.507 ns)
make check-clock-slew-unlimited-    scratch      fail: vtsel_top.func.sdc and vtsel_line.func.sdc
fault                                            set no clock path limit, no pin judged
make check-clock-slew-unlimited-    committed    stops before the check, since there is no
fault                                            limit to remove
make check-clock-slew               scratch,     pass: 7,997 pins, none over, worst 0.180 ns
CHECK_MODES=func                    func only
make check-clock-slew, make         committed    fail: no limit in func and shift, no capture
check-clock-tree, make                           files ("no constraint file")
check-flat-timing
==================================  ===========  ==============================================

Each own check was also run once on a bad input when the checks were
written (commit 400caaf), on the layouts of that time, as listed below. The
inputs were made in build/checks/bad and are not kept in the repository.
None of these runs was repeated on the layouts of R008 or R009. The runs of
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
clean copy passes and each fault fails. It was run after R009 on R009's
sign-off output and passed, with the outcomes below.

=========  ==================================================  =========================================
Copy       Planted                                             Outcome
=========  ==================================================  =========================================
clean      nothing                                             passes
missing    the top's clocks.log removed                        fail: missing file
unparsed   the last field of the first instance line cut       fail: unparsed line, at line 2 of
                                                               instances.tsv
total      the first clock cell's group line removed, so the   fail: clock_power_mw adds up to
           cell counts as combinational                        2.181234 mW, report.json gives 2.230450
partition  the partition's folder removed                      fail: vtsel_line reads 0 W and no
                                                               sign-off folder of it was found
=========  ==================================================  =========================================

The checks of release 1.1 were seen to fail on the planted faults below.
Every run was made after R009 on a copy of the R009 build at commit 362b64e.
The fault targets plant their faults themselves. The other bad inputs were
made by hand in the copy and are not kept in the repository.

=====================  ==================================================  ==================================
Check                  Planted                                             Outcome
=====================  ==================================================  ==================================
activity-check         state read gates held on in a scratch copy of the   fail: state_read0 at 100% against
                       RTL (make activity-faults, state_read_always)       at most 25%, the bench passing
activity-check         every visit's state written back (make              fail: state_bank0_write at
                       activity-faults, writeback_always)                  25.11% against at most 1%, the
                                                                           bench passing
sram-activity          one monitor's clock held low (make                  fail: u_line0.u_pointer_ram port
                       sram-activity-faults, no_clock)                     A saw no clock cycle
sram-activity          pointer read enable of u_line0 held low for 200     fail: 187 needed reads without MEN
                       rx_clk cycles (read_miss)
sram-activity          status SRAM write MEN stuck at 1 in the RTL         fail: write to entry 0 while the
                       (status_men_stuck)                                  rx domain is in reset
sram-activity          pointer write enable without reset in the RTL       fail: entry 0 written twice in one
                       (pointer_enable_unreset)                            fill
sram-activity          status write request without reset in the RTL       fail: entry 0 written twice in one
                       (status_request_unreset)                            fill
spare check            one spare removed, a spare output loaded, a spare   fail: 7 findings
                       flop put on sys_clk as dont_touch (make
                       check-spares-fault)
check-view-modes       one setup value of the merged slow view 10 ps       fail: optimistic by 10.0 ps on
                       lower                                               line_frame setup to rx_clk
equivalence-line       the enable of u_config_shadow's sys_clk gate tied   fail: not equivalent, the gate's
                       to 1 in a copy of the synthesized netlist           input named as the difference
floorplan-check        in a copy of the final partition, the first flop    fail: the chain of scan_in[0]
                       of chain 0 (u_config_shadow.shadow[0], behind the   crosses clock trees rx_clk and
                       sys_clk gate) clocked by an rx_clk gate instead     sys_clk
hand-off chain trace   the same copy                                       fail: scan_in[0] runs through flops
                                                                           of 2 clocks
=====================  ==================================================  ==================================

The equivalence of the top was not run on a bad input.

The checks of release 1.2 were seen to fail on the planted faults below. The
sign-off faults check ran the sixth entry of the top's configuration in
R010 (commit e4c0ddc), make signoff of R010 ran the status-refresh faults and
eco-top-check-fault, and the activity faults ran after R010 in the working
build, each on a scratch copy of the release 1.2 RTL.

=====================  ==================================================  ==================================
Check                  Planted                                             Outcome
=====================  ==================================================  ==================================
status-refresh-test    eco/rtl/status_refresh.patch removed (sign-off      fail: "status entry not
                       fault status_refresh_dropped)                       rewritten", sign-off faults 6 of 6
status-refresh-test    4 RTL faults (refresh at V1, every second           fail: each with its message, 30 of
                       multiframe either parity, dropped) and 26 bench     30 detected
                       faults (make status-refresh-faults)
eco-top-check          the x of one placed cell of a copy of the top's     fail: the DEF's checksum differs
                       DEF scaled by ten (make eco-top-check-fault)        from release 1.1's
activity-check         the held word's LOP-V read from pointer state bit   fail: line0_status_data at 36.0%
                       1 in u_held_defects (held_lop_wrong)                against at most 9%, the bench
                                                                           passing
activity-check         the V2 term of the status write inverted            fail: line0_status_data at 79.6%
                       (refresh_inverted)                                  against at most 9%, the bench
                                                                           passing
eco-base               one placed cell of a copy of the partition's DEF    fail: "the layouts differ from
                       moved (make eco-base-fault)                         release 1.1"
patch's cell check     spare_03_xor2 moved by one site between the route   fail: FLW-0993, 2 cells were
                       and the check (make eco-line-fault)                 added, removed, moved or resized
=====================  ==================================================  ==================================

make eco-base-fault and make eco-line-fault were run after R010 in the
working build, and make signoff runs both from then on.

The limits of the partitions' gates were seen to fail on the fault below,
which make activity-faults planted in a scratch copy of the release 1.2 RTL
at commit 94025d5. The same run planted the two faults of the top's gates in
copies of that RTL, and each failed as in the table above, state_read0 at
100% and state_bank0_write at 25.11%, with the bench passing.

=====================  ==================================================  ==================================
Check                  Planted                                             Outcome
=====================  ==================================================  ==================================
activity-check         the status data gate of every partition held open   fail: line0_status_data at 100%
                       (make activity-faults, status_data_always)          against at most 9%, and lines 1
                                                                           to 3 alike, the bench passing
=====================  ==================================================  ==================================

The target's message names the gate, as below.

::

  fault status_data_always: detected: FAIL line0_status_data: 100.0000 % against at most 9.0 %, unknown 0 (vtsel_tb.dut.u_line0.u_rx_pipeline.u_status_data_clock_gate.enable), 4 probes failed

11 Not Run and Open Points
==========================

The following was not run or is not covered.

- The shift-mode D pins are not judged (section 2). Capture judges them
  with scan_en at 0, from the capture constraints of both levels.
- func136 is not in R012's sign-off configuration, so section 9 holds no
  func136 figures. The flat check timed release 1.3's layouts in func136
  for the grade (specification, section 8.2), outside make signoff.
- The top holds no rx_clk register, so the line inputs' port delays count
  from the rx_clk edge at the top pin, as the constraints document sets
  them for the top. The partition's registers are reached about 1.1 ns
  later at the slow corner (1.108 to 1.112 ns on average over each
  partition's rx_clk sinks on the release 1.1 layouts, Integration Notes,
  section 3.2), so the top's line budget is looser in setup and tighter in
  hold than the partition's own, which counts from its registers.
- The bad inputs of the six own checks (section 10) were not repeated on
  the layouts of R008 to R012, and the merged SPEF was last compared with
  separate reads (section 2) on the layouts of commit 400caaf.
- At scan_out[30] in shift the flat check finds 0.033 ns less setup slack
  than the sign-off command (R012), where R009 found 0.233 ns at
  scan_out[26] and R008 0.149 ns at scan_out[25]. The difference has not
  been traced.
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
- The sign-off faults weak_clock_buffer and clock_slew_unlimited are judged
  in func alone (section 10), although the release meets the 0.5 ns limit in
  shift and capture too (R012). The first fault's patch appends to the end
  of the top's func constraints and stops applying if their last lines
  change.
- The arrival at a partition pin is taken at its first cells inside the
  copy (section 3.1), so it includes the partition's wire to them.
- The activity limits are upper bounds only. A gate that opens less often
  than designed passes, so the check would not see the release 1.2 status
  refresh missing (release 1.1 gives 2.157 to 2.521% against the limit of
  9%). A gate opened more often than designed, but within its margin, is not
  seen either.
- The partitions' limits are measured duties of one run plus a margin, not
  bounds from the specification. Traffic with more configuration writes,
  more line restarts (each followed by a fill) or only full multiframes gives
  other duties.
- The gate activity check and the SRAM activity test measure one workload
  run (test workload, seed 1). An enable that is active more often under
  other traffic is not seen.
- The equivalence proof matches registers freely, lets the reference start
  in any state and does not look for glitches on clocks and resets, so a
  glitch at a clock gate's output is not covered by it. It reads the
  synthesized netlists, not the final ones. The equivalence of the top was
  not seen to fail on a bad input.
- The clock tree check lists each gate's sinks by following buffers and
  inverters from its output. A gate behind another gate would be counted as
  a sink of the first. No level holds such a pair, and the case was not
  run.
- The equivalence and floorplan checks are not part of make signoff. In
  R012 they ran in make ci from a clean clone of commit a2d6419 (section
  9). The fault targets and bad inputs of the release 1.1 checks and make
  power-tables-fault (section 10) were run after R009 on a copy of its
  build, not by R009 itself.
