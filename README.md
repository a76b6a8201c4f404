# Vychegda-SLOC: sidelink per-peer offset compensator

`sloc` sits after the FFT of a two-antenna NR-V2X sidelink receiver (40 MHz carrier, 30 kHz spacing, 1,272 bins).
For each transmitting vehicle it cancels the leakage that the peer's frequency error spreads into neighbouring bins, removes the peer's timing offset (a linear phase ramp across the bins), and aligns every symbol's block exponent to the slot's.
Symbols that arrive before the slot's peer estimates are held in an 18-macro store and drained through the same lanes later.
It is one flat hard macro in ASAP7 at 1.0625 GHz, with 21 SRAM macros and about 49,000 placed standard cells. The final revision adds a per-peer received-power measurement (SL-RSRP) in the same outline and pins, as a patch in `eco/`.

![Routed layout](doc/layout.png)

The routed base layout: antenna 0's store macros along the north edge, antenna 1's along the south edge, the peer and sine tables at the west end of the central band, and the two lanes between them.

## Releases

| Release | Commit | Figures from | What changed |
|---|---|---|---|
| 1.0 | a10ba8b | run `release-1`, a clean clone of 00cf5c2 | both revisions signed off and handed to chip integration (GDS, LEF abstract, Liberty models at SS and FF for `func` and `shift`, routed netlist, SPEF, SDC); views checked in a top-level harness |
| 1.1 | 5a0e5f2 | run `release-3`, a clean clone of 33f935f | final revision down to 56.5% from 56.9% (scan enable timed over the shift cycle, no buffers kept from early placement, an output-port net renamed, a finishing hold round); abstract covering M1 to M7 over the whole outline, checked with nets routed across the block; scan enable check; worst paths of each sign-off in the release record |

Release 1.1 hands both revisions to chip integration again (`make handoff`; doc/integration.rst describes each file and the rules for the top).
Every figure below comes from run `release-3`, in which `make signoff` and `make handoff` ran from a clean clone of commit 33f935f (runs/release.rst).
The commits from 33f935f to 5a0e5f2 and after it change only records and documents, so they build the same layouts.
The base layout is the one of release 1.0, byte for byte.

## Targets and results

| Target (specification) | Limit | Base | Final (SL-RSRP) |
|---|---|---|---|
| Whole sign-off (release-3) | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | setup slack +51.3 ps | +43.8 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +12.3 ps | +15.4 ps |
| Live latency (bench figure `live_latency_cycles`) | 16 cycles | 13 | 13 |
| Live symbol throughput (`symbol_cycles`) | 1,300 cycles | 1,284 | 1,284 |
| Standard cells (estimate) | about 50,000 | 48,926 placed (42,257 synthesized, NTAPS = 2) | 51,601 placed (47,506 synthesized) |
| Die area (locked goal) | 27,712 um2 | 27,711.6 um2 | same (frozen) |
| Utilization, routed (cells over core less macros) | 51% base, 55% final | 51.2% | 56.5% (open) |
| SLVT share of cells | 25% | 9.3% | 6.2% |
| Static IR drop per rail, SS, every macro active | 2% | 1.22% | 1.22% |
| Power at the workload | none | 190.6 mW | 191.2 mW |
| Signal and supply layers | M1-M7, M8-M9 | M2-M7, M8-M9 | same |
| Every third M7 track free | no shape | 0 shapes on 922 tracks | same |
| Outline and pins | frozen at the base | 176.958 um x 156.600 um die | identical (frozen check and pin check pass) |
| DRC, LVS, routing, slew, capacitance, port buffers | clean | clean | clean |
| Equivalence of the routed netlist with the RTL | proved | proved | proved |
| Testbench runs, coverage, mutants, gate-level runs | sign-off bars | pass (3 mutant survivors) | pass (1 mutant survivor) |
| Views in a top-level harness | within 10 ps, routes clean, no top wire in the outline off the reserved M7 tracks | pass | pass |

Macro timing and power rest on typical-only SRAM views with a 10% derate, so every figure at a macro pin is an estimate.

## Status

- Closed: both revisions sign off, and the project's own checks pass on both routed layouts (pin positions against `signoff/sloc.pins`, Vt mix, the floorplan rules and the M7 reservation (the final revision's utilization aside), clock spread and insertion delay, scan enable timing in the shift mode, the four-state reset check, the scan shift simulation through all eight chains, equivalence of the routed netlist, and the views read in a top-level harness with a bus routed over the block on the reserved M7 tracks and 64 nets routed across it).
- Open: the final revision routes at 56.5% against the planned 55%, so `make signoff` names its floorplan step as failed and exits nonzero. Synthesis and scan alone take 53.0% of the outline, and the received-power unit needs about 5 points. Two releases of attempts (runs/final_area.rst) brought it down from 58.3% but not to 55%. It routes clean and meets timing in the frozen outline, and the floorplan check fails on it until the target is met (`signoff/pending`).
- Open: mutants of the RTL that no stimulus at the ports can show survive, three in the base's draws and one in the final revision's (runs/mutants.rst, runs/release.rst).
- Not done: no spare cells are placed, so a functional change after the base layers needs a new layout of every layer.
- Not checked: DRC beyond the 58 of 288 windows that the deck samples; exact captured values in scan (there is no ATPG); the top-level harness has no power grid and an ideal clock, and its shapes were checked against the abstract only.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model tests, the bench checks of sign-off with coverage and mutants, the flow to detailed placement, equivalence of the placed netlist, the early sign-off run, the floorplan check |
| `make place` | synthesis and the layout through detailed placement |
| `make gds` | the layout to the merged GDS |
| `make views` | hand-off views: LEF, Liberty at SS and FF for each mode, netlist, SPEF, SDC |
| `make final` | the final revision: the RTL patched in a copy, through the same flow to GDS |
| `make handoff` | GDS and views of both revisions in `build/handoff/` |
| `make signoff` | both revisions to GDS, the whole sign-off of each, and every own check; each step runs, and the failed ones are named at the end |
| `make check-views` | both revisions' views in a top-level harness (`check-views-bad`: the check seen to fail on a bad model, a bad abstract and a gap in the abstract's cover) |
| `make check-scan-enable` | every path from `scan_en` in the shift mode with `scan_en` free |
| `make worst-paths` | the worst setup and hold paths of each revision's last whole sign-off |
| `make area-report` | the routed cell area of both revisions by class |
| `make own-checks` | the project's own checks of the routed layout |
| `signoff run signoff/sloc.toml` | the whole sign-off of the base (`signoff/sloc_final.toml` for the final revision) |

Needed tools: the `signoff` command, which is the project's sign-off, and the tools listed in `tools/README.rst` (synthesis, placement and routing, simulation, equivalence). OpenROAD draws the pictures, KLayout merges the GDS, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
The build folder `build/` is not part of the repository; every result is rebuilt from committed files, and a stage runs again only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | the RTL, one module per file |
| `model/`, `tests/` | reference model, case generator and generated cases (`tests/cases/`) |
| `tb/` | testbench, four-state and scan testbenches, behavioural macro models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | layout stages (floorplan to GDS, views, ECO) and their settings |
| `tools/` | everything that names the team's EDA tools |
| `scripts/` | own checks and small generators (`design.json` is written by `scripts/design_json.py`) |
| `signoff/` | sign-off configuration, locked limits, pin reference, open items |
| `eco/` | the final revision's RTL patch |
| `runs/` | run table and records |
