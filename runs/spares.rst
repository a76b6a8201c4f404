Spare cells and the base's measures (release 1.2)
=================================================

Both revisions now carry spare-cell groups, placed by ``flow/spares.tcl`` as stage ``6_spares`` between global placement and scan stitching.
The Specification, section Spare cells, derives the mix and count.
Before the spares went in, the base took the four measures that the final revision had taken in release 1.1, so that its spares fit inside its routed band of 48.0% to 51.5%.

Base measures at global route (m1 to m4)
----------------------------------------

Each measure ran alone on the base of release 1.1 (no spares), from the stage it changes, with the other settings as they were.
The figures are the utilization and slack of ``10_grt`` (flow extraction, after the repair at global route).

.. list-table::
   :header-rows: 1

   * - Run
     - Measure
     - Cells
     - Area (um2)
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
   * - release 1.1
     - none
     - 48,762
     - 7,084.7
     - 51.1%
     - +35.8
     - +11.2
   * - m1
     - scan chains regrouped by clock net after the tree
     - 47,021
     - 6,961.4
     - 50.2%
     - +21.1
     - +15.0
   * - m2
     - ``scan_en`` over three periods in the layout SDC
     - 48,078
     - 7,059.6
     - 50.9%
     - +30.3
     - +15.0
   * - m3
     - no buffers kept from the placer's early timing passes
     - 47,651
     - 7,029.3
     - 50.7%
     - +29.8
     - +15.0
   * - m4all
     - all four, routed (the finishing hold round acts on the routed block)
     - 45,665
     - 6,871.8 routed
     - 49.6% routed
     - +23.1 routed
     - +15.5 routed

The scan order gave most, as it did in the final revision (123 um2 of hold buffers at scan inputs).
The setup figures at global route are lower with every measure, because each leaves fewer buffers from the early repairs, but all stay positive, and the routed base signs off at +44.7 ps.
The four measures are now the flow's defaults for every revision: ``SCAN_ORDER = clock``, ``PLACE_KEEP_RESIZE = 0`` and ``ROUTED_HOLD_FINISH = 15.5`` in the flow's make files, and the layout SDC ``constraints/layout/flow.sdc``.
Revision settings that still differ (the units that get logic groups, the utilization target) are chosen in the Makefile by the build folder, so a target that builds into ``build/final`` builds the final revision however make is called.

Spare insertion (sp1, sp2)
--------------------------

The stage finds each unit's registers (``u_cfg.*``, ``u_peer.r4_*``, ``u_egress.*`` and in the final revision ``u_rsrp.*``), splits them into four slices from west to east, and places a logic group at the centre of each, within 6 um.
Buffer groups go on a 20 um grid over the central band and along each pin channel.
Groups are fixed and sit on free row spans, away from taps and macros, and detailed placement legalizes the logic around them.
In release 1.7 the low-power version's first layout (build of run release-10) stopped at this stage with no room for ``spare_peer_0``: the centre of its slice, (23.8, 89.2) um, fell on the sine table, whose registers sit around it, and the nearest free row lay 7 um away.
A group that finds no room now searches again within twice and four times the reach, and ``spare_peer_0`` of the low-power version was placed within 12 um (commit 9df9b09).
Every other group of every revision still finds room within 6 um, so their layouts are unchanged by it.

The first run (sp1) was signed off and failed one check on the base:

::

    FAIL  parasitics   0 of 3 items passed
          fail SS: 61 of 51305 loaded nets have no or partial parasitics (unrouted or open?): spare_band_0_0_tie, ...

The 61 nets were the groups' tie nets, routed and present in the SPEF.
Each had the name of its own tie cell (``spare_band_0_0_tie``), and the SPEF's name map then gave one name to a net and an instance.
The tie nets are now named ``<group>_low`` (sp2), which changed no shape, and the check passes.
The same run showed that spare nets must not carry a dont-touch mark where the scan stitching reconnects them: the first stitching stopped with ODB-0372 on the spare flip-flops' SI pins, which are now left open until stitching.

.. list-table:: Routed utilization with spares (sp2, signed off in release-4)
   :header-rows: 1

   * - Revision
     - Placed
     - Routed
     - Spare cells
     - Band or target
   * - base
     - 48.3%
     - 49.9% (6,917.4 um2)
     - 523, 36.1 um2
     - 48.0% to 51.5%
   * - final
     - 54.9%
     - 57.1% (7,913.6 um2)
     - 583, 41.5 um2
     - 55% (open)

The placed allowance of CI's floorplan check is now 1.6 points (48.3% placed, 49.9% routed), down from 2.7.

Area by class, before and after
-------------------------------

``make area-report`` on release 1.1's layouts (area-1 and area-3, runs/area.rst) and on sp2.

.. list-table::
   :header-rows: 1

   * - Class (um2)
     - Base 1.1
     - Base 1.2
     - Final 1.1
     - Final 1.2
   * - Clock tree buffers
     - 91.7
     - 94.9
     - 152.0
     - 147.0
   * - Spare cells
     - 0
     - 36.1
     - 0
     - 41.5
   * - Hold buffers, macro inputs
     - 80.0
     - 27.6
     - 16.1
     - 63.4
   * - Hold buffers, scan inputs
     - 162.6
     - 22.4
     - 33.9
     - 31.5
   * - Hold buffers, register inputs
     - 46.6
     - 55.5
     - 55.0
     - 41.3
   * - Hold buffers, other logic and ports
     - 0.8
     - 7.7
     - 1.6
     - 5.3
   * - Setup repair buffers
     - 246.7
     - 139.7
     - 167.9
     - 174.3
   * - Slew and load buffers
     - 2.4
     - 79.9
     - 89.4
     - 87.5
   * - Remapped logic
     - 61.3
     - 91.5
     - 67.6
     - 68.2
   * - Synthesized cells taken out
     - -80.2
     - -122.2
     - -120.6
     - -123.5
   * - **Routed standard cells**
     - **7,096.8 (51.2%)**
     - **6,917.4 (49.9%)**
     - **7,839.7 (56.5%)**
     - **7,913.4 (57.1%)**

- Base: the measures took 280 um2 off the hold and setup repairs, of which the spares took back 36 um2.
- Final: 74 um2 more than release 1.1, 41.5 um2 of it the spares.
  Hold buffers at macro inputs rose by 47 um2.
  The buffer groups in the pin channels sit in the rows beside the macro pins, where those hold buffers go, and that is the likely cause.
  A final revision without channel groups was not run, so the cause is not confirmed.

Timing at sign-off
------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup SS, 1.1
     - Setup SS, 1.2
     - Hold, 1.1
     - Hold, 1.2
   * - base
     - +51.3 ps
     - +44.7 ps
     - +12.3 ps
     - +9.0 ps
   * - final
     - +43.8 ps
     - +26.3 ps
     - +15.4 ps
     - +15.1 ps

- Base hold is now set by the input ``in_a1[3]`` into ``u_ingress.r1_a1[3]`` at FF (2 stages, one buffer).
  The flow's finishing hold round sees that end above 15.5 ps, because the flow times inputs without the sign-off's driving cell, so the round leaves it.
- The final's worst setup path is now ``rst_n`` through its fanout tree to the chip enable of a store macro (11 stages, 9 added by repair).
  The reset tree was rebuilt around the spare groups and is 17.5 ps slower there.
  Both stay above 0, and neither was tuned further in this release.
- The release run's clock check then found the memories' clock arrivals at SS spread over 107.4 ps in the base and 103.3 ps in the final revision, over the 94 ps limit (64.7 ps in release 1.1's base). The peer tables at the west end are clocked last. The spare groups around them and the base's new scan order are the changes, and which of them moved the tree was not isolated. Release 1.3 changed the way the memories are hung on the tree and brought the spread to 25.5 ps and 34.5 ps (runs/clock_tree.rst).
