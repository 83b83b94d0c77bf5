Release 1.0
===========

Release 1.0 signs off both levels under the release bars, on layouts that
``make signoff`` rebuilt from a fresh clone of commit 0a6c652. Before that
run, one change reached the layouts: hold into the SRAMs got more margin,
and the new figures were recorded.

SRAM hold margin
----------------

The kit's fast SRAM view is at -55 C and the cells' at -40 C, so at the
fast corner the SRAM asks for less hold than it would need at -40 C. The
flat hold check was taught to report the worst path into and out of the
SRAMs, and on the partition as it stood the worst hold path of the whole
partition ran into an SRAM::

    sram hold into worst 0.030 ns at u_store.u_sram1.u_macro/A_DIN[25]
    sram hold out_of worst 1.771 ns at u_store.capture_1[43]$_DFF_PN0_/D

From the kit's cell views at 1.32 V, delays fall by at most 5.5% from
-40 C to -55 C. That bound also contains the process corner, so it is an
estimate on the safe side. On the largest fast hold requirement of the
SRAM, 0.49 ns, it gives a shortfall of at most 0.027 ns, close to the
0.030 ns of slack. The partition's constraints now carry 0.08 ns of hold
uncertainty at the SRAM clock pins in place of 0.05 ns, and the layout
repaired to it (run ``band-final-sram``). The flow took 73 s from
synthesis to views.

========================================  ============  ============
Partition, fast corner                    before        after
========================================  ============  ============
hold uncertainty at the SRAM clock pins   0.05 ns       0.08 ns
worst hold slack into an SRAM             +0.030 ns     +0.036 ns
same, counted against 0.05 ns             +0.030 ns     +0.066 ns
worst hold out of an SRAM                 +1.771 ns     +1.772 ns
========================================  ============  ============

The top was then rebuilt on the partition's new views (run
``top-final-sram``, 9 minutes). Its layout moved more than the partition's
did, because the top's placement follows the views: sign-off's setup slack
at the top went from +0.662 to +0.324 ns. The worst path is now the chain 1
region compare, from ``g_estimator[2].u_estimator.envelope[2]`` through 27
cells to ``g_quantizer[1].u_quantizer.out_region[5]``. The envelope flop
drives 69 fF with a single-strength cell (0.72 ns) before its fan-out
buffers. No further repair was tried, since every check passes with margin.

Both levels' whole runs with ``--record`` then renewed
``runs/signoff.csv`` (``band-signoff-sram``, 30 minutes with the extra
DRC rules; ``top-signoff-sram``, 13 minutes). Both gave SIGNOFF PASS.

A first release run
-------------------

``make signoff`` now runs both levels with ``--release``. On a fresh clone
of 0a6c652 with an empty build folder it took 27 min 32 s (run
``release-candidate``)::

    SIGNOFF PASS dpd_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS thornback_dpd: 30 passed; not applicable: lock, frozen, rebuilt, faults
    make signoff rc 0, 1652 s

The clone's DEF of the top is byte for byte the one of the recorded run,
so the figures are the same. Each level's GDS differs only in the stream's
date. The lock check is not applicable in a clone outside the project's
folder. The partition's release run in the project's folder on the same
layout passed it with 30 checks (``band-release-main``).

Supply fed at the strap ends
----------------------------

The review of the floorplan (row R31) asked where the supply enters. The
top's grid had been judged with its TopMetal2 straps held at the supply
along their whole length, which is the sign-off command's default for a
block's supply pins. Nothing lies above TopMetal2 on this kit, so a chip
can reach the straps only at the block's west and east edges, with
TopMetal2 straps of its own. Sign-off of the top now feeds the grid at
both ends of every full-width strap, 166 points that
``scripts/strap_sources.py`` writes from the final DEF into
``signoff/thornback_dpd.sources.toml``. ``make signoff`` first checks that
the file still matches the layout; a copy with one point moved by 10 nm
fails it.

==================================  ==============  ==============
Top, static drop                    along straps    at strap ends
==================================  ==============  ==============
drop, worst rail                    0.069%          0.283%
drop, worst rail (mV)               0.83            3.39
share of the top, 1.0%              7%              28%
==================================  ==============  ==============

Run ``top-signoff-sram`` against ``top-signoff-endfed``, the same layout.
Every other figure of the top stayed as it was.

Sign-off under the release bars
-------------------------------

The release run is ``make signoff`` on a fresh clone of 0a37f4d with an
empty build folder (run ``release-1.0``)::

    SIGNOFF PASS dpd_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS thornback_dpd: 30 passed; not applicable: lock, frozen, rebuilt, faults
    make signoff rc 0, 1631 s

It took 27 min 11 s and gave the figures of the recorded runs, with the
top's DEF byte for byte the one of ``top-signoff-endfed``. The record check
held every figure to ``runs/signoff.csv`` (17 and 20 items). In the
project's folder, where the lock check applies, both levels' release runs
passed it as well (``band-release-main`` with 30 checks,
``top-release-main`` with 31).

At a release of over 10,000 cells the sign-off command leaves out the
kit's extra DRC rules, so neither level ran them here. The partition's
recorded run on the same layout ran them and passed (``drc`` 906 s).
The top's runs keep to the main rules (specification, "Physical checks").
It was run once with the extra rules, outside sign-off, by ``signoff run
--only drc`` on a copy of its configuration without ``extra_rules =
false``, on the recorded layout (``top-drc-extra``)::

    FAIL  drc          3 of 4 items passed, 6883 s
            fail rule/metal1_pin_Offgrid: 9216 of '3.1 metal1_pin_Offgrid: metal1_pin
            layer is Offgrid (All features are on a drawing grid of 5 nm)' at
            (1365.86, 3084.66) in thornback_dpd, ...

Every marker lies inside one of the twelve SRAM outlines, 768 in each, at
vertices 1 nm off the 5 nm grid. They are in the kit's own SRAM layout.
The partition's run, where the SRAM is the kit's black box, does not look
inside it, while the top reads it flat through the partition's GDS. No
other rule of the extra set failed.

Before and after
----------------

The runs that the README cited before are on the layouts of c4a4475.

=================================  ==================  ==================
Figure                             before              release 1.0
=================================  ==================  ==================
dpd_band setup slack               +0.557 ns           +0.521 ns
dpd_band hold slack                +0.028 ns           +0.037 ns
dpd_band power                     35.94 mW            35.96 mW
dpd_band IR drop                   0.047%              0.045%
top setup slack                    +0.662 ns           +0.324 ns
top hold slack                     +0.068 ns           +0.075 ns
top power                          165.49 mW           165.59 mW
top IR drop                        0.055%, along       0.283%, ends
flat setup, func, slow             +0.478 ns           +0.257 ns
flat hold, fast                    +0.030 ns           +0.066 ns
clk insertion, flat, slow          2.304 ns            2.380 ns
clk spread, flat, slow             0.325 ns            0.392 ns
clk mean arrival, slow / fast      2.115 / 0.847 ns    2.152 / 0.887 ns
clock trunk nets, top              101, no finding     111, no finding
cells in all levels                82,536              82,536
sign-off bars                      working run         release
make signoff, clean checkout       31 min 50 s         27 min 11 s
=================================  ==================  ==================

Before: ``band-signoff-final``, ``top-signoff-final``, ``checks-pinmove``,
``signoff-clean``. After: ``band-signoff-release``, ``top-signoff-release``,
``checks-release``, ``release-1.0``. The top's drop before was judged with
its straps held at the supply along their length, and after with the feed
at their ends only.

Own checks
----------

``make checks`` ran at the end of the same ``make signoff`` (``checks-release``)
and every part passed: clock insertion 2.380 ns with a spread of 0.392 ns at
the slow corner, clk mean arrival 2.152 and 0.887 ns against the nominal
2.13 and 0.87 ns, clock trunks of both levels (95 and 111 nets, no
finding), flat timing in both modes (setup +0.257 ns, hold +0.066 ns, the
worst hold into an SRAM), scan shift through all eight chains, and the
reset-X check on RTL and netlists.

Hand-off
--------

``make handoff`` on the same build wrote the views of both levels and read
them back (``handoff-release``, 24 min 36 s, most of it the density deck on
the top). The top's typical corner, extracted for the hand-off, times flat
at setup +1.924 ns and hold +0.141 ns in functional mode. Each timing model
was read on an empty wrapper with the abstract, and the netlists with their
parasitics under both modes' hand-off constraints, with nothing unmatched.
Every port arc of the models was compared with flat timing of the routed
top, each port at zero delay from its clock:

=======  ===============  ===============  ====================  ====================
Corner   setup, 150 in    hold, 150 in     clock to out, max     clock to out, min
=======  ===============  ===============  ====================  ====================
slow     +0.003 ns        +0.000 ns        +0.010 ns             -0.003 ns
typical  +0.002 ns        -0.000 ns        +0.008 ns             -0.002 ns
fast     +0.002 ns        -0.000 ns        +0.007 ns             -0.001 ns
=======  ===============  ===============  ====================  ====================

The largest difference in each column is the model's figure less the flat
one, against a limit of 0.05 ns. The models' clock paths give ``clk`` at
2.149 ns (slow) and 0.886 ns (fast), within 3 ps of the flat mean arrival.
The abstract keeps every track that the layout leaves free, among them
608 of the 786 TopMetal2 tracks over the block.

Extra decks
-----------

The kit's density deck (``density-release``, within ``make handoff``)
fails at both levels, because the flow adds no metal fill. It took 3
minutes on the partition and 17 on the top. The stricter copy of the kit's antenna deck, which also counts a
driver that only a higher metal joins, found no violation on the top's GDS
in 21.5 minutes (``antenna-release``), on the GDS of the recorded layout,
whose DEF equals the release build's. On the partition's GDS it found none
either, in 6 minutes (``antenna-band``).

=========  ==========  ==============  =========
Layer      dpd_band    thornback_dpd   Minimum
=========  ==========  ==============  =========
Activ      33.03%      31.69%          35%
Metal1     27.29%      25.13%          35%
Metal2     14.45%      14.35%          35%
Metal3     16.75%      14.53%          35%
Metal4     15.80%      16.08%          35%
Metal5     5.34%       5.08%           35%
TopMetal1  11.38%      12.39%          25%
TopMetal2  0.00%       5.89%           25%
=========  ==========  ==============  =========

CI
--

``.ci/run`` on a fresh clone of a1cdec0 passed in 431 s (``ci-a1cdec0``),
while the release run shared the machine, and on one of 2ba66fa, with the
records of this release, in 365 s (``ci-2ba66fa``). The placed partition's equivalence, its one-gate
test, the mutant proof and its test, and the take-edge test add about
1.5 minutes to it.

Open
----

* Metal fill is not part of the flow, so the density rules fail.
* The top has not run the kit's extra DRC rules.
* The SRAM's fast-view margin rests on an estimate from the cells' views.
* At a release the partition's own bench does not count, so its mutation
  run leaves four survivors (the two unreset registers and the two stuck
  read strobes of ``runs/bench_and_mutants.rst``). In the working run that
  bench catches all but ``coef_read_6`` never reset, which no run can
  show. The bars pass either way.
