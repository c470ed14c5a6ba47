..
   ----------------------------------------------------------------------------
   channel_filter.rst : clock-crossing FIFO and channel filter
   ----------------------------------------------------------------------------

Channel filter
==============

The clk_dsp data path takes the 281.25 MS/s output of halfband 2 through an
asynchronous FIFO and decimates it by 4, 8 or 16 in a complex polyphase FIR of
12D taps. The filter has four engines. Each engine holds one polyphase branch in
two single-port 64x28 SRAMs (a delay bank for samples and a coefficient bank)
and owns one complex multiply-accumulate. The four partial sums are added,
rounded and saturated into the 16-bit output. ``model/dfe_model_channel.py`` is
the bit-exact reference for everything in this section.

Asynchronous FIFO
-----------------

``dfe_async_fifo`` holds 16 words of 28 bits in flip-flops written on clk_mod.
A word is {I[13:0], Q[13:0]}, with I in bits 27:14. Each side keeps a 5-bit
binary pointer, its Gray copy and a one-hot copy. The Gray copy crosses to the
other side through five two-stage ``dfe_sync`` instances. The one-hot copy
selects the word that is written or read, so that each of its bits drives the
28 bits of one word only. The write side is full when its Gray pointer equals
the synchronized read pointer with the two upper bits inverted. A write into a full FIFO is dropped. The read side is empty when its
Gray pointer equals the synchronized write pointer.

The read port is show-ahead. ``rd_valid`` and ``rd_data`` come from a head
register that is reloaded in the same edge that ``rd_pop`` consumes it, so the
filter can take one word per clk_dsp cycle. The clk_mod edge that writes a
word is the edge after the one that raises halfband 2's out_valid, which is
R + 48 + 4j for z2[j] with R the modulator path's release edge. The word
reaches the head register three or four clk_dsp edges after that write (two
synchronizer stages, one load, and the phase of the two clocks).

At the sustained rate the filter takes every word as soon as it is valid,
except while a complete group waits for its bank write (see the schedule
below). The unit testbench never saw more than one word in the FIFO behind the
head register with clk_mod at 1.125 GHz and clk_dsp at 983.04 MHz, and it saw
no dropped word. The 16 words are therefore a margin for clock jitter and for
the start after a release, not a working depth.

Each side clears its own pointers on its own reset, and also on the other
side's reset through a synchronized copy, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Event
     - Write side (clk_mod)
     - Read side (clk_dsp)
   * - ``wr_reset``
     - Pointers cleared, writes dropped. The cleared state is registered as
       ``wr_clear``.
     - ``rd_flush`` follows ``wr_clear`` through a two-stage synchronizer.
       While it is high the pointers are cleared and ``rd_valid`` is low.
   * - ``rd_reset``
     - The read reset arrives through a two-stage synchronizer. While it is
       high the pointers are cleared, writes are dropped and ``wr_clear`` is
       high.
     - Pointers cleared and ``rd_valid`` low. ``rd_flush`` is set by the
       reset and stays high until the write side's cleared state has
       returned and ended, so both sides restart together even after a reset
       shorter than the round trip.

``rd_flush`` is therefore high while the write side is cleared for either
reason, as seen on clk_dsp, and from a read-side reset until the write side has
answered it. Both sides restart from pointer 0, and the first word written
after the write side leaves its cleared state is the first word read after
``rd_flush`` falls.

After a write-side reset the cleared write pointer can reach the read side one
cycle before ``rd_flush`` does, and in that cycle the read side may take a
stale word. The channel filter restarts when ``rd_flush`` falls and never emits
an output that used such a word. The flush stops the engines within two cycles
of that read, and no output completes sooner than 22 cycles after its last word
is read.

Structure
---------

The output is

    y[m] = sum over n = 0 .. 12D-1 of h[n] x[mD - n]

with complex h and x, x[0] the first word of a run (defined under hold and
release), and x[k] = 0 for k < 0. Engine e (0 to 3) computes the terms with
n = 4i + e, so it stores the samples whose index is congruent to -e modulo 4
and the coefficients h[4i + e]. Each engine is an FIR of 3D taps, decimated by
R = D/4, on its own sample stream s_e[k] = x[4k - e].

The words of a run are collected into groups. Group k holds x[4k-3], x[4k-2],
x[4k-1] and x[4k] for engines 3, 2, 1 and 0, and it is written to the four
delay banks in one cycle at address k mod 64. Group 0 holds x[0] for engine 0
and zeros for the other three engines. Output m needs the groups up to mR.

The bank layout is given below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Bank
     - Address
     - Word
   * - Delay bank of engine e
     - k mod 64
     - s_e[k] = x[4k - e] as {I[13:0], Q[13:0]}
   * - Coefficient bank of engine e
     - i, 0 to 63 (taps 0 to 3D-1 are used)
     - h[4i + e] as {imaginary[13:0], real[13:0]}

Schedule
--------

The four engines run in lockstep from one schedule. In each cycle the banks do
one of three things: a group write to all four delay banks (the coefficient
banks are idle), a tap read of one sample and one coefficient in every engine,
or nothing. An output m reads taps i = 0 to 3D-1 in order, where tap i reads
delay-bank address (mR - i) mod 64 and coefficient address i. A group write
stalls the reads of both banks for that cycle.

The cycle budget per output is given below. The available cycles are the mean
interval between D input words at 281.25 MS/s, counted in clk_dsp cycles.

.. list-table::
   :header-rows: 1

   * - Decimation D
     - Channel
     - Taps per engine
     - Total taps
     - Group writes per output
     - Cycles needed
     - Cycles available (mean)
     - Live words per delay bank
   * - 4
     - 50 MHz
     - 12
     - 48
     - 1
     - 13
     - 13.98
     - 13
   * - 8
     - 20 MHz
     - 24
     - 96
     - 2
     - 26
     - 27.96
     - 26
   * - 16
     - 10 MHz
     - 48
     - 192
     - 4
     - 52
     - 55.92
     - 52

The schedule follows these rules:

1. A complete group is written in the next cycle, ahead of a tap read, if the
   next output still needs it. A group that belongs to a later output waits,
   and while it waits no further FIFO word is taken.
2. An output starts in the cycle after the previous output's last read if all
   its groups are written, and otherwise in the cycle after its last group is
   written.
3. The engines are never idle while a read or a write is allowed, so with
   samples waiting an output takes exactly 13R cycles.

Rule 1 is what keeps a write from overwriting a sample that is still to be
read. While output m reads groups mR - 3D + 1 to mR, only groups mR + 1 to
mR + R can be written. The two ranges hold 13R words, at most 52, so their
addresses modulo 64 never meet.

At the sustained rate the unit testbench measured 13.981 clk_dsp cycles per
output at a decimation of 4. With the FIFO kept full the interval between
output starts was exactly 13, 26 and 52 cycles. The time from the clk_dsp
edge that loads x[mD] into the head register to the edge that raises
``out_valid`` for y[m] is 3D + 10 + w cycles, where w (0 to D/4) is
the number of group writes that fall inside the reads of y[m]. The testbench
measured 22, 35 and 61 cycles without backlog.

Arithmetic
----------

Each engine's multiply-accumulate is pipelined as listed below. Every stage is
one clk_dsp cycle, and no stage holds a carry-propagate adder wider than 18
bits, because a wider one does not fit the stage budget of about 650 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Registers
   * - Command
     - Bank enables, write enables and addresses (drive the SRAM pins)
   * - Bank
     - SRAM access
   * - Words
     - The SRAM outputs. The sample is cleared to zero for a tap that reads a
       sample from before the release and in every cycle without a read
   * - Terms
     - For each of I and Q, the 28 partial-product rows of its two real
       products, reduced by four levels of 3:2 compressors to six carry-save
       vectors of 36 bits
   * - Accumulate
     - A carry-save pair of 36 bits for each of I and Q. The six term vectors
       and the pair are reduced to a new pair. The first tap of an output
       replaces the pair instead of adding to it
   * - Combine
     - The eight vectors of the four engines and the rounding constant 2^10,
       reduced to one carry-save pair for each of I and Q
   * - Low half
     - The sum of bits 17:0 of the pair (bits 17:11 and the carry are kept)
   * - High half
     - The sum of bits 35:18 of the pair and the low carry, which completes
       bits 35:11 of the rounded total
   * - Output
     - ``out_i``, ``out_q`` (saturated) and ``out_valid``

A partial-product row of x h is x shifted left by k where bit k of h is set,
sign-extended to 36 bits. The row of the sign bit of h, and every row of a
product that is subtracted, enters as its one's complement, and the +1 that
each such row lacks is set in the free low bits of row 4 (14 for I, 2 for Q).
A zero sample therefore gives a zero term. The combine, low-half and
high-half stages run in every cycle, and a valid bit marks the cycle that
holds an output.

With integer samples x (14 bits) and integer coefficients h (14 bits, 13
fraction bits) the exact sums are

    A_I = sum of (Re h[n] Re x[mD-n] - Im h[n] Im x[mD-n])

    A_Q = sum of (Re h[n] Im x[mD-n] + Im h[n] Re x[mD-n])

and each output component is

    out = saturate16((A + 1024) >> 11)

where >> is an arithmetic shift and saturate16 limits the result to -32768 to
32767. A coefficient set with a DC gain of 1 therefore maps an in-channel tone
of 14-bit full scale to 16-bit full scale. One complex term is at most 2^27 in
magnitude, so the sum of all 192 terms is less than 2^35 in magnitude. Every
carry-save vector is kept modulo 2^36, and the resolved total is therefore
exact for any coefficient set. The only saturation is at the output.

Hold and release
----------------

``held`` follows ``cfg_hold`` with one register, and it is 1 in reset. The
engines run when neither ``cfg_hold`` nor ``fifo_flush`` was high in the
previous cycle. A hold applied on clk_dsp edge E stops the engines on edge
E + 2. An output due on E + 1 still comes, and one due on E + 2 is discarded.
While the engines are stopped:

- every valid FIFO word is read and discarded,
- no bank is read, and the sample history is dropped,
- ``out_valid`` stays low, and outputs that were still in the pipeline are
  discarded,
- the decimation follows ``cfg_decim`` (0 for 4, 1 for 8, 2 or 3 for 16).

``out_i`` and ``out_q`` are loaded only when the last pipeline stage holds an
output, so they keep their value between strobes and through hold and reset,
except that an output discarded on the edge at which the engines stop still
loads them.

From release 1.1 the filter has a third configuration input, ``cfg_iq_swap``
(CTRL IQ_SWAP, applied with ``cfg_hold`` and ``cfg_decim``). On an edge that
loads the output registers, ``out_i`` takes the saturated imaginary sum and
``out_q`` the saturated real sum while ``cfg_iq_swap`` is 1, and the real and
imaginary sums as before while it is 0. The selection is made by
``cfg_iq_swap`` and the load strobe together, so between strobes each
register holds its own value. The registers see ``cfg_iq_swap`` as it stood
before the edge, so the edge that applies a new setting still loads a sample
with the old one. Nothing else in the filter reads ``cfg_iq_swap``: it does
not restart the engines and does not change the latency.

The decimation in force is the one presented in the cycle in which
``cfg_hold`` is first seen low, and it cannot change while the engines run.
On release every engine restarts at phase 0. x[0] is the first word loaded
into the head register on or after the clk_dsp edge after the one that applies
HOLD = 0. Taps that would read a sample from before x[0] add zero, and group 0
carries zeros for engines 1 to 3, so y[0] = h[0] x[0] is exact and so is every
later output.

Coefficients are loaded while held. The receiver issues ``coef_write`` for
COEF[n] only while ``held`` is 1, with ``coef_addr`` = n and ``coef_data`` =
{imaginary[13:0], real[13:0]}. The filter registers the strobe and writes the
word in the next cycle to the coefficient bank of engine n mod 4 at address
n div 4. A strobe can follow in every cycle. Only taps 0 to 12D-1 are read, so
words above them have no effect. The banks have no reset and hold their
contents through hold, release and either reset. They are undefined after
power-up until they are loaded.

Resets
------

``rst_mod_n`` alone clears the FIFO write side, and ``rd_flush`` follows on
clk_dsp. The filter treats the flush as a stop: outputs in the pipeline are
discarded, and when ``rd_flush`` falls the engines restart at phase 0 with
the decimation already in force. ``held`` does not change. An output of the
old run can still be loaded up to the fourth clk_dsp edge after the fourth
clk_mod edge that follows the fall of ``rst_mod_n``, and none is loaded after
that until the restart. The first exact output after ``rst_mod_n`` is y[0]
computed from the first word that the modulator path writes after its reset,
which is the first word read after the flush ends.

``rst_dsp_n`` alone clears the schedule, the tags, ``out_valid`` and the FIFO
read side, sets ``held`` and flushes the FIFO write side. The bank enables are
low during reset, so no SRAM is written. The coefficient banks keep their
contents. After reset the filter stays held until ``cfg_hold`` is seen low, and
a coefficient write in the first cycle after reset is accepted. The FIFO keeps
``fifo_flush`` high from the reset until its write side has cleared and
restarted, so the engines start once, when both ``held`` and ``fifo_flush``
are low. The first exact output after ``rst_dsp_n`` is y[0] computed from the
first FIFO word read after that start. With HOLD at 0, that is the first word
written on or after the third clk_mod edge after the clk_dsp domain's reset
ends, or on or after the fourth when a synchronizer resolves late.

SRAM macro
----------

Each bank is one ``fakeram7_64x28`` behind ``dfe_sram_64x28``. The macro
samples its inputs on the rising edge of clk (setup and hold 50 ps) and
presents read data 218 ps after that edge, and the filter registers it with no
logic in front. One read or one write is possible per cycle. A write replaces
the whole word. After a write cycle the read port is undefined (the testbench
model drives X), and it holds its value while ``ce_in`` is low. The filter uses
the read port only in the cycle after a read.

Coefficient sets
----------------

The committed coefficient sets select the channel at the IF of 70.3125 MHz,
which is a quarter of the filter's input rate. Each set is a linear-phase
lowpass prototype p[n] of 12D taps, multiplied by j^n to move it to +IF, so
that h[n] is either real or imaginary. The output carries the channel at 0 Hz
because the IF is a whole multiple of every output rate. The prototype is a
weighted least-squares design, reweighted towards equal stopband ripple. Its
passband edge is the channel's half bandwidth, and its stopband starts at the
output rate less that half bandwidth, so that nothing folds into the channel
after decimation. It is scaled to a DC gain of 1 and rounded to 14 bits with 13
fraction bits. The image side at -IF lies in the stopband, and the even length
puts an exact zero at -IF itself.

The figures below are for the rounded coefficients. They were produced by
``python3 model/dfe_model_channel.py --write tests/cases``, which also writes
``tests/cases/channel_coef_d4.hex``, ``channel_coef_d8.hex`` and
``channel_coef_d16.hex`` (one COEF word per line, {2'b0, imaginary, 2'b0,
real}, in order of n). Stopband attenuation is taken over every offset from
the IF of at least the stopband edge, and image attenuation over the channel
mirrored about 0 Hz, both relative to the DC gain.

.. list-table::
   :header-rows: 1

   * - D
     - Taps
     - Passband (MHz about IF)
     - Stopband edge (MHz from IF)
     - DC gain
     - Passband ripple (dB, peak to peak)
     - Stopband attenuation (dB)
     - Image attenuation (dB)
   * - 4
     - 48
     - +-25
     - 45.31
     - 1.00000
     - 0.137
     - 63.3
     - 64.0
   * - 8
     - 96
     - +-10
     - 25.16
     - 0.99927
     - 0.013
     - 61.7
     - 65.2
   * - 16
     - 192
     - +-5
     - 12.58
     - 0.99976
     - 0.014
     - 57.3
     - 65.0

Rounding to 13 fraction bits limits the stopband of the longer sets, whose
largest taps are only 954 and 474 LSB.
