=======================================
R003 Top Placement
=======================================

The top was placed with the placed partition's abstract and slow and fast
timing views. In the first placement the SRAMs of each stack stood 20 um
apart, with the state banks next to the selector. Every SRAM has its pins on
one edge, and both stacks face the selector, so the pins of the outer SRAMs
face into the gaps. Global routing after placement warned that 4% of the die
asked for more tracks than detailed routing can fill, up to 263% of them near
(1,353.6, 1,843.2) um, between the state banks above the selector.

The gaps were widened to 60 um, which the strip has room for. That cleared the
warning on the first run, but a repeat after the partition's views were
written again showed it over the inner state bank below the selector, whose
wires to the outer banks crossed it: 2% of the die, up to 164% near
(1,353.6, 1,368.0) um.

Narrower Metal5 stripes over the SRAMs (2 um at a 30 um pitch in place of 3 um
at 20 um) changed nothing (170%) and were taken back. The provisioning banks,
237 um wide against 417 um, were then moved next to the selector, so that the
wires to the state banks pass beside them. The last global route left 2,126
gcell edges over their adjusted capacity, all with free tracks, and no such
warning. The congestion row counts the entries of the congestion report, and
the warning row gives the worst demand the router warned of. The router's own
lines are kept with the tool files.

==========================  ===========  ===========  ===========  ===========
Figure                      Gap 20 um    Gap 60 um    Repeat       Provisioning
                                                                   inside
==========================  ===========  ===========  ===========  ===========
Setup WNS, slow corner      +0.142 ns    -0.001 ns    +0.182 ns    +0.680 ns
Setup TNS                   0.000 ns     -0.001 ns    0.000 ns     0.000 ns
Hold WNS (no repair yet)    -0.037 ns    -0.119 ns    -0.069 ns    -0.181 ns
Congestion report entries   4,929        3,212        3,190        1,550
Routing warning             263%         none         164%         none
Cells                       9,572        9,375        9,432        9,360
Cell area um2               175,982      173,330      173,867      173,379
==========================  ===========  ===========  ===========  ===========

In the second and third placements the worst path ran from
u_sweep.stage3_pair[0] to u_selector.eval_state[29] (a bit of the WTR count),
in 7.95 ns. The pair bit fans out through a NAND2 and six buffers and
inverters, which take it to 3.1 ns, and 18 gates of the count's decrement
follow. That path now has +1.14 ns, but it is the one that moves most with the
placement; registering a copy of the pair bit for the selector, or moving the
count decrement to the cycle before the evaluation, would end that. This is an
RTL change.

The worst path of the last placement runs from u_config.opcode[3] to
u_config.response_word2[8] in 7.27 ns through 24 cells, of which a NAND4, a
NOR3 and a NAND4 take 0.77, 1.28 and 1.16 ns on long, loaded wires: the
response multiplexer of the configuration port. The partitions' internal
paths are not in this timing, which uses their views.

The top's floorplan shows one open piece of VSS: a Metal1 rail in the west
channel at (4.80, 2,332.04) to (17.76, 2,332.48) um, just below partition 3,
has no via to the TopMetal1 strap, so the grid's connectivity check fails on
VSS. It is not mended yet. Detailed
routing and DRC were not run.
