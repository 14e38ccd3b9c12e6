#########################
Putty-RBT design review
#########################

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault was shown with a failing case
and has been fixed in the plan and the specification. The last column names
the testbench run (``+test=...``) or flow run that covers it.

======================
1. Review of the plan
======================

The findings of the first review are listed below.

=====  ================================  ========  ======================================  =====================
ID     Failing case                      Severity  Fix                                     Covered by
=====  ================================  ========  ======================================  =====================
DR-01  six notifications to bank 0 in    critical  four-entry notification queue,          test=conflict
       six cycles overwrite each other             registered ``be_wn_ready`` with a
       in the pipeline, and a lost                 skid that falls when the queue
       write releases a barrier over               cannot take two more
       dirty data
DR-02  with ``disp_ready`` registered,   high      ``disp_ready`` and ``l2_req_ready``     test=ports,
       tag A is shown again after its              drive the output registers' load        test=random
       transfer and taken twice, and an            enables, and outgoing readies come
       L2 request repeats                          from registers with skids
DR-03  an entry selected in cycle 2      high      issued bit, four-entry release          test=review,
       stays oldest and ready and is               queue fed from the scoreboard, entry    test=acks,
       selected again until accepted               freed when its tag moves, selection     test=full
                                                   only with room in the queue
DR-04  one-surface barriers write and    high      the release reads the tag from a        test=review,
       read tags on one single-port                copy in the scoreboard flops, and       test=workload
       record memory in every cycle,               the record memories serve the debug
       halving the lookup rate                     view only
DR-05  the scrub floor lags two passes   high      requests paced at one per 8 cycles      test=workload,
       and reaches the alias bound in              and shared, scrub writes only rows      test=epoch
       about 1,000 cycles, and a bank              that change, urgent scrub of one        (reaches the
       busy every cycle freezes the                slot in two while ``cur`` -             alias stall)
       floor                                       ``floor`` is at least 256; with a
                                                   busy bank the alias stall can still
                                                   be reached, and holds issue
DR-06  an acknowledgment sent before a   critical  reset number carried by every           test=core_reset
       core reset matches a restarted              request and echoed (replaces the
       epoch and releases a barrier                planned restart flag, see R2-3)
       before its flush
DR-07  after an odd number of AHB        high      either reset clears both toggles,       test=core_reset,
       accesses a reset of one domain              each side sees the other's reset,       test=fabric_reset;
       replays the last access or                  core registers answer ERROR until       a core reset
       starts a phantom one                        the core is seen out of reset; the      shorter than a
                                                   core reset pin clears the fabric        fabric cycle:
                                                   side's first crossing flop, and after   test=core_reset,
                                                   a core reset the core takes requests    short core resets
                                                   only once the fabric side has shown
                                                   that it saw the reset
DR-08  a bank row needs 92.9 um of 91,   high      16 um channels holding the bank         floorplan check
       and the 6 um channels are 65%               registers and hold buffers, array at
       full before any logic                       x 22 to 129 and y 18 to 114,
                                                   message unit in the south strip
DR-09  one feed point per bump gives     high      each bump modelled as a 16 um           early IR estimate on
       more than the 2.4% drop at this             landing pad fed at every M9 strap       the placed grid,
       block's density                             (package assumption), budget split      sign-off IR on
                                                   4, 5 and 6 mV by layer group            test=virus
DR-10  offset VDD and VSS grids put two  high      VDD and VSS alternate on one            floorplan check
       bumps 35.4 um apart, below the              checkerboard of 50 um pitch
       50 um pitch
DR-11  a barrier of count 0 never        medium    count 0 finalizes at allocation,        test=review,
       finalizes, and counts above 8               a count above 8 is logged and taken     test=ahb,
       are undefined                               as eight                                test=full
DR-12  one die-to-die request per        medium    one die-to-die request with a mask      test=review
       remote die caps three-die                   of remote dies and an epoch and
       flushes at one barrier per three            invalidate flag per die
       cycles
DR-13  a notification and a lookup on    medium    notifications ordered when taken,       test=conflict,
       one surface in adjacent cycles              barriers when allocated, and the        test=random
       have no defined order                       scheduler keeps that order per bank
DR-14  the model's epoch rule does not   medium    3-bit epochs covered below 4, stall     make model
       scale the design's rule, and one            above 3, pacing of 2, two banks of
       bank cannot show a conflict                 two rows
DR-15  ready and valid stay high in the  medium    every ready and valid output gated      test=ports,
       cycle in which a reset asserts              by the asynchronously asserted          test=core_reset,
                                                   internal reset                          test=fabric_reset
DR-16  an inferred clock gate keeps a    medium    every gate enable includes the          scripts/
       register unknown through its                synchronous reset                       check_xprop.sh
       synchronous reset
DR-17  reset synchronizers cannot be     low       reset synchronizers and first           floorplan check,
       scan flops                                  synchronizer stages left out of scan    scan shift
                                                   and listed in the specification         simulation
DR-18  a 60% density cap lets the        medium    hot-spot density capped at the          floorplan check,
       hot spot pack above the 42 to               average outside macros; its straps      sign-off IR map
       45% average                                 stay at the core pitch, and IR is
                                                   met with them
DR-19  the clock trunk ends inside a     low       root in the north strip, branches       clock tree report
       bank pair channel                           along the strips and the row gap,
                                                   no upper-level buffer in a channel
                                                   or the hot spot
DR-20  window check, match, clear and    medium    window check in parallel with the       placed timing at SS
       finalize merge chained in one               match, qualifying the clear
       cycle
DR-21  the planned flops add up to more  low       estimate revised, and the first         first synthesis,
       than the area estimate                      synthesis records the real count        recorded in runs/
=====  ================================  ========  ======================================  =====================

Note that the U stage, which the fix of DR-08 moved to the east region, now
sits in each bank with its forwarding (R2-2). It is not bound to the channel,
and the floorplan check reports the channel utilization after hold repair.

=============================
2. Second review of the plan
=============================

The plan with the first fixes was reviewed again. Every case held and was
fixed as listed below.

=====  ================================  ========  ======================================  =====================
ID     Failing case                      Severity  Fix                                     Covered by
=====  ================================  ========  ======================================  =====================
R2-1   a second barrier on a surface     critical  invalidate-pending mask P in the        test=review,
       does not wait for an invalidate             row, with the die's stamp set to        make model
       that is still outstanding                   the invalidating epoch
R2-2   the bank pipeline leaves out the  critical  A stage for the SRAM clock edge and     test=conflict,
       SRAM clock edge, so the stated              three forwarding sources, all           make model
       bypasses miss an update                     registers in the bank
R2-3   after two core resets an old      critical  4-bit reset number without reset,       test=core_reset
       acknowledgment of a restart                 advanced at each core reset end,
       request is accepted                         carried and echoed, no restart flag
R2-4   an AHB access in the first cycle  high      capture flop cleared only by the        test=fabric_reset
       after a fabric reset is lost and            raw reset, wait states until the
       answered OKAY                               internal reset ends, then ERROR
R2-5   a fabric reset changes live core  high      plain two-flop reset crossings used     sign-off crossings
       logic asynchronously                        synchronously, three-flop request       check; not visible
                                                   synchronizer, held bus never cleared    in RTL simulation
R2-6   ordering by port lets a queued    high      barriers take their order at            test=full
       barrier without an entry block              allocation, so notifications pass
       notifications and deadlock                  barriers without an entry
=====  ================================  ========  ======================================  =====================

Each case has a directed section in the named run, and all pass on the RTL.
Copies of the design with one forwarding source removed, with the P bit
never set, or with the reset-number check removed fail those sections. Case
R2-5 concerns metastability, which RTL simulation cannot show. The fabric
reset reaches the core side only through a plain two-flop synchronizer on
``core_clk``, whose output is used synchronously, the request toggle passes
three flops, and the held bus has no reset. The sign-off crossings check
judges that structure in the netlist.

===========================================
3. Finding while writing the specification
===========================================

One further fault was found while the surface states were written out.

=====  ================================  ========  ======================================  =====================
ID     Failing case                      Severity  Fix                                     Covered by
=====  ================================  ========  ======================================  =====================
SP-1   die 1 reads a surface, die 0      critical  stale-reader mask S, set for other      test=review
       writes it, a HOST_READ barrier              readers by a write and for a first
       flushes die 0 and clears its                read while another die writes, and
       writer bit, and a later READ                invalidated by READ and WRITE
       barrier leaves die 1's stale
       copy valid
=====  ================================  ========  ======================================  =====================
