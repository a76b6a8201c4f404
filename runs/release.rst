Releases
========

Release 1.7
-----------

Release 1.7 carries the store's drain fix.
A drain that stopped after its first bins and stopped again after one bin of the context re-read that starts at bin 0 resumed at bin 0, so bin 0, or bins 0 and 1, were sent twice (two ``NOP`` beats four and six or five and seven cycles after the ``DRAIN``).
The resume point is now never below ``emit_from``, the first bin not yet sent (commit 0cfef0e).

Drain stop case
~~~~~~~~~~~~~~~

The new case ``drain_restop`` (tests/gen_cases.py) captures a symbol, drains it with three quiet cycles before the first ``NOP`` and again with four, and expects 2,544 drained bins, each index once.
It is in the base, final and ECO case sets, and the existing cases regenerate byte for byte.
On the RTL before the fix (run restop-pre, a worktree of commit 069ad99 with the new case), the base's sign-off bench failed it with bin 0 sent twice in the first drain and bins 0 and 1 in the second, and the simulator's run of the locked bench failed it on the final, ECO, low-power and ``final-lp`` RTL the same way:

::

    ERROR cycle 1849: unexpected bin sym 0 idx 0 peer 0f a0 ed10f59a a1 e3a4f6bf; next live none; next drained sym 0 idx 1 ...
    ERROR cycle 4526: unexpected bin sym 0 idx 0 peer 0f a0 09ea006b a1 2d1ce019; next live none; next drained sym 0 idx 2 ...
    ERROR cycle 4527: unexpected bin sym 0 idx 1 peer 0f a0 0017fe5c a1 21e7dd46; next live none; next drained sym 0 idx 2 ...
    BENCH FAIL

On the fixed RTL it passes on every version.
The base's and the low-power version's sign-off benches run it as their twelfth run.
The received-power revisions' benches already hold the sign-off's limit of twelve runs, so ``make restop-sim`` runs it there with the locked bench in the simulator, in CI and in ``make signoff``.

Run release-12
~~~~~~~~~~~~~~

Run release-12 built every version from a clean clone of commit 4b1c3ff beside the project's other folders, with ``build/`` linked to an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` and ``make handoff`` (130 minutes together).
``--record`` wrote the six versions' figures to ``runs/signoff.csv``.
The commit of release 1.6 built on the same machine gives release 1.6's base layout byte for byte (``eb0b810e``, ``ccb6d65d``), so every change below comes from the fix and the new synthesis.

Three flow changes were needed on the way, each from a first build of the new RTL (run release-10):

* The final revision's new synthesis renamed the two anonymous gates that the ECO map names, and the verdict's spare cells were 35 um from their register in the new layout, -41.4 ps at SS. The map now names the new gates and builds the verdict in the nearest peer group as one AO22 (runs/eco.rst, eco-4 to eco-6).
* The low-power version's spare stage found no room for one group, whose point fell on the sine table; a group now searches within twice and four times the reach (runs/spares.rst).
* The fast grade routed at 51.52%, over its band. An area recovery step after the routed repair gives back 51 um2 (runs/fast.rst, section Release 1.7).

.. list-table::
   :header-rows: 1

   * - Revision
     - DEF SHA-256
     - GDS SHA-256
   * - base
     - ``a1079170``
     - ``79b81510``
   * - final
     - ``273dbf1b``
     - ``117ced64``
   * - final-eco
     - ``2202edd4``
     - ``e64f8a00``
   * - fast
     - ``09a314ae``
     - ``f95ea4f9``
   * - lp
     - ``004e4859``
     - ``406cef89``
   * - final-lp
     - ``44f700e0``
     - ``d83e141b``

The base, final and ECO layouts equal those of run release-10, built before the spare and area steps changed, byte for byte.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: failed steps: final-floorplan eco-floorplan final-lp-floorplan

Every other step passed: each version's layout, pins, Vt, clock, scan enable, four-state reset, routed-netlist equivalence (the ECO revision's with the spare flip-flops named), scan shift and scan exit tests, ``drain_restop`` on the received-power RTL, the abstracts (all six equal byte for byte), and the six versions' views in the top-level harness.
The fast grade's floorplan step passes at 51.2%.
The three failed steps are the received-power revisions' utilization, 56.6% (final and ECO) and 56.7% (``final-lp``) against 55% (signoff/pending).
With the wrong exit order every version failed as it must, with 612 (base), 567 (final and ECO), 687 (fast), 725 (low-power) and 582 (``final-lp``) wrong bins.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - ECO
     - Fast
     - Low-power
     - ``final-lp``
   * - Setup at SS (ps)
     - +37.7
     - +44.8
     - +30.8
     - +11.1
     - +40.1
     - +47.4
   * - Hold, worst corner (ps)
     - +13.8
     - +14.5
     - +14.5
     - +10.8
     - +14.5
     - +15.1
   * - Cell area (um2), utilization
     - 7,003.3, 50.5%
     - 7,853.5, 56.6%
     - 7,853.5, 56.6%
     - 7,094.2, 51.2%
     - 6,927.1, 49.9%
     - 7,868.4, 56.7%
   * - SLVT
     - 6.8%
     - 8.6%
     - 8.6%
     - 10.7%
     - 9.5%
     - 11.3%
   * - Power at the workload (mW)
     - 190.9
     - 191.5
     - 191.5
     - 216.5
     - 138.4
     - 139.7
   * - IR drop
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.39%
     - 1.00%
     - 1.00%
   * - Lines, branches covered
     - 99.7%, 99.6%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - 99.7%, 99.6%
     - 99.7%, 99.6%
     - 99.6%, 99.2%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Hold buffers at memory inputs (um2)
     - 27.3
     - 43.2
     - 43.2
     - 20.3
     - 24.9
     - 8.1

The survivors are of the kinds that release 1.6 kept (runs/mutants.rst).
The ECO revision's metal-only change added, removed, resized and moved no cell and rerouted 36 nets.
With the received-power measurement on, ``final-lp`` takes 144.0 mW (run power-final-lp-rsrp-2, the power check alone on release-12's routed netlist with the ``rsrp`` run as the workload), the unit 0.87 mW against 0.34 mW idle, an estimate.

Worst paths
~~~~~~~~~~~

From ``make worst-paths`` on the run's timing reports:

* Base: setup from the peer lookup ``u_peer.p5_entry[86]`` into lane 1's ``product8_ii`` (+37.7 ps), hold inside the store's holding register (+13.8 ps).
* Final: setup from ``u_taps.tap_m1_8[10]`` into lane 0's ``product8_ii`` (+44.8 ps), hold from ``u_store.wr_data0[13]`` into a store memory (+14.5 ps).
* ECO: setup from ``u_ingress.r1_idx[3]`` into ``u_ingress.r2_rb[6]`` (+30.8 ps), one of the nets that the ID gates now load; hold as the final.
* Fast: setup from ``u_peer.p5_entry[78]`` into lane 1's ``product8_rr`` (+11.1 ps), hold from ``in_a0[29]`` into ``u_ingress.r1_a0[29]`` (+10.8 ps); ``rst_n`` into the store memories' enables holds by +16.1 ps.
* Low-power: setup from ``rst_n`` into a store memory (+40.1 ps), hold from ``in_a0[16]`` (+14.5 ps).
* ``final-lp``: setup from ``rst_n`` into a store memory (+47.4 ps), hold inside the canceller's tap registers (+15.1 ps).

What was not checked
~~~~~~~~~~~~~~~~~~~~

As in release 1.6: DRC beyond the deck's sampled windows, ATPG, a top-level harness with a power grid and a real clock, the low-power versions' shift-mode power, and memory power beyond the typical-only views.
``drain_restop`` runs on the received-power RTL in the team's simulator only.

CI passed from a clean clone of commit 0674438, the release's README commit, with an empty HOME (20 steps, the drain stop case among them, 11 min 22 s).

Release 1.6
-----------

Run release-9 built the three released revisions, the fast grade and both low-power versions from a clean clone of commit edd0c32 beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 127 minutes together, and ``--record`` wrote the six revisions' figures to ``runs/signoff.csv``.
The release adds the low-power received-power revision ``final-lp`` (runs/power.rst, section Low-power received-power revision).
The tree script gained an option for ``final-lp`` alone, and the five layouts of release 1.5 are unchanged byte for byte; ``final-lp``'s equals the one of run final-lp-2:

.. list-table::
   :header-rows: 1

   * - Revision
     - DEF SHA-256
     - GDS SHA-256
     - Release 1.5 (release-8)
   * - base
     - ``eb0b810e``
     - ``ccb6d65d``
     - equal
   * - final
     - ``0333d6ff``
     - ``8b1c7f70``
     - equal
   * - final-eco
     - ``9e4bf712``
     - ``fba1c852``
     - equal
   * - fast
     - ``c1dbd8c7``
     - ``ad5be84a``
     - equal
   * - lp
     - ``4f3857b4``
     - ``c5996270``
     - equal
   * - final-lp
     - ``a03a26b6``
     - ``f82d553f``
     - new (equal to run final-lp-2)

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: failed steps: final-floorplan eco-floorplan final-lp-floorplan

``sloc-final-lp`` meets its goal of 150 mW at 139.8 mW, and ``sloc-lp`` at 139.6 mW.
Every other step passed: each revision's layout, pins, Vt, clock, scan enable, four-state reset, routed-netlist equivalence, scan shift test, scan exit test and wrong-exit-order case, the ECO abstract against the final's, the fast grade's and both low-power versions' against the base's, and the six revisions' views in the top-level harness.
The three failed steps are the received-power revisions' utilization: 56.8% for the final and ECO revisions and 57.0% for ``final-lp``, against 55% (signoff/pending).
``--record`` wrote the same figures that runs/signoff.csv already held, so the file did not change.

With the wrong exit order every revision failed as it must, with writes to both peer tables (5 and 4), the sine table (9) and the store (18), and 630 (base), 631 (final and ECO), 894 (fast), 826 (low-power) and 801 (``final-lp``) wrong bins.

Figures
~~~~~~~

The five earlier revisions' figures are those of release 1.5, but for the final and ECO revisions' control mutants (below).
``final-lp``'s:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final-lp``
     - Final (for comparison)
   * - Setup slack, SS (ps)
     - +31.2
     - +47.5
   * - Hold slack, worst corner (ps)
     - +14.9
     - +13.4
   * - Cell area (um2), utilization
     - 7,911.1, 57.0%
     - 7,871.8, 56.8%
   * - Synthesized and placed cells
     - 46,959, 52,172
     - 47,506, 52,207
   * - Hold buffers at memory inputs (area report)
     - 276, 22.0 um2
     - 398, 32.4 um2
   * - IR drop
     - 1.00%
     - 1.22%
   * - Lines, branches covered
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutants caught (all, control)
     - 27 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``power_mw``
     - 139.793
     - 191.734
   * - ``macro_power_mw``
     - 124.789
     - 176.783
   * - ``clock_power_mw``
     - 3.016
     - 2.930
   * - ``leakage_power_mw``
     - 3.198
     - 3.267

The final and ECO revisions' control draws kept ``u_taps.valid9`` stuck at 1 (19 of 20), which release-8's sign-off had set aside by rule and redrawn (20 of 20); it is the base's known survivor (runs/mutants.rst).

Worst paths
~~~~~~~~~~~

The five earlier revisions' worst paths are those of release 1.5.
``final-lp``'s worst setup path at SS runs from ``rst_n`` into ``u_store.g_buf[1].g_macro[0].u_sram_a1``'s ``ce_in`` (+31.2 ps, 8 stages, 6 of them added by the repair), the reset's force, which the memories' earlier clock shortens.
Its worst hold path at FF runs along lane 1's scan chain, from ``y9_im[13]`` to ``y9_im[12]`` (+14.9 ps).
No memory clock gate's enable is among the worst paths.

What was not checked
~~~~~~~~~~~~~~~~~~~~

As in release 1.5: DRC beyond the deck's sampled windows, ATPG, a top-level harness with a power grid and a real clock, the low-power versions' shift-mode power, and memory power beyond the typical-only views.
The estimate with the measurement on (144.2 mW, run power-final-lp-rsrp) was not repeated in release-9; it ran on the same routed netlist (DEF ``a03a26b6``).
CI passed from a clean clone of commit edd0c32 with an empty HOME in 12 min 26 s (19 steps); the commits after it change records and documents only.
After the release, CI passed again from a clean clone of commit 1a0d0d1 with an empty HOME (19 steps, 11 min 2 s).
The commit after it changes a comment and a log message in the tree script, an input of every layout's tree stage. The base and ``final-lp`` layouts rebuilt from the tree stage in the working build have the same DEF and GDS digests (``eb0b810e``/``ccb6d65d``, ``a03a26b6``/``f82d553f``).
The README was then shortened, with its detail moved to the Results and Build pages, the pending row shortened and the Specification's received-power unit stated as the RTL holds it; these commits change documents only, and CI passed from a clean clone of commit ddca8ac with an empty HOME (19 steps, 11 min 27 s).

Release 1.5
-----------

Run release-8 built the three released revisions, the fast grade and the low-power version from a clean clone of commit 0bf8608 beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 96 minutes together, and ``--record`` wrote the five revisions' figures to ``runs/signoff.csv``.
The release adds the low-power version (runs/power.rst) and the scan exit test's nine loads (runs/scan_exit.rst).
The four layouts of release 1.4 are unchanged byte for byte, and the low-power version's equals the one of run sloc-lp:

.. list-table::
   :header-rows: 1

   * - Revision
     - DEF SHA-256
     - GDS SHA-256
     - Release 1.4 (release-6)
   * - base
     - ``eb0b810e``
     - ``ccb6d65d``
     - equal
   * - final
     - ``0333d6ff``
     - ``8b1c7f70``
     - equal
   * - final-eco
     - ``9e4bf712``
     - ``fba1c852``
     - equal
   * - fast
     - ``c1dbd8c7``
     - ``ad5be84a``
     - equal
   * - lp
     - ``4f3857b4``
     - ``c5996270``
     - new (equal to run lp-3)

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed steps: final-floorplan eco-floorplan

``sloc-lp`` meets its goal of 150 mW at 139.6 mW.
Every other step passed: each revision's layout, pins, Vt, clock, scan enable, four-state reset, routed-netlist equivalence, scan shift test, scan exit test and wrong-exit-order case, the ECO abstract against the final's, the fast grade's and the low-power version's against the base's, and the five revisions' views in the top-level harness.
The two failed steps are the final revisions' utilization, 56.8% against 55% (signoff/pending).

The scan exit test ran its nine loads on all five routed netlists: every memory's write enable was true at an exit and none was written.
With the wrong exit order every revision failed as it must, with writes to both peer tables (5 and 4), the sine table (9) and the store (18), and 630 (base), 631 (final and ECO), 894 (fast) and 826 (low-power) wrong bins.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - ECO revision
     - Fast grade
     - Low-power
   * - Clock (ps)
     - 941
     - 941
     - 941
     - 833
     - 941
   * - Setup slack, SS (ps)
     - +44.7
     - +47.5
     - +47.5
     - +16.4
     - +37.5
   * - Hold slack, worst corner (ps)
     - +12.4
     - +13.4
     - +13.3
     - +7.9
     - +15.3
   * - Cell area (um2), utilization
     - 6,900.2, 49.8%
     - 7,871.8, 56.8%
     - 7,871.8, 56.8%
     - 7,076.2, 51.0%
     - 6,994.2, 50.4%
   * - Synthesized and placed cells
     - 42,257, 46,264
     - 47,506, 52,207
     - 46,845, 52,207
     - 44,416, 48,491
     - 43,420, 47,166
   * - Hold buffers at memory inputs (area report)
     - 199, 15.5 um2
     -
     -
     -
     - 515, 40.9 um2
   * - IR drop
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.39%
     - 1.00%
   * - Lines, branches covered
     - 99.7%, 99.6%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - 99.7%, 99.6%
     - 99.7%, 99.6%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20
     - 26 of 30, 19 of 20

Power by the sign-off's classes, at the workload (mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Final
     - ECO revision
     - Fast grade
     - Low-power
   * - ``power_mw``
     - 190.603
     - 191.734
     - 191.738
     - 217.125
     - 139.583
   * - ``macro_power_mw``
     - 176.784
     - 176.783
     - 176.783
     - 199.875
     - 124.794
   * - ``clock_power_mw``
     - 2.559
     - 2.930
     - 2.930
     - 3.062
     - 2.437
   * - ``sequential_power_mw``
     - 4.400
     - 4.426
     - 4.428
     - 4.851
     - 4.326
   * - ``combinational_power_mw``
     - 6.860
     - 7.595
     - 7.596
     - 9.338
     - 8.027
   * - ``internal_power_mw``
     - 67.547
     - 68.168
     - 68.169
     - 77.521
     - 16.294
   * - ``switching_power_mw``
     - 5.931
     - 6.300
     - 6.302
     - 6.873
     - 5.907
   * - ``leakage_power_mw``
     - 3.125
     - 3.267
     - 3.267
     - 3.432
     - 3.383

The memory class holds the sheet figures (114 mW at 941 ps, 129.3 mW at the fast grade's rounded 6.8 and 2.3 mW) and the memories' Liberty power.
In the low-power version the memories' Liberty power is 10.8 mW against 62.8 mW in the base, because each memory's clock pin sees only its enabled cycles.
The fast grade's memory class of 199.875 mW confirms the corrected sentence of runs/fast.rst (129.3 mW of sheet figures, 67.8 mW of clock energy, 2.7 mW of leakage).

Worst paths
~~~~~~~~~~~

The base, final, ECO and fast grade's worst paths are those of release 1.4.
The low-power version's worst setup path at SS runs from ``u_datapath.u_ramp.factor_im[10]`` to lane 0's ``product10_ii_high[31]`` (+37.5 ps, 22 stages), and its worst hold path at FF from the spare flip-flop ``spare_egress_1_ff`` into ``u_egress.drain_rd[1]`` (+15.3 ps).
No memory clock gate's enable is among the worst paths.

What was not checked
~~~~~~~~~~~~~~~~~~~~

As in release 1.4: DRC beyond the deck's sampled windows, ATPG, a top-level harness with a power grid and a real clock.
The low-power version's power rests on the typical-only memory views, and shift-mode power is not judged.
CI passed from a clean clone of commit 976f2a7 with an empty HOME in 9 minutes (17 steps); the commits up to 0bf8608 after it changed records and the scan exit test's comments and names, which CI does not run.
After the release, CI passed again from a clean clone of commit 81cbf5c with an empty HOME (17 steps, 9 min 20 s).
Commit 15bddfa then changed a comment in the low-power layout constraints, which are an input of its placement. The low-power layout rebuilt from placement in the working build has the same DEF and GDS digests (``4f3857b4``, ``c5996270``).

Release 1.4
-----------

Run release-6 built the three released revisions and the fast grade from a clean clone of commit 5441cab beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 67 minutes together, and ``--record`` wrote the four revisions' figures to ``runs/signoff.csv``.
The release adds the fast grade (runs/fast.rst), the scan exit test, and the ECO patch's page filter registers stated as the spares build them (runs/eco.rst).
The base, final and ECO layouts are those of release 1.3 byte for byte:

.. list-table::
   :header-rows: 1

   * - Revision
     - DEF SHA-256
     - GDS SHA-256
     - Release 1.3 (release-5)
   * - base
     - ``eb0b810e``
     - ``ccb6d65d``
     - equal
   * - final
     - ``0333d6ff``
     - ``8b1c7f70``
     - equal
   * - final-eco
     - ``9e4bf712``
     - ``fba1c852``
     - equal
   * - fast
     - ``c1dbd8c7``
     - ``ad5be84a``
     - new (equal to run fast-1)

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed steps: final-floorplan eco-floorplan

Every other step passed: each revision's layout, pins, Vt, clock, scan enable, four-state reset, routed-netlist equivalence (now the ECO revision's too, ``EQUIVALENT`` in seconds), scan shift and scan exit tests, the fast grade's wrong-exit-order case (caught), the ECO abstract against the final's and the fast grade's against the base's, and the four revisions' views in the top-level harness.
The two failed steps are the final revisions' utilization, 56.8% against 55% (signoff/pending).
``sloc-final-eco`` was signed off on the changed patch: its synthesis has 46,845 cells where release 1.3's had 47,246, and its layout and frozen figures did not change.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - ECO revision
     - Fast grade
   * - Clock (ps)
     - 941
     - 941
     - 941
     - 833
   * - Setup slack, SS (ps)
     - +44.7
     - +47.5
     - +47.5
     - +16.4
   * - Hold slack, worst corner (ps)
     - +12.4
     - +13.4
     - +13.3
     - +7.9
   * - Cell area (um2), utilization
     - 6,900.2, 49.8%
     - 7,871.8, 56.8%
     - 7,871.8, 56.8%
     - 7,076.2, 51.0%
   * - Synthesized and placed cells
     - 42,257, 46,264
     - 47,506, 52,207
     - 46,845, 52,207
     - 44,416, 48,491
   * - SLVT share of cells
     - 9.3%
     - 11.7%
     - 11.7%
     - 20.0%
   * - Clock spread at SS, registers and memories (ps)
     - 20.7, 25.5
     - 30.0, 34.5
     - 30.0, 34.5
     - 17.5, 20.5
   * - Power at the workload (mW)
     - 190.6
     - 191.7
     - 191.7
     - 217.1
   * - IR drop
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.39%
   * - Lines, branches covered
     - 99.7%, 99.6%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
     - 99.7%, 99.6%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20

The fast grade has the base's RTL and bench, so its coverage and mutant draws are the base's, with the same three survivors (the clock gate's test enable held at 1, ``u_cfg.buf_state[0]`` and ``u_taps.valid9``).
The final and ECO revisions keep the one survivor, ``u_cfg.buf_state[0]``; this time the ECO run counted it as a survivor, where release 1.3's set it aside by rule.
Against the base, the fast grade spends 158.8 um2 more on the datapath's synthesized logic, 48.2 um2 more on setup repair buffers and 19.6 um2 more on hold buffers at memory inputs, and 44.4 um2 less on remapped logic (``make area-report``).

Worst paths (``make worst-paths``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base's, final's and ECO revision's are those of release 1.3 (below). The fast grade's:

::

    fast
    setup func  SS   +16.4 ps  port -> u_store  8 stages (5 added by repair)
          from rst_n
          to   u_store.g_buf[2].g_macro[0].u_sram_a1.u_macro
    hold  func  FF    +7.9 ps  port -> u_store  8 stages (7 added by repair)
          from rst_n
          to   u_store.g_buf[1].g_macro[0].u_sram_a0.u_macro
    setup shift SS +2615.1 ps  port -> u_egress  8 stages (1 added by repair)
          from in_sos
          to   u_egress.out_live$_SDFF_PP0_
    hold  shift FF    +8.8 ps  port -> u_ingress  4 stages (3 added by repair)
          from in_a0[31]
          to   u_ingress.r1_a0[31]$_DFF_P_

Both of the fast grade's worst ``func`` paths run from ``rst_n`` to a store memory's enable through the one gate that forces it low, at the end of the reset's tree across the die.
Between registers the worst is a canceller tap product at +28.1 ps, and ``out_ready`` has +31.3 ps.

Not checked in this release: DRC beyond the deck's sampled windows, ATPG, a harness with a power grid and a real clock, and the scan exit testbench in Verilator.

Release 1.3
-----------

Run release-5 built the three revisions from a clean clone of commit a270908 beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 57 minutes together.
``--record`` wrote the three revisions' figures to ``runs/signoff.csv``.
The release changes the way the memories are hung on the clock tree (runs/clock_tree.rst); nothing else in the flow, the RTL or the constraints changed since release 1.2.
The layouts are equal byte for byte to those of runs clk1 and fclk1 (DEF SHA-256 beginning ``eb0b810e`` for the base, ``0333d6ff`` for the final and ``9e4bf712`` for the ECO revision).

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: failed steps: final-floorplan eco-floorplan eco-equivalence

The lock check passed in all three sign-offs, and ``sloc-final-eco`` passed its frozen check (0 cells added, removed, resized or moved, 38 nets rerouted).
Every other step of ``make signoff`` passed, the clock check of each revision among them: the layouts, the pin, Vt, floorplan (base), clock, scan enable, four-state reset, routed-netlist equivalence (base and final) and scan shift checks, the ECO revision's abstract against the final's, and the views of the three revisions in the top-level harness with the crossing case.
The failed steps, each in signoff/pending:

- final-floorplan and eco-floorplan: 56.8% against the 55% target (7,871.8 um2, 244 um2 over).
- eco-equivalence: our own check of the ECO revision stays undecided (``INCONCLUSIVE``, its 300 s budget used in both tries); the tries of this release are in runs/eco.rst.

Clock check
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Registers at SS (ps), spread
     - Memories at SS (ps), spread
     - Spreads at FF (ps), registers and memories
   * - base
     - 256.5 to 277.2, 20.7
     - 215.6 to 241.1, 25.5
     - 18.9, 15.9
   * - final
     - 278.4 to 308.4, 30.0
     - 241.6 to 276.2, 34.5
     - 24.0, 21.8
   * - ECO revision
     - 278.5 to 308.5, 30.0
     - 241.7 to 276.3, 34.5
     - 24.1, 21.8

The limits are 47 ps between registers, 94 ps between memories and 350 ps for any clock pin; release 1.2 had 107.4 ps (base) and 103.3 ps (final and ECO) between memories.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - ECO revision
     - Base 1.2
     - Final 1.2
   * - Setup slack, SS (ps)
     - +44.7
     - +47.5
     - +47.5
     - +44.7
     - +26.3
   * - Hold slack, worst corner (ps)
     - +12.4
     - +13.4
     - +13.3
     - +9.0
     - +15.1
   * - Cell area (um2), utilization
     - 6,900.2, 49.8%
     - 7,871.8, 56.8%
     - 7,871.8, 56.8%
     - 6,917.4, 49.9%
     - 7,913.6, 57.1%
   * - Placed cells
     - 46,264
     - 52,207
     - 52,207
     - 46,444
     - 52,662
   * - Spare cells
     - 523 (36.1 um2)
     - 583 (41.5 um2)
     - 583, 19 in use
     - same
     - same
   * - Power at the workload (mW)
     - 190.6
     - 191.7
     - 191.7
     - 190.5
     - 191.2
   * - IR drop
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.22%
   * - SLVT share of cells
     - 9.3%
     - 11.7%
     - 11.7%
     - 8.3%
     - 5.8%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - same
     - same
   * - Lines and branches covered
     - 596 of 598, 232 of 233
     - 665 of 668, 249 of 251
     - 669 of 672, 249 of 251
     - same
     - same

The RTL did not change, so the draws of mutants are the same as in release 1.2.
The base keeps its three survivors and the final its one (``u_cfg.buf_state[0]`` stuck at 0).
In the ECO revision's run the sign-off set that same mutant aside by rule, without proof (it changes only a memory's idle pins, unused reads, word order or scan mode), and drew another, which was caught; in release 1.2's run and in this release's final run its analysis did not finish and it counted as a survivor.

By class (``make area-report``), the final revision's hold buffers at memory inputs fell from 63.4 to 32.4 um2 and the base's from 27.6 to 15.5 um2, with the memories clocked at their target; the clock tree gained 2.5 um2 in each (the 21 head buffers).
This also answers release 1.2's open question on the final's area (runs/final_area.rst).
The final revision's SLVT share rose from 5.8% to 11.7% (synthesis gives 15.0%), and its power at the workload by 0.5 mW; its repairs remapped 102 cells where release 1.2's remapped 631 (``make area-report``), and which cells kept SLVT was not traced. The share stays under its 25% limit.

Worst paths (``make worst-paths``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    base
    setup func  SS   +44.7 ps  u_peer -> u_datapath.u_lane1  24 stages (1 added by repair)
    hold  func  FF   +12.4 ps  port -> u_ingress  2 stages (1 added by repair)
    setup shift SS +2515.1 ps  port -> u_egress  9 stages (2 added by repair)
    final
    setup func  SS   +47.5 ps  u_datapath.u_ramp -> u_datapath.u_lane0  21 stages (3 added by repair)
    hold  func  FF   +13.4 ps  port -> u_store  4 stages (3 added by repair)
    setup shift SS +2544.7 ps  port -> u_egress  8 stages (1 added by repair)
    final-eco
    setup func  SS   +47.5 ps  u_datapath.u_ramp -> u_datapath.u_lane0  21 stages (3 added by repair)
    hold  func  FF   +13.3 ps  port -> u_store  4 stages (3 added by repair)
    setup shift SS +2542.5 ps  port -> u_egress  8 stages (1 added by repair)

Against release 1.2:

- Base setup is the same, +44.7 ps, now on a path from the peer lookup into lane 1 (release 1.2's was from the phase ramp into lane 1, at the same slack).
- Base hold gains 3.4 ps: ``in_a1[3]`` is no longer the worst; ``in_a0[10]`` into ``u_ingress.r1_a0[10]`` at FF is, +12.4 ps.
- Final setup gains 21.2 ps: the reset tree into a store memory's chip enable is no longer the worst path; a product of the phase ramp into lane 0 is.
- Final hold loses 1.7 ps, +15.1 to +13.4 ps: ``scan_in[3]`` into the store's write data register ``u_store.wr_data0[59]`` at FF, through three hold buffers. It is an input path, of the kind that the flow times without the sign-off's driving cell (the base's worst hold path of release 1.2 was one too); how the flow read this end was not checked. The ECO revision has +13.3 ps on the same path.

Release 1.2
-----------

Run release-4 built the three revisions from a clean clone of commit b727b0a beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 54 minutes together.
``--record`` wrote the three revisions' figures to ``runs/signoff.csv``.
The layouts, GDS files and views of the clean clone are equal byte for byte to those of the working checkout (DEF SHA-256 beginning ``0a930e9e`` for the base, ``4eec199d`` for the final and ``bfbae3ef`` for the ECO revision).
The three abstracts are equal byte for byte, since the abstract covers the outline and opens only the pins and the reserved tracks.
``make handoff`` collected ``build/handoff/base``, ``final`` and ``final_eco``, each with ``sloc_spares.csv``.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: failed steps: base-clock final-floorplan final-clock eco-floorplan eco-clock eco-equivalence

The lock check passed in all three sign-offs, and ``sloc-final-eco`` passed its frozen check (0 cells added, removed, resized or moved, 39 nets rerouted).
Every other step of ``make signoff`` passed: the layouts, the pin, Vt, floorplan (base), scan enable, four-state reset, routed-netlist equivalence (base and final) and scan shift checks, the ECO revision's abstract against the final's, and the views of the three revisions in the top-level harness with the crossing case.
The failed steps, each in signoff/pending:

- final-floorplan and eco-floorplan: 57.1% against the 55% target.
- base-clock, final-clock and eco-clock: the memories' clock arrivals at SS spread over 107.4 ps (base) and 103.3 ps (final and ECO revision), against 94 ps. The registers meet their 47 ps (30.0 and 41.2 ps), and at FF the memories spread over 57.3 and 60.9 ps. The two peer tables at the west end are clocked last. This appeared with this release's layouts and was found only here, because the working layouts were signed off but not clock-checked before the release run. The sign-off's own clock checks pass.
- eco-equivalence: our own check of the ECO revision is undecided (``INCONCLUSIVE``, budget of 300 s used in both tries), as runs/eco.rst describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - ECO revision
     - Base 1.1
     - Final 1.1
   * - Setup slack, SS (ps)
     - +44.7
     - +26.3
     - +25.5
     - +51.3
     - +43.8
   * - Hold slack, worst corner (ps)
     - +9.0
     - +15.1
     - +15.1
     - +12.3
     - +15.4
   * - Cell area (um2), utilization
     - 6,917.4, 49.9%
     - 7,913.6, 57.1%
     - 7,913.6, 57.1%
     - 7,096.8, 51.2%
     - 7,840.1, 56.5%
   * - Placed cells
     - 46,444
     - 52,662
     - 52,662
     - 48,926
     - 51,601
   * - Spare cells
     - 523 (36.1 um2)
     - 583 (41.5 um2)
     - 583, 19 in use
     - none
     - none
   * - Power at the workload (mW)
     - 190.5
     - 191.2
     - 191.2
     - 190.6
     - 191.2
   * - IR drop
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.22%
     - 1.22%
   * - Mutants caught (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - same
     - same
   * - Lines and branches covered
     - as in 1.1
     - 665 of 668, 249 of 251
     - 669 of 672, 249 of 251
     - 
     - 665 of 668, 249 of 251

Mutants and coverage are unchanged for the base and the final revision, whose RTL did not change; the ECO revision keeps the final's one survivor (runs/eco.rst).

Worst paths (``make worst-paths``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    base
    setup func  SS   +44.7 ps  u_datapath.u_ramp -> u_datapath.u_lane1  20 stages (1 added by repair)
    hold  func  FF    +9.0 ps  port -> u_ingress  2 stages (1 added by repair)
    setup shift SS +2539.2 ps  port -> u_egress  8 stages (1 added by repair)
    final
    setup func  SS   +26.3 ps  port -> u_store  11 stages (9 added by repair)
    hold  func  FF   +15.1 ps  u_store -> u_store  2 stages (1 added by repair)
    setup shift SS +2509.9 ps  port -> u_egress  9 stages (2 added by repair)
    final-eco
    setup func  SS   +25.5 ps  port -> u_store  11 stages (9 added by repair)
    hold  func  FF   +15.1 ps  u_store -> u_store  2 stages (1 added by repair)
    setup shift SS +2509.0 ps  port -> u_egress  9 stages (2 added by repair)

Losses against release 1.1, by path:

- Base setup, +51.3 to +44.7 ps: the rotator's product into lane 1 is still the worst path, with one repair buffer; the base now leaves fewer buffers from early placement (runs/spares.rst).
- Base hold, +12.3 to +9.0 ps: the input ``in_a1[3]`` into ``u_ingress.r1_a1[3]`` at FF. The flow times inputs without the sign-off's driving cell and reads that end over 15.5 ps, so its finishing hold round leaves it.
- Final setup, +43.8 to +26.3 ps: ``rst_n`` through its fanout tree into a store memory's chip enable, rebuilt around the spare groups. The ECO revision's two loads on a leaf of that tree cost it 0.8 ps more.
- Final hold, +15.4 to +15.1 ps: a store memory's data input at FF.

Release 1.1
-----------

Run release-3 built both revisions from a clean clone of commit 33f935f beside the project's other folders, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 32.9 minutes together.
``--record`` wrote both revisions' figures to ``runs/signoff.csv``: the base's were unchanged, and the final revision's took the figures of final-8.
The layouts, GDS files and views of the clean clone are equal byte for byte to those of the working checkout, and the base's DEF and GDS have the SHA-256 sums of release 1.0 (``96e403b8`` and ``4c92baf2``).
Of the base's hand-off, only the abstract differs from release 1.0.

Two earlier runs led up to it.
The first, from a clone in a folder of its own, was stopped during its final sign-off, because its lock check had no locked files beside it and was not applicable.
The second, release-2 from commit 1a6465b, passed like release-3, but the final revision's hold slack was +14.3 ps, under release 1.0's +14.9 ps, so the finishing hold round of commit 33f935f was added and the release built again.

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL utilization 56.5% outside 52.0% to 55.5% when routed
    make signoff: failed steps: final-floorplan

The lock check passed in both sign-offs.
Every other step of ``make signoff`` passed for both revisions: the layouts, the pin, Vt, floorplan (base), clock, scan enable, four-state reset, routed-netlist equivalence and scan shift checks, and the views in the top-level harness with the crossing case.
The one failed step is the final revision's utilization against its 55% target, which signoff/pending lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Final in release 1.0
   * - Setup slack, SS (ps)
     - +51.3
     - +43.8
     - +34.2
   * - Hold slack, worst corner (ps)
     - +12.3
     - +15.4
     - +14.9
   * - Cell area (um2), utilization
     - 7,096.8, 51.2%
     - 7,840.1, 56.5%
     - 7,884.1, 56.9%
   * - Placed cells
     - 48,926
     - 51,601
     - 52,664
   * - Power at the workload (mW)
     - 190.6
     - 191.2
     - 191.6
   * - Static IR drop
     - 1.22%
     - 1.22%
     - 1.23%
   * - Line and branch coverage
     - 99.7%, 99.6%
     - 99.6%, 99.2%
     - 99.6%, 99.2%
   * - Mutant survivors (general and control draws)
     - 2 and 1
     - 1 and 0
     - 1 and 0
   * - Views in a top: largest model difference, route
     - 5.2 ps, 32 of 32 bus nets, 64 crossing nets outside the outline, 0 violations
     - 3.8 ps, the same
     - 6.4 ps, without crossing nets

What limits each layout
~~~~~~~~~~~~~~~~~~~~~~~

The worst paths of each revision's sign-off, from ``make worst-paths`` on the run's timing reports.
Stages count the cells from the start point's output to the end point, repair buffers among them.
In both revisions the worst hold path of the ``shift`` mode is the functional one.

::

    base
    setup func  SS   +51.3 ps  u_datapath.u_ramp -> u_datapath.u_lane1  22 stages (2 added by repair)
          from u_datapath.u_ramp.factor_im[2]$_DFF_P_
          to   u_datapath.u_lane1.product10_ri_low[30]$_DFF_P_
    hold  func  FF   +12.3 ps  u_store -> u_store  2 stages (0 added by repair)
          from u_store.wr_data1[23]$_DFF_P_
          to   u_store.g_buf[2].g_macro[2].u_sram_a1.u_macro
    setup shift SS +2548.6 ps  port -> u_egress  8 stages (1 added by repair)
          from in_sos
          to   u_egress.out_live$_SDFF_PP0_
    final
    setup func  SS   +43.8 ps  port -> u_store  7 stages (4 added by repair)
          from rst_n
          to   u_store.g_buf[1].g_macro[1].u_sram_a1.u_macro
    hold  func  FF   +15.4 ps  u_datapath.u_taps -> u_datapath.u_taps  1 stages (0 added by repair)
          from u_datapath.u_taps.idx7[5]$_DFF_P_
          to   u_datapath.u_taps.idx7[7]$_DFF_P_
    setup shift SS +2530.6 ps  port -> u_ingress.u_gate_r1  4 stages (2 added by repair)
          from in_valid
          to   u_ingress.u_gate_r1.u_icg

* Base setup: the ramp's rotation factor into one of lane 1's half-products, where the factor fans out into both lanes' sixteen products.
* Final setup: the reset input into a store macro's write enable (``we_in``), through an OR2, three repair buffers, a hold buffer and an AND2 that drives two macros at 0.22 ns of slew. The next path, from lane 0 into the received-power unit's squares at edge 13, has +48.6 ps.
* Hold, at FF: in the base a store write register straight into its macro, and in the final revision one tap register into the next with one cell between them.
* Shift setup: an input port into ingress, with more than 2.5 ns to spare.

Hand-off
~~~~~~~~

``make handoff`` collected each revision's files in ``build/handoff/base`` and ``build/handoff/final``, with the same names as in release 1.0.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

* The final revision's utilization, 56.5% against 55% (signoff/pending, Final revision utilization).
* The mutant survivors above, which no stimulus at the ports can show (Mutants).
* No spare cells are placed, so a functional change after the base layers needs a new layout of every layer.
* DRC beyond the 58 of 288 windows that the deck samples, exact captured values in scan (there is no ATPG), and the top-level harness only against the abstract, without a supply grid and with an ideal clock.

Release 1.0
-----------

Run release-1 built both revisions from a clean clone of commit 00cf5c2, with ``build/`` linked to an empty folder, and ran:

::

    make signoff SIGNOFF_FLAGS=--record
    make handoff

The two commands took 27.5 minutes together.
``--record`` wrote both revisions' figures to ``runs/signoff.csv``, which commit a10ba8b carries; the base's were unchanged and the final revision's took the figures of the new layout.
The layouts, GDS files and views of the clean clone are equal byte for byte to those of the working checkout (DEFs, GDS, the abstract and the timing models were compared by their SHA-256 sums).

Verdicts
~~~~~~~~

::

    SIGNOFF PASS sloc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sloc-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL utilization 56.9% outside 52.0% to 55.5% when routed
    make signoff: failed steps: final-floorplan

Every other step of ``make signoff`` passed: both layouts, the pin, Vt, floorplan (base), clock, four-state reset, routed-netlist equivalence and scan shift checks of both revisions, and the views of both revisions in the top-level harness.
The one failed step is the final revision's utilization against its 55% target, which signoff/pending lists, so ``make signoff`` exits nonzero until that target is met.
The die-area goal of the locked limits (27,712 um2) passed in both sign-offs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Setup slack, SS (ps)
     - +51.3
     - +34.2
   * - Hold slack, worst corner (ps)
     - +12.3
     - +14.9
   * - Cell area (um2), utilization
     - 7,096.8, 51.2%
     - 7,884.1, 56.9%
   * - Synthesized cells
     - 42,257
     - 47,506
   * - Power at the workload (mW)
     - 190.6
     - 191.6
   * - Static IR drop
     - 1.22%
     - 1.23%
   * - Mutant survivors (general and control draws)
     - 2 and 1
     - 1 and 0
   * - Views in a top: largest model difference, route
     - 5.2 ps, 32 of 32 bus nets on reserved tracks, 0 violations
     - 6.4 ps, 32 of 32 bus nets on reserved tracks, 0 violations

Hand-off
~~~~~~~~

``make handoff`` collected each revision's files in ``build/handoff/base`` and ``build/handoff/final``: ``sloc.gds``, ``sloc.lef``, ``sloc.v``, ``sloc_func_ss.lib``, ``sloc_func_ff.lib``, ``sloc_shift_ss.lib``, ``sloc_shift_ff.lib``, ``sloc_ss.spef``, ``sloc_ff.spef``, ``sloc_func.sdc`` and ``sloc_shift.sdc``.
The Integration notes give each file's corner and mode.

Open and not checked
~~~~~~~~~~~~~~~~~~~~

* The final revision's utilization (signoff/pending, Final revision utilization).
* The mutant survivors above, which no stimulus at the ports can show (Mutants).
* DRC beyond the 58 of 288 windows that the deck samples, exact captured values in scan (there is no ATPG), and the top-level harness only against the abstract, without a supply grid and with an ideal clock.
