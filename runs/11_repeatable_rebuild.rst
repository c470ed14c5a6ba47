..
   ----------------------------------------------------------------------------
   11_repeatable_rebuild.rst : two clean builds of release 1.0.1
   ----------------------------------------------------------------------------

==========================================
Run 11: repeatable builds and their margin
==========================================

Release 1.0 was rebuilt from a clean checkout of its commit on another host
of the same kind, with ``make THREADS=12 signoff`` (3 hours 6 minutes). It
did not give run 10's block and ended SIGNOFF FAIL on two checks, with
every other check and ``scripts/own_checks.sh`` passing. The two builds had
the same cell count after synthesis and first differed in their global
placement. The comparison is given in the following table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Rebuild of release 1.0
   * - Global placement, clk_mod WNS / TNS / failing endpoints
     - -83.7 ps / -7,212 ps / 121
     - -37.6 ps / -1,610 ps / 107
   * - Sign-off setup WNS at SS / hold WNS at FF
     - +19.8 / +3.35 ps
     - +15.6 / +0.73 ps
   * - Wire length / cell area
     - 206,680 um / 7,542.5 um2
     - 201,820 um / 7,474.9 um2
   * - Skew at SS, clk_mod / clk_dsp (own script)
     - 25.3 / 28.8 ps
     - 44.8 / 41.5 ps
   * - electrical
     - pass
     - fail: 320.4 ps against 320 ps at the scan_out[5] buffer input
   * - record
     - pass
     - fail: wire length 2.35% under the recorded figure

Causes
======

Two faults made builds of one commit differ, each enough on its own.

Synthesis wrote its netlist in an order that changed from run to run. Two
syntheses of one commit in two folders gave 1_synth.v files that differed
in 332,981 lines, with the same cell count by type and the same log, and so
did two runs in one folder. The RTLIL written after each step was equal once
its lines were sorted, from the generic synthesis on, so the passes left the
same objects in another order. ``rename -enumerate`` then numbered them in
that order and ``write_verilog`` wrote them in it, and the database, whose
order the placer follows, differed. The design is now sorted by name before
it is numbered and before the netlist is written (commit d2ef3ff). Two
checkouts at paths of different length then gave the same netlist (sha256
04afdad67e9e22f2).

The floorplan script sorted each group of edge pins by object handle, whose
text is the object's address. Two checkouts at paths of different length
placed ahb_haddr[0] at x = 77.95 and 73.06 um, and mod_i0[0] at y = 29.04
and 31.54 um. The pins are now sorted by port name (commit edfde35).

The other causes named for such a spread were tried on this host (Intel
Xeon Processor at 2.00 GHz, 15 cores, FMA, AVX2 and AVX-512) and did not
move the result.

- Global placement from run 10's floorplan database, run twice side by side
  at 12 threads with address randomization on, gave equal databases, equal
  to run 10's own (digest 7bf46ca00425b840). A third run with
  OMP_NUM_THREADS=3 matched them for the 40 iterations it was given and was
  then stopped.
- The C math library's FMA and AVX2 routines give other last bits than its
  baseline routines for exp, log, pow, sin and atan (20 million arguments,
  a small C program, with and without
  ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA``). Global placement with the
  baseline routines forced and address randomization off gave the same log,
  line for line, to the end of global placement.

Every flow step still runs with the baseline routines and without address
randomization, so that a host with other CPU features runs the same code,
and the first line of each stage log names the host's CPU.

Margins
=======

The chain tails of run 10 lay 50 to 142 um from their scan_out pins. Each
chain now ends at its flip-flop nearest the pin, and the tails of run 11
lie 2.4 to 63.6 um away, the nearest flip-flop of each chain. Slew and
capacitance are repaired 10% under their limits, and hold to 14 ps after the
tree and at global route. That took 2,022 hold buffers after the tree and 78
at global route, against 1,011 and 33 in run 10.

Every register path met 11.9 ps at FF after routing, but the new order
starts chain 6 at a flip-flop 113 um (Manhattan) from scan_in[6], and that port path
came out at +0.9 ps at FF in func and capture. The ECO stage, which had only
repaired negative hold, now repairs each mode to 8 ps on the extracted
wires (commit 162d476). It put one buffer on that path in the func round and
routed the two changed nets in the capture round.

Builds
======

The two builds ran side by side on one host, each in a clean checkout with
``build/`` linked to an empty folder, one at a path 7 characters longer than
the other, both with ``make THREADS=12 signoff``. They stood at commit
edfde35 through detailed routing. Their first ECO, at that commit, found the
port path above, and both were brought to commit 162d476 for the ECO and the
stages after it, and to 96611aa before the own checks. The commits in
between changed no input of a stage already built, so make rebuilt from the
ECO's extraction on.

The stage digests (``reports/digests.txt``, written by
``scripts/stage_digests.sh``) are given in the following table. Each hash is
the first 16 hex digits of a SHA-256 over lines sorted by name.

.. list-table::
   :header-rows: 1
   :widths: 14 56 10 20

   * - Stage
     - Digests of the first build
     - Second build
     - Note
   * - 1_synth.v
     - sha256 04afdad67e9e22f2
     - equal
     - 
   * - 2_1_floorplan
     - place 65e43bfeeb01ed72, pins 601d54a7df80d8c1, connect efd49f9bbf174a52, wires 3013a041708eea3b
     - equal
     - 
   * - 2_floorplan
     - place 65e43bfeeb01ed72, pins 18e4ba48653cfcb6, connect 0b47c9c108855977, wires 6a7da199ff8376cc
     - equal
     - 
   * - 3_1_global
     - place 327dcbd1981a6372, pins f49adebfa102b3d2, connect 71a03f76e94ef3d9, wires eee1f4f7c3caad0b
     - equal
     - 
   * - 3_place
     - place 983363683e9df398, pins f49adebfa102b3d2, connect 8ffe5f70a942ac23, wires 4ab9e2f80b3892d6
     - equal
     - 
   * - 4_cts
     - place 1429f63295cf7426, pins f49adebfa102b3d2, connect dc64b573c23e64cb, wires bb757c56bc478440
     - differs
     - place c58491052ec925f5 in the second build; HPWL 172818.4 against 172818.0 um
   * - 5_1_grt
     - place fb9f4a78052809b2, pins f49adebfa102b3d2, connect 94113d594a4a1b92, wires c466b75f3b59c1df
     - equal
     - 
   * - 5_route
     - place 73613ebc143726ff, pins f49adebfa102b3d2, connect 1bcb0276cfef8307, wires 35f1248bdd7789d3
     - equal
     - 
   * - 6_eco
     - place f73ccef744d591c4, pins f49adebfa102b3d2, connect f738e26a4146b2b5, wires 36748e74a8038bd9
     - equal
     - 
   * - 6_final
     - place f73ccef744d591c4, pins f49adebfa102b3d2, connect f738e26a4146b2b5, wires 36748e74a8038bd9
     - equal
     - 

The builds differ only after the clock tree. There the mirroring pass
(optimize_mirroring) turned 15,607 cells in the first build and 15,606 in
the second, which left one hold buffer (hold2671) in another orientation;
the global route stage's legalization brought it back, and every later
stage is equal. Run alone twice from the first build's placed database, with
build folders of equal path length, the tree stage gave equal databases
(15,605 mirrored), so the pass follows the session's memory layout, which
changes with the length of the paths it holds, and not chance.

Sign-off
========

Both builds' ``make signoff`` ended SIGNOFF PASS. The first ran with
``SIGNOFF_ARGS=--record`` and renewed ``runs/signoff.csv`` (27 passed; N/A
lock, frozen, antenna, rebuilt, levels, faults and record, which writes the
figures rather than comparing them). The second compared its figures with
run 10's record and passed it (28 passed). The two ``report.json`` files
hold the same 114 figures, the RTL simulation's run time aside. From the
first build's report:

::

    SIGNOFF PASS monal_dfe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS 0.018223 ns (at least 0), u_mod_path.u_canceller.high_carry_i[0]$_DFF_P_/QN to u_mod_path.u_canceller.y_i[2]$_SDFF_PN1_/D
    hold/func/FF 0.011882 ns (at least 0), u_channel.g_combine[1].combine_s[24]$_DFF_P_/QN to u_channel.g_engine[2].u_engine.sum_i_c[8]$_DFF_P_/SI
    slew/func/FF 0 pins over; worst u_channel.g_engine[2].u_engine._6538_/A1 0.287 ns (at most 0.32)

The figures before and after are given in the following table (sign-off,
extracted parasitics, 5% OCV; clock figures from ``scripts/clock_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Rebuild of release 1.0
     - Run 11, both builds
   * - Setup WNS at SS, func and capture / shift (ps)
     - +19.8 / +358.6
     - +15.6 / not given
     - +18.2 / +387.2
   * - Hold WNS at SS / TT / FF, every mode (ps)
     - +18.0 / +9.7 / +3.35
     - FF +0.73
     - +22.4 / +18.4 / +11.9 (shift +27.2 at SS)
   * - Worst slew (ps, limit 320)
     - 318.8 at FF
     - 320.4, failed
     - 287.0 at FF, 273.2 at SS
   * - Worst capacitance (fF, limit 23.04)
     - 12.66
     - not given
     - 12.57
   * - Hold buffers (tree, global route, ECO)
     - 1,011, 33, 0
     - 1,091, 41, not given
     - 2,022, 78, 1
   * - Cells placed / cell area (um2)
     - 51,618 / 7,542.5
     - not given / 7,474.9
     - 52,643 / 7,616.1
   * - Wire length (um)
     - 206,680
     - 201,820
     - 205,236
   * - Insertion at SS, clk_mod / clk_dsp (ps)
     - 295.8 / 270.9
     - 303.0 / 297.8
     - 290.0 / 273.0
   * - Skew at SS, clk_mod / clk_dsp (ps)
     - 25.3 / 28.8
     - 44.8 / 41.5
     - 21.4 / 31.0
   * - Static IR drop / power
     - 2.13% / 61.6 mW
     - not given
     - 2.12% / 61.6 mW

The critical setup path moved from the LMS update (run 10) to the
canceller's carry into its output register, at +18.2 ps. The clk_dsp group
has +166.7 ps.

Own checks
==========

``scripts/own_checks.sh`` passed on both builds, every check and every
broken copy that must fail. The Liberty check now compares all nine views
(442 data arcs in func, 438 in shift and 464 in capture, each within 2 ps;
the worst difference was 0.67 ps, at scan_out[6] clock-to-output in func at
SS). The clock report, the FIFO report and the port report are quoted in the
implementation chapter, the clocking chapter and the integration notes.

The release run, ``signoff run signoff/monal_dfe.toml --release`` on the
first build from commit 8cf3650, ended as follows.

::

    SIGNOFF PASS monal_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Time
====

With the two builds side by side on 15 cores at 12 threads each, synthesis
took 111 s, floorplan and grid 90 s, global placement 727 s, repair 199 s,
the tree 1,036 s, global route 1,293 s and detailed routing 5,601 s (0
markers after 4 iterations). The ECO, final stage, views and checks took 61
minutes, 29 of them in the ECO's route, the sign-off run 23 minutes and the
own checks 43 minutes.

Not checked
===========

- The rebuild of release 1.0 ran on another host, whose database was not
  available here, so its own divergence was not traced stage by stage; the
  two causes above each change a build, and both are gone.
- The repeatability was shown on one host. A host with other CPU features
  runs the same math routines by the pinned setting, but no build was made
  on such a host.
- The mirroring pass's dependence on memory layout was seen, not removed.
