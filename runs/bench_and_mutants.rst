Testbench, coverage and mutants
===============================

The testbench's nine runs were taken through sign-off's bench, coverage and
mutants checks on the RTL (``signoff run signoff/thornback_dpd.toml --only
design,bench,coverage,mutants``), and through both simulators by ``make
bench``. These are the runs named ``bench`` in the README.

Random starts
-------------

Verilator's random start states (``+verilator+rand+reset+2``) made the
first full set of runs fail from starts 3, 4, 6 and 8 of 1 to 8, in reads of
the bank 0 thresholds after the first swap::

    BENCH FAIL at 82963.3 ns: read of address 2b gives 00002363, expected 00000000

The threshold banks are clocked through clock gates that stay closed in
reset. Where the reset synchronizer also started at 0, the core reset never
fell, so those flops saw neither a reset edge nor a clock edge and kept
their start values. Zero, all-one and four-state starts passed. The bank
gates now also open while the core is in reset (commit 8c7cdb8), and every
run passes from starts 1, 3, 4, 6, 8 and 11, as later in sign-off's gatesim
from its random starts on both netlists of both levels.

Results
-------

==========================================  ==================
Figure                                      Value
==========================================  ==================
runs, all passing in both simulators        9
bench time in sign-off, all runs            about 4 s
lines covered                               97.8%
branches covered                            96.9%
mutants caught, over all modules            29 of 30
mutants caught, control logic               20 of 20
throughput, latency, spread                 100%, 15, 0
==========================================  ==================

The one survivor, mutant 21, inverts bit 1 of ``read_count`` at the input of
its incrementer in the coefficient loader. From 0 the count then runs 3, 2,
1, 4 where it ran 1, 2, 3, 4, so it reaches the compare value on the same
edge and no output changes. No test can catch it. The whole sign-off runs
of both levels later drew their own mutants and caught 28 of 30 and 18 of 20
(``dpd_band``) and 29 of 30 and 20 of 20 (``thornback_dpd``).

``make equivalence-mutant`` proves mutant 21 equal to the original loader
from reset. The mutated RTL is synthesized, and its netlist is proved equal
both to the mutated and to the original RTL, with the registers left
unpaired since ``read_count`` counts in another code. The same proof tells
apart a copy with bit 0 inverted, whose count reaches the compare value two
edges early (``make equivalence-mutant-test``).

Partition survivors
-------------------

The partition's whole run (``band-signoff``) left four survivors. Three of
them needed a bench of the partition alone, and the fourth no run can show:

* ``u_store.read_7`` stuck at 1 and ``read_8`` stuck at 1 as the enable of
  ``coef_rdata``: the register then follows every SRAM read, but the top's
  loader samples it on one edge only, four edges after its strobe, when it
  holds the read either way.
* ``u_accumulator.out_frame`` never reset: the flop takes the reset pipeline's
  0 at the first edge in reset, and the top's bench judges no output in the
  first edges of a reset.

``tb/dpd_band_tb.sv`` (runs ``readback`` and ``reset_assertion``, an
``[[extra_bench]]`` of the partition's configuration) checks that
``coef_rdata`` holds between reads while samples read the SRAMs, and that
every output is zero half a nanosecond after ``rst_n`` falls. The
``read_8`` mutant and the ``out_frame`` one, made by hand in a copy of the
RTL, each fail one of its runs::

    read8 readback: BENCH FAIL at 125000: coef_rdata moved to ffffff during samples, expected 5a3c91
    frame reset_assertion: BENCH FAIL at 119000: outputs 0 1 0000 0000 right after rst_n fell

With it, ``signoff run signoff/dpd_band.toml --only
design,bench,coverage,mutants`` caught 29 of 30 and 20 of 20, with 100% of
lines and branches. The survivor left, ``coef_read_6`` never reset, takes the
0 that the top drives in reset at the first edge, while the read pipeline
behind it is held in reset, so no output can show it.
