Runs
====

Each row is one run that decided something. Timing is at the slow corner (SS)
for setup and the fast corner (FF) for hold, with 5% OCV derates and the
specification's uncertainty, from the flow's own reports (ideal clocks before
the tree, estimated wire parasitics before routing). SRAM timing rests on
their typical-only Liberty, so every figure here is an estimate until the
sign-off run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS FF (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ksw_lane
     - synthesis
     -
     -
     -
     -
     -
     - 6,678 cells, 1,966 macros
     - lane-synthesis.rst
   * - 2
     - ksw_lane
     - placement, 132.84 x 88.56 um
     -
     -
     -
     -
     -
     - 77% utilization
     - lane-placement.rst
   * - 3
     - ksw_lane
     - placement, 171.34 x 114.21 um
     - -61.3
     - -101
     - -7.3
     -
     -
     - 19,569 core, 47.6%
     - lane-placement.rst
   * - 4
     - ksw_lane
     - clock tree
     - -93.9
     - -3,099
     - +4.8
     -
     -
     - 51.1%
     - lane-placement.rst
   * - 5
     - ksw_lane
     - global route
     - -113.4
     - -9,237
     - -10.0
     - 0
     -
     - 51.1%
     - lane-placement.rst
   * - 6
     - ksw_lane
     - final, extracted
     - +3.0
     - 0
     - +5.5
     - 0
     - 0 router, 12,777 stock deck markers
     - 49.9%
     - lane-route-signoff.rst
   * - 7
     - ksw_top
     - placement, stale netlist
     - -193.8
     - -6,394
     - +4.6
     -
     -
     - 517.05 um square
     - top-placement.rst
   * - 8
     - ksw_top
     - placement
     - -48.0
     - -366
     - -1.7
     -
     -
     - spine 7.7%
     - top-placement.rst
   * - 9
     - ksw_lane
     - final, extracted, SIGNOFF PASS
     - +10.7
     - 0
     - +6.3
     - 0
     - 0 router, 0 judged by sign-off
     - 49.9%
     - lane-route-signoff.rst
   * - 10
     - ksw_top
     - global route, slices in the channels
     - 
     - 
     - 
     - 155,600 (3 iterations)
     - 
     - spine 7%
     - top-route.rst
   * - 11
     - ksw_top
     - placement, final pin plan
     - -50.9
     - -108
     - -1.6
     - 
     - 
     - spine 7%
     - top-route.rst
   * - 12
     - ksw_top
     - clock tree
     - -51.3
     - -151
     - +9.5
     - 
     - 
     - 
     - top-route.rst
   * - 13
     - ksw_top
     - global route
     - -27.2
     - -858
     - +7.5
     - 0
     - 
     - 
     - top-route.rst
   * - 14
     - ksw_top
     - detailed route, wide trunk, stopped
     - 
     - 
     - 
     - 0
     - 43 after 11 iterations
     - 
     - top-route.rst
   * - 15
     - ksw_top
     - final, normal-width trunk, flat timing
     - -69.7
     - 
     - -19.5
     - 0
     - 0 router; routing and DRC pass in sign-off
     - spine 7%
     - top-route.rst, top-rebuild.rst
   * - 16
     - ksw_top
     - placement, scan inputs freed
     - -260.0
     - -26,896
     - -1.6
     - 
     - 
     - spine 7%
     - top-rebuild.rst
   * - 17
     - ksw_top
     - clock tree, pin-end lane buffers, leaf balancing
     - -251.3
     - -30,676
     - +9.6
     - 
     - 
     - 
     - top-rebuild.rst
   * - 18
     - ksw_top
     - global route
     - -32.0
     - -133
     - +6.4
     - 0
     - 
     - 
     - top-rebuild.rst
   * - 19
     - ksw_top
     - final, flat timing
     - +7.4
     - 0
     - -11.0
     - 0
     - 0 router
     - 164,201 um2 with lanes, 66%
     - top-rebuild.rst
   * - 20
     - ksw_lane
     - tree, trial on the eight-lane lane's placement with scan order by leaf
     - 0.0
     - 0
     - +9.9
     -
     -
     - 9,575 um2 with macros, 1,260 hold buffers
     - lane-outline.rst
   * - 21
     - ksw_lane
     - final, 166.86 x 111.24 um, first build
     -
     -
     -
     - 0
     - 0 router
     - 51.3%, clock spread 62.0 ps at SS
     - lane-outline.rst
   * - 22
     - ksw_lane
     - sign-off, leaf balancing
     - +4.4
     - 0
     - +8.2
     - 0
     - 0
     - 7,539 um2 cells, 51.5%, clock spread 47.2 ps
     - lane-outline.rst
   * - 23
     - ksw_top
     - global route, interim lane views, result slices spread
     - -3.4
     - -9
     - +9.1
     - 0
     -
     - die 395.01 um square
     - top-six-lanes.rst
   * - 24
     - both
     - make signoff, commit 46d3601
     - +10.0 top, +4.4 flat
     - 0
     - -6.5 top, +2.4 flat
     - 0
     - 0
     - top 395.01 um square, 6,138 um2 cells
     - top-six-lanes.rst
   * - 25
     - ksw_top
     - sign-off with --record, six-lane feed points
     - +10.0
     - 0
     - -6.5
     -
     - 0
     - 25 checks pass, IR 1.66%
     - top-six-lanes.rst
   * - 26
     - ksw_top
     - trial route of run 24's tree stage, input hold and slew margins at global routing, 7 threads
     - +2.7
     - 0
     - 0.0
     - 0
     - 1
     - 1 slew pin; 12 lane pins over 320 ps, unjudged
     - top-closure.rst
   * - 27
     - both
     - make signoff on a clean checkout of b84da3b, 244 minutes
     - +1.0 top, +1.0 flat
     - 0
     - +0.6 top, +0.6 flat
     - 0
     - 1
     - lane SIGNOFF PASS; top 26 checks pass, 1 slew pin, 1 short
     - top-closure.rst
   * - 28
     - both
     - make signoff on a clean checkout of 913edef, 180 minutes
     - -6.7 top, -6.7 flat
     - -22.5
     - -1.5 top, -1.5 flat
     - 0
     - 0
     - lane SIGNOFF PASS; top 25 checks pass, setup, hold and clock-pin slew missed, flat skew 172.2 ps
     - top-closure.rst
   * - 29
     - ksw_top
     - trial from run 28's placement to route: registers joined to taps by module, leaf balancing change (dropped)
     - -20.3
     - -20.8
     - -0.8
     - 0
     - 0
     - setup miss from result_ready[1] to its edge slice's clock gate
     - top-closure.rst
   * - 30
     - ksw_top
     - trial from run 28's placement to route: leaf balancing change, 10 ps setup margin at global routing
     - +11.0
     - 0
     - -2.8
     - 0
     - 0
     - 4 hold endpoints for the ECO stage, no slew pin
     - top-closure.rst
   * - 31
     - both
     - make signoff on a clean checkout of 008593b, 216 minutes
     - +4.0 top, +4.0 flat
     - 0
     - -0.6 top, -0.6 flat
     - 0
     - 0
     - lane SIGNOFF PASS; top 28 checks pass, hold missed on 3 scan inputs after the ECO stage's second route
     - top-closure.rst
   * - 32
     - ksw_top
     - trial from run 31's routed top: ECO stage with 5 ps hold margin, final stage, sign-off
     - +5.2
     - 0
     - +3.1
     - 0
     - 0
     - top SIGNOFF PASS, 29 checks; flat timing passes; not a clean build
     - top-closure.rst
   * - 33
     - both
     - make signoff on a clean checkout of fa8f19f, 178 minutes
     - +5.2 top, +4.4 flat
     - 0
     - +3.1 top, +3.1 flat
     - 0
     - 0
     - top 395.01 um square, 6,145 um2 cells; SIGNOFF PASS at both levels, own checks 11 of 11
     - top-closure.rst
   * - 34
     - both
     - make signoff on a fresh clone of 06dd636, 476 minutes on an oversubscribed machine; the last three own checks run after it on the same build
     - +5.2 top, +4.4 flat
     - 0
     - +3.1 top, +3.1 flat
     - 0
     - 0
     - run 33's figures at both levels; SIGNOFF PASS at both levels, also with --release (release 1.2), own checks 11 of 11
     - doc/release.rst
   * - 35
     - ksw_top8
     - synthesis, floorplan and placement on interim lane views (run 34's lane placement), as is and with the middle units
     - +5.9, +5.3
     - 0
     - +2.9, +2.3
     -
     -
     - 34,696 cells synthesized; 504.90 um square, spine 150.90 um
     - top8-placement.rst
   * - 36
     - ksw_top8
     - placement, tree and global route on run 34's final lane views
     - -23.5
     - -49.7
     - -5.8
     - 0
     -
     - 53,180 cells after global route, 4.4% SLVT
     - top8-placement.rst
   * - 37
     - ksw_top8
     - trials from run 36: tree stage with the chains ordered by clock leaf; leaves balanced on run 36's global routes, repaired in a second session
     - +0.3
     - 0
     - +5.7
     - 0
     -
     - tree stage 4,086 hold buffers (run 36: 6,494); 53,304 cells after the balanced global route, 3.4% SLVT
     - top8-placement.rst
   * - 38
     - ksw_top8
     - from run 36's placement: run 37's tree stage, then the derivative's global-route stage with its balance and second repair session, 31 minutes at 8 threads
     - +8.3
     - 0
     - +10.0
     - 0
     -
     - 50,658 cells after global route, 3.8% SLVT; first state without a miss at global route
     - top8-placement.rst
   * - 39
     - ksw_top8
     - ``make signoff-ksw_top8`` in a fresh clone (lane from run 34): the lane's six items pass; the top built through detailed routing at 12 threads, the global-route stage again after the GRT-0183 fix; the ECO stage in place stopped on DRT-1231 and passed the routed database on; no sign-off verdict
     - +22.9
     - 0
     - -3.8
     - 0
     - 0
     - 50,205 cells routed (by class in the record)
     - top8-signoff.rst
   * - 40
     - ksw_top8
     - the top's side of run 39 again at 11c5063 (ECO stage by flavour, final, GDS, sign-off items); the top's sign-off first killed for memory beside the lane router of run 41, then run alone
     - +22.9 top, +4.4 flat
     - 0
     - +1.6 top, +3.2 flat
     - 0
     - 0
     - own checks 11 of 11; top sign-off 27 groups pass, fails clocks (33 register clock pins over 60 ps at TT, 151.9 ps at most), ir (a VSS feed point on no VSS wire) and record
     - top8-signoff.rst
   * - 41
     - both
     - ``make signoff-ksw_top8`` in two parts on a fresh clone: the lane and its items at bf81e77 (4 h 7 min on 3 to 15 cores beside run 40), the top through global routing at 11c5063
     - 
     - 
     - 
     - 
     - 
     - lane items 6 of 6 (lane SIGNOFF PASS, 29 checks), lane databases and views byte-identical to run 34's; the top's synthesis differs from run 39's in net names only; the top's part stopped in its global-route stage
     - top8-signoff.rst
   * - 42
     - ksw_top8
     - trial from run 39's placement: tree stage with a second wire repair of the tree nets at 50 um (dropped)
     - -83.2
     - -321.6
     - +5.6
     -
     -
     - register clock pin slew 49.9 ps at SS estimated (run 39: 156.2), setup broken by the later leaves
     - top8-signoff.rst
   * - 43
     - ksw_top8
     - trial from run 39's placement: tree stage with wide register-only leaves split in parallel at 40 um (to be extended)
     - -1.8
     - -2.1
     - +8.6
     -
     -
     - register clock pin slew 105.3 ps at SS estimated, 15 pins over 60 ps (run 39: 156.2, 26)
     - top8-signoff.rst
   * - 44
     - both
     - ``make signoff`` on a fresh clone of 4c3f14d (the top's port mends), resumed in a second session on the same build; both levels to GDS, sign-off of both and the eleven own checks; the top's first sign-off failed structure (apb_prdata[31] not listed) and record, its second, with the output listed (06783f3) and the figures recorded, gives SIGNOFF PASS
     - +15.2 top, sign-off
     - 0
     - +4.8 top, sign-off
     - 0
     - 0
     - top cells 6,108.8 um2, 31,312 synthesized; both levels SIGNOFF PASS, 29 checks each; own checks 11 of 11
     - top-port-mends.rst

Layout pictures
---------------

The pictures in runs/img are drawn by the stages' own ``save_image`` command
(flow/lib/place.tcl, flow/ksw_top/place.tcl and flow/lib/final.tcl), without
the power grid, and scaled down to 900 or 1,000 pixels wide.

======================  ===========================================  ===
picture                 layout                                       run
======================  ===========================================  ===
ksw_lane_place.png      lane, placed, 166.86 x 111.24 um             34
ksw_lane_route.png      lane, routed, 166.86 x 111.24 um             22
ksw_top_place.png       six-lane top, placed, 395.01 um square       34
ksw_top_route.png       six-lane top, routed, 395.01 um square       44
ksw_top8_place.png      eight-lane top, placed, 504.90 um square     36
======================  ===========================================  ===

The two placement pictures had shown an earlier lane outline and the
eight-lane top (517.05 um square). They were drawn again from run 34's
placement databases with the placement stages' command, which gave the
stages' own pictures byte for byte, and scaled with ImageMagick (``convert
-resize 900x``). The final stage's picture of run 34's routed lane
shows the layout of ksw_lane_route.png. ksw_top_route.png is run 44's final
stage picture of the mended top, scaled with ``convert -resize 1000x -colors
256``.
