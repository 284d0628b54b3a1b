Lane: first synthesis
=====================

The first synthesis of the full lane (Yosys with read_slang, ABC against the
LVT SS Liberty at a 1,000 ps target, flops mapped to DFFHQNx1, the four SRAMs
as black boxes) gave 53,151 cells and 6,678 um2 of cells, against the plan's
27,000 cells and 3,500 um2 (report ``1_synth_units.txt``).

=========================  ========  ==========
unit                       cells     area (um2)
=========================  ========  ==========
Montgomery multiplier, 2x  12,576    about 1,500 each
reducer, 2x                7,682     904.5 each
datapath glue              2,507     326
result FIFO, 40 words      6,797     1,086.6
accumulator                1,847     237.3
input stage                494       82.5
constants                  389       61.9
key buffer                 333       40.0
control                    267       43.7
total                      53,151    6,678
=========================  ========  ==========

The plan priced two modular multipliers at 12,000 cells and two reducers at
4,000. Each Montgomery multiplier holds three 28-bit products and each reducer
two, ten arrays of 28 x 28 bits per lane in carry-save form, and the result
FIFO is 2,240 flops, since its depth follows the credit loop.

The top alone synthesizes to about 28,400 cells (8,240 flops, of which about
2,080 are key pipes, 2,050 result slices and 1,350 constant copies). At eight
lanes the block is about 453,000 cells. Six lanes would be the count nearest
232,000, but would cut the modulus chain from 15 primes to 11, so eight are
kept and the planned size is corrected in the specification instead.
The locked planned sizes (54,000 per lane, 31,000 for the top) hold both
counts within their 1.5 bound.
