..
   ----------------------------------------------------------------------------
   12_iq_swap_eco.rst : release 1.0.1 rebuilt, and the IQ_SWAP ECO on it
   ----------------------------------------------------------------------------

=====================================================
Run 12: release 1.0.1 rebuilt, and release 1.1's ECO
=====================================================

Release 1.1 adds CTRL[3] IQ_SWAP, which exchanges out_i and out_q, as a
functional ECO on release 1.0.1's routed database. Release 1.0.1 had been
built from three commits in run 11, so its release commit was first built
end to end. The ECO was then made by script on the final database, repaired
by mode, routed incrementally and signed off in every mode and corner at the
same limits.

Base build
==========

A clean checkout of fc40860 (``/var/cache/.../r12a/checkout``, as long a path
as run 11's first build) was built with ``build/`` linked to an empty folder
by ``make THREADS=12 signoff``. Every stage log names the host's CPU as
``Intel(R) Xeon(R) Processor @ 2.00GHz, 15 cpus, flags fma avx2 avx512f``,
the model of runs 10 and 11. The stage digests are compared with run 11's in
the following table.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12 (place / pins / connect / wires, HPWL)
     - Run 11, first build
     - Run 11, second build
   * - 1_synth.v
     - sha256 04afdad67e9e22f2
     - equal
     - equal
   * - 2_1_floorplan, 2_floorplan
     - 65e43bfeeb01ed72 / 601d54a7df80d8c1, 18e4ba48653cfcb6 / ..., 114,812.4 um
     - equal
     - equal
   * - 3_1_global, 3_place
     - 327dcbd1981a6372, 983363683e9df398 / f49adebfa102b3d2 / ..., 155,260.2 and 162,328.3 um
     - equal
     - equal
   * - 4_cts
     - c58491052ec925f5 / f49adebfa102b3d2 / dc64b573c23e64cb / bb757c56bc478440, 172,818.0 um
     - place 1429f63295cf7426, 172,818.4 um
     - equal
   * - 5_1_grt, 5_route
     - fb9f4a78052809b2, 73613ebc143726ff / f49adebfa102b3d2 / ..., 176,559.2 um
     - equal
     - equal
   * - 6_eco, 6_final
     - f73ccef744d591c4 / f49adebfa102b3d2 / f738e26a4146b2b5 / 36748e74a8038bd9, 176,566.0 um
     - equal
     - equal

The full lines are in ``build/monal_dfe/reports/digests.txt`` of each build.
The final database file is byte for byte that of run 11's second build. Run
11's first build gave the same DEF, netlist and SPEF (its date line aside)
but another database file from global route on, so the ECO was made on this
build's database.

The first stage that differs from run 11's first build is the clock tree, and
it equals run 11's second build there: optimize_mirroring flipped one hold
buffer the other way (place digest c58491052ec925f5, HPWL 172,818.0 against
172,818.4 um), and global route's legalization gave the same database again.
This is the layout dependence that run 11 found. Run 11's second build lay
at a path seven characters longer, and this build at a path of the same
length as the first, so the path's length alone does not decide the flip.

The build ended SIGNOFF PASS (28 passed; lock, frozen, antenna, rebuilt,
levels and faults not applicable, the record check passed against run 11's
figures) and ``scripts/own_checks.sh`` passed, in 5 hours 11 minutes beside
the ECO's own runs: 2 hours 34 minutes to the routed database, 41 minutes
for the hold-repair stage and the final database, and the rest for views,
sign-off and own checks.

Every build compared so far ran on one CPU model. The Makefile's comment
said that the baseline math routines make a build the same on every x86-64
host; it now says what they do (every host runs the same code) and that
builds have been compared on one model only.

Edit
====

``eco/iq_swap/edit.tcl`` reads release 1.0.1's final database and its SPEF.
It finds each net it reads by the release's name and checks the cell that
drives it, so that another netlist stops the edit. It adds 47 cells in free
space beside their loads, with the base cells locked during legalization
(largest move 5.5 um):

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - IQ_SWAP (hclk, chain 7, beside HOLD)
     - SDFHx1, AOI22 (next value from write_data[3] on ctrl_go), AND2 (hresetn)
   * - Holding word bit (hclk, chain 7)
     - SDFHx1, NAND2 and OAI21 (load the next IQ_SWAP on each send), INV
       (dsp_config_word[3] to clk_dsp)
   * - Read-back
     - NOR3 (read load, CTRL selected, IQ_SWAP) and OR2 into ahb_hrdata[3]'s D
   * - clk_dsp copy (chain 4, beside cfg_hold)
     - SDFHx1 (sized to SDFHx2 by the edit's repair for its 133 um load
       wire), OAI21, OR3, AND3 (cfg_hold's load and default)
   * - Output selection
     - NOR2 and OR2 (IQ_SWAP and the load strobe), 32 AO22 in front of the
       out_i and out_q D pins, each taking its own and the other register's
       D net

The edit creates 47 nets and reconnects 50 base nets (the moved D and SI
pins and the nets that gain loads). No base cell is moved, resized or
removed, and every base gate keeps its loads. Its repair of slew,
capacitance and fanout, with the base cells and untouched nets kept from
it, resized the new clk_dsp flop and added no buffer.

Repair by mode and route
========================

The hold-repair stage of release 1.0.1 (``flow/monal_dfe/eco.tcl``,
unchanged) then ran on the placed edit, one session a mode, timing the base
nets from the release's SPEF and the new ones from placement. func and
capture met the 8 ps hold margin (worst +11.9 ps at FF). Shift read -1.7 ps
at FF on one endpoint, the new clk_dsp copy's own load loop
(u_dsp_config.cfg_iq_swap D, through OAI21 and AND3 from its QN, short beside
an SDFHx2), and got one hold buffer (+11.4 ps after). The capture
round routed the 98 nets on guides:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Elapsed (12 threads)
   * - pin access
     - 
     - 4.4 min
   * - 0
     - 163
     - 9.3 min
   * - 1
     - 23
     - 13.6 min
   * - 2
     - 22
     - 0.7 min
   * - 3, 4
     - 2, 2
     - 0.6 min
   * - 5
     - 0
     - 0.9 min

The route took 25 minutes in all. Release 1.0.1's hold repair had routed 2
nets to zero markers in two iterations (29 minutes at 12 threads, with
another build beside it). Here the
first iteration left 163 markers (38 M2 shorts, 23 M3 shorts and 51 M2
end-of-line keep-outs among them) around the output registers, which stand
between the SRAM pairs on the east edge, and the repair iterations cleared
them. Sign-off counts 109 nets rerouted, the 98 and the base nets that the
router moved to clear the markers.

The routed edit was extracted and timed in every mode (``reports/
iq_4_route_check_*.rpt``). Every mode kept its hold margin, so the second
round of repair on the extracted wires changed nothing, and the final stage
extracted and wrote the views from that one routed database.

Sign-off
========

``signoff run signoff/monal_dfe_iq_swap.toml --record`` ended SIGNOFF PASS
with 29 checks passed (antenna, rebuilt, levels, faults and record have
nothing to judge; record wrote the release's rows to ``runs/signoff.csv``).
``signoff run signoff/monal_dfe_iq_swap.toml --release`` ended SIGNOFF PASS
with 30 passed, its record check comparing 16 figures with those rows. Its
figures equal the recorded run's and the trial's, RTL simulation time aside.
``scripts/own_checks.sh`` from the patched copy passed on the ECO database,
each of its must-fail copies failing, with the chain trace and the shift
simulation giving chain 7 two flops longer and chain 4 one.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1109 s
   PASS  frozen       7 of 7 items passed, 378 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  goals        5 of 5 items passed, 0 s
           note: nets_rerouted = 109, with no bound
   SIGNOFF PASS monal_dfe-iq_swap: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures before and after the ECO are given in the following table
(sign-off figures, and own figures from ``scripts/own_checks.sh``; before
is run 11's release run, whose figures this build repeats).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Cells placed / added / removed / moved
     - 52,643
     - 52,691 / 48 / 0 / 0
   * - Nets rerouted / route markers / route time
     - 
     - 109 / 0 after 6 iterations / 25 min at 12 threads
   * - Setup WNS func and capture, SS / TT / FF (ps)
     - +18.2 / +239.2 / +285.5
     - +18.2 / +239.3 / +285.6
   * - Setup WNS shift, SS / TT / FF (ps)
     - +387.2 / +519.3 / +586.6
     - +387.6 / +519.2 / +586.8
   * - Hold WNS func and capture, SS / TT / FF (ps)
     - +22.4 / +18.4 / +11.9
     - +22.5 / +18.4 / +11.9
   * - Hold WNS shift, SS / TT / FF (ps)
     - +27.2 / +18.4 / +11.9
     - +27.2 / +18.4 / +11.9
   * - Worst slew, SS / FF (ps, limit 320)
     - 273.2 / 287.0
     - 286.3 (u_channel.swap_load, the ECO's select net) / 287.0
   * - Worst capacitance, FF (fF, limit 23.04)
     - 12.57
     - 12.68
   * - hclk setup WNS at SS (ps)
     - +582.5
     - +556.5
   * - Insertion / skew at SS, clk_mod (ps)
     - 290.0 / 21.4
     - 290.0 / 21.4
   * - Insertion / skew at SS, clk_dsp (ps)
     - 273.0 / 31.0
     - 273.4 / 31.0
   * - Insertion / skew at FF, clk_mod / clk_dsp (ps)
     - 185.1 / 27.7, 169.2 / 23.7
     - 185.1 / 27.7, 169.5 / 23.8
   * - SLVT share
     - 2.01%
     - 2.01%
   * - Power (workload, TT) / IR drop
     - 61.63 mW / 2.12%
     - 61.64 mW / 2.12%
   * - Wire length / vias
     - 205,236 um / 492,891
     - 205,854 um / 493,749
   * - Cell area / die area
     - 7,616.1 / 17,070.7 um2
     - 7,622.7 / 17,070.7 um2
   * - Chains
     - 850, 851 x 3, 888 x 2, 889, 278
     - 850, 851 x 3, 889, 888, 889, 280

The worst path of each check is the same before and after: setup at SS
u_canceller.high_carry_i[0] to y_i[2] (func, capture) and test_occ_sel to
u_occ_mod.count[0] (shift), hold at SS scan_in[5] to
g_combine[0].total[17]/SI (func, capture), and hold at FF
g_combine[1].combine_s[24] to g_engine[2].sum_i_c[8]/SI in every mode. The
ECO's own paths are not the worst anywhere; hclk lost 26 ps of its 582 ps of
setup slack through the read-back gates.

Trial on run 11's database
==========================

While the base build ran, the same ECO was made at 3 threads on run 11's
first build, whose final database gives the same DEF, netlist and SPEF. It
gave the same 47 cells at the same places, the same hold buffer, the same
markers after each route iteration (67 minutes at 3 threads) and SIGNOFF PASS
with 29 checks passed. It was set aside for this build's database because the
two database files differ.

Function
========

The patched bench adds two runs (test=iq_swap, test=iq_swap_resets) and
judges every output against the window of every CTRL write and hresetn: a
sample loaded on the third clk_dsp edge after the hclk edge that starts the
OKAY cycle or earlier has the old setting, one on the fourth either, and one
on the fifth or later the new one. Both buses are compared on every cycle
between strobes. The sign-off bench (12 runs), gate simulation on the
patched synthesis and on the ECO netlist, coverage (lines 99.27%, branches
98.64%) and mutants (30 of 30, control 19 of 20) passed. The fifteen
hand-made mutants of the new lines in ``eco/iq_swap/mutants`` were all
caught.

The control mutant that survived holds the holding word's load at 1
(dfe_ahb_regs.v, the dsp_config_word load). The word then follows the CTRL
register between sends, which differ only after hresetn, and the only
capture that can see the difference falls while the synchronized hresetn
loads the defaults, inside the window the specification leaves open, so no
test that keeps to the specification can catch it. It is listed in the
README.

What was not checked
====================

The bench's synchronizers have no delay, so a CTRL word is always applied
on the third clk_dsp edge and the late side of the window (edge 4) is not
exercised. The kept clk_dsp copy after rst_dsp_n is seen only with hclk at
100 MHz, since at 400 MHz the resend lands before the first output. No
ATPG run has been made for the new flops.
