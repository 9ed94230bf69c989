#!/usr/bin/env python3
"""Log-likelihood increment tables of the sequential test."""
import numpy as np

SIGNAL_POWER = 4.0
L5_POWERS = 40
INDEX_COUNT = 64
GRID_POINTS = 400001
GRID_END = 40.0


def interval_probabilities(pdf, grid):
    # Interval i holds powers from i/4 to (i+1)/4, the last one up to the grid end.
    index = np.minimum(INDEX_COUNT - 1, np.floor(grid * 4).astype(int))
    return np.bincount(index, weights=pdf, minlength=INDEX_COUNT)


def increments(noise_pdf, signal_pdf, grid):
    noise = interval_probabilities(noise_pdf, grid)
    signal = interval_probabilities(signal_pdf, grid)
    table = np.clip(np.round(8 * np.log(signal / noise)), -127, 127).astype(int)
    return table, noise / noise.sum(), signal / signal.sum()


def derive():
    grid = np.linspace(0.0, GRID_END, GRID_POINTS)
    step = grid[1] - grid[0]

    # one bin: exponential noise of mean 1, signal of normalized power 4
    noise_pdf = np.exp(-grid)
    signal_pdf = np.exp(-(grid + SIGNAL_POWER)) * np.i0(2 * np.sqrt(SIGNAL_POWER * grid))
    l1 = increments(noise_pdf, signal_pdf, grid)

    # largest of 40 powers, one of them holding the signal
    noise_cdf = 1 - np.exp(-grid)
    signal_cdf = np.concatenate(([0.0], np.cumsum((signal_pdf[1:] + signal_pdf[:-1]) / 2 * step)))
    others = L5_POWERS - 1
    max_noise_pdf = L5_POWERS * noise_cdf ** others * noise_pdf
    max_signal_pdf = (noise_cdf ** others * signal_pdf
                      + others * signal_cdf * noise_cdf ** (others - 1) * noise_pdf)
    l5 = increments(max_noise_pdf, max_signal_pdf, grid)
    return l1, l5


_derived = derive()
L1_TABLE = tuple(int(x) for x in _derived[0][0])
L5_TABLE = tuple(int(x) for x in _derived[1][0])


def main():
    for name, (table, noise, signal) in zip(("L1", "L5"), _derived):
        print(f"{name}: {' '.join(str(x) for x in table)}")
        print(f"    mean under noise {np.dot(noise, table):+.1f}, "
              f"with the design signal {np.dot(signal, table):+.1f}")


if __name__ == "__main__":
    main()
