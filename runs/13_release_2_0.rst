..
   ----------------------------------------------------------------------------
   13_release_2_0.rst : release 2.0 built from its RTL, with spare cells
   ----------------------------------------------------------------------------

==================================================
Run 13: release 2.0, from the RTL, with spare cells
==================================================

Release 2.0 is the next tape-out database. It has release 1.1's IQ_SWAP in
the RTL, holds release 1.x's outline, and carries spare cell groups so that
a later change can be made in the metal layers alone. It was built twice
from clean checkouts, through synthesis, placement, the tree, routing, the
hold ECO, GDS, views, the full sign-off and the own checks.

Fold-in
=======

The IQ_SWAP lines of release 1.1's patches went into ``rtl/``, ``model/``,
``tb/`` and ``design.json`` as the ECO had applied them (commit 3ccff74), and
``eco/iq_swap`` left main. Release 1.1 stays buildable from e3f73dd
(``make iq-swap-signoff``) and release 1.0.1 from fc40860 (``make
signoff``). Synthesis gives 50,453 cells, the count of release 1.1's patched
synthesis, and the equivalence check of the sign-off run passed. The fifteen
hand-made mutants of the IQ_SWAP logic are patches of the RTL
(``tests/cases/mutants``), and ``scripts/hand_mutants.sh`` caught all 15.

The control mutant that survives in release 1.1 and here (the holding word's
load held at 1, 19 of 20 control mutants caught) is now proved
unobservable. ``tests/formal/holding_word`` sets the built and the mutated
register file and clk_dsp receiver side by side from independent power-up
states, with shared AHB inputs, any order of the three resets, 2 to 4
clk_dsp edges per hclk period and synchronizers that may resolve one edge
late, and ABC PDR proves that no output, crossing or configuration word
differs after power-up. A cover run reaches the state in which the two
holding words differ, and three broken copies (no load on the resend,
clk_dsp as slow as hclk, hresetn changing in the last clk_dsp period before
its hclk edge) end in counterexamples. CI runs all four.

Each synchronizer's input now arrives 0.4 ns late in simulation
(``wire #0.4``), so a change within 0.4 ns of a destination edge is taken
one edge later. Synthesis reads the same netlist (1_synth.v byte for byte
equal with and without the delay). test=iq_swap aims 24 CTRL writes at edges
3 to 5 of the IQ_SWAP window, and on edge 4 it saw the old setting 5 times
and the new one 8 times (seed 1), so both sides of that window are now
exercised. Which side a transfer takes follows from the clock phases that
the bench seeds, not from a per-instance random draw.

Outline
=======

The die is set to release 1.x's 146.016 x 116.910 um (17,070.7 um2, notch
58.428 x 41.040 um), so the rows, power grid, SRAM places and pin places are
those of release 1.x. The floorplan log reads::

   netlist area 7492.1 um2 in a core of 14109.6 um2: starting utilization 53.1%

With the spares, taps, repair buffers and the tree, the rows are 57.6% full
after placement and 60.0% after the tree, global route and the final stage
(``reports/*_size.rpt``). The LEF abstract's comparison with release 1.1's
is given under Views.

Spare cells
===========

``flow/lib/spares.tcl`` plans 39 groups on a staggered lattice (34 x 17 um),
moved clear of the SRAM halos, the hold-buffer bands, the clock-root corner
and the notch, and filled where the core lies farther than 18 um from a
group. Each group holds two SDFHx1, four AO22x1, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI21x1, two INVx1, two BUFx2 and a TIELOx1 that ties every
input, the flops' clock pins included. The groups are created after global
placement and stitching and legalized with the rest. The combinational
spares and ties are dont_touch, and the flops stay free for the tree
builder. The figures of the final database are given in the following table
(``scripts/check_spares.tcl`` in the own checks, and a count of the
database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
   * - Groups / cells / area
     - 39 / 663 / 83.6 um2 (1.1% of the cell area)
   * - Worst cell offset from its planned footprint
     - 2.48 um (limit 4)
   * - Worst register distance to a group (Manhattan)
     - 15.3 um (limit 20), 0 of 6,429 registers beyond
   * - Worst nearest ungated leaf net, clk_mod
     - 81.2 um (spare_g25, south-east corner)
   * - Worst nearest ungated leaf net, clk_dsp
     - 73.2 um (spare_g05, west edge)
   * - Worst nearest ungated leaf net, hclk
     - 170.4 um (spare_g25)

The spare check passed on the tree's and the final database, and its five
broken copies (missing cell, spare in chain 4, untied input, register 25 um
from every group, used spare with an open output) failed. ``make`` writes
the spare list ``views/monal_dfe_spares.txt``.

Mirroring
=========

The kit's mirroring pass collects nets from a hash map keyed by object
address and sorts them with an unstable sort, so nets of equal length were
flipped in address order, which follows the checkout path's length.
``flow/lib/mirror.tcl`` runs the same greedy pass with the nets ordered by
length and then by name. On release 1.0.1's legalized placement it flipped
as many cells as the tool (13,838) to the same wire length (165,313.8 to
162,275.1 um). The two builds below, at paths of 38 and 46 characters, gave
equal databases at every stage.

Closure
=======

Both builds ran ``make THREADS=12`` on a host whose stage logs read
``AMD EPYC, 15 cpus, flags fma avx2``. The first stages met timing as they
went, and the hold ECO added two buffers, as given in the following table
(flow reports, SS setup with estimated or extracted wires, hold margins of
14 ps in the flow and 8 ps in the ECO).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup clk_mod SS (ps)
     - Hold SS / FF (ps)
     - Notes
   * - 3_place
     - 50,413
     - +3.2
     - 
     - 663 spares included, 57.6% of the rows
   * - 4_cts
     - 53,404
     - +1.0
     - +27.5 / 
     - 2,054 hold buffers
   * - 5_1_grt
     - 53,464
     - +0.1
     - +20.2 / +12.7
     - 0 overflow, 284,072 um of guides
   * - 5_route
     - 
     - +16.6
     - +3.6 / +0.1 (func)
     - 0 markers after 7 iterations, 55 min
   * - 6_eco
     - 53,466
     - +16.6
     - +28.7 / +11.5
     - one hold buffer in func, one in shift, 2,113 in all

Routing left 9,289 markers after the first iteration, 7 after the fourth
and none after the seventh, at a peak of 19.8 GB. On the routed wires two
scan input paths fell under the ECO's 8 ps margin at FF. The func round
found one endpoint at +0.1 ps and the shift round one at +3.2 ps, and each
inserted one hold buffer. The capture round found +11.3 ps and routed the
two buffers (6.8 minutes, no marker), which the extracted check then
confirmed::

   mode     state   corner check      wns_ps
   func     6_eco   ff     hold         11.5
   shift    6_eco   ff     hold         11.8
   capture  6_eco   ff     hold         11.5

Sign-off
========

The first build, a clean checkout of e25760a at
``/var/cache/monal_dfe_build/a7/checkout``, ran ``make THREADS=12 signoff
SIGNOFF_ARGS=--record``. The sign-off ended as follows, and
``scripts/own_checks.sh`` then passed, every must-fail copy failing::

   PASS  slack        63 of 63 items passed, 173 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  drc          3 of 3 items passed, 597 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS monal_dfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release build, a clean checkout at ``/var/cache/monal_dfe_build/
release7_b/checkout`` (46 characters against the first build's 38), ran
``make THREADS=12`` through the views at e25760a beside the first build, was
moved to 0943082, which adds only the recorded rows of ``runs/signoff.csv``,
and then ran ``make THREADS=12 signoff``, which rebuilt nothing. It ended
SIGNOFF PASS with 28 passed, the record check comparing 16 figures with the
first build's rows, and ``scripts/own_checks.sh`` passed. ``signoff run
signoff/monal_dfe.toml --release`` on the same build then ended SIGNOFF PASS
with 28 passed, record included, and ``signoff/pending`` was empty.

The two builds' digests are equal at every stage (``reports/digests.txt``)::

   1_synth.v sha256=402222259914152c
   3_place   cells=52170 hpwl_um=163780.4 place=78ddaf1434838861 connect=b0d870e7ea60b5e7
   4_cts     cells=55161 hpwl_um=174347.4 place=e420d456312a1d0a connect=adf1ef36e5e8f059
   5_1_grt   cells=55221 hpwl_um=178028.4 place=e8a0c5fd9d0db5b1 connect=a95716641e02ad69
   5_route   cells=254256 hpwl_um=178028.4 place=850dc18f7b374e87 connect=3c4c60a5f5baa0ba
   6_final   cells=254253 hpwl_um=178033.4 place=d12fa914fd4c417e connect=58a67915f4f8c95a wires=eb2dffcd51e887ef

The database files are equal byte for byte up to the clock tree, which the
mirroring fix gave. From global route on they differ in 213 to 470 bytes of
internal object numbering, while placement, pins, connectivity and wires,
the DEF, the netlist, the LEF and the nine Liberty views are equal, and the
SPEF and SDC files differ only in their date lines. The GDS files hold the
same records apart from the library and cell dates. The cause of the
numbering difference in the database files was not found.

Views
=====

The Liberty views are written underated, one session a mode and corner,
with inputs at the transition of the specified BUFx4 driver and its wire.
``scripts/check_liberty.tcl`` compared every arc, clock-to-output and
output transition tables included, with the block's own timing and passed
for all nine views, and its four broken copies failed. It then timed the
block at the sign-off's derates and wrote how far that lies from each view.
The worst of each interface over the nine views is given in the following
table (ps, positive where the derated block is later than the view, or
earlier on early arcs), from ``reports/view_margin_*.txt``.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup
     - Hold
     - Clock to output, late / early
     - Output transition
     - Clock tree, late
   * - mod
     - +24.7
     - +25.1
     - 
     - 
     - +14.4
   * - out
     - 
     - 
     - +23.4 / +42.3
     - +1.9
     - +13.1
   * - ahb
     - +40.1
     - +33.8
     - +19.7 / +39.3
     - +1.7
     - +9.5
   * - reset
     - +53.4
     - 
     - 
     - 
     - 
   * - test
     - +88.5
     - +32.8
     - +24.5 / +43.0
     - +1.1
     - +16.2

Every figure is positive, so the derated block is never better than its
view, and the chip adds these amounts (about 5% of each arc, the OCV that
the views leave out) when it times against them. The largest figures are at
SS, most in the shift mode, and the smallest at FF (+10.0 to +22.0 ps on the setup, hold and output
arcs). The early clock-to-output figures mean that a view's
clock-to-output arc used for the chip's hold check is up to 43 ps later
than the derated block's earliest output, so the chip's hold check on the
block's outputs must subtract that amount.

Release 1.1's LEF was rebuilt for the comparison from its own commit,
e3f73dd (release 1.0.1 to its final database, then ``make iq-swap``'s edit,
repair and route, on the same host). Its release 1.0.1 stages gave the
digests that run 12 recorded, the clock tree's mirroring aside (place digest
8e6eb679f953a070, a third variant), and its final database run 12's
(f73ccef744d591c4, wires 36748e74a8038bd9). ``scripts/lef_compare.py``
then found release 2.0's abstract equal to release 1.1's::

   macro monal_dfe: size 146.016 x 116.91 um, 163 pins, 16 obstruction shapes
   PASS: size, pins and obstructions equal

and its broken copy, with one pin shape moved by one track, failed. The two
LEF files are also byte for byte equal.

Against release 1.1
===================

The figures of release 2.0 are given beside release 1.1's (run 12) in the
following table, from the sign-off reports and the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 12)
     - Release 2.0 (run 13)
   * - Cells synthesized / placed
     - 50,453 (patched RTL) / 52,691
     - 50,453 / 53,466 (663 spares)
   * - Setup func and capture, SS / TT / FF (ps)
     - +18.2 / +239.3 / +285.6
     - +16.6 / +242.7 / +287.3
   * - Worst setup path, func and capture at SS
     - u_canceller.high_carry_i[0] to y_i[2]
     - u_canceller.y_q[0] to u_lms.g_tap[0].delta_re[3]
   * - Setup shift, SS / TT / FF (ps)
     - +387.6 / +519.2 / +586.8
     - +389.5 / +521.3 / +588.3 (test_occ_sel to u_occ_mod.count[0])
   * - Hold func and capture, SS / TT / FF (ps)
     - +22.5 / +18.4 / +11.9
     - +28.2 / +19.2 / +11.0 (scan_in[5] to u_channel.out_i[2]/SI)
   * - Hold shift, SS / TT / FF (ps)
     - +27.2 / +18.4 / +11.9
     - +32.6 / +20.6 / +11.8 (FF: u_halfband1.sum_i[15] to u_mod_config.tap_word[30]/SI)
   * - Worst slew SS / FF, capacitance FF
     - 286.3 / 287.0 ps, 12.68 fF
     - 255.9 / 261.9 ps, 9.82 fF
   * - Insertion / skew at SS, clk_mod
     - 290.0 / 21.4 ps
     - 291.2 / 21.8 ps
   * - Insertion / skew at SS, clk_dsp
     - 273.4 / 31.0 ps
     - 272.2 / 29.0 ps
   * - Insertion / skew at FF, clk_mod / clk_dsp
     - 185.1 / 27.7, 169.5 / 23.8 ps
     - 185.4 / 27.4, 170.1 / 23.0 ps
   * - SLVT share
     - 2.01%
     - 2.02%
   * - Power (workload, TT) / IR drop
     - 61.64 mW / 2.12%
     - 61.72 mW / 2.13% (14.9 mV)
   * - Wire length / vias
     - 205,854 um / 493,749
     - 207,751 um / 496,255
   * - Cell area / die area
     - 7,622.7 / 17,070.7 um2
     - 7,716.7 / 17,070.7 um2
   * - Chains
     - 850, 851 x 3, 889, 888, 889, 280
     - 850, 851 x 3, 888, 889, 889, 280

Release 2.0 is a new placement and route, so its worst paths are others than
release 1.1's. It has 775 more cells, of which 663 are spares, and the rest
are the tree, repair and hold buffers of a new build.

What failed or went unchecked
=============================

- The database files of the two builds are not byte for byte equal from
  global route on (see Sign-off), although every digest and hand-off view
  is.
- Which side of a crossing window a transfer takes in simulation follows
  from the seeded clock phases and the fixed 0.4 ns delay, not from a random
  draw at each synchronizer, and only the IQ_SWAP window's edge 4 is counted.
  The gate-level simulations see no such delay.
- The holding-word proof assumes 2 to 4 clk_dsp edges per hclk period,
  which holds from an hclk of about 250 MHz up. At the bench's 100 MHz hclk
  there are about ten, which the proof does not cover.
- The view check compares output tables at the 5 fF port load only, and
  transitions within 4 ps.
- The spare plan has 39 groups and 663 cells, against about 35 and 600
  planned, because the lattice is filled until every register lies within
  20 um of a group. Group spare_g25, in the south-east corner, lies 170.4 um
  from the nearest ungated hclk leaf and 81.2 um from a clk_mod leaf.
- Both builds ran on one host kind (AMD EPYC). Release 2.0 has not been
  built on the Intel model of runs 10 to 12; release 1.0.1's rebuild here
  is the cross-model comparison.
- No ATPG run was made.
