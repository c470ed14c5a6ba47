..
   ----------------------------------------------------------------------------
   specification.rst : Monal-DFE block specification
   ----------------------------------------------------------------------------

==========================
Monal-DFE block datasheet
==========================

.. sectnum::
   :depth: 3

Monal-DFE (``monal_dfe``) is the digital back end of one quadrature bandpass
sigma-delta ADC in a 5G NR receiver. It takes two complex 4-bit samples per
clk_mod cycle from the modulator, removes the image that coupling between the
modulator's I and Q loop filters creates, decimates by 32, 64 or 128 and
delivers 16-bit complex samples with a valid strobe on clk_dsp. Software sets it
up over a 32-bit AHB-Lite slave. The block is built in ASAP7 as one flat block
in an L-shaped outline that wraps the modulator, which fills a notch at its
south-west corner.

Function
========

Data path
---------

The chain is listed below with its rates. The comb, canceller and halfbands run
on clk_mod (1.125 GHz), the channel filter on clk_dsp (983.04 MHz), and an
asynchronous FIFO joins the two.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Input rate
     - Output rate
     - Output format (I and Q each)
   * - ``dfe_comb``
     - non-recursive sinc4, (1+z^-1)^4, decimate by 2
     - 2.25 GS/s
     - 1.125 GS/s
     - 8-bit integer, exact
   * - ``dfe_canceller``, ``dfe_lms``
     - y = x - sum of w_k conj(x[n-k]), sign-data LMS on every tap
     - 1.125 GS/s
     - 1.125 GS/s
     - 12 bits, 3 fraction bits
   * - ``dfe_halfband1``
     - CSD halfband, decimate by 2
     - 1.125 GS/s
     - 562.5 MS/s
     - 14 bits
   * - ``dfe_halfband2``
     - CSD halfband, decimate by 2
     - 562.5 MS/s
     - 281.25 MS/s
     - 14 bits
   * - ``dfe_async_fifo``
     - clk_mod to clk_dsp, 16 words of 28 bits, Gray pointers
     - 281.25 MS/s
     - 281.25 MS/s
     - 14 bits
   * - ``dfe_channel_filter``
     - four-engine complex polyphase FIR, decimate by 4, 8 or 16
     - 281.25 MS/s
     - 70.3125, 35.156 or 17.578 MS/s
     - 16 bits

The wanted band sits at an intermediate frequency of 70.3125 MHz. That is a
sixteenth of the comb's output rate and a quarter of the channel filter's input
rate, and it is a whole multiple of every output rate, so the channel filter's
complex coefficients bring the selected channel to 0 Hz at every decimation.
The halfbands pass the IF plus the widest channel, 25 MHz either side.

Every arithmetic stage rounds half up (half an LSB is added before an
arithmetic shift) and saturates at its output. Each unit's section gives its
exact formula, and ``model/monal_model.py`` implements the chain bit for bit.

Characteristics
===============

The block's main characteristics are given in the following table, with the
figures of run 15, the full build of release 2.2 from its RTL. Release 2.2
has CTRL IQ_SWAP and STATUS BUS_ERROR in its RTL, carries 39 groups of spare
cells, none of them used, and keeps release 1.x's outline. Power and IR drop
rest on the SRAMs' typical-only model and are estimates. The clocking figures
are given in the clocking section.

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 18

   * - Characteristic
     - Specification
     - Run 15
     - Measured by
   * - Technology and corners
     - ASAP7, setup at SS (0.63 V, 100 C), hold also at FF, 5% OCV
     - SS, TT and FF with extracted parasitics
     - sign-off
   * - Canceller taps (CANCEL_TAPS)
     - 1 to 3, planned 2
     - 3
     - RTL parameter
   * - Cells after synthesis / placed
     - about 50,000
     - 50,488 / 53,563, the 663 spare cells included
     - sign-off
   * - SRAMs
     - eight single-port 64x28
     - eight ``fakeram7_64x28``, 702.2 um2
     - sign-off
   * - Standard-cell area
     - 
     - 7,722.1 um2, the spare cells included
     - sign-off
   * - Outline (bounding box, notch)
     - L, notch 40% of the width and 35% of the height
     - 146.016 x 116.910 um, notch 58.428 x 41.040 um, held from release 1.x
     - sign-off
   * - Utilization of the rows
     - 53% at the start
     - 53.1% at the start, 60.1% after routing
     - floorplan and final stages
   * - SLVT share of cells
     - 25% at most
     - 2.02%
     - ``scripts/clock_report.tcl``
   * - Setup slack at SS, func and capture / shift
     - 0 or more
     - +21.1 / +385.5 ps
     - sign-off
   * - Hold slack, worst corner, func / shift / capture
     - 0 or more
     - +10.2 / +10.2 / +10.2 ps, at FF
     - sign-off
   * - Static IR drop per rail, each SRAM at 2 mW
     - 3% at most
     - 2.13% (VDD), 2.11% (VSS), estimate
     - sign-off
   * - Power on the workload at TT
     - 
     - 61.7 mW, 38.2 mW of it in the SRAMs, estimate
     - sign-off
   * - Clock cycles per output at decimation 4
     - 14.0 at most (clk_dsp)
     - 13.981
     - sign-off, bench
   * - Scan chains
     - one capture domain each
     - 8 chains of 281 to 889 flip-flops
     - ``scripts/check_chains.tcl``

.. include:: spec/modulator_path.rst

.. include:: spec/channel_filter.rst

.. include:: spec/clocks_resets.rst
.. include:: spec/floorplan.rst
