import argparse
import itertools
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
from directed import search_faults  # noqa: E402
from gen_cases import REACHABLE_FAULT_BINS  # noqa: E402
from pzr_model import kept_permutations  # noqa: E402

SLOTS = 4
GROUP = 8
KEY_NONE = 2047
PERMUTATIONS = list(itertools.permutations(range(SLOTS)))
GROUPS = len(PERMUTATIONS) // GROUP


def peak_lists(nx, ny, sorted_lists):
    lines = ["(set-logic QF_LIA)"]
    for plane, count in (("x", nx), ("y", ny)):
        for slot in range(SLOTS):
            lines.append(f"(declare-const {plane}{slot} Int)")
            if slot < count:
                lines.append(f"(assert (and (>= {plane}{slot} 1) (<= {plane}{slot} 511)))")
            else:
                lines.append(f"(assert (= {plane}{slot} 0))")
        if sorted_lists:
            for slot in range(SLOTS - 1):
                lines.append(f"(assert (>= {plane}{slot} {plane}{slot + 1}))")
    return lines


def sums(nx, ny, sorted_lists):
    lines = peak_lists(nx, ny, sorted_lists)
    kept = set(kept_permutations(nx, ny, SLOTS))
    for index, permutation in enumerate(PERMUTATIONS):
        if index in kept:
            terms = " ".join(f"(ite (>= x{i} y{j}) (- x{i} y{j}) (- y{j} x{i}))" for i, j in enumerate(permutation))
            lines.append(f"(define-fun key{index} () Int (+ {terms}))")
        else:
            lines.append(f"(define-fun key{index} () Int {KEY_NONE})")

    # least and second-least sum of each group, the second as the least of the larger of every pair
    for group in range(GROUPS):
        members = [f"key{GROUP * group + k}" for k in range(GROUP)]
        least(lines, f"best{group}", members)
        least(lines, f"second{group}", [f"(ite (>= {a} {b}) {a} {b})" for a, b in itertools.combinations(members, 2)])
    return lines


def least(lines, name, terms):
    lines.append(f"(define-fun {name}_0 () Int {terms[0]})")
    for step, term in enumerate(terms[1:], 1):
        previous = f"{name}_{step - 1}"
        lines.append(f"(define-fun {name}_{step} () Int (ite (<= {previous} {term}) {previous} {term}))")
    lines.append(f"(define-fun {name} () Int {name}_{len(terms) - 1})")


def ranks(lines, tag, keys, fault=None):
    """first and second flags of every entry, as pzr_best_second forms them"""
    kind = fault[0] if fault else None
    flags = []
    for a, key in enumerate(keys):
        one = two = "false"
        for b, other in enumerate(keys):
            if a == b:
                bit = "false"
            else:
                bit = f"(<= {other} {key})" if b < a else f"(< {other} {key})"
            if kind == "beaten" and fault[1:3] == (a, b):
                bit = "true" if fault[3] else "false"
            lines.append(f"(define-fun {tag}two{a}_{b} () Bool (or {two} (and {one} {bit})))")
            lines.append(f"(define-fun {tag}one{a}_{b} () Bool (or {one} {bit}))")
            one, two = f"{tag}one{a}_{b}", f"{tag}two{a}_{b}"
            if kind == "clear" and fault[1:3] == (a, b):
                one = "false"
        first = f"(not {one})"
        second = f"(and {one} (not {two}))"
        if kind == "first" and fault[1] == a:
            first = "true" if fault[2] else "false"
        if kind == "second" and fault[1] == a:
            second = "true" if fault[2] else "false"
        flags.append((first, second))
    return flags


def any_of(terms):
    return f"(or false {' '.join(terms)})"


def search_query(nx, ny, where, fault, sorted_lists):
    """a condition that every change of the search result by the fault needs"""
    lines = sums(nx, ny, sorted_lists)
    if where == "final":
        keys = [f"best{g}" for g in range(GROUPS)] + [f"second{g}" for g in range(GROUPS)]
    else:
        keys = [f"key{GROUP * where + k}" for k in range(GROUP)]
    real = ranks(lines, "real", keys)
    faulty = ranks(lines, "faulty", keys, fault)
    first_changed = any_of(f"(not (= {r[0]} {f[0]}))" for r, f in zip(real, faulty))
    second_changed = any_of(f"(not (= {r[1]} {f[1]}))" for r, f in zip(real, faulty))

    if where == 0:
        lines.append(f"(assert (or {first_changed} {second_changed}))")
    elif where == "final":
        # an entry that joins the second-best with the sum already there changes nothing
        chosen = " ".join(f"(ite {r[1]} {k} 0)" for r, k in zip(real, keys))
        lines.append(f"(define-fun kept_second () Int (+ 0 {chosen}))")
        lost = f"(and (not {any_of(f[1] for f in faulty)}) (> kept_second 0))"
        other = any_of(f"(and {f[1]} (not {r[1]}) (not (= {k} kept_second)))" for r, f, k in zip(real, faulty, keys))
        lines.append(f"(assert (or {first_changed} {lost} {other}))")
    else:
        # a later group moves the pick only with a result below group 0's second-best sum. a result ORs the sums
        # that its flags select, so it lies below only when no flag is set or a selected sum lies below
        below = [f"(< best{g} second0)" for g in range(1, GROUPS)]
        for column in (0, 1):
            below.append(f"(and (not {any_of(f[column] for f in faulty)}) (> second0 0))")
            below.append(any_of(f"(and {f[column]} (< {k} second0))" for f, k in zip(faulty, keys)))
        lines.append(f"(assert {any_of(below)})")
    return lines


def order_query(nx, ny, slot, bit, sorted_lists):
    """one order key bit inverted moves a core when it turns a comparison of its slot with another, where one of
    the two is a core. the identity is the best assignment"""
    lines = peak_lists(nx, ny, sorted_lists)
    lines += ["(declare-const tolerance Int)", "(declare-const cut Int)",
              "(assert (and (>= tolerance 0) (<= tolerance 511) (>= cut 0) (<= cut 1023)))"]

    # peaks are at least two strips apart, and equal energies go to the lower strip first
    for i in range(SLOTS):
        lines.append(f"(declare-const s{i} Int)")
        lines.append(f"(assert (and (>= s{i} 0) (<= s{i} 47)))" if i < nx else f"(assert (= s{i} 0))")
    for i, j in itertools.combinations(range(nx), 2):
        lines.append(f"(assert (or (>= (- s{i} s{j}) 2) (>= (- s{j} s{i}) 2)))")
        lines.append(f"(assert (=> (= x{i} x{j}) (< s{i} s{j})))")

    for i in range(SLOTS):
        present = "true" if i < min(nx, ny) else "false"
        lines.append(f"(define-fun core{i} () Bool (and {present} (<= (ite (>= x{i} y{i}) (- x{i} y{i}) (- y{i} x{i})) "
                     f"tolerance) (>= (+ x{i} y{i}) cut)))")
        lines.append(f"(define-fun order{i} () Int (+ (ite core{i} 65536 0) (* 64 (+ x{i} y{i})) (- 63 s{i})))")
    lines.append(f"(define-fun inverted () Int (ite (= (mod (div order{slot} {1 << bit}) 2) 1) "
                 f"(- order{slot} {1 << bit}) (+ order{slot} {1 << bit})))")
    turned = []
    for other in range(SLOTS):
        if other == slot:
            continue
        low, high = sorted((slot, other))
        real = f"(> order{high} order{low})"
        faulty = f"(> {'inverted' if high == slot else f'order{high}'} {'inverted' if low == slot else f'order{low}'})"
        turned.append(f"(and (or core{slot} core{other}) (not (= {real} {faulty})))")
    lines.append(f"(assert {any_of(turned)})")
    return lines


def identity_query(nx, ny, sorted_lists):
    lines = sums(nx, ny, sorted_lists)
    lines.append(f"(assert {any_of(f'(< key{k} key0)' for k in range(1, len(PERMUTATIONS)))})")
    return lines


def solve(lines):
    result = subprocess.run(["z3", "-in", "-T:120"], input="\n".join(lines + ["(check-sat)"]), capture_output=True,
                            text=True)
    return result.stdout.strip().split("\n")[0]


def never(query, sorted_lists):
    """unsat for every pair of peak counts, else the first other answer"""
    for nx in range(SLOTS + 1):
        for ny in range(SLOTS + 1):
            answer = solve(query(nx, ny, sorted_lists))
            if answer != "unsat":
                return answer
    return "unsat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unsorted", action="store_true", help="drop the sorted order of the peak lists")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--list", action="store_true", help="print every bin that no crossing can change")
    args = parser.parse_args()
    sorted_lists = not args.unsorted

    identity = never(identity_query, sorted_lists)
    print(f"a kept sum below the identity's: {identity}")

    bins = [(where,) + fault for where in range(GROUPS) for fault in search_faults(GROUP)]
    bins += [("final",) + fault for fault in search_faults(2 * GROUPS)]
    bins += [("order", slot, bit) for slot in range(SLOTS) for bit in range(17)]

    def check(one):
        if one[0] == "order":
            return never(lambda nx, ny, s: order_query(nx, ny, one[1], one[2], s), sorted_lists)
        return never(lambda nx, ny, s: search_query(nx, ny, one[0], one[1:], s), sorted_lists)

    with ThreadPoolExecutor(args.jobs) as pool:
        answers = dict(zip(bins, pool.map(check, bins)))
    undecided = [one for one, answer in answers.items() if answer not in ("sat", "unsat")]
    unreachable = [one for one, answer in answers.items() if answer == "unsat"]
    for place in [str(g) for g in range(GROUPS)] + ["final", "order"]:
        inside = [one for one in bins if str(one[0]) == place]
        print(f"{place}: {sum(one in unreachable for one in inside)} of {len(inside)} bins no crossing can change")
    if args.list:
        for one in unreachable:
            print(" ".join(str(field) for field in one))
    if undecided:
        print(f"undecided: {undecided}")
        return 1
    expected = len(bins) - REACHABLE_FAULT_BINS
    print(f"{len(unreachable)} of {len(bins)} bins unreachable, {REACHABLE_FAULT_BINS} reached by search_order")
    if len(unreachable) != expected:
        print(f"the run and this check leave {expected - len(unreachable)} bins unexplained")
        return 1
    return 0 if identity == "unsat" else 1


if __name__ == "__main__":
    sys.exit(main())
