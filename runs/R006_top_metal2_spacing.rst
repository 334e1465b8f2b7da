=======================================
R006 Top TopMetal2 Spacing
=======================================

The TopMetal2 spacing check failed on the top's GDS of R005 in four places,
where a TopMetal2 line 2 or 3 um wide ran 4.40 to 4.87 um from a 6 um strap
for about 1,150 um. The kit asks for 5 um there, because one of the two
lines is wider than 5 um and they run side by side for over 50 um.

The narrow lines were supply straps that the grid builder adds by itself.
Where a channel beside a partition holds Metal1 rails and TopMetal1 stubs
but no TopMetal2 strap, it lays straps of its own along the channel, from
the west channel to just past the east end of the partitions, and sizes
them to fit the room it finds. It spaces them by the 2 um of the technology LEF, which
holds no wide-line rule. The straps of the top stood at a pitch of 60 um from
22 um above the core edge, and the partitions repeat every 769.66 um, so the
channels below u_line0, between u_line0 and u_line1 and between u_line1 and
u_line2 held no strap, and the one between u_line2 and u_line3 held VDD
only. The grid builder filled these with the straps below. Between u_line0
and u_line1 it laid a pair 6 um wide and 6 um apart, which the check passes.

===================  ========  ===============================  ==============
Channel              Net       Strap y um                       Space to the
                                                                next strap um
===================  ========  ===============================  ==============
below u_line0        VDD, VSS  8.50 to 11.50, 15.91 to 17.91    4.870
u_line1 to u_line2   VDD, VSS  1,544.17 to 1,546.17,            4.395, 4.825
                               1,551.00 to 1,557.00
u_line2 to u_line3   VSS       2,324.50 to 2,327.50             4.720
===================  ========  ===============================  ==============

The grid script now places a pair of 6 um straps with 5 um between them in
every channel, above the last partition included, and 13 pairs at a pitch of
57 um over each partition. The positions are taken from the partitions'
outlines, so the grid builder finds every channel joined and adds no strap.
The pair in the channel above the last partition ends 0.96 um below the core
edge, and the builder's fit test, which counts the offset as the start of
the pair, needed the option that lets straps leave the core. Every strap now
runs the full core width. The layout was then taken through the whole flow
again, with the partition views and the synthesis netlist of the final
layout of R005.

The check reads as follows before and after.

.. code-block:: text

   RESULT vtsel_top: 111 TopMetal2 shapes, 107 parts wider than 5.0 um (narrow side of their boxes [6.0] um), 5 close pairs over a run of more than 50.0 um, 4 with a wide line, 0 of two wide lines
   FAIL space 4.825 um at (12.40, 1546.17) to (1164.72, 1551.00)
   FAIL space 4.395 um at (12.40, 1539.78) to (1164.72, 1544.17)
   FAIL space 4.870 um at (5.20, 17.91) to (1157.52, 22.78)
   FAIL space 4.720 um at (5.20, 2319.78) to (1157.52, 2324.50)

   RESULT vtsel_top: 114 TopMetal2 shapes, 114 parts wider than 5.0 um (narrow side of their boxes [6.0] um), 0 close pairs over a run of more than 50.0 um, 0 with a wide line, 0 of two wide lines
   check-tm2-spacing: PASS

The final reports of the new layout give these lines at the slow corner.

.. code-block:: text

   setup_wns 1.340
   setup_tns 0.000
   hold_wns 0.263
   clock sys_clk insertion_max 1.655 insertion_min 1.137 spread 0.518
   router_markers 0
   antenna_violations 0

The table compares the final layout of R005 with the new one. The via counts
are those between TopMetal1 and TopMetal2. The IR drop rows come from one
power grid analysis of each final database at 1.08 V, with the default
activity and the top's own cells only, and are given for comparison alone.

=================================  ==================  ==================
Figure                             R005 final          R006
=================================  ==================  ==================
TopMetal2 straps                   111, 7 of them      114, all 6 um
                                   laid by the grid    and full width
                                   builder
Narrowest TopMetal2 strap          2.00 um             6.00 um
Spacing check failures             4                   0
Vias over the partitions           1,850               1,924
Vias elsewhere                     1,130               1,206
Worst IR drop VDD, VSS             0.946, 0.889 mV     0.930, 0.914 mV
Setup WNS, slow corner             +1.361 ns           +1.340 ns
Setup WNS, fast corner             +2.317 ns           +2.229 ns
Setup TNS                          0.000 ns            0.000 ns
Hold WNS, slow corner              +0.197 ns           +0.263 ns
Hold WNS, fast corner              +0.064 ns           +0.081 ns
Router markers                     0                   0
Antenna violations                 0                   0
sys_clk insertion, spread          1.570, 0.517 ns     1.655, 0.518 ns
Cells (no fill)                    15,559              15,456
Cell area                          285,507 um2         285,946 um2
=================================  ==================  ==================

The floorplan check of the new top passed all 19 items. In shift mode the
repair step raised hold from -0.539 to +0.137 ns. Global routing ended with
3 gcell edges over the adjusted capacity and its tightest area at 94%.

The project's own checks were run on the new layout with the same
partition. Every one passed but the flat timing check, which failed on shift-mode
hold at the xc_pair outputs, -0.266 ns at the slow corner and -0.040 ns at
the fast one (xc_pair[9]), where the check times them against the scan_clk
arrival at an SRAM clock pin inside u_line0. The same check fails in the same way on the
final layout of R005, -0.218 ns and -0.023 ns at xc_pair[5], so the grid
change did not bring it in, and it stays open.

No sign-off run was made on the new layout, so the kit's design rule check
of its TopMetal2, the slack check and the other sign-off checks are still
open for it. The technology LEF still lacks the wide-line rule, so neither
the grid builder nor the router sees it, and only this check and the kit's
design rule check guard it.
