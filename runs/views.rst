Views in a top
==============

We read each revision's hand-off views in a small top (``sloc_harness``), as the Integration notes describe in their section Views in a top, and compared the models with the routed block at SS and FF in the ``func`` and ``shift`` modes.
Every run read the frozen copies of the views and layouts in ``build/snap/harness-input/``, which come from the layouts of commit 6b80044 for both revisions.
For views-1 to views-4 the harness files were not yet committed, and the checkout stood at commit 5bf6a24.
The snapshot is named by the make variables of the check:

::

    make check-views check-views-bad -k \
        HARNESS_BASE_VIEWS=build/snap/harness-input/base/views \
        HARNESS_BASE_LAYOUT=build/snap/harness-input/base/12_final.odb \
        HARNESS_FINAL_VIEWS=build/snap/harness-input/final/views \
        HARNESS_FINAL_LAYOUT=build/snap/harness-input/final/12_final.odb

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Layout
     - Result
   * - views-1
     - ``make check-views-base`` on the snapshot
     - base, 6b80044
     - timing passes, route fails (0 of 32 bus nets on reserved tracks)
   * - views-2
     - ``make check-views-final`` on the snapshot
     - final, 6b80044
     - timing passes, route fails (0 of 32 bus nets on reserved tracks)
   * - views-3
     - ``make check-views-bad`` on the base snapshot
     - base, 6b80044
     - both negative cases fail the check for their own fault, so the target passes
   * - views-4
     - both checks on copies of the views whose M7 obstructions carry ``DESIGNRULEWIDTH 0.032``
     - base and final, 6b80044
     - both pass (32 of 32 bus nets on reserved tracks)

Timing
------

Every model figure is within the tolerance of 10 ps of the block's, on both revisions, in both modes and at both corners.
Hold and clock-to-output agree within 1.0 ps.
Setup at the inputs differs most, with the model up to 5.2 ps (base) and 6.5 ps (final) earlier than the block, in each case at FF on ``in_*``.
The ``out_*`` group also holds the setup and hold of ``out_ready``, and the scan group those of ``scan_in`` and the clock-to-output of ``scan_out``.

.. csv-table:: Base revision (views-1, layout of commit 6b80044), model / block in ps
   :header: "Mode", "Corner", "Group", "Setup", "Hold", "Clock to output, late", "Clock to output, early", "Largest difference"

   func, SS, ``in_*``, "192.4 / 194.2", "147.4 / 147.3", "", "", "-4.8"
   func, SS, ``out_*``, "136.6 / 140.8", "135.6 / 135.6", "479.9 / 479.4", "289.4 / 290.0", "-4.2"
   func, SS, ``rst_n``, "130.7 / 130.7", "119.4 / 119.4", "", "", "-0.1"
   func, SS, scan, "24.3 / 26.0", "150.6 / 150.3", "478.6 / 478.5", "334.9 / 335.2", "-2.9"
   func, FF, ``in_*``, "75.3 / 77.1", "97.1 / 97.0", "", "", "-5.2"
   func, FF, ``out_*``, "61.3 / 62.5", "84.3 / 84.3", "257.3 / 257.0", "163.2 / 163.4", "-2.2"
   func, FF, ``rst_n``, "94.5 / 94.6", "84.3 / 84.3", "", "", "-0.1"
   func, FF, scan, "-24.5 / -23.0", "100.2 / 100.0", "245.2 / 245.3", "184.9 / 185.0", "-3.1"
   shift, SS, ``in_*``, "192.4 / 194.2", "147.4 / 147.3", "", "", "-4.8"
   shift, SS, ``out_*``, "136.6 / 140.8", "135.6 / 135.6", "479.9 / 479.4", "289.4 / 290.0", "-4.2"
   shift, SS, ``rst_n``, "106.3 / 106.3", "119.4 / 119.4", "", "", "-0.1"
   shift, SS, scan, "24.3 / 26.0", "150.6 / 150.3", "478.6 / 478.5", "334.9 / 335.2", "-2.9"
   shift, FF, ``in_*``, "75.3 / 77.1", "97.1 / 97.0", "", "", "-5.2"
   shift, FF, ``out_*``, "61.3 / 62.5", "84.3 / 84.3", "257.3 / 257.0", "163.2 / 163.4", "-2.2"
   shift, FF, ``rst_n``, "56.4 / 56.5", "69.0 / 69.0", "", "", "-0.1"
   shift, FF, scan, "-24.5 / -23.0", "100.2 / 100.0", "245.2 / 245.3", "184.9 / 185.0", "-3.1"

.. csv-table:: Final revision (views-2, layout of commit 6b80044), model / block in ps
   :header: "Mode", "Corner", "Group", "Setup", "Hold", "Clock to output, late", "Clock to output, early", "Largest difference"

   func, SS, ``in_*``, "168.1 / 171.6", "177.2 / 177.2", "", "", "-5.6"
   func, SS, ``out_*``, "133.7 / 133.8", "150.7 / 150.6", "499.5 / 499.0", "321.4 / 322.0", "-0.9"
   func, SS, ``rst_n``, "128.5 / 128.6", "148.1 / 148.1", "", "", "+0.0"
   func, SS, scan, "-32.7 / -31.2", "173.1 / 172.5", "479.2 / 478.8", "338.6 / 338.9", "-3.8"
   func, FF, ``in_*``, "66.8 / 69.7", "111.0 / 110.6", "", "", "-6.5"
   func, FF, ``out_*``, "51.6 / 51.7", "95.7 / 95.7", "271.0 / 270.9", "179.8 / 180.1", "-0.4"
   func, FF, ``rst_n``, "86.3 / 86.4", "93.0 / 93.0", "", "", "+0.0"
   func, FF, scan, "-47.7 / -46.8", "117.6 / 117.2", "262.7 / 262.4", "191.2 / 191.3", "-4.3"
   shift, SS, ``in_*``, "168.1 / 171.6", "177.2 / 177.2", "", "", "-5.6"
   shift, SS, ``out_*``, "133.7 / 133.8", "150.7 / 150.6", "499.5 / 499.0", "321.4 / 322.0", "-0.9"
   shift, SS, ``rst_n``, "105.3 / 105.3", "148.1 / 148.1", "", "", "+0.0"
   shift, SS, scan, "-32.7 / -31.2", "173.1 / 172.5", "479.2 / 478.8", "338.6 / 338.9", "-3.8"
   shift, FF, ``in_*``, "66.8 / 69.7", "111.0 / 110.6", "", "", "-6.5"
   shift, FF, ``out_*``, "51.6 / 51.7", "95.7 / 95.7", "271.0 / 270.9", "179.8 / 180.1", "-0.4"
   shift, FF, ``rst_n``, "48.7 / 48.7", "92.6 / 92.6", "", "", "+0.0"
   shift, FF, scan, "-47.7 / -46.8", "117.6 / 117.2", "262.7 / 262.4", "191.2 / 191.3", "-4.3"

The wrapper itself meets timing against the models with an ideal clock: in views-1 the setup WNS is +226.2 ps at SS and the hold WNS +25.0 ps at FF in ``func``, and in views-2 +270.7 ps and +24.3 ps.

Routing
-------

The wrapper routed with no violation, yet no bus net crossed the block:

::

    detailed route: 0 violations
    router check: 0 violations
    wiring: 0 faults
    shapes on the abstract's obstructions: 0
    bus nets over the block on reserved M7 tracks: 0 of 32
    Error: harness.tcl, 220 harness route: 32 of 32 bus nets not over the block on reserved M7 tracks

Each net ran down the west or the east edge of the block instead, on M7 just outside it or on M3 and M5 within its 1.08 um edge margin, where the abstract has no obstruction on those layers.
The final revision routed alike.
The cause is in the abstract.
Its M7 obstructions are the block's wires on the two tracks between reserved ones, merged into shapes 0.096 um wide.
The M7 spacing table asks 0.072 um beside a shape of 0.033 um or wider, and the abstract leaves 0.032 um, so the router can't use a reserved track beside them.
Marking those obstructions ``DESIGNRULEWIDTH 0.032``, the width of the block's own wires there, was enough (views-4).
The copies were made by ``scripts/harness_bad_views.py --rule-width M7 0.032`` into ``build/harness/base/trial/views`` and ``build/harness/final/trial/views``, and checked with ``HARNESS_BASE_OUT`` and ``HARNESS_FINAL_OUT`` set to a ``trial/check`` folder beside them:

::

    detailed route: 0 violations
    router check: 0 violations
    wiring: 0 faults
    shapes on the abstract's obstructions: 0
    bus nets over the block on reserved M7 tracks: 32 of 32
    harness route: pass

The views stage now writes the abstract's M7 obstructions with that rule.

Negative cases
--------------

``make check-views-bad`` runs the whole check on two copies of the base views, and passes only if each fails for its own fault (views-3):

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - What the check reported
   * - arc
     - ``setup_rising`` group of ``in_a0[5]`` taken out of ``sloc_func_ss.lib``
     - ``func ss: in_a0[5] setup rise: no arc in the model, block -28.8 ps`` and the same for fall
   * - abstract
     - the 921 M7 obstructions replaced by one over the core
     - ``harness route: 30 of 32 bus nets not over the block on reserved M7 tracks``

In views-3 the abstract case failed for the same reason as the delivered abstracts, so it showed that the route check can fail, but not that it tells the two apart. With the mended abstracts it does (views-6 to views-8).
Two nets did cross there, on reserved tracks in the block's 1.08 um edge margin, which the obstruction over the core leaves open and the delivered abstract does not.

Views of the current layouts
----------------------------

The views were then written again from the current layouts, the base unchanged since 6b80044 and the final revision of final-5 (commit 0f5c435), with the M7 rule in place.
The first run of the final revision's views (views-5) left one router fault in the top, an M4 spacing fault beside the east pin ``out_a1[28]``:

::

    detailed route: 1 violations
    violation type: Metal Spacing
        srcs: net:out_a1[28] inst:u_sloc
        bbox = (187.2420, 65.7360) - (187.3260, 65.7600) on Layer M4

The abstract writer grows shapes by ten spacings to merge them, and in the final revision the merged shapes closed to 0.024 um below that pin, where the top's pin access put its own metal.
With the growth at three spacings (``ABSTRACT_BLOAT``, views stage), the abstract follows the block's wires more closely (11 MB in place of 2.3 MB), and both revisions route clean.
One spacing kept the pins clear too, but four bus nets then left the reserved tracks, and the abstract grew to 52 MB.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Timing, largest difference
     - Route
     - Result
   * - views-6
     - base, abstract at three spacings
     - 5.2 ps (setup at ``in_*``, FF)
     - 0 violations, 32 of 32 bus nets on reserved tracks
     - pass
   * - views-7
     - final, final-5, abstract at three spacings
     - 6.4 ps (setup at ``in_*``, FF)
     - 0 violations, 32 of 32 bus nets on reserved tracks
     - pass
   * - views-8
     - ``make check-views-bad`` on the base views of views-6
     - the arc case fails on the missing setup arc of ``in_a0[5]``
     - the abstract case fails with 32 of 32 bus nets off the reserved tracks
     - both negative cases fail the check, so the target passes

The wrapper met timing against the models with an ideal clock in both (views-6: setup WNS +479.4 ps at SS, hold WNS +24.9 ps at FF in ``func``; views-7: +467.2 ps and +24.1 ps).
Hold and clock-to-output figures agree within 1 ps, as in views-1 and views-2.
The release run repeats ``make check-views`` on the views that it hands off.

Abstract over the whole outline
-------------------------------

The abstract obstructed M1 to M6 shape by shape, as the block's wires grown by three spacings and merged, and carried the six implant layers as obstructions too.
A top router could wire through the gaps on layers that the block owns, and the harness never tried, because its bus was held to M7.
Runs views-9 to views-11 stood at commit 8eb1d1f with the changes of this section, which were committed after them.

Crossing case
~~~~~~~~~~~~~

The wrapper now has 64 more flop pairs whose nets can route on M2 to M7 like any top net:

* 32 pairs west and east of the block, one pair to a row over the block's height;
* 32 pairs south and north of it, between the bus columns and three rows further out than the bus flops.

The short way between the two flops of a pair lies through the block.
After routing, every wire and via box of these nets that lies inside the block outline is counted, unless it is on M7 within the width of a reserved track.
The check prints ``harness crossing: pass`` or ``harness crossing: fail`` with the count, and ``make check-views-base`` and ``make check-views-final`` fail when it fails.

Change
~~~~~~

The views stage now draws the obstructions of M1 to M7 itself, as one cover over the whole outline with these openings:

* around each pin on its own layer, by the layer's spacing beside a wide shape (0.072 um on M4 and M5), so the top's wire comes in from the edge;
* on M7, one spacing (0.032 um) each side of every reserved track, with ``DESIGNRULEWIDTH 0.032`` as before.

On M7 the strips between reserved tracks are those of the old abstract, with one more at the east edge (176.896 to 176.958 um), where the old abstract left a non-reserved track inside the outline open.
M8 and M9 keep the writer's merged shapes, where a top's supply grid meets the block, and no implant or cut layer is written.
The writer's own ``-bloat_occupied_layers`` was tried first.
It gives one rectangle over the die on every layer in use, M8, M9 and the six implant layers included, and leaves the M4 and M5 pins inside those rectangles with no opening.
Since M1 to M7 no longer come from the writer's shapes, its growth factor changes nothing.
The abstract written at the default of ten spacings was equal byte for byte to the one at three, so ``ABSTRACT_BLOAT`` was removed.
Both revisions get the same abstract, and two runs of the views stage wrote it equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Abstract
     - Size (bytes)
     - Rectangles in OBS
     - Of them on M1 to M6
     - Of them on implant layers
   * - release 1.0, base
     - 10,626,784
     - 255,175
     - 211,332
     - 42,785
   * - release 1.0, final
     - 11,133,604
     - 267,874
     - 217,596
     - 49,220
   * - new, base and final
     - 85,457
     - 1,281
     - 222
     - 0

The views stage wrote the same netlist, timing models and parasitics from the base layout as release 1.0 did, byte for byte, so only the abstract changed there.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Abstract and layout
     - Crossing case
     - Rest of the check
   * - views-9
     - new, on the base layout and on the final revision's layout of release 1.1 (``make check-views``)
     - pass in both, 0 shapes inside the outline, 32 of 32 south-north nets over the block on reserved M7 tracks
     - pass in both, 0 violations, 32 of 32 bus nets on reserved tracks, models within 5.2 ps (base) and 3.8 ps (final)
   * - views-10
     - release 1.0's hand-off, as run release-1 wrote it, each with its own routed layout
     - fail, 10,083 shapes (base) and 10,884 shapes (final) of all 64 nets inside the outline
     - 3 (base) and 1 (final) router violations, and 25 and 15 of 32 bus nets on reserved tracks once the crossing nets are in the wrapper; models within 10 ps
   * - views-11
     - ``make check-views-bad`` on the new base views
     - the cover case fails the crossing check alone
     - the arc and abstract cases fail for their own faults, so the target passes

Run views-10 read the hand-off folder of run release-1 and the routed final layout of release 1.0 (DEF SHA-256 beginning a842cdf7), kept outside the build folder:

::

    make check-views-final HARNESS_FINAL_VIEWS=<release-1 hand-off>/final \
        HARNESS_FINAL_LAYOUT=<release 1.0 final layout>/12_final.odb HARNESS_FINAL_OUT=...

    bus nets over the block on reserved M7 tracks: 15 of 32
    harness crossing: fail (10884 shapes of 64 nets inside the block outline off the reserved M7 tracks)
    harness check: fail (route crossing)

On the new abstract, for both revisions:

::

    detailed route: 0 violations
    bus nets over the block on reserved M7 tracks: 32 of 32
    nets across the block: 64 of 64 routed, 0 shapes of 0 nets inside the outline off the reserved M7 tracks, 32 of 32 south to north over the block on reserved M7 tracks
    harness crossing: pass
    harness route: pass
    harness check: pass

The nets inside the release-1.0 outline ran on M2 to M6 and their vias, west to east and south to north alike, and with them in the wrapper some bus nets left the reserved tracks.
With the new abstract the west-east nets go round the block, and the wrapper's setup WNS at SS in ``func`` is +244.8 ps on the base, against +479.4 ps with the release-1.0 abstract.
That slack is reported, not compared.

``make check-views-bad`` now has a third case, built by ``scripts/harness_bad_views.py --open-band M4 76.0 78.0``, which opens a 2 um band across the whole block in the M4 cover:

::

    sloc.lef: 9 obstructions on M4 opened from 76.0 to 78.0 um across the block
    inside the block: west_east[7], shapes on M4: 1
    harness crossing: fail (19 shapes of 19 nets inside the block outline off the reserved M7 tracks)
    negative case cover: the check failed on nets across the block

Nineteen west-east nets took the band straight across, while the route, the bus and the timing passed.
In the abstract case the M7 obstruction over the core also left its 1.08 um edge margins open, and 7 south-north nets ran there on M7 off the reserved tracks, so that case now fails the crossing check as well as the bus.

Not checked
-----------

* The top's shapes against the block's real layout, as opposed to its abstract. Up to views-8 the abstract left the block's west edge margin open on M3 and M5, and 18 runs of bus wire longer than 5 um lay there in views-1. The cover of views-9 closes that margin.
* A top that reaches a pin other than by a wire on the pin's layer from outside the block. The cover leaves no room for a via onto a pin, and the harness reaches each pin from outside.
* M8 and M9, which keep the writer's merged shapes. The harness routes on M7 and below.
* Power: the wrapper has no supply grid, and the block's M9 pins are not joined.
* The block's clock latency as the model carries it (one earliest and one latest value) against a real top clock tree, and crosstalk between the top's M7 bus and the block.
* Sign-off of the wrapper; only the router's own checks ran on it.
