Runs
====

Each row is one run of the flow that decided something, and its record
follows the table. Slack is setup slack at SS_aged in ``func``. Before the
clock tree it is taken with ideal clocks, and synthesis figures are the
synthesis tool's own estimate of the layout. Area is standard-cell area
without the 3,647.9 um2 of macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - RTL, flow
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances
     - Area (um2)
   * - r01
     - synthesis, depth 32
     - a7f19e8
     - -22 (estimate)
     - -88 (estimate)
     - not timed
     - not routed
     - not routed
     - 109,299
     - 14,901
   * - r02
     - synthesis, depth 24
     - b76a660, df8e883
     - +2 (estimate)
     - 0 (estimate)
     - not timed
     - not routed
     - not routed
     - 88,046
     - 12,143
   * - r03
     - placement
     - b76a660, df8e883
     - +178.6
     - 0
     - not timed
     - not routed
     - not routed
     - 136,205
     - 17,147
   * - r04
     - placement
     - 7ae6197, 6f0e86d
     - +195.7
     - 0
     - not timed
     - not routed
     - not routed
     - 136,169
     - 17,343
   * - r05
     - placement
     - e7057af, d3a69f4
     - +170.5
     - 0
     - not timed
     - not routed
     - not routed
     - 136,752
     - 17,376

Records: ``r01_queue_depth.rst`` (r01 and r02) and ``r03_first_placement.rst`` (r03 to r05).
