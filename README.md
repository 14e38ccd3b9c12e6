# Putty-RBT

Putty-RBT is the render-barrier and surface-state tracker on each die of a four-die graphics processor. It takes barriers from the command processor, tracks the state and per-die write epochs of 2,048 surfaces in eight 256x64 surface-table banks, matches acknowledgments from four dies against a 40-entry scoreboard, and releases barriers in age order to the draw dispatcher. It is a flat ASAP7 block of 186.0 x 132.8 um at 850 MHz, with twelve SRAM macros (the eight banks and four 64x28 barrier-record memories), full scan in eight chains and an AHB-Lite control port on a 500 MHz fabric clock.

![Routed block](runs/layout.png)

The picture shows the placement of the routed block of release 1.5 (build of 01995d3, run 42): logic, hold buffers, clock tree and repair buffers by colour, the macros by name, the four bank-pair channels and the hot-spot region east of the bank array (scripts/layout_png.py).

## Status

Release 1.5 is commit 01995d3, and it is **signed off**: one `make signoff` of 01995d3 in a fresh clone with an empty build folder (run 42, 2 h 30 min at 8 threads) ended with status 0: its sign-off run gives SIGNOFF PASS (28 checks), and every own check of the project passes on the same final database (four-state, scan_shift, clock_tree, vt_share, outline, power_ratio). `signoff run signoff/rbt.toml --release` on that build ends SIGNOFF PASS (29 checks pass, the lock compared; frozen, antenna, rebuilt, levels and faults have nothing to judge), and its `--record` run (SIGNOFF PASS, 27 checks) wrote runs/signoff.csv. The RTL bounds the wait of the debug reads (TABLE_LO and RECORD0) under any traffic and holds the register bridge across a core reset of any length (specification section 15). Release 1.4 (8af02a9) and the earlier ones are superseded.

| target (specification) | required | measured | run |
|---|---|---|---|
| lookups and notifications per 1000 cycles (`+test=workload`) | at least 990 | 1000 and 1000 | release run, 01995d3 |
| bench, gate simulation, coverage, mutants | pass | pass; mutants 28 of 30 caught (2 argued unreachable in doc/testbench.rst), coverage with one exclusion | release run, 01995d3 |
| equivalence, RTL match, crossings, structure | pass | pass | release run, 01995d3 |
| control outputs known after reset (four-state) | all | 11 of 11 | `scripts/check_xprop.sh`, build of 01995d3 |
| about 50,000 instances, SB_DEPTH 24 to 40 | nearest to 50,000 | 43,013 logic cells at depth 40, the largest accepted; 57,229 final standard cells | release run size check; doc/specification.rst section 13 |
| twelve SRAM macros | 12 | 12 | release run, macros |
| setup at SS with OCV, core 850 MHz, fabric 500 MHz | at least 0 | +15.3 ps at SS (func), +106.1 ps at TT, +154.0 ps at FF | release run, slack |
| hold at SS, TT and FF, both modes | at least 0 | +10.2 ps at FF (both modes), +18.1 ps at TT, +19.2 ps at SS | release run, slack |
| slew, capacitance | at most 0.32 ns, Liberty | met | release run, electrical |
| port budgets and port-register skew | per interface | met; port skew 38.5 ps | release run, sdc, constrained, clocks |
| core insertion and skew, every corner | latest at most 350 ps, spread at most 80 ps | latest 345 ps, spread 67 ps at SS; 268 and 63 ps at TT; 225 and 62 ps at FF | `scripts/checks/clock_tree` on the final database with sign-off's SPEF, build of 01995d3 |
| full scan in eight balanced chains, 100 MHz shift | 8 chains within one flop | 8 chains of 1,192 and 1,193 flops (9,539), 0 of 20,629 bits wrong | `scripts/checks/scan_shift`, build of 01995d3 |
| outline | 1.4 to 1, 52% at start, at most 25,000 um2 | 1.4000, 51.83%, 24,705 um2 | `scripts/checks/outline`, release run goals |
| signals on M1 to M7, power on M8 and M9 | pass | pass | release run, routing |
| routing, LVS, DRC | pass | pass | release run, routing, lvs, drc |
| static IR drop at the steady virus power | at most 2.4% per rail | 1.91% VDD (12.04 mV), 1.60% VSS (10.08 mV) at 78.06 mW | release run, ir, power (doc/ir_report.rst) |
| SLVT share | at most 35% | 0.7% | `scripts/checks/vt_share`, build of 01995d3 |
| virus to workload standard-cell power | at least 1.20 | 1.462 | `scripts/checks/power_ratio`, build of 01995d3 |

signoff/pending is empty. Open and known:
- The clock_tree margin is small: 5 ps on the latest arrival at SS, after the swap stage's clock swaps.
- The register path sections of the bench leave some rules unchecked: ID and BRIDGE are not checked for zero wait states, the access bounds are checked only at the nominal clocks, and that no access made before a core reset is performed after it is checked only through TABLE_INDEX writes (the testbench document, register path).
- The LEF abstract obstructs M1 to M9 (the block's M8 and M9 mesh), and the Liberty models carry no OCV and only the latest clock-to-output arc, so a top that reads them is optimistic by up to 40.0 ps of setup and 25.0 ps of hold at the inputs and up to 407.8 ps of hold at the outputs at SS (runs/views.rst). `make views` built and checked this build's views, and `make views_check_cases` saw every view check reject its bad input on them.
- Sign-off adds the specification's macro budget to each fakeram's own Liberty power (56.3 mW of macros against the specification's 27.2 mW), the more severe reading; the IR figure is met with it. The M7 straps over the hot spot stand at the core's pitch, not doubled as the plan had it; IR is met without them.
- The functional ECO round's reroute can leave slews a few ps over the limit, and the swap stage then swaps their drivers to SLVT; a net that such a swap cannot mend would stay a miss. Two port buffers of constant L2 request bits stand about 180 um from their pins.
- The ECO round's hold repair runs before its detailed route, so a new wire can leave a small hold miss for the next round (run 39a); the swap stage repairs no hold and takes its clock swaps back if hold at FF falls below 2 ps.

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
| `make signoff` | the flow to GDS, the views, the full `signoff` run, the four-state check and the project's own checks (outside CI; 2 h 30 min at 8 threads in run 42) |
| `bash scripts/checks/selftest.sh` | each own check on its bad input, which it must fail |
| `make model` | the Murphi models (outside CI) |

## Test

`bash .ci/run`, which installs what it needs and runs `make ci` (function, xprop, early and floorplan-check), in about 10 minutes on this machine.
