Icefish-KSW release 1.1
=======================

Release 1.1 hands the six-lane key-switch unit to chip integration, signed
off at both levels. It is made from ``make signoff`` run 33, one build of
commit fa8f19f from a fresh clone with an empty build folder, which took
178 minutes. The release commit changes only documents, run records and
the recorded sign-off figures after fa8f19f, and nothing under rtl/,
constraints/, flow/ or kit/, so run 33 stands for it. Release 1.0 was made
from run 28, whose top missed three targets.

Verdicts
--------

==========  ==========================================  ==========================================
level       ``signoff run`` in run 33                   ``signoff run --release`` on run 33
==========  ==========================================  ==========================================
ksw_lane    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 28 checks
ksw_top     SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 29 checks
==========  ==========================================  ==========================================

The top's recorded figures in runs/signoff.csv (cell area, wire length,
power, setup and hold slack) were renewed from the same build by ``signoff
run --only placement,routing,power,slack --record``; the lane's recorded
figures equal run 33's.

The own checks of run 33 passed eleven of eleven: flat timing across both
levels in both modes at SS and FF, lane pins, SLVT share, both floorplan
checks, the withdrawn shape, the lane's clock budget, scan shift through
every chain of both final netlists, the four-state simulation and the RTL
tests.

The two latency checks pass in run 33. The bench's workload run prints
``FIGURE digit_tile_cycles 256``, and the RTL test ``corr_align_tb`` measures
7 cycles from the correction unit's output register to the subtract
register in all six lanes, with delta meeting the accumulator word of its
own coefficient.

Figures
-------

=====================================  ====================================
figure                                 run 33
=====================================  ====================================
lane outline, utilization              166.86 x 111.24 um, 51.5%
lane setup / hold, extracted           +4.4 ps SS / +8.2 ps FF
top die                                395.01 um square, channels 11.83 um
top setup / hold, extracted            +5.2 ps SS / +3.1 ps FF
clock at the lane pins                 230.7 to 234.9 ps at SS
flat insertion delay / skew            460.3 ps / 69.2 ps at SS
flat setup / hold                      +4.4 ps SS / +3.1 ps FF
SLVT share, whole block                2.78%
static IR drop, lane / top             0.82% / 1.66%
block power at the workload            315.2 mW (SRAMs estimated)
=====================================  ====================================

The README table gives every target with its limit. Power, IR drop and the
SRAM paths rest on the SRAMs' typical-only Liberty and are estimates.

Changes from release 1.0
------------------------

Three flow changes closed the top's misses of run 28. None touches the RTL
or the constraints.

* The top's leaf balancing no longer puts delay lines in series, since a
  leaf below an early leaf driver waits for the next pass. Flat skew fell
  from 172.2 to 69.2 ps and the latest register from 567.8 to 460.3 ps.
* A leaf buffer that the tree builder leaves more than 10 um from the
  median of its registers is moved there ahead of the leaf balancing. The
  worst clock-pin slew at TT fell from 67.5 to 48.6 ps.
* Setup is repaired to 10 ps of margin at global routing, and the ECO stage
  repairs hold with 5 ps of margin in the global-routed database and routes
  the top again in full, taking the new route only if it is no worse. In run
  33 it added 41 hold buffers and left no miss.

Views
-----

``make views`` ran on run 33's final databases in the same clean checkout
and wrote 20 files into build/views: for each level the GDS, LEF, Liberty at
SS, TT and FF, the final netlist, the SPEF and the SDC of each mode with
their common file. It rebuilt nothing before the views. Its LISTING.txt
names commit fa8f19f, with no change in the checkout, and gives each file's
size and SHA-256. ``make pin-order`` on the same databases wrote
doc/pin_order.rst unchanged. None of the view files is committed.

What stays listed
-----------------

The pending list keeps four rows of the project's own. The lane's and the
top's planned sizes (54,000 and 31,000 cells) are about twice the
requirements' estimates, and the rows give the counts and the cause. Two
mutants of the top survive, listed with their reasons. None of the four is
a miss of a sign-off check.

The top's setup margin is thin (+5.2 ps at SS, in the correction unit's
Montgomery multiplier), and so is its hold margin (+3.1 ps at FF, a scan
input inside the top). Flat timing, with the lanes read as netlists with
their own parasitics, finds the same worst hold endpoint, so no path inside
or into a lane is worse at FF.
