Release 1.5
===========

Release 1.5 is the next set of base layers after release 1.3. It takes
release 1.4's metal-only change into the RTL and the bench, gives ID a
base-layer revision of its own, holds every ``scan_out`` port low outside
shift in the layout as in the RTL, and makes the project's flat checks give
one figure however the layout is read. Function, partitions, floorplan,
outline, pins and pin order, LEF, clocks and every locked limit are as in
release 1.3 and 1.4. Both levels were laid out again from the new RTL, with
a fresh clock tree, the 208 spare gates free and fill.

The fold
--------

``rtl/`` and ``tb/`` now hold what ``eco/rtl.patch`` and ``eco/tb.patch``
made of release 1.3's sources, so the absent-index flag comes from
synthesis, not from spare gates. ``make fold-diff`` (run ``fold-1.5``)
extracts ``rtl`` and ``eco`` from deb9993, applies ``eco/rtl.patch`` as make
did there, and compares the result with ``rtl/``. One file differs, in the
identifier's four lines::

    diff -ru base/rtl/coefficient_loader.sv fold/rtl/coefficient_loader.sv
    @@ -41,9 +41,10 @@
    -  // Metal revision in ID [7:4]
    -  localparam logic [3:0]  METAL_REVISION    = 4'd1;
    -  localparam logic [31:0] IDENTIFIER        = 32'h5444_5000 | {24'd0, METAL_REVISION, 4'd0}
    +  // Base-layer revision in ID [11:8], metal revision in ID [7:4]
    +  localparam logic [3:0]  BASE_REVISION     = 4'd1;
    +  localparam logic [3:0]  METAL_REVISION    = 4'd0;
    +  localparam logic [31:0] IDENTIFIER        = 32'h5444_5000 | {20'd0, BASE_REVISION, METAL_REVISION, 4'd0}
    files changed: 1

``eco/`` and the change's sign-off configuration have left main. Release
1.4 is rebuilt from deb9993 (README, "Releases"). The metal-only stages
(``mk/eco.mk``, ``flow/thornback_dpd/metal_*.tcl``) stay, and read the next
change from a folder named by ``ECO_DIR``; with none they stop with a
message.

ID
--

The interface document's register map now gives ID [11:8] to the base-layer
revision and [7:4] to the metal revision, with [31:12] the identifier
``0x54445`` and [3:0] the memory depth. The base revision counts releases on
new base layers from this one on, and is 0 before it; the metal revision
starts again at 0 with each new set of base layers. Every release reads:

========  ==============  ===============  ==============
Release   Base revision   Metal revision   ID, depth 2
========  ==============  ===============  ==============
1.0-1.3   0               0                ``0x5444_5002``
1.4       0               1                ``0x5444_5012``
1.5       1               0                ``0x5444_5102``
========  ==============  ===============  ==============

The bench's ``startup`` and ``absent_index`` runs compare the whole ID with
the value its model builds from the same rule.

The two open bench cases
------------------------

The run ``absent_index`` now closes the two cases that release 1.4 left to
the review:

* An absent-index write cut by ``reg_rst_n`` mid-traffic. The outcome is
  checked exactly: a write acknowledged before the reset is performed, one
  not yet taken is dropped, and no error bit is set without the COEF_ADDR
  advance. The first access after the reset ends, a STATUS read and a
  COEF_DATA write in the first ``reg_clk`` cycle, is checked too.
* An absent-index write in the cycle its chain's swap is taken. The
  interface document states that the order is free, since the write and the
  marker arrive on unrelated clocks, and that every outcome is complete: the
  write is refused with the error bit and no COEF_ADDR advance, or it is
  performed before the swap. The bench checks that one of the two complete
  outcomes happened and that refusals come before performed writes.

The design review found a third case (row R62): a write that reaches an
armed chain's core after ``reg_rst_n`` has withdrawn it is refused, with the
error bit and no COEF_ADDR advance. The run now arms each chain, with no
marker to take the swap, and cuts 24 COEF_DATA writes to it, to present and
absent indices, at 0 to 7 ``reg_clk`` edges and 0 to 2 ``clk`` edges after
``reg_req`` rises. Each must end dropped (no error bit, COEF_ADDR left) or
refused (the chain's error bit alone, COEF_ADDR left), with the chain still
armed, the coefficients either side unchanged and the swap taken on the next
marker. Every chain saw 4 writes dropped, 12 refused after the cut and 8
refused and acknowledged before it, at seeds 1 to 7 and ``clk`` periods of
6.5, 7.5 and 10 ns. The sweep adds about 5,000 ``clk`` cycles to the run.

Each new check was seen to fail on a hand-made fault of the RTL, each in
``tests/cases/`` and run by ``make bench-absent-test`` (CI), which requires
every listed message:

==========================================  ===================================  ==============================
Fault                                       Case                                 Message the bench gives
==========================================  ===================================  ==============================
``coefficient_loader_flag_at_take``         write cut by ``reg_rst_n``           error bit set, COEF_ADDR left
``coefficient_loader_gap_after_cut``        write cut by ``reg_rst_n``           performed while waiting for a
                                                                                 gap
``coefficient_loader_absent_shortcut``      write cut by ``reg_rst_n``           dropped, though acknowledged
``register_port_partial_reset``             first access after the reset         STATUS read and COEF_DATA
                                                                                 write in the first cycle
``coefficient_loader_absent_clamped``       both                                 reads after absent-index
                                                                                 writes
``coefficient_loader_absent_index_kept``    both                                 COEF_ADDR moved elsewhere
``coefficient_loader_swap_unflagged``       write against the swap               expected error bit alone
``coefficient_loader_refused_advance``      write against the swap               chain still armed
``coefficient_loader_refused_disarm``       write against the swap               disarmed without its swap
``coefficient_loader_refusal_in_gap``       write against the swap               out of order
``coefficient_loader_refused_cut_advance``  write to an armed chain cut by       COEF_ADDR one step on
                                            ``reg_rst_n``
==========================================  ===================================  ==============================

CI's run of ``make test`` (run ``ci-9737c19``) printed "absent_index caught
all 11 faults", and each fault's log holds its listed message. With the last
fault and the bench as it was before the sweep, the runs ``absent_index``,
``reg_reset``, ``armed_write`` and ``core_reset`` all passed. The fault ``coefficient_loader_refusal_in_gap``
is caught only at some phases of ``clk`` against ``reg_clk`` in the part
against the swap: with the armed sweep placed ahead of that part, it was
missed, so the sweep runs after it.

Scan outputs low outside shift
------------------------------

Up to release 1.4 each ``scan_out`` port of the layout's netlist was the
last flop of its chain, and followed the data in functional use, while the
RTL drives it low outside shift. The partition bench's ``scan_out`` check
failed on every final partition netlist for that reason (a listed miss
since release 1.1). The scan stage now puts an AND of the chain's last Q
and ``scan_en`` ahead of each scan output's port buffer: two in each
partition (``scan_out_0_gate``, ``scan_out_1_gate``) for its two chains, and
one in the top for chain 7 (``scan_lockup_gate``, behind the lockup buffer),
so all eight top ``scan_out`` bits are low outside shift.

* The locked partition bench passes on the final partition netlist
  (``make bench-band-netlist``: ``readback`` and ``reset_assertion``), and
  fails on release 1.4's netlist with "scan_out is ... outside shift", and
  on a copy with the gates bypassed (``make bench-band-netlist-test``).
* The top bench has a new process that fails whenever ``scan_out`` is not
  low while ``scan_en`` is. ``make bench-top-scan-test`` runs the top
  bench's ``scan_mode`` run on the final netlists, where it passes, and on
  a copy with the partitions' gates bypassed, where it fails.
* The shift simulation through every chain still passes at both levels
  with the gate in the path (``make scan-shift`` in ``release-1.5``: 8 chains
  through all four partitions, 4,504 cycles, 3,378 bits checked on each
  chain and no mismatch).
* The partition's equivalence checks now keep ``scan_out``; with
  ``scan_en`` held low the placed netlist is proved equal on every output,
  and ``equivalence-band-placed-gate-test`` must tell it from a copy with
  the gates bypassed.
* The chain traces follow a gate only where its other input is the scan
  enable port through buffers and an even number of inverters
  (``scan-shift-test``, ``check-layout-band`` self-test,
  ``chains-top-test``).

Timing of the change. In functional mode ``scan_en`` is held at 0 by case
analysis, so each gate's output is constant and no path reaches a
``scan_out`` port: the ``scan_out[4]`` path that set release 1.3's and 1.4's
flat setup figure is gone. In shift mode the chain's end passes one AND gate
more. At the slow corner the worst scan output is ``scan_out[5]``, from
chain 1 of ``u_chain1_band0``, whose gate ``scan_out_1_gate`` (an and2_1)
takes 0.200 ns, and it meets setup by +16.764 ns against half the 40 ns
shift period. At the fast corner the worst hold of the whole shift mode is
+0.076 ns, on the ``reg_rst_n`` removal path into
``u_register_reset.stage2_q``, so every ``scan_out`` path holds by at least
that (flat checks of ``release-1.5``).

One flat timing figure
----------------------

The project's own flat check gave setup +0.271 ns on release 1.3's layout
read from its database and +0.175 ns on release 1.4's read from its DEF,
and release 1.3's own DEF read through release 1.4's final stage gave
+0.175 ns too (``flat-1.3-def``). Both readings were compared on one layout:
the DEF and the database give byte-identical extractions, 373.76 pF in all.
The difference lay elsewhere. Release 1.4's final stage (the metal-only
``metal_final.tcl``) destroyed the fill shapes before it extracted the
layout for the flat checks, so its SPEF had 368.80 pF, 1.3% less, all of it
in ground capacitance. Release 1.3's flow extracted with the fill in place.
The reading with fill is right, since the fill is in the masks.

The setup figure is the ``scan_out[4]`` port in functional mode, whose
output budget counts from the register nearest the mean clock arrival. The
lower capacitance moved that mean by 2 ps, which chose another reference
register with a smaller common clock path, so the clock reconvergence
credit fell from 0.238 to 0.112 ns. The reports' lines:

==============================  ========================================  ========================================
Line of the report              With fill (release 1.3's extraction)      Without fill (release 1.4's)
==============================  ========================================  ========================================
budget reference register       ``u_chain1_band0/u_store.capture_0[12]``  ``u_chain0_band1/u_store.capture_2[3]``
clock reconvergence pessimism   0.238 ns                                  0.112 ns
data arrival                    5.326 ns                                  5.295 ns
slack                           +0.271 ns                                 +0.175 ns
==============================  ========================================  ========================================

The fix is at the cause: the metal-only final stage now extracts before it
removes anything, and every extraction of the flow writes the number of
fill shapes it saw (``extraction.txt``). The flat checks fail when that
number differs from the fill in the layout's DEF. ``make
flat-timing-fill-test`` extracts the final DEF with its fill removed, as
release 1.4 did, and requires the flat check to fail on it:
on the release build (run ``checks-test-1.5``) it printed ``FAIL
parasitics extracted with 0 fill shapes, the layout's DEF has 115460``, and
the test passed.

With the scan gates the ``scan_out`` path is gone in functional mode, so
the flat setup figure now comes from another path: the register
read-back from ``u_loader.address_q[0]`` to
``u_loader.acknowledge_rdata[13]``, at +0.285 ns, with 0.220 ns of clock
reconvergence credit on a common path of the top's own tree. The extraction
of the release layout held 115,460 fill shapes, as many as its DEF.

Layout
------

Both levels were laid out again from the new RTL on release 1.3's
floorplan. Six things had to be mended on the way; each is now in the flow,
and each was found by a failing stage or check, not by a sweep.

* Outline. At 54% the top's own cells, which now carry the absent-index
  logic that release 1.4 made of spares, rounded the west strip up from
  169.92 to 171.36 um, so the first layout's die came out 1.44 um wider and
  its east pins with it (the pin placer put each on the new edge). The
  top's synthesis gives 16,610 cells and 251,089 um2, against 16,475 cells
  and 249,059 um2 for release 1.3's RTL and 16,446 cells and 248,970 um2
  for release 1.4's patched RTL with the same script; the difference is
  mostly buffers (803 against 680) and inverters. The strip is now fixed
  at release 1.3's 169.92 um, which the own cells with their scan twins
  (288,288 um2) fill to 54.34%, and the floorplan stops past 55%. It also
  fails when a pin does not stand where ``flow/thornback_dpd/pins.tsv``
  (written from release 1.3's final DEF) puts it; ``make pin-table-test``
  sees that check find all 116 east pins against a table written from a
  die 1.44 um narrower.
* Partition clock trunk. The partition's route left the ``clk`` port's net
  at the default width for 4.62 um on Metal4 from its pin, beside
  ``in_region[0]``'s pin wires, where a Metal5 via pad of the grid sits on
  the pin's row, and ``make clock-trunks-band`` failed on it. The top's
  rerouting of narrowed trunks with their neighbours now serves both levels
  (``flow/common/trunks.tcl``). One round rerouted ``clk`` and
  ``in_region[0]``, and the check passes on 72 trunk nets.
* Global route repair at the top. With the strip at 54.34%, the second
  extra round of the top's global-route repair ran only for the clock nets'
  estimated slews, and its reroute sent a data net round crowded gcells (5.1
  ns of slew, 2.7 ns of wire): the stage stopped at -1.564 ns, and two more
  rounds only moved the detour (-1.396 ns). The rounds now run while setup
  fails or a data net misses its slew; the clock nets' estimated slews,
  which the repairs never touch, are no reason for one. One round then met
  setup at global route (+0.026 ns) with no data net over its slew.
* A trunk at the die's edge. ``clknet_6_12__f_clk`` ran 278 um at the
  default width on Metal4 in the die's west margin, a free track beside the
  west pins, and came back there in each of three reroutes. From the second
  round on, the reroute now blocks each narrowed piece away from the net's
  own pins on its layer while that round routes, and opens it again after;
  the trunk then routed at full width in the second round.
* A long clock net. ``clknet_1_0__f_clk`` ran 2.3 mm from a buf_8 at
  y = 1,690 um to two leaf buffers near y = 730 um, which saw 0.44 ns
  against the 0.40 ns clock slew limit on extracted wires. A buf_16 in its
  place moved the miss to its own input (0.45 ns) and raised the leaves to
  0.47 ns. The closing stage now gives such a net a buffer halfway to its
  far loads (``clknet_1_0__f_clk_split34293`` at 165.8, 1,210.5 um) with
  the trunk rule, and its rounds route clock nets whose pins changed.
* A third round of repair. The second round's reroute left an inv_1 on a
  682 um detour to a load 295 um away, at 1.01 ns of slew; a third round
  cleared it. The closing stage then ended at setup +0.358 ns and hold
  +0.059 ns with no design rule violation, by the router's extraction.

The clock latency
-----------------

The interface promises a ``clk`` mean latency at the registers of 2.13 /
0.87 +- 0.10 ns (slow / fast). On release 1.3's outline the first complete
layout missed it widely. Four more trees were built, each from the clock
stage on the same placement, and each complete layout was read by ``make
clock-insertion``:

=========================================  ================  ===========================
Tree                                       clk mean, slow /  Outcome
                                           fast (ns)
=========================================  ================  ===========================
1: buf_8 and buf_16, root where the        2.555 / 1.167     both corners miss
   builder put it, chains aimed 0.2 ns
   ahead of the top's registers
2: buf_16 alone, root in the first row     2.009 / 0.908     slow misses by 0.021 ns
   over the pin, chains 0.2 ns ahead
2b: as 2, chains 0.35 ns ahead             none              global route stopped at
                                                             -0.887 ns (a detoured net)
3: as 2, chains 0.03 or 0.07 ns ahead      2.234 / 1.042     both corners miss: one more
                                                             buffer at every partition
4: as 2, chains 0.16 ns ahead              2.089 / 0.962     inside at both corners:
                                                             0.059 / 0.008 ns
=========================================  ================  ===========================

The first tree put a buf_8 at its first level, which drove 1.6 mm of trunk
in 0.415 ns, and left the root buffer 242 um north of the ``clk`` pin, so
the port's own wire took 0.129 ns. The builder also delivered the partition
pins later than the chains' aim, and a chain can only add delay. In the
second tree, buf_16 alone and the root over the pin brought the top's own
registers from 2.49 to 2.03 ns at the slow corner; the chains of chain 0's
partitions stayed at one buffer, 0.12 ns behind their aim, and chain 1's
met it. The tree's fast-to-slow ratio, 0.45, is above the interface's
0.41, so the mean sits best near 2.07 / 0.93 ns, where it is inside at
both corners with a few hundredths to spare. The chains' aim sets that
point. A chain adds a whole buffer at a time, about 0.28 ns at the slow
corner on extracted wires, or 0.05 ns of the mean for one partition. From
the clock stage's own estimates, 0.16 ns ahead falls where chain 1 band 0
takes a third buffer and no other chain a new one, and that is what the
fourth tree did. The margins are 0.059 ns at the slow corner and 0.008 ns
at the fast one, less at the fast corner than release 1.4's 0.021 ns: with
one buffer fewer the slow corner misses, and with one more the fast corner
would read about 1.00 ns (an estimate from the step per buffer). Runs
``top-layout-1.5-c``, ``clock-1.5-2``, ``clock-1.5-2b``, ``clock-1.5-3``
and ``final-top-1.5``, and the release build read the same
(``checks-1.5``).

The chain stage keeps a buffer that moved its partition away from the aim
once it has stopped adding them (it breaks after the buffer is in). The
aim was set with that behaviour in place, and it was left as it is.

Figures against release 1.4
---------------------------

The release 1.4 column is from its release runs (``band-signoff-1.4``,
``top-signoff-1.4``, ``checks-1.4``, ``handoff-1.4``), the release 1.5
column from this release's (``band-signoff-1.5``, ``top-signoff-1.5``,
``checks-1.5``, ``handoff-1.5``, ``antenna-1.5``, ``antenna-band-1.5``,
``top-drc-extra-1.5``).

=========================================  ==================  ==================
Figure                                     Release 1.4         Release 1.5
=========================================  ==================  ==================
sign-off setup, top, slow                  +0.382 ns           +0.391 ns
sign-off hold, top                         +0.073 ns           +0.074 ns
sign-off setup, dpd_band, slow             +0.557 ns           +0.628 ns
sign-off hold, dpd_band                    +0.042 ns           +0.061 ns
flat setup, func, slow                     +0.175 ns           +0.285 ns
flat hold, func, fast                      +0.082 ns           +0.093 ns
flat hold, shift, fast                     +0.045 ns           +0.076 ns
flat hold into the SRAMs, fast             +0.109 ns           +0.115 ns
flat setup / hold, typical                 +1.433 / +0.101 ns  +2.185 / +0.152 ns
clk mean, slow / fast                      2.100 / 0.949 ns    2.089 / 0.962 ns
inside the tolerance, slow / fast          0.070 / 0.021 ns    0.059 / 0.008 ns
clock insertion, flat, slow                2.431 ns            2.172 ns
clock spread over all sinks, flat, slow    0.544 ns            0.228 ns
trunk nets passing, dpd_band / top         95 / 80             72 / 91
model port timing against flat             within 0.021 ns     within 0.029 ns
IR drop, top end-fed / dpd_band            0.276% / 0.046%     0.280% / 0.049%
power on the workload, top / dpd_band      166.4 / 36.0 mW     171.3 / 36.4 mW
cell area, top level / dpd_band            359,596 / 265,421   373,462 / 266,426
                                           um2                 um2
cells in all levels                        82,473              82,514
DRC, LVS, density                          clean               clean
strict antenna deck, top's filled GDS      0 markers           0 markers
extra DRC rules, top, partitions boxed     0 markers           0 markers
=========================================  ==================  ==================

Every margin of release 1.4 holds but three, each by a few thousandths:

* The ``clk`` mean is 0.008 ns inside its tolerance at the fast corner,
  0.013 ns less than release 1.4's, and 0.059 ns at the slow corner, 0.011
  ns less. The new tree runs relatively slower at the fast corner (a ratio
  of 0.46 against release 1.4's 0.45), and the partitions' chains move the
  mean in steps of about 0.05 ns, so no aim puts both corners further in
  ("The clock latency" above).
* The top's end-fed IR drop is 0.280% against 0.276%, and the partition's
  0.049% against 0.046%: the workload's power rose 2.9% at the top and 1.2%
  in the partition, with the buf_16 tree (a new partition tree too) and 3.9%
  more cell area at the top, from the folded RTL and its repair.
* The model port timing differs from flat timing by up to 0.029 ns, against
  0.021 ns, on the ``max`` arcs of the outputs at the slow corner, within
  the hand-off check's limit of 0.050 ns.

The flat setup figure rose by 0.110 ns because the ``scan_out`` path has
gone from functional mode; the two hold figures and the typical corner
rose with the new tree, whose spread fell from 0.544 to 0.228 ns.

Release run
-----------

``make -k signoff`` on a fresh clone of c9dbecb with an empty build took
53 min 43 s, from 10:28:34 to 11:22:17 UTC on 2026-12-21 (run
``release-1.5``). Twelve minutes in, while the partition's sign-off ran,
the clone was fast-forwarded to 9737c19, which adds the armed-chain sweep
to the top bench, its fault and the fault's entry in ``mk/bench.mk``, and
touches no input of the partition or of either layout. The top was
synthesized, laid out and signed off at 9737c19, so that is the release's
commit. The partition gave SIGNOFF PASS with 29 checks and the top SIGNOFF
PASS with 30, both under ``--release`` with density, and every own check
passed: clock insertion and trunks at both levels, flat timing in both
modes at both corners, scan shift, reset X, the partition bench on the
final partition netlist and the top's chain order (``checks-1.5``). ``make
checks-test`` then saw every check fail on its bad input
(``checks-test-1.5``). The top's closing stage ended at setup +0.115 ns
and hold +0.062 ns by the router's extraction, +0.092 ns with the fill as
drawn, as in the layout ``final-top-1.5`` of c0e4091, whose flow inputs are
the same.

``make handoff`` on the same build took 15 min 50 s (run ``handoff-1.5``).
``handoff-check`` read every view back, ``abstract-compare`` found both
abstracts equal to release 1.3's in size, class, every pin and the pin
order and failed, as it must, on a copy with the ``clk`` pin moved by
0.48 um, the models' port timing lay within 0.029 ns of flat timing at
every corner, and their ``clk`` latency was 2.088 / 0.963 ns. Flat timing
at the typical corner gave setup +2.185 ns and hold +0.152 ns (shift).

Outside the sign-off command, on the release build: the stricter antenna
deck found no marker on the filled GDS of the top (17 min 51 s) or of the
partition (6 min 34 s) (``antenna-1.5``, ``antenna-band-1.5``), and the
top's DRC with the kit's extra rules, the partitions as black boxes,
ran 862 rules and found no marker in 21 min 52 s
(``top-drc-extra-1.5``). The partition's extra rules pass in
its record run (``band-record-1.5``) on a layout equal to the release's.

.. image:: ../doc/images/thornback_dpd.png
   :width: 240
   :alt: Release 1.5's routed top

The picture is drawn by ``make pictures`` from the final DEF of release
1.5's top.

What failed or went unchecked
-----------------------------

* The ``clk`` mean is 0.008 ns inside its tolerance at the fast corner,
  less than release 1.4's 0.021 ns ("The clock latency"). With one chain
  buffer fewer the slow corner misses, so no further attempt was made.
* The top's IR drop (0.280%), the partition's (0.049%) and the model port
  timing (0.029 ns) are a few thousandths worse than release 1.4's, each
  inside its limit.
* The stricter antenna deck and the top's extra DRC rules run outside the
  sign-off command, the latter with the partitions as black boxes. The
  off-grid Metal1 pin shapes inside the kit's SRAM layouts, which the one
  flat run of release 1.0 found, were not looked at again.
* The partition was built and signed off from c9dbecb's files and the top
  at 9737c19 ("Release run"). The two commits differ only in the top bench,
  one fault and ``mk/bench.mk``; no run compared their partition builds.
* ``coefficient_loader_refusal_in_gap`` is caught only at some phases of
  ``clk`` against ``reg_clk``. A trial fault that writes the SRAM, rather
  than advancing COEF_ADDR, for a refused write whose request has fallen
  was not caught, because the store takes no write in a cycle with a valid
  sample. It was not added to the list.
* The arc from ``scan_en`` to ``scan_out`` is timed in neither mode
  (design review R70).
* Two of the seven top layouts stopped at global route on a detoured net
  (``top-layout-1.5-b``, ``clock-1.5-2b``). The flow change that followed
  stops the rounds for clock nets' slews, but a repair round can still
  detour a data net.
