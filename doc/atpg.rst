=======================================
Avesta-VTSEL Stuck-At Test Coverage
=======================================

1 Method
========

Stuck-at coverage is counted on each level's final scanned netlist, with
the partition vtsel_line alone and the top vtsel_top with its four partition
copies flattened in. Patterns follow the tester's procedure of the
integration notes (section 8.1): every chain loaded, the data inputs set,
scan_en at 0, one scan_clk pulse and the unload, with scan_mode at 1
throughout. A project fault simulator (checks/atpg/faultsim.cpp) simulates
256 patterns at once on the combinational logic between the scan cells, and
a SAT solver (python-sat, CaDiCaL) takes each fault that random patterns
leave and either finds a pattern for it or proves that none exists. make
atpg-coverage runs both levels, and the target is a test coverage of at
least 95% at each.

1.1 Fault Model
---------------

The fault list holds both stuck-at values on every pin of every standard
cell, with no collapsing, so a pin and the net that it drives or reads count
as separate faults. Cell functions come from the kit's typical Liberty file.
The SRAMs are black boxes, and their macro pins hold no fault. The frame
models the special cells as listed below.

=====================  ==================================================================
Cell                   Model in the capture frame
=====================  ==================================================================
scan flop              next state RESET_B AND (CLK pulse ? (SCE ? SCD : D) : Q), the
(sg13g2_sdfrbpq)       loaded state as Q
clock gate             GCLK pulses where CLK pulses and GATE OR SCE is 1, the latch
(sg13g2_slgcp_1)       value of the capture cycle
clock tree             a net is 1 where it carries the pulse. Buffers, delay cells and
                       the clock muxes pass it, and an inverter of the tree passes it
                       too, since every clock pin sees an even number of them (the
                       model checks this). A stuck-at 1 on a clock net stops the pulse
                       as a stuck-at 0 does.
SRAM read data         unknown. The registers that capture it are masked at unload
                       (integration notes, section 8.3), and the model checks that the
                       read data reach no other observed point.
tie cells              constant sources
spare cells            included. Their outputs drive nothing, so their faults are unused
                       or tied.
=====================  ==================================================================

The pins are held as listed below. The partition's data outputs count as
observed, since they feed the top's logic, and its data inputs as set by the
pattern. The top's data outputs are not observed, since the procedure strobes
only scan_out.

==================  ================================  ==================================
Pin                 vtsel_line                        vtsel_top
==================  ================================  ==================================
scan_mode           1                                 1
scan_en             0 in capture, 1 in the chain      0 in capture, 1 in the chain
                    test                              test
rst_n               1, or 0 in a reset pattern        1, or 0 in a reset pattern
clocks              rx_clk and sys_clk pulse          scan_clk pulses, sys_clk and
                                                      rx_clk0..3 at 0
data inputs         pattern                           pattern
data outputs        observed in capture patterns      not observed
==================  ================================  ==================================

1.2 Frames
----------

Three frames are simulated. The chain test shifts with scan_en at 1, and
each flop's next state and each scan_out pin are observed. 1,024 random
states stand for a flush of random data, so faults on the scan inputs, the
scan enable tree, the scan wiring and the clock tree count as detected only
where this simulated shift shows them. The capture frame applies the
procedure's single capture pulse. A reset pattern holds rst_n low through
the capture cycle and pulses no clock, so each flop whose RESET_B goes low
unloads 0. Reset patterns are every eighth random block by default
(ATPG_RESET_PATTERNS), for a netlist in which rst_n controls the resets in
scan mode. Release 1.4's procedure keeps rst_n high, so its netlists are run
with ATPG_RESET_PATTERNS=0.

1.3 Patterns
------------

Random blocks of 256 patterns run until 16 blocks in a row detect nothing or
512 blocks have run, and only the patterns that first detect a fault are
kept. Each remaining fault then goes to the SAT solver on its fanout cone
and the logic that feeds it, first with the capture frame's held pins, then
with the reset frame's. A pattern found is fault-simulated in batches of 256
against every open fault, and the run stops if the simulator does not
confirm the fault that the pattern was made for. Where no frame has a
pattern, the solver tries again with every input free and every flop,
output and SRAM input observed, which separates redundant logic from logic
that the procedure cannot test. The conflict budget is 20,000 a call, and a
fault that exceeds it is counted as not detected.

1.4 Classes
-----------

Each fault ends in one of the classes below. Test coverage is the detected
faults over the testable ones, which are all faults but the unused, tied and
redundant classes. Fault coverage is the detected faults over all faults.

=====  ======================================================================
Class  Meaning
=====  ======================================================================
DC     detected by the simulated chain test
DT     detected by a capture pattern
DR     detected by a reset pattern
UU     unused: no path from the fault to any flop, output or SRAM input
TI     tied: the stuck value equals the value that tie cells fix at the site
UR     redundant: no pattern detects it even with every input free
AU     untestable in the procedure: the held pins or the black boxes stop it,
       found by constant propagation of the held pins or by the solver
ND     not detected, solver budget exhausted
=====  ======================================================================

The untestable faults are split by cause in each report. A fault that only
reaches SRAM inputs is untestable because the SRAMs are disabled in scan mode
and their inputs are not observed. Tie cells that drive SRAM inputs, most of
them on the BIST pins that the wrappers tie off, are counted apart from logic.

2 Runs
======

Each level writes its report, the full fault list with the class and the
detecting pattern of each fault (faults.txt) and the pattern set
(patterns.txt) to build/checks/atpg. The targets are listed below.

===================  =====================================================================
Target               Action
===================  =====================================================================
atpg-coverage        both levels. Fails when a level has no figure or lies below
                     ATPG_TARGET (95%).
atpg-fault           the partition with a redundant gate planted in front of one D pin
                     (section 4). Passes when the planted redundant faults come out as
                     redundant and the gate's testable fault as detected.
atpg-crosscheck      a sample of each level's verdicts against gate-level simulation
                     (section 4)
===================  =====================================================================

The venv for the solver (build/atpg/venv) and the simulator binary are made
by the targets. ATPG_THREADS (4), ATPG_SEED (1) and ATPG_RESET_PATTERNS (8)
set the run.

3 Results
=========

The runs are listed below, with four threads (ATPG_THREADS) and seed 1. Run
A1 takes release 1.4's final netlists (commit 67abf2c), and run A2 the final
netlists of the change in which rst_n controls the resets in scan mode and a
register per clock domain observes the SRAM enables. Each run's netlists were
copied into the build folder and named with CHECK_LINE_DIR and CHECK_TOP_DIR.

====  ======================================  =======  ==========================================
Run   Netlists                                Commit   Command
====  ======================================  =======  ==========================================
A1    release 1.4                             5bbac3b  make atpg-coverage ATPG_RESET_PATTERNS=0
A2    rst_n in scan mode, enables observed    1f1b9f4  make atpg-coverage
====  ======================================  =======  ==========================================

A2 gave the same fault lists and patterns at commit 5bbac3b, before reset
patterns stopped observing the outputs (section 4).

The figures of each level are listed below. Every fault of the list was
simulated, so no figure is a sample, and the solver aborted on none.

===============================  =========  =========  =========  =========
Figure                           A1 line    A1 top     A2 line    A2 top
===============================  =========  =========  =========  =========
cells                            2,922      22,672     2,911      22,663
chained flops, masked            428, 80    4,406,     430, 80    4,415,
                                            480                   480
faults                           16,580     145,430    16,578     145,530
patterns, random and SAT         296 + 178  1,849 +    300 + 177  1,814 +
                                            994                   1,110
DC chain test                    4,464      47,540     4,539      48,250
DT capture                       8,550      74,577     8,479      74,217
DR reset                         0          0          546        5,644
UU unused                        87         638        91         654
TI tied                          780        4,048      782        4,058
UR redundant                     93         470        107        540
AU untestable                    2,606      18,157     2,034      12,167
ND not detected                  0          0          0          0
testable                         15,620     140,274    15,598     140,278
test coverage                    83.32%     87.06%     86.96%     91.33%
fault coverage                   78.49%     83.97%     81.82%     88.03%
run time                         13 s       117 s      14 s       113 s
===============================  =========  =========  =========  =========

The untestable faults are split by cause below.

=================================================  ========  ========  ========  ========
Cause                                              A1 line   A1 top    A2 line   A2 top
=================================================  ========  ========  ========  ========
observable only at SRAM inputs, logic              1,058     6,910     970       6,306
observable only at SRAM inputs, tie cells          670       3,256     670       3,256
reset network                                      607       6,093     109       656
D pins of the masked registers                     160       960       160       960
blocked by scan_mode or scan_en                    111       744       125       807
clock network                                      0         30        0         30
observable only at outputs that are not strobed    0         164       0         152
=================================================  ========  ========  ========  ========

Neither level reaches the target of 95%. In A2 the partition needs 1,255
more detected faults and the top 5,154. The SRAM input class alone holds
1,640 faults of the partition and 9,562 of the top, since the SRAMs are
disabled in scan mode and nothing observes their address, data, write enable
and BIST inputs. Counted as detected, they would give 97.47% and 98.14%.
Observing the logic part alone would give 93.18% and 95.82%. What would
raise the figure is a change of the design that observes the SRAM inputs in
scan mode, such as a parity register over each SRAM's inputs like the one
over the enables, or a scan-mode path from each SRAM's inputs to its read
data registers, which would also remove the masks and their 960 D pin
faults at the top. With rst_n in control of the resets, the reset network
class fell from 6,093 to 656 faults at the top. What is left there is
mostly the reset pins of the masked registers and the reset input of each
SRAM enable gate, which no observed register follows while rst_n is low.

Three attempts at the target were made, each of a different kind, and the
row stays open with the figures of A2. The table below lists them.

=======  ==============================================  ===============================================
Attempt  Kind                                            Result
=======  ==============================================  ===============================================
1        the open DFT toolchain's ATPG on the partition  no result at this size (section 5)
2        random patterns with a SAT top-up on every      every testable fault detected (0 left by the
         fault left, in the tester's procedure           solver), so no pattern can raise the figure
3        test logic: every reset under rst_n in scan     partition 83.32% to 86.96%, top 87.06% to
         mode and the SRAM enable gates observed         91.33% (A1 against A2)
         (release 1.5)
=======  ==============================================  ===============================================

On the final netlists of release 1.7 (run R016, commit 5bb13ba), whose
SRAMs' tied pins share their tie cells, make atpg-coverage gave the figures
below. The faults of the tie cells at SRAM pins fell from 670 and 3,256 to
92 and 462, and the search gave up on 3 faults of the partition and 12 of
the top, which count as not detected.

===============================  =========  =========
Figure                           R016 line  R016 top
===============================  =========  =========
cells                            2,354      19,729
faults                           15,522     139,554
patterns, random and SAT         342 + 152  2,025 +
                                            896
DC chain test                    4,392      47,038
DT capture                       8,560      74,452
DR reset                         536        5,628
UU unused                        87         638
TI tied                          204        1,264
UR redundant                     134        659
AU untestable                    1,606      9,863
ND not detected                  3          12
testable                         15,097     136,993
test coverage                    89.34%     92.79%
fault coverage                   86.90%     91.09%
===============================  =========  =========

Of the untestable faults, 1,106 of the partition and 6,806 of the top are
logic observable only at SRAM inputs. Neither level reaches 95%, and the
row stays open.

A fourth kind, an observation register over the SRAM inputs, did not fit the
partition of release 1.6. Its parity over the 116 distinct SRAM input nets
of the partition takes about 115 two-input XOR gates of 14.5 um2 each, about
1,670 um2, which would have raised the partition's utilization from 53.92%
to about 54.2%, above the 52% +- 2 of the floorplan check, in an outline
that the chip's floorplan holds. Release 1.7 recovered 4,719 um2 of the
partition's cell area (53.43%, run R016), which keeps room for it as a later
change. At the top, whose cell area is within its goal, it would fit, and
would give about 98% (95.82% with the tie cells left out), at the cost of a
layout and sign-off of both levels again.

4 Checks of the Tool
====================

make atpg-crosscheck takes 10 faults that the run detected and 10 that it
did not, at random among each level's own cells, since a fault in the
partition module would be in all four copies at the top. Each fault is tied
in a copy of the final netlist (checks/atpg/plant.py), and the copy runs in
the project's simulator with the kit's cell and SRAM models, without delays,
on atpg_pattern_tb, which loads and unloads every pattern through the
chains. A detected fault runs the pattern that the run names for it, and an
undetected one every pattern of the run. The unfaulted netlist runs every
pattern, and every observed bit it unloads is compared with the fault
model's response, as is every observed bit of each faulted copy. The runs
are listed below.

====  =========  ===========  =======  ==============================================  ======
Run   Netlists   Level        Faults   Result                                          Time
====  =========  ===========  =======  ==============================================  ======
C1    A1         vtsel_line   20       all agree, the unfaulted netlist equals the     14 s
                                       model on 348 flops and 27 outputs in each of
                                       474 patterns
C2    A1         vtsel_top    20       all agree, the unfaulted netlist equals the     22 min
                                       model on 3,926 flops in each of 2,843
                                       patterns
C3    A2         vtsel_line   20       all agree, the unfaulted netlist equals the     15 s
                                       model on 350 flops and 27 outputs in each of
                                       477 patterns
C4    A2         vtsel_top    20       all agree, the unfaulted netlist equals the     27 min
                                       model on 3,935 flops in each of 2,924
                                       patterns
====  =========  ===========  =======  ==============================================  ======

C1 and C2 ran at commit 12d9b45 and C4 at commit 5bbac3b, each on a coverage
run whose fault list and patterns equal those of A1 or A2, and C3 at commit
1f1b9f4. Over the four runs, 37 of the sampled faults were detected by
capture patterns and 3 by reset patterns, and of the undetected ones 38 were
untestable and 2 redundant.

The first run of C3, at commit 5bbac3b, failed. Every sampled verdict
agreed, but 96 output bits of the partition's reset patterns differed from
the fault model, in the unfaulted netlist as in the faulted copies. The
bench strobes the outputs while rst_n is low, after the flops have cleared,
and the frame evaluated them from the loaded state. Reset patterns now
observe only the unloaded flops, and C3 at commit 1f1b9f4 compares the
outputs of capture patterns alone. The A2 figures did not change.

make atpg-fault puts OR(n, AND(n, NOT n)) in front of the D pin of
u_config_shadow.shadow[3] in a copy of the partition's netlist, where n is
the net that the pin read. The OR input from the AND, the AND output at 0 and
the inverter's pins cannot be detected, and the OR's other faults can. On A1's
partition (commit 5bbac3b, 12 s) and A2's the run classed OR input B stuck-at 0 and AND
output stuck-at 0 as redundant, with the other undetectable faults of the
three cells, and OR input B stuck-at 1 as detected by a capture pattern. A2's
run was at commit 1f1b9f4.

5 Open DFT Toolchain
====================

The open DFT toolchain fault-dft 0.9.4 (Python 3.11 wheel, with pyverilog
1.3.0, driving Icarus Verilog 13) was tried first, in a venv of the build
folder, on release 1.4's partition. Its cut step turned the flops into ports
once the three spare flops, which have no Q connection, were taken out of a
copy of the netlist. Its ATPG step was then run three times in about 17
minutes, as listed below.

====  ===============================================  ===========================================
Run   Input                                            Result
====  ===============================================  ===========================================
1     the cut netlist                                  1,590 elaboration errors in its own
                                                       testbench, which names escaped instances
                                                       such as u_overhead_ram.u_macro_159 as
                                                       hierarchical paths
2     every escaped name made plain                    6,645 fault sites in 2,455 gates and 875
                                                       ports, then golden outputs with unknown
                                                       bits from the SRAM models, and a stop by an
                                                       illegal-instruction trap after 62 s
3     as 2, SRAM models replaced by stubs that drive   no result within the 15-minute limit
      0, on four CPUs
====  ===============================================  ===========================================

It simulates its vectors in Icarus Verilog fault site by fault site, and it
has no way to treat the SRAM outputs as unknown with their capturing
registers masked, so it cannot serve at this size. The own fault simulator
stands in for it.

6 Not Covered
=============

The items below are outside this count.

==============================  ==============================================================
Item                            Reason
==============================  ==============================================================
transition faults               One capture pulse a pattern, as the procedure allows, so no
                                at-speed fault is modelled.
SRAM arrays and their pins      black boxes. The arrays are left to a memory test, which the
                                tied BIST inputs do not reach from the pins.
scan entry and exit             scan_mode stays 1 in every frame. Faults that only a change
                                of scan_mode shows are in the untestable class.
pattern compaction              Patterns are kept where they first detect a fault, with no
                                merging of test cubes.
timing                          The frames are zero-delay.
==============================  ==============================================================
