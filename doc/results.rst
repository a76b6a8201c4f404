Results by revision
===================

The block ``sloc`` is signed off in three revisions: the base, the final revision with the per-peer received-power measurement (SL-RSRP), and the ECO revision, which adds that measurement's page filter in metal only on the final's spare cells.
The base also comes in a fast grade, closed at 1.2 GHz, and in a low-power version whose memory clocks are gated by their own accesses, and the ECO revision's function comes in a low-power version too (``final-lp``).
All six share the base's outline, pins and memory placement.

Every figure below comes from run ``release-12``, in which ``make signoff`` and ``make handoff`` ran from a clean clone of commit 4b1c3ff (runs/release.rst).
That release carries the store's drain fix, so every layout was made again from the new synthesis.

Targets and results
-------------------

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Target (specification)
     - Limit
     - Base
     - Final (SL-RSRP)
     - ECO revision (page filter)
     - Fast grade
     - Low-power version
     - Low-power received-power revision
   * - Whole sign-off (release-12)
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty
     - 941 ps; fast grade 833 ps
     - setup slack +37.7 ps
     - +44.8 ps
     - +30.8 ps
     - +11.1 ps at 833 ps
     - +40.1 ps
     - +47.4 ps
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - 0 ps
     - +13.8 ps
     - +14.5 ps
     - +14.5 ps
     - +10.8 ps
     - +14.5 ps
     - +15.1 ps
   * - Live latency (bench figure ``live_latency_cycles``)
     - 16 cycles
     - 13
     - 13
     - 13
     - 13
     - 13
     - 13
   * - Live symbol throughput (``symbol_cycles``)
     - 1,300 cycles
     - 1,284
     - 1,284
     - 1,284
     - 1,284
     - 1,284
     - 1,284
   * - Standard cells (estimate)
     - about 50,000
     - 47,320 placed (43,303 synthesized, NTAPS = 2)
     - 51,752 placed (46,865 synthesized)
     - 51,752 (the final's cells)
     - 49,428 placed (44,840 synthesized)
     - 46,622 placed (42,824 synthesized)
     - 51,897 placed (46,981 synthesized)
   * - Spare cells
     - none
     - 61 groups, 523 cells, 36.1 um2
     - 65 groups, 583 cells, 41.5 um2
     - 18 of the final's in use
     - as the base
     - as the base
     - as the final
   * - Metal-only change
     - base layers, pins, pin order and outline frozen
     -
     -
     - 0 cells added, removed, resized or moved; 36 nets rerouted
     -
     -
     -
   * - Die area (locked goal)
     - 27,712 um2
     - 27,711.6 um2
     - same (frozen)
     - same (frozen)
     - same
     - same
     - same
   * - Utilization, routed (cells over core less macros)
     - 51% base, fast and low-power, 55% final, ECO and final-lp
     - 50.5%
     - 56.6% (open)
     - 56.6% (open)
     - 51.2%
     - 49.9%
     - 56.7% (open)
   * - SLVT share of cells
     - 25%
     - 6.8%
     - 8.6%
     - 8.6%
     - 10.7%
     - 9.5%
     - 11.3%
   * - Static IR drop per rail, SS, every macro active
     - 2%
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.39%
     - 1.00%
     - 1.00%
   * - Power at the workload
     - none; both low-power versions 150 mW
     - 190.9 mW
     - 191.5 mW
     - 191.5 mW
     - 216.5 mW
     - 138.4 mW (goal 150 mW)
     - 139.7 mW (goal 150 mW)
   * - Signal and supply layers
     - M1-M7, M8-M9
     - M2-M7, M8-M9
     - same
     - same
     - same
     - same
     - same
   * - Every third M7 track free
     - no shape
     - 0 shapes on 922 tracks
     - same
     - same
     - same
     - same
     - same
   * - Outline and pins
     - frozen at the base
     - 176.958 um x 156.600 um die
     - identical (frozen check and pin check pass)
     - identical; LEF abstract equal to the final's
     - identical (pin check); LEF abstract equal to the base's
     - identical (pin check); LEF abstract equal to the base's
     - identical (frozen check and pin check pass); LEF abstract equal to the base's
   * - DRC, LVS, routing, slew, capacitance, port buffers
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
     - clean
   * - Equivalence of the routed netlist with the RTL
     - proved
     - proved
     - proved
     - proved (spare flip-flops named as the registers they hold)
     - proved
     - proved
     - proved
   * - Clock spread at SS, registers and memories (own check)
     - 5% and 10% of the period
     - 23.4 ps and 25.3 ps
     - 21.0 ps and 21.5 ps
     - 21.0 ps and 21.5 ps
     - 13.9 ps and 24.5 ps
     - 26.8 ps and 32.5 ps
     - 24.8 ps and 51.7 ps
   * - Testbench runs, coverage, mutants, gate-level runs
     - sign-off bars
     - pass (3 mutant survivors)
     - pass (2 mutant survivors)
     - pass (2 mutant survivors)
     - pass (the base's 3 survivors)
     - pass (the base's 3 survivors and 2 of the gated clocks)
     - pass (2 of the base's survivors and 2 of the gated clocks)
   * - Scan exit with each memory's write enable true at an exit (nine loads), reset in traffic (own check)
     - no memory written, bins as the model
     - pass (wrong exit order caught)
     - pass (wrong exit order caught)
     - pass (wrong exit order caught)
     - pass (wrong exit order caught)
     - pass (wrong exit order caught)
     - pass (wrong exit order caught)
   * - Views in a top-level harness
     - within 10 ps, routes clean, no top wire in the outline off the reserved M7 tracks
     - pass
     - pass
     - pass
     - pass (at 833 ps)
     - pass
     - pass

Macro timing and power rest on typical-only SRAM views with a 10% derate, so every figure at a macro pin is an estimate.

``final-lp`` is also measured with the received-power measurement on: 144.0 mW in run ``power-final-lp-rsrp-2`` (an estimate, on the layout of run ``release-12``; runs/power.rst, section Low-power received-power revision).

Layout pictures
---------------

* doc/layout.png: the routed base layout of run ``release-12``. Antenna 0's store macros lie along the north edge and antenna 1's along the south edge, the peer and sine tables at the west end of the central band, and the two lanes between them.
* doc/layout_fast.png: the fast grade's routed layout of run ``release-12``.
* doc/layout_lp.png: the low-power version's routed layout of run ``release-12``.
* doc/layout_final_lp.png: the low-power received-power revision's routed layout of run ``release-12``.
* doc/spares.png: the final revision's spare cells of run ``release-12``, with those that the ECO revision uses (Specification, section Spare cells).

Releases
--------

Each release's figures come from the run in its third column, which built the layouts from a clean clone of the commit named there; the release records are in runs/release.rst.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Figures from
     - What changed
   * - 1.0
     - a10ba8b
     - run ``release-1``, a clean clone of 00cf5c2
     - both revisions signed off and handed to chip integration (GDS, LEF abstract, Liberty models at SS and FF for ``func`` and ``shift``, routed netlist, SPEF, SDC); views checked in a top-level harness
   * - 1.1
     - 5a0e5f2
     - run ``release-3``, a clean clone of 33f935f
     - final revision down to 56.5% from 56.9% (scan enable timed over the shift cycle, no buffers kept from early placement, an output-port net renamed, a finishing hold round); abstract covering M1 to M7 over the whole outline, checked with nets routed across the block; scan enable check; worst paths of each sign-off in the release record
   * - 1.2
     - 424d56e
     - run ``release-4``, a clean clone of b727b0a
     - spare cells in both revisions; the base takes the final's area measures (49.9%); the ECO revision ``final-eco``: the received-power page filter built on the final's spare cells in metal only, signed off with the final's base layers, pins and outline frozen
   * - 1.3
     - 8f56d94
     - run ``release-5``, a clean clone of a270908
     - the memories hung on the clock tree through head buffers: their clock spread at SS falls from 107.4 to 25.5 ps (base) and from 103.3 to 34.5 ps (final and ECO), within the 94 ps limit; final setup slack +47.5 ps and 56.8%
   * - 1.4
     - e6af78c
     - run ``release-6``, a clean clone of 5441cab
     - the fast grade ``sloc-fast``: the base at 833 ps (1.2 GHz) in the base's outline, pins and macros, setup +16.4 ps, 51.0%, abstract equal to the base's; the ECO revision's own equivalence proved; a scan exit test with every memory enable flip-flop loaded with 1; base, final and ECO layouts unchanged byte for byte
   * - 1.5
     - 005f068
     - run ``release-8``, a clean clone of 0bf8608
     - the low-power version ``sloc-lp``: each memory's clock gated by its access, 139.6 mW at the workload against the base's 190.6 mW (goal 150 mW), in the base's outline, pins and macros with an abstract equal to the base's; the scan exit test drives every memory's write enable true at an exit (nine loads); base, final, ECO and fast layouts unchanged byte for byte
   * - 1.6
     - 78b781a
     - run ``release-9``, a clean clone of edd0c32
     - the low-power received-power revision ``sloc-final-lp``: the ECO revision's function with gated memory clocks, 139.8 mW at the workload against the final's 191.7 mW (goal 150 mW), 144.2 mW with the measurement on (estimate), 57.0% routed; the memories kept ahead of the registers at FF as well; a shorter README with doc/results.rst; the five earlier layouts unchanged byte for byte
   * - 1.7
     - 4b90306
     - run ``release-12``, a clean clone of 4b1c3ff
     - the drain reader's resume point held at the first unsent bin (a second stop during the first context re-read had sent bin 0, or bins 0 and 1, twice), with the case ``drain_restop`` in the base, final and ECO case sets; every layout made again in the same outline and pins; the ECO map renamed for the new synthesis and the page filter's verdict built as one AO22 in ``spare_peer_1``; an area recovery step brings the fast grade back into its band (51.2%); every version signs off

Release 1.7 hands three revisions, the fast grade and the two low-power versions to chip integration (``make handoff``, with each revision's spare-cell list; doc/integration.rst describes each file and the rules for the top).

Status history
--------------

Closed
~~~~~~

* Closed: the three revisions, the fast grade and both low-power versions sign off, and the project's own checks pass on each routed layout (pin positions against ``signoff/sloc.pins``, Vt mix, the floorplan rules and the M7 reservation (the final revisions' utilization aside), the registers' and memories' clock spread and every clock pin's insertion delay, scan enable timing in the shift mode, the four-state reset check, the scan shift simulation through all eight chains with the spare flip-flops in them, equivalence of the routed netlist, the scan exit test, whose nine loads drive all 21 memories' write enables true at an exit, with a reset in live traffic, and the views read in a top-level harness with a bus routed over the block on the reserved M7 tracks and 64 nets routed across it). The ECO revision's abstract equals the final's byte for byte, and the fast grade's and both low-power versions' the base's.

* Closed: spare cells in both revisions (doc/spec.rst, section Spare cells; runs/spares.rst), and the first metal-only change, the ECO revision (runs/eco.rst).

* Closed in release 1.3: the memories' clock spread at SS, over the limit in release 1.2 (107.4 ps), is 25.5 ps in the base and 34.5 ps in the final and ECO revisions; each memory is now fed through a head buffer from an early tree net (runs/clock_tree.rst).

* Closed in release 1.4: the fast grade at 833 ps (runs/fast.rst). Synthesis at 833 ps and the layout closed every path of the base's RTL, so no stage was added and every cycle count and rule is the base's; a Vt recovery step after the routed repair takes SLVT from 26.3% to 20.0%.

* Closed in release 1.4: our own routed-netlist equivalence check of the ECO revision proves it, once the patch states the page filter registers as the spares build them and the check reads a netlist copy that names the spare flip-flops as those registers (runs/eco.rst, tools/README.rst).

* Traced in release 1.4: the final revision's SLVT rise in release 1.3 (5.8% to 11.7%) comes from the whole-block sizing of the repair at global route, set off by the memories' earlier clock (runs/final_area.rst); the layout stays as released.

* Closed in release 1.5: the low-power version at 139.6 mW against the base's 190.6 mW (goal 150 mW, runs/power.rst). Each memory's clock is gated by its own access; the peer tables' gates take every beat at edge 3 and their writes, because the map lookup behind their read enable missed the gate by 62.8 ps at placement. The tree feeds each gate one gate delay earlier, so the memories stay ahead of the registers. The memories' clock energy falls from 60.0 to 8.1 mW; the sign-off's 114 mW of memory sheet figures stays.

* Closed in release 1.5: the scan exit test drives both peer tables', the sine table's and all 18 store memories' write enables true at an exit and sees each at the memory's pins, and the wrong exit order is caught through both peer tables, the sine table and the store on every revision (runs/scan_exit.rst).

* Closed in release 1.6: the low-power received-power revision ``final-lp`` at 139.8 mW against the final's 191.7 mW (goal 150 mW), and at 144.2 mW with the received-power measurement on, our estimate (runs/power.rst). It carries the ECO revision's function with the page and filter registers behind the symbol mask's clock gate. Its tree also keeps the memories at least 10 ps ahead of the registers at FF, so its memory inputs take 22.0 um2 of hold buffers against the final's 32.4 um2. It routes at 57.0%, within its 57.5% budget, and is listed with the final revisions' utilization.

* Closed in release 1.7: a drain that stopped again while it re-read its first context sent bin 0, or bins 0 and 1, a second time; its resume point is now never below the first unsent bin, and ``drain_restop`` fails on the old RTL and passes on every version (runs/release.rst). Every layout was made again in the same outline and pins: the ECO map names the new synthesis and builds the verdict in the peer group nearest its register (runs/eco.rst), a spare group that falls on a macro searches further (runs/spares.rst), and the fast grade gives area back after its routed repair to stay in its band (runs/fast.rst).

* Closed in release 1.7: the low-power version's memory inputs, which took 40.9 um2 of hold buffers against the base's 15.5 um2 in release 1.6, take 24.9 um2 against the base's 27.3 um2 in the new layouts, and ``final-lp``'s 8.1 um2 against the final's 43.2 um2 (``make area-report`` on run ``release-12``).

Open, weaknesses and not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Open: the final revision routes at 56.6% against the planned 55%, the ECO revision with it, and ``final-lp`` at 56.7% (within its 57.5% budget), so ``make signoff`` names their three floorplan steps as failed and exits nonzero. Synthesis and scan alone take 53.0% of the outline, and the received-power unit needs about 5 points; the spares add 41.5 um2 (``signoff/pending``, runs/final_area.rst, runs/power.rst).

* Open: mutants of the RTL that no stimulus at the ports can show survive: three in the base and the fast grade, two in the final and ECO revisions, in the low-power version the base's three and two of its gated memory clocks, and in ``final-lp`` two of the base's and the same two of its gated memory clocks (runs/mutants.rst, runs/release.rst).

* Weakness: the exit testbench has run only in the team's simulator (runs/scan_exit.rst), and so has ``drain_restop`` on the final, ECO and ``final-lp`` RTL, whose sign-off benches hold the limit of twelve runs already.

* Weakness: the views' tolerance in the top-level harness is 10 ps, and the two effects it allows for now reach 3.4 ps (interpolation) and 7.2 ps (setup response to slew); every figure is within 7.2 ps, but the sum no longer fits the allowance (doc/integration.rst, section Tolerance).

* Not checked: DRC beyond the 58 of 288 windows that the deck samples; exact captured values in scan (there is no ATPG); the top-level harness has no power grid and an ideal clock, and its shapes were checked against the abstract only; the ECO map's gate names hold for the final revision's present synthesis only, and release 1.6's layouts with the earlier map build at commit 78b781a. The low-power versions' power in the shift mode is not judged, and their memory power rests on typical-only views (runs/release.rst).
