==============================
Hand-off views
==============================

.. Figures from ``make view_files`` (flow/views.mk) at make -j2 with
   VIEWS_THREADS=2, on the final database of the build of 646eb30, read in
   place through VIEWS_INPUT with the outputs in a build folder of their
   own, and from ``make views_check_cases`` on the same views.

Chip integration takes the block as a hard macro. ``make views`` runs the
flow to its final stage and then builds every view from the final database
into build/views/, each with its own check. The views of the build of
646eb30 were built and checked, and the comparison of the timing models
with the block's flat timing found two kinds of miss, given in section 4.

1. Views
--------

The table below lists the views with their checks. Every check passed on
these views and rejected the bad input of section 5.

==================  ====================  ====================================  ==========================================
View                File                  Content                               Check
==================  ====================  ====================================  ==========================================
GDS                 rbt.gds               final.gds of the final stage, with    one top cell rbt, outline equal to the
                                          fill, decap and tap cells             DIEAREA, 137,397 instances as in the DEF
LEF                 rbt.lef               outline, 576 signal pins, VDD and     every pin against the database's port,
                                          VSS on M9, obstructions on M1 to M9   supply shapes on M9 straps, feeds covered
Liberty             rbt_SS.lib,           write_timing_model of the functional  setup, hold and clock to output of 27 ports
                    rbt_FF.lib,           mode, one corner a session            against flat timing (section 4)
                    rbt_TT.lib
netlist             rbt.v                 final netlist without fill, decap     62,902 instances, as in the database
                                          and tap cells
netlist             rbt_physical.v        every instance, with VDD and VSS      137,397 instances, as in the database
                                          ports
SPEF                rbt_SS.spef,          the final stage's extraction          design name
                    rbt_FF.spef,
                    rbt_TT.spef
SDC                 rbt_func.sdc,         each mode as write_sdc gives it,      read in a fresh session without a warning,
                    rbt_shift.sdc         port delays as numbers                port figures equal to the project's SDC
pin order           pins.rst              every pin with its interface, edge,   pin on its interface's edge, budget found
                                          layer, position and budget
==================  ====================  ====================================  ==========================================

ASAP7 has one set of extraction rules, so the SS (maximum RC), FF (minimum
RC) and TT parasitics are one extraction: OpenRCX with the platform's
rcx_patterns.rules and its via resistances, written by the final stage as
final.spef. For this build it equals the SS, TT and FF files of the
sign-off run apart from the date line. The views read no sign-off folder.
The committed pin order, doc/pins.rst, is the same table, written by
scripts/pins_table.py from this database.

2. Abstract
-----------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives the block's
size and signal pins correctly, but VDD and VSS come out as every shape of
the grid from the M1 rails to M9 with their vias, and the obstructions
include the threshold implant layers. flow/scripts/views_lef.py rewrites
the supply pins from the power stage's feed points (VDD.feeds, VSS.feeds):
each run of feed squares along one M9 strap under a bump pad becomes one
pin rectangle. The table below compares the two.

==========================  ================================  ===================================
Item                        write_abstract_lef                rbt.lef
==========================  ================================  ===================================
VDD pin                     13,026 rectangles on M1 to M9     28 rectangles of 1.6 x 16 um on M9
                            and 47,780 vias
VSS pin                     13,331 rectangles and 48,701      28 rectangles on M9
                            vias
obstructions                M1 to M9, LVTN, LVTP, SLVTN,      M1 to M9, whole block
                            SLVTP
clock pins                  USE SIGNAL                        USE CLOCK
via definitions             16                                none
size                        6.2 MB                            94 kB
==========================  ================================  ===================================

The obstructions stay on M8 and M9 because the block's mesh fills both
layers, and the pins overlap them there, as the kit's SRAM abstracts do on
M4. The check reads the new abstract into the database's session:

.. code-block:: text

   Views: VDD 28 shapes on M9 over 280 feed points
   Views: VSS 28 shapes on M9 over 280 feed points
   Views: rbt.lef.part matches the database: 576 signal pins, VDD and VSS on M9, obstructions on M1 to M9

3. Constraints
--------------

The project's SDC sources the sign-off command's sdc.tcl and counts each
budget from a register's clock pin near the tree's mean arrival
(``-reference_pin``).
flow/scripts/views_sdc.tcl reads each mode on the routed block at SS and
at FF and writes it back with ``write_sdc``, and views_sdc.py replaces
every reference pin with its arrival: the late arrival at SS in a -max
delay and the early arrival at FF in a -min delay. An input's delay grows
by the arrival and an output's shrinks by it.

The first read-back showed one port that this did not reproduce:

.. code-block:: text

   Error: views_sdc_check.tcl, 76 rbt_func.sdc at SS: 515 ports agree, 1 differ:
   scan_out[7]: 755.117 ps against 438.787 ps

The difference is the 316.33 ps arrival of the core clock's reference pin.
The path starts at the fabric-domain tail of chain 7, so it lies under the
crossing's ``set_max_delay -ignore_clock_latency``, and OpenSTA drops a
reference pin's arrival there together with the clock latency. The
standalone SDC therefore repeats each crossing bound to the outputs of its
capture clock with the arrival taken out (859.67 ps from ``fabric_clk`` to
the core outputs, 1013.36 ps from ``core_clk`` to the AHB outputs). A
first check also compared slack at the inputs, which OpenSTA reports
differently for an input whose paths all end unconstrained (``INF`` with a
reference pin, minus the input's arrival without), so inputs are now
compared by their arrival and outputs by their slack.

The table below gives the read-back in a fresh session, which also reads
each file without a warning.

=====  ======  ====================  =================  ==========================
Mode   Corner  Side compared         Ports equal        Untimed in both sessions
=====  ======  ====================  =================  ==========================
func   SS      setup (-max)          515, within        59
                                     0.0001 ps
func   FF      hold (-min)           514, within        60
                                     0.0001 ps
shift  SS      setup (-max)          376, within        198
                                     0.0001 ps
shift  FF      hold (-min)           376, within        198
                                     0.0001 ps
=====  ======  ====================  =================  ==========================

4. Timing models
----------------

Each model is written by ``write_timing_model`` in a session with one
corner's libraries, the final database, final.spef and the functional SDC
above without its ``set_driving_cell`` lines. The same session then times
27 ports of the block flat: input and output delays of 0 from the clock
edge at the port, 10 fF on each output, no uncertainty, once with the
block's OCV derates and once without. A second session reads the
technology LEF, rbt.lef and the model under a top that connects every pin
to a port, with the same constraints and propagated clocks, and times the
same ports. Setup and hold are the margins that an input needs before and
after the clock edge at the block's pin, and latest and earliest out are
the clock-to-output times.

The model's clock pins carry its tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (``core_clk`` at SS 254.6 and 363.7 ps, at FF 153.8
and 242.7 ps). With ideal clocks at the top, OpenSTA moves the capture edge
earlier by the tree path, as the first model check showed, so the check
runs with propagated clocks:

.. code-block:: text

        1176.00 ^ u_block/core_clk (rbt)
   -254.60  921.40   macro clock tree delay
     61.61  983.01   library setup time

The table below gives the largest difference, model less flat, for each
figure at each corner.

======  ============  =======================  =============
Corner  Figure        Largest difference (ps)  With OCV (ps)
======  ============  =======================  =============
SS      setup         0.0                      41.3
SS      hold          0.0                      25.6
SS      latest out    2.0                      2.1
SS      earliest out  364.3                    346.1
FF      setup         0.0                      24.6
FF      hold          0.0                      19.1
FF      latest out    1.1                      1.2
FF      earliest out  260.8                    247.7
TT      setup         0.0                      30.6
TT      hold          0.0                      20.2
TT      latest out    1.4                      1.5
TT      earliest out  299.9                    284.9
======  ============  =======================  =============

The table below gives each port's figures in ps without OCV, from
views_model_check.py. The result is the worst of the three corners.

================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
Port              Edge   Figure        SS flat  SS model  FF flat  FF model  TT flat  TT model  Result
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
cmd_valid         west   setup         283.8    283.8     147.5    147.5     194.5    194.5     miss, no OCV
cmd_valid         west   hold          128.6    128.6     91.4     91.4      105.1    105.1     miss, no OCV
cmd_data[0]       west   setup         -61.6    -61.6     -36.7    -36.7     -45.0    -45.0     miss, no OCV
cmd_data[0]       west   hold          154.4    154.4     109.3    109.3     125.6    125.6     miss, no OCV
cmd_data[127]     west   setup         -106.8   -106.8    -85.6    -85.6     -94.4    -94.4     miss, no OCV
cmd_data[127]     west   hold          161.1    161.1     117.0    117.0     133.4    133.4     miss, no OCV
disp_ready        west   setup         211.4    211.4     168.8    168.8     185.2    185.2     miss, no OCV
disp_ready        west   hold          137.4    137.4     82.2     82.2      101.9    101.9     miss, no OCV
be_wn_valid       south  setup         196.9    196.9     84.4     84.4      124.9    124.9     miss, no OCV
be_wn_valid       south  hold          127.4    127.4     85.1     85.1      96.5     96.5      miss, no OCV
be_wn_data[13]    south  setup         -75.1    -75.1     -50.6    -50.6     -61.5    -61.5     miss, no OCV
be_wn_data[13]    south  hold          151.1    151.1     91.4     91.4      111.2    111.2     miss, no OCV
l2_req_ready      south  setup         61.1     61.1      8.4      8.4       25.6     25.6      miss, no OCV
l2_req_ready      south  hold          172.2    172.2     117.0    117.0     134.8    134.8     miss, no OCV
l2_ack_valid      south  setup         86.9     86.9      14.1     14.1      41.3     41.3      miss, no OCV
l2_ack_valid      south  hold          133.6    133.6     112.2    112.2     114.0    114.0     miss, no OCV
l2_ack_data[0]    south  setup         -105.8   -105.8    -79.2    -79.2     -89.2    -89.2     miss, no OCV
l2_ack_data[0]    south  hold          174.0    174.0     119.3    119.3     138.9    138.9     miss, no OCV
d2d_req_credit    east   setup         -89.2    -89.2     -61.2    -61.2     -72.2    -72.2     miss, no OCV
d2d_req_credit    east   hold          125.7    125.7     90.6     90.6      100.9    100.9     miss, no OCV
d2d_ack0_valid    east   setup         135.8    135.8     39.4     39.4      74.2     74.2      miss, no OCV
d2d_ack0_valid    east   hold          103.7    103.7     85.4     85.4      87.1     87.1      miss, no OCV
d2d_ack2_data[0]  east   setup         -21.8    -21.8     -17.2    -17.2     -20.2    -20.2     miss, no OCV
d2d_ack2_data[0]  east   hold          120.4    120.4     75.5     75.5      91.8     91.8      miss, no OCV
ahb_hsel          north  setup         280.9    280.9     136.5    136.5     179.0    179.0     miss, no OCV
ahb_hsel          north  hold          52.1     52.1      41.1     41.1      44.6     44.6      miss, no OCV
ahb_haddr[11]     north  setup         469.0    469.0     232.3    232.3     310.4    310.4     miss, no OCV
ahb_haddr[11]     north  hold          35.5     35.5      38.0     38.0      35.3     35.3      miss, no OCV
ahb_hwdata[0]     north  setup         -12.8    -12.8     -19.4    -19.4     -16.9    -16.9     miss, no OCV
ahb_hwdata[0]     north  hold          68.2     68.2      44.2     44.2      50.7     50.7      miss, no OCV
cmd_ready         west   latest out    641.1    643.0     382.6    383.7     476.5    477.9     agrees
cmd_ready         west   earliest out  466.5    625.0     286.8    375.1     352.6    467.2     miss, latest arc only
disp_valid        west   latest out    910.2    910.7     606.9    607.2     715.5    715.9     agrees
disp_valid        west   earliest out  541.0    905.3     344.0    604.8     415.3    715.3     miss, latest arc only
disp_data[0]      west   latest out    539.4    540.0     325.2    325.6     403.9    404.4     agrees
disp_data[0]      west   earliest out  515.6    538.7     308.5    320.5     384.0    399.9     miss, latest arc only
be_wn_ready       south  latest out    644.8    646.5     386.0    387.0     479.9    481.2     agrees
be_wn_ready       south  earliest out  484.2    628.6     292.1    378.6     362.5    470.8     miss, latest arc only
l2_req_valid      south  latest out    662.0    663.4     415.6    416.3     504.9    505.8     agrees
l2_req_valid      south  earliest out  461.4    656.0     273.6    409.0     342.1    498.0     miss, latest arc only
l2_req_data[16]   south  latest out    465.9    467.9     261.1    262.0     334.8    336.1     agrees
l2_req_data[16]   south  earliest out  435.6    454.3     251.6    261.0     320.0    333.0     miss, latest arc only
l2_ack_ready      south  latest out    749.0    749.9     494.9    495.3     586.7    587.3     agrees
l2_ack_ready      south  earliest out  678.6    738.0     390.0    482.3     496.8    573.0     miss, latest arc only
d2d_req_valid     east   latest out    744.6    745.3     495.8    496.1     585.3    585.7     agrees
d2d_req_valid     east   earliest out  536.9    727.5     313.4    489.3     393.8    575.0     miss, latest arc only
d2d_req_data[0]   east   latest out    535.5    536.0     322.4    322.7     396.2    396.5     agrees
d2d_req_data[0]   east   earliest out  504.6    523.9     305.0    315.4     380.3    394.0     miss, latest arc only
d2d_ack1_ready    east   latest out    727.6    728.0     495.2    495.4     579.6    579.9     agrees
d2d_ack1_ready    east   earliest out  659.3    716.6     393.7    487.2     491.4    569.5     miss, latest arc only
ahb_hreadyout     north  latest out    495.2    495.5     272.5    272.8     354.4    354.6     agrees
ahb_hreadyout     north  earliest out  380.7    491.1     213.0    268.2     274.8    349.6     miss, latest arc only
ahb_hrdata[31]    north  latest out    405.4    405.8     219.2    219.4     285.9    286.2     agrees
ahb_hrdata[31]    north  earliest out  376.5    390.5     211.5    218.2     273.9    283.1     miss, latest arc only
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================

Without OCV, setup and hold agree exactly and the latest clock to output
within 2.0 ps, which the check requires (3 ps). Two misses remain.

**No OCV in the model.** ``write_timing_model`` sets the SDC's derates
aside while it writes, so the model's margins are those of the block
without OCV. Derated by the top as any cell, the model's clock-to-output
still agrees within 2.1 ps, because the derate then covers the whole arc.
The setup and hold margins of a check arc are not derated, so with OCV the
model is optimistic at the inputs by up to 41.3 ps of setup and 25.6 ps of
hold at SS, and 24.6 and 19.1 ps at FF.

**Latest arc only.** The model gives each output one clock-to-output arc,
from the latest arrival at that port, and OpenSTA's Liberty reader takes no
separate early arc: a second ``rising_edge`` group with the early tables
was tried on ``disp_valid`` and left its earliest figure unchanged. The
handshake outputs are gated by the internal reset, so their latest path
starts at the reset synchronizer while the earliest starts at the output
register. The flat paths of ``disp_valid`` at FF without OCV:

.. code-block:: text

   Startpoint: u_release.valid_q$_SDFFCE_PN0P_            (min)
      162.98  162.98   clock network delay (propagated)
      85.61  343.87 ^ output10122/Y (BUFx3_ASAP7_75t_SL)
              344.86   data arrival time
   Startpoint: u_core_reset.stage_q[1]$_DFF_PN0_          (max)
      174.73  174.73   clock network delay (propagated)
      85.94  606.77 ^ output10122/Y (BUFx3_ASAP7_75t_SL)
              607.75   data arrival time

At a top that reads the model, hold at the block's outputs is therefore
optimistic by up to 260.8 ps at FF (``disp_valid``), by 55 to 176 ps on
the other handshake outputs and by 7 to 12 ps on the data outputs. Hold
into the units behind these ports must be timed flat, with rbt.v and
rbt_FF.spef, until the model carries an early arc.

The input pins that drive nothing (104 bits, such as ``be_wn_data[31:14]``)
have zero capacitance in the model.

5. Checks on bad inputs
-----------------------

``make views_check_cases`` gives each check one fault. The table below
gives the fault and the check's own line.

===========  ==========================================  ========================================================
Check        Fault                                       Line
===========  ==========================================  ========================================================
GDS          the kit's cell library in place of the      212 top cells (AOI31xp67_ASAP7_75t_L, ...), not rbt
             block                                       alone
LEF          the first VDD port on M8, ``cmd_valid``     rbt.lef: 30 faults
             one track up
netlists     the two netlists swapped                    rbt_physical.v holds 137397 instances, the database 62902
SDC          ``cmd_valid``'s -max input delay 5 ps       cmd_valid: 791.330 ps against 786.330 ps
             later
Liberty      ``cmd_data[0]``'s setup 10 ps longer at SS  SS cmd_data[0] setup: model -51.6 ps, flat -61.6 ps
pin order    limits without the entry for every port     no [[timing.port]] entry for every port
===========  ==========================================  ========================================================

6. Run times
------------

``make view_files`` from an empty folder took 4 min 59 s at make -j2 with 2
threads a session. The eight SDC sessions and the three model sessions
take about a minute each, most of it in reading final.spef. The abstract
takes 11 s, the netlists 6 s, the GDS check 4 s, each model check about
5 s and the pin order 2 s. ``make views_check_cases`` took 42 s.

7. Not run or not checked
-------------------------

- ``make views`` itself: the ``include`` of flow/views.mk and the
  ``views`` target are not yet in the Makefiles, so the rules ran from a
  makefile that includes flow/Makefile and flow/views.mk. The ``final``
  dependency and the second make that ``views`` starts were not run.
- The SDC read-back compares setup at SS and hold at FF only. Its -max
  numbers are SS arrivals and its -min numbers FF arrivals, so setup at FF
  or TT, or hold at SS or TT, with this file differs from the project's SDC
  by the tree's change between corners.
- The models cover the functional mode only, have no power or area, and
  rest on the SRAMs' typical-only views, so their figures are estimates.
  The comparison samples 27 ports.
- The GDS is a copy of the final stage's stream, not checked here for DRC
  or LVS. The abstract has no antenna data, since ASAP7 has no antenna
  rules, and has not been read by a router at a top.
- The netlists were not simulated here. rbt.v equals final.v byte for byte.

8. Views of release 1.0
-----------------------

``make signoff`` built every view of the build of a20a632, and each check
of flow/views.mk passed on them. Its model comparison
(``build/views/work/model_check.rst``, made by
flow/scripts/views_model_check.py) gave these largest differences of the
models from flat timing, in ps:

======  ============  =======================  =============
Corner  Figure        Largest difference (ps)  With OCV (ps)
======  ============  =======================  =============
SS      setup         0.0                      43.8
SS      hold          0.0                      23.4
SS      latest out    2.6                      2.7
SS      earliest out  342.3                    325.2
FF      setup         0.0                      24.1
FF      hold          0.0                      15.0
FF      latest out    1.4                      1.5
FF      earliest out  244.5                    232.3
TT      setup         0.0                      31.2
TT      hold          0.0                      18.5
TT      latest out    1.9                      2.0
TT      earliest out  279.5                    265.5
======  ============  =======================  =============

The misses are those of section 4: no OCV in the models and no earliest
clock-to-output arc. Sections 1 to 7 describe the views of the build of
646eb30 and were not rewritten for this build.
