Hyades-EQ runs
==============

Each row is one run of the flow that decided something. Slack figures are at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 28 ps of setup
uncertainty and 5% derates. Before the clock tree they use ideal clocks and
placement parasitics. Hold is at the fast corner. Area is the standard-cell
area without taps, and the macros' 11,236 um2 come on top.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01-first-synthesis`
     - see record
     - synthesis, TAPS 8 and 9
     - 0 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 28,712 / 30,087
     - 3,918 / 4,132
   * - :doc:`r02-first-placement`
     - see record
     - detailed placement, TAPS 9
     - 0 (worst +39.5)
     - 0
     - +7.1 (no repair)
     - 0
     - not run
     - 37,922
     - 5,151
