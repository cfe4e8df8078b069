Workload throughput at three refresh intervals
==============================================

The specification stated its 85% bus utilization without the refresh
interval at which it holds, while the interface document's Refresh
section supports ``tREFIpb`` down to the doubled rate of a hot device.
``make report-throughput`` at commit 92b8344 (RTL 5353d15, the RTL of r19)
ran the workload with rotating and scattered addresses, at queue depths of
24 and 32, with ``tREFIpb`` of 488 ns, the testbench's own, and of 244 ns
and 122 ns at 1.25 ns. It ran one seed per case in Verilator, outside the
sign-off bench, in 16 minutes. Excerpt of its report::

    tREFIpb ns pattern    depth bus util % ACT/column row hit % mean latency max latency
           488 rotating      24       96.2      0.017      98.3         50.9         230
           488 rotating      32       96.4      0.017      98.3         67.4         249
           244 rotating      24       86.2      0.022      97.8         56.7         237
           244 rotating      32       87.0      0.023      97.7         74.6         253
           122 rotating      24       68.3      0.031      96.9         71.3         231
           122 rotating      32       72.0      0.031      96.9         89.7         252
    throughput report: PASS, 12 cases, latency in core_clk cycles from acceptance to tag

The report's row hit column is 100 (1 - ACTs per column command), and it is
below zero for scattered traffic, whose rows are in the integration notes'
table. The two rotating runs at 122 ns missed the 85% limit of the
testbench and nothing else; the other ten runs passed.

The cause
---------

A trace of the rotating run at 122 ns and a depth of 24 (``+trace``, the
same build) shows where channel 0's cycles go. A REFpb pair to rank 0
bank group 1 bank 1 and rank 1 bank group 3 bank 1 was sent in cycle
10,946, while the rotation read bank 1 of every bank group. No read left
for 118 cycles, until cycle 11,074, about ``tRFCpb`` (112 cycles). A pair
holds its two bank addresses, the same bank in two of the four bank groups,
until their REFpb (interface document, section Refresh). The queue
fills with requests to them and the data bus idles. Between cycles 12,000
and 32,000 the trace has 53 gaps of more than 8 cycles between reads on
channel 0, 35 of them of 118 cycles, which leave its data bus idle for 4,754
cycles.

The outcome
-----------

The specification (section Throughput and the workload row of section
Verification) now requires the 85% with ``tREFIpb`` of at least 244 ns,
states that the workload runs at 488 ns and gives the figures at 122 ns,
where no throughput is required. The RTL, the testbench and the sign-off
limit are unchanged.

Not run: more than one seed per case, and any interval between 122 and
244 ns.
