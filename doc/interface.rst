###################
Putty-RBT interface
###################

Putty-RBT takes render barriers from the command processor, looks up the
state of every surface that a barrier names, sends the flush and invalidate
requests that those states call for to the L2 of its own die and to the other
three dies, and releases the barrier's draw tag to the draw dispatcher once
every request that the barrier waits on has been acknowledged. Write
notifications from the render back-end keep the surface states current.
Everything below is seen at the ports and registers of the top module
``rbt``. One tracker sits on each die, and ``die_id`` tells it which one.

All data ports run on ``core_clk``. The AHB-Lite registers run on
``fabric_clk``, which is asynchronous to it. A cycle in this document is a
``core_clk`` cycle unless it is called a fabric cycle, and a transfer takes
place at the rising clock edge that ends the cycle.

=========================
1. Parameters and ports
=========================

1.1 Parameters
--------------

The parameters below are fixed for one build. Only ``SB_DEPTH`` is a
parameter of ``rbt``, and the other values are constants of the design.

==============  =======  ==============================================
Name            Value    Meaning
==============  =======  ==============================================
SB_DEPTH        40       scoreboard entries, legal 24 to 40, set after
                         the first synthesis
D2D_CREDITS     4        die-to-die adapter buffer depth, credits held
                         after a core reset
PACE_CYCLES     8        minimum cycles between two request events
entry index     6 bits   width of every entry number, for every SB_DEPTH
==============  =======  ==============================================

1.2 Ports
---------

The table lists every port. The budget is the input delay of an input and
the output delay of an output, measured from the rising edge of the port's
clock at the block boundary. Every data input lands in a register and every
data output leaves from a register, so no output depends combinationally on a
data input.

====================  ===  =====  ===========  =====  ========
Port                  Dir  Width  Clock        Edge   Budget
====================  ===  =====  ===========  =====  ========
core_clk              in   1      none         north  none
fabric_clk            in   1      none         north  none
core_rst_n            in   1      core_clk     north  470 ps
fabric_rst_n          in   1      fabric_clk   north  470 ps
die_id                in   2      static       north  470 ps
scan_en               in   1      static       north  470 ps
test_mode             in   1      static       north  470 ps
scan_in               in   8      scan_clk     north  470 ps
scan_out              out  8      scan_clk     north  470 ps
cmd_valid             in   1      core_clk     west   470 ps
cmd_ready             out  1      core_clk     west   470 ps
cmd_data              in   128    core_clk     west   470 ps
disp_valid            out  1      core_clk     west   470 ps
disp_ready            in   1      core_clk     west   470 ps
disp_data             out  32     core_clk     west   470 ps
be_wn_valid           in   1      core_clk     south  530 ps
be_wn_ready           out  1      core_clk     south  530 ps
be_wn_data            in   32     core_clk     south  530 ps
l2_req_valid          out  1      core_clk     south  530 ps
l2_req_ready          in   1      core_clk     south  530 ps
l2_req_data           out  64     core_clk     south  530 ps
l2_ack_valid          in   1      core_clk     south  530 ps
l2_ack_ready          out  1      core_clk     south  530 ps
l2_ack_data           in   32     core_clk     south  530 ps
d2d_req_valid         out  1      core_clk     east   640 ps
d2d_req_data          out  64     core_clk     east   640 ps
d2d_req_credit        in   1      core_clk     east   640 ps
d2d_ackK_valid        in   1      core_clk     east   640 ps
d2d_ackK_ready        out  1      core_clk     east   640 ps
d2d_ackK_data         in   32     core_clk     east   640 ps
ahb_hsel              in   1      fabric_clk   north  1,000 ps
ahb_haddr             in   12     fabric_clk   north  1,000 ps
ahb_htrans            in   2      fabric_clk   north  1,000 ps
ahb_hwrite            in   1      fabric_clk   north  1,000 ps
ahb_hsize             in   3      fabric_clk   north  1,000 ps
ahb_hwdata            in   32     fabric_clk   north  1,000 ps
ahb_hready            in   1      fabric_clk   north  1,000 ps
ahb_hreadyout         out  1      fabric_clk   north  1,000 ps
ahb_hresp             out  1      fabric_clk   north  1,000 ps
ahb_hrdata            out  32     fabric_clk   north  1,000 ps
====================  ===  =====  ===========  =====  ========

The three remote acknowledgment links exist for K = 0, 1 and 2. ``die_id``
must be stable while ``core_rst_n`` is high. In functional operation
``test_mode`` and ``scan_en`` are held low. ``test_mode`` high holds both
internal resets released for scan shift, in which ``scan_clk`` (100 MHz) is
driven on both clock ports. In the RTL ``scan_out`` is driven low, and the
chains exist only in the netlist after scan stitching.

============
2. Formats
============

Reserved fields of inputs are ignored. Fields called zero are driven zero by
the tracker.

2.1 Barrier
-----------

A barrier is one beat of ``cmd_data[127:0]``. It holds a draw tag, a surface
count and eight surface slots.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[19:0]      tag          draw tag, returned in the release
[23:20]     count        surfaces to look up, 0 to 8
[127:24]    slots        slot i at [24+13*i +: 13], i = 0 to 7
==========  ===========  ==================================================

Within a slot, bits [10:0] are the surface number and bits [12:11] the target
state (section 4.3). The slot positions are listed below.

====  ==========  ==========
Slot  Surface     State
====  ==========  ==========
0     [34:24]     [36:35]
1     [47:37]     [49:48]
2     [60:50]     [62:61]
3     [73:63]     [75:74]
4     [86:76]     [88:87]
5     [99:89]     [101:100]
6     [112:102]   [114:113]
7     [125:115]   [127:126]
====  ==========  ==========

Slots 0 to count-1 are looked up in slot order, and the others are ignored. A
count above 8 is a protocol error. It sets ERROR[0], increments counter 15,
and the barrier is taken with all eight slots. A count of 0 makes a barrier
that waits on nothing and is released without a lookup. One surface may
appear in several slots, and its lookups then take effect in slot order.

2.2 Write notification
----------------------

A notification is one beat of ``be_wn_data[31:0]``. The back-end sends a
write notification only after the write has reached the L2 of the writing
die. Notifications of the draws ahead of a barrier, first reads included,
must be taken at ``be_wn_*`` no later than the cycle in which ``cmd_*`` takes
the barrier.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[10:0]      surface      surface number
[12:11]     die          absolute die number 0 to 3
[13]        kind         0 write by that die, 1 first read by that die
[31:14]     reserved
==========  ===========  ==================================================

2.3 Release
-----------

A release is one beat of ``disp_data[31:0]``.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[19:0]      tag          draw tag of the barrier
[25:20]     entry        scoreboard entry that held the barrier
[29:26]     wait         bit d set when the barrier still had an
                         acknowledgment from die d pending at finalize
[31:30]     zero
==========  ===========  ==================================================

2.4 L2 request
--------------

An L2 request is one beat of ``l2_req_data[63:0]`` and always addresses the
local die.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[9:0]       epoch        epoch of this request to the local die
[10]        invalidate   also invalidate the die's read caches
[14:11]     reset        reset number (section 5.4)
[16:15]     die          target die, equal to ``die_id``
[63:17]     zero
==========  ===========  ==================================================

2.5 Die-to-die request
----------------------

A die-to-die request is one beat of ``d2d_req_data[63:0]``. It serves every
remote die named in its mask, and the adapter delivers it to each of them.
The local die bit of the mask is never set, and the fields of a die that is
not in the mask are zero.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[3:0]       mask         bit d set for each remote die d served
[7:4]       reset        reset number (section 5.4)
[9:8]       source       source die, equal to ``die_id``
[15:10]     zero
[25:16]     epoch 0      epoch for die 0
[26]        inval 0      invalidate flag for die 0
[27]        zero
[37:28]     epoch 1      epoch for die 1
[38]        inval 1      invalidate flag for die 1
[39]        zero
[49:40]     epoch 2      epoch for die 2
[50]        inval 2      invalidate flag for die 2
[51]        zero
[61:52]     epoch 3      epoch for die 3
[62]        inval 3      invalidate flag for die 3
[63]        zero
==========  ===========  ==================================================

2.6 Acknowledgment
------------------

An acknowledgment is one beat of ``l2_ack_data[31:0]`` or
``d2d_ackK_data[31:0]``. Link ``l2_ack`` carries die ``die_id``, and link
``d2d_ackK`` carries die (``die_id`` + K + 1) mod 4.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[9:0]       epoch        epoch of the request acknowledged
[13:10]     reset        reset number echoed from the request
[15:14]     source       die that acknowledges
[31:16]     reserved
==========  ===========  ==================================================

A die acknowledges its requests in epoch order. It may acknowledge each
request or only the last of several, because a request writes back every
write up to its epoch.

===============
3. Handshakes
===============

3.1 Valid and ready
-------------------

The command, notification, release, L2 request and acknowledgment ports use
valid and ready. A beat is transferred at a rising edge at which valid and
ready are both high. The tracker accepts a beat whenever its ready is high at
the edge, whether or not the sender held valid before. The sender need not
hold a beat that has not been taken.

Every ready output of the tracker (``cmd_ready``, ``be_wn_ready``,
``l2_ack_ready``, ``d2d_ackK_ready``) comes from a register backed by a skid
buffer. It never depends on valid in the same cycle, and no beat taken while
it was high is lost.

* ``cmd_ready`` falls when the barrier queue is full. This happens only when
  the scoreboard is full, the lookups are held by a stall of section 6.3, or
  a record read holds allocation back for a cycle (section 8.5).
* ``be_wn_ready`` falls when the four-entry notification queue cannot take
  two more notifications. In a stream without bank conflicts and without
  table reads it stays high.
* ``l2_ack_ready`` and the three ``d2d_ackK_ready`` are high whenever the
  core is out of reset and the clearing sweep has ended.

Every valid output of the tracker (``disp_valid``, ``l2_req_valid``) comes
from an output register. Once it is high, valid and data stay unchanged until
the beat is taken, unless the core reset asserts. ``disp_ready`` and
``l2_req_ready`` drive the load enable of that output register directly, so
a new beat can follow in the next cycle and no beat is sent twice.

3.2 Die-to-die credits
----------------------

The die-to-die request port has no ready. ``d2d_req_valid`` is high for one
cycle for each request, and each request uses one credit. The adapter returns
one credit for each cycle in which ``d2d_req_credit`` is high. The tracker
sends only while it holds a credit, so it never has more than D2D_CREDITS
requests unanswered by credits.

The credit count is D2D_CREDITS when the core reset ends. Credits returned
during a core reset are dropped. A credit returned while the count is already
D2D_CREDITS is an error, which sets ERROR[3] and leaves the count at
D2D_CREDITS. A credit returned in the cycle of a send is counted together
with it. STATUS[3] is high while the count is zero.

================
4. Surface state
================

4.1 Table row
-------------

The surface table holds 2,048 surfaces in eight banks of 256 rows. Surface s
is held in bank s[2:0] at row s[10:3]. The debug view (TABLE_LO and TABLE_HI)
shows a row as the table below gives it. All rows are zero after the clearing
sweep.

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
[1:0]       state        last target state applied
[5:2]       W            writer mask, bit d for die d
[9:6]       R            reader mask
[13:10]     P            invalidate-pending mask
[17:14]     S            stale-reader mask, readers whose copies may
                         predate a write
[27:18]     E[0]         stamp of die 0
[37:28]     E[1]         stamp of die 1
[47:38]     E[2]         stamp of die 2
[57:48]     E[3]         stamp of die 3
[63:58]     zero
==========  ===========  ==================================================

Epoch a covers epoch t when (a - t) mod 1024 is below 512. Die d is uncovered
in a row when W[d] or P[d] is set and E[d] is not covered by ``done[d]``. The
values ``cur[d]`` (epoch of the next request to die d) and ``done[d]`` (last
acknowledged epoch from die d) are those in force when the access updates the
row, and EPOCH_d shows them.

4.2 Notifications
-----------------

A notification of die d updates the row of its surface as follows.

* Write. W[d] and E[d] take 1 and ``cur[d]``. Every reader other than d
  becomes stale, so S takes S or (R without die d).
* First read. R[d] takes 1. S[d] takes 1 when W has a die other than d set,
  because the read may predate that writer's flush.

4.3 Target states
-----------------

Each slot of a barrier is a lookup of its surface with a target state. Every
target state waits for every uncovered die. The target state sets which dies
are also invalidated.

====  ==========  =========================  ==============================
Code  Name        Use                        Invalidates
====  ==========  =========================  ==============================
0     READ        read by the next draws     every die in S
1     WRITE       written by the next draws  every die in R or S
2     HOST_READ   memory read from outside   none
                  (copy-out)
3     HOST_WRITE  memory written from        every die, 0 to 3
                  outside
====  ==========  =========================  ==============================

A lookup works in four steps.

1. For each uncovered die d the barrier waits on die d with target E[d]. The
   die needs a new request when E[d] equals ``cur[d]``, and otherwise the
   request is already out and is only waited for.
2. For each die d to invalidate, P[d] takes 1, E[d] takes ``cur[d]``, and
   R[d] and S[d] are cleared. The barrier waits on die d with target
   ``cur[d]``, and die d needs a new request with the invalidate flag. A die
   that is also an uncovered writer gets the new stamp, which covers its
   older one.
3. W[d] and P[d] are cleared for every die whose stamp, after step 2, is
   covered by ``done[d]``.
4. The state field takes the target state, and the row is written back.

4.4 Scrub
---------

The scrubber visits every row and clears W[d] and P[d] for each die whose
stamp is covered by ``done[d]``. It writes a row back only when a bit
changes, so the scrub is visible only through these cleared bits.

=======================
5. Epochs and requests
=======================

5.1 Request numbering and pacing
--------------------------------

Requests to one die carry consecutive epochs. After each core reset the
first request to every die carries epoch 1, and the epochs then count up
modulo 1024 (1023 is followed by 0). The local die gets its requests as L2
requests and the remote dies get theirs as fields of die-to-die requests, so
one die-to-die request can carry the next epoch of up to three dies.

The tracker makes at most one request event in any PACE_CYCLES consecutive
cycles. An event issues every die that is due and not stalled, with one L2
request for the local die and one die-to-die request for all issued remote
dies. A die is due when a lookup since its previous request needed a new
request for it (section 4.3), and no request is sent to a die that is not
due. A die is stalled while its path cannot take a request (the L2 request
queue of four entries is full, or no die-to-die credit is held) or by the
alias limit of section 5.5. Its due state is then kept for a later event.
Requests that waited in a queue for ``l2_req_ready`` or a credit may leave on
consecutive cycles.

5.2 Invalidate flags
--------------------

The invalidate flag of a request to die d is set when a lookup that makes a
barrier wait on that request invalidates die d. A request whose flag is clear
only writes back. The flag is never set without such a lookup.

5.3 Acknowledgment window
-------------------------

An acknowledgment from die d with epoch a is accepted when all three
conditions hold:

* its reset number equals the current reset number,
* its source field equals d, the die of its link,
* (a - ``done[d]``) mod 1024 lies between 1 and
  (``cur[d]`` - 1 - ``done[d]``) mod 1024.

An accepted acknowledgment sets ``done[d]`` to a. The checks are applied in
the order listed. An acknowledgment with another reset number is dropped
silently and counted in counter 8. One with the right reset number and a
wrong source field is dropped, counted in counter 7 and sets ERROR[2]. One
that fails only the window is dropped, counted in counter 7 and sets
ERROR[1]. An acknowledgment of an epoch that has already been acknowledged
is outside the window.

5.4 Reset number
----------------

The reset number is four bits held in flops that no reset clears. It
advances by one, modulo 16, when each core reset ends. It advances at the
first core edge after the internal reset ends, so a core reset that asserts
again before that edge advances it once with the last. Every request carries
it and every acknowledgment must echo it, so acknowledgments of requests
sent before a core reset are dropped after it. Its value after power-up is
arbitrary. A simulation must therefore give these flops a known value at time
zero, because in four-state simulation they would otherwise stay unknown. A
testbench learns the current number from the first request after each core
reset and checks that it advanced by one.

5.5 Alias limit and scrub floor
-------------------------------

Each die has a scrub floor ``floor[d]``, which is 0 after a core reset and
visible in EPOCH_d. A scrub pass ends when every bank has visited all of its
256 rows. At the start of a pass the scrubber records ``done[d]`` of every
die, and when the pass ends that record becomes ``floor[d]``.

A request to die d is not issued while issuing it would make
(``cur[d]`` - ``floor[d]``) mod 1024 exceed 511. Every epoch e sent to die d
therefore satisfies (e - ``floor[d]``) mod 1024 at most 510. STATUS[1] is high
and counter 10 counts while a due die is held by this limit. The scrub is
urgent while (``cur[d]`` - ``floor[d]``) mod 1024 is at least 256 for any
die (STATUS[2]). It then takes one slot in every two cycles of each bank
ahead of notifications and lookups.

5.6 Finalize and release
------------------------

After its last lookup a barrier finalizes. Its entry keeps, for each die it
waits on, one target epoch (the latest of its lookups' targets) and a
pending bit that is set unless ``done[d]`` already covers the target, counting
an acknowledgment accepted in the same cycle. An accepted acknowledgment from
die d with epoch a clears the pending bit for d of every finalized entry whose
target for d is covered by a. A finalized barrier with no pending bit is ready,
and ready barriers are released oldest first, where age is the order of
allocation.

Bit d of the wait mask in the release is the pending bit for die d at the
finalize. It is never set for a die that the barrier did not wait on. For a
die that it waited on, it is clear exactly when an acknowledgment covering the
target had been accepted by the finalize. The finalize is not visible at the
ports, so a testbench allows either value where such an acknowledgment was
accepted after the barrier was taken. A barrier with count 0 finalizes at
allocation with no pending bit.

The entry field of a release is the entry that the barrier held. An entry is
allocated to at most one barrier between its allocation and its release, and
the lowest free entry is taken.

5.7 What a testbench checks
---------------------------

The exact epoch that a lookup uses as its target depends on the cycle of its
row update, which the ports do not show. A testbench can predict the
following, for every barrier B taken in cycle tB and released in cycle tR.

1. Flush. For every write notification from die d, on a surface of B, taken
   in cycle tB or earlier, an acknowledgment from die d has been accepted
   before tR whose epoch covers the first request to die d that appeared at
   its port after the notification was taken.
2. Invalidate. For every die d that B invalidates, computed from the table
   model of section 4 in the order of section 6.1, an acknowledgment from die
   d has been accepted before tR whose epoch covers a request to die d that
   carried the invalidate flag and appeared at its port after tB. Where a
   notification has a free order, both outcomes are allowed.
3. Pending invalidate. For every earlier barrier that invalidated die d on a
   surface of B, an acknowledgment from die d has been accepted before tR
   whose epoch covers a request to die d with the invalidate flag that
   appeared at its port after that earlier barrier was taken.
4. Liveness. When every request is acknowledged, every barrier is released,
   and each tag taken is released exactly once.
5. Economy. Requests and invalidate flags follow sections 5.1 and 5.2, and
   epochs follow sections 5.1 and 5.5.

=====================
6. Order and stalls
=====================

6.1 Order of notifications and lookups
--------------------------------------

A notification takes its place in the order when it is taken at
``be_wn_*``. A barrier takes its place when its scoreboard entry is
allocated, which is after ``cmd_*`` takes it. A notification taken in the
same cycle as an allocation is older. Every access to one row takes effect in
this order, so a lookup sees every notification older than its barrier and
none younger.

Allocation is not visible at the ports. A notification taken in or before the
cycle in which ``cmd_*`` takes barrier B is older than B. One taken after B
is released is younger. For one taken in between the order is free. Because
notifications may pass a barrier that has no entry yet, the notification
queue keeps draining while the scoreboard is full.

Lookups run in barrier order, at most one surface per cycle. A lookup is
granted on bank b only when no queued notification older than its barrier
targets bank b. A notification is granted on bank b only when no lookup of an
older barrier still waits for bank b. Notifications leave their queue in
order.

6.2 Bank slots
--------------

Each bank starts at most one access per cycle. A lookup or a notification
granted on bank b in cycle t reads the row and also uses bank b in cycle
t + 4 for its write-back, so no other access is granted on bank b in cycle
t + 4. Lookups and notifications always write back. A scrub uses its bank in
cycle t + 4 only when it writes. A debug read uses one slot and never writes.
In each cycle the slot of a bank goes first to a write-back, then to an
urgent scrub, then to notifications and lookups in their order, then to a
debug read, and last to a scrub that is not urgent. A debug read that has
waited 15 cycles after the clearing sweep goes ahead of notifications and
lookups: none is granted on its bank until the read has its slot.

A stream has no bank conflicts when a lookup and a notification are granted
in every cycle and those granted in t and in t - 4 use four different banks.
For example, lookups to banks 0, 1, 2, 3, 1, 0, 3, 2 repeated and
notifications to banks 4, 5, 6, 7, 5, 4, 7, 6 repeated have no conflicts at
any offset between the two streams. A bank pattern that repeats every 8
cycles also leaves each bank's free slots in pairs t and t + 4. In idle
cycles, however, the scrubber reads rows and writes covered ones back four
cycles later, and those write-backs can take slots of a stream that starts
then. A beat that such a write-back delays, or one cycle without a beat at
either port, can make the example's beat at position i + 3 meet the
write-back of the one at i, and the stream can then lose every third cycle
until another lost cycle ends it.

6.3 Stalls
----------

The tracker holds back work only for these causes:

* a bank conflict (counter 9),
* a full notification queue,
* a full scoreboard (STATUS[4]),
* a full release queue, which follows ``disp_ready`` low (counter 12),
* the alias limit (counter 10),
* a full L2 request queue or no die-to-die credit (counter 11),
* a debug read that has waited 15 cycles: a table read holds lookups and
  notifications off its bank (counter 9, section 6.2), and a record read
  holds allocation back for one cycle (section 8.5).

==========================
7. Throughput and latency
==========================

Without bank conflicts and stalls, the tracker takes one surface lookup, one
write notification and four acknowledgments in every cycle, and it makes at
most one release per cycle. A stream of one-surface barriers is therefore
taken at one per cycle, and a barrier of n surfaces occupies the lookups for
n cycles. The ``+test=workload`` run measures the first two rates as
``FIGURE lookups_per_kcycle`` and ``FIGURE notifications_per_kcycle``.

The latencies that the design fixes are listed below. Cycle 0 is the cycle in
which an acknowledgment is taken at its port. Other latencies, such as from
``cmd_*`` to the first request, are not part of the interface.

=======================================================  ==================
Event                                                    Cycle
=======================================================  ==================
acknowledgment taken at its port                         0
pending bits cleared, entry ready                        1
entry selected by the age arbiter                        2
tag moved to the release queue, entry freed              3
freed entry can be allocated again                       4, never earlier
``disp_valid`` high with the tag, at the latest          5
=======================================================  ==================

The release bound of six cycles holds when the acknowledgment clears the last
pending bit of a barrier, no older barrier is ready or queued for release, and
``disp_ready`` is high.

=============
8. Registers
=============

8.1 Access rules
----------------

The AHB-Lite subordinate decodes ``ahb_haddr[11:0]`` as a byte address of
32-bit words. Only word accesses (``ahb_hsize`` 2) to aligned addresses are
served. IDLE and BUSY transfers get a zero-wait OKAY. Every ERROR response
takes two cycles, with ``ahb_hresp`` high in both and ``ahb_hreadyout`` low in
the first. The ERROR cases are listed below.

* any size other than a word, or an unaligned address,
* an unmapped address,
* a core register while BRIDGE[0] is 0,
* a core register access that the core had not performed when the core
  reset asserted (section 9.2),
* an access captured in the first cycles after a fabric reset (section 9.3).

ID and BRIDGE are fabric registers and answer with no wait states. Every
other register is a core register, reached through a handshake bridge with
wait states. Their number follows the two clocks and the traffic, and it is
bounded under any traffic. At the nominal periods (core 1.176 ns, fabric
2.0 ns) a core register access, a table or record read included, ends within
40 fabric cycles of its address phase, except that a table read issued
during the clearing sweep also waits for the sweep to end (section 8.5). A
write to a read-only register is ignored and answered OKAY, except that a
write to a counter clears it. ``ahb_hrdata`` is meaningful only in the
last cycle of an OKAY read.

8.2 Register map
----------------

Addresses are byte addresses. Unlisted addresses are unmapped. Core
registers are cleared by the core reset.

=========  ===============  ========  ====================================
Address    Name             Access    Content
=========  ===============  ========  ====================================
0x000      ID               RO        0x5242_5401
0x004      BRIDGE           RO        [0] core out of reset (synchronized)
0x008      STATUS           RO        see 8.3
0x00C      ERROR            RW1C      see 8.3
0x020+4d   EPOCH_d          RO        d = 0 to 3, see 8.3
0x040+4i   COUNTER_i        RO, W     i = 0 to 15, any write clears
0x100      TABLE_INDEX      RW        [10:0] surface
0x104      TABLE_LO         RO        read performs a table read,
                                      returns row[31:0]
0x108      TABLE_HI         RO        row[63:32] of the last TABLE_LO
                                      read
0x110      ENTRY_INDEX      RW        [5:0] entry
0x114      ENTRY_STATE      RO        see 8.3
0x118      ENTRY_TAG        RO        [19:0] draw tag
0x11C      ENTRY_TARGET01   RO        [9:0] die 0, [25:16] die 1
0x120      ENTRY_TARGET23   RO        [9:0] die 2, [25:16] die 3
0x124      RECORD0          RO        read performs a record read,
                                      [19:0] tag, [23:20] count
0x124+4k   RECORDk          RO        k = 1 to 4, surfaces 2k-2 and
                                      2k-1 of the last record read,
                                      [10:0] and [26:16]
=========  ===============  ========  ====================================

Unused bits read as zero.

8.3 Fields
----------

The fields of the status, error, epoch and entry registers are listed below.

==============  =======  ===============================================
Register        Bits     Field
==============  =======  ===============================================
STATUS          [0]      clearing sweep done
STATUS          [1]      alias stall active
STATUS          [2]      scrub urgent
STATUS          [3]      no die-to-die credit
STATUS          [4]      scoreboard full
STATUS          [13:8]   entries in use
ERROR           [0]      barrier count above 8
ERROR           [1]      acknowledgment outside window
ERROR           [2]      acknowledgment with wrong source die
ERROR           [3]      credit overflow
EPOCH_d         [9:0]    ``cur[d]``
EPOCH_d         [19:10]  ``done[d]``
EPOCH_d         [29:20]  ``floor[d]``
EPOCH_d         [30]     due
EPOCH_d         [31]     invalidate due
ENTRY_STATE     [0]      valid
ENTRY_STATE     [1]      finalized
ENTRY_STATE     [2]      issued to the release queue
ENTRY_STATE     [7:4]    pending mask
ENTRY_STATE     [11:8]   wait mask
==============  =======  ===============================================

An ERROR bit is set by its event and cleared by writing 1 to it. An event in
the cycle of the clear leaves the bit set. The ENTRY registers show the
scoreboard flops of the entry at ENTRY_INDEX at the time of the read, and an
ENTRY_INDEX of SB_DEPTH or more reads as zero.

8.4 Counters
------------

The sixteen counters are 32 bits wide, count in the core domain and wrap at
2^32. An event in the cycle in which a write clears the counter may or may
not be counted.

=======  =====================================================================
Counter  Counts
=======  =====================================================================
0        barriers taken at ``cmd_*``
1        releases taken at ``disp_*``
2        surface lookups
3        notifications taken at ``be_wn_*``
4        L2 requests taken at ``l2_req_*``
5        die-to-die requests sent
6        acknowledgments accepted (0 to 4 per cycle)
7        acknowledgments dropped with an error (window or source die)
8        acknowledgments dropped for an old reset number
9        cycles in which a lookup or notification waited for its bank slot
10       cycles in which a due die was held by the alias limit
11       cycles in which a due die was held by a full queue or no credit
12       cycles with ``disp_valid`` high and ``disp_ready`` low
13       rows written by the scrubber (0 to 8 per cycle)
14       scrub passes completed
15       barriers with a count above 8
=======  =====================================================================

8.5 Debug reads
---------------

A read of TABLE_LO reads the surface at TABLE_INDEX through a debug slot of
its bank and returns row[31:0], and it latches row[63:32] for TABLE_HI. It
sees every write of an access granted before it. A table read issued during
the clearing sweep waits until the sweep has ended. After the sweep it takes
a free slot of its bank, and once it has waited 15 cycles it goes ahead of
notifications and lookups (section 6.2).

A read of RECORD0 reads the barrier record of the entry at ENTRY_INDEX and
latches the surfaces for RECORD1 to RECORD4. The read takes the record
memories in a cycle without allocation, and one that has waited 15 cycles
holds allocation back for one cycle. The record is written when the
entry is allocated and holds the tag, the count as used (8 for a count above
8) and all eight surface numbers as they arrived. It keeps its content until
the entry is allocated again. The record is stored as 112 bits with the tag at
[19:0], the count at [23:20] and surface i at [24+11*i +: 11], in four
memories of 28 bits, memory k holding bits [28*k +: 28]. The record of an
entry that has not been allocated since power-up, or of an ENTRY_INDEX of
SB_DEPTH or more, is undefined.

==========
9. Resets
==========

9.1 Reset pins
--------------

``core_rst_n`` and ``fabric_rst_n`` are active low and assert
asynchronously. Each is released inside the block two clock edges of its own
domain after the pin rises. In this section, edge 1 is the first rising edge
of the domain's clock at which the pin is sampled high, and the internal
reset ends after edge 2. Every ready and valid output of the valid and ready
ports and ``d2d_req_valid`` falls as soon as the core reset pin asserts, so a
transfer in the cycle in which a reset asserts is not taken. A testbench
should change a reset pin between clock edges. ``ahb_hreadyout`` is the
exception and stays high in reset, as AHB-Lite expects (section 9.3).

9.2 Core reset alone
--------------------

While ``core_rst_n`` is low every core port is idle. ``cmd_ready``,
``be_wn_ready``, ``l2_ack_ready``, ``d2d_ackK_ready``, ``disp_valid``,
``l2_req_valid`` and ``d2d_req_valid`` are low. Barriers taken and not yet
released, notifications in the queue and requests not yet sent are dropped.
Credits returned are dropped.

When the core reset ends, the reset number advances by one, ``cur`` is 1,
``done`` and ``floor`` are 0 for every die, the credit count is D2D_CREDITS,
and the scoreboard, queues, counters and ERROR are clear. A sweep then writes
zero to every row of every bank, all banks in parallel, in 256 cycles.
STATUS[0] is low during the sweep, and every core ready stays low until it has
ended. The ready outputs rise within 270 cycles of edge 1, and a beat
presented in the first cycle of ready high is taken.

The fabric side keeps running. Accesses to ID and BRIDGE are served. BRIDGE[0]
falls within four fabric cycles of the core reset asserting and rises within
four fabric cycles of the end of the internal core reset, for a core reset of
any length. A core register access gets ERROR while BRIDGE[0] is 0. An access
that the core had not performed when the core reset asserted ends with ERROR.
One that it had performed ends with OKAY or ERROR. No access made before a
core reset is performed after it. Core registers can be read during the
sweep.

Acknowledgments of requests sent before the reset carry the old reset number
and are dropped without error (counter 8). The adapter must have drained its
buffer before the core reset ends, because the credit count starts full.

9.3 Fabric reset alone
----------------------

The core keeps running during a fabric reset, and no core port, counter or
state changes. While ``fabric_rst_n`` is low, ``ahb_hreadyout`` is high,
``ahb_hresp`` is low and address phases are ignored. A core register access
that was in the bridge when the fabric reset asserted may or may not have
taken effect in the core. The core never performs an access that the bus
did not make, so no access is repeated after the fabric reset.

An address phase sampled at edge 1 or edge 2 (``ahb_hsel`` high,
``ahb_htrans`` NONSEQ or SEQ, ``ahb_hready`` high) completes while the
internal fabric reset is still asserted. It is captured, receives wait states
until the internal reset ends, and is then answered with a two-cycle ERROR.
Only one access is captured, because ``ahb_hreadyout`` is low after the
capture. From edge 3 on, ID and BRIDGE are served normally. A core register
access with its address phase at edges 3 to 6 may be answered ERROR while
BRIDGE[0] recovers, and from edge 7 on it is served when the core is out of
reset. A read that the fabric reset abandoned may still be waiting in the
core, so at the nominal periods the first such access ends within 64 fabric
cycles of its address phase, and later ones within the 40 of section 8.1.

9.4 Both resets
---------------

When both resets are asserted, each domain behaves as in sections 9.2 and
9.3, and they may be released in either order.

==================================
10. Outcomes where requests meet
==================================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free.

===============================================  ===========================================
Requests that meet                               Outcome
===============================================  ===========================================
lookup and notification on one row               in the order of section 6.1
notification taken in the cycle of an            the notification is older
allocation
notification taken after ``cmd_*`` took a        free order
barrier and before its release
two slots of one barrier on one surface          applied in slot order
acknowledgments and a finalize on one entry      the finalize sees ``done`` including those
in one cycle                                     acknowledgments
four acknowledgments in one cycle                all taken, each link its own die
acknowledgment and request event for one die     the window uses ``cur`` before the event
in one cycle
allocation and a debug record read               the allocation goes first, the read waits
                                                 for a cycle without allocation; after 15
                                                 cycles the read holds allocation back for
                                                 one cycle
selection and reallocation of one entry          an entry freed in cycle 3 is allocated in
                                                 cycle 4 at the earliest
AHB table read and traffic on one bank           the read gets a slot after write-backs,
                                                 urgent scrub and traffic; after 15 cycles
                                                 it goes ahead of the traffic; it sees
                                                 every write granted before it
scrub and traffic on one row                     in grant order, and the scrub only clears
                                                 covered bits
credit returned in the cycle of a send           both counted
ERROR event and a write-1 clear of its bit       the bit stays set
counter event and a clearing write               free, counted or not
reset assertion and a transfer in one cycle      not taken (ready and valid gated
                                                 asynchronously)
core reset during a core register access         ERROR if the core had not performed it,
                                                 else OKAY or ERROR
fabric reset during a core register access       free whether the core performed it, no
                                                 access after it
===============================================  ===========================================
