Layout r17: slice trees of smaller cells
========================================

Layout r16 missed one goal of release 1.1: the logic drew 17.73 mW at the
workload against at most 17.5 mW (whole sign-off run s9). Its ``core_clk``
tree had fewer cells than release 1.0's tree script built on the same RTL and
placement (r15), yet drew 0.66 mW more in the sign-off power check. This
record finds where, and r17 is the layout that takes it back.

Where the power went
--------------------

A clock gate stops its tree in the cycles that it is closed, but every cell
from the port to the gates and to the ungated registers switches in every
cycle. ``make report-tree`` now prices that part of ``core_clk`` at every
edge: its leaf cells (those that drive a gate or a register), the cells above
them, and the 233 gates that it drives, at TT with the stage's parasitics.
On the clock-tree databases of r16 and of release 1.0's tree script on the
same placement (trial t1 below, whose tree is r15's):

===========================  ==================  ==================
core_clk ahead of its gates  r16 (t0)            1.0 script (t1)
===========================  ==================  ==================
leaf cells                   425, 3.944 mW       322, 3.508 mW
sinks a leaf                 18.0                23.7
cells above the leaves       138, 0.966 mW       72, 0.544 mW
gates                        233, 0.394 mW       233, 0.217 mW
total                        5.304 mW            4.269 mW
===========================  ==================  ==================

The leaves of the slice trees drive fewer sinks, so there are a third more
of them, and there are twice as many cells above them. The builder, given the
whole list of clock buffers inside a slice of 66 um, put BUFx16f and BUFx24
on leaves and low levels (17 and 13 leaves in s9's power table), and filled
its leaves with 18 sinks on average. The gates are sized up in the new tree
(ICGx5 and ICGx8DC drive their gated roots with no buffer), which prices
their clock pins higher here, where every edge is counted; in the workload
they open rarely and drew 0.13 mW in s9.

Trials on the placement of r16
------------------------------

Each trial ran the clock-tree stage alone on r16's placement, with four
threads, from a copy of ``flow/cts.tcl`` that differs only in the call that
builds the slice trees. Figures: the stage's summary (setup and hold WNS at
SS_aged, hold WNS at FF) and ``make report-tree TREE_CORNERS=TT`` on the
stage's database (the part of core_clk ahead of its gates, at every edge;
insertion is the late mean at the register and SRAM clock pins at TT).

=====  =======================================  ======  =====  ====  ======  =========  =====  =====  =====
Trial  Slice trees built with                   leaves  above  mW    cells   insertion  setup  hold   hold
                                                                     (tree)  TT (ps)    SS     SS     FF
=====  =======================================  ======  =====  ====  ======  =========  =====  =====  =====
t0     all six buffers (r16, flow 680d517)      425     138    4.91  1,686   268.7      +32.5  +20.1  +10.0
t1     release 1.0's script (r15's tree)        322     72     4.05  2,294   281.2      +32.1  +15.5  +10.0
t2     all six, clusters of 40, 50 um at most   396     124    4.70  1,643   266.6      +12.7  +22.4  +10.0
t3     BUFx4 to BUFx12f, clusters of 40         362     101    4.34  1,586   258.7      +40.5  +18.6  +10.0
t4     all six, clusters of 64, 100 um at most  371     127    4.59  1,621   273.3      +29.5  +23.5  +9.0
t5     BUFx4 to BUFx12f, clusters of 64         355     130    4.42  1,608   266.5      +1.2   +20.3  +10.0
=====  =======================================  ======  =====  ====  ======  =========  =====  =====  =====

"mW" is the leaves and the cells above them, without the gates, which are
the same in t0 and t2 to t5. Taking BUFx16f and BUFx24 out of the slice trees
did most: they stay on the trunk, the branches and the repeaters, which the
flow places itself, and BUFx12f drives any span of a slice within the leaf
slew aim (46.2 ps, from the constraints' 60 ps on clock paths). Clusters of
up to 40 sinks then gave fewer leaves than the builder's own choice, and
clusters of 64 fewer again but more cells above them and a worse setup
slack after the stage's repair. t3 is the least power of the new tree, the
best setup slack and the shallowest insertion, and ``flow/cts.tcl`` takes
it: the slice trees are built from BUFx4 to BUFx12f in clusters of at most
40 sinks. At eight threads the flow's clock-tree stage gave t3's figures
exactly.

The gated trees were not changed, and nor were the gate sizes: in the
workload the gated trees draw little, and the gates' size was set by the
clock slew limit (record of layouts r13 and r14).

Layout r17
----------

r17 is RTL 3782b0b and flow 67ee99e: r16's placement, with the slice trees
of t3, routed and finished at eight threads in ``build/flow``. The ECO found
nothing under its margins and passed the routed database on. The whole
sign-off run s10 then ran ``make signoff SIGNOFF_FLAGS=--record`` in the same
build and wrote ``runs/signoff.csv``. It passed 27 checks and all nine own
checks, and failed only the goals check, on the pending row of the logic's
power: r17 meets that goal, and the sign-off command asks that a row which
nothing fails under be removed, as it now is. Its lines::

    PASS  power        4 of 4 items passed, 2090 s
    PASS  mutants      2 of 2 items passed, 4531 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/logic_power_mw: nothing fails under the pending row swale_dmc:goals:logic_power_mw: remove the row
    SIGNOFF FAIL swale_dmc (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 run, 0 failed

``runs/layout.png`` is the finish stage's picture of r17, scaled to 640
pixels and 64 colours.

Power at the workload, from the sign-off power check at TT (the macros'
figure and the total rest on the macros' typical-only views and are
estimates, as in the record of r15 and r16); clock buffers and gates from its
table of instances.

===============================  ==============  ==============  ==============
Figure (mW)                      r11, rel4       r16, s9         r17, s10
                                 (release 1.0)
===============================  ==============  ==============  ==============
total (goal at most 45.0)        78.64           37.35           36.81
SRAM macros, estimate            59.12           19.62           19.62
logic (goal at most 17.5)        19.52           17.73           17.19
registers                        8.81            8.00            8.03
clock network                    6.16            5.34            4.76
combinational                    4.56            4.39            4.39
leakage, in the rows above       2.55            2.48            2.48
clock buffers                    2,814, 6.10     1,720, 5.21     1,619, 4.64
clock gates                      205, 0.07       236, 0.13       236, 0.13
===============================  ==============  ==============  ==============

Timing, area and the tree, from s10 and, for insertion, ``make
report-clocks`` and ``make report-tree`` on the final database (late arrival
at every register and SRAM clock pin with the 1.05 derate; spread from its
minimum to its maximum).

===============================================  ==============  ==============  ==============
Figure                                           r11, rel4       r16, s9         r17, s10
===============================================  ==============  ==============  ==============
setup, SS_aged, func (ps)                        +114.0          +45.5           +59.5
hold, FF (ps)                                    +11.1           +9.6            +9.5
standard-cell area (um2, goal at most 17,500)    17,787          16,482          16,441
standard cells placed                            139,762         120,962         120,578
core_clk tree cells                              2,788           1,686           1,586
core_clk insertion SS_aged, min, mean, max       436.1 mean      373.4, 393.7,   329.2, 353.7,
                                                 (43.5)          414.4 (41.0)    381.1 (51.9)
core_clk insertion FF, min, mean, max            251.0 mean      211.0, 227.8,   191.1, 203.9,
                                                 (28.5)          241.4 (30.4)    222.8 (31.7)
ring_clk insertion SS_aged, min, mean, max       217.0, 219.6,   199.7, 201.3,   220.7, 222.3,
                                                 221.8 (4.8)     202.7 (3.0)     225.3 (4.6)
ring_clk insertion FF, min, mean, max            119.8, 122.5,   111.8, 112.9,   119.5, 120.6,
                                                 125.5 (5.8)     114.1 (2.3)     121.5 (2.0)
slowest clock edge, SS_aged (ps, limit 60)       not taken       58.8            58.8
===============================================  ==============  ==============  ==============

The slice trees' shallower insertion widened the spread at SS_aged from 41.0
to 51.9 ps: slice ch2 reaches its registers in 10 to 13 cells from the port,
the others in 8 to 11. Setup and hold at every corner passed in s10. The
slowest clock edge is still the SRAM read gate of channel 0's queue, which
drives its pin alone.

Release run rel6
----------------

rel6 is the release run of release 1.1 (commit be7c6f3, tag ``v1.1``). It
cloned the repository into a clean folder, checked out be7c6f3, put the
locked limits beside it, and with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make views`` and ``make gds`` in the same
build, at eight threads and four sign-off jobs: 125 minutes in all, of which
the flow took 30, the sign-off command and the own checks 91 and the views
4. The flow rebuilt r17 from synthesis on, and the record check found every
figure of ``runs/signoff.csv``, written by s10, again: power 36.806 mW, the
logic's share 17.19 mW, cell area 16,441 um², setup +59.5 ps and hold
+9.5 ps. Its lines::

    PASS  slack        36 of 36 items passed, 1783 s
    PASS  power        4 of 4 items passed, 2535 s
    PASS  gatesim      22 of 22 items passed, 3580 s
    PASS  drc          3 of 3 items passed, 4316 s
    PASS  mutants      2 of 2 items passed, 4982 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS swale_dmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 9 run, 0 failed
    clock slew check: SS_aged passed, 20543 clock pins within 60.0 ps, worst 58.8 ps at u_ch0.u_queue.u_sram.u_read_gate.u_cell/GCLK
    hand-off constraints check: PASS, 4 sessions without a warning, worst slack within 1.0 ps and 5376 port slacks within 25 ps of the project's constraints, sign-off's figures not given
    M7 abstract check: PASS, 26 M7 bands clear, M7 obstructed between them, M1 to M6 obstructed over the 294.624 x 149.58 um die

The mutants check drew as in s8 to s10: 26 of 30 caught with one proved
equivalent, and 17 of 20 in control logic, with the same seven survivors.
The testbench's eleven runs took 39.1 s in Verilator (the sum of the runs'
wall times), against 41.0 s in s10. ``make gds`` found the GDS that the
sign-off build had merged and exited 0.

The models' hold at the request inputs
--------------------------------------

``make check-models`` on r17's views (in a copy of this build, at commit
67ee99e) fails, as on r16, on 115 hold edges of the request inputs over its
2 ps: the derated model asks up to 7.46 ps less hold than flat timing at
SS_aged (``req_desc[250]``, rising), 6.41 ps at TT and 6.04 ps at FF, and up
to 7.14 ps more. The flat path of ``req_desc[250]``'s rising edge runs into
channel 3's full adder ``u_ch3._26086_`` (FAx1) at B, out of its CON output
and through the cell's own arc from CON to SN. At commit 2a9f2de, ``make
report-port-hold``
times that edge at 168.47 ps flat and at 159.78 ps with the CON to SN arcs of
the 664 FAx1 cells left out; the model gives 161.01 ps. ``make
report-models-adders`` times every port flat again without those arcs::

    unsafe hold report: as timed, SS_aged: 25 of 714 hold edges over 2 ps under flat timing; the most, +7.46 ps, at req_desc[250] rise
    unsafe hold report: as timed, TT: 31 of 714 hold edges over 2 ps under flat timing; the most, +6.41 ps, at req_desc[253] rise
    unsafe hold report: as timed, FF: 28 of 714 hold edges over 2 ps under flat timing; the most, +6.04 ps, at req_desc[253] rise
    unsafe hold report: adders' internal arcs left out, SS_aged: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.00 ps, at dfi_init_complete[0] fall
    unsafe hold report: adders' internal arcs left out, TT: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.04 ps, at req_desc[121] fall
    unsafe hold report: adders' internal arcs left out, FF: 0 of 714 hold edges over 2 ps under flat timing; the most, +0.01 ps, at req_desc[31] fall

So every edge where the models ask less hold than flat timing comes from
paths through that arc, which the layout tool's model writer does not time.
The edges where the models ask more hold remain and are safe. A netlist
without FAx1, or a model writer that times the arc, would close the check;
neither was tried, and the integration notes keep the SoC's 8 ps of hold
margin at the request inputs.
