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
and hold buffers come on top of the placed count. The table is kept as the
record of the sizing decision. The release 2.2 RTL, with IQ_SWAP and
BUS_ERROR, synthesizes to 50,496 cells and 7,393.7 um2, the SRAMs included,
in run 15.

Outline
-------

The outline is the bounding box W by H less the modulator's notch at the
south-west corner, 0.40 W wide and 0.35 H tall. Releases 1.0 and 1.1 solved
for W with H = W / 1.25 so that the L-shaped core, inside a 1.08 um margin,
held the synthesized cells and SRAMs at the starting utilization of 53%. The
core area is

    A = (W - 0.40 W - 2m) (H - 2m) + 0.40 W (H - 0.35 H - 2m)

with m = 1.08 um, snapped to the site width and the row height. That gave
W = 146.016 um and H = 116.910 um (the notch is 58.428 by 41.040 um, the core
14,109.6 um2 and the die 17,070.7 um2). The chip's floorplan reserves that
outline, so from release 2.0 it is held as it is, with the rows, the power
grid, the SRAM places and the pin places that follow from it, and the
starting utilization is reported instead of set. The cells of IQ_SWAP and
BUS_ERROR take it from 53.0% to 53.1% (7,493.9 um2 of cells and SRAMs in the
synthesis of run 15). The die is drawn as the L itself, so the notch has no
rows, no cells and no power grid, and it carries a routing obstruction on
every layer as well. Signals route on M2 to M7.

Regions and macros
------------------

The regions follow the data flow, as given in the following table. The
placement of run 15, spare cells and taps included, filled them as shown
(``scripts/region_util.tcl`` on ``3_place.odb``).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
     - Utilization
   * - corner
     - a 25 um band along both inner edges of the notch
     - clk_mod pins, OCC_mod, comb, canceller, LMS
     - 44.0%
   * - north-west
     - above the notch
     - halfband 1 next to the corner, then halfband 2
     - 60.0%
   * - north
     - along the north edge
     - AHB slave, registers, hclk mux, test pins
     - 62.9%
   * - boundary
     - north-east of the inner corner
     - planned for the FIFO, now channel filter cells (see FIFO placement)
     - 64.3%
   * - east
     - the long arm
     - channel engines, combiner, output registers, OCC_dsp, SRAMs
     - 57.7%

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
freely, and the boundary region holds channel filter cells instead (4,320 in
the placement of run 15).

In the routed block of run 15 the FIFO's 2,447 cells lie north of the
boundary region, from x = 49.4 to 82.3 um and from y = 87.8 to 110.2 um, with
their centre at (66.1, 98.7) um. That box takes in the east end of the
north-west region, the west half of the north region under the AHB slave and
the north-west corner of the east region. The write side (the 486 flip-flops
on clk_mod: storage words, write pointer and the synchronizers of the read
pointer) is centred at (64.7, 98.4) um, 30.3 um east of the centre of halfband
2, which writes it. The read side (the 67 flip-flops on clk_dsp) is centred
13.9 um further east, at (78.6, 100.8) um.

Because every path from one side to the other is bounded by one period of
the capturing clock, with the clock latency ignored, and has no hold check,
the distance to the channel filter costs only margin on those bounds. The
worst slack of the paths into, across and out of the FIFO in run 15 is given
in the following table. It was measured by ``scripts/fifo_report.tcl`` with
the func constraints at SS on the final database and its extracted
parasitics.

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
     - +675.7
   * - write pointer to its read-side synchronizer
     - clk_mod to clk_dsp
     - 5
     - 1,017.25
     - +847.7
   * - write-side flush to its read-side synchronizer
     - clk_mod to clk_dsp
     - 1
     - 1,017.25
     - +897.1
   * - read pointer to its write-side synchronizer
     - clk_dsp to clk_mod
     - 5
     - 888.88
     - +667.9
   * - clk_dsp reset pipeline to the write-side synchronizer
     - clk_dsp to clk_mod
     - 1
     - 888.88
     - +663.4
   * - halfband 2 into the FIFO, setup and hold
     - clk_mod
     - 495
     - 888.88 (period)
     - +199.3 and +49.1
   * - FIFO to the channel filter, setup and hold
     - clk_dsp
     - 117
     - 1,017.25 (period)
     - +421.6 and +51.3

The endpoint counts include the scan inputs that the chains put behind
halfband 2 and the FIFO. The smallest margin on a crossing bound, +663.4 ps,
is more than half of either period, so the FIFO is left where the placer
puts it. The boundary region stays in the region report as a measure of how
full that area is.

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

The tree builder gives the control flip-flops a chain of delay buffers sized
on estimated wires, and the flow then removes buffers from the chain's end
until the flip-flops are estimated to arrive no later than the earliest tree
sink. Each buffer is worth 16.5 to 17.6 ps, and the routed tree comes out
about 28 ps faster than its estimate while the chain does not, so the
control flip-flops land anywhere within one buffer of the tree's latest
sinks, and a build can carry one buffer more or less than another. In run
11's second pass, estimates of 299.6 ps for the clk_mod control flip-flops
against 297.0 ps for the tree took one more buffer off than in run 10, whose
estimates were 299.4 and 299.9 ps. The skew at SS of the builds so far is
given in the following table (own script, extracted parasitics).

.. list-table::
   :header-rows: 1

   * - Build
     - clk_mod skew / latest (ps)
     - clk_dsp skew / latest (ps)
     - clk_mod control flip-flops (ps)
   * - Run 10
     - 25.3 / 295.8
     - 28.8 / 270.9
     - 295.8, the latest sinks
   * - Rebuild of release 1.0
     - 44.8 / 303.0
     - 41.5 / 297.8
     - not measured here
   * - Run 11
     - 21.4 / 290.0
     - 31.0 / 273.0
     - 282.6, inside the tree
   * - Run 13
     - 21.8 / 291.2
     - 29.0 / 272.2
     - 282.9, inside the tree
   * - Run 15
     - 23.0 / 291.2
     - 30.5 / 269.5
     - 282.6, inside the tree

The skew was 21 to 31 ps in runs 10, 11, 13 and 15, and the rebuild's
latest arrivals lay 7 and 27 ps beyond run 10's, up to about one delay buffer, so
a skew of 21 to 45 ps at SS is to be expected between builds of one flow,
against the 80 ps limit. Builds of one commit now repeat, so they give one
figure.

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
the split is four chains on clk_mod, three on clk_dsp and one on hclk. The
chains of run 15 are listed in the following table. They include the
IQ_SWAP and BUS_ERROR flip-flops, and the 78 spare flip-flops are on no chain.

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
     - 2,666
     - 888, 889, 889
   * - 7
     - hclk
     - 281
     - 281

The planned split would have given a longest chain of 1,135 flip-flops on
clk_mod, against 889 on clk_dsp now.

Within its domain, each chain takes a slice of a serpentine order that runs
north to south in bands of two rows. The scan ports all lie on the north
edge, so a slice is walked from whichever of its ends is farther from the
chain's scan_out pin, and the slice's flip-flop nearest that pin is moved to
the end of the chain. Before this rule the tails lay 50 to 142 um from their
pins (run 10), and in another build of release 1.0 the repaired tail net of
chain 5, from the east arm, reached 320.4 ps of slew against the 320 ps
limit.
``scripts/check_chains.tcl`` traces each chain on the database and fails on a
chain that mixes domains, passes a synchronizer stage or ends more than 5 um
farther from its pin than its nearest flip-flop.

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
free. Slew and capacitance are repaired 10% under their limits, so that the
extracted figures at sign-off stay below the limits themselves.

Hold is repaired after the tree and again at global route with a margin of
14 ps, derived in the following table from the two builds of release 1.0
(run 10 and a rebuild of the same commit elsewhere), whose flows repaired to
5 ps.

.. list-table::
   :header-rows: 1

   * - Term
     - ps
     - Source
   * - Loss inside the block when the chip is timed flat
     - 6.0
     - allowance for hold lost when the chip times the block flat, taken
       at the upper end of the 4 to 6 ps expected there (no flat run of
       the chip was made)
   * - Loss from the global-route estimate to sign-off's extraction, worst build
     - 4.3
     - repair margin 5.0 against FF hold of +3.35 and +0.73 ps
   * - Spread of FF hold between builds of one commit
     - 2.6
     - +3.35 against +0.73 ps
   * - Sum, rounded up
     - 14.0
     -

A build repaired to 14 ps is expected at sign-off with at least 9.7 ps at FF
on its register paths, and so with 3.7 ps or more once the chip is timed
flat. Run 11, the first build with the present chain order, met that on every
register path (+11.9 ps at FF, extracted), but not on one port path. Its
chain 6 started at a flip-flop 113 um (Manhattan) from scan_in[6]. The flow's
worst hold at global route, under its own SDC, was +9.0 ps at FF, and on the
routed wires that port path came out at +0.9 ps at FF in func.

Hold in the three mode SDCs is therefore checked on the routed database by an
ECO stage, one mode after another (func, shift, capture), which holds every
endpoint, ports included, to 8 ps at SS and FF: the chip's 6 ps and 2 ps more.
Each round reads the extracted parasitics, which equal sign-off's, inserts
hold buffers where a mode has less than that, legalizes only the new cells
and removes the wires of every net on a new or moved cell. The func and
shift rounds leave those nets on their guides, and the capture round, which
estimates them from placement, routes all three rounds' nets at once,
because every incremental route takes about half an hour at this size. Before
that route the clock trunks' double-spacing rule is taken off, since the
trunks are already routed with their spacing, and the router otherwise
marks their pin connections beside the rails. A mode that already has the
margin leaves the database unchanged.

In run 15 the worst hold at global route was +14.0 ps at FF, and on the
routed wires every endpoint kept the margin in all three modes, with
+10.2 ps at FF in each, so no round inserted a buffer. The final database
has +10.2 ps of hold at FF under the flow's merged SDC.

Repeatable builds
-----------------

A build gives the same database wherever it runs at one thread count, so that
an ECO can start from the database that make rebuilds. Release 1.0 did not.
A clean checkout of its commit, built at the same 12 threads on another host
of the same kind, placed the block differently and ended with 4.2 ps less
setup at SS and 2.6 ps less hold at FF than run 10. Two faults made builds
of one commit differ, each enough on its own, and both are fixed.

- Synthesis left its cells and wires in an order that changed from run to
  run, even at one path on one host. The sets were equal after every step
  (the sorted RTLIL matched), but rename -enumerate numbered the objects in
  that order and write_verilog wrote them in it, so the database, whose order
  the placer follows, differed. The design is now sorted by name before it is
  numbered and again before the netlist is written.
- The floorplan script sorted each group of edge pins by object handle, whose
  text is the object's address. With another checkout path the heap lies
  differently, and two checkouts placed ahb_haddr[0] 4.9 um apart. The pins
  are now sorted by port name.

The other causes known for such a spread were tried and did not move the
result. Global placement from one floorplan database at 12 threads gave equal
databases in two runs with address randomization on, equal to run 10's, so
thread timing and address-keyed containers inside the tool did not change it.
On this host the C math library's FMA and AVX2 routines for exp, log, pow,
sin and atan give other last bits than its baseline routines, but global
placement gave the same iterations and result with the baseline routines
forced. Every step still runs with the baseline routines
(``GLIBC_TUNABLES`` in the Makefile) and without address randomization
(``setarch -R`` in ``scripts/run_logged.sh``), so that a host with other CPU
features runs the same code. The first line of every stage log names the CPU.
Runs 10 to 12 ran on an Intel Xeon Processor at 2.00 GHz with FMA, AVX2 and
AVX-512. Run 13 ran on an AMD EPYC with FMA and AVX2 (the first line of its
stage logs), and there release 1.0.1 was built again from e3f73dd at 12
threads. Its netlist and its floorplan, global placement, placement, global
route, routed and final databases equal those of run 12 digest for digest,
so the two CPU models give the same databases. The one stage that differed is the
clock tree of that flow, where the kit's mirroring pass flipped cells the
third way seen so far (place digest 8e6eb679f953a070, HPWL 172,817.7 um),
which global route's legalization brought back to run 12's database.

One tool step depended on where the checkout lies. The kit's mirroring pass
(optimize_mirroring), after placement and after the clock tree, chose
differently for one or two of its 15,600 flips when the checkout and build
paths differed (three builds at different paths mirrored 15,605, 15,606 and
15,607 cells, and in run 11 two builds differed by one hold buffer's
orientation after the tree). The tool's source shows the cause. It collects
the nets from a hash map keyed by the net object's address, sorts them by
half-perimeter with a sort that keeps no order among equal lengths, and
flips candidates greedily in that order, so nets of equal length are taken
in address order, and the heap's layout changes with the length of the path
strings that a session holds. From release 2.0 the flow runs the same greedy
pass from its own script (``flow/lib/mirror.tcl``), with the nets ordered by
length and then by name. On release 1.0.1's legalized global placement it
flipped as many cells as the tool (13,838) to the same wire length
(162,275.1 um from 165,313.8 um). In run 13 two builds of release 2.0, at
checkout paths of 38 and 46 characters, gave equal digests at every stage
and database files equal byte for byte up to the clock tree. From global
route on the files still differ in 213 to 470 bytes of internal object
numbering, whose cause was not found, while the DEF, netlist, LEF, GDS
records and Liberty views are equal.

``make signoff`` writes a digest of every stage database to
``reports/digests.txt``: the synthesized netlist's hash, and for each database
the hashes of its placement, pins, connectivity and wires, each sorted by
name, with its half-perimeter wire length. Two builds repeat where the files
are equal.

Four-state check
----------------

``scripts/xcheck/run.py`` simulates the block in Icarus with all three resets
applied and released and the test ports at their functional values. out_valid,
HREADYOUT and HRESP must be 0 or 1 at every sampling edge for 400 hclk cycles,
and reads of ID, CTRL, CANCEL and STATUS must return their reset values. It
runs on the RTL in CI and on the final netlist under ``make signoff``. out_i,
out_q and scan_out are data and are not checked.
