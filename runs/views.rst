==============================
Hand-off views
==============================

.. Figures of the build of a20a632 (release 1.0). ``make signoff`` ran the
   flow's ``views`` target (flow/views.mk) in that build, which built and
   checked every view. scripts/doc_figures.py printed the figures from the build
   folder, and the model tables of section 4 are the model_check.rst that
   flow/scripts/views_model_check.py wrote there. The headers of the LEF, SDC
   and pin order name commit 746fa65, the clean checkout when they were
   written. a20a632 adds to it only documents, the layout picture and
   signoff/pending.

Chip integration takes the block as a hard macro. ``make views`` runs the
flow to its final stage and then builds every view from the final database
into build/views/, each with its own check, and ``make signoff`` runs it
before sign-off. The views of the build of a20a632 (release 1.0) were built
and checked there, and the comparison of the timing models with the block's
flat timing found two kinds of miss, given in section 4.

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
                                          fill, decap and tap cells             DIEAREA, 132,008 instances as in the DEF
LEF                 rbt.lef               outline, 576 signal pins, VDD and     every pin against the database's port,
                                          VSS on M9, obstructions on M1 to M9   supply shapes on M9 straps, feeds covered
Liberty             rbt_SS.lib,           write_timing_model of the functional  setup, hold and clock to output of 27 ports
                    rbt_FF.lib,           mode, one corner a session            against flat timing (section 4)
                    rbt_TT.lib
netlist             rbt.v                 final netlist without fill, decap     57,508 instances, as in the database
                                          and tap cells
netlist             rbt_physical.v        every instance, with VDD and VSS      132,008 instances, as in the database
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
The GDS is the final stage's final.gds byte for byte, and rbt.v its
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
core_clk    299.72                  ``u_lookup.g_bank[4].u_bank.u_data_q[50]``
core_clk                160.80      ``u_scoreboard.issued_q[31]``
fabric_clk  292.89      147.26      ``u_ahb.ahb_hrdata[10]``
==========  ==========  ==========  ==================================================

The clock-domain crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1,176 ps). Under that bound
OpenSTA drops a reference pin's arrival together with the clock latency, so
an output that a crossing path reaches, such as ``scan_out[7]`` from the
fabric-domain tail of chain 7, would lose the arrival that its number now
holds. The standalone SDC therefore repeats each crossing bound to the
outputs of its capture clock with the arrival taken out, 876.28 ps from
``fabric_clk`` to the 177 core-clock outputs and 883.11 ps from ``core_clk``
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
shift  SS      setup (-max)          377, within        197
                                     0.0001 ps
shift  FF      hold (-min)           377, within        197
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
``max_clock_tree_path`` (``core_clk`` at SS 237.9 and 344.0 ps, at FF 144.9
and 228.6 ps). With ideal clocks at the top, OpenSTA moves the capture edge
earlier by the tree path, so the check runs with propagated clocks.

The table below gives the largest difference, model less flat, for each
figure at each corner.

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

The table below gives each port's figures in ps without OCV, from
views_model_check.py. The result is the worst of the three corners.

================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
Port              Edge   Figure        SS flat  SS model  FF flat  FF model  TT flat  TT model  Result
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
cmd_valid         west   setup         282.1    282.1     173.3    173.3     212.7    212.7     miss, no OCV
cmd_valid         west   hold          134.8    134.8     86.6     86.6      103.5    103.5     miss, no OCV
cmd_data[0]       west   setup         -58.4    -58.4     -45.7    -45.7     -51.2    -51.2     miss, no OCV
cmd_data[0]       west   hold          105.1    105.1     72.5     72.5      81.7     81.7      miss, no OCV
cmd_data[127]     west   setup         -114.9   -114.9    -82.4    -82.4     -95.4    -95.4     miss, no OCV
cmd_data[127]     west   hold          174.4    174.4     115.6    115.6     136.6    136.6     miss, no OCV
disp_ready        west   setup         198.1    198.1     141.7    141.7     162.8    162.8     miss, no OCV
disp_ready        west   hold          93.5     93.5      43.6     43.6      61.1     61.1      miss, no OCV
be_wn_valid       south  setup         219.3    219.3     104.1    104.1     145.2    145.2     miss, no OCV
be_wn_valid       south  hold          114.6    114.6     73.4     73.4      84.4     84.4      miss, no OCV
be_wn_data[13]    south  setup         -61.5    -61.5     -38.7    -38.7     -49.0    -49.0     miss, no OCV
be_wn_data[13]    south  hold          136.8    136.8     81.2     81.2      99.8     99.8      miss, no OCV
l2_req_ready      south  setup         79.4     79.4      23.9     23.9      42.7     42.7      miss, no OCV
l2_req_ready      south  hold          169.8    169.8     117.9    117.9     135.0    135.0     miss, no OCV
l2_ack_valid      south  setup         56.5     56.5      5.2      5.2       24.5     24.5      miss, no OCV
l2_ack_valid      south  hold          148.8    148.8     103.9    103.9     120.6    120.6     miss, no OCV
l2_ack_data[0]    south  setup         -79.4    -79.4     -61.3    -61.3     -68.2    -68.2     miss, no OCV
l2_ack_data[0]    south  hold          146.6    146.6     100.6    100.6     116.9    116.9     miss, no OCV
d2d_req_credit    east   setup         -71.4    -71.4     -43.5    -43.5     -54.7    -54.7     miss, no OCV
d2d_req_credit    east   hold          108.3    108.3     77.7     77.7      88.7     88.7      miss, no OCV
d2d_ack0_valid    east   setup         138.1    138.1     52.0     52.0      83.3     83.3      miss, no OCV
d2d_ack0_valid    east   hold          79.3     79.3      55.7     55.7      64.6     64.6      miss, no OCV
d2d_ack2_data[0]  east   setup         27.7     27.7      13.1     13.1      17.6     17.6      miss, no OCV
d2d_ack2_data[0]  east   hold          71.8     71.8      47.0     47.0      54.1     54.1      miss, no OCV
ahb_hsel          north  setup         165.8    165.8     78.5     78.5      104.6    104.6     miss, no OCV
ahb_hsel          north  hold          167.1    167.1     97.5     97.5      122.6    122.6     miss, no OCV
ahb_haddr[11]     north  setup         364.1    364.1     184.1    184.1     245.1    245.1     miss, no OCV
ahb_haddr[11]     north  hold          142.3    142.3     87.1     87.1      105.4    105.4     miss, no OCV
ahb_hwdata[0]     north  setup         -118.4   -118.4    -79.8    -79.8     -94.3    -94.3     miss, no OCV
ahb_hwdata[0]     north  hold          169.5    169.5     104.7    104.7     127.8    127.8     miss, no OCV
cmd_ready         west   latest out    618.6    621.2     364.3    365.7     456.7    458.5     agrees
cmd_ready         west   earliest out  463.2    603.8     279.1    357.9     346.6    448.7     miss, latest arc only
disp_valid        west   latest out    869.9    870.7     571.0    571.3     680.4    680.9     agrees
disp_valid        west   earliest out  521.6    863.9     321.6    566.1     394.8    674.3     miss, latest arc only
disp_data[0]      west   latest out    525.7    526.7     306.8    307.3     385.8    386.4     agrees
disp_data[0]      west   earliest out  500.9    523.3     292.4    304.1     368.9    384.5     miss, latest arc only
be_wn_ready       south  latest out    636.0    637.2     381.3    381.9     474.0    474.8     agrees
be_wn_ready       south  earliest out  482.3    618.0     294.7    371.8     363.5    462.8     miss, latest arc only
l2_req_valid      south  latest out    641.6    642.8     397.8    398.4     486.3    487.1     agrees
l2_req_valid      south  earliest out  457.0    636.9     276.5    392.0     342.5    480.2     miss, latest arc only
l2_req_data[16]   south  latest out    499.4    501.0     287.4    288.1     363.9    364.9     agrees
l2_req_data[16]   south  earliest out  466.4    485.5     277.6    287.6     348.3    361.4     miss, latest arc only
l2_ack_ready      south  latest out    744.4    745.6     481.4    482.0     576.1    576.9     agrees
l2_ack_ready      south  earliest out  622.4    732.4     357.2    471.2     453.7    564.0     miss, latest arc only
d2d_req_valid     east   latest out    720.1    720.6     468.4    468.7     558.9    559.2     agrees
d2d_req_valid     east   earliest out  494.5    701.9     283.6    461.3     359.7    547.6     miss, latest arc only
d2d_req_data[0]   east   latest out    507.1    507.6     301.4    301.6     372.6    372.9     agrees
d2d_req_data[0]   east   earliest out  476.6    495.0     285.4    295.2     357.9    371.0     miss, latest arc only
d2d_ack1_ready    east   latest out    710.4    710.8     475.8    476.0     560.3    560.6     agrees
d2d_ack1_ready    east   earliest out  590.9    700.5     354.0    470.6     440.0    552.7     miss, latest arc only
ahb_hreadyout     north  latest out    551.7    552.2     299.3    299.5     392.8    393.0     agrees
ahb_hreadyout     north  earliest out  413.8    551.9     227.5    295.0     295.7    389.3     miss, latest arc only
ahb_hrdata[31]    north  latest out    521.3    521.7     285.3    285.4     369.6    369.8     agrees
ahb_hrdata[31]    north  earliest out  489.9    509.3     274.4    283.2     355.6    368.4     miss, latest arc only
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================

Without OCV, setup and hold agree exactly and the latest clock to output
within 2.6 ps, which the check requires (3 ps). Two misses remain.

**No OCV in the model.** ``write_timing_model`` sets the SDC's derates
aside while it writes, so the model's margins are those of the block
without OCV. Derated by the top as any cell, the model's clock-to-output
still agrees within 2.7 ps, because the derate then covers the whole arc.
The setup and hold margins of a check arc are not derated, so with OCV the
model is optimistic at the inputs by up to 43.8 ps of setup and 23.4 ps of
hold at SS, and 24.1 and 15.0 ps at FF.

**Latest arc only.** The model gives each output one clock-to-output arc,
from the latest arrival at that port. The handshake outputs are gated by
the internal reset, so their latest path starts at the reset synchronizer
while the earliest starts at the output register. Sign-off's least output
setup slack, from ``u_core_reset.stage_q[1]`` to ``d2d_ack0_ready``, is one
such latest path. At a top that reads the model, hold at the block's
outputs is therefore optimistic by up to 244.5 ps at FF (``disp_valid``),
by 68 to 178 ps on the other handshake outputs of the table and by 9 to
12 ps on its data outputs. Hold into the units behind these ports must be
timed flat, with rbt.v and rbt_FF.spef, until the model carries an early
arc.

The 104 input bits that drive nothing (``ahb_htrans[0]``,
``ahb_hwdata[31:11]``, ``be_wn_data[31:14]`` and bits 31 to 16 of the four
acknowledgment data inputs) have zero capacitance in the model. Sign-off
lists the same number of unread inputs.

5. Checks on bad inputs
-----------------------

``make views_check_cases`` gives each check one fault, listed below. It is
not part of ``make signoff`` and was not run on the views of the build of
a20a632 (release 1.0), so no check's rejection of these faults is recorded
for them.

===========  ==============================================================
Check        Fault
===========  ==============================================================
GDS          the kit's cell library in place of the block
LEF          the first VDD shape on M8, ``cmd_valid`` one track up
netlists     the two netlists swapped
SDC          ``cmd_valid``'s -max input delay 5 ps later
Liberty      ``cmd_data[0]``'s setup 10 ps longer at SS
pin order    limits without the entry for every port
===========  ==============================================================

6. Run times
------------

``make signoff`` wrote the views and their checks within 9 min 31 s of the
end of the final stage, with four threads a session. Neither the make job
count nor the length of each session is recorded. By the times of their
logs, the functional-mode SDC sessions and the three model sessions closed
about a minute apart, and the shift-mode SDC sessions and the four SDC
read-backs 34 to 41 s apart.

7. Not run or not checked
-------------------------

- ``make views_check_cases`` on these views (section 5).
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
