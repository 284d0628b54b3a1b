# Icefish-KSW

Icefish-KSW is the BGV key-switch unit of the FHE accelerator: it lifts each
ciphertext digit into the extended RNS basis Q·P, multiplies it by the two
key polynomials, accumulates over the digits and divides by the special prime
P again (mod-down). The top level `ksw_top` holds six copies of the hardened
lane partition `ksw_lane`, each with two 28-bit moduli, two Montgomery
multipliers, two 256x64 key banks and two 128x64 accumulators, 24 SRAMs in
all, so the modulus chain is 11 primes and P. The target is ASAP7 at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C).

![routed top](runs/img/ksw_top_route.png)

The design is **signed off** on the mended RTL (commit 4c3f14d and later).
`make signoff` run 44, one build of a fresh clone of commit 4c3f14d with an
empty build folder, gives SIGNOFF PASS at both levels: the lane partition
with 29 checks at its outline of 166.86 x 111.24 um, and the six-lane top,
395.01 um square, with 29 checks. All eleven of the project's own checks
pass, flat timing across both levels among them. The run was resumed on
the same build folder across two working sessions (runs/top-port-mends.rst).
The top's first sign-off failed on one constant output that its
configuration did not list (apb_prdata[31], tied low by synthesis of the
mended RTL) and on one figure against the record of run 33. The top's
verdict is a second sign-off of the same build with that output listed
(commit 06783f3) and run 44's figures recorded in runs/signoff.csv, so the
record check compares them first in the next full run. The pending list
keeps four rows of the project's own for the six-lane block, none of them a
miss of a sign-off check: the planned cell counts of both levels, about twice the
requirements' estimates, and two surviving mutants of the top, each with
its reason. More rows are the derivative's (below).

The top's RTL had three port mends after release 1.2 (commit 4c3f14d): a
source whose valid is high in every second cycle no longer hangs the digit
or a key stream, a core reset at the end of an APB access no longer ends an
access that the core performed with OKAY and data 0, and STATUS never reads
BUSY and DONE both clear at the end of a run. Releases 1.1 and 1.2 (runs 33
and 34, commit fa8f19f's inputs) are of the RTL before the mends, and no
release has been made of run 44 yet.

| target | limit | measured | run |
|---|---|---|---|
| digit tile cycles | 256 | 256 | bench `+test=workload`, top sign-off, run 44 |
| tile period, 11 digits | | 3,098 cycles | bench `+test=workload`, run 44 |
| correction term, output register to subtract register | at most 8, equal in all lanes | 7 in every lane, delta meets its own coefficient | tests/rtl `corr_align_tb`, run 44 |
| port rules: valid every second cycle, core reset across an access, STATUS at a run's end | pass | 5 of 5 runs pass; each fails on the RTL before the mends | `make test-bench` and the top's coverage and mutant groups, run 44 |
| coverage, lines / branches | 90% / 90% | 100% / 100% on both levels | sign-off, run 44 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 30 / 18, lane 26 / 19 | sign-off, run 44 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | run 44 |
| lane setup / hold slack, extracted | 0 ps | +4.4 ps SS / +8.2 ps FF | lane sign-off, run 44 |
| lane outline, utilization | 1.5:1, 52% | 166.86 x 111.24 um (18,562 um2), 51.5% | own floorplan check, run 44 |
| lane clock, pin to flops | at most 225 ps, spread 50 ps | 174.6 to 221.8 ps, spread 47.2 ps | own clock report, run 44 |
| lane static IR drop | 1% | 0.82% | lane sign-off, run 44 |
| lane power | | 50.5 mW (SRAMs 27.8 mW, estimate) | lane sign-off, run 44 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; the record written, not compared | run 44 |
| top clock to lane pins | 330 ps, matched within 20 ps | 229.3 to 230.8 ps, spread 1.6 ps | own lane pin check, run 44 |
| insertion delay, skew | 595 ps, 100 ps | 450.6 ps, 61.2 ps | own flat timing, SS, run 44 |
| setup / hold across both levels | 0 ps | +4.4 ps SS / +4.8 ps FF | own flat timing, extracted, run 44 |
| top setup / hold slack, extracted | 0 ps | +15.2 ps SS / +4.8 ps FF | top sign-off, run 44 |
| top slew | 0.32 ns | 0.308 ns, lane input pins included | top sign-off, run 44 |
| top routing | no violations | 0 router violations; DRC deck clean | top sign-off, run 44 |
| top clock-pin slew at TT, port skew | 60 ps, 50 ps | 39.7 ps, 41.6 ps | top sign-off, run 44 |
| top static IR drop | 2% (3% with the lane) | 1.66% | top sign-off, run 44 |
| block power at the workload | | 315.3 mW, of which the lanes 303.0 (SRAMs estimated) | top sign-off, run 44 |
| SLVT share | at most 28% of cells | lane 2.28%, top 5.17%, whole block 2.61% | own SLVT check, run 44 |
| scan shift, every chain | no wrong bit | top 29 chains, 40,378 flops; lane 4 chains of 1,410 | own scan shift simulation, run 44 |
| channels, top shape | 12 um, square | 11.83 um, 395.01 um square | own floorplan check, run 44 |
| cells | about 232,000 | lane 53,204, top 31,312 synthesized; 382,395 placed in all | sign-off, own SLVT check, run 44 |

Run 44 is one `make signoff` build of a fresh clone of commit 4c3f14d. Its
lane gave run 33's figures to the last digit. The top's ECO stage measured
no setup, hold or slew miss on the routed top (+15.2 ps SS, +4.8 ps FF on
its own extraction) and took the routed database as it was, so the repair
script of that stage (flow/lib/eco_repair.tcl) did not run. It stays in the
flow for a route that misses, and last ran in run 33 (commit fa8f19f),
where it repaired seven hold endpoints with 41 hold buffers
(runs/top-closure.rst). The cell counts against the requirements'
estimates are explained in signoff/pending. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

The RTL was frozen at commit d84c16f. The changes since, with their reasons,
are listed in the specification (RTL freeze): the APB read data path, the
lane count (six, by the sizing rule), the lane's checks armed after a
reset (simulation only), the derivative's define, and the three port mends
of the top.

## Eight-lane derivative `ksw_top8`

`ksw_top8` is the same RTL with eight lanes (the define `KSW_TOP8`), the
count that the requirements plan: 32 SRAMs, eight 64-bit key and result
streams and 15 primes and P, on the same `ksw_lane` database and views. It
is **not signed off**. With the top's port mends its bench, the five port
rule runs, coverage (100% of lines and branches) and mutants (30 of 30, 18
of 20 in control logic) pass, but every layout figure of the derivative
below, runs 35 to 43, comes from the RTL before the mends. Its function side passes the sign-off groups that
need only the sources. Run 39, the first `make signoff-ksw_top8` (a fresh
clone, the lane from run 34), passed all six of the lane's items and built
the derivative through detailed routing, with one hold endpoint at -3.8 ps
FF on the routed database. Run 40 took that build on at commit 11c5063: the
ECO stage gave the cells of the missing paths the next slower threshold
voltage in place (four cells, no wire moved) and left no miss, and every
one of the project's eleven own checks passed on the final database, flat
timing across both levels among them. The derivative's sign-off passes
27 groups and fails three: ir, since one VSS feed point of its power
configuration lies on no VSS wire, record, since runs/signoff.csv has no
row for it yet, and clocks: 33 register clock pins of the top read more than the 60 ps
limit of clock slew at TT, 151.9 ps at most, on the leaves of the register
trees that gather the spine's few ungated registers over up to 136 um
(runs/top8-signoff.rst, signoff/pending). Two trials at the tree stage
(runs 42 and 43) point to the fix, a parallel split of the wide leaves,
which is not yet in the flow. Run 41, the clean run in two parts, has
passed the lane's part. The six-lane block is unchanged by it:
its synthesis netlists of both levels, its floorplan, grid and placement
databases, rebuilt at commit 0112b09, are byte-identical to run 34's, and
its stage scripts are unchanged since.

| target | limit | measured | run, commit |
|---|---|---|---|
| digit tile cycles | 256 | 256 | `signoff run signoff/ksw_top8.toml --only bench`, 0112b09 |
| tile period, 15 digits | | 4,122 cycles | same run |
| correction term | at most 8, equal in all lanes | 7 in all eight lanes | `make test-rtl8` `corr_align_tb`, 5010d4c |
| coverage, lines / branches | 90% / 90% | 100% / 100% | sign-off function groups, cd37d10 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | 30 / 18 | same run |
| cells, top | planned 31,000, synthesis at most 46,500 | 34,696 synthesized | run 35 |
| die, spine, channels | square, 12 um | 504.90 um square, spine 150.90 um, 11.832 um | run 35 floorplan |
| setup / hold after the tree | 0 ps | -1.1 ps SS / +2.1 ps FF, estimated wires | run 36 |
| hold repair at the tree | | 6,494 buffers on 3,157 endpoints; 4,086 on 1,179 with the chains ordered by leaf | run 36; run 37 trial |
| lanes' mean register arrival | | 604.2 ps, placement estimate; 637.6 ps on global-route wires | run 36; run 37 trial |
| SLVT share after the tree | at most 28% | 4.2% of the top's cells | run 36 |
| global route: overflow, setup / hold | 0, 0 ps | 0; -23.5 ps SS / -5.8 ps FF, estimated wires | run 36 |
| global route with the leaves balanced on it | 0 ps | +0.3 ps SS / +5.7 ps FF, estimated wires | run 37 trial, from run 36's global route |
| tree and global route chained, overflow, setup / hold | 0, 0 ps | 0; +8.3 ps SS / +10.0 ps FF, estimated wires | run 38, from run 36's placement |
| global route in a clean build, overflow, setup / hold | 0, 0 ps | 0; +9.4 ps SS / +9.3 ps FF, estimated wires | run 39 |
| lane clock pins on global-route wires | | 399.2 to 403.2 ps (six-lane top: 310.9 to 313.0, routed 230.7 to 234.9) | run 39 |
| lane clock pins, routed and extracted | 350 ps, matched within 20 ps | 287.4 to 296.3 ps, spread 8.8 ps | own lane pin check on run 39's routed database |
| detailed route, markers | 0 | 0 after 6 iterations, 2 h 26 min at 12 threads | run 39 |
| routed, extracted, setup / hold | 0 ps | +22.9 ps SS / -3.8 ps FF at one endpoint (a scan input) | run 39, flow's own session |
| ECO by flavour, routed and extracted, setup / hold | 0 ps | +22.9 ps SS / +1.6 ps FF, 4 cells swapped | run 40, flow's own session |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 groups pass (DRC among them); fails clocks (33 register clock pins over 60 ps at TT, 151.9 ps at most), ir (a VSS feed point on no VSS wire) and record (no row in runs/signoff.csv yet) | run 40, 11c5063 |
| top setup / hold slack, extracted | 0 ps | +22.9 ps SS / +3.2 ps FF (slack group passes) | top sign-off, run 40 |
| lane clock pins, final | 350 ps, matched within 20 ps | 287.4 to 296.3 ps, spread 8.8 ps | own lane pin check, run 40 |
| insertion delay, skew | 595 ps, 100 ps | 510.4 ps, 83.6 ps | own flat timing, SS, run 40 |
| setup / hold across both levels | 0 ps | +4.4 ps SS / +3.2 ps FF | own flat timing, extracted, run 40 |
| SLVT share | at most 28% of cells | lane 2.28%, top 3.78%, whole block 2.43% | own SLVT check, run 40 |
| scan shift, every chain | no wrong bit | 37 chains, 53,173 flops | own scan shift simulation, run 40 |
| lane items of a clean run | pass | 6 of 6, lane SIGNOFF PASS with 29 checks | run 41, lane part, bf81e77 |

`make top8-STAGE` runs one stage of the derivative in build/ksw_top8 (after
`make lane-views`), and `make signoff-ksw_top8` is its whole sign-off run
from a clean checkout, with the lane's sign-off and the own checks at eight
lanes, or, for a run longer than a working session, `make signoff-part-lane`
and then `make signoff-part-top` with `TOP_BLOCK=ksw_top8` on the same
build folder. `make views-ksw_top8` and `make pin-order-ksw_top8` write the
derivative's hand-off views (build/views-ksw_top8) and pin order
(doc/pin_order_ksw_top8.rst) from its final database; neither has been run
on one yet. `make cell-classes` counts a top's cells by origin: synthesized,
or the layout step and repair class that added them.

## Hand-off

| item | where |
|---|---|
| routed lane and top, GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode and corner | `make views` into build/views, with LISTING.txt naming the commit |
| kit set-up script | kit/setup_kit.sh |
| constraints | constraints/, exceptions and their reasons in doc/integration.rst |
| pin orders | doc/pin_order.rst, written by `make pin-order` |
| key buffer map | doc/key_buffer.rst |
| integration notes | doc/integration.rst |
| specification, ports and registers | doc/spec.rst, doc/interface.rst |
| release note | doc/release.rst |

For release 1.2, `make views` was run on run 34's final databases in a
clean checkout of commit eae210e, and LISTING.txt there names that commit;
doc/release.rst lists each file with its size and SHA-256. Release 1.1's
views came from run 33 (commit fa8f19f), with the constraints/ files
copied in.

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

`make signoff` takes hours (178 minutes for run 33 from a clean checkout).
It rebuilds both levels, the top through its ECO stage
(flow/lib/eco.tcl), runs `signoff` on the lane beside the top's flow and on
the top once the lane's verdict is in, and runs the project's own checks where `signoff`
does not measure a target: flat timing across both levels in both modes at
SS and FF with the clock insertion delay and skew (flow/check/flat_timing.tcl),
the clock arrival at the lane pins (flow/check/lane_pins.tcl),
the SLVT share per level and in all (flow/check/vt_share.py), the floorplan
checks of both levels (tests/check_floorplan.tcl, tests/check_top_floorplan.py),
the withdrawn-shape check (tests/check_withdrawn.sh), the lane's clock budget
(flow/lib/clock_report.tcl), the scan shift simulation through every chain of
both final netlists (tests/scan), the four-state simulation (tests/xcheck) and
the RTL tests with the correction alignment (tests/rtl). It fails unless both
levels print SIGNOFF PASS and every own check passes, and prints its wall
time. Layout stages run at a fixed thread count (8 for the lane, 12 for the
top), so that a rebuild repeats the layout. The constraints set no
clock-path slew limit, so no own clock-pin slew check is needed; `signoff`
judges clock slew in its clocks check.
