=======================================
R004 Partition to GDS
=======================================

The partition was taken from the synthesis netlist to a merged GDS with make
layout-line: placement with the scan stitch, clock trees, global and detailed
routing with fill cells, the repair step on the routed database in the
functional and shift modes, and the GDS merge. Its abstract and its timing
views at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C were then
written with make views-line, one corner a session. These are the names that
the top's sign-off configuration expects.

The stitch made eight chains, one of 62 flip-flops on sys_clk and seven of 45
or 46 on rx_clk, with no chain ending on a first synchronizer stage, and a
scan_en tree of 73 buffers in three levels. The router's lines are kept with
the tool files.

The first report after routing showed hold missed by 0.291 ns at the slow
corner, into the pointer SRAM's write data, where the SRAM asks for 0.996 ns
of hold. The cause was the report, not the layout: its extraction had not
been brought to the timer, which timed the design without wires. With the
extraction annotated, the same layout met hold by 0.168 ns at the slow corner
and 0.076 ns at the fast one, and the sign-off slack check agreed (hold
+0.045 ns, setup +1.469 ns). The report, view and repair scripts now annotate
their extraction.

The first whole sign-off run passed every check on the layout but drc, which
found 30 markers of the minimum pSD area rule in a column at x = 700.56 um,
between the two north SRAMs. Their keep-outs of 10 um leave a strip of
0.59 um with rows in it, and fill cells of one site stood there alone. With
the rows cut back from every SRAM by the halo, and pieces under 5 um removed,
one marker was left at (700.56, 517.86) um, in the row just below the two
SRAMs, where the strip between their keep-outs still held a fill cell. The
gap between the two SRAMs is now one keep-out from the pin-side halo to the
core edge.

The table compares the first routed layout with the last. Slacks and clock
figures are from the flow's own report on extracted wires; the clock rows
give the latest insertion and the spread from the earliest at the slow
corner, SRAM clock pins included.

==============================  =============  =============  =============
Figure                          First route    Rows cut       Final
==============================  =============  =============  =============
Setup WNS, slow corner          +1.464 ns      +1.459 ns      +1.470 ns
Setup TNS                       0.000 ns       0.000 ns       0.000 ns
Hold WNS, slow corner           +0.168 ns      +0.176 ns      +0.180 ns
Hold WNS, fast corner           +0.076 ns      +0.082 ns      +0.065 ns
Hold WNS, shift mode            not run        +0.060 ns      +0.099 ns
Router markers                  0              0              0
Antenna violations              0              0              0
pSD.k markers (sign-off drc)    30             1              see below
rx_clk insertion, spread        0.607, 0.410   0.633, 0.279   0.751, 0.326
sys_clk insertion, spread       0.422, 0.225   0.436, 0.221   0.449, 0.238
Cells (no fill)                 2,470          2,452          2,477
Cell area                       43,154 um2     42,891 um2     43,177 um2
==============================  =============  =============  =============

Clock figures are in ns. The first spread figures paired the status SRAM's
sys_clk pin with rx_clk, which the report has since stopped doing. Global
routing of the second layout ended with 22 tracks over the adjusted capacity
on 22 gcell edges, none short of real tracks, and its tightest area at 63%.
In the final layout the repair step left the functional mode as it was and
raised shift-mode hold from +0.026 ns, under its floor of 0.05 ns, to
+0.099 ns.

The whole sign-off run on the final layout passed every check of layout,
timing and the decks: placement, macros, grid, routing, antenna, power, ir,
drc (no pSD.k marker left), lvs, parasitics, corners, slack, clocks and
electrical, with equiv, rtl, crossings and gatesim. Its drc check still
failed on the project's open-items row for drc, which now has nothing under
it. Scan shift was timed by sign-off's shift mode, but the chains were not
flushed in simulation here.
