def wrap(value, bits=24):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def convert_18(value, eco=False):
    if eco:
        quotient = value >> 6
        remainder = value & 63
        if remainder > 32 or (remainder == 32 and quotient & 1):
            quotient += 1
        return wrap(quotient, 18)
    return wrap(value >> 6, 18)
