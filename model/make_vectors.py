#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Writes the testbench cases into tests/cases
# ============================================================================

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import generator
from model import struvite_model
from model.equalizer import APSK, QPSK

CASES_DIR = os.path.join(ROOT, "tests", "cases")
NOISE = 6.0

# The cases were made at bm_shift 3, one above the reset value, and keep it so
# that their files do not change with the model's default.
CASE_BM_SHIFT = 3


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

def burst(modulation, n_symbols, seed, freq=0.0, phase=0, extra_sample=False, spike=None,
          freq_enable=1, phase_mode=0, bm_shift=CASE_BM_SHIFT, noise=NOISE):
    return {
        "modulation": modulation,
        "n_symbols": n_symbols,
        "seed": seed,
        "freq": freq,
        "phase": phase,
        "extra_sample": extra_sample,
        "spike": spike,
        "freq_enable": freq_enable,
        "phase_mode": phase_mode,
        "bm_shift": bm_shift,
        "noise": noise,
    }


def length_set(modulation, seed, noise):
    return [
        burst(modulation, 64, seed + 0, freq=0.004, phase=0),
        burst(modulation, 100, seed + 1, freq=-0.012, phase=1, noise=noise[0]),
        burst(modulation, 257, seed + 2, freq=0.008, phase=1, extra_sample=True, noise=noise[1]),
        burst(modulation, 512, seed + 3, freq=-0.003, phase=0, noise=noise[2], bm_shift=1),
    ]


# Noisy bursts carry symbol errors, low reliabilities and path metric wraps
# (bm_shift 1), so that the bit-exact comparison covers those paths too.
CASES = {
    "workload": [
        burst(QPSK, 512, 1000, freq=0.006, phase=0),
        burst(APSK, 512, 1001, freq=-0.010, phase=1, noise=45.0),
        burst(QPSK, 512, 1002, freq=-0.002, phase=1, noise=115.0),
        burst(APSK, 512, 1003, freq=0.003, phase=0),
    ],
    "qpsk": length_set(QPSK, 2000, (40.0, 110.0, 60.0)),
    # The last apsk burst turns the frequency correlation past -90 degrees,
    # so that the CORDIC's vectoring starts with a half-turn.
    "apsk": length_set(APSK, 3000, (20.0, 45.0, 30.0)) + [
        burst(APSK, 100, 3004, freq=-0.07, phase=0, noise=20.0),
    ],
    "reliability": [
        burst(APSK, 256, 4000, freq=0.005, phase=0, spike=(150, 0.42), noise=2.0),
        burst(QPSK, 256, 4001, freq=-0.007, phase=1, spike=(201, 0.49), noise=2.0),
    ],
    "short": [
        burst(QPSK, 64, 5000, freq=0.002, phase=0),
        burst(APSK, 72, 5001, freq=0.0, phase=0, freq_enable=0),
        burst(QPSK, 80, 5002, freq=-0.004, phase=0, phase_mode=1, bm_shift=2),
        burst(APSK, 67, 5003, freq=0.009, phase=1, extra_sample=True),
    ],
    # Under 35 symbols no lag-32 pilot pair exists, so D is 0 and the CORDIC
    # is skipped. The first burst is decoded in the reset configuration.
    "nopair": [
        burst(QPSK, 34, 6000, freq=0.003, phase=1, noise=10.0,
              bm_shift=struvite_model.DEFAULT_BM_SHIFT),
        burst(APSK, 33, 6001, freq=0.0, phase=0, extra_sample=True,
              freq_enable=0, phase_mode=1),
    ],
}


# ----------------------------------------------------------------------------
# Case generation
# ----------------------------------------------------------------------------

def hex_line(value, bits):
    return format(value, "0{}x".format((bits + 3) // 4))


# The estimator's cycle count depends on D, which the testbench cannot form
# from the burst's length and configuration. Bit 5 is set when the CORDIC
# vectors D, and bits 4:0 hold the normalization shifts.
def estimator_fields(front):
    vectoring = int(front["d_norm"] != (0, 0))
    assert 0 <= front["shifts"] < 32
    return (vectoring << 5) | front["shifts"]


def build_case(bursts):
    rx_lines = []
    burst_lines = []
    dsp_lines = []
    status_lines = []
    disturbed_lines = []
    results = []

    for spec in bursts:
        made = generator.make_burst(
            spec["modulation"], spec["n_symbols"], spec["seed"], freq=spec["freq"],
            phase=spec["phase"], noise=spec["noise"], extra_sample=spec["extra_sample"],
            spike=spec["spike"])
        config = struvite_model.config_bits(
            modulation=spec["modulation"], bm_shift=spec["bm_shift"],
            freq_enable=spec["freq_enable"], phase_mode=spec["phase_mode"])
        samples = made["samples"]
        result = struvite_model.run_burst(samples, config)
        results.append((spec, made, result))

        for position, (i, q) in enumerate(samples):
            first = int(position == 0)
            last = int(position == len(samples) - 1)
            word = (first << 25) | (last << 24) | struvite_model.pack_sample(i, q)
            rx_lines.append(hex_line(word, 26))

        words = result["words"]
        burst_lines.append(hex_line((len(samples) << 29) | (config << 22) | (len(words) << 12)
                                    | estimator_fields(result["frontend"]), 40))

        for word in words:
            dsp_lines.append(hex_line((word["first"] << 33) | (word["last"] << 32) | word["data"], 34))

        status = result["status"]
        status_lines.append(hex_line(struvite_model.status_line(status), 32))

        if spec["spike"] is not None:
            disturbed_lines.append(hex_line(spec["spike"][0], 10))

    files = {
        "rx": rx_lines,
        "bursts": burst_lines,
        "dsp": dsp_lines,
        "status": status_lines,
    }
    if disturbed_lines:
        files["disturbed"] = disturbed_lines
    return files, results


def write_case(name, files, directory):
    for kind, lines in files.items():
        folder, _, kind = kind.rpartition("/")
        os.makedirs(os.path.join(directory, folder), exist_ok=True)
        path = os.path.join(directory, folder, "{}.{}.hex".format(name, kind))
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def seed_table():
    rows = []
    for name, bursts in CASES.items():
        seeds = ", ".join(str(spec["seed"]) for spec in bursts)
        rows.append((name, seeds))
    return rows


README = """Test cases
==========

The files in this folder are generated by the reference model and must not be
edited by hand. They are rewritten from the repository root with::

    python3 model/make_vectors.py

Every burst is made from a fixed seed (numpy RandomState), so the command
gives the same files on every run. The seeds of each case are listed in the
following table, one per burst in file order.

{table}

Bursts are decoded at bm_shift 3 unless the case states otherwise. The first
burst of the nopair case uses the reset configuration (ring bits 6:0 = 0x24,
bm_shift 2), and the ring_reset run sends it before any ring write.

The file formats and the cases are defined in the Struvite-DEMOD
Specification, section 11.
"""


def readme_text():
    rows = seed_table()
    width = max(len("Case"), max(len(name) for name, _ in rows))
    seeds_width = max(len("Seeds"), max(len(seeds) for _, seeds in rows))
    rule = "=" * width + "  " + "=" * seeds_width
    lines = [rule, "Case".ljust(width) + "  Seeds", rule]
    for name, seeds in rows:
        lines.append(name.ljust(width) + "  " + seeds)
    lines.append(rule)
    return README.format(table="\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=CASES_DIR, help="output folder")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name, bursts in CASES.items():
        files, _ = build_case(bursts)
        write_case(name, files, args.out)
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(readme_text())


if __name__ == "__main__":
    main()
