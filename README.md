# Vychegda-SLOC: sidelink per-peer offset compensator

`sloc` sits after the FFT of a two-antenna NR-V2X sidelink receiver (40 MHz carrier, 30 kHz spacing, 1,272 bins).
For each transmitting vehicle it cancels the leakage that the peer's frequency error spreads into neighbouring bins, removes the peer's timing offset and aligns every symbol's block exponent to the slot's; symbols that arrive before the slot's peer estimates wait in an 18-macro store.

It is one flat hard macro in ASAP7 at 1.0625 GHz with 21 SRAM macros and about 47,000 placed standard cells.
The final revision adds a per-peer received-power measurement (SL-RSRP) in the same outline and pins, and the ECO revision adds its page filter in metal only on the final's spare cells.
A fast grade at 1.2 GHz, a low-power version of the base and one of the ECO revision's function (`final-lp`) share the base's outline, pins and memory placement.

![Routed layout](doc/layout.png)

The routed base layout of run `release-12`: the store macros along the north and south edges, the peer and sine tables at the west end of the central band, the two lanes between them.

## Targets and results

Every figure comes from run `release-12`: `make signoff` and `make handoff` from a clean clone of commit 4b1c3ff (runs/release.rst), the release that carries the store's drain fix; later commits build the same layouts.
doc/results.rst has every target for every version, the other layout pictures and the status history.

| Target (specification) | Limit | Base | Final (SL-RSRP) | ECO (page filter) |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Clock 941 ps, SS, 5% OCV, 28 ps uncertainty | setup slack 0 | +37.7 ps | +44.8 ps | +30.8 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +13.8 ps | +14.5 ps | +14.5 ps |
| Live latency (`live_latency_cycles`) | 16 cycles | 13 | 13 | 13 |
| Symbol throughput (`symbol_cycles`) | 1,300 cycles | 1,284 | 1,284 | 1,284 |
| Standard cells (estimate) | about 50,000 | 47,320 placed (NTAPS = 2) | 51,752 placed | 51,752 |
| Utilization, routed | 51% base, 55% final | 50.5% | 56.6% (open) | 56.6% (open) |
| SLVT share | 25% | 6.8% | 8.6% | 8.6% |
| Static IR drop per rail | 2% | 1.22% | 1.22% | 1.22% |
| Power at the workload | none | 190.9 mW | 191.5 mW | 191.5 mW |
| Outline, pins, abstract | frozen at the base | 176.958 x 156.600 um | identical | identical; abstract equal to the final's |
| Routed netlist equivalent to the RTL | proved | proved | proved | proved |
| Clock spread, registers and memories | 47 ps and 94 ps | 23.4 and 25.3 ps | 21.0 and 21.5 ps | 21.0 and 21.5 ps |
| Bench, coverage, mutants, gate-level runs | sign-off bars | pass (3 survivors) | pass (2 survivors) | pass (2 survivors) |

Memory timing and power rest on typical-only SRAM views with a 10% derate, so figures at a memory pin are estimates.
The other versions hold the base's limits, except the fast grade's clock (833 ps) and the low-power versions' power goal (150 mW); `final-lp` has the ECO revision's ports and cases.

| Version (run `release-12`) | Sign-off | Clock | Setup | Hold | Utilization | SLVT | Power |
|---|---|---|---|---|---|---|---|
| Fast grade `sloc-fast` | SIGNOFF PASS | 833 ps | +11.1 ps | +10.8 ps | 51.2% | 10.7% | 216.5 mW |
| Low-power `sloc-lp` | SIGNOFF PASS | 941 ps | +40.1 ps | +14.5 ps | 49.9% | 9.5% | 138.4 mW |
| Low-power received-power `sloc-final-lp` | SIGNOFF PASS | 941 ps | +47.4 ps | +15.1 ps | 56.7% (open) | 11.3% | 139.7 mW; 144.0 mW measuring (estimate, run `power-final-lp-rsrp-2`) |

## Status

- Closed: all six versions sign off, and every own check passes on each routed layout except the received-power revisions' utilization (doc/results.rst, section Status history).
- Open: the final and ECO revisions route at 56.6% and `final-lp` at 56.7% against 55%, so `make signoff` names their floorplan steps as failed and exits nonzero (signoff/pending, runs/final_area.rst, runs/power.rst).
- Open: mutants that no port stimulus can show survive: 3 in the base and fast grade, 2 in the final and ECO, 5 in `sloc-lp`, 4 in `final-lp` (runs/mutants.rst).
- Weakness: the scan exit testbench, and the drain stop case on the received-power RTL, have run in one simulator only (runs/scan_exit.rst, runs/release.rst); the views' 10 ps tolerance in the top-level harness no longer covers the sum of its two allowances (3.4 and 7.2 ps), though every figure is within 7.2 ps (doc/integration.rst).
- Not checked: DRC beyond the deck's sampled windows, ATPG, a top-level harness with a power grid and a real clock, the low-power versions' shift-mode power, memory views beyond typical (runs/release.rst).

## Releases

| Release | Commit | Figures from | Change |
|---|---|---|---|
| 1.0 | a10ba8b | `release-1` | base and final signed off and handed over |
| 1.1 | 5a0e5f2 | `release-3` | final down to 56.5%; whole-outline abstract |
| 1.2 | 424d56e | `release-4` | spare cells; the metal-only ECO revision |
| 1.3 | 8f56d94 | `release-5` | memories on the clock tree; spread within limit |
| 1.4 | e6af78c | `release-6` | fast grade at 1.2 GHz; ECO equivalence proved |
| 1.5 | 005f068 | `release-8` | low-power version at 139.6 mW |
| 1.6 | 78b781a | `release-9` | low-power received-power revision at 139.8 mW |
| 1.7 | 4b90306 | `release-12` | drain resume fix; every layout made again |

doc/results.rst, section Releases, says what each changed, and doc/integration.rst describes the hand-off files and the rules for the top.
A release's layouts build at its commit, so release 1.6's, with the ECO map of the earlier synthesis, build at 78b781a.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model tests, benches, flows to placement, equivalence, early sign-off, floorplan checks |
| `make signoff` | every version to GDS, its whole sign-off and every own check; names the failed steps |
| `make handoff` | GDS, views and spare-cell lists of every version in `build/handoff/` |
| `make gds`, `make views` | the base to merged GDS; its LEF, Liberty, netlist, SPEF and SDC |
| `make final`, `final-eco`, `fast`, `lp`, `final-lp` | a revision to GDS; `NAME-views` its views, `NAME-own-checks` its own checks (the ECO revision's run in `make signoff`) |
| `make own-checks` | the project's own checks of the routed base |
| `make check-views` | every version's views in a top-level harness |
| `signoff run signoff/NAME.toml` | the whole sign-off of one version (`sloc`, `sloc_final`, `sloc_final_eco`, `sloc_fast`, `sloc_lp`, `sloc_final_lp`) |

doc/build.rst lists every target.

Needed tools: the `signoff` command, which is the project's sign-off, and the tools in tools/README.rst (synthesis, placement and routing, simulation, equivalence); the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.
`build/` is not in the repository: every result is rebuilt from committed files, and a stage reruns when its inputs' content changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, results, build targets |
| `rtl/` | the RTL, one module per file |
| `model/`, `tests/` | reference model, case generator and generated cases |
| `tb/` | testbenches and behavioural memory models |
| `constraints/` | SDC of the `func` and `shift` modes and of the flow |
| `flow/` | layout stages and their settings |
| `tools/` | everything that names the team's EDA tools |
| `scripts/` | own checks and small generators |
| `signoff/` | sign-off configuration, locked limits, pin reference, open items |
| `eco/` | the revisions' RTL patches and the ECO's spare-cell map |
| `runs/` | run table and records |
