#!/usr/bin/env python3
# ============================================================================
# symloop_vectors.py
# Symbol loop vectors for the unit testbench
# ============================================================================

import argparse
import os
import sys

MAIN = os.environ.get("STRUVITE_ROOT", "/work/main")
if MAIN not in sys.path:
    sys.path.insert(0, MAIN)

from model import equalizer
from model import generator
from model import struvite_model
from model.equalizer import APSK, QPSK

PM_W = equalizer.PM_W
STATES = equalizer.STATES

# modulation, symbols, seed, bm_shift, noise
BURSTS = [
    (QPSK, 64, 7100, 2, 20.0),
    (APSK, 64, 7101, 1, 10.0),
    (QPSK, 100, 7102, 1, 60.0),
    (APSK, 100, 7103, 2, 25.0),
    (QPSK, 257, 7104, 2, 40.0),
    (APSK, 257, 7105, 1, 30.0),
    (QPSK, 512, 7106, 1, 50.0),
    (APSK, 512, 7107, 2, 20.0),
]

# Heavy noise at bm_shift 1 drives the metrics round the modulus many times
NOISY = (APSK, 512, 7108, 1, 110.0)


def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def pack(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def wraps(state_pms):
    """Symbols after which the smallest metric passed the modulus."""
    best = [min(pms) for pms in state_pms]
    return sum(1 for before, after in zip(best, best[1:]) if after < before)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)

    bursts = []
    tables = []
    symbols = []
    expected = []
    noisy_wraps = 0

    for modulation, count, seed, shift, noise in BURSTS + [NOISY]:
        made = generator.make_burst(modulation, count, seed, noise=noise)
        config = struvite_model.config_bits(modulation=modulation, bm_shift=shift)
        result = struvite_model.run_burst(made["samples"], config)
        front = result["frontend"]
        eq = equalizer.acs_burst(front["symbols"], front["tables"], modulation, shift)
        n = len(eq["decisions"])
        if (modulation, count, seed, shift, noise) == NOISY:
            noisy_wraps = wraps(eq["state_pms"])

        bursts.append(hex_line((shift << 16) | (modulation << 12) | n, 20))
        for table in front["tables"]:
            tables.extend(hex_line(pack(i, q), 24) for i, q in table)
        symbols.extend(hex_line(pack(i, q), 24) for i, q in front["symbols"])
        for k in range(n):
            final_pm = 0
            for s in range(STATES):
                final_pm |= eq["state_pms"][k][s] << (PM_W * s)
            word = (final_pm << 72) | (eq["decisions"][k] << 8) | (eq["best_states"][k] << 4) | eq["margins"][k]
            expected.append(hex_line(word, 264))

    # A zero line ends the burst list
    bursts.append(hex_line(0, 20))

    for name, lines in (("bursts.hex", bursts), ("tables.hex", tables),
                        ("symbols.hex", symbols), ("expected.hex", expected)):
        with open(os.path.join(args.directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print("vectors: {} bursts, {} symbols, {} metric wraps in the noisy burst".format(
        len(bursts) - 1, len(symbols), noisy_wraps))
    if noisy_wraps == 0:
        sys.exit("the noisy burst never wraps its metrics")


if __name__ == "__main__":
    main()
