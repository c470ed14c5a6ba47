..
   ----------------------------------------------------------------------------
   15_release_2_2.rst : release 2.2 built from its RTL with two mends
   ----------------------------------------------------------------------------

==================================================
Run 15: release 2.2, from the RTL, with two mends
==================================================

Release 2.2 mends two faults of release 2.1 in the RTL and is a new full
layout run, from synthesis to the routed database, its views and the full
sign-off. Release 2.1's metal-only edit is not carried over. It was built
twice from clean checkouts with ``make THREADS=12 signoff`` on an AMD EPYC
host with 15 CPUs, first from 40315f5 (1 h 42 min) and then from a8c5b1e,
whose build inputs are the same (1 h 45 min).

Causes and mends
================

**Configuration word lost in a fast reset.** Both configuration receivers
(``dfe_mod_config``, ``dfe_dsp_config``) took a word only when their own
domain was out of reset, while the last-seen flop acknowledged it in reset
too. A CTRL or CANCEL write that ended OKAY just before rst_mod_n or
rst_dsp_n fell therefore reached a domain in reset, was acknowledged and
dropped, and the domain ran on its old copy from the release until the
resend came 2 to 6 hclk cycles later. A CANCEL write of FREEZE 1 left the
taps where they stood, and at 50 or 100 MHz hclk a CTRL write of HOLD 1 let
the filter restart and output while CTRL read held. The receivers now take
every word they acknowledge, and only the synchronized hresetn restores their
copy. The resend is unchanged and repeats the value that the domain holds.

**Runt pulse at the scan_en rise.** The OCC clock gate's SE pin took scan_en
directly, and the clock cell's select took it through
``test_mode & (scan_en | scan_en_sync)`` and the select inverter. No mode
timed the order of the two. Had SE been the faster one, a functional edge
before the select flip would pass the opened gate and be cut short by the
flip. SE is now ``scan_en & scan_en_sync``, so the select takes scan_clk two
or three functional edges before the gate opens, while scan_clk is low. The
fall is as before. The shift SDC bounds the new path from the synchronizer
on the raw clock to the gate's SE pin like the other crossings, with a
comment giving the reason.

Both mends sit in logic that is laid out, so they were made in one new run
on release 2.1's RTL with STATUS BUS_ERROR folded into ``rtl/`` and ``tb/``
as its patches had applied it. ``eco/bus_error`` stays in the tree and runs
at d3b6f13.

Tests
=====

The following table gives the tests that fail on release 2.1's RTL and pass
on release 2.2's. Each was run on both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 2.1's RTL
     - Release 2.2's RTL
   * - Bench ``test=resets``, second part: CANCEL = 0x1 ending OKAY, rst_mod_n
       at ten offsets from -30 to +0.3 ns at 50 MHz hclk, eight at 400 MHz
     - fails at 15,169 ns: TAP0_RE = 0x06e300 after the reset
     - passes
   * - Bench ``test=iq_swap``, third part: HOLD 1 and an IQ_SWAP change
       against rst_dsp_n at six offsets at 50 MHz, three at 400 MHz
     - fails at 15,296 ns: out_valid while the filter is held
     - passes
   * - OCC simulation with 60 ps on select_scan, scan_en swept from 100 ps
       before to 10 ps after a functional rise in 5 ps steps
     - 12 of 23 offsets for each OCC put a 5 to 60 ps runt on the domain
     - no pulse before the first scan_clk rise

An instrumented copy of the bench counted failing offsets on release 2.1's
receivers: 8 of 10 for case A at 50 MHz and 6 of 8 at 400 MHz, and 5 of 6
for each part of case B at 50 MHz. At 400 MHz the resend reached clk_dsp
before the first output of the restart, so case B passed there.

Hand-made mutants 16 and 17 put the drop back into each receiver, and
``scripts/hand_mutants.sh`` caught all 29 (the fifteen of IQ_SWAP, the two
receivers and the twelve of BUS_ERROR, copied from ``eco/bus_error``) in 15
min at three threads. The OCC simulation's new broken copy ``gate_se`` puts
SE back on scan_en and fails in the delayed case, as it must. With the mend
the shortest delay from the scan_en rise to a first scan_clk rise that still
passes whole was 2.18 ns on clk_mod and 2.43 ns on clk_dsp, at the worst
synchronizer phase and without cell delays. The documents ask for four
periods of the slower fast clock (4.1 ns), and an earlier scan_clk pulse is
blocked whole.

The BUS_ERROR proofs now compare main's register file with each mutant
(``make formal``), and the holding-word proof passed on the new receivers.

Closure
=======

Synthesis gives 50,488 cells by sign-off's count (50,453 in release 2.0).
The outline, rows, grid, SRAM and pin places and spare plan are release
2.0's. The following table gives the flow's own figures at each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup clk_mod SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - 3_place
     - 50,458
     - +2.9
     - 
     - 57.6% of the rows (release 2.0: +3.2)
   * - 4_cts
     - 53,470
     - -1.3
     - +27.0 / +11.2
     - 2,079 hold buffers, one endpoint failing (release 2.0: +1.0)
   * - 5_1_grt
     - 53,563
     - +0.7
     - +28.3 / +14.0
     - 0 overflow, 284,290 um of guides, 92 hold buffers
   * - 5_route
     - 
     - +21.1
     - +22.9 / +10.2
     - 0 markers after 4 optimization iterations, 20 min
   * - 6_eco
     - 53,563
     - +21.1
     - +22.9 / +10.2
     - hold met in every mode with 10.2 ps, no repair

Routing left 9,374 markers after the first pass, then 971, 518, 28 and 0,
at a peak of 19.7 GB. The ECO's margin of 8 ps was met in func, shift and
capture, so no hold buffer was added after routing (release 2.0 added two).
The stage digests (``reports/digests.txt``), against which a rebuild can be
compared, are::

   1_synth.v sha256=90e7684b0b577fe3
   3_place   cells=52215 hpwl_um=163977.9 place=1b53eb0b1c5513d6 connect=3a930047a249b9c3
   4_cts     cells=55227 hpwl_um=174421.0 place=120d4c79f2f9eff2 connect=3f4e8903db5c6de7
   5_1_grt   cells=55320 hpwl_um=178257.5 place=217d551e9e2427a3 connect=e7cfe310f92b3078
   5_route   cells=254150 hpwl_um=178257.5 place=9f6c045b41937383 connect=ea791e7a4716035f
   6_final   cells=254150 hpwl_um=178257.5 place=9f6c045b41937383 connect=ea791e7a4716035f wires=a64f308f2666dad8

Sign-off
========

``make THREADS=12 signoff`` in the clean checkout ended with 27 passed and
the record check failing on one of 16 figures, as it must against release
2.0's rows (excepted endpoints 24,489 against 24,521), and
``scripts/own_checks.sh`` passed. From the project's own tree at the final
commit, with the same build, ``signoff run signoff/monal_dfe.toml --record``
ended SIGNOFF PASS with 28 passed and wrote the 14 figures to
``runs/signoff.csv``, and ``--release`` then ended SIGNOFF PASS with 29
passed, the record check comparing 16 figures, and ``signoff/pending``
empty. ``scripts/own_checks.sh`` from that tree, with the new OCC
simulation and its ``gate_se`` broken copy, passed: 47 checks, of which 24
are broken copies that failed as they must.

The second build, in ``/var/cache/monal_dfe_build/run15b/checkout`` at
a8c5b1e, ran ``make THREADS=12 signoff`` with the recorded rows in place.
It ended SIGNOFF PASS with 28 passed, the record check comparing 16 of 16
figures (lock not applicable beside that checkout), and
``scripts/own_checks.sh`` passed. Its stage digests equal the first
build's at every stage. The final database, DEF, netlist, LEF, spare list
and the nine Liberty views are equal byte for byte, the SPEF and the SDC
views differ only in their date lines, and KLayout's comparison of the two
GDS files found them equal.

The following table gives the sign-off slack in ps (setup / hold) of the
release 2.2 run.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - func and capture
     - +21.1 / +22.6
     - +241.6 / +19.5
     - +287.3 / +10.2
   * - shift
     - +385.5 / +28.3
     - +512.4 / +19.5
     - +576.2 / +10.2

The worst setup path at SS is u_canceller.high_sum_i[0] to u_canceller.y_i[10],
the worst hold at FF u_channel.coef_word[6] to an SRAM's wd_in[6], and the
worst shift setup test_occ_sel to u_occ_mod.count[1]. Slew is at most 290.2
ps and load 9.42 fF (FF), static drop 2.13% (14.9 mV), power 61.7 mW on the
workload at TT, and wire 207,617 um with 498,416 vias. Coverage is 99.71% of
lines and 99.66% of branches, and 30 of 30 random mutants and 19 of 20
control mutants were caught. The survivor is the holding word's load held
at 1, which ``tests/formal/holding_word`` proves unobservable.

The own checks read insertion delays at SS of 291.2 ps (clk_mod) and 269.5
ps (clk_dsp), skew of 23.0 and 30.5 ps (FF 28.4 and 27.9), 2.02% SLVT cells,
chains of 850 and 851 (clk_mod), 888 and 889 (clk_dsp) and 281 (hclk, the
BUS_ERROR flop now built in), 39 spare groups with every register within
15.3 um, and scan_en at its last SE pin 1.76 ns after the port.

Against release 2.0
===================

The following table compares the sign-off figures with run 13's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 13)
     - Release 2.2 (run 15)
   * - Setup SS, func and capture
     - +16.6 ps
     - +21.1 ps
   * - Hold SS / TT / FF, func and capture
     - +28.2 / +19.2 / +11.0 ps
     - +22.6 / +19.5 / +10.2 ps
   * - Hold SS / TT / FF, shift
     - +32.6 / +20.6 / +11.8 ps
     - +28.3 / +19.5 / +10.2 ps
   * - Cells synthesized / placed
     - 50,453 / 53,466
     - 50,488 / 53,563
   * - Hold buffers
     - 2,113
     - 2,171
   * - Wire / vias
     - 207,751 um / 496,255
     - 207,617 um / 498,416
   * - Power at TT
     - 61.7 mW
     - 61.7 mW

What failed or went unchecked
=============================

- The LEF abstract was not compared with release 2.0's, whose routed
  database was not rebuilt. Release 2.0's global placement was rebuilt from
  d3b6f13 (``make THREADS=3 global``) instead, and the digest of its DEF
  PINS section equals run 15's at every stage from global placement to the
  final database (``pins=f49adebfa102b3d2``), so the pin names, places and
  layers are release 2.0's. The obstruction shapes were not compared.
- The OCC simulation's figures for the shift entry are from cell models
  without delays. The tester's rule adds margin for clock-to-output, the
  gate's setup and skew between scan_en and scan_clk on the die, which no
  timed check compares.
- The bench's slow-hclk cases sweep chosen offsets, not every phase.
