..
   ----------------------------------------------------------------------------
   modulator_path.rst : comb, canceller, estimator and halfbands on clk_mod
   ----------------------------------------------------------------------------

Modulator path
==============

The modulator path (``dfe_mod_path``) runs on clk_mod. It takes one pair of
complex 4-bit samples per cycle, filters and decimates it by two in the comb,
removes the I/Q image in the canceller, and decimates by four more in two
halfbands. It delivers one 14-bit complex sample every four cycles to the FIFO.
A sign-data LMS estimator sets the canceller taps. ``model/dfe_model_mod.py``
is the bit-exact reference for every formula in this section.

Edges are counted on clk_mod. The release edge R is the first edge at which
``reset`` is sampled low after being high. The pair sampled at edge R + n is
pair n, and a value written at edge R + n is visible from that edge until the
next write.

Ports
-----

The ports of ``dfe_mod_path`` are listed below. All of them are on clk_mod.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk
     - in
     - 1
     - clk_mod after its OCC
   * - reset
     - in
     - 1
     - synchronous, active high
   * - scan_en
     - in
     - 1
     - test enable of the halfband clock gates
   * - mod_i0, mod_q0
     - in
     - 4
     - sample 0 of the pair, the earlier one
   * - mod_i1, mod_q1
     - in
     - 4
     - sample 1 of the pair
   * - cfg_freeze
     - in
     - 1
     - holds the taps
   * - cfg_step
     - in
     - 4
     - estimator step size, 0 to 15
   * - taps_re, taps_im
     - out
     - 24 per tap
     - tap k in bits 24k+23 to 24k
   * - out_valid
     - out
     - 1
     - one-cycle strobe per output sample
   * - out_i, out_q
     - out
     - 14
     - halfband-2 output, FIFO word {out_i, out_q}

Number formats
--------------

Every value is a two's complement integer. The table gives the scale of each
boundary in units of the modulator LSB, so the comb output and the halfband
outputs have the same full scale as the modulator (8 LSB) times the comb gain
of 16.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Width
     - Fraction bits
     - Range
     - Rate
   * - modulator pins
     - 4
     - 0
     - -8 to 7
     - 2.25 GS/s
   * - comb output x
     - 8
     - 0
     - -128 to 112, exact
     - 1.125 GS/s
   * - canceller output y
     - 12
     - 3
     - -256 to 255.875
     - 1.125 GS/s
   * - tap w_k
     - 24
     - 23
     - -1 to 1 - 2^-23
     -
   * - tap copy v_k
     - 12
     - 11
     - top 12 bits of w_k
     -
   * - halfband-1 output
     - 14
     - 5
     - -256 to 255.97
     - 562.5 MS/s
   * - halfband-2 output
     - 14
     - 6
     - -128 to 127.98
     - 281.25 MS/s

Rounding is half up (floor of the value plus one half LSB) and saturation is
to the output width. The comb needs neither, because its range fits exactly.

Comb
----

Sample 0 of pair n is e[n] = mod_i0 + j mod_q0 and sample 1 is
o[n] = mod_i1 + j mod_q1. The comb is (1 + z^-1)^4 at 2.25 GS/s, kept at the
odd sample of each pair:

   c[n] = o[n] + 4 e[n] + 6 o[n-1] + 4 e[n-1] + o[n-2]

The three older terms, 6 o[n-1] + 4 e[n-1] + o[n-2], are summed one edge
early, so the output edge adds three operands. The input registers load zero
while ``reset`` is high. The output for pair n is written at edge R + n + 1 and
is valid from pair 2 on, the first whose whole window was sampled after the
release.

Image canceller
---------------

The canceller input x[m] is the valid comb output c[m + 2], so x[0] is written
at edge R + 3. Each tap is copied beside the multipliers as v_k, the top 12
bits of w_k (v_k = floor(w_k / 2^12), a truncation). The sum of products is

   S[m] = sum over k < CANCEL_TAPS of v_k conj(x[m - k])

with S_re = v_re x_re + v_im x_im and S_im = v_im x_re - v_re x_im, summed over
the taps. The output, for each of I and Q, is

   y[m] = sat12( 8 x[m] - floor((S[m] + 128) / 256) )

which removes w_k conj(x[m-k]) rounded to the 3 fraction bits of y. The
hardware evaluates floor((2048 x - S + 127) / 256), which is the same integer.
The products are formed on radix-4 Booth digits of x, which are registered
one edge after x beside the multipliers, together with the copies -v_re, -v_im
and v_re of each tap. Each tap adds eight Booth rows for its real sum and eight
for its imaginary sum. The +1 of every negated row, the rounding offset 127 and
the term 2048 x are known from x alone, so they enter as one extra row. The
rows are reduced to carry-save form at the partial-product edge, the taps are
combined and the carry out of the eight dropped bits is formed at the next
edge, and the last edge adds and saturates. y[m] is written at edge R + m + 7.
The taps v_k used for sample m are those written by the update of sample
m - 6, and zero for m < 6, so the values of x before the release never reach
a valid output.

Tap estimator
-------------

The estimator drives the mean of y[m] csgn(y[m-k]) to zero for every tap, which
makes the output circular and settles w_0 at the coupling coefficient a. For
each tap k and each valid y[m] that is not frozen,

   p_k = y[m] csgn(y[m-k]),   csgn(u) = sgn(Re u) + j sgn(Im u)

   w_k <- sat24( w_k + floor(p_k 2^(8 - step) + 1/2) )

with sgn(u) = +1 for u >= 0 and -1 for u < 0, and y[m-k] = 0 for m - k < 0.
y and p_k are integers in units of the y LSB and w_k is in units of its own
LSB. The real step size is therefore 2^-(12 + step) when y is counted in comb
output LSBs.
For step 8 and below the update is exact.

Every part of p_k is plus or minus y_i - y_q or y_i + y_q. When the signs of
y[m-k] agree, the real part is built on y_i - y_q and the imaginary part on
y_i + y_q, and otherwise the other way round. A part is negative where its own
sign of y[m-k] is negative. The two sums are therefore formed once for all taps
and scaled by 2^(8 - step) with seven fraction bits, which loses nothing. Each
tap selects its sums. A positive part adds the whole value T with a carry of
the rounding bit (fraction at least one half). A negative part adds the
complement of T with a carry of 1, less 1 when the fraction exceeds one half,
because rounding -T - f half up gives -T - 1 only for f above one half. The
update term and its carry are registered, and the next edge adds them to w_k
and saturates. The update of sample m uses cfg_freeze and cfg_step as sampled
at edge R + m + 8 and writes w_k at edge R + m + 9. The taps are zero after reset, and
step 8 is the register default. The real and imaginary parts saturate
separately at -2^23 and 2^23 - 1.

Loop latency
------------

The loop is counted from the edge that writes a tap to the edge that writes
the first update computed from an output that used it. The specification
allows 7 edges. The design uses 6, stated in the RTL as
``localparam LOOP_LATENCY = 6``, and the seventh is spare for the layout. The
registers on the loop are given in the table below.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Module
   * - t
     - w_k, 24 bits
     - ``dfe_lms``
   * - t+1
     - tap copy v_k, 12 bits
     - ``dfe_canceller``
   * - t+2
     - Booth rows of each tap in carry-save form, 24 bits
     - ``dfe_canceller``
   * - t+3
     - taps combined, upper 16 bits in carry-save form and the low carry
     - ``dfe_canceller``
   * - t+4
     - y, rounded and saturated
     - ``dfe_canceller``
   * - t+5
     - update term of each tap, p_k scaled by step and complemented where
       negative, with its carry
     - ``dfe_lms``
   * - t+6
     - w_k after the 24-bit add and saturate
     - ``dfe_lms``

A step in the taps (frozen, then released) therefore shows in y four edges
after the tap register changes, and in the tap update two edges after that.

Halfbands
---------

Both halfbands pass the wanted band, the IF of 70.3125 MHz with the widest
channel of 25 MHz either side (45.3125 to 95.3125 MHz), and stop the bands that
fold onto it or onto its image at the decimated rate. For an input rate fs
that band is fs/2 - 95.3125 MHz to fs/2 - 45.3125 MHz. Other bands fold to
frequencies that the channel filter removes. The target is 70 dB in the
stopband. Each filter has a centre tap of exactly 1/2, zeros at the other even
offsets, and coefficients g_i at offsets plus and minus (2i + 1) in canonical
signed digits. The coefficients are given in the table below.

.. list-table::
   :header-rows: 1

   * - Filter
     - Taps
     - Scale
     - g_0 to g_5
     - CSD terms
   * - halfband 1
     - 11
     - 2^-12
     - 1216, -226, 34
     - 8
   * - halfband 2
     - 23
     - 2^-13
     - 2464, -840, 272, -208, 38, -35
     - 19

The figures below are computed by ``python3 model/dfe_model_mod.py halfbands``
from the quantized coefficients. The ripple is peak to peak over the passband.

.. list-table::
   :header-rows: 1

   * - Filter
     - Input rate
     - Passband
     - Ripple
     - Stopband
     - Attenuation
   * - halfband 1
     - 1.125 GS/s
     - 45.3125 to 95.3125 MHz
     - 0.0025 dB
     - 467.1875 to 517.1875 MHz
     - 72.2 dB
   * - halfband 2
     - 562.5 MS/s
     - 45.3125 to 95.3125 MHz
     - 0.0029 dB
     - 185.9375 to 235.9375 MHz
     - 74.7 dB

Note that the gain of halfband 2 at 0 Hz is 0.913, because the band from 0 to
45 MHz is left unconstrained. Nothing wanted lies there.

With h[t] the full impulse response (centre 2^(B-1) at t = 2L - 1, B the
scale exponent and L the number of coefficients), output j of each filter is
taken at input 2j:

   z1[j] = sat14( floor((sum over t of h1[t] y[2j - t] + 2^9) / 2^10) )

   z2[j] = sat14( floor((sum over t of h2[t] u[2j - t] + 2^11) / 2^12) )

Halfband 1 is exact from z1[5] on, and only exact outputs are passed on, so the
input of halfband 2 is u[k] = z1[k + 5]. Halfband 2 is exact from z2[11] on.

Each halfband is polyphase. Its even samples fill a delay line of 2L words and
its odd samples one of L words, so a new output is computed when an even
sample arrives. The delay lines and the pipeline behind them (symmetric pair
sums, CSD products, the sum, the rounding and saturation) load on one gated
clock from ``dfe_clock_gate``, which pulses once per output. Every path is
still timed in a single clk_mod cycle. In halfband 2 the four-digit products
are kept as two halves, and the sum is formed as three partial sums of three
operands each before the final sum, so that no stage adds more than three
operands.

Valid bits, reset and latency
-----------------------------

Each sample carries a valid bit, and a stage marks its output valid only when
its whole window holds valid samples. Outputs whose window reaches back before
a release are never marked valid, so every valid output equals the model run
from a zero state on the samples after the release. The valid signals are
listed below with the first valid output after the release.

.. list-table::
   :header-rows: 1

   * - Stage
     - Valid signal
     - First valid output
     - Written at edge
   * - comb
     - comb_valid
     - c[2] = x[0]
     - R + 3
   * - canceller
     - y_valid
     - y[0]
     - R + 7
   * - estimator
     - y_valid, gating the update term
     - update of y[0]
     - R + 8 (taps at R + 9)
   * - halfband 1
     - out_new
     - z1[5]
     - R + 26
   * - halfband 2
     - out_valid
     - z2[11]
     - R + 91

While ``reset`` is high, the input registers load zero, every valid bit,
decimation phase and halfband fill counter is cleared, the taps are cleared
and out_valid is low. The data registers keep running and are not cleared.
Modulator samples presented while ``reset`` is high are dropped. A reset of
clk_mod alone (one edge or more) therefore restarts the path as a whole. The
taps follow the model exactly from the release edge on, and the first output
after the release is z2[11], written with out_valid at edge R + 91.

From then on out_valid is high for one cycle every four edges, at R + 47 + 4j
for output z2[j], and out_i and out_q hold their value until the next strobe.
Each output is written 35 edges after the edge that sampled the newest pair in
its window (pair 4j + 12), as ``python3 model/dfe_model_mod.py latency`` prints.

Saturation
----------

The canceller output, the taps and both halfbands saturate only when the taps
are large. With the taps at zero, y is 8 x, which lies within -1024 to 896,
and neither halfband can leave its range. The taps grow large when a full-scale
DC input, such as every sample at 7 + j(-8), adapts at step 0. Within a few
hundred updates the taps reach their limits and the canceller output exceeds
the 12-bit range. Halfband 2 then saturates on the DC level, because its
output range is half that of its input, and halfband 1 saturates when the
full-scale output alternates in sign. Random full-scale samples with the large
taps frozen saturate all four stages again.

``saturating_stimulus(cycles, seed)`` in the model builds such a run. It
alternates DC segments at the four corners of the input range, adapting at
step 0, with frozen segments of random full-scale samples at a random step.
``saturation_counts`` reports the saturation events by stage. The table gives
them for 12,000 cycles with seed 1.

.. list-table::
   :header-rows: 1

   * - CANCEL_TAPS
     - Canceller output
     - Taps
     - Halfband 1
     - Halfband 2
   * - 1
     - 19
     - 1,437
     - 3
     - 71
   * - 2
     - 1,646
     - 3,031
     - 196
     - 1,076
   * - 3
     - 4,373
     - 8,246
     - 338
     - 2,231

Image rejection
---------------

The stimulus is a complex tone of 3 LSB at 80.3375 MHz, bin 1170 of a
4096-point transform at the halfband-2 rate. The coupling
x = s + a conj(s) is applied before a 4-bit quantizer with second-order error
feedback, whose noise transfer function (1 - e^(j theta) z^-1)^2 has its notch
at the IF (theta = 2 pi 70.3125 / 2250). A triangular dither of 0.25 LSB peak
per component keeps the quantization error free of tones. After the taps have
adapted for 60,000 clk_mod cycles at step 8, the rejection over the next 4096
outputs is the power in the five bins around the tone over the power in the
five bins around its image, with a Hann window. The table gives the figures of
``python3 model/dfe_model_mod.py rejection`` (seed 1).

.. list-table::
   :header-rows: 1

   * - Coupling a
     - Taps frozen at zero
     - CANCEL_TAPS 1
     - CANCEL_TAPS 2
     - CANCEL_TAPS 3
   * - 0.05j
     - 26.0 dB
     - 58.1 dB
     - 67.8 dB
     - 59.3 dB
   * - 0.05 + 0.02j
     - 25.4 dB
     - 55.3 dB
     - 57.9 dB
     - 58.0 dB

With one tap, w_0 settles at 0.0004 + 0.0516j and 0.0498 + 0.0206j. With a
single tone the taps are not unique for more than one tap, because the tone
cannot tell w_0 conj(x[m]) from w_1 conj(x[m-1]), so a test should check the
rejection and not the tap values. With the taps adapting, the figures vary
with the dither seed from about 49 dB up, because the image lies near the
noise floor of the transform. A bench that runs the same stimulus through the
RTL gets the same figure, and at least 45 dB is a safe pass mark for both
couplings at step 8.
