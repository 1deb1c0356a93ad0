# ============================================================================
# test_model.py
# Self-tests of the reference model
# ============================================================================

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model import equalizer
from model import generator
from model import make_vectors
from model import struvite_model
from model.equalizer import APSK, QPSK


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def exact_tables(gains, modulation):
    """Tables and symbols as an ideal front end would deliver them."""
    tables = []
    for gain in gains:
        row = []
        for i, q in generator.frontend.constellation(modulation):
            value = gain * complex(i, q) / generator.UNIT
            row.append((generator.quantize(value.real), generator.quantize(value.imag)))
        tables.append(row)
    return tables


def ideal_symbols(made):
    points = generator.table_points(made["modulation"])
    symbols = []
    for k in range(len(made["indices"])):
        value = 0j
        for t, gain in enumerate(made["gains"]):
            if k - t >= 0:
                value += gain * points[made["indices"][k - t]]
        symbols.append((generator.quantize(value.real), generator.quantize(value.imag)))
    return symbols


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_modulo_compare():
    assert equalizer.less_mod(4095, 1)
    assert not equalizer.less_mod(1, 4095)
    assert not equalizer.less_mod(7, 7)
    assert equalizer.argmin_mod([5, 3, 3, 9], [0, 1, 2, 3]) == 1
    assert equalizer.argmin_mod([2, 4094, 1, 0], [0, 1, 2, 3]) == 1


def test_distance():
    assert equalizer.distance(0, 0, 2) == 0
    assert equalizer.distance(-1, -1, 0) == 0
    assert equalizer.distance(-40, 0, 2) == (9 * 9) >> 5
    assert equalizer.distance(4000, -4000, 2) == 255


# ----------------------------------------------------------------------------
# Equalizer alone
# ----------------------------------------------------------------------------

def test_equalizer_ideal_front_end():
    # Strong ISI, so that a wrong survivor term shows as symbol errors, and
    # exact tables, so that the correct path has a metric of zero.
    taps = (1.0, 0.5j, -0.4)
    for modulation in (QPSK, APSK):
        made = generator.make_burst(modulation, 300, 11 + modulation, taps=taps, noise=0.0)
        for k, value in enumerate(made["values"]):
            assert made["indices"][k] == generator.frontend.table_index(k, value, modulation)
        tables = exact_tables(made["gains"], modulation)
        result = equalizer.equalize(ideal_symbols(made), tables, modulation, struvite_model.DEFAULT_BM_SHIFT)
        assert result["symbols"] == made["values"]
        assert min(result["final_pms"]) == 0


def test_block_plan():
    starts = [entry["start"] for entry in equalizer.block_plan(257)]
    assert starts == [127, 191, 255, 256, 256]
    assert [entry["start"] for entry in equalizer.block_plan(100)] == [99, 99]


def test_traceback_follows_decisions():
    made = generator.make_burst(APSK, 200, 21, noise=40.0)
    tables = exact_tables(made["gains"], APSK)
    result = equalizer.equalize(ideal_symbols(made), tables, APSK, 2)
    states = result["path_states"]
    for t in range(129, 200):
        decision = (result["decisions"][t] >> (4 * states[t])) & 15
        assert states[t - 1] == 4 * (states[t] & 3) + (decision & 3)


# ----------------------------------------------------------------------------
# Whole model
# ----------------------------------------------------------------------------

def test_noise_free_bursts():
    for modulation in (QPSK, APSK):
        made = generator.make_burst(modulation, 200, 31 + modulation, freq=0.006, phase=1)
        config = struvite_model.config_bits(modulation=modulation)
        result = struvite_model.run_burst(made["samples"], config)
        assert result["equalizer"]["symbols"] == made["values"]
        assert result["status"]["phase"] == 1
        assert len(result["words"]) == 50


def test_disturbed_symbol_least_reliable():
    for spec in make_vectors.CASES["reliability"]:
        _, results = make_vectors.build_case([spec])
        _, made, result = results[0]
        reliabilities = result["equalizer"]["reliabilities"]
        j = spec["spike"][0]
        others = reliabilities[:j] + reliabilities[j + 1:]
        assert reliabilities[j] < min(others)


def test_packing():
    words = struvite_model.pack_words([0x11, 0x22, 0x33, 0x44, 0x55])
    assert [word["data"] for word in words] == [0x44332211, 0x00000055]
    assert [(word["first"], word["last"]) for word in words] == [(1, 0), (0, 1)]


def test_drop_rules():
    def burst_items(count):
        return [(int(i == 0), int(i == count - 1), 0) for i in range(count)]

    stream = burst_items(64) + burst_items(63) + burst_items(1025) + burst_items(1024)
    stream += [(0, 0, 0), (0, 1, 0)]
    stream += burst_items(100)[:10] + burst_items(80)
    stream += burst_items(1100)[:1030] + burst_items(64)
    bursts, dropped = struvite_model.frame_stream(stream, no_free_half={5})
    reasons = [record["reason"] for record in bursts]
    assert reasons == [None, "short", "long", None, "stray", "restarted", "no free half", "long", None]
    assert dropped == 6


def test_reset_configuration():
    # Ring bits 6:0 after a ring reset: pi/4-QPSK, bm_shift 2, freq_enable 1
    assert struvite_model.RESET_CONFIG == 0x24
    assert struvite_model.config_fields(struvite_model.RESET_CONFIG)["bm_shift"] == 2


def test_bursts_without_pair():
    _, results = make_vectors.build_case(make_vectors.CASES["nopair"])
    assert results[0][2]["config"] == struvite_model.RESET_CONFIG
    for spec, made, result in results:
        assert spec["n_symbols"] < 35
        assert tuple(result["frontend"]["d"]) == (0, 0)
        assert result["status"]["freq_word"] == 0
        assert result["equalizer"]["symbols"] == made["values"]


def test_status_line():
    for modulation in (QPSK, APSK):
        made = generator.make_burst(modulation, 64, 41 + modulation, freq=0.004, phase=1)
        config = struvite_model.config_bits(modulation=modulation)
        result = struvite_model.run_burst(made["samples"], config)
        line = struvite_model.status_line(result["status"])
        assert line >> 28 == struvite_model.STATUS_REVISION == 2
        assert (line >> 27) & 1 == 1
        assert (line >> 17) & 0x3FF == 64
        assert (line >> 16) & 1 == modulation
        assert line & 0xFFFF == result["status"]["freq_word"]


def test_vectors_regenerate():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "make_vectors.py"), "--out", folder],
                       check=True)
        made = folder
        kept = make_vectors.CASES_DIR
        names = sorted(name for name in os.listdir(made) if os.path.isfile(os.path.join(made, name)))
        assert names == sorted(name for name in os.listdir(kept) if os.path.isfile(os.path.join(kept, name)))
        match, mismatch, errors = filecmp.cmpfiles(made, kept, names, shallow=False)
        assert mismatch == [] and errors == []


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except Exception as error:
                failed += 1
                print("FAILED {}: {!r}".format(name, error))
    print("{} passed, {} failed".format(passed, failed))
    sys.exit(1 if failed else 0)
