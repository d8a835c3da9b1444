"""GF(256) arithmetic with the field polynomial x^8+x^4+x^3+x^2+1."""

import numpy as np

POLYNOMIAL = 0x11D

EXP = np.zeros(512, dtype=np.uint8)
LOG = np.zeros(256, dtype=np.int32)

value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= POLYNOMIAL
EXP[255:510] = EXP[0:255]

# MUL[c] is the product table of one coefficient, used to scale whole rows
MUL = np.zeros((256, 256), dtype=np.uint8)
for c in range(1, 256):
    MUL[c, 1:] = EXP[LOG[c] + LOG[1:]]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(256)")
    return int(EXP[255 - LOG[a]])


def div(a, b):
    return mul(a, inv(b))


def alpha_power(n):
    return int(EXP[n % 255])


def matmul(a, b):
    """Product of two uint8 matrices over GF(256)."""
    a = np.asarray(a, dtype=np.uint8)
    b = np.asarray(b, dtype=np.uint8)
    result = np.zeros((a.shape[0], b.shape[1]), dtype=np.uint8)
    for k in range(a.shape[1]):
        column = a[:, k]
        rows = np.nonzero(column)[0]
        if rows.size:
            result[rows] ^= MUL[column[rows]][:, b[k]]
    return result
