Layout r18: four RTL repairs after release 1.1
==============================================

Four faults were found in the RTL of release 1.1. Each one breaks a rule of
the interface specification, and each now has a test in the testbench that
fails on the RTL of release 1.1 (commit be7c6f3) and passes on the repaired
RTL. All four repairs went into one change of the RTL, laid out once as r18
and signed off by the whole run s11.

The faults and their tests
--------------------------

**Ring reset during an access.** The ring node cleared its request at once on
a ring reset, after as little as one ring cycle. At a slow ``core_clk`` the
register block still caught that short request and answered it late. The
node had by then taken the first flit after the reset, launched it while its
synchronized acknowledge was still low, and took the late acknowledge of the
dropped write as the answer to the new read. At 6.25 ns, with the write in
flight and a reset of five edges within 5 ns of the node taking it, 100 of
100 reads of ``ID`` after the reset were answered with the old
``AGE_LIMIT`` (0x599). The node now keeps the request up through a ring
reset until the core acknowledges it, drops that answer, and launches
nothing before. While both resets are seen it raises and holds a read of
``ID``, which the register block, in reset, follows with its acknowledge,
so the request leaves power-up at a known level and still falls only on an
acknowledge. The register block's ``aborted`` flag and its clock gate's
``waiting`` term could no longer act and were removed. The ``ring_reset``
run now starts at 6.25 ns and takes 16 ring resets during a write, each
followed by a read of ``ID`` in the first ring cycle after release: 8 of 16
reads got the wrong answer on the RTL of release 1.1, and none on the
repaired RTL, with the longest answer in 13 ring cycles.

**Core reset after an acknowledge.** During a core reset the register block
loaded the error answer into its response fields in every cycle, also while
its acknowledge was up and the ring node could be capturing them. The fields
are now loaded only while no acknowledge is up. A simulation in two states
cannot show a mixed capture, so the ``core_reset`` run stops ``ring_clk``
after the node has taken a read of ``STATUS``, at five points of the
access, resets the core while the clock is stopped and starts it again. From
the second point on, the core has answered before its reset, and the read
must return ``STATUS`` with the error bit clear. The RTL of release 1.1
returned the error answer at three or four of the points (seeds 1 and 2).

**Refresh behind on both ranks.** Rank 1's bank order started half a turn
after rank 0's, but nothing kept the orders apart. The unit held one target
at a time and an urgent rank committed its target before its own timers
allowed, so that target kept the other rank from refreshing. After a start
at the doubled rate (``tREFIpb`` 19 below ``tRFCpb`` 23 at 6.25 ns) rank 0
refreshed every 15 cycles and rank 1 every 30, rank 0's order overtook, and
each REFpb then waited out the other rank's ``tRFCpb`` on the shared bank
machine. The unit now refreshes rank 0 bank p with rank 1 bank p + 8 as a
pair, blocks both addresses from the choice and sends whichever of the two
commands is legal. A pair postponed to seven owed is chosen ``tRC`` ahead of
the eighth. Refresh falls due from the start sequence's timing swap, because
at the doubled rate the start itself spans about twelve intervals. The new
``refresh`` run starts at 6.25 ns with that table and checks the most each
rank owes, idle, under full traffic and across clearing and setting the
refresh bit. On the RTL of release 1.1 a rank owed 32 on the idle channel
and 97 under traffic, and on the repaired RTL at most 8. Random timing
tables under full traffic at 1.25 to 6.25 ns, at and one cycle above the
bound that the interface now gives, ran 288 times in a channel harness
outside the testbench without a rank owing more than 8. The protocol
checker counted a refresh twice when a swap fell between its interval end
and the block's after a recovery from a handshake time-out, which the
repaired switch timing exposed in ``switch_fail``; its pull-in judgement now
allows for that, and its overdue check keeps the stricter count.

**Age hold of a row hit.** Past the age limit the picker held other requests'
commands to the oldest request's bank address only while the oldest was a
row miss. Once its ACT made it a row hit, a younger request's PREpb to that
address was legal, and with ``tRCD`` 40 above ``tRAS`` 1 the two requests
reopened the bank every six cycles without end (66 ACTs and 62 PREpbs in
400 cycles, no tag). The hold now applies to a row hit as well. The
``order`` run ends with that case on every channel and checks that no PREpb
reaches the bank address, that the oldest read follows its last ACT by
exactly ``tRCD`` and that both tags return. Random tables with ``tRCD``
above ``tRAS`` ran 63 times with mixed and read traffic outside the
testbench without a livelock. The Murphi picker model held the bank for a
row miss alone too, and its new case ``picker_age_bank_of_miss_only``
restores that and is refuted in 16 steps.

Testbench and mutants
---------------------

The testbench has twelve runs. In the mutants check of the repaired RTL
(``signoff run --only lock,design,bench,coverage,mutants`` at commit
ce0b2eb), 27 of 30 mutants of the whole draw and 17 of 20 in control logic
were caught, two were proved equivalent (among them the reset answer's load
condition in the register block, a power-saving enable), and six survived,
all six among the seven of release 1.1. The seventh, the queue's bank match
inverted, now fails the ``switch`` run.

Layout r18
----------

The repaired RTL did not route at the placement density of 0.60 that r17
was built with. Global routing warned that channel 3's picker and queue
asked for up to 150% of what detailed routing can fill, and the router
stopped after its rounds with 1,364 violations, 1,170 of them between x 250
and 270 um and y 50 and 80 um, over that picker. An earlier build of the
ring and age repairs alone had stopped with 17,254, over channel 2's picker.
The release 1.1 RTL, rebuilt at 0.60 with the same flow on this machine for
comparison, was at 429 violations in its sixteenth round when it was
stopped, so 0.60 was already close to the edge. Each density was judged at
global route, and the two better ones were routed:

========  ============  ============  ===========  ============  ==============
Density   peak demand   tracks over   die over     setup at GR   router
                        115%          100%         SS_aged (ps)  violations
========  ============  ============  ===========  ============  ==============
0.60      150%          12,810        18.9%        +59.0         1,364, stopped
0.55      131%          9,632         20.9%        +49.4         0
0.50      135%          10,062        19.6%        +32.2         379 when stopped
========  ============  ============  ===========  ============  ==============

r18 is 0.55 (flow d32d992), built at eight threads. The ECO found nothing
under its margins. By the flow's own timer the routed block has +59.1 ps of
setup at SS_aged and +10.0 ps of hold at FF, with 126,605 cells with taps
and 7,722 hold cells.

Whole sign-off run s11
----------------------

s11 ran the sign-off command with ``--record`` on r18's build and wrote
``runs/signoff.csv``, and the nine own checks ran on the same build. It
passed 27 checks and failed the goal on the logic's power::

    PASS  slack        36 of 36 items passed, 1609 s
    PASS  power        4 of 4 items passed, 1856 s
    PASS  gatesim      24 of 24 items passed, 2879 s
    PASS  drc          3 of 3 items passed, 3740 s
    PASS  mutants      2 of 2 items passed, 4212 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail logic_power_mw: 17.688 (at most 17.5)
    SIGNOFF FAIL swale_dmc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 run, 0 failed

===============================  ==============  ==============
Figure                           r17, s10        r18, s11
===============================  ==============  ==============
setup, SS_aged, func (ps)        +59.5           +69.3
hold, FF (ps)                    +9.5            +9.5
power at the workload (mW)       36.81           37.29
logic (mW, goal at most 17.5)    17.19           17.69
registers (mW)                   8.03            8.01
clock network (mW)               4.76            5.23
combinational (mW)               4.39            4.44
clock buffers, power table       1,619, 4.64     1,756, 5.11
standard-cell area (um2)         16,441          16,564
standard cells placed            120,578         121,048
bus utilization, workload        96.6%           96.2%
===============================  ==============  ==============

The logic's share rose by 0.50 mW, of which 0.47 mW is the clock buffers.
The slice trees of ``core_clk`` now have 416 leaf buffers and 132 cells
above them, against 361 and 81 on the release 1.1 RTL rebuilt at 0.60, for
about the same 7,400 ungated sinks, so each leaf drives 17.7 sinks against
20.5. The repaired RTL at 0.60 built the same kind of tree (411 leaves), so
the tree builder's clustering of this placement, not the density, is the
cause found so far. No layout was tried for the goal in this session; it is
listed as pending. The bus utilization fell by 0.4 points because a
postponed refresh pair blocks its banks a little earlier.

``make views`` on r18 passed its hand-off constraints check and M7 abstract
check. ``make check-models`` failed on 54 hold edges of the request inputs,
51 of them in the safe direction; the 3 in the unsafe direction, up to
2.63 ps, go away when the FAx1 cells' CON to SN arcs are left out (``make
report-models-adders``), as on r17. Not measured on r18: ``make
report-clocks``, ``make report-tree``, ``make report-paths`` and the
integration notes' other figures, and no release run was made.
