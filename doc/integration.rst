=======================================
Avesta-VTSEL Integration Notes
=======================================

1 Design and Deliverables
=========================

Avesta-VTSEL is integrated as one hard block, vtsel_top, of 1,643.52 x
3,103.38 um. It holds four copies (u_line0 to u_line3) of the line partition
vtsel_line, of 1,118.40 x 744.66 um, whose views are delivered as well.
make handoff writes the views of both levels from the routed databases into
build/handoff/vtsel_top and build/handoff/vtsel_line, and reads every view
back before it ends.

1.1 Layouts and Runs
--------------------

The figures in this document belong to the layouts of release 1.1 (commit
6a04872), which the release sign-off run R009 (Release 1.1 Sign-off) timed
and checked, unless section 1.7 gives them anew for release 1.2. They are listed below. Each hash is the first 16 hexadecimal
digits of the file's SHA-256 in the release run's build folder. The working
build that the runs below read holds the same DEF and netlist files, and GDS
files that equal these record for record but for the time stamps of their
library and cell headers.

==========  ==========  ==================
Level       File        SHA-256 (first 16)
==========  ==========  ==================
vtsel_line  final.def   e0efc9ac259243b5
vtsel_line  final.gds   cf2cbce144f06328
vtsel_line  final.v     9ff6ca04905033d2
vtsel_top   final.def   eff0222e1cece2b1
vtsel_top   final.gds   d433aeb7db230163
vtsel_top   final.v     61bc12cf11f2f29e
==========  ==========  ==================

Every figure names one of the runs listed below. Runs H2, C2, F2 and T2 were
made on a copy of the working build, whose layouts equal the release run's
as described above, at commit 487f05c. That commit holds the hand-off's scan
chain trace through the clock gates (section 5.1), and differs from the
release commit 6a04872 only in documents. The working build's sign-off
reports give every figure of the R009 reports but the simulation time.

=====  ==========================================  ==========================================
Run    Command, commit and stamp                   Output
=====  ==========================================  ==========================================
R009   release sign-off of both levels, 6a04872    build/signoff/vtsel_line and
                                                   build/signoff/vtsel_top, report.json in
                                                   each
H2     make handoff THREADS=6 with                 build/handoff, summary in
       HANDOFF_SIGNOFF_CSV holding the worst       build/handoff/check/views.txt
       slacks of R009, 487f05c,
       2026-12-26T02:18:20Z
C2     make check-clock-tree CHECK_THREADS=4,      build/checks/clock_tree_slow_1p08V_125C.txt
       487f05c, 2026-12-26T02:24Z                  and clock_tree_fast_1p32V_m40C.txt
F2     make integration-figures CHECK_THREADS=4    build/checks/integration_figures.txt
       after run H2, 487f05c,
       2026-12-26T02:19:07Z
T2     make view-timers CHECK_THREADS=6 after      build/checks/view_timers/summary.txt
       run H2, 487f05c, 2026-12-26T02:23:35Z
=====  ==========================================  ==========================================

The recorded sign-off figures (runs/signoff.csv) are still those of release
1.0, so run H2 was given the worst setup and hold slack of each R009 report
instead. Run C2 wrote the same output, byte for byte, as the clock tree
check of the release 1.1 build's own checks.

Run F2 loads the flat design as the own flat checks do, one mode and corner
a session (Own Sign-off Checks, section 2), and extracts the parasitics as
run C2 does. It reads the reference pins from the hand-off SDC of run H2. It
fails where a clock, a group of sinks, a reference pin or a slack cannot be
read. make integration-doc-figures prints every figure that this document
takes from runs H2, C2 and F2 and from the layouts, each with its file and
line. The comparison with sign-off by mode and corner in section 1.4 is
taken from the last table of build/handoff/check/views.txt, and the
sign-off figures from the R009 reports.

1.2 Files
---------

Each level's folder holds the files listed below. <level> is vtsel_top or
vtsel_line, <mode> is func, func136, shift or capture (section 10.4), and
<corner> is slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C.

=============================  ==============================================  ==============================================
File                           Contents                                        Checked in run H2
=============================  ==============================================  ==============================================
<level>.gds                    final layout with the kit's cells and SRAMs     top cell named after the level, and the
                               merged                                          layout of every cell of the netlist present
<level>.lef                    abstract from the routed database with the      size equal to the die, one shape and the
                               signal pins, obstructions on every layer up     direction of every signal pin, supply pins as
                               to the supply layer, and the supply pins        in section 6. The partition's equals the
                                                                               abstract that the top was laid out with.
<level>.v                      final netlist, scan stitched, with the          module with 78 (partition) or 182 (top) port
                               antenna diodes, clock gates and spare cells,    bits
                               and without fill cells or supply ports
<level>_scan_chains.txt        each chain with its ports, clock tree, length   lengths and ports traced again, stitch order,
                               and flop order, traced from scan_in to          and a shift simulation of both netlists
                               scan_out through the routed database            (section 5)
<level>_<mode>_<corner>.lib    timing view of one mode and corner, written in  pins of the netlist, clock-to-output falling
                               a session of its own from the level's           from slow to fast, and port paths within
                               constraints and the corner's parasitics         7.5 ps of the netlist's (bound 25 ps)
<level>_rcmax.spef,            parasitics of the final DEF from the kit's RC   2,943 (partition) or 11,418 (top) nets, and
<level>_rcnom.spef,            rules, with the capacitance scaled by 1.12      the three files differing in their unit line
<level>_rcmin.spef             (rcmax, slow corner) and 0.88 (rcmin, fast      alone
                               corner) through the unit line
<level>.func.sdc,              stand-alone constraints of each mode            no sourced file, the header stamp, the clocks
<level>.shift.sdc              (section 1.3)                                   and the number of port delays
=============================  ==============================================  ==============================================

1.3 Stand-alone Constraints
---------------------------

The project's constraints take their port delays from the port-budget
procedure of the sign-off installation, which an integration flow does not
have. The hand-off SDC of each level and mode is therefore written by a
session that reads the project's file on the routed database with all three
corners loaded, and resolves every budget into plain set_input_delay and
set_output_delay commands with a -reference_pin (section 2.3). The file
sources nothing, and its header names the source file, the corners, the
commit and the run stamp. Run H2 gives 186 port delays at the top in func
and 348 in shift, and 114 and 148 at the partition.

1.4 Load Check
--------------

Each view is read back in a fresh timing session with the level's LEF,
Liberty, netlist, SPEF and SDC, and the top's session reads the partition's
hand-off LEF and view of the same mode and corner. The table gives the worst
slack of each session in ns (run H2).

==========  =====  =================  =================  =================  =========
Level       Mode   Slow setup, hold   Typ setup, hold    Fast setup, hold   Endpoints
==========  =====  =================  =================  =================  =========
vtsel_line  func   +1.439, +0.169     +2.339, +0.103     +2.632, +0.068     1,532
vtsel_line  shift  +7.768, +0.338     +8.395, +0.180     +8.736, +0.091     1,111
vtsel_top   func   +1.334, +0.320     +1.899, +0.165     +2.195, +0.064     8,974
vtsel_top   shift  +4.624, +0.266     +6.672, +0.190     +7.793, +0.090     6,289
==========  =====  =================  =================  =================  =========

Run H2 compares these figures with the sign-off reports of R009, which read
the same layouts. R009 gave SIGNOFF PASS at both levels, with a worst
setup slack of +1.439 ns and hold slack of +0.068 ns at the partition, and
+1.334 ns and +0.064 ns at the top. The load check's worst slacks agree with
these within 0.2 ps at the partition and 0.3 ps at the top.

The table gives each session's slack less that of sign-off in the same mode
and corner, in ps (run H2 against R009).

==========  =====  =================  =================  =================
Level       Mode   Slow setup, hold   Typ setup, hold    Fast setup, hold
==========  =====  =================  =================  =================
vtsel_line  func   0.0, +0.2          +0.1, +0.1         +0.9, +0.2
vtsel_line  shift  -0.3, 0.0          -0.3, -0.1         -0.2, -0.2
vtsel_top   func   +0.2, +0.3         +8.2, +0.4         +7.6, +0.3
vtsel_top   shift  -194.2, -3.5       -137.2, +3.1       -51.0, +1.1
==========  =====  =================  =================  =================

Every partition session lies within 1 ps of sign-off, and every top session
in func within 9 ps. At the top in shift the setup slack of the load check
is lower at every corner, by up to 194.2 ps. Section 1.6 gives the cause.

1.5 Partition Views at the Top
------------------------------

The top's sign-off reads one Liberty view of the partition a corner in every
mode. The flow writes it from the partition's view constraints
(constraints/vtsel_line.views.sdc), which hold the clocks and budgets of
func and shift, with sys_clk at the func136 period, and put no case analysis
on scan_mode or scan_en (Timing Constraints, section 9). With scan_mode free
the view also keeps rst_n's recovery and removal arcs to both clock pins,
which the top times in capture. make check-view-modes writes a func, a
func136, a shift and a capture view of each corner on the same parasitics
and fails where the merged view lacks an arc of any of them, lies more than
1 ps on the unsafe side of the worst one, or exceeds it by more than 20 ps.
The arcs of rst_n are allowed 700 ps beyond it. With scan_mode free rst_n
also reaches the SRAM enables (MEN), through a reset select's scan leg and
an enable gate's scan term, and the MEN setup and hold of these paths, which
no mode has, then set the view's rst_n tables. The excess is pessimism at
the top.

R009 is the first release whose top was signed off with such a view, then
written from func and shift alone, and the flow at 6a04872 gives the same
view to the top's synthesis and layout. The arcs that the release 1.1 view
gained over the func view, or changed, are listed below (slow corner, from
the per-mode views that the release 1.1 build wrote for its view mode
check).

================================  ===============================  ==========================================
Arcs                              Func view, shift view            View of both modes
================================  ===============================  ==========================================
scan_en and scan_mode to sys_clk  none, none                       setup and hold to both clock pins
and rx_clk
rst_n recovery to sys_clk and     present, none                    present, up to 11.0 ps larger than in func
rx_clk
minimum period, rx_clk and        7.729 and 7.123 ns, 7.943 and    7.943 and 7.465 ns
sys_clk                           7.465 ns
every other arc                   present in both                  within 1 ps of the worse mode
================================  ===============================  ==========================================

The view mode check of the release 1.1 build wrote a func and a shift view
of each corner on the same parasitics and found every one of their 156 arcs
in the view of both modes, none of them on the unsafe side. The view exceeds
the worse mode by at most 11.0, 9.8 and 8.5 ps at the slow, typical and fast
corners, on the rst_n recovery arcs, against the check's margin of 20 ps
(Timing Constraints, section 9). The clear gate of each reset synchronizer
takes the slower input slew of rst_n and the free scan_mode there. Taking
the larger setup, hold and late delay and the smaller early delay of the two
modes is safe for either, since the top holds scan_mode and scan_en by case
analysis in both of its modes and so never times an arc of a scan control.
Every arc other than the two rst_n arcs lies within 1 ps of the worse mode
(checks/view_modes.py with a margin of 1 ps on the same views).

The endpoint-by-endpoint comparison of a top sign-off with the view of both
modes against one with the func view was made on the release 1.0 layouts
only. There, only the four partitions' rst_n recovery slacks moved, by at
most 9.2 ps. It was not repeated on the release 1.1 layouts.

From release 1.5 each synchronizer's two stages are cleared by its reset
source alone (specification, section 3.3). The source is rst_n for
u_sys_reset_sync of both levels and for u_rx_chip_reset_sync, and rst_n AND
(NOT lost OR scan_mode) for u_rx_reset_sync. In every synchronizer the gate
that takes the slower slew of rst_n and the free scan_mode is the reset
select at its output, an AND-OR of the second stage and the reset source,
which drives the domain's reset tree. Ahead of u_rx_reset_sync the loss
gate, which forms its reset source from rst_n, lost and scan_mode, takes
them as well.

1.6 Shift Difference
--------------------

The setup difference of section 1.4 in shift comes from the two timers, not
from the partition view. The sign-off's timer and the load check's take the
clock arrival at an output's -reference_pin from different sides. Run T2
timed the top in both timers with the view of both modes and with the
hand-off func and shift views, on the hand-off netlist and parasitics and
the project's constraints. Its worst shift setup slacks are listed below in
ns, with R009 and run H2 for reference.

====================================  ===========  ===========  ===========
Session                               Slow         Typ          Fast
====================================  ===========  ===========  ===========
sign-off, R009 (view of both modes)   +4.8178      +6.8095      +7.8440
sign-off's timer, both-mode view      +4.8178      +6.8095      +7.8440
sign-off's timer, hand-off func       +4.8142      +6.7942      +7.8586
sign-off's timer, hand-off shift      +4.8142      +6.7942      +7.8767
load check's timer, both-mode view    +4.6257      +6.6875      +7.8158
load check's timer, hand-off shift    +4.6215      +6.6720      +7.7946
load check, run H2                    +4.6236      +6.6723      +7.7930
====================================  ===========  ===========  ===========

The load check's shortfall of 194.2, 137.2 and 51.0 ps thus splits into the
parts below, in ps.

====================================  ===========  ===========  ===========
Part                                  Slow         Typ          Fast
====================================  ===========  ===========  ===========
timer, same view and constraints      -192.7       -122.2       -82.1
view parasitics, hand-off against     -3.6         -15.3        +32.7
the flow's view
hand-off SDC against the              +2.1         +0.3         -1.6
project's
====================================  ===========  ===========  ===========

The mode of the hand-off view adds nothing in the load check's timer, where
the func and shift views give the same worst slack at every corner. In the
sign-off's timer they agree at the slow and typical corners and differ by
18.1 ps at the fast one. The part of the parasitics comes from the two
extractions. The hand-off views are written on the sign-off's extraction of
the final DEF, and the flow's views on the router's own extraction
(tools/README.rst). Compared with checks/view_modes.py at no tolerance, the
hand-off views of run H2 and the views of each mode that the release 1.1
build wrote on the flow's parasitics differ by up to 41.8 ps either way at
some table point.

The worst shift path of the load check runs from u_line3's chain 5, through
its rx_clk pin, to scan_out[29], with the output budget counted from a
register of the top. The sign-off's worst path is u_line3's chain 2 to
scan_out[26] (+4.8178 ns), and scan_out[29] follows it at +4.8253 ns. The
terms of scan_out[29] at the slow corner are listed below in ns (R009 and
run H2 path reports).

=================================  ==============================  ==============================
Term                               Sign-off, R009                  Load check, run H2
=================================  ==============================  ==============================
data arrival at scan_out[29]       7.8304                          7.8398
reference pin                      u_event_log.entries[881]        u_event_log.entries[698]
clock at the reference pin         3.2557, late                    2.9469, early
reconvergence pessimism credit     0                               0.1165
data required time                 12.6557                         12.4634
slack                              +4.8253                         +4.6236
=================================  ==============================  ==============================

The sign-off's capture path repeats the launch path's late stage delays up
to the scan_clk load buffer (1.2234 ns in both), so it takes the late
arrival at the reference pin. The load check takes the early one and
credits the common part back. The required time differs by 192.3 ps and the
arrival by 9.4 ps. At the partition the load check lies within 0.3 ps of
sign-off in shift on these layouts (section 1.4), where release 1.0 showed
42.7 ps at the slow corner.

The difference reaches every port path whose budget has a reference pin,
in both modes and on both checks. In run T2 the load check's timer reads the
func setup slack at cfg_out_data[2] 106.0 ps lower than the sign-off's at
the slow corner with the view of both modes, and the shift hold slack at
scan_out[13] 196.3 ps lower. Those paths hold large slack in both timers,
which is why only the shift setup showed in the worst slack. The load
check's reading is the pessimistic one, and it passes in every mode and
corner (section 1.4).

1.7 Release 1.2
---------------

Release 1.2 (commit e4c0ddc, run R010, Release 1.2 Sign-off) changes the
partition in metal only: two spare gates of group spare_02 were rewired and
six nets routed again, so that every status entry is also written once a VT
multiframe (Avesta-VTSEL Metal-Only Change). No cell was added, removed,
resized or moved at either level, and the top's own layout is release 1.1's.
The final files of the release run are listed below, with the first 16
hexadecimal digits of their SHA-256.

==========  ==========  ==================  ==============================
Level       File        SHA-256 (first 16)  Against release 1.1
==========  ==========  ==================  ==============================
vtsel_line  final.def   5213ae54f1b9e001    changed
vtsel_line  final.gds   1fa5c236c1d8ca81    changed
vtsel_line  final.v     9c75a7c473f4a5fe    changed
vtsel_top   final.def   eff0222e1cece2b1    equal
vtsel_top   final.gds   6d48d3d40e72e194    changed (holds the partition)
vtsel_top   final.v     61bc12cf11f2f29e    equal
==========  ==========  ==================  ==============================

The hand-off views of run H3 (make handoff THREADS=8 in the release clone of
run R010, e4c0ddc, 2026-12-26T05:46Z) were compared file by file with those
of make handoff on the release 1.1 layouts rebuilt from a clean clone of
6a04872 (run H2R, 2026-12-26T04:45Z, the same final DEFs as R009). The
header stamps are left out of the comparison. The result is listed below.

==============================  ==========  ===================================================
View                            Changed     Difference
==============================  ==========  ===================================================
vtsel_line.lef, vtsel_top.lef   no          equal
vtsel_top.v                     no          equal
vtsel_top SPEF (three)          no          equal but for the date line
SDC of both levels and modes    no          equal
scan chain lists, both levels   no          equal
vtsel_line.gds                  yes         the patched wires and the two rewired spares
vtsel_line.v                    yes         spare_02_and2 and spare_02_or2 connected, two
                                            nets added, the request register's D moved
vtsel_line SPEF (three)         yes         the six patched nets, and the net numbering
vtsel_line timing views (6)     yes         port arcs within 0.6 ps; rx_clk minimum period
                                            7.730 to 7.861 ns (slow), 4.746 to 4.902 ns
                                            (typ), 3.156 to 3.247 ns (fast)
vtsel_top.gds                   yes         the new partition GDS in each of its four places
vtsel_top timing views (6)      yes         arcs within 0.43 ps
==============================  ==========  ===================================================

The rx_clk minimum period of the partition's views rises because the
patched path to the status write request is the longest rx_clk path now, at
a setup slack of 5.186 ns at the slow corner against 12.859 ns. Run H3 read
every view back, and every check passed (views check: PASS, 0 failures).

Chip integration must read again the partition's GDS and netlist, its SPEF
for flat timing, and its timing views where they are used, and the top's GDS
and timing views. The abstracts, pins, constraints, scan chains and the
top's netlist and parasitics need not be read again. Partition power rises
from 10.655 to 10.733 mW on the workload run (R009 and R010). A status entry
that a short line-clock stop or an upset disturbed reads wrong for at most
one VT multiframe after its line clock runs again (Interface, section 3).

1.8 Release 1.3
---------------

Release 1.3 is an all-layer revision of both levels. The status refresh that
release 1.2 made in metal is folded into the RTL, and both levels are laid
out again from it. The release adds the capture mode (section 8), the scan
legs of the top's clock muxes (section 8.4) and a slew limit of 0.5 ns at
every clock-path pin in every mode. Both levels keep their pins, pin order
and outline as release 1.2 has them: the partition's pins are placed by
rule, and the top's are fixed at release 1.2's places from a list written
from the release 1.2 layout, since the pin placer had moved 36 of them by
3.84 um. Sections 8.2 and 8.4 give the capture
and scan clock figures of the release 1.3 layouts from run R012, the release
1.3 sign-off run. The other sections still give the figures of release 1.1
or 1.2.

Every view of both levels changes with the new layouts, as listed below.

==============================  ==================================================================
View                            Release 1.3 against release 1.2
==============================  ==================================================================
vtsel_line.lef                  pins, pin order and outline kept (make lef-compare)
vtsel_top.lef                   abstract of the new layout; pins, pin order and outline kept
vtsel_line.gds, vtsel_top.gds   new layouts
vtsel_line.v                    new netlist, the status refresh synthesized instead of patched
vtsel_top.v                     new netlist with the scan legs of the five clock muxes
scan chain lists, both levels   chains stitched again in each layout
SPEF, both levels (six)         extracted from the new layouts
timing views, both levels       written from the new layouts
SDC, func and shift             slew limit on every clock path added
SDC, capture                    new at both levels (Timing Constraints, section 1)
==============================  ==================================================================

Chip integration must read every view of both levels again.

1.9 Release 1.6
---------------

Release 1.6 is a functional revision of both levels, laid out again from the
RTL in all layers with release 1.5's outline, pins and pin order. It changes
what the ports show in three cases.

- Every line-clock stop of one whole rx_clk period or more is declared a
  loss, within 4.8 sys_clk cycles and the aperture of the clock's last edge,
  at either grade (specification, section 5.5). port_lost then rises for a
  few sys_clk cycles after a one-period stop, the port's words read as
  the failed word until init done and as LOP-V until each VT's pointer is
  acquired again, and every pair whose active member is on that port is
  switched and posted, as after a long stop. A stretch of one period by
  less than a whole period may or may not be declared.
- The status parity covers the entry's address. A word written through an
  address with one flipped bit fails parity where it lands, and the pair
  that reads it is rejected until the entry is rewritten (interface
  document, section 3).
- The top replaces a port's word with the failed word also where port_lost
  is 1 at the edge that captures it, so no read made between a stopped
  clock's return and its loss declaration is used.

The partition samples its activity toggle on both sys_clk edges, the
falling one in u_toggle_fall_sync, so the sys_clk duty cycle at its pin must
lie between 45% and 55%. Its two flops stay out of the scan chains and are held cleared
in scan mode. The overhead context SRAM is read only where the read is
needed (specification, section 2.2).

The partition's timing view keeps scan_mode free, so it carries rst_n's
recovery to those two falling-edge stages. The top's capture constraints
cut it (set_false_path from rst_n to the falling edge of scan_clk), and a
chip that times the partition in capture from its view needs the same
exception. The view's rst_n hold arcs to rx_clk read up to 0.94 ns more
pessimistic than the capture view's in the release 1.6 layouts (make
check-view-modes allows rst_n 1 ns), through the SRAM enable paths that no
mode has.

Every view of both levels changes with the new layouts, and chip
integration must read every view of both levels again. The pins, pin order
and outline of both levels are release 1.5's (sign-off [frozen] against
release 1.5's final DEFs, and make lef-compare).

1.10 Release 1.8
----------------

Release 1.8 changes the top's selector alone (run R017). The partition's
final DEF and netlist are release 1.7's, so its views are those of release
1.7, and the top keeps release 1.7's pins, pin order and outline (sign-off
[frozen] and make lef-compare). Chip integration reads the top's views
again. The host sees the changes below at the configuration port
(interface document, sections 4.1, 4.3 and 6.1).

- The pair state that READ_STATE and COMMAND return holds the hold-off and
  WTR counts in one field (bits 22:9), and each port's kept grade and
  untaken count (bits 30:23).
- REJECT_COUNT counts the visits at which a member's reads were not taken.
- COMMAND and READ_STATE whose last word is taken at edge R-1 or earlier,
  with R the edge of a visit's first read (specification, section 5.8), are
  served at that visit, and later ones at the pair's next visit. READ_STATUS
  is served at the first such visit whose two reads of its port are equal,
  so no request waits for more than three visits under status collisions.

With a hold-off of 0 a single upset of the active member's status entry
now switches the pair from the fourth visit (specification, section 5.8). A
hold-off of two ticks or more outlasts the entry's rewrite.

2 Pins
======

Every signal pin is one shape of 0.20 x 0.72 um on the die edge, on Metal2
at the north and south edges and on Metal3 at the east and west edges
(hand-off LEF of run H2). Positions are pin centres from the lower-left corner
of the die. A budget is the external share of the clock period, applied as
the -max delay with 0 as -min. It counts from the clock arrival at the
reference pin of section 2.3 unless noted.

2.1 Top
-------

The pins of vtsel_top are listed below.

=================================  =====  ======  ========================  ============  ====================  ====================
Pins                               Dir    Edge    Position um               Clock         Budget in func        Budget in shift
=================================  =====  ======  ========================  ============  ====================  ====================
lineN_data[7:0], lineN_frame,      in     west    y as in the table below   rx_clkN       45%, 5.787 ns, from   50%, 10.000 ns
lineN_spe, lineN_v1                                                                       the clock at the pin
rx_clkN                            in     west    y as in the table below   rx_clkN       12.859 ns period      not used
cfg_in_data[15:0], cfg_in_valid,   in     north   x 1,589.28 to 1,621.92    sys_clk       50%, 4.287 ns         50%, 10.000 ns
cfg_out_ready
cfg_in_ready, cfg_out_data[15:0],  out    north   x 1,604.64 to 1,622.88    sys_clk       50%, 4.287 ns         50%, 10.000 ns
cfg_out_valid
xc_frame                           in     east    y 1,535.94                sys_clk       65%, 5.573 ns         50%, 10.000 ns
xc_pair[9:0], xc_select,           out    east    y 1,536.78 to 1,546.02    sys_clk       65%, 5.573 ns         50%, 10.000 ns
xc_valid
rst_n                              in     east    y 1,570.38                async         8.573 ns route        held at 1
                                                                                          bound, no hold check
sys_clk                            in     east    y 1,571.22                sys_clk       8.573 ns period       not used
scan_clk                           in     south   x 1,184.16                scan_clk      not used              20.0 ns period
scan_en                            in     south   x 1,185.12                scan_clk      held at 0             held at 1
scan_in[39:0]                      in     south   x 1,186.08 to 1,223.52    scan_clk      10.000 ns route       50%, 10.000 ns
                                                                                          bound
scan_mode                          in     south   x 1,224.48                static        held at 0             held at 1
scan_out[39:0]                     out    south   x 1,225.44 to 1,262.88    scan_clk      10.000 ns route       50%, 10.000 ns
                                                                                          bound
VDD, VSS                           inout  face    TopMetal2 straps,         supply
                                                  section 6.1
=================================  =====  ======  ========================  ============  ====================  ====================

The line pins of port N lie in bit order from lineN_data[0] upward, followed
by lineN_frame, lineN_spe, lineN_v1 and rx_clkN, at a pitch of 0.84 um. The
first and last of each group are listed below.

====  ====================  ==============
N     lineN_data[0] y um    rx_clkN y um
====  ====================  ==============
0     368.34                377.58
1     1,137.78              1,147.02
2     1,907.22              1,916.46
3     2,677.50              2,686.74
====  ====================  ==============

2.2 Partition
-------------

The pins of vtsel_line are listed below. The top places an antenna diode
beside each partition input pin (Floorplan, section 2.5).

=================================  =====  ======  ========================  ============  ====================  ====================
Pins                               Dir    Edge    Position um               Clock         Budget in func        Budget in shift
=================================  =====  ======  ========================  ============  ====================  ====================
line_data[7:0], line_frame,        in     west    y 343.14 to 351.54        rx_clk        50%, 6.430 ns         50%, 10.000 ns
line_spe, line_v1
rx_clk                             in     west    y 352.38                  rx_clk        12.859 ns period      scan_clk, 20.0 ns
scan_en                            in     east    y 354.90                  scan_clk      held at 0             held at 1
scan_in[7:0]                       in     east    y 355.74 to 361.62        scan_clk      10.000 ns route       50%, 10.000 ns
                                                                                          bound
scan_mode                          in     east    y 362.46                  static        held at 0             held at 1
scan_out[7:0]                      out    east    y 363.30 to 369.18        scan_clk      10.000 ns route       50%, 10.000 ns
                                                                                          bound
pcfg_busy                          out    east    y 467.46                  sys_clk       60%, 5.144 ns         50%, 10.000 ns
pcfg_data[15:0], pcfg_write        in     east    y 468.30 to 481.74        sys_clk       60%, 5.144 ns         50%, 10.000 ns
port_lost, port_override           out    east    y 482.58 and 483.42       sys_clk       60%, 5.144 ns         50%, 10.000 ns
rst_n                              in     east    y 484.26                  async         8.573 ns route        held at 1
                                                                                          bound, no hold check
status_addr[8:0]                   in     east    y 485.10 to 491.82        sys_clk       60%, 5.144 ns         50%, 10.000 ns
status_data[15:0]                  out    east    y 492.66 to 505.26        sys_clk       60%, 5.144 ns         50%, 10.000 ns
status_rd                          in     east    y 506.10                  sys_clk       60%, 5.144 ns         50%, 10.000 ns
sys_clk                            in     east    y 506.94                  sys_clk       8.573 ns period       scan_clk, 20.0 ns
VDD, VSS                           inout  face    TopMetal1 straps,         supply
                                                  section 6.1
=================================  =====  ======  ========================  ============  ====================  ====================

2.3 Reference Pins
------------------

The port delays of the hand-off SDC count from the clock arrival at the
registers listed below (run H2), and the insertion is the late arrival at
the top's reference less that at its clock pin (run F2). A chip flow that
times vtsel_top with an ideal clock at its pin must add that insertion to
the budgets, or use the hand-off SDC with propagated clocks as written.

==========  =======  ========  ====================================================  =============
Level       Mode     Clock     Reference pin                                         Insertion ns,
                                                                                     slow and fast
==========  =======  ========  ====================================================  =============
vtsel_top   func     sys_clk   u_event_log.entries[698]$_DFF_PP0_/CLK                1.798, 0.710
vtsel_top   func     rx_clkN   none, the clock edge at the pin                       0, 0
vtsel_top   shift    scan_clk  u_event_log.entries[698]$_DFF_PP0_/CLK                3.248, 1.203
vtsel_top   capture  scan_clk  as in shift                                           as in shift
vtsel_line  func     sys_clk   u_status_port.status_data[7]$_DFF_PP0_/CLK
vtsel_line  func     rx_clk    u_rx_pipeline.overhead_write_data[20]$_DFF_PP0_/CLK
vtsel_line  shift    scan_clk  u_rx_pipeline.pointer_context[21]$_DFF_PP0_/CLK
vtsel_line  capture  scan_clk  as in shift
==========  =======  ========  ====================================================  =============

The capture constraints of both levels count their budgets from the mean
scan_clk arrival, as the shift constraints do, so capture has the reference
of shift. The pins and insertions of the table are those of the release 1.1
layouts (runs H2 and F2) and are renewed from the release run. Release 1.3
balanced the scan_clk tree, and in run R012 the mean scan_clk arrival at
the top's registers lay about 2.30 ns after the pin at the slow corner and
about 0.94 ns at the fast one (section 8.2).

3 Clock Insertion
=================

The tables of this section give the late rising arrival at each group of
sinks less that at the clock's top pin, as minimum, mean and maximum in ns,
with sg13g2_buf_4 driving the pin as the constraints set it (run F2). The
sinks are the clock pins of every register and SRAM. The clock gates are
not sinks. Each gate's clock pin is a node of the tree above it, and its
registers are reached through the gate's own subtree (specification,
section 7.2). A partition pin row gives the arrival at the first cells
inside the pin. The earliest early arrival, quoted below each table, holds
the 5% derate.

The specification (section 7) limits the insertion at the slow corner to
5.1 ns for sys_clk and to 2.7 ns for each rx_clk tree from the partition's
pin, and the skew to 0.8 ns and 0.5 ns. Run C2 checks these limits and meets
them.

3.1 sys_clk
-----------

sys_clk enters on the east edge and reaches the top's registers and SRAMs
and the four partitions' sys_clk pins through u_sys_clock_mux. In release
1.5 each partition holds 65 sys_clk sinks, among them its status SRAM's
read clock and u_sys_enable_observe, and the top 2,701, its six SRAMs
included. These counts come from the netlist of the release 1.5 working
layouts (final DEF SHA-256 3564dd8c and 8442d4fd) and are to be confirmed
by the release run. The partition's sys_clk pin drives five cells: four
buffers of the partition's tree and the clock gate of its configuration
shadow. The insertion is listed below from run F2 on the release 1.1
layouts, which had 64 sinks a partition and 2,700 at the top, and is
renewed from the release 1.5 run.

======================  =====  =======================  =======================
Group                   Sinks  Slow                     Fast
======================  =====  =======================  =======================
every sink              2,956  1.488, 1.795, 1.886      0.589, 0.705, 0.735
top sinks               2,700  1.488, 1.798, 1.886      0.589, 0.707, 0.735
u_line0 sys_clk pin     5      1.414, 1.416, 1.417      0.552, 0.554, 0.555
u_line1 sys_clk pin     5      1.427, 1.428, 1.430      0.557, 0.559, 0.560
u_line2 sys_clk pin     5      1.443, 1.445, 1.447      0.563, 0.565, 0.566
u_line3 sys_clk pin     5      1.426, 1.428, 1.429      0.558, 0.560, 0.561
u_line0 sinks           64     1.545, 1.747, 1.763      0.603, 0.687, 0.697
u_line1 sinks           64     1.558, 1.761, 1.776      0.609, 0.692, 0.702
u_line2 sinks           64     1.574, 1.777, 1.792      0.615, 0.698, 0.708
u_line3 sinks           64     1.556, 1.759, 1.774      0.609, 0.693, 0.703
status capture          102    1.712, 1.756, 1.805      0.674, 0.689, 0.721
cross-connect port      13     1.764, 1.808, 1.816      0.695, 0.714, 0.718
======================  =====  =======================  =======================

The skew is 0.398 ns at the slow corner and 0.146 ns at the fast one
(run C2). The earliest early arrival is 1.346 ns and 0.533 ns. At the slow
corner the 2,402 sinks behind a clock gate, the partitions' included, are
reached 1.709 to 1.886 ns after the pin, and the 554 others 1.488 to
1.829 ns (run C2).

3.2 rx_clk0 to rx_clk3
----------------------

Each rx_clkN enters on the west edge beside partition N and reaches only
that partition's rx_clk pin, through its scan mux in the west channel.
Inside the partition, 107 of the 370 sinks lie behind its five rx_clk gates
(run C2). The insertion from each clock pin is listed below.

========================  =====  =======================  =======================
Group                     Sinks  Slow                     Fast
========================  =====  =======================  =======================
rx_clk0 sinks             370    0.885, 1.108, 1.158      0.366, 0.458, 0.482
rx_clk1 sinks             370    0.886, 1.110, 1.159      0.367, 0.458, 0.482
rx_clk2 sinks             370    0.888, 1.112, 1.161      0.367, 0.459, 0.483
rx_clk3 sinks             370    0.885, 1.109, 1.158      0.366, 0.458, 0.482
u_line0 rx_clk pin        1      0.418                    0.175
u_line1 rx_clk pin        1      0.419                    0.175
u_line2 rx_clk pin        1      0.421                    0.176
u_line3 rx_clk pin        1      0.419                    0.175
========================  =====  =======================  =======================

The skew inside each partition is 0.273 ns at the slow corner and 0.116 ns
at the fast one (run C2). The earliest early arrival is 0.801 ns and
0.331 ns.

3.3 scan_clk in Shift
---------------------

scan_clk enters on the south edge and reaches every sink through the
scan muxes of sys_clk and of each rx_clkN, so each partition receives it at
two pins. scan_en holds every clock gate open, so the gated registers shift
on every scan_clk edge. The insertion in shift mode is listed below.

========================  =====  =======================  =======================
Group                     Sinks  Slow                     Fast
========================  =====  =======================  =======================
every sink                4,436  2.938, 3.538, 4.646      1.082, 1.278, 1.620
top registers and SRAMs   2,700  2.938, 3.249, 3.336      1.082, 1.199, 1.228
u_lineN sys_clk pin       5      2.864 to 2.897           1.045 to 1.059
u_lineN sys sinks         64     2.995 to 3.243           1.096 to 1.201
u_line0 rx_clk pin        1      2.952                    0.987
u_line1 rx_clk pin        1      2.984                    1.013
u_line2 rx_clk pin        1      3.891                    1.301
u_line3 rx_clk pin        1      3.906                    1.313
u_line0 rx sinks          370    3.419, 3.642, 3.692      1.178, 1.270, 1.294
u_line1 rx sinks          370    3.451, 3.674, 3.724      1.205, 1.296, 1.320
u_line2 rx sinks          370    4.359, 4.582, 4.632      1.493, 1.584, 1.608
u_line3 rx sinks          370    4.373, 4.597, 4.646      1.505, 1.597, 1.620
========================  =====  =======================  =======================

The earliest early arrival is 2.658 ns and 0.979 ns. In release 1.1 the
scan_clk tree was not balanced across the clock trees it feeds, because no
chain crosses from one tree to another. Release 1.3 balances it for capture
(section 8.4).

4 Reset
=======

The requirements on rst_n are listed below (specification, section 3.3).

==============================  ==================================================================
Item                            Requirement
==============================  ==================================================================
kind                            asynchronous, active low, asserted at any time. Each domain's
                                synchronizer releases it after two edges of the domain's own clock.
minimum low time                68.6 ns with scan_mode at 0 (functional reset), which covers five
                                rx_clk periods: 8 sys_clk cycles at 116.64 MHz, 10 at 136.08 MHz.
                                In capture the window rule of section 8.1 applies instead.
route from the pin              one sys_clk period (8.573 or 7.349 ns) to every reset
                                synchronizer, with no removal check (hand-off SDC of both
                                levels in func and func136). In shift rst_n is held at 1. In
                                capture it drives every reset pin of both levels, and its
                                recovery and removal are timed there on scan_clk (section 8.2).
after shift or capture          A chip reset is required, since every register holds the last
                                pattern's state, the synchronizers' stages included. rst_n goes
                                low before scan_mode returns to 0 and is held low for the
                                minimum time, with the functional clocks stopped or running
                                (section 8.1).
during reset                    cfg_in_ready and xc_valid are 0, and each partition ignores its
                                line input.
after release                   The top initializes its six SRAMs and then posts every pair
                                (section 9).
==============================  ==================================================================

5 Scan Test
===========

5.1 Chains
----------

The top has 40 chains. Chain k runs from scan_in[k] to scan_out[k], with a
buffer beside each pin. The 4,415 flops are those of the four partitions
(430 each) and the top's own 2,695, the enable observation registers
included (two in each partition and one at the top), and the longest chain
holds 337, below the limit of 400 (specification, section 3.2). The chains
are listed below by the top's ports. The counts come from the netlists and
chain descriptions of the release 1.5 working layouts (final DEF SHA-256
3564dd8c for the partition and 8442d4fd for the top, spare flops left out)
and are to be confirmed by the release run. The hand-off's trace takes a
gated flop's clock from the tree above its clock gate, since scan_en holds
every gate open in shift, so every chain runs on one tree.

==============  ================================  ===============================  ==========
Top ports       Chains                            Clock tree at the top            Flops
==============  ================================  ===============================  ==========
8N              partition N, chain 0              sys_clk (u_sys_clock_mux)        64
8N+1 to 8N+6    partition N, chains 1 to 6        rx_clkN (u_rx_clock_muxN)        52, one 53
8N+7            partition N, chain 7              rx_clkN (u_rx_clock_muxN)        53
32 to 39        the top's own                     sys_clk (u_sys_clock_mux)        336 or 337
==============  ================================  ===============================  ==========

Against release 1.4, chain 0 of each partition and one of its chains 1 to 6
(chain 4 in the working layout) gain a flop, and one more of the top's own
chains holds 337 (one of 336 and seven of 337).

The first and last flop of each partition chain are listed below, without
the cell suffix of the instance name, from the hand-off chain descriptions
of run H2 on the release 1.1 layouts. The working layout of release 1.5
orders the chains differently, so the table is renewed from the release
run. The chain descriptions hold the full order of every chain.

=====  ========================================  ========================================
Chain  First flop                                Last flop
=====  ========================================  ========================================
0      u_config_shadow.shadow[0]                 u_status_port.status_data[0]
1      u_rx_pipeline.overhead_context[2]         u_rx_pipeline.pointer_context[7]
2      u_rx_pipeline.overhead_write_data[13]     u_rx_pipeline.pointer_field_write[13]
3      u_rx_pipeline.overhead_write_data[12]     u_rx_pipeline.pointer_context[0]
4      u_rx_pipeline.overhead_write_data[16]     u_rx_pipeline.pointer_field_write[14]
5      u_rx_pipeline.overhead_context[18]        u_rx_pipeline.pointer_context[25]
6      u_rx_pipeline.overhead_write_data[25]     u_rx_pipeline.status_write_addr[3]
7      u_config_shadow.port_config[9]            u_activity.toggle
=====  ========================================  ========================================

5.2 Shift Mode
--------------

Shift mode is set up as listed below.

===============================  ==================================================================
Signal                           Shift mode
===============================  ==================================================================
scan_mode                        1 and static. Every clock mux passes scan_clk, every reset
                                 follows rst_n and every SRAM is disabled.
rst_n                            1, so every reset is inactive. The shift constraints of both
                                 levels hold it at 1 by case analysis.
scan_en                          1, so every flop loads its scan input and every clock gate is
                                 open
scan_clk                         at most 50 MHz (20.0 ns, setup uncertainty 0.6 ns)
scan_in, scan_out                10.000 ns outside each way, from the reference pin of section 2.3
functional clocks and data       not used. The shift simulation holds the clocks and data at 0
inputs                           and rst_n at 1.
===============================  ==================================================================

In run H2 the top's shift views meet setup with 4.624 ns and hold with
0.090 ns to spare. The tightest setup path ends at scan_out[29], the
rx_clk3 chain 5 of u_line3, whose scan_clk arrives latest (section 3.3). The
shift simulation of the own checks (zero delay) flushed all 40 chains of the
hand-off netlists and chain descriptions in 465 cycles (run H2).

5.3 Not Provided
----------------

The hand-off holds no ATPG patterns and no fault coverage figure. scan_en and
scan_mode carry no arc in the hand-off func and shift views, since both modes
hold them by case analysis. The hand-off capture views carry the arcs of
scan_en, which capture leaves free, and from release 1.5 rst_n's recovery
and removal arcs to both clock pins of the partition, which the model writer
gives as setup and hold arcs. The top's capture view reads the setup
of its inputs up to 98.8 ps below the top's netlist at the slow corner
(81.0 ps typical, 54.3 ps fast), so chip timing with it is pessimistic
there; on no path does a view read more slack than its netlist by over
25 ps (R012 hand-off, views check). The flow's partition view, which the
top's sign-off reads in every mode, is written with scan_mode free. It
carries the setup and hold arcs of scan_en and scan_mode and rst_n's
recovery and removal arcs of capture (section 1.5), and the top's capture
timing uses those of scan_en and rst_n. The SRAMs' BIST inputs are
tied inactive in their wrappers, so no memory test reaches them from the pins.

The project's own capture test (Scan Capture Test) loads random states into
every chain of both final netlists, captures once and compares each flop with
the pre-scan netlist, without delays. It is no ATPG pattern set and gives no
fault coverage figure.

6 Power
=======

6.1 Grid and Supply Pins
------------------------

The grid of both levels is listed below (Floorplan, sections 1.5 and 2.4),
with the supply pins of the hand-off LEFs of run H2. In each level the SRAM
pins VDD!, VDDARRAY! and VSS! are joined to VDD and VSS.

==========  =========  ==========  ========  ========  ===================================================
Level       Layer      Direction   Width um  Pitch um  Use
==========  =========  ==========  ========  ========  ===================================================
vtsel_line  Metal1     horizontal  0.44      7.56      rails under every row
vtsel_line  Metal5     horizontal  3.00      20.00     stripes over each SRAM, VDD and VSS 4 um apart
vtsel_line  TopMetal1  vertical    3.20      60.48     straps and supply pins, VDD and VSS 4 um apart,
                                                       18 VDD and 19 VSS shapes over the core height
vtsel_top   Metal1     horizontal  0.44      7.56      rails under every row, as in the partition
vtsel_top   Metal5     horizontal  3.00      20.00     stripes over each SRAM, as in the partition
vtsel_top   TopMetal1  vertical    3.20      60.48     straps outside the partitions, first pair inside
                                                       the west channel 2 um from the core edge
vtsel_top   TopMetal2  horizontal  6.00      57.00     straps and supply pins, VDD 5 um above VSS, 57 VDD
                                                       and 57 VSS shapes across the core width (1,633.92 um)
==========  =========  ==========  ========  ========  ===================================================

The TopMetal2 straps are the only supply pins of vtsel_top. Thirteen pairs
cross each partition, the first with VSS 21.83 um above the partition's
south edge, and each of the five channels south of, between and north of the
partitions carries one pair. The lowest VSS strap lies at y 4.00 um and the
highest at y 3,081.64 um.

6.2 IR Drop
-----------

The static IR drop limit is 3% per rail. The drops of the two levels add,
so the limit is shared as 1.5% in the partition and 1.5% at the top
(specification, section 7). The sign-off assumptions and the figures of
R009 (commit 6a04872) are listed below. The figures are estimates.

====================  ==========================================  ==========================================
Item                  vtsel_line                                  vtsel_top
====================  ==========================================  ==========================================
supply                ideal at every TopMetal1 pin shape          ideal at every TopMetal2 pin shape, which
                                                                  is every strap of section 6.1 (57 shapes
                                                                  a net in R009)
load                  the partition's cells and SRAMs             the top's cells and SRAMs, each partition
                                                                  counted by its Liberty view only
budget                1.5%                                        1.5%
worst static drop     0.024%                                      0.044%
power (workload)      10.66 mW                                    53.82 mW
====================  ==========================================  ==========================================

The chip's package, bumps and own grid up to the TopMetal2 straps are not
in these figures. The top's figure holds only if the chip feeds every strap
about as well as the ideal supply does.

7 Limits of the Timing Views
============================

The hand-off views and files do not carry the items listed below.

=========================================  ===================================================================
Item                                       Where it is covered
=========================================  ===================================================================
paths inside the partition                 The views hold the port arcs only. The partition's own paths are
                                           checked in its sign-off and in the load check of section 1.4.
the partition's exceptions with -to        The model writer leaves them out (allowed warning LPN-0006 in the
                                           three func views). They end at its synchronizers and between its
                                           own registers, inside the view, and at scan_out, whose 10.000 ns
                                           bound becomes a plain clock-to-output arc.
clock gating checks                        The partition's six gates, one on sys_clk and five on rx_clk, and
                                           the register banks they clock lie inside the view, which holds
                                           port arcs only. The six gates are timed in the partition's own
                                           sign-off, and the top's 84 in the top's.
                                           The top's scan clock muxes are held by case analysis, so a change
                                           of scan_mode while the clocks run is not timed.
shift arcs in the func view                The hand-off func views hold the func clocks alone. Use the shift
                                           views for shift. The flow's views, which the top's sign-off reads,
                                           hold both modes (section 1.5) and are not part of the hand-off.
scan_clk reconvergence in the shift view   In shift both clock pins of a partition carry scan_clk, and the
                                           top cannot take back the reconvergence pessimism inside the view
                                           (allowed warning STA-3792).
one reference pin for all corners          The hand-off SDC keeps one register for all three corners. The
                                           project's constraints, read in a session of one mode and corner,
                                           choose one a session (at the slow corner u_selector.eval_state[31]
                                           and at the fast corner u_event_log.entries[1274], in both modes),
                                           each within 0.5 ps of the mean over the top's own sinks. In run F2
                                           the hand-off's pin lies within 0.5 ps of that mean at the slow
                                           corner and 3 ps above it at the fast one, in both modes.
supply connections                         The netlists have no supply ports, so chip LVS takes VDD and VSS
                                           from the LEF and GDS pins.
RC corners and noise                       The slow and fast SPEF scale the nominal capacitance by 1.12 and
                                           0.88 and keep the nominal resistance. The SPEF carry coupling
                                           capacitance, but no crosstalk or noise analysis was run.
=========================================  ===================================================================

8 Capture Mode
==============

Capture applies one scan_clk pulse with scan_en at 0 between a load and an
unload in shift, for stuck-at patterns (specification, section 3.2).
At-speed (transition) capture is not offered. Both levels are constrained in
capture (Timing Constraints, sections 2 and 5.4). While scan_mode is 1
every asynchronous reset of both levels follows rst_n, so a pattern can
also assert and release the resets, and a register in each clock domain
observes the SRAM enable gates (section 8.3). No ATPG rule check, pattern
count or fault coverage count has been run, because no ATPG tool is
installed. Section 8.5 lists the faults that capture cannot reach.

8.1 Procedure
-------------

The tester enters scan mode, applies each pattern and leaves scan mode in
the steps listed below.

====  =========  ==========================================================================
Step  Name       Signals
====  =========  ==========================================================================
1     entry      the functional clocks stopped, then scan_mode to 1, and then rst_n and
                 scan_en high at least one scan_clk period (20 ns) before the first load
                 edge. rst_n low and scan_clk at 0 across the change of scan_mode are
                 recommended. scan_mode stays at 1 through every pattern.
2     load       scan_en at 1 and as many scan_clk pulses as the longest chain holds flops
                 (section 5.1). scan_in[39:0] feed the 40 chains, 8 for each partition
                 through the top's netlist and 8 of the top's own.
3     inputs     every data input set to the pattern's value, and held with scan_in through
                 step 5. A pattern that tests the resets takes rst_n low here, in the
                 window after the last load edge, or after the capture edge (step 6).
4     enable     scan_en to 0
5     capture    one scan_clk pulse, its rising edge at least one period after that of the
                 last load pulse, with no pulse between them
6     enable     scan_en to 1, and rst_n high again where step 3 took it low. rst_n may
                 also go low and high again between the capture edge and the first
                 unload edge, each change in the window after a scan_clk rising edge.
7     unload     scan_clk pulses with scan_en at 1, the first rising edge at least one
                 period after the capture edge. scan_out[39:0] is observed while the next
                 pattern is loaded.
8     exit       scan_en to 0 in the window after the last unload edge. Then rst_n low
                 with the functional clocks stopped, then scan_mode to 0, and then the
                 functional clocks restarted. rst_n is held low for at least 68.6 ns
                 (section 4), with the clocks stopped or running, and then released.
                 scan_clk at 0 across the change of scan_mode is recommended.
====  =========  ==========================================================================

A reset pattern takes rst_n low in one of three ways: through the capture
edge, low and high again before it, or low and high again after it and
before the first unload edge. The last way is the only one that shows a
stuck-inactive clear of a synchronizer's second stage, since the capture
pulse otherwise reloads that stage from the first, which the same clear
holds at 0 (Scan Capture Test, section 1.3).

scan_clk keeps the shift waveform in every step: off-state 0, a rising
leading edge, a period of 20 ns and a duty cycle of 50%, so it is high and
low for 10 ns each. Both capture
constraint files assume this waveform, and the clock gates
(sg13g2_slgcp_1) and the half-period port budgets depend on it. Every change
of scan_en, scan_in, rst_n and the data inputs lies in the window of section
8.2 after a scan_clk rising edge at the pin.

rst_n is held high through every load and unload. In capture it drives
every reset pin of both levels directly, so a pattern may take it low in
step 3 and high again in step 6. While it is low every register but the
enable observation registers is held in reset at the capture pulse. A
pattern may also leave rst_n high through the capture.

The minimum low time of section 4 applies with scan_mode at 0 only. In
capture rst_n may fall and rise only within the input window after a
scan_clk rising edge at the pin (2.4 to 10.9 ns, section 8.2), so a low
pulse lasts at least the time between two such changes. The fall follows
the last load edge and the rise the capture edge at least one period later,
which leaves rst_n low for at least 20 - 10.9 + 2.4 = 11.5 ns at the pin.
The release is timed on scan_clk at every reset pin, as recovery against
the first unload edge and, for the low level at the capture edge, as
removal. The assertion is asynchronous and is not a timed check. The kit's
slow-corner Liberty (1.08 V, 125 C) gives the reset pin RESET_B of the scan
flop sg13g2_sdfrbpq_1 a minimum low pulse width of 0.176 ns at an input
slew of 0.019 ns, rising to 4.138 ns at the pin's largest slew of 2.507 ns.
Each of these is below the 11.5 ns that the procedure allows.

The orders of scan entry, shift and scan exit are listed below. An order
is required where the scan entry and exit test sees it matter, and the
reason given is the one that the test shows (Scan Entry and Exit Test,
sections 4 and 5). The test runs the procedure on the final netlists of
both levels without delays, with sys_clk, rx_clk0 and rx_clk3 stopped low
and rx_clk1 and rx_clk2 stopped high, and each of its wrong orders, named
in the table, changes one step. One required order rests on timing alone
and is marked so. An order that the test does not see to matter is either
recommended, with its reason, or not required.

=======================================  ============  ==================================================================
Order                                    Status        Reason
=======================================  ============  ==================================================================
functional clocks stopped across each    required      The clock muxes are not glitch-free and a change of scan_mode is
change of scan_mode                                    not timed (section 7). A clock that runs across the change leaves
                                                       a short phase at the mux output. At u_sys_clock_mux.u_mux it was
                                                       a high phase of 1.000 ns at entry and of 3.286 ns at exit, below
                                                       half the sys_clk period (clock_entry, clock_exit). No state that
                                                       the test checks changed, since rst_n was low. The effect of such
                                                       a pulse at a flop, a clock gate or an SRAM clock pin is not
                                                       simulated.
rst_n high through every load and        required      With rst_n low through the first load the loaded flops stay in
unload                                                 reset, and 2,174 loaded bits were wrong (shift_reset_low).
scan_en at 0 after the last unload,      required      With scan_en left at 1 the chip fails after exit, and no post-all
before scan_mode falls                                 sweep follows the chip reset (scan_en_left). The change lies in
                                                       the window after the last unload edge, while scan_mode is 1,
                                                       because the functional constraints hold scan_en at 0 and only the
                                                       capture constraints time its change. That placing is a timing
                                                       rule and is not simulated as a wrong order.
rst_n low when scan_mode falls           required      A clock stopped high makes the fall of scan_mode a rising edge at
                                                       its domain's flops and SRAM clock pins, and with rst_n high each
                                                       domain's reset follows the loaded second stage of its
                                                       synchronizer. With rx_clk1 and rx_clk2 stopped high, 611 flops
                                                       were clocked out of reset, SRAM enables were on and SRAM entries
                                                       were written at loaded addresses (exit_reset_high). With every
                                                       clock stopped low the test would not see the order, and that
                                                       case was not run.
chip reset after exit                    required      Every register holds the last pattern's state, the synchronizers'
                                                       stages included. Without the reset, flops were clocked out of
                                                       reset 5,740 times and no post-all sweep followed
                                                       (no_exit_reset).
rst_n and scan_en high at least one      required,     The rise of both in step 1 follows no scan_clk edge, and the
scan_clk period before the first load    timing        shift constraints hold both at 1, so no timed check covers it.
edge                                                   The rule was added after the release 1.5 review (Design Review,
                                                       section 10, L4). It is not a simulated order, since the test
                                                       runs without delays, keeps to it and has no wrong order for it.
rst_n low when scan_mode rises           recommended   Not seen to matter (entry_reset_high). With the clocks stopped
                                                       and scan_clk at 0 the change clocks nothing, and the first load
                                                       replaces every chained flop. It is recommended because rst_n low
                                                       holds every flop with a reset in reset and every SRAM enable at
                                                       0, which kept the rising edge that scan_clk_high makes at entry
                                                       from changing any state that the test checks.
scan_clk at 0 across each change of      recommended   Not seen to matter with rst_n low (scan_clk_high). With scan_clk
scan_mode                                              high the change at entry is a rising edge at every flop whose
                                                       functional clock is stopped low, which rst_n low made harmless
                                                       in the test. scan_clk at 0 avoids that edge, and scan_clk high
                                                       with rst_n high at entry was not run.
functional clocks running in the         not required  The reset held for 10 sys_clk periods with the clocks stopped,
exit reset                                             and released 20 ns before they restart, passes
                                                       (exit_reset_clocks_stopped). Every synchronizer's clear follows
                                                       rst_n in every mode, so each domain is reset with its clock
                                                       stopped and releases at the first two edges of its clock after
                                                       the restart.
=======================================  ============  ==================================================================

The top's clock muxes are sg13g2_mux2_2 for rx_clk0 to rx_clk3 and
sg13g2_mux2_1 for sys_clk (u_sys_clock_mux.u_mux, resized in layout) in the
final netlist. The test tries no reset shorter than 85.7 ns after exit, so
the 68.6 ns of step 8 stands as the specification's minimum for a
functional reset. With the clocks stopped at entry no SRAM is clocked, and
the SRAM read data keep the last functional read. Between the two changes
of scan_mode the muxes deselect the functional clocks, so they may run,
although the test keeps them stopped through the session.

The cross-connect must ignore xc_pair, xc_select and xc_valid from scan
entry until rst_n is released after exit. In shift and capture they follow
the loaded state, so xc_valid can post a loaded pair and select that no
selection made.

8.2 Port Budgets and scan_en
----------------------------

In capture every pin of both levels has its shift budget of section 2, with
the differences listed below.

==============================  ==============================================================
Pins                            Capture
==============================  ==============================================================
scan_en                         50%, 10.000 ns as -max and 0 as -min, on scan_clk
rst_n                           50%, 10.000 ns as -max and 0 as -min, on scan_clk. rst_n
                                drives every reset pin of both levels, so the budget times
                                recovery and removal at each of them. In shift it is held at 1
                                by case analysis.
sys_clk, rx_clk0..3 (top)       not used and unconstrained, since the clock muxes deselect them
rx_clk (partition)              scan_clk_rx, 20.0 ns, within the window of section 8.4
==============================  ==============================================================

The budgets count from the mean scan_clk arrival at the top's registers
(section 2.3), not from the scan_clk pin. That arrival is about 2.30 ns
after the pin edge at the slow corner and about 0.94 ns at the fast one (run
R012). The -min budget of 0 therefore lets an input change no earlier than
about 2.30 ns after the pin edge, taken at the slow corner, and the -max
budget of 10 ns requires it to be settled about 10.94 ns after the pin
edge, taken at the fast corner. A tester, which sees only the scan_clk pin,
uses the window below at the top's pins. It is rounded inward and holds at
both corners.

==============================  ==================================================
Inputs of vtsel_top             Change after the scan_clk rising edge at the pin
==============================  ==================================================
scan_en, scan_in[39:0], rst_n   2.4 to 10.9 ns
and every data input
==============================  ==================================================

Both changes of scan_en, to capture and back to shift, are timed. The setup
and hold of the scan enable pin of every scan flop and the clock gating
check at the test enable (SCE) of every clock gate cover them, so the
window holds across the scan_en tree from the pin to every scan flop and
clock gate. In shift scan_en holds every gate open, and in capture a gate
passes the pulse where its functional enable, computed from the loaded
state, is 1.

8.3 SRAMs
---------

Every SRAM enable (MEN) is gated off while scan_mode is 1, so no SRAM is
read or written in shift or capture. The read data hold the last functional
read before scan entry and are captured by the registers beside the SRAM
outputs at the capture pulse. ATPG must treat the SRAM read data as unknown
(X sources), unless a read before scan entry has set known data. The
procedure masks the registers that capture them at unload, unless such a
read has set them. These are u_rx_pipeline.pointer_context,
u_rx_pipeline.overhead_context and u_status_port.status_data in each
partition, and the state_read and provision_read registers of u_pair_banks
at the top.

The enable gate of each SRAM port ahead of its scan term (the port's enable
AND its domain's reset) is observed by one register for each clock domain
(specification, section 3.6). Each partition has u_rx_enable_observe on
rx_clk, for its five rx_clk ports, and u_sys_enable_observe on sys_clk, for
the status read port, and the top has u_bank_enable_observe on sys_clk for
its six banks. Each register loads scan_mode AND the parity of its gates at
the capture pulse and is unloaded with its chain. It has no reset, so it
also loads with rst_n low, when every gate is 0. In functional mode it holds
0 and nothing reads it. Its chain and position are not given here, because
no hand-off of release 1.5 has been written yet.

The capture test writes the same known read data into the SRAM models of
the netlist and of its reference, as a read before scan entry would leave
them, and its planted-fault run repeats it with the read data unknown and
counts the flops that then capture an unknown (Scan Capture Test, sections
1.2 and 4).

8.4 scan_clk Windows
--------------------

In capture the crossings between a partition's sys_clk and rx_clk trees are
paths of scan_clk (scan_clk_rx at the rx_clk pin) and must meet setup and
hold with no exception (Timing Constraints, section 6.1). The partition's
capture constraints state the window in which the top delivers scan_clk to
its two clock pins. The rx_clk pin is reached between 0.600 ns before and
0.100 ns after the sys_clk pin, at the slow and fast corners with the 5%
derates. make check-clock-tree takes each pin's arrival at its first cells
inside the partition, which adds the short wire behind the pin, and fails
where the difference with the derates lies outside the window.

The partition's rx_clk tree is longer than its sys_clk tree, so the top
balances scan_clk on the scan legs of its clock muxes. A layout step builds
the legs after the clock trees, sized on a global route at the slow corner,
so that each partition's rx_clk pin leads the mean of the four sys_clk pins
by 0.150 ns. Delay cells go on the four rx_clkN legs, and on the sys_clk leg
only where an rx_clkN leg would otherwise arrive late. The cells, the lead
and the window are derived in the floorplan (Floorplan, section 2.7). The
functional legs of the muxes and the trees
below them are unchanged. The arrivals at the partition pins are listed
below in ns from the scan_clk pin (run R012).

=======  ==============  ==============  ==================  ==================
Corner   rx_clk pins     sys_clk pins    rx_clk less         With the derates
                                         sys_clk
=======  ==============  ==============  ==================  ==================
slow     1.666 to 1.791  1.882 to 1.908  -0.217 to -0.116    -0.375 to +0.065
fast     0.713 to 0.745  0.779 to 0.785  -0.067 to -0.040    -0.135 to +0.035
=======  ==============  ==============  ==================  ==================

Every copy lies inside the window of -0.600 to +0.100 ns at both corners. At
the slow corner 0.225 ns remain on the early side (-0.375 against -0.600 ns)
and 0.035 ns on the late side (+0.065 against +0.100 ns), and at the fast
corner 0.465 and 0.065 ns, so the slow corner sets both. After routing the
lead at the slow corner is 0.116 to 0.217 ns, so the copies span the aim of
0.150 ns, from 0.034 ns short of it to 0.067 ns beyond. These figures are
those of run R012 and are renewed from the release 1.5 run (make
integration-figures).

The scan_clk tree with its legs is held to the insertion, skew and slew
targets of the specification (section 7) in shift and capture, at the slow
corner, and is reported at the fast one. The tree gives the same figures in
both modes. Over every sink (4,436) they are listed below (run R012), with
those of the release 1.2 layouts of run R010, which had no scan legs.

=====================  ======  ============  ========  ================
Layouts                Corner  Insertion ns  Skew ns   Target ns
=====================  ======  ============  ========  ================
release 1.3, run R012  slow    2.500         0.505     5.1 and 0.8
release 1.3, run R012  fast    1.043         0.216     none, reported
release 1.2, run R010  slow    4.646         1.708     5.1 and 0.8
=====================  ======  ============  ========  ================

With the derates the skew of release 1.3 at the slow corner is 0.695 ns.

make check-clock-slew times every clock tree pin flat, with the real
drivers at the partition pins, in each mode at both corners. The worst
clock-path slew is 0.198 ns at the slow corner and 0.071 ns at the fast
one, against the limit of 0.500 ns (run R012). Release 1.2 reached
1.017 ns at u_sys_clock_mux.u_mux/A1 in shift.

The repair on the routed database runs in capture as in the other modes
(Timing Constraints, section 1). It took the partition's worst capture hold
slack from -0.290 ns to +0.090 ns. make check-flat-timing times capture
across the hierarchy, and its worst slacks are listed below (run R012).

===============  ========  ========
Corner           Setup ns  Hold ns
===============  ========  ========
slow_1p08V_125C  +5.015    +0.242
fast_1p32V_m40C  +7.737    +0.066
===============  ========  ========

In the release 1.1 layouts, which had no scan legs, scan_clk reached each
partition's rx_clk pin 0.088 to 1.029 ns after the first cells of its sys_clk
pin (section 3.3). There the shift hold slack of the D pins on the
crossings, read as an estimate of a capture cycle, was as low as -0.805 ns
at the slow corner (run F2).

8.5 Faults Not Covered
----------------------

While scan_mode is 1 every asynchronous reset of both levels follows rst_n,
so a capture pattern can test the reset pins of every register, the
synchronizer clears and the rst_n leg of each synchronizer's reset select,
and the observation registers of section 8.3 see the enable gates of every
SRAM but for the cases listed below. The fault classes listed below still
cannot be tested by capture. They are not covered by the scan test, and no count of
them has been made.

================================================  ==========================================================
Fault class                                       Reason
================================================  ==========================================================
scan_mode stuck at 1, at every gate it reaches    scan_mode is 1 through every pattern
functional leg of each scan clock mux (sys_clk,   the muxes pass scan_clk while scan_mode is 1
rx_clk0..3 to the mux)
second stage of each reset synchronizer into its  the select takes the reset source while scan_mode is 1.
reset select                                      The stages themselves are in the chains and cleared from
                                                  rst_n, so only this leg is left.
line-loss term of the partition's rx reset        scan_mode holds the OR at 1. The loss monitor stays in
source (NOT lost into the OR with scan_mode)      the chains and its flag reaches port_lost, the status
                                                  override and the configuration shadow, so only the
                                                  term's own input is left.
scan term of each SRAM enable and the macro's     MEN is 0 while scan_mode is 1, and no SRAM is read or
MEN pin (enable gate AND NOT scan_mode)           written, so a fault there reaches no captured register
the SRAM macros, the branches of their input      no SRAM is read or written in scan mode, and the
nets at the macro pins, and their read data       registers that capture the read data are masked
                                                  (section 8.3)
reset input of each partition SRAM enable         redundant in scan mode. Each enable is driven by
gate (six gates), stuck inactive                  registers of its own domain that the same reset clears,
                                                  so while the reset is asserted the enable is already 0
                                                  and the fault changes no gate output at any of the
                                                  capture test's 1,792 capture edges (Scan Capture Test,
                                                  section 4.1)
reset term of the two provisioning bank enable    synthesis gave both banks one reset term, and the
gates at the top, stuck inactive                  initialization sweep enables both while the reset is
                                                  asserted, so the fault flips both inputs of the parity
                                                  that u_bank_enable_observe samples and leaves it
                                                  unchanged. The four state banks' gates are covered.
================================================  ==========================================================

9 Use of the Cross-Connect Port
===============================

xc_select is the physical port (0 for port 2r, 1 for port 2r+1), never a role.
After every reset the design posts all 672 pairs once, so the cross-connect's
image must be taken from the posts and not from its own power-up state. The
xc outputs are driven by registers on the east edge and leave 65% of the
period to the route across the die.

10 Speed Grades
===============

Avesta-VTSEL runs at two speed grades, listed below. The chip selects the
grade by the frequency that it drives on the sys_clk pin alone. Nothing in
the block changes. The layout, netlist, registers and pins are the same, and
no pin or register tells the design which grade it runs at. The constraints
of each grade are a mode of their own, func and func136, and both are signed
off on the same layouts.

=============  ===========  =========  ===========  ===========  ===========
Grade          Mode         sys_clk    Setup        rx_clk       scan_clk
                            period ns  uncertainty  period ns    period ns
                                       ns
=============  ===========  =========  ===========  ===========  ===========
116.64 MHz     func         8.573      0.258        12.859       not used
136.08 MHz     func136      7.349      0.221        12.859       not used
both           shift,       not used   0.600        not used     20.0
               capture
=============  ===========  =========  ===========  ===========  ===========

Every time that the design counts in sys_clk cycles is 14.3% shorter at
136.08 MHz. The sweep of 672 pairs takes 4.94 us. A line clock that misses
one whole period or more is declared lost within 4.8 sys_clk cycles and the
aperture of its last edge at either grade, since the activity toggle, which
changes at every rx_clk edge, is sampled on both sys_clk edges
(specification, section 5.5). The sys_clk duty cycle at the partition's pin
must lie between 45% and 55%. rst_n must still be low for at
least 68.6 ns, which is 10 cycles at 136.08 MHz (section 4), since the
rx_clk periods do not shrink. The testbench's eight runs and the line-clock
test run at both periods (Verification, section 7; line-clock test
document, section 8).

No sink of either level is clocked early or late on purpose at either
grade, so the chip's timing needs no clock offset. The partition's timing
views carry its clock tree as built, the same at both grades.

10.1 Budgets at the Top Pins
----------------------------

The outside budgets of the top stay in ns at both grades, so the wires and
logic of the chip around vtsel_top keep the time that they have at 116.64
MHz. The inside time is the period less the outside budget and the setup
uncertainty, and it is all that the faster grade takes away. The budgets
are listed below in ns, from the constraints of func and func136.

=================================  ==========  ===================  ===================
Pins                               Clock       116.64 MHz           136.08 MHz
                                               outside, inside      outside, inside
=================================  ==========  ===================  ===================
lineN_data[7:0], lineN_frame,      rx_clkN     5.787, 6.686         5.787, 6.686
lineN_spe, lineN_v1 (in)
cfg_in_data[15:0], cfg_in_valid,   sys_clk     4.287, 4.028         4.287, 2.841
cfg_out_ready (in)
cfg_in_ready, cfg_out_data[15:0],  sys_clk     4.287, 4.028         4.287, 2.841
cfg_out_valid (out)
xc_frame (in)                      sys_clk     5.573, 2.742         5.573, 1.555
xc_pair[9:0], xc_select,           sys_clk     5.573, 2.742         5.573, 1.555
xc_valid (out)
rst_n (in)                         async       8.573 route bound    7.349 route bound
=================================  ==========  ===================  ===================

The line inputs keep 45% of rx_clk. The configuration port takes 50% of the
period at 116.64 MHz and 58.33% at 136.08 MHz, and the cross-connect port
65% and 75.83%. The scan ports keep the budgets of section 2.1 in both
grades.

10.2 Budgets at the Partition Pins
----------------------------------

The partition's budgets are listed below in ns, from the partition's
constraints of func and func136. Its east ports keep 5.144 ns outside at
both grades.

=================================  ==========  ===================  ===================
Pins                               Clock       116.64 MHz           136.08 MHz
                                               outside, inside      outside, inside
=================================  ==========  ===================  ===================
line_data[7:0], line_frame,        rx_clk      6.430, 6.043         6.430, 6.043
line_spe, line_v1 (in)
status_addr[8:0], status_rd,       sys_clk     5.144, 3.171         5.144, 1.984
pcfg_write, pcfg_data[15:0] (in)
status_data[15:0], port_override,  sys_clk     5.144, 3.171         5.144, 1.984
port_lost, pcfg_busy (out)
rst_n (in)                         async       8.573 route bound    7.349 route bound
=================================  ==========  ===================  ===================

The line inputs keep 50% of rx_clk. The east ports take 60% of the period
at 116.64 MHz and 70.0% at 136.08 MHz.

10.3 Partition Views
--------------------

The top's sign-off reads one Liberty view of the partition a corner in every
mode (section 1.5), so one set of views serves both grades. They are written
from constraints/vtsel_line.views.sdc with sys_clk at 7.349 ns and 0.221 ns
of setup uncertainty (Timing Constraints, section 9). The period reaches no
arc of a view. It bears only on the minimum_period of each clock pin, which
the top compares with the clock that it runs on the pin. The release 1.3
views gave the sys_clk pin 7.487 ns at the slow corner. That figure was
scan_clk's, whose 0.600 ns of setup uncertainty the view added to the
worst register-to-register path, and the top failed it in func136. The scan
clocks of the views file now take the setup uncertainty of the functional
clock on their pin. The views' minimum periods and the top's slack against
them are listed below in ns (runs V136, T136 and T136R).

===========================  =======================  =======================
Item                         Release 1.3 views        Views of this section
                             (T136R)                  (V136, T136)
===========================  =======================  =======================
sys_clk pin, slow, typ,      7.487, 4.702, 3.123      7.108, 4.323, 2.744
fast
rx_clk pin, slow, typ, fast  8.639, 5.485, 3.694      8.425, 5.271, 3.480
top min_period slack, func,  +1.086                   +1.465
slow
top min_period slack,        -0.138, failed           +0.241
func136, slow
===========================  =======================  =======================

Every other line of the three views is as release 1.3 wrote it, but for one
table value of the sys_clk pulse width at the slow corner, which moved by
0.01 ps. make check-view-modes compares the views with func, func136 and
shift views of each corner and passes in run V136.

10.4 Hand-off Files
-------------------

make handoff writes the files of func136 beside those of the other modes,
as listed below, and reads every one of them back (run H136).

==================================  ===================================================
File                                Contents
==================================  ===================================================
vtsel_top.func136.sdc,              stand-alone constraints at 136.08 MHz, 186 port
vtsel_line.func136.sdc              delays at the top and 114 at the partition
vtsel_line_func136_<corner>.lib     the partition's timing view at the grade, sys_clk
                                    minimum period 7.107 ns at the slow corner
vtsel_top_func136_<corner>.lib      the top's timing view at the grade
==================================  ===================================================

The load check of each func136 view gives the worst slacks listed below in
ns (run H136). The top's session reads the partition's func136 views.

==========  ===================  ===================  ===================
Level       Slow setup, hold     Typ setup, hold      Fast setup, hold
==========  ===================  ===================  ===================
vtsel_line  +0.2350, +0.1842     +1.1467, +0.0833     +1.4409, +0.0355
vtsel_top   +0.0904, +0.2621     +1.0060, +0.1375     +1.2004, +0.0617
==========  ===================  ===================  ===================

On the port paths the func136 views read at most 5.9 ps more slack than
their netlists at the partition and 4.7 ps more at the top, against the
bound of 25 ps, and at most 7.4 ps and 5.9 ps less. The bound applies to
the optimistic side only, so a pessimistic view passes it. The load check
therefore also reports the minimum period slack of each session, and the
views check fails a negative one. At the top in func136 it is +0.242 ns at
u_line0/sys_clk at the slow corner (period 7.349 ns against 7.107 ns). A
chip flow must time func136 with the func136 views. The hand-off's shift
and capture views of the partition carry scan_clk's minimum period on the
sys_clk pin (7.486 ns at the slow corner). The top's func136 session read
with the partition's shift view gives -0.137 ns, and the views check fails
it (run H136F).

10.5 Sign-off Timing of the Top
-------------------------------

The release run R013 timed the top in every mode with the views of section
10.3, and every check of the timing group passed. The worst slacks are
listed below in ns.

=======  ===================  ===================  ===================  ===================
Mode     Slow setup, hold     Typ setup, hold      Fast setup, hold     min_period, slow
=======  ===================  ===================  ===================  ===================
func     +1.314, +0.361       +2.148, +0.211       +2.358, +0.105       +1.465 (sys_clk)
func136  +0.127, +0.361       +0.961, +0.211       +1.171, +0.105       +0.241 (sys_clk)
shift    +5.638, +0.278       +7.118, +0.130       +7.699, +0.049       +12.317 (rx_clk)
capture  +5.013, +0.278       +6.731, +0.130       +7.706, +0.049       +12.317 (rx_clk)
=======  ===================  ===================  ===================  ===================

Before the change, run T136 timed release 1.3's layouts (commit 1404206)
with the new views. It gave func136 setup +0.090 ns at the slow corner and
the same minimum period slack. Run T136R, with release 1.3's own views,
gave the same setup and hold slacks as T136 in every mode and corner, and
failed only min_period in func136 at the slow corner. The runs are listed
below.

=====  ==============================================  =====================================
Run    Command and commit                              Output
=====  ==============================================  =====================================
V136   make views-line THREADS=4, cdec26c,             build/vtsel_line/vtsel_line_<corner>.lib,
       2026-12-26T10:28Z                               and the reports in view_modes
H136   make handoff THREADS=4 -j 4, a9d5350,           build/handoff, summary in
       2026-12-26T10:32:33Z                            build/handoff/check/views.txt
T136   signoff run signoff/vtsel_top.toml --only       build/so_top_timing/report.json
       timing --out build/so_top_timing, cdec26c,
       2026-12-26T10:29Z
T136R  as T136, with the release 1.3 views in          build/so_top_timing_release13
       build/vtsel_line, 6364d12                       /report.json
H136F  the views check of H136 on a copy of its        FAIL, 1 failure, the minimum period
       folder whose top func136 slow load check was    slack of that session
       read with the partition's shift view, a9d5350
=====  ==============================================  =====================================

Runs V136 to H136F were made on release 1.3's layouts (commit 1404206).
Power at both grades is given in the specification, section 7.3.3: on the
workload run of seed 1 the partition draws 10.748 mW at 116.64 MHz and
11.207 mW at 136.08 MHz, and the top, partitions included, 53.976 and
57.614 mW (R014, make grade-power).

10.6 Synchronizer MTBF
----------------------

Every signal that crosses between sys_clk and a partition's rx_clk, and
every release of rst_n, passes a two-stage synchronizer, so the chip sees a
metastable failure of the block only where a first stage has not settled by
the second stage's edge. The block holds 33 synchronizers, one at the top
and eight in each partition, the falling-edge toggle synchronizer among
them. Their MTBF at the slow corner is derived in the specification
(section 8.4.1) from the flip-flops' resolution time constant and window,
simulated with the kit's models, the settling times of the layouts and
upper bounds of the input rates. The combined figures are listed in the
table below (make mtbf in R016, on release 1.7's layouts).

==========  =========  ==========================  ====================================
Grade       sys_clk    Combined MTBF, years        Lowest single synchronizer
==========  =========  ==========================  ====================================
116.64 MHz  8.573 ns   3.00e15                     1.47e16 (u_toggle_fall_sync)
136.08 MHz  7.349 ns   7.78e10                     4.42e11 (u_toggle_fall_sync)
==========  =========  ==========================  ====================================

The rates assume only what the block itself enforces and the reset rule of
section 4: a line clock of at most 77.76 MHz + 20 ppm, and rst_n pulses of at
least 68.6 ns low. The flip-flops were simulated at the slow corner alone.
make mtbf repeats the figures from the grade report of the final layouts and
fails below 1,000 years at either grade.

11 Open Points
==============

The points below are open.

- The sign-off's timer and the hand-off load check's take the clock arrival
  at a port budget's reference pin from different sides (section 1.6). At
  the slow corner the sign-off's timer reads the top's worst shift setup
  slack 192.7 ps higher than the load check's timer with the same hand-off
  shift view, and the func setup slack at cfg_out_data[2] 106.0 ps higher
  with the view of both modes (run T2). The load check, the pessimistic
  reading, passes in every mode and corner, so no path fails either way,
  but the sign-off's port slacks are not the worst reading.
- The hand-off views and the flow's views are written on different
  extractions of the same layout (section 1.6), and their arcs differ by up
  to 41.8 ps. The hand-off does not deliver the view of both modes.
- The endpoint-by-endpoint comparison of the top's sign-off with the view
  of both modes against the func view (section 1.5) was made on the release
  1.0 layouts and has not been repeated on the release 1.1 layouts.
- The partition's hand-off shift and capture views carry 7.486 ns on the
  sys_clk pin at the slow corner, which a chip flow that times func136 with
  them fails (section 10.4).
