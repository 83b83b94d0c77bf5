Release 1.3
===========

Release 1.3 takes the top's west strip from 30% back to 54% utilization for
the top's own cells, 169.92 um wide instead of 305.76 um. The die goes from
1,501.44 to 1,365.60 um wide, 4.722 to 4.295 mm2 (9.0% less). The function,
the partition and its outline, and every limit stay as they were. We first
broke the strip's north-south demand down by net group, found that it came
from the quantizers' own wiring, and changed the floorplan at that cause.

Where the strip's tracks went
-----------------------------

``scripts/strip_demand.py`` counts the wires that cross horizontal cuts of
the strip, 25 um apart, on each layer. It reads them from a routed DEF, or
from the global router's guides, where each guide box that spans a gcell
boundary is one wire. Every net of a buffered tree takes the tree's group,
found from its first driver and its last loads: the quantizer's own nets
(threshold banks, multiplexers, comparators and level sums of one chain),
the threshold bus between the loader and the quantizers, the coefficient
buses, the partitions' sample and envelope inputs, the envelope into a
quantizer, the estimators and delays, the register port and loader among
themselves (``south``, which also holds the threshold read-back tree, since
it ends in the loader's registers), scan, resets and the clock. A wire is
local when its net stays inside the strip region that holds the cut,
passing when no pin of its net lies there, and entering otherwise.

We ran it on the routed layout of release 1.2 (``strip-release-1.2``) and
on a global route of the same scripts with the strip at 54% (``strip-base54``,
made with ``make route-trial-top``, which routes globally with overflow
allowed). The busiest cut of each:

==================  ===========  ===========  ===========  ===========
Wires at the cut    1.2, routed  54%, global  54%, global  54%, global
                                 route        attempt 1    attempt 3
==================  ===========  ===========  ===========  ===========
y (um), region      2,124 q1     2,124 q1     727 q0       1,022 q0
quantizer           688          618          396          78
threshold bus       229          190          148          131
south (read-back)   76           76           84           170
coefficient         61           35           90           112
envelope            42           35           38           44
others              41           55           52           103
all                 1,137        1,009        808          638
Metal2 / Metal4     399 / 599    468 / 541    369 / 439    291 / 347
tracks a layer      668          385          385          385
local / entering    347 / 760    239 / 749    282 / 389    218 / 307
passing             30           21           137          113
==================  ===========  ===========  ===========  ===========

The demand was neither pin access nor the long buses. The coefficient
buses and the threshold bus together carry about a quarter of the wires at
the busiest cut, and wires that merely pass through a region are 2 to 3%.
Three fifths are the quantizer's own nets, and at 54% two thirds of those
have pins outside the region that holds the cut. Two causes showed in the
netlist:

* Synthesis builds a term once where both quantizers compute it from the
  same loader registers. The threshold write path's index decode and its
  data terms (``nand2`` of a data bit and a decoded index, with loads in
  both chains' banks) ran from one quantizer to the other, 1,400 um apart.
  At 54% some 284 such wires crossed every cut of the two stream regions
  between the quantizers.
* Placement gathered each chain's comparators at one end of its quantizer
  region, beside the envelope's source and the region register. At the
  busiest cut of attempt 1, 246 of the 396 quantizer wires were the bank
  multiplexers' outputs (``a22oi``), each a threshold bit on its way to its
  comparator, 191 of them over 500 um long.

Vertical wire in the strip, in mm, local + entering + passing, Metal2 and
Metal4 together:

===========================  ========  ========  ========  ========  ========
Group                        1.2       54%       attempt   attempt   attempt
                             routed    base      1         2         3
===========================  ========  ========  ========  ========  ========
quantizer                    695       716       420       477       106
threshold bus                355       386       329       331       298
south (read-back)            181       190       190       276       345
coefficient                  235       190       226       214       236
all vertical wire            1,787     1,793     1,507     1,646     1,339
===========================  ========  ========  ========  ========  ========

Attempts at 54%, judged at global route
---------------------------------------

Each attempt ran the floorplan, placement, the tree and a global route with
overflow allowed, in a copy of the project with its own build folder, in
under a minute. The global router reports the tracks over the adjusted
capacity (the capacity less the per-layer reserve for pin access), and
whether the crowded edges still have free tracks (GRT-9010, as release 1.2
had at 30%) or are short of them (GRT-9012).

1. Copies of the shared gates. The floorplan gives chain 1 a copy of each
   gate that serves both quantizers, back to the registers that feed both
   (671 copies). The quantizer wires at the busiest cut fell from 618 to
   396.
2. Attempt 1 with each quantizer region cut into 22 slices, one for each
   threshold's flops, the rest of the logic joining a slice by its
   neighbours' votes. This was worse: the comparators voted with the
   envelope's buffers and stayed at the south end, now farther from most
   thresholds, and placement lost 0.42 ns of slack on the register
   read-back path.
3. Attempt 2 with every gate whose fan-in holds one threshold alone (its
   bank multiplexers and comparator, 4,648 cells) put in that threshold's
   slice. The quantizer wires at the busiest cut fell to 78, and the global
   route left free tracks on every crowded edge.

==============================  ========  ========  ========  ========  ========
Global route, strip at 54%      base      attempt   attempt   attempt   1.2 at
                                          1         2         3         30%
==============================  ========  ========  ========  ========  ========
Metal2 use                      129.5%    95.7%     108.8%    79.0%     65.7%
Metal4 use                      79.1%     67.5%     73.9%     62.7%     56.2%
tracks over adjusted capacity   109,524   49,849    69,703    22,698    15,588
crowded edges short of tracks   35,903    10,179    18,731    0         0
tightest area                   492%      417%      764%      129%      142%
wirelength (m)                  3.68      2.93      3.11      2.45      3.01
setup after placement (ns)      +0.256    +0.024    -0.419    +0.189
==============================  ========  ========  ========  ========  ========

Attempt 1 with TopMetal1 added to the signal layers (``strip-attempt1tm``)
gave TopMetal1 76% used and the overflow fell only from 49,849 to 46,818
tracks, with 9,598 edges short, so the layer set stays Metal1 to Metal5.
With attempt 1 alone the narrowest clean strip was 40% (229.44 um); 41%
left 48 edges short. With attempt 3, 56% (164.16 um) still routed clean
globally and 58% left 39 edges short. We kept 54%, the target: the 5.76 um
that 56% saves is 0.4% of the die, and 56% was not taken past global
routing.

Closing the layout at 54%
-------------------------

The first full layout of attempt 3 routed with no violation and met timing
(setup +0.310 ns, hold +0.064 ns at its final stage). A review of the
change (rows R42 to R50 of the design review) found the clock mean
0.011 ns inside its tolerance, 55 south pins under the southern partition,
and the last placement region squeezed by rounding. The release layout
takes these fixes:

* Region boundaries at their running share of the height, rounded once.
* Gates that drive reset, clock or scan enable pins are not copied (670
  copies, where the first layout also copied the core reset's bypass).
* The closing stage reroutes narrowed clock trunks before its timing
  repair, since a rerouted trunk moves the clock under every path, then
  sizes each buffer of the partitions' clock pin chains again on extracted
  wires, and runs up to two rounds of repair.
* Global routing gets up to two more rounds of repair where rerouting the
  repaired nets left slew violations (4.4 ns on one net in one layout).

The mean ``clk`` arrival decided the rest. The routed tree of the top's own
registers moved by up to 0.3 ns between layouts that differed only in
placement, because its long trunks route round the crowded quantizer
stretches. Each layout below was built to its final stage, and ``make
clock-insertion`` read it (nominal 2.13 / 0.87 +- 0.10 ns):

===========================================  ==============  ===============
Layout                                       clk mean (ns)   spread slow (ns)
===========================================  ==============  ===============
first layout, chains aimed 0.30 ns ahead     2.041 / 0.914   0.630
south pins packed under the strip            2.258 / 1.005   0.502
the same, chains aimed 0.40 ns ahead         2.312 / 1.053   0.586
tree with 1,000 um at most between cells     2.404 / 1.111   0.489
release: the 1.2 rule for the south pins     2.102 / 0.950   0.546
===========================================  ==============  ===============

Packing the south pins under the strip (R43) moved the clock pins and gave
a slower tree, and a tree with shorter nets (``-distance_between_buffers``)
balanced the partition pins to 0.04 ns but added levels. The release keeps
the 1.2 rule for the south pins, so 54 register port pins lie under the
southern partition, as the integration notes say.

Release 1.3 against 1.2
-----------------------

``make -k signoff`` on a fresh clone of e2e4a0f with an empty build folder
rebuilt both levels and gave SIGNOFF PASS at both under ``--release`` with
the density rules, and every own check passed, in 56 min 17 s
(``release-1.3``). Its final top DEF is the same file as the project
build's. ``make handoff`` on the same build passed ``handoff-check``
(``handoff-1.3``), and CI (``.ci/run``) passed on a fresh clone in 7 min
38 s.

===========================================  ==================  ==================
Figure                                       1.2                 1.3
===========================================  ==================  ==================
die (um)                                     1,501.44 x 3,144.96 1,365.60 x 3,144.96
die area                                     4.722 mm2           4.295 mm2
west strip, width and utilization            305.76 um, 30%      169.92 um, 54%
worst strip cut, routed (wires)              1,137 at y = 2,124  622 at y = 1,174
same cut, Metal2 / Metal4 of their tracks    60% / 90%           64% / 86%
global route, Metal2 / Metal3 / Metal4 /     65.7 / 24.2 /       76.6 / 34.2 /
Metal5 use                                   56.2 / 13.8%        61.0 / 17.4%
global route, tracks over adjusted capacity  15,588              21,825
global route, tightest area                  142%                128%
wirelength, global route / sign-off          3.01 / 2.49 m       2.43 / 1.87 m
``dpd_band`` setup / hold, sign-off          +0.557 / +0.042 ns  +0.557 / +0.042 ns
``thornback_dpd`` setup / hold, sign-off     +0.685 / +0.066 ns  +0.384 / +0.073 ns
``thornback_dpd`` setup, grounded fill       +0.566 ns (est.)    +0.328 ns (est.)
flat setup, slow                             +0.392 ns           +0.271 ns
flat hold, fast, both modes                  +0.068 ns           +0.046 ns
worst hold into an SRAM, flat, fast          +0.109 ns           +0.109 ns
clk mean arrival, slow (2.13 +- 0.10)        2.135 ns            2.102 ns
clk mean arrival, fast (0.87 +- 0.10)        0.941 ns            0.950 ns
hand-off models' clk latency, slow / fast    2.133 / 0.943 ns    2.101 / 0.951 ns
flat setup and hold, typical                 +1.819 / +0.133 ns  +1.433 / +0.101 ns
port register skew, sign-off, func slow      0.085 ns            0.114 ns
clock insertion, slow                        2.463 ns            2.435 ns
clock spread over all sinks, slow            0.544 ns            0.546 ns
partition clock pins, slow                   1.18 to 1.21 ns     1.11 to 1.22 ns
power, top, typical                          167.0 mW            166.4 mW
IR drop, top, end-fed                        0.310%              0.276%
IR drop, partition                           0.046%              0.046%
density, every layer                         met                 met
density, Metal2 (35% at least)               37.66%              36.90%
===========================================  ==================  ==================

The 1.3 sign-off figures are from the release runs (``band-signoff-1.3``,
``top-signoff-1.3``, equal to ``top-record-1.3``), the hand-off figures
from ``handoff-1.3``, the flat and clock figures from ``make checks`` on the
release layout (``checks-1.3``), and the strip figures from ``make strip-demand-top`` and
the route stage's log. The grounded-fill figure is the signed slack less
what the router's extraction loses when the fill is taken as grounded
metal (0.056 ns, ``fill-1.3``), so it is an estimate. The worst setup path
in sign-off is now the threshold read-back, from the loader's address
register through a quantizer's read-back multiplexers to its acknowledge
data (+0.384 ns), then the bank select to the region register (+0.432 ns).
The worst hold path into an SRAM is the partition's own, unchanged. The strip's die is 9.0% smaller, the routed
wire 25% shorter, and power 0.4% lower.


What failed or went unchecked
-----------------------------

* The fast-corner clock latency is 0.950 ns, 0.020 ns inside its
  tolerance, where release 1.2 left 0.029 ns. The partition pin chains
  can only move the partitions' share of the mean, and with a single
  ``buf_1`` at a pin the closing stage cannot make that partition earlier.
  The latency was read on each layout; no layout was kept that failed it.
* Three layouts missed the latency (``layout-54-packed``,
  ``layout-54-aim40``, ``tree-1000``) and were not taken. They stay in the
  run table.
* 54 register port pins lie under the southern partition, as in release
  1.2, and 24 of the 208 spare gates stand in the east strip (design
  review R43 and R48, not adopted).
* The copies of the shared gates are checked by sign-off's ``equiv`` and
  ``rtl`` checks of the final netlist only. No check of the project's
  compares the floorplan's netlist with the synthesized one.
* Setup margin at the top fell from +0.685 to +0.384 ns in sign-off and
  from +0.392 to +0.271 ns flat; flat hold from +0.068 to +0.046 ns, in
  shift mode at the fast corner.
* Global routing of the release layout left 1,572 crowded edges short of
  free tracks after its first repair round (GRT-9012, 0.4 tracks a
  crowded gcell); detailed routing closed them with no violation.
* The strip at 56% routed clean globally but was not taken further, so
  the narrowest strip that would close is not known.
* The kit's extra DRC rules ran on the top with the partitions as black
  boxes (``top-drc-extra-1.3``, pass, 1,038 s), and the stricter antenna
  deck on the top's filled GDS (``antenna-1.3``, no marker, 20 min), both
  outside sign-off on the layout that the release run rebuilt (its final
  DEF is the same file).
