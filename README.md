# Putty-RBT

Putty-RBT is the render-barrier and surface-state tracker on each die of a four-die graphics processor. It takes barriers from the command processor, tracks the state and per-die write epochs of 2,048 surfaces in eight 256x64 surface-table banks, matches acknowledgments from four dies against a 40-entry scoreboard, and releases barriers in age order to the draw dispatcher. It is a flat ASAP7 block of 186.7 x 133.4 um at 850 MHz, with twelve SRAM macros (the eight banks and four 64x28 barrier-record memories), full scan in eight chains and an AHB-Lite control port on a 500 MHz fabric clock.

![Routed block](runs/layout.png)

The picture shows the placement of the routed block of release 1.1 (build of 29ab5cc): logic, hold buffers, clock tree and repair buffers by colour, the macros by name, the four bank-pair channels and the hot-spot region east of the bank array (scripts/layout_png.py).

## Status

Release 1.1 is commit 9e04dd4, and it is **not signed off**: `signoff run signoff/rbt.toml --release` on its build ends SIGNOFF PASS (29 checks pass; frozen, antenna, rebuilt, levels and faults have nothing to judge), but the project's own clock_tree check misses, and the design is signed off only when both pass. The build is one `make signoff` in a fresh clone of 29ab5cc with an empty build folder, at 8 threads; the commits between it and 9e04dd4 change only checks, documents, runs/signoff.csv and the pending list, none of them a stage input. From 813179a on, commits change the placement, tree and global-route stages (the fifth and sixth clock-tree attempts below). The head's flow (cc8c6e6 and later, which change only documents and report scripts) has been built in a fresh clone through detailed routing, and the own clock_tree check passes on that route database at every corner; that build's ECO rounds, final stage, views, sign-off run and own checks had not finished when this status was written, so the figures below are release 1.1's except where a row names the build of cc8c6e6. That `make signoff` ended with sign-off's SIGNOFF PASS and the clock_tree miss, so its exit status was 2. runs/signoff.csv was written by the `--record` run of the same build. Figures below come from the release run and from the own checks of that `make signoff` (runs/closure.rst, section 11).

One own check is open: `scripts/checks/clock_tree` misses its latest-arrival and spread rules in release 1.1, after four attempts (signoff/pending), so that release went ahead from its routed database. The sixth attempt passes the check on the route database of a clean build of cc8c6e6, but that build has not yet reached its final database, sign-off run and release run. Release 1.0 (commit a20a632) is superseded. Its release run also ended SIGNOFF PASS with the same clock_tree miss (latest 370 ps, spread 100 ps), and its build scanned the synchronizers' first stages against the specification's section 7.3.

| target (specification) | required | measured | run |
|---|---|---|---|
| lookups and notifications per 1000 cycles (`+test=workload`) | at least 990 | 1000 and 1000 | release run, 9e04dd4 |
| bench, gate simulation, coverage, mutants | pass | pass; mutants 28 of 30 caught (2 argued unreachable in doc/testbench.rst), coverage with one exclusion | release run, 9e04dd4 |
| equivalence, RTL match, crossings, structure | pass | pass | release run, 9e04dd4 |
| control outputs known after reset (four-state) | all | 11 of 11 | `make signoff` (xprop), build of 29ab5cc |
| about 50,000 instances, SB_DEPTH 24 to 40 | nearest to 50,000 | 43,669 logic cells at depth 40, the largest accepted; 57,465 final standard cells | release run size check; doc/specification.rst section 13 |
| twelve SRAM macros | 12 | 12 | release run, macros |
| setup at SS with OCV, core 850 MHz, fabric 500 MHz | at least 0 | +6.7 ps at SS (func), +113.1 ps at TT, +160.9 ps at FF | release run, slack |
| hold at SS, TT and FF, both modes | at least 0 | +5.2 ps at FF (both modes), +19.4 ps at TT, +22.7 ps at SS | release run, slack |
| slew, capacitance | at most 0.32 ns, Liberty | met | release run, electrical |
| port budgets and port-register skew | per interface | met; port skew 25.1 ps | release run, sdc, constrained, clocks |
| core insertion and skew, every corner | latest at most 350 ps, spread at most 80 ps | release 1.1: latest 372 ps and spread 116 ps at SS, spread 99 ps at TT and 91 ps at FF (5% late derate); missed. Head: latest 341.7 ps and spread 72.4 ps at SS, 64.8 ps at TT, 60.3 ps at FF; passes on the route database, final database not yet judged | `scripts/checks/clock_tree`, build of 29ab5cc; route database of the build of cc8c6e6 (runs/closure.rst, section 13) |
| full scan in eight balanced chains, 100 MHz shift | 8 chains within one flop | 8 chains of 1,190 and 1,191 flops (9,524), 0 of 20,596 bits wrong | `scripts/checks/scan_shift`, build of 29ab5cc |
| outline | 1.4 to 1, 52% at start, at most 25,000 um2 | 1.4000, 51.76%, 24,906 um2 | `scripts/checks/outline`, release run goals |
| signals on M1 to M7, power on M8 and M9 | pass | pass | release run, routing |
| routing, LVS, DRC | pass | pass | release run, routing, lvs, drc |
| static IR drop at the steady virus power | at most 2.4% per rail | 2.09% VDD (13.18 mV), 1.36% VSS (8.58 mV) at 77.62 mW | release run, ir, power (doc/ir_report.rst) |
| SLVT share | at most 35% | 0.6% | `scripts/checks/vt_share`, build of 29ab5cc |
| virus to workload standard-cell power | at least 1.20 | 1.497 | `scripts/checks/power_ratio`, build of 29ab5cc |

Open and known:
- The clock_tree check's latest-arrival rule (372 ps against 350) and spread rule (116, 99 and 91 ps against 80) are missed in release 1.1, after four attempts; the best routed release figure is release 1.0's (latest 370 ps, spread 100, 88 and 82 ps). Two more attempts are committed. The fifth runs the row gap on through the hot spot as a band where tree buffers may stand (blocked during global placement, so that logic does not pack into it) and feeds each SRAM clock buffer from a leaf net within 20 um. The sixth balances the early local clock drivers once more in the global-route stage, on the routed wires: the tree's wires in the bank array's row gap take detours that the placement estimate does not see, which made one group 48 ps later than estimated. A clean build of cc8c6e6 routed with no violation (+10.39 ps setup at SS, +7.02 ps hold at FF at the route stage), and on its route database the check passes at every corner: latest 341.7 ps, spread 72.4 ps at SS, 64.8 at TT and 60.3 at FF, with margins of 8.3 and 7.6 ps (runs/closure.rst, section 13). That build's functional ECO round then stopped twice on DRT-1231 at scan-enable pins, and each retry reroutes the whole scan-enable net (about 20 minutes); it had not ended when this status was written. The item stays open in signoff/pending until the full `make signoff` of that flow ends with the check passing on the final database and the sign-off run is read.
- The LEF abstract obstructs M1 to M9 (the block's M8 and M9 mesh), and the Liberty models carry no OCV and only the latest clock-to-output arc (runs/views.rst).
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
