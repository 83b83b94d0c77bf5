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

Partition survivors at a release
--------------------------------

A release counts only the top's testbench against the partition's mutants,
so the three that ``tb/dpd_band_tb.sv`` catches survive there again.
``signoff run signoff/dpd_band.toml --only mutants`` draws the same 30 and
20 mutants as the whole run and notes 93.3% and 90.0% for the top's bench
alone. ``--release`` is refused beside ``--only`` ("a release runs every
check: drop --only"), so the survivors were listed by the same run on a
copy of the configuration without its ``[[extra_bench]]``, kept outside the
project::

    note: survivor 11 (all): rtl/tap_accumulator.sv:86: u_accumulator.out_frame is never reset
    note: survivor 24 (all): rtl/dpd_band.sv:49: coef_read_6 is never reset
    note: survivor 105 (control): rtl/coefficient_store.sv:182: u_store.read_7 stuck at 1
    note: survivor 110 (control): rtl/coefficient_store.sv:216: u_store.read_8 stuck at 1 as the condition of 'coef_rdata <= read_word;', in the logic of u_store.coef_rdata

The core reset is asserted asynchronously, and the interface document holds
the sample outputs at zero while the core is in reset, with ``out_frame`` at
0 whenever ``out_valid`` is 0. The ``core_reset`` run now ends with a reset
that falls 1.2 ns after a clk edge that put a marked sample on chain 0, and
checks every sample output 0.5 ns later and after each clk edge of the
reset. The ``out_frame`` mutant keeps the marker until the next edge. Made
by hand in a copy of the RTL, it fails the run in Verilator and in the
simulator, and the partition's mutants check now catches it in
``test=core_reset``::

    BENCH FAIL at 302705.5 ns: outputs valid 00 frame 01 after rst_n fell under a marked sample of chain 0, before the next clk edge

The two read-back mutants let ``coef_rdata`` take the capture row of every
SRAM read instead of holding the last read-back. Only the loader reads
``coef_rdata``, on the fifth edge after its strobe, one edge after the
read-back lands, and there both copies hold the same word, so no port of the
top can show them. The equivalence checker could not decide them. On the
top, with the datapath and the register side boxed, it proved each mutant's
netlist against its own RTL in 2 s, but against the original it found no
relation between the registers and gave no answer, after 844 s for mutant
110 and 507 s for mutant 105, and again for 110 with registers that no reset
sets chosen after the reset. These runs were made by hand and have
no make target. Yosys and ABC stand in. ``make equivalence-mutant-read7``
and ``equivalence-mutant-read8`` read the original top and a patched copy
with the same boxes, join them in a miter that keeps every clock and clear
as an input, and prove its output stays 0 from a common power-up in reset,
with every input free. The kit's SRAMs and clock gates are cells there,
whose inputs are compared and whose outputs both copies share. ABC proves
each in 8 to 19 s, by signal correspondence and then property-directed
reachability, and the same proof finds ``coef_rdata`` enabled by ``read_7``,
one edge early, different in frame 25 (``make
equivalence-mutant-readback-test``).

``coef_read_6`` never reset stays a survivor. The loader holds ``coef_read``
low through every partition reset, so the register takes 0 at the first
edge of a reset either way. Where ``rst_n`` falls in the cycle after a
read-back strobe, though, the mutant holds ``coef_read_6`` high until that
edge, and the SRAMs make one read there that the original does not make.
The read changes no word, and every later use of the read data follows a
new read, so we expect no port to show it. A proof with the SRAMs compared
at their pins finds it, and none with the SRAM contents was tried. The
miter fails in frame 11 (``make build/mutant_coef_read_reset/proved``), and
the equivalence checker, run by hand on the same boxes, places the
difference at the read enable (``A_REN``) of ``u_store.u_sram0`` in
``u_chain0_band0``, behind the clear of ``coef_read_6``.

The partition's ports show it all the same, from a read presented at the
last edge of a reset. The mutant takes that read as ``rst_n`` rises, with
the address and index registers still at 0, and ``coef_rdata`` changes
three edges later with no read taken after the release. The partition
bench's ``reset_assertion`` run now writes the word at address 0, presents
a read through the last four edges of a reset, and checks that
``coef_rdata`` is known at the release and holds until a read taken after
it returns, with a write in the first cycle after the release and a read
in the second. The original passes, and the mutant fails the run
(``make bench-band-mutant-test``, in ``make test``, 21 s)::

    BENCH FAIL at 260000: read-back after reset: coef_rdata moved to c3a5f0 with no read taken, held 000000

The rule behind it is the specification's, "Clocks, modes and resets": a
core reset drops any access in progress in the core. Sign-off's mutation
run of the partition now catches mutant 24 in that run, 30 of 30 and 20 of
20 (run ``band-mutants-1.2``). The top cannot present that sequence, since
its loader takes no request until well after the partitions leave reset,
so the top's bench alone still misses the mutant, and the release figure,
which counts that bench alone, stays at 29 of 30.

The top's own mutation run sets aside the like mutant ``coef_index_6`` never
reset, as one that changes only a RAM's idle pins or unused reads.

==========================================  ============================  ==========================================  ================================
Mutant                                      Outcome                       Command or target                           Result
==========================================  ============================  ==========================================  ================================
11, ``out_frame`` never reset               caught by the top's bench     ``signoff run signoff/dpd_band.toml         caught in ``test=core_reset``
                                                                          --only mutants``
105, ``read_7`` stuck at 1                  proved equal at the top       ``make equivalence-mutant-read7``           proved, 28 to 38 s
110, ``read_8`` stuck at 1 as the enable    proved equal at the top       ``make equivalence-mutant-read8``           proved, 22 to 45 s
bad input, ``read_7`` as the enable         told apart                    ``make equivalence-mutant-readback-test``   differs in frame 25, 16 to 25 s
24, ``coef_read_6`` never reset             caught by the partition's     ``make bench-band-mutant-test``             fails ``reset_assertion``;
                                            bench                                                                     the proof at the top fails
==========================================  ============================  ==========================================  ================================

The figures below are sign-off's own, which know nothing of the proofs.

===============================================  ====================  ====================
``dpd_band`` mutants, top's bench alone          Before                After
===============================================  ====================  ====================
caught over all modules                          28 of 30 (93.3%)      29 of 30 (96.7%)
caught in control logic                          18 of 20 (90.0%)      18 of 20 (90.0%)
with the partition's own bench as well           29 of 30, 20 of 20    29 of 30, 20 of 20
control survivors proved equal outside it        none                  105 and 110
===============================================  ====================  ====================

``signoff run signoff/thornback_dpd.toml --only bench,mutants`` passed all
eleven runs before and after (6.6 s of simulation before, 7.3 s after) and
caught 29 of 30 (96.7%) and 20 of 20 (100%) both times, with mutant 21
surviving as above. On 4 cores each partition run of the mutants took 2.5
to 3 minutes and the top's bench and mutants 4.3 to 4.8 minutes. The proof
targets took the longer of their times while a layout run shared the
machine. Every bench run passes in both simulators (``make bench``), and
sign-off's gatesim passed the changed bench on both levels' netlists
(``--only gatesim``, 22 of 22 runs at the top and 18 of 18 for the
partition).
