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
     - 55,194
   * - Utilization, routed
     - 51.2%
     - 58.3%

The measurement's sixteen 57-bit accumulators and its pipeline account for 1,274 of the new flip-flops, so the logic grew by 12% against the 8% that the outline was sized for.
The routed final revision therefore lands at 58.3%, above the planned 55%; it still routes with no violation and meets timing.

Global route
------------

Global routing left one track over capacity at one gcell (M6, over the sine table's pin strip) at each of the three uniform layer adjustments the stage tries:

::

    global route at M2-M7 0.15: overflow of 2 tracks on 2 gcells
    global route at M2-M7 0.2: overflow of 3 tracks on 3 gcells
    global route at M2-M7 0.1: overflow of 1 tracks on 1 gcells

Routability-driven global placement did not move it.
Over the sine table the supply via stacks already take part of M6, and the uniform derating took more, while M6 carries only 30% of the signal demand elsewhere.
Runs final-1 and final-2 allowed that one track, which detailed routing cleared with no violation.
From commit f1048b9 the stage tries a fourth set last, with M6 at full capacity, and the final revision routes globally with no overflow:

::

    global route at M2-M5 0.15 M6 0 M7 0.15: overflow of 0 tracks on 0 gcells

The base revision still routes with the first set, and its layout stayed the same byte for byte.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.034092 hold_slack_ns=0.010775 cell_area_um2=8086.9 power_mw=192.07

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-4)
     - Final (final-3)
   * - Setup slack, SS (ps)
     - +51.3
     - +34.1
   * - Hold slack, worst corner (ps)
     - +12.3
     - +10.8
   * - Clock latency, skew (ps)
     - 241, 35
     - 270, 26
   * - Static IR drop
     - 1.22%
     - 1.23%
   * - Power at the workload (mW)
     - 190.6
     - 192.1
   * - Mutants caught, all / control
     - 93% / 95%
     - 97% / 100%

The project's own checks pass on the final layout: the pin positions equal the base's reference, SLVT is 10.7%, the floorplan rules and M7 reservation hold against a 55% target, the clock spreads are 30.9 ps at the registers and 79.8 ps at the macros (SS), the four-state reset check and the scan shift simulation pass, and the routed netlist is proved equal to the patched RTL.

Scan order by clock (final-5)
-----------------------------

From commit 0f5c435 the final revision reorders its scan chains by clock net once the tree is built, which took its hold buffers from 3,691 to 1,162 and its routed utilization from 58.3% to 56.9% (Final revision utilization, attempt 1).
The whole sign-off of that layout (final-5) passed every check but ``record``, whose cell area moved by more than its 2% from the recorded figure:

::

    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  goals        3 of 3 items passed
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 7884.1, recorded as 8086.9 (within 162)
    figures: setup_slack_ns=0.034151 hold_slack_ns=0.014853 cell_area_um2=7884.1 power_mw=191.62

The figures are recorded anew by the release run.
The own checks pass on it (pin positions, SLVT 7.7%, clock spreads of 29.2 ps at the registers and 81.1 ps at the macros at SS, routed-netlist equivalence), except the floorplan check, which holds it to 55% and fails at 56.9%.
