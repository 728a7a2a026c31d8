import numpy as np

# QPP PARAMETERS
# (f1, f2) by block size K, from the LTE internal interleaver table (3GPP TS
# 36.212, section 5.1.3.2.3, Table 5.1.3-3). Every pair is checked to be a
# permutation on first use.
QPP_PARAMETERS = {
    40: (3, 10),
    48: (7, 12),
    56: (19, 42),
    64: (7, 16),
    88: (5, 22),
    104: (7, 26),
    136: (9, 34),
    152: (9, 38),
    160: (21, 120),
    256: (15, 32),
    512: (31, 64),
    1024: (31, 64),
    2048: (31, 64),
    3072: (47, 96),
    4096: (31, 64),
    6016: (23, 94),
    6080: (47, 190),
    6144: (263, 480),
}

STATES = 8
WINDOW_STEPS = 32
METRIC_BITS = 12
STORED_BITS = 8
VALUE_BITS = 5
SPREAD_LIMIT = 1 << (METRIC_BITS - 1)
FIRST_ALPHA = np.array([0, -128, -128, -128, -128, -128, -128, -128])


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit)


def lte_sizes():
    return (list(range(40, 513, 8)) + list(range(528, 1025, 16))
            + list(range(1056, 2049, 32)) + list(range(2112, 6145, 64)))


def qpp(k, f1, f2):
    i = np.arange(k, dtype=np.int64)
    return (f1 * i + f2 * i * i) % k


def qpp_checked(k):
    f1, f2 = QPP_PARAMETERS[k]
    permutation = qpp(k, f1, f2)
    assert len(np.unique(permutation)) == k, k
    return permutation


# TRELLIS
def trellis_step(state, u):
    s1 = (state >> 2) & 1
    s2 = (state >> 1) & 1
    s3 = state & 1
    a = u ^ s2 ^ s3
    return 4 * a + 2 * s1 + s2, a ^ s1 ^ s3


def _radix4_tables():
    pairs = [(0, 0), (0, 1), (1, 0), (1, 1)]
    next_state = np.zeros((STATES, 4), dtype=np.int64)
    parity0 = np.zeros((STATES, 4), dtype=np.int64)
    parity1 = np.zeros((STATES, 4), dtype=np.int64)
    for s in range(STATES):
        for j, (u0, u1) in enumerate(pairs):
            middle, parity0[s, j] = trellis_step(s, u0)
            next_state[s, j], parity1[s, j] = trellis_step(middle, u1)
    input0 = np.array([u0 for u0, u1 in pairs])
    input1 = np.array([u1 for u0, u1 in pairs])

    # Predecessors of each state, four per state
    previous_state = np.zeros((STATES, 4), dtype=np.int64)
    previous_pair = np.zeros((STATES, 4), dtype=np.int64)
    count = np.zeros(STATES, dtype=np.int64)
    for s in range(STATES):
        for j in range(4):
            t = next_state[s, j]
            previous_state[t, count[t]] = s
            previous_pair[t, count[t]] = j
            count[t] += 1
    assert (count == 4).all()
    return next_state, input0, input1, parity0, parity1, previous_state, previous_pair


NEXT, INPUT0, INPUT1, PARITY0, PARITY1, PREVIOUS_STATE, PREVIOUS_PAIR = _radix4_tables()


# ENCODER
def encode_constituent(bits):
    state = 0
    parity = np.zeros(len(bits), dtype=np.int64)
    for i, u in enumerate(bits):
        state, parity[i] = trellis_step(state, int(u))
    tail_x = []
    tail_z = []
    for i in range(3):
        u = ((state >> 1) ^ state) & 1
        state, p = trellis_step(state, u)
        tail_x.append(u)
        tail_z.append(p)
    assert state == 0
    return parity, tail_x, tail_z


def encode(info, f1, f2):
    """Coded bits of one block in the order of the LLR stream, 3K + 12 of them."""
    info = np.asarray(info, dtype=np.int64) & 1
    k = len(info)
    permutation = qpp(k, f1, f2)
    z, tail_x, tail_z = encode_constituent(info)
    z_interleaved, tail_x_interleaved, tail_z_interleaved = encode_constituent(info[permutation])
    stream = np.stack([info, z, z_interleaved], axis=1).reshape(-1)
    tail = np.array([tail_x, tail_z]).T.reshape(-1)
    tail_interleaved = np.array([tail_x_interleaved, tail_z_interleaved]).T.reshape(-1)
    return np.concatenate([stream, tail, tail_interleaved])


def termination_metric(tail_x, tail_z):
    metric = np.zeros(STATES, dtype=np.int64)
    for s in range(STATES):
        state = s
        for i in range(3):
            u = ((state >> 1) ^ state) & 1
            state, p = trellis_step(state, u)
            metric[s] += (u == 0) * tail_x[i] + (p == 0) * tail_z[i]
    return metric


# SISO HALF-ITERATION
class SpreadMonitor:
    def __init__(self):
        self.largest = 0

    def check(self, values, axis):
        spread = int((values.max(axis=axis) - values.min(axis=axis)).max())
        self.largest = max(self.largest, spread)
        assert spread < SPREAD_LIMIT, "metric spread %d reaches %d" % (spread, SPREAD_LIMIT)


def stored(metrics):
    """Stored form of state metrics, state 0 subtracted and saturated to 8 bits."""
    difference = metrics - metrics[..., :1]
    assert np.abs(difference).max() < SPREAD_LIMIT
    return sat(difference, STORED_BITS)


def wrap(metrics):
    return np.asarray(metrics) % (1 << METRIC_BITS)


class HalfResult:
    pass


def run_half(systematic, apriori, parity, alpha_init, beta_inits, interleaved, last_half, monitor=None):
    """One half-iteration of every unit at once.

    systematic, apriori and parity have shape (units, L), one value a bit of
    the sub-block: x or V, V in the natural half or 0, and z or z'.
    alpha_init has shape (units, 8) and beta_inits (units, windows, 8), as
    true metric values (reduce them modulo 4096 to compare with hardware).
    """
    systematic = np.asarray(systematic, dtype=np.int64)
    apriori = np.asarray(apriori, dtype=np.int64)
    parity = np.asarray(parity, dtype=np.int64)
    units, length = systematic.shape
    steps = length // 2
    windows = -(-steps // WINDOW_STEPS)
    beta_inits = np.asarray(beta_inits, dtype=np.int64)
    assert length % 2 == 0 and beta_inits.shape == (units, windows, STATES)
    monitor = monitor or SpreadMonitor()

    # Branch metrics
    lu = systematic + apriori
    lu0 = lu[:, 0::2, None, None]
    lu1 = lu[:, 1::2, None, None]
    lp0 = parity[:, 0::2, None, None]
    lp1 = parity[:, 1::2, None, None]
    parity_part = (PARITY0 == 0) * lp0 + (PARITY1 == 0) * lp1
    branch = parity_part + (INPUT0 == 0) * lu0 + (INPUT1 == 0) * lu1
    branch_in = branch[:, :, PREVIOUS_STATE, PREVIOUS_PAIR]

    # Forward recursion
    alpha = np.zeros((units, steps + 1, STATES), dtype=np.int64)
    alpha[:, 0] = alpha_init
    for m in range(steps):
        candidates = alpha[:, m, PREVIOUS_STATE] + branch_in[:, m]
        monitor.check(candidates, (1, 2))
        alpha[:, m + 1] = candidates.max(axis=2)
    alpha_stored = stored(alpha)

    # Backward recursion, window by window
    beta_next = np.zeros((units, steps, STATES), dtype=np.int64)
    boundary_beta = np.zeros((units, windows, STATES), dtype=np.int64)
    for w in range(windows):
        beta = beta_inits[:, w]
        for m in range(min(steps, WINDOW_STEPS * (w + 1)) - 1, WINDOW_STEPS * w - 1, -1):
            beta_next[:, m] = beta
            candidates = beta[:, NEXT] + branch[:, m]
            monitor.check(candidates, (1, 2))
            beta = candidates.max(axis=2)
        boundary_beta[:, w] = stored(beta)

    # Extrinsic
    candidates = alpha_stored[:, :steps, :, None] + parity_part + beta_next[:, :, NEXT]
    monitor.check(candidates, (2, 3))
    s = candidates.max(axis=2)
    lu0 = lu[:, 0::2]
    lu1 = lu[:, 1::2]
    pairs = [(s[..., 0] + lu1, s[..., 1]), (s[..., 2] + lu1, s[..., 3]),
             (s[..., 0] + lu0, s[..., 2]), (s[..., 1] + lu0, s[..., 3])]
    for first, second in pairs:
        monitor.check(np.stack([first, second]), 0)
    e0 = np.maximum(*pairs[0]) - np.maximum(*pairs[1])
    e1 = np.maximum(*pairs[2]) - np.maximum(*pairs[3])
    extrinsic = np.stack([e0, e1], axis=2).reshape(units, length)
    assert np.abs(extrinsic).max() < SPREAD_LIMIT

    # Bank values
    result = HalfResult()
    if last_half:
        decision = (systematic + extrinsic < 0).astype(np.int64)
        result.values = decision
        result.changed = (decision != (systematic < 0)).any(axis=1)
    elif interleaved:
        result.values = sat(extrinsic, VALUE_BITS)
        result.changed = np.zeros(units, dtype=bool)
    else:
        result.values = sat(systematic + extrinsic, VALUE_BITS)
        result.changed = np.zeros(units, dtype=bool)
    result.extrinsic = extrinsic
    result.alpha = alpha
    result.alpha_stored = alpha_stored
    result.beta_next = beta_next
    result.boundary_alpha = alpha_stored[:, steps]
    result.boundary_beta = boundary_beta
    result.spread = monitor.largest
    return result


def run_subblock(systematic, apriori, parity, alpha_init, beta_inits, interleaved=False, last_half=False):
    """One unit's sub-block for one half-iteration.

    Per bit of the sub-block: systematic (x in the natural half, V in the
    interleaved half), apriori (V in the natural half, else 0) and parity (z
    or z'). alpha_init holds the 8 forward metrics of step 0 and beta_inits
    the 8 backward metrics at the end of each window of 32 radix-4 steps.
    Returns a HalfResult for one unit: values (bank values, or hard
    decisions in the last half), extrinsic (12-bit signed differences),
    boundary_beta (stored metric at each window's first step),
    boundary_alpha (stored metric at the sub-block's end) and changed.
    """
    result = run_half(np.asarray(systematic)[None], np.asarray(apriori)[None], np.asarray(parity)[None],
                      np.asarray(alpha_init)[None], np.asarray(beta_inits)[None], interleaved, last_half)
    for name in ("values", "changed", "extrinsic", "alpha", "alpha_stored", "beta_next",
                 "boundary_alpha", "boundary_beta"):
        setattr(result, name, getattr(result, name)[0])
    return result


# DECODER
class TurboResult:
    pass


def split_stream(llr, k):
    llr = np.asarray(llr, dtype=np.int64)
    assert llr.shape == (3 * k + 12,)
    body = llr[:3 * k].reshape(k, 3)
    tail = llr[3 * k:3 * k + 6]
    tail_interleaved = llr[3 * k + 6:]
    return body[:, 0], body[:, 1], body[:, 2], tail[0::2], tail[1::2], tail_interleaved[0::2], tail_interleaved[1::2]


def decode(llr, k, f1, f2, iterations, units=4):
    """Decode one block from its 3K + 12 channel LLRs in stream order."""
    llr = np.asarray(llr, dtype=np.int64)
    assert llr.min() >= -32 and llr.max() <= 31
    x, z, z_interleaved, tail_x, tail_z, tail_x_interleaved, tail_z_interleaved = split_stream(llr, k)
    permutation = qpp(k, f1, f2)
    length = k // units
    steps = length // 2
    windows = -(-steps // WINDOW_STEPS)
    assert length * units == k and length % 2 == 0
    termination = {False: termination_metric(tail_x, tail_z),
                   True: termination_metric(tail_x_interleaved, tail_z_interleaved)}

    values = np.zeros(k, dtype=np.int64)
    hard = np.zeros(k, dtype=np.int64)
    boundaries = {False: None, True: None}
    monitor = SpreadMonitor()
    failure = False
    halves = []

    for iteration in range(iterations):
        for interleaved in (False, True):
            last_half = interleaved and iteration == iterations - 1
            if interleaved:
                order = permutation
                systematic = values[order]
                apriori = np.zeros(k, dtype=np.int64)
                parity = z_interleaved
            else:
                order = np.arange(k)
                systematic = x
                apriori = values
                parity = z

            # Initial metrics
            alpha_init = np.zeros((units, STATES), dtype=np.int64)
            beta_inits = np.zeros((units, windows, STATES), dtype=np.int64)
            previous = boundaries[interleaved]
            if previous is not None:
                previous_alpha, previous_beta = previous
                alpha_init[1:] = previous_alpha[:-1]
                beta_inits[:, :-1] = previous_beta[:, 1:]
                beta_inits[:-1, -1] = previous_beta[1:, 0]
            alpha_init[0] = FIRST_ALPHA
            beta_inits[-1, -1] = termination[interleaved]

            result = run_half(systematic.reshape(units, length), apriori.reshape(units, length),
                              parity.reshape(units, length), alpha_init, beta_inits,
                              interleaved, last_half, monitor)
            boundaries[interleaved] = (result.boundary_alpha, result.boundary_beta)
            halves.append(result)
            if last_half:
                hard[order] = result.values.reshape(-1)
                failure = bool(result.changed.any())
            else:
                values[order] = result.values.reshape(-1)

    outcome = TurboResult()
    outcome.hard = hard
    outcome.failure = failure
    outcome.values = values
    outcome.halves = halves
    outcome.spread = monitor.largest
    return outcome


# BANK MAP
def bank_location(position, k, units=4):
    """Bank, word and slot of natural position k in the extrinsic banks. The
    map is by quarters of the block for either unit count, so that two units
    spread over all eight banks."""
    quarter = k // 4
    j = (position % quarter) // 2
    return 2 * (position // quarter) + position % 2, j // 12, j % 12


def check_bank_schedule(k, f1, f2, units=4):
    """Check that the accesses of every interleaved step meet distinct banks
    at one word and slot, and that unit u's sub-block is the rotation of unit
    0's by u f1, reversed when f1 mod 4 = 3."""
    permutation = qpp(k, f1, f2)
    length = k // units
    for j in range(length):
        positions = permutation[np.arange(units) * length + j]
        locations = [bank_location(int(p), k, units) for p in positions]
        banks = [bank for bank, word, slot in locations]
        assert len(set(banks)) == units
        assert all(word < 64 for bank, word, slot in locations), "bank overflow at K = %d" % k
        assert len(set((word, slot) for bank, word, slot in locations)) == 1
        assert all(bank % 2 == j % 2 for bank in banks)
        first = permutation[j] // length
        for u in range(units):
            assert positions[u] // length == (first + u * f1) % units
