import functools
import itertools

from pzr_model import (
    STRIPS, Slot, assemble_word, decide, find_peaks, kept_permutations, list_clip, pair_planes, select_peaks,
)

KEY_NONE = 2047


def pick_more(make, bins_of, covered, budget, patience):
    """keep the candidates that reach bins not yet covered"""
    picked = []
    misses = 0
    while len(picked) < budget and misses < patience:
        candidate = make()
        new = bins_of(candidate) - covered
        if new:
            picked.append(candidate)
            covered |= new
            misses = 0
        else:
            misses += 1
    return picked


def planes_word(xs, ys, cfg, slots):
    ambiguity, cores = pair_planes(xs, ys, slots, cfg.tolerance, cfg.margin, cfg.core_cut)
    return assemble_word(ambiguity, cores, list_clip(xs, ys))


# peak tests

def toggled_list(energies, threshold, peak_cut, slots, strip):
    """selected slots with the peak decision of one strip inverted"""
    peaks = find_peaks(energies, threshold, peak_cut)
    kept = [p for p in peaks if p.strip != strip]
    if len(kept) == len(peaks):
        e = [0] + list(energies) + [0]
        e3u = e[strip] + e[strip + 1] + e[strip + 2]
        kept.append(Slot(1, min(e3u, 511), int(e3u > 511), strip))
    return select_peaks(kept, slots)


def peak_bins(x, y, cfg, slots):
    """operand bits of every peak comparison whose flip changes the trigger word"""
    lists = [select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots),
             select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)]
    word = planes_word(lists[0], lists[1], cfg, slots)
    bins = set()
    for plane, energies, thr in ((0, x, cfg.thr_x), (1, y, cfg.thr_y)):
        e = [0] + list(energies) + [0]
        for s in range(STRIPS):
            left, mid, right = e[s], e[s + 1], e[s + 2]
            e3 = min(left + mid + right, 511)
            operands = (
                ("thr", 0, thr, 8, lambda v: mid > v),
                ("mid_thr", 0, mid, 8, lambda v: v > thr),
                ("left", 1, left, 8, lambda v: mid > v),
                ("mid_left", 1, mid, 8, lambda v: v > left),
                ("right", 2, right, 8, lambda v: mid >= v),
                ("mid_right", 2, mid, 8, lambda v: v >= right),
                ("e3", 3, e3, 9, lambda v: v >= cfg.peak_cut),
                ("cut", 3, cfg.peak_cut, 9, lambda v: e3 >= v),
            )
            conds = [mid > thr, mid > left, mid >= right, e3 >= cfg.peak_cut]
            false = conds.count(False)
            if false >= 2:
                continue
            peak = false == 0
            observed = None
            for name, cond, value, width, test in operands:
                if not peak and conds[cond]:
                    continue
                for k in range(width):
                    if test(value ^ (1 << k)) == conds[cond]:
                        continue
                    if observed is None:
                        other = toggled_list(energies, thr, cfg.peak_cut, slots, s)
                        pair = (other, lists[1]) if plane == 0 else (lists[0], other)
                        observed = planes_word(pair[0], pair[1], cfg, slots) != word
                    if not observed:
                        break
                    # neighbour operands cross group edges, so they are binned by strip, the rest by place in group
                    place = s if name in ("left", "right", "mid_left", "mid_right") else s % 16
                    bins.add((plane, place, name, k, value >> k & 1))
    return bins


def peak_shapes(rng, cfg, shapes=2):
    """near-plateau shapes, neighbours a few LSB apart, some at the threshold or the energy cut"""
    planes = []
    for thr in (cfg.thr_x, cfg.thr_y):
        plane = [0] * STRIPS
        strips = []
        while len(strips) < shapes:
            s = rng.randrange(STRIPS)
            if all(abs(s - t) >= 5 for t in strips):
                strips.append(s)
        for s in strips:
            mode = rng.random()
            if mode < 0.35:
                mid = thr + rng.randint(-2, 3)
            elif mode < 0.55:
                mid = cfg.peak_cut // 3 + rng.randint(-3, 3)
            else:
                mid = rng.randint(1, 255)
            mid = min(255, max(0, mid))
            left = mid + rng.choice([-4, -2, -1, -1, 0, 0, 1, 2]) if rng.random() < 0.85 else rng.randint(0, mid)
            right = mid + rng.choice([-3, -1, 0, 0, 0, 1, 2]) if rng.random() < 0.85 else rng.randint(0, mid)
            if rng.random() < 0.2:
                # a single flipped bit of the centre
                right = mid ^ (1 << rng.randrange(8))
            for strip, value in ((s - 1, left), (s, mid), (s + 1, right)):
                if 0 <= strip < STRIPS:
                    plane[strip] = min(255, max(0, value))
        planes.append(plane)
    return planes[0], planes[1]


# assignment search

def ranking(xs, ys, slots):
    nx = sum(s.present for s in xs)
    ny = sum(s.present for s in ys)
    perms = list(itertools.permutations(range(slots)))
    mism = [[abs(xs[i].e3 - ys[j].e3) for j in range(slots)] for i in range(slots)]
    sums = [sum(mism[i][p[i]] for i in range(slots)) for p in perms]
    kept = kept_permutations(nx, ny, slots)
    order = sorted(kept, key=lambda k: (sums[k], k))
    return perms, sums, order, nx, ny, mism


def search_bins(x, y, cfg, slots):
    """positions of the best and second-best assignment, where the word depends on both"""
    xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots)
    ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)
    perms, sums, order, nx, ny, mism = ranking(xs, ys, slots)
    if len(order) < 2:
        return set()
    best, second = order[0], order[1]

    def word(p, s1, s2):
        ambiguity, cores = decide(xs, ys, perms[p], s1, s2, nx, ny, mism, cfg.tolerance, cfg.margin, cfg.core_cut)
        return assemble_word(ambiguity, cores, 0)

    real = word(best, sums[best], sums[second])
    third = sums[order[2]] if len(order) > 2 else None

    # a lost or wrong search result shows only through the flag or the cores
    kinds = set()
    if word(best, sums[best], third) != real:
        kinds.add("third")
    if word(best, sums[best], sums[best]) != real:
        kinds.add("tie")
    if word(best, sums[best], KEY_NONE) != real:
        kinds.add("none")
    if word(best, 0, sums[best]) != real:
        kinds.add("zero")
    if sums[best] and real >> 45 & 1:
        kinds.add("set")
    if word(second, sums[second], sums[best]) != real:
        kinds.add("swap")
    bins = set()
    groups = (len(perms) + 7) // 8
    results = []
    for g in range(groups):
        inside = [k for k in order if k // 8 == g]
        results.append((sums[inside[0]] if inside else KEY_NONE, g))
        results.append((sums[inside[1]] if len(inside) > 1 else KEY_NONE, groups + g))
        if len(inside) > 1:
            bins |= {("group", g, inside[0] % 8, inside[1] % 8, kind) for kind in kinds}
    bins |= {("second", second, kind) for kind in kinds}
    final = tuple(position for _, position in sorted(results))
    bins |= {("final", final, kind) for kind in kinds}
    return bins


def tie_bins(x, y, cfg, slots):
    """first assignment of each group of eight that ties the identity and gives other cores, by peak counts"""
    xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots)
    ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)
    perms, sums, order, nx, ny, mism = ranking(xs, ys, slots)
    if len(order) < 2:
        return set()
    best, second = order[0], order[1]

    def cores(p):
        return decide(xs, ys, perms[p], sums[best], sums[second], nx, ny, mism, cfg.tolerance, cfg.margin,
                      cfg.core_cut)[1]

    bins = set()
    for g in range((len(perms) + 7) // 8):
        tied = [k for k in order[1:] if k // 8 == g and sums[k] == sums[best]]
        if tied and assemble_word(0, cores(tied[0]), 0) != assemble_word(0, cores(best), 0):
            bins.add(("tie", g, tied[0] % 8, nx, ny))
    return bins


def near_equal(rng, slots):
    """one to four peaks per plane, energies drawn from a few close values so that sums tie"""
    base = rng.randint(20, 230)
    spread = rng.choice([0, 1, 2, 3, 5, 8, 12, 20, 40, 100])
    pool = [min(255, max(13, base + rng.randint(-spread, spread))) for _ in range(3)]
    planes = []
    for _ in range(2):
        count = rng.choice([1, 2, 3, 3, 4, 4, 4, 4][:8 if slots == 4 else 5])
        energies = [rng.choice(pool) if rng.random() < 0.5 else min(255, max(13, base + rng.randint(-spread, spread)))
                    for _ in range(count)]
        strips = sorted(rng.sample(range(1, STRIPS - 1, 3), count))
        plane = [0] * STRIPS
        for strip, energy in zip(strips, energies):
            plane[strip] = energy
        planes.append(plane)
    return planes[0], planes[1]


# core strips

def core_bins(x, y, cfg, slots):
    """every bit of the strips and spacings of the two leading cores, by slot"""
    xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots)
    ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)
    perms, sums, order, nx, ny, mism = ranking(xs, ys, slots)
    p = perms[order[0]]
    ambiguity = 0
    cores = []
    for i in range(slots):
        j = p[i]
        if i < nx and j < ny and mism[i][j] <= cfg.tolerance and xs[i].e3 + ys[j].e3 >= cfg.core_cut:
            cores.append([xs[i].e3 + ys[j].e3, xs[i].strip, ys[j].strip, i, j])
    cores.sort(key=lambda c: (-c[0], c[1]))
    real = assemble_word(ambiguity, [tuple(c[:3]) for c in cores], 0)
    bins = set()
    for role, core in zip(("lead", "second"), cores[:2]):
        for field, name in ((1, "x"), (2, "y")):
            for k in range(6):
                changed = [list(c) for c in cores]
                changed[cores.index(core)][field] ^= 1 << k
                if assemble_word(ambiguity, [tuple(c[:3]) for c in changed], 0) != real:
                    bins.add((role, name, core[3], core[4] if name == "y" else 0, k, core[field] >> k & 1))
    if len(cores) >= 2:
        for k in range(6):
            bins.add(("dx", k, abs(cores[0][1] - cores[1][1]) >> k & 1))
            bins.add(("dy", k, abs(cores[0][2] - cores[1][2]) >> k & 1))
    return bins


def scattered(rng, slots):
    planes = []
    for _ in range(2):
        count = rng.randint(1, slots)
        strips = []
        while len(strips) < count:
            s = rng.randrange(STRIPS)
            if all(abs(s - t) >= 2 for t in strips):
                strips.append(s)
        plane = [0] * STRIPS
        for s in strips:
            plane[s] = rng.randint(13, 255)
        planes.append(plane)
    return planes[0], planes[1]


# single faults of the search and of the core order

@functools.lru_cache(maxsize=None)
def search_faults(count):
    """one beaten bit stuck where its row reads it, one flag stuck, or one row's seen_one cleared after a step"""
    faults = []
    for a in range(count):
        for b in range(count):
            for value in (0, 1):
                if a != b or value:
                    faults.append(("beaten", a, b, value))
            faults.append(("clear", a, b))
        for value in (0, 1):
            faults.append(("first", a, value))
            faults.append(("second", a, value))
    return faults


def beaten_rows(keys):
    """row a holds the entries ranked ahead of entry a, ties to the lower position"""
    return [[b != a and (keys[b] <= keys[a] if b < a else keys[b] < keys[a]) for b in range(len(keys))]
            for a in range(len(keys))]


def row_flags(row, fault=None):
    kind = fault[0] if fault else None
    one = two = False
    for b, bit in enumerate(row):
        if kind == "beaten" and fault[2] == b:
            bit = bool(fault[3])
        two = two or (one and bit)
        one = one or bit
        if kind == "clear" and fault[2] == b:
            one = False
    first, second = not one, one and not two
    if kind == "first":
        first = bool(fault[2])
    elif kind == "second":
        second = bool(fault[2])
    return first, second


def pick_flags(keys, indices, flags):
    best_key = best_index = second_key = 0
    for key, index, (first, second) in zip(keys, indices, flags):
        if first:
            best_key |= key
            best_index |= index
        if second:
            second_key |= key
    return best_key, best_index, second_key


def best_second(keys, indices, fault=None):
    flags = [row_flags(row, fault if fault and fault[1] == a else None) for a, row in enumerate(beaten_rows(keys))]
    return pick_flags(keys, indices, flags)


class GroupedSearch:
    """the RTL's search over one crossing's kept sums: groups of eight, then a pick over their results"""

    def __init__(self, keys):
        self.groups = (len(keys) + 7) // 8
        padded = list(keys) + [KEY_NONE] * (8 * self.groups - len(keys))
        self.keys = [padded[8 * g:8 * g + 8] for g in range(self.groups)]
        self.rows = [beaten_rows(k) for k in self.keys]
        self.flags = [[row_flags(row) for row in rows] for rows in self.rows]
        self.results = [pick_flags(k, range(8), f) for k, f in zip(self.keys, self.flags)]
        self.final = self.final_inputs(self.results)
        self.final_rows = beaten_rows(self.final[0])
        self.final_flags = [row_flags(row) for row in self.final_rows]
        self.found = pick_flags(*self.final, self.final_flags)

    def final_inputs(self, results):
        keys = [r[0] for r in results] + [r[2] for r in results]
        indices = [(g << 3 if self.groups > 1 else 0) | r[1] for g, r in enumerate(results)] + [0] * self.groups
        return keys, indices

    def faulty(self, where, fault):
        """best sum, best index and second sum with the fault in group where, or in the final pick"""
        a = fault[1]
        rows, flags = (self.final_rows, self.final_flags) if where == "final" else (self.rows[where], self.flags[where])
        changed = row_flags(rows[a], fault)
        if changed == flags[a]:
            return self.found
        flags = list(flags)
        flags[a] = changed
        if where == "final":
            return pick_flags(*self.final, flags)
        results = list(self.results)
        results[where] = pick_flags(self.keys[where], range(8), flags)
        return best_second(*self.final_inputs(results))


def pairing_word(xs, ys, cfg, found, slots, flip=None):
    """the word from a search result as the RTL forms it, with one bit of the core order key inverted"""
    best_sum, best_index, second_sum = found
    perms = list(itertools.permutations(range(slots)))
    perm = perms[best_index] if best_index < len(perms) else (0,) * slots
    nx = sum(s.present for s in xs)
    ny = sum(s.present for s in ys)
    core = []
    energy = []
    y_strip = []
    for i in range(slots):
        j = perm[i]
        total = xs[i].e3 + ys[j].e3
        core.append(i < nx and j < ny and abs(xs[i].e3 - ys[j].e3) <= cfg.tolerance and total >= cfg.core_cut)
        energy.append(total)
        y_strip.append(ys[j].strip)
    ambiguous = second_sum != KEY_NONE and (second_sum - best_sum) % 2048 < cfg.margin
    ambiguous = ambiguous and (not cfg.needs_core or any(core))

    # order key {core, energy, ~x strip}
    key = [core[a] << 16 | energy[a] << 6 | (~xs[a].strip & 63) for a in range(slots)]
    if flip:
        key[flip[0]] ^= 1 << flip[1]
    first = []
    second = []
    for a in range(slots):
        rank = sum(key[b] > key[a] if a < b else key[b] >= key[a] for b in range(slots) if b != a)
        first.append(core[a] and rank == 0)
        second.append(core[a] and rank == 1)
    lead = next_energy = lead_x = lead_y = 0
    for a in range(slots):
        if first[a]:
            lead, lead_x, lead_y = energy[a], xs[a].strip, y_strip[a]
        if second[a]:
            next_energy = energy[a]
    dx = dy = 0
    for a in range(slots):
        for b in range(a + 1, slots):
            if (first[a] or second[a]) and (first[b] or second[b]):
                dx = abs(xs[b].strip - xs[a].strip)
                dy = abs(y_strip[b] - y_strip[a])
    count = min(sum(core), 2)
    return (count << 46 | ambiguous << 45 | list_clip(xs, ys) << 44 | dx << 38 | dy << 32 | lead << 22
            | next_energy << 12 | lead_x << 6 | lead_y)


def fault_bins(x, y, cfg, slots):
    """every single fault of the group searches, the final pick and the core order that changes the word"""
    xs = select_peaks(find_peaks(x, cfg.thr_x, cfg.peak_cut), slots)
    ys = select_peaks(find_peaks(y, cfg.thr_y, cfg.peak_cut), slots)
    perms, sums, _, nx, ny, _ = ranking(xs, ys, slots)
    kept = set(kept_permutations(nx, ny, slots))
    search = GroupedSearch([sums[k] if k in kept else KEY_NONE for k in range(len(perms))])
    real = pairing_word(xs, ys, cfg, search.found, slots)
    words = {search.found: real}
    bins = set()
    places = [(g, search_faults(8)) for g in range(search.groups)] + [("final", search_faults(2 * search.groups))]
    for where, faults in places:
        for fault in faults:
            found = search.faulty(where, fault)
            if found not in words:
                words[found] = pairing_word(xs, ys, cfg, found, slots)
            if words[found] != real:
                bins.add((where,) + fault)
    for slot in range(slots):
        for bit in range(17):
            if pairing_word(xs, ys, cfg, search.found, slots, (slot, bit)) != real:
                bins.add(("order", slot, bit))
    return bins


def pooled(rng, slots):
    """peak counts drawn apart, energies from a pool of one to three values, peaks two to six strips apart and
    some three strips wide, so that sums, cores and core energies tie"""
    pool = [rng.randint(13, 255) for _ in range(rng.choice([1, 2, 2, 3]))]
    planes = []
    for _ in range(2):
        count = rng.randint(1, slots)
        wide = rng.random() < 0.3
        gap = rng.choice([4, 5, 6]) if wide else rng.choice([2, 2, 3, 3, 4, 6])
        first = rng.randint(1, STRIPS - 2 - gap * (count - 1))
        plane = [0] * STRIPS
        for k in range(count):
            strip = first + k * gap
            energy = rng.choice(pool)
            plane[strip] = energy
            if wide:
                plane[strip - 1] = rng.randint(0, energy - 1)
                plane[strip + 1] = rng.randint(0, energy)
        planes.append(plane)
    return planes[0], planes[1]
