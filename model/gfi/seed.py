from math import isqrt

SEED_MAX = (1 << 23) - 1


def seed_entry(index):
    # round(2^22 / sqrt((index + 0.5) / 64)), integer form
    twice = isqrt((1 << 53) // (2 * index + 1))
    return min((twice + 1) // 2, SEED_MAX)


SEED_TABLE = [seed_entry(i) for i in range(64)]


def seed_value(x):
    return SEED_TABLE[(x >> 16) & 63]
