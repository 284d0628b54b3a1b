# Icefish-KSW

Icefish-KSW is the BGV key-switch unit of the FHE accelerator: it lifts each
ciphertext digit into the extended RNS basis Q·P, multiplies it by the two
key polynomials, accumulates over the digits and divides by the special prime
P again (mod-down). The top level `ksw_top` holds eight copies of the hardened
lane partition `ksw_lane`, each with two 28-bit moduli, two Montgomery
multipliers, two 256x64 key banks and two 128x64 accumulators, 32 SRAMs in
all. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![placed lane](runs/img/ksw_lane_place.png)

The design is **not signed off**. Both levels are placed at 1.0 GHz at full
size. Clock trees, routing, GDS and the sign-off runs are the next work.

| target | limit | measured | run |
|---|---|---|---|
| digit tile cycles | 256 | 256 | bench `+test=workload` |
| tile period, 15 digits | | 4,122 cycles | bench `+test=workload` |
| correction term, output register to subtract register | at most 8, equal in all lanes | 7 in every lane | `tests/rtl` corr_align_tb |
| lane setup slack, placed, SS | 0 ps | see runs/ | lane placement |
| top setup slack, placed, SS | 0 ps | see runs/ | top placement |
| lane utilization | 52% | see runs/ | lane placement |
| SLVT share | at most 28% of cells | see runs/ | lane placement |
| mutants caught | 85% / 70% | see runs/ | `signoff --only mutants` |

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, ports and registers, design review |
| rtl/ | SystemVerilog, one module per file; rtl/models has our SRAM models |
| model/ | reference model and the generator of tests/cases |
| tb/ | the self-checking top-level testbench |
| tests/ | unit and RTL tests, four-state and scan shift simulations, own checks |
| constraints/ | SDC per level and mode |
| kit/ | the kit set-up script |
| flow/ | the flow's Tcl library and the per-block files |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD, Yosys
with read_slang, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
The ASAP7 platform of OpenROAD-flow-scripts is read from `$FLOW_HOME`; the kit
set-up script makes a run-time copy under build/ without the withdrawn
`fakeram_256x128`.

## Use

    make test            # model, unit, bench, RTL and four-state tests
    make ci              # the landing checks (.ci/run calls this)
    make lane-place      # lane: synthesis, floorplan, power grid, placement
    make top-place       # top: lane views, synthesis, floorplan, placement

The test command is `make ci`. Results land in build/, which can be a link to
a cache folder.
