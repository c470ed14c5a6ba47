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
from the final netlist and database of run 12, the ECO database of release
1.1, which was built on release 1.0.1's database.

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

A pattern is applied as follows. clk_mod and clk_dsp must run throughout, so
that each OCC has seen scan_en high before it falls.

1. With scan_en low, raise test_mode while hclk and scan_clk are low. The
   gates of both OCCs close.
2. Raise scan_en with scan_clk low, set test_occ_sel, and shift the chains on
   scan_clk. The longest chain takes 889 cycles (8.9 us).
3. With scan_clk low, drop scan_en. The selected OCC passes the fall through
   a two-stage synchronizer on its functional clock, waits 16 cycles and then
   passes exactly two functional-period pulses. The first leaves the OCC 19 to
   21 periods after the fall and the second one period later. The other OCC
   passes no pulse.
4. Pulse scan_clk if the hclk flip-flops are to capture.
5. Raise scan_en with scan_clk low, no earlier than 23 functional periods
   after its fall (20.4 ns for clk_mod, 23.4 ns for clk_dsp), and shift the
   result out.

The 16-cycle wait lets scan_en settle at every scan enable and clock-gate SE
pin before the first pulse. The capture SDC bounds scan_en by one scan_clk
period (10 ns) from its launching edge, against at least 16.9 ns to the first
pulse on clk_mod. In run 12 scan_en reached its last SE pin 1.96 ns after the
port at SS. Paths between clk_mod and clk_dsp are never exercised in capture,
because only one OCC fires.

Scan chains
===========

The chains are given in the following table. The scan flip-flop is
``SDFHx1``, which has only an inverted output, so a chain returns the
complement of its input when it passes an odd number of inversions. The
synchronizer stages, the reset pipelines, the OCCs' control flip-flops and the
two reset-state flags (80 flip-flops in all) are not scanned.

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
     - 889
     - yes
   * - 5
     - clk_dsp
     - 888
     - no
   * - 6
     - clk_dsp
     - 889
     - yes
   * - 7
     - hclk (scan_clk in capture)
     - 280
     - no

Scan port timing
================

The shift mode times every port at 100 MHz, with budgets of 5 ns after the
mean scan_clk arrival at the block's flip-flops (296.2 ps at SS and 182.2 ps
at FF). The slack is given in the following table.

.. list-table::
   :header-rows: 1

   * - Ports (shift)
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - scan_in[3:0]
     - +4451.5
     - +4574.2
     - +37.9
     - +22.5
   * - scan_in[6:4]
     - +4494.2
     - +4591.8
     - +30.2
     - +18.0
   * - scan_in[7]
     - +4348.7
     - +4514.3
     - +208.4
     - +98.8
   * - scan_out[3:0]
     - +4480.6
     - +4584.0
     - +126.1
     - +65.6
   * - scan_out[6:4]
     - +4514.5
     - +4603.4
     - +69.5
     - +27.3
   * - scan_out[7]
     - +4611.6
     - +4660.6
     - +67.0
     - +28.7
   * - test_occ_sel
     - +387.6
     - +586.8
     - none
     - none

In capture, scan_en has +2738.8 ps of setup slack and +161.4 ps of hold slack
at SS against its bounds. The budgets let each input change at the rising edge
of scan_clk, so an input driven on the falling edge has about 5 ns more hold
margin than the table gives.

What was run
============

The chain table comes from ``scripts/check_chains.tcl`` on the final database
and from the shift simulation ``scripts/shift_sim/run.py`` on the final
netlist, both run from release 1.1's patched source. That simulation flushed
every chain with the length and inversion that the trace gives, and its copies
with two scan inputs swapped and with one tied failed. The pulse
figures come from ``scripts/occ_sim/run.sh``, which simulates the OCC RTL,
unchanged by the ECO, with the kit's cell models. It gave two pulses per
request on the selected OCC, the first 19.0 to 19.4 periods after the fall,
and none on the other, and its two broken copies failed. The timing
figures are from timing sessions on the final database with its SPEF, one
corner loaded in each. ``scripts/clocking_report.tcl`` gave the scan_en
figures with the capture SDC. The scan port table and the mean scan_clk
arrival come from ``scripts/scan_port_report.tcl`` with the shift SDC, which
takes the worst path of each group of ports and fails when a group has no
checked path (it fails with scan_in[7] disconnected). The sign-off run of run
12 passed, with its gate-level simulation of the testbench's scan-capture test
on files.synth and on the final netlist. No ATPG run has been made.
