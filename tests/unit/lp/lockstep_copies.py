#!/usr/bin/env python3
"""Copies of two RTL descriptions with prefixed module names, so that both elaborate together."""

import argparse
import filecmp
import json
import os
import re
import sys

TOKEN = re.compile(
    r"//[^\n]*"
    r"|/\*.*?\*/"
    r'|"(?:\\.|[^"\\\n])*"'
    r"|[`$][A-Za-z_][A-Za-z0-9_$]*"
    r"|\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|.",
    re.S,
)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def tokens(text):
    return TOKEN.findall(text)


def code_words(text):
    return [token for token in tokens(text) if IDENTIFIER.fullmatch(token)]


def declared(text, keyword):
    words = code_words(text)
    return [words[index + 1] for index, word in enumerate(words[:-1]) if word == keyword]


def rename(text, names, prefix):
    # Comments and strings keep their words, so the RTL's own messages still
    # name the unit as its designers wrote it
    return "".join(prefix + token if token in names else token for token in tokens(text))


def set_enable(text, instance, signal):
    pattern = re.compile(r"(\b" + re.escape(instance) + r"\s*\((?:[^()]|\([^()]*\))*?\.en\s*\()\s*[^)]*?\s*(\))", re.S)
    changed, count = pattern.subn(lambda match: match.group(1) + signal + match.group(2), text)
    if count != 1:
        sys.exit(f"clock gate {instance} found {count} times, not once")
    return changed


def read_design(path):
    design = json.load(open(path))
    rtl = design["files"]
    bench = design["bench"]["files"]
    missing = [name for name in rtl + bench if not os.path.exists(name)]
    if missing:
        sys.exit(f"missing in {path}: " + " ".join(missing))
    return rtl, bench


def split_packages(rtl):
    packages, modules = [], []
    for name in rtl:
        text = open(name).read()
        if declared(text, "package"):
            if declared(text, "module"):
                sys.exit(f"{name} holds a package and modules")
            packages.append(name)
        else:
            modules.append(name)
    return packages, modules


def write_copy(files, prefix, folder, change):
    os.makedirs(folder, exist_ok=True)
    texts = {name: open(name).read() for name in files}
    names = set()
    for name, text in texts.items():
        names.update(declared(text, "module"))
    if not names:
        sys.exit(f"no module declared in the files for {prefix}")

    written = []
    for name, text in texts.items():
        if change and change[0] in declared(text, "module"):
            text = set_enable(text, change[1], change[2])
            change = None
        text = rename(text, names, prefix)
        base = os.path.basename(name)
        target = os.path.join(folder, prefix + base)
        with open(target, "w") as out:
            out.write(text)
        written.append(target)
    if change:
        sys.exit(f"no module {change[0]} in the copy")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="description (design.json) of release 1.3's copy")
    parser.add_argument("derivative", help="description (design.json) of the low-power copy")
    parser.add_argument("wrapper", help="wrapper module that holds both tops")
    parser.add_argument("out", help="folder of the copies and of files.f")
    parser.add_argument("--reference-prefix", default="ref_")
    parser.add_argument("--derivative-prefix", default="lp_")
    parser.add_argument("--enable", nargs=3, metavar=("MODULE", "INSTANCE", "SIGNAL"),
                        help="in the derivative's copy, give clock gate INSTANCE of MODULE the enable SIGNAL")
    args = parser.parse_args()

    reference_rtl, reference_bench = read_design(args.reference)
    derivative_rtl, derivative_bench = read_design(args.derivative)
    reference_packages, reference_modules = split_packages(reference_rtl)
    derivative_packages, derivative_modules = split_packages(derivative_rtl)

    # One package for both, since a package can't be declared twice
    if [os.path.basename(name) for name in reference_packages] != [os.path.basename(name) for name in derivative_packages]:
        sys.exit("the two descriptions list other packages")
    for ours, theirs in zip(reference_packages, derivative_packages):
        if not filecmp.cmp(ours, theirs, shallow=False):
            sys.exit(f"{ours} and {theirs} differ, so one package can't serve both")

    # Kit cell and RAM models, shared as they are
    testbench = [name for name in reference_bench if name.endswith("_tb.sv")]
    models = [name for name in reference_bench if name not in testbench]
    derivative_models = [name for name in derivative_bench if not name.endswith("_tb.sv")]
    if len(testbench) != 1:
        sys.exit(f"{args.reference} lists {len(testbench)} testbenches, not one")
    if [os.path.basename(name) for name in models] != [os.path.basename(name) for name in derivative_models]:
        sys.exit("the two descriptions list other models")
    for ours, theirs in zip(models, derivative_models):
        if not filecmp.cmp(ours, theirs, shallow=False):
            sys.exit(f"{ours} and {theirs} differ, so one model can't serve both")

    reference_copy = write_copy(reference_modules, args.reference_prefix, os.path.join(args.out, "reference"), None)
    derivative_copy = write_copy(derivative_modules, args.derivative_prefix, os.path.join(args.out, "derivative"),
                                 args.enable)

    files = reference_packages + reference_copy + derivative_copy + models + [args.wrapper] + testbench
    with open(os.path.join(args.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
