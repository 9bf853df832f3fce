#!/usr/bin/env python3
"""Nearly dependent users with no loading over many REs: the model against the float MMSE.

Each construction is one of model-check's, drawn for many more REs. For the
users outside the dependent users it gives the largest part of
``o - float`` (Q3.13 LSB), how many REs have a part over a threshold, how
far the float MMSE moves when only the channel is rounded to Q2.14 (the
interpolated ``h`` that the design works on), and in the REs over the
threshold how far the design and the float MMSE lie from the sent symbols.
Any saturation of ``L`` and any clipped received part is counted. The REs
are drawn in fixed chunks, each with its own seed, so the figures do not
depend on the number of processes.
"""

import argparse
import multiprocessing
import sys

import numpy as np

import check
import pucch_model as model
import reference
import scenario

CHUNK = 5000
SEED = 41
POWERS_2_TO_4096 = tuple(2**n for n in range(1, 13))
POWERS_2_TO_1024 = tuple(2**n for n in range(1, 11))

# name: (description, default RE count)
CONSTRUCTIONS = {
    "pairs": ("pair at every ordered position, ratio and extra part as model-check's", 2000000),
    "real-pairs": ("pair at every ordered position, real ratio 2 to 4096, extra 4 LSB", 2000000),
    "three": ("three users on one direction, ratios powers of two 2 to 1024", 2000000),
    "four": ("four users on one direction, ratios powers of two 2 to 1024", 500000),
    "two-pairs": ("two pairs, ratios powers of two 2 to 1024", 500000),
}


# Three REs of these constructions found beyond the sample below, each with
# the dependent users, the estimates e[u][a] and the received y[a] (Q1.15)
DIRECTED = (
    ("pair of users 2 and 3 at ratio 128", (2, 3),
     ("-894-987j -11-8177j 2368-1050j -1026-9411j 1375+356j 23+8371j 2244-955j -1636+5834j",
      "-2947-2958j 5610-4669j 1003+3387j 5155-7819j 17177-7815j -6873-2806j 540-1423j -5548-4511j",
      "24-45j 39-9j -40-68j -91-66j -43-44j 52+32j 79+33j -39+20j",
      "3071-5759j 4989-1149j -5119-8705j -11652-8445j -5501-5635j 6659+4092j 10110+4224j -4989+2558j"),
     "3134+2449j 1226+2879j 4308+766j 10938-265j 930+9287j -3202+2363j -3533+3225j 1800-1514j"),
    ("pair of users 0 and 1 at a ratio of about 1776", (0, 1),
     ("8878+14211j -7103-7104j -12427-3550j -1773+10654j -1776-15986j 5324+5329j -3551-4j -8879-3553j",
      "5+8j -4-4j -7-2j -1+6j -1-9j 3+3j -2+0j -5-2j",
      "5179-4081j 1160+2311j 11815+4951j -6100+1884j 12313+491j -11206+1743j 1323+14088j 4958+2687j",
      "601+9458j -1227-3078j 6244-4006j 1737-2177j -3310-5577j -6190+7059j -599-6246j -2520-7511j"),
     "14656+5340j -6949+714j -2442+5449j 131+1439j -5234-1234j -401+1444j -8098+4705j -7600+2921j"),
    ("users 1, 2 and 0 on one direction at ratios 1, 64 and 1024", (0, 1, 2),
     ("2049+8196j 1025-2046j 9217+5119j 9216-1028j 1023+10239j -6142-3075j -4092+5121j 7166+8195j",
      "2+8j 1-2j 9+5j 9-1j 1+10j -6-3j -4+5j 7+8j",
      "128+514j 66-128j 575+324j 580-60j 63+638j -385-190j -258+316j 447+510j",
      "5440-2132j 2935+1096j -5055-7377j -9437-3293j -1173-2229j -477-2807j 9381-5533j 812-3692j"),
     "-4506+2589j 304-1761j 915+9237j 5825+7237j -3289+5255j -2170-1748j -8496-659j -1678+6655j"),
)


def parse_pairs(text):
    return [(int(value.real), int(value.imag)) for value in (complex(word) for word in text.split())]


def directed_report():
    """Lines of the directed REs: design, float and float on the Q2.14 channel per user outside."""
    lines = []
    for label, dependent, rows, received_text in DIRECTED:
        estimates = [parse_pairs(row) for row in rows]
        received = parse_pairs(received_text)
        o = model.process_re(received, estimates, estimates, 2, 0xF, 0)
        y = reference.to_complex(received)
        exact = reference.mmse(reference.to_complex(estimates).T, y, 0.0) * 2**13
        h = np.array([[complex(*pair) for pair in row] for row in model.interpolate(estimates, estimates, 2)])
        rounded = reference.mmse(h.T / 2**14, y, 0.0) * 2**13
        lines.append("directed: %s, L in range" % label)
        for user in range(model.USERS):
            if user in dependent:
                continue
            fixed = complex(*o[user])
            lines.append("  user %d: design (%d, %d), float (%.0f, %.0f), on Q2.14 (%.0f, %.0f):"
                         " %.1f LSB from float, which moves by %.1f"
                         % (user, o[user][0], o[user][1], exact[user].real, exact[user].imag,
                            rounded[user].real, rounded[user].imag,
                            max(abs((fixed - exact[user]).real), abs((fixed - exact[user]).imag)),
                            max(abs((rounded[user] - exact[user]).real),
                                abs((rounded[user] - exact[user]).imag))))
    return lines


def real_pair_estimates(rng, weak, strong):
    """As scenario.dependent_estimates with a ratio drawn log-uniform from 2 to 4096."""
    ratio = 2.0 ** rng.uniform(1, 12)
    limit = int(0.9 * 2**15)
    shape = (model.USERS, model.ANTENNAS, 2)
    e = np.clip(np.floor(rng.normal(0, scenario.DEPENDENT_CHANNEL * 2**15, shape) + 0.5),
                -limit, limit).astype(np.int64)
    e[weak] = np.floor(e[strong] / ratio + 0.5)
    e[strong] = np.clip(np.floor(ratio * e[weak] + 0.5) + rng.integers(-4, 5, shape[1:]), -32768, 32767)
    return scenario.to_pairs(e)


def draw(rng, construction):
    """Estimates and the users outside the dependent ones."""
    if construction in ("pairs", "real-pairs"):
        pair = scenario.DEPENDENT_POSITIONS[rng.integers(len(scenario.DEPENDENT_POSITIONS))]
        if construction == "pairs":
            ratio, extra = scenario.DEPENDENT_RATIOS[rng.integers(len(scenario.DEPENDENT_RATIOS))]
            estimates = scenario.dependent_estimates(rng, pair[0], pair[1], ratio, extra)
        else:
            estimates = real_pair_estimates(rng, pair[0], pair[1])
        return estimates, [u for u in range(model.USERS) if u not in pair]
    shape = {"three": "three", "four": "four", "two-pairs": "two pairs"}[construction]
    estimates, outside = check.group_estimates(rng, shape, POWERS_2_TO_1024)
    return estimates, [] if outside is None else [outside]


def run_chunk(arguments):
    construction, index, count, threshold = arguments
    rng = np.random.default_rng((SEED, list(CONSTRUCTIONS).index(construction), index))
    estimates_all, received_all, sent_all, outside_all, o_all = [], [], [], [], []
    saturations, first_saturation, clipped = 0, None, 0
    for _ in range(count):
        estimates, outside = draw(rng, construction)
        sent, received, clips = scenario.dependent_sent_received(rng, estimates)
        try:
            o = model.process_re(received, estimates, estimates, 2, 0xF, 0)
        except model.SaturationError as error:
            saturations += 1
            first_saturation = first_saturation or str(error)
            continue
        if clips:
            # The estimates no longer explain a clipped vector: L is judged, the estimate is not
            clipped += 1
            continue
        estimates_all.append(estimates)
        received_all.append(received)
        sent_all.append(sent)
        outside_all.append(outside)
        o_all.append(o)
    result = {"res": count, "saturations": saturations, "first_saturation": first_saturation,
              "clipped": clipped, "worst": 0.0, "worst_at": None, "over": 0, "over_parts": 0,
              "moved": 0.0, "moved_over": 0, "design_sent_over": 0.0, "float_sent_over": None,
              "design_sent": 0.0, "float_sent": 0.0}
    if not o_all or not any(outside_all):
        return result
    e = reference.to_complex(estimates_all)                       # n, u, a
    y = reference.to_complex(received_all)                        # n, a
    exact = reference.mmse(np.swapaxes(e, -1, -2), y, 0.0) * 2**13
    h = np.array([[[complex(*pair) for pair in row] for row in model.interpolate(est, est, 2)]
                  for est in estimates_all]) / 2**14
    rounded = reference.mmse(np.swapaxes(h, -1, -2), y, 0.0) * 2**13
    fixed = np.array(o_all, dtype=float)
    fixed = fixed[..., 0] + 1j * fixed[..., 1]
    sent = np.array(sent_all) * 2**13

    def part_error(a, b):
        return np.maximum(np.abs((a - b).real), np.abs((a - b).imag))

    for n, outside in enumerate(outside_all):
        error = part_error(fixed[n, outside], exact[n, outside])
        moved = part_error(rounded[n, outside], exact[n, outside])
        design_sent = part_error(fixed[n, outside], sent[n, outside]).max()
        result["moved"] = max(result["moved"], moved.max())
        result["moved_over"] += moved.max() > threshold
        result["design_sent"] = max(result["design_sent"], design_sent)
        result["float_sent"] = max(result["float_sent"], part_error(exact[n, outside], sent[n, outside]).max())
        if error.max() > result["worst"]:
            result["worst"] = error.max()
            result["worst_at"] = (index, n, [int(outside[k]) for k in np.flatnonzero(error == error.max())])
        if error.max() > threshold:
            float_sent = part_error(exact[n, outside], sent[n, outside]).max()
            result["over"] += 1
            result["over_parts"] += int(np.count_nonzero(error > threshold))
            result["design_sent_over"] = max(result["design_sent_over"], design_sent)
            result["float_sent_over"] = (float_sent if result["float_sent_over"] is None
                                         else min(result["float_sent_over"], float_sent))
    return result


def merge(results):
    total = dict(results[0])
    for result in results[1:]:
        for key in ("res", "saturations", "clipped", "over", "over_parts", "moved_over"):
            total[key] += result[key]
        for key in ("moved", "design_sent", "float_sent", "design_sent_over"):
            total[key] = max(total[key], result[key])
        if result["worst"] > total["worst"]:
            total["worst"], total["worst_at"] = result["worst"], result["worst_at"]
        total["first_saturation"] = total["first_saturation"] or result["first_saturation"]
        if result["float_sent_over"] is not None:
            total["float_sent_over"] = (result["float_sent_over"] if total["float_sent_over"] is None
                                        else min(total["float_sent_over"], result["float_sent_over"]))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--res", type=int, help="REs of each construction (default: its own count)")
    parser.add_argument("--only", action="append", choices=list(CONSTRUCTIONS), help="one construction")
    parser.add_argument("--threshold", type=float, default=check.DEPENDENT_TOLERANCE,
                        help="LSB of Q3.13 counted as over (default model-check's tolerance)")
    parser.add_argument("--jobs", type=int, default=8, help="processes")
    arguments = parser.parse_args()
    failed = False
    if not arguments.only:
        try:
            print("\n".join(directed_report()))
        except model.SaturationError as error:
            print("directed: %s" % error)
            failed = True
    with multiprocessing.Pool(arguments.jobs) as pool:
        for construction in arguments.only or CONSTRUCTIONS:
            description, default = CONSTRUCTIONS[construction]
            total_res = arguments.res or default
            chunks = [(construction, index, min(CHUNK, total_res - index * CHUNK), arguments.threshold)
                      for index in range((total_res + CHUNK - 1) // CHUNK)]
            total = merge(pool.map(run_chunk, chunks))
            print("%s: %s, %d REs, seed %d" % (construction, description, total["res"], SEED))
            print("  L saturated in %d REs%s; %d REs with a clipped received part, left out below"
                  % (total["saturations"], " (first: %s)" % total["first_saturation"]
                     if total["saturations"] else "", total["clipped"]))
            failed |= total["saturations"] > 0
            if construction in ("four", "two-pairs"):
                continue
            print("  users outside: worst part %.1f LSB from float (chunk %s, RE %s, users %s)"
                  % ((total["worst"],) + tuple(total["worst_at"])))
            print("  REs over %.0f LSB: %d (%.1f per million), %d parts"
                  % (arguments.threshold, total["over"],
                     1e6 * total["over"] / (total["res"] - total["clipped"] - total["saturations"]),
                     total["over_parts"]))
            print("  float moved by rounding the channel to Q2.14: up to %.1f LSB, over %.0f in %d REs"
                  % (total["moved"], arguments.threshold, total["moved_over"]))
            print("  from the sent symbols in any RE: design up to %.1f LSB, float up to %.1f"
                  % (total["design_sent"], total["float_sent"]))
            if total["over"]:
                print("  in the REs over %.0f: design up to %.1f LSB from sent, float at least %.1f"
                      % (arguments.threshold, total["design_sent_over"], total["float_sent_over"]))
            sys.stdout.flush()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
