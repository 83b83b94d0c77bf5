Thornback-DPD specification
===========================

Thornback-DPD predistorts the two transmit chains of a dual-band radio. Each
chain carries two bands, and each band of each chain is processed by its own
hardened partition, ``dpd_band``. The top, ``thornback_dpd``, holds what the
four partitions share: the input registers, the envelope estimators, the two
region quantizers, the coefficient loader and the register port. The core runs
at 133 MHz on ``clk`` and the register port at 50 MHz on ``reg_clk``, on IHP
SG13G2 at the long-life grade.

The ports, the register map and the handshake are in the Thornback-DPD
interface document. This document gives the function, the arithmetic to the
bit, the pipeline, start-up and resets, and the physical plan.

Function
--------

For one band of one chain, with complex sample x(n), its own envelope a(n),
the other band's envelope b(n) and the chain's region r(n), a partition
computes::

    y(n) = sum over m = 0 .. M-1 of  x(n-m) * g_m(n)
    g_m(n) = c[r(n), m, 1] + c[r(n), m, 2] * a(n-m) + c[r(n), m, 3] * a(n-m) * b(n-m)

This is equation (2) of the SCALE-X letter (Rehman et al., "SCALE-X: A
Systematic Complexity-Aware Low-Precision Approach for Digital Predistortion",
section II): each tap's complex gain is built from explicit basis terms and
applied to the delayed sample with one complex multiply, the Horner form that
the letter derives. The index n counts valid samples, so a gap in the input
does not move the taps. The region comes from the newest sample and selects
the coefficients of every tap.

M is the memory depth, the parameter ``MEMORY_DEPTH`` of ``dpd_band``, which
is 2. It is never overridden at instantiation.

Basis choice
~~~~~~~~~~~~

Each region holds six complex coefficients at a depth of two, which leaves
three basis terms per tap. We keep the constant term, without which the
predistorter has no small-signal gain. The other two are ranked the way
SCALE-X ranks nonlinear order: the own envelope first, then its product with
the other band's envelope, which carries the cross-band modulation. The other
envelope alone (b without a) has no term. It acts through the cross product
and through the region, since the quantizer reads both envelopes of the chain.
A fourth term per tap would need eight coefficients at a depth of two, and no
anti-diagonal cut of a four-term basis leaves six.

At a depth of three the anti-diagonal rule of SCALE-X section II removes the
one coefficient with m + k = 5, the cross product of the oldest tap. That
leaves eight coefficients and a fourth SRAM per partition. The RTL and the
model support both depths; depth 2 is built.

Arithmetic
----------

Every quantity is an integer, and the scale in the table gives its value.
Shifts right are arithmetic (floor), so the internal quantizers of SCALE-X
equation (4) truncate toward minus infinity. Only the output is rounded.

=====================  ===========  ========  ================================
Quantity               Format       Bits      Range
=====================  ===========  ========  ================================
sample x (I and Q)     signed       14        -8192 .. 8191, scale 2^-13
envelope a, b          unsigned     14        0 .. 16383, scale 2^-13
coefficient c (I, Q)   signed       12        -2048 .. 2047, scale 2^-11
cross product ab       unsigned     15        0 .. 32764, scale 2^-13
product p2, p3         signed       15, 16    scale 2^-13
gain g (I and Q)       signed       16        scale 2^-12
tap output y (I, Q)    signed       21        scale 2^-15
tap sum s (I, Q)       signed       22        scale 2^-15 (23 at depth 3)
output (I and Q)       signed       14        -8192 .. 8191, scale 2^-13
=====================  ===========  ========  ================================

For each tap m, with c1, c2 and c3 the region's coefficients of that tap
(real and imaginary parts taken alike)::

    ab   = (a(n-m) * b(n-m)) >> 13
    p2   = (c2 * a(n-m)) >>> 11                      first quantizer: Q[p_k]
    p3   = (c3 * ab) >>> 11
    g    = ((c1 << 2) + p2 + p3) >>> 1              second: Q[sum of Q[p_k]]
    y.I  = (x.I * g.I - x.Q * g.Q) >>> 10           third: Q[x * g]
    y.Q  = (x.I * g.Q + x.Q * g.I) >>> 10
    s    = y_0 + y_1 (+ y_2)
    out  = saturate14((s + 2) >>> 2)                 fourth: round, then saturate

saturate14 clips to -8192 .. 8191. None of the inner sums can overflow their
width: g stays within -28671 .. 28671, so the gain needs no saturation. The
tap at depth 3 that has lost its cross-product term uses g = ((c1 << 2) + p2)
>>> 1.

As an example, with c1 = 2047 (0.99951), c2 = c3 = 0 on every tap and the
other taps zero, g = 4094 and an input of x = 4096 + 0j (0.5) gives y.I =
4096 * 4094 >>> 10 = 16376, and the output is (16376 + 2) >>> 2 = 4094
(0.49976).

Envelope
~~~~~~~~

Each ``magnitude_estimator`` approximates the magnitude of x by the largest
of four lines tangent to the circle at 5.625, 16.875, 28.125 and 39.375
degrees. With L the larger and S the smaller of the absolute values of x.I
and x.Q (14-bit unsigned, so the absolute value of -8192 is 8192)::

    e1 = (255 * L +  25 * S) >> 8
    e2 = (245 * L +  74 * S) >> 8
    e3 = (226 * L + 121 * S) >> 8
    e4 = (198 * L + 162 * S) >> 8
    envelope = max(e1, e2, e3, e4)

The estimate lies between 0.81% below and 0.16% above the true magnitude, in
units of full scale (a swept check of the formula over the input square), so
the error is under 1%. Its largest value is 11520, so the 14-bit envelope
never clips.

Region
~~~~~~

Each chain's ``region_quantizer`` compares the chain's band 0 envelope with 15
thresholds and its band 1 envelope with 7. A level is the number of
thresholds that the envelope reaches (envelope >= threshold), so it is 0 to 15
and 0 to 7, and it is defined even where software writes thresholds out of
order. The region is ``level0 * 8 + level1``, 0 to 127. Thresholds are 14-bit
unsigned in the envelope's scale and reset to 0, which puts every sample in
region 127 until software writes them.

Both banks' thresholds are compared with the envelopes, and the sample's
bank chooses one set of results ahead of the counts. The bank comes from
the swap decision, which reads the armed flag, so at 150 MHz the flag must
not wait for 22 threshold multiplexers and the compares behind them.

Pipeline and latency
--------------------

Latency is counted in rising edges of ``clk``, from the edge that takes a
sample into the input registers to the edge that puts its result on the
output ports, both included. It is the same for all four partitions, and every
stage moves on every cycle, valid or not.

====  ====================================================  =====  ==================================================
Edge  Stage                                                 Level  Unit
====  ====================================================  =====  ==================================================
1     input registers                                       top    top
2-4   magnitude estimator (lines, max, register)            top    magnitude_estimator
5     region quantizer, bank select, envelopes aligned      top    region_quantizer
6     partition input register, drives the SRAM address     band   dpd_band
7     SRAM read, basis product a*b, tap delay line          band   coefficient_store, basis_generator, tap_delay_line
8     SRAM capture register                                 band   coefficient_store
9     coefficient register beside the multipliers           band   tap_multiplier
10    basis times coefficient (p2, p3)                      band   tap_multiplier
11    gain sum                                              band   tap_multiplier
12    gain times sample, four products                      band   tap_multiplier
13    gain times sample, sums and quantizer                 band   tap_multiplier
14    tap sum                                               band   tap_accumulator
15    round, saturate, output register                      band   tap_accumulator
====  ====================================================  =====  ==================================================

The total is 15 edges against the limit of 18. The three spare edges are kept
for wire stages that placement may need, and any such stage is added on all
four paths. The workload run of the testbench prints the measured latency as
``FIGURE latency_cycles`` and the spread over the partitions as
``FIGURE latency_spread_cycles``.

The samples are delayed by four stages in the top, beside the estimator and
quantizer, so that a partition's input register takes a sample together with
its envelopes, its region and its bank. The tap delay line shifts only on a
valid sample, so x(n-1) is the last valid sample before x(n). A core reset
sets every tap to zero, so after it x(n-1) of the first valid sample is 0.

Throughput is one sample per valid cycle per partition, at up to 15 valid
cycles in 16. ``FIGURE throughput_pct`` is the least, over the partitions, of
output samples per valid input sample, in percent.

Outputs on a cycle without a valid sample are zero, and so is ``out_frame``.
The frame marker is only read together with valid.

Memories
--------

Each partition holds three ``sram_256x48`` wrappers around
RM_IHPSG13_1P_256x48_c2_bm_bist (A_DLY tied to 1, BIST inputs tied off). The
address is ``{bank, region}``, so each SRAM holds the 128 regions twice, once
for each bank.

======  =========================  =========================
SRAM    bits 47:24                 bits 23:0
======  =========================  =========================
0       tap 1, c1                  tap 0, c1
1       tap 1, c2                  tap 0, c2
2       tap 1, c3                  tap 0, c3
3       tap 2, c2 (depth 3 only)   tap 2, c1 (depth 3 only)
======  =========================  =========================

Each half word is ``{I[11:0], Q[11:0]}``. A register write loads one complex
coefficient, with the bit mask enabling one half word. Coefficient index i of
the register map is tap i / 3 and term i % 3 + 1 for i below 6. At depth 3,
index 6 is tap 2, c1 in bits 23:0 of SRAM 3, and index 7 is tap 2, c2 in
bits 47:24. Every valid sample reads all SRAMs of its
partition at the same address, and nothing else reads them but a read-back in
a gap.

Start-up and the loaded flag
----------------------------

The SRAMs are not reset, so after power-up or a core reset neither bank holds
defined coefficients, and each chain's bank pointer is 0. Each chain therefore
has a loaded flag, which a core reset clears and the chain's first swap sets.
While it is clear the chain's data outputs are zero, and valid and frame pass
as usual.

A partition sees no flag from the top. It keeps its own, which its reset
clears and which is set by the first valid sample that arrives with
``in_bank`` at 1. Because the first swap after a core reset always moves the
bank pointer from 0 to 1, the two flags agree sample for sample. Each sample
carries its flag down the partition's pipeline to the output register.

Software loads a chain as follows: clear the reset-seen bit of STATUS if it
is set, write the shadow coefficients and thresholds, arm the swap, and wait
for the next frame marker. Both banks of
the chain change at the marked sample, so the first output with data is the
marked sample's.

Bank and threshold swap
-----------------------

Coefficients and thresholds are both banked. Each chain has a bank pointer and
an armed flag. A swap is taken by the first valid sample with the frame marker
that reaches the quantizer stage while the chain's swap is armed. That sample
uses the new bank for its thresholds, in the quantizer, and for its
coefficients, since the quantizer passes the bank to the partitions with the
region. The pointer toggles, the armed flag clears and the loaded flag sets in
the same cycle. Samples ahead of the marked one used the old bank, and later
ones use the new one, so no region index mixes old thresholds with new
coefficients.

A coefficient or threshold write to a chain whose swap is armed is
acknowledged without effect and sets that chain's sticky error bit. The port
therefore never waits for a frame marker. Software can disarm a pending swap.
From release 1.4 a coefficient write to an absent index of an unarmed chain
sets the same bit, while it is still acknowledged and advances COEF_ADDR.
Release 1.4 made the change in metal only (``runs/release_1_4.rst``), and
release 1.5 has it in the RTL. ID holds a base-layer revision and a metal
revision beside the memory depth, so every release since 1.3 reads a value
of its own (Thornback-DPD interface, "Register map").

A threshold read is answered in the cycle after the loader takes the
request, and chain 1's thresholds lie about 2 mm north of the loader. So
each quantizer copies both banks' thresholds at the requested index on the
edge that takes the request, from the register side's held address, in the
same way as the loader copies the address itself. The serving cycle then
only chooses the shadow bank and the chain. No threshold can change on that
edge, since writes come later, and the bank is still chosen when the read
is served, so a swap on that edge reads as before.

Clocks, modes and resets
------------------------

=========  ==========================  ==============
Clock      ``func``                    ``shift``
=========  ==========================  ==============
clk        6.666 ns (150 MHz)          40 ns
reg_clk    20 ns, asynchronous to clk  40 ns
=========  ==========================  ==============

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0, and in ``shift`` mode
both are 1. Capture is timed in ``func``.

Release 2.0 is the 150 MHz grade of the block. Releases up to 1.5 ran
``clk`` at 7.5 ns (133 MHz), and release 1.5 stays that product. The
figures below follow from the ``clk`` period, and the constraints compute
each of them from it, so the same files time either grade.

=======================================================  ==========  ==========
Figure                                                   7.5 ns      6.666 ns
=======================================================  ==========  ==========
request, fields, acknowledge and read data crossings     7.5 ns      6.666 ns
``rst_n`` to the core's reset synchronizer               7.5 ns      6.666 ns
core reset into the register side's synchronizer         7.5 ns      6.666 ns
scan hop from ``clk`` to ``reg_clk`` in ``func``         7.5 ns      6.666 ns
``scan_in`` and ``scan_out`` budgets in ``func``         3.75 ns     3.333 ns
partition inputs, time outside / inside                  3.0 / 4.5   3.0 / 3.666
partition outputs, time outside / inside                 4.0 / 3.5   4.0 / 2.666
``in_*`` / ``out_*`` budgets at the top                  3.0 / 3.4   3.0 / 3.4
=======================================================  ==========  ==========

Each crossing is bounded by one ``clk`` period without clock latency, and
the reset's assertion must reach the synchronizer within that period. The
partitions' port budgets keep their times outside, since those are wires
across the strip and the top's own 3.4 ns output delay, so the time left
inside a partition shrinks by the whole 0.834 ns. The sample ports keep
their absolute budgets, which are the neighbours' own times. The register
port keeps its 10 ns, and ``shift`` its 40 ns. Release 2.0 also meets the
133 MHz grade: its final layout is timed flat at 7.5 ns with every figure in
the first column (``make flat-timing-133``).

In ``shift`` mode ``scan_en`` is timed, not held. The tester changes it
between 2.5 and 10 ns after the rising edge at the ``clk`` pin. The
constraints count its budget from the registers' mean arrival, as every
port's, and the interface holds that arrival between 0.77 and 2.23 ns after
the pin, so a window of 0 to 10 ns from there holds the tester's at every
corner. The tester's earliest change, 2.5 ns after the pin's edge, comes
after every mean arrival, so hold is judged on a change no later than the
tester makes it. The network then has about 30 ns to every scan-enable pin and
clock-gate test enable, less their setup, and hold needs it to arrive after
each flop's clock. The top's buffers to the
four partitions are given 5 ns. A partition's registers see the edge
about 2 ns after the top's pin, so its own constraints take ``scan_en``
13 ns after their mean arrival. Each ``scan_out`` port leaves through an
AND with ``scan_en``, and the tester strobes it 20 ns before the next edge,
as it does every ``shift`` output. A partition's ``scan_out`` keeps 2 ns of
that for the top's path on to its port, so it is timed with 22 ns of output
delay. ``make scan-enable-timing`` reports setup and hold on the network at
both levels and both corners. In ``func`` mode ``scan_en`` stays held at 0
by case analysis.

``rst_n`` resets the core and ``reg_rst_n`` the register port. Each is
asserted asynchronously and released by a ``reset_sync`` of two flops in its
own clock domain, so the logic behind it leaves reset at the second rising
edge after the pin rises. The top sends the synchronized core reset to each
partition over two more register stages, the same for every partition. The
core reset clears both stages at once, so every partition enters reset with
the top and leaves it two edges later. In
``scan_mode`` each synchronizer and each partition's last stage is bypassed by
the ``rst_n`` or ``reg_rst_n`` pin, so a chain that shifts zeros never resets
anything.

A core reset alone clears the sample path, the thresholds, the bank pointers,
the armed, loaded and error flags and the coefficient address, and drops any
access in progress in the core. The register side sees the synchronized core
reset through a ``reset_sync`` of its own, withdraws its request to the core
as the reset is asserted, and ends that access as failed once the core is
out of reset. Without that, a request held through the reset (an arm, say)
would be performed again on the reset state and could make a chain live on
undefined coefficients. Either reset also sets a sticky reset-seen bit on the
register side, and until software clears it every write other than to
STATUS fails. A loading sequence that a core reset cut short therefore
cannot go on to arm a half-written bank. A
register-port reset alone clears the port's handshake state and its read-data
register. The sample path and all configuration live in the core domain, so
it is not disturbed. The interface document gives the outcome of a request
that is in flight at either reset.

Floorplan
---------

The partition's outline came from its cell area at the first synthesis, at
54% starting utilization (standard cells and macros over the core) and a core
1.5 times as wide as high, with the long side along the data flow from west to
east. From release 2.0 the core is fixed at release 1.5's 1,122.72 by 748.44
um and the pins at release 1.5's places, since the faster netlist is 0.7%
larger and fills that core to 54.1% at the floorplan. An SRAM is a 596.48
by 118.78 um strip whose pins all sit on Metal2 along one long edge, with
Metal1 to Metal4 blocked over it.

SRAM 0 stands flush on the north edge and SRAM 1 flush on the south edge, both
at the west end, with their pin edges facing the logic between them. SRAM 2
stands on the east edge, turned so that its pins face west, and the output
pins leave the east edge beside it. A row of capture registers lines each pin
edge within 30 um of the pins, and each SRAM hangs on the clock branch of its
capture registers. The delay line and basis generator sit by the west edge,
the multipliers in the middle and the accumulator by the east edge. Inputs
enter on the west edge and outputs leave on the east edge.

The top stacks the four partitions in one column: chain 0 band 0 at the south,
then chain 0 band 1, chain 1 band 0 and chain 1 band 1, with plain channels of
30 um or less between them. A strip west of the column holds the top's own
logic beside the partitions it feeds, with the register port, the loader and
the reset synchronizers at the south end where their pins are. A narrow strip
east of the column holds the output buffers. Samples enter on the west edge
and leave on the east edge. The register port, the clocks, resets and scan
ports enter on the south edge.

The west strip holds the top's own cells at 54% of its area, 169.92 um wide
beside a column of 1,147.68 um (the partitions with a 4.8 um halo on each
side) and the east strip of 27.84 um. The partitions close every layer from
Metal1 to TopMetal1 over their outlines, so every wire of the top that runs
north or south must do so in the strip, on Metal2 and Metal4. Releases 1.0
to 1.2 widened the strip to 30% (305.76 um), because at 54% global routing
failed with Metal2 at 176% of its capacity. Release 1.3 found where those
tracks went and returned to 54%. The run record of release 1.3 has the
breakdown and the trials.

Two things filled the strip, and both lay inside the quantizers. Synthesis
builds the threshold write path's index decode and data terms once for both
chains, since both quantizers compute them from the same loader registers,
and the two quantizers stand some 1,400 um apart. About 300 wires ran from
one to the other. In each quantizer, placement gathered the comparators at
one end of the region, next to the envelope's source, so the 14 bits of
every threshold ran there from its flops. The floorplan stage therefore
gives chain 1 a copy of each gate that serves both quantizers, back to the
registers that feed both, and leaves the original to chain 0. Gates that
drive reset, clock or scan enable pins are not copied, and the copies keep
the function. Each quantizer's region is then cut into 22 slices, one per
threshold: band 0's fifteen at the south next to the stream whose envelope
they read, the quantizer's other registers, then band 1's seven. A slice
holds both banks of its threshold and every gate whose fan-in holds that
threshold alone, which is its bank multiplexers and its comparator. Only
the envelope, the bank select, the write bus and the comparators' results
now run the length of a quantizer.

Each chain's 616 threshold flops sit between its two partitions (chain 0 at
y = 586 to 1,349 um, chain 1 at 2,034 to 2,793 um). The busiest cuts across
the routed strip still lie in the quantizer regions. In the layout of
release 1.3 the worst, at y = 1,174 um in chain 0's quantizer, crosses 622
wires: 245 on Metal2, 330 on Metal4 and 47 on the horizontal layers,
against 385 tracks a layer at the 0.48 um pitch (Metal4 at 86%). The
quantizers' own nets are 55 of them, the loader's threshold bus 151, the
coefficient buses 111 and the threshold read-back 140. ``make
strip-demand-top`` counts the wires across every 25 um of the strip, by
layer and net group, on the routed DEF.

Clocking
--------

``clk`` enters at the south edge and runs north through the west strip. The
tree builder takes the top's registers and the four partition clock pins as
its sinks, the pins with the insertion delay that the partition's timing
view gives. It is given ``buf_8`` and ``buf_16`` alone, because with every
size to choose from it put ``buf_1`` and ``buf_2`` at inner levels of the
top's tree, at 0.3 to 0.47 ns a stage. Every clock net above the leaf
buffers is routed on Metal4 and Metal5 at twice the minimum width and
spacing, and on Metal5 alone over an SRAM.

The budget starts from the nominal latency that the interface document
promises the neighbours, a mean arrival at the ``clk`` registers of 2.13 ns
at the slow corner and 0.87 ns at the fast one, held within 0.1 ns. Each
partition's own tree takes 0.80 to 1.03 ns from its clock pin to its
registers at the slow corner, 0.84 ns on average. The builder balances the
pins by the view's latest path, so the top's registers come out behind the
partitions'. Each partition pin therefore gets a short chain of buffers,
built on the estimated wires a little ahead of the top's own registers.
The closing stage, on extracted wires, then reads the mean over all
registers at both corners, with each partition's own mean latency from its
views, and sizes, adds or drops chain buffers to put the mean where it
leaves the most room inside the tolerance at both corners. The 5.1 ns
insertion limit is far from binding. What binds is the mean at the fast
corner.

The tree's cells keep about 0.39 of their slow delay at the fast corner and
its wires about 0.78, so the tree's fast-to-slow ratio is set by the wires'
share of the latency. The nominals' ratio is 0.41. At the tree's 0.44 the
mean has at most about 0.045 ns of room at both corners, near 2.075 ns at
the slow corner. The root buffer's wire runs 1.7 mm up the strip to the
tree's first level, and a buffer halfway along it trades that wire's delay
for a cell's, which brought the ratio from 0.459 to 0.444.

================================  ==================  =================  =========
Budget, slow corner               Plan                Measured           Limit
================================  ==================  =================  =========
mean arrival at clk registers     2.13 ns +- 0.10     2.113 ns           interface
mean arrival, fast corner         0.87 ns +- 0.10     0.933 ns           interface
top clock pin to partition pin    1.2 ns +- 0.10      1.19 to 1.25 ns    1.5 ns
partition pin to its registers    0.65 to 0.90 ns     0.80 to 1.03 ns
top's registers, mean             2.3 ns              2.188 ns
partitions' registers, mean       2.05 ns             2.080 ns
insertion, pin to any sink        2.5 ns              2.276 ns           5.1 ns
spread over all sinks             0.6 ns              0.339 ns           0.7 ns
SRAM clock lead on its captures   0.2 ns              0.113 ns           inside the spread
================================  ==================  =================  =========

The measured column comes from ``make checks`` and ``make clock-breakdown``
on the layout of release 2.0 (the flat figures) and from the top's tree
report of the same layout (the pin figures), on wires extracted with the
technology LEF's via resistance. Wires and vias do not speed up at the fast
corner as the cells do, which is why the fast figure sits 0.063 ns above
its nominal where the slow one is 0.017 ns below it. Sign-off's clock
check, on its own extraction, finds every register on a functional port
path within 0.5 ns of the mean. ``runs/release_2_0.rst``, "The clock tree
and its ratio", gives the breakdown and the layouts that led to this tree.

The SRAM read path takes 5.31 ns from clock to data at the slow corner before
derating, so with the late derate of 1.10 it needs 5.84 ns plus the capture
register's 0.31 ns of setup, inside 6.666 - 0.22 = 6.446 ns. The capture
registers stand in the rows just past each SRAM's pin band, each beside its
pin, so the wire between them adds under 1 ps, and each SRAM hangs on its
captures' clock branch. That leaves about 0.3 ns without a lead, and the
final layout keeps +0.226 ns on its worst read path, where the SRAM's late
clock and the capture's early clock stand 0.070 ns apart after pessimism
is taken back. The SRAMs lead their captures by 0.032 to 0.083 ns on
average at the slow corner, which gives the read path that much and takes
it from the address path into the SRAM, which has several nanoseconds to
spare. No other useful skew is used.

Timing budget
-------------

Setup is checked at the slow corner (1.08 V, 125 C) with a late derate of 1.10
on cells and macros (5% OCV and 5% aging), 1.05 on nets, an early derate of
0.95 with no aging credit, and 0.22 ns of setup uncertainty. Hold is checked
at both the slow and the fast corner with 50 ps of uncertainty (80 ps at the
SRAM clock pins, below). At 6.666 ns that leaves about 5.5 ns of logic and
wire between scan flops (6.3 ns at 7.5 ns), or one 14 by 16 bit multiplier
with its final adder per stage, which is what the pipeline above puts in
each stage.

Every SRAM data and mask input needs about 1.1 ns of hold at the slow corner
and 0.42 ns at the fast one, so one delay cell per input, about 107 per SRAM,
is budgeted in the cell count and in the capture rows.

==========  ===============  ===============  ==========  ====================
Corner      Cells            SRAM view        Wires       Checked for
==========  ===============  ===============  ==========  ====================
slow        1.08 V, 125 C    1.08 V, 125 C    maximum     setup, hold, slew
typical     1.20 V, 25 C     1.20 V, 25 C     nominal     power, IR drop
fast        1.32 V, -40 C    1.32 V, -55 C    minimum     hold
==========  ===============  ===============  ==========  ====================

The kit ships the 256x48 SRAM's fast Liberty only at 1.32 V and -55 C, so
at the fast corner the SRAM is modelled 15 C colder than the cells around it.
Its views get faster toward the cold end: clock to A_DOUT is 1.92 to 2.05 ns
at -55 C against 3.12 to 3.32 ns typical, and the hold requirement of A_DIN
and A_BM is 0.12 to 0.49 ns against 0.25 to 0.77 ns. The two move the hold
checks in opposite ways. Out of the SRAM the model's early read data is
pessimistic, since a real SRAM at -40 C answers a little later. Into the
SRAM the model asks for less hold than the SRAM needs at -40 C. At 1.32 V
the cells' delays fall by at most 5.5% from -40 C to -55 C (from the kit's
fast and typical cell views, whose gap also holds the process corner, so
this is an upper bound and an estimate). Applied to the largest fast hold
requirement, 0.49 ns, the shortfall is at most 0.027 ns. The constraints
therefore carry 0.08 ns of hold uncertainty at the SRAM clock pins in place
of 0.05 ns, and the layout repairs hold into the SRAMs to that. An
uncertainty set on a pin takes the place of the clock's there for both
checks, so the same pins also carry the clock's 0.22 ns of setup
uncertainty. The slow
corner, where the SRAM's hold requirement is largest (up to 1.25 ns), uses
a view at the cells' own temperature. The closure record gives the worst
SRAM hold paths of the hand-off layout.

Power
-----

The partition's grid is Metal1 rails, Metal5 straps and TopMetal1 straps,
which are also its supply pins. Metal5 straps cross the Metal4 supply pins of
the two upright SRAMs, and TopMetal1 straps cross those of the turned one. The
top's grid is TopMetal1 and TopMetal2 and joins each partition's TopMetal1
pins. The static drop of 3% per rail is shared out as 2.0% inside a partition
and 1.0% in the top.

==========================  ===============  ========  ========
Strap                       Layer            Width     Pitch
==========================  ===============  ========  ========
partition rails             Metal1           0.44 um   3.78 um
partition over SRAMs        Metal5           1.6 um    30.24 um
partition straps, pins      TopMetal1        2.2 um    37.8 um
top rails                   Metal1           0.44 um   3.78 um
top straps                  TopMetal1        2.2 um    25.2 um
top straps, pins            TopMetal2        2.2 um    87.36 um
==========================  ===============  ========  ========

The supply enters the block through its TopMetal2 straps, which are its
supply pins and run east and west across the whole core. There is no layer
above TopMetal2 to join them along their length, so the chip's own
TopMetal2 straps meet them at the block's west and east edges, and each
strap is fed at both ends. Sign-off feeds the top's grid at exactly those
points (``signoff/thornback_dpd.sources.toml``, written from the final
layout by ``make strap-sources``). On the workload the block draws about
138 mA at the typical corner (166.4 mW at 1.2 V), and the top's static drop
is 0.276% against its share of 1.0% with the straps at 87.36 um (0.309% on
the 1.50 mm die of release 1.2). Each partition is fed only where the straps cross
its TopMetal1 pins, 270 points a net, and drops 0.046% against its 2.0%. A
chip that feeds the straps from one edge alone must check its own share,
since that was estimated by hand at about 1.4% at the earlier pitch.

Fill and density
----------------

The kit's density rules ask for 35% to 55% of the die on Activ, 35% to 60%
on each of Metal1 to Metal5 and 25% to 70% on each top metal, and for 25%
to 65% (Activ) or 75% (metals) in every 800 um window. Routed and unfilled,
the partition had 33% on Activ, 14% on Metal2, 5% on Metal5 and nothing on
TopMetal2, so both levels carry fill on every metal layer and on Activ.

Fill is a stage of each level's flow after the last routing change. It reads
the routed GDS and DEF (``flow/common/fill.py``, with the level's
``fill.toml``) and places rectangles on the kit's fill datatype, the largest
that fit first: 5 by 5 um down to 1 by 2 um on Metal1 to Metal5, 10 by 10
um down to 5 um on the top metals, 5 by 5 um down to 1 by 2 um on Activ.
Where two boxes from neighbouring free areas come closer than the fill
spacing, both are dropped. The same metal fill goes into the level's
database as fill shapes. Activ has no layer in the database, so its fill
lives in the GDS only. The stage runs on one thread and gives the same
fill for the same routed layout. In the partition it stops if a metal
layer, the SRAMs' own metal included, would pass 58% of the die.

The fill keeps these distances.

=================================  ================  =========  ================================
From                               Layers            Distance   Because
=================================  ================  =========  ================================
other metal                        Metal1 to Metal3  0.6 um     the least that lifts them over
                                                                35% with the SRAMs left unfilled
                                                                (kit: 0.42 um)
other metal                        Metal4, Metal5    1.0 um     they pass with room to spare
clock wires, on their layer and    Metal1 to Metal5  2.0 um     the trunks' double spacing, so
the next one up or down                                         insertion and spread hold
SRAM pins, partition pins, ports   Metal2 to Metal4  3.0 um     the SRAM read data and the port
                                                                budgets, and room for the top's
                                                                wires into a partition pin
partition outline                  Metal1 to Metal5  2.0 um     inside by the partition and
                                                                outside by the top, so that the
                                                                two levels' fill stand 4 um apart
partition outline, die edge        top metals        4.0 um     either side, so that no strap of
                                                                the other level or of the chip
                                                                comes within the kit's 3 um
other top metal                    TopMetal1, 2      3.5 um     the kit's 3 um and 0.5 um more
NWell                              Activ             1.1 um     the kit's 1.0 um; NWell reaches
                                                                0.39 um past a cell's outline
contacts, gate poly                Activ             1.2 um     the kit's 1.1 um
cell outline, SRAM outline         Activ             0.3, 1.5   Activ fill stays outside cells;
                                                     um         an SRAM's NWell reaches 0.23 um
                                                                past it
another fill shape                 Metal1 to Metal5  0.45 um    the kit's 0.42 um
                                   and Activ
another fill shape                 top metals        3.0 um     the kit's spacing
=================================  ================  =========  ================================

Each level fills its own area. The partition fills its outline on every
layer but inside the SRAMs, whose Metal1 to Metal4 are the kit's layout and
stay as drawn. The top fills only outside the partitions, whose abstracts
close Metal1 to TopMetal1. TopMetal2 over a partition is shared: the top's
straps cross it, and the partition alone must still reach 25%. The
partition therefore fills TopMetal2 but for 18 lanes, 10.2 um wide every
43.68 um from 10.92 um above its south edge, all inside its outline, and
its abstract closes TopMetal2 between the lanes. The top's TopMetal2 straps
run in the middle of the lanes, VDD and VSS in turn, at 87.36 um. The
partitions stand 786.24 um apart, 18 lanes exactly, so every partition sees
the straps in the same place, nine of each net. The top's floorplan reads
the lanes from the abstract, sets the straps' pitch and offset from them,
and stops if a strap over a partition lies more than 0.5 um from a lane's
centre, which keeps it 3.5 um from the partition's fill. The grid generator
would stop every strap at a partition that holds an obstruction on
TopMetal2, so the top's layout stages read a copy of the abstract with
that layer open. The straps' pitch was 75.6 um before the partitions
carried fill.

Sign-off's extraction does not see the fill: the partition's sign-off gave
the same slack, +0.521 ns, with and without it. The router's extraction
does, and each fill stage reports the slack three ways: unfilled, with the
fill as the extraction models it, and with the fill as grounded metal,
which is the most load that fill can put on a wire. Setup is read against
the grounded figure: it takes 0.089 ns off the partition's worst path and
0.012 ns off the top's own. Hold is signed unfilled, which gives the data
paths the least wire load they can have. Fill slows the clock as well, but
at both levels the fast corner's worst hold slack rose with the fill
(partition +0.040 to +0.089 ns, top +0.102 to +0.105 ns grounded), so the
unfilled figure is the lower one. The top is timed in sign-off on the
partition's views, which are extracted with its fill. The clock's mean
arrival is measured on the filled layout.

Every extraction, in the flow and in sign-off, takes the technology LEF's
cut resistances (22 ohm a contact, 20 ohm a via from Via1 to Via4, 4 and
2.2 ohm on the top vias). The platform's RC settings set the vias to a
tenth of that for estimates, and until release 1.1 the flow's extractions
kept those values, which read the top's wires with 3.6 times too little
resistance. The release record gives the figures.

Every step of both levels reads one technology LEF, the flow platform's
``sg13g2_tech.lef``, which sign-off reads too. That covers synthesis,
layout, views, hand-off and the own checks. The kit's copy in
``libs.ref`` differs from it in the TopMetal1 pitch, a TopMetal2 spacing
table and the top via rules, and the partition's synthesis read it until
release 1.2. Its netlist came out the same with either.

Test
----

The design has full scan and clock gates whose test enable is ``scan_en``.
Each partition has two chains of about half its flops. Top chain k threads its
share of the top's ``clk`` flops and then chain k mod 2 of partition k div 2.
The ``reg_clk`` flops sit at the tail of chain 7 behind a lockup latch, so the
only hop between clocks runs from ``clk`` to ``reg_clk``. No chain ends on a
synchronizer's first stage. Each chain's last flop reaches its ``scan_out``
port through an AND with ``scan_en``, so the port is low outside shift, as
the RTL ties it. About 1% of the cells are spare gates, placed after global
placement for later metal-only changes. Release 1.4 used ten of the top's
spares near the loader for the absent-index flag and the metal revision in
ID (``runs/release_1_4.rst``). Release 1.5, on new base layers, has all 208
free again.

Physical checks
---------------

Both levels are checked for DRC with the kit's KLayout deck in sign-off. A
release run of a level over 10,000 cells takes the kit's main rules only,
and both levels are over that size. The partition's working runs add the
extra rules and pass with them (906 s on its 0.87 mm2). The top's runs keep
to the main rules, in release and working runs alike, since with the extra
rules the deck took about two hours on the 4.7 mm2 die of release 1.0. It was run so
once, outside sign-off, on the release layout (115 minutes). Every rule
passed but the off-grid check of Metal1 pin shapes, whose 9,216 markers
all lie inside the twelve SRAMs, 768 in each. They come from the kit's own
SRAM layout, which the partition's runs treat as a black box but the top
reads flat through the partition. Both levels also run the kit's density
rules in sign-off, on the filled GDS (fill and density, above).

Sizes and margins
-----------------

The planned sizes were about 18,000 cells per partition and 10,000 of the
top's own, 82,000 in all, with twelve SRAMs, and the estimate of a
partition's cells was 300,000 um2 with scan, which with 212,550 um2 of SRAM
at 54% gave a core of about 1,195 by 797 um.

The first synthesis measured 16,852 cells per partition at a memory depth of
2 (240,577 um2 with scan flops) and 23,021 at a depth of 3, so the depth
stays at 2, the nearer of the two to the planned partition. The top's own
logic measured 16,221 cells, 1.6 times its estimate. Most of the difference
lies in the banked thresholds (1,232 flops with their comparators and
multiplexers) and in the four envelope estimators' constant multiplies,
which the estimate did not count in full. The corrected planned size is
therefore about 4 x 17,000 + 16,000 = 84,000 synthesized cells, or about
4 x 19,900 + 21,900 = 101,500 placed cells with scan, hold, clock tree and
port buffers, spare cells and antenna diodes, fill aside.

================================  ===================  ====================
Outline                           dpd_band             thornback_dpd
================================  ===================  ====================
die (um)                          1,138.08 x 763.56    1,365.60 x 3,144.96
core (um)                         1,122.72 x 748.44    1,345.44 x 3,122.28
utilization at the floorplan      54%                  west strip 54%
channels between partitions                            22.68 um
================================  ===================  ====================

The partition's core followed from its measured cell area at 54% and 1.5:1,
and is held at that size since.
The top's die follows from the column of four partitions, the channels, the
west strip at 54% and an east strip of 27.84 um for the output buffers.
