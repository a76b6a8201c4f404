# Vychegda-SLOC: sidelink per-peer offset compensator

`sloc` sits after the FFT of a two-antenna NR-V2X sidelink receiver (40 MHz carrier, 30 kHz spacing, 1,272 bins).
For each transmitting vehicle it cancels the leakage that the peer's frequency error spreads into neighbouring bins, removes the peer's timing offset (a linear phase ramp across the bins), and aligns every symbol's block exponent to the slot's.
Symbols that arrive before the slot's peer estimates are held in an 18-macro store and drained through the same lanes later.
It is one flat hard macro in ASAP7 at 1.0625 GHz, with 21 SRAM macros and about 48,700 placed standard cells.

![Routed layout](doc/layout.png)

The routed base layout: antenna 0's store macros along the north edge, antenna 1's along the south edge, the peer and sine tables at the west end of the central band, and the two lanes between them.

## Targets and results

Figures are from the whole sign-off run `signoff-2` on the layout of commit b609d0b (runs/fullpass.rst), unless a row names another source.

| Target (specification) | Limit | Measured | Status |
|---|---|---|---|
| Clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | setup slack +25.8 ps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +12.5 ps (worst corner) | met |
| Scan shift mode, 5 ns | 5 ns | setup +2.5 ns, hold +12.5 ps | met |
| Live latency (bench figure `live_latency_cycles`) | 16 cycles | 13 cycles | met |
| Live symbol throughput (`symbol_cycles`) | 1,300 cycles | 1,284 cycles | met |
| Standard cells (estimate) | about 50,000 | 48,696 placed, 42,257 synthesized (NTAPS = 2) | near |
| Utilization of the routed base (cells over core less macros) | 51% | 50.9% | met |
| SLVT share of cells | 25% | 8.6% | met |
| Static IR drop per rail, SS, every macro active | 2% | 1.22% | met |
| Signal layers / supply layers | M1-M7 / M8-M9 | M2-M7 / M8-M9 | met |
| Every third M7 track free | 0 shapes | 0 shapes on 922 reserved tracks | met |
| Slew, capacitance, port buffers | Liberty and SDC | 2 slews and 2 ports over | open |
| DRC, LVS, routing, antennas | clean | clean | met |
| Equivalence, RTL and synthesized netlist against the final netlist | proved | proved | met |
| Testbench, coverage, mutants, gate-level runs | sign-off bars | pass (99.7% lines, 93% of mutants) | met |

## Status

- Not signed off: `signoff run signoff/sloc.toml` ends in SIGNOFF FAIL on the `electrical` check alone (two hold buffers over the slew limit, two ports without a buffer). Both items stand in `signoff/pending`.
- The final revision with SL-RSRP is not built yet.
- The project's own checks pass on the routed layout: pin positions against `signoff/sloc.pins`, Vt mix, floorplan rules and the M7 reservation, the four-state reset check and the scan shift simulation through all eight chains.

## Use

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): model tests, the bench checks of sign-off with coverage and mutants, the flow to detailed placement, equivalence of the placed netlist, the early sign-off run, the floorplan check |
| `make place` | synthesis and the layout through detailed placement |
| `make gds` | the layout to the merged GDS |
| `make views` | hand-off views: LEF, Liberty at SS and FF for each mode, netlist, SPEF, SDC |
| `make own-checks` | the project's own checks of the routed layout |
| `signoff run signoff/sloc.toml` | the whole sign-off |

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
| `runs/` | run table and records |
