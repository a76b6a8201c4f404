Revision patches
================

The final revision is the base RTL with ``rsrp.patch`` applied, and the ECO revision is the final revision with ``page_filter.patch`` applied after it.
It adds the per-peer received-power measurement (SL-RSRP) that the Interface document and the Specification describe in their sections "Received power (final revision)".
Each revision applies its patches to a copy of the committed ``rtl/``, so a fix to ``rtl/`` reaches every revision.

Changes
-------

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``sloc_rsrp.sv``
     - new unit ``u_rsrp``: squares at edge 13, energy at edge 14, accumulate at edge 15, read and clear of the sixteen accumulators
   * - ``sloc_cfg.sv``
     - ``RSRP_CFG`` and ``RSRP_READ`` executed, a comb of 3 refused with reason 2, ``RSRP_DATA`` through the response queue, ``ID`` 0x534C0002
   * - ``sloc_ingress.sv``
     - the comb bits of a command at the command stage
   * - ``sloc_peer.sv``
     - symbol mask and comb, and the verdict for each bin at the map lookup
   * - ``sloc_taps.sv``, ``sloc_datapath.sv``
     - the verdict carried with the bin to edge 12
   * - ``sloc_egress.sv``
     - response data widened from 32 to 56 bits
   * - ``sloc.sv``
     - the ``u_rsrp`` instance and its wiring, with the same ports

Design notes
------------

* The mask and comb are applied at the map lookup, where ``WR_MAP`` acts, and the verdict travels with the bin as one bit per stage.
  ``RSRP_CFG`` therefore acts in stream order like every other command.
  Judged at the lanes, it would also have reached up to ten earlier bins still in the pipeline.
* The accumulate is split over two edges, because a 16:1 select of 57 bits and a 40-bit add missed the cycle in synthesis.
  Edge 14 loads the peer's accumulator into a holding register next to the energy, with an update of the same peer at that edge forwarded into it.
  Edge 15 adds and writes.
  A read of the peer while its bin sits between the two edges makes that update start the new sum, as the Specification asks for a read in the cycle of an update.
* A read or a reset only marks the peer's accumulator empty, and an empty accumulator reads as zero.
  The accumulators are written by updates alone, so they hold no reset and share one write bus.
* The sum keeps its carry as a sticky overflow bit and is clipped to 2^40 - 1 when read, which keeps the saturation out of the adder.
  The count stops at 0xFFFF.
* Each accumulator has its own clock gate, enabled by its update.
  The empty marks and the mask are reset groups, gated with ``~rst_n``.

Build
-----

``make final-rtl`` copies the committed ``rtl/`` to ``build/final/rtl`` and applies the patch there with ``patch -p1``.
Every final-revision target starts from that copy.

To change the final revision, we edit a patched copy of the base (a git worktree of the base commit is the easiest) and write the patch again with ``git diff`` against the base commit.
New files must be in the diff (``git add -N``), and the paths stay ``a/rtl/...`` and ``b/rtl/...``.

Size and timing
---------------

Synthesis of the patched copy, with the same script and constraints as the base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells
     - 42,257
     - 47,506 (+12.4%)
   * - Flip-flops
     - 7,019
     - 8,293
   * - Cell area
     - 5,950.9 um2
     - 6,749.3 um2 (+13.4%)
   * - Worst slack, unbuffered
     - -81.8 ps
     - -81.7 ps

The worst path is the rotator's product stage in both.
The new unit's worst is -72.7 ps, from the held count through its increment into the holding register.
The new value fans out to the sixteen accumulators and the forward, and synthesis leaves that buffering to layout.
The synthesis estimate of the layout meets the clock with 2 ps to spare, as for the base.

The increase is above the 8% that the Specification plans.
Most of it is flip-flops: 912 in the accumulators, 225 in the unit's pipeline (squares, energy, holding register, peer numbers and valid bits), 41 for the empty marks, the mask and the verdict, and 96 in the wider response queue.
With the base's ratio of routed to synthesized cell area (1.19), the final revision routes near 58% utilization in the frozen outline, against the 55% planned.

ECO revision: page filter
-------------------------

``page_filter.patch`` adds bits [16] (page) and [17] (page filter) to ``RSRP_CFG`` and reads ``ID`` as 0x534C0003 (the Interface document and the Specification, sections "Page filter (ECO revision)").

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``sloc_peer.sv``
     - ``rsrp_page`` and ``rsrp_filter`` on the free-running clock, loaded and cleared when the symbol mask is (as the layout's spare flip-flops hold them), and ``page_hit`` in the verdict
   * - ``sloc_cfg.sv``
     - ``ID`` 0x534C0003

``make final-eco-rtl`` copies ``rtl/`` to ``build/final_eco/rtl`` and applies both patches there.
The change is built in metal only on the final revision's spare cells, by ``flow/spare_eco.tcl`` with the map ``page_filter_map.tcl``, which names each spare cell and what its pins join (runs/eco.rst).
The map uses names of the final revision's synthesis, so a new synthesis of the final revision needs the map checked again; the stage stops on a name that is missing or a cell of another kind.

Low-power version: gated memory clocks
--------------------------------------

``lp.patch`` on the base RTL gives each of the 21 memories a clock gate of its own (the Specification, section "Low-power version").
Nothing changes at the ports or in any register, and the cycle counts stay the base's.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``sloc_macro_clock_gate.sv``
     - new wrapper of the kit's x8 clock gate, test enable tied low
   * - ``sloc_sram_256x64.sv``, ``sloc_sram_256x32.sv``
     - the macro's clock through the gate, enabled by ``ce & ~test_mode``
   * - ``sloc_sram_32x46.sv``
     - the same, enabled by a ``clock_enable`` input and ``~test_mode``
   * - ``sloc_peer.sv``
     - the peer tables' ``clock_enable``: every beat at edge 3 (``r3_valid``) or the table's write
   * - ``sloc_store.sv``, ``sloc_ramp.sv``, ``sloc_datapath.sv``, ``sloc.sv``
     - ``test_mode`` wired to the wrappers

The force on ``ce_in`` and ``we_in`` (``test_mode`` or reset) is the base's, so the exit order and the reset rules hold as before and a gate can't write a table.
The peer tables' read enable comes through the subchannel map lookup, whose 15 levels of logic missed the gate's enable by 62.8 ps at placement, where the gate is clocked about 70 ps ahead of the registers.
Their gates are therefore enabled by the superset, and ``ce`` still decides each access (runs/power.rst).

``make lp-rtl`` copies ``rtl/`` to ``build/lp/rtl`` and applies the patch there.

Low-power received-power revision
---------------------------------

The low-power version of the received-power revision (``final-lp``) is the base RTL with ``rsrp.patch``, then ``lp.patch``, then ``final_lp.patch``.
``lp.patch`` applies to the received-power files with line offsets only.
``final_lp.patch`` adds the ECO revision's page filter and ``ID``.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``sloc_peer.sv``
     - ``rsrp_page`` and ``rsrp_filter`` loaded and reset with ``rsrp_mask``, on its gated configuration clock, and ``page_hit`` in the verdict
   * - ``sloc_cfg.sv``
     - ``ID`` 0x534C0003

``page_filter.patch`` puts the two registers on the free-running clock with the reset through their data input, because the ECO revision builds them from spare flip-flops.
A fresh layout has no such constraint, so here they sit with the symbol mask behind its clock gate, where the other configuration registers of the unit are.
The behaviour at the ports is the ECO revision's, and the locked bench passes with the ECO revision's cases.

``make final-lp-rtl`` copies ``rtl/`` to ``build/final_lp/rtl`` and applies the three patches there.
