..
   ----------------------------------------------------------------------------
   integration.rst : notes for chip integration of monal_dfe
   ----------------------------------------------------------------------------

===========================
Monal-DFE integration notes
===========================

.. sectnum::
   :depth: 2

``monal_dfe`` is delivered as one hard block with an L-shaped outline that wraps
its modulator. The modulator fills the notch at the block's south-west corner
and abuts both inner edges of the notch, where the modulator data and clk_mod
enter. This note gives what the chip needs to place, supply, clock and test
the block. The ports and registers are specified in the interface document,
and the on-chip clock controllers in the OCC note. Figures are from run 15,
the full build of release 2.2 from its RTL, and name how they were measured,
unless stated otherwise. Release 2.2 has the IQ_SWAP bit of CTRL and the
BUS_ERROR bit of STATUS in its RTL, keeps release 1.x's outline, pins, SRAM
places and power grid, and carries 39 groups of spare cells, none of them
used.

Hand-off views
==============

The Makefile builds every view from the checkout into ``build/monal_dfe``.
``make signoff`` builds them all and then runs the sign-off. Release 1.1's
views are built from its own release commit. The views are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 16 30 40 14

   * - View
     - File
     - Contents
     - Target
   * - GDS
     - ``6_final.gds``
     - routed block with the kit's cell layouts. The eight SRAMs are empty
       cells named ``fakeram7_64x28``, because the kit has no layout for them.
     - ``make gds``
   * - LEF abstract
     - ``6_final.lef``
     - ``CLASS BLOCK``, size, signal pins, VDD and VSS pins on M8, and
       obstructions (see the limits at the end of this note)
     - ``make views``
   * - Liberty abstract
     - ``views/monal_dfe_MODE_CORNER.lib``
     - one timing model for each mode (func, shift, capture) and corner (ss,
       tt, ff), written at the port driver's input transition but without
       its delay, and without OCV, so that the chip adds its own driver and
       the margin given below
     - ``make views``
   * - Netlist
     - ``6_final.v``
     - flat Verilog with the scan chains, hold buffers, taps and fillers
     - ``make final``
   * - SPEF
     - ``6_final.spef``
     - extracted parasitics of every signal net
     - ``make final``
   * - DEF
     - ``6_final.def``
     - routed design
     - ``make final``
   * - SDC
     - ``views/monal_dfe_MODE.sdc``
     - constraints of each mode as the SS timing session resolved them, with
       the reference pins of the port budgets
     - ``make views``

The kit has one set of extraction rules, so one SPEF serves the slow, typical
and fast corners. The sign-off run extracts each corner again from the final
database, and in run 15 its three files matched ``6_final.spef`` apart from
the date (``scripts/spef_compare.sh``). The source constraints are
``constraints/common.sdc`` with ``constraints/func.sdc``, ``shift.sdc`` or
``capture.sdc``.

Outline, pins and macros
========================

The bounding box is 146.016 um wide and 116.910 um tall. The notch takes its
south-west corner, from (0, 0) to (58.428, 41.040) um. It carries no rows, no
cells and no power grid, and the block's own routing keeps out of it on every
layer, so the modulator can be placed there against both inner edges. The
pins are given in the following table. Each pin lies wholly inside the die,
0.084 um deep and one wire wide, centred on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 34 20 8 38

   * - Pins
     - Edge
     - Layer
     - Position (um)
   * - ``clk_mod``
     - notch, north edge
     - M5
     - x = 57.948, at the inner corner
   * - ``mod_i1``, ``mod_q1``
     - notch, north edge
     - M5
     - x = 36.444 to 56.412
   * - ``mod_i0``, ``mod_q0``, ``rst_mod_n``
     - notch, east edge
     - M4
     - y = 19.020 to 39.036
   * - ``out_i``, ``out_q``, ``out_valid``
     - east
     - M6
     - y = 52.304 to 64.592, above the SRAM obstruction
   * - ``clk_dsp``, ``rst_dsp_n``
     - east
     - M4
     - y = 58.476 and 57.468
   * - ``hclk``, ``hresetn``, AHB-Lite
     - north
     - M5
     - x = 53.196 to 78.252
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``test_occ_sel``,
       ``scan_in``, ``scan_out``
     - north
     - M5
     - x = 82.236 to 87.708

The block holds eight SRAMs, one sample bank and one coefficient bank for each
channel engine. They stand in one column against the east edge, in R0, as
given in the following table (lower-left corners from the DEF). Each is
14.630 x 6.000 um. In run 15 the two SRAMs of a pair are 0.048 um apart,
which leaves one M4 track between them.

.. list-table::
   :header-rows: 1

   * - Instance (under ``u_channel``)
     - x (um)
     - y (um)
   * - ``g_engine[0].u_engine.u_sample_bank.u_ram``
     - 130.302
     - 9.456
   * - ``g_engine[0].u_engine.u_coef_bank.u_ram``
     - 130.302
     - 15.504
   * - ``g_engine[1].u_engine.u_sample_bank.u_ram``
     - 130.302
     - 38.112
   * - ``g_engine[1].u_engine.u_coef_bank.u_ram``
     - 130.302
     - 44.160
   * - ``g_engine[2].u_engine.u_sample_bank.u_ram``
     - 130.302
     - 66.720
   * - ``g_engine[2].u_engine.u_coef_bank.u_ram``
     - 130.302
     - 72.768
   * - ``g_engine[3].u_engine.u_sample_bank.u_ram``
     - 130.302
     - 95.616
   * - ``g_engine[3].u_engine.u_coef_bank.u_ram``
     - 130.302
     - 101.664

Clocks
======

clk_mod, clk_dsp, hclk and scan_clk are mutually asynchronous, and the block
synchronizes every crossing itself. Each fast clock enters its OCC beside its
pin and then a tree of SLVT buffers. The modulator drives both clk_mod and its
data. Its data window of 60 to 310 ps counts from this block's mean clk_mod
arrival at its registers, so the modulator's launch latency behind its clk_mod
output must match that arrival, as the port timing section gives it.

The clock figures of run 15 are given in the following table. Insertion and
skew are late arrivals at every register and SRAM clock pin of the clock,
including the OCC's control flip-flops (``scripts/clock_report.tcl`` for
clk_mod and clk_dsp, ``scripts/clocking_report.tcl`` for hclk). The mean
arrival is the reference of the port budgets, taken midway between early and
late arrival as the SDC takes it (``scripts/clocking_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, first to last pin (ps)
     - Skew (ps)
     - Mean arrival (ps)
   * - clk_mod
     - SS
     - 268.2 to 291.2
     - 23.0
     - 258.5
   * - clk_mod
     - FF
     - 156.7 to 185.1
     - 28.4
     - 156.2
   * - clk_dsp
     - SS
     - 239.0 to 269.5
     - 30.5
     - 227.8
   * - clk_dsp
     - FF
     - 144.1 to 172.0
     - 27.9
     - 141.0
   * - hclk
     - SS
     - 187.5 to 195.1
     - 7.6
     - 177.2
   * - hclk
     - FF
     - 113.4 to 123.0
     - 9.5
     - 109.3

The specification limits insertion to 350 ps and skew to 80 ps for clk_mod and
clk_dsp at SS, and the datasheet's clocking section derives the budget. The
OCC's nine control flip-flops in each fast domain run on the raw clock. Their
clock arrives 282.3 to 282.6 ps (clk_mod) and 259.4 to 259.9 ps (clk_dsp)
after the pin at SS, inside both limits, and they do not exchange data with
the modulator or the port registers.

Port timing
===========

Every input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF. The budgets count from the mean clock arrival above (the
SDC's reference pin), so the modulator data must change between 318.5 and
568.5 ps after the launching clk_mod edge at the pin at SS, and between 216.2
and 466.2 ps at FF (run 15's mean arrivals of 258.5 and 156.2 ps). The slack
of each interface in the func mode in run 15 is given in the following table.
A positive slack is margin that the chip may use beyond the budget.

.. list-table::
   :header-rows: 1
   :widths: 26 26 12 12 12 12

   * - Ports
     - Budget
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - ``mod_*``
     - input 60 to 310 ps, clk_mod
     - +270.7
     - +418.5
     - +156.8
     - +95.0
   * - ``out_*``
     - output 460 ps, clk_dsp
     - +380.8
     - +454.5
     - +91.4
     - +43.4
   * - AHB-Lite inputs
     - input 1,250 ps, hclk
     - +799.8
     - +998.4
     - +145.2
     - +61.7
   * - AHB-Lite outputs
     - output 1,250 ps, hclk
     - +1006.9
     - +1088.3
     - +109.3
     - +55.4
   * - ``hresetn``
     - input 1,250 ps, hclk
     - +277.1
     - +573.5
     - +284.2
     - +127.2
   * - ``rst_mod_n``, ``rst_dsp_n``
     - asynchronous, one period of the domain
     - +812.3
     - +850.4
     - none
     - none

The scan and test ports are timed at 100 MHz in the shift and capture modes,
as given in the OCC note. Every port meets hold in every mode at SS and FF.
The scan inputs hold into the first flip-flops of their chains with
+22.6 ps at SS and +16.5 ps at FF in the func mode, and the scan outputs with
+82.4 and +34.9 ps.

The figures come from ``scripts/port_report.tcl`` on the final database of
run 15 with its SPEF, one corner loaded in each session, in the func mode for
the table and in all three modes for hold. The smallest port hold in any mode
is +16.5 ps, on the scan inputs at FF in func and capture.

Margin for the block's arcs
===========================

The Liberty views hold the block's timing without OCV, because
write_timing_model sets the derates aside while it builds the model. Each
input is timed at the transition of the specified port driver
(``BUFx4_ASAP7_75t_R``) but without the driver's delay, which the chip adds
itself. The transition is the driver's output transition in the kit's tables
at 6 fF (5 fF of wire and about 1 fF of block pin), with the same transition
at its own input, as given in the following table.

.. list-table::
   :header-rows: 1

   * - Corner
     - Rise (ps)
     - Fall (ps)
   * - SS
     - 31.8
     - 28.4
   * - TT
     - 20.3
     - 18.4
   * - FF
     - 14.5
     - 13.3

``make check-views`` times the block in each view's session settings and
compares every arc of the view with it: the setup and hold checks, the
clock-to-output delays and output transitions at the 5 fF port load, and the
clock tree arcs. Delays must agree within 2 ps and transitions within 4 ps.
The output tables are compared at 5 fF only. The block has no path from an
input to an output, so the views hold no combinational arc.

The chip must add the block's OCV to these arcs. The check therefore times
the block again at the sign-off derates (0.95 early and 1.05 late on cells
and nets, 0.90 and 1.10 on the SRAMs), and for each mode and corner writes
the largest amount by which the derated block is worse than the view to
``reports/view_margin_MODE_CORNER.txt``, by interface and kind of arc. The
interfaces are mod (``mod_*`` and clk_mod), out (``out_*`` and clk_dsp), AHB
(``ahb_*``, ``hresetn`` and hclk), reset (``rst_mod_n`` and ``rst_dsp_n``)
and test (the scan and test ports and scan_clk), each timed on the clock
that the mode gives it. The kinds of arc are:

- Setup and hold: the increase of the check at the port.
- Output: the increase of the clock-to-output delay.
- Output, early: how much earlier than the view's clock-to-output delay the
  port can change. The view holds only the longest timing, so this also
  contains the block's own spread between shortest and longest timing
  (19.0 ps on ``out_valid`` at SS in run 15 without the derates, 14.5 ps of
  it in the clock path), and the chip must subtract it for hold at its
  receiving register.
- Tree, early and late: the decrease of the shortest and the increase of the
  longest clock insertion.

Transitions are not derated. In run 15 the block's own output transitions
are slower than the view's by at most 1.97 ps (``out_i[12]`` at SS, in every
mode), because the delay calculation on the routed port net gives a slower
waveform than the driver's table at the same load.

The figures in the following tables are those of run 15's hand-off views,
which ``scripts/check_liberty.tcl`` wrote to
``reports/view_margin_MODE_CORNER.txt`` in the project's checks of that
build. A cell reads "none" where the interface has no such arc in that mode.

The margin in the func mode is given in the following table, as SS / TT / FF
in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Interface
     - Setup
     - Hold
     - Output
     - Output, early
     - Tree, early
     - Tree, late
   * - mod
     - 23.11 / 16.40 / 12.76
     - 23.57 / 16.70 / 13.00
     - none
     - none
     - 11.49 / 8.49 / 6.88
     - 14.35 / 10.60 / 8.71
   * - out
     - none
     - none
     - 18.92 / 13.79 / 11.02
     - 38.41 / 26.50 / 20.39
     - 10.37 / 7.79 / 6.35
     - 13.19 / 9.80 / 8.11
   * - AHB
     - 38.99 / 26.69 / 20.02
     - 32.22 / 22.32 / 16.97
     - 17.23 / 12.47 / 9.95
     - 36.05 / 25.28 / 18.84
     - 8.23 / 6.11 / 4.98
     - 9.47 / 7.14 / 5.93
   * - reset
     - 15.66 / 11.77 / 9.74
     - none
     - none
     - none
     - none
     - none
   * - test
     - 21.58 / 15.23 / 11.79
     - 22.41 / 15.75 / 12.20
     - 22.25 / 16.16 / 12.89
     - 40.10 / 27.56 / 21.83
     - none
     - none

The margin in the shift mode, where every port but the fast clocks is timed on
scan_clk, is given in the following table, as SS / TT / FF in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Interface
     - Setup
     - Hold
     - Output
     - Output, early
     - Tree, early
     - Tree, late
   * - mod
     - 25.41 / 18.26 / 14.39
     - 25.90 / 18.59 / 14.65
     - none
     - none
     - 14.00 / 10.34 / 8.50
     - 14.35 / 10.60 / 8.71
   * - out
     - none
     - none
     - 21.06 / 15.53 / 12.54
     - 41.17 / 28.76 / 22.26
     - 12.82 / 9.52 / 7.88
     - 13.19 / 9.80 / 8.11
   * - AHB
     - 41.26 / 28.53 / 21.63
     - 34.55 / 24.21 / 18.63
     - 19.53 / 14.34 / 11.58
     - 39.06 / 27.74 / 20.87
     - none
     - none
   * - reset
     - 50.74 / 35.76 / 27.79
     - none
     - none
     - none
     - none
     - none
   * - test
     - 23.87 / 17.09 / 13.83
     - 24.74 / 17.64 / 13.86
     - 24.58 / 18.05 / 14.55
     - 43.12 / 30.03 / 23.86
     - 10.66 / 8.07 / 6.70
     - 16.42 / 12.59 / 10.52

The margin in the capture mode is given in the following table, as SS / TT /
FF in ps.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Interface
     - Setup
     - Hold
     - Output
     - Output, early
     - Tree, early
     - Tree, late
   * - mod
     - 23.11 / 16.40 / 12.76
     - 23.57 / 16.70 / 13.00
     - none
     - none
     - 11.49 / 8.49 / 6.88
     - 14.35 / 10.60 / 8.71
   * - out
     - none
     - none
     - 18.92 / 13.79 / 11.02
     - 38.41 / 26.50 / 20.39
     - 10.37 / 7.79 / 6.35
     - 13.19 / 9.80 / 8.11
   * - AHB
     - 41.26 / 28.53 / 21.63
     - 32.22 / 22.32 / 16.97
     - 19.53 / 14.34 / 11.58
     - 39.06 / 27.74 / 20.87
     - none
     - none
   * - reset
     - 48.44 / 33.90 / 26.16
     - none
     - none
     - none
     - none
     - none
   * - test
     - 94.52 / 71.62 / 58.70
     - 32.15 / 22.89 / 17.90
     - 22.25 / 16.16 / 12.89
     - 40.10 / 27.56 / 21.83
     - 10.66 / 8.07 / 6.70
     - 12.09 / 9.26 / 7.80

Power
=====

The block has one supply pair, VDD and VSS, whose pins are the horizontal M8
straps of its grid. Each net has six straps 1.6 um wide at a pitch of 21.6 um,
as given in the following table. The two lowest straps of each net start east
of the notch. Below M8 the grid has M7 straps every 5.4 um, M6 every 2.7 um
and M5 every 10.8 um (1.2 um over the SRAMs), and the cell rails on M1 and M2.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres, y (um)
     - x (um)
   * - VDD
     - 7.0, 28.6
     - 59.428 to 144.936
   * - VDD
     - 50.2, 71.8, 93.4, 115.0
     - 1.080 to 144.936
   * - VSS
     - 5.08, 26.68
     - 59.428 to 144.936
   * - VSS
     - 48.28, 69.88, 91.48, 113.08
     - 1.080 to 144.936

The chip's grid must reach every strap from M9 through its own via stacks.
The sign-off run of run 15 found a worst static drop of 14.9 mV (2.13%) on
VDD and 14.8 mV (2.11%) on VSS, both at the coefficient SRAM of engine 3 in
the north-east corner, with ideal supplies on the M8 pins. It took the 0.7 V
supply, the workload's power at TT (61.7 mW, or 88 mA) and each SRAM at
2 mW. These are estimates, because the SRAM model is typical only.

The specification allows 3% per rail. The drop of the chip's grid down to the
M8 pins adds to the block's own, so if 3% is to hold from the chip's supply to
the cells, the chip's grid may drop at most 0.87% (6.1 mV) on VDD and 0.89%
(6.2 mV) on VSS at this block. That share shrinks if a later run draws more
current or drops more inside the block.

Resets
======

rst_mod_n and rst_dsp_n are asynchronous and active low. Each is held for at
least 8 cycles of its own clock with the clock running. hresetn must be
released in step with hclk, as AHB-Lite requires, and held for at least 8 hclk
cycles. A reset of one domain alone is allowed at any time. Its effect on the
others is given in the datasheet, and no port accepts a transfer while the
logic behind it is in reset.

Test
====

The block has eight scan chains, scan_in[7:0] to scan_out[7:0], each within
one capture domain. test_mode, scan_en and test_occ_sel control the two OCCs as
described in the OCC note. The block holds no memory BIST, and the SRAMs are
not on the chains. In functional operation test_mode, scan_en and test_occ_sel
must be held at 0. After test_mode has been 1, rst_mod_n, rst_dsp_n and
hresetn must be applied before functional use.

Spare cells
===========

From release 2.0 the block carries 39 groups of spare cells for a later
change in the metal layers alone, sized for about 20 gates and two flops
anywhere in the block. Each group, ``spare_gNN``, holds two SDFHx1, four
AO22x1, two NAND2x1, two NOR2x1, one AOI22x1, one OAI21x1, two INVx1 and two
BUFx2, all RVT, in three rows around its planned point, and one TIELOx1 whose
net ``spare_gNN_tie_net`` holds every input low, the flops' clock pins
included. Outputs are open. Every register of the block lies within 20 um
(Manhattan) of a group. ``make spares`` writes
``views/monal_dfe_spares.txt``, which gives each group's point, its cells
with their places and orientations, and the nearest ungated leaf net of
clk_mod, clk_dsp and hclk with its distance.

In run 15 the 39 groups hold 663 cells, 17 in each, with 83.587 um2 of cell
area (the masters' area summed over the spare instances of the final
database). The plan that ``scripts/check_spares.tcl`` recomputes equals
``reports/3_1_spares.rpt``, and on the final database no spare lies more
than 2.16 um outside its group's footprint (``spare_g20_buf1``, against a
limit of 4.0 um). The farthest of the 6,430 registers from its nearest group
is ``u_mod_path.u_lms.g_tap[2].weight_re[20]``, 15.3 um from ``spare_g09``. The
check passed after the clock tree and on the final database, and its five
broken copies failed. The nearest ungated leaves are summarized in the
following table, with distances from the group's box to the nearest pin of
the leaf net, as the spare list and the check give them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Leaf nets
     - Gated leaf nets
     - Groups within 20 um of an ungated leaf
     - Farthest group from an ungated leaf (um)
   * - clk_mod
     - 393
     - 214
     - 23
     - 80.8 (``spare_g25``)
   * - clk_dsp
     - 328
     - 4
     - 26
     - 72.4 (``spare_g05``)
   * - hclk
     - 32
     - 16
     - 5
     - 167.0 (``spare_g25``)

A group far from a clock's leaves stands in another domain's area.
``spare_g25``, in the south-east corner, is 13.9 um from a clk_dsp leaf, and
``spare_g05``, on the west edge above the notch, is 10.0 um from a clk_mod
leaf. For a change on hclk logic, ``spare_g23`` and ``spare_g33`` on the
north edge sit on an ungated hclk leaf (0.0 um).

A metal-only change joins a spare flop's clock pin to the nearest ungated
leaf of its register's domain. A gated leaf (the halfband bank clocks and
the configuration receivers' clocks) serves only a register with the same
enable, because it pulses once per load. Hold fixes use the spare buffers.
The change lists each spare that it uses, one line each with its name, its
role in the change and the input pins that it keeps tied. The spare check,
the chain check, the shift simulation and the clocking report read that
list (``SPARES_USED``, ``--used``): a listed spare flop must be on its own
domain's chain with its SE on scan_en, an unlisted spare on a chain still
fails, and only the unlisted spares are held to the unused rules. Each used
spare flop is an added sink of the clock tree in the change's sign-off
configuration. Release 2.2 uses no spare.

Limits of the run 15 views
==========================

The run 15 views hold the following points, which the chip can rely on:

- The LEF abstract gives the L outline as an ``OVERLAP`` polygon and
  obstructs M1 to M8 over the L only. The notch is free on every layer, and
  M9 is free over the whole block, so the chip's M9 can reach the M8 supply
  pins.
- Hold is met in every mode at SS, TT and FF, input-port paths included, so
  the Liberty views carry no hold miss.
- Every port reaches the logic through a buffer at the pin.
- The detailed route has no markers, with one M4 track between the two SRAMs
  of each pair.
