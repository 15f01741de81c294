#!/usr/bin/env python3
"""Unit checks of the let_builder reference model. Runs under pytest or as python3 model/test_model.py."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import let_model as lm

FULL = lm.MASK24


def record(x=0, y=0, z=0, radius_sq=0, child_mask=0, pointer=0):
    return lm.unpack_record(lm.pack_record(x, y, z, radius_sq, child_mask, pointer))


def box(lo, hi, tag=0):
    return lm.Box(tuple(lo), tuple(hi), tag)


# opening test

def test_inside_box_opens_on_any_radius():
    inside = record(0x1800, 0x1800, 0x1800, radius_sq=1)
    area = box((0x1000,) * 3, (0x2000,) * 3)
    assert lm.distance_sum(inside, area) == 0
    assert lm.opened(inside, area)
    assert not lm.opened(record(0x1800, 0x1800, 0x1800, radius_sq=0), area)


def test_distance_rounds_toward_zero():
    # x: 0x0A00 - 0x0300 = 0x0700, upper 16 bits 7, square 49
    # z: 0x5000FF - 0x500000 = 0xFF, upper 16 bits 0
    node = record(0x000300, 0x001000, 0x5000FF)
    area = box((0x000A00, 0x000000, 0x000000), (0x100000, 0x100000, 0x500000))
    assert lm.distance_sum(node, area) == 49
    assert not lm.opened(record(0x000300, 0x001000, 0x5000FF, radius_sq=49), area)
    assert lm.opened(record(0x000300, 0x001000, 0x5000FF, radius_sq=50), area)


def test_each_axis_adds_its_square():
    # 0x300 below on x (3), 0x4FF above on y (4), 0x5FF above on z (5): 9 + 16 + 25
    node = record(0x1000, 0x24FF, 0x35FF)
    area = box((0x1300, 0x1000, 0x1000), (0x2000, 0x2000, 0x3000))
    assert lm.distance_sum(node, area) == 50


def test_inverted_box_takes_the_first_rule_that_applies():
    area = box((0x1000, 0, 0), (0x0100, FULL, FULL))
    # below lo: lo - c = 0x0800, so 8 squared
    assert lm.distance_sum(record(0x0800, 5, 5), area) == 64
    # above lo and above hi: c - hi = 0x1F00, so 31 squared
    assert lm.distance_sum(record(0x2000, 5, 5), area) == 961
    # at lo: not below lo but above hi, so c - hi = 0x0F00
    assert lm.distance_sum(record(0x1000, 5, 5), area) == 225


def test_largest_sum_fits_34_bits_and_full_radius_opens():
    far = box((FULL,) * 3, (FULL,) * 3)
    node = record(0, 0, 0, radius_sq=lm.MASK34)
    assert lm.distance_sum(node, far) == 3 * 0xFFFF * 0xFFFF
    assert lm.distance_sum(node, far) < 1 << 34
    assert lm.opened(node, far)


# formats

def test_record_fields():
    word = lm.pack_record(0x123456, 0x654321, 0xABCDEF, 0x3_0000_0001, 0xA5, 0x3FFF)
    assert word & 0xFFFFFF == 0x123456
    assert word >> 24 & 0xFFFFFF == 0x654321
    assert word >> 48 & 0xFFFFFF == 0xABCDEF
    assert word >> 72 & lm.MASK34 == 0x3_0000_0001
    assert word >> 106 & 0xFF == 0xA5
    assert word >> 114 == 0x3FFF
    decoded = lm.unpack_record(word)
    assert decoded.child_base == 0x3FF and decoded.child_count == 4 and decoded.bucket == 0x3FFF


def test_flits():
    word = lm.pack_record(0x111111, 0x222222, 0x333333, 7, 0, 0x2ABC)
    payload = (1 << 128) - 3
    node = lm.node_flit(0xC3, 0x2F5, word, payload)
    assert node & 3 == lm.KIND_NODE
    assert node >> 2 & 0xFF == 0xC3
    assert node >> 10 & 0x3FF == 0x2F5
    assert node >> 20 & 0xFFF == 0
    assert node >> 32 & (1 << 72) - 1 == 0x333333_222222_111111
    assert node >> 104 & 0xFFFFFF == 0
    assert node >> 128 == payload
    bucket = lm.bucket_flit(0x01, 5, 0x2ABC)
    assert bucket == 2 | 0x01 << 2 | 5 << 10 | 0x2ABC << 32
    end = lm.end_flit(0xFF, lm.STACK_FULL | lm.WALK_BOUND)
    assert end == 3 | 0xFF << 2 | 0x18 << 32


def test_pass_beat():
    area = box((1, 2, 3), (4, 5, 6), 0x9A)
    beat = lm.pack_pass_beat(area, True, reserved=0x7F)
    assert beat == 1 | 2 << 24 | 3 << 48 | 4 << 72 | 5 << 96 | 6 << 120 | 0x9A << 144 | 1 << 152 | 0x7F << 153
    assert lm.unpack_pass_beat(beat) == (area, True)


# walk

def small_tree():
    # 0: root, children 1..3
    # 1: leaf, opened only for lane 0 (bucket), accepted for lane 1
    # 2: internal, children 4..5, opened for both lanes
    # 3: leaf, accepted for both lanes
    # 4: leaf opened for both, 5: leaf accepted for both
    words = [
        lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x07, 1),
        lm.pack_record(0x080000, 0x080000, 0x080000, 5, 0, 0x1111),
        lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x81, 4),
        lm.pack_record(0x900000, 0x900000, 0x900000, 0, 0, 0x3333),
        lm.pack_record(0x100000, 0x100000, 0x100000, 1, 0, 0x0444),
        lm.pack_record(0x100000, 0x100000, 0x100000, 0, 0, 0x0555),
    ]
    payloads = [0xA0 + address for address in range(len(words))]
    return words, payloads


def test_walk_depth_first_per_lane():
    words, payloads = small_tree()
    lane0 = box((0x080000,) * 3, (0x100000,) * 3, 0x10)
    lane1 = box((0x100000,) * 3, (0x200000,) * 3, 0x20)
    # lane 1: node 1 is 0x80000 below on each axis, 0x800 after rounding, so it is accepted
    result = lm.walk(words, payloads, [lane0, lane1])
    assert result.flags == 0
    assert result.streams[0] == [
        lm.bucket_flit(0x10, 1, 0x1111),
        lm.bucket_flit(0x10, 4, 0x0444),
        lm.node_flit(0x10, 5, words[5], payloads[5]),
        lm.node_flit(0x10, 3, words[3], payloads[3]),
        lm.end_flit(0x10, 0),
    ]
    assert result.streams[1] == [
        lm.node_flit(0x20, 1, words[1], payloads[1]),
        lm.bucket_flit(0x20, 4, 0x0444),
        lm.node_flit(0x20, 5, words[5], payloads[5]),
        lm.node_flit(0x20, 3, words[3], payloads[3]),
        lm.end_flit(0x20, 0),
    ]
    assert result.streams[2] == [] and result.streams[3] == []
    assert result.descents == 2


def test_issued_counts_the_squashed_siblings():
    words, payloads = small_tree()
    lanes = [box((0x080000,) * 3, (0x100000,) * 3, 0x10), box((0x100000,) * 3, (0x200000,) * 3, 0x20)]
    # node 3 is in flight behind the descent at node 2 and is tested again after the pop
    result = lm.walk(words, payloads, lanes)
    assert (result.tested, result.issued) == (6, 7)

    # a failing node squashes its younger siblings too
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x01, 2)
    result = lm.walk(words, payloads, [box((0,) * 3, (FULL,) * 3, 9)])
    assert result.flags == lm.CHILD_ORDER
    assert (result.tested, result.issued) == (3, 4)

    # six of the seven siblings behind the first of eight children are in flight
    words = [lm.pack_record(0, 0, 0, lm.MASK34, 0xFF, 1), lm.pack_record(0, 0, 0, lm.MASK34, 0x01, 9)]
    words += [lm.pack_record(0, 0, 0, lm.MASK34, 0, address) for address in range(2, 10)]
    result = lm.walk(words, [0] * len(words), [box((0,) * 3, (FULL,) * 3, 1)])
    assert result.flags == 0 and result.descents == 2
    assert (result.tested, result.issued) == (10, 16)


def test_accepted_internal_node_is_not_checked():
    words, payloads = small_tree()
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, 0, 0x81, 1)
    result = lm.walk(words, payloads, [box((0,) * 3, (FULL,) * 3, 1)])
    assert result.flags == 0
    assert [flit & 3 for flit in result.streams[0]] == [2, 1, 1, 3]


def test_no_tree():
    result = lm.walk([], [], [box((0,) * 3, (1,) * 3, tag) for tag in (5, 6, 7)])
    assert result.flags == lm.NO_TREE
    assert result.streams[:3] == [[lm.end_flit(tag, lm.NO_TREE)] for tag in (5, 6, 7)]
    assert result.streams[3] == []


def test_self_and_back_pointers():
    words, payloads = small_tree()
    everything = [box((0,) * 3, (FULL,) * 3, 9)]
    for base in (2, 1):
        words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x01, base)
        result = lm.walk(words, payloads, everything)
        assert result.flags == lm.CHILD_ORDER
        assert result.streams[0] == [lm.bucket_flit(9, 1, 0x1111), lm.end_flit(9, lm.CHILD_ORDER)]


def test_child_range_counts_past_address_1023():
    words, payloads = small_tree()
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x03, 0x3FF)
    result = lm.walk(words, payloads, [box((0,) * 3, (FULL,) * 3, 9)])
    assert result.flags == lm.CHILD_RANGE
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x03, 5)
    assert lm.walk(words, payloads, [box((0,) * 3, (FULL,) * 3, 9)]).flags == lm.CHILD_RANGE
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, lm.MASK34, 0x03, 4)
    assert lm.walk(words, payloads, [box((0,) * 3, (FULL,) * 3, 9)]).flags == 0


def test_stack_holds_65_groups():
    def ladder(levels):
        words = [lm.pack_record(0, 0, 0, lm.MASK34, 0x07, 1)]
        for level in range(levels):
            words += [lm.pack_record(0, 0, 0, lm.MASK34, 0, level),
                      lm.pack_record(0, 0, 0, lm.MASK34, 0x07, 1 + 3 * (level + 1)),
                      lm.pack_record(0, 0, 0, lm.MASK34, 0, 0x100 + level)]
        return words + [lm.pack_record(0, 0, 0, lm.MASK34, 0, 0)] * 3

    everything = [box((0,) * 3, (FULL,) * 3, 1)]
    full = ladder(65)
    result = lm.walk(full, [0] * len(full), everything)
    assert result.flags == 0
    deeper = ladder(66)
    result = lm.walk(deeper, [0] * len(deeper), everything)
    assert result.flags == lm.STACK_FULL
    assert [flit >> 32 & 0x3FFF for flit in result.streams[0][:-1]] == list(range(66))


def test_walk_bound_on_overlapping_groups():
    words = [lm.pack_record(0, 0, 0, lm.MASK34, 0x03, k + 1) for k in range(51)]
    words += [lm.pack_record(0, 0, 0, lm.MASK34, 0, 51), lm.pack_record(0, 0, 0, lm.MASK34, 0, 52)]
    result = lm.walk(words, [0] * len(words), [box((0,) * 3, (FULL,) * 3, 2)])
    # root to 50 takes 51 descents, 50 again and 49 take two more; 50 under 49 would be the 54th
    assert result.flags == lm.WALK_BOUND
    assert result.descents == 53
    assert [flit >> 10 & 0x3FF for flit in result.streams[0][:-1]] == [51, 52, 51, 51, 52]


def test_load_stops_at_1024_beats_and_pass_at_lanes_beats():
    beats = [lm.load_beat(lm.pack_record(0, 0, 0, 0, 0, address), address) for address in range(1030)]
    area = box((0,) * 3, (1,) * 3, 3)
    passes = [lm.pack_pass_beat(area, False)] * 6
    result = lm.walk_beats(beats, passes)
    assert [len(stream) for stream in result.streams] == [2] * lm.LANES


def test_doubt_is_reported():
    # node 2 points at itself, lane 0 descends it and lane 1 accepts it
    words, payloads = small_tree()
    words[2] = lm.pack_record(0x100000, 0x100000, 0x100000, 1, 0x01, 2)
    near = box((0x100000,) * 3, (0x100000,) * 3, 1)
    far = box((0x180000,) * 3, (0x180000,) * 3, 2)
    result = lm.walk(words, payloads, [near, far])
    assert result.flags == lm.CHILD_ORDER
    assert result.doubts


# status registers under CONTROL.clear

def take_clear(status, value=1):
    """CONTROL.clear written, and the three idle edges after which the core's bit holds it."""
    for _ in range(3):
        status.edge(control_clear=value)
    assert status.clear == value


def status_with_errors(release, flags=lm.CHILD_ORDER):
    status = lm.Status(release)
    status.edge(pass_end=True, pass_flags=flags)
    status.edge(credit_overflow=True)
    status.edge()
    assert status.errors == flags | lm.CREDIT_OVERFLOW
    assert status.counters["passes"] == 1
    return status


def test_status_records_flags_at_once_and_counts_a_cycle_later():
    status = lm.Status()
    status.edge(pass_end=True, pass_flags=lm.NO_TREE, tested=True, flit_sent=True)
    assert status.errors == lm.NO_TREE
    assert status.counters == {"passes": 0, "nodes_tested": 0, "flits_sent": 1, "issue_stalls": 0}
    status.edge(stalled=True)
    assert status.counters == {"passes": 1, "nodes_tested": 1, "flits_sent": 1, "issue_stalls": 0}
    status.edge()
    assert status.counters["issue_stalls"] == 1
    # flags only count with the end entry
    status.edge(pass_flags=lm.WALK_BOUND)
    assert status.errors == lm.NO_TREE


def test_status_clear_passes_two_flops_and_waits_for_the_walker():
    status = lm.Status()
    status.edge(control_clear=1)
    status.edge(control_clear=1)
    assert status.clear == 0
    status.edge(control_clear=1, walker_idle=False)
    assert status.clear == 0
    status.edge(control_clear=1)
    assert status.clear == 1


def test_status_flag_in_the_cycle_the_clear_is_taken():
    status = lm.Status("1.1")
    status.edge(control_clear=1)
    status.edge(control_clear=1)
    status.edge(control_clear=1, credit_overflow=True)
    assert status.clear == 1
    assert status.registers()["errors"] == lm.CREDIT_OVERFLOW
    status.edge(control_clear=1)
    assert status.errors == 0
    take_clear(status, 0)
    assert status.errors == 0


def test_status_flag_under_clear_is_dropped():
    status = lm.Status("1.1")
    take_clear(status)
    status.edge(control_clear=1, pass_end=True, pass_flags=lm.STACK_FULL, credit_overflow=True)
    assert status.errors == 0
    # raised in the cycle whose edge drops the bit: still dropped
    status.edge(control_clear=0)
    status.edge(control_clear=0)
    status.edge(control_clear=0, credit_overflow=True)
    assert status.clear == 0 and status.errors == 0
    status.edge(credit_overflow=True)
    assert status.errors == lm.CREDIT_OVERFLOW


def test_status_clear_set_during_a_pass():
    status = status_with_errors("1.1")
    for _ in range(6):
        status.edge(control_clear=1, walker_idle=False)
    assert status.clear == 0
    status.edge(control_clear=1, walker_idle=False, pass_end=True, pass_flags=lm.STACK_FULL)
    seen = []
    for _ in range(3):
        seen.append(status.registers()["errors"])
        status.edge(control_clear=1)
    # set in the cycle after the end entry and the next, then cleared with the rest
    assert seen == [lm.STACK_FULL | lm.CHILD_ORDER | lm.CREDIT_OVERFLOW] * 2 + [0]
    assert status.registers() == {"errors": 0, "passes": 0, "nodes_tested": 0, "flits_sent": 0, "issue_stalls": 0}


def test_status_pass_started_under_clear_keeps_the_bit():
    status = lm.Status("1.1")
    take_clear(status)
    status.edge(control_clear=1)
    for _ in range(6):
        status.edge(control_clear=0, walker_idle=False, tested=True)
    assert status.clear == 1
    status.edge(control_clear=0, walker_idle=False, pass_end=True, pass_flags=lm.CHILD_ORDER)
    status.edge(control_clear=0)
    assert status.clear == 0
    status.edge()
    assert status.registers() == {"errors": 0, "passes": 0, "nodes_tested": 0, "flits_sent": 0, "issue_stalls": 0}
    status.edge(pass_end=True, pass_flags=lm.CHILD_ORDER)
    assert status.errors == lm.CHILD_ORDER


def test_status_clear_overwritten_within_a_pass_is_never_taken():
    for release in lm.RELEASES:
        status = status_with_errors(release)
        kept = status.registers()
        for value in (1,) * 8 + (0,) * 8:
            status.edge(control_clear=value, walker_idle=False)
        for _ in range(3):
            status.edge()
        assert status.clear == 0
        assert status.registers() == kept


def test_status_snapshot_in_the_first_cycle_of_the_clear():
    status = status_with_errors("1.1")
    before = status.registers()
    status.edge(control_clear=1)
    status.edge(control_clear=1)
    status.edge(control_clear=1)
    assert status.clear == 1
    assert status.registers() == before
    status.edge(control_clear=1)
    assert set(status.registers().values()) == {0}


def test_status_core_reset_with_clear_set():
    status = status_with_errors("1.1")
    status.edge(control_clear=1)
    for _ in range(16):
        status.edge(control_clear=1, reset=True)
    assert status.clear == 0 and status.errors == 0
    # the synchronizer kept CONTROL.clear, so the first edge out of reset takes it
    status.edge(control_clear=1)
    assert status.clear == 1
    status.edge(control_clear=1, pass_end=True, pass_flags=lm.NO_TREE, credit_overflow=True)
    status.edge(control_clear=1)
    assert status.errors == 0
    take_clear(status, 0)
    status.edge(pass_end=True, pass_flags=lm.NO_TREE)
    assert status.errors == lm.NO_TREE


def test_status_fabric_reset_with_clear_set():
    for busy in (0, 4):
        status = lm.Status("1.1")
        take_clear(status)
        # CONTROL returns to zero with the fabric reset
        status.edge(control_clear=0)
        status.edge(control_clear=0)
        for _ in range(busy):
            status.edge(control_clear=0, walker_idle=False, credit_overflow=True)
            assert status.clear == 1
        status.edge(control_clear=0, credit_overflow=True)
        assert status.clear == 0 and status.errors == 0
        status.edge(credit_overflow=True)
        assert status.errors == lm.CREDIT_OVERFLOW


def test_status_release_10_keeps_errors_through_the_clear():
    status = status_with_errors("1.0")
    kept = status.errors
    take_clear(status)
    status.edge(control_clear=1)
    assert status.errors == kept
    assert set(status.counters.values()) == {0}
    status.edge(control_clear=1, pass_end=True, pass_flags=lm.WALK_BOUND)
    assert status.errors == kept | lm.WALK_BOUND
    assert status.counters["passes"] == 0
    for _ in range(4):
        status.edge(control_clear=0, reset=True)
    assert status.errors == 0


def test_status_release_names():
    for release in ("1.2", 1.1, ""):
        try:
            lm.Status(release)
        except ValueError:
            continue
        raise AssertionError(f"release {release!r} accepted")


# register map by release

def test_map_revision_from_release_15():
    for release in lm.MAP_RELEASES:
        wanted = 0x0105 if release == "1.5" else 0
        assert lm.read_register(release, 0x020) == wanted, release
        assert (0x020 in lm.register_map(release)) == (release == "1.5")
    revision = lm.register_map("1.5")[0x020]
    assert revision.name == "REVISION" and not revision.writable
    assert revision.value >> 8 == 1 and revision.value & 0xFF == 5


def test_map_id_and_listed_words():
    for release in lm.MAP_RELEASES:
        assert lm.read_register(release, 0x000) == 0x4C455406
        names = [register.name for register in lm.register_map(release).values()]
        assert names[:8] == ["ID", "CONTROL", "STATUS", "ERRORS", "PASSES", "NODES_TESTED", "FLITS_SENT", "ISSUE_STALLS"]
        assert [register.name for register in lm.register_map(release).values() if register.writable] == ["CONTROL"]


def test_map_unlisted_words_read_zero():
    state = {register.name: 0xFFFF_FFFF for register in lm.REGISTERS}
    for release in lm.MAP_RELEASES:
        listed = lm.register_map(release)
        for word in range(lm.WORDS):
            value = lm.read_register(release, 4 * word, state)
            if 4 * word not in listed:
                assert value == 0, (release, hex(4 * word))
        assert lm.read_register(release, 0x024, state) == 0
        assert lm.read_register(release, 0xFFC, state) == 0


def test_map_state_and_constants():
    state = {"CONTROL": 3, "STATUS": 0x005A_0002, "ERRORS": 0x21, "PASSES": 2, "NODES_TESTED": 47, "FLITS_SENT": 174,
             "ID": 0, "REVISION": 0}
    for release in ("1.4", "1.5"):
        assert lm.read_register(release, 0x004, state) == 3
        assert lm.read_register(release, 0x008, state) == 0x005A_0002
        assert lm.read_register(release, 0x00C, state) == 0x21
        assert lm.read_register(release, 0x01C, state) == 0
        # constants ignore the state
        assert lm.read_register(release, 0x000, state) == lm.ID_VALUE
    assert lm.read_register("1.5", 0x020, state) == 0x0105
    assert lm.read_register("1.4", 0x020, state) == 0


def test_map_read_returns_the_whole_word():
    for offset in range(4):
        assert lm.read_register("1.5", 0x020 + offset) == 0x0105
        assert lm.read_register("1.5", 0x000 + offset) == lm.ID_VALUE


def test_map_release_and_address_checked():
    for release, address in (("1.6", 0), ("", 0), (1.5, 0), ("1.5", 0x1000), ("1.5", -4)):
        try:
            lm.read_register(release, address)
        except ValueError:
            continue
        raise AssertionError(f"release {release!r} at {address} accepted")
    assert lm.RELEASES == ("1.0", "1.1")


# the 2,048-node store

def test_child_base_bit_10_counts_at_2048_nodes():
    word = lm.pack_record(0, 0, 0, lm.MASK34, 0x01, 0x3C00 | 0x7FF)
    assert lm.unpack_record(word).child_base == 0x3FF
    assert lm.unpack_record(word, 2048).child_base == 0x7FF
    leaf = lm.pack_record(0, 0, 0, 0, 0, 0x3ABC)
    assert lm.unpack_record(leaf, 2048).bucket == 0x3ABC
    for nodes in (512, 4096):
        try:
            lm.unpack_record(word, nodes)
        except ValueError:
            continue
        raise AssertionError(f"{nodes} nodes accepted")


def test_flit_address_in_20_10_at_2048_nodes():
    word = lm.pack_record(0x111111, 0x222222, 0x333333, 7, 0, 0x2ABC)
    node = lm.node_flit(0xC3, 0x7F5, word, 5, 2048)
    assert node >> 10 & 0x7FF == 0x7F5
    assert node >> 21 & 0x7FF == 0
    assert lm.node_flit(0xC3, 0x3F5, word, 5, 2048) == lm.node_flit(0xC3, 0x3F5, word, 5)
    bucket = lm.bucket_flit(0x01, 2047, 0x2ABC, 2048)
    assert bucket == 2 | 0x01 << 2 | 2047 << 10 | 0x2ABC << 32
    assert "address 2047" in lm.describe_flit(bucket, 2048)


def high_tree(base, mask, count):
    """Root 0 with one child at 2,040, which points at base with mask; count records in all."""
    words = [lm.pack_record(0, 0, 0, 0, 0, address) for address in range(count)]
    words[0] = lm.pack_record(0, 0, 0, lm.MASK34, 0x01, 2040)
    words[2040] = lm.pack_record(0, 0, 0, lm.MASK34, mask, base)
    return words


def test_child_range_at_2048_nodes():
    everything = [box((0,) * 3, (FULL,) * 3, 4)]
    for base, mask, count, flags in ((2047, 0x01, 2048, 0), (2046, 0x03, 2048, 0), (2047, 0x03, 2048, lm.CHILD_RANGE),
                                     (2047, 0x01, 2047, lm.CHILD_RANGE), (2046, 0x01, 2047, 0)):
        words = high_tree(base, mask, count)
        result = lm.walk(words, [0] * count, everything, 2048)
        assert result.flags == flags, (base, mask, count, result.flags)
        if not flags:
            addresses = [flit >> 10 & 0x7FF for flit in result.streams[0][:-1]]
            assert addresses == list(range(base, base + bin(mask).count("1")))


def test_walk_bound_at_2048_nodes():
    # overlapping two-child groups: unbounded, the walk would make 2,583 descents
    words = [lm.pack_record(0, 0, 0, 0, 0, address) for address in range(2048)]
    words[0] = lm.pack_record(0, 0, 0, lm.MASK34, 0x01, 2030)
    for address in range(2030, 2046):
        words[address] = lm.pack_record(0, 0, 0, lm.MASK34, 0x03, address + 1)
    words[2046] = lm.pack_record(0, 0, 0, lm.MASK34, 0, 1)
    everything = [box((0,) * 3, (FULL,) * 3, 2)]
    result = lm.walk(words, [0] * 2048, everything, 2048)
    assert result.flags == lm.WALK_BOUND and result.descents == 2048
    # a store of 1,024 stops the same walk at its own bound
    short = [lm.pack_record(0, 0, 0, lm.MASK34, 0x01, 1006)] + words[1:1006] + words[2030:2048]
    for address in range(1006, 1022):
        short[address] = lm.pack_record(0, 0, 0, lm.MASK34, 0x03, address + 1)
    result = lm.walk(short, [0] * 1024, everything, 2048)
    assert result.flags == lm.WALK_BOUND and result.descents == 1024


def test_load_stops_at_2048_beats():
    beats = [lm.load_beat(lm.pack_record(0, 0, 0, 0, 0, address), address) for address in range(2050)]
    beats[0] = lm.load_beat(lm.pack_record(0, 0, 0, lm.MASK34, 0x03, 2046), 0)
    passes = [lm.pack_pass_beat(box((0,) * 3, (FULL,) * 3, 7), True)]
    result = lm.walk_beats(beats, passes, 2048)
    assert [flit >> 10 & 0x7FF for flit in result.streams[0][:-1]] == [2046, 2047]
    assert result.flags == 0
    # at 1,024 nodes the same beats load 1,024 records and bit 10 of the base is ignored
    result = lm.walk_beats(beats, passes)
    assert [flit >> 10 & 0x3FF for flit in result.streams[0][:-1]] == [1022, 1023]


def test_map_of_release_20():
    assert lm.read_register("2.0", 0x020) == 0x0200
    assert lm.revision("2.0") >> 8 == 2 and lm.revision("1.5") >> 8 == 1 and lm.revision("1.4") == 0
    assert [lm.capacity(release) for release in ("1.0", "1.5", "2.0")] == [1024, 1024, 2048]
    assert list(lm.register_map("2.0")) == list(lm.register_map("1.5"))
    assert lm.read_register("2.0", 0x000) == lm.ID_VALUE
    assert lm.read_register("2.0", 0x024, {"REVISION": 5}) == 0
    assert lm.status_word("2.0", loaded=True, count=2048) == 0x0800_0002
    assert lm.status_word("1.5", loaded=True, count=1024) == 0x0400_0002
    assert lm.status_word("2.0", in_reset=True) == 0x8
    for release, count in (("1.5", 1025), ("2.0", 2049), ("2.1", 1)):
        try:
            lm.status_word(release, count=count)
        except ValueError:
            continue
        raise AssertionError(f"release {release!r} with {count} nodes accepted")


# case files

CASES = Path(__file__).resolve().parent.parent / "tests"


def read_cases(path):
    """The steps of a suite file: ("load", beats) or ("pass", beats, expected streams, tree step)."""
    words = [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]
    steps = []
    for index in range(words[0] & 0xFFFFFFFF):
        step = words[1 + index]
        first = step >> 16 & 0xFFFF
        beats = words[first:first + (step >> 32 & 0xFFFF)]
        if step & 0xFF == 1:
            steps.append(("load", beats))
        else:
            lanes = words[step >> 96 & 0xFFFF]
            streams = [words[lanes >> 32 * lane & 0xFFFF:][:lanes >> (16 + 32 * lane) & 0xFFFF] for lane in range(lm.LANES)]
            steps.append(("pass", beats, streams, step >> 64 & 0xFFFF))
    return steps


def bit_124_cleared(beat):
    return beat & ~(1 << 124) if lm.bits(beat, 106, 8) else beat


def released_streams(nodes, clear):
    """Per released suite, the passes whose streams at nodes differ from the committed ones."""
    differing = {}
    for path in sorted((CASES / "cases").glob("*.hex")):
        steps = read_cases(path)
        for step in steps:
            if step[0] != "pass":
                continue
            tree = [] if step[3] == 0xFFFF else [bit_124_cleared(beat) if clear else beat for beat in steps[step[3]][1]]
            if lm.walk_beats(tree, step[1], nodes).streams != step[2]:
                differing[path.name] = differing.get(path.name, 0) + 1
    return differing


def test_released_trees_with_bit_124_cleared_give_the_released_streams():
    assert len(list((CASES / "cases").glob("*.hex"))) == 7
    assert released_streams(1024, clear=False) == {}
    assert released_streams(2048, clear=True) == {}
    # read as they are, the released trees are not valid at 2,048 nodes
    assert set(released_streams(2048, clear=False)) >= {"workload.hex", "opening.hex", "backpressure.hex"}


def test_case_files_match_the_generator():
    import gen_cases
    assert gen_cases.main(["--check"]) == 0


def test_case_files_of_2048_nodes_match_the_generator():
    import gen_cases
    assert gen_cases.main(["--nodes", "2048", "--out", str(CASES / "cases_2k"), "--check"]) == 0
    for path in (CASES / "cases_2k").glob("*.hex"):
        first = path.read_text().splitlines()[0]
        assert first == "// generated by python3 model/gen_cases.py --nodes 2048 --out tests/cases_2k, do not edit", path.name


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAILED {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
