import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import sloc_model as sm  # noqa: E402
from sloc_model import NBINS, NRB, join_bin, make_peer, split_bin  # noqa: E402

SINE = sm.sine_table()


def one_bin(x0, x1=0, exp=0, slot_exp=0, peer=None, neighbours=(), ntaps=2, mapped=True):
    """Correct bin 0 of a symbol whose later bins are given by neighbours."""
    bins0 = [x0] + list(neighbours) + [0] * (NBINS - 1 - len(neighbours))
    bins1 = [x1] + [0] * (NBINS - 1)
    page_map = [(0x10 if mapped else 0)] * NRB
    peers = [[peer & ((1 << 46) - 1), peer >> 46]] * 16
    return sm.correct_symbol(bins0, bins1, NBINS, exp, exp, page_map, peers, slot_exp, SINE, ntaps)[0]


# ARITHMETIC

def test_sine_table():
    assert split_bin(SINE[0]) == (16384, 0)
    assert split_bin(SINE[128]) == (11585, 11585)
    assert split_bin(SINE[255]) == (101, 16384)


def test_quadrant_unfold():
    assert sm.rotation_factor(2048, SINE) == (11585, 11585)
    assert sm.rotation_factor(4096, SINE) == (0, 16384)
    assert sm.rotation_factor(4096 + 2048, SINE) == (-11585, 11585)
    assert sm.rotation_factor(8192, SINE) == (-16384, 0)
    assert sm.rotation_factor(12288 + 15, SINE) == (0, -16384)


def test_full_scale_45_degrees_saturates_q():
    _, w0, _, peer, sat0, sat1 = one_bin(join_bin(-32768, -32768), peer=make_peer(0, 2048))
    assert split_bin(w0) == (0, -32768)
    assert peer == 0 and sat0 and not sat1


def test_rounding_carry_near_full_scale():
    peer = make_peer(0, 0, {1: (-1, 0)})
    _, w0, _, _, sat0, _ = one_bin(join_bin(32767, 0), peer=peer, neighbours=[join_bin(128, 0)])
    assert split_bin(w0) == (32767, 0) and sat0
    _, w0, _, _, sat0, _ = one_bin(join_bin(32767, 0), peer=peer, neighbours=[join_bin(127, 0)])
    assert split_bin(w0) == (32767, 0) and not sat0


def test_shift_extremes():
    # r = 7 and r = 37
    _, w0, _, _, sat0, _ = one_bin(join_bin(1, -1), exp=15, slot_exp=0, peer=make_peer(0, 0))
    assert split_bin(w0) == (32767, -32768) and sat0
    _, w0, _, _, _, _ = one_bin(join_bin(32767, -32768), exp=0, slot_exp=15, peer=make_peer(0, 0))
    assert split_bin(w0) == (1, -1)
    assert sm.normalize(-(1 << 21), 22) == 0
    assert sm.normalize(-(1 << 21) - 1, 22) == -1
    assert sm.normalize((65535 << 21) + (1 << 21), 22) == 32767


def test_canceller_edges_and_ntaps():
    peer = make_peer(0, 0, {-2: (1, 0), -1: (2, 0), 1: (4, 0), 2: (8, 0)})
    bins = [join_bin(256, 0), join_bin(256, 0), join_bin(256, 0)] + [0] * (NBINS - 3)
    page_map = [0x10] * NRB
    peers = [[peer & ((1 << 46) - 1), peer >> 46]] * 16
    out = sm.correct_symbol(bins, bins, NBINS, 0, 0, page_map, peers, 0, SINE, 2)
    # Bin 0 has no left neighbours, bin 1 lacks d = -2.
    assert split_bin(out[0][1])[0] == 256 - 4 - 8
    assert split_bin(out[1][1])[0] == 256 - 2 - 4
    out = sm.correct_symbol(bins, bins, NBINS, 0, 0, page_map, peers, 0, SINE, 1)
    assert split_bin(out[1][1])[0] == 256 - 2 - 4
    assert split_bin(out[0][1])[0] == 256 - 4
    # A broken symbol takes the bins beyond its last good one as zero.
    out = sm.correct_symbol(bins, bins, 2, 0, 0, page_map, peers, 0, SINE, 2)
    assert len(out) == 2 and split_bin(out[0][1])[0] == 256 - 4


def test_unmapped_block():
    peer = make_peer(0, 4096, {1: (16, 0)})
    page_map = [0x10, 0] + [0x10] * (NRB - 2)
    peers = [[peer & ((1 << 46) - 1), peer >> 46]] * 16
    bins = [join_bin(1000, 0)] * NBINS
    out = sm.correct_symbol(bins, bins, NBINS, 0, 0, page_map, peers, 0, SINE, 2)
    # Bin 11 sees an unmapped neighbour, bin 12 is not rotated, bin 23 is
    # cancelled by its mapped neighbour and rounded half up.
    assert split_bin(out[11][1]) == (0, 1000)
    assert split_bin(out[12][1]) == (1000, 0) and out[12][3] == 0x10
    assert split_bin(out[23][1]) == (938, 0)


# TRANSACTIONS

def model_with_tables(revision="base"):
    m = sm.SlocModel(revision=revision)
    for _ in range(4):
        m.step(rst_n=0)

    def command(op, addr=0, data=0):
        m.step(valid=1, cfg=1, idx=addr, a0=data & 0xFFFFFFFF, a1=(op << 28) | (data >> 32))

    for a, value in enumerate(SINE):
        command(sm.OP_WR_SINE, a, value)
    for page in (0, 1):
        for peer in range(16):
            command(sm.OP_WR_PEER_LO, (page << 4) | peer, 0)
            command(sm.OP_WR_PEER_HI, (page << 4) | peer, 0)
        for rb in range(NRB):
            command(sm.OP_WR_MAP, (page << 7) | rb, 0x10)
        command(sm.OP_SET_EXP, page, 0)
    return m, command


def send_symbol(m, count=NBINS):
    for k in range(count):
        m.step(valid=1, sos=int(k == 0), idx=k, a0=join_bin(k, 0), a1=0)


def test_commands_and_errors():
    m, command = model_with_tables()
    command(sm.OP_READ, 0)
    command(sm.OP_READ, 0xC)
    command(0xB, 0x21)
    command(sm.OP_WR_MAP, 106, 0x10)
    command(sm.OP_DRAIN, 3)
    command(0xC, 0x5)
    words = [(b.a1 >> 28, b.idx, b.a0) for b in m.responses]
    assert words == [(1, 0, 0x534C0001), (0xE, 0xC, 0x2A), (0xE, 0x21, 0x1B), (0xE, 106, 0x24), (0xE, 3, 0x38),
                     (0xE, 5, 0x1C)]


def test_capture_drop_and_drain():
    m, command = model_with_tables()
    command(sm.OP_SLOT_START)
    for _ in range(4):
        send_symbol(m)
    assert m.counters[sm.REG_SYMBOLS_DROPPED] == 1 and m.last_store_symbol == 3
    command(sm.OP_EST_READY, 0)
    command(sm.OP_DRAIN, 1)
    command(sm.OP_DRAIN, 2)
    for _ in range(1500):
        m.step()
    assert m.drain is None
    assert len(m.drained) == NBINS and all(b.sym == 1 for b in m.drained)
    assert [(b.a1 >> 28, b.idx, b.sym) for b in m.responses] == [(0xE, 2, 0), (2, 1, 1)]
    assert split_bin(m.drained[5].a0) == (5, 0)


def test_broken_capture_frees_buffer():
    m, command = model_with_tables()
    command(sm.OP_SLOT_START)
    send_symbol(m, 10)
    m.step()
    send_symbol(m)
    assert m.counters[sm.REG_CAPTURES_ABORTED] == 1 and m.counters[sm.REG_PROTOCOL_ERRORS] == 1
    assert m.buffers[0]["state"] == sm.FULL and m.buffers[0]["number"] == 1


def test_counter_stops_at_ffff():
    m, _ = model_with_tables()
    m.counters[sm.REG_PROTOCOL_ERRORS] = 0xFFFE
    for _ in range(3):
        m.step(valid=1, idx=7)
        m.step()
    assert m.counters[sm.REG_PROTOCOL_ERRORS] == 0xFFFF


# TEST MODE

def send_symbol_in_test_mode(m):
    for k in range(NBINS):
        m.step(valid=1, sos=int(k == 0), idx=k, a0=join_bin(k, 0), test_mode=1)
    for _ in range(sm.STORE_SETTLE):
        m.step(test_mode=1)


def test_table_writes_in_test_mode_have_no_effect():
    m, command = model_with_tables()
    m.step(test_mode=1)
    m.step(valid=1, cfg=1, idx=7, a0=0x1234, a1=sm.OP_WR_SINE << 28, test_mode=1)
    m.step(valid=1, cfg=1, idx=0x12, a0=99, a1=sm.OP_WR_PEER_LO << 28, test_mode=1)
    for _ in range(sm.TABLE_SETTLE):
        m.step(test_mode=1)
    m.step()
    assert m.sine[7] == SINE[7] and m.peers[1][2] == [0, 0]


def test_capture_in_test_mode_is_not_drained():
    m, command = model_with_tables()
    command(sm.OP_SLOT_START)
    m.step(test_mode=1)
    send_symbol_in_test_mode(m)
    command(sm.OP_EST_READY, 0)
    try:
        command(sm.OP_DRAIN, 0)
    except sm.ModelError:
        pass
    else:
        raise AssertionError("drain of a buffer captured in test mode")
    m.step(rst_n=0, test_mode=1)
    m.step(rst_n=0)
    m.step(rst_n=0)
    command(sm.OP_DRAIN, 0)
    assert m.responses[-1].a0 == sm.OP_DRAIN | (sm.REASON_DRAIN << 4)


def test_test_mode_needs_a_quiet_store():
    m, command = model_with_tables()
    command(sm.OP_SLOT_START)
    send_symbol(m, 20)
    try:
        m.step(valid=1, idx=20, test_mode=1)
    except sm.ModelError:
        return
    raise AssertionError("test_mode rose during a capture")

# RECEIVED POWER
# With zero taps, no rotation and equal exponents every output equals its input,
# so bin k of send_symbol has energy k squared.

EVEN_SQUARES = 342204040     # sum of k^2 over even k below 1272
ODD_SQUARES = 343012396


def idle(m, n=sm.RSRP_SETTLE):
    for _ in range(n):
        m.step()


def rsrp_results(m, first=0):
    out = []
    for b in m.responses[first:]:
        data = b.a0 | ((b.a1 & 0xFFFFFFF) << 32)
        out.append((b.a1 >> 28, b.idx, data & sm.ENERGY_MAX, data >> 40, b.dont_care))
    return out


def test_id_by_revision():
    for revision, value in (("base", 0x534C0001), ("final", 0x534C0002), ("final-eco", 0x534C0003)):
        m, command = model_with_tables(revision)
        command(sm.OP_READ, sm.REG_ID)
        assert m.responses[-1].a0 == value


def test_unknown_revision_is_refused():
    try:
        sm.SlocModel(revision="draft")
    except ValueError:
        return
    raise AssertionError("revision draft accepted")


def test_rsrp_even_comb_peers_and_unmapped():
    m, command = model_with_tables("final")
    command(sm.OP_WR_MAP, 1, 0x13)
    command(sm.OP_WR_MAP, 2, 0)
    command(sm.OP_RSRP_CFG, 0, (1 << 0) | (1 << 14))
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    idle(m)
    command(sm.OP_RSRP_READ, 3)
    command(sm.OP_RSRP_READ, 0x7F0)
    command(sm.OP_RSRP_READ, 3)
    # Peer 3 has even bins 12 to 22; bins 12 to 35 are not peer 0's.
    assert rsrp_results(m) == [(4, 3, 1804, 6, False),
                               (4, 0, EVEN_SQUARES - 1804 - 5116, 624, False),
                               (4, 3, 0, 0, False)]


def test_rsrp_odd_comb_and_symbol_mask():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, (1 << 1) | (2 << 14))
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    send_symbol(m)
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, ODD_SQUARES, 636, False)]


def test_rsrp_comb_3_is_refused():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1 | (2 << 14))
    command(sm.OP_RSRP_CFG, 0x55, 0x3FFF | (3 << 14))
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(0xE, 0x55, 0x2B, 0, False), (4, 0, ODD_SQUARES, 636, False)]


def test_rsrp_settle_window():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1)
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    idle(m, sm.RSRP_SETTLE - 2)
    command(sm.OP_RSRP_READ, 0)
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    command(sm.OP_RSRP_READ, 0)
    # The first read may miss the last bins, so neither it nor the next is known.
    assert [r[4] for r in rsrp_results(m)] == [True, True, False]
    assert rsrp_results(m)[2][2:4] == (0, 0)


def test_rsrp_setting_changed_behind_a_symbol():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1)
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    command(sm.OP_RSRP_CFG, 0, 1 | (1 << 14))
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m)[0][4]


def test_rsrp_saturation():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1)
    command(sm.OP_EST_READY, 0)
    full = join_bin(-32768, -32768)
    for k in range(NBINS):
        m.step(valid=1, sos=int(k == 0), idx=k, a0=full, a1=full)
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, sm.ENERGY_MAX, 1272, False)]
    assert sm.rsrp_word(sm.ENERGY_MAX - 1, 65534) == (sm.ENERGY_MAX - 1) | (0xFFFE << 40)
    assert sm.rsrp_word(256 << 32, 65536) == sm.ENERGY_MAX | (0xFFFF << 40)


def test_rsrp_drained_symbol():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1 << 1)
    command(sm.OP_SLOT_START)
    send_symbol(m)
    send_symbol(m)
    command(sm.OP_EST_READY, 0)
    command(sm.OP_DRAIN, 1)
    command(sm.OP_RSRP_READ, 0)
    idle(m, 200)
    command(sm.OP_RSRP_READ, 5)
    command(sm.OP_RSRP_READ, 0)
    while m.drain is not None:
        m.step()
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    # The read as the drain starts sees none of it; one during the drain splits it.
    results = [r for r in rsrp_results(m) if r[0] == 4]
    assert [r[:2] + r[4:] for r in results] == [(4, 0, False), (4, 5, False), (4, 0, True), (4, 0, True)]
    assert results[0][2:4] == (0, 0) and results[1][2:4] == (0, 0)
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1 << 1)
    command(sm.OP_SLOT_START)
    send_symbol(m)
    send_symbol(m)
    command(sm.OP_EST_READY, 0)
    command(sm.OP_DRAIN, 1)
    while m.drain is not None:
        m.step()
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m)[-1] == (4, 0, EVEN_SQUARES + ODD_SQUARES, 1272, False)


def test_rsrp_reset_clears_sums_and_mask():
    m, command = model_with_tables("final")
    command(sm.OP_RSRP_CFG, 0, 1)
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    idle(m)
    m.step(rst_n=0)
    m.step(rst_n=0)
    command(sm.OP_RSRP_READ, 0)
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, 0, 0, False), (4, 0, 0, 0, False)]


# PAGE FILTER
# Page 1's slot exponent is 1, so bin k leaves as (k + 1) // 2 on page 1 and
# the two pages' sums differ.

PAGE0_SQUARES = EVEN_SQUARES + ODD_SQUARES
PAGE1_SQUARES = sum(((k + 1) // 2) ** 2 for k in range(NBINS))
FILTER_ON = 1 << 17
PAGE_BIT = 1 << 16


def model_with_pages(revision="final-eco"):
    m, command = model_with_tables(revision)
    command(sm.OP_SET_EXP, 1, 1)
    return m, command


def live_on_both_pages(m, command):
    """Live symbol 0 with page 0, then symbol 1 with page 1."""
    command(sm.OP_EST_READY, 0)
    send_symbol(m)
    command(sm.OP_EST_READY, 1)
    send_symbol(m)
    idle(m)


def test_page_filter_off_measures_both_pages():
    m, command = model_with_pages()
    command(sm.OP_RSRP_CFG, 0, 0x3 | PAGE_BIT)
    live_on_both_pages(m, command)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, PAGE0_SQUARES + PAGE1_SQUARES, 2 * NBINS, False)]


def test_page_filter_on_each_page():
    for page, energy in ((0, PAGE0_SQUARES), (1, PAGE1_SQUARES)):
        m, command = model_with_pages()
        command(sm.OP_RSRP_CFG, 0, 0x3 | FILTER_ON | (page << 16))
        live_on_both_pages(m, command)
        command(sm.OP_RSRP_READ, 0)
        assert rsrp_results(m) == [(4, 0, energy, NBINS, False)]


def test_final_ignores_the_page_bits():
    m, command = model_with_pages("final")
    command(sm.OP_RSRP_CFG, 0, 0x3 | FILTER_ON | PAGE_BIT)
    live_on_both_pages(m, command)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, PAGE0_SQUARES + PAGE1_SQUARES, 2 * NBINS, False)]


def drain_symbol_1(page, filter_page, read_during=False):
    """Drain stored symbol 1 with the given page under a filter on filter_page."""
    m, command = model_with_pages()
    command(sm.OP_RSRP_CFG, 0, 0x2 | FILTER_ON | (filter_page << 16))
    command(sm.OP_SLOT_START)
    send_symbol(m)
    send_symbol(m)
    command(sm.OP_EST_READY, 0)
    command(sm.OP_DRAIN, (page << 2) | 1)
    if read_during:
        idle(m, 300)
        command(sm.OP_RSRP_READ, 0)
    while m.drain is not None:
        m.step()
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    return [r for r in rsrp_results(m) if r[0] == 4]


def test_page_filter_drained_bins_use_the_drain_page():
    assert drain_symbol_1(1, 1) == [(4, 0, PAGE1_SQUARES, NBINS, False)]
    assert drain_symbol_1(1, 0) == [(4, 0, 0, 0, False)]
    assert drain_symbol_1(0, 0) == [(4, 0, PAGE0_SQUARES, NBINS, False)]


def test_page_filter_read_during_a_drain():
    # Drained bins of the filtered-out page never count, so both reads are certain.
    assert drain_symbol_1(1, 0, read_during=True) == [(4, 0, 0, 0, False), (4, 0, 0, 0, False)]
    assert [r[4] for r in drain_symbol_1(1, 1, read_during=True)] == [True, True]


def test_page_filter_drain_across_slot_start():
    m, command = model_with_pages()
    command(sm.OP_RSRP_CFG, 0, 0x3 | FILTER_ON | PAGE_BIT)
    command(sm.OP_SLOT_START)
    send_symbol(m)
    send_symbol(m)
    command(sm.OP_DRAIN, 1)
    idle(m, 300)
    command(sm.OP_SLOT_START)
    command(sm.OP_EST_READY, 1)
    send_symbol(m)
    send_symbol(m)
    while m.drain is not None:
        m.step()
    idle(m)
    command(sm.OP_RSRP_READ, 0)
    # Drained symbol 1 of page 0 and live symbol 1 of page 1 share peer 0 and the mask.
    assert rsrp_results(m)[-1] == (4, 0, 2 * PAGE1_SQUARES, 2 * NBINS, False)


def test_page_filter_comb_3_keeps_page_and_filter():
    m, command = model_with_pages()
    command(sm.OP_RSRP_CFG, 0, 0x3 | FILTER_ON | PAGE_BIT)
    command(sm.OP_RSRP_CFG, 0x21, 0x3FFF | (3 << 14) | FILTER_ON)
    command(sm.OP_RSRP_CFG, 0x22, 0x3FFF | (3 << 14) | PAGE_BIT)
    live_on_both_pages(m, command)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(0xE, 0x21, 0x2B, 0, False), (0xE, 0x22, 0x2B, 0, False),
                               (4, 0, PAGE1_SQUARES, NBINS, False)]


def test_page_filter_reset_clears_page_and_filter():
    m, command = model_with_pages()
    command(sm.OP_RSRP_CFG, 0, 0x3 | FILTER_ON | PAGE_BIT)
    m.step(rst_n=0)
    m.step(rst_n=0)
    assert m.rsrp_history[-1][1:] == (0, 0, None)
    command(sm.OP_RSRP_CFG, 0, 0x3)
    live_on_both_pages(m, command)
    command(sm.OP_RSRP_READ, 0)
    assert rsrp_results(m) == [(4, 0, PAGE0_SQUARES + PAGE1_SQUARES, 2 * NBINS, False)]


if __name__ == "__main__":
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("PASS", name)
            except Exception as error:  # noqa: BLE001
                failed += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failed else 0)
