=======================================
R001 First Synthesis of Both Levels
=======================================

Both levels were synthesized at the real clocks (sys_clk 8.573 ns, rx_clk
12.859 ns) with the functional constraints, registers kept by name and every
register storing its own value. The top was built with the partition as a
hardened block and EVENT_LOG_DEPTH at its RTL default of 32.

The partition came out far smaller than the specification's estimate of
13,000 cells, because the contexts live in the SRAMs. Its core was therefore
sized again from this count at the same 52% and 1.5:1, which gives 1,118.40 x
744.66 um in place of 1,395 x 930 um, and the top die follows at 1,643.52 x
3,103.38 um in place of 1,920 x 3,845 um. The floorplan document derives both.

The table gives the figures of the synthesis estimate. Areas are those of the
cells, without SRAMs and partitions.

===========  ======  =========  ==========  =================
Level        Cells   Registers  Area um2    Estimated slack
===========  ======  =========  ==========  =================
vtsel_line   1,146   379        25,503      +1.37 ns
vtsel_top    7,317   1,731      133,622     +0.08 ns
===========  ======  =========  ==========  =================

The partition netlist was proved equal to its RTL by the equivalence check of
make ci-flow. Registers were matched by function rather than by name, and
glitches on clocks and resets were not looked for, since the partition has
two clocks. The check was seen to fail once, on a copy of the netlist with one
NAND2 turned into a NOR2. The top netlist was not checked.
