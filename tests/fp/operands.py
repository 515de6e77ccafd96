"""FP32 test operands"""

import random

# Special patterns
SPECIAL_VALUES = [
    0x00000000, 0x80000000,
    0x00000001, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3F7FFFFF, 0x3FFFFFFF,
    0x40000000, 0x3F000000, 0x33800000, 0xB3800000, 0x34000000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0x7E800000,
    0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF, 0x7FBFFFFF,
]


def random_fraction(rng):
    # Favour patterns with long runs, so rounding ties and carries occur often
    choice = rng.randrange(6)
    if choice == 0:
        return 0
    if choice == 1:
        return 0x7FFFFF
    if choice == 2:
        return rng.getrandbits(23) & ~((1 << rng.randrange(23)) - 1)
    if choice == 3:
        return rng.getrandbits(23) | ((1 << rng.randrange(23)) - 1)
    return rng.getrandbits(23)


def random_exponent(rng, centre, spread):
    exponent = centre + rng.randint(-spread, spread)
    return min(max(exponent, 1), 254)


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


def random_operand(rng, centre=127, spread=20):
    # Mix specials, the full exponent range and a band around centre
    choice = rng.randrange(100)
    if choice < 4:
        return rng.choice(SPECIAL_VALUES)
    if choice < 6:
        return pack(rng.getrandbits(1), 0, rng.getrandbits(23))
    if choice < 20:
        return pack(rng.getrandbits(1), rng.randint(1, 254), random_fraction(rng))
    return pack(rng.getrandbits(1), random_exponent(rng, centre, spread), random_fraction(rng))


def near_product(rng, a, b, model):
    # Return an addend close to -a*b, so the sum cancels
    product = model.mul(a, b)
    exponent = (product >> 23) & 0xFF
    if exponent in (0, 255):
        return random_operand(rng)
    offset = rng.randint(-3, 3)
    fraction = (product & 0x7FFFFF) + offset
    if fraction < 0 or fraction > 0x7FFFFF:
        fraction = product & 0x7FFFFF
    return pack(1 - (product >> 31), exponent, fraction)


def fma_operands(rng, model):
    a = random_operand(rng)
    b = random_operand(rng)
    exponent_a = (a >> 23) & 0xFF
    exponent_b = (b >> 23) & 0xFF
    choice = rng.randrange(10)

    # Pick c near a*b, around it, or anywhere
    if choice < 3:
        c = near_product(rng, a, b, model)
    elif choice < 8:
        centre = exponent_a + exponent_b - 127
        c = random_operand(rng, centre=min(max(centre, 1), 254), spread=30)
    else:
        c = random_operand(rng)
    return a, b, c


def add_operands(rng, model):
    a = random_operand(rng)
    exponent_a = (a >> 23) & 0xFF
    choice = rng.randrange(10)

    # Pick c near -a, around it, or anywhere
    if choice < 3:
        c = near_product(rng, a, model.ONE, model)
    elif choice < 8:
        c = random_operand(rng, centre=min(max(exponent_a, 1), 254), spread=30)
    else:
        c = random_operand(rng)
    return a, c


def div_operands(rng, model):
    a = random_operand(rng)
    choice = rng.randrange(10)

    # Pick b with a similar significand, around a, or anywhere
    if choice < 2:
        b = (a & 0x807FFFFF) | (random_exponent(rng, 127, 60) << 23)
        b ^= rng.randrange(4)
    elif choice < 8:
        b = random_operand(rng, centre=min(max((a >> 23) & 0xFF, 1), 254), spread=40)
    else:
        b = random_operand(rng)
    return a, b
