"""Reference model tests"""

import random
import sys
import tempfile
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import djc_model as djc  # noqa: E402

MAX_ENERGY = (1 << 14) - 1

# Largest relative excess of the reciprocal over 1/E, found at E = 8255
MEAN_EXCESS = Fraction(63, 8192)
# Largest excess above the exact floors at full scale (m 255, v 1023)
MEAN_EXCESS_LSB = 2
VARIANCE_EXCESS_LSB = 16


def shift_of(energy):
    position, index = djc.reciprocal_index(energy)
    return position, index, 15 + position, 15 + 2 * position


def first_excess(slope, offset, scale, level):
    """Smallest step u >= 0 with floor(((u + 1) * scale - 1) * slope / 2^offset) >= u + level"""
    gain = scale * slope - (1 << offset)
    need = (level << offset) - scale * slope + slope
    if gain == 0:
        return 0 if need <= 0 else None
    return max(0, -(-need // gain))


class ReciprocalTable(unittest.TestCase):

    def test_table_ends(self):
        print("\n  table ends and widths", flush=True)
        self.assertEqual(djc.RECIPROCAL[0], 32768)
        self.assertEqual(djc.RECIPROCAL[127], 16449)
        self.assertEqual(djc.RECIPROCAL_SQUARE[0], 32768)
        self.assertEqual(djc.RECIPROCAL_SQUARE[127], 8257)
        self.assertTrue(all(value < 1 << 16 for value in djc.RECIPROCAL + djc.RECIPROCAL_SQUARE))

    def test_index_bits(self):
        print("\n  index from the seven bits below the leading one", flush=True)
        self.assertEqual(djc.reciprocal_index(1), (0, 0))
        self.assertEqual(djc.reciprocal_index(3), (1, 64))
        self.assertEqual(djc.reciprocal_index(255), (7, 127))
        self.assertEqual(djc.reciprocal_index(1031), (10, 0))
        self.assertEqual(djc.reciprocal_index(16383), (13, 127))

    def test_reciprocal_never_below_inverse(self):
        print("\n  r >= 1/E and r^2 >= 1/E^2 for E = 1..16383", flush=True)
        worst_mean = Fraction(0)
        worst_square = Fraction(0)
        for energy in range(1, MAX_ENERGY + 1):
            _, index, mean_shift, square_shift = shift_of(energy)
            self.assertGreaterEqual(energy * djc.RECIPROCAL[index], 1 << mean_shift, energy)
            self.assertGreaterEqual(energy * energy * djc.RECIPROCAL_SQUARE[index], 1 << square_shift,
                                    energy)
            worst_mean = max(worst_mean, Fraction(energy * djc.RECIPROCAL[index], 1 << mean_shift) - 1)
            worst_square = max(worst_square,
                               Fraction(energy * energy * djc.RECIPROCAL_SQUARE[index], 1 << square_shift) - 1)
        print(f"  largest excess of r: {float(worst_mean):.6%}, of r^2: {float(worst_square):.6%}")
        self.assertEqual(worst_mean, MEAN_EXCESS)
        self.assertLess(worst_mean, Fraction(8, 1000))
        self.assertLess(worst_square, Fraction(16, 1000))


class MomentArithmetic(unittest.TestCase):

    def test_single_hit_exact(self):
        print("\n  single hit, E = 1..255, t = 0..255", flush=True)
        for energy in range(1, 256):
            for time in range(256):
                self.assertEqual(djc.mean_time(energy, energy * time), time, (energy, time))
                self.assertEqual(djc.variance(energy, energy * time, energy * time * time), 0)

    def test_mean_bound(self):
        print("\n  m above floor(S1/E) by at most 0.8% of it plus 1, every E", flush=True)
        worst = 0
        for energy in range(1, MAX_ENERGY + 1):
            _, index, mean_shift, _ = shift_of(energy)
            level = 1
            while True:
                step = first_excess(djc.RECIPROCAL[index], mean_shift, energy, level)
                if step is None or step > 255:
                    break
                self.assertLessEqual(level, 8 * step // 1000 + 1, (energy, step))
                worst = max(worst, level)
                level += 1
        print(f"  largest excess for m <= 255: {worst} LSB")
        self.assertEqual(worst, MEAN_EXCESS_LSB)

    def test_variance_bound(self):
        print("\n  v above floor(D/E^2) by at most 1.6% of it plus 1, every E", flush=True)
        worst = 0
        for energy in range(1, MAX_ENERGY + 1):
            _, index, _, square_shift = shift_of(energy)
            level = 1
            while True:
                step = first_excess(djc.RECIPROCAL_SQUARE[index], square_shift, energy * energy, level)
                if step is None or step > 1023:
                    break
                self.assertLessEqual(level, 16 * step // 1000 + 1, (energy, step))
                worst = max(worst, level)
                level += 1
        print(f"  largest excess for v <= 1023: {worst} LSB")
        self.assertEqual(worst, VARIANCE_EXCESS_LSB)

    def test_floors_on_hit_sets(self):
        print("\n  floors and bounds on 20000 random cones of 1 to 12 hits", flush=True)
        generator = random.Random(11)
        for _ in range(20000):
            hits = [(generator.randint(0, 1023), generator.choice([0, 255, generator.randint(0, 255)]))
                    for _ in range(generator.randint(1, 12))]
            energy = sum(e for e, _ in hits)
            sum_t = sum(e * t for e, t in hits)
            sum_t2 = sum(e * t * t for e, t in hits)
            self.assertLess(sum_t, 1 << 22)
            self.assertLess(sum_t2, 1 << 30)
            if energy == 0:
                continue
            mean_raw = djc.mean_time_raw(energy, sum_t)
            var_raw = djc.variance_raw(energy, sum_t, sum_t2)
            spread = djc.spread(energy, sum_t, sum_t2)
            self.assertGreaterEqual(spread, 0)
            self.assertLess(spread, 1 << 44)
            self.assertGreaterEqual(mean_raw, sum_t // energy)
            self.assertGreaterEqual(var_raw, spread // (energy * energy))
            self.assertLessEqual(mean_raw, sum_t // energy + 8 * (sum_t // energy) // 1000 + 1)
            self.assertLessEqual(var_raw, spread // energy ** 2 + 16 * (spread // energy ** 2) // 1000 + 1)

    def test_report_values(self):
        print("\n  report values for known cones", flush=True)
        self.assertEqual(djc.mean_time(7, 700), 100)
        self.assertEqual(djc.mean_time(1031, 1031 * 119), 119)
        self.assertEqual(djc.mean_time(8255, 8255 * 255), 255)

    def test_saturation(self):
        print("\n  m saturates at 255 and v at 1023", flush=True)
        self.assertEqual(djc.mean_time_raw(8255, 8255 * 255), 256)
        self.assertEqual(djc.mean_time(8255, 8255 * 255), 255)
        energy = 2046
        sum_t = 1023 * 255
        sum_t2 = 1023 * 255 * 255
        self.assertGreater(djc.variance_raw(energy, sum_t, sum_t2), 1023)
        self.assertEqual(djc.variance(energy, sum_t, sum_t2), 1023)

    def test_zero_energy(self):
        print("\n  E = 0 gives m = 0, v = 0 and fails the energy threshold", flush=True)
        self.assertEqual(djc.mean_time(0, 0), 0)
        self.assertEqual(djc.variance(0, 0, 0), 0)
        tables = [[0] * djc.TABLE_DEPTH for _ in range(djc.LANES)]
        thresholds = [djc.threshold_word(0, 1023, 0)] * djc.THRESHOLD_ENTRIES
        words = djc.crossing_frame([], tables, thresholds, 0, 0, 12, 0)
        for rank, word in enumerate(words):
            fields = djc.frame_fields(word)
            self.assertEqual((fields["cone"], fields["energy"], fields["rank"]), (rank, 0, rank))
            self.assertEqual((fields["energy_pass"], fields["delayed_jet"]), (0, 0))
            self.assertEqual(fields["variance_pass"], 1)


class FrameContent(unittest.TestCase):

    def setUp(self):
        self.tables = [[None] * djc.TABLE_DEPTH for _ in range(djc.LANES)]
        self.thresholds = [0] * djc.THRESHOLD_ENTRIES

    def test_single_hit_frame(self):
        print("\n  single hit with a negative offset", flush=True)
        self.tables[1][5] = djc.table_word(-3, 2, 0)
        self.thresholds[6] = djc.threshold_word(46, 0, 99)
        words = djc.crossing_frame([(1, djc.hit_word(5, 100, 50, 0))], self.tables, self.thresholds,
                                   0, 4, 12, 3)
        fields = djc.frame_fields(words[0])
        self.assertEqual(fields, {"cone": 2, "energy": 100, "mean": 47, "variance": 0, "delay_pass": 1,
                                  "variance_pass": 1, "energy_pass": 1, "delayed_jet": 1, "pileup": 6,
                                  "rank": 0, "count": 3})
        self.assertEqual([djc.frame_fields(word)["cone"] for word in words], [2, 0, 1])

    def test_clamp_mask_quality(self):
        print("\n  clamp, mask, quality reject and cone ids beyond NUM_CONES", flush=True)
        self.tables[0][1] = djc.table_word(-255, 0, 0)
        self.tables[0][2] = djc.table_word(255, 1, 0)
        self.tables[0][3] = djc.table_word(0, 2, 1)
        self.tables[0][4] = djc.table_word(0, 13, 0)
        hits = [(0, djc.hit_word(1, 10, 20, 0)), (0, djc.hit_word(2, 20, 200, 0)),
                (0, djc.hit_word(3, 30, 1, 0)), (0, djc.hit_word(4, 40, 1, 0)),
                (0, djc.hit_word(2, 50, 1, 0b00100))]
        sums = djc.accumulate(hits, self.tables, 0b00100, 12)
        self.assertEqual(sums.region, 70)
        self.assertEqual(sums.energy[:3], [10, 20, 0])
        self.assertEqual(sums.sum_t[:2], [0, 20 * 255])
        self.assertEqual(sum(sums.energy), 30)

    def test_ties(self):
        print("\n  ties go to the lower cone id", flush=True)
        self.assertEqual(djc.rank_cones([5, 9, 9, 0, 9]), [1, 2, 4])
        self.assertEqual(djc.rank_cones([0] * 12), [0, 1, 2])
        self.assertEqual(djc.rank_cones([1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1]), [0, 11, 1])

    def test_pileup(self):
        print("\n  pileup index quantization", flush=True)
        self.assertEqual(djc.pileup_index(12276, 0), 15)
        self.assertEqual(djc.pileup_index(12276, 10), 11)
        self.assertEqual(djc.pileup_index(12276, 15), 0)
        self.assertEqual(djc.pileup_index(14, 0), 14)

    def test_threshold_edges(self):
        print("\n  threshold comparisons at their edges", flush=True)
        self.tables[2][0] = djc.table_word(0, 4, 0)
        hits = [(2, djc.hit_word(0, 300, 90, 0))]
        for delay, limit, energy, expected in ((89, 0, 299, (1, 1, 1, 1)), (90, 0, 299, (0, 1, 1, 0)),
                                               (0, 0, 300, (1, 1, 0, 0))):
            self.thresholds[0] = djc.threshold_word(delay, limit, energy)
            fields = djc.frame_fields(djc.crossing_frame(hits, self.tables, self.thresholds, 0, 9, 12, 0)[0])
            self.assertEqual((fields["delay_pass"], fields["variance_pass"], fields["energy_pass"],
                              fields["delayed_jet"]), expected)

    def test_word_layout(self):
        print("\n  frame word layout", flush=True)
        word = djc.frame_word(15, 16383, 255, 1023, (True, True, True), 15, 3, 3)
        self.assertEqual(word, (1 << 48) - 1)
        self.assertEqual(djc.frame_word(0, 1, 0, 0, (False, True, False), 0, 0, 0), 0x20_0000_0010)


class CrossingControl(unittest.TestCase):

    def run_markers(self, combiner, markers):
        done = []
        for marker in markers:
            crossing = combiner.step(marker, 0, 0)
            if crossing is not None:
                done.append((crossing.start, crossing.count, crossing.functional))
        return done

    def test_alignment_and_count(self):
        print("\n  first marker aligns, count runs mod 4", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.CONTROL, 0)
        done = self.run_markers(combiner, [0, 0] + [1, 0, 0] * 5)
        self.assertEqual([count for _, count, _ in done], [0, 1, 2, 3, 0])
        self.assertEqual(done[0][0], 3)
        self.assertTrue(all(functional for _, _, functional in done))
        self.assertEqual(combiner.status(), 0b01000)

    def test_stray_and_missing(self):
        print("\n  single stray and missing markers only set MARKER_ERROR", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.CONTROL, 0)
        done = self.run_markers(combiner, [1, 0, 0, 1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0, 0])
        self.assertEqual([start for start, _, _ in done], [1, 4, 7, 10, 13])
        self.assertEqual(combiner.status(), 0b01001)

    def test_lasting_slip(self):
        print("\n  two strays in a row realign and cut the crossing", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.CONTROL, 0)
        done = self.run_markers(combiner, [1, 0, 0, 1, 0, 0] + [0, 1, 0] * 4)
        self.assertEqual([(start, count) for start, count, _ in done],
                         [(1, 0), (4, 1), (7, 2), (11, 0), (14, 1)])
        self.assertEqual(combiner.status(), 0b01011)

    def test_load_mode(self):
        print("\n  load mode crossings, exit realigns", flush=True)
        combiner = djc.Combiner(12)
        done = self.run_markers(combiner, [1, 0, 0] * 3)
        self.assertEqual([functional for _, _, functional in done], [False] * 3)
        self.assertTrue(combiner.aligned)
        combiner.access(True, djc.CONTROL, 0)
        self.assertFalse(combiner.aligned)
        done = self.run_markers(combiner, [1, 0, 0] * 2)
        self.assertEqual([(count, functional) for _, count, functional in done], [(0, True), (1, True)])
        combiner.access(True, djc.CONTROL, 1)
        self.assertFalse(combiner.load_active)
        with self.assertRaises(djc.AccessWait):
            combiner.access(True, djc.THRESHOLD_BASE, 5)
        self.run_markers(combiner, [1, 0, 0] * 8)
        self.assertTrue(combiner.load_active)
        combiner.access(True, djc.THRESHOLD_BASE, 5)
        self.assertEqual(combiner.thresholds[0], 5)


class RegisterMap(unittest.TestCase):

    def test_reset_values_and_info(self):
        print("\n  reset values, INFO and unused addresses", flush=True)
        combiner = djc.Combiner(10)
        self.assertEqual(combiner.access(False, djc.CONTROL), 1)
        self.assertEqual(combiner.access(False, djc.STATUS), 0b10000)
        self.assertEqual(combiner.access(False, djc.INFO), 0x100A)
        self.assertEqual(combiner.access(False, 0x0005), 0)
        self.assertEqual(combiner.access(False, 0x1800), 0)
        combiner.access(True, djc.INFO, 0xFFFF)
        self.assertEqual(combiner.access(False, djc.INFO), 0x100A)

    def test_field_widths(self):
        print("\n  unused data bits read 0", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.QUALITY_REJECT, 0xFFFFFFFF)
        combiner.access(True, djc.PILEUP_SHIFT, 0xFFFFFFFF)
        combiner.access(True, djc.LANE_TABLE_BASE + 0x7FF, 0xFFFFFFFF)
        self.assertEqual(combiner.access(False, djc.QUALITY_REJECT), 0x1F)
        self.assertEqual(combiner.access(False, djc.PILEUP_SHIFT), 0xF)
        self.assertEqual(combiner.access(False, djc.LANE_TABLE_BASE + 0x7FF), 0xFFFF)
        self.assertEqual(combiner.tables[3][511], 0xFFFF)
        combiner.access(True, djc.CONTROL, 0xFFFFFFFC)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0)
        combiner.access(True, djc.CONTROL, 0xFFFFFFFE)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b10)

    def test_load_only_refused(self):
        print("\n  load-only accesses refused in functional mode, W1C", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.LANE_TABLE_BASE + 3, 0x1234)
        combiner.access(True, djc.THRESHOLD_BASE + 2, 77)
        combiner.access(True, djc.CONTROL, 0)
        for address in (djc.THRESHOLD_BASE + 2, djc.QUALITY_REJECT, djc.PILEUP_SHIFT,
                        djc.LANE_TABLE_BASE + 3):
            combiner.access(True, address, 9)
        self.assertEqual(combiner.access(False, djc.THRESHOLD_BASE + 2), 77)
        self.assertEqual(combiner.access(False, djc.LANE_TABLE_BASE + 3), 0)
        self.assertEqual(combiner.access(False, djc.STATUS), 0b00100)
        combiner.access(True, djc.STATUS, 0b11011)
        self.assertEqual(combiner.access(False, djc.STATUS), 0b00100)
        combiner.access(True, djc.STATUS, 0b00100)
        self.assertEqual(combiner.access(False, djc.STATUS), 0)
        combiner.access(True, djc.CONTROL, 1)
        self.assertEqual(combiner.access(False, djc.LANE_TABLE_BASE + 3), 0x1234)

    def test_compute_reset_keeps_tables(self):
        print("\n  compute reset clears registers and keeps tables", flush=True)
        combiner = djc.Combiner(12)
        combiner.access(True, djc.LANE_TABLE_BASE + 0x200 + 9, 0xBEEF)
        combiner.access(True, djc.THRESHOLD_BASE + 15, 0xFFFFFFFF)
        combiner.access(True, djc.QUALITY_REJECT, 3)
        combiner.access(True, djc.CONTROL, 0)
        combiner.reset_compute()
        self.assertEqual(combiner.access(False, djc.CONTROL), 1)
        self.assertEqual(combiner.access(False, djc.THRESHOLD_BASE + 15), 0)
        self.assertEqual(combiner.access(False, djc.QUALITY_REJECT), 0)
        self.assertEqual(combiner.access(False, djc.LANE_TABLE_BASE + 0x200 + 9), 0xBEEF)


class RegisterPortTiming(unittest.TestCase):

    def test_answer_edges(self):
        print("\n  clk edges from capture to done for each kind of access", flush=True)
        lane = djc.LANE_TABLE_BASE + djc.LANE_TABLE_STRIDE + 5
        for write, address in ((False, djc.STATUS), (True, djc.CONTROL), (False, djc.THRESHOLD_BASE + 3),
                               (False, djc.QUALITY_REJECT), (True, 0x0005)):
            for load, load_active in ((False, False), (True, False), (True, True)):
                self.assertEqual(djc.answer_edges(write, address, load, load_active), djc.REGISTER_EDGES)
        for write, address in ((True, djc.THRESHOLD_BASE + 15), (True, djc.PILEUP_SHIFT), (False, lane)):
            self.assertEqual(djc.answer_edges(write, address, False, False), djc.REGISTER_EDGES)
            self.assertIsNone(djc.answer_edges(write, address, True, False))
        self.assertEqual(djc.answer_edges(True, djc.QUALITY_REJECT, True, True), djc.REGISTER_EDGES)
        self.assertEqual(djc.answer_edges(True, lane, True, True), djc.LANE_EDGES)
        self.assertEqual(djc.answer_edges(False, djc.LANE_TABLE_BASE + 0x7FF, True, True), djc.LANE_EDGES)
        self.assertEqual(djc.answer_edges(False, djc.LANE_TABLE_BASE + 0x800, True, False), djc.REGISTER_EDGES)


class JetCountRegister(unittest.TestCase):

    DELAYED_JET = 1 << 39

    def drive(self, last, loaded=(), writes=None, reads=(), reset_after=None):
        """Clock edges 1 to last; a word in loaded at edge n is on the outputs until edge n + 1"""
        counter = djc.JetCount()
        writes = writes or {}
        answers = {}
        for edge in range(1, last + 1):
            if edge in reads:
                answers[edge] = counter.read()
            if edge in writes:
                counter.write(writes[edge])
            counter.edge(self.DELAYED_JET if edge - 1 in loaded else None)
            if edge == reset_after:
                counter.reset()
        return counter, answers

    def test_read_edge(self):
        print("\n  a read at P includes the words loaded up to P - 3", flush=True)
        _, answers = self.drive(16, loaded={10}, reads={11, 12, 13, 14})
        self.assertEqual(answers, {11: 0, 12: 0, 13: 1, 14: 1})

    def test_only_delayed_jet_counts(self):
        print("\n  words without delayed_jet are not counted", flush=True)
        counter = djc.JetCount()
        for word in (self.DELAYED_JET - 1, None, (1 << 48) - 1, 1 << 38 | 1 << 40, self.DELAYED_JET):
            counter.edge(word)
        counter.edge()
        counter.edge()
        self.assertEqual(counter.read(), 2)

    def test_write_edge(self):
        print("\n  a write at P replaces words up to P - 3 and adds the word at P - 2", flush=True)
        _, answers = self.drive(30, loaded={16, 17, 18, 19}, writes={20: 100}, reads={20, 21, 22, 30})
        self.assertEqual(answers, {20: 2, 21: 101, 22: 102, 30: 102})

    def test_wrap(self):
        print("\n  the count wraps from 0xFFFFFFFF to 0", flush=True)
        _, answers = self.drive(20, loaded={10, 11, 12}, writes={5: 0xFFFFFFFE}, reads={13, 14, 15})
        self.assertEqual(answers, {13: 0xFFFFFFFF, 14: 0, 15: 1})
        counter = djc.JetCount()
        counter.write(0x1_0000_0005)
        counter.edge()
        self.assertEqual(counter.read(), 5)

    def test_reset_clears_event(self):
        print("\n  rst_n clears the count and a word in the event register", flush=True)
        _, answers = self.drive(20, loaded={5, 10}, reset_after=11, reads={9, 20})
        self.assertEqual(answers, {9: 1, 20: 0})

    def test_register_map(self):
        print("\n  JET_COUNT at 0x0008, read and write in every mode", flush=True)
        combiner = djc.Combiner(8)
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 0)
        combiner.access(True, djc.JET_COUNT, 0xFFFFFFFF)
        combiner.step(0, 0, 0)
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 0xFFFFFFFF)
        combiner.access(True, djc.CONTROL, 0)
        self.assertFalse(combiner.rejected_access)
        combiner.send(self.DELAYED_JET)
        for _ in range(2):
            combiner.step(0, 0, 0)
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 0)
        combiner.access(True, djc.JET_COUNT, 0x1234)
        combiner.step(0, 0, 0)
        combiner.set_load(1)
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 0x1234)
        self.assertEqual(combiner.status() & 0b100, 0)
        self.assertEqual(combiner.access(False, 0x0005), 0)
        combiner.reset_compute()
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 0)
        for load, load_active in ((False, False), (True, False), (True, True)):
            self.assertEqual(djc.answer_edges(True, djc.JET_COUNT, load, load_active), djc.REGISTER_EDGES)


class JetMaskRegister(unittest.TestCase):

    PASSING = 0b1111 << 36

    def drive(self, last, writes, reset_after=None):
        """Clock edges 1 to last with a passing word loaded at each; writes are keyed by their perform edge"""
        combiner = djc.Combiner(8)
        sent = {}
        for edge in range(1, last + 1):
            if edge in writes:
                combiner.access(True, djc.CONTROL, writes[edge])
            combiner.step(0, 0, 0)
            if edge == reset_after:
                combiner.reset_compute()
                continue
            sent[edge] = combiner.send(self.PASSING)
        return combiner, sent

    def masked(self, sent):
        return [edge for edge, word in sent.items() if not word >> 39 & 1]

    def test_write_edge(self):
        print("\n  a write performed at W masks or unmasks the words loaded from W + 1 on", flush=True)
        _, sent = self.drive(12, writes={4: 0b10, 8: 0b00})
        self.assertEqual(self.masked(sent), [5, 6, 7, 8])

    def test_only_bit_39(self):
        print("\n  the mask clears bit 39 and nothing else", flush=True)
        _, sent = self.drive(8, writes={2: 0b10})
        self.assertEqual(sent[8], self.PASSING & ~(1 << 39))
        mask = djc.JetMask()
        mask.write(1)
        mask.edge()
        mask.edge()
        word = (1 << 48) - 1
        self.assertEqual(mask.apply(word), word & ~(1 << 39))
        self.assertEqual(mask.apply(0), 0)

    def test_not_counted(self):
        print("\n  JET_COUNT counts the words as sent", flush=True)
        combiner, sent = self.drive(20, writes={5: 0b10, 12: 0b00})
        self.assertEqual(len(self.masked(sent)), 7)
        for _ in range(3):
            combiner.step(0, 0, 0)
        self.assertEqual(combiner.access(False, djc.JET_COUNT), 20 - 7)

    def test_register_and_resets(self):
        print("\n  CONTROL reads {JET_MASK, LOAD}, rst_n clears the mask, cfg_rst_n leaves it", flush=True)
        combiner = djc.Combiner(8)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b01)
        combiner.access(True, djc.CONTROL, 0b11)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b11)
        combiner.step(0, 0, 0)
        combiner.access(True, djc.CONTROL, 0b10)
        combiner.step(0, 0, 0)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b10)
        combiner.set_load(True)
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b11)
        combiner.reset_compute()
        self.assertEqual(combiner.access(False, djc.CONTROL), 0b01)
        _, sent = self.drive(10, writes={2: 0b10}, reset_after=6)
        self.assertEqual(self.masked(sent), [3, 4, 5])


class PackageParameter(unittest.TestCase):

    def test_num_cones_line(self):
        print("\n  NUM_CONES from the package, loud failure without it", flush=True)
        self.assertTrue(3 <= djc.read_num_cones() <= 14)
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "djc_pkg.sv"
            path.write_text("package djc_pkg;\n  localparam int LATENCY = 16;\nendpackage\n")
            with self.assertRaises(SystemExit):
                djc.read_num_cones(path)
            path.write_text("package djc_pkg;\n  localparam int NUM_CONES = 9;\nendpackage\n")
            self.assertEqual(djc.read_num_cones(path), 9)
            with self.assertRaises(SystemExit):
                djc.read_num_cones(Path(folder) / "missing.sv")


if __name__ == "__main__":
    unittest.main()
