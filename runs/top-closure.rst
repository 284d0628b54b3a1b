Top closure: input hold and slew at their causes, clean make signoff
=====================================================================

The six-lane top's sign-off (runs 24 and 25) left two classes open: hold at
the digit input ports and slew on a few long nets. The ECO stage, which was
to repair them on the routed database, did not route a clean repair in three
tries (runs/top-six-lanes.rst). Both classes were traced to the flow's
estimates and fixed at global routing, before the router, and the design was
then built from a clean checkout by ``make signoff`` (run 27), after a trial
route of the fixes (run 26).

Hold at the digit inputs
------------------------

The top's sign-off in run 24::

   fail hold/func/FF: -0.006526 ns (at least 0), digit_data[20] to u_digit.port_data[20]$_DFF_P_/D; 6 of 14615 endpoints miss

The input delay counts from the register nearest the mean clock arrival
(``g_key[1].u_key.data_chain[112]`` at FF), with the early derate on that
register's clock path and the late one on the port register's, and the two
paths get no common-path credit. The same path, in the flow's own session on
the routed database with its extracted parasitics, and at the global routing
stage on that stage's estimates:

=========================================  ==============  =========
FF, digit_data[20]                         global routing  extracted
=========================================  ==============  =========
reference register, early arrival          333.3 ps        269.3 ps
port register, late arrival                381.7 ps        320.8 ps
data path, pin to D                        87.7 ps         43.5 ps
hold slack                                 +31.2 ps        -9.6 ps
=========================================  ==============  =========

So the clock side came out as estimated, 48 to 52 ps between the two
registers, most of it the 5% derate on about 300 ps of latency, and the
estimate of the data path was twice the extracted delay. The wire runs from
the west pins through the channel between lane rows 0 and 1 to the spine, and
the global routing stage's repair, with its 10 ps margin, saw no miss. The
key inputs, whose pins stand at the north end of the spine beside their
registers, lost only 5 ps between the two (+5.8 ps extracted).

The fix is a hold margin of 50 ps more on the digit and result_ready inputs
during the repair at global routing, given as a minimum delay from those
ports (flow/ksw_top/setup.tcl, flow/lib/grt.tcl); the constraints of the
sign-off and the hand-off are unchanged. A first version that also listed the
key inputs added 1,890 hold buffers at global routing and was dropped.
Moving the input port leaves earlier than the mean was not tried, since the
paths from those registers into the pipeline behind them would then need the
same margin.

Slew
----

Run 24::

   fail slew/func/SS: 7 pins over; worst place8674/Y 0.3309 ns (at most 0.32)

The pins lie on two nets: the correction unit's ``t_inverse[20]`` constant
(54 loads, driven by a BUFx6f) and one of the ``cfg_data`` bits. At global
routing their slews were 288 and 264 ps, exactly at and under the 10% margin
of that stage's repair (288 ps), and 334 and 331 ps once extracted, 16 and
25% more. The top's slew margin at global routing is now 30%; the lane keeps
10, since its sign-off passes. The repair then found 134 nets and added 175
buffers.

Trial route
-----------

Run 26 took the tree stage of run 24's top through global routing and
detailed routing with both fixes (7 threads, beside the clean build's lane).
In the flow's own session on its extracted parasitics, no hold endpoint
missed (digit inputs +23.1 ps at FF), and one slew pin was left,
``place8674/Y`` at 329.5 ps. That net, ``cfg_data[4]`` into lanes 2 to 5,
drives a long wire from a BUFx2 to four lane pins, and the pins themselves
were worse: 12 of the 1,524 lane input pins were over 320 ps (383.6 ps at
``cfg_data[4]`` of lanes 4 and 5), none of them judged, since the lane's
timing views, as write_timing_model writes them, carry no slew limit. The
views now give each lane input the kit's 320 ps (flow/views/lane_views.tcl);
loaded into the same session they show the 12 pins, and the repair at global
routing then finds 149 nets instead of 134. That change came after run 27 and
has not been through a build of the top. The router left one short, on
``cfg_data[23]`` at lane 2's spine edge on M6.

Clean build
-----------

Run 27 is one ``make signoff`` on a fresh clone of commit b84da3b with an
empty build folder, started at 21:43. The lane was built twice: the lane's
synthesis signature covered the sources that its last synthesis had listed,
or all of rtl/ before there was a list, so the first ``make`` after
synthesis found the signature changed and began again. The second build
wrote a placement database of the same size as the first, and its sign-off
figures equal run 22's. The signature now covers all of rtl/, which
synthesis reads. Lane
results, both builds alike::

   SIGNOFF PASS ksw_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lane's own checks beside it (floorplan, clock budget, scan shift, four
states, RTL tests) all passed, and a run with ``--release`` on the same
build passed too.

The top's global routing came out as in the trial, and its detailed route
took 36 minutes at 12 threads (peak 22.9 GB, 683,157 fillers), again with
the one short on ``cfg_data[23]`` (net8700) against lane 2's obstruction on
M6, at x 176.82 to 177.04 um, where the lane's edge meets the spine. The ECO
stage then measured the routed top on its own extracted parasitics::

   slow  setup worst slack      1.0 ps   total negative slack        0.0 ps
   fast  hold  worst slack      0.6 ps   total negative slack        0.0 ps
   eco: 0 hold endpoints and 1 slew pins missed
   eco: 215 cells added, 426 nets to route again
   eco: routing round 1 stopped on DRT-1231; 1 nets lose their wires

For one slew pin, the repair session added 215 cells and rerouted 426
nets, because its repair works to the flow's margins (10 ps of hold, 10% of
slew) rather than to the misses. The router then lost the access point of a
scan enable pin (``g_key[4].u_key.data_chain[79]/SE``) next to a new cell,
as in run 24, and began to route the whole scan enable net again. That
session was stopped by hand after 17 minutes, since its last try had taken
55 minutes and still failed, so the routed database went on unchanged.
The ECO stage must repair to the misses alone, and keep new cells off
existing pins, before it can serve the top.

Results
-------

The top's sign-off in run 27 passed 26 checks; DRC, LVS, IR, clocks and
gate-level simulation among them::

   SIGNOFF FAIL ksw_top (not signed off): 26 passed; failed: routing, slack; open: electrical
   fail pending/*: nothing fails under the pending row ksw_top:slack: remove the row
   fail rules/Short/M6: 1 in build/signoff/ksw_top/routing/violations.txt: inst:g_lane[2].u_lane and net8700 at 176.928 205.712 um
   fail slew/func/SS: 1 pins over; worst place8674/Y 0.3303 ns (at most 0.32)

The slack check failed only on its pending row, which still held run 24's
hold miss; all 36 of its timing items passed. The row is removed. The own
checks all passed::

   func SS: FLAT TIMING PASS   setup core_clk WNS 1.0   hold core_clk WNS 19.7
   func FF: FLAT TIMING PASS   setup core_clk WNS 193.8 hold core_clk WNS 0.6
   insertion delay of core_clk at SS: max 453.5 ps, skew 57.2 ps over 40283 register and memory clock pins
   lane clock pins at SS: 235.8 to 239.9 ps, spread 4.0 ps, limit 330 ps and 20 ps: pass
   block (6 x ksw_lane + top) 2.97% SLVT: pass
   SCAN SHIFT PASS: 29 chains, 40379 flops
   sign-off run, wall time 244 minutes; own checks: 11 passed, 0 failed

==================================  ================  ====================
top sign-off                        run 24            run 27
==================================  ================  ====================
setup, worst, SS                    +10.0 ps          +1.0 ps
hold, worst, FF                     -6.5 ps (6 pins)  +0.6 ps
digit inputs, hold at FF (flow)     -9.6 ps           +22.6 ps
slew pins over 0.32 ns at SS        7                 1
router violations                   0                 1
placed cells                        43,941            44,182
power at the workload               315.4 mW          315.5 mW
==================================  ================  ====================

What is left: the slew pin and the lane pins behind it belong to the constant
nets that run from the spine into the north lanes, which the lane views'
new slew limit will bring into the repair at global routing. The short is a
pin-access fault at a mirrored lane's edge and needs its own look, and the
ECO stage must repair to the misses alone. Neither was tried in this run.

ECO stage after the run
-----------------------

The repair session now works to the misses alone (no margin on slew or
hold), sizes up by two steps the driver of a pin that the resizer leaves
over the slew limit, and legalises new and resized cells a site away from
their neighbours (flow/lib/eco_repair.tcl). Tried on a copy of run 27's
routed top::

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0033] No hold violations found.
   eco: slew driver place8674 sized up from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   eco: 0 cells added, 2 nets to route again
   [ERROR DRT-1231] Pin g_key\[4\].u_key.data_chain\[79\]$_DFF_P_/SE does not have access point
   eco: routing round 1 stopped on DRT-1231; 1 nets lose their wires

So the repair itself shrank from 215 cells and 426 nets to one resized
buffer and two nets, but the router again lost the access point of the same
scan enable pin, which is far from the resized buffer.

The next try kept the routed fillers and took out only those within 2 um of
a new or resized cell (commit 913edef). With the lane views' new slew limit
loaded, the repair found 7 slew nets at the lane pins and inserted 13
buffers; 450 fillers went out and 420 came back. The router stopped on the
same pin again (DRT-1231), so the fillers were not the cause. The second
round, with that scan enable leaf net's wires taken off, started from 11,875
markers, as many as a first route of the whole top, came down to 429 after
four passes and stayed there for 60 more::

   [INFO DRT-0199]   Number of violations = 429.
   Metal Spacing      171    115      1      0      0      0      0
   Short                0      0     89      3     27      4     16

Most of the 429 lie between clock nets and the rails or cells on M1 and M2,
which the route stage had left clean, so the router does not take a routed
top as its start here. The stage was rewritten after run 28 (below).

Clean build with the M7 strip (run 28)
--------------------------------------

The short of runs 26 and 27 came from one route: ``cfg_data[23]`` left its
M4 pin at lane 2's spine edge by M5, turned west on M6 to an M7 track at x
176.848 um, 0.19 um inside the lane, and went north on M7 over the lane. The
M6 jog to that track lies on the lane's M6 obstruction, and the router could
not move it in 64 iterations. The top now keeps M7 off a strip from 0.5 um
inside to 0.1 um outside each lane's pin edge (flow/ksw_top/floorplan.tcl),
so an M7 track that the router can use lands its via clear of the lane. A
check of the power grid database found no M7 strap in the strips.

Run 28 is one ``make signoff`` on a fresh clone of commit 913edef with an
empty build folder, started at 03:09. Against run 27 it has the lane views'
320 ps input slew limit, the lane synthesis signature over all of rtl/
(the lane was built once), the M7 strip and the filler-keeping ECO stage.
At global routing the repair found 100 slew nets (135 in run 27), lane pins
among them, and added 184 buffers. The detailed route took 39 minutes at 12
threads and ended with no violation. On the routed top's own extraction::

   slow  setup worst slack     -6.7 ps   total negative slack      -22.5 ps
   fast  hold  worst slack     -1.5 ps   total negative slack       -2.8 ps
   eco: 3 hold endpoints and 0 slew pins missed
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  hold17210

The ECO stage's repair added 6 hold buffers, and the legaliser found no
room for one of them among the routed fillers, so the routed database went
on unchanged. The top's sign-off::

   SIGNOFF FAIL ksw_top (not signed off): 25 passed; failed: routing, slack, clocks, electrical
   fail setup/func/SS: -0.006734 ns (at least 0), u_corr.u_montmul.carry_low$_DFF_P_/QN to u_corr.u_montmul.product[26]$_DFF_P_/D; 4 of 14617 endpoints miss
   fail hold/func/FF: -0.001461 ns (at least 0), u_regs.g_modulus[6].pinv_register[23]$_DFF_P_/QN to u_regs.ack_rdata[23]$_SDFFE_PP0P_/D; 3 of 14615 endpoints miss
   fail slew/func/TT: 67.505 ps (at most 60), u_bcast.lane_corr_data[449]$_DFF_P_/CLK; 5 of 6543 pins over

Routing and electrical failed only on their pending rows: the router left no
violation, and no pin is over the slew limit (worst 0.292 ns at SS), the
lane pins included. Both rows are removed.

The setup miss is a multiplier path of 820 ps from ``carry_low`` to the
product register. The launch register hangs on the tree below the row 0
tap and arrives at 466.1 ps with the late derate, the capture register on
the row 1 tap at 391.2 ps with the early one. The two clock paths part at
the spine's root (158.8 ps), so the common-path credit is only 20.6 ps,
and each has a line of five or six delay buffers of its own. The hold miss
also crosses taps: the constant register, behind a clock gate on the row 1
tap, is clocked at 262.2 ps at FF, and the read data register on the row 0
tap at 407.0 ps, behind two lines of 14 delay buffers in all, with 15.9 ps of
common-path credit. The multiplier's registers span 136 um of the spine
and cross the boundary between the two taps' regions. Run 27 passed both
(+1.0 and +0.6 ps); its placement differs from run 28's through the lane
views' slew limit.

The repair at global routing works to no setup margin. In run 28 it left
the multiplier at +0.0 ps, and the 415 hold buffers added after it took the
path to -1.8 ps before extraction::

   final |       1 |     256 |       24 |      0 |    13 |    +0.0% |    0.033 | ... | u_corr.u_montmul.minus_sum\[3\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 415 hold buffers.
   slow  setup worst slack     -1.8 ps   total negative slack       -4.0 ps

The own flat timing check adds the skew, 172.2 ps against 100 at SS, with
the latest registers at 567.8 ps::

   top                  6407 sinks  min  395.6  mean  419.8  max  567.8 ps
   MISS skew 172.2 ps, limit 100.0 ps

The late registers (168 above 455 ps, most of them in the multiplier and
the read data register) sit behind two lines of delay buffers in series, for example 8 in
front of ``clkbuf_2_0_0_clock_registers_0_net_regs`` and 6 more in front of
the leaf buffer below it. The leaf balancing (flow/ksw_top/clock.tcl) gives
a line to every early driver of registers in one pass, and the first of
those buffers drives registers and other leaf buffers alike, so its line
delays both. At the tree stage the estimate already read 496.1 to 657.8 ps
against a mean of 510.8 (run 27: 496.2 to 537.8). The hold miss's capture
register is one of them.

The clock-pin slew miss lies on the correction registers of row 0 (y 80 to
110 um). Their clock gate stands at y 136 um and hangs on the row 1 tap, and
the leaf buffer of its tree that drives them stands at y 147 um, 38 to 67 um
from them.

==================================  ================  ================
top sign-off                        run 27            run 28
==================================  ================  ================
setup, worst, SS                    +1.0 ps           -6.7 ps (4)
hold, worst, FF                     +0.6 ps           -1.5 ps (3)
slew pins over 0.32 ns at SS        1                 0
lane input pins judged              no                yes, none over
router violations                   1                 0
clock-pin slew at TT                56.6 ps           67.5 ps (5)
placed cells                        44,182            44,504
power at the workload               315.5 mW          315.4 mW
IR drop, VSS / VDD                  1.66 / 1.50%      1.66 / 1.50%
==================================  ================  ================

After run 28
------------

Three changes to the flow followed run 28, after release 1.0. None has been
through a full build of the top. Each was tried from run 28's placement in
a copy of its build folder, as far as this section says.

Leaf balancing (flow/ksw_top/clock.tcl). In each pass, a leaf driver whose
clock path runs through another leaf driver that is early in the same pass
waits for the next pass, so lines no longer stack. From run 28's placement
the tree stage's estimate then read 496.1 to 551.5 ps against the mean of
510.8 ps (run 28: 496.1 to 657.8), with 11 leaves held back in the first
pass and 769 delay buffers in all (run 28: 924).

Setup margin at global routing (flow/lib/grt.tcl, flow/ksw_top/setup.tcl).
The top repairs setup at global routing to 10 ps of margin. From run 28's
placement with the leaf balancing change, the stage ended at +7.5 ps of
setup and +0.6 ps of hold, against -2.5 and +0.6 ps with no margin. That
database, routed (no violation after the last pass) and extracted, read::

   slow  setup worst slack     11.0 ps   total negative slack        0.0 ps
   fast  hold  worst slack     -2.8 ps   total negative slack       -8.4 ps
   eco: 6_route misses setup at 0 endpoints, hold at 4, slew at 0 pins
   eco: 4 cells added, 4 cells placed anew

so the multiplier's setup miss of run 28 (-6.7 ps) turned into +11.0 ps.
The four hold endpoints are ``u_digit.count[0]``, ``u_seq.cmd_digit[29]``
and two registers of the edge slice of lane 1's result stream. The ECO
stage then began its full route with the four hold buffers, which had not
ended when this record was written, and the clock-pin slew and the flat
skew of this layout were not measured.

ECO stage (flow/lib/eco.tcl, eco_repair.tcl, eco_measure.tcl). The router
did not take a repair on the routed top in any try, so the stage now repairs
the hold and slew misses of the routed and extracted top in the
global-routed database, timed on the routed wires' parasitics, routes that
database again in full with the route stage's own script, and extracts and
measures it. It takes the new route only if it has no more router markers
and fewer misses in all, and passes the routed database on otherwise. On a
copy of run 27's routed top with the lane views' slew limit, its repair
found 13 slew pins and added 13 buffers; that route was stopped for memory
in its second pass, beside two other routes.

A fourth change was tried and dropped: every register joined the tap
nearest the mean height of its module, so that the multiplier would sit on
one tap. With the leaf balancing change, from run 28's placement and
routed, the multiplier's worst path came to -0.5 ps, but the top missed
setup by 20.3 ps at SS from ``result_ready[1]`` to the enable of its edge
slice's clock gate, and hold by 0.8 ps at FF::

   eco: 6_route misses setup at 2 endpoints, hold at 3, slew at 0 pins
   eco: 3 cells added, 3 cells placed anew

Clean build with the clock changes (run 31)
-------------------------------------------

Run 28's clock-pin slew miss had one cause: the tree builder stood the leaf
buffer of nine row 0 correction registers at a branch point of its tree,
57 um from the median of their clock pins. Across run 28's top, 2 of 232
leaf buffers stood more than 20 um from their registers. The top's clock
script (flow/ksw_top/clock.tcl) now moves a leaf buffer that stands more
than 10 um from the median of its registers there, ahead of the leaf
balancing, so that its delay line is placed beside it too. The tree stage
legalises it with everything else. From run 28's placement this moved 10
leaf buffers, and the tree estimate stayed at 496.1 to 551.5 ps. The same
commit takes the top's two pending rows of run 28 out, since a row under
which nothing fails fails its check.

Run 31 is one ``make signoff`` on a fresh clone of commit 008593b with an
empty build folder, started at 08:51. It took 216 minutes of wall time. The
lane came out as in run 28, figure for figure, and passes. The top's
placement is run 28's, byte for byte, and the tree stage logged::

   leaf clkbuf_3_4__f_u_bcast.g_row_0_.corr_clk moved 56.6 um to its 9 registers
   leaf drivers moved to their registers: 10
   leaf balancing pass 1: 301 of 573 leaves early against 510.8 ps, 11 more below an early one
   top registers on core_clk: 573 leaves, 767 delay buffers, 496.1 to 551.5 ps against the lanes' mean 510.8 ps

Global routing ended at +8.6 ps of setup and +0.9 ps of hold. The detailed
route took 31 minutes and left no violation. On the routed top's own
extraction, the ECO stage found hold misses only::

   slow  setup worst slack      5.9 ps   total negative slack        0.0 ps
   fast  hold  worst slack     -4.5 ps   total negative slack      -15.3 ps
   eco: 6_route misses setup at 0 endpoints, hold at 7, slew at 0 pins
   eco: 7 cells added, 7 cells placed anew
   eco: 6_eco_route misses setup at 0 endpoints, hold at 3, slew at 0 pins
   eco: the repaired route has 0 markers and 3 misses against 0 and 7, and is taken

This is the first ECO stage of the new kind to run to its end: the repair in
the global-routed database and the full route after it took 37 minutes, the
new route is clean, and the seven endpoints of the first route, scan inputs
of the sequencer's digit command and of the digit count, pass by 4.9 ps and
more. Three other endpoints now miss by up to 0.6 ps. The top's sign-off::

   SIGNOFF FAIL ksw_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
   fail hold/func/FF: -0.000603 ns (at least 0), u_bcast.lane_cmd_digit[31]$_DFF_P_/QN to u_seq.lead_coef[3]$_SDFFE_PP0P_/SI; 3 of 14615 endpoints miss, by 0.001369 ns in all
   fail hold/shift/FF: -0.000603 ns (at least 0), u_bcast.lane_cmd_digit[31]$_DFF_P_/QN to u_seq.lead_coef[3]$_SDFFE_PP0P_/SI; 3 of 14641 endpoints miss, by 0.001369 ns in all

Clocks pass: the worst clock-pin slew at TT is 50.3 ps, on a multiplier
register, and the row 0 correction registers are under 33 ps. Own checks:
10 of 11 pass. Flat timing misses the same three hold endpoints at FF and
passes setup (+4.0 ps at SS) and the clock limits, with skew 69.6 ps and the
latest register at 461.5 ps::

   top                  6407 sinks  min  391.9  mean  411.4  max  461.5 ps
   skew 69.6 ps over 40283 register and memory clock pins

The three misses are scan inputs too, on scan hops from the broadcast's
command and correction registers into the sequencer and the digit input.
The repair worked to no margin, so it left them alone at +0.6 to +0.8 ps,
and the second route moved every hold slack a little. The hold slacks at FF
of the endpoints under 20 ps in both routes, from the flow's own sessions on
each route's extraction:

=========================================  ==============  ==============
FF hold, flow session                      first route     ECO route
=========================================  ==============  ==============
endpoints under 0 ps                       7               3
endpoints under 5 ps                       41              31
``u_seq.lead_coef[3]`` scan input          +0.60 ps        -0.60 ps
``u_seq.lead_delay[10]`` scan input        +0.62 ps        -0.49 ps
``u_digit.port_valid`` scan input          +0.76 ps        -0.27 ps
change over 3,023 endpoints, spread                        0.7 ps
largest loss                                               3.9 ps
=========================================  ==============  ==============

So the ECO repair now works to 5 ps of hold margin (eco_hold_margin in
flow/ksw_top/setup.tcl), more than the largest loss that the new route
brought. Slew and capacitance stay repaired to the misses alone.

==================================  ================  ================
top sign-off                        run 28            run 31
==================================  ================  ================
setup, worst, SS                    -6.7 ps (4)       +4.0 ps
hold, worst, FF                     -1.5 ps (3)       -0.6 ps (3)
clock-pin slew at TT                67.5 ps (5)       50.3 ps
port skew at SS                     27.4 ps           34.2 ps
flat skew, latest register, SS      172.2, 567.8 ps   69.6, 461.5 ps
slew, worst, SS                     0.292 ns          0.269 ns
router violations                   0                 0
placed cells                        44,504            43,708
SLVT share of the top               5.53%             6.69%
power at the workload               315.4 mW          315.2 mW
IR drop, VSS / VDD                  1.66 / 1.50%      1.66 / 1.50%
checks passed                       25                28
==================================  ================  ================

ECO hold margin (trial 32)
--------------------------

Trial 32 runs the ECO stage with the 5 ps hold margin (commit 7c28467) on
run 31's routed top, in a copy of its build folder. Every stage before the
ECO stage reads the same files as in run 31, so a build from a clean
checkout of that commit reaches the same routed top. The stage::

   eco: 6_route misses setup at 0 endpoints, hold at 7, slew at 0 pins
   eco: 41 cells added, 41 cells placed anew
   slow  setup worst slack      5.2 ps   total negative slack        0.0 ps
   fast  hold  worst slack      3.1 ps   total negative slack        0.0 ps
   eco: 6_eco_route misses setup at 0 endpoints, hold at 0, slew at 0 pins
   eco: the repaired route has 0 markers and 0 misses against 0 and 7, and is taken

The repair added 41 hold buffers, and the full route after it ended with no
violation. The whole stage took 47 minutes (run 31: 37).

The final stage and the GDS were then made from that database by the flow's
own scripts, and ``signoff run`` on the top, with the lane of run 31 and the
pending list of commit 008593b, which has no row for the top's slack::

   PASS  slack        36 of 36 items passed, 394 s
   PASS  clocks       16 of 16 items passed, 605 s
   SIGNOFF PASS ksw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own flat timing check passes in both modes at SS and FF (setup +4.4 ps
at SS, hold +3.1 ps at FF, skew 69.2 ps), and so do the lane pin check
(230.7 to 234.9 ps), the SLVT share (top 6.69%, block 2.78%) and the top
floorplan check. The top's scan shift simulation was not run on this
netlist. This is a trial in a copied build folder, not a build from a clean
checkout, so the top stays listed in signoff/pending until such a build
gives the same verdict.

==================================  ================  ================
top sign-off                        run 31            trial 32
==================================  ================  ================
ECO hold buffers                    7                 41
setup, worst, SS                    +4.0 ps           +5.2 ps
hold, worst, FF                     -0.6 ps (3)       +3.1 ps
clock-pin slew at TT                50.3 ps           48.6 ps
port skew at SS                     34.2 ps           34.9 ps
slew, worst, SS                     0.269 ns          0.266 ns
placed cells                        43,708            43,742
power at the workload               315.2 mW          315.2 mW
verdict                             FAIL (slack)      PASS, 29 checks
==================================  ================  ================

Clean build with the ECO hold margin (run 33)
---------------------------------------------

Run 33 is one ``make signoff`` on a fresh clone of commit fa8f19f with an
empty build folder and an empty HOME. It took 178 minutes of wall time.
Commit fa8f19f differs from run 31's commit in the ECO hold margin and in
documents and pending rows only. The lane's logs match run 31's line for
line, and the top's placement database is byte-identical to run 31's, as
are the tree and global-route logs. The routed top therefore misses hold at
the same seven scan inputs, and the ECO stage then behaves as in trial 32::

   fast  hold  worst slack     -4.5 ps   total negative slack      -15.3 ps
   eco: 6_route misses setup at 0 endpoints, hold at 7, slew at 0 pins
   eco: 41 cells added, 41 cells placed anew
   slow  setup worst slack      5.2 ps   total negative slack        0.0 ps
   fast  hold  worst slack      3.1 ps   total negative slack        0.0 ps
   eco: 6_eco_route misses setup at 0 endpoints, hold at 0, slew at 0 pins
   eco: the repaired route has 0 markers and 0 misses against 0 and 7, and is taken

The stage took 33 minutes from the routed database to the final one. The
sign-off runs end::

   PASS  slack        36 of 36 items passed, 462 s
   PASS  drc          3 of 3 items passed, 2639 s
   SIGNOFF PASS ksw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS ksw_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

All eleven own checks pass. Flat timing reads setup +4.4 ps at SS and hold
+3.1 ps at FF in both modes, the latest register at 460.3 ps and a skew of
69.2 ps over 40,283 register and memory clock pins. The lane pins read
230.7 to 234.9 ps, and the scan shift simulation passes through all 29
chains (40,379 flops) of the top's final netlist and the lane's 4 chains.
The top's figures equal trial 32's, so the table there stands for run 33
too. The worst hold endpoint is now a scan input of a result edge slice
(``skid_data[18]``, +3.1 ps at FF), and the worst setup path is still the
correction unit's multiplier (``carry_low`` to ``product[26]``, +5.2 ps).

=================================  =================  =================
make signoff                       run 31             run 33
=================================  =================  =================
commit                             008593b            fa8f19f
wall time                          216 min            178 min
lane sign-off                      PASS, 28 checks    PASS, 28 checks
top sign-off                       FAIL (slack)       PASS, 29 checks
top hold, worst, FF                -0.6 ps (3)        +3.1 ps
top setup, worst, SS               +4.0 ps            +5.2 ps
flat timing, setup / hold          +4.0 / -0.6 ps     +4.4 / +3.1 ps
flat skew / latest register        69.6 / 461.5 ps    69.2 / 460.3 ps
own checks                         10 of 11           11 of 11
=================================  =================  =================

``signoff run --release`` on the same build gives SIGNOFF PASS at both
levels too (28 and 29 checks), and the top's recorded figures in
runs/signoff.csv were renewed from that build with ``--only
placement,routing,power,slack --record``.

Run 33 took 38 minutes less than run 31 with the same stages and thread
counts. The cause of that difference was not looked into.
