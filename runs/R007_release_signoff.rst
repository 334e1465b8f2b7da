=======================================
R007 Clean Rebuild and Sign-off
=======================================

Both levels were rebuilt with make gds in a fresh checkout, whose build
folder started empty. At commit c24abcf the rebuild gave final DEFs equal,
byte for byte, to those of R004 and R005, and at commit a729676 the top's
equal to that of R006. The sign-off command was then run in that checkout.

The partition's first whole run failed on one item only, its record row in
the pending list, which had nothing left under it. With that row removed
(commit 43d5866) the whole run was repeated. The run's figures went to
runs/signoff.csv.

The top was run with the timing, layout and logic groups on the layout of
a729676. Every check passed, and the only failures were six rows of the
pending list (equiv, rtl, routing, power, ir, slack) with nothing under
them, which were then removed. The kit's DRC deck with its extra rules had
not finished on the top in an earlier attempt after 90 minutes. Once the
partition had passed its whole run in the same checkout, the top's bench,
gatesim, lvs and levels checks were run on the same layout: each passed, and
the only failures were their pending rows, which were then removed. The
top's DRC then passed in 19 minutes, with the partition taken as a black box
that its own run had cleared. With every top row gone from the pending list
(commit ed2f90a) the top's whole run gave SIGNOFF PASS, and its figures went
to runs/signoff.csv.

::

    PASS  drc          3 of 3 items passed, 1129 s
    PASS  lvs          12 of 12 items passed, 497 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vtsel_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check read N/A in that checkout, which has no copy of the locked
limits beside it; in the working checkout it passes.

The table gives the sign-off figures.

===========================  ==============  ==============
Figure                       vtsel_line      vtsel_top
===========================  ==============  ==============
Setup slack                  +1.473 ns       +1.334 ns
Hold slack                   +0.038 ns       +0.054 ns
Power (workload)             17.26 mW        96.48 mW
IR drop                      see below       0.046%
Synthesized cells            1,139           11,725
Cell area                    43,177 um2      285,946 um2
Wire length                  133,660 um      1,404,275 um
===========================  ==============  ==============

The lines below are taken from the partition's first whole run.

::

    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row vtsel_line:record: remove the row

The lines below are taken from the top's run.

::

    PASS  clocks       10 of 10 items passed
    PASS  sdc          25 of 25 items passed
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row vtsel_top:slack: remove the row
    SIGNOFF FAIL vtsel_top (not signed off): 14 passed; failed: equiv, rtl, routing, power, ir, slack

The top's IR drop is fed over all 55 TopMetal2 pin shapes of each net, so it
shows little of the real drop, which the chip's bumps will set. The top's
power counts each partition by its Liberty view only, so power and drop at
the top are estimates.
