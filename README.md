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

![Routed block with the ECO's cells](doc/images/monal_dfe_iq_swap_routed.png)

The picture is the routed block of release 1.1 (run 12, written by `make
iq-swap`), drawn without wires, with the 48 cells that the IQ_SWAP ECO added
in yellow: the CTRL bit, its holding word bit and the clk_dsp copy in the
north centre, and the output selection beside the output registers between
the SRAM pairs on the east edge. The notch (purple) is the modulator's
south-west corner and the four SRAM pairs (green) stand on the east edge.
`doc/images/monal_dfe_routed.png` is release 1.0.1's routed block with its
wires.

## Status

**Release 1.1.** CTRL[3] IQ_SWAP exchanges out_i and out_q, so that a
channel whose mixing inverts the spectrum can be corrected without a new
coefficient set (interface document, CTRL). It was added as a functional
ECO on release 1.0.1's routed database, and nothing else changed: ports,
port timing, latency, throughput and every other field and rule are those of
release 1.0.1. Release 1.0.1 stays buildable and signed off as it was: its
RTL, constraints and flow scripts are unchanged, and `make signoff` still
builds and signs it off. The RTL, model and testbench changes are patches in
`eco/iq_swap/` that make applies to a copy in `build/monal_dfe_iq_swap/src`.
The edit is a script on the final database (`eco/iq_swap/edit.tcl`) that
adds 47 cells beside their loads and connects them to existing nets, so no
base cell is moved, resized, removed or left dead. Release 1.0.1's
hold-repair stage then repaired by mode (one hold buffer, in shift), routed
the 98 new and touched nets to zero markers in six iterations, and timed the
extracted edit in every mode, where every margin held, so the final views
come from that one routed and extracted database (`runs/12_iq_swap_eco.rst`).

**Base build.** Run 12 first built release 1.0.1's release commit, fc40860,
end to end from a clean checkout with `build/` linked to an empty folder:
`make THREADS=12 signoff` ended SIGNOFF PASS (28 passed, the record check
against run 11's figures included) with `scripts/own_checks.sh` passing. Its
stage digests equal those of run 11's second build at every stage, and those
of run 11's first build at every stage but the clock tree's, where
optimize_mirroring flipped one hold buffer the other way until global route
(the open item below); its final database file is byte for byte that of run
11's second build. So the release commit rebuilds. Every stage log names the
host's CPU, an Intel Xeon Processor at 2.00 GHz with FMA, AVX2 and AVX-512,
the model of runs 10 and 11: builds have been compared on that one model
only. The ECO was made on this build's final database.

**ECO sign-off.** `make THREADS=12` took release 1.0.1's final database to
the ECO's, `make -j6 THREADS=2 iq-swap` wrote the views, and then `signoff run
signoff/monal_dfe_iq_swap.toml --record` ended SIGNOFF PASS (29 passed;
antenna, rebuilt, levels, faults and record not applicable, record writing
`runs/signoff.csv`), and `signoff run signoff/monal_dfe_iq_swap.toml
--release` ended SIGNOFF PASS (30 passed, record included), both at commit
b2934c9 with `signoff/pending` empty. The frozen check held ports, pins, pin
order, outline, placement and clock tree to release 1.0.1's database, with
the three new flops as the only added sinks. `scripts/own_checks.sh` from
the patched copy passed on the ECO database: insertion, skew and SLVT
share, floorplan rules, the chain trace (chain 7 two flops longer, chain 4
one), the shift simulation through every chain on the ECO netlist, the
four-state check on the patched RTL and the ECO netlist, the OCC simulation,
the FIFO and port reports, and the LEF and all nine Liberty views, each
must-fail copy failing. The ECO's own
targets: 48 cells added (47 by the edit, one hold buffer) against 150, none
removed, moved or resized, 109 nets rerouted. The route took 25 minutes at
12 threads (163 markers after the first of six iterations, 0 after the
last). Release 1.0.1 was built by commits edfde35, 162d476 and 96611aa (run
11) and again by fc40860 (run 12); release 1.1 by fc40860's database and
the ECO flow at b2934c9 (afe8a69 changes only the picture's labels). With
other runs beside it, the ECO took 72 minutes from the release's database to
its final database, 3 minutes more for the views,
about 40 minutes for each sign-off run and about 45 for the own checks.

The targets of the specification and the results of both releases are given
below: release 1.0.1 from run 11's recorded sign-off, release 1.1 from run
12's, with own figures from `scripts/own_checks.sh` on each final database.

| Target | Limit | Release 1.0.1 (run 11) | Release 1.1 (run 12) | Source |
|---|---|---|---|---|
| Setup at SS, func and capture (extracted RC, 5% OCV) | WNS >= 0 | +18.2 ps (clk_mod), TNS 0 | +18.2 ps (clk_mod), TNS 0 | sign-off |
| Setup at SS, shift | WNS >= 0 | +387.2 ps | +387.6 ps | sign-off |
| Hold in func and capture at SS / TT / FF | >= 0 | +22.4 / +18.4 / +11.9 ps | +22.5 / +18.4 / +11.9 ps | sign-off |
| Hold in shift at SS / TT / FF | >= 0 | +27.2 / +18.4 / +11.9 ps | +27.2 / +18.4 / +11.9 ps | sign-off |
| Slew / capacitance, worst pin, every mode and corner | <= 320 ps / 23.04 fF | 287.0 ps (FF) / 12.57 fF | 286.3 ps (SS, the ECO's select net) / 12.68 fF | sign-off |
| Placed cells (CANCEL_TAPS = 3) | about 50,000 | 52,643 (50,321 at synthesis) | 52,691 | sign-off |
| ECO cells added / removed / moved | <= 150 / 0 / 0 | | 48 / 0 / 0 (47 by the edit, 1 hold buffer) | sign-off frozen |
| ECO nets rerouted | recorded | | 109 (98 routed, the rest moved by the router) | sign-off frozen |
| Die area (the L's bounding box) | <= 17,100 um2 | 17,070.7 um2 | 17,070.7 um2 | sign-off |
| Insertion delay at SS, clk_mod / clk_dsp | <= 350 ps | 290.0 / 273.0 ps | 290.0 / 273.4 ps | own script |
| Skew at SS, clk_mod / clk_dsp | <= 80 ps | 21.4 / 31.0 ps (FF 27.7 / 23.7) | 21.4 / 31.0 ps (FF 27.7 / 23.8) | own script |
| SLVT share of cells | <= 25% | 2.01% | 2.01% | own script |
| Static IR drop (each SRAM at 2 mW) | <= 3% | 2.12% (14.9 mV) | 2.12% (14.9 mV) | sign-off |
| Power, workload at TT | | 61.6 mW | 61.6 mW | sign-off |
| Wire length | | 205,236 um, 492,891 vias | 205,854 um, 493,749 vias | sign-off |
| Detailed-route markers | 0 | 0 | 0 (ECO route 163 after the first iteration, 0 after the sixth) | sign-off |
| DRC of the GDS / LVS | clean | 0 beyond the stock markers / pass | 0 beyond the stock markers / pass | sign-off |
| Scan chains flushed on the final netlist | 8 | 850 to 889 flops, hclk 278 | 850 to 889 flops, hclk 280 (chain 4 one longer) | own script |
| Two pulses per capture request, none on the other OCC | pass | pass | pass | own OCC simulation |
| Decimation-4 throughput | <= 14.0 clk_dsp cycles per output | 13.981 | 13.981 | sign-off bench |
| Coverage, lines and branches | >= 90% | 99.26% and 98.59% | 99.27% and 98.64% | sign-off |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 19 of 20 | sign-off |
| Mutants of the new logic | all caught | | 15 of 15 | `eco/iq_swap/mutants` |

The function figures of both releases are also checked by `make test` on
every landing.

### Release 1.0.1

Run 11 built release 1.0.1 twice from clean checkouts, at commit edfde35 to
the routed database, at 162d476 from the hold-repair stage on and at 96611aa
for the own checks, and both builds ended SIGNOFF PASS with the same figures
(`runs/11_repeatable_rebuild.rst`). The release run at 8cf3650 ended
SIGNOFF PASS (29 passed). Release 1.0 had not rebuilt: synthesis wrote its
cells in an order that changed from run to run and the floorplan ordered the
edge pins by object address; both now sort by name. Run 12 then built the
release commit itself end to end (see above).

## Using it

The test command, which CI runs, is

    make test

It checks the committed vectors against the model, runs `signoff` on the
locked limits, the design, the testbench, coverage and mutants, takes the flow
from RTL through the legalized placement with the floorplan and chain checks, runs
`signoff --early` on the placed database, simulates both OCCs and runs the
four-state check on the RTL (each also on broken copies, which must fail).
For release 1.1 it also applies the patches of `eco/iq_swap` to a copy,
runs `signoff` on the patched design, testbench and coverage, and runs the
fifteen hand-made mutants of the new logic, each of which must be caught.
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

`make iq-swap` builds release 1.1: it copies the sources into
`build/monal_dfe_iq_swap/src` and applies the patches of `eco/iq_swap`,
synthesizes the patched RTL for the equivalence check, and takes release
1.0.1's final database (built first by the same make when it is missing)
through the scripted edit, repair by mode, incremental route, extraction,
a second repair round, the final stage and the hand-off views, written under
the release's names into `build/monal_dfe_iq_swap`. `make iq-swap-signoff`
then runs `signoff run signoff/monal_dfe_iq_swap.toml` and the own checks
from the patched copy. The ECO's targets are named apart from `make eco`,
which is release 1.0.1's own hold-repair stage.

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
| `eco/iq_swap/` | release 1.1: RTL, model and testbench patches, the netlist edit, its make targets and hand-made mutants |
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
- One control mutant of release 1.1 survives: the holding word's load held
  at 1. The word then follows CTRL between sends, which differ only after
  hresetn, and the only capture that can see it falls while the synchronized
  hresetn loads the defaults, inside the window that the specification
  leaves open, so no test that keeps to the specification catches it.
- The testbench's synchronizers have no delay, so a CTRL word is always
  applied on the third clk_dsp edge and the late side of the IQ_SWAP window
  is not exercised. The kept clk_dsp copy after rst_dsp_n is seen only with
  hclk at 100 MHz, where the resend lands after the first output.
- The ECO's edit reads the release's internal net names (ctrl_go,
  dsp_send, the read load and others), checked against their driving cells.
  It serves release 1.0.1's netlist only, which the frozen synthesis makes
  repeatable.
- Every build compared so far ran on one CPU model (Intel Xeon Processor at
  2.00 GHz with FMA, AVX2 and AVX-512); equal builds on another model are
  expected from the baseline math routines but not shown.
- The implementation chapter still quotes release 1.0.1's figures (run 11);
  release 1.1 changes them by the amounts in the table above and
  `runs/12_iq_swap_eco.rst`.
- The canceller's carry into its output register is the critical clk_mod
  path (+18.2 ps after routing); the plan's seventh loop edge is still
  spare.
- The two halfbands and the two configuration receivers repeat much of each
  other's structure and were not merged into shared modules.
