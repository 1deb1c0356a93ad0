# ============================================================================
# equalizer.py
# Reduced-state equalizer, traceback and reliability
# ============================================================================

QPSK = 0
APSK = 1

STATES = 16
SUBSETS = 4
PM_W = 12
PM_MASK = (1 << PM_W) - 1
A_MAX = 127
BM_MAX = 255
BM_DROP = 5
REL_MAX = 15
BLOCK = 64


# ----------------------------------------------------------------------------
# Arithmetic helpers
# ----------------------------------------------------------------------------

def less_mod(x, y):
    return (((x - y) & PM_MASK) >> (PM_W - 1)) == 1


def argmin_mod(values, order):
    best = order[0]
    for index in order[1:]:
        if less_mod(values[index], values[best]):
            best = index
    return best


def magnitude(e):
    return e if e >= 0 else ~e


def distance(error_i, error_q, shift):
    a_i = min(A_MAX, magnitude(error_i) >> shift)
    a_q = min(A_MAX, magnitude(error_q) >> shift)
    return min(BM_MAX, (a_i * a_i + a_q * a_q) >> BM_DROP)


def table_index(subset, point, k, modulation):
    if modulation == APSK:
        return 4 * subset + point
    return 4 * (k & 1) + subset


def symbol_value(subset, point, modulation):
    return 4 * subset + point if modulation == APSK else subset


# ----------------------------------------------------------------------------
# Add-compare-select over one burst
# ----------------------------------------------------------------------------

def acs_burst(symbols, tables, modulation, bm_shift):
    tap0, tap1, tap2 = tables
    points = range(4) if modulation == APSK else range(1)

    pm = [0] * STATES
    survivor1 = [0] * STATES
    survivor2 = [0] * STATES

    decisions = []
    best_states = []
    margins = []
    state_pms = []
    state_margins = []
    survivors = []

    for k, (y_i, y_q) in enumerate(symbols):

        # per-survivor ISI of every predecessor
        isi = []
        for pred in range(STATES):
            s_i = 0
            s_q = 0
            if k >= 1:
                s_i += tap1[survivor1[pred]][0]
                s_q += tap1[survivor1[pred]][1]
            if k >= 2:
                s_i += tap2[survivor2[pred]][0]
                s_q += tap2[survivor2[pred]][1]
            isi.append((s_i, s_q))

        new_pm = [0] * STATES
        new_survivor1 = [0] * STATES
        new_survivor2 = [0] * STATES
        new_margin = [0] * STATES
        word = 0

        for state in range(STATES):
            c = state >> 2
            a = state & 3

            # branch metrics of the four predecessors
            candidates = []
            branch_points = []
            for b in range(SUBSETS):
                pred = 4 * a + b
                best_bm = None
                best_point = 0
                for pt in points:
                    ref_i, ref_q = tap0[table_index(c, pt, k, modulation)]
                    error_i = (y_i - ref_i) - isi[pred][0]
                    error_q = (y_q - ref_q) - isi[pred][1]
                    bm = distance(error_i, error_q, bm_shift)
                    if best_bm is None or bm < best_bm:
                        best_bm = bm
                        best_point = pt
                candidates.append((pm[pred] + best_bm) & PM_MASK)
                branch_points.append(best_point)

            # compare and select
            best = argmin_mod(candidates, [0, 1, 2, 3])
            others = [b for b in range(SUBSETS) if b != best]
            second = argmin_mod(candidates, others)
            pred = 4 * a + best

            new_pm[state] = candidates[best]
            new_survivor1[state] = table_index(c, branch_points[best], k, modulation)
            new_survivor2[state] = survivor1[pred]
            new_margin[state] = min(REL_MAX, (candidates[second] - candidates[best]) & PM_MASK)
            word |= (best | (branch_points[best] << 2)) << (4 * state)

        best_state = argmin_mod(new_pm, list(range(STATES)))

        # The modulo compare is a total order only while the metrics of one
        # symbol span less than half the modulus, so check that here.
        assert all(((value - new_pm[best_state]) & PM_MASK) < (1 << (PM_W - 1)) for value in new_pm)

        pm = new_pm
        survivor1 = new_survivor1
        survivor2 = new_survivor2

        decisions.append(word)
        best_states.append(best_state)
        margins.append(new_margin[best_state])
        state_pms.append(new_pm)
        state_margins.append(new_margin)
        survivors.append(list(zip(new_survivor1, new_survivor2)))

    return {
        "decisions": decisions,
        "best_states": best_states,
        "margins": margins,
        "state_pms": state_pms,
        "state_margins": state_margins,
        "survivors": survivors,
        "final_pms": list(pm),
    }


# ----------------------------------------------------------------------------
# Traceback
# ----------------------------------------------------------------------------

def trace(decisions, start_state, start, stop, modulation):
    """Follow the path from start_state at symbol start back to symbol stop."""
    states = {}
    values = {}
    state = start_state
    for t in range(start, stop - 1, -1):
        states[t] = state
        decision = (decisions[t] >> (4 * state)) & 15
        values[t] = symbol_value(state >> 2, decision >> 2, modulation)
        state = 4 * (state & 3) + (decision & 3)
    return states, values


def tail_reliability(final_pms):
    best = argmin_mod(final_pms, list(range(STATES)))
    c_final = best >> 2
    a_final = best & 3
    first = min((final_pms[s] - final_pms[best]) & PM_MASK
                for s in range(STATES) if (s >> 2) != c_final)
    second = min((final_pms[s] - final_pms[best]) & PM_MASK
                 for s in range(STATES) if (s & 3) != a_final)
    return best, min(REL_MAX, first), min(REL_MAX, second)


def block_plan(n):
    """Decoded range and trace start of every block, in output order."""
    plan = []
    for first in range(0, n, BLOCK):
        plan.append({
            "block": first // BLOCK,
            "first": first,
            "last": min(first + BLOCK, n) - 1,
            "start": min(first + 2 * BLOCK - 1, n - 1),
        })
    return plan


def traceback(acs, modulation):
    decisions = acs["decisions"]
    best_states = acs["best_states"]
    margins = acs["margins"]
    n = len(decisions)

    final_state, rel_last, rel_second_last = tail_reliability(acs["final_pms"])
    assert final_state == best_states[n - 1]

    values = [0] * n
    reliabilities = [0] * n
    path_states = [0] * n
    plan = block_plan(n)

    for entry in plan:
        start = entry["start"]
        start_state = best_states[start]
        entry["start_state"] = start_state
        states, traced = trace(decisions, start_state, start, entry["first"], modulation)

        for j in range(entry["first"], entry["last"] + 1):
            values[j] = traced[j]
            path_states[j] = states[j]
            if j == n - 1:
                reliabilities[j] = rel_last
            elif j == n - 2:
                reliabilities[j] = rel_second_last
            elif states[j + 2] == best_states[j + 2]:
                reliabilities[j] = margins[j + 2]
            else:
                reliabilities[j] = 0

    return {
        "symbols": values,
        "reliabilities": reliabilities,
        "path_states": path_states,
        "blocks": plan,
        "bytes": [(v << 4) | r for v, r in zip(values, reliabilities)],
    }


# ----------------------------------------------------------------------------
# Whole equalizer
# ----------------------------------------------------------------------------

def equalize(symbols, tables, modulation, bm_shift):
    acs = acs_burst(symbols, tables, modulation, bm_shift)
    result = dict(acs)
    result.update(traceback(acs, modulation))
    return result
