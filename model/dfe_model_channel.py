#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dfe_model_channel.py : channel filter model and coefficient sets
# ----------------------------------------------------------------------------

import argparse
import os

import numpy as np

# ----------------------------------------------------------------------------
# Formats and rates
# ----------------------------------------------------------------------------

INPUT_RATE_MHZ = 281.25
IF_MHZ = 70.3125
PASSBAND_MHZ = {4: 25.0, 8: 10.0, 16: 5.0}
TAPS_PER_DECIMATION = 12

SAMPLE_BITS = 14
COEF_BITS = 14
COEF_FRACTION = 13
OUTPUT_BITS = 16
OUTPUT_SHIFT = 11

DESIGN_GRID = 4096
STOPBAND_WEIGHT = 30.0
REWEIGHT_PASSES = 25


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ----------------------------------------------------------------------------
# Coefficient design
# ----------------------------------------------------------------------------

def stopband_edge_mhz(decim):
    # Anything closer to an alias of the output rate than the passband edge
    # folds into the channel after decimation.
    return INPUT_RATE_MHZ / decim - PASSBAND_MHZ[decim]


def design_prototype(decim):
    length = TAPS_PER_DECIMATION * decim
    half = length // 2
    passband = PASSBAND_MHZ[decim] / INPUT_RATE_MHZ
    stopband = stopband_edge_mhz(decim) / INPUT_RATE_MHZ

    # Dense grid, transition band left free
    grid = np.linspace(0.0, 0.5, DESIGN_GRID)
    in_passband = grid <= passband
    in_stopband = grid >= stopband
    grid = grid[in_passband | in_stopband]
    in_stopband = grid >= stopband
    target = np.where(in_stopband, 0.0, 1.0)

    # Even-length symmetric filter: amplitude is a sum of half-sample cosines
    basis = np.cos(2.0 * np.pi * np.outer(grid, np.arange(half) + 0.5))
    weight = np.where(in_stopband, STOPBAND_WEIGHT, 1.0)

    # Least squares, then reweighting towards equal stopband ripple
    for _ in range(REWEIGHT_PASSES):
        root = np.sqrt(weight)
        amplitude_terms, *_ = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)
        error = np.abs(basis @ amplitude_terms - target)
        stop_error = np.where(in_stopband, error, 0.0)
        weight = np.where(in_stopband, weight * (stop_error / stop_error.max() + 1e-3), weight)
        weight = np.where(in_stopband, weight * STOPBAND_WEIGHT * in_stopband.sum() / weight[in_stopband].sum(), weight)

    half_taps = amplitude_terms / 2.0
    prototype = np.concatenate([half_taps[::-1], half_taps])
    return prototype / prototype.sum()


def design_coefficients(decim):
    prototype = design_prototype(decim)
    scale = 1 << COEF_FRACTION
    limit = (1 << (COEF_BITS - 1)) - 1
    coefs = []
    for index, value in enumerate(prototype):
        tap = int(np.floor(value * scale + 0.5))
        if abs(tap) > limit:
            raise ValueError("prototype tap %d out of range" % index)

        # Multiply by j^n to move the passband to +IF (fs/4)
        quadrant = index % 4
        if quadrant == 0:
            coefs.append((tap, 0))
        elif quadrant == 1:
            coefs.append((0, tap))
        elif quadrant == 2:
            coefs.append((-tap, 0))
        else:
            coefs.append((0, -tap))
    return coefs


# ----------------------------------------------------------------------------
# Bit-exact filter
# ----------------------------------------------------------------------------

def channel_filter(samples, coefs, decim, iq_swap=False):
    if not samples:
        return []
    taps = TAPS_PER_DECIMATION * decim
    if len(coefs) < taps:
        raise ValueError("need %d coefficients for decimation %d" % (taps, decim))

    # Exact integer convolution, older samples taken as zero
    sample_i = np.array([s[0] for s in samples], dtype=np.int64)
    sample_q = np.array([s[1] for s in samples], dtype=np.int64)
    coef_re = np.array([c[0] for c in coefs[:taps]], dtype=np.int64)
    coef_im = np.array([c[1] for c in coefs[:taps]], dtype=np.int64)
    sum_i = np.convolve(coef_re, sample_i) - np.convolve(coef_im, sample_q)
    sum_q = np.convolve(coef_re, sample_q) + np.convolve(coef_im, sample_i)

    # One output per decim samples, the first at x[0]
    outputs = []
    half = 1 << (OUTPUT_SHIFT - 1)
    for index in range(0, len(samples), decim):
        out_i = saturate((int(sum_i[index]) + half) >> OUTPUT_SHIFT, OUTPUT_BITS)
        out_q = saturate((int(sum_q[index]) + half) >> OUTPUT_SHIFT, OUTPUT_BITS)
        # CTRL IQ_SWAP (release 1.1) exchanges the two output parts
        outputs.append((out_q, out_i) if iq_swap else (out_i, out_q))
    return outputs


# ----------------------------------------------------------------------------
# Coefficient files and figures
# ----------------------------------------------------------------------------

def coefficient_word(real, imag):
    mask = (1 << COEF_BITS) - 1
    return ((imag & mask) << 16) | (real & mask)


def fifo_word(sample_i, sample_q):
    mask = (1 << SAMPLE_BITS) - 1
    return ((sample_i & mask) << SAMPLE_BITS) | (sample_q & mask)


def coefficient_file(directory, decim):
    return os.path.join(directory, "channel_coef_d%d.hex" % decim)


def write_coefficient_files(directory):
    os.makedirs(directory, exist_ok=True)
    for decim in sorted(PASSBAND_MHZ):
        with open(coefficient_file(directory, decim), "w") as handle:
            for real, imag in design_coefficients(decim):
                handle.write("%08x\n" % coefficient_word(real, imag))


def read_coefficient_file(path):
    coefs = []
    with open(path) as handle:
        for line in handle:
            word = int(line.split()[0], 16)
            coefs.append((to_signed(word, COEF_BITS), to_signed(word >> 16, COEF_BITS)))
    return coefs


def response_db(coefs, offsets_mhz):
    # Response to a tone at IF + offset, referred to the output at 0 Hz
    taps = np.array([complex(re, im) for re, im in coefs]) / (1 << COEF_FRACTION)
    index = np.arange(len(taps))
    frequency = (IF_MHZ + np.asarray(offsets_mhz)) / INPUT_RATE_MHZ
    response = np.exp(-2j * np.pi * np.outer(frequency, index)) @ taps
    return 20.0 * np.log10(np.maximum(np.abs(response), 1e-12))


def coefficient_figures(decim):
    coefs = design_coefficients(decim)
    passband = PASSBAND_MHZ[decim]
    stopband = stopband_edge_mhz(decim)
    dc_gain = abs(sum(complex(re, im) * (1j ** -n) for n, (re, im) in enumerate(coefs))) / (1 << COEF_FRACTION)

    in_band = response_db(coefs, np.linspace(-passband, passband, 2001))
    offsets = np.linspace(-INPUT_RATE_MHZ / 2, INPUT_RATE_MHZ / 2, 40001)
    stop_offsets = offsets[np.abs(offsets) >= stopband]
    image_offsets = np.linspace(-2 * IF_MHZ - passband, -2 * IF_MHZ + passband, 2001)
    gain_db = 20.0 * np.log10(dc_gain)
    return {
        "decim": decim,
        "taps": len(coefs),
        "passband_mhz": passband,
        "stopband_mhz": stopband,
        "dc_gain": dc_gain,
        "ripple_db": float(in_band.max() - in_band.min()),
        "stopband_db": float(gain_db - response_db(coefs, stop_offsets).max()),
        "image_db": float(gain_db - response_db(coefs, image_offsets).max()),
        "peak_tap": max(max(abs(re), abs(im)) for re, im in coefs),
    }


def main():
    parser = argparse.ArgumentParser(description="channel filter coefficient sets")
    parser.add_argument("--write", metavar="DIR", help="write channel_coef_d*.hex into DIR")
    arguments = parser.parse_args()

    if arguments.write:
        write_coefficient_files(arguments.write)

    print("%-6s %-5s %-10s %-10s %-8s %-10s %-12s %-10s %-8s" % (
        "decim", "taps", "pass MHz", "stop MHz", "DC gain", "ripple dB", "stopband dB", "image dB", "peak"))
    for decim in sorted(PASSBAND_MHZ):
        f = coefficient_figures(decim)
        print("%-6d %-5d %-10.3f %-10.3f %-8.5f %-10.4f %-12.1f %-10.1f %-8d" % (
            f["decim"], f["taps"], f["passband_mhz"], f["stopband_mhz"], f["dc_gain"],
            f["ripple_db"], f["stopband_db"], f["image_db"], f["peak_tap"]))


if __name__ == "__main__":
    main()
