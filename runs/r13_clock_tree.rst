Layouts r13 and r14: a shallower core_clk tree
==============================================

The core_clk tree of release 1.1 is a trunk, two branches and one tree for
each slice. The root buffer stands at the clock pin on the south edge and
drives the trunk up the centre column on M7 to two branch buffers, level with
the centroid of the sinks. Each branch runs on M6 to the buffer at the centre
of its inner slice and to a repeater midway to its outer slice, which drives
the outer slice's buffer. Every cell of the trunk and the branches is a
BUFx24. Each sink belongs to the slice nearest to it, so the centre column's
registers join ch1 or ch2, and each slice's tree is built on its own net
below its buffer. The flow then pads the early slices, one BUFx12f at a time
ahead of their buffers, towards the mean arrival of the latest slice at
SS_aged. Every net above the leaf buffers is kept on M6 and M7, and every
cell of such a net is moved out of the reserved M7 bands, as in release 1.0.

The clock gates drive their gated trees straight. A gate is an ICGx5, or an
ICGx8DC where the first cells of its tree spread over more than 25 um, and
the gated trees keep at most 30 um between cells. Release 1.0 put a BUFx12f
beside every ICGx3 and kept 25 um. Since the SRAM clock pins are gated in
their wrappers (merged at f837a27), each SRAM gate is an ICGx8DC that stands
just outside its macro's keep-out, level with the pin it drives, and its
slice's tree reaches it like any other gate. The buffers that release 1.0
hung in front of each SRAM clock pin are gone.

Three layouts are compared. r11 is release 1.0, rebuilt at four threads to
global routing in ``build/flow`` of this worktree, where its clock-tree and
global-route DEFs came out byte for byte those of rel4. Its routed figures
are taken from rel4's final database. r13 is the new tree on RTL 340ae3f
(flow 95b7624, whose clock tree script differs from the run's in comments
only), and r14 is the new tree on the gated RTL (flow c00d1e4, which
rebuilt r14's clock-tree DEF byte for byte).
The figures below come from ``make report-tree`` (reports in
``build/flow/tree/LAYOUT_STAGE``), the stage reports, ``make check-clocks``,
``make report-clocks`` and sign-off's slack and electrical checks in
``build/sig_se``, all with four threads.

What made the 1.0 tree deep
---------------------------

In release 1.0 the gated trees were built first with at most 25 um between
cells, and they took 1,942 of the 2,788 buffers of core_clk. A queue entry's
34 registers spread over about 50 x 85 um, so its tree went up to seven
levels below the gate. The tree below the branch buffer then
delayed every ungated register to the latest gated branch, which gave 9 to
12 levels below the branch buffer and 630 more buffers.

Building the trees as above showed where the limits lie. The runs below are
the trials of this change, each taken to global routing or further.

* With no bound on the distance in the gated trees, core_clk needed 1,499
  buffers and 348 ps at SS_aged over global routes, but a queue entry's root
  drove five leaves over 169 um of wire and reached 74 ps after routing.
* An ICGx3 that drives its tree's root straight reached 76 ps over global
  routes, and an ICGx5 62 ps where the root's first cells spread over 34 to
  55 um.
* One branch buffer for both directions left 89 ps at the outer slices over
  global routes, and one buffer a side 63 ps after routing over the 112 um
  to an outer slice. The repeaters cut that wire in half.
* Without padding, the slices' mean arrivals at SS_aged lay 45 ps apart at
  the clock tree stage, because each slice's depth follows its own gated
  branches.

Results
-------

Tree cells are the buffers and inverters on the clock networks, gates apart.
Insertion is the rising arrival at the register and SRAM clock pins, early
with the 0.95 derate and late with 1.05, in ps. The spread is the late
maximum less the late minimum.

======================================  ==============  ==============  ==============
Figure                                  r11 (1.0)       r13             r14
======================================  ==============  ==============  ==============
core_clk tree cells                     2,788           1,937           1,973
core_clk tree cell area (um2)           690.1           472.3           477.6
ring_clk tree cells                     25              38              21
clock gates on core_clk                 202 ICGx3       202             233
levels from the port                    11 to 14        10 to 14        10 to 14
worst clock edge, SS_aged (ps)          50.6            47.5            58.4
setup at SS_aged, after ECO (ps)        +112.4          +87.2           +108.7
hold at FF, after ECO (ps)              +12.0           +9.1            +9.2
standard cells, routed                  139,762         not taken       139,274
cell area, routed (um2)                 17,787.4        not taken       17,552.4
======================================  ==============  ==============  ==============

The insertion of the routed layouts is below, from extracted wires.

=====================  ========  ========  ========  ========  ========  ========
Insertion (ps)         Corner    Early     Late      Late      Late      Spread
                                 minimum   minimum   mean      maximum
=====================  ========  ========  ========  ========  ========  ========
core_clk, r11          SS_aged   352.6     409.7     436.1     453.2     43.5
core_clk, r13          SS_aged   319.2     369.8     391.7     413.2     43.4
core_clk, r14          SS_aged   301.5     352.1     377.8     406.8     54.7
core_clk, r11          FF        205.0     236.5     251.0     265.0     28.5
core_clk, r13          FF        186.8     216.4     227.1     241.2     24.8
core_clk, r14          FF        175.3     204.0     219.0     234.2     30.2
ring_clk, r11          SS_aged   187.2     217.0     219.6     221.8     4.8
ring_clk, r13          SS_aged   228.1     262.9     266.6     271.2     8.3
ring_clk, r14          SS_aged   171.4     199.5     203.8     207.9     8.4
ring_clk, r11          FF        103.9     119.8     122.5     125.5     5.8
ring_clk, r13          FF        127.2     145.9     148.8     151.9     5.9
ring_clk, r14          FF        97.2      112.0     114.5     117.0     5.0
=====================  ========  ========  ========  ========  ========  ========

On r14 the 21 SRAM pins arrive at 382.4 ps late mean at SS_aged, 4.6 ps
after the registers' mean. ch1 arrives latest, at 390.9 ps against 369.0 to
376.3 ps for the other slices, because its last pad buffer overshot the
latest slice by 8.6 ps at the clock tree stage::

    clock_slice_1: mean arrival 397.5 ps at SS_aged, 343.8 ps before padding
    clock_slice_2: mean arrival 380.0 ps at SS_aged, 344.4 ps before padding

Clock network power before routing is taken with the layout tool's
report_power at TT, with the clocks propagated and the default activity on
the data nets, as the power of the group of cells that drive clock nets. The
same method on every layout gives, in mW:

==================  ==========  ==========  ==========
Stage               r11         r13         r14
==================  ==========  ==========  ==========
clock tree          8.730       8.092       8.570
global route        9.016       8.382       8.926
routed, extracted   8.793       8.145       8.688
==================  ==========  ==========  ==========

On the same RTL the new tree draws 7.4% less by this estimate. r14 adds 31
gates to the clock group, and the default activity ignores their enables, so
its figure does not compare with the others.

Sign-off's power check on the workload (``signoff run signoff/swale_dmc.toml
--only power --out build/sig_power -j 4``) passed on r14 in 13 minutes. Its
clock group, the cells that drive clock nets, draws 5.61 mW against 6.16 mW
in rel4, and the tree cells alone 5.47 mW against 6.10 mW, summed from
``power/instances.tsv``. The gates draw 0.13 mW against 0.06 mW. The totals
below are in mW at TT.

==========================  ==========  ==========
Figure                      rel4 (r11)  r14
==========================  ==========  ==========
total                       78.64       37.74
clock network               6.16        5.61
macros                      59.12       19.62
logic (total less macros)   19.52       18.12
==========================  ==========  ==========

Most of the drop in the total comes from the SRAM gates, not from the tree.
The logic's 18.12 mW is over the goal of 17.5 mW, and the total meets its
goal of 45 mW.

Checks on r14
-------------

``make check-clocks`` passed on r14::

    clock layer report: all 165 upper clock nets on M6 and M7
    clock slew check: SS_aged passed, 21668 clock pins within 60.0 ps, worst 58.4 ps at u_ch3.u_queue.u_sram.u_read_gate.u_cell/GCLK
    clock slew check: TT passed, 21668 clock pins within 60.0 ps, worst 44.2 ps at u_ch2.g_bank[14].u_bank.u_row_gate.u_cell/CLK
    clock slew check: FF passed, 21668 clock pins within 60.0 ps, worst 43.4 ps at u_ch2.g_bank[14].u_bank.u_row_gate.u_cell/CLK

``signoff run signoff/swale_dmc.toml --only slack,electrical --out
build/sig_se -j 4`` passed on r14 in 13 minutes::

    PASS  electrical   13 of 13 items passed, 791 s
    PASS  slack        36 of 36 items passed, 792 s
    figures: period_ns=1.25 setup_slack_ns=0.1109 hold_slack_ns=0.011459

The worst setup path at SS_aged runs from ``req_desc[96]`` into the refusal
flag of ch1's intake (+110.9 ps, against +114.0 ps in rel4), and the worst
hold path at FF joins two bank machines of ch1 (+11.5 ps, against +11.1 ps).
The ECO stage added 179 hold cells on r14, against 135 on r11.

What stays open
---------------

* The levels from the port did not fall. The trunk, the repeaters and the
  pads take up to six levels, and the gated trees at 30 um still set the
  depth of each slice.
* The pads are whole BUFx12f cells, so a slice can end up to half a pad off
  the latest one. On r14 that made ch1 late and the core_clk spread 54.7 ps
  at SS_aged, against 43.5 ps in release 1.0.
* The SRAM gate of ch3's descriptor read port drives its pin at 58.4 ps at
  SS_aged, within 1.6 ps of the limit. ICGx8DC is the strongest gate of the
  kit, so a larger margin needs a buffer after the gate.
* The specification's enable timing of the new gates assumes an ICGx3 and a
  BUFx12f after each gate. The flow now uses ICGx5 or ICGx8DC with no buffer,
  which gives the enables more time, and sign-off's slack check passed.
* The ECO stage left hold at FF at +9.2 ps under its own 10 ps margin, as it
  leaves ends that meet hold narrowly. Sign-off reads +11.5 ps.
* ring_clk came out 47 ps later in r13 than in release 1.0, with 38 tree
  cells against 25, and 16 ps earlier in r14. r13 built it in the same call
  as the slices, allowed to wait for other trees, and r14 without waiting,
  as release 1.0 did. Which of this and the changed gates moved it was not
  read.
* Only the slack, electrical and power checks of sign-off were run, each
  on r14. IR drop, DRC, the goals check and the rest were not, and r13 has
  no power from the workload.
* The layouts do not include the global placement that keeps no repair
  buffers, which the main branch has since taken, so the tree will be built
  again on a different placement.
