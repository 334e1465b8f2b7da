=======================================
Avesta-VTSEL Scan Capture Test
=======================================

1 Test Bench
============

The capture test checks that each level's final netlist captures, in one
scan_clk pulse with scan_en low, what its pre-scan netlist computes from the
same state and inputs, with rst_n held high or asserted in the capture cycle.
It runs the partition vtsel_line alone and the top vtsel_top with its four
partition copies. Each level is taken from its routed netlist, with scan
flops, chains, clock trees and repair buffers, and runs on the kit's
functional cell and SRAM models in the simulator's four-state mode, without
delays. The chains are those of each level's chain description, which lists
every flop from scan_in to scan_out by instance name. The bench top is
capture_test_tb. +patterns=N sets the number of patterns without reset,
+reset_patterns=N the number of patterns of each reset kind (section 1.3),
and +seed=N draws every random bit.

Each pattern takes the steps listed below.

=====  ======================================================================
Step   Action
=====  ======================================================================
1      every chain loaded with random bits (scan_en 1, rst_n 1), while the
       previous pattern's captures are unloaded
2      every loaded flop read at its Q pin and compared with the bit shifted
       in
3      random values applied to every functional data input and held
4      the read data of every SRAM model set to a random word (section 1.2),
       and every reference flop set to the state loaded in step 1
5      scan_en 0, then one scan_clk pulse of 10 ns in a 20 ns period
       (50 MHz), with the clock edges counted at every flop's clock pin. A
       reset pattern drives rst_n low and high in this cycle.
6      scan_en 1, and the captures unloaded with the next load (step 1)
=====  ======================================================================

The pins are held as listed below for the whole run.

======================  ====================================  ======================================
Pin                     vtsel_line                            vtsel_top
======================  ====================================  ======================================
scan_mode               1                                     1, so the five scan clock muxes pass
                                                              scan_clk
rst_n                   1, and driven in the capture cycle    1, and driven in the capture cycle
                        of a reset pattern                    of a reset pattern
scan_en                 1 in shift, 0 for the capture pulse   1 in shift, 0 for the capture pulse
clocks                  rx_clk and sys_clk from one scan      scan_clk; sys_clk and rx_clk0..3 at 0
                        clock
data inputs             random, drawn again each pattern      random, drawn again each pattern
======================  ====================================  ======================================

1.1 Reference
-------------

The reference is the level's pre-scan netlist, the synthesis netlist of the
level, and at the top also of its four partition copies. A generator
(checks/capture_reference.py) writes a copy of it in which every flop cell
(sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2) is replaced by a model flop whose state
the testbench sets and reads by index. The model flop keeps the cell's
asynchronous clear, so it takes 0 while its RESET_B pin is low. Every other
cell stays the kit's, the clock gates, scan clock muxes and reset muxes
included, so gating and the reset network act as in the design. The
generator stops on any other sequential cell. The reference takes the same
data inputs, scan_en, scan_mode and rst_n, and a scan clock of its own that
pulses only in the capture cycle, so the shifts leave it alone.

Each chained flop is paired with the reference flop of the same instance
name, in a partition copy under that copy's indices. The generator stops when
a chained flop is no flop of the reference or no scan flop of the final
netlist, or when the two netlists' ports differ. In runs C1 and C2 (section
3) all 430 chained flops of the partition and all 4,415 of the top were
paired, and no reference flop was left off a chain. These counts include the
enable observation registers, two in each partition copy and one at the top,
which have no reset. The generated reference and testbench setup are written
to the run's build folder for each run and are not kept.

A metal-only change leaves synth.v behind the partition's final netlist. The
partition's pre-scan netlist is then named with CAPTURE_LINE_SYNTH.

1.2 SRAM Read Data
------------------

In scan mode the SRAM wrappers hold MEN low, so the read data of every SRAM
keeps what the last functional read left. The kit's functional models hold
the read data of each port in a register (dr_r of a single-port model, dr_a_r
and dr_b_r of a two-port model), which is written only at a clock edge with
MEN and REN high. Before each capture the testbench writes the same random
word into each of these registers in the netlist and in the reference, as a
read before scan entry would leave them, and after the capture it checks that
each still holds its word. The test states this in its output. No flop is
masked.

The SRAMs and read registers set are listed below.

==========  =====  ==============
Level       SRAMs  Read registers
==========  =====  ==============
vtsel_line  3      6
vtsel_top   18     30
==========  =====  ==============

With the read registers left unknown (faults line_sram_unset and
top_sram_unset of section 4), the flops that captured an unknown numbered
57 a pattern on average in the partition (102,400 in 1,792 patterns) and 274 at
the top (61,392 in 224 patterns), run C2.
These are the flops that a test without the read data would have to mask.

1.3 Reset Patterns
------------------

In scan mode every reset synchronizer passes rst_n to its domain and has its
clear on rst_n, and the partition's rx reset source drops its line-loss term.
rst_n therefore reaches the reset pin of every register in capture, and the
reset is asynchronous. A reset pattern loads and unloads as any other, with
rst_n high through the shift, and drives rst_n in its capture cycle in one of
the three ways listed below. Times are from the rising edge of the last load
pulse, whose capture pulse rises at 20 ns.

=======  =====================================  ==========  ===========
Kind     rst_n in the capture cycle             Low at ns   High at ns
=======  =====================================  ==========  ===========
through  low across the capture edge            11          25
before   pulsed low, released before the edge   11          15
after    pulsed low after the edge, released    23          27
         before the first unload edge
=======  =====================================  ==========  ===========

Each change falls between two scan_clk rising edges, where a tester places
it within the input window of the capture procedure (Integration Notes,
section 8.2). The test runs without delays, so only the order of the changes
and the clock edges matters here.

The three kinds check different parts of the reset network. With rst_n low
through the edge, a register whose reset pin stays inactive captures its D
input where the reference holds its reset value. With rst_n released before
the edge, every register captures from the reset state. With rst_n pulsed
after the edge, every register with a reset unloads its reset value, which
reaches the clear of a second synchronizer stage. That clear is otherwise
unobservable, because the capture pulse reloads the second stage from the
first stage, which the same clear holds at 0.

The reset patterns follow the patterns without reset, so those draw the same
bits as in a run without reset patterns. The testbench counts the chained
flops whose reference flop is in reset while rst_n is low, and a reset
pattern in which no chained flop is in reset fails (check reset reach of
section 2).

2 Checks
========

The checks are listed below. Each failure is counted, and the first ten of
each kind are printed.

==================  ==========================================================
Check               Fails when
==================  ==========================================================
load                a flop's Q after the load differs from the bit shifted in
clock               the clock edges at a flop's clock pin in the capture cycle
                    differ in number from those of its reference flop, as for
                    a flop that is not clocked where the reference is, or is
                    clocked where a closed gate holds the reference
unknown             a captured bit unloaded at scan_out is X or Z
reference unknown   the reference flop captures X or Z
mismatch            an unloaded bit differs from the reference's capture
SRAM hold           an SRAM read register does not hold its word after the
                    capture
reset reach         a reset pattern has no chained flop in reset in the
                    reference while rst_n is low, or another pattern has one
==================  ==========================================================

A run ends with "CAPTURE TEST PASS" only when no check failed. A run that
cannot generate its reference, does not compile or ends without that line
fails, and the make target then reports the level as failed.

3 Results
=========

make capture-test runs the partition with 1,024 patterns without reset and
256 of each reset kind, and the top with 128 and 32 (CAPTURE_PATTERNS_line,
CAPTURE_PATTERNS_top, CAPTURE_RESET_PATTERNS_line and
CAPTURE_RESET_PATTERNS_top), seed 1 (CAPTURE_SEED), on the netlists of
build/vtsel_line and build/vtsel_top. The runs are listed below.

====  ================================================  ==============================================
Run   Netlists                                          Command
====  ================================================  ==============================================
C1    release 1.5 layouts (rtl/ at 4f8ecfd, final       make capture-test THREADS=2 CHECK_THREADS=2
      netlists with the enable observation registers)
C2    as C1, planted faults (section 4)                 make capture-test-faults THREADS=2
                                                        CHECK_THREADS=2
C3    as C1, SRAM enable gates (section 4.1)            make sram-gate-reset and make
                                                        sram-gate-reset-fault
C4    release 1.4 layouts (commit 67abf2c)              make capture-test THREADS=2 CHECK_THREADS=2
                                                        CHECK_LINE_DIR=$R14/vtsel_line
                                                        CHECK_TOP_DIR=$R14/vtsel_top
                                                        CHECK_DIR=$PWD/build/checks_r14
C5    release 1.7 layouts (R016), planted faults with   make capture-test-faults THREADS=4
      the gates found by rule (section 4.2)             CHECK_THREADS=4
                                                        CHECK_LINE_DIR=$R17/vtsel_line
                                                        CHECK_TOP_DIR=$R17/vtsel_top
                                                        CHECK_DIR=$PWD/build/checks
====  ================================================  ==============================================

C1 to C4 ran at commit b6bb03c. R14 stands for the folder of the release 1.4
rebuild (make release-1-4). The layouts of C1 are those of release 1.5's
rtl/ and constraints (commits 4f8ecfd and 1e7db09), laid out with the flow
that keeps the enable observation registers through the floorplan (commit
b8a98b9). Their final netlists have the MD5 sums 951d9c66 (partition) and
f441d2a7 (top). C5 ran at commit 0119a44. R17 stands for the build folder
of the release 1.7 rebuild, whose final netlists equal R016's (SHA-256
c3b27d62a3709959 for the partition and 5e7a2c0607c1fd20 for the top). The
capture test reads only the netlists and chain descriptions.

The figures of each run are listed below. A flop clock is one flop in one
pattern, and a changed bit is a capture that differs from the bit loaded.
The time is the make target's own for the level, generation, compilation and
simulation on two threads together, given once for all kinds of a level.

====  ==========  ========  ========  =====  ========  =============  =======  ========  ======
Run   Level       Reset     Patterns  Flops  Bits      Clocks pulsed  Changed  Failures  Time s
====  ==========  ========  ========  =====  ========  =============  =======  ========  ======
C1    vtsel_line  none      1,024     430    440,320   387,990        180,509  0         11
C1    vtsel_line  through   256       430    110,080   88,160         54,794   0
C1    vtsel_line  before    256       430    110,080   88,464         54,801   0
C1    vtsel_line  after     256       430    110,080   96,737         54,806   0
C1    vtsel_top   none      128       4,415  565,120   257,455        116,118  0         75
C1    vtsel_top   through   32        4,415  141,280   54,880         70,470   0
C1    vtsel_top   before    32        4,415  141,280   54,880         70,610   0
C1    vtsel_top   after     32        4,415  141,280   64,344         70,579   0
C4    vtsel_line  all       1,792     428    766,976   674,551        313,525  768       13
C4    vtsel_top   all       224       4,406  986,944   448,383        201,787  96        84
====  ==========  ========  ========  =====  ========  =============  =======  ========  ======

C1 passes at both levels. In every reset pattern of C1 the reference held
428 of the partition's 430 chained flops and 4,406 of the top's 4,415 in
reset while rst_n was low, every chained flop but the enable observation
registers. A reset pattern changes about half of the bits loaded at both
levels, since every flop with a reset takes 0 in place of a random bit.

In C4 every failure is of the reset reach check, one in each reset pattern,
and the patterns without reset pass. In release 1.4 scan_mode holds every
reset inactive, so no flop of either level follows rst_n in capture. The
mismatch check alone would pass these patterns, since both netlists ignore
the reset alike.

4 Planted Faults
================

make capture-test-faults plants each fault below in a copy of one final
netlist (checks/capture_fault.py ties one cell pin, or leaves a cell output
open and ties its whole net), runs with a plusarg, or gives the generator a
bad chain list. It passes only when the test fails on every fault, a netlist
fault with the test's own summary line and the chain list with the
generator's message, and when every listed miss of section 4.1 ends as
listed. The fault runs use the patterns and seed of make capture-test. A
reset fault holds its pin or net at the inactive level, 1 on an active-low
reset. A gate that synthesis numbers is found by its connections (section
4.2). In run C2 every fault below was caught, with the failures listed,
but for top_sys_mux_select, which was added later, and top_data_stuck. In
release 1.8 bit 31 of the pair state is reserved and constant, so the data
fault that had stood at bit 31 went uncaught on release 1.8's final netlist
of the main build folder (capture-test-faults at commit c6b1b7e). It now
stands at bit 30, the port 2r+1 member's untaken count, and was caught
there with the failures listed.

==========================  =====  ===========================================  ==========================
Fault                       Level  Bad input                                    Failures seen
==========================  =====  ===========================================  ==========================
line_clock_stuck            line   input of the root cell of the rx_clk tree    load 515,152, clock
                                   (the one cell on the rx_clk pin) tied to 0,  564,023, unknown 377,856,
                                   as a top mux stuck on the held functional    mismatch 14,011
                                   clock
line_test_enable            line   SCE of u_config_shadow.u_shadow_clock_gate   clock 17,360, mismatch
                                   tied to 1                                    6,284
line_data_stuck             line   D of u_rx_pipeline.overhead_context[5]       mismatch 645
                                   tied to 0
line_sram_enable            line   B_MEN of u_status_ram.u_macro tied to 1      SRAM hold 1,792
line_sram_unset             line   SRAM read registers left unknown             unknown 102,400, reference
                                   (+sram_unset)                                unknown 102,400
line_sys_sync_output        line   output net of u_sys_reset_sync (the reset    clock 1,008, mismatch
                                   select) tied to 1                            17,764
line_rx_sync_output         line   output net of u_rx_reset_sync tied to 1      clock 27,760, mismatch
                                                                                109,235
line_rx_chip_sync_output    line   output net of u_rx_chip_reset_sync tied to   mismatch 869
                                   1
line_sys_sync_clear1        line   RESET_B of u_sys_reset_sync.stage1 tied to   mismatch 650
                                   1
line_sys_sync_clear2        line   RESET_B of u_sys_reset_sync.stage2 tied to   mismatch 128
                                   1
line_rx_sync_clear1         line   RESET_B of u_rx_reset_sync.stage1 tied to 1  mismatch 654
line_rx_sync_clear2         line   RESET_B of u_rx_reset_sync.stage2 tied to 1  mismatch 124
line_rx_chip_sync_clear1    line   RESET_B of u_rx_chip_reset_sync.stage1       mismatch 636
                                   tied to 1
line_rx_chip_sync_clear2    line   RESET_B of u_rx_chip_reset_sync.stage2       mismatch 126
                                   tied to 1
line_loss_reset             line   the rx reset source (rst_n AND (NOT lost OR  clock 27,760, mismatch
                                   scan_mode), its driver's net) tied to 1      110,154
top_mux_select              top    S of u_rx_clock_mux2.u_mux tied to 0         load 64,642, clock
                                                                                70,475, unknown 47,232,
                                                                                mismatch 1,777
top_sys_mux_select          top    S of u_sys_clock_mux.u_mux tied to 0         load 521,079, clock
                                                                                149,693, unknown
                                                                                382,256, mismatch 1,940
top_test_enable             top    SCE of u_config.u_header_clock_gate tied     clock 3,504, mismatch 977
                                   to 1
top_data_stuck              top    D of u_selector.eval_state[30] tied to 0     mismatch 73
top_sram_unset              top    SRAM read registers left unknown             unknown 61,392, reference
                                   (+sram_unset)                                unknown 61,392
top_sys_sync_output         top    output net of u_sys_reset_sync tied to 1     clock 11,625, mismatch
                                                                                126,510
top_sys_sync_clear1         top    RESET_B of u_sys_reset_sync.stage1 tied to   mismatch 81
                                   1
top_sys_sync_clear2         top    RESET_B of u_sys_reset_sync.stage2 tied to   mismatch 15
                                   1
top_state0_gate to          top    reset input of each state bank's enable      mismatch 32 each
top_state3_gate                    gate held inactive (section 4.1)
chain_unmatched             line   first flop of a partition chain renamed in   generator stops: the flop
                                   a copy of the chain list                     is no flop of the
                                                                                reference and no scan flop
                                                                                of the final netlist
==========================  =====  ===========================================  ==========================

Every check of section 2 but reset reach failed on at least one fault, and
reset reach failed in run C4. The two clock path faults also stop the shift
of the flops behind them, so their load check fails first. The test enable
faults act in the capture cycle alone and are caught by the clock check, as
the gate passes the pulse where the reference's gate is closed.

The synchronizer output faults and the line-loss fault keep every register
of their domain out of reset, and the first-stage clear faults let the first
stage capture 1 while rst_n is low. A second-stage clear fault is caught
only by the reset pulse after the capture edge (section 1.3). In an earlier
run at commit 28a50ee, with the first two reset kinds alone, the three
second-stage clear faults of the partition passed the test. Each state bank
gate fault fails once in each pattern with rst_n low through the capture
edge, at the bank enable observation register.

The fault top_sys_mux_select joined the list after the release 1.5 mutants
draw (Verification, section 6.6). Its result is from a run of the target
limited to it and line_sys_sync_clear1, on the release 1.5 final netlists,
where line_sys_sync_clear1 again gave 650 mismatches.

The whole target took 1,146 s in C2, of which each partition run took 6 to
13 s and each top run 58 to 88 s.

In run C5 every fault was caught and every listed miss of section 4.1 ended
as unexcited, so the target passed. Each failure count and each watched
gate's count equalled those of R016's own runs of the target, which named the
same gates by number. C5 took 1,735 s on four threads, each partition run 6
to 12 s and each top run 44 to 167 s.

4.1 SRAM Enable Gates
---------------------

Each SRAM wrapper gates every port's enable with its domain's reset ahead of
the scan term (MEN is enable AND reset_n AND NOT scan_mode). Synthesis merges
these gates with the reset and scan terms, so each gate's reset input is
taken from the final netlist. checks/sram_gate_reset.py (make
sram-gate-reset) traces each MEN pin, and the D pin of each enable
observation register, back through its cone to the pin where a net of the
reset network enters the enable logic. Where scan mode holds
that net constant, it takes the pin behind it that carries the reset. It then
evaluates the gate with the cells' functions in three values, scan_mode at 1
and rst_n at 0 and at 1, every register whose reset pin is active at 0 and
every other register, input and partition output unknown, and reports
whether holding the reset input at its inactive level can change the gate's
output. The gates and results are listed below (run C3).

==========================  =================  ====================  ===================================  ============  ===========
SRAM port                   Gate               Reset input held      Enable registers, all 0 in reset     rst_n low     Run C2
==========================  =================  ====================  ===================================  ============  ===========
partition status write      _1156_ (nor2b)     A at 0                u_rx_pipeline.status_write_enable    unchanged     listed miss
partition status read       _1159_ (and2)      A at 1                u_status_port.ram_read_enable        unchanged     listed miss
partition overhead write    _1161_ (nor2b)     A at 0                u_rx_pipeline.overhead_write_enable  unchanged     listed miss
partition overhead read,    _1166_ (nor2b)     A at 0                u_byte_locator.read_valid,           unchanged     listed miss
and the pointer read                                                 v_byte and phase[1]
observation
partition pointer read MEN  _1171_ (and3)      B at 1, the second    u_byte_locator.read_valid,           unchanged     listed miss
                                               stage of              v_byte and phase[1]
                                               u_rx_reset_sync
partition pointer write     _1169_ (nor2b)     A at 0                u_rx_pipeline.pointer_write_enable   unchanged     listed miss
top state banks 0 to 3      _04626_, _04684_,  reset_n of            173, u_sweep.init_done and           changed to 1  caught
                            _04711_, _04734_   u_sys_reset_sync at   init_address among them
                                               1 (at 0 where
                                               inverted)
top provisioning banks,     _04363_ (nand2)    A at 1, the second    8, u_sweep.init_done among           unchanged     listed miss
MEN                                            stage of              them
                                               u_sys_reset_sync,
                                               beside NOT scan_mode
top provisioning banks,     _08173_ (a21oi)    B1 (NOT reset_n) at   the same 8                           changed to 1  listed miss
observation                                    0, one term for both
                                               banks
==========================  =================  ====================  ===================================  ============  ===========

The listed misses of the partition and at the provisioning MEN gates end as
unexcited, the gate's output equal to the reference's at every capture edge.
The one of the provisioning observation term ends as unobserved, the gate's
output different at every capture edge with rst_n low through it and every
unloaded bit as the reference's.

In the partition every enable comes from registers that the same reset
clears, so every enable is 0 while rst_n is low and the held reset input
changes no gate output. C3 shows this for all six gates of the partition
netlist, and each fault run of C2 shows the gate's output equal to the
reference's at all 1,792 capture edges. These faults are redundant in
capture. Out of scan mode the enable registers take the same reset_n as the
gate, so the input is redundant there as well, which was read from the RTL
and not run. The pointer read gate is merged with the scan term into its MEN gate, whose reset
input is the second synchronizer stage, so scan mode also holds it off. Its
observation shares the overhead read gate.

At the top the premise does not hold. u_sweep.init_done is cleared by the
reset, so the initialization sweep is active and enables every state bank
and both provisioning banks while rst_n is low (init_address is cleared as
well). A held reset input of a state bank gate then takes the gate's output
to 1, and the bank enable observation register captures the change, so the
four state bank faults are caught. The provisioning banks' MEN gates take the
reset from the synchronizer's second stage in a NAND with NOT scan_mode, so
scan mode holds that input off (unexcited). In the observation logic
synthesis gave both provisioning banks one reset term (_08173_), whose
output combines with the other gate into the parity that the register
samples. Held inactive, it changes _08173_ at all 32 capture edges with
rst_n low, but both banks are enabled in reset, so their parity is 0 with and
without the fault and no unloaded bit differs. No capture pattern can change
this, because the reset that excites the fault also fixes both enables.

Release 1.6's top netlist caught the observation term's held reset input.
In release 1.7's top netlist (R016) synthesis put the reset after the XOR of
the two banks' enables (_04669_, a NAND2 with the reset on B). Both banks
are enabled while rst_n is low, so the XOR is 0 and the held input changes
no output, and the fault ends as unexcited, a listed miss again. The gate
names in this section are those of the netlists of their runs. make
capture-test-faults finds each gate in the netlist under test (section 4.2).

make sram-gate-reset-fault checks the reader itself. It removes the reset of
u_rx_pipeline.status_write_enable in a copy of the partition netlist, and the
reader must then report the status write gate as able to act. In C3 it did
(1 of 6 reset inputs), and the reader exits 1 at the top, where the four state
bank gates and the provisioning observation term act.

4.2 Finding the Gates
---------------------

Synthesis numbers its cells anew in every run, so a fault on a reset select,
the rx reset source or an SRAM enable gate names a rule in place of an
instance. checks/capture_fault.py applies the rule to the final netlist
under test. It reads each cell's function and reset pins from the cell
library and follows buffers in both directions. A rule that places a reset
input also gives its pin and its inactive level, which is the level out of
reset with scan_mode low. make capture-fault-gates lists the gate that each
rule finds, and fails where a rule finds no gate or more than one. make
capture-test-faults runs it first, so such a netlist stops the target before
any simulation.

The rules are listed below.

========  ==============================  ==============================================
Rule      Faults                          Gate found
========  ==============================  ==============================================
select    line_sys_sync_output,           the one cell on the output of the
          line_rx_sync_output,            synchronizer's second stage whose output
          line_rx_chip_sync_output,       reaches the reset pin of a flop (the reset
          top_sys_sync_output             select)
driver    line_loss_reset                 the cell behind the buffers on the reset pin
                                          of u_rx_reset_sync.stage1 (the rx reset
                                          source)
enable    top_state0_gate to              the reset input of the enable gate of one
          top_state3_gate, the six        SRAM pin (u_state_bank0.u_macro/A_MEN and so
          partition gates of section      on), traced as in section 4.1. Where the
          4.1, top_provision_gates        reset enters that enable twice, the input
                                          that scan mode does not hold off is taken.
                                          Both provisioning banks share one gate,
                                          which is found from u_prov_bank0.
observe   top_provision_observe_gate      the reset input in the cone of the D pin of
                                          u_bank_enable_observe.observed that is the
                                          reset input of no MEN pin
========  ==============================  ==============================================

make capture-fault-gates ran at commit 1b8ee92 on the netlists listed
below.

================================  ==============================================
Netlists                          Gates found
================================  ==============================================
release 1.7 (R016)                all 17, each the instance, pin and value that
                                  release 1.7's fault list named
release 1.5, hand-off copies      all 17, each the gate that runs C2 and C3 named,
                                  with other numbers and, at state bank 2, the
                                  other polarity (A of a NOR2 held at 0)
release 1.6                       16 as its fault list named them, among them
                                  two state bank gates held at 0 (A of a NOR3).
                                  The observation rule finds two gates, one reset
                                  term for each provisioning bank, so the target
                                  fails there.
later top synthesis from main     all 17. The MEN of state bank 2 also takes the
(top SHA-256 31d2926a1b65b361)    provisioning banks' shared reset and scan
                                  term, and the enable rule takes the bank's own
                                  gate, as at the other three banks. That fault
                                  alone, run by make capture-test-faults at
                                  commit 540b65a, was caught (mismatch 32).
================================  ==============================================

make capture-fault-gates-fault checks the rules themselves. It ties the
reset pin of u_rx_reset_sync.stage1 in a copy of the partition netlist and
A_MEN of u_state_bank0.u_macro in a copy of the top netlist. make
capture-fault-gates must then fail on exactly line_loss_reset (no driver),
top_state0_gate (no gate) and top_provision_observe_gate (two gates, since
the gate of state bank 0 now enables no MEN pin). On R016's netlists it did.

5 Not Covered
=============

The items below are outside this test.

==================================  ==============================================================
Item                                Reason
==================================  ==============================================================
fault coverage                      No ATPG tool is in the flow, so no stuck-at coverage is
                                    measured and the random patterns are no ATPG pattern set.
                                    Random patterns reach a narrow condition sparsely. In an
                                    earlier run of this test (release 1.2's partition against
                                    release 1.1's pre-scan netlist, at commit 75ba69b) a one-term
                                    logic change was seen in 48 of 1,024 patterns.
reset input of the SRAM enable      In the partition and at the provisioning banks' MEN gates the
gates                               fault cannot change the gate's output in scan mode, and at
                                    the top's observation logic one fault acts on both
                                    provisioning banks and is masked in the observed parity
                                    (section 4.1).
capture timing                      The test runs without delays. The hold of a capture cycle,
                                    and the recovery and removal of rst_n at the reset pins, are
                                    not simulated.
errors common to both netlists      The reference is the synthesis netlist, so a synthesis error
                                    against the RTL is not seen here. The equivalence checks cover
                                    that step.
functional outputs                  Only the chained flops are compared. The levels' data outputs
                                    are not compared, and scan_out is not read in the capture
                                    cycle.
transition and launch-on-capture    One capture pulse a pattern, so no at-speed or two-pulse
                                    pattern is run.
mode changes                        scan_mode stays 1, so scan entry and exit and the functional
                                    leg of each reset select and clock mux are not tested.
SRAM arrays                         MEN is low in capture, so the arrays and their write and read
                                    paths are not exercised. Their BIST inputs are tied off.
spare flops                         The 3 spare flops of the partition and 10 of the top are on
                                    no chain and are not compared.
partition copies                    The top runs one partition netlist in four copies.
==================================  ==============================================================
