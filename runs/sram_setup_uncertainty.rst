Setup uncertainty at the SRAM clock pins
========================================

Run ``sram-setup-1167a50`` of the run table, on 2026-12-24. The open
timer (``sta``) read the final netlist of ``dpd_band`` from ``make
final-band`` at commit 1167a50 (DEF sha256 7bdd683c..., release 2.0's),
the slow-corner SPEF of the same build
(``build/dpd_band/final/parasitics/dpd_band_slow.spef``), the kit's slow
cell and SRAM Liberty, and one of three versions of
``constraints/dpd_band_func.sdc``:

* ``new``: the file at 1167a50, with ``-setup 0.22`` and ``-hold 0.08`` on
  ``[get_pins -hierarchical */A_CLK]``;
* ``old``: the file at 77a2783, with ``-hold 0.08`` alone on those pins;
* ``none``: the file at 1167a50 without either pin line.

Each session then ran ``set_propagated_clock [all_clocks]`` and
``report_checks`` with ``-path_delay max`` and ``-path_delay min`` to the
SRAM pins (``-to [get_pins -hierarchical */A_*]``), at three digits.

====  ================================  ======================  =========================
SDC   worst setup into an SRAM (slow)   setup uncertainty line  worst hold into an SRAM
====  ================================  ======================  =========================
new   +2.090 ns, u_sram1 A_WEN          0.220 ns                +0.276 ns, 0.080 ns line
old   +2.310 ns, u_sram1 A_WEN          none in the path        +0.276 ns, 0.080 ns line
none  +2.090 ns, u_sram1 A_WEN          0.220 ns                +0.306 ns, 0.050 ns line
====  ================================  ======================  =========================

With the hold figure alone on the pins, the setup checks into the SRAMs
carry no uncertainty: the pin's setting takes the place of the clock's.
The hold column is the slow corner's; the fast corner's hold into the
SRAMs is in ``make flat-timing``.

Sign-off's timing group (``signoff run signoff/dpd_band.toml --only
timing``) on the same layout passed with either file, the ``sdc`` check
with 22 of 22 items, and gave the same figures (setup +0.242 ns, hold
+0.084 ns): runs ``band-timing-77a2783`` and ``band-timing-1167a50``.
