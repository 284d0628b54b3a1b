Lane at its outline: scan order by leaf, leaf balancing, 166.86 x 111.24 um
==========================================================================

The signed-off lane of the eight-lane design stood at 171.34 x 114.21 um and
49.9% utilization, carried 3,723 hold buffers and had 968 clock sinks below
the lane budget's old 175 ps floor. This record covers the rebuild at the
outline that the specification now derives, with the same RTL apart from
the armed checks (simulation only).

Scan order by clock leaf
------------------------

The chains were stitched by location at placement, so a scan pair often
joined two flops on different clock leaves, and the hold repair after the
tree put a buffer on such a pair. The clock script now orders each chain by
leaf once the tree is built (flow/ksw_lane/clock.tcl). A trial on the old
lane's placed database, tree stage only::

   scan order: leaf changes along the chains 3690 before, 514 after
   [INFO RSZ-0046] Found 567 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1260 hold buffers.
   Design area 9575 um^2 49% utilization.

against 2,801 endpoints, 3,723 hold buffers and 9,754 um2 before. The 179
um2 saved set the new outline: (7,564 + 80 + 1,966) / 0.52 = 18,481 um2,
412 rows by 3,090 sites, 166.86 x 111.24 um (doc/spec.rst, Floorplan).

Clock spread
------------

The first build at the new outline routed cleanly, but its clock came out
at 161.9 to 223.8 ps from the pin at SS, a spread of 62.0 ps against the 50
ps budget. The registers behind the result FIFO's 40 entry gates (2,240
flops) came a gate and a tree after the datapath's::

   u_datapath       2516 mean 175.4 min 167.7 max 191.5
   u_result_fifo    2298 mean 199.9 min 102.3 max 223.8

Two tries failed at the tree stage. Feeding a late gate from one level
higher in the tree made it later (spread 92 ps), since the higher nets run
far from the gate. Keeping the builder's delay buffer at the root moved every
ungated register by the same amount and left the spread at 50.0 ps. The fix
kept is leaf balancing as in the top: every leaf driver early against the
gated registers' mean gets delay buffers in front of it, one in the first
pass and what the measured step calls for after that::

   leaf balancing pass 1: 222 of 415 leaves early against the gated registers' 259.2 ps
   leaf balancing pass 2: 90 of 415 leaves early against the gated registers' 260.7 ps
   leaf balancing pass 3: 38 of 415 leaves early against the gated registers' 262.2 ps
   leaf balancing: 350 delay buffers

The lane's budget is now at most 225 ps with a spread of at most 50 ps. The
old 175 ps floor served no budget (doc/spec.rst, Clocking), so it was
dropped rather than built to.

Results
-------

``make lane-gds``, ``make lane-clock`` and ``make check-floorplan`` on the
final lane:

============================  ===================  ===================  ===================
item                          eight-lane lane      first build          balanced (final)
============================  ===================  ===================  ===================
outline                       171.34 x 114.21 um   166.86 x 111.24 um   166.86 x 111.24 um
utilization, routed           49.9%                51.3%                51.5%
hold buffers at the tree      3,723                1,267                1,464
delay buffers in the tree     0                    0                    350
clock at SS, pin to sinks     168.1 to 198.2 ps    161.9 to 223.8 ps    174.6 to 221.8 ps
clock spread at SS            30.0 ps              62.0 ps              47.2 ps
global route overflow         0                    0                    0
============================  ===================  ===================  ===================

The floorplan check holds the routed lane within one point of 52% and was
seen to fail on the eight-lane lane's final database::

   MISS  outline is the setting's 166.86 111.24 um: 171.342 x 114.21
   MISS  utilization 49.9% (cells and taps 7807 um2, macros 1966 um2, core 19569 um2), target 52 +-1 point when routed
   check_floorplan: 2 items missed

The lane's whole sign-off run on this database (``signoff run
signoff/ksw_lane.toml --record``, both modes, every corner)::

   SIGNOFF PASS ksw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns 0.004403   hold_slack_ns 0.008198   clock_skew_ns 0.0363   clock_slew_ps 38.1
   ir_drop_pct 0.820         power_mw 50.5            utilisation_pct 51.55  router_violations 0

The run inside ``make signoff`` before it had failed only its record check,
since the figures had moved with the outline (die area, cell area, wire
length and the bench's tile period at six lanes); ``--record`` renewed
runs/signoff.csv. Power rests on the SRAMs' given estimates (27.8 mW of the
50.5) and is an estimate. The layout picture is runs/img/ksw_lane_route.png.
