=======================================
Avesta-VTSEL Line-Clock Test
=======================================

1 Test Bench
============

The line-clock test runs vtsel_top from its pins, with the kit's functional
SRAM models and cell models, in the simulator's four-state mode. Four line
sources drive full STS-12 traffic while each line clock is stopped and
restarted twice at random phase. The test shows the loss bound of the
specification (section 5.5), that no other port changes state, that no control
output is unknown, and that a restarted port reads LOP-V until its pointers
are reacquired. A run takes under 50,000 sys_clk cycles and exits non-zero on
any failure. The bench top is vtsel_line_clock_tb, and +seed=N draws every
random choice.

The stimulus is listed in the table below.

================  ==============================================================
Input             Stimulus
================  ==============================================================
sys_clk           8.573 ns, or 7.349 ns for the 136.08 MHz grade (+period_ns)
rx_clk0..3        12.858 to 12.860 ns, random start phase per port
line data         STS-12 frames with every SPE aligned to the transport frame,
                  line_spe on SPE columns, line_v1 on the first frame of each
                  multiframe, and while a source is idle, three bare multiframe
                  starts after each load of the port configuration
V1, V2            normal pointer (NDF 0110, size 11) with the VT's own value,
                  0 to 103
V3, V4            random
V5                at the payload position equal to the pointer, the VT's own
                  label (1 to 7), BIP-2 over the VT SPE before it, RDI-V 0
payload           random bytes
configuration     one WRITE_PORT packet a port, then READ_STATUS, READ_REG and
                  READ_STATE packets
xc_frame          one pulse every 14,580 cycles
================  ==============================================================

1.1 Start State
---------------

Pointer acquisition needs three multiframes, at least 116,640 sys_clk cycles,
so the test starts from the acquired state. After the reset fill, when every
port's override has cleared and the post-all sweep has ended, the bench writes
the words below into every VT's entries of the partitions' SRAM models (layouts
in the interface document, section 5). The pair states stay at their default,
and the reference starts from the same state. The line sources stay idle until
then, and each starts a multiframe at a random time afterwards.

The BIP-2 errors of a V5 are seen only in the SD and SF window counts, and a
disabled defect keeps no count (specification, section 5.3.1). The bench
therefore writes every port's configuration with SF-V at 10^-3, SD-V at 10^-5
and the label check off, during the fill. Each load of a new setting into the
rx copy starts a resynchronization that lasts three multiframe starts and
restarts both counts at every V5, which is longer than a run. Once the rx copy
holds the setting, the idle source of the port therefore sends three frame
pulses with line_v1 and no SPE bytes, every other rx_clk cycle, which end the
resynchronization before any V5 is counted. This is done after the reset fill
and again in the idle time after each restart, since the line loss resets the
rx copy and the fill loads it again. In runs of seeds 1 and 5 the multiframe
counter of every port reached 4 at most, far below the 64 multiframes of the
SF window, so no window ends and SD-V and SF-V stay clear.

=================  ===========================================================
SRAM               Word written
=================  ===========================================================
pointer context    NORM, active and candidate pointer equal to the stimulus,
                   three valid pointers seen, no invalid or AIS count, no V1
overhead context   label and candidate label equal to the stimulus, five
                   labels seen, V5 seen (so the first BIP-2 is judged), no
                   errors, SD-V, SF-V or RDI-V
status             the label with odd parity over the word and the VT's
                   entry, no defect
=================  ===========================================================

2 Sequence
==========

The steps of a run are listed in the table below.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      rst_n high for 6 cycles, then a chip reset of 20 cycles, with the
       line sources idle
2      initialization sweep, port configuration written, post-all sweep
       and the fill of every port
3      bare multiframe starts, acquired state written, line sources started
4      eight stops in a random interleave of the two rings, each ring
       stopping its working port, then its protection port, twice
5      final checks of contexts, counters, port state and pair states
=====  ==================================================================

Each stop follows the steps below.

=====  ==================================================================
Step   Action
=====  ==================================================================
1      wait 50 to 400 cycles, then stop the clock after a random edge,
       high or low
2      hold it stopped for 30 to 1,200 cycles, then restart it after a
       random fraction of a period
3      after the override clears, hold every VT of the port at LOP-V for
       at least one full sweep
4      idle the port's source for 550 cycles, so that no read-modify-write
       is in flight, with the bare multiframe starts after 275 cycles, then
       write the acquired state of that port again (contexts and clear
       status words)
5      restart the source on a new multiframe and wait 300 cycles
=====  ==================================================================

The pair states are left to the selection rules and followed by the
reference. A stop of a working port moves every pair of the ring to
protection, the reload then puts them in WTR on protection, and the following
stop of the protection port moves them back to working. Every stop therefore
changes the selection of all 336 pairs of its ring, so every declaration is
seen as a post at the cross-connect pins. The READ_STATUS packets of step 2
show the line-lost bit.

3 Checks
========

The checks are listed in the table below. A failure of any check ends the run
with a non-zero exit.

==================================  ========================================================
Check                               Rule
==================================  ========================================================
loss bound                          all 336 pairs of the stopped port's ring post the other
                                    member within 1,500 cycles of the last rising rx_clk
                                    edge, and FIGURE loss_cycles gives the worst stop
loss declaration                    the first overridden status read is at most 17 cycles
                                    after the last rising edge (16 to declare, then the
                                    next read)
read-to-pin latency                 assertion from the status SRAM read enable at R of a
                                    pair's first read to its post at the pins: exactly 6
                                    cycles, and never over 7
selection reference                 every visit rebuilt from both reads of both members at
                                    the partition pins, with the override or port_lost,
                                    each member's reads taken or graded from its kept grade
                                    in the reference's pair state (specification, section
                                    5.8), and every post predicted by pair, select and
                                    cycle, none missing or extra
other ports                         every read of a running port returns its clear word
                                    without override, posts come only from the stopped
                                    port's ring, and PORT_STATE shows no other port
unknown outputs                     cfg_in_ready, cfg_out_valid and xc_valid known on
                                    every cycle from reset, xc_pair and xc_select known
                                    with xc_valid, cfg_out_data known with cfg_out_valid
LOP-V after restart                 the override holds for at least the 512 rx_clk cycles
                                    of the fill, every status entry and pointer context
                                    of the port is LOP when it clears, and then every read
                                    of every VT returns its LOP-V fill word (16'h0002 with
                                    the parity of its entry) until the reload
READ_STATUS                         each reply is the first word of a full visit after the
                                    request, 16'h0422 during a loss and the LOP-V fill word
                                    after restart
contexts                            a V1 sent over 5 us earlier is saved in a NORM context,
                                    a pointer left the context NORM on the stimulus value
                                    without an invalid count, and a V5 left the label, an
                                    SF and an SD count of 0 and no partial-window flag,
                                    with the rx copy of the port configuration holding the
                                    bench's setting
counters and state                  REJECT_COUNT rises by the reference's visits that are
                                    not full, PORT_STATE ends at 0, READ_STATE agrees with
                                    the reference, kept grades and untaken counts included
reset                               cfg_in_ready and xc_valid stay 0 through the
                                    initialization sweep, and the post-all sweep posts
                                    pairs 0 to 671 in order on consecutive cycles
==================================  ========================================================

4 Four-State Reset Test
=======================

The reset test (bench top vtsel_reset_x_tb) holds rst_n low for the minimum of
8 sys_clk cycles from time 0 and then runs about 5,400 cycles. Every SRAM
array and register starts unknown. In one run the line clocks are stopped from
time 0 and start after 2,500 cycles, and in the other they run from time 0
with traffic. On every cycle the control outputs must be known, as in section
3. The run also checks the post-all sweep, PORT_STATE (16'h00ff while the
clocks are stopped, 16'h0000 after the fill) and one READ_STATUS reply in each
state.

5 Results
=========

The test is run with make line-clock-test (seed TEST_SEED, default 1), the
reset test with make reset-x-test, and make line-clock-two-state runs the same
line-clock bench in two states. Ten seeds of the line-clock test, run with
make line-clock-test TEST_SEED=1 to 10 on the release 1.1 RTL with the port
configuration and bare multiframe starts of section 1.1, gave the results
below, all with no error. The same ten runs without them (commit 2586b2a)
gave the same figures for every seed.

=========================  ================  ========================================
Figure                     Seeds 1 to 10     Note
=========================  ================  ========================================
loss_cycles                688 to 689        limit 1,500, 688 with seed 3
first overridden read      11.6 to 12.0      cycles after the last rising edge
read-to-pin latency        6                 cycles, on every post
run length                 31,768 to 34,457  sys_clk cycles
posts checked              2,688             eight stops of 336 pairs
visits checked             30,725 to 33,414
rejected visits            5 to 11           at writes of the acquired state and at
                                             loss edges, matched by REJECT_COUNT
READ_STATUS replies        24                8 with the line-lost bit
contexts checked after V1  8,153 to 9,402
contexts checked after V2  0 to 810          672 with seed 1
contexts checked after V5  839 to 1,151
=========================  ================  ========================================

A run of seed 1 took under two seconds, build included.

make line-clock-two-state failed with seed 1, at cycle 6,050 with "unexpected
post of pair 308 select 0", during the second stop. It failed in the same way
at commit 2586b2a, so the failure did not come from the port configuration.
It passed at release 1.0 (1b5334b). Bisection on the RTL put the change at
commit 62d8c24, the clock gates of the top's register banks, and with the
configuration block alone taken back to its form before that commit the run
passed. A model of sg13g2_slgcp_1 whose latch follows its enable only while
the clock is low, in place of the kit's, failed in the same way. Within the
configuration block the gate of WTR_TICKS alone made the difference: with
that register back on the free clock under its load enable, the run passed.
The cause was the simulation of the reset, not the design. The two-state
simulator starts every variable at 0, and the bench drove rst_n low from time
0, so the synchronized reset was low from the start and never fell, and a
register's "negedge reset_n" never fired. A register on the free clock still
took its reset value at the first clock edge in reset, but a gated register
saw no edge while its gate was closed, so WTR_TICKS kept 0 instead of its
reset value, and the protection reverted at once. The four-state run sees the
reset fall from X to 0, and from all ones (+verilator+rand+reset+1) the
two-state run passed. The flip-flops' reset is level-sensitive in the kit's
cells, so the layout takes its reset values.

The bench now drives rst_n high for the first six sys_clk cycles, which cover
two rx_clk edges of every port, and then starts the chip reset of 20 cycles.
Every reset synchronizer leaves reset in those cycles and falls with rst_n,
so every asynchronous reset sees a falling edge from any start. Nothing that
the design does before rst_n first falls is judged, and the unknown-output
check starts at the first rising edge in reset, as before. make
line-clock-two-state runs the bench from every variable at 0 and at 1
(+verilator+rand+reset+0 and +1) at both periods, and make ci runs it. The
bench of commit badb485, before the change, still fails from zeros with seed
1 at cycle 6,050 with the message above, so the target is seen to fail on it.

At commit a33dcc0 the four two-state runs passed, and make line-clock-test
passed at both periods with the same figures, which are listed below. The
six cycles before the reset make every run six cycles longer than in section
8, and at 7.349 ns the first overridden read moved from 11.8 to 11.9 cycles
and the rejected visits from 10 to 9. make line-clock-faults detected all 56
of its faults with the same bench.

=========================  ==========  ==========  ===============================
Figure                     8.573 ns    7.349 ns    Note
=========================  ==========  ==========  ===============================
run length                 32,529      33,201      sys_clk cycles, limit 50,000
loss_cycles                689         689         limit 1,500
first overridden read      12.0        11.9        cycles after the last rising
                                                   edge, limit 17
read-to-pin latency        6           6           cycles, on every post
visits checked             31,480      32,152
rejected visits            11          9           matched by REJECT_COUNT
contexts checked after V5  1,023       870
=========================  ==========  ==========  ===============================

The reset test passed in both runs with no unknown control output. Port 0's
status data was unknown under the override on 3,280 cycles with the clocks
stopped and on 338 cycles with them running, and none of it reached an
output.

6 Deliberate Faults
===================

Every check was seen to fail once. make line-clock-faults and make
reset-x-faults run the benches with +fault=NAME and require a non-zero exit and
the check's own message. Most faults set a wrong expectation in the bench,
and the others change the stimulus, leave out a step of the bench, force a
signal or write an SRAM model. No design file is changed.

Since the BER detectors were added (specification, section 5.3.1), the
contexts check missed bip. The check read bits 17:12 of the overhead context,
which became the SF window's count, and the bench left the port configuration
at its reset value, so both defects were disabled and each V5 cleared both
counts. Writing the setting alone is not enough, since the resynchronization
that it starts restarts the counts at every V5 of the run. With the port
configuration and the bare multiframe starts of section 1.1, and both counts
and the partial-window flags checked, make line-clock-faults detected all 28
of its entries (27 faults, other_port with two messages) on the release 1.1
RTL with seed 1. bip failed each of the 1,023 V5
checks of the run, the first with "overhead context 04002d25 after V5,
expected label 4 and no BIP-2 errors" (an SF and an SD count of 2). With seeds
1 to 10, bip and resync each failed every V5 check of the run, 839 to 1,151.
make reset-x-faults detected its four faults.

The faults are listed below.

==================  ==============================================================
Fault               Bad input
==================  ==============================================================
bound               loss bound of 100 cycles
declare             declaration bound of 4 cycles
latency             read-to-pin latency expected as 5
limit               latency limit of 5
select              predicted selection inverted
stale               the status words from before the stop written back when the
                    override clears, as a restart that reuses old SRAM content
stale_second        the same at the second restart of each port only, which the
                    reload makes detectable
fill                one unread status entry left with a clear word
fill_time           fill expected to last 51,200 rx_clk cycles
lop_count           337 VTs expected after restart
x_output            cfg_in_ready forced unknown for two cycles
other_port          the active port of the other ring overridden for one sweep
bip                 every V5 sent with inverted BIP-2
resync              no bare multiframe starts, so every V5 falls in a
                    resynchronization
disabled            no WRITE_PORT, so SD-V and SF-V stay disabled
pointer             every V1 sent with NDF 1111
pointer_v2          every V2 sent as 8'hFF, a pointer value over 103
failed_word         failed word expected as 16'h0420
history             READ_STATUS reply compared with visits after a later time
reject              REJECT_COUNT expected one higher
port_state          PORT_STATE expected 16'h0001 at the end
port_state_stop     PORT_STATE expected without the stopped port's override
pair_state          one request bit of the reference state inverted
post_all            post-all sweep expected to select protection
init_window         outputs expected at 0 for 1,000 cycles after reset
read_pair           one port's status read address forced to another entry
cycle_limit         cycle limit of 10,000
skip_reset          reset test run without a chip reset
reset_window        reset test outputs expected at 0 for 1,000 cycles
response            reset test PORT_STATE expected 16'h0001
post_all (reset)    reset test post-all order shifted by one pair
==================  ==============================================================

7 Limits
========

A run is shorter than one multiframe, so a VT sees at most one pointer and one
V5, no SD or SF window ends, and no restarted port reacquires. The BIP-2 check
therefore shows that a V5's errors are counted, and the judgement of a window
is left to the BER test. The bare multiframe starts that end the
resynchronization are a bench shortcut and not a signal that a framer sends. Acquisition is
left to a separate run. The check after V2 needs a full frame after a source
starts, so its count depends on the seed (none with seeds 3, 5 and 8), while
the check after V1 runs with every seed.
Reads that collide with a status write cannot return a mixture in the
functional SRAM model. The bench finds the end of the fill at the partition's
port_override pin and not from init done itself. The sweep start reads VT 0 of
ring 1 three times, and the bench takes the last two as the visit. Stops are
never shorter than 30 cycles, so stops near the 8-cycle timeout are not
covered here.

8 Grade of 136.08 MHz
=====================

The test takes the sys_clk period from +period_ns, with 8.573 ns as the
default. make line-clock-test runs seed TEST_SEED at 8.573 ns and then at
7.349 ns, the period of the 136.08 MHz grade, and fails if either run fails
or did not apply its period. At 7.349 ns sys_clk runs 1.75 times as fast as
rx_clk instead of 1.5 times, so a line clock's activity toggle changes every
3.5 sys_clk cycles instead of every 3, and the fill and the restart take more
sys_clk cycles. The bounds of section 3 are the same at both periods, in
sys_clk cycles: 1,500 from the last rising edge of a line clock until every
pair of its port is declared failed at the pins, 17 to the first overridden
read, a read-to-pin latency of 6 and never over 7, and 50,000 for the run.

make line-clock-test at commit a8dfb83 with seed 1 gave the figures below,
with no error at either period.

=========================  ==========  ==========  ===============================
Figure                     8.573 ns    7.349 ns    Note
=========================  ==========  ==========  ===============================
run length                 32,523      33,195      sys_clk cycles, limit 50,000
loss_cycles                689         689         limit 1,500
first overridden read      12.0        11.8        cycles after the last rising
                                                   edge, limit 17
read-to-pin latency        6           6           cycles, on every post
posts checked              2,688       2,688       eight stops of 336 pairs
visits checked             31,480      32,152
rejected visits            11          10          matched by REJECT_COUNT
contexts checked after V5  1,023       870
run time                   2 s         1 s         wall time, build included
=========================  ==========  ==========  ===============================

make line-clock-faults runs its 28 entries at both periods. All 56 were
detected, the loss bound of 100 cycles with "249 of 336 pairs posted within
100 cycles of the last rx_clk edge" at both periods, in 67 seconds in all.

On the release 1.8 RTL (commit d7152f5) with the bench of commit 8d0e391,
make line-clock-test passed at both periods with loss_cycles of 681 and 680
and 7 and 3 visits not full, matched by REJECT_COUNT, and make
line-clock-faults detected all 56 faults. On the release 1.7 RTL (commit
5bb13ba) the test fails at 8.573 ns on REJECT_COUNT, 13 against the
reference's 7, since that release rejects every visit whose two reads of a
member differ, the failed word and the LOP-V word included.

