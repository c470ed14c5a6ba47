..
   ----------------------------------------------------------------------------
   09_first_full_pass.rst : first routed block and its full sign-off run
   ----------------------------------------------------------------------------

=======================================
Run 09: first routed block and sign-off
=======================================

Run 09 took commit 98af8cb (the grid and trunk rule of run 08) from RTL to
GDS with ``make route``, 14 threads, and ran the whole sign-off on it. The
figures by stage are given in the following table (SS with propagated clocks,
estimated RC before routing and extracted RC after it; hold is the worst at
FF under the flow SDC).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk_mod / clk_dsp (ps)
     - Hold (ps)
     - Notes
   * - Global placement
     - -106.2 / +209.8
     - 
     - TNS -4,129 ps on 132 endpoints
   * - Placement, repaired
     - 0.0 / +206.8
     - 
     - regions 43.3 / 58.5 / 62.2 / 63.4 / 57.1%
   * - Clock tree, repaired
     - +0.4 / +185.6
     - +4.1
     - 817 hold buffers
   * - Global route, repaired
     - +0.1 / +153.8
     - +5.0
     - 865 hold buffers, no overflow
   * - Detailed route, extracted
     - +20.2 / +164.7
     - -1.1 (+2.2 on register paths)
     - 51,265 cells, 58.6%, SLVT 2.10%

Detailed routing took 91 minutes. Its markers fell from 9,383 to 799, 414
and 17 after the first four iterations and stood at 4 from the fifth to the
last::

    violation type: Metal Spacing
      srcs: inst:u_channel.g_engine\[0\].u_engine.u_sample_bank.u_ram
            net:u_channel.g_engine\[0\].u_engine.u_coef_bank.read_data[0]
      bbox = (130.3020, 15.4560) - (130.3380, 15.5040) on Layer M4

The same marker stands at each of the four pairs. The upper SRAM's rd_out[0]
pin lies 0.048 um above its lower edge, and so 0.048 um from the lower SRAM's
M4 obstruction, which counts as wide metal and needs 0.072 um. No route can
clear it. The floorplan now leaves one M4 track between the two SRAMs of a
pair (commit 15551aa, after this run).

Hold in the mode SDCs
=====================

The routed database, timed by the ECO stage's own sessions with its extracted
parasitics, gave the following slack in ps (the flow SDC leaves test_mode and
scan_en free and so misses these paths).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold FF
   * - func
     - +20.2
     - -37.9 (1 endpoint)
     - -31.4 (1)
   * - shift
     - +419.7
     - -49.9 (18)
     - -39.6 (19)
   * - capture
     - +20.2
     - -45.1 (7)
     - -35.5 (17)

The func round of the ECO inserted 14 hold buffers (func hold then +12.7 ps
at SS and +5.0 ps at FF by its own estimate) and rerouted 25 nets. Its
incremental detailed route, however, reported 696 markers after its first
iteration, which took 14 minutes, and the second iteration had not ended after
another 14. Three such rounds would not have ended within the run, so the ECO
was stopped, and the final stage read the routed database unchanged
(``6_eco.odb`` was a copy of ``5_route.odb``). The hold misses above therefore
stand in the sign-off below. The Makefile now routes the shift and capture
rounds together; why an incremental route of 25 nets opens some 700 markers is
not yet known.

Sign-off
========

``signoff run signoff/monal_dfe.toml -D build=build/r09 -j 12 --record``
took 21 minutes and ended::

    SIGNOFF FAIL monal_dfe (not signed off): 10 passed; failed: gatesim, equiv,
    rtl, structure, crossings, placement, macros, grid, antenna, power, ir, drc,
    lvs, corners, parasitics, clocks, record; open: routing, slack, electrical

Each failed check failed only on its own row of ``signoff/pending``, under
which nothing failed any more, and those rows are removed. The checks that
stay open, and the main figures, are given in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing
     - 4 markers, as above; 204,682 um of signal wire, 486,242 vias
   * - slack
     - setup +20.2 ps at SS in func and capture, +419.9 ps in shift; hold
       -40.7 (func), -50.0 (shift) and -47.9 ps (capture), input ports only
   * - electrical
     - 31 ports meet logic with no buffer between (scan_out[0], [1], [2],
       [4], [7] and 26 more)
   * - ir, power
     - 2.13% (14.9 mV) worst static drop; 61.6 mW, 38.2 mW of it in the SRAMs
   * - drc, lvs
     - no violation beyond the kit's 19,988 stock markers; layout traced to
       the netlist
   * - clocks
     - passed; the tool's figures are clock_latency 334 ps, clock_skew
       110 ps, port_skew 68.5 ps and clock_slew 39.8 ps

``runs/signoff.csv`` holds the run's figures for the record check.

Own checks
==========

``scripts/own_checks.sh`` ran beside the sign-off. The clock report gave
insertion of 291.8 ps (clk_mod) and 273.4 ps (clk_dsp) at SS, skew of 22.5 and
30.7 ps, 178.7 and 166.9 ps of insertion at FF, and 2.10% SLVT. The shift
simulation flushed all eight chains (850, 851, 851, 851, 888, 888, 889 and
278 flops, each length and inversion parity as traced), and failed on the
swapped and the tied copies. The four-state check passed on the RTL and on the
final netlist and failed on its broken copy, and both OCC simulations and their
broken copies behaved as required. The floorplan check stopped with a Tcl
error in its routing-layer section, which reads wires that a routed database
does not give it in that form. That section repeated the sign-off routing
check's top layer, so it is removed, and the floorplan check then passed on
the final database.
