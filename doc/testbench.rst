###################
Putty-RBT testbench
###################

The testbench ``rbt_tb`` drives every port of ``rbt`` at once and checks
each transfer against a reference model written from the interface
specification. The design stands once as ``dut`` with its default
parameters. The bench is in ``tb/rbt_tb.sv`` and the model, a package with
one class, in ``tb/rbt_model.sv``. Each run is selected by a ``+test=``
plusarg, ends with ``BENCH PASS`` or ``BENCH FAIL``, and prints
``FIGURE cycles N``.

============
1. Structure
============

1.1 Clocks, resets and sampling
-------------------------------

``core_clk`` runs at ``+period_ns`` (1.176 ns if absent) and
``fabric_clk`` at 2.0 ns (``+fabric_period_ns``), started 0.37 ns later so
that the two phases drift. Only the short core resets of ``core_reset`` run
the fabric clock at 2.35 and 3.66 ns for a while, and the run returns to
2.0 ns after them. Every agent samples the design at the falling edge of its
clock and drives its inputs there for the next rising edge. No output of
``rbt`` depends combinationally on an input, so the sample is the value that
the rising edge sees. Resets change a quarter to two fifths of a cycle after a
rising edge, as the interface asks. The short core resets fall and rise at
other phases, but always at least 5% of a cycle away from both edges of
``core_clk``.

Both resets are low from time zero and nothing is judged during the first
four cycles, because netlist runs start from random states. Every run then
releases the fabric reset, releases the core reset, and waits for the ports
and for BRIDGE[0]. The stimulus comes from the bench's own xorshift
generator with a seed fixed per run, so that RTL and netlists see the same
traffic.

1.2 Agents
----------

The table lists the models of the outside world.

==================  ============================  ==========================================
Agent               Ports                         Behaviour
==================  ============================  ==========================================
command processor   ``cmd_*``                     barriers from a queue, with optional gaps,
                                                  earliest cycles, and beats taken back
                                                  before they are taken
render back-end     ``be_wn_*``                   notifications from a queue, alike
draw dispatcher     ``disp_*``                    ready always, random, never, or only while
                                                  the back-end has nothing left to send
L2                  ``l2_req_*``, ``l2_ack_*``    ready always, random or never;
                                                  acknowledges in order after a random delay,
                                                  sometimes only the last of several
die-to-die adapter  ``d2d_req_*``,                one credit per request after a delay,
                    ``d2d_ackK_*``                credits held back on request; each remote
                                                  die acknowledges in order after a delay;
                                                  the buffer drains during a core reset
AHB-Lite manager    ``ahb_*``                     single or back-to-back transfers, IDLE and
                                                  BUSY, transfers to other subordinates, and
                                                  ``ahb_hready`` driven high by another
                                                  subordinate
==================  ============================  ==========================================

Acknowledgments carry the epoch and reset number of their request.
Acknowledgments that the tracker must refuse (outside the window, old reset
number, wrong source die) are injected on idle links, and the model states
which counter each one must reach.

1.3 Reference model
-------------------

The model records every transfer with its cycle: barriers when ``cmd_*``
takes them, notifications when ``be_wn_*`` takes them, requests as they
appear at ``l2_req_*`` and ``d2d_req_*``, acknowledgments when their link
takes them, and releases. It cannot see allocation, lookups or finalize,
so it checks the bounds of section 5.7 of the interface specification. A
notification taken in or before the cycle of a barrier's ``cmd_*`` transfer
is older than the barrier, and a lookup of a barrier happens between its
``cmd_*`` and ``disp_*`` transfers.

The invalidates of a barrier are required only where the table of the
interface specification gives them in every order that the ports allow.

=============  =======================================================
Target         Dies that must acknowledge an invalidate
=============  =======================================================
HOST_WRITE     every die, with a request sent after the barrier was
               taken
WRITE          every die with a first read on the surface; the
               request follows the barrier when no lookup that may
               clear R can lie between, and follows the read otherwise
READ           every die whose S bit is certainly set: a write by
               another die after its first read with no clearing
               lookup between, or a first read while a write of
               another die was certainly uncovered, which holds when
               that write's flush was acknowledged after the first
               release of a barrier taken after the read
HOST_READ      none of its own
=============  =======================================================

An invalidate that a barrier makes with certainty is also required of every
later barrier on the same surface (the P bit).

The checks are listed below.

================  ==============================================================
Check             Rule
================  ==============================================================
flush             every write notified on a surface of the barrier at or before
                  its ``cmd_*`` transfer is covered by an acknowledgment of a
                  request sent after the notification, accepted before the
                  release
invalidate        as in the table above
exactly once      every release names a tag that was taken and not yet
                  released; every tag is released by the end of the run
economy           epochs per die count up from 1 after each core reset; the
                  reset number is the same in every request and advances by
                  one per core reset; a request names a die that a barrier in
                  flight may wait on, and the invalidate flag one that it may
                  invalidate; no epoch is more than 510 past the last
                  acknowledgment; requests on a port that has not stalled for
                  16 cycles are at least 8 cycles apart
wait mask         a bit is set only for a die that the barrier may wait on and
                  that acknowledged after the barrier was taken
order             barriers of count 0 leave in the order taken
formats           zero fields are zero, target and source dies equal
                  ``die_id``, the die-to-die mask is not empty and never names
                  the local die, fields outside the mask are zero
handshakes        release and L2 request hold valid and data until taken; no
                  die-to-die request without a credit; no ready or valid while
                  ``core_rst_n`` is low, also 1 ps after it falls; all four
                  acknowledgment readies high whenever the core is up; core
                  readies rise 256 to 271 cycles after edge 1
AHB-Lite          ERROR takes two cycles; ``ahb_hreadyout`` high and
                  ``ahb_hresp`` low in fabric reset and with no transfer in its
                  data phase; IDLE and BUSY get OKAY without wait states
access bounds     at the nominal clocks every core register access is answered
                  within 40 fabric cycles of its address phase, and within 64
                  after a fabric reset that abandoned a read until an access is
                  answered OKAY; a table read issued during a core reset or
                  the clearing sweep is not bounded
registers         at the end of every run, at rest: ID, BRIDGE, STATUS, ERROR,
                  ``cur`` and ``done`` of every EPOCH_d, floor not more than 511
                  behind ``cur``, and counters 0 to 8, 10, 12 and 15 exact;
                  counters 9, 11, 13 and 14 are printed
================  ==============================================================

The protocol rules at the ports are written as immediate and concurrent
assertions. A failure prints ``BENCH FAIL`` with its cycle, and a run stops
after twenty failures or at its cycle limit.

=======
2. Runs
=======

The table gives each run, what it drives, what it checks beyond the checks
of section 1.3, and the review findings that it covers.

==================  ==================================  ==================================  ==============
Run                 Drives                              Checks                              Findings
==================  ==================================  ==================================  ==============
``workload``        barriers of eight surfaces on       lookups and notifications per       DR-04, DR-05
                    banks 0, 1, 2, 3, 1, 0, 3, 2 and    1,000 cycles over 10,000 cycles;
                    one notification per cycle on       COUNTER_2 and COUNTER_3 agree; no
                    banks 4, 5, 6, 7, 5, 4, 7, 6;       alias stall cycle in the window;
                    targets 40% READ, 30% WRITE, 15%    L2 requests 8 cycles apart
                    HOST_READ and 15% HOST_WRITE;
                    acknowledgments after 2 to 6
                    cycles; dispatcher always ready
``virus``           acknowledgments held until the      STATUS full with acknowledgments    DR-09
                    scoreboard is full; then a          held, which gives the depth; in
                    one-surface barrier and a           the window, STATUS full in some
                    notification in every cycle, both   reads and on average at most two
                    on banks 0, 7, 1, 6, 2, 5, 3, 4     entries free; lookups and
                    and two complementary rows per      notifications in four of five
                    bank; READ and HOST_WRITE           cycles; four acknowledgments
                    alternating; real acknowledgments   taken in every cycle; STATUS[2]
                    delayed by SB_DEPTH - 17 to         (urgent scrub) never set; after
                    SB_DEPTH - 11 cycles, and on every  the drain, a scrub pass in 300
                    idle link the complement of its     cycles
                    previous beat; debug table and
                    entry reads
``core_reset``      a reset with acknowledgments of     old acknowledgments release         DR-06, DR-07,
                    epochs 1 and 2 held; two resets in  nothing and reach counter 8; the    DR-15, R2-3
                    a row; the first request after one  new barrier waits for its own
                    reset acknowledged only after the   acknowledgment; reset number +1
                    next reset and after the new first  and +2; reads in the bridge
                    request to its die; a reset in      answered OKAY only within four
                    random traffic with AHB reads in    fabric cycles of the reset; ID
                    the bridge; six resets at           and BRIDGE served and STATUS
                    successive offsets in a stream of   ERROR during the reset;
                    two TABLE_INDEX writes and ten      TABLE_INDEX cleared, not replayed
                    STATUS reads; beats presented in    and not written by a write made
                    the first cycle after each release  before the reset
``fabric_reset``    random core traffic throughout;     the writes at edges 1 and 2 get     DR-07, R2-4,
                    fabric resets between accesses,     ERROR and do not take effect;       R2-5
                    during a counter clear and during   COUNTER_3 not cleared again after
                    a table read; an address phase      the reset; ID served from edge 3;
                    during the reset; a write at edge   core ports unchanged
                    1 with ``ahb_hready`` high; a
                    transfer to another subordinate at
                    edge 1 and a write at edge 2
``full``            SB_DEPTH + 8 one-surface            STATUS full with SB_DEPTH entries;  DR-03, DR-11,
                    HOST_WRITE barriers with            ENTRY and RECORD registers of       R2-6
                    acknowledgments held; 100 random    waiting entries; entries SB_DEPTH
                    notifications and four to the rows  and 63 read zero; notifications
                    of each barrier taken without an    taken while the scoreboard stays
                    entry; release with the dispatcher  full; empty barriers leave in the
                    ready 35%; SB_DEPTH + 8 empty       order taken; releases continue in
                    barriers while the dispatcher       the loop
                    waits; then a dispatcher that
                    waits for the back-end, which
                    writes the surfaces of each
                    released barrier
``epoch``           from reset, eight HOST_WRITE        COUNTER_14 reads 0 when the stream  DR-05
                    barriers on bank 0, with die 2      starts and 1 when die 2
                    unacknowledged until the first      acknowledges; COUNTER_10 at least
                    scrub pass ends, then HOST_WRITE    1 and at most the gap between the
                    lookups on the rows of bank 6 in    die 2 requests of epochs 510 and
                    order from the second pass; after   511; after the reset, epochs wrap
                    a core reset, HOST_WRITE barriers   past 1023 for every die; urgent
                    every 4 cycles on banks 0 to 3,     scrub appears and clears; no alias
                    write notifications saturating      stall; floor not more than 511
                    bank 5 for 9,000 cycles; refused    behind ``cur``
                    acknowledgments near the wrap
``conflict``        eight notifications to bank 0 and   every writer flushed; the row in    DR-01, DR-13,
                    to one row in eight cycles; one     the debug view after each offset;   R2-2
                    row touched 1, 2 and 3 cycles       a barrier waits for every write
                    apart by notifications and          notified before it; liveness
                    lookups; a write notification and
                    a HOST_READ lookup of one row at
                    port offsets of -4 to +6 cycles;
                    notification and barrier in
                    adjacent cycles, both orders; a
                    notification waiting at the head
                    of its queue with a younger
                    barrier and notification behind
                    it; random traffic on two banks
``acks``            four acknowledgments in one cycle;  all four taken in one cycle;        DR-03
                    staggered ones; refused ones on     release at most 5 cycles after the
                    the local and a remote link; one    last; refused ones release
                    acknowledgment for three requests;  nothing; ERROR bits 1 and 2 and
                    busy links                          their clear; cumulative
                                                        acknowledgment
``ports``           random readiness on ``disp_*`` and  exactly once; STATUS[3] and         DR-02, DR-15
                    ``l2_req_*``, beats taken back,     COUNTER_11 with no credit;
                    credits returned after up to 30     ERROR[3] after a credit above the
                    cycles and held for 300; three      depth
                    core resets with a beat waiting on
                    every port; a credit above the
                    depth
``review``          count 0 and count 12; 32            count 0 released in order with an   DR-03, DR-04,
                    one-surface barriers needing all    empty wait mask; all eight slots    DR-11, DR-12,
                    three remote dies; 64 barriers on   of count 12 looked up and recorded  R2-1, SP-1
                    clean surfaces; 16 barriers made    as 8; one barrier per cycle in and
                    ready by one acknowledgment; a      out; one die-to-die request for
                    READ barrier behind an outstanding  three dies; 16 releases in 16
                    invalidate of the same target; a    cycles; release at most 5 cycles
                    second barrier behind an            after its acknowledgment; both
                    outstanding invalidate; reader,     READ barriers released after the
                    writer, flush and READ; a first     invalidate is acknowledged;
                    read while a write is uncovered     entries 0 and 1 allocated first
``ahb``             every register; sizes, unaligned    exact values at rest; table rows    DR-11
                    and unmapped addresses; IDLE, BUSY  after a write, a first read and a
                    and other subordinates; writes to   READ lookup; ENTRY, RECORD and
                    read-only registers; counter        EPOCH of a waiting barrier; unused
                    clears; a count of 9; back-to-back  bits zero; counters cleared by a
                    transfers; debug reads in traffic   write; ERROR[0] and its clear
``random``          random mix on 64 surfaces with      all checks of section 1.3           DR-02, DR-13
                    random readiness, delays, partial
                    acknowledgments, refused
                    acknowledgments and debug reads
                    (seed 12, ``+seed=`` to change)
==================  ==================================  ==================================  ==============

The virus reads the scoreboard depth from STATUS rather than from the
model, so that it fills the scoreboard at every depth from 24 to 40. Its
barriers carry one surface each, so that entries are allocated, finalized and
released at up to one per cycle while the lookups also run at one per cycle.
The tags come in complementary pairs, the seven slots beyond the count are
inverted from one barrier to the next and take fresh values every fourth
barrier, and neighbouring notifications differ in row, die, kind and reserved
bits, so that most input bits flip in every cycle. Each bank alternates
between two complementary rows, which both streams update, so lookups meet
writers to flush and readers to invalidate.

On each acknowledgment link the beat that follows an accepted acknowledgment
is its complement, which carries the wrong reset number (counter 8), and the
beat after that repeats the accepted epoch, which lies outside the window
(counter 7). Apart from the cycles that carry a real acknowledgment, every
bit of the four links therefore changes in every cycle. A complement that
would fall within 16 epochs of the window has its epoch bit 9 inverted.

A freed entry is allocated again in the next cycle, so at one release per
cycle STATUS shows one entry free and reads full only after a cycle without a
release. The acknowledgment delay leaves such a cycle now and then, and the
lookups run in 2,795 of the 3,000 cycles of the window at SB_DEPTH = 40 (2,791
at 32 and 2,640 at 24). The two streams use half the slots of every bank and
leave the other half to the scrubber, so a pass takes about 500 cycles and
the scrub must never become urgent. At rest the scrubber has every slot, and
a pass must end within about 260 cycles.

The manager holds every core register access of every run to the bounds of
the interface specification at the nominal clocks (core 1.176 ns, fabric
2.0 ns). The answer must come within 40 fabric cycles of the address phase,
and within 64 after a fabric reset that abandoned a read, until an access is
answered OKAY again. The wait is counted from the rising edge that ends the
address phase to the one that ends the data phase. A table read issued during
a core reset or the clearing sweep also waits for the sweep and is not
bounded, and neither is an access made while the fabric clock runs at another
period. Every run prints the number of accesses bounded and the largest wait.

Three runs end with sections on the register path, which start once the
run's own traffic has drained and place accesses where the bounds are hardest
to meet. Each section prints the largest wait that it measured. The sections
are listed below.

================  ==================================  ==================================
Run               Drives                              Checks
================  ==================================  ==================================
``ahb``           a core reset, then 8,000 barriers   every barrier taken and released
                  from the first ready cycle, each    once, in the cycle in which it is
                  a one-surface HOST_READ on banks    presented, except that one cycle
                  0, 1, 2, 3, 1, 0, 3, 2 or a count   may be lost at ``cmd_*`` between
                  of 0; ENTRY_INDEX written and       the RECORD0 address phase and its
                  RECORD0 read 300 cycles in          answer; ENTRY_INDEX and RECORD0
                                                      to RECORD4 within 40 cycles; the
                                                      record is that of a barrier that
                                                      held the entry between the
                                                      address phase and the answer
``ahb``           6,000 one-surface HOST_READ         TABLE_INDEX, TABLE_LO and TABLE_HI
                  barriers and 6,000 first reads,     within 40 cycles; the row exactly,
                  one of each per cycle, all on       with R of dies 1 and 3 and the
                  bank 6; a TABLE_LO read of a        HOST_READ state
                  surface that took three first
                  reads and one lookup early in the
                  stream, 200 cycles after that
                  lookup's release
``fabric_reset``  the same traffic, 1,000 of each;    the read abandoned by the reset;
                  a fabric reset of about six core    the write at edge 7 or later,
                  cycles after the second wait        answered OKAY within 64 cycles;
                  state of a TABLE_LO read; a         the read returns the written value
                  TABLE_INDEX write 20 core cycles    within 40 cycles
                  after the reset, then a read of it
``core_reset``    after a power-up, one TABLE_LO      BRIDGE[0] reads 0 in the stream;
                  read or three writes of 0x18F to    the write placed as soon as
                  TABLE_INDEX; 20 idle cycles; a      BRIDGE[0] reads 1 again is answered
                  core reset pulse of 0.45 cycles     OKAY and read back; after the three
                  with back-to-back BRIDGE reads      writes TABLE_INDEX reads 0
                  across it; then pulses of 0.2,
                  0.6, 1.5, 2.3 and 3.0 cycles at
                  fabric clocks of 2.0, 2.35 and
                  3.66 ns, each width with both
                  access patterns
``core_reset``    100 pulses of 0.1 to 0.95 cycles    BRIDGE[0] reads 0 across every
                  at 2.0 ns, width and phase drawn    pulse; TABLE_INDEX reads 0 after
                  from the seed, each after one       each
                  TABLE_INDEX write
================  ==================================  ==================================

A RECORD0 read that has waited 15 cycles holds allocation back for one cycle,
and the barrier queue in front of allocation can then fill, so the allocation
stream of ``ahb`` may lose one cycle at ``cmd_*`` while the read is
outstanding. The command processor records the cycle in which it presents
each barrier, and a barrier that is not taken in that cycle outside the read
fails the section.

The interface gives no shortest core reset, so every width must work. A pulse
shorter than a cycle need not contain a rising edge, and whether the bridge
sees it depends on its phase against both clocks, so the last section draws
100 of them. The manager gives up on a transfer after 600 wait states, and
these sections raise that limit while their traffic lasts, so that a late
answer is measured rather than cut off.

==================
3. Review findings
==================

The table names the run or check that covers each finding of the design
review, and for the second review the case that the run reproduces.

=======  ==========================  ==========================================================
ID       Covered by                  Case and check
=======  ==========================  ==========================================================
DR-01    ``conflict``                eight notifications to one bank and to one row, each
                                     writer's flush checked by the model
DR-02    ``ports``, ``random``       random ``disp_ready`` and ``l2_req_ready``, every release
                                     and request counted exactly once
DR-03    ``review``, ``acks``,       16 entries made ready at once and released in 16 cycles,
         ``full``                    with and without back-pressure; empty barriers released in
                                     order after a full scoreboard
DR-04    ``review``, ``workload``    64 one-surface barriers on clean surfaces taken and
                                     released at one per cycle; 1,000 lookups per 1,000 cycles
DR-05    ``workload``, ``epoch``     no alias stall in the workload window; bank 5 saturated,
                                     urgent scrub seen and cleared; the alias stall reached
                                     on die 2 alone (section 5)
DR-06    ``core_reset``              acknowledgments of epochs 1 and 2 held across a reset
                                     release nothing
DR-07    ``core_reset``,             each reset alone between and during AHB accesses, and an
         ``fabric_reset``            access in the first cycle after each
DR-08    floorplan check             not a bench item
DR-09    sign-off IR on ``virus``    the bench supplies the activity
DR-10    floorplan check             not a bench item
DR-11    ``review``, ``ahb``,        counts 0, 9 and 12
         ``full``
DR-12    ``review``                  32 barriers needing all three remote dies, one die-to-die
                                     request for the first
DR-13    ``conflict``, ``random``    notification and barrier in adjacent cycles, both orders
DR-14    ``make model``              not a bench item
DR-15    ``ports``, ``core_reset``,  no ready or valid 1 ps after ``core_rst_n`` falls, with a
         every run                   beat waiting on every port
DR-16    ``scripts/check_xprop.sh``  four-state simulation after reset (section 6)
DR-17    scan shift simulation,      not a bench item
         floorplan check
DR-18    floorplan check, IR map     not a bench item
DR-19    clock tree report           not a bench item
DR-20    placed timing at SS         not a bench item
DR-21    first synthesis             not a bench item
R2-1     ``review``                  die 1 reads S, die 0 writes S and is flushed by a
                                     HOST_READ barrier; a READ barrier invalidates die 1, whose
                                     acknowledgment comes 200 cycles later; a second READ
                                     barrier on S follows 20 cycles after the first. Both must
                                     be released after die 1 acknowledges that invalidate
R2-2     ``conflict``                a write notification and a HOST_READ lookup of one fresh
                                     row, with the notification 4 cycles ahead of the barrier
                                     to 6 cycles behind it at the ports. The bank grants then
                                     lie 1, 2, 3 and 5 cycles apart in both orders (4 cannot
                                     occur, because the older access holds the slot for its
                                     write-back). The row must show both updates, and a barrier
                                     that follows the notification must wait for the writer's
                                     flush
R2-3     ``core_reset``              after a reset, the first request to one die is held; a
                                     second reset follows; the first new request to that die
                                     goes out before the held acknowledgment of epoch 1
                                     arrives. It must reach counter 8 and release nothing, and
                                     the new barrier waits for its own acknowledgment
R2-4     ``fabric_reset``            a write with ``ahb_hready`` high at edge 1, and one at
                                     edge 2 behind a transfer to another subordinate, must each
                                     end in ERROR and leave TABLE_INDEX unchanged
R2-5     RTL and clock-domain        not visible in RTL simulation. ``fabric_reset`` checks
         crossing check              only that the core ports and counters carry on through
                                     fabric resets
R2-6     ``full``                    with the scoreboard full and barriers waiting without an
                                     entry, 100 random notifications and four to the rows of
                                     each waiting barrier are all taken while STATUS still
                                     shows the scoreboard full
SP-1     ``review``                  reader, writer, flush and READ; a first read while a write
                                     is uncovered
=======  ==========================  ==========================================================

==========
4. Figures
==========

The workload run prints the two throughput figures. Lookups are the
surfaces of the barriers taken at ``cmd_*`` and notifications those taken at
``be_wn_*``, each per 1,000 cycles over a window of 10,000 cycles that
begins after 1,500 cycles of traffic. No other run prints them or the
window, so ``bench_window_start_ns`` and ``bench_window_end_ns`` always
come from the workload. The lines are listed below.

=============================================  ==============================
Line                                           Printed by
=============================================  ==============================
``FIGURE lookups_per_kcycle N``                workload
``FIGURE notifications_per_kcycle N``          workload
``FIGURE window_start_ns``, ``window_end_ns``  workload, the measured window
``FIGURE virus_start_ns``, ``virus_end_ns``    virus, a window for its power
``FIGURE cycles N``                            every run
=============================================  ==============================

``scripts/checks/power_ratio`` runs ``virus`` and ``workload`` on the RTL,
replays their port stimulus into a netlist, and compares the standard-cell
power at SS over the same number of cycles from the start of each window
against the specification's ratio of 1.20. The table gives the result of
``scripts/checks/power_ratio --netlist build/stages/rbt_synth.v`` on the
synthesized netlist, with pin loads only and no clock tree, over 2,999
cycles, in which both runs replayed without a mismatch.

=============  ===========  ============
Run            Cells (mW)   Macros (mW)
=============  ===========  ============
``virus``      12.055       29.034
``workload``   7.493        29.072
ratio          1.609
=============  ===========  ============

This virus has not been measured on the clock-tree or final netlist. Their
clock network adds about the same power to both runs and lowers the ratio.

=========
5. Limits
=========

The first part of ``epoch`` reaches the alias limit. Section 4.4 of the
Putty-RBT specification bounds ``cur`` - ``floor`` at 384, on the assumption
that an urgent scrub gets one slot in every two cycles of its bank. Write-backs
come first, however. When a lookup takes the slot after each urgent scrub and
both write back, a row takes four cycles and a pass about 1,024. The floor then
stays in place for the rest of the pass in which the scrub turns urgent and for
all of the next, about 2,050 cycles, and at the paced rate ``cur`` gains up to
256 in that time. From the urgent threshold of 256 this just reaches 511, so
the bound of section 4.4 does not hold and the stall is more than a backstop.

The run holds every acknowledgment of die 2 until the first scrub pass has
ended, so ``floor[2]`` stays 0 until the third pass ends. The other dies were
acknowledged during the first pass, and their floors lie about 30 epochs
higher, so only the alias hold of die 2 sets the stall. In ``+test=epoch`` on
the RTL (Verilator), COUNTER_10 reads 6 and the die 2 requests of epochs 510
and 511 are 16 cycles apart. The phase depends on cycle offsets measured on
the RTL, and the stall is reached with a margin of a few cycles. Its
preconditions are read back from COUNTER_14, and a shift that loses the stall
fails the run through COUNTER_10. The phase has not yet been run on a netlist. The workload window and the second part of
``epoch`` check that STATUS[1] and counter 10 stay at zero.

The workload keeps its lookups on banks 0 to 3 and its notifications on
banks 4 to 7, as the bank order without conflicts requires, so its lookups
meet invalidate-pending bits but never writer bits. Flushes are exercised by
the other runs.

A core register access in the bridge when the core reset asserts ends with
ERROR, or with OKAY when the core had already performed it. The ports do not
show which, but a core register access gets ERROR while BRIDGE[0] is 0, and
BRIDGE[0] may take four fabric cycles to fall. An answer within four fabric
cycles of ``core_rst_n`` falling may therefore be OKAY, and a later one must be
ERROR. That no access made before a core reset is performed after it is
checked only through TABLE_INDEX writes, answered before the reset or still
in the bridge when it asserts. After the reset TABLE_INDEX must read 0, or the
value of a write made after the reset asserted and answered OKAY.

The bound of 64 fabric cycles after a fabric reset holds for the first
access from edge 7 on. The manager keeps it until a core register access is
answered OKAY, because the core has then performed a later access than the
abandoned read. The accesses
that follow the short core resets at fabric clocks of 2.35 and 3.66 ns are
printed and not bounded, as the bounds hold only at the nominal clocks. The
moment at which a RECORD0 read is performed is not visible, so the record of
any barrier that held the entry between the address phase and the answer is
accepted, with two cycles of margin. The abandoned table read of
``fabric_reset`` must still be waiting at its second wait state, and a design
that answers it sooner fails the section.

Allocation, lookups and finalize are not visible at the ports, so the
target epochs and the wait mask are checked only against bounds, and table
rows are compared exactly only in the directed sequences of the ``ahb`` and
``conflict`` runs. The release order is checked only among empty barriers,
which are ready at allocation. ``SB_DEPTH`` is a constant of the model and
must follow the design's default.

The logic below cannot be reached from the ports, so a mutant in it
survives every run. The sign-off mutants check (``signoff run
signoff/rbt.toml --only lock,design,bench,mutants,coverage``) caught 28 of its
30 mutants, 2 others proved equivalent, and left one survivor in each of the
first two rows. The alias mutant of die 2 is caught by ``epoch``.

==================  ====================================  ====================================
Module              Logic                                 Reason
==================  ====================================  ====================================
``rbt_bank``        ``cur_covered`` with ``cur`` -        ``cur`` - ``done`` is at most 321
                    ``done`` from 481 to 512
``rbt_scoreboard``  clearing of the pending bits at       the bits are already clear
                    allocation and free
``rbt_ahb``         default arm of the response state     ``state_q`` holds only the five
                    case                                  codes of its type, and coverage
                                                          excludes the arm
==================  ====================================  ====================================

``cur_covered`` compares ``done[d]`` with ``cur[d]``, and a change of its
threshold from 512 to 544 shows only when (``cur`` - ``done``) mod 1024 lies
from 481 to 512. An acknowledgment is accepted only within the window, so
``done`` never passes ``cur`` - 1. Every epoch e after ``done`` and before
``cur`` was issued for a lookup result tagged e, whose barrier waits on that
die with a target that covers e. The barrier is released only after an
acknowledgment that covers its target, which moves ``done`` to e or later. A
barrier has at most eight lookups and at most SB_DEPTH (40) barriers hold an
entry, so at most 320 epochs are outstanding and ``cur`` - ``done`` is at most
321.

The pending bits of an entry are written only by its finalize, which comes
once per allocation, after its lookups. The release select takes only an
entry whose ready bit is set, and ready is set only when every pending bit is
clear. The entry is freed in the next cycle and allocated again later, with no
finalize in between, so its pending bits are zero at every free and every
allocation, and clearing them there changes no state.

===================
6. Four-state check
===================

``scripts/check_xprop.sh`` simulates ``rbt`` in Icarus Verilog with four
states. It takes the RTL, the record memory model and corrected copies of the
kit's ``fakeram_256x64`` model, whose write would OR the new word into the
old one, and of its RVT clock gate renamed to the LVT cell. Both clocks run,
every input idles at a defined value, and both resets are applied from time
zero and released. A core reset alone and a fabric reset alone follow. From
the fourth cycle of the first reset to the end, 1,235 core cycles in all, no
ready, valid, ``ahb_hreadyout`` or ``ahb_hresp`` output may be X or Z. The
script prints the name of each output that was and exits non-zero.

The reset number flops in ``rbt_epoch`` have no reset by design, so they stay
X in this simulation, and the script prints their value. They reach only the
request data and the acknowledgment checks, which idle inputs never use, so
no control output depends on them here. ``scripts/check_xprop.sh --bad``
runs the same check on a copy of ``rbt_release.sv`` whose dispatcher valid
flop has lost its reset, and it must fail on ``disp_valid``.

==========
7. Running
==========

The bench is built with Verilator from the project root. For a local run the
SRAM models and the clock gate cell need simulation models, which the
sign-off provides for its own runs.

.. code-block:: sh

   verilator --binary --timing -j 4 --top-module rbt_tb \
       tb/rbt_model.sv tb/rbt_tb.sv rtl/*.sv rtl/macros/fakeram7_64x28.sv \
       <fakeram_256x64 model> <ICGx1_ASAP7_75t_L model> -o rbt_tb
   obj_dir/rbt_tb +test=workload +period_ns=1.176
   scripts/check_xprop.sh
