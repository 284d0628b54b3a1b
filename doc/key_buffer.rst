Icefish-KSW: key buffer map
===========================

Each lane keeps the key words of one digit pass while the key stream brings
in those of the next. The buffer holds 512 words of 64 bits in two
single-port ``fakeram_256x64`` banks, one digit each. It was planned on one
256x128 macro (16.72 x 84.0 um), which the memory release withdraws and the
kit set-up script leaves out of the build's library set. Two 256x64 banks
hold the same bits in the same area, and since each bank has a port of its
own, a pass can read one while the key stream fills the other. The price is a
second macro in every lane, with its own address, enables and clock (278
signal pins where the single macro had 267).

Words and fields
----------------

A bank holds one digit's key words for one tile, one word per pair. Pair
``w = 2c + m`` stands for coefficient ``c`` (0 to 127) and the lane's modulus
``m`` (0 for ``a``, 1 for ``b``), and its key word sits at word address ``w``.
The key stream delivers the words in that order, so the write address is the
count of words written into the bank, and a digit pass reads with its pair
number.

=========  =====================================================================
bits       content
=========  =====================================================================
[27:0]     key limb for output 0 in Montgomery form, k·R mod q\ :sub:`m`, R = 2^28
[31:28]    ignored
[59:32]    key limb for output 1, in the same form
[63:60]    ignored
=========  =====================================================================

The bank stores the word as it arrives. The read data register keeps only
the two limbs (56 bits) and holds them two cycles after the read address.

Which bank
----------

Two flags in each lane choose the banks, and the lane's reset clears both.
The write flag toggles after every 256th word written. The read flag toggles
at the read of pair 255 of every digit pass, and mod-down passes, which read
no keys, leave it alone. So digit pass ``j`` after a reset reads bank
``j mod 2``, and the ``j``-th group of 256 words fills the same bank, whatever
the digit count and across tile boundaries. With three digits per tile, tile
0 reads banks 0, 1, 0 and tile 1 reads 1, 0, 1. A bank chosen by digit parity
would put tile 0's last digit and tile 1's first digit on bank 0 back to back,
with no time to refill it in between.

Start and release
-----------------

The top owns the key flow control. For each lane a key unit (``ksw_top_key``)
counts the words taken at the north port and the full banks that no pass has
started yet. The sequencer (``ksw_top_seq``) grants it the space of two banks
at START and of one more at each digit pass's tail commit, while the run still
needs keys. A digit pass issues its pair 0 only when a full bank waits in
every lane, because a single-port bank cannot be filled while it is read. A
gap on any one key stream therefore holds all lanes.

A bank is released at its pass's tail commit, when the sequencer issues pair
249, six cycles before pair 255. We counted the cycles that follow from the
RTL. The command path runs through the sequencer's issue register, the row
register of the broadcast and the lane's input register, and the bank reads in
the cycle in which the lane's input register holds the pair (``key_read`` in
``ksw_lane_control``). The key path runs through the grant register, three
delay registers and the ``key_ready`` register in the top, then the port
register and three pipe stages of ``ksw_top_key`` and the lane's input
register, and the bank writes in the cycle in which that register holds the
word (``ksw_lane_keybuffer``). Cycle ``I`` is the one in which the issue
register holds pair 255.

=======  =====================================================================
cycle    event
=======  =====================================================================
I-6      issue register holds pair 249, and the grant register releases the bank
I-3      the grant reaches lane n's key unit in the top, which adds 256 words of space
I-2      ``key_ready[n]`` is high, and the first refill word is taken
I-1      that word is in the port register
I+2      pair 255 is in the lane's input register, last read of the bank
I+3      the refill word is in the lane's input register and is written at address 0
=======  =====================================================================

The read and the write take place at the clock edge that ends their cycle, so
the first refill write follows the last read by exactly one edge. The other
end is as tight. The sequencer sees a full bank three cycles after its last
word is taken, and a pass that starts at once reads pair 0 one edge after that
word is written. An assertion in ``ksw_lane_keybuffer`` checks in simulation
that no bank is asked to read and write in one cycle.

Place in the lane
-----------------

The two banks stand side by side at the north edge, with their pin edges
facing a shared 10 um column that has no rows. Bank 0 is mirrored. The
floorplan script finds both macros by their master and places the first in
name order to the west. The figures below are read off the routed lane
(tests/check_floorplan.tcl on its final database), whose outline is 166.86 x
111.24 um (3,090 sites by 412 rows), with a macro of 16.72 x 42.0 um.

.. list-table::
   :header-rows: 1

   * - bank
     - instance in ``ksw_lane``
     - orientation
     - origin (um)
     - extent in x (um)
     - pin edge
   * - 0, west
     - ``u_keybuffer.g_bank[0].u_bank.u_ram``
     - MY
     - (24.192, 69.216)
     - 24.192 to 40.912
     - east, x = 40.912
   * - 1, east
     - ``u_keybuffer.g_bank[1].u_bank.u_ram``
     - R0
     - (50.912, 69.216)
     - 50.912 to 67.632
     - west, x = 50.912

The banks span y = 69.216 to 111.216 um. Their origin is the die height less
the macro height (69.24 um), snapped down to the 0.048 um M4 track grid, so
that the macro pins, at a pitch of 0.288 um, meet routing tracks. Bank 1
starts a bank width and the 10 um column east of bank 0. Rows are cut 5 um
beside each bank and 2 um below, which fills the column, and the 19.2 um of
rows west of bank 0 take the key and result registers near the lane's pins.
In the top, lane ``n`` is ``g_lane[n].u_lane``. In the top's west column the
whole lane is mirrored, so there bank 0 reads as R0 and bank 1 as MY, and the
column still lies between them.

.. code-block:: text

   y = 111.24, north edge of the lane
     +--------+---------------+----------+---------------+-- ... --+---------------+
     |        | bank 0, MY    |          | bank 1, R0    |         | accumulator 0 |
     | rows   |               |  column  |               |  rows   | to y = 77.616 |
     | key and|               |  10 um,  |               |         +---------------+
     | result |        pins ->|  no rows |<- pins        |         | accumulator 1 |
     | regs   +---------------+          +---------------+         | below         |
     |        y = 69.216
   x = 0    24.192         40.912     50.912          67.632     158.5        166.86

   The lane's pins are on the west edge (x = 0), and the data flow runs in the
   full-width rows to the south.

Pins
----

The pins come from the macro's LEF in the kit. Every signal pin is a
0.024 um square on M4 at the pin edge (x = 0 in the macro's own frame). The
offsets count from the macro's south edge, so in the lane they are 69.216 um
higher.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - offset (um)
     - pitch (um)
     - driven by or driving
   * - ``rd_out[63:0]``
     - output
     - 0.048 to 18.192
     - 0.288
     - the read mux and the key word register
   * - ``wd_in[63:0]``
     - input
     - 19.104 to 37.248
     - 0.288
     - the key word in the lane's input register
   * - ``addr_in[7:0]``
     - input
     - 38.160 to 40.176
     - 0.288
     - the write count while writing, else the pair
   * - ``we_in``
     - input
     - 41.088
     -
     - write enable
   * - ``ce_in``
     - input
     - 41.376
     -
     - read or write enable
   * - ``clk``
     - input
     - 41.664
     -
     - ``core_clk``
   * - ``VDD``, ``VSS``
     - supply
     - 55 straps each on M4
     - 0.768
     - the lane's grid

The supply straps run across the whole macro width and repeat every
0.768 um. The macro blocks M1 to M4 over its whole area, so M5 and M6 pass
over it.
