=======================================
Avesta-VTSEL VT1.5 Path Selector
=======================================

1 Design
========

Avesta-VTSEL is the VT1.5 path-protection (UPSR/SNCP) selector of a quad OC-12
two-ring add-drop multiplexer in IHP SG13G2. Each of the four line ports
carries 12 STS-1s of 28 VT1.5s, which gives 336 VTs a port and 1,344 in all.
The VTs form 672 fixed working/protection pairs. Pair p (0 to 671) belongs to
ring r = p mod 2 and VT index v = p div 2. Its working member is VT v of port
2r and its protection member is VT v of port 2r+1, unless the pair's exchange
bit swaps the two roles.

Four identical line partitions (vtsel_line) monitor the VTs of one port each
and keep a 16-bit status word for every VT. The top level (vtsel_top) sweeps
the pairs at one pair per sys_clk cycle, applies SNCP request priority to both
status words, the pair's state and its provisioning, and posts every change of
selected line to the cross-connect port. Configuration packets provision
pairs, carry operator commands and drain a switch event log. The ports,
registers and packets are given in the interface document.

Timing is signed off at slow_1p08V_125C with 5% OCV, and hold also at
fast_1p32V_m40C. The SRAM views exist at fast_1p32V_m55C, so the fast corner
pairs that view with the cells' m40C view.

2 Levels and Memories
=====================

The design is hardened in two levels, listed in the table below. The
partition is laid out once and placed four times.

============  ============  ===========  ===========  ==============================================
Level         Instances     Early est.   First        SRAMs
                            cells        synthesis
============  ============  ===========  ===========  ==============================================
vtsel_line    u_line0..3    13,000       1,146        2 x 2P 512x32 (pointer and overhead context),
                                                      1 x 2P 512x16 (status)
vtsel_top     1             14,000       7,317        4 x 1P 256x32 (pair state),
                                                      2 x 1P 512x16 (provisioning)
============  ============  ===========  ===========  ==============================================

The SRAMs are the kit's RM_IHPSG13_2P_512x32_c2_bm_bist,
RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist and
RM_IHPSG13_1P_512x16_c2_bm_bist. Each sits behind a wrapper that ties A_DLY
and B_DLY to 1, holds the BIST inputs inactive, writes all bits (mask all
ones) and gates MEN off while scan_mode is 1 (shift and capture) and while the
domain's released reset is asserted. The enable gated by the reset alone,
ahead of the scan term, is also brought out to a scan observation register
(section 3.6). Read data leaves the macro after the
clock edge at which the address was sampled, and it is captured by a register
beside the macro's output pins with no logic in between, because the
slow-corner clock-to-output times below leave little of the period.

The table gives the Liberty clock-to-output figures at the slow corner.

=================  ==========
SRAM               t(CQ) ns
=================  ==========
2P 512x32          6.62
2P 512x16          6.42
1P 256x32          5.19
1P 512x16          6.31
=================  ==========

The event log depth, parameter EVENT_LOG_DEPTH of vtsel_top (16 to 64), is the
sizing parameter of the top. The first synthesis of the top alone gave about
137 cells an entry (5,165 cells at 16 entries and 11,727 at 64). The depth is
64, the deepest that the requirements accept, because the log overflows on a
single port failure at any depth in the range (section 5.12) and the deepest
log drops the fewest events. The first-synthesis column above is at a depth
of 32.

2.1 Top SRAM Port Cycles
------------------------

Each port of a top SRAM is enabled only in the cycles that the table below
lists for it. MEN is also held off while scan_mode is 1 and in reset, as for
every SRAM.

=================  ==============================================  ==============  ==============
SRAM               Cycles with MEN active                          Enabled, RTL    Enabled, gated
                                                                   of release 1.0  RTL
=================  ==============================================  ==============  ==============
u_state_bank0..3   1P 256x32: initialization write (168 cycles     50.0% each      25.2 to 25.3%
                   after a top reset), the read of each visit of                   each
                   a pair of the bank (one cycle in four), the
                   write-back of a visit whose new state differs
                   from the word read
u_prov_bank0..1    1P 512x16: initialization write (336 cycles),   50.2% each      50.2% each
                   the sweep read of each visit of a pair of the
                   bank (one cycle in two), a configuration read
                   or write in a cycle that the sweep leaves free
=================  ==============================================  ==============  ==============

A write-back of a pair state equal to the word read for the visit is
dropped, which cuts the writes of each state bank from 25.1% of cycles to
0.33 to 0.44%. The comparison reads the bank's read register, which still
holds that word in the write-back cycle, because only the next read of the
same bank reloads it, four pairs later. No cycle of the provisioning banks
can be dropped. Every sweep read feeds the evaluation, every configuration
read is returned, and a configuration write can't be known to leave the word
unchanged without a read of its own.

The figures are the share of sys_clk cycles with MEN at 1 in the workload run
(+test=workload +seed=1) of the testbench, 423,817 cycles, from make
activity-compare at commit 3b860b3.

2.2 Partition SRAM Access
-------------------------

A partition enables each port of its three SRAMs only in the cycles listed in
the table below. A VT byte is a byte that the byte locator passes to the rx
pipeline (section 5.1), and V1 to V4 are its V bytes in multiframe phases 0
to 3. The fill is the 512 rx_clk cycles after each release of the rx reset
(section 5.5).

=========================  =======  ===============================================================
Port                       Clock    Enabled in
=========================  =======  ===============================================================
pointer context, read      rx_clk   V1, V2, V3 and payload bytes
pointer context, write     rx_clk   the fill, V1 and V2 bytes whose new word differs from the word
                                    read, and the payload byte that clears a justification's record
overhead context, read     rx_clk   V2 bytes, payload bytes of a VT whose stored pointer state is
                                    NORM, and V3 bytes of such a VT whose pointer context records
                                    a decrement, one cycle after the byte's pointer context read
overhead context, write    rx_clk   the fill, V2 bytes, and payload and V3 bytes that read it,
                                    where the new word differs from the word read
status, write              rx_clk   the fill, every V2 byte (section 5.4), and payload and V3
                                    bytes that read the overhead context and whose status word
                                    differs from the held word (the word formed from the two
                                    contexts read for the byte)
status, read               sys_clk  each cycle after one with status_rd at 1 (section 5.7)
=========================  =======  ===============================================================

V1 changes only the pointer context and V4 changes neither, so V1 reads no
overhead context and V4 reads nothing. A V3 byte reads the pointer context,
and the overhead context only in NORM after a decrement, where it carries a
byte of the VT SPE (section 5.3). The pointer context changes only at V1
and V2, but for the clearing of a justification's record (section 5.2). Outside NORM a payload byte changes only the BIP-2 sum, which the
first V5 after the return to NORM restarts without judging it (section 5.3),
and the status word, which then follows the pointer state and the label
alone, cannot change between two V bytes. Such a byte therefore neither
reads nor writes the overhead context and writes no status.

The pointer context is read one rx_clk cycle ahead of the overhead context,
at the address that the byte locator's counters give a cycle before its
address stage, and the overhead context's read enable is formed from the
pointer state at the pointer SRAM's output pins (NORM is 01). The pointer
interpreter runs a cycle ahead of the V5 monitor, and the pointer-derived
bits that the monitor and the status word need (the state before and after
the byte, the V5 position match and the restart) follow the byte for that
cycle. Each context is written three rx_clk cycles after its read, as in
release 1.5, and the status entry at the same cycle as in release 1.5. The
next byte of the same VT is read at least 48 cycles later, since a frame
start is followed by four overhead columns of 12 STS-1s, so the captured
contexts are the stored words. In a regular frame the distance is 348
cycles.

The status word depends on the expected label only through PLM-V. Bit 31 of
the overhead context holds the PLM-V last written to the VT's status entry
(interface document, section 5), so the held word is formed from the two
contexts without a read of the status SRAM. A change of the expected label
therefore rewrites every entry whose PLM-V changes at the VT's next byte in
NORM or V2 byte. The PLM-V of a new word is formed with the expected label of
the compute stage, one rx_clk cycle before the status stage.

An access is needed by the rules below, which the SRAM activity test (make
sram-activity) applies to every SRAM port of both levels in the testbench's
workload run (test workload, seed 1).

- A pointer context read is needed at V1, V2, V3 and payload bytes, and an
  overhead context read at V2 bytes, at payload bytes of a VT whose stored
  pointer state is NORM and at V3 bytes of such a VT whose pointer context
  records a decrement. A status read is
  needed unless the port is lost or not yet initialized, since the override
  then replaces the word (section 5.7). Every read of a top bank is needed,
  because it serves a pair's visit or a configuration response.
- A write is needed where it changes the stored word, and every write of the
  fill and of the top's initialization sweep is needed, because the array's
  content before it is not known. A change of the BIP-2 sum alone in a VT
  outside NORM is not needed.

The test also fails on a partition SRAM written while its rx domain is in
reset, on a fill that does not write every entry exactly once, on a port
without clock cycles or enabled cycles, and on a needed read without MEN.

The table below gives, for each partition port, the share of the port's
clock cycles in which MEN is 1 and in which the access is needed, for release
1.0 (commit 1b5334b) and release 1.5 (commit 2fb83e6), with the needed shares
of release 1.5's rules. Each figure spans the four partitions. Release 1.6's
figures are given in section 2.3 from the SRAM activity test on its RTL.

=========================  =================  =================  ============
Port                       Enabled, release   Enabled, release   Needed (%)
                           1.0 (%)            1.5 (%)
=========================  =================  =================  ============
pointer context, write     89.6 to 89.9       10.9 to 11.0       10.9 to 11.0
pointer context, read      87.8 to 88.3       86.6 to 87.2       86.6 to 87.2
overhead context, write    89.6 to 89.9       37.5 to 40.3       37.5 to 40.3
overhead context, read     87.8 to 88.3       82.0 to 82.6       82.0 to 82.6
status, write              89.6 to 89.9       2.2 to 2.5         2.2 to 2.5
status, read               99.5               99.5               97.7 to 98.3
=========================  =================  =================  ============

Release 1.5 read the overhead context at every payload byte, 82.0 to 82.6%
of rx_clk cycles against 52.6 to 54.6% needed, since the pointer state was
known only a cycle after both reads. Release 1.6 reads it a cycle after the
pointer context, so the overhead read port is enabled exactly where the read
is needed, and the SRAM activity test holds it to that. The status read port
is enabled in 99.5% of sys_clk cycles, and 1.2 to 1.8 points of these fall
while the port is lost or not yet initialized. status_data follows the SRAM
output in every cycle, so these reads are kept.

The top's six banks are not changed by this design. The same run gives the
figures below for their single ports.

=====================  ===========  ===========  ============
Bank                   Enabled (%)  Writes (%)   Needed (%)
=====================  ===========  ===========  ============
u_state_bank0 to 3     50.0         25.1         25.2 to 25.3
u_prov_bank0 and 1     50.2         0.5          50.2
=====================  ===========  ===========  ============

Nearly every write-back of a pair state stores the word that the bank already
holds. The sign-off power of the partition on the workload run, at
typ_1p20V_25C in func, is 10.043 mW in release 1.6 (R015) against 10.748 mW
in release 1.5 (R014) and 17.095 mW in release 1.0.

2.3 Partition SRAM Access of Release 1.6
----------------------------------------

The table below gives the shares of section 2.2 for release 1.6, whose RTL
is that of commit 094644d, from make sram-activity on the workload run
(427,942 sys_clk cycles). Each figure spans the four partitions, and the
needed shares follow the rules of section 2.2.

=========================  =================  ==============
Port                       Enabled (%)        Needed (%)
=========================  =================  ==============
pointer context, write     11.07 to 11.19     11.07 to 11.19
pointer context, read      86.76 to 87.33     86.76 to 87.33
overhead context, write    37.50 to 40.46     37.42 to 40.34
overhead context, read     52.95 to 54.87     52.95 to 54.87
status, write              6.73 to 6.90       2.15 to 2.53
status, read               99.51              97.71 to 98.31
=========================  =================  ==============

The overhead context read port is enabled exactly where the read is needed.
0.08 to 0.16% of cycles write an overhead context word that the test does
not count as needed, which release 1.6's RTL of commit 681742e did not do.
The status write port also writes every entry at its VT's V2 byte (section
5.4), which mostly stores the word already held, so its enabled share lies
above the needed one.

3 Clocks, Resets and Modes
==========================

3.1 Clocks
----------

The clocks are listed in the table below. These names are used in every SDC
and in the sign-off limits.

===========  ============  ====================================  =====================================
Clock        Period ns     Source                                Reaches
===========  ============  ====================================  =====================================
sys_clk      8.573         top pin sys_clk, one scan mux         top logic and SRAMs, each partition's
                                                                 sys_clk pin
rx_clk0..3   12.859        top pins rx_clk0..3, one scan mux     pin rx_clk of partition 0..3
                           each in the west channel
scan_clk     20.0          top pin scan_clk                      every register through the scan
                                                                 muxes, shift and capture only
scan_clk_rx  20.0          scan_clk at a partition's rx_clk pin  the partition's rx_clk tree, in the
                           in capture                            partition's capture SDC only
===========  ============  ====================================  =====================================

sys_clk is 116.64 MHz (six times the 19.44 MHz SONET reference). The line
clocks are 77.76 MHz plus or minus 20 ppm, asynchronous to sys_clk and to each other,
and each stops without warning on loss of signal. Setup uncertainty is 3% of
the period (0.258 ns, 0.386 ns and 0.6 ns) and hold uncertainty is 0.05 ns.

3.2 Modes
---------

The design has a functional mode at each of two speed grades and two scan
modes, set by scan_mode and scan_en as listed below.

=======  =========  =======  ==============================================================
Mode     scan_mode  scan_en  Operation
=======  =========  =======  ==============================================================
func     0          0        functional clocks, resets from the synchronizers, SRAMs enabled
func136  0          0        as func, with sys_clk at 7.349 ns (section 8)
shift    1          1        scan_clk on every register, every reset follows rst_n, which is
                             held high, every flop loads its scan input
capture  1          0        scan_clk on every register (named scan_clk_rx at a partition's
                             rx_clk pin), every reset follows rst_n, every flop loads its
                             functional input
=======  =========  =======  ==============================================================

With scan_mode at 1 each of the top's five clock muxes (sys_clk and rx_clk0
to rx_clk3, each a mux2 that selects scan_clk on scan_mode) passes scan_clk,
so scan_clk drives every register and both ports of every SRAM. A
partition's SDC for shift defines scan_clk on its rx_clk and sys_clk pins.
Its SDC for capture defines scan_clk on the sys_clk pin and scan_clk_rx,
with the same period and edges, on the rx_clk pin. scan_clk runs at up to
50 MHz in both scan modes.

Scan chains hold at most 400 flip-flops, never cross from one clock tree to
another and never end on the first stage of a synchronizer. A partition has 8
chains and the top 8 of its own, so the top has 40 scan inputs and 40 scan
outputs.

Capture is meant for stuck-at faults. A pattern is loaded in shift, one
scan_clk pulse is applied with scan_en at 0, and the result is unloaded in
shift. At-speed (transition) capture is not offered. In capture a clock gate
(sections 3.4 and 3.5) passes the pulse only where its functional enable,
computed from the loaded state, is 1. No ATPG rule check or fault coverage
count has been run, because no ATPG tool is installed. Every asynchronous
reset of both levels follows rst_n in scan mode, so a capture pattern can
assert and release the resets (section 3.3).

In capture the paths between sys_clk and rx_clk inside a partition are paths
of one clock, and they must meet setup and hold with no exception. The top
must deliver scan_clk to each partition's rx_clk pin between 0.600 ns before
and 0.100 ns after its sys_clk pin, at the slow and fast corners with the 5%
derates. The window is the source latency of scan_clk_rx, and the
integration notes (section 8.4) give the delivered figures.

No SRAM is read or written in shift or capture, because MEN is held off
while scan_mode is 1 (section 2). The enable gates ahead of that term are
sampled by observation registers (section 3.6). An SRAM's read data hold the
last functional read before scan entry. Test patterns must treat them as
unknown unless a read before scan entry has set known data. The capture test
runs with known and with unknown read data (Scan Capture Test, section 1.2).

3.3 Resets
----------

The chip reset rst_n is asynchronous and active low. Every domain has its own
reset synchronizer that asserts asynchronously and releases after two edges
of its own clock. The domains and their resets are listed below.

==================  ========================  ==============================================
Domain              Reset source              Effect of a reset of this domain alone
==================  ========================  ==============================================
top sys             rst_n                     pipelines, pending request, event log and
                                              configuration cleared; initialization sweep
                                              of the six top SRAMs, then a post-all sweep
partition sys       rst_n                     loss flag set (port lost), toggles held at 0,
                                              configuration shadow to its default
partition rx        rst_n or line loss        pipeline and handshake ends cleared, line
                                              input ignored, then the LOP-V fill
partition rx        rst_n only                activity toggle
(activity)
==================  ========================  ==============================================

With scan_mode at 0, rst_n must be held low for at least 68.6 ns, which
covers five rx_clk periods and the two-stage synchronizers of every domain.
That is 8 sys_clk cycles at 116.64 MHz and 10 at 136.08 MHz (section 8),
since the rx_clk periods do not shrink with sys_clk. No port accepts a
transfer while the logic behind it is in reset: cfg_in_ready and xc_valid
are 0, and a partition ignores its line input while its rx domain is in
reset.

A reset of a partition's rx domain alone happens only through line loss
(section 5.2). The top's sys domain and the partitions' sys domains share
rst_n, so they are always reset together.

Each synchronizer's two stages are cleared by its reset source in every
mode. With scan_mode at 0 the domain's reset is the second stage. With
scan_mode at 1 it is the reset source itself, and the
line-loss term drops out of the partition's rx reset source, so every
asynchronous reset of both levels follows rst_n in shift and capture. The
synchronizers are listed below.

=================================  =======  ============================  =========================
Synchronizer                       Clock    Clear and reset source        Domain reset, scan_mode
                                                                          at 0 and at 1
=================================  =======  ============================  =========================
top u_sys_reset_sync               sys_clk  rst_n                         second stage, rst_n
partition u_sys_reset_sync         sys_clk  rst_n                         second stage, rst_n
partition u_rx_reset_sync          rx_clk   rst_n AND (NOT lost OR        second stage, rst_n
                                            scan_mode)
partition u_rx_chip_reset_sync     rx_clk   rst_n                         second stage, rst_n
=================================  =======  ============================  =========================

Each SRAM port's enable gate takes the reset of the port's domain (section
3.6), so in scan mode the reset input of every enable gate follows rst_n as
well. Release 1.5 adds no port for this and moves none, and with scan_mode
at 0 its reset and enable logic is that of release 1.4.

The tester holds rst_n high through shift. In capture a pattern may assert
rst_n after the load and release it after the capture pulse, each change in
the input window of the integration notes (section 8.2). The 68.6 ns minimum
does not apply there, and the low time follows from the window (integration
notes, section 8.1). The release is timed against scan_clk at every reset
pin as recovery and removal, and the assertion, which is asynchronous, is
not timed. The faults that capture still cannot reach are listed in the
integration notes (section 8.5).

Every functional clock is stopped across each change of scan_mode, since
the clock muxes are not glitch-free. rst_n is low when scan_mode returns to
0. Both inputs of every synchronizer's reset select are then 0, so no
domain leaves reset while scan_mode changes, whatever gates synthesis chose
for the select. After scan_mode returns to 0 rst_n stays low for the
minimum time above, with the functional clocks stopped or running, since
every synchronizer's clear follows rst_n directly. rst_n low at scan entry
is recommended, not required (integration notes, section 8.1).

In capture the activity toggle, its rising-edge synchronizer and the loss
monitor are ordinary logic on scan_clk and stay in the chains. The
falling-edge synchronizer (section 5.5) is held cleared while scan_mode is 1
and is in no chain, so the monitor reads its sample as 0 in both scan modes.
The monitor takes its next state from the loaded one as in func. It counts
the samples since the last change, and it sets or clears the loss flag where
the loaded counts call for it (section 5.5). The loss flag reaches port_lost,
the status override and the configuration shadow as in func, but not the rx
reset, which follows rst_n while scan_mode is 1.

3.4 Clock Gating
----------------

The top's register banks that are loaded in few cycles run on gated sys_clk.
Each gate is the kit's latch-based clock gate (sg13g2_slgcp_1) behind the
wrapper vtsel_clock_gate, in the module of its bank. Its enable is the bank's
load condition, and its test enable is scan_en, so every gated register
shifts in shift mode. A gated register keeps its name and its asynchronous
reset and has no load enable of its own. A bank is gated only where it holds
about 8 flip-flops or more, because the gate itself is clocked in every cycle.

Each event log entry has a gate of its own. A push writes exactly one entry,
so a gate per entry passes one edge a push, where a gate per group of entries
would clock every entry of the group. The 30 flip-flops behind each gate need
only a small subtree, since the kit's fanout limit of 8 applies to clock nets
too. The read registers of the pair-state and provisioning banks are loaded
only in the cycle after their bank was read, because no other cycle's value
is ever used.

The gated banks are listed below. The last column is the share of sys_clk
cycles with the gate's enable at 1 in the workload run of the testbench
(+test=workload +seed=1, 423,817 cycles), from make activity with the gate
list of tests/activity at commit 3b860b3. Each entry's own gate is enabled in
about one cycle of 100,000 (4 pushes into entry 0). Release 1.8 adds
pending_is_status behind the pending gate and counts a visit with a member
not taken in REJECT_COUNT, whose enable fell to 0.0019% (make activity at
commit 931d872, 427,943 cycles).

============  ============================  ============================  ==========================  =======  =========
Module        Registers                     Gate                          Enable                      Flops    Enable %
============  ============================  ============================  ==========================  =======  =========
u_event_log   entries[n], n = 0..63         g_entry[n].u_entry_gate       push into entry n           64 x 30  0.054 all
u_event_log   drop_count                    u_drop_clock_gate             event dropped, count below  16       0.061
                                                                          65,535
u_config      opcode, word_count, tag       u_header_clock_gate           request header taken        16       0.197
u_config      word1                         u_word1_clock_gate            first request word taken    16       0.142
u_config      word2                         u_word2_clock_gate            second request word taken   16       0.024
u_config      response_word1..3             u_response_clock_gate         response loaded             48       0.197
u_config      pending_is_command,           u_pending_clock_gate          request passed to the       16       0.026
              pending_is_status,                                          selector
              pending_pair,
              pending_command,
              pending_member
u_config      pcfg_data                     u_port_data_clock_gate        WRITE_PORT executed         16       0.004
u_config      tick_frames                   u_tick_clock_gate             WRITE_REG of TICK_FRAMES    16       0.0002
u_config      wtr_ticks                     u_wtr_clock_gate              WRITE_REG of WTR_TICKS      14       0.0002
u_config      reject_count                  u_reject_clock_gate           visit with a member not     16       0.007
                                                                          taken, count below 65,535
u_timer       frame_count, prescale_count   u_frame_clock_gate            frame pulse                 32       0.024
u_sweep       init_done, init_address       u_init_clock_gate             initialization sweep        10       0.49
u_selector    eval_status                   u_status_clock_gate           status request served       16       0.026
u_selector    post_pair, post_select        u_post_clock_gate             post                        11       1.07
u_pair_banks  state_read[b], b = 0..3       g_state_read[b].              bank b read in the cycle    4 x 32   24.9 each
                                            u_state_read_clock_gate       before
u_pair_banks  provision_read[b], b = 0, 1   g_provision_read[b].          bank b read in the cycle    2 x 16   49.8 each
                                            u_provision_read_clock_gate   before
============  ============================  ============================  ==========================  =======  =========

The 84 gates clock 2,338 of the top's 2,695 flip-flops. The other 357,
u_bank_enable_observe among them, stay on sys_clk. These counts come from
the release 1.5 working layout (final DEF SHA-256 8442d4fd) and are to be
confirmed by the release run. The port registers (the configuration input
and output registers and the cross-connect registers) stay there because the
port budgets count from the clock at these registers. The visit tags of the
sweep, the status capture and the selector's evaluation registers are loaded
in every cycle while the sweep runs. The two status address registers are
each loaded in half of the cycles, and the remaining banks hold fewer than 8
flip-flops.

3.5 Partition Clock Gates
-------------------------

Register banks of the partition that load in few cycles are clocked through
vtsel_clock_gate, a wrapper of the kit's sg13g2_slgcp_1. Its test enable is
scan_en, so in shift every flip-flop behind a gate is clocked. The gated
banks are listed below.

=========================================  =======  =====================================  ==========
Gate and bank                              Clock    Enable                                 Flip-flops
=========================================  =======  =====================================  ==========
u_config_shadow.u_shadow_clock_gate,       sys_clk  a pcfg write is taken                  16
configuration shadow
u_config_shadow.u_port_config_clock_gate,  rx_clk   the synchronized load toggle differs   17
rx copy and acknowledge toggle                      from the acknowledge toggle
u_rx_pipeline.u_multiframe_clock_gate,     rx_clk   multiframe start in the read stage     27
multiframe counter
u_rx_pipeline.u_settings_clock_gate,       rx_clk   the rx copy's SD, SF and test bits     13
threshold settings                                  differ from the held settings
u_rx_pipeline.u_pointer_data_clock_gate,   rx_clk   fill or pointer context write          30
pointer write data, bits 31:2
u_rx_pipeline.u_status_data_clock_gate,    rx_clk   fill or status write                   20
status write address and word
=========================================  =======  =====================================  ==========

The gates hold 123 of the partition's 430 flip-flops (release 1.5 working
layout, final DEF SHA-256 3564dd8c, to be confirmed by the release run). The
first four banks take a new value in exactly the cycles in which their
ungated form did, since a load that the gate skips would have stored the
value already held. The last two drive only SRAM inputs, which the SRAM
ignores while its MEN is 0, so they load only with a write. Bits 1:0 of the
pointer write data feed the status word at every byte and stay ungated. The
gates therefore change no output of the partition.

3.6 SRAM Enable Observation
---------------------------

Each SRAM port's enable gate is the port's enable AND its domain's reset.
MEN is that gate AND NOT scan_mode, so MEN stays 0 in shift and capture and
the gate's own faults would reach nothing. One observation register for
each clock domain that holds SRAMs therefore samples the parity of the
domain's enable gates, ahead of their scan term, as listed below.

==============================  =======  ==================================================
Register                        Clock    Enable gates, reset
==============================  =======  ==================================================
partition u_rx_enable_observe   rx_clk   pointer context write and read, overhead context
                                         write and read, status write (5), rx reset
partition u_sys_enable_observe  sys_clk  status read (1), partition sys reset
top u_bank_enable_observe       sys_clk  u_state_bank0..3 and u_prov_bank0..1 (6), top
                                         sys reset
==============================  =======  ==================================================

Each register's D input is scan_mode AND the XOR of its gates. It has no
reset, so a capture with rst_n low still samples the gates, and nothing in
the design reads it. It must be kept by synthesis and layout and stitched
into a chain of its own clock tree, because only the scan chain observes
it. With scan_mode at 0 it loads 0 at every clock edge, and it is unknown
only before the first edge after power-up. In the netlists it is named
observed within each instance (u_rx_enable_observe.observed).

4 Ports and Budgets
===================

The ports are grouped by interface in the table below. I/O delays are
referenced to the mean clock arrival at the port registers.

=========  ====================  ===========  ========  ================  =====================
Level      Interface             Clock        Edge      External budget   Internal budget
=========  ====================  ===========  ========  ================  =====================
top        line N                rx_clkN      west      input 45%         6.69 ns
top        configuration         sys_clk      north     50% each way      4.03 ns
top        cross-connect         sys_clk      east      65% each way      2.74 ns
top        clock and reset                    east
top        test                  scan_clk     south     50% (project)
partition  line                  rx_clk       west      45% at the top    6.69 ns less channel
partition  status, port, pcfg    sys_clk      east      see section 6.3
=========  ====================  ===========  ========  ================  =====================

The internal budget is the period times one minus the external share, less
the setup uncertainty. For the cross-connect it is 8.573 x 0.35 - 0.258 =
2.74 ns, so the xc output registers are placed on the east edge and drive the
pins directly. Each budget shrinks further by the 5% derate on the port
registers' clock insertion, about 0.2 ns.

5 Operation
===========

5.1 Line Format
---------------

The framer presents the STS-12 byte stream on rx_clk, one byte a cycle, with
every STS-1 SPE aligned to the transport frame (its J1 in the first SPE column
of row 0). line_frame is 1 on the first byte of the frame (row 0, column 0).
line_spe is 1 on SPE bytes. line_v1 is 1 together with line_frame on the frame
whose VT bytes are V1, which the framer derives from H4.

The byte locator counts rows (0 to 8) and columns c (0 to 1079) from
line_frame, and every line_frame restarts it at row 0, column 0. It counts the
multiframe phase f (0 to 3) from line_v1, and a V1 frame of any length starts
a multiframe and advances the multiframe counter (section 5.3.1). Column c
belongs to STS-1 n = c mod 12 at STS column s = c div 12. Columns s = 0 to 2
are transport overhead, s = 3 is the path overhead, and s = 32 and s = 61 are
fixed stuff. The 84 remaining columns, numbered k = 0 to 83 in order, carry
the VTs: column k belongs to VT (n x 28 + k mod 28) and is column k div 28 of
that VT. A VT byte is processed only where line_spe is 1. Its byte number in
the frame is b = 3 x row + k div 28, and b = 0 is the VT's V byte (V1, V2, V3
and V4 in phases 0 to 3). Payload positions q count the other 104 bytes of the
multiframe from the byte after V2: q = 26 x ((f + 3) mod 4) + b - 1.

5.2 VT Pointer Interpreter
--------------------------

The interpreter keeps one pointer context word per VT (interface document,
section 5). At V1 it saves the byte and sets the V1 flag. At V2 it forms the
pointer word w = {V1, V2} and clears the flag. A V2 without a saved V1 counts
as an invalid pointer. The fields of w are NDF = w[15:12], SS = w[11:10] and
the pointer value w[9:0], whose odd bits (w[9], w[7], ..) are the I bits and
even bits the D bits. The word is classified as follows.

==================  ================================================================
Class               Condition
==================  ================================================================
AIS                 w = 16'hFFFF
NDF                 NDF within one bit of 1001, SS = 11, value 0 to 103
normal              NDF within one bit of 0110, SS = 11, value 0 to 103
increment           normal NDF, SS = 11, three or more I bits and at most two D bits
                    inverted against the active pointer, state NORM
decrement           as increment with D and I exchanged
invalid             every other word
==================  ================================================================

Increment and decrement are tested before the value check, since their value
is not a pointer. The states are LOP (code 00, the cleared context), NORM (01)
and AIS (10). Code 11 is read as LOP. Counters count consecutive pointers and
clear on any other class.

==========  =========================================  ================================
State       Event                                      Next
==========  =========================================  ================================
NORM        normal, value = active                     NORM, a run of new values ends
NORM        increment or decrement                     NORM, active +1 or -1
                                                       (modulo 104), justification
                                                       recorded
NORM        NDF                                        NORM, active = value
NORM        normal, value = candidate, third in a row  NORM, active = value
NORM        AIS, third in a row                        AIS
any         invalid, eighth in a row                   LOP
AIS         NDF                                        NORM, active = value
AIS, LOP    normal, same value third in a row          NORM, active = value
LOP         AIS, third in a row                        AIS
LOP         NDF                                        LOP, counters cleared
==========  =========================================  ================================

Every V2 writes bits 24:23 of the pointer context with the justification that
it made, 00 where it made none (interface document, section 5). The first
payload byte past q = 26 clears the record, and the next V1 overwrites the
bits with its saved byte. The record therefore holds from the V2 of a
justification to q = 26 at the latest, and the rx pipeline places V5 by it
(section 5.3).

An NDF or a new pointer that changes the active pointer, and every entry to or
exit from NORM, clear the V5 monitor's start flag, so that the first BIP-2
after such a change is not judged. A justification leaves the flag set,
because BIP-2 is counted across it (section 5.3).

5.3 V5 Monitor
--------------

In NORM the byte at payload position q = active pointer is V5, except in the
superframe of a justification (below). From that V5 to the byte before the
next, every payload byte adds its bit parities to the BIP-2 accumulator (bit
1, the MSB, over the odd bits 1, 3, 5, 7, and bit 2 over the even bits). At
each V5 the accumulator is compared with V5 bits 1 and 2 when the start flag
is set, and the mismatched bits (0 to 2) are added to the window's error
count. The accumulator then restarts with V5's own parity and the start flag
is set. V5 bits 5 to 7 are the signal label and bit 8 is RDI-V.

A label is accepted after five consecutive equal V5 labels, and a run of equal
labels continues across changes of the pointer state. The first acceptance
sets the label-accepted bit of the overhead context (interface document,
section 5), which only the fill clears and on which UNEQ-V depends (section
5.4).

A VT's superframe runs from the byte after its V2 (q = 0) to the byte before
its next V2 (q = 103). In the superframe whose V2 makes an increment or a
decrement, old is the active pointer before the justification and new the one
after it. A payload byte at q = 0 to 25 is V5 where q = old, and one at q = 26
to 103 where q = new, except that after an increment the byte at q = 26 is
the stuff byte and is never V5. After a decrement the V3 byte carries a byte
of the VT SPE, and it is V5 where old is 26. The V5s of that superframe are
listed below.

=============  ============  =========================================================
Justification  old           V5 in the superframe
=============  ============  =========================================================
increment      0 to 25       q = old
increment      26 to 102     q = old + 1
increment      103           none, the next V5 is at q = 0 of the next superframe
decrement      1 to 25       q = old
decrement      26            the V3 byte
decrement      27 to 103     q = old - 1
decrement      0             q = 0 and q = 103
=============  ============  =========================================================

BIP-2 across a justification is judged and counted as in GR-253-CORE, SONET
Transport Systems: Common Generic Criteria. The stuff byte of an increment
adds nothing to the accumulator, and the V3 byte of a decrement adds its
parity as a payload byte does.

SD-V and SF-V are declared from the BIP-2 errors of a window whose length
follows the provisioned BER threshold, as set out in section 5.3.1.

5.3.1 BER Detectors
~~~~~~~~~~~~~~~~~~~

SD-V and SF-V follow the VT path BER criteria of GR-253-CORE, SONET Transport
Systems: Common Generic Criteria, in the detector form of ITU-T G.806, clause
6.2.3.1 (excessive error and degraded signal defects for Poisson errors). The
port's configuration selects each threshold as a power of ten: SF-V at 10^-3,
10^-4 or 10^-5, and SD-V at 10^-5 to 10^-9. Any other value of either field,
0 included, disables that defect.

Each BIP-2 bit covers 416 bits of the VT's multiframe, so at a random bit error
ratio p it mismatches with probability q = (1 - (1 - 2p)^416) / 2, and a window
of N multiframes counts Binomial(2N, q) errors. For each setting 10^-x the
window is the shortest power of two of multiframes for which a declaring count
T and a clearing count C exist that meet the G.806 criteria in one window:
declaring with a probability of at least 0.99 at 10^-x and at most 10^-6 at
10^-(x+1), and clearing with at least 0.99 at 10^-(x+1) and at most 10^-6 at
10^-x. T and C are the middle of their ranges, rounded down. At the end of a
window the defect is set when the count is T or more, cleared when it is C or
less, and left as it was between them. At the threshold and at a tenth of it
the defect therefore holds its state from window to window. At an error ratio
between the two it can still change state, at worst about once in eight
windows.

The table below is printed by model/ber_thresholds.py. A window time is the
window at 500 us a multiframe. A defect is declared or cleared at the end of
the first whole window at the new error ratio, so within two windows of the
change.

.. table generated by model/ber_thresholds.py

======  ====  =============  ========  ======  =========  ==  ==  ========  =======  =======  =======
Defect  BER   Window         Window    Mean    Mean       T   C   P(T) at   P(T) at  P(C) at  P(C) at
              (multiframes)  time      at BER  at BER/10          BER       BER/10   BER/10   BER
======  ====  =============  ========  ======  =========  ==  ==  ========  =======  =======  =======
SF      1E-3  2^6            32 ms     36.2    5.11       22  12  0.998721  8.3e-09  0.9981   1.5e-07
SF      1E-4  2^9            256 ms    40.9    4.24       22  12  0.999617  8.7e-10  0.9995   7.3e-08
SF      1E-5  2^12           2.05 s    33.9    3.41       18  8   0.998990  2.4e-08  0.9916   9.9e-08
SD      1E-5  2^12           2.05 s    33.9    3.41       18  8   0.998990  2.4e-08  0.9916   9.9e-08
SD      1E-6  2^16           32.77 s   54.5    5.45       29  17  0.999942  1.4e-12  1.0000   2.8e-09
SD      1E-7  2^19           262.14 s  43.6    4.36       23  12  0.999768  3.1e-10  0.9994   1.5e-08
SD      1E-8  2^22           0.58 h    34.9    3.49       19  9   0.998737  6.2e-09  0.9968   2.0e-07
SD      1E-9  2^26           9.32 h    55.8    5.58       30  17  0.999941  4.4e-13  1.0000   1.1e-09
======  ====  =============  ========  ======  =========  ==  ==  ========  =======  =======  =======

A locator multiframe holds one V5 of every VT in NORM, except where a
justification moves a V5 across the multiframe's start (section 5.3). It then
holds none of that VT's V5s, as after an increment from 77, or two, as after a
decrement from 78. The window timing is therefore kept once a port. A 27-bit
multiframe counter in the rx domain advances at the start of every multiframe
(the frame of phase 0), and the rx reset clears it. For a window of 2^k
multiframes, bit k of the counter is the window's epoch. Each VT keeps, for SF
and for SD, an error count, the epoch bit of its current window and a
partial-window flag (interface document, section 5). The SF count has 6 bits
and saturates at 63, and the SD count has 5 bits and saturates at 31. At every
V5 found in NORM, judged or not, the mismatched bits are added to both counts
(a V5 with the start flag clear adds none). When the VT's epoch bit differs
from bit k of the counter, the window has ended: the sum, this V5's errors
included, is compared with T and C, the count restarts at 0 and the epoch bit
takes the counter's bit. T is at most 30 and C at most 17, so a saturated
count is judged as a wider count would be. A VT therefore judges each window
after 2^k of its V5s while its pointer holds, and a multiframe with none or
two of its V5s shortens or lengthens one window by a V5.

Every entry to or exit from NORM clears both counts, SD-V and SF-V, so a path
that returns from AIS or LOP is judged afresh, and its first window, which may
be short, can only declare. A disabled defect and its count clear at the VT's
next V5 and stay 0 while the defect is disabled.

A change of the SD or SF setting, or of the test-window bit, in the rx copy of
the port's configuration starts a resynchronization of the port. It lasts
until the third multiframe start after the change, and a further change
starts it again. Every VT in NORM has at least one V5 in that time, since a
justification moves a V5 across one multiframe boundary at most. At each V5
during the resynchronization, both counts restart at 0, both epoch bits take
bit k of the counter under the new setting, both partial flags are set, and
SD-V and SF-V hold their state, except that a disabled defect clears. No
count from before the change is therefore judged against the new T and C.
The first window after the resynchronization is partial: at its end the
defect is set at T or more but never cleared, and the partial flag clears.
A change of the expected label alone does not resynchronize.

Bit 15 of the port configuration selects test windows: every window is then
2^5 multiframes (16 ms) with the T and C of its setting, so that a test can
raise and clear both defects within a few windows. It is not a service
setting, since the thresholds then sit well above the nominal BER. A test
window holds at most 64 BIP-2 errors, and random errors reach T = 29 or 30 in
one with a probability below 0.81 at any error ratio, so tests raise the
defects with planted errors.

5.4 Defect Integrator and Status Writer
---------------------------------------

The status word is computed from both context words and the port's
configuration, and written where it changes (section 2.2). Every entry is also
written once each VT multiframe, at the VT's V2 byte, where the word is
computed whether or not it changes. An entry upset in the array therefore
holds the computed word again at the VT's first V2 byte after the upset,
within one multiframe (38,880 rx_clk cycles, 500 us) plus the pipeline's
latency. The status SRAM takes the write at the eighth rising rx_clk edge
after the V2 byte is driven on the partition's pins. Every line-clock stop is
declared a loss (section 5.5), and the fill then rewrites every entry.

Bit 15 (parity) makes the number of ones in the 16-bit word and the entry's
9-bit address together odd. The address parity is formed once, in the
overhead capture stage from the byte's address (the fill address during the
fill), and travels with the byte to the status write. A word written through
an address with one flipped bit in a later register therefore reads with bad
parity at the entry where it landed, until that entry's own VT rewrites it at
its next V2 byte. An upset of the address before that stage sends the
byte's reads and writes to another VT alike and is not detected. The fill word of
an entry is LOP-V with the parity of its address. The failed word that the
top puts in place of a lost port's word is made at the top and is not
checked for parity (section 5.8).

The bound holds while the framer delivers the VT's V bytes (line_spe, line_v1
and line_frame in step, section 5.1). While it does not, no byte of the VT is
processed and no entry is written, and the refresh resumes at the first V2
byte after the framer does again. Only the status SRAM is refreshed. A
disturbed context word is mended by the pointer interpreter and the V5
monitor as any bad input is (sections 5.2 and 5.3), and the status word that
it gives is written at the next change or V2 byte. The fields are listed in
the interface document.
AIS-V and LOP-V follow the pointer state. UNEQ-V is an accepted label of 000
with the label-accepted bit set (section 5.3), so after the fill UNEQ-V stays
0 and the label field reads 000 until a label is accepted. PLM-V is an
accepted label that is neither 000, 001 nor the expected label, with an
expected label of 000 or 001 disabling it. UNEQ-V, PLM-V, SD-V, SF-V and
RDI-V are 0 while AIS-V or LOP-V is 1.

5.5 Line Loss and Restart
-------------------------

A line clock can stop for any number of periods, from one missing rising
edge upward, and return at any phase. Every stop of at least one whole
period is declared a loss, because a stop mid-write can leave a disturbed
status entry, and the framer's stream after the return need not be in step
with the partition's byte counters. From the declaration every VT of the
port reads the failed word and then the LOP-V fill word until its pointer
interpreter leaves LOP, and the top also takes the failed word for the reads
made between the clock's return and the declaration (section 5.8).

A toggle register in the rx domain (u_activity) flips at every rising rx_clk
edge. It is reset only by the chip reset, never by line loss, so that a
stopped port can be seen to restart. The partition's sys logic samples it on
both edges of sys_clk. u_toggle_sync is a two-stage synchronizer on the rising
edge, and u_toggle_fall_sync a two-stage synchronizer on the falling edge,
whose output the loss monitor reads at the next rising edge. At each rising
edge the monitor thus takes two samples in time order, the rising-edge sample
of the cycle before and the falling-edge sample half a period after it. It
counts the samples since the last change of the toggle (the run), the sample
that shows the change being the first of its run, and declares the line lost
at the fifth sample of a run.

A sample taken within the aperture of a toggle change can resolve either
way, so a change is seen at the first sample after it or, where that sample
lies within the aperture, at the next. The aperture a covers the flip-flop's
metastability window and the clock's jitter. A difference of the toggle's
delays to the two first stages, or of their clock arrivals, moves the
falling-edge samples against the rising-edge ones as a change of duty cycle
would. The toggle holds each level for one rx_clk period T, at most 12.8603
ns at -20 ppm, and a stop of one whole period holds it for at least 2T,
25.7195 ns at +20 ppm. The sys_clk period is S, and the falling-edge
samples lie between 20% and 80% of S after the rising-edge ones. That holds
with a sys_clk duty cycle of 45% to 55% at the partition's pin and the
falling-edge sample at most 1.8 ns (0.245S at 7.349 ns) off half a period
after the rising-edge one, counting the clock arrivals at the two first
stages and the toggle's delays to them.

- Uninterrupted, a level is read by at most 4 samples, since any 5
  consecutive samples span exactly 2S, whatever the duty cycle, and 2S
  exceeds T + 2a. This holds for a below 2.142 ns at 8.573 ns and 0.918 ns at
  7.349 ns.
- After one missing period, the level is read by at least 5 samples, since
  any 5 consecutive intervals span at most 2.8S, and 2T - 2a exceeds 2.8S.
  This holds for a below 0.857 ns at 8.573 ns and 2.571 ns at 7.349 ns.

The design therefore needs a below 0.857 ns. The constraints hold the
toggle's path to both first stages under 4 ns, and make grade-report checks
the offset of the falling-edge sample against 1.8 ns. In R015 the offset is
1.178 to 1.187 ns at the slow corner and 0.486 to 0.489 ns at the fast one,
almost all of it hold repair on the rising-edge stage's path, and the
smaller toggle delay is 0.353 ns and 0.145 ns. A gap between rising
rx_clk edges below 2S - 2a (16.5 ns at 8.573 ns, 14.1 ns at 7.349 ns, with a
of 0.3 ns) is never declared, and one above 2.8S + 2a (24.6 ns and 21.2 ns)
always is. A
gap in between, a period stretched by less than one period, may be declared
or not. Such a stretch leaves no rising edge out, so it writes nothing that an
uninterrupted clock would not, and the logic only meets a longer period.
Longer stops give longer runs. From the loss, the partition flags its words
as failed from the next status read (port_override), and the loss asserts the
rx domain's reset asynchronously, in functional mode only (section 3.3).
The loss is declared at most 4.8S + a + d after the last rx_clk edge before
the stop, where d is the smaller of the toggle's delays to the two first
stages (their difference counts in the falling-edge sample's offset), since
the fifth sample of the run is taken at most 2.8S + a + d after that edge and
reaches the flag within 2S. make grade-report holds d under 1 ns.

The table derives the 1,500-cycle bound for a pair with a hold-off of 0. Each
member of a pair is graded on its own (section 5.8), so the lost member is
graded failed at the first visit whose two reads of it are both captured
after the declaration, whatever the other member's reads give. Every step is
counted in sys_clk cycles, and the table holds at 116.64 MHz and at 136.08
MHz alike.

=========================================================  ==========================
Step                                                       sys_clk cycles after the
                                                           last rx_clk edge
=========================================================  ==========================
loss declared (change seen 1, run of 5 in 2,               8
synchronizer and flag 2, margin 3)
visit in flight at the declaration, its first read         R + 3 = 8, R = 5
captured at R + 2 before it and its second at R + 3
next visit's first read                                    5 + 672 = 677
both reads captured, member graded failed (R + 4)          677 + 4 = 681
last resulting post at the cross-connect pins (R + 6)      677 + 6 = 683
required                                                   1,500
=========================================================  ==========================

The margin is 817 cycles at both grades. The collision test measures 673.9
to 680.4 cycles (Collision Test, section 5). The cases below add no visit to
the table.

- A status write of the other member's entry between its two reads (section
  5.7). That member is graded from its kept grade, the grade of its last
  taken reads, as if the write had landed a cycle later. At 136.08 MHz a
  sweep lasts 4,938.27 ns, exactly the 384 rx_clk cycles between the last
  byte of a VT in one row and its first byte in the next, so writes can
  fall between the reads of two visits running, and the member is then
  graded from its kept grade twice. At 116.64 MHz a sweep lasts 448 rx_clk
  cycles, no two bytes of a VT lie 448 cycles apart, and a collision
  affects one visit at most.
- The override's release between the two reads of the lost member after
  the clock's return, at any phase of the return. The first read is the
  failed word and the second the LOP-V fill word. Both show LOP-V, so the
  reads are taken together and grade the member failed. Until the pointer
  interpreter leaves LOP, which takes frames, every write of the entry
  stores the fill word again.
- The lost port's own writes. The port writes no entry after its clock's
  last edge, and its words are replaced at the top until init done.
- A timer tick. It moves only the running hold-off and WTR counts, and the
  hold-off is 0.
- A command for the pair. It is applied at the pair's next visit, before
  the rules, so LO or FS can keep the selection on the lost member, as
  their priority above SF requires, while the pair state records the
  member's kept grade as failed.
- A configuration access. A provisioning write uses the bank that the sweep
  does not read in that cycle, and a pair state read is served at the
  pair's next visit.

A member that is not taken in a fourth visit running is graded failed
(section 5.8). Collisions alone never reach that count. Where the other
member has reached it (an entry with bad parity that is not rewritten), both
members grade failed at the visit that takes the lost member's reads, the
lost member's kept grade becomes failed in the pair state, and rule 10
keeps the active member.

While the line is lost, the monitor counts the changes of the toggle and
clears that count on every run of 5. At the fourth change the loss flag clears
and the rx reset releases on rx_clk. The rx domain then writes the LOP-V fill
word into all 512 status entries and clears both contexts (512 rx_clk cycles),
and raises init done, a level that the rx reset clears. The byte locator
passes VT bytes from the first V1 frame after the release, and the rx pipeline
processes them from init done on, so the first multiframe after the fill can
be entered part way. The sys side synchronizes init done, and the override is
(line lost or not init done). A chip reset sets the loss flag, so the override
holds from reset until each port's first init done. Every VT of the port reads
the failed word from the loss and LOP-V after init done, until its pointer
interpreter leaves LOP again, and never a word from before the stop. A stop
during a status write, during the fill or during the rx reset ends the same
way, since the loss resets the rx domain and the fill starts again after the
release.

5.6 Port Configuration Shadow
-----------------------------

The port's configuration (expected label, SD and SF thresholds) is held on the
partition's sys side. The rx side copies it when its synchronized load toggle
changes and answers with an acknowledge toggle. Exactly one load may be
outstanding. A load is sent after every pcfg write and once after each rise of
the synchronized init done. While a load is outstanding, pcfg_busy is 1 and a
further write is refused by the top (it waits). If init done rises while a load
is outstanding, the new load is remembered and sent when the acknowledge
returns. While the port is lost the sys ends of both toggles are held at 0, as
the rx ends are by the rx reset, so both ends restart equal, the outstanding
load is dropped and pcfg_busy is 0.

5.7 Status Read Port
--------------------

The partition's status SRAM is written on port A by rx_clk and read on port B
by sys_clk. The 2P SRAM has no collision handling, so a read of an entry while
it is written can return a mixture of the old and new word. Each visit
therefore reads the entry twice on consecutive cycles. A write of a VT's entry
occurs at most once every 300 rx_clk cycles, so one write can disturb only one
of the two reads. The selector takes the two reads of a member only where
both hold parity and they agree (section 5.8).

The entry is written only at a byte of its own VT, at most once a byte, and a
fixed number of rx_clk cycles after it. The multiframe refresh of section 5.4
writes at the V2 byte, where a change could already be written, so it adds no
write between two bytes of the VT. In a regular frame the bytes of one VT lie
29 STS columns apart within a row (348 rx_clk cycles, the fixed stuff column
included) and 32 STS columns apart across a row boundary (384 cycles), so two
writes of one entry stay at least 348 rx_clk cycles apart, and the argument
above holds. A frame start out of step can bring two bytes of a VT to 48
cycles (section 2.2), as before the refresh. A refresh that rewrites an
unchanged word gives a colliding read the same word, old or new, so the
reads are taken.

5.8 Selector Sweep
------------------

The top pipeline is timed from R, the sys_clk edge at which the status SRAMs
sample the address of pair p. Each stage is a register, placed as listed.

=======  ==============================================================  ===============
Edge     Action                                                          Place
=======  ==============================================================  ===============
R-2      sweep counter issues pair p                                     selector
R-1      status address registered at the partitions' east edge          partitions
R        first status read                                               partitions
R+1      second read of the entry, first word registered at the SRAM     partitions
R+2      first word at the selector, second word at the SRAM,            selector, top
         pair state and provisioning read                                SRAMs
R+3      second word at the selector, pair state and provisioning        selector
         registered beside their SRAMs
R+4      SNCP evaluation registered: new state, port and post            selector
R+5      pair state written back if it changed, post to the transit      selector
         register and the event log
R+6      xc output register drives the pins                              east edge
=======  ==============================================================  ===============

The latency from the first status read to the cross-connect pins is 6 cycles
against the limit of 7. The pair state is interleaved over four banks (bank p
mod 4, address p div 4), and the write-back distance of 3 is not a multiple of
4, so a read and a write-back never meet in one bank. The provisioning is
interleaved over two banks (bank p mod 2, address p div 2), and the bank that
the sweep does not read in a cycle is free for a configuration access. A pair
reads one ring for two cycles and consecutive pairs alternate rings, so every
status port reads in every cycle. A pair is revisited after 672 cycles, so the
sweep needs no bypass.

The two reads of a member are taken when each word holds odd parity over
itself and the address read (the pair's VT, p div 2) and the two words are
equal, or both show a defect that fails the member whatever the pair's label
(AIS-V, LOP-V, UNEQ-V, SF-V or line lost). The override replaces the words
of a failed port with the failed word, which counts as holding good parity.
A port's words are also replaced where its port_lost pin is 1 at the edge
that captures the word at the top (R+2 for the first read, R+3 for the
second). The loss is declared at most 4.8S + a + d after the last rx_clk
edge, and the clock returns no earlier than 2T after it. With d below 2T -
2.8S - a (1.4 ns at 8.573 ns and 4.8 ns at 7.349 ns, with a of 0.3 ns), a
read at R after the return therefore sees port_lost by R+1 and the top
replaces its word. No read after the clock's return is therefore taken from
the SRAM until the port's override covers it.

A taken member is graded from its first word (section 5.10). One write
disturbs at most one of the two reads, so the other read holds the entry's
word from before the write or from after it. Where the two words differ and
both show such a defect, the member is failed in either order of the write,
and the grade is that of one of the two orders. The pair state keeps, for
each of its two ports, the grade of its last taken reads (the kept grade)
and the number of visits running in which its reads were not taken. A
member that is not taken is graded from its kept grade, as if the write had
landed a cycle later, and its count rises by one. A member not taken at a
visit that finds its count at 3 is graded failed and the count stays at 3,
since collisions leave a member untaken in at most two visits running
(section 5.5) and a frame start out of step in one more, so the entry is
treated as unreadable. A taken member stores its grade as the kept grade
and clears its count.

The table gives the outcome of a member's reads in the cases that the
design meets.

==================================  ======================  ======================  ==============================
Case                                First word              Second word             Member
==================================  ======================  ======================  ==============================
no write between the reads          entry's word            entry's word            taken
write that keeps the grade          old word                new word                kept grade
good word turned AIS-V              good word               AIS-V word              kept grade (good)
AIS-V turned LOP-V                  AIS-V word              LOP-V word              taken, failed
read of a mixture                   mixture                 new word                taken only if both hold parity
                                                                                    and show a defect that fails
loss declared between the reads     word from the SRAM      failed word             taken, failed, if the first
                                                                                    word shows such a defect, else
                                                                                    kept grade
override released between the       failed word             LOP-V fill word         taken, failed
reads
entry with bad parity               bad word                bad word                kept grade, failed from the
                                                                                    fourth visit running
==================================  ======================  ======================  ==============================

Every visit evaluates the rules of section 5.10 with the two grades, and a
visit at which a member is not taken counts one in REJECT_COUNT. The pending
register loads three edges after a request's last word is taken, and the
selector's match, registered at R+3, takes the register as it stood after R+2.
A pending COMMAND or READ_STATE whose last word is taken at edge R-1 or
earlier is therefore served at the visit of R, and one taken later at the
pair's next visit. A READ_STATUS is served at the first such visit whose two
reads of its port are equal words, so it returns a word as the partition wrote
it, with its parity bit as read. A collision delays it by at most three
visits.

An upset of the active member's entry grades that member failed from the
fourth visit until the entry is rewritten, within one multiframe (section
5.4). With a hold-off of 0 the pair then switches, and in revertive mode it
returns after the WTR time. A hold-off of two ticks or more lasts at least
one tick period (100 ms), longer than the rewrite, so no switch follows. A
hold-off of one tick can end at the next tick, which may come within the
multiframe. A member in WTR whose entry is upset
likewise ends the WTR count (rule 3), which restarts after the rewrite.

5.9 Initialization and Post-All Sweep
-------------------------------------

Nothing in the six top SRAMs is valid after power-up, so after every top reset
an initialization sweep writes the default pair state into the four banks in
parallel (168 cycles) and the default provisioning into both banks (336
cycles). The sweep then starts at pair 0, and its first full sweep posts every
pair's selected port whether it changed or not, so the cross-connect agrees
with the pair state after any reset. xc_valid and cfg_in_ready stay 0 until
the initialization sweep ends.

5.10 SNCP Selection
-------------------

Each member is graded from its status word: failed (2) when any of AIS-V,
LOP-V, UNEQ-V, PLM-V, SF-V or line lost is 1, degraded (1) when only SD-V is 1,
and good (0). Where the pair's provisioned expected label is not 000, the
selector ignores the word's PLM-V bit and declares PLM itself from the word's
label by the rule of section 5.4 against the pair's own label. The working
member is W and the protection member P. The request codes in order of
priority are LO (6), FS (5), SF (4), SD (3), MS (2), WTR (1) and NR (0).

Every visit evaluates the rules below in order, with each member's grade
from its reads or its kept grade (section 5.8), and the first rule that
applies sets the active role A and the request Q.

=====  ==============================================  ==========================================
Rule   Condition                                       Action
=====  ==============================================  ==========================================
1      command LO                                      A = W, Q = LO
2      command FS-P or FS-W                            A = P or W, Q = FS
3      grades differ, better member active             Q = SF or SD (by the worse grade)
4      grades differ, worse member active,             hold-off starts or counts down, A kept
       hold-off value not 0 and not expired
5      grades differ, worse member active              A = better member, Q = SF or SD, a stored
                                                       MS command is cleared
6      grades equal, command MS-P or MS-W              A = P or W, Q = MS
7      grades equal and good, A = P, revertive,        A = W, Q = NR
       Q is FS or MS (its command was cleared)
8      grades equal and good, A = P, revertive,        Q = WTR, WTR count = WTR_TICKS
       Q is not WTR
9      grades equal and good, revertive, Q = WTR       at a count of 0, A = W and Q = NR, else the
                                                       count decrements on a tick
10     otherwise                                       A kept, Q = NR
=====  ==============================================  ==========================================

Hold-off starts when rule 4 first applies. That visit loads the pair's whole
hold-off value, and a visit under rule 8 the whole WTR_TICKS, also where the
visit carries a tick. Each count then decrements one per timer tick. Rule 4 no
longer applies once the running count is 0, so the switch of rule 5 is made at
the first visit that finds the count at 0 with the grades still differing.
Under every rule but 4 the hold-off stops (running 0). The pair state holds
one count for both timers (interface, section 4.1): the hold-off ticks left
under rule 4, the WTR ticks left under rules 8 and 9, and 0 under every other
rule. Rule 4 keeps Q, so a pair in WTR whose hold-off starts keeps Q at WTR
with no WTR ticks left, and rule 9 returns it to W at the next visit that
finds both members good, as in release 1.7. A pair in WTR whose revertive bit
is 0 at a visit comes under rule 10 where no earlier rule applies, so the
count ends there and A is kept, with no post unless the selected port changes.

A command is applied at the visit that serves it (section 5.8). LO and Clear
are always accepted, Clear also with LO stored. FS-P and FS-W are accepted
unless LO is stored. MS-P and MS-W are accepted when neither LO nor FS is
stored and the target member's grade is not worse than the other's. An
accepted command replaces the stored one. Clear removes the stored command, so
a revertive pair on P returns to W at once by rule 7 when W is good. A refused
command leaves the state as it was, and the response says so. Rules 1 to 10
are evaluated after the command has been applied.

The selected physical port is 0 for port 2r and 1 for port 2r+1: it is A when
the exchange bit is 0 and the inverse of A when it is 1. The pair state keeps
the last posted port. The visit posts the pair whenever the selected port
differs from it (including a change of the exchange bit alone), and at every
visit of the post-all sweep. Each post that changes the port is also written
to the event log with its cause (Q) and the frame-count time stamp.

5.11 Timers
-----------

xc_frame is the cross-connect's 8 kHz frame strobe, one sys_clk cycle wide. A
prescaler counts xc_frame pulses and makes a timer tick every TICK_FRAMES
frames (default 800, 100 ms). The tick comes at the pulse that brings the
pulses since the last tick to TICK_FRAMES or more, so a value written below
the count in progress gives a tick at the next pulse, and a TICK_FRAMES of 0
acts as 1. A tick is held for one full sweep starting at pair 0, so every pair
sees each tick exactly once. Ticks that come faster than one a sweep are
merged. The frame count for time stamps is a 16-bit counter of xc_frame
pulses.

5.12 Configuration and Event Log
--------------------------------

Packets are 16-bit words under valid/ready. The first word carries the opcode,
the word count and a tag, so that a packet with an unknown opcode, a wrong
word count or an out-of-range pair, VT or register is discarded whole and
answered with an error. The parser handles one packet at a time, and
cfg_in_ready is 0 from the last word of a request until its response has been
sent. A pair command, pair state read or status read waits in the pending
register until a visit of its pair serves it (section 5.8), and then
returns the state or status word after that visit. The event log is a FIFO of EVENT_LOG_DEPTH
entries. A full log drops new events and counts them.

A lost port can switch all 336 pairs of its ring whose active member it
carries within one sweep, one event every 2 cycles, while DRAIN_LOG takes at
least 5 cycles an entry. At a depth of 64 about 139 such events are then
dropped, and about 203 entries would be needed to keep them all. The log is
therefore a record of switches for the host, not a complete one: when the
drop count rises, the host reads the pair states (READ_STATE) of the ring to
learn the selection.

6 Floorplan
===========

6.1 Partition
-------------

A partition holds 389,782 um2 of SRAM (685.49 x 219.77 um twice and 402.61 x
219.77 um once). Its first synthesis gave 1,146 cells, far below the early
estimate of 13,000, because every VT's state lives in the SRAMs. With scan,
tree and repair the cells take about 36,600 um2. At 52% utilization of cells
and SRAMs together its core is about 0.82 mm2, or 1,108.80 x 737.10 um at
1.5:1, and the die is 1,118.40 x 744.66 um. The floorplan document derives
these sizes, and the outline is held since then. The BER detectors (section
5.3.1) raised synthesis to 1,348 cells, and the routed partition holds 2,731
cells of 48,071 um2, so cells and SRAMs fill 53.57% of the core, within the
2% that the utilization check allows about 52%. The pointer-context SRAM and the status SRAM lie along the north
edge with their pins facing south, the status SRAM at the east end, 20.59 um
apart. The overhead-context SRAM lies along the south edge, mirrored so that
its pins face north. The logic band between them runs west to east in the
order of the pipeline. The sys logic and the status capture registers sit at
the east end beside the status SRAM's pins. Signals route on Metal1 to Metal5,
with power straps on TopMetal1 and Metal5 stripes across the SRAMs' Metal4
supply pins.

6.2 Top
-------

The top stacks the four partitions in orientation R0 on the west side,
partition 0 to the south, so that each partition's west edge is on the die's
west edge with a channel of 20 um for the line port buffers and the rx_clk scan
mux. Channels between partitions and along the north and south edges are 25 um
and hold only buffers. East of the stack, after a 25 um channel, a strip of
480 um holds the top logic. The selector sits at mid-height near the
partitions' status pins. Its SRAMs are stacked above and below it against the
east side of the strip (a 256x32 bank is 417 um wide), which leaves a routing
corridor along the partitions. The configuration interface sits at the north
end and the xc output registers on the east edge at mid-height. The die is
20 + 1,118.40 + 25 + 480 = 1,643.40 um wide (1,643.52 um on whole sites) and
25 + 4 x 744.66 + 3 x 25 + 25 = 3,103.64 um high (3,103.38 um on whole rows).
Only power crosses the partitions on TopMetal2, whose lines wider than 5 um
keep 5 um apart where they run side by side for over 50 um.

6.3 Partition Budgets
---------------------

The partition's east pins are registered on both sides: the top's sweep
registers drive status_addr and pcfg, and the top captures status_data and
port_override in the selector. With up to about 1.9 mm of wire between the
partition's east edge and the selector, the partition keeps 60% of the sys_clk
period as the external share of its east ports each way, and the partition's
internal paths to and from these pins take the rest. The wire does not get
faster at 136.08 MHz, so the external share stays at 5.144 ns there (70.0% of
7.349 ns), which leaves 1.984 ns inside less the setup uncertainty.

7 Clock Trees and Power
=======================

Each rx_clk tree starts at the partition's west pin, with insertion of at most
2.7 ns and skew of at most 0.5 ns. The sys_clk tree has targets of at most
5.1 ns of insertion from the top's pin to every sink, partitions included, and
at most 0.8 ns of skew. scan_clk has the same targets over every sink, in
shift and in capture, all at the slow corner. The slew at every pin of a clock
path is at most 0.5 ns in every mode, at both levels. Static IR drop is shared
as 1.5% in the partition and 1.5% at the top.

7.1 sys_clk Tree as Built
-------------------------

The sys_clk tree is the tree builder's own, built once at each level. The
settings are listed in the table below.

==============================  ===================================================
Setting                         Value
==============================  ===================================================
sink clustering                 on, 8 sinks a cluster (the kit's fanout limit),
                                clusters of at most 60 um
skew bound                      0.4 ns at the top, 0.25 ns in the partition
clock gate clones               none at the top, so each scan clock mux and each
                                clock gate stays one instance (the partition's six
                                gates also came out uncloned)
clock pin buffer                sg13g2_buf_8 beside each clock pin of the top,
                                placed before the tree; the partition's clock pins
                                drive their trees directly
timing repair                   after the tree, with the constraints read again on
                                the built tree
==============================  ===================================================

At the top the four partitions' sys_clk pins are sinks of the tree like the
top's registers. Each partition's timing view gives its sys_clk pin a clock
tree path, the insertion from the pin to the partition's own sinks (0.30 to
0.78 ns late at the slow corner over the view's slew range), and the tree
builder balances the pin's arrival plus that path against the top's sinks.
The partitions' pins are therefore reached 0.35 to 0.38 ns before the top's
mean, and the partitions' own sinks land within 0.06 ns of it. Each pin
drives five cells inside the partition, four buffers of its tree and the
clock gate of its configuration shadow. The table below gives the latency
from the sys_clk pin, measured by make integration-figures (run F2 of the
integration notes) on the layouts of release 1.1 (commit 6a04872, release
run R009).

==========================  =====  =================  =================
Group                       Sinks  Slow min/mean/max  Fast min/mean/max
                                   ns                 ns
==========================  =====  =================  =================
u_line0 sys_clk pin         5      1.414/1.416/1.417  0.552/0.554/0.555
u_line1 sys_clk pin         5      1.427/1.428/1.430  0.557/0.559/0.560
u_line2 sys_clk pin         5      1.443/1.445/1.447  0.563/0.565/0.566
u_line3 sys_clk pin         5      1.426/1.428/1.429  0.558/0.560/0.561
u_line0 sinks               64     1.545/1.747/1.763  0.603/0.687/0.697
u_line1 sinks               64     1.558/1.761/1.776  0.609/0.692/0.702
u_line2 sinks               64     1.574/1.777/1.792  0.615/0.698/0.708
u_line3 sinks               64     1.556/1.759/1.774  0.609/0.693/0.703
status capture registers    102    1.712/1.756/1.805  0.674/0.689/0.721
cross-connect registers     13     1.764/1.808/1.816  0.695/0.714/0.718
top sinks                   2,700  1.488/1.798/1.886  0.589/0.707/0.735
every sink                  2,956  1.488/1.795/1.886  0.589/0.705/0.735
==========================  =====  =================  =================

The insertion is 1.886 ns and the skew 0.398 ns at the slow corner, against
5.1 and 0.8 ns. The status capture registers are clocked, by mean, between
0.02 ns before and 0.01 ns after the partitions' sinks that launch the status
words, so the status path gains or loses little to the skew. The
cross-connect registers, on the east edge, are clocked within 0.02 ns of the
top's mean.
A hand-built trunk was not needed, since the tree meets its targets.

7.2 Clock Gates in the Trees
----------------------------

The 84 gates of the top (section 3.4) sit on the sys_clk tree, and the six
gates of each partition (section 3.5) on its sys_clk and rx_clk trees. Each
gate is placed by the flow and then, before the tree is built, moved to the
centre of the registers that it clocks and legalized with them, so that its
own subtree is short and the enable net carries the distance. The tree
builder takes each gate's clock pin as a sink of the tree above it and builds
a subtree of its own below the gate's output. It balances the gated branches
against the free ones coarsely, and the gates' clock pins are reached 0.35 to
0.83 ns before the last register. The settings of section 7.1 hold for both
kinds of branch, and no gate is cloned.

Each gate's enable is timed by the setup and hold checks of the gate's latch
against its clock pin, at every corner in every mode. The scan enable reaches
each gate's test enable through the scan enable tree, and holds every gate
open in shift. The table below gives the sys_clk latency from the top's pin
to the gated and the ungated registers, both levels flat, from make
own-checks (check-clock-tree) on the release 1.1 layouts.

====================  =====  =================  =================
Group                 Sinks  Slow min/mean/max  Fast min/mean/max
                             ns                 ns
====================  =====  =================  =================
gated registers       2,402  1.709/1.802/1.886  0.675/0.708/0.735
ungated registers     554    1.488/1.765/1.829  0.589/0.694/0.722
every register        2,956  1.488 to 1.886     0.589 to 0.735
====================  =====  =================  =================

Over every sink, gated and ungated, the sys_clk insertion is 1.886 ns and the
skew 0.398 ns at the slow corner, against 5.1 and 0.8 ns. Each partition's
rx_clk tree reaches its 370 sinks, 107 of them behind its five rx_clk gates,
with 0.740 ns of insertion and 0.273 ns of skew, against 2.7 and 0.5 ns. Gating took the top's tree from 511 to 1,228 clock
buffers (the tree builder's reports of the release 1.0 and 1.1 layouts). Of
the top's clock buffers in the release 1.1 layout, 1,051 lie behind a gate
and switch only in the cycles that load their banks, and 181 are always
clocked, against 519 in release 1.0 (a count over the final databases).

7.3 Power
---------

Power is computed by the sign-off command at typ_1p20V_25C in the func mode,
from the switching activity of the testbench's workload run (test workload,
seed 1), which clocks sys_clk at 8.573 ns and every rx_clk at 12.859 ns for
3.633 ms. The activity comes from a simulation without cell delays, so glitch
power is left out. The top counts each partition with the total of the
partition's own sign-off run.

The tables of this section are generated by checks/power_table.py, which
reads a level's sign-off output folder and fails on a missing file, a line it
cannot parse or sums that differ from the sign-off figures. The groups are
defined in the table below.

===============================  ==============================================================
Group                            Contents
===============================  ==============================================================
sequential (flip-flops)          standard cells that the timer lists as registers
clock tree                       standard cells with a clock on an output, which are the tree's
                                 buffers and inverters and the scan clock muxes
clock gates                      sg13g2_lgcp and sg13g2_slgcp cells, listed only where present
combinational                    every other standard cell, tie and delay cells included
physical cells (antenna, fill)   antenna diodes, fill and decoupling cells, listed when their
                                 figure is not zero
SRAM, partition                  one row for each instance
block                            flip-flops under one instance of the level's top module
register bank                    flip-flops of one register, named without bit indices and
                                 synthesis suffix (such as $_DFFE_PP0P_), with the indices of
                                 generate blocks shown as [*]
===============================  ==============================================================

Each share is a share of the level's total. The block tables list every
block that holds flip-flops, and the register bank tables the eight largest
banks.

7.3.1 Release 1.0
~~~~~~~~~~~~~~~~~

The tables below were written by ``make power-tables SIGNOFF_DIR=<release
build>/signoff`` from the sign-off output of the release run R008 (commit
1b5334b).

The power of the partition is given by group in the table below.

==============================  =========  =======  ======
Group                           Instances       mW   Share
==============================  =========  =======  ======
sequential (flip-flops)               426    1.670    9.8%
clock tree                            136    0.580    3.4%
combinational                       2,168    0.169    1.0%
physical cells (antenna, fill)     26,382  < 0.001  < 0.1%
SRAM u_overhead_ram.u_macro             1    5.381   31.5%
SRAM u_pointer_ram.u_macro              1    5.394   31.6%
SRAM u_status_ram.u_macro               1    3.900   22.8%
total                                       17.095  100.0%
==============================  =========  =======  ======

The three SRAMs draw 14.675 mW, 86% of the partition. The partition's
flip-flops are listed by block below.

====================  ==========  =====  ======
Block                 Flip-flops     mW   Share
====================  ==========  =====  ======
u_rx_pipeline                270  0.980    5.7%
u_byte_locator                68  0.276    1.6%
u_config_shadow               37  0.155    0.9%
u_status_port                 28  0.135    0.8%
u_loss_monitor                 7  0.046    0.3%
u_activity                     2  0.013    0.1%
u_ack_sync                     2  0.012    0.1%
u_toggle_sync                  2  0.012    0.1%
u_sys_reset_sync               2  0.011    0.1%
u_init_done_sync               2  0.010    0.1%
u_rx_reset_sync                2  0.007  < 0.1%
u_rx_chip_reset_sync           2  0.007  < 0.1%
u_load_sync                    2  0.007  < 0.1%
====================  ==========  =====  ======

The largest register banks of the partition are listed below.

=================================  ==========  =====  =====
Register bank                      Flip-flops     mW  Share
=================================  ==========  =====  =====
u_rx_pipeline.pointer_context              32  0.115   0.7%
u_rx_pipeline.pointer_write_data           32  0.112   0.7%
u_rx_pipeline.overhead_context             32  0.109   0.6%
u_rx_pipeline.overhead_write_data          32  0.107   0.6%
u_rx_pipeline.multiframe_count             27  0.087   0.5%
u_config_shadow.shadow                     16  0.080   0.5%
u_status_port.status_data                  16  0.077   0.5%
u_config_shadow.port_config                16  0.052   0.3%
=================================  ==========  =====  =====

The power of the top is given by group in the table below. The four
partitions draw 68.378 mW of the 95.462 mW, and the top's own cells and
SRAMs 27.083 mW.

==============================  =========  =======  ======
Group                           Instances       mW   Share
==============================  =========  =======  ======
sequential (flip-flops)             2,688   12.874   13.5%
clock tree                            529    5.500    5.8%
combinational                      11,715    0.697    0.7%
physical cells (antenna, fill)     83,228  < 0.001  < 0.1%
SRAM u_prov_bank0.u_macro               1    1.165    1.2%
SRAM u_prov_bank1.u_macro               1    1.165    1.2%
SRAM u_state_bank0.u_macro              1    1.420    1.5%
SRAM u_state_bank1.u_macro              1    1.420    1.5%
SRAM u_state_bank2.u_macro              1    1.421    1.5%
SRAM u_state_bank3.u_macro              1    1.421    1.5%
partition u_line0                       1   17.095   17.9%
partition u_line1                       1   17.095   17.9%
partition u_line2                       1   17.095   17.9%
partition u_line3                       1   17.095   17.9%
own cells and SRAMs                         27.083   28.4%
total                                       95.462  100.0%
==============================  =========  =======  ======

The top's flip-flops are listed by block below. The switch event log holds
1,955 of the top's 2,688 flip-flops and draws 9.191 mW, 71% of their power.

================  ==========  =====  ======
Block             Flip-flops     mW   Share
================  ==========  =====  ======
u_event_log            1,955  9.191    9.6%
u_config                 235  1.159    1.2%
u_pair_banks             164  0.821    0.9%
u_sweep                  107  0.584    0.6%
u_status_capture         102  0.502    0.5%
u_selector                77  0.393    0.4%
u_timer                   33  0.156    0.2%
u_xc_port                 13  0.059    0.1%
u_sys_reset_sync           2  0.010  < 0.1%
================  ==========  =====  ======

The largest register banks of the top are listed below. The event log's
entries draw about as much for each flip-flop (4.7 uW) as the top's
flip-flops on average (4.8 uW), since no register of release 1.0 has a clock
gate.

==============================  ==========  =====  =====
Register bank                   Flip-flops     mW  Share
==============================  ==========  =====  =====
u_event_log.entries                  1,920  9.027   9.5%
u_pair_banks.state_read                128  0.639   0.7%
u_status_capture.captured_data          64  0.305   0.3%
u_selector.eval_state                   32  0.164   0.2%
u_pair_banks.provision_read             32  0.162   0.2%
u_status_capture.word_even              16  0.085   0.1%
u_config.response_word3                 16  0.082   0.1%
u_config.pcfg_data                      16  0.082   0.1%
==============================  ==========  =====  =====

7.3.2 Release 1.1
~~~~~~~~~~~~~~~~~

Release 1.1 adds clock gating and SRAM enable gating. The tables below were
written by ``make power-tables`` and ``make power-compare`` (labels R008 and
R009) from the sign-off output of the release 1.0 run R008 and of the working
build whose layouts equal those of the release run R009 byte for byte, with
the same workload run.

The power of the partition is given by group in the table below.

==============================  =========  =======  ======
Group                           Instances       mW   Share
==============================  =========  =======  ======
sequential (flip-flops)               431    1.255   11.8%
clock tree                            106    0.481    4.5%
clock gates                             6    0.008    0.1%
combinational                       2,299    0.156    1.5%
physical cells (antenna, fill)     26,286  < 0.001  < 0.1%
SRAM u_overhead_ram.u_macro             1    3.587   33.7%
SRAM u_pointer_ram.u_macro              1    2.809   26.4%
SRAM u_status_ram.u_macro               1    2.358   22.1%
total                                       10.655  100.0%
==============================  =========  =======  ======

The partition is compared with release 1.0 below. The register banks are the
largest of release 1.0.

===============================================  =======  =======  =========
Group                                            R008 mW  R009 mW  Change mW
===============================================  =======  =======  =========
sequential (flip-flops)                            1.670    1.255     -0.414
clock tree                                         0.580    0.481     -0.099
clock gates                                        0.000    0.008     +0.008
combinational                                      0.169    0.156     -0.013
physical cells (antenna, fill)                   < 0.001  < 0.001     +0.000
SRAM u_overhead_ram.u_macro                        5.381    3.587     -1.794
SRAM u_pointer_ram.u_macro                         5.394    2.809     -2.585
SRAM u_status_ram.u_macro                          3.900    2.358     -1.542
total                                             17.095   10.655     -6.439
register bank u_rx_pipeline.pointer_context        0.115    0.115     +0.000
register bank u_rx_pipeline.pointer_write_data     0.112    0.000     -0.112
register bank u_rx_pipeline.overhead_context       0.109    0.107     -0.001
register bank u_rx_pipeline.overhead_write_data    0.107    0.107     -0.000
register bank u_rx_pipeline.multiframe_count       0.087  < 0.001     -0.087
register bank u_config_shadow.shadow               0.080  < 0.001     -0.080
register bank u_status_port.status_data            0.077    0.077     -0.000
register bank u_config_shadow.port_config          0.052  < 0.001     -0.052
register bank u_rx_pipeline.data_capture           0.042    0.045     +0.003
register bank u_rx_pipeline.addr_read              0.040    0.043     +0.003
register bank u_status_port.ram_read_addr          0.041    0.043     +0.002
register bank u_rx_pipeline.addr_capture           0.040    0.042     +0.002
===============================================  =======  =======  =========

The power of the top is given by group in the table below. Each partition
counts with its own sign-off figure.

==============================  =========  =======  ======
Group                           Instances       mW   Share
==============================  =========  =======  ======
sequential (flip-flops)             2,704    2.856    5.3%
clock tree                          1,242    2.062    3.8%
clock gates                            84    0.168    0.3%
combinational                       7,108    0.591    1.1%
physical cells (antenna, fill)     83,172  < 0.001  < 0.1%
SRAM u_prov_bank0.u_macro               1    1.165    2.2%
SRAM u_prov_bank1.u_macro               1    1.165    2.2%
SRAM u_state_bank0.u_macro              1    0.800    1.5%
SRAM u_state_bank1.u_macro              1    0.798    1.5%
SRAM u_state_bank2.u_macro              1    0.801    1.5%
SRAM u_state_bank3.u_macro              1    0.798    1.5%
partition u_line0                       1   10.655   19.8%
partition u_line1                       1   10.655   19.8%
partition u_line2                       1   10.655   19.8%
partition u_line3                       1   10.655   19.8%
own cells and SRAMs                         11.203   20.8%
total                                       53.824  100.0%
==============================  =========  =======  ======

The top is compared with release 1.0 below.

============================================  =======  =======  =========
Group                                         R008 mW  R009 mW  Change mW
============================================  =======  =======  =========
sequential (flip-flops)                        12.874    2.856    -10.018
clock tree                                      5.500    2.062     -3.438
clock gates                                     0.000    0.168     +0.168
combinational                                   0.697    0.591     -0.106
physical cells (antenna, fill)                < 0.001  < 0.001     +0.000
SRAM u_prov_bank0.u_macro                       1.165    1.165     +0.000
SRAM u_prov_bank1.u_macro                       1.165    1.165     +0.000
SRAM u_state_bank0.u_macro                      1.420    0.800     -0.620
SRAM u_state_bank1.u_macro                      1.420    0.798     -0.622
SRAM u_state_bank2.u_macro                      1.421    0.801     -0.621
SRAM u_state_bank3.u_macro                      1.421    0.798     -0.624
partition u_line0                              17.095   10.655     -6.439
partition u_line1                              17.095   10.655     -6.439
partition u_line2                              17.095   10.655     -6.439
partition u_line3                              17.095   10.655     -6.439
own cells and SRAMs                            27.083   11.203    -15.880
total                                          95.462   53.824    -41.638
register bank u_event_log.entries               9.027    0.704     -8.322
register bank u_pair_banks.state_read           0.639    0.165     -0.475
register bank u_status_capture.captured_data    0.305    0.310     +0.005
register bank u_selector.eval_state             0.164    0.165     +0.002
register bank u_pair_banks.provision_read       0.162    0.083     -0.079
register bank u_status_capture.word_even        0.085    0.083     -0.002
register bank u_config.response_word3           0.082  < 0.001     -0.082
register bank u_config.pcfg_data                0.082    0.002     -0.080
register bank u_status_capture.word_odd         0.082    0.081     -0.000
register bank u_config.cfg_out_data             0.081    0.081     +0.001
============================================  =======  =======  =========

The top's sequential and clock power, clock gates included, fell from
18.374 to 5.087 mW, against a target of at most 9.0 mW, and the top's power
from 95.462 to 53.824 mW, against at most 87.0 mW. The partition's power fell
from 17.095 to 10.655 mW. Of the top's fall of 41.6 mW, 25.8 mW come from the
four partitions, 10.0 mW from the top's flip-flops, most of them the event
log's entries, 3.3 mW from the top's clock tree less its gates and 2.5 mW
from the state banks' dropped write-backs.

7.3.3 Power at Both Grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power and static IR drop at both grades are computed by the sign-off
command on the release layouts, with one grade configuration at each level
(signoff/vtsel_line.grade.toml and signoff/vtsel_top.grade.toml) run by make
grade-power. Each run checks power and IR drop alone, in func136 with a
design file whose sys_clk is 7.349 ns, or in func with the level's own
design file. The design files of the grade are written by
designs/grade136.py, which also checks that nothing else differs, because
the testbench clocks sys_clk at the period of the design file's first clock.
The top counts each partition with the partition's power at the same grade.
The IR drop limit is 1.5% a level at the grade's power.

Both grades run the workload of seed 1, on which the release's power goals
are judged. In release 1.4 that run failed the testbench's own count of
timing probes at 7.349 ns, so the grades were compared on seed 2 (R013).
Release 1.5 mends the probes, and the workload of seed 1 passes at both
periods (section 8.5). The table below gives the figures at typ_1p20V_25C
from make grade-power in run R014 (commit 2fb83e6), beside the goals, which
the release's own sign-off judges at 116.64 MHz, and the IR drop limit,
which holds at both grades. At 116.64 MHz make grade-power gives the same
power as the release's own sign-off in R014.

==========================================  ==================  ==============  ==============
Figure                                      Goal or limit       116.64 MHz      136.08 MHz
==========================================  ==================  ==============  ==============
partition power                             at most 10.80 mW    10.748 mW       11.207 mW
partition sequential, clock                                     1.275, 0.493    1.317, 0.510
partition SRAMs                                                 8.817 mW        9.215 mW
top power, partitions included              at most 87.0 mW     53.976 mW       57.614 mW
top sequential, clock                       sum at most 9.0 mW  2.866, 2.040    3.342, 2.368
partition static IR drop                    at most 1.5%        0.02175%        0.02517%
top static IR drop                          at most 1.5%        0.02700%        0.03150%
==========================================  ==================  ==============  ==============

The faster grade adds 4.3% at the partition and 6.7% at the top, less than
the 16.7% of the clock rate, because the SRAMs draw most of the power and the
rx_clk domains do not speed up. The power goals stay at 116.64 MHz on the
seed 1 workload, and the partition's 11.207 mW at 136.08 MHz is not judged
against its goal of 10.80 mW.

8 Speed Grade of 136.08 MHz
===========================

The block is offered in two speed grades, each signed off on the same layout
of each level. The grade is chosen by the chip's sys_clk source alone, and
nothing in the block, its configuration or its pins changes with it. The
grades are listed in the table below. rx_clk0 to rx_clk3 keep 12.859 ns and
scan_clk 20 ns in both.

==========  ==============  =========  =================  ==============  ========
Grade       sys_clk         Period ns  Setup uncertainty  Hold            Mode
==========  ==============  =========  =================  ==============  ========
116.64 MHz  6 x 19.44 MHz   8.573      0.258 ns (3%)      0.050 ns        func
136.08 MHz  7 x 19.44 MHz   7.349      0.221 ns (3%)      0.050 ns        func136
==========  ==============  =========  =================  ==============  ========

Both functional modes carry the 5% derates, are timed at the slow corner for
setup and at both corners for hold, and hold the scan controls at 0. The
layout's own repairs read the func136 constraints, whose setup binds, and
the repair on the routed database runs in func, func136, shift and capture.

8.1 SRAM Reads
--------------

Every SRAM read on sys_clk completes in one cycle, from the SRAM's clock pin
to a capture register beside its output pins (section 2). The grade is set
by these reads, and the next faster multiple of 19.44 MHz (155.52 MHz,
6.430 ns) is out of reach, since no read of a 512-word SRAM fits in it. The
table gives the Liberty clock-to-output at the slow corner with the least
load and slew, that figure with the 5% late derate, and what is left of
7.349 ns less the setup uncertainty.

====================================  ==========  ==========  ==========
SRAM and port                         t(CQ) ns    Derated ns  Left ns
====================================  ==========  ==========  ==========
1P 512x16, provisioning               6.250       6.563       0.566
2P 512x16, status read port           6.358       6.676       0.452
1P 256x32, pair state                 5.126       5.382       1.746
====================================  ==========  ==========  ==========

What is left pays for the wire, for the setup time of the capture register
and for the clock difference between the SRAM and that register. The capture
registers are scan flops (sg13g2_sdfrbpq_1 and _2), whose setup time on D is
0.32 ns at the slow corner, because D passes the scan multiplexer. On the
routed layouts the SRAMs' output loads and clock slews are larger than the
table's, and the provisioning read's clock-to-output comes to 6.601 ns with
the derate, 38 ps over the table (design review, K5). The two
2P 512x32 SRAMs of the partition are written and read on rx_clk, whose
period does not change.

8.2 Endpoints at 7.349 ns before the Change
-------------------------------------------

Release 1.3's layouts (run R012) were timed with the grade's constraints
before any change, by the flat check and by the sign-off timing of each
level (signoff run --only timing, commit 26360e5). No endpoint misses at
either corner. The sign-off setup slack at the slow corner is +0.235 ns in
the partition and +0.090 ns at the top, and the only failing item of the top
is the minimum period that the partition's timing view gives its sys_clk pin
(7.487 ns). The view takes the largest figure of the clocks on a pin, and
that was scan_clk's, whose 0.600 ns of setup uncertainty the view's
constraints put on the sys_clk pin as well.

The flat check's endpoints within 1 ns of a miss are grouped by class in the
table below (make grade-report, commit 07e5db8, slow corner). A path is put
in the first class that fits its startpoint and endpoint. Ports come before
the SRAM reads, so the line inputs count as ports.

=========================================  =========  ======  ============  =====================================
Class                                      Endpoints  Misses  Worst ns      Worst path
=========================================  =========  ======  ============  =====================================
provisioning SRAM reads                    32         0       +0.082        u_prov_bank0 to provision_read[4]
pair-state SRAM reads                      39         0       +0.199        u_state_bank1 to state_read[62]
status SRAM reads                          64         0       +0.241        u_status_ram to status_data[3]
status reads across the partition edge     0          0       over +1.0
partition configuration writes             0          0       over +1.0
event log                                  0          0       over +1.0
configuration block                        2          0       +0.908        read_pointer to response_word1
cross-connect, configuration, line ports   45         0       +0.639        cfg_in_ready register to its pin
synchronizers                              0          0       over +1.0
other top paths                            2          0       +0.846        eval_pair to a state bank address
=========================================  =========  ======  ============  =====================================

At the fast corner no endpoint comes within 1 ns. The SRAM reads are the
only class within 0.25 ns, and each of them is a clock-to-output time with
no logic behind it, so placement, sizing and logic depth cannot move them.
The clock difference can, which is why the SRAMs' clock arrivals are
examined in section 8.3.

8.3 Changes for the Grade
-------------------------

The changes, each from the paths above, are listed in the table below.

==================================  ==============================================================
Change                              Reason
==================================  ==============================================================
layout on the func136 constraints   placement, the clock tree's repair and the routed repair see
                                    the binding setup, and the routed repair runs in every mode
partition views at 7.349 ns         the view's constraints give sys_clk 7.349 ns and the scan
                                    clocks the uncertainty of the functional clock on their pin,
                                    so that the sys_clk pin's minimum period is 7.108 ns and the
                                    top times at both grades from one set of views
==================================  ==============================================================

No RTL changes, so the cycle bounds of section 5 hold in sys_clk cycles at
both grades. No sink is clocked early or late on purpose. At the top the
tree builder clocked the provisioning SRAM 0.19 ns after its capture
registers in release 1.3, which cost that much of the read, but the read
still meets the grade with the tree as built, so no offset is introduced
and the clock trees keep one set of targets at both grades. The partition's
pin places are frozen, so the status read path across the partition edge
keeps its length; it has over 1 ns of slack at 7.349 ns. The partition's
east ports keep 5.144 ns outside at both grades, because the wire to the
selector does not get faster, which leaves 1.984 ns inside at 7.349 ns less
the setup uncertainty.

8.4 Synchronizers
-----------------

Each synchronizer into sys_clk is a pair of flip-flops with no logic between
the stages, so the first stage has the slack of that path to settle. The
falling-edge toggle synchronizer's stages both take the falling edge, so its
first stage also has a whole period. The settling times at the slow corner
are listed in the table below (make grade-report in R015, on release 1.6's
layouts). The four partitions give the same figures to within 1 ps.

========================================  ==========  ==========
Synchronizer                              7.349 ns    8.573 ns
========================================  ==========  ==========
top u_sys_reset_sync                      6.346       7.533
partition u_sys_reset_sync                6.414       7.601
partition u_toggle_sync (activity)        6.442       7.629
partition u_toggle_fall_sync (activity)   6.567       7.754
partition u_init_done_sync                6.342       7.529
partition u_ack_sync (configuration)      6.423       7.610
========================================  ==========  ==========

8.4.1 Synchronizer MTBF
~~~~~~~~~~~~~~~~~~~~~~~

The MTBF of one synchronizer is exp(t_r / tau) / (T_w x f_clk x f_in), where
t_r is its first stage's settling time, tau and T_w are the resolution time
constant and metastability window of that stage's flip-flop, f_clk is its
clock and f_in is the rate of events at its input. The chip's MTBF is the
inverse of the sum of the inverse MTBFs of every synchronizer at the top and
in the four partitions, and it must be at least 1,000 years at each grade.

tau and T_w were measured by transient simulation in ngspice with the kit's
MOS models at the slow corner (cornerMOSlv.lib mos_ss, 1.08 V, 125 C) on the
kit's transistor netlists of the cells, which carry no layout parasitics.
Every first stage is sg13g2_sdfrbpq_1 with SCE and SCD at 0, except that of
the falling-edge toggle synchronizer (section 5.5), which is sg13g2_dfrbpq_1
behind an sg13g2_inv_1 on its clock. Q drives the D input of a second flop
of the same cell and 2.4 fF of wire, about 5 fF in all, and the clock, data
and clear ramps take 150 ps. Each event is simulated alone: a rising and a
falling data edge, and for the scan flop also the release of the clear with
D high, which is the event of a reset synchronizer. Bisection moves the
event to within 1e-21 s of the balance point, the offset dt0 from the clock
edge at which Q ends either way. The delay from the clock edge until the
master latch's two nodes are half the supply apart then follows
t = t0 - tau ln|dt - dt0| on both sides. The fit takes one tau for both
sides, over offsets of 1e-19 to 1e-14 s from dt0 in half decades, where the
latch's small-signal gain alone sets the delay. The simulator's tolerances
were tightened to reltol 1e-8, because at 1e-6 its own error stood for an
offset of about 1e-16 s and flattened the delays below that. Each side's
window is exp((t0 + d - t_CQ) / tau), where t_CQ is the clock-to-Q with the
data 1 ns ahead of the clock and d is the largest lag of Q behind the
master seen in the fit range, and T_w is the sum of both sides. The results
are listed in the table below (make metastability, commit 3527c0d).

================  ==============  =======  ==========  =======  ======  ==========  ============
First stage       Event           tau ps   T_w s       t_CQ ps  d ps    Fit R2      Worst
                                                                                    residual ps
================  ==============  =======  ==========  =======  ======  ==========  ============
sg13g2_sdfrbpq_1  rising D        109.2    3.47e-11    316.5    125.7   0.999986    5.5
sg13g2_sdfrbpq_1  falling D       109.3    5.14e-11    320.2    113.3   1.000000    0.7
sg13g2_sdfrbpq_1  clear release   109.1    3.48e-11    317.0    126.2   0.999997    2.0
sg13g2_dfrbpq_1   rising D        115.7    2.96e-11    268.8    66.3    0.999986    6.4
sg13g2_dfrbpq_1   falling D       115.5    3.17e-11    262.1    10.2    0.999744    27.7
================  ==============  =======  ==========  =======  ======  ==========  ============

Each fit holds 22 points, 11 a side. Below 1e-19 s the delays leave the line,
which marks the simulator's floor, and above 1e-14 s the large-signal part
of the transition shortens them.

For each data synchronizer the edge that gives the lower MTBF is taken. The
rates are upper bounds that follow from the design and the rst_n rule of
section 3.3, not from the traffic, and are listed in the table below.

======================  ========  ==========  ==================================================
Synchronizer            Event     Rate        Bound
======================  ========  ==========  ==================================================
u_toggle_sync           data      77.76 MHz   the activity toggle flips at every rx_clk edge
                                              (77.76 MHz + 20 ppm)
u_toggle_fall_sync      data      77.76 MHz   as u_toggle_sync
u_load_sync             data      38.89 MHz   one change a load handshake, which takes at least
                                              two rx_clk periods
u_ack_sync              data      38.89 MHz   as u_load_sync
u_init_done_sync        data      0.304 MHz   two changes a fill, which takes 512 rx_clk periods
u_sys_reset_sync        release   14.58 MHz   one release a rst_n pulse, which is at least
                                              68.6 ns low
u_rx_chip_reset_sync    release   14.58 MHz   as u_sys_reset_sync
u_rx_reset_sync         release   14.58 MHz   one release a rst_n pulse or line loss, a loss
                                              and its release taking a missing rx_clk
                                              period and four toggle changes (77 ns)
======================  ========  ==========  ==================================================

The settling times and MTBFs at the slow corner are listed in the table
below, by synchronizer, from make grade-report and make mtbf in R016 on
release 1.7's layouts (u_line0 for the partition). The four partitions give
the same settling times to within 3 ps, and the rx_clk synchronizers the
same figures at both grades.
The characterization of make metastability in R015 gave the fits of the
table above again, figure for figure.

================================  ========  =========  =========  ============  ============
Synchronizer                      Clock     t_r ns     t_r ns     MTBF years    MTBF years
                                            7.349 ns   8.573 ns   136.08 MHz    116.64 MHz
================================  ========  =========  =========  ============  ============
top u_sys_reset_sync              sys_clk   6.436      7.623      1.91e13       1.18e18
partition u_sys_reset_sync        sys_clk   6.377      7.564      1.11e13       6.87e17
partition u_toggle_sync           sys_clk   6.417      7.604      1.86e12       1.13e17
partition u_toggle_fall_sync      sys_clk   6.563      7.750      4.42e11       1.47e16
partition u_init_done_sync        sys_clk   6.408      7.595      4.38e14       2.67e19
partition u_ack_sync              sys_clk   6.408      7.595      3.42e12       2.09e17
partition u_load_sync             rx_clk    11.779     11.779     1.33e34       1.33e34
partition u_rx_reset_sync         rx_clk    11.735     11.735     4.13e34       4.13e34
partition u_rx_chip_reset_sync    rx_clk    11.710     11.710     3.28e34       3.28e34
chip, 33 synchronizers                                            7.78e10       3.00e15
================================  ========  =========  =========  ============  ============

The scan flop resolves with a tau of 109 ps and the non-scan flop with
116 ps. The falling data edge gives the lower MTBF of the rising-edge data
synchronizers, and the rising one that of the falling-edge toggle
synchronizer, whose first stage takes its clock through an inverter. The
chip's MTBF is 7.78e10 years at 136.08 MHz and 3.00e15 years at
116.64 MHz, of which the four falling-edge toggle synchronizers take the
largest share, so both grades meet the 1,000 years. make mtbf fails below
1,000 years at either grade, and make mtbf-fault, which cuts the settling
time of u_line2/u_toggle_sync to 0.5 ns at 7.349 ns, sees it fail.

8.5 Cycle Bounds
----------------

The RTL is the same at both grades, so every bound that is counted in sys_clk
cycles holds in cycles, and the time it stands for shrinks by 14.3% at
136.08 MHz. The bounds that involve rx_clk were measured by the line-clock
test at both periods (line-clock test document, section 8), as listed in the
table below.

==============================================  ========  ========  ========
Bound, sys_clk cycles                           8.573 ns  7.349 ns  Limit
==============================================  ========  ========  ========
status read to selection at the xc pins         6         6         7
last line-clock edge to every pair failed       681       680       1,500
run length of the line-clock test               32,529    33,201    50,000
sweep period at the xc pins                     672       672       672
==============================================  ========  ========  ========

By analysis (section 5.5), status collisions and the override's release
add no visit, so every pair of a lost port is failed within 683 cycles of
the last line-clock edge at both grades, and the collision test measures
673.9 to 680.4 cycles with those collisions and releases placed.

The held testbench's eight runs at 7.349 ns are run on the RTL and on the
final netlists by make bench-136. In release 1.4 the workload run failed
there at the bench's own count of timing probes and was listed as a miss
(R013), with no check of the design failing in it. Release 1.5 mends the
probes (verification document, section 7.3). In run R014 (commit 2fb83e6)
make bench-136 passed all sixteen runs, the workload with eight release
probes and four busy probes judged on both, and the sign-off command's
bench and gate-level simulation passed the same eight at 8.573 ns. The eight
runs therefore pass at both periods.

8.6 Results of Release 1.4
--------------------------

Release 1.4 (run R013, commit 67abf2c) signs off both levels in func,
func136, shift and capture on one layout a level. The endpoints of the flat
check within 1 ns of a miss at 7.349 ns are grouped by class in the table
below, beside those of release 1.3's layouts from section 8.2 (make
grade-report on R013's layouts, whose final DEFs are those of the run,
slow corner).

=========================================  ================  ================
Class, endpoints within 1 ns, worst ns     Release 1.3       Release 1.4
=========================================  ================  ================
provisioning SRAM reads                    32, +0.082        32, +0.151
pair-state SRAM reads                      39, +0.199        6, +0.525
status SRAM reads                          64, +0.241        64, +0.241
status reads across the partition edge     none              none
partition configuration writes             none              none
event log                                  none              none
configuration block                        2, +0.908         1, +0.805
cross-connect, configuration, line ports   45, +0.639        44, +0.348
synchronizers                              none              none
other top paths                            2, +0.846         2, +0.938
=========================================  ================  ================

No endpoint misses at either corner, and none at the fast corner comes
within 1 ns. The configuration outputs read +0.348 ns, 0.29 ns less than on
release 1.3's layouts, and the pair-state reads gained 0.33 ns. The sign-off setup
slack at the slow corner in func136 is +0.234 ns in the partition (a status
SRAM read) and +0.127 ns at the top (a provisioning read), and the worst
paths are kept in runs/R013_func136_worst_paths.txt. Both are an SRAM's
clock-to-output and the capture flop's setup time with no logic between.
The tree builder clocks the partition's capture register 0.14 ns after its
SRAM and the top's 0.16 ns before its SRAM, and no offset is set on
purpose (section 8.3).

The synchronizers' settling times at the slow corner in R013's layouts are
6.40 to 6.43 ns at 7.349 ns and 7.59 to 7.62 ns at 8.573 ns.


9 Margins of Release 1.5
========================

Release 1.5 changes the reset network and the SRAM enables (sections 3.3 and
3.6), and both levels were laid out again from the changed netlists, so every
margin of release 1.4 is compared with the new layouts here. The comparison
covers setup at 7.349 ns (func136) and hold in func, func136, shift and
capture, at the slow and the fast corner, path class by path class.

The margin report (make margin-report, also run by make grade-report) times
the flat design as the flat check does, takes the worst path of every
endpoint, and gives each class its worst slack. A path falls into the first
class that fits it. The classes of section 8.2 are preceded by two more: reset
pins, which takes every recovery and removal check whatever the path's start,
and scan chain, which takes every path that ends at an SCD pin. A class
without any path is printed as such, never as a slack. D pins whose SCE is
held at 1 in shift are counted apart and not judged, as in the flat check. The
report's reader fails on a missing file or section and on any line it cannot
parse, and make margin-report-fault plants each of these faults and sees the
read fail.

The report names the classes as listed in the table below.

=============  ============================================
Name           Class
=============  ============================================
reset_pins     reset pins, recovery and removal
scan_chain     scan chain, paths that end at SCD
ports          cross-connect, configuration and line ports
synchronizers  synchronizers
provisioning   provisioning SRAM reads
pair_state     pair-state SRAM reads
status_sram    status SRAM reads
status_cross   status reads across the partition edge
pcfg           partition configuration writes
event_log      event log
config         configuration block
partition      other partition paths
top            other top paths
=============  ============================================

The figures of release 1.4 are from run R013's layouts (commit 67abf2c, final
DEFs 2077088a... for the partition and 55700c01... for the top), timed with
that commit's constraints. The figures of release 1.5 are from the layouts of
the release 1.5 netlists, final DEFs 3564dd8c... (partition) and 8442d4fd...
(top), timed with the constraints of commit 4899ddc. Both are extracted as
make check-spef does, and the report is that of commit 07a1c8b. These are the
own check's figures, not the sign-off command's. The setup figures of release
1.4 repeat those of section 8.6.

The worst slack of each class in both releases is given in the table below, as
written by make margin-compare. Hold is the same in func and func136, because
the layout and its clock trees are the same at both grades.

=============  ==============  ======  ================  ================  ===========
Class          Check and mode  Corner  Release 1.4 (ns)  Release 1.5 (ns)  Change (ns)
=============  ==============  ======  ================  ================  ===========
reset_pins     setup func136   slow    +2.266            +1.594            -0.672
reset_pins     setup func136   fast    +5.242            +4.967            -0.275
scan_chain     setup func136   slow    +4.857            +5.079            +0.222
scan_chain     setup func136   fast    +6.353            +6.418            +0.065
ports          setup func136   slow    +0.348            +0.252            -0.096
ports          setup func136   fast    +1.170            +1.042            -0.128
synchronizers  setup func136   slow    +5.291            +5.314            +0.023
synchronizers  setup func136   fast    +6.507            +6.515            +0.008
provisioning   setup func136   slow    +0.151            +0.160            +0.009
provisioning   setup func136   fast    +4.556            +4.566            +0.010
pair_state     setup func136   slow    +0.525            +0.439            -0.086
pair_state     setup func136   fast    +4.758            +4.729            -0.029
status_sram    setup func136   slow    +0.241            +0.238            -0.003
status_sram    setup func136   fast    +4.606            +4.604            -0.002
status_cross   setup func136   slow    +3.846            +3.935            +0.089
status_cross   setup func136   fast    +6.007            +6.006            -0.001
pcfg           setup func136   slow    +3.405            +3.774            +0.369
pcfg           setup func136   fast    +5.843            +5.906            +0.063
event_log      setup func136   slow    +1.472            +0.834            -0.638
event_log      setup func136   fast    +5.020            +4.798            -0.222
config         setup func136   slow    +0.805            +0.655            -0.150
config         setup func136   fast    +4.881            +4.732            -0.149
partition      setup func136   slow    +5.180            +5.071            -0.109
partition      setup func136   fast    +6.479            +6.281            -0.198
top            setup func136   slow    +0.938            +0.979            +0.041
top            setup func136   fast    +4.797            +4.748            -0.049
reset_pins     hold func       slow    +0.636            +0.656            +0.020
reset_pins     hold func       fast    +0.221            +0.232            +0.011
scan_chain     hold func       slow    +0.357            +0.358            +0.001
scan_chain     hold func       fast    +0.126            +0.127            +0.001
ports          hold func       slow    +0.414            +0.317            -0.097
ports          hold func       fast    +0.127            +0.110            -0.017
synchronizers  hold func       slow    +0.498            +0.479            -0.019
synchronizers  hold func       fast    +0.173            +0.167            -0.006
provisioning   hold func       slow    +5.722            +5.790            +0.068
provisioning   hold func       fast    +2.070            +2.090            +0.020
pair_state     hold func       slow    +4.768            +4.665            -0.103
pair_state     hold func       fast    +1.708            +1.673            -0.035
status_sram    hold func       slow    +5.940            +5.937            -0.003
status_sram    hold func       fast    +2.148            +2.147            -0.001
status_cross   hold func       slow    +0.961            +0.908            -0.053
status_cross   hold func       fast    +0.327            +0.316            -0.011
pcfg           hold func       slow    +0.483            +0.437            -0.046
pcfg           hold func       fast    +0.161            +0.149            -0.012
event_log      hold func       slow    +0.503            +0.407            -0.096
event_log      hold func       fast    +0.176            +0.141            -0.035
config         hold func       slow    +0.568            +0.598            +0.030
config         hold func       fast    +0.171            +0.211            +0.040
partition      hold func       slow    +0.201            +0.189            -0.012
partition      hold func       fast    +0.071            +0.074            +0.003
top            hold func       slow    +0.391            +0.309            -0.082
top            hold func       fast    +0.112            +0.067            -0.045
reset_pins     hold func136    slow    +0.636            +0.656            +0.020
reset_pins     hold func136    fast    +0.221            +0.232            +0.011
scan_chain     hold func136    slow    +0.357            +0.358            +0.001
scan_chain     hold func136    fast    +0.126            +0.127            +0.001
ports          hold func136    slow    +0.414            +0.317            -0.097
ports          hold func136    fast    +0.127            +0.110            -0.017
synchronizers  hold func136    slow    +0.498            +0.479            -0.019
synchronizers  hold func136    fast    +0.173            +0.167            -0.006
provisioning   hold func136    slow    +5.722            +5.790            +0.068
provisioning   hold func136    fast    +2.070            +2.090            +0.020
pair_state     hold func136    slow    +4.768            +4.665            -0.103
pair_state     hold func136    fast    +1.708            +1.673            -0.035
status_sram    hold func136    slow    +5.940            +5.937            -0.003
status_sram    hold func136    fast    +2.148            +2.147            -0.001
status_cross   hold func136    slow    +0.961            +0.908            -0.053
status_cross   hold func136    fast    +0.327            +0.316            -0.011
pcfg           hold func136    slow    +0.483            +0.437            -0.046
pcfg           hold func136    fast    +0.161            +0.149            -0.012
event_log      hold func136    slow    +0.503            +0.407            -0.096
event_log      hold func136    fast    +0.176            +0.141            -0.035
config         hold func136    slow    +0.568            +0.598            +0.030
config         hold func136    fast    +0.171            +0.211            +0.040
partition      hold func136    slow    +0.201            +0.189            -0.012
partition      hold func136    fast    +0.071            +0.074            +0.003
top            hold func136    slow    +0.391            +0.309            -0.082
top            hold func136    fast    +0.112            +0.067            -0.045
reset_pins     hold shift      both    no path           no path
scan_chain     hold shift      slow    +0.299            +0.358            +0.059
scan_chain     hold shift      fast    +0.065            +0.126            +0.061
ports          hold shift      slow    +0.414            +0.404            -0.010
ports          hold shift      fast    +0.127            +0.127            +0.000
synchronizers  hold shift      both    no path           no path
provisioning   hold shift      both    no path           no path
pair_state     hold shift      both    no path           no path
status_sram    hold shift      both    no path           no path
status_cross   hold shift      both    no path           no path
pcfg           hold shift      slow    +0.858            +0.837            -0.021
pcfg           hold shift      fast    +0.309            +0.303            -0.006
event_log      hold shift      slow    +1.089            +1.056            -0.033
event_log      hold shift      fast    +0.394            +0.392            -0.002
config         hold shift      slow    +1.059            +1.057            -0.002
config         hold shift      fast    +0.370            +0.374            +0.004
partition      hold shift      slow    +0.750            +0.808            +0.058
partition      hold shift      fast    +0.264            +0.280            +0.016
top            hold shift      slow    +0.870            +0.950            +0.080
top            hold shift      fast    +0.305            +0.324            +0.019
reset_pins     hold capture    slow    no path           +0.430            new
reset_pins     hold capture    fast    no path           +0.147            new
scan_chain     hold capture    slow    +0.299            +0.358            +0.059
scan_chain     hold capture    fast    +0.065            +0.126            +0.061
ports          hold capture    slow    +0.372            +0.404            +0.032
ports          hold capture    fast    +0.108            +0.127            +0.019
synchronizers  hold capture    slow    +0.498            +0.479            -0.019
synchronizers  hold capture    fast    +0.173            +0.167            -0.006
provisioning   hold capture    slow    +5.722            +5.790            +0.068
provisioning   hold capture    fast    +2.070            +2.090            +0.020
pair_state     hold capture    slow    +4.768            +4.665            -0.103
pair_state     hold capture    fast    +1.708            +1.673            -0.035
status_sram    hold capture    slow    +5.940            +5.937            -0.003
status_sram    hold capture    fast    +2.148            +2.147            -0.001
status_cross   hold capture    slow    +0.961            +0.908            -0.053
status_cross   hold capture    fast    +0.327            +0.316            -0.011
pcfg           hold capture    slow    +0.483            +0.437            -0.046
pcfg           hold capture    fast    +0.161            +0.149            -0.012
event_log      hold capture    slow    +0.503            +0.407            -0.096
event_log      hold capture    fast    +0.176            +0.141            -0.035
config         hold capture    slow    +0.568            +0.598            +0.030
config         hold capture    fast    +0.171            +0.211            +0.040
partition      hold capture    slow    +0.436            +0.444            +0.008
partition      hold capture    fast    +0.152            +0.154            +0.002
top            hold capture    slow    +0.391            +0.388            -0.003
top            hold capture    fast    +0.130            +0.147            +0.017
reset_pins     setup capture   slow    no path           +3.913            new
reset_pins     setup capture   fast    no path           +7.256            new
=============  ==============  ======  ================  ================  ===========

No class misses in either release. The reset pin class has no path in shift,
where rst_n is held at 1, and it is new in capture, where rst_n is now timed
on scan_clk. Its worst removal there is +0.147 ns at the fast corner (rst_n
to the top's u_sys_reset_sync.stage2) and its worst recovery +3.913 ns at the
slow corner. The tightest hold of the flat design is +0.067 ns in release
1.5 (other top paths, fast corner, func and func136). In release 1.4 it was
+0.065 ns (scan chain, fast corner, shift and capture), and that class now
holds +0.126 ns.

9.1 Classes that Lost Margin
----------------------------

Each class that lost more than 0.05 ns is explained below from its worst path
in both releases. Hold lost more than 0.05 ns only at the slow corner. At the
fast corner, where the hold slacks are smallest, no class lost more than 0.045
ns.

Reset pins, setup (recovery) at 7.349 ns, -0.672 ns slow and -0.275 ns fast.
The worst path runs from the top's u_sys_reset_sync.stage2 to the reset pin
of u_pair_banks.state_read[106] (+1.594 ns), which had +3.264 ns in release
1.4, where the worst was u_event_log.entries[132] (+2.266 ns). The
synchronizer's output now passes the new scan_mode select (a mux2, 0.19 ns,
in place of the OR gate of 0.16 ns), and the repair buffered the reset net
again. On the way to state_read[106] it passes 21 buffers instead of 16, and
the reset arrives at 6.85 ns instead of 5.16 ns. The launch clock is also
0.09 ns later. The class keeps 1.59 ns at 7.349 ns.

Ports, setup at 7.349 ns, -0.096 ns slow and -0.128 ns fast. At the slow
corner the worst path is now cfg_out_ready to u_config.parser_state[0]
(+0.252 ns, +0.510 ns in release 1.4), in place of the configuration output
cfg_out_data[13] (+0.348 ns). The path from the pin is 0.22 ns slower. The
input now passes an input buffer and two inverters of size 4 where release
1.4 had two of size 8, and synthesis built the parser's next-state logic
behind them from seven cells, mostly of size 1, against nine of sizes 1 to 4.
The clock that the input budget counts from is also 0.07 ns later, and the
capture register's 0.06 ns later. At the fast
corner the worst path is xc_frame to u_xc_port.frame_pulse in both releases.
The hold repair put a slower delay cell on it
(sg13g2_dlygate4sd3_1 of 0.268 ns in place of sg13g2_dlygate4sd2_1 of
0.144 ns). The routed path now holds with +0.239 ns in capture and shift and
+0.264 ns in func, against +0.124 ns and +0.149 ns in release 1.4, so the
added delay buys hold margin that the path does not need.

Pair-state SRAM reads, setup at 7.349 ns, -0.086 ns slow. The worst path is
still a read of u_state_bank1 into u_pair_banks.state_read (bit 48, +0.439 ns,
against bit 51, +0.525 ns). The sys_clk tree was built again, and it reaches
the bank's clock pin 0.086 ns later (1.756 ns against 1.670 ns) but the
capture register only 0.048 ns later. The buffer on the read data is also
0.05 ns slower.

Event log, setup at 7.349 ns, -0.638 ns slow and -0.222 ns fast. The worst
path runs from u_config.parser_state[3] to the enable of an entry's clock gate
(g_entry[31], +0.834 ns), which had +1.582 ns in release 1.4. Neither block's
RTL changed, but synthesis built the entry write decode in 14 cells where
release 1.4 had 10 (12 to the same gate), and the data arrives 0.68 ns later.

Configuration block, setup at 7.349 ns, -0.150 ns at both corners. The worst
path is now u_event_log.level[1] to u_config.response_word2[0] (+0.655 ns) in
place of u_event_log.read_pointer[0] to response_word2[6] (+0.805 ns), which
keeps +0.784 ns. Synthesis built the log's read-out into the response word
differently, and the path passes 20 cells, four of them buffers in a row,
against 13.

Other partition paths, setup at 7.349 ns, -0.109 ns slow and -0.198 ns fast.
The worst path is new. It runs from the partition's u_sys_reset_sync.stage2
through the scan_mode select, a buffer and the two AND gates of the status
read enable (enable AND reset, then AND NOT scan_mode) to B_MEN of
u_status_ram (+5.071 ns slow, +6.281 ns fast). In release 1.4 the worst were
an rx_clk pointer read at the slow corner (+5.180 ns) and the status read
enable register to B_MEN at the fast corner (+6.479 ns). The class keeps more
than 5 ns.

Hold at the slow corner lost up to 0.103 ns in the ports, pair-state,
status-crossing, event log and other top classes. In the pair-state,
status-crossing and event log classes the capture register's clock moved
later than the launch, by 0.083 ns (u_state_bank2 to state_read[90]),
0.037 ns (status_data into u_status_capture) and 0.075 ns (u_timer to the log
entries), with the rebuilt sys_clk tree. In the ports class the delay chain
on line1_data[0] holds three cells fewer (+0.317 ns against +0.496 ns), and
in the other top paths the
worst is now a u_prov_bank1 address fed from u_sweep.init_address through two
gates without a hold buffer (+0.309 ns against +0.524 ns on that pin). At
the fast corner these classes moved by 0.045 ns or less.

9.2 Top Setup at 8.573 ns
-------------------------

The sign-off setup slack of the top at 8.573 ns in release 1.4 is +1.314 ns
(run R013). The figure of +1.031 ns that the layout's own report gives for
release 1.5's top is its worst setup slack at the fast corner in func136
(+1.150 ns on release 1.4's layout), not the func setup at the slow corner. It
belongs to the ports class, on the path from xc_frame to
u_xc_port.frame_pulse, and its loss of 0.119 ns comes from the slower hold
delay cell described in section 9.1 (0.124 ns). At 8.573 ns and the slow
corner the flat design's worst setup is a provisioning SRAM read in both
releases, +1.338 ns in release 1.4 and +1.347 ns in release 1.5, so func setup
did not fall. The sign-off figure for release 1.5 was not available for this
comparison.
