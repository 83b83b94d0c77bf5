Release 1.2
===========

Release 1.2 brings the mean ``clk`` arrival at the registers back to the
latency that the interface document promises a neighbour, 2.13 ns at the
slow corner and 0.87 ns at the fast one, within 0.1 ns. Release 1.1 missed
it at both corners (2.389 and 1.021 ns) once the flow's extraction gave the
vias their real resistance. The layout of this release measures 2.135 and
0.941 ns. Along the way the partition's mutant 24 got a test that kills it,
and every step of both levels now reads the same technology LEF.

Where the latency went
----------------------

``make clock-breakdown`` traces every ``clk`` sink back to the pin and
splits its arrival into stages: the root buffer at the pin, the top's trunk
down to a partition's clock pin or to a top register's leaf buffer, the
partition's own tree, and the leaf buffer with its net. It averages each
stage over the top's registers, the partitions' registers and the SRAM
clock pins, at the slow and fast corners, with late arrivals and derates as
``make clock-insertion`` takes them. ``make clock-breakdown-cuts``
extracts the same layout again with the platform's 2-ohm cuts, and the
difference is the vias' share. Each row below is a mean over the group's
sinks, in ns (run ``breakdown-1.1`` for releases 1.0 and 1.1, on their
release layouts, and ``breakdown-1.2``).

=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====
Slow corner            mean     root  trunk  trunk  pin      tree   leaf   trunk  vias
                                      cells  wires  wire                   cells  add
=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====
1.0 top registers      2.243    .306  1.519  .194   .        .      .224   6.6    .
1.0 partition regs     2.278    .306  1.018  .089   .003     .657   .205   6.3    .
1.1 top registers      2.491    .355  1.705  .190   .        .      .241   5.5    .107
1.1 partition regs     2.346    .355  1.040  .081   .003     .660   .207   5.0    .118
1.2 top registers      2.325    .351  1.587  .220   .        .      .166   6.4    .114
1.2 partition regs     2.056    .352  .746   .087   .003     .660   .207   4.0    .099
=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====

=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====
Fast corner            mean     root  trunk  trunk  pin      tree   leaf   trunk  vias
                                      cells  wires  wire                   cells  add
=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====
1.0 top registers      0.990    .151  .591   .158   .        .      .089   6.6    .
1.0 partition regs     1.031    .151  .415   .072   .003     .305   .083   6.3    .
1.1 top registers      1.032    .165  .617   .155   .        .      .096   5.5    .113
1.1 partition regs     1.016    .165  .394   .068   .003     .303   .083   5.0    .122
1.2 top registers      1.000    .158  .592   .182   .        .      .067   6.4    .133
1.2 partition regs     0.917    .158  .297   .072   .003     .303   .083   4.0    .123
=====================  =======  ====  =====  =====  =======  =====  =====  =====  =====

The root column is the port's wire, the root buffer and its net. Pin wire
is the wire into the partition's clock pin, tree the partition's cells and
wires down to the leaf buffers, and leaf the leaf buffer or clock gate
with its net. Trunk cells counts the top's cells
on the path. Over all 8,383 registers the means were:

==========================================  ==============  ==============
Mean ``clk`` arrival, flat                  slow            fast
==========================================  ==============  ==============
interface nominal                           2.13 +- 0.10    0.87 +- 0.10
release 1.0                                 2.268           1.018
release 1.1, cuts at the platform's 2 ohm   2.274           0.901
release 1.1                                 2.389           1.021
release 1.2, cuts at the platform's 2 ohm   2.032           0.816
release 1.2                                 2.135           0.941
==========================================  ==============  ==============

Release 1.0 is read here with both levels extracted from its databases with
the LEF's cut resistance. Release 1.1's record gave 2.220 and 1.009 ns for
it with the partitions' views still at 2 ohm, a lower bound.

Three things set the latency of release 1.1.

* The vias. At 20 ohm a cut they add 0.115 ns to the mean at the slow
  corner and 0.120 ns at the fast one, mostly on the short, via-heavy nets
  of the partitions' trees (0.075 ns) and the top's lower levels. Wires do
  not speed up at the fast corner as cells do, which is why the fast
  corner misses by more against its nominal.
* Weak cells in the top's tree. Left to pick from every buffer size, the
  builder put ``buf_1`` and ``buf_2`` at the third and fourth levels of the
  top's tree, each driving a few hundred micrometres at 0.28 to 0.47 ns a
  stage at the slow corner. Release 1.0 had ``buf_16`` at the first three
  levels. With one level fewer, release 1.1's trunk cells took 0.19 ns
  longer to the top's registers. The root stage also took 0.05 ns more,
  with a slower edge at the root's input and a longer net to the first
  branch, which sits 1.45 mm north of the pin at the middle of the strip.
* The partitions' chains. The builder balances each partition pin by the
  view's latest insertion path, so the partitions' registers come out
  about 0.3 ns ahead of the top's own at the clock stage. Release 1.1 put
  three buffers at every pin (0.36 to 0.39 ns at the slow corner) to pull
  them back to 0.1 ns ahead
  of the top's registers. With 70% of the registers in the partitions,
  that set most of the mean.

From release 1.0 to 1.1, with the same extraction, the top's registers rose
by 0.248 ns at the slow corner (trunk cells 0.186, root 0.049) and the
partitions' by 0.068 ns (root 0.049, chains 0.022), so the mean rose by
0.121 ns. At the fast corner the top's registers rose by 0.042 ns and the
partitions' fell by 0.015 ns, and the mean moved by 0.003 ns.

Trials
------

Each trial ran the top's stages from placement to the closing ECO on the
partition views of release 1.1, and was read with ``make clock-breakdown``
on the routed, extracted layout.

=====================================  ==============  ==============  ===============
Trial                                  mean, slow      mean, fast      stage read
=====================================  ==============  ==============  ===============
release 1.1                            2.389           1.021           final
A: tree cells buf_4 to buf_16          2.284           1.013           routed
B: tree cells buf_8 and buf_16         2.245           0.986           closing ECO
B with the chains aimed 0.3 ns ahead   2.133           0.941           closing ECO
=====================================  ==============  ==============  ===============

Strong cells alone brought the top's trunk cells down from 1.705 to
1.593 ns at the slow corner but took the partitions down only by their own
share of the trunk, and the chains then pulled the partitions back towards
the top's registers. Aiming the chains 0.3 ns ahead of the top's registers
in place of 0.1 ns left one or two buffers at each pin in place of three.
The partitions' registers now arrive 0.27 ns ahead of the top's at the
slow corner and 0.08 ns at the fast one, and the mean lands on the nominal
at the slow corner and 0.071 ns above it at the fast one. The third trial
is the release's clock (commit 0e6bb2a), and its layout came out the same
in the project's build.

Levers that were judged and not taken:

* Multi-cut vias on the clock nets. The technology LEF gives its
  double-cut vias the same 20 ohm as a single cut, so neither extraction
  would see them as faster.
* Moving the ``clk`` pin or the partitions' clock pins. The trunk first
  runs 1.45 mm north to the middle of the strip, which a pin at the middle
  of the west edge would save. That changes the top's floorplan and the
  block's interface, and the nominal is met without it.
* The partitions' own trees (0.68 to 0.93 ns from pin to register) are
  unchanged, so the partition's layout and views are those of release 1.1.
* The flow's budget of 1.5 ns at a partition pin is met again: the pins
  arrive at 1.18 to 1.21 ns at the slow corner, against 1.46 to 1.57 ns in
  release 1.1.

Other changes
-------------

* The partition's mutant 24 (``coef_read_6`` never reset) survived every
  bench and proof of release 1.1. The partition bench's reset run now
  presents a read at the last edge of a reset and checks that
  ``coef_rdata`` holds from the release until a read taken after it
  returns, and that a write in the first cycle after the release is kept.
  The mutant takes the read as the reset ends and moves ``coef_rdata``
  with no read taken. ``make bench-band-mutant-test`` (in ``make test``)
  shows the RTL passing and the mutant failing, and sign-off's own
  mutation run now catches it with that bench (30 of 30 and 20 of 20,
  against 29 and 18 in release 1.1, run ``band-mutants-1.2``).
* The partition's synthesis read the kit's technology LEF, which differs
  from the flow platform's in the TopMetal1 pitch, a TopMetal2 spacing
  table and the top via rules. Every step now reads the platform's, which
  sign-off reads. The partition's netlist came out the same byte for byte.
* The provisional partition views (``flow/views/timing.tcl``) now restore
  the LEF's cut resistance before they extract, as every other extraction
  does.

Sign-off
--------

The top's whole run with ``--record`` renewed its line of
``runs/signoff.csv`` on the new layout (``top-record-1.2``, 22 minutes,
SIGNOFF PASS with density). The partition's layout and views are those of
release 1.1, and its figures stand. ``make -k signoff`` on a fresh clone of
2e5bcb4 with an empty build folder then rebuilt both levels and ran both
release runs and the own checks in 51 min 59 s (run ``release-1.2``)::

    SIGNOFF PASS dpd_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS thornback_dpd: 30 passed; not applicable: lock, frozen, rebuilt, faults
    clk mean arrival at its registers 2.135 ns, nominal 2.13 +- 0.10 ns
    clock insertion slow: PASS
    clk mean arrival at its registers 0.941 ns, nominal 0.87 +- 0.10 ns
    clock insertion fast: PASS
    clock trunks: PASS, 95 trunk nets, 0 findings
    clock trunks: PASS, 89 trunk nets, 0 findings
    flat timing func slow: setup worst 0.392 ns, TNS 0.000 ns; hold worst 0.284 ns, TNS 0.000 ns: PASS
    flat timing func fast: hold worst 0.094 ns, TNS 0.000 ns: PASS
    flat timing shift fast: hold worst 0.068 ns, TNS 0.000 ns: PASS
    SCAN SHIFT PASS: 8 chains, 4504 cycles
    RESET X PASS: every output known at 26 checks, in reset and 24 cycles after it

The release runs' figures equal those of the record runs, and the clone's
final DEFs of both levels equal those of the project's build, on which
``make checks`` (``checks-1.2``), the breakdown and the pictures were made.
The lock check is not applicable outside the project's folder; ``signoff
lock`` in the project's folder passes. Excerpts of both release reports and
their density figures are in ``runs/signoff/``.

While the row for the latency miss stood in ``signoff/pending``, a release
run of the top on release 1.1's build with the row in place gave SIGNOFF
PASS with 30 checks and did not print the row (``pending-release-1.1``,
30 minutes). Rows whose key has no colon are the project's own, and the
command neither judges nor lists them. The row was removed once ``make
clock-insertion`` passed on the new layout.

The kit's antenna deck made stricter found no violation on the top's filled
GDS (``antenna-1.2``, 19 minutes). The top's DRC with the extra rules,
outside sign-off and with the partitions as black boxes, passed with no
marker in 1138 s (``top-drc-extra-1.2``). The partition's GDS is the same layout as
in release 1.1, whose run stands (``antenna-1.1``).

Hand-off
--------

``make handoff`` on the release build wrote the views with the filled GDS
and read them back (run ``handoff-1.2``). Every read-back passed, and this
time ``handoff-check`` passed as a whole: the models' port timing lies
within 0.019 ns of flat timing at all three corners, and their clock tree
paths give a late mean of 2.133 ns at the slow corner and 0.943 ns at the
fast one, inside the nominal's tolerance. The free tracks over the block
are as in release 1.1 (1 of the 786 TopMetal2 tracks, 25 of the 658
TopMetal1 tracks). Flat timing of the top at the typical corner gave
+1.819 ns of setup and +0.133 ns of hold (shift mode).

Before and after
----------------

===========================================  ==================  ==================
Figure                                       1.1                 1.2
===========================================  ==================  ==================
clk mean arrival, slow (2.13 +- 0.10)        2.389 ns            2.135 ns
clk mean arrival, fast (0.87 +- 0.10)        1.021 ns            0.941 ns
hand-off models' clk latency, slow / fast    2.385 / 1.021 ns    2.133 / 0.943 ns
clock insertion, slow                        2.608 ns            2.463 ns
clock spread over all sinks, slow            0.415 ns            0.544 ns
clock spread over all sinks, fast            0.160 ns            0.223 ns
partition clock pins, slow                   1.46 to 1.57 ns     1.18 to 1.21 ns
port register skew, sign-off, func slow      0.143 ns            0.085 ns
``dpd_band`` setup, sign-off                 +0.557 ns           +0.557 ns
``dpd_band`` hold, sign-off                  +0.042 ns           +0.042 ns
``thornback_dpd`` setup, sign-off            +0.642 ns           +0.685 ns
``thornback_dpd`` hold, sign-off             +0.065 ns           +0.066 ns
``thornback_dpd`` setup, grounded fill       +0.630 ns (est.)    +0.566 ns (est.)
flat setup, slow                             +0.392 ns           +0.392 ns
flat hold, fast, both modes                  +0.067 ns           +0.068 ns
flat setup and hold, typical                 +1.806 / +0.132 ns  +1.819 / +0.133 ns
worst hold into an SRAM, fast, against       +0.079 ns           +0.079 ns
0.08 ns
power, top, typical                          165.6 mW            167.0 mW
power, partition, typical                    36.0 mW             36.0 mW
IR drop, top, end-fed                        0.309%              0.310%
IR drop, partition                           0.046%              0.046%
``make checks``                              clock-insertion     every check passes
                                             fails
===========================================  ==================  ==================

The 1.2 flat and clock figures are ``make checks`` on the release layout
(``checks-1.2``), the sign-off figures are the release runs, and the
grounded-fill figures are the signed slack less what the router's
extraction loses when the fill is taken as grounded metal (``fill-1.2``:
0.119 ns on the top, against 0.012 ns in release 1.1), so they are
estimates. The spread grew because the partitions' registers now arrive
0.27 ns ahead of the top's own at the slow corner, which the 0.7 ns limit
allows. The worst flat path and the worst hold path into an SRAM lie
inside a partition and did not move. The top gained 1.4 mW, 0.8%, from the
stronger tree cells.

Not run, and open
-----------------

* The fast corner's mean sits 0.071 ns above its nominal, inside the
  0.10 ns tolerance, where the slow one is 0.005 ns above. Wires and vias
  do not speed up with the cells at the fast corner, so a tree that meets
  the slow nominal with the LEF's via resistance lands high at the fast
  one. Moving the ``clk`` pin to the middle of the west edge would save
  the 1.45 mm run north to the trunk's first branch, but that changes the
  block's interface and was not tried.
* The top's bench cannot present a read at the last edge of a partition
  reset, so a release, which counts the top's bench alone, still lists
  mutant 24 as a survivor (29 of 30). The partition bench catches it.
* The SRAM's fast view is at -55 C, and the margin for it is an estimate.
* Fill inside the SRAMs' outlines on Metal1 to Metal4 is left to the kit's
  layout, and the top's runs with the extra DRC rules take the partitions
  as black boxes.
* The typical corner is timed flat for the hand-off only.
* The partition bench, run in the simulator on the final partition
  netlist outside sign-off, fails its own check that ``scan_out`` stays 0
  outside shift, since the netlist's ``scan_out`` is the last flop of a
  chain and is unknown until shifted. The check holds for the RTL, where
  the port is tied low, and sign-off's gate-level runs treat the scan
  ports as inserted.
