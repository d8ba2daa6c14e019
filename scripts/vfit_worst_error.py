#!/usr/bin/env python3
# ==============================================================================
# vfit_worst_error.py
# Worst V-fit error on a one-pixel ramp edge
# ==============================================================================

"""Usage: vfit_worst_error.py [N ...]

Prints, for each correlation window N (6, 8 and 12 unless given), the worst
and the mean error of the sub-pixel V fit of the Mayapple-CAC specification,
sections 5.1 to 5.4, on one edge of a one-pixel ramp from level 120 to 880.
True shifts run from -1.5 to +1.5 pixels in steps of 0.01, each at 64
sub-pixel phases of the edge. Sites whose minimum lies at +-2 are dropped,
as in the design."""

import math
import sys

LOW = 120
HIGH = 880
PHASES = 64
ORDER = (0, -1, 1, -2, 2)


def level(x, edge):
    ramp = min(1.0, max(0.0, x - edge + 0.5))
    return round(LOW + (HIGH - LOW) * ramp)


def measure(window, edge, shift):
    half = window // 2

    # Site at the largest horizontal gradient, lowest x on a tie
    columns = range(-6, 7)
    gradient = {x: abs(level(x + 1, edge) - level(x - 1, edge)) for x in columns}
    best = max(gradient.values())
    site = min(x for x in columns if gradient[x] == best)

    # Zero-mean SAD over the five shifts
    cost = {}
    for s in range(-2, 3):
        difference = [level(site - half + i + s, edge + shift) - level(site - half + i, edge)
                      for i in range(window)]
        total = sum(difference)
        cost[s] = sum(abs(window * d - total) for d in difference)
    minimum = min(ORDER, key=lambda s: (cost[s], ORDER.index(s)))
    if abs(minimum) == 2:
        return None

    # Symmetric V fit in sixteenths
    left, centre, right = cost[minimum - 1], cost[minimum], cost[minimum + 1]
    numerator = left - right
    denominator = max(left, right) - centre
    fraction = 0
    if denominator:
        fraction = int(math.copysign((16 * abs(numerator) + denominator) // (2 * denominator), numerator))
    return (16 * minimum + fraction) / 16


def main():
    windows = [int(arg) for arg in sys.argv[1:]] or [6, 8, 12]
    for window in windows:
        worst = 0.0
        worst_shift = 0.0
        means = []
        for step in range(-150, 151):
            shift = step / 100
            errors = []
            for phase in range(PHASES):
                measured = measure(window, phase / PHASES, shift)
                if measured is not None:
                    errors.append(measured - shift)
            if not errors:
                continue
            largest = max(abs(error) for error in errors)
            if largest > worst:
                worst = largest
                worst_shift = shift
            means.append(abs(sum(errors) / len(errors)))
        print(f"N = {window:2d}: worst {worst:.3f} pixel at a shift of {worst_shift:+.2f}, "
              f"mean over phases at most {max(means):.3f}, on average {sum(means) / len(means):.3f}")


if __name__ == "__main__":
    main()
