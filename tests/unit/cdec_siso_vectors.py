"""Write the cdec_siso unit bench's vectors from the reference model.

python3 tests/unit/cdec_siso_vectors.py [--out tests/unit/cdec_siso_vectors]
"""
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import turbo  # noqa: E402

WINDOW = turbo.WINDOW_STEPS
MASK12 = (1 << 12) - 1


def field(value, bits):
    return int(value) & ((1 << bits) - 1)


def pack(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def channel(rng, bits, snr_scale, noise):
    """6-bit LLRs of the given bits, a positive value favouring 0."""
    llr = np.rint(snr_scale * (1 - 2 * bits) + rng.normal(0, noise, len(bits)))
    return np.clip(llr, -32, 31).astype(np.int64)


def stored_values(rng, count):
    return rng.integers(-127, 128, size=(count, turbo.STATES))


class Run:
    """One sub-block half as the unit sees it, and the model's results."""

    def __init__(self, rng, steps, mode, alpha="first", beta="zero", gaps=0, strength=1.0):
        length = 2 * steps
        windows = -(-steps // WINDOW)
        bits = rng.integers(0, 2, size=length)
        parity_bits, tail_x, tail_z = turbo.encode_constituent(bits)
        scale = 8 * strength
        parity = channel(rng, parity_bits, scale, 9)
        values = np.clip(np.rint(6 * strength * (1 - 2 * bits) + rng.normal(0, 6, length)), -15, 15).astype(np.int64)
        if mode == "natural":
            systematic = channel(rng, bits, scale, 9)
            apriori = values
        else:
            systematic = values
            apriori = np.zeros(length, dtype=np.int64)

        if alpha == "first":
            alpha_init = turbo.FIRST_ALPHA.copy()
        elif alpha == "zero":
            alpha_init = np.zeros(turbo.STATES, dtype=np.int64)
        else:
            alpha_init = stored_values(rng, 1)[0]
            alpha_init[0] = 0

        if beta == "zero":
            beta_inits = np.zeros((windows, turbo.STATES), dtype=np.int64)
        else:
            beta_inits = stored_values(rng, windows)
            beta_inits[:, 0] = 0
        if beta == "termination":
            tail_llr_x = channel(rng, np.array(tail_x), scale, 9)
            tail_llr_z = channel(rng, np.array(tail_z), scale, 9)
            beta_inits[-1] = turbo.termination_metric(tail_llr_x, tail_llr_z)

        interleaved = mode != "natural"
        last_half = mode == "last"
        result = turbo.run_subblock(systematic, apriori, parity, alpha_init, beta_inits, interleaved, last_half)

        self.steps = steps
        self.windows = windows
        self.systematic = systematic
        self.apriori = apriori
        self.parity = parity
        self.alpha_init = alpha_init
        self.beta_inits = beta_inits
        self.interleaved = interleaved
        self.last_half = last_half
        self.gaps = rng.integers(0, 3, size=steps) * (rng.random(steps) < 0.3) if gaps else np.zeros(steps, dtype=np.int64)
        self.result = result

    def stimulus(self, wait):
        lines = []
        for m in range(self.steps):
            window = m // WINDOW
            first = m % WINDOW == 0
            last = m % WINDOW == WINDOW - 1 or m == self.steps - 1
            alpha = self.alpha_init if m == 0 else np.zeros(turbo.STATES, dtype=np.int64)
            beta = self.beta_inits[window] if last else np.zeros(turbo.STATES, dtype=np.int64)
            fields = [(self.gaps[m], 8), (wait and m == 0, 1),
                      (self.interleaved, 1), (self.last_half, 1),
                      (first, 1), (last, 1), (m == 0, 1), (m == self.steps - 1, 1),
                      (self.systematic[2 * m + 1], 6), (self.systematic[2 * m], 6),
                      (self.apriori[2 * m + 1], 5), (self.apriori[2 * m], 5),
                      (self.parity[2 * m + 1], 6), (self.parity[2 * m], 6)]
            fields += [(alpha[s] & MASK12, 12) for s in reversed(range(turbo.STATES))]
            fields += [(beta[s] & MASK12, 12) for s in reversed(range(turbo.STATES))]
            lines.append("%061x" % pack(fields))
        return lines

    def extrinsic(self):
        values = self.result.values
        decision_changed = (values != (self.systematic < 0)) if self.last_half else np.zeros(len(values), dtype=bool)
        lines = []
        for w in range(self.windows):
            for m in reversed(range(w * WINDOW, min((w + 1) * WINDOW, self.steps))):
                changed = bool(decision_changed[2 * m] or decision_changed[2 * m + 1])
                lines.append("%06x" % pack([(m, 11), (changed, 1), (values[2 * m + 1], 5), (values[2 * m], 5)]))
        return lines

    def boundary_beta(self):
        lines = []
        for w in range(self.windows):
            metric = self.result.boundary_beta[w]
            lines.append("%018x" % pack([(w, 8)] + [(metric[s], 8) for s in reversed(range(turbo.STATES))]))
        return lines

    def boundary_alpha(self):
        metric = self.result.boundary_alpha
        return ["%016x" % pack([(metric[s], 8) for s in reversed(range(turbo.STATES))])]


def runs(rng):
    return [
        Run(rng, 3 * WINDOW + 7, "natural", alpha="first", beta="termination"),
        Run(rng, 2 * WINDOW + 1, "interleaved", alpha="stored", beta="stored", gaps=1),
        Run(rng, WINDOW + 20, "last", alpha="stored", beta="stored"),
        Run(rng, 5, "natural", alpha="zero", beta="zero"),
        Run(rng, 2 * WINDOW, "natural", alpha="stored", beta="stored"),
        Run(rng, WINDOW + 2, "interleaved", alpha="first", beta="termination", gaps=1),
        Run(rng, 4 * WINDOW, "last", alpha="stored", beta="termination", strength=0.3),
        Run(rng, WINDOW + 3, "natural", alpha="stored", beta="stored", strength=3.0),
        Run(rng, 1, "last", alpha="zero", beta="stored"),
        Run(rng, WINDOW - 1, "interleaved", alpha="stored", beta="zero", gaps=1),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cdec_siso_vectors"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    files = {"stimulus": [], "extrinsic": [], "boundary_beta": [], "boundary_alpha": []}
    for index, run in enumerate(runs(rng)):
        files["stimulus"] += run.stimulus(wait=index > 0)
        files["extrinsic"] += run.extrinsic()
        files["boundary_beta"] += run.boundary_beta()
        files["boundary_alpha"] += run.boundary_alpha()

    os.makedirs(arguments.out, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(arguments.out, name + ".hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "counts.hex"), "w") as handle:
        handle.write("".join("%08x\n" % len(files[name]) for name in files))


if __name__ == "__main__":
    main()
