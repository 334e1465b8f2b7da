=======================================
Avesta-VTSEL Interface
=======================================

1 Top Ports
===========

The ports of vtsel_top are listed in the table below. N is 0 to 3. Every
output is driven by a register, and every input is registered before use,
except the clocks, rst_n, scan_mode and scan_en.

=================  ====  =====  ==========  ==========================================================
Port               Dir   Bits   Clock       Function
=================  ====  =====  ==========  ==========================================================
lineN_data         in    8      rx_clkN     STS-12 byte
lineN_frame        in    1      rx_clkN     first byte of the frame
lineN_spe          in    1      rx_clkN     SPE byte
lineN_v1           in    1      rx_clkN     with lineN_frame: this frame carries V1
rx_clkN            in    1                  recovered line clock, 77.76 MHz, may stop
cfg_in_data        in    16     sys_clk     request word
cfg_in_valid       in    1      sys_clk     request word valid
cfg_in_ready       out   1      sys_clk     request word accepted when valid and ready
cfg_out_data       out   16     sys_clk     response word
cfg_out_valid      out   1      sys_clk     response word valid
cfg_out_ready      in    1      sys_clk     response word taken when valid and ready
xc_pair            out   10     sys_clk     pair index of the post
xc_select          out   1      sys_clk     selected port: 0 for port 2r, 1 for port 2r+1
xc_valid           out   1      sys_clk     one cycle a post
xc_frame           in    1      sys_clk     cross-connect 8 kHz frame strobe, one cycle wide
sys_clk            in    1                  system clock, 116.64 MHz
rst_n              in    1      async       chip reset, active low, on every reset pin directly
                                            while scan_mode is 1 (section 8)
scan_clk           in    1                  scan clock, up to 50 MHz (section 8)
scan_mode          in    1      static      1 in shift and capture
scan_en            in    1      scan_clk    1 in shift, 0 for the capture pulse
scan_in            in    40     scan_clk    chain inputs: [8N+7:8N] partition N, [39:32] top
scan_out           out   40     scan_clk    chain outputs, same order
=================  ====  =====  ==========  ==========================================================

A request word is taken in the cycle in which cfg_in_valid and cfg_in_ready
are both 1, at the sys_clk edge that ends it. cfg_out_data and cfg_out_valid
hold until cfg_out_ready is 1.

2 Partition Ports
=================

The ports of vtsel_line are listed below. The top connects partition N's line
ports to the lineN ports, its scan ports to scan_in[8N+7:8N] and
scan_out[8N+7:8N], and its status and pcfg ports to the selector.

=================  ====  =====  ==========  ==========================================================
Port               Dir   Bits   Clock       Function
=================  ====  =====  ==========  ==========================================================
line_data          in    8      rx_clk      STS-12 byte
line_frame         in    1      rx_clk      first byte of the frame
line_spe           in    1      rx_clk      SPE byte
line_v1            in    1      rx_clk      with line_frame: this frame carries V1
rx_clk             in    1                  line clock
status_addr        in    9      sys_clk     VT index to read (0 to 335)
status_rd          in    1      sys_clk     read enable
status_data        out   16     sys_clk     status word, two cycles after its address is registered
port_override      out   1      sys_clk     status_data is to be replaced by the failed word
port_lost          out   1      sys_clk     line clock lost
pcfg_write         in    1      sys_clk     load pcfg_data into the port configuration
pcfg_data          in    16     sys_clk     port configuration word
pcfg_busy          out   1      sys_clk     a load is outstanding, a write must wait
sys_clk            in    1                  system clock
rst_n              in    1      async       chip reset, active low, on every reset pin directly
                                            while scan_mode is 1
scan_mode          in    1      static      1 in shift and capture
scan_en            in    1      scan_clk    1 in shift, 0 for the capture pulse
scan_in            in    8      scan_clk    chain inputs
scan_out           out   8      scan_clk    chain outputs
=================  ====  =====  ==========  ==========================================================

status_addr and status_rd are registered at the partition's east edge in the
cycle after the top drives them (R-1). The SRAM samples them at R, the word is
registered beside the SRAM at R+1 and is on status_data from then until the
next edge. port_override is registered alongside it and is 1 when the port
was lost or not yet initialized at the read (R). With status_rd at 0 the
status SRAM is not enabled and status_data holds its last value.

A pcfg write is taken in a cycle with pcfg_write at 1 and pcfg_busy at 0. A
write in a cycle with pcfg_busy at 1 is ignored, so the top must not issue
one.

3 Status Word
=============

The partition writes one status word per VT. The fields are listed below.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
0         AIS-V       pointer interpreter in AIS
1         LOP-V       pointer interpreter in LOP, or the failed word
2         UNEQ-V      accepted label 000
3         PLM-V       accepted label mismatches the port's expected label
4         SD-V        SD-V of the BER detector (specification, section 5.3.1)
5         SF-V        SF-V of the BER detector (specification, section 5.3.1), or the
                      failed word
8:6       label       accepted signal label, 000 until a label is accepted after the
                      fill
9         RDI-V       V5 bit 8 of the last V5
10        lost        line lost, only in the failed word
14:11     reserved    0
15        parity      the word and the entry's 9-bit address hold an odd number of ones
========  ==========  ===================================================================

The LOP-V fill word of entry n is 16'h0002 with bit 15 equal to the parity
of n (LOP-V set, and the word with the address odd). The failed word is
16'h0422 (LOP-V, SF-V and lost). It is made at the top in place of a lost or
uninitialized port's word and is not checked for parity. Outside the failed
word, bits 2 to 5 and 9 are 0 whenever bit 0 or bit 1 is 1.

An entry is written where its word changes and again at the VT's V2 byte in
every multiframe (specification, section 5.4). Every line-clock stop, from
one missing rx_clk edge upward, is declared a loss: the port's words read as
the failed word from the loss until init done and LOP-V from the fill until
each VT's pointer is acquired again (specification, section 5.5).

An entry upset in the array reads wrong until that write: at most one VT
multiframe (500 us) after the upset, plus eight rx_clk cycles. While it fails
parity, the selector does not take that member's reads. The member is graded
from its kept grade at three visits and failed from the fourth until the
rewrite, and REJECT_COUNT counts one a sweep. The other member is graded
from its own reads at every visit, so its failure is acted on within the
bound of the specification (sections 5.5 and 5.8). With good parity the wrong word is
taken as the VT's status for that time. Either way it can raise a request,
and with a hold-off of 0 switch the pair, which in revertive mode returns
after the WTR time.

A status write whose address has one flipped bit lands in another VT's
entry with the parity of its own address, so that entry fails parity, and
that member is graded as above until the entry's own VT rewrites it at its
next V2 byte. The entry that the write missed keeps its previous word until
its own next write. Two flipped address bits are not detected. While the
framer does not deliver the VT's V bytes no V2 write comes, so the member
stays failed until the entry is written again. A READ_STATUS of the entry
returns the word with its bad parity, and requests for the pair are served
as at any other visit.

4 Selector Words
================

4.1 Pair State
--------------

The pair state is one 32-bit word per pair, in bank p mod 4 at address p div 4.
Its default, written by the initialization sweep, is 0. The count holds
the hold-off ticks left under rule 4, the WTR ticks left under rules 8 and
9, and 0 under the other rules (specification, section 5.10), so the two
timers share one field of 14 bits, which holds the WTR time of up to 16,383
ticks (the range of WTR_TICKS) and the hold-off value of up to 127.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
0         active      active role: 0 working, 1 protection
1         posted      last posted port: 0 port 2r, 1 port 2r+1
4:2       request     LO 6, FS 5, SF 4, SD 3, MS 2, WTR 1, NR 0
7:5       command     stored command: none 0, LO 1, FS-P 2, FS-W 3, MS-P 4, MS-W 5
8         holdoff     hold-off running
22:9      count       hold-off ticks left while holdoff is 1 (bits 15:9, bits 22:16 at
                      0), else WTR ticks left
24:23     grade0      kept grade of port 2r: failed 2, degraded 1, good 0
26:25     grade1      kept grade of port 2r+1
28:27     untaken0    visits running in which port 2r's reads were not taken (0 to 3)
30:29     untaken1    visits running in which port 2r+1's reads were not taken (0 to 3)
31        reserved    0
========  ==========  ===================================================================

4.2 Provisioning
----------------

The provisioning is one 16-bit word per pair, in bank p mod 2 at address p div
2. Its default is 16'h0001.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
0         revertive   1: return to working after WTR, 0: no return, and a WTR count in
                      progress ends at the pair's next visit (specification, section
                      5.10)
1         exchange    1: working is port 2r+1, protection port 2r
4:2       label       expected label, 000: use the partitions' PLM-V
11:5      holdoff     hold-off time in timer ticks (0 to 127)
15:12     reserved    written 0, stored and read back as written
========  ==========  ===================================================================

4.3 Global Registers
--------------------

The global registers are written and read by packets.

=====  ===============  ====  =========  =====================================================
Index  Register         Bits  Default    Meaning
=====  ===============  ====  =========  =====================================================
0      TICK_FRAMES      16    800        xc_frame pulses per timer tick, 0 acts as 1 and
                                           reads back as 0
1      WTR_TICKS        14    3000       WTR time in timer ticks, bits 15:14 of a write
                                           are ignored
2      REJECT_COUNT     16    0          visits with a member's reads not taken, saturating,
                                           read only
3      DROP_COUNT       16    0          events dropped on a full log, saturating, read only
4      PORT_STATE       8     0xff       [3:0] port_lost, [7:4] override, read only
5      LOG_LEVEL        7     0          entries in the event log, read only
=====  ===============  ====  =========  =====================================================

Writing a read-only or unknown index is an error.

4.4 Event Log Entry
-------------------

An entry is two words, returned by DRAIN_LOG.

=======  ========  ===================================================================
Word     Bits      Meaning
=======  ========  ===================================================================
1        15        1: an entry follows, 0: the log was empty (rest 0)
1        14:12     cause: the request after the visit
1        11        new selected port
1        10        0
1        9:0       pair
2        15:0      frame count at the visit, 0 when the log was empty
=======  ========  ===================================================================

5 Partition Context Words
=========================

The pointer and overhead contexts are internal, but a test that starts from
an acquired state writes them, so their layout is fixed here. A cleared word
(0) is the state after the fill: LOP, no label, no counts. The status entry
is written only when its word changes, and that is judged from the contexts
(specification, section 5.4.1), so a test that writes a VT's contexts and its
status entry must write them consistently, with overhead bit 31 equal to the
entry's PLM-V.

The pointer context word is listed below.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
1:0       state       LOP 00, NORM 01, AIS 10 (11 is read as LOP)
8:2       active      active pointer
15:9      candidate   candidate pointer
17:16     ccount      consecutive equal candidates or valid pointers seen
20:18     icount      consecutive invalid pointers
22:21     acount      consecutive AIS words
30:23     v1          saved V1 byte, while v1seen is 1
24:23     justified   justification made at the last V2 (bit 24 decrement, bit 23
                      increment) while v1seen is 0, cleared by the first payload
                      byte past position 26
31        v1seen      V1 saved and V2 not yet seen
========  ==========  ===================================================================

The overhead context word is listed below.

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
1:0       bip         BIP-2 accumulator, bit 1 odd bits, bit 0 even bits
2         started     a V5 seen since the last NDF or new pointer, or entry to or exit
                      from NORM
5:3       label       accepted label, 000 while bit 30 is 0
8:6       clabel      candidate label
11:9      lcount      consecutive V5s with the candidate label
17:12     sf_errors   BIP-2 errors in the SF window, saturating at 63
18        sf_epoch    epoch bit of the SF window
19        sd_epoch    epoch bit of the SD window
20        sf_partial  the SF window in progress began in a resynchronization
21        sd_partial  the SD window in progress began in a resynchronization
22        sd          SD-V
23        sf          SF-V
24        rdi         RDI-V
29:25     sd_errors   BIP-2 errors in the SD window, saturating at 31
30        accepted    a label accepted since the fill
31        plm         PLM-V of the VT's status entry as last written
========  ==========  ===================================================================

The port configuration word (pcfg_data) is listed below. Its reset value is 0
(no PLM check, SD and SF disabled).

========  ==========  ===================================================================
Bits      Field       Meaning
========  ==========  ===================================================================
2:0       label       expected label
8:3       sd          SD-V threshold 10^-x, x from 5 to 9, any other value disables
14:9      sf          SF-V threshold 10^-x, x from 3 to 5, any other value disables
15        test        test windows of 2^5 multiframes for both defects (specification,
                      section 5.3.1), 0 in service
========  ==========  ===================================================================

6 Configuration Packets
=======================

6.1 Format
----------

Every packet, request or response, starts with a header word: opcode in
[15:12], the number of words that follow in [11:8] and a tag in [7:0], which
the response repeats. The requests are listed below. Pair words carry the pair
in [9:0] and must be below 672. A port word carries the port in [1:0]. The
bits of a word above its field (pair, port, VT or command) are ignored. A
register index is compared whole, so an index of 16'h0101 is error 3.

======  ==============  ======  ==========================  ======================================
Code    Request         Words   Words after the header      Response words after the header
======  ==============  ======  ==========================  ======================================
1       WRITE_PROV      2       pair, provisioning          none
2       READ_PROV       1       pair                        provisioning
3       WRITE_PORT      2       port, configuration         none
4       COMMAND         2       pair, command [2:0]         result, state [15:0], state [31:16]
5       READ_STATE      1       pair                        state [15:0], state [31:16]
6       READ_STATUS     1       port [10:9], VT [8:0]       status word
7       DRAIN_LOG       0                                   entry word 1, entry word 2
8       WRITE_REG       2       index, value                none
9       READ_REG        1       index                       value
======  ==============  ======  ==========================  ======================================

Commands are 1 LO, 2 FS-P, 3 FS-W, 4 MS-P, 5 MS-W and 6 clear. The COMMAND
result word is 1 when the command was accepted and 0 when it was refused.
READ_STATUS returns the word of VT v of the port as both reads of a visit
of pair 2v + port div 2 returned it, after the override.

6.2 Errors
----------

An error response is a header with opcode 15 and one word: 1 for an unknown
opcode (0, 10 to 15), 2 for a word count that does not match the opcode, and 3
for a pair of 672 or more, a VT of 336 or more, a command of 0 or 7, or a
register index that the request cannot use. A request with several faults
gets the lowest of their codes. The request's words are read up to its word
count before the error response is sent, and the request has no effect.

7 Outcomes Where Requests Meet
==============================

The table gives the outcome wherever two requests can meet on one address or
resource.

==========================================  ================================================================
Case                                        Outcome
==========================================  ================================================================
WRITE_PROV to a pair in the cycle its       The visit uses the old or the new word, never a mixture, and the
visit reads its provisioning                next visit uses the new word. The order is free.
COMMAND, READ_STATE or READ_STATUS to a     The request waits in the pending register. With its last word
pair whose visit is in flight               taken at edge R-1 or earlier it can be served at the visit whose
                                            first read is at R (specification, section 5.8), and taken
                                            later it waits for the pair's next visit.
READ_STATUS at a visit whose two reads of   It stays pending until a visit whose two reads are equal, at
its port differ                             most three visits later under status collisions.
READ_STATE while the pair switches          The state after the visit that serves the request.
DRAIN_LOG on a full log while an event is   Both take effect: the oldest entry is returned and the new event
posted                                      is kept. DROP_COUNT does not count.
Event posted on a full log, no drain        The event is dropped and DROP_COUNT increments.
Status read while the rx side writes the    The reads may return a mixture. The member is graded from its
same entry                                  kept grade unless both reads hold odd parity and are equal or
                                            both show a defect that fails the member whatever the pair's
                                            label (specification, section 5.8).
Top reset in any cycle of a switch          Pair state and provisioning return to default, and the post-all
                                            sweep posts every pair from that state.
WRITE_PORT during a line restart            The load waits until the outstanding load is acknowledged, or
                                            is dropped with the load if the port is lost again. The value
                                            written is kept on the sys side and loaded after init done.
WRITE_PORT while the port is lost           Taken. The shadow is updated and loaded after init done.
Line loss during a status read              Reads from the cycle after the loss is declared are overridden.
                                            A member whose first read came from the SRAM and whose second
                                            was overridden is taken only where both words fail it, and is
                                            otherwise graded from its kept grade.
Override released between the two reads     The failed word and the LOP-V fill word are taken together,
of a member                                 and the member is graded failed.
Status read while the rx side rewrites      The refresh stores the word that the entry holds, so both reads
the same entry with an unchanged word       return it and the member is taken.
Two requests in one packet stream           Handled one at a time, in order.
==========================================  ================================================================

8 Scan Test
===========

8.1 Modes
---------

The scan ports select one of three modes (specification, section 3.2). Their
use in each mode is listed below for the top's pins. A partition's scan ports
are used in the same way, with scan_clk arriving on its rx_clk and sys_clk
pins.

=====================  ===========  ==================================  ==================================
Ports                  func         shift                               capture
=====================  ===========  ==================================  ==================================
scan_mode              0            1                                   1
scan_en                0            1                                   0 for the capture pulse, 1 before
                                                                        and after it
scan_clk               not used     one pulse a shift, up to 50 MHz     one pulse, spaced as in the
                                                                        integration notes (section 8.1)
scan_in[39:0]          not used     chain data                          held
scan_out[39:0]         not used     chain data                          last flop of each chain
rst_n                  chip reset   held at 1                           1, or low from after the load to
                                                                        after the capture pulse
sys_clk, rx_clk0..3    clocks       deselected, stopped or free         deselected, stopped or free
data inputs            functional   not used                            set after the load, held through
                                                                        the capture pulse
data outputs           functional   not used                            follow the loaded and captured
                                                                        state
=====================  ===========  ==================================  ==================================

The data inputs are lineN_data, lineN_frame, lineN_spe, lineN_v1,
cfg_in_data, cfg_in_valid, cfg_out_ready and xc_frame. The data outputs are
cfg_in_ready, cfg_out_data, cfg_out_valid, xc_pair, xc_select and xc_valid.

8.2 Timing in Capture
---------------------

In capture every input and output except the clocks and scan_mode is timed
on scan_clk with half the period outside, 10 ns. The budget counts from the
mean scan_clk arrival at the registers, as every port budget does
(integration notes, section 2.3), and not from the scan_clk pin.

At the pins, scan_en, scan_in, rst_n and every data input may change only
between 2.4 ns and 10.9 ns after a scan_clk rising edge at the scan_clk
pin. This window holds at the slow and fast corners, and the integration
notes (section 8.2) derive it. Both changes of scan_en, from shift to
capture and back, are timed, against the setup and hold of the scan enable
pin of every scan flop and the clock gating check at the test enable (SCE)
of every clock gate. Both changes of rst_n in capture are timed as removal
and recovery at every reset pin of both levels.

8.3 Tester Conditions
---------------------

The tester holds the conditions below through shift and capture.

- scan_mode is 1 throughout.
- rst_n is high through shift. While scan_mode is 1 it drives every reset
  of both levels directly, so a capture pattern may take it low after the
  load and high again after the capture pulse, each change in the window
  of section 8.2.
- The functional clocks are stopped or free, since the clock muxes deselect
  them.
- Every data input and scan_in holds its value through the capture pulse,
  and changes only in the window of section 8.2.

Across each change of scan_mode, rst_n is low and every clock is stopped.
After scan_mode returns to 0, rst_n stays low for at least 68.6 ns with the
functional clocks running, and the cross-connect ignores the xc outputs
until rst_n is released (integration notes, section 8.1).

No SRAM is read or written in shift or capture. The SRAMs' read data hold
the last functional read before scan entry, and they are unknown to a
pattern unless a read before scan entry set them (specification, section
3.2). The registers that capture them are masked at unload unless such a
read has set them (integration notes, section 8.3).

The registers listed below sample the SRAM enable gates in capture and are
read only through the chains (specification, section 3.6). Software cannot
reach them. Each loads scan_mode AND the parity of its gates and has no
reset, so it captures the gates with rst_n low as well, and in functional
mode it holds 0 from the first clock edge.

==================================  =======  ===================================
Register                            Clock    Gates
==================================  =======  ===================================
u_lineN.u_rx_enable_observe         rx_clkN  the five rx_clk ports of the
                                             partition's SRAMs
u_lineN.u_sys_enable_observe        sys_clk  the status SRAM's read port
u_bank_enable_observe               sys_clk  the six top SRAMs
==================================  =======  ===================================
