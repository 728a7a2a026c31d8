import numpy as np

LLR_MIN = -32
LLR_MAX = 31


def noise_sigma(ebn0_db, rate):
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def transmit(bits, ebn0_db, rate, scale, rng):
    """BPSK over AWGN, returning 6-bit channel LLRs.

    A 0 bit is sent as +1, so a positive LLR favours 0. The received value is
    multiplied by scale, rounded and clamped to the LLR range. With ebn0_db
    None the channel is noiseless: every LLR is +scale or -scale.
    """
    bits = np.asarray(bits, dtype=np.int64)
    if ebn0_db is None:
        return np.clip(scale * (1 - 2 * bits), LLR_MIN, LLR_MAX).astype(np.int64)
    received = 1.0 - 2.0 * bits + noise_sigma(ebn0_db, rate) * rng.standard_normal(len(bits))
    return np.clip(np.round(scale * received), LLR_MIN, LLR_MAX).astype(np.int64)
