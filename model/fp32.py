MASK32 = 0xFFFFFFFF
SIGN = 0x80000000
QNAN = 0x7FC00000
INF = 0x7F800000

ZERO = 'zero'
NORMAL = 'normal'
INFINITE = 'inf'
NAN = 'nan'


def unpack(bits):
    # value = mantissa * 2**exponent
    sign = bits >> 31 & 1
    biased = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return (NAN if fraction else INFINITE), sign, 0, 0
    if biased == 0:
        # subnormal inputs read as zero
        return ZERO, sign, 0, 0
    return NORMAL, sign, fraction | 0x800000, biased - 150


def is_nan(bits):
    return bits & 0x7F800000 == INF and bits & 0x7FFFFF != 0


def signed_zero(sign):
    return sign << 31


def signed_inf(sign):
    return sign << 31 | INF


def round_pack(sign, mantissa, exponent):
    # mantissa > 0, rounded to 24 bits before the range check
    width = mantissa.bit_length()
    if width > 24:
        shift = width - 24
        kept = mantissa >> shift
        rest = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        mantissa = kept
        exponent += shift
    else:
        mantissa <<= 24 - width
        exponent -= 24 - width

    biased = exponent + 150
    if biased < 1:
        return signed_zero(sign)
    if biased > 254:
        return signed_inf(sign)
    return sign << 31 | biased << 23 | (mantissa & 0x7FFFFF)


def flush(bits):
    if bits & 0x7F800000 == 0:
        return bits & SIGN
    return bits


def add(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)

    if kind_a == NAN or kind_b == NAN:
        return QNAN, False
    if kind_a == INFINITE and kind_b == INFINITE:
        if sign_a != sign_b:
            return QNAN, False
        return signed_inf(sign_a), False
    if kind_a == INFINITE:
        return signed_inf(sign_a), False
    if kind_b == INFINITE:
        return signed_inf(sign_b), False
    if kind_a == ZERO and kind_b == ZERO:
        return signed_zero(sign_a & sign_b), False
    if kind_a == ZERO:
        return b, False
    if kind_b == ZERO:
        return a, False

    exponent = min(exp_a, exp_b)
    value_a = mant_a << (exp_a - exponent)
    value_b = mant_b << (exp_b - exponent)
    total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
    if total == 0:
        return 0, False
    sign = 1 if total < 0 else 0
    result = round_pack(sign, abs(total), exponent)
    return result, result & 0x7FFFFFFF == INF


def sub(a, b):
    return add(a, b ^ SIGN)


def mul(a, b):
    kind_a, sign_a, mant_a, exp_a = unpack(a)
    kind_b, sign_b, mant_b, exp_b = unpack(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return QNAN
    if kind_a == INFINITE or kind_b == INFINITE:
        if kind_a == ZERO or kind_b == ZERO:
            return QNAN
        return signed_inf(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return signed_zero(sign)
    return round_pack(sign, mant_a * mant_b, exp_a + exp_b)


def order_key(bits):
    # -0 and +0 get the same key
    bits = flush(bits)
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits & SIGN else magnitude


def compare(a, b):
    if is_nan(a) or is_nan(b):
        return False, False, True
    key_a = order_key(a)
    key_b = order_key(b)
    return key_a == key_b, key_a < key_b, False


def absolute(a):
    if is_nan(a):
        return QNAN
    return flush(a) & 0x7FFFFFFF


def negate(a):
    if is_nan(a):
        return QNAN
    return flush(a) ^ SIGN


def minimum(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN, True
    return (flush(a) if order_key(a) <= order_key(b) else flush(b)), False


def maximum(a, b):
    if is_nan(a) or is_nan(b):
        return QNAN, True
    return (flush(a) if order_key(a) >= order_key(b) else flush(b)), False


def to_int(a):
    kind, sign, mantissa, exponent = unpack(a)
    if kind == NAN:
        return 0x7FFFFFFF, True
    if kind == INFINITE:
        return (0x80000000 if sign else 0x7FFFFFFF), True
    if kind == ZERO:
        return 0, False
    if exponent >= 0:
        magnitude = mantissa << exponent
    else:
        magnitude = mantissa >> -exponent
    value = -magnitude if sign else magnitude
    if value > 0x7FFFFFFF:
        return 0x7FFFFFFF, True
    if value < -0x80000000:
        return 0x80000000, True
    return value & MASK32, False


def from_int(a):
    value = a - (1 << 32) if a & SIGN else a
    if value == 0:
        return 0
    return round_pack(1 if value < 0 else 0, abs(value), 0)


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def fp_flags(result, overflow):
    nan = is_nan(result)
    zero = is_zero(result)
    negative = bool(result & SIGN) and not zero and not nan
    return zero, negative, overflow or nan
