Runs
====

Each row is one run of the flow that decided something.
Slacks are at SS in the functional mode unless a row says otherwise; hold is the worst of SS and FF.
Utilization follows the specification (standard-cell area over core less macro area).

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
     - Utilization
     - Record
   * - synth-ntaps2
     - 49d50ac
     - synthesis
     - -81.8
     - -5,307
     -
     -
     -
     - 42,257
     -
     - `ntaps`_
   * - synth-ntaps1
     - 49d50ac
     - synthesis
     - -103.1
     - -8,810
     -
     -
     -
     - 36,542
     -
     - `ntaps`_
   * - place-1
     - 4fe1e5c
     - detailed placement
     - -48.9
     - -490
     -
     -
     -
     - 44,829
     - 50.9%
     - `place`_
   * - place-2
     - c7ec455
     - detailed placement
     - -10.3
     - -10.3
     -
     -
     -
     - 44,829
     - 51.3%
     - `place`_

.. _ntaps: ntaps.rst
.. _place: place.rst
