# ==============================================================================
# path_metric_bound.py    Path-metric spread bound of the Viterbi decoder
# ==============================================================================

import argparse
import sys

import numpy as np

# ==============================================================================
# Trellis
# ==============================================================================

STATES      = np.arange(64)
NEWEST      = STATES >> 5
PREDECESSOR = [(STATES & 31) << 1, ((STATES & 31) << 1) | 1]


def coded_bits(predecessor, newest):
    p = [(predecessor >> i) & 1 for i in range(6)]
    a = newest ^ p[4] ^ p[3] ^ p[1] ^ p[0]
    b = newest ^ p[5] ^ p[4] ^ p[3] ^ p[0]
    return a, b


CODED = [coded_bits(PREDECESSOR[k], NEWEST) for k in (0, 1)]

# ==============================================================================
# Bit costs
# ==============================================================================


def specified_costs():
    """(cost of 0, cost of 1) for every 5-bit soft value."""
    return {x: (((15 + x) * 13 + 32) >> 6, ((15 - x) * 13 + 32) >> 6) for x in range(-15, 16)}


def extreme_costs(top):
    return {-15: (0, top), 15: (top, 0)}


def uniform_costs(top):
    return {x: (top - x, x) for x in range(top + 1)}


# ==============================================================================
# Covering set
# ==============================================================================

# The search does not enumerate normalized metric vectors directly: from either
# start their number doubles with every trellis step for at least 25 steps.
# It works on metrics taken relative to one reference path instead, and it
# takes every soft value from -15 to 15, so no argument about extreme costs is
# needed.
#
# The code is linear and the costs of x and -x are swapped, so flipping the
# soft bits along any code sequence maps the metrics onto themselves with the
# states renamed. Any path can therefore
# be made the all-zero path. Measure every metric against that path and write
# delta = m1(x) - m0(x) for each soft bit. An edge then weighs the sum of the
# deltas of its coded ones, the zero path weighs nothing, and d(s) is the
# cheapest path into s less the reference. The largest spread is the largest
# d(s) over all references, and the largest candidate difference is the
# largest d(1) plus the weight of edge 1 -> 0. Both grow with d, so a vector
# that another vector covers entry by entry can be dropped, and raising an
# entry to 0 can only raise the result. The search keeps the covering set of
# vectors with entries raised to 0 and closes it under every pair of deltas,
# which gives an upper bound. Replaying the soft bits behind the best vector
# through the plain decoder recursion gives a reachable value. When the two
# agree the figure is exact.


def cover(vectors, sequences):
    """Drop vectors that another vector covers entry by entry."""
    order = np.lexsort(vectors.T[::-1])
    vectors = vectors[order]
    sequences = [sequences[i] for i in order]
    keep = []
    for i in np.argsort(-vectors.sum(axis=1), kind="stable"):
        if any((vectors[j] >= vectors[i]).all() for j in keep):
            continue
        keep.append(i)
    return vectors[keep], [sequences[i] for i in keep]


def closure(start, costs):
    """Covering set of reference-relative metric vectors, entries raised to 0."""
    soft_values = sorted(costs)
    deltas = sorted({costs[x][1] - costs[x][0] for x in soft_values})
    soft_of = {costs[x][1] - costs[x][0]: x for x in soft_values}
    weights = []
    for delta_a in deltas:
        for delta_b in deltas:
            weights.append(((soft_of[delta_a], soft_of[delta_b]),
                            [CODED[k][0] * delta_a + CODED[k][1] * delta_b for k in (0, 1)]))

    vectors = []
    for reference in range(64):
        vectors.append(start[STATES ^ reference] - start[reference])
    vectors = np.maximum(np.array(vectors, dtype=np.int64), 0)
    vectors, sequences = cover(vectors, [[] for _ in vectors])

    for _ in range(1000):
        grown = [vectors]
        grown_sequences = list(sequences)
        for soft, (weight0, weight1) in weights:
            through0 = vectors[:, PREDECESSOR[0]] + weight0
            through1 = vectors[:, PREDECESSOR[1]] + weight1
            grown.append(np.maximum(np.minimum(through0, through1), 0))
            grown_sequences += [sequence + [soft] for sequence in sequences]
        new_vectors, new_sequences = cover(np.concatenate(grown), grown_sequences)
        if len(new_vectors) == len(vectors) and (new_vectors == vectors).all():
            return vectors, sequences, max(deltas), soft_of[max(deltas)]
        vectors, sequences = new_vectors, new_sequences
    raise RuntimeError("covering set did not close")


# ==============================================================================
# Replay
# ==============================================================================


def replay(start, sequence, costs):
    """Plain decoder recursion on true integers: largest spread and difference."""
    metric = start.copy()
    spread = int(metric.max() - metric.min())
    difference = 0
    for soft_a, soft_b in sequence:
        candidates = []
        for k in (0, 1):
            a, b = CODED[k]
            branch = np.where(a == 1, costs[soft_a][1], costs[soft_a][0]) \
                + np.where(b == 1, costs[soft_b][1], costs[soft_b][0])
            candidates.append(metric[PREDECESSOR[k]] + branch)
        difference = max(difference, int(np.abs(candidates[0] - candidates[1]).max()))
        metric = np.minimum(candidates[0], candidates[1])
        spread = max(spread, int(metric.max() - metric.min()))
    return spread, difference


def largest_branch(costs):
    return 2 * max(max(pair) for pair in costs.values())


def bound(start, costs):
    vectors, sequences, top_delta, top_soft = closure(start, costs)
    spread_bound = int(vectors.max())
    difference_bound = int(vectors[:, 1].max()) + 2 * top_delta
    best_spread = max(range(len(vectors)), key=lambda i: vectors[i].max())
    best_difference = max(range(len(vectors)), key=lambda i: vectors[i][1])
    spread_seen, _ = replay(start, sequences[best_spread], costs)
    difference_sequence = sequences[best_difference] + [(top_soft, top_soft)]
    _, difference_seen = replay(start, difference_sequence, costs)
    return {"spread": spread_bound, "spread_seen": spread_seen,
            "difference": difference_bound, "difference_seen": difference_seen,
            "sequence": difference_sequence}


def specified_start():
    start = np.full(64, 16, dtype=np.int64)
    start[0] = 0
    return start


def worst_sequence():
    """Saturated soft bits that reach the largest candidate difference."""
    return bound(specified_start(), extreme_costs(6))["sequence"]


# ==============================================================================
# Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="Largest path-metric spread plus branch metric.")
    parser.add_argument("--cost-max", type=int, default=None,
                        help="use per-bit costs 0 .. N instead of the specified metric")
    parser.add_argument("--limit", type=int, default=63)
    args = parser.parse_args()

    if args.cost_max is None:
        costs = specified_costs()
        label = "specified metric, per-bit costs 0 .. 6"
    else:
        costs = uniform_costs(args.cost_max)
        label = f"per-bit costs 0 .. {args.cost_max}"
    branch = largest_branch(costs)

    print(f"Path-metric bound, {label}, largest branch metric {branch}")
    print(f"{'start':<20s} {'spread':>8s} {'reached':>8s} {'difference':>11s} {'reached':>8s}")
    figure = 0
    exact = True
    for name, start in (("0 and 16", specified_start()),
                        ("all equal", np.zeros(64, dtype=np.int64))):
        result = bound(start, costs)
        print(f"{name:<20s} {result['spread']:8d} {result['spread_seen']:8d} "
              f"{result['difference']:11d} {result['difference_seen']:8d}")
        figure = max(figure, result["spread"] + branch)
        exact &= result["spread"] == result["spread_seen"]
        exact &= result["difference"] == result["difference_seen"]

    print(f"spread plus largest branch metric: {figure} against {args.limit}"
          + ("" if exact else " (upper bound, not reached)"))
    if figure > args.limit:
        print("FAIL: the 7-bit comparison can pick the wrong survivor")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
