Icefish-KSW: ports and registers
================================

This is what ``ksw_top`` and its eight-lane derivative ``ksw_top8`` show at
their ports and registers. The two differ only in ``N``, which stands for
``NUM_LANES``: 6 in ``ksw_top`` and 8 in ``ksw_top8`` (the RTL also accepts 7).
Where a width or a range depends on it, the tables give the value for
``ksw_top`` and then for ``ksw_top8``, as in 6 / 8. So ``ksw_top`` has 12
moduli (11 primes of Q and P) and ``ksw_top8`` has 16 (15 primes and P). The
arithmetic that the results follow is in the specification (doc/spec.rst,
section Arithmetic).

Ports
-----

============  ===  ================  ========  =====================================
port          dir  width             clock     use
============  ===  ================  ========  =====================================
core_clk      in   1                           1.0 GHz
apb_clk       in   1                           100 MHz, asynchronous to core_clk
core_rst_n    in   1                 async     core domain reset, active low
apb_rst_n     in   1                 async     APB domain reset, active low
digit_valid   in   1                 core_clk  digit stream
digit_ready   out  1                 core_clk
digit_data    in   32                core_clk  one digit coefficient, signed
key_valid     in   N (6 / 8)         core_clk  key stream, one per lane
key_ready     out  N (6 / 8)         core_clk
key_data      in   64·N (384 / 512)  core_clk  lane n on bits 64n+63 to 64n
result_valid  out  N (6 / 8)         core_clk  result stream, one per lane
result_ready  in   N (6 / 8)         core_clk
result_data   out  64·N (384 / 512)  core_clk  lane n on bits 64n+63 to 64n
apb_psel      in   1                 apb_clk   APB4 slave
apb_penable   in   1                 apb_clk
apb_pwrite    in   1                 apb_clk
apb_paddr     in   12                apb_clk
apb_pwdata    in   32                apb_clk
apb_pstrb     in   4                 apb_clk
apb_pprot     in   3                 apb_clk   ignored
apb_prdata    out  32                apb_clk
apb_pready    out  1                 apb_clk
apb_pslverr   out  1                 apb_clk
scan_en       in   1                           shift enable, 0 in functional mode
test_mode     in   1                           1 in test modes, 0 in functional mode
scan_in       in   4·N+5 (29 / 37)             chain inputs
scan_out      out  4·N+5 (29 / 37)             chain outputs
============  ===  ================  ========  =====================================

Scan chains 4n to 4n+3 lie in lane ``n``, chains 4N to 4N+3 in the top's
core_clk domain and chain 4N+4 in its apb_clk domain.

Streams
-------

A word moves on a stream in a cycle in which its valid and ready are both high
at the rising edge of core_clk. The block raises a valid output only with its
data, and holds both until the word is taken. On inputs the block needs no such
hold: it takes a word in any cycle in which both are high. Ready outputs may
change in any cycle.

Digit stream
~~~~~~~~~~~~

A run takes ``TILES·DIGITS·128`` digit coefficients: for each tile, for each
digit, coefficients 0 to 127 in order. The port takes the coefficients of one
digit pass only after that pass is opened (specification, Tail commit), so
``digit_ready`` is low between passes and while the block is idle. Within a
pass it can take one coefficient a cycle until its buffer is full, and then one
every second cycle on average.

Key streams
~~~~~~~~~~~

Key stream ``n`` carries lane ``n``'s key words. A run takes
``TILES·DIGITS·256`` words on each: for each tile, for each digit, pairs
``w = 0`` to 255 in the order (c0, a), (c0, b), (c1, a) and so on.
``key_ready[n]`` is high only while the run still needs words for lane ``n``
and lane ``n`` has a key bank that is free or filling. It is low while the
block is idle. A gap on any key stream delays the next digit pass in every
lane.

Result streams
~~~~~~~~~~~~~~

Each tile gives, on result stream ``n`` for ``n >= 1``, 256 words in the order
(c0, a), (c0, b), ... (c127, b), and on stream 0, 128 words (c0, a) to
(c127, a). The words of lane ``n`` come from its moduli ``2n`` and ``2n+1``.
Streams are independent: a low ``result_ready`` on one stream does not stop
the others at once, but it stops the next mod-down pass once that lane's result
buffer has no room, and so in time every stream. A lane's result buffer holds
44 words, 40 in the lane and 4 in the top.

Run
~~~

Software writes the constants, DIGITS and TILES, and then writes START. The
block sets BUSY, takes the streams, and clears BUSY and sets DONE when the last
result word of the run has been taken at its port. BUSY is set before START's
PREADY. BUSY falls and DONE rises on the same core_clk edge, 2 edges after the
edge that takes the last result word, so a STATUS read that follows START
shows BUSY or DONE until software clears DONE. The first digit pass needs its
key bank full in every lane, so the key streams must run ahead of the digit
stream by 256 words.

APB
---

The APB4 slave runs on apb_clk. Every access is a 32-bit word access; bits
[1:0] of the address are ignored. Every access takes at least two apb_clk
cycles of wait states, since it crosses into the core domain or waits for the
bridge to see the core domain's state. ``apb_pprot`` is
ignored. An access that ends with PSLVERR has no effect, and its read data is
0.

Registers
~~~~~~~~~

=========  =======  ======  =========================  ==============================================
offset     name     access  reset                      content
=========  =======  ======  =========================  ==============================================
0x000      ID       RO      0x4B53_0106 / 0x4B53_0108  [7:0] NUM_LANES, [15:8] 1, [31:16] 0x4B53
0x004      CTRL     WO      0                          [0] START: 1 starts a run; reads 0
0x008      STATUS   RO/W1C  0                          [0] BUSY (RO), [1] DONE (write 1 clears)
0x00C      DIGITS   RW      1                          [3:0] digits per tile, 1 to 2N-1 (11 / 15)
0x010      TILES    RW      1                          [15:0] tiles per run, 1 to 65535
0x014      T        RW      0                          [19:0] t
0x018      TINV     RW      0                          [27:0] t^-1·R^2 mod P
0x100+16k  Q(k)     RW      0                          [27:0] q of modulus k, k = 0 to 2N-1 (11 / 15)
0x104+16k  QINV(k)  RW      0                          [27:0] -q^-1 mod 2^28
0x108+16k  PINV(k)  RW      0                          [27:0] P^-1·R^2 mod q
=========  =======  ======  =========================  ==============================================

Modulus ``k`` is lane ``k/2``'s modulus ``a`` for even ``k`` and ``b`` for odd
``k``, for ``k`` from 0 to 2N-1. Modulus 1 is P. Write data above a register's
width is ignored and reads as 0, and the range checks below apply to the
field alone (a write of 0x11 to DIGITS sets 1). Reads have no side effects.

Errors
~~~~~~

An access ends with PSLVERR, and has no effect, when

* the address is not in the table above (0x10C+16k included, and moduli
  ``k >= 2N``),
* a write has PSTRB other than 4'b1111,
* it writes ID,
* it writes DIGITS, TILES, T, TINV, Q, QINV, PINV or CTRL while BUSY is 1,
* it writes DIGITS with 0 or more than 2N-1, or TILES with 0,
* the core domain is in reset, or was reset during the access, or the bridge
  is still recovering from such a reset (specification, APB to core crossing).

Where requests meet
~~~~~~~~~~~~~~~~~~~

================================================  ==========================================
case                                              outcome
================================================  ==========================================
constant write while BUSY                         PSLVERR, the constant keeps its value
START while BUSY                                  PSLVERR, the run goes on unchanged
START with DONE set                               starts; DONE stays until cleared
DONE clear in the cycle that a run ends           DONE is set (the set wins)
STATUS write with bit 1 clear                     no effect, no error
key word offered for a lane with no free bank     not taken (key_ready low)
digit offered between passes or while idle        not taken (digit_ready low)
APB access during a core reset                    PSLVERR, no effect; an access is during
                                                  a core reset when ``core_rst_n`` is low
                                                  at the apb_clk edge that samples its
                                                  setup phase
core reset during an APB access                   PSLVERR, or normal completion if the core
                                                  had performed the access before its reset,
                                                  never performed later
APB reset during an APB access                    performed in full in the core, or not at all
core reset during a run                           run dropped, BUSY and DONE 0, constants 0
result_ready low on one stream                    that stream waits; others go on until
                                                  the next pass needs the held lane's room
================================================  ==========================================

Resets
~~~~~~

Each reset must last at least 40 ns (4 apb_clk periods) and at least 12
core_clk cycles. From the fifth core_clk edge after ``core_rst_n`` falls until
``core_rst_n`` rises, ``digit_ready``, ``key_ready`` and ``result_valid`` are
low, and no stream takes or gives a word while any logic behind its port is in
reset. A reset held low from power-up has no falling edge to synchronize, so
there the ports are low from the twelfth core_clk edge, the minimum reset
length, at the latest. An APB access that the core has not performed before its reset ends
with PSLVERR. An access that starts more than 8 apb_clk cycles after
``core_rst_n`` rises is served normally, as is one that starts in the first
apb_clk cycle after ``apb_rst_n`` rises (the bridge takes a transfer that is
already in its access phase when it leaves reset). After either reset the
first accepted word on a stream and the first APB access behave as after
power-up.
