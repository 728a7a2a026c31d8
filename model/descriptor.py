import turbo

TURBO = 0
LDPC = 1
LLRS_PER_BEAT = 32
CODE_LENGTHS = (648, 1296, 1944)
TURBO_SIZES = frozenset(turbo.lte_sizes())

# FIELDS
# name: (lowest bit, width). K and N share bits 15:14, as do f1 and the rate.
FIELDS = {
    "mode": (0, 2),
    "iterations": (2, 4),
    "tag": (6, 8),
    "k": (14, 13),
    "n_field": (14, 2),
    "rate": (16, 2),
    "f1": (27, 9),
    "f2": (36, 10),
    "beats": (46, 10),
    "reserved": (56, 8),
}


def pack(**values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        assert 0 <= value < 1 << width, (name, value)
        word |= value << low
    return word


def unpack(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in FIELDS.items()}


def beats_for(llrs):
    return -(-llrs // LLRS_PER_BEAT)


# BEATS AND REJECTION
def code_beats(fields):
    """Beats that the descriptor's code needs, or None for a reserved N or mode."""
    if fields["mode"] == TURBO:
        return beats_for(3 * fields["k"] + 12)
    if fields["mode"] == LDPC and fields["n_field"] < len(CODE_LENGTHS):
        return beats_for(CODE_LENGTHS[fields["n_field"]])
    return None


def accepted(word):
    fields = unpack(word)
    if fields["iterations"] == 0 or fields["beats"] != code_beats(fields):
        return False
    if fields["mode"] == TURBO:
        k, f1, f2 = fields["k"], fields["f1"], fields["f2"]
        return k in TURBO_SIZES and f1 % 2 == 1 and f1 < k and f2 % 2 == 0 and f2 < k
    return fields["mode"] == LDPC


def split(words):
    """First beat and beat count of each block of a stream, and whether it is accepted.

    Every block takes exactly the beats that its descriptor gives, whether it is
    accepted or not, so the stream never loses its alignment.
    """
    blocks = []
    first = 0
    for word in words:
        count = unpack(word)["beats"]
        blocks.append((first, count, accepted(word)))
        first += count
    return blocks


# SELF-CHECK
def self_check():
    reserved_n = pack(mode=LDPC, iterations=2, n_field=3, rate=1, beats=41)
    good = pack(mode=LDPC, iterations=2, n_field=0, beats=21)
    assert split([reserved_n, good]) == [(0, 41, False), (41, 21, True)]

    turbo_good = pack(mode=TURBO, iterations=6, k=6144, f1=263, f2=480, beats=577)
    assert accepted(turbo_good)
    assert accepted(turbo_good | pack(reserved=0xFF))
    assert not accepted(pack(mode=TURBO, iterations=6, k=6144, f1=263, f2=480, beats=576))
    assert not accepted(pack(mode=LDPC, iterations=8, n_field=2, beats=60))
    assert accepted(pack(mode=LDPC, iterations=8, n_field=2, beats=61))
    assert split([pack(mode=3, beats=0), pack(mode=2, beats=5), good]) == [(0, 0, False), (0, 5, False),
                                                                           (5, 21, True)]
    print("descriptor model: self-check passed")


if __name__ == "__main__":
    self_check()
