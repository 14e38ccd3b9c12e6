###############################
Putty-RBT integration notes
###############################

Putty-RBT is a flat hard block, one per die, placed under the die's bump
array with its pins on the four edges that face the units it talks to. It is
185.976 um wide and 132.840 um high (1.4 to 1), with eight
``fakeram_256x64`` surface-table banks and four ``fakeram7_64x28`` record
memories inside. The ports, formats and registers are specified in the
document "Putty-RBT interface".

The figures in sections 1 to 9 are those of the build of 01995d3 (release
1.5, run 42 in the run records), from its stages, its sign-off runs, the
block's own checks and its hand-off views. Section 10 gives the status of the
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
9,477 register and SRAM clock pins, with each corner's sign-off SPEF. It
judges the latest arrival against 350 ps and the skew, from earliest to
latest, against 80 ps. Its figures are listed below.

======  =========  ==========  =========  ==========  ===================
Corner  Earliest   Mean (ps)   Latest     Skew (ps)   SRAM clock pins
        (ps)                   (ps)                   (ps)
======  =========  ==========  =========  ==========  ===================
SS      278.3      312.3       345.0      66.7        278 to 340
TT      205.1      235.5       268.1      63.0        205 to 267
FF      163.3      191.9       225.1      61.8        163 to 225
======  =========  ==========  =========  ==========  ===================

The check passes in this build. The latest arrival is 345.0 ps at SS,
within the 350 ps limit, and the skew is at most 66.7 ps (SS), within 80 ps
at every corner. The swap stage gave the 34 clock gates and buffers that
drove registers later than 345 ps at SS, or fed such a driver, their SLVT
twins (specification, section 12.1). The earliest arrival is at an SRAM
clock pin at every corner, and the latest at a register at SS and TT and at
an SRAM clock pin at FF. The pins that set them are listed below.

======  ==============================================  ==============================================
Corner  Latest                                          Earliest
======  ==============================================  ==============================================
SS      ``u_lookup.g_bank[1].u_bank.a_access_q[9]``     ``u_lookup.g_bank[1].u_bank.u_sram.u_macro``
TT      ``u_lookup.g_bank[1].u_bank.a_access_q[9]``     ``u_lookup.g_bank[1].u_bank.u_sram.u_macro``
FF      ``u_lookup.g_bank[5].u_bank.u_sram.u_macro``    ``u_lookup.g_bank[1].u_bank.u_sram.u_macro``
======  ==============================================  ==============================================

Tree buffers are moved out of the routing channels and the hot spot. A moved
buffer of the last level whose leaf buffers lie more than 30 um away gets a
copy on the same input net, named with the suffix ``_split`` and placed
nearer those leaves, and each leaf takes the nearer of the two. In this build
six buffers are split in this way, ``clkbuf_5_8_0_core_clk``,
``clkbuf_5_9_0_core_clk``, ``clkbuf_5_19_0_core_clk``,
``clkbuf_5_25_0_core_clk``, ``clkbuf_5_30_0_core_clk`` and
``clkbuf_5_31_0_core_clk`` (the tree stage's log); five more had no place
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
core_clk    SS      570             290.7         26.7
core_clk    TT      570             219.6         22.6
core_clk    FF      570             179.2         23.3
fabric_clk  SS      63              267.8         15.8
fabric_clk  TT      63              200.6         11.6
fabric_clk  FF      63              162.2         9.4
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
output setup  SS      +21.5       ``u_core_reset.stage_q[1]`` to
                                  ``d2d_ack2_ready``
setup         SS      +15.3       ``u_regs.dbg_rec_entry[0]`` to
                                  ``u_regs.entry_q[5]``
hold          FF      +10.2       ``u_lookup.g_bank[6].u_bank.result_row[18]``
                                  to ``sram_wd_q[18]`` of the same bank
output hold   FF      +50.7       ``u_msg.l2_req_data[5]`` to
                                  ``l2_req_data[5]``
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
balance allows. In this build 8,266 of the 9,530 hops from one flop to the
next share a local clock driver. The chains, as ``build/stages/scan_chains.txt``
of the build lists them, are given below. Each SDFH flop inverts the bit it
shifts, and the lockup latch does not.

=======  ===========  ==========================================================
Chain    Flops        Content
=======  ===========  ==========================================================
0 to 2   1,193 each   core domain, by local clock driver
3 to 6   1,192 each   core domain, by local clock driver
7        1,192        1,113 core-domain flops by local clock driver, then the
                      lockup latch ``scan_lockup`` and the 79 fabric-domain
                      flops, ending on ``u_ahb.state_q[0]``
=======  ===========  ==========================================================

The lockup latch is transparent while the core clock is low and absorbs the
skew between the two trees in shift mode. The last chain ends on the AHB
state register, so that the flop that ``scan_out[7]`` leaves from does not
depend on placement. The block's own ``scan_shift`` check shifted 20,629 bits
through all 9,539 flops of the final netlist with no mismatch.

When a chain's ``scan_out`` port moves to a new last flop, the net of the
old last flop keeps its functional loads and is renamed
``scan_out_N_net`` by the restitching. In this build it renamed four such
nets (the tree stage's log does not name their chains), and the final stage
found none left to rename.

The scan stage leaves the eleven flops below out of the chains.

==============================================  ==================================
Flop                                            Reason given by the scan stage
==============================================  ==================================
``u_core_reset.stage_q[0]``, ``stage_q[1]``     asynchronous clear, no scan twin
``u_fabric_reset.stage_q[0]``, ``stage_q[1]``   asynchronous clear, no scan twin
``u_ahb.early_q``                               asynchronous clear, no scan twin
``u_bridge.core_reset_capture_q``               asynchronous clear, no scan twin
``u_bridge.u_request_sync.capture_q``           synchronizer's first stage
``u_bridge.u_acknowledge_sync.capture_q``       synchronizer's first stage
``u_bridge.u_core_reset_sync.capture_q``        synchronizer's first stage
``u_bridge.u_fabric_reset_sync.capture_q``      synchronizer's first stage
``u_bridge.u_reset_seen_sync.capture_q``        synchronizer's first stage
==============================================  ==================================

This is the list of the specification, section 7.3. The flops that sample
the other domain are ``u_bridge.core_reset_capture_q`` and the ``capture_q``
flops other than ``u_bridge.u_core_reset_sync.capture_q``, which is the
second flop of the core reset crossing. The later synchronizer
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
block's IR analysis models each bump as such a pad, with 240 feed points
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
virus       sign-off         6.78   6.33       8.61   21.72  56.34   78.06
            ``power``
virus       ``power_ratio``  6.65   6.25       8.07   20.97  29.03   50.00
workload    ``power_ratio``  6.40   4.63       3.30   14.34  29.07   43.41
==========  ===============  =====  =========  =====  =====  ======  ======

Sign-off's figure uses extracted wires. Its macro power is Liberty's figure
from an abstract model, to which sign-off adds the specification's budget of
3.0 mW for each ``fakeram_256x64`` and 0.8 mW for each ``fakeram7_64x28``.
The block's own ``power_ratio`` check estimates wires from placement, counts
the macros at Liberty's figure alone and compares the standard cells over
2,999 cycles of each testbench window. The virus draws 1.462 times the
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
VDD    12.0       1.91      ``u_cmd_in.g_record[1].u_record.u_macro`` at
                            (8.395, 61.584)
VSS    10.1       1.60      ``clkload3`` (a clock tree dummy load) at
                            (75.33, 18.36)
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
M2     103.4
M3     211.4
M4     135.8
M5     131.3
M6     73.2
M7     53.7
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
  by up to 40.0 ps of setup and 25.0 ps of hold at SS.
* The Liberty models give each output one clock-to-output arc, from the
  latest path. The earliest clock to output at the top is therefore too
  late, by up to 407.8 ps at SS, 316.0 ps at TT and 266.4 ps at FF in the
  model comparison that ``make views`` wrote for this build
  (``build/views/work/model_check.rst``; the run record "Hand-off views",
  section 4, describes the comparison). Hold into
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

Release 1.5 is commit 01995d3, signed off on its own build from a clean
checkout (run 42 in the run records). Its RTL bounds the wait of the debug reads under any
traffic and holds the register bridge across a core reset of any length (the
interface specification, sections 8.1, 9.2 and 9.3). The release sign-off
run of that build gives SIGNOFF PASS with 29 checks, and every own
check of the block passes, so the release is signed off. Setup at SS is
+15.3 ps in the functional mode, hold at FF is +10.2 ps, no pin exceeds the
slew limit, and the IR drop at the virus power of 78.06 mW is 1.91%
(12.0 mV) on VDD and 1.60% (10.1 mV) on VSS. The own ``clock_tree`` check,
read from sign-off's SPEF on the final database, passes against 350 ps and
80 ps with the core clock insertion below (earliest, mean and latest, then
the skew). The neighbours should build to the mean.

- SS 278, 312 and 345 ps, skew 67 ps
- TT 205, 236 and 268 ps, skew 63 ps
- FF 163, 192 and 225 ps, skew 62 ps

Release 1.4 (commit 8af02a9) and the earlier releases are superseded.
