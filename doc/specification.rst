#######################
Putty-RBT specification
#######################

============
1. Overview
============

Putty-RBT is the render-barrier and surface-state tracker of one die in a
four-die graphics processor. It holds the state of 2,048 surfaces, learns of
writes and first reads from the render back-end, and turns each barrier from
the command processor into the flush and invalidate requests that its
surfaces need on the four dies. It releases the barrier's draw tag to the
draw dispatcher when every request it waits on has been acknowledged. Every
die has its own tracker, and ``die_id`` tells it which die it sits on.

The block is flat, in ASAP7, with about 50,000 instances and twelve SRAM
macros. What is seen at its ports and registers is specified in the document
"Putty-RBT interface", which this document does not repeat. The main figures
are listed below.

==============================  ==============================================
Item                            Value
==============================  ==============================================
core clock                      850 MHz (1.176 ns), ``core_clk``
fabric clock                    500 MHz, asynchronous, AHB-Lite only
scan shift                      100 MHz, ``scan_clk`` on both clock ports
corner for setup                SS, 0.63 V, 100 C, with OCV
surfaces                        2,048 in eight banks of 256 x 64 bits
scoreboard                      SB_DEPTH entries in flops, 40 built,
                                24 to 40 accepted
sustained rates                 one lookup, one notification and four
                                acknowledgments per cycle, one release
acknowledgment to release       six cycles at most
macros                          8 x ``fakeram_256x64``, 4 x ``fakeram7_64x28``
==============================  ==============================================

=========================
2. Block diagram
=========================

A barrier enters at the west edge and is queued, given a scoreboard entry and
recorded. Its surfaces are looked up one per cycle in the eight banks, and the
results are merged into the barrier's entry at finalize. The epoch unit
gathers the new requests that the lookups ask for and sends them to the L2 at
the south edge and to the die-to-die adapter at the east edge. The
acknowledgments return on four links, clear the pending bits of the entries,
and the age arbiter passes the oldest ready barrier to the release queue at
the west edge. Notifications enter at the south edge and update the banks in
their order with the lookups. The AHB-Lite subordinate at the north edge
reaches the core registers through a handshake bridge.

The units are one module each. The flop counts are estimates at a
scoreboard depth of 32.

==================  ==================================================  =======
Unit                Function                                            Flops
==================  ==================================================  =======
``rbt_cmd_in``      command port, two-beat barrier queue, allocation,   420
                    record write and debug read, count error
``rbt_lookup``      lookup sequencer, bank scheduler, result            700
                    crossbar, finalize, debug table read, sweep
``rbt_bank`` (x8)   SRAM wrapper, SRAM input registers, D register,     8 x 300
                    update logic, forwarding, U and last-written
                    registers
``rbt_notify``      notification port and four-entry queue with order   200
                    numbers
``rbt_scrub``       row pointers, pass tracking, floors, urgent flag    110
``rbt_epoch``       ``cur`` and ``done``, due flags, pacing, alias      160
                    stall, reset number, request events
``rbt_scoreboard``  entries, acknowledgment matcher, allocation, free   2,400
``rbt_age_arb``     age matrix, oldest ready select                     500
``rbt_ack_in``      four link registers, reset number, source and       140
                    window checks
``rbt_msg``         L2 request queue and port, die-to-die queue,        400
                    credits and port
``rbt_release``     four-entry release queue, dispatcher port           140
``rbt_ahb``         AHB-Lite subordinate, early capture, ID, BRIDGE     950
``rbt_bridge``      toggle handshake, held bus, reset crossings         (above)
``rbt_regs``        core registers, counters, debug sequencing          (above)
wrappers            ``rbt_sram_256x64``, ``rbt_sram_64x28``,            none
                    ``rbt_clock_gate``, ``rbt_sync``,
                    ``rbt_reset_sync``
==================  ==================================================  =======

=========================
3. Surface-table pipeline
=========================

3.1 Stages
----------

Every bank access is a read, an update and, for lookups and notifications, a
write-back. The SRAM clock edge is a stage of its own, because the macro
registers its address on the clock and its output must be registered before
any logic. An access granted in cycle t passes the stages below.

=====  =======  =============================================================
Stage  Cycle    Action
=====  =======  =============================================================
R      t        the scheduler grants the bank, and the SRAM input registers
                (address, chip enable) load at the end of t
A      t + 1    the SRAM reads at the end of t + 1
D      t + 2    the SRAM output is loaded into the D register
U      t + 3    the bank's update logic computes the new row, and the U
                register loads at the end of t + 3
W      t + 4    the SRAM input registers load address, data and write
                enable at the end of t + 4, taking the bank slot of t + 4
none   t + 5    the SRAM writes at the end of t + 5
=====  =======  =============================================================

The update logic sits in ``rbt_bank``, so that forwarding stays local to the
bank and every forwarding source is a register. It takes ``cur`` and
``done`` as broadcast by the epoch unit in the U cycle. ``rbt_lookup`` keeps
the sequencing, scheduling, result crossbar and finalize.

3.2 Forwarding
--------------

The U stage takes its input row from the first matching source below, newest
first, and otherwise from the D register. These are the only bypasses.

========  ==========================================  =====================
Priority  Source                                      Holds the row of
========  ==========================================  =====================
1         U register                                  the access granted at
                                                      t - 1, same row
2         SRAM input write register                   the access granted at
                                                      t - 2, if it writes
3         last-written register                       the row written at the
                                                      end of t + 2 (access
                                                      granted at t - 3)
========  ==========================================  =====================

An access granted at t - 4 cannot exist on the same bank, since its
write-back holds the slot of t. An access granted at t - 5 or earlier has
written the SRAM by the end of t, before the read of t + 1. These three
sources therefore cover every older access that the SRAM read misses.
Lookups and notifications always write back, scrubs write only when a bit
changes and debug reads never write.

3.3 Scheduler and order
-----------------------

The scheduler in ``rbt_lookup`` decides the slot of each bank in every cycle.
The priority is a write-back, an urgent scrub, notifications and lookups in
their order, a debug read, and a scrub that is not urgent. A debug read that
has waited 15 cycles after the sweep keeps notifications and lookups off its
bank until it is granted, so traffic in every free slot cannot hold the AHB
bus in wait states. The bank then has at most a few write-backs and urgent
scrubs ahead of the read, because an urgent scrub takes no two slots in a
row and each write-back follows a grant four cycles earlier. The record
memories are shared in the same way: a record read takes them in a cycle
without allocation, and one that has waited 15 cycles holds allocation back
for one cycle. A notification
takes an order number when it is taken at its port, and a barrier takes one
when its scoreboard entry is allocated. A notification taken in the same
cycle as an allocation gets the older number. The order rules as seen at the
ports are given in "Putty-RBT interface", section 6.

Ordering barriers at allocation rather than at the port keeps the order
acyclic. A barrier waiting in the command queue for an entry has no number
yet, so it can block nothing, and the notification queue keeps draining while
the scoreboard is full. Among numbered items the oldest can always proceed
once its bank is free, so the scheduler cannot deadlock. A lookup waits on
bank b only for older queued notifications to bank b, and a notification
waits on bank b only for lookups of older barriers still due on bank b, so
each bank sees its accesses in order.

The notification port register is backed by a skid entry, and
``be_wn_ready`` falls when the queue cannot take two more. A notification
accepted in the cycle in which ready falls therefore still finds room.

After a core reset the sweep writes zero to every row of every bank, all
banks in parallel, in 256 cycles (one per row). No core port is ready until it
has ended.

==================
4. Epoch protocol
==================

4.1 State and requests
----------------------

For each die d the epoch unit keeps ``cur[d]`` (the epoch of the next
request), ``done[d]`` (the last acknowledged epoch), the due and
invalidate-due flags, and takes ``floor[d]`` from the scrubber. After a core
reset ``cur`` is 1, ``done`` and ``floor`` are 0. Requests to a die write
back that die's writes up to their epoch, and the invalidate flag also clears
its read caches. A die acknowledges in order, so ``done[d]`` takes each
accepted epoch.

Each lookup result reaches the epoch unit exactly two cycles after its U
cycle, tagged with the ``cur[d]`` that U used. A result that needs a new
request for die d and carries a tag equal to the present ``cur[d]`` sets due
(and invalidate-due when it invalidates). A request event decided in cycle c
issues every due die that is not stalled. It absorbs the flags, including
those of results arriving in c, and advances ``cur[d]`` at the end of c. The
message is built in cycle c + 2. A result whose U cycle came before the end of
c saw the old ``cur[d]``, so it arrives by c + 2 at the latest with the issued
epoch as its tag. Such results in c + 1 and c + 2 add their invalidate flag to
the message and set no new due. Pacing keeps the window c to c + 2 of one
event clear of the next.

A die is stalled by a full L2 request queue, by the lack of a die-to-die
credit, or by the alias rule of section 4.3. It keeps its flags for a later
event.

4.2 Finalize and match
----------------------

When its last lookup result arrives, a barrier finalizes. The entry records,
for each die, the covering maximum of its lookups' targets (the target
nearest to ``cur[d]`` going back), the wait mask, and a pending bit where the
target is not covered by ``done[d]``, including an acknowledgment accepted in
the same cycle. The acknowledgment matcher compares each accepted
acknowledgment with the target of every finalized entry for its die in one
cycle and clears the pending bits that it covers. The window check runs in
parallel with the match and qualifies the clear.

The reset number is four bits held in flops without reset. It advances when
the core reset ends, every request carries it, and acknowledgments that echo
another number are dropped. An acknowledgment of a request sent before a core
reset can thus never clear an entry made after it, unless sixteen core resets
have passed while it was in flight.

4.3 Covered rule and alias limit
--------------------------------

Epoch a covers epoch t when (a - t) mod 1024 is below 512. The rule is exact
when a and t lie less than 512 apart in true order. Every epoch that the
tracker compares lies in the range from ``floor[d]`` to ``cur[d]``.

* A stamp is a value of ``cur[d]`` when written. A scrub pass that starts
  with ``done[d]`` = f clears every writer or pending bit whose stamp is
  covered by ``done[d]`` at its visit. When the pass ends, every live stamp is
  therefore later than f, and f becomes ``floor[d]``.
* A target is a live stamp or ``cur[d]``, and an acknowledgment in the
  window lies between ``done[d]`` and ``cur[d]`` - 1.

The epoch unit stalls an issue that would make ``cur[d]`` - ``floor[d]``
exceed 511. Any two epochs in the range then differ by at most 511, below the
half range of 512, so every comparison is exact. A span of 511 is the largest
for which this holds. The window of outstanding epochs is at most 510.

4.4 Scrub, pacing and margins
-----------------------------

The scrubber keeps one row pointer per bank. A pass ends when all eight banks
have visited all 256 rows. At the start of a pass it records ``done[d]`` of
every die, and this record becomes ``floor[d]`` when the pass ends. The floor
in force can therefore be up to two passes old.

A request event occurs at most once every 8 cycles, so ``cur[d]`` advances by
at most 128 in 1,024 cycles. All barriers that finalize between two events
share one request per die, so at one lookup per cycle about eight lookups
share each request.

In the sustained workload a lookup and a notification per cycle take four of
the eight bank slots (read and write-back each), and a scrub that is not
urgent gets the rest. With traffic spread over the banks a pass then takes
about 512 cycles, and the floor lags ``cur`` by at most 1,024 cycles, 128
epochs, plus the epochs still unacknowledged. This stays below the urgent
threshold of 256 unless acknowledgments lag by more than about 1,000 cycles.

A bank kept busy in every cycle would stop its pointer. The scrub is urgent
while ``cur[d]`` - ``floor[d]`` is at least 256 for any die, and then takes
one slot in every two cycles of each bank. A bank's own write-backs come
first, so in a bank kept busy by lookups a row can take four cycles and a
pass up to 1,024 cycles. From the onset the running pass and the next one
then take up to 2,048 cycles, in which ``cur[d]`` rises by up to 256, so
``cur[d]`` - ``floor[d]`` can reach the alias limit of 511 while one die
holds its acknowledgments back. The alias stall then holds issue until the
floor moves (``test=epoch`` reaches it). After the second pass the floor is
a ``done[d]`` recorded within one pass of the onset, and urgency ends when
fewer than about 190 epochs are unacknowledged.

=================================
5. Scoreboard and release path
=================================

Each of the SB_DEPTH entries holds valid, finalized and issued bits, the draw
tag, the wait mask, four 10-bit targets and four pending bits. Allocation
takes the lowest free entry. The free vector is registered, so an entry freed
in one cycle is offered in the next. The age arbiter keeps an age matrix of
SB_DEPTH x (SB_DEPTH - 1) / 2 bits, set at allocation.

The path from acknowledgment to release is listed below.

=====  ===================================================================
Cycle  Action
=====  ===================================================================
0      the acknowledgment is registered at its port
1      window check in parallel with the match, pending bits clear, ready
       bit registered
2      the age arbiter selects the oldest ready entry that is not issued
       and marks it issued
3      the tag moves from the scoreboard flops to the release queue and
       the entry is freed
4      the entry can be allocated again
5      ``disp_valid`` is high, at the latest
=====  ===================================================================

The issued bit keeps a selected entry from being selected again while its tag
is on its way. The arbiter selects only while the release queue has room for
every selection in flight. ``disp_ready`` drives the load enable of the
release output register directly. The release reads the tag from the copy in
the scoreboard flops, because a single-port record memory cannot serve an
allocation and a release in one cycle. A barrier with a count of 0 finalizes
at allocation without a pending bit.

============
6. Memories
============

The macros are listed below. Both have a typical view only, so figures that
depend on them are estimates and their timing carries a 10% derate. Their
outputs are registered before any logic.

==================  =====  ==============  =========  =====================
Macro               Count  Size (um)       Power      Use
==================  =====  ==============  =========  =====================
``fakeram_256x64``  8      16.72 x 42.0    3.0 mW     surface-table banks
``fakeram7_64x28``  4      14.63 x 6.0     0.8 mW     barrier records
==================  =====  ==============  =========  =====================

The power is counted at one access per cycle. Each record is 112 bits (tag,
count and eight surface numbers), split over the four record memories by
entry. The records are written at allocation and read only by the debug view.
The kit gives ``fakeram7_64x28`` an empty stub, so the project keeps a
behavioural model of it for simulation (a write replaces the word, a read
returns the old word, and the output holds while chip enable is low).

=======================
7. Clocks and resets
=======================

7.1 Domains
-----------

The core domain holds every data port and all tracking logic. The fabric
domain holds only the AHB-Lite subordinate, the fabric registers and the
fabric side of the bridge, in the north strip. The two clocks are
asynchronous.

Each reset asserts asynchronously and is released through a two-flop reset
synchronizer. Every other flop has a synchronous reset from the synchronized
internal reset, because ASAP7 scan flops have no asynchronous reset. Every
ready and valid output of a domain is gated by its internal reset, so it falls
as soon as the pin asserts.

7.2 Bridge
----------

Core registers are reached through a request toggle (fabric to core) and an
acknowledge toggle (core to fabric). The address, write data and write flag
are held stable in a bus register while the toggles cross, and this held bus
is never cleared.

The core takes the internal fabric reset through two plain flops on its own
clock, used synchronously, including assertion. The request toggle's
synchronizer has three flops, one more than that reset path, so a fabric
reset reaches the core before the toggle change that it causes, and a fabric
reset cannot start a phantom access in the core.

The fabric side takes the core reset through three flops. The first is
cleared by the ``core_rst_n`` pin, so a pulse shorter than a fabric cycle is
still seen, and it then samples the internal core reset, so the fabric side
is released only after the core. Two plain flops follow it, because the clear
changes the first flop between clock edges. The acknowledge toggle's
synchronizer also has three flops, and the core clears that toggle at least
one core edge before its internal reset ends, so the fabric side never sees
the old toggle once the core is shown out of reset. Either reset clears both
toggles, and a core reset ends a waiting access with ERROR on the fabric
side. The fabric side answers ERROR to core registers until the core reset
crossing shows the core out of reset, which BRIDGE[0] reports.

A core reset can end before the fabric side has cleared its request toggle,
and the core would then see the toggle of the last access as a new request.
The fabric side therefore holds a flag high from the edge at which it clears
its request toggle for a core reset (or during a fabric reset) until it sees
the core out of reset, and the core takes it through three flops. After its
reset the core takes no request until it has seen the flag rise and fall,
which is at least one fabric edge after the toggle was cleared. The access
held from before the reset is thus neither performed again nor taken for the
next access.

An address phase that completes in the two cycles in which the internal
fabric reset is still asserted after the pin rises would be lost but answered
OKAY. A capture flop, cleared only by the raw ``fabric_rst_n``, records it.
The access gets wait states until the internal reset ends and then an ERROR.

7.3 Flops outside scan
----------------------

The flops below are not scanned. Every other flop is a scan flop.

============================================  ========  ==================
Flops                                         Domain    Count
============================================  ========  ==================
core reset synchronizer                       core      2
fabric reset synchronizer                     fabric    2
AHB early-capture flop                        fabric    1
first stage of the request toggle             core      1
synchronizer (three stages)
first stage of the acknowledge toggle         fabric    1
synchronizer
first stage of the fabric reset crossing      core      1
first stage of the fabric side's reset flag   core      1
first two stages of the core reset crossing   fabric    2
(the first cleared by ``core_rst_n``)
============================================  ========  ==================

=================
8. Clock gating
=================

Clock gates are inferred in synthesis for every register group with an
enable, using ``ICGx1_ASAP7_75t_L`` with its test enable on ``scan_en``.
Where a gate is written explicitly it goes through ``rbt_clock_gate``. The
enable of every gated group includes the synchronous reset, so a reset reaches
gated flops and none stays unknown after it.

=========
9. Test
=========

The block has full scan with SDFH flops in eight chains, balanced to within
one flop. They are stitched after global placement in placement order and
reordered after the clock tree, so that consecutive flops share a local clock
driver where the balance allows. The fabric
domain's flops sit at the tail of one chain behind a lockup latch that is
transparent while the core clock is low, to absorb the skew between the two
clock trees. ``scan_out`` is tied low in the RTL.

The modes are listed below.

=======  ========================================  =========================
Mode     Clocks                                    Settings
=======  ========================================  =========================
func     ``core_clk`` 1.176 ns, ``fabric_clk``     ``test_mode`` 0,
         2.000 ns, asynchronous                    ``scan_en`` 0
shift    ``scan_clk`` 10.0 ns on both clock ports  ``test_mode`` 1 holds the
                                                   reset synchronizers
                                                   released, ``scan_en`` 1
=======  ========================================  =========================

==============
10. Floorplan
==============

10.1 Outline
------------

The outline is a rectangle 1.4 times as wide as high, at 52% starting
utilization of cells and macros over the core. It is computed from the
measured area at RTL freeze. For the estimate of section 13 (about 7,200 um2
of cells and 5,970 um2 of macros) the core is about 25,300 um2. The
coordinates below are given for the planned die of 186 x 133 um and scale with
the outline. The origin is the south-west corner.

10.2 Regions
------------

The regions follow the data flow.

=============  ===================  ===========================================
Region         Place (um)           Content
=============  ===================  ===========================================
west strip     x 0 to 22            command port, barrier queue, allocation,
                                    release queue, dispatcher port, the four
                                    record memories with pins facing east
bank array     x 22 to 129,         eight banks in two rows of two facing pairs
               y 18 to 114
south strip    y 0 to 18            notification port and queue, message unit,
                                    L2 ports
east region    x 129 to 186         finalize on its west side, scoreboard and
                                    age arbiter in the middle, epoch unit,
                                    acknowledgment registers and die-to-die
                                    port on the east edge
north strip    y 114 to 133         AHB subordinate, bridge, registers, clock
                                    root, reset synchronizers, scan ports
=============  ===================  ===========================================

Each pair of banks places the west macro in MY and the east macro in R0, so
their pins face a 16 um channel between them. The channel holds both banks'
registers and the hold buffers of their SRAM inputs. The backs of adjacent
pairs are 4 um apart, the two rows are 8 um apart, and every macro has a 2 um
halo. No other orientation is used, because the M4 pins and power stripes of
the macros must stay horizontal.

The array fits its region. A row is two pairs of 16.72 + 16 + 16.72 um plus
4 um between backs and 2 um halos at both ends, 106.9 um of the 107 um
available. The two rows of 42 um with the 8 um gap and the halos need 96 um,
exactly the height from y 18 to 114. Each channel has 12 x 42 um of placeable
area after the halos, about 500 um2. It must take about 600 flops (216 um2)
and the hold buffers of both banks (about 54 um2). The bank update logic,
about 110 um2 for a pair, is not bound to the channel and may fill the
remaining channel area and the row gap. The floorplan check reports the
channel utilization after placement and hold repair.

The results of the U stage cross the banks on M5 to M7 to the west side of
the east region and do not cross the scoreboard.

10.3 Pins
---------

The pins are placed on the edges below.

=======  ==============================================================
Edge     Ports
=======  ==============================================================
west     ``cmd_*``, ``disp_*``
south    ``be_*``, ``l2_*``
east     ``d2d_*``
north    ``ahb_*``, clocks, resets, ``die_id``, ``scan_*``,
         ``test_mode``
=======  ==============================================================

===============
11. Power grid
===============

11.1 Structure
--------------

The grid layers are listed below. Signals use M1 to M7 only.

=========  ================================================================
Layers     Use
=========  ================================================================
M1, M2     standard-cell rails
M5, M6     straps, with a macro grid of M5 over the banks' M4 stripes
M7         strap layer of the mesh, shared with signals
M8, M9     mesh fed from the bumps
=========  ================================================================

VDD and VSS bumps alternate in a checkerboard on a 50 um grid centred on the
die, so adjacent bumps are 50 um apart. On the planned die the grid has four
columns (x 18, 68, 118 and 168 um) and three rows (y 16.5, 66.5 and 116.5 um),
six bumps per rail. Each bump is modelled as a 16 um landing pad that
contacts every M9 strap crossing it over the whole overlap. The sign-off
sources are squares of the strap width that abut along each such strap under
the pad. A single feed point per bump would exceed the limit, so the landing
pad is a package assumption stated in the integration notes.

11.2 IR budget
--------------

The limit is a static drop of 3% per rail at 1.25 times the power-virus
power. Static drop scales with current, so this is 2.4% at virus power, or
15.1 mV per rail at the SS corner's 0.63 V. The drop accumulates along the
whole path from bump to cell ("Electrical Checks and IR Drop", section on
voltage drop on a sample segment), so the budget is split by layer group.

=====================  =========
Layers                 Budget
=====================  =========
M8, M9                 4 mV
M5 to M7               5 mV
rails and vias         6 mV
total                  15 mV
=====================  =========

The estimated power is 27.2 mW of macros and 10 to 20 mW of cells, about
1.9 W/mm2 on average, with the banks as the densest macro load. The scoreboard,
matcher and age matrix are the densest and busiest cells and the timing hot
spot. They are placed between a VDD and a VSS bump at a local density no
higher than the average outside the macros (about 45%). The M5 to M7 straps
above them stand at the core's pitch (2.7 um on M5 and M6, 5.4 um on M7),
like those elsewhere, and the IR limit is met with them. The region spans
the east region and is split
by an 8 um band that carries the bank array's row gap across it, so that the
clock tree's branches can run in that band (section 12); the two boxes hold
the area that the average density needs. The band is blocked during global
placement, so that logic does not pack into it, and opened for the tree. Their highest-current cells are
spread over the region rather than packed at its centre. A load spread along a strap fed from
both ends drops half as much as the same load at its middle ("IR-drop aware
cell placement", section on a one-dimensional model of a power strap). That
reference assumes edge pads, and with bumps the same rule is applied between
neighbouring bumps.

The sign-off IR analysis uses the ``+test=virus`` activity. The virus fills
the scoreboard and keeps every bank and acknowledgment port busy with toggling
data, and it must draw at least 20% more standard-cell power than the
``+test=workload`` run. Measured drops are recorded in runs/.

=================
12. Clock tree
=================

The core clock enters at the north edge. The root buffer sits in the north
strip, and the branches run along the north and south strips and the row gap.
No clock buffer above the leaf level is placed in a pair channel or in the
hot spot. The tree is built with M5 wire parasitics and LVT buffers, aiming at
300 ps insertion and 60 ps skew against the limits of 350 ps and 80 ps. The
margin of 50 ps and 20 ps is kept for OCV and for the SRAM clock pins. These
pins are taken off the tree before clock tree synthesis and attached to the
register tree after it, each through a BUFx12 beside the pin, fed from the
nearest leaf net of the macro's own input registers or, where that net's
driver is more than 20 um away, from the nearest leaf net of the core tree.
A longer feed wire loads its leaf buffer and makes the macro the latest pin
of the tree. The fabric clock tree serves only the north strip.

The tree is balanced twice. The tree stage puts a BUFx2 in front of each
local driver (clock gate or register group buffer) whose registers see the
clock more than 15 ps before the mean on the placement estimate. That
estimate reads the tree's wires in the bank array's row gap too kindly: the
gap is the only way between the bank rows, and its clock wires take detours
on the global route, which made one group there 48 ps later than estimated.
The global-route stage therefore balances once more on the routed wires,
before its timing repair: a BUFx2 in front of each local driver whose
registers are more than 10 ps early, in up to two rounds, each routed
incrementally.

In shift mode one clock drives both ports. The fabric tree serves few
registers and is about 140 ps shorter than the core tree, and every path
between the two would pay for that skew with hold buffers. The tree stage
therefore puts BUFx2 stages in front of the fabric root buffer, in the north
strip, until the fabric tree's mean arrival at SS is within 10 ps of the core
tree's. The stage stops with an error if six rounds of stages do not bring it
there. Hold in shift mode is then repaired once more, on the tree's
database, with the shift constraints and a margin of 15 ps, the functional
repair's, in a session of its own because OpenSTA can't hold both modes at
once.

12.1 Repair after routing
-------------------------

The global-route estimate reads the extracted wires too kindly. Against the
route stage's extraction of the build of commit 41ce2f4 its wire capacitance
was 14% short on nets above 5 fF. Every data port gets its own buffer before
global routing. The global-route stage then repairs slews and loads with
margins of 20% and 10%, and setup with a margin of 30 ps, on an estimate
whose signal-layer capacitance is raised by 15%. Hold is repaired with a
margin of 15 ps on the plain estimate, which is the pessimistic one for hold,
and setup once more on the raised one.

The routed database then goes through two repair rounds on its extracted
wires, one for each mode, since OpenSTA cannot hold both modes in one
session. The functional round (stage eco_func) repairs setup with a margin
of 5 ps by sizing, threshold-voltage swaps and buffers, then hold with a
margin of 5 ps, and then slews and loads, first by sizing up the driver of
each failing net and then by a repeater in front of the loads that still
fail. The shift round (eco_shift) repairs hold alone. Hold endpoints that
the repair leaves below 2 ps get a buffer in front of their pin. Each round
legalizes the new and resized cells with every other cell locked, removes
the wires of the nets whose pins changed or moved, routes them again by
incremental global and detailed routing, and extracts the result. The clock
tree is left as built.

The last stage (eco) makes threshold-voltage swaps alone, because an LVT
cell and its SLVT twin share their layout and need no new wires. It repairs
setup with a margin of 5 ps. It then gives its SLVT twin to the driver of
each net that still breaks the slew limit at SS, and to each clock gate or
buffer that drives a register later than 345 ps at SS, together with the
cell that feeds its clock input. The clock swaps are taken back if hold at
FF falls below 2 ps. Flops stay LVT. The stage stops if the repair adds or
removes a cell or makes any change other than such a swap.

=============
13. Sizing
=============

The scoreboard depth SB_DEPTH moves the area most, and the number of barriers
in flight follows it. It may be set from 24 to 40. Each entry costs about 105
flops with its row of the age matrix, together with its share of the matcher
and select logic. At one barrier per cycle the entries cover a barrier
lifetime, from allocation to free, of SB_DEPTH cycles. Barriers of eight
surfaces keep the lookups at one per cycle for lifetimes up to eight times
longer.

The plan estimated about 8,500 flops (the table of section 2) and 44,000
other cells at a depth of 32, about 3,700 of them hold buffers on SRAM
inputs, or about 7,200 um2 of standard cells with scan flops (SDFHx1 is
0.36 um2) and 5,970 um2 of macros. The instance count is the ``logic_cells``
figure of the synthesized netlist, which leaves buffers and ties aside, and
SB_DEPTH is set after the first synthesis to come nearest to 50,000
instances. The first synthesis gave 38,592 logic cells at a depth of 32 and
43,669 at 40 (the synthesis record in runs/), so the depth is 40, the
largest accepted. The RTL after the register access change of section 15
gives 43,013 at 40. The block is therefore about 14% below 50,000 instances,
and no logic is added to reach that figure. The locked ceiling is 100,000
cells.

The measured counts of the build of commit 01995d3 (run 42 in runs/) are
listed below. The ``logic_cells`` and ``synth_cells`` figures are those of
sign-off's size check in that build's recorded run. The split of the final
database is printed by ``scripts/cell_counts.tcl`` from
``build/stages/rbt_synth.v`` and ``build/stages/final.odb`` of the same
build, by the instance names and masters that each flow stage gives.

============================================  ======  ==========
Count                                         Cells   Area (um2)
============================================  ======  ==========
synthesized logic cells (``logic_cells``)     43,013
synthesized standard cells (``synth_cells``)  47,619
synthesized flops                             9,550
final logic from synthesis, with ties         47,714  7,197.2
final clock tree                              2,781   474.5
final hold buffers                            3,716   270.9
final port buffers                            279     20.9
final slew, load and setup buffers            2,738   610.3
final scan lockup latch                       1       0.2
final standard cells                          57,229  8,574.0
taps and row-end taps                         3,872   112.9
fill and decap                                69,728  6,986.5
SRAM macros                                   12      5,969.0
============================================  ======  ==========

The clock tree holds the tree buffers and dummy loads, the local drivers and
clock gate copies, the delay, root and SRAM clock buffers; 642 of its cells
are the early-driver delays that the global-route stage adds (section 12).
The functional ECO round sized up 20 slew drivers and added no cells, and
the swap stage gave three slew drivers and 34 late clock cells their SLVT
twins. The hold buffers came
to 3,716 against the 3,700 estimated (9,872 in the build of 646eb30, before
the scan chains were restitched after the tree), and the final standard
cells take 8,574 um2 against 7,200. Timing and other measured figures are
recorded in runs/.

====================
14. Protocol models
====================

Two Murphi models, run by ``make model``, check the protocol at the smallest
size at which requests collide, with 3-bit epochs and the rules scaled
(covered below 4, stall above 3, pacing of 2 cycles). Both check ownership,
data, order and deadlock, and each finishes in under five minutes. The
protocol models page gives their sizes, run times, cuts and counterexamples.

The message model covers the command processor, tracker, dies and
dispatcher, including resets, and treats an unexpected message as an error.
It has two dies, two entries and one surface, because two surfaces ran past
five minutes. Banks and rows are left to the pipeline model. A scrub pass
is one atomic step. A die does only what the interface promises: it writes
back and invalidates the lines it held when the request was issued, ignores
requests sent before a reset, and may acknowledge only the last of several
requests. Notifications wait for older lookups of their surface.

The pipeline model follows section 3 cycle by cycle, one rule per clock,
with two banks of two rows, the stages R, A, D, U and W, the SRAM write one
cycle after W, and the three forwarding sources into U. It admits at most
three inputs, one per cycle, so it does not reach the alias stall, which
the message model reaches. A bank whose scrub pointer has passed every row
waits for the others before the pass ends, as ``rbt_scrub`` does; the
model's first version ended the pass at the last wrap and broke the stamp
range. Removing the P mask, the reset number or any one forwarding source
gives a counterexample, and each has a bench section (``+test=review``,
``+test=core_reset``, ``+test=conflict``). Order at allocation (R2-6) needs
a full scoreboard and is left to ``+test=full``.

==============
15. RTL freeze
==============

The RTL was frozen at commit 90e0115 (scoreboard depth 40). A later change
to rtl/ needs a reason from a sign-off report, a review or a failing test,
and each such change is recorded in runs/ with that reason.

rtl/ differs from the freeze in commits 362ebd2 and 81ffeb2, both in the
register path (``rbt_cmd_in``, ``rbt_lookup``, ``rbt_bridge``, and ``rbt``,
which gives the bridge the ``core_rst_n`` pin). The run record "Register
access after the RTL freeze" gives their reasons and runs.
