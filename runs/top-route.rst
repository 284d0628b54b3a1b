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
