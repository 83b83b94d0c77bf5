Release 1.4
===========

Release 1.4 is a metal-only change of the top of release 1.3. A COEF_DATA
write to an absent index (6 or 7 at depth 2) now sets the STATUS error bit
of the addressed partition's chain, and ID [7:4] holds the metal revision,
1 from this release (ID ``0x5444_5012``). Every cell of release 1.3 keeps
its master, place and orientation, fill cells included, and the partition,
its GDS and its views are release 1.3's. Only Metal1 to Metal3 with Via1
and Via2 change, on the 24 nets whose pins the patch rewires, with 73 fill
shapes on Metal2 and Metal3 removed from beside the new wires.

The change
----------

The RTL change is ``eco/rtl.patch`` on the coefficient loader. In the cycle
that a COEF_DATA write is taken in its chain's gap, a write whose index is
absent sets ``error[coef_addr_chain]``, next to the unchanged advance of
COEF_ADDR. The identifier gains ``METAL_REVISION`` in bits 7:4. A write
refused while the chain is armed is decided a step earlier, when the access
is served, so it keeps its outcome: refused, flagged and not advanced.

Three registers change their next state: ``u_loader.error[0]``,
``u_loader.error[1]`` and ``u_loader.acknowledge_rdata[4]``. Their fan-in
cones, cut at registers, macro pins and ports, read 124 signals. In release
1.3's routed netlist they hold 942 cells, and in the synthesized patched RTL
455 (``make eco-cones``, ``scripts/eco_cones.py``). The release 1.3 cones
already hold every term the change needs:

==============  ========================================================
Net             Function in release 1.3's netlist
==============  ========================================================
``_00261_``     the loader's gap take: WAIT_GAP, request seen, and no
                valid sample in the addressed chain
``_00266_``     ``write_q`` inverted
``_00264_``     the index names a coefficient (``nand2`` of index bits 2
                and 1)
``net25706``    ``coef_addr_partition[1]``, the chain (a fanout buffer)
``_00123_``     the chain inverted
``_13953_``     ``error[0]``'s next state of release 1.3
``_13957_``     ``error[1]``'s next state of release 1.3
``net30156``    a term of read data bit 4 ahead of the inverter
                ``remap30998``, on the branch with about 2.2 ns of slack
``_10909_``     an ID read in SERVE, inverted (it feeds read data bit 26)
==============  ========================================================

The functions were proved, not read off the names: the patched cones are
proved equal, register by register, to the cones of the synthesized patched
RTL, and release 1.3's cones fail the same proof (``make eco-cones
eco-cones-test``). Sign-off's ``equiv`` and ``rtl`` checks then prove the
whole netlist.

Read data bit 4 lies on the top's worst path, the threshold read-back
(+0.384 ns in release 1.3's sign-off). Its final gate takes the read-back
on one input (``remap30999`` A, the critical one) and ``net30157`` on the
other, whose slack is about 2.2 ns. The ID term is ORed into that branch,
ahead of ``remap30998``, so the critical input keeps its path.
``_10909_`` is low for an ID read whenever ``state[1]`` is low, in IDLE and
DONE too. The bit's flop loads only in SERVE, WAIT_GAP and WAIT_READ, and
``state[1]`` is high in the last two, so the flop sees exactly an ID read in
SERVE. The cone proof confirms it.

The gate patch
--------------

``eco/gate_patch.tsv`` rewires 34 pins on ten spare gates of clusters 1 to
5 and one existing inverter. Places are the lower left corners, in um.

===================  ==========  ================  ==============================  ======================================
Instance             Cell        Place             Function it takes               Nets (inputs, then output)
===================  ==========  ================  ==============================  ======================================
``spare_2_nor2_1``   nor2_1      52.80, 215.46     a write to an absent index      ``_00266_``, ``_00264_``;
                                                                                   ``eco_write_absent``
``spare_2_nand2_1``  nand2_1     49.44, 215.46     such a write taken, inverted    ``eco_write_absent``, ``_00261_``;
                                                                                   ``eco_absent_write_n``
``spare_3_nor2_1``   nor2_1      137.76, 215.46    set chain 0's flag              ``eco_absent_write_n``, ``net25706``;
                                                                                   ``eco_error0_set``
``spare_1_nor2_1``   nor2_1      143.04, 79.38     set chain 1's flag              ``eco_absent_write_n``, ``_00123_``;
                                                                                   ``eco_error1_set``
``spare_2_a21oi_1``  a21oi_1     56.64, 215.46     chain 0's next state, inverted  ``_13953_`` (A1 and A2),
                                                                                   ``eco_error0_set``; ``eco_error0_n``
``spare_4_nand2_1``  nand2_1     54.24, 351.54     inverter into ``error[0]`` D    ``eco_error0_n`` (both);
                                                                                   ``eco_error0_d``
``spare_3_a21oi_1``  a21oi_1     141.12, 215.46    chain 1's next state, inverted  ``_13957_`` (A1 and A2),
                                                                                   ``eco_error1_set``; ``eco_error1_n``
``spare_1_inv_2``    inv_2       144.96, 79.38     inverter into ``error[1]`` D    ``eco_error1_n``; ``eco_error1_d``
``spare_5_nand2_1``  nand2_1     142.08, 351.54    ``net30156`` inverted           ``net30156`` (both);
                                                                                   ``eco_readback4_n``
``spare_3_nand2_1``  nand2_1     139.68, 219.24    read-back term or an ID read    ``eco_readback4_n``, ``_10909_``;
                                                                                   ``eco_readback4``
``remap30998``       inv_1       109.44, 249.48    unchanged; its input moves      ``eco_readback4``; ``net30157``
===================  ==========  ================  ==============================  ======================================

The two error flops' D pins move to ``eco_error0_d`` and ``eco_error1_d``.
No cell is added, removed, moved or resized. The spares near the loader
held every type the change needs. Two nand2 gates serve as inverters,
because the clusters' inverters near the loader have an output pin under
another net's Metal2. The spares' tie nets lose the pins that were rewired.

The layout stages (``mk/eco.mk``) run on release 1.3's final database:

1. ``flow/thornback_dpd/metal_patch.tcl`` applies the table and takes the
   wires off the 24 nets whose pins changed: 14 of them had wires, 7 are
   new and 3 are the spares' tie nets.
2. ``flow/thornback_dpd/metal_route.tcl`` reads the patched DEF in a scratch
   session, turns every other net special with its wires as special shapes,
   and routes the 24 on Metal1 to Metal3 only. It took 9 s with no
   violation. ``scripts/eco_splice.py`` puts their wires back into the
   patched DEF.
3. ``flow/thornback_dpd/metal_final.tcl`` removes the fill shapes within
   0.6 um of the new metal (the fill's keep-away on those layers), checks the
   layout, the design rule limits and the timing, and extracts.
4. The GDS is streamed from the change's DEF without fill, and release 1.3's
   fill is copied in less the removed shapes (``flow/common/eco_gds.py``).

The first choice of spares, the nearest clusters, left three router
violations at spare pins under other nets' Metal2, with ``-spread_off_track``
and with another seed alike. Spares whose pins lie clear routed with none.
The first such layout then failed sign-off's ``electrical`` check: the old
next-state net of ``error[1]``, driven by an ``o21ai_1``, ran about 200 um to
cluster 1 and reached 0.871 ns of slew against 0.8 ns. Its ``a21oi`` moved
to cluster 3, about 100 um away, and the check passed.

.. image:: ../doc/images/thornback_dpd_eco_patch.png
   :width: 360
   :alt: The 24 changed nets in the west strip, x 15 to 165 um, y 70 to 360 um

The picture shows the changed nets alone in the west strip, x 15 to 165 um
and y 70 to 360 um, Metal2 in red and Metal3 in green (``make pictures``).

Masks
-----

``make eco-masks`` compares the change's DEF with release 1.3's: every
section but the nets' wiring and the fill is the same, and only these
changed, all on the 24 nets of the patch (run ``release-1.4``):

==========  ========  =========================  =========================
Layer       Kind      Pieces removed             Pieces added
==========  ========  =========================  =========================
Metal1      wiring    25                         10
Via1        wiring    45                         67
Metal2      wiring    67                         273
Via2        wiring    46                         228
Metal3      wiring    38                         209
Metal2      fill      44                         0
Metal3      fill      29                         0
==========  ========  =========================  =========================

A piece is one routing statement of the DEF, a wire or a via. The fill
shapes that the new wires left room for are not put back, so the change
only takes fill away. ``eco-masks-test`` sees the comparison fail on a
copy with one Metal4 wire moved by 1 nm.

Sign-off's ``frozen`` check compares the change with release 1.3's final
DEF. It keeps ports, base layers (the same cells in the same places, fill
cells too), placement, clock tree, pins, pin order and outline, and holds
the wires, vias and fill of Via3 to TopMetal2. Sign-off holds the layers
that ``[frozen] layers`` names to the start, so the configuration lists the
layers that must not change, and the changed masks are the ones it leaves
out. A first configuration that listed Metal1 to Metal3 and their vias
failed on exactly those 24 nets. The figures:

==================  =====  ======================================
Figure              Value  Goal
==================  =====  ======================================
cells_added         0      0
cells_removed       0      0
cells_resized       0      0
cells_moved         0      0
nets_rerouted       25     the 24 nets of the patch, and the fill,
                           which sign-off counts as one net
==================  =====  ======================================

Timing and clocks against release 1.3
-------------------------------------

=====================================  ==============  ==============
Figure                                 Release 1.3     Release 1.4
=====================================  ==============  ==============
sign-off setup, slow                   +0.3837 ns      +0.3825 ns
sign-off hold (shift, fast)            +0.0731 ns      +0.0731 ns
worst path                             threshold       threshold
                                       read-back       read-back
``error[1]`` D, sign-off setup         not among the   +0.440 ns
                                       20 worst
sign-off clk arrival, slow / fast      2.074 / 0.970   2.074 / 0.970
sign-off port skew                     0.163 ns        0.163 ns
power, workload, typical               166.36 mW       166.36 mW
IR drop, end-fed                       0.276%          0.276%
wire length                            1.8749 m        1.8771 m
vias                                   217,455         217,659
=====================================  ==============  ==============

The release 1.3 column is its release run (``top-signoff-1.3``), the
release 1.4 column this release's (``top-signoff-1.4``). The worst path
lost 1.2 ps. It does not pass through the patch, and its cells and wires
are unchanged, so the 1.2 ps come from the parasitics around it; that was
not traced further. The patch's own worst endpoint, ``error[1]``, is the
fifth path of the report.

The project's own flat checks extract the layout with the router's
extractor. Release 1.3's figures came from its final database; the
change's final database is read from its DEF, and the extraction of the
same layout read that way differs a little. Release 1.3's own DEF read
through the change's final stage gives exactly the change's figures (run
``flat-1.3-def``), so the change itself moves none of them:

=====================================  ==============  ==============  ==============
Flat figure (router's extraction)      1.3, database   1.3, DEF        1.4
=====================================  ==============  ==============  ==============
setup, func, slow                      +0.271 ns       +0.175 ns       +0.175 ns
hold, func, fast                       +0.082 ns       +0.082 ns       +0.082 ns
hold, shift, fast                      +0.046 ns       +0.045 ns       +0.045 ns
clk mean, slow / fast                  2.102 / 0.950   2.100 / 0.949   2.100 / 0.949
=====================================  ==============  ==============  ==============

The setup figure is ``scan_out[4]`` in functional mode, a scan port with
half the period as its budget. Its own path is 0.031 ns faster read from
the DEF, but the register that the output budget counts from, the one
nearest the mean clock arrival, changes with the 2 ps lower mean, and the
clock reconvergence credit against it falls from 0.238 to 0.112 ns.

The patch's own paths, by the router's timer on each final database:

====================================  =========================  =========================
Endpoint                              Release 1.3 setup / hold   Release 1.4 setup / hold
====================================  =========================  =========================
``error[0]`` D                        +2.781 / +0.271 ns         +0.256 / +0.486 ns
``error[1]`` D                        +2.844 / +0.260 ns         +0.249 / +0.559 ns
``acknowledge_rdata[4]`` D            +0.404 / +0.273 ns         +0.421 / +0.272 ns
``acknowledge_rdata[11]`` D (worst)   +0.080 / +0.402 ns         +0.114 / +0.400 ns
====================================  =========================  =========================

The error flags' paths now run through the spares' long wires and lost
about 2.5 ns, but stay above the top's worst path. Read data bit 4 did not
lose slack.

The clock tree's cells, places and sinks are unchanged (``frozen``), and so
are its wires above Via2. The project's clock checks on the change's
layout (``checks-1.4``) read clk mean 2.100 / 0.949 ns against the nominal
2.13 / 0.87 +- 0.10 ns, insertion 2.431 ns, spread 0.544 ns, and 80 of 80
trunk nets on Metal4 and Metal5 at twice the width, with release 1.3's own
layout read the same way giving the same (``flat-1.3-def``). Into the
SRAMs the flat hold is +0.109 ns, as in release 1.3.

Release run
-----------

``make -k signoff`` on a fresh clone of deb9993 with an empty build took
52 min 59 s (run ``release-1.4``). It rebuilt release 1.3 from RTL, with a
final top DEF byte-equal to release 1.3's, and the change, with a final DEF
byte-equal to the project build's. The partition gave SIGNOFF PASS with 29
checks and the change SIGNOFF PASS with 31, both under ``--release`` with
density, and every own check passed (``make checks-eco``: clock insertion,
trunks, flat timing, scan shift and reset X on the change, then the cone
proof and the mask comparison with their bad-input tests). ``make handoff``
on the same build wrote and read back the change's views in 12 min 22 s,
and ``handoff-check`` passed (run ``handoff-1.4``). The models' port timing
lies within 0.021 ns of flat timing, as in release 1.3, and their clk
latency is 2.099 / 0.950 ns. The abstract equals release 1.3's in outline,
every pin and the obstructions of every layer but Metal1, where 9 blocks
became 6 around the changed wires.

Other runs on the change's layout: the stricter antenna deck on the filled
GDS found no violation in 18 min 18 s (``antenna-1.4``), and sign-off's DRC
with the kit's extra rules, outside sign-off with the partitions as black
boxes, passed in 976 s (``top-drc-extra-1.4``).

What failed or went unchecked
-----------------------------

* The first two layouts failed as told above: three router violations at
  blocked spare pins, then a slew of 0.871 ns.
* The interface left the outcome of an absent-index write in the cycle its
  chain's swap is taken to be found. The bench accepts either outcome in
  that cycle and checks that STATUS and COEF_ADDR agree with it, so the
  refusal there rests on the RTL (design review R52).
* An absent-index write cut by ``reg_rst_n`` was simulated in the review
  only. No project test covers it.
* The vacated room on Metal1 to Metal3 was not filled again. Density
  passes in sign-off.
* The project's own flat figures of release 1.3 and 1.4 are not read the
  same way (above).
* ``signoff``'s ``[frozen] layers`` lists the layers that must stay, which
  is the opposite of naming the changed masks. The changed masks are named
  by ``make eco-masks`` and in this record.
