Integration notes
=================

The block is delivered as one hardened macro, ``sloc``, in two revisions: the base, and the final revision with SL-RSRP.
Both have the same outline, pins and macro placement.
Two instances serve the modem, one for each sidelink carrier.

Views
-----

``make handoff`` builds both revisions and collects their views in ``build/handoff/base/`` and ``build/handoff/final/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``sloc.gds``
   * - Abstract
     - ``sloc.lef``
   * - Timing models
     - ``sloc_func_ss.lib``, ``sloc_func_ff.lib``, ``sloc_shift_ss.lib``, ``sloc_shift_ff.lib``
   * - Netlist
     - ``sloc.v``
   * - Parasitics
     - ``sloc_ss.spef``, ``sloc_ff.spef``
   * - Constraints
     - ``sloc_func.sdc``, ``sloc_shift.sdc``

The GDS holds the standard cells' layouts; the 21 memories are black boxes that the top must fill from its memory library.
Timing views are written in one session for each corner, from an SDC without driving cells, so that the fast view keeps the fast clock-to-output delay.
Figures that rest on the macros' typical-only timing carry a 10% derate and are estimates.

Ports and budgets
-----------------

The ports are listed in the Interface document.
Bin inputs are on the west edge, the output stream on the east edge, and clock, reset, scan and test pins on the north edge.
All budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget inside the block
   * - ``in_*``
     - func
     - 330 ps input delay
   * - ``out_*`` outputs
     - func
     - 470 ps output delay
   * - ``out_ready``
     - func
     - 470 ps input delay
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - func
     - 470 ps
   * - every port
     - shift
     - 2.0 ns

The equalizer must raise ``out_ready`` by the third cycle after ``out_live`` rises and hold it until ``out_live`` falls; otherwise live bins can be late or dropped.

Clock
-----

The block's clock tree starts at the ``clk`` pin on the north edge.
In the signed-off base layout the clock reaches the registers 249 ps to 285 ps after the pin at SS and 142 ps to 167 ps at FF, and the macros 188 ps to 253 ps at SS; the final revision's registers see 278 ps to 308 ps at SS.
The top should balance its other sinks against these latencies, which the timing models carry.

Reset and scan
--------------

``rst_n`` is a synchronous input and must be low for at least two cycles.
To leave scan test, drive ``rst_n`` low before ``test_mode`` falls and hold it low for two cycles after; the peer and sine tables keep their contents.
The sine table, peer table, subchannel maps and slot exponents must be loaded after power-up.

Routing and power
-----------------

The block routes signals on M1 to M7.
One M7 track in three across the whole outline is left free for the top's sample buses, and the abstract leaves those tracks open.
The reserved tracks are the vertical M7 tracks at x = 0.016 + 0.192 k um from the die's lower-left corner, k = 0 to 921; the block draws no M7 shape on them, and the abstract's M7 obstructions stop short of each.
M8 and M9 carry the block's power mesh, and its VDD and VSS pins are the M9 straps, 0.48 um wide at a 4.8 um pitch for each net with VDD and VSS 2.4 um apart, over the height of the core.
The die is 176.958 um by 156.600 um for both revisions; ``signoff/sloc.pins`` lists every pin shape.
