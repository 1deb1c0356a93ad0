#!/usr/bin/env python3
# ============================================================================
# traceback_vectors.py
# Decision-interface vectors for the traceback testbench
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import equalizer
from model import generator
from model import make_vectors
from model import struvite_model
from model.equalizer import APSK, QPSK

PM_W = equalizer.PM_W
STATES = equalizer.STATES


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------

# The length sets of the qpsk and apsk cases, two short bursts, and one noisy
# burst whose trace often leaves the best state
def burst_specs():
    specs = list(make_vectors.CASES["qpsk"]) + list(make_vectors.CASES["apsk"])
    specs.append(make_vectors.burst(APSK, 35, 5100, freq=0.003, phase=0, noise=25.0))
    specs.append(make_vectors.burst(APSK, 200, 5110, freq=0.002, phase=1, noise=100.0))
    specs.append(make_vectors.burst(QPSK, 32, 5120, freq=-0.001, phase=0, noise=30.0))
    return specs


def run_spec(spec):
    made = generator.make_burst(
        spec["modulation"], spec["n_symbols"], spec["seed"], freq=spec["freq"],
        phase=spec["phase"], noise=spec["noise"], extra_sample=spec["extra_sample"],
        spike=spec["spike"])
    config = struvite_model.config_bits(
        modulation=spec["modulation"], bm_shift=spec["bm_shift"],
        freq_enable=spec["freq_enable"], phase_mode=spec["phase_mode"])
    return struvite_model.run_burst(made["samples"], config)["equalizer"]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


def write_lines(directory, name, lines):
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)

    bursts = []
    decisions = []
    final_pms = []
    output_bytes = []
    blocks = []
    mismatches = 0

    for spec in burst_specs():
        eq = run_spec(spec)
        n = len(eq["decisions"])
        bursts.append(hex_line((spec["modulation"] << 16) | n, 20))

        for k in range(n):
            word = (eq["decisions"][k] << 8) | (eq["best_states"][k] << 4) | eq["margins"][k]
            decisions.append(hex_line(word, 72))

        packed = 0
        for s in range(STATES):
            packed |= eq["final_pms"][s] << (PM_W * s)
        final_pms.append(hex_line(packed, PM_W * STATES))

        output_bytes.extend(hex_line(value, 8) for value in eq["bytes"])

        for entry in eq["blocks"]:
            length = entry["last"] - entry["first"] + 1
            last = int(entry["last"] == n - 1)
            blocks.append(hex_line((last << 7) | length, 8))

        mismatches += sum(
            1 for j in range(n - 2)
            if eq["path_states"][j + 2] != eq["best_states"][j + 2])

    # A zero line ends the burst list
    bursts.append(hex_line(0, 20))

    write_lines(args.directory, "bursts.hex", bursts)
    write_lines(args.directory, "decisions.hex", decisions)
    write_lines(args.directory, "final_pm.hex", final_pms)
    write_lines(args.directory, "bytes.hex", output_bytes)
    write_lines(args.directory, "blocks.hex", blocks)
    print("vectors: {} bursts, {} symbols, {} blocks, {} off-best reliabilities".format(
        len(bursts) - 1, len(decisions), len(blocks), mismatches))


if __name__ == "__main__":
    main()
