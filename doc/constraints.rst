=======================================
Avesta-VTSEL Timing Constraints
=======================================

1 Design
========

Both levels are constrained in four modes, func, func136, shift and capture,
with one SDC file for each level and mode. func136 is func at the faster
speed grade (sys_clk 7.349 ns, 136.08 MHz). The partition has one more file,
from which its timing views are written, that holds func and shift at once
(section 9).
The files are arranged by clock and then by interface, and every exception
carries its reason on the line above it.

============  ===========  ===================================
Level         Mode         File
============  ===========  ===================================
vtsel_line    func         constraints/vtsel_line.func.sdc
vtsel_line    func136      constraints/vtsel_line.func136.sdc
vtsel_line    shift        constraints/vtsel_line.shift.sdc
vtsel_line    capture      constraints/vtsel_line.capture.sdc
vtsel_line    both, views  constraints/vtsel_line.views.sdc
vtsel_top     func         constraints/vtsel_top.func.sdc
vtsel_top     func136      constraints/vtsel_top.func136.sdc
vtsel_top     shift        constraints/vtsel_top.shift.sdc
vtsel_top     capture      constraints/vtsel_top.capture.sdc
============  ===========  ===================================

Synthesis, placement and the clock tree read the func136 file of each
level, whose setup binds, since it differs from func only in a shorter
sys_clk period and the bounds of one period. Because the scan flops of the
kit check their scan data pin in every mode, the chain paths are timed in
func136 as well, so no separate flow variant is kept. The top's scan legs
are built with the shift file (Floorplan, section 2.7). The repair on the
routed database runs once for each mode's file, func, func136, shift and
capture in turn, at the slow and fast corners, so the
hold of the capture paths is repaired in layout like that of func (section
7).

2 Clocks
========

The clocks of each mode are listed in the table below. Uncertainty is 3% of
the period for setup and 0.05 ns for hold, as the specification (section 3.1)
requires. The clock names are those of the sign-off limits.

===========  ========  ========================  =========  ==========  =========
Clock        Mode      Defined on                Period ns  Setup ns    Hold ns
===========  ========  ========================  =========  ==========  =========
sys_clk      func      port sys_clk (both)       8.573      0.258       0.050
sys_clk      func136   port sys_clk (both)       7.349      0.221       0.050
rx_clk       func      port rx_clk (partition)   12.859     0.386       0.050
rx_clk0..3   func      ports rx_clk0..3 (top)    12.859     0.386       0.050
scan_clk     shift     ports rx_clk and          20.000     0.600       0.050
                       sys_clk (partition),
                       port scan_clk (top)
scan_clk     capture   port sys_clk (partition)  20.000     0.600       0.050
                       and port scan_clk (top)
scan_clk_rx  capture   port rx_clk (partition)   20.000     0.600       0.050
===========  ========  ========================  =========  ==========  =========

At the top, each clock reaches its registers and the partition pins through
a scan clock mux (sg13g2_mux2_2, which the layout's repair resized to
sg13g2_mux2_1 on sys_clk in release 1.5). Case analysis on scan_mode fixes every mux,
so no clock is defined on an inner pin and no clock groups are used.

In the partition's capture file scan_clk is defined at the sys_clk port and
scan_clk_rx, with the same period and edges, at the rx_clk port. The second
name carries the window in which the top delivers scan_clk to a partition's
rx_clk pin, relative to its sys_clk pin, as a source latency of -0.600 ns
early and +0.100 ns late. The window must hold at the slow and fast corners
with the derates of section 4. Its size is derived with the top's scan legs
(Floorplan, section 2.7), and make check-clock-tree fails where the top's
delivered difference lies outside it (Integration Notes, section 8.4).
Sign-off reads a source
latency only on a clock, not on a port or a generated clock, hence the
second name. The two clocks are timed together with no group or exception,
and the sign-off configuration declares them related, so the paths between
the two trees are paths of scan_clk timed across the whole window.

Every mode file of both levels limits the slew at every pin of a clock path
to 0.5 ns (set_max_transition 0.500 -clock_path on every clock of the mode).

Clocks are ideal until the clock tree is built. A flow that sets
::clock_tree_built to 1 and sources the file again after the tree gets
propagated clocks, and port delays that count from the mean clock arrival
(section 5).

3 Modes
=======

The modes are set by case analysis on the two test ports, and shift also
holds rst_n, as listed below.

========  =========  =======  =====  ================================================
Mode      scan_mode  scan_en  rst_n  Effect
========  =========  =======  =====  ================================================
func      0          0        free   functional clocks, resets released by
                                     synchronizers
shift     1          1        1      scan_clk on every register, every reset
                                     inactive, SRAM enables off, flops load scan
                                     data
capture   1          free     free   scan_clk on every register, every reset
                                     driven by rst_n, SRAM enables off, scan_en and
                                     rst_n timed as inputs on scan_clk
========  =========  =======  =====  ================================================

With scan_mode at 1 every asynchronous reset of both levels follows rst_n,
through each synchronizer's reset select and, in the partition, the rx reset
source, from which the line-loss term then drops out (specification, section
3.3). The tester holds rst_n high through shift, so both levels hold it at 1
there by case analysis and every reset pin is constant. In capture a pattern
may assert and release it.

4 Variation and Port Electrical
===============================

Every file derates cell and net delays by 5% early and late (0.95 and 1.05).
The SRAMs and the partition views have slow, typical and fast views, so no
10% derate applies.

Every input, clocks included, is driven by sg13g2_buf_4, and every output
carries 20 fF. The load stands for the input of a repeater and a short stub
of wire at the next level. The flow writes the partition's timing views with
::skip_port_drivers set to 1, which leaves out the driving cells, because a
driving cell on the clock pins would be counted into every arc of a view.

5 Port Budgets
==============

5.1 Method
----------

Every budget is given as the external share of the period of the port's
clock. An input delay of that share is applied as -max and 0 as -min, and
outputs likewise. The delays are referenced to the mean clock arrival at the
port registers. Each file sources the sign-off procedures for port budgets
and takes the clock options from at_mean_arrival, which gives the plain clock
before the tree and adds a reference pin at the register nearest the mean
after it. Values are
rounded up to the next picosecond.

The internal budget is the period less the external share and the setup
uncertainty. The 5% derate on the port registers' clock insertion takes about
0.2 ns more from it.

5.2 Top
-------

The table gives the budgets of the top in func. The shares are those of the
sign-off limits (specification, section 4).

==============  ===================================  ========  ======  ==========  ==========
Interface       Ports                                Clock     Share   Delay ns    Inside ns
==============  ===================================  ========  ======  ==========  ==========
line N          lineN_data, lineN_frame, lineN_spe,  rx_clkN   45% in  5.787       6.686
                lineN_v1
configuration   cfg_in_data, cfg_in_valid,           sys_clk   50%     4.287       4.028
                cfg_out_ready (in), cfg_in_ready,              each
                cfg_out_data, cfg_out_valid (out)              way
cross-connect   xc_frame (in), xc_pair, xc_select,   sys_clk   65%     5.573       2.742
                xc_valid (out)                                 each
                                                               way
==============  ===================================  ========  ======  ==========  ==========

The rx_clkN domains have no register at the top, since the line ports pass
straight to the partition pins. at_mean_arrival then gives no reference pin,
and the line inputs count from the clock edge at the pin.

5.3 Partition
-------------

The partition's budgets are derived from the top's, as listed below.

============  =====================================  ========  ======  ==========  ==========
Interface     Ports                                  Clock     Share   Delay ns    Inside ns
============  =====================================  ========  ======  ==========  ==========
line          line_data, line_frame, line_spe,       rx_clk    50% in  6.430       6.043
              line_v1
status read   status_addr, status_rd (in),           sys_clk   60%     5.144       3.171
              status_data (out)                                each
                                                               way
port state    pcfg_write, pcfg_data (in),            sys_clk   60%     5.144       3.171
and config    port_override, port_lost,                        each
              pcfg_busy (out)                                  way
============  =====================================  ========  ======  ==========  ==========

The line input is the top's external 45% plus 5% (0.643 ns) for the line
port buffers and the rx_clk scan mux in the 20 um west channel. The clock
passes the same channel, so its delay there offsets part of the data's. The
east ports keep 60% outside each way for the wire of up to about 1.9 mm
between the partition's east edge and the selector (specification, section
6.3).

5.4 Shift and Capture
---------------------

In shift and capture every data port of both levels, functional ones
included, counts against scan_clk with 50% of 20 ns outside. An input
delay of 10.000 ns is applied as -max and 0 as -min, and outputs likewise,
which leaves 9.400 ns inside. The top's registers and the partition pins are
scan-clocked in both modes, so the functional ports are synchronous to
scan_clk there as well.

In the partition's capture file every port counts from the mean arrival of
the sys_clk tree (at_mean_arrival on scan_clk). This includes the ports
whose registers lie wholly or mostly on the rx_clk tree, which are the line
inputs, scan_in and scan_out of chains 1 to 7, and scan_en. Counting those
ports from scan_clk_rx was tried and undone. The timer gives an input's
reference pin no common-path credit, so the whole 0.7 ns of the window of
section 2 was charged to the hold of each rx port, and the repair added 46
hold buffers on 18 ports. Counted from the sys_clk tree, an rx port's hold
carries only the window's late side of 0.100 ns. The top's budgets count
from its own registers on the same sys_clk side of scan_clk, and make
check-flat-timing times the paths across the hierarchy in capture with the
real trees.

scan_en carries the same budget in both modes, but shift holds it by case
analysis. In capture it is free, so its change from shift to capture and back
is timed at the scan enable pin of every scan flop and by the clock gating
check at the test enable (SCE) of every clock gate.

Capture budgets rst_n like the other inputs, 10.000 ns as -max and 0 as
-min from the mean scan_clk arrival. rst_n drives every reset pin of both
levels there, so the budget times its recovery at each reset pin against
the next scan_clk edge and its removal against the edge that it follows.
The top's functional clock ports carry no clock in shift and capture and are
left unconstrained, because the clock muxes deselect them.

6 Crossings
===========

6.1 Partition
-------------

The partition has two clocks, which are unrelated. Every crossing is listed
in the table below with its scheme in the sign-off configuration.

====================================  ============================  ============  ============
From                                  To                            Direction     Scheme
====================================  ============================  ============  ============
u_activity.toggle                     u_toggle_sync,                rx to sys     synchroniser
                                      u_toggle_fall_sync
u_rx_pipeline.init_done               u_init_done_sync              rx to sys     synchroniser
u_config_shadow.ack_toggle            u_ack_sync                    rx to sys     synchroniser
u_config_shadow.load_toggle           u_load_sync                   sys to rx     synchroniser
u_config_shadow.shadow (16 bits)      u_config_shadow.port_config   sys to rx     qualified by
                                                                                  u_load_sync
u_loss_monitor.lost                   u_rx_reset_sync (clear)       sys to rx     reset
rst_n                                 u_sys_reset_sync,             pin to both   reset
                                      u_rx_reset_sync,
                                      u_rx_chip_reset_sync
====================================  ============================  ============  ============

No clock groups or full false paths are used. In func each crossing gets
set_max_delay -ignore_clock_latency of one sys_clk period (8.573 ns, the
shorter of the two periods) from any register of the source clock to the
destination register, and set_false_path -hold on the same paths. The
activity toggle's bound is 4 ns (below).

The bound is long enough to leave the placer free and short enough for each
scheme, as follows.

- The activity toggle changes at every rx_clk edge and is sampled on both
  sys_clk edges. The loss monitor orders the two samples by the edges that
  took them, so the toggle's path to both first stages is bound to 4 ns, not
  a period, and make grade-report checks that the falling-edge sample lies
  at most 1.8 ns off half a period after the rising-edge one, counting the
  clock arrivals and the toggle's delays at the two first stages. An offset
  acts as a change of duty cycle would (specification, section 5.5). Hold repair in the scan modes delays the path, so a tighter
  bound would fight it.
- The rx copy of the configuration is enabled from the output of the second
  stage of u_load_sync, so it samples the shadow at least two rx_clk periods
  (25.7 ns) after the shadow and the load toggle changed together. The shadow
  is not written again until the acknowledge returns.
- Init done and the two handshake toggles are single bits whose value is held
  far longer than the bound.
- Line loss asserts the rx reset through the clear pins, and u_rx_reset_sync
  releases it on rx_clk. The bound keeps the assertion within one sys_clk
  cycle of the declaration, which the loss budget of the specification
  (section 5.5) allows for.

In shift and capture both clock pins carry scan_clk (scan_clk_rx at rx_clk in
capture), and the files of these modes hold none of these exceptions. The
crossings are then paths of one clock,
timed for setup and hold across the window of section 2. The loss flag
reaches no reset there, since scan_mode takes its term out of the rx reset
source. rst_n is held at 1 in shift and timed on scan_clk in capture
(section 5.4).

6.2 Top
-------

The top holds registers of sys_clk alone, so its only crossings are the ones
from rst_n, listed below.

================  ===============================  ========  ==========================================
From              To                               Mode      Scheme
================  ===============================  ========  ==========================================
rst_n             u_sys_reset_sync                 func      reset
rst_n             u_line0..3 rst_n                 func      other: checked inside each partition
rst_n             u_line0..3 rst_n                 shift     other: rst_n held at 1, every reset inactive
rst_n             every reset synchronizer         capture   other: rst_n drives every reset pin on
                                                             scan_clk, recovery and removal timed
                                                             (section 5.4)
scan_in           u_line0..3 scan_in               func      other: loaded only while scan_en is 1
================  ===============================  ========  ==========================================

7 Exceptions
============

The table lists every exception of the files. No multicycle path is used,
and one false path lies inside one clock (scan_clk at the top in capture,
below).

=======================  =======  =========================================  ==================================================
File                     Mode     Exception                                  Reason
=======================  =======  =========================================  ==================================================
both levels              func     set_case_analysis 0 on scan_mode, scan_en  functional mode
both levels              shift    set_case_analysis 1 on scan_mode, scan_en  shift mode, rst_n held high by the tester
                                  and rst_n
both levels              capture  set_case_analysis 1 on scan_mode           capture mode, scan_en left free
both levels              func     set_max_delay 8.573 -ignore_clock_latency  rst_n is asynchronous and reaches only reset
                                  and set_false_path -hold from rst_n        synchronizers
both levels              func     set_max_delay 10.000 from scan_in and      no clock times the scan ports in func
                                  to scan_out
vtsel_line.func.sdc      func     set_max_delay 8.573 -ignore_clock_latency  the crossings of section 6.1, the activity toggle
                                  and set_false_path -hold, six pairs        bound to 4 ns
vtsel_top.capture.sdc    capture  set_false_path from rst_n to the falling   the falling-edge toggle synchronizer stages are
                                  edge of scan_clk                           held cleared in scan mode
vtsel_line.views.sdc     both     set_clock_groups -physically_exclusive,    the top's scan muxes pass either the functional
                                  sys_clk and rx_clk against scan_clk and    clocks or scan_clk, never both
                                  scan_clk_rx
vtsel_line.views.sdc     both     set_max_delay 7.349 -ignore_clock_latency  as in func; in shift the crossings are paths of
                                  and set_false_path -hold, every crossing   scan_clk and keep their checks
=======================  =======  =========================================  ==================================================

The scan port bounds are applied only once a scan input drives a pin, since
the chains are stitched in layout and before that they would match no path.
In shift and capture, paths between the rx and sys trees inside a partition
are paths of scan_clk and carry no exception, so their hold must be met in
layout like that of any path within one clock. These are the paths into
u_toggle_sync, u_init_done_sync, u_ack_sync, u_load_sync and
u_config_shadow.port_config. The repair on the routed database in capture
(section 1) mends their hold. It took the partition's worst capture hold
slack from -0.290 ns to +0.090 ns (run R012).

The false path of the top's capture file is proved by the circuit, not by
timing. The partitions' view keeps scan_mode free, so it carries rst_n's
recovery to the falling-edge stages of u_toggle_fall_sync, whose clear is
rst_n's reset AND NOT scan_mode. With scan_mode at 1 that clear is constant,
which the stuck-at fault model checks in every frame (it fails where a flop
off the chains is not held in reset), and the capture test holds both stages
at 0 and passes. No other sink of rst_n takes the falling edge of scan_clk.

8 Sign-off Configuration
========================

Each level has its own configuration, which includes its locked limits and
names the flow's outputs. Its contents are listed below.

=====================  ===================================================  ===================================================
Entry                  Partition                                            Top
=====================  ===================================================  ===================================================
design                 designs/vtsel_line.json, tested as dut.u_line0 by    design.json
                       the top's testbench
files                  build/vtsel_line/synth.v, final.def, final.gds       build/vtsel_top/synth.v, final.def, final.gds
modes                  func (main), shift and capture                       func (main), shift and capture
macros                 the four SRAM kinds                                  the four SRAM kinds, and vtsel_line with its LEF,
                                                                            GDS and a Liberty view for each corner
port budgets           section 5.3 and 5.4, driver and load                 locked for func, section 5.4, driver and load
crossings              section 6.1                                          section 6.2
inserted               scan_in and scan_out, scan_en held at 0              the same
allow                  pcfg_data[15] unread, a reserved bit                 none
=====================  ===================================================  ===================================================

The inserted entry lists the ports that only the netlist has. Its hold of
scan_en at 0 applies to the sign-off's simulation of the netlist and to its
equivalence check alone, not to timing, so capture times scan_en free
(section 3).

The rows of tb/pending list each check that cannot pass yet, with its
reason. While the bench is held, tb/pending is the one list of open items, and
its held row lets either level list an item.

9 Partition Timing Views
========================

The top's sign-off reads one Liberty view of the partition for each corner
and times each of its modes with it. The views are therefore written from
constraints/vtsel_line.views.sdc, which holds the clocks, budgets and
exceptions of func and shift together and puts no case analysis on scan_mode
or scan_en. A view written from either mode file would lack the arcs that its
case analysis cuts off. The func file cuts the scan_en and scan_mode arcs,
and the shift file cuts those and the rst_n arcs.

The clocks of the file are listed below. sys_clk takes the values of
func136, the faster grade, and every crossing, the activity toggle included,
is bounded at its period (7.349 ns). The func136 file's tighter bound on the
toggle (4.000 ns) is judged by the partition's own sign-off. rst_n carries no exception, so the view keeps its recovery and removal
arcs to both clock pins, which the top times in capture. In the functional
modes the top's own bound and removal exception on its rst_n port cover the
route to the partition's synchronizers.

===========  ===========  =========  ==========  =========
Clock        Port         Period ns  Setup ns    Hold ns
===========  ===========  =========  ==========  =========
sys_clk      sys_clk      7.349      0.221       0.050
rx_clk       rx_clk       12.859     0.386       0.050
scan_clk     sys_clk      20.000     0.221       0.050
scan_clk_rx  rx_clk       20.000     0.386       0.050
===========  ===========  =========  ==========  =========

Periods, setup uncertainties and exception bounds reach no arc of the view,
but for one pulse-width value that moved by 0.01 ps in rounding. They set
only the minimum_period of each clock pin, which is the worst path between
two registers of one clock plus that clock's setup uncertainty, taken as the
largest over the clocks created on the pin. The top compares that one figure
with every clock that it runs on the pin. With the scan clocks at their own
0.600 ns, the sys_clk pin read 7.487 ns at the slow corner, and the top
failed it at 7.349 ns in func136 by 0.138 ns although sys_clk's own figure
is 7.108 ns (Integration Notes, section 10.3). The scan clocks therefore
take the setup uncertainty of the functional clock on their pin. Their paths
at 0.600 ns are timed by the partition's own sign-off in shift and capture,
at 20 ns. Written this way the views differ from those of release 1.3 in the
minimum_period of the two clock pins alone, as listed below in ns.

=========  ==================  ==================  ==================
Pin        Slow                Typ                 Fast
=========  ==================  ==================  ==================
sys_clk    7.487 to 7.108      4.702 to 4.323      3.123 to 2.744
rx_clk     8.639 to 8.425      5.485 to 5.271      3.694 to 3.480
=========  ==================  ==================  ==================

scan_clk is created on each clock pin under a name of its own, because the
view relates every arc of a clock to the first pin that the clock is defined
on. With one scan_clk on both pins, the ports of the sys_clk tree would get
arcs from rx_clk as well. The two scan clocks
have the same period and edges, so paths between them are timed as paths of
one clock, as in the shift file.

The func budgets of section 5.3 count from rx_clk and sys_clk, and the shift
budgets of section 5.4 from scan_clk with -add_delay. The budgets do not
enter the view's arcs. They give the session's own slack report both modes.
scan_mode carries no budget, since it is static in both modes.

The merged view takes for each arc the worse of the two modes: the larger
late delay, setup, hold and recovery value and the smaller early delay. This
is safe for func and shift, since the top holds scan_mode and scan_en by case
analysis in both and so never times an arc of the other mode's scan controls.
In capture the top holds scan_mode alone and times the arcs of scan_en and
of rst_n to both clock pins. The capture window of section 2 is not part of
the view, because it bears on the partition's inner paths, which the
partition's own capture sign-off times, and make check-clock-tree holds the
top's delivery to it. make check-view-modes, the last step of make
views-line, writes a func, a func136, a shift and a capture view of each
corner on the same parasitics and fails where the merged view lacks an arc
of any of them, is more than 1 ps on the unsafe side of the worst one, or is
more than 100 ps beyond it. Only the arcs of scan_mode, which every mode
holds, lie in the merged view alone. A minimum_period is judged by its
verdict instead. In each mode the merged view must pass or fail the period
of that mode's constraints at the pin exactly as the mode's own view does.
On the release 1.3 views the check fails at the slow corner in func136
(merged 7.487 ns against the mode's 7.108 ns and the period of 7.349 ns),
and on the views written from this file it passes (run V136 of the
Integration Notes, section 10.5).

The largest excess is on the rst_n recovery arcs. With scan_mode free, the
gate of each reset synchronizer that scan_mode enters takes the slower
input slew of rst_n and scan_mode. Up to release 1.4 that gate was the clear
(rst_n or scan_mode), which added up to 9.3 ps at the slow corner on the
release 1.0 layout (Integration Notes, section 1.5) and 11.0 ps on the
clock-gated partition, where the check failed at its first margin of 10 ps,
and the margin was raised to 20 ps. From release 1.5 it is the reset select
at the synchronizer's output, which drives the domain's reset tree, and the
capture view, which times rst_n through that select with scan_mode held,
is compared too. The merged view's rst_n recovery arc to rx_clk then lies
79.8 ps above the capture view's at the slow corner (make views-line on the
first partition layout of release 1.5). checks/view_modes.py at a margin of
20 ps on the same slow-corner views fails this arc alone. The margin is
therefore 100 ps. The excess is pessimism at the top, never optimism, which
the check still holds to 1 ps.
