Runs
====

Each row is one run of the flow that decided something.
Slacks are at SS in the functional mode unless a row says otherwise; hold is the worst of SS and FF.
Utilization follows the specification (standard-cell area over core less macro area).
The mutation runs and the tests they called for are in `mutants`_.

At commit 6b80044, ``make signoff`` ran both revisions' whole sign-off and every own check in one go: SIGNOFF PASS for ``sloc`` (29 checks, the recorded figures included) and for ``sloc-final`` (30 checks), and every own check passed.

.. _mutants: mutants.rst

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

   * - signoff-1
     - a9fe30e
     - sign-off, whole
     - +3.1
     - 0
     - -0.9 (FF)
     - 1 track
     - 0
     - 48,399
     - 53.8%
     - `fullpass`_
   * - signoff-2
     - b609d0b
     - sign-off, whole, frozen outline
     - +25.8
     - 0
     - +12.5
     - 0
     - 0
     - 48,696
     - 50.9%
     - `fullpass`_

   * - signoff-3
     - 8b7075d
     - sign-off, whole: SIGNOFF PASS
     - +51.3
     - 0
     - +12.3
     - 0
     - 0
     - 48,926
     - 51.2%
     - `closure`_

   * - final-1
     - 8b7075d
     - final revision, sign-off, whole: SIGNOFF PASS
     - +35.1
     - 0
     - +10.9
     - 0 (1 track at global route)
     - 0
     - 55,045
     - 58.4%
     - `final`_

   * - signoff-4
     - dd42cda
     - sign-off, whole: SIGNOFF PASS, same layout, new protocol case
     - +51.3
     - 0
     - +12.3
     - 0
     - 0
     - 48,926
     - 51.2%
     - `mutants`_
   * - final-2
     - dd42cda
     - final revision, sign-off, whole: SIGNOFF PASS
     - +35.1
     - 0
     - +10.9
     - 0 (1 track at global route)
     - 0
     - 55,045
     - 58.4%
     - `final`_

   * - final-3
     - f1048b9
     - final revision, sign-off, whole: SIGNOFF PASS, no global-route overflow
     - +34.1
     - 0
     - +10.8
     - 0
     - 0
     - 55,194
     - 58.3%
     - `final`_

.. _ntaps: ntaps.rst
.. _place: place.rst
.. _fullpass: fullpass.rst
.. _closure: closure.rst
.. _final: final.rst
