import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import channel, turbo  # noqa: E402

TURBO_SCALE = 6

# K, iterations, Eb/N0 in dB. K = 264 and 528 end their sub-blocks with a
# short window at both unit counts.
CASES = [
    (40, 3, 3.0),
    (264, 2, 2.5),
    (528, 2, 2.5),
    (512, 3, 1.5),
    (6144, 6, 1.0),
]

PARAMETERS = {264: (17, 198), 528: (17, 66)}


def block(k, iterations, ebn0, units, rng):
    f1, f2 = PARAMETERS.get(k) or turbo.QPP_PARAMETERS[k]
    info = rng.integers(0, 2, k)
    llr = channel.transmit(turbo.encode(info, f1, f2), ebn0, 1 / 3, TURBO_SCALE, rng)
    outcome = turbo.decode(llr, k, f1, f2, iterations, units)
    permutation = turbo.qpp(k, f1, f2)
    values = np.zeros(k, dtype=np.int64)
    lines = [k, f1, f2, iterations, len(outcome.halves), int(outcome.failure)]
    lines += [int(v) & 0x3F for v in llr]
    for number, half in enumerate(outcome.halves):
        order = permutation if number % 2 else np.arange(k)
        values[order] = half.values.reshape(-1)
        lines += [int(v) & 0x1F for v in values]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/turbo/cdec_turbo_ctrl_vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for units in (4, 2):
        folder = os.path.join(args.out, "units%d" % units)
        os.makedirs(folder, exist_ok=True)
        rng = np.random.default_rng(args.seed)
        for number, (k, iterations, ebn0) in enumerate(CASES):
            with open(os.path.join(folder, "case%d.hex" % number), "w") as f:
                f.writelines("%x\n" % v for v in block(k, iterations, ebn0, units, rng))
        with open(os.path.join(folder, "cases.hex"), "w") as f:
            f.write("%x\n" % len(CASES))


if __name__ == "__main__":
    main()
