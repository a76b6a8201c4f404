Runs
====

Each row is one run of the flow that decided something.
Slacks are at SS in the functional mode unless a row says otherwise; hold is the worst of SS and FF.
Utilization follows the specification (standard-cell area over core less macro area).
The mutation runs and the tests they called for are in `mutants`_.

At commit 6b80044, ``make signoff`` ran both revisions' whole sign-off and every own check in one go: SIGNOFF PASS for ``sloc`` (29 checks, the recorded figures included) and for ``sloc-final`` (30 checks), and every own check passed.
Release 1.0 was built and signed off from a clean clone of commit 00cf5c2 (`release`_): SIGNOFF PASS for both revisions, and every own check passed but the final revision's utilization.
Release 1.1 was built and signed off the same way from commit 33f935f (release-3): SIGNOFF PASS for both revisions, and every own check passed but the final revision's utilization, now 56.5%.
Release 1.2 was built from commit b727b0a (release-4): SIGNOFF PASS for the base, the final and the ECO revision; the own checks failed on the final revisions' utilization (57.1%), the memories' clock spread at SS in all three, and the undecided equivalence of the ECO revision.
Release 1.3 was built from commit a270908 (release-5): SIGNOFF PASS for the three revisions; every own check passed, the memories' clock spread among them, but the final revisions' utilization (56.8%) and the undecided equivalence of the ECO revision.
Release 1.4 was built from commit 5441cab (release-6): SIGNOFF PASS for the three revisions and the fast grade; every own check passed, the ECO revision's equivalence and the scan exit tests among them, but the final revisions' utilization (56.8%).
Release 1.5 was built from commit 0bf8608 (release-8): SIGNOFF PASS for the three revisions, the fast grade and the low-power version (139.6 mW against its goal of 150 mW); every own check passed, the nine-load scan exit tests and the wrong exit order on every revision among them, but the final revisions' utilization (56.8%).
Release 1.6 was built from commit edd0c32 (release-9): SIGNOFF PASS for the three revisions, the fast grade and both low-power versions (``final-lp`` at 139.8 mW against its goal of 150 mW); every own check passed but the received-power revisions' utilization (56.8%, and 57.0% for ``final-lp``).
Release 1.7 was built from commit 4b1c3ff (release-12) with the store's drain fix: SIGNOFF PASS for the three revisions, the fast grade and both low-power versions; every own check passed, the drain stop case on the received-power RTL among them, but the received-power revisions' utilization (56.6%, and 56.7% for ``final-lp``).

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

   * - area-1
     - 19b1f1b
     - routed area by class of base and final-3 (layouts of 6b80044): 1.19 times synthesis; 2,802 of 3,691 final hold buffers feed scan inputs, 444 macro inputs
     - -
     - -
     - -
     - -
     - -
     - 48,926 and 55,190
     - 51.2%, 58.3%
     - `area`_

   * - a1
     - 81723eb
     - final revision, routed (flow): scan order by clock, first version
     - +32.4
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 52,866
     - 57.0%
     - `final_area`_

   * - a2
     - 81723eb
     - final revision, routed (flow): energy summed ahead of edge 13, on a1
     - +34.1
     - 0
     - +14.5 (FF)
     - 0
     - 0
     - 53,486
     - 57.4%
     - `final_area`_

   * - a3g, a3t
     - 81723eb
     - final revision, routed (flow): synthesis for area, goal area and four tries, on a2
     - +19.6, +12.8
     - 0
     - +15.4, +9.2 (FF)
     - 0
     - 0
     - 52,902, 53,224
     - 57.1%, 57.5%
     - `final_area`_

   * - final-4
     - 81723eb
     - final revision, sign-off, whole: SIGNOFF FAIL (equivalence, gate-level, RTL, power and IR runs, and record: the first scan reorder moved an inverter that drove logic)
     - +41.6
     - 0
     - +14.2
     - 0
     - 0
     - 52,866
     - 57.0%
     - `final_area`_

   * - final-5
     - 0f5c435
     - final revision, sign-off, whole: every check passes but record (cell area 7,884.1 um2 against the recorded 8,086.9)
     - +34.2
     - 0
     - +14.9
     - 0
     - 0
     - 52,664
     - 56.9%
     - `final_area`_

   * - release-1, base
     - 00cf5c2
     - sign-off, whole, from a clean clone, recorded: SIGNOFF PASS
     - +51.3
     - 0
     - +12.3
     - 0
     - 0
     - 48,926
     - 51.2%
     - `release`_

   * - release-1, final
     - 00cf5c2
     - final revision, sign-off, whole, from a clean clone, recorded: SIGNOFF PASS; floorplan check fails at 56.9% against 55%
     - +34.2
     - 0
     - +14.9
     - 0
     - 0
     - 52,664
     - 56.9%
     - `release`_

   * - views-1, views-2
     - 6b80044
     - views of both revisions in a top: models within 10 ps of the block, bus over the block not routed on the reserved M7 tracks (0 of 32)
     - +226.2 (wrapper, base)
     - 0
     - +25.0 (wrapper, base)
     - -
     - 0
     - 255 flops and the block
     - -
     - `views`_

   * - views-6, views-7
     - a54dac3
     - views of both revisions in a top, abstract with the M7 rule and merged at three spacings: models within 6.4 ps of the block, 32 of 32 bus nets on reserved M7 tracks, route clean
     - +479.4 (wrapper, base)
     - 0
     - +24.9 (wrapper, base)
     - -
     - 0
     - 255 flops and the block
     - -
     - `views`_

   * - views-3, views-8
     - 5bf6a24, a54dac3
     - negative cases of the views check: a model without the setup arc of in_a0[5] and an abstract with M7 closed over the core both fail the check
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `views`_

   * - views-9
     - 8eb1d1f
     - views of both revisions in a top with 64 nets that have to cross the block, abstract obstructing M1 to M7 over the whole outline (85 KB, 1,281 rectangles): no wire of those nets inside the outline off the reserved M7 tracks, 32 of 32 bus nets on reserved M7 tracks, models within 5.2 ps (base) and 3.8 ps (final) of the block, route clean
     - +244.8 (wrapper, base)
     - 0
     - +24.9 (wrapper, base)
     - -
     - 0
     - 383 flops and the block
     - -
     - `views`_

   * - views-10
     - 8eb1d1f
     - the crossing case on release 1.0's hand-off (10.6 MB abstract, 255,175 rectangles) with its own layouts fails: 10,083 (base) and 10,884 (final) shapes of all 64 nets inside the outline
     - -
     - -
     - -
     - -
     - 3 and 1
     - 383 flops and the block
     - -
     - `views`_

   * - views-11
     - 8eb1d1f
     - negative cases of the views check on the new abstract, with a third one: a 2 um band opened across the M4 cover lets 19 nets through the block, and the crossing check fails
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `views`_

   * - area-2
     - 0f5c435
     - routed area by class of final-5: hold buffers at scan inputs 302 (from 2,802), routed over synthesized 1.168
     - -
     - -
     - -
     - -
     - -
     - 52,664
     - 56.9%
     - `area`_

   * - b1
     - a10ba8b
     - final revision, global route: scan_en timed over three periods in the layout; its tree 436 buffers (from 678)
     - +28.4
     - 0
     - +15.0
     - 0
     - -
     - -
     - 56.7%
     - `final_area`_

   * - b2
     - a10ba8b
     - final revision, global route: b1 with the router's own setting that gives slack beyond the target to area; 375 more hold buffers
     - +15.9
     - 0
     - +0.7
     - 0
     - -
     - -
     - 56.9%
     - `final_area`_

   * - b3
     - a10ba8b
     - final revision, routed: b1 with no buffers kept from timing-driven placement; setup repair buffers 2,320 (from 3,294), 708 slew and load buffers
     - +39.3
     - 0
     - +14.4
     - 0
     - 0
     - 51,594
     - 56.5%
     - `final_area`_

   * - b4
     - a10ba8b
     - final revision, routed: b3 with a hold margin of 5 ps at global route
     - +39.4
     - 0
     - +12.8
     - 0
     - 0
     - 51,572
     - 56.5%
     - `final_area`_

   * - b5
     - a10ba8b
     - final revision, global route: b3 with the router's own placement of registers by clock; tree 625 buffers, hold 1,657
     - -
     - -
     - -
     - 0
     - -
     - -
     - 56.8%
     - `final_area`_

   * - rec-1
     - a10ba8b
     - routed final-5: recovery of setup slack, repair_timing -recover_power at margins 0, 5 and 15 ps (no cell changed) and the router's own routed recovery (round undone)
     - +28.0
     - 0
     - +15.1
     - -
     - -
     - 52,664
     - 56.9%
     - `final_area`_

   * - final-6
     - 8eb1d1f (before the port fix)
     - final revision b3, sign-off, whole: structure, equivalence and RTL checks fail on out_valid (inner net kept the port's name)
     - +41.9
     - 0
     - +14.3
     - 0
     - 0
     - 51,598
     - 56.5%
     - `final_area`_

   * - final-7
     - 8eb1d1f
     - final revision b3, sign-off, whole: SIGNOFF PASS, 30 checks
     - +41.9
     - 0
     - +14.3
     - 0
     - 0
     - 51,598
     - 56.5%
     - `final_area`_

   * - final-8
     - 33f935f
     - final revision b3 with the finishing hold round (3 buffers), sign-off, whole: SIGNOFF PASS, 30 checks; the final revision of release 1.1
     - +43.8
     - 0
     - +15.4
     - 0
     - 0
     - 51,601
     - 56.5%
     - `final_area`_

   * - hold-16, hold-6, hold-2nd
     - 8eb1d1f
     - final-7 with routed hold margins of 16 and 6 ps, and a second repair round at 15.5 ps: 787, 77 and 670 more cells (49 at 5 ps), worst hold +18.7, +14.4 and +18.0 ps in the flow
     - +39.3
     - 0
     - +18.7, +14.4, +18.0
     - 0
     - 0
     - -
     - 57.0%, 56.5%, 56.9%
     - `final_area`_

   * - area-3
     - 8eb1d1f
     - routed area by class of final-7: setup repair 167.9 um2 (from 291.1), slew and load 89.4, tree 152.0, hold 106.6, routed over synthesized 1.162
     - -
     - -
     - -
     - -
     - -
     - 51,594
     - 56.5%
     - `area`_

   * - release-2
     - 1a6465b
     - release 1.1 candidate from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff, SIGNOFF PASS for both revisions, every own check but the final revision's utilization; superseded by release-3 once the final's hold was brought back over release 1.0's
     - +51.3 (base), +41.9 (final)
     - 0
     - +12.3 (base), +14.3 (final)
     - 0
     - 0
     - 48,926 and 51,598
     - 51.2% and 56.5%
     - `release`_

   * - release-3
     - 33f935f
     - release 1.1 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff, SIGNOFF PASS for both revisions, every own check but the final revision's utilization; base layout as in release-1, byte for byte
     - +51.3 (base), +43.8 (final)
     - 0
     - +12.3 (base), +15.4 (final)
     - 0
     - 0
     - 48,926 and 51,601
     - 51.2% and 56.5%
     - `release`_

   * - release-4
     - b727b0a
     - release 1.2 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff (54 min), SIGNOFF PASS for the three revisions; failed own steps: floorplan (final, ECO), clock (macro spread at SS, all three), ECO equivalence (undecided)
     - +44.7 (base), +26.3 (final), +25.5 (ECO)
     - 0
     - +9.0, +15.1, +15.1
     - 0
     - 0
     - 46,444, 52,662, 52,662
     - 49.9%, 57.1%, 57.1%
     - `release`_

   * - eco-equiv
     - e9288ba
     - own routed-netlist equivalence of the ECO revision: NOT-EQUIVALENT on eco-2 (ID bit polarity, fixed), then INCONCLUSIVE on eco-3 with the default job, clock gates as enables, a named reset (1,324 s) and the page flip-flops renamed (84 min); listed open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,662
     - 57.1%
     - `eco`_

   * - m1
     - 6ba3277 and the setting
     - base at global route with the scan order by clock net alone
     - +21.1
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - 47,021
     - 50.2%
     - `spares`_

   * - m2
     - 6ba3277 and the setting
     - base at global route with scan_en over three periods in the layout SDC alone
     - +30.3
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - 48,078
     - 50.9%
     - `spares`_

   * - m3
     - 6ba3277 and the setting
     - base at global route with no buffers kept from early placement alone
     - +29.8
     - 0
     - +15.0 (FF)
     - 0
     - n/a
     - 47,651
     - 50.7%
     - `spares`_

   * - m4all
     - 6ba3277 and the settings
     - base routed with all four measures, no spares (flow timing)
     - +23.1
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 45,665
     - 49.6%
     - `spares`_

   * - sp1
     - before e9288ba
     - both revisions with spares, whole sign-off: base failed parasitics on the 61 tie nets (net and tie cell of one name), final passed
     - +44.7 (base), +26.3 (final)
     - 0
     - +9.0 (base), +15.1 (final)
     - 0
     - 0
     - 46,444 and 52,658
     - 49.9% and 57.1%
     - `spares`_

   * - sp2
     - e9288ba
     - tie nets renamed; same shapes, base and final built to GDS and views
     - +36.9 (base), +20.0 (final), flow timing
     - 0
     - +15.5, +15.6 (FF, flow)
     - 0
     - 0
     - 46,444 and 52,658
     - 49.9% and 57.1%
     - `spares`_

   * - final-pagefilter
     - e9288ba
     - the page filter case on the final revision RTL: BENCH FAIL, 13 RSRP_DATA mismatches (the mixed reading)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco`_

   * - eco-bench, eco-full
     - e9288ba
     - ECO revision bench, coverage and mutants: every run passes, 1 survivor as in the final; design check failed with 13 runs until pagefilter went into the rsrp run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco`_

   * - eco-1
     - before e9288ba
     - ECO on the final layout with the NANDs on the rst_n port net: setup fell to -34.8 at SS
     - -34.8
     - -163.5
     - +11.1 / -4.8 (FF)
     - 0
     - 0
     - 52,658
     - 57.1%
     - `eco`_

   * - eco-2
     - before e9288ba
     - ECO with the reset tree copy; own equivalence NOT-EQUIVALENT on out_a0[0] (ID bit of the wrong polarity)
     - +20.0
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - 52,658
     - 57.1%
     - `eco`_

   * - eco-3
     - e9288ba
     - the ECO revision: 19 spare cells, 35 nets with new pins, whole sign-off PASS; own equivalence inconclusive
     - +25.5
     - 0
     - +15.1
     - 0
     - 0
     - 52,658
     - 57.1%
     - `eco`_

   * - cts-a to cts-d
     - before 246a5ec
     - the clock tree stage alone on release 1.2's placed base, four ways of hanging the memories on the tree; memories' spread at SS before repair 87.9, 42.8, 110.4 and 21.6 ps (98.8 as released)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `clock_tree`_

   * - clk1
     - 246a5ec
     - base with memories fed through head buffers, to GDS; memories' clock spread at SS 25.5 ps (107.4 in release 1.2), clock check passes; whole sign-off passes but the record figures
     - +44.7
     - 0
     - +12.4
     - 0
     - 0
     - 46,264
     - 49.8%
     - `clock_tree`_

   * - fclk1
     - 246a5ec
     - final revision and its ECO with the same change; memories' spread at SS 34.5 ps (103.3); whole sign-offs pass but the record figures; ECO map unchanged, frozen check passes
     - +47.5
     - 0
     - +13.4
     - 0
     - 0
     - 52,207
     - 56.8%
     - `clock_tree`_

   * - eco-equiv-2
     - a270908
     - the ECO revision's own equivalence again: the checker's settled mode inconclusive after 24 minutes, and the renamed spare flip-flops with clock gates read as enables after 10; open tools (ABC's dprove, dsec, scorr on a miter with clock gates read as enables; Yosys's induction) gave no answer; still open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco`_

   * - release-5
     - a270908
     - release 1.3 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff; SIGNOFF PASS for the three revisions; failed own steps final-floorplan, eco-floorplan, eco-equivalence
     - +44.7, +47.5, +47.5
     - 0
     - +12.4, +13.4, +13.3
     - 0
     - 0
     - 46,264, 52,207, 52,207
     - 49.8%, 56.8%, 56.8%
     - `release`_

   * - slvt-trace
     - b727b0a, a270908
     - the final revision's tree and route stages of release 1.2 rebuilt beside release 1.3's (DEFs equal to each release's): SLVT 7.6% after the tree in both, then 5.8% and 11.7% after global route, where the whole-block sizing set off by the memories' earlier clock moved 2,582 cells to SLVT
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,207
     - 56.8%
     - `final_area`_

   * - fast-measure
     - 79dae25
     - the base's synthesized netlist and placed layout timed at 833 ps: 24 and 901 failing ends, the lanes' products and sums, ``rst_n`` and ``out_ready`` (``make fast-measure``)
     - -24.9, -88.2
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,257, 44,209
     - 48.3% placed
     - `fast`_

   * - fast-noslvt
     - 79dae25
     - the fast grade synthesized without SLVT: 6,453.3 um2, 51.8% placed, global route after repair; rejected
     - -22.3
     - -293
     - +14.6
     - 0
     - n/a
     - n/a
     - 51.8% placed
     - `fast`_

   * - fast-1
     - 79dae25
     - the fast grade at 833 ps, the base's RTL synthesized at 833 ps, with the Vt recovery (SLVT 26.3% to 20.0%); whole sign-off build/signoff-fast-1 passed every check but the record (no row yet)
     - +16.4
     - 0
     - +7.9
     - 0
     - 0
     - 48,491
     - 51.0%
     - `fast`_

   * - eco-equiv-3
     - 1d3547d
     - the ECO patch states the page filter registers as the spares build them, and a netlist copy names the spare flip-flops as those registers: our own check proves the ECO revision in 13 s; two faults in the copy found
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,207
     - 56.8%
     - `eco`_

   * - signoff-eco-2
     - 1d3547d
     - the ECO revision's whole sign-off on the changed patch in the working checkout: 29 checks passed, record included; the lock check failed because the locked scan testbench had been edited in that checkout (the edit was moved to a testbench of its own before release-6, whose lock check passed)
     - +47.5
     - 0
     - +13.3
     - 0
     - 0
     - 52,207
     - 56.8%
     - `eco`_

   * - release-6
     - 5441cab
     - release 1.4 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff (67 minutes); SIGNOFF PASS for base, final, ECO and fast grade; failed own steps final-floorplan, eco-floorplan; base, final and ECO layouts equal to release-5's byte for byte
     - +44.7, +47.5, +47.5, +16.4
     - 0
     - +12.4, +13.4, +13.3, +7.9
     - 0
     - 0
     - 46,264, 52,207, 52,207, 48,491
     - 49.8%, 56.8%, 56.8%, 51.0%
     - `release`_

   * - power-base
     - 802398e
     - the power check alone on the base layout (build/signoff-power-base): 190.6 mW at the workload, 114.0 of it the memory sheet's figures and 60.0 the memories' clock energy; each memory clocked on every edge, the store memories enabled in 2.5% to 5.1% of the cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,264
     - 49.8%
     - `power`_

   * - lp-1
     - 802398e, patch uncommitted
     - the low-power version to placement with every memory gated by its exact ``ce``: the peer tables' gate enables miss by 62.8 ps through the map lookup with the gates clocked 70 ps ahead; the latency also reached the nine counters' gates (pattern too wide); the peer tables then take the superset
     - -72.0
     - -325.6
     - n/a
     - n/a
     - n/a
     - 44,369
     - 48.6% placed
     - `power`_

   * - lp-2
     - 802398e, patch uncommitted
     - the same with the superset, through the tree: the tree stage kept the placement's pin latencies after the tree, so its repair saw -164.7 ps (``test_mode`` into a store gate) and added 1,028 hold buffers; the constraints now take the latencies off once the tree is built
     - -164.7 at the tree
     - -7,460
     - +23.5
     - n/a
     - n/a
     - n/a
     - n/a
     - `power`_

   * - lp-3
     - e919c37
     - the low-power version to GDS: tree stage +13.0 ps setup, +23.5 ps hold, 419 hold buffers; every gate enable +16.7 ps or more after the tree; routed 50.4%, SLVT 19.1%
     - +30.2
     - 0
     - +15.6
     - 0
     - 0
     - 47,166
     - 50.4%
     - `power`_

   * - sloc-lp
     - e919c37
     - whole sign-off of lp-3 with --record: SIGNOFF PASS, 139.6 mW at the workload (goal 150), IR 1.00%; every own check passed, the abstract equal to the base's and the views in the top among them
     - +37.5
     - 0
     - +15.3
     - 0
     - 0
     - 47,166
     - 50.4%
     - `power`_

   * - scan-exit-1
     - bef087d
     - the scan exit test with nine exit loads on the base's and the low-power version's routed netlists: every memory's write enable true at an exit, none written; the wrong exit order caught through both peer tables, the sine table and the store
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,264, 47,166
     - n/a
     - `scan_exit`_

   * - release-8
     - 0bf8608
     - release 1.5 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff (96 minutes); SIGNOFF PASS for base, final, ECO, fast grade and low-power version (139.6 mW); failed own steps final-floorplan, eco-floorplan; base, final, ECO and fast layouts equal to release-6's byte for byte
     - +44.7, +47.5, +47.5, +16.4, +37.5
     - 0
     - +12.4, +13.4, +13.3, +7.9, +15.3
     - 0
     - 0
     - 46,264, 52,207, 52,207, 48,491, 47,166
     - 49.8%, 56.8%, 56.8%, 51.0%, 50.4%
     - `release`_

   * - power-final
     - a326c13
     - the power check alone on the released final layout (build/signoff-power-final): 191.7 mW at the workload, 62.8 of it the memories' Liberty power; every memory clocked on every edge
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,207
     - 56.8%
     - `power`_

   * - final-lp-1
     - a326c13, changes uncommitted
     - the low-power received-power revision to the tree stage: synthesis -130.9 ps, placement -148.3 ps with ideal clocks; the tree's repair closes it (+7.2 ps, 403 hold buffers), but the memories are only 3.4 ps ahead of the registers at FF; the tree then also charges each memory that falls short of 10 ps ahead at FF
     - +7.2 at the tree
     - 0
     - +10.1
     - n/a
     - n/a
     - 49,562 placed
     - 55.0% placed
     - `power`_

   * - final-lp-2
     - de891c5
     - the same with the FF advance, to GDS: memories 12.0 ps ahead at FF after the tree, 385 hold buffers, gate enables +53.0 ps at placement and +12.2 ps after the tree; no overflow, no router violation; SLVT 8.8%, the Vt recovery step swapped none
     - +35.8
     - 0
     - +15.6
     - 0
     - 0
     - 52,172
     - 57.0%
     - `power`_

   * - sloc-final-lp
     - 154fd68
     - whole sign-off of final-lp-2: every check passed but ``record`` (no row yet), 139.8 mW at the workload (goal 150), IR 1.00%, mutants 27 of 30 and 19 of 20; every own check passed but the utilization (57.0%, listed), the abstract equal to the base's and the views in the top among them
     - +31.2
     - 0
     - +14.9
     - 0
     - 0
     - 52,172
     - 57.0%
     - `power`_

   * - sloc-final-lp-2
     - dfedd61
     - the same whole sign-off with --record, which wrote final-lp's row to runs/signoff.csv: SIGNOFF PASS, 139.8 mW at the workload, the same figures as sloc-final-lp
     - +31.2
     - 0
     - +14.9
     - 0
     - 0
     - 52,172
     - 57.0%
     - `power`_

   * - power-final-lp-rsrp
     - ca487b9
     - the power check alone on final-lp-2 with the bench's rsrp run as the workload, the received-power unit measuring: 144.2 mW (unit 0.87 mW, idle 0.33 mW), our estimate beside the goal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52,172
     - 57.0%
     - `power`_

   * - release-9
     - edd0c32
     - release 1.6 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff (127 minutes); SIGNOFF PASS for base, final, ECO, fast grade, low-power version and final-lp (139.8 mW); failed own steps final-floorplan, eco-floorplan, final-lp-floorplan; the five earlier layouts equal to release-8's byte for byte, final-lp's to run final-lp-2's
     - +44.7, +47.5, +47.5, +16.4, +37.5, +31.2
     - 0
     - +12.4, +13.4, +13.3, +7.9, +15.3, +14.9
     - 0
     - 0
     - 46,264, 52,207, 52,207, 48,491, 47,166, 52,172
     - 49.8%, 56.8%, 56.8%, 51.0%, 50.4%, 57.0%
     - `release`_
   * - restop-pre
     - 069ad99
     - bench only: drain_restop on the RTL before the fix; the base's sign-off bench and the simulator on the final, ECO, lp and final-lp RTL fail it (bin 0, then bins 0 and 1, sent twice); the fixed RTL passes on every version
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `release`_
   * - release-10
     - 0cfef0e to 9df9b09
     - first layouts of the fixed RTL: base, final and final-lp routed; ECO stopped on the map's renamed gates (eco-4), then -41.4 ps (eco-5), then +24.7 ps (eco-6); lp's spare stage found no room (fixed by the wider search); fast 51.52%
     - +30.8, +38.2, +24.7, +8.3, +31.6, +43.5 (flow)
     - 0
     - +15.8, +15.6, +15.6, +15.6, +15.5, +15.5 (flow)
     - 0
     - 0
     - 47,259, 51,683, -, 49,352, 46,540, 51,807
     - 50.5%, 56.6%, 56.6%, 51.5%, 49.9%, 56.7%
     - `eco`_, `spares`_, `fast`_
   * - fast-tries4, fast-effort, fast-recover
     - 9df9b09
     - the fast grade's utilization: synthesis with four tries, at high effort, and the router's power recovery on the routed block
     - -49.1, -7.1, +8.3 (flow)
     - -144.2, -8.8, 0
     - -
     - 0
     - 0
     - 48,198, 47,278, 49,413
     - 50.7%, 50.6%, 51.5%
     - `fast`_
   * - fast-area-1
     - 9df9b09 with the step that 4b1c3ff commits
     - the fast grade with the area recovery step: 2,235 cells to a smaller drive, 3,806 nets routed again
     - +4.6 (flow)
     - 0
     - +15.5 (flow)
     - 0
     - 0
     - 49,367
     - 51.1%
     - `fast`_
   * - release-12
     - 4b1c3ff
     - release 1.7 from a clean clone: make signoff SIGNOFF_FLAGS=--record and make handoff (130 minutes); SIGNOFF PASS for all six; failed own steps final-floorplan, eco-floorplan, final-lp-floorplan
     - +37.7, +44.8, +30.8, +11.1, +40.1, +47.4
     - 0
     - +13.8, +14.5, +14.5, +10.8, +14.5, +15.1
     - 0
     - 0
     - 47,320, 51,752, 51,752, 49,428, 46,622, 51,897
     - 50.5%, 56.6%, 56.6%, 51.2%, 49.9%, 56.7%
     - `release`_
   * - power-final-lp-rsrp-2
     - 4b1c3ff
     - the power check alone on release-12's final-lp with the rsrp run as the workload: 144.0 mW, the unit 0.87 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - `power`_

.. _ntaps: ntaps.rst
.. _power: power.rst
.. _scan_exit: scan_exit.rst
.. _place: place.rst
.. _fullpass: fullpass.rst
.. _closure: closure.rst
.. _final: final.rst
.. _views: views.rst
.. _final_area: final_area.rst
.. _release: release.rst
.. _area: area.rst
.. _spares: spares.rst
.. _eco: eco.rst
.. _clock_tree: clock_tree.rst
.. _fast: fast.rst
