=======================================
Avesta-VTSEL Floorplan
=======================================

1 Partition
===========

1.1 Size
--------

The partition holds three SRAMs and the logic of one line port. Its core is
sized so that cells and SRAMs fill 52% of it after scan insertion, the clock
tree and repair, at an aspect ratio of 1.5:1. The cell area comes from the
first synthesis of the partition at the real clocks, which gave 1,146 cells
(379 registers) and 25,503 um2 of logic. The derivation is given in the table
below.

==========================================  ================  ==========================================
Item                                        Area um2          Basis
==========================================  ================  ==========================================
Pointer and overhead context, 2P 512x32     2 x 150,650       685.49 x 219.77 um each
Status, 2P 512x16                           88,482            402.61 x 219.77 um
Logic after synthesis                       25,503            1,146 cells
Scan flip-flops                             5,499             379 x (63.50 - 48.99) um2
Clock tree and repair                       5,580             18% of the logic with scan
Total                                       426,364
Core at 52%                                 819,930           1,109 x 739 um at 1.5:1
==========================================  ================  ==========================================

The core is rounded to whole sites and rows, and the die adds a margin of one
site pitch times ten on the west and east sides and one row on the north and
south sides, as listed below.

============  ==================  ===============================================
Outline       Size um             Placement
============  ==================  ===============================================
Core          1,108.80 x 737.10   2,310 sites of 0.48 um, 195 rows of 3.78 um
Die           1,118.40 x 744.66   core from (4.80, 3.78) to (1,113.60, 740.88)
============  ==================  ===============================================

The core area is 817,297 um2, so the planned cells and SRAMs fill 52.2% of
it. After placement the cells of the first layout took 38,097 um2 (678 of
the 2,105 cells were tie cells of the SRAMs' constant inputs), which gave
52.4%. From release 1.7 those inputs share 89 tie cells (section 4), and the
routed partition of release 1.9 fills 53.47% (run R018).

1.2 SRAMs
---------

The pointer and overhead contexts are read for the same VT in the same cycle,
so they share the west column and the pointer interpreter and V5 monitor lie
between their pins. The status SRAM is written by the defect integrator and
read on sys_clk, so it sits at the east end beside the sys ports. Every SRAM
has its pins on one long edge, and that edge faces the logic band. The
placements are listed below, as lower-left corners of the outline.

======================  ===========  ================  =====================================
Instance                Orientation  Origin um         Edge
======================  ===========  ================  =====================================
u_pointer_ram.u_macro   R0           (4.80, 521.11)    north, west end, pins south
u_status_ram.u_macro    R0           (710.88, 521.11)  north, east end, pins south
u_overhead_ram.u_macro  MX           (4.80, 3.78)      south, west end, pins north
======================  ===========  ================  =====================================

The two north SRAMs stand 20.59 um apart. The logic band between the north
and south SRAMs is 297.56 um high and the south-east corner beside the
overhead SRAM is open to logic.

1.3 Keep-outs
-------------

Each SRAM has a hard placement blockage over its outline and a halo, clipped
to the core. The halo is smaller on the pin side, so the capture registers
sit close to the read data pins.

==============  ======  ===============================================
Side            Halo    Reason
==============  ======  ===============================================
Pin side        6 um    room for the pin access of the router
Other sides     10 um   no cell in the narrow gap next to the outline
==============  ======  ===============================================

The gap between the two north SRAMs is one keep-out from the pin-side halo
to the core edge, the rows are cut back from each SRAM by the 10 um halo,
and row pieces shorter than 5 um are removed. Without these a strip of
0.59 um between the keep-outs of the two north SRAMs kept its rows, and the
single fill cells placed there broke the minimum pSD area rule.

1.4 Pins
--------

The pins are placed on the die edge in the regions below, with buses kept
together in bit order. Horizontal edges use Metal2 and vertical edges Metal3.

============================================  ======  ===========================================
Ports                                         Edge    Region
============================================  ======  ===========================================
line_data, line_frame, line_spe, line_v1,     west    die centre, 60 um
rx_clk
status_addr, status_rd, status_data,          east    85 um band ending 5 um below the status
port_override, port_lost, pcfg_write,                 SRAM's south edge
pcfg_data, pcfg_busy, sys_clk, rst_n
scan_mode, scan_en, scan_in, scan_out         east    50 um band below the sys ports
============================================  ======  ===========================================

1.5 Power Grid
--------------

The cells are fed by Metal1 rails under every row, which join TopMetal1
straps through stacked vias. The SRAM supply pins (VDD!, VDDARRAY! and VSS!)
run upright on Metal4, so Metal5 stripes cross each SRAM and rise to the same
TopMetal1 straps. The TopMetal1 straps are the partition's supply pins, which
the top joins from TopMetal2.

=========  ==========  ========  =========  ==========================================
Layer      Direction   Width um  Pitch um   Use
=========  ==========  ========  =========  ==========================================
Metal1     horizontal  0.44      7.56       rails under every row, VDD and VSS alternate
Metal5     horizontal  3.00      20.00      stripes over each SRAM, VDD and VSS 4 um apart
TopMetal1  vertical    3.20      60.48      straps and supply pins, VDD and VSS 4 um apart
=========  ==========  ========  =========  ==========================================

1.6 Routing Layers
------------------

Signals route on Metal2 to Metal5, with Metal1 inside the cells. TopMetal1
carries only the supply, and nothing in the partition uses TopMetal2. The
global router keeps 35% of the Metal2 tracks, 50% of Metal3 and 85% above,
since Metal2 also serves the cell pins. Fill cells (no decap cells, which
break the Metal1 spacing rule of the kit) are placed after global routing and
before detailed routing.

1.7 Scan Chains
---------------

Every flip-flop is replaced by its scan twin after the floorplan, and the
chains are stitched by location after global placement. The partition has
eight chains on scan_in[7:0] and scan_out[7:0], shared between its two clock
trees in proportion to their flip-flops, with at least one chain each. Each
tree's flip-flops are cut into vertical strips of equal count, one a chain,
and a chain runs through its strip in bands of 30 um, alternating direction.
A chain never ends on the first stage of a synchronizer. Each scan input and
output has a buffer beside its pin. The chains are listed below.

=========  =========  ==================
Chains     Tree       Flip-flops a chain
=========  =========  ==================
0          sys_clk    63
1 to 7     rx_clk     51 or 52
=========  =========  ==================

The counts are those of the final layout, with the BER detectors' 47
registers (426 in all). The sizing above predates the detectors and was not
redone, because the outline was held. The routed partition of release 1.6
filled 54.00% of the core, above the utilization check's 52 +- 2%, that of
release 1.7 filled 53.43% (run R016), after the area recovery of section 4,
and that of release 1.9 fills 53.47% (run R018) with the logic of its
mends.

scan_en reaches every scan enable through a buffer tree of its own, built by
halving the loads by location into groups of at most eight, with one buffer
a group. Each cut divides the loads in proportion to the groups on either
side, so a level takes about the fewest buffers, and a partition pin counts
as two loads, since the antenna step puts a diode beside it. The leaves are
sg13g2_buf_2, because scan_en is timed only in capture, at a scan_clk period
of 20 ns, and the upper levels, whose nets span the die, and the leaves that
reach a partition pin are sg13g2_buf_4. The tree is held against later
repairs. The instance order of each chain is written with the layout, as
scan_chains.txt beside it.

1.8 Clock Trees
---------------

rx_clk enters at the west pin and sys_clk at the east pin. The kit's fanout
limit of 8 holds on clock nets, so the tree's leaf clusters hold at most
eight sinks within 100 um, and the skew the tree builder may spend is
bounded by 0.25 ns. Up to release 1.6 the clusters spanned at most 60 um,
and R015's tree had 134 buffers. A trial layout of release 1.7's flow with
60 um clusters had 149, most leaves driving three to five sinks, and with
100 um the tree has 99 (run R016). The SRAM clock pins are sinks of the same
trees. After the tree is built the constraints are read again, so that the
port budgets count from the mean clock arrival of the tree, before setup and
hold repair at the slow and fast corners.

2 Top
=====

2.1 Size
--------

The four partitions stand on the west side of the die in orientation R0,
partition 0 to the south, with a west channel of 20 um for the line port
buffers and the rx_clk scan muxes and 25 um channels between the partitions
and along the north and south edges. East of the stack, after a 25 um
channel, a strip of 480 um holds the top logic and its SRAMs. The sizes are
derived in the table below.

===========  ==========================================  ====================  ==========================
Outline      Sum um                                      Size um               Rounded um
===========  ==========================================  ====================  ==========================
Die width    20 + 1,118.40 + 25 + 480                    1,643.40              1,643.52 (whole sites)
Die height   25 + 4 x 744.66 + 3 x 25 + 25               3,103.64              3,103.38 (821 rows)
Core         die less 4.80 um west and east and          1,633.92 x 3,095.82   from (4.80, 3.78)
             3.78 um south and north
===========  ==========================================  ====================  ==========================

The north channel is 24.74 um after rounding. The first top synthesis, with
the partition as a hardened block and EVENT_LOG_DEPTH at 32, gave 7,317 cells
of its own (1,731 registers) and 133,622 um2 of logic. With EVENT_LOG_DEPTH
at 64 the top has 11,728 cells of its own (2,688 registers, its SRAMs and
partitions not counted), which the strip
holds at the same die size.

2.2 Partitions and SRAMs
------------------------

The partitions are placed as listed below. The channels south, between and
north of them, and the channel east of the stack, carry soft blockages, so
that only buffers stand there. The four rx_clk scan muxes are placed in the
west channel, level with the middle of their partition.

=========  ===========  ==================
Instance   Orientation  Origin um
=========  ===========  ==================
u_line0    R0           (20.00, 25.00)
u_line1    R0           (20.00, 794.66)
u_line2    R0           (20.00, 1,564.32)
u_line3    R0           (20.00, 2,333.98)
=========  ===========  ==================

The six top SRAMs stand against the east side of the core, in two stacks
that begin 450 um above and below mid-height, where the selector lies. Each
faces the selector with its pins. The narrow provisioning banks stand next to
the selector, so the wires to the outer state banks pass beside them and not
over them, and the stacks leave a corridor of 58.68 um between the strip's
west edge and the state banks. SRAMs in one stack are 60 um apart, because
the pins of the outer ones face into these gaps.

The stacks stand 450 um from mid-height, and not closer, because an SRAM
leaves only TopMetal1 for wires that cross it upright. With the stacks 150 um
from mid-height they covered the band from 852.79 um to 2,250.59 um, and with
EVENT_LOG_DEPTH at 64 the 961 nets that cross the band between partitions 1
and 2 had 582 tracks, so global routing failed. The free band round the
selector is now 900 um high over the whole strip. The placements are listed
below, and the keep-outs are those of the partition.

=====================  ===========  ====================
Instance               Orientation  Origin um
=====================  ===========  ====================
u_state_bank1.u_macro  R0           (1,222.08, 2,431.81)
u_state_bank0.u_macro  R0           (1,222.08, 2,253.03)
u_prov_bank0.u_macro   R0           (1,401.60, 2,001.69)
u_prov_bank1.u_macro   MX           (1,401.60, 910.35)
u_state_bank2.u_macro  MX           (1,222.08, 731.57)
u_state_bank3.u_macro  MX           (1,222.08, 552.79)
=====================  ===========  ====================

2.3 Pins
--------

The top pins are placed in the regions below.

==============================  ======  ===============================================
Ports                           Edge    Region
==============================  ======  ===============================================
lineN_*, rx_clkN                west    60 um at the middle of partition N
cfg_*                           north   over the strip, 20 um from each end
xc_*                            east    55 um band ending 5 um below mid-height
sys_clk, rst_n                  east    15 um band starting 5 um above mid-height
scan_*                          south   under the strip, 20 um from each end
==============================  ======  ===============================================

2.4 Power Grid
--------------

The top uses the partition's Metal1 rails, TopMetal1 straps and SRAM stripes,
and adds TopMetal2 straps, which alone cross the partitions and join their
TopMetal1 supply pins. TopMetal2 lines wider than 5 um must keep 5 um apart
where they run side by side for over 50 um, power straps included, so every
strap is 6 um wide with 5 um between VDD and VSS. Each partition is crossed
by 13 pairs, and each of the five channels across the strip (below the first
partition, between the partitions and above the last) carries one pair of
its own. Every strap is also a supply pin of the top. The straps are listed
below.

=========  ==========  ========  =========  ================================================
Layer      Direction   Width um  Pitch um   Use
=========  ==========  ========  =========  ================================================
TopMetal2  horizontal  6.00      57.00      13 pairs over each partition, VSS of the first
                                            21.83 um above its south edge
TopMetal2  horizontal  6.00      none       one pair in each channel, VSS 21 um below a
                                            partition's south edge or 3 um above the last
                                            partition
=========  ==========  ========  =========  ================================================

Pairs over a partition stand 40 um apart and a channel pair stands at least
24.83 um from its neighbours. The channel pair is required because the grid
builder joins a channel's rails and TopMetal1 stubs to TopMetal2 by straps
of its own where no strap crosses the channel. Those straps were 2 to 3 um
wide and kept only the 2 um spacing of the technology LEF, which holds no
wide-line rule, and four of them ran 4.40 to 4.87 um from a 6 um strap over
about 1,150 um. Every via of a channel pair lies 3 um or more from a
partition edge, clear of the TopMetal1 spacing, and the top's TopMetal1
straps stop 2 um short of the partitions' north and south edges, which the
abstract covers with TopMetal1.

The partitions cut the rails of the west channel off from the straps of the
strip, so the first TopMetal1 pair of the top is placed inside that channel,
2 um from the core edge. With the partition's offset of 15.12 um the pair
fell on the partitions' west edges, and the stubs left beside them missed a
rail (VSS at 2,332.04 um had no via).

The rows are cut round the macros before the rx_clk scan muxes are placed. A
row that already holds a fixed cell is not cut, and its rails would cross the
partition.

2.5 Routing Layers
------------------

Signals route on Metal2 to TopMetal1, with the layer capacities of the
partition. TopMetal2 carries only the supply.

The partition's abstract carries no antenna areas, so before global routing
an antenna diode is placed beside each partition input pin and beside each
top gate input that a partition output drives. Each clock pin that meets
its scan mux directly gets a buffer beside the pin, since the port buffering
of placement passes clock ports by.

2.6 Scan Chains and Clock Tree
------------------------------

The top's own 2,688 flip-flops are all on the sys_clk tree behind
u_sys_clock_mux, and form eight chains of 336 on scan_in[39:32] and
scan_out[39:32], stitched as in the partition. scan_in[31:0] and
scan_out[31:0] reach the partitions' chains through the netlist.

The sys_clk tree starts at the scan mux beside the east pin. The partitions'
sys_clk pins are sinks of the tree, and their timing views give their own
insertion, so the tree builder balances the top's registers and SRAMs
against the partitions' internal sinks. The skew it may spend is bounded by
0.4 ns, and the scan muxes keep their one instance each.

The pair-state and provisioning banks take 5.43 and 6.60 ns of the 7.349
ns cycle from their clock pins to their data pins at the slow corner, and
the tree reaches those clock pins 0.17 to 0.26 ns after the registers that
take the data. In R016 the repair stopped at zero slack, and the wire from a
state bank's data pin to its register kept an sg13g2_buf_1 that drove 0.11
pF in 0.58 ns, so the pair-state class fell to +0.426 ns and the
provisioning class to +0.039 ns, against +0.752 and +0.139 ns in R015. The
top's repair therefore works every path up to 0.3 ns of setup slack
(SETUP_SLACK_MARGIN), which sizes the buffers on those wires. A trial
layout of release 1.8's RTL (not kept) with the tree allowed 0.2 ns of
useful skew gave +0.498 and +0.136 ns, since the tree builder found that
skew did not pay and built the balanced tree (CTS-0911). With the repair
margin a layout of the same RTL gave +0.795 and +0.206 ns for 90 um2 more
cell area, and run R017 is made with it.

Once the tree is built, each bank's clock pin is moved from its leaf net to
the net that drives its leaf buffer, and a leaf buffer left without loads is
removed (flow/scripts/sram_clock.tcl, SRAM_CLOCK_LIFT). A layout of release
1.9's RTL without the move (not kept) clocked the provisioning bank 0.19 ns
after its read registers and gave the provisioning class +0.099 ns at the
slow corner. With the move the bank's clock pin is one buffer, about 0.15
ns, earlier, which gave +0.189 ns on the same RTL, and the state banks'
reads rose from +0.348 to +0.698 ns or more. The banks' input pins, whose
setup the move costs the same time, keep over 1.1 ns of setup slack.

2.7 Scan Clock Legs
-------------------

scan_clk enters on the south edge beside x = 1,184 um. The sys_clk scan mux
stands beside the east pin, and the four rx_clkN scan muxes stand in the
west strip, each beside the middle of its partition. After the clock trees
are built, a layout step first takes out the buffers that placement put on
the scan_clk net (five in the layout of run R012) and then builds the scan
legs again. The functional legs of the muxes and their trees are not
touched. The cells of the legs are listed below, 20 in all.

=====================  ==========================  ========================================
Place                  Cells                       Use
=====================  ==========================  ========================================
scan_clk pin           sg13g2_buf_16               port buffer, drives the trunk
east of the stack,     4 x sg13g2_buf_16           trunk, one node at each channel that a
x = 1,152.4 um                                     leg starts from
trunk node             sg13g2_buf_8, one a leg     head of each of the five legs
west strip             sg13g2_buf_8, one a leg     end of each rx_clkN leg's run along its
                                                   channel
beside each rx mux     1 or 2 of                   delay that sets the lead
                       sg13g2_dlygate4sd1_1,
                       sg13g2_dlygate4sd2_1,
                       sg13g2_dlygate4sd3_1 and
                       sg13g2_buf_2
=====================  ==========================  ========================================

Each rx_clkN leg leaves the trunk at the channel nearest its mux and runs
west along it. The sys_clk leg also leaves the trunk at the channel nearest
its mux. It gets delay cells only where an rx_clkN leg would arrive late
with no delay cells of its own, less than the set lead before the sys_clk
pins. The long legs run on the upper layers, whose resistance is far below
that of the placement estimate, so the legs are timed and sized on a global
route.

The delay cells are chosen one at a time, the longest first, until scan_clk
reaches each partition's rx_clk pin a set lead before the mean arrival at
the four sys_clk pins, at the slow corner. The partition's rx_clk tree is
longer than its sys_clk tree, so its sinks lie after those of sys_clk when
the two pins are reached together. The insertion inside the partition at
the slow corner is listed below (the partition's final summary, run R012).

==========  ===================  ===================
Tree        Insertion, ns        Middle, ns
==========  ===================  ===================
rx_clk      0.432 to 0.732       0.582
sys_clk     0.184 to 0.444       0.314
==========  ===================  ===================

A lead of 0.268 ns would place the middles of both trees together. The lead
is aimed lower, at 0.150 ns (SCAN_LEGS_LEAD), to keep margin on the early
side of the window at the slow corner, where the derates widen the
difference most. Routing lengthened the lead beyond the aim. Against each
partition's own sys_clk pin it came out at 0.116 to 0.217 ns at the slow
corner and 0.040 to 0.067 ns at the fast one (run R012). At the slow corner
the middles of the two trees then lie within 0.152 ns of each other.

The window of the partition's capture constraints, rx_clk from 0.600 ns
before to 0.100 ns after sys_clk, is sized on the difference with the
derates. make check-clock-tree takes the rx_clk pin's early arrival less the
sys_clk pin's late one, and the reverse, so the 5% derates alone widen the
difference by about 0.3 ns at the slow corner. The first window, 0.350 ns
before to 0.050 ns after, could not hold that spread, and the first layout
read 0.532 ns early with the derates (Design Review, section 8). The window
was therefore widened. The measured differences, rx_clk less sys_clk, are
listed below (run R012).

==========  ===================  =====================  ========================
Corner      Difference, ns       With the derates, ns   Margin to the window, ns
==========  ===================  =====================  ========================
slow        -0.217 to -0.116     -0.375 to +0.065       0.225 early, 0.035 late
fast        -0.067 to -0.040     -0.135 to +0.035       0.465 early, 0.065 late
==========  ===================  =====================  ========================

The derated difference stays inside the window with at least 0.225 ns to
spare on the early side and 0.035 ns on the late side, both at the slow
corner.

Release 1.7's partition trees (rx_clk 0.413 to 0.779 ns, sys_clk 0.213 to
0.486 ns at the slow corner, run R016) have middles 0.246 ns apart, against
0.268 ns in R012. With the lead aimed at 0.150 ns the first release run of
release 1.7 (commit f6f3684) delivered -0.398 to +0.111 ns with the
derates, 0.011 ns late of the window, since detailed routing lengthened the
leads by up to 0.08 ns over the global route's. The lead is aimed at
0.185 ns (SCAN_LEGS_LEAD). The three aims were laid out on the same
partition, with the results below at the slow corner. The trial at 0.220 ns
was not kept, and its routing lengthened the leads by 0.11 to 0.20 ns.

=========  =========================  ======================  ==============================
Aim, ns    Delivered with derates     Margin early, late, ns  Layout
=========  =========================  ======================  ==============================
0.150      -0.398 to +0.111           0.202, -0.011           first release run, f6f3684
0.185      -0.452 to +0.016           0.148, 0.084            R016, 5bb13ba
0.220      -0.575 to -0.152           0.025, 0.252            trial layout, 4 threads
=========  =========================  ======================  ==============================

3 Spare Cells
=============

3.1 Groups
----------

Both levels carry groups of spare cells for later metal-only changes. Each
group holds ten gates and the three tie cells that hold their inputs, in two
abutting rows, as listed below.

==================  =====  ======  ==========================================
Cell                Count  Inputs  Use
==================  =====  ======  ==========================================
sg13g2_sdfrbpq_1    1      5       scan flip-flop with reset, the flow's scan
                                   twin of sg13g2_dfrbpq_1
sg13g2_mux2_1       1      3       two-input multiplexer
sg13g2_nand2_1      1      2       logic
sg13g2_nor2_1       1      2       logic
sg13g2_and2_1       1      2       logic
sg13g2_or2_1        1      2       logic
sg13g2_xor2_1       1      2       logic
sg13g2_a21oi_1      1      3       logic
sg13g2_inv_2        1      1       inverter
sg13g2_buf_2        1      1       buffer
sg13g2_tielo        3      none    ties the 23 inputs, eight a cell at most
==================  =====  ======  ==========================================

The flip-flop, the multiplexer and the first tie cell stand in one row
(23.52 um) and the other gates and two tie cells in the row above it
(23.04 um). Every input is tied low, so the flip-flop is held in reset by
RESET_B and its Q stays 0. The kit's fanout limit of 8 holds on tie nets,
which the sign-off electrical check applies, so the 23 inputs take three tie
cells. Outputs are left unconnected.

The instances are named spare_NN_CELL, where NN is the group's number and
CELL its label (sdfrbpq, mux2, nand2, nor2, and2, or2, xor2, a21oi, inv, buf,
tielo0 to tielo2), and each tie net is named after its tie cell with the
suffix _net. The layout writes the list of spares as spares.txt beside the
level's final database, so that a later change can find them by name.

3.2 Count
---------

The groups amount to 1% of the level's cells (SPARE_SHARE of the flow
settings). The share is taken of every cell placed when the spares are
created, after global placement and the scan stitch, tie cells included, and
is rounded up to whole groups. From release 1.7 the SRAMs' tied pins share
their tie cells (section 4), so the share alone would give two groups in the
partition and nine at the top. The groups of releases 1.1 to 1.6 stay as a
floor (SPARE_GROUPS_MIN of each level, three and ten), and the layout log
gives both counts (FLW-0989). The clock tree and repair then add cells, so
the spare gates come to about 1% of the final cells (1.28% in the partition
and 0.94% at the top in R016, since the tie cells that release 1.7 shares
left the count). The counts of the release 1.1 layouts (run R009) are listed
below.

=========  ===============  ======  ===========  =========  ==============
Level      Cells at spares  Groups  Spare gates  Tie cells  Final cells
=========  ===============  ======  ===========  =========  ==============
Partition  2,424            3       30           9          2,843 (1.06%)
Top        9,344            10      100          30         11,454 (0.87%)
=========  ===============  ======  ===========  =========  ==============

The final cell count includes the spares and their tie cells, and the share
in parentheses is that of the spare gates. The four partitions and the top
hold 22 spare flops between them, which no scan chain or clock tree reaches
and which the sign-off command does not count as registers.

Release 1.2 took the AND2 and the OR2 of the partition's group spare_02 for
its metal-only change (Avesta-VTSEL Metal-Only Change), so the partition
keeps 28 free spare gates in three groups. The nearest group lay about 300
um from the status writer, since the lattice does not follow the logic.

3.3 Pattern
-----------

The groups stand on a regular lattice over the rows where a group fits.
Rows are sampled every 20 um, and a sample counts where both rows of a group
placed there lie clear of every macro, hard keep-out and soft channel
blockage. The lattice spans the box of these samples in equal cells, one
point at each cell's centre, with a pitch that starts from the usable area a
group and shrinks by 10% until enough points are usable. The points are then
taken evenly from the list. In the partition the lattice covers the logic
band between the SRAMs and the open corner beside the overhead SRAM. At the
top the partitions and channels are obstacles, so the lattice covers the
strip east of the partitions.

At the top half the groups (SPARE_FOCUS_SHARE) go beside the selector and
the pair banks, where most of the top's logic lies. The box of that region
holds the central 80% of the registers of u_selector and u_pair_banks, in x
and in y, at global placement. The other half stand on a lattice over the
rest of the strip, which leaves that box out.

3.4 Sites and Later Steps
-------------------------

Around each lattice point every start on a grid of 20 sites, within half a
pitch of the point, is tried where the group's two rows hold it clear of
obstacles. The start with the least cell area left there by global
placement wins, with a quarter of the distance from the point in pitches
added as a penalty. A placed group becomes an obstacle to the groups that
follow, and the detailed placement after repair legalizes the spares with
the rest of the cells.

The spares are created after the scan stitch, so no spare flop joins a
chain. The gates and tie cells are set dont_touch, so repair and the clock
tree leave them. The flip-flop is not dont_touch, because a dont_touch flop
stops the tree builder, and its clock pin is tied low so that no tree
reaches it. The floorplan check, the clock tree check, the integration
figures and the hand-off chain trace leave out flops named spare_*. Without
that, the clock tree check failed on the 27 spare flops of the first spare run
(section 3.6) as unclocked sinks. A spare flop in a chain would make the
floorplan check's count of chained flops differ from its count of scan
flops, so that check would fail, but this case was not run. The constraint
check of the placed partition (make ci-flow) counts the tied clock pins of
spare flops apart from unclocked registers. A copy of the placed partition
with the clock pin of u_activity.toggle cut failed it.

At the end of each layout a spare check reads the final database against
spares.txt and fails if a spare is missing, has changed its cell, is
unplaced, has an input that is not held by a tie cell of its own group, has
a connected output or clock net, or has the wrong dont_touch setting, or if a
tie cell drives more than eight inputs. After a metal-only change uses a
spare, its line must be taken off the list. A planted fault (make
check-spares-fault) removes one spare, loads the output of another and puts
a spare flop on sys_clk as dont_touch, and the check failed it with seven
findings.

3.5 Placing Run
---------------

The spares of release 1.1 were placed by make signoff in the release run
R009 (commit 6a04872), whose layouts equal those of the working build byte
for byte. The groups kept together through legalization, each within
38 x 15 um. Their places in the final layouts are listed below as the box of
each group.

=========  =======  ====================================  ====================
Level      Groups   Box um                                Region
=========  =======  ====================================  ====================
Partition  1        (167.04, 253.26) to (204.96, 264.60)  logic band
Partition  2        (533.28, 249.48) to (562.08, 257.04)  logic band
Partition  3        (891.36, 249.48) to (918.72, 257.04)  logic band
Top        1 to 5   x 1,427.04 to 1,531.20,               selector and pair
                    y 1,111.32 to 1,988.28                banks
Top        6 to 10  x 1,234.08 to 1,523.04,               rest of the strip
                    y 136.08 to 2,971.08
=========  =======  ====================================  ====================

3.6 Sign-off with Spares
------------------------

The sign-off command needs no entry for the spares. In the release run R009
both levels gave SIGNOFF PASS with them. The spares are treated as follows.

============  ===============================================================
Check         Treatment of the spares
============  ===============================================================
placement     counted in placed_cells, cell_area_um2 and utilisation_pct
lvs, drc      drawn and compared like every other cell
rtl, equiv    spare flops, held in reset with constant inputs, are not
              counted as registers (428 in the partition and 2,694 at the
              top in R009, the registers of the RTL)
clocks        spare flops are not clock sinks
constrained   no register clock pin without a clock is reported
electrical    tie nets of eight inputs meet the fanout limit of 8
structure     no unread input, undriven net or constant output is reported
============  ===============================================================

The spares alone were first placed on the release 1.0 RTL, in a working
run from the release 1.0 build with the flow files of commit 13ddbe9, by make
layout-line, make views-line and make layout-top with four threads. In that
run 15 groups were placed at the top and 3 in the partition, the partition's
whole sign-off run passed, and at the top every check but drc passed in one
run and drc in a run of its own. Its figures are compared below with those
of release 1.0 (R008). The slacks are the sign-off command's, at the slow
corner for setup and the fast corner for hold, in the functional mode. The
flow gives equal layouts from equal inputs (R008), so the changes come from
the spares, which move the placement and so the repairs and the clock
trees.

==============================  ==================  ==================
Figure                          Release 1.0         With spares
==============================  ==================  ==================
Partition placed cells          2,731               2,750
Partition utilisation_pct       76.81%              76.88%
Partition utilization (own)     53.57%              53.62%
Partition setup slack           1.443 ns            1.464 ns
Partition hold slack            0.049 ns            0.039 ns
Top placed cells                15,247              15,428
Top utilisation_pct             77.18%              77.20%
Top setup slack                 1.381 ns            1.312 ns
Top hold slack                  0.065 ns            0.073 ns
Top scan_clk arrival, shift     1.756 ns            2.714 ns
==============================  ==================  ==================

The own utilization figure is that of make own-checks, over the core
outline. The scan_clk arrival is the mean at the top's port registers at the
slow corner. It rose because repair made the scan_clk input buffer an
sg13g2_buf_1 (sg13g2_buf_8 before) and put a pair of inverters between it
and the sys_clk scan mux. It stays within the port skew limit (0.089 ns of
0.6 ns).

make own-checks passed on those layouts, and so did make handoff once its
read-back check took an open output pin as unloaded. Before that change the
spare gates' open outputs gave the timer a null-net warning twice each, and
the views check failed on those warnings.

4 Cell Area by Class
====================

4.1 Report
----------

make area-report (checks/area_report.py) reads each level's final DEF with
the kit's and the partition's LEF and gives the count and area of its cells
by class. A class is read from the name that the flow step gave the cell,
its master, the spare list, and what its output net reaches (an SRAM pin, a
spare cell, a clock pin), never from its size, and the report fails on a
cell that no rule classes (make area-report-fault renames one cell and must
see that failure). Its counted classes must add up to the cell area of the
utilization check. Fill cells are left out of that area, since they take
space that any cell may take. The kit has no tap or end cap cells, because
its tap step only cuts the rows at the macros. Antenna diodes are counted,
as the utilization check counts every cell that is not a spacer.

4.2 Partition
-------------

The partition's classes on the layouts of release 1.6 (run R015, commit
a55f67d, the baseline) and release 1.7 (run R016, commit 5bb13ba) are listed
below, in um2, with classes that are empty in both left out.

==============================  =========  =========  =========  =========
Class                           1.6 cells  1.6 area   1.7 cells  1.7 area
==============================  =========  =========  =========  =========
Tie cells at SRAM pins          667        4,840.8    89         645.9
Tie cells at spare cells        9          65.3       9          65.3
Tie cells elsewhere             4          29.0       2          14.5
Spare cells                     30         462.7      30         462.7
Clock tree buffers              134        1,473.3    99         1,393.5
Clock inverter clones           2          10.9       2          10.9
Clock gates                     6          185.1      6          185.1
Scan enable buffers             73         1,059.6    63         615.1
Scan port buffers               16         145.2      16         145.2
Hold buffers                    341        4,200.3    345        4,058.8
Repair: rebuffer                181        1,397.1    193        1,531.4
Repair: fanout                  24         183.3      23         188.7
Repair: load and slew           12         103.4      9          92.5
Repair: load limit              0          0          2          23.6
Input port buffers              39         295.7      39         303.0
Output port buffers             19         190.5      19         197.8
Scan flops                      430        27,339.4   430        27,328.5
Other flops                     2          99.8       2          99.8
Logic                           972        9,500.2    973        9,494.8
Antenna diodes                  0          0          1          5.4
Total                           2,961      51,581.6   2,352      46,862.3
Utilization                                54.003%               53.425%
==============================  =========  =========  =========  =========

4.3 Top
-------

The top's classes are listed below in the same way. The four partitions and
the six SRAMs are macros and are not in the table.

==============================  =========  =========  =========  =========
Class                           1.6 cells  1.6 area   1.7 cells  1.7 area
==============================  =========  =========  =========  =========
Tie cells at SRAM pins          566        4,107.8    84         609.6
Tie cells at spare cells        30         217.7      30         217.7
Tie cells elsewhere             2          14.5       2          14.5
Spare cells                     100        1,542.2    100        1,542.2
Clock tree buffers              1,179      15,975.8   1,260      14,457.1
Clock port buffers              5          117.9      5          117.9
Clock gates                     84         2,591.0    84         2,591.0
Clock muxes                     5          98.0       5          98.0
Scan clock legs                 20         480.8      20         493.5
Scan enable buffers             585        8,491.4    400        3,928.2
Scan port buffers               16         145.2      16         145.2
Hold buffers                    75         885.4      57         791.1
Repair: rebuffer                1,624      11,639.4   1,604      11,624.9
Repair: fanout                  233        1,779.9    152        1,123.1
Repair: load and slew           130        1,734.6    104        1,498.7
Repair: load limit              31         263.1      19         161.5
Input port buffers              96         845.5      95         925.3
Output port buffers             55         424.6      55         442.7
Scan flops                      2,699      171,440.8  2,699      171,435.4
Logic                           3,529      34,646.0   3,516      34,488.1
Antenna diodes                  319        1,736.3    319        1,736.3
Total                           11,383     259,178.0  10,626     248,442.2
==============================  =========  =========  =========  =========

4.4 Tie Cells
-------------

In release 1.6 every tied SRAM input had a tie cell of its own, since the
floorplan stage's tie repair gives each tied input its own cell and the
repairs after placement part ties that a script merges. The tied pins are
the BIST inputs, the bit masks, the unused data inputs, the enables of
unused ports and the delay selects (A_DLY and B_DLY, tied high as the SRAM
datasheet asks), 667 in the partition and 566 at the top. From release 1.7
the tied pins of one value along one SRAM edge share a tie cell in their
order along the edge, at most eight pins, the library's default fanout
limit, over at most 60 um of the edge, and each shared cell and its net are
held against later repairs (dont_touch). The placer sets the shared cell
beside its pins, and the longest routed tie net is 86.9 um in the partition
and 83.1 um at the top (R016). A tie net carries no transition, and eight
SRAM inputs of about 4 fF each with their wire stay far below the library's
default load limit of 0.3 pF. A tie check after every stage of the layout
compares the tie cells at SRAM pins and the value of every tied pin with the
floorplan's and fails the layout where a stage has parted or changed them
(make tie-keep-fault and make tie-check-fault show it failing). The spare
groups keep their own three tie cells each, as section 3.1 gives.

4.5 The Other Classes
---------------------

Each class that remains is sized by its function or by a stated margin, as
follows.

- Hold buffers. Of the partition's 345 hold buffers in R016, 209 stand
  before SRAM data and address pins, whose hold times are 0.34 to 1.03 ns at
  the smallest slews (A_ADDR and A_DIN, fast and slow corner), well above
  the 0.1 ns margin of the flow's hold repair. The others hold scan-mode
  paths, such as those into the first stages of the synchronizers, which
  shift and capture time, and those to the scan outputs. A partition laid
  out with the repair's margin at 0.05 ns in place of 0.1 ns had more cell
  area (47,880 against 47,095 um2), because the repair on the routed
  database then added hold buffers in capture. Both were trial layouts of
  one flow at 4 threads and were not kept. At the top, 44 of the 57 hold
  buffers are those of the partitions' line inputs, one a pin, which the
  partition's timing view asks for.
- Clock tree buffers. The trees aim at leaf slews of 83.6 ps, as the flow's
  clock tree settings give, and the partition's clusters span up to 100 um
  (section 1.8). At the top the 64 clock gates of the event log's entries
  hold 938 of the 1,285 cells of the clock trees, scan legs and clock port
  buffers included (R016). Two trial layouts of the top at 3 threads, not
  kept, compared a leaf aim of 0.12 ns with 83.6 ps. The looser aim saved
  2,346 um2 of tree area and took 933 um2 more hold buffers, its sys_clk
  spread rose from 0.546 to 0.643 ns and its slow func136 slack fell from
  0.116 to 0.046 ns, so the aim was kept.
- Scan enable buffers. One buffer stands for each group of at most eight
  scan enables, and the groups are cut so that each level takes about the
  fewest buffers (section 1.7).
- Setup repair buffers (rebuffer) hold the func136 paths at 7.349 ns, and
  the design repair's buffers (fanout, load and slew) the library's fanout,
  load and slew limits with the 20% load margin of the flow (CAP_MARGIN).
- Port buffers. Every port that switches has a buffer of its own, since the
  sign-off wants one there.
- Spare cells are those of the metal-only plan (section 3), and the flops,
  clock gates, clock muxes and logic are those of the RTL.