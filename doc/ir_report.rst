##############################
Putty-RBT virus IR report
##############################

Putty-RBT draws its current from VDD and VSS bumps that stand in a
checkerboard over the block and land on its M9 mesh. The mesh passes the
current down through M8 to M5 straps and the M2 and M1 rails to the cells
and the SRAM macros. This report gives the static drop of both rails under
the power virus, where it is worst, and what was left out of the analysis.

The tables between the markers of ``scripts/ir_report.py`` and the two drop
maps are generated from one sign-off run folder. They are made again from a
new run by one command, from the root of the checkout that made the run::

   $PYTHON_EXE scripts/ir_report.py build/signoff/NAME --build-commit COMMIT

``--build-commit`` names the commit of the build when the checkout has moved
on since the database was made. Every generated table names its run.

================================
1. Power grid and bumps
================================

1.1 Grid
--------

The grid is built by ``flow/scripts/power.tcl``. Its layers are listed
below. The pitch is that of one net, and each pitch holds one VDD and one
VSS strap.

=====  ============  ==========  ==========  ====================================
Layer  Direction     Width (um)  Pitch (um)  Use
=====  ============  ==========  ==========  ====================================
M1     horizontal    0.018       0.54        cell rails
M2     horizontal    0.018       0.54        rails over M1, joined to them
M5     vertical      0.120       2.7         core straps, 1.35 over the macros
M6     horizontal    0.288       2.7         core straps
M7     vertical      0.544       5.4         straps, shared with signals
M8     horizontal    1.6         4.0         mesh
M9     vertical      1.6         4.0         mesh, fed by the bump pads
=====  ============  ==========  ==========  ====================================

Vias join M1 to M2, M2 to M5, and each strap layer to the next. The SRAM
supply pins are horizontal M4 stripes, which the macro grid's M5 straps pick
up every 1.35 um and join to the core grid's M6. M5 and M6 stand at 2.7 um
over the whole core rather than only over the hot spot, because most of the
drop lies in the single-cut stacks from the rails to M5 and in M5 to M7. M7
stays at 5.4 um, since it also carries signals.

1.2 Bumps
---------

VDD and VSS bumps alternate on a 50 um grid centred on the die, so adjacent
bumps of either rail are 50 um apart. Each bump is modelled as a 16 um
landing pad that contacts every M9 strap crossing it over the whole overlap.
The sign-off sources are squares of the strap width that abut along each such
strap under the pad (``build/stages/VDD.feeds`` and ``VSS.feeds``). The
landing pad is a package assumption, and the integration notes state it. A
single feed point per bump would exceed the limit.

.. ir_report.py begin pads

The bump pads and feed points of the build of 5a2babb are listed below (build/stages/VDD.vsrc, VSS.vsrc and .feeds).

====  ====  ===========  =======================================================================================
Rail  Pads  Feed points  Pad centres (um)
====  ====  ===========  =======================================================================================
VDD   6     280          (18.4, 16.7), (18.4, 116.7), (68.4, 66.7), (118.4, 16.7), (118.4, 116.7), (168.4, 66.7)
VSS   6     280          (18.4, 66.7), (68.4, 16.7), (68.4, 116.7), (118.4, 66.7), (168.4, 16.7), (168.4, 116.7)
====  ====  ===========  =======================================================================================

.. ir_report.py end pads

================
2. Virus power
================

The power virus is the testbench run ``+test=virus``. It holds the
acknowledgments until the scoreboard is full, and then keeps it full while a
one-surface barrier and a notification enter in every cycle on all eight
banks and the four acknowledgment links stay busy, with toggling data on
every port. The run prints ``FIGURE virus_start_ns`` and
``FIGURE virus_end_ns`` around its steady traffic, and sign-off counts power
only between them, so the fill and the drain are left out. Sign-off
simulates the run on the final netlist without cell delays and computes the
power at the SS corner with extracted parasitics.

Sign-off counts each macro at its own Liberty power on the run's activity and
adds the specification's budget on top of it (3.0 mW for each
``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28``). This reading is
the more severe one, since the specification counts the budget alone, and it
stands. The two parts are shown apart below.

.. ir_report.py begin power

The power of the sign-off run build/signoff/release of checkout 6cc75bf on the build of 5a2babb is given below, averaged over the virus window from 1380 to 4908 ns, 3528 ns or 3000 core cycles. Sign-off counted 3528 ns of the run.

========================================  ==========
Group                                     Power (mW)
========================================  ==========
clock network                             6.65
sequential                                6.31
combinational                             8.91
standard cells                            21.87
macros, Liberty's own (12 instances)      29.15
macros, the specification's budget added  27.20
macros                                    56.35
total                                     78.22
========================================  ==========

.. ir_report.py end power

=================
3. Drop limit
=================

The specification allows a static drop of 3% per rail at 1.25 times the
virus power. A static drop is proportional to the current, so the limit at
the virus power itself is 3% / 1.25 = 2.4%, which is 15.12 mV of the SS
corner's 0.63 V on each rail. Sign-off judges each rail against 2.4% at one
times the virus power. The drop is taken from the bump pad to the cell pin,
with ideal sources at the feed points.

The specification splits the 15.1 mV into 4 mV in M8 and M9, 5 mV in M5 to
M7 and 6 mV in the rails and vias. The split is a design budget and is not
measured here, because the voltage files give the cell pins alone.

=================
4. Drop per rail
=================

.. ir_report.py begin drop

The static drop of each rail in the sign-off run build/signoff/release of checkout 6cc75bf on the build of 5a2babb is listed below, at the SS corner's supply with the virus power of section 2.

====  ==========  =========  =============  ==========  =========  ===========
Rail  Worst (mV)  Worst (%)  At 1.25 x (%)  Limit (mV)  Mean (mV)  Margin (mV)
====  ==========  =========  =============  ==========  =========  ===========
VDD   12.38       1.97       2.46           15.12       2.00       2.74
VSS   8.64        1.37       1.71           15.12       1.88       6.48
====  ==========  =========  =============  ==========  =========  ===========

.. ir_report.py end drop

The maps show the worst drop in each 1 um square of the die, from the cell
pins of the same run, on a scale from zero to the limit. Macros are drawn in
outline, with the bump pads of the rail, those of the other rail and the
hot-spot region. The numbered squares are the worst points of section 5.

.. figure:: ir_vdd.png
   :width: 640px

   VDD drop at virus power (build/signoff/rbt, build of 646eb30)

.. figure:: ir_vss.png
   :width: 640px

   VSS drop at virus power (build/signoff/rbt, build of 646eb30)

The worst VDD drop lies in the north strip above the bank array, under the
VSS bump at (68.4, 116.7), where the three nearest VDD pads are each about
50 um away. The checkerboard leaves every point under a pad of one rail at
that distance from the other rail's pads. The record memories at the west
edge come next on VDD and are the worst points on VSS. In the run of
section 2 each draws about 3.2 mW in 88 um2 at the edge of the mesh, with a
VSS bump beside them and the nearest VDD bump 36 to 46 um away.

=================
5. Worst points
=================

.. ir_report.py begin worst

The five worst points of each rail, at least 5 um apart, are listed below from the same run. A cell with a flat name is given the unit of the nearest cell that kept its hierarchical name (marked nearest).

=====  =========  =============  =================  =========================================================  ==================================================
Point  Drop (mV)  Place (um)     Floorplan          Cell                                                       Unit
=====  =========  =============  =================  =========================================================  ==================================================
VDD 1  12.38      (8.4, 61.8)    g_record[1] macro  ``u_cmd_in.g_record[1].u_record.u_macro``                  ``u_cmd_in.g_record[1].u_record`` (rbt_sram_64x28)
VDD 2  12.19      (71.3, 114.8)  north strip        ``clkload9``                                               ``u_lookup.g_bank[2].u_bank`` (rbt_bank), nearest
VDD 3  11.59      (66.0, 114.8)  north strip        ``u_lookup.g_bank[6].u_bank.u_access_q[0]$_SDFFCE_PN0P_``  ``u_lookup.g_bank[6].u_bank`` (rbt_bank)
VDD 4  11.53      (8.4, 71.9)    g_record[2] macro  ``u_cmd_in.g_record[2].u_record.u_macro``                  ``u_cmd_in.g_record[2].u_record`` (rbt_sram_64x28)
VDD 5  11.50      (76.8, 114.8)  north strip        ``u_lookup.g_bank[6].u_bank.u_valid_q$_SDFF_PN0_``         ``u_lookup.g_bank[6].u_bank`` (rbt_bank)
VSS 1  8.64       (8.4, 81.5)    g_record[3] macro  ``u_cmd_in.g_record[3].u_record.u_macro``                  ``u_cmd_in.g_record[3].u_record`` (rbt_sram_64x28)
VSS 2  7.35       (8.4, 51.4)    g_record[0] macro  ``u_cmd_in.g_record[0].u_record.u_macro``                  ``u_cmd_in.g_record[0].u_record`` (rbt_sram_64x28)
VSS 3  6.26       (8.4, 71.5)    g_record[2] macro  ``u_cmd_in.g_record[2].u_record.u_macro``                  ``u_cmd_in.g_record[2].u_record`` (rbt_sram_64x28)
VSS 4  5.85       (18.3, 84.8)   west strip         ``sram_clock_11``                                          ``u_cmd_in`` (rbt_cmd_in), nearest
VSS 5  5.67       (8.4, 61.4)    g_record[1] macro  ``u_cmd_in.g_record[1].u_record.u_macro``                  ``u_cmd_in.g_record[1].u_record`` (rbt_sram_64x28)
=====  =========  =============  =================  =========================================================  ==================================================

.. ir_report.py end worst

A macro's drop is read at its single supply terminal in the voltage file.
Flat synthesis keeps hierarchical names mainly on flops, clock gates and
macros, so other cells are given a unit by their nearest named neighbour.

=============
6. Hot spot
=============

The scoreboard, the acknowledgment matcher and the age matrix are the
densest and busiest logic, and the timing hot spot. The placement holds them
in the ``hot_spot`` region of the east region, centred on the midpoint of the
VDD bump at (168.4, 66.7) and the VSS bump at (118.4, 66.7), at no more than
the average density outside the macros (``flow/scripts/place.tcl``). The
region is kept in the database after placement.

.. ir_report.py begin hot

The hot-spot region, (128.0, 70.7) to (185.7, 123.9) um and (128.0, 9.5) to (185.7, 62.7) um, 6135 um2, is compared below with the whole core in the final DEF of the build of 5a2babb. The whole-core density is taken over the core outside the macros and their 2 um halos, and a pitch is the mean over the region, the macro grid aside.

=========================================  ========  ==========
Quantity                                   Hot spot  Whole core
=========================================  ========  ==========
cell density (taps, fill and decap aside)  53.8%     55.0%
M5 VDD strap pitch (um)                    2.62      2.67
M6 VDD strap pitch (um)                    2.66      2.68
M7 VDD strap pitch (um)                    5.76      5.43
M8 VDD strap pitch (um)                    3.95      3.98
M9 VDD strap pitch (um)                    4.12      4.01
=========================================  ========  ==========

.. ir_report.py end hot

The final densities include the clock tree and the hold, slew and port
buffers that were added after placement. The hot spot stays at or below the
average. It has the straps of the rest of the core and no more. The plan
asked for twice the M5 to M7 strap density above the hot spot. M5 and M6
now stand at twice the density of the first grid over the whole core
(section 1.1), and M7 is not doubled. The maps show the hot spot as the area of least
drop on both rails.

=====================
7. What is not known
=====================

The figures above rest on the following, and they are estimates.

* The SRAM macros have abstract views only. Their power is Liberty's
  figure from the kit's abstract model plus the specification's budget, and
  their current enters the grid at one supply terminal each.
* The activity comes from a simulation without cell delays, so glitch power
  is left out.
* The drop is static. Dynamic drop, from the current of one clock edge and
  the decap that the fill cells add, was not analysed.
* Current density and electromigration were not analysed. Sign-off does not
  judge them, and no check of its own was run on the segment currents in
  the run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``.
* The drop in the package, the bumps and the die above the block is not
  included. It adds to the block's drop.
* The split of the drop by layer group (section 3) was not measured.
