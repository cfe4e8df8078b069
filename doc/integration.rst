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
the routed block into ``build/flow/views``, together with copies of the final
netlist and the constraints and the clock-layer report. The target depends on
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
SDC                 ``views/func.sdc``, ``shift.sdc``,   copies of the block's constraints in ``func``
                    ``swale_dmc.sdc``                    and ``shift``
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
``ring_clk`` is given as the clock-tree path of each clock pin. Path
exceptions with ``-to`` or ``-through`` are left out of the models, so
``fsw_ack``, ``fsw_error`` and ``fsw_clk_req`` carry plain clock-to-output
arcs from ``core_clk``, and their bound is the one in the SDC. For timing that
sees inside the block, read the netlist and its SPEF with the chip's netlist.

The kit's extraction rules hold a single process model, so the three SPEF
files describe the same wires. Each is the one that its corner's model was
timed with. ``func.sdc`` and ``shift.sdc`` source ``swale_dmc.sdc`` from
``constraints/`` and the port-budget helper of the sign-off command, so you
must read them from the project's root.
