Power at the workload
=====================

The base runs at 941 ps (1.0625 GHz) with about 46,000 placed standard cells and 21 memory macros: 18 store macros (fakeram_256x64), two peer tables (fakeram_32x46) and the sine table (fakeram7_256x32).
The sign-off's power check simulates the testbench's workload run on the routed netlist, gives the timer every pin's activity from that run, and computes power at SS in the ``func`` mode with extracted parasitics.
To every macro it then adds the sheet figure of the sign-off limits, 6 mW for each fakeram_256x64 and 2 mW for each fakeram_32x46 and fakeram7_256x32, 114 mW in all, whatever the macro does in the workload.

Run power-base
--------------

We ran the power check alone on the released base layout:

.. code-block:: sh

   signoff run signoff/sloc.toml --only power -j 4 --out build/signoff-power-base

Run power-base annotated 100% of 198,776 pins from the workload run (``test=workload``, 14,166.0 ns, 15,053 cycles at 0.941 ns) and passed its period check.
Its total, 190.603 mW, is the figure that release-6 recorded for the base.
Only the power check and what it needs ran (the layout's export, extraction at SS and the workload's simulation).
IR drop, timing and the other checks were not run.

The sign-off's classes:

.. list-table::
   :header-rows: 1

   * - Figure
     - mW
   * - ``power_mw``
     - 190.603
   * - ``macro_power_mw``
     - 176.784
   * - ``clock_power_mw``
     - 2.559
   * - ``sequential_power_mw``
     - 4.400
   * - ``combinational_power_mw``
     - 6.860
   * - ``internal_power_mw``
     - 67.547
   * - ``switching_power_mw``
     - 5.931
   * - ``leakage_power_mw``
     - 3.125

Note that the internal, switching and leakage figures are the timer's alone and add up to 76.603 mW.
The 114 mW of sheet figures appear only in ``power_mw`` and ``macro_power_mw``.
The workload's energy is 2,700.1 nJ.

By instance group
-----------------

scripts/power_groups.py groups the rows of the run's power/instances.tsv, adds the sheet figures, and checks every sum against the report (within 0.5%).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Sheet (mW)
     - Total (mW)
   * - Store macros (fakeram_256x64)
     - 18
     - 51.469
     - 0.012
     - 2.320
     - 108.0
     - 161.801
   * - Peer tables (fakeram_32x46)
     - 2
     - 5.718
     - 0.000
     - 0.258
     - 4.0
     - 9.976
   * - Sine table (fakeram7_256x32)
     - 1
     - 2.859
     - 0.019
     - 0.129
     - 2.0
     - 5.007
   * - Register clock buffers
     - 471
     - 0.877
     - 1.120
     - 0.018
     -
     - 2.015
   * - Register clock gates
     - 48
     - 0.029
     - 0.022
     - 0.000
     -
     - 0.051
   * - Memory clock buffers (``clkbuf_macro*``)
     - 42
     - 0.148
     - 0.344
     - 0.001
     -
     - 0.493
   * - ``u_datapath.u_lane0`` flip-flops
     - 849
     - 0.867
     - 0.221
     - 0.010
     -
     - 1.099
   * - ``u_datapath.u_lane0`` logic
     - 10,613
     - 1.190
     - 1.206
     - 0.114
     -
     - 2.511
   * - ``u_datapath.u_lane1`` flip-flops
     - 849
     - 0.868
     - 0.222
     - 0.010
     -
     - 1.100
   * - ``u_datapath.u_lane1`` logic
     - 11,029
     - 1.233
     - 1.273
     - 0.112
     -
     - 2.618
   * - Other flip-flops
     - 5,321
     - 1.865
     - 0.289
     - 0.034
     -
     - 2.188
   * - Other logic
     - 16,519
     - 0.412
     - 1.203
     - 0.114
     -
     - 1.728
   * - Spare cells
     - 523
     - 0.013
     - 0.000
     - 0.003
     -
     - 0.016
   * - Fill, decap and tap cells
     - 60,525
     - 0
     - 0
     - 0
     -
     - 0
   * - All
     - 106,810
     - 67.547
     - 5.931
     - 3.125
     - 114.0
     - 190.603

The three clock rows are the sign-off's clock class (2.559 mW).
The flip-flop rows and the spare flip-flops make up its sequential class, and the logic rows with the other spare cells its combinational class.
The standard cells come to 13.819 mW in all.

Each store macro draws 8.99 mW, each peer table 4.99 mW and the sine table 5.01 mW.
Of the 62.784 mW that the macros' Liberty gives, 60.032 mW is clock energy, because the views charge 1.345 pJ on every rising and every falling edge of ``clk``, enabled or not (2 x 1.345 pJ x 1.0627 GHz = 2.859 mW a macro).
Leakage is 128.9 uW a macro, 2.707 mW in all, and the data pins and output nets add 0.045 mW.
These views are typical-only (0.7 V, 25 C), so none of these macro figures is an SS figure.

The timer reports each instance with all its pins, so a flip-flop's clock pin counts in its own row (sequential class) and not under the clock tree.
The tree's rows hold the tree cells' own power and the switching of the clock nets, which includes the load of every register and memory clock pin.
For example, a spare flip-flop whose data and output never move, on an ungated clock, shows 1.10 uW of internal power (LVT), all from its clock pin.
Scaled by each flip-flop's clock toggle rate, the register clock pins take about 2.7 mW of the 4.40 mW sequential class.
Only 115 of the 7,031 flip-flops see every edge, and the rest sit behind the 48 register clock gates.

Synthesis flattens the logic under generated names, and only registers keep their lane in the name.
The script therefore gives a logic cell to a lane when every load, followed through further logic in the routed netlist, ends in that lane's registers.
Logic that also feeds other units stays in "other logic".

Memory activity
---------------

The power check simulates the routed netlist without delays and writes, for every pin, its toggle rate and its share of time at 1 (the run's activity/activity.tcl, which the timer reads).
Because ``ce_in`` changes only at clock edges in that simulation, its share of time at 1 is the share of cycles in which the macro is enabled.
scripts/macro_activity.py reads both for each macro's ``clk`` and ``ce_in``, and fails if any macro pin is missing.

.. list-table::
   :header-rows: 1

   * - Macros (each of ``u_sram_a0`` and ``u_sram_a1``)
     - Count
     - ``clk`` toggles a cycle
     - ``ce_in`` share of cycles
     - ``ce_in`` toggles a cycle
     - Estimate each (mW)
   * - ``u_store.g_buf[0].g_macro[0]``, ``g_buf[0].g_macro[1]``, ``g_buf[1].g_macro[1]``, ``g_buf[2].g_macro[0]``
     - 8
     - 2.0000
     - 0.0513
     - 0.0343
     - 0.308
   * - ``u_store.g_buf[1].g_macro[0]``, ``g_buf[2].g_macro[1]``
     - 4
     - 2.0000
     - 0.0510
     - 0.0341
     - 0.306
   * - ``u_store.g_buf[0..2].g_macro[2]``
     - 6
     - 2.0000
     - 0.0247
     - 0.0166
     - 0.148
   * - ``u_peer.u_table_lo``, ``u_peer.u_table_hi``
     - 2
     - 2.0000
     - 0.5976
     - 0.0081
     - 1.195
   * - ``u_datapath.u_ramp.u_sine``
     - 1
     - 2.0000
     - 0.6940
     - 0.0007
     - 1.388

Every macro clock pin toggles twice a cycle, so every macro is clocked in every cycle, enabled or not.
The store macros are enabled in 2.5% to 5.1% of the cycles, in bursts of about three cycles.
The peer tables are enabled in 59.8% and the sine table in 69.4%, in long runs.

Estimate
--------

As our own estimate, not a sign-off figure, we scale each sheet figure by its macro's ``ce_in`` share:

.. list-table::
   :header-rows: 1

   * - Macros
     - Sheet (mW)
     - Estimate (mW)
   * - 18 store macros
     - 108.0
     - 4.575
   * - Peer tables
     - 4.0
     - 2.390
   * - Sine table
     - 2.0
     - 1.388
   * - All 21
     - 114.0
     - 8.354

What this means for the low-power version
-----------------------------------------

The sign-off adds the sheet figure to every macro whatever its clock does, so the 114 mW stays in the low-power version's ``power_mw``.
Its goal of 150 mW therefore leaves 36.0 mW for everything else, against 76.603 mW in power-base.

Gating can remove most of the macros' Liberty clock energy, 60.032 mW in power-base, since that energy follows the edges at the macro's clock pin.
At the base's activity, a store or sine clock that runs exactly on its ``ce_in`` cycles would take 2.859 mW times its share.
The peer tables' clocks run on a superset (every beat at edge 3 and their writes), and ``u_peer.r3_valid`` is high in 67.7% of the cycles of power-base and the writes in 0.2%.
Together that is about 8.0 mW of clock energy, so gating can save up to about 52 mW.
The 21 clock gates' own power and the nets between gate and macro come on top of that, and only the low-power version's own power run will give them.

Gating cannot touch the sheet figures (114 mW) or the macros' leakage (2.707 mW), and it leaves the 13.8 mW of the standard cells much as they are.
The estimate above (8.354 mW) shows what the sheet figures would become if they followed the enables, but the sign-off will not report it.

Low-power version
-----------------

The low-power version (revision ``lp``) is the base's RTL with ``eco/lp.patch``: each memory's clock pin is driven by a clock gate of its own (the kit's x8 gate, LVT), enabled by the memory's ``ce`` and ``~test_mode``.
The store and sine gates take ``ce`` exactly.
The peer tables' gates take a superset, every beat at edge 3 (``u_peer.r3_valid``) or the table's write, because their read enable comes through the subchannel map lookup (below).
Its layout is in ``build/lp`` with the base's outline, pins, macro placement, spares and chains, and run sloc-lp is its whole sign-off (``signoff run signoff/sloc_lp.toml -j 8 --record``), which passed with ``power_mw`` at 139.583 mW against the goal of 150 mW.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - power-base
     - sloc-lp
   * - ``power_mw``
     - 190.603
     - 139.583
   * - ``macro_power_mw``
     - 176.784
     - 124.794
   * - ``clock_power_mw``
     - 2.559
     - 2.437
   * - ``sequential_power_mw``
     - 4.400
     - 4.326
   * - ``combinational_power_mw``
     - 6.860
     - 8.027
   * - ``internal_power_mw``
     - 67.547
     - 16.294
   * - ``switching_power_mw``
     - 5.931
     - 5.907
   * - ``leakage_power_mw``
     - 3.125
     - 3.383

By instance group (scripts/power_groups.py on both runs):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - power-base
     - sloc-lp
   * - Store macros, Liberty (sheet 108.0 in both)
     - 53.801
     - 4.526
   * - Peer tables, Liberty (sheet 4.0)
     - 5.976
     - 4.141
   * - Sine table, Liberty (sheet 2.0)
     - 3.007
     - 2.126
   * - Register clock buffers and gates
     - 2.066
     - 2.110
   * - Memory clock buffers
     - 0.493
     - 0.269
   * - Memory clock gates (21)
     - none
     - 0.059
   * - Lane 0, flip-flops and logic
     - 3.610
     - 4.146
   * - Lane 1, flip-flops and logic
     - 3.718
     - 4.236
   * - Other flip-flops, logic and spares
     - 3.932
     - 3.971
   * - Standard cells in all
     - 13.819
     - 14.790

The memories' Liberty power falls from 62.784 to 10.794 mW, since each clock pin now sees only its enabled edges.
The gates and their nets cost 0.059 mW, and the memory clock buffers drive one gate input each instead of a memory's clock pin, which takes 0.224 mW off.
The lanes rise by about 0.5 mW each, mostly leakage and internal power of their logic: the patched RTL was synthesized afresh, and that synthesis and its layout took more SLVT cells (19.1% of the routed cells against the base's 9.3%, within the 25% limit).
The sheet figures (114 mW) and the memories' leakage (2.707 mW) stay as they were.

Each memory clock pin's rising edges per cycle in sloc-lp's workload (the clock pin's toggle rate is twice these):

.. list-table::
   :header-rows: 1

   * - Memories
     - Edges a cycle
     - ``ce_in`` share
     - Liberty internal (mW each)
   * - 12 store macros of ``g_macro[0]`` and ``g_macro[1]``
     - 0.0510 to 0.0513
     - the same
     - 0.147 to 0.148
   * - 6 store macros of ``g_macro[2]``
     - 0.0247
     - the same
     - 0.071
   * - Peer tables
     - 0.6792
     - 0.5976
     - 1.942
   * - Sine table
     - 0.6940
     - the same
     - 1.984

A store or sine clock pin sees exactly the cycles in which its ``ce_in`` is high, so no access was lost to the gate, and a peer table sees 8.2% of the cycles more than its accesses, the beats with no mapped peer.
The project's estimate of the sheet figures scaled by the enabled share stays at 8.354 mW (section Estimate): the workload's enables are the same in both versions.

Enable paths
------------

Placement times with ideal clocks, so the low-power layout constraints (constraints/lp/layout/flow.sdc) give each gate's clock pin a latency of -70 ps and each memory's -30 ps, the advance that the tree builds.
``make lp-enables`` reports the setup slack at SS of each gate's enable and each memory's ``ce_in`` on the placed database and after the tree (estimated wires).

.. list-table::
   :header-rows: 1

   * - Stage
     - Gate enables, worst
     - Gate enables, best
     - ``ce_in``, worst
   * - Placement, peer tables gated by their exact ``ce`` (first pass)
     - -62.8 ps (``u_peer.u_table_hi``)
     - +161.7 ps
     - -55.4 ps
   * - Placement, peer tables gated by the superset
     - +90.3 ps (a store gate)
     - +134.7 ps
     - +41.5 ps
   * - After the tree and its repair
     - +16.7 ps (``u_store.g_buf[0].g_macro[1].u_sram_a0``)
     - +60.3 ps
     - +10.2 ps

In the first pass the peer tables' enable paths ran from ``u_peer.r3_rb`` through the map lookup (15 levels of logic), and missed by 62.8 ps at placement with the gate clocked 70 ps ahead.
The memory's own ``ce_in`` missed by 55.4 ps on the same path, which the base's repairs close, but the gate's 33 ps less would have had to come from the same logic.
That pass also gave the latency to the nine event counters' clock gates, whose instance names match the same pattern; the constraints now name the memory gates by their memories.
We took the superset for the peer tables before the tree, and every enable then had at least +90 ps at placement and +16.7 ps after the tree.
Whole sign-off sloc-lp passed setup at +37.5 ps and hold at +15.3 ps, with no exception on the enables.

A first tree run also showed that a pin's clock latency overrides the propagated clock: the tree stage reads the constraints once before the tree and once after, and the second reading kept the -70 and -30 ps.
Its repair then saw a -164.7 ps setup miss (``test_mode`` into a store gate's enable) and 1,028 hold buffers, where the memories were timed as if clocked about 270 ps early.
The constraints now take the latencies off once the tree is built (``unset_clock_latency``), and the same stage ended at +13.0 ps setup and +23.5 ps hold with 419 hold buffers.

Against the base
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.4)
     - Low-power version (sloc-lp)
   * - Power at the workload
     - 190.6 mW
     - 139.6 mW
   * - Setup at SS, hold
     - +44.7 ps, +12.4 ps
     - +37.5 ps, +15.3 ps
   * - Memories' mean clock arrival ahead of the registers' mean, SS and FF (routed, own clock check)
     - 35.7 ps, 18.7 ps
     - 43.9 ps, 21.4 ps
   * - Hold buffers at memory inputs (area report)
     - 199 cells, 15.50 um2
     - 515 cells, 40.93 um2
   * - Routed utilization, SLVT
     - 49.8%, 9.3%
     - 50.4%, 19.1%

The tree balances the memory pins against the registers at SS, where the gate takes 35 to 60 ps.
At FF the gate is faster in proportion, and at the tree stage, where hold is repaired, the memories were ahead by 3.4 ps on the estimated wires against the base's 9.9 ps, with the memories spread over 21.5 ps against 10.6 ps.
So the memory inputs took 316 more hold buffers, 25.4 um2, well under the 120 to 160 um2 that a gate hung where the base feeds its memory would have cost.
Once routed and extracted, they are 21.4 ps ahead at FF (base 18.7 ps).

Low-power received-power revision
---------------------------------

Revision ``final-lp`` carries the same gating into the received-power revision: the base's RTL with ``eco/rsrp.patch``, ``eco/lp.patch`` and ``eco/final_lp.patch`` (eco/README.rst), the ECO revision's function, the base's outline and pins, and the final revision's spares and flow.
Run sloc-final-lp is its whole sign-off (``signoff run signoff/sloc_final_lp.toml -j 8``, commit 154fd68, working build).
It passed every check but ``record``, because runs/signoff.csv had no row for it yet, with ``power_mw`` at 139.793 mW against the goal of 150 mW.

Baseline
~~~~~~~~

Run power-final is the power check alone on the released final layout (``signoff run signoff/sloc_final.toml --only power -j 4 --out build/signoff-power-final``), 191.734 mW as release-8 recorded.
Its memories take 62.783 mW of Liberty power, 60.045 mW of it clock energy on every edge, and its standard cells 14.951 mW.
Every memory clock pin sees one rising edge a cycle, and the store memories are enabled in 2.5% to 5.1% of the cycles, as in the base.

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - power-final
     - sloc-final-lp
     - power-final-lp-rsrp
   * - ``power_mw``
     - 191.734
     - 139.793
     - 144.180
   * - ``macro_power_mw``
     - 176.783
     - 124.789
     - 124.857
   * - ``clock_power_mw``
     - 2.930
     - 3.016
     - 3.525
   * - ``sequential_power_mw``
     - 4.426
     - 4.400
     - 5.615
   * - ``combinational_power_mw``
     - 7.595
     - 7.589
     - 10.182
   * - ``internal_power_mw``
     - 68.168
     - 16.228
     - 18.753
   * - ``switching_power_mw``
     - 6.300
     - 6.367
     - 8.255
   * - ``leakage_power_mw``
     - 3.267
     - 3.198
     - 3.172

By instance group (scripts/power_groups.py, which now gives the received-power unit ``u_rsrp`` its own rows):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - power-final
     - sloc-final-lp
     - power-final-lp-rsrp
   * - Store macros, Liberty (sheet 108.0 in all)
     - 53.803
     - 4.528
     - 2.929
   * - Peer tables, Liberty (sheet 4.0)
     - 5.976
     - 4.141
     - 5.272
   * - Sine table, Liberty (sheet 2.0)
     - 3.005
     - 2.120
     - 2.657
   * - Register clock buffers and gates
     - 2.438
     - 2.628
     - 3.140
   * - Memory clock buffers
     - 0.492
     - 0.329
     - 0.329
   * - Memory clock gates (21)
     - none
     - 0.059
     - 0.057
   * - Lane 0, flip-flops and logic
     - 3.714
     - 3.669
     - 5.048
   * - Lane 1, flip-flops and logic
     - 3.859
     - 3.909
     - 5.368
   * - Received-power unit
     - 0.341
     - 0.330
     - 0.866
   * - Other flip-flops, logic and spares
     - 4.106
     - 4.081
     - 4.516
   * - Standard cells in all
     - 14.951
     - 15.004
     - 19.323

The memories' Liberty power falls from 62.783 to 10.789 mW, as in the low-power version (62.784 to 10.794 mW), and the standard cells stay within 0.1 mW of the final's.
The sheet figures (114 mW) and the memories' leakage (2.707 mW) stay.

Each memory clock pin's rising edges per cycle in sloc-final-lp's workload are those of sloc-lp: 0.0510 to 0.0513 for the twelve store macros of ``g_macro[0]`` and ``g_macro[1]``, 0.0247 for the six of ``g_macro[2]``, 0.6792 for the peer tables (``ce_in`` share 0.5976) and 0.6940 for the sine table, each store and sine pin exactly its ``ce_in`` share.
In power-final each of them sees 1.0000.

Measurement on
~~~~~~~~~~~~~~

The workload sets no ``RSRP_CFG`` in any case set, so the received-power unit is idle in the sign-off's figure.
Run power-final-lp-rsrp is our estimate with the unit measuring: the power check alone on the same routed netlist with the bench's ``rsrp`` run as the workload (``signoff run signoff/sloc_final_lp_rsrp.toml --only power -j 8 --out build/signoff-power-final-lp-rsrp``).
That run measures on live and drained symbols, every symbol of four slots among them, over 108.6 us.
It gives 144.180 mW, under the 150 mW goal, with the unit at 0.866 mW against 0.330 mW idle.
Its traffic is denser than the workload's, so the lanes take 2.8 mW more and the peer and sine tables' gates are open in 87.7% and 88.1% of the cycles, while the store memories are enabled in only 0.6% to 1.3%.
It is the project's estimate, not a sign-off figure.
On release 1.7's layout (run power-final-lp-rsrp-2, the same command on run release-12's build) it gives 144.036 mW, with the unit at 0.874 mW against 0.339 mW idle and the memories' Liberty power at 10.872 mW against 10.799 mW.

Layout
~~~~~~

The fresh synthesis of the patched RTL missed by more than the final's (worst -130.9 ps and -13.8 ns in all, against -81.7 ps and -1.5 ns), on the lanes' products from the ramp factors, whose buffering synthesis leaves to layout.
Four tries and the high effort gave -91.7 and -153.6 ps with the same total, so the default synthesis was kept.
Placement ended at -148.3 ps with ideal clocks, and the tree stage's repair closed it (+7.2 ps at SS).

The first tree run held each memory 30 ps ahead of the registers at SS alone, as ``lp`` does, and the memories were 3.4 ps ahead at FF on the estimated wires, as in ``lp``.
The tree script now takes ``CTS_MACRO_LEAD_FF``, set to 10 ps for ``final-lp`` only: a candidate net is also charged ten times each ps that the memory pin's FF arrival falls short of 10 ps ahead of the registers' FF mean.
With it the memories were 12.0 ps ahead at FF after the tree's repair, the repair took 385 hold buffers instead of 403, and setup after the tree rose from +7.2 to +15.1 ps.
With the option unset, the base and ``lp`` layouts rebuilt from the tree stage have their release-8 DEF and GDS digests.

``make final-lp-enables`` reports the gates' enable slack at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Gate enables, worst
     - Gate enables, best
     - ``ce_in``, worst
   * - Placement (the planned advance as latency)
     - +53.0 ps (``u_store.g_buf[0].g_macro[0].u_sram_a0``)
     - +128.7 ps
     - +43.5 ps
   * - After the tree and its repair
     - +12.2 ps (``u_store.g_buf[0].g_macro[2].u_sram_a1``)
     - +94.5 ps
     - +12.0 ps

The route then had no overflow with the last set of layer adjustments, no router violation, and +35.8 ps setup and +15.6 ps hold after the routed repair.
The Vt recovery step, set to 12% of the cells, found SLVT at 8.8% and swapped none.

Against the final
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (release-8)
     - ``final-lp`` (sloc-final-lp)
   * - Power at the workload
     - 191.7 mW
     - 139.8 mW
   * - Setup at SS, hold
     - +47.5 ps, +13.4 ps
     - +31.2 ps, +14.9 ps
   * - Memories' mean clock arrival ahead of the registers' mean, SS and FF (routed, own clock check)
     - 35.8 ps, 19.6 ps
     - 66.9 ps, 36.6 ps
   * - Clock spread at SS, registers and memories
     - 30.0 ps, 34.5 ps
     - 18.4 ps, 68.3 ps
   * - Hold buffers at memory inputs (area report)
     - 398 cells, 32.40 um2
     - 276 cells, 21.99 um2
   * - Routed utilization, SLVT
     - 56.8%, 11.7%
     - 57.0%, 8.8%

The worst setup path is the reset's force into a store memory's ``ce_in`` (+31.2 ps), which the memories' earlier clock shortens.
Routed and extracted, the memories are further ahead than on the tree stage's estimated wires, and spread wider, within the 94 ps limit.

Routed area by class (``make area-report``), against the final's 7,871.58 um2:

.. list-table::
   :header-rows: 1

   * - Class
     - Final (um2)
     - ``final-lp`` (um2)
     - Change (um2)
   * - Synthesized logic, the 21 gates (14.7 um2) in it
     - 6,749.27
     - 6,727.98
     - -21.3
   * - Setup repair: buffers, remapped logic, cells taken out
     - 103.30
     - 156.12
     - +52.8
   * - Tree buffers
     - 149.42
     - 156.43
     - +7.0
   * - Hold buffers at memory inputs
     - 32.40
     - 21.99
     - -10.4
   * - Hold buffers at register and clock-gate inputs
     - 35.08
     - 49.67
     - +14.6
   * - Hold buffers at scan inputs
     - 30.53
     - 34.42
     - +3.9
   * - Hold buffers at output ports
     - 9.81
     - 1.39
     - -8.4
   * - Total, routed (utilization)
     - 7,871.58 (56.76%)
     - 7,909.97 (57.04%)
     - +38.4

It routes at 57.0%, within its 57.5% budget and, like the final and ECO revisions, over the specification's 55% (``signoff/pending``).
Of the 38.4 um2, the repair of the fresh synthesis takes most.

The low-power version's two causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lp`` routed with SLVT at 19.1% against the base's 9.3%, and with 40.9 um2 of hold buffers at its memory inputs against 15.5 um2; its layout stays as released.
``final-lp`` shows both causes:

- SLVT comes from the synthesis draw and its repair, not from the gates. ``final-lp``'s synthesis put 13.5% of its cells in SLVT (``lp``'s 17.4%), and it routes at 8.8%, below the final's 11.7%, before the Vt recovery step does anything.
- The hold buffers at the memory inputs follow the memories' advance at FF. Held 12.0 ps ahead at FF at the hold repair, ``final-lp``'s memory inputs take 21.99 um2, fewer than the final's 32.40 um2.

Rebuilds
~~~~~~~~

A make call without the revision's file list once synthesized the base RTL into build/final_lp and redid its first placement stages.
The layout was then rebuilt from synthesis and came out with the same DEF digest as before (a03a26b6), so the flow repeats exactly.

Scripts
-------

Both scripts take a sign-off run folder and the limits file that holds its ``[power] macro_mw``:

.. code-block:: sh

   python3 scripts/power_groups.py build/signoff-power-base --limits signoff/sloc.limits.toml --csv groups.csv
   python3 scripts/macro_activity.py build/signoff-power-base --limits signoff/sloc.limits.toml --csv activity.csv

power_groups.py also needs the run's power/clocks.log, power/power.tcl (for the Liberty files) and layout/final.v.
It fails on a missing file, a line it cannot parse, or a sum more than 0.5% off the report.
We saw it fail on an instances.tsv cut short mid-line, on a missing one, on a power column that is not a number, on one without lane 0's rows (the routed netlist names cells that the table lacks), and on a report whose ``power_mw`` (195.0 mW) disagrees with the rows (190.603 mW).
macro_activity.py failed on an activity file with one macro's ``clk`` removed, and on one cut short.

Not checked
-----------

- The activity comes from one workload run without cell delays, so glitch power is left out.
- The macro views are typical-only, so the macros' energy and leakage are not at SS.
- The register clock-pin figure (about 2.7 mW) is an estimate from idle flip-flops of two Vt flavours, not a timer figure.
