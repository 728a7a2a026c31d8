import numpy as np

# BASE MATRICES
# IEEE Std 802.11-2012, Annex F (HT LDPC matrix definitions). Each entry is the
# cyclic shift of the Z x Z identity in that column block, and _ marks a zero
# block.
_ = -1

BASE_MATRICES = {
    (648, "1/2"): (
        ( 0,  _,  _,  _,  0,  0,  _,  _,  0,  _,  _,  0,  1,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        (22,  0,  _,  _, 17,  _,  0,  0, 12,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        ( 6,  _,  0,  _, 10,  _,  _,  _, 24,  _,  0,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _),
        ( 2,  _,  _,  0, 20,  _,  _,  _, 25,  0,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _),
        (23,  _,  _,  _,  3,  _,  _,  _,  0,  _,  9, 11,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _),
        (24,  _, 23,  1, 17,  _,  3,  _, 10,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (25,  _,  _,  _,  8,  _,  _,  _,  7, 18,  _,  _,  0,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        (13, 24,  _,  _,  0,  _,  8,  _,  6,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _),
        ( 7, 20,  _, 16, 22, 10,  _,  _, 23,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _),
        (11,  _,  _,  _, 19,  _,  _,  _, 13,  _,  3, 17,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        (25,  _,  8,  _, 23, 18,  _, 14,  9,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0),
        ( 3,  _,  _,  _, 16,  _,  _,  2, 25,  5,  _,  _,  1,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0),
    ),
    (648, "2/3"): (
        (25, 26, 14,  _, 20,  _,  2,  _,  4,  _,  _,  8,  _, 16,  _, 18,  1,  0,  _,  _,  _,  _,  _,  _),
        (10,  9, 15, 11,  _,  0,  _,  1,  _,  _, 18,  _,  8,  _, 10,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (16,  2, 20, 26, 21,  _,  6,  _,  1, 26,  _,  7,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        (10, 13,  5,  0,  _,  3,  _,  7,  _,  _, 26,  _,  _, 13,  _, 16,  _,  _,  _,  0,  0,  _,  _,  _),
        (23, 14, 24,  _, 12,  _, 19,  _, 17,  _,  _,  _, 20,  _, 21,  _,  0,  _,  _,  _,  0,  0,  _,  _),
        ( 6, 22,  9, 20,  _, 25,  _, 17,  _,  8,  _, 14,  _, 18,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        (14, 23, 21, 11, 20,  _, 24,  _, 18,  _, 19,  _,  _,  _,  _, 22,  _,  _,  _,  _,  _,  _,  0,  0),
        (17, 11, 11, 20,  _, 21,  _, 26,  _,  3,  _,  _, 18,  _, 26,  _,  1,  _,  _,  _,  _,  _,  _,  0),
    ),
    (648, "3/4"): (
        (16, 17, 22, 24,  9,  3, 14,  _,  4,  2,  7,  _, 26,  _,  2,  _, 21,  _,  1,  0,  _,  _,  _,  _),
        (25, 12, 12,  3,  3, 26,  6, 21,  _, 15, 22,  _, 15,  _,  4,  _,  _, 16,  _,  0,  0,  _,  _,  _),
        (25, 18, 26, 16, 22, 23,  9,  _,  0,  _,  4,  _,  4,  _,  8, 23, 11,  _,  _,  _,  0,  0,  _,  _),
        ( 9,  7,  0,  1, 17,  _,  _,  7,  3,  _,  3, 23,  _, 16,  _,  _, 21,  _,  0,  _,  _,  0,  0,  _),
        (24,  5, 26,  7,  1,  _,  _, 15, 24, 15,  _,  8,  _, 13,  _, 13,  _, 11,  _,  _,  _,  _,  0,  0),
        ( 2,  2, 19, 14, 24,  1, 15, 19,  _, 21,  _,  2,  _, 24,  _,  3,  _,  2,  1,  _,  _,  _,  _,  0),
    ),
    (648, "5/6"): (
        (17, 13,  8, 21,  9,  3, 18, 12, 10,  0,  4, 15, 19,  2,  5, 10, 26, 19, 13, 13,  1,  0,  _,  _),
        ( 3, 12, 11, 14, 11, 25,  5, 18,  0,  9,  2, 26, 26, 10, 24,  7, 14, 20,  4,  2,  _,  0,  0,  _),
        (22, 16,  4,  3, 10, 21, 12,  5, 21, 14, 19,  5,  _,  8,  5, 18, 11,  5,  5, 15,  0,  _,  0,  0),
        ( 7,  7, 14, 14,  4, 16, 16, 24, 24, 10,  1,  7, 15,  6, 10, 26,  8, 18, 21, 14,  1,  _,  _,  0),
    ),
    (1296, "1/2"): (
        (40,  _,  _,  _, 22,  _, 49, 23, 43,  _,  _,  _,  1,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        (50,  1,  _,  _, 48, 35,  _,  _, 13,  _, 30,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        (39, 50,  _,  _,  4,  _,  2,  _,  _,  _,  _, 49,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _),
        (33,  _,  _, 38, 37,  _,  _,  4,  1,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _),
        (45,  _,  _,  _,  0, 22,  _,  _, 20, 42,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _),
        (51,  _,  _, 48, 35,  _,  _,  _, 44,  _, 18,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (47, 11,  _,  _,  _, 17,  _,  _, 51,  _,  _,  _,  0,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        ( 5,  _, 25,  _,  6,  _, 45,  _, 13, 40,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _),
        (33,  _,  _, 34, 24,  _,  _,  _, 23,  _,  _, 46,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _),
        ( 1,  _, 27,  _,  1,  _,  _,  _, 38,  _, 44,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        ( _, 18,  _,  _, 23,  _,  _,  8,  0, 35,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0),
        (49,  _, 17,  _, 30,  _,  _,  _, 34,  _,  _, 19,  1,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0),
    ),
    (1296, "2/3"): (
        (39, 31, 22, 43,  _, 40,  4,  _, 11,  _,  _, 50,  _,  _,  _,  6,  1,  0,  _,  _,  _,  _,  _,  _),
        (25, 52, 41,  2,  6,  _, 14,  _, 34,  _,  _,  _, 24,  _, 37,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (43, 31, 29,  0, 21,  _, 28,  _,  _,  2,  _,  _,  7,  _, 17,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        (20, 33, 48,  _,  4, 13,  _, 26,  _,  _, 22,  _,  _, 46, 42,  _,  _,  _,  _,  0,  0,  _,  _,  _),
        (45,  7, 18, 51, 12, 25,  _,  _,  _, 50,  _,  _,  5,  _,  _,  _,  0,  _,  _,  _,  0,  0,  _,  _),
        (35, 40, 32, 16,  5,  _,  _, 18,  _,  _, 43, 51,  _, 32,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        ( 9, 24, 13, 22, 28,  _,  _, 37,  _,  _, 25,  _,  _, 52,  _, 13,  _,  _,  _,  _,  _,  _,  0,  0),
        (32, 22,  4, 21, 16,  _,  _,  _, 27, 28,  _, 38,  _,  _,  _,  8,  1,  _,  _,  _,  _,  _,  _,  0),
    ),
    (1296, "3/4"): (
        (39, 40, 51, 41,  3, 29,  8, 36,  _, 14,  _,  6,  _, 33,  _, 11,  _,  4,  1,  0,  _,  _,  _,  _),
        (48, 21, 47,  9, 48, 35, 51,  _, 38,  _, 28,  _, 34,  _, 50,  _, 50,  _,  _,  0,  0,  _,  _,  _),
        (30, 39, 28, 42, 50, 39,  5, 17,  _,  6,  _, 18,  _, 20,  _, 15,  _, 40,  _,  _,  0,  0,  _,  _),
        (29,  0,  1, 43, 36, 30, 47,  _, 49,  _, 47,  _,  3,  _, 35,  _, 34,  _,  0,  _,  _,  0,  0,  _),
        ( 1, 32, 11, 23, 10, 44, 12,  7,  _, 48,  _,  4,  _,  9,  _, 17,  _, 16,  _,  _,  _,  _,  0,  0),
        (13,  7, 15, 47, 23, 16, 47,  _, 43,  _, 29,  _, 52,  _,  2,  _, 53,  _,  1,  _,  _,  _,  _,  0),
    ),
    (1296, "5/6"): (
        (48, 29, 37, 52,  2, 16,  6, 14, 53, 31, 34,  5, 18, 42, 53, 31, 45,  _, 46, 52,  1,  0,  _,  _),
        (17,  4, 30,  7, 43, 11, 24,  6, 14, 21,  6, 39, 17, 40, 47,  7, 15, 41, 19,  _,  _,  0,  0,  _),
        ( 7,  2, 51, 31, 46, 23, 16, 11, 53, 40, 10,  7, 46, 53, 33, 35,  _, 25, 35, 38,  0,  _,  0,  0),
        (19, 48, 41,  1, 10,  7, 36, 47,  5, 29, 52, 52, 31, 10, 26,  6,  3,  2,  _, 51,  1,  _,  _,  0),
    ),
    (1944, "1/2"): (
        (57,  _,  _,  _, 50,  _, 11,  _, 50,  _, 79,  _,  1,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        ( 3,  _, 28,  _,  0,  _,  _,  _, 55,  7,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _,  _),
        (30,  _,  _,  _, 24, 37,  _,  _, 56, 14,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _,  _),
        (62, 53,  _,  _, 53,  _,  _,  3, 35,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _,  _),
        (40,  _,  _, 20, 66,  _,  _, 22, 28,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _,  _),
        ( 0,  _,  _,  _,  8,  _, 42,  _, 50,  _,  _,  8,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (69, 79, 79,  _,  _,  _, 56,  _, 52,  _,  _,  _,  0,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        (65,  _,  _,  _, 38, 57,  _,  _, 72,  _, 27,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _),
        (64,  _,  _,  _, 14, 52,  _,  _, 30,  _,  _, 32,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _,  _),
        ( _, 45,  _, 70,  0,  _,  _,  _, 77,  9,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        ( 2, 56,  _, 57, 35,  _,  _,  _,  _,  _, 12,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0,  0),
        (24,  _, 61,  _, 60,  _,  _, 27, 51,  _,  _, 16,  1,  _,  _,  _,  _,  _,  _,  _,  _,  _,  _,  0),
    ),
    (1944, "2/3"): (
        (61, 75,  4, 63, 56,  _,  _,  _,  _,  _,  _,  8,  _,  2, 17, 25,  1,  0,  _,  _,  _,  _,  _,  _),
        (56, 74, 77, 20,  _,  _,  _, 64, 24,  4, 67,  _,  7,  _,  _,  _,  _,  0,  0,  _,  _,  _,  _,  _),
        (28, 21, 68, 10,  7, 14, 65,  _,  _,  _, 23,  _,  _,  _, 75,  _,  _,  _,  0,  0,  _,  _,  _,  _),
        (48, 38, 43, 78, 76,  _,  _,  _,  _,  5, 36,  _, 15, 72,  _,  _,  _,  _,  _,  0,  0,  _,  _,  _),
        (40,  2, 53, 25,  _, 52, 62,  _, 20,  _,  _, 44,  _,  _,  _,  _,  0,  _,  _,  _,  0,  0,  _,  _),
        (69, 23, 64, 10, 22,  _, 21,  _,  _,  _,  _,  _, 68, 23, 29,  _,  _,  _,  _,  _,  _,  0,  0,  _),
        (12,  0, 68, 20, 55, 61,  _, 40,  _,  _,  _, 52,  _,  _,  _, 44,  _,  _,  _,  _,  _,  _,  0,  0),
        (58,  8, 34, 64, 78,  _,  _, 11, 78, 24,  _,  _,  _,  _,  _, 58,  1,  _,  _,  _,  _,  _,  _,  0),
    ),
    (1944, "3/4"): (
        (48, 29, 28, 39,  9, 61,  _,  _,  _, 63, 45, 80,  _,  _,  _, 37, 32, 22,  1,  0,  _,  _,  _,  _),
        ( 4, 49, 42, 48, 11, 30,  _,  _,  _, 49, 17, 41, 37, 15,  _, 54,  _,  _,  _,  0,  0,  _,  _,  _),
        (35, 76, 78, 51, 37, 35, 21,  _, 17, 64,  _,  _,  _, 59,  7,  _,  _, 32,  _,  _,  0,  0,  _,  _),
        ( 9, 65, 44,  9, 54, 56, 73, 34, 42,  _,  _,  _, 35,  _,  _,  _, 46, 39,  0,  _,  _,  0,  0,  _),
        ( 3, 62,  7, 80, 68, 26,  _, 80, 55,  _, 36,  _, 26,  _,  9,  _, 72,  _,  _,  _,  _,  _,  0,  0),
        (26, 75, 33, 21, 69, 59,  3, 38,  _,  _,  _, 35,  _, 62, 36, 26,  _,  _,  1,  _,  _,  _,  _,  0),
    ),
    (1944, "5/6"): (
        (13, 48, 80, 66,  4, 74,  7, 30, 76, 52, 37, 60,  _, 49, 73, 31, 74, 73, 23,  _,  1,  0,  _,  _),
        (69, 63, 74, 56, 64, 77, 57, 65,  6, 16, 51,  _, 64,  _, 68,  9, 48, 62, 54, 27,  _,  0,  0,  _),
        (51, 15,  0, 80, 24, 25, 42, 54, 44, 71, 71,  9, 67, 35,  _, 58,  _, 29,  _, 53,  0,  _,  0,  0),
        (16, 29, 36, 41, 44, 56, 59, 37, 50, 24,  _, 65,  4, 65, 52,  _,  4,  _, 73, 52,  1,  _,  _,  0),
    ),

}

CODE_LENGTHS = (648, 1296, 1944)
RATES = ("1/2", "2/3", "3/4", "5/6")
BLOCK_COLUMNS = 24
MAGNITUDE_MAX = 15
APP_BITS = 7


def sat(value, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(value, -limit, limit)


def rotate(vector, shift):
    return np.roll(vector, -shift)


class Code:
    def __init__(self, n, rate):
        self.n = n
        self.rate = rate
        self.z = n // BLOCK_COLUMNS
        self.base = BASE_MATRICES[(n, rate)]
        self.parity_blocks = len(self.base)
        self.info_blocks = BLOCK_COLUMNS - self.parity_blocks
        self.k = self.info_blocks * self.z
        self.layers = [[(c, s) for c, s in enumerate(row) if s != _] for row in self.base]
        rows = np.arange(self.z)[:, None]
        self.layer_bits = []
        for layer in self.layers:
            blocks = np.array([c for c, s in layer])
            shifts = np.array([s for c, s in layer])
            self.layer_bits.append(blocks * self.z + (rows + shifts) % self.z)

    def edges(self):
        return sum(len(layer) for layer in self.layers)


_codes = {}


def code(n, rate):
    if (n, rate) not in _codes:
        _codes[(n, rate)] = Code(n, rate)
    return _codes[(n, rate)]


def all_codes():
    return [code(n, rate) for n in CODE_LENGTHS for rate in RATES]


# ENCODER
def encode(code, info):
    z = code.z
    kb = code.info_blocks
    mb = code.parity_blocks
    info = np.asarray(info, dtype=np.int64) & 1
    assert info.shape == (code.k,)
    blocks = info.reshape(kb, z)

    syndromes = np.zeros((mb, z), dtype=np.int64)
    for i, row in enumerate(code.base):
        for c in range(kb):
            if row[c] != _:
                syndromes[i] ^= rotate(blocks[c], row[c])

    # The first parity column holds one shift three times, two of which are
    # equal and cancel in the sum of all layers, leaving that column's odd shift.
    column = [(i, row[kb]) for i, row in enumerate(code.base) if row[kb] != _]
    shifts = [s for i, s in column]
    odd = [s for s in shifts if shifts.count(s) == 1]
    assert len(column) == 3 and len(odd) == 1
    parity = np.zeros((mb, z), dtype=np.int64)
    parity[0] = rotate(np.bitwise_xor.reduce(syndromes, axis=0), -odd[0])

    # Back substitution down the dual diagonal
    for i in range(mb - 1):
        row = code.base[i]
        known = syndromes[i].copy()
        if row[kb] != _:
            known ^= rotate(parity[0], row[kb])
        for j in range(1, i + 1):
            if row[kb + j] != _:
                known ^= rotate(parity[j], row[kb + j])
        assert all(row[kb + j] == _ for j in range(i + 2, mb))
        parity[i + 1] = rotate(known, -row[kb + i + 1])

    codeword = np.concatenate([info, parity.reshape(-1)])
    assert not syndrome(code, codeword).any()
    return codeword


def syndrome(code, codeword):
    codeword = np.asarray(codeword, dtype=np.int64)
    return np.concatenate([np.bitwise_xor.reduce(codeword[bits], axis=1) for bits in code.layer_bits])


# CHECK MESSAGES
class Message:
    def __init__(self, m1, m2, index, signs):
        self.m1 = m1
        self.m2 = m2
        self.index = index
        self.signs = signs

    def values(self):
        edges = np.arange(self.signs.shape[1])
        magnitudes = np.where(edges == self.index[:, None], self.m2[:, None], self.m1[:, None])
        return np.where(self.signs, -magnitudes, magnitudes)


def zero_message(rows, degree):
    zeros = np.zeros(rows, dtype=np.int64)
    return Message(zeros, zeros.copy(), zeros.copy(), np.zeros((rows, degree), dtype=bool))


def run_layer(app, old):
    """Update the rows of one layer.

    app holds each row's APP values in ascending column-block order, shape
    (rows, degree), and old is the layer's stored Message (zero_message before
    the first iteration). Returns the written APP values, the new Message and
    the t values.
    """
    app = np.asarray(app, dtype=np.int64)
    rows, degree = app.shape
    t = sat(app - old.values(), APP_BITS)
    magnitude = np.minimum(np.abs(t), MAGNITUDE_MAX)

    # First and second minimum
    index = np.argmin(magnitude, axis=1)
    m1 = magnitude[np.arange(rows), index]
    others = magnitude.copy()
    others[np.arange(rows), index] = MAGNITUDE_MAX + 1
    m2 = others.min(axis=1)

    # New messages
    signs = t < 0
    product = np.bitwise_xor.reduce(signs, axis=1)
    new_signs = signs ^ product[:, None]
    message = Message(m1, m2, index, new_signs)
    written = sat(t + message.values(), APP_BITS)
    return written, message, t


# DECODER
class LdpcResult:
    def __init__(self, app, hard, failure):
        self.app = app
        self.hard = hard
        self.failure = failure


def decode(code, llr, iterations):
    llr = np.asarray(llr, dtype=np.int64)
    assert llr.shape == (code.n,)
    assert llr.min() >= -32 and llr.max() <= 31
    app = llr.copy()
    messages = [zero_message(code.z, len(layer)) for layer in code.layers]
    failure = False

    for iteration in range(iterations):
        last = iteration == iterations - 1
        for number, bits in enumerate(code.layer_bits):
            before = app[bits]
            written, messages[number], t = run_layer(before, messages[number])
            if last:
                failure |= bool(((written < 0) != (before < 0)).any())
            app[bits] = written

    hard = (app[:code.k] < 0).astype(np.int64)
    return LdpcResult(app, hard, failure)


# BANK MAP
def app_location(column_block, bit):
    """Bank, word and slot of APP bit (column_block, bit) in the extrinsic banks."""
    group = bit // 9
    bank = group if group < 8 else 4
    return bank, 2 * column_block + group // 8, bit % 9
