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

![Routed block with the spare cell groups](doc/images/monal_dfe_2_1_spares.png)

The picture is the routed block of release 2.1 (run 14, written by `make
bus-error` as `reports/6_final_spares.png`), drawn without wires, with the 39
spare cell groups in yellow and the twelve spares that release 2.1 uses in
cyan, in `spare_g33` on the north edge beside the AHB slave. The notch is
the modulator's south-west corner and the four SRAM pairs stand on the east
edge. `doc/images/monal_dfe_2_1_edit.png` is a close view of the edit with
its nets.

## Status

**Release 2.1.** STATUS[2] BUS_ERROR, a sticky write-one-to-clear flag of
every ERROR response (`doc/interface.rst`), is added to release 2.0's
signed-off routed database with twelve of its spare cells (one SDFHx1 and
eleven gates of `spare_g33`) and new wiring on M1, V1, M2, V2 and M3 only.
No cell was added, removed, moved or resized, V3 and every layer above are
release 2.0's, and 26 nets were rerouted or gained a branch. The flag
joins the hclk chain, which grows from 280 to 281 flops. The RTL, bench and
mutants of the change are patches under `eco/bus_error/`, and the edit is a
scripted netlist change with its own routing (`runs/14_bus_error.rst`).

**Base.** Release 2.0 was rebuilt from its release commit 8bd15dd in a
clean checkout (`make THREADS=12 signoff`, AMD EPYC, 15 CPUs): SIGNOFF PASS
(28 passed), `scripts/own_checks.sh` passed, and every stage digest equals
run 13's.

**Sign-off.** `make THREADS=12 bus-error-signoff SIGNOFF_ARGS=--record` on
the 2.1 database ended SIGNOFF PASS (29 passed; antenna, rebuilt, levels,
faults and record not applicable), with the frozen check passing all 21
items against release 2.0's final database and the goals of 0 cells added,
removed, moved or resized and 26 of at most 40 nets rerouted.
`signoff run signoff/monal_dfe_bus_error.toml --release` on the same
database then ended SIGNOFF PASS (30 passed, the record check comparing 16
figures), and `signoff/pending` is empty. `scripts/own_checks.sh`
with the used-spare list (`eco/bus_error/used_spares.txt`) passed on the
2.1 database, hclk chain of 281 flops and the shift simulation through it
included, and the LEF abstract has release 2.0's size, pins and
obstruction shapes (`scripts/lef_compare.py`), listed in another pin order
since the 2.1 database is read from a DEF.

**Masks.** Release 2.1 changes the M1, V1, M2, V2 and M3 masks. Every
other mask, the base layers included, is release 2.0's.

**Builds.** Release 2.1 is built by `make bus-error-signoff` at main, on
top of release 2.0, which `make signoff` at main still builds and signs off
from the unchanged RTL and flow. Release 1.1 is built from e3f73dd with
`make iq-swap-signoff` and release 1.0.1 from fc40860 with `make signoff`.

The targets of the specification and the results of release 2.0 (run 13)
and release 2.1 (run 14) are given below, from the recorded sign-off runs,
with own figures from `scripts/own_checks.sh` on each final database.

| Target | Limit | Release 2.0 (run 13) | Release 2.1 (run 14) | Source |
|---|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +16.6 ps (clk_mod), TNS 0 | +16.6 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +389.5 ps | +389.5 ps | sign-off |
| Hold in func and capture at SS / TT / FF | >= 0 | +28.2 / +19.2 / +11.0 ps | +28.2 / +19.2 / +11.0 ps | sign-off |
| Hold in shift at SS / TT / FF | >= 0 | +32.6 / +20.6 / +11.8 ps | +32.6 / +20.6 / +11.8 ps | sign-off |
| Slew / capacitance, worst pin, every mode and corner | <= 320 ps / 23.04 fF | 261.9 ps (FF) / 9.82 fF | 261.9 ps (FF) / 9.82 fF | sign-off |
| Cells synthesized / placed (CANCEL_TAPS = 3) | about 50,000 | 50,453 / 53,466 (663 spares) | 50,487 (patched RTL) / 53,466, none added | sign-off |
| Change on the base database | no cell added, removed, moved or resized; at most 40 nets rerouted | | 0 / 0 / 0 / 0, 26 nets; V3 and above unchanged | sign-off frozen and goals |
| Spare cells | about 35 groups, 600 cells, every register within 20 um | 39 groups, 663 cells, 83.6 um2, worst register 15.3 um | the same, 12 used | own spare check |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 (held) | 17,070.7 um2 (held) | sign-off |
| Starting utilization | about 53% | 53.1% | 53.1% (base) | floorplan log |
| Insertion delay at SS, clk_mod / clk_dsp | <= 350 ps | 291.2 / 272.2 ps | 291.2 / 272.2 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 21.8 / 29.0 ps (FF 27.4 / 23.0) | 21.8 / 29.0 ps (FF 27.4 / 23.0) | own script |
| SLVT share of cells | <= 25% | 2.02% | 2.02% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.13% (14.9 mV) | 2.13% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.7 mW | 61.7 mW | sign-off |
| Wire length | | 207,751 um, 496,255 vias | 207,843 um, 496,428 vias | sign-off |
| Detailed-route markers | 0 | 0 (9,289 after the first iteration) | 0 (94 after the scratch route's first iteration) | sign-off |
| DRC of the GDS / LVS | clean | 0 beyond the stock markers / pass | 0 beyond the stock markers / pass | sign-off |
| Scan chains flushed on the final netlist | 8 | 850 to 889 flops, hclk 280, spares on none | 850 to 889 flops, hclk 281 with the used spare flop | own script |
| Two pulses per capture request, none on the other OCC | pass | pass | pass | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | 13.981 | sign-off bench |
| Coverage, lines and branches | >= 90% | 99.27% and 98.98% | 99.71% and 99.66% (patched bench) | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20, the survivor proved unobservable | 30 of 30 and 19 of 20 | sign-off, `make formal` |
| Hand-made mutants of the new logic | all caught | IQ_SWAP: 15 of 15 | BUS_ERROR: 12 of 12, and 5 proved unobservable | `scripts/hand_mutants.sh`, `eco/bus_error/mutants`, `make formal` |

Release 2.0 was built by e25760a and signed off at 0943082, and rebuilt from
8bd15dd for run 14. Release 2.1 was built by the commits of run 14 on that
rebuild. The function figures of both are also checked by `make test` on
every landing.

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

Release 2.0 (run 13, the next tape-out database with spare cells) is built
and signed off at main by `make signoff`. Its two builds gave equal stage
digests, and its LEF abstract is byte for byte release 1.1's.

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
of which must be caught, and the holding-word and BUS_ERROR proofs (`make formal`), takes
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

`make bus-error` builds release 2.1 on release 2.0's final database: the
patched copy and its synthesis, the edit, the trimmed and spliced route,
timing in every mode, the final database, GDS, LEF, Liberty views, SDC,
the spare list with the used spares marked, the pictures and the flag's
path report, all under `build/monal_dfe_bus_error`. `make
bus-error-signoff` runs the sign-off of `signoff/monal_dfe_bus_error.toml`
and `scripts/own_checks.sh` with the used-spare list, and compares the LEF
with release 2.0's. `make test` also runs release 2.1's patched bench,
coverage and its twelve hand-made mutants.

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

- Release 2.1's routing was made in a scratch session that holds other
  nets' shapes only within 12 um of the edit's pins, and the router's check
  of the spliced database covers the edit's area. The whole block is
  checked by sign-off's routing and DRC checks, which passed.
- Held as special wires, other nets' shapes were spaced by the router but
  not held to the 0.02 um corner spacing or their patches, so the flow
  holds them as obstructions (run 14). A later change should keep that.
- Release 2.1's database is read from a DEF. The dont_touch marks and
  locked taps are put back, and no other attribute that DEF lacks was
  found missing by the checks, but none was looked for beyond them.
- `spare_g33` now has one flop, two buffers, the AOI22 and its tie left.
  Its AOI22 could not be reached by the router under the held wiring, so a
  further change near the AHB slave should use `spare_g23` (16 um away).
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
