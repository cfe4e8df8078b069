Swale-DMC integration notes
===========================

Swale-DMC is a hard block that schedules commands for four LPDDR5X channels.
Its outline was frozen with the RTL (run r08). The layout described here is
that of run r19, built from RTL 5353d15 by flow d32d992. It keeps the
outline, ports, clocks and power grid of release 1.1 (commit be7c6f3, tag
``v1.1``, layout r17; README, Release 1.1) and repairs five faults of its RTL
(README, Repairs after release 1.1). The whole sign-off run s12 recorded
r19's figures, and s13 rebuilt r19 in an empty build folder, found every
recorded figure again and ended in SIGNOFF PASS. No release run was made on
r19. The clock insertion, port timing, power, IR drop, hand-off constraints
check and timing models below are r19's, from s13 and from the report
targets run on r19 at commit 975c93c. Figures marked r17, s10 or rel6 are
those of release 1.1, and figures marked r11, s5 or rel1 those of release
1.0, given for comparison or where a check was described on that layout.
The PHY abuts the south edge, the controller front end sits across a routing
channel to the north, the register ring enters at the west edge, and the SoC
clock controller, resets and test signals connect at the east edge. Each
table names the run, or the view file and the make target, that its figures
come from, so you can refresh them from a later release.

================================ ================================= ===========================================
Outline                          Value                             Source
================================ ================================= ===========================================
die                              294.624 x 149.58 um               ``views/swale_dmc.lef`` (``make views``)
core                             290.52 x 145.26 um                run s5
core inset from the die edges    2.052 um west and east,           run s5, half of the die less the core
                                 2.16 um south and north
utilization (cells, taps,        51.2%                             run s5
macros over the core)
================================ ================================= ===========================================

Placing the block twice
-----------------------

The SoC serves its eight channels with two instances of the same views. No
parameter, tie-off or view differs between them. The two instances are told
apart only by their places on the register ring, because a ring request
reaches its node by hop count (see the Swale-DMC interface, section Register
ring).

You can place an instance unflipped (R0) or mirrored about its vertical axis
(MY). The mirror maps a point at x to 294.624 - x and leaves y alone. Both
orientations keep the DFI and PHY pins on the south edge, facing the PHY, and
the request and tag pins on the north edge. In a mirrored instance channel 0
lies at the east end, so the PHY's channels must be ordered the same way, and
the ring pins face east. If the two instances stand side by side along the
PHY, mirroring one of them puts both east edges, with the frequency-switch,
reset and scan pins, face to face between them, and both ring edges outward.
Mirroring the other one instead puts the two ring edges face to face, which
keeps the ring hop between the instances short. Do not rotate the block or
flip it about its horizontal axis, because that turns the DFI edge away from
the PHY.

Your tracks are assumed to follow the kit's track definitions, which the
block's own DEF uses as well. The M4, M5 and M7 grids each start a quarter of
their pitch from the origin, so an R0 instance with its origin on a 0.96 um
grid (the common multiple of the 48, 64 and 80 nm pitches of M4 to M9) has
its pins and its reserved M7 bands on your tracks. A mirrored instance cannot
keep both. The die width, 294.624 um, is twice the M7 offset plus 4,603 M7
pitches, so the mirrored M7 grid and the band edges stay on your M7 tracks.
Less twice the M5 offset it is 6,137.5 M5 pitches, not a whole number, so
the mirrored north and south pins land 24 nm off your M5 tracks. No die width
would serve both layers, because it would have to be an odd multiple of
24 nm for M5 and an odd multiple of 32 nm for M7.

========= ================== ===================== ===================== =====================
Layer     Track offset,      Block objects         R0, origin on the     MY, origin on the
          pitch (nm)                               0.96 um grid          0.96 um grid
========= ================== ===================== ===================== =====================
M4        12, 48             west and east pins    on track              on track
M5        12, 48             north and south pins  on track              24 nm off track
M7        16, 64             band edges, halfway   whole tracks in       whole tracks in
                             between tracks        every band            every band
========= ================== ===================== ===================== =====================

The offsets are the ``TRACKS`` of ``finish/swale_dmc.def`` (``make finish``),
and the pin places those of ``views/swale_dmc.lef`` (``make views``). For a
mirrored instance you must therefore choose. With its origin on the 0.96 um
grid, your router must reach 497 north and south pins halfway between its M5
tracks. With its origin moved by an odd multiple of 24 nm, the pins are on
track, and your M7 tracks then lie at least 8 nm off the block's (with a move
of 72 nm), which can cost you the outermost track on each side of a band. No
SoC route to either kind of instance has been run with the abstract.

Pins by edge
------------

=========== ===================================== ============================ ===================
Edge        Ports                                 Connects to                  Timed to
=========== ===================================== ============================ ===================
north       ``req_*``, ``tag_*``                  controller front end and     ``core_clk``
                                                  data-path block
south       ``dfi_*``, ``phy_*``, ``core_clk``    PHY, SoC clock tree          ``core_clk``
west        ``ring_*``, ``ring_clk``,             previous and next ring       ``ring_clk``
            ``ring_rst_n``                        nodes
east        ``core_rst_n``, ``fsw_*``             SoC reset, clock controller  asynchronous
east        ``scan_en``, ``test_mode``,           test controller              10 ns in ``shift``
            ``scan_in``, ``scan_out``
=========== ===================================== ============================ ===================

The pins lie on the edges as the table below gives them. The signals are
described in the Swale-DMC interface, section Ports. A span runs from the
first pin's centre to the last one's, along the edge, as x from the west edge
on the north and south edges and as y from the south edge on the west and
east edges, in the R0 orientation. In a mirrored instance a span from a to b
on the north or south edge runs from 294.624 - b to 294.624 - a. Every pin is
a 24 x 84 nm rectangle that touches its edge.

.. The table below is printed by scripts/abstract_tables.py from
   build/flow/views/swale_dmc.lef, which make views writes. Refresh it and
   the band and strap tables from the script, not by hand:
   python3 scripts/abstract_tables.py build/flow/views/swale_dmc.lef

The table is generated by ``scripts/abstract_tables.py`` from
``views/swale_dmc.lef`` (``make views``).

=====  =================================  =====  ====  ==================  ==================
Edge   Port group                         Layer  Pins  Span (um)           Closest pitch (um)
=====  =================================  =====  ====  ==================  ==================
north  ``req_*``, ``tag_*`` of channel 0  M5     80    10.860 to 60.780    0.096
north  ``req_*``, ``tag_*`` of channel 1  M5     80    78.156 to 125.292   0.096
north  ``req_*``, ``tag_*`` of channel 2  M5     80    168.108 to 218.508  0.096
north  ``req_*``, ``tag_*`` of channel 3  M5     80    234.060 to 253.164  0.096
south  ``dfi_*``, ``phy_*`` of channel 0  M5     44    16.140 to 55.692    0.096
south  ``dfi_*``, ``phy_*`` of channel 1  M5     44    83.148 to 122.220   0.096
south  ``core_clk``                       M5     1     147.324 to 147.324  single
south  ``dfi_*``, ``phy_*`` of channel 2  M5     44    171.852 to 209.676  0.096
south  ``dfi_*``, ``phy_*`` of channel 3  M5     44    238.380 to 250.380  0.096
west   ``ring_*``                         M4     100   48.204 to 66.156    0.096
east   ``scan_*``, ``test_mode``          M4     66    48.204 to 148.716   0.096
east   ``core_rst_n``, ``fsw_*``          M4     9     49.260 to 63.084    0.096
=====  =================================  =====  ====  ==================  ==================

Each channel's request and tag pins lie above its own slice, and its DFI and
PHY pins between its two tall SRAMs. No two pins of an edge are closer than
two M4 or M5 tracks.

Port timing
-----------

The port budgets count from the mean arrival of the block's clock at its port
registers, so the insertion delay of the clock tree is not charged to them.
Your launching and capturing registers must be balanced against that arrival,
which the Liberty views carry in their clock-tree paths and arcs.

============ ========= ====== ================ =================== ===================
Clock        Corner    Sinks  Late arrival,    Earliest pin,       Port registers,
                              min, mean, max   early arrival       mean arrival
                              (ps)             (ps)                (ps)
============ ========= ====== ================ =================== ===================
``core_clk`` SS_aged   14,778 321.8, 355.6,    273.9               329.7 (s13)
                              374.4
``core_clk`` FF        14,778 180.7, 205.4,    155.0               191.8 (s13)
                              221.7
``ring_clk`` SS_aged   190    247.7, 250.7,    215.8               233.2 (s13)
                              253.0
``ring_clk`` FF        190    131.8, 133.5,    115.6               125.3 (s13)
                              135.1
============ ========= ====== ================ =================== ===================

The insertion delays are those of ``make report-clocks`` on r19, rebuilt at
commit 975c93c (``finish/reports/clock_insertion_SS_aged.txt`` and
``_FF.txt``), over every register and SRAM clock pin, with the early derate
on the earliest pin and the late derate on the others. On r17, the layout
of release 1.1, the late mean was 353.7 ps at SS_aged and 203.9 ps at FF,
and on r11, the layout of release 1.0, 436.1 ps and 251.0 ps. The
``ring_clk`` tree of r19 arrives about 28 ps later at SS_aged than r17's
(222.3 ps mean). The mean arrival at the port registers comes from
sign-off's clock check in run s13, which measured a skew of 18.5 ps over
them at the worst corner.

Release 1.1 rebuilt the ``core_clk`` tree: a BUFx24 trunk and branches on
M6 and M7, one tree a slice of BUFx4 to BUFx12f, and clock gates that drive
their gated trees with no buffer. Its tree against release 1.0's, from ``make
report-tree`` and ``make report-clocks`` on each final database (extracted
wires; the r11 figures are those of the record of r13 and r14) and from the
sign-off power check at the workload (runs rel4, s10 and s13). r19, the
layout of the delivered RTL, keeps the tree of release 1.1. Insertion is the
rising arrival at the register and SRAM clock pins, early with the 0.95
derate and late with 1.05, in ps; the spread is the late maximum less the
late minimum.

================================  ==============  ==============  ==============
Figure                            r11 (1.0)       r17 (1.1)       r19
================================  ==============  ==============  ==============
``core_clk`` tree cells           2,788           1,586           1,670
``ring_clk`` tree cells           25              33              25
clock gates                       205 ICGx3       174 ICGx5,      176 ICGx5,
                                                  62 ICGx8DC      60 ICGx8DC
clock network power (mW)          6.16            4.76            4.91
of it, clock buffers (mW)         6.10            4.64            not taken
================================  ==============  ==============  ==============

=====================  ========  ========  ========  ========  ========  ========
Insertion (ps)         Corner    Early     Late      Late      Late      Spread
                                 minimum   minimum   mean      maximum
=====================  ========  ========  ========  ========  ========  ========
core_clk, r11          SS_aged   352.6     409.7     436.1     453.2     43.5
core_clk, r17          SS_aged   279.0     329.2     353.7     381.1     51.9
core_clk, r19          SS_aged   273.9     321.8     355.6     374.4     52.6
core_clk, r11          FF        205.0     236.5     251.0     265.0     28.5
core_clk, r17          FF        163.5     191.1     203.9     222.8     31.7
core_clk, r19          FF        155.0     180.7     205.4     221.7     41.0
ring_clk, r11          SS_aged   187.2     217.0     219.6     221.8     4.8
ring_clk, r17          SS_aged   191.2     220.7     222.3     225.3     4.6
ring_clk, r19          SS_aged   215.8     247.7     250.7     253.0     5.3
ring_clk, r11          FF        103.9     119.8     122.5     125.5     5.8
ring_clk, r17          FF        104.6     119.5     120.6     121.5     2.0
ring_clk, r19          FF        115.6     131.8     133.5     135.1     3.3
=====================  ========  ========  ========  ========  ========  ========

The budgets below are the specification's limits as the sign-off
configuration holds them (``signoff/swale_dmc.limits.toml`` and the port
entry of ``signoff/swale_dmc.toml``), and as ``constraints/func.sdc`` and
``constraints/shift.sdc`` apply them. An external delay is the part of the
period that your side of the path may take, counted from the mean arrival at
the port registers, with at least 0 ps for hold. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` in the block's own timing.

================================== ================ ================== ======= ========
Ports                              Clock            External delay,    Load    Mode
                                                    in and out (ps)    (fF)
================================== ================ ================== ======= ========
``dfi_*``, ``phy_*``               ``core_clk``     0 to 500           5       func
``req_*``, ``tag_*``               ``core_clk``     0 to 600           10      func
``ring_in_*``, ``ring_out_*``      ``ring_clk``     0 to 2,250         5       func
``scan_in``, ``scan_out``          ``core_clk``,    0 to 500           5       func
                                   chain 31 on
                                   ``ring_clk``
every clocked port                 both at 10 ns    0 to 4,000         5, 10   shift
================================== ================ ================== ======= ========

The resets and the clock controller's signals have no budget. They are
bounded by a ``set_max_delay`` of 1,250 ps without clock latency, from the
pin to the first synchronizer stage for the inputs and from the register to
the pin for the outputs (see Clocks and resets at the boundary).

The margins left at the ports are below, from ``make report-paths`` on r19,
which times the final database one corner and mode a session on the
parasitics that run s13 extracted (``build/flow/paths``). They include the
30 ps and 150 ps setup uncertainty, the 10 ps hold uncertainty and the 5% OCV
derate. A hold margin is counted with an external delay of 0 ps. For an input
it is how much earlier than the mean clock arrival your side could change the
signal, and for an output how much hold time your capturing register may need
after it. The target reports the DFI and PHY ports together, and the request
and tag ports together.

============================ ======================== ========================
Port group                   Setup at SS_aged,        Hold at FF,
                             in / out (ps)            in / out (ps)
============================ ======================== ========================
``dfi_*``, ``phy_*``         +417.9 / +292.9          +24.4 / +10.3
``req_*``, ``tag_*``         +29.0 / +217.3           +22.1 / +9.5
``ring_*``, ``ring_rst_n``   +1,053.3 / +2,213.4      +35.4 / +79.7
``scan_*``                   +300.9 / +218.5          +26.5 / +16.3
``fsw_*``                    +1,069.7 / +945.6        no hold check
============================ ======================== ========================

The ring's setup figure for inputs is that of ``ring_rst_n`` into its
synchronizer, which is bounded by the 1,250 ps ``set_max_delay``, and so are
the ``fsw_*`` figures. The worst setup path of the whole block in the
``func`` mode is a port path: it runs from ``req_desc[32]`` to the intake's
credit counter of channel 0 (+29.0 ps), so an overrun of the 600 ps request
budget on your side would show there first. The worst register path lies
inside channel 1's picker (+48.9 ps). On r17 the worst port path, into
channel 1's credit counter, had +78.4 ps, and on r11, into channel 2's,
+115.5 ps. Run s13's own slack check gave +37.7 ps as the worst setup slack
of the mode, on the same path from ``req_desc[32]``.

Power and IR drop
-----------------

The block draws its power at the workload below. The workload is the
testbench run of back-to-back reads on all four ports, which also measures
the throughput, simulated on the final netlist at 1.25 ns.

=============================== ============= ============= ============= =====================================
Figure                          r19 (s13)     r17 (s10)     r11 (s5)      Note
=============================== ============= ============= ============= =====================================
total at the workload           36.96 mW      36.81 mW      78.64 mW      ``func`` mode, TT, 40,067 ns on r19
SRAM macros                     19.61 mW      19.62 mW      59.12 mW      an estimate (see below)
logic: total less macros        17.35 mW      17.19 mW      19.52 mW      goal of release 1.1: at most 17.5 mW
registers                       7.99 mW       8.03 mW       8.81 mW
clock network                   4.91 mW       4.76 mW       6.16 mW
combinational logic             4.46 mW       4.39 mW       4.56 mW
leakage, included above         2.48 mW       2.48 mW       2.55 mW
energy over the workload        1,481 nJ      1,475 nJ      3,151 nJ
=============================== ============= ============= ============= =====================================

The activity comes from a simulation without cell delays, so glitch power is
not counted. The macros' figure is an estimate. It adds the 11.6 mW that the
specification assumes for them to what their typical-only Liberty views give
at this activity (8.01 mW on r19, 8.02 mW on r17, 47.52 mW on r11). Those
views charge 1.345 pJ at every edge of a clock pin, enabled or not. Since
release 1.1 each SRAM clock pin is gated by its access enable, so in the
workload on r19 the four sweep-log macros see no edge, the other nine
outside the descriptor queues 16 to 96 edges, and each descriptor port
10,617 of 32,053 cycles (``make check-sram-clocks`` in s13). A compiled SRAM gates much of its own clock
when disabled, so the saving that these views show is larger than a real
macro's would be.

The block's supply pins are its M9 straps, which run in pairs of a ``VDD``
and a ``VSS`` strap every 20 um.

.. The table below is printed by scripts/abstract_tables.py from
   build/flow/views/swale_dmc.lef, which make views writes.

The table is generated by ``scripts/abstract_tables.py`` from
``views/swale_dmc.lef`` (``make views``).

=======  =====  ======  ==========  ==========  ======================  ================
Net      Layer  Straps  Width (um)  Pitch (um)  First starts at x (um)  Spans y (um)
=======  =====  ======  ==========  ==========  ======================  ================
``VDD``  M9     14      3.200       20.000      16.300                  2.151 to 147.429
``VSS``  M9     14      3.200       20.000      20.500                  2.151 to 147.429
=======  =====  ======  ==========  ==========  ======================  ================

The specification's IR-drop limit is 2% of the supply, 14 mV at the TT supply
of 0.7 V, from your grid's landing points on those straps to any cell in the
block. The specification assumes a 40 um square landing grid on M9, offset
20 um from the die's lower-left corner. That gives 28 landing points a
supply, in 7 columns at x = 20 + 40k um and 4 rows at y = 20, 60, 100 and
140 um. Each column lies midway between the two straps of a pair, so every
point is taken on the nearest strap of its supply, at x = 17.9 + 40k um for
``VDD`` and x = 22.1 + 40k um for ``VSS``. ``scripts/landing_points.py``
lists the points from the final DEF, and the power section of the sign-off
configuration gives them to the IR check as its only feed points. The check
computes the static drop at the workload's power, with each supply held at
its ideal voltage at those points.

The check of run s13 on r19 gave, per rail::

    PASS  drop/VDD  0.54414 % (at most 2), 3.81 mV at u_ch0.u_queue.u_sram.u_macro (7.092, 96.768)
    PASS  drop/VSS  0.52457 % (at most 2), 3.67 mV at u_ch0.u_queue.u_sram.u_macro (7.092, 96)

On r17, the layout of release 1.1, run s10 gave 0.54% (3.75 mV) on ``VDD``
and 0.51% (3.6 mV) on ``VSS``.
On r11, the layout of release 1.0, run rel1 gave 1.27% (8.9 mV) on ``VDD``
and 1.21% (8.45 mV) on ``VSS``, both worst at ``u_ch0.u_queue.u_sram.u_macro``,
whose assumed power the specification sets and no gate changes. r17 and r19
keep the power grid and the landing points of r10 and r11.

In a mirrored instance each ``VDD`` strap lies east of its ``VSS`` strap
instead of west of it, and the pairs are centred at x = 14.624 + 20k um from
the west edge. The drop above holds for the mirrored landing points
(x = 294.624 - x of the points above). A grid at x = 20 + 40k um from a
mirrored instance's west edge would miss the straps, because the nearest
``VDD`` strap then ends 1.676 um short of each column.

The drops of the block and of your grid add. Because the block's figure is
taken from the landing points, your share is the chip's budget at the cells
less the block's 14 mV limit, counted down to the landing points. You should
use the limit rather than the measured figure so that a later release can use
its full limit. For example, a chip budget of 5% (35 mV) leaves 21 mV for
your grid down to the landing points. If your landing points differ from the
specification's grid, have the block's drop computed again with them given
as feed points in the power section of the sign-off configuration.

Queue depth and throughput
--------------------------

Each channel queues up to 24 requests (``QUEUE_DEPTH``, which the ``ID``
register reports in bits 7:0). The architecture plans 32 entries and accepts
24 to 48, because the depth is the parameter that moves the block's size
most, and it sets the value after the first synthesis to bring the instance
count nearest the estimate. One descriptor register file holds 32 entries,
so only 24 to 32 was usable without a second macro per channel. At 32 the first synthesis gave 109,299 cells and at 24 it
gave 88,046, against an estimate of about 48,000 (runs r01 and r02), so the
block is built at the low end of the range.

An entry is taken when a request is accepted and released when its column
command is granted. ``req_ready`` of a channel therefore stays low while 24
of its requests wait for their column commands, and your front end must not
assume more room than that. The picker chooses among 24
entries, with a 24 x 24 age matrix, in the single-cycle grant loop that the
specification describes (section Picker loop). At one BL16 read every two
cycles a full queue covers 48 cycles, or 60 ns, of a channel's traffic, and
that is the window in which the picker can find row hits and place a row
change's PREpb and ACT between reads.

================================== ============ ====================== ==================
Figure                             Value        Requirement            Source
================================== ============ ====================== ==================
bus utilization at the workload    96.2%        at least 85%           run s13, testbench
                                                                       run ``workload``
idle latency to the first command  4 cycles     at most 8              run s13, testbench
                                                                       run ``latency``
longest request latency in the     724 cycles   none                   run s13, testbench
mixed runs                                                             runs ``mixed``
================================== ============ ====================== ==================

Run s13 simulated RTL 5353d15, the RTL of r19. On the RTL of release 1.0
(340ae3f, run s4) the three figures were 96.6%, 4 cycles and 676 cycles.

The workload rotates over the bank groups and walks each row, which is the
pattern that a shallow queue serves best. ``make report-throughput`` runs the
same workload with scattered addresses as well (``+pattern=scattered``), in
which every read draws its rank, bank group, bank and 18-bit row uniformly
from the testbench's own generator with a fixed seed. It runs each pattern at
a depth of 24 and of 32, the deeper queue on a copy of the top in the build
folder, and reads the depth back from the ``ID`` register. It runs each case
with ``tREFIpb`` of 488 ns, the testbench's own, and of 244 ns and 122 ns,
the shorter intervals on a copy of the testbench in the build folder. Latency
is counted in ``core_clk`` cycles from acceptance to the tag, over the 20,000
measured cycles. The table below comes from make report-throughput at commit
92b8344, on RTL 5353d15.

======= ========== ===== =============== ============== ============ ===========
tREFIpb Pattern    Depth Bus utilization ACTs per       Mean latency Max latency
(ns)                                     column command (cycles)     (cycles)
======= ========== ===== =============== ============== ============ ===========
488     rotating   24    96.2%           0.017          50.9         230
488     scattered  24    42.5%           1.002          113.8        693
488     rotating   32    96.4%           0.017          67.4         249
488     scattered  32    44.7%           1.003          144.3        1020
244     rotating   24    86.2%           0.022          56.7         237
244     scattered  24    39.8%           1.007          121.5        743
244     rotating   32    87.0%           0.023          74.6         253
244     scattered  32    41.9%           1.009          153.6        955
122     rotating   24    68.3%           0.031          71.3         231
122     scattered  24    34.7%           1.022          139.3        911
122     rotating   32    72.0%           0.031          89.7         252
122     scattered  32    36.8%           1.027          174.8        1061
======= ========== ===== =============== ============== ============ ===========

With scattered addresses every read is a row miss and needs its own PREpb and
ACT, so there is about one ACT for every column command, a little more at the
shorter intervals. Four ACTs fit in one tFAW of 16 cycles, so no more than
half of the cycles can carry a BL16 burst. The rotating workload hits the
open row in 98.3% of its reads at 488 ns at either depth. There, the queue of
32 raises the utilization by 2.2 points on scattered traffic and by 0.2
points on the rotating workload, and it raises the mean latency by 27% and
32% respectively. At 122 ns, the doubled refresh rate, the rotating workload
falls to 68.3% and 72.0%: a refresh pair that falls on the bank
that the rotation walks holds that bank's requests in two bank groups until
their REFpb (interface document, section Refresh), the queue fills with them,
and the bus idles for about ``tRFCpb``. The specification sets its 85% limit
on its own workload with ``tREFIpb`` of at least 244 ns (sections Throughput
and Verification) and gives no limit for scattered traffic, for the doubled
rate or for another depth, so those figures characterize the block and are
not a requirement.
The scattered runs skip only that limit, and the rotating runs at 122 ns
missed only that limit; every other check of the testbench passed in all
twelve runs. The report is not part of the sign-off bench.

Hand-off views
--------------

``make views`` writes the abstract, the timing models and the parasitics of
the routed block into ``build/flow/views``, together with a copy of the final
netlist, the hand-off constraints and the clock-layer report. The target depends on
the finish stage, so in a clean checkout it runs the whole flow first. The GDS
comes from a target of its own. The README says whether the views are
signed off.

=================== ==================================== ==================== =========================================
View                File under ``build/flow``            Target               Contents
=================== ==================================== ==================== =========================================
LEF abstract        ``views/swale_dmc.lef``              ``make views``       outline, signal pins on M4 and M5,
                                                                              ``VDD`` and ``VSS`` pins on the M9
                                                                              straps, and an obstruction over the
                                                                              whole die on every layer the block uses,
                                                                              with the reserved M7 bands cut out
Liberty, aged       ``views/swale_dmc_SS_aged.lib``      ``make views``       cell ``swale_dmc`` timed at SS_aged (SS,
                                                                              0.63 V, 100 C, aged by 1.08), for setup
Liberty, fresh      ``views/swale_dmc_TT.lib``,          ``make views``       the same cell timed with the kit's TT and
                    ``views/swale_dmc_FF.lib``                                FF libraries, FF for hold
SPEF                ``views/swale_dmc_CORNER.spef``      ``make views``       parasitics of the routed wires, one file
                                                                              a corner
netlist             ``views/swale_dmc.v``                ``make views``       the finish stage's Verilog netlist, with
                                                                              the scan chains stitched and without taps
                                                                              and fillers
SDC                 ``views/MODE_CORNER.sdc``            ``make views``       the block's constraints in ``func`` and
                                                                              ``shift`` at SS_aged and FF as applied
                                                                              to the routed block, each of which reads
                                                                              alone
clock-layer report  ``views/clock_layers.txt``           ``make views``       the layers of every clock net above the
                                                                              leaf buffers, each on M6 and M7 only,
                                                                              written from the final DEF
final DEF           ``finish/swale_dmc.def``             ``make finish``      the routed block with fill, from which
                                                                              the track offsets above are read
GDS                 ``gds/swale_dmc.gds``                ``make gds``         the final DEF merged with the layouts of
                                                                              the standard cells
=================== ==================================== ==================== =========================================

``make signoff`` writes the figures of a whole sign-off run to
``build/signoff/full/report.json``, together with each check's reports.

Figures that rest on the SRAMs' views are estimates, because those views are
typical only. Every timing path that touches an SRAM is one, even with its
10% derate, and so are the power and the IR drop, which rest on the SRAMs'
power. No port path touches an SRAM, because every port is registered inside
the block, so the port margins, the insertion delays and the models' port
arcs rest on the standard cells alone. The throughput and latency figures
come from simulation with the project's own SRAM models and depend on no
view.

The layout tool's abstract closes every layer in use over the whole die, and
it also takes the routing blockages that reserve the M7 bands for
obstructions. The target therefore cuts the bands out of the M7 obstruction
again, from the list of blockages written in the same session, and then
checks that no M7 obstruction reaches into a band while M1 to M6 and the rest
of M7 stay closed. ``make test-views`` runs that check on the abstract as the
tool wrote it and requires it to fail.

Each Liberty model is written in a session that has only its own corner's
libraries loaded, because with several corners loaded the fast model takes
the slow corner's clock-to-output delay. The models are timed with the
extracted parasitics in the ``func`` mode, from a copy of the constraints
without ``set_driving_cell`` made at build time, so that no driver of the
clock port is counted into the arcs. The insertion delay of ``core_clk`` and
``ring_clk`` is given as the clock-tree path of each clock pin. How the
models compare with flat timing, and what you must add for the asynchronous
ports, is described below. For timing that sees inside the block, read the
netlist and its SPEF with the chip's netlist.

The kit's extraction rules hold a single process model, so the three SPEF
files describe the same wires. Each is the one that its corner's model was
timed with.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``make views`` writes one file a mode and corner: ``views/func_SS_aged.sdc``,
``views/func_FF.sdc``, ``views/shift_SS_aged.sdc`` and
``views/shift_FF.sdc``. Each mode's constraints are applied to the routed
block with one corner and its SPEF loaded, written out by the timer, and
given a comment for every case setting and path exception from
``constraints/reasons.txt``. The files source nothing else, and they are in
ps and fF. Each port budget is a number that counts from the clock's arrival
at one register clock pin, named in the file and chosen as the pin nearest
the mean arrival at that file's corner, as sign-off chooses it. Use the
SS_aged file for setup and the FF file for hold. The files time the block's
own netlist, not a top that reads the Liberty models.

Release 1.0 wrote one file a mode, with the pin nearest the mean arrival at
every corner. The tree of release 1.1 has one branch a slice, so the pin
nearest the mean lies in another slice at each corner, and the clock paths
of a port register and of a pin in another slice share only the trunk. One
pin for every corner then moved port slacks by the derate on the paths that
they do not share: on r16 the check failed with 166 ports up to 34.8 ps off
at SS_aged, and with the SS_aged pin alone, the worst setup slack at FF was
7.8 ps off.

The target then checks the files. It times the final netlist on each
corner's SPEF at SS_aged and FF, once with each hand-off file alone and once
with the project's constraints read as sign-off reads them, and it fails on
any of these:

- a warning or error while a hand-off file is read and timed
- a worst setup or hold slack more than 1 ps from the project's constraints
- a port's setup or hold slack more than 25 ps from the project's constraints
- with ``SIGNOFF_REPORT`` naming the ``report.json`` of a sign-off run of the
  same layout, a worst slack more than 10 ps from sign-off's

The port tolerance is wide because sign-off picks the reference pin at each
corner on its own, and the clock reconvergence pessimism removed between the
reference pin and a port's register changes with the pin. The sign-off
tolerance is meant to cover sign-off's own extraction, which differs from
the views' SPEF, but not the difference between the timers described below. ``make check-handoff-sdc`` runs the check again. ``make test-views``
requires it to fail on a copy of the files without the 600 ps output budget
of the request and tag ports, and requires the files' generation to stop on
a reasons table without its last entry, since every written case setting and
exception must match exactly one entry and every entry must match.

On the final database of r19, rebuilt at commit 975c93c, ``make views`` ran
the check without ``SIGNOFF_REPORT`` and passed, and ``make
check-handoff-sdc SIGNOFF_REPORT=build/signoff/full/report.json`` then ran it
again with the report of run s13 on the same layout. Each hand-off file read
the same worst slack and the same slack at every port as the project's
constraints at its corner (slack in ps; the sign-off column is s13's):

====== ======= ====== ======== ======= ========
Mode   Corner  Check  Hand-off Project Sign-off
====== ======= ====== ======== ======= ========
func   SS_aged setup  +37.0    +37.0   +37.7
func   SS_aged hold   +20.7    +20.7   +21.2
func   FF      setup  +327.2   +327.2  +327.8
func   FF      hold   +10.1    +10.1   +9.5
shift  SS_aged setup  +592.7   +592.7  +603.2
shift  SS_aged hold   +20.7    +20.7   +21.2
shift  FF      setup  +932.8   +932.8  +937.4
shift  FF      hold   +10.1    +10.1   +9.5
====== ======= ====== ======== ======= ========

The comparison with sign-off failed on one line, ``FAIL: shift SS_aged worst
setup slack is -10.5 ps from sign-off's``, over its 10 ps tolerance. The
worst path is the same in both, from ``u_ring.req_addr[3]`` to
``u_regs.ring_rsp_rdata[0]``, and the layout tool's timer reads +603.1 ps for
it on s13's own parasitics (``make report-paths``), so the difference comes
from the views' SPEF, whose extraction differs from sign-off's. It lies in
the safe direction: timed on the views, the block shows less setup slack
than sign-off found. On r17 the same comparison failed on ``func`` at
SS_aged, by 23.5 ps in the same direction (run s10).

In the release run rel6 at commit be7c6f3, ``make views`` rebuilt the views of
r17 from a clean checkout and ran the check without ``SIGNOFF_REPORT``: it
passed and read the same hand-off and project slack as the table above at
every mode, corner and check. The release views are those of rel6.

The rest of this section describes the check on r11, with the files of
release 1.0.

On the final database of r11, ``make views`` ran the check without
``SIGNOFF_REPORT`` and printed the following (slack in ps). The sign-off
column is the worst slack of run s5's slack check on the same layout, read
from its report, so the target did not make the 10 ps comparison with
sign-off.

====== ======= ====== ======== ======= ======== ================================
Mode   Corner  Check  Hand-off Project Sign-off Largest port difference
====== ======= ====== ======== ======= ======== ================================
func   SS_aged setup  +110.0   +110.1  +114.0   12.2 at ``phy_dly_select[15]``
func   SS_aged hold   +21.9    +21.9   +24.3    12.6 at ``dfi_address[43]``
func   FF      setup  +357.6   +358.1  +359.4   13.5 at ``dfi_frequency[16]``
func   FF      hold   +12.0    +12.0   +11.1    13.4 at ``dfi_address[42]``
shift  SS_aged setup  +648.7   +648.7  +669.1   12.2 at ``dfi_address[44]``
shift  SS_aged hold   +21.9    +21.9   +24.3    12.6 at ``dfi_address[43]``
shift  FF      setup  +958.4   +958.4  +967.6   13.5 at ``dfi_address[42]``
shift  FF      hold   +12.0    +12.0   +11.1    13.4 at ``dfi_address[42]``
====== ======= ====== ======== ======= ======== ================================

The check ended in PASS, with 4 sessions without a warning, every worst slack
within 1.0 ps and 5,376 port slacks within 25 ps of the project's
constraints. At a single port the hand-off files read up to 13.5 ps more
slack than the project's constraints. Of the ports that read more, by the
per-port lists in ``views/work/sdc_check``, ``phy_dly_code[19]`` has the
least slack (hold at FF in ``func``, 19.7 ps with the project's constraints),
and it reads 3.1 ps more.

The hand-off files read less setup slack than sign-off in ``shift`` at
SS_aged, by 20.4 ps, so the check fails its 10 ps sign-off tolerance there
when it is given the report of rel1, which timed the same layout as s5.
The hand-off files are not the cause, since the project's constraints read
the same +648.7 ps. Both sessions and sign-off report the same worst path,
the 1,250 ps bound of the ring-to-core crossing from ``u_ring.req_addr[2]``
to ``u_regs.ring_rsp_rdata[1]``. The bound ignores clock latency, so clock
propagation and uncertainty play no part, and the derates are the same. The
gap was split by timing that path on each SPEF in each timer, with the
project's ``shift`` constraints:

================================  ===================  ==================
Parasitics                        Layout tool's timer  OpenROAD's timer
================================  ===================  ==================
views' SPEF                       +648.7               +661.6
sign-off's own extraction         +656.4               +669.1
================================  ===================  ==================

The views' SPEF puts about 2.5% more capacitance on the path's nets (1.065
against 1.039 fF at the output of ``_3908_``), which costs 7.7 ps. The other
12.7 ps come from the layout tool's timer. On sign-off's SPEF it gives the
OA332x1 cell ``_3908_`` 63.6 ps from A2 to Y, where OpenROAD's timer gives
57.5 ps, and the AO221x2 cell ``_3918_`` 62.3 ps against 56.3 ps. Both
timers report the same input slew, the same effective load and 54.72 ps as
the largest table value of that arc (``report_dcalc``), which the 5% derate
takes to OpenROAD's 57.5 ps. The other cells of the path agree within
0.4 ps. OpenROAD's timer on sign-off's parasitics reads 669.094 ps, which
is sign-off's figure.

Timing the hand-off file that way, on the sign-off run's own parasitics in
OpenROAD's timer, matched sign-off within 0.9 ps in seven of the eight rows.
In ``shift`` at FF, however, that session read +1,051.4 ps, where sign-off
reads +967.6 ps, with the hand-off file and with the project's constraints
alike. It left the D pin of ``u_regs.ring_rsp_rdata[1]`` without a setup
check (an arrival of 648.6 ps and no required time). That register is
clocked through the clock gate ``u_regs.u_rsp_gate.u_cell`` (ICGx3), whose
SE pin ``test_mode`` holds at 1 in ``shift``. The kit's fresh FF libraries
keep the when condition on ENA and SE in the gate's clock arc, so OpenROAD's
timer passes no clock edge through it, while the aged SS_aged copy drops
that condition (``scripts/age_liberty.tcl``). A comparison in that timer
would therefore need fresh libraries without the condition, which the
project does not write yet. The check's method was left as it is, and its
comparison with sign-off's figures stays open.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models`` times each corner's model inside a wrapper of one
instance, once as written and once with the block's 5% derates on its delay
arcs, and times the final netlist flat on the same corner's SPEF. All three
read the constraints that the models were written from, less the exceptions
on the asynchronous ports, with zero uncertainty and every port delay at
zero against its own clock's port. Every port is compared at its rising and
its falling edge on its own: setup and hold at the inputs, and the latest and
earliest clock to output at the outputs. The target prints the worst figure
of each port group, the insertion delay of each clock, and writes every edge
to ``build/flow/views/work/models/edges.txt``. It fails if the derated model
is more than 2 ps from flat timing at any edge, or lacks a setup or
clock-to-output arc that flat timing has. ``make test-models`` requires it
to fail on a model without the arcs of ``dfi_cs[7]``, and on a model whose
smaller hold edge of ``req_valid[0]`` is lowered by 5 ps, which a comparison
of the larger edge alone would pass.

On r19, the layout of the delivered RTL, ``make check-models`` fails with
15 faults, all at the hold time of a request input. The derated model asks
up to 8.43 ps less hold than flat timing at SS_aged, 5.75 ps less at TT and
4.66 ps less at FF (4 edges over 2 ps at each corner, at ``req_desc[54]``,
``[118]``, ``[182]`` and ``[246]``, falling), the unsafe direction, and up
to 6.95 ps more at ``req_valid[3]``. Every setup and clock-to-output edge
stays within 2 ps. The unsafe edges come from full adders: FAx1 has an arc
from its CON output to its SN output, flat timing follows it, and the layout
tool's model writer times no path through it. ``make report-port-hold``
times the falling edge of ``req_desc[54]`` at SS_aged at 157.65 ps flat and
149.21 ps with the CON to SN arcs of r19's 643 FAx1 cells left out, and the
derated model gives 149.22 ps. ``make report-models-adders`` times every
port flat again without those arcs, and then no hold edge at any corner lies
more than 0.01 ps under flat timing::

    unsafe hold report: as timed, SS_aged: 4 of 714 hold edges over 2 ps under flat timing; the most, +8.43 ps, at req_desc[54] fall
    unsafe hold report: as timed, TT: 4 of 714 hold edges over 2 ps under flat timing; the most, +5.75 ps, at req_desc[54] fall
    unsafe hold report: as timed, FF: 4 of 714 hold edges over 2 ps under flat timing; the most, +4.66 ps, at req_desc[54] fall
    unsafe hold report: adders' internal arcs left out, SS_aged: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.01 ps, at req_desc[19] rise
    unsafe hold report: adders' internal arcs left out, TT: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.01 ps, at phy_probe_done[0] fall
    unsafe hold report: adders' internal arcs left out, FF: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.01 ps, at req_desc[75] fall

When you time the block's hold by its models, keep 9 ps of hold margin at
the request inputs (``req_valid`` and ``req_desc``); a top that times the
block flat needs none. The figures are those of ``make check-models``,
``make report-models-adders`` and ``make report-port-hold`` on r19's views,
rebuilt at commit 975c93c (record of r19).
The rest of this section describes the check on r11.

The table gives, for every corner, figure and edge, the range of the derated
model less flat timing over all ports and the number of edges over 2 ps. It
comes from the run check-models on r11 at commit e15287f. There are 366
inputs with a setup or hold figure and 304 outputs.

======== ======================= ====== ========= ========= ===========
Corner   Figure                  Edge   Least     Most      Over 2 ps
======== ======================= ====== ========= ========= ===========
SS_aged  setup                   rise   -0.01     +0.47     0
SS_aged  setup                   fall   -0.01     +0.47     0
SS_aged  hold                    rise   -0.13     +6.95     1
SS_aged  hold                    fall   -2.83     +6.95     3
SS_aged  clock to output, max    rise   -0.16     +0.79     0
SS_aged  clock to output, max    fall   -0.16     +0.80     0
SS_aged  clock to output, min    rise   -0.68     +0.00     0
SS_aged  clock to output, min    fall   -0.63     +0.03     0
TT       setup                   rise   -0.01     +0.25     0
TT       setup                   fall   -0.01     +0.27     0
TT       hold                    rise   +0.00     +4.19     1
TT       hold                    fall   -1.84     +4.19     2
TT       clock to output, max    rise   -0.02     +0.87     0
TT       clock to output, max    fall   -0.14     +0.90     0
TT       clock to output, min    rise   -0.44     +0.02     0
TT       clock to output, min    fall   -0.45     +0.02     0
FF       setup                   rise   -0.01     +0.24     0
FF       setup                   fall   -0.01     +0.27     0
FF       hold                    rise   -0.09     +3.28     1
FF       hold                    fall   -1.66     +0.45     0
FF       clock to output, max    rise   +0.00     +0.41     0
FF       clock to output, max    fall   +0.00     +0.40     0
FF       clock to output, min    rise   -0.38     +0.01     0
FF       clock to output, min    fall   -0.39     +0.02     0
======== ======================= ====== ========= ========= ===========

The check fails on r11 with eight faults, all at the hold time of a request
input::

    FAIL: SS_aged: hold at req_desc[116], fall edge, is 161.93 ps in the derated model and 154.98 ps flat
    FAIL: SS_aged: hold at req_desc[117], fall edge, is 159.62 ps in the derated model and 152.67 ps flat
    FAIL: SS_aged: hold at req_desc[121], fall edge, is 230.94 ps in the derated model and 233.77 ps flat
    FAIL: SS_aged: hold at req_valid[3], rise edge, is 286.52 ps in the derated model and 279.57 ps flat
    FAIL: TT: hold at req_desc[116], fall edge, is 130.10 ps in the derated model and 125.91 ps flat
    FAIL: TT: hold at req_desc[117], fall edge, is 128.56 ps in the derated model and 124.37 ps flat
    FAIL: TT: hold at req_valid[3], rise edge, is 211.05 ps in the derated model and 206.86 ps flat
    FAIL: FF: hold at req_valid[3], rise edge, is 180.04 ps in the derated model and 176.76 ps flat
    model comparison: FAIL, 8 faults

A hold figure is the hold time that the input asks for. Where the model asks
more than flat timing, the direction is safe, because a top that times with
the model sees less hold margin at the port than the block has. At the
falling edge of ``req_desc[121]``, which reaches
``u_ch1.u_intake.alloc_valid``, the SS_aged model asks 2.83 ps less, the
unsafe direction. For r11 a hold margin of 3 ps at the request inputs was
enough.

The cause is in the layout tool's model writer, not in the derates, the slew
at the port, clock reconvergence or the check. The rising edge of
``req_valid[3]`` reaches ``u_ch3.u_intake.credit[2]`` through pin C2 of the
AO332x1 cell ``u_ch3._34774_``, and the model asks 286.52 ps for it against
279.57 ps flat at SS_aged. With every derate removed the gap is 7.31 ps (a
model of 258.56 ps against 251.25 ps flat), and the port's slew is zero in
both sessions. With only that cell's arc from C2 to Y disabled in both
sessions (``set_disable_timing -from C2 -to Y``), the model and flat timing
agree at 249.11 ps. The same cell of channel 1 gives the 6.95 ps at the
falling edges of ``req_desc[116]`` and ``req_desc[117]``. The writer
therefore times the fastest path through that cell about 7 ps faster than
flat timing does, which the check cannot mend.

OpenROAD's ``write_timing_model`` was tried in place of the layout tool's
writer, one corner a session, on the same netlist, SPEF and constraints (the
run check-models on r11 at commit 01ffa3e, and a flat session without
derates at SS_aged and FF that is not part of the project). It
gives 251.19 ps for the rising edge of ``req_valid[3]`` without derates, in
agreement with flat timing, but it misses elsewhere by far more. Its models
have one clock-to-output arc a port, from the latest path, so the earliest
arrival reads more than 2 ps late at both edges of all 304 outputs, and up to
131.7 ps late at SS_aged, which is unsafe for hold at the top. They write
setup and hold without the block's derates, and even against flat timing
without derates their setup and hold differ by up to 14.1 ps (the falling
edge of ``ring_in_data[41]`` at SS_aged) and their latest clock to output by
up to 3.2 ps. The same check found 6294 edges over 2 ps on
them against 8 on the layout tool's, so the hand-off models are still written
by the layout tool.

The clock-to-output arcs and the clock-tree paths are written without the
derates. As written, the largest difference of each group is 16 to 42 ps too
fast for the latest arrival and 16 to 41 ps too slow for the earliest. With
5% early and late derates on the model's delay arcs they agree within 0.9 ps
at every corner, and the models' insertion delays equal the flat clock
latency without derates within 0.1 ps:

======== ========= ====== ====== ================ ==================
Corner   Clock     Model  Model  Flat, derated    Flat, no derate
                   min    max    min and max      min and max
======== ========= ====== ====== ================ ==================
SS_aged  core_clk  360.7  419.2  342.7, 440.2     360.7, 419.2
SS_aged  ring_clk  186.8  200.3  177.4, 210.3     186.8, 200.3
FF       core_clk  211.5  247.4  200.9, 259.8     211.5, 247.4
FF       ring_clk  105.3  115.3  100.1, 121.1     105.4, 115.4
======== ========= ====== ====== ================ ==================

You must therefore time the block's models with early and late cell-delay
derates of at least 5% (0.95 and 1.05), as the block's sign-off does, and
balance your clock tree against the derated insertion delay. Do not derate
the models' setup and hold checks again.

The models give ``fsw_req``, ``fsw_point``, ``fsw_clk_ack``, ``core_rst_n``
and ``ring_rst_n`` a setup arc, counted from the clock at the block's pin as
if they were synchronous, and no hold arc. The block bounds its own part of
these paths to the first synchronizer stage, so you treat each as an
asynchronous input on your side.

Constraints for the asynchronous outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's constraints bound ``fsw_ack``, ``fsw_error`` and ``fsw_clk_req``
by ``set_max_delay 1250 -ignore_clock_latency -to`` with no hold check.
Liberty cannot hold such an exception, so the models give the three outputs
plain clock-to-output arcs from ``core_clk`` and nothing more. You must apply
the bound at the top yourself, on each instance (``u_dmc`` stands for its
name):

.. code-block:: tcl

   set dmc_handshake [get_pins {u_dmc/fsw_ack u_dmc/fsw_error u_dmc/fsw_clk_req}]
   set_max_delay 1250 -ignore_clock_latency -through $dmc_handshake
   set_false_path -hold -through $dmc_handshake

The bound is one period of ``core_clk`` at 800 MHz from the block's register
to the first stage of your synchronizer. The model's arc counts from the
block's clock pin and holds the block's insertion delay, which
``-ignore_clock_latency`` does not remove, so this check is pessimistic by
up to 440 ps at SS_aged (the derated maximum above). Without these lines the
three outputs are timed as paths from ``core_clk`` to your controller's
clock, which the controller's synchronizer makes meaningless.
