Icefish-KSW release 1.0
=======================

Release 1.0 hands the six-lane key-switch unit to chip integration. It is
made from ``make signoff`` run 28, one build of commit 913edef from a clean
checkout with an empty build folder, which took 180 minutes. The release
commit changes only documents, run records and the pending list after
913edef, and nothing under rtl/, constraints/, flow/ or kit/, so run 28
stands for it. The lane partition is signed off. The top is not: it misses
three targets by a few picoseconds each, and the release goes on from run 28's routed top, which is the best routed database
so far (it is the first whose sign-off judges the slew into every lane pin,
and it routes clean).

Verdicts
--------

==========  ==========================================  ==========================================
level       ``signoff run`` in run 28                   ``signoff run --release`` on run 28
==========  ==========================================  ==========================================
ksw_lane    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 28 checks
ksw_top     SIGNOFF FAIL, 25 checks pass                SIGNOFF FAIL, 25 checks pass
==========  ==========================================  ==========================================

Both runs of the top fail slack (setup and hold) and clocks (clock-pin
slew at TT). They also fail routing and electrical, but only on the
pending rows of run 27 (a short and a slew pin) that commit 913edef still
held: the router left no violation and no pin is over the slew limit.
The release commit removes those two rows.

The own checks of run 28 passed ten of eleven: lane pins, SLVT share, both
floorplan checks, the withdrawn shape, the lane's clock budget, scan shift
through every chain of both final netlists, the four-state simulation and
the RTL tests. Flat timing failed on the top's setup, hold and skew.

The two latency checks pass in run 28. The bench's workload run prints
``FIGURE digit_tile_cycles 256``, and the RTL test ``corr_align_tb`` measures
7 cycles from the correction unit's output register to the subtract
register in all six lanes, with delta meeting the accumulator word of its
own coefficient.

Figures
-------

=====================================  ====================================
figure                                 run 28
=====================================  ====================================
lane outline, utilization              166.86 x 111.24 um, 51.5%
lane setup / hold, extracted           +4.4 ps SS / +8.2 ps FF
top die                                395.01 um square, channels 11.83 um
top setup / hold, extracted            -6.7 ps SS / -1.5 ps FF
clock at the lane pins                 234.6 to 239.9 ps at SS
flat insertion delay / skew            567.8 ps / 172.2 ps at SS
SLVT share, whole block                2.66%
static IR drop, lane / top             0.82% / 1.66%
block power at the workload            315.4 mW (SRAMs estimated)
=====================================  ====================================

The README table gives every target with its limit. Power, IR drop and the
SRAM paths rest on the SRAMs' typical-only Liberty and are estimates.

Views
-----

``make views`` ran on run 28's final databases in the same clean checkout
and wrote 20 files into build/views: for each level the GDS, LEF, Liberty at
SS, TT and FF, the final netlist, the SPEF and the SDC of each mode with
their common file. Its LISTING.txt names commit 913edef and gives each
file's size and SHA-256. ``make pin-order`` on the same databases wrote
doc/pin_order.rst unchanged. None of the view files is committed.

What is open
------------

The top's three misses stand in signoff/pending with their figures:

* Setup, -6.7 ps at SS on four endpoints inside the correction unit's
  Montgomery multiplier (``carry_low`` to the product register).
* Hold, -1.5 ps at FF on three endpoints, two of them the register file's
  read data (``u_regs.ack_rdata``).
* Clock-pin slew at TT, 67.5 ps against 60 on five correction registers of
  lane row 0.

Flat timing adds the skew, 172.2 ps against 100, with the latest registers
at 567.8 ps. The skew and the hold miss come from the top's leaf balancing.
It gives a line of delay buffers to every early driver of registers in one
pass, and a driver that also drives other leaf drivers then delays those
too, so their registers get two lines in series: 14 delay buffers in front
of some of the multiplier's registers and of the read data register that
misses hold, up to 150 ps after the mean. The setup miss runs from a
register 24 ps after the top's mean arrival to one 8 ps before it, on the
trees of two different row taps, which share only the trunk, so the derates
on about 300 ps of clock path that is not shared take the rest. The
setup repair at global routing works to no margin, and the hold buffers
added after it took that path from +0.0 to -1.8 ps before extraction. The
correction registers of row 0 hang on a leaf buffer 38 to 67 um from them,
behind a clock gate on the row 1 tap. Run 27, from the commit before the M7
strip and the lane views' slew limit, passed setup, hold, skew and
clock-pin slew. No fix has
been through a build, so none is in this release. The ECO stage, which is
meant to repair hold and slew leftovers on the routed top, could not place
one of its six hold buffers among the routed fillers and left the routed
database unchanged.

The lane's and the top's planned sizes (54,000 and 31,000 cells) are about
twice the requirements' estimates; signoff/pending gives the counts and the
cause. Two mutants of the top survive, listed there with their reasons.
