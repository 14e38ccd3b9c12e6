=====================================
Register access after the RTL freeze
=====================================

.. Bench figures from signoff run --only design,bench on the RTL named in
   each table and the bench of this change. Netlist figures from signoff run
   --only crossings,structure,equiv,rtl with files.odb pointed at the
   chains stage's database (placed, scan stitched, no clock tree).

Two faults in the register path were found after the RTL freeze, both with a
failing bench case, and both were mended in the RTL. The bench sections that
show them are in ``+test=ahb``, ``+test=fabric_reset`` and
``+test=core_reset`` (the testbench document, section on the register path).
Each section was run on the RTL of a61e862, the frozen design as released in
1.3, and failed there.

1. Debug reads without a bound
------------------------------

A record read (RECORD0) took the record memories only in a cycle without
allocation, and a table read (TABLE_LO) took its bank only in a cycle with no
write-back, urgent scrub, lookup or notification on it. A barrier allocated
in every cycle, or traffic in every free slot of one bank, therefore kept the
read, and with it the AHB bus, in wait states for as long as the traffic
lasted. The core side of the bridge stayed busy with a read that a fabric
reset had abandoned, so the next access after the fabric reset waited as
long.

.. code-block:: text

   BENCH FAIL cycle 12457: ahb: RECORD0 read in an allocation stream answered 4535 fabric cycles after its address phase, bound 40
   BENCH FAIL cycle 36541: ahb: TABLE_LO read in bank traffic answered 13778 fabric cycles after its address phase, bound 40
   BENCH FAIL cycle 5792: ahb: TABLE_INDEX write at fabric edge 13 after a fabric reset answered 2274 fabric cycles after its address phase, bound 64

A read that has waited 15 cycles now takes precedence. A record read holds
allocation back for one cycle (``rbt_cmd_in``), and a table read keeps
lookups and notifications off its bank until it is granted, behind
write-backs and the urgent scrub only (``rbt_lookup``). The interface
states the bounds (section 8.1 and 9.3) and the new stall (sections 3.1,
6.2, 6.3 and 8.5).

2. A short core reset
---------------------

The fabric side saw the core reset only through two plain flops, and the core
side compared the toggles again as soon as its own reset ended. A core reset
that ended before the fabric side had cleared its request toggle made the
core take the toggle of the last access for a new request. The held access
was performed again after the reset, or its acknowledgment answered the next
access, which was then never performed. A pulse shorter than a fabric cycle
could also pass the two flops unseen.

.. code-block:: text

   BENCH FAIL cycle 7820: write after a short core reset: write of 253 answered OKAY, TABLE_INDEX then reads 000
   BENCH FAIL cycle 8178: read after a short core reset: TABLE_INDEX reads 18f after three writes of 18f and the reset, expected 000
   BENCH FAIL cycle 22452: short core resets at fabric 3.66 ns: the write after the reset failed for 5 of 5 pulses, first 0.20 cycles (write of 253 answered OKAY, TABLE_INDEX then reads 000)
   BENCH FAIL cycle 50618: BRIDGE[0] read 1 throughout 5 of 100 core reset pulses shorter than a cycle

The ``core_rst_n`` pin now clears the first flop of the fabric side's core
reset crossing, which then samples the internal core reset, and two plain
flops follow (``rbt_bridge``). The first mend, commit 362ebd2, let the core
take requests again once the two toggles agreed. The request synchronizer
leaves its reset at 0, so the core agreed with its reset value and then
took the old toggle, and the short-reset section still failed (3 of 5
pulses at each fabric clock). In commit 81ffeb2 the fabric side holds a flop
high from the edge at which it clears its request toggle until it sees the
core out of reset, and the core takes requests only after seeing that flop
rise and fall, at least one fabric edge after the toggle was cleared.

3. Results
----------

The table gives the bench sections on each RTL (fabric cycles are at 2.0 ns).

======================================  =============  ==============  ==========
Section                                 a61e862        362ebd2         81ffeb2
======================================  =============  ==============  ==========
RECORD0 read, allocation every cycle    4,535 cycles   21 cycles       21 cycles
TABLE_LO read, bank busy                13,778 cycles  23 cycles       23 cycles
write after an abandoned read           2,274 cycles   9 cycles        9 cycles
short core resets, 0.1 to 3 cycles      fail           fail            pass
at 2.0, 2.35 and 3.66 ns
BRIDGE[0] across 100 short pulses       5 missed       pass            pass
other runs                              pass           pass            pass
======================================  =============  ==============  ==========

On 362ebd2 and 81ffeb2 the allocation-stream check of the record-read section
failed as first written (``BENCH FAIL cycle 12457: allocation stream: barrier
325 not taken 325 cycles after the first``), because it required every
barrier to be taken in the cycle in which it was presented, and the mend
holds allocation back for one cycle. The interface now lists that stall. The
check allows one lost cycle at ``cmd_*``, between the RECORD0 address phase
and its answer, and no other. On 81ffeb2 the stream lost one cycle, at cycle
4770 within the read from 4745 to 4780. The bench also holds every core
register access of every run to the bounds of 40 and 64 fabric cycles. The
largest wait per run is below.

==========  ====  =====  ==========  ============  ====  =====
Run         ahb   virus  core_reset  fabric_reset  full  random
==========  ====  =====  ==========  ============  ====  =====
wait        23    14     13          13            12    14
==========  ====  =====  ==========  ============  ====  =====

The other runs (workload, epoch, conflict, acks, ports, review) waited 9 to
13 fabric cycles at most. The workload run still gives 1,000 lookups and
1,000 notifications per 1,000 cycles.

On 362ebd2 with the bench of a61e862, the mutant run kept one survivor in the
new code (``read_wait_q && !read_issue`` inverted in the logic of
``u_cmd_in.read_age_q``). With this change's bench on 81ffeb2, ``signoff run
--only design,bench,mutants,coverage`` passes: 28 of 30 mutants caught over
all modules and 20 of 20 in control logic, with the same two survivors as
release 1.3 (the testbench document argues both), and coverage of 1,224 of
1,224 lines and 508 of 508 branches with the one listed exclusion.

On the chains stage's database of the build of 362ebd2, the crossing check
found the reset pin's clear of the new capture flop without an entry, and it
is now listed in signoff/rbt.toml as a reset crossing. On the same stage of
the build of 81ffeb2 the size, structure, equivalence and RTL checks pass,
and the crossing check passes every entry of the bridge. It fails only on the
end of the last scan chain, which the clock tree stage stitches again onto
``u_ahb.state_q[0]``, the name that the listed entry gives. The four-state
check (``make xprop``) passes on 81ffeb2 with its 11 control outputs.
Gate-level simulation of this change's bench (``--only gatesim``) passes 24
of 24 runs in 268 s, on the synthesized netlist of 81ffeb2 and on its chains
stage's netlist, each run from three random starts and from all ones. It has not run on a routed
netlist.

4. Layout
---------

The layout of the new RTL is run 41 in the run table. ``make signoff`` of
81ffeb2 ran in a fresh clone with an empty build folder from 11:37 to 13:43
UTC through the final stage, 2 h 6 min at 8 threads (route 60 min, the
functional ECO round 25 min, the shift round 2 min), and then stopped before
the views, because signoff/rbt.sources.toml differed from the power stage's.
The synthesized cell area is smaller than the frozen RTL's (43,013 logic
cells against 43,669), so the floorplan, which starts at 52% and 1.4 to 1,
gave a die of 185.976 x 132.840 um and new bump feed points. They were
committed from the power stage's file.

The ``--record`` run of that build failed only the electrical check, on four
pins over the slew limit at SS, which the flow's own final extraction shows
alike:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst _83917_/Y 0.3244 ns (at most 0.32), _65663_/A1 0.3232 ns (at most 0.32)
   _77220_/B2    320.00  323.05   -3.05 (VIOLATED)
   _83957_/Y     320.00  322.67   -2.67 (VIOLATED)

Two are the BUFx2 port buffers of ``l2_req_data[17]`` and ``[57]``, and two
are far loads of one BUFx3. At the route stage the buffers' outputs read 300
and 315 ps and the far loads 367 ps. The functional round sized that net's
BUFx2 up to a BUFx3, with 19 other drivers, and routed the touched nets
again, and the new wires left all four a few ps over. The two port buffers
drive constant outputs and stand at (2.5, 92.9) and (38.6, 117.5) um, about
185 and 178 um of Manhattan distance from their south-edge pins at x 95.1 and
99.0 um, so their nets are long. The swap stage (commit 85edb51)
now gives the driver of each net that still breaks the limit its SLVT twin,
which needs no new wire. On the same extraction the four read 276, 275, 308
and 308 ps. The build of 85edb51 is the clone's build with the swap and
final stages made again, in a second clone that copied the first one's
stages. The stages before them have the same inputs in both commits.

==========================  =============  =============
Figure (sign-off)           81ffeb2        85edb51
==========================  =============  =============
slew pins over the limit    4              0
setup, SS (func)            +15.3 ps       +15.3 ps
hold, FF                    +7.8 ps        +7.8 ps
power at the virus window   78.03 mW       78.03 mW
IR drop, VDD                1.91%          1.91%
==========================  =============  =============

Sign-off then passed on the build of 85edb51 (``--record`` 27 checks,
``--release`` 29 checks), but the own clock_tree check failed on it:

.. code-block:: text

   FAIL clock_tree: SS latest arrival 356 ps over 350 at u_lookup.g_bank[5].u_bank.written_row_q[14]$_SDFFCE_PN0P_/CLK; insertion earliest/mean/latest and skew (ps) SS 278/313/356/78, TT 205/236/276/71, FF 163/192/230/67

Of 9,477 registers, 85 were reached later than 350 ps, behind 35 clock
gates whose clock arrived at 303 to 311 ps. The swap stage (commit 8be0995)
now gives the clock gate or buffer that drives each register later than
345 ps, and the cell that drives its clock input, their SLVT twins, and
takes the swaps back if hold at FF falls below 2 ps. It swapped 34 cells,
left no register later than 350 ps and read hold at FF at +10.24 ps. The
build of 8be0995 is the build of 85edb51 with the swap and final stages made
again in a third clone.

===============================  =============  =============
Figure                           85edb51        8be0995
===============================  =============  =============
clock_tree at SS (latest/mean/   356/313/278,   345/312/278,
earliest, spread), ps            78             67
clock_tree at TT                 276/236/205,   268/236/205,
                                 71             63
clock_tree at FF                 230/192/163,   225/192/163,
                                 67             62
SLVT cells                       384            418
===============================  =============  =============

The ``--record`` run of the build of 8be0995 ended SIGNOFF PASS with 27
checks and wrote runs/signoff.csv (setup +15.3 ps at SS, hold +10.2 ps at
FF, 78.06 mW, IR drop 1.91% on VDD and 1.60% on VSS). The ``--release`` run
from the main checkout at 8af02a9 on that build ended SIGNOFF PASS with 29
checks, the lock compared, and every own check passed on its final
database: four-state (11 of 11), scan_shift (9,539 flops, 0 of 20,629 bits
wrong), clock_tree, vt_share (0.7%), outline (1.4000, 51.83%) and
power_ratio (1.462). That build is release 1.4. ``make views`` built and
checked its views.
