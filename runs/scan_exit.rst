Scan exit with the memory write enables true
============================================

The scan exit test (``make scan-exit-sim``) shifts a load into the stitched netlist, leaves scan test in the documented exit order and then checks that no memory was written.
``make scan-sim-bad`` runs the same test with the wrong exit order and must see it fail.
We changed the loads so that each memory's functional write enable is true at an exit.
The test consists of ``tb/sloc_scan_exit_tb.sv``, ``scripts/scan_chains.py``, ``scripts/scan_exit_vectors.py`` and the two scan exit rules in the make include for the simulator.

Why
---

Until now the test shifted in one load with every flip-flop that reaches a memory enable at 1 (242 of them in the base).
That load sets the peer tables' command opcode ``r3_a1[31:28]`` to 0xF, which writes nothing, and the store's ``wr_buf`` to 3, which selects no buffer.
Only the sine table's write enable was therefore true when the exit began (the ``we`` of its wrapper, before the force ``we & ~block``).
The test showed that the sine table is not written in the documented exit order.
In ``scan-sim-bad`` the wrong order was caught through the sine table alone, and the write report read ``peer table 0, sine table 1, store 0``.
Nothing showed that the peer tables and the 18 store macros survive an exit in which their write enables are true.

The loads
---------

We read the write enables from the RTL (``rtl/sloc_peer.sv``, ``sloc_ramp.sv`` and ``sloc_store.sv``).

.. list-table::
   :header-rows: 1

   * - Memory
     - Write enable
   * - ``u_peer.u_table_lo``
     - ``r3_cfg & (r3_a1[31:28] == 4'h1)``
   * - ``u_peer.u_table_hi``
     - ``r3_cfg & (r3_a1[31:28] == 4'h2)``
   * - ``u_datapath.u_ramp.u_sine``
     - ``sine_we6``
   * - ``u_store.g_buf[b].g_macro[m].u_sram_a0`` and ``u_sram_a1``
     - ``wr_valid & (wr_buf == b) & (wr_word[9:8] == m)``

In the final revision (the base with ``eco/rsrp.patch``) ``sloc_peer.sv`` decodes the tables in the same way, and the new ``RSRP_CFG`` uses opcode 0xB.
``eco/page_filter.patch`` and ``eco/lp.patch`` leave these decodes unchanged.
The low-power wrappers only gate the memory clock with ``ce & ~test_mode``.

The two table opcodes exclude each other, and so do the nine buffer and macro pairs of the store, so no single load can set all write enables.
The test therefore shifts nine loads in turn.
Each load is followed by an exit in the documented order (``rst_n`` low, an edge, ``test_mode`` low, two edges), and scan test is entered again before the next load.
Every flip-flop that reaches a memory enable stays at 1 except the registers in the table below.
The chain trace finds these registers by name in the routed netlist (the name up to its ``$`` suffix).

.. list-table::
   :header-rows: 1

   * - Load
     - ``r3_cfg``, ``r3_a1[31:28]``
     - ``sine_we6``
     - ``wr_valid``, ``wr_buf``, ``wr_word[9:8]``
     - Write enables true
   * - 1, 3, 5, 7, 9
     - 1, 0x1
     - 1
     - 1, (n-1)/3, (n-1) mod 3
     - ``u_table_lo``, ``u_sine``, the store pair of buffer (n-1)/3 and macro (n-1) mod 3
   * - 2, 4, 6, 8
     - 1, 0x2
     - 1
     - 1, (n-1)/3, (n-1) mod 3
     - ``u_table_hi``, ``u_sine``, that store pair

Over the nine exits the write enable of the low table is true five times and that of the high table four times.
The sine table has its write enable true at all nine exits, and each store pair at one exit.

The chain trace (``scripts/scan_chains.py``) stops with an error in any of these cases:

* a named register is not in the netlist,
* a load leaves out a flip-flop that reaches a target's ``we_in`` pin,
* a named register reaches none of its load's targets,
* some memory is the target of no load.

In the base netlist the ``we_in`` cones contain the named registers, ``rst_n`` and ``test_mode``, and nothing else.

At each exit, before its first edge, the testbench checks that

* the 242 flip-flops hold the load's values, read at QN so that a chain inversion cannot hide an error,
* each target memory's write enable is true.

For the second check the block is lifted for a moment with the clock low and no edge.
``test_mode`` falls and rises again with ``rst_n`` high, and ``ce_in & we_in`` at the memory pins is read in between.
The wrapper's ``ce`` and ``we`` are thus seen through the netlist's gates and not through our decode.
In the same moment the pins are also read with ``test_mode`` high and with ``rst_n`` low, and they must be low both times.
After the nine exits the tables are read back as before, through the 16 peers of both pages and all 256 sine entries.
No memory may have been written from the first exit on.

``scan-sim-bad`` runs the same test with ``test_mode`` falling while ``rst_n`` is still high at every exit.
It passes only if all of the following hold, and it names each condition that is not met:

* the run fails,
* every check up to the exits passed,
* the check after the exits finds wrong bins,
* the write report shows writes to both peer tables, the sine table and the store.

Runs
----

We ran both targets on the routed base netlist with the command below, and both pass.

.. code-block:: text

   make scan-exit-sim scan-sim-bad SCAN_NETLIST=build/pnr/12_final.v SCAN_DIR=build/scan-exit SCAN_THREADS=4

From an empty folder this run took 13.5 s for the chain trace, the vectors and both simulations, and each simulation took about 2.2 s.
Before the change the same targets took 1.3 s and 1.6 s of simulation once warm, and the very first run after the machine started took 75 s.
The base run reported these lines:

.. code-block:: text

   exit load 1 of 9 (r3_cfg 1, r3_a1[31:28] 1, sine_we6 1, wr_valid 1, wr_buf 0, wr_word[9:8] 0): 242 flops set, 0 differ, write enable 1 at the exit in 4 of 4 target memories and 0 others, 0 macro writes, 0 errors
   ...
   exit load 9 of 9 (r3_cfg 1, r3_a1[31:28] 1, sine_we6 1, wr_valid 1, wr_buf 2, wr_word[9:8] 2): 242 flops set, 0 differ, write enable 1 at the exit in 4 of 4 target memories and 0 others, 0 macro writes, 0 errors
   exit loads: 9 loads, write enable 1 at an exit for 21 of 21 memories, 0 errors
   exit check: 2544 of 2544 bins received, 0 wrong, 0 missing, 0 errors
   macro writes since the first exit: peer table lo 0, peer table hi 0, sine table 0, store 0
   reset in traffic: 2126 of 2138 bins received, 12 optional skipped, 0 wrong, 0 missing, 0 errors
   BENCH PASS

   (scan-sim-bad)
   exit loads: 9 loads, write enable 1 at an exit for 21 of 21 memories, 0 errors
   exit check: 2544 of 2544 bins received, 630 wrong, 0 missing, 634 errors
   macro writes since the first exit: peer table lo 5, peer table hi 4, sine table 9, store 18
   BENCH FAIL
   scan-sim-bad: the wrong exit order is caught through both peer tables, the sine table and the store

Before the change the wrong order showed ``macro writes since the exit: peer table 0, sine table 1, store 0`` and 10 wrong bins.
Now each load writes its four memories at its exit (4 macro writes each), and 630 bins are wrong.
Among them are whole runs of one peer's bins, which come from a corrupted peer entry.

We then ran both targets on the routed netlist of the low-power version, ``build/lp/pnr/12_final.v``, through ``make lp-own-checks`` (``SCAN_DIR=build/lp/scan``).
``scan-exit-sim`` passed and ``scan-sim-bad`` caught the wrong order:

.. code-block:: text

   exit loads: 9 loads, write enable 1 at an exit for 21 of 21 memories, 0 errors
   macro writes since the first exit: peer table lo 0, peer table hi 0, sine table 0, store 0
   BENCH PASS

   (scan-sim-bad)
   macro writes since the first exit: peer table lo 5, peer table hi 4, sine table 9, store 18
   BENCH FAIL
   scan-sim-bad: the wrong exit order is caught through both peer tables, the sine table and the store

An earlier run on its placed and stitched netlist, ``build/lp/pnr/8_placed.v``, gave the same results as the base's, with 460 wrong bins and the same write counts in the wrong order, and ``make scan-sim`` passed on it too.

.. list-table:: Wrong exit order (``scan-sim-bad``), before and after the change
   :header-rows: 1

   * - Run
     - Wrong bins
     - Macro writes since the exit
   * - Base ``build/pnr/12_final.v``, before the change
     - 10
     - peer table 0, sine table 1, store 0
   * - Base ``build/pnr/12_final.v``, ``SCAN_DIR=build/scan-exit``
     - 630
     - peer table lo 5, peer table hi 4, sine table 9, store 18
   * - Low-power ``build/lp/pnr/8_placed.v``
     - 460
     - peer table lo 5, peer table hi 4, sine table 9, store 18
   * - Low-power ``build/lp/pnr/12_final.v``, ``SCAN_DIR=build/lp/scan``
     - 826
     - peer table lo 5, peer table hi 4, sine table 9, store 18

The 21 memory clock gates of the low-power version tie SE low.
The chain trace now accepts an ICG whose SE is tied low when its clock output reaches nothing but memory clock pins, and it reports such gates as ``21 memory clock gates with SE held low, each clocking memories alone``.
Before the change it stopped on them with ``SE is not driven from scan_en``.
``make scan-sim`` on the base netlist still passes with the changed chain trace.

Bad inputs
----------

We made each new check fail once, from altered copies of the loads and of the chain trace.

Loads that leave the low table's opcode at the old value 0xF (``bad-peer-f``) report the first error below at load 1 and the same error at loads 3, 5, 7 and 9:

.. code-block:: text

   ERROR cycle 4777: exit load 1: write enable of u_peer.u_table_lo is 0 at the exit, not 1
   ...
   the write enable of u_peer.u_table_lo was 1 at no exit
   exit loads: 9 loads, write enable 1 at an exit for 20 of 21 memories, 6 errors
   BENCH FAIL

``scan-sim-bad`` on the same loads reports the following and exits with status 1:

.. code-block:: text

   macro writes since the first exit: peer table lo 0, peer table hi 4, sine table 9, store 18
   scan-sim-bad: the wrong exit order went unseen: an exit load or its write enables failed; peer table lo not written

With one loaded bit flipped in the shift data of load 1, at ``u_peer.map0[12][4]`` (``bad-differ``), the testbench reports:

.. code-block:: text

   ERROR cycle 4777: exit load 1: 1 of the 242 flops differ from the load: u_peer.map0[12][4]$_DFFE_PP_
   BENCH FAIL

Three altered chain traces leave ``wr_valid`` out of the decode, misspell a register and leave out the last load.
They report these errors in that order, and each ends in ``FAIL`` with exit status 1:

.. code-block:: text

   ERROR: exit load 1: u_store.g_buf[0].g_macro[0].u_sram_a0 we_in is reached from u_store.wr_valid$_SDFF_PP0_, which the load does not name
   ERROR: exit load 1: no flop u_datapath.u_ramp.sine_we7 in the netlist
   ERROR: no exit load sets the write enable of u_store.g_buf[2].g_macro[2].u_sram_a0

Low-power received-power revision
---------------------------------

On the routed ``final-lp`` netlist (``make final-lp-own-checks``, commit 154fd68) the nine loads set 242 flip-flops each with none differing, every memory's write enable was true at an exit (21 of 21), and no memory was written.
With the wrong exit order the test failed as it must, with writes to the peer tables (5 and 4), the sine table (9) and the store (18), and 801 wrong bins after the exits.

Not checked
-----------

* When this record was first written, the targets had not run on the final revision, the ECO revision or the fast grade. They ran on every revision's routed netlist in the release builds since release-8 (runs/release.rst).
* The checks that the pins are held low by ``test_mode`` and by ``rst_n`` alone were not shown failing. The structural check in the chain trace that both ports reach every ``ce_in`` and ``we_in`` comes first and would stop such a netlist.
* The trace assumes that a flip-flop stores its register's value, with QN as its inverse, as the earlier load did. A netlist that stores a register inverted would fail the write-enable check rather than pass silently.
* The write report counts ``ce_in & we_in`` at each edge, not whether the gated memory clock of the low-power version pulsed. The wrong bins after the exits show that the writes took effect.
* The store's contents are not read back. Only the absence of store writes is checked.
* After the first load, the bits shifted out at each later load are not checked against a capture. Only the bits shifted through are compared.
* The exit testbench has run in the team's simulator only.
