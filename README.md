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

![Routed block with the spare cell groups](doc/images/monal_dfe_2_2_spares.png)

The picture is the routed block of release 2.2 (run 15, written by `make
signoff` as `reports/6_final_spares.png`), drawn without wires, with the 39
spare cell groups in yellow. The notch is the modulator's south-west corner
and the four SRAM pairs stand on the east edge.

## Status

**Release 2.2.** A new full layout run (run 15) of the RTL with STATUS
BUS_ERROR built in and two mends. The CTRL and CANCEL receivers in the fast
domains now take every word that they acknowledge, also while their own
domain is in reset, so a write that ends OKAY governs the domain from its
release on. Each OCC's clock gate now opens for shift only after its
synchronized scan_en has risen, so the clock cell switches to scan_clk
behind a closed gate and no runt functional pulse reaches the domain at the
scan_en rise. The first scan_clk rise must come at least four periods of the
slower fast clock after scan_en rises (`doc/occ_note.rst`).

**Sign-off.** `make THREADS=12 signoff` on a clean checkout of 40315f5
(AMD EPYC, 15 CPUs, 1 h 42 min) built every stage and view. From the final
tree with the same build, `signoff run signoff/monal_dfe.toml --record`
ended SIGNOFF PASS (28 passed) and renewed `runs/signoff.csv`, `signoff run
signoff/monal_dfe.toml --release` ended SIGNOFF PASS (29 passed, the record
check comparing 16 figures), `signoff/pending` is empty, and
`scripts/own_checks.sh` passed. A second clean build at a8c5b1e, whose build
inputs are the same, ended SIGNOFF PASS with the record check comparing 16
of 16 figures, passed the own checks, and gave equal digests at every stage
and a byte-equal final database, netlist, DEF, LEF and Liberty views.

**Builds.** Release 2.2 is built and signed off at main by `make signoff`.
Release 2.1 (the BUS_ERROR metal-only change on release 2.0, run 14) is
built at d3b6f13, where `make signoff` builds release 2.0 and `make
bus-error-signoff` builds and signs off release 2.1 on it. Its scripts,
patches, sign-off configuration and used-spare list stay in `eco/bus_error`
and `signoff/monal_dfe_bus_error.toml`, outside the build and CI. Release
1.1 is built from e3f73dd with `make iq-swap-signoff` and release 1.0.1 from
fc40860 with `make signoff`.

The targets of the specification and the results of release 2.2 (run 15)
are given below beside release 2.0's (run 13), the last full run before it,
from the recorded sign-off runs and the own figures of
`scripts/own_checks.sh` on each final database.

| Target | Limit | Release 2.0 (run 13) | Release 2.2 (run 15) | Source |
|---|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +16.6 ps (clk_mod), TNS 0 | +21.1 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +389.5 ps | +385.5 ps | sign-off |
| Hold in func and capture at SS / TT / FF | >= 0 | +28.2 / +19.2 / +11.0 ps | +22.6 / +19.5 / +10.2 ps | sign-off |
| Hold in shift at SS / TT / FF | >= 0 | +32.6 / +20.6 / +11.8 ps | +28.3 / +19.5 / +10.2 ps | sign-off |
| Slew / capacitance, worst pin, every mode and corner | <= 320 ps / 23.04 fF | 261.9 ps (FF) / 9.82 fF | 290.2 ps (FF) / 9.42 fF | sign-off |
| Cells synthesized / placed (CANCEL_TAPS = 3) | about 50,000 | 50,453 / 53,466 (663 spares) | 50,488 / 53,563 (663 spares) | sign-off |
| Spare cells | about 35 groups, 600 cells, every register within 20 um | 39 groups, 663 cells, worst register 15.3 um | 39 groups, 663 cells, worst register 15.3 um | own spare check |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 (held) | 17,070.7 um2 (held) | sign-off |
| Starting utilization | about 53% | 53.1% | 53.1% | floorplan log |
| Insertion delay at SS, clk_mod / clk_dsp | <= 350 ps | 291.2 / 272.2 ps | 291.2 / 269.5 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 21.8 / 29.0 ps (FF 27.4 / 23.0) | 23.0 / 30.5 ps (FF 28.4 / 27.9) | own script |
| SLVT share of cells | <= 25% | 2.02% | 2.02% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.13% (14.9 mV) | 2.13% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.7 mW | 61.7 mW | sign-off |
| Wire length | | 207,751 um, 496,255 vias | 207,617 um, 498,416 vias | sign-off |
| Detailed-route markers | 0 | 0 (9,289 after the first iteration) | 0 (9,374 after the first iteration) | sign-off |
| DRC of the GDS / LVS | clean | 0 beyond the stock markers / pass | 0 beyond the stock markers / pass | sign-off |
| Scan chains flushed on the final netlist | 8 | 850 to 889 flops, hclk 280, spares on none | 850 to 889 flops, hclk 281, spares on none | own script |
| Two pulses per capture request, none on the other OCC, no runt at the scan_en rise | pass | pass (no runt case then) | pass, with 60 ps on the select path | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | 13.981 | sign-off bench |
| Coverage, lines and branches | >= 90% | 99.27% and 98.98% | 99.71% and 99.66% | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved unobservable | 30 of 30 and 19 of 20, the survivor proved unobservable | sign-off, `make formal` |
| Hand-made mutants | all caught | IQ_SWAP: 15 of 15 | 29 of 29 (IQ_SWAP, the two receivers, BUS_ERROR), and 5 proved unobservable | `scripts/hand_mutants.sh`, `make formal` |

Release 2.0 was built by e25760a and signed off at 0943082. Release 2.2 was
built from 40315f5 and signed off at the commit that records run 15, whose
sources for the build are those of 40315f5. Its function figures are also
checked by `make test` on every landing.

**The surviving mutants.** The one control mutant that survives (the
holding word's load held at 1, 19 of 20 control mutants caught) is proved
unobservable: `tests/formal/holding_word` shows by ABC PDR that the built
and the mutated register file and receiver give the same outputs after
power-up under any accesses and resets that keep to the specification, with
2 to 4 clk_dsp edges per hclk period. Five hand-made mutants of BUS_ERROR
(the set one edge late, the set without its second-edge term, the clear
without size_ok, the clear over the set, and both) change no port, because
no read samples the flag before the second ERROR edge and a wrong-size
write sets the flag on both ERROR edges. `tests/formal/bus_error` proves
that every STATUS read returns the same bit 2. Cover runs and broken copies
show that the proofs are not vacuous, and CI runs them (`make formal`).

## Earlier releases

Release 2.1 (run 14) added STATUS BUS_ERROR to release 2.0's routed database
with twelve spare cells and new wiring on M1 to M3 only, and was signed off
with a frozen table against release 2.0. Release 2.2 builds the same
BUS_ERROR logic from the RTL.

Release 2.0 (run 13, the first tape-out database with spare cells) had two
builds with equal stage digests, and its LEF abstract is byte for byte
release 1.1's.

Release 1.1 (CTRL IQ_SWAP added by a functional ECO on release 1.0.1's routed
database, run 12) is built and signed off from its own commit, e3f73dd, with
`make iq-swap-signoff`. Release 1.0.1 (run 11, rebuilt in run 12) is built and
signed off from fc40860 with `make signoff`. Each of these commits keeps its
own README, constraints and flow.

## Using it

The test command, which CI runs, is

    make test

It checks the committed vectors against the model, runs `signoff` on the
locked limits, the design, the testbench, coverage and mutants, runs the
29 hand-made mutants (`tests/cases/mutants`), each of which must be caught,
and the holding-word and BUS_ERROR proofs (`make formal`), takes
the flow from RTL through the legalized placement with the floorplan, chain
and spare checks, runs `signoff --early` on the placed database, simulates
both OCCs and runs the four-state check on the RTL (each also on broken
copies, which must fail).

`make` builds the hand-off views of the routed block: GDS, LEF abstract of the
L, nine Liberty views by mode and corner, netlist, SPEF, SDC by mode and the
spare list (`doc/integration.rst`). `make signoff` builds them with the hold
ECO and the routed pictures, runs the full sign-off and then
`scripts/own_checks.sh`: insertion, skew and SLVT share, floorplan rules, the
chain trace, the shift simulation through every chain on the final netlist,
the four-state check on the RTL and the netlist, the OCC simulation, the LEF
check and the Liberty check of all nine views with the chip's margin over
each, the spare check, and the FIFO and port slack reports. It also writes the
digest of every stage to `build/monal_dfe/reports/digests.txt`, which two
builds can compare. `make signoff SIGNOFF_ARGS=--record` also renews
`runs/signoff.csv`. Pin the thread count (`THREADS=12`), since the detailed
router's result depends on it.

Tools needed, as installed on the build machine: `signoff` (the sign-off
command, 1.6), Yosys 0.69 with `read_slang`, OpenROAD 26Q2 with OpenSTA,
Verilator 5, Icarus Verilog 13, SymbiYosys with ABC (the proof), KLayout, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and Python 3 with NumPy.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | Verilog, one module per file; top `monal_dfe.v` |
| `tb/` | self-checking testbench and the SRAM model |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/cases/` | vectors written by the model, and the hand-made mutants |
| `tests/formal/` | the holding-word and BUS_ERROR proofs |
| `constraints/` | SDC for the func, shift and capture modes, and the flow's |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by the Makefile |
| `scripts/` | own checks: chains, spares, floorplan, regions, clocks, views, shift, four-state and OCC simulations |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | datasheet, interface, OCC note, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items and known weaknesses

- The LEF abstract of release 2.2 was checked against its own DEF
  (`scripts/check_lef.py`) but not compared with release 2.0's, whose routed
  database was not rebuilt. The DEF's PINS section has the same digest as
  that of release 2.0's global placement, rebuilt from d3b6f13 for the
  purpose (run 15).
- The shift-entry delay of the OCCs (2.18 ns on clk_mod and 2.43 ns on
  clk_dsp in the OCC simulation) is from cell models without delays, and
  the four-period rule for the tester adds margin for the die's delays. No
  timed check compares scan_en at the gate with the first scan_clk edge.
- The bench's cases of a write meeting a fast reset sweep chosen offsets of
  the reset fall (ten on clk_mod, six on clk_dsp) at 50 and 400 MHz hclk,
  not every phase.
- Release 2.0's two builds give equal digests, netlists, DEF, LEF, GDS
  records and views, but their database files differ in 213 bytes of
  internal object numbering from global route on; the cause was not found.
- In simulation each synchronizer's input arrives 0.4 ns late, so which
  side of a crossing window a transfer takes follows from the clock phases
  that the testbench seeds, not from a random draw at each synchronizer.
  Only the IQ_SWAP window's edge 4 is counted (5 old and 8 new samples at
  seed 1), and the gate-level simulations see no such delay.
- The holding-word proof covers 2 to 4 clk_dsp edges per hclk period, that
  is hclk from about 250 MHz up. Slower hclk, down to the 50 MHz that the
  interface allows, is covered by the bench's cases at 50 MHz only.
- The Liberty views carry no OCV (write_timing_model sets the derates
  aside). The chip adds the margins of `doc/integration.rst` (up to 94.5 ps
  on the test ports' setup in capture at SS in run 15). A view's
  clock-to-output arc is up to 43.1 ps later than the block's earliest
  output, which the chip must subtract for hold at its receiving
  registers. Output tables are compared at the 5 fF port load only, and
  transitions within 4 ps.
- The spare plan has 39 groups (663 cells) against the planned 35 or so,
  since it is filled until every register lies within 20 um of a group. One
  group in the south-east corner (`spare_g25`) lies 167.0 um from the
  nearest ungated hclk leaf in run 15, so a change that needs an hclk flop
  there has a long clock wire.
- Releases 2.0 and 2.2 were built on one CPU model (AMD EPYC). Release
  1.0.1 rebuilt on it repeats run 12's Intel databases, which shows the two
  models agree for that flow.
- The OCC control flip-flops' delay chains are trimmed by whole buffers of
  16.5 to 17.6 ps on estimated wires, so their arrival, and with it the
  skew, can differ by about one buffer between flows.
- The canceller's sum into its output register is the critical clk_mod
  path in run 15 (+21.1 ps after routing), and the canceller's output into
  the LMS estimator was in run 13 (+16.6 ps); the plan's seventh loop edge
  is still spare.
- The two halfbands and the two configuration receivers repeat much of each
  other's structure and were not merged into shared modules.
- No ATPG run has been made.
