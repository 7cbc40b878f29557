Runs
====

One row per layout run that decided something. Timing is at SS in the
functional mode from the flow's own timer unless the notes say sign-off.
Each run's record is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
     - Notes
