=======================================
R002 Partition Placement
=======================================

The first placement of the partition missed sys_clk by 0.93 ns on three
endpoints, all first stages of synchronizers.

::

  -0.930 u_config_shadow.ack_toggle$_DFFE_PP0P_ -> u_ack_sync.stage1$_DFF_PP0_
  -0.930 u_activity.toggle$_DFFE_PP0P_ -> u_toggle_sync.stage1$_DFF_PP0_
  -0.926 u_rx_pipeline.init_done$_DFF_PP0_ -> u_init_done_sync.stage1$_DFF_PP0_

These crossings carry a set_max_delay in the constraints, which names the
synchronizer flops. The scan swap replaces every flip-flop by a new instance
of its scan twin, and the exceptions that named the old instances went with
them: the constraints written after synthesis held seven set_max_delay
commands, and those written after the swap one. The crossings were then timed as paths between two clocks
with edges 1 ps apart. The swap script now reads the constraints again once
the flops are replaced.

Two more faults were found on the way. The pin regions named the die edges
west and east, which the pin placer does not know and dropped with a warning,
so the pins were spread over the north and south edges; the picture showed it, and the
regions now name left, right, top and bottom. The macro placer of the flow
put soft blockages of 40 um round the fixed SRAMs, outside the die; the
floorplan check counted 91 cells in keep-outs while they stood, and the
flow's macro halo is now 0, leaving only the keep-outs of the floorplan.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Setup WNS, slow corner         -0.930 ns    +1.293 ns
Setup TNS                      -2.786 ns    0.000 ns
Hold WNS (no repair yet)       -0.578 ns    -0.655 ns
Global route overflow          0            0
Cells                          2,120        2,105
Cell area                      38,251 um2   38,117 um2
Utilization                    52.4%        52.4%
=============================  ===========  ===========

The worst setup paths after the fix run from the status SRAM's read data to
the status capture registers, with +1.29 ns of the 8.573 ns period left; the
SRAM's clock-to-output of 6.42 ns takes most of it. The worst rx_clk path
runs from the overhead SRAM to its capture register, with +5.0 ns. Hold is
not repaired before the clock tree, and detailed routing, DRC and the grid's
IR drop were not run.
