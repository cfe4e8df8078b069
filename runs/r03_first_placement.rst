r03 to r05: first placements at full size
=========================================

The first placement of the block at depth 24 (RTL b76a660, flow df8e883) met
setup at SS_aged in ``func`` with 178.6 ps to spare and no negative slack,
with scan flops, clock gates, 5% derates, the 10% SRAM derate and 30 ps of
uncertainty. Clocks were ideal. The picker's grant loop had 193.5 ps to spare
in its worst path.

.. image:: placement.png

==============================  ===============================
Figure                          Value
==============================  ===============================
Core                            259.254 x 129.600 um
Slices, centre column           58.806 um, 24.030 um
Utilization at the floorplan    51.46% (cells, taps and macros)
Utilization after placement     62.4%
Instances after placement       136,205 (1.5% SLVT)
Scan chains                     31 of 517 or 518 core_clk flops,
                                1 of 189 ring_clk flops
Slew, capacitance, fanout       no violation
Equivalence with the RTL        proved
==============================  ===============================

An earlier run kept the channel regions through legalization. The legalizer
then pushed every repair buffer, which belongs to no channel, into the centre
column, and ``tag_id`` outputs missed by 372.6 ps. The regions now hold only
through global placement and are released before repair and legalization.
Registers still end within 1.5 um of their slice, which the floorplan check
allows (2 um).

Timing-driven global placement buffered long nets and high-fanout enables,
which raised the instance count from 88,046 to about 132,000 before repair
and the utilization from 51.5% to 62.4%. The outline is sized from the
synthesis area, so the utilization that sign-off measures on the final layout
will be above 52% unless the core is sized for these buffers. Not run yet:
clock trees, hold, routing and sign-off.

r04 repeated the placement on the RTL after the fixes that the testbench and
the protocol models called for (RTL 7ae6197). Synthesis gave 88,760 cells and
16,235 registers, and placement met setup with 195.7 ps to spare (TNS 0),
136,169 instances, 1.4% SLVT and 62% utilization, and the grant loop had 210.2
ps to spare.

r05 placed the RTL with the refresh fix that lets the two ranks' refreshes
interleave (RTL e7057af). Synthesis gave 88,313 cells, and placement met setup
with 170.5 ps to spare (TNS 0), with 136,752 instances, 1.3% SLVT and 63%
utilization. Its worst path is now in the picker's grant loop. The picture
above is from r05.
