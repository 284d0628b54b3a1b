Icefish-KSW key-switch unit: specification
==========================================

The key-switch unit takes the digits of a ciphertext polynomial, lifts each
digit into the extended RNS basis Q·P, multiplies it by two key polynomials,
accumulates over the digits, and then divides by the special prime P
(mod-down). The accelerator carries four of these blocks, one per HBM stack.
The block is one top level, ``ksw_top``, that holds ``NUM_LANES`` copies of one
hardened lane partition, ``ksw_lane``. ``NUM_LANES`` is 8, and 6 or 7 are
accepted. The clock is ``core_clk`` at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). The ports, registers and transfer rules are given in the interface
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

The reducers take the 48-bit values |y| < 2^47 (digits and δ), whose y_hi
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
register. The key bank wrapper asserts that a bank is never asked to read and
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
asked for twice in one cycle. The accumulator wrapper asserts this.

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
TILE_GAP - 2 = 256·(d+1) + 26`` cycles in a gapless run, which is 4,122 cycles
at 15 digits.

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
constant and every valid flag. An APB reset clears every control register of
the APB domain. Data pipeline registers, the key banks and the accumulators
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
functional mode (``key_ready`` is low after edge 3 instead of 5).

Floorplan
---------

Lane
~~~~

The lane is sized for its routed design at 52% utilization and 1.5:1, with
die equal to core. The first synthesis gave about 53,000 cells and 6,700 um2
of cells per lane, nearly twice the 3,500 um2 that the plan had assumed. The
multipliers take most of it: each Montgomery multiplier has three 28-bit
products and each reducer two, so a lane holds ten such arrays. Scan flops,
repair and the clock tree add about a fifth, so 8,100 um2 of cells is
planned. With 80 um2 of taps and 1,966 um2 of macros the core is

.. code-block:: text

   (8,100 + 80 + 1,966) / 0.52 = 19,512 um2
   height = sqrt(19,512 / 1.5) = 114.05 um  ->  423 rows  = 114.21 um
   width  = 1.5 x 114.21        = 171.32 um ->  3,173 sites = 171.34 um

Both key banks (16.72 x 42.0 um each, too tall to stack in the lane) stand
side by side at the north edge. The west bank is mirrored so that the pin edges
of both face a shared 10 um column. The two accumulators (8.36 x 33.6 um)
stand against the east edge, pins facing west, one above the other. The rows
along the south carry the data flow over the full width: east from the pins
through lift and key read to the multipliers and accumulators, and back west
with the results. Every signal pin is on the west edge, grouped by interface,
on M4 and M6 tracks that repeat every 0.192 um from the lane origin. Signals
use M1 to M6, and the supply pins are the M6 straps.

Top
~~~

The top is square. The lanes stand in two columns of four, landscape, with
channels of at most 12 um between the rows and a 10 um margin to the die
edge. The spine between the columns holds all the top logic. Lane rows step
by 126.144 um, the largest multiple of the 0.192 um track grid that keeps a
channel under 12 um, and a 4.32 um band of rows under the south lanes carries
the clock from the south-west corner. With the lane above

.. code-block:: text

   channel     = 126.144 - 114.21                  = 11.93 um
   lane rows   at y = 14.400 + 126.144 n            (10 um margin + 4.32 um band)
   die         = 14.400 + 3 x 126.144 + 114.21 + 10  = 517.04, 517.05 um on the grid
   west lanes  at x = 10.176, east lanes at x = 335.616
   spine       = 335.616 - (10.176 + 171.342)       = 154.10 um

Lane ``n`` sits in row ``n/2`` from the south, in the west column for even
``n``. West-column lanes are mirrored, so that every lane's pin edge faces the
spine. Lane origins lie on the 0.192 um grid common to the M4 and M6 tracks,
so every lane pin lands on a top routing track. Keys enter at the north end of
the spine and run south. The digit enters from the west through the channel
between rows 1 and 2 to the spine centre, where the sequencer, the correction
unit and the broadcast root sit. Results leave the spine eastward through the
channels between the east lanes. Each lane's result stream keeps all its pins
in one channel, three lanes in the south and north channels and two in the
middle one, on M2, M4 and M6. The result edge registers stand at the east side
of the spine, level with their pins, so that only the port wires run through
the channel. A channel is 11.93 um high and has no room for the registers as
well, because the lanes beside it leave no horizontal track free. APB enters
at the south end of the spine. Signals use M1 to M7. M8 and M9 carry power
only.

Power
~~~~~

The lanes have M1 and M2 rails and M5 and M6 straps. The top adds M7 straps
over everything, and M8 and M9 straps fed at the package bumps on M9. The 3%
static drop is split 1% in the lane and 2% in the top, since their drops add.
The SRAMs are counted at 3.0 mW per 256x64 and 2.5 mW per 128x64.

Clocking
~~~~~~~~

core_clk enters at the south-west corner, at the chip spine's tap shared with
the NTT unit. It runs along the south margin into the spine and north with a
tap at each lane row. The budgets are:

=====================================  ==========================
item                                   limit
=====================================  ==========================
insertion delay to any flop            595 ps, lanes included
top port to lane clock pin             at most 330 ps, matched within 20 ps
lane clock pin to its flops            175 to 225 ps
skew                                   100 ps
skew inside a lane                     50 ps
=====================================  ==========================

The top's own registers are balanced to the mean arrival at the lanes'
registers. Port budgets count from the mean clock arrival at the registers at
both levels, so the neighbouring units must clock their port registers at
the same mean latency (see `Integration`_).

The trunk is built by script, not by the tree builder. From the port a buffer
drives the clock east along the band of rows under the south lanes to the
spine, up the spine to the middle of the lane stack, and from there it halves
the rows twice, so every row tap is the same wire length from the port (about
690 um). Each tap drives three buffers: one at the pin end of each lane's
74 um run, west and east, and one beside the tap that roots the tree of the
top's registers in that row. The lane pins are thus driven from 2 um away,
and the long runs hang on the tap, whose two halves are alike. The repeaters
are SLVT BUFx16f at most 250 um apart, on wires of twice the spacing. With
LVT repeaters every 70 um the trunk took 501 ps to the lane pins, about half
of it in the repeaters.

The tree builder hangs the top's registers and clock gates below the register
buffers and builds a tree behind each clock gate. Wire repair then splits the
trees' long nets, with the trunk kept from it. The builder balances each
listed net on its own, so a register behind a gate comes a gate and a tree
later than one on the row's own tree. The clock script then balances the
leaves. Each buffer or gate that drives registers, and whose registers are
early against the lanes' mean register arrival (the lane pins plus 182.6 ps,
the lane's own mean latency from its final clock report), gets a line of
SLVT BUFx2 delay buffers in front of its clock input. A late leaf is left as
it is.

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

RTL freeze
----------

The RTL is frozen at commit d84c16f ("Enable the top's checks from the reset
pin, not from a register"). A later change to rtl/ needs a reason from a
report, a review finding or a failing test, is listed below, and is followed
by a rebuild of every level that it touches. Coverage (90% of lines and
branches) runs in the landing checks from this freeze on.

==================  ================================  ==========================================
file                change                            reason
==================  ================================  ==========================================
ksw_top_apb.sv      APB read data taken from the      sign-off crossings check: the read data
                    core's held read data alone, not  joined ack_error and ack_rdata, two core
                    also gated by ack_error           domain signals, ahead of the apb_clk
                                                      register. The core already answers an
                                                      error with zero read data, so the APB
                                                      outputs are unchanged.
==================  ================================  ==========================================
