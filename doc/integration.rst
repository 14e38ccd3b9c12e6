###############################
Putty-RBT integration notes
###############################

Putty-RBT is a flat hard block, one per die, placed under the die's bump
array with its pins on the four edges that face the units it talks to. It is
186.732 um wide and 133.380 um high (1.4 to 1), with eight
``fakeram_256x64`` surface-table banks and four ``fakeram7_64x28`` record
memories inside. The ports, formats and registers are specified in the
document "Putty-RBT interface".

The figures in sections 1 to 9 are those of the build of 5a2babb (release
1.2, commit 6cc75bf), from its stages, its release sign-off run, the block's
own checks and its hand-off views. Section 10 gives the status of the
release.

=============
1. Clocks
=============

``core_clk`` runs at 850 MHz (1.176 ns) and ``fabric_clk`` at 500 MHz
(2.000 ns), asynchronous to each other. Both enter at the middle of the north
edge, each into a root buffer beside its pin. The fabric clock serves only
the AHB-Lite port and the fabric side of the register bridge.

The specification limits the core clock insertion delay to 350 ps and its
skew to 80 ps. The command processor, the dispatcher and the L2 build their
clock trees to this insertion, so that their port timing holds. The block's
own ``clock_tree`` check takes the late arrival of the core clock at all
9,462 register and SRAM clock pins, with each corner's sign-off SPEF. It
judges the latest arrival against 350 ps and the skew, from earliest to
latest, against 80 ps. Its figures are listed below.

======  =========  ==========  =========  ==========  ===================
Corner  Earliest   Mean (ps)   Latest     Skew (ps)   SRAM clock pins
        (ps)                   (ps)                   (ps)
======  =========  ==========  =========  ==========  ===================
SS      269.3      301.4       341.1      71.8        269 to 341
TT      198.7      227.0       263.0      64.3        199 to 263
FF      158.4      184.9       218.2      59.8        158 to 218
======  =========  ==========  =========  ==========  ===================

The check passes in this build. The latest arrival is 341.1 ps at SS,
within the 350 ps limit, and the skew is at most 71.8 ps (SS), within 80 ps
at every corner. At every corner both the latest and the earliest arrival
are at SRAM clock pins. The macros that set them are listed below.

======  ==============================================  ==============================================
Corner  Latest                                          Earliest
======  ==============================================  ==============================================
SS      ``u_lookup.g_bank[2].u_bank.u_sram.u_macro``    ``u_lookup.g_bank[0].u_bank.u_sram.u_macro``
TT      ``u_lookup.g_bank[2].u_bank.u_sram.u_macro``    ``u_lookup.g_bank[0].u_bank.u_sram.u_macro``
FF      ``u_lookup.g_bank[2].u_bank.u_sram.u_macro``    ``u_lookup.g_bank[0].u_bank.u_sram.u_macro``
======  ==============================================  ==============================================

Tree buffers are moved out of the routing channels and the hot spot. A moved
buffer of the last level whose leaf buffers lie more than 30 um away gets a
copy on the same input net, named with the suffix ``_split`` and placed
nearer those leaves, and each leaf takes the nearer of the two. In this build
four buffers are split in this way, ``clkbuf_5_2_0_core_clk``,
``clkbuf_5_19_0_core_clk``, ``clkbuf_5_29_0_core_clk`` and
``clkbuf_5_31_0_core_clk`` (the tree stage's log); eight more had no place
for a copy outside the area and at least 20 um nearer their far leaves, and
stay whole.

The neighbours should build to the mean arrival at the block's port
registers. Sign-off measures it as listed below, together with the port
register farthest from it. Its limit on that distance is 58.8 ps on
``core_clk`` and 100 ps on ``fabric_clk``, and no port register exceeds it.

==========  ======  ==============  ============  ===================
Clock       Corner  Port registers  Mean arrival  Farthest from the
                                    (ps)          mean (ps)
==========  ======  ==============  ============  ===================
core_clk    SS      572             280.4         27.8
core_clk    TT      572             211.6         25.6
core_clk    FF      572             172.6         24.7
fabric_clk  SS      63              283.5         11.1
fabric_clk  TT      63              209.5         8.1
fabric_clk  FF      63              166.2         6.5
==========  ======  ==============  ============  ===================

=================
2. Port budgets
=================

The port timing assumes the external delays below. Each applies to the
inputs and to the outputs of its interface, and is counted from the mean
clock arrival at the block's registers (section 1). The hold side of
every budget is 0 ps. Sign-off's ``sdc`` check holds the constraints to these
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
register. The least slacks that sign-off measures in the functional mode are
listed below.

============  ======  ==========  ==============================================
Check         Corner  Slack (ps)  Path
============  ======  ==========  ==============================================
output setup  SS      +47.2       ``u_core_reset.stage_q[1]`` to
                                  ``d2d_req_valid``
setup         SS      +10.5       ``u_scoreboard.select_entry_q[0]`` to
                                  ``u_release.queue_q[109]``
hold          FF      +7.0        ``u_scoreboard.tag_q[504]`` to the scan
                                  input of ``u_scoreboard.tag_q[543]``
output hold   FF      +55.6       ``u_msg.l2_req_data[4]`` to
                                  ``l2_req_data[4]``
============  ======  ==========  ==============================================

=================
3. Pins
=================

The 576 signal pins sit on the edges below. The order and the position of
every pin are given in the document "Putty-RBT pin order".

=======  =====  ====  =========================================================
Edge     Layer  Pins  Ports
=======  =====  ====  =========================================================
west     M4     164   ``cmd_*`` above the record memories, ``disp_*`` below
                      them
south    M5     134   ``be_*`` in the west 45% of the edge, ``l2_*`` east of
                      them
east     M4     168   ``d2d_*``
north    M5     110   ``ahb_*`` in the west half, ``core_clk``,
                      ``fabric_clk``, ``core_rst_n`` and ``fabric_rst_n`` at
                      the middle, and ``die_id``, ``test_mode``, ``scan_en``,
                      ``scan_in`` and ``scan_out`` in the east half
=======  =====  ====  =========================================================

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
               core registers until the core is out of reset. A reset of
               any length is seen, and no register access made before it
               is performed after it.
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

The chains are restitched once the clock tree is built. The flops are taken
by local clock driver, with the drivers in a serpentine over bands of 20 um
from south to north, so that consecutive flops share a driver wherever the
balance allows. In this build 8,275 of the 9,515 hops from one flop to the
next share a local clock driver. The chains, as ``build/stages/scan_chains.txt``
of the build lists them, are given below. Each SDFH flop inverts the bit it
shifts, and the lockup latch does not.

=======  ===========  ==========================================================
Chain    Flops        Content
=======  ===========  ==========================================================
0 to 3   1,191 each   core domain, by local clock driver
4 to 6   1,190 each   core domain, by local clock driver
7        1,190        1,112 core-domain flops by local clock driver, then the
                      lockup latch ``scan_lockup`` and the 78 fabric-domain
                      flops, ending on ``u_ahb.state_q[0]``
=======  ===========  ==========================================================

The lockup latch is transparent while the core clock is low and absorbs the
skew between the two trees in shift mode. The last chain ends on the AHB
state register, so that the flop that ``scan_out[7]`` leaves from does not
depend on placement. The block's own ``scan_shift`` check shifted 20,596 bits
through all 9,524 flops of the final netlist with no mismatch.

When a chain's ``scan_out`` port moves to a new last flop, the net of the
old last flop keeps its functional loads and is renamed
``scan_out_N_net`` by the restitching. In this build it renamed six such
nets (the tree stage's log does not name their chains), and the final stage
found none left to rename.

The scan stage leaves the nine flops below out of the chains.

==============================================  ==================================
Flop                                            Reason given by the scan stage
==============================================  ==================================
``u_core_reset.stage_q[0]``, ``stage_q[1]``     asynchronous clear, no scan twin
``u_fabric_reset.stage_q[0]``, ``stage_q[1]``   asynchronous clear, no scan twin
``u_ahb.early_q``                               asynchronous clear, no scan twin
``u_bridge.u_request_sync.capture_q``           synchronizer's first stage
``u_bridge.u_acknowledge_sync.capture_q``       synchronizer's first stage
``u_bridge.u_core_reset_sync.capture_q``        synchronizer's first stage
``u_bridge.u_fabric_reset_sync.capture_q``      synchronizer's first stage
==============================================  ==================================

This is the list of the specification, section 7.3. The ``capture_q``
flops are the ones that sample the other domain. The later synchronizer
stages, such as ``u_bridge.u_request_sync.stage_q[0]`` and
``u_bridge.u_acknowledge_sync.stage_q[0]``, are scan flops, and so is
``u_epoch.stage_q[0]``, which is a stage of the message build.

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
block's IR analysis models each bump as such a pad, with 280 feed points
per rail. The specification, section 11.1, notes that a single feed point
per bump would exceed the block's drop limit. The pad centres are listed in
the document "Putty-RBT virus IR report", section 1.2.

6.2 Power
---------

The power of the two bench runs that matter for the supply is listed below
by group, in mW at SS. Registers are the sequential group and logic the
combinational group of the power report.

==========  ===============  =====  =========  =====  =====  ======  ======
Run         Source           Clock  Registers  Logic  Cells  Macros  Total
==========  ===============  =====  =========  =====  =====  ======  ======
virus       sign-off         6.65   6.31       8.91   21.87  56.35   78.22
            ``power``
virus       ``power_ratio``  6.52   6.22       8.32   21.06  29.03   50.09
workload    ``power_ratio``  6.28   4.61       3.31   14.19  29.07   43.26
==========  ===============  =====  =========  =====  =====  ======  ======

Sign-off's figure uses extracted wires. Its macro power is Liberty's figure
from an abstract model, to which sign-off adds the specification's budget of
3.0 mW for each ``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28``.
The block's own ``power_ratio`` check estimates wires from placement, counts
the macros at Liberty's figure alone and compares the standard cells over
2,999 cycles of each testbench window. The virus draws 1.484 times the
workload's standard-cell power, against the specification's 1.20. The die's
supply should be sized for the sign-off figure.

6.3 IR drop
-----------

The block's own static drop, from the bump pads to the cells, is limited to
3% at 1.25 times the virus power, which is 2.4% (15.1 mV) at the virus power.
The drop that sign-off measures at the virus power is listed below.

=====  =========  ========  ===================================================
Rail   Drop (mV)  Drop (%)  Worst point
=====  =========  ========  ===================================================
VDD    12.4       1.97      ``u_cmd_in.g_record[1].u_record.u_macro`` at
                            (8.395, 61.824)
VSS    8.64       1.37      ``u_cmd_in.g_record[3].u_record.u_macro`` at
                            (8.395, 81.504)
=====  =========  ========  ===================================================

The package, the bumps and the die above the block add their own drop to
these, so the die's budget for everything above the bump pads is the die's
total allowance less the block's 2.4%. The drop maps are in the document
"Putty-RBT virus IR report".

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
M2     105.3
M3     219.8
M4     138.9
M5     136.8
M6     75.6
M7     62.1
=====  ============

No layer up to M9 is left free above the block. The mesh straps cover 76% of
the block's area on M8 and 75% on M9, and die-level signals must be routed
around the block.

===========================
8. Estimates and kit limits
===========================

The following rest on estimates, on what the kit does not provide, or on
known limits of the views.

* The SRAM macros have a typical-corner view only. Their timing carries
  twice the derate of the standard cells (10% against 5%), and every timing
  figure and the Liberty view of the block that depends on them is an
  estimate.
* The SRAM power comes from the kit's abstract model plus the
  specification's budget, so the power and IR figures are estimates.
* The kit's technology LEF states no antenna rules. Sign-off's antenna check
  has nothing to judge, and the checks after global and detailed routing
  found no antenna net, so no antenna repair ran.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins without extracting devices, and the macros are black boxes
  with their LEF pins. Its DRC deck ran on 54 of the die's 266 windows.
* The LEF abstract carries obstructions on M1 to M9, not on M1 to M7 as
  first planned, because the power mesh fills M8 and M9. No die-level wire
  can cross the block.
* The Liberty models carry no OCV. Their setup and hold margins are those of
  the block without derates, so with OCV they are optimistic at the inputs
  by up to 36.8 ps of setup and 23.4 ps of hold at SS.
* The Liberty models give each output one clock-to-output arc, from the
  latest path. The earliest clock to output at the top is therefore too
  late, by up to 326.5 ps at SS, 258.5 ps at TT and 222.9 ps at FF in the
  model comparison of the run record "Hand-off views", section 4. Hold into
  the units behind the block's outputs must be timed flat, with the netlist
  and SPEF views.

====================
9. Hand-off views
====================

The views are built by ``make views`` from the final database into
``build/views/``, from a clean checkout with the installed tools, and
``make signoff`` builds them before it runs sign-off. None of them is
committed. Their checks are described in the run record "Hand-off views".

===============  ==========================================================
View             Content
===============  ==========================================================
GDS              layout of the routed block, with fill
LEF              abstract with pins, obstructions on M1 to M9 and the VDD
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

The RTL on main differs from release 1.3's in the register path: the debug
reads have a bounded wait under any traffic, and the register bridge holds
across a core reset of any length (the interface specification, sections
8.1, 9.2 and 9.3). Its layout has not been built to the end, so main is not
signed off, and the figures of this document are release 1.3's.

Release 1.3 is commit f8f15f9, signed off on the build of 4d62bcb, which
one uninterrupted ``make signoff`` made in a fresh clone (run 40 in the run
records). Both commits keep the flow of 5a2babb, the build of release 1.2
(commit 6cc75bf), and run 40 gave the same final DEF, netlist and views
(apart from the paths and commits in their headers) and the same sign-off
figures, so the figures of this document, taken from the build of 5a2babb,
are release 1.3's as well. Release 1.2 is commit 6cc75bf. Its figures come
from the build of 5a2babb, whose flow 6cc75bf leaves unchanged, because
6cc75bf changes only records and report scripts. The release sign-off run of that build gives SIGNOFF
PASS with 29 checks, and every own check of the block passes, so the
release is signed off. Setup at SS is +10.49 ps in the functional mode, hold
at FF is +7.03 ps, no pin exceeds the slew limit, and the IR drop at the
virus power of 78.22 mW is 1.97% (12.38 mV) on VDD and 1.37% (8.64 mV) on
VSS. The own ``clock_tree`` check, read from sign-off's SPEF on the final
database, passes against 350 ps and 80 ps with the core clock insertion
below (earliest, mean and latest, then the skew). The neighbours should
build to the mean.

- SS 269, 301 and 341 ps, skew 72 ps
- TT 199, 227 and 263 ps, skew 64 ps
- FF 158, 185 and 218 ps, skew 60 ps
