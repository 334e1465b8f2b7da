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

The figures in this document belong to the layouts listed below, which the
release sign-off run R008 (Release 1.0 Sign-off) built in a fresh clone of
commit 1b5334b with an empty build folder. The RTL, the constraints and the
layout scripts are unchanged up to 089d262. Each hash is the first 16
hexadecimal digits of the file's SHA-256.

==========  ==========  ==================
Level       File        SHA-256 (first 16)
==========  ==========  ==================
vtsel_line  final.def   e5cf87c8d493b6ad
vtsel_line  final.gds   0773d9ce4006a126
vtsel_line  final.v     a074a0231d2bc8fc
vtsel_top   final.def   8c99cb63868d89bf
vtsel_top   final.gds   8928f7e480813a0c
vtsel_top   final.v     816351b0887ee3b6
==========  ==========  ==================

Every figure names one of the runs listed below, all made in that clone.
Runs C and F ran with four threads, and R008 and run H with eight. The only
change in the clone's working tree was runs/signoff.csv, which R008 renewed
and which run H reads for its comparison with sign-off. The hand-off files
and the report of run F therefore say "with uncommitted changes". The
renewed file was committed unchanged in d1271e0.

=====  ==========================================  ==========================================
Run    Command, commit and stamp                   Output
=====  ==========================================  ==========================================
R008   make signoff SIGNOFF_ARGS=--record          build/signoff/vtsel_line and
       THREADS=8, 1b5334b                          build/signoff/vtsel_top, report.json in
                                                   each
H      make handoff THREADS=8 after R008,          build/handoff, summary in
       1b5334b, 2026-12-25T22:46:14Z               build/handoff/check/views.txt
C      make check-clock-tree as one of R008's      build/checks/clock_tree_slow_1p08V_125C.txt
       own checks, CHECK_THREADS=4, 1b5334b        and clock_tree_fast_1p32V_m40C.txt
F      make integration-figures CHECK_THREADS=4    build/checks/integration_figures.txt
       after run H, 1b5334b,
       2026-12-25T22:52:36Z
=====  ==========================================  ==========================================

The runs below were made later on a copy of the R008 build folder, so they
read the same layouts and hand-off files. Only the partition's timing views
were written again, from the constraints of both modes (section 1.5). Each
ran with four threads.

=====  ==========================================  ==========================================
Run    Command, commit and stamp                   Output
=====  ==========================================  ==========================================
V      make views-line THREADS=4, aca805e          build/vtsel_line/vtsel_line_<corner>.lib,
                                                   the check in build/vtsel_line/view_modes
S      signoff run signoff/vtsel_top.toml --only   build/so-views-top, report.json
       timing -j 4 --out build/so-views-top,
       with the views of run V
P      signoff run signoff/vtsel_line.toml --only  build/so-views-line, report.json
       timing -j 4 --out build/so-views-line
T      make view-timers THREADS=4, 25e4672,        build/checks/view_timers/summary.txt
       2026-12-26T00:29:02Z
=====  ==========================================  ==========================================

The views that run S read are those of run V byte for byte (SHA-256 in S's
report: slow d4c524a3ac81a7a1, typical 01ae1356bb93f64d, fast
3d7289b361305bab). The partition's abstract written by run V equals the one
the top was laid out with.

Run F loads the flat design as the own flat checks do, one mode and corner a
session (Own Sign-off Checks, section 2), and extracts the parasitics as
run C does. It reads the reference pins from the hand-off SDC of run H. It
fails where a clock, a group of sinks, a reference pin or a slack cannot be
read. make integration-doc-figures prints every figure that this document
takes from runs H, C and F and from the layouts, each with its file and
line. The comparison with sign-off by mode and corner in section 1.4 is
taken from the last table of build/handoff/check/views.txt, and the
sign-off figures from the R008 reports.

1.2 Files
---------

Each level's folder holds the files listed below. <level> is vtsel_top or
vtsel_line, <mode> is func or shift, and <corner> is slow_1p08V_125C,
typ_1p20V_25C or fast_1p32V_m40C.

=============================  ==============================================  ==============================================
File                           Contents                                        Checked in run H
=============================  ==============================================  ==============================================
<level>.gds                    final layout with the kit's cells and SRAMs     top cell named after the level, and the
                               merged                                          layout of every cell of the netlist present
<level>.lef                    abstract from the routed database with the      size equal to the die, one shape and the
                               signal pins, obstructions on every layer up     direction of every signal pin, supply pins as
                               to the supply layer, and the supply pins        in section 6. The partition's equals the
                                                                               abstract that the top was laid out with.
<level>.v                      final netlist, scan stitched, with the          module with 78 (partition) or 182 (top) port
                               antenna diodes and without fill cells or        bits
                               supply ports
<level>_scan_chains.txt        each chain with its ports, clock tree, length   lengths and ports traced again, stitch order,
                               and flop order, traced from scan_in to          and a shift simulation of both netlists
                               scan_out through the routed database            (section 5)
<level>_<mode>_<corner>.lib    timing view of one mode and corner, written in  pins of the netlist, clock-to-output falling
                               a session of its own from the level's           from slow to fast, and port paths within
                               constraints and the corner's parasitics         10.5 ps of the netlist's (bound 25 ps)
<level>_rcmax.spef,            parasitics of the final DEF from the kit's RC   2,861 (partition) or 15,312 (top) nets, and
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
commit and the run stamp. Run H gives 186 port delays at the top in func and
348 in shift, and 114 and 148 at the partition.

1.4 Load Check
--------------

Each view is read back in a fresh timing session with the level's LEF,
Liberty, netlist, SPEF and SDC, and the top's session reads the partition's
hand-off LEF and view of the same mode and corner. The table gives the worst
slack of each session in ns (run H).

==========  =====  =================  =================  =================  =========
Level       Mode   Slow setup, hold   Typ setup, hold    Fast setup, hold   Endpoints
==========  =====  =================  =================  =================  =========
vtsel_line  func   +1.443, +0.179     +2.378, +0.114     +2.646, +0.049     1,517
vtsel_line  shift  +7.766, +0.350     +8.418, +0.191     +8.776, +0.099     1,097
vtsel_top   func   +1.381, +0.292     +2.207, +0.145     +2.394, +0.063     8,861
vtsel_top   shift  +4.102, +0.361     +6.307, +0.200     +7.566, +0.105     6,184
==========  =====  =================  =================  =================  =========

Run H compares these figures with the sign-off reports of R008, which read
the same layouts (each report lists the SHA-256 of section 1.1 for the final
DEF and GDS of its level). Both levels gave SIGNOFF PASS, with a worst setup
slack of +1.443 ns and hold slack of +0.049 ns at the partition, and
+1.381 ns and +0.065 ns at the top. The load check's worst slacks agree with
these within 0.1 ps at the partition. At the top, setup agrees and hold is
2.4 ps lower (+0.063 ns, func at the fast corner).

The table gives each session's slack less that of sign-off in the same mode
and corner, in ps (run H against R008).

==========  =====  =================  =================  =================
Level       Mode   Slow setup, hold   Typ setup, hold    Fast setup, hold
==========  =====  =================  =================  =================
vtsel_line  func   -0.1, +0.2         +0.8, +0.2         +0.3, 0.0
vtsel_line  shift  -42.7, 0.0         -26.6, -0.1        +0.1, 0.0
vtsel_top   func   0.0, +0.7          +3.8, +0.3         +2.3, -2.4
vtsel_top   shift  -146.6, -1.7       -107.6, +3.0       -82.0, +3.1
==========  =====  =================  =================  =================

In func every session lies within 4 ps of sign-off. In shift the setup slack
of the load check is lower at the slow and typical corners of both levels and
at the top's fast corner, by up to 146.6 ps. Section 1.6 gives the cause.

1.5 Partition Views at the Top
------------------------------

The top's sign-off reads one Liberty view of the partition a corner, in func
and in shift alike. Until release 1.0 that view was written from the func
constraints, whose case analysis holds scan_mode and scan_en at 0. The flow
now writes it from constraints of both modes with no case analysis on either
(Timing Constraints, section 9), so the view holds every arc of the func
view and of the shift view. The arcs that the view gained or changed are
listed below (run V, slow corner).

================================  ===============================  ==========================================
Arcs                              Func view, shift view            View of both modes
================================  ===============================  ==========================================
scan_en and scan_mode to sys_clk  none, none                       setup and hold to both clock pins
and rx_clk
rst_n recovery to sys_clk and     present, none                    present, up to 9.3 ps larger than in func
rx_clk
minimum period, rx_clk and        7.655 and 7.129 ns, 7.869 and    7.869 and 7.471 ns
sys_clk                           7.471 ns
every other arc                   present in both                  within 1 ps of the worse mode
================================  ===============================  ==========================================

make check-view-modes, at the end of run V, wrote a func and a shift view of
each corner on the same parasitics and found every one of their 156 arcs in
the view of both modes, none of them on the unsafe side by more than 1 ps.
The view exceeds the worse mode by at most 9.3, 8.6 and 7.9 ps at the slow,
typical and fast corners, on the rst_n recovery arcs, where the clear gate
of each reset synchronizer takes the slower input slew of rst_n and the free
scan_mode. Taking the larger setup, hold and late delay and the smaller
early delay of the two modes is safe for either, since the top holds
scan_mode and scan_en by case analysis in both of its modes and so never
times an arc of a scan control.

The top's sign-off timing with these views (run S) passed every check, with
the worst slacks of R008 in every mode and corner (setup +1.381 ns and hold
+0.065 ns). Compared endpoint by endpoint with R008 (the sta.tsv of each
mode and corner), the same 17,048 func and 11,267 shift endpoints are
timed, and only the four partitions' rst_n pins moved: their recovery slack
is 9.2, 8.6 and 7.7 ps lower at the slow, typical and fast corners in both
modes (+6.713 ns at worst). Every other endpoint lies within 0.005 ps. The
partition's own sign-off timing (run P) gave the slack of R008 at every
endpoint of both modes and three corners, since it reads no view.

1.6 Shift Difference
--------------------

The setup difference of section 1.4 in shift comes from the two timers, not
from the partition view. The sign-off's timer and the load check's take the
clock arrival at an output's -reference_pin from different sides. Run T
timed the top in both timers with the view of both modes and with the
hand-off func and shift views, on the hand-off netlist and parasitics and
the project's constraints. Its worst shift setup slacks are listed below in
ns, with R008 and run H for reference.

====================================  ===========  ===========  ===========
Session                               Slow         Typ          Fast
====================================  ===========  ===========  ===========
sign-off, R008 (release view)         +4.2482      +6.4143      +7.6477
sign-off's timer, both-mode view      +4.2482      +6.4143      +7.6477
sign-off's timer, hand-off func       +4.2552      +6.4100      +7.6386
sign-off's timer, hand-off shift      +4.2553      +6.4100      +7.6386
load check's timer, hand-off shift    +4.1024      +6.3068      +7.5651
load check, run H                     +4.1016      +6.3067      +7.5657
====================================  ===========  ===========  ===========

The load check's shortfall of 146.6, 107.6 and 82.0 ps thus splits into the
parts below, in ps.

====================================  ===========  ===========  ===========
Part                                  Slow         Typ          Fast
====================================  ===========  ===========  ===========
timer, same view and constraints      -152.9       -103.2       -73.5
view parasitics, hand-off against     +7.1         -4.3         -9.1
the flow's view
hand-off SDC against the              -0.8         -0.1         +0.6
project's
====================================  ===========  ===========  ===========

The mode of the view adds nothing: the hand-off func and shift views give
the same worst slack within 0.1 ps in both timers. The few ps between the
flow's view and the hand-off views come from their parasitics. The hand-off
views are written on the sign-off's extraction of the final DEF, and the
flow's views on the router's own extraction (tools/README.rst). Compared
with checks/view_modes.py at no tolerance, the hand-off views of run H and
the views of each mode that run V wrote on the flow's parasitics differ by
up to 24.7 ps either way at some table point.

The worst shift path is the same in both sessions: u_line3's chain 1 from
its rx_clk pin to scan_out[25], with the output budget counted from a
register of the top. Its terms at the slow corner are listed below in ns
(R008 and run H path reports).

=================================  ==============================  ==============================
Term                               Sign-off, R008                  Load check, run H
=================================  ==============================  ==============================
data arrival at scan_out[25]       6.9973                          6.9892
reference pin                      u_event_log.entries[1699]       u_event_log.entries[1904]
clock at the reference pin         1.8455, late                    1.6685, early
reconvergence pessimism credit     0                               0.0223
data required time                 11.2455                         11.0908
slack                              +4.2482                         +4.1016
=================================  ==============================  ==============================

The sign-off's capture path repeats the launch path's late stage delays (the
scan_clk input buffer gives 0.2207 ns in both), so it takes the late
arrival at the reference pin. The load check takes the early one and
credits the common part back. The required time differs by 154.7 ps and the
arrival by 8.1 ps. The partition shows the same at its own scan_out[1]
(-42.7 ps at the slow corner): the sign-off takes 0.6435 ns at
u_rx_pipeline.multiframe_count[15] and no credit, the load check 0.5822 ns
and 0.0185 ns of credit. The partition reads no view, so that part cannot
come from one.

The difference reaches every port path whose budget has a reference pin,
in both modes and on both checks. In run T the load check's timer reads the
func setup slack at cfg_in_ready 72.5 ps lower than the sign-off's at the
slow corner, and the shift hold slack at scan_out[31] 154.7 ps lower. Those
paths hold large slack in both timers, which is why only the shift setup
showed in the worst slack. The load check's reading is the pessimistic one,
and it passes in every mode and corner (section 1.4).

2 Pins
======

Every signal pin is one shape of 0.20 x 0.72 um on the die edge, on Metal2
at the north and south edges and on Metal3 at the east and west edges
(hand-off LEF of run H). Positions are pin centres from the lower-left corner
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
xc_frame                           in     east    y 1,492.26                sys_clk       65%, 5.573 ns         50%, 10.000 ns
xc_pair[9:0], xc_select,           out    east    y 1,493.10 to 1,502.34    sys_clk       65%, 5.573 ns         50%, 10.000 ns
xc_valid
rst_n                              in     east    y 1,556.94                async         8.573 ns route        8.573 ns route
                                                                                          bound, no hold check  bound, no hold check
sys_clk                            in     east    y 1,557.78                sys_clk       8.573 ns period       not used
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
pcfg_busy                          out    east    y 466.62                  sys_clk       60%, 5.144 ns         50%, 10.000 ns
pcfg_data[15:0], pcfg_write        in     east    y 467.46 to 480.90        sys_clk       60%, 5.144 ns         50%, 10.000 ns
port_lost, port_override           out    east    y 481.74 and 482.58       sys_clk       60%, 5.144 ns         50%, 10.000 ns
rst_n                              in     east    y 483.42                  async         8.573 ns route        none, clears held
                                                                                          bound, no hold check  by scan_mode
status_addr[8:0]                   in     east    y 484.26 to 490.98        sys_clk       60%, 5.144 ns         50%, 10.000 ns
status_data[15:0]                  out    east    y 491.82 to 504.42        sys_clk       60%, 5.144 ns         50%, 10.000 ns
status_rd                          in     east    y 505.26                  sys_clk       60%, 5.144 ns         50%, 10.000 ns
sys_clk                            in     east    y 506.10                  sys_clk       8.573 ns period       scan_clk, 20.0 ns
VDD, VSS                           inout  face    TopMetal1 straps,         supply
                                                  section 6.1
=================================  =====  ======  ========================  ============  ====================  ====================

2.3 Reference Pins
------------------

The port delays of the hand-off SDC count from the clock arrival at the
registers listed below (run H), and the insertion is the late arrival at the
top's reference less that at its clock pin (run F). A chip flow that times
vtsel_top with an ideal clock at its pin must add that insertion to the
budgets, or use the hand-off SDC with propagated clocks as written.

==========  =====  ========  ==================================================  =============
Level       Mode   Clock     Reference pin                                       Insertion ns,
                                                                                 slow and fast
==========  =====  ========  ==================================================  =============
vtsel_top   func   sys_clk   u_event_log.entries[1904]$_DFFE_PP0P_/CLK           1.359, 0.541
vtsel_top   func   rx_clkN   none, the clock edge at the pin                     0, 0
vtsel_top   shift  scan_clk  u_event_log.entries[1904]$_DFFE_PP0P_/CLK           1.788, 0.754
vtsel_line  func   sys_clk   u_config_shadow.shadow[8]$_DFFE_PP0P_/CLK
vtsel_line  func   rx_clk    u_rx_pipeline.pointer_write_data[25]$_DFF_PP0_/CLK
vtsel_line  shift  scan_clk  u_rx_pipeline.multiframe_count[15]$_DFFE_PP0P_/CLK
==========  =====  ========  ==================================================  =============

3 Clock Insertion
=================

The tables of this section give the late rising arrival at each group of
sinks less that at the clock's top pin, as minimum, mean and maximum in ns,
with sg13g2_buf_4 driving the pin as the constraints set it (run F). The
sinks are the clock pins of every register and SRAM. A partition pin row
gives the arrival at the first cell inside the pin. The earliest early
arrival, quoted below each table, holds the 5% derate.

The specification (section 7) limits the insertion at the slow corner to
5.1 ns for sys_clk and to 2.7 ns for each rx_clk tree from the partition's
pin, and the skew to 0.8 ns and 0.5 ns. Run C checks these limits and meets
them.

3.1 sys_clk
-----------

sys_clk enters on the east edge and reaches the top's registers and SRAMs
and the four partitions' sys_clk pins through u_sys_clock_mux. Each
partition holds 64 sys_clk sinks, among them its status SRAM's read clock.

======================  =====  =======================  =======================
Group                   Sinks  Slow                     Fast
======================  =====  =======================  =======================
every sink              2,950  1.110, 1.362, 1.395      0.446, 0.542, 0.557
u_line0 sys_clk pin     1      0.980                    0.393
u_line1 sys_clk pin     1      0.981                    0.400
u_line2 sys_clk pin     1      1.011                    0.402
u_line3 sys_clk pin     1      1.004                    0.403
u_line0 sinks           64     1.113, 1.286, 1.295      0.446, 0.517, 0.520
u_line1 sinks           64     1.110, 1.283, 1.292      0.451, 0.522, 0.525
u_line2 sinks           64     1.151, 1.324, 1.333      0.456, 0.527, 0.530
u_line3 sinks           64     1.136, 1.310, 1.319      0.455, 0.526, 0.529
status capture          102    1.318, 1.350, 1.361      0.520, 0.538, 0.548
cross-connect port      13     1.350, 1.356, 1.386      0.536, 0.539, 0.550
======================  =====  =======================  =======================

The skew is 0.285 ns at the slow corner and 0.111 ns at the fast one
(run C). The earliest early arrival is 1.005 ns and 0.403 ns.

3.2 rx_clk0 to rx_clk3
----------------------

Each rx_clkN enters on the west edge beside partition N and reaches only
that partition's rx_clk pin, through its scan mux in the west channel. The
insertion from each clock pin is listed below.

========================  =====  =======================  =======================
Group                     Sinks  Slow                     Fast
========================  =====  =======================  =======================
rx_clk0 sinks             368    0.783, 0.987, 1.038      0.318, 0.397, 0.414
rx_clk1 sinks             368    0.785, 0.988, 1.040      0.318, 0.398, 0.415
rx_clk2 sinks             368    0.789, 0.993, 1.044      0.320, 0.399, 0.416
rx_clk3 sinks             368    0.784, 0.988, 1.039      0.318, 0.397, 0.415
u_line0 rx_clk pin        1      0.435                    0.183
u_line1 rx_clk pin        1      0.437                    0.183
u_line2 rx_clk pin        1      0.441                    0.184
u_line3 rx_clk pin        1      0.436                    0.183
========================  =====  =======================  =======================

The skew inside each partition is 0.255 ns at the slow corner and 0.096 ns
at the fast one (run C). The earliest early arrival is 0.709 ns and
0.288 ns.

3.3 scan_clk in Shift
---------------------

scan_clk enters on the south edge and reaches every sink through the
scan muxes of sys_clk and of each rx_clkN, so each partition receives it at
two pins. The insertion in shift mode is listed below.

========================  =====  =======================  =======================
Group                     Sinks  Slow                     Fast
========================  =====  =======================  =======================
every sink                4,422  1.539, 2.123, 3.206      0.658, 0.857, 1.211
top registers and SRAMs   2,694  1.566, 1.797, 1.824      0.661, 0.756, 0.769
u_lineN sys_clk pin       1      1.408 to 1.440           0.606 to 0.616
u_lineN sys sinks         64     1.539 to 1.762           0.658 to 0.743
u_line0 rx_clk pin        1      1.863                    0.709
u_line1 rx_clk pin        1      1.898                    0.737
u_line2 rx_clk pin        1      2.587                    0.967
u_line3 rx_clk pin        1      2.603                    0.980
u_line0 rx sinks          368    2.211, 2.414, 2.466      0.844, 0.923, 0.940
u_line1 rx sinks          368    2.247, 2.450, 2.501      0.872, 0.951, 0.969
u_line2 rx sinks          368    2.936, 3.139, 3.191      1.102, 1.181, 1.199
u_line3 rx sinks          368    2.951, 3.155, 3.206      1.115, 1.194, 1.211
========================  =====  =======================  =======================

The scan_clk tree is not balanced across the clock trees it feeds, because
no chain crosses from one tree to another. The earliest early arrival is
1.393 ns and 0.595 ns.

4 Reset
=======

The requirements on rst_n are listed below (specification, section 3.3).

==============================  ==================================================================
Item                            Requirement
==============================  ==================================================================
kind                            asynchronous, active low, asserted at any time. Each domain's
                                synchronizer releases it after two edges of the domain's own clock.
minimum low time                8 sys_clk cycles (68.6 ns), which covers five rx_clk periods
route from the pin              8.573 ns to every reset synchronizer, with no removal check
                                (hand-off SDC of both levels in func, and of the top in shift)
after shift                     A chip reset is required. scan_mode holds every released reset
                                inactive, so rst_n must be low for the minimum time after
                                scan_mode has returned to 0.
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
buffer beside each pin. The 4,392 flops are those of the four partitions
(426 each) and the top's own 2,688, and the longest chain holds 336, below
the limit of 400 (specification, section 3.2). The chains are listed below
by the top's ports, from the hand-off chain descriptions of run H.

============  ==========================  ===============================  =====
Top ports     Chains                      Clock tree at the top            Flops
============  ==========================  ===============================  =====
8N            partition N, chain 0        sys_clk (u_sys_clock_mux)        63
8N+1          partition N, chain 1        rx_clkN (u_rx_clock_muxN)        51
8N+2 to 8N+7  partition N, chains 2 to 7  rx_clkN (u_rx_clock_muxN)        52
32 to 39      the top's own               sys_clk (u_sys_clock_mux)        336
============  ==========================  ===============================  =====

The first and last flop of each partition chain are listed below, without
the cell suffix of the instance name. The chain descriptions hold the full
order of every chain.

=====  ========================================  ========================================
Chain  First flop                                Last flop
=====  ========================================  ========================================
0      u_config_shadow.shadow[5]                 u_status_port.status_data[0]
1      u_rx_pipeline.overhead_context[3]         u_rx_pipeline.pointer_context[8]
2      u_rx_pipeline.overhead_context[10]        u_rx_pipeline.pointer_write_data[13]
3      u_rx_pipeline.overhead_write_data[14]     u_rx_pipeline.pointer_write_data[0]
4      u_byte_locator.read_addr[8]               u_rx_pipeline.context_write_addr[3]
5      u_rx_pipeline.overhead_context[16]        u_rx_pipeline.pointer_write_data[26]
6      u_rx_pipeline.overhead_write_data[31]     u_rx_pipeline.status_write_addr[0]
7      u_config_shadow.port_config[4]            u_activity.toggle
=====  ========================================  ========================================

5.2 Shift Mode
--------------

Shift mode is set up as listed below.

===============================  ==================================================================
Signal                           Shift mode
===============================  ==================================================================
scan_mode                        1 and static. Every clock mux passes scan_clk, every released
                                 reset is held inactive and every SRAM is disabled.
scan_en                          1, so every flop loads its scan input
scan_clk                         at most 50 MHz (20.0 ns, setup uncertainty 0.6 ns)
scan_in, scan_out                10.000 ns outside each way, from the reference pin of section 2.3
functional clocks, rst_n and     not used. The shift simulation holds the clocks and data at 0
data inputs                      and rst_n at 1.
===============================  ==================================================================

In run H the top's shift views meet setup with 4.102 ns and hold with
0.105 ns to spare. The tightest setup path ends at scan_out[25], the
rx_clk3 chain 1 of u_line3, whose scan_clk arrives latest (section 3.3). The
shift simulation of the own checks (zero delay) flushed all 40 chains of the
hand-off netlists and chain descriptions in 464 cycles (run H).

5.3 Not Provided
----------------

The hand-off holds no capture mode constraints (section 8), no ATPG patterns
and no fault coverage figure. scan_en and scan_mode carry no arc in any
hand-off view, since both modes hold them by case analysis. The flow's view
of both modes, which the top's sign-off reads, carries their setup and hold
arcs (section 1.5), but the top holds both ports in each mode, so no run
has timed them. The SRAMs' BIST inputs
are tied inactive in their wrappers, so no memory test reaches them from the
pins.

6 Power
=======

6.1 Grid and Supply Pins
------------------------

The grid of both levels is listed below (Floorplan, sections 1.5 and 2.4),
with the supply pins of the hand-off LEFs of run H. In each level the SRAM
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
R008 (commit 1b5334b) are listed below. The figures are estimates.

====================  ==========================================  ==========================================
Item                  vtsel_line                                  vtsel_top
====================  ==========================================  ==========================================
supply                ideal at every TopMetal1 pin shape          ideal at every TopMetal2 pin shape, which
                                                                  is every strap of section 6.1 (57 shapes
                                                                  a net in R008)
load                  the partition's cells and SRAMs             the top's cells and SRAMs, each partition
                                                                  counted by its Liberty view only
budget                1.5%                                        1.5%
worst static drop     0.026%                                      0.047%
power (workload)      17.09 mW                                    95.46 mW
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
clock gating checks                        The views carry no gate of the partition. Its six gates are timed
                                           inside the partition's own sign-off, and the top's 84 in the top's.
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
                                           choose one a session (at the slow corner u_selector.eval_state[22]
                                           in func and u_event_log.entries[1857] in shift, at the fast corner
                                           entries[241] and entries[334]), each within 0.5 ps of the mean over
                                           the top's own sinks. In run F the hand-off's pin lies 9 ps below
                                           that mean at the slow corner and 2 ps below it at the fast one, in
                                           both modes.
supply connections                         The netlists have no supply ports, so chip LVS takes VDD and VSS
                                           from the LEF and GDS pins.
RC corners and noise                       The slow and fast SPEF scale the nominal capacitance by 1.12 and
                                           0.88 and keep the nominal resistance. The SPEF carry coupling
                                           capacitance, but no crosstalk or noise analysis was run.
=========================================  ===================================================================

8 Modes Not Constrained
=======================

Only func and shift are constrained. No capture mode is defined, in which
scan_en is 0 while scan_clk runs, and a change of scan_mode or scan_en with
the clocks running is not timed.

In shift the D pins of the scan flops are not observed, and the flat check
counts them apart without judging them (Own Sign-off Checks, section 2).
Their hold slack in shift serves as an estimate of a capture cycle. Run F
finds 4,379 such D pins, each with a timed hold check, and those with a
negative slack are listed below. Every one of their worst paths starts at a
flop behind the partition's sys_clk pin and ends at one behind its rx_clk
pin. At the slow corner scan_clk reaches each partition's rx_clk pin 0.455
to 1.171 ns after its sys_clk pin (section 3.3).

======================================  ===========  ===========  ================
D pins (every copy u_lineN)             Slow count   Fast count   Worst hold ns,
                                                                  slow and fast
======================================  ===========  ===========  ================
u_config_shadow.port_config             64           44           -0.827, -0.257
u_load_sync.stage1                      4            2            -0.755, -0.222
======================================  ===========  ===========  ================

9 Use of the Cross-Connect Port
===============================

xc_select is the physical port (0 for port 2r, 1 for port 2r+1), never a role.
After every reset the design posts all 672 pairs once, so the cross-connect's
image must be taken from the posts and not from its own power-up state. The
xc outputs are driven by registers on the east edge and leave 65% of the
period to the route across the die.

10 Open Points
==============

The points below are open.

- The sign-off's timer and the hand-off load check's take the clock arrival
  at a port budget's reference pin from different sides (section 1.6). At
  the slow corner the sign-off's timer reads the top's worst shift setup
  slack 152.9 ps higher than the load check's timer with the same hand-off
  shift view, and the func setup slack at cfg_in_ready 72.5 ps higher with
  the view of both modes (run T). The load check, the pessimistic reading,
  passes in every mode and corner, so no path fails either way, but the
  sign-off's port slacks are not the worst reading.
- The hand-off views and the flow's views are written on different
  extractions of the same layout (section 1.6), and their arcs differ by up
  to 24.7 ps. The hand-off does not deliver the view of both modes.
- The top's synthesis reads the partition's slow view. The release netlist
  and layout of the top were made with the func view, and no synthesis or
  layout of the top has been run with the view of both modes.
