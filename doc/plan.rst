Swale-DMC specification
=======================

Swale-DMC schedules DRAM commands for four x16 LPDDR5X channels and switches
them between frequency set points. Requests arrive from the controller front
end on the north edge. Every cycle the block can issue one DFI 5.1 command per
channel to the PHY on the south edge, and it returns a 12-bit issue tag for
every request to the data-path block. Configuration arrives on a register ring
at the west edge, and the SoC clock controller asks for frequency switches at
the east edge. The SoC serves its eight channels with two instances, so the
block must be placeable twice without change.

The block is built flat, as one level named ``swale_dmc``, on ASAP7 at 800 MHz
at an aged slow corner (SS, 0.63 V, 100 C). It holds about 48,000 standard-cell
instances and 17 SRAM macros. At that size one database is enough, and a flat
database lets the placer and the timer see the picker loop and the timing-swap
fanout whole. Placement regions, not hardened partitions, keep the four
channels apart.

Everything that can be seen at the ports and registers is specified in the
Swale-DMC interface document, which this one does not repeat. Figures here
that rest on the typical-only SRAM models are marked as estimates. Measured
figures are kept with the run records.

Clocks, resets and modes
------------------------

========== ================= ================== ==============================
Clock      Period            Enters at          Clocks
========== ================= ================== ==============================
core_clk   1.25 ns (800 MHz) south edge, centre everything but the ring node
ring_clk   5.0 ns (200 MHz)  west edge          the ring node (``u_ring``)
========== ================= ================== ==============================

The two clocks are asynchronous. Every path between them belongs to one of the
listed crossings and is bounded by a ``set_max_delay`` of 1.25 ns. The ring
node hands a register access to ``dmc_regs`` as held request fields and a
toggle that a two-flop synchronizer carries into ``core_clk``, and the
response comes back the same way. The core reset state is synchronized into
``ring_clk`` so that the node can answer with an error during a core reset.
``fsw_req`` passes a two-flop synchronizer, and ``fsw_point`` is sampled once
``fsw_req`` is seen high, because the controller holds it stable until then.
``core_clk`` may change its period only inside the DFI frequency-change
handshake. The sequencer opens that window to the clock controller with a
registered ``fsw_clk_req``, and the controller's ``fsw_clk_ack`` passes a
two-flop synchronizer.

Each domain has its own active-low reset input (``core_rst_n``,
``ring_rst_n``). It passes through a plain two-flop synchronizer in its own
domain, so that both assertion and release happen on a clock edge, and then
through a pipelined distribution tree of at least two register stages. The
tree is replicated per channel and timed like any other path. Every flop uses
a synchronous reset, because no ASAP7 scan flop has an asynchronous one, and
you must therefore keep the clocks running during reset. A signal
``port_block`` leaves the tree one stage ahead of the reset and gates
``req_ready``, ``tag_valid``, ``dfi_cs`` and ``dfi_wck_en``. The ring tree
gates ``ring_out_valid`` the same way. No port can then show a half-reset
value. What a reset of one domain alone does at the ports is given in the
interface document, section Resets.

The block has two timing modes. In ``func`` both ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and both clock ports run at 10 ns (100 MHz).

Three corners are timed. The SRAM models are typical only, so every SRAM arc
carries a 10% derate at every corner, and figures that depend on one are
estimates.

========= ========================================================== ===================================
Corner    Libraries                                                  Used for
========= ========================================================== ===================================
SS_aged   the kit's SS libraries (0.63 V, 100 C) with every delay    setup, maximum transition,
          and output-transition table scaled by 1.08 for ten-year    the picker loop
          aging, written by a build script
TT        the kit's TT libraries (0.7 V, 25 C)                       power, IR drop
FF        the kit's FF libraries, fresh                              hold
========= ========================================================== ===================================

Timing budgets
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the clock tree is not charged to them. Every DFI and PHY
output is registered inside its channel next to the south pins, and every
input is registered on entry, so each port path is one register and its route
to the pin. The inside budget below is the period less the outside budget and
the setup uncertainty. Cells and nets carry a 5% OCV derate, early and late.

============================== ========= ============ ============ ===================
Path                           Clock     Uncertainty  Outside      Inside
============================== ========= ============ ============ ===================
register to register           core_clk  30 ps        none         1,220 ps
``dfi_*``, ``phy_*``           core_clk  30 ps        500 ps       720 ps
``req_*``, ``tag_*`` (10 fF)   core_clk  30 ps        600 ps       620 ps
``ring_*``                     ring_clk  150 ps       2,250 ps     2,600 ps
crossings, ``fsw_*``, resets   none                                at most 1,250 ps
``scan_*`` in ``shift``        10 ns     150 ps       4,000 ps     5,850 ps
hold, every path at FF         all       10 ps
============================== ========= ============ ============ ===================

Setup is met at SS_aged with maximum RC and hold at FF with minimum RC, in
both modes. Other ports are driven by a ``BUFx4_ASAP7_75t_R`` and see a 5 fF
load.
Maximum transition is 90 ps on data nets and 60 ps on clock nets at every
corner, to limit hot-carrier stress.

Units and pipeline
------------------

==================== ========= ========================================================
Unit                 Instances Contents
==================== ========= ========================================================
``dmc_channel``      4         one channel (``u_ch0`` to ``u_ch3``), the units below
``dmc_intake``       4         request register, descriptor parity check, entry
                               allocation, same-address dependency
``dmc_queue``        4         per-entry scheduling tags in flops, age matrix of depth
                               by depth entries,
                               descriptor SRAM for the tag-return fields
``dmc_bank``         64        open row and rank, per-bank timers (tRCD, tRPpb, tRAS,
                               tRC, tWR, tRTP, tRFCpb), 16 per channel
``dmc_chan_timing``  4         tFAW window, tRRD, tCCD, turnarounds, rank-to-rank gaps,
                               tMRW, tMRD, tPBR2PBR, active and shadow timings
``dmc_refresh``      4         per-bank refresh in rank pairs, postponement credit,
                               pull-in
``dmc_picker``       4         ready and row-hit flags, oldest-ready grant, age limit
``dmc_command``      4         DFI encoding, MR writes from the MR-image SRAM, WCK
                               enable, tag return
``dmc_train``        4         delay sweep, sweep log, window centring, trained-delay
                               SRAM
``dmc_fsw``          1         frequency-switch and start sequencer (``u_fsw``),
                               timing-table SRAM, shadow-timing broadcast
``dmc_regs``         1         configuration, status and SRAM access registers
``dmc_ring_node``    1         ring node in ``ring_clk`` and its crossing to
                               ``dmc_regs``
==================== ========= ========================================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind wrapper
modules (``dmc_sram_*``, ``dmc_icg``, ``dmc_sync``, ``dmc_reset_sync``). A
clock gate with a test enable stands in front of every register group that
shares a load enable of 16 bits or more, such as the entry tags, the bank row
registers and the shadow timing words. Since release 1.1 a gate also stands in
front of every SRAM clock pin and of each unit that is idle in ordinary
traffic, as the sections SRAM clock gates and Clock gates for power describe.

The queue depth is the top-level parameter ``QUEUE_DEPTH``. One
``fakeregfile_32x46`` holds 32 descriptors, so with one macro per channel the
usable range is 24 to 32. A deeper queue would need a second macro per channel
and is not planned. The depth is chosen after the first synthesis to bring the
instance count nearest 48,000, and the outline is sized from that synthesis.
The block is built at a depth of 24, the value in the range that comes
nearest. Its synthesis is still about 1.8 times the estimate (see the run
records for the figures), because the logic around the entries is larger than
the estimate assumed, and no function was removed to reduce it.

Latency
~~~~~~~

A request that meets no contention moves through the channel as below,
counted from the ``core_clk`` edge at which ``req_valid`` and ``req_ready``
are both high.

===== ==========================================================================
Cycle Stage
===== ==========================================================================
0     the request register captures the descriptor
1     an entry is allocated, its tags and SRAM word are written, and its
      dependency on older overlapping entries is recorded
2     the entry's ready and row-hit flags are registered
3     the picker grants the entry and updates its bank machine
4     the command register drives the first DFI command (ACT, or RD or WR on an
      open row)
5     the descriptor SRAM is read with the registered grant (column commands)
6     the tag register drives ``tag_valid``, ``tag_id`` and ``tag_error``
===== ==========================================================================

The first command leaves in cycle 4 against the specification's limit of 8,
which leaves four cycles of margin. The command register takes everything it
needs from flops, burst length and auto-precharge included. For a row miss
the ACT leaves in cycle 4, its second half in cycle 5, and the column command
follows after tRCD.

The tag returns two cycles after the column command, not one, because the
SRAM cannot reach the tag port in one cycle. The grant uses nearly all of cycle 3 (see Picker loop), so the SRAM
address is taken from the registered grant and the read is launched at the
edge that starts cycle 5. The word then appears 218 ps after that edge, or
240 ps with the 10% derate. A tag in cycle 5 would have to be driven to the
north pins straight from the SRAM. The 600 ps output budget allows 650 ps
from the clock edge to the pin (620 ps after uncertainty), which leaves about
380 ps for the parity check over 46 bits, the choice of ``tag_error``, the
port gating and the route to the north edge, before OCV. That is too little,
so the SRAM word is registered and the tag leaves in cycle 6. The latency to
the first command does not change. These SRAM figures are estimates.

Bank machines and ranks
~~~~~~~~~~~~~~~~~~~~~~~

A channel has two ranks of 16 banks, but the design keeps 16 bank machines per
channel, 64 in all. Each channel has one bank machine per bank address
{bank group, bank}, shared by both ranks. The machine holds the open
row, the rank that has it open, and the per-bank timers. Before an ACT to the
same bank address on the other rank, the channel closes the open bank with a
PREpb, so at most one of the two banks is open at a time.

This rule is stricter than the DRAM needs, and every per-rank constraint of the
interface document still holds. Each timer of a machine starts on a command to
either rank, so it counts from the later of the two ranks' commands and never
from an earlier one. The cost falls only on two-rank traffic that alternates
ranks within one bank address, where each change of rank costs a PREpb and an
ACT (tRPpb plus tRCD) that a machine per rank would have hidden. The 64
machines take half the flops that 128 would.

Scheduling
----------

Each cycle the picker of a channel grants at most one command. It reads only
registered flags. Among the entries whose next command is ready it takes the
oldest row hit, and if there is none the oldest entry. Age comes from a
square matrix of ``QUEUE_DEPTH`` entries a side (24 x 24 as built), in which
bit (i, j) is set when entry i is older than entry j.
Refresh and the sequencer's commands (REFpb, PREab, MRW) take the command slot
ahead of requests, and a two-slot command (ACT, MRW) holds the next slot.

Every timer compares its count with one cycle of look-ahead, so a flag
registered in cycle N is true for a grant in cycle N+1. Flags registered in
cycle 2 cannot yet see a grant made in cycle 3, so for one cycle the picker
masks every entry whose bank or channel constraint the previous grant changed.
That mask is the only bypass.

Where two overlapping requests include a write, the later one records a
dependency on the earlier at allocation and is never ready until the earlier
has issued its column command. The overlap rule is given in the interface
document, section Scheduling. An age limit keeps row hits from starving a
request, as that section also describes.

Picker loop
~~~~~~~~~~~

The grant, with the update of the chosen bank machine, is the fixed
single-cycle loop of the architecture and cannot be pipelined away. It is
estimated as follows at SS_aged.

======================================================================= ===========
Step                                                                    Gate levels
======================================================================= ===========
mask from the previous grant, ready and row-hit qualification           3
oldest-ready reduction over the age matrix, for hits and for all        8
choice of the oldest hit over the oldest entry                          2
one-hot selection of the winner's bank, rank, row and command           6
next state of the chosen bank machine and its clock-gate enable         6
total                                                                   25
======================================================================= ===========

A loaded LVT gate takes about 40 ps with its wire at the aged corner, so 25
levels take about 1,000 ps. With the scan flop's clock-to-output (about 90 ps),
its setup (about 45 ps) and the wire at both ends, the loop needs about
1,150 ps of the 1,220 ps that remain after uncertainty. The 5% OCV derate
takes about 58 ps of the 70 ps left. Note that the bank row registers sit
behind a clock gate, whose enable must arrive before the gate's clock, one
leaf buffer earlier than the flops' clock. The loop is tight but not shown to
fail. Placed timing of the grant loop decides, and SLVT cells on the loop are
the first remedy if it fails.

Throughput
~~~~~~~~~~

At 6,400 MT/s a BL16 burst on a x16 channel lasts 16 / 6.4 GT/s = 2.5 ns, which
is two ``core_clk`` cycles. One read every two cycles therefore keeps the data
bus full, with tCCD_S between reads that rotate over the bank groups.

Without look-ahead a timer that runs out in cycle N would raise its flag at the
end of cycle N, the grant would follow in N+1 and the command in N+2. Reads
would leave every third cycle and the bus would be busy 2 cycles in 3, or
66.7%. With look-ahead the next read is granted in the cycle in which its timer
runs out, and reads leave every second cycle. What remains is lost to refresh
and to the change of bank at the end of each row, whose PRE and ACT use the
free command slot between reads when the queue sees them early enough. The
estimate is 94%. The specification requires 85% with ``tREFIpb`` of at least
244 ns, which allows 15% of the 20,000 measured cycles, or 3,000 cycles per
channel, for these losses. The workload run measures it at ``tREFIpb`` 488 ns
(390 cycles), and ``make report-throughput`` also at 244 ns and 122 ns.

No throughput is required at the doubled rate (122 ns), where the workload
reaches about 68% at the built queue depth of 24 and 72% at 32. When a
refresh pair falls on the bank that the rotation is walking, the pairing rule
(interface document, section Refresh) holds that bank's requests in two of the
four bank groups until their REFpb. The queue fills with them and the data bus
idles for about ``tRFCpb`` each time. ``make report-throughput`` at commit
92b8344 measured 96.2%, 86.2% and 68.3% at 488, 244 and 122 ns at a depth of
24, and 96.4%, 87.0% and 72.0% at 32.

Frequency switch
----------------

The sequencer ``u_fsw`` in the centre column runs a switch on ``fsw_req``. It
drives each channel over registered control signals, and each channel answers
with registered status, as below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Sequencer
     - Channel
   * - 1
     - drops ``ctl_intake_open``
     - lowers ``req_ready``, drains its queue and reports ``st_queue_empty``
   * - 2
     - raises ``ctl_quiesce``
     - sends every postponed refresh and REF_PULL_IN more, raises
       ``ctl_flushed`` and keeps refreshing REF_PULL_IN ahead
   * - 2a
     - raises ``ctl_hold`` once ``ctl_flushed`` is high on all four channels
     - holds refresh, completes a pair under way, waits for every timer,
       sends PREab to both ranks, waits tRPab and raises ``ctl_quiet``
   * - 3
     - pulses ``ctl_mrw_start``
     - writes MR16, the valid MR-image words and MR16 again for each rank, and
       pulses ``ctl_mrw_done``
   * - 4
     - drives ``ctl_dfi_init_start`` with the target's frequency and FSP,
       reads the target's timing words and sends them on ``tt_write``
     - passes the handshake to the PHY, returns ``dfi_init_complete`` and
       stores the words in its shadow copy
   * - 5
     - pulses ``tt_swap`` once ``dfi_init_complete`` has risen on all four
       channels
     - takes the shadow timings in the next cycle, adds one owed refresh and
       loads the new tREFIpb
   * - 6
     - pulses ``ctl_train_start``
     - loads the stored delay codes or retrains, and pulses
       ``ctl_train_done``
   * - 7
     - raises ``ctl_intake_open``, then ``fsw_ack``
     - reopens intake

After a core reset the start sequence, begun over the ring, reads the timing
words of its set point and swaps them in at once. It holds ``dfi_reset_n`` low
for tINIT cycles, raises it, waits tINIT cycles more and then runs steps 3 to 7
with FSP0 in use.

The timing swap is the known broadcast risk. The timing table gives 25 fields
in 7 words of 27 bits for each set point, and all 64 bank machines and the
four channels' timers must take them in the same cycle. The words are
copied into each channel's shadow registers over several cycles while the
handshake runs, so the wide copy never has to close in one cycle. The swap
itself is a single strobe, ``tt_swap``, pipelined from the column to the four
channels through the same number of register stages, so every channel
changes timings in the same cycle. The wide fanout from the shadow registers
to the bank machines stays inside each slice. The longest hop of the strobe,
from the column to the middle of an outer slice, is 12 + 49 + 24.5 = 85.5 um
and runs north of the SRAM walls.

Refresh goes on through the switch, except from ``ctl_hold`` until the new
timings take effect, and the interval counters keep running. The sequencer
raises ``ctl_hold`` only once every channel has flushed, so a channel that
ends its flush early keeps refreshing and no channel's hold waits for another
channel's flush. When the hold begins each rank is REF_PULL_IN refreshes
ahead, or one less if one has just fallen due, and it may then owe 8 before
one falls overdue. With the interval cut short at the swap, the span may
last up to REF_PULL_IN + 6 intervals, counted in cycles of the clock that
runs. The PHY wait limit bounds the handshake, and you size REF_PULL_IN from
the span, as the interface document's section Refresh says.

Failures
~~~~~~~~

A parity error in an MR-image word is found before the clock change.
``dmc_command`` stops before the last MR16 write and reports
``ctl_mrw_error``, and the sequencer abandons the switch at the old set point,
reopens intake on all four channels and raises ``fsw_ack`` with
``fsw_error``. A failure after the clock change (a sweep-log parity error, a
sweep with no passing window, or the PHY wait limit run out during training)
leaves intake closed on the failed channel. A trained-delay word with bad
parity is not a failure. It counts as not valid, so ``dmc_train`` sweeps that
rank again in the same switch and writes good words back. A timing-table
parity error is found before the drain and ends the switch at once at the old
set point, with nothing sent, and ``tt_swap`` is never sent from a word whose
parity was bad. The PHY wait limit run out during the handshake leaves intake
closed on all four. In every case ``fsw_ack`` marks the end of the switch, and a
further ``fsw_req`` is the recovery. It runs the whole sequence on all four
channels and reopens every channel that completes without error. The
interface document, section Frequency switch, lists every outcome.

Memories
--------

Every word carries even parity within the macro's width, and every read is
checked. The ``PARITY_INJECT`` register can invert the parity of the next
write to each SRAM, so every check can be reached from the ports. The kit's
models of ``fakeregfile_32x46`` and ``fakeram7_64x28`` do not match their LEF
pins, so the project supplies its own models of those two.

.. list-table::
   :header-rows: 1
   :widths: 20 7 35 7 14 10 9

   * - Macro
     - Count
     - Use
     - Word
     - LEF size (um)
     - Area (um²)
     - Power
   * - fakeregfile_32x46
     - 4
     - descriptor fields for the tag return (1R1W)
     - 46
     - 6.08 x 16.8
     - 102.1
     - 0.4 mW
   * - fakeram7_256x32
     - 4
     - trained delays, 8 set points x 2 ranks x 16 words
     - 32
     - 8.36 x 42.0
     - 351.1
     - 1.0 mW
   * - fakeram7_256x34
     - 4
     - MR images, 8 set points x 2 ranks x 16 MR writes
     - 34
     - 8.93 x 42.0
     - 375.1
     - 1.0 mW
   * - fakeram7_64x21
     - 4
     - sweep log, one word per delay step
     - 21
     - 5.51 x 11.2
     - 61.7
     - 0.4 mW
   * - fakeram7_64x28
     - 1
     - timing table, 8 set points x 8 words
     - 28
     - 14.63 x 6.0
     - 87.8
     - 0.4 mW
   * - total
     - 17
     -
     -
     -
     - 3,647.9
     - 11.6 mW

A channel's macros cover 102.1 + 351.1 + 375.1 + 61.7 = 890.0 um², and the
four channels with the timing table 3,647.9 um². The power column is the
figure assumed for IR analysis, an estimate.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each macro clock pin is driven through a clock gate (``dmc_icg``) inside its
wrapper, and the gate is placed beside the pin. The gate's enable is the pin's
own access enable, so the macro sees a rising edge in exactly the cycles in
which release 1.0 enabled it and in no other. Its test enable is the block's
clock test enable (``test_mode`` or ``scan_en``), as for every other gate, so
every macro is clocked in each cycle in ``shift``. The gate takes the
free-running ``core_clk`` even where its unit is gated as a whole, so each pin
is one gate away from the register tree. In the table, ``u_chN`` is the
channel.

.. list-table::
   :header-rows: 1
   :widths: 19 31 20 30

   * - Pin
     - Gate
     - Enable
     - High in
   * - ``fakeregfile_32x46`` ``rclk``
     - ``u_chN.u_queue.u_sram.u_read_gate``
     - ``read_pending`` or ``access_read``
     - the cycle after the registered grant of a column command, and the
       cycle in which the queue takes a ring read
   * - ``fakeregfile_32x46`` ``wclk``
     - ``u_chN.u_queue.u_sram.u_write_gate``
     - ``alloc_valid`` or ``access_write``
     - the cycle after the intake accepts a request, and the cycle in which
       the queue takes a ring write
   * - ``fakeram7_256x34`` ``clk``
     - ``u_chN.u_command.u_mrw.u_sram.u_gate``
     - ``fsm_read`` or ``access_start``
     - each cycle of the image check that reads a word, each READ step, and
       the cycle in which the MR writer takes a ring access
   * - ``fakeram7_256x32`` ``clk``
     - ``u_chN.u_train.u_delay.u_gate``
     - ``delay_enable``
     - the training engine's ACC_READ step of a trained-delay access, its
       CHECK_READ and LOAD_READ steps and its four centring steps
   * - ``fakeram7_64x21`` ``clk``
     - ``u_chN.u_train.u_log.u_gate``
     - ``log_enable``
     - the ACC_READ step of a sweep-log access, SWEEP_LOG and BACK_READ
   * - ``fakeram7_64x28`` ``clk``
     - ``u_fsw.u_tt.u_gate``
     - ``tt_enable``
     - the sequencer's ACC_READ step and the eight cycles of ``reader_busy``

A gate passes the rising edge that ends the cycle in which its enable is high,
which is the edge at which the macro performs the access, as before. The
macros' models leave the output undefined after an edge without a read, so
every reader already takes the data only in the cycle after the read: the tag
register (``tag_read_valid``), the MR writer's check (``check_pending``) and
LOOK step, the training engine's CHECK_DATA, LOAD_DATA, BACK_DATA and ACC_DATA
steps, the sequencer's ``reader_valid`` cycle and every ring read
(``access_read_data``, or ACC_DATA). A gated macro keeps its last output
instead, which no reader takes. Every enable comes from registers of its unit
or of the register block, and the section Clock gates for power gives its
timing.

The macro views charge 1.345 pJ at every edge of a clock pin, enabled or not,
which is 2.15 mW a pin at 800 MHz and 45.2 mW for the 21 pins of release 1.0.
The power check averages over the whole workload run, 32,052 cycles. In that
run the 13 macros outside the descriptor queues are enabled in 624 cycles in
all, during the ring loads and the start sequence, and each descriptor port in
10,647 cycles, which is 33% of the run and 48% of its 20,000 measured cycles.
These counts come from the simulator on the RTL of release 1.0, with a counter
on each wrapper's enable that is not part of the project. The gates therefore
remove about 27.9 mW at the idle macros and 11.5 mW at the descriptor ports,
about 39 mW of the 45.2 mW. That figure rests on the typical-only views and is
an estimate, because a compiled SRAM gates much of its own clock when it is
disabled.

Floorplan
---------

Size and outline
~~~~~~~~~~~~~~~~

Utilization is counted as sign-off counts it, with standard cells, taps and
macros over the core area. The first estimate is below.

================================================= ============
Item                                              Area (um²)
================================================= ============
about 17,500 flops as SDFHx1 (1.35 x 0.27 um)     6,400
about 30,500 other cells at a mean of 0.08 um²    2,500
17 macros                                         3,650
total                                             12,550
core at 52% (12,550 / 0.52)                       24,100
================================================= ============

A 2:1 core of 24,100 um² is 219.5 x 109.8 um, rounded to 220 x 110 um
(24,200 um², 51.9%). The die adds 2 um on the west and east and 1 um on the
north and south, giving 224 x 112 um. Tap cells (0.108 x 0.27 um) add a few
thousand instances but only about 0.5 points of utilization. The outline is
sized again from the synthesis at the chosen queue depth and frozen with the
RTL.

At a depth of 24 the first synthesis had 12,143 um² of standard cells, and a
core sized from it at 52% was 259.3 x 129.6 um (run r03). Placement, the clock
trees and repair then add about 55,000 buffers, so that core reached 67% once
routed, and on the frozen RTL the router did not close at that density (run
r07). The outline is therefore frozen with the RTL so that it holds the routed
layout, not the synthesis, at 52%. The routed layout of the frozen RTL has
17,929 um² of cells, 136 um² of taps and 3,648 um² of macros, which at 52% need
a 2:1 core of 289.0 x 144.5 um. On the row and site grid, with room for the
buffers that a larger core adds, the core is 290.52 x 145.26 um in a die of
294.62 x 149.58 um. The synthesized netlist fills 40% of it at the floorplan,
and the routed layout 51.0% (run r08). The slices are 66.58 um wide and the
centre column 24.19 um.

Slices and centre column
~~~~~~~~~~~~~~~~~~~~~~~~

::

                 north edge: req_* and tag_* of each channel above its slice
      x = 0          49           98       122          171          220 um
  110 +-------------+-------------+--------+-------------+-------------+
      | ch0 intake  | ch1 intake  |   |    | ch2 intake  | ch3 intake  |
      | queue  [D]  | queue  [D]  |   |fsw | queue  [D]  | queue  [D]  |
 west | picker      | picker      |   |    | picker      | picker      | east
      | banks       | banks       |   |    | banks       | banks       |
      | timing      | timing      |   |    | timing      | timing      |
      | regs, ring  |             |   |[TT]|             |             |
   44 |----+   +----|----+   +----|   |    |----+   +----|----+   +----|
      | A0 |[L]| B0 | A1 |[L]| B1 |   |    | A2 |[L]| B2 | A3 |[L]| B3 |
      |    |trn|    |    |trn|    | clock  |    |trn|    |    |trn|    |
      |    |cmd|    |    |cmd|    | trunk  |    |cmd|    |    |cmd|    |
    0 +-------------+-------------+--------+-------------+-------------+
         dfi_* phy_*   dfi_* phy_*  core_clk  dfi_* phy_*   dfi_* phy_*

  [D] descriptor SRAM   [L] sweep log   [TT] timing table
  A   trained delays, flipped (MY)      B    MR images, unflipped
  trn training engine   cmd command unit

The core is divided across its width as 4 x 49 + 24 = 220 um. Each channel
owns a slice of 49 um across the full height, and regions keep each channel's
logic inside its slice. The centre column of 24 um holds the sequencer, the
timing table and the clock trunk.

Each slice's two 256-word SRAMs stand against the south core edge at the
slice's sides. A is flipped (MY) so that its pins face east, and B is
unflipped so that its pins face west, both into the slice. With their 2 um
keep-outs they take 12.36 and 12.93 um of the slice's width, which leaves
49 - 25.29 = 23.71 um between them. The training engine, the command unit and
the sweep log sit there, next to the channel's DFI and PHY pins. The
descriptor SRAM sits beside the queue, north of the walls. If the channels
hold about 90% of the standard-cell area (an estimate until the first
synthesis), each slice carries 2,000 um² of cells in the 3,923 um² that its
macros and keep-outs leave free (5,390 - 1,467), or 51%.

The timing table is 14.63 um wide with every pin on its west edge, so with
keep-outs it needs 18.63 um and would not fit a 16 um column. It stands
unflipped against the column's east side, just north of the walls, with its
pins facing west into the sequencer. That leaves 5.37 um beside it for the
sequencer cells that drive it, and the full 24 um elsewhere. The ring node and
``dmc_regs`` sit at the west edge above A0.

Every macro has a keep-out of at least 2 um. The 256-word SRAMs form walls that
rise 42 um from the south edge, 44 um with their keep-outs. Connections between
slices and to the column therefore run north of the walls, where every routing
layer is free, and the pins of the west and east edges stay north of them as
well.

Pins
~~~~

=========== ======================================== ====== ========================== ===========
Edge        Ports                                    Pins   Span                       Mean pitch
=========== ======================================== ====== ========================== ===========
north       ``req_*``, ``tag_*``                     320    80 above each 49 um slice  0.61 um
south       ``dfi_*``, ``phy_*``                     176    44 between each channel's  0.54 um
                                                            A and B (23.71 um)
south       ``core_clk``                             1      centre of the edge
west        ``ring_*``                               100    66 um north of the walls   0.66 um
east        ``core_rst_n``, ``fsw_*``, ``scan_en``,  75     66 um north of the walls   0.88 um
            ``test_mode``, ``scan_in``, ``scan_out``
total                                                672
=========== ======================================== ====== ========================== ===========

Every pitch is more than ten routing tracks of M4 or M5 (48 nm), so pin access
does not limit the outline.

Power, clock and layers
-----------------------

========= ============ ======== ====================================================
Layer     Direction    Pitch    Use
========= ============ ======== ====================================================
M1, M2    V, H         36 nm    cell pins, signals, supply rails
M3        vertical     36 nm    signals
M4        horizontal   48 nm    signals, macro pins
M5        vertical     48 nm    signals, supply straps
M6        horizontal   64 nm    signals, clock above the leaf buffers, supply straps
M7        vertical     64 nm    signals, clock above the leaf buffers, supply straps,
                                one third of the tracks reserved for the SoC
M8        horizontal   80 nm    supply mesh only
M9        vertical     80 nm    supply mesh only, supply pins
========= ============ ======== ====================================================

The M7 reservation covers a third of the M7 tracks in regular vertical bands
across the whole block. The die is 224 um wide, or 3,500 M7 tracks, of which
about 1,167 are reserved. Inside the bands the block has routing blockages on
M7 and puts no wire, strap or via stack of its own there, and the LEF abstract
leaves them free of obstruction for SoC routes.

The mesh runs M1 and M2 rails, M5 and M6 straps over the logic and over the
macros' M4 pins, M7 straps inside the unreserved two thirds of M7 only, and M8
and M9 straps. M6 and M8 both run horizontally, so the M7 straps are what
joins them. The bands are aligned so that no strap or via stack falls inside
one.

The static drop must stay within 2% on each rail, which is 14 mV at the TT
supply of 0.7 V, measured from the points where the SoC's grid lands on the
block's M9 straps. This specification assumes that each supply lands on a
40 um square grid on M9, offset 20 um from the die's lower-left corner. On the
frozen die of 294.624 x 149.58 um that gives 7 x 4 = 28 feed points per
supply, each taken on the nearest M9 strap of that supply, and no cell is more
than about 35 um from one. Sign-off computes the drop from these points. The
macros draw 11.6 mW (estimate), and the logic's power comes from the workload
run.

The M8 and M9 straps follow that grid. M9 pairs repeat every 20 um with each
landing column midway between a VDD and a VSS strap (3.2 um wide, 1 um
apart), and M8 pairs every 10 um with each landing row on a VDD strap and its
VSS strap 1 um above (2 um wide), so every landing point meets an M8 crossing
of its own supply within 3.5 um. M6 straps repeat every 2.7 um and the SRAM
straps on M5 are 0.216 um wide, because most of the drop at the register
files fell in the M5 run to the next M6 strap. That doubles the share of M6
track length under supply straps, from 14% to 28%. The figures below come from
``make ir-estimate`` on the r09 layout with the grid rebuilt (``IR_GRID``), at
the workload's instance powers plus the macros' 11.6 mW, 78.0 mW in all. The
stub model keeps only the M9 stubs from each landing point up to its M8 strap.
On r09 it read 25% (VDD) and 10% (VSS) above sign-off, and the full model 34%
and 26% below, so on r09 the two bracketed the sign-off figure.

============ =============== =============== =====================
Grid         Full model      Stub model      Sign-off
============ =============== =============== =====================
r09          2.77%, 3.20%    5.24%, 4.76%    4.18%, 4.32% (r09)
this grid    1.13%, 1.04%    1.46%, 1.52%    1.27%, 1.21% (r10)
============ =============== =============== =====================

Each cell gives the worst drop on VDD, then on VSS.

``core_clk`` enters at the centre of the south edge. Its tree is a trunk up the
centre column with branches to the four slices, routed on M6 and M7 only above
the leaf buffers, so that only leaf nets and the nets below clock gates use
lower layers. The trunk's M7 wires must stay outside the reserved bands. The
60 ps limit on clock transition sets the spacing of the tree's buffers. The
clock-layer report of the routed design lists the layers of every clock net.

LVT is the default flavour. SLVT is allowed on at most 25% of the instances
(about 12,000 of 48,000), and RVT is used for hold buffers.

Clock gates for power
~~~~~~~~~~~~~~~~~~~~~

Four kinds of unit are idle in ordinary traffic and are gated as a whole: the
training engine and the MR writer of each channel, the sequencer and the
register block. Each has one gate (``u_unit_gate``) at the root of its gated
tree, placed in the unit's own region, with the block's clock test enable as
its test enable. The gate's enable, ``unit_enable``, is high while the unit is
busy, in the cycle in which its start arrives, while a ring access to it is
open, throughout its reset, and in the few cycles in which one of its
registers must still settle. The ring node is not gated.

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Unit
     - Gate
     - Terms of ``unit_enable``
   * - training engine
     - ``u_chN.u_train.u_unit_gate``
     - ``rst``, ``ctl_train_start``, ``acc_req``, ``busy``, ``busy_q``,
       ``acc_armed`` low
   * - MR writer
     - ``u_chN.u_command.u_mrw.u_unit_gate``
     - ``rst``, ``start`` (``ctl_mrw_start``), ``acc_req``, ``busy``,
       ``busy_q``
   * - sequencer
     - ``u_fsw.u_unit_gate``
     - ``rst``, ``start_req``, ``req_sync``, ``acc_req`` (``tt_acc_req``),
       ``busy``, ``busy_q``, ``acc_armed`` low
   * - register block
     - ``u_regs.u_unit_gate``
     - ``rst``, ``req_sync``, ``ring_ack_valid``, any bit of ``error_set``
       or ``inject_done``

Each term comes from a register and holds the gate open as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Term
     - Source
     - Open
   * - ``rst``
     - the unit's stage of the core reset tree (``core_rst_unit``)
     - from the first edge of the reset to the edge at which it ends, so every
       register takes its synchronous reset at each of those edges
   * - start
     - ``ctl_train_start`` and ``ctl_mrw_start`` of the sequencer,
       ``start_req`` of the register block, each high for one cycle
     - in that cycle, so the unit takes the start at its end
       (``start_pending``, or the MR writer's CHECK step) as before
   * - ``acc_req``
     - the register block's request of the unit's memory, which the channel
       qualifies with the memory field of ``SRAM_ADDR``
     - from the cycle after the register block takes the ring access to the
       cycle of the unit's ``acc_ack``, so an access takes no cycle more
   * - ``busy``
     - the unit's state is not IDLE, or a start is pending
     - while the unit works
   * - ``busy_q``
     - ``busy``, registered in the unit, reset to 1 in the sequencer and to 0
       elsewhere
     - one cycle after the unit returns to IDLE, in which its one-cycle outputs
       (``ctl_train_done``, ``ctl_mrw_done``, ``ctl_mrw_error``, ``acc_ack``)
       fall and the sequencer's copies for the channels (``ctl_intake_open``,
       ``ctl_quiesce``, ``ctl_dfi_reset_n`` and the others) take the values of
       its last step, and in the sequencer one cycle after its reset, in which
       ``ctl_fsp_target`` takes 1 from ``fsp_in_use``
   * - ``acc_armed`` low
     - the unit's own flag, cleared when it takes a ring access
     - until ``acc_req`` has fallen after the acknowledge, so the unit
       re-arms for the next access
   * - ``req_sync``
     - the unit's request synchronizer (``fsw_req`` for the sequencer, the
       ring node's request for the register block)
     - while the request is high
   * - ``ring_ack_valid``
     - the register block's acknowledge to the ring node
     - until the acknowledge has fallen after the request
   * - ``error_set``, ``inject_done``
     - one-cycle outputs of the channels and the sequencer, 26 ``ERROR`` bits
       and 17 ``PARITY_INJECT`` clears
     - in the cycle of each pulse, so both registers take it as before

The synchronizers of the sequencer (``fsw_req``, ``fsw_point`` and
``fsw_clk_ack``) and the request synchronizer of the register block stay on the
free-running clock, because a request must be seen while its unit is stopped.
The PHY port registers of the training engine (``phy_dly_load``,
``phy_dly_select``, ``phy_dly_code``, ``phy_probe_req`` and the registered
``phy_probe_done`` and ``phy_probe_pass``) stay there too, so that each port
path keeps its register on the tree and the probe inputs are sampled in every
cycle as before. In IDLE the four output registers keep their values.

The group gates inside a gated unit also take the free-running clock, never
the unit's gated clock. These are the read-data gates of the training engine
and the sequencer, the sequencer's frequency, initialization-time and
broadcast gates, and the register block's response and write-data gates. A
gate behind a gate would be a plain leaf of the outer gated tree to the
clock-tree step, which balances each gated tree against the rest but not a
tree inside another, so its registers would be clocked late by the inner gate,
its buffer and its tree. The broadcast gate's 120 registers, for example,
launch the timing words to all four slices. Each group gate's enable implies
``unit_enable`` (a step other than IDLE, ``reader_valid`` inside TABLE_READ,
``rst`` or a ring request), and so does the enable of each SRAM gate, so none
of them passes an edge while its unit is stopped. Only their clock pins keep
toggling.

A stopped unit keeps its function because, with ``unit_enable`` low, no
register behind its gate would change in release 1.0, with one exception. In
any step other than IDLE the unit is busy. In IDLE a register changes only on
a start, a ring access, a re-arm, a request, a pulse or a reset, and each of
these is a term. The flag that stops a second parity injection
(``delay_inject_used``, ``log_inject_used``, ``tt_inject_used``) follows its
``PARITY_INJECT`` bit back to 0 two cycles after the injected write. After a
ring write that is the cycle of the acknowledge, in which ``acc_req`` is still
high, and after a write of the training engine's own the engine is still busy,
so the flag needs no term. Every output that another unit reads is a register
or is decoded from registers, so it holds.

- In the training engine nothing else changes in IDLE.
- The MR writer holds ``mr_address`` and ``mr_operand``, which the command
  encoder reads only with an MRW grant, and ``busy``.
- The exception is the sequencer's step counter ``count``, which in release
  1.0 counted on in IDLE. It is cleared whenever the step changes, so leaving
  IDLE clears it, and IDLE never reads it. ``fsw_ack``, ``fsw_error``,
  ``fsw_clk_req`` and every ``ctl_`` and ``tt_`` output are registers. Only
  ``ctl_fsp_target`` resets to a value other than the one it copies, so the
  sequencer's gate passes the first edge after the reset.
- The register block holds ``CONTROL``, ``AGE_LIMIT``, ``PARITY_INJECT``,
  ``SRAM_ADDR`` and ``SRAM_WDATA`` and the outputs taken from them.
  ``STATUS`` is read from the other units during an access, while the block
  is clocked. ``start_req`` falls in the cycle after the write, in which
  ``ring_ack_valid`` is high.

The synthesized netlist of e28ab5b puts 862 of its 14,955 flops behind the ten
unit gates. The workload run lasts 32,052 cycles, and no unit gate passes an
edge in its 20,000 measured cycles. The edges below come from the reset, the
ring loads and the start sequence before them. They were counted in the simulator on the
RTL of e28ab5b, with a counter on each gate that is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Gate
     - Flops
     - Edges passed in the workload run
   * - ``u_chN.u_train.u_unit_gate``
     - 82 each
     - 243 each
   * - ``u_chN.u_command.u_mrw.u_unit_gate``
     - 72 each
     - 323 to 326
   * - ``u_fsw.u_unit_gate``
     - 163
     - 719
   * - ``u_regs.u_unit_gate``
     - 83
     - 4,958

Release 1.0 drew 8.81 mW in its registers and 6.16 mW in its clock network
(run s5) for 14,946 flops. In that proportion the stopped flops and their
share of the tree save at most about 0.9 mW, an estimate until the power check
has run on a layout with the gates.

Enable timing
^^^^^^^^^^^^^

Each enable must be settled at its gate's latch before the rising edge at the
gate. The clock-tree step balances every gated tree against the rest, so the
edge at a gate's clock pin leads every register leaf, in its own unit or
elsewhere, by the gate and the tree below. The figures below were estimated
for an ICGx3 with a BUFx12f after it, as release 1.0 built its gates. The
clock-tree step of release 1.1 sizes every gate to an ICGx5, or an ICGx8DC
where its tree spreads wide, and puts no buffer after it; each SRAM gate is an
ICGx8DC beside its macro that drives the pin alone. The leads below are
therefore upper bounds. The lead is about 70 to 120 ps for an SRAM gate and
about 120 to 210 ps for a unit gate (the gates of r09 led their leaves by 60
to 211 ps at SS_aged). The aged ICGx3 needs 65 to 97 ps of setup on its enable
for slews of 5 to 80 ps. With 90 ps from a register's clock to its output, the
30 ps uncertainty and the 5% derate, the time left for logic and wire at
SS_aged is as below, where a loaded LVT gate with its wire takes about 40 ps.
These figures are estimates from the aged libraries.

.. list-table::
   :header-rows: 1
   :widths: 22 42 9 9 18

   * - Gate
     - Latest term and its source
     - Levels
     - Lead (ps)
     - Time left
   * - descriptor read
     - ``access_read`` from the register block's ``acc_req``, ``acc_write``
       and ``SRAM_ADDR`` (west edge) and the queue's ``acc_ack`` and
       ``read_pending``
     - 4
     - 70 to 120
     - about 870 to 950 ps
   * - descriptor write
     - ``access_write`` through ``empty``, from the queue's ``valid``,
       ``held``, ``read_pending`` and ``tag_read_valid`` and the intake's
       ``alloc_valid``
     - 6
     - 70 to 120
     - about 870 to 950 ps
   * - MR image, trained delays, sweep log, timing table
     - the unit's state, and for an access the register block's ``acc_req``
       and ``SRAM_ADDR``
     - 2 to 4
     - 70 to 120
     - about 870 to 950 ps
   * - training engine, MR writer, sequencer
     - ``busy`` from the unit's own state, the other terms from registers of
       the sequencer and the register block through one OR level
     - 4
     - 120 to 210
     - about 780 to 900 ps
   * - register block
     - ``error_set`` and ``inject_done``, 43 one-cycle registers across the
       block
     - 4
     - 120 to 210
     - about 780 to 900 ps

The deepest term needs about 240 ps of logic, and the longest wire runs about
250 um from channel 3's slice to the register block at the west edge. The
terms from the sequencer reach an outer slice over about 110 um. A macro pin
took its enable about 55 ps (50 ps and the 10% derate) before its edge, which
came one buffer after a leaf. Its gate needs the enable 65 to 97 ps before an
edge that leads the leaves by 70 to 120 ps, so every SRAM enable has about 100
to 190 ps less than in release 1.0. The layout of release 1.0 reports no slack
for those paths alone, so the margin left on them is known only once the trees
are built. The gates' setup can be judged only after the clock trees, with
propagated clocks, because at global placement the clocks are ideal and the
gate's early edge does not show. Sign-off times every gate's setup and hold.

Every gate
^^^^^^^^^^

The block holds 236 clock gates, 205 of them from release 1.0. All are
``dmc_icg`` with the clock test enable, and all but the ring node's three take
the free-running ``core_clk``, so no gate stands behind another.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Gate
     - Count
     - Clocks
     - Enable
   * - ``u_chN.u_queue.g_entry[i].u_gate``
     - 96
     - an entry's tags
     - ``alloc[i]``
   * - ``u_chN.u_intake.u_request_gate``
     - 4
     - the request register
     - ``accept``
   * - ``u_chN.g_bank[b].u_bank.u_row_gate``
     - 64
     - a bank's open row
     - ``row_write``
   * - ``u_chN.u_timing.g_word_gate[w].u_gate``
     - 24
     - a shadow timing word
     - ``word_write[w]``
   * - ``u_chN.u_timing.u_active_gate``
     - 4
     - the active timings
     - ``tt_swap`` or ``rst``
   * - ``u_chN.u_train.u_rdata_gate``
     - 4
     - ring read data of the training engine
     - ``acc_done_next``
   * - ``u_fsw.u_frequency_gate``, ``u_init_time_gate``,
       ``u_rdata_gate``, ``u_broadcast_gate``
     - 4
     - table fields, timing words and ring read data of the sequencer
     - ``frequency_load``, ``init_time_load``, ``acc_done_next``,
       ``reader_valid``
   * - ``u_regs.u_rsp_gate``, ``u_regs.u_wdata_gate``
     - 2
     - ring response and ``SRAM_WDATA``
     - ``rsp_load``, ``wdata_load``
   * - ``u_ring.u_hold_gate``, ``u_launch_gate``, ``u_store_gate``
     - 3
     - the ring node's held access, launch and stored response (``ring_clk``)
     - ``local_accept``, ``launch``, ``store_load``
   * - SRAM gates (new), see SRAM clock gates
     - 21
     - one macro clock pin each
     - the pin's access enable
   * - ``u_chN.u_train.u_unit_gate`` (new)
     - 4
     - the training engine
     - ``unit_enable``
   * - ``u_chN.u_command.u_mrw.u_unit_gate`` (new)
     - 4
     - the MR writer
     - ``unit_enable``
   * - ``u_fsw.u_unit_gate`` (new)
     - 1
     - the sequencer
     - ``unit_enable``
   * - ``u_regs.u_unit_gate`` (new)
     - 1
     - the register block
     - ``unit_enable``

Scan
----

The design is full scan, with 32 chains from ``scan_in[i]`` to ``scan_out[i]``.
Each chain stays within one clock domain, so no chain needs a lockup latch. In
the RTL ``scan_out`` is tied to 0, and the chains are stitched by location
after a first global placement. In ``shift`` the clock gates pass the clock
through their test enable.

The ring domain holds only the ring node, about 250 flops (an estimate), and
gets one chain. The other 31 chains share the core domain's remaining
17,250 flops, about 560 each. A chain load then takes 560 x 10 ns = 5.6 us at
the 100 MHz shift clock. The chain lengths are fixed from the flop count of the
synthesis at the chosen queue depth, and the chains of one domain are
balanced. The SRAMs are not in the chains. You can reach every word over
the ring through ``SRAM_ADDR``, ``SRAM_WDATA`` and ``SRAM_RDATA``.

Verification
------------

The testbench is self-checking and written from this specification and the
interface document by someone other than the RTL's author. It drives only the
ports, including a ring master, a model of the SoC clock controller and a PHY
model that returns a pass window for each byte lane. Every run writes the
timing table, the MR images and the trained delays over the ring and runs the
start sequence before its traffic. The reference model checks every DFI
command against the DRAM timing of the set point in use, in nanoseconds, so a
clock change that breaks a timer is caught, and a scoreboard checks every tag
and the ordering rules.

=========== ================================================================ ===============================
Run         Traffic                                                          Result
=========== ================================================================ ===============================
workload    back-to-back 32-byte reads on every port, rotating over the      ``FIGURE bus_util_pct``, at
            bank groups and walking each row, per-bank refresh at            least 85, also the power
            ``tREFIpb`` 488 ns, 2,000 cycles of warm-up and 20,000 measured  workload
latency     uncontended row misses, row hits, BL32 and auto-precharge hits,  ``FIGURE idle_latency_cycles``,
            writes, one row on both ranks in turn, a read to one rank        at most 8, first command from
            behind a stream of row hits to the other                         the shared bank state, the
                                                                             oldest request within the age
                                                                             bound
core_reset  the core reset alone at random phases in mid-traffic, an         port checkers, refusal until
            access in the first cycle after it ends, and a core reset        the start sequence ends, an
            while ``ring_clk`` is stretched after a STATUS read has          answered read kept
            reached the core
ring_reset  16 ring resets at ``core_clk`` 6.25 ns during a write in         port checkers, the first flit
            flight, each followed by a read of ``ID`` in the first ring      after release taken, each read
            cycle after release, then the ring reset alone at random         given its own answer
            phases in mid-traffic
switch      switches under traffic with a period change and refresh          protocol held across the
            postponed to the limit, then back-to-back switches, each         change, tMRD before
            channel in turn with the longest MRW sequence                    ``dfi_init_start``
switch_fail each failure before and after the clock change, each followed    ``fsw_error``, ``ERROR``,
            by a recovery switch, MR-image parity on all four channels       ``STATUS``
parity      injection into every SRAM and at the request port, refused       specified outcomes, each
            requests among back-to-back reads                                refused tag in the first free
                                                                             tag slot
order       overlapping BL16 and BL32 reads and writes in both orders,       acceptance order where required,
            then on every channel an older write in each queue entry         the oldest read's row kept open
            with overlapping younger reads in all the others, then with      past its age limit
            ``tRCD`` 40 and ``tRAS`` 1 two reads to rows of one bank
            address
mixed       mixed reads and writes, a write behind a read stream, a miss     bound on every latency
            behind hits, two-rank traffic
refresh     a start at ``core_clk`` 6.25 ns with the doubled refresh rate    at most 8 refreshes owed on
            at every set point (``tREFIpb`` 19 below ``tRFCpb`` 23) and      each rank in every phase and
            every MR-image word valid, idle, then full traffic over every    through the switch
            bank of both ranks, then the refresh bit cleared and set under
            traffic, then one channel alone at full rate for 40 intervals
            and a switch to 1.25 ns with REF_PULL_IN by the sizing rule
=========== ================================================================ ===============================

In ``switch_fail`` the clock controller also leaves one ``fsw_clk_req``
unanswered past the PHY wait limit, and a core reset alone must end that
switch before the block starts and switches again.

``make test-bench-cases`` shows the testbench's checkers failing on bad
inputs. The protocol checker must refuse a command stream with a command a
cycle early and one whose refreshes fall overdue after a recovery from a
handshake time-out, and the ``switch_fail`` run must fail on a copy of the
RTL whose PHY wait limit is four cycles longer.

The clock gates of release 1.1 change no port, so the testbench holds them
to the behaviour of release 1.0. Every run writes the SRAMs over the ring and
starts the block, which opens every unit gate for ring accesses and for a
start. ``core_reset`` resets every gated unit in mid-traffic, ``switch`` and
``switch_fail`` take the sequencer, the MR writers and the training engines
through their steps, and ``parity`` and ``switch_fail`` set ``ERROR`` bits and
clear ``PARITY_INJECT`` bits through the register block's gate.

The frequency-switch handshake and the picker's state pipeline are also
model-checked in two small Murphi models (``make model``), described in their
own document.

Sign-off is the installed ``signoff`` command with the project's configuration
in ``signoff/``, against the specification's limits. It runs the testbench on
the RTL and the netlists and judges coverage, mutants, equivalence, crossings,
timing in both modes at every corner, the layout, the power grid, IR drop, DRC
and LVS. CI runs its lock, design and bench groups and its early check on the
placed design at every landing, together with the flow through global
placement and an equivalence proof of that netlist. ``make signoff`` rebuilds
the block from a clean checkout and runs the whole command and the project's
own checks. The block is signed off when one such run ends in SIGNOFF PASS and
those checks pass. Until then a miss stands in ``signoff/pending`` with its
figure.

The project's own checks cover what the command does not measure.

===================================== ====================================================
Check                                 Holds the design to
===================================== ====================================================
scan shift simulation                 every chain shifts a pattern through at its length
four-state simulation                 no control output unknown after reset
floorplan and scan check              2:1 outline, utilization, keep-outs, pin sides, macro
                                      orientation, chain count and domains, routing layers
M7 reservation check                  no block metal in the reserved bands
aged library test                     delay and transition tables scaled by 1.08
clock-layer report                    clock nets above the leaf buffers on M6 and M7 only
Vt count                              SLVT on at most 25% of the instances
===================================== ====================================================

Because the block is flat, no timing across a hierarchy is needed.

Mutants
~~~~~~~

A mutant of the queue's order block can remove the older-entry term for a
single pair of entries on a single channel. The order run therefore places an
older write in each of the 24 queue entries in turn, on all four channels at
once, with overlapping younger reads in all the other entries. Entries are
taken lowest first, and a row miss holds every request in the queue until all
24 are in, so the order of acceptance decides the entry of each request. Older
reads to other columns of the row keep the write back for tRTW while the
overlapping reads are ready, so a read that the block fails to hold leaves
first and the scoreboard reports it. In a copy of the RTL in which a run-time
option removes the term for one pair of entries, this case failed for each of
the 552 pairs on all four channels (Verilator, seed 1).

Five mutants that survived run s3 cannot be caught by a test at the ports. Two
change the ports only within the freedom that the specification gives, and
three change no port in functional operation (``scan_en`` and ``test_mode`` at
0). The reasons below come from the RTL. Each of the five was applied by hand
to a copy of the RTL and passed all eleven runs in the simulator (seed 1, with
the trace on). For the last three, every DFI command and every accepted
request of every run came in the same cycle as on the unchanged RTL, while the
first two moved them in 5 and 10 of the runs.

============================================ ==================================================
Mutant                                       Why no port-level test sees it
============================================ ==================================================
``dmc_intake``: the returned entry ignored   ``req_ready`` stays low for one more cycle when the
when the last free entry is taken            last free entry is taken in the cycle in which
(``left_taken``)                             another entry leaves. The interface document does
                                             not say when a departed request frees its entry,
                                             and a request may be held until its tag returns,
                                             so this back-pressure is within the specification.
``dmc_queue``: the bank match of the queued  It changes only which due refresh waits. A channel
entries inverted (``bank_queued``)           may postpone up to 8 refreshes while requests
                                             wait, and the urgent refresh that keeps that limit
                                             does not use the match.
``dmc_mrw``: the MR writer's busy flag       The flag only keeps refresh off during the
stuck at 0 (``busy``)                        mode-register writes. The refresh hold of the
                                             quiesce already spans them, from ``ctl_hold``
                                             until the new timings are in use, and it
                                             ends with a cancelled write in the same cycle.
``dmc_train``: the training flag cleared on  The flag is read only when training ends, and
any pending start (``failed``)               every start clears it as training leaves IDLE. A
                                             start held during a register access only clears
                                             it a cycle or two earlier.
``dmc_queue``: the row broadcast stuck on    Entries of the last activated bank compare their
(``broadcast_act``)                          row with that ACT in every cycle instead of once.
                                             The bank's row has not changed since, and entries
                                             taken later were compared with the same row, so
                                             every row-hit flag stays the same.
============================================ ==================================================

The mutants check on the RTL of e28ab5b, with the clock gates, caught 26 of 30
drawn mutants and 17 of 20 in control logic, and proved one more equivalent.
Run s8 repeated it on the RTL of 3782b0b with three times the default
time-outs and drew the same result, the proof of the MR writer's
cancel-branch state bit included. The all-draw bar of 26 is thus met
exactly. The MR writer's busy flag is caught now, since it also opens the
writer's clock gate. Besides the other four of the five above the check left
three survivors. A flipped bit of the
``ERROR`` write mask (``dmc_regs``, bit 12, the sweep-log parity of channel 0)
would need a run that writes 0 to a set bit of ``ERROR``, which the testbench
does not do. The other two come from the clock gates and change no port in
functional operation.

============================================ ==================================================
Mutant                                       Why no port-level test sees it
============================================ ==================================================
``dmc_sram_desc``: a macro's enable pin      The pin's gate passes an edge only while the
stuck at 1 (``wen_in`` of channel 3)         enable is high, so the macro sees the pin high at
                                             every edge it gets. The pin differs only with the
                                             test enable high.
``dmc_mrw``: the reset term of the unit      Outside a reset the gate then stays open, as the
gate's enable inverted (``rst``)             clock did in release 1.0. During a reset an idle
                                             writer is not clocked, so ``index``, ``point_q``,
                                             ``mr_address``, ``mr_operand`` and ``acc_rdata``
                                             keep their values, and each is loaded again before
                                             it is read (at a start, a commit or a ring read).
============================================ ==================================================

On the RTL with the repairs after release 1.1 (commit 24cd536 and run s11
on r18, and commit 5353d15 with the refresh hold repair and run s12 on r19,
which drew the same result) the check caught 27 of 30 drawn mutants and 17 of 20 in control
logic, and proved two more equivalent, among them the load condition of the
register block's reset answer, an enable that only saves power. Six of the
seven survivors above remain. The queue's bank match inverted now fails the
``switch`` run, because the refresh unit also chooses a postponed pair early
by that match.
