"""Self-checks of the reference model and the committed case files."""

import itertools
import pathlib
import random
import unittest

import gen_cases
import jsa_model as model
from jsa_model import MODULUS

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def random_element(rng):
    return tuple(rng.randrange(MODULUS) for _ in range(4))


def random_challenges(rng, bits=model.INDEX_BITS):
    return [(random_element(rng), random_element(rng)) for _ in range(bits)]


def schoolbook(a, b):
    full = [0] * 7
    for i in range(4):
        for j in range(4):
            full[i + j] += a[i] * b[j]
    for degree in (6, 5, 4):
        full[degree - 4] += 3 * full[degree]
    return tuple(c % MODULUS for c in full[:4])


def eq(z, bit):
    return z if bit else tuple((d - c) % MODULUS for c, d in zip(z, model.ONE))


def eq_table(point, bits):
    table = []
    for x in range(1 << bits):
        value = model.ONE
        for k in range(bits):
            value = schoolbook(value, eq(point[k], (x >> k) & 1))
        table.append(value)
    return table


def brute_indicator(h, e, challenges, bits):
    """Direct sum over rows r and indices i of eq(zr,r) eq(zi,i) [i = r + h and i < e]."""
    row_table = eq_table([zr for zr, _ in challenges], bits)
    index_table = eq_table([zi for _, zi in challenges], bits)
    total = model.ZERO
    for r in range(1 << bits):
        for i in range(1 << bits):
            if i == r + h and i < e:
                total = model.add(total, schoolbook(row_table[r], index_table[i]))
    return total


# ARITHMETIC

class TestArithmetic(unittest.TestCase):

    def test_product_against_schoolbook(self):
        rng = random.Random(10)
        edges = [model.ZERO, model.ONE, (MODULUS - 1,) * 4, (0, 0, 0, 1), (MODULUS - 1, 0, 0, 0)]
        cases = [(a, b) for a in edges for b in edges]
        cases += [(random_element(rng), random_element(rng)) for _ in range(3000)]
        for a, b in cases:
            self.assertEqual(model.multiply(a, b), schoolbook(a, b))

    def test_accumulate_against_sum_of_products(self):
        rng = random.Random(11)
        for count in range(6):
            pairs = [(random_element(rng), random_element(rng)) for _ in range(count)]
            expected = model.ZERO
            for a, b in pairs:
                expected = model.add(expected, schoolbook(a, b))
            self.assertEqual(model.accumulate(pairs), expected)

    def test_fold_exact(self):
        result = model.check_fold()
        self.assertLess(result["bound"], 2 * MODULUS)
        self.assertLess(result["worst"], 1 << model.ACC_BITS)

    def test_fold_against_remainder(self):
        rng = random.Random(12)
        for _ in range(20000):
            value = rng.getrandbits(rng.randrange(1, model.ACC_BITS + 1))
            self.assertEqual(model.fold(value), value % MODULUS)

    def test_five_folds_not_enough(self):
        self.assertGreaterEqual(model.fold_bound(folds=5), 2 * MODULUS)
        self.assertNotEqual(model.fold((1 << model.ACC_BITS) - 1, folds=5),
                            ((1 << model.ACC_BITS) - 1) % MODULUS)

    @unittest.expectedFailure
    def test_wrong_fold_constant_detected(self):
        model.check_fold(constant=(1 << 24) + 1, samples=1000)

    def test_accumulator_bound(self):
        """At most five terms reach one state, so a sum stays below 50 (p-1)^2."""
        largest = 0
        for hk, ek in itertools.product((0, 1), repeat=2):
            count = [0] * 4
            for carry, below, a in itertools.product((0, 1), repeat=3):
                b = a ^ hk ^ carry
                next_carry = (a & hk) | (a & carry) | (hk & carry)
                next_below = int(b < ek or (b == ek and below == 1))
                count[2 * next_carry + next_below] += 1
            largest = max(largest, max(count))
        self.assertEqual(largest, 5)
        worst = (MODULUS - 1,) * 4
        model.peak["accumulator"] = 0
        model.accumulate([(worst, worst)] * largest)
        self.assertEqual(model.peak["accumulator"], 50 * (MODULUS - 1) ** 2)
        self.assertLess(model.peak["accumulator"], 1 << model.ACC_BITS)

    def test_weights(self):
        rng = random.Random(13)
        zr, zi = random_element(rng), random_element(rng)
        w = model.weights(zr, zi)
        for a, b in itertools.product((0, 1), repeat=2):
            self.assertEqual(w[2 * a + b], schoolbook(eq(zr, a), eq(zi, b)))


# WALK

class TestWalk(unittest.TestCase):

    def check_against_brute_force(self, bits, pairs, rng):
        challenges = random_challenges(rng, bits)
        bit_weights = model.round_weights(challenges)
        for h, e in pairs:
            with self.subTest(bits=bits, h=h, e=e):
                self.assertEqual(model.indicator(h, e, bit_weights, bits),
                                 brute_indicator(h, e, challenges, bits))

    def test_small_widths_all_heights(self):
        rng = random.Random(20)
        for bits in (2, 3, 4):
            heights = range((1 << bits) + 1)
            self.check_against_brute_force(bits, itertools.product(heights, heights), rng)

    def test_width_five_all_heights(self):
        rng = random.Random(21)
        heights = range(33)
        self.check_against_brute_force(5, itertools.product(heights, heights), rng)

    def test_full_table_and_zero_height(self):
        rng = random.Random(22)
        for bits in (3, 4, 5, model.INDEX_BITS):
            challenges = random_challenges(rng, bits)
            bit_weights = model.round_weights(challenges)
            full = model.ONE
            for zr, zi in challenges:
                full = schoolbook(full, model.add(schoolbook(zr, zi),
                                                  schoolbook(eq(zr, 0), eq(zi, 0))))
            self.assertEqual(model.indicator(0, 1 << bits, bit_weights, bits), full)
            for height in (0, 1, (1 << bits) - 1, 1 << bits, rng.randrange(1 << bits)):
                self.assertEqual(model.indicator(height, height, bit_weights, bits), model.ZERO)

    def test_decreasing_heights_give_zero(self):
        rng = random.Random(23)
        challenges = random_challenges(rng)
        bit_weights = model.round_weights(challenges)
        for _ in range(20):
            e = rng.randrange(model.HEIGHT_LIMIT)
            h = rng.randrange(e + 1, model.HEIGHT_LIMIT + 1)
            self.assertEqual(model.indicator(h, e, bit_weights), model.ZERO)

    def test_boolean_point(self):
        """At a Boolean challenge the walk returns the indicator itself."""
        rng = random.Random(24)
        for trial in range(60):
            r = rng.getrandbits(model.INDEX_BITS)
            h = rng.randrange(model.HEIGHT_LIMIT + 1)
            if trial % 2:
                i = r + h
            else:
                i = rng.getrandbits(model.INDEX_BITS)
            i &= model.HEIGHT_LIMIT - 1
            e = rng.choice([i, i + 1, rng.randrange(model.HEIGHT_LIMIT + 1), model.HEIGHT_LIMIT])
            challenges = [(((r >> k) & 1, 0, 0, 0), ((i >> k) & 1, 0, 0, 0))
                          for k in range(model.INDEX_BITS)]
            expected = model.ONE if i == r + h and i < e else model.ZERO
            self.assertEqual(model.indicator(h, e, model.round_weights(challenges)), expected)

    def test_high_bits_zero_reduce_width(self):
        """Challenges zero above bit B reduce the 28-bit walk to B bits."""
        rng = random.Random(25)
        bits = 4
        challenges = random_challenges(rng, bits)
        wide = challenges + [(model.ZERO, model.ZERO)] * (model.INDEX_BITS - bits)
        bit_weights = model.round_weights(wide)
        for h, e in [(0, 16), (3, 16), (5, 11), (0, 0), (16, 16), (7, 2)]:
            self.assertEqual(model.indicator(h, e, bit_weights),
                             brute_indicator(h, e, challenges, bits))

    def test_heights_out_of_range_refused(self):
        bit_weights = model.round_weights([(model.ZERO, model.ZERO)] * model.INDEX_BITS)
        with self.assertRaises(ValueError):
            model.walk(0, model.HEIGHT_LIMIT + 1, bit_weights)

    def test_round_sum(self):
        rng = random.Random(26)
        challenges = random_challenges(rng)
        heights = [0, 5, 5, 1 << 20, model.HEIGHT_LIMIT]
        values = [random_element(rng) for _ in heights]
        bit_weights = model.round_weights(challenges)
        expected = model.ZERO
        previous = 0
        for height, value in zip(heights, values):
            expected = model.add(expected, schoolbook(value, model.indicator(previous, height, bit_weights)))
            previous = height
        self.assertEqual(model.round_sum(heights, challenges, values), expected)


# PACKING

class TestPacking(unittest.TestCase):

    def test_stream_layout(self):
        self.assertEqual(model.pack_stream((1, 2, 3, 4)), 0x00000004_00000003_00000002_00000001)
        word = model.pack_stream((MODULUS - 1,) * 4)
        self.assertEqual(word, 0x7F000000_7F000000_7F000000_7F000000)
        self.assertTrue(model.stream_canonical(word))
        self.assertFalse(model.stream_canonical(word | 1 << 63))
        self.assertFalse(model.stream_canonical(word + (1 << 96)))
        with self.assertRaises(ValueError):
            model.pack_stream((MODULUS, 0, 0, 0))

    def test_internal_layout(self):
        self.assertEqual(model.pack_internal((1, 0, 0, 0)), 1)
        self.assertEqual(model.pack_internal((0, 1, 0, 0)), 1 << 31)
        self.assertEqual(model.pack_internal((0, 0, 0, MODULUS - 1)), (MODULUS - 1) << 93)
        self.assertEqual(model.pack_heights(1 << 28, 3), (1 << 60) | 3)

    def test_round_trip(self):
        rng = random.Random(30)
        for _ in range(1000):
            element = random_element(rng)
            stream = model.pack_stream(element)
            internal = model.pack_internal(element)
            self.assertLess(internal, 1 << 124)
            self.assertEqual(model.unpack_stream(stream), element)
            self.assertEqual(model.unpack_internal(internal), element)
            self.assertEqual(model.stream_to_internal(stream), internal)
            self.assertEqual(model.internal_to_stream(internal), stream)


# CASE FILES

class TestCaseFiles(unittest.TestCase):

    def test_files_well_formed(self):
        for name in gen_cases.FILES:
            path = CASES / name
            if not path.exists():
                self.skipTest(f"{path} not generated")
            with self.subTest(file=name):
                text = path.read_text()
                self.assertEqual(text.splitlines()[0], gen_cases.HEADER)
                for record in gen_cases.read_cases(text):
                    count = len(record["heights"])
                    self.assertTrue(1 <= count <= 1024)
                    self.assertTrue(all(0 <= t <= model.HEIGHT_LIMIT for t in record["heights"]))
                    for beat in record["challenge"] + record["values"] + [record["expected"]]:
                        self.assertTrue(model.stream_canonical(beat))

    def test_small_files_current(self):
        """Regenerating the small files gives the committed text."""
        for name in ("random.hex", "edge.hex", "maxval.hex"):
            path = CASES / name
            if not path.exists():
                self.skipTest(f"{path} not generated")
            with self.subTest(file=name):
                self.assertEqual(gen_cases.format_cases(gen_cases.FILES[name]()), path.read_text())

    def test_expected_sums(self):
        """Recompute the expected sums of every record up to 64 columns."""
        for name in gen_cases.FILES:
            path = CASES / name
            if not path.exists():
                continue
            for record in gen_cases.read_cases(path.read_text()):
                if len(record["heights"]) > 64:
                    continue
                beats = [model.unpack_stream(word) for word in record["challenge"]]
                challenges = list(zip(beats[0::2], beats[1::2]))
                values = [model.unpack_stream(word) for word in record["values"]]
                expected = model.round_sum(record["heights"], challenges, values)
                self.assertEqual(model.pack_stream(expected), record["expected"])


if __name__ == "__main__":
    unittest.main()
