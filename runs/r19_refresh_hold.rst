Layout r19: the refresh hold of a frequency switch
===================================================

One fault was left in the RTL after the four repairs of r18 (commit
24cd536). It breaks the interface specification's rule, in its Refresh
section, that a channel sends the oldest postponed refresh of a rank before
a ninth falls due. The repair (RTL 5353d15) has a new part of the
``refresh`` run (testbench a618085) that fails on the RTL at 522719e and
passes on the repaired RTL. It was laid out once as r19, by flow d32d992,
and measured by the whole sign-off run s12.

The fault
---------

A channel began its refresh hold when its own flush ended (quiesce state
``DRAIN`` to ``HOLD``), while the sequencer waited in ``QUIESCE`` until all
four channels were quiet before the MR writes. A channel that ended its
flush first therefore held refresh for as long as the slowest channel still
flushed. At the doubled refresh rate, with ``tREFIpb`` close to
``tPBR2PBR``, a channel with eight postponed refreshes flushes for many more
intervals than an idle one, since each REFpb to a rank must wait
``tPBR2PBR`` after the last and gains only a fraction of an interval. With
one channel loaded at full rate and three idle, the idle channels drained at
once, pulled in ``REF_PULL_IN`` refreshes and then held refresh while the
loaded channel flushed, so that they owed more than 8 before the first MRW.
No ``REF_PULL_IN`` up to 15 covered that wait, and the sizing rule of the
Refresh section counted only the MRW pairs and the PHY wait limit.

The repair
----------

Each channel now raises ``ctl_flushed`` once it has sent its postponed
refreshes and ``REF_PULL_IN`` more, and stays in ``DRAIN``, refreshing up to
``REF_PULL_IN`` ahead as refreshes fall due, until the sequencer raises
``ctl_hold``. The sequencer raises it in ``QUIESCE`` once all four channels
have flushed. The hold, the precharge-all and the rest of the quiesce then
start on every channel together, so the span that ``REF_PULL_IN`` covers no
longer includes another channel's flush. The interface's Refresh section
states the behaviour and the sizing rule that holds after the repair: the
span from the hold until the new timings take effect lasts at most
``tPBR2PBR`` + 2 ``tRFCpb`` + ``tRPab`` + ``tMRD`` + 36 max(``tMRW`` + 2, 5)
+ 100 cycles of the set point in use and then the target's PHY wait limit
+ 4 cycles at the longer period, and ``REF_PULL_IN`` is at least that span
in nanoseconds over ``tREFIpb``, rounded up, minus 6.

The test
--------

The ``refresh`` run now starts with ``tREFIpb`` of 122 ns, rounded down, at
every set point and all 36 MR-image words valid. After its traffic phases it
loads channel 3 alone at full rate over all 16 bank addresses of both ranks
and up to three rows, for at least 40 intervals and until both of its ranks
owe 8, leaves channels 0 to 2 idle, and switches from 6.25 ns to 1.25 ns.
``REF_PULL_IN`` of the slow point follows the sizing rule (15, with the fast
point's PHY wait limit of 46 cycles). The protocol checker's overdue check
and the run's count of the most owed on each rank judge every rank through
the switch and for 1,000 cycles after it.

================================  ==================  ==================
Most refreshes owed on a rank     RTL at 522719e      RTL at 5353d15
================================  ==================  ==================
channels 0 to 2, idle             25                  at most 1
channel 3, loaded                 8                   8
run                               fails               passes
================================  ==================  ==================

The run took 3.4 s in Verilator, against 3.0 s before. In scratch runs of
switches at the doubled rate with the sizing rule's parts traced, the span
from the hold to ``dfi_init_start`` lasted 244 cycles of the 348 that the
rule's part before the handshake allows at 6.25 ns, and 497 of 785 at
1.25 ns. These runs were not kept; only the ``refresh`` run checks the rule
in sign-off, at one table.

Layout r19
----------

r19 is RTL 5353d15 laid out by flow d32d992, unchanged from r18: placement
density 0.55, eight threads. No ECO patch or metal change was made, so none
stays in the tree. The router left no violation. By the flow's own timer the
routed block has +37.0 ps of setup at SS_aged and +10.1 ps of hold at FF,
with 1,695 clock cells, 7,012 hold cells, 5,540 taps and 1.9% SLVT.

Whole sign-off run s12
----------------------

s12 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit a618085 on r19's
build and wrote ``runs/signoff.csv``, and the nine own checks ran on the
same build. 27 checks passed. The goals check failed only because the
pending row of the logic's power goal, which r18 had missed, had nothing
left to excuse: the sign-off command asks that such a row be removed, and
975c93c removed it. Its log was not kept in the repository; the figures it
recorded are in ``runs/signoff.csv``.

===============================  ==============  ==============
Figure                           r18, s11        r19, s12
===============================  ==============  ==============
setup, SS_aged, func (ps)        +69.3           +37.7
setup, SS_aged, shift (ps)       +603.0          +603.2
hold, SS_aged (ps)               +22.1           +21.2
hold, FF (ps)                    +9.5            +9.5
power at the workload (mW)       37.29           36.96
logic (mW, goal at most 17.5)    17.69           17.35
registers (mW)                   8.01            7.99
clock network (mW)               5.23            4.91
combinational (mW)               4.44            4.46
standard-cell area (um2)         16,564          16,528
cells, synthesized               86,319          86,545
standard cells placed            121,048         120,993
line and branch coverage (%)     99.0, 98.4      98.97, 98.37
mutants caught, all and control  27/30, 17/20    27/30, 17/20
bus utilization, workload        96.2%           96.2%
testbench, 12 runs (s)           36.7            32.6
===============================  ==============  ==============

The logic's share fell by 0.33 mW, most of it in the clock network, and
meets the goal of release 1.1 again. No change of the flow aimed at it:
the same flow built the clock tree on the new placement of the repaired
RTL, and ``make report-tree`` on r19's final database counts 371 leaf
buffers of the ``core_clk`` slice trees with 94 cells above them, against
416 and 132 on r18, for the same sinks. Setup fell by 31.6 ps and still meets the
target. The mutants check drew the same six survivors and two equivalent
mutants as s11.

Whole sign-off run s13
----------------------

s13 ran ``make signoff`` at commit 975c93c on r19, rebuilt by ``make gds``
in a build folder that began empty, on a new machine. The rebuild gave the
same figures as s12's layout: the record check found all 22 recorded
figures again. The nine own checks passed::

    PASS  slack        36 of 36 items passed, 1497 s
    PASS  power        4 of 4 items passed, 1577 s
    PASS  gatesim      24 of 24 items passed, 3012 s
    PASS  drc          3 of 3 items passed, 3352 s
    PASS  mutants      2 of 2 items passed, 3993 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swale_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 9 run, 0 failed
    signoff: PASS

Its worst setup path in ``func`` at SS_aged runs from ``req_desc[32]`` to
channel 0's intake credit counter (+37.7 ps). ``make report-paths`` on
s13's parasitics gives that path +29.0 ps and the worst register path, in
channel 1's picker, +48.9 ps. The testbench's twelve runs took 36.0 s in
Verilator.

Views and models
----------------

``make views`` on r19, at commit 975c93c, passed its hand-off constraints
check and its M7 abstract check. Given s13's report, the hand-off
constraints check fails: in ``shift`` at SS_aged the views' SPEF gives
+592.7 ps against s13's +603.2 ps, 10.5 ps apart where the check allows 10,
on the same ring path, which the layout tool's timer gives +603.1 ps on
s13's own parasitics. ``make check-models`` fails on 15 hold edges of the
request inputs: in 12 the derated model asks less hold than flat timing, up
to 8.43 ps at SS_aged (``req_desc[54]``, falling), 5.75 ps at TT and
4.66 ps at FF, and in 3 it asks more (``req_valid[3]``, up to 6.95 ps).
``make report-models-adders``, with the CON to SN arcs of the 643 FAx1
cells left out of flat timing, leaves no hold edge more than 0.01 ps under
flat timing, so the cause is the same as on r17 and r18. The integration
notes give 9 ps of hold margin at the request inputs for a top that times
the block by its models.

Clock tree
----------

``make report-clocks`` and ``make report-tree`` ran on r19's final database
at commit 975c93c: the ``core_clk`` tree has 1,670 cells, and its late
arrival at the register and SRAM clock pins averages 355.6 ps at SS_aged
(spread 52.6 ps) and 205.4 ps at FF (spread 41.0 ps). ``ring_clk`` arrives
at 250.7 ps at SS_aged, 28 ps later than on r17.

Not checked
-----------

The sequencer's protocol model does not model ``ctl_flushed`` and
``ctl_hold``. The sizing rule is derived from the sequencer's and the
refresh unit's longest steps and was not proved. No release run was made on
r19.
