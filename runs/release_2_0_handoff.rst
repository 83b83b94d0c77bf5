Release 2.0: hand-off constraints, checks and documents
=======================================================

Release 2.0's layouts were signed off at a81fc0b. Three of the project's own
checks and the hand-off turned out weaker than the project states, and
several statements in the interface document did not hold at the ports. We
mended the hand-off, the checks and the bench's periods (36872ae, a7c8081,
aa69a8a, b86098c), rebuilt everything from a clean checkout of b86098c, and
corrected the documents. No RTL changed, and the layout scripts changed only
in the setup limit at which a stage stops, so the layouts came out as
before.

The partition's constraints in the hand-off
-------------------------------------------

``make handoff`` copied ``constraints/dpd_band_func.sdc`` and
``dpd_band_shift.sdc`` into the hand-off as they stand. Both source the
sign-off installation's SDC helper and take every port delay from
``[at_mean_arrival clk]``, so on a machine without that installation the
source fails and the partition has no port delay at all. The top's copies
were already resolved by their own script, and ``handoff-check`` read back
only those, so nothing caught it.

The resolution now lives in ``flow/views/resolve_sdc.tcl`` and serves both
levels. The partition's files are resolved on its final layout with the
three corners and the parasitics of its views loaded, and name their
reference register in the file::

    # clk refers to u_accumulator.sum_i_14[19]$_DFF_PN0_/CLK, whose arrival is
    #   slow 0.850 ns (mean 0.849), typ 0.541 ns (mean 0.541), fast 0.367 ns (mean 0.368)

``handoff-check`` now reads each SDC of the hand-off, both levels and both
modes at three corners, in a session of its own in which ``source``,
``open`` and ``exec`` fail. Its test reads the project's partition SDC, as
the hand-off carried it until now, and must fail::

    FAIL dpd_band_func.sdc cannot be read on its own: Error: dpd_band_func.sdc, 43
      source /opt/signoff/sdc.tcl: the file reads or runs another file

The first version of the read left its trap on ``open`` in place when the
router's interpreter had no ``load`` command to trap, so every read failed
on writing its own report; the traps now cover only commands that exist.

Hold into the SRAMs
-------------------

The specification carries 0.08 ns of hold uncertainty at the SRAM clock
pins for the SRAM's -55 C fast view. Only the partition's SDC applies it.
The top's SDC has 0.05 ns on every clock and cannot name the SRAM pins,
which lie inside the partitions' views, yet ``make flat-timing`` read the
top's SDC with a margin of 0.0 on hold into the SRAMs. A hold path into an
SRAM with 0.03 ns less than the specification asks would have passed.

The top's flat runs now keep a margin of 0.08 ns less the hold uncertainty
that the top's SDC sets, 0.030 ns in both modes. The check's test raises
the uncertainty on A_CLK in a copy of the partition's SDC until the worst
path into an SRAM keeps 0.015 ns, which passes with no margin and must fail
with the top's.

==================================================  ==============  ==============
Flat hold into the SRAMs, fast                      Before          After
==================================================  ==============  ==============
margin on top of the SDC's 0.05 ns                  0.0 ns          0.030 ns
worst path, against 0.05 ns                         +0.132 ns       +0.132 ns
worst path, against 0.08 ns                         not checked     +0.102 ns
test path with 0.015 ns beyond the uncertainty      passes          fails
==================================================  ==============  ==============

::

    sram hold into worst 0.132 ns at u_chain0_band0/u_store.u_sram1.u_macro/A_ADDR[1]
    sram hold margin into the SRAMs 0.030 ns, 12 SRAMs
    sram hold into worst 0.102 ns beyond the margin
    as expected: FAIL hold into the SRAMs 0.0153 ns, under the margin of 0.030 ns

Figures that followed 7.5 ns
----------------------------

Each level's ``worst_slack_limit``, the setup slack below which placement
and global route stop, was -0.375 ns, 5% of the slower grade's 7.5 ns. At
6.666 ns that let a stage go on up to 5.6% short. It is now derived from
the clk period that the level's functional SDC sets (-0.3333 ns). The
four-state reset check ran ``clk`` at 7.5 ns; it now takes the grade's
period from the SDC through make and fails a run at another one.
``make grade-period`` checks the limits, and its test and the reset
check's new test fail on the old values. The layouts placed at +0.230 ns
(partition) and -0.113 ns (top), as before, so the tighter limit stopped
nothing.

The same cause ran through the bench. The partition's bench and its mutant
test, the partition bench on the final netlist in ``make checks``, the top's
``scan_mode`` bench on the final netlists in ``make checks-test`` and the
ECO's base-bench test ran ``clk`` at 7.5 ns, and the simulator ran the top
bench only at 7.5 ns. They now take the grade's period, and ``make
bench-sim-fast`` runs the top bench in the simulator at it too (12 runs,
each printing ``clk period 6.666 ns``). The top bench keeps its 7.5 ns runs
for the 133 MHz grade.

The rebuild
-----------

``make signoff`` ran on a fresh clone of b86098c into an empty build from
22:37:04 to 22:59:18 (22 min 14 s, run ``release-2.0-b``). Both levels gave
SIGNOFF PASS under ``--release`` with density and the period goal (dpd_band
29 checks, thornback_dpd 30), and every own check passed (``checks-2.0-b``).
The final DEFs equal the working build's byte for byte (sha256 7bdd683c...
for the partition, c2cb92d8... for the top), and every figure in the
sign-off excerpts and in the own checks equals release 2.0's release run at
a81fc0b. On the same build ``make handoff`` passed ``handoff-check``,
``handoff-check-test`` and ``abstract-compare`` in 6 min 20 s
(``handoff-2.0-b``), ``make checks-test`` saw every check fail on its bad
input (``checks-test-2.0-b``), ``make flat-timing-133`` passed
(``flat-133-2.0-b``), and the 48 runs of ``make bench`` passed
(``bench-2.0-b``). An earlier rebuild at aa69a8a, before the bench's
periods changed, gave the same layouts and verdicts
(``rebuild-aa69a8a``).

=============================================  ===================  ===================
Figure                                         release-2.0          release-2.0-b
=============================================  ===================  ===================
sign-off setup / hold, dpd_band                +0.242 / +0.084 ns   +0.242 / +0.084 ns
sign-off setup / hold, top                     +0.492 / +0.070 ns   +0.492 / +0.070 ns
power, top                                     191.34 mW            191.34 mW
flat setup, func, slow                         +0.163 ns            +0.163 ns
flat hold, func / shift, fast                  +0.090 / +0.074 ns   +0.090 / +0.074 ns
clk mean at the registers, slow / fast         2.113 / 0.933 ns     2.113 / 0.933 ns
=============================================  ===================  ===================

The documents
-------------

The interface document's handshake bound, counted from the edge that first
sees ``reg_req``, did not hold for a requester that raises a new request as
soon as ``reg_ack`` falls: the register side takes no request until the
core's acknowledge of the previous one has crossed back. A probe testbench,
run outside the project and not kept, swept 150 phases of ``clk`` against
``reg_clk`` at each period with chain 0 keeping one gap in 16:

==============================================  ========  ========
Worst ``reg_clk`` edges until ``reg_ack``       6.666 ns  7.5 ns
==============================================  ========  ========
register, after the reference edge              4         4
register, after first sight of the request      5         6
coefficient read, after the reference edge      11        12
coefficient read, after first sight             12        14
coefficient write, after the reference edge     9         10
==============================================  ========  ========

The reference edge is the edge that first sees ``reg_req`` or, if later,
the third edge after the one at which ``reg_ack`` fell. The same probe
found the failed acknowledge after a core reset at the fifth ``reg_clk``
edge after the core leaves reset, a request taken at the second edge after
``rst_n`` falls ending as failed (the register side sees the reset only
later), the result on the 14th edge after the take edge at the top and the
9th in the partition, CONTROL reading 0, index 6 and 7 at depth 3 in bits
23:0 and 47:24 of SRAM 3, and the outcomes of reads and writes against a
swap as the interface now gives them. A coefficient read-back never met
the swap in one cycle, since the swap needs a valid sample and the
read-back a gap. The least ``reg_rst_n`` pulse comes from the cells'
Liberty, not a run: the flops' reset pins need 4.14 ns at most at the slow
corner. The ``reg_clk`` arrival that the interface now gives is
``make clock-insertion``'s, 0.465 to 0.469 ns (slow) and 0.205 to 0.209 ns
(fast).

What failed or went unchecked
-----------------------------

* The probe testbench behind the documents' register port figures is not
  part of the project, and the project's bench was not extended to check
  the bound from the reference edge.
* The top's hand-off SDC still carries 0.05 ns of hold uncertainty at the
  SRAM clock pins, since it cannot name them; the integration notes say
  that flat timing must keep the other 0.03 ns.
* The testbenches keep a default ``clk`` period of 7.5 ns for a run without
  ``+period_ns``. Every run of the project and of sign-off passes the
  period, so none uses it, and ``tb/dpd_band_tb.sv`` is locked.
* The strict antenna deck and the top's extra DRC rules were not run
  again, since the GDS is built from the same DEFs.
