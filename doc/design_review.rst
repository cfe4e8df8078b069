Swale-DMC design review
=======================

Before design work began, the plan was reviewed by reading it against the
requirements. Each finding was worked through as a concrete case, and the plan
was changed as the table says. The rows from Tag on record changes made
later, with their reasons, and rows S2, S4 and S5 cases found by reading the
plan against the specification. A high severity means data loss, a protocol violation or a
missed target without the fix, and a medium one a violation or a failed check
in narrower cases. Notes record points that did not fail but needed a
decision or a measurement.

Testbench runs are named as in the specification, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write behind a stream of reads never becomes ready, because every
       read restarts the read-to-write turnaround. A row miss behind hits to
       the open row never gets its PRE.
     - high
     - An age limit in ``AGE_LIMIT``, shortened by priority. Past it the
       picker grants no column command in the other direction, and no
       command to the oldest entry's bank address, until it issues.
     - run ``mixed``, with a bound on every request's latency
   * - R2
     - A BL32 write to column 2 and a BL16 read to column 3 compare unequal,
       so the read passes the write and returns old data.
     - high
     - Overlap compared at 64 bytes (column bits 5 to 1, and bit 0 only when
       both are BL16). A dependency is recorded where one of the two is a
       write.
     - run ``order``
   * - R3
     - Burst length and auto-precharge held only in the descriptor SRAM
       arrive in cycle 4, too late for the bank update in cycle 3 and the
       command in cycle 4.
     - high
     - Both are kept in the entry flops. The SRAM holds only the tag-return
       fields.
     - run ``latency`` with row-hit BL32 and auto-precharge requests, and the
       protocol checker in every run
   * - R4
     - Refresh postponed to its limit before a switch falls overdue during the
       switch, and restarting the interval counters loses the elapsed part of
       each interval.
     - medium
     - Postponed refreshes and REF_PULL_IN more are sent before the
       precharge-all, and refresh is held only once every channel has
       flushed. The counters keep running, the interval cut short counts as
       owed, and the new interval loads at ``dfi_init_complete``.
     - run ``switch``, with refresh postponed to the limit and back-to-back
       switches, checked in nanoseconds; run ``refresh``, a switch at the
       doubled rate with one channel loaded and three idle
   * - R5
     - Reads to rank 0 and rank 1 two cycles apart meet tCCD_S but leave no
       time to hand the data bus over.
     - medium
     - Rank-to-rank read and write gaps (tRRD_RANK, tWWD_RANK) in
       ``dmc_chan_timing`` and the timing table.
     - run ``mixed`` (two-rank traffic) under the protocol checker
   * - Note
     - Ready flags that see a timer only after it has run out let a read leave
       every third cycle, 66.7% bus use against the required 85%.
     - note
     - One cycle of look-ahead in every timer, 94% estimated.
     - run ``workload`` (``bus_util_pct``)
   * - R6
     - An ACT to bank 2 just before ``core_rst_n`` falls, then a request taken
       in the first cycle after release, gives an ACT to an active bank and
       breaks tRAS.
     - high
     - ``dfi_reset_n`` held low on every channel during a core reset. Intake
       stays closed after release until a start sequence begun over the ring
       has finished, and earlier requests return no tag.
     - run ``core_reset``, with a request refused in the first cycle after release
       and served after the start sequence
   * - R7
     - ``fsw_ack`` followed the reopening of intake, so a failure after the
       clock change could only reopen a broken channel or hang the handshake.
     - high
     - ``fsw_ack`` marks the end of the switch, with ``fsw_error``. An
       MR-image parity error abandons the switch at the old set point. A later
       failure keeps intake closed on that channel, or on all four after a
       PHY time-out in the handshake, until a further ``fsw_req``.
     - run ``switch_fail``, each failure followed by a recovery switch
   * - R8
     - At ``QUEUE_DEPTH`` 40, entries 32 to 39 alias words 0 to 7 of the
       32x46 macro with no error.
     - high
     - Usable depth 24 to 32 with one macro per channel. The depth is chosen
       after the first synthesis and the outline is sized from it.
     - run record of the first synthesis, with its cell count and the chosen
       depth
   * - R9
     - An asynchronously asserted reset reaches the flops over a few hundred
       picoseconds, so ``tag_valid`` can rise with a half-reset ``tag_id``, or
       ``req_ready`` can finish a transfer that is then dropped.
     - medium
     - Assertion and release on a clock edge through a plain synchronizer, a
       timed distribution tree, and ``req_ready``, ``tag_valid``, ``dfi_cs``
       and ``dfi_wck_en`` gated one cycle ahead.
     - runs ``core_reset`` and ``ring_reset``, each reset at random phases,
       with port checkers
   * - Note
     - With two FSPs a two-bit ``dfi_freq_fsp`` would carry a constant bit.
     - note
     - One bit per channel.
     - run ``switch``, and the sign-off structure check
   * - Note
     - A flit in the first ring cycle after ``ring_rst_n`` rises must be
       taken.
     - note
     - Specified, and the node is ready in that cycle.
     - run ``ring_reset``
   * - Note
     - A request with a parity error in its tag bytes has no trusted tag to
       return.
     - note
     - The tag returns as received, with ``tag_error``.
     - run ``parity``
   * - R10
     - The plan's other-cell area (6,000 to 8,000 um²) contradicted its own
       220 x 110 um core at 52%, and the drawn widths (4 x 52 + 16 = 224 um)
       exceeded the core.
     - high
     - Utilization counted as sign-off counts it, other cells about
       2,500 um², a core of about 24,100 um², slices of 49 um and a 24 um
       column.
     - floorplan check script, utilization of the placed design at RTL
       freeze
   * - R11
     - ``fakeram7_64x28`` is 14.63 um wide with every pin on its west edge.
       With keep-outs it needs 18.63 um, which a 16 um column cannot hold, and
       leaves no room for the sequencer's drivers.
     - medium
     - A 24 um column, with the macro unflipped against its east side and its
       pins facing the sequencer.
     - floorplan check script (orientation, keep-outs), and placed timing
       into the macro
   * - R12
     - M6 and M8 both run horizontally, so without M7 straps the M8 and M9
       mesh reaches the lower grid only through via stacks that cross the
       reserved M7 bands.
     - medium
     - M7 straps in the unreserved two thirds of M7, with the bands aligned
       clear of every strap and stack.
     - sign-off ``grid`` and ``ir``, and the M7 reservation check
   * - Note
     - The picker loop is estimated at about 1,150 of 1,250 ps at the aged
       corner (about 25 gate levels), tight but not shown to fail.
     - note
     - None yet. SLVT on the loop is the first remedy if placed timing fails.
     - placed timing of the grant loop at SS_aged with scan flops, clock
       gates and OCV
   * - Tag
     - A tag one cycle after the column command is driven to the north pins
       straight from the descriptor SRAM, read with the registered grant. Its
       218 ps clock-to-output plus the 10% derate (240 ps) leave about 380 ps
       of the 620 ps that the 600 ps output budget allows after uncertainty,
       too little for the parity check, the error select and the route.
     - medium
     - The SRAM word is registered and the tag returns two cycles after the
       column command. The latency to the first command is unchanged.
     - run ``latency`` and the tag scoreboard in every run, and the sign-off
       port budgets on ``tag_*``
   * - Banks
     - A channel has two ranks of 16 banks but 16 bank machines. A machine
       that kept an open row without its rank would take a RD to rank 1 as a
       hit on rank 0's open row.
     - high
     - One machine per bank address, shared by both ranks, holding the open
       row and its rank. An ACT to the other rank first closes the bank. Each
       timer counts from the later of the two ranks' commands.
     - run ``mixed`` (two-rank traffic) under the protocol checker
   * - M1
     - The model check of the switch found that a channel whose MR-image
       check passed wrote its images and switched FSP-OP while another
       channel's check failed, so the abandoned switch left that channel's
       DRAM on the new FSP at the old clock.
     - high
     - Every channel checks all of its images first, and the writes begin
       only when all four report no error.
     - fsw model case ``fsw_mrw_no_barrier``, run ``switch_fail``
   * - M2
     - A timing-table parity error found during the handshake comes after
       the clock may have changed, and refresh then runs on the old set
       point's timings.
     - high
     - The target's timing words are read and checked before the drain. A
       parity error ends the switch with nothing sent.
     - fsw model case ``fsw_tt_read_in_handshake``, run ``switch_fail``
   * - M3
     - A refresh sent between the precharge-all and the handshake leaves
       tRFCpb running across the clock change.
     - medium
     - No command but MRW from the precharge-all until the new timings take
       effect. REF_PULL_IN, sized by the interface document's rule, covers
       the span.
     - fsw model case ``fsw_refresh_after_quiet``, runs ``switch`` and
       ``switch_fail`` under the protocol checker
   * - M4
     - A PHY left busy by a reset or a time-out completes its old frequency
       change as the new one, and after a time-out in the handshake the
       clock's period is unknown.
     - medium
     - The switch waits for ``dfi_init_complete`` high before it closes
       intake. After a time-out in the handshake every channel stays
       quiesced, and the SoC must request the set point that ``core_clk``
       runs at.
     - fsw model cases ``fsw_init_start_phy_busy`` and
       ``fsw_stale_recovery``, run ``switch_fail``
   * - Size
     - The first synthesis gave 109,299 cells at a queue depth of 32 against
       the plan's 48,000, which the outline and the utilization target rest
       on.
     - medium
     - The queue is built 24 entries deep, the value in the accepted range
       nearest the estimate (88,046 cells). No function was removed. The
       outline is sized from that synthesis.
     - runs r01 to r03
   * - S1
     - The clock controller sees only ``fsw_req`` and ``fsw_ack``. A change
       of ``core_clk`` after ``fsw_req`` lets the drain and precharge run on
       old cycle counts at the new clock, and one after ``fsw_ack`` comes
       after the handshake and training. The block cannot tell when the new
       clock is stable before it drops ``dfi_init_start``.
     - high
     - A second four-phase handshake. ``fsw_clk_req`` rises once every PHY
       has dropped ``dfi_init_complete``, and ``fsw_clk_ack``, synchronized
       in two stages, rises when the new clock is stable. ``fsw_clk_req``
       falls after the answer and ``dfi_init_start`` two cycles later, and a
       PHY time-out holds both until an open request is answered.
     - runs ``switch`` and ``switch_fail``, with a clock controller that sees
       only the ``fsw_*`` ports and a check that the period changes only
       inside the DFI handshake; fsw model cases
       ``fsw_clock_without_handshake`` and ``fsw_timeout_drops_init_start``
   * - S2
     - A read to rank 0, bank group 0, bank 3, row 5 opens that row. A read
       to rank 1 at the same bank address and row matches the open row, and
       granted as a hit its RD reaches a closed bank. The Scheduling section
       named only the row, so the testbench expected ACT where the shared
       machine sends PREpb to rank 0 first.
     - high
     - The Scheduling section states the shared bank state: a rank mismatch
       is a row miss, the rank that holds the row is precharged before the
       other rank's ACT, and a REFpb to either rank needs the address closed
       (section Refresh). The RTL already compared the rank. The protocol
       checker flags an ACT or REFpb while the same address is open on the
       other rank, and the latency check takes the expected first command
       and its rank from the shared state.
     - run ``latency`` (the same row on both ranks in both orders, and every
       bank of both ranks), the protocol checker in every run
   * - S3
     - A bad timing word on a switch from 400 MHz to 800 MHz must not let the
       clock change while the 400 MHz cycle counts are active.
     - high
     - None in the RTL, which reads and checks the table before the drain and
       ends the switch there. The interface now states that ``fsw_clk_req``
       never rises after such a failure.
     - run ``switch_fail``, with one bad word of set point 5 on a switch up
       from 2,500 ps, traffic at the old period, then a good switch
   * - S4
     - The oldest request is a row-hit read to rank 1, and row-hit reads to
       rank 0 over the four bank groups leave every ``tCCD_S``. Each one
       restarts ``tRRD_RANK``, so the read to rank 1 is never ready, and the
       age limit held back only the other direction and the bank of a miss.
       It waited 742 cycles as the oldest against a limit of 256.
     - high
     - Past the age limit the picker also holds column commands to the other
       rank. The oldest entry's rank is registered with its direction and
       bank, so the new term is taken from flops and stays out of the grant
       loop. The Scheduling section states the rule.
     - run ``latency`` (400 hits to rank 0 and one read to rank 1, bound
       limit + 6 + ``tRRD_RANK`` + ``tCCD_S`` = 267 cycles, 230 measured),
       the scoreboard's age check in every run
   * - S5
     - A refused request's tag and a column command's tag can need the one
       tag port in the same cycle.
     - note
     - None in the RTL. Column tags take the port first, and the refused tag
       the first free slot at least two cycles after acceptance, with
       ``req_ready`` low until then, as the Request descriptor section
       already says. Under reads every ``tCCD_S`` a free slot comes every
       other cycle.
     - run ``parity`` (24 refused descriptors per channel among back-to-back
       reads), the tag scoreboard
   * - S6
     - Set point 5 has been trained, and a soft error then flips one bit of
       a stored leveling code. The next switch to point 5 finds the valid
       bits set, loads instead of sweeping, reads the bad parity and fails
       with intake closed on that channel. Every recovery switch reads the
       same word and fails again, although the requirement is to retrain
       where no stored result is valid.
     - high
     - A word with bad parity counts as not valid. Its rank is swept again
       in the same switch and the sweep writes good words back. The
       trained-delay bit of ``ERROR`` is still set, but ``fsw_error`` rises
       only if the sweep fails. A bad word of registers 4 to 7 is not
       loaded.
     - run ``switch_fail``: bad words on two ranks of one channel, the next
       switch to that point, and a bad word whose sweep finds no window
   * - S7
     - Requests arrive back to back on a channel, so its queue never empties.
       A ring write to that channel's descriptor SRAM waited for an empty
       queue, and the register master waited with it without bound. A ring
       read was not affected, because it waits at most one cycle for the
       read port.
     - high
     - A ring write is taken only while the queue is empty and the intake
       stores no descriptor in the same cycle. Otherwise it is answered at
       once with the error bit and data 0, and leaves the word,
       ``SRAM_ADDR`` and ``ERROR`` unchanged. When a write meets an intake
       write on the single write port, the intake wins and the ring write is
       refused. The Registers section gives the rule and the bound of six
       ``ring_clk`` cycles at 800 MHz.
     - run ``ring_reset``: writes and reads of every channel's descriptor
       SRAM on idle channels and under back-to-back requests on all four
       ports, each timed against the bound, and a write against a request
       offered 0 to 23 core cycles later. Refused words read back unchanged,
       and the tag scoreboard checks every queued request.

Power recovery after release 1.0
--------------------------------

Release 1.0 drew 78.64 mW at the workload on layout r11, 59.12 mW of it
charged to the SRAM macros by their typical-only views. The plan's section on
power recovery first held five items (synthesis to the layout's limits, SRAM
clock gates, scan chains stitched by clock branch, a shallower clock tree and
a swap from LVT to RVT) with goals of 16,000 um² of cells and 60 mW. It was
reviewed once by reading, against the requirements and the records of
release 1.0, and the findings below left four items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - 16,000 um² needs 1,787 um² out of 17,787. The buffers of nets that
       break no limit are 374 um², every hold cell 559 um² and the whole
       clock tree 643 um², and a swap of threshold voltage changes no area.
       Most placement buffers drive wires over the 90 ps transition limit
       (r09 growth record), so synthesis to the layout's limits would move
       them into the synthesized netlist, not remove them.
     - high
     - The synthesis item is dropped, and the area goal is set from what the
       buffers of nets that break no limit allow: 17,500 um².
     - ``make report-growth`` at global placement before and after; the
       sign-off goals check (``cell_area_um2``)
   * - P2
     - Stitching scan chains by clock branch leaves most scan hold cells in
       place: 6,265 of the 7,470 scan-path pins of r09 join neighbouring
       flops with less than 10 ps of skew, in one branch. Joining branches
       in order of insertion sends data from early to late clocks.
     - medium
     - The item is dropped.
     - none
   * - P3
     - The 59.12 mW of the macros is 45.2 mW of clock-pin energy on the 21
       macro clock pins, 2.2 mW of leakage and the specification's 11.6 mW,
       which no gate removes. Gating the 13 idle macros removes about 28 mW
       and gating the descriptor ports about 9 mW more, so a 60 mW goal is
       met by any nine gates and checks nothing, and nothing holds the
       logic's share.
     - medium
     - The split is stated as above. The total goal is set near what all 21
       gates give (45 mW), and a second goal holds the logic's share (total
       less the macros' figure) at 17.5 mW.
     - the sign-off power check's split before and after; the macro clock
       pins' edges in the workload on the final netlist
   * - P4
     - RVT is about 1.27 times slower than LVT at SS, so a 600 ps path with
       60 ps of slack ends near -105 ps after the swap, and the swap's rule
       rechecked only hold and transition. It saves about 0.33 mW of
       leakage.
     - medium
     - The item is dropped.
     - none

Clock gates after release 1.0
-----------------------------

The clock gates of release 1.1 (specification, sections SRAM clock gates and
Clock gates for power) were reviewed once by reading, against the
requirements, the RTL of release 1.0, the clock-tree step and the records of
r09 and r11. The specification was changed as the table says before the RTL
was written. The row Units records a case that the plan's review left to the
design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Units
     - A unit whose gate opens only while it is busy misses its synchronous
       reset, which every register needs a clock for, and a ring access to
       its SRAM, which starts while it is idle.
     - high
     - ``rst`` and ``acc_req`` are terms of every unit gate, and each start
       opens the gate in the cycle in which it arrives.
     - runs ``core_reset`` (every unit reset in mid-traffic) and the ring
       loads of every run, and a comparison with release 1.0 (row Copy)
   * - G1
     - The group gates inside a gated unit would stand behind the unit gate.
       The clock-tree step builds every gated net in one pass, balanced
       against the rest but not against a tree inside another, so the
       sequencer's broadcast gate would launch ``tt_index`` and ``tt_data``
       (120 registers) to all four slices about 130 ps late, and their
       captures from ``reader_index`` and the timing table would need hold
       cells for the same skew.
     - medium
     - Every group gate takes the free-running ``core_clk``. Its enable
       implies the unit's, so it passes no edge while the unit is stopped,
       and only ten gate clock pins keep toggling.
     - the eleven runs; clock insertion by gate group, setup at SS_aged and
       hold at FF on the paths from ``tt_data`` and ``tt_index`` after the
       clock trees are built
   * - G2
     - The enable timing gave about 1,010 ps to the terms from other units
       and to the descriptor gates, as if a gate were clocked with the
       free-running leaves. The trees are balanced, so every leaf comes 120
       to 210 ps after a unit gate's clock pin, and the aged ICGx3 needs 65 to
       97 ps of setup, not 65 ps. The register block's ``acc_req`` into
       ``u_ch3.u_train.u_unit_gate`` has about 890 ps, and about 810 ps at
       the earliest gate of r09.
     - low
     - The timing is restated with the lead of each kind of gate and the
       aged setup, which leaves 780 to 950 ps against at most about 480 ps
       needed. Gate setup is judged after the clock trees with propagated
       clocks, not at global placement, where the clocks are ideal.
     - setup at SS_aged on every gate enable and macro enable after the
       clock trees are built, the worst slack of each kind against r11
   * - G3
     - The saving of 37 mW took each descriptor port as clocked in half the
       cycles, as in the 20,000 measured cycles. The power check averages
       over the whole workload run of 32,052 cycles, in which the ring
       loads, the start sequence and the drain leave the ports idle.
     - low
     - The estimate is restated for the whole run from the counted enables:
       33% for each descriptor port, 27.9 mW at the idle macros and 11.5 mW
       at the descriptor ports, 39 mW in all.
     - power at the workload after the clock trees with the macros' figure
       split out, against 45.2 mW and the counted share of each pin
   * - Copy
     - The sequencer's ``ctl_fsp_target`` resets to 0 and copies 1 from
       ``fsp_in_use`` at the first edge after the reset. With its gate closed
       from the end of the reset, it stayed 0 until the next switch or start.
       No port showed it, because the MR writer takes the target only at a
       start, after the copies have been refreshed.
     - note
     - ``busy_q`` resets to 1 in the sequencer, so its gate passes the first
       edge after the reset.
     - every port and every output of the gated units compared with release
       1.0's RTL cycle by cycle in the eleven runs, in the simulator outside
       the project, which found this case and then no difference at e28ab5b
   * - Flags
     - The flags that stop a second parity injection had terms of their own
       in the training engine's and the sequencer's enables. Such a flag
       follows its ``PARITY_INJECT`` bit in the cycle of the ring
       acknowledge, while ``acc_req`` is still high, or while the training
       engine is busy, so the terms never opened a gate alone in the eleven
       runs and no mutant of them could be caught.
     - note
     - The terms are dropped, and the specification gives the reason.
     - the comparison with release 1.0 (row Copy)
