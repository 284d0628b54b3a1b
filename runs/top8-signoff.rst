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
