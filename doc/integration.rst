Thornback-DPD integration notes
===============================

Thornback-DPD is handed to chip integration as one hard block,
``thornback_dpd``, with four placed copies of the hardened partition
``dpd_band`` inside. These notes are for the engineer who places it and
joins it to the chip. The Thornback-DPD interface document stays the
reference for ports, registers and the handshake, and the Thornback-DPD
specification for the function, the floorplan and the clock tree. Figures
name the run that measured them (``runs/runs.csv``).

Release 2.0
-----------

Release 2.0 is the 150 MHz grade of release 1.5. For integration:

* ``clk`` runs at 6.666 ns (150 MHz). The block takes the same constraint
  set as before with ``clk_period`` at 6.666 ns, and the hand-off's
  constraints are written for that period. The sample ports keep their
  budgets of 3.0 ns in and 3.4 ns out, the register port its 10 ns, and
  shift its 40 ns.
* Every port behaves cycle for cycle as in release 1.5: 15 edges from input
  to output, both counted, ``coef_rdata`` three edges after ``coef_read`` in
  the partition, and the register handshake of the interface document.
* ID reads ``0x5444_5202``: base revision 2, metal revision 0.
* The outline, the pins, their layers, places and order, and the abstract
  (LEF) are release 1.5's (and 1.3's), so a floorplan made for release 1.5
  fits. ``make abstract-compare`` holds the hand-off's abstracts to them
  (run ``handoff-2.0``).
* In shift mode ``scan_en`` is now timed. The tester must change it 2.5 to
  10 ns after the rising edge at the ``clk`` pin (see "Scan" below).
* Every mask is new, so the GDS, netlists, timing models, parasitics and
  constraints of the hand-off replace release 1.5's.
* The final layout also meets the 133 MHz grade, timed flat at 7.5 ns (run
  ``flat-133-2.0``), so release 2.0 can stand in for release 1.5.

Release 1.5, the 133 MHz product, is rebuilt from commit 9737c19.

Outline and pins
----------------

The block is 1,365.60 by 3,144.96 um (4.295 mm2), with its core 10.08 um in
from the west and east edges and 11.34 um from the north and south edges.
Every signal pin sits on an edge, as the interface document's top port
table gives.

==========  ======  ==========  ================================================
Edge        Pins    Layer       Ports
==========  ======  ==========  ================================================
west        116     Metal3      ``in_chain{c}_*``, the input samples
east        116     Metal3      ``out_chain{c}_*``, the output samples
south       97      Metal4      register port, ``clk``, ``reg_clk``, ``rst_n``,
                                ``reg_rst_n``, ``scan_en``, ``scan_mode``,
                                ``scan_in``, ``scan_out``
north       0
==========  ======  ==========  ================================================

The south pins lie within the first 470 um from the west edge (x = 61 to
469 um). The west strip ends at x = 180 um, so 54 register port pins
(``reg_rdata``, ``reg_ack``, ``reg_addr``, ``reg_wdata`` and their kin) lie
under the southern partition, and the block routes their nets west in the
11.34 um between the partition and the south edge. The clock pins sit near
the middle of the strip, ``clk`` at x = 102.24 um and ``reg_clk`` at 132.00 um,
with 23 um free west of ``clk``, 29.8 um between them and 28.8 um east of
``reg_clk``, so the chip's clock route can reach them at twice the minimum
width.

Signals are routed on Metal1 to Metal5. TopMetal1 carries power straps in
the top's strips and over the partitions, and TopMetal2 carries the
block's supply pins. Every layer is filled, so the block leaves almost no
track free over it: 1 of the 786 TopMetal2 tracks, 13 of the 599 TopMetal1
tracks and a few on each lower layer, which the abstract keeps open
(``build/handoff/check/abstract_tracks.txt``, runs ``handoff-1.3`` to
``handoff-1.5`` and ``handoff-2.0``; release 1.0 had 608 TopMetal2 tracks
free before fill).
Chip routes must go around the block.

Power
-----

The block has one supply pair, VDD and VSS at 1.2 V nominal, with pins on
its TopMetal2 straps (2.2 um wide, 87.36 um pitch, running east and west
across the core). 36 VDD and 36 VSS straps span the whole core width.
Three more of each run in the channels between the partitions, from
x = 166.5 um to 12.5 um short of the east edge. Over each partition the
straps run in the lanes that its TopMetal2 fill leaves open (below). The
chip's TopMetal2 straps must meet every strap at each end that comes within
20 um of the west or east edge, where the full straps end about 10 um
inside the outline. Sign-off fed the grid at exactly those 150 points
(``signoff/thornback_dpd.sources.toml``), and fed each partition's
TopMetal1 pins only where the straps cross them, 270 points a net
(``signoff/dpd_band.sources.toml``). Feeding from one edge alone is not
covered.

=======================================  ================  ======================
Figure                                   Value             Run
=======================================  ================  ======================
power on the workload, typical corner    191.3 mW          ``top-signoff-2.0``
current per rail on the workload         about 159 mA      from the power
static drop inside the top, both ends    0.314%            ``top-signoff-2.0``
static drop inside a partition           0.046%            ``band-signoff-2.0``
static drop limit per rail               3%                requirements
share the block uses, both levels        0.36%
share left to the chip                   2.64%
=======================================  ================  ======================

The power, the current and the drops are computed at the typical corner
alone, on the testbench's workload, so they are estimates for the slow and
fast corners. The plan shares the 3% as 2.0% inside a partition and 1.0%
in the top, and the block uses far less of either. With the straps held at
the supply along their whole length instead, the top's drop reads 0.069%
(``top-signoff-sram``), so nearly all of the top's share goes on carrying
the current along the straps from the edges.

Clocks and port budgets
-----------------------

``clk`` runs at 150 MHz (6.666 ns) and ``reg_clk`` at 50 MHz (20 ns), and
the two are asynchronous to each other. In shift mode both run at 25 MHz.

The port delays count from the mean arrival of ``clk`` at the block's
registers, not from its pin. The interface document's section "Clock
latency at the ports" gives the nominal latency (2.13 ns slow, 0.87 ns
fast) and its tolerance. A neighbour that exchanges samples with the block
must clock its own registers within 0.1 ns of that nominal, since the
block's constraints leave 0.2 ns for the two trees together. The layout of
release 2.0 measures 2.113 ns and 0.933 ns (``checks-2.0``), 0.083 ns inside
the tolerance at the slow corner and 0.037 ns at the fast one; release 1.5
measured 2.089 / 0.962 ns. The top's own registers, those on the sample
inputs among them, arrive at 2.188 and 0.969 ns, and the partitions' at
2.080 and 0.917 ns (``breakdown-2.0``), and the port slacks below are timed
with the real arrivals. The insertion from the ``clk`` pin to the latest
register is 2.276 ns at the slow corner against the limit of 5.1 ns, with a
spread of 0.339 ns (``checks-2.0``).

=========  ===================  ===================  ====================
Ports      Budget outside       Setup slack, slow    Hold slack, fast
=========  ===================  ===================  ====================
``in_*``   3.0 ns input delay   +1.124 ns            +0.090 ns
``out_*``  3.4 ns output delay  +0.776 ns            +0.251 ns
=========  ===================  ===================  ====================

The slacks are from flat timing of the release layout (``checks-2.0``)
with the 0.2 ns window for the neighbours' trees already taken, so they
are what remains beyond the interface's budgets. They count from the
block's own mean arrival. The register port has 10 ns of input and output
delay on its 20 ns clock and far more room for setup. Its hold budgets are
0 ns from the block's own ``reg_clk`` arrival, so hold on that port is
closed with the timing models (interface document, "Clock latency at the
ports").

The timing models of the hand-off give every port's arcs at each corner,
with the clock tree paths set to the mean arrival, so a chip tree balanced
against them clocks the neighbours at the nominal.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are
asserted asynchronously and released inside the block through two-flop
synchronizers, so the logic leaves reset at the second rising edge of its
own clock after the pin rises. ``rst_n`` must stay low for at least 60 ns
and ``reg_rst_n`` for at least 20 ns (one ``reg_clk`` period), well above
the least pulse width of the flops' reset pins, 4.14 ns at most at the slow
corner.
The resets need no order: each may be asserted and released alone, in
mid-traffic. A core reset alone clears the sample path and all
configuration and fails the register access in flight. A register-port
reset alone clears the handshake only. Either sets the reset-seen bit, and
software must then clear it and load both coefficient banks of each chain.
The interface document's section "Core reset and the register port" gives
every outcome.

The register port is a four-phase handshake on ``reg_clk``: the requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, holds them until ``reg_ack`` rises, then drops ``reg_req`` and
waits for ``reg_ack`` to fall. Read data is valid while ``reg_ack`` is high.
Register accesses are answered within 4 ``reg_clk`` edges and coefficient
accesses within 12, counted from the reference edge that the interface
document's section "Handshake" defines.

Scan
----

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``, each
threading a share of the top's flops and then one chain of one partition.

=====================  =================================================
Setting                Value
=====================  =================================================
chains                 8, of 1,054 to 1,133 flops
``scan_en``            1 to shift, 0 to capture and in functional use;
                       in shift it changes 2.5 to 10 ns after the rising
                       edge at the ``clk`` pin
``scan_mode``          1 in every test mode, 0 in functional use
shift clock            ``clk`` and ``reg_clk``, 40 ns, in phase
lockup latch           one, ``scan_lockup`` at the tail of chain 7
=====================  =================================================

``scan_mode`` bypasses every reset synchronizer and the partitions' reset
stages with the reset pins, so shifting never resets anything, provided
the resets are held high while shifting. Chain 7 ends with the 78 ``reg_clk``
flops behind the lockup latch, which opens on the low phase of ``clk``, so
its one hop between clocks holds in shift. ``make scan-shift`` shifts three
patterns through every chain of the final netlists with no mismatch
(``checks-2.0``).

From release 1.5 each ``scan_out`` bit is its chain's last flop ANDed with
``scan_en``, inside the partition for bits 0 to 6 and in the top for bit 7,
so the bits are low in functional use and in the capture cycle, as in the
RTL. Up to release 1.4 they followed the last flop of each chain at all
times. The tester must therefore raise ``scan_en`` before it strobes the
first bit of an unload, which the usual protocol does.

From release 2.0 the ``scan_en`` network is timed in shift mode, where the
constraints used to hold it. The tester must change ``scan_en`` between
2.5 and 10 ns after the rising edge at the ``clk`` pin, and strobes
``scan_out`` 20 ns before the next edge, as every shift output. The network
then reaches every scan enable, clock-gate test enable and ``scan_out``
gate of both levels with +2.858 ns of setup at the slow corner and +0.080
ns of hold at the fast one, flat (``checks-2.0``). The
network is timed at the 40 ns shift period only, so the tester must lower
``scan_en`` at least one shift period before a capture edge, as the usual
protocol does. In ``func`` mode ``scan_en`` stays held at 0.

SRAMs and their test pins
-------------------------

Each partition holds three ``RM_IHPSG13_1P_256x48_c2_bm_bist`` SRAMs, twelve
in the block. Their BIST port is tied off inside the block: ``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, the BIST
address, data and mask are all tied to 0, and ``A_DLY`` is tied to 1 as the
SRAM's datasheet asks. No SRAM test pin reaches the block's ports, so the
SRAMs are tested only through the functional path (coefficient writes and
read-back over the register port).

Metal fill and density
----------------------

Both levels are handed over filled on every metal layer and on Activ, and
both pass the kit's density rules in sign-off. Each level fills its own
area in a stage of its flow after the last routing change (Thornback-DPD
specification, "Fill and density"). The partition fills its outline but
the insides of its SRAMs. The top fills only outside the partitions. Fill
on Metal1 to Metal5 stays 2 um inside the block's outline, and on the top
metals 4 um, so the chip's own fill and straps may come up to the outline
with the kit's spacing. The top metals carry no signal wires.

TopMetal2 over each partition is filled by the partition but for 18 lanes,
10.2 um wide every 43.68 um from 10.92 um above the partition's south edge,
in which the block's TopMetal2 straps run. The partition's abstract
(``dpd_band.lef`` of its views) closes TopMetal2 between the lanes.

==========  ===============  ===============  ===============
Layer       dpd_band         thornback_dpd    Limits
==========  ===============  ===============  ===============
Activ       36.23%           37.23%           35% to 55%
GatPoly     22.92%           21.94%           15% or more
Metal1      43.75%           44.10%           35% to 60%
Metal2      37.21%           36.94%           35% to 60%
Metal3      38.77%           38.20%           35% to 60%
Metal4      43.07%           42.06%           35% to 60%
Metal5      54.34%           52.64%           35% to 60%
TopMetal1   31.07%           28.66%           25% to 70%
TopMetal2   42.55%           46.41%           25% to 70%
==========  ===============  ===============  ===============

The figures are whole-die densities from each level's sign-off run of
release 2.0 (``band-signoff-2.0``, ``top-signoff-2.0``), and every 800 um
window passes as well. Activ, the lowest against its limit, has 1.2 points
to spare in the partition. Unfilled, release 1.0 had 14% on Metal2 and 5%
on Metal5 at both levels. The density rules took 159 s of the partition's
sign-off and 928 s of the top's in release 1.3, and the fill stages 284 s
and 433 s in release 1.2.

The fill is in each level's final database and DEF as fill shapes on the
metal layers, and in the GDS on the kit's fill datatype. Activ fill has no
layer in the database and lives in the GDS only. Sign-off's extraction
does not see the fill. The fill's effect on timing is measured by the
router's extraction in the fill stage, and the release record gives it.
A chip that extracts the block with fill as grounded metal should expect
setup to read up to 0.089 ns less than the signed figures in a partition
and 0.056 ns less in the top's own logic, and hold a little more
(``fill-1.1``, ``fill-1.3``). Release 2.0 reads 0.079 ns less in the
partition and 0.015 ns less at the top (``final-band-2.0``,
``final-top-2.0``), and its partition's closing repair keeps 0.15 ns for
that (+0.124 ns grounded).

Antennas
--------

The sign-off command's antenna check passes at both levels. The kit's
antenna deck passes most nets into a partition's pins because it counts a
driver that only a higher metal joins. A stricter copy of the deck, which
does not, found no violation on the filled GDS of release 2.0's top in 17
minutes, nor on its partition's in 7 (``antenna-2.0``,
``antenna-band-2.0``). The runs on releases 1.1 and 1.3 to 1.5 found none
either (``antenna-1.1``, ``antenna-1.3``, ``antenna-1.4``, ``antenna-1.5``).

Corners
-------

=========  ============  ============  ========  ======================
Corner     Cells         SRAM view     Wires     Checked for
=========  ============  ============  ========  ======================
slow       1.08 V 125 C  1.08 V 125 C  maximum   setup, hold, slew
typical    1.20 V 25 C   1.20 V 25 C   nominal   power, IR drop
fast       1.32 V -40 C  1.32 V -55 C  minimum   hold
=========  ============  ============  ========  ======================

Setup carries a late derate of 1.10 on cells and 1.05 on nets and 0.22 ns
of uncertainty, and hold an early derate of 0.95 and 0.05 ns (0.08 ns at
the SRAM clock pins, since the SRAM's fast view is 15 C colder than the
cells'). The partition's constraints name both the setup and the hold
uncertainty on those pins, since a pin's uncertainty replaces the clock's
for both checks. The data transition limit is 0.8 ns and the clock's 0.4 ns.

Hand-off views
--------------

``make handoff`` writes the views of both levels to ``build/handoff``, and
``make handoff-check`` reads them back as integration would: the abstract
and each timing model on an empty wrapper, the netlists of each level with
their parasitics under each mode's constraints, each file read in a session
of its own with nothing outside it, and the models' port timing against
flat timing of the routed top.

==================================  ============================================
File                                Contents
==================================  ============================================
``thornback_dpd.gds``               layout of the top, partitions merged in
``thornback_dpd.lef``               abstract: outline, signal pins, VDD and VSS
                                    on TopMetal1 and TopMetal2, obstructions
``thornback_dpd_{slow,typ,fast}``   timing model (``.lib``) and the top's
                                    parasitics (``.spef``) of each corner
``thornback_dpd.v``                 netlist, the partitions as instances of
                                    ``dpd_band``
``thornback_dpd_{func,shift}.sdc``  constraints of both modes, self-contained
``clock_trunks_thornback_dpd.txt``  clock trunk report: every trunk net with
                                    its layers, widths and verdict
``density_thornback_dpd.txt``       the density figures above
``dpd_band/``                       the partition's GDS, abstract, timing
                                    models, netlist, parasitics, constraints
                                    of both modes (self-contained),
                                    trunk report and density
==================================  ============================================

The abstract's obstructions are taken layer by layer from the router's
abstract at the largest bloat that still leaves free every track that is
free in the layout, judged against the exact shapes. A dense layer such as
Metal1 so becomes a few large blocks, while the gaps between the TopMetal2
straps stay open. The partition's own abstract is a blanket over Metal1 to
TopMetal1 and closes TopMetal2 between the 18 lanes of the top's straps.
The top's layout stages read a copy with TopMetal2 open, since the grid
generator stops a strap at any partition with an obstruction on its
layer, and hold every strap to its lane.

The timing models' setup and hold checks carry the grade's derates, and
their delays take the reader's design-wide derates, as the top's own
constraints apply them to the partitions' views. Their clock tree paths
give the mean late and early arrival at the registers. At each corner the
models' port timing lies within 0.017 ns of flat timing of the routed top
(``build/handoff/check/port_timing.txt``, run ``handoff-2.0``), against
the check's limit of 0.050 ns. The same check holds the models' clock
latency to the interface's nominal, and release 2.0's models give 2.111 ns
at the slow corner and 0.934 ns at the fast one (release 1.5's 2.088 and
0.963 ns).
Every read-back passes.

The project's constraints count the port delays from the register nearest
the mean clock arrival, which the sign-off tools' budget script finds on
the layout. The hand-off constraints of both levels name that register
instead, one for ``clk`` and one for ``reg_clk`` at the top and one for
``clk`` in the partition, each found on its level's final layout with all
three corners loaded, and read no other file. Their header gives each
register's arrival and the mean at each corner.

The top's constraints carry 0.05 ns of hold uncertainty on every clock and
cannot name the SRAM clock pins, which lie inside the partitions and are
timed there with 0.08 ns. Flat timing of the whole block must keep the
other 0.03 ns on hold into the SRAMs, as ``make flat-timing`` does.

What is open
------------

* The top's DRC in sign-off runs the kit's main rules only, as a release of
  over 10,000 cells does. The partition's working runs include the extra
  rules and pass. In release 1.0 one run of the top with them, outside
  sign-off, read the partitions flat and failed only the off-grid check of
  Metal1 pin shapes, with 9,216 markers, all inside the kit's twelve SRAM
  layouts (768 in each) (``top-drc-extra``). The same run on release 1.1
  takes the partitions as black boxes, since their own runs passed, and
  found no marker (``top-drc-extra-1.1``), and so did the runs on the tops
  of releases 1.2 to 2.0 (``top-drc-extra-1.2`` to ``top-drc-extra-1.5``
  and ``top-drc-extra-2.0``).
  The SRAMs' own layout was not looked at again.
* The typical corner is timed flat for the hand-off only. Sign-off judges
  timing at the slow and fast corners.
* The SRAM's fast view is at -55 C, and the margin for it is an estimate
  (Thornback-DPD specification, "Timing budget").
* The ``scan_en`` budgets count from the block's mean clock arrival, so they
  hold the tester's window of 2.5 to 10 ns after the ``clk`` pin's edge only
  while that arrival stays inside the interface's tolerance.
