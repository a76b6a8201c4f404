# Vychegda-SLOC: sidelink per-peer offset compensator

`sloc` sits after the FFT of a two-antenna NR-V2X sidelink receiver (40 MHz carrier, 30 kHz spacing, 1,272 bins).
For each transmitting vehicle it cancels the leakage that the peer's frequency error spreads into neighbouring bins, removes the peer's timing offset (a linear phase ramp across the bins), and aligns every symbol's block exponent to the slot's.
Symbols that arrive before the slot's peer estimates are held in an 18-macro store and drained through the same lanes later.

It is one flat hard macro in ASAP7 at 1.0625 GHz, with 21 SRAM macros and about 46,000 placed standard cells.
The final revision adds a per-peer received-power measurement (SL-RSRP) in the same outline and pins, as a patch in `eco/`, and the ECO revision adds a page filter for that measurement, built in metal only on the final's spare cells.
The base also comes in a fast grade at 1.2 GHz and in a low-power version whose memory clocks are gated by their own accesses, and the ECO revision's function comes in a low-power version too (`final-lp`), all in the base's outline, pins and memory placement.

![Routed layout](doc/layout.png)

The routed base layout of run `release-5` (the same in `release-6` and `release-8`): antenna 0's store macros along the north edge, antenna 1's along the south edge, the peer and sine tables at the west end of the central band, and the two lanes between them. The fast grade's routed layout of run `release-6` is in doc/layout_fast.png, the low-power version's of run `release-8` in doc/layout_lp.png, and the low-power received-power revision's of run `final-lp-2` (the same in `release-9`) in doc/layout_final_lp.png.

## Targets and results

Every figure below comes from run `release-9`, in which `make signoff` and `make handoff` ran from a clean clone of commit edd0c32 (runs/release.rst), and the later commits build the same layouts.
doc/results.rst holds the full table with every target and version, and the status history.

| Target (specification) | Limit | Base | Final (SL-RSRP) | ECO (page filter) |
|---|---|---|---|---|
| Whole sign-off (release-9) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | setup slack +44.7 ps | +47.5 ps | +47.5 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +12.4 ps | +13.4 ps | +13.3 ps |
| Live latency (bench figure `live_latency_cycles`) | 16 cycles | 13 | 13 | 13 |
| Live symbol throughput (`symbol_cycles`) | 1,300 cycles | 1,284 | 1,284 | 1,284 |
| Standard cells (estimate) | about 50,000 | 46,264 placed (42,257 synthesized, NTAPS = 2) | 52,207 placed (47,506 synthesized) | 52,207 (the final's cells) |
| Utilization, routed (cells over core less macros) | 51% base, 55% final | 49.8% | 56.8% (open) | 56.8% (open) |
| SLVT share of cells | 25% | 9.3% | 11.7% | 11.7% |
| Static IR drop per rail, SS, every macro active | 2% | 1.22% | 1.22% | 1.22% |
| Power at the workload | none | 190.6 mW | 191.7 mW | 191.7 mW |
| Outline and pins | frozen at the base | 176.958 um x 156.600 um die | identical (frozen check and pin check pass) | identical; LEF abstract equal to the final's |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | proved (spare flip-flops named as the registers they hold) |
| Clock spread at SS, registers and memories (own check) | 5% and 10% of the period | 20.7 ps and 25.5 ps | 30.0 ps and 34.5 ps | 30.0 ps and 34.5 ps |
| Testbench runs, coverage, mutants, gate-level runs | sign-off bars | pass (3 mutant survivors) | pass (2 mutant survivors) | pass (2 mutant survivors) |

Macro timing and power rest on typical-only SRAM views with a 10% derate, so every figure at a macro pin is an estimate.

The fast grade and the low-power version are the base's RTL with the base's limits, except the fast grade's clock (833 ps) and the low-power version's power goal (150 mW).
`final-lp` is the ECO revision's function with the low-power version's gated memory clocks, held to the base's limits and a power goal of 150 mW; it has the ECO revision's ports and cases, and the base's abstract.
Their figures come from the same run `release-9`.

| Version | Sign-off | Clock | Setup slack | Hold slack | Utilization | SLVT | Power at the workload |
|---|---|---|---|---|---|---|---|
| Fast grade `sloc-fast` | SIGNOFF PASS | 833 ps (1.2 GHz) | +16.4 ps | +7.9 ps | 51.0% | 20.0% | 217.1 mW |
| Low-power version `sloc-lp` | SIGNOFF PASS | 941 ps | +37.5 ps | +15.3 ps | 50.4% | 19.1% | 139.6 mW (goal 150 mW) |
| Low-power received-power revision `sloc-final-lp` | SIGNOFF PASS | 941 ps | +31.2 ps | +14.9 ps | 57.0% (open, as the final's) | 8.8% | 139.8 mW (goal 150 mW); 144.2 mW with the received-power measurement on (estimate, run `power-final-lp-rsrp`) |

## Releases

| Release | Commit | Figures from | What changed |
|---|---|---|---|
| 1.0 | a10ba8b | run `release-1`, a clean clone of 00cf5c2 | both revisions signed off and handed to chip integration (GDS, LEF abstract, Liberty models at SS and FF for `func` and `shift`, routed netlist, SPEF, SDC); views checked in a top-level harness |
| 1.1 | 5a0e5f2 | run `release-3`, a clean clone of 33f935f | final revision down to 56.5% from 56.9% (scan enable timed over the shift cycle, no buffers kept from early placement, an output-port net renamed, a finishing hold round); abstract covering M1 to M7 over the whole outline, checked with nets routed across the block; scan enable check; worst paths of each sign-off in the release record |
| 1.2 | 424d56e | run `release-4`, a clean clone of b727b0a | spare cells in both revisions; the base takes the final's area measures (49.9%); the ECO revision `final-eco`: the received-power page filter built on the final's spare cells in metal only, signed off with the final's base layers, pins and outline frozen |
| 1.3 | 8f56d94 | run `release-5`, a clean clone of a270908 | the memories hung on the clock tree through head buffers: their clock spread at SS falls from 107.4 to 25.5 ps (base) and from 103.3 to 34.5 ps (final and ECO), within the 94 ps limit; final setup slack +47.5 ps and 56.8% |
| 1.4 | e6af78c | run `release-6`, a clean clone of 5441cab | the fast grade `sloc-fast`: the base at 833 ps (1.2 GHz) in the base's outline, pins and macros, setup +16.4 ps, 51.0%, abstract equal to the base's; the ECO revision's own equivalence proved; a scan exit test with every memory enable flip-flop loaded with 1; base, final and ECO layouts unchanged byte for byte |
| 1.5 | 005f068 | run `release-8`, a clean clone of 0bf8608 | the low-power version `sloc-lp`: each memory's clock gated by its access, 139.6 mW at the workload against the base's 190.6 mW (goal 150 mW), in the base's outline, pins and macros with an abstract equal to the base's; the scan exit test drives every memory's write enable true at an exit (nine loads); base, final, ECO and fast layouts unchanged byte for byte |
| 1.6 | 78b781a | run `release-9`, a clean clone of edd0c32 | the low-power received-power revision `sloc-final-lp`: the ECO revision's function with gated memory clocks, 139.8 mW at the workload against the final's 191.7 mW (goal 150 mW), 144.2 mW with the measurement on (estimate), 57.0% routed; the memories kept ahead of the registers at FF as well; a shorter README with doc/results.rst; the five earlier layouts unchanged byte for byte |

Release 1.6 hands three revisions, the fast grade and the two low-power versions to chip integration (`make handoff`, with each revision's spare-cell list; doc/integration.rst describes each file and the rules for the top).

## Status

- Closed: the three revisions, the fast grade and both low-power versions sign off, and every own check passes on each routed layout except the received-power revisions' utilization (pins, Vt mix, floorplan, M7 reservation, clock spread, scan enable, four-state reset, scan shift and exit, equivalence, views in a top-level harness). The ECO revision's abstract equals the final's, and the fast grade's and both low-power versions' the base's.
- Closed by release: spare cells and the ECO revision in 1.2 (runs/spares.rst, runs/eco.rst), the memories' clock spread in 1.3 (runs/clock_tree.rst), the fast grade and the ECO revision's equivalence in 1.4 (runs/fast.rst, runs/eco.rst), the low-power version and the nine-load scan exit test in 1.5 (runs/power.rst, runs/scan_exit.rst), the low-power received-power revision in 1.6 (runs/power.rst, section Low-power received-power revision). The final revision's SLVT rise in 1.3 is traced to the repair at global route (runs/final_area.rst). Each is described in doc/results.rst, section Status history.
- Open: the final revision routes at 56.8% against the planned 55%, the ECO revision with it, and `final-lp` at 57.0% (within its 57.5% budget), so `make signoff` names their three floorplan steps as failed and exits nonzero (`signoff/pending`, runs/final_area.rst, runs/power.rst).
- Open: mutants that no stimulus at the ports can show survive: three in the base and the fast grade, two in the final and ECO revisions (release-8 set the second aside by rule), in the low-power version the base's three and two of its gated memory clocks, and in `final-lp` two of the base's and the same two of its gated memory clocks (runs/mutants.rst, runs/release.rst).
- Weakness: the exit testbench has run only in the team's simulator (runs/scan_exit.rst). The low-power version's memory inputs take 40.9 um2 of hold buffers against the base's 15.5 um2; `final-lp`, whose tree keeps the memories ahead at FF too, takes 22.0 um2 against the final's 32.4 um2 (runs/power.rst).
- Not checked: DRC beyond the 58 of 288 windows that the deck samples, exact captured values in scan (there is no ATPG), and the low-power versions' power in the shift mode. The top-level harness has no power grid, an ideal clock and only the abstract's shapes, the ECO map's gate names hold for the final revision's present synthesis only, and the low-power versions' memory power rests on typical-only views (runs/release.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model tests, the bench checks of sign-off with coverage and mutants, the final, ECO and low-power benches, the flow to detailed placement, equivalence of the placed netlist, the early sign-off run and the floorplan check, for the base and again for the fast grade (whose bench is the base's) and the low-power version; the low-power received-power revision's bench and an early sign-off of its synthesized netlist |
| `make place` | synthesis and the layout through detailed placement |
| `make gds` | the layout to the merged GDS |
| `make views` | hand-off views: LEF, Liberty at SS and FF for each mode, netlist, SPEF, SDC |
| `make final` | the final revision: the RTL patched in a copy, through the same flow to GDS |
| `make final-eco` | the ECO revision: the final's routed block rewired on its spare cells, to GDS |
| `make fast` | the fast grade: the base's RTL at 833 ps through the same flow to GDS (`fast-views`, `fast-own-checks`, `fast-measure` for the base timed at 833 ps) |
| `make lp` | the low-power version: the base's RTL with eco/lp.patch (gated memory clocks) in a copy, through the same flow to GDS (`lp-views`, `lp-own-checks`, `lp-enables` for the gates' enable slack at placement and after the tree) |
| `make final-lp` | the low-power received-power revision: the base's RTL with eco/rsrp.patch, eco/lp.patch and eco/final_lp.patch in a copy, through the final's flow to GDS (`final-lp-views`, `final-lp-own-checks`, `final-lp-enables`) |
| `make scan-exit-sim` | the gate-level scan exit test (`scan-sim-bad`: the same with the wrong exit order, which must fail) |
| `make handoff` | GDS, views and spare-cell lists of the three revisions, the fast grade and the two low-power versions in `build/handoff/` |
| `make signoff` | the three revisions, the fast grade and the two low-power versions to GDS, the whole sign-off of each, and every own check; each step runs, and the failed ones are named at the end |
| `make check-views` | the six revisions' views in a top-level harness (`check-views-bad`: the check seen to fail on a bad model, a bad abstract and a gap in the abstract's cover) |
| `make check-scan-enable` | every path from `scan_en` in the shift mode with `scan_en` free |
| `make worst-paths` | the worst setup and hold paths of each revision's last whole sign-off |
| `make area-report` | the routed cell area of the base, the final revision, the fast grade and the two low-power versions by class, spare cells included |
| `make own-checks` | the project's own checks of the routed layout |
| `signoff run signoff/sloc.toml` | the whole sign-off of the base (`signoff/sloc_final.toml` for the final revision, `signoff/sloc_final_eco.toml` for the ECO revision, `signoff/sloc_fast.toml` for the fast grade, `signoff/sloc_lp.toml` for the low-power version, `signoff/sloc_final_lp.toml` for the low-power received-power revision and `signoff/sloc_final_lp_rsrp.toml` for its power with the measurement on) |

Needed tools: the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst` (synthesis, placement and routing, simulation, equivalence). OpenROAD draws the pictures, KLayout merges the GDS, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
The build folder `build/` is not part of the repository; every result is rebuilt from committed files, and a stage runs again only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, results by revision |
| `rtl/` | the RTL, one module per file |
| `model/`, `tests/` | reference model, case generator and generated cases (`tests/cases/`, `tests/cases_final/`, `tests/cases_eco/`) |
| `tb/` | testbench, four-state, scan and scan exit testbenches, behavioural macro models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow (`constraints/fast/` for the fast grade, `constraints/lp/` for the low-power versions' placement) |
| `flow/` | layout stages (floorplan to GDS, spare cells, views, ECO rounds, the metal-only ECO stage) and their settings |
| `tools/` | everything that names the team's EDA tools |
| `scripts/` | own checks and small generators (`design.json` is written by `scripts/design_json.py`) |
| `signoff/` | sign-off configuration, locked limits, pin reference, open items |
| `eco/` | the final, ECO and low-power revisions' RTL patches (`final_lp.patch` for the low-power received-power revision), and the ECO's map onto spare cells |
| `runs/` | run table and records |
