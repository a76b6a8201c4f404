Integration notes
=================

The block is delivered as one hardened macro, ``sloc``, in three revisions: the base, the final revision with SL-RSRP, and the ECO revision, which is the final revision with the page filter of its received-power measurement built in metal only.
The base also comes in a fast grade, closed at 1.2 GHz, and in a low-power version with gated memory clocks (sections Fast grade and Low-power version below).
The low-power received-power revision is the ECO revision's function with the low-power version's gated memory clocks (section Low-power received-power revision below).
All have the same outline, pins and macro placement, the ECO revision has the final revision's abstract byte for byte, and the fast grade, the low-power version and the low-power received-power revision the base's.
Two instances serve the modem, one for each sidelink carrier.

Views
-----

``make handoff`` builds the three revisions, the fast grade, the low-power version and the low-power received-power revision and collects their views in ``build/handoff/base/``, ``build/handoff/final/``, ``build/handoff/final_eco/``, ``build/handoff/fast/``, ``build/handoff/lp/`` and ``build/handoff/final_lp/``.
Each folder holds the same file names, and a file belongs to its revision only.
SS is the kit's slow corner (0.63 V, 100 C) and FF its fast corner (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Mode
   * - ``sloc.gds``
     - layout, memories as black boxes
     - any
     - any
   * - ``sloc.lef``
     - abstract
     - any
     - any
   * - ``sloc.v``
     - routed netlist, without fill and decap cells
     - any
     - any
   * - ``sloc_func_ss.lib``
     - timing model
     - SS
     - ``func``
   * - ``sloc_func_ff.lib``
     - timing model
     - FF
     - ``func``
   * - ``sloc_shift_ss.lib``
     - timing model
     - SS
     - ``shift``
   * - ``sloc_shift_ff.lib``
     - timing model
     - FF
     - ``shift``
   * - ``sloc_ss.spef``
     - parasitics
     - SS
     - any
   * - ``sloc_ff.spef``
     - parasitics
     - FF
     - any
   * - ``sloc_func.sdc``
     - constraints
     - any
     - ``func``
   * - ``sloc_shift.sdc``
     - constraints
     - any
     - ``shift``
   * - ``sloc_spares.csv``
     - spare cells: instance, cell, position, whether in use, output net
     - any
     - any

The 21 memories are black boxes in the GDS, which the top fills from its memory library.
Each timing model is written in a session of its own corner, from the mode's SDC without driving cells, so that the fast model keeps the fast clock-to-output delay.
The models carry the block's 5% derate in their setup and hold values, but not in their clock-to-output delays, which take the top's derate.

Spare cells
-----------

Every version carries fixed groups of LVT spare cells whose names start with ``spare`` (the Specification, section Spare cells).
A logic group (``spare_cfg_*``, ``spare_peer_*``, ``spare_rsrp_*``, ``spare_egress_*``) holds a scan flip-flop with its AOI22 select and inverter and eleven gates, and a buffer group (``spare_band_*``, ``spare_north_channel_*``, ``spare_south_channel_*``) holds hold-capable buffers and three gates.
Their inputs are tied to the group's tie cell (net ``<group>_low``) and their outputs are open, except the spare flip-flops, which sit in the scan chains with SE on ``scan_en`` and their clocks on the tree.
``sloc_spares.csv`` lists every spare cell of a revision with its place, and marks those in use.
In the ECO revision 18 are in use: the two page filter registers and their selects (``spare_peer_1``, ``spare_peer_2``), the verdict gates (``spare_peer_1``) and the ID gates (``spare_cfg_1``).
The top sees spare cells only as part of the block, and its own ECOs need none of them.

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

Clock
-----

The block's clock tree starts at the ``clk`` pin on the north edge, and each model carries its insertion delay as an earliest and a latest clock tree path.
The table gives the models' values at the smallest clock slew, and the latencies that the clock check measures on the routed layout with a BUFx2 driving the pin.

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Model, earliest and latest (ps)
     - Registers, measured (ps)
     - Macros, measured (ps)
   * - base
     - SS
     - 224.1, 288.0
     - 296.2 to 319.6, mean 308.0
     - 261.6 to 286.9
   * - base
     - FF
     - 137.0, 172.9
     - 175.7 to 189.3, mean 181.8
     - 156.3 to 172.5
   * - final and ECO
     - SS
     - 208.6, 268.2
     - 286.5 to 307.5, mean 298.1
     - 253.0 to 274.5
   * - final and ECO
     - FF
     - 126.9, 164.9
     - 164.3 to 184.0, mean 175.5
     - 148.2 to 165.4

The figures are those of release 1.7 (run release-12); the ECO revision's differ from the final's by 0.1 ps at most.
The memories' clock arrivals spread over 25.3 ps (base) and 21.5 ps (final) at SS, within the 94 ps that the clock check allows, and are clocked ahead of the registers' mean, as the Specification says (section Clocking, scan and clock gating).

The port budgets count from the mean register latency, so the top should balance the ``clk`` pin as a sink whose insertion delay is the model's latest value at the slew that the top delivers, and time its interface paths with the models rather than with an ideal clock.
The final revision's tree is about 10 ps earlier at SS than the base's, so a top that takes one revision for the other must balance again. The ECO revision has the final's tree.

Rules for the top
-----------------

* ``rst_n`` is a synchronous input and must be low for at least two cycles of ``clk``.
* The equalizer must raise ``out_ready`` by the third cycle after ``out_live`` rises and hold it until ``out_live`` falls; otherwise live bins can be late or dropped.
* To leave scan test, drive ``rst_n`` low before ``test_mode`` falls and hold it low for two cycles after; the peer and sine tables keep their contents.
* The sine table, peer table, subchannel maps and slot exponents must be loaded after power-up.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation; the ``shift`` models assume ``scan_en`` at 1 and ``test_mode`` at 1.
* ``scan_en`` may change only while the clock runs at the shift rate, and it must be steady from 2.0 ns after an edge to the next edge of the 5 ns shift clock, as the ``shift`` mode's input budget gives. Every revision's tree for it is built for that budget, not for one cycle of the functional clock (``make check-scan-enable``).

Routing and power
-----------------

The block routes signals on M1 to M7.
One M7 track in three across the whole outline is left free for the top's sample buses, and the abstract leaves those tracks open.
The reserved tracks are the vertical M7 tracks at x = 0.016 + 0.192 k um from the die's lower-left corner, k = 0 to 921; the block draws no M7 shape on them, and the abstract's M7 obstructions stop short of each.
M8 and M9 carry the block's power mesh, and its VDD and VSS pins are the M9 straps, 0.48 um wide at a 4.8 um pitch for each net with VDD and VSS 2.4 um apart, over the height of the core.
The die is 176.958 um by 156.600 um for both revisions; ``signoff/sloc.pins`` lists every pin shape.

The block's own static drop, at SS with every memory active and the supply taken at the M9 pins, is 1.22% of the rail in every revision, against the Specification's 2% for the block.
The top budgets its own drop to the M9 pins apart and adds the block's figure to it.
At the workload of the testbench the block takes 190.9 mW (base), 191.5 mW (final revision) and 191.5 mW (ECO revision) at the sign-off's power corner.

Memory views
------------

The three memory types have Liberty views at the typical corner only (0.7 V, 25 C).
Sign-off and the flow use that view at SS and FF alike, with a 10% derate on the memories' cell delays (late 1.10, early 0.90).
So every figure at a memory pin is an estimate: setup and hold into the memories, their clock-to-output on read paths, the memory clock arrivals in the table above, and the memories' power (6 mW for each 256x64 and 2 mW for each smaller memory in the IR-drop run).
Every port but ``rst_n`` and ``test_mode`` reaches a memory through a register.
Those two reach the chip and write enables of all 21 memories through the gate that forces them low, so their arcs in the timing models rest on the typical-only memory views and are estimates, as the block's internal slack is.
The top's memory library must be checked against these margins once it has corner views.

Fast grade
----------

The fast grade is the base's RTL closed at 833 ps, in the base's outline with the same pins and memory placement and an abstract equal to the base's byte for byte.
A top takes it into the same place as the base.
What differs for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Fast grade
   * - ``clk`` in ``func``
     - 941 ps
     - 833 ps
   * - Timing models, SPEF, netlist, GDS
     - ``build/handoff/base/``
     - ``build/handoff/fast/`` (the fast grade's own layout)
   * - Clock model at SS, earliest and latest
     - 224.1, 288.0 ps
     - 204.0, 261.3 ps
   * - Clock model at FF, earliest and latest
     - 137.0, 172.9 ps
     - 125.8, 160.6 ps
   * - Registers at SS, measured
     - 296.2 to 319.6 ps, mean 308.0 ps
     - 277.0 to 290.9 ps, mean 282.8 ps
   * - Power at the workload, sign-off's power corner
     - 190.9 mW
     - 216.5 mW
   * - Static drop per rail
     - 1.22%
     - 1.39%

Port budgets stay in ps, so each port has 108 ps less of the cycle inside the block and the top keeps its side as for the base.
Reset, scan exit, ``out_ready`` and every other rule for the top are the base's.
The fast grade's worst hold paths at FF run from the bin inputs into the ingress registers, at +10.8 ps inside the block, and ``rst_n`` reaches the store memories' enables with +16.1 ps, so the top must not give ``in_*`` or ``rst_n`` a negative minimum input delay.
Its register tree is about 25 ps earlier at SS than the base's, so a top that swaps one grade for the other must balance again.

Low-power version
-----------------

The low-power version is the base's RTL with each memory's clock gated by its own access, closed at 941 ps in the base's outline with the same pins and memory placement and an abstract equal to the base's byte for byte.
A top takes it into the same place as the base, with the same rules.
What differs for the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Low-power version
   * - Timing models, SPEF, netlist, GDS
     - ``build/handoff/base/``
     - ``build/handoff/lp/`` (its own layout)
   * - Clock model at SS, earliest and latest
     - 224.1, 288.0 ps
     - 169.8, 254.0 ps
   * - Clock model at FF, earliest and latest
     - 137.0, 172.9 ps
     - 102.9, 152.0 ps
   * - Registers at SS, measured
     - 296.2 to 319.6 ps, mean 308.0 ps
     - 260.9 to 287.7 ps, mean 275.2 ps
   * - Power at the workload, sign-off's power corner
     - 190.9 mW
     - 138.4 mW
   * - The same with the memories' sheet figures scaled by their enabled share (estimate)
     - 85.2 mW
     - 32.8 mW
   * - Static drop per rail
     - 1.22%
     - 1.00%

The sign-off adds the memory sheet's figure (6 mW for each store memory and 2 mW for each table, 114 mW) to every memory as if it were active in every cycle, and so does the drop analysis.
In the workload the store memories are enabled in 2.5% to 5.1% of the cycles, the peer tables in 59.8% and the sine table in 69.4%, so the sheet figures scaled by each memory's enabled share come to 8.4 mW.
That is the project's own estimate for the top's power budget, not a sign-off figure (runs/power.rst).

The gain comes from the memories' clock energy, which the memory views charge on every clock edge whether or not the memory is enabled: 2.69 pJ a cycle and memory, 60.0 mW for the 21 memories of the base at 1.0625 GHz.
With gated clocks it follows the enabled cycles.
A stored symbol enables its buffer's memories for 636 writes and 636 drain reads in each antenna, 2,544 memory cycles or 6.8 nJ.
Each beat through the lanes clocks both peer tables and the sine table, 8.1 pJ.
In a real slot of 0.5 ms with fourteen symbols, three of them stored, that is 20.5 nJ for the store and 174.5 nJ for the tables (17 symbols of 1,272 beats, the drained ones included), 0.39 mW on average, where the base's memory clocks take 60.0 mW whatever the slot holds.
Storing every symbol of a slot would add 0.15 mW, so the store's duty hardly moves the gain, and the beat rate through the tables sets what remains.
These figures rest on the typical-only memory views and are estimates.

The memories' clock pins are driven by clock gates inside the block, which a top never sees: the clock models and port budgets are formed as for the base.
Its register tree is about 33 ps earlier at SS than the base's, so a top that swaps one version for the other must balance again.

Low-power received-power revision
---------------------------------

The low-power received-power revision (``final-lp``) is the ECO revision's function, received power with the page filter, with each memory's clock gated by its own access as in the low-power version.
It is built from the RTL in a layout of its own, in the base's outline with the same pins and memory placement, and its views are in ``build/handoff/final_lp/``.
Its ports, commands, registers and ``ID`` are the ECO revision's, so a top can take it in place of the ECO revision with no change at the ports.
Its abstract equals the base's byte for byte, as every version's does.
The clock models are its own, so a top that swaps it for the ECO revision reads the models of its folder and balances ``clk`` again with them.

.. list-table::
   :header-rows: 1

   * - Item
     - Final revision
     - Low-power received-power revision
   * - Timing models, SPEF, netlist, GDS
     - ``build/handoff/final/``
     - ``build/handoff/final_lp/`` (its own layout)
   * - Power at the workload, sign-off's power corner
     - 191.5 mW
     - 139.7 mW
   * - The same with the received-power measurement on (estimate)
     -
     - 144.0 mW (run power-final-lp-rsrp-2)
   * - Static drop per rail
     - 1.22%
     - 1.00%

The sign-off figure, 139.7 mW, adds every memory's sheet figure (114 mW in all) as if the memory were active in every cycle, as for the low-power version.
The workload writes no ``RSRP_CFG``, so the received-power unit is idle in it (0.34 mW).
With the measurement on, on the testbench's ``rsrp`` case over the routed netlist, the unit takes 0.87 mW and the block 144.0 mW, still under the 150 mW goal (run power-final-lp-rsrp-2, on the layout of release-12).
That is the project's own estimate for a top whose controller measures received power, not a sign-off figure (runs/power.rst).

The gain over the final revision comes from the memories' clock energy, as in the low-power version, and the reasoning of section Low-power version holds unchanged, because the memories and their gate enables are the same.
In the workload each store memory is enabled in 2.5% to 5.1% of the cycles.
In a real slot of 0.5 ms the memories' clocks take about 0.39 mW with three symbols stored and 0.15 mW more with every symbol stored, so the store's duty hardly moves the gain, and the beat rate through the peer and sine tables sets what remains.
In the ``rsrp`` run, with denser traffic, the store memories are enabled in 0.6% to 1.3% of the cycles and the tables' gates in about 88% (68% and 69% in the workload), and the memories' Liberty power moves only from 10.8 mW to 10.9 mW.
These figures rest on the typical-only memory views and are estimates.

Views in a top
--------------

``make check-views`` reads each revision's views in a small top, ``sloc_harness``, and checks them against the routed block.
The top holds one instance of ``sloc`` and a plain flop (``DFFHQNx1_ASAP7_75t_R``) on every data port: a toggling flop drives each input (``in_*``, ``out_ready``, ``rst_n`` and ``scan_in``), and a flop samples each output (``out_*`` and ``scan_out``).
``clk``, ``scan_en`` and ``test_mode`` come from top ports, since the last two are held constant in each mode.
Thirty-two more flop pairs, one below and one above the block in each column, form a bus that must cross the block on M7.
Another 64 pairs, 32 west and east of the block and 32 south and north of it, drive nets that may route on M2 to M7 and whose short way lies through the block.

Floorplan
~~~~~~~~~

The block is placed as a fixed macro at (10.368, 10.8) um, a point common to the site grid (0.054 um), the M4 and M5 tracks (0.048 um) and the M7 tracks (0.064 um) in x, and to the rows (0.27 um) and the M4 tracks in y.
Its pins and its reserved tracks then lie on the top's own tracks.
The same margin on the far sides gives a die of 197.694 um by 178.2 um.
With a 1.08 um core margin and the block's halo of 1.08 um in x and 0.54 um in y, 8.2 um of rows remain west and east of the block and 9.2 um (34 rows) south and north, far more than the 383 flops need (112 um2).
The bus pairs stand 4.9 um apart, so the short way between the two flops of a pair lies straight over the block.
The west and east pairs stand one to a row, about 4.3 um apart in y, and the south and north pairs stand halfway between the bus columns, three rows further out than the bus flops.

Timing
~~~~~~

The top is timed with the models in one session for each mode and corner, with its routed wires extracted and an ideal clock.
A second session reads the routed block with its own parasitics and propagated clock, sets port delays of zero from ``clk``, and gives each input the slew and each output the load that it has in the top.
We then compare, for every pin and edge:

* at an input, the setup and hold time against ``clk`` that the model gives, with the period less the slack and the negative hold slack of the block's own paths from that port;
* at an output, the model's late and early clock-to-output delay with the block's arrival at that port.

Both sides count from the block's clock pin with no clock slew, so the block's clock latency enters each figure exactly as the block has it.
A figure that one side has and the other lacks fails the check, and so does a port group with no figure of a kind it must have.
``scan_en`` and ``test_mode`` are constant in both modes and have neither arcs nor paths.

Two properties of the models matter to the top:

* The setup and hold values carry the block's 5% derates, but the clock-to-output arcs do not: they take the top's derates like any cell. A top with other derates reads the two kinds differently.
* The model's setup time at an input takes up less of the input slew than the block's paths do. At the harness's slews of up to 257 ps the model's setup is up to 7.2 ps earlier than the block's. The top should keep that much more setup margin at ``in_*`` and ``scan_in`` where its slews are large.

Tolerance
~~~~~~~~~

We allow 10 ps between a model figure and the block's, for what a model of this kind can't reproduce:

* Interpolation, up to 3.4 ps. The setup and hold tables hold eight slews from 0 to 320 ps, and are linear between them. From the tables' own curvature, the error of linear interpolation over an interval of width h (h squared times the second derivative, over 8) is at most 3.4 ps on the widest interval (160 to 320 ps) and 1.5 ps below 160 ps. The clock-to-output tables, read under 1.44 fF in the top, add less than 1 ps.
* The setup response to input slew, up to 7.2 ps, the largest shortfall seen in the six versions.

The two come to 10.6 ps, over the allowance, but they do not meet at one pin: the 3.4 ps lies in a hold table of ``final-lp`` (``in_cfg``), and no figure of any version is more than 7.2 ps off.

Hold and clock-to-output figures agree within 1.3 ps.
The limit is well under the faults that the check is there to catch, such as a clock port driver counted into every arc or a fast view that carries the slow clock-to-output (506 ps at SS against 279 ps at FF for the base).

The model carries the block's clock latency as a single earliest and latest value (224 ps and 288 ps at SS with no clock slew), which the top's ideal clock balances against.
The wrapper's own slacks rest on those values and are reported, not compared.

Routing
~~~~~~~

The top is placed and routed on M2 to M7 with the abstract in place of the block, and the bus held to M7.
It passes with no violation after routing and at the router's check, no wiring fault, no top shape overlapping an obstruction of the abstract on its own layer, and every bus net crossing the whole block on one M7 wire centred on a reserved track.
An overlap that stays within the pin of the net's own block terminal is not counted, since an abstract may draw an obstruction over a pin.
The crossing nets must keep out of the block outline, apart from M7 wires within the width of a reserved track, and the check prints its own verdict for them (``harness crossing``).

The abstract obstructs M1 to M7 over the whole outline, so a top can cross the block only on the reserved M7 tracks.
Each pin is left open on its own layer by the layer's spacing beside a wide shape, 0.072 um on M4 and M5.
A top therefore reaches a west or east pin by an M4 wire and a north pin by an M5 wire from outside the block, never by a via over the pin.
On M7 the obstructions stop one spacing (0.032 um) short of each reserved track, which leaves strips 0.096 um wide between them.
Under the M7 spacing table a shape of 0.033 um or wider needs 0.072 um of space, while the abstract leaves 0.032 um each side of a reserved track, so they are marked ``DESIGNRULEWIDTH 0.032``, the width of the block's own wires there.
M8 and M9 hold the block's power straps as the abstract writer merges them, and the abstract has no implant or cut layer.
