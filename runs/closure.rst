=====================================
Closure after the first full sign-off
=====================================

.. Figures from the stage reports and logs of two builds: the build of
   646eb30 (clone at /var/cache, stages reused by input hash) and the
   build of 95926f7 to 41ce2f4, a clone made from an empty build folder
   whose later commits changed only the repair rounds, each picked up
   before its stage ran; both at 8 threads. Section 11 adds one make
   signoff of 29ab5cc in a fresh clone with an empty build folder, and
   trials of the tree stage on the detailed placements of a20a632 and of
   that build, read with openroad sessions that were not committed.
   Sign-off figures name their run.

The recorded sign-off of the build of 646eb30 left three misses: hold in
shift mode on the bridge's held-bus paths, slews after a full global
reroute, and the own clock_tree check's skew. Each was traced to its cause
in the clock trees, the scan order or the global route, and fixed there.

1. Power window
---------------

The locked limits now count virus power over the bench's steady window
(``virus_start_ns`` to ``virus_end_ns``, 1,380 to 4,908 ns) instead of the
whole run. Sign-off on the routed database of 646eb30, recorded with the
new limits:

.. code-block:: text

   PASS  power        total pass 77.52 mW on the run test=virus, mode func, corner SS
   PASS  ir           drop/VDD pass 2.1779 % (at most 2.4), 13.7 mV at u_lookup.g_bank[2].u_bank.u_valid_q$_SDFF_PN0_ (71.307, 114.75)
                      drop/VSS pass 1.3675 % (at most 2.4), 8.62 mV at u_cmd_in.g_record[3].u_record.u_macro (8.395, 81.504)

Power rose from 74.8 to 77.52 mW and the VDD drop from 1.99 to 2.18%, both
within the limit, so the grid was left as it is.

2. Clock trees
--------------

Both clock ports carry ``scan_clk`` in shift mode, so the two trees are
one clock there. The fabric tree serves 83 registers and was 138 ps shorter
than the core tree at SS (147 against 285 ps at the tree stage). Sign-off's
``clock_skew_ns`` of 222.9 ps is that spread, read in shift mode at SS
from the sink arrivals of the recorded run:

=========================  ==============  ===================================
Mode, corner, clock        Spread (ps)     Earliest and latest pin
=========================  ==============  ===================================
func, SS, core_clk         96.1            u_lookup.slot_surface_q[3][92] 268,
                                           u_bridge.access_rdata[11] 364
func, SS, fabric_clk       18.3            u_ahb.state_q[4] 141
shift, SS, scan_clk        222.9           u_ahb.state_q[4] 141,
                                           u_bridge.access_rdata[11] 364
=========================  ==============  ===================================

The cts stage now puts BUFx2 stages in front of the fabric root buffer in
the north strip until the fabric tree's mean arrival is within 10 ps of
the core tree's at SS. Eight stages of 17.8 ps closed a gap of 141 ps to
0.7 ps on placement estimates.

The latest core registers, ``u_bridge.access_rdata`` and the lookup
finalizers beside them, hung below ``clkbuf_3_1_0_core_clk``. That buffer
had been built in the channel of banks 0 and 1 and moved out to the
channel's nearest edge, at (55, 18) below it, while its parent and its
children sat in the row gap at y 66. The detour was 96 um, and its 677
registers were clocked 35 ps after the rest (mean 325 against 283 to 298
ps for the other level-3 subtrees, routed, SS). A buffer leaving a channel
or the hot spot now goes to the point just outside the area, off the
macros, that is nearest to the pins it connects, and the move runs again
after repair, since legalization had left ``clkbuf_5_26_0_core_clk`` in a
channel. Any tree buffer left in such an area now fails the stage.

The own clock_tree check judged the mean arrival against 350 ps. It now
judges the latest register's arrival against 350 ps and the spread against
80 ps at every corner, and reports earliest, mean and latest. Its bad case
clocks one register through twelve BUFx2 after the tree, which leaves the
mean under the limit, and the check fails on the latest arrival. The check
reads late arrivals with the 5% OCV derate of the constraints, so it runs
about 5% above sign-off's arrivals (390 against 364 ps for the latest pin
of the build of 646eb30).

3. Scan order after the tree
----------------------------

Chains stitched by placement alone crossed between local clock drivers, and
each such hop carried the drivers' skew. The cts stage now restitches the
chains after the tree and before repair (flow/scripts/restitch.tcl): local
drivers in a serpentine over 20 um bands, and each driver's flops in the
band's direction. The chains stay balanced to within one flop (1,191 and
1,190), the lockup latch stays where the last chain passes to the fabric
tree, no chain ends on a synchronizer's first stage, and the last chain
ends on ``u_ahb.state_q[0]``, as the crossing entry for ``scan_out[7]``
states.

.. code-block:: text

   Restitch: 8313 of 9516 flop-to-flop hops share a local clock driver, 4 old scan buffers removed
   CTS: 8 fabric delay stages, gap -0.7 ps, 17.8 ps a stage
   [INFO RSZ-0032] Inserted 3373 hold buffers.

The table below gives the hold buffers inserted by each stage.

=====================  ==================  ==================
Stage                  Build of 646eb30    New build
=====================  ==================  ==================
cts (both corners)     8,043               3,373
shift_hold             389                 67
grt                    877                 58
=====================  ==================  ==================

4. Global route
---------------

The first global route, at ten congestion iterations, left three
overflows over bank 2, where only M6 runs east-west between the power
straps:

.. code-block:: text

   M4              488765        191989           39.28%             1 /  0 /  1
   M6              349322        114846           32.88%             1 /  0 /  2
   violation type: Horizontal congestion
   	srcs: net:_01037_ net:_12377_ net:_19072_ net:_23062_ net:u_lookup.g_bank\[2\].u_bank.sram_rd\[51\] ...
   	bbox = (87.7800, 34.7700) - (88.3500, 35.3400) on Layer -

The incremental pass after 1,800 new buffers left one of them, and the
stage then routed every net again, which lengthened wires and left 322
slew misses at sign-off. The first pass now runs 30 iterations, and with
fewer hold buffers the incremental pass ended with no overflow, so no full
reroute was needed.

5. Repair rounds on the routed database
---------------------------------------

Two stages now repair the routed database before the swap stage, one mode
each (eco_func, eco_shift), with SS, TT and FF loaded. A round reads the
previous stage's SPEF, removes the fillers, enters the global router's
incremental mode, repairs, locks every other cell around legalization,
removes the wires of the changed nets, routes them incrementally, and
routes again with the wires of any net whose pin the detailed router
reports without an access point (DRT-1231) removed. Three tool limits
shaped it:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

EST-0104 came from repair_design with the extracted wires read, so slews
and loads are repaired on placement estimates with a 30 ps margin before
the SPEF is read; it also came when the wire RC was set again after the
estimate and before the incremental mode started. GRT-0703 came from
setup repair with its default moves; without buffer removal, cloning and
pin swaps it ran, and took the routed database of 646eb30 from -54.2 to
+5.4 ps at SS (8 cells sized up, 24 swapped, one buffer). On the same
database the functional round found 239 slew misses on the estimates,
inserted 444 buffers and 15 hold buffers, legalized 475 cells and rerouted
711 nets globally; that trial stopped before detailed routing.

The new build routed with no violation in 55 minutes, and its extracted
wires showed why the routed database needs its own repair:

.. code-block:: text

   route: done in 3301 s
   Figure: setup_wns_slow_ps              -86.70
   Figure: core_insertion_slow_ps         280.19
   Figure: core_skew_slow_ps               94.56

Global route had read +21.6 ps of setup and 79.6 ps of clock spread. The
worst paths run from the debug registers (``u_regs.dbg_rec_entry``) through
BUFx2 nets of ten loads with 150 to 260 ps of slew. The core tree's spread
grew from 59.5 ps on the tree stage's M5 estimate to 94.6 ps, and the
latest local driver (344 ps) sat behind a delay buffer that the tree stage
had added on the estimate.

The functional round therefore also balances the tree on the extracted
wires: a tree delay buffer in front of a driver more than 40 ps after the
mean is removed, and every driver more than 55 ps before the latest gets
BUFx2 stages. Its first run on this build took the spread from 94.6 to
61.0 ps (915 drivers, 1,423 stages, mean 280.2 to 301.1 ps). That run was
stopped in its detailed route, after one DRT-1231 retry, to add the setup
repair and the buffer removal.

The second run of the functional round on the new build, with the setup
repair and the buffer removal, did its repairs:

.. code-block:: text

   ECO: 0 tree delay buffers removed in front of late drivers
   ECO: local drivers clocked 252.2 to 344.4 ps at SS; 915 drivers delayed by 1423 stages
   ECO: core clock at SS after balancing, mean 301.1, spread 61.0 ps
       final |       0 |      32 |        0 |      0 |     0 |    +0.0% |    5.828 | ...
   [INFO RSZ-0032] Inserted 55 hold buffers.
   ECO: 1957 cells added, resized or moved in the func round
   ECO: wires of 1048 of 2962 touched nets removed

Its detailed route did not converge. It stopped once on DRT-1231 (the
scan-enable pin of ``u_scoreboard.u_age_arb.older_q[496]``, an unchanged
flop), routed again with that net's wires removed, and then ran all 64
iterations and ended with 10,898 violations, so the stage failed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10898.
   ECO: func round, 1957 cells changed, 10898 routing violations
      5323 violation type: Short
      3013 violation type: Lef58EolKeepOut
      1045 violation type: Metal Spacing
       816 violation type: Lef58CutSpacingTable

The shorts lie on M2 to M5 all over the die, and most of those read pair a
new clock delay net (``eco_clock_delay_N_net``) with an old net. The
router's first pass covers the whole die at this size (about 20,000
violations at 80% of it) and it works around the existing wires rather
than through them. The extracted setup after that route read -80 ps at
SS. The new build therefore stopped at the functional round, with no GDS
and no sign-off run; the last sign-off stays the recorded run of the build
of 646eb30.

6. Results
----------

The table below compares the two builds where the new one has figures.

==================================  ==================  ==================
Figure                              Build of 646eb30    New build
==================================  ==================  ==================
hold buffers at the tree stage      8,043               3,373
hold buffers, shift_hold and grt    1,266               125
global route overflow, first pass   3 (full reroute)    0 (incremental)
setup at global route, SS           +40.2 ps            +21.6 ps
core spread at global route, SS     83.9 ps             79.6 ps
setup after detailed route, SS      -54.2 ps            -86.7 ps
core spread after route, SS         97.5 ps             94.6 ps
latest local driver after route     343.1 ps            344.4 ps
routing violations after route      0                   0
reached                             GDS, sign-off       functional round
==================================  ==================  ==================

The latest drivers of the new build sit in the hot spot (x 141 to 177,
y 41 to 63) behind level-5 buffers in the south strip (``clkbuf_5_22_0``
at (149, 11), ``clkbuf_5_23_0`` at (161, 11)), since the hot spot spans the
whole east region from y 13.5 to 120 and keeps tree buffers above the leaf
level out. With the check's 5% late derate that latest driver reads about
360 ps against the 350 ps limit, so balancing the early drivers alone
cannot meet the latest-arrival rule there.

What was not run: the shift-mode round, the swap stage, the final stage,
the views and sign-off on the new build; the repair rounds' detailed route
at a smaller change; the own checks on the new build.

7. Global route against the extracted wires
-------------------------------------------

The new build's setup fell from +21.6 ps on the global route's estimate to
-86.7 ps on the detailed route's extraction. The estimate of that build's
global-route stage was written as a SPEF (``estimate_parasitics
-global_routing -spef_file``) and compared with the route stage's SPEF net
by net (``scripts/spef_compare.py``; ratios are extracted over estimated):

.. code-block:: text

     estimate    nets  capacitance  resistance
      >= 0 fF   20333        1.015       0.881
      >= 5 fF    3828        1.117       0.955
     >= 10 fF    1557        1.140       0.978
     >= 15 fF     906        1.137       0.972
     >= 20 fF     505        1.141       0.976
     >= 25 fF     168        1.138       0.991
     >= 30 fF      94        1.092       0.965

So the estimate's wire capacitance is 12 to 14% short on every net above
5 fF, while its wire resistance is not short. The same global-routed
database, timed at SS with the signal layers' capacitance scaled and the
resistance scaled or not, read:

====================  ====================  ==========  ==============
Capacitance scale     Resistance scale      WNS (ps)    TNS (ns)
====================  ====================  ==========  ==============
1.00                  1.00                  +21.6       0
1.15                  1.00                  -65.2       -2.34
1.15                  1.10                  -73.5       -3.62
1.15                  1.30                  -96.3       -7.34
====================  ====================  ==========  ==============

With the capacitance alone raised by 15%, the worst core path is the one
that failed after detailed routing (``u_regs.dbg_rec_entry[4]`` to
``u_regs.entry_q[7]``), at -48.9 ps against -86.7 extracted, with the
loads of its buffer chain within 1 to 5 fF of the extracted ones. A higher
resistance scale made long repeated reset nets the worst paths, which the
extraction does not show, so the resistance stays as the platform states
it.

The global-route stage therefore repairs slews, loads and setup (margin
30 ps) on an estimate with 15% more signal capacitance, and hold (margin
15 ps) on the plain estimate, each in an incremental session of its own
(the RC is set before the session starts, as a change inside it stops the
next estimate on EST-0104). The functional repair round no longer adds
balancing stages to the tree.

Run 22 is that stage on the placed and tree-built database of the new
build (checkout at afa7fd6; its earlier stages are unchanged in content):

.. code-block:: text

   [INFO RSZ-0038] Inserted 1478 buffers in 733 nets.
       final |       0 |      95 |        6 |      0 |     8 |    +0.0% |   30.695 | ...
   [INFO RSZ-0032] Inserted 105 hold buffers.
   GRT: after repair, scaled wires, setup at SS 30.43 ps, 0 endpoints failing
   GRT: after repair, plain estimate, setup at SS 58.07 ps, 0 endpoints failing
   Total          2792032       1214449           43.50%             0 /  0 /  0

Every incremental session ended with no overflow. Against run 19 (the same
stage before the change), cells rose from 57,088 to 57,496 and the design
area from 14,586 to 14,679 um2; the core spread at SS read 82.7 ps.

8. Detailed route and the repair rounds
---------------------------------------

Run 23 is the build from an empty build folder in a fresh clone at
afa7fd6 (the global-route change above). Its stages through the global
route equal run 22's in content and figures. Its detailed route ended
clean, and setup on the extracted wires held:

.. code-block:: text

   route: done in 3238 s
   setup_wns_slow_ps                2.05
   hold_wns_fast_ps                 6.98
   core_skew_slow_ps               92.51
   drc_violations                      0

Setup after detailed routing moved from -86.7 ps (run 20) to +2.05 ps.

Its functional round, still with repair_design on placement estimates,
changed 205 cells, routed them with no violation and took setup at SS to
+12.8 ps, in 31 minutes; 25 slew misses stayed on the extracted wires (31
before). The shift-mode round then stopped at its first hold repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

In shift mode the round had made no placement estimate inside the
incremental mode (only the functional round did, ahead of its
repair_design). Both rounds now make it right after the mode starts, and
the shift round then ran through its hold repair on run 23's functional
database with nothing to repair (hold at FF +9.5 ps in shift mode). On
the routed database of run 20, a trial of the changed functional round up
to legalization read (run 24):

.. code-block:: text

   [INFO RSZ-0051] Resized 68 instances: 14 up, 0 up match, 0 down, 54 VT
   (setup at SS -86.7 to +5.2 ps)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO: slew pass 0, 23 drivers, 19 sized up
   ECO: slew pass 1, 9 drivers, 5 sized up
   ECO: no stronger cell for _48084_ (BUFx24_ASAP7_75t_SL)
   ECO: slew pass 2, 9 drivers, 3 sized up
   ECO: 80 cells added, resized or moved in the func round

A first version sized the slew drivers before the setup repair, and the
setup repair then stopped on EST-0104, so the sizing comes last. Two nets
driven by BUFx24 have no stronger cell and keep their slew misses.

9. The scan_out nets in the written netlist
-------------------------------------------

Run 25 is run 23 carried through the changed functional round, the shift
round, the swap and final stages, views and sign-off (checkout at
2fcc9e0). Timing held (setup +12.7 ps at SS, no hold miss in either
mode, 16 slew pins over at SS), but sign-off failed the function of the
written netlist:

.. code-block:: text

   FAIL  structure    fail drivers: 6 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[1], scan_out[2], scan_out[3], scan_out[4], scan_out[5] and 1 more
   FAIL  equiv        fail registers: 49 of 9533 registers' next states differ from the synthesised netlist: u_bridge.access_rdata[16], u_lookup.g_bank[0].u_bank.result_new[0], ...
                      fail macros: 1 of 748 macro inputs differ from the synthesised netlist: u_cmd_in.g_record[2].u_record.u_macro/wd_in[14]
   FAIL  gatesim      fail final/test=virus: ... BENCH FAIL cycle 525: disp: tag 1ce35 released before die 0 flushed the write notified in cycle 497
   ERROR power        error run: the workload test=virus fails on the final netlist

Equivalence of the earlier stages' databases (each renamed apart from its
instances as the route stage does) failed alike from the tree stage on,
and the macro input was traced back through the stages. In the legalized
database before the tree, the net named ``scan_out[4]`` joined the port
and a functional load (the old end of chain 4, ``u_cmd_in.record_wd_q[70]``,
whose output feeds ``wd_in[14]`` of record memory 2 through a repair
buffer). Restitching after the tree moved the port to the new chain end,
and the old net kept its name. write_verilog then wrote that net as the
port's bit, so the functional load and the port were joined and driven
by both chain ends. Six nets had this form (``scan_out[1]`` to
``scan_out[6]``).

The final stage now renames any net that carries a port's name without
reaching that port (``scan_out_N_net``), before the database, the DEF, the
netlist and the SPEF are written. Its cause lies in the tree stage's
restitching, which should rename the old net when it moves the port; that
change would rebuild every stage from the tree on, about three hours, so
it is left for the next build and listed in the README.

10. Release build
-----------------

Run 26 is run 23's clone brought to a20a632: the functional round with
the slew drivers taken from the timer (17 cells sized, routed with no
violation in 50 minutes), the shift round (nothing to repair), the swap
stage, the final stage with the port-name rename (six nets), the views,
then ``signoff run signoff/rbt.toml --record`` and ``--release``:

.. code-block:: text

   ECO: slew pass 0, 15 drivers, 15 sized up
   ECO: slew pass 1, 1 drivers, 1 sized up
   ECO: func round, 17 cells changed, 0 routing violations
   Final: 6 nets renamed apart from ports that they no longer reach
   SIGNOFF PASS rbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ==================  ==================
Figure                              Build of 646eb30    Build of a20a632
==================================  ==================  ==================
setup at SS (sign-off)              +6.1 ps             +12.2 ps
hold, worst mode and corner         -36.4 ps            +7.0 ps
slew pins over 0.32 ns at SS        322                 0
hold buffers                        9,872               3,717
final standard cells                62,890              57,496
VDD / VSS drop                      2.18% / 1.37%       2.09% / 1.36%
clock_tree own check, SS            latest 390, spread  latest 370, spread
                                    103 ps              100 ps
verdict                             SIGNOFF OPEN        SIGNOFF PASS
==================================  ==================  ==================

The own checks of ``make signoff`` on this build: scan_shift, vt_share,
outline and power_ratio pass, xprop passes, clock_tree misses (signoff/
pending). The ``make signoff`` sign-off run of the build failed only its
``record`` check, as it compared the new figures with runs/signoff.csv of
the build of 646eb30; the record run renewed the file before the release
run.

11. Clean build of 29ab5cc
--------------------------

Run 28 is one ``make signoff`` in a fresh clone of 29ab5cc with an empty
build folder, at 8 threads. Against the release build it changes three
things in the tree and scan stages, so every stage from the scan swap on
was built anew.

Scan flops left out. The scan stage took as a synchronizer's first stage
the ``stage_q`` flop whose input sees no other ``stage_q`` flop. In
``rbt_sync`` that is the second stage, since the first is ``capture_q``,
and in ``rbt_epoch`` it is a message-pipeline flop that crosses no clock.
The build of a20a632 therefore scanned the four ``capture_q`` flops that
sample the other domain, and left out ``u_bridge.u_request_sync.stage_q[0]``,
``u_bridge.u_acknowledge_sync.stage_q[0]`` and ``u_epoch.stage_q[0]``,
against the specification's section 7.3. The scan stage and the restitching
now take ``capture_q``, and the floorplan check gained an item for it. On
the chained database of the build of a20a632 both items fail:

.. code-block:: text

   FAIL  8 flops not scanned, all asynchronous or synchronizer first stages; others: {u_bridge.u_acknowledge_sync.stage_q\[0\]$_SDFF_PN0_} {u_bridge.u_request_sync.stage_q\[0\]$_SDFF_PN0_} {u_epoch.stage_q\[0\]$_SDFF_PN0_}
   FAIL  4 synchronizer first stages (4), scanned: {u_bridge.u_acknowledge_sync.capture_q$_SDFF_PN0_} ...

and on that of run 28 both pass (9,524 scan flops, 9 left out).

Old chain ends. Restitching now renames the old chain end's net when its
``scan_out`` port moves (section 9), so the final stage's rename finds
nothing. Tried first on the tree database of a20a632 with the ports put
back on their old nets, it renamed six nets and left no net named after a
port it does not reach. In run 28 it renamed five.

Fabric delay stages. In the first trial of the split below, eight stages
sized on the first stage's delay (17.4 ps, the later ones 17.8 ps)
overshot, and the stage stopped:

.. code-block:: text

   CTS: 9 fabric delay stages, gap -10.0 ps, 17.8 ps a stage
   Error: cts.tcl, 583 CTS: fabric tree -10.0 ps off the core tree after 9 delay stages

The loop now takes a stage off when the gap is negative.

Tree buffers split (the fourth attempt on the clock_tree check). In the
build of a20a632 the latest registers sat behind four level-5 buffers that
had been moved out of the hot spot to the south strip (y 10.5 um). Each
drove 19 to 24 leaf buffers up to 50 um north into the hot spot, and the
stage from their input to the leaf buffers took about 90 ps at SS:

.. code-block:: text

   _85360_                  ICGx3  (140.6, 54.8)  in 319.0 ps
   clkbuf_leaf_256_core_clk BUFx8  (141.7, 54.5)  in 267.7 ps
   clkbuf_5_22_0_core_clk   BUFx12 (149.0, 10.5)  in 177.5 ps  fanout 25
   clkbuf_3_5_0_core_clk    BUFx12 (125.0, 66.2)  in 111.7 ps

The hot spot spans the east region from the south strip to the north
strip, and its west edge meets banks 3 and 7, so the only places for an
upper buffer near its middle are the strips and the row gap at x 125 um.
A moved last-level buffer with leaves over 30 um away now gets a copy on
its input net, placed just outside the area nearest to those leaves and
to the input's driver, and each leaf takes the nearer buffer. The trials
ran the tree stage on the detailed placement of a20a632 and read the
arrivals at SS on a global route of the tree database (run 27):

============================================  ============  ============
Group, latest arrival at SS (ps)              a20a632       split
============================================  ============  ============
clkbuf_5_22_0 (south strip)                   355.7         326.9
clkbuf_5_23_0 (south strip)                   353.2         324.1
clkbuf_5_21_0 (south strip)                   331.5         333.6
============================================  ============  ============

A first trial split the upper levels as well; every level-5 buffer's input
then came about 15 ps later (clkbuf_5_16_0 155.8 to 170.7 ps at the
placement estimate), so only the last level is split.

In run 28 the changed scan flops moved the placement, and the tree came
out differently. Two buffers were split (clkbuf_5_22_0, 8 of 26 leaves,
and clkbuf_5_25_0), but clkbuf_5_23_0 was not: all its 23 leaves lay 26 to
60 um away, so the place nearest to them was the buffer's own. Its group
stayed the latest, and the SRAM clock buffer of bank 5 gave the earliest
pin:

.. code-block:: text

   SS  9462  255.7  301.2  371.6  115.9  256 to 335  read from SS.spef
           latest u_scoreboard.target_q[350]$_SDFFCE_PP0P_/CLK, earliest u_lookup.g_bank[5].u_bank.u_sram.u_macro/clk

A probe on run 28's detailed placement that places the copy for the
farther half of the leaves when most are far (run 29, not committed) split
clkbuf_5_23_0 as well (8 of 23). At the placement estimate it read:

===============  ============  ============  ============
SS, estimate     run 28        run 29        limit
===============  ============  ============  ============
earliest (ps)    251.4         251.4
mean (ps)        293.1         291.9
latest (ps)      336.9         322.3         350
spread (ps)      85.5          70.9          80
===============  ============  ============  ============

In the build of a20a632 the routed latest arrival was 32 ps above its
placement estimate and the spread 35 ps wider, so the probe would still
miss after routing, and the early SRAM clock pin then sets the spread.
The fourth attempt therefore misses too, and the check stays in
signoff/pending.

The table below compares the two release builds.

==================================  ==================  ==================
Figure                              Build of a20a632    Build of 29ab5cc
==================================  ==================  ==================
setup at SS (sign-off)              +12.2 ps            +6.7 ps
hold, worst mode and corner         +7.0 ps             +5.2 ps
slew pins over 0.32 ns at SS        0                   0
hold buffers                        3,717               3,600
final standard cells                57,496              57,465
scan flops, left out                9,525, 8            9,524, 9
VDD / VSS drop                      2.09% / 1.36%       2.09% / 1.36%
virus power                         77.51 mW            77.62 mW
sign-off clock_skew_ns              92.7 ps             87.8 ps
port skew                           32.2 ps             25.1 ps
clock_tree own check, SS            latest 370, spread  latest 372, spread
                                    100 ps              116 ps
verdict                             SIGNOFF PASS        SIGNOFF PASS
==================================  ==================  ==================

Route reached +6.02 ps of setup at SS and +5.06 ps of hold at FF with no
router violation. The functional round changed 12 cells and routed clean,
the shift round changed nothing, and the final stage renamed no net.
``make signoff`` ended with sign-off's SIGNOFF PASS (its record check
within 2% of runs/signoff.csv of a20a632) and the own checks' one miss,
clock_tree; its exit status is therefore 2. The record run then wrote
runs/signoff.csv from this build, and the release run followed.

12. Row-gap band through the hot spot (fifth attempt)
-----------------------------------------------------

Trials of the tree stage on a fresh clone's placement (runs 30 to 32),
read with an openroad session that was not committed: arrivals at SS,
late and with the 5% derate, at every core register and SRAM clock pin,
grouped by the last tree buffer above the leaves, once on the placement
estimate and once on a global route of the tree database (the grt stage's
layers, adjustment and iterations, no repair). Run 28's tree stage gave
the same placement-estimate figures in this session as in its build.

The cause. The hot-spot region was one box as tall as the east region
(y 13.5 to 119.9 um), and no tree buffer above the leaf level may stand
in it, so east of the banks such buffers stood only in the north and south
strips. Their leaf buffers reached up to 60 um into the region, and those
registers were the latest of the tree.

The fix. The architecture runs the tree's branches along the strips and
the row gap. The row gap between the bank rows (y 62.7 to 70.7) now runs
on across the east region as a band outside the hot spot, which is split
into a box below the band and one above it, with the same area in all
(y 9.5 to 62.7 and 70.7 to 123.9). Tree buffers moved out of the hot spot
then go to the band or a strip, whichever is nearer. Each box is 53.2 um
tall, so no row of the region lies more than 26.6 um from a place where
such a buffer may stand, against up to 53 um before.

Run 30 (band alone) brought the registers within 60 ps at the global
route, but the SRAM clock pins became the latest, up to 424.5 ps at the
global route (record memory 0). Each macro's BUFx12 stood beside its clock
pin and was fed from the leaf net feeding most of its input registers;
those nets' drivers stood 7 to 85 um away, and the long wire hung on a
BUFx8 leaf buffer. Run 31 put the BUFx12 beside the feed's driver instead,
so that it drives the long wire: the pins came later still (323 to 363 ps
at the estimate), because the pin's 25 fF then sits at the far end of that
wire. Run 32 keeps the buffer beside the pin and feeds it from the nearest
feed net of its input registers, or, where that net's driver is more than
20 um away, from the core tree's nearest leaf net (the four lower banks;
every feed driver is now within 10 um). The farther-half split of run 29
is also in run 32.

====================  =============  =============  =============  =============
SS, ps                run 28         run 30         run 31         run 32
====================  =============  =============  =============  =============
estimate: earliest    251.4          267.8          267.7          267.6
estimate: mean        293.1          286.3          286.0          285.9
estimate: latest      336.9          327.6 (SRAM)   363.2 (SRAM)   313.3
estimate: spread      85.5           59.9           95.6           45.6
global route:         264.0 /        275.7 /        not run        272.9 /
earliest / mean       309.8          300.1                         299.1
global route: latest  367.9          424.5 (SRAM)   not run        335.2
global route: spread  103.9          148.9                         62.3
====================  =============  =============  =============  =============

The tree stage's own figures (placement estimate after its repair; setup
at SS, hold at FF):

====================  =============  =============  =============  =============
Tree stage            run 28         run 30         run 31         run 32
====================  =============  =============  =============  =============
setup WNS             -15.5 ps       +2.7 ps        +3.1 ps        +2.4 ps
hold WNS              +12.3 ps       +11.8 ps       +12.8 ps       +12.1 ps
standard cells        55,418         55,171         56,757         54,682
====================  =============  =============  =============  =============

Run 28's column here is its tree stage rerun in this session at 6 threads
(its clock figures equal the build's). The hot spot's density on the
chained database of run 32 is 43.7% against an average of 46.5% outside
the macros (floorplan check).

Run 33 is one ``make signoff`` in a fresh clone of 813179a with an empty
build folder, at 8 threads. Its tree stage equalled run 32's figures. The
global-route stage ended with no overflow and, after its repair, +66.7 ps
of setup at SS (+30.7 ps on the scaled wires) and +12.1 ps of hold at FF;
the flow's core spread at SS read 48.1 ps. The detailed router did not
converge, and the run was stopped in its fourth pass, after 1 h 55 min of
the route stage:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 34728 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 14343 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 13759 violations.

The cause is the band. Open during global placement, it drew the cells that
talk to both boxes of the hot spot, and cell density in 5 um bins (openroad
session on the detailed placement, not committed) read:

==============================  =============  =============  =============
Cell density, 5 um bins         run 28         run 33         run 34
==============================  =============  =============  =============
bins over 90%                   0              11             0
bins over 80%                   4              18             0
densest bin                     89%            97%, in the    70%
                                               band
==============================  =============  =============  =============

Run 34 blocks the band during global placement and removes the blockage
with the fence, before legalization, so that tree and repair buffers can
still stand in it. Its tree stage (placement estimate, SS) read earliest,
mean and latest 257.9, 290.2 and 320.5 ps, spread 62.6 ps: the band still
holds the tree buffers, but the cells around it moved, and the earliest
registers are now bank 6's ``result_row`` flops. On a global route of its
tree database it read 266.7, 300.8 and 344.5 ps, spread 77.8 ps: within
both limits, but by 5.5 and 2.2 ps only. The latest pins are bank 2's SRAM
clock (344.5 ps) and bank 6's ``written_row_q`` and ``sram_wd_q`` flops
(up to 340.9 ps), behind ``clkbuf_5_7_0_core_clk`` in the bank array's row
gap at (58.9, 65.6) um, whose 157 registers spread from 299.6 to 340.9 ps.
In release 1.1 the routed latest arrival was 4 ps and the spread 12 ps
above the global route's, so this tree would likely miss the spread rule
once routed; that group is where to look next. The tree stage's own
figures after its repair were -14.6 ps of setup at SS (TNS -64.5 ps) and -9.4 ps of hold
at FF, both left to the later stages' repair. Whether this placement
routes clean, and its routed clock figures, need a full build, which did
not fit in the time left for this record; the fifth attempt is therefore
not yet judged, and release 1.1 stays the release.

13. Early clock drivers balanced on the global route (sixth attempt)
---------------------------------------------------------------------

Run 35 is a trial of the tree stage on run 34's placement, with the same
uncommitted openroad session as section 12 reading it. Where more than
half of a last-level tree buffer's leaf buffers stood over 30 um away, the
buffer was moved to the legal point nearest to their median, with its dummy
loads. The subtree read with the same session showed why
``clkbuf_5_7_0_core_clk`` was late in run 34: it stood at (58.9, 65.6) um
in the bank array's row gap with all nine leaf buffers 27 to 53 um east of
it and its dummy load 31 um south; its net took 238 um on the global route,
and its leaves' inputs came 46 ps after its output there, against 14 ps on
the placement estimate. Five buffers moved (``clkbuf_5_6_0``, ``5_7_0``,
``5_10_0``, ``5_12_0`` and ``5_13_0``). On the placement estimate the
registers then read 272.1, 290.5 and 313.3 ps (earliest, mean, latest;
spread 41.3 ps), but on a global route 273.4, 306.9 and 411.4 ps (spread
138.0 ps): the long wires now hung on the level above
(``clknet_3_1_0_core_clk``, which also feeds ``clkbuf_5_4_0`` and
``5_5_0``), in the same congested gap, and every group behind it came 30 to
70 ps later. The change was not committed. The late side is the gap's
wiring, which the placement estimate does not see.

Run 36 is one ``make signoff`` of ebac08a (run 34's placement and tree) in
a fresh clone with an empty build folder, at 8 threads. Its grt stage ended
with no overflow, +63.9 ps of setup at SS (+30.2 ps on the scaled wires) and
+10.9 ps of hold at FF, and the flow's core spread at SS read 73.1 ps. It
was stopped in the route stage's pin access, to give the machine to run 38.

The fix. The tree stage's early-driver rounds work on the placement
estimate. The grt stage now runs them once more on the global route's
wires, after its first route and before its repair: each local driver (a
clock gate or a register group's buffer) whose registers see the core clock
more than 10 ps before the mean gets a BUFx2 in front of it, about 17 ps at
SS, in up to two rounds, each routed incrementally. A driver 10 ps early
then ends at most about 7 ps late, so no driver passes the latest group.
The first run of the stage stopped in its first repair on EST-0104: the
edits were made in odb, so the estimator kept their nets on its list of
changed nets, which the global-route estimate does not clear and the
placement estimate does. Each round now ends with a placement estimate
before the global-route one.

Run 37 is that grt stage on run 36's tree database, at 6 threads, in a
clone that took run 36's earlier stages (their hashes and databases are
identical to run 38's). Arrivals at SS are the flow's own figures (the
midpoint of the early and late arrival, no derate, registers only), so
they read lower than the figures above with the 5% late derate:

=======================  =========  =========  =========  =========
SS, ps, global route     earliest   mean       latest     spread
=======================  =========  =========  =========  =========
before the rounds        262.5      287.6      333.2      70.7
round 0 (302 drivers)    274.3      291.3      333.2      58.9
round 1 (168 drivers)    278.0      293.9      333.2      55.2
=======================  =========  =========  =========  =========

The rounds added 470 BUFx2 and did not move the latest group, as intended.
The stage then ended with no overflow, +65.8 ps of setup at SS (+30.5 ps on
the scaled wires) and +9.9 ps of hold at FF after its repair, against
+63.9, +30.2 and +10.9 ps in run 36 without the rounds; its standard cells
rose from 57,757 to 58,338 and the flow's core spread at SS after the
repair read 62.5 ps against 73.1 ps in run 36.

Run 38 is one ``make signoff`` of cc8c6e6 in a fresh clone with an empty
build folder, at 8 threads, started at 04:45 UTC. Its stages up to
shift_hold have the same hashes as run 36's, and its grt stage gave run
37's figures to the last digit (6 and 8 threads agree). The detailed router
converged where run 33's did not:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 28532 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 8447 violations.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 100% with 7298 violations.
   ...
       Completing 100% with 0 violations.

The route stage (its own extraction) ended with +10.39 ps of setup at SS,
+7.02 ps of hold at FF, no router violation, no antenna net and 58,338
standard cells; the flow's core spread read 60.0 ps at SS and 48.7 ps at
FF. The own clock_tree check, run by hand on that route database
(``scripts/checks/clock_tree --db build/stages/route.odb``, rcx extraction
at each corner, since no sign-off SPEF existed yet), passes at every corner
for the first time:

.. code-block:: text

   corner     pins  earliest ps   mean ps  latest ps   skew ps     SRAM clk ps  parasitics
   SS         9462        269.3     301.6      341.7      72.4      269 to 342  extracted with rcx_patterns.rules
   TT         9462        198.7     227.2      263.5      64.8      199 to 264  extracted with rcx_patterns.rules
   FF         9462        158.4     185.0      218.7      60.3      158 to 219  extracted with rcx_patterns.rules
   PASS clock_tree: insertion earliest/mean/latest and skew (ps) SS 269/302/342/72, TT 199/227/264/65, FF 158/185/219/60; limits 350 and 80; extracted with rcx_patterns.rules; build/stages/route.odb

Both the earliest and the latest pin are now SRAM clocks (banks 0 and 2),
and the margins are 8.3 ps on the latest arrival and 7.6 ps on the spread
at SS. This is the route stage's database, not the final one: the ECO
rounds, the swap stage, the final stage, the views, the sign-off run and
the own checks of this ``make signoff`` were still running when this record
was written (its functional ECO round had sized 37 cells and was routing
them), and the record and release runs have not been made. Release 1.1
therefore stays the release until that build ends and its sign-off is read.

The functional ECO round of run 38 sized 37 cells and removed the wires of
the 90 nets that they touch. Its detailed route then stopped twice on
DRT-1231, each time on a scan-enable pin that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_msg.l2_queue_q\[132\]$_DFFE_PP_/SE does not have access point
   ECO: DRT-1231 on 1 nets, their wires removed, route again
   [ERROR DRT-1231] Pin u_scoreboard.target_q\[106\]$_SDFFCE_PP0P_/SE does not have access point
   ECO: DRT-1231 on 1 nets, their wires removed, route again

The net so removed is the scan enable, which reaches every scan flop, so
each retry routes that whole net again, about 20 minutes an attempt, and the
round allows four. The third attempt was running when this record was
written, so whether the round ends clean is not known. Clearing only the
stuck pin's own branch, or the neighbours that block its access, would cost
far less; that is the next change to the ECO stage, and it has not been
tried.
