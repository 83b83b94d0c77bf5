thornback_dpd: register port change, clock trunks and port latency
==================================================================

These runs took the top through the register port change (a core reset now
fails the request in flight, and a reset-seen bit refuses writes until it is
cleared), the new port window of 0.2 ns and the fix of the clock trunks
that the router had narrowed. Each was ``make final-top`` from synthesis on
six threads, with the partition's final views of its previous build. Figures
are the flow's own at the slow corner unless named otherwise.

Narrowed trunks
---------------

The last hand-off failed ``make clock-trunks-top`` with four findings. The
DEF marks the pieces ``TAPER``: the router had drawn them at the default
width. One was a 40 um run of ``clknet_5_0__f_clk`` on Metal4 in the west
strip, where other nets' wires and via stubs stood on the tracks beside it
(``net23854`` and three more, 0.415 um away). The others were the port
wires of ``clk`` and ``reg_clk``, which left their pins sideways on Metal5
at the default width, because the pins beside them (0.96 um apart) held
the tracks above.

Three changes followed, all in the layout scripts:

* the closing stage writes a DEF, lists each trunk piece longer than 2 um
  at the default width with the nets beside it (``scripts/trunk_neighbours.py``),
  destroys those wires and routes them again, up to three rounds;
* a clock port's single buffer is moved over its pin;
* the clock pins sit near the middle of the south edge with 20 um free on
  each side, the resets and scan pins to the west and the register port
  to the east.

==========================  =================================  ==========================================
Run                         Trunk pieces at the default width  Outcome
==========================  =================================  ==========================================
``top-trunk-eco``           ``reg_clk`` 2.49 um                gone after one round; check passes
``top-eco-pins``            ``reg_clk`` 7.47 um                the same after three rounds, pins beside
``top-pins-west``           (stopped at the clock stage)       clock pins at 35 um from the corner: the
                                                               partition pins came at 1.578 ns, over the
                                                               plan's 1.5 ns budget
``top-final-port``          ``clknet_0__00105_`` 2.94 um       gone after one round; check passes
``top-final-pinbuffer``     ``clk`` 2.90 um                    the same after three rounds; one finding
``top-final-pinmove``       none                               no round needed; check passes
==========================  =================================  ==========================================

``make clock-trunks-top`` on ``top-final-port``: ``clock trunks: PASS, 118
trunk nets, 0 findings``.

A slew margin that cost 0.6 ns
------------------------------

Sign-off ``--only crossings,slack,electrical`` on the ``top-trunk-eco``
layout failed one slew: ``load_slew23753/A 0.8109 ns (at most 0.8)``, a
500 um net that the flow's extraction had just under the limit. We first
held data nets to 0.76 ns from global routing on (``top-route-slewlimit``).
The repair on global routes then took setup from +0.600 to -0.613 ns: the
region computation of quantizer 1 went through a new buffer driving
0.561 pF, with 0.688 ns of wire to a cell 700 um away. The route stage
stopped, as it does when global-route slack is that far off. The margin now
applies only in the closing stage, on the few nets that exceed 0.76 ns on
extracted wires. The same probe run passed ``crossings`` (9 of 9, with the
new reset path into ``reg_clk``) and failed hold on the inputs by 0.114 ns,
because the layout was built before the port window came into the SDC.

Port window and latency
-----------------------

The window of 0.2 ns on the sample ports added 248 hold cells at the clock
stage (the input minimum went from 0 to -0.2 ns). The first nominal
latency in the interface document (2.28 ns slow, 0.92 ns fast) came from
``top-trunk-eco``. Moving the clock pins shortened the trunk, and
``make clock-insertion`` then failed on ``top-final-port``::

    FAIL clk mean arrival 2.129 ns at its registers, outside 2.28 +- 0.10 ns

No neighbour had been built to the first figure, so the document now gives
the hand-off layout's figures, 2.13 and 0.87 ns, and the check holds later
trees to them.

Stages of ``top-final-port``
----------------------------

=======================  ==========  ==========  ==========================================
Stage                    Setup (ns)  Hold (ns)   Notes
=======================  ==========  ==========  ==========================================
placement                +0.269                  ideal clocks
clock                    +0.307      +0.100      248 hold cells
global route, repaired   +0.218      +0.091
routed, extracted        +0.045      -0.186      5 slew violations under the 0.76 ns margin
ECO and final            +0.046      +0.056      39 cells, 65 nets routed again; 1 trunk
                                                 round
=======================  ==========  ==========  ==========================================

Own checks on ``top-final-port`` (run ``checks-port``):

=======================================  =================================
Check                                    Result
=======================================  =================================
clock trunks                             PASS, 118 nets, 0 findings
clk mean arrival, slow / fast            2.129 / 0.874 ns
flat setup, func, slow                   +0.334 ns
flat hold, func and shift, fast          +0.030 ns
port budgets left, slow setup            inputs 1.704, outputs 1.308 ns
port budgets left, fast hold             inputs 0.187, outputs 0.196 ns
=======================================  =================================

Whole sign-off of ``top-final-port`` and what followed
------------------------------------------------------

The whole run (``top-signoff-port``) passed 27 checks and failed four::

    fail reset/u_core_reset.stage2_q: ... stage 1 of 2 (u_core_reset_seen.stage1_q)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_out[7], ...
    fail slew/func/typ_1p20V_25C: 163.77 ps (at most 150), g_quantizer[1].u_quantizer.out_region[3]$_DFF_PP0_/CLK; 7 of 2558 pins over
    fail dpd_band: build/signoff/dpd_band_rerun/report.json says PASS, but changed since: rtl/...
    fail setup_slack_ns: 0.39328, recorded as 0.088097 (within 0.15), and four more figures

Chain 7 ended on the first stage of the new ``reset_sync``, which the scan
stitch did not know as a synchronizer; it is now on the list. The clock
slew came from a leaf buffer (``sg13g2_buf_2``) with one flop 70 um from the
other six. The partition's whole run was repeated for the levels check
(``band-signoff-rerun``): 28 checks passed on the same layout, and its
record check failed on power, 35.942 mW against 35.231, since the activity
comes from the changed testbench.

In ``top-final-scan``, the layout with only the scan list changed, the
``reg_clk`` port wire stayed narrow for 6.23 um after three rounds: the
split root left the port with two loads, so no buffer stood over the pin.
A buffer now goes between such a port and its loads (``top-final-pinbuffer``,
setup +0.284 ns, hold +0.059 ns in the flow). There the ``clk`` port wire
was left narrow for 2.90 um beside its pin, 0.9 um over the length that the
check takes as pin access: legalizing had moved the pin's buffer 3 um to
the side. Each clock pin now follows its buffer's input after legalizing
(``top-final-pinmove``, commit c4a4475), and the routed top needed no
reroute round: ``clock trunks: PASS, 101 trunk nets, 0 findings``.

Sign-off ``--only crossings,slack,electrical,clocks`` on
``top-final-pinbuffer`` (``top-probe-final``) passed crossings, slack
(setup +0.640 ns, hold +0.067 ns), electrical and the clock slews, so the
slew miss of ``top-signoff-port`` did not come back there.


Extra decks on the final GDS
----------------------------

The kit's density deck and a stricter copy of its antenna deck, which also
counts a driver that only a higher metal joins, were run with KLayout on
the GDS of ``top-final-pinmove`` and of the partition (``extra-decks-final``).
Neither is part of the sign-off command's DRC.

* Antenna, stricter deck, top: no violation.
* Density: the flow places filler cells but no metal fill, so the global
  minimum is missed on every layer at both levels, and the top also misses
  the local 800 um windows on Metal1 to Metal5 (86 windows):

  ==========  =========  =========  ==========
  Layer       dpd_band   top        minimum
  ==========  =========  =========  ==========
  Activ       33.03%     31.68%     35%
  Metal1      27.28%     25.10%     35%
  Metal2      14.47%     14.42%     35%
  Metal3      16.74%     14.43%     35%
  Metal4      15.77%     15.85%     35%
  Metal5      5.35%      5.09%      35%
  TopMetal1   11.38%     12.39%     25%
  TopMetal2   0.00%      5.89%      25%
  ==========  =========  =========  ==========

  Fill is not part of this flow and has not been added; the GDS handed
  over needs it before tape-out.

Final sign-off
--------------

The partition's whole run had to be repeated twice: its record check failed
on power first (the activity comes from the top's changed testbench), and
the run with ``--record`` then failed only on the pending row for that
figure, which nothing failed under any more. With the row gone,
``band-signoff-final`` gave SIGNOFF PASS with 29 checks on the unchanged
layout. The top's whole run on ``top-final-pinmove``, with ``--record``,
gave SIGNOFF PASS with 30 checks (``top-signoff-final``)::

    PASS  crossings    9 of 9 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  mutants      2 of 2 items passed   (survivor 21, the read-wait counter bit)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS thornback_dpd: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ================  ================
Figure                          top-signoff-port  top-signoff-final
==============================  ================  ================
setup slack (ns)                +0.393            +0.662
hold slack (ns)                 +0.067            +0.068
power (mW)                      162.65            165.49
cells in all levels             not counted       82,536
==============================  ================  ================

``make checks`` parts on the same layout (``checks-pinmove``) all pass:
clock insertion 2.304 ns with a spread of 0.325 ns at the slow corner, clk
mean arrival 2.115 and 0.847 ns against the nominal 2.13 and 0.87 ns, flat
setup +0.478 ns and flat hold +0.030 ns in both modes, scan shift through
all eight chains, the reset-X check, the chain trace, and the clock trunks
of both levels (95 and 101 nets, no finding).

From a clean checkout
---------------------

``make signoff`` on a fresh clone of a5b8630, with its own build folder,
rebuilt the partition and the top from RTL to GDS, ran both whole sign-off
runs and the own checks in 31 min 50 s (``signoff-clean``). Both levels gave
SIGNOFF PASS (the lock check was not applicable there, since the clone
stands outside the project's folder), with the same figures as above
(setup +0.662 ns and hold +0.068 ns at the top, 165.49 mW), and every own
check passed.
