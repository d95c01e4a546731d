import hashlib


class Stream:
    """Deterministic bit stream, SHA-256 in counter mode over a text label.

    Python's own generator is avoided because its derived methods (randrange,
    shuffle) are not promised to stay the same across Python versions.
    """

    def __init__(self, *labels):
        self._label = "/".join(str(label) for label in labels).encode()
        self._counter = 0
        self._pool = 0
        self._pool_bits = 0

    def bits(self, count):
        while self._pool_bits < count:
            block = hashlib.sha256(self._label + self._counter.to_bytes(8, "little")).digest()
            self._counter += 1
            self._pool |= int.from_bytes(block, "little") << self._pool_bits
            self._pool_bits += 8 * len(block)
        value = self._pool & ((1 << count) - 1)
        self._pool >>= count
        self._pool_bits -= count
        return value

    def below(self, bound):
        width = (bound - 1).bit_length()
        while True:
            value = self.bits(width)
            if value < bound:
                return value

    def permutation(self, size):
        items = list(range(size))
        for top in range(size - 1, 0, -1):
            pick = self.below(top + 1)
            items[top], items[pick] = items[pick], items[top]
        return items

    def sample(self, size, count):
        return sorted(self.permutation(size)[:count])
