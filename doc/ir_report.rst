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

The bump pads and feed points of the build of 01995d3 are listed below (build/stages/VDD.vsrc, VSS.vsrc and .feeds).

====  ====  ===========  =======================================================================================
Rail  Pads  Feed points  Pad centres (um)
====  ====  ===========  =======================================================================================
VDD   6     240          (18.0, 16.4), (18.0, 116.4), (68.0, 66.4), (118.0, 16.4), (118.0, 116.4), (168.0, 66.4)
VSS   6     240          (18.0, 66.4), (68.0, 16.4), (68.0, 116.4), (118.0, 66.4), (168.0, 16.4), (168.0, 116.4)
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

The power of the sign-off run build/signoff/record on the build of 01995d3 is given below, averaged over the virus window from 1380 to 4908 ns, 3528 ns or 3000 core cycles. Sign-off counted 3528 ns of the run.

========================================  ==========
Group                                     Power (mW)
========================================  ==========
clock network                             6.78
sequential                                6.33
combinational                             8.61
standard cells                            21.72
macros, Liberty's own (12 instances)      29.14
macros, the specification's budget added  27.20
macros                                    56.34
total                                     78.06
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

The static drop of each rail in the sign-off run build/signoff/record on the build of 01995d3 is listed below, at the SS corner's supply with the virus power of section 2.

====  ==========  =========  =============  ==========  =========  ===========
Rail  Worst (mV)  Worst (%)  At 1.25 x (%)  Limit (mV)  Mean (mV)  Margin (mV)
====  ==========  =========  =============  ==========  =========  ===========
VDD   12.04       1.91       2.39           15.12       1.98       3.08
VSS   10.08       1.60       2.00           15.12       1.92       5.04
====  ==========  =========  =============  ==========  =========  ===========

.. ir_report.py end drop

The maps show the worst drop in each 1 um square of the die, from the cell
pins of the same run, on a scale from zero to the limit. Macros are drawn in
outline, with the bump pads of the rail, those of the other rail and the
hot-spot region. The numbered squares are the worst points of section 5.

.. figure:: ir_vdd.png
   :width: 640px

   VDD drop at virus power (build/signoff/record, build of 01995d3)

.. figure:: ir_vss.png
   :width: 640px

   VSS drop at virus power (build/signoff/record, build of 01995d3)

The worst VDD drop lies at the four record memories on the west edge, dense
loads at the edge of the mesh with the nearest VDD bump 36 to 46 um away.
The worst VSS drop lies in the south strip below the bank array, between
x 64 and 86 um, among clock, scrubber and bank cells beside the VSS pad at
(68.0, 16.4).

=================
5. Worst points
=================

.. ir_report.py begin worst

The five worst points of each rail, at least 5 um apart, are listed below from the same run. A cell with a flat name is given the unit of the nearest cell that kept its hierarchical name (marked nearest).

=====  =========  ============  =================  =========================================  ==================================================
Point  Drop (mV)  Place (um)    Floorplan          Cell                                       Unit
=====  =========  ============  =================  =========================================  ==================================================
VDD 1  12.04      (8.4, 61.6)   g_record[1] macro  ``u_cmd_in.g_record[1].u_record.u_macro``  ``u_cmd_in.g_record[1].u_record`` (rbt_sram_64x28)
VDD 2  11.51      (8.4, 71.6)   g_record[2] macro  ``u_cmd_in.g_record[2].u_record.u_macro``  ``u_cmd_in.g_record[2].u_record`` (rbt_sram_64x28)
VDD 3  10.91      (8.4, 81.6)   g_record[3] macro  ``u_cmd_in.g_record[3].u_record.u_macro``  ``u_cmd_in.g_record[3].u_record`` (rbt_sram_64x28)
VDD 4  10.82      (8.4, 51.6)   g_record[0] macro  ``u_cmd_in.g_record[0].u_record.u_macro``  ``u_cmd_in.g_record[0].u_record`` (rbt_sram_64x28)
VDD 5  8.17       (18.3, 74.2)  west strip         ``sram_clock_10``                          ``u_cmd_in`` (rbt_cmd_in), nearest
VSS 1  10.08      (75.3, 18.4)  south strip        ``clkload3``                               ``u_scrub`` (rbt_scrub), nearest
VSS 2  9.54       (80.4, 18.4)  south strip        ``_83887__part2``                          ``u_scrub`` (rbt_scrub), nearest
VSS 3  9.52       (70.1, 18.4)  south strip        ``wire231``                                ``u_cmd_in`` (rbt_cmd_in), nearest
VSS 4  7.62       (64.8, 18.4)  south strip        ``_49230_``                                ``u_lookup.g_bank[1].u_bank`` (rbt_bank), nearest
VSS 5  7.56       (85.6, 18.4)  south strip        ``_61576_``                                ``u_lookup.g_bank[2].u_bank`` (rbt_bank), nearest
=====  =========  ============  =================  =========================================  ==================================================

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
VDD bump at (168.0, 66.4) and the VSS bump at (118.0, 66.4), at no more than
the average density outside the macros (``flow/scripts/place.tcl``). The
region is kept in the database after placement.

.. ir_report.py begin hot

The hot-spot region, (128.0, 70.4) to (184.9, 122.8) um and (128.0, 10.0) to (184.9, 62.4) um, 5959 um2, is compared below with the whole core in the final DEF of the build of 01995d3. The whole-core density is taken over the core outside the macros and their 2 um halos, and a pitch is the mean over the region, the macro grid aside.

=========================================  ========  ==========
Quantity                                   Hot spot  Whole core
=========================================  ========  ==========
cell density (taps, fill and decap aside)  53.5%     54.8%
M5 VDD strap pitch (um)                    2.71      2.70
M6 VDD strap pitch (um)                    2.75      2.67
M7 VDD strap pitch (um)                    5.69      5.41
M8 VDD strap pitch (um)                    4.03      3.96
M9 VDD strap pitch (um)                    4.06      4.00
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
