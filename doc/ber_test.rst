=======================================
Avesta-VTSEL BER Detector Test
=======================================

1 Test Bench
============

The BER test runs one line partition (vtsel_line) with the kit's functional
SRAM models in Verilator, and checks SD-V and SF-V against the BER detector
model package (vtsel_ber_model_pkg) written from the specification (sections
5.1 to 5.3.1 and 5.5) and the interface document (section 5). The bench top is
vtsel_ber_tb. sys_clk runs at 8.573 ns and rx_clk at 12.859 ns with a start
offset drawn from the seed. +test selects one of three runs and +seed=N draws
every random choice, so a run is repeated exactly by its seed.

The bench reads every status word through the partition's status read port,
twice on consecutive cycles as the selector does. As an own test it also reads
the overhead context words from the SRAM model, and one run loads the port's
multiframe counter (section 3.3). A run ends with BER PASS, or with BER FAIL
and the count of failed checks, and each failed check prints one BER FAIL line.
A watchdog ends a run that exceeds its length in simulated time by 10%, and
make stops a run after 900 s of wall time.

2 Stimulus
==========

2.1 Compact Stream
------------------

The stream is the compact stream of the verification document (section 3):
frames of one row (1,080 bytes) and multiframes of two frames, the V1 frame
with line_v1 and the V2 frame. A multiframe takes 2,160 rx_clk cycles. Every
VT carries a normal pointer (NDF 0110, size 11) to payload position 0, 1, 78
or 79, drawn per VT, a label of 2 to 7 drawn per VT, and a V5 with the BIP-2
over the bytes sent since the last V5. Each VT therefore has one V5 and three
other payload bytes in every multiframe.

Errors are flipped bits in the three payload bytes other than V5. The V5 is
always sent clean, so the label and RDI-V stay settled and each BIP-2 bit
covers exactly 12 error-carrying bits. The bench counts the mismatches of
every V5 from the bits it flipped, and the model takes these counts.

2.2 Error Scaling
-----------------

A BIP-2 bit of a full multiframe covers 416 bits, so at a bit error ratio p
it mismatches with probability q = (1 - (1 - 2p)^416) / 2. In the compact
stream the same bit covers 12 bits, so errors are placed at the per-bit ratio
p' = (1 - (1 - 2p)^(416/12)) / 2, which gives each BIP-2 bit the mismatch
probability q of a full multiframe at ratio p. The gaps between errors of a
VT are drawn from the geometric distribution of p'. The ratios used are
listed below, with the mean count of one window.

===========  ==========  ===========  ======================  ========================
Ratio p      q           p'           Mean, SF 1E-3 window    Mean, SD 1E-5 window
                                      (2^6 multiframes)       (2^12 multiframes)
===========  ==========  ===========  ======================  ========================
1.25E-3      0.3235      0.04156      41.41                   saturated
5E-4         0.1702      0.01705      21.79                   saturated
1E-4         0.03992     0.003455     5.11                    saturated
1.25E-5      0.005173    0.0004332    0.66                    42.38
1E-6         0.0004158   0.00003467   0.05                    3.41
===========  ==========  ===========  ======================  ========================

The ratio 5E-4 is used only by the deliberate fault flap (section 7).

2.3 Start and Configuration
---------------------------

After a chip reset the bench polls VT 0 until port_override is 0, then starts
the stream on a V1 frame. The partition acquires every pointer from the
stream. The model starts at multiframe 8 with the first configuration write,
and no errors are sent before it. Configuration writes are issued about 100
rx_clk cycles into a V1 frame, so that the rx copy changes well after the
multiframe start and before the first V5 of the multiframe (column 396). The
V5s of that multiframe and of the two after it are resynchronized (section
5.3.1). Counter loads are written about 100 rx_clk cycles into a V1 frame.

3 Runs
======

3.1 Random Errors
-----------------

The run random sets SF-V at 1E-3 and SD-V at 1E-5 with real windows (bit 15
at 0) and sends random errors for 16,386 multiframes, which are four SD
windows of 2^12 multiframes and 256 SF windows of 2^6. The VTs are divided
into the eight groups below, 42 VTs each (VT v in group v mod 8), so that all
ratios run at once.

=====  ==============================================================  =========
Group  Ratio                                                           Changes
=====  ==============================================================  =========
0      1E-4, then 1.25E-3 and 1E-4 in turn for 512 multiframes each    at SF
       from multiframe 64                                              window ends
1      as group 0, from multiframe 96                                  mid-window
2      1.25E-5 up to multiframe 8192, then 1E-6                        at SD
                                                                       window end
3      1E-6, 1.25E-5 from multiframe 2048, 1E-6 from 10240             mid-window
4      1.25E-5                                                         none
5      1E-6                                                            none
6      1E-4                                                            none
7      no errors                                                       none
=====  ==============================================================  =========

A ratio of 5E-4 or more calls for SF-V, and a ratio of 1.25E-5 or more for
SD-V, so the SF-level ratios also hold SD-V, whose count they saturate.

3.2 Test Windows
----------------

The run test_windows sets bit 15, so every window is 2^5 multiframes, and
plants exact error counts in five configurations that cover all eight
settings. Each configuration runs for nine windows. A preliminary setting is
written at multiframe 8, so that every configuration below starts with a
change.

=============  ======  ======  ==========================
Configuration  SF      SD      Written at multiframe
=============  ======  ======  ==========================
1              1E-3    1E-5    49
2              1E-4    1E-6    337
3              1E-5    1E-7    625
4              1E-3    1E-8    913
5              1E-4    1E-9    1,201
=============  ======  ======  ==========================

The VTs take three roles by v mod 3: counts set by the SF setting's T and C,
counts set by the SD setting's, and a random count of 0 to 64 in every
window, which is checked against the model only. The windows of one
configuration carry the counts below, with T and C of the role's setting.

======  =============================================================  ===========
Window  Count                                                          Defect after
======  =============================================================  ===========
1       30 errors in the 16 V5s before the change, none in the three   held, or set
        resynchronized V5s, then T (configuration 1), none (from a     at T
        set defect) or between C and T (from a clear one)
2       C                                                              0
3       T - 1                                                          0
4       T                                                              1
5       between C + 1 and T - 1                                        1
6       C + 1                                                          1
7       C                                                              0
8       between C + 1 and T - 1                                        0
9       64, the count saturating at 63 (SF) or 31 (SD), in             1 or 0
        configurations 1, 3 and 5, or 0
======  =============================================================  ===========

Window 1 therefore shows that counts from before a change are not judged
(configurations 3 and 5 start clear with 30 errors before the change and
stay clear), that a partial window never clears (configurations 2 and 4 start
set and stay set) and that it declares at T (configuration 1).

3.3 Long Windows
----------------

The settings SF 1E-4 and 1E-5 and SD 1E-6 to 1E-9 have windows of 2^9 to 2^26
multiframes, up to 9.3 hours, which no simulation here can run. The run
long_windows sets each of them with real windows, paired with a setting of
the other defect, and loads the port's multiframe counter (the register
multiframe_count of the rx pipeline) three times, so that the windows under
test end a known number of multiframes after a load. For a target with window
2^k, starting at the configuration write in multiframe S, the loads are the
following.

======  ===============  ===================================================
Load    Multiframe       Counter value
======  ===============  ===================================================
1       S + 3            bit k changed, random lower and upper bits: ends the
                         partial window after the resynchronization; for SD
                         1E-6 (window 2^16) bits 15:0 are 7fff, so that the
                         carry into bit 15 one multiframe later ends no window
2       S + 5            bit k changed again, lower bits 2^k - 40: ends a
                         whole window with no errors, so the defect is clear,
                         and bit k next changes 40 multiframes later
3       end + 3          bit k kept, lower bits 2^k - 40: the next window
                         also ends 40 multiframes after the load
======  ===============  ===================================================

The VTs take six roles by v mod 6, with the counts below planted in the
window after load 2 and in the window after load 3.

====  ==========================================  ==========================================
Role  First window                                Second window
====  ==========================================  ==========================================
0     T before the end: declare                   C: clear
1     T - 1: no declare                           between C and T: stays clear
2     T - 1, and 1 on the ending V5: declare      C + 1: stays set
3     T - 1, and 2 on the V5 after the end:       T - 2 more: declare
      no declare
4     2 on each of 39 V5s, saturating at 63       none: clear
      (SF) or 31 (SD): declare
5     none                                        none
====  ==========================================  ==========================================

The targets are listed below with the counter values at which their windows
ended in the run of section 5 (seed 1).

=======  ======  =======  ==================  ==========================
Target   Window  Other    Ends at counter     Note
                          (hexadecimal)
=======  ======  =======  ==================  ==========================
SF 1E-4  2^9     SD 1E-6  c6d600, c6d800
SF 1E-5  2^12    SD 1E-7  5b58000, 5b59000
SD 1E-6  2^16    SF 1E-4  620000, 630000
SD 1E-7  2^19    SF 1E-5  7180000, 7200000
SD 1E-8  2^22    SF 1E-4  2c00000, 3000000
SD 1E-9  2^26    SF 1E-5  4000000, 0          the counter wraps at 2^27
=======  ======  =======  ==================  ==========================

4 Checks
========

The checks are listed in the table below.

==========================  ===============================================================
Check                       Rule
==========================  ===============================================================
status word                 every VT is read once a multiframe, after its V5: both reads
                            agree, parity over the word and the VT's entry is odd, AIS-V
                            and LOP-V are 0, port_override is
                            0, and SD-V and SF-V equal the model's
overhead context            count, epoch, partial flag and defect of SD and SF in the SRAM
                            model equal the model's, at the same reads
planted counts              test_windows and long_windows: SD-V and SF-V of the role VTs
                            as listed in sections 3.2 and 3.3, and in long_windows the
                            count T and the saturated count (63 for SF, 31 for SD) one V5
                            before the end, 0 at the end and the 2 carried into the next
                            window
window ends                 random: SD-V or SF-V changes only at a window end of its
                            setting, counted by the bench from the multiframes
no flapping                 random: a change goes only to the defect that the ratio of
                            the window calls for
declare and clear time      random: each change of ratio is followed by the called-for
                            defect by the end of the first whole window after it, or at
                            most two windows later; more late changes than P(Binomial(n,
                            0.01) > L) < 1E-6 allows, for the G.806 probability of 0.99,
                            fail the run
stimulus scaling            random: the mean count of whole windows at each ratio is
                            within five standard errors of 2 x 2^k x q
configuration load          pcfg_busy is 0 before a write and falls within 200 cycles
start and end               port_override clears after the fill, every run makes status
                            checks, the planted runs make planted-count checks, and the
                            status reads of a group end within their frame
==========================  ===============================================================

5 Results
=========

make ber-test builds the bench and runs the three runs in parallel, one
simulation thread each, with BER_SEED (default 1). It passes only when each
log ends in BER PASS. With seed 1 all three passed, with the figures below.

==============  ===========  ==============  ===================  =============
Run             Multiframes  Status reads    Planted-count        Seconds
                                             checks
==============  ===========  ==============  ===================  =============
random          16,386       5,503,344       0                    64.2
test_windows    1,474        492,912         316,064              8.4
long_windows    556          184,464         176,064              3.4
==============  ===========  ==============  ===================  =============

The whole of make ber-test took 74.6 s of wall time from an empty object
folder, about 10 s of it the build, so the SD 1E-5 window runs in full at its
real length. The machine was shared with other jobs during the run.

The changes of ratio in the random run were followed as listed below (seed
1). A change is resolved after the window end that shows the called-for
defect, counted from the change. Changes at a window end have their first
whole window at end 1, and changes mid-window at end 2.

=========================  =======  ===========  ===========  =====  ======
Change                     Changes  Resolved at  Resolved at  Late   Limit
                                    end 1        end 2
=========================  =======  ===========  ===========  =====  ======
SF-V declare at 1.25E-3    1,344    1,128        216          0      34
SF-V clear at 1E-4         1,344    673          671          3      34
SD-V declare at 1.25E-5    252      249          3            0      13
SD-V clear at 1E-6         84       41           42           2      8
=========================  =======  ===========  ===========  =====  ======

A change still open when the run ends counts as late once its first whole
window has passed, and one of the two late SD-V clears was such a change. No
defect changed outside a window end or against its ratio. The mean counts of
whole windows are listed below.

=======================  =======  ========  ==========
Window and ratio         Windows  Mean      Expected
=======================  =======  ========  ==========
SF 2^6 at 1E-4           20,706   5.13      5.11
SF 2^6 at 1.25E-3        10,080   41.52     41.41
SD 2^12 at 1E-6          252      3.28      3.41
SD 2^12 at 1.25E-5       210      41.85     42.38
=======================  =======  ========  ==========

The random run was also made with seeds 2, 3 and 4
(build/ber/obj/vtsel_ber_tb +test=random +seed=N), each passing in 67 to 75 s
with the three seeds in parallel. Late changes were 1 to 3 for SF-V clears, 0
to 1 for SD-V clears and 0 for declares, and the SD 1.25E-5 means were 41.92
to 42.13 against 42.38, each within its check. Section 6 sets these four seeds
beside 100 further ones.

6 Window Means over Seeds
=========================

6.1 Expectation
---------------

The window counts of the random run are summed by the bench from the bits it
flipped, not read from the partition. The partition's count is held equal to
the model's, which takes the same mismatches, by the overhead context check at
every read, so a fault in the partition's counting fails that check and
cannot move a window mean.

Every error-carrying bit of a VT flips independently at the ratio p' of
section 2.2, with geometric gaps between flipped bits. A BIP-2 bit mismatches
when an odd number of its 12 bits flipped, with probability
(1 - (1 - 2p')^12) / 2, which equals q exactly because
1 - 2p' = (1 - 2p)^(416/12). A whole window of 2^k multiframes at one ratio
therefore counts Binomial(2 x 2^k, q). The plain product of the ratio and the
bits under the BIP-2 bits, 2 x 2^k x 416 x p, is higher, since an even number
of errors under one BIP-2 bit cancels.

The run departs from whole windows at one ratio only where a group's ratio
changes at a window end, which group 0 does at every SF change and group 2 at
multiframe 8192. The ratio changes at the multiframe start, so the last V5 of
such a window already covers 0, 1, 2 or 3 bytes at the new ratio, for a
pointer of 78, 79, 0 or 1. The pooling script (tests/ber/window_means.py)
takes each byte at the ratio of its own multiframe and averages over the four
pointers. The expectations of one seed are listed below.

==================  =======  ===============  ===========  =======  ========
Window and ratio    Windows  2 x 2^k x 416p   2 x 2^k x q  Exact    SE, one
                                                                    seed
==================  =======  ===============  ===========  =======  ========
SF 2^6 at 1E-4      20,706   5.3248           5.1098       5.1193   0.0154
SF 2^6 at 1.25E-3   10,080   66.5600          41.4083      41.3914  0.0527
SD 2^12 at 1E-6     252      3.4079           3.4065       3.4065   0.1162
SD 2^12 at 1.25E-5  210      42.5984          42.3782      42.3772  0.4481
==================  =======  ===============  ===========  =======  ========

The standard error is that of the binomial counts. The boundary V5s lower the
SD 1.25E-5 mean by 0.0010, which is small against any sweep here, but they
move the SF means by -0.0169 and +0.0095, which is 3 and 6 standard errors of
100 seeds, so the sweep is judged against the exact column. One run's scaling
check keeps 2 x 2^k x q, which lies at most 0.62 of one run's standard error
from the exact mean (SF 1E-4), well inside its five.

6.2 Seed Sweep
--------------

Seeds 1 to 4 gave a pooled SD 1.25E-5 mean of 41.99 over 840 windows, 1.75
standard errors below the exact 42.38. One seed's standard error at that ratio
is 0.448, so 100 seeds give 0.045, at which a shortfall of the size seen
(0.39) would stand about nine standard errors out. Seeds 5 to 104 were run as
the deciding sample, apart from the four seeds that raised the question.

make ber-seeds runs the random run once a seed, BER_THREADS at a time, and
pools the window sums of each class. It fails on a missing log, figure or
final line, on a figure line it cannot read, on a seed that ends in BER FAIL,
on a window count other than the schedule's, on a bench expectation other
than 2 x 2^k x q, and on a pooled mean more than five standard errors from the
exact expectation, which is the rule of one run's scaling check. The sweep of
seeds 5 to 104 was the command below, with 4 runs at a time on a shared
machine, and took 1,565 s.

    make ber-seeds BER_SEEDS="5 6 ... 104" BER_SEEDS_DIR=build/ber/seeds_5_104

The pooled means are listed below. z is the distance from the exact
expectation in standard errors, the variance ratio is the sample variance of
the windows over the binomial variance, and the last column counts the seeds
whose own mean lies beyond two standard errors (4.6 in 100 are expected).

==================  =========  =======  =======  ======  =====  ========  =========
Window and ratio    Windows    Mean     Exact    SE      z      Variance  Seeds
                                                                ratio     beyond 2 SE
==================  =========  =======  =======  ======  =====  ========  =========
SF 2^6 at 1E-4      2,070,600  5.1192   5.1193   0.0015  -0.10  1.001     7
SF 2^6 at 1.25E-3   1,008,000  41.3830  41.3914  0.0053  -1.60  0.998     5
SD 2^12 at 1E-6     25,200     3.4212   3.4065   0.0116  +1.27  1.005     5
SD 2^12 at 1.25E-5  21,000     42.3919  42.3772  0.0448  +0.33  1.004     2
==================  =========  =======  =======  ======  =====  ========  =========

All 100 seeds ended in BER PASS. Seeds 1 to 4, run again by make ber-seeds
(BER_SEEDS="1 2 3 4"), gave the figures below, and all four passed.

==================  =======  =======  =======  ======  =====  ========
Window and ratio    Windows  Mean     Exact    SE      z      Variance
                                                              ratio
==================  =======  =======  =======  ======  =====  ========
SF 2^6 at 1E-4      82,824   5.1174   5.1193   0.0077  -0.25  0.990
SF 2^6 at 1.25E-3   40,320   41.3896  41.3914  0.0264  -0.07  1.003
SD 2^12 at 1E-6     1,008    3.3859   3.4065   0.0581  -0.35  1.037
SD 2^12 at 1.25E-5  840      41.9857  42.3772  0.2240  -1.75  0.882
==================  =======  =======  =======  ======  =====  ========

Seeds 1 to 4 also show a low variance ratio at SD 1.25E-5 (0.882, about 2.4
standard errors of the sample variance of 840 windows below 1), which the 100
further seeds do not repeat (1.004).

The pooling script, run on the logs of both sweeps, gives over all 104 seeds
an SD 1.25E-5 mean of 42.3763 against 42.3772 (standard error 0.0439,
z = -0.02), and the other three classes at -0.14, -1.58 and +1.17 standard
errors. The sweep of seeds 5 to 104 ran with the bench of commit 14878a2. The
bench later gained the fault thin_sd (section 6.4), so seeds 5 to 8 were run
again at commit d549131, and their logs were identical to the sweep's apart
from Verilator's closing lines (the source line of $finish and the wall
time).

6.3 Injection Replica
---------------------

The replica (tests/ber/injection_replica.py) repeats the bench's injection
outside the simulator. It uses the bench's xorshift source, seeded as the
bench seeds it, the draw floor(ln(u) / ln(1 - p')), the flipped bits laid over
the three error-carrying bytes of each multiframe in order, and the BIP-2 bits
on the odd and even bit positions. Each stream stands for one VT at a fixed
ratio and has its own source, so the interleaving of the bench's VTs on one
source is not repeated. make ber-replica runs two million windows at each
ratio, with the results below.

==================  =========  =======  ===========  ======  =====  ========
Window and ratio    Windows    Mean     2 x 2^k x q  SE      z      Variance
                                                                    ratio
==================  =========  =======  ===========  ======  =====  ========
SF 2^6 at 1E-4      2,000,000  5.1124   5.1098       0.0016  +1.64  1.000
SF 2^6 at 1.25E-3   2,000,000  41.4056  41.4083      0.0037  -0.74  0.999
SD 2^12 at 1E-6     2,000,000  3.4081   3.4065       0.0013  +1.29  1.002
SD 2^12 at 1.25E-5  2,000,000  42.3860  42.3782      0.0046  +1.69  0.999
==================  =========  =======  ===========  ======  =====  ========

The replica took 29 s. The four ratios draw from the same streams, so their
z values are not independent of each other. At SD 1.25E-5 the replica's
difference plus five standard errors bounds an injection bias to 0.031,
against the 0.39 shortfall of seeds 1 to 4.

6.4 Checks of the Sweep
-----------------------

The sweep and the replica were each seen to fail on the bad inputs below. The
bench fault thin_sd injects the SD-level ratios 2% thin, a shortfall that one
run's scaling check lets pass.

=======================================  =======================================  ==============================
Bad input                                Run                                      Result
=======================================  =======================================  ==============================
Bench fault thin_sd, seeds 5 to 24       make ber-seeds BER_SEEDS="5 ... 24"      every run ends in BER PASS;
                                         BER_SEED_ARGS=+fault=thin_sd             pooled SD 1.25E-5 mean 41.63,
                                                                                  z = -7.46, the sweep fails
Bench fault scaling (expected mean 1.5   make ber-seeds BER_SEEDS=1               fails, bench expects 7.66
times too high), seed 1                  BER_SEED_ARGS=+fault=scaling             against 5.11
A seed without a log, a log cut after    window_means.py on copies of the logs    fails on each
12 lines, a figure line altered
One added to every gap (skip_one), at    make ber-replica                         z = -129.79, fails, as
1.25E-3                                                                           ber-replica requires it
=======================================  =======================================  ==============================

6.5 Conclusion
--------------

The low SD 1.25E-5 mean of seeds 1 to 4 is within chance. Over 100 further
seeds the mean is 42.39 against an exact 42.38, 0.33 standard errors high,
and the other three classes lie within 1.6 standard errors. With four classes
watched, the chance that at least one lies 1.8 or more standard errors out in
a run of four seeds is about 0.26. No bias was found in the injection (the
replica agrees at every ratio), in the expectation (the exact column matches
all four classes, including the SF boundary corrections that the plain
2 x 2^k x q misses) or in the partition's counting, which cannot move the
figure. The pass criteria of make ber-test are unchanged.

7 Deliberate Faults
===================

make ber-faults runs every fault below and requires BER FAIL with the
check's own message. Each RTL fault is a patch under tests/ber/faults, applied
to a scratch copy of the RTL in the build folder. The other faults change the
bench through +fault=NAME on the real RTL. The random run is cut to 1,100
multiframes for its faults. All 25 were detected in the last run of make
ber-faults (283 s, at commit d549131). declare_off_by_one also shows the
status word and overhead context checks failing against the model. The fault
thin_sd is not in the list, since one run passes with it, and belongs to the
seed sweep (section 6.4).

=====================  =============  ======================================================
Fault                  Run            Bad input
=====================  =============  ======================================================
declare_off_by_one     test_windows   RTL declares at T + 1
clear_off_by_one       test_windows   RTL clears at C - 1
test_window            test_windows   RTL ignores bit 15
resync_ignored         test_windows   RTL keeps the counts through a threshold change
partial_clear          test_windows   RTL lets a partial window clear
window_bit             long_windows   RTL takes SD 1E-9's epoch from counter bit 25
saturation             long_windows   RTL count wraps at 64
own_v5                 long_windows   RTL puts the ending V5's errors into the next window
counter_bit15          long_windows   RTL multiframe counter bit 15 stuck at 1
sf3_window             random         RTL takes SF 1E-3's epoch from counter bit 5
first_whole            random         every change expected before its first window end
late_bound             random         late-change limit of -1
scaling                random         expected window mean 1.5 times too high
flap                   random         SF groups at 5E-4, between the settings, where the
                                      defect can come and go (section 5.3.1)
real_windows           test_windows   bit 15 written as 0
load_bit               long_windows   counter loaded for window 2^(k-1)
pointer                test_windows   VT 0 sent V1 8'hF0 and V2 8'h00 from multiframe 12
parity                 test_windows   bit 14 of VT 1's first read inverted
read_late              test_windows   reads started 1,500 cycles into the frame
busy                   test_windows   a second write checked while the first loads
load_wait              test_windows   load expected within 1 cycle
lost                   test_windows   rx_clk stopped for 50 periods at multiframe 20
fill                   test_windows   fill expected after one poll
watchdog               test_windows   watchdog at 1 ms
none                   none           unknown test name, so no status and no planted-count
                                      checks
=====================  =============  ======================================================

8 Coverage and Limits
=====================

SF 1E-3 and SD 1E-5 were run in full with random errors over real windows.
All eight settings were run with planted counts in test windows. SF 1E-4, SF
1E-5 and SD 1E-6 to 1E-9 were not run at their full window length. Their
window ends were checked with a loaded multiframe counter, over 40
multiframes before each checked end, and the counter was never run through a
whole window of these settings. SF 1E-5 has the window, T and C of SD 1E-5,
but the SF detector runs it only in the two planted runs.

The stream never moves a pointer, so after acquisition every V5 is judged, no
multiframe has two V5s of one VT, and NORM is never left. A disabled setting,
a change of the expected label alone, and configuration writes near a
multiframe start are not run. The V5 byte never carries an error, so its own
BIP-2 and label bits are not exercised by errors. The bench runs in two
states. The statistical checks of the random run passed with seeds 1 to 104
(section 6). With a late change at most 0.01 likely, a correct design fails
the late-change check with a probability below 1E-6 a check.
