Derivative sign-off run: make signoff-ksw_top8
=============================================

Run 39 is the derivative's first sign-off run, ``make signoff-ksw_top8`` in
a fresh clone of commit b16d33c with an empty build folder for the top. It
builds ``ksw_top8`` from its RTL to GDS at the pinned 12 threads, runs the
lane's sign-off and own checks beside it, and then the derivative's
sign-off and own checks.

Lane
----

The lane is the released one, and no lane input changed after run 34, but
rtl/ksw_top.sv did (the define of the derivative), and the lane's synthesis
signature covers every file under rtl/. The lane's synthesis was therefore
run again in the clone (``make lane-synth``, 2 minutes) and its netlist and
cell lists came out byte-identical to run 34's. Run 34's later lane stages
and views were then copied into the build folder and dated after the
netlist, so that make took them as built. Every lane item of the run passed
on them:

======================  ===============================================
item                    result
======================  ===============================================
lane sign-off           SIGNOFF PASS, 29 checks (lock compared)
lane floorplan          all items met, 4 chains of 1,410 flops traced
lane clock              0 sinks outside 0 to 225 ps, spread 47.2 ps
scan shift, lane        4 chains, 4,276 flops of the final netlist; the
                        netlist with a cut chain fails, as it must
four-state, eight lanes XCHECK PASS, 2,994 clock edges
RTL tests, eight lanes  pass (``make test-rtl8``: corr_align_tb,
                        workload_tb, reset_tb and lanes8_tb on ksw_top8)
======================  ===============================================

Top through global routing
--------------------------

======================  =============================================
stage                   result
======================  =============================================
synthesis               34,696 cells (the units of run 35), 4 minutes
placement               setup +8.4 ps SS, hold -4.9 ps FF (repaired
                        at the tree), 19 minutes
tree                    717 leaves, 784 delay buffers, 577.2 to 663.2
                        ps against the lanes' mean of 604.0 ps; chains
                        ordered by leaf (4,955 leaf changes to 866);
                        3,956 hold buffers on 1,108 endpoints; setup
                        -1.8 ps SS, hold +8.6 ps FF, 4 minutes
global routing          0 overflow; setup +9.4 ps SS, hold +9.3 ps FF;
                        SLVT 3.8% of the top's cells; 20 minutes
                        (17 and 3 for its sessions)
======================  =============================================

The first global-route session stopped in the leaf balance, 17 minutes
into the stage::

   [ERROR GRT-0183] Net clknet_0_u_bcast.g_row_2_.command_clk: heap underflow during 3D maze routing.

The net is the first net of the tree behind the clock gate of the
broadcast's row 2 command register, which the tree builder gives twice the
spacing (one of 292 such nets). A delay buffer that the balance had added
in front of one of its leaves made the net's route dirty, and the
incremental global route failed on it with the rule. Run 38 had routed the
same stage at 8 threads, with a different tree, without the error. The
balance now takes the rule off each net that a change reconnects
(flow/ksw_top8/route_balance.tcl), and the top's side of the run was
started again from the global-route stage with that commit (46baf8b; make
kept the synthesis, placement and tree, whose inputs are unchanged). The
balance then ran as in run 38::

   route balance pass 1: leaf means 613.1 to 698.5 ps against the lanes' mean 617.6 ps, 430 leaves to change
   route balance pass 2: leaf means 586.2 to 656.9 ps against the lanes' mean 617.6 ps, 22 leaves to change
   route balance pass 3: leaf means 602.8 to 656.9 ps against the lanes' mean 617.6 ps, 0 leaves to change
   route balance: 23 delay buffers added, 506 removed

The second session repaired 6 setup endpoints and 321 hold endpoints (332
buffers). On the global-route wires the lane clock pins read 399.2 to
403.2 ps (estimated parasitics, no derates). In the six-lane top the same
estimate read 310.9 to 313.0 ps on run 34's global-route database and the
extracted pins 230.7 to 234.9 ps, 25% less.

Detailed routing
----------------

The router took 2 h 18 min of its stage's 2 h 26 min at 12 threads (the
six-lane top: 1 h 31 min), with a peak of 33.8 GB. Its markers by
iteration, against the six-lane top of run 34:

==========  ==========  ===========
iteration   ksw_top8    ksw_top
==========  ==========  ===========
0           15,661      11,359
1           3,117       1,229
2           2,341       725
3           119         9
4           8           3
last        0           0
==========  ==========  ===========

The first two iterations took 45 and 49 minutes. The markers after them
were mostly end-of-line keep-outs on M2 and M4 and spacing on M3, and the
global-route congestion of the balance's incremental route had put its few
overflowed edges (capacity plus one) at the west side of the spine just
north of the middle channel (x 178 to 194 um, y 274 to 292 um), where the
digit entry, the broadcast root and the correction row buffers meet. The
route ended clean at 744,481 um of wire and 489,602 vias.

The lane pin check on the routed database and its extraction (``make
lane-pins PINS_BLOCK=ksw_top8 PINS_DB=build/ksw_top8/6_route.odb
PINS_SPEF=build/ksw_top8/6_route.spef``), run by hand beside the ECO stage::

   lane clock pins of build/ksw_top8/6_route.odb at SS, extracted (build/ksw_top8/6_route.spef), no derates: 287.4 to 296.3 ps, spread 8.8 ps, limit 350 ps and 20 ps: pass

So the pins came out 27% under their global-route estimate (six-lane top:
25%), and about 290 ps with the lane's 225 ps leaves the insertion limit
of 595 ps about 80 ps.

On its extracted parasitics, in the flow's own session, the routed
database met setup with +22.9 ps at SS and missed hold at one endpoint at
FF::

   eco: 6_route misses setup at 0 endpoints, hold at 1, slew at 0 pins

The miss is ``scan_in[32]`` to ``g_result[1].u_result.u_lane_slice.skid_data[3]``,
-3.8 ps, a scan input that the flow times free of the case analysis. The
six-lane ECO stage repaired it in the global-route database (7 cells) and
began to route that database again in full, which at the derivative's size
would have taken about two and a half hours more for one endpoint. That
route was stopped after 16 minutes. The derivative's ECO stage now
repairs the routed database in place (flow/ksw_top8/eco.tcl and
eco_repair.tcl): the repair's new, moved and resized cells are legalised
with every other cell locked, the nets on their pins lose their wires, and
the router routes those nets between the kept wires. A pin that the router
finds no access to (DRT-1231, seen on untouched nets in such repairs) has
its net cleared as well in a second try. The routed database still goes
on unchanged unless the repaired one has no more markers and fewer misses.
The six-lane top keeps its stage (flow/lib/eco.tcl).

Size by repair class
--------------------

``make cell-classes`` (flow/check/cell_classes.py) counts a top's cells by
origin: the synthesized cells that are still there, by their names in the
synthesis netlist, and every added cell by the class of the step that made
it, from the tools' and our instance names. A cell of no class fails it,
as the trunk's register buffers (``clock_registers_*``) did on run 38's
database before their class was named. The derivative's routed database of
run 39 against the six-lane top's final database of run 34:

===================================  ===========  ===========
class                                ksw_top8     ksw_top
===================================  ===========  ===========
synthesized                          34,834       31,535
of which removed by the flow         1,554        1,498
hold repair                          4,373        5,354
repair in timing-driven placement    7,072        4,089
long-wire repeaters                  1,782        932
slew and load repair                 194          134
setup repair                         66           89
port buffers                         1,108        864
clock tree (tree builder)            1,421        1,124
clock balance delays                 301          767
clock trunk                          23           18
correction row buffers               384          188
tie cell copies                      201          151
logic cells in all                   50,205       43,742
===================================  ===========  ===========

The synthesized counts are the instances of the synthesis netlist, the
lanes included (8 and 6). The derivative adds 3,299 synthesized cells and
3,214 more from layout. Most of the growth is
repair of long wires: the timing-driven placement's repair (+2,983) and
the long-wire repeaters (+850) drive the key and result streams and the
broadcast over a spine that is 233 um longer to its far row. Hold repair is
981 cells smaller, since the top's chains are ordered by clock leaf.

The in-place ECO
----------------

The repair session added four hold buffers (``eco: 4 cells added, 4 cells
placed anew, wires of 0 nets removed``, so the nets on their pins had no
wires left to clear). The router's first iteration then walked the whole
die, about as long as the full route's (272 markers at 40%, where the full
route had 5,141), and its iterations ended at 638 and 637 markers. In the
third it stopped::

   [ERROR DRT-1231] Pin g_key\[0\].u_key.lane_data\[0\]$_DFF_P_/SE does not have access point

The stage's driver looked for the message in another wording, so it took
the failure for one it cannot mend and passed the routed database on
unchanged, with its hold miss, 87 minutes after the stage began. The
driver now reads both wordings and clears the named pins' nets in a second
try. That try has not run: the session ended while the top's final stage
and sign-off items were running on the unrepaired routed database, and
they were stopped. No verdict of the derivative's sign-off exists.

Run 40: the ECO by flavour and the sign-off items
-------------------------------------------------

The in-place route's 637 markers did not fall from one iteration to the
next, and the router had read the guides of every net and run track
assignment on all of them (208,472 vertical wires), so it was in effect
the full route with the old wires in its way. The markers were all metal
spacing on M1 and M2 (268 and 369). Their cause was not found.

A hold miss of a few picoseconds does not need new wires, though. The
kit's flavours of one cell share their layout, pins and footprint, so a
cell on the missing path can take the next slower threshold voltage in
place and every wire stays as it is. The derivative's ECO stage now does
that first (flow/ksw_top8/eco_swap.tcl): for every endpoint under the
ECO hold margin of 5 ps at FF, each combinational cell driving its data
path goes from SLVT to LVT or from LVT to RVT, and the swaps of an
endpoint are undone if a path through one of the cells falls under the
setup margin at SS or a slew limit is newly broken. RVT, which otherwise
serves only the RTL's clock gates, is not given to the resizer. The
in-place reroute stays behind it for what the swaps leave.

Run 40 is the top's side of the sign-off run again on run 39's build at
commit 11c5063 (``make signoff-top-side TOP_BLOCK=ksw_top8``): make kept
every stage up to the routed database and ran the ECO stage, final, GDS
and the derivative's items. The swaps took 3 minutes and the stage 13::

   eco swap: hold34371 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for g_result[1].u_result.u_lane_slice.skid_data[3]$_DFF_P_/SI
   eco swap: input31037 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for g_result[1].u_result.u_lane_slice.skid_data[3]$_DFF_P_/SI
   eco swap: wire23549 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_R for g_lane[1].u_lane/scan_in[0]
   eco swap: wire23547 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_R for g_lane[1].u_lane/scan_in[2]
   eco swap: 4 cells swapped, 0 hold endpoints left
   eco: 6_eco_swap misses setup at 0 endpoints, hold at 0, slew at 0 pins

=====================  ======================  ======================
flow's session         routed (run 39)         after the swaps
=====================  ======================  ======================
setup, SS              +22.9 ps                +22.9 ps
hold, FF               -3.8 ps, 1 endpoint     +1.6 ps
skid_data[3] path      -3.8 ps                 +1.6 ps (data path
                                               +5.4 ps)
=====================  ======================  ======================

The two other swapped cells are long-wire repeaters on scan inputs into
lane 1, which stood at +2.9 and +3.5 ps, under the margin. +1.6 ps is less
than the ECO margin: both cells of the worst path were at RVT already,
and more delay there needs a new cell and its wires.

Every own check of the derivative then ran on the final database and
passed (``make signoff-summary TOP_BLOCK=ksw_top8``):

======================  ===============================================
item                    result
======================  ===============================================
flat timing             setup +4.4 ps SS, hold +3.2 ps FF (func); shift
                        passes; insertion 426.8 to 510.4 ps at SS, skew
                        83.6 ps over 53,089 clock pins
lane pins               287.4 to 296.3 ps, spread 8.8 ps (350 ps, 20 ps)
SLVT share              lane 2.28%, top 3.78%, block 2.43%
top floorplan           504.90 um square, channels 11.832 um, 3,040 lane
                        pin shapes on the top's tracks
withdrawn shape         none of 214 files names it
scan shift, top         37 chains, 53,173 flops, no wrong bit
lane items              as in run 39
======================  ===============================================

The derivative's sign-off was first killed by the kernel for memory at 24
GB, 17 minutes in, beside the lane router of run 41 (21 GB). Run alone
afterwards (``make signoff-item-signoff-ksw_top8 TOP_BLOCK=ksw_top8``), it
took 2 h 58 min and gave SIGNOFF FAIL with 27 groups passed (DRC, LVS,
routing and power among them) and three failed::

   ERROR ir           1 of 2 items passed, 6747 s
           error drop/VSS: power.sources: ['M9', 34.95, 34.95] lies on no wire of VSS
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ksw_top8: run once with --record, and commit it

The VSS feed points of signoff/ksw_top8.power.toml, which make top8-power
writes from the grid stage, are to be checked against the derivative's VSS
straps; VDD's 841 points passed. The record row waits for a run whose
figures stand. The third failure is clock slew::

   FAIL  clocks       14 of 16 items passed, 5254 s
           fail slew/func/TT: 151.91 ps (at most 60), grant_delay[1]$_SDFF_PP0_/CLK; 33 of 8057 pins over
           fail slew/shift/TT: 151.91 ps (at most 60), grant_delay[1]$_SDFF_PP0_/CLK; 33 of 8057 pins over

Its slack group read setup +22.9 ps SS and hold +3.2 ps FF in the
functional mode (its timing reports), against +1.6 ps in the flow's own
session after the swaps.

The 33 pins sit on six leaf nets of the row register trees, the trees
that gather the top's ungated registers of each row: the sequencer's
command registers, the key grant delay, the result and key slices'
control registers and the digit input's indices. In the six-lane top
those registers stand in a spine of 45 um. In the derivative's 151 um
spine the leaves spread over up to 136 x 37 um, and the worst of them
(net33038, 12 registers over 64 x 41 um behind a repair buffer) has
5.2 kOhm of wire for 22.4 fF. Its driver switches in 12 ps, and its far
registers see 153.7 ps at SS on the extracted parasitics. Our own
estimate of the register clock pins shows it at every stage:

==============  ===========  =============  ==============
stage           worst, SS    pins over 60   pins over 45
==============  ===========  =============  ==============
tree            156.2 ps     26             51
global route    202.5 ps     56             64
==============  ===========  =============  ==============

(placement and global-route estimates, run 39's databases). No stage
judged clock slew at the registers, and the tree stage's wire repair
splits clock nets only over 151 um. The fix belongs in the derivative's
tree stage, shorter leaf wires, judged at global route on the same figure.
It was not made in this run, and both misses stand in signoff/pending.

Run 42 tried the simplest form of it, from run 39's placement in a build
folder of its own: after the six-lane tree script, a second wire repair
(``repair_clock_nets -max_wire_length 50``) on the tree nets, with the
trunk opened for it and its buffers on the trunk taken out again. The
repair first stopped on the kept trunk (``RSZ-3006 Failed to insert buffer
before loads for net clock_entry_net``, with the trunk's nets and then its
cells kept), and ran once both were opened. On the placement estimate it
mended the slew and broke setup:

==============================  ===========  ===========
tree stage, SS, estimated       run 39       run 42
==============================  ===========  ===========
worst register clock pin slew   156.2 ps     49.9 ps
register clock pins over 60 ps  26           0
setup                           -1.8 ps      -83.2 ps
hold                            +8.6 ps FF   +5.6 ps FF
==============================  ===========  ===========

The repeaters stand in series with the leaf drivers, so every split leaf
came later, and with them the register nearest the mean that the port
budgets count from (606.7 ps before, 682.6 ps after, on the path from
``result_ready[0]``), which took the input paths to the result edge slices'
clock gates 80 ps over. The repair in series is dropped. A split in
parallel keeps the latency: the leaf driver copied once for each group of
its registers, each copy at its group's median and on the same input net.
Run 43 tried it at the tree stage, again from run 39's placement: each
leaf driver whose loads are all registers is copied until no group of its
registers spans more than 40 um, the groups halved along their longer
side. Only one leaf qualified (``leaf wire33047 split into 3 over 12
registers``), since the other wide leaves also drive clock gates or
buffers. Setup stayed at -1.8 ps SS and hold at +8.6 ps FF, and the
sequencer and grant registers left the list:

==============================  ===========  ===========
tree stage, SS, estimated       run 39       run 43
==============================  ===========  ===========
worst register clock pin slew   156.2 ps     105.3 ps
register clock pins over 60 ps  26           15
==============================  ===========  ===========

The worst pins are now the key and result slices' control registers
(``g_key[2].u_key.lane_valid``, ``g_result[4].u_result.u_edge_slice.in_ready``)
on leaves shared with clock gates. The split is to be extended to such
mixed leaves, moving only their registers, and judged at global route;
the trial's script is not part of the flow yet.

Run 41: a clean run in two parts
--------------------------------

The derivative's whole run is longer than a working session (run 39's top
took 3 h 40 min from synthesis to the routed database, and its ECO stage,
final stage and sign-off about 2 h 30 min more), so it runs in two parts on one fresh
clone and build folder: ``make signoff-part-lane`` and then ``make
signoff-part-top``, both with ``TOP_BLOCK=ksw_top8``. Run 41's lane part
ran at bf81e77 by hand in the same steps, on 3 to 15 cores beside run 40,
in 4 h 7 min. Its lane synthesis, placement, tree, routed and final
databases and its LEF and Liberty views came out byte-identical to run
34's, and all six lane items passed (lane SIGNOFF PASS with 29 checks).

The top's part started at 11c5063. Its synthesis has the same cells per
unit as run 39's and, with the internal net numbers taken out, the same
netlist, but other net numbers, so its placement differs from run 39's and
its route will too. The part was stopped in its global-route stage, since the
clock slew fix changes the tree stage. The next run of the top's part
starts from the tree stage of that fix.
