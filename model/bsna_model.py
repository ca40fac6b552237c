# ============================================================================
# bsna_model.py
# Cycle-level reference model of bsna_top
# ============================================================================

import re
from collections import deque
from pathlib import Path


# ============================================================================
# Contract constants
# ============================================================================

LANES          = 16
ENTRIES        = 8
BLOCK_WORDS    = 32
WORD_MASK      = (1 << 64) - 1
BSN_MASK       = (1 << 64) - 1
COUNT_MAX      = (1 << 32) - 1

EMPTY          = 0
FILLING        = 1
VALID          = 2

LOST           = 0
FILLER         = 1
DROPPED        = 2

RING_NODE      = 0x01
RING_ID        = 0x42534E41
HEADER_WRITE   = 0x8000
HEADER_ACK     = 0x4000

REG_CONTROL    = 0x00
REG_MAP_LO     = 0x01
REG_MAP_HI     = 0x02
REG_APPLY      = 0x03
REG_CNT_CMD    = 0x04
REG_CNT_DATA   = 0x05
REG_STATUS     = 0x06
REG_ID         = 0x07

CONTROL_RESET  = 0x00000004
MAP_LO_RESET   = 0x76543210
MAP_HI_RESET   = 0xFEDCBA98
CNT_CMD_FIELDS = 0x0000013F
CONTROL_FIELDS = 0x00000107

STATUS_APPLY_BUSY    = 0x1
STATUS_COUNTER_BUSY  = 0x2
STATUS_COUNTER_READY = 0x4
STATUS_RING_RESET    = 0x8

DEPTH_RESET    = 4
IDENTITY_MAP   = tuple(range(LANES))

# cnt_req reaches the slice through the register stage in front of it, so
# the slice samples it two edges after the counter port drives it and reads
# the count at the edge after that. The answer returns through the same
# stage, and the counter port takes it two edges after the read.
COUNTER_READ_EDGES   = 3
COUNTER_ANSWER_EDGES = 2


# ============================================================================
# Shared package
# ============================================================================

def find_package(start=None):
    folder = Path(start or __file__).absolute().parent
    for candidate in [folder, *folder.parents]:
        path = candidate / "rtl" / "bsna_pkg.sv"
        if path.is_file():
            return path
    raise FileNotFoundError(f"rtl/bsna_pkg.sv not found above {folder}")


def parse_literal(text):
    text = text.strip().replace("_", "")
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F]+)", text)
    if match:
        base = {"h": 16, "d": 10, "b": 2}[match.group(2)]
        return int(match.group(3), base)
    if re.fullmatch(r"\d+", text):
        return int(text)
    return None


def package_constants(path=None):
    text = Path(path or find_package()).read_text()
    values = {}
    for name, literal in re.findall(r"localparam\b[^=;]*?\b(\w+)\s*=\s*([^;]+);", text):
        value = parse_literal(literal)
        if value is not None:
            values[name] = value
    return values


# ============================================================================
# Field helpers
# ============================================================================

def pack(values, width=64):
    result = 0
    for index, value in enumerate(values):
        result |= (value & ((1 << width) - 1)) << (width * index)
    return result


def unpack(value, width=64, count=LANES):
    mask = (1 << width) - 1
    return [(value >> (width * index)) & mask for index in range(count)]


def map_from_registers(map_lo, map_hi):
    low = [(map_lo >> (4 * j)) & 0xF for j in range(8)]
    high = [(map_hi >> (4 * j)) & 0xF for j in range(8)]
    return tuple(low + high)


def map_to_registers(lane_map):
    map_lo = 0
    map_hi = 0
    for j in range(8):
        map_lo |= (lane_map[j] & 0xF) << (4 * j)
        map_hi |= (lane_map[j + 8] & 0xF) << (4 * j)
    return map_lo, map_hi


def clamp_depth(depth):
    depth &= 7
    if depth == 0:
        return 1
    if depth == 7:
        return 6
    return depth


def word_data(lane, bsn, word, salt=0):
    """Test pattern of one lane word, unique in lane, full BSN, word and salt"""
    value = (bsn & BSN_MASK) * 0x9E3779B97F4A7C15
    value ^= (lane + 1) * 0xC2B2AE3D27D4EB4F
    value ^= (word + 1) * 0x165667B19E3779F9
    value ^= salt * 0xD6E8FEB86659FD93
    value &= WORD_MASK
    value ^= value >> 29
    return value or 1


def _lane_list(value, width):
    if isinstance(value, int):
        return unpack(value, width)
    return list(value)


# ============================================================================
# Aligner model
# ============================================================================

class BsnaModel:
    """Ports of bsna_top, one call for each rising clock edge.

    step() takes the clk-domain inputs sampled at one clk edge and returns
    the outputs sampled at that same edge, which earlier edges drove. A
    reference start word given to step() number t therefore shows as out_sop
    in the result of step() number t + 10. ring_step() does the same for one
    ring_clk edge. The caller interleaves the two in time order.

    The crossing is modelled by two delays. capture_clk is the number of clk
    edges from the ring edge that writes APPLY or COUNTER_CMD to the clk edge
    that captures it (the first step() after the ring_step() is number 1).
    return_ring is the number of ring_clk edges from the clk edge that
    captures an apply, or answers a counter request, to the ring edge that
    clears its busy bit.
    """

    def __init__(self, tag_width=None, capture_clk=3, return_ring=3):
        if tag_width is None:
            tag_width = package_constants()["TAG_WIDTH"]
        if tag_width < 3 or tag_width > 64:
            raise ValueError("tag width must lie between 3 and 64")
        if capture_clk < 1 or return_ring < 1:
            raise ValueError("crossing delays must be at least one edge")
        self.tag_width = tag_width
        self.tag_mask = (1 << tag_width) - 1
        self.capture_clk = capture_clk
        self.return_ring = return_ring

        # edge counts
        self.edge = 0
        self.ring_edge = 0

        # observation logs
        self.apply_log = []
        self.counter_log = []
        self.apply_done_log = []
        self.counter_done_log = []
        self.flush_log = []

        # main domain
        self.reset_sync = [0, 0]
        self.reset_stage = 0
        self.sram = [[[0] * BLOCK_WORDS for _ in range(ENTRIES)] for _ in range(LANES)]
        self._reset_main()

        # ring domain
        self.ring_sync = [0, 0]
        self._reset_ring()

        # crossing
        self.apply_request = None
        self.counter_request = None
        self.counter_active = None
        self.apply_ack = None
        self.counter_answer = None

    # ------------------------------------------------------------------------
    # Reset values
    # ------------------------------------------------------------------------

    def _reset_main(self):
        self.config = (DEPTH_RESET, 0, IDENTITY_MAP)

        # reference and pacer
        self.ref_reg = (0, 0, 0)
        self.active = self.config
        self.read_bsn = 0
        self.word = BLOCK_WORDS
        self.block_read = False
        self.flush = False
        self.pacer_out = None

        # read BSN of the previous read start, none after a main reset
        self.last_read_bsn = None

        # read pipeline
        self.e2b = None
        self.e3 = None
        self.e4 = None
        self.e5 = None
        self.e6 = None
        self.e7 = None
        self.e8 = None
        self.e9 = None
        self.word_ok = [False] * LANES
        self.xbar_map = IDENTITY_MAP

        # write pipeline
        self.w1 = [None] * LANES
        self.w2 = [None] * LANES
        self.w3_write = [None] * LANES
        self.open_block = [None] * LANES

        # tag tables and window
        self.state = [[EMPTY] * ENTRIES for _ in range(LANES)]
        self.tags = [[0] * ENTRIES for _ in range(LANES)]
        self.window = None

        # counters
        self.counters = [[0, 0, 0] for _ in range(LANES)]
        self.pending_increments = [[0, 0, 0] for _ in range(LANES)]

    def _reset_ring(self):
        self.control = CONTROL_RESET
        self.map_lo = MAP_LO_RESET
        self.map_hi = MAP_HI_RESET
        self.counter_cmd = 0
        self.counter_data = 0
        self.apply_busy = 0
        self.counter_busy = 0
        self.counter_ready = 0
        self.ring_reset_flag = 1

        # frame state
        self.frame_position = 0
        self.frame_mine = False
        self.frame_write = False
        self.frame_address = 0
        self.frame_value = 0
        self.frame_high = 0
        self.ring_out_data = 0
        self.ring_out_frame = 0

    # ------------------------------------------------------------------------
    # Window arithmetic on TAG_WIDTH bits
    # ------------------------------------------------------------------------

    def in_window(self, window, tag):
        return window is not None and ((tag - window) & self.tag_mask) < ENTRIES

    def window_tag(self, window, entry):
        return (window + ((entry - window) & (ENTRIES - 1))) & self.tag_mask

    # ------------------------------------------------------------------------
    # Main clock edge
    # ------------------------------------------------------------------------

    def _main_outputs(self):
        stage = self.e9
        if stage is None:
            return {"out_valid": 0, "out_sop": 0, "out_bsn": 0, "out_data": 0,
                    "out_filler": 0, "scan_out": 0}
        record, datas, fillers = stage
        return {"out_valid": 1,
                "out_sop": 1 if record[0] else 0,
                "out_bsn": record[2],
                "out_data": pack(datas),
                "out_filler": pack(fillers, 1),
                "scan_out": 0}

    def step(self, inputs):
        if inputs.get("scan_en", 0) or inputs.get("test_mode", 0):
            raise ValueError("the model covers the functional mode only")
        outputs = self._main_outputs()
        self.edge += 1

        # reset synchronizer and reset stage
        running = self.reset_stage == 1
        self.reset_stage = self.reset_sync[1]
        self.reset_sync = [1 if inputs.get("rst_n", 1) else 0, self.reset_sync[0]]

        # request ages
        if self.apply_request is not None:
            self.apply_request["age"] += 1
        if self.counter_request is not None:
            self.counter_request["age"] += 1

        if not running:
            self._reset_main()
            self._requeue_counter()
            return outputs

        increments = [[0, 0, 0] for _ in range(LANES)]
        window = self.window
        moved = False
        flush = False

        # E4 tag compare, flush and window move
        new_e4 = None
        if self.e3 is not None:
            record = self.e3
            sop = record[0]
            flush = sop and record[4]
            read_tag = record[2] & self.tag_mask
            entry = read_tag & (ENTRIES - 1)
            if flush:
                self.flush_log.append({"edge": self.edge, "bsn": record[2]})
            oks = []
            for lane in range(LANES):
                hit = self.state[lane][entry] == VALID and self.tags[lane][entry] == read_tag

                # a read start with a flush misses, whatever its entry holds
                hit = hit and not flush
                ok = hit if sop else (hit and self.word_ok[lane])
                if sop and not hit:
                    increments[lane][LOST] += 1
                if not ok:
                    increments[lane][FILLER] += 1
                self.word_ok[lane] = ok
                oks.append(ok)
            new_e4 = (record, entry, oks)
            if sop:
                window = read_tag
                moved = True

        # E5 SRAM read, before this edge's write
        new_e5 = None
        if self.e4 is not None:
            record, entry, oks = self.e4
            word = record[1]
            datas = [self.sram[lane][entry][word] for lane in range(LANES)]
            new_e5 = (record, datas, oks)

        # E6 filler select
        new_e6 = None
        if self.e5 is not None:
            record, datas, oks = self.e5
            new_e6 = (record,
                      [data if ok else 0 for data, ok in zip(datas, oks)],
                      [0 if ok else 1 for ok in oks])

        # E8 crossbar select by the active map
        new_e8 = None
        if self.e7 is not None:
            record, datas, fillers = self.e7
            lane_map = self.xbar_map
            new_e8 = (record,
                      [datas[lane_map[j]] for j in range(LANES)],
                      [fillers[lane_map[j]] for j in range(LANES)])

        # E7 crossbar input and map load with the start word
        if self.e6 is not None and self.e6[0][0]:
            self.xbar_map = self.e6[0][3]

        # W4 SRAM write
        for lane in range(LANES):
            write = self.w3_write[lane]
            if write is not None:
                entry, word, data = write
                self.sram[lane][entry][word] = data

        # W3 write logic and tag update
        new_w3_write = [None] * LANES
        for lane in range(LANES):
            self._write_logic(lane, window, moved, flush, increments, new_w3_write)

        # pipeline registers
        self.e9 = self.e8
        self.e8 = new_e8
        self.e7 = self.e6
        self.e6 = new_e6
        self.e5 = new_e5
        self.e4 = new_e4
        self.window = window
        self.w3_write = new_w3_write
        self.w2 = self.w1
        self.w1 = self._sample_lanes(inputs)

        # pacer, stage in front of the slices and reference input
        self.e3 = self.e2b
        self.e2b = self.pacer_out
        self.pacer_out = self._pacer()
        self.ref_reg = (1 if inputs.get("ref_valid", 0) else 0,
                        1 if inputs.get("ref_sop", 0) else 0,
                        inputs.get("ref_bsn", 0) & BSN_MASK)

        # counters and counter port
        self._update_counters(increments)

        # crossing captures
        self._capture()
        return outputs

    def _sample_lanes(self, inputs):
        valid = inputs.get("rx_valid", 0)
        if valid == 0:
            return [None] * LANES
        sop = inputs.get("rx_sop", 0)
        eop = inputs.get("rx_eop", 0)
        datas = _lane_list(inputs.get("rx_data", 0), 64)
        bsns = _lane_list(inputs.get("rx_bsn", 0), 64)
        words = [None] * LANES
        for lane in range(LANES):
            if (valid >> lane) & 1:
                words[lane] = ((sop >> lane) & 1,
                               (eop >> lane) & 1,
                               datas[lane] & WORD_MASK,
                               bsns[lane] & self.tag_mask)
        return words

    def _write_logic(self, lane, window, moved, flush, increments, new_w3_write):
        state = self.state[lane]
        tags = self.tags[lane]
        lane_word = self.w2[lane]
        set_entry = None
        abort_entry = None
        start = None

        # window clear and flush, judged on the tags before the edge
        cleared = []
        if moved:
            for entry in range(ENTRIES):
                if state[entry] == EMPTY:
                    continue
                if flush or tags[entry] != self.window_tag(window, entry):
                    cleared.append(entry)

        # An open block whose entry is emptied here is aborted at this edge,
        # so the word judged with it is not written and later words up to
        # the next start word are ignored.
        opened = self.open_block[lane]
        block = opened
        if block is not None and block[0] in cleared:
            increments[lane][DROPPED] += 1
            self.open_block[lane] = None
            block = None

        # lane word at W3
        if lane_word is not None:
            sop, eop, data, tag = lane_word
            if sop:
                if block is not None:
                    abort_entry = block[0]
                    increments[lane][DROPPED] += 1
                    self.open_block[lane] = None

                # The start word aborts the open block before its duplicate
                # check, so a restart of the open block's own BSN is taken.
                # This holds also when a clear empties that entry here.
                entry = tag & (ENTRIES - 1)
                restart = opened is not None and opened[0] == entry
                duplicate = state[entry] != EMPTY and tags[entry] == tag and not restart
                if self.in_window(window, tag) and not duplicate and not eop:
                    start = (entry, tag)
                    self.open_block[lane] = [entry, tag, 1]
                    new_w3_write[lane] = (entry, 0, data)
                else:
                    increments[lane][DROPPED] += 1
            elif block is not None:
                entry, tag, count = block
                new_w3_write[lane] = (entry, count, data)
                block[2] = count + 1
                if count < BLOCK_WORDS - 1:
                    if eop:
                        abort_entry = entry
                        increments[lane][DROPPED] += 1
                        self.open_block[lane] = None
                else:
                    if eop and self.in_window(window, tag):
                        set_entry = entry
                    else:
                        abort_entry = entry
                        increments[lane][DROPPED] += 1
                    self.open_block[lane] = None

        # lowest priority first: set, clear, abort, start
        if set_entry is not None:
            state[set_entry] = VALID
        for entry in cleared:
            state[entry] = EMPTY
        if abort_entry is not None:
            state[abort_entry] = EMPTY
        if start is not None:
            state[start[0]] = FILLING
            tags[start[0]] = start[1]

    def _pacer(self):
        ref_valid, ref_sop, ref_bsn = self.ref_reg
        if not ref_valid:
            return None
        if ref_sop:
            self.active = self.config
            self.read_bsn = (ref_bsn - self.active[0]) & BSN_MASK
            self.word = 0
            self.block_read = bool(self.active[1])
            if self.block_read:
                self.flush = self.flush_needed(self.last_read_bsn, self.read_bsn)
                self.last_read_bsn = self.read_bsn
        elif self.word < BLOCK_WORDS:
            self.word += 1
        if self.block_read and self.word < BLOCK_WORDS:
            return (bool(ref_sop), self.word, self.read_bsn, self.active[2],
                    bool(ref_sop) and self.flush)
        return None

    @staticmethod
    def flush_needed(last_read_bsn, read_bsn):
        """A step of 8 or more either way modulo 2^64, or no previous read start"""
        if last_read_bsn is None:
            return True
        step = (read_bsn - last_read_bsn) & BSN_MASK
        return ENTRIES <= step <= BSN_MASK + 1 - ENTRIES

    def _update_counters(self, increments):
        active = self.counter_active
        reading = active is not None and active["read_edge"] == self.edge
        if reading:
            read_lane = active["lane"]
            read_id = active["id"]
            value = self.counters[read_lane][read_id] if read_id < 3 else 0

        # events reach their counter one edge after their decision (E5, W4)
        increments, self.pending_increments = self.pending_increments, increments

        # the count restarts at this edge's increment when cleared
        for lane in range(LANES):
            counts = self.counters[lane]
            for counter_id in range(3):
                increment = increments[lane][counter_id]
                if reading and active["clear"] and lane == read_lane and counter_id == read_id:
                    counts[counter_id] = min(increment, COUNT_MAX)
                elif increment:
                    counts[counter_id] = min(counts[counter_id] + increment, COUNT_MAX)

        if reading:
            active["value"] = value
            self.counter_log.append({"edge": self.edge, "capture": active["capture"],
                                     "lane": read_lane, "id": read_id,
                                     "clear": active["clear"], "value": value})

        # answer at the counter port
        if active is not None and active["answer_edge"] == self.edge:
            if not active["discard"]:
                self.counter_answer = {"value": active["value"], "age": 0}
            self.counter_active = None

    def _capture(self):
        request = self.apply_request
        if request is not None and request["age"] >= self.capture_clk:
            control, map_lo, map_hi = request["values"]
            self.config = (control & 7, (control >> 8) & 1, map_from_registers(map_lo, map_hi))
            self.apply_log.append({"edge": self.edge, "depth": self.config[0],
                                   "enable": self.config[1], "map": self.config[2]})
            self.apply_request = None
            self.apply_ack = {"age": 0}

        request = self.counter_request
        if request is not None and request["age"] >= self.capture_clk and self.counter_active is None:
            read_edge = self.edge + COUNTER_READ_EDGES
            self.counter_active = {"lane": request["lane"], "id": request["id"],
                                   "clear": request["clear"], "discard": False,
                                   "capture": self.edge,
                                   "read_edge": read_edge,
                                   "answer_edge": read_edge + COUNTER_ANSWER_EDGES,
                                   "request": request}
            self.counter_request = None

    def _requeue_counter(self):
        # A main reset returns a captured but unanswered request to the
        # handshake, which still holds it, so it is answered after the reset.
        # That includes a request whose count the slice has already read but
        # whose answer is still in the stage in front of the counter port.
        active = self.counter_active
        if active is None:
            return
        if not active["discard"]:
            self.counter_request = active["request"]
        self.counter_active = None

    # ------------------------------------------------------------------------
    # Ring clock edge
    # ------------------------------------------------------------------------

    def status(self):
        return (self.apply_busy * STATUS_APPLY_BUSY
                | self.counter_busy * STATUS_COUNTER_BUSY
                | self.counter_ready * STATUS_COUNTER_READY
                | self.ring_reset_flag * STATUS_RING_RESET)

    def read_register(self, address):
        if address == REG_CONTROL:
            return self.control
        if address == REG_MAP_LO:
            return self.map_lo
        if address == REG_MAP_HI:
            return self.map_hi
        if address == REG_CNT_CMD:
            return self.counter_cmd
        if address == REG_CNT_DATA:
            return self.counter_data
        if address == REG_STATUS:
            return self.status()
        if address == REG_ID:
            return RING_ID
        return 0

    def _write_register(self, address, value, apply_busy, counter_busy):
        if address == REG_CONTROL:
            self.control = (clamp_depth(value) | (value & 0x100)) & CONTROL_FIELDS
        elif address == REG_MAP_LO:
            self.map_lo = value
        elif address == REG_MAP_HI:
            self.map_hi = value
        elif address == REG_APPLY:
            if value & 1 and not apply_busy:
                self.apply_busy = 1
                self.apply_request = {"values": (self.control, self.map_lo, self.map_hi), "age": 0}
        elif address == REG_CNT_CMD:
            if not counter_busy:
                self.counter_cmd = value & CNT_CMD_FIELDS
                self.counter_busy = 1
                self.counter_ready = 0
                self.counter_request = {"lane": value & 0xF, "id": (value >> 4) & 3,
                                        "clear": (value >> 8) & 1, "age": 0}

    def ring_step(self, inputs):
        outputs = {"ring_out_data": self.ring_out_data, "ring_out_frame": self.ring_out_frame}
        self.ring_edge += 1

        # ring reset synchronizer
        running = self.ring_sync[1] == 1
        self.ring_sync = [1 if inputs.get("ring_rst_n", 1) else 0, self.ring_sync[0]]

        # The main side of both handshakes returns to idle. A counter request
        # already sent to a slice still reads and clears, but is not answered.
        if not running:
            self._reset_ring()
            self.apply_request = None
            self.counter_request = None
            self.apply_ack = None
            self.counter_answer = None
            if self.counter_active is not None:
                self.counter_active["discard"] = True
            return outputs

        apply_busy = self.apply_busy
        counter_busy = self.counter_busy

        # handshake returns
        if self.apply_ack is not None:
            self.apply_ack["age"] += 1
            if self.apply_ack["age"] >= self.return_ring:
                self.apply_busy = 0
                self.ring_reset_flag = 0
                self.apply_ack = None
                self.apply_done_log.append(self.ring_edge)
        if self.counter_answer is not None:
            self.counter_answer["age"] += 1
            if self.counter_answer["age"] >= self.return_ring:
                self.counter_data = self.counter_answer["value"]
                self.counter_busy = 0
                self.counter_ready = 1
                self.counter_answer = None
                self.counter_done_log.append(self.ring_edge)

        # frame word
        data = inputs.get("ring_in_data", 0) & 0xFFFF
        frame = 1 if inputs.get("ring_in_frame", 0) else 0
        out_data = data
        if not frame:
            self.frame_position = 0
            self.frame_mine = False
        else:
            position = self.frame_position
            self.frame_position = (position + 1) % 3
            if position == 0:
                self.frame_mine = ((data >> 8) & 0x3F) == RING_NODE
                self.frame_write = bool(data & HEADER_WRITE)
                self.frame_address = data & 0xFF
                if self.frame_mine:
                    out_data = data | HEADER_ACK
                    if not self.frame_write:
                        self.frame_value = self.read_register(self.frame_address)
            elif position == 1:
                self.frame_high = data
                if self.frame_mine and not self.frame_write:
                    out_data = (self.frame_value >> 16) & 0xFFFF
            else:
                if self.frame_mine and not self.frame_write:
                    out_data = self.frame_value & 0xFFFF
                if self.frame_mine and self.frame_write:
                    value = (self.frame_high << 16) | data
                    self._write_register(self.frame_address, value, apply_busy, counter_busy)
                self.frame_mine = False
        self.ring_out_data = out_data
        self.ring_out_frame = frame
        return outputs


# ============================================================================
# Lane and reference streams
# ============================================================================

class Stimulus:
    """Lane blocks, reference blocks and resets, by clk edge"""

    def __init__(self):
        self.lane_words = {}
        self.ref_words = {}
        self.ref_starts = {}
        self.reset_edges = set()

    def lane_word(self, edge, lane, sop=0, eop=0, data=0, bsn=0):
        words = self.lane_words.setdefault(edge, {})
        if lane in words:
            raise ValueError(f"lane {lane} has two words at edge {edge}")
        words[lane] = (sop, eop, data & WORD_MASK, bsn & BSN_MASK)

    def block(self, lane, bsn, start, length=BLOCK_WORDS, eop_index=None, spacing=1,
              salt=0, edges=None):
        """One lane block; returns the edge of its last word"""
        if edges is None:
            edges = [start + spacing * word for word in range(length)]
        if eop_index is None:
            eop_index = len(edges) - 1
        for word, edge in enumerate(edges):
            self.lane_word(edge, lane,
                           sop=1 if word == 0 else 0,
                           eop=1 if word == eop_index else 0,
                           data=word_data(lane, bsn, word, salt),
                           bsn=bsn if word == 0 else 0)
        return edges[-1]

    def stream(self, lane, first_bsn, count, start, period=BLOCK_WORDS):
        for index in range(count):
            self.block(lane, first_bsn + index, start + period * index)

    def reference(self, first_bsn, start, count=1, words=BLOCK_WORDS, period=BLOCK_WORDS):
        for index in range(count):
            bsn = (first_bsn + index) & BSN_MASK
            begin = start + period * index
            self.ref_starts[bsn] = begin
            for word in range(words):
                edge = begin + word
                if edge in self.ref_words:
                    raise ValueError(f"two reference words at edge {edge}")
                self.ref_words[edge] = (1 if word == 0 else 0, bsn)

    def ref_start(self, bsn):
        return self.ref_starts[bsn & BSN_MASK]

    def main_reset(self, first, length):
        self.reset_edges.update(range(first, first + length))

    def inputs(self, edge):
        valid = 0
        sop = 0
        eop = 0
        datas = [0] * LANES
        bsns = [0] * LANES
        for lane, (word_sop, word_eop, data, bsn) in self.lane_words.get(edge, {}).items():
            valid |= 1 << lane
            sop |= word_sop << lane
            eop |= word_eop << lane
            datas[lane] = data
            bsns[lane] = bsn
        ref = self.ref_words.get(edge)
        return {"rst_n": 0 if edge in self.reset_edges else 1,
                "rx_valid": valid, "rx_sop": sop, "rx_eop": eop,
                "rx_data": datas, "rx_bsn": bsns,
                "ref_valid": 1 if ref else 0,
                "ref_sop": ref[0] if ref else 0,
                "ref_bsn": ref[1] if ref else 0}


# ============================================================================
# Output checker
# ============================================================================

class OutputRecorder:
    """Aligned blocks as seen at the outputs, with the port rules checked"""

    def __init__(self):
        self.blocks = []
        self.errors = []
        self.current = None

    def sample(self, edge, outputs):
        datas = unpack(outputs["out_data"])
        fillers = unpack(outputs["out_filler"], 1)
        if not outputs["out_valid"]:
            if outputs["out_sop"] or outputs["out_data"] or outputs["out_filler"]:
                self.errors.append(f"edge {edge}: idle output not low")
            return
        if outputs["out_sop"]:
            self.current = {"edge": edge, "bsn": outputs["out_bsn"], "data": [], "filler": []}
            self.blocks.append(self.current)
        elif self.current is None:
            self.errors.append(f"edge {edge}: valid word before any start word")
            return
        elif outputs["out_bsn"] != self.current["bsn"]:
            self.errors.append(f"edge {edge}: out_bsn changed inside a block")
        for lane in range(LANES):
            if fillers[lane] and datas[lane]:
                self.errors.append(f"edge {edge}: lane {lane} filler with data")
        self.current["data"].append(datas)
        self.current["filler"].append(fillers)
        if len(self.current["data"]) > BLOCK_WORDS:
            self.errors.append(f"edge {edge}: block longer than {BLOCK_WORDS} words")

    def find(self, bsn):
        return [block for block in self.blocks if block["bsn"] == bsn & BSN_MASK]

    def lane_kind(self, block, lane, salt=0):
        """('data', source lane), ('filler', None), ('mixed', first filler) or ('bad', reason)"""
        words = [row[lane] for row in block["data"]]
        fillers = [row[lane] for row in block["filler"]]
        count = len(words)
        first = next((word for word in range(count) if fillers[word]), count)
        if not all(fillers[first:]):
            return ("bad", "data after filler")
        if first == 0:
            return ("filler", None) if count == BLOCK_WORDS else ("bad", f"{count} words")
        for source in range(LANES):
            if all(words[word] == word_data(source, block["bsn"], word, salt) for word in range(first)):
                if count != BLOCK_WORDS:
                    return ("bad", f"{count} words")
                return ("data", source) if first == count else ("mixed", first)
        return ("bad", "data matches no lane block")


# ============================================================================
# Ring master
# ============================================================================

class Transaction:

    def __init__(self, write, address, value, node):
        self.write = write
        self.address = address
        self.value = value
        self.node = node
        self.done = False
        self.header = None
        self.result = None

    @property
    def acked(self):
        return bool(self.header & HEADER_ACK)

    def words(self):
        header = (HEADER_WRITE if self.write else 0) | ((self.node & 0x3F) << 8) | (self.address & 0xFF)
        value = self.value if self.write else 0
        return [header, (value >> 16) & 0xFFFF, value & 0xFFFF]


class RingMaster:
    """Frames out to the node and back, matched in order"""

    def __init__(self, gap=1):
        self.gap = gap
        self.outgoing = deque()
        self.waiting = deque()
        self.incoming = []

    def send(self, write, address, value=0, node=RING_NODE):
        transaction = Transaction(write, address, value, node)
        for word in transaction.words():
            self.outgoing.append((word, 1))
        for _ in range(self.gap):
            self.outgoing.append((0, 0))
        self.waiting.append(transaction)
        return transaction

    def drive(self):
        if self.outgoing:
            data, frame = self.outgoing.popleft()
            return {"ring_in_data": data, "ring_in_frame": frame}
        return {"ring_in_data": 0, "ring_in_frame": 0}

    def sample(self, outputs):
        if not outputs["ring_out_frame"]:
            self.incoming = []
            return
        self.incoming.append(outputs["ring_out_data"])
        if len(self.incoming) < 3:
            return
        header, high, low = self.incoming
        self.incoming = []
        if not self.waiting:
            raise RuntimeError("a frame came back that was never sent")
        transaction = self.waiting.popleft()
        transaction.header = header
        transaction.result = (high << 16) | low
        transaction.done = True

    def clear(self):
        self.outgoing.clear()
        self.waiting.clear()
        self.incoming = []


# ============================================================================
# Two-clock bench
# ============================================================================

class Bench:
    """Model, streams, ring master and output checker on one time line"""

    def __init__(self, model=None, clk_ps=889, ring_ps=10000, ring_phase_ps=437, gap=1, **model_options):
        self.model = model or BsnaModel(**model_options)
        self.stimulus = Stimulus()
        self.ring = RingMaster(gap)
        self.recorder = OutputRecorder()
        self.clk_ps = clk_ps
        self.ring_ps = ring_ps
        self.clk_time = clk_ps
        self.ring_time = ring_phase_ps
        self.ring_reset_edges = set()
        self.ring_quiet_edges = set()
        self.outputs = None

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------

    def tick(self):
        if self.clk_time <= self.ring_time:
            edge = self.model.edge + 1
            self.outputs = self.model.step(self.stimulus.inputs(edge))
            self.recorder.sample(edge, self.outputs)
            self.clk_time += self.clk_ps
        else:
            ring_edge = self.model.ring_edge + 1
            if ring_edge in self.ring_quiet_edges:
                inputs = {"ring_in_data": 0, "ring_in_frame": 0}
            else:
                inputs = self.ring.drive()
            inputs["ring_rst_n"] = 0 if ring_edge in self.ring_reset_edges else 1
            self.ring.sample(self.model.ring_step(inputs))
            self.ring_time += self.ring_ps

    def run_to(self, edge):
        while self.model.edge < edge:
            self.tick()

    def run_clk(self, count):
        self.run_to(self.model.edge + count)

    def run_ring(self, count):
        target = self.model.ring_edge + count
        while self.model.ring_edge < target:
            self.tick()

    def run_until(self, condition, limit=200000):
        for _ in range(limit):
            if condition():
                return
            self.tick()
        raise TimeoutError("bench condition not reached")

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def ring_reset(self, first, length):
        """ring_rst_n low at ring edges first to first + length - 1"""
        self.ring_reset_edges.update(range(first, first + length))

        # The master sends nothing while the node is in reset, and starts no
        # frame before the third edge after the release.
        self.ring_quiet_edges.update(range(first + 2, first + length + 2))

    def start(self, main_reset=16, ring_reset=8):
        """Both resets at their minimum length from power-up"""
        self.stimulus.main_reset(1, main_reset)
        self.ring_reset(1, ring_reset)
        self.run_until(lambda: self.model.edge > main_reset + 3
                       and self.model.ring_edge >= ring_reset + 2)

    # ------------------------------------------------------------------------
    # Ring access
    # ------------------------------------------------------------------------

    def wait(self, *transactions):
        self.run_until(lambda: all(transaction.done for transaction in transactions))

    def write(self, address, value, node=RING_NODE):
        transaction = self.ring.send(True, address, value, node)
        self.wait(transaction)
        return transaction

    def read(self, address, node=RING_NODE):
        transaction = self.ring.send(False, address, 0, node)
        self.wait(transaction)
        return transaction.result

    def poll(self, mask, value, limit=200):
        for _ in range(limit):
            if self.read(REG_STATUS) & mask == value:
                return
        raise TimeoutError("status bit not reached")

    def stage(self, depth=DEPTH_RESET, enable=1, lane_map=IDENTITY_MAP):
        map_lo, map_hi = map_to_registers(lane_map)
        self.write(REG_CONTROL, (depth & 7) | (enable << 8))
        self.write(REG_MAP_LO, map_lo)
        self.write(REG_MAP_HI, map_hi)

    def configure(self, depth=DEPTH_RESET, enable=1, lane_map=IDENTITY_MAP):
        """Stage and apply; returns the clk edge at which the main domain captured it"""
        self.stage(depth, enable, lane_map)
        return self.apply()

    def apply(self):
        captures = len(self.model.apply_log)
        self.write(REG_APPLY, 1)
        self.poll(STATUS_APPLY_BUSY, 0)
        if len(self.model.apply_log) != captures + 1:
            raise RuntimeError("apply was not captured")
        return self.model.apply_log[-1]["edge"]

    def counter(self, lane, counter_id, clear=False):
        self.write(REG_CNT_CMD, (lane & 0xF) | ((counter_id & 3) << 4) | ((1 if clear else 0) << 8))
        self.poll(STATUS_COUNTER_READY, STATUS_COUNTER_READY)
        return self.read(REG_CNT_DATA)
