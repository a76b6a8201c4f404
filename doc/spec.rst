Sidelink offset compensator
===========================

The offset compensator (``sloc``) sits after the FFT of a two-antenna NR-V2X sidelink receiver on a 40 MHz carrier at 30 kHz spacing (1,272 bins).
One FFT window serves every transmitting vehicle.
For each peer's subchannels the block removes that peer's timing offset, a linear phase ramp across bins, and the leakage that its frequency error spreads into neighbouring bins.
It then aligns each symbol's block exponent to the slot's and sends the bins east to the equalizer.

The ports, beat formats, commands, responses and registers are in the Interface document.
This document gives the arithmetic, the pipeline and the physical plan.

Arithmetic
----------

Peer entry
~~~~~~~~~~

A peer entry is 92 bits.
Each page holds 16 entries, and there are two pages.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [13:0]
     - phase step per bin, unsigned, in units of 2 pi / 16384
   * - [27:14]
     - start phase, unsigned, same unit
   * - [35:28], [43:36]
     - tap d = -2, real and imaginary, signed
   * - [51:44], [59:52]
     - tap d = -1
   * - [67:60], [75:68]
     - tap d = +1
   * - [83:76], [91:84]
     - tap d = +2

Taps are in units of 1/256.
With ``NTAPS`` = 1 the taps for d = -2 and +2 are stored but not used.

Subchannel map and slot exponent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each page has a subchannel map of 106 entries, one for each resource block of 12 bins, and a 4-bit slot exponent.
Bin k lies in resource block k / 12 (integer division).
A map entry is either a peer number or unmapped.
Every bin uses the page of its stream: the live page for live bins, the drain's page for drained bins.

Canceller
~~~~~~~~~

For bin k of a symbol, with x the 16-bit complex input of one antenna:

    y[k] = 256 x[k] - sum over d in {-NTAPS .. -1, 1 .. NTAPS} of c(owner(k+d), d) x[k+d]

c(p, d) is tap d of peer p's entry.
A neighbour outside 0 to 1,271, beyond the last good bin of a broken symbol, or in an unmapped resource block contributes zero.
The products are exact and y is 27 bits, signed, in units of 1/256.
The canceller works on the raw bins, so the taps depend only on the peer's frequency error and hold across a boundary between two peers.

Rotator
~~~~~~~

The rotation phase of bin k with peer p is

    phi = (start(p) + k step(p)) mod 16384

The quadrant is phi[13:12] and the sine-table entry is a = phi[11:4].
An entry holds C in [15:0] and S in [31:16], both signed.
The loaded table is C[a] = round(16384 cos(2 pi a / 1024)) and S[a] = round(16384 sin(2 pi a / 1024)).
The factor f, 17 bits signed per component in units of 1/16384, is

.. list-table::
   :header-rows: 1

   * - Quadrant
     - Real
     - Imaginary
   * - 0
     - C
     - S
   * - 1
     - -S
     - C
   * - 2
     - -C
     - -S
   * - 3
     - S
     - -C

A bin of an unmapped resource block has f = 16384 + 0j, that is no rotation.
The rotator forms z = y f exactly, 44 bits signed, in units of 2^-22.

Normalizer
~~~~~~~~~~

The shift is s = e_sym - e_slot, where e_sym is the antenna's block exponent of the symbol and e_slot the page's slot exponent.
s lies in -15 to 15, so the output always needs a right shift, by r = 22 - s, from 7 to 37:

    out = sat16((z + 2^(r-1)) >> r)

The shift is arithmetic, rounding is half up, and sat16 clips I and Q each to -32,768 to 32,767.
A bin is counted in ``SATURATED_A0`` or ``SATURATED_A1`` when either of its components clips.
Saturation is judged after rounding and at every shift.

Growth: x is 16 bits; the canceller adds the 8-bit scale of the taps and up to 2 NTAPS products, which gives 27 bits; the rotator adds 16 bits of factor and one bit for the complex sum, which gives 44.
No intermediate value wraps.
Full-scale input at s = 0 gives up to 1.41 times full scale after a 45-degree rotation, and canceller gain adds to that, so the output can clip at any shift.

The shifter follows the mask-based data-reversal barrel shifter of the paper on barrel shifter design alternatives (Section 3.3): a right rotator, with an F mask built from the shift amount that turns the rotation into an arithmetic shift, and an overflow flag computed beside the rotation.
Only the right shift is used, because r is never below 7, so the data-reversal stages are left out.
The rounded value clips when any bit from position r + 15 up differs from its sign bit; as in the paper, the sign bit is XORed with the other bits and the result is masked by the complement of the F mask's leading bits before the OR.

Pipeline
--------

Bins of both antennas move together, one index per cycle.
One peer lookup, one peer-table read and one rotation factor serve both lanes.
Configuration beats travel down the same pipeline and act at the stage that owns their table, which gives the in-order behaviour that the Interface document states.

.. list-table:: Live latency, NTAPS = 2
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - ingress register
   * - 2
     - delay stage, so that the drain can see the next beat one cycle early; resource-block number
   * - 3
     - merge of live, configuration and drained beats
   * - 4
     - subchannel-map lookup, slot-exponent shift, peer-table address
   * - 5
     - peer-table read data; bin and owner's taps enter the tap window
   * - 6
     - phase multiply-add
   * - 7
     - quadrant fold, sine-table address
   * - 8
     - tap products (bin k+2 has arrived); sine-table read data
   * - 9
     - canceller sum; factor unfold
   * - 10
     - rotator products
   * - 11
     - rotator sum
   * - 12
     - normalizer
   * - 13
     - east output register

A live bin sampled at edge 1 is offered at edge 13 and, with ``out_ready`` high, transferred in that cycle, so the live latency is 13 cycles.
The limit is 16; three cycles remain for timing closure.
A 1,272-bin live symbol clears in 1,284 cycles from its first bin in to its last bin out.

Received power (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision measures each peer's received power on the corrected DMRS bins, as the Interface document describes.
The unit ``u_rsrp`` (``sloc_rsrp``) sits next to egress and takes the ``lane_*`` beats at edge 12.
Edge 13 registers the four squares of the corrected components (each 16 x 16 bits), edge 14 their sum (33 bits), and edge 15 adds it to the peer's accumulator.
Each of the sixteen accumulators holds 57 bits: a 16-bit count, a sticky overflow bit of the sum and a 40-bit sum, which is clipped to its largest value when read.
The accumulators (16 x 57 = 912 flip-flops, each behind its own clock gate) and the read multiplexer make most of the unit.
Synthesized, the unit is 618.5 um2, 10.4% of the base's 5,950.9 um2 of synthesized logic, where the outline allowed about 8% for the whole revision (run area-1, record Routed area by class, runs/area.rst).
The read path takes the accumulator at the command stage and clears it in the same cycle: a read or a reset only marks the accumulator empty, an empty accumulator reads as zero, and an update in that cycle starts the new sum.
The unit is placed in the room that the base leaves beside egress, within the frozen outline.

Page filter (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision adds the page filter of the Interface document, section "Page filter (ECO revision)".
The page and the filter enable are two configuration flip-flops next to the symbol mask at the map lookup (edge 4), written by an accepted ``RSRP_CFG`` and cleared by reset.
The verdict formed there is the final revision's verdict ANDed with (filter off, or bin page equal to the configured page), where the bin page is the page that the lookup already uses for the bin.
The verdict still travels with the bin as one bit per stage, so nothing new travels down the pipeline.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Use
   * - store
     - fakeram_256x64
     - 18
     - two antennas x three buffers x three macros; word w = k / 2 holds bin 2w in [31:0] and bin 2w + 1 in [63:32], macro w / 256 of the buffer at address w mod 256, 636 words a symbol
   * - peer table
     - fakeram_32x46
     - 2
     - bits [45:0] and [91:46] of an entry, address page x 16 + peer
   * - sine table
     - fakeram7_256x32
     - 1
     - C and S of the first quadrant; loaded after power-up and kept across reset

Each macro sits behind a wrapper.
The kit's simulation models OR a write into the old word and give X on a disabled read, so the project has its own behavioural models: a write replaces the word, and a read gives the word at the registered address in the cycle after the edge that sampled it.
The capture writes one word every second cycle, and the drain reads one word a cycle for each antenna.
Capture and drain never meet, because the drain runs only while no symbol is open.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_ingress``
     - ``sloc_ingress``
     - west registers, protocol checks, symbol counter, capture or pass-through decision
   * - ``u_cfg``
     - ``sloc_cfg``
     - command decode, registers, counters, response queue, events
   * - ``u_store``
     - ``sloc_store``
     - 18 store macros, capture, drain reader, buffer state
   * - ``u_peer``
     - ``sloc_peer``
     - merge, subchannel maps, slot exponents, peer-table macros
   * - ``u_datapath``
     - ``sloc_datapath``
     - ramp with its sine-table macro, shared tap window, the two lanes
   * - ``u_egress``
     - ``sloc_egress``
     - live queue, drained-bin queue, output register, late and drop counts

Drain, pause and resume
~~~~~~~~~~~~~~~~~~~~~~~

The canceller's window holds the beats of the last 2 NTAPS + 1 cycles.
A neighbour counts only if it is a bin of the same stream (live, or the same drain) with exactly the index k + d.
A live bin is always sent.
A drained bin is sent only when each neighbour to its right that lies inside 0 to 1,271 was present; otherwise the lane drops it and returns its queue credit.

The drain reader issues one bin a cycle while it may.
When it stops after bin m, because a beat arrives or the queue is short of room, the last NTAPS bins before the stop can't be complete.
It resumes at the first incomplete bin, m - NTAPS + 1, or at the first bin not yet sent where that is later (a stop while it re-reads context), after re-reading the NTAPS bins before it as context, which the lane uses as neighbours and does not send.
Every drained bin is therefore sent exactly once.
Bins 0 and 1,271 need no context on the left and right side respectively.

Egress
~~~~~~

Live bins wait in a live queue of 8 entries and have strict priority at the output register.
Drained bins wait in a queue of 16 entries, enough for every drained bin in flight between the drain reader and the east edge.
Responses wait in the response queue of 4 entries; pending events and ``DRAIN_DONE`` are flags.
Among the others the order is responses, then the ``EVENT`` beat, then ``DRAIN_DONE``, then drained bins.
``out_ready`` goes only to the output register and the queue pops.
Each live bin carries its arrival time modulo 32, so the output stage can count late bins.

Reset
~~~~~

Only control registers are reset; pipeline data and tables are not.
The reset is synchronous, because the kit's scan flip-flop has no asynchronous reset.
A clock gate whose group holds reset registers is enabled while ``rst_n`` is low.
The first edge with ``rst_n`` low therefore clears every control register, including the valid bit of every pipeline stage.
The second cycle of the minimum reset lets the macros' forced-low enables and the cleared output register be seen for a whole cycle before traffic restarts, so the minimum reset is two cycles.

Clocking, scan and clock gating
-------------------------------

There is one clock, ``clk``, with two modes: ``func`` at 941 ps and ``shift`` at 5 ns (scan shift, 200 MHz).
There are no asynchronous inputs.
Every pipeline stage group, the store's write and read registers, the tap window and the configuration registers sit behind an integrated clock gate.
Its enable is the group's valid or ``~rst_n`` where the group holds reset registers, and its test enable is ``scan_en``.
The macros' clock pins come off the register tree, each through a buffer of its own that is fed from a tree net directly or through a small head buffer at that net's driver, chosen so that the macro is clocked about 30 ps ahead of the registers' mean arrival.
At SS and at FF the clock reaches every register within 47 ps (5% of the period) of every other, every macro within 94 ps of every other, and no clock pin later than 350 ps after the port.
The project's clock check measures this on the routed design with extracted parasitics.

Every flip-flop is a scan flip-flop in one of eight chains, stitched by placement after the first global placement.

Fast grade
----------

The fast grade is the base at 1.2 GHz: ``func`` at 833 ps, ``shift`` at 5 ns as before, and the base's RTL, ports, pins, outline and macro placement.
At SS with 5% OCV and 28 ps setup uncertainty, 833 ps leaves about 765 ps for logic and wire.
The port budgets keep their values in ps, so ``in_*`` paths have about 475 ps inside the block and ``out_*``, ``out_ready`` and the north-edge inputs about 335 ps.
Synthesis, placement, the clock tree and the repairs close every path at that clock, so no stage was added and no cycle count or reset rule differs from the base.

.. list-table:: Cycle counts and rules of the fast grade
   :header-rows: 1

   * - Item
     - Fast grade
     - Base
   * - Live latency, edge 1 to the east output register
     - 13 cycles (edges as in the table of section Pipeline)
     - 13 cycles
   * - Live symbol of 1,272 bins, first bin in to last bin out
     - 1,284 cycles
     - 1,284 cycles
   * - Minimum reset
     - 2 cycles
     - 2 cycles
   * - Beat in the first cycle after reset
     - taken
     - taken
   * - Units on the port's ``rst_n``
     - every unit
     - every unit
   * - Memory enables forced low
     - ``test_mode`` or ``rst_n`` low, one gate at each memory
     - the same
   * - Scan exit
     - ``rst_n`` low before ``test_mode`` falls, for 2 cycles
     - the same

The clock check's limits follow the period: every register within 41 ps (5% of 833 ps) of every other, every memory within 83 ps (10%), and no clock pin later than 350 ps after the port.
The floorplan check holds the fast grade to the base's band, 48.0% to 51.5% routed.
Synthesis at 833 ps puts about a quarter of the cells in SLVT, most of them off the late paths, so after the routed repair the flow swaps SLVT cells with the most setup slack to LVT until SLVT is at most 20% of the cells, holding setup at the lower of 10 ps and the block's own worst.

Low-power version
-----------------

The low-power version (``lp``) is the base with each memory's clock gated by its own access.
It keeps the base's ports, pins, outline, memory placement, function, cycle counts, reset and scan rules, and its abstract equals the base's.

Each memory's clock pin is driven by a clock gate of its own (the kit's x8 gate), whose test enable is tied low.
The memory therefore sees a clock edge only in a cycle whose enable is high, writes and reads only on such an edge, and holds its output otherwise, as it does with ``ce_in`` low.

.. list-table:: Memory clock enables
   :header-rows: 1

   * - Memories
     - Gate enable
     - ``ce_in``, ``we_in`` (as in the base)
   * - 18 store memories
     - ``ce`` and ``test_mode`` low
     - ``ce`` and ``we`` with ``test_mode`` low and ``rst_n`` high
   * - Sine table
     - ``ce`` and ``test_mode`` low
     - the same
   * - Peer tables
     - a beat at edge 3 (``r3_valid``) or the table's write, and ``test_mode`` low
     - the same

The force on ``ce_in`` and ``we_in`` stays where it is, so no gate can write a memory, and reset and the scan exit work as in the base.
The gates stay closed while ``test_mode`` is high, so the memories are not clocked in scan shift.
The peer tables' read enable comes through the subchannel map lookup, which is too deep for a gate clocked ahead of the registers, so their gates take the superset and ``ce_in`` still decides each access.

The gate's own delay lies in the memory's clock (35 to 60 ps at SS).
The low-power layout's tree therefore feeds each gate one gate delay earlier than the base feeds its memory, so that the memory stays about 30 ps ahead of the registers' mean at SS, as in the base.
Placement is timed with the gates' clock pins 70 ps and the memories' 30 ps ahead of the registers.
The base's limits hold: registers within 47 ps, memories within 94 ps, every clock pin within 350 ps of the port, routed utilization 48.0% to 51.5%, and SLVT at most 25%.

The sign-off still adds the sheet figure to every memory whatever its clock does, so of the 190.6 mW of the base only the memories' clock energy and the cells can change.
The goal is ``power_mw`` at most 150 mW at the workload.

.. list-table:: Figures of the low-power version (run sloc-lp)
   :header-rows: 1

   * - Figure
     - Low-power version
     - Base
   * - Power at the workload, SS
     - 139.6 mW
     - 190.6 mW
   * - Memories' Liberty power (clock energy and leakage)
     - 10.8 mW
     - 62.8 mW
   * - Setup at SS, hold
     - +37.5 ps, +15.3 ps
     - +44.7 ps, +12.4 ps
   * - Memories ahead of the registers' mean at SS, routed
     - 43.9 ps
     - 35.7 ps
   * - Clock spread at SS, registers and memories
     - 25.3 ps, 19.4 ps
     - 20.7 ps, 25.5 ps
   * - Routed utilization, SLVT
     - 50.4%, 19.1%
     - 49.8%, 9.3%

Low-power received-power revision
---------------------------------

The low-power received-power revision (``final-lp``) has the ECO revision's function, received power with the page filter, and the low-power version's gated memory clocks.
It keeps the base's outline, pins and memory placement, and its ports, registers, commands and cycle counts are the ECO revision's.

Its RTL is the base's with three patches applied in order: ``eco/rsrp.patch`` adds the received-power unit, ``eco/lp.patch`` the memory clock gates, and ``eco/final_lp.patch`` the page filter and the ECO revision's ``ID``.
The page and filter enable registers sit beside the symbol mask, behind its configuration clock gate (``u_gate_rsrp``).
An accepted ``RSRP_CFG`` loads them from bits 16 and 17 as it loads the mask, and reset clears them with it.
In the ECO revision they are spare flip-flops on the free-running clock with the reset through D, because a metal-only change can use nothing else.
A fresh layout has no such constraint.

Each memory has its own clock gate with the low-power version's enable (table Memory clock enables in section Low-power version).

Placement is timed as in the low-power version, and the tree again feeds each gate one gate delay earlier.
In addition, the tree holds every memory pin at least 10 ps ahead of the registers' mean at FF, and charges a candidate ten times each ps by which it falls short.
The low-power version had its memories only 3.4 ps ahead at FF when hold was repaired, and their inputs took 25.4 um2 more hold buffers than the base's.

The base's limits hold: registers within 47 ps, memories within 94 ps, every clock pin within 350 ps of the port, and SLVT at most 25%.
Utilization is held to the final revision's target of 55%, a routed band of 52.0% to 55.5%.
Like the final and ECO revisions, ``final-lp`` misses it, and the miss is listed in signoff/pending with a routed budget of 57.5%.

As in the low-power version, the sign-off adds every memory's sheet figure whatever its clock does.
The goal is ``power_mw`` at most 150 mW at the workload.

.. list-table:: Figures of the low-power received-power revision (run sloc-final-lp)
   :header-rows: 1

   * - Figure
     - ``final-lp``
     - Final revision
   * - Power at the workload, SS
     - 139.8 mW
     - 191.7 mW
   * - Memories' Liberty power (clock energy and leakage)
     - 10.8 mW
     - 62.8 mW
   * - Setup at SS, hold
     - +31.2 ps, +14.9 ps
     - +47.5 ps, +13.4 ps
   * - Memories ahead of the registers' mean at SS and FF, routed
     - 66.9 ps, 36.6 ps
     - 35.8 ps, 19.6 ps
   * - Clock spread at SS, registers and memories
     - 18.4 ps, 68.3 ps
     - 30.0 ps, 34.5 ps
   * - Hold buffers at memory inputs
     - 22.0 um2 (276 cells)
     - 32.4 um2 (398 cells)
   * - Routed utilization, SLVT
     - 57.0%, 8.8%
     - 56.8%, 11.7%

The final revision's figures are those of its released layout, with its power from run power-final.
Because the workload writes no ``RSRP_CFG`` and so leaves the received-power unit idle, the routed netlist was also run with the measurement on (the testbench's ``rsrp`` case, run power-final-lp-rsrp), which gives an estimate of 144.2 mW.

Physical plan
-------------

Floorplan
~~~~~~~~~

Data flows west to east.
Antenna 0's nine store macros form the north row and antenna 1's the south row, upright, in back-to-back pairs (R0 and MY), so that every pin edge faces a channel, the row's west end included.
The south row is mirrored about its horizontal axis so that the read-data pins face the central band in both rows.
The central band holds ingress at the west edge, the peer tables, the sine table and the ramp at the west end, the two lanes as horizontal stripes with the tap window between them, and egress at the east edge.

A store macro is 16.72 um by 42.0 um, a peer-table macro 6.08 um by 11.2 um and the sine-table macro 8.36 um by 42.0 um.
A row is 9 x 16.72 = 150.5 um of macro and five pin channels, so the core is about 165 um wide.
The macros take 13,127 um2.

Utilization is standard-cell area, fill, decap and tap cells aside, over core area less macro area, on the routed database.
The outline was sized at RTL freeze so that the routed base lands at 51% and the final revision near 55%.
The first full pass, on a core of 174.80 um by 150.12 um, routed 7,057 um2 of standard cells (53.8%).
At 51% that area needs 13,837 um2 beside the macros, so the core is (13,837 + 13,128) / 174.80 = 154.3 um tall.
Rows are 0.27 um, and the macros' M4 pins sit on M4 tracks only when the core spans four rows more than a multiple of eight, which gives 572 rows.

The floorplan check holds each revision to its target, 51% for the base, the fast grade and the low-power version and 55% for the final revision and the low-power received-power revision.
A routed layout passes from 3 points under its target to 0.5 points over it.
The targets are whole percents, and the base moved by 0.3 points between its signed-off layouts, so half a point over still meets the target.
Three points under it would mean some 420 um2 of cells gone, more than any flow setting moved in our runs, so such a layout points at a lost unit or stage.
A placed layout in CI is held to the same band moved down by the growth from placement to routing, 1.6 points on the base with its spare cells (48.3% placed, 49.9% routed, runs/spares.rst).
The growth was 2.7 points before the base took the final revision's measures, whose repairs and hold buffers now come mostly at placement.

.. list-table:: Frozen outline
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 176.958 um x 156.600 um (27,712 um2), origin at (0, 0)
   * - Core
     - (1.080, 1.080) to (175.878, 155.520), 174.798 um x 154.440 um (26,996 um2)
   * - Rows
     - 572 rows of 3,237 sites
   * - Macro area
     - 13,128 um2

The outline allows the final revision about 8% more logic, about 560 um2, which would route near 55%.
Synthesized, the final revision adds 798 um2 (13.4% of the base's logic): 618.5 um2 in the received-power unit and 111.8 um2 in the command decode and the wider response queue (run area-1).
Routed, it came to 56.5%, to 57.1% with its spare cells, to 56.8% with the memories clocked at their target (release 1.3), and to 56.6% from the synthesis of release 1.7, because the received-power unit needs more than planned (signoff/pending).
Pin positions are fixed in ``signoff/sloc.pins``, which the pin check compares with every layout.

Spare cells
~~~~~~~~~~~

Both revisions carry spare cells, so that a functional change after the base layers can be made in metal only.
They are placed as fixed groups after global placement, before scan stitching and the clock tree, so the tree, hold repair and routing treat them like any other cell.
Every cell is LVT, and instance names start with ``spare``.

.. list-table:: Spare groups
   :header-rows: 1

   * - Group
     - Cells
     - Area
   * - logic
     - scan flip-flop with its AOI22 select and inverter, 2 NAND2, 2 NOR2, 2 inverters, AOI21, OAI21, AO22, XOR2, BUFx2, tie cell (15 cells)
     - 1.21 um2
   * - buffer
     - 2 BUFx2, HB1 hold buffer, inverter, NAND2, NOR2, tie cell (7 cells)
     - 0.41 um2

The kit has no MUX2 and its scan flip-flop has only QN, so a spare flip-flop used as a held register needs a select and an inverter, and each logic group carries one of each.
A held register takes ``D = enable ? data : Q`` from QN with one AOI22, ``D = ~((enable & ~data) | (~enable & QN))``.
The inputs of the logic spares are tied through the group's tie cell and their outputs are open.
Spare flip-flops are stitched into the scan chains, with SE on ``scan_en`` and the clock on the tree, and only D is tied, so using one changes neither the chains nor the tree.

The count follows from the changes that each revision may need.

- Command decode and registers (cfg): a new field is a held register and two to four gates of decode, and a changed read value is three to five gates.
- The received-power definition (peer lookup, and rsrp in the final revision): a changed verdict is three to five gates beside the lookup register, and a new setting a held register.
- Egress: a changed response field is a few gates per bit.

Four logic groups sit in each of these units, placed at the centres of four slices of the unit's registers from west to east, so each unit can take about two changes of each kind.
Hold repair and long wires of a change need buffers anywhere, so buffer groups sit on a 20 um grid over the central band and along each pin channel.

.. list-table:: Spare cells by revision
   :header-rows: 1

   * - Revision
     - Logic groups
     - Buffer groups
     - Cells
     - Area
   * - base
     - 12 (cfg, peer, egress)
     - 49
     - 523
     - 36.1 um2 (0.26 points)
   * - final
     - 16 (cfg, peer, rsrp, egress)
     - 49
     - 583
     - 41.5 um2 (0.30 points)

The low-power received-power revision carries the final revision's groups, placed in its own layout.

The spare area counts in utilization.
The base routes at 49.9% with its spares, inside its band, after it took the final revision's measures (runs/spares.rst).
``make handoff`` writes each revision's spare cells with their positions to ``sloc_spares.csv``, and scripts/spare_map.py draws them (doc/spares.png, the final revision with the cells that the ECO revision uses).

.. image:: spares.png

In the map, macros are dark, logic groups are coloured by unit (cfg orange, peer red, rsrp yellow, egress purple), buffer groups are blue, and the cells that the ECO revision uses are green.

ECO revision
~~~~~~~~~~~~

The ECO revision is the final revision's routed block with the page filter built from 19 of its spare cells (eco/page_filter_map.tcl).
No cell is added, moved or resized, and fill stays, so only the metal changes.
The two registers are spare flip-flops of the peer groups, the verdict gates sit in the peer group nearest the lookup register ``u_peer.r4_rsrp``, and the ID gates in a cfg group next to the response entries.
Only the 35 nets whose pins change are routed again.
Ends that the new paths leave under 10 ps of hold would get the nearest free spare buffer in further rounds, and the block needed none.

Power and routing
~~~~~~~~~~~~~~~~~

Signals use M1 to M7.
M8 and M9 carry the power mesh, and the block's supply pins are on M9.
Every third M7 track across the outline is kept free for the top's sample buses, so via stacks and M7 shapes stay off those tracks.
The gap between reserved tracks fits only minimum-width M7, so the M7 landing pads of the power via stacks are minimum width with single-column V6 and V7 cuts.

Static IR drop is judged at SS with every macro active (6 mW each 256x64, 2 mW each smaller macro), within 2% per rail.
LVT is the first Vt; SLVT stays at or under 25% of the cells.

Budgets
-------

At SS with 5% OCV and 28 ps setup uncertainty, 941 ps leaves about 870 ps for logic and wire.
A macro read costs 218 ps plus the 10% derate of its typical-only timing view before its first gate; macro timing figures are therefore estimates.
``in_*`` ports have 330 ps of input delay and ``out_*`` ports 470 ps; ``out_ready`` leaves about 400 ps for the output register's enable and the queue pops.
