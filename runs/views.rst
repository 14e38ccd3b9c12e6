==============================
Hand-off views
==============================

.. Figures of the build of 5a2babb (release 1.2, commit 6cc75bf). The
   views of run 40, the build of 4d62bcb (release 1.3, commit f8f15f9),
   are equal to these apart from the clone's path and the commit in their
   headers (compared file by file). For the build of 5a2babb,
   ``make signoff`` was started three times in one clone, and its last
   start, at checkout 5a2babb, ran the flow's ``views`` target
   (flow/views.mk), which built and checked every view.
   scripts/doc_figures.py printed the figures from the build folder, and the
   model tables of section 4 are the model_check.rst that
   flow/scripts/views_model_check.py wrote there. The headers of the LEF, SDC
   and pin order name commit 5a2babb, the clean checkout when they were
   written.

Chip integration takes the block as a hard macro. ``make views`` runs the
flow to its final stage and then builds every view from the final database
into build/views/, each with its own check, and ``make signoff`` runs it
before sign-off. The views of the build of 5a2babb (release 1.2) were built
and checked there, and the comparison of the timing models with the block's
flat timing found two kinds of miss, given in section 4.

The views of the build of 8be0995 (release 1.4) were built and checked by
``make views`` in the same way, and its model comparison found the same two
kinds of miss: without OCV the models are optimistic by up to 40.0 ps of
setup and 25.0 ps of hold at SS, and the earliest clock to output is up to
407.8 ps late at SS, 316.0 ps at TT and 266.4 ps at FF. The figures and
tables below are those of the build of 5a2babb, and the view check cases of
section 5 were not run on the views of release 1.4.

1. Views
--------

The table below lists the views with their checks. Every check passed on
these views. Each rule of flow/views.mk puts its view in place, or marks its
check done, only when the check passes, and the model comparison holds no
miss beyond the two kinds of section 4.

==================  ====================  ====================================  ==========================================
View                File                  Content                               Check
==================  ====================  ====================================  ==========================================
GDS                 rbt.gds               final.gds of the final stage, with    one top cell rbt, outline equal to the
                                          fill, decap and tap cells             DIEAREA, 132,702 instances as in the DEF
LEF                 rbt.lef               outline, 576 signal pins, VDD and     every pin against the database's port,
                                          VSS on M9, obstructions on M1 to M9   supply shapes on M9 straps, feeds covered
Liberty             rbt_SS.lib,           write_timing_model of the functional  setup, hold and clock to output of 27 ports
                    rbt_FF.lib,           mode, one corner a session            against flat timing (section 4)
                    rbt_TT.lib
netlist             rbt.v                 final netlist without fill, decap     58,357 instances, as in the database
                                          and tap cells
netlist             rbt_physical.v        every instance, with VDD and VSS      132,702 instances, as in the database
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
release sign-off run apart from the date line. The views read no sign-off
folder. The GDS is the final stage's final.gds byte for byte, and rbt.v its
final.v. The committed document "Putty-RBT pin order" is the same table as
pins.rst, written by scripts/pins_table.py from this database.

2. Abstract
-----------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gives the block's
size and signal pins correctly, but VDD and VSS come out as every shape of
the grid from the M1 rails to M9 with their vias, and the obstructions
include the threshold implant layers. flow/scripts/views_lef.py rewrites
the supply pins from the power stage's feed points (VDD.feeds, VSS.feeds).
Each run of feed squares along one M9 strap under a bump pad becomes one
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
every reference pin with its arrival. The late arrival at SS goes into a
-max delay and the early arrival at FF into a -min delay. An input's delay
grows by the arrival and an output's shrinks by it. The arrivals of this
build are listed below.

==========  ==========  ==========  ==================================================
Clock       SS late     FF early    Reference pin
            (ps)        (ps)
==========  ==========  ==========  ==================================================
core_clk    300.12                  ``u_scoreboard.u_age_arb.older_q[518]``
core_clk                159.98      ``u_lookup.g_bank[3].u_bank.result_row[29]``
fabric_clk  304.06                  ``u_ahb.ahb_hrdata[21]``
fabric_clk              155.12      ``u_ahb.ahb_hrdata[24]``
==========  ==========  ==========  ==================================================

The clock-domain crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1,176 ps). Under that bound
OpenSTA drops a reference pin's arrival together with the clock latency, so
an output that a crossing path reaches, such as ``scan_out[7]`` from the
fabric-domain tail of chain 7, would lose the arrival that its number now
holds. The standalone SDC therefore repeats each crossing bound to the
outputs of its capture clock with the arrival taken out, 875.88 ps from
``fabric_clk`` to the 177 core-clock outputs and 871.94 ps from ``core_clk``
to the 34 AHB outputs. Inputs are compared by their arrival and outputs by
their slack, because OpenSTA reports the slack of an input whose paths all
end unconstrained differently with a reference pin and without.

The table below gives the read-back in a fresh session, which also reads
each file without a warning.

=====  ======  ====================  =================  ==========================
Mode   Corner  Side compared         Ports equal        Untimed in both sessions
=====  ======  ====================  =================  ==========================
func   SS      setup (-max)          515, within        59
                                     0.0001 ps
func   FF      hold (-min)           514, within        60
                                     0.0000 ps
shift  SS      setup (-max)          375, within        199
                                     0.0000 ps
shift  FF      hold (-min)           375, within        199
                                     0.0000 ps
=====  ======  ====================  =================  ==========================

4. Timing models
----------------

Each model is written by ``write_timing_model`` in a session with one
corner's libraries, the final database, final.spef and the functional SDC
above without its ``set_driving_cell`` lines. The same session then times
27 ports of the block flat, 15 inputs and 12 outputs. Input and output
delays are 0 from the clock edge at the port, each output has 10 fF, and
there is no uncertainty, once with the block's OCV derates and once without.
A second session reads the technology LEF, rbt.lef and the model under a top
that connects every pin to a port, with the same constraints and propagated
clocks, and times the same ports. Setup and hold are the margins that an
input needs before and after the clock edge at the block's pin, and latest
and earliest out are the clock-to-output times.

The model's clock pins carry its tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` (``core_clk`` at SS 241.2 and 316.6 ps, at FF 143.2
and 203.8 ps). With ideal clocks at the top, OpenSTA moves the capture edge
earlier by the tree path, so the check runs with propagated clocks.

The table below gives the largest difference, model less flat, for each
figure at each corner.

======  ============  =======================  =============
Corner  Figure        Largest difference (ps)  With OCV (ps)
======  ============  =======================  =============
SS      setup         0.0                      36.8
SS      hold          0.0                      23.4
SS      latest out    1.9                      2.0
SS      earliest out  326.5                    310.2
FF      setup         0.0                      23.3
FF      hold          0.0                      14.0
FF      latest out    0.9                      0.9
FF      earliest out  222.9                    211.8
TT      setup         0.0                      27.4
TT      hold          0.0                      17.8
TT      latest out    1.3                      1.4
TT      earliest out  258.5                    245.6
======  ============  =======================  =============

The table below gives each port's figures in ps without OCV, from
views_model_check.py. The result is the worst of the three corners.

================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
Port              Edge   Figure        SS flat  SS model  FF flat  FF model  TT flat  TT model  Result
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
cmd_valid         west   setup         302.5    302.5     212.0    212.0     244.6    244.6     miss, no OCV
cmd_valid         west   hold          139.8    139.8     97.6     97.6      113.7    113.7     miss, no OCV
cmd_data[0]       west   setup         -104.7   -104.7    -84.1    -84.1     -93.0    -93.0     miss, no OCV
cmd_data[0]       west   hold          164.8    164.8     109.2    109.2     127.6    127.6     miss, no OCV
cmd_data[127]     west   setup         -50.4    -50.4     -62.0    -62.0     -58.8    -58.8     miss, no OCV
cmd_data[127]     west   hold          130.2    130.2     107.1    107.1     116.4    116.4     miss, no OCV
disp_ready        west   setup         77.1     77.1      45.3     45.3      56.4     56.4      miss, no OCV
disp_ready        west   hold          118.8    118.8     65.6     65.6      83.9     83.9      miss, no OCV
be_wn_valid       south  setup         219.3    219.3     96.7     96.7      140.1    140.1     miss, no OCV
be_wn_valid       south  hold          120.8    120.8     80.9     80.9      93.0     93.0      miss, no OCV
be_wn_data[13]    south  setup         -52.2    -52.2     -29.9    -29.9     -39.3    -39.3     miss, no OCV
be_wn_data[13]    south  hold          124.2    124.2     68.6     68.6      88.3     88.3      miss, no OCV
l2_req_ready      south  setup         54.7     54.7      4.2      4.2       20.6     20.6      miss, no OCV
l2_req_ready      south  hold          144.2    144.2     97.2     97.2      111.3    111.3     miss, no OCV
l2_ack_valid      south  setup         47.9     47.9      1.2      1.2       19.0     19.0      miss, no OCV
l2_ack_valid      south  hold          157.8    157.8     105.3    105.3     124.6    124.6     miss, no OCV
l2_ack_data[0]    south  setup         -85.9    -85.9     -64.1    -64.1     -73.5    -73.5     miss, no OCV
l2_ack_data[0]    south  hold          140.2    140.2     97.0     97.0      112.5    112.5     miss, no OCV
d2d_req_credit    east   setup         -124.4   -124.4    -64.8    -64.8     -86.9    -86.9     miss, no OCV
d2d_req_credit    east   hold          162.8    162.8     90.5     90.5      116.5    116.5     miss, no OCV
d2d_ack0_valid    east   setup         137.2    137.2     59.3     59.3      87.0     87.0      miss, no OCV
d2d_ack0_valid    east   hold          79.1     79.1      45.3     45.3      55.6     55.6      miss, no OCV
d2d_ack2_data[0]  east   setup         11.1     11.1      2.6      2.6       5.4      5.4       miss, no OCV
d2d_ack2_data[0]  east   hold          81.9     81.9      51.2     51.2      61.7     61.7      miss, no OCV
ahb_hsel          north  setup         136.2    136.2     52.5     52.5      79.0     79.0      miss, no OCV
ahb_hsel          north  hold          161.8    161.8     97.9     97.9      120.2    120.2     miss, no OCV
ahb_haddr[11]     north  setup         279.9    279.9     137.3    137.3     185.2    185.2     miss, no OCV
ahb_haddr[11]     north  hold          131.5    131.5     82.6     82.6      102.0    102.0     miss, no OCV
ahb_hwdata[0]     north  setup         -161.9   -161.9    -102.0   -102.0    -123.5   -123.5    miss, no OCV
ahb_hwdata[0]     north  hold          213.6    213.6     126.5    126.5     156.7    156.7     miss, no OCV
cmd_ready         west   latest out    651.8    652.9     393.7    394.2     487.3    488.1     agrees
cmd_ready         west   earliest out  501.9    647.7     294.7    391.4     370.1    484.2     miss, latest arc only
disp_valid        west   latest out    823.7    824.0     541.0    541.1     640.8    641.1     agrees
disp_valid        west   earliest out  522.1    812.7     336.0    540.7     403.5    637.9     miss, latest arc only
disp_data[0]      west   latest out    539.8    541.0     323.1    323.6     402.9    403.6     agrees
disp_data[0]      west   earliest out  520.0    539.5     308.8    318.8     386.4    400.0     miss, latest arc only
be_wn_ready       south  latest out    680.9    682.1     409.9    410.4     507.9    508.7     agrees
be_wn_ready       south  earliest out  509.9    672.0     294.4    408.9     374.7    505.2     miss, latest arc only
l2_req_valid      south  latest out    787.9    788.8     498.7    499.2     603.1    603.6     agrees
l2_req_valid      south  earliest out  446.0    772.5     259.0    481.9     327.2    585.8     miss, latest arc only
l2_req_data[16]   south  latest out    421.3    423.2     242.8    243.7     307.1    308.4     agrees
l2_req_data[16]   south  earliest out  396.0    415.2     233.4    243.6     292.6    306.1     miss, latest arc only
l2_ack_ready      south  latest out    651.2    651.9     414.4    414.7     499.7    500.1     agrees
l2_ack_ready      south  earliest out  572.1    638.1     332.1    403.9     420.0    487.9     miss, latest arc only
d2d_req_valid     east   latest out    708.7    709.3     462.2    462.5     549.1    549.5     agrees
d2d_req_valid     east   earliest out  561.8    703.2     335.9    460.7     417.6    549.2     miss, latest arc only
d2d_req_data[0]   east   latest out    545.1    545.6     320.3    320.5     401.9    402.2     agrees
d2d_req_data[0]   east   earliest out  522.7    543.1     305.8    316.3     385.0    399.5     miss, latest arc only
d2d_ack1_ready    east   latest out    704.3    704.4     466.0    466.0     551.0    551.1     agrees
d2d_ack1_ready    east   earliest out  623.2    701.9     381.8    464.4     469.3    549.4     miss, latest arc only
ahb_hreadyout     north  latest out    615.9    616.6     351.2    351.5     448.1    448.6     agrees
ahb_hreadyout     north  earliest out  497.8    613.7     287.4    342.6     366.8    442.1     miss, latest arc only
ahb_hrdata[31]    north  latest out    555.5    556.0     310.5    310.7     397.4    397.7     agrees
ahb_hrdata[31]    north  earliest out  527.9    545.7     298.7    306.6     386.1    397.3     miss, latest arc only
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================

Without OCV, setup and hold agree exactly and the latest clock to output
within 1.9 ps, which the check requires (3 ps). Two misses remain.

**No OCV in the model.** ``write_timing_model`` sets the SDC's derates
aside while it writes, so the model's margins are those of the block
without OCV. Derated by the top as any cell, the model's clock-to-output
still agrees within 2.0 ps, because the derate then covers the whole arc.
The setup and hold margins of a check arc are not derated, so with OCV the
model is optimistic at the inputs by up to 36.8 ps of setup and 23.4 ps of
hold at SS, and 23.3 and 14.0 ps at FF.

**Latest arc only.** The model gives each output one clock-to-output arc,
from the latest arrival at that port. The handshake outputs are gated by
the internal reset, so their latest path starts at the reset synchronizer
while the earliest starts at the output register. Sign-off's least output
setup slack, from ``u_core_reset.stage_q[1]`` to ``d2d_req_valid``, is one
such latest path. At a top that reads the model, hold at the block's
outputs is therefore optimistic by up to 222.9 ps at FF (``l2_req_valid``),
by 55.3 to 204.7 ps on the other handshake outputs of the table and by 8.0
to 10.5 ps on its data outputs. Hold into the units behind these ports must be
timed flat, with rbt.v and rbt_FF.spef, until the model carries an early
arc.

The 104 input bits that drive nothing (``ahb_htrans[0]``,
``ahb_hwdata[31:11]``, ``be_wn_data[31:14]`` and bits 31 to 16 of the four
acknowledgment data inputs) have zero capacitance in the model. Sign-off
lists the same number of unread inputs.

5. Checks on bad inputs
-----------------------

``make views_check_cases`` gives each check one fault, listed below. It is
not part of ``make signoff``. It was run afterwards, on 2026-12-24, on the
views of the build of 5a2babb (release 1.2), in the clone that made them:
every check rejected its bad input, with the lines in the last column.

===========  ==================================================  ==========================================================
Check        Fault                                               Rejection (first line of the check's message)
===========  ==================================================  ==========================================================
GDS          the kit's cell library in place of the block        212 top cells (AOI31xp67_ASAP7_75t_L, ...), not rbt alone
LEF          the first VDD shape on M8, ``cmd_valid`` one        views_lef_check.tcl: 30 faults
             track up
netlists     the two netlists swapped                            rbt_physical.v holds 132702 instances, the database 58357
SDC          ``cmd_valid``'s -max input delay 5 ps later         cmd_valid: 775.122 ps against 770.122 ps
Liberty      ``cmd_data[0]``'s setup 10 ps longer at SS          SS cmd_data[0] setup: model -94.7 ps, flat -104.7 ps
pin order    limits without the entry for every port             no [[timing.port]] entry for every port
===========  ==================================================  ==========================================================

6. Run times
------------

``make signoff`` wrote the views and their checks within 11 min 35 s of the
end of the final stage, with four threads a session. Neither the make job
count nor the length of each session is recorded. By the times of their
logs, the functional-mode SDC sessions and the three model sessions closed
64 to 70 s apart, and the shift-mode SDC sessions and the four SDC
read-backs 52 to 66 s apart.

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
  stream, on which sign-off ran its DRC deck over 54 of the die's 266
  windows and traced metal and vias to the cells' pins, since ASAP7 has no
  LVS deck. The abstract has no antenna data, since ASAP7 has no antenna
  rules, and has not been read by a router at a top.
- The views do not simulate the netlists. rbt.v is byte for byte the
  netlist on which sign-off's gate-level simulation passed its 12 tests.
