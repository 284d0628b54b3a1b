Top: floorplan and placement
============================

The top's die follows the lane's LEF: 517.05 um square, lanes in two columns
of four with 11.93 um channels and a 154.1 um spine, lane origins on the
0.192 um grid. The own floorplan check passes (3,040 lane pin shapes on the
top's tracks, nothing on M8 or M9).

=====================================  ================  ================
run                                    SS setup WNS/TNS  failing endpoints
=====================================  ================  ================
stale netlist, views without arcs      -193.8 / -6.4 ns  96 correction, 4 result ports
current netlist, first try             -286.9 / -2.5 ns  16 result-ready enables, 12 correction
result edge slices moved, repair       -48.0 / -0.37 ns  16, all ``u_corr.partial``
=====================================  ================  ================

The lane's Liberty views had no timing arcs at first: the view script did
not read the SLVT library that the lane's repair uses, and it timed the lane
with an ideal clock. Every earlier top run therefore timed no path into or
out of a lane. The views now read every flavour and propagate the lane clock
once its tree is built (622 arcs each, clock pin 20.8 fF).

The result ports' output registers sat in the spine about 300 um from the
east pins (-77 ps). After global placement each lane's east-edge slice, its
clock gate and its ready logic are now moved beside their pins and legalized
in the channels: the worst result_data slack is +188.7 ps. The remaining
misses are the 29 x 6 bit partial products of ``delta = t·u`` in the
correction unit (``rtl/ksw_top_corr.sv``), which closed on the netlist alone
(+37 ps) once the top mapped at 800 ps and without the Booth option, and lose
it in placement. Hold at FF is -1.7 ps before any hold repair.

Clock trunk
-----------

The trunk has not been built. Timed on the placed top with the port's driving
cell, an M7 trunk at double width and spacing from the south-west port to
each lane pin (about 780 um) reaches the pins in 287.5 to 288.0 ps with SLVT
BUFx16f repeaters every 250 um, and 336.6 ps with LVT ones, against the
330 ps budget. The wire values are estimates.
