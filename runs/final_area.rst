Final revision utilization
==========================

The final revision routed at 58.3% in final-3, against the 55% that the Specification (Physical plan) plans for it in the frozen outline.
We made three attempts to bring it down, each judged at global route and then routed.
The base RTL, outline, pins and the base's routed layout were left as they were, and every change sits in ``eco/`` or in settings that only the final revision reads (``FINAL_SETTINGS`` in the Makefile).

In release 1.0 the best routed layout came from the first attempt, 56.9% (7,884.1 um2 of 13,868.2 um2, 56.85%, final-5).
Release 1.1 looked into four more causes (`Release 1.1`_), and the final revision now routes at 56.5% (7,840.1 um2, final-8).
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

What limited the final revision in release 1.0
----------------------------------------------

The sixteen 57-bit accumulators, their sixteen gated clocks and the two 16-way selects of the received-power unit need about 3 points of the outline on their own.
The outline was sized for 8% more logic, and the measurement with its scan flip-flops, tree and repair came to 14% more routed area.
Reaching 55% would take about 260 um2 more off the final revision, which only a denser store for the accumulators (latches or a memory macro) could give.
A memory macro would change the macro count and the frozen floorplan, and a latch array takes the accumulators off the scan chains, so neither was tried in this outline.

The attempts ran in ``build/final-try`` with the committed flow and the settings named above (runs a1, a2, a3g and a3t), with the flow of commit 81723eb, and the corrected attempt 1 as run a1b.
Only attempt 1 was taken to sign-off, as final-4 and, corrected, final-5.

Release 1.1
-----------

Release 1.1 started from final-5 (56.85%) and looked at what the flow adds to the synthesized netlist: setup repair, the clock tree, the received-power unit's structure, and hold buffers.
Every idea was judged at global route on the synthesized netlist of final-5, which no change of this release touched.
The changes that were kept sit in ``FINAL_SETTINGS`` and in ``constraints/final/flow.sdc``, which only the final revision reads, and the base layout stayed equal byte for byte (DEF ``96e403b8``, GDS ``4c92baf2``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change on top of final-5
     - Global route
     - Routed
     - Setup at SS, flow (ps)
   * - final-5
     - none
     - 56.8%
     - 56.85%
     - +27.8
   * - b1
     - scan_en timed over three periods
     - 56.7%
     - -
     - +28.4 (global route)
   * - b2
     - b1, and the router's own setting that gives setup slack beyond the target to area
     - 56.9%
     - -
     - +15.9 (global route)
   * - b3
     - b1, and timing-driven placement keeps none of its buffers
     - 56.5%
     - 56.5%
     - +39.3
   * - b4
     - b3, and a hold margin of 5 ps at global route instead of 15
     - -
     - 56.5%
     - +39.4
   * - b5
     - b3, and the router's own placement of registers by clock
     - 56.8%
     - -
     - -

The cells that the flow adds, by class at global route (um2, from the stage's DEF by the class names of `area`_; the routed class table of b3 is area-3 there):

.. list-table::
   :header-rows: 1

   * - Class
     - final-5
     - b1
     - b2
     - b3
     - b4
     - b5
   * - Clock tree
     - 148.2
     - 146.1
     - 141.9
     - 152.0
     - 152.0
     - 136.9
   * - Hold buffers
     - 82.3
     - 101.8
     - 133.5
     - 102.9
     - 99.9
     - 134.2
   * - Setup repair buffers
     - 291.1
     - 266.8
     - 269.3
     - 167.9
     - 167.9
     - 201.8
   * - Slew and load buffers
     - 2.1
     - 0.7
     - 3.2
     - 89.4
     - 89.4
     - 92.3
   * - Remapped logic
     - 45.9
     - 72.2
     - 46.3
     - 67.5
     - 67.5
     - 79.7
   * - Standard cells
     - 7,873.9
     - 7,857.7
     - 7,897.2
     - 7,836.2
     - 7,833.2
     - 7,872.0

Runs b1 to b5 ran in ``build/final-try`` at commit a10ba8b with the settings named, the flow changes of b3 being those of commit 8eb1d1f.
b3 became the final revision.
Its first sign-off, final-6, failed, and after the fix below final-7 passed (SIGNOFF PASS, 30 checks).
Final-8 is final-7 with a finishing hold round (section Final-8 against final-5), and it is the final revision of release 1.1.

Setup repair
~~~~~~~~~~~~

Final-5 held 3,622 setup repair buffers (291.1 um2) on 1,513 driving nets.
One net took a quarter of them: ``scan_en``, with 662 buffers (71.5 um2) below its port.
After it no net had more than 20 buffers (1.9 um2), and the 100 nets with the most held 45% of the area.
The rotation factor's registers, whose path to the lanes' half-products was the worst at sign-off, drove 30 of them (1.9 um2), so the factor is a timing cause, not an area one.
By the unit of the registers that they feed, the buffers went to the lanes (122 um2, the ``scan_en`` tree among them), egress (56 um2), the store (32 um2), the peer table (30 um2) and the received-power unit (19.5 um2).

``scan_en`` was the one cause of size.
The layout timed it like a functional input, within one period less its 470 ps of input delay, while both sign-off modes hold it constant.
It changes only between shift and capture, at the 5,000 ps shift clock with inputs up to 2,000 ps late, so a change has 2,972 ps to reach every scan flip-flop.
The final revision's layout constraints now give it three periods (2,325 ps after the same input delay and uncertainty), with the hold check on the same edge as before.
``make check-scan-enable`` times every path from the port in the shift mode with ``scan_en`` free, at SS and FF, for both revisions.
The final revision passes with +2,063.9 ps of setup slack and +111.0 ps of hold slack at SS.
With the input delay raised to 4,800 ps the check failed, with -437.0 ps.
In b1 the enable's tree fell from 678 buffers (73.3 um2) to 436 (46.5 um2).
Hold and remapped cells moved by as much the other way, so b1 gained only 0.1 points at global route.

Timing-driven placement added 275 um2 of buffers and sizing (3.75%) at its first timing pass, at an overflow of 0.3, and kept them, although the cells then moved far from where the pass had seen them.
With ``PLACE_KEEP_RESIZE = 0`` (the placer's ``-keep_resize_below_overflow 0``) it keeps none, and the repairs run on the legal placement.
In b3 the setup repair buffers fell from 3,294 to 2,320 (266.8 to 167.9 um2), while the slew and load repair after detailed placement added 708 buffers (89.4 um2) that the placer had built before, 223 of them in the ``scan_en`` tree.
Net of both, b3 gained 0.2 points over b1 and routed with +39.3 ps of setup slack in the flow, 11.5 ps more than final-5.

Giving slack back was tried three ways, and none gained area:

* ``repair_timing -recover_power 100`` on the routed database of final-5, with setup margins of 0, 5 and 15 ps, changed no cell.
* The router's own routed repair with its recovery pass resized 5,413 cells for 0.1% of the area (about 21 um2) at a cost of 9.5 ps of setup, and undid the round as not worth it.
* The router's own setting that gives slack beyond the target to area, in every repair of b2, brought global route to +15.9 ps, but hold repair then added 375 more buffers, and b2 landed at 56.9%.

So no recovery stage was added, and the setup margins of the flow stay as they were (15 ps at the tree and at global route).

Clock tree
~~~~~~~~~~

Final-5 had 691 tree buffers (148.2 um2) against the base's 460 (91.7 um2), and final-7 has 779 (152.0 um2).
The sixteen accumulators explain about half of the growth.
The placer lays them out bit by bit, since bit k of all sixteen shares ``new_value[k]`` and the two selects, so each accumulator's 57 flip-flops spread over about 45 um by 45 um around their gates.
Each gated clock then needs 5 to 10 buffers, 16 x 1.6 um2 in final-5.
The other half is balancing: the final revision's registers are clocked 36 ps later at SS than the base's (mean 301.6 ps against 265.7 ps), and the root took 120 buffers against 73, since every branch is delayed to the latest.
Gated groups that span the die, such as the store's write pipeline (140 flip-flops, 31 buffers), were padded more than in the base.

Run b5 placed registers by their clock with a setting of the router's own.
The tree fell to 625 buffers (136.9 um2), but hold buffers rose from 1,279 to 1,657 and setup, slew and load repair by 37 um2, and global route came to 56.8%.
Grouping each accumulator in a fence of its own would shorten its clock net and lengthen 57 data nets to each of the two selects.
The tree of the sixteen accumulators is about 27 um2 (0.2 points), less than the spread between runs, so no fence was tried.

Received-power unit and response queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was not changed, for these reasons:

* One select for update and read would have to serve both in the same cycle.
  Bins reach the update select in every cycle of a symbol, and a read command can come in any cycle and is answered in that cycle's push to the response queue.
  Sharing would stall one of them, which changes the timing at the ports.
* The response queue holds four entries, and four ``RSRP_READ`` commands in a row fill it with four readings when ``out_ready`` is low.
  A reading held beside the queue could serve only one, and a second read would then have to be refused or delayed.
  Each reading clears its accumulator when it is taken, so it can't be read again later either.
* The holding register at edge 14 (57 flip-flops, about 21 um2 as scan flip-flops) exists because a 16:1 select of 57 bits and a 40-bit add missed the cycle in synthesis (eco/README.rst).
* Synthesis already builds the four squares in about half a multiplier each.
  A folded squarer written out bit by bit came to 53.7 um2 against 41.2 um2 for ``r * r`` in a trial synthesis of one square with its registers.

Hold buffers
~~~~~~~~~~~~

Final-7 has 1,328 hold buffers (106.6 um2): 677 at register inputs, 426 at scan inputs, 205 at macro inputs and 20 elsewhere.
Most of those at register inputs serve two groups of short paths: about 210 from the input ports to ingress registers, and about 220 between tap registers.
A hold margin of 5 ps at global route instead of 15 (b4) left the routed area within 3 um2 of b3, because the hold repair of the routed block then buffers the same ends.
All hold buffers together are 0.8 points, so this direction could not close the gap.

Sign-off and the port's name
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first sign-off of b3 (final-6) failed its structure, equivalence and RTL checks on ``out_valid``: one combinational loop, a net with drivers that can fight, and 26 registers whose next states differed.
Without the placer's early buffers, ``out_valid`` reached the tree stage still driven on a net with the port's own name and read inside the block.
The stage gave the port a buffer on a net of its own and left the inner net with the port's name, which the sign-off read from the DEF as the port, with two drivers and a loop through the buffer.
Our equivalence check, which reads the Verilog netlist, proved the same layout, because the netlist writer renamed the inner net.
The tree stage now renames such a net (``port_load_out2``), and final-7 passed.
Neither base layout nor final-5 had a net named after a port but not on it, so the change leaves them as they were.

Final-8 against final-5
~~~~~~~~~~~~~~~~~~~~~~~

Final-7's hold slack at sign-off was +14.3 ps, 0.6 ps under release 1.0's +14.9 ps.
Its worst path, ``u_peer.p5_entry[86]`` to the scan input of ``u_peer.p5_a1[2]`` at FF, has one cell and no buffer, and the routed block's hold repair left it, since it was above that repair's margin of 5 ps.
Raising that margin buffered every end near it as well: at 16 ps the routed repair added 787 cells (49 at 5 ps) and took the final revision to 57.0%, at 6 ps it added 77 and left the worst at +14.4 ps in the flow, and a second repair round at 15.5 ps added 670.
Yet only five ends were under 16 ps at FF after the first round, and one under 14.9 ps.
So the final revision's routed stage now ends with a finishing round (``ROUTED_HOLD_FINISH = 15.5``) that puts one BUFx2 at each end still under 15.5 ps and routes the changed nets again.
The margin is release 1.0's +14.9 ps and 0.6 ps for the sign-off, which read 0.1 ps under the flow on final-7, and for the rerouted nets.
In final-8 the round buffered three scan inputs, and hold at sign-off came to +15.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - final-5 (release 1.0)
     - final-7
     - final-8
   * - Routed standard cells (sign-off)
     - 52,664, 7,884.1 um2
     - 51,598, 7,839.9 um2
     - 51,601, 7,840.1 um2
   * - Utilization, routed
     - 56.85%
     - 56.53%
     - 56.53%
   * - Setup at SS, sign-off
     - +34.2 ps
     - +41.9 ps
     - +43.8 ps
   * - Hold, sign-off (FF)
     - +14.9 ps
     - +14.3 ps
     - +15.4 ps
   * - Power at the workload
     - 191.6 mW
     - 191.2 mW
     - 191.2 mW
   * - IR drop
     - 1.23%
     - 1.22%
     - 1.22%
   * - Mutant survivors
     - 1
     - 1
     - 1

The class table of final-7 is in `area`_ (area-3); final-8 adds the three hold buffers to it.

What limits the final revision
------------------------------

Synthesis gives the final revision 6,749.3 um2, and scan turns its flip-flops into 604.6 um2 more, 53.0% of the outline before any tree, hold or repair cell.
That leaves 273 um2 for the tree, hold buffers and repairs to meet 55%.
The base spends 635 um2 on them (0.107 of its synthesized area) and final-8 spends 486 um2 (0.072).
Every cause that this release found is below 0.3 points on its own, and together they moved the final revision by 0.3 points.
Reaching 55% still needs about 213 um2 less, which only less logic or denser storage in the received-power unit could give: a latch array (which leaves the scan chains) or a memory macro (which changes the frozen floorplan).

Release 1.2
-----------

The final revision now carries 65 spare-cell groups (583 cells, 41.5 um2), and routes at 57.1% (7,913.6 um2), 74 um2 over release 1.1's 56.5% (runs/spares.rst).
The spares are 41.5 um2 of that.
Hold buffers at macro inputs grew by 47 um2, while setup repair, slew buffers and the tree moved by under 7 um2 each.
The buffer groups in the pin channels sit beside the macro pins where those hold buffers go, which is the likely cause, but a run without channel groups was not made.
The ECO revision rewires 19 of the spares and has the same cells, so it routes at 57.1% as well.
The target of 55% stays open in signoff/pending, now 286 um2 away.

Release 1.3
-----------

Release 1.2's hold buffers at macro inputs (63.4 um2 in the final revision) did not come from the channel spare groups: with the memories clocked at their target by the changed clock tree stage (runs/clock_tree.rst), the same placement took 32.4 um2 of them, and the base 15.5 um2 against 27.6 (``make area-report`` on run release-5).
The final revision routes at 56.8% (7,871.8 um2), 41.8 um2 under release 1.2; the tree gained 2.5 um2 (21 head buffers); setup repair buffers fell by 7.5 um2, remapped logic net of the cells it replaced by 8.3 um2, and slew buffers and resizing moved by under 3.1 um2 each.
The ECO revision has the same cells, at 56.8%.
The target of 55% stays open in signoff/pending, now 244 um2 away.


Release 1.4: the final revision's SLVT share
--------------------------------------------

Release 1.3's final revision routed with 11.7% SLVT (6,095 of 52,207 cells) where release 1.2 had 5.8%, and the rise was not traced then.
We traced it on the layouts as released (run slvt-trace): release 1.2's tree and route stages were rebuilt from commit b727b0a on the present placed database, and their DEF equals release 1.2's byte for byte, as release 1.3's stages rerun equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Final, release 1.3
     - Final, release 1.2
     - Base, release 1.3
   * - synthesis
     - 15.0%
     - 15.0%
     - 13.7%
   * - placed
     - 12.9%
     - 12.9%
     - 12.1%
   * - clock tree
     - 7.6%
     - 7.6%
     - 8.6%
   * - global route
     - 11.7%
     - 5.8%
     - 9.3%
   * - routed and final
     - 11.7%
     - 5.8%
     - 9.3%

The two releases part at the repair after global route, and no later stage changes a cell's Vt.
That repair sizes every cell of the block together once any end is under the 15 ps setup margin.
In release 1.3 five memory control inputs set it off, the peer table's chip enable at -0.1 ps among them, because the changed tree clocks the memories earlier (the peer table at 268.1 ps against 279.1 ps at that stage).
The pass then moved 2,582 cells to SLVT, 2,194 of them in the two lanes and none on a path under 30 ps of slack (median +102 ps at SS on the global-route estimate); in release 1.2 the same pass, set off by 11 lane and store ends, moved more cells off SLVT than onto it.
Setting the 2,358 same-footprint swaps back leaves the global-route block at +10.1 ps with no failing end, so the lanes did not need them.

The cause is the whole-block sizing of that repair, set off by the memories' new clock arrival, and not tighter logic.
We are sure of the stage, the cells and their slack, less so of why the pass chose faster Vt this time: a change of 0.2 ps of uncertainty moved the share to 10.0%.
The final's layout stays as released (11.7%, within the 25% limit, about 0.5 mW of power).
Not tried beyond global route: the repair there with ``-few_cells`` gave 7.5% SLVT and +24.4 ps at SS on release 1.3's tree, 14 um2 less, but it was not routed or signed off; the fast grade's Vt recovery step (runs/fast.rst) would serve too.
