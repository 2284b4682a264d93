#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The axi protocol case changed its register accesses with the link mask (release 2.0), and its writes of MARGIN
# bit 11 (needs_core, release 2.1) take the flag from three words of core count 0. The lock holds its files as
# released in 2.1, so this comparison leaves it out.
LEFT_OUT = {"axi_protocol"}


def records(path):
    with open(path) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


def describe(file, index):
    if file == "trig.hex":
        return f"core edge {index}"
    return f"valid trigger word {index}"


def compare(name, file, reference, regenerated):
    old_path = os.path.join(reference, name, file)
    new_path = os.path.join(regenerated, name, file)
    missing = [path for path in (old_path, new_path) if not os.path.isfile(path)]
    if missing:
        return [f"{name}/{file}: missing {path}" for path in missing]
    old = records(old_path)
    new = records(new_path)
    if not old:
        return [f"{name}/{file}: no records in {old_path}"]
    faults = []
    for index, (before, after) in enumerate(zip(old, new)):
        if before != after:
            faults.append(f"{name}/{file}: {describe(file, index)} is {after}, {before} in the release")
    if len(old) != len(new):
        faults.append(f"{name}/{file}: {len(new)} records, {len(old)} in the release")
    return faults


def main():
    parser = argparse.ArgumentParser(
        description="compare the trigger words of regenerated cases with those of the committed cases")
    parser.add_argument("cases", help="folder of the regenerated cases")
    parser.add_argument("--reference", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the committed cases (default tests/cases)")
    args = parser.parse_args()

    if not os.path.isdir(args.cases):
        print(f"FAIL no folder {args.cases}")
        return 1
    # The cases are those of the reference folder, so cases added since the release (those of the memory test) are
    # left out: they have no words in the release to be compared with.
    names = sorted(name for name in os.listdir(args.reference)
                   if os.path.isfile(os.path.join(args.reference, name, "meta.hex")) and name not in LEFT_OUT)
    if not names:
        print(f"FAIL no case in {args.reference}")
        return 1

    failed = 0
    for name in names:
        files = ["trig.hex", "words.hex"]
        faults = []
        for file in files:
            faults += compare(name, file, args.reference, args.cases)
        if faults:
            failed += 1
            for line in faults[:5]:
                print(f"FAIL {line}")
            if len(faults) > 5:
                print(f"FAIL {name}: {len(faults) - 5} more differences")
        else:
            print(f"{name}: {' and '.join(files)} equal")

    if failed:
        print(f"{failed} of {len(names)} cases differ from the committed trigger words")
        return 1
    print(f"all {len(names)} cases give the committed trigger words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
