#!/usr/bin/env python3
import argparse
import os
import time

from decode import CIPHERTEXT_BEATS, decode
from encap import encapsulate, random_error, to_beats
from hexfiles import case_words, write_words
from keygen import CODE_LENGTH, ERRORS, SYNDROME_BITS, generate_key, key_words
from prng import Stream

COMMAND = "python3 model/gen_cases.py"
KEY_SEEDS = (1, 3)
CASE_SEED = 5
DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def random_beats(stream, count):
    return [stream.bits(64) for _ in range(count)]


def error_with_position(stream, position):
    others = stream.sample(CODE_LENGTH - 1, ERRORS - 1)
    positions = [p + (p >= position) for p in others] + [position]
    return sum(1 << p for p in positions)


def valid_frame(rows, error):
    return to_beats(encapsulate(rows, error), CIPHERTEXT_BEATS)


def key_0_frames(key, rows):
    stream = Stream("cases", CASE_SEED, 0)
    frames = []
    for index in range(5):
        frames.append((f"valid {index}", valid_frame(rows, random_error(stream))))
    if 0 in key.support:
        error = error_with_position(stream, key.support.index(0))
        frames.append(("valid, one error at the position of support element 0", valid_frame(rows, error)))
    else:
        frames.append(("valid 5", valid_frame(rows, random_error(stream))))
    for index in range(2):
        frames.append((f"invalid {index}", to_beats(stream.bits(SYNDROME_BITS), CIPHERTEXT_BEATS)))
    frames.append(("tlast on beat 1", random_beats(stream, 1)))
    frames.append(("tlast on beat 13, valid first 12 beats",
                   valid_frame(rows, random_error(stream)) + random_beats(stream, 1)))
    frames.append(("tlast on beat 16", random_beats(stream, 16)))
    frames.append(("tlast on beat 11, first 11 beats of a valid ciphertext",
                   valid_frame(rows, random_error(stream))[:11]))
    frames.append(("zero ciphertext", [0] * CIPHERTEXT_BEATS))
    frames.append(("error of weight 63", valid_frame(rows, random_error(stream, ERRORS - 1))))
    return frames


def key_1_frames(rows, foreign_frame):
    stream = Stream("cases", CASE_SEED, 1)
    frames = []
    for index in range(3):
        frames.append((f"valid {index}", valid_frame(rows, random_error(stream))))
    frames.append(("valid under key 0", foreign_frame))
    return frames


def write_cases(path, key, frames):
    words = []
    for name, frame in frames:
        decoding = decode(key, frame)
        words += case_words(frame, decoding)
        print(f"  {name}: {len(frame)} beats, weight {decoding.weight}, reject {int(decoding.reject)}")
    write_words(path, words, COMMAND)


def main():
    parser = argparse.ArgumentParser(description="Write the decoder test keys and cases.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="output folder (default tests/cases)")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    start = time.time()

    keys = []
    for index, seed in enumerate(KEY_SEEDS):
        key, rows, attempt = generate_key(seed)
        keys.append((key, rows))
        write_words(os.path.join(args.output, f"key_{index}.hex"), key_words(key), COMMAND)
        print(f"key_{index}.hex: seed {seed}, attempt {attempt}, {time.time() - start:.1f} s")

    frames_0 = key_0_frames(*keys[0])
    print("cases_0.hex:")
    write_cases(os.path.join(args.output, "cases_0.hex"), keys[0][0], frames_0)
    print("cases_1.hex:")
    write_cases(os.path.join(args.output, "cases_1.hex"), keys[1][0], key_1_frames(keys[1][1], frames_0[0][1]))
    print(f"done in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
