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

![Routed block with the spare cell groups](doc/images/monal_dfe_2_0_spares.png)

The picture is the routed block of release 2.0 (run 13, written by `make
signoff` as `reports/6_final_spares.png`), drawn without wires, with the 39
spare cell groups marked. The notch is the modulator's south-west corner and
the four SRAM pairs stand on the east edge.

## Status

**Release 2.0.** Release 1.1's CTRL[3] IQ_SWAP is written into the RTL,
model and testbench, with every port, field, latency and rule of release
1.1, and IQ_SWAP at 0 bit-exact to release 1.0.1. The outline, rows, power
grid, SRAM places and pin places of release 1.x are held (146.016 x 116.910
um, starting utilization 53.1%), and 39 groups of spare cells (663 cells,
83.6 um2: flops, AO22, NAND2, NOR2, AOI22, OAI21, INV and BUF, each group
tied by its own TIELO) lie within 15.3 um of every register, for a later
change of up to about 20 gates and two flops in the metal layers alone. The
spare list (`views/monal_dfe_spares.txt`) gives each group's place, cells and
nearest ungated clock leaves. The whole flow from synthesis to GDS was run
and signed off in every mode and corner at the same locked limits
(`runs/13_release_2_0.rst`).

**First build.** A clean checkout of e25760a, with `build/` linked to an
empty folder, ran `make THREADS=12 signoff SIGNOFF_ARGS=--record`: SIGNOFF
PASS (27 passed; lock, frozen, antenna, rebuilt, levels, faults and record
not applicable, record writing `runs/signoff.csv`), and
`scripts/own_checks.sh` passed, the spare check and every must-fail copy
included. It took 3 hours 35 minutes with the release build beside it.

**Release build.** A second clean checkout, at a path of another length,
built through the views at e25760a beside the first build and then ran
`make THREADS=12 signoff` at 0943082 (the first build's recorded rows added,
no build input changed, nothing rebuilt): SIGNOFF PASS (28 passed, the
record check comparing 16 figures) with `scripts/own_checks.sh` passing, and
`signoff run signoff/monal_dfe.toml --release` then ended SIGNOFF PASS (28
passed) with `signoff/pending` empty. Its stage digests equal the first
build's at every stage, and its netlist, DEF, LEF, GDS records and nine
Liberty views are equal to the first build's, so the mirroring step now
repeats across checkout paths. The LEF abstract is byte for byte that of
release 1.1, rebuilt from e3f73dd for the comparison
(`scripts/lef_compare.py`). Both builds ran on an AMD EPYC (FMA, AVX2).
Release 1.0.1, rebuilt on that host from e3f73dd, gave the digests that run
12 recorded on an Intel Xeon from its netlist to its final database, the
clock tree's old mirroring step aside.

The targets of the specification and the results of release 1.1 (run 12) and
release 2.0 (run 13) are given below, from the recorded sign-off runs, with
own figures from `scripts/own_checks.sh` on each final database.

| Target | Limit | Release 1.1 (run 12) | Release 2.0 (run 13) | Source |
|---|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +18.2 ps (clk_mod), TNS 0 | +16.6 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +387.6 ps | +389.5 ps | sign-off |
| Hold in func and capture at SS / TT / FF | >= 0 | +22.5 / +18.4 / +11.9 ps | +28.2 / +19.2 / +11.0 ps | sign-off |
| Hold in shift at SS / TT / FF | >= 0 | +27.2 / +18.4 / +11.9 ps | +32.6 / +20.6 / +11.8 ps | sign-off |
| Slew / capacitance, worst pin, every mode and corner | <= 320 ps / 23.04 fF | 287.0 ps (FF) / 12.68 fF | 261.9 ps (FF) / 9.82 fF | sign-off |
| Cells synthesized / placed (CANCEL_TAPS = 3) | about 50,000 | 50,453 / 52,691 | 50,453 / 53,466 (663 spares) | sign-off |
| Spare cells | about 35 groups, 600 cells, every register within 20 um | | 39 groups, 663 cells, 83.6 um2, worst register 15.3 um | own spare check |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 | 17,070.7 um2 (held) | sign-off |
| Starting utilization | about 53% | | 53.1% | floorplan log |
| Insertion delay at SS, clk_mod / clk_dsp | <= 350 ps | 290.0 / 273.4 ps | 291.2 / 272.2 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 21.4 / 31.0 ps (FF 27.7 / 23.8) | 21.8 / 29.0 ps (FF 27.4 / 23.0) | own script |
| SLVT share of cells | <= 25% | 2.01% | 2.02% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.12% (14.9 mV) | 2.13% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.6 mW | 61.7 mW | sign-off |
| Wire length | | 205,854 um, 493,749 vias | 207,751 um, 496,255 vias | sign-off |
| Detailed-route markers | 0 | 0 | 0 (9,289 after the first iteration) | sign-off |
| DRC of the GDS / LVS | clean | 0 beyond the stock markers / pass | 0 beyond the stock markers / pass | sign-off |
| Scan chains flushed on the final netlist | 8 | 850 to 889 flops, hclk 280 | 850 to 889 flops, hclk 280, spares on none | own script |
| Two pulses per capture request, none on the other OCC | pass | pass | pass | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | 13.981 | sign-off bench |
| Coverage, lines and branches | >= 90% | 99.27% and 98.64% | 99.27% and 98.98% | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20, the survivor proved unobservable | sign-off, `make formal` |
| Hand-made mutants of the IQ_SWAP logic | all caught | 15 of 15 | 15 of 15 | `scripts/hand_mutants.sh` |

Release 1.1 was built by fc40860's database and the ECO flow at b2934c9,
release 2.0 by e25760a (both builds) and 0943082 (the release build's
sign-off). The function figures are also checked by `make test` on every
landing.

**The surviving mutant.** The one control mutant that survives (the holding
word's load held at 1, 19 of 20 control mutants caught) is proved
unobservable: `tests/formal/holding_word` shows by ABC PDR that the built
and the mutated register file and receiver give the same outputs after
power-up under any accesses and resets that keep to the specification, with
2 to 4 clk_dsp edges per hclk period. Its cover run and three broken copies
show that the proof is not vacuous. CI runs it (`make formal`).

## Earlier releases

Release 1.1 (CTRL IQ_SWAP added by a functional ECO on release 1.0.1's routed
database, run 12) is built and signed off from its own commit, e3f73dd, with
`make iq-swap-signoff`. Release 1.0.1 (run 11, rebuilt in run 12) is built and
signed off from fc40860 with `make signoff`. Both commits keep their own
README, constraints and flow.

## Using it

The test command, which CI runs, is

    make test

It checks the committed vectors against the model, runs `signoff` on the
locked limits, the design, the testbench, coverage and mutants, runs the
fifteen hand-made mutants of the IQ_SWAP logic (`tests/cases/mutants`), each
of which must be caught, and the holding-word proof (`make formal`), takes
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
| `tests/formal/` | the holding-word proof |
| `constraints/` | SDC for the func, shift and capture modes, and the flow's |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by the Makefile |
| `scripts/` | own checks: chains, spares, floorplan, regions, clocks, views, shift, four-state and OCC simulations |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | datasheet, interface, OCC note, review table, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items and known weaknesses

- Release 2.0's two builds give equal digests, netlists, DEF, LEF, GDS
  records and views, but their database files differ in 213 bytes of
  internal object numbering from global route on; the cause was not found.
- In simulation each synchronizer's input arrives 0.4 ns late, so which
  side of a crossing window a transfer takes follows from the clock phases
  that the testbench seeds, not from a random draw at each synchronizer.
  Only the IQ_SWAP window's edge 4 is counted (5 old and 8 new samples at
  seed 1), and the gate-level simulations see no such delay.
- The holding-word proof covers 2 to 4 clk_dsp edges per hclk period, that
  is hclk from about 250 MHz up; slower hclk is covered by simulation only.
- The Liberty views carry no OCV (write_timing_model sets the derates
  aside). The chip adds the margins of `doc/integration.rst` (up to 88 ps on
  the test ports' setup in capture at SS). A view's clock-to-output arc is
  up to 43 ps later than the block's earliest output, which the chip must
  subtract for hold at its receiving registers. Output tables are compared
  at the 5 fF port load only, and transitions within 4 ps.
- The spare plan has 39 groups (663 cells) against the planned 35 or so,
  since it is filled until every register lies within 20 um of a group. One
  group in the south-east corner lies 170.4 um from the nearest ungated
  hclk leaf, so a change that needs an hclk flop there has a long clock
  wire.
- Release 2.0 was built on one CPU model (AMD EPYC). Release 1.0.1 rebuilt
  on it repeats run 12's Intel databases, which shows the two models agree
  for that flow.
- The OCC control flip-flops' delay chains are trimmed by whole buffers of
  16.5 to 17.6 ps on estimated wires, so their arrival, and with it the
  skew, can differ by about one buffer between flows.
- The canceller's output into the LMS estimator is the critical clk_mod
  path (+16.6 ps after routing); the plan's seventh loop edge is still
  spare.
- The two halfbands and the two configuration receivers repeat much of each
  other's structure and were not merged into shared modules.
- No ATPG run has been made.
