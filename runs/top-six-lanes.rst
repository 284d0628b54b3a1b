Top at six lanes: spine, row taps, port leaves, correction buffers
==================================================================

The lane count changed from eight to six (doc/spec.rst, Size), so the top was
redrawn: two columns of three landscape lanes around a spine sized by what
it holds, a trunk with three matched row taps, and the misses of the
eight-lane top's sign-off run worked at their causes. This record covers the
trial runs on interim lane views and the build of the six-lane top.

Floorplan
---------

The spine is sized by the top's cells at a density of 0.5 over the height of
the lane stack and by the 396 key pins on every second M5 track
(flow/ksw_top/setup.tcl, doc/spec.rst, Floorplan)::

   floorplan: spine at least 38.71 um for 7000 um2 of cells, 38.02 um for 396 key pins
   floorplan: die 395.010 um square, spine 41.076 um, channels 11.832 um

The die is 395.01 um square against 517.05 um at eight lanes. A trial run on
interim lane views (the lane's LEF from its floorplan stage and the old
lane's timing views) placed the top, built its tree and routed it globally.

Result edge slices
------------------

Global routing of the trial overflowed at the mouths of the two east
channels (1,704 overflows after the tree, 574 at placement, x 210 to 230 um,
y 100 to 150 um). The result edge slices of a channel's three lanes, about
1,300 cells, sat at the spine's east side within the channel's 11.8 um of
height. They are now spread along the spine over five channel heights
(flow/ksw_top/result_edge.tcl); at placement the overflow fell to 0, and the
trial's global route with repair had none::

   Total          6704315        702172           10.47%             0 /  0 /  0
   slow  setup worst slack     -3.4 ps   total negative slack       -8.5 ps
   fast  hold  worst slack      9.1 ps   total negative slack        0.0 ps

Reset paths
-----------

On the eight-lane top, placement read -260 ps on reset paths from
``u_reset.unit_rst_n[0]``, which synthesis shares among all units. In the
six-lane trial placement the worst setup path is inside the correction unit
(+2.6 ps at SS, ``u_regs.plain_t`` into ``u_corr``) and no reset path is among
the worst, since the spine is 41 um wide rather than 154. The RTL keeps one
register for all units.

Clock
-----

The trunk reaches the three row taps through the same wire length and the
same number of buffers. Late leaves of port registers, which mostly sit
behind clock gates, are hung on their row's register root (the gate moves,
so that no register leaves its gate), and the leaf balancing rounds the
port leaves down so that they stay no later than the mean. Leaf clusters are
as small as the lane's. Two tries that were dropped: feeding a late leaf or
gate from one tree level higher made it later (up to 803 ps against a 496 ps
mean), since the higher nets run far from it; and without hanging the gates
on the roots, the key port registers' leaves came 76 ps after the mean. At
the tree stage of the build::

   late leaves: 2 leaves or gates hung on their row's register root
   top registers on core_clk: 573 leaves, 1064 delay buffers, 496.2 to 537.8 ps against the lanes' mean 510.7 ps
   port register leaves: 52, latest 511.7 ps against the mean 510.7 ps
   lane pin g_lane\[0\].u_lane/core_clk: 312.3 ps
   lane pin g_lane\[5\].u_lane/core_clk: 314.3 ps

These are placement estimates.

Correction broadcast
--------------------

Each correction bit's net from the correction register to its three row
registers gets a buffer at each row before repair (flow/ksw_top/place.tcl):
188 row buffers on 189 nets.

Build and sign-off
------------------

``make signoff`` on commit 46d3601 (run 24) took 130 minutes of wall time.
The lane had been rebuilt just before on the same lane inputs, so the run
found it up to date and rebuilt the top from synthesis, with the lane's
sign-off and its own checks running beside the top's flow. The top routed
in 40 minutes at 12 threads (peak 22.3 GB, 684,282 fillers against 2.7
million on the eight-lane top) with no violation left. Global route, after
repair::

   Total          6706672        703715           10.49%             0 /  0 /  0
   slow  setup worst slack     -1.6 ps   total negative slack       -4.6 ps
   fast  hold  worst slack      8.3 ps   total negative slack        0.0 ps

The own checks, all on the final databases::

   func SS: FLAT TIMING PASS   setup core_clk WNS 4.4   hold core_clk WNS 7.3
   func FF: FLAT TIMING PASS   setup core_clk WNS 201.2 hold core_clk WNS 2.4
   insertion delay of core_clk at SS: max 454.5 ps, skew 57.8 ps over 40283 register and memory clock pins
   lane clock pins at SS: 236.9 to 240.5 ps, spread 3.6 ps, limit 330 ps and 20 ps
   ksw_lane 2.28%, ksw_top 8.25%, block (6 x ksw_lane + top) 2.96% SLVT: pass
   SCAN SHIFT PASS: 29 chains, 40379 flops
   die 395.010 um square, 6 lanes in 3 rows, channels 11.832 um, 2280 lane pin shapes on the top's tracks: pass

The top's floorplan check inside the run was stopped by hand: its make call
found the ECO stage's input changed (the repair session had been split off
after make had read the stage's signature) and began to rebuild the top.
It was run again alone on the same database and passed, as above.

The top's sign-off run (both modes, every corner) passed 24 checks. It
missed hold at the digit input ports and slew on a few pins, and failed the
IR check only because the configuration still held the eight-lane die's
bump points, and the record check, whose figures had moved with the design::

   fail hold/func/FF: -0.006526 ns (at least 0), digit_data[20] to u_digit.port_data[20]$_DFF_P_/D; 6 of 14615 endpoints miss
   fail slew/func/SS: 7 pins over; worst place8674/Y 0.3309 ns (at most 0.32)
   error drop/VDD: power.sources: ['M9', 16.025, 16.025] lies on no wire of VDD

With the feed points written again from the six-lane grid (``make
top-bumps``), ``--only ir`` passed at 1.66% (VSS; VDD 1.50%), which with the
lane's 0.82% stays under 3%. Gate-level simulation, which had stopped on a
lane assertion in the eight-lane top, and the clocks check (clock-pin slew
56.4 ps at TT, limit 60) now pass, so their pending rows are removed. The
correction broadcast's pins, 0.433 ns on the eight-lane top, are no longer
among the slew misses. Power at the workload's activity is 315.4 mW, of
which 303.0 mW are the six lanes' own runs (their SRAMs at the given
estimates).

ECO stage
---------

The routed top went through the ECO stage (flow/lib/eco.tcl), which found
the same misses on its own extracted parasitics and repaired them::

   eco: 7 hold endpoints and 9 slew pins missed
   eco: 289 cells added, 531 nets to route again
   eco: routing round 1 stopped on DRT-1231; 529 nets lose their wires

The router stopped on a scan enable pin of an unchanged flop next to a new
cell (``g_result[1].u_result.u_lane_slice.out_data[31]/SE``). The first
version of the stage took the wires off every net with a pin that had no
stored access point, which were the new cells' nets, not that one, so the
second round would have stopped again; the session was stopped and the
routed database went on unchanged. The repair session now reads the pins
that the router names from its own log. Run again on a copy of the routed
top beside the sign-off run, its first round named one net, the scan
enable, and took its wires off; the second round was killed by the kernel
for memory (19 GB). A third try, with more memory free, got through pin
access and routed for 55 minutes, but left 768 markers after 64 iterations
(463 metal spacing, 162 shorts, 100 end-of-line keep-outs). The repair
session now refuses a route with markers left, so the routed database goes
on unchanged in that case, and the stage has not yet given the top a clean
repair. Rerouting the whole scan enable net for one pin is the likely cause;
moving the new cell off that pin, or legalising the new cells away from
existing pins, is the next thing to try. Two earlier findings on the lane shaped it: extraction drops the
router's patches from the database in memory, after which the lane's reroute
reported 580,000 markers, so extraction now runs in a session of its own; and
filler goes back before the reroute, as in the routing stage.

Runs 24 and 25 in the run table. The top's sign-off was run again with
``--record`` on the new feed points to renew runs/signoff.csv (run 25)::

   SIGNOFF FAIL ksw_top (not signed off): 25 passed; failed: gatesim, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Gate-level simulation and clocks failed there only on their pending rows,
which were still listed while it ran and are removed since.
