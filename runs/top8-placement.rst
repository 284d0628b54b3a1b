Eight-lane derivative: synthesis, floorplan, placement, tree and global route
=============================================================================

The derivative ``ksw_top8`` runs the six-lane top's stages with eight lanes
(``make top8-STAGE``, flow/ksw_top8). Run 35 took it from synthesis through
placement on interim lane views, written from the lane's placement of run
34, so that the floorplan and the placement could be judged before the lane
was routed. Run 36 placed it again on run 34's final lane views, built its
tree and routed it globally. Both ran at
6 and 8 threads beside run 34, so their run times are long and are not the
pinned build's.

Synthesis
---------

Run 35's synthesis gives 34,696 cells, against 31,425 for the six-lane top
(flow/ksw_top8/synth.tcl, build/ksw_top8/1_synth_units.txt):

==============  ======  =========
unit            cells   area um2
==============  ======  =========
u_corr          17,324  2,105.3
u_regs           3,697    682.7
u_bcast          1,303    205.0
u_seq              982    130.7
u_digit            781    134.4
u_apb              436     62.5
u_reset             31      4.9
g_key, each        633    103.1
g_result, each     632     97.4
total           34,696  4,931.9
==============  ======  =========

This is under the bar of 1.5 times the planned 31,000 (46,500), and over the
planned size itself, as the six-lane top is (signoff/pending).

Floorplan
---------

The floorplan script needs no change for eight lanes::

   floorplan: spine at least 37.13 um for 9000 um2 of cells, 50.69 um for 528 key pins
   floorplan: die 504.900 um square, spine 150.900 um, channels 11.832 um

The grid stage writes 1,800 feed points for 100 VDD and 100 VSS bumps. On
this die the outermost M9 straps of the edge pads would stand 0.04 um
outside the core, where the grid ends, so the 118 points on them are left
out (flow/ksw_top/pdn.tcl), and signoff/ksw_top8.power.toml holds 1,682.

Placement by data flow
----------------------

Left to itself, timing-driven global placement put the correction unit, the
sequencer and the register file at the south end of the spine beside lane 0
and the APB pins (registers of u_corr at y = 41 to 104 um, u_seq 69 to 250,
u_regs 39 to 69). The correction broadcast then runs 370 um to the north
row. The key slices stood under their pins, the result edge slices along the
east side and the digit input at the middle channel, as planned. Worst
setup at SS was +5.9 ps inside the correction unit.

A placement region around the middle channel did not work: with the lanes
placed, the placer finds no free area in it::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density -0.0200.

and its overflow stayed at 1.03 for 2,000 iterations, so the run was
stopped. The units are drawn there instead by their registers
(flow/ksw_top/middle_units.tcl): the first global placement's places of the
units' cells are scaled into a box around the channel, made legal, the
registers are fixed, and a second global placement draws the gates to them.
For that the derivative's netlist names every gate by its unit
(flow/ksw_top8/synth.tcl). The first try then failed legalisation
(DPL-0036, 800 cells at x = -400 to 0 um): result_edge.tcl now found the
edge slices' gates by name and stepped every one of them 1.5 um further west
on the row of result_valid. It takes only named registers again, and the
gates follow them as they did before::

   place: 22795 middle unit cells, 3444 um2, in 123.74 x 50.60 um at (178.12, 229.33), 3796 registers fixed

Run 36, on the final lane views, placed the units as planned:

=========  =================  ==================
unit       x (um), 10 to 90%  y (um), 10 to 90%
=========  =================  ==================
u_corr     196 to 292         217 to 258
u_regs     222 to 270         224 to 240
u_seq      186 to 211         235 to 270
u_digit    181 to 193         271 to 289
u_bcast    179 to 188         198 to 310
u_apb      206 to 246          12 to  19
=========  =================  ==================

.. image:: img/ksw_top8_place.png

From the flow's own placement reports, before the tree (the middle-unit try
of run 35 kept no cell count):

==================  =============  ====================  ========
figure              run 35, as is  run 35, middle units  run 36
==================  =============  ====================  ========
setup, SS           +5.9 ps        +5.3 ps               +1.0 ps
hold, FF            +2.9 ps        +2.3 ps               -5.0 ps
cells, taps incl.   43,303                               43,728
SLVT cells          91                                   34
==================  =============  ====================  ========

The worst setup path in run 36 is ``u_regs.plain_t[7]`` to
``u_corr.partial[1][28]`` (+1.0 ps), the same path that binds the six-lane
top. The hold misses are lane outputs into the result pipes' lane slices,
which the tree stage repairs.

Clock tree
----------

The first tree of run 36, with the six-lane top's trunk repeaters at most
250 um apart, put the lanes' mean register arrival at 637.4 ps at the
placement estimate (six-lane top, run 34: 510.8 ps). The trunk's run along
the south band is 242 um and its run up the spine 245 um, each on one
repeater, and a wire's own delay grows with the square of its length. With
the repeaters at most 125 um apart in the derivative (flow/ksw_top8/setup.tcl)
each run has two, and the stage was run again::

   top registers on core_clk: 714 leaves, 822 delay buffers, 589.0 to 664.7 ps against the lanes' mean 604.2 ps
   port register leaves: 68, latest 600.0 ps against the mean 604.2 ps

That mean is still 93 ps over the six-lane top's at the same stage. The
six-lane top's lane pins came out 26% under their placement estimate once
routed and extracted (run 34), which would put the derivative's at about
300 ps against its 350 ps, but that has not been measured. The hold repair
of the tree stage inserted 6,494 buffers on 3,157 endpoints (six-lane top,
run 34: 5,001 on 3,323). The top's chains are stitched by location and not
yet ordered by clock leaf, as the lane's are, which is the planned cure for
most of them. After the stage, setup is -1.1 ps at SS and hold +2.1 ps at FF.

Global route
------------

Global routing has no overflow, with 8.3% of the tracks used::

   Total         15811962       1318511            8.34%             0 /  0 /  0

The repair on global-route wires leaves setup at -23.5 ps at SS (total
-49.7 ps) and hold at -5.8 ps at FF (total -10.0 ps), so the derivative was
not routed in detail. The setup misses run from the register file's copy of
P (``u_regs.modulus_p[1]``) into the correction unit's centring compare
(``u_corr.centred[25]``). The logic fits the period; the launch register's
clock arrives at 689.0 ps and the capture register's at 566.7 ps, 122 ps
apart. The hold misses are scan pairs of the correction broadcast's row
registers (``u_bcast.lane_corr_data[473]`` to ``[474]``). Both classes are
clock placement, the top's register leaves spreading over about 120 ps, and
are the next work, ahead of detailed routing:

=========================  ==========  =========  ==========
figure                     tree stage  global     six-lane top
                                       route      run 34, global route
=========================  ==========  =========  ==========
setup, SS                  -1.1 ps     -23.5 ps   +8.6 ps
hold, FF                   +2.1 ps     -5.8 ps    +0.9 ps
overflow                               0          0
SLVT cells                 2,185       2,329      2,925
=========================  ==========  =========  ==========

The six-lane block unchanged
----------------------------

The derivative changes files that the six-lane build reads (rtl/ksw_top.sv,
flow/ksw_top/ and flow/check/), so the six-lane top was built again at
commit 0112b09 from run 34's kit and lane (``make top-place``, and ``make
lane-synth`` for the lane's netlist) and compared byte for byte with run 34,
which built the release 1.1 inputs:

==========================================  =========
file                                        identical
==========================================  =========
ksw_lane 1_synth.v                          yes
ksw_top 1_synth.v                           yes
ksw_top 2_floorplan.odb, 3_pdn.odb          yes
ksw_top reports/power_sources.toml          yes
ksw_top 4_place.odb                         yes
==========================================  =========

The tree stage of that rebuild was stopped for run time and not compared.
The six-lane trunk takes its own branch of the clock script, unchanged but
for the switch around it.

Run 37: scan order by clock leaf and the leaves balanced on the routes
----------------------------------------------------------------------

Run 37 is two trials, each from a database of run 36, at 4 threads beside
a sign-off run of the six-lane block, with the scripts of this commit run
by hand (openroad on flow/lib/cts.tcl, and on flow/ksw_top8/grt.tcl's
balance and flow/ksw_top8/grt_repair.tcl); ``make`` did not run them, and
the two were not chained.

Scan order. The tree stage now orders the top's chains by clock leaf
(flow/ksw_top8/scan_order.tcl), as the lane's tree stage orders its own:
each chain keeps its flops and ports, takes them leaf by leaf, and keeps
its last flop last, since that flop's output runs on to the scan output
through buffers that also drive logic. Links that placement's repair had
buffered are followed through the buffers, which are removed once they
drive nothing. From run 36's placement::

   scan order: 5 chains of 8053 flops, leaf changes along them 5049 before, 866 after, 23 link buffers removed

========================  ==========  ==============
tree stage                run 36      run 37 trial
========================  ==========  ==============
hold endpoints repaired   3,157       1,179
hold buffers              6,494       4,086
setup, SS                 -1.1 ps     -1.5 ps
hold, FF                  +2.1 ps     +4.6 ps
========================  ==========  ==============

The tree itself is unchanged (714 leaves, 822 delay buffers, 589.0 to
664.7 ps against the lanes' mean 604.2 ps, placement estimate).

Leaves on the routes. Measured on run 36's global-route wires, the top's
register leaves stood 18 to 75 ps later than the tree stage's estimate had
them, and spread from 622.7 to 710.8 ps against the lanes' mean of 637.6
ps on the same wires. The latest were the clock-gated fields of the
register file and the broadcast's row registers, whose gated trees spread
furthest. The setup miss u_regs.modulus_p[1] to u_corr.centred[25] had its
launch clock at 689.0 ps behind a field gate and its capture clock 61 ps
earlier. flow/ksw_top8/route_balance.tcl measures every leaf on the routes
and takes delay buffers out of the line in front of a late leaf, or puts
more in front of an early one, until each leaf's mean lies within one
buffer under the lanes' mean; global routing takes the changed nets after
each pass::

   route balance pass 1: leaf means 622.7 to 710.8 ps against the lanes' mean 637.6 ps, 439 leaves to change
   route balance pass 2: leaf means 590.3 to 677.3 ps against the lanes' mean 637.6 ps, 44 leaves to change
   route balance pass 3: leaf means 621.8 to 688.9 ps against the lanes' mean 637.6 ps, 1 leaves to change
   route balance: 51 delay buffers added, 557 removed

The leaves left over the mean (up to 688.9 ps) have no delay buffer in
front of them: the gated fields' own trees are that long, and moving their
gates nearer their registers is the next cure. The repair then ran in a
session of its own (the session that rerouted the changed nets stopped in
repair_timing with EST-0104, inconsistent parasitics state, and a hold
repair inside an incremental global route stopped with GRT-0183, heap
underflow, on a net that it had added). On global-route wires:

========================  ===============  ========================
global route              run 36           run 37 trial, balanced
========================  ===============  ========================
setup, SS                 -23.5 ps         +0.3 ps (TNS 0)
hold, FF                  -5.8 ps          +5.7 ps (TNS 0)
hold buffers, repair                       627 on 583 endpoints
SLVT cells                2,329            1,825
========================  ===============  ========================

The worst setup path is now the input ``result_ready[3]`` to the clock gate
of the third result stream's edge slice (+0.3 ps); u_regs.modulus_p[1] to
u_corr.centred[25] stands at +7.8 ps. The stage's setup margin of 10 ps is
not reached, and the derivative was not routed in detail. The make rule of
the derivative's global-route stage now runs both sessions
(flow/ksw_top/top.mk); the six-lane top has neither script, so its stage is
unchanged.

Run 38: the tree and global-route stages chained
------------------------------------------------

Run 38 chains the two changes of run 37 from run 36's placement: the tree
stage with the chains ordered by clock leaf (run 37's tree trial, 4
threads), then the derivative's global-route stage as its make rule runs
it, both sessions, at 8 threads, beside a sign-off run of the six-lane
block. The scripts are this commit's, run by hand with the make rule's
environment; the stage took 31 minutes (29 and 2 for its sessions). The stage of every block left
setup at +2.5 ps after its repair, the leaves then stood at 609.1 to 690.1
ps on the routes against the lanes' mean of 618.1 ps, and the balance moved
550 delay buffers::

   route balance pass 1: leaf means 609.1 to 690.1 ps against the lanes' mean 618.1 ps, 436 leaves to change
   route balance pass 2: leaf means 579.7 to 669.2 ps against the lanes' mean 618.1 ps, 38 leaves to change
   route balance pass 3: leaf means 600.6 to 669.2 ps against the lanes' mean 618.1 ps, 5 leaves to change
   route balance: 48 delay buffers added, 502 removed

The second session repaired 20 setup endpoints (2 buffers, 31 cells
resized, 29 of them to a faster flavour) and 479 hold endpoints (467
buffers). On global-route wires:

========================  ==========  ==========  ============================
global route              run 36      run 38      six-lane top, run 34
========================  ==========  ==========  ============================
overflow                  0           0           0
setup, SS                 -23.5 ps    +8.3 ps     +8.6 ps
hold, FF                  -5.8 ps     +10.0 ps    +0.9 ps
cells (check_placement)   53,180      50,658
SLVT cells                2,329       1,936       2,925
========================  ==========  ==========  ============================

The worst setup paths are inside the correction unit's Montgomery
multiplier (``u_corr.second`` to ``u_corr.u_montmul.product_sum[26]``,
+8.3 ps), the paths that bind the six-lane top too; the worst hold
endpoints are APB inputs (+10.8 ps). This is the first state of the
derivative with no miss at global route, and it was not routed in detail
in this run: detailed routing, the ECO stage and the derivative's sign-off
come next, from a clean build by ``make signoff-ksw_top8``.
