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

The picture is the routed block of run 10 (`runs/`, written by `make final`):
the notch (purple) is the modulator's south-west corner, the four SRAM pairs
(green) stand on the east edge, and signal and clock wires are drawn over the
cells, without the fillers.

## Status

**Release 1.0.** Run 10 rebuilt the block from a clean checkout with
`make signoff` (RTL of commit 924b1f8, flow of commits f5a929b to 5fc0d55; see
`runs/10_signed_off.rst`), and `signoff run signoff/monal_dfe.toml --release`
on its database, at commit 9c6c012, ended SIGNOFF PASS with
`signoff/pending` empty. `scripts/own_checks.sh` passed on the same database.
Of the commits after 5fc0d55, one changed the ECO's routing step, which run 10
did not reach because hold was already met, and the others change the OCC mux
comment in the capture SDC, documents, records and the Makefile's picture
prerequisite. The RTL is frozen at commit 924b1f8.

The targets of the specification and the measured results of run 10 are
listed below (sign-off figures from its recorded run, own figures from
`scripts/own_checks.sh` on its final database).

| Target | Limit | Measured, run 10 | Source |
|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +19.8 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +358.6 ps | sign-off |
| Hold in func, shift and capture at SS / TT / FF | >= 0 | +18.0 / +9.7 / +3.4 ps, no failing endpoint | sign-off |
| Placed cells (CANCEL_TAPS = 3) | about 50,000 | 51,618 (50,321 at synthesis) | sign-off |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 (146.016 x 116.910 um) | sign-off |
| Starting utilization / final | 53% | 53.1% / 58.8% of the rows | run 04 / own |
| Insertion delay at SS, clk_mod / clk_dsp (OCC and control flops included) | <= 350 ps | 295.8 / 270.9 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 25.3 / 28.8 ps (FF: 30.4 / 21.1 ps) | own script |
| SLVT share of cells | <= 25% | 2.09% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.13% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.6 mW (38.2 mW in the SRAMs) | sign-off |
| Detailed-route markers | 0 | 0 | sign-off |
| DRC of the GDS / LVS | clean | 0 violations beyond the stock markers / pass | sign-off |
| Ports with a buffer | every data port | every data port (150 port buffers) | sign-off |
| Scan chains flushed on the final netlist | 8 | 8 (850 to 889 flops; hclk 278) | own script |
| Two pulses per capture request, none on the other OCC | pass | pass | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | sign-off bench |
| Image rejection, a = 0.05j and 0.05+0.02j | >= 50 dB (specification) | 57.3 and 61.3 dB | bench, test=image |
| Coverage, lines and branches | >= 90% | 99.26% and 98.59% | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | sign-off |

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
LEF and Liberty abstract checks. `make signoff SIGNOFF_ARGS=--record` also
renews `runs/signoff.csv`. Run 10 took 1 hour 49 minutes on 12 threads to the
routed database, 25 minutes more to the views, and the sign-off run 16
minutes.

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

- The ECO's routing round has not routed a repair to zero markers: run 10
  needed no hold repair, and on run 09's database, with the clock trunks'
  rule taken off, the route stood at 9 markers (4 of them that floorplan's
  SRAM pair markers) when it was stopped in its second iteration.
- The Liberty abstract check compares the func views at SS and FF only; the
  shift, capture and TT views are written by the same script but not
  compared. The abstracts assume ideal input transitions and carry no OCV
  derate, and the LEF's OVERLAP outline is ignored by OpenROAD, whose ASAP7
  technology LEF leaves that layer out; the obstructions still give the L.
- Hold margin at FF is +3.4 ps in every mode, less than the 4 to 6 ps by
  which timing inside a block can worsen when it is timed flat in the chip.
- The clk_mod estimator's update stage is the critical path (+19.8 ps after
  routing); the plan's seventh loop edge is still spare.
- The two halfbands and the two configuration receivers repeat much of each
  other's structure and were not merged into shared modules.
