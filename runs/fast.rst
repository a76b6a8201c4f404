Fast grade at 833 ps (release 1.4)
==================================

The fast grade is the base's function, ports, pins, outline and macros, closed at 1.2 GHz (833 ps) and signed off as ``sloc-fast``.
We measured the base at 833 ps first, then let synthesis, placement, the clock tree and the repairs settle what they could, and fixed what was left in the flow.
No class of path needed an RTL change, so the fast grade's RTL is the base's own (rtl/) and there is no patch.

Measurement of the base at 833 ps
---------------------------------

``make fast-measure`` (commit 79dae25) times the base's synthesized netlist (no wires) and its placed layout (the placement's wire estimate, ideal clock) at SS with the fast grade's constraints: 28 ps setup uncertainty, 5% derates on cells and nets, 10% on the memories, and the base's port delays in ps.
scripts/path_classes.py groups the failing ends by the register families at both ends, lists port paths apart, and prices one register stage across each class at a scan flip-flop (0.3645 um2) per failing end.

Synthesized netlist: 24 failing ends, worst -24.9 ps, all rotator products (``u_ramp.factor_*`` into ``product10_*`` of lane 0 and lane 1, 21 to 24 stages).

Placed layout: 901 failing ends, worst -88.2 ps.

.. list-table::
   :header-rows: 1

   * - Unit of the end
     - Ends
     - Worst (ps)
     - Stages
     - One stage (um2)
   * - ``u_datapath.u_lane1``
     - 334
     - -88.2
     - 14 to 27
     - 121.7
   * - ``u_datapath.u_lane0``
     - 354
     - -87.9
     - 14 to 26
     - 129.0
   * - ``u_datapath.u_ramp``
     - 4
     - -86.6
     - 18 to 20
     - 1.5
   * - ports (``rst_n`` 110, ``out_ready`` 33)
     - 143
     - -84.2
     - 4 to 12
     - 52.1
   * - ``u_peer``
     - 12
     - -62.2
     - 13 to 14
     - 4.4
   * - ``u_store``
     - 10
     - -56.0
     - 16 to 20
     - 3.6
   * - ``u_cfg``
     - 41
     - -48.2
     - 19 to 26
     - 14.9
   * - ``u_ingress``, ``u_egress``
     - 3
     - -17.3
     - 12 to 18
     - 1.1

The lanes' classes are the canceller's tap products and sum (``product8_*`` into ``y9_*``, worst -88.2 ps), the rotator products (``factor_*`` into ``product10_*``, -87.9 ps) and the rotator sum (``product10_*`` into ``rounded11_*``, -87.1 ps).
The port paths are ``out_ready`` into the egress queues and counters (worst -84.2 ps at ``live_inflight``) and ``rst_n`` into the store's memory enables (-46.9 ps), its state and the counters of cfg, ingress and egress.
A stage across the lanes' failing ends alone would cost about 250 um2 of flip-flops, over the 236 um2 that the fast grade has to the top of its utilization band, so cutting stages was to be the last resort.

Synthesis, placement and the tree at 833 ps
-------------------------------------------

Synthesized at 833 ps, the base's RTL gave 44,416 cells and 6,121.4 um2, 170.5 um2 more than at 941 ps, with 25.2% SLVT.
Placed, only 22 ends failed with an ideal clock, worst -8.9 ps: 20 from ``rst_n`` (the store's state and memory enables, counters), one from ``out_ready`` (-1.5 ps) and one lane end (-2.3 ps).
The tree's repair took setup to +4.4 ps and global route's repair to +6.5 ps at SS, with no overflow, and the routed repair to +9.1 ps.
So no class was left for the RTL, and the plan's fixes for ``rst_n``, the memory enables and ``out_ready`` were not needed: every unit keeps the port's ``rst_n``, the memory enables keep ``rst_n`` and ``test_mode`` through the one gate at each memory, and ``out_ready`` reaches the output stage as in the base.

The routed block had 26.3% SLVT, over the 25% of the Specification.
We tried two fixes:

- Synthesis without SLVT (run fast-noslvt): 6,453.3 um2, 51.8% placed, and -22.3 ps at SS after global route's repair. Rejected for area and timing.
- The router's power recovery on the routed block (``repair_timing -recover_power`` with footprints held): it ran its setup steps and changed no cell.

The change is a step of our own after the routed repair (flow/vt_recover.tcl, fast grade only, VT_RECOVER_PCT = 20).
It times the routed block on extracted parasitics, and swaps SLVT cells whose worst path has the most slack to their LVT twins, which have the same footprint and pins, so no wire moves.
Batches go down in slack (150, 100, 70, 50 and 35 ps) until SLVT is at most 20%, and a batch that takes setup under the lower of 10 ps and the block's own worst is taken back, then tried again in eighths.
The swaps are applied to a fresh copy of the database, because extraction drops the router's patches from the one in memory.
In run fast-1 the first batch sufficed: 3,061 cells above 150 ps of slack, SLVT 26.3% to 20.0%, setup unchanged at +9.1 ps and hold at +15.5 ps.

Run fast-1
----------

Layout in build/fast from commit 79dae25's flow, whole sign-off in build/signoff-fast-1: 28 checks passed and the record failed only because runs/signoff.csv had no row for ``sloc-fast`` yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release-5)
     - Fast (fast-1)
   * - Period
     - 941 ps
     - 833 ps
   * - Setup, SS ``func``
     - +44.7 ps
     - +16.4 ps
   * - Hold, worst corner
     - +12.4 ps (FF)
     - +7.9 ps (FF)
   * - Synthesized cells
     - 42,257
     - 44,416
   * - Placed cells
     - 46,264
     - 48,491
   * - Cell area, routed
     - 6,900.2 um2
     - 7,076.2 um2
   * - Utilization, routed
     - 49.8%
     - 51.0%
   * - SLVT
     - 9.3%
     - 20.0%
   * - Clock spread at SS, registers and memories
     - 20.7 and 25.5 ps
     - 17.5 and 20.5 ps
   * - Power at the workload
     - 190.6 mW
     - 217.1 mW
   * - IR drop
     - 1.22%
     - 1.39%
   * - Line and branch coverage, mutants killed
     - 99.7%, 99.6%, 93.3%
     - the same
   * - Live latency, cycles a symbol
     - 13, 1,284
     - 13, 1,284

The worst setup path at SS and the worst hold path at FF are both ``rst_n`` into a store memory's enable (``u_store.g_buf[2].g_macro[0].u_sram_a1`` and ``g_buf[1].g_macro[0].u_sram_a0``), eight cells of which the repair added five and seven.
The worst path between registers at SS is a canceller tap product (``u_taps.tap_m1_8`` into lane 0's ``product8_ii``, +28.1 ps), and ``out_ready`` has +31.3 ps (into ``u_egress.drain_count``).
Power rises with the clock.
The fast grade's limits take the base's sheet figures scaled by 941/833 and rounded, 6.8 and 2.3 mW a macro, which give 129.3 of the 217.1 mW.
The memories' Liberty clock energy adds 67.8 mW (the 60.0 mW of run power-base, in the record Power at the workload, scaled by 941/833) and their leakage 2.7 mW, which brings the memories to about 199.9 mW and leaves about 17.3 mW for the standard cells; release-8's fast report confirms a memory class of 199.875 mW and 17.25 mW for the cells.
The three mutant survivors are the base's own (the clock gate's test enable held at 1, ``u_cfg.buf_state[0]`` and ``u_taps.valid9``), since the RTL is the same.

Our own checks on fast-1 all passed: pins against signoff/sloc.pins, Vt (20.0%), floorplan band (51.0%, band 48.0% to 51.5%) and M7 reservation, clock spread and insertion (limits 41 and 83 ps from 833 ps), scan enable, routed-netlist equivalence, the LEF abstract byte for byte equal to the base's, and the views in the top-level harness at 833 ps (every figure within 10 ps).

Release 1.7: area recovery
--------------------------

The store fix changed one line of the RTL, and the fast grade's new synthesis (44,840 cells, 6,149.4 um2, 26.7% SLVT, worst -136.6 ps unbuffered) routed at 51.52% in the build of run release-10, over the 51.5% top of its band, with setup +8.5 ps and hold +15.6 ps at FF in the flow's timing.
The layout now leaves only 10.7% SLVT before the Vt recovery, so that step swapped nothing.
The release 1.6 RTL, built on the same machine, still gives release 1.6's base layout byte for byte, so the rise comes from the new synthesis and not from the tools.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed
     - Setup, SS (flow)
     - Result
   * - fast-r10
     - none
     - 51.52%
     - +8.5 ps
     - over the band
   * - fast-tries4
     - synthesis with four tries (-73.7 ps unbuffered)
     - 50.7%
     - -49.1 ps
     - rejected
   * - fast-effort
     - synthesis at high effort (-126.7 ps unbuffered)
     - 50.6%
     - -7.1 ps, ``out_ready`` into the live and response queues' clock gates
     - rejected
   * - fast-recover
     - the router's power recovery on the routed block
     - 51.52%
     - +8.3 ps
     - no cell changed
   * - fast-area-1
     - area recovery step (flow/area_recover.tcl)
     - 51.1%
     - +4.6 ps
     - taken

The area recovery step runs after the Vt recovery in the routed repair stage, on the fast grade only (``AREA_RECOVER_PCT = 51.0``).
It swaps cells whose worst path has 150 ps or more to the next smaller drive of the same gate and Vt, in batches that are taken back and split into eighths, down to single cells, whenever setup would fall under 10 ps or the block's own worst, hold under 15 ps, or a slew or capacitance limit would break.
The swapped cells' nets are then routed again and a finishing hold round follows.

::

    area recovery: cell area 7144.4 um2 (51.52%), goal 7072.8 um2 (51.0%), 2626 candidates, floors setup 8.5 ps hold 15.0 ps
    area recovery: above 150 ps, 2227 swapped in all, cell area 7093.2 um2 (51.15%), setup WNS 8.5 ps, parts refused: setup 500 hold 99 slew 36
    area recovery: 2235 cells swapped, 3806 nets routed again, cell area 7093.1 um2
    detailed route: 0 violations
    hold finish: 15 ends under 15.5 ps buffered

The goal of 51.0% was not reached, because most cells with less slack sit on paths that a smaller drive would break.
In run release-12 the fast grade signs off at 51.2% with setup +11.1 ps and hold +10.8 ps at FF (runs/release.rst, Release 1.7).
Routing the 3,806 nets again cost 3.9 ps of setup (+8.5 to +4.6 ps) and took hold at FF to +10.2 ps before the finishing round brought it back to +15.5 ps.

Not tried and not checked
-------------------------

- In release 1.7 (run release-12) the setup margin is +11.1 ps, 1.3% of the period; the base has 4.0%. The area recovery took 3.9 ps of it, and we did not trade area back for more.
- Hold at FF is +10.8 ps on the bin inputs into the ingress registers, and ``rst_n`` into the memory enables holds by +16.1 ps. Flat timing at a top can read hold a few ps worse than the block alone, so the integration notes ask the top to keep those inputs' minimum input delay of 0 ps.
- The Vt recovery was not tried on the base or the final revision, whose layouts stay as released.
