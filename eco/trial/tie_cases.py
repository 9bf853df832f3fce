"""Writes IDFT unit vectors full of rounding ties and clips, from the trial model."""

import argparse
import os
import random
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="model folder of the trial copy")
    parser.add_argument("--output", required=True, help="folder of the vectors")
    parser.add_argument("--symbols", type=int, default=200)
    arguments = parser.parse_args()

    sys.path.insert(0, arguments.model)
    import pucch_model as model
    import gen_cases

    # Inputs on a coarse grid land many sums exactly on a tie, and every
    # tenth symbol drives the output into the negative clip.
    rng = random.Random(5)
    symbols = []
    for index in range(arguments.symbols):
        if index % 10 == 0:
            o = [[(-32768, 32767) if k == 0 else (0, 0) for _ in range(model.USERS)] for k in range(12)]
        else:
            step = rng.choice((2048, 4096, 8192))
            o = [[(rng.randint(-3, 3) * step, rng.randint(-3, 3) * step) for _ in range(model.USERS)]
                 for _ in range(12)]
        symbols.append((o, model.idft12_users(o)))

    count = gen_cases.HexFile("count.hex", 32)
    in_file = gen_cases.HexFile("in.hex", 128)
    out_file = gen_cases.HexFile("out.hex", 128)
    for o, out in symbols:
        for k in range(12):
            in_file.add(gen_cases.pack_complex(o[k], 16))
        for t in range(12):
            out_file.add(gen_cases.pack_complex(out[t], 16))
    count.add(len(symbols))
    gen_cases.write_files(arguments.output, "trial ties and clips", [count, in_file, out_file])
    print("%d symbols in %s" % (len(symbols), os.path.normpath(arguments.output)))


if __name__ == "__main__":
    main()
