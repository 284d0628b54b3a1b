# Icefish-KSW

Icefish-KSW is the BGV key-switch unit of the FHE accelerator: it lifts each
ciphertext digit into the extended RNS basis Q·P, multiplies it by the two
key polynomials, accumulates over the digits and divides by the special prime
P again (mod-down). The top level `ksw_top` holds eight copies of the hardened
lane partition `ksw_lane`, each with two 28-bit moduli, two Montgomery
multipliers, two 256x64 key banks and two 128x64 accumulators, 32 SRAMs in
all. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed lane](runs/img/ksw_lane_route.png)

The design is **not signed off**. The lane partition is routed to GDS and
its first whole sign-off run passes 24 checks, among them equivalence, DRC,
LVS, static IR drop and slack. Of the four it failed, gate-level simulation
and structure pass on re-runs after fixes; electrical (38 slew pins) and the
record stay open (see signoff/pending). The top
is placed at 1.0 GHz with its lanes as hardened blocks; its clock tree,
routing and sign-off run are the next work.

| target | limit | measured | run |
|---|---|---|---|
| digit tile cycles | 256 | 256 | bench `+test=workload` |
| tile period, 15 digits | | 4,122 cycles | bench `+test=workload` |
| correction term, output register to subtract register | at most 8, equal in all lanes | 7 in every lane | tests/rtl `corr_align_tb` |
| mutants caught, all / control | 85% / 70% | 100% / 90% | `signoff --only mutants` |
| lane setup / hold slack, routed, extracted | 0 ps | +3.0 ps SS / +5.5 ps FF | lane sign-off run |
| lane utilization, aspect | 52%, 1.5:1 | 49.9%, 171.34 x 114.21 um | lane sign-off run |
| lane clock, pin to flops | 175 to 225 ps, skew 50 ps | 168.2 to 198.6 ps, skew 24.2 ps | lane sign-off run, own clock report |
| lane static IR drop | 1% | 0.96% | lane sign-off run |
| SLVT share | at most 28% of cells | lane 1.5%, top 0% | flow reports |
| top setup slack, placed | 0 ps | -48 ps SS | top placement |
| top clock to lane pins | 330 ps, matched within 20 ps | not built; 288 ps in an M7 trunk estimate | top placement |
| top static IR drop | 2% | not run | |
| channels, top shape | 12 um, square | 11.93 um, 517.05 um square | own floorplan check |
| cells | about 232,000 | lane 53,216 synthesized, top 34,796 | synthesis |

The runs behind each figure are recorded in runs/. The synthesized size is
nearly twice the requirements' estimate, mainly because each lane holds ten
28 x 28 bit products; eight lanes are kept, since six would cut the modulus
chain (runs/lane-synthesis.rst).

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
    make ci              # the landing checks
    make lane-final      # lane: synthesis to the final database and GDS
    make top-place       # top: lane views, synthesis, floorplan, placement

The test command is `make ci`, which is `make ci-function` and
`make ci-flow`; `.ci/run` starts those two side by side. Results land in build/, which can be a link to a
cache folder. The project's own checks stand beside `signoff` where it does
not measure a target: the floorplan checks (tests/check_floorplan.tcl,
tests/check_top_floorplan.py), the withdrawn-shape check
(tests/check_withdrawn.sh), the scan shift simulation (tests/scan), the
four-state simulation (tests/xcheck) and the RTL tests (tests/rtl).
