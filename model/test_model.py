# =============================================================================
# test_model.py
# Unit checks of the reference model and case files
# =============================================================================

import glob
import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as model
from pme_model import (Engine, LANES, OFFSET_MODULUS, flow_lane, join_set, make_candidate,
                       make_entry, piece_bucket, piece_tag, piece_word, split_candidate)

CASE_DIRECTORY = os.path.join(model.REPOSITORY, "tests", "cases")


def package_masks():
    with open(model.PACKAGE_PATH) as handle:
        text = handle.read()
    body = text[text.index("function automatic logic [31:0] hash_mask"):]
    body = body[:body.index("endfunction")]
    found = re.findall(r"^\s*(\d+)\s*:\s*return\s+32'h([0-9A-Fa-f_]+)\s*;", body, re.MULTILINE)
    return {int(index): int(value.replace("_", ""), 16) for index, value in found}


def one_piece_table(engine, word, signature):
    entry = make_entry(piece_tag(word), signature, 0, 0, 0)
    for slot in range(4):
        engine.reg_write(model.REG_STAGE0 + slot, entry if slot == 0 else 0)
    engine.reg_write(model.REG_COMMIT, piece_bucket(word))


def run_segments(engine, flow, start, data, cuts, overlap, sizes):
    """Send one stream cut at the given points, later segments starting overlap bytes early."""
    found = []
    begin = 0
    for end in list(cuts) + [len(data)]:
        for offset, chunk in model.split_segment(start + begin, data[begin:end], sizes):
            first = offset == (start + begin) % OFFSET_MODULUS
            found += engine.beat(flow, offset, chunk, len(chunk), first)
        begin = end - overlap
    return found


# =============================================================================
# Hash, layout and register map
# =============================================================================

class HashAndLayout(unittest.TestCase):

    def test_masks_equal_package(self):
        masks = package_masks()
        self.assertEqual(sorted(masks), list(range(17)))
        self.assertEqual(tuple(masks[index] for index in range(17)), model.HASH_MASKS)

    def test_scan_offsets_from_package(self):
        self.assertIn(model.SCAN_OFFSETS, (3, 4, 5))
        self.assertEqual(model.ID_VALUE, 0x504D4500 | model.SCAN_OFFSETS)

    # Values printed by the package functions in a SystemVerilog simulation
    def test_hash_vectors(self):
        self.assertEqual(piece_bucket(0x41424344), 0x21)
        self.assertEqual(piece_tag(0x41424344), 0x1FA)
        self.assertEqual(join_set(0x123, 0x155, 0xABCDEF), 0x69)
        self.assertEqual(flow_lane(0xFFF), 0)
        self.assertEqual(flow_lane(0x9C3), 3)
        self.assertEqual(piece_bucket(0x9F767C45), 0xFF)
        self.assertEqual(piece_tag(0x9F767C45), 0x004)
        self.assertEqual(join_set(0x416, 0x2F7, 0x5BC8FB), 0x4C)

    def test_piece_word_order(self):
        self.assertEqual(piece_word([0x44, 0x43, 0x42, 0x41]), 0x41424344)

    def test_candidate_is_64_bits(self):
        used = 0
        for _, low, width in model.CANDIDATE_FIELDS:
            field = ((1 << width) - 1) << low
            self.assertEqual(used & field, 0)
            used |= field
        self.assertEqual(used, (1 << 64) - 1)
        everything = make_candidate(0xFFFFFF, 0xFFF, 0x3FF, 3, 63, 7, 127)
        self.assertEqual(everything, (1 << 64) - 1)

    def test_candidate_round_trip(self):
        fields = {"anchor": 0xFFFFFE, "flow": 0xABC, "signature": 0x2A5, "lane": 2,
                  "offset": 41, "count": 5, "sequence": 99}
        self.assertEqual(split_candidate(make_candidate(**fields)), fields)

    def test_wrong_expected_value_is_caught(self):
        engine = Engine()
        word = 0x11223344
        one_piece_table(engine, word, 77)
        found = engine.beat(0x001, 100, list(word.to_bytes(4, "little")), 4, True)
        wrong = make_candidate(100, 0x001, 77, flow_lane(0x001), 0, 0, 1)
        with self.assertRaises(AssertionError):
            self.assertEqual(found, [wrong])

    def test_register_map(self):
        engine = Engine()
        self.assertEqual(engine.reg_read(model.REG_ID), model.ID_VALUE)
        self.assertEqual(engine.reg_read(model.REG_STATUS), 1)
        engine.reg_write(model.REG_STATUS, 0)
        self.assertEqual(engine.reg_read(model.REG_STATUS), 1)
        engine.reg_write(model.REG_STATUS, 1)
        self.assertEqual(engine.reg_read(model.REG_STATUS), 0)
        self.assertIsNone(engine.reg_read(model.REG_STAGE0))
        for address in (0x002, 0x00B, 0x106, 0x107, 0x140, 0xFFF):
            self.assertEqual(engine.reg_read(address), 0)
        engine.core_reset()
        self.assertEqual(engine.reg_read(model.REG_STATUS), 1)


# =============================================================================
# Tables and join
# =============================================================================

class TableAndJoin(unittest.TestCase):

    def test_table_write_overwrites(self):
        engine = Engine()
        for pattern in (0x55555555, 0xAAAAAAAA):
            for slot in range(4):
                engine.reg_write(model.REG_STAGE0 + slot, pattern)
            engine.reg_write(model.REG_COMMIT, 9)
        for lane in range(LANES):
            for copy in range(model.SCAN_OFFSETS):
                engine.reg_write(model.REG_TABLE_READ, (lane << 12) | (copy << 8) | 9)
                for word in range(4):
                    self.assertEqual(engine.reg_read(model.REG_RDATA0 + word), 0xAAAAAAAA)

    def test_victim_is_older_stamp(self):
        lane = model.Lane(0)
        flow = 0x000
        target = join_set(flow, 1, 100)
        numbers = [number for number in range(1, 1024) if join_set(flow, number, 100) == target]
        fields = {"index": 0, "count": 1, "offset": 0}
        for number in numbers[:3]:
            lane.join(flow, 100, dict(fields, signature=number))
        self.assertEqual(lane.counters[4], 1)
        survivors = {record.signature for way in lane.ways for record in way if record.valid}
        self.assertEqual(survivors, set(numbers[1:3]))

    def test_victim_is_older_after_many_allocations(self):
        lane = model.Lane(0)
        flow = 0x000
        target = join_set(flow, 1, 100)
        numbers = [number for number in range(1, 1024) if join_set(flow, number, 100) == target]
        others = [number for number in range(1, 1024) if join_set(flow, number, 100) != target]
        fields = {"index": 0, "count": 1, "offset": 0}
        lane.join(flow, 100, dict(fields, signature=numbers[0]))
        for number in others[:99]:
            lane.join(flow, 100, dict(fields, signature=number))
        lane.join(flow, 100, dict(fields, signature=numbers[1]))
        for number in others[99:128]:
            lane.join(flow, 100, dict(fields, signature=number))
        lane.join(flow, 100, dict(fields, signature=numbers[2]))
        survivors = {record.signature for way in lane.ways for record in way
                     if record.valid and join_set(flow, record.signature, 100) == target}
        self.assertEqual(survivors, set(numbers[1:3]))

    def test_victim_across_stamp_wrap(self):
        lane = model.Lane(0)
        target = join_set(0x000, 1, 100)
        anchors = [anchor for anchor in range(1 << 16) if join_set(0x000, 1, anchor) == target]
        fields = {"signature": 1, "index": 0, "count": 1, "offset": 0}
        for anchor in anchors[:65]:
            lane.join(0x000, anchor, fields)
        kept = sorted((lane.ways[way][target].anchor, lane.ways[way][target].stamp)
                      for way in range(2))
        self.assertEqual(kept, [(anchors[63], 0), (anchors[64], 1)])
        self.assertEqual(lane.counters[4], 63)

    def test_one_piece_completes_at_once(self):
        lane = model.Lane(1)
        candidate = lane.join(0x5, 50, {"signature": 3, "index": 0, "count": 0, "offset": 7})
        self.assertEqual(split_candidate(candidate)["anchor"], 43)
        self.assertEqual(lane.live_records(), 0)

    def test_count_clear_cuts_between_beats(self):
        engine = Engine()
        flow = 0x001
        lane = flow_lane(flow)
        word = 0x11223344
        one_piece_table(engine, word, 77)
        data = list(word.to_bytes(4, "little")) * 4
        self.assertEqual(len(engine.beat(flow, 100, data, 16, True)), 4)
        engine.reg_write(model.REG_COUNT_CLEAR, 1 << lane)
        counts = [engine.reg_read(model.counter_address(lane, index)) for index in range(6)]
        self.assertEqual(counts, [0] * 6)
        self.assertEqual(len(engine.beat(flow, 116, data, 16, False)), 4)
        counts = [engine.reg_read(model.counter_address(lane, index)) for index in range(6)]
        self.assertEqual(counts, [1, 16, 4, 4, 0, 0])

    def test_scan_positions(self):
        lane = model.Lane(0)
        lane.data_beat(0, 0, [0] * 16, 16, True)
        self.assertEqual(len(lane.group_log), 4)
        self.assertEqual(lane.tail, [0, 0, 0])
        lane.data_beat(0, 16, [0] * 2, 2, False)
        self.assertEqual(len(lane.group_log), 5)


# =============================================================================
# Segmentation (the overlap rule)
# =============================================================================

class Segmentation(unittest.TestCase):

    def build(self, rng):
        engine = Engine()
        signatures = []
        buckets = {}
        for number in range(1, 9):
            count = rng.randint(1, 4)
            offsets = sorted(rng.sample(range(0, 60, 4), count))
            offsets = [offset - offsets[0] for offset in offsets]
            layout = []
            for index, offset in enumerate(offsets):
                word = rng.getrandbits(32)
                entry = make_entry(piece_tag(word), number, index, count - 1, offset)
                buckets.setdefault(piece_bucket(word), []).append(entry)
                layout.append((offset, word))
            signatures.append(layout)
        for bucket, entries in buckets.items():
            entries = (entries + [0, 0, 0, 0])[:4]
            for slot in range(4):
                engine.reg_write(model.REG_STAGE0 + slot, entries[slot])
            engine.reg_write(model.REG_COMMIT, bucket)
        data = [rng.getrandbits(8) for _ in range(700)]
        position = 0
        for layout in signatures * 3:
            position += rng.randint(5, 40)
            for offset, word in layout:
                data[position + offset:position + offset + 4] = list(word.to_bytes(4, "little"))
        return engine, data[:700]

    def test_candidates_do_not_depend_on_segmentation(self):
        rng = random.Random(7)
        _, data = self.build(random.Random(11))
        reference = run_segments(self.build(random.Random(11))[0], 0x123, OFFSET_MODULUS - 300,
                                 data, [], 3, None)
        self.assertGreater(len(reference), 10)
        for _ in range(20):
            engine, _ = self.build(random.Random(11))
            cuts = sorted(rng.sample(range(8, 690), rng.randint(1, 12)))
            cuts = [cut for index, cut in enumerate(cuts) if index == 0 or cut - cuts[index - 1] > 6]
            sizes = [rng.randint(1, 16) for _ in range(rng.randint(0, 6))]
            found = run_segments(engine, 0x123, OFFSET_MODULUS - 300, data, cuts, 3, sizes)
            self.assertEqual(found, reference)

    def test_missing_overlap_loses_a_piece(self):
        engine = Engine()
        word = 0x0BADF00D
        one_piece_table(engine, word, 5)
        data = [0x20] * 10 + list(word.to_bytes(4, "little")) + [0x20] * 10
        whole = run_segments(engine, 0x010, 0, data, [12], 3, None)
        self.assertEqual(len(whole), 1)
        cut = run_segments(engine, 0x010, 0, data, [12], 0, None)
        self.assertEqual(cut, [])


# =============================================================================
# Case files replayed through a fresh model
# =============================================================================

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


class CaseFiles(unittest.TestCase):

    def test_case_files_replay(self):
        paths = sorted(glob.glob(os.path.join(CASE_DIRECTORY, "*.ops.hex")))
        self.assertGreaterEqual(len(paths), 11)
        for path in paths:
            with self.subTest(case=os.path.basename(path)):
                self.replay(path, path.replace(".ops.hex", ".cand.hex"))

    def replay(self, ops_path, cand_path):
        with open(ops_path) as handle:
            self.assertTrue(handle.readline().startswith("// Generated by model/gen_cases.py"))
        engine = Engine()
        found = []
        beat_index = 0
        words = read_hex(ops_path)
        self.assertEqual(words[-1], 0)
        for word in words[:-1]:
            code = word >> 248
            address = (word >> 228) & 0xFFF
            data = (word >> 176) & 0xFFFFFFFF
            if code == 0x01:
                mask = (word >> 188) & 0xFFFF
                valid = bin(mask).count("1")
                self.assertEqual(mask, (1 << valid) - 1)
                payload = list((word & ((1 << 128) - 1)).to_bytes(16, "little"))[:valid]
                for candidate in engine.beat(address, (word >> 204) & 0xFFFFFF, payload, valid,
                                             bool((word >> 187) & 1), bool((word >> 186) & 1)):
                    found.append((beat_index << 64) | candidate)
                beat_index += 1
            elif code == 0x02:
                engine.reg_write(address, data)
            elif code == 0x03:
                compare = word & 0xFFFFFFFF
                value = engine.reg_read(address)
                if compare:
                    self.assertEqual(value & compare, data & compare, "address %03x" % address)
            else:
                self.assertIn(code, (0x04, 0x05, 0x06))
        expected = read_hex(cand_path)
        self.assertEqual(expected[-1], (1 << 96) - 1)
        self.assertEqual(found, expected[:-1])


if __name__ == "__main__":
    unittest.main()
