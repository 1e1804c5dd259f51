def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def lead(value):
    if value <= 0:
        return 0
    return value.bit_length() - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def cshift(a, n):
    return (a[0] >> n, a[1] >> n)


def csat(a, bits):
    return (sat(a[0], bits), sat(a[1], bits))


def cpow(a):
    return a[0] * a[0] + a[1] * a[1]


def pack(a):
    return ((a[0] & 0xFFFF) << 16) | (a[1] & 0xFFFF)


def unpack(word):
    return (wrap(word >> 16, 16), wrap(word, 16))
