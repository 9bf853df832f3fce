#!/usr/bin/env python3
"""Self-test of the model against the floating-point reference and the committed vectors."""

import filecmp
import os
import sys
import tempfile

import numpy as np

import gen_cases
import pucch_model as model
import reference
import scenario

# Limits of the fixed-point model against the exact arithmetic
IDFT_TOLERANCE = 1.5          # LSB of Q1.15
RECIP_TOLERANCE = 40          # LSB of Q1.23, one Newton step from an 8-bit seed
FILTER_SNR_LIMIT = 50.0       # dB, fixed against float per data symbol at 40 dB SNR
# The check's tolerance for users outside a nearly dependent pair, in LSB of
# Q3.13, for received vectors that the estimates explain up to
# scenario.DEPENDENT_NOISE. It is no bound of the design: over 2 million REs
# of the same construction (dependent_sweep.py) about one RE per million lies
# beyond it, up to 457.8 LSB, where the float MMSE with no loading is itself
# the worse estimate and moves by up to 452.6 LSB when only the channel is
# rounded to Q2.14. The check's own REs stay within 267.1 LSB, and a clamp at
# 2^-14 (the planted fault below) gives full scale.
DEPENDENT_TOLERANCE = 400
DEPENDENT_REPEATS = 20        # REs for each position and ratio of the pair


class CheckFailed(Exception):
    pass


def check_idft():
    """Precoded QPSK at 0.9 of full scale, with a few LSB of noise, against the exact IDFT."""
    rng = np.random.default_rng(11)
    worst = 0.0
    for _ in range(200):
        values = 0.9 * scenario.transform_precode(scenario.qpsk(rng, 12))
        o = np.floor(np.stack([values.real, values.imag], axis=-1) * 2**13 + 0.5).astype(np.int64)
        o += rng.integers(-4, 5, size=o.shape)
        pairs = [(int(a), int(b)) for a, b in o]
        fixed = np.array(model.idft12(pairs), dtype=float)
        exact = reference.idft12((o[:, 0] + 1j * o[:, 1]) / 2**13) * 2**15
        error = np.max(np.abs(fixed - np.stack([exact.real, exact.imag], axis=-1)))
        worst = max(worst, error)
    if worst > IDFT_TOLERANCE:
        raise CheckFailed("IDFT error %.2f LSB over %.2f" % (worst, IDFT_TOLERANCE))
    return "IDFT within %.2f LSB" % worst


def check_recip():
    """Both ends and the middle of every seed interval at three positions."""
    worst = 0.0
    for p in (7, 15, 22):
        for index in range(256):
            base = (1 << p) + (index << p >> 8)
            width = max(1 << p >> 8, 1)
            for d in (base, base + width // 2, base + width - 1):
                y, position = model.recip(d)
                exact = 2.0**23 * 2.0**position / d
                worst = max(worst, abs(y - exact))
    if worst > RECIP_TOLERANCE:
        raise CheckFailed("reciprocal error %.1f LSB over %d" % (worst, RECIP_TOLERANCE))
    return "reciprocal within %.1f LSB" % worst


def check_filter():
    """Filter output o of every data symbol against the float MMSE at 40 dB."""
    rng = np.random.default_rng(12)
    worst = np.inf
    for spreading, mask in ((4, 0xF), (2, 0xF), (2, 0x5), (4, 0x1)):
        prb = scenario.make_prb(rng, 0, mask, spreading, snr_db=40)
        traces = []
        model.process_prb(prb.re, prb.ce, prb.mask, prb.loading, traces)
        fixed = np.array([trace["o"] for trace in traces], dtype=float)
        fixed = (fixed[..., 0] + 1j * fixed[..., 1]) / 2**13
        exact = reference.filter_prb(prb.re, prb.ce, prb.mask, prb.loading)
        exact = exact.reshape(model.RE_PER_PRB, model.USERS)
        for symbol in range(model.DATA_SYMBOLS):
            rows = slice(12 * symbol, 12 * symbol + 12)
            signal = np.sum(np.abs(exact[rows]) ** 2)
            error = np.sum(np.abs(fixed[rows] - exact[rows]) ** 2)
            worst = min(worst, 10 * np.log10(signal / max(error, 1e-30)))
    if worst < FILTER_SNR_LIMIT:
        raise CheckFailed("filter output %.1f dB from float, under %.1f dB" % (worst, FILTER_SNR_LIMIT))
    return "filter output at least %.1f dB above its error" % worst


def dependent_items(rng):
    """The directed cases, then random REs with the pair at every position and ratio."""
    for name in scenario.DEPENDENT_CASES:
        estimates, received = scenario.dependent_case(name)
        yield "case " + name, (0, 1), estimates, received
    for pair in scenario.DEPENDENT_POSITIONS:
        for ratio, extra in scenario.DEPENDENT_RATIOS:
            label = "pair %d, %d at ratio %d, extra %d" % (pair + (ratio, extra))
            for _ in range(DEPENDENT_REPEATS):
                estimates = scenario.dependent_estimates(rng, pair[0], pair[1], ratio, extra)
                yield label, pair, estimates, scenario.dependent_received(rng, estimates)


DEPENDENT_GROUP_REPEATS = 200  # REs for each shape of the groups
DEPENDENT_GROUP_RATIOS = (2, 8, 64, 256, 1024)


def group_estimates(rng, shape, ratios=DEPENDENT_GROUP_RATIOS):
    """e[u][a] pairs with users on one direction: "three", "four" or "two pairs".

    On each direction the weakest user is the strongest divided by the
    largest ratio and rounded, and each other one a ratio times it plus up to
    4 LSB per part. Returns the estimates and the user outside the groups, or
    None.
    """
    limit = int(0.9 * 2**15)
    shape_of = (model.USERS, model.ANTENNAS, 2)
    e = np.clip(np.floor(rng.normal(0, scenario.DEPENDENT_CHANNEL * 2**15, shape_of) + 0.5),
                -limit, limit).astype(np.int64)
    users = rng.permutation(model.USERS)
    if shape == "two pairs":
        groups, outside = (users[:2], users[2:]), None
    else:
        size = 3 if shape == "three" else 4
        groups, outside = (users[:size],), (int(users[3]) if size == 3 else None)
    for group in groups:
        drawn = rng.choice(ratios, len(group) - 1)
        weak = np.floor(e[group[-1]] / drawn.max() + 0.5)
        e[group[0]] = weak
        for user, ratio in zip(group[1:], drawn):
            e[user] = np.clip(ratio * weak + rng.integers(-4, 5, shape_of[1:]), -32768, 32767)
    return scenario.to_pairs(e), outside


def check_dependent_groups():
    """Three or four users on one direction, and two pairs, with no loading.

    No entry of L may saturate, and a user outside three on one direction
    is held to the float MMSE as outside a pair.
    """
    rng = np.random.default_rng(17)
    worst = 0.0
    count = 0
    for shape in ("three", "four", "two pairs"):
        for _ in range(DEPENDENT_GROUP_REPEATS):
            estimates, outside = group_estimates(rng, shape)
            received = scenario.dependent_received(rng, estimates)
            try:
                o = model.process_re(received, estimates, estimates, 2, 0xF, 0)
            except model.SaturationError as error:
                raise CheckFailed("%s on one direction: %s" % (shape, error))
            count += 1
            if outside is None:
                continue
            exact = reference.mmse(reference.to_complex(estimates).T, reference.to_complex(received), 0.0) * 2**13
            error = max(abs(o[outside][0] - exact[outside].real), abs(o[outside][1] - exact[outside].imag))
            if error > DEPENDENT_TOLERANCE:
                raise CheckFailed("user %d outside three on one direction is %.0f LSB from float, over %d"
                                  % (outside, error, DEPENDENT_TOLERANCE))
            worst = max(worst, error)
    return "no L saturated in %d REs of groups; user outside three within %.1f LSB of float" % (count, worst)


def check_dependent():
    """Users outside a nearly dependent pair against the float MMSE, with no loading.

    A saturation of L fails the check at once.
    """
    rng = np.random.default_rng(13)
    worst = (0.0, None)
    count = 0
    errors = []
    for label, pair, estimates, received in dependent_items(rng):
        try:
            o = model.process_re(received, estimates, estimates, 2, 0xF, 0)
        except model.SaturationError as error:
            raise CheckFailed("%s: %s" % (label, error))
        exact = reference.mmse(reference.to_complex(estimates).T, reference.to_complex(received), 0.0) * 2**13
        for user in range(model.USERS):
            if user in pair:
                continue
            errors += [abs(o[user][0] - exact[user].real), abs(o[user][1] - exact[user].imag)]
            if max(errors[-2:]) > worst[0]:
                worst = (max(errors[-2:]), "%s, user %d" % (label, user))
        count += 1
    beyond = sum(error > DEPENDENT_TOLERANCE for error in errors)
    if beyond:
        raise CheckFailed("%s is %.0f LSB from float, and %d of %d parts are over %d"
                          % (worst[1], worst[0], beyond, len(errors), DEPENDENT_TOLERANCE))
    return "users outside a dependent pair within %.1f LSB of float over %d REs" % (worst[0], count)


def check_vectors():
    """The committed sets must be what the model writes now."""
    committed = gen_cases.DEFAULT_OUTPUT
    if not os.path.isdir(committed):
        raise CheckFailed("no committed vectors in %s" % committed)
    with tempfile.TemporaryDirectory() as fresh:
        saved = sys.argv
        sys.argv = ["gen_cases.py", "--output", fresh, "--quiet"]
        try:
            gen_cases.main()
        finally:
            sys.argv = saved
        differing = []
        for folder, _, names in os.walk(fresh):
            relative = os.path.relpath(folder, fresh)
            for name in names:
                theirs = os.path.join(committed, relative, name)
                if not os.path.exists(theirs) or not filecmp.cmp(os.path.join(folder, name), theirs,
                                                                 shallow=False):
                    differing.append(os.path.join(relative, name))
    if differing:
        raise CheckFailed("%d vector files differ from the model, first %s"
                          % (len(differing), sorted(differing)[0]))
    return "committed vectors match the model"


CHECKS = (
    ("idft", check_idft),
    ("reciprocal", check_recip),
    ("filter", check_filter),
    ("dependent", check_dependent),
    ("groups", check_dependent_groups),
    ("vectors", check_vectors),
)


# Deliberate faults that the checks above must catch

def wrong_seed():
    table = list(model.SEED)
    table[100] ^= 1 << 9
    model.SEED = tuple(table)


def wrong_weight():
    table = [list(row) for row in model.INTERPOLATION]
    table[4][2] = 10240
    model.INTERPOLATION = tuple(tuple(row) for row in table)


def old_pivot_clamp():
    model.PIVOT_CLAMP_K = 14


MUTATIONS = (
    ("seed entry 100 with bit 9 flipped", wrong_seed, ("reciprocal",)),
    ("weight w0 of data symbol 4 at 10240", wrong_weight, ("filter",)),
    ("pivot clamp at K = 14", old_pivot_clamp, ("dependent", "groups")),
)


def run(name, function):
    try:
        return True, function()
    except (CheckFailed, model.SaturationError) as error:
        return False, str(error)


def main():
    passed = 0
    failed = 0

    for name, function in CHECKS:
        ok, message = run(name, function)
        print("%s %-10s %s" % ("PASS" if ok else "FAIL", name, message))
        passed += ok
        failed += not ok

    saved_seed = model.SEED
    saved_weights = model.INTERPOLATION
    saved_clamp = model.PIVOT_CLAMP_K
    for label, mutate, expected in MUTATIONS:
        mutate()
        try:
            for name in expected:
                ok, message = run(name, dict(CHECKS)[name])
                caught = not ok
                print("%s %-10s %s: %s" % ("PASS" if caught else "FAIL", name,
                                          "caught " + label if caught else "missed " + label,
                                          message))
                passed += caught
                failed += not caught
        finally:
            model.SEED = saved_seed
            model.INTERPOLATION = saved_weights
            model.PIVOT_CLAMP_K = saved_clamp

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
