=======================================
R005 Top to GDS
=======================================

The top was taken to a merged GDS with make layout-top, on the routed
partition's abstract, its three timing views and its GDS. The steps are those
of the partition, with an antenna diode beside every partition input and
every top gate that a partition drives, placed before global routing. The
router's lines are kept with the tool files.

The first detailed route left 37 markers. Eight were Metal1 shorts at the
east edges of the partitions, two rows each: the row under each rx_clk scan
mux ran across the whole die, so its rails crossed the partition. The muxes
are placed in the floorplan step as fixed cells, and the later cutting of the
rows round the macros leaves a row that holds a fixed cell whole. The rows
are now cut before the muxes are placed. Eighteen were TopMetal1 spacing
markers 1.58 um above partition 3, where a strap of the north channel reached
down to a TopMetal2 via; the TopMetal2 straps now start 22 um above the core
edge in place of 20, which keeps every such via clear of the partition edges.

The open VSS rail stub of R003, at (4.80, 2,332.04) um below partition 3, had
the same kind of cause. The TopMetal1 straps of the top used the partition's
offset of 15.12 um, so the first pair fell on the partitions' west edges, and
the grid builder left narrow pieces beside them in the west channel. The
piece above the stub ended 0.26 um below the rail, with no room for a via.
The first pair of the top now stands inside the west channel, 2 um from the
core edge, and runs the channel's full height. The supply check of the
floorplan passes on VSS and VDD.

One TopMetal1 spacing marker then stayed over u_state_bank0, which the
router's own mending did not clear; the router named crowded wires over the
SRAM as the cause. Lowering the global router's capacity over every SRAM to
half on Metal5 and TopMetal1 moved the marker to another spot over the same
SRAM and added two antenna violations, so it was taken back. The repair step
on the routed database now routes again every net that passes within 15 um
of a marker, with antenna repair after each routing, and cleared it.

The slack and electrical checks of sign-off then found three faults, each
mended in the flow:

=====================================  ============================================
Fault                                  Mend
=====================================  ============================================
slew 0.761 ns at u_state_bank1         the repair step also runs when a slew,
A_DIN[28], limit 0.595 ns              capacitance or fanout limit is broken
sys_clk, later cfg_out_ready, meet     a buffer beside each clock pin that meets
logic with no buffer                   its mux; every repair keeps port buffers
hold -0.131 ns in shift mode,          the repair step runs once in each mode,
scan_in[6] to u_line0/scan_in[6]       the shift constraints after the functional
=====================================  ============================================

The top RTL was then changed to EVENT_LOG_DEPTH 64, which raised the top's
own cells from 7,363 to 11,717 and its registers from 1,726 to 2,688. Global
routing of that netlist failed: 961 nets had to cross the band from 1,137.6
to 2,059.2 um, where the SRAM stacks left the strip's corridor and TopMetal1
over the SRAMs, 582 tracks in all. The stacks were moved from 150 um to
450 um above and below mid-height, which leaves a band of 900 um round the
selector free of SRAMs over the whole strip. Global routing then passed with
its tightest area at 101% and 283 gcell edges over the adjusted capacity,
none short of real tracks, and detailed routing left no marker. After the
partition's last change (R004) the same floorplan gave 2 gcell edges over
the adjusted capacity and a tightest area of 93%.

A sign-off slack check of the depth-64 layout read hold +0.010 ns into
u_state_bank1's write data at the fast corner, where the flow read
+0.034 ns. The repair step now also repairs hold under 0.05 ns, up to
0.08 ns, and sign-off then read +0.085 ns. The final layout, routed again on
the partition's last views, reads +0.064 ns in the flow and +0.038 ns at
sign-off, and its shift-mode hold was raised by the repair step from -0.538
to +0.122 ns. The table gives the first route of the depth-32 netlist, its
last route, and the final layout of the depth-64 netlist. Slacks are the flow's
own on extracted wires, and the sign-off rows those of its slack check. The
sys_clk rows give the latest insertion and the spread at the slow corner,
the partitions' internal sinks and the SRAM clock pins included.

==============================  =============  =============  =============
Figure                          Depth 32,      Depth 32,      Depth 64,
                                first          last           final
==============================  =============  =============  =============
Setup WNS, slow corner          +1.084 ns      +0.569 ns      +1.361 ns
Setup TNS                       0.000 ns       0.000 ns       0.000 ns
Hold WNS, slow corner           +0.245 ns      +0.229 ns      +0.197 ns
Hold WNS, fast corner           +0.084 ns      +0.079 ns      +0.064 ns
Sign-off setup, hold            not run        +0.386,        +1.354,
                                               +0.064 ns      +0.038 ns
Router markers                  37             0              0
Antenna violations              0              0              0
sys_clk insertion, spread       not taken      1.711, 0.580   1.570, 0.517 ns
Cells (no fill)                 10,024         10,233         15,559
Cell area                       183,410 um2    186,165 um2    285,507 um2
==============================  =============  =============  =============

The sys_clk tree is the tree builder's own, from the scan mux beside the east
pin, with the partitions' sys_clk pins as sinks whose insertion comes from
their views. No trunk was built by hand. Its insertion of 1.570 ns and spread
of 0.517 ns are within the 5.1 ns and 0.8 ns of the specification, with
derates, by the views and not by flat timing. The rx_clk paths take 1.06 ns at
most to the partitions' internal sinks.

A whole sign-off run of the final top was started after the partition's. By
the time of writing it had passed design, size, structure, antenna, placement,
grid, crossings, parasitics, electrical, corners, clocks, constrained, sdc and
exceptions, and equiv, slack, rtl, power and ir failed only on the project's
open-items rows, which have nothing under them. Its lvs was left open because
no run had yet shown the partition's GDS clean; after a run of the partition's
drc and lvs alone, which both passed, a run of the top's lvs passed every item
but that open-items row. The levels check stays open, because no whole run of
the partition has passed (its mutants row is open). The top's drc with the
extra rules and its routing check had not ended after 90 minutes, and the
stricter antenna deck of the kit was not run.
