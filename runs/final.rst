Final revision (SL-RSRP)
========================

The final revision is the frozen base RTL with ``eco/rsrp.patch`` applied to a copy in ``build/final``, built by the same flow in the same outline, with the same pin and macro scripts.
Its configuration ``signoff/sloc_final.toml`` includes the same locked limits and freezes the base's pins, pin order and outline.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Synthesized cells
     - 42,257
     - 47,506 (+12.4%)
   * - Flip-flops
     - 7,019
     - 8,293
   * - Placed cells, routed
     - 48,926
     - 55,045
   * - Utilization, routed
     - 51.2%
     - 58.4%

The measurement's sixteen 57-bit accumulators and its pipeline account for 1,274 of the new flip-flops, so the logic grew by 12% against the 8% that the outline was sized for.
The routed final revision therefore lands at 58.4%, above the planned 55%; it still routes with no violation and meets timing.

Global route
------------

Global routing left one track over capacity at one gcell (M6, over the sine table's pin strip) at each of the three layer adjustments the stage tries:

::

    global route at M2-M7 0.15: overflow of 1 tracks on 1 gcells
    global route at M2-M7 0.2: overflow of 2 tracks on 2 gcells
    global route at M2-M7 0.1: overflow of 1 tracks on 1 gcells

Routability-driven global placement did not move it.
Detailed routing cleared it with no violation, so the final build allows that one track (``MAX_OVERFLOW=1`` in the Makefile's final-revision rule).

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-3)
     - Final (final-1)
   * - Setup slack, SS (ps)
     - +51.3
     - +35.1
   * - Hold slack, worst corner (ps)
     - +12.3
     - +10.9
   * - Clock latency, skew (ps)
     - 241, 35
     - 269, 25
   * - Static IR drop
     - 1.22%
     - 1.23%
   * - Power at the workload (mW)
     - 190.6
     - 192.0
   * - Mutants caught, all / control
     - 93% / 90%
     - 97% / 95%

The project's own checks pass on the final layout: the pin positions equal the base's reference, SLVT is 10.5%, the floorplan rules and M7 reservation hold against a 55% target, the clock spreads are 29.9 ps at the registers and 80.1 ps at the macros (SS), the four-state reset check and the scan shift simulation pass, and the routed netlist is proved equal to the patched RTL.
