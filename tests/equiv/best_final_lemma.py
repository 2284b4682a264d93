"""The fact behind the survivor of pzr_best_second in u_best_final, checked by an SMT solver.

The mutant clears seen_one of the last entry (group 2's second-best sum) after its third comparison, which changes the
final pick only when group 2's second-best sum lies below the second-best sums of groups 0 and 1. With both peak lists
sorted from the highest energy down and absent slots at 0, as peak selection sends them, that never happens: every
count of peaks gives unsat. Without the sorted order the same query is sat, which shows that the query can fail.
"""

import argparse
import itertools
import os
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
from pzr_model import kept_permutations  # noqa: E402

SLOTS = 4
GROUP = 8
KEY_NONE = 2047


def query(nx, ny, sorted_lists):
    permutations = list(itertools.permutations(range(SLOTS)))
    kept = set(kept_permutations(nx, ny, SLOTS))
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

    def mismatch(i, j):
        return f"(ite (>= x{i} y{j}) (- x{i} y{j}) (- y{j} x{i}))"

    for index, permutation in enumerate(permutations):
        if index in kept:
            total = "(+ " + " ".join(mismatch(i, permutation[i]) for i in range(SLOTS)) + ")"
        else:
            total = str(KEY_NONE)
        lines.append(f"(define-fun sum{index} () Int {total})")

    # second-best sum of a group: the least of the larger of every pair
    groups = len(permutations) // GROUP
    for group in range(groups):
        members = [f"sum{GROUP * group + k}" for k in range(GROUP)]
        larger = [f"(ite (>= {a} {b}) {a} {b})" for a, b in itertools.combinations(members, 2)]
        lines.append(f"(define-fun least{group}_0 () Int {larger[0]})")
        for step, term in enumerate(larger[1:], 1):
            previous = f"least{group}_{step - 1}"
            lines.append(f"(define-fun least{group}_{step} () Int (ite (<= {previous} {term}) {previous} {term}))")
        lines.append(f"(define-fun second{group} () Int least{group}_{len(larger) - 1})")
    lines.append("(assert (and (< second2 second0) (< second2 second1)))")
    lines.append("(check-sat)")
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(lines), capture_output=True, text=True)
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unsorted", action="store_true", help="drop the sorted order of the peak lists")
    args = parser.parse_args()
    answers = {}
    for nx in range(SLOTS + 1):
        for ny in range(SLOTS + 1):
            answers[nx, ny] = query(nx, ny, not args.unsorted)
            print(f"{nx} x {ny} peaks: {answers[nx, ny]}", flush=True)
    unknown = [key for key, answer in answers.items() if answer not in ("sat", "unsat")]
    if unknown:
        print(f"undecided or failed for {unknown}")
        return 1
    found = [key for key, answer in answers.items() if answer == "sat"]
    if found:
        print(f"group 2's second-best sum can lie below both others' for {found}")
        return 1
    print("group 2's second-best sum never lies below both others' second-best sums")
    return 0


if __name__ == "__main__":
    sys.exit(main())
