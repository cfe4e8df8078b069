Runs
====

Each row is one run of the flow that decided something, and its record
follows the table. Slack is setup slack at SS_aged in ``func``. Before the
clock tree it is taken with ideal clocks, and synthesis figures are the
synthesis tool's own estimate of the layout. After routing it is the flow's
own timer on its own extraction, and the sign-off runs' figures are in their
record. Area is standard-cell area without the 3,647.9 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - RTL, flow
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Area (um2)
   * - r01
     - synthesis, depth 32
     - a7f19e8
     - -22 (estimate)
     - -88 (estimate)
     - not timed
     - not routed
     - not routed
     - 109,299
     - 14,901
   * - r02
     - synthesis, depth 24
     - b76a660, df8e883
     - +2 (estimate)
     - 0 (estimate)
     - not timed
     - not routed
     - not routed
     - 88,046
     - 12,143
   * - r03
     - placement
     - b76a660, df8e883
     - +178.6
     - 0
     - not timed
     - not routed
     - not routed
     - 136,205
     - 17,147
   * - r04
     - placement
     - 7ae6197, 6f0e86d
     - +195.7
     - 0
     - not timed
     - not routed
     - not routed
     - 136,169
     - 17,343
   * - r05
     - placement
     - e7057af, d3a69f4
     - +170.5
     - 0
     - not timed
     - not routed
     - not routed
     - 136,752
     - 17,376
   * - r06
     - GDS, first pass
     - e7057af, 01cc064
     - +115.3 (routed)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 147,066
     - 18,753
   * - r07
     - routing, not closed
     - d17e2ef, 2b65e8e
     - +98.7 (routed)
     - 0
     - +5.3 (FF)
     - 0
     - 14,778
     - 144,415
     - 17,929
   * - r08
     - GDS, frozen outline
     - d17e2ef, 1ea52f5
     - +97.4 (routed)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 140,698
     - 17,701
   * - r09
     - GDS, signed off (s3)
     - d17e2ef, c88f445
     - +76.2 (routed)
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 138,653
     - 17,595
   * - r10
     - GDS, s4 passed, own clock-layer check failed
     - 340ae3f, c4260fc
     - +70.1 (after ECO)
     - 0
     - +12.1 (FF, after ECO)
     - 0
     - 0
     - 139,823
     - 17,700
   * - r11
     - GDS, signed off (release runs rel2 to rel4, release 1.0)
     - 340ae3f, 062886e
     - +112.4 (after ECO)
     - 0
     - +12.0 (FF, after ECO)
     - 0
     - 0
     - 139,762
     - 17,787
   * - r12
     - finish, sign-off slack and electrical passed
     - 340ae3f, 9a93ed4
     - +41.5 (after ECO)
     - 0
     - +12.0 (FF, after ECO)
     - 0
     - 0
     - 128,615
     - 17,087
   * - r13
     - routing, clock checks passed
     - 340ae3f, 95b7624
     - +87.2 (after ECO)
     - 0
     - +9.1 (FF, after ECO)
     - 0
     - 0 router violations, deck not run
     - not taken
     - not taken
   * - r14
     - routing, clock checks and sign-off slack and electrical passed
     - 3782b0b, c00d1e4
     - +108.7 (after ECO)
     - 0
     - +9.2 (FF, after ECO)
     - 0
     - 0 router violations, deck not run
     - 139,274
     - 17,552
   * - r15
     - finish, sign-off power, slack and electrical passed (s6, s7)
     - 3782b0b, 56e8e24
     - +30.6 (after ECO)
     - 0
     - +10.1 (FF, after ECO)
     - 0
     - 0 router violations, deck not run
     - 122,753
     - 16,709
   * - r16
     - GDS, whole sign-off run s9 failed on the logic's power goal
     - 3782b0b, 680d517
     - +38.8 (after ECO)
     - 0
     - +10.2 (FF, after ECO)
     - 0
     - 0
     - 120,962
     - 16,482
   * - r17
     - GDS, signed off (release run rel6, release 1.1); whole sign-off run s10 recorded its figures
     - 3782b0b, 67ee99e
     - +36.0 (ECO passed it on)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 120,578
     - 16,441
   * - r18
     - GDS; whole sign-off run s11 recorded its figures and missed the logic's power goal
     - 24cd536, d32d992
     - +59.1 (ECO passed it on)
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 121,048
     - 16,564
   * - r19
     - GDS; whole sign-off run s12 recorded its figures and met the logic's power goal
     - 5353d15, d32d992
     - +37.0 (ECO passed it on)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 120,993
     - 16,528

The RTL was frozen at commit d17e2ef, and the outline with it at run r08.
Later RTL changes need a reason from a report, a review or a failing test.
The first change since, at 340ae3f, refuses a ring write to a busy
descriptor SRAM instead of letting it wait without bound (review row S7),
and r10 and r11 are its layouts. The second, at 3782b0b, gates the SRAM
clock pins and the idle units for the power report of release 1.0 (review
table, Clock gates after release 1.0), and r14 to r17 are its layouts. The
third, at 24cd536, repairs four faults of release 1.1 (a ring reset during an
access, a core reset after an acknowledge, refresh on both ranks at the
doubled rate, the age hold of a row hit), and r18 is its layout. The latest,
at 5353d15, starts the refresh hold of a frequency switch only once every
channel has flushed, and r19 is its layout. Whole sign-off runs are recorded in
``runs/signoff.csv`` and described in the records: s1 on r08, s2 and s3 on
r09, s4 on r10, and the release runs rel1 to rel4 on r11. s3, s4 and rel2 to
rel4 ended in SIGNOFF PASS, and rel1 failed only its gate-level check, on a
fault of the testbench. rel4 built release 1.0 (commit 6bfa7e0). s5 is a
partial run on r11 that renewed the recorded slack, placement, power and
routing figures, and g4 and g5 are runs of the gate-level check alone on
r11. s6 and s7 are partial runs on r15 (power; slack and electrical), s8 the
mutants check alone on the gated RTL, and s9 the whole sign-off run on r16
from a clean checkout of 680d517, which recorded its figures. The release run
rel5 on r16 built the layout and ended at its sign-off step, since the
sign-off command refuses ``--release`` together with ``--record``; an earlier start of it, at 72d5217, was stopped
during routing when the hand-off constraints check failed on r16 in another
build, and 680d517 mended it. s10 is the whole sign-off run on r17, which
recorded its figures and failed only on the pending row of the logic's
power, which r17 meets. The release run rel6 on r17, from a clean checkout
of be7c6f3 with an empty build folder, rebuilt r17, ended in SIGNOFF PASS
with every recorded figure found again and wrote the views and the GDS: it
built release 1.1 (commit be7c6f3). s11 is the whole sign-off run on r18,
which recorded its figures. s12 is the whole sign-off run on r19, which
recorded its figures and failed only on the pending row of the logic's
power, which r19 meets. s13, the whole sign-off run on r19 rebuilt in an
empty build folder at commit 975c93c, ended in SIGNOFF PASS with every
recorded figure found again.

Records: ``r01_queue_depth.rst`` (r01 and r02), ``r03_first_placement.rst``
(r03 to r05), ``r06_first_layouts.rst`` (r06 to r09),
``r09_growth_and_clocks.rst`` (where the cells of r09 come from, and its
clock insertion), ``eco_first_run.rst`` (the ECO stage on r09),
``r10_closure.rst`` (r10, r11, the runs s4 and s5 and the release runs
rel1 to rel4), ``r12_placement_buffers.rst`` (r12, the global
placement's buffers on nets that break no limit) and ``r13_clock_tree.rst``
(r13 and r14, the shallower core_clk tree of release 1.1, on the 1.0 RTL
and on the RTL with the SRAM and unit clock gates) and
``r15_power_recovery.rst`` (r15 and r16, the runs s6 to s9 and the first
release run rel5, with the power split of release 1.0 and r16) and
``r17_slice_trees.rst`` (trials t0 to t5 of the slice trees on r16's
placement, r17, s10 and the release run rel6, and the models' hold at the
request inputs), ``r18_repairs.rst`` (the four repairs after release
1.1 and their tests, r18 and s11) and ``r19_refresh_hold.rst`` (the
refresh hold of a switch, its test, r19, s12 and s13). ``throughput_refresh.rst``
records a simulation run, not a run of the flow: the workload's throughput at
three refresh intervals.
