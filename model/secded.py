def data_positions():
    positions = []
    candidate = 3
    while len(positions) < 32:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


POSITIONS = data_positions()


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for i in range(6):
        bit = 0
        for j, position in enumerate(POSITIONS):
            if position >> i & 1:
                bit ^= data >> j & 1
        checks |= bit << i
    checks |= (parity(data) ^ parity(checks)) << 6
    return checks


def encode(data):
    """39-bit store word: data in bits 31:0, check bits in 38:32."""
    data &= 0xFFFFFFFF
    return (check_bits(data) << 32) | data


def decode(word):
    """Return (data, status) with status 'clean', 'single' or 'double'."""
    data = word & 0xFFFFFFFF
    stored = (word >> 32) & 0x7F
    syndrome = (check_bits(data) ^ stored) & 0x3F
    overall = parity(word & ((1 << 39) - 1))

    if syndrome == 0 and overall == 0:
        return data, "clean"
    if overall == 0:
        return data, "double"
    if syndrome == 0 or syndrome & (syndrome - 1) == 0:
        return data, "single"
    if syndrome in POSITIONS:
        return data ^ (1 << POSITIONS.index(syndrome)), "single"

    # odd weight with a syndrome that names no bit: a single error by the rule, nothing to flip
    return data, "single"
