..
   ----------------------------------------------------------------------------
   README.rst : table of flow runs
   ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something is listed below, with a record of its own in
this folder where it changed the design or the flow. Slack is at SS in ps, with
ideal clocks before the tree and propagated clocks after it, scan flops, clock
gates, 5% OCV and 3% uncertainty; hold is the worst at FF. TNS is for clk_mod,
where all the failing endpoints were. Overflow is global routing's total, and
DRC the detailed router's violation count. Area is the standard-cell area
without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS clk_mod / clk_dsp
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - each data path alone
     - unit synthesis
     - see record
     - 
     - 
     - 
     - 
     - 
   * - 02
     - first RTL, 2 taps
     - global placement
     - -189.2 / -161.5
     - -7,445
     - 
     - 
     - 
     - 
   * - 03a
     - re-pipelined RTL, ABC at the period
     - placement, repaired
     - +1.1 / +146.7 (global: -74.5 / +148.4)
     - 0 (global: -7,146)
     - 
     - 
     - 
     - 6,864
   * - 03b
     - ABC at 700 ps for clk_mod, 2 taps
     - placement, repaired
     - +1.0 / +173.6 (global: -47.0 / +170.1)
     - 0 (global: -1,500)
     - 
     - 
     - 
     - 6,857
   * - 04
     - 3 taps (commit 924b1f8)
     - placement, repaired
     - +2.9 / +180.9 (global: -65.2 / +177.5)
     - 0 (global: -2,212)
     - 
     - 
     - 
     - 7,290
   * - 05
     - 2 taps
     - clock tree, repaired
     - +1.0 / +157.3 (before repair: -18.7 / +154.9)
     - 0
     - +4.1
     - 
     - 
     - 7,097
   * - 06
     - 3 taps
     - global route, repaired
     - +0.1 / +132.1 (before repair: -31.7 / +138.2)
     - 0
     - +5.0
     - 0
     - 
     - 7,523
   * - 07
     - 3 taps, tracks fixed (commit 579168b)
     - detailed route, first iteration
     - +0.1 / +109.2 (global route)
     - 0
     - +5.0
     - 0
     - 11,959, 2,930, 2,405, 902 and 656 after iterations 0 to 4
     -
   * - 08
     - 3 taps (commit 694700f)
     - detailed route, stopped after 12 iterations
     - +0.5 / +135.8 (global route)
     - 0
     - +5.1
     - 0
     - 11,468 to 216 after iterations 0 to 11, of which 205 RECTONLY on clock trunks
     - 7,512
   * - 09
     - 3 taps, new grid (commit 98af8cb)
     - GDS and full sign-off, without the hold ECO
     - +20.2 / +164.7 (extracted)
     - 0
     - -50.0 in the mode SDCs (ports), +2.2 on register paths
     - 0
     - 4
     - 7,516
   * - 10
     - flow SDC with every mode's port budgets, port buffers, trimmed OCC chains (commits f5a929b to 5fc0d55)
     - GDS, ECO (no repair needed), full sign-off and release
     - +19.8 / +158.6 (extracted)
     - 0
     - +3.4 in every mode (+18.0 at SS)
     - 0
     - 0
     - 7,543
   * - 11
     - sorted netlist and pins, chains ending near their pins, slew, capacitance and hold margins (commits edfde35 and 162d476); two builds
     - GDS, ECO (one hold buffer), full sign-off and release 1.0.1
     - +18.2 / +166.7 (extracted)
     - 0
     - +11.9 in every mode (+22.4 at SS)
     - 0
     - 0
     - 7,616
   * - 12
     - release 1.0.1 rebuilt from fc40860, then CTRL IQ_SWAP by functional ECO (47 cells by script, one hold buffer)
     - GDS, ECO route of 98 nets, full sign-off and release 1.1
     - +18.2 / +166.7 (extracted)
     - 0
     - +11.9 in every mode (+22.5 at SS)
     - 0
     - 163 to 0 after ECO iterations 0 to 5
     - 7,623
   * - 13
     - release 2.0: IQ_SWAP in the RTL, release 1.x's outline held, 39 spare groups, mirroring in name order (commits 3ccff74 to e25760a); two builds
     - GDS, ECO (two hold buffers), full sign-off and release 2.0
     - +16.6 / +171.4 (extracted)
     - 0
     - +11.0 in func and capture, +11.8 in shift (+28.2 at SS)
     - 0
     - 9,289 to 0 after iterations 0 to 6
     - 7,717
   * - 14
     - release 2.1: STATUS BUS_ERROR on release 2.0's routed database with 12 spares of ``spare_g33``, wired on M1 to M3 only (commits f68dc4a to the release 2.1 record)
     - trimmed and spliced route, full sign-off
     - +16.6 / +171.4 (extracted)
     - 0
     - +11.0 in func and capture, +11.8 in shift (+28.2 at SS)
     - 0
     - 94 to 0 after 19 iterations of the scratch route; 0 in the check of the spliced database
     - 7,717
   * - 15
     - release 2.2: BUS_ERROR in the RTL, configuration words taken in a fast reset, OCC gate SE on the synchronized scan_en (commits 40315f5 to the release 2.2 record)
     - GDS, ECO (no hold buffer needed), full sign-off and release 2.2
     - +21.1 / +171.8 (extracted)
     - 0
     - +10.2 in func, capture and shift (+22.6 at SS)
     - 0
     - 9,374 to 0 after iterations 0 to 4
     - 7,722
