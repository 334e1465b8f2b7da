=======================================
Avesta-VTSEL Integration Notes
=======================================

1 Deliverables
==============

make handoff collects the views of both levels in build/handoff. The files
are listed in the table below.

======================================  ===============================================
File                                    Contents
======================================  ===============================================
vtsel_top.gds, vtsel_line.gds           merged layouts, kit cells and SRAMs included
vtsel_line.lef                          abstract of the partition
vtsel_line_<corner>.lib                 partition timing views at slow_1p08V_125C,
                                        typ_1p20V_25C and fast_1p32V_m40C
vtsel_top.v, vtsel_line.v               final netlists, scan stitched
vtsel_top.spef, vtsel_line.spef         parasitics extracted from the routed layouts
vtsel_<level>.func.sdc, .shift.sdc      constraints of both modes at both levels
======================================  ===============================================

The constraints source the port-budget helper of the sign-off installation
(at_mean_arrival), which sets each port delay against the mean clock arrival
at the port registers. An integration flow without it must replace those
lines by its own reference to the port registers' clock.

2 Clocks and Resets
===================

sys_clk enters on the east edge at mid-height and reaches the top's sinks and
the four partitions' sys_clk pins through one scan mux. Each rx_clkN enters on
the west edge beside partition N and passes one scan mux in the west channel.
The line clocks may stop at any time without harm to the other ports. rst_n
must be held low for at least 8 sys_clk cycles, and a chip reset is required
after leaving shift mode.

3 Test
======

In shift mode (scan_mode and scan_en at 1) scan_clk drives every register
through the scan muxes. The top has 40 chains: scan_in[8N+7:8N] and
scan_out[8N+7:8N] are the eight chains of partition N, and bits 39 to 32 are
the top's own. No chain crosses clock trees or ends on a synchronizer's first
stage. The SRAMs' BIST inputs are tied inactive, and every SRAM is disabled
in shift mode.

4 Power
=======

The partition is fed from TopMetal1 straps, which are its supply pins. The top
joins them from TopMetal2 straps that alone cross the partitions. The static
IR drop budget is 1.5% in the partition and 1.5% at the top, so that the two
add up to the chip's 3% per rail.

5 Use of the Cross-Connect Port
===============================

xc_select is the physical port (0 for port 2r, 1 for port 2r+1), never a role.
After every reset the design posts all 672 pairs once, so the cross-connect's
image must be taken from the posts and not from its own power-up state. The
xc outputs are driven by registers on the east edge and leave 65% of the
period to the route across the die.
