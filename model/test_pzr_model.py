import itertools
import os
import random
import sys
import unittest
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from directed import (  # noqa: E402
    KEY_NONE, GroupedSearch, fault_bins, near_equal, pairing_word, pooled, ranking, scattered,
)
from pzr_model import (  # noqa: E402
    BIST_DONE, BIST_EDGES, BIT_COUPLING_DOWN, BIT_COUPLING_UP, DECODER_NEXT, DECODER_PREVIOUS, FALLING_TRANSITION,
    LINKS, MEM_WORDS, OKAY, READ, REG_DEFAULTS, REG_MARGIN, RISING_TRANSITION, SLVERR, STUCK_AT_0, STUCK_AT_1, WRITE,
    WORD_COUPLING_DOWN, WORD_COUPLING_UP, BankFault, Banks, Config, Cycle, Operation, PzrModel, Slot, assemble_word,
    assignment_sums, decide, find_peaks, identity_first, kept_permutations, list_clip, march, march_schedule,
    mask_links, pack_crossing, select_peaks, trigger_word, unpack_crossing,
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


    def test_fault_copy_without_a_fault(self):
        rng = random.Random(5)
        for slots in (3, 4):
            for _ in range(400):
                cfg = Config(peak_cut=8, tolerance=rng.choice([5, 40, 0x1FF]), margin=rng.choice([1, 16, 200, 0x7FF]),
                             core_cut=rng.choice([0, 40, 200]))
                x, y = rng.choice([near_equal, scattered, pooled])(rng, slots)
                xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots)
                ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)
                perms, sums, _, nx, ny, _ = ranking(xs, ys, slots)
                kept = set(kept_permutations(nx, ny, slots))
                search = GroupedSearch([sums[k] if k in kept else KEY_NONE for k in range(len(perms))])
                self.assertEqual(pairing_word(xs, ys, cfg, search.found, slots), trigger_word(x, y, cfg, slots))

    def test_fault_bins(self):
        # a lost identity and a lost second best both show, a fault on an assignment that never ranks second does not
        x = plane([(10, (200,)), (30, (100,))])
        y = plane([(5, (250,)), (20, (130,)), (35, (100,)), (45, (40,))])
        bins = fault_bins(x, y, Config(peak_cut=8, tolerance=5, margin=16, core_cut=40), 4)
        self.assertIn((0, "first", 0, 0), bins)
        self.assertIn((0, "second", 2, 0), bins)
        self.assertIn((0, "beaten", 4, 0, 0), bins)
        self.assertNotIn((0, "beaten", 3, 5, 1), bins)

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


class AxiReset(unittest.TestCase):
    def test_valids_drop_at_the_reset_edge(self):
        for count in (1, 2):
            b = gen_cases.Builder("valids_at_reset", 1)
            b.start()
            b.settle()
            b.traffic(10)
            t = b.axi_now(1)
            b.write(gen_cases.THRESHOLD, 0x0505, t, b=9)
            b.read(gen_cases.PEAK_CUT, t, r=9)
            j = t + 4
            b.axi_reset(j, count)
            b.traffic(20)
            model = b.finish()
            out = model.axi_out
            self.assertEqual((out[j - 1].bvalid, out[j - 1].rvalid), (1, 1))
            for edge in range(j, j + count + 1):
                state = out[edge]
                self.assertEqual((state.awready, state.wready, state.bvalid, state.arready, state.rvalid),
                                 (0, 0, 0, 0, 0), edge)
            self.assertEqual(model.master.restarts, 1)
            faulty = PzrModel(faults=["late_valids_axi_reset"]).run(b.cycles, b.writes, b.reads)
            self.assertEqual((faulty.axi_out[j].bvalid, faulty.axi_out[j].rvalid), (1, 1))
            self.assertEqual((faulty.axi_out[j + 1].bvalid, faulty.axi_out[j + 1].rvalid), (0, 0))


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
        b.write(gen_cases.UNMAPPED, 0x11, t + 2)
        b.read(gen_cases.LINK_MASK, t + 20)
        b.read(gen_cases.UNMAPPED, t + 20)
        b.read(0xFC, t + 20)
        b.idle(60)
        model = b.finish()
        reads = [(e[2], e[3], e[4]) for e in model.events if e[0] == "read"]
        self.assertEqual(reads, [(0x24, 0, OKAY), (0x24, 0x5A, OKAY), (0x40, 0, SLVERR), (0xFC, 0, SLVERR)])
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


# element, background and address offset of the first failing read, from the specification's table
FOUND = {
    STUCK_AT_0: (2, 0, 0),
    STUCK_AT_1: (1, 0, 0),
    RISING_TRANSITION: (2, 0, 0),
    FALLING_TRANSITION: (3, 0, 0),
    DECODER_NEXT: (1, 0, 1),
    DECODER_PREVIOUS: (3, 0, -1),
    WORD_COUPLING_UP: (1, 0, 1),
    WORD_COUPLING_DOWN: (2, 0, -1),
}


def expected_find(fault, before):
    """element, background and address at which the table finds the fault, given the word before the run"""
    if fault.kind in (BIT_COUPLING_UP, BIT_COUPLING_DOWN):
        return (1 if fault.bit % 2 == 0 else 2), 1, fault.address
    if fault.kind == FALLING_TRANSITION and before >> fault.bit & 1:
        return 1, 0, fault.address
    element, background, offset = FOUND[fault.kind]
    return element, background, fault.address + offset


def placements(kind):
    """every legal fault of a type at addresses 0, 511 and an inner one and bits 0, 31 and an inner one"""
    faults = []
    for address in (0, 511, 200):
        for bit in (0, 31, 13, 14):
            fault = BankFault(kind, 0, address, bit)
            try:
                Banks([fault])
            except ValueError:
                continue
            faults.append(fault)
    return faults


def filled(faults, contents):
    banks = Banks(faults)
    for address in range(MEM_WORDS):
        banks.write(address, tuple(contents(bank, address) for bank in range(LINKS)))
    return banks


def first_finds(failures, schedule=None):
    """element, background and address of the first failing read of each bank"""
    schedule = schedule or march_schedule()
    finds = {}
    for edge, mask, _ in failures:
        read = next(op for op in schedule[edge] if op.kind == READ)
        for bank in range(LINKS):
            if mask >> bank & 1 and bank not in finds:
                finds[bank] = (read.element, read.background, read.address)
    return finds


def overlapped(schedule):
    """the order of B1: one address an edge, the read of the next address at the edge that writes the last"""
    edges = []
    pending = None
    for operations in schedule:
        if not operations or operations[0].element in (0, 5):
            if pending:
                edges.append((pending,))
                pending = None
            edges.append(operations)
            continue
        operation = operations[0]
        if operation.kind == READ:
            edges.append((operation, pending) if pending else (operation,))
            pending = None
        else:
            pending = operation
    return [edge for edge in edges if edge != (None,)]


class MemoryTest(unittest.TestCase):
    def assert_found(self, faults, before, failures):
        finds = first_finds(failures)
        for fault in faults:
            self.assertEqual(finds.get(fault.bank), expected_find(fault, before(fault.bank, fault.address)), fault)
        self.assertEqual(set(finds), {fault.bank for fault in faults})

    def assert_clean(self, failures):
        self.assertEqual(failures, [])

    def test_schedule(self):
        schedule = march_schedule()
        self.assertEqual(len(schedule), BIST_EDGES)
        kinds = [op.kind for edge in schedule for op in edge]
        self.assertEqual((kinds.count(READ), kinds.count(WRITE), schedule.count(())), (5120, 5120, 13))
        self.assertEqual([k for k, edge in enumerate(schedule) if not edge][:7], [0, 513, 1538, 2563, 3588, 4613, 5126])
        self.assertEqual(max(k for k, edge in enumerate(schedule) if edge and edge[0].kind == READ), 10251)
        self.assertEqual(schedule[514], (Operation(READ, 0, 0, 0, 1),))
        self.assertEqual(schedule[515], (Operation(WRITE, 0, 0xFFFFFFFF, 0, 1),))
        self.assertEqual(schedule[2564], (Operation(READ, 511, 0, 0, 3),))
        self.assertEqual(schedule[5126 + 4614], (Operation(READ, 0, 0x55555555, 1, 5),))

        # one operation an edge, and every read at least one edge after the last write of its word
        written = {}
        for k, edge in enumerate(schedule):
            self.assertLessEqual(len(edge), 1)
            for op in edge:
                if op.kind == READ:
                    self.assertLess(written[op.address], k)
                else:
                    written[op.address] = k

    def test_no_failure_without_a_fault(self):
        rng = random.Random(5)
        for contents in (lambda bank, address: 0, lambda bank, address: rng.getrandbits(32)):
            self.assert_clean(march(filled([], contents)))

    def test_each_fault_found_where_the_table_says(self):
        rng = random.Random(7)
        patterns = {
            "zeros": lambda bank, address: 0,
            "ones": lambda bank, address: 0xFFFFFFFF,
            "random": lambda bank, address: rng.getrandbits(32),
        }
        kinds = list(FOUND) + [BIT_COUPLING_UP, BIT_COUPLING_DOWN]
        faults = [fault for kind in kinds for fault in placements(kind)]
        for name, pattern in patterns.items():
            words = {(bank, address): pattern(bank, address) for bank in range(LINKS) for address in range(MEM_WORDS)}
            for first in range(0, len(faults), LINKS):
                group = [BankFault(f.kind, bank, f.address, f.bit) for bank, f in enumerate(faults[first:first + 8])]
                banks = filled(group, lambda bank, address: words[bank, address])
                before = {fault.bank: banks.words[fault.bank][fault.address] for fault in group}
                with self.subTest(contents=name, faults=group):
                    self.assert_found(group, lambda bank, address: before[bank], march(banks))

    def test_the_checks_fail_on_wrong_input(self):
        fault = BankFault(STUCK_AT_1, 2, 511, 31)
        failures = march(filled([fault], lambda bank, address: 0))
        with self.assertRaises(AssertionError):
            self.assert_clean(failures)
        wrong = BankFault(STUCK_AT_0, 2, 511, 31)
        with self.assertRaises(AssertionError):
            self.assert_found([wrong], lambda bank, address: 0, failures)
        with self.assertRaises(AssertionError):
            self.assert_found([BankFault(STUCK_AT_1, 3, 511, 31)], lambda bank, address: 0, failures)

    def test_first_failure_word(self):
        faults = [BankFault(DECODER_NEXT, 3, 0, 0), BankFault(WORD_COUPLING_UP, 5, 0, 31),
                  BankFault(STUCK_AT_0, 0, 0, 0)]
        failures = march(filled(faults, lambda bank, address: 0))
        edge, mask, record = failures[0]
        # both faults show at the read of word 1 in element 1, and the lower bank is named
        self.assertEqual((edge, mask), (516, 1 << 3 | 1 << 5))
        self.assertEqual(record, 1 | 1 << 9 | 0 << 12 | 3 << 13)

    def test_impossible_placements(self):
        for fault in (BankFault(DECODER_NEXT, 0, 511, 0), BankFault(DECODER_PREVIOUS, 0, 0, 0),
                      BankFault(WORD_COUPLING_UP, 0, 511, 3), BankFault(WORD_COUPLING_DOWN, 0, 0, 3),
                      BankFault(BIT_COUPLING_UP, 0, 5, 31), BankFault(BIT_COUPLING_DOWN, 0, 5, 0),
                      BankFault(11, 0, 5, 0), BankFault(STUCK_AT_0, 8, 5, 0), BankFault(STUCK_AT_0, 0, 512, 0)):
            with self.assertRaises(ValueError):
                Banks([fault])

    def test_b1_overlapped_reads_miss_neighbour_faults(self):
        faults = [BankFault(DECODER_NEXT, 0, 100, 0), BankFault(WORD_COUPLING_UP, 1, 100, 6),
                  BankFault(DECODER_NEXT, 2, 0, 0), BankFault(WORD_COUPLING_UP, 3, 510, 31)]
        variant = overlapped(march_schedule())
        self.assertEqual(len(variant), BIST_EDGES - 8 * 511)
        self.assertTrue(any(len(edge) == 2 for edge in variant))
        found = first_finds(march(filled(faults, lambda bank, address: 0)))
        self.assertEqual(found, {0: (1, 0, 101), 1: (1, 0, 101), 2: (1, 0, 1), 3: (1, 0, 511)})

        # overlapped, the decoder faults escape every element, and the couplings are seen only by element 4
        missed = first_finds(march(filled(faults, lambda bank, address: 0), variant), variant)
        self.assertEqual(missed, {1: (4, 0, 101), 3: (4, 0, 511)})

    def test_fault_reaches_the_function(self):
        banks = Banks([BankFault(DECODER_PREVIOUS, 4, 256, 0), BankFault(STUCK_AT_1, 6, 7, 31)])
        for address in range(250, 260):
            banks.write(address, tuple(address * 16 + bank for bank in range(LINKS)))
        self.assertEqual(banks.read(255)[4], 256 * 16 + 4)
        self.assertEqual(banks.read(255)[3], 255 * 16 + 3)
        self.assertIsNone(banks.read(7)[6])
        banks.write(7, (0,) * LINKS)
        self.assertEqual(banks.read(7)[6], 1 << 31)


def start_case(name, delay=0):
    """a case of the generator's builder, synchronized and in traffic"""
    b = gen_cases.Builder(name, 3)
    b.start()
    b.configure(b.axi_now(), {gen_cases.DELAY: delay})
    b.settle()
    b.traffic(10)
    return b


class MemoryTestCycles(unittest.TestCase):
    def test_done_edge_and_responses(self):
        b = start_case("done_edge")
        t = b.axi_now()
        b.write(gen_cases.TOLERANCE, 7, t)
        start = b.run_test(t + 6)
        done = start + BIST_DONE
        for edge in (start, done - 2, done):
            b.read_at(gen_cases.BIST_STATUS, edge)
        b.until(done + 20)
        model = b.finish()
        self.assertEqual([e[1] for e in model.events if e[0] == "bist_done"], [done])
        self.assertEqual([e[3] for e in model.events if e[0] == "read"], [1, 1, 2])

        # an ordinary write answers at the edge that performs it, a START one axi edge later
        performed = [e[1] for e in model.events if e[0] == "do_write"][-2:]
        rises = [j for j in range(1, len(model.axi_out)) if model.axi_out[j].bvalid and not model.axi_out[j - 1].bvalid]
        self.assertEqual(rises[-2:], [performed[0], performed[1] + 1])
        self.assertEqual(start, 2 * performed[1] + 1)

        # the run drives the banks from S + 2 to S + 10,254 and hands them back at S + 10,255
        self.assertEqual(model.ports[start + 1][1] is None, False)
        self.assertEqual(model.ports[start + 2], (None, None))
        self.assertEqual(model.ports[start + 3], (0, None))
        self.assertEqual(model.ports[start + 2 + 10251], (None, 511))
        self.assertEqual(model.ports[start + 10254], (None, None))
        self.assertIsNotNone(model.ports[start + 10255][0])
        words = [n for n, _, _ in model.words]
        self.assertFalse([n for n in words if start + 2 <= n - 16 <= start + 10254])

    def test_registers(self):
        b = start_case("registers")
        t = b.axi_now()
        b.write(gen_cases.BIST_CONTROL, 0xFFFFFFFE, t)
        b.write(gen_cases.BIST_CONTROL, 1, t, strb=0xE)
        b.write(gen_cases.BIST_STATUS, 1, t)
        b.write(gen_cases.BIST_FAIL, 1, t)
        b.write(gen_cases.UNMAPPED, 1, t)
        for addr in (gen_cases.BIST_CONTROL, gen_cases.BIST_STATUS, gen_cases.BIST_FAIL, gen_cases.UNMAPPED, 0xFC):
            b.read(addr, t + 20)
        b.idle(80)
        model = b.finish()
        self.assertEqual([e[2] for e in model.events if e[0] == "bresp"][1:], [OKAY, OKAY, SLVERR, SLVERR, SLVERR])
        reads = [(e[2], e[3], e[4]) for e in model.events if e[0] == "read"]
        self.assertEqual(reads, [(0x28, 0, OKAY), (0x2C, 0, OKAY), (0x30, 0, OKAY), (0x40, 0, SLVERR),
                                 (0xFC, 0, SLVERR)])
        self.assertFalse([e for e in model.events if e[0] in ("start", "bist_start")])

    def test_start_and_core_reset(self):
        b = start_case("start_reset")
        start = b.run_test()
        first = start + 301
        b.until(first + 30)
        b.core_reset(first, 6)
        last = first + 6
        b.read_at(gen_cases.BIST_STATUS, first - 1)
        b.read_at(gen_cases.BIST_STATUS, first + 1)
        # a START during the reset, then one performed at the edge that samples the next reset
        b.write(gen_cases.BIST_CONTROL, 1, first // 2 + 1)
        b.until(last + 40)
        second = b.now() + b.now() % 2
        b.core_reset(second, 4)
        b.write(gen_cases.BIST_CONTROL, 1, second // 2 - 1)
        b.idle(40)
        model = b.finish()
        # the START written in the reset is disarmed by it and answered by the AXI side; the core answers the other
        self.assertEqual([e[2] for e in model.events if e[0] == "start"], [OKAY, SLVERR])
        self.assertEqual([e[2] for e in model.events if e[0] == "start_resp"], [OKAY, SLVERR, SLVERR])
        self.assertEqual([e[1] for e in model.events if e[0] == "bist_abort"], [first + 1])
        self.assertEqual([e[3] & 1 for e in model.events if e[0] == "read"], [1, 0])
        # the test acts at the reset edge, the function writes from the edge after
        self.assertEqual(march_schedule()[first + 1 - start - 2], (Operation(WRITE, 299, 0, 0, 0),))
        self.assertEqual(model.ports[first + 1], (299, None))
        self.assertEqual(model.ports[first + 2], (0, 256))
        faulty = PzrModel(faults=["start_in_reset_okay"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual([e[2] for e in faulty.events if e[0] == "start"], [OKAY, OKAY])
        self.assertEqual(len([e for e in faulty.events if e[0] == "bist_start"]), 1)

    def test_arming_around_a_core_reset(self):
        """the arming after each axi edge around core resets of 1 to 3 cycles at both phases, in core edges: a reset
        sampled low at k to last clears it at every axi edge from k + 1 to last + 2, and a write address handshake
        arms it unless it falls from k + 1 to last + 1"""
        # the old rule, which misses a one-cycle reset at an axi edge, differs there and nowhere else
        missed = set()
        for count in (1, 2, 3):
            for before in range(-3, count + 5):
                b = start_case(f"arming_{count}_{before}")
                t = b.axi_now(2)
                b.write(gen_cases.BIST_CONTROL, 0, t)
                k = 2 * t - before
                last = k + count - 1
                b.core_reset(k, count)
                b.until(2 * t + 20)
                model = b.finish()
                self.assertEqual(performed(model, gen_cases.BIST_CONTROL), [t + 1])
                faulty = PzrModel(faults=["short_reset_armed"]).run(b.cycles, b.writes, b.reads)
                armed = model.axi_out[t - 4].start_armed
                self.assertEqual(armed, 1)
                for j in range(t - 3, t + 8):
                    cleared = k + 1 <= 2 * j <= last + 2
                    blocked = k + 1 <= 2 * j <= last + 1
                    armed = int((armed and not cleared) or (j == t and not blocked))
                    self.assertEqual(model.axi_out[j].start_armed, armed, (count, before, j))
                    if faulty.axi_out[j].start_armed != armed:
                        missed.add((count, k % 2))
        self.assertEqual(missed, {(1, 0)})

    def test_start_and_one_cycle_core_reset(self):
        b = start_case("start_one_cycle_reset")
        t = b.axi_now(1)
        b.write(gen_cases.BIST_CONTROL, 1, t, w=6)
        b.core_reset(2 * t + 2, 1)
        b.until(2 * t + 40)

        # STARTs whose address handshake falls on the first axi edge after a one-cycle reset at each phase
        edges = []
        for parity in (0, 1):
            first = b.now() + b.now() % 2 + parity
            b.until(first)
            b.core_reset(first, 1)
            edges.append((first + 3) // 2)
            b.write(gen_cases.BIST_CONTROL, 1, edges[-1])
            b.until(2 * edges[-1] + 40)
        model = b.finish()
        self.assertEqual([e[2] for e in model.events if e[0] == "start_resp"], [SLVERR, OKAY, OKAY])
        self.assertEqual([e[2] for e in model.events if e[0] == "start"], [OKAY, OKAY])
        self.assertEqual([e[1] for e in model.events if e[0] == "bist_start"], [2 * j + 3 for j in edges])
        self.assertEqual(len([e for e in model.events if e[0] == "bist_abort"]), 1)
        faulty = PzrModel(faults=["short_reset_armed"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual([e[2] for e in faulty.events if e[0] == "start_resp"], [OKAY, OKAY, OKAY])

    def test_b4_ports_apart_through_core_resets(self):
        for delay in (0, 5):
            b = start_case(f"b4_{delay}", delay=delay)
            b.traffic(10)

            # resets that act with the write pointer at 1 to 3d + 4, counted from the end of the reset before
            first = b.now()
            acting = []
            for pointer in range(1, 3 * delay + 6):
                b.core_reset(first, 3)
                acting.append(first + 1)
                first += 3 + pointer
                b.until(first + 8)
            b.traffic(4)
            model = b.finish()
            pointers = [model.ports[edge][0] for edge in acting]
            self.assertEqual(pointers[1:], list(range(1, 3 * delay + 5)))
            self.assertEqual([n for n, (a, r) in enumerate(model.ports) if a is not None and a == r], [])

            # a read address without its reset value meets the write pointer after a reset at pointer 3d + 2
            bad = PzrModel(faults=["read_address_unreset"]).run(b.cycles, b.writes, b.reads)
            clash = [n for n, (a, r) in enumerate(bad.ports) if a is not None and a == r]
            self.assertEqual(clash, [edge + 1 for edge, pointer in zip(acting, pointers) if pointer == 3 * delay + 2])


SPY_CONTROL = gen_cases.SPY_CONTROL
SPY_ADDRESS = gen_cases.SPY_ADDRESS
SPY_DATA = gen_cases.SPY_DATA


def spy_case(name, delay=0):
    """a case in traffic of link words that differ from each other, every bank word written"""
    b = start_case(name, delay)
    b.maker = b.dense
    b.until(MEM_WORDS + 40)
    return b


def performed(model, addr):
    return [e[1] for e in model.events if e[0] == "do_write" and e[2] == addr]


def reads_of(model, addr):
    """handshake axi edge, value and response of every read of addr"""
    return [(e[1], e[3], e[4]) for e in model.events if e[0] == "read" and e[2] == addr]


def rises(model, name):
    outputs = model.axi_out
    return [j for j in range(1, len(outputs)) if getattr(outputs[j], name) and not getattr(outputs[j - 1], name)]


def written_word(b, model, bank, address, before):
    """the link word that port A last wrote at address before core edge before, from the stimulus"""
    edge = max(n for n in range(before) if model.ports[n][0] == address)
    return b.cycles[edge - 1].links[bank]


class Spy(unittest.TestCase):
    def test_freeze_and_release_edges(self):
        b = spy_case("spy_edges")
        t = b.axi_now()
        b.write(SPY_CONTROL, 1, t)
        for k in range(1, 8):
            b.read(SPY_CONTROL, t + k)
        b.write(SPY_ADDRESS, 5 << 12 | 17, t + 6)
        b.write(SPY_CONTROL, 0, t + 12)
        b.read(SPY_CONTROL, t + 13)
        b.read(SPY_CONTROL, t + 14)
        b.traffic(30)
        model = b.finish()
        first, second = performed(model, SPY_CONTROL)
        moved = performed(model, SPY_ADDRESS)[0]
        f, u = 2 * first + 1, 2 * second + 1
        self.assertEqual([e[1] for e in model.events if e[0] == "spy_freeze"], [f])
        self.assertEqual([e[1] for e in model.events if e[0] == "spy_release"], [u])

        # each response one axi edge later than an ordinary write's
        self.assertTrue({first + 1, second + 1} <= set(rises(model, "bvalid")))

        # frozen reads 1 after core edges f + 1 to u, as the axi edge after them sees it, with the pointer
        pointer = model.ports[f + 1][0]
        for j, value, resp in reads_of(model, SPY_CONTROL):
            frozen = int(f + 1 <= 2 * j - 1 <= u)
            self.assertEqual((value & 1, resp), (frozen, OKAY), j)
            self.assertEqual(value >> 8, pointer if frozen else 0)

        # port A writes up to f + 1 and from u + 2 on; port B reads SPY_ADDRESS in between, as it stood two edges back
        for n in range(f - 4, u + 8):
            write, read = model.ports[n]
            if f + 2 <= n <= u + 1:
                self.assertEqual((write, read), (None, 17 if n - 2 >= 2 * moved else 0), n)
            else:
                self.assertEqual(write, (pointer + n - f - 1) % MEM_WORDS, n)
                self.assertIsNotNone(read)

    def test_captured_number(self):
        for number in range(3):
            b = spy_case(f"spy_number_{number}")
            f = b.spy_control(1, b.number_edge(number))
            b.read(SPY_CONTROL)
            b.spy_control(0)
            b.read(SPY_CONTROL)
            b.traffic(10)
            model = b.finish()
            # the word sampled at f is word n of its crossing, so link_start was sampled n edges earlier
            starts = [b.cycles[n].link_start for n in range(f - number, f + 1)]
            self.assertEqual(starts, [1] + [0] * number)
            # the fields show only while frozen
            values = [value for _, value, _ in reads_of(model, SPY_CONTROL)]
            self.assertEqual(values[0] >> 4 & 3, number)
            self.assertEqual(values[0] >> 8, model.ports[f + 1][0])
            self.assertEqual((values[0] & 1, values[1]), (1, 0))

        # not synchronized at f + 1, and cleared by a core reset
        b = spy_case("spy_unsynced")
        first = b.now() + 1
        b.core_reset(first, 6)
        b.idle(40)
        b.write(SPY_CONTROL, 1)
        b.idle(30)
        b.read(SPY_CONTROL)
        b.traffic(10)
        b.read(SPY_CONTROL)
        first = b.now() + 1
        b.core_reset(first, 4)
        b.idle(8)
        b.read(SPY_CONTROL, b.axi_now())
        b.traffic(10)
        model = b.finish()
        values = [value for _, value, _ in reads_of(model, SPY_CONTROL)]
        self.assertEqual([value >> 4 & 3 for value in values], [3, 3, 0])
        self.assertEqual([value & 1 for value in values], [1, 1, 0])
        self.assertEqual(values[2], 0)
        faulty = PzrModel(faults=["spy_number_unsynced"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual(reads_of(faulty, SPY_CONTROL)[0][1] >> 4 & 3, 0)

    def test_number_at_the_first_link_start(self):
        # link_start sampled first at f, one edge before it, and one edge after it
        for offset, number in ((0, 0), (-1, 1), (1, 3)):
            b = spy_case(f"spy_sync_{offset}")
            first = b.now() + 1
            b.core_reset(first, 6)
            b.idle(12)
            t = b.axi_now()
            b.write(SPY_CONTROL, 1, t)
            f = 2 * t + 3
            b.idle(f + offset - b.now())
            b.traffic(6)
            b.read(SPY_CONTROL)
            b.traffic(4)
            model = b.finish()
            self.assertEqual([e[1] for e in model.events if e[0] == "spy_freeze"], [f])
            self.assertEqual([e[1] for e in model.events if e[0] == "sync" and e[1] > first], [f + offset + 1])
            value = reads_of(model, SPY_CONTROL)[0][1]
            self.assertEqual((value & 1, value >> 4 & 3, value >> 8), (1, number, model.ports[f + 1][0]))

            # a design that numbers the word only once synchronized gives 3 for the first one alone
            faulty = PzrModel(faults=["spy_number_at_sync"]).run(b.cycles, b.writes, b.reads)
            self.assertEqual(reads_of(faulty, SPY_CONTROL)[0][1] >> 4 & 3, 3 if offset == 0 else number)

    def test_spy_data(self):
        b = spy_case("spy_data")
        t = b.axi_now()
        b.read(SPY_DATA, t)
        b.write(SPY_CONTROL, 1, t + 3)
        b.read(SPY_DATA, t + 5)
        b.write(SPY_ADDRESS, 6 << 12 | 300, t + 8)
        b.read(SPY_DATA, t + 10)
        b.read(SPY_ADDRESS, t + 10)
        b.traffic(20)
        model = b.finish()
        reads = reads_of(model, SPY_DATA)
        freeze = [e[1] for e in model.events if e[0] == "spy_freeze"][0]

        # not frozen, then handshaken at the edge that loads the freeze's response, then at the word written
        self.assertEqual(reads[0][1:], (0, SLVERR))
        self.assertEqual(reads[1][0], (freeze + 1) // 2)
        self.assertEqual(reads[1][1:], (0, SLVERR))
        self.assertEqual(reads[2][1:], (written_word(b, model, 6, 300, freeze + 2), OKAY))
        self.assertEqual(reads_of(model, SPY_ADDRESS)[0][1], 6 << 12 | 300)

        # while frozen rvalid rises at the second axi edge after the handshake, and otherwise at the first
        for j, _, resp in reads:
            answered = j if resp == SLVERR else j + 1
            self.assertEqual((model.axi_out[answered - 1].rvalid, model.axi_out[answered].rvalid), (0, 1))
            self.assertEqual(model.axi_out[j].arready, 0)

    def test_release_waits_for_a_read(self):
        # the release performed at the read's handshake A, one axi edge after it and one before it
        for lead, wait, okay in ((1, 3, 1), (0, 3, 1), (2, -1, 0)):
            b = spy_case(f"spy_wait_{lead}")
            b.spy_control(1)
            t = b.axi_now()
            b.write(SPY_ADDRESS, 2 << 12 | 99, t)
            b.write(SPY_CONTROL, 0, t + 6 - lead)
            b.read(SPY_DATA, t + 6)
            b.traffic(20)
            model = b.finish()
            handshake, value, resp = reads_of(model, SPY_DATA)[0]
            release = [e[1] for e in model.events if e[0] == "spy_release"]
            self.assertEqual(release, [2 * handshake + wait])
            self.assertIn((release[0] + 1) // 2, rises(model, "bvalid"))
            if okay:
                self.assertEqual((value, resp), (written_word(b, model, 2, 99, release[0]), OKAY))
            else:
                self.assertEqual((value, resp), (0, SLVERR))
            if lead == 1:
                faulty = PzrModel(faults=["spy_release_in_flight"]).run(b.cycles, b.writes, b.reads)
                self.assertEqual([e[1] for e in faulty.events if e[0] == "spy_release"], [2 * handshake + 1])

    def test_freeze_while_frozen_does_not_wait(self):
        b = spy_case("spy_no_wait")
        b.spy_control(1)
        t = b.axi_now()
        b.write(SPY_CONTROL, 1, t + 5)
        b.read(SPY_DATA, t + 6)
        b.traffic(20)
        model = b.finish()
        handshake = reads_of(model, SPY_DATA)[0][0]
        self.assertEqual([(e[1], e[2]) for e in model.events if e[0] == "spy"][-1], (2 * handshake + 1, OKAY))
        self.assertIn(handshake + 1, rises(model, "bvalid"))
        faulty = PzrModel(faults=["spy_freeze_waits"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual([e[1] for e in faulty.events if e[0] == "spy"][-1], 2 * handshake + 3)

    def test_address_write_at_a_read(self):
        b = spy_case("spy_held")
        b.spy_control(1)
        t = b.axi_now()
        b.write(SPY_ADDRESS, 1 << 12 | 10, t)
        b.write(SPY_ADDRESS, 3 << 12 | 20, t + 4)
        b.read(SPY_DATA, t + 5)
        b.read(SPY_DATA, t + 8)
        b.traffic(20)
        model = b.finish()
        first, second = reads_of(model, SPY_DATA)
        # the second write would be performed at the first read's handshake, and waits one edge
        self.assertEqual(performed(model, SPY_ADDRESS)[1], first[0] + 1)
        end = [e[1] for e in model.events if e[0] == "spy_freeze"][0] + 2
        self.assertEqual(first[1], written_word(b, model, 1, 10, end))
        self.assertEqual(second[1], written_word(b, model, 3, 20, end))
        faulty = PzrModel(faults=["spy_address_at_read"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual(reads_of(faulty, SPY_DATA)[0][1], second[1])

    def test_invalid_crossings_and_fill(self):
        # U0 two edges after a boundary edge, so that a fill restarted at the release would start at U0 - 1
        for delay in (0, 5):
            b = spy_case(f"spy_fill_{delay}", delay)
            b.spy_control(1)
            b.traffic(10)
            u = b.spy_control(0, b.number_edge(0))
            b.traffic(delay + 12)
            model = b.finish()
            self.assertEqual([e[1] for e in model.events if e[0] == "refill"], [u + 4])
            check = gen_cases.expect_freeze_window([delay])
            check(model)
            for fault in ("spy_no_refill", "spy_refill_at_release", "spy_no_invalid"):
                faulty = PzrModel(faults=[fault]).run(b.cycles, b.writes, b.reads)
                with self.assertRaises(RuntimeError, msg=fault):
                    check(faulty)

    def test_filled_of_a_crossing_cut_by_the_freeze(self):
        # F0 takes word 2 of the crossing read at f, or word 1 of the one read at f + 1; as after T0 of a run,
        # STATUS.filled reads 1 for that crossing and 0 for the next, whose word 0 the spy took
        # a read at axi edge j sees the register after core edge 2j - 1, so two reads see f + 2 and f + 6 or f + 4
        # and f + 8
        for number, k, expected in ((1, 3, [1, 0]), (1, 4, [0, 0]), (0, 3, [1, 0]), (0, 4, [1, 0])):
            b = spy_case(f"spy_filled_{number}_{k}")
            t = b.number_edge(number)
            b.write(SPY_CONTROL, 1, t)
            b.read(gen_cases.STATUS, t + k)
            b.read(gen_cases.STATUS, t + k + 2)
            b.traffic(20)
            model = b.finish()
            self.assertEqual([e[1] for e in model.events if e[0] == "spy_freeze"], [2 * t + 3])
            reads = reads_of(model, gen_cases.STATUS)
            self.assertEqual([j for j, _, _ in reads], [t + k, t + k + 2])
            self.assertEqual([value >> 2 & 1 for _, value, _ in reads], expected, (number, k))
            self.assertEqual([value & 3 for _, value, _ in reads], [2, 2])

            # the reading in which any word lost to the spy clears it
            other = PzrModel(faults=["spy_filled_any_word"]).run(b.cycles, b.writes, b.reads)
            self.assertEqual([value >> 2 & 1 for _, value, _ in reads_of(other, gen_cases.STATUS)], [0, 0])

    def test_memory_test_and_spy(self):
        b = spy_case("spy_bist")
        b.spy_control(1)
        b.write(gen_cases.BIST_CONTROL, 1)
        b.traffic(10)
        b.peek([(bank, 3 * bank + 1) for bank in range(LINKS)])
        b.spy_control(0)
        start = b.run_test()
        done = start + BIST_DONE
        b.write(SPY_CONTROL, 1, (start + 100) // 2)
        b.write(SPY_CONTROL, 1, (done - 3) // 2)
        b.read_at(gen_cases.BIST_STATUS, done)
        b.until(done + 20)
        model = b.finish()
        self.assertTrue(all(e[4] for e in model.events if e[0] == "spy_data"))
        self.assertEqual([e[2] for e in model.events if e[0] == "start"], [SLVERR, OKAY])
        self.assertEqual([e[1] for e in model.events if e[0] == "bist_start"], [start])
        answers = [(e[1], e[2], e[3]) for e in model.events if e[0] == "spy"]
        self.assertEqual(answers[2:], [(2 * ((start + 100) // 2 + 1) + 1, SLVERR, 1), (done, SLVERR, 1)])
        self.assertEqual(reads_of(model, gen_cases.BIST_STATUS)[-1][1], 2)

        # a spy read that armed the comparison would leave a fail bit for the run to find
        faulty = PzrModel(faults=["spy_arms_comparison"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual(reads_of(faulty, gen_cases.BIST_STATUS)[-1][1] & 0xFF04, 0xFF04)
        for fault in ("spy_start_when_frozen", "spy_freeze_when_busy"):
            faulty = PzrModel(faults=[fault]).run(b.cycles, b.writes, b.reads)
            self.assertNotEqual([e[2] for e in faulty.events if e[0] in ("start", "spy")],
                                [e[2] for e in model.events if e[0] in ("start", "spy")])

    def test_core_reset(self):
        b = spy_case("spy_core_reset")
        b.spy_control(1)
        t = b.axi_now()
        b.write(SPY_CONTROL, 1, t)
        b.until(2 * t + 2)
        first = 2 * t + 2
        b.core_reset(first, 6)
        b.traffic(4)
        b.read(SPY_CONTROL, b.axi_now())
        b.read(SPY_DATA, b.axi_now())
        b.traffic(10)
        model = b.finish()
        # the request performed at the edge that samples the reset is seen in reset, and the freeze ends
        self.assertEqual([(e[2], e[3]) for e in model.events if e[0] == "spy"], [(OKAY, 1), (SLVERR, 1)])
        self.assertEqual([e[1] for e in model.events if e[0] == "spy_reset"], [first + 1])
        self.assertEqual(model.ports[first + 1][0], None)
        self.assertEqual(model.ports[first + 2], (0, 256))
        self.assertEqual([r[1:] for r in reads_of(model, SPY_CONTROL)], [(0, OKAY)])
        self.assertEqual([r[1:] for r in reads_of(model, SPY_DATA)], [(0, SLVERR)])

        # a request whose address came before the reset and whose data came after it
        b = spy_case("spy_disarmed")
        t = b.axi_now()
        b.write(SPY_CONTROL, 1, t, w=6)
        b.until(2 * t + 4)
        b.core_reset(2 * t + 4, 4)
        b.traffic(10)
        model = b.finish()
        self.assertEqual([e for e in model.events if e[0] == "spy"], [])
        self.assertEqual([e[2] for e in model.events if e[0] == "spy_resp"], [SLVERR])
        faulty = PzrModel(faults=["spy_unarmed"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual([e[2] for e in faulty.events if e[0] == "spy_resp"], [OKAY])

    def test_one_cycle_core_reset(self):
        b = spy_case("spy_one_cycle_reset")
        t = b.axi_now(1)
        b.write(SPY_CONTROL, 1, t, w=6)
        b.core_reset(2 * t + 2, 1)
        b.traffic(10)
        b.read(SPY_CONTROL)
        first = b.now() + b.now() % 2
        b.until(first)
        b.core_reset(first, 1)
        b.write(SPY_CONTROL, 1, first // 2 + 1)
        b.traffic(10)
        b.read(SPY_CONTROL)
        b.traffic(6)
        model = b.finish()
        self.assertEqual([e[2] for e in model.events if e[0] == "spy_resp"], [SLVERR, OKAY])
        self.assertEqual([e[1] for e in model.events if e[0] == "spy_freeze"], [2 * (first // 2 + 2) + 1])
        self.assertEqual([r[1] & 1 for r in reads_of(model, SPY_CONTROL)], [0, 1])
        faulty = PzrModel(faults=["short_reset_armed"]).run(b.cycles, b.writes, b.reads)
        self.assertEqual([e[2] for e in faulty.events if e[0] == "spy_resp"], [OKAY, OKAY])

    def test_axi_reset(self):
        b = spy_case("spy_axi_reset")
        b.spy_control(1)
        b.write(SPY_ADDRESS, 4 << 12 | 44)
        b.traffic(6)
        j = b.axi_now(1)
        b.axi_reset(j, 3)
        for addr in (SPY_CONTROL, SPY_ADDRESS, SPY_DATA):
            b.read(addr, j + 3)
        b.traffic(10)
        model = b.finish()
        control, address, data = (reads_of(model, addr)[0] for addr in (SPY_CONTROL, SPY_ADDRESS, SPY_DATA))
        end = [e[1] for e in model.events if e[0] == "spy_freeze"][0] + 2
        self.assertEqual((control[1] & 1, address[1]), (1, 0))
        self.assertEqual(data[1:], (written_word(b, model, 0, 0, end), OKAY))
        for fault in ("spy_axi_reset_release", "spy_address_kept_axi_reset"):
            faulty = PzrModel(faults=[fault]).run(b.cycles, b.writes, b.reads)
            self.assertNotEqual(reads_of(faulty, SPY_DATA), reads_of(model, SPY_DATA))

    def test_unwritten_word(self):
        b = start_case("spy_unwritten")
        b.spy_control(1)
        t = b.axi_now()
        b.write(SPY_ADDRESS, 400, t)
        b.read(SPY_DATA, t + 3)
        b.traffic(10)
        with self.assertRaises(RuntimeError):
            b.finish()


class Findings(unittest.TestCase):
    """each serious finding's run must fail against a model with the finding's fault"""

    def differs(self, run, fault):
        b = gen_cases.build(run)
        good = b.model
        bad = PzrModel(faults=[fault], bank_faults=b.bank_faults).run(b.cycles, b.writes, b.reads)

        def outputs(model):
            return [(s.awready, s.wready, s.bvalid, s.bvalid and s.bresp, s.arready, s.rvalid, s.rvalid and s.rdata)
                    for s in model.axi_out]
        return good.trig != bad.trig or outputs(good) != outputs(bad)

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

    def test_fill_restart_after_a_run(self):
        for run in ("bist_clean", "bist_clean_delay"):
            self.assertTrue(self.differs(run, "no_refill"))

    def test_start_while_busy(self):
        self.assertTrue(self.differs("bist_start", "restart_when_busy"))

    def test_b5_start_at_a_core_reset(self):
        self.assertTrue(self.differs("bist_reset", "start_in_reset_okay"))

    def test_result_through_an_axi_reset(self):
        self.assertTrue(self.differs("bist_axi_reset", "axi_reset_clears_result"))

    def test_p1_spy_edges(self):
        self.assertTrue(self.differs("spy_read", "spy_pointer_early"))
        for fault in ("spy_refill_at_release", "spy_no_refill", "spy_no_invalid", "spy_filled_any_word"):
            self.assertTrue(self.differs("spy_release", fault))

    def test_p2_spy_comparison(self):
        self.assertTrue(self.differs("spy_bist", "spy_arms_comparison"))

    def test_p3_release_during_a_read(self):
        for fault in ("spy_release_in_flight", "spy_data_frozen_once"):
            self.assertTrue(self.differs("spy_edge", fault))

    def test_p7_spy_control_in_a_core_reset(self):
        for fault in ("spy_reset_release_okay", "spy_unarmed"):
            self.assertTrue(self.differs("spy_reset", fault))

    def test_spy_rules(self):
        for run, fault in (("spy_read", "spy_port_a_writes"), ("spy_edge", "spy_address_at_read"),
                           ("spy_edge", "spy_number_unsynced"), ("spy_edge", "spy_number_at_sync"),
                           ("spy_edge", "spy_freeze_waits"),
                           ("spy_bist", "spy_start_when_frozen"),
                           ("spy_bist", "spy_freeze_when_busy"), ("spy_reset", "spy_axi_reset_release"),
                           ("spy_reset", "spy_address_kept_axi_reset")):
            self.assertTrue(self.differs(run, fault), fault)

    def test_one_cycle_resets(self):
        for run in ("start_short_reset", "spy_short_reset"):
            self.assertTrue(self.differs(run, "short_reset_armed"), run)
        self.assertTrue(self.differs("axi_short_reset", "late_valids_axi_reset"))

    def test_b4_bist_reset_keeps_the_ports_apart(self):
        b = gen_cases.build("bist_reset")
        bad = PzrModel(faults=["read_address_unreset"], bank_faults=b.bank_faults).run(b.cycles, b.writes, b.reads)
        self.assertEqual(len([n for n, (a, r) in enumerate(bad.ports) if a is not None and a == r]), 1)


if __name__ == "__main__":
    unittest.main()
