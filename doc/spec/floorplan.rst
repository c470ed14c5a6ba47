..
   ----------------------------------------------------------------------------
   floorplan.rst : size, floorplan, power grid, clock trees and scan
   ----------------------------------------------------------------------------

Implementation
==============

Size
----

CANCEL_TAPS moves the size most. The specification sets it within 1 to 3 so
that the block comes nearest 50,000 placed cells, and run 04 of ``runs/``
placed the block with two and with three taps. Three taps give 49,564 placed
cells (0.9% from 50,000) against 46,729 for two, so CANCEL_TAPS is 3 and the
planned size needs no correction. The synthesized cells of each unit with
three taps are given in the following table (``build/monal_dfe/reports/
synth_units.txt`` of that run).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - comb
     - 301
     - 44.9
   * - canceller (3 taps)
     - 6,017
     - 850.0
   * - LMS estimator (3 taps)
     - 2,504
     - 320.4
   * - halfband 1
     - 2,407
     - 365.3
   * - halfband 2
     - 5,875
     - 886.0
   * - asynchronous FIFO
     - 2,614
     - 343.1
   * - channel engines (four)
     - 25,527
     - 3,253.0
   * - channel filter schedule and combiner
     - 3,560
     - 486.8
   * - AHB slave, registers and crossings
     - 1,322
     - 207.9
   * - OCCs, clock cells, synchronizers and resets
     - 267
     - 38.6
   * - SRAMs (8, Liberty area)
     - 8
     - 602.0
   * - total
     - 50,402
     - 7,398.0

Placement removes the tie cells and adds repair buffers, and the clock trees
and hold buffers come on top of the placed count.

Outline
-------

The outline is the bounding box W by H less the modulator's notch at the
south-west corner, 0.40 W wide and 0.35 H tall. The floorplan solves for W
with H = W / 1.25 (the aspect ratio of the first estimate) so that the
L-shaped core, inside a 1.08 um margin, holds the synthesized cells and SRAMs
at the starting utilization of 53%. The core area is

    A = (W - 0.40 W - 2m) (H - 2m) + 0.40 W (H - 0.35 H - 2m)

with m = 1.08 um. For 7,498 um2 of cells and SRAMs this gives W = 146.232 um
and H = 116.910 um (the notch is 58.482 by 41.040 um), snapped to the site
width and the row height. The die is drawn as the L itself, so the notch has
no rows, no cells and no power grid, and it carries a routing obstruction on
every layer as well. Signals route on M2 to M7.

Regions and macros
------------------

The regions follow the data flow, as given in the following table. The first
placement with three taps (run 04) filled them as shown.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
     - Utilization
   * - corner
     - a 25 um band along both inner edges of the notch
     - clk_mod pins, OCC_mod, comb, canceller, LMS
     - 43.4%
   * - north-west
     - above the notch
     - halfband 1 next to the corner, then halfband 2
     - 58.4%
   * - north
     - along the north edge
     - AHB slave, registers, hclk mux, test pins
     - 63.1%
   * - boundary
     - north-east of the inner corner
     - planned for the FIFO, now channel filter cells (see FIFO placement)
     - 63.4%
   * - east
     - the long arm
     - channel engines, combiner, output registers, OCC_dsp, SRAMs
     - 57.1%

Global placement takes partial blockages as full ones, so the corner units are
fenced into their band during global placement only, and the fence is lifted
before repair. A 12 um square at the inner corner is kept free for the clk_mod
root, with the OCC cells fixed beside the clk_mod pin. The corner is therefore
less dense than the rest, which leaves room for the tree root and hold
buffers.

The eight SRAMs stand in one column flush with the east edge, in R0, with their
pins facing west. They are ordered by engine from south to north, and each
engine's two banks are one M4 track (0.048 um) apart. The pairs are centred in the four quarters of the
height, each raised to the next height that puts its M4 pins on the M4 tracks
(the pins are one wire wide at the track pitch, so a pin between tracks has no
legal wire into it), and the macro grid's halo is 0.5 um, so the rows between the pairs keep
their rails. A soft blockage keeps a powered band 4 um wide west of each pair's
pins for the hold buffers that the SRAM inputs need (about 50 ps of hold at
every corner).

Pins are placed by script from their port prefix, each centred on a track of
its layer and wholly inside the die. The modulator data and
rst_mod_n are spread over 20 um of each inner edge of the notch, with clk_mod
at the inner corner. out_*, clk_dsp and rst_dsp_n are on the east edge, the
outputs on M6 above the SRAMs' M1 to M4 obstruction. The AHB, hclk, hresetn and
test ports are on the north edge.

FIFO placement
--------------

The asynchronous FIFO has no region of its own. The plan put it in the
boundary region, between the two trees, but an exclusive fence there made
global placement diverge (GPL-0305, run 02). The FIFO is therefore placed
freely, and the boundary region holds channel filter cells instead (4,301 in
run 09).

In the routed block of run 09 the FIFO's 2,447 cells lie north of the
boundary region, from x = 51.2 to 83.6 um and from y = 84.0 to 111.2 um, with
their centre at (67.7, 98.6) um. That box takes in the east end of the
north-west region, the west half of the north region under the AHB slave and
the north-west corner of the east region. The write side (storage words,
write pointer and its synchronizers, 476 flip-flops) is centred at (66.1,
98.0) um, 31 um east of the centre of halfband 2, which writes it. The read
side (57 flip-flops) is centred 14 um further east, at (79.6, 100.2) um.

Because every path from one side to the other is bounded by one period of
the capturing clock, with the clock latency ignored, and has no hold check,
the distance to the channel filter costs only margin on those bounds. The
worst slack of the paths into, across and out of the FIFO in run 09 is given
in the following table. It was measured with the func constraints at SS on
the run's final database and extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Path
     - Clocks
     - Endpoints
     - Bound (ps)
     - Worst slack (ps)
   * - storage words to the read data
     - clk_mod to clk_dsp
     - 28
     - 1,017.25
     - +669.8
   * - write pointer to its read-side synchronizer
     - clk_mod to clk_dsp
     - 5
     - 1,017.25
     - +847.7
   * - write-side flush to its read-side synchronizer
     - clk_mod to clk_dsp
     - 1
     - 1,017.25
     - +889.6
   * - read pointer to its write-side synchronizer
     - clk_dsp to clk_mod
     - 5
     - 888.88
     - +696.3
   * - clk_dsp reset pipeline to the write-side synchronizer
     - clk_dsp to clk_mod
     - 1
     - 888.88
     - +599.8
   * - halfband 2 into the FIFO, setup and hold
     - clk_mod
     - 488
     - 888.88 (period)
     - +262.3 and +29.6
   * - FIFO to the channel filter, setup and hold
     - clk_dsp
     - 120
     - 1,017.25 (period)
     - +397.1 and +32.2

The smallest margin on a crossing bound, +599.8 ps, is more than half of
either period, so the FIFO is left where the placer puts it. The boundary
region stays in the region report as a measure of how full that area is.

Power grid
----------

The grid is listed in the following table. M5 follows the kit's grid at twice
its pitch, M6 is twice as dense as the kit's, M7 and M8 are added above it, and
the M8 straps carry the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - vertical
     - 0.12
     - 10.8 (1.2 over the SRAMs)
     - straps; over the SRAMs they join the M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 2.7
     - straps; every 6 um SRAM has two of each net across it
   * - M7
     - vertical
     - 0.544
     - 5.4
     - joins M6 and M8
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - top straps and supply pins

Each SRAM draws about 6.8 mA at 0.7 V (its Liberty power and the 2 mW that
the specification adds), which is as much as 2,000 logic cells in 88 um2. With
the kit's M6 pitch and M7 every 21.6 um, that current reached M7 through one or
two M6 straps, and the drop at the SRAMs was 8.6% on VDD and 9.1% on VSS
against about 2% in the logic. Halving the M6 pitch, placing M7 every 5.4 um
and the SRAM M5 straps every 1.2 um brought the same analysis to 2.1% on both
rails (run 08 in ``runs/``). Signal routing uses under 1% of M6 and M7, so the
denser straps cost no routing resource that the block needs.

The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um, because the default
arrays break the V6 spacing rule. The static drop is judged by the sign-off
tool's ir check with each SRAM at 2 mW.

Clock trees
-----------

Each fast clock has one tree rooted at its OCC beside its pin, built with SLVT
buffers and with its wires estimated on M5. clk_mod covers the corner and the
north-west arm, and clk_dsp covers the east arm, the SRAM clock pins and the
FIFO read side. The SRAM clock pins are taken off the net while the tree is
built and then joined to the register tree, so that the SRAMs are clocked with
their flip-flops rather than on a separate, earlier macro tree. The insertion
delay from the clock port to the register and SRAM clock pins is at most
350 ps at SS: 70 ps for the OCC, 250 ps for the tree and 30 ps left. Skew is at
most 80 ps. The OCCs' control flip-flops, which are clocked from the port
ahead of the clock gate, are sinks of their clock as well and count against
both limits. ``scripts/clock_report.tcl`` measures both at SS and FF and the
SLVT share of all cells.

Scan
----

The scan flip-flop is SDFHx1, swapped in for every plain flip-flop after the
floorplan, apart from synchronizer stages, the reset pipelines and the OCCs'
control flip-flops. After global placement the chains are stitched by location,
each within one capture domain.

The eight chains are shared out between the capture domains in proportion to
their scan flip-flops (``scan_chains`` in the flow settings), and each domain's
flip-flops are spread evenly over its chains, so that the longest chain, which
sets the shift time, is as short as the split allows. The plan's split of three
chains on clk_mod and four on clk_dsp assumed the clk_dsp domain to be the
larger one. The flop counts of the first synthesis showed the opposite, and
the split is four chains on clk_mod, three on clk_dsp and one on hclk. The chains of run 10 are
listed in the following table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Capture domain
     - Scan flip-flops
     - Flip-flops per chain
   * - 0 to 3
     - clk_mod
     - 3,403
     - 850, 851, 851, 851
   * - 4 to 6
     - clk_dsp
     - 2,665
     - 888, 888, 889
   * - 7
     - hclk
     - 278
     - 278

The planned split would have given a longest chain of 1,135 flip-flops on
clk_mod, against 889 on clk_dsp now. ``scripts/check_chains.tcl`` traces each
chain on the database and fails on a chain that mixes domains or passes a
synchronizer stage.

The chains are flushed in a shift simulation on the final netlist
(``scripts/shift_sim/run.py``, Icarus with the kit's cell models). A run-length
pattern enters all eight chains at once, and each chain's length and inversion
parity are measured at scan_out and compared with a structural trace of the
netlist. Because SDFHx1 has only QN, a chain inverts once for each flop whose
QN drives the next scan input directly, so the parity is part of the check.

Routing and hold repair
-----------------------

Fillers of all three thresholds are placed before detailed routing, so the
router sees the final rows. Signals route on M2 to M7, and the clock trunks
carry a rule of double spacing at the standard width. Double width was tried
first, but a wide wire joined to a standard via is not a rectangle, and the
kit's RECTONLY rule on M1 to M5 then left markers that the router did not clear.

The flow repairs timing with one merged SDC, in which test_mode and scan_en are
free. Hold in the three mode SDCs is then repaired on the routed database by an
ECO stage, one mode after another (func, shift, capture). Each round reads
extracted parasitics, inserts hold buffers with a margin of 5 ps, legalizes
only the new cells and removes the wires of every net on a new or moved cell.
The func round routes those nets again at once. The shift round leaves them on
their guides, and the capture round, which estimates them from placement,
routes both rounds' nets, because every incremental route takes about half an
hour at this size. A mode that already meets hold leaves the database
unchanged. The flow SDC times the test ports as the mode SDCs do, so in run
10 the routed block met hold in every mode and the stage changed nothing.

Four-state check
----------------

``scripts/xcheck/run.py`` simulates the block in Icarus with all three resets
applied and released and the test ports at their functional values. out_valid,
HREADYOUT and HRESP must be 0 or 1 at every sampling edge for 400 hclk cycles,
and reads of ID, CTRL, CANCEL and STATUS must return their reset values. It
runs on the RTL in CI and on the final netlist under ``make signoff``. out_i,
out_q and scan_out are data and are not checked.
