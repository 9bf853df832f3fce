#!/usr/bin/env python3
"""Verdicts of a dependent-user run: the bench, the float MMSE and the range of L."""

import argparse
import math
import os
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

import pucch_model as model  # noqa: E402
import reference  # noqa: E402

# The test's tolerance for the users outside the pair is model-check's, 400
# LSB of Q3.13 per part before the IDFT; it is no bound of the design (the
# arithmetic document, LDL^H factorization). Only subcarrier 0 of a data symbol
# carries an RE, so every output sample is o / sqrt(12) in Q1.15, whose LSB
# is a quarter of Q3.13's: 400 * 4 / sqrt(12) = 461.9 LSB, plus the IDFT's
# own rounding of at most 1.5 LSB.
FLOAT_TOLERANCE = math.ceil(400 * 4 / math.sqrt(12) + 1.5)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def unpack_pairs(value, count):
    parts = []
    for index in range(2 * count):
        field = value >> (16 * index) & 0xFFFF
        parts.append(field - (1 << 16) if field & 0x8000 else field)
    return [(parts[2 * index], parts[2 * index + 1]) for index in range(count)]


def read_set(folder):
    count = read_hex(os.path.join(folder, "count.hex"))[0]
    meta = read_hex(os.path.join(folder, "meta.hex"))
    re_beats = read_hex(os.path.join(folder, "re.hex"))
    ce_beats = read_hex(os.path.join(folder, "ce.hex"))
    judged = read_hex(os.path.join(folder, "judged.hex"))
    prbs = []
    for record in range(count):
        re = [unpack_pairs(beat, model.ANTENNAS)
              for beat in re_beats[record * model.RE_PER_PRB:(record + 1) * model.RE_PER_PRB]]
        beats = iter(ce_beats[record * 192:(record + 1) * 192])
        ce = [[[unpack_pairs(next(beats), model.ANTENNAS) for _ in range(model.USERS)]
               for _ in range(model.SUBCARRIERS)] for _ in range(model.DMRS_SYMBOLS)]
        prbs.append(dict(seq=meta[record] >> 72 & 0xFF, mask=meta[record] >> 68 & 0xF,
                         loading=max(meta[record] & 0xFFFFFFFF, meta[record] >> 32 & 0xFFFFFFFF),
                         re=re, ce=ce, judged=judged[record]))
    return prbs


def read_log(path):
    """Output PRBs by sequence number, the L summary and the bench verdict."""
    outputs = {}
    current = None
    summary = None
    verdict = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("DEPENDENT OUT "):
                user = int(fields[2], 16)
                if user & 1:
                    current = outputs.setdefault(user >> 1 & 0xFF, [])
                if current is not None:
                    current.append(unpack_pairs(int(fields[3], 16), model.USERS))
            elif line.startswith("DEPENDENT L outputs "):
                summary = dict(outputs=int(fields[3]), saturated=int(fields[6]), largest=int(fields[9]))
            elif line.startswith("BENCH "):
                verdict = line.strip()
    return outputs, summary, verdict


def check_float(prbs, outputs):
    worst = (0.0, None)
    failures = []
    missing = []
    for prb in prbs:
        beats = outputs.get(prb["seq"])
        if beats is None or len(beats) != model.RE_PER_PRB:
            missing.append("PRB seq %d has %d beats" % (prb["seq"], len(beats or [])))
            continue
        exact = reference.process_prb(prb["re"], prb["ce"], prb["mask"], prb["loading"]) * 2**15
        for beat, samples in enumerate(beats):
            symbol, sample = divmod(beat, 12)
            for user in range(model.USERS):
                if not prb["judged"] >> user & 1:
                    continue
                value = exact[symbol][sample][user]
                error = max(abs(samples[user][0] - value.real), abs(samples[user][1] - value.imag))
                where = "PRB seq %d symbol %d sample %d user %d" % (prb["seq"], symbol, sample, user)
                if error > worst[0]:
                    worst = (error, where)
                if error > FLOAT_TOLERANCE:
                    failures.append("%s: (%d, %d), float (%.0f, %.0f)"
                                    % (where, samples[user][0], samples[user][1], value.real, value.imag))
    return worst, failures, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="simulation log with the monitor's lines")
    parser.add_argument("--set", default=os.path.join(REPOSITORY, "tests", "cases", "dependent"))
    arguments = parser.parse_args()

    prbs = read_set(arguments.set)
    outputs, summary, verdict = read_log(arguments.log)
    failed = 0

    # Bit for bit against the model, as the bench judges it
    if verdict == "BENCH PASS":
        print("DEPENDENT model: pass, %d PRBs equal to the model on every beat" % len(prbs))
    else:
        print("DEPENDENT model: FAIL, %s" % (verdict or "no bench verdict"))
        failed += 1

    # Judged users against the float MMSE
    worst, failures, missing = check_float(prbs, outputs)
    for line in failures[:6]:
        print("DEPENDENT float off by more than %d LSB at %s" % (FLOAT_TOLERANCE, line))
    if missing:
        print("DEPENDENT float: not every PRB came out, %s" % ", ".join(missing))
    if failures or missing:
        print("DEPENDENT float: FAIL, %d samples off by more than %d LSB of Q1.15, worst %.0f at %s"
              % (len(failures), FLOAT_TOLERANCE, worst[0], worst[1]))
        failed += 1
    else:
        print("DEPENDENT float: pass, users outside the pair within %.1f LSB of Q1.15 (bound %d), worst at %s"
              % (worst[0], FLOAT_TOLERANCE, worst[1]))

    # L in range on every RE
    expected = len(prbs) * model.RE_PER_PRB
    if summary is None:
        print("DEPENDENT l: FAIL, no summary from the monitor")
        failed += 1
    elif summary["saturated"] or summary["outputs"] < expected:
        print("DEPENDENT l: FAIL, %d parts at a saturation value in %d L outputs (%d expected)"
              % (summary["saturated"], summary["outputs"], expected))
        failed += 1
    else:
        print("DEPENDENT l: pass, %d L outputs, none saturated, largest part %d of %d"
              % (summary["outputs"], summary["largest"], (1 << 23) - 1))

    print("DEPENDENT %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
