#!/usr/bin/env python3
"""Check that the BIST signature polynomial is primitive over GF(2)."""

import argparse
import sys

# x^32 + x^22 + x^2 + x + 1, bit i holds the coefficient of x^i
SIGNATURE_POLYNOMIAL = (1 << 32) | (1 << 22) | (1 << 2) | (1 << 1) | 1


def degree(value):
    return value.bit_length() - 1


def reduce(value, polynomial):
    n = degree(polynomial)
    while value and degree(value) >= n:
        value ^= polynomial << (degree(value) - n)
    return value


def multiply(a, b, polynomial):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return reduce(product, polynomial)


def power_of_x(exponent, polynomial):
    result = 1
    base = reduce(0b10, polynomial)
    while exponent:
        if exponent & 1:
            result = multiply(result, base, polynomial)
        base = multiply(base, base, polynomial)
        exponent >>= 1
    return result


def x_to_two_to_the(count, polynomial):
    value = reduce(0b10, polynomial)
    for _ in range(count):
        value = multiply(value, value, polynomial)
    return value


def gcd(a, b):
    while b:
        a, b = b, reduce(a, b)
    return a


def prime_factors(number):
    factors = []
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            factors.append(divisor)
            while number % divisor == 0:
                number //= divisor
        divisor += 1
    if number > 1:
        factors.append(number)
    return factors


def is_irreducible(polynomial):
    # Rabin's test: x^(2^n) = x mod f, and x^(2^(n/q)) - x is coprime to f for every
    # prime q dividing n
    n = degree(polynomial)
    if x_to_two_to_the(n, polynomial) != reduce(0b10, polynomial):
        return False
    for q in prime_factors(n):
        if gcd(x_to_two_to_the(n // q, polynomial) ^ 0b10, polynomial) != 1:
            return False
    return True


def has_full_order(polynomial):
    order = (1 << degree(polynomial)) - 1
    if power_of_x(order, polynomial) != 1:
        return False
    return all(power_of_x(order // p, polynomial) != 1 for p in prime_factors(order))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--poly", type=lambda text: int(text, 0), default=SIGNATURE_POLYNOMIAL,
                        help="polynomial with bit i the coefficient of x^i, x^n term included")
    args = parser.parse_args()
    polynomial = args.poly

    n = degree(polynomial)
    if n < 2 or not polynomial & 1:
        print(f"FAIL: {polynomial:#x} has degree {n} or no constant term")
        return 1

    order = (1 << n) - 1
    factors = prime_factors(order)
    print(f"polynomial {polynomial:#x}, degree {n}")
    print(f"prime factors of 2^{n} - 1 = {order}: " + ", ".join(str(p) for p in factors))

    irreducible = is_irreducible(polynomial)
    full_order = has_full_order(polynomial)
    print(f"irreducible: {irreducible}")
    print(f"x has order 2^{n} - 1: {full_order}")

    if irreducible and full_order:
        print("PASS: primitive")
        return 0
    print("FAIL: not primitive")
    return 1


if __name__ == "__main__":
    sys.exit(main())
