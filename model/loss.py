#!/usr/bin/env python3
"""Loss of the fixed-point receiver against the floating-point MMSE, with saturation counts."""

import argparse
import collections
import multiprocessing
import sys

import numpy as np

import pucch_model as model
import reference
import scenario

SNR_POINTS = (0, 5, 10, 15, 20, 25, 30)
SPREADING = (2, 4)
USER_COUNTS = (1, 2, 3, 4)

# Where the review allows no saturation at all
REORDER_INPUT = "o"


def run_cell(arguments):
    """EVM sums and saturation counts of one spreading factor, user count and SNR."""
    spreading, users, snr_db, prbs, seed = arguments
    rng = np.random.default_rng(seed)
    model.reset_counts()
    sums = collections.Counter()
    clipped = 0
    peak = 0.0
    for _ in range(prbs):
        prb = scenario.make_prb(rng, 0, (1 << users) - 1, spreading, snr_db=snr_db)
        clipped += prb.clipped
        traces = []
        fixed = reference.to_complex(model.process_prb(prb.re, prb.ce, prb.mask, prb.loading, traces))
        exact_filter = reference.filter_prb(prb.re, prb.ce, prb.mask, prb.loading)
        exact = np.stack([reference.idft12(part) for part in exact_filter])
        sent = prb.symbols.transpose(1, 2, 0)
        active = list(range(users))

        # filter output, the reorder-buffer input
        filtered = np.array([trace["o"] for trace in traces], dtype=float)
        peak = max(peak, np.max(np.abs(filtered)) / 2**13)
        filtered = (filtered[..., 0] + 1j * filtered[..., 1]) / 2**13
        exact_filter = exact_filter.reshape(model.RE_PER_PRB, model.USERS)
        sums["filter signal"] += np.sum(np.abs(exact_filter[:, active]) ** 2)
        sums["filter difference"] += np.sum(np.abs(filtered[:, active] - exact_filter[:, active]) ** 2)

        # time samples after de-precoding
        sums["signal"] += np.sum(np.abs(sent[..., active]) ** 2)
        sums["fixed"] += np.sum(np.abs(fixed[..., active] - sent[..., active]) ** 2)
        sums["float"] += np.sum(np.abs(exact[..., active] - sent[..., active]) ** 2)
        sums["difference"] += np.sum(np.abs(fixed[..., active] - exact[..., active]) ** 2)
        sums["samples"] += 2 * fixed[..., active].size
    sums["peak"] = peak
    return (spreading, users, snr_db), sums, dict(model.counts), clipped


def decibels(ratio):
    return 10 * np.log10(ratio) if ratio > 0 else float("inf")


def print_table(title, cells, value, snr_points):
    print(title)
    print()
    header = "SF  users  " + "  ".join("%6g" % snr for snr in snr_points)
    print(header)
    print("-" * len(header))
    for spreading in SPREADING:
        for users in USER_COUNTS:
            row = [value(cells[(spreading, users, snr)]) for snr in snr_points]
            print("%2d  %5d  " % (spreading, users) + "  ".join(row))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prbs", type=int, default=12, help="PRBs per cell")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--snr", type=float, nargs="+", default=SNR_POINTS, help="SNR points in dB")
    parser.add_argument("--seed", type=int, default=1000, help="seed of the first cell")
    arguments = parser.parse_args()
    snr_points = tuple(arguments.snr)

    work = []
    seed = arguments.seed
    for spreading in SPREADING:
        for users in USER_COUNTS:
            for snr in snr_points:
                work.append((spreading, users, snr, arguments.prbs, seed))
                seed += 1
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_cell, work)

    cells = {}
    saturations = collections.Counter()
    reorder_saturations = collections.Counter()
    clipped = 0
    for key, sums, counts, cell_clipped in results:
        cells[key] = (sums, counts)
        saturations.update(counts)
        reorder_saturations[key] = counts.get(REORDER_INPUT, 0)
        clipped += cell_clipped

    print("Fixed-point model against the float MMSE, %d PRBs per cell, SNR in dB per antenna"
          % arguments.prbs)
    print()
    tables = (
        ("Output SNR of the float MMSE against the sent symbols (dB)",
         lambda cell: "%6.2f" % decibels(cell[0]["signal"] / cell[0]["float"])),
        ("Loss of the fixed-point output against float (dB, positive is worse)",
         lambda cell: "%6.3f" % decibels(cell[0]["fixed"] / cell[0]["float"])),
        ("Filter output error against float, before the IDFT (dB below signal)",
         lambda cell: "%6.1f" % decibels(cell[0]["filter signal"] / cell[0]["filter difference"])),
        ("Largest filter output part (Q3.13 saturates at 4)",
         lambda cell: "%6.2f" % cell[0]["peak"]),
        ("Output error against float, after the IDFT (dB below signal)",
         lambda cell: "%6.1f" % decibels(cell[0]["signal"] / cell[0]["difference"])),
        ("Output samples clipped to Q1.15 after the IDFT (per cent of I and Q values)",
         lambda cell: "%6.2f" % (100.0 * cell[1].get("idft", 0) / cell[0]["samples"])),
    )
    for title, value in tables:
        print_table(title, cells, value, snr_points)

    print("Saturations over all cells by site: %s" % (dict(saturations) or "none"))
    print("Largest filter output part: %.2f" % max(cell[0]["peak"] for cell in cells.values()))
    print("Input samples clipped to Q1.15: %d" % clipped)
    bad = sum(reorder_saturations.values())
    print("Saturations at the reorder-buffer input: %d" % bad)
    if bad or clipped:
        print("FAIL: the reorder-buffer input or the inputs saturated")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
