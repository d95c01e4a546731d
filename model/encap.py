from keygen import CODE_LENGTH, ERRORS

BEAT_BITS = 64
BEAT_MASK = (1 << BEAT_BITS) - 1


def random_error(stream, weight=ERRORS):
    positions = stream.sample(CODE_LENGTH, weight)
    return sum(1 << position for position in positions)


def encapsulate(rows, error):
    ciphertext = 0
    for index, row in enumerate(rows):
        ciphertext |= ((row & error).bit_count() & 1) << index
    return ciphertext


def to_beats(value, count):
    return [(value >> (BEAT_BITS * beat)) & BEAT_MASK for beat in range(count)]


def from_beats(beats):
    return sum(beat << (BEAT_BITS * index) for index, beat in enumerate(beats))
