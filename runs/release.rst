Release 1.0
===========

Run release-1 built both revisions from a clean clone of commit 00cf5c2, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 27.5 minutes together.
``--record`` wrote both revisions' figures to ``runs/signoff.csv``, which the tagged commit carries; the base's were unchanged and the final revision's took the figures of the new layout.
The layouts, GDS files and views of the clean clone are equal byte for byte to those of the working checkout (DEFs, GDS, the abstract and the timing models were compared by their SHA-256 sums).

Verdicts
--------

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL utilization 56.9% outside 52.0% to 55.5% when routed
    make signoff: failed steps: final-floorplan

Every other step of ``make signoff`` passed: both layouts, the pin, Vt, floorplan (base), clock, four-state reset, routed-netlist equivalence and scan shift checks of both revisions, and the views of both revisions in the top-level harness.
The one failed step is the final revision's utilization against its 55% target, which signoff/pending lists, so ``make signoff`` exits nonzero until that target is met.
The die-area goal of the locked limits (27,712 um2) passed in both sign-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, SS (ps)
     - +51.3
     - +34.2
   * - Hold slack, worst corner (ps)
     - +12.3
     - +14.9
   * - Cell area (um2), utilization
     - 7,096.8, 51.2%
     - 7,884.1, 56.9%
   * - Synthesized cells
     - 42,257
     - 47,506
   * - Power at the workload (mW)
     - 190.6
     - 191.6
   * - Static IR drop
     - 1.22%
     - 1.23%
   * - Mutant survivors (general and control draws)
     - 2 and 1
     - 1 and 0
   * - Views in a top: largest model difference, route
     - 5.2 ps, 32 of 32 bus nets on reserved tracks, 0 violations
     - 6.4 ps, 32 of 32 bus nets on reserved tracks, 0 violations

Hand-off
--------

``make handoff`` collected each revision's files in ``build/handoff/base`` and ``build/handoff/final``: ``sloc.gds``, ``sloc.lef``, ``sloc.v``, ``sloc_func_ss.lib``, ``sloc_func_ff.lib``, ``sloc_shift_ss.lib``, ``sloc_shift_ff.lib``, ``sloc_ss.spef``, ``sloc_ff.spef``, ``sloc_func.sdc`` and ``sloc_shift.sdc``.
The Integration notes give each file's corner and mode.

Open and not checked
--------------------

* The final revision's utilization (signoff/pending, Final revision utilization).
* The mutant survivors above, which no stimulus at the ports can show (Mutants).
* DRC beyond the 58 of 288 windows that the deck samples, exact captured values in scan (there is no ATPG), and the top-level harness only against the abstract, without a supply grid and with an ideal clock.
