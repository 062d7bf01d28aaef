# ---------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ---------------------------------------------------------------------------
import pathlib
import random
import re
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import l2mc_model as m  # noqa: E402
from l2mc_model import IP_MATRIX, MAC_MATRIX, bucket, ecc_decode, ecc_encode  # noqa: E402

# ===========================================================================
# Helpers
# ===========================================================================


def solve_key(matrices, wanted, bits, seed):
    """A key of the given width whose hash in each way of wanted (way: bucket) is that bucket."""
    rng = random.Random(seed)
    start = rng.getrandbits(bits)
    rows = []
    for way, target in wanted.items():
        for bit in range(8):
            row = matrices[way][bit]
            rows.append([row, ((target >> bit) & 1) ^ (bin(row & start).count("1") & 1)])
    change = 0
    pivots = []
    for row in rows:
        for pivot_row, pivot_bit in pivots:
            if (row[0] >> pivot_bit) & 1:
                row[0] ^= pivot_row[0]
                row[1] ^= pivot_row[1]
        if row[0] == 0:
            if row[1]:
                return None
            continue
        pivot_bit = row[0].bit_length() - 1
        for pivot_row, _ in pivots:
            if (pivot_row[0] >> pivot_bit) & 1:
                pivot_row[0] ^= row[0]
                pivot_row[1] ^= row[1]
        pivots.append((row, pivot_bit))
    for row, pivot_bit in pivots:
        if row[1]:
            change |= 1 << pivot_bit
    key = start ^ change
    for way, target in wanted.items():
        assert bucket(matrices[way], key) == target
    return key


def ip_key_with(wanted, seed, avoid=()):
    for attempt in range(100):
        key = solve_key(IP_MATRIX, wanted, 40, seed * 1000 + attempt)
        if key is not None and key not in avoid:
            return key
    raise AssertionError("no key")


def split(key):
    return key >> 28, key & 0xFFFFFFF


def insert(model, key, index=1, way=0, mac_update=0):
    vlan, group = split(key)
    return model.command(m.OP_IP_INSERT, way, mac_update, 0, group, vlan | (index << 16))


def delete(model, key, way=0, mac_update=0):
    vlan, group = split(key)
    return model.command(m.OP_IP_DELETE, way, mac_update, 0, group, vlan)


def look(model, key, source=63, tag=0x1234):
    vlan, group = split(key)
    return model.lookup(m.request(group, vlan, source, tag))


def mask_write(model, index, mask):
    return model.command(m.OP_MASK_WRITE, index=index, data0=mask & 0xFFFFFFFF, data1=mask >> 32)


def parse_pkg_rows(text, name, width):
    body = re.search(name + r" = '\{(.*?)\n  \};", text, re.S)[1]
    return [[int(value, 16) for value in re.findall(rf"{width}'h([0-9a-f]+)", line)]
            for line in body.strip().split("\n")]


PKG = (ROOT / "rtl" / "l2mc_tables_pkg.sv").read_text()

# ===========================================================================
# Hashes and SEC-DED against the package
# ===========================================================================


def test_ip_hash_rows_match_package():
    rows = parse_pkg_rows(PKG, "IP_HASH", 40)
    assert [list(reversed(way)) for way in reversed(rows)] == IP_MATRIX


def test_mac_hash_rows_match_package():
    rows = parse_pkg_rows(PKG, "MAC_HASH", 35)
    assert [list(reversed(way)) for way in reversed(rows)] == MAC_MATRIX


def test_ecc_constants_match_package():
    from gen_tables_pkg import DATA_POS, WORD_MASK
    masks = [int(value, 16) for value in re.findall(r"64'h([0-9a-f]+)", PKG)]
    assert list(reversed(masks)) == WORD_MASK
    body = re.search(r"DATA_POS = '\{(.*?)\};", PKG, re.S)[1]
    positions = [int(value) for value in re.findall(r"6'd(\d+)", body)]
    assert list(reversed(positions)) == DATA_POS


def test_ecc_zero_word_is_empty_entry():
    assert ecc_encode(0) == 0
    assert ecc_decode(0) == (0, False, False)


def test_ecc_every_single_error_is_corrected():
    rng = random.Random(1)
    for _ in range(20):
        data = rng.getrandbits(57)
        word = ecc_encode(data)
        assert ecc_decode(word) == (data, False, False)
        for bit in range(64):
            assert ecc_decode(word ^ (1 << bit)) == (data, True, False)


def test_ecc_every_double_error_is_detected():
    data = 0x1_2345_6789_ABCD & ((1 << 57) - 1)
    word = ecc_encode(data)
    for first in range(64):
        for second in range(first + 1, 64):
            _, corrected, uncorrectable = ecc_decode(word ^ (1 << first) ^ (1 << second))
            assert uncorrectable and not corrected


def test_matrices_hash_linearly():
    rng = random.Random(2)
    for _ in range(50):
        a, b = rng.getrandbits(40), rng.getrandbits(40)
        for way in range(4):
            assert bucket(IP_MATRIX[way], a ^ b) == bucket(IP_MATRIX[way], a) ^ bucket(IP_MATRIX[way], b)

# ===========================================================================
# IP insert and delete
# ===========================================================================


def test_insert_into_empty_table_takes_way0_slot0():
    model = m.Model()
    key = 0x0AB_0123456
    assert insert(model, key, index=5) == m.RESULT_ADDED
    assert model.present(*split(key)) == (0, m.ip_buckets(key)[0], 0)
    assert len(model.slots) == 1 and model.slots[0][0] == m.TARGET_IP0


def test_free_slots_taken_in_way_and_slot_order():
    model = m.Model()
    anchor = ip_key_with({}, 1)
    buckets = m.ip_buckets(anchor)
    keys = [anchor] + [ip_key_with({0: buckets[0], 1: buckets[1], 2: buckets[2], 3: buckets[3]}, 10 + i, avoid=[anchor])
                       for i in range(7)]
    assert len(set(keys)) == 8
    for number, key in enumerate(keys):
        assert insert(model, key, index=number) == m.RESULT_ADDED
        assert model.present(*split(key)) == (number // 2, buckets[number // 2], number % 2)


def build_neighbourhood(model, escape_way=None, escape_row=None):
    """Fills the eight slots of an anchor key's buckets. The first resident gets escape_row in escape_way."""
    anchor = ip_key_with({}, 77)
    buckets = m.ip_buckets(anchor)
    same = {way: buckets[way] for way in range(4)}
    first = dict(same)
    if escape_way is not None:
        first[escape_way] = escape_row
    residents = [ip_key_with(first, 78, avoid=[anchor])]
    for number in range(7):
        residents.append(ip_key_with(same, 80 + number, avoid=[anchor] + residents))
    for number, key in enumerate(residents):
        assert insert(model, key, index=100 + number) == m.RESULT_ADDED
    return anchor, residents


def test_level1_relocation_moves_first_resident():
    model = m.Model()
    anchor = ip_key_with({}, 77)
    escape = m.ip_buckets(anchor)[1] ^ 0x5A
    anchor, residents = build_neighbourhood(model, escape_way=1, escape_row=escape)
    assert insert(model, anchor, index=7) == m.RESULT_ADDED
    assert model.last_path_level == 1
    assert model.present(*split(residents[0])) == (1, escape, 0)
    assert model.present(*split(anchor)) == (0, m.ip_buckets(anchor)[0], 0)
    # the moved entry is written first, then the new key
    assert [target for target, _, _ in model.slots] == [1, 0]
    for number, key in enumerate(residents):
        assert look(model, key).hit_class == m.CLASS_IP


def test_level2_relocation_order():
    model = m.Model()
    anchor = ip_key_with({}, 77)
    buckets = m.ip_buckets(anchor)
    middle_row = buckets[1] ^ 0x33
    blocker_row = buckets[0] ^ 0x44
    # two keys fill way 0 row blocker_row, two more land in way 1 row middle_row behind them
    blockers = [ip_key_with({0: blocker_row}, 200 + i) for i in range(2)]
    middles = [ip_key_with({0: blocker_row, 1: middle_row}, 210 + i, avoid=blockers) for i in range(2)]
    for key in blockers + middles:
        assert insert(model, key) == m.RESULT_ADDED
    assert model.present(*split(middles[0]))[:2] == (1, middle_row)
    # the neighbourhood: the first resident's way-1 bucket is middle_row, which is full
    first = ip_key_with({0: buckets[0], 1: middle_row, 2: buckets[2], 3: buckets[3]}, 220, avoid=[anchor])
    others = []
    for number in range(7):
        others.append(ip_key_with(dict(enumerate(buckets)), 230 + number, avoid=[anchor, first] + others))
    for key in [first] + others:
        assert insert(model, key) == m.RESULT_ADDED
    before = {key: model.present(*split(key)) for key in blockers + middles + [first] + others}
    assert insert(model, anchor, index=9) == m.RESULT_ADDED
    assert model.last_path_level == 2
    moved, source, target = model.last_moves[0]
    assert moved == middles[0] and source == (1, middle_row, 0) and target[0] == 2
    assert model.last_moves[1] == (first, (0, buckets[0], 0), (1, middle_row, 0))
    assert model.present(*split(anchor)) == (0, buckets[0], 0)
    assert [target for target, _, _ in model.slots] == [2, 1, 0]
    for key, place in before.items():
        assert look(model, key).hit_class == m.CLASS_IP
        if key not in (middles[0], first):
            assert model.present(*split(key)) == place


def test_full_neighbourhood_refuses_and_changes_nothing():
    model = m.Model()
    anchor, residents = build_neighbourhood(model)
    model.command(m.OP_MAC_WRITE, 1, 0, 0, (anchor & 0x7FFFFF) | (1 << 31), (anchor >> 28) | (3 << 16) | (1 << 26))
    before = model.copy()
    assert insert(model, anchor, index=9, way=1, mac_update=1) == m.RESULT_FULL
    assert model.slots == []
    assert model.shadow == before.shadow and model.ip == before.ip and model.mac == before.mac
    assert model.alias == before.alias
    result = look(model, anchor)
    assert result.hit_class == m.CLASS_MAC and not (result.word >> 66) & 1


def test_duplicate_insert_updates_in_place():
    model = m.Model()
    key = 0x00A_0000001
    mask_write(model, 1, 0x11)
    mask_write(model, 2, 0x22)
    assert insert(model, key, index=1, way=0, mac_update=1) == m.RESULT_ADDED
    count_before = model.alias[0][m.mac_row(0, m.mac_key(key >> 28, key & 0x7FFFFF))]
    assert insert(model, key, index=2, way=0, mac_update=1) == m.RESULT_UPDATED
    assert model.alias[0][m.mac_row(0, m.mac_key(key >> 28, key & 0x7FFFFF))] == count_before
    assert look(model, key).word & m.MASK64 == 0x22
    assert delete(model, key) == m.RESULT_DELETED
    assert look(model, key).hit_class == m.CLASS_MAC
    assert delete(model, key, mac_update=1) == m.RESULT_ABSENT
    assert model.alias[0][m.mac_row(0, m.mac_key(key >> 28, key & 0x7FFFFF))] == count_before
    assert model.slots == []

# ===========================================================================
# Alias counts and MAC entries
# ===========================================================================


def test_alias_counts_follow_inserts_and_deletes():
    model = m.Model()
    vlan, mac = 0x00A, 0x123456
    mask_write(model, 7, 0xF0)
    model.command(m.OP_MAC_WRITE, 1, 0, 0, mac | (1 << 31), vlan | (7 << 16))
    groups = [(high << 23) | mac for high in range(32)]
    probe = m.request(groups[31], vlan, 0, 0)
    for number, group in enumerate(groups[:31]):
        assert model.command(m.OP_IP_INSERT, 1, 1, 0, group, vlan | (3 << 16)) == m.RESULT_ADDED
        assert model.alias[1][m.mac_row(1, m.mac_key(vlan, mac))] & 0x3F == number + 1
        fields = m.result_fields(model.lookup(probe).word)
        assert fields["class"] == m.CLASS_MAC and fields["mask"] == 0xF0
        assert fields["aliased"] == int(number + 1 >= 2)
    for number, group in enumerate(groups[:31]):
        assert model.command(m.OP_IP_DELETE, 1, 1, 0, group, vlan) == m.RESULT_DELETED
    fields = m.result_fields(model.lookup(probe).word)
    assert fields["class"] == m.CLASS_MAC and fields["aliased"] == 0
    assert model.command(m.OP_IP_DELETE, 1, 1, 0, groups[0], vlan) == m.RESULT_ABSENT


def test_alias_count_saturates():
    model = m.Model()
    vlan, mac = 3, 0x000042
    model.command(m.OP_MAC_WRITE, 0, 0, 0, mac | (1 << 31), vlan | (62 << 26))
    for high in range(3):
        model.command(m.OP_IP_INSERT, 0, 1, 0, (high << 23) | mac, vlan)
    assert model.alias[0][m.mac_row(0, m.mac_key(vlan, mac))] & 0x3F == 63
    model.command(m.OP_MAC_WRITE, 0, 0, 0, mac | (1 << 31), vlan)
    assert model.command(m.OP_IP_DELETE, 0, 1, 0, (0 << 23) | mac, vlan) == m.RESULT_DELETED
    assert model.alias[0][m.mac_row(0, m.mac_key(vlan, mac))] & 0x3F == 0


def test_mac_update_clear_leaves_other_entry():
    model = m.Model()
    vlan = 5
    mac = 0x0ABCDE
    row = m.mac_row(0, m.mac_key(vlan, mac))
    other = solve_key(MAC_MATRIX, {0: row}, 35, 3)
    other_vlan, other_mac = other >> 23, other & 0x7FFFFF
    model.command(m.OP_MAC_WRITE, 0, 0, 0, mac | (1 << 31), vlan | (9 << 16) | (1 << 26))
    before = model.mac[0][row]
    model.command(m.OP_IP_INSERT, 0, 0, 0, other_mac, other_vlan)
    assert model.mac[0][row] == before


def test_mac_way0_wins_and_invalid_entry_misses():
    model = m.Model()
    vlan, mac = 9, 0x00FACE
    mask_write(model, 1, 0x1)
    mask_write(model, 2, 0x2)
    model.command(m.OP_MAC_WRITE, 1, 0, 0, mac | (1 << 31), vlan | (2 << 16))
    assert look(model, (vlan << 28) | mac).word & m.MASK64 == 0x2
    model.command(m.OP_MAC_WRITE, 0, 0, 0, mac | (1 << 31), vlan | (1 << 16))
    assert look(model, (vlan << 28) | mac).word & m.MASK64 == 0x1
    model.command(m.OP_MAC_WRITE, 0, 0, 0, mac, vlan | (1 << 16))
    assert look(model, (vlan << 28) | mac).word & m.MASK64 == 0x2

# ===========================================================================
# VLAN rows, profiles and flood modes
# ===========================================================================


@pytest.mark.parametrize("flood, expected", [(0, 0), (1, "router"), (2, m.MASK64), (3, 0), (7, 0)])
def test_flood_modes(flood, expected):
    model = m.Model()
    router = 0x0000_00F0_0000_0F0F
    assert model.command(m.OP_PROFILE_WRITE, index=4, data0=router & 0xFFFFFFFF, data1=router >> 32) == m.RESULT_WRITTEN
    vlan = 0x0813
    byte = flood | (4 << 3)
    row = [0] * 8
    row[vlan & 7] = byte
    value = sum(b << (8 * i) for i, b in enumerate(row))
    assert model.command(m.OP_VLAN_WRITE, index=vlan >> 3, data0=value & 0xFFFFFFFF, data1=value >> 32) == m.RESULT_WRITTEN
    assert model.slots[0][:2] == (m.TARGET_VLAN0 + 1, (vlan >> 3) & 0xFF)
    fields = m.result_fields(model.lookup(m.request(0xE0000001, vlan, 0, 7)).word)
    assert fields["class"] == m.CLASS_MISS and fields["tag"] == 7
    assert fields["mask"] == ((router if expected == "router" else expected) & ~1)


def test_profile_index_limits():
    model = m.Model()
    last = m.NUM_PROFILES - 1
    assert model.command(m.OP_PROFILE_WRITE, index=m.NUM_PROFILES, data0=1) == m.RESULT_INVALID
    assert model.command(m.OP_PROFILE_WRITE, index=31, data0=1) == m.RESULT_INVALID
    assert model.slots == []
    model.command(m.OP_PROFILE_WRITE, index=last, data0=0xFF)
    vlan = 40
    model.command(m.OP_VLAN_WRITE, index=vlan >> 3,
                  data0=(1 | (last << 3)) | ((1 | (m.NUM_PROFILES << 3)) << 8))
    assert m.result_fields(model.lookup(m.request(1, 40, 0, 0)).word)["mask"] == 0xFE
    assert m.result_fields(model.lookup(m.request(1, 41, 9, 0)).word)["mask"] == 0


def test_profile_count_matches_package():
    assert 8 <= m.NUM_PROFILES <= 24
    assert re.search(rf"``NUM_PROFILES`` is {m.NUM_PROFILES}\.", (ROOT / "doc" / "interface.rst").read_text())


@pytest.mark.parametrize("op", [0, 7, 8, 15])
def test_unknown_opcode_is_invalid(op):
    model = m.Model()
    assert model.command(op, data0=1, data1=1) == m.RESULT_INVALID
    assert model.slots == []


def test_ip_hit_ors_router_and_prunes_source():
    model = m.Model()
    key = 0x064_0000042
    mask_write(model, 0x301, 0x8000_0000_0000_0003)
    model.command(m.OP_PROFILE_WRITE, index=2, data0=0x100)
    row = (2 << 3) << (8 * (0x64 & 7))
    model.command(m.OP_VLAN_WRITE, index=0x64 >> 3, data0=row & 0xFFFFFFFF, data1=row >> 32)
    insert(model, key, index=0x301)
    fields = m.result_fields(look(model, key, source=63).word)
    assert fields["class"] == m.CLASS_IP and fields["mask"] == 0x103
    assert m.result_fields(look(model, key, source=0).word)["mask"] == 0x8000_0000_0000_0102

# ===========================================================================
# ECC_INJECT
# ===========================================================================


def test_single_injected_error_is_corrected():
    model = m.Model()
    key = 0x010_0000010
    mask_write(model, 4, 0x40)
    model.inject = 57 | (1 << 6)
    insert(model, key, index=4)
    result = look(model, key)
    assert result.corrected and not result.uncorrectable
    assert m.result_fields(result.word)["mask"] == 0x40
    assert model.shadow[0][m.ip_buckets(key)[0]] != model.ip[0][m.ip_buckets(key)[0]]


def test_double_injected_error_hides_entry_and_flags():
    model = m.Model()
    key = 0x010_0000010
    model.inject = 3 | (1 << 6) | (40 << 8) | (1 << 14)
    insert(model, key, index=4)
    fields = m.result_fields(look(model, key).word)
    assert fields["class"] == m.CLASS_MISS and fields["ecc"] == 1
    model.inject = 0
    assert delete(model, key) == m.RESULT_DELETED
    assert m.result_fields(look(model, key).word)["ecc"] == 0


def test_injection_skips_moves_and_alias_rewrites():
    model = m.Model()
    anchor = ip_key_with({}, 77)
    escape = m.ip_buckets(anchor)[1] ^ 0x5A
    model.inject = 10 | (1 << 6)
    anchor, residents = build_neighbourhood(model, escape_way=1, escape_row=escape)
    assert look(model, residents[0]).corrected
    model.inject = 0
    insert(model, anchor, index=1, way=0, mac_update=1)
    assert model.ip[1][escape] == model.shadow[1][escape]
    row = m.mac_row(0, m.mac_key(anchor >> 28, anchor & 0x7FFFFF))
    model.inject = 5 | (1 << 6)
    delete(model, anchor, way=0, mac_update=1)
    assert ecc_decode(model.mac[0][row])[1:] == (False, False)


def test_ecc_error_in_any_read_entry_flags_result():
    model = m.Model()
    key = 0x010_0000010
    neighbour = ip_key_with({0: m.ip_buckets(key)[0]}, 5, avoid=[key])
    model.inject = 3 | (1 << 6) | (4 << 8) | (1 << 14)
    insert(model, neighbour, index=4)
    fields = m.result_fields(look(model, key).word)
    assert fields["class"] == m.CLASS_MISS and fields["ecc"] == 1


def test_two_enables_on_one_bit_cancel():
    model = m.Model()
    key = 0x010_0000010
    model.inject = 9 | (1 << 6) | (9 << 8) | (1 << 14)
    insert(model, key, index=4)
    result = look(model, key)
    assert not result.corrected and not result.uncorrectable and result.hit_class == m.CLASS_IP


def test_injection_reaches_updated_entry_and_invalid_mac_write():
    model = m.Model()
    key = 0x010_0000010
    insert(model, key, index=4)
    model.inject = 2 | (1 << 6) | (3 << 8) | (1 << 14)
    assert insert(model, key, index=5) == m.RESULT_UPDATED
    assert m.result_fields(look(model, key).word)["ecc"] == 1
    model.command(m.OP_MAC_WRITE, 0, 0, 0, 0x000123, 0x00A)
    row = m.mac_row(0, m.mac_key(0x00A, 0x000123))
    assert ecc_decode(model.mac[0][row])[2]


def test_core_reset_empties_tables():
    model = m.Model()
    insert(model, 0x001_0000001)
    model.inject = 0x45
    model.core_reset()
    assert model.inject == 0x45
    assert look(model, 0x001_0000001).word == (m.CLASS_MISS << 64) | (0x1234 << 68)
