Lane: clock tree to budget, detailed route and the first sign-off run
=====================================================================

Clock tree
----------

The first tree (LVT BUFx12, stock settings) gave 257 to 390 ps from the lane
pin and 132 ps of spread, and its root delay buffer made ungated registers
30 ps late at SS and gated ones 45 ps early at FF. The tree now uses SLVT
BUFx12 buffers, drops that root buffer, and hangs each SRAM clock pin on its
own buffer one level above the nearest ungated leaf (a memory clock pin loads
25 fF). The project's own sink report (``flow/lib/clock_report.tcl``, every
sink at SS, no derates, the pin's driving cell left out) reads::

   register  5640 sinks  min  176.5  mean  195.1  max  220.7  spread   44.2 ps
   memory       4 sinks  min  177.4  mean  187.5  max  201.0  spread   23.6 ps

at the tree stage, and after routing with extracted parasitics 168.2 to
198.6 ps (30.4 ps spread). 1,105 sinks then sit up to 6.8 ps below the 175 ps
floor, because the routed clock wires are about 12 ps faster than the M5
estimate that the tree is built on. That miss is listed.

Hold buffers fell from 5,189 to 3,822. Of the scan pairs that straddle two
clock leaves, 2,301 of 3,746 missed hold before repair, against none of the
1,890 pairs on one leaf, so ordering each chain by clock leaf after the tree
would remove most of the rest. About 170 SRAM input pins need the memories'
50 ps hold time whatever the skew.

Timing by stage
---------------

==========================  ================  ==============  ===========
stage                       SS setup WNS/TNS  hold SS / FF    cells
==========================  ================  ==============  ===========
place (ABC target 800 ps)   -42.1 / -129 ps   +11.3 / -7.9    54,643
clock tree, repaired        -0.3 / -0.3       +26.6 / +9.0    59,087
global route, repaired      -1.2 / -1.8       +28.1 / +10.0   59,285
final, extracted            +3.0 / 0          +26.3 / +5.5    59,285
==========================  ================  ==============  ===========

Detailed route finished with 0 violations, 248,714 um of wire and 536,737
vias in 36 minutes on 8 threads. The worst remaining endpoint is still the OR
of the low carry-save sum bits in the multipliers (``carry_low``).

Sign-off
--------

``signoff run signoff/ksw_lane.toml -j 6`` (15 minutes) ended FAIL with 24
checks passed, among them equiv, rtl, crossings, routing, drc, lvs, ir,
slack and clocks::

   setup_slack_ns 0.003   hold_slack_ns 0.0055   clock_skew_ns 0.0242
   ir_drop_pct 0.962      power_mw 50.3          utilisation_pct 49.93
   logic_cells 50193      placed_cells 59285     router_violations 0

and four failed:

* gatesim: ``ksw_top_seq.sv:296: Assertion failed ... result credits of lane 1
  over the buffer depth`` at time 0, from every random and all-ones start.
  The top's checks ran before any reset had acted. They are now armed by the
  first reset cycle (RTL change, assertions only).
* structure: eight ``[[allow]]`` names (ignored key bits) matched nothing,
  because synthesis keeps no register on them. The entries were removed.
* electrical: ``38 pins over; worst u_result_fifo.entry[149]$_DFF_P_/D
  0.3469 ns (at most 0.32)`` at SS, 8 at FF. The global-route stage now runs
  repair_design with a 10% slew margin. Not yet rebuilt.
* record: runs/signoff.csv has no row yet.

After the fixes, ``--only structure`` passed 7 of 7 items, and ``--only
gatesim`` passed 22 of 22 (synthesized and final netlists, three random starts
and all ones, 352 s). Two more causes came out on the way: a one-cycle reset
pulse of random origin at time 0 cleared some units and not others, so the
top's checks now run only while ``core_rst_n`` is high; and a reset held from
power-up gives the synchronizer no falling edge, so the bench judges the
ports of that reset from the twelfth edge. Electrical and record stay open.

Rebuild and signed-off run
--------------------------

The lane was rebuilt from placement with the slew repair at global route
(``make lane-gds``, 8 threads, 58 minutes, detailed route 41 of them).
repair_design found 7 slew violations on routed wires and inserted 11
buffers. Timing by stage:

==========================  ================  ==============  ===========
stage                       SS setup WNS/TNS  hold SS / FF    cells
==========================  ================  ==============  ===========
global route, repaired      -1.2 / -2.5 ps    +28.1 / +9.7    59,296
final, extracted            +10.7 / 0         +26.6 / +6.3    59,296
==========================  ================  ==============  ===========

The first whole run (``signoff run signoff/ksw_lane.toml -j 7 --record``)
failed only where the pending list still held rows for electrical and
record, which nothing failed under any more (``nothing fails under the
pending row ksw_lane:electrical: remove the row``). With both rows removed
the second run passed::

   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS ksw_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

   setup_slack_ns 0.0107   hold_slack_ns 0.0063   clock_skew_ns 0.0237
   port_skew_ns 0.0116     clock_slew_ps 33.1     ir_drop_pct 0.962
   power_mw 50.3           utilisation_pct 49.94  router_violations 0
   lines_percent 100       branches_percent 100   drc_violations 0

Notes of that run: the SRAM paths rest on the memories' typical-only views,
so their slack is an estimate; ASAP7 has no LVS deck, so lvs traced the
metal and vias to the cells' pins and extracted no device; the DRC deck ran
on 44 of the die's 216 windows.

The own clock report on this database still finds the floor missed
(``make lane-clock CLOCK_DB=build/ksw_lane/6_final.odb``)::

   register  5640 sinks  min  171.9  mean  182.8  max  198.2  spread   26.2 ps
   memory       4 sinks  min  168.1  mean  171.4  max  177.0  spread    8.8 ps
   budget 175 to 225 ps, spread at most 50 ps: 968 sinks outside, spread 30.0 ps, fail

The tree is the same as before, so the cause is the same. Hold buffers and
the scan order by clock leaf were not changed in this rebuild.

The lane's whole run was repeated on the same database after the top's APB
read data change (``signoff run signoff/ksw_lane.toml -j 4``), since the top's
levels check asks for a lane run on the current RTL: SIGNOFF PASS, 28 checks,
with the same figures.
