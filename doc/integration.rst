Swale-DMC integration notes
===========================

Swale-DMC is a hard block that schedules commands for four LPDDR5X channels.
Its die is 294.624 x 149.58 um, frozen with the RTL (run r08), with the long
edges north and south, as the LEF abstract gives it. The PHY abuts the south edge, the controller front end sits across a
routing channel to the north, the register ring enters at the west edge, and
the SoC clock controller, resets and test signals connect at the east edge.

Placing the block twice
-----------------------

The SoC serves its eight channels with two instances of the same views. No
parameter, tie-off or view differs between them. The two instances are told
apart only by their places on the register ring, because a ring request
reaches its node by hop count (see the Swale-DMC interface, section Register
ring).

You can place an instance unflipped (R0) or mirrored about its vertical axis
(MY). Both keep the DFI and PHY pins on the south edge, facing the PHY. In a
mirrored instance channel 0 lies at the east end and the ring pins face east.
If the two instances stand side by side along the PHY, mirroring one of them
puts both east edges, with the frequency-switch, reset and scan pins, face to
face between them, and both ring edges outward. Do not rotate or flip the
block about its horizontal axis, because that turns the DFI edge away from the
PHY.

Place each instance with its origin on a 0.96 um grid, the common multiple of
the 48, 64 and 80 nm pitches of M4 to M9, so that the block's pins and
reserved M7 tracks fall on your tracks. For a mirrored instance this holds
only if the die width is a multiple of 0.96 um as well, which the LEF abstract
shows.

Pins by edge
------------

=========== ===================================== ============================ ===================
Edge        Ports                                 Connects to                  Timed to
=========== ===================================== ============================ ===================
north       ``req_*``, ``tag_*``                  controller front end and     ``core_clk``
                                                  data-path block
south       ``dfi_*``, ``phy_*``, ``core_clk``    PHY, SoC clock tree          ``core_clk``
west        ``ring_*``, ``ring_clk``,             previous and next ring       ``ring_clk``
            ``ring_rst_n``                        nodes
east        ``core_rst_n``, ``fsw_*``             SoC reset, clock controller  asynchronous
east        ``scan_en``, ``test_mode``,           test controller              10 ns in ``shift``
            ``scan_in``, ``scan_out``
=========== ===================================== ============================ ===================

Each channel's request and tag pins lie above its own slice, and its DFI and
PHY pins between its two tall SRAMs. The pin counts, spans and the budget of
each group are given in the specification, sections Pins and Timing budgets,
and the signals in the Swale-DMC interface, section Ports. The budgets count
from the mean arrival of the block's clock at its port registers, so your
launching and capturing registers must be balanced against the block's
insertion delay, which the Liberty views carry.

Clocks and resets at the boundary
---------------------------------

``core_clk`` enters at the centre of the south edge and ``ring_clk`` at the
west edge. The block treats the two as asynchronous, even if your clock
generator derives both from one source, and it needs no divided clock or
clock phase from you. The ring master and every ring node must run on the
same ``ring_clk`` and share ``ring_rst_n``, so that no flit is in flight
across a ring reset.

Your clock controller takes part in two four-phase handshakes with the
block. ``fsw_req`` and ``fsw_point`` ask for a switch, which ``fsw_ack`` and
``fsw_error`` end. Inside it, ``fsw_clk_req`` tells the controller that it may
now change the period of ``core_clk``, and the controller raises
``fsw_clk_ack`` once the new clock runs stable. It must change the period at
no other time, and must not produce a pulse shorter than those of the
800 MHz clock while it does. The block raises ``fsw_clk_req`` only while
``dfi_init_start`` is high and ``dfi_init_complete`` is low on every channel,
so the controller needs no view of the DFI. The interface document, section
Clock change, gives the order of the four edges and the outcome of a PHY
time-out. The block synchronizes ``fsw_req``, ``fsw_point`` and
``fsw_clk_ack``. ``fsw_ack``, ``fsw_error`` and ``fsw_clk_req`` leave from
registers in ``core_clk``, so you must synchronize them on your side.

``core_rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each is
synchronized inside its own domain, so both clocks must run during reset.
``core_rst_n`` must be shared with the controller front end and the data-path
block, because requests accepted before a core reset return no tag. After a
core reset the block keeps intake closed until a start sequence has been
written over the ring.

In functional operation ``scan_en`` and ``test_mode`` must be 0. In shift both
are 1 and both clock ports run at 100 MHz.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and keeps M8 and M9 for its supply
mesh. A third of the M7 tracks, in regular vertical bands, is reserved for your
routes. The block puts no metal of its own in the bands, and the LEF abstract
has no obstruction over them. The band positions are those of the abstract.
Your routes can therefore cross the block north to south on M7 inside the
bands and nowhere else, since every other layer is obstructed.

Power and IR drop
-----------------

The block's supply pins are its M9 straps. The specification's IR-drop limit
is 2% of the supply, 14 mV at the TT supply of 0.7 V, from the points where
your grid lands on those straps to any cell in the block. Your grid's drop from
the bumps to the landing points adds to it, so your share is the chip's
budget at the cells less the block's 14 mV. For example, a chip budget of 5%
(35 mV) leaves 21 mV to your grid at the landing points.

The block's drop is computed with each supply landing on a 40 um square grid
on M9, offset 20 um from the die's lower-left corner (18 points per supply).
If your bumps land sparser than that, the block's drop must be computed again
with your landing points. The 17 SRAM macros draw 11.6 mW (estimate), and the
block's measured power is given with its sign-off results.

Hand-off views
--------------

``make views`` writes the abstract, the timing models and the parasitics of
the routed block into ``build/flow/views``, together with a copy of the final
netlist, the hand-off constraints and the clock-layer report. The target depends on
the finish stage, so in a clean checkout it runs the whole flow first. The GDS
comes from a target of its own. The README says whether the views are
signed off.

=================== ==================================== =================================================
View                File under ``build/flow``            Contents and source
=================== ==================================== =================================================
LEF abstract        ``views/swale_dmc.lef``              outline, signal pins on M4 and M5, ``VDD`` and
                                                         ``VSS`` pins on the M9 straps, and an obstruction
                                                         over the whole die on every layer the block
                                                         uses, with the reserved M7 bands cut out
Liberty, aged       ``views/swale_dmc_SS_aged.lib``      cell ``swale_dmc`` timed at SS_aged (SS, 0.63 V,
                                                         100 C, aged by 1.08), for setup
Liberty, fresh      ``views/swale_dmc_TT.lib``,          the same cell timed with the kit's TT and FF
                    ``views/swale_dmc_FF.lib``           libraries, FF for hold
SPEF                ``views/swale_dmc_CORNER.spef``      parasitics of the routed wires, extracted with
                                                         the kit's extraction rules, one file a corner
netlist             ``views/swale_dmc.v``                the finish stage's Verilog netlist, with the scan
                                                         chains stitched and without taps and fillers
SDC                 ``views/func.sdc``, ``shift.sdc``    the block's constraints in ``func`` and
                                                         ``shift`` as applied to the routed block, each
                                                         of which reads alone
GDS                 ``gds/swale_dmc.gds``                the final DEF merged with the layouts of the
                                                         standard cells, built by ``make gds``
clock-layer report  ``views/clock_layers.txt``           the layers of every clock net above the leaf
                                                         buffers, each on M6 and M7 only, written from
                                                         the final DEF
=================== ==================================== =================================================

The layout tool's abstract closes every layer in use over the whole die, and
it also takes the routing blockages that reserve the M7 bands for
obstructions. The target therefore cuts the bands out of the M7 obstruction
again, from the list of blockages written in the same session, and then
checks that no M7 obstruction reaches into a band while M1 to M6 and the rest
of M7 stay closed. ``make test-views`` runs that check on the abstract as the
tool wrote it and requires it to fail.

Each Liberty model is written in a session that has only its own corner's
libraries loaded, because with several corners loaded the fast model takes
the slow corner's clock-to-output delay. The models are timed with the
extracted parasitics in the ``func`` mode, from a copy of the constraints
without ``set_driving_cell`` made at build time, so that no driver of the
clock port is counted into the arcs. The insertion delay of ``core_clk`` and
``ring_clk`` is given as the clock-tree path of each clock pin. How the
models compare with flat timing, and what you must add for the asynchronous
ports, is described below. For timing that sees inside the block, read the
netlist and its SPEF with the chip's netlist.

The kit's extraction rules hold a single process model, so the three SPEF
files describe the same wires. Each is the one that its corner's model was
timed with.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``views/func.sdc`` and ``views/shift.sdc`` are written by ``make views``.
Each mode's constraints are applied to the routed block with all three
corners and their SPEF loaded, written out by the timer, and given a comment
for every case setting and path exception from ``constraints/reasons.txt``.
The files source nothing else, and they are in ps and fF. Each
port budget is a number that counts from the clock's arrival at one register
clock pin, named in the file and chosen as the pin nearest the mean arrival
at every corner. The files therefore time the block's own netlist, not a top
that reads the Liberty models.

The target then checks the files. It times the final netlist on each
corner's SPEF at SS_aged and FF, once with each hand-off file alone and once
with the project's constraints read as sign-off reads them, and it fails on
any of these:

- a warning or error while a hand-off file is read and timed
- a worst setup or hold slack more than 1 ps from the project's constraints
- a port's setup or hold slack more than 25 ps from the project's constraints
- with ``SIGNOFF_REPORT`` naming the ``report.json`` of a sign-off run of the
  same layout, a worst slack more than 10 ps from sign-off's

The port tolerance is wide because sign-off picks the reference pin at each
corner on its own, and the clock reconvergence pessimism removed between the
reference pin and a port's register changes with the pin. The sign-off
tolerance covers sign-off's own extraction, which differs from the views'
SPEF. ``make check-handoff-sdc`` runs the check again. ``make test-views``
requires it to fail on a copy of the files without the 600 ps output budget
of the request and tag ports, and requires the files' generation to stop on
a reasons table without its last entry, since every written case setting and
exception must match exactly one entry and every entry must match.

On the final database of run r09, ``make check-handoff-sdc
SIGNOFF_REPORT=build/sig_slack/report.json`` printed the following, with
sign-off's figures from ``signoff run signoff/swale_dmc.toml --only slack``
on the same database (slack in ps).

====== ======= ====== ======== ======= ======== ===========================
Mode   Corner  Check  Hand-off Project Sign-off Largest port difference
====== ======= ====== ======== ======= ======== ===========================
func   SS_aged setup  +75.6    +76.2   +80.2    16.3 at ``dfi_wck_toggle[3]``
func   SS_aged hold   +13.4    +13.4   +15.1    16.4 at ``dfi_address[14]``
func   FF      setup  +343.5   +343.8  +344.6   19.0 at ``dfi_address[33]``
func   FF      hold   +7.8     +7.8    +7.9     19.0 at ``dfi_address[33]``
shift  SS_aged setup  +592.0   +592.0  +601.5   16.3 at ``dfi_address[14]``
shift  SS_aged hold   +13.4    +13.4   +15.1    16.4 at ``dfi_address[14]``
shift  FF      setup  +934.8   +934.8  +938.4   19.0 at ``dfi_address[33]``
shift  FF      hold   +7.8     +7.8    +7.9     19.0 at ``dfi_address[33]``
====== ======= ====== ======== ======= ======== ===========================

The gap to sign-off comes from the extraction. With sign-off's own SPEF in
place of the views', the same sessions gave +78.9 ps (hand-off) and +79.4 ps
(project) for setup in ``func`` at SS_aged, and +601.0 ps in ``shift``. At a
single port the hand-off files read up to 16.4 ps more slack than the
project's constraints. Of the ports that read more, ``tag_id[4]`` has the
least slack (hold at FF, 13.9 ps with the project's constraints), and it reads
2.6 ps more.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-models`` times each corner's model inside a wrapper of one
instance, once as written and once with the block's 5% derates on its delay
arcs, and times the final netlist flat on the same corner's SPEF. All three
read the constraints that the models were written from, less the exceptions
on the asynchronous ports, with zero uncertainty and every port delay at
zero against its own clock's port. The target prints, for each port group,
the worst setup and hold at the inputs and clock to output in both
directions, and the insertion delay of each clock. It fails if the derated
model is more than 2 ps from flat timing at any port, or lacks a setup or
clock-to-output arc that flat timing has. ``make test-models`` requires it
to fail on a model without the arcs of ``dfi_cs[7]``.

These are the worst figures of each group on the final database of run r09
(ps, from ``make check-models``). The difference is that of the port with
the largest one, model less flat.

======== ====== ================ ====== ======= ====== ========== ============
Corner   Ports  Figure           Model  Derated Flat   Difference Derated
                                                                  difference
======== ====== ================ ====== ======= ====== ========== ============
SS_aged  req\_  setup            141.8  141.8   141.7  +0.4       +0.4
SS_aged  req\_  hold             265.7  265.7   265.7  0.0        0.0
SS_aged  req\_  clock to output  743.2  780.3   779.7  -36.5      +0.6
SS_aged  tag\_  clock to output  733.4  770.1   769.9  -36.5      +0.5
SS_aged  dfi\_  clock to output  748.4  785.8   785.8  -37.4      +0.6
SS_aged  phy\_  clock to output  578.6  607.6   607.2  -28.5      +0.5
SS_aged  ring\_ setup            634.6  634.6   634.6  0.0        0.0
SS_aged  ring\_ clock to output  593.0  622.6   622.4  -29.4      +0.7
SS_aged  fsw\_  clock to output  740.1  777.1   776.6  -36.6      +0.4
SS_aged  scan\_ clock to output  818.0  858.9   858.4  -40.5      +0.7
FF       req\_  setup            49.3   49.3    49.3   +0.2       +0.2
FF       req\_  hold             169.8  169.8   169.8  0.0        0.0
FF       dfi\_  clock to output  258.6  245.6   245.7  +16.9      -0.3
                 (min)
FF       ring\_ hold             42.4   42.4    42.4   0.0        0.0
FF       fsw\_  clock to output  318.2  302.3   302.5  +18.1      -0.3
                 (min)
FF       scan\_ clock to output  283.5  269.3   269.5  +20.4      -0.4
                 (min)
======== ====== ================ ====== ======= ====== ========== ============

Clock to output is the latest arrival unless marked (min). The full table,
with TT and every group, is written to
``build/flow/views/work/models/comparison.txt``. Setup and hold agree within
0.4 ps at every corner, because the models write their checks with the
derates of the block's constraints. The clock-to-output arcs and the
clock-tree paths are written without them. As written, the largest
difference of each group is 15 to 41 ps too fast for the latest arrival and
14 to 39 ps too slow for the earliest.
With 5% early and late derates on the model's delay arcs they agree within
0.9 ps at every corner, and the models' insertion delays equal the flat
clock latency without derates:

======== ========= ====== ====== ================ ==================
Corner   Clock     Model  Model  Flat, derated    Flat, no derate
                   min    max    min and max      min and max
======== ========= ====== ====== ================ ==================
SS_aged  core_clk  334.6  392.4  317.8, 412.0     334.6, 392.4
SS_aged  ring_clk  167.7  182.6  159.3, 191.8     167.7, 182.6
FF       core_clk  189.3  227.7  179.8, 239.1     189.3, 227.7
FF       ring_clk  96.4   104.2  91.6, 109.4      96.4, 104.2
======== ========= ====== ====== ================ ==================

You must therefore time the block's models with early and late cell-delay
derates of at least 5% (0.95 and 1.05), as the block's sign-off does, and
balance your clock tree against the derated insertion delay. Do not derate
the models' setup and hold checks again.

The models give ``fsw_req``, ``fsw_point``, ``fsw_clk_ack``, ``core_rst_n``
and ``ring_rst_n`` a setup arc, counted from the clock at the block's pin as
if they were synchronous, and no hold arc. The block bounds its own part of
these paths to the first synchronizer stage, so you treat each as an
asynchronous input on your side.

Asynchronous outputs
~~~~~~~~~~~~~~~~~~~~

The block's constraints bound ``fsw_ack``, ``fsw_error`` and ``fsw_clk_req``
by ``set_max_delay 1250 -ignore_clock_latency -to`` with no hold check.
Liberty cannot hold such an exception, so the models give the three outputs
plain clock-to-output arcs from ``core_clk`` and nothing more. You must apply
the bound at the top yourself, on each instance (``u_dmc`` stands for its
name):

.. code-block:: tcl

   set dmc_handshake [get_pins {u_dmc/fsw_ack u_dmc/fsw_error u_dmc/fsw_clk_req}]
   set_max_delay 1250 -ignore_clock_latency -through $dmc_handshake
   set_false_path -hold -through $dmc_handshake

The bound is one period of ``core_clk`` at 800 MHz from the block's register
to the first stage of your synchronizer. The model's arc counts from the
block's clock pin and holds the block's insertion delay, which
``-ignore_clock_latency`` does not remove, so this check is pessimistic by
up to 412 ps at SS_aged (the derated maximum above). Without these lines the
three outputs are timed as paths from ``core_clk`` to your controller's
clock, which the controller's synchronizer makes meaningless.
