Final revision utilization
==========================

The final revision routed at 58.3% in final-3, against the 55% that the Specification (Physical plan) plans for it in the frozen outline.
We made three attempts to bring it down, each judged at global route and then routed.
The base RTL, outline, pins and the base's routed layout were left as they were, and every change sits in ``eco/`` or in settings that only the final revision reads (``FINAL_SETTINGS`` in the Makefile).

The best routed layout came from the first attempt, 56.9% (7,884.1 um2 of 13,868.2 um2, 56.85%), and it is now the final revision (final-5).
55% is still missed, and signoff/pending keeps the row with that figure.

Where the area goes
-------------------

The class table in `area`_ shows what the final revision adds to the base.
The received-power unit alone is 618.5 um2 of synthesized logic and flip-flops (4.5 points), and its 1,153 flip-flops add 84 um2 more as scan flip-flops.
Of that, the sixteen accumulators are 912 flip-flops, 332 um2 as scan flip-flops (2.4 points), and the clock tree grew by 56 um2 (0.4 points) to reach their sixteen gated clocks.
The command decode and the wider response queue add 112 um2 to ``u_cfg``.
The outline allowed for about 560 um2 of new cells, and in final-3 the final revision routed 990 um2 more than the base.

Hold buffers were the largest item that the flow adds and the RTL does not ask for: 3,691 cells, 297 um2, in final-3.
Three quarters of them fed scan inputs, and only 444 fed macro inputs (35 um2), where the macros are already clocked 30 ps ahead of the registers (``CTS_MACRO_LEAD``).
Removing every hold buffer at the macros would have gained 0.25 points, so the macros' clock arrival was not pursued.

.. _area: area.rst

Attempt 1: scan order by clock net
----------------------------------

Cause.
The chains are stitched after global placement in location order, before the tree exists.
A shift step between two flip-flops on different leaves of the tree sees their skew, up to 30 ps, against a clock-to-output of about 20 ps at FF, so the hold repair at the tree and again at global route buffered most of those steps.
In final-3 a chain changed clock net at 5,299 of its 8,285 steps.

Change.
With ``SCAN_ORDER = clock`` the tree stage reorders each chain once the tree is built (``flow/scan_reorder.tcl``).
A chain keeps its flip-flops and its ends, and the flip-flops on one clock net are made to follow each other, in the order of their mean position in the old chain, so the chain still runs down one half of its slab and up the other.
The steps between clock nets fell to 677.
The port at the end of a chain is moved alone to the new last flip-flop, and buffers and inverters that served only the old order are removed (six in the final revision).
The scan shift simulation and the routed-netlist equivalence check trace the chains from the netlist and need no change.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-3
     - Attempt 1
   * - Hold buffers at the tree
     - 1,054
     - 330
   * - Hold buffers at global route
     - 2,350
     - 684
   * - Hold buffers after detailed route
     - 275
     - 139
   * - Utilization at global route
     - 58.2%
     - 56.9%
   * - Utilization, routed
     - 58.3%
     - 56.9%
   * - Setup at SS, routed (flow)
     - +29.7 ps
     - +27.8 ps
   * - Setup at SS, sign-off
     - +34.1 ps
     - +34.2 ps
   * - Hold, sign-off
     - +10.8 ps
     - +14.9 ps

The first version of the script moved the last pin before the port, and at the end of one chain that pin belonged to an inverter that also drove logic.
That layout routed at 57.0%, and the whole sign-off (final-4) failed equivalence on two registers of ``u_store`` and the gate-level runs with it.
Our own equivalence check of the routed netlist also refused it (no proof, exit 2), where it proves the layout of the corrected script.

Attempt 2: energy summed ahead of edge 13
-----------------------------------------

Cause.
The unit registered the four 31-bit squares at edge 13 and their sum at edge 14, 124 flip-flops where the sum needs 33.

Change.
On top of the first version of attempt 1 (57.0%), a copy of the patch summed the squares ahead of the edge-13 register and carried the sum to edge 14, so that a bin still reaches its accumulator at edge 15 and ``RSRP_DATA`` is unchanged.
Synthesis then had 8,202 flip-flops instead of 8,293 and 46 um2 less cell area.

Result.
The change moved the synthesized draw of the whole flat netlist, and the new draw missed the clock by 68 ps in synthesis's own layout estimate, where the old one met it with 2 ps to spare.
Setup repair then added 51 um2 more buffers and hold repair 45 um2 more, so the layout routed at 57.4%, worse than attempt 1.
The patch in ``eco/`` was left as it was.

Attempt 3: synthesis for area
-----------------------------

Cause.
After attempt 2, the synthesized netlist decided how much setup repair the layout needed, and repair took 377 um2 (rebuffered and remapped logic) in attempt 1.

Change.
The patched copy of attempt 2 was synthesized with ``SYNTH_GOAL=area``, and separately with ``SYNTH_TRIES=4``, which builds four draws and keeps the best by the estimate.
A higher effort (``SYNTH_EFFORT=high``) on the patch of final-3 rebuilt the same netlist, because synthesis kept its medium build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1, first version
     - Attempt 2
     - Attempt 3, goal area
     - Attempt 3, four tries
   * - Synthesized cell area (um2)
     - 6,749.3
     - 6,703.1
     - 6,716.8
     - 6,725.3
   * - Utilization at global route
     - 57.0%
     - 57.4%
     - 57.1%
     - 57.5%
   * - Utilization, routed
     - 57.0%
     - 57.4%
     - 57.1%
     - 57.5%
   * - Setup at SS, routed (flow)
     - +32.4 ps
     - +34.1 ps
     - +19.6 ps
     - +12.8 ps

Neither variant beat attempt 1, and the four routed results of the same function spread over 0.5 points.
That spread is the noise that synthesis's draw adds, and it is larger than what attempts 2 and 3 could gain.

Floorplan check
---------------

The floorplan check now holds a routed layout to 3 points under its target and 0.5 over it (Specification, Physical plan).
Run on final-3 before the attempts, it failed as it should:

::

    utilization 58.3% (routed, 52.0% to 55.5%)
    FAIL utilization 58.3% outside 52.0% to 55.5% when routed
    floorplan check: 1 failures

It fails on final-5 too (56.9%), and the base passes at 51.2%; placed, the base is at 48.5% against 45.3% to 48.8%.

What limits the final revision
------------------------------

The sixteen 57-bit accumulators, their sixteen gated clocks and the two 16-way selects of the received-power unit need about 3 points of the outline on their own.
The outline was sized for 8% more logic, and the measurement with its scan flip-flops, tree and repair came to 14% more routed area.
Reaching 55% would take about 260 um2 more off the final revision, which only a denser store for the accumulators (latches or a memory macro) could give.
A memory macro would change the macro count and the frozen floorplan, and a latch array takes the accumulators off the scan chains, so neither was tried in this outline.

The attempts ran in ``build/final-try`` with the committed flow and the settings named above (runs a1, a2, a3g and a3t), with the flow of commit 81723eb, and the corrected attempt 1 as run a1b.
Only attempt 1 was taken to sign-off, as final-4 and, corrected, final-5.
