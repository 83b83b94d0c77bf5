Design review
=============

The architecture was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the architecture. Each
finding below came with a failing case. The table keeps the finding, its
severity, what was changed (or why nothing was), and the test or run that
covers it. The last column says plainly where that test or run does not exist
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - At the estimated area the partition core is about 1,193 um wide, and
       two SRAMs side by side need 1,192.96 um with no halo, so a slightly
       smaller netlist cannot place them. Turning one SRAM as a fallback left
       its Metal4 supply stripes parallel to the Metal5 straps and
       unconnected.
     - One arrangement for any width: SRAM 0 flush north and SRAM 1 flush
       south at the west end, SRAM 2 turned on the east edge with its pins
       facing west and crossed by TopMetal1 straps, outputs leaving the east
       edge beside it.
     - The floorplan check in CI (``make check-band`` with its bad-input test
       ``make check-band-test``: macro positions and orientations, keep-outs,
       pin sides), and the sign-off checks macros, grid and ir of the routed
       partition (run ``band-signoff``).
   * - R2
     - serious
     - The core reset reaches the partitions through register stages that are
       scan flops. Shifting a 0 into the last stage resets a partition in
       mid-shift, and its chains unload zeros.
     - ``scan_mode`` selects the ``rst_n`` pin after the last stage of each
       partition's reset path, as after each synchronizer.
     - ``make scan-shift`` on the routed top with the partitions' netlists
       (all-zero, all-one and alternating patterns through all eight chains,
       no partition reset while shifting), and ``make reset-x`` on the RTL
       and the synthesized netlists.
   * - R3
     - serious
     - After power-up or a core reset the active bank holds undefined words
       and the bank pointer is 0. Every sample before the first swap reads
       them and the outputs swing to full scale.
     - A loaded flag per chain, cleared by the core reset and set by the
       first swap. Until then the data outputs are zero while valid and frame
       pass.
     - Testbench run ``startup``, and the sign-off gatesim check, which runs
       every bench run on the synthesized and final netlists from random
       SRAM and register contents (run ``band-signoff``).
   * - R4
     - serious
     - ``reg_rst_n`` pulses while a write waits for a gap. The core then
       serves the old request's fields, or a mix with the next request, and
       the next access completes without being done.
     - The core drops a pending request whose synchronized request falls
       before the access. The register side raises no request until it sees
       the acknowledge low, and its acknowledge synchronizer is not reset.
       An in-flight access is done once or not at all, and the core
       acknowledges nothing while in reset.
     - Testbench runs ``reg_reset`` and ``core_reset``, each with an access
       in the first cycle after the reset ends.
   * - R5
     - moderate
     - Thresholds took effect at each write while coefficients changed at the
       frame marker, so during an update a sample could fall in a region of
       neither set.
     - Thresholds are banked and swap with the coefficients at the marked
       sample's quantizer stage. A write while a swap is armed is
       acknowledged without effect and sets a sticky error bit.
     - Testbench runs ``swap`` and ``armed_write``.
   * - R6
     - moderate
     - Eight scan ports cannot carry sixteen partition chains and a separate
       ``reg_clk`` chain, and threading ``reg_clk`` flops before ``clk`` flops
       misses hold by about 2.5 ns in shift.
     - Two chains per partition. Top chain k threads its share of the top's
       flops and then chain k mod 2 of partition k div 2. The ``reg_clk``
       flops sit at the tail of chain 7 behind a lockup latch.
     - ``make scan-shift`` and ``make chains-top`` on the routed top, and
       hold in ``shift`` at both corners in sign-off and in ``make
       flat-timing``.
   * - R7
     - moderate
     - A 0.4 ns SRAM clock lead on top of a 0.5 ns flop spread gives 0.9 ns
       between sinks, over the 0.7 ns skew limit.
     - Every sink within 0.5 ns, and a lead of at most 0.2 ns inside that
       spread.
     - ``make clock-insertion``, flat through the hierarchy on the routed
       layouts at the slow and fast corners (run ``checks-final``): spread
       0.397 ns and largest SRAM lead 0.107 ns at the slow corner.
   * - R8
     - moderate
     - The SRAM data and mask inputs need about 1.1 ns of hold at the slow
       corner and 0.42 ns at the fast one, so every SRAM input needs a delay
       cell that no estimate held.
     - About 1.1 ns quoted, one delay cell per SRAM input budgeted in the
       cell count and the capture rows.
     - Hold at both corners in the sign-off of the routed partition (run
       ``band-signoff``: +0.028 ns), and the 163 hold cells in the run
       table (row ``band-final``). The SRAM inputs needed 37 delay cells and
       126 buffers, far fewer than budgeted.
   * - R9
     - serious, not adopted
     - The basis keeps 1, a and a times b per tap, never b alone. With a = 0
       and b = 1 the gain responds to b only through the region.
     - None. Six coefficients at a depth of two leave three terms per tap,
       the constant term is needed for small-signal gain, and no
       anti-diagonal cut of a four-term basis leaves six. The specification
       states the choice.
     - Model test (term set at depths 2 and 3) and the testbench's
       comparison of every sample with the model.
   * - R10
     - moderate, not adopted
     - The nested form c1 + a(c2 + b c3) saves one multiplier per tap.
     - None. The sum-of-products form is SCALE-X equation (2), and the nested
       form costs two pipeline edges that the 18-cycle limit cannot spare.
     - Testbench comparison with the model, and ``FIGURE latency_cycles`` of
       the ``workload`` run.
   * - R11
     - moderate, not adopted
     - At a depth of three the design keeps eight coefficients and four SRAMs
       per partition, not six and twelve.
     - None. The coefficients and the SRAM count (three or four) follow the
       depth. Depth two is built and gives twelve SRAMs.
     - The sizing record of the first synthesis at depths 2 and 3.
   * - R12
     - minor
     - Strips sized at 54% for the top's own cells are about 92 um wide, so
       the die is about 1.29 mm wide, not 1.40.
     - Corrected in the architecture.
     - The measured outlines in the README at RTL freeze. Routing later
       widened the west strip to about 305 um (1.50 mm die), and release
       1.3 returned it to 54%, 169.92 um (1.37 mm die, row R23).

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was run on the design as it stood. The first was a fault and changed
the register port; the others were already handled by the design and needed
a rule in the specification and a test.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R13
     - serious
     - An arm waits in the port when ``rst_n`` pulses. The register side
       keeps its request up, the core takes it after the reset, arms the
       swap, and the next marker makes the chain live on reset thresholds
       and undefined SRAM words. An access done just before the reset whose
       acknowledge the reset cleared is done a second time.
     - The register side sees the core reset through a ``reset_sync`` of its
       own, drops its request as the reset is asserted, and ends the access
       as failed (``reg_rdata`` bit 31) once the core is out of reset. The
       core's read data has no reset, so it cannot change while the register
       side copies it.
     - Testbench run ``core_reset``: an arm and a waiting coefficient write
       cut by ``rst_n``, a sweep of the reset over a request's whole life, a
       request raised while the core is in reset, requests right after
       pulses of 60 ns and more, and after shorter pulses, where a failed
       outcome is allowed but a second performance is not.
   * - R14
     - serious
     - The port delays count from an arrival that no neighbour is told.
       Counted from the ``clk`` pin, 0.38 ns is left for the outputs. A DAC
       interface built to the 5.1 ns limit captures 1.6 ns after the
       block's launch and misses hold.
     - The budgets count from the mean arrival at the registers. The
       interface document states that latency per corner with a tolerance
       of 0.1 ns for the block and for each neighbour, and the port
       constraints carry the 0.2 ns between them both ways.
     - ``make clock-insertion`` fails when the mean arrival leaves the
       stated tolerance (and ``make clock-insertion-test`` shows it failing
       on a wrong nominal). Port slack is reported by ``make flat-timing``
       and judged by the sign-off command's timing check.
   * - R15
     - serious
     - With chain 0 idle in slot 0 and chain 1 in slot 8, a loader that waits
       for a cycle with neither chain valid never serves a coefficient
       access, and the port hangs.
     - None needed: a coefficient access waits for a gap in its own chain
       only, and other registers wait for no gap. The interface document now
       says so and bounds ``reg_ack``.
     - Testbench run ``offset_gaps``, which checks that the chains never
       idle together and that every access meets the stated bound.
   * - R16
     - serious
     - ``reg_rst_n`` clears the request fields while the core's synchronized
       request is still high, and the core serves a mix of old and new
       fields. A zero-delay simulation sees a harmless read.
     - None needed for the fields, which have had no reset since R4 and are
       loaded only with a new request. The core's read data lost its reset
       for R13.
     - Testbench run ``reg_reset``, and a checker in the project's own RTL
       runs that the crossing fields stay still while the core sees the
       request. ``make bench-checks-test`` shows that checker failing on a
       copy of the port whose fields are reset.
   * - R17
     - moderate
     - A disarm meets the marker that takes the swap. Its acknowledge looks
       the same either way, so software patches what it takes for the
       shadow bank and arms the old set with one new coefficient.
     - None in the design: the race is decided in one cycle at the
       quantizer, and STATUS shows the armed flag and active bank. The
       interface document gives the outcome and the rule that software
       reads STATUS after a disarm.
     - Testbench run ``disarm_race``, in which both outcomes occur and
       software follows the rule.

Review of the changes
---------------------

The changes for R13 and the widened west strip were reviewed in the same
way, from the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - serious
     - A requester that holds ``reg_req`` through ``reg_rst_n`` has its
       access taken a second time after the reset, so a coefficient write
       lands twice and COEF_ADDR is one ahead.
     - The requester is reset with the register side and drops
       ``reg_req`` while ``reg_rst_n`` is asserted. An access that the reset
       cut off was done once or not at all, and software reads back to find
       out which. The reset-seen bit of R19 makes any repeated write fail.
     - Testbench run ``reg_reset``.
   * - R19
     - serious
     - A core reset between two accesses is seen by nothing. Software goes
       on loading into what is now the other bank from COEF_ADDR 0, arms,
       and the chain goes live on a half-written bank.
     - Either reset sets a sticky reset-seen bit in STATUS. Until software
       clears it, every write but a STATUS write fails.
     - Testbench runs ``core_reset`` and ``reg_reset``.
   * - R20
     - minor
     - The edge at which the first request after a reset is taken was given
       two ways.
     - One figure, the fifth ``reg_clk`` edge at the earliest, and a
       minimum ``rst_n`` pulse of 60 ns, below which a request raised right
       after the pulse may end as failed.
     - Testbench run ``core_reset`` checks the outcomes after long and short
       pulses. No check measures the edge itself; that part is open.
   * - R21
     - minor
     - If the partition reset stages were plain flops, samples in flight
       would leave with valid for two cycles after the core reset.
     - None needed: the core reset clears both stages at once. The plan now
       says so.
     - Testbench run ``core_reset``, which checks every output cycle.
   * - R22
     - minor
     - "One cycle in 16" read per block of 16 allows gaps 30 cycles apart,
       which breaks the stated bound.
     - The rule reads "in every 16 consecutive cycles".
     - Testbench run ``offset_gaps``.
   * - R23
     - moderate, adopted in release 1.3
     - The strip was widened for the north-south wires, most of them taken
       to be the quantizers' threshold reads. With each chain's threshold
       banks placed beside its quantizer, about 120 wires would cross and
       the 54% strip might route, saving about 10% of the die.
     - Release 1.3 broke the strip's demand down by net group
       (``scripts/strip_demand.py``). At 54% the busiest cut carried 1,009
       wires at global route, and 618 of them were the quantizer's own
       nets, not the loader's or coefficient buses (35 wires) and not pin
       access. Synthesis had built the threshold write path's decode and
       data terms once for both quantizers, about 300 wires from one
       quantizer to the other, and placement had gathered each chain's
       comparators at one end of its region, so every threshold's 14 bits
       ran there. The floorplan now gives chain 1 its own copy of the
       shared gates and puts each threshold's comparator in a slice beside
       its flops. The strip is at 54% and the die 9% smaller.
     - Runs ``strip-base54`` and ``strip-attempt1`` to ``-attempt3`` and
       the release 1.3 layout (run record of release 1.3).
   * - R24
     - minor
     - The outline table did not add up: the core's width less the column
       and the east strip is more than the strip width quoted.
     - The plan now gives the floorplan's own figures.
     - The floorplan log of each top run.

Review for the release
----------------------

Before release the landed design was read against the release bars. Four
cases were found in what had landed, each now with its test or run.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R25
     - moderate
     - CI proved the synthesized partition equal to its RTL, while the last
       netlist of the CI flow is the placed one, with repair buffers,
       resized cells, port buffers and stitched scan chains.
     - The placed netlist is written from the placement database and
       proved equal to the RTL with ``scan_en`` held at 0 and the scan
       outputs removed.
     - ``make equivalence-band-placed`` in CI (about 11 s), and
       ``make equivalence-band-placed-test``, which must see the checker
       reject a copy with one ``and2`` turned into an ``or2``.
   * - R26
     - minor
     - Mutant 21 of the top (bit 1 of the loader's ``read_count``
       inverted at its incrementer) survived and was called equivalent by
       argument only.
     - None to the design. The mutated loader is proved equal to the
       original from reset by the equivalence checker, with registers left
       unpaired because the count runs in another code.
     - ``make equivalence-mutant`` in CI, and ``make
       equivalence-mutant-test``, in which a bit 0 mutant is told apart.
   * - R27
     - minor
     - No check measured the fifth ``reg_clk`` edge of R20.
     - None to the design. The interface document now says when the port
       answers a refused write, which makes the take edge visible at the
       ports.
     - Runs ``core_reset`` and ``reg_reset`` assert that no request held
       across a reset is taken before the fifth edge and print the edges
       seen: 25 and 14 refused writes, all taken at the fifth edge, over 8
       and 12 release phases. ``make bench-take-test`` shows the check
       failing on a copy that takes one edge early.
   * - R28
     - moderate
     - The SRAM's fast view is at -55 C and the cells' at -40 C, so the
       fast corner asks the SRAM for less hold than it needs. The worst
       hold path of the partition ran into an SRAM with +0.030 ns, against
       an estimated shortfall of up to 0.027 ns.
     - The corner table in the plan states the mismatch and its direction.
       The constraints carry 0.08 ns of hold uncertainty at the SRAM clock
       pins in place of 0.05 ns, and the layout repairs to it.
     - Sign-off of both levels. ``make flat-timing`` reports the worst
       hold path into and out of the SRAMs at each corner, and its test
       fails the partition under a 5 ns margin. In ``checks-release`` the
       worst hold into an SRAM is +0.066 ns at the fast corner under the
       top's 0.05 ns of uncertainty, which is +0.036 ns against the
       partition's 0.08 ns, and out of an SRAM +1.772 ns.

Review of the top floorplan
---------------------------

The top's floorplan changed after the first routing trials: the west strip
went from 54% (169 um) to 30% (305.76 um), and the die to 1.50 by 3.14 mm.
It was reviewed as the plan was, from the requirements, the plan and the
interface document alone, by working cases across the strip and the
channels, the region and coefficient buses to the twelve SRAMs, the clock
trunk and the power straps. The channels, the region index path, the
coefficient buses, the trunk's layers and delay, and the outline arithmetic
held. Four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R29
     - major
     - The plan did not say where the threshold banks sit. With all 1,232
       threshold bits at the south end, about 1,400 nets would cross the
       strip beside the first partition, 99 to 117% of the Metal2 and
       Metal4 tracks of 305.76 um, so the widened strip would still have
       no margin.
     - None to the layout, which already places each chain's banks in its
       quantizer's region. The plan now says so and gives the measured
       cuts. The busiest, inside a quantizer region, carries 1,001 wires
       against 1,274 tracks (79%, Metal4 alone 88%). South of the first
       quantizer no cut carries more than 545.
     - ``scripts/strip_cuts.py`` on the final DEF of the release layout.
       In release 1.3, at 54%, ``make strip-demand-top`` finds 622 wires
       at the busiest cut against 385 tracks a layer (Metal4 at 86%).
   * - R30
     - minor
     - The clock budget allowed 1.5 ns to the partition pins and 2.0 ns
       inside, 3.5 ns in all. With a 0.5 ns spread, a tree that used it
       would put the mean arrival 0.77 ns or more outside the interface's
       nominal of 2.13 +- 0.1 ns.
     - The table is derived from the nominal instead. It gives 1.35 ns to
       the partition pins, 0.65 to 0.9 ns inside, and the mean as the
       binding figure, beside the measured values.
     - ``make clock-insertion``, which fails when the mean leaves the
       tolerance, and the top's tree report.
   * - R31
     - minor
     - The plan named the grid's layers but gave no widths, pitches,
       supply entry or current. With straps of 2.2 um every 75.6 um fed
       from one edge the top's share of 1.0% would be broken (about 1.4%,
       a hand estimate).
     - The plan now gives each level's straps, the workload current and
       the supply entry. Nothing lies above TopMetal2 to feed the straps
       along their length, so sign-off of the top now feeds them only at
       both ends, where the chip's straps meet them. The drop rose from
       0.069% (fed along the straps) to 0.283%, inside the 1.0% share.
       The integration notes ask the chip to meet every strap at both
       edges.
     - The ``ir`` check of the top's sign-off runs, with the feed points
       of ``signoff/thornback_dpd.sources.toml``, which ``make
       strap-sources-check`` holds to the final layout.
   * - R32
     - minor
     - The interface document gave no port budget for ``dpd_band``, so a
       reader could not tell what the hardened partition was timed
       against.
     - The interface document now gives the split the partition is
       hardened to: 3.0 ns outside for inputs and 4.0 ns for outputs,
       counted from the mean clock arrival.
     - The partition's sign-off (port budgets) and flat timing of the top
       (``make flat-timing``).

The fill arrangement of release 1.1 changed the partition's abstract and
the top's floorplan rules, so it was reviewed in the same way before the
release: a reviewer with no part in it, given the requirements, the plan
and the interface document, worked concrete cases and reported the faults
below.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R33
     - major
     - The plan put 18 TopMetal2 lanes every 43.68 um from 21.84 um in a
       partition 763.56 um tall. The last lane, centred at 764.40 um, ran
       past the north edge, so each partition was fed by 17 straps and a
       strap at the edge stood 1.03 um from a fill that the plan kept
       3.5 um away.
     - The lanes start at 10.92 um, so all 18 lie inside the outline (the
       last from 748.38 to 758.58 um). The top's floorplan stops if a lane
       reaches the outline, and holds every strap over a partition to
       within 0.5 um of a lane's centre.
     - The top's floorplan (72 crossings, 18 in each partition), ``make
       lanes-check-test`` (all 72 found with the lanes moved 1 um), and
       ``make partition-sources-check`` (270 feed points a net, the same in
       all four copies).
   * - R34
     - major
     - Activ fill was kept 1.1 um from cell outlines, but the kit's NWell
       reaches 0.24 to 0.39 um past a cell and 0.225 um past an SRAM, so
       fill could stand 0.71 um from NWell, under the 1.0 um of AFil.d.
     - Activ fill keeps 1.1 um from NWell, 1.2 um from contacts and gate
       poly, 0.6 um from Activ, as drawn, and 1.5 um from an SRAM.
     - The partition's sign-off DRC with the extra rules and the top's
       with the main rules, on the filled GDS (``band-fill-working``,
       ``top-fill-working``).
   * - R35
     - major
     - The plan quoted only the kit's minimum densities. Its fill had no
       cap, and over an SRAM 5 um squares at 0.45 um spacing bring Metal5
       to about 81% locally, against 60% over the die and 75% in a window.
     - The plan quotes every density rule. The partition's fill stage stops
       if a metal layer, the SRAMs' own metal included, would pass 58%.
     - Sign-off's density check, minimums and maximums over the die and in
       every window, at both levels. The integration notes give each
       layer's figure.
   * - R36
     - minor
     - The floorplan's lane check passed a strap up to 4 um off centre,
       though 0.5 um off breaks the plan's 3.5 um and 1 um the kit's 3 um.
     - The check holds a strap to 0.5 um of its lane's centre.
     - ``make lanes-check-test``.
   * - R37
     - minor
     - Neither level's top-metal fill saw the other level's wires: a top
       strap 0.5 um outside a partition would stand 2.5 um from its fill,
       against the kit's 3 um, and no keep-away was set at the die edge.
     - Top-metal fill keeps 4 um from the partition's outline at both
       levels and 4 um inside the die edge, for the chip's straps.
     - The top's sign-off DRC (TM1Fil.c, TM2Fil.c) on the filled GDS.
   * - R38
     - minor
     - Fill-to-fill spacing and the least fill width are extra rules,
       which the top's sign-off does not run, so the top's own fill and the
       two levels' meeting were checked by no run.
     - None to the layout: the top's fill is drawn by the same stage and
       settings as the partition's, whose sign-off runs the extra rules,
       and the two levels' fill stand 4 um apart.
     - One run of the top's filled GDS with the extra rules, outside
       sign-off, found no marker (``top-drc-extra-1.1``, 20 minutes). It
       takes the partitions as black boxes, whose own runs with the extra
       rules pass, with spacing to their metal checked.
   * - R39
     - minor
     - The straps' pitch went from 75.6 to 87.36 um with no new drop
       figure, and the partition's drop was judged with its whole pins as
       ideal supplies, where the straps feed it at a via each.
     - The top's sign-off feeds the new straps at both ends. The partition's
       sign-off feeds its TopMetal1 pins only where the top's straps cross
       them, at 270 points a net.
     - The ``ir`` check of both levels' sign-off (drop 0.309% in the top fed at the strap ends, 0.046% in the partition fed at the straps' vias, runs ``top-signoff-1.1`` and ``band-signoff-1.1``).
   * - R40
     - minor
     - The plan said fill was in the extraction and also that the fast
       corner claimed no hold credit from it, and fill slows the capturing
       clock too. The clock's mean arrival had been measured before fill.
     - The plan now says that sign-off's extraction does not see fill, and
       gives the three readings of the fill stage: setup is read against
       grounded fill, hold unfilled. The clock's mean is measured on the
       filled layout.
     - The fill stages' reports and ``make checks`` on the filled layout
       (release record).
   * - R41
     - minor
     - The plan's busiest strip cut, 1,001 wires, did not add up from its
       parts (384 on Metal2 and 558 on Metal4 make 942).
     - Recounted on the layout of release 1.1, every layer named: 1,084
       wires at y = 2,125 um, 952 of them on Metal2 and Metal4 (75% of
       their tracks).
     - ``scripts/strip_cuts.py`` on the final DEF. Release 1.3 counts
       the cuts by layer and net group with ``make strip-demand-top``.

Review of the 54% strip
-----------------------

Release 1.3 took the west strip from 30% to 54% (169.92 um), copied the
logic that synthesis shared between the two quantizers, and cut each
quantizer's region into one slice a threshold. This changes the top's
floorplan and its south pin positions, so it was reviewed from the
requirements, the plan and the interface document by working cases through
the first routed layout of the change. The strip routed with no router
marker, the busiest cut fell from 1,137 to 582 wires, every pin stayed on
its edge and the straps stayed in their lanes. Nine cases failed or were at
risk.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R42
     - major
     - The mean ``clk`` arrival was 2.041 ns at the slow corner, 0.011 ns
       inside the interface's tolerance, and the spread 0.630 ns. The
       partition pin chains, sized in whole buffers on placement
       estimates, ended 0.06 to 0.13 ns off their aim, and routing moved
       the pins apart by another 0.07 ns (1.016 to 1.188 ns). The flow's
       own final report read a flat spread of 0.701 ns.
     - The closing stage reroutes narrowed clock trunks before its repair
       and sizes every buffer of the pin chains again on extracted wires,
       which brought each partition's registers within 0.03 ns of the aim.
       The routed tree of the top's own registers still moves by up to
       0.3 ns between layouts of this strip (the release record lists
       2.10 to 2.40 ns at the slow corner), so the mean is read on every
       layout.
     - ``make clock-insertion`` at both corners on the release layout:
       2.102 and 0.950 ns, spread 0.546 ns (run ``checks-1.3``).
   * - R43
     - moderate
     - 55 south pins, 47 of them connected, sat at x = 180 to 228 um,
       under the southern partition and outside the strip, and 29 of their
       nets ran west in the 11.34 um margin below it. The integration
       notes had them under the west strip.
     - None to the layout. Packing all south pins under the strip moved
       the clock pins, and the tree built from them put the mean arrival
       at 2.258 / 1.005 ns, outside the tolerance at the fast corner. The
       pins stay where the 1.2 floorplan's rule puts them, and the
       integration notes give their span and the nets under the partition.
     - The integration notes' pin section, measured on the release DEF.
   * - R44
     - moderate
     - Each of the 51 region heights was rounded up to a row, which left
       the last region, ``stream3``, at 73% of its area, and placement
       raised its density target to 0.74 (GPL-0302).
     - Each region's boundary is its running share of the height, rounded
       once.
     - The floorplan log of the release layout: every region at 50 to 61%,
       and placement raises the target to 0.61 at most.
   * - R45
     - moderate
     - The plan, the integration notes, the interface's latency figures,
       the README and rows R12, R23, R29 and R41 gave the 30% floorplan.
       The committed strap feed points lay at x = 1,490.68 um, outside the
       new die.
     - Documents and feed points renewed from the release layout.
     - ``make strap-sources-check`` and ``make partition-sources-check``
       in the top's sign-off target; the release record.
   * - R46
     - minor
     - The copies went beyond the decode and data terms: 205 of them were
       synthesis buffers, and one was the core reset's ``scan_mode``
       bypass, whose copy drove 637 reset pins of chain 1.
     - Gates that drive reset, clock or scan enable pins are left whole.
       Buffers are copied like any other gate.
     - Sign-off's ``equiv``, ``rtl`` and ``crossings`` checks of the final
       netlist (run ``top-signoff-1.3``).
   * - R47
     - minor
     - ``make route-trial-top`` builds the placement and tree of the
       build folder it is given, so a trial in the project's build leaves
       stages that no longer match the final layout.
     - None to the flow. The trials of the release record ran in copies
       of the project, each with a build folder of its own.
     - The release record.
   * - R48
     - minor
     - 28 of the 212 spare gates stood in the east strip, which holds only
       the output buffers, against 12 in release 1.2.
     - None. The clusters are shared by the strips' areas, and the east
       strip's spares serve the output buffers and the partitions' east
       pins.
     - Not covered by a run.
   * - R49
     - minor
     - The worst setup paths moved into the quantizer, the bank select to
       the region register and the threshold read-back, with 0.18 to
       0.31 ns less slack than in release 1.2.
     - None. The paths close at sign-off, the read-back at +0.384 ns and
       the bank select at +0.432 ns.
     - Sign-off's ``slack`` check (run ``top-signoff-1.3``).
   * - R50
     - minor
     - Metal4 runs at 86 to 89% of its tracks over eight cuts of the
       quantizer stretch, and the closing stage routed 480 nets anew (27
       in release 1.2).
     - None. Detailed routing closes with no violation.
     - Router markers and sign-off's ``drc`` (run ``top-signoff-1.3``).

Review of the absent-index flag
-------------------------------

Release 1.4 flags a COEF_DATA write to an absent index in the chain's
STATUS error bit and puts the metal revision in ID [7:4], as a metal-only
change. Before the gate patch was drawn, the RTL patch (``eco/rtl.patch``)
was reviewed from the requirements and the interface document by working
cases through it, most of them in simulation of the patched top at depth 2
and depth 3. The RTL behaved as intended in every case. The interface
document no longer matched it, and three cases where requests meet were
missing.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R51
     - major
     - The interface gave ID as ``0x5444_5002`` with only the depth in
       it, said that a write to an absent index has no effect, and named
       an armed chain as the only cause of the error bit. A bench written
       from it fails on the patched RTL.
     - The register map gives ``0x5444_5012`` with the metal revision in
       [7:4]. The text gives both causes of the error bit and tells
       software to read COEF_ADDR to tell them apart.
     - The patched bench's ``absent_index`` (ID, flag, advance), and
       ``make eco-bench-base-test``, which sees it fail on release 1.3's
       RTL with 21 failures.
   * - R52
     - minor
     - The table of where requests meet had no row for an absent-index
       write while armed, none for one served in the cycle its chain's
       swap is taken, and the ``reg_rst_n`` row did not say when the flag
       comes.
     - Three rows. While armed the refusal wins. In the swap's own cycle
       the chain is still armed, so the write is refused. Under
       ``reg_rst_n`` the flag comes only with the advance.
     - ``absent_index`` arms each chain and moves the marker over 36
       offsets, so both outcomes occur on both chains (12 performed and 24
       refused on each), and checks STATUS and COEF_ADDR after each. It
       accepts either outcome in the swap's own cycle, so that cycle rests
       on the RTL trace. The ``reg_rst_n`` case was simulated in the review
       only, and no project test covers it.
   * - R53
     - minor
     - A new set of base layers built from the patched RTL would still
       report metal revision 1.
     - The interface says that the revision counts metal-only changes on
       one set of base layers and starts at 0 on new ones. The RTL keeps
       ``METAL_REVISION`` as a parameter of the loader.
     - Not covered by a test. It applies to a later base-layer release.
   * - R54
     - minor
     - The patch's comments named a release that the documents did not
       define, and one repeated the code.
     - Both comments shortened to labels. The revision rule is in the
       interface.
     - Not a behaviour. Read in ``eco/rtl.patch``.
   * - R55
     - none
     - A write to index 6 or 7 of each partition, with samples on both
       chains. A read of the same indices. A write to a valid index.
     - None. Only chain p/2's bit is set, the write is acknowledged and
       advances COEF_ADDR, and no partition is written. A read returns 0
       and sets nothing.
     - ``absent_index``: every partition and both indices, neighbours and
       every loaded shadow region read back, outputs compared.
   * - R56
     - none
     - ``rst_n`` while an absent-index write waits for its gap, and a STATUS
       clear racing the flag.
     - None. The access fails and the core reset clears the bit. A clear
       and the flag never share a cycle, since one access is served at a
       time.
     - ``core_reset`` for the failed access. The race was traced in the
       RTL only.
   * - R57
     - none
     - An absent-index write while the reset-seen bit is set.
     - None. The port refuses it without the core, so no flag is set.
     - ``reg_reset`` and ``core_reset`` for refused writes. The absent
       index in particular was simulated in the review only.

Review of release 1.5
---------------------

Release 1.5 takes release 1.4's change into the RTL, gives ID a base-layer
revision, and gates each scan output with ``scan_en``. It was reviewed from
the requirements, the plan, the interface document and the diffs (``make
fold-diff``, the scan stitch and the chain checks) by working cases through
the ID field, the fold and the scan change, in simulation of the RTL and of
the partition and top netlists of the first 1.5 layouts wherever that was
possible. The RTL and the gates behaved as intended in every simulated
case. The findings were in the documents and in the checks around the gate.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R58
     - major
     - Release 1.4's register map left [31:8] as the identifier
       (``0x544450``). Software that checks those bits rejects release
       1.5, whose [11:8] hold the base revision.
     - The interface says that the identifier is [31:12] from release 1.5,
       that 1.4's text gave [31:8], and that software must compare [31:12]
       only. The integration notes repeat it.
     - Documents. The bench's ``startup`` and ``absent_index`` runs compare
       the whole ID; a loader with base revision 0 fails ``startup`` with
       "ID reads 54445002" (simulated in the review).
   * - R59
     - minor
     - The text said that no two releases read the same ID and called
       releases 1.0 to 1.3 one set of base layers, but those four read
       ``0x5444_5002`` on different base layers.
     - The base revision counts base-layer releases from 1.5 on and is 0
       before. Releases 1.0 to 1.3 read the same ID and behave the same at
       the registers.
     - Documents only. The loader of each release was simulated in the
       review: 1.0 to 1.3 ``0x5444_5002``, 1.4 ``0x5444_5012``, 1.5
       ``0x5444_5102`` (``0x5444_5103`` at depth 3).
   * - R60
     - minor
     - The rule did not say what a 16th revision does, whether a layout
       rebuilt but not released takes one, or what [31:12] means.
     - One sentence on each: 0 to 15 per field, a 16th release of either
       kind needs a new identifier, an unreleased layout takes none, and
       [31:12] is the identifier.
     - Documents only.
   * - R61
     - none
     - The fold might change more than ID.
     - None. ``rtl/`` differs from release 1.4's patched sources only in
       the identifier's four lines.
     - ``make fold-diff`` (run ``fold-1.5``), repeated in the review.
   * - R62
     - minor
     - A write to an armed chain cut by ``reg_rst_n`` after the core served
       it sets the error bit without advancing COEF_ADDR, which the row
       "``reg_rst_n`` while a request is in flight" did not allow for.
     - The row adds that a write which reaches the core while its chain is
       armed is refused and sets the bit, as without the reset.
     - ``absent_index``, which cuts 24 writes to each armed chain at swept
       ``reg_clk`` and ``clk`` edges and requires each to end dropped or
       refused, and ``make bench-absent-test``
       (``coefficient_loader_refused_cut_advance``).
   * - R63
     - none
     - An absent-index write against the marker that takes its chain's
       swap, against the row that calls the order free.
     - None. Refusals come strictly before performed writes on both chains,
       and every outcome is complete.
     - ``absent_index``, and ``make bench-absent-test``
       (``coefficient_loader_refusal_in_gap``, ``_swap_unflagged``,
       ``_refused_advance``, ``_refused_disarm``).
   * - R64
     - none
     - ``scan_out`` in functional mode, through both resets, with
       ``scan_mode`` high and ``scan_en`` low, in the capture cycle and in
       shift, on the rebuilt partition and top netlists.
     - None. Low whenever ``scan_en`` is low, the chain's data in shift.
       The same review bench failed 8,987 times with the gates turned back
       into buffers.
     - Sign-off's gate-level runs of the top bench, whose new check fails
       on ``scan_out`` while ``scan_en`` is low. ``make bench-top-scan-test``
       and ``bench-band-netlist-test`` show both benches failing on copies
       with the gates bypassed. ``make scan-shift`` for shift.
   * - R65
     - minor
     - The partition's equivalence checks still removed ``scan_out`` from
       both sides, so the gate was never proved.
     - The jobs keep ``scan_out``. With ``scan_en`` held low the placed
       netlist is proved equal on all outputs.
     - ``make equivalence-band-placed`` and
       ``equivalence-band-placed-gate-test``, which must fail on a copy with
       the gates bypassed (both in CI).
   * - R66
     - minor
     - The scan shift trace accepted a gate whose other input came from any
       port held high in shift, or from ``scan_en`` through one inverter.
       A gate fed by ``rst_n`` passed the trace and the shift.
     - The trace follows a gate only where its other input is the scan
       enable port through buffers and an even number of inverters.
     - ``make scan-shift-test``: a partition netlist with a gate fed by
       ``rst_n`` must break its chain.
   * - R67
     - minor
     - The partition layout check's self-test never broke a gate, so its
       new gate branch was never seen to fail.
     - Two faults added: a gate fed by ``rst_n`` and a gate turned into an
       OR.
     - ``check-chains-band`` (CI) and ``check-layout-band`` self-tests.
   * - R68
     - minor
     - The top's chain check rejected a correct inverter pair between
       ``scan_en`` and a gate, said only "0 next elements", and had no
       bad-input test.
     - It follows buffers and inverters with their parity, names the rule
       in its failure, and ``make chains-top-test`` swaps two flops of the
       written order.
     - ``make chains-top`` and ``chains-top-test`` in the own checks.
   * - R69
     - minor
     - Nothing checked ``scan_out`` at the top: the top bench never read
       it.
     - A bench process fails whenever ``scan_out`` is not low while
       ``scan_en`` is.
     - As R64.
   * - R70
     - minor
     - The new arc from ``scan_en`` to ``scan_out`` is timed in neither mode
       and was not documented, nor that the first unload bit needs
       ``scan_en`` high.
     - The integration notes say both.
     - Documents only.
   * - R71
     - minor
     - The README, the integration notes and the plan still described
       release 1.4.
     - Updated for release 1.5 with its figures.
     - Documents; figures from the runs named in them.

Review of release 2.0
---------------------

Release 2.0 is the 150 MHz grade of release 1.5. It changes the ``clk``
period to 6.666 ns, times ``scan_en`` in shift, compares the envelopes
against both threshold banks and copies the threshold read-back on the edge
that takes a request. It was reviewed from the requirements, the plan, the
interface document and the diff from release 1.5 by working cases through
the constraints of both grades, the two RTL changes and the ``scan_en``
network. The RTL of both releases was simulated side by side, and the
reports of the latest layout build (constraints and netlist of this branch)
were read. Neither layout flows nor sign-off were run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 10 30 30 25

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R72
     - moderate
     - Hold on the ``scan_en`` network is timed from the mean register
       clock arrival (``at_mean_arrival``), not from the ``clk`` pin. In the
       latest layout's ``make scan-enable-timing`` report the 0 ns input
       delay lands 0.798 ns (fast) and 1.764 ns (slow) after the pin edge,
       and the worst hold is 0.189 ns and 0.699 ns. A tester that changes
       ``scan_en`` right at the ``clk`` edge, as the plan allows, reaches
       the ``SCE`` pins that much earlier: -0.609 ns at the fast corner and
       -1.065 ns at the slow one. The partition's sign-off run passes its shift
       hold check (worst 0.043 ns, fast) on the same reference, so it does
       not see this either.
     - The plan now gives the tester a window of 2.5 to 10 ns after the
       ``clk`` pin's edge. The constraints keep the mean-arrival reference
       with 0 to 10 ns, since the interface holds the mean arrival between
       0.77 and 2.23 ns after the pin, so that window lies inside theirs at
       every corner. Counting from the pin (``against = "pin"``) was tried,
       and sign-off's lock check refuses it in a configuration that is not
       locked. The partition keeps its mean-arrival reference too.
     - ``make scan-enable-timing`` at both levels and corners, and the shift
       mode of sign-off at both levels (run ``release-2.0``).
   * - R73
     - moderate
     - The partition's ``scan_en`` budgets do not add up with the top. In
       the flat slow path from ``scan_en`` to ``scan_lockup`` the top's
       buffers take about 4 ns from the port (12.136 ns) to the first cell
       in ``u_chain1_band1`` (16.374 ns), not the 2 ns that the plan gives
       them. Also, the partition's ``scan_out`` output delay in shift equals
       the top's own (20 ns), so the 1.4 ns from
       ``u_chain1_band1/scan_out_1_gate`` (17.711 ns) to ``scan_lockup/D``
       (19.125 ns), or to a top ``scan_out`` port, has no share at all.
       A partition that used its 8 ns would pass its own check and fail
       the top. Today the flat path still meets with 2.442 ns.
     - The top's buffers to the partitions get 5 ns. A partition takes
       ``scan_en`` 13 ns after its registers' mean arrival, which trails the
       top's pin by about 2 ns, and its ``scan_out`` leaves 2 ns for the
       top's path on to the ports and the lockup latch (22 ns of output
       delay). The plan gives the split.
     - The partition's sign-off and ``make scan-enable-timing`` check the
       partition's share, and flat ``make scan-enable-timing`` and the
       top's sign-off the whole path. Nothing checks the top's own 5 ns at
       the partition pins on its own.
   * - R74
     - none found
     - The functional files, with ``clk_period`` set to 7.5 and every
       expression in it substituted, were compared with release 1.5's.
       At both levels they differ only in the threshold copies that the
       held-field crossing gains. At 6.666 ns the partition keeps 3.0 ns
       outside on inputs and 4.0 ns on outputs (3.666 and 2.666 ns inside,
       as in the plan's table). With the top's 3.6 ns output delay and
       0.22 ns uncertainty this leaves the east strip the same 0.4 ns at
       both grades.
     - None. The shift files differ from release 1.5's only where
       ``scan_en`` is now timed, which is intended.
     - ``make flat-timing-133`` (not run in the review).
   * - R75
     - none found
     - The new ``threshold_read_bank*/D`` endpoints on the held-field
       crossing at 6.666 ns. The holding registers and the request are
       loaded on the same ``reg_clk`` edge. The copies load on the edge
       after ``request_sync`` rises, which is at least two ``clk`` periods
       after the first synchronizer flop can capture the request, so the
       one-period bound leaves a period spare. The fields change only when
       the register side takes a new request. That needs
       ``acknowledge_sync`` low, or two ``reg_clk`` edges after a
       ``reg_rst_n`` release (40 ns), and by then any copy of the old
       request is long done. The pattern matches all 56 copies in the
       latest netlist. There the worst path,
       ``request_address[0]`` to
       ``g_quantizer[1].u_quantizer.threshold_read_bank0[13]/D``, arrives at
       5.353 ns against the 6.666 ns bound, with 0.932 ns of slack.
     - None.
     - Flat timing and the sign-off crossing check, on every layout.
   * - R76
     - none found
     - Behaviour at the ports against release 1.5. Both tops were
       simulated side by side on one random stimulus, and every output was
       compared at every falling edge of ``clk`` and ``reg_clk``. Five
       seeds of 300,000 ``clk`` cycles were run (four at 6.666 ns, one at
       7.5 ns), with ``reg_clk`` drifting against ``clk`` (19.987 to
       20.013 ns). The stimulus mixed threshold writes and reads with arms,
       sparse frame markers and random ``rst_n`` and ``reg_rst_n`` pulses
       at any point of an access. Over all seeds this gave about 24,000
       threshold reads, 92 takes and 43 threshold reads served on the edge
       of a swap, and about 300 resets, with no mismatch. The only
       difference seen in a run with ID reads was the ID itself. A copy
       whose bank was chosen on the take edge instead of the serving cycle
       failed with 8 mismatches. The bench's ``swap`` and ``reg_reset``
       runs pass at 6.666 ns in Verilator.
     - None.
     - The side-by-side simulation exists in the review's build only.
       The bench has no case that reads a threshold on the edge of a swap
       (see R77).
   * - R77
     - moderate
     - No bench case makes a threshold read race a swap, with the two banks
       holding different values. A quantizer that chooses the read-back
       bank on the take edge, not in the serving cycle, returns the other
       bank's threshold whenever the marker falls between the two edges.
       In the side-by-side simulation the serving edge met a swap 3 to 14
       times a seed, and that copy failed there (R76). All twelve bench
       runs pass against it at 6.666 ns in Verilator.
     - The ``swap`` run now arms each chain seven more times and reads a
       threshold whose banks differ, with the marker placed so that the
       swap lands from 3 ``clk`` edges before the take edge to 3 after it.
       Each read is checked against the bank that is shadow in the serving
       cycle, and the run fails if any offset is not reached. The copy
       that chooses the bank on the take edge is
       ``tests/cases/region_quantizer_read_bank_at_take.patch``.
     - ``make bench-swap-read-test`` (in ``make test``): the RTL passes and
       the patched copy fails at the take edge on both chains, at 7.5 and
       6.666 ns. The case predicts the take edge from the port's structure,
       so a change there would fail the run rather than pass it.
   * - R78
     - none found
     - Reach of the ``scan_en`` network in shift. The latest report times
       8,602 endpoints at the top and 1,496 in the partition. The partition
       holds 1,476 scan flops and 18 clock gates, and its two ``scan_out``
       ports make 1,496. The top holds 2,613 scan flops (56 more than
       release 1.5, all of them threshold copies) and 4 clock gates. These,
       with four partitions, seven ``scan_out`` ports, ``scan_out[7]`` and
       the lockup latch, make 8,602. So every ``SCE`` pin, clock-gate test
       enable and ``scan_out`` gate is reached. The latest scan shift run
       passes through all eight chains, and its trace includes the 56
       copies.
     - None.
     - ``make scan-enable-timing`` (endpoint count in its report) and
       ``make scan-shift``.
   * - R79
     - none found
     - The flow-only false path from ``scan_en`` to ``scan_out``. Sign-off
       holds ``scan_en`` at 0 in ``func``, so the arc is not timed there,
       and in ``shift`` it is timed against the shift budgets. The partition
       sign-off run reports 6.231 ns on it at the slow corner. The hold of
       the arc stays in the flow session. The same session still times
       ``scan_en`` to every ``SCE`` pin against 3.666 ns, which is tighter
       than shift's 28 ns. That costs buffers but hides nothing, and no
       ``scan_en`` path is among the flow's worst setup paths.
     - None. The false path is set only in the partition's clock, route
       and ECO sessions, and no hand-off SDC is written from them.
     - Sign-off's shift mode at both levels.
   * - R80
     - minor
     - The integration notes still say that the arc from ``scan_en`` to
       ``scan_out`` is timed in neither mode, which is no longer true. They
       also give chains of 1,047 to 1,126 flops, but the latest scan shift
       run has 1,054 to 1,133 with the 56 threshold copies.
     - Both sentences are updated, and the scan table gives the tester's
       ``scan_en`` window.
     - Documents only.
   * - R81
     - minor
     - A delay line whose Q taps keep their samples through a core reset
       shows at the outputs only where the first valid sample after the
       reset carries the marker that takes the chain's first swap: that
       sample then meets the last Q sample from before the reset through
       memory tap 1. The outputs are zero until the swap, and any valid
       sample before it flushes the taps, so a run that lets samples
       through before the swap cannot tell.
     - None in the RTL. The interface's section "Samples" and the plan
       say that a core reset clears the taps. The ``core_reset`` run ends
       with that case on both chains: traffic stops with samples of at
       least 1024 in I and Q in the taps, ``rst_n`` pulses, and each chain
       is loaded and armed with no valid sample, then takes its swap on the
       first valid sample. The copy whose Q taps keep their samples is
       ``tests/cases/mutant_tap_x_q_reset.patch``.
     - ``make bench-taps-test`` (in ``make test``): the RTL passes, and the
       patched copy fails on the first sample after the reset in all four
       partitions, at 7.5 and 6.666 ns. The patched copy built once in
       Verilator, outside ``make``, fails the same way at 6.666 ns. A copy
       that loses the reset of the I taps fails the same way, and copies
       that lose the reset of the envelope or cross-product taps pass
       ``core_reset`` (simulator, 6.666 ns, run by hand). In the RTL a
       tap's envelope and cross product enter only the gain that multiplies
       that tap's own sample, which the reset sets to zero, so no output is
       expected to show them; this is not proved.
   * - R82
     - moderate
     - An uncertainty set on a pin takes the place of the clock's at that
       pin for setup and hold alike. The SRAM clock pins of the partition
       need 0.08 ns for hold (R28), and the setup checks into the SRAMs
       need the clock's 0.22 ns, which the limits ask of every setup check.
     - Both partition SDCs set ``-setup 0.22`` and ``-hold 0.08`` on
       ``*/A_CLK``. The plan's timing budget and the integration notes'
       corner table say so.
     - Run ``sram-setup-1167a50``, the open timer by hand on the final
       netlist of ``dpd_band`` and its slow-corner SPEF: the worst setup
       into an SRAM is +2.090 ns with the 0.22 ns line in the path, and
       reads +2.310 ns from a copy of the SDC that sets only the hold figure
       on those pins, with no uncertainty in the path. Hold into the SRAMs
       keeps its 0.08 ns. ``signoff-1167a50``: SIGNOFF PASS at both levels
       under the release bars, with the partition's layout and views
       byte-equal to release 2.0's. Sign-off's ``sdc`` check passes with
       either SDC, so it does not show this case.
