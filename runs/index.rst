==========
Run table
==========

Each row is a run that decided something. Timing is at SS for setup and at
FF for hold, from the flow's own reports (placement or global-route
parasitics) unless the row names a sign-off run. The records beside this
table give the tool's lines, the diagnosis and the fix.

The table below lists the runs in order.

====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================
Run   Stage reached           Setup WNS    TNS        Hold WNS    Overflow  DRC         Area (um2)  Record
====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================
1     synthesis, depth 32     n/a          n/a        n/a         n/a       n/a         11,625.9    synthesis.rst
2     synthesis, depth 40     n/a          n/a        n/a         n/a       n/a         12,371.2    synthesis.rst
3     placement               +1.9 ps      0          n/a         n/a       n/a         13,755      placement.rst
4     global-route probe      n/a          n/a        n/a         42,617    n/a         13,755      congestion.rst
5     placement, fenced       -0.2 ps      -0.2 ps    n/a         0         n/a         13,669      placement.rst,
                                                                                                    congestion.rst
6     clock tree              +0.4 ps      0          +10.5 ps    n/a       n/a         14,677      clock_tree.rst
7     global route            -21.2 ps     -38.4 ps   -1.0 ps     0         n/a         14,746      clock_tree.rst
8     global route, denser    -32.7 ps     -309.5 ps  +4.9 ps     0         n/a         14,753      power_grid.rst
      M7 to M9 grid
11    shift-mode hold on      n/a          n/a        -90.0 ->    n/a       n/a         14,787      repair.rst
      run 6's tree, 20 ps                             +41.2 ps
                                                      shift, SS
13    global route of run     +39.5 ps     0          +11.6 ps    0         n/a         n/a         repair.rst
      11, port buffers and
      margins
18    tree of run 20 (fabric  +4.2 ps      0          +12.6 ps    n/a       n/a         14,339      closure.rst
      delay, restitch)
19    global route of run 20  +21.6 ps     0          +7.9 ps     0         n/a         14,586      closure.rst
22    global route of run 20  +58.1 ps     0          +15.0 ps    0         n/a         14,679      closure.rst
      repaired on 15% more    (+30.4 ps
      wire capacitance        scaled)
27    tree of a20a632's       n/a          n/a        n/a         n/a       n/a         n/a         closure.rst
      placement with split
      tree buffers, global
      route of the tree
29    tree of run 28's        n/a          n/a        n/a         n/a       n/a         n/a         closure.rst
      placement, farther
      half split (probe)
30    tree with the row-gap   +2.7 ps      0          +11.8 ps    n/a       n/a         n/a         closure.rst
      band through the hot
      spot, global route of
      the tree
31    run 30 with SRAM clock  +3.1 ps      0          +12.8 ps    n/a       n/a         n/a         closure.rst
      buffers beside their
      feed's driver
32    run 30 with SRAM clock  +2.4 ps      0          +12.1 ps    n/a       n/a         n/a         closure.rst
      feeds within 20 um and
      farther-half split,
      global route of the
      tree
33    make signoff of         +66.7 ps     0          +12.1 ps    0         13,759      14,703      closure.rst
      813179a, stopped in     (global                                       after
      detailed route          route)                                        three
                                                                            passes
34    run 32 with the band    -14.6 ps     -64.5 ps   -9.4 ps     n/a       n/a         14,342      closure.rst
      blocked during global
      placement, tree stage,
      global route of the
      tree
35    run 34's tree with      -5.6 ps      -18.8 ps   +0.7 ps     n/a       n/a         14,320      closure.rst
      last-level buffers
      moved to their leaves
      (trial, not kept)
36    make signoff of         +63.9 ps     0          +10.9 ps    0         n/a         14,751      closure.rst
      ebac08a, stopped in     (+30.2 ps
      the route stage's pin   scaled)
      access
37    grt stage of run 36's   +65.8 ps     0          +9.9 ps     0         n/a         14,793      closure.rst
      tree with early         (+30.5 ps
      drivers balanced on     scaled)
      the global route, 6
      threads
====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================

Runs after detailed routing (extracted wires):

====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================
Run   Stage reached           Setup WNS    TNS        Hold WNS    Overflow  DRC         Area (um2)  Record
====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================
9     GDS, sign-off           -103.9 ps    -6.49 ns   -93.9 ps    0         0 router,   8,671 of    signoff.rst
                                                      (shift)               deck pass   cells
10    repair on run 9 with    +10.4 ps     n/a        n/a         n/a       DRT-1231,   n/a         repair.rst
      incremental detailed    (estimate)                                    stopped
      route
12    swaps on run 9          +5.2 ps      0          +3.4 ps     n/a       n/a         n/a         repair.rst
14    clean build of          +12.1 ps     0          -80.1 ps    0         0 router,   8,872 of    signoff.rst
      f7179f6, sign-off                               (shift)               132 opens   cells
15    build of 646eb30,       +6.1 ps      0          -36.4 ps    0         0 router,   8,913 of    signoff.rst
      sign-off                                        shift, FF             deck pass   cells
16    record of run 15 with   +6.1 ps      0          -36.4 ps    0         0 router,   8,913 of    closure.rst
      the steady virus                                shift, FF             deck pass   cells
      window (77.52 mW)
17    repair round on run 15  +5.4 ps      n/a        +10.1 ps    0         not routed  n/a         closure.rst
      (func), stopped before  (extracted,
      detailed route          new nets
                              estimated)
20    clean build of          -86.7 ps     n/a        +4.0 ps     0         0 router    n/a         closure.rst
      95926f7, route
21    run 20, functional      -80.0 ps     n/a        +6.5 ps     0         10,898,     n/a         closure.rst
      repair round                                                          stopped
23    clean build of          +2.05 ps     0          +6.98 ps    0         0 router    14,679      closure.rst
      afa7fd6, route
23    run 23, functional      +12.8 ps     0          +9.5 ps     0         0 router    n/a         closure.rst
      round (placement-
      estimate slews); shift
      round stopped
      (EST-0104)
24    changed functional      +5.2 ps      0          +6.3 ps     n/a       not routed  n/a         closure.rst
      round on run 20's
      routed database, to
      legalization
25    run 23 through          +12.7 ps     0          +7.0 ps     0         0 router,   8,597 of    closure.rst
      sign-off (checkout                                                    deck pass   cells
      2fcc9e0)                                                              (FAIL:
                                                                            netlist)
26    release 1.0: build of   +12.2 ps     0          +7.0 ps     0         0 router,   8,597 of    closure.rst,
      a20a632, SIGNOFF PASS                           (both                 deck pass   cells       signoff.csv
                                                      modes, FF)
28    release 1.1: clean      +6.7 ps      0          +5.2 ps     0         0 router,   8,609 of    closure.rst,
      build of 29ab5cc,                               (both                 deck pass   cells       signoff.csv
      SIGNOFF PASS                                    modes, FF)
38    clean build of          +10.39 ps    0          +7.02 ps    0         0 router    14,793      closure.rst
      cc8c6e6, route stage;
      clock_tree passes on
      its database; its
      functional ECO round
      stopped on DRT-1231
      and then by the
      machine's stop
39a   clean build of          +10.34 ps    0          +7.03 ps    0         0 router,   14,794      closure.rst
      c7f8161 with 8121b08's                                                deck pass
      ECO rounds, sign-off:
      SIGNOFF FAIL
      (electrical, 6 slew
      pins); every own check
      passes
39b   run 39's ECO rounds     +10.49 ps    0          +7.03 ps    0         0 router,   14,795      closure.rst,
      again with 5a2babb's                                                  deck pass               signoff.csv
      repeaters; release
      1.2, SIGNOFF PASS,
      every own check passes
40    one uninterrupted       +10.49 ps    0          +7.03 ps    0         0 router,   14,795      closure.rst
      make signoff of                                                       deck pass
      4d62bcb in a fresh
      clone; equal to 39b;
      release 1.3, SIGNOFF
      PASS, every own check
      passes
41    make signoff of         +15.29 ps    0          +10.24 ps   0         0 router,   14,656      register_access.rst,
      81ffeb2 (register                                                     deck pass               signoff.csv
      access mend) to the
      final stage; swap
      stage again for
      85edb51 (slew misses)
      and 8be0995 (late
      clock sinks); release
      1.4, SIGNOFF PASS,
      every own check passes
42    one make signoff of     +15.29 ps    0          +10.24 ps   0         0 router,   14,656      closure.rst,
      01995d3 in a fresh                                                    deck pass               signoff.csv
      clone; equal to run
      41; release 1.5,
      SIGNOFF PASS, every
      own check passes
====  ======================  ===========  =========  ==========  ========  ==========  ==========  ==============================
