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
reset_cross. The justification, uneq_fill and wtr_revert runs hold rx_clk2
and rx_clk3 stopped throughout, so every member on ports 2 and 3 reads the
failed word.

In Verilator every register starts at 0, so where rst_n first falls before
any sys_clk edge no asynchronous reset sees a falling edge, and TICK_FRAMES
and WTR_TICKS read 0 instead of 800 and 3000 until the next chip reset. The
justification, uneq_fill and wtr_revert runs therefore let sys_clk run four
cycles before their first chip reset, while in the other runs rst_n first
falls within one sys_clk period of the start.

2 Reference Model
=================

2.1 Line Partition
------------------

The line model keeps the byte locator, the port's multiframe counter, the
pointer and overhead context of every VT, the rx copy of the port
configuration and the status word of every VT. Every change of a status word
is recorded with the time of the byte that caused it. The status SRAM
receives the word somewhere in a latency window after that byte, so the model
keeps the last eight words of each entry with the window in which each can
take effect.

In the superframe of an increment or decrement the model places V5 by the
old and the new pointer, leaves the stuff byte out of BIP-2 and counts the
V3 byte of a decrement, as specification section 5.3 sets out, so a
justification leaves the start flag set. UNEQ-V needs the label-accepted
bit, which the first accepted label sets and only the fill clears. The model
counts the judged BIP-2 errors of every VT and, in the superframes of a
justification, the V5s at the old offset, the V5s in V3 and the stuff bytes.

The SD-V and SF-V detectors of every VT are stepped by the BER detector model
(model/vtsel_ber_model_pkg.sv), which holds the counts, epoch bits and
partial-window flags of the overhead context and the window, T and C of every
setting. The SD count has 5 bits and saturates at 31, and the SF count has 6
bits and saturates at 63. The line model calls it at every V5 found in NORM,
with no mismatches where the start flag is clear, and clears both counts and
both defects at every entry to or exit from NORM. A change of the SD or SF
setting, or of the test-window bit, starts a resynchronization of the port,
and until the third multiframe start after it every V5 in NORM is passed to
the model's resynchronization step instead.

The multiframe counter advances at every line_frame that puts the locator in
phase 0. It is held at 0 until the latest time at which the rx reset can
release. A multiframe start inside the release window leaves the count open
by one, and a V5 judged against an enabled setting while it is open fails the
run.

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

Each member's two reads are taken where both hold parity and they are equal
or both show AIS-V, LOP-V, UNEQ-V, SF-V or the lost bit (specification,
section 5.8). A taken member is graded from its first word, and the grade is
kept in the pair state with the member's untaken count cleared. A member that
is not taken is graded from its kept grade and its count rises, and at a
count of 3 it is graded failed. Every visit evaluates the rules with these
grades, so the pair states that the model keeps hold both members' kept
grades and untaken counts, and two outcomes that differ only there stay
apart until the next visit takes both members. A pending COMMAND or
READ_STATE is served at the pair's next visit, and a READ_STATUS at the next
visit whose two reads of its port are equal, with the first word as the
answer. A visit at which a member is not taken counts in REJECT_COUNT.
The model applies rule 9 to revertive pairs only (specification, section
5.10). A response that fails its check also clears the model's pending
request, so that the run goes on to its later checks.

The model also holds the provisioning, the global registers, the pending
request, the visits that are not full and the event log. The event log is
kept as the set of contents that the order of events and reads near each
read allows, and the depth is learned from the LOG_LEVEL reads. Contents
that differ in one position only are kept as one, whose position holds each
entry that those orders leave there, so that a burst of posts around a
series of drains keeps few contents (a read takes any entry of the oldest
position that matches it).

2.3 Timing Windows
------------------

The bench does not know the cycle of most internal events, so the model takes
the windows listed below. The sweep timing itself is exact: the first post
after a reset is pair 0, and every later post must be in the slot of its pair.

==========================================  ===========================================
Event                                       Window
==========================================  ===========================================
status word of a line byte in the SRAM      5 to 9 rx_clk cycles after the byte
line loss declared (override and lost)      4 to 22 sys_clk cycles after the last edge
lost cleared after rst_n, clocks running    9 rx_clk cycles plus 2 sys_clk to 11 rx_clk
                                            cycles plus 5 sys_clk after rst_n rises
lost cleared after a restart                6 rx_clk cycles plus 2 sys_clk to 11 rx_clk
                                            cycles plus 5 sys_clk after the first edge
rx reset released (multiframe counter)      the early end of lost cleared plus 0.5
                                            rx_clk to its late end plus 3 rx_clk
override cleared after rst_n or a restart   one exact cycle, within the bounds below
override bounds after rst_n                 524 rx_clk cycles plus 4 sys_clk to 527
                                            rx_clk cycles plus 8 sys_clk
override bounds after a restart             521 rx_clk cycles plus 4 sys_clk to 527
                                            rx_clk cycles plus 8 sys_clk
LOP-V fill of the status SRAM               restart to the earliest override clear
WRITE_PROV used by a visit                  2 cycles before to 8 cycles after the take
command or read served by a visit           certain if taken 8 or more cycles before
                                            the first read, possible up to 5 after
event or log read order                     events from 4 cycles before to 9 after
first post after reset                      336 + 6 to 336 + 40 cycles after rst_n
==========================================  ===========================================

The override clears at one exact cycle, which the bench finds by taking every
step of the release at its own clock edge. The activity toggle changes at
every second rx_clk edge counted from the release of its reset, which is the
second edge after rst_n rises, or after the line clock first runs when it was
stopped at the reset. After rst_n it therefore changes at edges 4, 6, 8 and
10. After a stop the divider keeps its state, so the first change comes at the
first or second edge of the restart. The fourth change passes the two-stage
synchronizer, and the loss flag clears at the third sys_clk edge after it. The
rx reset releases at the second rx_clk edge after that, the fill raises init
done 514 rx_clk edges later, and init done passes its two-stage synchronizer.
A status read at the third sys_clk edge after init done sees the override
clear, and every earlier read sees the failed word. A release whose steps
meet an edge of the other clock within 0.1% of a period is left to the bounds
above, and an exact cycle outside the bounds fails the run.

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
resynchronization                      The V5s processed before the third multiframe start
                                       after the rx copy changed are in it. The model
                                       starts it when the WRITE_PORT is taken.
V5 in a resynchronization              Both counts restart at 0, and the V5's own
                                       mismatches are dropped with them
disabled defect                        Its epoch is held, and the resynchronization that
                                       enabling it starts sets the epoch before any
                                       window can end.
partial-window flags                   Kept over an entry to or exit from NORM, where both
                                       defects are cleared
rx copy after a restart                The written value is kept, and its load after init
                                       done starts no resynchronization. The port's VTs
                                       reach NORM only after the third multiframe start
                                       after that load, so none would see one.
activity toggle                        First change at the second rx_clk edge after its
                                       reset releases
fill                                   Init done 514 rx_clk edges after the rx reset
                                       releases
load at init done                      Sent in the cycle before the override clears, from
                                       the same synchronized init done
=====================================  =====================================================

3 Stimulus
==========

Every port carries the STS-12 byte stream with all 336 VTs. Each VT has a
pointer plan (normal, AIS, invalid, NDF, increment, decrement, a V2 without
V1, a justification word with a chosen set of inverted bits, or a new value
in three normal words), a signal label, an RDI value or toggle, and BIP-2
errors in a range of multiframes or as a count for a window. The generator
computes BIP-2 over the payload bytes it sends, and the model computes it
again from the bytes the design samples.

Two stream formats are used. The full stream follows the line format of the
specification, with multiframes of 58,320 sys_clk cycles. The compact stream
has frames of one row and multiframes of two frames, so every VT still
receives V1, V2 and two payload bytes per frame, and a multiframe takes 3,240
sys_clk cycles. The compact stream relies on line_frame restarting the
locator, and its V5 can lie only at positions 0, 1, 78 and 79. The windows
run cuts every compact frame after column 731, the last with a VT byte of
b = 1, so its V5s lie at positions 0 and 78 and a multiframe takes 2,196
sys_clk cycles. The workload sends full multiframes for acquisition, so that
every V5 position has one judged BIP-2 over a full multiframe, and then turns
every port compact, with an NDF that moves each VT's pointer to a compact
position. One V3 frame of port 3 is sent without line_frame, so the locator
wraps its row count by itself.

The justification run sends four frames a multiframe on ports 0 and 1, each
of one row until the pointers are acquired. A schedule action then switches
each port to frames of nine rows at V1 and V2 and of one row at V3 and V4,
so a multiframe takes 32,400 sys_clk cycles and V5 can lie at positions 0 to
27, 52, 53 and 78 to 103, the stuff byte (position 26) included.

The justification words invert exactly three I bits or three D bits, three of
one kind with two of the other, two bits, or three of each, against the active
pointer, and the generator moves its V5 only where the word is an increment or
decrement. In the superframe of an increment or decrement it places V5 as the
model takes it (section 2.1). It sends the stuff byte of an increment, and the
V3 byte of a decrement where that byte is not V5, with both bit parities 1
(parity 11), and counts the V3 byte in its BIP-2, so a receiver that counts
the stuff byte or leaves out the V3 byte mismatches on both BIP-2 bits.

After every pointer word other than a plain normal one, the payload byte at the old
V5 position carries BIP-2 bits that mismatch the accumulator of a receiver
that kept the old pointer, for twelve multiframes, and the bytes beside it
carry inverted BIP-2 bits. In the workload the NDF back to the VT's pointer
follows a justification word after ten multiframes, so a receiver that
misreads one counts 20 errors in one window and declares SD-V or SF-V. After
the increment and decrement of two VT groups the workload plants errors two
above and two below T in the same window, so that a V5 lost or misplaced by a
wrong pointer moves the count across T. Errors are also placed on the first V5
after an NDF that moves the active pointer and after each entry to NORM, where
they must not be counted. In the windows run one group has two errors under
the lower T on judged V5s and two more on the V5 after a new pointer.

SD-V and SF-V are run in test windows (bit 15 of the port configuration) of
32 multiframes, and on port 3 of the windows run also in the service window
of SF 1E-3, 64 multiframes. A window holds at most 64 BIP-2 errors, so the
bench plants them. A VT's count for a window is loaded at a chosen multiframe
and sent as both BIP-2 bits inverted on each following V5 until one or none
is left. To end a window after fewer V5s than its length, the stream sends a
burst of short V1 frames between two multiframes. Each is 16 bytes long, with
line_frame and line_v1 on its first byte and no SPE byte, and advances the
multiframe counter, so that the next multiframe begins at a count that is a
multiple of the window. The VTs see no byte of a burst, so their pointers,
labels and BIP-2 accumulators are not affected. A setting is written during
traffic only at the start of a frame, several hundred bytes before the
frame's first V5.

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
REJECT_COUNT                           within the certain and possible visits that are not
                                       full
PORT_STATE                             each bit within its lost or override window
event log                              pair, port, cause and frame stamp of every drained
                                       entry, LOG_LEVEL and DROP_COUNT
loss bound                             every armed pair posts within 1,500 cycles of the
                                       last rx_clk edge
SD-V and SF-V                          in every status word, through the grades at each
                                       visit and through READ_STATUS
release of the override                at its exact cycle in every status read, with status
                                       reads in the two cycles before it after four chip
                                       resets and four restarts (workload, at least seven
                                       judged)
WRITE_PORT at init done                a WRITE_PORT whose last word is taken one or two
                                       cycles before the override clears after a restart
                                       is answered later than one to an idle port
                                       (workload, one on each port)
window outcomes                        every outcome of section 5.1 reached on some VT
                                       (windows)
setting during traffic                 taken within the first 200 bytes of a frame
                                       (windows)
=====================================  =====================================================

5 Runs
======

The runs are listed in the table below. Cycles are sys_clk cycles of the run,
and seconds are the wall time of the Verilator build of the RTL on one core.
The figures come from one sequential run of all eleven (make bench) on the
release 1.9 RTL in its development, on a machine with a load average near
3.5, 94.8 seconds in all. The sign-off check asks that all runs together take
less than 40 seconds, and the eleven runs have not been timed on an idle
machine.

===============  =====  ===============================================================  =========  =======
Run              Seed   Checks                                                           Cycles     Seconds
===============  =====  ===============================================================  =========  =======
workload         1      chip resets with status reads just before exact releases,        430,139    31.92
                        restarts with WRITE_PORT meeting the load at init done, five
                        full multiframes on four ports for acquisition, then compact
                        streams: provisioning, AIS, LOP by invalid pointers, AIS to
                        LOP, LOP to AIS and AIS to NORM, NDF in LOP, UNEQ, PLM by
                        port and by pair label, SD and SF in two test windows (SF
                        alone on port 0), errors two over and two under T after
                        pointer moves, unjudged errors after pointer changes,
                        increment and decrement through 0, justification words,
                        a new pointer by three normal words, a frame without
                        line_frame, RDI toggles, commands, loss of port 0 with
                        pairs failed over, one and two configuration writes
                        before a stop, writes during a restart and around init
                        done, FIGURE sweep_cycles
reset_traffic    2      rst_n of 8 and 9 cycles under traffic, during the post-all       23,751     1.54
                        sweep and during a pending command, a request taken in the
                        first cycle of cfg_in_ready
line_restart     3      compact streams, stops of 1 and 2 periods not declared, a        76,261     5.00
                        live stop of 6 periods on port 0 and one of 300 on port 2,
                        loss bound, failed and LOP-V words, other ports unchanged
reset_cross      4      shift-mode start, rst_n with line stops, rst_n at 16 offsets     47,576     3.35
                        of a pcfg load and at 12 offsets of a switch
config           5      every request type, every error code, gaps in packets,           44,698     2.69
                        packets back to back, cfg_out_ready back-pressure,
                        WRITE_PROV and COMMAND around their visit, a full log
                        with drops, drains around new events
sncp             6      compact streams, LO, FS, MS and clear with refusals, SF, SD      88,548     5.46
                        (error counts at and beside T in a test window), disabled
                        codes with errors, hold-off, WTR, revertive and
                        non-revertive pairs, exchange, pair label PLM
review           7      compact streams, four-state outputs with line clocks stopped     84,014     5.51
                        and running, AIS and RDI changes at many read phases, one
                        and two writes before a stop, a write during a restart,
                        commands served at visits with a loss between the reads
windows          8      short compact frames, SD-V and SF-V of all eight settings in     203,216    12.37
                        five windows a port, saturation, changes of setting with
                        resynchronization and partial windows, disabled codes,
                        service windows of SF 1E-3, exits from NORM, half of the
                        pairs exchanged
justification    9      frames of one row, then of 9, 9, 1 and 1 rows, 272 VTs of        474,000    19.90
                        ports 0 and 1 justified four times in alternating directions,
                        8 more once with their next V1 and V2 withheld, every case
                        of V5 placement, 0, 8, T - 1 or T errors in one SD 1E-5
                        test window across the justifications, the model's error
                        count of every VT
uneq_fill        10     compact streams, no UNEQ-V between pointer acquisition and       102,084    4.36
                        label acceptance after the chip reset and after a stop of
                        40 periods on port 0, then label 000 on 20 VTs
wtr_revert       11     compact streams, a pair switched on its pair label and made      50,350     2.68
                        non-revertive while its WTR count runs, a revertive pair
                        as control
===============  =====  ===============================================================  =========  =======

The last three runs are described in section 6.13.

The worst time from the last rx_clk edge of a stopped port to the post of
its last pair was 680 cycles in the workload run and 681 in line_restart,
against the bound of 1,500 cycles.

In the eleven runs 224 releases of the override were timed exactly, and each
cleared at its exact cycle. The workload judged eight status reads just
before a release and four WRITE_PORTs that met the load at init done, which
were answered after 10 or 11 cycles against 6 for a write to an idle port.

Before release 1.0, deliberate errors in copies of the model and the bench
were each seen to fail a run. T of 1E-5 one higher, a resynchronization of
two or of four multiframe starts, a partial window that can clear, counts
kept over an exit from NORM, a count that wraps at 64 instead of saturating,
and errors counted on a V5 that is not judged each failed the windows run,
and a fill of 513 or of 515 rx_clk edges in the exact release failed the
workload. Nine deliberate errors in a copy of an earlier reference model
were each detected by the sncp run. None of these errors was tried again
with the release 1.9 models.

5.1 SD-V and SF-V
-----------------

The SD and SF settings of each run are listed below. Every setting has bit 15
set (test windows of 32 multiframes), except on port 3 of the windows run
from its fourth window. The full-length windows of every setting are not run
by this bench. They are checked by a separate own test, the BER test
(Avesta-VTSEL BER Detector Test).

=============  ======  ================================================================
Run            Port    Settings, in order
=============  ======  ================================================================
workload       0       SD code 21 (disabled), SF 1E-5
workload       1 to 3  SD 1E-5, SF 1E-3
sncp           0, 1    SD 1E-5, SF 1E-3
sncp           2       SD code 4, SF code 6 (both disabled)
sncp           3       SD code 0, SF code 19 (both disabled)
windows        0       SD 1E-5 and SF 1E-3, then SD 1E-8 and SF 1E-4
windows        1       SD 1E-6 and SF 1E-4, then SD 1E-5 and SF 1E-4 inside the third
                       window
windows        2       SD 1E-7 and SF 1E-5, then SD code 0 and SF code 35 (both
                       disabled), then SD 1E-7 and SF 1E-5 again
windows        3       SD 1E-9 and SF 1E-3, then from the fourth window SD code 37
                       (disabled) and SF 1E-3 in service windows of 64 multiframes
justification  0, 1    SD 1E-5, SF 1E-3
=============  ======  ================================================================

line_restart, review, uneq_fill and wtr_revert run with SD and SF disabled
(code 0), and reset_cross and config write settings while no VT carries
traffic.

The windows run ends five windows on each port. The first ends after
acquisition, the second runs its full 32 multiframes, and bursts cut the
others to 18, 16 and 16 multiframes. Groups of 21 VTs a port carry counts of
T - 1, T, T + 1 and 64 in the second window, C, C + 1 and T - 1 in the third,
an exit from NORM to AIS and back with both defects set, a count that only a
kept count would bring to T across an exit from NORM, and two errors under T
with two more on the V5 after a new pointer. The settings of ports 0 and 2
change at the start of the third window, those of port 1 after nine of its
multiframes and those of ports 2 and 3 at the start of the fourth, so that
the window after each resynchronization is partial. Half of the pairs have
the exchange bit, so that a defect of either member moves the selection. The
window ends of the windows run are listed below by outcome.

=========================================  ======  ======
Window end                                 SD      SF
=========================================  ======  ======
set at T                                   105     84
left clear at T - 1                        84      84
cleared at C                               55      44
left set at C + 1                          50      40
left set between C + 1 and T - 1           105     147
saturated (SD over 31, SF over 63 errors)  168     168
partial window, left set at C or less      104     104
partial window, set at T or more           42      63
=========================================  ======  ======

In the same run 84 exits from NORM cleared a defect that was set, 42 V5s of a
resynchronization dropped a count that was not 0, and 104 defects were
cleared by a disabled setting.

6 Mutation and Coverage
=======================

The sign-off mutation check draws 30 mutants over all modules and 20 more in
control logic, with its default seed. The partition is tested through the
top's testbench at dut.u_line0 with the workload and windows runs, with the
mutant in all four instances. The draw changed with the partition's BER
detectors, so the scores of this version do not compare with those of the
previous one. Before is the bench with the new detector model and the new
windows run, and after is the bench with the tests of this section. The
scores are listed below.

==========  ============  ============  ============  ============
Level       All, before   All, after    Control,      Control,
                                        before        after
==========  ============  ============  ============  ============
vtsel_top   24 of 30      27 of 30      16 of 20      16 of 20
vtsel_line  24 of 30      30 of 30      17 of 20      19 of 20
==========  ============  ============  ============  ============

The survivors of the first run that a new test catches are listed below with
that test.

=================================================  ==============================================
Survivor                                           Test that catches it
=================================================  ==============================================
top: u_line3 SD clear count bit 2 inverted         SD 1E-9 held at C + 1 on port 3 for a whole
                                                   window, with half of the pairs exchanged
                                                   (windows)
top: u_line1 start flag set at a V5                two errors under T on judged V5s and two on
                                                   the V5 after a new pointer (windows)
top: u_line1 pcfg_busy with lost inverted;         WRITE_PORT one or two cycles before a release,
line: load_busy stuck at 0;                        answered later than one to an idle port
line: send_load inverted                           (workload)
line: activity divider not reset;                  exact release of the override, with status
line: toggle flips on the other divider phase      reads in the two cycles before it (workload)
line: active_down bit 3 inverted                   errors two over and two under T after an
                                                   increment and a decrement (workload)
line: I and D majority counts (two mutants)        planted errors two under T after each
                                                   justification word (workload)
line: rx setting bit 11 stuck at 0                 SF code 35 with errors over T (windows)
=================================================  ==============================================

The survivors that remain are listed below. Those marked equivalent change no
port in any cycle for the reason given. The others are visible at a port but
are not reached by the sign-off bench, and each says which test would reach
it.

=================================================  ==============================================
Survivor                                           Reason
=================================================  ==============================================
top: u_line3 multiframe count bit 15 stuck at 1    not reached: it moves only the epoch bits of
                                                   windows of 2^16 multiframes or more (SD 1E-6
                                                   to 1E-9 in service), and only after 32,768
                                                   multiframe starts. Caught by the long_windows
                                                   run of the BER test (make ber-test), which
                                                   loads the counter one below the carry into
                                                   bit 15 for SD 1E-6 (fault counter_bit15 of
                                                   make ber-faults). The sign-off check does not
                                                   run that test.
top: u_prov_bank1 enable forced on                 equivalent: the extra reads of a provisioning
(sram_1p_512x16 'enable & reset_n')                bank are never used, and the writes it adds
                                                   during reset go to address 0, which the
                                                   initialization sweep rewrites
top: scan_clk inverted at u_rx_clock_mux1          equivalent in func: it acts only in shift
                                                   mode, which has no chains in the RTL and is
                                                   left by a chip reset
top: u_line2 multiframe start register not reset   equivalent: the register is loaded at every
                                                   rx_clk edge from the locator's frame flag,
                                                   which the rx reset clears, so the first edge
                                                   in reset overwrites a held value while the
                                                   register that passes it to the counter is
                                                   still held in the same reset
top: u_line0 load_waiting_next with lost           visible only in time: the load sent at the
inverted                                           rise of init done is dropped when a write's
                                                   load is outstanding. That load carries the
                                                   same shadow, so the rx copy ends equal, and
                                                   only a WRITE_PORT that follows within about
                                                   ten cycles is answered earlier (6 cycles
                                                   against 9 or 10, seen in a trial). The
                                                   specification bounds neither time, so the
                                                   bench cannot require the longer one.
top: REJECT_COUNT saturation removed               not reached: it needs 65,535 rejected visits,
                                                   and WRITE_REG cannot preload the count
                                                   (read-only, error 3). The fastest source at
                                                   the ports is one rejected visit for each
                                                   change of a port's override, about 800 cycles
                                                   apart, so over 13 million cycles. Caught by
                                                   the own test make reject-test (section 6.1),
                                                   which deposits 65,534 into the count and
                                                   causes two rejected visits (fault saturation
                                                   of make reject-faults).
top: parity check of the odd member removed        not reached: a word with bad parity comes only
                                                   from a damaged status SRAM entry. The
                                                   partition writes the parity of every word,
                                                   the kit's model writes whole words at an
                                                   edge, so a stopping line clock cannot cut a
                                                   write in simulation, and a read that meets a
                                                   write is rejected first because the two
                                                   reads differ. Caught by the own test make
                                                   reject-test (section 6.1, fault parity_odd
                                                   of make reject-faults).
line: overhead SRAM read enable forced on          equivalent: the extra context reads are never
                                                   used
=================================================  ==============================================

6.1 Tests Outside the Bench
---------------------------

Three survivors need an own test that writes inside the design, which the
sign-off bench may not do. The first two are caught by make reject-test. For
the parity check of the member on port 2r+1, the test holds line_spe at 0 on
every port with the line clocks running, so that no partition rewrites an
entry and every entry keeps the fill word. It sets both members of one pair
of ring 0 to a good word and then deposits a word of good grade whose parity
over the word and the entry's address fails (16'h0000 or 16'h8000, by the
VT's address) into the status SRAM model of partition 1 at that VT. It checks
the rule of release 1.8 (specification, section 5.8) visit by visit at the
pins. The protection member is graded from its kept grade, good, so a failure
of the working member planted before the second visit switches the pair to
protection at that visit. With the working member good again the pair stays
on protection in WTR at the third visit, where READ_STATE returns the untaken
count at 3 (32'h60177007), and at the fourth visit running without the
protection member's reads that member is graded failed and the pair returns
to working, with the kept grade still good (32'h60000010). REJECT_COUNT counts
one a sweep, a READ_STATUS of the VT returns the word with its bad parity,
and after the repair with the fill word READ_STATE returns the working member
active on SF with the protection member's kept grade failed (32'h04000010).
For the saturation of REJECT_COUNT, the test deposits 65,534 into the count,
leaves two visits not full the same way, and reads 65,535 twice, a sweep
apart. The third,
the multiframe counter's bit 15 stuck at 1, is caught by make ber-test, whose
long-window run loads the counter across the bit-15 carry. make
reject-faults and make ber-faults apply each mutation to a scratch copy of
the RTL and see the test fail.

6.2 Coverage
------------

The sign-off coverage check of the version that added the BER detectors,
before release 1.0, gave the line and branch coverage listed below, over the
runs of each level (all eight for the top, workload and windows for the
partition). Every line and branch was reached, the saturation of the window
counts at 63 included.

==========  ===========  ============
Level       Lines        Branches
==========  ===========  ============
vtsel_top   956 of 956   403 of 403
vtsel_line  390 of 390   167 of 167
==========  ===========  ============

6.3 Clock-Gated Top
-------------------

The clock gating of the top (specification section 3.4) and the dropped
write-back of an unchanged pair state (specification section 2.1) changed
the top's RTL, and with it the draw. The sign-off design, bench, coverage and
mutants checks of the top at commit 3b860b3 passed, with the figures listed
below.

==============================  ===================
Check                           Result
==============================  ===================
bench                           8 of 8 runs pass
coverage, lines                 994 of 994
coverage, branches              410 of 410
mutants, all                    26 of 30 (86.7%)
mutants, control                16 of 20 (80%)
==============================  ===================

Two survivors of that draw are new. They are listed below with the test or
the reason that covers them.

=================================================  ==============================================
Survivor                                           Test or reason
=================================================  ==============================================
top: DROP_COUNT saturation removed                 not reached: it needs 65,535 dropped events.
(event_log 'drop_count != 16'hffff')               Caught by make reject-test, whose case C fills
                                                   the log and deposits 65,534 into DROP_COUNT,
                                                   causes two switches and reads 65,535, then a
                                                   third and reads it held (fault drop_saturation
                                                   of make reject-faults).
top: stage3_valid forced to 1 in the post          equivalent: it acts only before the first
(selector post_now)                                visit after a reset. In those cycles the pair
                                                   state and provisioning read registers hold
                                                   their reset value, and every port's override
                                                   is still set, because a port's LOP-V fill
                                                   takes about 768 sys_clk cycles against about
                                                   340 before the first visit. Both members then
                                                   grade failed, so no pair changes and nothing
                                                   is posted. The line-clock and four-state reset
                                                   tests, run on the mutated RTL, passed.
=================================================  ==============================================

A clock gate whose enable is held at 1, or a write-back of an unchanged
state, changes no port in any cycle, so neither the bench nor the own tests
can see it. make activity-check measures the enable of every gate of the top
and the writes of the four state banks in the workload run and fails where
one is over its limit. make activity-faults holds the state read gates on and
writes back every visit's state in two scratch copies of the RTL; the bench
passes both and the check fails both. The partitions' gates joined the check
with release 1.2 (section 6.4).

6.4 Partition SRAM Enables and Clock Gates
------------------------------------------

The partition's SRAM enables and clock gates (specification, sections 2.2 and
3.5) were run through the sign-off design, bench, coverage and mutants checks
of the partition. The bench passes, coverage reaches 407 of 407 lines and 173
of 173 branches, and the mutants check passes with 30 of 30 over all modules
and 17 of 20 in control logic. The three control survivors are listed below
with the own test that catches each.

=================================================  ==============================================
Survivor                                           Test that catches it
=================================================  ==============================================
line: status SRAM write MEN stuck at 1             fill check of make sram-activity: the status
                                                   SRAM is written while the rx domain is in
                                                   reset (fault status_men_stuck)
line: status write request not reset               fill check of make sram-activity: entry 0 is
                                                   written twice in one fill (fault
                                                   status_request_unreset)
line: pointer write enable not reset               fill check of make sram-activity: entry 0 is
                                                   written twice in one fill (fault
                                                   pointer_enable_unreset)
=================================================  ==============================================

None of the three is visible at a port. The data and address registers of the
status write load only with a write, so a MEN stuck at 1 rewrites the word
already held, and the writes that it adds in reset go to entry 0, which the
fill rewrites before init done. The two registers without reset load 1 from
the fill at the edge that releases the rx reset, one cycle early, and the
extra write stores the fill word in entry 0. make sram-activity-faults applies
each mutation to a scratch copy of the RTL and sees the test fail, together
with two faults of the test's own inputs (a monitor without a clock and a
needed read without MEN).

The partition's clock gates change no output of the partition
(specification, section 3.5), so the bench cannot see one held open either.
make activity-check also probes the six gates of each of the four partitions
in the workload run on the release 1.2 RTL, and make activity-faults holds
the status data gate open in every partition of a scratch copy, which the
bench passes and the check fails. The Own Sign-off Checks give the duties and
limits (section 8.1) and the fault's outcome (section 10).

6.5 Release 1.2 Status Refresh
------------------------------

Release 1.2 writes every status entry at its VT's V2 byte once a multiframe
(specification, section 5.4). A refresh of an entry that nobody disturbed
stores the word it already holds, so the bench cannot see the change. The
status-refresh test plants the disturbances (Status-Refresh Test) and fails
on the release 1.1 RTL. In run R010 the partition's mutants check passed with
29 of 30 over all modules and 16 of 20 in control logic. The survivors are
listed below with the own test that catches each. The three control
survivors of section 6.4 were drawn again.

=================================================  ==============================================
Survivor                                           Test that catches it
=================================================  ==============================================
line: held LOP-V read from pointer state bit 1     make activity-check: the held word differs for
(u_held_defects, 'pointer_state[0] ==              every VT in LOP or AIS, so every used byte of
pointer_state[1]')                                 such a VT writes the status entry, 36.0% of
                                                   rx_clk cycles against a limit of 9% (fault
                                                   held_lop_wrong of make activity-faults)
line: V2 term of the status write inverted         make activity-check: every used payload byte
('v2_capture || (next_flags != held_flags)')       writes the status entry, 79.6% of rx_clk
                                                   cycles against 9% (fault refresh_inverted)
line: status SRAM write MEN stuck at 1, status     as in section 6.4 (make sram-activity)
write request and pointer write enable not
reset
=================================================  ==============================================

The first two change only which cycles write the status SRAM. With the
refresh, a word that a wrong held word leaves unwritten at a payload byte is
written at the VT's next V2 byte, and a pointer state changes only at V1 and
V2. Each fault was applied to a scratch copy of the release 1.2 RTL, the
bench passed it, and the activity check failed it.

6.6 Release 1.5
---------------

Release 1.5 put every reset under the control of rst_n in scan mode and
added the observation registers of the SRAM enable gates (specification,
sections 3.3 and 3.6), which moved the draw of the mutants check. The check
ran at commit 30a99a1 with its default seed and four cores (signoff run
signoff/vtsel_line.toml --only mutants -j 4, and the same for
signoff/vtsel_top.toml). Both levels meet the bars, with the scores listed
below.

==========  ==================  ==================  ==============================
Level       All (bar 85%)       Control (bar 70%)   Redrawn
==========  ==================  ==================  ==============================
vtsel_top   27 of 30 (90.0%)    16 of 20 (80.0%)    4 proved equivalent, 1 set
                                                    aside by rule
vtsel_line  28 of 30 (93.3%)    17 of 20 (85.0%)    3 proved equivalent
==========  ==================  ==================  ==============================

The top's run left seven survivors and the partition's five. Nine of them
were drawn before and keep the test or reason given above: at the top the
DROP_COUNT saturation and post_now (section 6.3), and the u_line2 multiframe
start register, u_line0 load_waiting_next and the parity check of the odd
member (section 6), and in the partition the status write request and pointer
write enable without reset (section 6.4), the held LOP-V and the V2 term of
the status write (section 6.5). The three others are listed below with the
test that catches each.

=================================================  ==============================================
Survivor                                           Test that catches it
=================================================  ==============================================
top: u_prov_bank1.observe stuck at 1               make activity-check: the bank's MEN is active
(sram_1p_512x16 'enable & reset_n', listed as      in every sys_clk cycle against a limit of 51%.
enable forced on in section 6)                     The workload run of seed 1 enables each bank
                                                   in 50.28% of cycles. Fault
                                                   provision_enable_always of make
                                                   activity-faults holds the gate on in both
                                                   banks, passes the bench and fails both probes
                                                   at 100%.
top: scan_mode stuck at 0 at pin S of              make capture-test-faults, fault
u_sys_clock_mux.u_mux                              top_sys_mux_select: with the select tied to 0
                                                   in the top's final netlist no sys_clk flop
                                                   takes scan_clk, and the capture test fails
                                                   with 1,054,968 failures (load, clock and
                                                   unknown)
line: u_sys_reset_sync.stage1 never reset          make capture-test-faults, fault
                                                   line_sys_sync_clear1: with the stage's
                                                   RESET_B tied to 1 in the partition's final
                                                   netlist, stage1 unloads 1 where the reference
                                                   captured 0 in patterns with rst_n low, 650
                                                   failures
=================================================  ==============================================

The first two change nothing in functional mode at a port. A provisioning
bank enabled in every cycle reads words that nothing uses, and its writes in
reset go to address 0, which the initialization sweep rewrites. The select of
the sys_clk mux matters only while scan_mode is 1, which the RTL bench sets
only for the shift from power-up in the reset_cross run, ahead of the chip
reset that starts the run.

The third releases the partition's sys domain one sys_clk cycle early after
every reset but the first, and the RTL bench cannot see it. After rst_n rises
the loss flag stays set until the fourth change of the activity toggle, whose
first change comes at the fourth rx_clk edge (51.4 ns), while the sys domain
leaves reset at the second sys_clk edge (17.1 ns at 8.573 ns), or the first
with the mutant. Before the first change the restart count is already 0, so
a quiet timeout one cycle earlier changes nothing. The status port and the
configuration shadow act only on requests of the top, whose own synchronizer
is intact and whose initialization sweep takes 336 cycles. A port could only
see the fault with a line clock more than twice as fast as sys_clk. The
check's own proof, with free inputs, found the mutant not equivalent, and no
proof under the specification's clocks was run.

The two capture faults ran on the release 1.5 final netlists of both levels,
with the fault list of commit c3eb07e limited to these two, and make
capture-test passed on the same netlists. The activity figures are from make
activity-check at commit 7a69ed6.

6.7 Release 1.6
---------------

Two survivors that sections 6 and 6.3 argue equivalent are proved
equivalent in functional mode (scan_mode and scan_en at 0) by make
mutant-proofs. They are the top's post with stage3_valid stuck at 1 (the
selector's post_now) and the byte locator's multiframe start register without
reset (u_line2 in the top's draw). Each proof applies a patch under
checks/mutant_proofs to a copy of rtl/. The patch gives the register the
mutant's logic and keeps the unmutated logic beside it, with an assertion
that both agree wherever the register is read. The model checker
(SymbiYosys with ABC's PDR, on the RTL as Yosys reads it) proves the
assertion in every state reachable from a power-up with rst_n low. The
mutated register then loads what the unmutated design would load at every
edge, so the two designs pass through the same states and no port differs in
any cycle. Every clock is a free input, except that sys_clk changes at every
step of the top's proof, and the kit's clock gate and clock mux are modelled
as a latched gate and a mux. A counterexample, a run without a verdict or a
run over 1,500 s fails the target (600 s up to release 1.7).

Modules that a proof does not need are cut at their instances, so that their
outputs are free in every cycle and the proof holds whatever logic stands in
their place. The two proofs are listed below.

========================  ==========  ==================================  ======================================
Proof                     Level       Assertion                           Modules kept, all others cut
========================  ==========  ==================================  ======================================
post_now                  vtsel_top   the post's next value equals the    sweep, selector, status capture, pair
                                      unmutated one while the sys domain  banks, configuration, cross-connect
                                      is out of reset                     port, each partition's status port,
                                                                          reset synchronizers, clock gates,
                                                                          clock muxes and SRAM wrappers (the
                                                                          macros are cut)
multiframe_start_unreset  vtsel_line  the register equals an unmutated    byte locator, reset synchronizers and
                                      copy with reset while the rx reset  SRAM wrappers (the rx pipeline, loss
                                      is released                         monitor, status port, configuration
                                                                          shadow, activity divider,
                                                                          synchronizers and macros are cut)
========================  ==========  ==================================  ======================================

The post_now proof needs less than the argument of section 6.3. Until the
first visit reaches stage 3 the status capture holds the override of every
port at its reset value, because a partition samples its override only at
the status reads of the sweep, so both members grade failed. The pair-state
and provisioning read registers still hold their reset values, since the
sweep reads the banks later and the configuration port takes no word before
the sweep runs. No pair changes, and nothing is posted. The LOP-V fill time,
the line clocks and the loss monitors play no part, so the proof stands with
the rx pipeline and the loss monitor of this release. Under release 1.8 the
proof needs two premises of the first visit (section 6.12).

The multiframe start register has one reader, multiframe_start_read in the
rx pipeline, which the same rx reset clears, and the assertion covers every
cycle in which that reset is released. The rx reset is released by an
rx_clk edge of its synchronizer, and at that edge the mutant loads 0 from
the cleared frame flag, whatever it held through a stop. lost is a free
input, so the proof holds for any loss monitor. An RTL that reads
multiframe_start anywhere else needs the assertion moved to that reader. The
partition's proof covers the register in all four instances.

make mutant-proofs-fault applies the two planted faults listed below and
passes only where the model checker disproves each.

========================  ==================================================  ==========
Fault                     Bad input                                           Result
========================  ==================================================  ==========
provision_exchange_reset  the post_now patch on an RTL whose provisioning     disproved
                          read registers leave reset with the exchange bit
                          set, so every pair changes its select before the
                          first visit
multiframe_start_set      the multiframe start register set by the reset      disproved
                          instead of cleared, a mutant that counts a
                          multiframe at every release of the rx reset
========================  ==================================================  ==========

make mutant-proofs at commit 1252cd2 proved post_now in 16 s and
multiframe_start_unreset in under a second. make mutant-proofs-fault at the
same commit disproved provision_exchange_reset at step 7 and
multiframe_start_set at step 4. The time of the PDR engine depends on the
model. A version of the top's proof with sys_clk free at every step took
545 s, close to the limit.

The mutants check ran again at commit 1252cd2, with the bench's shared tasks
in one file, with its default seed and four cores (signoff run
signoff/vtsel_top.toml --only mutants -j 4, and the same for
signoff/vtsel_line.toml). The scores and the survivors are those of section
6.6, as listed below.

==========  ==================  ==================  ==============================================
Level       All (bar 85%)       Control (bar 70%)   Survivors
==========  ==================  ==================  ==============================================
vtsel_top   27 of 30 (90.0%)    16 of 20 (80.0%)    DROP_COUNT saturation, u_prov_bank1.observe,
                                                    scan_mode at u_sys_clock_mux, parity check of
                                                    the odd member, u_line0 load_waiting_next,
                                                    u_line2 multiframe start register, post_now
vtsel_line  28 of 30 (93.3%)    17 of 20 (85.0%)    held LOP-V, u_sys_reset_sync.stage1, status
                                                    write request and pointer write enable without
                                                    reset, V2 term of the status write
==========  ==================  ==================  ==============================================

The check still counts post_now and the multiframe start register as
survivors, because its own proof leaves every input free, scan_mode and
scan_en included. u_line0 load_waiting_next keeps the reason given in
section 6, and no test for it was written in this release.

6.8 Release 1.6 Status Parity and Overhead Reads
------------------------------------------------

Release 1.6 forms the status word's parity over the word and the entry's
address and reads the overhead context only at V2 bytes and payload bytes in
NORM (specification, sections 2.2 and 5.4). The line benches, the BER bench
and the testbench's model form every word with the parity of its entry, and
the selection references accept a word only with odd parity over itself and
the VT read, the failed word counting as good. Release 1.6 also declares
every line-clock stop, so the testbench declares each of its stops and times
the exact release of the override from the fourth toggle change counted on
both sys_clk edges and a fill of 515 rx_clk edges, and the status-refresh test has dropped its clock-stop
case (Status-Refresh Test, section 1). With these changes the eight runs of
the testbench passed on the release 1.6 RTL (commit 094644d) at 8.573 ns
(make bench) and at 7.349 ns (make bench-136 BENCH_136_LEVELS=rtl, 8 release
probes in the workload run at each period).

No word of a run without faults lands in another VT's entry, so the bench
cannot see the address in the parity. make status-parity-test runs vtsel_top
from its pins with full traffic and the acquired state loaded, as the
status-refresh test does. It sends AIS on one working VT of port 0 and forces
one bit of the address at partition 0's status SRAM write port for that VT's
first write with AIS-V, so that the word lands in the entry of a VT whose V2
byte comes earlier in the frame. The seed draws the VT and the bit. The
checks are listed below.

===========================  =======================================================
Check                        Rule
===========================  =======================================================
landed entry                 holds the stray word, which fails parity there, until
                             the landing VT's next V2 byte, whose write comes at
                             the eighth rising edge, within 38,888 rx_clk cycles
rejection                    REJECT_COUNT rises by 8 over 8 sweeps after the stray
                             write and by 0 over 4 sweeps after the rewrite
kept state                   READ_STATE of the landed pair is answered only after
                             the rewrite, with the default state, and again at the
                             end
posts and log                no post of the landed pair after the post-all sweep,
                             and one post and one event log entry in all, the
                             switch of the source pair, made only after the
                             source VT's own entry holds AIS-V
missed entry                 the source VT's entry keeps its word until its own
                             next write
reference and other reads    every visit and post as the selection reference
                             predicts, every other VT read with its clear word,
                             REJECT_COUNT equal to the reference's rejections,
                             PORT_STATE 0
===========================  =======================================================

On the release 1.6 RTL (commit 094644d) seeds 1 to 3 passed. The figures are
listed below.

======  ===========  ==========  =======  ==========  ========  =========
Seed    Source VT    Bit         Landing  Stray word  Rejected  Rewrite
                                 VT                   visits    (rx_clk)
======  ===========  ==========  =======  ==========  ========  =========
1       128          4           144      0081        87        38,737
2       75           1           73       0181        88        38,856
3       270          4           286      8041        88        38,737
======  ===========  ==========  =======  ==========  ========  =========

make status-parity-base runs the same seeds on the RTL of release 1.5
(commit 2fb83e6), which checks parity over the word alone, with the bench
forming its words by that release's rule (+rules=1.5). It passes only where
every seed fails with the messages below, and every seed did. The
excerpt is from seed 1, on release 1.8's bench (commit 57b1bdb), where the
stray word's early switch takes the place of release 1.7's unexpected event.

.. code-block:: text

   REJECT_COUNT rose by 0 over 8 sweeps with the stray word in port 0 VT 144
   cycle 191502: post of pair 288 select 1, whose working entry failed parity,
     513 cycles after the stray write, expected one to protection between
     2017 and 2698
   READ_STATE pair 288 returned 00000013 before the rewrite, expected 18000013

make status-parity-faults runs seed 1 with each bench fault of the table
below and detected every one with its message.

==============  ================================================================
Fault           Bad input or expectation
==============  ================================================================
no_flip         the write forced to its own address
two_bits        two address bits flipped, so the word holds parity where it lands
count           one visit more that is not full expected over the 8 sweeps
kept_state      a request bit in the expected state of the landed pair
refresh_bound   rewrite bound of 1,000 rx_clk cycles
missed_entry    the stray word planted in the source VT's entry as well
second_stray    the stray word planted again after the rewrite
log             two event log entries expected for the source pair
cycle_limit     cycle limit of 20,000
==============  ================================================================

The overhead context read cannot be seen at a port either, since a read that
nothing uses changes no output. make sram-activity counts an overhead read as
needed one rx_clk cycle after the pointer read of a V2 byte or of a payload
byte whose stored pointer state is NORM, and fails where the port is enabled
without such a read (Own Sign-off Checks, section 8.2). make activity-check
also limits the read port's MEN to 57% of rx_clk cycles in each partition.
On the release 1.6 RTL (commit 094644d) the workload run (427,942 sys_clk
cycles) enabled the overhead read ports in 52.95 to 54.87% of rx_clk cycles,
every one a needed read. The fault overhead_read_payload restores release 1.5's enable, a read
at every payload byte. make sram-activity-faults saw it fail with 82,600
cycles enabled without a needed read in u_line0, and make activity-faults with
the MEN of every partition's overhead read port over its limit (82.03% in
u_line0 against 57%).

The mutant held_lop_wrong of section 6.5 is equivalent under release 1.6,
since the held word now matters only at payload bytes in NORM, where bit 1 of
the pointer state is 0 either way, and every V2 byte writes regardless of it.
The activity check passed the patched RTL, and the fault was taken out of
make activity-faults. The mutant status_request_unreset of section 6.4 left
make sram-activity-faults for the same reason: release 1.6's status write
request loads from signals that their own resets hold at 0, so without its
reset it loads 0 in reset and adds no write, and the fill check passed it. It
was run in the two-state simulator only, so an unknown start state with the
line clock stopped in reset was not examined.

6.9 Release 1.6 Mutants
-----------------------

Release 1.6's RTL moved the sign-off check's draw at the top. The check at
commit 7a043e9 (the first release run, signoff run signoff/vtsel_top.toml
with -j 8) caught 25 of 30 at the top, below the bar of 26. Five mutants of
the draw survived. Two are those of section 6.6 (u_prov_bank1.observe stuck
at 1, and scan_mode stuck at 0 at the select of u_sys_clock_mux), one is the
DROP_COUNT saturation of section 6.3, and two are new.

The select of u_sys_clock_mux now has a test of the bench. The reset_cross
run starts in scan mode with scan_en at 0, releases rst_n and checks that
cfg_in_ready rises between 336 and 376 scan_clk cycles later. Every domain
then runs on scan_clk, so the top's initialization sweep takes 336 scan_clk
cycles. With the select held at 0 the sys domain runs on sys_clk, and the
sweep ends about 145 scan_clk cycles after rst_n. At commit a55f67d the check
(signoff run signoff/vtsel_top.toml --only mutants,gatesim -j 8) caught 26
of 30 over all modules (bar 85%) and 16 of 20 in control logic (bar 70%),
and gatesim passed all sixteen runs on both netlists.

The two new survivors are listed below with the reason that no bench test
catches them.

====================================================  ==============================================
Survivor                                              Reason
====================================================  ==============================================
u_status_capture.captured_data[42] stuck at 0 in the  bit 10 (lost) of port 2's second read. No
second read's mux                                     partition writes that bit, so it is 0 in every
                                                      read. A bench force at the partition's port
                                                      was tried, and caught it on the RTL and the
                                                      netlists, but the check runs a flattened RTL
                                                      in which that port keeps no name, so the force
                                                      cannot stand in the bench
u_line1.u_toggle_fall_sync: NOT scan_mode stuck at 1  the stages are cleared in scan mode only; in
in the clear                                          functional mode the term is 1. The capture
                                                      test holds both stages at 0 in scan mode and
                                                      passes on the final netlists
====================================================  ==============================================

6.10 Release 1.8 Taken Reads
----------------------------

Release 1.8 takes each member's two status reads on their own, grades a
member whose reads are not taken from its kept grade for three visits
running and as failed from the fourth, evaluates the rules at every visit,
serves COMMAND and READ_STATE at the pair's next visit and READ_STATUS at
the next visit whose two reads of its port are equal, and adds the kept
grades and untaken counts to the pair state (specification, sections 5.8
and 5.10, and interface, section 4.1). The testbench's model follows
section 2.2, and the line benches share one selection reference with the
same rule. The changes to the own tests are listed below.

=================  ================================================================
Test               Checks of release 1.8
=================  ================================================================
reject             protection member with bad parity: no post at the first visit,
                   switch to protection at the second on a working failure, WTR
                   at the third with READ_STATE 32'h60177007, switch back at the
                   fourth with READ_STATE 32'h60000010, REJECT_COUNT one a sweep,
                   READ_STATUS returning the word with its bad parity, and after
                   the repair READ_STATE 32'h04000010 (section 6.1)
status-parity      the landed pair switches to protection once, on SF, more than
                   3 and at most 4 sweeps after the stray write, READ_STATE
                   before the rewrite returns 32'h18000013 (working untaken at a
                   count of 3, kept grade good) and after it 32'h00177007
                   (protection in WTR), and the event log holds its entry
status-refresh     switch at once where the working failure comes less than
                   1,336 cycles after the disturbance, after the rewrite where it
                   comes more than 2,024 cycles after it, and the case pair's
                   state with the working member's kept grade failed
                   (32'h01000013)
line-clock,        REJECT_COUNT against the reference's visits that are not full,
short-stop         READ_STATE with kept grades and counts, READ_STATUS against
                   the words of visits whose two reads of the port were equal
bench              every response and post against the model; the review run's
                   loss trials no longer require a visit that is not full
=================  ================================================================

The runs on the release 1.8 RTL (commit d7152f5) with the benches of commit
8d0e391 all passed. The figures that the rule changes are listed below.

======================================  ==============================  ======================
Run                                     Result                          Release 1.7 (R016)
======================================  ==============================  ======================
make bench, 8 runs at 8.573 ns          8 of 8 pass                     8 of 8
make bench-136-rtl, 8 runs              8 of 8 pass                     8 of 8
make line-clock-test                    pass, 7 and 3 visits not full,  pass
                                        loss_cycles 681 and 680
make short-stop-test-rtl                pass, 34 and 40 visits not      pass, 51 and 61
                                        full, loss_cycles 681           rejected visits
make status-parity-test, seeds 1 to 3   pass, landed pair switched      pass, landed pair
                                        2,529, 2,336 and 2,113 cycles   never switched
                                        after the write
make status-refresh-test, cases 1 to 3  pass, switch 431, 571 and 198   pass, the same switch
                                        cycles after the rewrite        cycles
make reject-test                        pass                            pass (old checks)
make reset-x-test, make ber-test        pass                            pass
make sram-activity,                     pass                            pass
make activity-check
signoff run, --only bench -j 4          16 of 16 items pass             16 of 16
make reject-faults,                     every fault detected            every fault detected
status-parity-faults,
status-refresh-faults,
line-clock-faults, reset-x-faults
======================================  ==============================  ======================

Release 1.8's status capture checks the parity of both reads, so the reject
test's RTL fault parity_odd now removes the check of the port 2r+1 member
from both reads. It is caught at the fourth visit, by the untaken count in
READ_STATE and by REJECT_COUNT.

The same benches were run on the release 1.7 RTL (commit 5bb13ba), exported
into the build folder, to see that they tell the two rules apart. Seven of
the bench's eight runs failed, six on the kept grades in the COMMAND and
READ_STATE responses and review on REJECT_COUNT (3 where the model allows
0), and windows passed. The line-clock test failed on REJECT_COUNT (13
against the reference's 7), the short-stop test on REJECT_COUNT (51 and 61
against 34 and 40), the reject test at the second and fourth visits (no
post) and on a READ_STATE left pending, the status-parity test on the landed
pair's missing switch and its states, and the status-refresh test on the
pair state's layout. The reset-x test passed, since none of its reads is
left untaken.

Two checks are looser than before. The review run's loss trials had to see
REJECT_COUNT rise, and the lost port's LOP-V words are now taken with the
failed word, so no visit of the trials is left not full and the run only
prints the count. The status-refresh cases all fail the working member more
than four sweeps after the disturbance, so the switch on the kept grade is
shown by the reject test alone. A READ_STATUS held back by two differing
reads is checked only where the bench's own collisions produce one.

6.11 Release 1.8 Writes Between Reads, Hold-Off and WTR
-------------------------------------------------------

The reject test gained two cases after case C (section 6.1), on a second
pair of ring 0 whose VT is drawn from 20 to 319 (VT 44, pair 88, at seed
1). REJECT_COUNT is deposited at 0 first, since case B leaves it at 65,535.
Case D writes a second word into the status SRAM model in the falling edge
between a member's two reads, and checks at the macro's output that the
first read returned the planted word and the second the new one. The first
word is planted half a sweep earlier, so the member's kept grade is good.
Each step below is one visit, at which the test checks the post at the pins,
READ_STATE served by that visit and, for the writes between the reads, the
REJECT_COUNT rise over it.

=================================  ====================  ========  ==============  ====
Step                               Reads of the member   Post      READ_STATE      Rise
=================================  ====================  ========  ==============  ====
port 0, bad parity at the second   AIS-V, LOP-V with     none      32'h08000000    1
read                               bad parity
port 0 AIS-V taken                 AIS-V twice           port 1    32'h01000013
port 1, bad parity at the second   AIS-V, LOP-V with     none      32'h20177007    1
read (pair in WTR)                 bad parity
port 1 AIS-V taken                 AIS-V twice           port 0    32'h04000010
UNEQ-V turned AIS-V, port 0        UNEQ-V, AIS-V         port 1    32'h01000013    0
AIS-V turned LOP-V, port 1         AIS-V, LOP-V          port 0    32'h04000010    0
SF-V turned LOP-V, port 0          SF-V, LOP-V           port 1    32'h01000013    0
=================================  ====================  ========  ==============  ====

Case E provisions the pair with a hold-off of 5 ticks while it is on
protection in WTR. SD-V on port 1 then starts the hold-off under rule 4
with Q kept at WTR (32'h02000b07), and port 1 good again at the next visit
returns the pair to working by rule 9 (post, 32'h00000000). With the same
hold-off, a word failing parity on port 0, the active member, gives untaken
counts 1 to 3 without a post, then the hold-off at the fourth and fifth
visits (32'h18000b00), and the rewrite leaves the pair on working. With a
hold-off of 0, WTR_TICKS 2 and TICK_FRAMES 1, the same upset switches the
pair to protection at the fourth visit (32'h18000013), the rewrite starts
WTR (32'h00000407), a visit without a tick keeps it, one xc_frame pulse
ahead of each of the next two visits counts it to 1 and 0, and the visit
after returns the pair to working.

The faults added to make reject-faults are listed below. Each must fail the
test with the messages listed in the make include.

==============  ===========  ===================================================
Fault           Kind         Effect
==============  ===========  ===================================================
second_parity   RTL patch    the second read's parity check removed, the first
                             read's kept
failing_ais     RTL patch    AIS-V left out of the defects that take two
                             different words together
failing_uneq    RTL patch    UNEQ-V left out of them
failing_sf      RTL patch    SF-V left out of them
wtr_count       RTL patch    the WTR count read from the shared field while the
                             hold-off runs
holdoff         bench        case E provisioned with a hold-off of 0
tick            bench        no xc_frame pulse
==============  ===========  ===================================================

At commit 5d02e86, make reject-test passed (36,744 cycles, 1.7 s) and make
reject-faults detected all 24 faults. The selector mutants of the release
1.8 review were applied to scratch copies of rtl/ and run with the reject
test of that commit. Each failed, as listed below.

==================================  ===============================================
Mutant                              First failure of make reject-test
==================================  ===============================================
AIS-V out of the failing set        UNEQ-V turned AIS-V: no post at the visit, the
                                    member left untaken (32'h08000000), REJECT_COUNT
                                    rising by 1, and the same at AIS-V turned LOP-V
second read's parity ignored        post at the visit with bad parity at port 0's
                                    second read, READ_STATE 32'h01000013, no
                                    REJECT_COUNT rise
WTR count read during the hold-off  no return at the visit with both members good,
                                    READ_STATE 32'h00000a07 (WTR, count 5)
==================================  ===============================================

At the same commit make line-clock-test (loss_cycles 681 and 680) and make
status-parity-test (seeds 1 to 3, landing pair switched 2,529, 2,336 and
2,113 cycles after the write) passed. Their benches and tb/ are unchanged,
and make bench was not run. The collision test's new checks are described in
Collision Test, sections 3 and 5.1.

Some points stay unchecked. The hold-off of 5 never expires in the run,
because no tick comes while it runs, so the test shows that a running
hold-off holds the switch through the rewrite but not that a hold-off of
two ticks (at least 100 ms) outlasts one multiframe. The rewrite is a deposit into the SRAM
model, not the V2 write of a running partition. The return after the WTR
time is shown with WTR_TICKS 2 and TICK_FRAMES 1, not with the defaults. The
writes between the reads are whole words, so a read of a mixture is not
shown. No case was run on the final netlists.

6.12 Release 1.8 Mutants
------------------------

The sign-off check of the top on the release 1.8 RTL at commit 931d872
(signoff run signoff/vtsel_top.toml --only lock,design,bench,coverage,mutants)
passed, with 27 of 30 mutants caught over all modules (90.0%, bar 85%) and 17
of 20 in control logic (85.0%, bar 70%). Fifteen mutants were set aside by
the check's own rule and redrawn. The six survivors are listed below with
their outcome.

============================================  ==================================================
Survivor                                      Outcome
============================================  ==================================================
11 (all): DROP_COUNT saturation removed       not reached by the bench, caught by make
(event_log 'drop_count != 16'hffff' stuck     reject-test as in section 6.3. Fault
at 1)                                         drop_saturation of make reject-faults is this
                                              mutant. It failed with DROP_COUNT 0000 after two
                                              dropped events from fffe and 0001 after a third,
                                              and the test passed on rtl/
21 (all): u_line1.u_toggle_fall_sync,         equivalent in functional mode, proved by
'~scan_mode' stuck at 1 in the clear          sync_falling_clear. The reason of section 6.9
                                              stands
26 (all): u_prov_bank1.observe stuck at 1     equivalent in functional mode, proved by
                                              provision_observe_stuck. make activity-check
                                              still limits the bank's enable (section 6.6)
93 (control): u_line2 multiframe start        equivalent, proved by multiframe_start_unreset
register never reset                          (section 6.7)
100 (control): u_line0 load_waiting_next      visible only in the time of a WRITE_PORT
with '!lost' inverted                         response, as argued in section 6. No test
109 (control): u_selector.eval_valid stuck    equivalent in functional mode with line clocks
at 1                                          of the specification, proved by eval_valid_stuck
============================================  ==================================================

The selector's eval_valid is the valid of the pair state's write-back and
drives nothing else. Once the sweep runs, a visit reaches stage 3 in every
cycle until the next reset, so the mutant differs from the design only during
the initialization sweep, whose own writes take the state banks then, and in
the six cycles between the sweep's end and pair 0's first evaluation. In those
cycles eval_pair holds 0, and the selector evaluates the reset state while
the status capture still replaces the reads of ports 0 and 1 by the failed
word. The mutant therefore writes a state with both kept grades failed into
pair 0's entry. That write takes bank 0 in the cycle of pair 0's read, so the
read is dropped, and the bank's read register keeps its reset value 0, which
is also the word the sweep wrote. Pair 0's first visit then yields a state
with at least one kept grade failed, which differs from 0 and is written back
in both designs, and from then on the two agree. The proof asserts that the
unmutated valid stays set once it is set, that the state banks follow the
sweep alone while it runs, that the added write-backs after it go to pair 0,
and that pair 0's first visit reads 0 and writes back a state other than 0.
The macros are cut, so the unmutated design's read of 0 rests on the sweep's
writes, which no write-back precedes. The proof runs at level top_visit,
which also cuts the partitions, the configuration block and the cross-connect
port, so requests, provisioning accesses and WTR ticks are free in every
cycle.

This needs ports 0 and 1 to show their override until pair 0's first visit.
A partition holds its override until its status fill of 515 rx_clk edges
ends, about 770 sys_clk cycles after reset at 116.64 MHz and 900 at 136.08
MHz with the line clocks at 77.76 MHz, while the first visit comes about 340
cycles after reset. The proof takes this as a premise. A line clock more than
twice as fast as the specification's would end the fill first. Where pair
0's members are then both good, the unmutated design writes back no state,
and by reading of the RTL the mutant's state stays in the entry and grades a
member of pair 0 failed if it is left untaken before it is taken again. No
test at such a clock was run.

The post_now patch of section 6.7 no longer applied to the release 1.8
selector. Rebased, the proof failed at step 685, about 342 sys_clk cycles
after reset, where pair 0 reaches stage 3. The trace was not examined. In
that cycle pair 0's provisioning word has been read, and both that word,
which the cut macros leave free, and the override of ports 0 and 1 can let
the mutant post. The post_now proof now takes the same override premise and
a second one: bank 0 of the provisioning SRAM returns the default word
16'h0001 until pair 0's first evaluation, because the sweep writes that word
at every address. The proof asserts that no configuration write reaches a
provisioning bank between the sweep's end and that evaluation.

The provisioning bank proof mutates the wrapper, so both banks carry the
mutant. It asserts that every access of the unmutated gate is kept, that an
added access out of reset is a read, and that an added access in reset
writes 16'h0001 to address 0, as the first access after reset does. An
added read changes only the macro's output, which the bank's read register
takes only in the cycle after a read of the unmutated design. The
observation register samples the gate only in scan mode. The synchronizer
proof asserts that the mutated clear equals the unmutated one, which holds
because scan_mode is 0 in functional mode. The sign-off check still counts
survivors 21, 26, 93 and 109, because its own proof leaves every input free.

Survivor 100 keeps the reason of section 6, which covers the case with lost
at 0. The case with lost set, where the mutant can keep a load waiting
through a loss, was not examined, and no test for it was written.

The proofs and their planted faults are listed below. Each fault patch is
applied over the proof's own patch, and make mutant-proofs-fault passes only
where the model checker disproves each.

========================  ==========  ===============================================  ==========
Proof or fault            Level       Premises, or bad input                           Result
========================  ==========  ===============================================  ==========
post_now                  vtsel_top   override of ports 0 and 1 and provisioning       proved
                                      word of bank 0 until the first evaluation
eval_valid_stuck          top_visit   override of ports 0 and 1 until the first        proved
                                      evaluation
provision_observe_stuck   vtsel_top   none                                             proved
sync_falling_clear        vtsel_line  none                                             proved
provision_exchange_reset  vtsel_top   read registers leave reset with the exchange     disproved
                                      bit set (section 6.7)
writeback_over_init       top_visit   the state banks take a changed write-back        disproved
                                      ahead of the initialization sweep, harmless
                                      while the valid follows stage 3, so the
                                      mutant's write-backs replace the sweep's
                                      writes of bank 0
provision_observe_zero    vtsel_top   the bank's gate stuck at 0, so the banks are     disproved
                                      never written or read
sync_falling_unreset      vtsel_line  the synchronizer's clear tied to 1, so reset     disproved
                                      leaves its stages as they were
========================  ==========  ===============================================  ==========

make mutant-proofs at commit 39cb436 passed. It proved post_now in 213 s,
multiframe_start_unreset and sync_falling_clear in under a second,
provision_observe_stuck in 3 s and eval_valid_stuck in 303 s, against the
limit of 600 s that the proofs then had. The times vary from run to run, so
release 1.8 raises the limit to 1,500 s. post_now took 24 s in an
earlier run of the same patch, and at the top's level, before the cut of
level top_visit, eval_valid_stuck proved in 345 s in one run and timed out
at 600 s in the next (commit 0952cb2). make mutant-proofs-fault at commit
39cb436 disproved provision_exchange_reset at step 5, multiframe_start_set at
step 4, writeback_over_init at step 7, provision_observe_zero at step 5 and
sync_falling_unreset at step 0. The figures of survivor 11 are from make
reject-test and from make reject-faults with drop_saturation as its only
fault, both on the RTL of commit 931d872.

6.13 Release 1.9 Justifications, Label Acceptance and WTR
---------------------------------------------------------

Release 1.9 places V5 in the superframe of a VT justification by the old and
the new pointer and judges BIP-2 across it, declares UNEQ-V only from an
accepted label 000, and applies rule 9 to revertive pairs only
(specification, sections 5.2 to 5.4 and 5.10). The models follow (section
2), and the three runs listed below test the changes.

=============  ===============================================  ===============================================
Run            Stimulus                                         Checks
=============  ===============================================  ===============================================
justification  port 0: VTs 0 to 271 in four groups of 68,       no RDI-V and no SF-V in the reads of ports 0
               justified at multiframes 4, 6, 8 and 10,         and 1 during the window, alternately of each
               alternately in their first direction and back,   port, and the 120 of each port after it, and
               label 010, RDI-V 0                               no SD-V during the window
                                                                SD-V after the window exactly at the VTs with
                                                                18 errors
               increments from offsets 0 to 26, 52, 78, 84,
               85, 89, 90, 95, 96, 102 and 103, decrements      the model's count of judged errors equal to
               from 0 to 27, 53, 79, 85, 86, 90, 91, 96, 97     the planted count at every VT, and its SD-V
               and 103                                          in agreement

               SD 1E-5 and SF 1E-3 in test windows, bursts      V5s at the old offset, V5s in V3 and stuff
               making multiframes 3 to 12 one window, and       bytes each met at least once
               0, 8, 17 (T - 1) or 18 (T) errors a group from
               multiframe 4

               port 0: VTs 272 to 279 justified once at         no RDI-V, SF-V or SD-V in the reads of VTs 272
               multiframe 8 (increments from 0, 9, 17 and 25,   to 279 just after the byte where a stale record
               decrements from 0, 8, 18 and 25), their V1 and   would take V5, and exactly 8 V2 bytes withheld
               V2 withheld at multiframe 9 and the byte at the
               old pointer sent with RDI-V set, 17 or 18
               errors alternately

               port 1: the protection members with port 0's     no post of a changed selection before port 0's
               plan, a multiframe and four rows behind port     window ends
               0, so that no pair switches before the window
               ends
uneq_fill      compact streams, labels 010 and 101 on           no UNEQ-V in any read without AIS-V or LOP-V
               alternate VTs of port 0 and 011 and 010 on
               port 1, SD and SF disabled                       at least 10 reads after each acquisition with
                                                                the label field still 000, that is between
               reads of both ports after the chip reset, and    the pointer's acquisition and the label's
               of port 0 after the restart that ends a stop     acceptance
               of 40 periods, until the labels are accepted
                                                                UNEQ-V at all 20 VTs seven multiframes after
               then label 000 on VTs 100 to 109 of port 0 and   the change to 000
               120 to 129 of port 1
wtr_revert     compact streams, label 010 on port 0 and 011     pair 80 on protection with SF after the first
               on port 1, TICK_FRAMES 1, WTR_TICKS 3 and        WRITE_PROV, and in WTR with no hold-off before
               xc_frame every 3,000 cycles                      its revertive bit is cleared

               pairs 80 and 82, revertive with a hold-off of    six ticks later pair 80 active 1, NR and no
               0: expected label 011 switches both to           count, with no post since the clear
               protection by PLM of the working member, the
               expected label 000 then starts WTR, and while    pair 82 active 0, NR and no count, with
               it runs pair 80 is made non-revertive            exactly one post, to port 0
=============  ===============================================  ===============================================

The bench cannot read a count, so the groups of 17 and 18 errors show that
no error is lost or added across a justification.

make bench-release-1-8 builds the bench on release 1.8's rtl/ (commit 920c762)
and passes only where each of the three runs ends in BENCH FAIL. Release 1.8
takes V5 by the new pointer from the V2 of a justification, so it misplaces V5
where the old offset is 0 to 25, and it leaves the first BIP-2 after a
justification unjudged. It also shows UNEQ-V from the fill until a label is
accepted, and ends the WTR count of a non-revertive pair by rule 9. The
results on both releases are listed below.

=============  ============================================  ============================================
Run            Release 1.8 RTL                               Release 1.9 RTL
=============  ============================================  ============================================
justification  BENCH FAIL, 5,684 errors: RDI-V read where    BENCH PASS: 1,049 reads of port 0 and 1,046
               none was sent, SD-V missing at VTs with 18    of port 1 in the window, no post before its
               errors, on both ports, and the model's        end and 72 after it, 840 V5s at the old
               mismatches on posts and responses             offset, 16 in V3 and 548 stuff bytes a port
uneq_fill      BENCH FAIL, 7,084 errors: UNEQ-V in all 337   BENCH PASS: 168 reads after the chip reset
               reads between acquisition and acceptance,     and 169 after the stop between acquisition
               UNEQ-V at the 20 VTs with label 000           and acceptance
wtr_revert     BENCH FAIL, 3 errors: pair 80 back on         BENCH PASS: pair 80 state 00000003 with no
               working (state 00000000) with one post, and   post, pair 82 state 00000000 with one post
               the model's mismatch on that post
=============  ============================================  ============================================

Lines of the three runs on release 1.8 are listed below.

.. code-block:: text

   BENCH FAIL justification: RDI-V read at VT 117 of port 0 (word 0204), none was sent (cycle 191453, time 1641329465)
   BENCH FAIL justification: SD-V 0 read at VT 269 of port 0 (word 0080) with 18 planted errors, window ended (cycle 404109, time 3464429353)
   BENCH FAIL uneq_fill: UNEQ-V read at VT 282 of port 1 (word 0004), no label 000 was sent (cycle 11687, time 100195787)
   BENCH FAIL wtr_revert: pair 80 after WTR with revertive 0: state 00000000, expected active 1 request 0 and no count (cycle 49508, time 424433692)
   BENCH FAIL wtr_revert: pair 80 posted 1 times after its revertive bit was cleared, last select 0 (cycle 49508, time 424433692)

With the release 1.9 models, workload, line_restart, sncp and review also
fail on release 1.8's RTL (3,528, 4,074, 8 and 849 errors), each first on
responses that follow from its UNEQ-V after a fill, and reset_traffic,
reset_cross, config and windows pass.

On release 1.9's RTL the three runs pass in Verilator in make bench
(section 5), with seeds 21 to 23, and with their own seeds at 7.349 ns. In the four-state
simulator on rtl/ at 8.573 ns (make bench-poppy), justification, uneq_fill,
wtr_revert and review pass, in 414,957, 102,085, 50,351 and 84,029 cycles.

Some points stay unchecked. Positions 28 to 51 and 54 to 77 cannot carry V5
in the frames of the justification run, so neither an increment from 77 nor
a decrement from 78 is run, and no locator multiframe holds none or two of a
VT's V5s. Errors are planted only in test windows at SD 1E-5, where SF-V is
only seen to stay clear. A VT is justified at every second superframe at
most, and only on ports 0 and 1. Ports 2 and 3 are stopped in all three
runs (section 1), so ring 1 carries no traffic. wtr_revert runs with
WTR_TICKS 3 and TICK_FRAMES 1, not with the defaults. In run R018 the three
runs passed on both final netlists in the sign-off's gatesim and at 7.349 ns
in make bench-136.

6.14 Release 1.9 Mutants
------------------------

The sign-off's mutants check in run R018 caught 27 of 30 over all modules
(90.0%) and 18 of 20 in control logic (90.0%) at the partition, and 27 of 30
(90.0%) and 16 of 20 (80.0%) at the top. The partition's bench takes the
runs justification and uneq_fill beside workload and windows. A first draw
at the top left the mutant that takes V4 for V3 in port 1's partition
('phase_read == 2'd2' with bit 0 of the constant inverted), since the
justification run then justified port 0 alone. Port 1 now carries the same
plan, and a copy of rtl/ with only port 1's partition mutated fails the run
with SD-V missing at 25 of its VTs. The survivors of R018 that no earlier
section gives are listed below with their outcome.

============================================  ==================================================
Survivor                                      Outcome
============================================  ==================================================
line 25 and top 105 (control): 'phase ==      power only: the overhead context is also read at
2'd1' stuck at 1 in the overhead read         V1, V3 and V4 bytes, and nothing uses the word.
enable's V byte term (u_rx_pipeline, and      Caught by make sram-activity, whose fault
u_line3 at the top)                           overhead_read_v_bytes is this mutant: 17,124
                                              enabled cycles without a needed read in u_line0's
                                              overhead SRAM
line 20 (all): pointer_state_write[0] stuck   equivalent at the ports, argued: the V2 that
at 1 in the NORM test of the compute stage's  leaves NORM for LOP reads as staying in NORM, so
NORM change                                   the BER counts and SD-V and SF-V are cleared one
                                              V2 later, at the next V2 in LOP, which the mutant
                                              reads as a NORM change. While the state is LOP no
                                              V5 is judged and the status word masks SD-V and
                                              SF-V, and a return to NORM takes three normal
                                              pointers, so the contexts agree again before it.
                                              No test catches it and no proof was run, since
                                              the contexts live in the SRAMs
============================================  ==================================================

The other survivors keep the test or reason of an earlier section: at the
top the DROP_COUNT saturation (make reject-test), the falling-edge stages'
clear, u_prov_bank1.observe, the u_line2 multiframe start register and the
write-back valid (make mutant-proofs, sections 6.9 and 6.12), and u_line0
load_waiting_next (section 6); in the partition u_sys_reset_sync.stage1
without reset (make capture-test-faults, section 6.6), the pointer write
enable without reset (make sram-activity, section 6.4) and the V2 term of the
status write inverted (make activity-check, section 6.5).

7 Grade of 136.08 MHz
=====================

The second speed grade runs sys_clk at 7.349 ns (136.08 MHz) with the line
clocks unchanged, so sys_clk runs 1.75 times as fast as rx_clk instead of 1.5
times. make bench-136 runs the eleven plusargs entries of design.json with
+period_ns=7.349 added last, as the sign-off bench adds its period. Each entry
runs on rtl/ in Verilator, as make bench does, and on the final netlists of
both levels (the top with the partition's netlist) in the four-state
simulator, with the kit's cell and SRAM models, no delays, and every register
and SRAM word unknown at the start. A run passes on a zero exit, sys_clk 7.349
ns in its first line, BENCH PASS as its last BENCH line and no BENCH FAIL. The
target runs all twenty-two and fails if any fails, but for a run listed as a
miss (BENCH_136_MISSES, empty), which must fail with its named message and
fails the target if it passes. make signoff runs it after
the other tests, and make ci runs the eleven on rtl/ alone (make
bench-136-rtl), since ci lays out no top.

7.1 First Runs
--------------

make bench-136 at commit a8dfb83, on the release 1.3 layouts, gave the
results below. Seconds are wall time, the netlist runs at four threads, and
the first netlist run includes its build.

===============  =====  =========  =======  ======  =========  =======  ======
Run              Seed   RTL        RTL      RTL     Netlist    Netlist  Netlist
                        cycles     seconds  result  cycles     seconds  result
===============  =====  =========  =======  ======  =========  =======  ======
workload         1      488,108    21.5     FAIL    488,834    51.4     FAIL
reset_traffic    2      23,751     1.0      PASS    22,693     3.8      PASS
line_restart     3      88,642     3.9      PASS    88,769     14.9     PASS
reset_cross      4      45,984     2.3      PASS    45,949     6.7      PASS
config           5      44,698     1.9      PASS    45,371     5.9      PASS
sncp             6      96,764     4.3      PASS    96,765     15.3     PASS
review           7      94,166     4.5      PASS    93,438     17.2     PASS
windows          8      235,149    10.1     PASS    235,485    35.7     PASS
===============  =====  =========  =======  ======  =========  =======  ======

The target took 3 minutes 21 seconds with the Verilator build of rtl/ already
made. make bench-136-rtl from an empty build/tb took 1 minute 41 seconds,
build included, which is what it adds to make ci.

Fourteen of the sixteen runs passed. The workload run failed on both, each
with the one error "too few release or busy probes were judged", and no check
of the design failed in it. The bench requires seven judged release probes
and four judged busy probes (section 4, release of the override and
WRITE_PORT at init done).

On rtl/ in Verilator two of the eight release probes were skipped. After the
third and the fourth chip reset the four ports released their override
within one cycle of each other (cycles 6,785 and 6,786, then 8,040 and
8,041), so for every port the other member of its pairs released in the
cycle between the two reads of the probe's visit, which the probe avoids. Six
were judged. On the netlists the four-state simulator judged all eight
release probes, but the WRITE_PORT of the busy probe on port 3 was taken in
the cycle of the release instead of one or two cycles before it, so three
busy probes were judged. The same simulator gave the same result on rtl/. At
8.573 ns the workload passed on rtl/ in Verilator (423,816 cycles) but
judged one busy probe on the netlists in the four-state simulator. The
workload run was therefore kept as a listed miss of the grade, and power at
both grades was compared on the workload of seed 2. In the release run R013
(commit 67abf2c, the release 1.4 layouts) the target gave the same cycles
and results on both levels.

7.2 Causes
----------

Both shortfalls lie in the probes of the bench, not in the design. At commit
badb485 the workload at 7.349 ns on rtl/ printed the lines below, with busy
probes of ports 1 and 3 like that of port 0, and no other error.

.. code-block:: text

   BENCH release probe skipped: the other member's override changes at every choice
   BENCH release probe skipped: the other member's override changes at every choice
   BENCH busy probe of port 0: taken -2 cycles from the release, answered after 12 cycles, idle 6
   BENCH busy probe of port 2: taken -1 cycles from the release, answered after 11 cycles, idle 6
   BENCH release probes 6, busy probes 4

The release probe reads a status word in the visit whose reads fall in the
cycle before the release, and it skips a port whose other member releases
between that visit's two reads, because the visit is then rejected whatever
the probed port returns. After a chip reset with every line running, the
four ports release within about one rx_clk period of each other, since their
clocks differ by at most 40 ppm and keep their phases from one reset to the
next. Whether both members of each ring release in one cycle, and whether the
visit's reads straddle that cycle, follows from the phase of rst_n against
the line clocks, and the probe skipped the round instead of taking another
reset. The ratio of the clocks only changes which rounds are lost.

The busy probe sent its three words from five cycles before the release and
counted on the last word being taken two cycles before it. While the top
waits for a request word, cfg_in_ready is 1 in every second cycle, so each
word can wait one cycle more, and a trace of the configuration port showed
the header of port 2 waiting one cycle ("take 3208" at cycle 14,453, the
last word at 14,456, one cycle before the release). The two simulators also
differ where the bench changes an input in a process woken at a rising edge
of sys_clk. In these runs Verilator let the design take the new value at
that edge, and the four-state simulator at the next, as the standard's order
of events gives. Verilator's takes therefore fell at -2 or -1 and the
four-state simulator's at -1 or 0, and a take at 0 is not judged. The random
stimulus differs between the simulators as well (rx_clk periods of 12.858949
to 12.859180 ns in Verilator against 12.858794 to 12.859090 ns in the
four-state simulator at seed 1), so their chip resets fall at other phases.

7.3 Mended Probes
-----------------

The bench of commit feeac43 changes the two probes and keeps their counts.
After a chip reset, the release probe repeats the reset at a new random phase
until some port has a visit that reads just before its release without the
other member releasing between the reads, at most eight times, and a restart
whose release cannot be timed to the cycle is repeated in the same way. The
busy probe sends the header and port words early and holds the last word back
until the cycle two before the release, driving it a quarter period after the
rising edge, so that both simulators take it in that cycle or the next. The
faults below show that both probes still fail a design that lets a port's
status words through one cycle before its reset is through (release_early)
or that misses the configuration load at the end of a restart
(init_load_missed).

make bench-136 at commit 62c5526 and make bench-136 BENCH_136_PERIOD=8.573 at
commit a33dcc0, both with the release 1.4 final netlists of both levels
(BENCH_136_NETLISTS), passed all sixteen runs, with the cycles below. The
bench is the same at both commits. In all four workload runs eight release
probes and four busy probes were judged, the busy WRITE_PORTs were taken one
or two cycles before the release and answered after 10 to 12 cycles against
6 for an idle port, and one chip reset was repeated on rtl/ at each period
and none on the netlists. The eight netlist runs took 236 seconds at 7.349 ns
and 238 seconds at 8.573 ns, at three threads with builds included, while
other work kept the machine's load average near 20.

===============  =====  =========  =========  =========  =========  ======
Run              Seed   7.349 ns   7.349 ns   8.573 ns   8.573 ns   Result
                        RTL        netlist    RTL        netlist
===============  =====  =========  =========  =========  =========  ======
workload         1      488,053    488,834    425,461    424,120    PASS
reset_traffic    2      23,751     22,693     23,751     22,693     PASS
line_restart     3      88,642     88,769     82,845     80,033     PASS
reset_cross      4      45,984     45,949     45,915     45,823     PASS
config           5      44,698     45,371     44,698     45,371     PASS
sncp             6      96,764     96,765     88,548     87,877     PASS
review           7      94,166     93,438     84,014     84,030     PASS
windows          8      235,149    235,485    203,216    202,386    PASS
===============  =====  =========  =========  =========  =========  ======

The workload also ran in the four-state simulator on rtl/ at both periods
(488,834 and 424,120 cycles) and in Verilator on rtl/ at ten periods from 7.0
to 9.0 ns and with seeds 2 to 6 at 7.349 and 8.573 ns, with the bench of
commit feeac43. All passed with eight release and four busy probes judged,
and no run repeated more than three chip resets.

The sign-off checks at 8.573 ns passed with the mended bench, as listed
below. Each ran once with -j 4, with the release 1.4 layouts in the build
folder for gatesim, at commits a33dcc0 to a18e26b, whose benches differ in a
comment only. The survivors of the mutants check are those of section 6,
but for one of the top's, scan_mode held at 0 at the select of
u_sys_clock_mux, which changes nothing in func, where scan_mode is 0.

==========  ===================  ==========================================
Level       Check                Result
==========  ===================  ==========================================
vtsel_line  design, bench        pass, 14 of 14 and 6 of 6 items
vtsel_line  gatesim              pass, workload and windows on both
                                 netlists from three random starts and ones
vtsel_line  mutants              29 of 30 (bar 85%), control 16 of 20
                                 (bar 70%)
vtsel_top   design, bench        pass, 16 of 16 bench items, the runs 41 s
                                 in all
vtsel_top   gatesim              pass, all eight runs on both netlists from
                                 three random starts and ones
vtsel_top   mutants              27 of 30, control 16 of 20
==========  ===================  ==========================================

The workload run is no longer a listed miss. make bench-136 requires every
run to pass, and bench-136-faults runs the target on the faults
listed below and passes only where each fails it with the fault's message.
The two new faults are patches under tests/faults, applied to a copy of
rtl/ and run in the workload at both periods. The fault listed_other, a
second error in the listed run, went with the list. make bench-136-faults at
commit a33dcc0, with the release 1.4 netlists, detected every fault.

=====================  ============================================  ===========================================
Fault                  Bad input                                     Result
=====================  ============================================  ===========================================
latency_window         review on rtl/ with a status write window     BENCH FAIL review, 2 errors
                       of 0 to 80 ns (+latency_min_ns,
                       +latency_max_ns)
period                 reset_traffic on rtl/ with +period_ns=8.573   sys_clk 8.573 ns, expected 7.349 ns
                       ahead of the grade's period
select_stuck           line_restart on the netlists with D of the    BENCH FAIL line_restart, ended by the
                       top's xc_select register tied to 0            watchdog at 400,000 cycles
release_early          workload at 7.349 ns on rtl/ whose status     READ_STATUS of the release probe answered
                       override clears one cycle early               0002 where the failed word 0422 is due
release_early_8573     the same at 8.573 ns                          the same
init_load_missed       workload at 7.349 ns on rtl/ that sends no    WRITE_PORT taken one or two cycles before
                       configuration load at the rise of init done   the release answered after 6 cycles, as
                                                                     for an idle port
init_load_missed_8573  the same at 8.573 ns                          the same
=====================  ============================================  ===========================================

The line-clock test runs at both periods with the loss bound of 1,500 cycles
and the read-to-pin latency of 6 cycles (never over 7), and both hold at
7.349 ns (Line-Clock Test, section 8).

