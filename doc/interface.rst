Swale-DMC interface
===================

Swale-DMC schedules DRAM commands for four x16 LPDDR5X channels and switches
them between eight frequency set points. This document gives everything that
can be seen at its ports and registers. You can verify the block from it alone,
together with the timing values that your testbench writes into the timing
table.

All ports except the ring, the resets and the inputs from the SoC clock
controller are synchronous to the rising edge of ``core_clk``. Multi-channel ports are packed
vectors with channel 0 in the low bits, so channel ``n`` of ``dfi_address``
is ``dfi_address[14*n +: 14]``. Request port ``n`` feeds channel ``n`` and
returns its tags on tag port ``n``.

Ports
-----

================== ====== ===== =========================================================
Port               Dir    Width Function
================== ====== ===== =========================================================
core_clk           in     1     scheduler clock, 800 MHz at the fastest set point
core_rst_n         in     1     core reset, active low, asynchronous to ``core_clk``
req_valid          in     4     request offered, one bit per channel
req_ready          out    4     request taken at an edge where valid and ready are high
req_desc           in     256   64-bit descriptor per channel
tag_valid          out    4     one-cycle pulse, one per accepted request
tag_id             out    48    12-bit issue tag per channel
tag_error          out    4     the returned request was refused or hit a parity error
dfi_address        out    56    14-bit command bus per channel
dfi_cs             out    8     chip select per rank, 2 per channel
dfi_reset_n        out    4     DRAM reset, active low
dfi_wck_en         out    4     WCK enable
dfi_wck_toggle     out    8     WCK toggle mode, 2 bits per channel
dfi_init_start     out    4     frequency-change request to the PHY
dfi_init_complete  in     4     PHY ready at the requested frequency
dfi_frequency      out    20    target frequency code, 5 bits per channel
dfi_freq_fsp       out    4     target frequency set point (FSP0 or FSP1)
phy_dly_load       out    4     one-cycle pulse that loads a PHY delay register
phy_dly_select     out    16    delay register, 4 bits per channel
phy_dly_code       out    28    delay code, 7 bits per channel
phy_probe_req      out    4     one-cycle pulse that starts a PHY probe
phy_probe_done     in     4     one-cycle pulse that ends the probe
phy_probe_pass     in     8     probe result per byte lane, 2 per channel
ring_clk           in     1     register ring clock, 200 MHz
ring_rst_n         in     1     ring reset, active low, asynchronous to ``ring_clk``
ring_in_valid      in     1     flit on ``ring_in_data``
ring_in_data       in     48    flit from the previous node
ring_out_valid     out    1     flit on ``ring_out_data``
ring_out_data      out    48    flit to the next node
fsw_req            in     1     frequency-switch request, asynchronous
fsw_point          in     3     target set point, stable while ``fsw_req`` is high
fsw_ack            out    1     switch finished
fsw_error          out    1     the switch failed, valid while ``fsw_ack`` is high
fsw_clk_req        out    1     ``core_clk`` may change period, registered
fsw_clk_ack        in     1     ``core_clk`` runs stable at the new period, asynchronous
scan_en            in     1     scan shift enable
test_mode          in     1     test mode, also the clock gates' test enable
scan_in            in     32    scan chain inputs
scan_out           out    32    scan chain outputs
================== ====== ===== =========================================================

In functional operation ``scan_en`` and ``test_mode`` must be 0.

Request descriptor
------------------

Each request carries one 64-bit descriptor. Every bit is read.

======= ================ =================================================
Bits    Field            Meaning
======= ================ =================================================
11:0    tag              returned on ``tag_id``
12      write            1 write, 0 read
13      rank             chip select 0 or 1
15:14   bank group       0 to 3
17:16   bank             bank within the group, 0 to 3
35:18   row              row address
41:36   column           in 32-byte units
42      burst            0 BL16 (32 bytes), 1 BL32 (64 bytes)
43      auto-precharge   close the bank with the column command
45:44   priority         shortens the age limit, see Scheduling
55:46   reserved         must be 0
62:56   byte parity      bit 56+i gives byte i (bits 8i+7 to 8i) even parity
63      parity parity    gives bits 62:56 even parity
======= ================ =================================================

For BL32 the access covers the aligned 64-byte pair of columns, and column
bit 0 is ignored.

A descriptor with a parity error or a non-zero reserved field is accepted but
not queued. Its tag returns as received, with ``tag_error`` high. Such a
return takes the tag port in the first cycle at least two cycles after
acceptance in which no column-command tag is returned. While it waits,
``req_ready`` of that channel is low.

Request and tag timing
----------------------

``req_ready`` is registered. A transfer happens at a rising edge of
``core_clk`` at which ``req_valid`` and ``req_ready`` are both high, and the
descriptor is sampled at that edge. The block never takes a request while it
is in reset, and keeps ``req_ready`` low after a core reset until the start
sequence has finished (see Resets).

Every accepted request returns exactly one tag, as a one-cycle pulse on
``tag_valid``. A queued request returns its tag two cycles after its column
command (RD or WR) leaves on ``dfi_address``, so the tag of a column command
issued in cycle N appears in cycle N+2. ``tag_error`` is then high only if the
descriptor's stored copy failed its parity check. Tags of one channel return
in the order of their column commands. Requests accepted before a core reset
return no tag.

Latency
-------

Counted from the edge at which a request is accepted, its first DFI command
(ACT, PREpb or RD/WR, as Scheduling gives it) leaves at the latest in the
eighth cycle, when the channel holds no other request, no refresh is due and
no bank or channel timer blocks it. The pipeline gives cycle 4.

Scheduling
----------

Each channel holds up to ``QUEUE_DEPTH`` requests (24 as built). Every cycle
the channel issues at most one command. Among the requests whose next command
is legal in that cycle, the oldest one whose next command is a column command
on an open row wins. If there is none, the oldest one wins. A refresh that is
due takes the command slot ahead of requests, as described under Refresh.

The two ranks of a channel share one bank state per bank address (bank group
and bank). It holds at most one open row and the rank that opened it, so of
the two banks with the same address at most one is open at any time. The next
command of a request follows from that shared state:

====================================================== ======================
Shared state of the request's bank address             Next command
====================================================== ======================
closed                                                 ACT to the request's rank
open on the request's rank and row                     RD or WR
open on the request's rank, another row                PREpb to that rank
open on the other rank, any row                        PREpb to the other rank
====================================================== ======================

A request is therefore a row hit only when both its rank and its row match.
For example, after a read to rank 0, bank group 0, bank 3, row 5 has opened
that row, a read to rank 1 at the same bank address and row 5 is a row miss,
and its commands are PREpb to rank 0, ACT to rank 1 and RD.

Order is kept only where it matters:

- Two requests of one channel that overlap leave in acceptance order where at
  least one of them is a write. They overlap when rank, bank group, bank, row
  and column bits 5 to 1 are equal, and, if both are BL16, column bit 0 too.
- All other requests may leave in any order, including two reads to the same
  address.

Row hits first can starve a request. When the oldest request of a channel has
waited longer than its age limit, the channel issues no column command in the
other direction and none to the other rank until that request has issued. It
also issues no command for any other request to that request's bank address,
on either rank, whether that request is a row hit or a row miss. The wait
counts from the cycle in which the request became the oldest of its channel.
The hold takes effect at most six cycles after the wait passes the limit. The
age limit is the
``AGE_LIMIT`` register shifted right by the request's priority field, so
priority 3 waits an eighth as long.

The rank rule is needed because every column command to one rank restarts the
rank-to-rank gap (``tRRD_RANK`` or ``tWWD_RANK``) of the other. Row hits to
rank 0 granted every ``tCCD_S`` would otherwise keep a row-hit read to rank 1
waiting for as long as they arrive. The bank rule is needed for a row hit
too, because a table may hold a ``tRCD`` longer than ``tRAS``. Another
request's PREpb to that bank address would otherwise be legal while the
oldest request waits for ``tRCD``, and each one would cost it a new ACT and a
new ``tRCD``. With these rules no new command can renew the constraints that
held the oldest request at its age limit. A column command of another row
hit in the same direction and to the same rank is not held, and can still
start one column gap just before those constraints run out, so the oldest
request issues at the latest one ``tCCD_L`` and one ``tCCD_S`` (each grown as
after a BL32 command) after they have run out.

DFI commands
------------

A command occupies one ``core_clk`` cycle and raises ``dfi_cs`` of its rank.
``dfi_address[6:0]`` is the CA word of the rising CK edge and
``dfi_address[13:7]`` that of the falling edge. ACT and MRW take two
consecutive cycles to the same rank (ACT-1 and ACT-2, MRW-1 and MRW-2). A
timing that starts at an ACT or MRW counts from its second cycle, and one
that ends at an ACT or MRW ends at its first cycle. With ``dfi_cs`` low,
``dfi_address`` is undefined and must be ignored.

========= ===================== ===================================================
Command   Code                  Fields
========= ===================== ===================================================
RD, WR    a[0] = 1              a[1] write, a[2] BL32, a[3] auto-precharge,
                                a[5:4] bank, a[7:6] bank group, a[13:8] column
ACT-1     a[2:0] = 010          a[4:3] bank, a[6:5] bank group, a[13:7] row[17:11]
ACT-2     a[2:0] = 110          a[13:3] row[10:0]
PREpb     a[4:0] = 00100        a[6:5] bank, a[8:7] bank group
PREab     a[4:0] = 01000        all banks of the rank
REFpb     a[4:0] = 01100        a[6:5] bank, a[8:7] bank group
MRW-1     a[4:0] = 10000        a[11:5] mode-register address
MRW-2     a[4:0] = 10100        a[12:5] operand
========= ===================== ===================================================

Fields and bits not named are 0.

``dfi_wck_en`` rises with the first column command after WCK has stopped,
and is low from the 17th cycle after the last column command on that
channel. A column command in that cycle keeps it high, with
``dfi_wck_toggle`` at 2'b10. ``dfi_wck_toggle`` is 2'b11 (fast toggle) in the
first two cycles of ``dfi_wck_en``, 2'b10 (toggle) for the rest of it, and
2'b00 (static low) while ``dfi_wck_en`` is low.

DRAM timing
-----------

The block keeps every constraint in the table below, in cycles of the current
set point, as written in the timing table. A checker can hold the command
stream to the same values in nanoseconds, because each set point's values are
the nanosecond figures divided by its period and rounded up.

============ ==================================================================
Field        Minimum time between
============ ==================================================================
tRCD         ACT and RD or WR to that bank
tRPpb        PREpb and the next ACT or REFpb to that bank
tRPab        PREab and the next ACT or REFpb to any bank of the rank
tRAS         ACT and PREpb or PREab to that bank
tRC          ACT and the next ACT to that bank
tWR          WR and PRE to that bank (write recovery, counted from the command)
tRTP         RD and PRE to that bank
tRRD         two ACTs to different banks of a rank (REFpb counts as an ACT)
tFAW         the first and the fifth ACT to a rank (REFpb counts as an ACT)
tCCD_S       two column commands to different bank groups
tCCD_L       two column commands to the same bank group
tWTR_S       WR and RD to a different bank group of the rank
tWTR_L       WR and RD to the same bank group of the rank
tRTW         RD and WR on the channel
tRRD_RANK    RD to one rank and RD to the other
tWWD_RANK    WR to one rank and WR to the other
tMRW         two MRW commands to a rank
tMRD         MRW and any other command to the rank
tRFCpb       REFpb and the next ACT or REFpb to that bank
tPBR2PBR     two REFpb commands to a rank
============ ==================================================================

Column-to-column gaps apply to any two column commands on the channel,
whichever rank, and are given for BL16. After a BL32 command each gap grows
by ``tCCD_S``, the length of a BL16 burst on the data bus. An auto-precharge
counts as a PRE to the bank at the time when an explicit PRE would first be
legal (``tRTP`` after RD, ``tWR`` after WR, and not before ``tRAS``).
Every bank is closed by PREab before any REFpb to it, and is closed when a
REFpb is sent.

Refresh
-------

Refresh is per bank. Every ``tREFIpb`` cycles one REFpb falls due on each
rank, and each of the 16 banks of a rank is refreshed once in every 16 such
intervals. The channel may postpone up to 8 due refreshes of a rank while
requests are waiting, and must send the oldest postponed one before a ninth
falls due. Refresh falls due from the timing swap of the start sequence,
which counts as one refresh owed. Refresh runs only while the ``CONTROL``
register's refresh bit is set. Clearing the refresh bit drops every owed
refresh, and a REFpb already chosen can still leave up to three cycles after
the block has taken the write, which with a slow ``core_clk`` can be after
the write's response. Setting the bit starts a new interval with none owed.

The channel refreshes the two ranks in pairs. Rank 0 bank p goes with rank 1
bank p + 8 (modulo 16), where bank p is 4 x bank group + bank, then p + 1 with
p + 9, and so on, and the next pair starts only when both REFpbs of a pair
have left. A REFpb to rank 0 and one to rank 1 may therefore follow each
other. Once the channel has chosen a pair, it sends no command for requests to
either of its bank addresses, on either rank, until that address's REFpb. It
chooses a pair once a refresh is due and no queued request needs either
address, or when a rank owes eight. While requests still need its addresses, a
pair whose ranks owe seven is chosen up to ``tRC`` + 3 cycles before the
eighth falls due, so that its banks can close in time, and its REFpbs then
wait until the eighth falls due. A REFpb to either rank needs its bank address
closed in the shared bank state (see Scheduling). If the address is open on
either rank, the channel first sends PREpb to the rank that holds it, so a
REFpb to rank 1 can be preceded by a PREpb to rank 0.

Under any traffic the channel keeps both ranks within the postponement limit
when ``tREFIpb`` is at least ``tRFCpb`` / 8 and at least
max(``tPBR2PBR`` + 1, X + 4) + max(``tRRD``, ``tFAW`` - 3 ``tRRD`` - 3, 2),
in cycles of the set point, where X is the largest of ``tRAS`` + ``tRPpb`` +
1, ``tRC``, ``tWR`` + ``tRPpb`` and ``tRTP`` + ``tRPpb``. On an idle channel,
``tRFCpb`` / 8 and max(``tPBR2PBR``, 5) are enough. The doubled rate of a
hot LPDDR5X, with ``tREFIpb`` below ``tRFCpb``, meets this bound at typical
timings from 1.25 to 6.25 ns.

A frequency switch first sends every postponed refresh and then pulls in
``REF_PULL_IN`` more, of the set point in use. A channel that has done so
keeps refreshing up to ``REF_PULL_IN`` ahead until every channel has. From
then until the new timings take effect, a channel completes a pair it has
chosen and sends no command other than the precharge-all and MRW. The
interval counters keep running through the switch, and the new ``tREFIpb``
is loaded when the new timings take effect. The interval cut short by the
switch counts as one refresh owed.

That span lasts at most ``tPBR2PBR`` + 2 ``tRFCpb`` + ``tRPab`` + ``tMRD`` +
36 max(``tMRW`` + 2, 5) + 100 cycles of the set point in use, for the last
pair, the precharge-all, the check of the MR images and up to 36 MRW pairs,
and then the target's PHY wait limit + 4 cycles at the longer of the two
periods, for the handshake. A rank then owes at most the number of intervals
in the span, rounded up, plus 2, minus ``REF_PULL_IN``. Set ``REF_PULL_IN``
for each set point to at least the longest span of a switch from it, in
nanoseconds, divided by ``tREFIpb`` in nanoseconds, rounded up, minus 6, so
that no rank owes more than 8. At the doubled rate with typical timings and a
PHY wait limit of 138 cycles, this is at most 15 for set points of 3.75 ns and
faster. From a set point of 6.25 ns it is 15 with a PHY wait limit of at most
47 cycles at every target.

Timing table
------------

The shared timing table holds eight 28-bit words for each set point, at
address ``8*point + word``. Bit 27 is parity and bits 26:0 hold the fields
below, in cycles of that set point. Bits not named are 0.

==== ================================================================================
Word Fields (bits)
==== ================================================================================
0    tRCD (6:0), tRPpb (13:7), tRPab (20:14), tRAS (26:21)
1    tRC (6:0), tWR (12:7), tRTP (17:13), tRRD (21:18), tFAW (26:22)
2    tCCD_S (3:0), tCCD_L (7:4), tWTR_S (12:8), tWTR_L (18:13), tRTW (24:19)
3    tRRD_RANK (3:0), tWWD_RANK (7:4), tMRW (12:8), tMRD (18:13)
4    tRFCpb (8:0), tREFIpb (21:9), REF_PULL_IN (25:22)
5    tPBR2PBR (6:0), DFI frequency code (11:7), PHY wait limit (26:12)
6    initialization time tINIT (15:0)
7    reserved
==== ================================================================================

The PHY wait limit bounds the wait for ``dfi_init_complete`` before the
drain, the handshake of step 5 (the clock change included) and each wait for
``phy_probe_done``. Every wait of a switch uses the target's PHY wait limit,
counted in cycles of the clock that runs. When a wait runs out, the switch
fails (see Frequency switch). The table gives each wait at the ports in
rising edges of ``core_clk``. An output counts at the edge at which it
changes, and an input at the edge that samples it.

================ ======================= ================================ ==================================
Wait             Counted from the edge   Last edge at which it counts     When the limit runs out
================ ======================= ================================ ==================================
before the drain that first samples      limit + 13, for                  ``fsw_ack`` rises with
                 ``fsw_req`` high        ``dfi_init_complete`` high on    ``fsw_error`` at edge limit + 15
                                         all four channels
handshake        at which                limit - 2, for                   ``dfi_init_start`` falls at edge
                 ``dfi_init_start``      ``dfi_init_complete`` high on    limit + 1, or later if
                 rises                   the last channel, and limit - 3  ``fsw_clk_req`` is high (see Clock
                                         for ``fsw_clk_ack``              change)
probe            at which                limit, for ``phy_probe_done``    the channel's training fails
                 ``phy_probe_req``
                 rises
================ ======================= ================================ ==================================

Frequency switch
----------------

The SoC clock controller raises ``fsw_req`` with ``fsw_point`` stable. The
block synchronizes both, then:

1. waits, within the PHY wait limit, for ``dfi_init_complete`` high on all
   four channels, and reads and checks the target's eight timing words into
   each channel's shadow copy;
2. closes intake on all four channels (``req_ready`` falls) and waits until
   every queue is empty and every command has left;
3. sends every postponed refresh and ``REF_PULL_IN`` more, keeps that many
   ahead until all four channels are, waits until every bank and channel
   timer has expired, and sends PREab to each rank;
4. reads and checks every MR-image word of the target on all four channels,
   then writes mode registers into the inactive FSP and switches FSP-OP (see
   below);
5. waits until tMRD has passed after the last MRW to each rank, then raises
   ``dfi_init_start`` on all four channels with ``dfi_frequency`` and
   ``dfi_freq_fsp`` of the target, waits for ``dfi_init_complete`` to fall on
   all four, and has the clock controller change ``core_clk`` (see Clock
   change). Once ``fsw_clk_ack`` and ``dfi_init_complete`` are high on all
   four, it lowers ``fsw_clk_req``, ``dfi_init_start`` falls two cycles later,
   and the block waits for ``fsw_clk_ack`` to fall. The new timings take
   effect at most four cycles after the later of ``fsw_clk_ack`` rising and
   ``dfi_init_complete`` rising on the last channel;
6. for each channel and rank, loads the stored delay codes into the PHY, or
   retrains where the trained-delay SRAM holds no valid result (see Training);
7. reopens intake and raises ``fsw_ack``, with ``fsw_error`` low.

The controller lowers ``fsw_req`` after ``fsw_ack``, and the block then lowers
``fsw_ack``. ``fsw_point`` may then change. A request to the set point in use
runs the whole sequence.

Mode-register writes go to each rank in turn. For each rank the block sends an
MRW to MR16 with operand ``{5'b0, current FSP, 1'b0, target FSP}`` (bits 3:2
FSP-OP, bits 1:0 FSP-WR, each a 2-bit FSP number), then every MR-image word of
the target and rank whose valid bit is set, in address order, then an MRW to
MR16 with operand ``{5'b0, target FSP, 1'b0, target FSP}``. The target FSP is
the one not in use. After a core reset FSP0 is in use. An MR-image word must
not address MR16, which the block writes itself.

Outcomes of a switch, which the block reports with ``fsw_ack``:

=================================== ======================== ==============================================
Failure                             Found                    Result
=================================== ======================== ==============================================
timing-table parity error           before the drain         the switch ends at once; nothing is sent
                                                             and the old set point stays
PHY not ready before the switch     before the drain         the switch ends at once, as above
MR-image parity error               before the clock change  no MRW on any channel and no handshake; the
                                                             old set point stays; intake reopens on the
                                                             channels that had not failed before
trained-delay parity error          after the clock change   not a failure in itself: the rank is swept
                                                             again in the same switch (see Training)
sweep-log parity error              after the clock change   intake stays closed on that channel
no passing window in a sweep        after the clock change   intake stays closed on that channel
PHY wait limit run out              during the handshake     intake stays closed and nothing is sent on
                                                             any channel, refresh included
PHY wait limit run out              during training          intake stays closed on that channel
switch before the first start       at once                  no action
=================================== ======================== ==============================================

Every failure raises ``fsw_error`` with ``fsw_ack`` and sets its bit in the
``ERROR`` register. A trained-delay parity error also sets its bit in
``ERROR``, but it raises ``fsw_error`` only through the failure of the sweep
that replaces the bad word. A channel whose intake stays closed is listed in
``STATUS``. A further ``fsw_req`` is the recovery: it runs the whole sequence
on all four channels and reopens every channel that it completes without
error. The timings are swapped in only from a timing-table read whose parity
was good. After a PHY time-out in the handshake the block does not know
whether the clock has changed, so the SoC clock controller must then request
the set point at which it runs ``core_clk`` (see Clock change).

Clock change
~~~~~~~~~~~~

The clock controller changes ``core_clk`` only inside a second four-phase
handshake, on ``fsw_clk_req`` and ``fsw_clk_ack``, which the block opens in
step 5:

1. The block raises ``fsw_clk_req`` once ``dfi_init_complete`` has been seen
   low on all four channels after the rise of ``dfi_init_start``, and only
   while ``fsw_clk_ack`` is low. ``fsw_clk_req`` leaves a register in
   ``core_clk`` and is stable while the clock changes.
2. The controller may now change the period of ``core_clk``, to that of the
   set point it requested on ``fsw_point``. It raises ``fsw_clk_ack`` once the
   new clock runs stable, and must not change the period again until the next
   rise of ``fsw_clk_req``. The controller must also raise ``fsw_clk_ack`` if
   it leaves the period unchanged.
3. The block synchronizes ``fsw_clk_ack`` in two stages. Once it is high and
   ``dfi_init_complete`` is high on all four channels, the block lowers
   ``fsw_clk_req``, and ``dfi_init_start`` falls two cycles later.
4. The controller lowers ``fsw_clk_ack`` after ``fsw_clk_req`` has fallen. The
   block goes on to step 6 only after it has seen ``fsw_clk_ack`` low.

No pulse of ``core_clk`` may be shorter than those of the 800 MHz clock while
its period changes. ``fsw_clk_req`` rises at most once in a switch, never in
the start sequence and never after a failure found before the handshake. The
controller should finish the change well inside the PHY wait limit, because
that limit counts the whole handshake. The PHY must keep
``dfi_init_complete`` low until it runs at the new clock. The block does not
rely on this and waits for ``fsw_clk_ack`` as well.

When the PHY wait limit runs out in the handshake before ``fsw_clk_req`` has
risen, the block drops ``dfi_init_start`` at once. If ``fsw_clk_req`` is high,
the block keeps it and ``dfi_init_start`` high until ``fsw_clk_ack`` rises, so
that a change the controller has begun still falls inside the DFI handshake.
It then lowers ``fsw_clk_req``, and ``dfi_init_start`` falls two cycles
later. The block ends the switch once ``fsw_clk_req`` and ``fsw_clk_ack`` are
both low. ``core_clk`` then runs at the target's period if the controller saw
``fsw_clk_req`` in that switch, and at the old one otherwise.

The PHY wait limit bit of ``ERROR`` is set when the limit runs out, so it can
be read while the block still waits for ``fsw_clk_ack``. ``STATUS`` shows the
sequencer busy and every intake closed until the switch ends. A controller that
never answers leaves the switch open with ``fsw_ack`` low, and only a core reset
then ends it.

Training
--------

The PHY has eight delay registers for each rank. ``phy_dly_select`` is
``{rank, register}``. Registers 0 and 1 are WCK-to-CK leveling of byte lanes
0 and 1, registers 2 and 3 duty-cycle adjust of lanes 0 and 1, and registers
4 to 7 hold codes that are only programmed, never trained.

The trained-delay SRAM has 16 words for each set point and rank, at address
``32*point + 16*rank + word``. Word ``2k`` holds the code of register ``k``
(bits 6:0) and its valid bit (bit 7). Word ``2k+1`` holds the passing window
of the last sweep of register ``k``, first passing code in bits 6:0 and last
in bits 13:7. Bit 31 is parity.

A word is valid only if its valid bit is set and its parity is good. For each
rank, if words 0, 2, 4 and 6 are all valid, the block loads every register
whose word is valid, one ``phy_dly_load`` pulse each. Otherwise it sweeps WCK
leveling and then duty-cycle adjust. A sweep has 64 steps with
code ``2*step``. Each step loads the code into both lanes' registers, pulses
``phy_probe_req`` and waits for ``phy_probe_done``, and writes the step's
result into the sweep log (address ``step``: code in bits 6:0, lane 0 and 1
pass in bits 7 and 8, bit 20 parity). After the last step the block reads the
log back and takes, for each lane, the first and last passing codes. The
centre, ``(first + last) / 2`` rounded down, is loaded into the lane's register
and written back with its valid bit and window. Registers 4 to 7 are then
loaded from their stored words where valid.

A parity error in words 0, 2, 4 or 6 therefore makes the block sweep that
rank, and the sweep writes those words back with good parity, so the next
switch to the set point loads them. A word of registers 4 to 7 with bad parity
is not loaded, and it stays in the SRAM until it is written over the ring.

Resets
------

Each reset input is synchronized in its own domain, and acts on a clock edge
for both assertion and release. The clocks must run during reset. A reset
takes effect at most five rising edges after the input falls, and ends at
most four cycles after it rises. Counted from the first rising edge that
samples the input low, the outputs that a core reset drops first (below)
change at the third edge, and every other register at the fifth.

A core reset alone:

- drops ``req_ready``, ``tag_valid``, ``dfi_cs`` and ``dfi_wck_en`` before any
  other output changes, so that no port shows a half-reset value;
- holds ``dfi_reset_n`` low on every channel, forgets the DRAM state and every
  queued request, and returns no tag for requests accepted before it;
- lowers ``fsw_ack``, ``fsw_error`` and ``fsw_clk_req``, clears every
  register and keeps the contents of every SRAM; the controller still raises
  and lowers ``fsw_clk_ack`` for a change it has begun, and the next switch
  waits for it to be low;
- makes the ring node answer every register access with an error response,
  until at most four ``ring_clk`` cycles after the core reset ends, except an
  access that the core answered before the reset took effect, which keeps
  that answer.

After release every channel is quiesced and intake stays closed until the
start sequence, written to ``CONTROL`` over the ring, has finished: the block reads the chosen set
point's timing words, holds ``dfi_reset_n`` low for ``tINIT`` cycles, raises
it, waits ``tINIT`` cycles, runs steps 4 to 7 of a switch to that set point
(with FSP0 in use), and sets ``STATUS.started``. The clock must already run at
that set point's period, so step 5 raises no ``fsw_clk_req`` and waits for no
``fsw_clk_ack``. Failures are reported as for a switch, in ``ERROR``
and ``STATUS``, and not on ``fsw_ack``. A start that fails before its
handshake has completed leaves ``STATUS.started`` at 0 and intake closed. If
the start had raised ``dfi_reset_n``, ``dfi_reset_n`` falls at once. A further
start write runs it again. A training failure in a start sets
``STATUS.started``, closes only the channel that failed, and is recovered by
``fsw_req``, as after a switch. An ``fsw_req`` that arrives during the start
sequence waits for its end.

A ring reset alone clears the ring node, except for a register access in
flight to the core. The node keeps that access until the core has answered
it, drops the answer, and launches no new access before then. The first
access after a ring reset therefore waits until the core has finished the
dropped one, and is answered within twice the bound of the Register ring
section. A dropped access that a switch holds finishes only when the switch
releases that SRAM, and the bound then runs from that release. Counted as for a core reset, the node holds
``ring_out_valid`` low from the third ``ring_clk`` edge. It takes a flit from
the first ``ring_clk`` cycle after ``ring_rst_n`` rises. The ring master and
every node share ``ring_rst_n``, so no flit is in flight across a ring reset.

Register ring
-------------

A flit is 48 bits, with ``ring_in_valid`` high for one ``ring_clk`` cycle.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
47:46   kind         0 read request, 1 write request, 2 read response,
                     3 write response
45:42   hop          requests: nodes still to pass before the target
41      error        responses: the access failed
40      spare        carried unchanged
39:32   address      register address
31:0    data         write data, or read data in a read response
======= ============ =========================================================

A node takes a request whose hop count is 0 and forwards every other request
with the hop count less one. It forwards responses unchanged. A forwarded flit
leaves one ``ring_clk`` cycle after it arrives. A response leaves in the first
cycle with no flit to forward. A write response carries the written data.

Only one access to this node may be outstanding. A request that arrives while
one is outstanding, an unknown address, an access that arrives during a core
reset, and an access that the core has not answered when a core reset takes
effect are answered with the error bit set and data 0. A response has hop
count 0 and the request's address and spare bit.

``ring_clk`` may run slower than 200 MHz, and any of its cycles may be
stretched, as long as neither phase is shorter than at 200 MHz.

An access crosses into ``core_clk`` and back through two-flop synchronizers.
Counted from the ``ring_clk`` edge at which this node takes the request to the
edge at which the next node takes the response, an access to an SRAM that no
switch holds takes at most the sum of these steps, where Tc is the
``core_clk`` period and Tr the ``ring_clk`` period:

====================================== ====================
Step                                   Ring cycles
====================================== ====================
request held for the core              1
previous handshake still returning     floor(3 Tc / Tr)
seven ``core_clk`` steps               floor(7 Tc / Tr) + 1
response synchronizer and register     3
====================================== ====================

The seven ``core_clk`` steps are the request synchronizer (two), its register,
the SRAM taking, reading and acknowledging the access (three) and the answer
register. The added cycle covers the phase of the first synchronizer flop.
The bound is 5 + floor(3 Tc / Tr) + floor(7 Tc / Tr) ring cycles, which is 6
at 800 MHz and 9 at 400 MHz with the 200 MHz ring clock. An access that waited
for a switch is answered within the same bound of the cycle in which it is
released (see Registers).

Registers
---------

Addresses are word addresses. Reserved bits read 0 and ignore writes. A
write to a read-only register is answered with the written data and changes
nothing.

======= ============== ==== ==========================================================
Address Name           Type Fields
======= ============== ==== ==========================================================
0x00    ID             RO   queue depth (7:0), channel count 4 (11:8)
0x01    CONTROL        RW   start (0, write 1 to begin the start sequence, reads 0),
                            start set point (3:1), refresh enable (4)
0x02    STATUS         RO   started (0), sequencer busy (1), set point in use (4:2),
                            FSP in use (5), intake open per channel (9:6),
                            channel failed per channel (13:10)
0x03    AGE_LIMIT      RW   age limit in cycles (11:0), 256 after reset
0x04    PARITY_INJECT  RW   invert the parity of the next write to: descriptor SRAM
                            (3:0, per channel), trained-delay SRAM (7:4), MR-image
                            SRAM (11:8), sweep log (15:12), timing table (16); each
                            bit clears when that write happens
0x05    ERROR          W1C  parity error seen in: descriptor SRAM (3:0), trained-delay
                            SRAM (7:4), MR-image SRAM (11:8), sweep log (15:12),
                            timing table (16); training failed (20:17); PHY wait limit
                            (21); request refused for parity or reserved bits (25:22)
0x06    SRAM_ADDR      RW   word address (7:0), memory (10:8), channel (12:11)
0x07    SRAM_WDATA     RW   writing it writes the word at SRAM_ADDR, with its parity
                            bit computed, and increments the word address. It reads
                            the last value written (30:0), also by a write answered
                            with the error bit, 0 after reset
0x08    SRAM_RDATA     RO   reading it reads the word at SRAM_ADDR: data (30:0), parity
                            error on this read (31), and increments the word address
======= ============== ==== ==========================================================

The memory field of ``SRAM_ADDR`` selects 0 the trained-delay SRAM, 1 the
MR-image SRAM, 2 the sweep log, 3 the timing table (channel ignored) and 4 the
descriptor SRAM. A write to ``SRAM_WDATA`` or a read of ``SRAM_RDATA`` with
codes 5 to 7 is answered with the error bit and leaves ``SRAM_ADDR`` as it
was. A word address beyond a memory's size selects the word given by its low
bits. Data narrower than 31 bits is taken from the low bits of ``SRAM_WDATA``.
A ring access to the trained-delay SRAM, the MR-image SRAM, the sweep log or
the timing table waits while the block uses that SRAM, which may take until
the end of a switch. An access to the descriptor SRAM never waits for the
queue, as described below.

The sequencer and the training engine always take an SRAM ahead of a waiting
ring access, so ring traffic never delays a switch, a start sequence or
training. A waiting access is taken as soon as the SRAM is released, before
the sequencer can use it again. The MR-image SRAM is held from the image check
to the last MRW of a switch, and the trained-delay SRAM and the sweep log
while training runs. An access to one of these three is therefore taken at
the latest in the cycle in which ``fsw_ack`` rises, and is answered from then
on as quickly as an access to an idle SRAM. An access to the timing table
waits while the sequencer runs, and is taken once ``fsw_req`` has fallen.

The descriptor SRAM holds the stored copy of each queued request, one word per
queue entry, so the queue uses words 0 to ``QUEUE_DEPTH`` - 1 and never writes
words ``QUEUE_DEPTH`` to 31. A ring write is taken only while the channel's
queue is empty, that is, no request is queued or waiting for its tag. While
the queue holds a request, the write is answered at once with the error bit
set and data 0, and only ``SRAM_WDATA`` changes: the word, ``SRAM_ADDR`` and
an armed ``PARITY_INJECT`` bit stay as they were, and ``ERROR`` does not
record it. You can repeat the write once the channel has drained. A ring read
is taken whether the queue is empty or not. It waits for the read port at most
one ``core_clk`` cycle, because the channel reads the port for the tag of a
column command and never issues column commands in two consecutive cycles.

================ ==================================== =================================
Access           Queue of the channel                 Response
================ ==================================== =================================
write            empty, and no descriptor is stored   written, ``SRAM_ADDR`` steps
                 in the same cycle
write            holds a request, or a descriptor is  error bit, data 0, only
                 stored in the same cycle             ``SRAM_WDATA`` changes
read             any                                  read data, ``SRAM_ADDR`` steps
================ ==================================== =================================

An access to the descriptor SRAM is therefore answered as quickly as one to an
idle SRAM, however busy the request port is. With ``core_clk`` at 800 MHz its
response is on ``ring_out_valid`` at most six ``ring_clk`` cycles after the
request was on ``ring_in_valid``, unless forwarded flits hold the response back.

The SRAM has one write port, which the intake also uses to store each accepted
descriptor. When the intake stores a descriptor in the cycle in which a ring
write finds the queue just emptied, the intake takes the port. Its request is
queued as usual, and the ring write is refused as in the table, because the
queue is no longer empty. Neither write is lost, since the refused write has
changed nothing and its master sees the error bit. A word that a ring write
puts at an entry's address is overwritten by the next request stored in that
entry, so only words ``QUEUE_DEPTH`` to 31 keep a ring-written value while
requests pass through.

The MR-image SRAM has 16 words for each set point and rank, at address
``32*point + 16*rank + word``: operand (7:0), mode-register address (14:8),
valid (15), parity (33).

Parity outcomes
---------------

Every SRAM word carries even parity over its data bits, checked on every read.

================ ================================== ===================================
SRAM             Read by                            Outcome of a parity error
================ ================================== ===================================
descriptor       the column command                 the tag returns with ``tag_error``
MR image         a switch, before the clock change  see Frequency switch
timing table     a switch, before the drain         see Frequency switch
trained delays   a switch, after the clock change   see Frequency switch
sweep log        centring after a sweep             see Frequency switch
any, over ring   ``SRAM_RDATA``                     bit 31 of the read data, and no
                                                    ``ERROR`` bit
================ ================================== ===================================
