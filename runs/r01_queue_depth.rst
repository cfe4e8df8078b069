r01 and r02: first synthesis and the queue depth
================================================

The first synthesis of the whole block at the planned queue depth of 32 gave
109,299 cells, 19,149 of them registers, against the specification's
estimate of about 48,000 instances. The channels hold almost all of it: each
channel was about 27,700 cells, of which the queue (entry tags, age and
overlap matrices, row-hit tracking) was about 11,500 and the picker about
6,400. The register count was near the estimate (17,500), so the difference
lies in the logic around the entries: the 32-way compares at allocation, the
age reductions of the picker and the per-entry ready flags.

The depth can be set from 24 to 32. At 24 the same RTL synthesized to 87,858
cells (r02, 88,046 cells after the last RTL fixes, 16,220 registers), which
is the value in the range that comes nearest the estimate. The block is built
at ``QUEUE_DEPTH`` 24 from commit b76a660 on. Its count is still 1.8 times the
estimate; no function was removed to reduce it.

==========================  ===========  ===========
Figure                      Depth 32     Depth 24
==========================  ===========  ===========
Cells                       109,299      88,046
Registers                   19,149       16,220
Cell area (um2)             14,901       12,143
Worst slack (estimate, ps)  -22          +2
==========================  ===========  ===========

Synthesis log (depth 24)::

   [FLOW-040] 88046 cells, 16220 of them registers, area 15790.8; the clock
   of 1250 ps is met by an estimate of the layout

The throughput at depth 24 is measured by the testbench's workload run.
