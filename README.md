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

The picture is the routed block of run 09 (`runs/`, written by `make final`):
the notch (purple) is the modulator's south-west corner, the four SRAM pairs
(green) stand on the east edge, and signal and clock wires are drawn over the
cells, without the fillers.

## Status

**The block is not signed off.** The latest full run (run 09, flow of commit
98af8cb, RTL of commit 924b1f8) took the block from RTL to GDS and ran
`signoff run signoff/monal_dfe.toml` whole. It ended SIGNOFF FAIL only
because rows of `signoff/pending` had nothing left to fail; with those rows
removed, three checks stay open: routing (4 markers), slack (hold on
input-port paths, since the per-mode hold ECO was stopped) and electrical
(31 ports without a buffer). Every other check passed, among them drc, lvs,
ir, power, equiv, gatesim and crossings.

The RTL is frozen at commit 924b1f8. The full run called for no RTL change,
and a later one needs a reason from a report, a review or a failing test.

The targets of the specification and the measured results are listed below.
Figures are from run 09 unless another run is named; runs are described in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +20.2 ps (clk_mod) | 09, sign-off |
| Setup at SS, shift | WNS >= 0 | +419.9 ps | 09, sign-off |
| Hold, func / shift / capture, worst corner | >= 0 | -40.7 / -50.0 / -47.9 ps, input-port paths only (open) | 09, sign-off |
| Hold on register paths at FF (flow SDC) | >= 0 | +2.2 ps | 09, final stage |
| Placed cells (CANCEL_TAPS = 3) | about 50,000 | 51,265 (50,321 at synthesis) | 09 |
| Starting utilization / final | 53% | 53.1% / 58.6% of the rows | 04 / 09 |
| Insertion delay at SS, clk_mod / clk_dsp | <= 350 ps | 291.8 / 273.4 ps | 09, own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 22.5 / 30.7 ps | 09, own script |
| SLVT share of cells | <= 25% | 2.10% | 09, own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.13% (14.9 mV) | 09, sign-off |
| Power, workload at TT | | 61.6 mW (38.2 mW in the SRAMs) | 09, sign-off |
| Detailed-route markers | 0 | 4 (open) | 09 |
| DRC of the GDS / LVS | clean | 0 violations beyond the stock markers / pass | 09, sign-off |
| Scan chains flushed on the final netlist | 8 | 8 (850 to 889 flops; hclk 278) | 09, own script |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | 09, bench |
| Image rejection, a = 0.05j and 0.05+0.02j | >= 50 dB (specification) | 57.3 and 61.3 dB | bench, test=image |
| Coverage, lines and branches | >= 90% | 99.26% and 98.59% | 09, sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 09, sign-off |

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
block to GDS with the hold ECO and the hand-off views (LEF, Liberty by mode
and corner, netlist, SPEF, SDC), runs the full sign-off, and then
`scripts/own_checks.sh`: insertion, skew and SLVT share, floorplan rules, the
chain trace, the shift simulation through every chain on the final netlist,
the four-state check on the RTL and the netlist, and the OCC simulation. Run
09 took 2 hours 10 minutes on 14 threads to GDS without the ECO, and the
sign-off run 21 minutes more.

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

## Open items

- Hold on input-port paths in all three modes (up to -50 ps). The flow repairs
  hold with one merged SDC that times the test ports against functional
  clocks, and the per-mode ECO stage (`make eco`) was stopped in run 09: its
  incremental route of 25 nets reported 696 markers after a first iteration of
  14 minutes. The Makefile now routes the shift and capture rounds together;
  why an incremental route opens so many markers is not yet known.
- Four router markers at the SRAM pairs. The floorplan now leaves one M4 track
  between the two SRAMs of a pair, which has passed the floorplan checks and
  CI but has not yet been routed.
- 31 ports without a buffer (electrical), the scan outputs among them, since
  the chains are stitched after the ports are buffered.
- The chain split follows the flop counts (four chains on clk_mod, three on
  clk_dsp, one on hclk) rather than the plan's three and four.
- The FIFO is placed outside its boundary box; an exclusive fence there made
  global placement diverge (run 02).
- The clk_mod estimator's update stage is the critical path (+20.2 ps after
  routing); the plan's seventh loop edge is still spare.
