# ============================================================================
# struvite_model.py
# Whole-block reference model per burst
# ============================================================================

from model import equalizer
from model import frontend

MAX_SAMPLES = 1024
MIN_SAMPLES = 64
MASK12 = 0xFFF
DEFAULT_BM_SHIFT = 2

# Ring status bits 63:60 (Interface Specification, section 5.3)
STATUS_REVISION = 2


# ----------------------------------------------------------------------------
# Configuration field (ring bits 6:0)
# ----------------------------------------------------------------------------

def config_bits(modulation=0, bm_shift=DEFAULT_BM_SHIFT, freq_enable=1, phase_mode=0):
    return (modulation & 1) | ((bm_shift & 15) << 1) | ((freq_enable & 1) << 5) | ((phase_mode & 1) << 6)


def config_fields(bits):
    return {
        "modulation": bits & 1,
        "bm_shift": (bits >> 1) & 15,
        "freq_enable": (bits >> 5) & 1,
        "phase_mode": (bits >> 6) & 1,
    }


RESET_CONFIG = config_bits()


# ----------------------------------------------------------------------------
# Sample words
# ----------------------------------------------------------------------------

def pack_sample(i, q):
    return ((i & MASK12) << 12) | (q & MASK12)


def signed12(value):
    value &= MASK12
    return value - 4096 if value & 0x800 else value


def unpack_sample(word):
    return signed12(word >> 12), signed12(word)


# ----------------------------------------------------------------------------
# Output words
# ----------------------------------------------------------------------------

def pack_words(output_bytes):
    """Four bytes a word, byte j of word w is symbol 4w+j, zero padded."""
    words = []
    count = (len(output_bytes) + 3) // 4
    for w in range(count):
        data = 0
        for j in range(4):
            index = 4 * w + j
            if index < len(output_bytes):
                data |= (output_bytes[index] & 0xFF) << (8 * j)
        words.append({"first": int(w == 0), "last": int(w == count - 1), "data": data})
    return words


# ----------------------------------------------------------------------------
# One burst
# ----------------------------------------------------------------------------

def run_burst(samples, config=RESET_CONFIG):
    """Demodulate one accepted burst of (I, Q) samples."""
    count = len(samples)
    assert MIN_SAMPLES <= count <= MAX_SAMPLES
    fields = config_fields(config)
    n_symbols = count // 2

    front = frontend.run_frontend(samples, count, fields)
    assert len(front["symbols"]) == n_symbols

    eq = equalizer.equalize(front["symbols"], front["tables"], fields["modulation"], fields["bm_shift"])
    words = pack_words(eq["bytes"])

    status = {
        "phase": front["phase"],
        "n_symbols": n_symbols,
        "freq_word": front["freq_word"] & 0xFFFF,
        "modulation": fields["modulation"],
    }
    return {
        "count": count,
        "config": config,
        "frontend": front,
        "equalizer": eq,
        "words": words,
        "status": status,
    }


def status_line(status):
    """Status line of the cases: 31:28 revision, 27 phase, 26:17 N, 16 modulation, 15:0 frequency."""
    return ((STATUS_REVISION << 28) | (status["phase"] << 27) | (status["n_symbols"] << 17)
            | (status["modulation"] << 16) | status["freq_word"])


# ----------------------------------------------------------------------------
# Burst framing and drop rules
# ----------------------------------------------------------------------------

def frame_stream(stream, no_free_half=()):
    """Split an rx stream into bursts and apply the drop rules.

    stream holds (first, last, data) for every sample with rx_valid high.
    no_free_half lists the ordinals of the bursts (counted by rx_first) that
    find no free half when they start, because that depends on core timing.
    Returns the burst records in arrival order, each dropped burst or stray
    run counted once, and the dropped-burst count. A burst still open at the
    end of the stream is not listed.
    """
    bursts = []
    current = None
    stray = False
    ordinal = 0

    def close(restarted):
        count = len(current["samples"])
        reason = None
        if current["no_half"]:
            reason = "no free half"
        elif count > MAX_SAMPLES:
            reason = "long"
        elif restarted:
            reason = "restarted"
        elif count < MIN_SAMPLES:
            reason = "short"
        current["dropped"] = reason is not None
        current["reason"] = reason
        bursts.append(current)

    for first, last, data in stream:
        if first:
            if current is not None:
                close(True)
            current = {"ordinal": ordinal, "samples": [], "no_half": ordinal in no_free_half}
            ordinal += 1
            stray = False
        elif current is None:
            if not stray:
                bursts.append({"ordinal": None, "samples": [], "dropped": True, "reason": "stray"})
                stray = True
            if last:
                stray = False
            continue

        current["samples"].append(data)
        if last:
            close(False)
            current = None

    dropped = sum(1 for record in bursts if record["dropped"])
    return bursts, dropped
