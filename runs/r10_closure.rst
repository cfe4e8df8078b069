r10 and r11: bounded ring writes, the grid for the landing points, and the ECO stage
====================================================================================

r10 is the layout of RTL 340ae3f, the first RTL change after the freeze, built
by flow c4260fc, and r11 is the same with the upper clock tree kept out of the
reserved M7 bands (flow 062886e). r10 differs from r09 in three ways. The RTL refuses a ring
write to a busy descriptor SRAM, the power grid follows the specification's
landing grid, and a timing ECO stage runs between detailed routing and fill.
The outline and the queue depth are those of r09.

RTL change after the freeze
---------------------------

Under steady traffic a ring write to a channel's descriptor SRAM waited until
that channel's queue was empty, which might never happen, and a register
master on the ring then waited without bound. The write is now refused at
once, with the error bit of the ring response, while the queue holds a
request or while the intake stores a descriptor in the same cycle, and it is
taken only on an empty queue. The interface's Registers section states the
rule and its bound of six ``ring_clk`` cycles at 800 MHz (review row S7). The
change touches ``dmc_queue``, ``dmc_channel``, ``dmc_regs`` and the top, and
synthesis went from 86,892 to 87,064 cells.

The new case in the ``ring_reset`` run writes and reads every channel's
descriptor SRAM while all four request ports run back to back. It failed on
the frozen RTL with 227 misses, the first of them::

    no ring response to write of register 0x07

and it passes on 340ae3f, where 11 of 24 writes offered around a request's
arrival were refused and the longest ring wait was 6 cycles.

IR drop at the landing points
-----------------------------

The specification measures the static drop from a 40 um square landing grid
on M9, offset 20 um from the die's corner. The sign-off configuration of
r06 to r09 held each supply ideal over its whole M9 straps instead, so its
figures of 1.76% and 1.85% did not measure that target. With the landing
points given to the IR check (``scripts/landing_points.py``, 28 points a
supply), the layout of r09 read::

    fail drop/VDD: 4.1756 % (at most 2), 29.2 mV at u_ch0.u_train.u_log.u_macro (6.807, 53.616)
    fail drop/VSS: 4.3179 % (at most 2), 30.2 mV at u_ch0.u_queue.u_sram.u_macro (7.092, 96)

The drop was about 20 mV over the whole lower 100 um, where the SRAMs draw
59 of the 78 mW, and 3 to 9 mV at the top. The solution carries the current
of a landing point along M9 only to the next M8 strap, so it spreads over
M8 and the thin M7 and M6 straps, and the register files then drop most of
the rest along their 0.12 um M5 straps to an M6 strap up to 5.4 um away. The
project's own estimate (``make ir-estimate``) reproduced the miss and judged
grid variants on the r09 database. The chosen grid puts the M9 pairs every
20 um and the M8 pairs every 10 um on the landing grid, halves the M6 pitch to
2.7 um and widens the SRAM straps on M5 to 0.216 um. Its derivation and the
variants are in the specification's power section. The M6 straps now cover
28% of that layer's track length, against 14%.

Layout r10
----------

With the r09 grid the new RTL routed at +95.1 ps of setup and +7.9 ps of
hold at FF, by the ECO stage's own timing. With the new grid the router
closed again with no violation, and setup fell to +70.1 ps, because the
doubled M6 straps take tracks from the signal routes. Global routing ended
with no overflow.

The ECO stage found hold at FF under the 10 ps margin in both layouts and
added hold cells, and nothing else::

    cells added: 166, resized: 0 masters, moved: 0, removed: 0
      added HB1xp67_ASAP7_75t_R: 166
    router violations left: 0

============  ======  =============  =============  ============  ============
Corner        Mode    Setup before   Setup after    Hold before   Hold after
============  ======  =============  =============  ============  ============
SS_aged       func    +70.1          +70.1          +20.1         +25.7
SS_aged       shift   +651.2         +651.2         +20.1         +25.7
FF            func    +347.9         +347.9         +6.4          +12.1
FF            shift   +960.4         +960.4         +6.4          +12.1
============  ======  =============  =============  ============  ============

The figures are the stage's own, in ps, from
``build/flow/eco/reports/timing.txt``. Fill then found no router marker and
no wiring fault. The own IR estimate on the final database read 1.14% and
1.04% with the full grid, and 1.45% and 1.51% in its pessimistic model that
keeps only the M9 stubs from each landing point to its M8 strap.

Whole sign-off run s4 on r10
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` at c4260fc took 83 minutes at four
cores. The sign-off command passed, with the IR drop now taken at the
landing points::

    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD at the 28 points of power.sources; VSS at the 28 points of power.sources
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS swale_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own clock-layer check failed, so ``make signoff`` failed::

    FAIL: core_clk net clknet_5_2_0_clock_branch: 4.00 um off M6 and M7
    FAIL: core_clk net clknet_8_36_0_clock_branch: 12.60 um off M6 and M7
    FAIL: core_clk net clknet_8_47_0_clock_branch: 1.06 um off M6 and M7
    own checks: 8 run, 1 failed

In each of the three nets the driving buffer and its loads stood inside one
reserved M7 band, one above the other. M7 is blocked over them, so the router
ran the upright part on M5. r09 had no such pair by chance. The clock tree
stage now moves every cell of an upper clock net that overlaps a band to the
nearer side of it, 0.5 um clear, before legalization.

The mutants check caught the order block's older-entry term, which survived
in s2 and s3, and left the five survivors that no port shows (27 of 30 and
18 of 20). Coverage was 98.8% of lines and 98.0% of branches.

Layout r11
----------

In r11 the tree stage moved 262 cells out of the 26 bands, every one of the
225 upper clock nets is on M6 and M7, and global routing again ended with no
overflow. Setup came out 42 ps better than in r10. Every stage after the tree
differs, and the record does not single out a cause::

    routed: setup 116.3 ps, hold 8.7 ps, 0 pins over a limit
    cells added: 135, resized: 1 masters, moved: 0, removed: 0
    router violations left: 0
    clock layer report: all 225 upper clock nets on M6 and M7

===================================  ==============  ==============
Figure                               r10             r11
===================================  ==============  ==============
Setup after ECO, SS_aged func (ps)   +70.1           +112.4
Hold after ECO, FF (ps)              +12.1           +12.0
Hold cells added by the ECO          166             135
Standard cells                       139,823         139,762
Cell area (um2)                      17,700.3        17,787.4
Upper clock nets off M6 and M7       3               0
===================================  ==============  ==============

Setup and hold are the ECO stage's own figures, and the cell figures the
utilization check's. Every own check passed on r11 (``make own-checks``),
including the clock slew at 50.6 ps worst at SS_aged.

Worst paths of r11
------------------

The worst paths below come from ``make report-paths`` on the final
database, timed one corner and mode a session on the parasitics that
sign-off extracted for r11 in runs s5 and rel1 (below), which gave the same
figures, in ps. The worst setup path of
the mode agrees with the sign-off command's own slack check.

================================= ================ ================ ==================================
Path                              Setup, SS_aged   Hold, FF         Limited by
                                  ``func``         ``func``
================================= ================ ================ ==================================
register to register              +133.4           +11.1            grant loop (setup), scan
                                                                    connection across clock
                                                                    branches (hold)
request inputs (``req_desc``)     +115.5           +15.7            parity check into the credit
                                                                    count, after 600 ps outside
tag outputs                       +239.8           +22.0            port register and output buffer
DFI and PHY inputs                +425.4           +19.3            port register
DFI and PHY outputs               +295.6           +23.1            port register and output buffer
ring inputs                       +1,030.5         +55.1            reset synchronizer (setup)
ring outputs                      +2,085.5         +84.0            port register
scan shift (``shift``, SS_aged)   +656.4           +11.1            the ring-to-core crossing's
                                                                    1.25 ns bound
================================= ================ ================ ==================================

The worst setup path of the mode runs from ``req_desc[163]`` into the credit
count of channel 2's intake. The descriptor's parity (full adders and XOR
gates) decides whether the request is accepted in the same cycle, and the
accepted count updates the credit, after the 600 ps that the budget leaves
outside the block and a hold cell that the fast corner put on the port::

    600.0 1031.8 v input external delay
    ...  u_ch2._22624_/SN (FAx1_ASAP7_75t_SL)
    ...  remap53416/Y (XOR2x1_ASAP7_75t_L)
    115.5   slack (MET)

The next change here would be to take the credit from the valid and ready
handshake alone and let a refused request return its credit a cycle later,
which takes the parity tree out of the path.

The worst register path is the picker's grant loop of channel 2: a column
grant (``u_picker.cas_q``) through the chain of buffers and inverters that
spreads the grant to the channel's timers, into the tWTR counter of rank 0. The loop
is single-cycle by design, so the fan-out is what can change: SLVT on its
buffers (the block uses 2% SLVT of the 25% allowed) or a duplicated grant
register for each rank's timers.

The worst hold path at FF is a scan connection in channel 2's queue, from a
register behind an entry's clock gate (clock at 226 ps) to an ungated one
(255 ps), so the capture edge comes 29 ps late and the ECO stage's hold
cells hold it at +11.1 ps::

    226.2 ^ u_ch2.u_queue.g_entry[1].auto_precharge$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    266.3 v u_ch2.u_queue.g_pair_row[1].g_pair[23].age$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    254.9 ^ u_ch2.u_queue.g_pair_row[1].g_pair[23].age$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     11.1   slack (MET)

Stitching each chain within one clock branch, or building the gated
branches to the ungated ones' insertion, would remove most of the scan hold
cells. ``shift`` is limited only by the 1.25 ns bound of the ring-to-core
crossing, timed as in ``func``, and has 656 ps to spare at SS_aged.
``fsw_*`` ports are bounded by ``set_max_delay`` alone and have no hold
path.

``runs/layout.png`` is the picture of r11 that the finish stage draws from
the final DEF (``flow/picture.tcl``), scaled to 640 pixels and 64 colours
with ImageMagick's ``convert``.

Run s5 on r11
-------------

``signoff run --only slack,placement,power,routing --record`` on r11 renewed
the recorded figures that r11 moved away from s4's, so that the release's
record check compares with r11::

    PASS  placement    4 of 4 items passed
    PASS  power        4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    figures: die_area_um2=44070 core_area_um2=42201 cell_area_um2=17787 wire_length_um=1.1642e+06 power_mw=78.642 period_ns=1.25 setup_slack_ns=0.11399 hold_slack_ns=0.011123

Release run rel1 on r11
-----------------------

The release ran at commit b65ad64 from a clean checkout with an empty build
folder: ``make signoff SIGNOFF_FLAGS=--release``, then ``make views`` and
``make gds`` in the same build, 101 minutes in all. The flow
rebuilt r11 exactly, with the same final DEF as the build that s5 read. A
first start at df8bba1 was stopped after 27 minutes, because its checkout
had no copy of the locked limits beside it and the lock check could only say
N/A. Every check passed but the gate-level simulation, and the goals check held
the die area to the frozen outline (``die_area_um2``: 44070, at most 44070)::

    PASS  ir           2 of 2 items passed, 2503 s
    PASS  drc          3 of 3 items passed, 4133 s
    PASS  mutants      2 of 2 items passed, 5085 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    FAIL  gatesim      11 of 22 items passed, 2335 s
            fail final/test=latency: fails from seed3: BENCH FAIL, after: [11447.870 ns] start sequence at set poi ...
    SIGNOFF FAIL swale_dmc (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 run, 0 failed
    signoff: FAIL
    make views: hand-off constraints check: PASS, 4 sessions without a warning, worst slack within 1.0 ps and 5376 port slacks within 25 ps of the project's constraints, sign-off's figures not given
    make views: M7 abstract check: PASS, 26 M7 bands clear, M7 obstructed between them, M1 to M6 obstructed over the 294.624 x 149.58 um die
    make gds: exit 0

From the third random start the routed netlist's ``fsw_clk_req`` register
held 1 until the block's reset reached it::

    MISS 4.375 ns: clock controller: fsw_clk_req rose outside a switch request
    MISS 9.375 ns: cycle 8: core_clk changes with dfi_init_start 0000 and dfi_init_complete 1111
    MISS 24.375 ns: clock controller: fsw_clk_req fell before fsw_clk_ack

The testbench's clock controller ignores its request input while a core
reset takes effect, and it judged the interface's four cycles as four rising
edges. A first mend ended that window at the falling edge after the fourth
rising edge (f79131f), on the reading that the netlist's output buffers
settled after the controller's count in that time step. The gate-level check
alone on r11 with that mend (run g4) failed in the same runs, now at 5.0 ns.
The core reset passes the two-flop synchronizer, the port block register and
each unit's reset register, so the units' own registers take it on the fifth
rising edge after ``core_rst_n`` falls, and only the port-blocked outputs
change on the fourth. The interface now states both edges, and the
controller waits for the falling edge after the fifth (9760772). The
synthesized netlist passed from every start in rel1, and so did r10's routed
netlist in s4, because their starts left ``fsw_clk_req`` at 0.
The gate-level check alone on r11 at 9760772 (run g5, ``signoff run --only
gatesim``) then passed all 22 of its items::

    PASS  gatesim      22 of 22 items passed

The release run is to be repeated at a commit that holds the mended
testbench.

Release run rel2 on r11
-----------------------

The release ran again at commit b9f9a54, which holds the mended testbench,
in the same way: a clean checkout with a copy of the locked limits beside it,
an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``, then ``make
views`` and ``make gds``, 93 minutes in all at eight threads and four
sign-off jobs. The flow rebuilt r11 exactly (the final DEF and the
synthesized netlist are byte for byte those of rel1). Every check passed, and
the own checks and both checks of the views passed too::

    PASS  gatesim      22 of 22 items passed, 2695 s
    PASS  drc          3 of 3 items passed, 3816 s
    PASS  routing      6 of 6 items passed, 4276 s
    PASS  mutants      2 of 2 items passed, 4692 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swale_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 run, 0 failed
    signoff: PASS
    make views: hand-off constraints check: PASS, 4 sessions without a warning, worst slack within 1.0 ps and 5376 port slacks within 25 ps of the project's constraints, sign-off's figures not given
    make views: M7 abstract check: PASS, 26 M7 bands clear, M7 obstructed between them, M1 to M6 obstructed over the 294.624 x 149.58 um die
    make gds: exit 0

The figures equal rel1's, since the layout is the same: setup +114.0 ps at
SS_aged, hold +11.1 ps at FF, 87,047 cells synthesized, die area 44,070 um2
and 78.64 mW. The not-applicable rows are the same as in rel1, each with the
command's own reason: nothing is frozen or listed as rebuilt, the kit has no
antenna rules, no macro is a hardened block, and the run lists no fault.
The project's own model comparison (``make check-models``) is not part of
the release run and still fails on this layout (``signoff/pending``,
``model_comparison``).

Release run rel3 on r11
-----------------------

rel3 ran at commit 861a5f7 in the same way, in 92 minutes. Against b9f9a54
the commit mends the testbench's refresh checker after a recovery from a
handshake time-out, adds bad-input cases for the testbench's checkers and the
router-violation stop, and compares the timing models edge by edge. The route,
ECO and finish stages now share one router-violation procedure, and the flow
still rebuilt r11 byte for byte. Every check passed with the figures of rel2,
including the mutants check's 27 of 30 with one more proved equivalent::

    PASS  gatesim      22 of 22 items passed, 2739 s
    PASS  drc          3 of 3 items passed, 4135 s
    PASS  mutants      2 of 2 items passed, 4671 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swale_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 run, 0 failed
    signoff: PASS
    make views: hand-off constraints check: PASS, 4 sessions without a warning, worst slack within 1.0 ps and 5376 port slacks within 25 ps of the project's constraints, sign-off's figures not given
    make views: M7 abstract check: PASS, 26 M7 bands clear, M7 obstructed between them, M1 to M6 obstructed over the 294.624 x 149.58 um die
    make gds: exit 0

``make test-eco-cases`` then passed in rel3's checkout, with the router report
of one violation stopped as required (``router violations left: 1``). That
run used four threads, so it rebuilt the flow's stages up to the ECO in that
build folder after the release run had read them; its ECO figures were the
same (135 cells added, hold at FF +8.7 to +12.0 ps).

Release run rel4 on r11, release 1.0
------------------------------------

rel4 ran at commit 6bfa7e0 in the same way, in 93 minutes. Against 861a5f7
the commit adds a case to the ``switch_fail`` run, in which the clock
controller never answers and a core reset ends the switch, and the throughput
report with scattered addresses. The flow rebuilt r11 byte for byte, and
every check passed with the figures of rel2 and rel3::

    PASS  gatesim      22 of 22 items passed, 2209 s
    PASS  drc          3 of 3 items passed, 4067 s
    PASS  mutants      2 of 2 items passed, 4628 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS swale_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 8 run, 0 failed
    signoff: PASS
    make views: hand-off constraints check: PASS, 4 sessions without a warning, worst slack within 1.0 ps and 5376 port slacks within 25 ps of the project's constraints, sign-off's figures not given
    make views: M7 abstract check: PASS, 26 M7 bands clear, M7 obstructed between them, M1 to M6 obstructed over the 294.624 x 149.58 um die
    make gds: exit 0

Release 1.0 is commit 6bfa7e0. Its figures, from rel4's report and logs:

====================================  ==========================================
Figure                                rel4 (commit 6bfa7e0, layout r11)
====================================  ==========================================
stage reached                         GDS, views written and checked
setup WNS, ``func``                   +114.0 ps SS_aged, +359.4 ps FF
setup WNS, ``shift``                  +669.1 ps SS_aged, +967.6 ps FF
setup TNS                             0 at every corner and mode
hold WNS                              +24.3 ps SS_aged, +11.1 ps FF
global-route overflow                 0 (final congestion report)
router violations, DRC markers        0, 0 (258 rules of the deck)
die area, cell area                   44,070 um2, 17,787 um2
utilization                           51.18%
cells                                 87,047 synthesized, 139,762 placed
IR drop at the landing points         1.27% (VDD)
power at the workload                 78.64 mW (TT)
coverage                              98.8% lines, 98.0% branches
mutants                               27 of 30 caught, one more proved
                                      equivalent; 18 of 20 in control logic
testbench time, eleven runs           42.6 s in Verilator, under load
run time                              93 minutes, eight threads, four jobs
====================================  ==========================================

The TNS and overflow rows come from the flow's finish and global-route logs,
and the rest from the sign-off command's report. The testbench time is over
the 40 s that keeps the netlist and mutant runs short, with CI running beside
it. CI passed at 6bfa7e0 in 23 minutes.
