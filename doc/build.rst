Building and checking the block
===============================

Every result of the project is made by ``make`` from committed files.
This page lists the targets that a user runs; the README names the few that most users need.

Needed tools
------------

* The ``signoff`` command is the project's sign-off: only its SIGNOFF PASS signs a revision off, and ``signoff run`` compares the locked limits by itself.
* Synthesis, placement and routing, simulation and equivalence checking run in the tools that tools/README.rst lists, with their versions and the step that each runs.
  Everything that names those tools stands in ``tools/``.
* OpenROAD draws the layout pictures and KLayout merges the GDS.
* The ASAP7 platform is read from ``$FLOW_HOME/platforms/asap7``, and ``$PYTHON_EXE`` is a Python with the KLayout module.

The build folder
----------------

``build/`` is not part of the repository.
Every result is rebuilt from committed files, and a stage runs again only when the content of its inputs changes, not their dates (``build/stamps/``).
A revision's files are built in a folder of their own: ``build/synth`` and ``build/pnr`` for the base, ``build/final``, ``build/final_eco``, ``build/fast``, ``build/lp`` and ``build/final_lp`` for the others.
A revision's targets below run its make wrapper, which passes its patched RTL and settings; a plain ``make BUILD=build/final ...`` without them would build the base's RTL into that folder.

Targets
-------

The revisions' own targets follow one pattern: ``final``, ``final-eco``, ``fast``, ``lp`` and ``final-lp`` build the revision to GDS, ``NAME-views`` its hand-off views, and ``NAME-own-checks`` runs the project's own checks on its routed layout (the ECO revision's own checks run inside ``make signoff``).

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make ci``
     - what CI runs (``.ci/run``): model tests, the bench checks of sign-off with coverage and mutants, the final, ECO and low-power benches, the drain stop case of the received-power revisions, the flow to detailed placement, equivalence of the placed netlist, the early sign-off run and the floorplan check, for the base and again for the fast grade (whose bench is the base's) and the low-power version; the low-power received-power revision's bench and an early sign-off of its synthesized netlist
   * - ``make place``
     - synthesis and the layout through detailed placement
   * - ``make gds``
     - the layout to the merged GDS
   * - ``make views``
     - hand-off views: LEF, Liberty at SS and FF for each mode, netlist, SPEF, SDC
   * - ``make final``
     - the final revision: the RTL patched in a copy, through the same flow to GDS
   * - ``make final-eco``
     - the ECO revision: the final's routed block rewired on its spare cells, to GDS
   * - ``make fast``
     - the fast grade: the base's RTL at 833 ps through the same flow to GDS (``fast-views``, ``fast-own-checks``, ``fast-measure`` for the base timed at 833 ps)
   * - ``make lp``
     - the low-power version: the base's RTL with eco/lp.patch (gated memory clocks) in a copy, through the same flow to GDS (``lp-views``, ``lp-own-checks``, ``lp-enables`` for the gates' enable slack at placement and after the tree)
   * - ``make final-lp``
     - the low-power received-power revision: the base's RTL with eco/rsrp.patch, eco/lp.patch and eco/final_lp.patch in a copy, through the final's flow to GDS (``final-lp-views``, ``final-lp-own-checks``, ``final-lp-enables``)
   * - ``make restop-sim``
     - the drain stop case ``drain_restop`` on the final, ECO and low-power received-power RTL in the simulator, since their sign-off benches hold twelve runs already (``bench-case BENCH_TEST=NAME BENCH_CASES=FOLDER`` runs any one case)
   * - ``make scan-exit-sim``
     - the gate-level scan exit test (``scan-sim-bad``: the same with the wrong exit order, which must fail)
   * - ``make handoff``
     - GDS, views and spare-cell lists of the three revisions, the fast grade and the two low-power versions in ``build/handoff/``
   * - ``make signoff``
     - the three revisions, the fast grade and the two low-power versions to GDS, the whole sign-off of each, and every own check; each step runs, and the failed ones are named at the end
   * - ``make check-views``
     - the six revisions' views in a top-level harness (``check-views-bad``: the check seen to fail on a bad model, a bad abstract and a gap in the abstract's cover)
   * - ``make check-scan-enable``
     - every path from ``scan_en`` in the shift mode with ``scan_en`` free
   * - ``make worst-paths``
     - the worst setup and hold paths of each revision's last whole sign-off
   * - ``make area-report``
     - the routed cell area of the base, the final revision, the fast grade and the two low-power versions by class, spare cells included
   * - ``make own-checks``
     - the project's own checks of the routed layout
   * - ``signoff run signoff/sloc.toml``
     - the whole sign-off of the base (``signoff/sloc_final.toml`` for the final revision, ``signoff/sloc_final_eco.toml`` for the ECO revision, ``signoff/sloc_fast.toml`` for the fast grade, ``signoff/sloc_lp.toml`` for the low-power version, ``signoff/sloc_final_lp.toml`` for the low-power received-power revision and ``signoff/sloc_final_lp_rsrp.toml`` for its power with the measurement on)
   * - ``make final-views``, ``make final-own-checks``, ``make final-eco-views``
     - the final revision's hand-off views and own checks, and the ECO revision's views
   * - ``make help``
     - a short list of the main targets

``make signoff`` runs every step even when one fails and names the failed ones at the end.
While the received-power revisions miss their utilization (signoff/pending), it names the floorplan steps ``final-floorplan``, ``eco-floorplan`` and ``final-lp-floorplan`` and exits nonzero.
The six whole sign-offs run one at a time; ``make signoff`` with ``make handoff`` took 130 minutes from a clean clone in run ``release-12`` (runs/release.rst).

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``doc/``
     - specification, interface, design review, integration notes, results by revision, this page
   * - ``rtl/``
     - the RTL, one module per file
   * - ``model/``, ``tests/``
     - reference model, case generator and generated cases (``tests/cases/``, ``tests/cases_final/``, ``tests/cases_eco/``)
   * - ``tb/``
     - testbench, four-state, scan and scan exit testbenches, behavioural macro models
   * - ``constraints/``
     - SDC of the ``func`` and ``shift`` modes and of the flow (``constraints/fast/`` for the fast grade, ``constraints/lp/`` for the low-power versions' placement)
   * - ``flow/``
     - layout stages (floorplan to GDS, spare cells, views, ECO rounds, the metal-only ECO stage) and their settings
   * - ``tools/``
     - everything that names the team's EDA tools
   * - ``scripts/``
     - own checks and small generators (``design.json`` is written by ``scripts/design_json.py``)
   * - ``signoff/``
     - sign-off configuration, locked limits, pin reference, open items
   * - ``eco/``
     - the final, ECO and low-power revisions' RTL patches (``final_lp.patch`` for the low-power received-power revision), and the ECO's map onto spare cells
   * - ``runs/``
     - run table and records
