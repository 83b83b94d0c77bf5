Thornback-DPD interface
=======================

This is what is seen at the ports and registers of ``thornback_dpd`` and of
its partition ``dpd_band``. The arithmetic and the pipeline are in the
Thornback-DPD specification.

It describes release 2.0, the 150 MHz grade of the block. ``clk`` runs at
6.666 ns, where release 1.5 ran at 7.5 ns (133 MHz). The ports, pins,
outline and abstract are release 1.5's (and 1.3's), and every port behaves
cycle for cycle as in release 1.5: 15 edges from input to output, both
counted, 10 in the partition, ``coef_rdata`` three edges after
``coef_read``, and the register handshake below. Only ID differs, reading
``0x5444_5202``. Release 2.0 also meets the 133 MHz grade: its final layout
is timed flat at 7.5 ns with every figure of that grade (run
``flat-133-2.0``). Release 1.5 stays the 133 MHz product and is rebuilt from
its commit.

Top ports
---------

All sample ports are on ``clk``. ``c`` is the chain (0 or 1) and ``b`` the
band (0 or 1).

==============================  ===  =====  ========  ==============================
Port                            Dir  Width  Edge      Function
==============================  ===  =====  ========  ==============================
``in_chain{c}_valid``           in   1      west      a sample of chain c is present
``in_chain{c}_frame``           in   1      west      frame marker, read with valid
``in_chain{c}_band{b}_i``       in   14     west      sample, in-phase, signed 2^-13
``in_chain{c}_band{b}_q``       in   14     west      sample, quadrature
``out_chain{c}_valid``          out  1      east      valid, on the 14th edge after
                                                          the input's (15 counted both)
``out_chain{c}_frame``          out  1      east      frame marker, 0 when not valid
``out_chain{c}_band{b}_i``      out  14     east      predistorted sample, in-phase
``out_chain{c}_band{b}_q``      out  14     east      predistorted sample, quadrature
``reg_req``                     in   1      south     request, held until acknowledged
``reg_write``                   in   1      south     1 for a write, 0 for a read
``reg_addr``                    in   8      south     register address
``reg_wdata``                   in   32     south     write data
``reg_ack``                     out  1      south     acknowledge
``reg_rdata``                   out  32     south     read data while acknowledged
``clk``                         in   1      south     core clock, 150 MHz
``rst_n``                       in   1      south     core reset, active low, 60 ns
                                                          at least
``reg_clk``                     in   1      south     register port clock, 50 MHz
``reg_rst_n``                   in   1      south     register port reset, active low,
                                                          20 ns at least
``scan_en``                     in   1      south     scan shift enable
``scan_mode``                   in   1      south     scan mode, bypasses resets
``scan_in``                     in   8      south     scan chain inputs
``scan_out``                    out  8      south     scan chain outputs
==============================  ===  =====  ========  ==============================

Input samples are taken at the rising edge of ``clk``, with 3.0 ns of input
delay from the crest-factor block. Outputs carry 3.4 ns of output delay to the
DAC interface. The register port has 10 ns of input and output delay on its
20 ns clock. In the RTL the scan outputs are driven low and the scan inputs
are unread until the chains are stitched in the layout.

In the layout's netlist each ``scan_out`` bit is the last flop of its chain
gated by ``scan_en``, so it is low whenever ``scan_en`` is low, as in the RTL,
and carries the chain only in shift. ``scan_out[0]`` to ``scan_out[6]`` come
from the partitions' own ``scan_out`` pins, which are gated the same way
inside the partition, and ``scan_out[7]`` from the last ``reg_clk`` flop of
chain 7 through the top's own gate. Releases up to 1.4 drove the last flop
straight to the port, so there the bits followed the data in functional
mode.

In shift the tester must change ``scan_en`` between 2.5 and 10 ns after
the rising edge at the ``clk`` pin, and lower it at least one shift period
before a capture edge. From release 2.0 the constraints time ``scan_en``
in shift against that window, counted from the mean clock arrival at the
registers.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The input and output delays count from the mean arrival of ``clk`` at the
block's registers, not from the ``clk`` pin, so the block and its neighbours
must agree on that arrival. The nominal latency from the ``clk`` pin to the
registers is given below for each sign-off corner. The block's clock tree is
held within 0.1 ns of it, and a neighbour must clock its registers on the
sample ports within 0.1 ns of the same figure. The port constraints carry
the sum, 0.2 ns, in both directions: the inputs are timed with 3.2 ns of
input delay and a minimum of -0.2 ns, and the outputs with 3.6 ns of output
delay and a minimum of -0.2 ns. A neighbour built only to the 5.1 ns
insertion limit would not be covered. For example, a DAC interface clocked
2.7 ns later than this block at the slow corner sees the outputs change
about 1 ns after the block's edge, which is before its own edge, and misses
hold.

==============  ===================  ==============
Corner          Nominal latency      Tolerance
==============  ===================  ==============
slow            2.13 ns              0.10 ns
fast            0.87 ns              0.10 ns
==============  ===================  ==============

The figures are the mean late arrival, with derates, over the 8,451
registers of ``clk`` in the flat layout, as ``make clock-insertion``
measures it. They were set from an earlier layout and are held fixed, so
every later tree must land within the tolerance, and the check fails when
one does not. Release 2.0 measures 2.113 ns and 0.933 ns (run
``checks-2.0``), 0.017 ns under and 0.063 ns over the nominal, so 0.083 ns
inside the tolerance at the slow corner and 0.037 ns at the fast one. The
tree's fast corner runs relatively slower than the nominals assume (a ratio
of 0.44 against 0.41), because its wires keep 0.78 of their slow delay at
the fast corner where its cells keep 0.39. That leaves at most about 0.045
ns inside at both corners, and the closing stage aims the mean for it
(``runs/release_2_0.rst``, "The clock tree and its ratio"). In release 2.0
the top's own registers arrive at 2.188 and 0.969 ns, and the partitions'
registers at 2.080 and 0.917 ns (``make clock-breakdown``, run
``breakdown-2.0``). Release 1.5 measured 2.089 ns and 0.962 ns (run
``checks-1.5``), 0.008 ns inside at the fast corner, and releases 1.4 and
1.3 2.100 / 0.949 ns and 2.102 / 0.950 ns.
Sign-off's clock check, on its own extraction, finds every register on a
functional port path within 0.080 ns of the mean in release 2.0 (0.052 ns
in release 1.5, 0.114 ns in release 1.3), against its limit of 0.5 ns, and
sign-off times the port paths with the real arrivals. Release 1.2 measured
2.135 and 0.941 ns. Releases 1.0 and 1.1 missed the nominal on wires
extracted with the technology LEF's via resistance (2.268 / 1.018 ns and
2.389 / 1.021 ns, run ``breakdown-1.1``).

The register port's budgets count from the mean arrival of ``reg_clk`` at
the block's registers in the same way. Its 78 registers see ``reg_clk``
0.465 to 0.469 ns after the pin at the slow corner and 0.205 to 0.209 ns at
the fast one (``make clock-insertion``, run ``checks-2.0-b``). The maximum
delays of 10 ns leave that latency no weight, but the minimum delays are 0
ns on ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``
and ``reg_rdata``. Sign-off therefore assumes that the requester clocks its
registers on these ports at the same moment as the block's, no earlier for
what it sends and no later for what it takes. ``reg_clk`` has no nominal or
tolerance for a neighbour to match, so integration closes hold on this port
with the timing models, whose clock tree paths carry the block's ``reg_clk``
arrival. For example, at the fast corner ``reg_ack`` changes 0.39 to 0.46 ns
after the pin's edge (flat timing in ``handoff-check``, run
``handoff-2.0-b``), so a requester whose ``reg_clk`` arrives 1 ns after that
edge, with little wire between the blocks, takes the new ``reg_ack`` a cycle
early.

Samples
~~~~~~~

A chain presents a sample of both bands when its valid is 1, at up to 15
valid cycles in 16. Each chain must leave at least one cycle without a valid
sample in every 16 consecutive cycles, because coefficient accesses are
served in those gaps. The result appears on the 14th rising edge after the
edge that takes the sample (15 edges, both counted), with its valid and
frame marker. On a cycle without valid, and on every cycle while the chain's
loaded flag is clear, the data outputs are zero. ``out_frame`` is 0 whenever
``out_valid`` is 0.

A core reset clears every partition's memory tap: the first sample taken
after the reset is predistorted as if the valid sample before it had been
zero. This shows at the outputs only where the chain's first swap after the
reset is taken on that first sample, since the data outputs are zero until
the first swap.

Partition ports
---------------

All ports are on ``clk``. The west edge carries all inputs and ``coef_rdata``
and the scan ports, the east edge the sample outputs.

=========================  ===  =====  ==========================================
Port                       Dir  Width  Function
=========================  ===  =====  ==========================================
``clk``                    in   1      clock
``rst_n``                  in   1      reset, active low, released synchronously
``in_valid``               in   1      a sample is present
``in_frame``               in   1      frame marker
``in_bank``                in   1      bank of this sample
``in_region``              in   7      region of this sample
``in_i``, ``in_q``         in   14     sample
``in_own_envelope``        in   14     envelope of this band
``in_other_envelope``      in   14     envelope of the chain's other band
``coef_write``             in   1      write one coefficient (only with in_valid 0)
``coef_read``              in   1      read one coefficient (only with in_valid 0)
``coef_address``           in   8      {bank, region}
``coef_index``             in   3      coefficient index, 0 to 5 (to 7 at depth 3)
``coef_wdata``             in   24     {I[11:0], Q[11:0]}
``coef_rdata``             out  24     read data, 3 edges after coef_read is taken
``scan_en``                in   1      scan shift enable
``scan_in``                in   2      scan chain inputs
``scan_out``               out  2      scan chain outputs
``out_valid``              out  1      valid, on the 9th edge after the input
                                         register's (10 counted both)
``out_frame``              out  1      frame marker
``out_i``, ``out_q``       out  14     predistorted sample
=========================  ===  =====  ==========================================

The partition takes ``coef_write`` and ``coef_read`` only on a cycle whose
``in_valid`` is 0, and the loader never drives them otherwise. A read
presents the selected half word on ``coef_rdata`` from the third rising edge
after the edge that takes ``coef_read``, and holds it until the next read.

The partition is hardened alone against a fixed split of the cycle at its
ports, counted from the mean arrival of ``clk`` at its registers. Every
input may arrive up to 3.0 ns after that edge, and every output must be
ready 4.0 ns before the next one, with no minimum delay on either side. At
6.666 ns that leaves the partition 3.666 ns after its inputs and 2.666 ns
before its outputs. The top's side of the split is the longer wire, and it
keeps the same time at both grades. The loader's bus runs up to
3.3 mm to the north partition, and the outputs still cross the east strip
or, for ``coef_rdata``, run back to the loader. The top is timed with
the partition's own timing views, and flat through both levels, so each
path across the boundary is also judged whole.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read as 0
and ignore writes, and CONTROL, which is write-only, reads as 0. Bits not
listed read as 0. Partition p is chain p / 2, band p % 2.

=======  ==========  ======  ==============  ===================================
Address  Name        Access  Reset           Fields
=======  ==========  ======  ==============  ===================================
0x00     ID          RO      0x5444_5202     identifier, [11:8] the base
                                             revision, [7:4] the metal
                                             revision, [3:0] the depth
0x01     CONTROL     WO      0               [0] arm chain 0, [1] arm chain 1,
                                             [4] disarm chain 0, [5] disarm
                                             chain 1
0x02     STATUS      RO/W1C  0x0001_0000     [1:0] armed, [5:4] active bank,
                                             [9:8] loaded, [13:12] sticky error,
                                             [16] reset seen (both sticky,
                                             write 1 to clear)
0x03     COEF_ADDR   RW      0               [6:0] region, [10:8] index,
                                             [13:12] partition
0x04     COEF_DATA   RW      none            [23:12] I, [11:0] Q of the
                                             shadow coefficient at COEF_ADDR
0x20+j   THRESH00    RW      0               chain 0 band 0 threshold j+1,
                                             j = 0 .. 14, [13:0]
0x30+j   THRESH01    RW      0               chain 0 band 1 threshold j+1,
                                             j = 0 .. 6, [13:0]
0x40+j   THRESH10    RW      0               chain 1 band 0 threshold j+1,
                                             j = 0 .. 14, [13:0]
0x50+j   THRESH11    RW      0               chain 1 band 1 threshold j+1,
                                             j = 0 .. 6, [13:0]
=======  ==========  ======  ==============  ===================================

Every register is at most 24 bits wide. Bit 31 of ``reg_rdata`` is set only
in the acknowledge of an access that failed: one that a core reset cut off,
or a write refused while the reset-seen bit is set (see the handshake
below).

Threshold registers read and write the shadow bank of their chain. A write
to COEF_DATA stores the coefficient in the shadow bank of the addressed
partition's chain, and a read returns it from there. Either access then
advances COEF_ADDR: the index counts up to the last coefficient (5 at depth
2), then returns to 0 and the region counts up, and region 127 wraps to 0
within the same partition. An index of 6 or 7 at depth 2 names no
coefficient. A write there changes no coefficient and sets the chain's error
bit, a read returns 0 and sets nothing, and after either the address
advances to index 0 of the next region.

A CONTROL write with an arm bit sets that chain's armed flag, and one with a
disarm bit clears it. Where both bits of one chain are set, disarm wins. The
STATUS error bit of a chain is set by a coefficient or threshold write to
that chain while its swap is armed. Such a write changes nothing else and
does not advance COEF_ADDR. The bit is also set by a coefficient write to an
absent index of an unarmed chain, which is acknowledged and advances
COEF_ADDR, so software tells the two causes apart by reading COEF_ADDR.

ID [31:12] is the block's identifier, ``0x54445`` in every release. Up to
release 1.4 this document gave the identifier as [31:8] (``0x544450``).
From release 1.5 bits [11:8] hold the base revision, so software that tells
the block by its identifier must compare [31:12] only.

The base revision counts releases on new base layers from release 1.5 on,
and is 0 in every release before it. The metal revision counts metal-only
changes made on one set of base layers, and starts again at 0 with each new
base revision. A layout that is rebuilt but not released takes neither.
Each field holds 0 to 15, and a 16th release of either kind needs a new
identifier. Releases 1.0 to 1.3 read the same ID and behave the same at the
registers.

=======  =============  ==============  ===============
Release  Base revision  Metal revision  ID (depth 2)
=======  =============  ==============  ===============
1.0-1.3  0              0               ``0x5444_5002``
1.4      0              1               ``0x5444_5012``
1.5      1              0               ``0x5444_5102``
2.0      2              0               ``0x5444_5202``
=======  =============  ==============  ===============

Handshake
---------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
holds all four until ``reg_ack`` rises. It then drops ``reg_req``, and the
port drops ``reg_ack`` one cycle later. For a read, ``reg_rdata`` holds the
data while ``reg_ack`` is high, and it is 0 at all other times.

Inside, the register side copies the fields into holding registers and raises
its own request, which crosses into the core through a ``sync_2ff``. The core
copies the fields, performs the access and raises its acknowledge, which
crosses back through another ``sync_2ff``. The register side then raises
``reg_ack`` and drops its request, and the core drops its acknowledge once it
sees the request low. The register side raises no new request until it sees
the core's acknowledge low. The holding registers have no reset and are
loaded only when a new request is raised, and the core's read data has no
reset either, so neither reset can change a field or a read word while the
other side may still copy it.

Coefficient accesses (COEF_DATA) wait in the core for a cycle without a
valid sample in the addressed partition's chain, and the access reaches the
partition together with that gap. The other chain's samples do not matter,
so the two chains' gaps need not coincide. Every other register is served in
the cycle after the core takes the request, with no wait for a gap.

Access times count ``reg_clk`` edges after a reference edge. That is the
edge that first sees ``reg_req`` high or, if later, the third edge after
the one at which ``reg_ack`` fell, since until then the core may still be
dropping its acknowledge of the previous access. ``reg_ack`` is high after
the fourth edge after the reference edge at the latest for a register, and
after the twelfth for a coefficient while the chain keeps to the gap rule
above. On an idle port a register access takes exactly four. A write
refused while the reset-seen bit is set has ``reg_ack`` high after the
first edge after the reference edge at the latest. Counted from the edge
that first sees the request instead, a requester that raises ``reg_req``
as soon as ``reg_ack`` falls can wait two edges more, so an ID read raised
then can take six.

Core reset and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register side watches the core's synchronized reset through a
``reset_sync`` in its own domain. When the core reset is asserted, the
register side drops its request to the core at once, without waiting for a
``reg_clk`` edge, so the core never sees a request from before its reset
after the reset ends.

The register side takes a request at the edge that first sees ``reg_req``,
or up to two edges later while the previous acknowledge clears. A request
that the register side has taken ends as failed if it sees the core reset
before the core's acknowledge. ``reg_ack`` is then high after the fifth
``reg_clk`` edge after the core leaves reset, with ``reg_rdata`` at
``0x8000_0000``, for a read or a write alike. Bit 31 of ``reg_rdata`` is set
only in such an acknowledge. A failed access has no effect that survives the
reset: anything the core did for it is cleared by the reset, or lies in an
SRAM whose contents are undefined after a core reset. An access whose
acknowledge reached the register side first completes normally.

A request not yet taken when the register side sees the core reset waits as
a new one does, and is taken at the fifth ``reg_clk`` edge after the core
leaves reset at the earliest. The register side sees a core reset up to
three ``reg_clk`` edges after ``rst_n`` falls, so ``rst_n`` must be held low
for at least 60 ns (three ``reg_clk`` periods). After a shorter pulse, a
request raised in the first cycles after the pin rises can be taken before
the register side has seen the reset, and it then ends as failed.

Either reset sets the reset-seen bit of STATUS (bit 16), which stays set
until software writes 1 to it. While it is set the port performs reads and
STATUS writes only. Every other write is acknowledged as failed (bit 31) and
has no effect. The port answers such a write without the core, so
``reg_ack`` is high after the first edge after the reference edge at the
latest (see "Handshake"). After power-up, and whenever a read of STATUS
shows the bit, software must clear it and then load both banks of each chain
in full, since a core reset returns the thresholds, the bank pointers and
COEF_ADDR to their reset values and leaves the SRAM contents undefined. A
loading sequence that a core reset interrupts therefore cannot arm a half-
written set: its next write fails.

``reg_rst_n`` alone leaves the core's state as it is: the thresholds, the
coefficients, COEF_ADDR, the error bits, the armed swaps and the bank
pointers keep their values. The requester is reset with the register side.
``reg_req`` must be low while ``reg_rst_n`` is asserted, and a request that
``reg_rst_n`` cut off is not raised again by itself. Such an access was
performed once or not at all, and software finds out which by reading back
the register, or COEF_ADDR for a coefficient access.

Where requests meet
-------------------

=================================================  =================================
Case                                               Outcome
=================================================  =================================
Coefficient write or read-back against valid       Samples always go first. The
samples                                            access waits for the chain's next
                                                   gap and never delays or changes
                                                   a sample.
Coefficient or threshold write while the chain's   Acknowledged without effect,
swap is armed                                      the chain's error bit is set,
                                                   COEF_ADDR does not advance.
Coefficient write to an absent index while the     As any write while armed:
chain's swap is armed                              acknowledged without effect,
                                                   the error bit is set, and
                                                   COEF_ADDR does not advance.
Coefficient write to an absent index that meets    The order is free, and the
the marked sample that takes its chain's swap      error bit is set either way.
                                                   The core refuses the write if
                                                   the chain is armed in the
                                                   cycle that serves it, the
                                                   cycle the swap is taken
                                                   included, and otherwise
                                                   performs it. That cycle
                                                   depends on where the request
                                                   crosses into ``clk``, so it
                                                   cannot be placed against the
                                                   swap from the ports. A refused
                                                   write leaves COEF_ADDR, and
                                                   the chain stays armed until
                                                   the swap. A performed one
                                                   advances COEF_ADDR by one and
                                                   changes no coefficient, so
                                                   COEF_ADDR shows which
                                                   happened. Moved later against
                                                   the marker, a write can turn
                                                   from refused to performed,
                                                   never back.
Coefficient read-back, threshold read, or a        The order is free. The core
write to a present index, that meets the marked    serves each in one ``clk``
sample taking its chain's swap                     cycle, which cannot be placed
                                                   against the marker from the
                                                   ports. A read returns the
                                                   shadow bank of that cycle,
                                                   either the set about to go
                                                   live or the set it replaced.
                                                   A write served while the
                                                   chain is armed, the swap's
                                                   cycle included, is refused
                                                   and sets the error bit. One
                                                   served after the swap is
                                                   performed into the new
                                                   shadow bank and advances
                                                   COEF_ADDR.
Arm written in the same cycle as a marked sample   The arm takes effect from the
reaches the quantizer stage                        next cycle. That sample does not
                                                   swap; the next marked one does.
Arm written in the same cycle as a swap is taken   The swap is taken, and the
(the chain was already armed)                      chain stays armed for the next
                                                   marked sample.
Disarm written in the same cycle as a swap is      The swap is taken, and the
taken                                              disarm has nothing left to clear.
A swap and a coefficient or threshold write in     Cannot happen: a swap needs the
the same cycle                                     chain armed, and such a write
                                                   is then refused.
STATUS error clear in the same cycle as an error   Cannot happen: the port serves
is set                                             one access at a time.
``rst_n`` while a request is in flight             The request is withdrawn from
                                                   the core at once and ends as
                                                   failed (``reg_rdata`` bit 31
                                                   set) once the core is out of
                                                   reset. The core never performs
                                                   it after the reset. A swap it
                                                   would have armed stays
                                                   unarmed, and the outputs stay
                                                   zero until software loads and
                                                   swaps again.
``reg_rst_n`` while a request is in flight         The register side drops its
                                                   request and ``reg_ack``. The
                                                   core performs the access, with
                                                   the fields as sent, only if it
                                                   reaches the access before it
                                                   sees the request low (two
                                                   ``clk`` edges); otherwise it
                                                   drops it. A coefficient access
                                                   still waiting for a gap by then
                                                   is never performed, and a write
                                                   to an absent index sets the
                                                   error bit only together with
                                                   its COEF_ADDR advance. A
                                                   write that reaches the core
                                                   while its chain is armed is
                                                   refused and sets the bit, as
                                                   without the reset. One
                                                   already performed stays done,
                                                   and its acknowledge is
                                                   withdrawn once the core sees
                                                   the request low.
A request in the first cycle after ``rst_n``       After a pulse of 60 ns or more:
rises                                              held until the register side
                                                   sees the core out of reset,
                                                   then performed normally if it
                                                   is a read or a STATUS write;
                                                   other writes fail until the
                                                   reset-seen bit is cleared. The
                                                   core leaves reset at the second
                                                   ``clk`` edge after the pin
                                                   rises, and the register side
                                                   takes requests from the fifth
                                                   ``reg_clk`` edge after that.
                                                   After a shorter pulse it may
                                                   end as failed instead.
A request in the first cycle after ``reg_rst_n``   Held by the port. It is taken
rises                                              at the fifth ``reg_clk`` edge
                                                   after the pin rises at the
                                                   earliest, once the core's
                                                   acknowledge is seen low. The
                                                   reset-seen bit is set, so only
                                                   a read or a STATUS write is
                                                   performed.
Write while the reset-seen bit is set              Acknowledged as failed (bit 31)
                                                   without reaching the core,
                                                   except a write to STATUS.
Coefficient access to one chain while the other    Served in the addressed chain's
chain has no gap                                   own gap. The chains' gaps may
                                                   fall in different cycles.
Disarm while a marked sample reaches the           Decided in one ``clk`` cycle
quantizer stage                                    at the quantizer stage. A marked
                                                   sample there in the cycle the
                                                   disarm is served, or earlier,
                                                   takes the swap, and the disarm
                                                   finds nothing left to clear.
                                                   A later one does not swap.
                                                   STATUS shows which happened
                                                   (see below).
Samples in the first cycles after ``rst_n``        Samples presented before the
rises                                              third rising edge after the pin
                                                   rises are not taken. From then
                                                   on, valid and frame pass as
                                                   usual, with zero data until the
                                                   chain's first swap.
=================================================  =================================

While the core is in reset the port acknowledges nothing new, and the sample
outputs are held at zero. While the register side is in reset ``reg_ack`` is
0 and no request is taken.

Replacing an armed set
~~~~~~~~~~~~~~~~~~~~~~

A disarm can meet the frame marker that takes the swap, and its acknowledge
looks the same either way. After a disarm, software must therefore read
STATUS before it writes the shadow bank again. If the chain's active bank
(STATUS bits 5:4) is still the one that was active when the swap was armed,
the disarm won, and the corrected set can be written to the shadow bank and
armed again. If the active bank has changed, the swap was taken: the armed
set is now live, and the shadow bank holds the set it replaced.

For example, chain 0 runs on bank 0, and a new set waits in bank 1 with the
swap armed. Software finds one wrong coefficient and disarms. If STATUS then
shows bank 0 active, the one coefficient is corrected in the shadow bank
(bank 1) and the swap armed again. If STATUS shows bank 1 active, the set
with the wrong coefficient is already live and bank 0 holds the old set, so
the whole corrected set is written to the shadow bank (now bank 0) before
arming again.
