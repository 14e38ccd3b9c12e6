# Putty-RBT

Putty-RBT is the render-barrier and surface-state tracker on each die of a four-die graphics processor. It takes barriers from the command processor, tracks the state and per-die write epochs of 2,048 surfaces in eight 256x64 surface-table banks, matches acknowledgments from four dies against a 40-entry scoreboard, and releases barriers in age order to the draw dispatcher. It is a flat ASAP7 block of 186.7 x 133.4 um at 850 MHz, with twelve SRAM macros (the eight banks and four 64x28 barrier-record memories), full scan in eight chains and an AHB-Lite control port on a 500 MHz fabric clock.

![Routed block](runs/layout.png)

The picture shows the placement of the routed block: logic, hold buffers, clock tree and repair buffers by colour, the macros by name, the four bank-pair channels and the hot-spot region east of the bank array (scripts/layout_png.py).

## Status

The design is not signed off, and release 1.0 has not been made. RTL is frozen at commit 90e0115 (specification, section 15). The last build that reached sign-off is the build of commit 646eb30. Its sign-off run with the locked limits of commit b0fc91a (`signoff run signoff/rbt.toml --record`, which wrote runs/signoff.csv) ends SIGNOFF OPEN: 25 checks pass, and slack (shift-mode hold) and electrical (slews) are open. The figures below come from that run and from the own checks on the same build, unless a row names the new build.

The new build (commits 95926f7 to 41ce2f4, from an empty build folder) carries the fabric-tree delay, the chains restitched after the tree, the converged global route and the repair rounds on the routed database. It routed with no violation, but the functional repair round's incremental detailed route ended with 10,898 violations, so `make signoff` at this commit stops at the eco_func stage and reaches no GDS (runs/closure.rst). The views, the pin order and the IR report were made from the build of 646eb30.

| target (specification) | required | measured | run |
|---|---|---|---|
| lookups and notifications per 1000 cycles (`+test=workload`) | at least 990 | 1000 and 1000 | `signoff` bench, b0fc91a record |
| bench, gate simulation, coverage, mutants | pass | pass; mutants 28 of 30 caught (2 equivalent), coverage 100% with one exclusion | `signoff` function run at 08eee07 |
| equivalence, RTL match, crossings, structure | pass | pass | `signoff`, b0fc91a record |
| control outputs known after reset (four-state) | all | 11 of 11 | `make xprop` |
| about 50,000 instances, SB_DEPTH 24 to 40 | nearest to 50,000 | 43,669 logic cells at depth 40, the largest accepted | `signoff` size, runs/synthesis.rst |
| twelve SRAM macros | 12 | 12 | `signoff` macros |
| setup at SS with OCV, core 850 MHz, fabric 500 MHz | at least 0 | +6.1 ps (new build: -86.7 ps after routing, -80.0 ps after its repair round) | `signoff` slack; runs/closure.rst |
| hold at SS, TT and FF, both modes | at least 0 | functional met; shift mode -36.4 ps at FF (47 endpoints), -13.7 ps at TT | `signoff` slack |
| slew, capacitance | at most 0.32 ns, Liberty | 322 slew pins over at SS (worst 0.65 ns); capacitance met | `signoff` electrical |
| port budgets and port-register skew | per interface | met | `signoff` sdc, constrained, clocks |
| core insertion and skew, every corner | latest at most 350 ps, spread at most 80 ps | latest 390 ps, spread 103 ps at SS (5% late derate); new build's latest driver 344 ps without derate | `scripts/checks/clock_tree`; runs/closure.rst |
| full scan in eight balanced chains, 100 MHz shift | 8 chains within one flop | 8 chains, 0 of 20,595 bits wrong | `scripts/checks/scan_shift` |
| outline | 1.4 to 1, 52% at start, at most 25,000 um2 | 1.4000, 51.76%, 24,906 um2 | `scripts/checks/outline`, `signoff` goals |
| signals on M1 to M7, power on M8 and M9 | pass | pass | `signoff` routing |
| routing, LVS, DRC | pass | pass | `signoff` routing, lvs, drc |
| static IR drop at the steady virus power | at most 2.4% per rail | 2.18% VDD, 1.37% VSS at 77.52 mW | `signoff` ir, power (doc/ir_report.rst) |
| SLVT share | at most 35% | 0.5% | `scripts/checks/vt_share` |
| virus to workload standard-cell power | at least 1.20 | 1.509 | `scripts/checks/power_ratio` |

Open, each in signoff/pending with its figure: shift-mode hold, slews and the own clock_tree check. The latest-arrival rule of the clock_tree check has missed in three attempts, limited by the hot spot, which spans the east region and keeps tree buffers above the leaf level out of it. The repair rounds on the routed database do not yet route cleanly at the size of change that the new build needed. Sign-off adds the specification's macro budget to each fakeram's own Liberty power (56.3 mW of macros against the specification's 27.2 mW), the more severe reading; the IR figure is met with it. The M7 straps over the hot spot stand at the core's pitch, not doubled as the specification's power section plans; IR is met without them.

## Documents

The specification, interface, integration notes, pin order, virus IR report, design review and testbench are in doc/ (doc/index.rst lists them). Run records are in runs/ (runs/index.rst has the run table).

## Tools

`signoff` (the sign-off command of this machine) decides what is signed off, and only SIGNOFF PASS counts. The project also needs Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform ($FLOW_HOME), KLayout with its Python module ($PYTHON_EXE), and rumur for the models.

## Use

| command | what it does |
|---|---|
| `make function` | bench, mutants and coverage under `signoff` |
| `make xprop` | four-state check after reset, and its bad case |
| `make place` | synthesis and the flow through scan stitching |
| `make early floorplan-check` | early sign-off of the chained database, floorplan check and its bad case |
| `make gds` | the flow to the routed, repaired database and GDS |
| `make views` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC per mode into build/views/, and the pin order |
| `make signoff` | the flow to GDS, the views, the full `signoff` run, the four-state check and the project's own checks (outside CI, about 3 hours at 8 threads) |
| `bash scripts/checks/selftest.sh` | each own check on its bad input, which it must fail |
| `make model` | the Murphi models (outside CI) |

## Test

`bash .ci/run`, which installs what it needs and runs `make ci` (function, xprop, early and floorplan-check), in about 8 minutes on 8 threads.
