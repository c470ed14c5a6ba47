..
   ----------------------------------------------------------------------------
   08_grid_and_trunks.rst : static drop at the SRAMs and clock-trunk markers
   ----------------------------------------------------------------------------

=====================================================
Run 08: static drop at the SRAMs, clock-trunk markers
=====================================================

Run 08 took commit 694700f from RTL through detailed routing with
``make route`` at 14 threads. Up to global routing it repeated run 06, as the
following table shows (SS, propagated clocks, estimated RC; hold at FF).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS clk_mod / clk_dsp (ps)
     - Hold (ps)
     - Cells
   * - Placement, repaired
     - -0.2 / +206.6 (one endpoint)
     - 
     - 
   * - Clock tree, repaired
     - +0.7 / +178.6
     - +3.7 (831 hold buffers)
     - 
   * - Global route, repaired
     - +0.5 / +135.8
     - +5.1 (845 hold buffers)
     - 51,225, 58.6% utilization, SLVT 2.09%

Global routing ended without overflow. Two faults then stopped the run.

Clock-trunk markers
===================

Detailed routing went from 11,468 markers after its first iteration to 216
after its twelfth (2,784, 2,467, 962, 642, 499, 412, 359, 315, 257 and 233 in
between), and then fell by less than 8% an iteration. The report of the
eleventh iteration held::

    225 violation type: Rect Only      (205 on clknet_* nets, on M4 and M5)
      8 violation type: Metal Spacing

The kit's M1 to M5 carry the RECTONLY rule. The clock trunks had a
non-default rule of double width and double spacing, and a 48 nm wire joined
to a via of the standard enclosure is not a rectangle. The run was stopped,
and the trunks now keep double spacing at the standard width.

Static drop
===========

The sign-off power groups were run on a database routed for one iteration
from the same flow (the first iteration only, so not a routing result).
grid, power and gatesim passed (61.75 mW, of which 38.2 mW in the eight
SRAMs), and ir failed::

    fail drop/VDD: 8.6151 % (at most 3), 60.3 mV at
         u_channel.g_engine[0].u_engine.u_coef_bank.u_ram (137.833, 18.576)
    fail drop/VSS: 9.0546 % (at most 3), 63.4 mV at ...

The logic around the SRAMs dropped 15 to 22 mV and the west arm under 7 mV.
Each SRAM draws about 6.8 mA through the one or two M6 straps that cross its
6 um height, and those reached an M7 strap only every 21.6 um. OpenROAD's
drop analysis on the same database, with the same layer resistances, cell
powers and M8 pins as feeds, gave the same 8.62% and then the following for
rebuilt grids.

.. list-table::
   :header-rows: 1

   * - M6 pitch (um)
     - M7 pitch (um)
     - SRAM M5 pitch (um)
     - Worst drop
   * - 5.4
     - 21.6
     - 2.4
     - 8.62% (as built)
   * - 5.4
     - 10.8
     - 2.4
     - 4.95%
   * - 5.4
     - 5.4
     - 2.4
     - 3.41%
   * - 2.7
     - 10.8
     - 1.2
     - 3.14%
   * - 2.7
     - 5.4
     - 2.4
     - 2.36%
   * - 2.7
     - 5.4
     - 1.2
     - 2.12% (VDD and VSS)

The grid now has the last row's pitches (commit 98af8cb). With M7 at 5.4 um
alone the logic dropped 1.3%, so the SRAM straps are what remains to judge.
These are estimates on a partly routed database; the ir check of the routed
block decides. M6 and M7 carried under 1% of the signal wiring in global
routing, so the denser straps take no resource that the block needs.

Not checked
===========

No timing, routing, layout or decks check ran on run 08; the next run repeats
the flow with both changes.
