thornback_dpd: scan stitch, clock tree, routing and GDS
=======================================================

The top was taken from placement to a routed GDS with the partition's final
views and GDS (``build/dpd_band/views``, READY of 2026-12-20 00:00) merged
in, by ``make final-top``. The layout stages ran on six threads. Figures are
at the slow corner unless named otherwise.

Routing needed a wider west strip
---------------------------------

(Release 1.3 found the cause of this demand and returned the strip to 54%;
``runs/release_1_3.rst`` has the breakdown.)

With the west strip sized at 54% for the top's own cells (169.44 um), global
routing stopped with overflow (GRT-0116). The partitions close Metal1 to
TopMetal1 over their whole outline, so every vertical wire of the top runs
on Metal2 and Metal4 in the strip, and the quantizer regions and the
coefficient buses need about twice the tracks that it gives::

    Metal2   61437  108357  176.37%
    Metal4  181027  141688   78.27%
    GRT-1285: 1838 nets must cross the edge of the area from (0.0, 979.2)
    to (460.8, 2160.0) um, but ... the router counts 902 tracks across it

We judged the strip width at global route, on the same scripts, with
capacity cuts of 0.5 on Metal2, 0.4 on Metal3 and 0.1 above:

==========================  ==========  ===========  ============  ============  =====================
Strip utilization           Strip (um)  Die (um)     Metal2 use    Metal4 use    Global route
==========================  ==========  ===========  ============  ============  =====================
54% (cuts 0.65/0.5/0.15)    169.44      1365 x 3145  176%          78%           stopped, overflow
38%                         240.48      1436 x 3145  79%           59%           congestion left
30%                         304.32      1500 x 3145  62%           52%           no overflow
30%, density 0.40           304.32      1500 x 3145  67%           55%           no overflow
30%, routability-driven     304.32      1500 x 3145  71%           58%           no overflow
==========================  ==========  ===========  ============  ============  =====================

The strip is now sized at 30%, with the placement density left at 0.60: the
two variants routed no better and lost 0.21 and 0.29 ns of placed slack.
At 30% the router still reports edges over the cut capacity, all with free
tracks (GRT-9010, 14,825 tracks over 7,796 edges in the last run, tightest
area 133% at the partitions' west edge), and the detailed router closed it
to no violations after 15 iterations in 262 s. The die grows from 1.365 to
1.500 mm in width.

Scan stitch
-----------

Placement stitches eight chains after global placement. The 2,479 ``clk``
flops are split by height into eight shares of 309 or 310, each threaded in
a serpentine, and chain k then enters chain k mod 2 of partition k div 2.
The order is in ``build/thornback_dpd/place/chains.txt``.

We put the 73 ``reg_clk`` flops after the partition on chain 7, behind the
lockup latch ``scan_lockup`` (``sg13g2_dllrq_1``, RESET_B on a tie cell,
gated by ``clk``), and the last of them drives ``scan_out[7]``. Placed before
the partition, as "tail of the top part" would read, the chain would hop
back from ``reg_clk`` to the partition's ``clk`` registers too, which is the
hop that review row R6 found missing hold by about 2.5 ns. The order here
keeps the one hop from ``clk`` to ``reg_clk`` that the specification's Test
section asks for. No chain or chain part ends on a synchronizer's first
stage. ``scan_out[7]`` is timed on the ``reg_clk`` side in both modes, and
in functional mode the latch's hop carries a bound like the register port's
crossings.

``make chains-top`` traces every chain in the final database from port to
port against that order::

    chain 0: 310 elements, 0 inverted links, one clock
    chain 1 to 6: 311 elements each, one clock
    chain 7: 385 elements, 0 inverted links, clk to reg_clk before u_register_port.request_address[0]$_DFFE_PP_
    scan chains: PASS

The same check failed as it should on a copy of the order with two flops
swapped (``chain 0 differs from the written order at position 1``).

Clock tree
----------

The builder balances the four partition clock pins by the insertion delay
of the views, but left the partitions' registers up to 0.4 ns ahead of the
top's own. Each partition pin therefore gets a chain of three or four
buffers beside it, sized so that the middle of its registers' span by the
view comes closest to the mean of the top's registers. Clock nets above the
leaves (105) carry ``clock_trunk``, twice the width and spacing on Metal4
and Metal5. ``set_routing_layers -clock`` holds only nets that reach no
register or macro clock pin, so the first routed layout had 2,020 um of its
29,600 um of trunk wire on Metal3. Holding each trunk net to Metal4 and
Metal5 left 64 um on Metal3, in the last few microns before the partitions'
pins (``make clock-layers-top``).

Flat through the partitions' netlists and SPEF, on extracted wires with
derates (``make clock-flat-top``):

=======================================  ============  ============
Figure                                   Slow          Fast
=======================================  ============  ============
clk sinks                                8,395         8,395
insertion, latest sink (ns)              2.444         1.024
spread over all sinks (ns)               0.432         0.208
top pin to partition pins (ns)           1.33 to 1.43  0.57 to 0.60
partition pins' spread (ns)              0.099         0.027
SRAM lead, largest (ns)                  0.112         0.049
reg_clk sinks and spread (ns)            73, 0.005     73, 0.002
=======================================  ============  ============

Stages of the last run
----------------------

=======================  ==========  ==========  =================================
Stage                    Setup (ns)  Hold (ns)   Notes
=======================  ==========  ==========  =================================
placement                +0.320      +0.290      ideal clocks
clock                    +0.838      +0.101      12 hold cells, scan_en free
global route, repaired   +0.194      +0.102
routed, extracted        +0.193      -0.010      reset removal as shift times it
ECO and final            +0.193      +0.057      5 cells, 12 nets routed again
=======================  ==========  ==========  =================================

Hold is the worst of both corners with ``scan_en`` free, so that the shift
paths between flops are repaired too. The final layout has 21,932 own cells
(342,466 um2, 220 diodes at the partitions' outputs, 58,598 fillers), no
router markers and no antenna violations.

Sign-off ``--only slack,electrical`` on the final layout passed all 48 slack
items and 19 electrical items (setup +0.196 ns, hold +0.064 ns over both
modes and three corners). Two earlier layouts failed there:

* the port ``reg_clk`` drove ten tree buffers (fanout 10 against 8). The
  clock stage now splits such a port's loads under buffers of its own. In
  the runs since, the builder's own root buffer stood and the split did not
  act, so we have not seen the split at work.
* shift mode times ``rst_n`` like any input and found its removal check at
  ``u_core_reset.stage1_q`` 1 ps short at the fast corner. The functional
  constraints have no hold check there, so the ECO stage puts the shift
  mode's check on these pins and the hold repair covers them.

A first whole sign-off run stopped in its netlist checks: a spare cluster's
tie cell and its net shared the name ``spare_0_tie``, which the netlist
reader refuses. The nets are now ``spare_N_inputs``, and the final stage
counts cells that share a name with a net.

Whole sign-off run
------------------

The whole run on the renamed layout (``make signoff-top``, 1 h 55 min, most
of it in the DRC deck's extra rules) ended ``SIGNOFF FAIL`` with 26 checks
passed, among them slack, clocks, electrical, routing, antenna, equiv, rtl,
crossings, gatesim, power (21.48 mW) and ir::

    FAIL  structure    unread_input: reg_wdata[24] to reg_wdata[31]
    FAIL  drc          rule/metal1_pin_Offgrid: 9216 markers
    ERROR lvs          inside/dpd_band: nothing shows that this macro is clean
    FAIL  levels       dpd_band: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for thornback_dpd

The register port reads only ``reg_wdata[23:0]``, as no register has a
field above bit 23; these bits are now listed under ``[[allow]]``, and
``--only structure`` passes. The lvs and levels items come from the
partition's GDS, which was streamed again after its passing run, so no run
covers the file in use. Every DRC marker lies inside an SRAM outline of the
four partitions, which we read as the same cause: without a run that covers
the partition's GDS, the deck takes the SRAMs inside it as drawn shapes.
That reading has not been confirmed. These three items and the missing
record row are listed in ``signoff/pending``.

Sign-off after the partition's rerun
------------------------------------

The partition's whole run was repeated on the GDS in use (run
``band-signoff``, SIGNOFF PASS with 29 checks), and the top was rebuilt
with the trunk rule on every net that drives a buffer, gate or partition pin
(commit e14721d). Its DRC now runs the kit's main rules, as a release does
above 10,000 cells. The first whole run on that layout, with ``--record``,
failed only on its four pending rows, under which nothing failed any more:
the partition's run now covers its GDS, and the SRAM pin markers went with
it. With the rows removed, the whole run gave::

    SIGNOFF PASS thornback_dpd: 31 passed; not applicable: frozen, rebuilt, faults
    figures: setup_slack_ns=0.088097 hold_slack_ns=0.064827 power_mw=162.34

This is run ``top-signoff``, with its excerpt in
``runs/signoff/thornback_dpd.txt``. The top's own clock trunk check still
has four findings (the record of the own checks on the final layouts).

Not checked
-----------

The diodes at the partitions' outputs were not checked with the stricter
antenna deck, and neither the density rules nor the kit's extra DRC rules
were run on the top's GDS.
