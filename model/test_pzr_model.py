import itertools
import os
import sys
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from directed import ranking  # noqa: E402
from pzr_model import (  # noqa: E402
    OKAY, REG_DEFAULTS, REG_MARGIN, SLVERR, Config, Cycle, PzrModel, Slot, assemble_word, assignment_sums, decide,
    find_peaks, identity_first, kept_permutations, list_clip, mask_links, pack_crossing, select_peaks, trigger_word,
    unpack_crossing,
)


def plane(peaks):
    e = [0] * 48
    for strip, values in peaks:
        for k, v in enumerate(values):
            e[strip + k] = v
    return e


def sorted_lists(top, slots):
    """every slot list of 0 to slots present peaks with energies 0 to top, in selection order"""
    lists = []
    for count in range(slots + 1):
        for energies in itertools.combinations_with_replacement(range(top, -1, -1), count):
            present = [Slot(1, e, 0, 3 * k) for k, e in enumerate(energies)]
            lists.append(present + [Slot()] * (slots - count))
    return lists


def first_miss(search, slots, top=7):
    """first pair of slot lists for which the search does not return the identity"""
    lists = sorted_lists(top, slots)
    for xs in lists:
        for ys in lists:
            if not identity_first(xs, ys, slots, search):
                return xs, ys
    return None


def late_ties(xs, ys, slots):
    perms, sums, order, _, _, _ = ranking(xs, ys, slots)
    last = max(k for k in order if sums[k] == sums[order[0]])
    return (perms[last],)


def without_identity(xs, ys, slots):
    perms, _, order, _, _, _ = ranking(xs, ys, slots)
    return (perms[order[1]] if len(order) > 1 else perms[order[0]],)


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

    def test_tied_identity(self):
        # X slot 1 on Y slot 0 and X slot 2 on Y slot 1 tie the identity at 100, with one core of energy 100
        word = trigger_word(plane([(5, (100,)), (20, (50,)), (35, (10,))]), plane([(8, (50,)), (23, (10,))]),
                            Config(peak_cut=8))
        self.assertEqual(fields(word), dict(count=0, ambiguity=1, clip=0, dx=0, dy=0, lead=0, second=0, x=0,
                                            y=0))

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


class Search(unittest.TestCase):
    def test_identity_first(self):
        for slots in (3, 4):
            self.assertIsNone(first_miss(assignment_sums, slots))

    def test_identity_check_fails_on_broken_search(self):
        for search in (late_ties, without_identity):
            self.assertIsNotNone(first_miss(search, 4))

    def test_unreached_ranks(self):
        # the RTL ranks the assignments in groups of eight. the least kept sum of group 0 after the identity is
        # never above a kept sum of a later group, and assignments 3, 11 and 23 never rank second in their group
        for xs in sorted_lists(5, 4):
            for ys in sorted_lists(5, 4):
                _, sums, order, _, _, _ = ranking(xs, ys, 4)
                runner_up = [sums[k] for k in order if 0 < k < 8]
                later = [sums[k] for k in order if k >= 8]
                if later:
                    self.assertTrue(runner_up and runner_up[0] <= min(later))
                for k in (3, 11, 23):
                    inside = [j for j in order if j // 8 == k // 8]
                    self.assertFalse(len(inside) > 1 and inside[1] == k)

    def test_ghost_run_sees_every_group_tie(self):
        b = gen_cases.build("ghost")
        for group in range(3):
            seen = False
            for x, y, cfg in b.model.crossings:
                xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), 4)
                ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), 4)
                perms, sums, order, nx, ny, mism = ranking(xs, ys, 4)
                tied = [k for k in order[1:] if k // 8 == group and sums[k] == sums[order[0]]]
                if not tied:
                    continue
                second = sums[order[1]]
                words = []
                for p in (order[0], tied[0]):
                    ambiguity, cores = decide(xs, ys, perms[p], sums[p], second, nx, ny, mism, cfg.tolerance,
                                              cfg.margin, cfg.core_cut)
                    words.append(assemble_word(ambiguity, cores, list_clip(xs, ys)))
                seen = seen or words[0] != words[1]
            self.assertTrue(seen, f"no tie with group {group} changes the word")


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


class LinkMask(unittest.TestCase):
    def test_masked_strips(self):
        x = list(range(1, 49))
        y = [100 + s for s in range(48)]
        mx, my = mask_links(x, y, 0x42)
        # link 1 holds X strips 4 to 7, 20 to 23 and 36 to 39; link 6 the same strips of Y
        zero = [s for w in range(3) for s in range(16 * w + 4, 16 * w + 8)]
        self.assertEqual([s for s in range(48) if mx[s] == 0], zero)
        self.assertEqual([s for s in range(48) if my[s] == 0], [s + 4 for s in zero])
        self.assertEqual(mask_links(x, y, 0x0F), ([0] * 48, y))
        self.assertEqual(mask_links(x, y, 0), (x, y))

    def test_plane_masked(self):
        x = plane([(5, (200,)), (15, (150,)), (25, (120,)), (35, (90,))])
        y = plane([(8, (205,)), (18, (145,)), (28, (124,)), (38, (95,))])
        self.assertEqual(fields(trigger_word(x, y, Config()))["count"], 2)
        self.assertEqual(trigger_word(x, y, Config(link_mask=0x0F)), 0)
        self.assertEqual(trigger_word(x, y, Config(link_mask=0xF0)), 0)

    def test_neighbours_across_groups(self):
        # strip 15 is byte 3 of link 3, strip 16 byte 0 of link 0 in the next word
        x = plane([(15, (100, 80))])
        self.assertEqual(fields(trigger_word(x, plane([(30, (170,))]), Config()))["x"], 15)
        masked = fields(trigger_word(x, plane([(30, (90,))]), Config(link_mask=0x08)))
        self.assertEqual((masked["x"], masked["lead"]), (16, 80 + 90))
        x = plane([(14, (30, 80, 100))])
        self.assertEqual(fields(trigger_word(x, plane([(30, (170,))]), Config()))["x"], 16)
        masked = fields(trigger_word(x, plane([(30, (120,))]), Config(link_mask=0x01)))
        self.assertEqual((masked["x"], masked["lead"]), (15, 30 + 80 + 120))

    def test_neighbours_across_banks(self):
        # strip 3 is byte 3 of link 0, strip 4 byte 0 of link 1
        y = plane([(30, (160,))])
        x = plane([(2, (40, 90, 60))])
        self.assertEqual(fields(trigger_word(x, y, Config()))["lead"], 40 + 90 + 60 + 160)
        self.assertEqual(fields(trigger_word(x, y, Config(link_mask=0x02)))["lead"], 40 + 90 + 160)

    def test_masked_saturation(self):
        cfg = Config(thr_x=10, thr_y=10, peak_cut=30, core_cut=20, tolerance=10)
        x = plane([(4, (200, 255, 200))])
        y = plane([(20, (90,))])
        self.assertEqual(fields(trigger_word(x, y, cfg))["clip"], 1)
        self.assertEqual(fields(trigger_word(x, y, replace(cfg, link_mask=0x02)))["clip"], 0)
        # a saturating strip of a masked link beside an unmasked peak
        x = plane([(2, (200, 255, 255))])
        self.assertEqual(fields(trigger_word(x, y, cfg))["clip"], 1)
        self.assertEqual(fields(trigger_word(x, y, replace(cfg, link_mask=0x02)))["clip"], 0)
        y = plane([(40, (200, 255, 200))])
        self.assertEqual(fields(trigger_word(x, y, replace(cfg, link_mask=0x02)))["clip"], 1)

    def test_register(self):
        b = gen_cases.Builder("link_mask_register", 1)
        b.start()
        b.settle()
        t = b.axi_now()
        b.read(gen_cases.LINK_MASK, t)
        b.write(gen_cases.LINK_MASK, 0xFFFFFF5A, t + 2)
        b.write(gen_cases.LINK_MASK, 0x000000C3, t + 2, strb=0x2)
        b.write(0x28, 0x11, t + 2)
        b.read(gen_cases.LINK_MASK, t + 20)
        b.read(0x28, t + 20)
        b.read(0xFC, t + 20)
        b.idle(60)
        model = b.finish()
        reads = [(e[2], e[3], e[4]) for e in model.events if e[0] == "read"]
        self.assertEqual(reads, [(0x24, 0, OKAY), (0x24, 0x5A, OKAY), (0x28, 0, SLVERR), (0xFC, 0, SLVERR)])
        self.assertEqual([e[2] for e in model.events if e[0] == "bresp"], [OKAY, OKAY, SLVERR])

    def test_e1_crossing_before_the_marker(self):
        # the crossing read just before the marked one keeps the old mask, with its X peak in word 2 of link 0
        b = gen_cases.Builder("e1", 1)
        b.start()
        b.settle()
        pair = (plane([(34, (200,))]), plane([(20, (190,))]))
        for _ in range(6):
            b.cross(*pair)
        t = b.write(gen_cases.LINK_MASK, 0x01)
        b.commit(t)
        while b.now() < 2 * t + 60:
            b.cross(*pair)
        b.idle(30)
        good = b.finish()
        r = next(e[1] for e in good.events if e[0] == "marker")
        core = fields(good.trig[r - 3 + 14][1])
        self.assertEqual((good.trig[r - 3 + 14][0], core["count"], core["lead"]), (1, 1, 390))
        self.assertEqual(good.trig[r + 14], (1, 0))
        early = PzrModel(faults=["mask_early"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual(early.trig[r - 3 + 14], (1, 0))
        late = PzrModel(faults=["mask_late"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual(fields(late.trig[r + 14][1])["lead"], 390)


class NeedsCore(unittest.TestCase):
    def test_tie_example(self):
        x, y = gen_cases.TIE
        cfg = Config(peak_cut=8)
        self.assertEqual(fields(trigger_word(x, y, cfg)), dict(count=0, ambiguity=1, clip=0, dx=0, dy=0, lead=0,
                                                               second=0, x=0, y=0))
        self.assertEqual(trigger_word(x, y, replace(cfg, needs_core=1)), 0)
        # a tolerance of 60 makes both pairs of the identity cores, and the flag stays
        word = fields(trigger_word(x, y, replace(cfg, needs_core=1, tolerance=60)))
        self.assertEqual((word["count"], word["ambiguity"], word["lead"], word["second"]), (2, 1, 150, 60))

    def test_cores_keep_the_flag(self):
        cfg = Config(peak_cut=8, margin=0x7FF, needs_core=1)
        one = fields(trigger_word(*gen_cases.ONE_CORE, cfg))
        self.assertEqual((one["count"], one["ambiguity"], one["lead"]), (1, 1, 390))
        two = fields(trigger_word(*gen_cases.TWO_CORES, cfg))
        self.assertEqual((two["count"], two["ambiguity"]), (2, 1))

    def test_margin_still_rules(self):
        cfg = Config(peak_cut=8, needs_core=1)
        # one core and a second best 180 above the best
        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=180)))["ambiguity"], 0)
        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=181)))["ambiguity"], 1)
        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=0)))["ambiguity"], 0)
        # a single kept assignment
        self.assertEqual(fields(trigger_word(*gen_cases.SINGLE, replace(cfg, margin=0x7FF)))["ambiguity"], 0)

    def test_rule_over_small_lists(self):
        # the flag under needs_core is the plain flag of a best assignment with a core, and clear without one
        for xs in sorted_lists(4, 3):
            for ys in sorted_lists(4, 3):
                p, best, second, nx, ny, mism = assignment_sums(xs, ys, 3)
                plain, cores = decide(xs, ys, p, best, second, nx, ny, mism, 1, 3, 4)
                gated, same = decide(xs, ys, p, best, second, nx, ny, mism, 1, 3, 4, needs_core=1)
                self.assertEqual(same, cores)
                self.assertEqual(gated, plain if cores else 0)

    def test_fields(self):
        cfg = Config.from_registers({**REG_DEFAULTS, REG_MARGIN: 0x8FF})
        self.assertEqual((cfg.margin, cfg.needs_core), (0xFF, 1))
        cfg = Config.from_registers({**REG_DEFAULTS, REG_MARGIN: 0x7FF})
        self.assertEqual((cfg.margin, cfg.needs_core), (0x7FF, 0))

    def test_register(self):
        b = gen_cases.Builder("margin_register", 1)
        b.start()
        b.settle()
        t = b.axi_now()
        b.write(gen_cases.MARGIN, 0xFFFFFFFF, t)
        b.read(gen_cases.MARGIN, t + 8)
        b.write(gen_cases.MARGIN, 0x00000000, t + 10, strb=0x1)
        b.read(gen_cases.MARGIN, t + 18)
        b.write(gen_cases.MARGIN, 0x00000000, t + 20, strb=0x2)
        b.read(gen_cases.MARGIN, t + 28)
        b.write(gen_cases.MARGIN, 0x00000800, t + 30, strb=0x2)
        b.read(gen_cases.MARGIN, t + 38)
        b.axi_reset(t + 40, 2)
        b.read(gen_cases.MARGIN, t + 44)
        b.idle(120)
        model = b.finish()
        reads = [e[3] for e in model.events if e[0] == "read"]
        self.assertEqual(reads, [0xFFF, 0xF00, 0x000, 0x800, 16])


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

    def test_e1_mask_early(self):
        self.assertTrue(self.differs("link_commit", "mask_early"))

    def test_mask_late(self):
        self.assertTrue(self.differs("link_commit", "mask_late"))

    def test_mask_ignored(self):
        for run in ("link_each", "link_plane", "link_saturation"):
            self.assertTrue(self.differs(run, "mask_ignored"))

    def test_mask_on_other_links(self):
        for fault in ["mask_rotate"] + [f"mask_xor_{step}" for step in range(1, 8)]:
            self.assertTrue(self.differs("link_each", fault))

    def test_mask_after_core_reset(self):
        self.assertTrue(self.differs("link_reset", "stale_after_reset"))

    def test_needs_core_ignored(self):
        for run in ("needs_core", "needs_core_commit", "needs_core_strobe", "needs_core_core_reset"):
            self.assertTrue(self.differs(run, "needs_core_ignored"))

    def test_needs_core_gate(self):
        for fault in gen_cases.GATE_FAULTS:
            self.assertTrue(self.differs("needs_core", fault))

    def test_needs_core_copy(self):
        for fault in ("early_copies", "needs_core_late", "needs_core_core_set", "needs_core_staging"):
            self.assertTrue(self.differs("needs_core_commit", fault))

    def test_needs_core_strobe(self):
        self.assertTrue(self.differs("needs_core_strobe", "needs_core_wrong_lane"))
        self.assertTrue(self.differs("needs_core_strobe", "needs_core_unread"))

    def test_needs_core_axi_reset(self):
        for fault in ("needs_core_kept_axi_reset", "needs_core_axi_reset_core"):
            self.assertTrue(self.differs("needs_core_axi_reset", fault))

    def test_needs_core_core_reset(self):
        self.assertTrue(self.differs("needs_core_core_reset", "needs_core_no_implied"))


if __name__ == "__main__":
    unittest.main()
