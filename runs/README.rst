====
Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 27 ps of setup uncertainty on ``pix_clk`` and scan flops,
estimated from placement parasitics with ideal clocks unless the stage says
otherwise. Area is the standard-cell area reported by OpenROAD, RAMs
excluded. The record of each run that decided something is in the ``.rst``
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit of the RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - P1
     - ``ca98c24`` with the gain and correlation units of ``1683c83`` before SHIFTS was set
     - detailed placement
     - -118.5
     - -69,711
     - not timed
     - 0
     - not routed
     - about 110,000
     - not recorded
     - ``p1_trial.rst``
   * - P2
     - ``a907183``
     - detailed placement
     - -25.2
     - -313.6
     - not timed
     - 0
     - not routed
     - 100,764 (106,131 instances with taps and RAMs)
     - 14,351
     - ``p2_shifts24.rst``
   * - P3
     - ``a8341f6``
     - detailed placement
     - +69.5
     - 0
     - not timed
     - 0
     - not routed
     - 94,280 (99,808 instances with taps and RAMs)
     - 14,135
     - ``p3_gain_pipelined.rst``
   * - T1
     - working tree between P2 and P3, no commit
     - clock tree, global route, detailed route started
     - -60.0 after the tree, -71.9 after global route
     - -1,444 after the tree
     - +6.8 ps
     - 0
     - not finished
     - not recorded
     - not recorded
     - ``t1_cts_trial.rst``
   * - R1
     - ``a8341f6``
     - final and GDS, detailed route with 0 markers and fill
     - +39.8 after extraction, clock-tree wires not annotated
     - 0
     - -12.3 ps at the fast corner, +4.9 ps at the slow
     - 0
     - 0 router markers, DRC deck not run
     - 100,196 (105,723 instances with taps and RAMs)
     - 14,748
     - ``r1_first_route.rst``
   * - R2
     - ``4b31af0`` (RTL of ``a8341f6``), whole ``make signoff`` from a clean clone
     - final, GDS, views and the whole sign-off run
     - +39.0 after extraction (signoff: +39.0)
     - 0
     - +3.4 ps functional at the fast corner; -62.8 ps in shift mode at 8 scan inputs (signoff)
     - 0
     - 0 router markers; signoff DRC passed on 113 of 561 windows
     - 102,034
     - 14,721.6 (signoff's count)
     - ``r2_first_signoff.rst``
   * - G1
     - R2's databases, grid of ``3eed8b4`` drawn over R2's placement
     - power grid and drop estimate; global route of R2's tree
     - not timed
     - not timed
     - not timed
     - 0 on both grids
     - not routed
     - R2's
     - R2's
     - ``c1_closure_trials.rst``
   * - E12
     - fresh build of ``ab047f0``, moved to ``3184192`` during release 1.2 and to ``d6a21be`` before the change's sign-off; one ``make signoff``
     - release 1.2 and the change to views; signoff on ``dpfe`` and ``dpfe_swap`` with ``--record``; the own checks
     - +13.6 at SS (signoff, release 1.2's own end point)
     - 0
     - +2.2 ps at FF (signoff ``dpfe_swap``; +2.1 on ``dpfe``)
     - 0
     - 0 router markers, the listed trunk fault routed again; SIGNOFF PASS on ``dpfe`` (28 passed) and ``dpfe_swap`` (29 passed)
     - 265 added, 27 removed against release 1.2
     - 14,321 um2 (signoff)
     - ``e12_release.rst``
   * - E11
     - E10's release 1.2 build, change stages of ``cf32a13`` from the netlist on
     - change to views; signoff on ``dpfe_swap`` with ``--record``
     - +13.6 at SS (signoff, release 1.2's own end point)
     - 0
     - +2.1 ps at FF (signoff, release 1.2's own end point)
     - 0
     - 0 router markers, the listed trunk fault routed again, 0 clock-layer pieces; SIGNOFF PASS (29 passed); 20 of 20 own checks passed
     - 260 added, 26 removed against release 1.2
     - 14,320 um2 (signoff)
     - ``e9_release.rst``
   * - E10
     - fresh build of ``107ad94``, moved to ``131181f`` before the change; one ``make signoff``, stopped in its first sign-off run
     - release 1.2 and the change to views
     - +13.6 (release 1.2); -6.1 (change, flow's extraction)
     - -6.1 (change)
     - +2.1 ps at FF (release 1.2); -1.2 ps at FF (change)
     - 0
     - 0 router markers, the listed trunk fault routed again
     - 246 added, 26 removed against release 1.2
     - not recorded
     - ``e9_release.rst``
   * - E9
     - build of E4, change stages of ``cf4e901``, ``107ad94`` and ``131181f``
     - previews: netlist to shift, and to final for ``107ad94``
     - -23.5 at SS for ``107ad94`` (flow's extraction)
     - -23.5
     - +2.2 ps at FF for ``107ad94``
     - 0
     - 0 router markers for ``107ad94``
     - 301, 240 and 246 added after the shift stage
     - not recorded
     - ``e9_release.rst``
   * - E8
     - build of E4 and E6, change stages of ``d439f97`` from the netlist on
     - change to views; signoff on ``dpfe_swap`` with ``--record``
     - +13.4 at SS (signoff, extracted)
     - 0
     - +1.7 ps at FF (signoff)
     - 0
     - 0 router markers, the listed trunk fault routed again, 0 clock-layer pieces; SIGNOFF PASS (29 passed); 20 of 20 own checks passed
     - 291 added, 28 removed against R7
     - 14,322 um2 (signoff)
     - ``e6_readback_mend.rst``
   * - E7
     - fresh build of ``76c9472`` (repeats R7), moved to ``b265ef1`` before the change; one ``make signoff``
     - release 1.2 and the change to views; signoff on both with ``--record``, own checks
     - +13.6 at SS after extraction
     - 0
     - +2.1 ps at FF (release 1.2's end point)
     - 0
     - 0 router markers, the listed trunk fault routed again; ``dpfe`` SIGNOFF PASS (28 passed); ``dpfe_swap`` SIGNOFF FAIL, ``electrical`` (``af_rec_ready`` port without its buffer)
     - 295 added, 28 removed against R7
     - 14,322.7 um2
     - ``e6_readback_mend.rst``
   * - E6
     - build of E4, change stages of ``65db262``
     - change to views; signoff on ``dpfe_swap`` killed for memory after 13 checks passed
     - +13.6 at SS after extraction
     - 0
     - +2.1 ps at FF (release 1.2's end point)
     - 0
     - 0 router markers, the listed trunk fault routed again
     - 295 added, 28 removed against R7
     - not recorded
     - ``e6_readback_mend.rst``
   * - E5
     - build of E4, change stages of ``138bd08`` from the netlist on
     - change to views; signoff on ``dpfe_swap`` with ``--record``
     - +13.5 at SS after extraction
     - 0
     - +2.1 ps at FF (release 1.2's end point)
     - 0
     - 0 router markers, the listed trunk fault routed again, 0 clock-layer pieces; SIGNOFF PASS (29 passed)
     - 238 added, 17 removed against R7
     - 14,317 um2
     - ``e4_record_mends.rst``
   * - E4
     - fresh build of ``58360af`` (repeats R7), change stages of ``d94213f``
     - change to views; signoff on ``dpfe_swap`` with ``--record``
     - +13.5 at SS after extraction
     - 0
     - +2.1 ps at FF (release 1.2's end point)
     - 0
     - 0 router markers, 0 clock-layer pieces; signoff failed parasitics, power, ir (flop names), electrical (40 select pins at 326.5 ps), routing (one M3 corner fault beside a trunk)
     - 237 added, 17 removed against R7
     - 14,317 um2
     - ``e4_record_mends.rst``
   * - E3
     - build of E2, change stages of ``0ce0010``, ``make eco``
     - change to views; signoff on ``dpfe_swap`` (no ``--release``)
     - +13.5 at SS after extraction; +41.6 through the multiplexers
     - 0
     - +2.1 ps at FF (release 1.2's end point); new flops +11.4 ps
     - 0
     - 0 router markers, 0 clock-layer pieces; signoff DRC (default draw) and LVS passed; ``electrical`` failed on 41 select pins
     - 107 added, 6 removed against R7
     - not recorded
     - ``e3_swap.rst``
   * - E2
     - fresh build of ``1078cd9`` (repeats R7), change stages of ``f254edc``, ``make eco``
     - change to views; 105 new nets left unrouted
     - +13.5 at SS (void: new nets unrouted)
     - 0
     - +1.6 ps at FF (void)
     - 0
     - 0 router markers; signoff LVS: 105 nets open; af_clk 2 pieces on M4
     - 107 added, 6 removed against R7
     - not recorded
     - ``e2_swap_first.rst``
   * - E1
     - R2's routed database, change stage of ``e76d08c`` with R2's Liberty
     - change stage; detailed route stopped by hand at 20% of its first pass
     - +434.2 shift mode
     - 0
     - +15.3 ps shift mode (gated registers untimed)
     - not reached
     - not finished
     - R2's and 7 buffers
     - R2's
     - ``c1_closure_trials.rst``
   * - E2
     - as E1 with the clock gates' arcs timed unconditionally
     - change stage, detailed route with 0 markers; stopped at fill (DPL-0005)
     - +434.2 shift mode
     - 0
     - -60.6 ps shift mode before the change
     - not reached
     - 0 router markers
     - R2's and 142 buffers
     - R2's
     - ``c1_closure_trials.rst``
   * - R3
     - ``e76d08c`` with ``flow/eco.tcl`` of ``d56ddee`` (RTL of ``a8341f6``), whole ``make signoff`` from a clean clone
     - final, GDS, views and the whole sign-off run
     - +38.7 after extraction (signoff: +38.7)
     - 0
     - +7.7 ps at FF in both modes (signoff); shift mode -4.1 ps on the routed wires before the change stage
     - 0
     - 0 router markers; signoff DRC passed on 113 of 561 windows
     - 102,321
     - 14,746.6 (signoff's count)
     - ``r3_closing.rst``
   * - CI1
     - ``795416f``, ``.ci/run`` in a clean clone, quick placement
     - global placement (no timing-driven or routability passes) and the early check
     - not judged
     - not judged
     - not timed
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``c1_closure_trials.rst``
   * - R3b
     - ``b156d28``, ``make route`` in a clean clone (R3 rebuilt)
     - detailed route, 0 markers, 114 clock-layer pieces as R3
     - +10.7 at global route
     - 0
     - +7.4 ps at global route, fast corner
     - 0
     - 0 router markers
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - K1
     - R3b's global route with ``flow/clock_route.tcl`` as first committed after ``b156d28`` (the run's copy differed only in a comment)
     - trunk nets routed alone, 0 markers, 105 clock-layer pieces, none on M7
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - G2
     - K1's database, global route of every other net around the trunk wires
     - global route, no repair
     - +18.3
     - 0
     - -10.2 ps, fast corner, before repair
     - 0
     - not routed
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - W1
     - R3b's global route, ``flow/clock_route.tcl`` of ``3c59a29`` with M2 to M4 blocked outside whole pin windows (working tree)
     - trunk nets routed alone with M2 to M4 blocked outside the pin windows, 0 markers, 26 clock-layer pieces
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - W2
     - R3b's global route, ``flow/clock_route.tcl`` of ``786f086`` without the second check of markers (working tree)
     - stopped in the 20th pass of the trunk route with one marker against a blockage, nothing saved
     - not timed
     - not timed
     - not timed
     - 0
     - 1 router marker (against a blockage)
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - W3
     - ``a141335``, clock-route stage of the release build (global route as R3)
     - trunk nets routed alone with cut pin windows, 0 markers, 3 clock-layer pieces on one net; the detailed route of the rest stopped at 40% of its first pass
     - +10.7 at global route
     - 0
     - not timed after global route
     - 0
     - 0 router markers in the trunk route
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - W4
     - W3's build after ``c079075``, ``flow/clock_again.tcl`` of ``f5d4a39`` run by hand
     - second pass of the trunk route for ``clock_trunk``, 0 markers, 0 clock-layer pieces (rule check PASS); the first try crashed writing access points
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router markers in the trunk route
     - as R3
     - as R3
     - ``c2_clock_first.rst``
   * - R4a
     - ``fead073`` (RTL of ``a8341f6``), whole ``make signoff`` from a clean clone
     - final, GDS, views and the whole sign-off run; SIGNOFF FAIL on one slew (320.5 ps) and 15 M3 corner-spacing faults at the held trunk wires
     - +34.9 after extraction
     - 0
     - +9.5 ps at FF
     - 0
     - 15 corner-spacing faults in signoff's routing check, 4 M3.S.6 in its DRC draw
     - 102,326
     - 14,746.9 (signoff's count)
     - ``r4_release.rst``
   * - R4
     - R4a's clone resumed at the change stage with the flow of ``146343d`` and the pending list of ``025a057``
     - final, GDS, views, SIGNOFF PASS with and without ``--release``, all own checks pass, clock layers 0
     - +34.9 after extraction (signoff: +34.9)
     - 0
     - +6.7 ps at FF in both modes (signoff)
     - 0
     - 0 router markers; signoff DRC passed on 113 of 561 windows
     - 102,333
     - 14,748.2 (signoff's count)
     - ``r4_release.rst``
   * - R5
     - ``025a057`` (RTL of ``a8341f6``), whole ``make signoff`` from a clean clone on a slower machine
     - through detailed routing and the start of the change stage; stopped there for lack of time, then resumed in the same build with ``make final`` (A1)
     - +34.9 after extraction, as R4
     - 0
     - +6.7 ps at FF, as R4
     - 0
     - 0 router markers; no GDS written
     - 102,333
     - 14,748.2
     - ``r5_repeat.rst``, ``a1_recovery.rst``
   * - R6
     - ``904adfd`` (RTL of ``a8341f6``), whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone, the 1.2 flow
     - final, GDS, views and most of the ``signoff`` command; stopped before its end; equiv failed on one register (leaf-stitch fault, fixed in ``e4f60b1``), rtl failed on 310 registers (array flip-flops named by bit of a merged word; fixed in ``6e67691``)
     - +25.3 after the flow's extraction
     - 0
     - +10.8 ps at FF (flow)
     - 0
     - 0 router markers; signoff's drc and routing checks passed
     - not counted
     - not counted
     - ``r6_release.rst``
   * - E1
     - release 1.2's ``10_shift_hold.odb`` of a fresh build at ``1078cd9``, change stages of ``f254edc``, outside make, placement estimates only
     - change stages to the route preparation; not routed
     - +21.3 through the exchange multiplexers after repair (trial)
     - not recorded
     - +2.0 ps at FF in shift mode after repair
     - not routed
     - not routed
     - not recorded
     - not recorded
     - ``e1_swap_trial.rst``
   * - R7
     - ``b7c1cdc`` (RTL of ``a8341f6``; synthesis keeps array element names), whole ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone; stopped after global route and resumed at the route stage with ``a33cf77`` (setup repaired again after the hold repair); stopped at the change stage's route and resumed in the same build
     - final, GDS, views; SIGNOFF PASS (28 passed) and the project's 18 checks passed
     - +13.6 after extraction (global route: -0.1; first pass -24.6)
     - 0
     - +2.1 ps at FF in both modes (signoff); 1,668 hold cells, 402 on scan links
     - 0
     - 0 router markers; signoff DRC passed on 113 of 561 windows
     - 96,538
     - 14,294.0 (signoff's count)
     - ``r7_release.rst``
   * - C3
     - release build's ``9_cts.odb``, stage scripts of ``158945f``, chains stitched again by clock leaf
     - global route; detailed routing not run
     - -7.4 at global route (release: +10.7)
     - -7.4
     - +7.4 ps at FF at global route; 3,153 hold buffers against 6,824
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``c3_leaf_stitch.rst``
   * - T1
     - release build's ``9_cts.odb``, scripts of ``7cb8020`` (hold repair with HB4xp67)
     - global route
     - -2.1
     - -2.1
     - +3.7 ps at FF; 5,091 hold cells
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``a1_recovery.rst``
   * - T2
     - as T1, with hold margins of 15 ps at the tree and shift stages
     - global route
     - +2.2
     - 0
     - +11.2 ps at FF; 5,381 hold cells
     - 0
     - not routed
     - not recorded
     - not recorded
     - ``a1_recovery.rst``
   * - T3
     - release build's ``9_cts.odb``, scripts of ``bc452f9`` (chains by clock leaf, HB4xp67)
     - global route
     - +2.9
     - 0
     - +8.3 ps at FF; 1,607 hold cells
     - 0
     - not routed
     - 97,101
     - 14,415.6
     - ``a1_recovery.rst``
   * - T4
     - T3's shift-mode database, scripts of ``a91bf8d`` (HB1xp67 at global route)
     - detailed route; change stage not run
     - +2.9 at global route
     - 0
     - +8.3 ps at FF at global route; 1,683 hold cells
     - 0
     - 0 router markers, 0 clock-layer pieces
     - 97,177
     - 14,396.0
     - ``a1_recovery.rst``
