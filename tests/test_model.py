#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Contract scenarios for the aligner reference model
# ============================================================================

import importlib.util
import os
import sys
import time
import unittest
from pathlib import Path

sys.dont_write_bytecode = True

ROOT = Path(__file__).absolute().parent.parent
MODEL_PATH = Path(os.environ.get("BSNA_MODEL", ROOT / "model" / "bsna_model.py"))


def load_model(path):
    spec = importlib.util.spec_from_file_location("bsna_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


m = load_model(MODEL_PATH)

LANES = m.LANES
IDENTITY = m.IDENTITY_MAP
SHIFT_8 = tuple((j + 8) % LANES for j in range(LANES))
REVERSED = tuple(LANES - 1 - j for j in range(LANES))
BROADCAST_5 = tuple([5] * LANES)

# edges from a reference start word to its out_sop
LATENCY = 10


# ============================================================================
# Helpers
# ============================================================================

def started(**options):
    bench = m.Bench(**options)
    bench.start()
    return bench


def reference_run(bench, first_bsn, count, lead=40):
    start = bench.model.edge + lead
    bench.stimulus.reference(first_bsn, start, count)
    return start


def last_on_time_edge(bench, bsn, depth):
    return bench.stimulus.ref_start(bsn + depth) + 1


def last_on_time(depth):
    return 32 * depth + 1


def largest_lag(depth):
    return 32 * depth - 30


def largest_lead(depth):
    return 32 * (7 - depth) - 2


class AlignerCase(unittest.TestCase):

    def kind(self, bench, bsn, lane, index=0, salt=0):
        blocks = bench.recorder.find(bsn)
        self.assertGreater(len(blocks), index, f"block {bsn:#x} read {len(blocks)} times")
        return bench.recorder.lane_kind(blocks[index], lane, salt)

    def assertData(self, bench, bsn, lane, source=None, index=0, salt=0):
        source = lane if source is None else source
        self.assertEqual(self.kind(bench, bsn, lane, index, salt), ("data", source),
                         f"block {bsn:#x} output lane {lane}")

    def assertFiller(self, bench, bsn, lane, index=0):
        self.assertEqual(self.kind(bench, bsn, lane, index), ("filler", None),
                         f"block {bsn:#x} output lane {lane}")

    def assertClean(self, bench):
        self.assertEqual(bench.recorder.errors, [])

    def assertCounters(self, bench, lane, lost=None, filler=None, dropped=None):
        for counter_id, expected in ((m.LOST, lost), (m.FILLER, filler), (m.DROPPED, dropped)):
            if expected is not None:
                self.assertEqual(bench.counter(lane, counter_id), expected,
                                 f"lane {lane} counter {counter_id}")


# ============================================================================
# Read path and pacer
# ============================================================================

class ReadPath(AlignerCase):

    def test_in_order_latency_10(self):
        bench = started()
        bench.configure(depth=4)
        start = reference_run(bench, 1000, 16)
        for lane in range(LANES):
            bench.stimulus.stream(lane, 1001, 11, start + 32 + 5)
        bench.run_to(start + 16 * 32 + 20)
        self.assertClean(bench)

        # one block for each reference block, r = ref BSN - 4, at latency 10
        blocks = bench.recorder.blocks
        self.assertEqual([block["bsn"] for block in blocks], list(range(996, 1012)))
        for block in blocks:
            self.assertEqual(block["edge"] - bench.stimulus.ref_start(block["bsn"] + 4), LATENCY)
            self.assertEqual(len(block["data"]), 32)
        for bsn in range(996, 1001):
            for lane in range(LANES):
                self.assertFiller(bench, bsn, lane)
        for bsn in range(1001, 1012):
            for lane in range(LANES):
                self.assertData(bench, bsn, lane)
        self.assertCounters(bench, 7, lost=5, filler=160, dropped=0)

    def test_pacer_wraps_modulo_2_64(self):
        bench = started()
        bench.configure(depth=4)
        start = reference_run(bench, 2, 6)
        for lane in range(LANES):
            bench.stimulus.stream(lane, (1 << 64) - 1, 3, start + 2)
        bench.run_to(start + 6 * 32 + 20)
        self.assertClean(bench)
        self.assertEqual([block["bsn"] for block in bench.recorder.blocks],
                         [(1 << 64) - 2, (1 << 64) - 1, 0, 1, 2, 3])
        for lane in range(LANES):
            self.assertFiller(bench, (1 << 64) - 2, lane)
            self.assertData(bench, (1 << 64) - 1, lane)
            self.assertData(bench, 0, lane)
            self.assertData(bench, 1, lane)

    def test_reference_word_rules(self):
        bench = started()
        bench.configure(depth=2)
        start = bench.model.edge + 40

        # words before the first start, spaced words, and words past the 32nd
        for edge in range(start - 5, start):
            bench.stimulus.ref_words[edge] = (0, 0)
        edges = [start + 2 * word for word in range(40)]
        for word, edge in enumerate(edges):
            bench.stimulus.ref_words[edge] = (1 if word == 0 else 0, 500)
        seen = []
        while bench.model.edge < edges[-1] + 20:
            before = bench.model.edge
            bench.tick()
            if bench.model.edge != before and bench.outputs["out_valid"]:
                seen.append(bench.model.edge)
        self.assertClean(bench)

        # exactly 32 read words, each sampled 10 edges after its reference word
        self.assertEqual(seen, [edge + LATENCY for edge in edges[:32]])
        self.assertEqual(len(bench.recorder.blocks), 1)
        self.assertEqual(bench.recorder.blocks[0]["bsn"], 498)

    def test_apply_takes_effect_at_start_word(self):
        bench = started()
        bench.configure(depth=2)

        # every reference word is a one-word block, so each edge shows the rule
        start = bench.model.edge + 20
        bench.stimulus.reference(10000, start, count=400, words=1, period=1)
        bench.run_to(start + 60)
        bench.stage(depth=5)
        capture = bench.apply()
        bench.run_to(start + 420)
        self.assertClean(bench)
        for block in bench.recorder.blocks:
            ref_edge = block["edge"] - LATENCY
            ref_bsn = 10000 + ref_edge - start
            depth = 5 if ref_edge >= capture else 2
            self.assertEqual(block["bsn"], ref_bsn - depth, f"reference word at edge {ref_edge}")
        self.assertEqual(len(bench.recorder.blocks), 400)


# ============================================================================
# On time, late and early (contract section 2.4, review R14)
# ============================================================================

class Timeliness(AlignerCase):

    def test_late_depths_1_and_6(self):
        for depth in (1, 6):
            with self.subTest(depth=depth):
                self.late_case(depth)

    def late_case(self, depth):
        bench = started()
        bench.configure(depth=depth)
        first = 5000
        count = depth + 8
        start = reference_run(bench, first, count)
        block = first + 2
        deadline = last_on_time_edge(bench, block, depth)
        t_block = bench.stimulus.ref_start(block)
        self.assertEqual(deadline, t_block + last_on_time(depth))
        stimulus = bench.stimulus

        # 0, 1 consecutive; 2, 3 every third cycle; 4, 5 at the largest lag
        stimulus.block(0, block, deadline - 31)
        stimulus.block(1, block, deadline - 30)
        stimulus.block(2, block, deadline - 93, spacing=3)
        stimulus.block(3, block, deadline - 92, spacing=3)
        stimulus.block(4, block, t_block + largest_lag(depth))
        stimulus.block(5, block, t_block + largest_lag(depth) + 1)

        # the same reference block again after the window has passed
        again = start + count * 32 + 64
        stimulus.reference(block + depth, again, 1)
        bench.run_to(again + 60)
        self.assertClean(bench)

        for lane in (0, 2, 4):
            self.assertData(bench, block, lane)
        for lane in (1, 3, 5):
            self.assertFiller(bench, block, lane)
        for lane in range(LANES):
            self.assertFiller(bench, block, lane, index=1)
        reads = count + 1
        self.assertCounters(bench, 0, lost=reads - 1, filler=32 * (reads - 1), dropped=0)
        self.assertCounters(bench, 1, lost=reads, filler=32 * reads, dropped=0)

    def test_early_limit_depths_6_and_1(self):
        for depth in (6, 1):
            with self.subTest(depth=depth):
                bench = started()
                bench.configure(depth=depth)
                first = 7000
                count = 16
                reference_run(bench, first, count)
                block = first + 8 - depth
                t_block = bench.stimulus.ref_start(block)
                bench.stimulus.block(0, block, t_block - largest_lead(depth))
                bench.stimulus.block(1, block, t_block - largest_lead(depth) - 1)
                bench.run_to(bench.stimulus.ref_start(first + count - 1) + 60)
                self.assertClean(bench)
                self.assertData(bench, block, 0)
                self.assertFiller(bench, block, 1)
                self.assertCounters(bench, 0, dropped=0)
                self.assertCounters(bench, 1, dropped=1)


# ============================================================================
# Duplicates, stale tags and the passing window (review R1, R2, R4)
# ============================================================================

class SlotRules(AlignerCase):

    def test_r1_duplicate_next_cycle(self):
        for depth in (1, 6):
            with self.subTest(depth=depth):
                self.duplicate_case(depth)

    def duplicate_case(self, depth):
        bench = started()
        bench.configure(depth=depth)
        first = 300
        count = depth + 8
        reference_run(bench, first, count)
        block = first + 2
        deadline = last_on_time_edge(bench, block, depth)
        stimulus = bench.stimulus

        # whole and truncated copies right after an original at the deadline
        end = stimulus.block(0, block, deadline - 31)
        stimulus.block(0, block, end + 1, salt=1)
        end = stimulus.block(1, block, deadline - 31)
        stimulus.block(1, block, end + 1, length=10, salt=1)
        end = stimulus.block(2, block, deadline - 31)
        stimulus.block(2, block, end + 1, length=10, eop_index=-1, salt=1)

        # the same after an original that ended well before the deadline
        end = stimulus.block(3, block, deadline - 31 - 20)
        stimulus.block(3, block, end + 1, salt=1)
        end = stimulus.block(4, block, deadline - 31 - 20)
        stimulus.block(4, block, end + 1, length=10, salt=1)

        bench.run_to(bench.stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)
        for lane in range(5):
            self.assertData(bench, block, lane)
            self.assertCounters(bench, lane, dropped=1)

    def test_restart_inside_open_block(self):
        bench = started()
        bench.configure(depth=4)
        first = 400
        reference_run(bench, first, 14)
        block = first + 3
        t_block = bench.stimulus.ref_start(block)
        deadline = last_on_time_edge(bench, block, 4)
        stimulus = bench.stimulus

        # link breaks off after 10 words and sends the whole block again
        stimulus.block(0, block, t_block + 2, length=10, eop_index=-1)
        stimulus.block(0, block, t_block + 12, salt=1)

        # next BSN: the open block is aborted, the new one goes on
        stimulus.block(1, block, t_block + 2, length=10, eop_index=-1)
        stimulus.block(1, block + 1, t_block + 12)

        # rejected restart (outside the window) adds two
        stimulus.block(2, block, t_block + 2, length=10, eop_index=-1)
        stimulus.block(2, block + 20, t_block + 12)

        # restart that carries its end adds two
        stimulus.block(3, block, t_block + 2, length=10, eop_index=-1)
        stimulus.block(3, block, t_block + 12, length=1, salt=1)

        # truncated copy is aborted in turn
        stimulus.block(4, block, t_block + 2, length=10, eop_index=-1)
        stimulus.block(4, block, t_block + 12, length=10, salt=1)

        # copy ending at the last on-time edge, and one edge later
        stimulus.block(5, block, deadline - 41, length=10, eop_index=-1)
        stimulus.block(5, block, deadline - 31, salt=1)
        stimulus.block(6, block, deadline - 40, length=10, eop_index=-1)
        stimulus.block(6, block, deadline - 30, salt=1)

        # a third copy after the completed one is a duplicate (R1)
        stimulus.block(7, block, t_block + 2, length=10, eop_index=-1)
        end = stimulus.block(7, block, t_block + 12, salt=1)
        stimulus.block(7, block, end + 1, salt=2)

        bench.run_to(bench.stimulus.ref_start(first + 13) + 60)
        self.assertClean(bench)
        self.assertData(bench, block, 0, salt=1)
        self.assertFiller(bench, block, 1)
        self.assertData(bench, block + 1, 1)
        for lane in (2, 3, 4, 6):
            self.assertFiller(bench, block, lane)
        self.assertData(bench, block, 5, salt=1)
        self.assertData(bench, block, 7, salt=1)
        expected = {0: 1, 1: 1, 2: 2, 3: 2, 4: 2, 5: 1, 6: 1, 7: 2}
        for lane, dropped in expected.items():
            self.assertCounters(bench, lane, dropped=dropped)

        # every read misses on lane 6, all but one on lane 0
        reads = len(bench.recorder.blocks)
        self.assertCounters(bench, 0, lost=reads - 1, filler=(reads - 1) * 32)
        self.assertCounters(bench, 6, lost=reads, filler=reads * 32)

    def test_restart_at_depths_1_and_6(self):
        for depth in (1, 6):
            with self.subTest(depth=depth):
                self.restart_case(depth)

    def restart_case(self, depth):
        bench = started()
        bench.configure(depth=depth)
        first = 500
        count = depth + 8
        reference_run(bench, first, count)
        block = first + 2
        deadline = last_on_time_edge(bench, block, depth)
        stimulus = bench.stimulus

        # copies right after the 10th word, the last on time and one late
        stimulus.block(0, block, deadline - 41, length=10, eop_index=-1)
        stimulus.block(0, block, deadline - 31, salt=1)
        stimulus.block(1, block, deadline - 40, length=10, eop_index=-1)
        stimulus.block(1, block, deadline - 30, salt=1)

        # the same copies after a complete original stay duplicates (R1)
        end = stimulus.block(2, block, deadline - 64)
        stimulus.block(2, block, end + 1, salt=1)
        end = stimulus.block(3, block, deadline - 64)
        stimulus.block(3, block, end + 1, length=10, salt=1)

        bench.run_to(bench.stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)
        self.assertData(bench, block, 0, salt=1)
        self.assertFiller(bench, block, 1)
        self.assertData(bench, block, 2)
        self.assertData(bench, block, 3)
        for lane in range(4):
            self.assertCounters(bench, lane, dropped=1)

    def test_r2_stopped_lane_and_tag_wrap(self):
        for tag_width in (None, 20):
            with self.subTest(tag_width=tag_width):
                bench = started(tag_width=tag_width)
                wrap = 1 << bench.model.tag_width
                bench.configure(depth=4)
                first = 900
                count = 15
                start = reference_run(bench, first, count)
                for lane in range(LANES):
                    bench.stimulus.stream(lane, first + 1, 8, bench.stimulus.ref_start(first + 1) + 5)

                # the reference jumps so the read BSN's low bits repeat the lane's tags
                jump = start + count * 32
                bench.stimulus.reference(first + 1 + 4 + wrap, jump, 8)
                bench.run_to(jump + 8 * 32 + 20)
                self.assertClean(bench)
                for bsn in range(first + 1, first + 9):
                    for lane in range(LANES):
                        self.assertData(bench, bsn, lane)
                        self.assertFiller(bench, bsn + wrap, lane)

    def test_r4_depth_4_to_6_with_early_lane(self):
        for capture_clk, return_ring in ((3, 3), (4, 4)):
            with self.subTest(capture_clk=capture_clk, return_ring=return_ring):
                self.depth_change_case(capture_clk, return_ring)

    def depth_change_run(self, capture_clk, return_ring, switch=None):
        bench = started(capture_clk=capture_clk, return_ring=return_ring)
        bench.configure(depth=4)
        first = 200
        count = 36
        reference_run(bench, first, count)
        stimulus = bench.stimulus
        for bsn in range(first + 3, first + count):
            stimulus.block(0, bsn, stimulus.ref_start(bsn) - 64)
        for bsn in range(first + 1, first + count):
            stimulus.block(1, bsn, stimulus.ref_start(bsn) + 2)

        # a slow block that the window passes at the switch, before its end
        if switch is not None:
            stimulus.block(2, switch + 2, stimulus.ref_start(switch) - 10, spacing=2)

        # depth 6 applied in the middle of the run
        bench.stage(depth=6)
        bench.run_to(stimulus.ref_start(first + 10))
        capture = bench.apply()
        found = min(bsn for bsn in range(first, first + count) if stimulus.ref_start(bsn) >= capture)
        bench.run_to(stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)
        return bench, found, first, count

    def depth_change_case(self, capture_clk, return_ring):
        # the run repeats exactly, so a first pass finds the switch
        switch = self.depth_change_run(capture_clk, return_ring)[1]
        bench, found, first, count = self.depth_change_run(capture_clk, return_ring, switch)
        self.assertEqual(found, switch)

        # read BSNs step back by one at the switch
        read = [block["bsn"] for block in bench.recorder.blocks]
        position = read.index(switch - 5)
        self.assertEqual(read[position:position + 4], [switch - 5, switch - 6, switch - 5, switch - 4])

        # the passed entry of switch - 6 is empty, early lane 0 holds switch + 2 filling
        for lane in range(LANES):
            self.assertFiller(bench, switch - 6, lane, index=1)
        self.assertData(bench, switch - 5, 0, index=1)
        self.assertData(bench, switch - 5, 1, index=1)
        for bsn in range(switch - 4, switch + 2):
            self.assertData(bench, bsn, 0)
        for bsn in range(switch + 2, first + count - 6):
            self.assertFiller(bench, bsn, 0)
        for bsn in range(switch - 4, first + count - 6):
            self.assertData(bench, bsn, 1)

        # the window clear of the slow block's entry aborts it
        self.assertFiller(bench, switch + 2, 2)
        self.assertCounters(bench, 2, dropped=1)
        self.assertEqual(len(bench.model.flush_log), 1)


# ============================================================================
# Flush and the abort at the window clear (contract section 2.1, review R2)
# ============================================================================

class Flush(AlignerCase):

    def flushed(self, bench):
        return [record["bsn"] for record in bench.model.flush_log]

    def test_r2_lane_stops_then_jump_by_tag_wrap(self):
        for tag_width in (None, 20):
            with self.subTest(tag_width=tag_width):
                self.reference_jump_case(tag_width)

    def reference_jump_case(self, tag_width):
        bench = started(tag_width=tag_width)
        wrap = 1 << bench.model.tag_width
        bench.configure(depth=4)
        stimulus = bench.stimulus

        # blocks 100 to 107 on lane 0, then the lane stops
        start = reference_run(bench, 100, 11)
        for bsn in range(100, 108):
            stimulus.block(0, bsn, stimulus.ref_start(bsn) + 2)

        # the next start word carries 111 + 2^TAG_WIDTH instead of 111
        jump = start + 11 * 32
        stimulus.reference(111 + wrap, jump, 4)
        bench.run_to(jump + 4 * 32 + 20)
        self.assertClean(bench)

        self.assertEqual(bench.recorder.find(107 + wrap)[0]["edge"], jump + LATENCY)
        for bsn in range(96, 100):
            self.assertFiller(bench, bsn, 0)
        for bsn in range(100, 107):
            self.assertData(bench, bsn, 0)
        for bsn in range(107 + wrap, 111 + wrap):
            self.assertFiller(bench, bsn, 0)
        self.assertCounters(bench, 0, lost=8, filler=8 * 32, dropped=0)
        self.assertEqual(self.flushed(bench), [96, 107 + wrap])

    def test_flush_threshold(self):
        wrap = 1 << m.package_constants()["TAG_WIDTH"]
        for step in (7, -7, 8, -8, wrap + 7, -wrap - 7):
            with self.subTest(step=step):
                self.threshold_case(step)

    def threshold_case(self, step):
        bench = started()
        bench.configure(depth=4)
        stimulus = bench.stimulus

        # reads 996 to 1001, every lane holding 998 to 1001
        reference_run(bench, 1000, 6)
        for lane in range(LANES):
            for bsn in range(998, 1002):
                stimulus.block(lane, bsn, stimulus.ref_start(bsn + 2) + 2)
        last = stimulus.ref_start(1005)

        # lane 1 also holds 1008, the one BSN shared with the window of 1008
        stimulus.block(1, 1008, last + 10)

        # one read at 1001 + step, then 1001 again
        moved = (1001 + step) & m.BSN_MASK
        jump = last + 96
        stimulus.reference(moved + 4, jump, 1)
        stimulus.reference(1005, jump + 32, 1)
        bench.run_to(jump + 3 * 32)
        self.assertClean(bench)

        if step == 7:
            self.assertData(bench, moved, 1)
        else:
            self.assertFiller(bench, moved, 1)
        if step == -7:
            self.assertData(bench, 1001, 0, index=1)
        else:
            self.assertFiller(bench, 1001, 0, index=1)
        kept = abs(step) < 8
        self.assertEqual(self.flushed(bench), [996] if kept else [996, moved, 1001])

    def test_start_word_at_flush_edge(self):
        bench = started()
        wrap = 1 << bench.model.tag_width
        bench.configure(depth=4)
        stimulus = bench.stimulus
        start = reference_run(bench, 2000, 8)
        jump = start + 8 * 32
        stimulus.reference(2008 + wrap, jump, 4)
        read = 2004 + wrap

        # start words sampled two edges after the jump meet the flush at W3
        stimulus.block(0, read + 2, jump + 2)
        stimulus.block(1, 2005, stimulus.ref_start(2004) + 2)
        stimulus.block(1, read + 1, jump + 2, salt=1)
        stimulus.block(2, 2006, jump - 20)
        stimulus.block(3, 2006, jump - 20, length=21, eop_index=-1)
        stimulus.block(3, read + 3, jump + 2)
        stimulus.block(4, 2006, jump - 20, length=21, eop_index=-1)
        stimulus.block(4, read + 2, jump + 2)
        stimulus.block(5, read + 2, jump + 1)
        bench.run_to(jump + 4 * 32 + 20)
        self.assertClean(bench)

        # accepted on the entries before the flush, filling after it
        self.assertData(bench, read + 2, 0)
        self.assertCounters(bench, 0, dropped=0)

        # one edge earlier the start word is accepted and the flush aborts it
        self.assertFiller(bench, read + 2, 5)
        self.assertCounters(bench, 5, dropped=1)

        # a duplicate of the valid entry that the flush empties
        self.assertFiller(bench, read + 1, 1)
        self.assertCounters(bench, 1, dropped=1)

        # the open block is aborted and its last words ignored
        self.assertFiller(bench, read + 2, 2)
        self.assertCounters(bench, 2, dropped=1)

        # a restart at the flush edge aborts the open block once
        self.assertData(bench, read + 3, 3)
        self.assertCounters(bench, 3, dropped=1)

        # a restart of the open block's tag is taken, and the abort adds one
        self.assertData(bench, read + 2, 4)
        self.assertCounters(bench, 4, dropped=1)
        self.assertEqual(self.flushed(bench), [1996, read])

    def test_window_clear_aborts_stalled_block(self):
        bench = started()
        wrap = 1 << bench.model.tag_width
        bench.configure(depth=4)
        stimulus = bench.stimulus
        block = 3000

        # reads 2996 to 3003; lane 0 stops after word 9 of block 3000
        start = reference_run(bench, block, 8)
        stimulus.block(0, block, stimulus.ref_start(block) + 2, length=10, eop_index=-1)
        stimulus.block(1, block, stimulus.ref_start(block) + 2)
        bench.run_to(start + 8 * 32 + 20)
        self.assertFiller(bench, block, 0)
        self.assertData(bench, block, 1)

        # aborted when the read start of 3001 passes it
        self.assertCounters(bench, 0, dropped=1)

        # window tags back round to 3000, then the rest of the block
        jump = bench.model.edge + 40
        stimulus.reference(block + 8 + wrap - 8, jump, 5)
        for word in range(22):
            stimulus.lane_word(jump + 10 + word, 0, eop=1 if word == 21 else 0,
                               data=m.word_data(0, block, word + 10))
        bench.run_to(jump + 5 * 32 + 20)
        self.assertClean(bench)

        self.assertFiller(bench, block + wrap, 0)
        self.assertFiller(bench, block + wrap, 1)
        self.assertCounters(bench, 0, lost=13, filler=13 * 32, dropped=1)
        self.assertCounters(bench, 1, dropped=0)
        self.assertEqual(self.flushed(bench), [2996, block + wrap - 4])

    def test_depth_change_does_not_flush(self):
        for old, new in ((4, 6), (6, 1)):
            with self.subTest(old=old, new=new):
                self.depth_step_case(old, new)

    def depth_step_case(self, old, new):
        bench = started()
        bench.configure(depth=old)
        stimulus = bench.stimulus
        first = 4000
        count = 20

        # every lane one cycle behind the reference, on time at every depth
        reference_run(bench, first, count)
        for lane in range(LANES):
            stimulus.stream(lane, first + 1, count - 1, stimulus.ref_start(first + 1) + 1)
        bench.stage(depth=new)
        bench.run_to(stimulus.ref_start(first + 8))
        capture = bench.apply()
        switch = min(bsn for bsn, edge in stimulus.ref_starts.items() if edge >= capture)
        bench.run_to(stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)

        # the read BSN steps by new - old + 1, and the entries it keeps give data
        read = [block["bsn"] for block in bench.recorder.blocks]
        position = read.index(switch - 1 - old)
        self.assertEqual(read[position + 1], switch - new)
        passed = switch - new if new > old else None
        misses = 0
        for index, bsn in enumerate(read):
            again = read[:index].count(bsn)
            for lane in range(LANES):
                if bsn <= first or (bsn == passed and again):
                    self.assertFiller(bench, bsn, lane, index=again)
                else:
                    self.assertData(bench, bsn, lane, index=again)
            if bsn <= first or (bsn == passed and again):
                misses += 1
        self.assertEqual(misses, old + 1 + (1 if new > old else 0))
        for lane in (0, 15):
            self.assertCounters(bench, lane, lost=misses, dropped=0)
        self.assertEqual(self.flushed(bench), [first - old])


# ============================================================================
# Malformed blocks and counters (contract section 3)
# ============================================================================

class Counters(AlignerCase):

    def test_malformed_blocks(self):
        bench = started()
        bench.configure(depth=3)
        first = 600
        count = 14
        reference_run(bench, first, count)
        block = first + 3
        t_block = bench.stimulus.ref_start(block)
        deadline = last_on_time_edge(bench, block, 3)
        stimulus = bench.stimulus
        stimulus.block(0, block, t_block + 2, length=21)
        stimulus.block(1, block, t_block + 2, eop_index=-1)
        stimulus.block(2, block, t_block + 2, length=33)
        stimulus.block(3, block, t_block + 2, length=1)
        stimulus.block(4, block + 8, t_block + 2)
        stimulus.block(7, block, t_block + 2)
        stimulus.block(8, block, deadline + 2)
        stimulus.block(9, block, deadline + 1)
        for word in range(40):
            stimulus.lane_word(t_block + word, 10, data=word + 1)
        stimulus.block(11, block, t_block + 2)
        for word in range(3):
            stimulus.lane_word(t_block + 40 + word, 11, eop=1, data=word + 1)

        bench.run_to(bench.stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)
        for lane in (0, 1, 2, 3, 8, 9, 10):
            self.assertFiller(bench, block, lane)
        self.assertData(bench, block, 7)
        self.assertData(bench, block, 11)
        expected = {0: 1, 1: 1, 2: 1, 3: 1, 4: 1, 7: 0, 8: 1, 9: 0, 10: 0, 11: 0}
        for lane, dropped in expected.items():
            self.assertCounters(bench, lane, dropped=dropped)

    def test_clear_meets_increment(self):
        bench = started()
        bench.configure(depth=2)
        count = 40
        start = reference_run(bench, 50, count)
        bench.run_to(start + 300)
        first = bench.counter(2, m.FILLER, clear=True)
        second = bench.counter(2, m.FILLER)
        clear_edge = bench.model.counter_log[-2]["edge"]
        read_edge = bench.model.counter_log[-1]["edge"]
        self.assertTrue(start + 4 < clear_edge < read_edge < start + count * 32)

        # a filler word at every edge, and the cleared count restarts at its own edge's
        self.assertEqual(second, read_edge - clear_edge)
        bench.run_to(start + count * 32 + 40)
        rest = bench.counter(2, m.FILLER)
        self.assertEqual(first + rest, 32 * count)
        self.assertEqual(bench.counter(2, 3), 0)
        self.assertClean(bench)

    def test_counter_read_edge(self):
        bench = started()
        bench.configure(depth=2)
        count = 40
        start = reference_run(bench, 50, count)
        bench.run_to(start + 300)
        value = bench.counter(3, m.FILLER)
        read = bench.model.counter_log[-1]
        self.assertLess(read["edge"], start + count * 32)

        # read at the slice three edges after the capture, with one filler
        # word counted at every edge from E5 of the first read word
        self.assertEqual(read["edge"] - read["capture"], 3)
        self.assertEqual(value, read["edge"] - (start + 5))

    def test_saturation(self):
        bench = started()
        bench.configure(depth=2)

        # preset near the top, since 2^32 events do not fit in a test
        bench.model.counters[6][m.FILLER] = m.COUNT_MAX - 5
        bench.model.counters[6][m.LOST] = m.COUNT_MAX
        start = reference_run(bench, 50, 2)
        bench.run_to(start + 100)
        self.assertCounters(bench, 6, lost=m.COUNT_MAX, filler=m.COUNT_MAX)
        self.assertEqual(bench.counter(6, m.FILLER, clear=True), m.COUNT_MAX)
        self.assertEqual(bench.counter(6, m.FILLER), 0)


# ============================================================================
# Crossbar map
# ============================================================================

class LaneMap(AlignerCase):

    def test_map_load_at_start_word(self):
        bench = started()
        bench.configure(depth=3)
        first = 100
        count = 30
        reference_run(bench, first, count)
        stimulus = bench.stimulus
        for lane in range(LANES):
            stimulus.stream(lane, first + 1, count - 1, stimulus.ref_start(first + 1) + 3)

        # j to j + 8 while a block is leaving the crossbar, then broadcast
        bench.stage(depth=3, lane_map=SHIFT_8)
        bench.run_to(stimulus.ref_start(first + 8) + 12)
        first_switch = self.switch(bench, bench.apply())
        bench.stage(depth=3, lane_map=BROADCAST_5)
        bench.run_to(stimulus.ref_start(first + 18) + 20)
        second_switch = self.switch(bench, bench.apply())
        bench.run_to(stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)

        for bsn in range(first + 1, first + count - 3):
            if bsn + 3 < first_switch:
                lane_map = IDENTITY
            elif bsn + 3 < second_switch:
                lane_map = SHIFT_8
            else:
                lane_map = BROADCAST_5
            for lane in range(LANES):
                self.assertData(bench, bsn, lane, source=lane_map[lane])

    def switch(self, bench, capture):
        stimulus = bench.stimulus
        # the block in flight at the capture must still be leaving the outputs
        self.assertLess(capture, max(stimulus.ref_starts.values()))
        return min(bsn for bsn, edge in stimulus.ref_starts.items() if edge >= capture)


# ============================================================================
# Control ring (contract section 4)
# ============================================================================

class Ring(AlignerCase):

    def test_registers_and_frames(self):
        bench = started()
        self.assertEqual(bench.read(m.REG_ID), m.RING_ID)
        self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)
        self.assertEqual(bench.read(m.REG_CONTROL), m.CONTROL_RESET)
        self.assertEqual(bench.read(m.REG_MAP_LO), m.MAP_LO_RESET)
        self.assertEqual(bench.read(m.REG_MAP_HI), m.MAP_HI_RESET)
        self.assertEqual(bench.read(m.REG_APPLY), 0)

        # a write returns its own data, acked
        written = bench.write(m.REG_MAP_LO, 0x12345678)
        self.assertTrue(written.acked)
        self.assertEqual(written.result, 0x12345678)
        self.assertEqual(bench.read(m.REG_MAP_LO), 0x12345678)

        # undefined and read-only registers
        undefined = bench.ring.send(False, 0x20)
        bench.wait(undefined)
        self.assertTrue(undefined.acked)
        self.assertEqual(undefined.result, 0)
        bench.write(0x20, 0xFFFFFFFF)
        bench.write(m.REG_ID, 0)
        bench.write(m.REG_STATUS, 0xF)
        self.assertEqual(bench.read(0x20), 0)
        self.assertEqual(bench.read(m.REG_ID), m.RING_ID)
        self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)

        # another node's frames pass unchanged
        other = bench.ring.send(False, m.REG_ID, node=0x02)
        other_write = bench.ring.send(True, m.REG_CONTROL, 0xABCD1234, node=0x3F)
        bench.wait(other, other_write)
        self.assertEqual(other.header, other.words()[0])
        self.assertEqual(other.result, 0)
        self.assertEqual(other_write.header, other_write.words()[0])
        self.assertEqual(other_write.result, 0xABCD1234)
        self.assertEqual(bench.read(m.REG_CONTROL), m.CONTROL_RESET)

    def test_back_to_back_frames(self):
        bench = started(gap=0)
        transactions = [bench.ring.send(True, m.REG_MAP_HI, 0x0F0F0F0F),
                        bench.ring.send(False, m.REG_ID),
                        bench.ring.send(False, m.REG_MAP_HI),
                        bench.ring.send(False, m.REG_CONTROL)]
        bench.wait(*transactions)
        self.assertEqual([transaction.result for transaction in transactions[1:]],
                         [m.RING_ID, 0x0F0F0F0F, m.CONTROL_RESET])
        self.assertTrue(all(transaction.acked for transaction in transactions))

    def test_depth_clamp(self):
        bench = started()
        bench.write(m.REG_CONTROL, 0x100)
        self.assertEqual(bench.read(m.REG_CONTROL), 0x101)
        bench.write(m.REG_CONTROL, 0x107)
        self.assertEqual(bench.read(m.REG_CONTROL), 0x106)
        bench.write(m.REG_CONTROL, 0xFFFFFFFF)
        self.assertEqual(bench.read(m.REG_CONTROL), 0x106)
        for depth in range(1, 7):
            bench.write(m.REG_CONTROL, depth)
            self.assertEqual(bench.read(m.REG_CONTROL), depth)

        # depth 7 reads as 6, depth 0 as 1
        bench.configure(depth=7)
        start = reference_run(bench, 80, 2)
        bench.run_to(start + 80)
        bench.configure(depth=0)
        start = reference_run(bench, 90, 2)
        bench.run_to(start + 80)
        self.assertEqual([block["bsn"] for block in bench.recorder.blocks], [74, 75, 89, 90])

    def test_busy_requests_ignored(self):
        # a slow return holds both busy bits over several frames
        bench = started(return_ring=20)
        bench.configure(depth=2)
        start = reference_run(bench, 60, 30)
        bench.run_to(start + 200)

        # second counter command while busy
        first = bench.ring.send(True, m.REG_CNT_CMD, 0x13)
        second = bench.ring.send(True, m.REG_CNT_CMD, 0x25)
        status = bench.ring.send(False, m.REG_STATUS)
        bench.wait(first, second, status)
        self.assertEqual(status.result & 0x6, m.STATUS_COUNTER_BUSY)
        self.assertEqual(bench.read(m.REG_CNT_CMD), 0x13)
        bench.poll(m.STATUS_COUNTER_READY, m.STATUS_COUNTER_READY)
        self.assertEqual(len(bench.model.counter_log), 1)
        self.assertEqual(bench.model.counter_log[0]["lane"], 3)
        self.assertEqual(bench.model.counter_log[0]["id"], m.FILLER)
        self.assertEqual(bench.read(m.REG_CNT_DATA), bench.model.counter_log[0]["value"])

        # second apply while busy, and a write during the apply
        captures = len(bench.model.apply_log)
        bench.stage(depth=5)
        bench.write(m.REG_APPLY, 1)
        bench.write(m.REG_CONTROL, 0x103)
        bench.write(m.REG_APPLY, 1)
        self.assertTrue(bench.read(m.REG_STATUS) & m.STATUS_APPLY_BUSY)
        bench.poll(m.STATUS_APPLY_BUSY, 0)
        self.assertEqual(len(bench.model.apply_log), captures + 1)
        self.assertEqual(bench.model.apply_log[-1]["depth"], 5)
        self.assertEqual(bench.read(m.REG_CONTROL), 0x103)

    def test_apply_and_counter_together(self):
        for capture_clk, return_ring in ((3, 3), (4, 4), (4, 2)):
            with self.subTest(capture_clk=capture_clk, return_ring=return_ring):
                bench = started(capture_clk=capture_clk, return_ring=return_ring, gap=0)
                bench.configure(depth=2)
                start = reference_run(bench, 60, 20)
                bench.run_to(start + 100)

                # R3: a counter read with a half-written map applies nothing
                captures = len(bench.model.apply_log)
                bench.write(m.REG_MAP_LO, m.map_to_registers(REVERSED)[0])
                bench.counter(4, m.LOST)
                self.assertEqual(len(bench.model.apply_log), captures)
                self.assertEqual(bench.model.config[2], IDENTITY)

                bench.stage(depth=3, lane_map=REVERSED)
                apply = bench.ring.send(True, m.REG_APPLY, 1)
                command = bench.ring.send(True, m.REG_CNT_CMD, 0x09)
                bench.wait(apply, command)
                bench.run_until(lambda: bench.model.status() & 0x7 == m.STATUS_COUNTER_READY)
                self.assertEqual(bench.model.apply_log[-1]["depth"], 3)
                self.assertEqual(bench.model.counter_log[-1]["lane"], 9)
                self.assertEqual(bench.read(m.REG_CNT_DATA), bench.model.counter_log[-1]["value"])


# ============================================================================
# Resets (contract section 5, review R5, R6, R7)
# ============================================================================

class Resets(AlignerCase):

    def test_main_reset_mid_traffic(self):
        bench = started()
        bench.configure(depth=2, lane_map=REVERSED)
        first = 40
        start = reference_run(bench, first, 40)
        stimulus = bench.stimulus
        for lane in range(LANES):
            stimulus.stream(lane, first + 1, 39, stimulus.ref_start(first + 1) + 4)
        reset = stimulus.ref_start(first + 10) + 17
        stimulus.main_reset(reset, 16)
        bench.run_to(start + 40 * 32 + 40)
        self.assertClean(bench)

        # data up to the reset, then invalid until an apply
        self.assertData(bench, first + 5, 0, source=15)
        self.assertEqual(max(block["edge"] for block in bench.recorder.blocks),
                         stimulus.ref_start(first + 10) + LATENCY)
        self.assertEqual(bench.read(m.REG_CONTROL), 0x102)
        self.assertEqual(bench.read(m.REG_MAP_LO), m.map_to_registers(REVERSED)[0])
        self.assertEqual(bench.read(m.REG_STATUS), 0)
        self.assertCounters(bench, 0, lost=0, filler=0)

        # blocks after the reset meet no window
        after = [bsn for bsn in range(first + 1, first + 40) if stimulus.ref_start(bsn) + 4 >= reset + 16]
        self.assertCounters(bench, 0, dropped=len(after))

    def test_r6_first_edges_after_main_reset(self):
        bench = started()
        bench.configure(depth=2)
        stimulus = bench.stimulus
        counts = bench.model.edge + 40
        stimulus.reference(20, counts, 4)
        bench.run_to(counts + 4 * 32 + 20)
        self.assertEqual(bench.counter(3, m.LOST), 4)

        # apply and counter request written during a long main reset
        bench.stage(depth=2, enable=1)
        reset = bench.model.edge + 20
        length = 300
        first_edge = reset + length + 3
        stimulus.main_reset(reset, length)
        bench.run_to(reset + 5)
        apply = bench.ring.send(True, m.REG_APPLY, 1)
        command = bench.ring.send(True, m.REG_CNT_CMD, 0x03)
        bench.wait(apply, command)
        self.assertLess(bench.model.edge, first_edge - 10)

        # inputs at contract edge 3 are ignored, edge 4 is the first taken
        query = 500
        stimulus.reference(query, first_edge, 6)
        stimulus.block(0, query - 1, first_edge - 1)
        stimulus.block(1, query - 1, first_edge)

        # the first window opens at E4 of the first read start
        stimulus.block(2, query - 1, first_edge + 2)
        stimulus.block(3, query - 1, first_edge + 1)
        bench.run_to(first_edge + 6 * 32 + 20)
        self.assertClean(bench)

        self.assertEqual(bench.model.apply_log[-1]["edge"], first_edge)
        self.assertEqual(bench.recorder.blocks[-6]["edge"], first_edge + LATENCY)
        self.assertEqual(bench.recorder.blocks[-6]["bsn"], query - 2)
        self.assertEqual(bench.read(m.REG_STATUS) & 0x7, m.STATUS_COUNTER_READY)
        self.assertEqual(bench.read(m.REG_CNT_DATA), 0)
        self.assertFiller(bench, query - 1, 0)
        self.assertFiller(bench, query - 1, 1)
        self.assertData(bench, query - 1, 2)
        self.assertFiller(bench, query - 1, 3)
        self.assertCounters(bench, 0, dropped=0)
        self.assertCounters(bench, 1, dropped=1)
        self.assertCounters(bench, 2, dropped=0)
        self.assertCounters(bench, 3, dropped=1)

    def counter_reset_run(self, reset=None):
        bench = started()
        bench.configure(depth=2)
        start = reference_run(bench, 50, 40)
        if reset is not None:
            bench.stimulus.main_reset(reset, 16)
        bench.run_to(start + 300)
        return bench, bench.counter(3, m.FILLER)

    def test_main_reset_at_counter_answer(self):
        # the run repeats exactly, so a first pass finds the capture
        bench, value = self.counter_reset_run()
        capture = bench.model.counter_log[-1]["capture"]
        answer = capture + 3 + 2

        # A main reset that reaches the counter port at the answer edge drops
        # the answer, and the request is read again after the reset. rst_n
        # low at edge n stops the main domain from edge n + 3.
        bench, after_reset = self.counter_reset_run(answer - 3)
        self.assertEqual(after_reset, 0)
        self.assertEqual([read["value"] for read in bench.model.counter_log], [value, 0])

        # one edge later the answer is already held
        bench, held = self.counter_reset_run(answer - 2)
        self.assertEqual(held, value)
        self.assertEqual(len(bench.model.counter_log), 1)

    def test_ring_reset_mid_traffic(self):
        bench = started()
        bench.configure(depth=3, lane_map=SHIFT_8)
        first = 30
        count = 30
        start = reference_run(bench, first, count)
        stimulus = bench.stimulus
        for lane in range(LANES):
            stimulus.stream(lane, first + 1, count - 1, stimulus.ref_start(first + 1) + 2)
        bench.run_to(start + 200)
        ring_reset = bench.model.ring_edge + 2
        bench.ring_reset(ring_reset, 8)
        bench.run_until(lambda: bench.model.ring_edge >= ring_reset + 10)

        # the main domain keeps its map, the ring returns to reset values
        self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)
        self.assertEqual(bench.read(m.REG_CONTROL), m.CONTROL_RESET)
        self.assertEqual(bench.read(m.REG_MAP_LO), m.MAP_LO_RESET)
        self.assertEqual(bench.read(m.REG_CNT_DATA), 0)
        bench.run_to(stimulus.ref_start(first + 16))

        # R7: a depth-only apply also applies the reset map
        bench.write(m.REG_CONTROL, 0x104)
        capture = bench.apply()
        self.assertEqual(bench.read(m.REG_STATUS), 0)
        switch = min(bsn for bsn, edge in stimulus.ref_starts.items() if edge >= capture)
        bench.run_to(stimulus.ref_start(first + count - 1) + 60)
        self.assertClean(bench)
        self.assertEqual(len(bench.recorder.blocks), count)
        for block in bench.recorder.blocks:
            after = block["edge"] - LATENCY >= capture
            ref_bsn = block["bsn"] + (4 if after else 3)
            self.assertEqual(stimulus.ref_start(ref_bsn), block["edge"] - LATENCY)
            if block["bsn"] > first:
                lane_map = IDENTITY if after else SHIFT_8
                for lane in range(LANES):
                    self.assertEqual(bench.recorder.lane_kind(block, lane), ("data", lane_map[lane]))

    def test_r5_ring_reset_in_each_cycle_of_a_counter_read(self):
        for offset in range(0, 8):
            with self.subTest(offset=offset):
                bench = started()
                bench.configure(depth=2)
                start = reference_run(bench, 70, 40)
                bench.run_to(start + 100)
                bench.ring.send(True, m.REG_CNT_CMD, 0x14)
                write_edge = bench.model.ring_edge + 3
                bench.ring_reset(write_edge + offset, 8)
                bench.run_until(lambda: bench.model.ring_edge >= write_edge + offset + 10)
                bench.ring.clear()
                self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)
                self.assertEqual(bench.read(m.REG_CNT_DATA), 0)
                bench.run_ring(6)
                self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)

                # the first request after the reset gets its own lane's answer
                bench.stimulus.block(6, 1000, bench.model.edge + 5, length=1)
                bench.run_clk(20)
                self.assertEqual(bench.counter(6, m.DROPPED), 1)
                self.assertEqual(bench.model.counter_log[-1]["lane"], 6)

    def test_ring_reset_in_each_cycle_of_an_apply(self):
        for offset in range(0, 6):
            with self.subTest(offset=offset):
                bench = started()
                bench.configure(depth=2)
                start = reference_run(bench, 70, 30)
                bench.run_to(start + 100)
                bench.stage(depth=5)
                bench.ring.send(True, m.REG_APPLY, 1)
                write_edge = bench.model.ring_edge + 3
                bench.ring_reset(write_edge + offset, 8)
                bench.run_until(lambda: bench.model.ring_edge >= write_edge + offset + 10)
                bench.ring.clear()
                self.assertEqual(bench.read(m.REG_STATUS), m.STATUS_RING_RESET)

                # the apply was captured before the ring reset could act
                self.assertEqual(bench.model.apply_log[-1]["depth"], 5)
                bench.write(m.REG_CONTROL, 0x101)
                capture = bench.apply()
                self.assertEqual(bench.read(m.REG_STATUS), 0)
                self.assertEqual(bench.model.apply_log[-1]["edge"], capture)
                self.assertEqual(bench.model.apply_log[-1]["depth"], 1)

    def test_ring_reset_first_frame(self):
        bench = started()
        ring_reset = bench.model.ring_edge + 2
        bench.ring_reset(ring_reset, 8)
        bench.run_until(lambda: bench.model.ring_edge >= ring_reset + 7)

        # frames sent during the reset are not served and outputs stay low
        lost = bench.ring.send(False, m.REG_ID)
        low = []
        while bench.model.ring_edge < ring_reset + 10:
            before = bench.model.ring_edge
            bench.tick()
            if bench.model.ring_edge != before:
                low.append(bench.model.ring_out_frame)
        self.assertFalse(lost.done)
        bench.ring.clear()

        # the first frame starts at the third edge after the release
        self.assertEqual(bench.model.ring_edge, ring_reset + 10)
        served = bench.ring.send(False, m.REG_ID)
        bench.wait(served)
        self.assertTrue(served.acked)
        self.assertEqual(served.result, m.RING_ID)

    def test_disabled_after_reset(self):
        bench = started()
        first = 10
        start = reference_run(bench, first, 6)
        for lane in range(LANES):
            bench.stimulus.stream(lane, first + 1, 5, bench.stimulus.ref_start(first + 1) + 2)
        bench.run_to(start + 6 * 32 + 20)
        self.assertClean(bench)
        self.assertEqual(bench.recorder.blocks, [])
        self.assertCounters(bench, 5, lost=0, filler=0, dropped=5)


# ============================================================================
# Shared package against the contract
# ============================================================================

class Package(unittest.TestCase):

    def test_constants_match_contract(self):
        constants = m.package_constants()
        self.assertEqual(constants["LANES"], m.LANES)
        self.assertEqual(constants["BLOCK_WORDS"], m.BLOCK_WORDS)
        self.assertEqual(constants["RING_NODE"], m.RING_NODE)
        self.assertEqual(constants["RING_ID"], m.RING_ID)
        self.assertEqual(constants["DEPTH_RESET"], m.DEPTH_RESET)
        self.assertEqual(constants["MAP_RESET"], (m.MAP_HI_RESET << 32) | m.MAP_LO_RESET)
        self.assertEqual(constants["REG_STATUS"], m.REG_STATUS)
        self.assertEqual(constants["REG_CNT_CMD"], m.REG_CNT_CMD)
        self.assertEqual(constants["CNT_DROPPED"], m.DROPPED)
        self.assertTrue(20 <= constants["TAG_WIDTH"] <= 48)


# ============================================================================
# Entry point
# ============================================================================

if __name__ == "__main__":
    began = time.monotonic()
    print(f"model: {MODEL_PATH}")
    program = unittest.main(exit=False, verbosity=2)
    print(f"run time {time.monotonic() - began:.1f} s")
    sys.exit(0 if program.result.wasSuccessful() else 1)
