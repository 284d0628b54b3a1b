Top: clock trunk, congestion in the east channels, routing
==========================================================

Clock trunk
-----------

The trunk of the previous placement (LVT BUFx12f every 70 um) timed 501 ps
to the lane pins. It is now built from SLVT BUFx16f on wires of twice the
width and spacing (``flow/ksw_top/clock.tcl``). Timed on the placed top with
the trunk alone (no register trees), on placement estimates with the clock
wires at M5's single-width values, the lane pins see:

=================  ================  ========
repeater spacing   lane pins, SS     buffers
=================  ================  ========
100 um             353.6 to 353.9    23
150 um             316.1 to 316.4    19
200 um             316.1 to 316.4    19
250 um             308.4 to 308.7    18
=================  ================  ========

BUFx24 repeaters were slower at every spacing (329.3 ps at 250 um), since
their input loads the wire more. With the register trees hung on the same
row tap as the lanes' runs, the east lanes came 16 to 27 ps after the west
ones, because the tap net's Steiner tree ran through the register root. Each
tap now drives three buffers beside it, one per lane and one for the
registers, and the eight pins matched within 3 ps. The builder's own wire
repair works on every clock net and split the 250 um runs, so it is left off
for the top's trees.

Congestion in the east channels
-------------------------------

The first global route of the routed-flow top did not converge: after 20
extra iterations it was still removing overflow. A three-iteration run on
the same database (``global_route -congestion_iterations 3``) gave::

   Total         16479671       1573428            9.55%            56 / 26 / 155600

Every overflowing gcell lay over the east lanes (30,520 over row 1 alone,
horizontal), where the lanes leave no track but M7. The result edge slices
had been moved into the east ends of the channels, beside their ports, so an
11.93 um channel carried about 350 wires and a dense cluster of cells, and
the router spilled over the lanes. The slices now stand at the east side of
the spine, level with their ports, and only the port wires run through the
channels::

   Total         16479863       1299000            7.88%             6 /  9 / 655

The remaining overflow sat on three nets (``result_data[170]`` to ``[173]``)
of lane 2, whose stream had been split between two channels, so that its
slice's control crossed lane 3 vertically. Each lane's stream now keeps its
pins in one channel (3, 2 and 3 lanes, on M2, M4 and M6)::

   Total         16479916       1296084            7.86%             5 /  6 / 45

Timing to global route
----------------------

Flow reports (SS setup with 5% OCV, FF hold, estimated wires):

==========================  ================  ==============
stage                       SS setup WNS/TNS  hold SS / FF
==========================  ================  ==============
place                       -50.9 / -108 ps   +22.0 / -1.6
clock tree, repaired        -51.3 / -151      +18.5 / +9.5
global route, repaired      -27.2 / -858      +21.8 / +7.5
==========================  ================  ==============

The failing paths all start at the reset register ``u_reset.unit_rst_n[0]``
and end at ``u_bcast.lane_corr_data``, the row stage of the correction
broadcast: the register's net spans the spine from the south to the north
rows through twelve buffers, and the last wire into the row register runs
about 170 ps. SLVT is open to repair at the top now, and the 48 ps of the
correction unit's partial products that failed the previous placement are
met. At the tree stage the lane pins see 335.2 to 338.8 ps with the 5% late derate (319.1 to 322.5 ps without, flow/check/lane_pins.tcl on the globally routed top), and the row
delay lines needed 0 to 1 buffers to bring the top's registers to the
lanes' mean (row means 512.5 to 539.1 ps against 519.2 ps), all on
placement estimates.

Detailed routing
----------------

The first detailed route (8 threads) fell from 3,014 violations after the
first iteration to 226 after the fifth, and then stayed at 43 from the
tenth. Its report after ten iterations::

     39 violation type: Rect Only
      3 violation type: Short
      1 violation type: Metal Spacing

Every Rect Only marker lies on a trunk net (``clock_lane_1``,
``clock_south_1``, ``core_clk`` and others) on M4 or M5, at the bends and
via ends of the double-width wires, which ASAP7's rectangle-only rule on
those layers does not allow. The run was stopped. The trunk now keeps its
non-default rule through global routing, so the tracks beside it stay free,
and is routed at the normal width (``flow/ksw_top/route.tcl``).

The second detailed route (14 threads, from the same global route) ended
with 0 violations after 14 iterations (16,768 after the initial pass, 2,931
after the first, 174 after the fifth) in 67 minutes.

Two faults came out after routing. The trunk's buffers and their output nets
had the same names (``clock_lane_7`` and others), which a Verilog netlist
cannot hold, so the scan shift simulation could not compile the final
netlist. ``flow/ksw_top/clock.tcl`` now names each such net ``NAME_net``; the
routed database of this run had its 23 nets renamed by the same rule before
the final stage, with no change to any shape.

The trunk at normal width misses the lane pin budget. ``make lane-pins`` on
the final top with its extracted parasitics (SS, no derates)::

   g_lane[0].u_lane/core_clk     329.9 ps
   g_lane[1].u_lane/core_clk     348.5 ps
   g_lane[2].u_lane/core_clk     333.9 ps
   g_lane[3].u_lane/core_clk     350.5 ps
   g_lane[4].u_lane/core_clk     329.5 ps
   g_lane[5].u_lane/core_clk     328.5 ps
   g_lane[6].u_lane/core_clk     320.2 ps
   g_lane[7].u_lane/core_clk     339.8 ps
   ... 320.2 to 350.5 ps, spread 30.3 ps, limit 330 ps and 20 ps: fail

The path to lane 7 shows where it goes: the 74 um run from the buffer beside
the tap to the lane pin, now thin, takes 36 ps and reaches the pin with a
115 ps slew, and the 250 um runs take 47 to 68 ps each. The next tree should
drive each lane pin from a buffer at the pin end of its run, as the first
trunk did, and keep the wide wires on M6 and M7, where no rectangle-only
rule applies, with double spacing below.

Flat timing
-----------

``make flat-timing`` on the final top and lane netlists with their
extracted parasitics (every lane instance annotated, 0 unannotated drivers
with a load), one mode and corner per session::

   func  SS  setup core_clk WNS  -69.7 ps, 117 failing endpoints
   func  SS  insertion delay max 554.4 ps, skew 151.9 ps
   func  FF  hold  core_clk WNS  -19.5 ps, 10 failing endpoints
   shift SS  hold  core_clk -18.5 ps, apb_clk -7.0 ps (one endpoint each)
   shift FF  hold  core_clk -19.5 ps, apb_clk -10.6 ps

   insertion delay of core_clk at SS, from the port, no derates
     top                  7921 sinks  min  402.5  mean  494.8  max  548.3 ps
     g_lane[0].u_lane     5646 sinks  min  498.3  mean  513.3  max  528.7 ps
     g_lane[3].u_lane     5646 sinks  min  524.1  mean  539.1  max  554.4 ps
     g_lane[6].u_lane     5646 sinks  min  488.4  mean  503.5  max  518.8 ps

The insertion delay is within 595 ps everywhere. The skew is not: the top's
own registers spread over 146 ps, because the tree builder does not balance
the gated branches below the row roots against the ungated ones, and the
delay lines balance only each row's mean. The hold misses come from that
spread too. The worst starts at ``g_key[7].u_key.lane_valid``, clocked at
294.5 ps at FF, and ends in lane 7's input register at 421.8 ps. The setup
misses are the reset-to-broadcast paths of the global route, now -69.7 ps
with the extracted wires.

Sign-off run
------------

``signoff run signoff/ksw_top.toml -j 10`` on the final top (lanes by their
views, LEF and GDS). Of the checks it reached in this session, these pass in
substance (their only failing item was a pending row under which nothing
failed any more, and the rows are removed): equiv, rtl, placement, macros,
power, lvs, corners and parasitics; lock, size, design, bench, coverage and
mutants pass outright. The misses::

   OPEN  gatesim      0 of 22 items passed
         %Error: ksw_lane_control.sv:124: Assertion failed in ksw_tb.dut.u_g_lane[7].u_lane.u_control.no_reducer_conflict
   OPEN  structure    unread_input: 9 unread inputs not listed (apb_paddr[0], apb_paddr[1], apb_pprot[0] ...)
   OPEN  grid         pins: 36 supply pins are on no net of their kind: clock_south_1/VDD ...
   OPEN  ir           the current of clock_south_1, clock_trunk_south_1, clock_spine_2 and 15 more cannot be counted
   OPEN  crossings    logic ahead of u_apb.apb_prdata[0] joins u_regs.ack_error, u_regs.ack_rdata[0] and can glitch
   OPEN  electrical   slew/func/SS: 106 pins over; worst g_key[5].u_key.lane_data[55]$_DFF_P_/SI 0.5491 ns (at most 0.32)
                      port_buffers: 37 ports meet logic with no buffer or pad between: scan_in[0] ...
   OPEN  slack        setup/func/SS: -0.069683 ns, u_reset.unit_rst_n[0]$_DFF_P_/QN to u_bcast.lane_corr_data[62]$_DFF_P_/D
                      hold/func/FF: -0.008812 ns, digit_data[0] to u_digit.port_data[0]$_DFF_P_/D
                      hold/shift/SS: -0.039531 ns, scan_in[32] to u_regs.ack_rdata[10]$_SDFFE_PP0P_/SI

The gate-level runs stop on a lane assertion from every random start while
the top's netlist is equivalent to its RTL: the lane's checks are armed by
its reset input, which the top's randomly started reset tree drives, so they
fire before the lane has been reset. The grid and ir misses are the trunk
buffers, which were kept from changes before global_connect joined their
supply pins (the clock script now joins them first). Later in the
run sdc, constrained and exceptions passed in substance, and clocks missed::

   OPEN  clocks       port_skew/func/SS/core_clk: 0.087571 ns (at most 0.05), g_result[7].u_result.u_edge_slice.skid_valid$_SDFFE_PP0P_/CLK at 0.4045, mean 0.492
                      slew/func/TT: 300.26 ps (at most 60), g_result[2].u_result.u_edge_slice.skid_valid$_SDFFE_PP0P_/CLK; 35 of 8057 pins over

The clock-pin slew follows from leaving the tree builder's wire repair off
for the top: the result edge slices hang on long unbuffered leaf wires. The
checks drc, routing, levels and record had not finished when the session
ended, and stay listed.
