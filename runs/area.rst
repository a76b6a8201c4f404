Routed area by class
====================

The routed base layout of ``sloc`` holds 7,096.8 um2 of standard cells and the final revision 8,086.8 um2, which is 51.2% and 58.3% of the 13,868.2 um2 of core left beside the macros.
Synthesis gave 5,950.9 and 6,749.3 um2, so the back end adds 19.3% to the base and 19.8% to the final revision.
We split the routed area into classes to see where that addition goes and what each unit of the RTL costs.

The figures are from run area-1, ``make area-report`` at commit 19b1f1b.
The target runs ``scripts/area_classes.py`` once per revision and writes ``build/area/base.txt`` and ``build/area/final.txt``, with a CSV beside each.
It read the layouts that ``make signoff`` built at commit 6b80044 for both revisions (the paragraph on that commit in Runs), whose DEFs have SHA-256 sums starting with ``96e403b8`` (base) and ``3aff7d1f`` (final).
No layout or synthesis stage ran.
When the final revision is rebuilt, the target is run again and the final columns below are replaced.

Method
------

A routed instance whose name is in the synthesized netlist is a synthesized cell.
It is counted in its unit at its synthesized size, so every flip-flop counts as a DFFHQNx1.
What the back end did to it goes to other rows:

* the growth of a plain flip-flop into a scan flip-flop (SDFHx1 over DFFHQNx1, 0.0729 um2 each) to the scan row,
* any other change of footprint to the resizing row, as the routed area less the synthesized area,
* a synthesized cell that is no longer in the layout to a row of negative count and area.

Vt swaps keep the footprint and show in no row.
The other routed cells were added by the flow and are classed by the prefix of their names: ``clkbuf`` and ``clknet`` for the clock tree, then ``hold``, ``rebuffer``, ``remap``, ``load_slew`` and ``port_buffer``.
A cell with any other name lands in a row of its own, which is empty in both layouts.
Tap, tie, boundary (``PHY_EDGE_ROW``) and fill cells are left out, as are the macros.
The final revision has four tie cells (0.175 um2), which the sign-off figure of 8,086.9 um2 includes.

Registers, clock gates and macros keep their RTL names, so their unit is the first part of the name.
A combinational cell goes to the unit with the most endpoints in its fan-out cone.
An endpoint is a data or enable pin of a register, clock gate or macro, and the cone stops at those cells.
When two units have as many endpoints, the cell goes to the one listed first in the table.
A cell whose fan-out reaches only output ports goes by the register and macro outputs in its fan-in cone instead (95 cells, 4.3 um2, in the base), and a cell with neither is top level.
We chose a majority rule over a fractional split because the units meet at registers, so almost every cone stays inside one unit.
Only 267 cells (18.6 um2) of the base and 364 (25.7 um2) of the final revision reach more than one unit, so any other split could move at most 0.13 and 0.19 points between units.
With whole cells the counts per unit stay whole and add up.

A hold buffer is classed by the pins at the end of its chain.
The chain runs on through buffers and inverters of any origin, because about 150 hold buffers of the base sit in front of a setup repair inverter or a synthesized buffer that drives the pins.
A chain that ends at several kinds of pin is counted once, under the first of macro input, scan input (SI or SE), register or clock-gate input, output port and other logic.
That happens for 81 hold buffers of the base and 82 of the final revision, mostly a scan input together with a register input.

The script stops with a message and a nonzero exit in any of these cases:

* the classes do not sum to the routed cell count and area (to 0.005 um2),
* a master is in none of the LEFs,
* a line of the DEF or of a netlist can't be parsed, or the DEF does not end with ``END DESIGN`` or holds fewer components than its header gives,
* the DEF and the routed netlist disagree on an instance or its master.

Classes
-------

Points are shares of the utilization, the area over 13,868.2 um2.
The scan and resizing rows count changed cells, which are not added to the totals.

.. list-table::
   :header-rows: 1

   * - Class
     - Base cells
     - Base um2
     - Base points
     - Final cells
     - Final um2
     - Final points
   * - u_ingress
     - 467
     - 89.9
     - 0.65
     - 461
     - 89.5
     - 0.65
   * - u_cfg
     - 1,563
     - 215.5
     - 1.55
     - 2,193
     - 327.2
     - 2.36
   * - u_store
     - 1,101
     - 156.6
     - 1.13
     - 1,163
     - 161.2
     - 1.16
   * - u_peer
     - 5,778
     - 834.2
     - 6.01
     - 5,848
     - 844.2
     - 6.09
   * - u_datapath
     - 25,285
     - 3,475.6
     - 25.06
     - 26,104
     - 3,521.2
     - 25.39
   * - u_egress
     - 8,054
     - 1,178.5
     - 8.50
     - 8,156
     - 1,186.9
     - 8.56
   * - u_rsrp
     - 0
     - 0.0
     - 0.00
     - 3,572
     - 618.5
     - 4.46
   * - Top level
     - 8
     - 0.6
     - 0.00
     - 8
     - 0.6
     - 0.00
   * - **Synthesized logic**
     - **42,256**
     - **5,950.9**
     - **42.91**
     - **47,505**
     - **6,749.3**
     - **48.67**
   * - Scan flip-flops over the plain flop
     - (7,019)
     - 511.7
     - 3.69
     - (8,293)
     - 604.6
     - 4.36
   * - Clock tree buffers
     - 460
     - 91.7
     - 0.66
     - 691
     - 148.2
     - 1.07
   * - Hold buffers to macro inputs
     - 989
     - 80.0
     - 0.58
     - 444
     - 35.3
     - 0.25
   * - Hold buffers to scan inputs
     - 2,010
     - 162.6
     - 1.17
     - 2,802
     - 226.0
     - 1.63
   * - Hold buffers to register inputs
     - 548
     - 46.6
     - 0.34
     - 390
     - 30.8
     - 0.22
   * - Hold buffers to other logic
     - 9
     - 0.8
     - 0.01
     - 55
     - 4.4
     - 0.03
   * - Hold buffers to output ports
     - 0
     - 0.0
     - 0.00
     - 0
     - 0.0
     - 0.00
   * - Setup repair buffers
     - 2,880
     - 246.7
     - 1.78
     - 3,603
     - 288.0
     - 2.08
   * - Remapped logic
     - 566
     - 61.3
     - 0.44
     - 395
     - 40.9
     - 0.29
   * - Synthesized cells taken out
     - -820
     - -80.2
     - -0.58
     - -726
     - -66.2
     - -0.48
   * - Slew and load buffers
     - 25
     - 2.4
     - 0.02
     - 25
     - 3.0
     - 0.02
   * - Port buffers
     - 3
     - 0.2
     - 0.00
     - 6
     - 0.4
     - 0.00
   * - Resizing of synthesized cells
     - (1,104)
     - 22.2
     - 0.16
     - (1,547)
     - 22.1
     - 0.16
   * - Other cells added by the flow
     - 0
     - 0.0
     - 0.00
     - 0
     - 0.0
     - 0.00
   * - **Routed standard cells**
     - **48,926**
     - **7,096.8**
     - **51.17**
     - **55,190**
     - **8,086.8**
     - **58.31**

The last lines of ``build/area/base.txt``::

    Total, routed standard cells                   48926    7096.80    51.17
    Synthesized standard cells                     42256    5950.90    42.91
    Routed over synthesized area                              1.193

    The scan and resizing rows count changed cells, which the total leaves out.
    Left out of every class: tap, tie, boundary and fill cells (62381 cells, 5548.32 um2).

The synthesized totals equal the cell area that synthesis reports for each revision (5,950.9 and 6,749.3 um2).

Routed over synthesized area
----------------------------

Each class below is taken over the revision's synthesized area, so the rows add up to the ratio.
The repairs row is the sum of the six repair rows above, the cells taken out included.

.. list-table::
   :header-rows: 1

   * - Part
     - Base
     - Final
   * - Synthesized logic
     - 1.000
     - 1.000
   * - Scan
     - 0.086
     - 0.090
   * - Clock tree
     - 0.015
     - 0.022
   * - Hold buffers
     - 0.049
     - 0.044
   * - Repairs
     - 0.042
     - 0.043
   * - Routed over synthesized
     - 1.193
     - 1.198

What the figures show
---------------------

* Scan is the largest addition in both revisions. Every flip-flop grows by a quarter, which takes 3.7 points in the base and 4.4 in the final revision, some 45% of what the back end adds.
* Hold buffers take 2.1 points in both revisions, and most of them feed scan inputs (2,010 of 3,556 in the base, 2,802 of 3,691 in the final revision). A scan input is driven straight from the previous flip-flop's output, so its path has almost no delay to give.
* Hold buffers at the store macros' inputs fell from 989 to 444 in the final revision while those at scan inputs rose by 792. We have not looked into why.
* Setup repair buffers take 1.8 and 2.1 points. The remapped cells (61.3 um2 in the base) and the synthesized cells taken out (80.2 um2) nearly cancel. Resizing adds only 0.16 points, as 940 cells of the base grew by 27.4 um2 and 164 shrank by 5.2 um2.
* The clock tree grew from 460 to 691 buffers (0.66 to 1.07 points) for 18% more flip-flops. We have not looked into why either.
* The final revision adds 990 um2 (7.1 points). Of this, 798 um2 is logic (u_rsrp 618.5 um2, and 111.8 um2 in u_cfg, whose response queue widens from 32 to 56 bits for the readings) and 192 um2 is back-end addition, of which 92.9 um2 is the scan growth of the new flip-flops. The back end adds about the same share to both revisions (0.193 and 0.198 of the synthesized area), so the final revision lands above the planned 55% because of its logic, as Final revision (SL-RSRP), section Size, says, and not because the flow added more for each cell.

Final revision with the scan order by clock (area-2)
----------------------------------------------------

The final revision was then rebuilt with its chains regrouped by clock net (Final revision utilization, attempt 1), and ``make area-report`` ran again on that layout (final-5).
The synthesized netlist is the same, so only the rows that the back end adds moved:

.. list-table::
   :header-rows: 1

   * - Class
     - final-3 (um2)
     - final-5 (um2)
   * - Hold buffers to macro inputs
     - 35.3
     - 32.1
   * - Hold buffers to scan inputs
     - 226.0
     - 24.1
   * - Hold buffers to register inputs
     - 30.8
     - 33.1
   * - Hold buffers to other logic
     - 4.4
     - 3.2
   * - Setup repair buffers
     - 288.0
     - 291.1
   * - Remapped logic
     - 40.9
     - 45.9
   * - Synthesized cells taken out
     - -66.2
     - -71.9
   * - Clock tree buffers
     - 148.2
     - 148.2
   * - **Routed standard cells**
     - 8,086.8 (58.31%)
     - 7,883.9 (56.85%)

Hold buffers at scan inputs fell from 2,802 to 302, and routed over synthesized area from 1.198 to 1.168.

Final revision of release 1.1 (area-3)
--------------------------------------

``make area-report`` ran again on the final revision of release 1.1 (final-7, DEF SHA-256 beginning ``d52d6132``), built at commit 8eb1d1f from the same synthesized netlist.
The rows that the back end adds moved as follows (Final revision utilization, section Release 1.1):

.. list-table::
   :header-rows: 1

   * - Class
     - final-5 (um2)
     - final-7 (um2)
   * - Clock tree buffers
     - 148.2
     - 152.0
   * - Hold buffers to macro inputs
     - 32.1
     - 16.1
   * - Hold buffers to scan inputs
     - 24.1
     - 33.9
   * - Hold buffers to register inputs
     - 33.1
     - 55.0
   * - Hold buffers to other logic and ports
     - 3.2
     - 1.6
   * - Setup repair buffers
     - 291.1
     - 167.9
   * - Slew and load buffers
     - 2.1
     - 89.4
   * - Remapped logic
     - 45.9
     - 67.6
   * - Synthesized cells taken out
     - -71.9
     - -120.6
   * - **Routed standard cells**
     - 7,883.9 (56.85%)
     - 7,839.7 (56.53%)

Routed over synthesized area fell from 1.168 to 1.162.
The six cells in the row of other added cells are buffers named ``fanout``, which the tree stage's fanout repair of the scan enable added.
The sign-off counts 7,839.9 um2 and 51,598 cells, the four tie cells included.
The final revision of release 1.1 is final-8, which adds three hold buffers at scan inputs (0.2 um2) to final-7, for 7,840.0 um2 here and 7,840.1 um2 at sign-off.

Not checked
-----------

* We did not rebuild the layouts to confirm that they are those of commit 6b80044. The checksums above name the files that were read.
* The unit classes rest on the RTL's instance names and the majority rule, and were not compared with a synthesis that keeps the hierarchy.
* The added cells are classed by the flow's name prefixes. A repair that names its cells otherwise would fall into the row of other cells, and a buffer given one of these names for another purpose would be misclassed.
* The row of cells taken out mixes three causes, which the script does not tell apart. In the base's stage DEFs in the build folder, 283 synthesized cells were gone after global placement (its timing repair), 9 more after scan stitching, and the rest after the clock tree and global route stages, where the remapped cells appear. The 9 are the tie and the eight port buffers that held the scan outputs low until stitching. The buffers are the whole top-level row, so that row and its share of the cells taken out cancel.
* The rule that the classes must sum to the routed area was seen to stop the script once while it was written, when the scan and resizing rows were still counted as cells (``classes sum to 57049 cells, 7096.800 um2, the routed layout has 48926 cells, 7096.800 um2``). It has not failed on a real input.

The checks on bad input were run on copies of the base files and stopped as they should:

::

    area classes: /tmp/bad/truncated.def does not end with END DESIGN (truncated?)
    area classes: /tmp/bad/badline.def:2200: can't parse the component
    area classes: cell master INVx1_ASAP7_75t_Q (_47449_) is in none of the LEFs
    area classes: /tmp/bad/bad.v:270001: expected name, found '.'
    area classes: /tmp/bad/trunc.v:139979: netlist ends early
    area-report: /tmp/bad/nowhere/12_final.def is missing, build the base layout first

The first is the base DEF cut at line 60,000, and the last is ``make area-report PNR_DIR=/tmp/bad/nowhere``.
Each exited with status 1 (make with 2).
