r15 and r16: power recovery of release 1.1
==========================================

Release 1.0 (layout r11) drew 78.64 mW at the workload, 59.12 mW of it
charged to the SRAM macros, and held 17,787 um2 of standard cells. Release
1.1 takes the power and area back with four changes on the same outline and
testbench:

* the SRAM clock pins gated by their access enables, and the training
  engines, MR writers, sequencer and register block gated as a whole while
  idle (RTL 3782b0b; specification, sections SRAM clock gates and Clock gates
  for power; review table, Clock gates after release 1.0);
* the timing-driven global placement with its repairs taken back (r12);
* the shallower ``core_clk`` tree (r13 and r14).

r15 and r16 are the layouts of the gated RTL with the placement of r12, r15
with the clock-tree script of release 1.0 and r16 with the new tree. Both
were built at eight threads, as a release builds. r16 is the candidate for
release 1.1. The whole sign-off run s9 built it again byte for byte from a
clean checkout of 680d517, and its figures stand below for it.

Runs
----

===========  ===========================================  ===============================================
Run          What                                         Source of the figures
===========  ===========================================  ===============================================
r15          RTL 3782b0b, flow 56e8e24 (1.0 tree)         the flow's stage reports in ``build/flow``
s6           sign-off power on r15                        ``signoff run ... --only power``
s7           sign-off slack and electrical on r15         ``signoff run ... --only slack,electrical``
s8           sign-off mutants on the RTL of 3782b0b       ``signoff run ... --only mutants``, patience 3
r16          RTL 3782b0b, flow 680d517 (new tree)         the flow's stage reports, and s9
rel5         first release run of 1.1 on r16              stopped by the sign-off command's refusal of
                                                          ``--release`` with ``--record``
s9           whole sign-off run on r16                    ``make signoff SIGNOFF_FLAGS=--record``
===========  ===========================================  ===============================================

Power at the workload
---------------------

The sign-off power check at TT on the workload's activity, simulated on the
final netlist without cell delays. The macros' figure adds the
specification's 11.6 mW to what their typical-only views give, and those
views charge 1.345 pJ at every edge of a macro clock pin, so it and the
total are estimates. The logic's share is the total less the macros. The
group figures include each group's leakage, which the last row gives for
the whole block.

==============================  ==============  ==============  ==============  ==============
Figure (mW)                     r11, rel4       r14             r15, s6         r16, s9
                                (release 1.0)   (cts record)
==============================  ==============  ==============  ==============  ==============
total (goal at most 45.0)       78.64           37.74           36.67           37.35
SRAM macros, estimate           59.12           19.62           19.62           19.62
logic (goal at most 17.5)       19.52           18.12           17.05           17.73
registers                       8.81            7.97            8.03            8.00
clock network                   6.16            5.61            4.63            5.34
combinational                   4.56            4.55            4.39            4.39
leakage, in the rows above      2.55            2.51            2.52            2.48
==============================  ==============  ==============  ==============  ==============

The SRAM gates took the macros' figure from 59.12 to 19.62 mW: the four
sweep-log macros see no edge in the workload, the other nine outside the
descriptor queues see 16 to 96, and each descriptor port is clocked in
10,647 of the 32,051 cycles, in its enabled cycles alone
(``make check-sram-clocks`` on the activity of s6 and s9). On release 1.0's
activity the same check fails at all 21 pins. Of the 19.62 mW, 11.6 mW is
the specification's assumed figure and about 2.2 mW the macros' leakage.

The logic fell by 2.47 mW from r11 to r15. The unit gates stop 862
registers outside their starts, resets and ring accesses, and the gated
units pass no edge in the 20,000 measured cycles of the workload. The clock
network lost the 21 buffers that drove the SRAM clock pins in every cycle
(0.32 mW in rel4), and the placement without its kept repairs took 18,000
buffers out (see r12).

Clock network power by layout, from the power check's table of instances
(``power/instances.tsv``): the clock buffers and the clock gates.

==============================  ==============  ==============  ==============  ==============
Figure                          r11, rel4       r14             r15, s6         r16, s9
==============================  ==============  ==============  ==============  ==============
clock buffers                   2,814           1,995           2,336           1,720
their power (mW)                6.10            5.47            4.55            5.21
clock gates                     205 ICGx3       236             236 ICGx3       174 ICGx5, 62 ICGx8DC
their power (mW)                0.07            0.13            0.08            0.13
==============================  ==============  ==============  ==============  ==============

The tree of r16 has fewer cells than release 1.0's tree script on the same
RTL and placement (r15), yet draws 0.66 mW more. Its 315 BUFx8, most of
them the leaf buffers of the slice trees, draw 2.94 mW against 2.26 mW for
the 212 of r15, 1.99 mW of it switching power on their loads against
1.63 mW, and the 31 BUFx24 of the trunk, the branches, the repeaters and the
slice pads draw 0.48 mW against 0.20 mW for 9. The logic's share therefore
rose from 17.05 mW on r15 to 17.73 mW on r16, over the goal of 17.5 mW,
which r15 met. The leaf loads of the slice trees were not traced further:
how the tree builder clusters each slice's sinks against how it clustered
the single tree of release 1.0 is the next thing to read.

Timing and area
---------------

r15's cells and area come from the finish stage's reports (the design area
less the macros and the 5,540 taps), and its slack from s7.

===============================  ==============  ==============  ==============
Figure                           r11, rel4       r15             r16, s9
===============================  ==============  ==============  ==============
setup, SS_aged, func (ps)        +114.0          +46.7 (s7)      +45.5
hold, FF (ps)                    +11.1           +9.7 (s7)       +9.6
standard cells, routed           139,762         122,753         120,962
cell area (um2, goal 17,500)     17,787.4        16,709          16,482
===============================  ==============  ==============  ==============

Mutants
-------

Run s8, the mutants check alone on the gated RTL with three times the
default time-outs, caught 26 of 30 drawn mutants, the bar exactly, and 17 of
20 in control logic, and proved the MR writer's cancel-branch state bit
equivalent. That bit's proof had ended at its time limit in one repeat of the
release 1.0 build, which then caught 26 where rel2 to rel4 had caught 27. The
seven survivors are listed in ``signoff/pending`` and argued in the
specification's Verification section, Mutants. One of them, a bit of the
``ERROR`` write mask, needs a run that writes 0 to a set ``ERROR`` bit, which
the testbench of release 1.0, kept unchanged, does not have.

Run s9
------

s9 ran ``make signoff SIGNOFF_FLAGS=--record`` in the clean checkout of
680d517 whose empty build folder rel5 had built, and wrote
``runs/signoff.csv``. It ended in SIGNOFF FAIL with 27 checks passed and one
failed: the goals check held ``logic_power_mw`` at 17.731 against at most
17.5, while ``power_mw`` (37.348, at most 45) and ``cell_area_um2`` (16,482,
at most 17,500) passed. The nine own checks passed, the SRAM clock edge check
among them. rel5, started before with ``--release`` and ``--record``
together, built the flow and stopped at the sign-off command, which refuses
that pair; its ``make views`` then passed both checks of the views on the
same layout. The finish stage's picture of r16 was
``runs/layout.png`` until r17's replaced it.

r15 met all three goals in its partial runs (s6, s7), with the clock-tree
script of release 1.0. Either the slice trees of r16 are brought to draw no
more than that tree, or release 1.1 takes that tree, before a whole run
records the layout and the release run follows. The record of r17 does the first: its slice trees
draw 0.57 mW less than r16's, and its whole run s10 met the three goals.
