# Icefish-KSW

Icefish-KSW is the BGV key-switch unit of the FHE accelerator: it lifts each
ciphertext digit into the extended RNS basis Q·P, multiplies it by the two
key polynomials, accumulates over the digits and divides by the special prime
P again (mod-down). The top level `ksw_top` holds eight copies of the hardened
lane partition `ksw_lane`, each with two 28-bit moduli, two Montgomery
multipliers, two 256x64 key banks and two 128x64 accumulators, 32 SRAMs in
all. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

![routed top](runs/img/ksw_top_route.png)

The design is **not signed off**. The lane partition is signed off: its whole
`signoff` run gives SIGNOFF PASS (runs/lane-route-signoff.rst, run again on
the current RTL). The top, with the lanes as hardened blocks, was rebuilt and
routed to GDS without router violations (runs/top-rebuild.rst). Flat timing
across both levels meets setup, insertion delay and skew, and misses hold by
11.0 ps at FF on the digit input ports; the lane clock pins meet their
budget. The top's sign-off run passes every check but four: gate-level
simulation (a lane assertion fires before the top's reset tree has reset the
lane), slack (the same digit port hold, -19.0 ps at FF), electrical (18
slew pins on the correction broadcast) and clocks (clock-pin slew 84 ps at TT
on the result edge slices, limit 60). Every miss stands in signoff/pending
with its figure.

| target | limit | measured | run |
|---|---|---|---|
| digit tile cycles | 256 | 256 | bench `+test=workload` |
| tile period, 15 digits | | 4,122 cycles | bench `+test=workload` |
| correction term, output register to subtract register | at most 8, equal in all lanes | 7 in every lane | tests/rtl `corr_align_tb` |
| coverage, lines / branches | 90% / 90% | 100% / 100% (4 points excluded with reasons) | `signoff --only coverage`, both levels |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | `signoff --only mutants` |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane sign-off run |
| lane setup / hold slack, extracted | 0 ps | +10.7 ps SS / +6.3 ps FF | lane sign-off run |
| lane utilization, aspect | 52%, 1.5:1 | 49.9%, 171.34 x 114.21 um | lane sign-off run |
| lane clock, pin to flops | 175 to 225 ps, skew 50 ps | 168.1 to 198.2 ps, skew 23.7 ps | own clock report, lane sign-off run |
| lane static IR drop | 1% | 0.96% | lane sign-off run |
| lane power | | 50.3 mW (SRAMs 27.8 mW at the given estimates) | lane sign-off run |
| SLVT share | at most 28% of cells | lane 1.48%, top 5.08%, whole block 1.84% | own SLVT check, final databases |
| setup / hold slack across both levels | 0 ps | +7.4 ps SS / -11.0 ps FF (hold missed) | own flat timing, extracted |
| top clock to lane pins | 330 ps, matched within 20 ps | 297.3 to 309.4 ps, spread 12.1 ps | own lane pin check, final top |
| insertion delay, skew | 595 ps, 100 ps | 512.7 ps, 67.9 ps | own flat timing, SS |
| top static IR drop | 2% | VDD 0.69%, VSS 0.48% | top sign-off run |
| top setup / hold slack, extracted | 0 ps | setup met in every mode and corner / -19.0 ps FF (missed) | top sign-off run |
| top clock-pin slew at TT | 60 ps | 84.1 ps on 39 of 8,057 pins (missed) | top sign-off run |
| scan shift, every chain | no wrong bit | top 37 chains, 53,173 flops; lane 4 chains of 1,410: pass | own scan shift simulation, final netlists |
| channels, top shape | 12 um, square | 11.93 um, 517.05 um square | own floorplan check |
| top routing | no overflow, no violations | 0 overflow, 0 router violations | top global and detailed route |
| cells | about 232,000 | lane 53,216 synthesized, top 34,847 (before the read data change) | synthesis |

The SRAM figures rest on the memories' typical-only Liberty and are
estimates. The synthesized size is nearly twice the requirements' estimate,
mainly because each lane holds ten 28 x 28 bit products; eight lanes are
kept, since six would cut the modulus chain (runs/lane-synthesis.rst).

The RTL is frozen at commit d84c16f; the one change since, to the APB read
data path, and its reason are listed in the specification (RTL freeze).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, ports and registers, design review |
| rtl/ | SystemVerilog, one module per file; rtl/models has our SRAM models |
| model/ | reference model and the generator of tests/cases |
| tb/ | the self-checking top-level testbench |
| tests/ | unit and RTL tests, four-state and scan shift simulations, floorplan checks |
| constraints/ | SDC per level and mode |
| kit/ | the kit set-up script |
| flow/ | the flow's Tcl library, the per-block files, own checks (flow/check) and views |
| signoff/ | sign-off configurations, locked limits and the pending list |
| runs/ | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The project needs the installed `signoff` command (sign-off), OpenROAD and
OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts is read
from `$FLOW_HOME`; the kit set-up script makes a run-time copy under build/
without the withdrawn `fakeram_256x128`.

## Use

    make test            # model, unit, bench, RTL and four-state tests
    make ci              # the landing checks
    make lane-gds        # lane: synthesis to the final database and GDS
    make top-gds         # top: lane views, synthesis to the final database and GDS
    make views           # hand-off views of both levels in build/views
    make signoff         # both levels from scratch to GDS, signoff on each, own checks

The test command is `make ci`, which is `make ci-function` and
`make ci-flow`; `.ci/run` starts those two side by side. Results land in
build/, which can be a link to a cache folder.

`make signoff` takes hours. It rebuilds both levels, runs `signoff` on the
lane and then on the top, and runs the project's own checks where `signoff`
does not measure a target: flat timing across both levels in both modes at
SS and FF with the clock insertion delay and skew (flow/check/flat_timing.tcl),
the clock arrival at the lane pins (flow/check/lane_pins.tcl),
the SLVT share per level and in all (flow/check/vt_share.py), the floorplan
checks of both levels (tests/check_floorplan.tcl, tests/check_top_floorplan.py),
the withdrawn-shape check (tests/check_withdrawn.sh), the lane's clock budget
(flow/lib/clock_report.tcl), the scan shift simulation through every chain of
both final netlists (tests/scan), the four-state simulation (tests/xcheck) and
the RTL tests with the correction alignment (tests/rtl). It fails unless both
levels print SIGNOFF PASS and every own check passes. The constraints set no
clock-path slew limit, so no own clock-pin slew check is needed; `signoff`
judges clock slew in its clocks check.
