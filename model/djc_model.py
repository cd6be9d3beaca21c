"""Delayed-jet combiner reference model"""

import re
from dataclasses import dataclass, field
from pathlib import Path

LATENCY = 16
LANES = 4
TABLE_DEPTH = 512
THRESHOLD_ENTRIES = 16
# LOAD_ACTIVE: the model applies LOAD at once and counts LOAD_SETTLE_CYCLES
# from the phase-0 cycle of the last crossing that started functional, so its
# LOAD_ACTIVE follows host order only. The interface specification, "Load
# mode for the host", gives the edge at which the block raises it.
LOAD_SETTLE_CYCLES = 24
RANKED_CONES = 3

# Hit-port cycles ignored after rst_n rises, without and with test_mode
RELEASE_IGNORED_CYCLES = 2
TEST_RELEASE_IGNORED_CYCLES = 0

# Register port timing, in rising edges counted after the named event
REGISTER_EDGES = 4          # clk, capture to done for a register access
LANE_EDGES = 7              # clk, capture to done for a lane-table access
ANSWER_EDGES = 3            # cfg_clk, done to cfg_ack and the request flag's fall
IDLE_EDGES = 3              # cfg_clk, request flag's fall to the next capture
DONE_FALL_EDGES = 3         # clk, request flag's fall to done's fall
DONE_SEEN_EDGES = 2         # cfg_clk, done's fall to the port seeing it
CONFIG_RELEASE_EDGES = 2    # cfg_clk, cfg_rst_n's rise to the port's release
LOAD_HOLD_EDGES = 4         # clk, cfg_rst_n's rise to the last edge that holds LOAD
TEST_CONFIG_RELEASE_EDGES = 0
TEST_LOAD_HOLD_EDGES = 2
CONFIG_LOAD_EDGES = 3       # clk, cfg_rst_n's fall to the edge that sets LOAD
LOAD_SEEN_CYCLES = 2        # clk, LOAD's change to the crossing control seeing it

CONTROL = 0x0000
STATUS = 0x0001
QUALITY_REJECT = 0x0002
PILEUP_SHIFT = 0x0003
INFO = 0x0004
JET_COUNT = 0x0008
THRESHOLD_BASE = 0x0010
LANE_TABLE_BASE = 0x1000
LANE_TABLE_STRIDE = 0x200

PACKAGE_PATH = Path(__file__).resolve().parent.parent / "rtl" / "djc_pkg.sv"


def read_num_cones(path=PACKAGE_PATH):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"{path}: package file not found")
    text = path.read_text()
    match = re.search(r"^\s*localparam\s+int\s+NUM_CONES\s*=\s*(\d+)\s*;", text, re.M)
    if match is None:
        raise SystemExit(f"{path}: no line 'localparam int NUM_CONES = N;'")
    num_cones = int(match.group(1))
    if not 3 <= num_cones <= 14:
        raise SystemExit(f"{path}: NUM_CONES = {num_cones} is outside 3..14")
    return num_cones


# Reciprocal table, rounded up
RECIPROCAL = tuple(-(-(1 << 22) // (128 + k)) for k in range(128))
RECIPROCAL_SQUARE = tuple(-(-(1 << 29) // (128 + k) ** 2) for k in range(128))


def reciprocal_index(energy):
    position = energy.bit_length() - 1
    if position >= 7:
        index = (energy >> (position - 7)) & 127
    else:
        index = (energy << (7 - position)) & 127
    return position, index


def mean_time_raw(energy, sum_t):
    if energy == 0:
        return 0
    position, index = reciprocal_index(energy)
    return (sum_t * RECIPROCAL[index]) >> (15 + position)


def spread(energy, sum_t, sum_t2):
    return sum_t2 * energy - sum_t * sum_t


def variance_raw(energy, sum_t, sum_t2):
    if energy == 0:
        return 0
    position, index = reciprocal_index(energy)
    return (spread(energy, sum_t, sum_t2) * RECIPROCAL_SQUARE[index]) >> (15 + 2 * position)


def mean_time(energy, sum_t):
    return min(255, mean_time_raw(energy, sum_t))


def variance(energy, sum_t, sum_t2):
    return min(1023, variance_raw(energy, sum_t, sum_t2))


# Field packing
def hit_word(index, energy, time, quality):
    return (index & 0x1FF) | (energy & 0x3FF) << 9 | (time & 0xFF) << 19 | (quality & 0x1F) << 27


def unpack_hit(word):
    return word & 0x1FF, (word >> 9) & 0x3FF, (word >> 19) & 0xFF, (word >> 27) & 0x1F


def table_word(offset, cone, mask, spare=0):
    return (offset & 0x1FF) | (cone & 0xF) << 9 | (mask & 1) << 13 | (spare & 3) << 14


def unpack_table_word(word):
    offset = word & 0x1FF
    if offset & 0x100:
        offset -= 0x200
    return offset, (word >> 9) & 0xF, (word >> 13) & 1


def load_only(write, address):
    address &= 0xFFFF
    if LANE_TABLE_BASE <= address < LANE_TABLE_BASE + LANES * LANE_TABLE_STRIDE:
        return True
    if not write:
        return False
    return address in (QUALITY_REJECT, PILEUP_SHIFT) or THRESHOLD_BASE <= address < THRESHOLD_BASE + THRESHOLD_ENTRIES


def answer_edges(write, address, load, load_active):
    """clk edges from capture to done, or None for an access that waits for LOAD_ACTIVE"""
    if not load_only(write, address) or not load:
        return REGISTER_EDGES
    if not load_active:
        return None
    lane_page = LANE_TABLE_BASE <= address & 0xFFFF < LANE_TABLE_BASE + LANES * LANE_TABLE_STRIDE
    return LANE_EDGES if lane_page else REGISTER_EDGES


def threshold_word(delay, variance_limit, energy):
    return (delay & 0xFF) | (variance_limit & 0x3FF) << 8 | (energy & 0x3FFF) << 18


def unpack_threshold(word):
    return word & 0xFF, (word >> 8) & 0x3FF, (word >> 18) & 0x3FFF


def calibrate(time, offset):
    return max(0, min(255, time + offset))


def pileup_index(region_sum, shift):
    return min(15, region_sum >> shift)


def rank_cones(energies):
    order = sorted(range(len(energies)), key=lambda cone: (-energies[cone], cone))
    return order[:RANKED_CONES]


def frame_word(cone, energy, mean, var, passes, pileup, rank, count):
    delay_pass, variance_pass, energy_pass = passes
    jet = delay_pass and variance_pass and energy_pass
    return (cone
            | energy << 4
            | mean << 18
            | var << 26
            | int(delay_pass) << 36
            | int(variance_pass) << 37
            | int(energy_pass) << 38
            | int(jet) << 39
            | pileup << 40
            | rank << 44
            | count << 46)


def frame_fields(word):
    return {
        "cone": word & 0xF,
        "energy": (word >> 4) & 0x3FFF,
        "mean": (word >> 18) & 0xFF,
        "variance": (word >> 26) & 0x3FF,
        "delay_pass": (word >> 36) & 1,
        "variance_pass": (word >> 37) & 1,
        "energy_pass": (word >> 38) & 1,
        "delayed_jet": (word >> 39) & 1,
        "pileup": (word >> 40) & 0xF,
        "rank": (word >> 44) & 3,
        "count": (word >> 46) & 3,
    }


@dataclass
class CrossingSums:
    energy: list
    sum_t: list
    sum_t2: list
    region: int = 0


def accumulate(hits, tables, quality_reject, num_cones):
    sums = CrossingSums([0] * num_cones, [0] * num_cones, [0] * num_cones)
    for lane, word in hits:
        index, energy, time, quality = unpack_hit(word)
        entry = tables[lane][index]
        if entry is None:
            raise ValueError(f"lane {lane} entry {index} is used before it was loaded")
        offset, cone, mask = unpack_table_word(entry)
        if mask or quality & quality_reject:
            continue
        time = calibrate(time, offset)
        sums.region += energy
        if cone < num_cones:
            sums.energy[cone] += energy
            sums.sum_t[cone] += energy * time
            sums.sum_t2[cone] += energy * time * time
    return sums


def crossing_frame(hits, tables, thresholds, quality_reject, pileup_shift, num_cones, count):
    sums = accumulate(hits, tables, quality_reject, num_cones)
    pileup = pileup_index(sums.region, pileup_shift)
    delay, variance_limit, energy_limit = unpack_threshold(thresholds[pileup])
    words = []
    for rank, cone in enumerate(rank_cones(sums.energy)):
        energy = sums.energy[cone]
        mean = mean_time(energy, sums.sum_t[cone])
        var = variance(energy, sums.sum_t[cone], sums.sum_t2[cone])
        passes = (mean > delay, var <= variance_limit, energy > energy_limit)
        words.append(frame_word(cone, energy, mean, var, passes, pileup, rank, count))
    return words


class JetCount:
    """JET_COUNT at clk edge resolution

    A frame word loaded at edge n is taken into the event register at edge
    n + 1 and added at edge n + 2. A read performed at edge P returns the
    counter before that edge, so it includes the words loaded up to edge
    P - 3. A write performed at P loads its value, and the word loaded at
    P - 2 is added to it.
    """

    MASK = 0xFFFFFFFF

    def __init__(self):
        self.reset()

    def reset(self):
        self.event = 0
        self.value = 0
        self.pending_write = None

    def read(self):
        return self.value

    def write(self, value):
        self.pending_write = value & self.MASK

    def edge(self, word=None):
        """Clock one edge; word is the frame word on the outputs before it, or None"""
        base = self.value if self.pending_write is None else self.pending_write
        self.value = (base + self.event) & self.MASK
        self.event = int(word is not None and (word >> 39) & 1)
        self.pending_write = None


class JetMask:
    """CONTROL.JET_MASK at clk edge resolution

    A write performed at edge W changes the register at W. The frame
    register takes the register in with each word, so the word loaded at W
    keeps the old mask and every word from edge W + 1 on has the new one.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.value = 0
        self.before = 0
        self.pending = None

    def read(self):
        return self.value if self.pending is None else self.pending

    def write(self, value):
        self.pending = value & 1

    def edge(self):
        """Clock one edge, keeping the value from before it for the next word"""
        self.before = self.value
        if self.pending is not None:
            self.value = self.pending
        self.pending = None

    def apply(self, word):
        """Clear delayed_jet of the word that the frame register loaded at the last edge"""
        return word & ~(1 << 39) if self.before else word


@dataclass
class Crossing:
    start: int
    functional: bool
    quality_reject: int
    pileup_shift: int
    count: int
    epoch: int
    hits: list = field(default_factory=list)
    end: int = -1


class AccessWait(Exception):
    """A load-only access that must wait for load_active"""


class Combiner:
    """Block state at hit-port cycle resolution"""

    def __init__(self, num_cones):
        self.num_cones = num_cones
        self.tables = [[None] * TABLE_DEPTH for _ in range(LANES)]
        self.tick = 0
        self.epoch = 0
        self.jet = JetCount()
        self.mask = JetMask()
        self.frame_output = None
        self.reset_compute()

    # Compute-domain reset
    # The tables keep their content. A lane-table write that has reached the
    # macros when rst_n falls completes at the next clk edge, and one that has
    # not is not performed, so no entry is left half written.
    def reset_compute(self):
        self.load = True
        self.thresholds = [0] * THRESHOLD_ENTRIES
        self.quality_reject = 0
        self.pileup_shift = 0
        self.marker_error = False
        self.realigned = False
        self.rejected_access = False
        self.aligned = False
        self.phase = 0
        self.count = 0
        self.crossing = None
        self.last_stray = None
        self.since_functional = LOAD_SETTLE_CYCLES
        self.epoch += 1
        self.jet.reset()
        self.mask.reset()
        self.frame_output = None

    @property
    def load_active(self):
        return self.load and self.since_functional >= LOAD_SETTLE_CYCLES

    def set_load(self, value):
        if self.load and not value:
            self.aligned = False
            self.crossing = None
            self.last_stray = None
        self.load = bool(value)

    def status(self):
        return (int(self.marker_error)
                | int(self.realigned) << 1
                | int(self.rejected_access) << 2
                | int(self.aligned) << 3
                | int(self.load_active) << 4)

    def _open(self):
        functional = not self.load
        self.crossing = Crossing(self.tick, functional, self.quality_reject, self.pileup_shift,
                                 self.count, self.epoch)
        if functional:
            self.since_functional = 0

    def send(self, word):
        """Put a frame word on the outputs for the current cycle, and return it as sent"""
        self.frame_output = self.mask.apply(word)
        return self.frame_output

    def step(self, marker, valid, data):
        """Take one cycle of hit-port input and return the crossing that it completes"""
        self.tick += 1
        self.jet.edge(self.frame_output)
        self.mask.edge()
        self.frame_output = None
        self.since_functional = min(self.since_functional + 1, LOAD_SETTLE_CYCLES)

        # Advance the phase or align
        if not self.aligned:
            if not marker:
                return None
            self.aligned = True
            self.phase = 0
            self.count = 0
            self.last_stray = None
            self.epoch += 1
            self._open()
        else:
            self.phase = (self.phase + 1) % 3
            if self.phase == 0:
                if not marker:
                    self.marker_error = True
                self.count = (self.count + 1) % 4
                self._open()
            elif marker:
                self.marker_error = True
                if self.last_stray == (self.tick - 3, self.phase):
                    self.realigned = True
                    self.phase = 0
                    self.count = 0
                    self.last_stray = None
                    self.epoch += 1
                    self._open()
                else:
                    self.last_stray = (self.tick, self.phase)

        # Collect the cycle's hits
        for lane in range(LANES):
            if valid >> lane & 1:
                self.crossing.hits.append((lane, (data >> (32 * lane)) & 0xFFFFFFFF))

        if self.phase != 2:
            return None
        done = self.crossing
        done.end = self.tick
        self.crossing = None
        return done

    def frame(self, crossing):
        hits = crossing.hits if crossing.functional else []
        return crossing_frame(hits, self.tables, self.thresholds, crossing.quality_reject,
                              crossing.pileup_shift, self.num_cones, crossing.count)

    # Register port, one access in host order
    def access(self, write, address, data=0):
        address &= 0xFFFF
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if write:
                self.set_load(data & 1)
                self.mask.write(data >> 1)
            return int(self.load) | self.mask.read() << 1
        if address == STATUS:
            if write:
                self.marker_error &= not data & 1
                self.realigned &= not data & 2
                self.rejected_access &= not data & 4
            return self.status()
        if address == INFO:
            return self.num_cones | LATENCY << 8
        if address == JET_COUNT:
            if write:
                self.jet.write(data)
                return 0
            return self.jet.read()
        if THRESHOLD_BASE <= address < THRESHOLD_BASE + THRESHOLD_ENTRIES:
            entry = address - THRESHOLD_BASE
            if write and self._load_only():
                self.thresholds[entry] = data
            return self.thresholds[entry]
        if address in (QUALITY_REJECT, PILEUP_SHIFT):
            if write and self._load_only():
                if address == QUALITY_REJECT:
                    self.quality_reject = data & 0x1F
                else:
                    self.pileup_shift = data & 0xF
            return self.quality_reject if address == QUALITY_REJECT else self.pileup_shift
        if LANE_TABLE_BASE <= address < LANE_TABLE_BASE + LANES * LANE_TABLE_STRIDE:
            lane, index = divmod(address - LANE_TABLE_BASE, LANE_TABLE_STRIDE)
            if not self._load_only():
                return 0
            if write:
                self.tables[lane][index] = data & 0xFFFF
            word = self.tables[lane][index]
            if word is None:
                raise ValueError(f"lane {lane} entry {index} is read before it was loaded")
            return word
        return 0

    def _load_only(self):
        if not self.load:
            self.rejected_access = True
            return False
        if not self.load_active:
            raise AccessWait()
        return True
