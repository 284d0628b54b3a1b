Lane: floorplan, placement, clock tree and global route
=======================================================

First placement
---------------

At the planned 132.84 x 88.56 um the placed lane reached 77% utilization with
the rows 91% full, because the synthesized cells were twice the planned area
(see the synthesis record). The outline was re-derived in
``flow/ksw_lane/setup.tcl`` from 8,100 um2 of cells (synthesis plus a fifth
for scan, repair and tree) at 52% and 1.5:1: 3,173 sites by 423 rows,
171.34 x 114.21 um.

Placement at the new outline
----------------------------

The placer reported::

   [INFO GPL-0017] Fixed instances area:         3448.243 um^2
   [INFO GPL-0019] Utilization:                    47.581 %
   [INFO GPL-0020] Standard cells area:          7670.430 um^2

and the slow corner missed setup on five endpoints, all in the multipliers'
last stages and one control path::

   slow  setup worst slack    -61.3 ps   total negative slack     -101.3 ps
   fast  hold  worst slack     -7.3 ps   total negative slack      -74.7 ps

The worst path ends at ``u_montmul.carry_low``, the OR of the low 28 sum bits
of the last carry-save tree, which ABC maps as a chain of OR5 cells after the
tree. No Vt swap had been allowed yet (99.9% LVT). The floorplan check passed
every item, with four scan chains of 1,409 and 1,410 flops.

Clock tree and global route
---------------------------

The first tree missed its budget: 137 to 409 ps of insertion and 272 ps of
skew, against 175 to 225 ps and 50 ps. The SRAM clock pins sat on their own
late branch. Setup fell to -93.9 ps after the tree and -113.4 ps after global
route, where the worst paths ran from the ``lead_lane`` strap into the result
FIFO's clock-gate enables. The strap was then registered in the lane's input
stage (RTL change). Global routing had no overflow on any layer, with 338 mm of
wire (M2 38%, M3 25%, M4 17%, M5 2.3%, M6 6%). 5,189 hold buffers were added
after the tree, which points at the skew.

Not yet run: detailed routing, GDS and the sign-off run.
