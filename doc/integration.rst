Icefish-KSW: integration notes
==============================

The key-switch unit ``ksw_top`` is one hardened block on ASAP7 that runs at
1.0 GHz at the slow corner (SS, 0.63 V, 100 C). It holds six copies of the
lane partition ``ksw_lane`` in two columns of three around a spine with the
top's own logic, and 24 SRAMs. The accelerator carries four of these blocks,
one per HBM stack. These notes say what the neighbouring units and the chip
must provide and what they get from the block. The ports, registers and
transfer rules are in *Icefish-KSW: ports and registers*, and the arithmetic
and schedule in *Icefish-KSW key-switch unit: specification*.

The figures below come from the six-lane build's ``make signoff`` (run 33 in
the run table) and the runs beside it, each named where it is given. Both
levels give SIGNOFF PASS in that run. They describe the hand-off of release
1.2, which is of the RTL before the top's three port mends. The mended top
is signed off in run 44, whose figures are in the README and the run
record. Its mean clock arrivals at the top's registers differ from run 33's
by up to 2 ps (core_clk 406.3, 326.5 and 283.9 ps at SS, TT and FF), and a
hand-off of run 44 would carry its own reference pins.

The block and its views
-----------------------

``make views`` builds every level to GDS, writes the abstract views and the
constraint files, checks the constraint files against the project's own, and
copies the hand-off set into ``build/views/ksw_top/`` and
``build/views/ksw_lane/``. The chip needs both folders, because the top's
netlist and parasitics hold the lanes as cells.

.. list-table::
   :header-rows: 1

   * - view
     - files for each level (NAME is ksw_top or ksw_lane)
     - made from
   * - GDS
     - ``NAME.gds``
     - the final database. The top's GDS contains the lanes' GDS.
   * - LEF
     - ``NAME.lef``
     - the final database, as an abstract
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - the final database with its extracted parasitics, one corner each
   * - netlist
     - ``NAME.v``
     - the final database, scan chains stitched
   * - parasitics
     - ``NAME.spef``
     - one extraction of the routed database
   * - constraints
     - ``NAME.MODE.CORNER.sdc``, MODE ``func`` or ``shift``, CORNER ``SS``,
       ``TT`` or ``FF``
     - the project's constraints of the mode, read on the final database with
       its extracted parasitics at the corner (see `Constraints`_)

The SRAMs (``fakeram_256x64`` and ``fakeregfile_128x64``) have no layout in
the kit. They stay empty cells in the GDS, placed by name, and the chip must
merge their layouts where they exist.

Clocks
------

``core_clk`` runs at 1.0 GHz in functional mode. It enters on the south edge
at the south-west corner, at the chip spine's tap that the NTT unit shares.
From there the block's own trunk runs along the south band into the spine and
up it, with one tap for each row of lanes. ``apb_clk`` runs at 100 MHz,
asynchronous to ``core_clk``, and enters on the south edge with the APB
ports. In scan shift both clocks run at 100 MHz.

==============================================  ===============
item                                            limit
==============================================  ===============
insertion delay to any flop, in the lanes too   595 ps
skew over the whole block                       100 ps
setup uncertainty, core_clk and apb_clk         30 ps, 300 ps
hold uncertainty                                8 ps
==============================================  ===============

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock port. The NTT unit, the key fetch unit and the
result consumer must clock their port registers at the block's mean
``core_clk`` register arrival, and the APB master at the mean ``apb_clk``
arrival. The figures are the sign-off command's mean clock arrival at the
top's own registers, from the top's sign-off in run 33.

==================  =====================  ==============
corner              core_clk mean arrival  apb_clk
==================  =====================  ==============
SS, 0.63 V, 100 C   408.3 ps               65.6 ps
TT, 0.70 V, 25 C    328.2 ps               49.5 ps
FF, 0.77 V, 0 C     285.6 ps               41.0 ps
==================  =====================  ==============

Over every register and memory clock pin of both levels, flat timing in the
same run reads core_clk from 391.1 to 460.3 ps at SS (mean of the lanes'
registers 419.7 to 423.9 ps) and from 274.4 to 324.3 ps at FF.

Ports, budgets and pin edges
----------------------------

All streams are valid/ready on ``core_clk``. The budgets are the
requirements' targets, for the neighbour's side of each path, and the same
for inputs and outputs.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - neighbour
     - edge and layer
     - budget
   * - digit in
     - ``digit_valid``, ``digit_data[31:0]`` in, ``digit_ready`` out
     - NTT unit
     - west, in the channel between lane rows 0 and 1, M4
     - 400 ps
   * - key streams
     - ``key_valid[5:0]``, ``key_data[383:0]`` in, ``key_ready[5:0]`` out
     - key fetch unit
     - north, across the spine, M5, one group per lane with the west
       column's lanes (even ``n``) in the west half
     - 550 ps
   * - result streams
     - ``result_valid[5:0]``, ``result_data[383:0]`` out, ``result_ready[5:0]`` in
     - result consumer
     - east, in the two channels between the east lanes, lanes 0 to 2 in the
       south channel and 3 to 5 in the north one, M4, M6 and M2
     - 450 ps
   * - APB4
     - ``apb_p*``
     - APB master
     - south, across the spine, M5
     - 4.5 ns
   * - clocks and resets
     - ``core_clk``, ``apb_clk``, ``core_rst_n``, ``apb_rst_n``
     - chip
     - ``core_clk`` on the south edge at the south-west corner, the others
       on the south edge across the spine, M5
     - resets asynchronous
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[28:0]``, ``scan_out[28:0]``
     - tester
     - south, across the spine, M5
     - 4 ns in shift mode

The position of every pin, read from the final databases, is in *Pin order*.
Lane ``n``'s key and result words are on bits ``64n+63`` to ``64n``. Scan
chains 0 to 23 lie in the lanes, 24 to 27 in the top's ``core_clk`` domain
and 28 in its ``apb_clk`` domain.

An input budget of B means that the neighbour's data, launched from its port
register, must reach our port at most B after the reference edge, which is
the block's mean register arrival. On an output the neighbour gets B from our
port to its register, setup included. Hold is checked with a minimum external
delay of 0 on both sides. So a neighbour whose port register is clocked
later than the mean by some offset loses that offset from its input budgets
and from its hold margin on our outputs, and one clocked earlier loses it
from its output budgets and from our hold margin on its inputs. Within the
100 ps skew limit the neighbour must give any such offset back from its own
budget. On our side the port registers must sit on clock leaves no later
than the mean. In the eight-lane top of run 19 the digit port registers sat
49.8 ps after it at FF and missed hold by 19.0 ps. On the mean an input
still needs a hold margin of its own, because the check takes the early derate on the
reference register's clock and the late one on the port register's (about
29 ps at FF). The digit and result_ready inputs, whose wires are long, get
theirs at global routing. In run 33 no register misses hold, and the
worst hold slack at FF (+3.1 ps) is a scan input inside the top.

Key format
----------

Key stream ``n`` carries lane ``n``'s key words, one 64-bit word per pair
``(c, m)`` of coefficient ``c`` and the lane's modulus ``m`` (0 for ``a``,
modulus ``2n``, and 1 for ``b``, modulus ``2n+1``). Modulus 1, lane 0's ``b``,
is the special prime P. Each limb is in Montgomery form, k·R mod q with
R = 2^28, in [0, q).

=========  ===============================================
bits       content
=========  ===============================================
[27:0]     key limb for output 0, k·R mod q
[31:28]    ignored
[59:32]    key limb for output 1, k·R mod q
[63:60]    ignored
=========  ===============================================

A run takes exactly ``TILES·DIGITS·256`` words on each key stream: for each
tile, for each digit, pairs ``w = 2c + m`` from 0 to 255 in that order. The
first digit pass needs a full key bank in every lane, so the key streams must
run 256 words ahead of the digit stream, and a gap on any one key stream
holds every lane. The layout of the key banks is in *Icefish-KSW: key buffer
map*.

The digit word is one coefficient, 32-bit two's complement, centred in its
own prime. A result word holds ``Y_0`` in [27:0] and ``Y_1`` in [59:32] as
plain residues in [0, q), with the other bits 0. Result stream 0 gives 128
words per tile, only ``(c, a)``, since lane 0 gives no result for P, and
every other stream gives 256.

Domains of the streams
----------------------

Every stream is indexed by coefficient ``c``, and the block treats every
value as a coefficient-form integer. The lift reduces the signed digit into
each modulus, and the mod-down centres the accumulated residue modulo P and
subtracts the correction term. Both steps are correct only for values in
coefficient form. The key products pair digit coefficient ``c`` with key
coefficient ``c``, which is the function per coefficient index that the
requirements define, not the product in the ring. In the ring modulo X^2+1, for example, the
digit X times the key X is -1, while the lanes give (0, 1).

The block performs no number theoretic transform and no other change of
domain. The rest of the accelerator owns the digit decomposition and the
centred coefficient form of each digit, any transform into or out of the
evaluation domain, the key's conversion into Montgomery form and its order on
the key streams, and the use of the plain residues that leave on the result
streams. A key switch in the ring would need transforms between the block's
own steps, which the block does not provide.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released on its own clock. The reset rules are in the specification, section
Resets, and the port behaviour in *Icefish-KSW: ports and registers*, section
Resets.

==============  =======================================  ==============================================
reset           minimum length                           alone, it
==============  =======================================  ==============================================
``core_rst_n``  40 ns (4 apb_clk periods) and            drops the run, every buffered digit, key word
                12 core_clk cycles                       and result, and clears BUSY, DONE and every
                                                         constant. The APB side answers PSLVERR
                                                         meanwhile.
``apb_rst_n``   40 ns (4 apb_clk periods) and            resets the APB bridge only. An access in
                12 core_clk cycles                       progress is performed in full in the core or
                                                         not at all, and the core keeps running.
==============  =======================================  ==============================================

From the fifth ``core_clk`` edge after ``core_rst_n`` falls until it rises,
``digit_ready``, ``key_ready`` and ``result_valid`` are low, and no stream
moves a word while logic behind its port is in reset. The eighth edge after
``core_rst_n`` rises is the first normal one. A reset held from
power-up has no falling edge to synchronize, so there the ports are low from
the twelfth edge at the latest. After a core reset the NTT unit and the key
fetch unit must start again from the first word of a run, and software must
write every constant, DIGITS and TILES before START. An APB access that
starts more than 8 apb_clk cycles after ``core_rst_n`` rises is served
normally, and so is one in the first apb_clk cycle after ``apb_rst_n`` rises.
In shift mode, with ``core_clk`` at 100 MHz, the 12 cycles take 120 ns.
With ``test_mode`` at 1 the synchronizers pass their reset pins straight
through, so the tester controls both resets in scan.

Register map
------------

The registers, their reset values and fields, the errors and the outcome
where requests meet are in *Icefish-KSW: ports and registers*, sections
Registers, Errors and Where requests meet. At six lanes the ID register reads
0x4B53_0106, the moduli run from ``k = 0`` to 11, and DIGITS takes 1 to 11.

Power and IR drop
-----------------

Power is taken on the bench's sustained workload run, with the activity of
the final netlist, at the typical corner. The static IR drop limit of 3% per
rail is shared out between the levels, since their drops add. A lane may use
1%, measured from its own M6 supply pins, and the top 2%, fed at the package
bumps on M9.

=======================================  ==========================  ==============================
figure                                   value                       run
=======================================  ==========================  ==============================
lane power                               50.5 mW                     run 33, lane sign-off
SRAMs in the lane (estimate)             27.8 mW                     run 33
lane static IR drop                      0.82% of 1%                 run 33
block power, six lanes and the top       315.2 mW                    run 33, top sign-off
of which the lanes                       303.0 mW                    run 33
top static IR drop                       VSS 1.66%, VDD 1.50% of 2%  run 33, top sign-off
=======================================  ==========================  ==============================

The top's sign-off counts each lane with its own run's power, so the top's
drop includes the lanes' current through the top's grid, and the two drops
add to at most 2.48%. The SRAMs are counted at 3.0 mW per 256x64 and 2.5 mW
per 128x64 at 1.0 GHz, on top of their typical-only Liberty, so their share,
the power and the drops are estimates.

Abstract views and corners
--------------------------

The Liberty views are timing models written from the routed database with
the extracted parasitics and the built clock tree, so their arcs carry the
clock insertion delay. They model the functional mode only. Shift mode is
given by its constraint files. The SPEF is one extraction with the kit's
rules, which serves every corner. The lane's views give each input pin the
kit's 320 ps slew limit, so that the top's repair and sign-off judge the
slew into a lane. Run 28 is the first build of the top with these views.

==========  ===========  ================
corner      supply       temperature
==========  ===========  ================
SS          0.63 V       100 C
TT          0.70 V       25 C
FF          0.77 V       0 C
==========  ===========  ================

The LEF abstract blocks every layer that the block uses over its whole area.
Signals use M1 to M7 in the top and M1 to M6 in the lanes, and M8 and M9
carry power only. The top's supply pins are on M9.

Figures resting on the SRAMs' typical-only model
------------------------------------------------

The kit gives the two SRAMs a typical Liberty only, which serves every
corner. The following are therefore estimates until a characterised memory
model replaces it:

* setup and hold slack on every path into or out of an SRAM, at SS and at
  FF, in both levels' runs (the lane's +4.4 ps setup and +8.2 ps hold in
  run 33 included),
* the arcs through SRAM paths in the lane's and the top's Liberty views at
  every corner,
* the SRAMs' share of the lane's power, the lane's power and the lane's IR
  drop above.

Constraints
-----------

For each level, the integrator loads the constraint file of the mode and
corner being timed, beside that level's Liberty, netlist and SPEF:
``ksw_top.func.SS.sdc`` for functional setup at the slow corner,
``ksw_top.func.FF.sdc`` for hold at the fast one, ``ksw_top.shift.SS.sdc``
and ``ksw_top.shift.FF.sdc`` for scan shift, and the ``TT`` files at the
typical corner. The lane's files are named alike. ``make views`` writes each
file with OpenSTA's ``write_sdc`` after reading the project's constraints of
that mode (constraints/) on the final database, with its SPEF, the built
clock tree and the libraries of that one corner, as the sign-off run reads
them. The files hold plain SDC with the clocks propagated, and source no
script and call no procedure of ours.

The top's port budgets are the ones in the table of ports above, each set
as a maximum delay with a minimum of 0. They count from the mean clock
arrival at the level's registers. Our constraints find the register clock
pin nearest that mean at the corner being timed, through a procedure of the
sign-off command (``at_mean_arrival``), and count every budget of the clock
from that pin (``-reference_pin``). The hand-off files name the pin that was
chosen on the release build, run 34, which is the pin that its sign-off run
chose. The pin differs between corners and is the same in both modes, so
each corner has its own file. The arrival below is the pin's clock arrival
in run 34, midway between early and late with the derates, counted from the
clock's edge at its port, beside the mean over the level's registers.

========  ========  ======  =============================================  ========  ========
level     clock     corner  reference pin                                  arrival   mean
========  ========  ======  =============================================  ========  ========
ksw_top   core_clk  SS      ``u_digit.entry[192]$_DFF_P_/CLK``             408.3 ps  408.3 ps
ksw_top   core_clk  TT      ``u_bcast.lane_corr_data[427]$_DFF_P_/CLK``    328.2 ps  328.2 ps
ksw_top   core_clk  FF      ``u_seq.grant_tile[1]$_SDFFE_PP0P_/CLK``       285.6 ps  285.6 ps
ksw_top   apb_clk   SS      ``u_apb.pwdata_q[6]$_SDFF_PN0_/CLK``           65.6 ps   65.6 ps
ksw_top   apb_clk   TT      ``u_apb.apb_prdata[24]$_SDFF_PN0_/CLK``        49.5 ps   49.5 ps
ksw_top   apb_clk   FF      ``u_apb.held_addr[11]$_SDFFE_PN0P_/CLK``       41.0 ps   41.0 ps
ksw_lane  core_clk  SS      ``u_result_fifo.entry[1698]$_DFF_P_/CLK``      224.1 ps  224.1 ps
ksw_lane  core_clk  TT      ``u_result_fifo.entry[1316]$_DFF_P_/CLK``      168.4 ps  168.4 ps
ksw_lane  core_clk  FF      ``u_result_fifo.entry[1408]$_DFF_P_/CLK``      138.5 ps  138.5 ps
========  ========  ======  =============================================  ========  ========

The scan ports get 4 ns on each side in shift mode, since the tester takes
40% of the 10 ns period, and the chain outputs get 100 ps in functional
mode, where nothing reads them but they stay timed. No
``set_multicycle_path`` is used.

In shift mode every clock gate has its scan enable held at 1. The kit's
clock gate times its clock arc only while its enables are free, so OpenSTA
with the kit's Liberty stops the clock at every gate in shift mode and
leaves the gated registers without a clock (2,431 of the lane's 5,644
register clock pins in run 34). The sign-off run passes the clock through the gates,
and so do the sessions of ``make views``, which disconnect the held enable
pins first. A tool that reads the shift files must pass the clock through
the gates as well.

``make views`` checks every file. A second session reads the file alone, on
the same database, parasitics and corner, and its worst setup and hold
slack and the setup and hold slack at every port must agree with those of
our constraints within 0.1 ps. A file that does not read cleanly, holds a
command other than plain SDC or a budget without its reference pin, or
gives no port slack fails the views, and so does a line of the figures
that does not parse. In run 34 every file agreed:

========  =====  ======  ===========  ===========  =======================
level     mode   corner  worst setup  worst hold   ports with a slack
========  =====  ======  ===========  ===========  =======================
ksw_top   func   SS      +5.2 ps      +19.5 ps     930 of 980
ksw_top   func   TT      +154.3 ps    +9.9 ps      930 of 980
ksw_top   func   FF      +222.5 ps    +3.1 ps      930 of 980
ksw_top   shift  SS      +609.8 ps    +19.5 ps     930 of 980
ksw_top   shift  TT      +726.7 ps    +9.9 ps      930 of 980
ksw_top   shift  FF      +789.4 ps    +3.1 ps      930 of 980
ksw_lane  func   SS      +4.4 ps      +20.7 ps     372 of 382
ksw_lane  func   TT      +117.5 ps    +15.2 ps     372 of 382
ksw_lane  func   FF      +174.9 ps    +8.2 ps      372 of 382
ksw_lane  shift  SS      +3,610.3 ps  +20.7 ps     372 of 382
ksw_lane  shift  TT      +3,717.5 ps  +15.2 ps     372 of 382
ksw_lane  shift  FF      +3,774.9 ps  +8.2 ps      372 of 382
========  =====  ======  ===========  ===========  =======================

The ports without a slack are the supply ports and the result bits that the
word format holds at 0 (8 in the lane, 48 in the top). With the maximum
input delay of ``cmd_valid`` edited from 600 to 590 ps in a copy of
``ksw_lane.func.SS.sdc``, the check failed on that port, as it must (setup
slack 218.6 ps against our 208.6).

Every exception in our constraint files (constraints/), with its written
reason. The hand-off files carry the same exceptions as ``write_sdc``
writes them, with every pin named:

.. list-table::
   :header-rows: 1

   * - file
     - exception
     - reason
   * - ``ksw_top.func.sdc``, ``ksw_lane.func.sdc``
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - In functional use the chip's test controller holds both low, so the
       clock gates follow their enables and the reset synchronizers, not
       their test bypass, drive the reset nets.
   * - ``ksw_top.func.sdc``
     - ``set_case_analysis 0`` on ``scan_in*``
     - The chain inputs are ignored while ``scan_en`` is low, and the tester
       drives them only in shift mode, where they are timed. Holding them
       keeps the flow from buffering the long scan nets for 1 GHz.
   * - ``ksw_top.shift.sdc``, ``ksw_lane.shift.sdc``
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - While it shifts, the tester holds both high, so every clock gate is
       open, every flop takes its scan input and the resets reach the reset
       nets through the synchronizers' bypass.
   * - ``ksw_top.common.sdc``
     - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``apb_rst_n``
     - Both resets are asynchronous. They clear the first two flops of their
       synchronizer and in test mode drive the reset net through the bypass.
       A bound of one ``core_clk`` period keeps every such path timed, and a
       hold check against an asynchronous edge means nothing.
   * - ``ksw_top.common.sdc``
     - ``set_max_delay 1000 -ignore_clock_latency`` and
       ``set_false_path -hold`` from the clock pins of ``u_apb.req`` and
       ``u_apb.held_*`` to the D pins of ``u_regs.u_req_sync.meta*`` and
       ``u_regs.access_*``
     - The request crosses through the core's two-flop synchronizer. The
       held address, data, direction and strobes are set an apb_clk cycle
       before the request rises, stay stable while it is high and are taken
       only after the synchronizer has passed it. One core_clk period bounds
       their skew against the request well inside that margin.
   * - ``ksw_top.common.sdc``
     - the same pair of commands from the clock pins of ``u_regs.ack*`` and
       ``u_regs.core_up*`` to the D pins of ``u_apb.u_ack_sync.meta*``,
       ``u_apb.u_core_up_sync.meta*``, ``u_apb.apb_prdata*`` and
       ``u_apb.apb_pslverr*``
     - The acknowledge and the core's out-of-reset flag cross through
       two-flop synchronizers. The read data and error flag are written on
       the edge that raises the acknowledge and hold, through a core reset
       too, until the next access. They are taken into PRDATA and PSLVERR
       only after the synchronized acknowledge has risen, two apb_clk edges
       later.
   * - ``ksw_lane.common.sdc``
     - ``set_timing_derate`` of 0.90 early and 1.10 late on the SRAM cells
     - The SRAMs have only a typical timing view, so their delays get 10%
       each way in place of the 5% used elsewhere.

In our files the crossing exceptions name their pins through a procedure
that stops the session when a pattern matches nothing, because an empty
list would widen the exception to every path. The hand-off files list the
pins that it found.

Inside the top, each crossing between the top and a lane is split 60% on the
top's side and 40% in the lane. The lane's constraints set a maximum delay of
60% of the period (600 ps in functional mode, 6 ns in shift) on its inputs
and outputs, with a minimum of 0, counted from the lane's mean register
arrival. The top's registers are balanced to the lanes' mean, so both ends
launch and capture together. Every functional lane input is registered in
the lane's input stage and every lane output comes from a register, except
``result_ready``, which steers only the next state of the two-word output
slice. The top registers its side of each crossing too. ``core_rst_n``, which
comes from the top's registered reset tree, and the ``lead_lane`` strap take
the data budget. ``scan_en``, ``test_mode`` and the scan data are buffered
nets and are never registered at the lane boundary, because a boundary flop
on ``scan_en`` would itself shift and corrupt the clock gates' test enable.
``scan_en`` and ``test_mode`` are held by case analysis in each mode, and the
scan data take the lane's data budget.

Eight-lane derivative
---------------------

``ksw_top8`` is the block with eight lanes and 32 SRAMs, built from the same
RTL with the define ``KSW_TOP8`` around the same ``ksw_lane``. The notes
above hold for it with the differences below. The ports and registers at
eight lanes are in *Icefish-KSW: ports and registers*, which gives both
widths.

==========================  ==============================  ===============================
item                        ksw_top                         ksw_top8
==========================  ==============================  ===============================
lanes, SRAMs                6, 24                           8, 32
die                         395.01 um square                504.90 um square
moduli, DIGITS              k = 0 to 11, 1 to 11            k = 0 to 15, 1 to 15
ID                          0x4B53_0106                     0x4B53_0108
digit in                    west, channel of rows 0 and 1   west, channel of rows 1 and 2
key streams                 ``key_data[383:0]``, north      ``key_data[511:0]``, north
result streams              ``result_data[383:0]``, east,   ``result_data[511:0]``, east,
                            lanes 0 to 2 and 3 to 5         lanes 0 to 2, 3 and 4, and 5 to
                                                            7 in the three channels from the
                                                            south
scan chains                 29: lanes 0 to 23, top 24 to    37: lanes 0 to 31, top 32 to 35,
                            27, apb_clk 28                  apb_clk 36
clock to the lane pins      at most 330 ps                  at most 350 ps
package bumps (VDD, VSS)    64, 49                          100, 100
==========================  ==============================  ===============================

The clock enters at the same corner and the budgets of `Clocks`_ stand: 595
ps of insertion and 100 ps of skew over the whole block, every port budget
counted from the mean arrival at the top's registers. The lane clock pins
stand about 233 um further from the entry than in the six-lane top, so they
get 350 ps, and 350 ps with the lane's 225 ps stays under the insertion
limit. The grid and the bump pitch are the six-lane top's, so a bump over a
lane serves the same area of lane. The feed points for the IR drop check
are in signoff/ksw_top8.power.toml, written from the derivative's grid stage
(``make top8-power``).

Both tops read the same constraint files (constraints/ksw_top.*.sdc), which
take the lane count from the ports. ``make views-ksw_top8`` writes the
derivative's hand-off set into ``build/views-ksw_top8/ksw_top8/`` and
``build/views-ksw_top8/ksw_lane/``, with the constraint files named
``ksw_top8.MODE.CORNER.sdc``, and ``make pin-order-ksw_top8`` writes its pin
order (doc/pin_order_ksw_top8.rst). The derivative is not signed off yet,
so neither has been made from a final database, and the figures of the
sections above (mean clock arrivals, power, IR drop, constraint checks)
have no counterpart at eight lanes yet. On the final database of run 40,
which misses the clock slew limit at TT on 33 register clock pins, flat
timing reads core_clk from 426.8 to 510.4 ps at SS over every register and
memory clock pin (skew 83.6 ps) and from 308.3 to 362.3 ps at FF, and the
lane clock pins 287.4 to 296.3 ps at SS. The runs so far are in the run
table (runs 35 to 43).
