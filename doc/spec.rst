Icefish-KSW key-switch unit: specification
==========================================

The key-switch unit takes the digits of a ciphertext polynomial, lifts each
digit into the extended RNS basis Q·P, multiplies it by two key polynomials,
accumulates over the digits, and then divides by the special prime P
(mod-down). The accelerator carries four of these blocks, one per HBM stack.
The block is one top level, ``ksw_top``, that holds ``NUM_LANES`` copies of one
hardened lane partition, ``ksw_lane``. ``NUM_LANES`` is 6, the count that the
sizing rule gives (see `Size`_), and the RTL also builds with 7 or 8. The
eight-lane derivative ``ksw_top8`` is built from the same RTL (see
`Eight-lane derivative`_). The clock is ``core_clk`` at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). The
ports, registers and transfer rules are given in the interface
document (doc/interface.rst). This document gives the arithmetic, the
schedule, the units and their latencies, the resets, the test logic, and the
floorplan and clocking.

The function is defined per coefficient index. The lanes perform no number
theoretic transform, and coefficient ``c`` of a digit only ever meets
coefficient ``c`` of a key. Which domain each stream is in is set by the rest
of the accelerator (see `Integration`_).

Arithmetic
----------

Moduli
~~~~~~

Lane ``n`` owns two moduli, ``a`` (index ``k = 2n``) and ``b`` (``k = 2n+1``).
Modulus 1, lane 0's ``b``, is the special prime P. The other ``2·NUM_LANES-1``
moduli are the primes of Q: 15 at eight lanes, 11 at six. Every modulus is an
odd prime with 2^20 < q < 2^28. The lower bound comes from the reducer below,
whose output correction holds only for q > 2^19. The plaintext modulus t is
below 2^20 and is not a multiple of P.

All modular products use Montgomery reduction with R = 2^28 over the integers.
For a modulus q the reduction of an integer y with -q·2^28 < y < q·2^28 is

.. code-block:: text

   REDC(y):  y_lo = y mod 2^28              (unsigned, 28 bits)
             y_hi = floor(y / 2^28)         (signed, -q < y_hi < q)
             m    = (y_lo · q') mod 2^28    with q' = -q^-1 mod 2^28
             r    = y_hi + floor(m·q / 2^28) + (1 if y_lo != 0 else 0)
             r in (-q, 2q): add q if r < 0, subtract q if r >= q
             result = y · R^-1 mod q, in [0, q)

The reducers take the 48-bit values ``|y| < 2^47`` (digits and δ), whose y_hi
fits in 20 bits. The Montgomery product of two 28-bit values is
``MM(x, y) = REDC(x·y)``. Since x·y < q·2^28 whenever one factor is below q,
the result is in [0, q) for any 28-bit second factor.

Data path per coefficient
~~~~~~~~~~~~~~~~~~~~~~~~~

For digit ``j`` of a tile, coefficient ``c``, modulus ``q`` and output ``o``
(0 or 1):

.. code-block:: text

   lift      L   = REDC(d_j)                       d_j: 32-bit signed digit
   product   p_o = MM(L, K_jo)                     K_jo: key limb, k·R mod q
   first     A_o = p_o                             digit 0 of the tile
   others    A_o = A_o + p_o, minus q if >= q      one cycle

So the accumulator holds A_o = x_o · R^-1 mod q, where x_o is the sum over
digits of d_j·k_jo mod q. The R^-1 factor is internal and never leaves the
block.

Mod-down, for each coefficient:

.. code-block:: text

   lead      A_P0, A_P1 from lane 0's modulus-b accumulator
   centre    u'  = MM(A_Po, TINV)                  TINV = t^-1·R^2 mod P
             u   = u' - P if u' > (P-1)/2 else u'  u in (-P/2, P/2]
   delta     δ_o = t · u                           |δ_o| < 2^47, 48-bit signed
   subtract  D_o = A_o - REDC(δ_o), plus q if < 0
   result    Y_o = MM(D_o, PINV)                   PINV = P^-1·R^2 mod q

Y_o = (x_o - δ_o)·P^-1 mod q, a plain residue. δ_o is congruent to x_o
modulo P and to 0 modulo t. Lane 0 gives no result for P itself.

Constants
~~~~~~~~~

Software computes every constant and writes it over APB (register map in
doc/interface.rst).

========  ======================  ===============================
constant  value                   used by
========  ======================  ===============================
Q         q                       lane, per modulus
QINV      -q^-1 mod 2^28          lane, per modulus
PINV      P^-1·R^2 mod q          lane, per modulus (unused for P)
T         t                       correction unit
TINV      t^-1·R^2 mod P          correction unit
========  ======================  ===============================

The correction unit takes P and P' from modulus 1's Q and QINV.

Word formats
~~~~~~~~~~~~

================  =====  =====================================================
word              bits   content
================  =====  =====================================================
digit             32     one digit coefficient, two's complement
key word          64     [27:0] limb for output 0, [59:32] limb for output 1
result word       64     [27:0] Y_0, [59:32] Y_1, other bits 0
accumulator word  64     [27:0] A_0, [59:32] A_1, other bits 0
lead word         56     [27:0] A_P0, [55:28] A_P1
correction        96     [47:0] δ_0, [95:48] δ_1
================  =====  =====================================================

Key bits [31:28] and [63:60] are ignored.

Schedule
--------

A tile is 128 coefficients. Within a tile the pair order is coefficient-major:
pair ``w = 2c + m`` for coefficient ``c`` and modulus ``m`` (0 for ``a``, 1
for ``b``). A run processes ``TILES`` tiles of ``DIGITS`` digits each. For
each tile the sequencer runs ``DIGITS`` digit passes and then one mod-down
pass. A pass issues its 256 pairs in order, at most one a cycle, to every lane
at once over the command broadcast.

Digit pass
~~~~~~~~~~

Pair ``w`` of a digit pass needs the digit coefficient ``c = w/2`` in the digit
buffer. Each coefficient serves two pairs, so the digit stream needs only one
coefficient every second cycle. Each lane reads the key word of pair ``w`` from
its read bank, lifts the digit into modulus ``m``, forms both key products and
adds them into accumulator ``m`` at word ``c``. A pass issues all 256 pairs
without a gap unless a digit is missing. With gapless digit and key streams
consecutive digit passes of one tile start exactly 256 cycles apart.

Key flow control
~~~~~~~~~~~~~~~~

Each lane holds two key banks of 256 words, one single-port ``fakeram_256x64``
each. A bank is written with one digit's 256 key words in order and is then
read by one digit pass. Since a bank has one port, a bank is never written
while a pass reads it and never read while it is still being written. The
sequencer keeps, for each lane, the state of both banks (free, filling, full,
in use) and owns the key flow control:

* ``key_ready[n]`` is high only while lane ``n`` has a bank that is free or
  filling, and while the run still needs key words for lane ``n``. Exactly
  ``TILES·DIGITS·256`` words are taken on each key stream in a run.
* A digit pass starts only when the bank that it reads is full in every lane.
  No key word is written into a bank that a pass reads.
* A bank is released for refill at the pass's tail commit (below), timed so
  that the first refill word reaches the bank in the cycle right after the
  pass's last read of it.
* Each lane flips its read bank after every digit pass and its write bank after
  every 256 key words. Bank use therefore alternates whatever the digit count
  and across tile boundaries.

Key words move from the north edge to the lanes through a fixed-latency pipe
with no back-pressure inside. The lane writes a word into its write bank in the
cycle after the word reaches the lane's input register, and it reads the key
word of a pair in the cycle after the command reaches the lane's input
register. The key buffer asserts that a bank is never asked to read and
write in one cycle.

Tail commit
~~~~~~~~~~~

A digit pass reaches its tail commit when it issues pair ``255 - T_COMMIT``
(pair 249). From there it issues its remaining pairs with no gap. It waits at
the commit point until coefficients 124 to 127 are all in the digit buffer. At
the tail commit the sequencer

* releases the pass's key bank for refill, and
* opens the digit port for the next digit pass.

A digit pass is opened at the tail commit of the pass before it. The first
digit pass of a run is opened instead when its key bank is full in every lane.
A pass issues its first pair exactly ``T_COMMIT + 1`` cycles after it is
opened, if its bank is full by then, and otherwise as soon as it is. The
digit port takes the coefficients of a pass only once the pass is opened, and
at most 128 of them. So in a gapless run the first coefficient of each digit
pass is taken a fixed number of cycles before that pass's first pair (five
in the design), and the port shows the pass spacing directly: 256 cycles
within a tile.

The key flow latencies are tied together. Let ``K`` be the cycles from a key
word's acceptance at the port to the lane's input register, ``λ`` the cycles
until the sequencer counts it, and ``κ`` the cycles from a bank release to
``key_ready`` rising. The last read of a bank is at the edge that ends cycle
``I + 2``, where ``I`` is the issue cycle of pair 255. The first refill word
must land one edge later, so ``κ + K = T_COMMIT + 3``. For the next pass on
the bank to start without a bubble, ``T_COMMIT >= κ + λ - 1``. The last refill
word must land before the next pass's first read, so ``K <= λ + 2``. Together
``K = λ + 2`` and ``T_COMMIT = κ + λ - 1``, which leaves no slack on either
side. The design uses ``λ = 3``, ``K = 5``, ``κ = 4`` and ``T_COMMIT = 6``.

Mod-down pass
~~~~~~~~~~~~~

The mod-down pass runs two streams. The lead stream reads lane 0's modulus-b
(P) accumulator at word ``c`` and sends both residues to the correction unit.
The main stream issues the 256 pairs as a digit pass does, D_LEAD cycles after
the lead read of the same coefficient, so that δ(c) and the accumulator word
meet in every lane's subtract register in the same cycle. Lane 0's main stream
skips its ``(c, P)`` pairs: they read no accumulator and give no result.

The lead stream starts only after the last digit pass's last read of lane 0's
P accumulator. The main stream follows at D_LEAD, which is after the last digit
pass's last read of either accumulator, so no accumulator read port is ever
asked for twice in one cycle. The accumulator asserts this.

The lead stream issues one coefficient every second cycle. It stalls only for
result credits. The main stream repeats the lead stream's timing D_LEAD cycles
later and never waits on its own.

Correction broadcast
~~~~~~~~~~~~~~~~~~~~

The correction unit holds δ(c) in its output register for two cycles (the ``a``
and ``b`` pairs of coefficient ``c``). From there a row register in the top and
the lane's input register carry it into the lane, whose two reducers take four
cycles, and the lane's subtract register holds (A - REDC(δ)) mod q seven cycles
after δ(c) entered the output register. The path has the same registers for
every lane, so the term arrives in every lane on the same cycle. The limit is
eight cycles. The plan had budgeted six, with a two-stage reducer, which would
have to fit two dependent 28-bit products into 2 ns at the slow corner.

Result credits
~~~~~~~~~~~~~~

Each lane has a result FIFO of ``RESULT_DEPTH`` words. The sequencer counts
credits in result words, one counter for each lane, since each result stream
has its own ready. It issues a lead read for coefficient ``c`` only when lane 0
has one free word and every other lane has two, and reserves them at that
point. A credit returns for each word that leaves a lane. The main stream is committed at the lead read, so it never finds a full
FIFO.

Pass gaps and tile period
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane shares its reducers and multipliers between the passes. A mod-down
pair uses the reducers in lane cycle 3 and the multipliers in lane cycle 8 of
its command, and a digit pair uses them in lane cycles 0 and 4. So the next
tile's first digit pair issues at least ``TILE_GAP = 5`` cycles after the
mod-down's last main pair. The lead stream starts ``LEAD_GAP = 9`` cycles after
the last digit pair, once that pair's accumulator read (lane cycle 8) is done.
The mod-down pass's tail commit is at pair 253, so that the next tile's first
digit pass is also opened ``T_COMMIT + 1`` cycles before it starts.

A tile with d digits therefore takes ``256·(d+1) + LEAD_GAP + D_LEAD +
TILE_GAP - 2 = 256·(d+1) + 26`` cycles in a gapless run, which is 3,098 cycles
at 11 digits, the most that the six-lane chain of 11 primes takes.

Latencies
~~~~~~~~~

Counted in core_clk cycles.

==========================================  ===========
step                                        cycles
==========================================  ===========
command issue to lane input register        2
key word accepted at port to lane input     5 (K)
lift (REDC of the digit)                    4
Montgomery product                          6
accumulator add-and-correct                 1
correction output register to subtract      7
reducer of δ                                4
key word accepted to sequencer count        3 (λ)
bank release to key_ready high              4 (κ)
tail commit point T_COMMIT                  6
lead read issue to δ in output register     17
lead offset D_LEAD                          14
last digit pair to lead stream LEAD_GAP     9
last mod-down pair to next tile TILE_GAP    5
result FIFO depth RESULT_DEPTH              40 words
==========================================  ===========

Size
----

Each lane holds two Montgomery multipliers, two reducers, the key buffer on
two ``fakeram_256x64`` and the accumulators on two ``fakeregfile_128x64``. The
block therefore has four SRAMs per lane, 24 at six lanes.

The first synthesis of the lane (run record "Lane: first synthesis") counted
53,151 cells, about twice the 27,000 that the requirements estimate. Each
Montgomery multiplier holds three 28 x 28 bit products and each reducer two,
and the result FIFO is 40 words of flops. The same record gives about 28,400
cells for the top at eight lanes. The six-lane top synthesizes to 31,425
cells, more than its key pipes, result slices and constant copies alone would
suggest, because the correction unit's Montgomery multiplier and t·u product
(17,356 cells) do not shrink with the lane count.

``NUM_LANES`` is the sizing parameter. The requirements accept 6 to 8 lanes,
and the lane count is set to the one whose block comes nearest their total of
about 232,000 cells:

=====  ===============  =====  ===================================
lanes  moduli           SRAMs  planned cells
=====  ===============  =====  ===================================
6      11 primes and P  24     6 x 53,141 + 31,425, about 350,000
7      13 primes and P  28     about 399,000
8      15 primes and P  32     8 x 53,200 + 28,400, about 453,000
=====  ===============  =====  ===================================

Six lanes come nearest, so the planned size is about 53,200 cells per lane,
about 31,400 in the top and about 350,000 in all, with 24 SRAMs. The block is
still well above the requirements' estimate. No unit is cut or padded to
reach it.

Resets
------

Each clock domain has its own active-low reset input, ``core_rst_n`` and
``apb_rst_n``. Each is asserted asynchronously into a two-flop synchronizer
with asynchronous clear and released on the domain's clock. The synchronizer
output then passes two further flops without asynchronous clear, and only
their output drives synchronous resets and clock-gate enables. A reset that
asserts close to a clock edge can therefore not clear some registers of a
transfer at one edge and miss others. The core reset reaches each lane through
a registered tree.

A core reset clears every control register of the core domain, every
constant and every valid flag, but not the held APB answer (see `APB to core
crossing`_). An APB reset clears every control register of the APB domain. Data pipeline registers, the key banks and the accumulators
are not cleared, because no output uses their content without a valid flag
or a pass that writes them first. Clock gates open while their domain is in
reset, so that gated register banks see the reset.

A core reset alone drops the run, all buffered digits, key words and results.
The reset path has three branches that enter reset one edge apart and leave
it on the same edge: the port registers first, then the top's units, then the
lanes. So no stream moves a word in a cycle in which logic behind its port is
in reset. Counted in core_clk edges after ``core_rst_n`` falls, with no
metastable resolution:

===========================================  ==============
event                                        edge
===========================================  ==============
last edge at which a stream can move a word  4
port ready and valid outputs low             after edge 4
top units in reset                           from edge 5
lanes in reset                               from edge 6
===========================================  ==============

After ``core_rst_n`` rises, every branch leaves reset after edge 7, so edge 8
is the first normal one. The core-reset indicator that the APB side
synchronizes falls after edge 5 and rises after edge 8, and the APB side
follows it two apb_clk edges later. An APB reset alone puts the bridge in
reset after apb_clk edge 2 and releases it after edge 4. It ends any access
in progress without a partial effect in the core (see the bridge below) and
leaves the core running.

A reset must be held for at least 4 apb_clk periods (40 ns) and for at least
12 core_clk cycles, which covers the core reset path's depth of 7 flops plus
2. The 40 ns also cover every synchronizer and one full handshake.

APB to core crossing
--------------------

APB accesses cross into core_clk through a four-phase level handshake. The APB
side holds address, write data and direction stable, raises ``req`` and waits.
The core side synchronizes ``req`` (two flops), acts on a rising ``req`` that
it has seen low since its own reset ended, captures the held fields, performs
the access, and raises ``ack`` with the read data and error flag held. The APB
side synchronizes ``ack``, completes the transfer with PREADY, and drops
``req``. The core drops ``ack`` when it sees ``req`` low, and the APB side
takes the next access only once ``ack`` is low again.

If the core domain is reset during an access, the APB side sees the
synchronized core reset, ends the access with PSLVERR, drops ``req`` and answers
every access with PSLVERR until ``ack`` is low and the core is out of reset.
Because the core acts only on a rising ``req`` seen after its own reset, an
access cut by a core reset is never performed later. If the APB domain is reset
alone, ``req`` falls. The core then either has performed the access already or
never sees it rise.

A core reset clears ``ack`` but not the held read data and error flag, which
change only when the core performs the next access. ``ack`` and the core's
out-of-reset flag reach the APB side through synchronizers of the same depth,
so the APB side can still act on an ``ack`` that it sampled before the reset
cleared it. That access was performed, and the held answer is still its own.

Test logic
----------

Every flip-flop is a scan flop except the reset synchronizers. Register banks
with an enable are clock-gated through the clock-gate wrapper (ICGx1), whose
test enable is ``scan_en``. Each lane has four scan chains on core_clk. The
top has four chains on core_clk and one on apb_clk. No chain mixes clocks, so
no lockup latch is needed. ``scan_en``, ``test_mode`` and the scan data are
buffered nets and are never registered at the lane boundary, since a boundary
flop on ``scan_en`` would itself shift.

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. In functional mode both are held at 0.

With ``test_mode`` at 1 each reset synchronizer passes its reset pin straight
to its output, so the tester controls both domains' resets during scan. A
core reset then reaches the port registers two core_clk edges earlier than in
functional mode (``key_ready`` is low after edge 2 instead of 4).

Floorplan
---------

Lane
~~~~

The lane is sized for its routed design at 52% utilization and 1.5:1, with
die equal to core. Synthesis gives about 53,000 cells and 6,700 um2 of cells
per lane, nearly twice the 3,500 um2 that the plan had first assumed. The
multipliers take most of it: each Montgomery multiplier has three 28-bit
products and each reducer two, so a lane holds ten such arrays. The routed
lane at RTL freeze had 7,743 um2 of cells, 80 um2 of taps and 1,966 um2 of
macros. Of its cells, 3,723 were hold buffers, most of them on scan pairs
whose two flops hang on different clock leaves. The chains are now ordered by
clock leaf after the tree is built (see `Clocking`_), which took 179 um2 of
hold buffers out at the tree stage, so 7,564 um2 of cells is planned:

.. code-block:: text

   (7,564 + 80 + 1,966) / 0.52 = 18,481 um2
   height = sqrt(18,481 / 1.5) = 111.00 um  ->  412 rows   = 111.24 um
   width  = 1.5 x 111.24        = 166.86 um  ->  3,090 sites = 166.86 um

That is 18,561 um2 of die. The own floorplan check (tests/check_floorplan.tcl)
holds the routed lane within one point of 52%.

Both key banks (16.72 x 42.0 um each, too tall to stack in the lane) stand
side by side at the north edge. The west bank is mirrored so that the pin edges
of both face a shared 10 um column. The two accumulators (8.36 x 33.6 um)
stand against the east edge, pins facing west, one above the other. The rows
along the south carry the data flow over the full width: east from the pins
through lift and key read to the multipliers and accumulators, and back west
with the results. Every signal pin is on the west edge, grouped by interface,
on M4 and M6 tracks that repeat every 0.192 um from the lane origin. Signals
use M1 to M6, and the supply pins are the M6 straps. The key buffer map
(doc/key_buffer.rst) gives the banks' places and pins.

Top
~~~

The top is square. The six lanes stand in two columns of three, landscape,
with channels of at most 12 um between the rows and a 10 um margin to the die
edge. Lane rows step by 123.072 um, the largest multiple of the 0.192 um track
grid that keeps a channel under 12 um, and a 4.32 um band of rows under the
south lanes carries the clock from the south-west corner.

The spine between the columns holds all the top logic, so its width is set by
what it must hold. The eight-lane top had 5,831 um2 of cells at placement.
Six lanes drop two key and two result pipes (about 400 um2), and the tree,
hold and slew repair added about 30% there, so 7,000 um2 is planned at a
density of 0.5 over the height of the lane stack and the clock band. The 396
key pins need every second M5 track at the north end of the spine. The wider
of the two, plus the lanes' 1.08 um halos, sets the spine:

.. code-block:: text

   stack       = 2 x 123.072 + 111.24               = 357.38 um
   cells       = 7,000 / 0.5 / (357.38 + 4.32)     = 38.71 um
   key pins    = 396 x 2 x 0.048                    = 38.02 um
   spine       >= 38.71 + 2 x 1.08                  = 40.87 um
   die         = 2 x 9.99 + 2 x 166.86 + 40.87      = 394.57, 395.01 um on the grids
   west lanes  at x = 10.176, east lanes at x = 218.112, spine 41.076 um
   lane rows   at y = 14.400 + 123.072 n, channel 123.072 - 111.24 = 11.832 um

The die comes out 395.01 um square, against 517.05 um for the eight-lane
top. The stack needs only 381.7 um of height, so 13 um of rows run along the
north edge above the north lanes.

Lane ``n`` sits in row ``n/2`` from the south, in the west column for even
``n``. West-column lanes are mirrored, so that every lane's pin edge faces the
spine. Lane origins lie on the 0.192 um grid common to the M4 and M6 tracks,
so every lane pin lands on a top routing track. Keys enter at the north end of
the spine and run south. The digit enters from the west through the channel
between rows 0 and 1 into the spine, where the sequencer, the correction unit
and the broadcast root sit. Results leave the spine eastward through the two
channels between the east lanes. Each lane's result stream keeps all its pins
in one channel, lanes 0 to 2 in the south channel and lanes 3 to 5 in the
north one, on M2, M4 and M6 (198 pins in a channel). The result edge
registers stand at the east side of the spine, level with their pins, so
that only the port wires run through the channel. A channel has no room for
the registers as well, because the lanes beside it leave no horizontal track
free. APB, the resets and the test ports enter at the south end of the spine,
and core_clk at the south-west corner. Signals use M1 to M7. M8 and M9 carry
power only. The pin order of both levels is listed in doc/pin_order.rst.

Power
~~~~~

The lanes have M1 and M2 rails and M5 and M6 straps. The top adds M7 straps
over everything, and M8 and M9 straps fed at the package bumps on M9. The 3%
static drop is split 1% in the lane and 2% in the top, since their drops add.
The SRAMs are counted at 3.0 mW per 256x64 and 2.5 mW per 128x64.

Each rail has a bump every 50 um in both directions. The two rails are
interleaved on the diagonal, so the bump columns alternate VDD and VSS every
25 um, and the array is centred on the die: 64 VDD and 49 VSS bumps on the
395.01 um square. Under each column of 16 um pads the M9 straps come in
groups of three, 5 um apart. The sign-off configuration feeds each rail at
three points on each of those straps under each of its pads
(signoff/ksw_top.power.toml, written from the grid stage by ``make
top-bumps``), rather than over the whole of its top straps, which would
hide most of the drop.

Clocking
~~~~~~~~

core_clk enters at the south-west corner, at the chip spine's tap shared with
the NTT unit. It runs along the south band into the spine and north to a tap
at each lane row. The budgets are:

=====================================  =====================================
item                                   limit
=====================================  =====================================
insertion delay to any flop            595 ps, lanes included
top port to lane clock pin             at most 330 ps, matched within 20 ps
lane clock pin to its flops            at most 225 ps, spread at most 50 ps
skew                                   100 ps
=====================================  =====================================

The split adds up as 330 + 225 = 555 ps of insertion against 595, and 20 ps
between lane pins plus 50 ps inside a lane leave 30 ps for the top's own
registers against the lanes' mean. An earlier split also set a floor of 175
ps inside the lane. It served no budget, since the top balances its registers
to the lanes' measured mean latency and only the spread and the sum enter the
limits, so it was dropped. The flat timing check (flow/check/flat_timing.tcl)
measures insertion and skew over both levels.

The top's own registers are balanced to the mean arrival at the lanes'
registers. Port budgets count from the mean clock arrival at the registers at
both levels, so the neighbouring units must clock their port registers at
the same mean latency (see `Integration`_). A port register on a leaf later
than that mean would lose the difference from its hold slack, so the port
registers of the digit, key and result streams sit on leaves no later than
the mean.

On the mean, an input port still needs a hold margin of its own. Its check
takes the early derate on the reference register's clock path and the late
one on the port register's, with no common-path credit between them, so at
FF about a tenth of the mean latency (285.6 ps in run 33) is lost before the
wire from the pin counts. The key pins stand at their registers and get hold
buffers in the normal repair. The digit and result_ready pins reach their registers over
long wires, which the global-route estimates read at up to twice their
extracted delay, so the repair at global routing holds those inputs to 50 ps
more than the other paths (runs/top-closure.rst).

Lane tree
^^^^^^^^^

The lane's tree is one balanced tree of SLVT BUFx12 from the clock pin, with
leaf clusters of at most 14 sinks within 30 um. The memories' clock pins are
kept off it during the build and get leaf buffers of their own beside their
pin edges. The scan chains, stitched by location at placement, are then
ordered by clock leaf: each chain keeps its flops and its ports but takes
them leaf by leaf, in the order in which the placement walk first reached each
leaf. A scan pair across two leaves sees their skew on a path of one wire, so
the order decides most of the hold repair. In run 33 it cut the leaf changes
along the chains from 3,798 to 527. The hold buffers at the tree stage fell
from 3,723 in the eight-lane lane (run 9) to 1,267 in the first build at the
new outline (run 21). The leaf balancing that followed makes them 1,464 (run
33).

Top trunk
^^^^^^^^^

The trunk is built by script, not by the tree builder. From the port a buffer
drives the clock east along the band of rows under the south lanes to the
spine, and up the spine to the root at the middle row. From the root each
row's branch runs half a row pitch (61.5 um) north or south to a repeater and
half a pitch on to its tap. The middle row's branch goes north and turns back
to its tap, so the three taps are the same wire length and the same number of
buffers from the port. Each tap drives three buffers: one at the pin end of
each lane's run, west and east, 2 um from the lane's clock pin, and one beside
the tap that roots the tree of the top's registers in that row. The repeaters
are SLVT BUFx16f at most 250 um apart, on wires of twice the spacing.

The tree builder hangs the top's registers and clock gates below the register
buffers and builds a tree behind each clock gate, with leaf clusters as small
as the lane's so that each leaf buffer stands among its registers. Wire
repair then splits the trees' long nets, with the trunk kept from it. The
builder balances each listed net on its own, so a register behind a gate
comes a gate and a tree later than one on the row's own tree. The clock
script then handles the leaves in two steps. A leaf that clocks stream port
registers and is later than the lanes' mean register arrival is fed from its
parent's input, one level earlier, at most three times. Then every buffer or
gate that drives registers, and whose registers are early against that mean
(the lane pins plus the lane's own mean latency from its final clock report),
gets a line of SLVT BUFx2 delay buffers in front of its clock input.

Integration
-----------

The digit stream and the key stream carry coefficients in whatever domain the
rest of the accelerator chooses, the same for both. The block pairs
coefficient ``c`` of the digit with coefficient ``c`` of the key and never
transforms. The key fetch unit must send the key limbs in Montgomery form
(k·R mod q).

Port budgets are met against the mean clock arrival at this block's port
registers. The NTT unit, the key fetch unit and the result consumer must clock
their own port registers at that same mean latency, within the 100 ps skew
limit, or give the difference back from their own budgets.

Verification
------------

The reference model (model/ksw_model.py) computes the block's function per
coefficient with exact integers, following `Arithmetic`_, for any lane count
from 6 to 8. model/gen_cases.py writes the test cases into tests/cases/ from
it. The model's own tests (``make test-model``) compare the Montgomery steps
with plain modular arithmetic, and every result word with (x - δ)·P^-1 mod q
and δ's two congruences.

The self-checking testbench (tb/ksw_tb.sv) drives ``ksw_top`` at six lanes,
or ``ksw_top8`` at eight (see `Eight-lane derivative`_), from this specification and the interface document, and never looks inside
the design. It compares every result word, mod-down results included, with
the model's word for that lane, tile, coefficient and modulus, and checks the
stream and APB rules at every port. A run also fails on any assertion in the
RTL. The bench has these runs, in design.json and in ``make test-bench``:

==================  ======================================================
run                 content
==================  ======================================================
``workload``        11 digits (the most at six lanes) over 2 tiles with no
                    gaps. Prints ``FIGURE digit_tile_cycles`` and the tile
                    period.
``gaps``            random gaps on the digit stream, one key stream and one
                    result stream, and an APB reset alone in mid-run
``digits1``         one digit per tile
``digits4``         an even digit count
``extremes``        moduli at both ends of their range, t = 2^20 - 1,
                    extreme digits, keys and terms
``backpressure``    one result stream held for 250 cycles, then lane 0's,
                    then the last two words of a run
``result_hold``     every result stream held from tile 0's last digit until
                    a whole mod-down pass after the last digit pass could have
                    ended, then lane 5's alone through tile 1's
``core_reset``      a core reset in mid-run with part-full result FIFOs
``apb_reset``       an APB reset in each cycle of a write
``core_reset_apb``  a core reset in each cycle of a write
``both_resets``     both resets together at a random point of a run
``registers``       register map, errors, writes while BUSY
==================  ======================================================

The sign-off command takes twelve runs of a bench at most, so six more runs
of the same testbench stand in the sign-off configurations as an extra bench
(``make test-bench`` runs them too). Each checks a rule at the ports over a
sweep:

=====================  ===================================================
run                    content
=====================  ===================================================
``digit_alternate``    4 digits with the digit source's valid high in
                       every second cycle only, to DONE with every result
``key_alternate``      the same with key stream 4's valid in every second
                       cycle, the other streams gapless
``reset_sweep_read``   a read of Q(k), with a core reset falling 16 to
                       75 ns after the setup phase in 1 ns steps; each
                       read ends with its value or with PSLVERR and data 0
``reset_sweep_error``  the same sweep across unmapped reads and writes and
                       a write with PSTRB 4'b0011, each ending with PSLVERR
``status_sweep``       one-digit runs with DONE cleared and one result
                       stream held on its last word; a STATUS read with
                       that ready raised 22 to 46 ns into it shows BUSY or
                       DONE, never neither
``reset_sweep_down``   one-tile runs with every result stream taking a
                       word per cycle and a core reset in each of 8
                       consecutive cycles of the mod-down pass, from lane
                       1's word 40, so that both phases of the lead reads
                       are met. No stream gives a word after a reset
                       until the next run, and a last run gives the
                       model's results.
=====================  ===================================================

In the six-lane ``workload`` run of ``make test-bench``, consecutive digit
passes of a tile take their first coefficient 256 cycles apart
(``FIGURE digit_tile_cycles 256``), and the tile period is 3,098 cycles,
which is 256·12 + 26. In ``result_hold`` the lead stream waits for credits
while every lane's FIFO is full, and each lane's ``no_overflow`` assertion
watches every push.

The lanes' assertions (one request per accumulator read port, no read and
write of a key bank in one cycle, no push into a full result FIFO, no reducer
or multiplier shared by two passes) are armed once the lane has seen its reset
for at least 8 cycles, and are checked in every run from then on.

The bench may not look inside the design, so the RTL tests of the top
(``make test-rtl``) measure what only the inside shows:

=================  =========================================================
test               content
=================  =========================================================
``corr_align_tb``  In every lane the subtract register holds pair (c, a)
                   exactly 7 cycles after the correction unit's output
                   register took δ(c). Its value is (A(c) - REDC(δ(c))) mod q,
                   with A(c) the accumulator word at address c, and equals
                   the value that the model's result word implies.
``workload_tb``    the workload case with the digit port spacing checked for
                   every pair of passes, and each key bank refilled in the
                   cycle after its last read
``reset_tb``       the core reset edges at the ports, the top's units and
                   every lane
``lanes8_tb``      ``ksw_top`` built with ``NUM_LANES`` = 8 (15 primes and P)
                   on a 15-digit case, with the result streams held off a
                   quarter of the time
=================  =========================================================

A four-state simulation in Icarus (``make test-xcheck``) checks that no
control output is unknown after reset. The lane's units have their own tests
(``make test-unit``).

RTL freeze
----------

The RTL is frozen at commit d84c16f ("Enable the top's checks from the reset
pin, not from a register"). A later change to rtl/ needs a reason from a
report, a review finding or a failing test, is listed below, and is followed
by a rebuild of every level that it touches. Coverage (90% of lines and
branches) runs in the landing checks from this freeze on.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - file
     - change
     - reason
   * - ksw_top_apb.sv
     - APB read data taken from the core's held read data alone, not also
       gated by ack_error
     - Sign-off crossings check: the read data joined ack_error and
       ack_rdata, two core domain signals, ahead of the apb_clk register. The
       core already answers an error with zero read data, so the APB outputs
       are unchanged.
   * - ksw_top.sv, ksw_top_regs.sv, ksw_top_bcast.sv, ksw_top_seq.sv,
       ksw_top_reset.sv
     - ``NUM_LANES`` default 8 to 6, and the reset tree's ``ROWS`` 4 to 3
     - A review finding: the lane count had not been set by the sizing rule.
       Six is the count within 6 to 8 that comes nearest the requirements'
       total (see `Size`_).
   * - ksw_lane_control.sv, ksw_lane_accumulator.sv, ksw_lane_keybuffer.sv,
       ksw_lane_result_fifo.sv, ksw_accbank.sv, ksw_keybank.sv
     - The lane's assertions are armed once the lane has seen its reset for
       8 cycles. The wrapper assertions of ksw_accbank and ksw_keybank move
       into their parents. This is simulation-only assertion logic, which
       synthesis drops, so the netlist is unchanged.
     - The top's gate-level simulation failed: from a random start,
       no_reducer_conflict fired in a lane before the top's registered reset
       tree had reset that lane.
   * - ksw_top.sv
     - With the define ``KSW_TOP8`` the module is ``ksw_top8``, with
       ``NUM_LANES`` default 8
     - The eight-lane derivative (see `Eight-lane derivative`_). Without the
       define the source reads as before, so the six-lane netlist is
       unchanged.
   * - ksw_top_digit.sv, ksw_top_key.sv
     - ``digit_ready`` and ``key_ready`` count a word against the room only
       when it is taken in the current cycle (valid and ready), not whenever
       ready is high
     - A failing case at the ports: at the last slot before a limit, ready
       alternated cycle by cycle, and a source with valid high in every
       second cycle in the other phase was never served, so the run hung. A
       source that holds valid high sees the same ready as before.
   * - ksw_top_regs.sv
     - The held read data and error flag of the APB answer leave the core
       reset
     - A failing case at the ports: a core reset 36 to 55 ns into an access
       cleared them after the APB side had sampled ``ack``, so an access that
       the core had performed ended with OKAY and read data 0.
   * - ksw_top_regs.sv
     - STATUS reads DONE from the run's done pulse as well, in the cycle in
       which BUSY has fallen and the DONE register is not yet set
     - A failing case at the ports: a STATUS read in that cycle returned BUSY
       0 and DONE 0.

Eight-lane derivative
---------------------

``ksw_top8`` is a second top level with eight lanes, the count that the
requirements plan, built from the same RTL around the same hardened
``ksw_lane``. Everything above holds for it with ``NUM_LANES`` = 8. Lane ``n``
owns the moduli ``k = 2n`` and ``2n+1``, so ``k`` runs from 0 to 15 and the
modulus chain is 15 primes and P, and DIGITS takes 1 to 15.

Selection
~~~~~~~~~

The define ``KSW_TOP8`` selects the derivative. With it, rtl/ksw_top.sv
declares ``module ksw_top8`` with ``NUM_LANES`` = 8, and without it the same
file declares the released six-lane ``ksw_top``. No other RTL file reads the
define, since every size that depends on the lane count follows from
``NUM_LANES``. We use a define, not a parameter override of ``ksw_top``,
because the derivative needs a module of its own name, so that its netlist,
views and sign-off never mix with the six-lane block's, and because the
sign-off bench may not override parameters. The derivative's design file
(designs/ksw_top8.json) sets the define for the RTL and for the bench.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports and registers are those of ``ksw_top`` at eight lanes, and the
interface document gives each width and range for both tops. There are eight
key streams and eight result streams, on ``key_data[511:0]`` and
``result_data[511:0]``. ID reads 0x4B53_0108, and Q, QINV and PINV are there
for k = 0 to 15 (offsets 0x100 to 0x1F8). The 37 scan
chains are four in each lane, four on core_clk in the top and one on apb_clk
in the top.

Verification at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model, the cases, the bench and the RTL tests run at eight lanes on
``ksw_top8``, with the define set:

================  =========================================================
item              at eight lanes
================  =========================================================
cases             tests/cases/top8: workload (15 digits over 2 tiles),
                  small, digits1, digits4 and extremes at 16 moduli, written
                  by model/gen_cases.py from the six-lane cases' seeds and
                  checked by ``make test-model``
bench             the twelve runs of `Verification`_ on those cases
                  (designs/ksw_top8.json, ``make test-bench8``)
RTL tests         ``make test-rtl8``: ``corr_align_tb``, ``workload_tb`` and
                  ``reset_tb`` on ``ksw_top8``, and ``lanes8_tb``
four-state        ``make test-xcheck8``
================  =========================================================

In the derivative's sign-off bench check (``signoff run
signoff/ksw_top8.toml --only bench``), the workload run gives ``FIGURE
digit_tile_cycles 256`` and a tile period of 4,122 cycles (256·16 + 26). In ``make
test-rtl8`` the correction term reaches the subtract register 7 cycles after
the correction unit's output register in all eight lanes, and ``reset_tb``
finds all eight lanes entering and leaving reset on the same edges as the six
lanes of ``ksw_top``.

Every run except ``workload``, ``apb_reset`` and ``core_reset_apb`` passes
``+config_period_ns=5``, which runs core_clk at 5 ns while the bench writes a
case's constants or reads the whole register file back. The simulator spends
as long on an idle core cycle as on a busy one, and at eight lanes those
cycles made up about a third of the twelve runs' 53 s, against the 40 s that
sign-off allows for a bench. With the option the runs take about 37 s. Every
other access, and every access of ``workload``, ``apb_reset`` and
``core_reset_apb``, still crosses at the functional clock ratio.

Floorplan at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative uses the six-lane top's floorplan script with eight lanes in
two columns of four, west column mirrored, the same row pitch and the same
lane origins on the 0.192 um grid. The die is set by the height of the lane
stack:

.. code-block:: text

   stack       = 3 x 123.072 + 111.24                = 480.46 um
   die         >= 2 x 9.99 + 4.32 + 480.46            = 504.76, 504.90 um on the row grid
   west lanes  at x = 10.176, east lanes at x = 327.936, spine 150.900 um
   lane rows   at y = 14.400 + 123.072 n, channel 11.832 um
   cells       = 9,000 / 0.5 / (480.46 + 4.32)        = 37.13 um of spine
   key pins    = 528 x 2 x 0.048                      = 50.69 um of spine

So the spine is about three times as wide as the key pins need and four
times as wide as the cells need. The top's logic is placed by data flow
inside it rather than spread over it. The key slices stand under their pins
at the north end, the result edge slices along the spine's east side level
with their channels, and APB and the reset logic at the south end, as in
the six-lane top. The correction unit, the sequencer, the register file, the
digit input and the broadcast root (all of the broadcast but its row
registers) are drawn to the middle channel, between rows 1 and 2, where the
digit enters from the west and from where every row is at most two row
pitches away. Left to itself, global placement put them beside lane 0 at the
south end, 370 um from the north row (runs/top8-placement.rst). The
placement script fixes their registers in a box of the spine around that
channel, 123.7 um wide and sized for 55% density, with 25 um left free along
the east side for the result edge slices. The box takes the registers'
places from a first global placement, scaled into it, and a second global
placement then draws the gates to them. A placement region would be the
direct way, but with the lanes placed the global placer finds no free area in
one. The digit enters through the channel between rows 1 and 2, and the
results leave through the three east channels, lanes 0 to 2, 3 and 4, and 5
to 7, each stream whole in one channel.

Power at eight lanes
~~~~~~~~~~~~~~~~~~~~

The grid and the bump pitch are the six-lane top's, so the larger die gets
more bumps, 100 VDD and 100 VSS against 64 and 49, and a bump over a lane
feeds the same area of lane as before. The array is centred on the die, and
on the 504.90 um die its outer straps would stand 0.04 um outside the core,
where the grid ends, so the feed points there are left out
(signoff/ksw_top8.power.toml, written from the grid stage by ``make
top8-power``, 1,682 points). The drop over a lane follows from the current
that one bump carries. A lane draws 50.5 mW over 18,562 um2 (run 33), so a
bump's 50 x 50 um of lane draws about 6.8 mW, 10.8 mA at 0.63 V, the same as
in the six-lane top, whose drop came to 1.66% against the top's 2% share.
Spreading the six-lane array over the larger die instead would give each
bump about 1.6 times the area and the current, and about 2.7% of drop.

Clocking at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~

The trunk enters at the south-west corner and runs along the south band and
up the spine as in the six-lane top, to a root midway between rows 1 and 2.
From there a branch runs a row pitch north and one south to a buffer midway
between the two rows of its half, and each of those drives half a pitch on
to its two row taps. The four taps are therefore the same wire length and
the same number of buffers from the port. Each tap's runs to its two lanes'
clock pins at the spine edges are 75.6 um long instead of 20.5 um, and the
furthest lane pin is about 233 um further from the entry than in the
six-lane top. The lane pins are therefore allowed up to 350 ps, matched
within 20 ps, so that 350 + 225 = 575 ps of insertion stays under 595 ps.
The other budgets of `Clocking`_ stand.

The top's registers are balanced to the lanes' mean as in the six-lane top,
and twice. The tree stage balances their leaves on placement estimates; on
the wider spine the global-route wires then moved the leaves by 18 to 75
ps, most of all behind the register file's field gates and at the
broadcast's row registers (run 36). The global-route stage therefore
measures every leaf on the routes and takes delay buffers out of the line in
front of a late leaf, or adds them in front of an early one, until each
leaf's mean lies within one buffer under the lanes' mean, and repairs setup
and hold after that in a session of its own (flow/ksw_top8/grt.tcl and
grt_repair.tcl). The top's chains are ordered by clock leaf after the tree
is built, as the lane's are, with each chain's last flop kept last, since
its output reaches the scan output through buffers that also drive logic.
The lane pins stood at about 406 ps on placement estimates and at 399 to
403 ps on global-route wires (runs 37 and 39), over the 350 ps bound, but
the estimates read the clock wires as M5 at the platform's resistance. Routed
and extracted in run 39 they come to 287.4 to 296.3 ps, spread 8.8 ps, as
the plan's 296 to 326 ps foresaw.

Size at eight lanes
~~~~~~~~~~~~~~~~~~~

The derivative's top synthesizes to 34,696 cells (run 35), 3,271 more than
the six-lane top, for two more key pipes (633 cells each) and result slices
(632 each), four more moduli of constants in the register file (3,697
against 3,275 at six lanes) and the fourth broadcast row. The correction unit
(17,324 cells) is the same. With eight lanes of 53,141 cells the block comes
to about 460,000 synthesized cells and 32 SRAMs, against the requirements'
estimate of about 232,000 for eight lanes. The top is over its planned size
of 31,000 cells, as the six-lane top is, and the pending list says so.

Freeze
~~~~~~

The derivative is frozen with the six-lane RTL. Its source is the RTL of
`RTL freeze`_ with the changes listed there, the define among them, so a later
change to rtl/ is a change to both tops and needs the rebuild of both.
