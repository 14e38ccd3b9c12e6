# Putty-RBT

Putty-RBT is the render-barrier and surface-state tracker on each die of a four-die graphics processor. It takes barriers from the command processor, tracks the state and per-die write epochs of 2,048 surfaces in eight 256x64 surface-table banks, matches acknowledgments from four dies against a 40-entry scoreboard, and releases barriers in age order to the draw dispatcher. It is a flat ASAP7 block of 186.7 x 133.4 um at 850 MHz, with twelve SRAM macros (the eight banks and four 64x28 barrier-record memories), full scan in eight chains and an AHB-Lite control port on a 500 MHz fabric clock.

![Routed block](runs/layout.png)

The picture shows the placement of the routed block of releases 1.2 and 1.3 (builds of 5a2babb and 4d62bcb, whose final DEFs are equal; drawn from the first): logic, hold buffers, clock tree and repair buffers by colour, the macros by name, the four bank-pair channels and the hot-spot region east of the bank array (scripts/layout_png.py).

## Status

Main is **not signed off**. Its RTL differs from release 1.3's: commits 362ebd2 and 81ffeb2 bound the wait of the debug reads (TABLE_LO and RECORD0) under any traffic and make the register bridge hold across a core reset of any length, for two faults that failing bench sections showed (runs/register_access.rst). On main the bench, coverage and mutants (`make function`), the four-state check and the early sign-off and floorplan check pass, as CI runs them, and the workload still gives 1,000 lookups and 1,000 notifications per 1,000 cycles. The layout of the new RTL has not been built to the end: `make signoff` of 81ffeb2 (run 41) RUN41_STAGE. The figures in the table below, and the layout picture, are therefore release 1.3's, whose build is of the RTL before this change.

Release 1.3 is commit f8f15f9, and it was **signed off**: `signoff run signoff/rbt.toml --release` on its build ends SIGNOFF PASS (29 checks pass, the lock compared; frozen, antenna, rebuilt, levels and faults have nothing to judge), and every own check of the project passes on the same final database (four-state, scan_shift, clock_tree, vt_share, outline, power_ratio). The build is of 4d62bcb, made by one uninterrupted `make signoff` at 8 threads in a fresh clone with an empty build folder (run 40, 6 h 34 min; the clone took no commit while it ran and no stage came from another clone); its own sign-off run ended SIGNOFF PASS with 28 checks, its record check included, and the `--record` run of the same build (SIGNOFF PASS, 27 checks) wrote a runs/signoff.csv equal to the committed one. f8f15f9 and 4d62bcb have the flow of 5a2babb, the build of release 1.2 (6cc75bf), and run 40 reproduced it: the final DEF and netlist are byte for byte equal, the GDS differs only in record dates, and all 106 sign-off figures are equal but one run time (runs/closure.rst, section 15). The figures below are therefore those of both builds. Releases 1.2 (6cc75bf), 1.1 (9e04dd4) and 1.0 (a20a632) are superseded; 1.2's build was made in three starts of `make signoff` in one clone, and 1.1 and 1.0 ended SIGNOFF PASS with a clock_tree miss.

| target (specification) | required | measured | run |
|---|---|---|---|
| lookups and notifications per 1000 cycles (`+test=workload`) | at least 990 | 1000 and 1000 | release run, f8f15f9 |
| bench, gate simulation, coverage, mutants | pass | pass; mutants 28 of 30 caught (2 argued unreachable in doc/testbench.rst), coverage with one exclusion | release run, f8f15f9 |
| equivalence, RTL match, crossings, structure | pass | pass | release run, f8f15f9 |
| control outputs known after reset (four-state) | all | 11 of 11 | `make signoff` (xprop), build of 4d62bcb (run 40) |
| about 50,000 instances, SB_DEPTH 24 to 40 | nearest to 50,000 | 43,669 logic cells at depth 40, the largest accepted; 58,345 final standard cells | release run size check; doc/specification.rst section 13 |
| twelve SRAM macros | 12 | 12 | release run, macros |
| setup at SS with OCV, core 850 MHz, fabric 500 MHz | at least 0 | +10.5 ps at SS (func), +143.1 ps at TT, +192.0 ps at FF | release run, slack |
| hold at SS, TT and FF, both modes | at least 0 | +7.0 ps at FF (both modes), +11.6 ps at TT, +13.5 ps at SS | release run, slack |
| slew, capacitance | at most 0.32 ns, Liberty | met | release run, electrical |
| port budgets and port-register skew | per interface | met; port skew 27.8 ps | release run, sdc, constrained, clocks |
| core insertion and skew, every corner | latest at most 350 ps, spread at most 80 ps | latest 341 ps, spread 72 ps at SS; 263 and 64 ps at TT; 218 and 60 ps at FF | `scripts/checks/clock_tree` on the final database with sign-off's SPEF, build of 4d62bcb (run 40) |
| full scan in eight balanced chains, 100 MHz shift | 8 chains within one flop | 8 chains of 1,190 and 1,191 flops (9,524), 0 of 20,596 bits wrong | `scripts/checks/scan_shift`, build of 4d62bcb (run 40) |
| outline | 1.4 to 1, 52% at start, at most 25,000 um2 | 1.4000, 51.76%, 24,906 um2 | `scripts/checks/outline`, release run goals |
| signals on M1 to M7, power on M8 and M9 | pass | pass | release run, routing |
| routing, LVS, DRC | pass | pass | release run, routing, lvs, drc |
| static IR drop at the steady virus power | at most 2.4% per rail | 1.97% VDD (12.38 mV), 1.37% VSS (8.64 mV) at 78.22 mW | release run, ir, power (doc/ir_report.rst) |
| SLVT share | at most 35% | 0.7% | `scripts/checks/vt_share`, build of 4d62bcb (run 40) |
| virus to workload standard-cell power | at least 1.20 | 1.484 | `scripts/checks/power_ratio`, build of 4d62bcb (run 40) |

signoff/pending is empty. Open and known:
- Main's RTL has no layout yet (run 41 above), so main has no full sign-off run and no timing, IR or routed-netlist figures of its own.
- The register path sections of the bench leave some rules unchecked: ID and BRIDGE are not checked for zero wait states, the access bounds are checked only at the nominal clocks, and that no access made before a core reset is performed after it is checked only through TABLE_INDEX writes (the testbench document, register path).
- The clock_tree margins are small: 9 ps on the latest arrival and 8 ps on the spread at SS.
- The LEF abstract obstructs M1 to M9 (the block's M8 and M9 mesh), and the Liberty models carry no OCV and only the latest clock-to-output arc (runs/views.rst).
- Sign-off adds the specification's macro budget to each fakeram's own Liberty power (56.4 mW of macros against the specification's 27.2 mW), the more severe reading; the IR figure is met with it. The M7 straps over the hot spot stand at the core's pitch, not doubled as the specification's power section plans; IR is met without them.
- The ECO round's hold repair runs before its detailed route, so a new wire can leave a small hold miss for the next round: in run 39a the functional round ended at -0.30 ps at FF on its own extraction and the shift round's repair cleared it. The swap stage does not repair hold.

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
| `make signoff` | the flow to GDS, the views, the full `signoff` run, the four-state check and the project's own checks (outside CI; 6 h 34 min at 8 threads in run 40) |
| `bash scripts/checks/selftest.sh` | each own check on its bad input, which it must fail |
| `make model` | the Murphi models (outside CI) |

## Test

`bash .ci/run`, which installs what it needs and runs `make ci` (function, xprop, early and floorplan-check), in about 10 minutes on this machine.
