from fractions import Fraction

QNAN = 0x7FC00000


def fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    sign, exponent, fraction = fields(bits)
    return exponent == 0xFF and fraction != 0


def decode(bits, keep_fraction_bits):
    """Return (sign, kind, value) with kind 'zero', 'inf' or 'finite'."""
    sign, exponent, fraction = fields(bits)
    if exponent == 0:
        return sign, "zero", Fraction(0)
    if exponent == 0xFF:
        return sign, "inf", None
    drop = 23 - keep_fraction_bits
    fraction = (fraction >> drop) << drop
    significand = (1 << 23) | fraction
    value = Fraction(significand) * Fraction(2) ** (exponent - 127 - 23)
    return sign, "finite", value


def floor_log2(value):
    """Largest e with 2**e <= value, for a positive Fraction."""
    e = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** e > value:
        e -= 1
    elif Fraction(2) ** (e + 1) <= value:
        e += 1
    return e


def round_to_24(magnitude):
    """Round a positive Fraction to 24 significant bits, ties to even."""
    e = floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole & 1):
        whole += 1
    return Fraction(whole) * Fraction(2) ** (e - 23)


def encode(sign, magnitude):
    """Encode a rounded magnitude with rule 7 applied."""
    if magnitude >= Fraction(2) ** 128:
        return (sign << 31) | 0x7F800000
    if magnitude < Fraction(2) ** -126:
        return sign << 31
    e = floor_log2(magnitude)
    significand = magnitude / Fraction(2) ** (e - 23)
    assert significand.denominator == 1
    fraction = significand.numerator - (1 << 23)
    return (sign << 31) | ((e + 127) << 23) | fraction


def fma(a, b, c, op):
    """Reduced-mantissa fused multiply-add on FP32 bit patterns."""
    negate_product = op & 1
    negate_c = (op >> 1) & 1

    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    sign_a, kind_a, value_a = decode(a, 12)
    sign_b, kind_b, value_b = decode(b, 12)
    sign_c, kind_c, value_c = decode(c, 23)
    sign_p = sign_a ^ sign_b ^ negate_product
    sign_c ^= negate_c

    # special values
    if (kind_a == "inf" and kind_b == "zero") or (kind_a == "zero" and kind_b == "inf"):
        return QNAN
    product_inf = kind_a == "inf" or kind_b == "inf"
    if product_inf and kind_c == "inf" and sign_p != sign_c:
        return QNAN
    if product_inf:
        return (sign_p << 31) | 0x7F800000
    if kind_c == "inf":
        return (sign_c << 31) | 0x7F800000

    # exact sum
    product = value_a * value_b
    if sign_p:
        product = -product
    addend = -value_c if sign_c else value_c
    total = product + addend

    if total == 0:
        product_is_zero = kind_a == "zero" or kind_b == "zero"
        if product_is_zero and kind_c == "zero" and sign_p and sign_c:
            return 0x80000000
        return 0

    sign = 1 if total < 0 else 0
    return encode(sign, round_to_24(abs(total)))

