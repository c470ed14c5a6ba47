..
   ----------------------------------------------------------------------------
   occ_note.rst : on-chip clock controllers, note for chip DFT
   ----------------------------------------------------------------------------

=========================================
Monal-DFE on-chip clock controllers (DFT)
=========================================

.. sectnum::
   :depth: 1

Monal-DFE has two on-chip clock controllers (OCCs), ``u_occ_mod`` on clk_mod
(1.125 GHz) and ``u_occ_dsp`` on clk_dsp (983.04 MHz). Each sits beside its
clock pin and feeds its domain's whole tree. Every scan flip-flop is reached
through one of the two OCCs or through the hclk mux ``u_hclk_mux``, which gives
the hclk flip-flops scan_clk whenever test_mode is 1. The figures below are
from the final netlist and database of run 15, the full build of release 2.2.

Test ports
==========

The test ports are on the north edge and are used as given in the following
table. The tester should drive scan_in and scan_en on the falling edge of
scan_clk.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Use
   * - test_mode
     - 1 throughout shift and capture. Gives the hclk flip-flops scan_clk and
       lets each reset port drive its domain's reset directly.
   * - scan_en
     - 1 to shift. Its fall while test_mode is 1 is the capture request.
   * - test_occ_sel
     - The OCC that fires on a capture request: 0 for clk_mod, 1 for clk_dsp.
       Set during shift and held until the next shift starts.
   * - scan_clk
     - Shift clock, 100 MHz, and the capture clock of the hclk flip-flops.
   * - scan_in[7:0], scan_out[7:0]
     - Eight chains, listed below.
   * - rst_mod_n, rst_dsp_n, hresetn
     - Held high (inactive) for ordinary patterns. In test_mode rst_mod_n and
       rst_dsp_n bypass their synchronizers, and hresetn reaches the hclk
       flip-flops as a synchronous reset, all three timed on scan_clk.

Shift and capture
=================

A pattern is applied as follows. clk_mod and clk_dsp must run throughout,
because each OCC opens its gate for shift and takes the capture request
through its own synchronizer of scan_en on the functional clock.

1. With scan_en low, raise test_mode while hclk and scan_clk are low. The
   gates of both OCCs close.
2. Raise scan_en with scan_clk low and set test_occ_sel. Each OCC switches its
   clock cell to scan_clk at once and opens its gate two or three functional
   edges later, while scan_clk is still low. The first scan_clk rise must come
   at least four periods of the slower of clk_mod and clk_dsp after the rise
   of scan_en (4.1 ns at the nominal clocks), which a tester driving scan_en
   on the scan_clk fall at 100 MHz meets. An earlier scan_clk pulse is
   blocked whole and never cut. Then shift the chains on scan_clk. The
   longest chain takes 889 cycles (8.9 us).
3. With scan_clk low, drop scan_en. The selected OCC passes the fall through
   a two-stage synchronizer on its functional clock, waits 16 cycles and then
   passes exactly two functional-period pulses. The first leaves the OCC 19 to
   21 periods after the fall and the second one period later. The other OCC
   passes no pulse.
4. Pulse scan_clk if the hclk flip-flops are to capture.
5. Raise scan_en with scan_clk low, no earlier than 23 functional periods
   after its fall (20.4 ns for clk_mod, 23.4 ns for clk_dsp). The OCCs switch
   back to scan_clk as in step 2, with the same delay before the first
   scan_clk rise. Then shift the result out.

The 16-cycle wait lets scan_en settle at every scan enable and clock-gate SE
pin before the first pulse. The capture SDC bounds scan_en by one scan_clk
period (10 ns) from its launching edge, against at least 16.9 ns to the first
pulse on clk_mod. In run 15 scan_en reached its last SE pin 1.76 ns after the
port at SS. Paths between clk_mod and clk_dsp are never exercised in capture,
because only one OCC fires.

Scan chains
===========

The chains are given in the following table. The scan flip-flop is
``SDFHx1``, which has only an inverted output, so a chain returns the
complement of its input when it passes an odd number of inversions. The
synchronizer stages, the reset pipelines, the OCCs' control flip-flops and the
two reset-state flags (80 flip-flops in all) are not scanned. The 78 spare
flip-flops, two in each spare cell group, are on no chain, and every input
of theirs, the clock included, is tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Capture domain
     - Flip-flops
     - scan_out inverted
   * - 0
     - clk_mod
     - 850
     - no
   * - 1, 2, 3
     - clk_mod
     - 851 each
     - yes
   * - 4
     - clk_dsp
     - 888
     - no
   * - 5, 6
     - clk_dsp
     - 889 each
     - yes
   * - 7
     - hclk (scan_clk in capture)
     - 281
     - yes

Scan port timing
================

The shift mode times every port at 100 MHz, with budgets of 5 ns after the
mean scan_clk arrival at the block's flip-flops (295.8 ps at SS and 182.1 ps
at FF). The slack in run 15 is given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports (shift)
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - scan_in[3:0]
     - +4453.9
     - +4575.2
     - +47.8
     - +23.3
   * - scan_in[6:4]
     - +4493.6
     - +4589.0
     - +31.8
     - +20.0
   * - scan_in[7]
     - +4357.6
     - +4518.1
     - +201.8
     - +96.0
   * - scan_out[3:0]
     - +4490.9
     - +4588.8
     - +129.5
     - +67.0
   * - scan_out[6:4]
     - +4532.1
     - +4612.8
     - +67.7
     - +28.0
   * - scan_out[7]
     - +4609.7
     - +4659.2
     - +67.5
     - +29.3
   * - test_occ_sel
     - +385.5
     - +576.2
     - none
     - none

In capture, scan_en has +2934.8 ps of setup slack and +168.4 ps of hold slack
at SS against its bounds. The budgets let each input change at the rising edge
of scan_clk, so an input driven on the falling edge has about 5 ns more hold
margin than the table gives.

What was run
============

The chain table comes from ``scripts/check_chains.tcl`` on the final database
of run 15 and from the shift simulation ``scripts/shift_sim/run.py`` on its
final netlist. That simulation flushed every chain with the length and
inversion that the trace gives. Its copies with two scan inputs swapped, with
one tied, with a flip-flop taken off chain 2 and with a spare flip-flop put
into chain 4 failed. The pulse figures come from ``scripts/occ_sim/run.sh``,
which simulates the OCC RTL of release 2.2 with the kit's cell models. It gave
two pulses per request on the selected OCC and none on the other, the first
19.6 to 20.0 periods after the fall. No pulse came before the first scan_clk
rise after scan_en rose, also with the select 60 ps late, and its three broken
copies failed. The timing figures are from timing sessions on the final
database with its SPEF, one corner loaded in each.
``scripts/clocking_report.tcl`` gave the scan_en figures with the capture SDC,
with the tied SE pins of the spare flip-flops left out. The scan port table
and the mean scan_clk arrival come from ``scripts/scan_port_report.tcl`` with
the shift SDC, which takes the worst path of each group of ports and fails
when a group has no checked path (it fails with scan_in[7] disconnected). The
sign-off run of run 15 passed, with its gate-level simulation of the
testbench's scan-capture test on files.synth and on the final netlist. No ATPG
run has been made.
