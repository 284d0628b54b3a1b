Design review
=============

The plan was reviewed against the requirements before the design work began,
and again later by reading the plan and the requirements only. Each finding
below has the case that breaks the plan, its severity, the change that
followed, and the test or run that covers it. Bench runs are named by their
plusargs (``+test=NAME``) in the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With bank = digit parity, 15 digits put tile k's last digit and tile
       k+1's first digit on the same bank. A bank-full flag that needs 4 to 6
       cycles to reach the sequencer stretches every pass to about 262 cycles.
     - serious
     - The sequencer owns key flow control with per-lane bank states. Each
       lane flips its read bank after every digit pass and its write bank
       after every 256 words. Bank release and digit port opening happen at
       the tail commit, so the control latency is hidden.
     - bench ``workload`` (11 digits at six lanes, digit_tile_cycles = 256 at
       every digit boundary), ``digits1``, ``digits4``, ``gaps``
   * - R2
     - In mod-down lane 0 read its P accumulator for both the main and the
       lead stream, and the lead overlapped the last digit pass's reads.
     - serious
     - Lane 0's main stream skips its P pairs. The lead stream starts after
       the last digit pass's last accumulator read, the main stream D_LEAD
       later.
     - assertion in the accumulator (every run, armed after reset), bench ``extremes``
       (mod-down straight after a digit pass)
   * - R3
     - digit_tile_cycles measured across a tile boundary reads 512 or more.
     - serious
     - The figure is the spacing of consecutive digit passes within one tile,
       measured at the digit port. The tile period is reported beside it.
     - bench ``workload`` prints both figures
   * - R4
     - A toggle handshake replays an access after a reset of one domain.
     - serious
     - Four-phase level handshake. The core acts only on a request that rises
       after its own reset, and the bridge ends a cut access with PSLVERR.
     - bench ``apb_reset``, ``core_reset_apb``, ``both_resets``
   * - R5
     - A clock-gated bank never sees its synchronous reset, so a result FIFO
       keeps stale words through a core reset.
     - serious
     - The clock-gate wrapper opens in reset. The minimum reset length covers
       the reset path.
     - bench ``core_reset`` (part-full FIFO, result_ready low), four-state
       simulation after reset
   * - R6
     - A boundary flop on scan_en shifts and corrupts the clock gates' test
       enable.
     - serious
     - scan_en, test_mode and the scan data are buffered nets, never
       registered. Functional mode holds them by case analysis.
     - scan shift simulation through every chain of both levels
   * - R7
     - Two key banks stacked north and south split the lane with a 21 um
       macro band.
     - serious
     - The banks stand side by side at the north edge, one mirrored, with
       their pins facing a shared 10 um column.
     - lane floorplan and placement, layout picture in runs/, global route
       overflow
   * - R8
     - The lane outline had no room for growth and lane origins sat 16 nm off
       the top's tracks.
     - serious
     - Lane 132.84 x 88.56 um, re-derived from the first synthesis. Lane
       origins snapped to the 0.192 um track grid.
     - utilization from the floorplan check script, top placement with lane
       pins on track
   * - R9
     - The top's unit prices left out the correction unit's multipliers and
       the pipes.
     - medium
     - The first synthesis sets the planned size.
     - cell count per unit in runs/
   * - R10
     - Pointwise products were described as a whole ring key switch.
     - medium
     - The function is defined per coefficient index, and the integration
       notes give each stream's domain.
     - model and bench on the per-coefficient function

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With the per-word issue rule, a pass on a single-port bank starts while
       that bank's refill is still being written, so the bank needs a read and
       a write in one cycle.
     - serious
     - A digit pass starts only when its bank is full in every lane. The bank
       is released at the tail commit, timed so that the first refill word
       lands in the cycle after the last read.
     - assertion in the key buffer (every run, armed after reset), bench ``workload`` and
       ``gaps``
   * - S2
     - One result credit per coefficient, where lanes 1 and up give two words
       per coefficient, overruns a held lane's FIFO.
     - serious
     - Credits count words, per lane: one per coefficient in lane 0, two in
       the others, one returned per word that leaves the lane.
     - bench ``backpressure``, FIFO overflow assertion in the lane
   * - S3
     - A reset asserted asynchronously into synchronous-reset flops can clear
       part of a held APB access while the request flop still rises.
     - serious
     - The synchronizer output passes two further flops without asynchronous
       clear before it drives any synchronous reset or clock-gate enable.
       Their delay is inside the minimum reset length.
     - structure of the reset path in the crossings check, bench
       ``apb_reset`` and ``core_reset_apb``
   * - S4
     - Port budgets measured from the clock port ignore insertion delay, so
       the top's outputs cannot meet them and the lane's inputs get too much
       time.
     - serious
     - Both levels' SDC count port budgets from the mean clock arrival at the
       registers. The integration notes require the neighbouring units to
       clock their port registers at the same mean latency.
     - sign-off timing (port budgets) at both levels
   * - S5
     - A two-stage reducer cannot hold two dependent 28-bit products in 2 ns
       at the slow corner, so the planned 6-cycle correction path does not
       close.
     - medium
     - The reducer has four stages and the correction path seven cycles,
       within the limit of eight and equal in every lane.
     - correction alignment test (cycles per lane)

Review of the six-lane change
-----------------------------

The lane count was changed to six, and the changed plan was reviewed again
against the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R11
     - Counted from the core_clk port, key_ready must leave by
       1000 - 550 - 30 = 420 ps, yet top flops balanced to the lanes' mean
       are clocked at about 520 ps, and inputs would miss hold by 70 to
       120 ps. The specification already counts the budgets from the mean
       clock arrival at the registers. The hold side remains: a port
       register on a leaf later than that mean loses the difference from its
       hold slack. The digit port registers of the eight-lane top sit on
       such a leaf and miss hold at FF by 19.0 ps in the sign-off run on
       run 19's top (run record "Top rebuild: lane pin buffers, leaf
       balancing, scan inputs, APB read data").
     - serious as written
     - The plan states the reference of the port budgets, as the
       specification does, and port registers sit on clock leaves no later
       than the mean.
     - The top sign-off run (hold at FF and port skew) and
       ``make flat-timing`` on the six-lane top, both in ``make signoff``.
   * - R12
     - With two-stage reducers the correction path is 5 cycles while D_LEAD
       is derived from 7, so δ(c) would meet the accumulator word of another
       coefficient.
     - medium
     - The plan's unit table is corrected to four reducer stages, as the
       specification and the RTL have.
     - RTL test ``corr_align_tb``: 7 cycles in every lane, and the subtract
       register holds A(c) - REDC(δ(c)) for the same c. Bench runs compare
       every mod-down result word with the model.
   * - R13
     - With one result slot reserved per coefficient, lanes 1 to 5 write two
       words into each slot and overrun a FIFO whose result_ready is held.
     - medium
     - The plan's text is corrected. The design already counts credits per
       lane in words.
     - bench ``result_hold``: every result stream held through a whole
       mod-down pass, with each lane's ``no_overflow`` assertion armed

Review of the eight-lane derivative
-----------------------------------

A second top level, ``ksw_top8``, with eight lanes on the released lane,
was added to the plan, and the changed plan was reviewed again against the
budgets. The stack height, die, spine width, key pin span, east channel
loads, chain count, correction path and power total held when recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - The plan expected 36,000 top cells against the planned size of
       31,000. Synthesis may reach 1.5 times the planned size (46,500), so
       the expected 34,500 passes that bar, but the top is over its planned
       size, as the six-lane top is at 31,425.
     - low as the bar stands
     - The plan gives the expected synthesized and routed counts. The
       project lists the planned size against the requirements' estimate
       with its cause, reports the repair per class, and orders the top's
       chains by clock leaf and place.
     - the derivative's synthesis count per unit (34,696 cells, run 35,
       runs/top8-placement.rst) and its pending row
   * - R15
     - The six-lane feed points spread over the 505 um die each serve 1.63
       times the area, so a bump beside a lane carries about 1.6 times the
       current and the drop comes to about 2.7%, over the top's 2%.
     - medium
     - The bump pitch stays at 50 um a rail, so the larger die has 100 VDD
       and 100 VSS bumps against 64 and 49. The specification derives the
       drop from the current per bump over a lane.
     - feed points written from the derivative's grid stage
       (signoff/ksw_top8.power.toml); the derivative's top sign-off IR check
       is not run yet
   * - R16
     - Each tap's branches to its lanes' clock pins at the spine edges grow
       from 20.5 to 75.6 um, so the furthest lane pin is about 233 um
       further from the entry, not 180 um, and the lane pins come to about
       296 to 326 ps against the 330 ps split.
     - low
     - The derivative allows 350 ps at the lane pins, matched within 20 ps,
       so that 350 + 225 = 575 ps stays under 595 ps. The lane pin check
       takes the derivative's bound from its settings.
     - the derivative's lane pin check and flat timing (insertion and skew
       at SS); not run yet on a routed derivative
   * - R17
     - 9,000 um2 at a density of 0.5 over the 480.46 um stack needs 37.5 um
       of spine, not 19 um. The conclusion stands, since the square gives
       151 um.
     - low
     - The figure is corrected in the specification, and the top's logic is
       placed by data flow inside the spine rather than over it.
     - the derivative's floorplan log (spine at least 37.13 um for 9,000
       um2, 50.69 um for the key pins, 150.9 um drawn) and placement
       picture, run 36

Runs against the findings
-------------------------

R5: the four-state simulation passes in the landing checks and in
``make signoff``, and bench ``core_reset`` passes. R6: in run 33 the scan
shift simulation passes through all four chains of the final lane netlist
(1,410 flops each), and a copy with one chain cut fails as it must. On the
top's final netlist, with the lanes' netlists inside, it passes through all
29 chains (40,379 flops). R7: in run 33 the lane at its new outline has no
global route overflow and its whole sign-off run passes, and the layout
pictures are in runs/img. R8: in run 33 the routed lane is at 51.5%
utilization, the own floorplan check finds all 2,280 lane pin shapes on the
routed top's tracks, and the top's global route has no overflow. R11: in
run 24 the top's sign-off missed hold at FF by 6.5 ps on six digit inputs,
although the tree had put their registers on the lanes' mean. The check takes the early
derate on the reference register's clock and the late one on the port
register's, and the global-route estimates read the long digit wires at
twice their extracted delay, so the repair at global routing now holds the
digit and result_ready inputs to 50 ps more margin (runs/top-closure.rst). In ``make signoff`` run
27, from a clean checkout, the top's sign-off passes setup and hold at every
corner in both modes (worst hold +0.6 ps at FF, the digit inputs +22.6 ps in
the flow's own session on the same parasitics) and port skew. In run 28,
the next clean build, no port register misses hold and port skew passes
(27.4 ps at SS against 50), while three registers inside the top miss hold
by up to 1.5 ps at FF. In run 31 no port register misses hold either, port
skew passes (34.2 ps), and three scan inputs inside the top miss hold by up
to 0.6 ps at FF. In run 33, whose ECO stage repairs hold with 5 ps of
margin, the top's sign-off passes hold at every corner in both modes
(worst +3.1 ps at FF, a scan input inside the top) and port skew (34.9 ps
at SS), and the own flat timing check passes in both modes at SS and FF.

R12: ``corr_align_tb`` passes in ``make test-rtl`` on the six-lane RTL, with
7 cycles in all six lanes and 5,632 subtract values compared. Run with its
expectation shifted by one coefficient (``+coef_shift=1``) or with 8 cycles
expected (``+corr_cycles=8``), it fails as it must. R13: bench
``result_hold`` passes in ``make test-bench``. All six result streams are held
until 556 cycles after the end of tile 0's last digit pass, and in that time
no result word and no digit of tile 1 is taken. A copy of the RTL whose
sequencer grants 4 credits more than the FIFO holds fails this run on
``no_overflow`` in lane 1.
