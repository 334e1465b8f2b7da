=======================================
Avesta-VTSEL Verification
=======================================

1 Testbench
===========

The testbench vtsel_tb holds vtsel_top as dut and checks it against a
reference model written from the specification and the interface document.
The model steps every line partition byte by byte from the bytes that the
bench drives, and it evaluates every visit of the selector sweep against the
cross-connect pins. The bench drives only the top ports and reads only the top
ports. It uses no DPI, writes no file, overrides no parameter and makes no
hierarchical reference into the design.

Each run is one plusargs entry (+test=NAME +seed=N, with +period_ns for
sys_clk). A run ends with BENCH PASS, or with BENCH FAIL and the count of
failed checks, and every failed check prints one BENCH FAIL line with the run
name, the cycle and the simulation time. A watchdog ends a run that stops
making progress.

The clocks are applied as listed below. Each line clock starts with its own
random phase, and each restart after a stop takes a new random phase.

===========  ==========================================================
Clock        Applied
===========  ==========================================================
sys_clk      +period_ns (8.573 ns in every run)
rx_clk0..3   12.859 ns, each offset by its own whole ppm within 20 ppm
scan_clk     20 ns, in reset_cross only
===========  ==========================================================

scan_mode and scan_en are 0 in every run, except in the shift-mode start of
reset_cross.

2 Reference Model
=================

2.1 Line Partition
------------------

The line model keeps the byte locator, the pointer and overhead context of
every VT, the rx copy of the port configuration and the status word of every
VT. Every change of a status word is recorded with the time of the byte that
caused it. The status SRAM receives the word somewhere in a latency window
after that byte, so the model keeps the last eight words of each entry with
the window in which each can take effect.

2.2 Selector
------------

The selector model keeps, for every pair, the set of pair states that agree
with everything seen at the pins and in the responses. A visit is evaluated
for every combination of status words that the two reads of each member can
return, every provisioning word that the visit can read, and both outcomes of
a pending request whose serving visit is not fixed by its timing. Every
combination that does not give the observed post (or the observed absence of
a post) is dropped. The check fails when no combination is left. A visit with
settled words and one pair state takes a single evaluation.

The model also holds the provisioning, the global registers, the pending
request, the rejected visits and the event log. The event log is kept as the
set of contents that the order of events and reads near each read allows, and
the depth is learned from the LOG_LEVEL reads.

2.3 Timing Windows
------------------

The bench does not know the cycle of internal events, so the model takes the
windows listed below. The sweep timing itself is exact: the first post after
a reset is pair 0, and every later post must be in the slot of its pair.

==========================================  ===========================================
Event                                       Window
==========================================  ===========================================
status word of a line byte in the SRAM      5 to 9 rx_clk cycles after the byte
line loss declared (override and lost)      4 to 22 sys_clk cycles after the last edge
lost cleared after a restart or reset       2 to 24 rx_clk cycles, plus 10 sys_clk
override cleared (init done)                500 to 560 rx_clk cycles, plus 16 sys_clk
LOP-V fill of the status SRAM               restart to the earliest init done
WRITE_PROV used by a visit                  2 cycles before to 8 cycles after the take
command or read served by a visit           certain if taken 8 or more cycles before
                                            the first read, possible up to 5 after
event or log read order                     events from 4 cycles before to 9 after
first post after reset                      336 + 6 to 336 + 40 cycles after rst_n
==========================================  ===========================================

The status write latency is not given by the specification. In the RTL it is
7 rx_clk cycles (90 ns). The review run passes with a window of 85 to 95 ns
and fails with windows of 0 to 80 ns and of 95 to 105 ns, so the window of 5
to 9 cycles leaves two cycles either way.

2.4 Readings of the Specification
---------------------------------

Where the specification leaves a point open, the model takes the reading
listed below.

=====================================  =====================================================
Point                                  Reading in the model
=====================================  =====================================================
label field after the fill             The cleared label 000 counts as accepted, so a VT
                                       in NORM shows UNEQ-V until five equal labels
SD and SF window                       Every V5 in NORM counts, including the first one
                                       after a pointer change, which adds no errors. The
                                       16th V5 adds its errors and then closes the window.
                                       A pointer change does not restart the window.
label acceptance                       At the fifth consecutive equal label, counted across
                                       pointer state changes
NDF in LOP                             Clears the counters and changes nothing else
normal pointer in NORM                 A value equal to the active pointer clears the
                                       candidate count
hold-off and WTR start                 The starting visit loads the count without a
                                       decrement, even on a tick. Rule 4 keeps Q.
Clear                                  Always accepted, also with LO stored
rejected visit in the post-all sweep   Posts the kept active role with the provisioning
                                       read at that visit
TICK_FRAMES written as 0               Reads back as 0 or 1, and times as 1
DRAIN_LOG of an empty log              Word 1 is 0, word 2 is not checked
line_frame                             Restarts the locator at row 0, column 0
=====================================  =====================================================

3 Stimulus
==========

Every port carries the STS-12 byte stream with all 336 VTs. Each VT has a
pointer plan (normal, AIS, invalid, NDF, increment, decrement, or a V2
without V1), a signal label, an RDI value or toggle, and BIP-2 errors in a
range of multiframes. The generator computes BIP-2 over the payload bytes it
sends, and the model computes it again from the bytes the design samples.

Two stream formats are used. The full stream follows the line format of the
specification, with multiframes of 58,320 sys_clk cycles. The compact stream
has frames of one row and multiframes of two frames, so every VT still
receives V1, V2 and two payload bytes per frame, and a multiframe takes 3,240
sys_clk cycles. The compact stream relies on line_frame restarting the
locator, and pointers are placed where the compact frame carries their V5.

VT bytes (line_spe) are sent only from a multiframe start after the
partition's fill, except in the live restart of line_restart, where traffic
continues through the stop and the model takes bytes again from the middle
of the fill window. Stops of 3 to 5 rx_clk periods are never used, because
they may or may not be declared.

xc_frame pulses are kept at least 24 cycles after and 40 cycles before the
issue of pair 0, so the sweep that sees each timer tick is known.

4 Checks
========

The checks made in every run are listed below.

=====================================  =====================================================
Check                                  Condition
=====================================  =====================================================
post slot                              xc_pair equals the pair of the slot
post and selection                     xc_valid and xc_select agree with a model outcome
post-all sweep                         every slot of the first sweep after reset posts
sweep period                           FIGURE sweep_cycles from the post-all sweep
initialization sweep                   no xc_valid and no cfg_in_ready until it ends
reset                                  xc_valid and cfg_in_ready are 0 while rst_n is low
unknown outputs                        no X or Z on cfg_in_ready, cfg_out_valid, xc_valid,
                                       and on xc_pair and xc_select after reset
response words                         whole words against the model, or against the
                                       states and words the model allows at the serving
                                       visit
cfg_in_ready                           0 from the last request word until the response
cfg_out                                valid and data hold until taken
REJECT_COUNT                           within the certain and possible rejected visits
PORT_STATE                             each bit within its lost or override window
event log                              pair, port, cause and frame stamp of every drained
                                       entry, LOG_LEVEL and DROP_COUNT
loss bound                             every armed pair posts within 1,500 cycles of the
                                       last rx_clk edge
=====================================  =====================================================

5 Runs
======

The runs are listed in the table below. Cycles are sys_clk cycles of the run,
and seconds are the wall time of the Verilator build of the RTL on one core.
The times come from one sequential run of all seven on a shared machine with
a load average near 4, 32.0 seconds in all. Earlier versions of the bench
with the same run lengths took 14 to 29 seconds for the workload on the same
machine, depending on its load.

===============  =====  ===============================================================  =========  =======
Run              Seed   Checks                                                           Cycles     Seconds
===============  =====  ===============================================================  =========  =======
workload         1      full streams on four ports, acquisition, provisioning,           1,075,338  21.2
                        AIS, LOP by invalid pointers, UNEQ, PLM by port and by
                        pair label, SD and SF from BIP-2 errors, increment and
                        decrement, RDI toggles, commands, loss of port 0 with 272
                        pairs failed over, one and two configuration writes
                        before a stop, a write during a restart, FIGURE
                        sweep_cycles
reset_traffic    2      rst_n of 8 and 9 cycles under traffic, during the post-all       23,752     0.7
                        sweep and during a pending command, a request taken in the
                        first cycle of cfg_in_ready
line_restart     3      compact streams, stops of 1 and 2 periods not declared, a        76,312     2.3
                        live stop of 6 periods on port 0 and one of 300 on port 2,
                        loss bound, failed and LOP-V words, other ports unchanged
reset_cross      4      shift-mode start, rst_n with line stops, rst_n at 16 offsets     46,742     1.5
                        of a pcfg load and at 12 offsets of a switch
config           5      every request type, every error code, gaps in packets,           44,699     1.3
                        packets back to back, cfg_out_ready back-pressure,
                        WRITE_PROV and COMMAND around their visit, a full log
                        with drops, drains around new events
sncp             6      compact streams, LO, FS, MS and clear with refusals, SF, SD      85,553     2.5
                        (error counts at and beside the thresholds), hold-off,
                        WTR, revertive and non-revertive pairs, exchange, pair
                        label PLM
review           7      compact streams, four-state outputs with line clocks stopped     84,015     2.6
                        and running, AIS and RDI changes at many read phases, one
                        and two writes before a stop, a write during a restart,
                        commands pending across visits rejected by a loss
===============  =====  ===============================================================  =========  =======

The review and reset_traffic runs were also run in the four-state simulator,
and passed.

The worst time from the last rx_clk edge of a stopped port to the post of
its last pair was 686 to 690 cycles in the workload and line_restart runs,
against the bound of 1,500 cycles.

Nine deliberate errors in a copy of the reference model (a grade, rule 7, the
label count, the window length, FS refusal under LO, the hold-off count, the
pair label, the event cause and the unstarted BIP-2) were each detected by the
sncp run.
