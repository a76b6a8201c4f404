Memories' clock spread (release 1.3)
====================================

Release 1.2's run release-4 failed the project's clock check in every revision: the memories' clock arrivals at SS spread over 107.4 ps in the base (176.5 to 284.0 ps) and 103.3 ps in the final and ECO revisions, against the 94 ps of the Specification (section Clocking, scan and clock gating).
Release 1.1 had 64.7 ps.
This record finds the cause in the clock tree stage (flow/cts.tcl), gives the four tries of the stage that led to the change, and the routed figures of the changed flow.

Cause
-----

The tree builder does not clock the memories: their clock pins are taken off before the tree is built, and each memory then gets a buffer of its own, hung on the tree net and placed where the memory pin comes closest to a target 30 ps ahead of the registers' mean arrival (265.0 ps at SS in the base, so a target of 235.0 ps).
The candidates were the twelve tree nets nearest the memory pin and the nets above the three nearest, found by walking up through buffers.

Read from the base's clock tree log of release 1.2 (the working layout, equal to release-4's) and from a copy of the stage that printed every candidate (run cts-a):

- At the west end of the band, every register sits behind a clock gate. The nets near the peer tables were either the gated leaves, whose registers are clocked at about 280 ps, or the leaves that feed the clock gates themselves, which arrive at 126 to 161 ps. The walk upwards stopped at the clock gates, so the ungated nets at the right depth (``clknet_3_0__f_clk``, 195 ps at its driver) were offered only by chance.
- The peer tables were hung on ``clknet_5_0__f_clk`` (276.8 and 279.1 ps at the pins) and the store memory ``u_store.g_buf[0].g_macro[0].u_sram_a1`` on a clock gates' leaf (180.3 ps), which alone is a spread of 99 ps before routing.
- Where ``clknet_3_0__f_clk`` was a candidate, at the memory pin it gave 231.9 ps, but the cost charged it for making a register under it later than the latest register of the whole design before any memory was placed (273.6 ps). Memories placed earlier had already pushed registers past that, so every candidate paid that charge, and the charge, not the memory's own arrival, decided.

Which change of release 1.2 moved the tree (the spare flip-flops on it, or the base's scan order by clock net) was not isolated; the stage's choice was fragile for any tree whose west end is gated.

Tries of the clock tree stage
-----------------------------

Each try ran the clock tree stage alone on the base's placed database of release 1.2 (build/try/clk1), 11 to 20 s each; the figures are the stage's estimates at SS after the memories are placed, before repair.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Memories at SS (ps)
     - Spread (ps)
   * - release 1.2
     - as released
     - 180.3 to 279.1
     - 98.8
   * - cts-a
     - candidates: the twelve nearest nets and every net above each of them, up through the clock gates to the root; a second round for memories more than 15 ps off the target with every other memory in place
     - 192.4 to 280.3
     - 87.9
   * - cts-b
     - cts-a, and a candidate is charged only for making its registers later than both the design's latest and their own latest before the memory joins
     - 225.6 to 268.3
     - 42.8
   * - cts-c
     - cts-b, and at most two memory buffers fed directly from one tree net (in cts-b one leaf fed seven, and all seven came 25 to 35 ps late)
     - 183.4 to 293.8
     - 110.4
   * - cts-d
     - cts-c, and a third form of candidate: a small head buffer (BUFx4f) at the net's driver feeding the memory buffer at the memory pin, which loads the tree net with one small input and adds one stage
     - 226.3 to 247.9
     - 21.6

In cts-c the direct forms near the west end were either the clock gates' leaves (about 185 to 210 ps) or deep nets (about 280 ps), so with the limit the later memories fell to the far side of the target.
The head buffer of cts-d takes an early net and adds the stage that brings the memory to the target, and all 21 memories took that form in the base and in the final revision.
cts-d is the change (commit 246a5ec, settings CTS_MACRO_HEAD, CTS_MACROS_PER_NET and CTS_MACRO_TOLERANCE in flow/back.mk).

Routed results
--------------

Runs clk1 (base) and fclk1 (final revision, then its ECO) ran the changed flow from the placed databases of release 1.2 to GDS and views, then the clock check and the whole sign-off.
The ECO map (eco/page_filter_map.tcl) found its cells and nets on the new final layout unchanged: 19 spare cells, 35 nets routed again, no cell added, moved or resized.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, clk1
     - Final, release 1.2
     - Final, fclk1
   * - Memories' clock at SS (ps), spread
     - 176.5 to 284.0, 107.4
     - 215.6 to 241.1, 25.5
     - 188.5 to 291.8, 103.3
     - 241.6 to 276.2, 34.5
   * - Memories' spread at FF (ps)
     - 57.3
     - 15.9
     - 60.9
     - 21.8
   * - Registers' clock at SS (ps), spread
     - 254.5 to 284.5, 30.0
     - 256.5 to 277.2, 20.7
     - 41.2
     - 278.4 to 308.4, 30.0
   * - Hold buffers added at the tree
     - 353
     - 319
     - 493
     - 380
   * - Sign-off setup slack at SS (ps)
     - +44.7
     - +44.7
     - +26.3
     - +47.5
   * - Sign-off hold slack (ps)
     - +9.0
     - +12.4
     - +15.1
     - +13.4
   * - Cell area (um2), utilization
     - 6,917.4, 49.9%
     - 6,900.2, 49.8%
     - 7,913.6, 57.1%
     - 7,871.8, 56.8%

The sign-off figures of clk1 and fclk1 come from whole sign-off runs on those layouts (``-D layout=``): every check passed but ``record``, whose figures were those of release 1.2 (the final's setup slack moved by more than 2% of the period), and, for clk1, ``drc`` and ``lvs`` of a first run that read release 1.2's GDS before the new one was written; they passed on the new GDS.
The ECO layout of fclk1 passed every check but ``record`` too (setup +47.5 ps, hold +13.3 ps, frozen check passed).
The final revision's worst setup path of release 1.2 (the reset tree into a store memory's chip enable, +26.3 ps) is no longer the worst; fclk1's is a lane path from the phase ramp (+47.5 ps). Why the reset path gained was not traced.
The base's worst hold path moved from the input ``in_a1[3]`` (+9.0 ps) to ``in_a0[10]`` (+12.4 ps), and the final's from +15.1 to +13.4 ps (``scan_in[3]`` into the store's write data).
The release's own figures are in runs/release.rst (Release 1.3).
