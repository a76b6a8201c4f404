#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

from gen_cases import Case  # noqa: E402
from sloc_model import NBINS  # noqa: E402

PAGE = 1
PEERS = 4


def build(seed):
    case = Case("scan", 2, seed)

    # LOAD BEFORE SCAN
    case.reset(4)
    case.load_sine()
    peers = {peer: case.random_peer() for peer in range(PEERS)}
    for peer, entry in peers.items():
        case.write_peer(PAGE, peer, entry)
    case.idle(16)
    load = list(case.stim)

    # The testbench leaves scan test with its own reset of three cycles.
    case.reset(3)
    start = len(case.stim)

    # CHECK AFTER SCAN
    # Maps and slot exponents are registers, so shifting changes them; only the macros keep their words.
    case.load_map(PAGE, case.random_map(PEERS))
    case.set_exp(PAGE, 3)
    case.est_ready(PAGE)
    case.idle(2)
    case.symbol(exp0=3, exp1=4, amplitude=6000)
    case.idle(4)
    check = case.stim[start:]

    model = case.model
    if model.responses or model.drained:
        raise SystemExit("the scan vectors produce responses or drained bins")
    if len(model.live) != NBINS:
        raise SystemExit("expected %d live bins, the model gives %d" % (NBINS, len(model.live)))
    return load, check, [beat.word() for beat in model.live]


def dump(path, words, digits):
    with open(path, "w") as f:
        for word in words:
            f.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="Functional beats and expected bins of the scan testbench.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    load, check, expected = build(args.seed)
    os.makedirs(args.out, exist_ok=True)
    dump(os.path.join(args.out, "load.hex"), load, 23)
    dump(os.path.join(args.out, "check.hex"), check, 23)
    dump(os.path.join(args.out, "expect.hex"), expected, 22)
    with open(os.path.join(args.out, "vectors.f"), "w") as f:
        f.write("+vectors=%s\n+load_beats=%d\n+check_beats=%d\n+expect_bins=%d\n"
                % (args.out, len(load), len(check), len(expected)))
    print("%d load cycles, %d check cycles, %d expected bins" % (len(load), len(check), len(expected)))


if __name__ == "__main__":
    main()
