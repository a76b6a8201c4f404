Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through it.
Each row gives the failing case, its severity (S serious, M minor), the fix now in the specification, and the test or run that covers it.
Rows R1 to R11 come from the first round on the plan, rows R12 to R16 from a second round on the plan and the interface, rows E1 to E5 from the review of the release 1.2 plan (spare cells and the first metal-only change), rows F1 to F4 from the review of the release 1.4 plan (the fast grade at 833 ps), and rows G1 to G4 from the review of the release 1.5 plan (the low-power version with gated memory clocks).
Rows H1 to H4, from the review of the release 1.6 plan, are in section Release 1.6 plan below.
A testbench run is named by its ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - Rotating before cancelling: at a boundary between peers A and B, the leakage from B's bin into A's last bin carries B's phase, so a fixed tap needs a per-symbol correction; with 0.05 subcarrier of frequency error the mismatch reaches pi within five symbols and leaves about -20 dB of leakage.
     - The canceller works on the raw bins with the owner's taps, and each corrected bin is then rotated by its own factor.
     - ``boundary``: two and three peers with different steps, start phases and taps over several symbols, live and drained, compared exactly with the model at every boundary bin.
   * - R2
     - S
     - One shared output queue: drained bins queued at ``in_sos``, or a short ``out_ready`` dip, delay every later live bin of the symbol past 16 cycles, because live bins arrive and leave at one a cycle.
     - Live bins on their own queue with strict priority; drained bins and responses in separate queues; the drain issues only with room for every bin in flight; late and drop counters.
     - ``backpressure``: a drain backlog at ``in_sos``, a 4-cycle dip (late count equals the measured late bins), a 20-cycle dip (drop count); ``workload`` prints ``live_latency_cycles``.
   * - R3
     - S
     - Saturation only on left shifts: at s = 0, I = Q = -32,768 rotated by 45 degrees gives Q = -46,340, which wraps to +19,196 uncounted; rounding after a right shift can carry past full scale.
     - Saturate and count after rounding at the final cut to 16 bits, for every shift; the growth bits are derived in the specification.
     - ``saturation``: full-scale bins at s = 0, right shifts with a rounding carry, the extreme shifts, counters read back; the model's unit test holds the -46,340 case.
   * - R4
     - S
     - A synchronous reset behind a clock gate: a register in a gated group keeps its old value (or X from power-up) through reset, so the first symbol after reset takes the wrong path.
     - Every clock gate whose group holds reset registers is enabled while ``rst_n`` is low; the minimum reset length is derived in the specification.
     - ``reset``: 2-cycle resets in mid-traffic and a beat in the first cycle after each; the four-state check, in which no control output is unknown after a 2-cycle reset (it fails without the reset); gate-level runs from random start states; ``testmode``: table writes in test mode have no effect.
   * - R5
     - S
     - The north macro row with the sine table does not fit the core width, and the pins of the west-end macro and of the sine table face a wall.
     - The sine table moves into the central band with the peer tables; every row has a pin channel at its west end; the south row is mirrored.
     - First placement: macro legality, pin edges facing channels, global-route overflow; the floorplan check in CI (keep-outs, orientation, pin sides).
   * - R6
     - S
     - 51% utilization tied to no flow stage: hold buffers at macro inputs, scan hold buffers and growth to the routed netlist would put the routed base at 55% to 63% if the outline were sized on the synthesized netlist.
     - Utilization is defined on the routed database as standard-cell area over core less macro area; the outline is sized at RTL freeze from the routed first full pass.
     - The floorplan check computes it and is seen to fail on a bad input; routed figures go into runs/.
   * - R7
     - M
     - A configuration write to a single-port table in a gap of a running drain, which reads the same table every cycle: the outcome is undefined.
     - Every configuration beat takes a pipeline slot and pauses the drain, which resumes with re-read context; tables are written in stream order.
     - ``tables``: writes to the other page and NOP beats interleaved with a running drain, output equal to the model.
   * - R8
     - M
     - Drain preemption at a live ``in_sos``: the last drained bins would take live bins as neighbours, or be lost.
     - Bins carry their stream; the canceller never mixes streams; incomplete drained bins are dropped and re-read with NTAPS bins of context.
     - ``store`` and ``workload``: preemption at several points of a drain, every drained bin sent once and equal to the model; ``drain_restop``: a second stop while the drain re-reads its first context, with three and with four quiet cycles before the first ``NOP``.
   * - R9
     - M
     - A slot without estimates leaves three full buffers, and the next slot's symbols are all dropped.
     - ``SLOT_START`` discards every full buffer that is not being drained, counted and reported; ``DISCARD`` does it on demand.
     - ``store``: a slot without estimates followed by a normal slot.
   * - R10
     - M
     - Leaving scan: the last shift leaves a macro write enable high, and the first functional edge writes scan data into a table.
     - Macro chip and write enables are forced low while ``test_mode`` is high or ``rst_n`` is low; the exit order is in the specification.
     - The scan testbench on the routed netlist of each revision: every chain shifted bit by bit, a capture, the exit sequence, and a live symbol checked against the model with the tables loaded before scan; it fails on a netlist whose sine table is written in test mode.
   * - R11
     - M
     - Default power via-stack pads on M7 break spacing to the top's buses on the reserved tracks.
     - Minimum-width M7 pads with single-column V6 and V7 cuts, off the reserved tracks.
     - The floorplan check's M7 test on the placed and routed DEF; sign-off routing and DRC.
   * - R12
     - S
     - A drain that runs across ``SLOT_START`` looks up the new slot's subchannel map and slot exponent, so its later bins get the wrong taps, ramp, peer and scale, with no error.
     - Each page has its own subchannel map and slot exponent, and every bin uses its stream's page.
     - ``tables``: a drain across ``SLOT_START``, ``SET_EXP`` and a new map of the live page.
   * - R13
     - S
     - The equalizer sees only the output stream, so it may hold a drained beat with ``out_ready`` low when a live symbol starts; the first live bin then waits about 10 cycles and every later bin of the symbol is late.
     - A new east output ``out_live`` marks a pass-through symbol in flight, and the equalizer must raise ``out_ready`` within three cycles of it.
     - ``backpressure``: a drained beat held at ``in_sos`` with ``out_ready`` raised two cycles after ``out_live``; the bench checks the 16-cycle bound.
   * - R14
     - S
     - Responses share the drained-bin queue, whose credit counts only drained bins, and commands can arrive faster than ``out_ready`` allows, so a read response or ``DRAIN_DONE`` can be lost and a controller waiting for it hangs.
     - Responses have their own 4-entry queue with a stated limit of unanswered commands; events and ``DRAIN_DONE`` are held as pending flags; a dropped response is counted and reported.
     - ``responses``: more than four reads with ``out_ready`` low, then the queue drains; ``RESPONSES_DROPPED`` compared with the bench's count.
   * - R15
     - M
     - A command right after a symbol's last bin changes that symbol's last bins, which are still in the pipeline (slot exponent at the normalizer, sine table at the ramp).
     - Commands act on later beats only: configuration beats travel down the pipeline and act at the stage that owns their table, and the shift is computed at lane entry and carried with the bin.
     - ``tables``: ``SET_EXP``, ``WR_SINE``, ``WR_MAP`` and ``WR_PEER_LO`` in the cycle after bin 1,271.
   * - R16
     - M
     - A symbol broken during capture leaves its buffer neither empty nor full, so three such errors stop capture until reset.
     - The buffer is freed at once, the next symbol is captured into it, and the lost symbol is counted and its number reported.
     - ``protocol``: a capture broken by a gap, the next symbol in the same buffer, ``CAPTURES_ABORTED`` and ``LAST_STORE_SYMBOL`` read back.
   * - E1
     - S
     - Spare groups at about 1% of cell area (71 um2) put the routed base at 51.7%, over its band of 48.0% to 51.5%, and the placed base over CI's placed ceiling; the base had about 45 um2 of room.
     - The base takes the final revision's measures (scan order by clock, ``scan_en`` over the shift cycle in the layout SDC, no buffers kept from early placement, the finishing hold round), the placed growth is derived again, and the spare area is sized from the changes expected.
     - runs/spares.rst: each measure at global route (51.1% before; 50.2%, 50.9% and 50.7% alone), the base with spares routed at 49.9% and placed at 48.3% (growth 1.6 points), class tables before and after; the floorplan checks of CI and ``make signoff``.
   * - E2
     - M
     - Spares in the final revision raise its utilization, and the open row's figure and cause become untrue.
     - The final's spares are sized from its expected changes (41.5 um2), and the open row is restated.
     - signoff/pending and runs/final_area.rst restated at 57.1% from the routed final revision with spares.
   * - E3
     - M
     - Tying every spare input ties the spare flip-flops' SE low, so a spare flip-flop loads its tied D during shift and breaks its chain.
     - Spare flip-flops get SE on ``scan_en``, are stitched like any flip-flop, and only D is tied.
     - The scan shift simulation through all eight chains of each revision's routed netlist in ``make signoff`` (base, final and ECO revision).
   * - E4
     - M
     - The kit has no MUX2 and its scan flip-flop has only QN, so connecting D and Q cannot make a held register.
     - Each logic group carries one AOI22 select and one inverter per spare flip-flop.
     - The ECO stage builds the two page filter registers from spare flip-flops and their AOI22 selects (runs/eco.rst); sign-off's equivalence and RTL checks of ``sloc-final-eco`` against the patched RTL.
   * - E5
     - M
     - The ECO's detailed route may also reroute untouched nets, so hold can move anywhere, and the tightest ends have few spare buffers near them.
     - Only the nets whose pins change lose their wires; buffer groups with hold buffers sit on a grid over the lanes, the tap window and the channels; hold is judged at every end after the ECO route.
     - The whole sign-off of ``sloc-final-eco`` at SS, TT and FF, and its frozen figures (runs/eco.rst).
   * - F1
     - S
     - With ``rst_n`` registered for every unit, low at edges 1 and 2 and high at 3: bin 0 with ``in_sos`` at edge 3 meets ingress still in reset and is lost, bins 1 to 1,271 count as protocol errors, and on entry the output register loads a live bin at edge 1 that the equalizer takes at edge 2 with ``rst_n`` low.
     - Ingress and the east output register keep the port's ``rst_n``, and only inner units may take a registered copy. The fast grade closed without one: every unit keeps the port's ``rst_n``.
     - ``reset`` (two-cycle resets in mid-traffic, a beat in the first cycle after each) in the sign-off bench of ``sloc-fast``; the scan exit test on the routed fast netlist: a two-cycle reset cutting a live symbol, ``out_valid`` and ``out_live`` low after each reset edge, the first beat after reset taken and every bin after it as the model gives; its trace finds no reset register.
   * - F2
     - S
     - A registered reset is a scan flip-flop: the last shift leaves it and a sine-table write enable at 1, ``test_mode`` falls, and at the first functional edge the force term is 0, so the table is written with scan data.
     - The memory enables keep the port's ``rst_n`` beside ``test_mode`` through one gate at each memory, which the fast grade does unchanged from the base.
     - The scan exit test on every routed netlist: nine exit loads, each with the flip-flops that reach a memory enable at 1 but for the command and write registers (``r3_cfg``, opcode ``r3_a1[31:28]`` of 0x1 or 0x2, ``sine_we6``, ``wr_valid``, ``wr_buf``, ``wr_word[9:8]``), so that at each exit a peer table's, the sine table's and a pair of store memories' write enables are true, all 21 over the nine and each seen at the memory's pins. No memory is written from the first exit on, and the tables are read back through all 16 peers and every sine entry. ``scan-sim-bad`` shows the wrong exit order caught through both peer tables, the sine table and the store (runs/scan_exit.rst).
   * - F3
     - S
     - The base routes at 6,906 um2 (49.8%), leaving 236 um2 to 51.5%; one stage across the rotator products of both lanes is 344 scan flip-flops (125 um2) before gates and hold buffers, so two overflow the band.
     - An area budget of 236 um2; each stage priced from the measurement before it is chosen, and cut where the lane is narrowest. No stage was needed.
     - runs/fast.rst (measurement by class with the price of a stage across each; fast-1 routes at 51.0%); the fast grade's floorplan check in CI (placed) and in ``make signoff`` (routed, band 48.0% to 51.5%).
   * - F4
     - M
     - ``out_ready`` has about 370 ps inside the block against 335 ps at 833 ps; registering it takes a beat in a cycle with ``out_ready`` low, and a live bin is lost uncounted.
     - ``out_ready`` is never registered. Synthesis at 833 ps closed its paths as the base has them, so it still reaches only the output register and the queue pops.
     - ``backpressure`` in the sign-off bench of ``sloc-fast``; the sign-off's port timing of ``out_ready`` at SS in ``func`` (``out_ready`` at +31.3 ps, into ``u_egress.drain_count``, in fast-1).
   * - G1
     - S
     - A gate hung on the net that feeds its memory in the base adds its own delay (x8: 37 ps at SS, 20 ps at FF; x4: 61 and 32 ps), so the memory is clocked 7 to 31 ps after the registers: every memory read path loses 37 to 61 ps at SS against the base's +44.7 ps, and the 1,480 memory inputs lose 20 to 32 ps of hold at FF, about 120 to 160 um2 of hold buffers.
     - The low-power tree feeds each gate (x8) where its memory pin lands about 30 ps ahead of the registers' mean at SS, so the gate is fed one gate delay earlier.
     - The own clock check of the routed ``lp`` layout (memories 43.9 ps ahead of the registers' mean at SS, spread 19.4 ps against 94 ps); setup and hold in the whole sign-off ``sloc-lp`` (+37.5 ps, +15.3 ps); hold buffers at memory inputs 40.9 um2 against the base's 15.5 um2 in the area report (runs/power.rst).
   * - G2
     - M
     - Placement times the gate's enable with an ideal clock, but the gate is clocked 70 to 90 ps ahead of the registers, so an enable with that much slack at placement fails after the tree, and a registered enable is chosen only after a full pass.
     - Placement gives each gate's clock pin -70 ps and each memory's -30 ps of latency; the enables are judged at placement and after the tree.
     - ``make lp-enables`` (runs/power.rst): at placement the peer tables' exact enables missed by 62.8 ps and took the superset; every enable then had +90.3 ps or more at placement and +16.7 ps after the tree.
   * - G3
     - M
     - A drain read in cycle t depends on ``out_ready`` and the west port in cycle t-1, so an enable computed a cycle ahead and registered is low in a cycle where ``ce_in`` is high: the read is lost and the testbench fails.
     - No enable is computed ahead. The store and sine gates take ``ce`` of the same cycle; the peer tables' gates take a superset of ``ce`` (``r3_valid`` or the table's write), with ``ce`` still deciding each access; ``out_ready`` reaches only the output stage.
     - ``store`` and ``backpressure`` (and every other run) of the sign-off bench on the ``lp`` RTL and netlists in ``sloc-lp``; in its workload each store and sine clock pin's edges equal its ``ce_in`` cycles exactly, and each peer table's are a superset (runs/power.rst).
   * - G4
     - M
     - With the test enable held low, the gate's enable is formed from scan flip-flops that are shifting, so the memories are clocked on many shift edges for nothing.
     - The enable also needs ``test_mode`` low, which is constant in both modes.
     - Shift-mode power is not judged. The scan shift test and the scan exit test on the routed ``lp`` netlist show no memory written; the chain trace finds each of the 21 gates with its test enable tied low, clocking memories alone.

Release 1.6 plan
----------------

The release 1.6 plan, the low-power received-power revision (``final-lp``), was reviewed for failure cases in the same way.
Severity is marked as above, and the covering runs are those of the whole sign-off ``sloc-final-lp`` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 4 34 30 26

   * - Id
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - H1
     - M
     - A budget of 57.1% leaves 46.9 um2 above the final's 7,871.8 um2. The 21 gates alone take 14.7 um2, and the same change cost the low-power version 53.9 um2 in fresh synthesis and repair besides 25.4 um2 of hold buffers, so a single measurement points to 57.3% to 57.4%, while runs of one function differ by 0.5 points.
     - The budget is derived from the low-power version's class table and priced class by class, at or under 57.5% routed. The figure and its cause go into the pending utilization row.
     - ``make area-report`` for ``final-lp`` beside the final's: routed 57.0%, 7,909.97 um2 against 7,871.58 um2 (+38.4 um2, runs/power.rst) in release 1.6, and 56.7%, 7,867.28 um2 against 7,853.30 um2, in release 1.7 (run release-12). The pending row in signoff/pending.
   * - H2
     - M
     - A placed floorplan check of ``final-lp`` in CI would hold it to 50.4% to 53.9%, and the final placed at 54.9%, so CI would fail on every commit.
     - CI runs the bench of ``final-lp`` and an early sign-off of its synthesized netlist, and no placed check, as for the final. The band is judged in ``make signoff`` against the pending row.
     - CI steps ``ci-final-lp-bench`` and ``ci-final-lp-early``, and a CI run from a clean clone, whose time goes into runs/release.rst.
   * - H3
     - M
     - The workload writes no ``RSRP_CFG``, so the received-power unit is idle in the power figure that the 150 mW goal judges.
     - A second power run of the routed netlist with the measurement on, recorded as the project's estimate, which must also stay under 150 mW.
     - Run power-final-lp-rsrp: 144.2 mW, with ``u_rsrp`` at 0.87 mW against 0.33 mW idle in the workload (runs/power.rst).
   * - H4
     - M
     - ``eco/page_filter.patch`` puts the page and filter registers on the free-running clock with the reset through D, which is how spare flip-flops build them. In a fresh layout no spare holds them, and that form would leave configuration registers outside their clock gate.
     - ``eco/final_lp.patch`` writes them beside ``rsrp_mask``, behind its configuration clock gate.
     - ``pagefilter`` and ``reset`` of the locked bench on the ``final-lp`` RTL and netlists (sign-off bench and gate-level runs). Equivalence of the routed netlist with the patched RTL, proved.
