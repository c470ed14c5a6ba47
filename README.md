# Monal-DFE

Monal-DFE (`monal_dfe`) is the digital back end of a quadrature bandpass
sigma-delta ADC for a 5G NR receiver, built in ASAP7 as one flat block. It
takes two complex 4-bit modulator samples per 1.125 GHz clk_mod cycle, decimates
by two in a sinc4 comb, removes the modulator's I/Q image with a three-tap
canceller trained by a sign-data LMS estimator, decimates by four in two CSD
halfbands, crosses to the 983.04 MHz clk_dsp domain through an asynchronous
FIFO, and selects a 50, 20 or 10 MHz channel in a four-engine complex
polyphase filter with eight 64x28 SRAMs. Output is 16-bit I/Q with a valid
strobe. A 32-bit AHB-Lite slave on hclk sets it up, and two on-chip clock
controllers serve at-speed capture. The outline is an L that wraps the
modulator, which sits in a notch at the south-west corner.

![Routed block](doc/images/monal_dfe_routed.png)

The picture is the routed block of run 11 (`runs/`, written by `make final`):
the notch (purple) is the modulator's south-west corner, the four SRAM pairs
(green) stand on the east edge, and signal and clock wires are drawn over the
cells, without the fillers.

## Status

**Release 1.0.1.** Run 11 built the block twice from clean checkouts, side by
side on one host at 12 threads each, with `build/` linked to an empty folder
and the checkouts at paths of different length. Both ran `make THREADS=12
signoff` at commit edfde35 to the routed database, at commit 162d476 from the
ECO stage on and at 96611aa for the own checks (the commits in between change
the ECO's hold target and the own checks, and no input of an earlier stage).
The two builds gave the same database at every stage but the clock tree's,
where one hold buffer's orientation differed until global route, by stage
digest
(`runs/11_repeatable_rebuild.rst`). Both ended SIGNOFF PASS with
`scripts/own_checks.sh` passing, and their sign-off reports hold the same
figures. The first ran with `SIGNOFF_ARGS=--record`, which renewed
`runs/signoff.csv`, and the second passed the record check. `signoff run
signoff/monal_dfe.toml --release` on the first build, at commit 8cf3650,
ended SIGNOFF PASS (29 passed) with `signoff/pending` empty. The RTL is frozen at commit
924b1f8, as in release 1.0.

Release 1.0 did not rebuild: a clean checkout of its commit built on another
host placed the block differently and ended SIGNOFF FAIL on the slew limit
(320.4 ps against 320 ps, on the buffer of scan_out[5], whose chain ended in
the east arm) and on the record
check (wire length 2.35% off), with hold at FF down to +0.73 ps. Synthesis
wrote the same cells in an order that changed from run to run, and the
floorplan ordered the edge pins by object address, which changes with the
checkout's path; both now sort by name. Each chain now ends at its flip-flop
nearest its scan_out pin, slew and capacitance are repaired 10% under their
limits, hold is repaired to 14 ps in the flow and every endpoint to 8 ps in
the ECO, and `make signoff` writes a digest of every stage.

With two builds side by side on the 15 cores at 12 threads each, a build took
about 4 hours 40 minutes: 2 hours 31 minutes to the routed database (93
minutes of it in detailed routing), 61 minutes for the ECO (29 of them in its
route), final stage, views and checks, 23 minutes for the sign-off run and
43 minutes for the own checks. Release 1.0's rebuild, alone on its host, took
3 hours 6 minutes.

The targets of the specification and the measured results of run 11 are
listed below (sign-off figures from its recorded run, own figures from
`scripts/own_checks.sh` on its final database; both builds gave the same).

| Target | Limit | Measured, run 11 | Source |
|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +18.2 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +387.2 ps | sign-off |
| Hold in func, shift and capture at SS / TT / FF | >= 0 | +22.4 / +18.4 / +11.9 ps (shift +27.2 at SS), no failing endpoint | sign-off |
| Slew / capacitance, worst pin, every mode and corner | <= 320 ps / 23.04 fF | 287.0 ps (FF) / 12.57 fF | sign-off |
| Placed cells (CANCEL_TAPS = 3) | about 50,000 | 52,643 (50,321 at synthesis, 2,101 hold buffers) | sign-off |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 (146.016 x 116.910 um) | sign-off |
| Starting utilization / final | 53% | 53.1% / 59.3% of the rows | run 04 / own |
| Insertion delay at SS, clk_mod / clk_dsp (OCC and control flops included) | <= 350 ps | 290.0 / 273.0 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 21.4 / 31.0 ps (FF: 27.7 / 23.7 ps) | own script |
| SLVT share of cells | <= 25% | 2.01% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.12% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.6 mW (38.2 mW in the SRAMs) | sign-off |
| Wire length | | 205,236 um, 492,891 vias | sign-off |
| Detailed-route markers | 0 | 0 (ECO route included) | sign-off |
| DRC of the GDS / LVS | clean | 0 violations beyond the stock markers / pass | sign-off |
| Ports with a buffer | every data port | every data port (150 port buffers) | sign-off |
| Scan chains flushed on the final netlist | 8 | 8 (850 to 889 flops; hclk 278), each ending at its flop nearest the pin | own script |
| Two pulses per capture request, none on the other OCC | pass | pass | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | sign-off bench |
| Image rejection, a = 0.05j and 0.05+0.02j | >= 50 dB (specification) | 57.3 and 61.3 dB | bench, test=image |
| Coverage, lines and branches | >= 90% | 99.26% and 98.59% | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off |
| Two builds of one commit, checkouts at different paths | equal | equal at every stage but the clock tree's (one cell's orientation), and from global route to the final database; 114 of 114 sign-off figures equal (RTL simulation time aside) | stage digests, sign-off |

The function figures are also checked by `make test` on every landing.

## Using it

The test command, which CI runs, is

    make test

It checks the committed vectors against the model, runs `signoff` on the
locked limits, the design, the testbench, coverage and mutants, takes the flow
from RTL through the legalized placement with the floorplan and chain checks, runs
`signoff --early` on the placed database, simulates both OCCs and runs the
four-state check on the RTL (each also on broken copies, which must fail).
`make place` builds the placed database. `make signoff` builds the whole
block to GDS with the hold ECO, the routed picture and the hand-off views
(LEF abstract of the L, Liberty by mode and corner, netlist, SPEF, SDC by
mode; see `doc/integration.rst`), runs the full sign-off, and then
`scripts/own_checks.sh`: insertion, skew and SLVT share, floorplan rules, the
chain trace, the shift simulation through every chain on the final netlist,
the four-state check on the RTL and the netlist, the OCC simulation, and the
LEF check and the Liberty check of all nine views, and the FIFO and port
slack reports. It also writes the digest of every stage to
`build/monal_dfe/reports/digests.txt`, which two builds can compare. `make
signoff SIGNOFF_ARGS=--record` also renews `runs/signoff.csv`.

Tools needed, as installed on the build machine: `signoff` (the sign-off
command, 1.6), Yosys 0.69 with `read_slang`, OpenROAD 26Q2 with OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and Python 3 with NumPy.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | Verilog, one module per file; top `monal_dfe.v` |
| `tb/` | self-checking testbench and the SRAM model |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func, shift and capture modes, and the flow's |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by the Makefile |
| `scripts/` | own checks: chains, floorplan, regions, clocks, shift, four-state and OCC simulations |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | datasheet, interface, OCC note, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items and known weaknesses

- The mirroring pass after the clock tree (optimize_mirroring) follows the
  session's memory layout: builds whose checkout or build paths differ in
  length chose differently for one or two of 15,600 cells. In run 11 the
  global route stage's legalization brought the two builds back to equal
  databases, but that is not assured for every pair of paths. Builds at the
  same paths repeat exactly.
- The OCC control flip-flops' delay chains are trimmed by whole buffers of
  16.5 to 17.6 ps on estimated wires, so their arrival, and with it the
  skew, can differ by about one buffer between flows: 21 to 45 ps at SS over
  run 10, release 1.0's rebuild and run 11, against the 80 ps limit.
- The flow's hold repair runs on its merged SDC and estimated wires, and left
  one port path (scan_in[6] into chain 6) at +0.9 ps at FF in the mode SDCs;
  the ECO's 8 ps margin repairs such paths on the routed wires.
- The Liberty abstracts assume ideal input transitions and carry no OCV
  derate; their check compares every data arc of the nine views but not the
  clock-tree arcs or the output transition tables. The LEF's OVERLAP outline
  is ignored by OpenROAD, whose ASAP7 technology LEF leaves that layer out;
  the obstructions still give the L.
- The OCC note and parts of the clocking chapter and integration notes quote
  run 10 figures (scan_en arrival, hclk mux, SPEF comparison), labelled so;
  they were not measured again on run 11.
- The canceller's carry into its output register is the critical clk_mod
  path (+18.2 ps after routing); the plan's seventh loop edge is still
  spare.
- The two halfbands and the two configuration receivers repeat much of each
  other's structure and were not merged into shared modules.
