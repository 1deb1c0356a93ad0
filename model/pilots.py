# ============================================================================
# pilots.py
# Search for the orthogonal preamble pilot sequence
# ============================================================================
"""Search the 18-symbol preamble for the three-tap channel fit.

Run as ``python3 model/pilots.py``.  The printed sequence is typed into
model/frontend.py (PILOT_Q) and rtl/pilot_estimator.sv (PILOT_Q).

A preamble entry q (0..3) is one point per modulation:

* 16APSK: the outer-ring point at 45 + 90*q degrees, (+-181, +-181).
* pi/4-QPSK: subset q of the symbol's rotation, at 45 + 90*q degrees for
  even k and 90*q degrees for odd k.

The fit uses equations k = 2..17 and columns P(k), P(k-1), P(k-2).  A
sequence is accepted when the three cross terms of the 3x3 autocorrelation
matrix are exactly zero in integer arithmetic with the rounded points, for
both modulations at once.  The diagonal is then 16*65522 (16APSK) or
16*65529 (pi/4-QPSK), which the estimator replaces by 2**20.
"""

import sys

import numpy as np

SEED = 20251
DRAWS = 2_000_000
KEEP = 64

DIAGONAL = np.array([181 + 181j, -181 + 181j, -181 - 181j, 181 - 181j])
AXIS = np.array([256 + 0j, 256j, -256 + 0j, -256j])


# ----------------------------------------------------------------------------
# Integer autocorrelation of the fit
# ----------------------------------------------------------------------------
def cross_terms(points):
    column0 = points[:, 2:18]
    column1 = points[:, 1:17]
    column2 = points[:, 0:16]
    return np.stack([
        (np.conj(column1) * column0).sum(axis=1),
        (np.conj(column2) * column1).sum(axis=1),
        (np.conj(column2) * column0).sum(axis=1),
    ], axis=1)


def apsk_points(q):
    return DIAGONAL[q]


def qpsk_points(q):
    points = np.empty(q.shape, dtype=complex)
    points[:, 0::2] = DIAGONAL[q[:, 0::2]]
    points[:, 1::2] = AXIS[q[:, 1::2]]
    return points


def peak_sidelobe(sequence):
    units = (1j ** np.asarray(sequence)) * (1 + 1j)
    lags = range(1, len(units))
    return max(abs(np.vdot(units[:-lag], units[lag:])) for lag in lags)


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------
def search():
    rng = np.random.default_rng(SEED)
    q = rng.integers(0, 4, size=(DRAWS, 18))

    # Rotate every draw so that symbol 0 has q = 0
    q = (q - q[:, :1]) % 4

    apsk = np.all(cross_terms(apsk_points(q)) == 0, axis=1)
    qpsk = np.all(cross_terms(qpsk_points(q)) == 0, axis=1)
    found = q[apsk & qpsk][:KEEP]
    if len(found) == 0:
        raise SystemExit("no sequence found")

    # Lowest aperiodic sidelobe helps the timing-phase decision
    ranked = sorted((peak_sidelobe(row), tuple(int(v) for v in row)) for row in found)
    return ranked[0][1], ranked[0][0], len(found)


def check(sequence):
    q = np.array([sequence])
    for name, points in (("16APSK", apsk_points(q)), ("pi/4-QPSK", qpsk_points(q))):
        terms = cross_terms(points)[0]
        diagonal = (np.abs(points[0, 2:18]) ** 2).round().sum()
        if np.any(terms != 0):
            raise SystemExit(f"{name}: cross terms {terms}")
        print(f"# {name}: cross terms 0, diagonal {int(diagonal)}")


def main():
    sequence, sidelobe, count = search()
    check(sequence)
    print(f"# {count} candidates kept, peak sidelobe {sidelobe:.3f} of 36")
    print("PILOT_Q = [" + ", ".join(str(v) for v in sequence) + "]")
    print("SV: " + ", ".join(f"2'd{v}" for v in sequence))
    return 0


if __name__ == "__main__":
    sys.exit(main())
