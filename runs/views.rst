==============================
Hand-off views
==============================

.. Figures of the build of 29ab5cc (release 1.1). ``make signoff``, run in a
   fresh clone of 29ab5cc with an empty build folder, ran the flow's
   ``views`` target (flow/views.mk), which built and checked every view.
   scripts/doc_figures.py printed the figures from the build folder, and the
   model tables of section 4 are the model_check.rst that
   flow/scripts/views_model_check.py wrote there. The headers of the LEF, SDC
   and pin order name commit 29ab5cc, the clean checkout when they were
   written.

Chip integration takes the block as a hard macro. ``make views`` runs the
flow to its final stage and then builds every view from the final database
into build/views/, each with its own check, and ``make signoff`` runs it
before sign-off. The views of the build of 29ab5cc (release 1.1) were built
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
                                          fill, decap and tap cells             DIEAREA, 132,043 instances as in the DEF
LEF                 rbt.lef               outline, 576 signal pins, VDD and     every pin against the database's port,
                                          VSS on M9, obstructions on M1 to M9   supply shapes on M9 straps, feeds covered
Liberty             rbt_SS.lib,           write_timing_model of the functional  setup, hold and clock to output of 27 ports
                    rbt_FF.lib,           mode, one corner a session            against flat timing (section 4)
                    rbt_TT.lib
netlist             rbt.v                 final netlist without fill, decap     57,477 instances, as in the database
                                          and tap cells
netlist             rbt_physical.v        every instance, with VDD and VSS      132,043 instances, as in the database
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
core_clk    301.38                  ``u_lookup.epoch_u_q[9]``
core_clk                161.98      ``u_scoreboard.u_age_arb.older_q[80]``
fabric_clk  292.67      146.62      ``u_ahb.ahb_hrdata[10]``
==========  ==========  ==========  ==================================================

The clock-domain crossings are bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1,176 ps). Under that bound
OpenSTA drops a reference pin's arrival together with the clock latency, so
an output that a crossing path reaches, such as ``scan_out[7]`` from the
fabric-domain tail of chain 7, would lose the arrival that its number now
holds. The standalone SDC therefore repeats each crossing bound to the
outputs of its capture clock with the arrival taken out, 874.62 ps from
``fabric_clk`` to the 177 core-clock outputs and 883.33 ps from ``core_clk``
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
``max_clock_tree_path`` (``core_clk`` at SS 228.7 and 345.7 ps, at FF 142.8
and 233.3 ps). With ideal clocks at the top, OpenSTA moves the capture edge
earlier by the tree path, so the check runs with propagated clocks.

The table below gives the largest difference, model less flat, for each
figure at each corner.

======  ============  =======================  =============
Corner  Figure        Largest difference (ps)  With OCV (ps)
======  ============  =======================  =============
SS      setup         0.0                      37.7
SS      hold          0.0                      24.8
SS      latest out    1.8                      1.9
SS      earliest out  374.7                    355.9
FF      setup         0.0                      25.8
FF      hold          0.0                      14.8
FF      latest out    1.0                      1.0
FF      earliest out  255.1                    242.3
TT      setup         0.0                      30.0
TT      hold          0.0                      18.3
TT      latest out    1.3                      1.4
TT      earliest out  300.8                    285.8
======  ============  =======================  =============

The table below gives each port's figures in ps without OCV, from
views_model_check.py. The result is the worst of the three corners.

================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
Port              Edge   Figure        SS flat  SS model  FF flat  FF model  TT flat  TT model  Result
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================
cmd_valid         west   setup         277.5    277.5     209.3    209.3     231.4    231.4     miss, no OCV
cmd_valid         west   hold          148.7    148.7     90.0     90.0      110.6    110.6     miss, no OCV
cmd_data[0]       west   setup         -40.8    -40.8     -29.6    -29.6     -34.5    -34.5     miss, no OCV
cmd_data[0]       west   hold          111.8    111.8     72.6     72.6      86.9     86.9      miss, no OCV
cmd_data[127]     west   setup         -124.5   -124.5    -93.4    -93.4     -105.4   -105.4    miss, no OCV
cmd_data[127]     west   hold          177.2    177.2     125.3    125.3     143.5    143.5     miss, no OCV
disp_ready        west   setup         154.3    154.3     100.0    100.0     119.4    119.4     miss, no OCV
disp_ready        west   hold          119.5    119.5     67.0     67.0      86.1     86.1      miss, no OCV
be_wn_valid       south  setup         201.0    201.0     82.2     82.2      126.0    126.0     miss, no OCV
be_wn_valid       south  hold          118.7    118.7     83.7     83.7      93.0     93.0      miss, no OCV
be_wn_data[13]    south  setup         -54.8    -54.8     -41.8    -41.8     -48.6    -48.6     miss, no OCV
be_wn_data[13]    south  hold          128.7    128.7     82.9     82.9      98.0     98.0      miss, no OCV
l2_req_ready      south  setup         81.7     81.7      21.5     21.5      41.0     41.0      miss, no OCV
l2_req_ready      south  hold          153.8    153.8     108.7    108.7     123.5    123.5     miss, no OCV
l2_ack_valid      south  setup         35.9     35.9      -7.3     -7.3      7.9      7.9       miss, no OCV
l2_ack_valid      south  hold          151.7    151.7     104.3    104.3     119.7    119.7     miss, no OCV
l2_ack_data[0]    south  setup         -95.1    -95.1     -70.5    -70.5     -80.1    -80.1     miss, no OCV
l2_ack_data[0]    south  hold          158.9    158.9     105.9    105.9     125.0    125.0     miss, no OCV
d2d_req_credit    east   setup         -73.8    -73.8     -45.0    -45.0     -53.4    -53.4     miss, no OCV
d2d_req_credit    east   hold          110.0    110.0     77.5     77.5      89.7     89.7      miss, no OCV
d2d_ack0_valid    east   setup         136.2    136.2     64.4     64.4      87.2     87.2      miss, no OCV
d2d_ack0_valid    east   hold          59.3     59.3      36.7     36.7      43.6     43.6      miss, no OCV
d2d_ack2_data[0]  east   setup         -21.2    -21.2     -22.9    -22.9     -23.2    -23.2     miss, no OCV
d2d_ack2_data[0]  east   hold          120.2    120.2     80.3     80.3      94.5     94.5      miss, no OCV
ahb_hsel          north  setup         185.9    185.9     87.8     87.8      106.2    106.2     miss, no OCV
ahb_hsel          north  hold          171.2    171.2     101.8    101.8     126.7    126.7     miss, no OCV
ahb_haddr[11]     north  setup         325.0    325.0     155.6    155.6     204.1    204.1     miss, no OCV
ahb_haddr[11]     north  hold          168.5    168.5     101.9    101.9     126.8    126.8     miss, no OCV
ahb_hwdata[0]     north  setup         -106.6   -106.6    -66.5    -66.5     -81.4    -81.4     miss, no OCV
ahb_hwdata[0]     north  hold          169.7    169.7     93.9     93.9      119.4    119.4     miss, no OCV
cmd_ready         west   latest out    644.4    646.2     372.4    373.4     471.9    473.2     agrees
cmd_ready         west   earliest out  481.1    635.8     278.6    370.6     352.4    467.7     miss, latest arc only
disp_valid        west   latest out    885.8    886.0     572.9    573.0     683.1    683.2     agrees
disp_valid        west   earliest out  500.0    874.6     313.6    568.7     381.3    682.1     miss, latest arc only
disp_data[0]      west   latest out    539.5    540.2     315.5    315.8     396.0    396.4     agrees
disp_data[0]      west   earliest out  513.7    536.4     300.5    312.1     379.0    394.8     miss, latest arc only
be_wn_ready       south  latest out    623.5    624.6     376.4    377.0     466.9    467.6     agrees
be_wn_ready       south  earliest out  453.1    610.0     278.6    370.7     342.7    458.8     miss, latest arc only
l2_req_valid      south  latest out    801.6    802.8     482.9    483.4     598.9    599.7     agrees
l2_req_valid      south  earliest out  500.8    799.7     288.1    474.4     367.4    591.1     miss, latest arc only
l2_req_data[16]   south  latest out    494.4    495.7     278.0    278.6     356.0    356.9     agrees
l2_req_data[16]   south  earliest out  460.2    478.8     268.6    278.2     340.0    353.1     miss, latest arc only
l2_ack_ready      south  latest out    663.7    665.2     441.6    442.3     522.4    523.4     agrees
l2_ack_ready      south  earliest out  584.7    653.5     333.8    433.5     427.9    512.6     miss, latest arc only
d2d_req_valid     east   latest out    725.5    726.1     483.6    484.0     570.5    570.9     agrees
d2d_req_valid     east   earliest out  498.0    702.0     289.1    468.3     364.4    552.6     miss, latest arc only
d2d_req_data[0]   east   latest out    508.4    508.9     302.1    302.4     373.4    373.7     agrees
d2d_req_data[0]   east   earliest out  479.0    497.4     286.5    296.2     359.5    372.3     miss, latest arc only
d2d_ack1_ready    east   latest out    707.5    707.8     481.3    481.5     563.1    563.4     agrees
d2d_ack1_ready    east   earliest out  629.6    702.0     375.9    480.8     469.4    560.6     miss, latest arc only
ahb_hreadyout     north  latest out    522.0    522.4     286.3    286.5     372.7    372.9     agrees
ahb_hreadyout     north  earliest out  409.4    519.9     226.3    283.2     293.3    369.8     miss, latest arc only
ahb_hrdata[31]    north  latest out    500.1    500.5     279.1    279.2     356.9    357.1     agrees
ahb_hrdata[31]    north  earliest out  468.7    488.3     266.9    275.9     344.0    356.6     miss, latest arc only
================  =====  ============  =======  ========  =======  ========  =======  ========  =====================

Without OCV, setup and hold agree exactly and the latest clock to output
within 1.8 ps, which the check requires (3 ps). Two misses remain.

**No OCV in the model.** ``write_timing_model`` sets the SDC's derates
aside while it writes, so the model's margins are those of the block
without OCV. Derated by the top as any cell, the model's clock-to-output
still agrees within 1.9 ps, because the derate then covers the whole arc.
The setup and hold margins of a check arc are not derated, so with OCV the
model is optimistic at the inputs by up to 37.7 ps of setup and 24.8 ps of
hold at SS, and 25.8 and 14.8 ps at FF.

**Latest arc only.** The model gives each output one clock-to-output arc,
from the latest arrival at that port. The handshake outputs are gated by
the internal reset, so their latest path starts at the reset synchronizer
while the earliest starts at the output register. Sign-off's least output
setup slack, from ``u_core_reset.stage_q[1]`` to ``d2d_ack2_ready``, is one
such latest path. At a top that reads the model, hold at the block's
outputs is therefore optimistic by up to 255.1 ps at FF (``disp_valid``),
by 57 to 186 ps on the other handshake outputs of the table and by 9 to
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
29ab5cc (release 1.1), so no check's rejection of these faults is recorded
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

``make signoff`` wrote the views and their checks within 6 min 58 s of the
end of the final stage, with four threads a session. Neither the make job
count nor the length of each session is recorded. By the times of their
logs, the functional-mode SDC sessions and the three model sessions closed
34 to 40 s apart, and the shift-mode SDC sessions and the four SDC
read-backs 31 to 41 s apart.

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
