import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import channel  # noqa: E402
import ldpc  # noqa: E402

SIZE_FIELDS = {648: 0, 1296: 1, 1944: 2}
RATE_FIELDS = {"1/2": 0, "2/3": 1, "3/4": 2, "5/6": 3}
RATE_VALUES = {"1/2": 1 / 2, "2/3": 2 / 3, "3/4": 3 / 4, "5/6": 5 / 6}
SCALE = 4
MAX_N = 1944

# N, rate, iterations, Eb/N0 in dB. The first six are the required set, the
# last two fail to converge, and 648 rate 2/3 with one iteration reads no
# check message at all.
CASES = [
    (1944, "1/2", 8, 2.5),
    (1944, "5/6", 5, 4.5),
    (1296, "1/2", 4, 3.0),
    (1296, "5/6", 3, 4.5),
    (648, "1/2", 6, 2.0),
    (648, "5/6", 2, 4.5),
    (648, "2/3", 1, 3.0),
    (648, "3/4", 3, 3.5),
    (1296, "2/3", 2, 3.0),
    (1296, "3/4", 4, 3.5),
    (1944, "2/3", 3, 3.0),
    (1944, "3/4", 2, 3.5),
    (1944, "1/2", 2, 0.0),
    (648, "5/6", 3, 1.0),
]


def main():
    parser = argparse.ArgumentParser(description="Codewords and final APP values for the LDPC controller bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    headers = []
    llr_lines = []
    app_lines = []
    for n, rate, iterations, ebn0 in CASES:
        code = ldpc.code(n, rate)
        info = rng.integers(0, 2, code.k)
        codeword = ldpc.encode(code, info)
        llr = channel.transmit(codeword, ebn0, RATE_VALUES[rate], SCALE, rng)
        result = ldpc.decode(code, llr, iterations)
        errors = int((result.hard != info).sum())
        print(f"N = {n} rate {rate}: {iterations} iterations, {errors} bit errors, failure {int(result.failure)}")

        header = (SIZE_FIELDS[n] << 9) | (RATE_FIELDS[rate] << 7) | (iterations << 1) | int(result.failure)
        headers.append(f"{header:03x}")
        padding = [0] * (MAX_N - n)
        llr_lines += [f"{int(v) & 0x7f:02x}" for v in list(llr) + padding]
        app_lines += [f"{int(v) & 0x7f:02x}" for v in list(result.app) + padding]

    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.write(f"{len(CASES):x}\n")
    for name, lines in (("cases.hex", headers), ("llr.hex", llr_lines), ("app.hex", app_lines)):
        with open(os.path.join(args.out, name), "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
