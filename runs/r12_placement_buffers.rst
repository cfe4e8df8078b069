r12: placement buffers on nets that break no limit
==================================================

r12 is the layout of RTL 340ae3f with the timing-driven global placement's
repairs kept out of the netlist (flow 9a93ed4). Everything else is the flow
of release 1.0. It takes 700 um2 of standard cells out of the routed layout
and keeps every timing figure that the flow reports positive, with less
setup slack than r11.

The figures below come from two builds of the same RTL at ``THREADS=4``: the
release flow at commit 51533eb (the flow of 062886e, called "before") and
r12 at commit 9a93ed4 ("after"). The growth tables are from ``make
report-growth`` with the stages from synthesis to global routing, the
timing from each stage's ``reports/summary.txt`` and the cell areas from the
utilization script. At four threads the release flow buffers 4,458 nets
that break no limit at global placement, with 7,640 cells (376.9 um2),
against the 4,524 nets (7,695 cells, 374.3 um2) of r09 at two threads.

Cause
-----

In the release flow the second global placement runs timing-driven, and the
layout tool repairs the netlist twice during it, at an overflow of 0.3 and
of 0.18, and keeps both repairs. The first and larger one (505.7 um2 by the
placer's own count, against 52.3 um2 for the second) ran before the cells
were spread to their final places, so it judged wires that the placement
then changed. Of the cells that the global placement added, 7,640 sit on
nets that break no limit when joined again at their final places.

Two runs, each changing one setting of ``flow/global_place.tcl``, told the
candidates apart:

* The layout tool's crosstalk repair was turned off before the placement.
  The global DEF came out byte for byte the same as before, so that repair
  buffered nothing here.
* ``-keep_resize_below_overflow 0`` was given to the timing-driven
  placement. Its repairs then only weighted the nets and were taken back.
  The placement added 668 cells, all of them the port buffers of
  ``buffer_ports``, and of those, 266 on ports that break no limit.

Keeping only the repair at 0.18 (``-keep_resize_below_overflow 0.2``)
left 3,731 such nets (6,171 cells, 309.1 um2), and two settings of the
layout tool that price area against slack left the count within 4% of the
release flow's. The port buffers stay, since every switching port must meet
a buffer. The global placement's repairs were the cause, and 9a93ed4 keeps
them out.

Fix
---

``flow/global_place.tcl`` places with ``-keep_resize_below_overflow 0``.
The trees for the slew and load limits, ``scan_en`` included, are now built
by the first ``repair_design`` of the placement stage, on the placed cells.
That repair reported::

    [INFO RSZ-0034] Found 13824 slew violations.
    [INFO RSZ-0038] Inserted 21344 buffers in 13921 nets.

The global placement of r12 therefore does not meet the limits, and it
need not. The checks that read that stage judge its netlist, placement and
constraints, not its slews, and all passed on r12: ``make ci-flow``, ``make
equivalence`` (EQUIVALENT) and ``make signoff-early`` (placement,
constrained, exceptions and sdc).

Results
-------

Cells and area are the standard cells of the growth report (taps, fill and
macros aside). The global placement's setup is timed with ideal clocks on
placement wires before any repair of that stage's slews, which is why it is
negative in both builds.

=================================  ====================  ====================
Figure                             Before (51533eb)      After (9a93ed4)
=================================  ====================  ====================
global placement, cells            125,968, 16,356.6     87,683, 13,087.9
placement, cells                   127,340, 16,460.1     116,785, 15,942.5
clock trees, cells                 137,132, 17,563.5     125,429, 16,899.0
global route, cells                139,627, 17,779.5     128,419, 17,076.0
final, cells (utilization check)   139,762, 17,787.4     128,615, 17,087.1
setup WNS SS_aged, global place    -139.1                -137.8
setup WNS SS_aged, placement       +163.3                +129.5
setup WNS SS_aged, clock trees     +34.0                 +34.0
setup WNS SS_aged, global route    +106.7                +21.7
setup WNS SS_aged, routed          +116.3 (r11)          +41.5
setup TNS, every stage from place  0                     0
hold WNS, global route             +23.1 SS_aged,        +26.8 SS_aged,
                                   +10.0 FF              +10.0 FF
sign-off setup WNS, ``func``       +114.0 SS_aged,       +57.2 SS_aged,
                                   +359.4 FF             +337.2 FF
sign-off setup WNS, ``shift``      +669.1 SS_aged        +688.1 SS_aged
sign-off hold WNS, both modes      +24.3 SS_aged,        +29.6 SS_aged,
                                   +11.1 FF              +10.9 FF
sign-off worst data transition     81.9 ps SS_aged       84.8 ps SS_aged
=================================  ====================  ====================

The release flow was not routed again in this build, so the final and
routed figures of the before column are those of r11 and the sign-off
figures those of rel4 (record of r10 and r11). The sign-off figures of r12
come from ``signoff run signoff/swale_dmc.toml --only slack,electrical``
on r12's final database (``build/sig_se``), which passed both checks with
no pin over a transition or load limit::

    PASS  electrical   13 of 13 items passed, 826 s
    PASS  slack        36 of 36 items passed, 827 s
    figures: period_ns=1.25 setup_slack_ns=0.057217 hold_slack_ns=0.010874

``--only placement`` (``build/sig_pl``) gave the cell area against the goal
of 17,500 um2::

    figures: die_area_um2=44070 core_area_um2=42201 cell_area_um2=17087

The nets that the global placement buffered were joined again and timed at
SS_aged with placement wires, and break these limits:

=================  ================================  ================================
Limit broken       Before: nets, cells, um2          After: nets, cells, um2
=================  ================================  ================================
load               304, 3,295, 330.4                 11, 11, 0.9
transition         11,049, 29,138, 2,520.3           391, 391, 34.3
none               4,458, 7,640, 376.9               266, 266, 23.3
total              15,811, 40,073, 3,227.6           668, 668, 58.4
=================  ================================  ================================

By class, the nets that break no limit fell from 2,125 to none in "other",
825 to none in the descriptor and tag fields, 753 to none in the bank
machines and 446 to none in the queue age matrix. The 266 nets left are port
buffers. Over the whole flow the savings lie mostly on nets that do break
the transition limit. The placement stage builds their trees on spread
cells, and they take 21,163 cells (2,130.9 um2) at placement against 30,908
cells (2,610.8 um2) before.

The critical path moved. With the global placement's repairs the worst
setup path at global routing was a request input into an intake's credit
count (+106.7 ps). Without them it is the picker's grant loop of channel 2,
``u_ch2.u_picker.cas_q[2]`` into ``ready_q[12]``, at +21.7 ps, which
detailed routing and its repair brought to +41.5 ps::

    routed: setup 41.5 ps, hold 7.0 ps, 20 pins over a limit
    eco session after: SS_aged  setup     41.5 hold     28.6
    eco session after: FF       setup    335.1 hold     12.0
    cells added: 158, resized: 3 masters, moved: 0, removed: 0
    router violations left: 0
    router markers: 0, wiring faults: 0

What stays open
---------------

Placement's own timing repair still buffers nets with slack. Joined again at
the placement stage, the nets of every layout buffer that break no limit
number 4,253 with 6,498 cells (347.4 um2) in r12, against 4,802 with 7,877
cells (391.0 um2) before. Most of them are ``repair_timing -setup`` buffers.
In ``flow/place.tcl`` that repair first sizes the design from -19.0 ps to
+26.1 ps, then goes on buffering paths that already meet (11,949 buffers in
r12). Two further changes were measured on r12's global placement and not
taken, because they spend setup slack that the grant loop needs:

=====================================  ==========  ============  ============
Placement's setup repair               Area at     Setup WNS     Setup WNS
                                       global      SS_aged,      SS_aged,
                                       route       clock trees   global route
=====================================  ==========  ============  ============
as in r12                              17,076.0    +34.0         +21.7
without buffering (-skip_buffering)    16,754.4    +8.4          +62.5
failing paths alone                    16,637.4    +2.5          +35.2
=====================================  ==========  ============  ============

Both left clock pins over the 60 ps limit at global routing (41 and 3), and
r12 itself had one there, a clock gate's clock pin at 80.6 ps, which the
routed repair cleared. None of these was routed.

Each of the six own checks passed on r12's final netlist and database, each
run by its own target: the scan shift and four-state reset simulations, the
utilization (49.52%), the SLVT share (2.04%), the M7 reservation and the
clock layers and slews (all 134 upper clock nets on M6 and M7, worst clock
transition 51.6 ps at SS_aged). The whole sign-off run, its
power, IR drop, DRC and gate-level checks, the hand-off views and the timing
models were not run on r12, so the power at the workload and the logic
power against their goals are not known.
