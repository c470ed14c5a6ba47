..
   ----------------------------------------------------------------------------
   14_bus_error.rst : release 2.1, BUS_ERROR by metal-only change
   ----------------------------------------------------------------------------

=================================================================
Run 14: release 2.1, STATUS BUS_ERROR by a metal-only change
=================================================================

Release 2.1 adds STATUS[2] BUS_ERROR, a sticky flag of every ERROR response,
to release 2.0's signed-off routed database with twelve of its spare cells
and new wiring on M1 to M3. No cell was added, removed, moved or resized,
and every layer from V3 up is release 2.0's. The whole sign-off ended
SIGNOFF PASS with 29 checks passed.

Base
====

Release 2.0 was rebuilt from its release commit 8bd15dd in a clean checkout
with ``build/`` linked to an empty folder, by ``make THREADS=12 signoff``,
on an AMD EPYC host with 15 CPUs (stage logs: ``host: AMD EPYC, 15 cpus,
flags fma avx2``). It took 1 hour 46 minutes with nothing beside it, ended
SIGNOFF PASS (28 passed) and ``scripts/own_checks.sh`` passed. Every stage
digest equals run 13's::

   1_synth.v sha256=402222259914152c
   3_place   cells=52170 place=78ddaf1434838861 connect=b0d870e7ea60b5e7
   4_cts     cells=55161 place=e420d456312a1d0a connect=adf1ef36e5e8f059
   5_1_grt   cells=55221 place=e8a0c5fd9d0db5b1 connect=a95716641e02ad69
   5_route   cells=254256 place=850dc18f7b374e87 connect=3c4c60a5f5baa0ba
   6_final   cells=254253 place=d12fa914fd4c417e connect=58a67915f4f8c95a wires=eb2dffcd51e887ef

The edit reads its net names from this database.

Function
========

The RTL patch (``eco/bus_error/rtl.patch``) sets the flag from ahb_hresp's
own D term, clears it on the FIRST cycle of a word write to STATUS with
ahb_hwdata[2] high, lets the set win, and reads it inside the read data
register's load condition. The patched synthesis has 50,487 cells. The
bench patch keeps a model of the flag that judges every STATUS read of
every run. Its ``+test=bus_error`` run makes 34 kinds of ERROR (every wrong
size on every kind of address, each domain in reset, DECIM = 3, a DECIM
change and a COEF write while running, a port reset falling while an access
waits), reads STATUS after each, checks clears with bit 2 high and low, a
byte write of 0x4, unselected and idle cycles at 0x00C, ahb_hrdata after
ERROR responses and idle cycles, and then resets the block and runs the
reset sequence (hresetn in mid-traffic, each port reset alone, an access in
the first cycle after each). Release 1.1's iq_swap_resets sequence runs
inside ``+test=iq_swap`` in the copy, so that the patched design keeps the
command's twelve runs.

The sign-off run of the final database passed the bench (12 runs), coverage
(99.71% of lines, 99.66% of branches), the random mutants (30 of 30, 19 of
20 control), equiv and rtl against the patched RTL, and gatesim on the 2.1
netlist. The twelve hand-made mutants of ``eco/bus_error/mutants`` were all
caught by ``+test=bus_error``. Five further mutants (the set one edge late,
the set without its second-edge term, the clear without size_ok, the clear
over the set, and both) change nothing that a port shows, and
``tests/formal/bus_error`` proves that with SymbiYosys.

Edit
====

``eco/bus_error/edit.tcl`` takes the group nearest the slave's state,
response and read-data registers, ``spare_g33``, 2.7 um from their centre,
and its hclk leaf from release 2.0's spare list. Every base net that it
reads is checked against the master and pin of its driver, and the script
stops on any difference. The cells, as ``reports/be_1_edit.rpt`` gives
them, are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Spare
     - Role
     - Connections
   * - spare_g33_nand0
     - clear_first_ok
     - A ``u_regs._545_`` (state FIRST), B ``u_regs._703_`` (size_ok)
   * - spare_g33_nor0
     - clear_write
     - A nand0's output, B ``u_regs._3_`` (write, inverted)
   * - spare_g33_nand1
     - clear_data
     - A nor0's output, B ``net2597`` (ahb_hwdata[2] after its input and hold buffers)
   * - spare_g33_oai0
     - keep_reset
     - A1 nand1's output, A2 ``u_regs._484_`` (STATUS select, inverted), B ``u_regs._582_`` (hresetn)
   * - spare_g33_nor1
     - keep_flag
     - A the flag's QN, B oai0's output
   * - spare_g33_ao0
     - flag_next
     - A1 and A2 ``u_regs._407_`` (ahb_hresp's D), B1 and B2 nor1's output
   * - spare_g33_ff0
     - bus_error
     - D ao0's output, CLK ``clknet_4_7_0_ahb_clk_regs``, SE ``net299``, SI ``u_regs._12_``
   * - spare_g33_inv1
     - status_true
     - A ``u_regs._484_``
   * - spare_g33_ao2
     - load_true
     - A1 ``u_regs._708_``, A2 ``u_regs._726_`` (the read load's NAND inputs), B1 and B2 kept tied
   * - spare_g33_ao3
     - read_select
     - A1 inv1's output, A2 ao2's output, B1 and B2 kept tied
   * - spare_g33_inv0
     - flag_true
     - A the flag's QN
   * - spare_g33_ao1
     - read_data
     - A1 ao3's output, A2 inv0's output, B1 and B2 ``u_regs._388_``; drives ahb_hrdata[2]'s D

The flag lies in chain 7 between ``u_regs.word_address[8]`` and
``u_regs.word_address[9]``, whose clock is the same leaf. The AOI22 of the
group was tried first as the read select's NOR, in trials on release 2.0's
5_route database, and left out, because a held M2 wire over its output
pin left no access that the router could use. The used list, ``eco/bus_error/used_spares.txt``, must equal what the
script wires. The other five cells of the group stay tied.

Routing
=======

The layers of each touched net were read from the database before the
edit. Eleven nets only gained pins (the clock leaf, the scan enable, the
hwdata net and eight slave nets), three lost pins (the group's tie net, the
chain link and ahb_hrdata[2]'s old D net), and twelve are new. The clock
leaf, the scan enable, ``u_regs._3_``, ``_407_``, ``_582_``, ``_708_`` and
the tie net have M4 wiring, which is kept.

``eco/bus_error/trim.py`` cuts from the DEF the statements that led only to
lost pins, keeps the wiring that joins the remaining pins, and stops if a
cut would reach V3 or above. The tie net lost 61 of its 156 statements
(M1 to M3) and kept its M4 jog, which still joins the group's buffers. One
of its M2 wires ran from the used flop's SE bar to the unused flop's, so
its end was pulled 45 nm off the used bar. The chain link lost 4 of 18
statements and the old D net all 9.

``eco/bus_error/route.tcl`` reads the trimmed DEF in a scratch session. The
shapes of every other net within 12 um of the edit's pins (167,636 shapes
of 5,053 nets, patches included) become obstructions, and each net that
gained pins is routed from its existing pin nearest the new ones. Global
routing took 25 nets (the tie net is only trimmed), and the detailed router on M1 to M3 gave 94, 41, 13,
5 and then 1 marker per iteration until the 19th, which had 0. It laid 96
um of wire (M1 1, M2 44, M3 50 um) and 218 vias. The routing is spliced
into the DEF, the database is read from it, the dont_touch marks and locked
taps that DEF does not carry are put back, and the router's own check over
the edit's area found 0 markers on the edit's nets.

Three ways of holding the other nets failed before this one, in the same
trials:

- As special wires of their own nets, the router spaced its wires to them
  but missed their patches and the 0.02 um corner spacing, and the check
  of the spliced database found two corner-spacing markers and one
  end-of-line marker. Keep-outs at those places only moved the markers.
- Twice the spacing on the new nets (a non-default rule) left 190 to 350
  markers after 35 iterations, because pins could no longer be reached.
- Held as regular wires, the router refuses nets that are already routed
  (DRT-0415).

The layers of each net before and after (``reports/be_2_layers.rpt``) are
equal for every base net, and the new nets use M1 to M3. The sign-off
frozen check passed all 21 items against release 2.0's final database:
ports, pins, pin order, outline, base layers (every cell, tap and filler in
its place) and the clock tree, with ``spare_g33_ff0`` as the one added
sink, and V3, M4 to M9, V4 to V9 and Pad unchanged. Its figures are 0 cells
added, removed, moved or resized, and 26 nets rerouted (at most 40).

Timing
======

No hold fix was needed. The worst slack per mode and corner is that of
release 2.0 to within 0.05 ps, as the following table from the two sign-off
runs shows (ps, setup / hold).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Release 2.0 (run 13 base rebuild)
     - Release 2.1
     - Worst path (both releases)
   * - func, capture
     - SS
     - +16.6 / +28.2
     - +16.6 / +28.2
     - u_canceller.y_q[0] to u_lms.g_tap[0].delta_re[3]; hold scan_in[5] to u_channel.out_i[2]/SI
   * - func, capture
     - TT
     - +242.7 / +19.2
     - +242.6 / +19.2
     - scan_in[0] to u_halfband2.part_q[1][26]/SI
   * - func, capture
     - FF
     - +287.3 / +11.0
     - +287.2 / +11.0
     - as at TT; hold scan_in[5] to u_channel.out_i[2]/SI
   * - shift
     - SS
     - +389.5 / +32.6
     - +389.5 / +32.6
     - test_occ_sel to u_occ_mod.count[0]
   * - shift
     - TT
     - +521.3 / +20.6
     - +521.3 / +20.6
     - as at SS; hold u_channel.coef_word[4] to coef_word[3]/SI
   * - shift
     - FF
     - +588.3 / +11.8
     - +588.3 / +11.8
     - as at SS; hold u_halfband1.sum_i[15] to u_mod_config.tap_word[30]/SI

The hclk setup slack at SS fell from +497.0 to +473.4 ps (flow report,
``reports/6_final_slack.rpt``). The flag's own paths, from
``eco/bus_error/paths.tcl`` on the final database with its SPEF, are given
in the following table (ps, setup / hold at SS, then FF). The flag reaches
ahb_hrdata[2] through the read data register only, so its read path ends at
that register's D pin.

.. list-table::
   :header-rows: 1

   * - Path
     - func
     - shift
     - capture
   * - ahb_hwdata[2] to the flag (AHB input budget)
     - +880.2 / +133.0, +1031.4 / +59.1
     - +4399.2 / +126.2, +4553.6 / +54.4
     - +4398.8 / +126.6, +4552.5 / +55.2
   * - set, ahb_hresp's D to the flag
     - +610.0 / +157.3, +894.8 / +73.1
     - +4129.0 / +157.3, +4417.0 / +73.1
     - +4128.5 / +157.3, +4415.9 / +73.1
   * - the flag to ahb_hrdata[2]'s D
     - +2216.7 / +126.3, +2327.1 / +49.7
     - +9491.7 / +126.3, +9602.1 / +49.7
     - +9491.7 / +126.3, +9602.1 / +49.7
   * - chain link into the flag's SI
     - +2319.3 / +48.0, +2372.2 / +18.0
     - +9594.3 / +48.0, +9647.2 / +18.0
     - +9594.3 / +48.0, +9647.2 / +18.0
   * - chain link from the flag to the next SI
     - +2295.1 / +75.1, +2362.6 / +28.9
     - +9570.1 / +75.1, +9637.6 / +28.9
     - +9570.1 / +75.1, +9637.6 / +28.9

Sign-off
========

``make THREADS=12 bus-error-signoff SIGNOFF_ARGS=--record`` on the final
database ended::

   SIGNOFF PASS monal_dfe-bus_error: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It wrote its 14 figures to ``runs/signoff.csv``. ``signoff run
signoff/monal_dfe_bus_error.toml --release`` on the same database, with
those rows committed and ``signoff/pending`` empty, ended::

   SIGNOFF PASS monal_dfe-bus_error: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the record check comparing 16 figures. Power is 61.72 mW at TT,
the static drop 2.13% (14.9 mV), the wire length 207,843 um with 496,428
vias, and the DRC deck and LVS are clean.

``scripts/own_checks.sh`` with ``eco/bus_error/used_spares.txt`` then passed
all 49 lines, 25 of them broken copies that failed as they must. The chain
trace and the shift simulation follow chain 7 through ``spare_g33_ff0`` at
place 240 of 281, and the copies with an unlisted spare stitched into chain
4, with the used flop left off its chain, and with a used spare's output
open all failed. Insertion and skew (291.2 / 21.8 ps on clk_mod and 272.2 /
29.0 ps on clk_dsp at SS), the SLVT share (2.02%) and the spare figures are
release 2.0's. ``scripts/lef_compare.py`` found the LEF abstract equal to
release 2.0's in size, pins and obstruction shapes. The file lists the pins
in another order, because the 2.1 database is read from a DEF. The nine
Liberty views give release 2.0's margins to within 0.02 ps except on the
AHB interface, whose setup margin grew by up to 1.48 ps.

Open
====

- The scratch session holds other nets only within 12 um of the edit's
  pins. splice.py stops if new wiring comes within 2 um of that window's
  edge, and none did.
- The router's check of the spliced database runs over the edit's area
  only, and the full-block check is sign-off's routing check.
- The five unobservable mutants rest on the proof, not on the bench.
