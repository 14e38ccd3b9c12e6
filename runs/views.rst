==============================
Hand-off views
==============================

.. Figures of run 42, the make signoff of 01995d3 (release 1.5) in a fresh
   clone with an empty build folder, read from the build folder of that
   clone. scripts/doc_figures.py printed them with --signoff release, and
   the model tables of section 4 are the model_check.rst that
   flow/scripts/views_model_check.py wrote there. The headers of the LEF,
   SDC and pin order name commit 01995d3, the clean checkout when they were
   written. These views equal those of the build of 8be0995 (release 1.4)
   apart from the commit, path and date in their headers and the date
   records of the GDS (compared file by file).

Chip integration takes the block as a hard macro. ``make views`` runs the
flow to its final stage and then builds each view from the final database
into build/views/, each with its own check, and ``make signoff`` runs it
before sign-off. This record gives the views of run 42, the ``make
signoff`` of 01995d3 (release 1.5) in a fresh clone with an empty build
folder. The release sign-off run on this build ended in SIGNOFF PASS.

The final database of run 42 equals that of the build of 8be0995 (release
1.4). final.def and final.v are equal byte for byte, and the views differ
from those of release 1.4 only in the commit, path and date of their header
lines and in the date records of the GDS. All view checks passed, and the
comparison of the timing models with the block's flat timing found two
kinds of miss, given in section 4.

1. Views
--------

The table below lists the views with their checks. Each rule of
flow/views.mk puts its view in place, or marks its check done, only when
the check passes, and the model comparison holds no miss beyond the two
kinds of section 4.

==================  ====================  ====================================  ==========================================
View                File                  Content                               Check
==================  ====================  ====================================  ==========================================
GDS                 rbt.gds               final.gds of the final stage, with    one top cell rbt, outline equal to the
                                          fill, decap and tap cells             DIEAREA, 130,841 instances as in the DEF
LEF                 rbt.lef               outline, 576 signal pins, VDD and     each pin against the database's port,
                                          VSS on M9, obstructions on M1 to M9   supply shapes on M9 straps, feeds covered
Liberty             rbt_SS.lib,           write_timing_model of the functional  setup, hold and clock to output of 27 ports
                    rbt_FF.lib,           mode, one corner a session            against flat timing (section 4)
                    rbt_TT.lib
netlist             rbt.v                 final netlist without fill, decap     57,241 instances, as in the database
                                          and tap cells
netlist             rbt_physical.v        all instances, with VDD and VSS       130,841 instances, as in the database
                                          ports
SPEF                rbt_SS.spef,          the final stage's extraction          design name
                    rbt_FF.spef,
                    rbt_TT.spef
SDC                 rbt_func.sdc,         each mode as write_sdc gives it,      read in a fresh session without a warning,
                    rbt_shift.sdc         port delays as numbers                port figures equal to the project's SDC
pin order           pins.rst              each pin with its interface, edge,    pin on its interface's edge, budget found
                                          layer, position and budget
==================  ====================  ====================================  ==========================================

The GDS check printed the following line for this build.

.. code-block:: text

   views_gds: .../build/views/rbt.gds.part: top cell rbt, 185.976 by 132.840 um, 130841 instances of which 73600 fill, decap and tap cells, 884885 vias

ASAP7 has one set of extraction rules, so the SS (maximum RC), FF (minimum
RC) and TT parasitics are one extraction, made by OpenRCX with the
platform's rcx_patterns.rules and its via resistances and written by the
final stage as final.spef. For this build it equals the SS, TT and FF
files of the release sign-off run apart from the date line. The views read
no sign-off folder. The GDS is the final stage's final.gds byte for byte, and rbt.v is
its final.v, which is also the layout netlist of the release sign-off run.
The table of the committed document "Putty-RBT pin order" equals pins.rst
below its header, since scripts/pins_table.py wrote both from equal
databases.

2. Abstract
-----------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives the block's
size and signal pins correctly, but VDD and VSS come out as all shapes of
the grid from the M1 rails to M9 with their vias, and the obstructions
include the threshold implant layers. flow/scripts/views_lef.py rewrites
the supply pins from the power stage's feed points (VDD.feeds, VSS.feeds).
Each run of feed squares along one M9 strap under a bump pad becomes one
pin rectangle. The table below compares the two abstracts of this build.

==========================  ================================  ===================================
Item                        write_abstract_lef                rbt.lef
==========================  ================================  ===================================
VDD pin                     12,779 rectangles on M1 to M9     24 rectangles of 1.6 x 16 um on M9
                            and 47,046 vias
VSS pin                     12,950 rectangles and 47,440      24 rectangles of 1.6 x 16 um on M9
                            vias
obstructions                M1 to M9, LVTN, LVTP, SLVTN,      M1 to M9, whole block
                            SLVTP
clock pins                  USE SIGNAL                        USE CLOCK
via definitions             17                                none
size                        6.1 MB                            94 kB
==========================  ================================  ===================================

The obstructions stay on M8 and M9 because the block's mesh fills both
layers, and the pins overlap them there, as the kit's SRAM abstracts do on
M4. The check reads the new abstract into the database's session, and its
log holds these lines:

.. code-block:: text

   Views: VDD 24 shapes on M9 over 240 feed points
   Views: VSS 24 shapes on M9 over 240 feed points
   Views: .../build/views/rbt.lef.part matches the database: 576 signal pins, VDD and VSS on M9, obstructions on M1 to M9

3. Constraints
--------------

The project's SDC sources the sign-off command's sdc.tcl and counts each
budget from a register's clock pin near the tree's mean arrival
(``-reference_pin``).
flow/scripts/views_sdc.tcl reads each mode on the routed block at SS and
at FF and writes it back with ``write_sdc``, and views_sdc.py replaces
each reference pin with its arrival. The late arrival at SS goes into a
-max delay and the early arrival at FF into a -min delay. An input's delay
grows by the arrival and an output's shrinks by it. The arrivals of this
build are listed below.

==========  ==========  ==========  ==================================================
Clock       SS late     FF early    Reference pin
            (ps)        (ps)
==========  ==========  ==========  ==================================================
core_clk    312.85                  ``u_cmd_in.barrier_slots[40]$_SDFFCE_PN0P_/CLK``
core_clk                166.14      ``u_lookup.epoch_u_q[37]$_SDFFCE_PN0P_/CLK``
fabric_clk  286.08                  ``u_bridge.reg_wdata[10]$_DFF_P_/CLK``
fabric_clk              151.53      ``u_ahb.ahb_hrdata[30]$_SDFF_PN0_/CLK``
==========  ==========  ==========  ==================================================

The clock-domain crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1,176 ps). Under that bound
OpenSTA drops a reference pin's arrival together with the clock latency, so
an output that a crossing path reaches, such as ``scan_out[7]`` from the
fabric-domain tail of chain 7, would lose the arrival that its number now
holds. The standalone SDC therefore repeats each crossing bound to the
outputs of its capture clock with the arrival taken out, 863.15 ps from
``fabric_clk`` to the 177 core-clock outputs and 889.92 ps from ``core_clk``
to the 34 AHB outputs. Inputs are compared by their arrival and outputs by
their slack, because OpenSTA reports the slack of an input whose paths all
end unconstrained differently with a reference pin and without.

The table below gives the read-back in a fresh session, which also read
each file without a warning.

=====  ======  ====================  ===========  ===========  ========================
Mode   Corner  Side compared         Ports equal  Within (ps)  Untimed in both sessions
=====  ======  ====================  ===========  ===========  ========================
func   SS      setup (-max)          515          0.0001       59
func   FF      hold (-min)           514          0.0000       60
shift  SS      setup (-max)          376          0.0001       198
shift  FF      hold (-min)           376          0.0000       198
=====  ======  ====================  ===========  ===========  ========================

4. Timing models
----------------

Each model is written by ``write_timing_model`` in a session with one
corner's libraries, the final database, final.spef and the functional SDC
above without its ``set_driving_cell`` lines. The same session then times
27 ports of the block flat, 15 inputs and 12 outputs. Input and output
delays are 0 from the clock edge at the port, each output has 10 fF, and
there is no uncertainty, once with the block's OCV derates and once without.
A second session reads the technology LEF, rbt.lef and the model under a top
that connects each pin to a port, with the same constraints and propagated
clocks, and times the same ports. Setup and hold are the margins that an
input needs before and after the clock edge at the block's pin, and latest
and earliest out are the clock-to-output times.

The model's clock pins carry its tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (``core_clk`` at SS 249.1 and 320.3 ps, at FF 147.7
and 210.3 ps). With ideal clocks at the top, OpenSTA moves the capture edge
earlier by the tree path, so the check runs with propagated clocks.

The table below gives the largest difference, model less flat, for each
figure at each corner.

======  ============  =======================  =============
Corner  Figure        Largest difference (ps)  With OCV (ps)
======  ============  =======================  =============
SS      setup         0.0                      40.0
SS      hold          0.0                      25.0
SS      latest out    1.1                      1.2
SS      earliest out  407.8                    387.4
FF      setup         0.0                      26.1
FF      hold          0.0                      15.3
FF      latest out    0.5                      0.6
FF      earliest out  266.4                    253.1
TT      setup         0.0                      30.6
TT      hold          0.0                      18.6
TT      latest out    0.7                      0.8
TT      earliest out  316.0                    300.2
======  ============  =======================  =============

The table below gives each port's figures in ps without OCV, from
views_model_check.py. The result is the worst of the three corners.

================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
Port              Edge   Figure        SS flat  SS model  FF flat  FF model  TT flat  TT model  Result
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
cmd_valid         west   setup         261.5    261.5     218.1    218.1     230.9    230.9     miss, no OCV
cmd_valid         west   hold          126.1    126.1     80.6     80.6      95.0     95.0      miss, no OCV
cmd_data[0]       west   setup         -95.3    -95.3     -48.5    -48.5     -66.4    -66.4     miss, no OCV
cmd_data[0]       west   hold          165.9    165.9     91.3     91.3      118.0    118.0     miss, no OCV
cmd_data[127]     west   setup         -76.9    -76.9     -70.0    -70.0     -73.9    -73.9     miss, no OCV
cmd_data[127]     west   hold          153.5    153.5     112.3    112.3     127.2    127.2     miss, no OCV
disp_ready        west   setup         111.9    111.9     37.0     37.0      62.9     62.9      miss, no OCV
disp_ready        west   hold          140.5    140.5     89.9     89.9      107.5    107.5     miss, no OCV
be_wn_valid       south  setup         162.2    162.2     76.6     76.6      107.6    107.6     miss, no OCV
be_wn_valid       south  hold          115.2    115.2     88.3     88.3      97.3     97.3      miss, no OCV
be_wn_data[13]    south  setup         -68.3    -68.3     -45.0    -45.0     -54.9    -54.9     miss, no OCV
be_wn_data[13]    south  hold          138.6    138.6     84.7     84.7      104.6    104.6     miss, no OCV
l2_req_ready      south  setup         3.1      3.1       -25.2    -25.2     -15.3    -15.3     miss, no OCV
l2_req_ready      south  hold          163.4    163.4     113.1    113.1     131.3    131.3     miss, no OCV
l2_ack_valid      south  setup         14.9     14.9      -1.6     -1.6      1.3      1.3       miss, no OCV
l2_ack_valid      south  hold          187.9    187.9     125.4    125.4     148.0    148.0     miss, no OCV
l2_ack_data[0]    south  setup         -43.9    -43.9     -38.7    -38.7     -42.8    -42.8     miss, no OCV
l2_ack_data[0]    south  hold          174.9    174.9     116.8    116.8     138.6    138.6     miss, no OCV
d2d_req_credit    east   setup         -150.3   -150.3    -90.5    -90.5     -113.5   -113.5    miss, no OCV
d2d_req_credit    east   hold          184.3    184.3     110.7    110.7     136.3    136.3     miss, no OCV
d2d_ack0_valid    east   setup         120.5    120.5     55.8     55.8      75.3     75.3      miss, no OCV
d2d_ack0_valid    east   hold          94.2     94.2      64.8     64.8      74.6     74.6      miss, no OCV
d2d_ack2_data[0]  east   setup         88.8     88.8      48.9     48.9      61.9     61.9      miss, no OCV
d2d_ack2_data[0]  east   hold          107.7    107.7     66.8     66.8      82.3     82.3      miss, no OCV
ahb_hsel          north  setup         281.1    281.1     124.4    124.4     176.6    176.6     miss, no OCV
ahb_hsel          north  hold          106.0    106.0     66.1     66.1      78.5     78.5      miss, no OCV
ahb_haddr[11]     north  setup         408.8    408.8     203.7    203.7     274.1    274.1     miss, no OCV
ahb_haddr[11]     north  hold          98.4     98.4      65.5     65.5      77.6     77.6      miss, no OCV
ahb_hwdata[0]     north  setup         -111.6   -111.6    -69.6    -69.6     -84.9    -84.9     miss, no OCV
ahb_hwdata[0]     north  hold          181.4    181.4     101.3    101.3     126.8    126.8     miss, no OCV
cmd_ready         west   latest out    774.2    774.7     491.8    492.1     595.8    596.1     agrees
cmd_ready         west   earliest out  506.6    774.6     319.6    488.8     387.9    594.2     miss, latest arc only
disp_valid        west   latest out    877.1    877.8     561.6    562.0     676.2    676.8     agrees
disp_valid        west   earliest out  480.8    875.3     296.5    552.8     363.4    669.5     miss, latest arc only
disp_data[0]      west   latest out    533.3    534.1     314.4    314.8     394.8    395.3     agrees
disp_data[0]      west   earliest out  511.8    533.4     300.1    311.4     377.1    392.2     miss, latest arc only
be_wn_ready       south  latest out    684.4    685.1     417.3    417.6     515.2    515.7     agrees
be_wn_ready       south  earliest out  476.8    681.7     289.8    415.7     358.4    512.8     miss, latest arc only
l2_req_valid      south  latest out    834.7    835.7     522.9    523.3     636.9    637.6     agrees
l2_req_valid      south  earliest out  418.1    825.9     238.8    505.2     304.4    620.5     miss, latest arc only
l2_req_data[16]   south  latest out    440.4    441.5     254.1    254.6     321.2    321.9     agrees
l2_req_data[16]   south  earliest out  413.5    434.4     243.5    254.5     305.7    319.9     miss, latest arc only
l2_ack_ready      south  latest out    697.4    698.4     435.5    436.0     529.5    530.1     agrees
l2_ack_ready      south  earliest out  508.4    677.8     296.4    423.7     373.0    515.0     miss, latest arc only
d2d_req_valid     east   latest out    714.9    715.0     454.7    454.8     547.5    547.7     agrees
d2d_req_valid     east   earliest out  455.2    695.0     271.4    451.1     337.6    539.6     miss, latest arc only
d2d_req_data[0]   east   latest out    536.5    537.1     306.8    307.1     386.2    386.6     agrees
d2d_req_data[0]   east   earliest out  500.4    521.5     291.3    301.8     371.6    385.9     miss, latest arc only
d2d_ack1_ready    east   latest out    733.1    733.2     484.8    484.8     573.2    573.3     agrees
d2d_ack1_ready    east   earliest out  542.4    729.9     344.6    483.5     415.6    571.7     miss, latest arc only
ahb_hreadyout     north  latest out    541.2    542.2     311.6    312.0     394.2    394.8     agrees
ahb_hreadyout     north  earliest out  473.1    538.5     276.7    306.2     349.0    390.9     miss, latest arc only
ahb_hrdata[31]    north  latest out    502.7    503.6     284.8    285.2     360.6    361.2     agrees
ahb_hrdata[31]    north  earliest out  471.9    488.9     273.3    281.5     348.4    359.8     miss, latest arc only
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================

Without OCV, the model's setup and hold equal the flat figures, and its
latest clock to output agrees within 1.1 ps, inside the check's limit of
3 ps. Two misses remain.

**No OCV in the model.** ``write_timing_model`` sets the SDC's derates
aside while it writes, so the model's margins are those of the block
without OCV. Derated by the top as any cell, the model's clock-to-output
still agrees within 1.2 ps, because the derate then covers the whole arc.
The setup and hold margins of a check arc are not derated, so with OCV the
model is optimistic at the inputs by up to 40.0 ps of setup and 25.0 ps of
hold at SS, and 26.1 and 15.3 ps at FF.

**Latest arc only.** The model gives each output one clock-to-output arc,
from the latest arrival at that port. The handshake outputs are gated by
the internal reset, so their latest path starts at the reset synchronizer
while the earliest starts at the output register. The least output setup
slack of the release sign-off run at SS (21.5 ps, from
``u_core_reset.stage_q[1]`` to ``d2d_ack2_ready``) is one such latest path. At a top that reads the model,
hold at the block's outputs is therefore optimistic by up to 266.4 ps at FF
(``l2_req_valid``), by 29.6 to 256.2 ps on the other handshake outputs of
the table and by 8.3 to 11.3 ps on its data outputs. Hold into the units
behind these ports must be timed flat, with rbt.v and rbt_FF.spef, until
the model carries an early arc.

The 104 input bits that drive nothing (``ahb_htrans[0]``,
``ahb_hwdata[31:11]``, ``be_wn_data[31:14]`` and bits 31 to 16 of the four
acknowledgment data inputs) have zero capacitance in the model. Sign-off
lists the same number of unread inputs.

5. Checks on bad inputs
-----------------------

``make views_check_cases`` gives each check one fault, listed below. It is
not part of ``make signoff``. It was run on 2026-12-25, after ``make
signoff`` of run 42 had finished, on the views of that run in the clone
that made them. It rebuilt no view, and each check rejected its bad input
with the line in the last column.

===========  ==================================================  ==========================================================
Check        Fault                                               Rejection (first line of the check's message)
===========  ==================================================  ==========================================================
GDS          the kit's cell library in place of the block        212 top cells (AOI31xp67_ASAP7_75t_L, ...), not rbt alone
LEF          VDD's layer M9 changed to M8, ``cmd_valid`` two     views_lef_check.tcl: 26 faults
             M4 tracks (0.096 um) up
netlists     the two netlists swapped                            rbt_physical.v holds 130841 instances, the database 57241
SDC          ``cmd_valid``'s -max input delay 5 ps later         cmd_valid: 787.847 ps against 782.847 ps
Liberty      ``cmd_data[0]``'s setup 10 ps longer at SS          SS cmd_data[0] setup: model -85.3 ps, flat -95.3 ps
pin order    limits without the entry for every port             no [[timing.port]] entry for every port
===========  ==================================================  ==========================================================

The LEF case changes the one layer statement of the VDD port, which moves
all 24 VDD shapes to M8. Its 26 faults are those 24 shapes off M9, VDD
covering none of its 240 feed points, and ``cmd_valid`` away from the
block's port. The case run took 33 s.

6. Run times
------------

``make signoff`` wrote the views and their checks in 8 min 48 s, from the
end of the final stage (final.hash, 17:54:11 UTC) to the last SDC
read-back (18:02:59 UTC), with four threads a session. The make log gives
each session's output before the next command line, which shows that the
sessions ran one after another. The --release and --record sign-off runs of
this build started at 17:57:17 and ran at the same time as the steps from
the TT model on, whose lengths include that load.

The table below gives, from the files' times, when each step ended after
the final stage and its length from the end of the step before it.

==============================  =========  ==========
Step                            Ended (s)  Length (s)
==============================  =========  ==========
GDS copy and check              0.5        0.5
abstract and its check          10.2       9.7
netlists                        12.7       2.5
functional SDC at SS            47.4       34.7
functional SDC at FF            81.9       34.5
model and flat timing, SS       125.9      44.0
model and flat timing, FF       167.0      41.1
model and flat timing, TT       208.4      41.3
shift-mode SDC at SS            258.1      49.7
shift-mode SDC at FF            314.9      56.8
pin order                       319.5      4.6
netlist check                   326.9      7.4
model checks and comparison     329.5      2.5
read-back, func at SS           389.7      60.2
read-back, func at FF           437.4      47.7
read-back, shift at SS          481.2      43.8
read-back, shift at FF          527.6      46.4
==============================  =========  ==========

The Liberty case of section 5 writes its two port tables
(rbt_SS.case.tsv, rbt_SS.case_ocv.tsv) into build/views/work, where
doc_figures.py counts them as views. After the case run it gives a span
of 48 min 58 s. The span above ends instead at the last read-back's file
(rbt_shift.FF.checked).

7. Not run or not checked
-------------------------

- The SDC read-back compares setup at SS and hold at FF only. Its -max
  numbers are SS arrivals and its -min numbers FF arrivals, so setup at FF
  or TT, or hold at SS or TT, with this file differs from the project's SDC
  by the tree's change between corners.
- The models cover the functional mode only, have no power or area, and
  rest on the SRAMs' typical-only views, so their figures are estimates.
  The comparison samples 27 ports.
- The views do not check the GDS for DRC or LVS. It is the final stage's
  stream, on which the release sign-off run ran its DRC deck over 54 of the
  die's 266 windows and traced metal and vias to the cells' pins, since
  ASAP7 has no LVS deck. The abstract has no antenna data, since ASAP7 has
  no antenna rules, and has not been read by a router at a top.
- The views do not simulate the netlists. rbt.v is byte for byte the
  netlist on which the release sign-off run's gate-level simulation passed
  its 12 tests.
- ``make views_check_cases`` is not part of ``make signoff``. On this build
  it was run once, after sign-off (section 5).
