Runs
====

One line a run. Slack and area are at the slow corner unless the stage
says otherwise; a dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - S1
     - e9fec24
     - synthesis, 1 to 3 lanes
     - -101.7 (1 lane)
     - -3.7 (1 lane)
     - \-
     - \-
     - \-
     - 8,496.5 (1 lane)
     - trial_synthesis.rst
   * - F1
     - 177401e
     - sign-off of the first one-lane GDS
     - +43.7
     - 0
     - +2.8
     - 0
     - 576 (M6.W.2)
     - 10,317
     - signoff_1.rst
