Protocol models
===============

Two Murphi models check the frequency-switch sequencer and the picker. The
first holds the messages of a frequency switch, the second the picker and
bank-state pipeline of one channel, cycle by cycle. Both are explicit-state
models at the smallest size at which requests collide. The decisions listed
below are part of the specification, and the RTL and the testbench must both
follow them.

You run them with ``make model`` (from ``model/murphi/model.mk``). The target
generates each verifier with rumur (the Debian package ``rumur``), compiles it
with ``-O2 -mcx16`` and runs it on ``MODEL_THREADS`` threads (4 by default),
with a limit of ``MODEL_TIME_LIMIT`` seconds (300) per run. It then runs every
case in ``tests/cases/murphi``, each of which restores one refuted design
choice and must fail with the message it names. Logs, verifiers and a
readable trace of each case (``NAME.trace``) are written to ``build/murphi``.
The run ends with a line ``N passed, N failed`` and fails if any model fails,
any case passes, or rumur is missing.

Frequency-switch model
----------------------

``model/murphi/fsw.m`` contains the SoC clock controller, the sequencer, two
channels with two ranks each, one PHY per channel and the ``core_clk``
period. There are two set points. The clock controller runs the four-phase
handshake on ``fsw_req``, ``fsw_point``, ``fsw_ack`` and ``fsw_error``, and
inside it the one on ``fsw_clk_req`` and ``fsw_clk_ack``. The
sequencer drives the channel signals of the unit boundary (``ctl_intake_open``,
``ctl_quiesce``, ``ctl_mrw_start`` with the FSP fields, ``ctl_train_start``,
``ctl_dfi_init_start``, ``tt_write`` and ``tt_swap``) and the channels answer
with ``ctl_quiet``, ``ctl_mrw_done``, ``ctl_mrw_error``, ``ctl_train_done``
and ``ctl_train_error``. Each unit reacts after an arbitrary delay, so the
model also covers every ordering that the register stages allow.

The environment may at any point take one core reset, write the start bit,
offer requests to an open channel, let a refresh fall due, and inject up to
two faults: a timing-table parity error, an MR-image parity error on any
channel, a training failure (no window, sweep-log parity, or a PHY time-out
in training) and the PHY wait limit running out. A trained-delay parity error
is not a fault of its own there, because it only sends a rank to a sweep,
and the model's training already passes or fails.
The controller changes ``core_clk`` only when it sees ``fsw_clk_req``, and
sees no internal state of the block. An assertion checks that every channel
then has ``dfi_init_start`` high and its PHY busy, which is the window the
interface allows.

The model records, for each rank, the FSP it operates in and the set point
whose mode registers each FSP holds, for each channel the set point of its
active timings, and for each PHY the set point it runs at. A message that
arrives in a state that does not expect it stops the run.

========== ==================================================================
Property   Check
========== ==================================================================
ownership  at every DRAM command, the issuing unit owns the bus. The
           scheduler owns it until ``ctl_quiet`` rises, the mode-register
           writer between ``ctl_mrw_start`` and ``ctl_mrw_done``, the PHY
           while ``dfi_init_start`` is high, training while it runs. An
           invariant also allows one owner at a time per channel.
data       every command uses the active timings of the set point that
           ``core_clk`` runs at. A column command also needs the PHY and the
           active FSP of both ranks at that set point. An open intake sees
           all of this together.
order      ``ctl_mrw_start``, ``ctl_train_start`` and ``tt_swap`` reach a
           quiet channel only. A new quiesce needs ``ctl_quiet`` low first.
           No pulse is sent while the last one is pending.
deadlock   from every state, the clock controller can get its ``fsw_ack``,
           and every channel can be reopened. When the sequencer is idle, a
           channel is closed only if it is listed as failed.
========== ==================================================================

The liveness checks ask that a state satisfying them can be reached from
every state. To stop a core reset from counting as the way out, the
environment can give up its remaining reset at any time, so every state also
has a copy that must get there without one.

Left out
~~~~~~~~

The model has two channels, two set points, one core reset and two faults.
Refresh is reduced to one owed flag per channel, so the count of postponed
refreshes and their deadline are not checked. Waits are not timed, so
``tINIT``, ``tRPab``, the PHY wait limit, the length of a switch and a bank
timer left running across the clock change are not checked either. The
register ring, the SRAM access port and parity injection are left out, and
an SRAM read is modelled only by its parity outcome. A channel's flush, hold
and precharge-all are one step, so ``ctl_flushed`` and ``ctl_hold``, which
start the hold on every channel together, are not modelled.

Picker model
------------

``model/murphi/picker.m`` models one channel with three queue entries, two
ranks, two bank addresses and one row. Every cycle the environment may offer
one request, a read or a write to any rank, bank and row, and all requests to
one rank, bank and row overlap. The pipeline follows the plan, section Units
and pipeline:

===== ===================================================================
Cycle Stage
===== ===================================================================
0     the request register captures the request
1     the lowest free entry is allocated, with its dependencies and age
2     ready and row-hit flags are registered, with one cycle of look-ahead
3     the picker grants and updates the bank state in the same cycle
4     the command register drives the command (ACT-1 of an ACT)
===== ===================================================================

The model holds every table of that pipeline: the entry tags (rank, bank,
row, direction), the dependency matrix, the age matrix, a per-entry age
counter, the bank machines, the ACT, read and write timers of each rank, the
registered flags with the rank that the next command goes to, the one-cycle
mask and the slot that ACT-2 holds. As in the interface document, section
Scheduling, the two ranks share one bank machine per bank address, which
stores the open row, the rank that opened it and the ACT, column and PRE
timers. A request whose rank differs from the stored one is a row miss, and
its PRE goes to the stored rank. An independent checker on the DFI side keeps
the open row and elapsed-time counters of each bank of each rank, and ghost
state records which older overlapping request each request must follow.

These sizes are the smallest at which a row hit on one rank can starve a
column command on the other. The oldest request needs a row of one rank at
one bank address, and the two younger entries hold row hits of the other rank
at the other bank address, which can then follow each other every ``tCCD``.
The timings are small so that look-ahead, mask and timers all
matter, and the rank-to-rank gaps are longer than ``tCCD`` so that such a
stream keeps the other rank waiting. With them the age limit is 2 cycles.

====== ====== ====== ===== ====== ===== ====== ====== ===== ========= =========
tRCD   tRP    tRAS   tWR   tRTP   tRRD  tCCD   tWTR   tRTW  tRRD_RANK tWWD_RANK
====== ====== ====== ===== ====== ===== ====== ====== ===== ========= =========
2      3      3      3     3      2     2      3      3     3         3
====== ====== ====== ===== ====== ===== ====== ====== ===== ========= =========

The same model also runs with one rank and two rows (``picker_one_rank``),
which covers row misses within a rank.

======== ===================================================================
Property Check
======== ===================================================================
data     no DFI command breaks a timing of the DRAM timing table, measured
         on the DFI side, the rank-to-rank gaps included
owner    no ACT to an open bank or to a bank address open on the other
         rank, no column command to a row that is not open on its rank, no
         PRE to a closed bank
order    overlapping requests with a write leave in acceptance order
deadlock once the oldest entry has passed its age limit, its column
         command is granted within 12 cycles, so every entry issues. The
         bound is tight in both configurations, since 11 fails.
intake   the request register is never overwritten
======== ===================================================================

The deadlock bound is the model's form of the interface's rule that the
oldest request issues once the constraints that held it at its age limit
have run out. The interface gives no number of cycles, so the model asserts
the tightest bound that holds at its timings.

Note that with tCCD at 2 cycles (a BL16 burst), the mask alone keeps the gap
between column commands. The timer's share of that gap is not exercised.

Left out
~~~~~~~~

Refresh, priority, burst length, auto-precharge, the column address, bank
groups (``tCCD_L``, ``tWTR_L``), ``tFAW`` and the tag return are left out.
``tRC`` is not modelled because ``tRAS`` plus ``tRP`` covers it at these
values. The uncontended latency of four cycles shows in the traces but is not
asserted.

The two-rank configuration has one row, because two ranks with two rows do
not finish within the five-minute limit. A run of that size on four threads
had explored about 8.5 million states, with nearly a million still queued,
when the limit stopped it. Every row miss in it therefore
changes rank, and a row miss within one rank is covered only by the one-rank
configuration. Two ranks together with row misses within a rank are covered
by neither.

The model applies the age limit in the grant cycle, from the oldest entry's
current direction, rank and bank. The RTL registers these and applies the
hold through the ready flags, so its hold takes effect up to six cycles after
the limit has passed. The model does not cover that lag. The
testbench's scoreboard allows 6 cycles past the limit before it counts a held
command as a miss.

Results
-------

Both models pass with every decision below in place, the picker in both
configurations. Figures are from one ``make model`` run on four threads (the
default), which took 9 minutes 36 seconds with its 18 cases.

=============== ========== ============ ========
Model           States     Rules fired  Run time
=============== ========== ============ ========
fsw             450,877    1,919,868    7 s
picker          3,511,397  31,602,573   113 s
picker_one_rank 3,982,816  35,845,344   114 s
=============== ========== ============ ========

The three picker cases of the age limit took 82 s
(``picker_age_direction_only``, 1,190,505 states), 53 s
(``picker_age_bank_cas_only``, 864,688 states) and 26 s
(``picker_age_bank_of_miss_only``, 542,360 states) on one thread in that run.

Decisions
---------

Each decision below was forced by a counterexample. The case named with it
restores the refuted choice and must fail, and the testbench replays the
same sequence against the RTL.

Frequency switch
~~~~~~~~~~~~~~~~

**MR-image check on every channel first** (``fsw_mrw_no_barrier``). The
Frequency switch section has each channel read and check its MR-image words
before its first MRW. A channel that finds its words good must not go on to
write, because another channel may still find an error. The switch is then
abandoned while the first channel has already switched FSP-OP, and that
channel reopens with the target's mode registers at the old clock.
``ctl_mrw_start`` is therefore pulsed twice. On the first pulse each channel
reads and checks the words of both ranks and returns ``ctl_mrw_done`` with
``ctl_mrw_error``, sending nothing. The second pulse is sent only when every
channel returned no error, and sends the MRW sequence of that section.

**Timing words read first** (``fsw_tt_read_in_handshake``). A parity error
found during the handshake comes after ``core_clk`` may have changed, and the
channels then send refreshes with the old set point's timings. The sequencer
reads the target's timing words before it closes intake. A parity error
there ends the switch at once with ``fsw_error``, nothing sent and intake
left open, as for an MR-image error. The swap itself stays in the cycle after
``dfi_init_complete`` has risen on all four channels.

**Clock change in its own handshake** (``fsw_clock_without_handshake``). A
clock controller that sees only ``fsw_req`` and ``fsw_ack`` can change
``core_clk`` at any time between them, and the channels then drain and
precharge with the old set point's timings at the new clock. The block
raises ``fsw_clk_req`` once every PHY has dropped ``dfi_init_complete``, the
controller changes the clock only then and answers with ``fsw_clk_ack``, and
the block drops ``dfi_init_start`` and swaps the timings only after that
answer. The start sequence raises no ``fsw_clk_req``.

**Time-out holds dfi_init_start** (``fsw_timeout_drops_init_start``). When the
PHY wait limit runs out while ``fsw_clk_req`` waits for its answer, dropping
``dfi_init_start`` at once lets the controller change the clock outside the
DFI handshake. The block keeps ``dfi_init_start`` and ``fsw_clk_req`` high
until ``fsw_clk_ack`` rises, then drops both, and ends the switch once
``fsw_clk_ack`` has fallen.

**Refresh owed after the flush** (``fsw_refresh_after_quiet``). A refresh
that falls due after the channel has begun its flush is not sent. It is
counted as owed and sent when ``ctl_quiesce`` falls, because the
mode-register writer, the PHY and training own the bus until then, and
because a refresh sent between them would leave ``tRFCpb`` running across the
clock change. The ``REF_PULL_IN`` refreshes sent in the flush cover it.
The RTL keeps the part of this rule that the model checks, no refresh from
``ctl_hold``, which the sequencer raises once every channel has flushed, until
the new timings take effect. It resumes refresh at the swap rather than at
the fall of ``ctl_quiesce``, because training can take many refresh
intervals. The model does not time refresh, so this choice rests on the
testbench's refresh checks across a switch.

**Quiesced from reset** (``fsw_start_quiesce``). ``ctl_quiesce`` and
``ctl_quiet`` reset high, so the start sequence finds every channel quiet and
its refresh owed, and the first fall of ``ctl_quiesce`` ends the start
sequence. A quiet channel begins a flush only on a rising ``ctl_quiesce``.

**PHY idle before the handshake** (``fsw_init_start_phy_busy``).
``dfi_init_start`` is raised only while ``dfi_init_complete`` is high on every
channel. A PHY left busy by a reset or a time-out would otherwise complete
the old change as if it were the new one. The sequencer waits for this at the
start of every switch and start sequence, before it closes intake, and the
wait counts against the PHY wait limit. A time-out there ends the switch with
``fsw_error`` and nothing sent.

**Timings unknown after a time-out in the handshake**
(``fsw_stale_refresh``). When the PHY wait limit runs out after
``dfi_init_start`` has risen, ``core_clk`` may or may not have changed. Every
channel is listed as failed, and ``ctl_quiesce`` stays high so that no
channel sends anything, refresh included.

**Recovery loads the timings first** (``fsw_stale_recovery``,
``fsw_recovery_point``). A switch that starts while the timings are unknown
reads the requested set point's timing words and swaps them in before it
lowers ``ctl_quiesce``. After that it runs the whole sequence. A parity error
ends it at once with ``fsw_error``. This is only correct if the clock
controller, after any ``fsw_error``, requests the set point at which
``core_clk`` runs, and the specification must ask this of the SoC.

**Start sequence outcomes.** A start write is taken only while
``STATUS.started`` is 0 and the sequencer is idle, and is ignored otherwise.
An ``fsw_req`` before ``STATUS.started`` is answered at once with
``fsw_error``. The RTL and the interface document differ from the model on
one point: an ``fsw_req`` that arrives while the start sequence runs waits
for its end and then runs as a switch. The model does not cover that case. A start that fails before
its handshake has completed (timing-table or MR-image parity, PHY wait limit)
leaves ``STATUS.started`` at 0 and every channel closed and quiesced, because
the DRAM may still hold its reset values (``fsw_start_mrw_reopens``). Another
start write recovers it and resets the DRAM again. A failure in training sets
``STATUS.started`` and is recovered by ``fsw_req``, as after a switch.

**Abandoned switch.** A switch abandoned before the clock change reopens the
channels that were open before it. A channel listed as failed stays closed.

Picker
~~~~~~

**ACT timings from the second slot** (``picker_act_first_slot``). A
constraint that starts at an ACT (``tRCD``, ``tRAS``, ``tRRD``) counts from
ACT-2, and one that ends at an ACT ends at ACT-1. The bank machine therefore
loads such a timer one cycle longer than a timer started by a one-slot
command. Counted from ACT-1, a read offered to an idle channel in cycle 0
gets ACT-1 in cycle 4, ACT-2 in 5 and RD in 6, one cycle after ACT-2. The
testbench checker must use the same reference.

**Mask by command kind** (``picker_coarse_mask``). After a column command,
the mask covers the column commands of every entry and every entry of the
granted bank. After a PRE it covers the entries of that bank, and after an
ACT the held slot covers everything. Masking every entry after any column
command starves a row miss on another bank, because in the gap between two
row hits its ACT is always masked. In the trace, RD B0 R0 is offered in
cycle 0, RD B1 R0 in cycle 3 and RD B0 R0 in cycles 5, 7, 9, 11 and 15. The
ACT of RD B1 R0 is granted only in cycle 16, against cycle 7 with the
decided mask.

**Dependencies skip the entry granted in the allocation cycle**
(``picker_dep_same_cycle``). An entry allocated in the cycle in which an
older overlapping entry gets its column grant must not record a dependency
on it, since the grant clears the dependency column only in the rows already
written. In the trace, RD B0 R0 is offered in cycle 0 and WR B0 R0 in cycle
5. The write is allocated in cycle 6, the cycle of the read's column grant,
and without this rule never issues.

**req_ready counts the request register** (``picker_ready_free_count``).
``req_ready`` for the next cycle is high only if the request register will be
empty or a free entry remains after this cycle's allocation. The entry freed
by this cycle's grant is not counted, which keeps the grant out of the
``req_ready`` path. From the free-entry count alone, five reads offered in
cycles 0 to 4 to an empty three-entry queue overwrite the fourth request in
the request register.

**Column commands to the other rank held past the age limit**
(``picker_age_direction_only``). Every column command to one rank restarts
the rank-to-rank gap (``tRRD_RANK`` or ``tWWD_RANK``) of the other, so row
hits to one rank can keep a row hit to the other rank waiting for as long as
they arrive. Once the oldest entry has passed its age limit, the picker grants
no column command in the other direction and none to the other rank. The
case drops the rank term, offers reads only and doubles the bound to 24
cycles, and still fails. In the trace, RD rk0 B0 R0 is offered in cycle 0,
RD rk1 B0 R0 in cycle 3 and further reads to rank 0 in cycles 8, 14, 19 and
26. The read to rank 1 is past its age limit when its row is first opened,
with ACT in cycle 13. Reads to rank 0 on bank 1 are then granted every
second cycle from cycle 15 to 29, each restarting ``tRRD_RANK``, while the
row of the read to rank 1 stays open. The rule was first found in
simulation. The testbench's ``latency``
run sends 400 row hits to rank 0 and one read to rank 1 and bounds that
read's wait, but does not replay this trace.

**Every command of the bank held** (``picker_age_bank_cas_only``). When the
oldest entry is a row miss past its age limit, the picker grants no command
for any other entry of its bank address, on either rank, and not only no
column command. The case holds only their column commands, keeps the bound
of 12 cycles and fails. In the
trace, RD rk0 B0 R0 is offered in cycle 0, RD rk1 B0 R0 in cycle 3, RD rk1 B1
R0 in cycle 8 and RD rk0 B0 R0 in cycle 10. The read to rank 1 on bank 0 is
the oldest entry once the first read has left, and its PRE closes the row of
rank 0 in cycle 9. While it waits for ``tRRD`` after the ACT to rank 1 on
bank 1 in cycle 11, the younger read to rank 0 takes the closed bank with its
own ACT in cycle 13, and a second PRE follows in cycle 17. The weaker hold
lengthens the wait but does not make it unbounded in this model. With the
bound raised to 24 it passes, both with reads only (949,221 states, one
thread) and with reads and writes (3,740,837 states, four threads, symmetry
reduction), in two runs made outside ``make model``. With one rank the two holds give the same states, because any
other entry of the bank that needs a PRE or an ACT is ready only when the
oldest entry is, and the older entry wins. The one-rank configuration run
with the weaker hold reached the same 4,006,128 states.

**The bank held for a row hit too** (``picker_age_bank_of_miss_only``). Once
the oldest entry's ACT has made it a row hit, another entry's PRE to its
bank address is legal while it waits for ``tRCD``, and with ``tRCD`` above
``tRAS`` the two reopen the bank in turn without end. The picker therefore
holds every other entry of the oldest entry's bank address whether that
entry is a row hit or a row miss. The case holds the bank for a row miss
alone, with ``tRCD`` 3 and ``tRAS`` 1, and fails. In the trace, RD rk0 B0 R0
is offered in cycle 0 and RD rk1 B0 R0 in cycle 3. ACT rk0 B0 is granted in
cycles 3, 9 and 14 and PRE rk0 B0 in cycles 6 and 11, and the check fails in
cycle 16. The testbench's ``order`` run checks the rule on the RTL with
``tRCD`` 40 and two reads to rows of one rank at one bank address.

**Age counter.** The counter starts at allocation, and the age limit applies
to the oldest valid entry. The other entries of its bank address are held
whatever that entry's row state.
