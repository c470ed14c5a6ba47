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
and the on-chip clock controllers in the OCC note. Figures are from run 12,
the ECO database of release 1.1, which was built on release 1.0.1's database
(run 11), and name how they were measured, unless stated otherwise. The ECO
adds the IQ_SWAP bit of CTRL as three scan flip-flops, 44 gates and one hold
buffer, and keeps run 11's outline, pins, macros and power grid.

Hand-off views
==============

The Makefile builds every view from the checkout into ``build/monal_dfe``.
``make signoff`` builds them all and then runs the sign-off. ``make iq-swap``
writes release 1.1's views, under the same names, into
``build/monal_dfe_iq_swap``, and ``make iq-swap-signoff`` then runs its
sign-off. The views are listed in the following table.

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
database, and in run 12 its three files matched ``6_final.spef`` apart from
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
14.630 x 6.000 um. In run 12 the two SRAMs of a pair are 0.048 um apart,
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

The clock figures are given in the following table. Insertion and skew are
late arrivals at every register and SRAM clock pin of the clock, including
the OCC's control flip-flops (``scripts/clock_report.tcl`` for clk_mod and
clk_dsp, ``scripts/clocking_report.tcl`` for hclk). The mean arrival is the
reference of the port budgets, taken midway between early and late arrival
as the SDC takes it (``scripts/clocking_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion, first to last pin (ps)
     - Skew (ps)
     - Mean arrival (ps)
   * - clk_mod
     - SS
     - 268.6 to 290.0
     - 21.4
     - 257.9
   * - clk_mod
     - FF
     - 157.4 to 185.1
     - 27.7
     - 155.8
   * - clk_dsp
     - SS
     - 242.3 to 273.4
     - 31.0
     - 230.7
   * - clk_dsp
     - FF
     - 145.7 to 169.5
     - 23.8
     - 142.6
   * - hclk
     - SS
     - 182.7 to 197.4
     - 14.7
     - 176.2
   * - hclk
     - FF
     - 113.3 to 120.5
     - 7.2
     - 108.3

The specification limits insertion to 350 ps and skew to 80 ps for clk_mod and
clk_dsp at SS, and the datasheet's clocking section derives the budget. The
OCC's nine control flip-flops in each fast domain run on the raw clock. Their
clock arrives 282.5 to 282.6 ps (clk_mod) and 256.4 to 257.3 ps (clk_dsp)
after the pin at SS, inside both limits, and they do not exchange data with
the modulator or the port registers.

Port timing
===========

Every input is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 5 fF. The budgets count from the mean clock arrival above (the
SDC's reference pin), so the modulator data must change between 318 and
568 ps after the launching clk_mod edge at the pin at SS, and between 216 and
466 ps at FF (run 12's mean arrivals of 257.9 and 155.8 ps). The slack of
each interface in the func mode is given in the following table. A positive
slack is margin that the chip may use beyond the budget.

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
     - +279.9
     - +421.3
     - +165.3
     - +96.6
   * - ``out_*``
     - output 460 ps, clk_dsp
     - +387.1
     - +455.5
     - +90.8
     - +43.4
   * - AHB-Lite inputs
     - input 1,250 ps, hclk
     - +810.8
     - +998.6
     - +144.0
     - +62.5
   * - AHB-Lite outputs
     - output 1,250 ps, hclk
     - +999.5
     - +1085.6
     - +116.8
     - +59.5
   * - ``hresetn``
     - input 1,250 ps, hclk
     - +292.1
     - +580.6
     - +280.1
     - +128.9
   * - ``rst_mod_n``, ``rst_dsp_n``
     - asynchronous, one period of the domain
     - +802.7
     - +846.6
     - none
     - none

The scan and test ports are timed at 100 MHz in the shift and capture modes,
as given in the OCC note. Every port meets hold in every mode at SS and FF.
The scan inputs hold into the first flip-flops of their chains with
+22.5 ps at SS and +15.3 ps at FF in the func mode, and the scan outputs with
+82.6 and +33.2 ps.

The figures come from ``scripts/port_report.tcl`` on the final database of
run 12 with its SPEF, one corner loaded in each session, in the func mode for
the table and in all three modes for hold. The sign-off run of run 12 also
timed TT, which lay between the two.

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
  contains the block's own spread between shortest and longest timing (20 ps
  on ``out_valid`` at SS, 15 ps of it in the clock path), and the chip must
  subtract it for hold at its receiving register.
- Tree, early and late: the decrease of the shortest and the increase of the
  longest clock insertion.

Transitions are not derated. The block's own output transitions are slower
than the view's by at most 2.2 ps (``scan_out[7]`` at SS), because the delay
calculation on the routed port net gives a slower waveform than the driver's
table at the same load.

The figures in the following tables are a test of the check on release
1.0.1's routed database as rebuilt in run 12, not on the hand-off database.
A cell reads "none" where the interface has no such arc in that mode.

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
     - 22.6 / 16.1 / 12.5
     - 23.1 / 16.4 / 12.8
     - none
     - none
     - 11.5 / 8.5 / 6.9
     - 14.3 / 10.6 / 8.7
   * - out
     - none
     - none
     - 18.5 / 13.6 / 10.9
     - 39.0 / 26.8 / 20.8
     - 10.5 / 7.9 / 6.4
     - 13.0 / 9.8 / 8.1
   * - AHB
     - 34.1 / 23.5 / 17.7
     - 31.4 / 21.7 / 16.4
     - 17.2 / 12.4 / 9.8
     - 34.8 / 23.9 / 18.1
     - 8.2 / 6.1 / 5.0
     - 9.2 / 6.9 / 5.8
   * - reset
     - 15.4 / 11.5 / 9.5
     - none
     - none
     - none
     - none
     - none
   * - test
     - 21.8 / 15.3 / 11.9
     - 22.6 / 15.9 / 12.3
     - 23.1 / 16.9 / 13.5
     - 41.5 / 28.9 / 22.7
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
     - 24.9 / 17.9 / 14.1
     - 25.4 / 18.3 / 14.4
     - none
     - none
     - 14.0 / 10.3 / 8.5
     - 14.3 / 10.6 / 8.7
   * - out
     - none
     - none
     - 20.6 / 15.3 / 12.4
     - 41.7 / 29.1 / 22.6
     - 12.7 / 9.4 / 7.8
     - 13.0 / 9.7 / 8.0
   * - AHB
     - 36.3 / 25.3 / 19.3
     - 33.7 / 23.6 / 18.1
     - 19.4 / 14.2 / 11.4
     - 37.7 / 26.3 / 20.1
     - none
     - none
   * - reset
     - 53.4 / 37.1 / 28.3
     - none
     - none
     - none
     - none
     - none
   * - test
     - 24.0 / 17.2 / 13.5
     - 24.9 / 17.8 / 13.9
     - 25.5 / 18.8 / 15.1
     - 44.4 / 31.3 / 24.6
     - 10.6 / 8.0 / 6.7
     - 16.4 / 12.5 / 10.5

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
     - 22.6 / 16.1 / 12.5
     - 23.1 / 16.4 / 12.8
     - none
     - none
     - 11.5 / 8.5 / 6.9
     - 14.3 / 10.6 / 8.7
   * - out
     - none
     - none
     - 18.5 / 13.6 / 10.9
     - 39.0 / 26.8 / 20.8
     - 10.5 / 7.9 / 6.4
     - 13.0 / 9.8 / 8.1
   * - AHB
     - 36.3 / 25.3 / 19.3
     - 31.4 / 21.7 / 16.4
     - 19.4 / 14.2 / 11.4
     - 37.7 / 26.3 / 20.1
     - none
     - none
   * - reset
     - 51.1 / 35.3 / 26.7
     - none
     - none
     - none
     - none
     - none
   * - test
     - 105.3 / 78.4 / 63.2
     - 32.5 / 23.0 / 17.9
     - 23.1 / 16.9 / 13.5
     - 41.5 / 28.9 / 22.7
     - 10.6 / 8.0 / 6.7
     - 11.8 / 9.0 / 7.6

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
The sign-off run of run 12 found a worst static drop of 14.9 mV (2.12%) on
VDD and 14.8 mV (2.11%) on VSS, both at the coefficient SRAM of engine 3 in
the north-east corner, with ideal supplies on the M8 pins. It took the 0.7 V supply, the
workload's power at TT (61.6 mW, or 88 mA) and each SRAM at 2 mW. These are
estimates, because the SRAM model is typical only.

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
must be held at 0.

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

A metal-only change joins a spare flop's clock pin to the nearest ungated
leaf of its register's domain. A gated leaf (the halfband bank clocks and
the configuration receivers' clocks) serves only a register with the same
enable, because it pulses once per load. Hold fixes use the spare buffers.
The change lists each spare that it uses with the pins that it keeps tied,
and ``scripts/check_spares.tcl`` (``SPARES_USED``) then holds only the other
spares to the unused rules. Each used spare flop is an added sink of the
clock tree in the change's sign-off configuration.

Limits of the run 12 views
==========================

The run 12 views hold the following points, which the chip can rely on:

- The LEF abstract gives the L outline as an ``OVERLAP`` polygon and
  obstructs M1 to M8 over the L only. The notch is free on every layer, and
  M9 is free over the whole block, so the chip's M9 can reach the M8 supply
  pins.
- Hold is met in every mode at SS, TT and FF, input-port paths included, so
  the Liberty views carry no hold miss.
- Every port reaches the logic through a buffer at the pin.
- The detailed route has no markers, with one M4 track between the two SRAMs
  of each pair.
