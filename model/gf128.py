#!/usr/bin/env python3
# GF(2^128) tweak reference

import random
import sys

WIDTH = 128
FULL = (1 << WIDTH) - 1
REDUCTION = 0x87
DIGIT_WIDTHS = (24, 32, 43, 64)


def carryless_multiply(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def reduce(value):
    # Clear bits above 127 from the top, one bit at a time
    for bit in range(value.bit_length() - 1, WIDTH - 1, -1):
        if (value >> bit) & 1:
            value ^= (REDUCTION | (1 << WIDTH)) << (bit - WIDTH)
    return value


def multiply(a, b):
    return reduce(carryless_multiply(a, b))


def times_x(value):
    shifted = (value << 1) & FULL
    if value >> (WIDTH - 1):
        shifted ^= REDUCTION
    return shifted


def fold(carry):
    # Multiply the carry digit by x^128 = x^7 + x^2 + x + 1
    return carry ^ (carry << 1) ^ (carry << 2) ^ (carry << 7)


def digit_step(product, multiplicand, digit, digit_width):
    wide = (product << digit_width) ^ carryless_multiply(multiplicand, digit)
    carry = wide >> WIDTH
    return (wide & FULL) ^ fold(carry)


def multiply_digit_serial(multiplicand, multiplier, digit_width, trace=None):
    steps = -(-WIDTH // digit_width)
    padded = steps * digit_width
    digit_mask = (1 << digit_width) - 1
    product = 0

    # Walk the digits from the most significant end
    for step in range(steps):
        shift = padded - digit_width * (step + 1)
        digit = (multiplier >> shift) & digit_mask
        product = digit_step(product, multiplicand, digit, digit_width)
        if trace is not None:
            trace.append(product)
    return product


def pack_tweak(keyid, address, slice_number, unit):
    assert 0 <= keyid < 1 << 8
    assert 0 <= address < 1 << 31
    assert 0 <= slice_number < 1 << 2
    assert 0 <= unit < 1 << 3
    return (keyid << 2) | (address << 10) | (slice_number << 41) | (unit << 43)


def block_masks(key, keyid, address, slice_number, unit, digit_width=32):
    tweak = pack_tweak(keyid, address, slice_number, unit)
    base = multiply_digit_serial(key, tweak, digit_width)
    key_x = times_x(key)
    return [base, base ^ key, base ^ key_x, base ^ key ^ key_x]


def mask_data(masks):
    data = 0
    for block, mask in enumerate(masks):
        data |= mask << (WIDTH * block)
    return data


def tag_mapping(address, tag_base, key_valid):
    tag_line = (tag_base << 28) | (address >> 3)
    slot = address & 7
    refused = (not key_valid) or (address >> 28) == tag_base
    return tag_line, slot, refused


def pack_slot(keyid, mac):
    assert 0 <= keyid < 1 << 8
    assert 0 <= mac < 1 << 56
    return (keyid << 56) | mac


def unpack_slot(slot_value):
    return slot_value >> 56, slot_value & ((1 << 56) - 1)


def check(condition, message):
    if not condition:
        print(f"FAIL: {message}")
        sys.exit(1)


def self_test(rounds=2000, seed=1):
    generator = random.Random(seed)

    # Check the field against known products
    check(multiply(1 << 127, 2) == REDUCTION, "x^127 * x")
    check(multiply(1 << 64, 1 << 64) == REDUCTION, "x^64 * x^64")
    print("field constants: ok")

    # Compare the digit-serial emulation with the bitwise product
    operands = [(FULL, FULL), (1 << 127, FULL), (FULL, 1), (0, FULL)]
    operands += [(generator.getrandbits(WIDTH), generator.getrandbits(WIDTH)) for _ in range(rounds)]
    for digit_width in DIGIT_WIDTHS:
        for a, b in operands:
            expected = multiply(a, b)
            got = multiply_digit_serial(a, b, digit_width)
            check(got == expected, f"D={digit_width} a={a:032x} b={b:032x} got {got:032x} want {expected:032x}")
        print(f"digit-serial D={digit_width}: {len(operands)} products ok")

    # Check the masks against direct products
    for _ in range(rounds):
        key = generator.getrandbits(WIDTH)
        keyid = generator.getrandbits(8)
        address = generator.getrandbits(31)
        slice_number = generator.getrandbits(2)
        unit = generator.getrandbits(3)
        tweak = pack_tweak(keyid, address, slice_number, unit)
        masks = block_masks(key, keyid, address, slice_number, unit)
        for block in range(4):
            check(masks[block] == multiply(key, tweak ^ block), f"mask {block} key={key:032x} tweak={tweak:032x}")
    print(f"mask linearity: {rounds} requests ok")

    # Check that slice and unit numbers separate equal addresses
    for _ in range(rounds):
        key = generator.getrandbits(WIDTH) | 1
        keyid = generator.getrandbits(8)
        address = generator.getrandbits(31)
        slice_a, slice_b = generator.sample(range(4), 2)
        unit_a, unit_b = generator.sample(range(8), 2)
        unit = generator.getrandbits(3)
        slice_number = generator.getrandbits(2)
        check(block_masks(key, keyid, address, slice_a, unit) != block_masks(key, keyid, address, slice_b, unit),
              f"slices {slice_a} and {slice_b} share masks")
        check(block_masks(key, keyid, address, slice_number, unit_a) != block_masks(key, keyid, address, slice_number, unit_b),
              f"units {unit_a} and {unit_b} share masks")
    print(f"slice and unit separation: {rounds} addresses ok")

    # Check the tweak layout and tag mapping
    check(pack_tweak(0xFF, 0, 0, 0) == 0x3FC, "keyid field")
    check(pack_tweak(0, (1 << 31) - 1, 0, 0) == ((1 << 31) - 1) << 10, "address field")
    check(pack_tweak(0, 0, 3, 7) == (0x1F << 41), "slice and unit fields")
    check(tag_mapping(0x7654321, 7, True) == ((7 << 28) | (0x7654321 >> 3), 1, False), "tag line and slot")
    check(tag_mapping(7 << 28, 7, True)[2], "tag region refused")
    check(tag_mapping(0, 7, False)[2], "invalid KeyID refused")
    check(unpack_slot(pack_slot(0xA5, 0x123456789ABCDE)) == (0xA5, 0x123456789ABCDE), "slot packing")
    print("tweak layout and tag mapping: ok")

    print("PASS gf128 self-test")


if __name__ == "__main__":
    self_test()
