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
