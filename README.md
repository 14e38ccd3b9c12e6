# Putty-RBT

Putty-RBT is the render-barrier and surface-state tracker on each die of a four-die graphics processor. It takes barriers from the command processor, tracks the state and per-die write epochs of 2,048 surfaces in eight 256x64 surface-table banks, matches acknowledgments from four dies against a 40-entry scoreboard, and releases barriers in age order to the draw dispatcher. It is a flat ASAP7 block of 186.7 x 133.4 um at 850 MHz, with twelve SRAM macros (the eight banks and four 64x28 barrier-record memories), full scan in eight chains and an AHB-Lite control port on a 500 MHz fabric clock.

![Routed block](runs/layout.png)

The picture shows the placement of the routed block of release 1.0 (build of a20a632): logic, hold buffers, clock tree and repair buffers by colour, the macros by name, the four bank-pair channels and the hot-spot region east of the bank array (scripts/layout_png.py).

## Status

Release 1.0 is commit a20a632, and it is signed off: `signoff run signoff/rbt.toml --release` on that commit's build ends **SIGNOFF PASS** (29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge). The build ran in a clone made at afa7fd6 from an empty build folder through detailed routing; the repair rounds, the final stage, the views and sign-off ran after the clone was brought to 746fa65 and a20a632, whose changes touch only those later stages (flow/scripts/eco_round.tcl, flow/scripts/final.tcl) and the pending list, so every stage's inputs equal a20a632's (the stage hashes are content hashes). runs/signoff.csv was written by the `--record` run of the same build. Figures below come from the release run and from the own checks of `make signoff` on that build (runs/closure.rst, sections 7 to 9).

One own check is open: `scripts/checks/clock_tree` misses its latest-arrival and spread rules (signoff/pending, after three attempts). The `make signoff` run of that build failed only sign-off's `record` check, because it compared the new build's figures with runs/signoff.csv of the previous build; the record run then renewed that file, and the release run after it passed every check.

| target (specification) | required | measured | run |
|---|---|---|---|
| lookups and notifications per 1000 cycles (`+test=workload`) | at least 990 | 1000 and 1000 | release run, a20a632 |
| bench, gate simulation, coverage, mutants | pass | pass; mutants 28 of 30 caught (2 argued unreachable in doc/testbench.rst), coverage with one exclusion | release run, a20a632 |
| equivalence, RTL match, crossings, structure | pass | pass | release run, a20a632 |
| control outputs known after reset (four-state) | all | 11 of 11 | `make xprop`, build of a20a632 |
| about 50,000 instances, SB_DEPTH 24 to 40 | nearest to 50,000 | 43,669 logic cells at depth 40, the largest accepted; 57,496 final standard cells | release run size check; doc/specification.rst section 13 |
| twelve SRAM macros | 12 | 12 | release run, macros |
| setup at SS with OCV, core 850 MHz, fabric 500 MHz | at least 0 | +12.2 ps at SS (func), +119.9 ps at TT, +172.8 ps at FF | release run, slack |
| hold at SS, TT and FF, both modes | at least 0 | +7.0 ps at FF (both modes), +18.6 ps at TT, +23.6 ps at SS | release run, slack |
| slew, capacitance | at most 0.32 ns, Liberty | met | release run, electrical |
| port budgets and port-register skew | per interface | met; port skew 32.2 ps | release run, sdc, constrained, clocks |
| core insertion and skew, every corner | latest at most 350 ps, spread at most 80 ps | latest 370 ps and spread 100 ps at SS, spread 88 ps at TT and 82 ps at FF (5% late derate); missed | `scripts/checks/clock_tree`, build of a20a632 |
| full scan in eight balanced chains, 100 MHz shift | 8 chains within one flop | 8 chains of 1,190 and 1,191 flops, 0 of 20,595 bits wrong | `scripts/checks/scan_shift`, build of a20a632 |
| outline | 1.4 to 1, 52% at start, at most 25,000 um2 | 1.4000, 51.76%, 24,906 um2 | `scripts/checks/outline`, release run goals |
| signals on M1 to M7, power on M8 and M9 | pass | pass | release run, routing |
| routing, LVS, DRC | pass | pass | release run, routing, lvs, drc |
| static IR drop at the steady virus power | at most 2.4% per rail | 2.09% VDD (13.16 mV), 1.36% VSS (8.58 mV) at 77.51 mW | release run, ir, power (doc/ir_report.rst) |
| SLVT share | at most 35% | 0.5% | `scripts/checks/vt_share`, build of a20a632 |
| virus to workload standard-cell power | at least 1.20 | 1.501 | `scripts/checks/power_ratio`, build of a20a632 |

Open and known:
- The clock_tree check's latest-arrival rule (370 ps against 350) and spread rule (100, 88 and 82 ps against 80) stay missed after three attempts; the latest local drivers sit in the hot spot, which spans the east region and keeps tree buffers above the leaf level out of it.
- The cause of the scan_out net names lies in the tree stage's restitching, which keeps a moved port's old net name; the final stage renames such nets (runs/closure.rst, section 9). Moving that rename into the restitching rebuilds every stage from the tree on and has not been run.
- The views of this build are in build/views/ of the build; runs/views.rst records the views of the build of 646eb30 in full and this build's model comparison in its last section. The LEF abstract obstructs M1 to M9 (the block's M8/M9 mesh), the Liberty models carry no OCV and only the latest clock-to-output arc.
- Sign-off adds the specification's macro budget to each fakeram's own Liberty power (56.4 mW of macros against the specification's 27.2 mW), the more severe reading; the IR figure is met with it. The M7 straps over the hot spot stand at the core's pitch, not doubled as the specification's power section plans; IR is met without them.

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
