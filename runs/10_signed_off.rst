..
   ----------------------------------------------------------------------------
   10_signed_off.rst : port hold, port buffers, OCC chains and the ECO route
   ----------------------------------------------------------------------------

=========================================
Run 10: port hold, port buffers and views
=========================================

Run 10 rebuilt the block with ``make THREADS=12 route`` and then
``make THREADS=12 SIGNOFF_ARGS=--record signoff`` in a clean clone, with
``build/`` linked to an empty folder. The clone stood at commit f5a929b up to
detailed routing and was brought to 5819eb0 before the ECO stage and to
5fc0d55 before the views. The commits in between changed no input of the
stages already built (ECO rules, final stage, views, checks and documents),
so make rebuilt nothing before the ECO. The RTL is that of commit 924b1f8.

The figures by stage are given in the following table (SS with propagated
clocks, estimated RC before routing and extracted RC after it; hold is the
worst at FF under the flow SDC until routing and under the mode SDCs after
it).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk_mod / clk_dsp (ps)
     - Hold (ps)
     - Notes
   * - Global placement
     - -83.7 / +164.8
     -
     - TNS -7,212 ps on 121 endpoints; 150 port buffers
   * - Placement, repaired
     - +2.4 / +182.2
     -
     -
   * - Clock tree, repaired
     - +3.2 / +168.4
     - +3.6
     - 1,011 hold buffers; 4 and 6 OCC delay buffers removed
   * - Global route, repaired
     - +0.6 / +136.6
     - +5.0
     - 1,044 hold buffers, no overflow
   * - Detailed route, extracted
     - +19.8 / +158.6
     - +3.4 in every mode
     - 0 markers after 4 iterations (67 minutes)
   * - ECO
     - unchanged
     - unchanged
     - hold met in func, shift and capture, no repair

Port hold in the flow
=====================

In run 09 every hold miss at sign-off was an input-port path. The flow SDC
timed mod_* only on clk_mod, scan_in only on scan_clk and scan_en with no
hold check, while shift times mod_* on scan_clk, func times scan_in on each
chain's capture clock, and capture checks scan_en and scan_in[7] into the
hclk flip-flops on scan_clk. Capture also counts those budgets from scan_clk's
mean arrival at the hclk flip-flops (145.1 ps at FF), which is earlier than
the flow's mean over every scanned flip-flop (183.8 ps). On run 09's database
with sign-off's SPEF, the new flow SDC reports every port hold miss that
sign-off reported. Capture never failed at mod_*: its misses were scan_en to
u_regs.write_data SE (-31.6 ps at SS) and scan_in[7] (-47.9 ps), and mod_i0[3]
held with +34.3 ps at FF in both func and capture.

Placement, tree and route repair then fixed these paths before routing, and
the routed block met hold in every mode without an ECO: +3.4 ps at FF,
+9.7 ps at TT and +18.0 ps at SS, the same register path in all three modes.

Port buffers and the capture SDC
================================

``buffer_ports`` now runs after the chains are stitched and gave 75 input and
75 output buffers. The electrical check's port rule passed. With test_mode
buffered, the capture SDC no longer recognised the hclk mux's select as a
port's and held hclk on its functional clock, which left 371 endpoints
failing setup by up to -3,730 ps in the ECO's capture timing. The SDC now
follows a select back through buffers (commit 5fc0d55), and capture setup is
+19.8 ps at SS, as in func.

OCC control flip-flops
======================

The tree builder's delay chains for the OCC control flip-flops were cut back
on the estimate: 4 of 21 buffers on clk_mod and 6 of 21 on clk_dsp, then one
more on clk_dsp. On the final database ``scripts/clock_report.tcl`` gives:

.. code-block:: text

   clk_mod  ss     control       9    295.8    295.8    295.8      0.1
   clk_mod  ss     all        3434    270.5    284.6    295.8     25.3  pass
   clk_dsp  ss     control       9    255.1    255.8    256.2      1.1
   clk_dsp  ss     all        2704    242.0    249.9    270.9     28.8  pass

Sign-off's clocks check takes each register's arrival midway between its
early and late arrival and leaves the SRAM clock pins out. Its clock_latency
of 300.1 ps is scan_clk's mean arrival in shift at SS, and its clock_skew of
97.1 ps is the widest spread of any clock, mode and corner, which is scan_clk
over every flip-flop in shift; neither is one of the specification's clk_mod
and clk_dsp limits. In run 09 the same figures were 333.8 ps (clk_dsp's nine
control flip-flops, the only clk_dsp sinks left in shift) and 110.4 ps
(clk_dsp in func, control flip-flop against tree). The own script takes the
late arrival, counts the SRAM clock pins and, since this run, the control
flip-flops.

The ECO's route
===============

The ECO met hold in every mode and routed nothing in this run. Its routing
step was diagnosed on run 09's database, where func needed 14 hold buffers.
A detailed route over the kept wires reported 755 markers after its first
iteration and 685 after the second, an hour each on three threads. The
marker report showed the cause:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:clknet_3_4__leaf_u_mod_path.u_halfband1.bank_clk net:VSS
       bbox = (8.5900, 71.7840) - (8.6270, 71.8110) on Layer M2

Of the 685 markers, 676 lay on 136 of the 197 nets with the clock trunks'
double-spacing rule, 596 of them against VDD or VSS at the trunks' pin
connections on M1 and M2, which the first route had passed. Rerouting the
neighbours of the changed cells did not help (78 nets, the same markers).
With the rule taken off the routed database, where the trunks keep the
spacing they were routed with, the same repair left 9 markers after the first
iteration (20 minutes), four of them run 09's SRAM pair markers, and 8 at 60%
of the second, where the run was stopped. The ECO's routing round now takes
the rule off first. It has not yet routed a repair to zero markers.

Sign-off
========

The recorded run ended SIGNOFF FAIL on four checks. Routing, slack and
electrical failed only because their pending rows had nothing left to fail,
and those rows were removed. Exceptions failed because the OCC mux case
analysis lost its reason when the new select procedure came between the
comment and the command. Every other check passed, and lock was not applicable
in the clone, which has no locked copy beside it.

With those fixed (commit 9c6c012), ``signoff run signoff/monal_dfe.toml
--release`` on the same database, from the repository with its locked copy
beside it, ended:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS monal_dfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``scripts/own_checks.sh`` passed on the final database: clocks, floorplan,
chains, the shift simulation (and its swapped and tied copies, which
failed), the four-state checks, the OCC simulation (and its two broken
copies), the LEF check (and its broken copy), and the Liberty check at SS and
FF (and its broken copy). The Liberty check's worst differences against the
block's own timing were within its 2 ps tolerance, the AHB read-data outputs
included now that each has its own buffer:

.. code-block:: text

   group corner  arcs  worst ps  where
   mod   ss        64      0.00  mod_q0[1] setup_rising fall
   out   ss        66      0.42  out_i[10] rising_edge rise
   ahb   ss       248      0.50  ahb_hrdata[29] rising_edge rise

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup WNS at SS, func and capture / shift (ps)
     - +20.2 / +419.9
     - +19.8 / +358.6
   * - Hold WNS, worst of all modes, SS / TT / FF (ps)
     - -50.0 / -42.1 / -39.7
     - +18.0 / +9.7 / +3.4
   * - Router markers
     - 4
     - 0
   * - Ports without a buffer
     - 31
     - 0
   * - Insertion at SS, clk_mod / clk_dsp, own script (ps)
     - 351.2 / 356.5
     - 295.8 / 270.9
   * - Skew at SS, clk_mod / clk_dsp, own script (ps)
     - 81.9 / 113.9
     - 25.3 / 28.8
   * - Placed cells / utilisation of the rows
     - 51,265 / 58.6%
     - 51,618 / 58.8%
   * - Static IR drop
     - 2.13%
     - 2.13% (14.9 mV)
   * - Power, workload at TT
     - 61.6 mW
     - 61.6 mW (38.2 mW in the SRAMs)
   * - DRC beyond the stock markers / LVS
     - 0 / pass
     - 0 / pass
   * - SLVT share
     - 2.10%
     - 2.09%

The power figure counts each SRAM twice over: its Liberty charges 2.69 pJ on
every clk_dsp cycle at the clock pin, whether or not it is accessed, plus
0.129 mW of leakage (22.2 mW for the eight), and the limits file adds the
specification's 2 mW for each (16.0 mW). The static drop therefore takes each
SRAM at about 4.8 mW, more than the specification's 2 mW.

Not run here: the ECO's route to convergence on a database that needs it, and
any hold ECO at all, since none was needed.
