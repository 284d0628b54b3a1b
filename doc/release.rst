Icefish-KSW release 1.2
=======================

Release 1.2 is a patch of the hand-off of the six-lane key-switch unit. The
design, its RTL, constraints, kit set-up and layout stages are those of
release 1.1: no file under rtl/, constraints/ or kit/ and no layout stage of
the flow differs from commit fa8f19f, which run 33 built for release 1.1.
What changes is the hand-off itself. Its constraint files now load in any
timing tool, two layout pictures that showed earlier layouts are drawn
again, and figures in the documents cite the runs that made them.

Build
-----

Run 33's build was no longer on the machine, so the databases were built
again. ``make signoff`` run 34 is one build of commit 06dd636 from a fresh
clone with an empty build folder. That commit is release 1.1 with the
locked limits of the eight-lane derivative copied in, which no check of the
six-lane block reads, so run 34 builds the inputs of run 33. It rebuilt both
levels to GDS, the top through its ECO stage, and gave the same figures as
run 33 at both levels.

Run 34 shared the machine with other runs, and its processors were
oversubscribed for most of it: it took 476 minutes to the top's verdict,
flat timing and lane pin check (run 33, on a machine of its own: 178). The
session that ran it ended before the last three own checks (SLVT share, the
top's floorplan check and the withdrawn shape), and those three were run
afterwards in the same clone on the same build, by the same make targets
(``make signoff-item-vt-share signoff-item-top-floorplan
signoff-item-withdrawn signoff-summary``). Nothing was rebuilt for them.

Verdicts
--------

==========  ==========================================  ==========================================
level       ``signoff run`` in run 34                   ``signoff run --release``, eae210e
==========  ==========================================  ==========================================
ksw_lane    SIGNOFF PASS, 28 checks                     SIGNOFF PASS, 29 checks
ksw_top     SIGNOFF PASS, 29 checks                     SIGNOFF PASS, 30 checks
==========  ==========================================  ==========================================

The ``--release`` runs were made on run 34's databases from a clean clone
of commit eae210e, after ``make views`` there. They count one check more
than run 34 at each level: the clone stood where the locked limits could be
compared (lock), and run 34's clone did not, so its lock check had nothing
to judge. The release commit changes only documents after eae210e
(doc/release.rst, README.md, runs/runs.rst), which no stage of the build
reads.

The own checks of run 34 passed eleven of eleven: flat timing across both
levels in both modes at SS and FF, lane pins, SLVT share, both floorplan
checks, the withdrawn shape, the lane's clock budget, scan shift through
every chain of both final netlists (29 chains of 40,379 flops at the top,
4 of 1,410 in the lane), the four-state simulation and the RTL tests.

Figures
-------

Every figure of release 1.1 came out the same in run 34:

=====================================  ====================================
figure                                 run 34 (= run 33)
=====================================  ====================================
lane outline, utilization              166.86 x 111.24 um, 51.5%
lane setup / hold, extracted           +4.4 ps SS / +8.2 ps FF
lane clock, pin to flops               174.6 to 221.8 ps, spread 47.2 ps
top die                                395.01 um square, channels 11.83 um
top setup / hold, extracted            +5.2 ps SS / +3.1 ps FF
clock at the lane pins                 230.7 to 234.9 ps at SS
flat insertion delay / skew            460.3 ps / 69.2 ps at SS
flat setup / hold                      +4.4 ps SS / +3.1 ps FF
SLVT share, lane / top / whole block   2.28% / 6.69% / 2.78%
cells synthesized, lane / top          53,204 / 31,529
block power at the workload            315.2 mW (SRAMs estimated)
=====================================  ====================================

The README's table and status stay those of run 33, which they name.

Views
-----

``make views`` ran on run 34's final databases in a clean clone of commit
eae210e, the release commit before its documents, in 31 minutes. It
rebuilt no stage, wrote the top's Liberty and LEF, and wrote and checked
the constraints of each level, mode and corner (doc/integration.rst,
Constraints): all twelve agreed with our constraints within 0.1 ps. The
views are 26 files, 13 a level: GDS, LEF, Liberty at SS, TT and FF, the
final netlist, the SPEF, and ``NAME.MODE.CORNER.sdc`` for the modes func
and shift at SS, TT and FF. LISTING.txt names commit eae210e with no change
in the checkout, and gives each file's size and SHA-256 as below. ``make
pin-order`` on the same databases wrote doc/pin_order.rst unchanged. None
of the view files is committed.

After the release commit, ``make views`` ran again on the same databases
from a clean clone of the release commit (94cd623). It rebuilt nothing,
all twelve constraint files agreed again, and the 26 files came out byte
for byte as listed below; LISTING.txt there names 94cd623 with no change in
the checkout.

==================================  ===========  ================================================================
file                                      bytes  SHA-256
==================================  ===========  ================================================================
``ksw_lane/ksw_lane.func.FF.sdc``       169,673  2cf9986f73925e025054c4588d5e041744e98689e8e738280638f2599ca2effc
``ksw_lane/ksw_lane.func.SS.sdc``       169,673  ca8770e40eae5076bf53d25675430c9f80faa25aa044ece327a2e5086a456941
``ksw_lane/ksw_lane.func.TT.sdc``       169,673  59edd14c0a45994900332144ba67165b964266476fad91534c6c0af67eb0f0b8
``ksw_lane/ksw_lane.gds``            83,875,648  5cf80fa2da40bb960f91868a5024da9dbe5bd5674640c97faac597de86505812
``ksw_lane/ksw_lane.lef``                62,985  e2b09ee2ecd1581736e8ca19ad89cb10265beffce8275616134cc1ab5006af24
``ksw_lane/ksw_lane.shift.FF.sdc``      170,053  c03fcbfcfcdf1a801a2cf596afbfdb4d4257e0cd641547098f3fd8efb649511b
``ksw_lane/ksw_lane.shift.SS.sdc``      170,053  a630e593eabd2032ff61c08c2093a03db0ad7ab7ffacd74c74268f47aaa06a7e
``ksw_lane/ksw_lane.shift.TT.sdc``      170,053  184cb298d123524074043acbe54aa85caf2688e46a7fcf6ddaf9a48c3d443ff9
``ksw_lane/ksw_lane.spef``           83,671,173  d90abb7cfac53208324a8a600230df229737734c2bc956d586ff08426110c60d
``ksw_lane/ksw_lane.v``               6,393,686  ad0e116493f07053c840a442b699a88f58e32b918d5191ba8dd467d3a6c5873a
``ksw_lane/ksw_lane_FF.lib``            285,153  7a384efedf79c2664226ab6c2efd82b36d130e72c842870356c3d75c56ea9934
``ksw_lane/ksw_lane_SS.lib``            285,606  aaa7b49ae107557eb08a00c808faa81271fe2735e9f8b99474813708c633e908
``ksw_lane/ksw_lane_TT.lib``            285,280  fce0c2f99146f9130ee024e0a907cb46bc9906a9f558dd2c14706c5869368c7b
``ksw_top/ksw_top.func.FF.sdc``         443,177  49ec5f39672cda8247db0911f35d8bc3ac8345026c9800f232e7171f64f12503
``ksw_top/ksw_top.func.SS.sdc``         431,873  5de957c8fd71f415123cbd99144741f4471654182bc974df5d821a1f732c4f47
``ksw_top/ksw_top.func.TT.sdc``         448,289  1a16bc935c30ae1e9f631175c4ac47aefbee20e06950e9ab4c7ff4263e88f3b9
``ksw_top/ksw_top.gds``             184,788,256  623f087e2561b4b9cc4d6d7b7942aa95b56b1f6330483765a0b81661c85d0617
``ksw_top/ksw_top.lef``                 158,745  09af92099c7c9e0cd5d2b0c4ee9b32c9de31a2a6e4b8fede1181550e75289547
``ksw_top/ksw_top.shift.FF.sdc``        441,914  ddea29701801f915e9389caed2e8578fcf27647835de7098ec0b46caec06571b
``ksw_top/ksw_top.shift.SS.sdc``        430,610  e573b1f80840c873338c308a766c24d966d56432b210f3dae69f7b3ba01ccc27
``ksw_top/ksw_top.shift.TT.sdc``        447,026  52772777c59ffe3aeaf4dbdfec644d8a464fe09edc60c9d0be32d1f9ad00be05
``ksw_top/ksw_top.spef``             76,230,954  4710b8eb50b572d1353c327658d991bd79d2f4aa20a17d63bb0128ec015ea5f9
``ksw_top/ksw_top.v``                 5,261,932  37f3bda0c9b716241264e5f9247a7850b4088be1768868cff06cd5fe7bd18c0d
``ksw_top/ksw_top_FF.lib``              736,198  dd47cc0d88b4ac17960b62b0b7768bec1f90a152dac81b1243271b192877a792
``ksw_top/ksw_top_SS.lib``              737,778  117c85fb48a4b09f8ea5c8d69a8513b8b7c1545202925523a5cc817a893db7ca
``ksw_top/ksw_top_TT.lib``              737,212  f611aa4b9e29f44a5acf96e297b28ea255d372a672c415f8c3b123352050bc99
==================================  ===========  ================================================================

Changes from release 1.1
------------------------

* ``make views`` writes the constraints of each level, mode and corner
  from the final database (``NAME.MODE.CORNER.sdc``), with every port
  budget counted from the register clock pin that the sign-off constraints
  chose, written out by name, and no procedure, ``source`` or machine path.
  They replace the copies of constraints/ in the views. A second session
  reads each file alone and holds its worst setup and hold and its slack at
  every port to those of the project's constraints within 0.1 ps; recovery,
  removal and clock gating checks are timed as the sign-off run times them.
  An input budget edited from 600 to 590 ps made the check fail, as it
  must. The integration notes (Constraints) say which file to load and give
  the reference pins and their arrivals on the release build.
* runs/img/ksw_top_place.png and ksw_lane_place.png had shown the eight-lane
  top and an earlier lane outline. They are drawn again from run 34's
  placement databases; the run table lists each picture with its run.
* Figures in doc/ and the README that cited runs since overtaken now cite
  the run that made them (the lane's +4.4 ps setup and +8.2 ps hold are run
  33's, not runs 22 and 27's).

What stays listed
-----------------

The pending list keeps the four rows of release 1.1 for the six-lane block:
the lane's and the top's planned sizes, about twice the requirements'
estimates, and two surviving mutants of the top, each with its reason. None
of them is a miss of a sign-off check.

The top's setup margin is thin (+5.2 ps at SS, in the correction unit's
Montgomery multiplier), and so is its hold margin (+3.1 ps at FF, a scan
input inside the top), as in release 1.1.
