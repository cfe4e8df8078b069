Cell growth and core_clk insertion on r09
=========================================

The routed layout of r09 (RTL d17e2ef, flow c88f445) holds 138,653 standard
cells in 17,594.5 um², against 86,875 cells and 13,019.1 um² at the
floorplan, where the scan flops are already in. That is 35.1% more area, and
the frozen outline was sized on it. This record says which nets the added
cells serve, which limit made layout add them, and how the core_clk
insertion of 328 to 425 ps at SS_aged comes about. Every figure below comes
from the stage databases of r09 as the flow wrote them. No stage was rebuilt,
and no setting of synthesis or of the flow was changed.

You can make both reports again on any finished build:

* ``make report-growth`` writes ``build/flow/growth/growth.txt`` (about four
  minutes at 2 threads),
* ``make report-clocks`` writes
  ``build/flow/finish/reports/clock_insertion_SS_aged.txt`` and ``_FF.txt``
  (under a minute).

The figures here are from both targets at commit 999e6e9 with
``THREADS=2``. Areas are taken from the cells' LEF sizes, with taps, fill and
macros left out, as the utilization check counts them.

Growth by stage
---------------

A cell counts as added at the first stage whose database holds its name, and
as removed at the first stage that no longer holds it. A cell whose master
changed counts under sizing.

==============  ========  ============  ======  =======  ===========  ===========  ======  ======
Stage           Cells     Area (um²)    Added   Removed  Added area   Removed      Sizing  Change
==============  ========  ============  ======  =======  ===========  ===========  ======  ======
synthesis       86,875    11,929.9
floorplan       86,875    13,019.1      0       0        0.0          0.0          +1,089  +1,089
global place    125,225   16,295.4      39,540  1,190    3,189.1      68.8         +156    +3,276
placement       126,742   16,472.5      8,032   6,515    682.2        572.9        +68     +177
clock trees     135,951   17,461.5      11,065  1,856    1,221.4      165.0        -68     +989
global route    138,653   17,594.5      2,702   0        162.2        0.0          -29     +133
route, finish   138,653   17,594.5      0       0        0.0          0.0          0       0
==============  ========  ============  ======  =======  ===========  ===========  ======  ======

The floorplan's growth is the scan swap alone. The timing-driven global
placement added 39,540 cells: 38,903 repair buffers and inverters (3,124.5
um²) and 637 port buffers. Placement added 2,974 buffers from its timing
repair, 2,626 cells of rebuilt logic, 2,036 buffers from its slew repair and
395 tie cells, and took out 3,532 cells that layout had added and 2,983
synthesized cells. The clock tree stage added 2,699 clock tree cells (642.5
um²) and 6,322 hold cells (414.0 um²), and global routing 2,482 more hold
cells. The detailed routing stage added nothing, since its timing on
extracted wires already passed.

Growth by class of net
----------------------

Each added cell is traced through buffers and inverters, those of synthesis
included, to the register, cell or port at the root of its net. The class
table at the top of ``scripts/cell_growth.tcl`` names the classes by the
RTL's register names, by the pins at the leaves (the clock gates' ``ENA``
and ``SE``) and by slice. Its rows are tried in order. Clock tree, hold,
rebuilt logic and tie cells are classed by the cell itself.

==========================  =======  ==========  ============  ==========  ===========  ============
Class                       Cells    Area (um²)  Global place  Placement   Clock trees  Global route
==========================  =======  ==========  ============  ==========  ===========  ============
other                       16,071   1,215.4     1,243.1       +3.5        -29.6        -1.5
descriptor and tag fields   9,235    653.4       629.5         +32.0       -9.4         +1.3
clock tree                  2,699    642.5                                 642.5
hold                        8,805    559.1                     +0.1        414.0        145.1
bank machines               5,141    356.6       351.0         +12.7       -7.4         +0.4
restructured logic          3,133    322.4                     267.6       56.8         -2.0
queue age matrix            4,296    288.9       276.5         +16.2       -6.0         +2.2
scan_en                     1,060    249.6       245.4                     +3.9         +0.3
between slices              2,427    192.3       167.6         +44.8       -18.9        -1.2
ports                       2,221    176.1       151.6         +28.2       -3.2         -0.5
clock-gate enables          662      60.3        69.1          -7.1        -1.7         0.0
resets                      308      44.6        54.5          -8.5        -0.6         -0.8
constants (tie cells)       395      17.3                      17.3
test_mode                   56       4.3                                   +0.1         +4.2
timing swap                 14       0.9         0.8           +0.1
synthesized cells           -4,745   -208.3      +87.2         -229.6      -51.5        -14.4
total                       51,778   4,575.4     3,276.3       +177.1      +988.9       +133.1
==========================  =======  ==========  ============  ==========  ===========  ============

Cells and area are net of removals and summed over the layout stages, and
the last four columns split the area by stage. The scan swap is left out of
the synthesized cells' row. "other" holds the registers and logic of the
channels that no row names, such as the picker's registers, the queue's
valid bits, the timing counters and the channels' unnamed logic. It is the
largest class, with 6,750 roots for its 16,071 cells in the routed layout.
The timing swap broadcast is small, with 14 cells on 7 nets. The queue's
descriptor fields (the entries' row, column, bank and priority, and the
intake's request) take 9,235 cells. The largest single roots are ``scan_en``
(1,060 cells over the 14,942 scan flops and the clock gates' test enable),
the clock port (643), the four channel resets ``core_rst_unit[0]`` to
``[3]`` (53 to 74 each) and the SRAM write data ``u_regs.sram_wdata`` (20 to
42 cells for each bit).

Cause
-----

The global placement added 72% of the growth, so its nets were timed in
more detail. Each net that it buffered was joined again, its leaves put back
on the root's net and its tree removed, and timed at SS_aged in the
functional mode with placement wires (``GROWTH_LIMITS``, on the global stage
of ``make report-growth``). The inputs of the root cells are held at 20 ps,
so that one joined net's slew does not count against the next.

==========================  ======  ======  ========  ========  ========  ========  ========
Class                       Nets    Cells   Area      Load      Slew      None      Pins alone
==========================  ======  ======  ========  ========  ========  ========  ========
other                       6,858   15,868  1,243.1   1,230     10,982    3,656     5,890
descriptor and tag fields   3,317   8,739   629.5     993       6,138     1,608     2,619
bank machines               2,279   4,931   351.0     0         3,490     1,441     639
queue age matrix            2,191   4,209   276.5     32        3,515     662       36
scan_en                     1       949     245.4     0         949       0         949
between slices              386     2,031   167.6     908       1,105     18        896
ports                       593     1,763   151.6     80        1,377     306       143
clock-gate enables          98      562     69.1      0         560       2         357
resets                      15      476     54.5      439       37        0         445
timing swap                 7       12      0.8       0         10        2         0
total                       15,745  39,540  3,189.1   3,682     28,163    7,695     11,974
==========================  ======  ======  ========  ========  ========  ========  ========

The last four columns count cells, by the first limit that the joined net
breaks: a cell's load limit, the 90 ps transition limit of the constraints,
no limit at all, and, apart from these, a limit already broken with pin
loads alone and no wire. No net broke a fanout limit.

The transition limit drove 71% of these cells (28,163, 2,443.2 um²) and the
load limit 9% (3,682, 371.6 um²). The nets that break a limit are long: the
leaves of a net that breaks the transition limit span 47 um on average, and
those of a net over the load limit 127 um. A few examples from
``build/flow/growth/global_limit_nets.tsv``:

=====================================  ======  =========  =====  ==========
Root                                   Leaves  Span (um)  Cells  Limit
=====================================  ======  =========  =====  ==========
``scan_en``                            14,943  418        949    transition
``core_rst_unit[0]``                   817     243        115    load
``u_regs.sram_wdata[14]``              21      356        36     load
``u_ch1.u_intake.request[12]``         50      114        17     load
``u_ch2`` clock-gate enable            44      84         12     transition
=====================================  ======  =========  =====  ==========

4,524 nets, with 7,695 cells (374.3 um²), break no limit when joined. Their
leaves span 11 um on average, so they were buffered for timing.

Synthesis reads the same 90 ps limit and bars the same buffers and
inverters as layout, so no limit or drive differs. It does not see the
wires, because without a placement it estimates them from fanout. By default
it also leaves the buffer trees of nets with many register pins to layout
and counts them as built (its log lists 53 such nets). Only 2,532 of the
15,745 nets break a limit with pin loads alone (11,974 cells, 1,337.1 um²),
so 8,689 nets with 19,871 cells (1,477.7 um²) break one only because of
their placed wires. Synthesis never sees ``scan_en`` at all, because the
scan flops are put in at the floorplan. The clock trees (642.5 um²), the
hold cells (559.1 um²) and ``scan_en`` (249.6 um²) make 1,451.2 um², which
belongs to layout in any flow.

Building the trees in synthesis would move these cells into the synthesized
netlist, not save them, because a tree that meets 90 ps over these wires is
needed either way. What could be saved is the buffering of nets that break
no limit (at most 374 um² at global placement, which the later timing repair
partly took back) and the 395 tie cells (17.3 um²): about 390 um², 2.2% of
the routed cell area. Recovering it is later work, since the outline is
frozen.

core_clk insertion
------------------

``make report-clocks`` times the final database on its extracted wires, one
corner a session. It walks each clock from its port through buffers,
inverters and clock gates to the register and SRAM clock pins. The early
arrival carries the early derate (0.95) and the late one the late derate
(1.05).

=================================  ======  ========  ========  =========  ========
core_clk at SS_aged (ps)           Sinks   Early     Late      Late       Late
                                           minimum   minimum   mean       maximum
=================================  ======  ========  ========  =========  ========
all registers and SRAM pins        14,774  327.7     385.1     405.3      425.0
ungated registers                  8,247   333.0     391.2     404.0      417.0
queue entry gates                  3,264   336.5     392.7     408.7      425.0
bank row gates                     1,152   333.3     390.6     404.2      417.7
timing active gates                948     346.2     402.6     407.5      412.3
timing word gates                  584     335.7     390.3     404.2      416.0
other gates                        558     327.7     385.1     403.7      411.8
SRAM clock pins                    21      348.9     403.9     411.9      420.7
clock gate inputs                  202     168.4     194.2     275.4      344.7
at the leaf cell's input           14,774  301.7     353.4     373.0      402.1
through the leaf cell and wire     14,774  13.8      15.6      32.3       47.4
=================================  ======  ========  ========  =========  ========

The trunk takes 78.9 ps from the port to the branch buffer's output and is
common to every sink. By depth the sinks lie 11 to 14 cells from the port,
and their late means differ by 5 ps (403.1 to 408.3 ps).

The flow's latency report pairs the early minimum (327.7 ps) with the late
maximum (425.0 ps), so 57 of its 97 ps are the derates. The tree's own
spread, late to late, is 39.9 ps (385.1 to 425.0 ps). The gated and ungated
branches do not cause it. The gated trees were built first and the tree
below the branch buffer took their delay, so each gate's clock input arrives
early (194 to 345 ps) and every gate group's mean lies within 4 ps of the
405.3 ps of all sinks. The SRAM clock pins come 6.6 ps after that mean,
since each is driven by a buffer of its own beside a leaf near the median
latency. The spread lies in the tree below the branch buffer, which was
built without balancing. Its leaf cells receive the clock over 48.7 ps
(353.4 to 402.1 ps), and the leaf stages (15.6 to 47.4 ps) take back only
part of that.

At FF the spread is 30.6 ps late to late (213.6 to 244.2 ps), with the trunk
at 46.0 ps. The gated groups and the deeper branches come later there,
relative to the ungated registers, than at SS_aged. The queue entry gates
have a late mean of 234.0 ps against 225.4 ps for the ungated registers
(408.7 against 404.0 ps at SS_aged), and sinks 14 cells from the port
average 236.5 ps against 225.6 ps at 11 cells. Which corner the tree builder
balanced for was not read.

=================================  ======  ========  ========  =========  ========
Insertion at each corner (ps)      Sinks   Early     Late      Late       Late
                                           minimum   minimum   mean       maximum
=================================  ======  ========  ========  =========  ========
core_clk, SS_aged                  14,774  327.7     385.1     405.3      425.0
core_clk, FF                       14,774  183.9     213.6     228.5      244.2
ring_clk, SS_aged                  189     170.2     199.6     201.9      205.5
ring_clk, FF                       189     96.0      111.2     113.0      114.8
=================================  ======  ========  ========  =========  ========

What the skew buys and costs
----------------------------

The skew is the capture's late arrival less the launch's on the same path.
On the worst 1,953 setup paths within core_clk at SS_aged it runs from -12.3
to +23.6 ps, and no path would fail with it taken out, so the tree spends
no skew on setup. At FF, 20 of the worst 1,970 hold paths would fail with
their skew taken out, because their capture clock comes earlier than their
launch clock.

Each hold cell was traced upstream to the register that launches into it and
downstream to the pins that it feeds, and the skew between the two registers
was read at FF. A cell that feeds several pins counts once for each.

=========================  =======  =======  ========  ========  ==================
Pin fed at FF (count)      Skew     0 to     10 to     20 to     No register at one
                           below 0  10 ps    20 ps     40 ps     end
=========================  =======  =======  ========  ========  ==================
scan in                    2,362    3,903    1,127     59        19
data                       232      888      729       297       735
logic input                                                      4,910
SRAM pin                                                         315
=========================  =======  =======  ========  ========  ==================

Of the 9,597 register-to-register pins with hold cells, 356 face a skew of
20 to 40 ps and 7,385 face under 10 ps or a negative skew. Hold repair is
driven by the scan connections between neighbouring flops and by the hold
margin at FF, not by the spread of the tree. A balanced tree would save part
of the cells that face 10 to 40 ps and would cost hold cells on the 20 paths
above. That trade was not built.

Next steps
----------

The outline is frozen, so these are for a later layout. They are listed
with the area at stake, and none was tried here:

* Build the tree below the branch buffer with balancing, and compare the
  hold cells at FF and the hold slack. The 2,212 register pins whose hold
  cells face 10 to 40 ps bound what it can save.
* Spend less area on timing in the timing-driven global placement. Its
  buffers on nets that break no limit are 7,695 cells and 374.3 um².
* Give each tie cell more than one load, which bounds 395 cells and 17.3
  um².
* Build the wide trees in synthesis with a placement, so that the
  synthesized area counts them. That moves about 1,478 um² into synthesis
  but is not expected to save it.

What is open
------------

These figures were not determined:

* Which of the 4,910 hold cells that feed logic inputs and the 315 that feed
  SRAM pins face skew. The trace stops at the first logic cell.
* Whether synthesis would build fewer cells than layout on the 8,689 nets
  that break a limit only with wires. That needs synthesis with a placement,
  which was not run here.
* The limits of the nets that placement, the clock tree stage and global
  routing buffered. Only the global placement's nets were joined and timed.
* Which corner the tree builder balanced for, and so why the gated and
  deeper branches come later at FF.
* How far the limit counts would move with other placements. The nets were
  joined at the cells' positions after the timing-driven placement, with
  estimated wires, and a leaf that is itself a root cell's input shows the
  held 20 ps, so its net is judged at its other pins only.
