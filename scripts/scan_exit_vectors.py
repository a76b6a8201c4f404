#!/usr/bin/env python3
import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

from gen_cases import Case  # noqa: E402
import sloc_model as sm  # noqa: E402
from sloc_model import NBINS, NRB  # noqa: E402

PEERS = 16
SLOT_EXP = 3
MAX_SYMBOLS = 6
TAIL = 24


# A map in which every peer owns at least one resource block, so that every
# peer-table word is read.
def covering_map(case):
    rng = case.rng
    runs = [[peer] * rng.randint(2, 5) for peer in range(PEERS)] + [[None] * rng.randint(1, 3) for _ in range(4)]
    rng.shuffle(runs)
    peers = [peer for run in runs for peer in run]
    peers += case.random_map(PEERS)[:NRB - len(peers)]
    return peers


def sine_reads(model, page):
    read = set()
    for k in range(NBINS):
        entry = model.maps[page][k // 12]
        if entry & 0x10:
            lo, hi = model.peers[page][entry & 0xF]
            step, start, _ = sm.peer_fields(lo | (hi << 46))
            read.add((((start + k * step) & 0x3FFF) >> 4) & 0xFF)
    return read


def send(case, page, symbols):
    x0 = case.random_bins(6000)
    x1 = case.random_bins(6000)
    exp0, exp1 = SLOT_EXP, SLOT_EXP + 1
    case.symbol(exp0=exp0, exp1=exp1, x0=x0, x1=x1)
    symbols.append((page, exp0, exp1, x0, x1))


# Table words whose complement leaves every checked bin as it was, that is
# words that the check after scan would not see corrupted.
def unseen_words(model, symbols):
    def corrected(sine, peers, pages=(0, 1)):
        return [sm.correct_symbol(x0, x1, NBINS, exp0, exp1, model.maps[page], peers[page],
                                  model.slot_exp[page], sine, model.ntaps)
                for page, exp0, exp1, x0, x1 in symbols if page in pages]

    reference = {pages: corrected(model.sine, model.peers, pages) for pages in ((0, 1), (0,), (1,))}
    unseen = []
    for entry in range(256):
        sine = list(model.sine)
        sine[entry] ^= 0xFFFFFFFF
        if corrected(sine, model.peers) == reference[(0, 1)]:
            unseen.append("sine %d" % entry)
    for page in (0, 1):
        for peer in range(PEERS):
            for half, name in ((0, "lo"), (1, "hi")):
                peers = [[list(words) for words in table] for table in model.peers]
                peers[page][peer][half] ^= (1 << 46) - 1
                if corrected(model.sine, peers, (page,)) == reference[(page,)]:
                    unseen.append("peer %s page %d peer %d" % (name, page, peer))
    return unseen


def build(seed):
    case = Case("scan", 2, seed)
    model = case.model

    # LOAD BEFORE SCAN
    case.reset(4)
    case.load_sine()
    for page in (0, 1):
        for peer in range(PEERS):
            case.write_peer(page, peer, case.random_peer())
    case.idle(16)
    load = list(case.stim)
    tables_written = model.last_table_write

    # The testbench leaves scan test with a three-cycle reset after each exit
    # load, and the tables keep their words through all of them.
    case.reset(3)
    start = len(case.stim)

    # CHECK AFTER SCAN
    # Maps and slot exponents are registers, so shifting changes them; only the macros keep their words.
    for page in (0, 1):
        case.load_map(page, covering_map(case))
        case.set_exp(page, SLOT_EXP)
    symbols = []
    read = set()
    while len(read) < 256 or len(symbols) < 2:
        if len(symbols) == MAX_SYMBOLS:
            raise SystemExit("%d symbols read only %d of 256 sine-table entries" % (MAX_SYMBOLS, len(read)))
        page = len(symbols) % 2
        case.est_ready(page)
        case.idle(2)
        send(case, page, symbols)
        read |= sine_reads(model, page)
        case.idle(4)
    case.idle(TAIL)
    check = case.stim[start:]
    check_bins = len(model.live)

    unseen = unseen_words(model, symbols)
    if unseen:
        raise SystemExit("no checked bin changes with a corrupted %s" % ", ".join(unseen[:8]))

    # RESET IN LIVE TRAFFIC
    # The live symbol's bins go on through both reset cycles, and the first
    # beat after them sets the other live page, so a lost beat leaves the next
    # symbol captured and without bins.
    start = len(case.stim)
    case.est_ready(0)
    case.idle(2)
    x0 = case.random_bins(6000)
    x1 = case.random_bins(6000)
    cut = case.rng.randint(400, 900)
    for k in range(cut + 2):
        case.cycle(rst_n=int(k < cut), valid=1, sos=int(k == 0), idx=k, exp0=SLOT_EXP, exp1=SLOT_EXP + 1,
                   a0=x0[k], a1=x1[k])
    case.est_ready(1)
    send(case, 1, [])
    case.idle(TAIL)
    after = case.stim[start:]

    if model.responses or model.drained:
        raise SystemExit("the scan vectors produce responses or drained bins")
    if model.last_table_write != tables_written or model.last_store_write >= 0:
        raise SystemExit("the vectors after scan write a table or the store")
    words = [beat.word() for beat in model.live]
    optional = sum(beat.optional for beat in model.live)
    if any(beat.optional for beat in model.live[:check_bins]):
        raise SystemExit("a bin of the check after scan is optional")
    return load, check, words[:check_bins], after, words[check_bins:], len(symbols), cut, optional


def dump(path, words, digits):
    with open(path, "w") as f:
        for word in words:
            f.write("%0*x\n" % (digits, word))


def main():
    parser = argparse.ArgumentParser(description="Functional beats and expected bins of the scan exit testbench.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    load, check, expected, after, after_expected, symbols, cut, optional = build(args.seed)
    os.makedirs(args.out, exist_ok=True)
    dump(os.path.join(args.out, "load.hex"), load, 23)
    dump(os.path.join(args.out, "check.hex"), check, 23)
    dump(os.path.join(args.out, "expect.hex"), expected, 22)
    dump(os.path.join(args.out, "reset.hex"), after, 23)
    dump(os.path.join(args.out, "reset_expect.hex"), after_expected, 22)
    with open(os.path.join(args.out, "vectors.f"), "w") as f:
        f.write("+vectors=%s\n+load_beats=%d\n+check_beats=%d\n+expect_bins=%d\n+reset_beats=%d\n+reset_bins=%d\n"
                % (args.out, len(load), len(check), len(expected), len(after), len(after_expected)))
    print("%d load cycles, %d check cycles with %d symbols, %d expected bins" % (len(load), len(check), symbols,
                                                                                 len(expected)))
    print("reset at bin %d of a live symbol: %d cycles, %d expected bins, %d of them optional"
          % (cut, len(after), len(after_expected), optional))


if __name__ == "__main__":
    main()
