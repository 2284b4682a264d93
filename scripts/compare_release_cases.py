#!/usr/bin/env python3
import argparse
import os
import sys

UNMAPPED = 0x34


def address_moved(column, old_addresses):
    """each changed record differs in its address byte alone, from one of the old addresses to 0x34"""
    def check(before, after):
        if before[:column] + before[column + 2:] != after[:column] + after[column + 2:]:
            return "a field other than the address changed"
        old = int(before[column:column + 2], 16)
        new = int(after[column:column + 2], 16)
        if old not in old_addresses or new != UNMAPPED:
            return f"address {old:#04x} became {new:#04x}"
        return None
    return check


# The files that release 4.0 changes, with the reason (review B2). The registers at 0x28 to 0x30 are new, so the
# accesses that used them as unmapped addresses move to 0x34, which stays unmapped, and every response stays as
# it was. A write is 24 bits of t, three offsets, the address and the strobes; a read is t, its offset and the address.
CHANGES = {
    ("axi_protocol", "writes.hex"): ("the write of 5 to 0x28, a START in release 4.0, moves to 0x34",
                                     address_moved(12, {0x28})),
    ("axi_protocol", "reads.hex"): ("the read of unmapped 0x28, BIST_CONTROL in release 4.0, moves to 0x34",
                                    address_moved(8, {0x28})),
    ("mixed", "reads.hex"): ("the reads of unmapped 0x30, BIST_FAIL in release 4.0, move to 0x34",
                             address_moved(8, {0x30})),
    ("mixed_long", "reads.hex"): ("the reads of unmapped 0x30, BIST_FAIL in release 4.0, move to 0x34",
                                  address_moved(8, {0x30})),
}


def records(path):
    with open(path) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


def compare(name, file, reference, regenerated):
    """faults of one file, and the number of records that changed for the reason of the table"""
    old_path = os.path.join(reference, name, file)
    new_path = os.path.join(regenerated, name, file)
    if not os.path.isfile(new_path):
        return [f"{name}/{file}: missing {new_path}"], 0
    old = records(old_path)
    new = records(new_path)
    if old == new:
        return [], 0
    if (name, file) not in CHANGES:
        changed = [index for index, (a, b) in enumerate(zip(old, new)) if a != b]
        return [f"{name}/{file}: changed, first at record {changed[0] if changed else min(len(old), len(new))}, "
                f"and no reason is listed"], 0
    if len(old) != len(new):
        return [f"{name}/{file}: {len(new)} records, {len(old)} in the release"], 0
    _, check = CHANGES[name, file]
    faults = []
    changed = 0
    for index, (before, after) in enumerate(zip(old, new)):
        if before != after:
            changed += 1
            fault = check(before, after)
            if fault:
                faults.append(f"{name}/{file}: record {index} is {after}, {before} in the release: {fault}")
    return faults, changed


def main():
    parser = argparse.ArgumentParser(
        description="compare every file of the cases of a release with the regenerated cases")
    parser.add_argument("cases", help="folder of the regenerated cases")
    parser.add_argument("--reference", required=True, help="folder of the release's cases")
    args = parser.parse_args()

    for folder in (args.cases, args.reference):
        if not os.path.isdir(folder):
            print(f"FAIL no folder {folder}")
            return 1
    names = sorted(name for name in os.listdir(args.reference)
                   if os.path.isfile(os.path.join(args.reference, name, "meta.hex")))
    if not names:
        print(f"FAIL no case in {args.reference}")
        return 1

    failed = []
    compared = 0
    for name in names:
        files = sorted(os.listdir(os.path.join(args.reference, name)))
        extra = sorted(set(os.listdir(os.path.join(args.cases, name))) - set(files)) \
            if os.path.isdir(os.path.join(args.cases, name)) else []
        failed += [f"{name}/{file}: not in the release" for file in extra]
        for file in files:
            compared += 1
            faults, changed = compare(name, file, args.reference, args.cases)
            failed += faults
            if changed and not faults:
                count = f"{changed} record{'s' if changed > 1 else ''}"
                print(f"{name}/{file}: {count} changed, {CHANGES[name, file][0]}")

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"{len(failed)} faults in {compared} files of {len(names)} cases")
        return 1
    print(f"{compared} files of {len(names)} cases compared, every other file equal to the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
