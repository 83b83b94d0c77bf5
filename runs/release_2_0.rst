Release 2.0
===========

Release 2.0 is the 150 MHz grade of the block. ``clk`` runs at 6.666 ns in
place of release 1.5's 7.5 ns, on release 1.5's outline, pins, pin order
and LEF, with the same cycle at every port. Only ID changes, to
``0x5444_5202``. ``scan_en`` is now timed in shift. Both levels were laid
out again on release 1.5's floorplan with a fresh tree, spares and fill.

Where the time went
-------------------

Before any change, release 1.5's final databases were timed with the new
constraints at the slow corner: sign-off's own timing of each level
(``--only timing``), and the flat reading of the project's checks grouped
by cause (``make timing-classes``). Sign-off found 26 of 3,291 endpoints
short in the partition (worst -0.206 ns) and 27 of 5,536 at the top (worst
-0.443 ns), and the partition's view gave a minimum period of 6.958 ns.
The flat reading, on the flow's own extraction of the partition, was
(run ``classes-1.5-at-6.666``):

===========================================================  =========  ==========
Class                                                        Endpoints  Worst (ns)
===========================================================  =========  ==========
loader read-back (address to read data)                      15         -0.550
armed and swap into the quantizer (region, bank, gates)      9          -0.510
reset release (recovery) from the top's reset stages         49         -0.370
gain times sample (products and sums)                        156        -0.290
envelope estimator                                           20         -0.240
basis times coefficient and gain sum                         52         -0.150
basis product a times b                                      9          -0.070
loader's held write data into the threshold banks            12         -0.070
all                                                          322        -0.550
===========================================================  =========  ==========

The partition alone had 54 endpoints short, all in the multipliers and the
basis product (worst -0.290 ns). The SRAM read path was not among them. It
kept +0.278 ns, with the clock to ``A_DOUT`` at 5.840 ns after derating.

On the final layouts no endpoint misses, flat or in the partition alone
(run ``classes-2.0``).

What was changed, and why
-------------------------

Two RTL changes, each from a report line of the first reading:

* ``u_loader.armed[0] -> g_quantizer[0].u_quantizer.out_region[5]``, -0.427
  ns at sign-off. The armed flag sets the swap, the swap picks the sample's
  bank, and the bank chose 22 thresholds of 14 bits ahead of the compares
  and the counts. The quantizer now compares the envelopes with both
  banks' thresholds and the bank chooses 22 results (413cd27). Top
  synthesis went from 16,517 to 16,490 cells.
* ``u_loader.address_q[0] -> u_loader.acknowledge_rdata[13]``, -0.550 ns
  flat, with wires of 126 to 257 fF in the path. The address ran from the
  loader (y 140 to 220 um) to chain 1's thresholds (y 2,040 to 2,790 um)
  and the data back in one cycle. Each quantizer now copies both banks'
  thresholds at the request's index on the edge that takes the request,
  from the register side's held address, as ``address_q`` is copied, and
  the serving cycle only chooses the bank and the chain (81be9ba). The 56
  copies join the held fields' crossing in both modes. No threshold can
  change on that edge, and the bank is chosen when the read is served.

The other classes closed in synthesis and layout at the new period, with
these flow changes:

* The partition's outline had come from its cell area at 54%, and the
  faster netlist grew it to 1,143.84 x 767.34 um, which the top refused.
  The core is now fixed at release 1.5's 1,122.72 x 748.44 um (54.1% full),
  and the pins come from a table of release 1.5's final DEF
  (``flow/dpd_band/pins.tsv``), since the pin placer had moved ``clk`` by
  10.92 um.
* The flow times the functional constraints with ``scan_en`` free. At
  6.666 ns its arc to ``scan_out`` took the functional port budgets and
  stopped global route at -1.125 ns, so that arc's setup is left out of the
  flow's session. Sign-off times it in shift.
* The partition's view gave the top a minimum period of 6.752 ns on the
  flow's extraction (sign-off's ``min_period`` -0.086 ns), and the flat
  check read the multipliers at -0.09 ns. Repair now keeps 0.15 ns after
  the tree and at global route, and the closing stage repairs whenever its
  corners' extraction reads under 0.05 ns. Its own nominal extraction had
  read 0.130 ns where the corners' read -0.024 ns, so it had changed no
  cell. The plan reads setup against the fill as grounded metal, and in
  the next full layout the fill took the partition's worst path from +0.102
  ns unfilled to -0.016 ns grounded on the router's extraction, so the
  closing stage now repairs to 0.15 ns before the fill (0.3 ns on its own
  extraction). The final partition reads +0.203 ns unfilled, +0.163 ns
  filled and +0.124 ns grounded.
* With the pins fixed, the partition's root buffer stood a row above the
  ``clk`` pin and the port's wire ran 4.62 um up the pin at the default
  width, which the trunk check failed in every layout. The clock stage now
  puts the root buffer at its pin's level.
* On the final partition's views, the top's first global-route repair met
  setup (+0.102 ns) but left six data nets over their slew. The extra round
  run for them detoured another net to a 3.13 ns slew, and the stage
  stopped at -1.480 ns (``top-layout-2.0-c``). The extra rounds now run only
  while setup fails, and the closing stage repaired the slews on extracted
  wires in one round.
* The clock changes of the next section: each partition's views give its
  registers' mean latency, the closing stage aims the chains for room at
  both corners, and a repeater stands halfway up the root wire.

Placed timing came within 5% of the period before detailed routing at both
levels: the partition's placement read +0.230 ns and the top's -0.113 ns
(limit about 0.33 ns), on the flow's estimates with scan flops, clock gates,
derates and uncertainty.

The SRAM read path
------------------

The SRAM's clock to ``A_DOUT`` is 5.31 ns at the slow corner before
derating, and 5.838 ns with the late derate. Each SRAM output goes straight
into its own capture register, and the capture rows stand in the rows just
past each SRAM's pin band, each register beside its pin, so the wire adds
under 1 ps. Each SRAM hangs on the clock branch of its own captures, aimed
0.1 ns ahead of them. In the final layout the SRAMs lead their captures' mean
by 0.032 to 0.083 ns at the slow corner (largest 0.113 ns) and by 0.023 to
0.032 ns at the fast one. The worst read path, in ``u_chain0_band1`` SRAM 0:

==================================================  ==========
Worst SRAM read path, slow corner, flat             ns
==================================================  ==========
SRAM clock arrival, late                            2.066
clock to ``A_DOUT[41]``, derated                    5.838
capture clock arrival, early, with pessimism back   1.996
clock uncertainty                                   -0.220
capture register setup                              -0.312
slack                                               +0.226
==================================================  ==========

The lead costs the address and data into the SRAM the same time, where
those paths have several nanoseconds to spare, and it gives hold into the
SRAM that much. No useful skew is used elsewhere.

``scan_en`` in shift
--------------------

Release 1.5 held ``scan_en`` by case analysis in both modes, so its network
was never timed (design review R70). In shift it is now an input on the
shift clock, with case analysis left in ``func`` only. The tester changes
it 2.5 to 10 ns after the ``clk`` pin's edge. The constraints count 0 to 10
ns from the registers' mean arrival, as for every port, which the interface
holds at 0.77 to 2.23 ns after the pin, so the tester's window lies inside
at every corner. A partition takes ``scan_en`` 13 ns after its registers'
mean arrival, and its ``scan_out`` leaves 2 ns for the top's path to the
port (22 ns of output delay). The design review found that the first plan
let the tester change ``scan_en`` right at the pin's edge, which the 0 ns
minimum counted from the mean arrival does not cover, and that the
partition's share did not add up with the top (R72, R73). Counting the top's
budget from the pin was tried first: the ``--record`` run of the top
(``top-record-2.0-pin``) failed only sign-off's lock check, which refuses
``against = "pin"`` in a configuration that is not locked, so the tester's
window moved into the plan instead.

``make scan-enable-timing`` on the final layouts (run ``checks-2.0``):

=================  ========  ==========  ==========  ==========
Level              Corner    Endpoints   Setup (ns)  Hold (ns)
=================  ========  ==========  ==========  ==========
top, flat          slow      8,602       +2.858      +0.389
top, flat          fast      8,602       +7.055      +0.080
partition alone    slow      1,496       +3.770      +0.340
partition alone    fast      1,496       +4.410      +0.106
=================  ========  ==========  ==========  ==========

The endpoints are every scan flop's scan enable, every clock gate's test
enable and every ``scan_out`` gate. ``make scan-enable-timing-test`` sets the
partition's budget to 39.9 ns, and the check fails setup by 21.909 ns where
the partition's own budget passes.

The clock tree and its ratio
----------------------------

The interface's nominal latency is 2.13 / 0.87 ns (slow / fast), a ratio of
0.41, and this release must sit 0.03 ns inside its 0.1 ns tolerance at both
corners. ``make clock-breakdown`` splits each register's arrival into cell
and wire delay:

=======================================  ==========  ==========  ==========  ==========
Layout (mean, slow / fast)               Cells slow  Cells fast  Wires slow  Wires fast
=======================================  ==========  ==========  ==========  ==========
first 2.0 layout (2.026 / 0.912 ns)      1.708       0.665       0.319       0.248
``top-layout-2.0-b`` (2.066 / 0.913 ns)  1.782       0.691       0.284       0.221
final (2.113 / 0.933 ns)                 1.826       0.704       0.287       0.229
=======================================  ==========  ==========  ==========  ==========

Cells run at about 0.39 of their slow delay at the fast corner and wires at
about 0.78, so the tree's ratio is 0.39 plus 0.39 times the wires' share of
the slow latency. With wires at 13.6% the ratio is 0.442, and 0.41 would
need them under 6%. No cell in the kit has a ratio under 0.43 in its tables
(buffers 0.47 to 0.49, delay cells 0.43 to 0.46), and the trunk up the 3 mm
strip is wire that no tree avoids. At a ratio of 0.44 the mean has at most
about 0.045 ns of room at both corners, at a slow mean near 2.075 ns.

The partitions hold 70% of the registers, and each partition's clock pin
has a chain of buffers. Release 1.5 aimed the chains a fixed step ahead of
the top's own registers. Five layouts of release 2.0 show why that is not
enough, and what replaced it:

==========================  ================  ============================================
Layout                      clk mean (ns)     What set it
==========================  ================  ============================================
``top-layout-2.0-a``        2.026 / 0.912     chains 0.16 ns ahead of the top's registers:
                                              slow misses
``top-layout-2.0-b``        2.066 / 0.913     0.09 ns ahead, and the closing stage adds a
                                              buffer to a chain left 0.179 ns early
``top-layout-2.0-d``        2.151 / 0.976     the same, on the final partition: the top's
                                              own tree came out 0.11 ns slower, fast misses
``top-layout-2.0-e``        2.087 / 0.952     the closing stage aims the mean for the most
                                              room at both corners, and drops a buffer:
                                              0.026 ns was the most this tree allowed
final (``final-top-2.0``)   2.113 / 0.933     a repeater halfway up the root wire, then
                                              the same aim: 0.083 / 0.037 ns inside
==========================  ================  ============================================

The closing stage now reads the mean over all registers at both corners on
extracted wires, from each partition's own mean latency (which its views
now give, since the middle of the views' insertion range lay 0.04 to 0.09
ns off it), and aims the partitions where the mean leaves the most room at
both corners. It sizes each chain, and adds or drops one buffer where the
sizes leave a chain more than 0.1 ns off. On ``top-layout-2.0-e`` it found
no better than 0.026 ns: that tree's ratio was 0.459, because the root
buffer's wire ran 1.7 mm up the strip to the first level and took 0.120 /
0.088 ns. A buf_16 halfway along that wire trades wire delay for cell
delay, which raised the slow mean more than the fast one. The closing stage
then read 2.186 / 0.971 ns, a ratio of 0.444 and 0.047 ns of room at best,
and dropped a buffer from three chains. The chains' step of about 0.1 ns
left the final mean at 2.113 / 0.933 ns, 0.083 ns and 0.037 ns inside
(``checks-2.0``). The top's own registers arrive at 2.188 / 0.969 ns and
the partitions' at 2.080 / 0.917 ns (``breakdown-2.0``).

The slower grade
----------------

The final layout timed flat at 7.5 ns, with every bound that follows from
the period at its 7.5 ns value (``make flat-timing-133``, run
``flat-133-2.0``)::

    flat timing func slow: setup worst 0.997 ns, TNS 0.000 ns; hold worst 0.325 ns, TNS 0.000 ns: PASS

Its sample ports keep +1.958 ns (inputs) and +1.610 ns (outputs) of setup
there, so release 2.0 also meets the 133 MHz grade.

The refused write whose request has fallen
------------------------------------------

Release 1.5 found a trial fault that the bench did not catch: the SRAM
written for a refused COEF_DATA write whose request ``reg_rst_n`` has
withdrawn. The fault path is reached only when the request falls in the
one ``clk`` cycle after the first edge that sees it, and in release 1.5's
armed-chain sweep that happened while the chain carried samples, where the
store takes no write (``write_taken = coef_write & ~sample_valid``). The
``absent_index`` run now also cuts writes to a present index of each armed
chain while that chain carries no samples, and reads the word back from
the shadow bank. The fault is
``tests/cases/coefficient_loader_refused_cut_write.patch``, and ``make
bench-absent-test`` catches all 12 faults. The new check sees the corruption
only by the read-back, not at the outputs after a swap.

The review's case of a threshold read on the edge of a swap (R77) is now
in the ``swap`` run, with the marker placed from 3 ``clk`` edges before the
take edge to 3 after it, and ``make bench-swap-read-test`` shows a copy that
chooses the bank on the take edge failing at both periods.

Release run
-----------

``make -k signoff`` ran on a fresh clone of a81fc0b into an empty build,
from 15:44:57 to 16:35:10 (50 min 13 s, run ``release-2.0``). Both levels
gave SIGNOFF PASS under ``--release`` with density and the period goal
(dpd_band 29 checks, thornback_dpd 30; the lock check has nothing to
compare outside the project's own folder, and passed in the working
tree's runs). Every own check passed, and ``make checks-test`` then saw
every check fail on its bad input (73 s, ``checks-test-2.0``). The clone's
final DEFs equal the working build's byte for byte.

``make handoff`` on the same build first stopped in ``handoff-check``: the
check's port constraints took the hand-off SDC's clock line, which now
reads the period from ``clk_period``, without the block that sets it. The
check was mended (251e86b, ``scripts/handoff_read.tcl`` alone), the clone
moved to that commit, and ``make handoff`` then passed with
``handoff-check`` and ``abstract-compare`` (run ``handoff-2.0``). The
models' port timing lies within 0.017 ns of flat timing, their clk latency
is 2.111 / 0.934 ns, flat timing at the typical corner keeps +1.594 ns of
setup and +0.146 ns of hold, and the abstracts' size, class, pins and pin
order equal release 1.3's, which release 1.5's equal too. The stricter
antenna deck found no marker on either filled GDS (``antenna-2.0``,
``antenna-band-2.0``), and the top's extra DRC rules none
(``top-drc-extra-2.0``). CI (``.ci/run``, empty HOME) passed on a81fc0b in
509 s.

The top bench against release 1.5
---------------------------------

Only the ID expectation changed; every other line of ``tb/`` that release
1.5 had is as it was, and the rest is added. ``git diff 9737c19 -- tb/``::

     tb/thornback_dpd_tb.sv | 202 ++++++++++++++++++++++++++++++++++++++++++++++++-
     1 file changed, 201 insertions(+), 1 deletion(-)

    -  localparam logic [31:0] ID_VALUE = 32'h5444_5102;
    +  localparam logic [31:0] ID_VALUE = 32'h5444_5202;

The additions are a bookkeeping variable (``frame_edge``, the edge of the
last marker, set in three places), the tasks ``read_against_swap`` and
``sweep_reads_against_swap`` called from the ``swap`` run, and the task
``cut_refused_write_idle`` called from ``absent_index``. The partition bench
and ``tb/handshake_checks.sv`` are unchanged. Every run passes at 7.5 ns and
at 6.666 ns in Verilator and in the simulator, and sign-off's bench, gate
simulation and mutation runs use 6.666 ns.

Figures against release 1.5
---------------------------

The release 1.5 column is from its release runs. The release 2.0 column is
from this release's (``band-signoff-2.0``, ``top-signoff-2.0``,
``checks-2.0``, ``breakdown-2.0``, ``final-top-2.0``, ``final-band-2.0``),
whose final DEFs equal the record runs' byte for byte.

=========================================  ==================  ==================
Figure                                     Release 1.5         Release 2.0
=========================================  ==================  ==================
``clk`` period                             7.5 ns              6.666 ns
sign-off setup, dpd_band / top             +0.628 / +0.391 ns  +0.242 / +0.492 ns
sign-off hold, dpd_band / top              +0.061 / +0.074 ns  +0.084 / +0.070 ns
flat setup, func, slow                     +0.285 ns           +0.163 ns
flat hold, func / shift, fast              +0.093 / +0.076 ns  +0.090 / +0.074 ns
flat hold into the SRAMs, fast             +0.115 ns           +0.132 ns
worst SRAM read path, slow                 not recorded        +0.226 ns
sample ports, in_* / out_* setup, slow     +1.718 / +1.558 ns  +1.124 / +0.776 ns
sample ports, in_* / out_* hold, fast      +0.093 / +0.219 ns  +0.090 / +0.251 ns
setup against grounded fill, band / top    +0.509 / +0.059 ns  +0.124 / +0.208 ns
``scan_en`` network, top, setup / hold     not timed           +2.858 / +0.080 ns
clk mean, slow / fast                      2.089 / 0.962 ns    2.113 / 0.933 ns
room inside the tolerance, slow / fast     0.059 / 0.008 ns    0.083 / 0.037 ns
tree's fast-to-slow ratio                  0.46                0.442
clock insertion / spread, flat             2.172 / 0.228 ns    2.276 / 0.339 ns
trunk nets, dpd_band / top                 72 / 91             88 / 89
power, dpd_band / top, typical             36.4 / 171.3 mW     40.8 / 191.3 mW
IR drop, dpd_band / top                    0.049% / 0.280%     0.046% / 0.314%
cells in all levels                        82,514              83,644
synthesized cells, dpd_band / top          16,852 / 16,606     17,086 / 16,414
cell area, top level                       373,462 um2         362,936 um2
west strip, own cells                      54.34%              54.70%
spare gates                                208                 200
mutants caught, dpd_band                   96.7% / 90%         96.7% / 90%
mutants caught, top                        96.7% / 100%        96.7% / 100%
=========================================  ==================  ==================

Sign-off hold at the top is 0.004 ns lower than release 1.5's, on a shift
path at the fast corner, and flat hold in shift 0.002 ns lower. Hold does
not depend on the period, and both come from the new layouts, whose repair
keeps the same margins as before. The ports lose setup because the same absolute
budgets now sit in a 0.834 ns shorter cycle. The partition's setup against
grounded fill is lower than release 1.5's because the faster netlist leaves
less, and the closing stage keeps 0.15 ns for the fill. Power rises 11.7%
with the clock's 12.5%, and the top's IR drop with it. The tree's insertion
and spread grow with the root repeater and with the chains aimed for the
fast corner, where the top's own registers stand 0.108 ns behind the
partitions' at the slow corner. The latency at the top's register port,
``bench_register_ack_cycles_max``, reads 4 ``reg_clk`` cycles where release
1.5 read 5: the core's part of the handshake is counted in ``clk`` edges,
which are now shorter. The bench's handshake checks are unchanged.

What failed or went unchecked
-----------------------------

* The tree's ratio, 0.442, leaves the mean 0.037 ns inside at the fast
  corner, and a chain's step of about 0.1 ns keeps the closing stage from
  the 0.047 ns it aimed at. A layout whose tree comes out with a higher
  ratio can fall under 0.03 ns, as ``top-layout-2.0-e`` did (0.026 ns at
  best), so every layout is read at both corners.
* Sign-off's lock check refuses ``against = "pin"`` for ``scan_en`` in an
  unlocked configuration, so the tester's window is held by the
  mean-arrival budget only while the mean stays inside the interface's
  tolerance (run ``top-record-2.0-pin``). The ``scan_en`` network is timed
  at the shift period only, so nothing times its fall at the functional
  period before a capture edge.
* The partition's closing repair aims 0.3 ns on its own nominal extraction
  to reach 0.15 ns on the corners' extraction, a margin found on these
  layouts rather than an exact transfer.
* Setup against grounded fill is the router's extraction only; sign-off's
  extraction does not see the fill.
* The first reading's flat classes use the partition's own extraction
  from its views, which read the multipliers 0.08 ns worse than sign-off's
  (-0.290 against -0.206 ns).
* Two top layouts of this release did not finish as signed:
  ``top-layout-2.0-c`` stopped at global route on a detoured net, and
  ``top-layout-2.0-d`` missed the fast latency tolerance.
* The new refused-write check sees the corruption by a read-back only, not
  at the outputs after a swap. The swap-read case predicts the take edge
  from the port's structure, and its fault test runs in the simulator only.
  ``coefficient_loader_refusal_in_gap`` is still caught only at some phases
  of ``clk`` against ``reg_clk``.
* The side-by-side simulation of release 1.5 against 2.0 that the review
  ran (design review R76) is not part of the project.
* The top's extra DRC rules and the stricter antenna deck run outside
  sign-off (``top-drc-extra-2.0``, ``antenna-2.0``, ``antenna-band-2.0``).
