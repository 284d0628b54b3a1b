Top rebuild: lane pin buffers, leaf balancing, scan inputs, APB read data
==========================================================================

The first routed top missed its clock budgets and several sign-off checks
(top-route.rst). This record covers the rebuild that followed, from
synthesis, since the APB read data path changed in the RTL.

Checks left over from the first routed top
------------------------------------------

``signoff run signoff/ksw_top.toml --only drc,routing,levels,record`` on the
first routed top::

   FAIL  routing      6 of 7 items passed, 1705 s
         fail pending/*: nothing fails under the pending row ksw_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 4302 s
         fail pending/*: nothing fails under the pending row ksw_top:drc: remove the row
         note: the deck ran on 541 of the die's 2704 windows; --seed draws others
         note: 296339 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       ... changed since: rtl/ksw_top_apb.sv
   OPEN  record       runs/signoff.csv has no row for ksw_top

Routing and DRC passed in substance: their only failing items were the
pending rows. The levels check had already seen the RTL change below.

Changes
-------

*APB read data.* The crossings check had found the APB read data register
fed by logic that joined ``ack_error`` and ``ack_rdata``, two core-domain
signals. The core already answers an error with zero read data, so the
register now takes ``ack_rdata`` alone (rtl/ksw_top_apb.sv, listed under RTL
freeze in the specification). The configuration's synchroniser entry had
matched ``u_regs.ack*`` and so took the held data as synchronizer crossings;
the entries now name each signal.

*Lane clock pins.* Each row tap drives a buffer at the pin end of each lane's
74 um run instead of beside the tap, so a lane pin is driven from 2 um away.
The trunk keeps double spacing and no longer gets double width, which had
been cleared before detailed routing anyway (Rect Only on M4 and M5).

*Tree wire repair.* ``repair_clock_nets`` runs on the trees after the
builder. It also splits trunk nets longer than its 151 um limit and stops at
a kept one, so the trunk is opened for the step and the one buffer that it
put on the trunk (on ``clock_entry_net``) is taken out again.

*Leaf balancing.* The row delay lines gave way to delay buffers in front of
each early leaf driver (flow/ksw_top/clock.tcl)::

   leaf balancing pass 1: 353 of 809 leaves early against 615.9 ps
   leaf balancing pass 2: 97 of 809 leaves early against 615.9 ps
   leaf balancing pass 3: 36 of 809 leaves early against 615.9 ps
   leaf balancing pass 4: 0 of 809 leaves early against 615.9 ps
   top registers on core_clk: 809 leaves, 549 delay buffers, 603.3 to 678.3 ps against the lanes' mean 615.9 ps

These are placement estimates with the trunk at the normal width on M5,
which reads the lane pins at 432 ps; routed, they came to about 300 ps (below).

*Scan inputs.* The chain inputs were held by case analysis in the flow, so
they got no port buffer and their long wires to the first flops no
repair (37 ports without a buffer and slews up to 0.549 ns at sign-off). They
are now freed like scan_en, and the flow buffers and repairs them.

A first tree run with a hold margin of 20 ps stopped at 10,874 hold buffers
(RSZ-0060), most of them on scan paths between neighbouring flops; the margin
is back at 10 ps.

Flow figures
------------

==========================  ===================  =============  ==========
stage                       SS setup WNS / TNS   FF hold WNS    overflow
==========================  ===================  =============  ==========
placement                   -260.0 / -26,896 ps  -1.6 ps
clock tree, repaired        -251.3 / -30,676 ps  +9.6 ps
global route, repaired      -32.0 / -133 ps      +6.4 ps        0
detailed route                                                  0 violations
==========================  ===================  =============  ==========

The placement and tree figures are worse than the first top's (-50.9 ps at
placement) on the reset paths from ``u_reset.unit_rst_n[0]`` into the
correction broadcast's row registers; repair at global routing brought them
back. Detailed routing took 8 iterations (14,956, 2,800, 2,076, 122, 21, 2,
2 and 0 violations) in 55 minutes on 12 threads, with a peak of 34.5 GB.

Results on the routed top
-------------------------

``make lane-pins`` (SS, extracted, no derates)::

   g_lane[0].u_lane/core_clk     309.4 ps
   g_lane[1].u_lane/core_clk     306.5 ps
   ...
   g_lane[6].u_lane/core_clk     297.3 ps
   g_lane[7].u_lane/core_clk     298.0 ps
   297.3 to 309.4 ps, spread 12.1 ps, limit 330 ps and 20 ps: pass

``make flat-timing`` (both netlists, every lane's SPEF)::

   func  SS  setup core_clk WNS    7.4 ps, hold core_clk WNS -5.9 ps (7 endpoints)
   func  FF  setup core_clk WNS  185.1 ps, hold core_clk WNS -11.0 ps (14 endpoints)
   shift SS  hold core_clk -5.9 ps, apb_clk +30.8 ps
   shift FF  hold core_clk -11.0 ps, apb_clk +8.3 ps
   insertion delay at SS: top 444.8 to 512.7 ps, lanes 458.3 to 501.0 ps
   skew 67.9 ps over 53,089 register and memory clock pins (limit 100)

==========================  =================  =================
figure                      first routed top   this rebuild
==========================  =================  =================
lane pins, SS               320.2 to 350.5 ps  297.3 to 309.4 ps
lane pin spread             30.3 ps            12.1 ps
flat setup, func SS         -69.7 ps           +7.4 ps
flat hold, func FF          -19.5 ps           -11.0 ps
insertion delay, max        554.4 ps           512.7 ps
skew                        151.9 ps           67.9 ps
SLVT share, top / all       5.68% / 1.89%      5.08% / 1.84%
==========================  =================  =================

Every remaining hold miss is an input port of the digit stream into its
port register, for example ``digit_data[24]`` to ``u_digit.port_data[24]``:
the register sits on a late leaf (372.2 ps at FF against the 322.4 ps mean
from which the port budget counts), and the port's buffer gives only 50 ps.
Leaf balancing can only delay a leaf, so these need hold buffers after
routing.

Post-route ECO, not landed
--------------------------

An ECO stage on the routed top was written and tried on the first routed
top (extracted parasitics read, repair, incremental global route, detailed
route of the changed nets). It did not work as it stood. The resizer had no
estimate for the nets that it changed (EST-0027, wire-load models), so it
could resize but not buffer; reading the estimates first stopped with
EST-0104. Its detailed route grew to 30 GB while it read the existing wires
and was killed for lack of memory beside the other runs.

A second try ran alone on the rebuilt top, for hold and slew only. It put in
190 hold buffers and 28 slew buffers. Its detailed route first stopped with
DRT-1231 on ``u_regs.g_modulus[0].pinv_register[25]/D``, a pin that the ECO
had not touched but whose access point a new neighbour covered. With the nets
of every cell within a micron of a new cell rerouted as well (5,264 nets),
the route ran at 37 GB, but its first pass had not passed 10% after 28
minutes on 8 threads, and it was stopped. The stage is not part of the flow,
and the hold and slew misses above remain.

Scan shift
----------

``make signoff-item-scan-shift-top`` (tests/scan, Icarus, final top and lane
netlists) shifted through every chain in about 70 minutes::

   chain 0: 1410 flops, 0 wrong bits
   ...
   chain 35: 1980 flops, 0 wrong bits
   chain 36: 134 flops, 0 wrong bits
   SCAN SHIFT PASS: 37 chains, 53173 flops

Sign-off run
------------

``signoff run signoff/ksw_top.toml -j 6 --record`` on the rebuilt top, whole,
in both modes at every corner (95 minutes)::

   PASS  lock size equiv design coverage bench placement mutants lvs rtl power
         parasitics corners macros exceptions constrained sdc goals
   FAIL  structure crossings grid routing ir drc record
         (each: nothing fails under the pending row: remove the row)
   OPEN  gatesim      0 of 22 items passed
   OPEN  slack        30 of 36 items passed
         fail hold/func/FF: -0.018962 ns, digit_data[24] to u_digit.port_data[24]$_DFF_P_/D; 16 of 18149 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst u_bcast.lane_corr_data[90]$_DFF_P_/D 0.4333 ns (at most 0.32)
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 84.094 ps (at most 60), g_result[2].u_result.u_edge_slice.skid_valid$_SDFFE_PP0P_/CLK; 39 of 8057 pins over
   OPEN  levels       fail ksw_lane: no run of its own has judged this GDS

Structure, crossings, grid, IR (VDD 0.69%, VSS 0.48%), routing and DRC now
pass, and their pending rows are removed; setup passes in every mode and
corner (+7.4 ps at SS), and so does port skew. The levels miss is a race of
this session's making: the lane's own run was repeated on the current RTL
while the top's run was going, and emptied its folder in between. That lane
run gave SIGNOFF PASS (28 checks), and ``signoff run ... --only levels``
after it passes. The record check wrote the top's first row of figures into
runs/signoff.csv.

The four misses that stay open:

* gatesim: every run still stops at the lane assertion
  ``no_reducer_conflict`` in lane 7 from each random start. The assertion
  holds in every cycle, and the lane sees its reset only after the top's
  registered reset tree, which starts random, has passed it on. The lane's
  checks need arming by a seen reset, which changes the lane's RTL and needs
  a rebuild of both levels.
* slack: the hold misses of flat timing, a little worse here (-19.0 ps at
  FF), on the digit input ports' late leaf.
* electrical: each correction bit's row registers in all four rows share one
  driver, whose net spans about 300 um; repair at global routing met the
  limit on its estimates, and the extracted slew is 0.433 ns.
* clocks: the result edge slices' leaf wires still give 84 ps at TT, against
  300 ps before the tree's wire repair; its 151 um limit is too long for
  them.

The last three are repairs of a few nets on the routed top, which is the
next ECO's work once it runs within the machine's memory.
