"""Bit-exact reference model of the jagged sumcheck assist."""

import random

MODULUS = (1 << 31) - (1 << 24) + 1
COEF_BITS = 31
COEF_MASK = (1 << COEF_BITS) - 1
LANE_BITS = 32
ACC_BITS = 68
FOLD_CONSTANT = (1 << 24) - 1
FOLDS = 6
NONRESIDUE = 3
INDEX_BITS = 28
HEIGHT_LIMIT = 1 << INDEX_BITS
CHALLENGE_BEATS = 2 * INDEX_BITS

ZERO = (0, 0, 0, 0)
ONE = (1, 0, 0, 0)

# Largest unreduced sum seen by accumulate(), for the generator's figures.
peak = {"accumulator": 0}


# FOLD

def fold(value, constant=FOLD_CONSTANT, folds=FOLDS):
    """Reduce a 68-bit unreduced sum as the hardware does."""
    if not 0 <= value < 1 << ACC_BITS:
        raise ValueError("fold input outside 68 bits")
    for _ in range(folds):
        value = (value & COEF_MASK) + (value >> COEF_BITS) * constant
    if value >= MODULUS:
        value -= MODULUS
    return value


def fold_bound(constant=FOLD_CONSTANT, folds=FOLDS, bits=ACC_BITS):
    """Upper bound of the folded sum for any input below 2^bits."""
    bound = (1 << bits) - 1
    for _ in range(folds):
        bound = COEF_MASK + (bound >> COEF_BITS) * constant
    return bound


def check_fold(constant=FOLD_CONSTANT, folds=FOLDS, samples=20000, seed=1):
    """Show the fold exact: bound, worst case 50 (p-1)^2 and random 68-bit inputs."""
    if (1 << COEF_BITS) % MODULUS != constant % MODULUS:
        raise AssertionError("fold constant is not 2^31 mod p")
    bound = fold_bound(constant, folds)
    if bound >= 2 * MODULUS:
        raise AssertionError(f"after {folds} folds the sum can reach {bound:#x}, 2p or more")
    worst = 50 * (MODULUS - 1) ** 2
    rng = random.Random(seed)
    inputs = [0, MODULUS - 1, MODULUS, 2 * MODULUS - 1, worst, (1 << ACC_BITS) - 1]
    inputs += [rng.getrandbits(ACC_BITS) for _ in range(samples)]
    inputs += [rng.randrange((1 << ACC_BITS) // MODULUS) * MODULUS + offset
               for offset in (0, 1, MODULUS - 1) for _ in range(100)]
    for value in inputs:
        if fold(value, constant, folds) != value % MODULUS:
            raise AssertionError(f"fold({value:#x}) differs from value mod p")
    return {"bound": bound, "worst": worst, "inputs": len(inputs)}


# EXTENSION FIELD

def add(a, b):
    return tuple((x + y) % MODULUS for x, y in zip(a, b))


def sub(a, b):
    return tuple((x - y) % MODULUS for x, y in zip(a, b))


def accumulate(pairs, constant=FOLD_CONSTANT):
    """Sum of extension products, product scanning with interleaved x^4 = 3."""
    result = []
    for j in range(4):
        total = 0
        for a, b in pairs:
            for i in range(j + 1):
                total += a[i] * b[j - i]
            for i in range(j + 1, 4):
                total += NONRESIDUE * a[i] * b[j + 4 - i]
        peak["accumulator"] = max(peak["accumulator"], total)
        result.append(fold(total, constant))
    return tuple(result)


def multiply(a, b):
    return accumulate([(a, b)])


# WALK

def weights(zr, zi):
    """Transition weights of one bit, index {a,b}: w00, w01, w10, w11."""
    both = multiply(zr, zi)
    row_only = sub(zr, both)
    index_only = sub(zi, both)
    neither = add(sub(sub(ONE, zr), zi), both)
    return (neither, index_only, row_only, both)


def round_weights(challenges):
    return [weights(zr, zi) for zr, zi in challenges]


def walk(h, e, bit_weights, bits=INDEX_BITS):
    """Final states S(c,l), index 2c + l, after the steps over bits 0..bits-1."""
    if not (0 <= h <= 1 << bits and 0 <= e <= 1 << bits):
        raise ValueError("height outside 0..2^bits")
    states = [ONE, ZERO, ZERO, ZERO]
    for k in range(bits):
        hk = (h >> k) & 1
        ek = (e >> k) & 1
        terms = [[], [], [], []]
        for carry in (0, 1):
            for below in (0, 1):
                for a in (0, 1):
                    b = a ^ hk ^ carry
                    next_carry = (a & hk) | (a & carry) | (hk & carry)
                    next_below = int(b < ek or (b == ek and below == 1))
                    terms[2 * next_carry + next_below].append(
                        (states[2 * carry + below], bit_weights[k][2 * a + b]))
        states = [accumulate(destination) for destination in terms]
    return states


def indicator(h, e, bit_weights, bits=INDEX_BITS):
    """Jagged indicator of the column with h = t(y-1), e = t(y)."""
    states = walk(h, e, bit_weights, bits)
    if (h >> bits) & 1:
        return ZERO
    if (e >> bits) & 1:
        return add(states[1], states[0])
    return states[1]


def column_results(heights, challenges, values):
    bit_weights = round_weights(challenges)
    results = []
    previous = 0
    for height, value in zip(heights, values):
        results.append(multiply(value, indicator(previous, height, bit_weights)))
        previous = height
    return results


def round_sum(heights, challenges, values):
    """Sum over columns of v_y times the indicator, mod p per coefficient."""
    if len(heights) != len(values) or len(challenges) != INDEX_BITS:
        raise ValueError("heights, values and challenges do not match")
    total = ZERO
    for result in column_results(heights, challenges, values):
        total = add(total, result)
    return total


# PACKING

def pack_stream(element):
    """128-bit stream word, coefficient j in bits [32j+31:32j], bit 32j+31 zero."""
    word = 0
    for j, coefficient in enumerate(element):
        if not 0 <= coefficient < MODULUS:
            raise ValueError("coefficient not canonical")
        word |= coefficient << (LANE_BITS * j)
    return word


def unpack_stream(word):
    """Four 32-bit lanes of a stream word, unchecked."""
    return tuple((word >> (LANE_BITS * j)) & 0xFFFFFFFF for j in range(4))


def stream_canonical(word):
    """Every lane has bit 31 clear and is below p."""
    return 0 <= word < 1 << 128 and all(lane < MODULUS for lane in unpack_stream(word))


def pack_internal(element):
    """124-bit datapath word, coefficient j in bits [31j+30:31j]."""
    word = 0
    for j, coefficient in enumerate(element):
        if not 0 <= coefficient < MODULUS:
            raise ValueError("coefficient not canonical")
        word |= coefficient << (COEF_BITS * j)
    return word


def unpack_internal(word):
    return tuple((word >> (COEF_BITS * j)) & COEF_MASK for j in range(4))


def stream_to_internal(word):
    if not stream_canonical(word):
        raise ValueError("stream word not canonical")
    return pack_internal(unpack_stream(word))


def internal_to_stream(word):
    return pack_stream(unpack_internal(word))


def pack_heights(h, e):
    """OP_HEIGHTS operand, t(y-1) in bits [60:32], t(y) in bits [28:0]."""
    return (h << 32) | e


def challenge_beats(challenges):
    """Stream beats of the challenge, zr_k then zi_k."""
    beats = []
    for zr, zi in challenges:
        beats += [pack_stream(zr), pack_stream(zi)]
    return beats
