import argparse
import os
import sys
import time

import numpy as np

import channel
import descriptor
import ldpc
import turbo

TURBO = descriptor.TURBO
LDPC = descriptor.LDPC
LLRS_PER_BEAT = descriptor.LLRS_PER_BEAT
BITS_PER_OUTPUT_BEAT = 64
N_CODES = {648: 0, 1296: 1, 1944: 2}
RATE_CODES = {"1/2": 0, "2/3": 1, "3/4": 2, "5/6": 3}
RATE_VALUES = {"1/2": 1 / 2, "2/3": 2 / 3, "3/4": 3 / 4, "5/6": 5 / 6}
TURBO_SCALE = 6
LDPC_SCALE = 8


# BLOCK DESCRIPTIONS
def turbo_block(k, iterations, ebn0, expect="correct", f1=None, f2=None, reserved=0):
    if f1 is None:
        f1, f2 = turbo.QPP_PARAMETERS[k]
    return dict(mode=TURBO, k=k, f1=f1, f2=f2, iterations=iterations, ebn0=ebn0,
                expect=expect, reserved=reserved)


def ldpc_block(n, rate, iterations, ebn0=5.0, expect="correct", n_field=None, reserved=0):
    return dict(mode=LDPC, n=n, rate=rate, iterations=iterations, ebn0=ebn0, expect=expect,
                n_field=N_CODES.get(n) if n_field is None else n_field, reserved=reserved)


# A rejected block carries the beats of its code unless it is given others.
def rejected(mode, iterations=2, k=0, f1=0, f2=0, n_field=0, rate=0, beats=None):
    block = dict(mode=mode, k=k, f1=f1, f2=f2, iterations=iterations, n_field=n_field,
                 rate_field=rate, expect="reject", reserved=0)
    if beats is None:
        beats = descriptor.code_beats(dict(mode=mode, k=k, n_field=n_field))
    block["beats"] = beats
    return block


DESCRIPTIONS = {
    "turbo_small": "turbo K = 40, 88, 160 and 512, 1 to 6 iterations",
    "turbo_6144": "turbo K = 6144, 6 iterations",
    "ldpc_all": "LDPC, every code length and rate, 2 to 8 iterations, then N = 1296 rate 2/3 noiseless at 1 "
                "iteration and at 5 dB at 3 and 15 iterations",
    "mixed": "turbo and LDPC back to back in both orders",
    "malformed": "one rejected descriptor for each rule, a wrong beat count included, each followed by a good block",
    "workload": "LDPC N = 1944 rate 1/2 at 8 iterations twice, turbo K = 6144 at 6 iterations twice, "
                "the LDPC pair again",
    "low_snr": "a turbo and an LDPC block that fail, each followed by a good block",
    "turbo_qpp": "turbo K = 64 to 512 with QPP pairs other than the standard's, in both rotation directions",
}


def case_list():
    cases = {}
    cases["turbo_small"] = [
        turbo_block(40, 1, 7.0),
        turbo_block(512, 3, 2.5),
        turbo_block(40, 6, 3.0),
        turbo_block(88, 2, 3.5),
        turbo_block(512, 6, 2.0),
        turbo_block(160, 4, 3.0),
        turbo_block(512, 1, 6.0),
    ]
    cases["turbo_6144"] = [turbo_block(6144, 6, 2.5)]
    cases["ldpc_all"] = [
        ldpc_block(n, rate, 2 + number % 7)
        for number, (n, rate) in enumerate((n, rate) for n in ldpc.CODE_LENGTHS for rate in ldpc.RATES)
    ] + [
        # N = 1296 rate 2/3 again: a noiseless codeword at one iteration, then two at 5 dB at 3 and 15 iterations
        ldpc_block(1296, "2/3", 1, ebn0=None),
        ldpc_block(1296, "2/3", 3),
        ldpc_block(1296, "2/3", 15),
    ]
    cases["mixed"] = [
        turbo_block(512, 2, 3.0),
        ldpc_block(1944, "1/2", 3),
        turbo_block(40, 3, 4.0),
        ldpc_block(648, "5/6", 2),
        ldpc_block(1296, "3/4", 2),
        turbo_block(512, 2, 3.0),
        turbo_block(40, 1, 7.0),
    ]
    good = [turbo_block(40, 2, 4.0), ldpc_block(648, "1/2", 2)]
    bad = [
        rejected(2, k=40, f1=3, f2=10, beats=5),
        rejected(3, beats=0),
        rejected(TURBO, iterations=0, k=40, f1=3, f2=10),
        rejected(LDPC, iterations=0, n_field=0),
        rejected(TURBO, k=32, f1=3, f2=10),
        rejected(TURBO, k=44, f1=3, f2=10),
        rejected(TURBO, k=520, f1=31, f2=64),
        rejected(TURBO, k=6208, f1=263, f2=480),
        rejected(TURBO, k=40, f1=4, f2=10),
        rejected(TURBO, k=40, f1=41, f2=10),
        rejected(TURBO, k=40, f1=3, f2=11),
        rejected(TURBO, k=40, f1=3, f2=40),
        rejected(LDPC, n_field=3, rate=1, beats=41),
        rejected(TURBO, k=40, f1=3, f2=10, beats=4),
        rejected(TURBO, k=512, f1=31, f2=64, beats=50),
        rejected(LDPC, n_field=2, beats=60),
        rejected(LDPC, n_field=0, beats=0),
    ]
    sequence = [turbo_block(40, 2, 4.0, reserved=0xA5)]
    for number, block in enumerate(bad):
        sequence.append(block)
        sequence.append(dict(good[number % 2]))
    cases["malformed"] = sequence
    cases["workload"] = [
        ldpc_block(1944, "1/2", 8),
        ldpc_block(1944, "1/2", 8),
        turbo_block(6144, 6, 2.5),
        turbo_block(6144, 6, 2.5),
        ldpc_block(1944, "1/2", 8),
        ldpc_block(1944, "1/2", 8),
    ]
    cases["low_snr"] = [
        turbo_block(512, 4, -1.0, expect="failure"),
        ldpc_block(648, "1/2", 2),
        ldpc_block(648, "1/2", 3, 0.0, expect="failure"),
        turbo_block(40, 2, 4.0),
    ]

    # Any odd f1 and even f2 that form a permutation are legal. With these
    # pairs, 2 f1 + 8 f2 reaches K after each term is reduced, which no table
    # pair of the other cases does.
    cases["turbo_qpp"] = [
        turbo_block(64, 3, 4.0, f1=43, f2=62),
        turbo_block(512, 2, 3.5, f1=31, f2=62),
        turbo_block(200, 2, 4.0, f1=141, f2=190),
        turbo_block(160, 4, 3.5, f1=123, f2=150),
    ]
    return cases


# FIELDS AND BEATS
def descriptor_word(block, tag):
    fields = dict(mode=block["mode"], iterations=block["iterations"], tag=tag, reserved=block["reserved"])
    if block["mode"] == LDPC:
        fields.update(n_field=block["n_field"], rate=block.get("rate_field", RATE_CODES.get(block.get("rate"), 0)))
    elif block["mode"] == TURBO or block.get("k"):
        fields.update(k=block["k"], f1=block["f1"], f2=block["f2"])
    beats = block.get("beats")
    if beats is None:
        beats = descriptor.code_beats(descriptor.unpack(descriptor.pack(**fields)))
    return descriptor.pack(beats=beats, **fields)


def llr_beats(llr, rng):
    count = -(-len(llr) // LLRS_PER_BEAT)
    beats = []
    for number in range(count):
        word = 0
        for i in range(LLRS_PER_BEAT):
            index = number * LLRS_PER_BEAT + i
            if index < len(llr):
                field = int(llr[index]) & 0x3F
            else:
                field = int(rng.integers(0, 64))
            word |= field << (6 * i)
        beats.append(word)
    return beats


def output_beats(hard):
    count = max(1, -(-len(hard) // BITS_PER_OUTPUT_BEAT))
    beats = []
    for number in range(count):
        word = 0
        for i, bit in enumerate(hard[number * BITS_PER_OUTPUT_BEAT:(number + 1) * BITS_PER_OUTPUT_BEAT]):
            word |= int(bit) << i
        beats.append(word)
    return beats


def status_word(block, tag, failure, error):
    iterations = 0 if error else block["iterations"]
    return tag | (block["mode"] << 8) | (iterations << 10) | (int(failure) << 14) | (int(error) << 15)


# ONE BLOCK
def make_block(block, tag, units, rng):
    if block["expect"] == "reject":
        llr = rng.integers(-32, 32, block["beats"] * LLRS_PER_BEAT)
        status = status_word(block, tag, False, True)
        return descriptor_word(block, tag), llr_beats(llr, rng), [0], status

    if block["mode"] == TURBO:
        k = block["k"]
        info = rng.integers(0, 2, k)
        coded = turbo.encode(info, block["f1"], block["f2"])
        llr = channel.transmit(coded, block["ebn0"], k / (3 * k + 12), TURBO_SCALE, rng)
        result = turbo.decode(llr, k, block["f1"], block["f2"], block["iterations"], units)
    else:
        code = ldpc.code(block["n"], block["rate"])
        info = rng.integers(0, 2, code.k)
        coded = ldpc.encode(code, info)
        llr = channel.transmit(coded, block["ebn0"], RATE_VALUES[block["rate"]], LDPC_SCALE, rng)
        result = ldpc.decode(code, llr, block["iterations"])

    errors = int((result.hard != info).sum())
    if block["expect"] == "correct":
        assert errors == 0, (block, errors)
    else:
        assert result.failure, block
    block["errors"] = errors
    block["failure"] = result.failure
    status = status_word(block, tag, result.failure, False)
    return descriptor_word(block, tag), llr_beats(llr, rng), output_beats(result.hard), status


# FILES
def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(folder, blocks, units, seed):
    rng = np.random.default_rng(seed)
    descriptors = []
    llr = []
    hd = []
    statuses = []
    counts = [len(blocks)]
    for number, block in enumerate(blocks):
        if block["mode"] == TURBO and block["expect"] != "reject":
            turbo.check_bank_schedule(block["k"], block["f1"], block["f2"], units)
        tag = (seed * 16 + number) & 0xFF
        word, beats, outputs, status = make_block(block, tag, units, rng)
        descriptors.append(word)
        llr += beats
        hd += outputs
        statuses.append(status)
        counts.append(len(beats) << 16 | len(outputs))

    # The stream, split by the descriptor rule, must give each block its own beats.
    first = 0
    for (start, count, accepted), block, status, sent in zip(descriptor.split(descriptors), blocks, statuses,
                                                             counts[1:]):
        assert (start, count) == (first, sent >> 16), (folder, block)
        assert accepted == (block["expect"] != "reject") == (status >> 15 == 0), (folder, block)
        first += count
    assert first == len(llr), folder

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "desc.hex"), descriptors, 16)
    write_hex(os.path.join(folder, "llr.hex"), llr, 48)
    write_hex(os.path.join(folder, "hd.hex"), hd, 16)
    write_hex(os.path.join(folder, "status.hex"), statuses, 4)
    write_hex(os.path.join(folder, "counts.hex"), counts, 8)
    return len(llr), len(hd)


README = """Test cases
==========

Each folder holds one case for the top-level testbench. The cases were
written with {units} SISO units by the command

    {command}

The files are plain hexadecimal with one value a line, so that ``$readmemh``
reads them directly, and they carry no comment of their own. They are never
edited by hand. The generator is changed and run again instead.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``desc.hex``
     - one 64-bit descriptor a block
   * - ``llr.hex``
     - the 192-bit LLR beats of all blocks in order, including the beats
       that a rejected block consumes
   * - ``hd.hex``
     - the expected 64-bit hard-decision beats of all blocks in order
   * - ``status.hex``
     - the expected 16-bit status word of each block
   * - ``counts.hex``
     - the number of blocks on the first line, then one line a block with
       its LLR beat count in bits 31:16 and its output beat count in bits
       15:0

Bits of the last LLR beat beyond a block's LLRs are random, and so are the
LLRs of a rejected block. Every block that is not rejected decodes to
the transmitted bits, except the two failing blocks of ``low_snr``. The
failure flag is conservative, so some blocks that decode correctly still set
it. The failures column counts the blocks whose status has bit 14 set. The
first block of ``malformed`` is a good block with its reserved descriptor
bits set.

.. list-table::
   :header-rows: 1

   * - case
     - blocks
     - LLR beats
     - output beats
     - failures
     - contents
{rows}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", type=int, default=2, choices=(2, 4))
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--case", action="append")
    arguments = parser.parse_args()

    descriptor.self_check()
    command = "python3 model/gen_cases.py" + ("" if arguments.units == 2 else " --units %d" % arguments.units)
    rows = []
    for seed, (name, blocks) in enumerate(case_list().items(), start=1):
        if arguments.case and name not in arguments.case:
            continue
        start = time.time()
        llr_count, hd_count = write_case(os.path.join(arguments.output, name), blocks, arguments.units, seed)
        failures = sum(1 for block in blocks if block.get("failure"))
        rows.append("   * - %s\n     - %d\n     - %d\n     - %d\n     - %d\n     - %s"
                    % (name, len(blocks), llr_count, hd_count, failures, DESCRIPTIONS[name]))
        print("%-12s %3d blocks %5d LLR beats %4d output beats %5.1f s"
              % (name, len(blocks), llr_count, hd_count, time.time() - start))
        sys.stdout.flush()

    if not arguments.case:
        with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
            handle.write(README.format(command=command, units=arguments.units, rows="\n".join(rows)))


if __name__ == "__main__":
    main()
