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
scan enable pin, which is far from the resized buffer. That points at the
session rather than at the repair: the stage takes every filler out and
places filler again before routing, and the new filler pattern beside that
flop is the likely cause. The second round, with the scan enable net's
wires taken off, stood at 1,489 markers after its first pass when it was
stopped. A try that kept the routed fillers and took out only the 12 beside
the resized buffer was killed by the kernel for memory in its first routing
pass, since the try before it was still running, so it gave no result.
Keeping the routed fillers is the next thing to run.
