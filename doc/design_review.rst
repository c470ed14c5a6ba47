..
   ----------------------------------------------------------------------------
   design_review.rst : design review findings and their coverage
   ----------------------------------------------------------------------------

=============
Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan. Each finding below was shown with a concrete failing
case. The fix was taken into the specification, and the test or run named
beside it covers it. Bench runs are those of ``tb/monal_dfe_tb.sv`` (their
names are the plusargs listed in ``design.json``).

1 First review
==============

The first review covered ordinary operation, limits with errors and mode
changes, and budgets. Its findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The update ``w += 2^-step y csgn(x[n-k])`` zeroes the mean of
       ``y x`` rather than the image. With coupling a = 0.05j it settles at
       about 2a and leaves 26 dB of image rejection.
     - high
     - The regressor is the output: ``w += 2^-step y[n] csgn(y[n-k])``,
       which settles at a. The loop stays at 6 edges.
     - Bench runs ``test=image`` (a = 0.05j and 0.05+0.02j) against the
       specification's rejection figure; the model's figure in section 3.
   * - 2
     - hresetn released through a two-flop synchronizer: a transfer in the
       first two hclk cycles after release completes with HREADYOUT at its
       reset value and is lost.
     - high
     - hresetn is synchronous to hclk, as AHB-Lite requires, and the slave
       takes it directly as a synchronous reset.
     - Bench run ``test=resets``: a write and a read in the first hclk cycle
       after hresetn rises.
   * - 3
     - Toggle handshakes lose their parity across a reset of one side, so
       the filter can run while the registers read held, and a coefficient
       write then corrupts a bank in use.
     - high
     - Both ends of every handshake are realigned on either reset; the hclk
       side resends the whole word; fast domains load defaults from a
       synchronized hresetn; clk_dsp refuses coefficient and decimation
       writes unless its own engines are held.
     - Bench run ``test=resets``: each reset alone after an odd and an even
       number of writes, with read-back and output compared with the model.
       A word that crosses while its domain enters reset is covered by row
       39.
   * - 4
     - The coefficient-write handshake hangs the bus when rst_dsp_n falls
       while a write waits, and a stale request writes a coefficient after
       hresetn.
     - high
     - A per-domain status flop on hclk, set by the fast reset and
       synchronized, ends a waiting transfer and answers new accesses with
       ERROR. Handshakes are realigned as in 3.
     - Bench run ``test=coef_reset``: rst_dsp_n during the second write of
       a load, hresetn after the first.
   * - 5
     - A second configuration write 2.5 ns after the first changes the word
       while the fast domain captures it, so fields can be read mixed.
     - medium
     - The crossing word is a holding register loaded only after the
       previous acknowledge; a write that finds the handshake busy waits
       with HREADYOUT low.
     - Bench run ``test=back_to_back`` with two seeds that shift the clock
       phases.
   * - 6
     - rst_mod_n alone clears the taps but not the pipeline, so the first
       updates after release use stale products.
     - medium
     - A valid bit with a reset travels with each sample; taps update and
       the FIFO is written only for valid samples; the input is forced to
       zero in reset; the specification names the first exact output.
     - Bench run ``test=resets`` (rst_mod_n in mid-traffic, bit-exact
       output and taps); the four-state reset simulation.
   * - 7
     - Insertion: an OCC of 72 to 95 ps plus a 300 ps tree exceeds 350 ps,
       and a FIFO at north centre stretches both trees.
     - high
     - 70 ps for the OCC (one selecting cell and one ICG), 250 ps for the
       tree, SLVT clock cells, M5 and M6 trunks, FIFO at the domain
       boundary north-east of the corner.
     - Own insertion and skew script ``scripts/clock_report.tcl`` on the
       clock-tree database at SS and FF.
   * - 8
     - The inner-corner region of 0.25 W by 0.35 H would be 86% to 114%
       dense against the 53% plan.
     - high
     - A band about 25 um wide along both inner edges of the notch, at
       least 2,400 um2.
     - Own region utilization script on the placed database.
   * - 9
     - The stock macro halo of 2 um removes the rails from the gaps between
       SRAM pairs, so hold buffers there are unpowered.
     - medium
     - Macro-grid halo of 0.5 um or less; a powered band about 4 um wide
       west of the SRAM pins.
     - Own floorplan check (rails in the gaps). In run 09, 145 SRAM input
       pins are driven by hold buffers, 129 of which stand in the band.
   * - 10
     - M6 and M8 are both horizontal, so M8 straps joined only by M7 stacks
       reach the grid only where they cross M6 straps.
     - medium
     - M7 vertical straps; M6 to M7 vias at a cut pitch of 0.34 by 0.08 um.
       The coarse 21.6 um M7 pitch first planned left 8.6% of drop at the
       SRAMs (run 08), so M7 is at 5.4 um and M6 at 2.7 um.
     - Sign-off checks grid and ir on the routed block: both pass in run
       09, with a worst static drop of 2.13%.
   * - 11
     - Four clk_mod chains and three clk_dsp chains give chain lengths 1.66
       times apart.
     - low
     - Chains split by flop count. The first synthesis had more scan flops on
       clk_mod (3,403) than on clk_dsp (2,665), so the split is four chains on
       clk_mod, three on clk_dsp and one on hclk: 851, 889 and 278 flops at
       most in run 09, against 1,135 for the planned split.
     - Own chain check on the stitched database (``make check-chains``, and
       in CI on the global placement); shift simulation of every chain on
       the final netlist.

2 Second review
===============

The second review read the corrected plan for hazards that simulation and
static timing both miss. Its cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The status flop set by a fast reset is asynchronous to hclk. If it
       changes inside the setup window of the AHB state, HREADYOUT and HRESP
       flops, they can disagree, reporting a lost write as done or hanging
       the bus.
     - high
     - The status passes through a synchronizer before any AHB logic reads
       it, and a fast-domain access waits until the synchronized status
       covers its address phase.
     - Bench run ``test=coef_reset``; the crossings check (status
       synchronizer structure).
   * - 13
     - The asynchronous assertion of a domain reset reaches synchronous-reset
       flops at different times around one edge, so a write-enable flop can
       capture 1 while the address flops clear, writing a coefficient to
       address 0.
     - high
     - The reset synchronizer output passes through two more flops, and
       every synchronous reset comes from the second, so assertion is
       synchronous and timed.
     - Static timing of the reset flops in every mode; bench run
       ``test=coef_reset``.
   * - 14
     - The OCC can fire before scan_en reaches every scan flop and clock
       gate, and no mode times scan_en because case analysis holds it.
     - high
     - The OCC waits 16 functional cycles after the synchronized fall of
       scan_en; the capture mode leaves scan_en free and bounds its paths by
       a maximum delay shorter than the wait.
     - OCC simulation; capture-mode timing of scan_en.
   * - 15
     - The plan did not say what happens to FIFO words while the filter is
       held. If a held filter stops reading, the FIFO fills and the first
       outputs after release mix samples from both sides of a gap.
     - medium
     - While held, the clk_dsp side reads and discards FIFO words; phase 0
       starts with the first word read after release.
     - Bench runs ``test=workload`` and ``test=coef`` (exact outputs from
       the first one after release).

3 Closure findings
==================

The first full run to GDS (run 09) showed faults in the constraints, the flow
and the views that no unit test or review had caught. Each is listed in the
following table with the run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The flow SDC timed the ports more loosely than the mode SDCs: mod_*
       only on clk_mod (shift times them on scan_clk), scan_in only on
       scan_clk (func times them on their chain's clock), and scan_en without
       a hold check (capture checks it into the hclk flops on scan_clk).
       Capture also counts scan_clk from the hclk flops' mean arrival, 38 ps
       (FF) to 65 ps (SS) earlier than the flow's. Repair never saw these
       paths, and sign-off found hold misses of -40.7, -50.0 and -47.9 ps.
     - high
     - The flow SDC carries every mode's budget at every port, and moves the
       minimum delay of the ports that capture times on scan_clk earlier by
       the difference of the two mean arrivals.
     - Sign-off slack check in every mode and corner, run 10.
   * - 17
     - No port had a buffer, and the scan outputs shared the net of the
       last flip-flop's functional fan-out; two groups of AHB read-data
       outputs shared one net each, which the Liberty abstract cannot model
       (up to 66.9 ps optimistic at SS).
     - medium
     - Every data port gets a buffer after scan stitching.
     - Sign-off electrical check (port buffers) and the Liberty abstract
       check, run 10.
   * - 18
     - The two SRAMs of a pair abutted, leaving the upper SRAM's rd_out[0]
       pin 0.048 um from the lower SRAM's obstruction, where wide M4 needs
       0.072 um: four router markers in run 09.
     - medium
     - The pair is placed one M4 track apart.
     - Sign-off routing check, run 10.
   * - 19
     - The tree builder balanced each OCC's control flip-flops with a delay
       chain sized on estimated wires. The routed tree came out faster and
       the chain did not, which put the control flip-flops 59 and 83 ps
       behind the tree: 351.2 and 356.5 ps of insertion and 81.9 and
       113.9 ps of skew at SS, over the 350 and 80 ps limits.
     - medium
     - The chain is cut back until the control flip-flops arrive no later
       than the earliest tree sink.
     - Own clock report on the final database, run 10.
   * - 20
     - The LEF abstract obstructed the whole bounding box on every layer,
       the notch included, and the Liberty abstracts kept the driving cell
       (18 ps in the mod_* arcs) and counted the output load twice (34 ps).
     - medium
     - The LEF gives the L and leaves the notch free, and the Liberty is
       written without driving cell and load.
     - Own LEF and Liberty abstract checks, each also on a broken copy,
       run 10.

4 Release findings
==================

Release 1.0 was rebuilt from a clean checkout of its commit on another host
of the same kind, and its hand-off was read again. The findings are listed
in the following table with the run that covers their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The rebuild of release 1.0 did not give run 10's block: synthesis
       wrote the same cells in another order, and the edge pins were
       ordered by object address. It ended with setup +15.6 ps and hold
       +0.73 ps at FF, failed the slew limit on the scan_out[5] buffer input
       (320.4 ps against 320 ps, a chain ending in the east arm), and its wire length
       was 2.35% from the recorded figure.
     - high
     - The netlist is sorted before it is numbered and written, pins are
       ordered by name, every stage's digest is written, chains end at the
       flip-flop nearest their port, slew and capacitance are repaired 10%
       under their limits, and hold is repaired to 14 ps.
     - Two clean-checkout builds at different paths, compared by stage
       digest, both to SIGNOFF PASS, run 11.
   * - 22
     - The Liberty abstract check compared only the func views at SS and
       FF, so six of the nine views that make writes were never read.
     - medium
     - The check reads every mode and corner against the block's own
       timing, each with a broken copy that must fail.
     - Own Liberty abstract check, run 11.
   * - 23
     - The implementation chapter's FIFO placement figures were those of
       run 09, measured by hand.
     - low
     - ``scripts/fifo_report.tcl`` measures them on the final database.
     - FIFO report on the final database, run 11.

5 Review of the I/Q swap change
===============================

The plan for release 1.1, which adds CTRL IQ_SWAP by a functional ECO on
release 1.0.1's routed database, was reviewed before the change was made.
The findings are listed in the following table with the test or run that
covers each. Run 12 is the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The output registers hold between strobes through a selection at
       their D pins, since the kit's flip-flops have no enable. A swap
       selected by IQ_SWAP alone at the D pin would make out_i load out_q on
       every edge without a strobe, so the buses would toggle at half the
       clk_dsp rate. Copying the changed registers' fan-in cones from a new
       synthesis instead would add about 110 cells and leave about 70 base
       cells dead.
     - high
     - The select is IQ_SWAP and the load strobe together (one NOR2 and one
       OR2 from total_valid's QN and the clk_dsp copy's QN), in front of
       each register's own D net. The edit is a script on the database that
       keeps every base cell, and equivalence against the patched RTL's
       synthesis proves it.
     - Bench run test=iq_swap compares both buses on every clk_dsp cycle
       between strobes. Sign-off equiv and frozen on the ECO, run 12.
   * - 25
     - The output registers sample the old IQ_SWAP on the edge that applies
       the word, so the sample due on that edge is unswapped, while the plan
       said it was swapped.
     - medium
     - The first swapped sample is the first loaded after the applying
       edge. The interface chapter gives the edges on which a sample has the
       old setting, either, or the new one.
     - Bench run test=iq_swap toggles IQ_SWAP 48 times in mid-stream at
       decimation 4, 24 of them placed on edges 3 to 5 of the window, and
       judges every sample against that window. In RTL simulation edge 4
       shows both settings (release 2.0).
   * - 26
     - The holding word bit is an hclk flip-flop. Stitched into a clk_dsp
       chain, as the plan had it, that chain would hold two capture domains.
     - medium
     - Both hclk flip-flops join chain 7 in front of HOLD. Only the clk_dsp
       copy joins a clk_dsp chain, in front of cfg_hold in chain 4.
     - Own chain check and shift simulation on the ECO netlist, run 12.
   * - 27
     - Repair after the last route and extraction would leave its buffers
       unrouted in the GDS, so LVS would fail and the SPEF and views would
       describe the design before repair.
     - medium
     - Repair by mode runs on the placed edit. The edit is then routed,
       extracted and timed in every mode, and the second repair, which
       changes nothing when every margin is met, is routed in its capture
       round before the final stage extracts and streams.
     - Sign-off routing, lvs and parasitics checks on the ECO, run 12. The
       rebuilt check has nothing to judge, since no view is committed.

6 Review of release 2.0
=======================

The plan for release 2.0, which writes IQ_SWAP into the RTL, holds release
1.x's outline and places spare cells for a later metal-only change, was
reviewed before the change was made. The findings are listed in the
following table with the test or run that covers each. Run 13 is the first
full build of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - Spare SDFHx1 flops with their clock pins on a tie net reach the scan
       stitcher, which finds no clock domain for them and stops before
       global placement is saved. Past that, the chain check and the shift
       simulation fail on about 70 scan flops in no chain, and the flow's
       timing check reports their clock pins as unclocked.
     - high
     - The groups are created after stitching. The chain check, the shift
       simulation and the flow's unclocked check skip the spare_* names and
       accept only the spare flops' tied clock pins. The spare check covers
       the spare flops instead.
     - The flow in CI on the 2.0 RTL with spares. Chain check and shift
       simulation on run 13's final database, with broken copies (a spare
       stitched into chain 4, a functional scan flop left off its chain)
       that must fail.
   * - 29
     - dont_touch on every spare reaches the clock tree stage with
       dont_touch flops, and a dont_touch flop stops the tree builder.
     - high
     - dont_touch is set on the combinational spares, the ties and the tie
       nets only. The spare flops stay free, and the spare check confirms
       their master, place and ties.
     - Run 13 through the tree and the rest of the flow. Spare check on its
       tree and final databases.
   * - 30
     - Liberty views cannot carry OCV, since write_timing_model sets the
       derates aside, so a view check at sign-off's derates would differ by
       about 5% of every path. A BUFx4 driving cell kept for its transition
       adds up to 18 ps of driver delay that the chip adds again.
     - medium
     - The views stay underated. Inputs take the BUFx4 transition as an
       input transition. The view check adds clock-to-output arcs and output
       transition tables, and reports how far the block's derated timing
       lies from each view, which the integration notes give as the chip's
       margin.
     - View check on all nine views of run 13, with the three earlier broken
       copies and one that moves an output transition entry, each failing.
   * - 31
     - The nearest leaf net of a domain can be a gated leaf (halfband bank
       clocks, configuration receiver clocks), which pulses once per load, so
       a spare flop joined to it clocks only on that strobe.
     - medium
     - A spare flop joins the nearest ungated leaf of its register's domain,
       and a gated leaf only for a register with the same enable. The spare
       check and the spare list give each group's nearest ungated leaf of
       clk_mod, clk_dsp and hclk.
     - Spare check on run 13. In the metal-only change, sign-off equiv and
       rtl and the testbench.
   * - 32
     - A spare check that holds every spare to tied inputs and an open output
       fails by construction on any database whose change uses a spare.
     - low
     - A change lists the spares that it uses and the pins that each keeps
       tied, and the check holds only the rest to the unused rules.
     - Spare check with a used-spare list, and a broken copy whose used spare
       leaves its output open.
   * - 33
     - The floorplan derived the outline from the synthesized area. IQ_SWAP's
       cells grow it to about the 17,100 um2 die-area goal and move the pins
       and SRAMs against the chip's floorplan.
     - low
     - The outline, rows, grid, SRAM places and pin places of release 1.x are
       held as they are, and the starting utilization is reported.
     - Sign-off placement figures and the die-area goal on run 13. The LEF
       compared with release 1.1's.

7 Review of release 2.1
=======================

The plan for release 2.1, which adds STATUS BUS_ERROR by a metal-only change
that uses release 2.0's spare cells, was reviewed before the change was made.
The findings are listed in the following table with the test or run that
covers each. Run 14 is the change.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 34
     - The flag is a spare flop stitched into the hclk chain. The chain
       check and the shift simulation fail on any spare flop in a chain,
       and the spare check exempts only the clock pin of a used spare, so
       it still fails on the flop's SI and QN pins.
     - high
     - The spare check, the chain check, the shift simulation and the
       clocking report all read the used-spare list. A listed spare flop
       counts as a functional flop and must be on its own domain's chain
       with SE on scan_en. An unlisted spare on a chain still fails, and the
       broken copies stitch an unused spare.
     - Own checks on the release 2.1 database with the used-spare list, run
       14, the shift simulation running through the lengthened hclk chain.
       Broken copies (an unlisted spare stitched into chain 4, the used flop
       left off its chain) that must fail.
   * - 35
     - Clock nets are routed on M4 to M7, so the hclk leaf net that gains
       the flag's clock pin has V3 and M4 wiring. An incremental route tears
       the net up and routes it again, which changes those layers and fails
       the held layers. The AHB port nets and scan_en can do the same.
     - medium
     - The layers of every touched net are read from release 2.0's DEF
       first. A net that gains a load keeps its wiring and gains a short M1
       to M3 branch from one of its pins. Other nets that the router would
       move are held as special wires. The [frozen] table holds every layer
       that the change does not need, and any layer opened is recorded with
       its reason.
     - Sign-off frozen check with base_layers and the held layers on the
       release 2.1 database. Run 14 lists the layers that changed.
   * - 36
     - A clear decoded from the STATUS address, the write bit and
       hwdata[2] alone is active in idle cycles, where the slave's address
       registers follow the bus, and on the edge on which a wrong-size
       STATUS write fails. A write of 0x4 to 0x00C answered by another
       slave, or a byte write, then clears a set flag, and the plan gave no
       priority between set and clear.
     - medium
     - The clear is qualified by the slave's transfer state, so only an
       accepted word write to STATUS that ends OKAY clears. The set wins
       over the clear.
     - Bench run ``test=bus_error``: a byte write of 0x4 to STATUS after an
       ERROR leaves the flag at 1, and an unselected write of 0x4 at an
       address ending in 0x00C while the flag is 1 clears nothing.
       Hand-made mutants that drop each qualifying term of the clear. A
       wrong-size write sets the flag on its failing edge and again on the
       next, so dropping the size term or reversing the priority, alone or
       together, changes nothing at the ports, and no mutant covers them.
       The proof in ``tests/formal/bus_error`` (``make formal``) shows that
       each of the three returns the same bit 2 on every STATUS read as the
       design as built.
   * - 37
     - ahb_hrdata has no enable flop in ASAP7, so its hold selection is in
       its D logic. The flag ORed with the STATUS select at the D pin of
       ahb_hrdata[2] sets bit 2 on an ERROR response, a write or an idle
       cycle with the address at 0x00C, all of which must leave ahb_hrdata
       unchanged, and equivalence fails on that register.
     - medium
     - The flag enters ahb_hrdata[2]'s D logic as an AND-OR term under the
       STATUS select and the existing load condition, and the RTL patch
       writes the read the same way.
     - Bench comparison of ahb_hrdata after ERROR responses to STATUS and
       after idle cycles at 0x00C with the flag set. Sign-off equiv and rtl
       on the edited netlist, run 14.
   * - 38
     - A set taken from the ERROR_FIRST state acts one edge after ahb_hresp
       rises, while the specification sets the flag on that edge, so
       equivalence against an RTL patch written from the specification
       fails on the flag's next state.
     - low
     - The set is the D term of ahb_hresp's register, in the edit and in
       the RTL patch alike.
     - Sign-off equiv and rtl on the edited netlist, run 14. Bench: a STATUS
       read right after each kind of ERROR returns 1. No read samples the
       flag before the second ERROR edge, so only equivalence sees a late
       set.
       The proof in ``tests/formal/bus_error`` shows that a set one edge
       late, or one without the second-edge term, returns the same bit 2 on
       every STATUS read as the design as built.

8 Faults in release 2.1
=======================

Two faults were found in release 2.1 after its release. Release 2.2 (run 15)
mends both in the RTL and is a new full layout run. They are listed in the
following table with the test that covers each.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - A CTRL or CANCEL word that lands while its fast domain is in reset
       is acknowledged but dropped, so the domain runs on its old copy from
       the release until the resend. A CANCEL write of FREEZE 1 that ends
       OKAY 0.03 ns before rst_mod_n falls leaves nonzero taps that stay
       frozen, and a CTRL write of HOLD 1 at 100 MHz hclk lets the filter
       output while CTRL reads held.
     - high
     - Each receiver takes every word that it acknowledges, in its domain's
       reset too. Only the synchronized hresetn restores its copy.
     - Bench run ``test=resets`` (second part): CANCEL = 0x1 ending OKAY at
       ten offsets of the rst_mod_n fall from -30 to +0.3 ns, at 50 and 400
       MHz hclk, with every TAPk read 0 after the reset. Bench run
       ``test=iq_swap`` (third part): HOLD 1 and an IQ_SWAP change against
       rst_dsp_n. Hand-made mutants 16 and 17 put the drop back in each
       receiver.
   * - 40
     - At the scan_en rise after a capture, the OCC gate's SE and the
       clock cell's select both follow scan_en with no order between them.
       If SE arrives first, a functional edge passes the open gate and the
       select cuts it short, so a runt pulse reaches the domain while its
       flip-flops are entering shift.
     - high
     - The gate's SE is scan_en AND the OCC's synchronized scan_en, so the
       select has taken scan_clk two or three functional edges before the
       gate opens. The first scan_clk rise comes at least four periods of
       the slower fast clock after scan_en rises.
     - OCC simulation with 60 ps on the select path, scan_en swept from
       100 ps before to 10 ps after a functional rise, pulses counted from
       the scan_en rise on. The broken copy ``gate_se`` (SE on scan_en)
       must fail.
