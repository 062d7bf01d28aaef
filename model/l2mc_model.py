# ---------------------------------------------------------------------------
# l2mc_model.py : reference model of the multicast resolver
# ---------------------------------------------------------------------------
import copy
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

from gen_tables_pkg import IP_MATRIX, MAC_MATRIX, bucket, ecc_decode, ecc_encode  # noqa: E402

# ===========================================================================
# Sizes, fields and codes
# ===========================================================================

NUM_PROFILES = int(re.search(r"localparam int PROFILES\s*=\s*(\d+);",
                             (ROOT / "rtl" / "l2mc_pkg.sv").read_text())[1])
IP_WAYS      = 4
MAC_WAYS     = 2
ROWS         = 256
MASK64       = (1 << 64) - 1

CLASS_IP     = 0
CLASS_MAC    = 1
CLASS_MISS   = 2

OP_IP_INSERT      = 1
OP_IP_DELETE      = 2
OP_MAC_WRITE      = 3
OP_VLAN_WRITE     = 4
OP_MASK_WRITE     = 5
OP_PROFILE_WRITE  = 6

RESULT_NONE     = 0
RESULT_ADDED    = 1
RESULT_UPDATED  = 2
RESULT_DELETED  = 3
RESULT_WRITTEN  = 4
RESULT_FULL     = 8
RESULT_ABSENT   = 9
RESULT_ABORTED  = 10
RESULT_INVALID  = 11

TARGET_IP0      = 0
TARGET_MAC0     = 4
TARGET_VLAN0    = 6
TARGET_MASK0    = 8
TARGET_PROFILE  = 12

# ===========================================================================
# Keys and entries
# ===========================================================================


def ip_key(vlan, group):
    return ((vlan & 0xFFF) << 28) | (group & 0xFFFFFFF)


def mac_key(vlan, mac):
    return ((vlan & 0xFFF) << 23) | (mac & 0x7FFFFF)


def ip_buckets(key):
    return [bucket(IP_MATRIX[way], key) for way in range(IP_WAYS)]


def mac_row(way, key):
    return bucket(MAC_MATRIX[way], key)


def ip_entry(key, index):
    return ecc_encode(key | ((index & 0x3FF) << 40) | (1 << 50))


def ip_entry_key(data):
    return data & ((1 << 40) - 1)


def ip_entry_index(data):
    return (data >> 40) & 0x3FF


def ip_entry_valid(data):
    return (data >> 50) & 1


def mac_entry(key, index, count, valid):
    return ecc_encode(key | ((index & 0x3FF) << 35) | ((count & 0x3F) << 45) | ((valid & 1) << 51))


def slot_of(row, slot):
    return (row >> (64 * slot)) & MASK64


def with_slot(row, slot, word):
    return (row & ~(MASK64 << (64 * slot))) | (word << (64 * slot))


def inject_mask(inject):
    """The bits that ECC_INJECT inverts. Two enables naming one bit cancel."""
    mask = 0
    if inject & (1 << 6):
        mask ^= 1 << (inject & 0x3F)
    if inject & (1 << 14):
        mask ^= 1 << ((inject >> 8) & 0x3F)
    return mask


# ===========================================================================
# Requests and results
# ===========================================================================


def request(dst, vlan, source, tag):
    return (dst & 0xFFFFFFFF) | ((vlan & 0xFFF) << 32) | ((source & 0x3F) << 44) | ((tag & 0xFFFF) << 50)


def result_fields(word):
    return {
        "mask":    word & MASK64,
        "class":   (word >> 64) & 3,
        "aliased": (word >> 66) & 1,
        "ecc":     (word >> 67) & 1,
        "tag":     (word >> 68) & 0xFFFF,
    }


class Lookup:
    """One lookup's result word and the events that the counters see."""

    def __init__(self, word, corrected, uncorrectable):
        self.word = word
        self.corrected = corrected
        self.uncorrectable = uncorrectable

    @property
    def hit_class(self):
        return (self.word >> 64) & 3


# ===========================================================================
# Model
# ===========================================================================


class Model:
    """Tables of one lane (all lanes hold the same copy), the shadow, and the command engine."""

    def __init__(self):
        self.inject = 0
        self.core_reset()

    def core_reset(self):
        self.shadow   = [[0] * ROWS for _ in range(IP_WAYS)]
        self.ip       = [[0] * ROWS for _ in range(IP_WAYS)]
        self.mac      = [[0] * ROWS for _ in range(MAC_WAYS)]
        self.alias    = [[0] * ROWS for _ in range(MAC_WAYS)]
        self.vlan     = [[0] * ROWS for _ in range(2)]
        self.mask     = [0] * 1024
        self.profile  = [0] * NUM_PROFILES
        self.slots    = []
        self.last_path_level = None
        self.last_moves = []

    def copy(self):
        return copy.deepcopy(self)

    # -----------------------------------------------------------------------
    # Write slots
    # -----------------------------------------------------------------------

    def _broadcast(self, target, row, data):
        self.slots.append((target, row, data))
        if target < TARGET_MAC0:
            self.ip[target][row] = data
        elif target < TARGET_VLAN0:
            self.mac[target - TARGET_MAC0][row] = data
        elif target < TARGET_MASK0:
            self.vlan[target - TARGET_VLAN0][row] = data
        elif target < TARGET_PROFILE:
            self.mask[(target - TARGET_MASK0) * ROWS + row] = data
        else:
            self.profile[row] = data

    def _write_ip_slot(self, way, row, slot, word, injected=False):
        """Writes one slot of the shadow and broadcasts the whole shadow row."""
        self.shadow[way][row] = with_slot(self.shadow[way][row], slot, word)
        lane_row = self.shadow[way][row]
        if injected:
            lane_row = with_slot(lane_row, slot, word ^ inject_mask(self.inject))
        self._broadcast(TARGET_IP0 + way, row, lane_row)

    def _shadow_word(self, way, row, slot):
        return slot_of(self.shadow[way][row], slot)

    def _free_slot(self, way, row):
        for slot in range(2):
            if not ip_entry_valid(self._shadow_word(way, row, slot)):
                return slot
        return None

    def _alias_update(self, way, key, delta):
        row = mac_row(way, key)
        record = self.alias[way][row]
        count = min(63, max(0, (record & 0x3F) + delta))
        index = record >> 6
        self.alias[way][row] = count | (index << 6)
        self._broadcast(TARGET_MAC0 + way, row, mac_entry(key, index, count, 1))

    # -----------------------------------------------------------------------
    # IP insert (section 5.2)
    # -----------------------------------------------------------------------

    def find_path(self, key):
        """(moves, key slot, level) or None. moves are (from, to) in write order."""
        buckets = ip_buckets(key)
        for way in range(IP_WAYS):
            slot = self._free_slot(way, buckets[way])
            if slot is not None:
                return [], (way, buckets[way], slot), 0

        candidates = []
        for way in range(IP_WAYS):
            for slot in range(2):
                place = (way, buckets[way], slot)
                resident = ip_entry_key(self._shadow_word(*place))
                for other in range(IP_WAYS):
                    if other == way:
                        continue
                    row = bucket(IP_MATRIX[other], resident)
                    free = self._free_slot(other, row)
                    if free is not None:
                        return [(place, (other, row, free))], place, 1
                    candidates.append((place, other, row))

        for place, other, row in candidates:
            for slot in range(2):
                middle = (other, row, slot)
                resident = ip_entry_key(self._shadow_word(*middle))
                for last in range(IP_WAYS):
                    if last == other:
                        continue
                    last_row = bucket(IP_MATRIX[last], resident)
                    free = self._free_slot(last, last_row)
                    if free is not None:
                        return [(middle, (last, last_row, free)), (place, middle)], place, 2
        return None

    def ip_insert(self, group, vlan, index, way, mac_update):
        key = ip_key(vlan, group)
        buckets = ip_buckets(key)
        self.last_path_level = None
        self.last_moves = []
        for table_way in range(IP_WAYS):
            for slot in range(2):
                word = self._shadow_word(table_way, buckets[table_way], slot)
                if ip_entry_valid(word) and ip_entry_key(word) == key:
                    self._write_ip_slot(table_way, buckets[table_way], slot, ip_entry(key, index), injected=True)
                    return RESULT_UPDATED

        path = self.find_path(key)
        if path is None:
            return RESULT_FULL
        moves, place, level = path
        for source, target in moves:
            word = self._shadow_word(*source)
            self.last_moves.append((ip_entry_key(word), source, target))
            self._write_ip_slot(*target, word)
        self._write_ip_slot(*place, ip_entry(key, index), injected=True)
        self.last_path_level = level
        if mac_update:
            self._alias_update(way, mac_key(vlan, group), +1)
        return RESULT_ADDED

    # -----------------------------------------------------------------------
    # IP delete, MAC, VLAN, mask and profile writes (sections 5.1, 5.3)
    # -----------------------------------------------------------------------

    def ip_delete(self, group, vlan, way, mac_update):
        key = ip_key(vlan, group)
        buckets = ip_buckets(key)
        for table_way in range(IP_WAYS):
            for slot in range(2):
                word = self._shadow_word(table_way, buckets[table_way], slot)
                if ip_entry_valid(word) and ip_entry_key(word) == key:
                    self._write_ip_slot(table_way, buckets[table_way], slot, 0)
                    if mac_update:
                        self._alias_update(way, mac_key(vlan, group), -1)
                    return RESULT_DELETED
        return RESULT_ABSENT

    def mac_write(self, way, data0, data1):
        key = mac_key(data1 & 0xFFF, data0 & 0x7FFFFF)
        index = (data1 >> 16) & 0x3FF
        count = (data1 >> 26) & 0x3F
        valid = (data0 >> 31) & 1
        row = mac_row(way, key)
        self.alias[way][row] = count | (index << 6)
        word = mac_entry(key, index, count, valid) ^ inject_mask(self.inject)
        self._broadcast(TARGET_MAC0 + way, row, word)
        return RESULT_WRITTEN

    def command(self, op, way=0, mac_update=0, index=0, data0=0, data1=0):
        """Runs one command against the tables and returns its result code."""
        self.slots = []
        self.last_path_level = None
        self.last_moves = []
        if op == OP_IP_INSERT:
            return self.ip_insert(data0 & 0xFFFFFFF, data1 & 0xFFF, (data1 >> 16) & 0x3FF, way, mac_update)
        if op == OP_IP_DELETE:
            return self.ip_delete(data0 & 0xFFFFFFF, data1 & 0xFFF, way, mac_update)
        if op == OP_MAC_WRITE:
            return self.mac_write(way, data0, data1)
        if op == OP_VLAN_WRITE:
            vlan_high = index & 0x1FF
            self._broadcast(TARGET_VLAN0 + (vlan_high >> 8), vlan_high & 0xFF, (data1 << 32) | data0)
            return RESULT_WRITTEN
        if op == OP_MASK_WRITE:
            self._broadcast(TARGET_MASK0 + (index >> 8), index & 0xFF, (data1 << 32) | data0)
            return RESULT_WRITTEN
        if op == OP_PROFILE_WRITE:
            profile = index & 0x1F
            if profile >= NUM_PROFILES:
                return RESULT_INVALID
            self._broadcast(TARGET_PROFILE, profile, (data1 << 32) | data0)
            return RESULT_WRITTEN
        return RESULT_INVALID

    def command_word(self, cmd, data0, data1):
        """The same, with the fields taken from the CMD register's value."""
        return self.command(cmd & 0xF, (cmd >> 4) & 1, (cmd >> 5) & 1, (cmd >> 16) & 0x3FF, data0, data1)

    # -----------------------------------------------------------------------
    # Lookup (section 4.1)
    # -----------------------------------------------------------------------

    def vlan_byte(self, vlan):
        return (self.vlan[vlan >> 11][(vlan >> 3) & 0xFF] >> (8 * (vlan & 7))) & 0xFF

    def lookup(self, req):
        return lookup(req, self, self, self)

    def present(self, vlan, group):
        key = ip_key(vlan, group)
        for way, row in enumerate(ip_buckets(key)):
            for slot in range(2):
                word = self._shadow_word(way, row, slot)
                if ip_entry_valid(word) and ip_entry_key(word) == key:
                    return (way, row, slot)
        return None


def lookup(req, ip_tables, mac_tables, other_tables):
    """A lookup reading IP rows from one model, MAC rows from another and the rest from a third."""
    dst = req & 0xFFFFFFFF
    vlan = (req >> 32) & 0xFFF
    source = (req >> 44) & 0x3F
    tag = (req >> 50) & 0xFFFF
    group = dst & 0xFFFFFFF
    key = ip_key(vlan, group)
    mkey = mac_key(vlan, dst & 0x7FFFFF)
    corrected = False
    uncorrectable = False

    ip_index = None
    for way, row in enumerate(ip_buckets(key)):
        for slot in range(2):
            data, single, double = ecc_decode(slot_of(ip_tables.ip[way][row], slot))
            corrected |= single
            uncorrectable |= double
            if not double and ip_index is None and ip_entry_valid(data) and ip_entry_key(data) == key:
                ip_index = ip_entry_index(data)

    mac_hit = None
    for way in range(MAC_WAYS):
        data, single, double = ecc_decode(mac_tables.mac[way][mac_row(way, mkey)])
        corrected |= single
        uncorrectable |= double
        if not double and mac_hit is None and (data >> 51) & 1 and data & ((1 << 35) - 1) == mkey:
            mac_hit = ((data >> 35) & 0x3FF, (data >> 45) & 0x3F)

    byte = other_tables.vlan_byte(vlan)
    flood = byte & 7
    profile = byte >> 3
    router = other_tables.profile[profile] if profile < NUM_PROFILES else 0
    aliased = 0
    if ip_index is not None:
        hit_class = CLASS_IP
        mask = other_tables.mask[ip_index] | router
    elif mac_hit is not None:
        hit_class = CLASS_MAC
        mask = other_tables.mask[mac_hit[0]] | router
        aliased = int(mac_hit[1] >= 2)
    else:
        hit_class = CLASS_MISS
        mask = {0: 0, 1: router, 2: MASK64}.get(flood, 0)
    mask &= ~(1 << source) & MASK64
    word = mask | (hit_class << 64) | (aliased << 66) | (int(uncorrectable) << 67) | (tag << 68)
    return Lookup(word, corrected, uncorrectable)
