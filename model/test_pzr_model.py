import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from pzr_model import (  # noqa: E402
    Config, Cycle, PzrModel, find_peaks, kept_permutations, pack_crossing, select_peaks, trigger_word,
    unpack_crossing,
)


def plane(peaks):
    e = [0] * 48
    for strip, values in peaks:
        for k, v in enumerate(values):
            e[strip + k] = v
    return e


def fields(word):
    return dict(count=word >> 46, ambiguity=word >> 45 & 1, clip=word >> 44 & 1, dx=word >> 38 & 63,
                dy=word >> 32 & 63, lead=word >> 22 & 1023, second=word >> 12 & 1023, x=word >> 6 & 63,
                y=word & 63)


class Arithmetic(unittest.TestCase):
    def test_specification_ghost_examples(self):
        cfg = Config(margin=32, peak_cut=8)
        self.assertEqual(fields(trigger_word(plane([(10, (12,))]), plane([(20, (12,))]), cfg))["ambiguity"], 0)
        same = plane([(10, (200,)), (30, (10,))])
        self.assertEqual(fields(trigger_word(same, same, cfg))["ambiguity"], 0)
        word = trigger_word(plane([(10, (200,)), (30, (100,))]), plane([(20, (190,))]), cfg)
        # best pairs 200 with 190: mismatch 10 within 32, core energy 390
        self.assertEqual(fields(word), dict(count=1, ambiguity=0, clip=0, dx=0, dy=0, lead=390, second=0,
                                            x=10, y=20))

    def test_kept_masks(self):
        self.assertEqual(kept_permutations(0, 0, 4), [0])
        self.assertEqual(kept_permutations(1, 1, 4), [0])
        self.assertEqual(len(kept_permutations(2, 2, 4)), 2)
        self.assertEqual(len(kept_permutations(4, 2, 4)), 12)
        self.assertEqual(len(kept_permutations(4, 4, 4)), 24)
        self.assertEqual(len(kept_permutations(3, 3, 3)), 6)

    def test_saturation_and_clip(self):
        cfg = Config(thr_x=10, thr_y=10, peak_cut=30, core_cut=20, tolerance=10)
        w511 = fields(trigger_word(plane([(10, (170, 171, 170))]), plane([(10, (170, 171, 170))]), cfg))
        w512 = fields(trigger_word(plane([(10, (170, 172, 170))]), plane([(10, (170, 172, 170))]), cfg))
        self.assertEqual((w511["clip"], w511["lead"]), (0, 1022))
        self.assertEqual((w512["clip"], w512["lead"]), (1, 1022))

    def test_peak_cut(self):
        cfg = Config(thr_x=10, thr_y=10, peak_cut=30, core_cut=20)
        self.assertEqual(fields(trigger_word(plane([(5, (12, 12))]), plane([(5, (12, 12))]), cfg))["count"], 0)
        self.assertEqual(fields(trigger_word(plane([(5, (6, 12, 12))]), plane([(5, (6, 12, 12))]), cfg))["lead"], 60)
        self.assertEqual(fields(trigger_word(plane([(5, (5, 12, 12))]), plane([(5, (5, 12, 12))]), cfg))["count"], 0)

    def test_ties_and_count(self):
        peaks = find_peaks(plane([(3, (50,)), (13, (50,)), (23, (50,)), (33, (50,)), (43, (50,))]), 4, 0)
        self.assertEqual([s.strip for s in select_peaks(peaks, 4)], [3, 13, 23, 33])
        cfg = Config(tolerance=10)
        x = plane([(5, (200,)), (15, (150,)), (25, (120,)), (35, (90,))])
        y = plane([(8, (205,)), (18, (145,)), (28, (124,)), (38, (95,))])
        f = fields(trigger_word(x, y, cfg))
        self.assertEqual((f["count"], f["lead"], f["second"], f["dx"], f["dy"]), (2, 405, 295, 10, 10))
        self.assertEqual(fields(trigger_word(plane([(0, (80,))]), plane([(47, (80,))]), cfg))["y"], 47)

    def test_packing(self):
        x = list(range(48))
        y = [255 - s for s in range(48)]
        words = pack_crossing(x, y)
        self.assertEqual(words[0][1] & 0xFF, 4)
        self.assertEqual(words[2][7] >> 24, 255 - 47)
        self.assertEqual(unpack_crossing(words), (x, y))


class Cycles(unittest.TestCase):
    def stream(self, count, delay_cycles=0):
        cycles = [Cycle(core_rst_n=0, axi_rst_n=0) for _ in range(8)] + [Cycle() for _ in range(6)]
        x = plane([(20, (40, 100, 40))])
        for _ in range(count):
            for links, start in zip(pack_crossing(x, x), (1, 0, 0)):
                cycles.append(Cycle(link_start=start, links=links))
        cycles += [Cycle() for _ in range(30)]
        return cycles

    def test_latency_and_interval(self):
        model = PzrModel().run(self.stream(6), [], [])
        edges = [n for n, (v, _) in enumerate(model.trig) if v]
        # first sync at edge 15, first valid crossing read at 15 + 3, output 14 later
        self.assertEqual(edges[0], 15 + 3 + 14)
        self.assertEqual([b - a for a, b in zip(edges, edges[1:])], [3] * (len(edges) - 1))
        # the phase runs on over the silent links, so zero words keep coming
        self.assertEqual([model.trig[n][1] for n in edges[:6]], [model.trig[edges[0]][1]] * 6)
        self.assertEqual(model.trig[edges[6]][1], 0)
        self.assertEqual(fields(model.trig[edges[0]][1])["lead"], 360)
        for n, e0, d in model.words:
            self.assertEqual(n - (e0 + 1 + 3 * (d + 1)), 14)


class Findings(unittest.TestCase):
    """each serious finding's run must fail against a model with the finding's fault"""

    def differs(self, run, fault):
        b = gen_cases.build(run)
        good = b.model
        bad = PzrModel(faults=[fault]).run(b.cycles, b.writes, b.reads)
        axi = [(s.awready, s.wready, s.bvalid, s.arready, s.rvalid, s.rvalid and s.rdata) for s in good.axi_out]
        axi_bad = [(s.awready, s.wready, s.bvalid, s.arready, s.rvalid, s.rvalid and s.rdata) for s in bad.axi_out]
        return good.trig != bad.trig or axi != axi_bad

    def test_r1_empty(self):
        self.assertTrue(self.differs("empty", "plain_minimum"))

    def test_r2_commit(self):
        self.assertTrue(self.differs("commit", "early_copies"))

    def test_r3_axi_reset(self):
        self.assertTrue(self.differs("axi_reset", "stale_axi_reset"))

    def test_r4_core_reset(self):
        self.assertTrue(self.differs("core_reset", "stale_after_reset"))

    def test_r5_sync(self):
        self.assertTrue(self.differs("sync", "no_realign"))

    def test_marker_moves_at_realign(self):
        self.assertTrue(self.differs("sync", "marker_stays"))

    def test_answer_needs_live_request(self):
        self.assertTrue(self.differs("axi_reset", "no_commit_live"))


if __name__ == "__main__":
    unittest.main()
