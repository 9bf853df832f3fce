#!/usr/bin/env python3
"""Compare a speed grade's SDC file with the base's.

Comment lines aside, the two files must hold the same lines in the same
order, but for the core clock's period and the values of set_max_delay,
which a grade sets from its own clock. Each changed line is printed, and the
script fails on any other difference.
"""

import argparse
import difflib
import re
import sys

# Lines that a grade may change, with the changed value blanked out
GRADE_LINES = [
    (re.compile(r"^(create_clock -name core_clk -period )\S+( .*)$"), "core period"),
    (re.compile(r"^(set_max_delay )\S+( .*)$"), "crossing bound"),
]


def statements(path):
    lines = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text and not text.startswith("#"):
            lines.append((number, text))
    return lines


def blanked(text):
    for pattern, kind in GRADE_LINES:
        match = pattern.match(text)
        if match:
            return match.group(1) + "<value>" + match.group(2), kind
    return text, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    base = statements(args.base)
    grade = statements(args.grade)
    faults = []
    changes = []
    matcher = difflib.SequenceMatcher(a=[blanked(t)[0] for _, t in base], b=[blanked(t)[0] for _, t in grade],
                                      autojunk=False)
    for tag, a0, a1, b0, b1 in matcher.get_opcodes():
        if tag != "equal":
            for number, text in base[a0:a1]:
                faults.append(f"{args.base}:{number}: only in the base: {text}")
            for number, text in grade[b0:b1]:
                faults.append(f"{args.grade}:{number}: only in the grade: {text}")
            continue
        for (base_number, base_text), (grade_number, grade_text) in zip(base[a0:a1], grade[b0:b1]):
            if base_text != grade_text:
                kind = blanked(grade_text)[1]
                changes.append(f"{kind}: {args.grade}:{grade_number}: {grade_text}")

    print(f"{args.grade} against {args.base}: {len(grade)} statements, {len(changes)} changed by the grade")
    for change in changes:
        print(f"  {change}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("SDC GRADES " + ("FAILED" if faults else "PASSED"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
