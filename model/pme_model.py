# =============================================================================
# pme_model.py
# Transaction-level reference model of the engine
# =============================================================================

import os
import re

# =============================================================================
# Sizes and layouts
# =============================================================================

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE_PATH = os.path.join(REPOSITORY, "rtl", "common", "pme_pkg.sv")


def read_scan_offsets(path=PACKAGE_PATH):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"localparam\s+int\s+SCAN_OFFSETS\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise ValueError("SCAN_OFFSETS not found in " + path)
    return int(found.group(1))


SCAN_OFFSETS = read_scan_offsets()
LANES = 4
BEAT_BYTES = 16
TABLE_BUCKETS = 256
JOIN_SETS = 128
JOIN_WAYS = 2
OFFSET_MODULUS = 1 << 24
STAMP_MODULUS = 64
SEQUENCE_MODULUS = 128
COUNTER_MASK = 0xFFFFFFFF

# Piece hash: bucket index bits 0-7, then tag bits 0-8
HASH_MASKS = (
    0xA83A0A9E, 0xA40CEF35, 0x1D08CDAF, 0x37768901,
    0xB3D7994D, 0x0414B9DF, 0x8E91BA3E, 0x9D6AB109,
    0x796C4D14, 0xEA3FDD48, 0xC5FC0BE8, 0x7D8DE8C6,
    0x9EFE0007, 0xB7C504F1, 0x4154D05B, 0xA505AB44,
    0x74698CDB,
)

# Lane counters, in status word order
COUNTER_NAMES = ("beats", "bytes", "hits", "candidates", "evictions", "stalls")

# Register map, word addresses
REG_ID = 0x000
REG_STATUS = 0x001
REG_STAGE0 = 0x004
REG_COMMIT = 0x008
REG_TABLE_READ = 0x009
REG_COUNT_CLEAR = 0x00A
REG_RDATA0 = 0x00C
REG_COUNTERS = 0x100
ID_VALUE = 0x504D4500 | SCAN_OFFSETS


def counter_address(lane, index):
    return REG_COUNTERS + 16 * lane + index


# =============================================================================
# Hash functions
# =============================================================================

def parity(value):
    return bin(value).count("1") & 1


def piece_word(piece_bytes):
    return int.from_bytes(bytes(piece_bytes[:4]), "little")


def piece_bucket(word):
    bucket = 0
    for bit in range(8):
        bucket |= parity(word & HASH_MASKS[bit]) << bit
    return bucket


def piece_tag(word):
    tag = 0
    for bit in range(9):
        tag |= parity(word & HASH_MASKS[8 + bit]) << bit
    return tag


def join_set(flow, signature, anchor):
    key = (anchor << 22) | (signature << 12) | flow
    result = 0
    for chunk in range(7):
        result ^= (key >> (7 * chunk)) & 0x7F
    return result


def flow_lane(flow):
    lane = 0
    for field in range(6):
        lane ^= (flow >> (2 * field)) & 3
    return lane


# =============================================================================
# Table entries and candidates
# =============================================================================

def make_entry(tag, signature, index, count, offset, valid=1):
    return ((valid & 1) << 31) | ((tag & 0x1FF) << 22) | ((signature & 0x3FF) << 12) \
        | ((index & 7) << 9) | ((count & 7) << 6) | (offset & 0x3F)


def split_entry(entry):
    return {
        "valid": (entry >> 31) & 1,
        "tag": (entry >> 22) & 0x1FF,
        "signature": (entry >> 12) & 0x3FF,
        "index": (entry >> 9) & 7,
        "count": (entry >> 6) & 7,
        "offset": entry & 0x3F,
    }


def bucket_word(entries):
    word = 0
    for slot, entry in enumerate(entries):
        word |= (entry & 0xFFFFFFFF) << (32 * slot)
    return word


def bucket_entries(word):
    return [(word >> (32 * slot)) & 0xFFFFFFFF for slot in range(4)]


CANDIDATE_FIELDS = (
    ("anchor", 40, 24),
    ("flow", 28, 12),
    ("signature", 18, 10),
    ("lane", 16, 2),
    ("offset", 10, 6),
    ("count", 7, 3),
    ("sequence", 0, 7),
)


def make_candidate(anchor, flow, signature, lane, offset, count, sequence):
    values = {
        "anchor": anchor, "flow": flow, "signature": signature, "lane": lane,
        "offset": offset, "count": count, "sequence": sequence,
    }
    word = 0
    for name, low, width in CANDIDATE_FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << low
    return word


def split_candidate(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in CANDIDATE_FIELDS}


# =============================================================================
# Join record
# =============================================================================

class JoinRecord:

    def __init__(self, flow=0, signature=0, anchor=0, bitmap=0, count=0, stamp=0, valid=False):
        self.valid = valid
        self.flow = flow
        self.signature = signature
        self.anchor = anchor
        self.bitmap = bitmap
        self.count = count
        self.stamp = stamp


# =============================================================================
# Lane
# =============================================================================

class Lane:

    def __init__(self, number, scan_offsets=SCAN_OFFSETS):
        self.number = number
        self.scan_offsets = scan_offsets
        self.reset()

    def reset(self):
        self.tables = [[0] * TABLE_BUCKETS for _ in range(self.scan_offsets)]
        self.ways = [[JoinRecord() for _ in range(JOIN_SETS)] for _ in range(JOIN_WAYS)]
        self.sequence = 0
        self.tail = []
        self.counters = [0] * len(COUNTER_NAMES)
        self.ops_done = 0
        self.readback = None
        self.max_group_hits = 0
        self.crowded_groups = 0
        self.group_log = []

    def count(self, name, amount=1):
        index = COUNTER_NAMES.index(name)
        self.counters[index] = (self.counters[index] + amount) & COUNTER_MASK

    # In-band ops
    def table_write(self, bucket, word):
        for copy in range(self.scan_offsets):
            self.tables[copy][bucket] = word
        self.ops_done = (self.ops_done + 1) & 0xFF

    def table_read(self, bucket, copy):
        self.readback = self.tables[copy][bucket]
        self.ops_done = (self.ops_done + 1) & 0xFF
        return self.readback

    def count_clear(self):
        self.counters = [0] * len(COUNTER_NAMES)
        self.ops_done = (self.ops_done + 1) & 0xFF

    # Data beat: scan, hits, join
    def data_beat(self, flow, offset, data, valid_bytes, first):
        if first:
            self.tail = []
        window = self.tail + list(data[:valid_bytes])
        window_offset = (offset - len(self.tail)) % OFFSET_MODULUS
        positions = max(0, len(window) - 3)
        self.count("beats")
        self.count("bytes", valid_bytes)

        hits = []
        if positions == 0:
            self.group_log.append(0)
        for group_start in range(0, positions, self.scan_offsets):
            group_hits = 0
            for copy in range(self.scan_offsets):
                position = group_start + copy
                if position >= positions:
                    break
                word = piece_word(window[position:position + 4])
                bucket = piece_bucket(word)
                tag = piece_tag(word)
                stream_offset = (window_offset + position) % OFFSET_MODULUS
                for entry in bucket_entries(self.tables[copy][bucket]):
                    fields = split_entry(entry)
                    if fields["valid"] and fields["tag"] == tag:
                        hits.append((stream_offset, fields))
                        group_hits += 1
            self.group_log.append(group_hits)
            self.max_group_hits = max(self.max_group_hits, group_hits)
            # The hold of a crowded lookup, exact only while the scan always has its next
            # group ready and the hit queue has room
            if group_hits > 2:
                self.crowded_groups += 1
                self.count("stalls", (group_hits + 1) // 2 - 1)

        self.tail = window[-3:] if len(window) >= 3 else window
        candidates = []
        for stream_offset, fields in hits:
            self.count("hits")
            candidate = self.join(flow, stream_offset, fields)
            if candidate is not None:
                candidates.append(candidate)
        return candidates

    def join(self, flow, stream_offset, fields):
        signature = fields["signature"]
        index = fields["index"]
        count = fields["count"]
        anchor = (stream_offset - fields["offset"]) % OFFSET_MODULUS
        if count == 0:
            return self.emit(anchor, flow, signature, fields["offset"], 0)

        set_index = join_set(flow, signature, anchor)
        for way in range(JOIN_WAYS):
            record = self.ways[way][set_index]
            if record.valid and record.flow == flow and record.signature == signature \
                    and record.anchor == anchor:
                record.bitmap |= 1 << index
                need = (1 << (record.count + 1)) - 1
                if record.bitmap & need == need:
                    record.valid = False
                    return self.emit(anchor, flow, signature, fields["offset"], record.count)
                return None

        # Allocation and victim. The new record takes the other way's stamp plus one, so
        # the older of two valid records is the one whose stamp is one behind.
        records = [self.ways[way][set_index] for way in range(JOIN_WAYS)]
        if not records[0].valid:
            victim = 0
        elif not records[1].valid:
            victim = 1
        else:
            victim = 1 if (records[1].stamp + 1) % STAMP_MODULUS == records[0].stamp else 0
            self.count("evictions")
        stamp = (records[1 - victim].stamp + 1) % STAMP_MODULUS
        self.ways[victim][set_index] = JoinRecord(flow, signature, anchor, 1 << index, count,
                                                  stamp, True)
        return None

    def emit(self, anchor, flow, signature, offset, count):
        candidate = make_candidate(anchor, flow, signature, self.number, offset, count,
                                   self.sequence)
        self.sequence = (self.sequence + 1) % SEQUENCE_MODULUS
        self.count("candidates")
        return candidate

    def live_records(self):
        return sum(1 for way in self.ways for record in way if record.valid)


# =============================================================================
# Engine: lanes, fold and register map
# =============================================================================

class Engine:

    def __init__(self, scan_offsets=SCAN_OFFSETS):
        self.scan_offsets = scan_offsets
        self.lanes = [Lane(number, scan_offsets) for number in range(LANES)]
        self.stage = [None] * 4
        self.commit_value = None
        self.table_read_value = None
        self.rdata = None
        self.core_reset_flag = 1

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.core_reset_flag = 1

    def beat(self, flow, offset, data, valid_bytes, first=False, last=False):
        lane = self.lanes[flow_lane(flow)]
        return lane.data_beat(flow, offset, data, valid_bytes, first)

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_STATUS:
            if data & 1:
                self.core_reset_flag = 0
        elif REG_STAGE0 <= address < REG_STAGE0 + 4:
            self.stage[address - REG_STAGE0] = data
        elif address == REG_COMMIT:
            if None in self.stage:
                raise ValueError("commit of a staging word that was never written")
            word = bucket_word(self.stage)
            for lane in self.lanes:
                lane.table_write(data & 0xFF, word)
            self.commit_value = data
        elif address == REG_TABLE_READ:
            bucket = data & 0xFF
            copy = (data >> 8) & 7
            lane = (data >> 12) & 3
            if copy >= self.scan_offsets:
                raise ValueError("table copy %d out of range" % copy)
            self.rdata = self.lanes[lane].table_read(bucket, copy)
            self.table_read_value = data
        elif address == REG_COUNT_CLEAR:
            for lane in self.lanes:
                if (data >> lane.number) & 1:
                    lane.count_clear()

    def reg_read(self, address):
        """Return the register value, or None where it is unknown (never written, no reset)."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return self.core_reset_flag
        if REG_STAGE0 <= address < REG_STAGE0 + 4:
            return self.stage[address - REG_STAGE0]
        if address == REG_COMMIT:
            return self.commit_value
        if address == REG_TABLE_READ:
            return self.table_read_value
        if address == REG_COUNT_CLEAR:
            return 0
        if REG_RDATA0 <= address < REG_RDATA0 + 4:
            if self.rdata is None:
                return None
            return (self.rdata >> (32 * (address - REG_RDATA0))) & 0xFFFFFFFF
        if REG_COUNTERS <= address < REG_COUNTERS + 16 * LANES:
            lane = (address - REG_COUNTERS) // 16
            index = (address - REG_COUNTERS) % 16
            if index < len(COUNTER_NAMES):
                return self.lanes[lane].counters[index]
        return 0


# =============================================================================
# Segments and beats
# =============================================================================

def split_segment(offset, data, beat_sizes=None):
    """Cut one segment into beats (offset, bytes); full beats unless sizes are given."""
    beats = []
    position = 0
    sizes = list(beat_sizes) if beat_sizes else []
    while position < len(data):
        size = sizes.pop(0) if sizes else BEAT_BYTES
        size = min(size, len(data) - position)
        beats.append(((offset + position) % OFFSET_MODULUS, bytes(data[position:position + size])))
        position += size
    return beats
