###############################
Putty-RBT integration notes
###############################

Putty-RBT is a flat hard block, one per die, placed under the die's bump
array with its pins on the four edges that face the units it talks to. It is
186.732 um wide and 133.380 um high (1.4 to 1), with eight
``fakeram_256x64`` surface-table banks and four ``fakeram7_64x28`` record
memories inside. The ports, formats and registers are specified in the
document "Putty-RBT interface".

Release 1.0 (commit a20a632) is signed off: its release run ends SIGNOFF
PASS. Sections 1 to 9 still give the figures of the build of commit 646eb30
unless a row says otherwise; the release figures are in the README and in
runs/closure.rst, section 10, and section 10 below lists what changed.

=============
1. Clocks
=============

``core_clk`` runs at 850 MHz (1.176 ns) and ``fabric_clk`` at 500 MHz
(2.000 ns), asynchronous to each other. Both enter at the middle of the north
edge, each into a root buffer beside its pin. The fabric clock serves only
the AHB-Lite port and the fabric side of the register bridge.

The specification limits the core clock insertion delay to 350 ps and its
skew to 80 ps. The command processor, the dispatcher and the L2 build their
clock trees to this insertion, so that their port timing holds. The core
clock insertion measured at the register and SRAM clock pins is listed
below, by ``scripts/checks/clock_tree`` with each corner's sign-off SPEF.

======  =========  ==========  =========  ==========  ===================
Corner  Earliest   Mean (ps)   Latest     Skew (ps)   SRAM clock pins
        (ps)                   (ps)                   (ps)
======  =========  ==========  =========  ==========  ===================
SS      287.2      316.3       390.3      103.1       310 to 376
TT      213.3      240.5       306.9      93.6        234 to 288
FF      171.4      197.6       259.0      87.6        190 to 238
======  =========  ==========  =========  ==========  ===================

The mean insertion meets the limit at every corner, and the skew misses it
at every corner. The latest pin is ``u_bridge.access_rdata[11]``, the
earliest ``u_lookup.slot_surface_q[3][92]``. The neighbours should build to
the mean arrival at the block's port registers, which sign-off measures as
294.6 ps at SS, 224.2 ps at TT and 184.4 ps at FF on ``core_clk``, with every
one of the 572 port registers within 50 ps of that mean.

=================
2. Port budgets
=================

The port timing assumes the external delays below. Each applies to the
inputs and to the outputs of its interface, and is counted from the mean
clock arrival at the block's registers (section 1). The hold side of every
budget is 0 ps. Sign-off's ``sdc`` check holds the constraints to these
figures.

======================================  =====  ==========  ========
Interface                               Edge   Clock       Budget
======================================  =====  ==========  ========
barrier command, release                west   core_clk    470 ps
write notification, L2 request, local   south  core_clk    530 ps
acknowledgment
die-to-die request, remote              east   core_clk    640 ps
acknowledgments
AHB-Lite                                north  fabric_clk  1,000 ps
resets, ``die_id``, scan and test       north  none        470 ps
======================================  =====  ==========  ========

Every driver is taken as ``BUFx2_ASAP7_75t_L`` and every load as 10 fF.
Every data input lands in a register and every output leaves from a
register, behind a port buffer. ``disp_ready`` and ``l2_req_ready`` drive
load enables directly and are the only inputs with logic ahead of their
register. At SS the least output slack is +22.1 ps (``disp_valid``, from the
core reset synchronizer) and the least setup slack inside is +6.1 ps.

=================
3. Pins
=================

The pins sit on the edges below, on M4 on the east and west edges and on M5
on the north and south edges. The order and the position of every pin are
given in the document "Putty-RBT pin order".

=======  ==============================================================
Edge     Ports
=======  ==============================================================
west     ``cmd_*`` above the record memories, ``disp_*`` below them
south    ``be_*`` in the west 45% of the edge, ``l2_*`` east of them
east     ``d2d_*``
north    ``ahb_*`` in the west half; ``core_clk``, ``fabric_clk``,
         ``core_rst_n`` and ``fabric_rst_n`` at the middle;
         ``die_id``, ``test_mode``, ``scan_en``, ``scan_in`` and
         ``scan_out`` in the east half
=======  ==============================================================

=====================
4. Resets and straps
=====================

4.1 Sequence
------------

``core_rst_n`` and ``fabric_rst_n`` are active low, assert asynchronously
and are released inside the block two clock edges of their own domain after
the pin rises. A reset pin should change between clock edges. Every ready
and valid output of the data ports falls as soon as the core reset pin
asserts, so no port takes a transfer while the logic behind it is in reset.
At power-up both resets are held low while both clocks run, and they may be
released in either order. After the core reset ends, a sweep clears every
bank in 256 cycles, and the core ready outputs rise within 270 cycles of the
first clock edge with the pin high. A beat presented in the first cycle of
ready high is taken.

4.2 One domain alone
--------------------

Either reset can be asserted alone. What each does is listed below, as the
interface specifies it in section 9.

=============  ==============================================================
Reset          Effect
=============  ==============================================================
core alone     Every core port is idle. Barriers not yet released,
               queued notifications and unsent requests are dropped, and
               so are credits returned during the reset. When it ends the
               reset number advances, the epochs, scoreboard, queues,
               counters and ERROR restart, the die-to-die credit count
               starts full at four, and the bank sweep runs. The AHB port
               keeps running, serves ID and BRIDGE, and answers ERROR to
               core registers until the core is out of reset.
fabric alone   The core and every core port keep running with no change.
               ``ahb_hreadyout`` stays high and address phases are ignored.
               An access in the bridge when the reset asserts may or may
               not take effect, and none is repeated. One access in the two
               edges before the internal reset ends is held and answered
               ERROR.
=============  ==============================================================

Because the credit count starts full, the core reset must last longer than
the die-to-die adapter needs to drain its buffer for this tracker.
Acknowledgments of requests sent before a core reset carry the old reset
number and are dropped. The reset number tells sixteen consecutive core
resets apart, so no acknowledgment may stay in flight across sixteen core
resets.

4.3 Strap
---------

``die_id`` gives the die number and must be stable whenever ``core_rst_n``
is high. The adapter must deliver the acknowledgments of die
(``die_id`` + K + 1) mod 4 on link ``d2d_ackK``, and the local L2 its own on
``l2_ack``.

==========
5. Test
==========

The block has full scan in eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The modes are listed below.

========== =====================================================================
Mode       Settings
========== =====================================================================
functional ``test_mode`` and ``scan_en`` tied or driven low
shift      ``test_mode`` high, which holds both internal resets released,
           ``scan_en`` high, and one 100 MHz scan clock on both ``core_clk``
           and ``fabric_clk``
========== =====================================================================

The chains, as stitched after global placement (``build/stages/scan_chains.txt``
of the build), are listed below. Each SDFH flop inverts the bit it shifts.

=======  ===========  ==========================================================
Chain    Flops        Content
=======  ===========  ==========================================================
0 to 4   1,191 each   core domain, in placement order
5, 6     1,190 each   core domain, in placement order
7        1,190        core domain, then the lockup latch ``scan_lockup`` and
                      the 79 fabric-domain flops at the tail
=======  ===========  ==========================================================

The lockup latch is transparent while the core clock is low and absorbs the
skew between the two trees in shift mode. ``scripts/checks/scan_shift``
shifted 20,595 bits through all 9,525 flops of the final netlist with no
mismatch. The reset synchronizers, the first stages of the clock-domain
crossings and the AHB early-capture flop stay outside the chains, as the
specification lists them in section 7.3.

=============
6. Power
=============

6.1 Rails and bumps
-------------------

The block has one supply pair, VDD and VSS, at 0.63 V at the SS corner. The
power grid assumes VDD and VSS bumps that alternate in a checkerboard on a
50 um grid centred on the block, six of each, so adjacent bumps are 50 um
apart. Each bump must provide a landing pad of 16 um that contacts every M9
strap crossing it over the whole overlap. This is a package assumption. The
block's IR analysis models each bump as such a pad, and a single connection
point per bump would exceed the block's drop limit. The pad centres are
listed in the document "Putty-RBT virus IR report", section 1.2.

6.2 Power
---------

The power of the two bench runs that matter for the supply is listed below.
The macros' power is Liberty's figure from an abstract model, to which
sign-off adds the specification's budget of 3.0 mW for each
``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28``.

==========  ============  =============  =========  ===========================
Run         Cells (mW)    Macros (mW)    Total      Source
                                         (mW)
==========  ============  =============  =========  ===========================
virus       21.16         56.36          77.52      sign-off ``power``, SS,
                                                    extracted wires
workload    13.53         29.07,         not        ``scripts/checks/power_ratio``,
                          budget aside   measured   SS, placement estimate
==========  ============  =============  =========  ===========================

The die's supply should be sized for the virus figure. The workload figure
counts the standard cells with wires estimated from placement and is not a
sign-off figure.

6.3 IR drop
-----------

The block's own static drop, from the bump pads to the cells, is limited to
3% at 1.25 times the virus power, which is 2.4% (15.1 mV) at the virus power.
Sign-off measures 13.7 mV (2.18%) on VDD and 8.6 mV (1.37%) on VSS. The
package, the bumps and the die above the block add their own drop to these,
so the die's budget for everything above the bump pads is the die's total
allowance less the block's 2.4%. The drop maps and worst points are in the
document "Putty-RBT virus IR report".

======================
7. Routing layers
======================

Signals inside the block use M2 to M7, M1 only inside the cells. M8 and M9
carry the power mesh (straps 1.6 um wide at 4 um per net) and no signal.
The routed signal wire is listed below by layer, from sign-off's ``routing``
check.

=====  ============
Layer  Wire (mm)
=====  ============
M2     99.7
M3     211.0
M4     135.2
M5     131.7
M6     69.2
M7     55.1
=====  ============

No layer up to M9 is left free above the block. The mesh covers 80% of M8
and M9, and die-level signals must be routed around the block.

===========================
8. Estimates and kit limits
===========================

The following rest on estimates or on what the kit does not provide.

* The SRAM macros have a typical-corner view only. Their timing carries
  twice the derate of the standard cells (10% against 5%), and every timing
  figure and the Liberty view of the block that depends on them is an
  estimate.
* The SRAM power comes from the kit's abstract model plus the
  specification's budget, so the power and IR figures are estimates.
* The kit's technology LEF states no antenna rules, so the antenna check has
  nothing to judge and no antenna repair was made.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins, and the macros are black boxes with their LEF pins.

====================
9. Hand-off views
====================

The views are built by ``make views`` from the final database into
``build/views/``, from a clean checkout with the installed tools. None of
them is committed.

===============  ==========================================================
View             Content
===============  ==========================================================
GDS              layout of the routed block, with fill
LEF              abstract with pins, obstructions on M1 to M7 and the VDD
                 and VSS pins on the M9 straps under the bump pads
Liberty          timing model of the block at SS, TT and FF
netlist          routed gate-level netlist, with and without the physical
                 cells (taps, fill and decap)
SPEF             extracted parasitics, one file per corner
SDC              constraints of the ``func`` and ``shift`` modes
===============  ==========================================================

The pin order is the document "Putty-RBT pin order", generated from the
final database, and the virus IR report is the document "Putty-RBT virus IR
report".

=============
10. Status
=============

Release 1.0 (commit a20a632) is signed off (SIGNOFF PASS, 29 checks). In
its build, setup at SS is +12.2 ps, hold +7.0 ps at FF in both modes, no
pin exceeds the slew limit, and IR drop is 2.09% on VDD and 1.36% on VSS at
77.51 mW. The block's own clock_tree check misses: core clock insertion
earliest, mean and latest 270, 300 and 370 ps at SS (spread 100 ps), 201,
227 and 290 ps at TT (88 ps), and 162, 185 and 244 ps at FF (82 ps),
against 350 ps and 80 ps. The neighbours should build to the mean.
The figures of sections 1 to 9 have not been renewed from this build.
