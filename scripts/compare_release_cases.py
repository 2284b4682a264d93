#!/usr/bin/env python3
import argparse
import os
import sys

# The first address that no release maps. Release 4.0 moved the unmapped accesses of release 3.0's cases to 0x34,
# which release 6.0 maps to SPY_CONTROL, so every one of them stands at 0x40 now.
UNMAPPED = 0x40


def address_moved(column, old_addresses):
    """each changed record differs in its address byte alone, from one of the old addresses to 0x40"""
    def check(before, after):
        if before[:column] + before[column + 2:] != after[:column] + after[column + 2:]:
            return "a field other than the address changed"
        old = int(before[column:column + 2], 16)
        new = int(after[column:column + 2], 16)
        if old not in old_addresses or new != UNMAPPED:
            return f"address {old:#04x} became {new:#04x}"
        return None
    return check


def valids_dropped(before, after):
    """a record of an edge that samples an AXI reset, with every ready low, where a held bvalid or rvalid now drops"""
    flags = int(before[:2], 16)
    if before[2:] != after[2:]:
        return "a field other than the valids changed"
    if not flags & 0x80 or flags & 0x68 or int(after[:2], 16) != flags & ~0x14:
        return "not a valid dropped at an edge with every ready low"
    return None


# The files that later releases change in each release's cases, with the reason, and every response stays as it
# was, except a response held at the edge that samples an AXI reset, which drops there. A write is 24 bits of t,
# three offsets, the address and the strobes; a read is t, its offset and the address.
CHANGES = {
    # review B2 of release 4.0 and P4 of release 6.0: the registers at 0x28 to 0x30 are new in release 4.0, and
    # 0x34 in release 6.0
    "3.0": {
        ("axi_reset", "axi.hex"): ("bvalid and rvalid drop at the edge that samples an AXI reset, with the readies, "
                                   "where a response is held (axi edges 581 and 926)", valids_dropped),
        ("axi_protocol", "writes.hex"): ("the write of 5 to 0x28, a START since release 4.0, moves to 0x40",
                                         address_moved(12, {0x28})),
        ("axi_protocol", "reads.hex"): ("the read of unmapped 0x28, BIST_CONTROL since release 4.0, moves to 0x40",
                                        address_moved(8, {0x28})),
        ("mixed", "reads.hex"): ("the reads of unmapped 0x30, BIST_FAIL since release 4.0, move to 0x40",
                                 address_moved(8, {0x30})),
        ("mixed_long", "reads.hex"): ("the reads of unmapped 0x30, BIST_FAIL since release 4.0, move to 0x40",
                                      address_moved(8, {0x30})),
    },
    # the link spy of release 6.0 maps 0x34 to 0x3C
    "5.0": {
        ("axi_reset", "axi.hex"): ("bvalid and rvalid drop at the edge that samples an AXI reset, with the readies, "
                                   "where a response is held (axi edges 581 and 926)", valids_dropped),
        ("axi_protocol", "writes.hex"): ("the write of 5 to unmapped 0x34, a freeze request of SPY_CONTROL in "
                                         "release 6.0, moves to 0x40", address_moved(12, {0x34})),
        ("axi_protocol", "reads.hex"): ("the read of unmapped 0x34, SPY_CONTROL in release 6.0, moves to 0x40",
                                        address_moved(8, {0x34})),
        ("bist_start", "reads.hex"): ("the read of unmapped 0x34, SPY_CONTROL in release 6.0, moves to 0x40",
                                      address_moved(8, {0x34})),
        ("mixed", "reads.hex"): ("the reads of unmapped 0x34, SPY_CONTROL in release 6.0, move to 0x40",
                                 address_moved(8, {0x34})),
        ("mixed_long", "reads.hex"): ("the reads of unmapped 0x34, SPY_CONTROL in release 6.0, move to 0x40",
                                      address_moved(8, {0x34})),
    },
}


def records(path):
    with open(path) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


def compare(name, file, reference, regenerated, changes):
    """faults of one file, and the number of records that changed for the reason of the table"""
    old_path = os.path.join(reference, name, file)
    new_path = os.path.join(regenerated, name, file)
    if not os.path.isfile(new_path):
        return [f"{name}/{file}: missing {new_path}"], 0
    old = records(old_path)
    new = records(new_path)
    if old == new:
        return [], 0
    if (name, file) not in changes:
        changed = [index for index, (a, b) in enumerate(zip(old, new)) if a != b]
        return [f"{name}/{file}: changed, first at record {changed[0] if changed else min(len(old), len(new))}, "
                f"and no reason is listed"], 0
    if len(old) != len(new):
        return [f"{name}/{file}: {len(new)} records, {len(old)} in the release"], 0
    _, check = changes[name, file]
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
    parser.add_argument("--release", required=True, choices=sorted(CHANGES),
                        help="the release of the reference, which selects its table of changed files")
    args = parser.parse_args()
    changes = CHANGES[args.release]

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
            faults, changed = compare(name, file, args.reference, args.cases, changes)
            failed += faults
            if changed and not faults:
                count = f"{changed} record{'s' if changed > 1 else ''}"
                print(f"{name}/{file}: {count} changed, {changes[name, file][0]}")

    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print(f"{len(failed)} faults in {compared} files of {len(names)} cases")
        return 1
    print(f"{compared} files of {len(names)} cases compared, every other file equal to the release's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
