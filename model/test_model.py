import functools
import os
import unittest

import gf
from decode import CIPHERTEXT_BEATS, ERROR_BEATS, decode
from encap import encapsulate, from_beats, random_error, to_beats
from gen_cases import KEY_SEEDS
from hexfiles import RECORD_WORDS, read_cases, read_words
from keygen import (CODE_LENGTH, ERRORS, KEY_WORDS, SYNDROME_BITS, generate_key, is_irreducible,
                    key_from_words, key_words, public_rows, systematic_form)
from prng import Stream

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
X = [0, 1]


def case_path(name):
    return os.path.join(CASES, name)


@functools.cache
def key_and_rows(index):
    key = key_from_words(read_words(case_path(f"key_{index}.hex")))
    return key, public_rows(key)


def ciphertext_frame(rows, error):
    return to_beats(encapsulate(rows, error), CIPHERTEXT_BEATS)


def random_monic(stream, degree):
    return [stream.bits(gf.BITS) for _ in range(degree)] + [1]


def has_root(poly):
    return any(gf.poly_eval(poly, a) == 0 for a in range(gf.SIZE))


class FieldTest(unittest.TestCase):
    def test_generator(self):
        self.assertEqual(gf.multiplicative_order(gf.GENERATOR), gf.GROUP_ORDER)
        self.assertEqual(gf.multiplicative_order(2), 45)

    def test_tables_match_bitwise_multiply(self):
        stream = Stream("test", "multiply")
        pairs = [(stream.bits(12), stream.bits(12)) for _ in range(20000)]
        pairs += [(a, b) for a in (0, 1, 2, 0x800, 0xFFF) for b in range(gf.SIZE)]
        for a, b in pairs:
            self.assertEqual(gf.mul(a, b), gf.mul_bitwise(a, b), (a, b))

    def test_inverse_and_square_root(self):
        self.assertEqual(gf.inverse(0), 0)
        for a in range(1, gf.SIZE):
            self.assertEqual(gf.mul_bitwise(a, gf.inverse(a)), 1)
        for a in range(gf.SIZE):
            root = gf.sqrt(a)
            self.assertEqual(gf.mul_bitwise(root, root), a)


class PolynomialTest(unittest.TestCase):
    def test_irreducibility_of_small_degrees(self):
        # degree 2 and 3 are irreducible exactly when they have no root
        stream = Stream("test", "small degrees")
        seen = set()
        for _ in range(40):
            poly = random_monic(stream, 2 + stream.bits(1))
            expected = not has_root(poly)
            seen.add(expected)
            self.assertEqual(is_irreducible(poly), expected, poly)
        self.assertEqual(seen, {False, True})

    def test_products_are_reducible(self):
        stream = Stream("test", "products")
        key, _ = key_and_rows(0)
        self.assertTrue(is_irreducible(key.goppa))
        halves = gf.poly_mul(random_monic(stream, 32), random_monic(stream, 32))
        self.assertFalse(is_irreducible(halves))
        with_square = gf.poly_mul(gf.poly_square(random_monic(stream, 20)), random_monic(stream, 24))
        self.assertFalse(is_irreducible(with_square))


class KeyTest(unittest.TestCase):
    def check_key(self, index):
        words = read_words(case_path(f"key_{index}.hex"))
        self.assertEqual(len(words), KEY_WORDS)
        key = key_from_words(words)
        self.assertEqual(key_words(key), words)
        for word in words[:CODE_LENGTH // 2]:
            self.assertEqual(word & 0xFF000000FF000000, 0)
        for word in words[CODE_LENGTH // 2:]:
            self.assertEqual(word & 0xF000F000F000F000, 0)

        self.assertEqual(gf.degree(key.goppa), ERRORS)
        self.assertEqual(key.goppa[ERRORS], 1)
        self.assertEqual(len(set(key.support)), CODE_LENGTH)
        for a, stored in zip(key.support, key.goppa_inverse):
            self.assertEqual(gf.mul(gf.poly_eval(key.goppa, a), stored), 1)
        self.assertEqual(gf.poly_trim(gf.poly_sqmod(key.sqrt_x, key.goppa), 2), X)
        self.assertEqual(gf.degree(gf.poly_sqmod(key.sqrt_x, key.goppa)), 1)

    def test_key_files(self):
        self.check_key(0)
        self.check_key(1)
        self.assertNotEqual(read_words(case_path("key_0.hex")), read_words(case_path("key_1.hex")))

    def test_generation_is_reproducible(self):
        key, rows, attempt = generate_key(KEY_SEEDS[1])
        self.assertGreater(attempt, 0, "key 1 should have needed a retry")
        self.assertEqual(key_words(key), read_words(case_path("key_1.hex")))
        self.assertEqual(rows, key_and_rows(1)[1])

    def test_systematic_form(self):
        self.assertIsNone(systematic_form([0b011, 0b011, 0b100]))
        self.assertEqual(systematic_form([0b1110, 0b0011, 0b0100]), [0b1001, 0b1010, 0b0100])
        _, rows = key_and_rows(0)
        identity = (1 << SYNDROME_BITS) - 1
        self.assertTrue(all(row & identity == 1 << index for index, row in enumerate(rows)))


class DecodeTest(unittest.TestCase):
    def valid_decodings(self, index, count):
        key, rows = key_and_rows(index)
        stream = Stream("test", "valid", index)
        for _ in range(count):
            error = random_error(stream)
            yield key, error, decode(key, ciphertext_frame(rows, error))

    def test_valid_ciphertexts_decode(self):
        for index in (0, 1):
            for _, error, decoding in self.valid_decodings(index, 4):
                self.assertEqual(decoding.error, error)
                self.assertEqual(decoding.weight, ERRORS)
                self.assertFalse(decoding.reject)
                self.assertEqual(decoding.error_beats()[-1] >> 32, 0)

    def test_syndrome_of_one_position(self):
        # a single ciphertext bit i gives S = 1 / (x - a_i) mod g
        key, _ = key_and_rows(1)
        for position in (0, 1, 63, 64, 500, SYNDROME_BITS - 1):
            decoding = decode(key, to_beats(1 << position, CIPHERTEXT_BEATS))
            product = gf.poly_mulmod(decoding.syndrome, [key.support[position], 1], key.goppa)
            self.assertEqual(product, [1] + [0] * (ERRORS - 1), position)

    def test_inversion_leaves_constant(self):
        for key, _, decoding in self.valid_decodings(0, 3):
            product = gf.poly_mulmod(decoding.inverse, decoding.syndrome, key.goppa)
            self.assertNotEqual(decoding.constant, 0)
            self.assertEqual(product, [decoding.constant] + [0] * (ERRORS - 1))

    def test_normalized_inverse(self):
        constants = set()
        for key, _, decoding in self.valid_decodings(0, 3):
            normalized = gf.poly_add(decoding.inverse_plus_x, X)
            product = gf.poly_mulmod(normalized, decoding.syndrome, key.goppa)
            self.assertEqual(product, [1] + [0] * (ERRORS - 1))
            constants.add(decoding.constant)
        self.assertNotEqual(constants, {1}, "cases do not exercise the scaling")

    def test_square_root(self):
        for key, _, decoding in self.valid_decodings(1, 3):
            self.assertEqual(gf.poly_sqmod(decoding.tau, key.goppa), decoding.inverse_plus_x)

    def test_locator(self):
        for key, error, decoding in self.valid_decodings(1, 2):
            self.assertEqual(len(decoding.sigma), ERRORS + 2)
            self.assertEqual(gf.degree(decoding.sigma), ERRORS)
            roots = {key.support[i] for i in range(CODE_LENGTH) if (error >> i) & 1}
            self.assertEqual({a for a in key.support if gf.poly_eval(decoding.sigma, a) == 0}, roots)

    def test_zero_syndrome(self):
        key, _ = key_and_rows(0)
        decoding = decode(key, [0] * CIPHERTEXT_BEATS)
        self.assertEqual(decoding.power_sums, [0] * ERRORS)
        self.assertEqual(decoding.constant, 1)
        self.assertEqual(decoding.inverse, [0] * ERRORS)
        self.assertEqual(decoding.inverse_plus_x, gf.poly_trim(X, ERRORS))
        self.assertEqual(decoding.tau, key.sqrt_x)
        self.assertTrue(decoding.reject)
        self.assertEqual(decode(key, [0] * CIPHERTEXT_BEATS), decoding)

    def test_invalid_ciphertexts_rejected(self):
        key, _ = key_and_rows(0)
        stream = Stream("test", "invalid")
        for _ in range(3):
            decoding = decode(key, to_beats(stream.bits(SYNDROME_BITS), CIPHERTEXT_BEATS))
            self.assertTrue(decoding.reject)
            self.assertNotEqual(decoding.weight, ERRORS)

    def test_short_error_rejected(self):
        # with fewer than 64 errors sigma gains a factor x^k, so support element 0 turns up as a root
        key, rows = key_and_rows(0)
        self.assertIn(0, key.support)
        stream = Stream("test", "short error")
        for _ in range(3):
            error = random_error(stream)
            error &= error - 1
            decoding = decode(key, ciphertext_frame(rows, error))
            self.assertFalse(decoding.degree_ok)
            self.assertTrue(decoding.reject)

    def test_wrong_key_rejects(self):
        key_0, rows_0 = key_and_rows(0)
        key_1, _ = key_and_rows(1)
        frame = ciphertext_frame(rows_0, random_error(Stream("test", "wrong key")))
        self.assertFalse(decode(key_0, frame).reject)
        self.assertTrue(decode(key_1, frame).reject)

    def test_malformed_frames(self):
        key, rows = key_and_rows(0)
        stream = Stream("test", "malformed")
        error = random_error(stream)
        frame = ciphertext_frame(rows, error)

        long_frame = decode(key, frame + [stream.bits(64) for _ in range(4)])
        self.assertEqual(long_frame.error, error)
        self.assertEqual(long_frame.weight, ERRORS)
        self.assertTrue(long_frame.reject)

        short_frame = decode(key, frame[:7])
        padded = decode(key, frame[:7] + [0] * 5)
        self.assertEqual(short_frame.error, padded.error)
        self.assertTrue(short_frame.malformed)
        self.assertFalse(padded.malformed)
        self.assertTrue(short_frame.reject)


class CaseFileTest(unittest.TestCase):
    def test_files_are_readmemh_text(self):
        for name, words in (("key_0.hex", KEY_WORDS), ("key_1.hex", KEY_WORDS),
                            ("cases_0.hex", None), ("cases_1.hex", None)):
            with open(case_path(name)) as file:
                lines = file.read().splitlines()
            self.assertRegex(lines[0], r"^// generated by python3 model/gen_cases.py")
            for line in lines[1:]:
                self.assertRegex(line, r"^[0-9a-f]{16}$")
            if words:
                self.assertEqual(len(lines) - 1, words)
            else:
                self.assertEqual((len(lines) - 1) % RECORD_WORDS, 0)

    def test_records_match_model(self):
        for index in (0, 1):
            key, _ = key_and_rows(index)
            for number, case in enumerate(read_cases(case_path(f"cases_{index}.hex"))):
                decoding = decode(key, case.frame)
                label = f"cases_{index}.hex record {number}"
                self.assertEqual(case.reject, decoding.reject, label)
                self.assertEqual(case.weight, decoding.weight, label)
                self.assertEqual(case.error_beats, decoding.error_beats(), label)
                self.assertEqual(len(case.error_beats), ERROR_BEATS, label)

    def is_valid(self, rows, case):
        return (len(case.frame) == CIPHERTEXT_BEATS and not case.reject and case.weight == ERRORS
                and encapsulate(rows, from_beats(case.error_beats)) == from_beats(case.frame))

    def test_case_mix(self):
        _, rows_0 = key_and_rows(0)
        _, rows_1 = key_and_rows(1)
        cases_0 = read_cases(case_path("cases_0.hex"))
        cases_1 = read_cases(case_path("cases_1.hex"))

        self.assertGreaterEqual(sum(self.is_valid(rows_0, case) for case in cases_0), 6)
        random_rejects = [case for case in cases_0
                          if len(case.frame) == CIPHERTEXT_BEATS and case.reject and any(case.frame)]
        self.assertGreaterEqual(len(random_rejects), 2)
        self.assertTrue(any(case.frame == [0] * CIPHERTEXT_BEATS for case in cases_0))
        malformed = {len(case.frame) for case in cases_0 if len(case.frame) != CIPHERTEXT_BEATS}
        self.assertLessEqual({1, 13, 16}, malformed)
        self.assertTrue(all(case.reject for case in cases_0 if len(case.frame) != CIPHERTEXT_BEATS))
        self.assertTrue(any(len(case.frame) > CIPHERTEXT_BEATS and case.weight == ERRORS
                            and encapsulate(rows_0, from_beats(case.error_beats))
                            == from_beats(case.frame[:CIPHERTEXT_BEATS]) for case in cases_0))

        self.assertGreaterEqual(sum(self.is_valid(rows_1, case) for case in cases_1), 3)
        foreign = [case for case in cases_1 if case.reject]
        self.assertTrue(any(c.frame == f.frame for c in foreign for f in cases_0 if self.is_valid(rows_0, f)))


if __name__ == "__main__":
    unittest.main()
