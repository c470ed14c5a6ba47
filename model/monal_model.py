#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# monal_model.py : bit-exact model of the whole Monal-DFE chain
# ----------------------------------------------------------------------------
"""
fifo_word(i, q)                                  -> 28-bit FIFO word {i[13:0], q[13:0]}
fifo_sample(word)                                -> (i, q) as signed 14-bit integers
mod_words(pairs, freeze, step, taps)             -> FIFO words in write order, from a release of rst_mod_n
chain(pairs, decimation, first, ...)             -> 16-bit (i, q) outputs of the channel filter
                                                    (iq_swap=True: (q, i), CTRL IQ_SWAP of release 1.1)

The clk_mod path is model/dfe_model_mod.py and the channel filter is
model/dfe_model_channel.py. "first" is the index, in write order, of the
first FIFO word that the channel filter reads after its release from hold.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dfe_model_mod as mod_path  # noqa: E402

DECIMATIONS = (4, 8, 16)


def fifo_word(value_i, value_q):
    return ((int(value_i) & 0x3FFF) << 14) | (int(value_q) & 0x3FFF)


def fifo_sample(word):
    def signed14(value):
        return value - (1 << 14) if value & (1 << 13) else value
    return signed14((word >> 14) & 0x3FFF), signed14(word & 0x3FFF)


def mod_words(pairs, freeze=None, step=8, taps=2):
    result = mod_path.mod_path(pairs, freeze, step, taps)
    return [fifo_word(i, q) for i, q in zip(result["hb2_i"], result["hb2_q"])]


def chain(pairs, decimation, first=0, coefficients=None, freeze=None, step=8, taps=2, iq_swap=False):
    import dfe_model_channel as channel

    if decimation not in DECIMATIONS:
        raise ValueError(f"decimation must be one of {DECIMATIONS}")
    if coefficients is None:
        coefficients = channel.design_coefficients(decimation)
    words = mod_words(pairs, freeze, step, taps)[first:]
    samples = [fifo_sample(word) for word in words]
    return channel.channel_filter(samples, coefficients, decimation, iq_swap)


def main():
    cycles = 20000
    pairs = mod_path.stimulus(cycles, mod_path.tone_frequency(), 3.0, 0.05j)
    words = mod_words(pairs)
    print(f"{cycles} clk_mod cycles give {len(words)} FIFO words")
    try:
        outputs = chain(pairs, 4)
    except ImportError as error:
        print(f"channel filter model not available: {error}")
        return 1
    print(f"decimation 4 gives {len(outputs)} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
