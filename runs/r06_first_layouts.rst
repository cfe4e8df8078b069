r06 to r09: first layouts to GDS, and the frozen outline
=========================================================

The first pass took the placed design of RTL e7057af through the clock trees,
global and detailed routing, fill and the GDS merge (r06, flow 01cc064). The
router closed with no violation, and the sign-off command's timing and
electrical checks passed on it (``--only slack,electrical``): setup slack
+133.8 ps and hold slack +9.4 ps over both modes and all three corners, with
no transition, capacitance or fanout violation. One clock net above the leaf
buffers, three tree cells within 2 um of each other, was routed on M2 to M4
for 2.48 um, which fails the clock-layer report. Utilization as the
specification counts it was 67.1%.

The RTL then took the fixes that the second reading of the plan called for
(cases S1 to S6 of the design review) and the age count from the oldest entry,
and was frozen at d17e2ef. Its first layout (r07) used the outline sized from
its synthesis at 52%. At 67% after repair the router stopped with 14,778
violations and reported that the count fell too slowly, on crowded cells and
pins::

    [WARNING DRT-9910] 14778 violations are left after 4 rounds; this layout does not close.

The flow went on to fill and GDS regardless, so the routing stage now fails
on any violation left. The utilization script measured the routed content of
r07 (17,928.9 um² of cells, 135.8 um² of taps and 3,647.9 um² of macros) and
gave the 2:1 core that holds it at 52%, 289.0 x 144.5 um. The outline was
frozen at 290.52 x 145.26 um on the row and site grid (die 294.624 x 149.58
um), with room for the buffers that a larger core adds.

r08 is the frozen RTL in the frozen outline. The synthesized netlist fills
40.0% of the core at the floorplan, and the routed layout 51.0%. Global
routing ended without overflow, and the router closed with no violation::

    router violations left: 0
    router markers: 0, wiring faults: 0

.. image:: layout.png

The whole sign-off run on r08 (s1, below) found two faults of the layout's
inputs, which r09 mends: the aged libraries left every register behind a
clock gate untimed in shift mode, and the SRAMs' supply pins were strapped
too sparsely for the 2% drop limit. r09 is the frozen RTL with both fixes
(flow c88f445), and its layout is the one that the README's figures and the
final sign-off run (s2) judge. The flow repeats exactly at 8 threads: a
second build of r09 from the same inputs wrote the same DEF.

========================================  ==================  ==================  ==================  ==================
Figure (flow's own timer, SS_aged func)   r06                 r07                 r08                 r09
========================================  ==================  ==================  ==================  ==================
RTL, flow                                 e7057af, 01cc064    d17e2ef, 2b65e8e    d17e2ef, 1ea52f5    d17e2ef, c88f445
Core (um)                                 259.254 x 129.600   254.934 x 127.440   290.520 x 145.260   290.520 x 145.260
Cells synthesized                         88,313              86,892              86,892              86,892
Standard cells routed (taps, fill aside)  147,066             144,415             140,698             138,653
Setup WNS after clock trees (ps)          +43.6               +28.3               +79.2               +33.2
Setup WNS routed (ps)                     +115.3              +98.7               +97.4               +76.2
Hold WNS routed, SS_aged / TT / FF (ps)   +16.7 / +11.3 /     +22.8 / +13.3 /     +17.0 / +12.9 /     +13.4 / +9.9 /
                                          +10.1               +5.3                +10.2               +7.8
Router violations left                    0                   14,778              0                   0
Utilization (specification's count)       67.1%               66.8%               51.0%               50.7%
SLVT share of standard cells              2.3%                2.2%                1.9%                1.8%
core_clk insertion, skew (ps)             321 to 416, 95      not read            315 to 426, 110     328 to 425, 97
ring_clk insertion, skew (ps)             174 to 209, 35      not read            201 to 237, 36      170 to 206, 35
Clock nets above the leaves off M6/M7     1 of 108            not read            0 of 88             0 of 167
========================================  ==================  ==================  ==================  ==================

The flow times the routed design on its own extraction with a hold margin
of 10 ps. r07 is kept as the record of the outline's size only, and no
sign-off run was made on it. Between r08 and r09 only the aged libraries and
the SRAM grid changed, and the clock tree came out with 167 nets above the
leaf buffers instead of 88. Setup slack after the tree fell from +79.2 to
+33.2 ps, and the later repairs brought it back to +76.2 ps once routed.

Sign-off runs
-------------

s1 was the first whole run of the sign-off command, on r08 (``make signoff``
at commit 1ea52f5, about 80 minutes at four cores). It passed 23 checks,
among them equivalence with the synthesized netlist and with the RTL, LVS by
tracing, DRC on 90 of 450 windows, placement, grid, routing, slack over both
modes and all three corners, electrical limits, clocks, SDC and exceptions.
It failed six::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 786 crossings with no [[crossing]] entry
    FAIL  corners      12 of 13 items passed
            fail arcs/SS_aged: 32072 arcs or checks are missing from this corner's Liberty
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 3.031 % (at most 2), 21.2 mV at u_ch1.u_queue.u_sram.u_macro
            fail drop/VSS: 3.4089 % (at most 2), 23.9 mV at u_ch3.u_queue.u_sram.u_macro
    FAIL  gatesim      0 of 22 items passed
    FAIL  mutants      2 of 3 items passed
            fail pending/all: nothing fails under the pending row swale_dmc:mutants:all
    ERROR record       runs/signoff.csv has no row for swale_dmc

Their causes and fixes:

- crossings: the ring node's four-phase handshake with the registers was not
  listed. Its request and acknowledge pass synchronizers, and the fields on
  either side are held while the strobe is high. Listed with those schemes,
  the check passes (9 of 9 items).
- corners: the kit's clock gate arcs carry a when condition on ENA and SE,
  which the sign-off command drops from the fresh libraries it reads but which
  the aged copies kept. With ``test_mode`` holding SE at 1 in shift mode, every
  register behind a gate went untimed at SS_aged. The aging script drops the
  condition too, and the check passes on r09 (13 of 13).
- ir: the drop was at the descriptor register files, whose thin M4 supply pins
  met one M5 strap each. With M5 straps 1.08 um apart over every SRAM the
  drop on r09 is 1.76% on VDD and 1.85% on VSS.
- gatesim: the gate-level runs start from random or all-ones register states,
  and ``fsw_clk_req`` could be high in the cycles before the core reset took
  effect. The testbench's clock controller answered it by changing the
  clock. The specification gives a reset four cycles to take effect, and the
  model now waits for them. On r09, 20 of 22 items then passed. The two left
  (core_reset with seed 2 from an all-ones start, on both netlists) were a
  second testbench fault, described under s2.
- mutants: the bar was met (26 of 30 and 17 of 20) and the pending row was
  stale. Later tests caught 27 and 18.
- record: the first recorded run is s2.

The own checks of that ``make signoff`` passed. The scan, reset,
utilization, SLVT and M7 checks read r08, and the clock checks read r09,
because the flow was rebuilt in between.

s2 is the recorded whole run, on r09 (``make signoff SIGNOFF_FLAGS=--record``
at commit 3eae2b0, about 75 minutes at four cores). It passed 27 checks and
failed one::

    PASS  crossings    9 of 9 items passed
    PASS  corners      13 of 13 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.7627 % (at most 2), 12.3 mV at u_ch1.u_queue.u_sram.u_macro
            drop/VSS: 1.847 % (at most 2), 12.9 mV at u_ch3.u_queue.u_sram.u_macro
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      20 of 22 items passed
            fail synth/test=core_reset,seed=2: fails from ones
            fail final/test=core_reset,seed=2: fails from ones
    SIGNOFF FAIL swale_dmc (not signed off): 27 passed; failed: gatesim

==============================  ==================  ==================
Figure                          s1 (r08)            s2 (r09)
==============================  ==================  ==================
Setup slack, func, SS_aged      +116.4 ps           +80.2 ps
Hold slack, FF                  +9.8 ps             +7.9 ps
Setup slack, shift              +854.8 ps           +601.5 ps
Clock skew, worst slew          51.7 ps, 31.0 ps    36.1 ps, 30.4 ps
Static drop, worst rail         3.41%               1.85%
Arcs missing at SS_aged         32,072              0
Unlisted crossings              786                 0
Gate-level items passed         0 of 22             20 of 22
Mutants caught, all / control   26/30, 17/20        26/30, 18/20
Lines, branches covered         98.4%, 97.6%        98.4%, 97.6%
Utilization, placed cells       51.0%, 140,698      50.7%, 138,653
==============================  ==================  ==================

Shift-mode setup slack fell from +854.8 to +601.5 ps because the registers
behind clock gates are now timed in shift mode at SS_aged. Hold at FF fell
from +9.8 to +7.9 ps. It is above zero after the 10 ps uncertainty, but the
flow's own repair margin of 10 ps did not hold it at the routed stage.

The two gate-level misses were a testbench fault. The ring master counted an
access as outstanding when it was queued, but stamped its send time only
when its flit was driven, half a ring cycle later. An access queued in that
half cycle made the ring bound after a switch pair it with the previous
access, long answered. A port-level trace of the all-ones gate-level run
showed the flagged read answered five ring cycles after it was sent, before
``fsw_ack`` rose. The ring master now counts an access when its flit is
driven (commit 57a71b8). With that fix, the gatesim check alone on the same
layout (run g3, commit a54e3f8) passed all 22 gate-level items::

    FAIL  gatesim      22 of 24 items passed
            fail pending/synth/test=core_reset,seed=2: nothing fails under the pending row
            fail pending/final/test=core_reset,seed=2: nothing fails under the pending row

Its only failures were the two pending rows that had listed the miss, which
it found stale, and which are now removed.

The own checks of ``make signoff`` on r09 all passed, and every bad-input
case failed as it must::

    scan shift check: PASS, 32 chains of 189 to 476 flops shift the pattern through at their
    length, the 4 of odd length inverted
    four-state reset check: PASS, all 12 control outputs known from cycle 32 of the reset to
    400 cycles after its release
    utilization check: PASS, 50.72% against the 52% target (core 290.5 x 145.3 um; 52% needs
    286.9 x 143.5 um)
    SLVT share check: PASS, SLVT on 2531 of 138653 standard-cell instances (1.83%, at most 25%)
    M7 reservation check: PASS, none of 47265 M7 wires and vias lies in the 26 reserved bands
    clock layer report: all 167 upper clock nets on M6 and M7
    clock slew check: SS_aged passed, 23677 clock pins within 60.0 ps, worst 53.4 ps
    clock slew check: TT passed, 23677 clock pins within 60.0 ps, worst 37.2 ps
    clock slew check: FF passed, 23677 clock pins within 60.0 ps, worst 35.9 ps

s3 is the whole run again, on the same layout with the ring master's fix
(``make signoff SIGNOFF_FLAGS=--record`` at commit 7cc5935, about 78 minutes
at four cores)::

    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS swale_dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that s2 measured came out the same in s3, and the recorded
``runs/signoff.csv`` did not change. The own checks of that ``make signoff``
gave the same lines as after s2, and every bad-input case failed as it must,
so the target ended::

    own checks: 8 run, 0 failed
    signoff run: SIGNOFF PASS swale_dmc: 28 passed
    signoff: PASS

Not run on r09: the hand-off views target from a clean checkout. ``make
views`` ran on the built layout (commit 8cca28d) and its checks passed.
