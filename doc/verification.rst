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
lost cleared after rst_n, clocks running    9 rx_clk cycles plus 2 sys_clk to 11 rx_clk
                                            cycles plus 5 sys_clk after rst_n rises
lost cleared after a restart                6 rx_clk cycles plus 2 sys_clk to 11 rx_clk
                                            cycles plus 5 sys_clk after the first edge
override cleared after rst_n                524 rx_clk cycles plus 4 sys_clk to 527
                                            rx_clk cycles plus 8 sys_clk
override cleared after a restart            521 rx_clk cycles plus 4 sys_clk to 527
                                            rx_clk cycles plus 8 sys_clk
LOP-V fill of the status SRAM               restart to the earliest override clear
WRITE_PROV used by a visit                  2 cycles before to 8 cycles after the take
command or read served by a visit           certain if taken 8 or more cycles before
                                            the first read, possible up to 5 after
event or log read order                     events from 4 cycles before to 9 after
first post after reset                      336 + 6 to 336 + 40 cycles after rst_n
==========================================  ===========================================

The early ends of the lost and override windows follow from the steps of
the specification, each taken at its earliest. After rst_n the rx reset
releases at the second rx_clk edge and the activity toggle, reset with its
divider, changes at edges 4, 6, 8 and 10. After a stop the divider keeps its
state, so the first change can come at the first edge and the fourth at edge
7. The fourth change passes the two-stage synchronizer, and the loss flag
clears one sys_clk edge later (2 sys_clk). The rx reset releases at the second
rx_clk edge after that (1 rx_clk), the fill raises init done 514 edges later,
and init done passes its synchronizer before the read register samples it
(2 sys_clk). A status read before the early end must return the failed word.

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
pointer plan (normal, AIS, invalid, NDF, increment, decrement, a V2 without
V1, a justification word with a chosen set of inverted bits, or a new value
in three normal words), a signal label, an RDI value or toggle, and BIP-2
errors in a range of multiframes. The generator computes BIP-2 over the
payload bytes it sends, and the model computes it again from the bytes the
design samples.

Two stream formats are used. The full stream follows the line format of the
specification, with multiframes of 58,320 sys_clk cycles. The compact stream
has frames of one row and multiframes of two frames, so every VT still
receives V1, V2 and two payload bytes per frame, and a multiframe takes 3,240
sys_clk cycles. The compact stream relies on line_frame restarting the
locator, and its V5 can lie only at positions 0, 1, 78 and 79. The workload
sends full multiframes for acquisition, so that every V5 position has one
judged BIP-2 over a full multiframe, and then turns every port compact, with
an NDF that moves each VT's pointer to a compact position. One V3 frame of
port 3 is sent without line_frame, so the locator wraps its row count by
itself.

The justification words invert exactly three I bits or three D bits, three
of one kind with two of the other, two bits, or three of each, against the
active pointer, and the generator moves its V5 only where the word is an
increment or decrement. After every pointer word other than a plain normal
one, the payload byte at the old V5 position carries BIP-2 bits that
mismatch the accumulator of a receiver that kept the old pointer, for four
multiframes, and the bytes beside it carry inverted BIP-2 bits. A receiver
that misreads a justification therefore counts errors and reaches SD or SF.
Errors are also placed on the first V5 after a change of the active pointer
and after each entry to NORM, where they must not be counted.

VT bytes (line_spe) are sent only from a multiframe start after the
partition's fill, except in the live restart of line_restart, where traffic
continues through the stop and the model takes bytes again from the middle
of the fill window. Stops of 3 to 5 rx_clk periods are never used, because
they may or may not be declared. Successive aligned stops of a port end
after rx_clk edge counts of 0 and 2 modulo 4, so the activity toggle is
stopped at both of its values.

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
override before init done              a status read whose visit falls just before the
                                       early end of the override window returns the
                                       failed word (workload)
=====================================  =====================================================

5 Runs
======

The runs are listed in the table below. Cycles are sys_clk cycles of the run,
and seconds are the wall time of the Verilator build of the RTL on one core.
The times come from one sequential run of all seven on a shared machine with
a load average near 12, 21.7 seconds in all.

===============  =====  ===============================================================  =========  =======
Run              Seed   Checks                                                           Cycles     Seconds
===============  =====  ===============================================================  =========  =======
workload         1      chip resets with status reads before init done, five full        412,827    12.7
                        multiframes on four ports for acquisition, then compact
                        streams: provisioning, AIS, LOP by invalid pointers, AIS to
                        LOP, LOP to AIS and AIS to NORM, NDF in LOP, UNEQ, PLM by
                        port and by pair label, SD and SF from BIP-2 errors (SF
                        alone on port 0), unjudged errors after pointer changes,
                        increment and decrement through 0, justification words,
                        a new pointer by three normal words, a frame without
                        line_frame, RDI toggles, commands, loss of port 0 with
                        pairs failed over, one and two configuration writes
                        before a stop, writes during a restart and around init
                        done, FIGURE sweep_cycles
reset_traffic    2      rst_n of 8 and 9 cycles under traffic, during the post-all       23,751     0.4
                        sweep and during a pending command, a request taken in the
                        first cycle of cfg_in_ready
line_restart     3      compact streams, stops of 1 and 2 periods not declared, a        82,845     1.8
                        live stop of 6 periods on port 0 and one of 300 on port 2,
                        loss bound, failed and LOP-V words, other ports unchanged
reset_cross      4      shift-mode start, rst_n with line stops, rst_n at 16 offsets     45,915     1.1
                        of a pcfg load and at 12 offsets of a switch
config           5      every request type, every error code, gaps in packets,           44,698     1.1
                        packets back to back, cfg_out_ready back-pressure,
                        WRITE_PROV and COMMAND around their visit, a full log
                        with drops, drains around new events
sncp             6      compact streams, LO, FS, MS and clear with refusals, SF, SD      85,552     2.2
                        (error counts at and beside the thresholds), hold-off,
                        WTR, revertive and non-revertive pairs, exchange, pair
                        label PLM
review           7      compact streams, four-state outputs with line clocks stopped     84,014     2.5
                        and running, AIS and RDI changes at many read phases, one
                        and two writes before a stop, a write during a restart,
                        commands pending across visits rejected by a loss
===============  =====  ===============================================================  =========  =======

All seven runs were also run in the four-state simulator, and passed. The
review run passes with a status write latency window of 85
to 95 ns and fails with windows of 0 to 80 ns and of 95 to 105 ns.

The worst time from the last rx_clk edge of a stopped port to the post of
its last pair was 684 to 690 cycles in the workload and line_restart runs,
against the bound of 1,500 cycles. The workload armed the loss check for 245
pairs of port 0.

With the previous version of the bench, nine deliberate errors in a copy of
the reference model (a grade, rule 7, the label count, the window length, FS
refusal under LO, the hold-off count, the pair label, the event cause and the
unstarted BIP-2) were each detected by the sncp run.

6 Mutation and Coverage
=======================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, with its default seed. The partition is tested through the
top's testbench at dut.u_line0 with the workload run alone, with the mutant
in all four instances. The scores before and after the changes of this
version are listed below.

==========  ============  ============  ============  ============
Level       All, before   All, after    Control,      Control,
                                        before        after
==========  ============  ============  ============  ============
vtsel_top   25 of 30      27 of 30      15 of 20      17 of 20
vtsel_line  24 of 30      27 of 30      17 of 20      17 of 20
==========  ============  ============  ============  ============

The remaining survivors are listed below with the reason that no test of
the ports catches them.

=================================================  ==============================================
Survivor                                           Reason
=================================================  ==============================================
top: u_prov_bank1 enable forced on                 extra reads of a provisioning bank are never
(sram_1p_512x16 'enable & reset_n')                used, and the writes it adds during reset go to
                                                   address 0, which the initialization sweep
                                                   rewrites
top: scan_clk inverted at u_rx_clock_mux1          acts only in shift mode, which has no chains in
                                                   the RTL and is left by a chip reset
top: u_line1 pcfg_busy with lost inverted;         pcfg_busy is never 1, so a WRITE_PORT that meets
line: load_busy stuck at 0                         an outstanding load is taken at once. The load
                                                   waiting for the acknowledge carries the same
                                                   shadow, so only the response time changes, and
                                                   the specification gives no bound for it
top: u_line0 load_waiting_next with lost           the load after init done is dropped only when
inverted                                           a write's load is outstanding, and that load
                                                   carries the same shadow
top: REJECT_COUNT saturation removed               needs 65,535 rejected visits
top: parity check of the odd member removed        a word with bad parity comes only from a
                                                   damaged SRAM entry, which the kit's model never
                                                   holds; a read that meets a write makes the two
                                                   reads differ, so agreement rejects it first
line: activity divider not reset;                  moves the activity toggle by one rx_clk edge,
line: toggle flips on the other divider phase      so lost clears one edge earlier after a chip
                                                   reset. The status reads just before the earliest
                                                   init done caught neither.
line: fill_done not reset                          the rx reset synchronizer needs two edges in
                                                   reset, and the first of them clears fill_done
line: send_load inverted                           loads are sent continuously while idle, so the
                                                   rx copy still follows the shadow, and only the
                                                   response time of WRITE_PORT changes
line: overhead SRAM read enable forced on          extra context reads are never used
=================================================  ==============================================

Line and branch coverage over all seven runs is listed below. The only
branch not reached is the saturation of the window's BIP-2 error count at
63. A window closes after 16 V5 bytes with at most two errors each, so the
count never exceeds 32.

==========  ===========  ============
Level       Lines        Branches
==========  ===========  ============
vtsel_top   860 of 860   370 of 371
vtsel_line  294 of 294   134 of 135
==========  ===========  ============
