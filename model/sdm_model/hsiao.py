"""Hsiao (39,32) SEC-DED code"""

# Check-bit rows of each data column, every 3-of-7 triple in order without
# (0,1,2), (0,3,6) and (3,4,5).
COLUMNS = [
    (0, 1, 3), (0, 1, 4), (0, 1, 5), (0, 1, 6), (0, 2, 3), (0, 2, 4), (0, 2, 5), (0, 2, 6),
    (0, 3, 4), (0, 3, 5), (0, 4, 5), (0, 4, 6), (0, 5, 6), (1, 2, 3), (1, 2, 4), (1, 2, 5),
    (1, 2, 6), (1, 3, 4), (1, 3, 5), (1, 3, 6), (1, 4, 5), (1, 4, 6), (1, 5, 6), (2, 3, 4),
    (2, 3, 5), (2, 3, 6), (2, 4, 5), (2, 4, 6), (2, 5, 6), (3, 4, 6), (3, 5, 6), (4, 5, 6),
]

COLUMN_SYNDROMES = [sum(1 << row for row in column) for column in COLUMNS]

ROW_MASKS = [
    sum(1 << index for index, column in enumerate(COLUMNS) if row in column)
    for row in range(7)
]


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    """Check bits c[6:0] of a 32-bit data word."""
    data &= 0xFFFFFFFF
    return sum(parity(data & ROW_MASKS[row]) << row for row in range(7))


def encode_word(data):
    """Stored 39-bit word, check bits in 38:32."""
    data &= 0xFFFFFFFF
    return (encode(data) << 32) | data


def decode(word):
    """Return (data, corrected, uncorrectable) for a stored 39-bit word."""
    data = word & 0xFFFFFFFF
    syndrome = ((word >> 32) & 0x7F) ^ encode(data)
    if syndrome == 0:
        return data, 0, 0
    if syndrome in COLUMN_SYNDROMES:
        return data ^ (1 << COLUMN_SYNDROMES.index(syndrome)), 1, 0
    if bin(syndrome).count("1") == 1:
        return data, 1, 0
    return data, 0, 1
