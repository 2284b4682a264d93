#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FILES = ["meta.hex", "stim.hex", "writes.hex", "reads.hex", "words.hex", "trig.hex", "axi.hex"]

# the walking ones and zeros of this case set MARGIN bit 11 and commit it
CHANGED = "axi_protocol"

CONTROL = 0
MARGIN = 4
NEEDS_CORE = 1 << 11
FLAG = 1 << 45
RVALID = 1 << 2


def records(path):
    with open(path) as f:
        return [line.strip() for line in f if line.strip() and not line.startswith("//")]


def load(folder):
    found = {}
    for file in FILES:
        path = os.path.join(folder, file)
        found[file] = records(path) if os.path.isfile(path) else None
    return found


def same_files(name, old, new, files):
    faults = []
    for file in files:
        if old[file] is None or new[file] is None:
            faults.append(f"{name}/{file}: missing in the {'release' if old[file] is None else 'patched'} cases")
            continue
        for index, (before, after) in enumerate(zip(old[file], new[file])):
            if before != after:
                faults.append(f"{name}/{file}: record {index} is {after}, {before} in the release")
        if len(old[file]) != len(new[file]):
            faults.append(f"{name}/{file}: {len(new[file])} records, {len(old[file])} in the release")
    return faults


def commits(writes):
    """axi edge of every commit with the staged bit 11 and the axi edge of the write that set it"""
    bit = 0
    set_at = None
    found = []
    for op in writes:
        t = int(op[0:6], 16)
        index = int(op[12:14], 16) >> 2 & 0x3F
        strobes = int(op[14:16], 16)
        data = int(op[16:24], 16)
        if index == MARGIN and strobes & 0x2:
            bit = data >> 11 & 1
            set_at = t
        if index == CONTROL and strobes & 0x1 and data & 1:
            found.append((t, bit, set_at))
    return found


def explained_flag(r, found, reset_edges):
    """a commit with bit 11 set was issued before the crossing read at core edge r, and no axi reset came between
    the write of the bit and that read"""
    for t, bit, set_at in found:
        if bit and 2 * t < r and not any(set_at <= j <= r // 2 for j in reset_edges):
            return True
    return False


def compare_changed(name, old, new):
    faults = same_files(name, old, new, ["meta.hex", "stim.hex", "writes.hex", "reads.hex", "words.hex"])
    if faults:
        return faults, 0, 0, 0
    for file in ("trig.hex", "axi.hex"):
        if old[file] is None or new[file] is None or len(old[file]) != len(new[file]):
            return same_files(name, old, new, [file]), 0, 0, 0

    # axi edge j samples axi_rst_n of core edge 2j, and the reset at the start of a case comes before every write
    first_write = int(old["writes.hex"][0][0:6], 16) if old["writes.hex"] else 0
    reset_edges = [n // 2 for n, line in enumerate(old["stim.hex"])
                   if n % 2 == 0 and not int(line[0], 16) & 4 and n // 2 >= first_write]
    found = commits(old["writes.hex"])

    # trigger words
    flags = 0
    valid_seen = 0
    for n, (before, after) in enumerate(zip(old["trig.hex"], new["trig.hex"])):
        top = int(before[0], 16)
        word_index = valid_seen
        if top == 3:
            valid_seen += 1
        if before == after:
            continue
        old_word = int(before[1:], 16)
        new_word = int(after[1:], 16)
        where = f"{name}/trig.hex: core edge {n} is {after}, {before} in the release"
        if top != 3 or after[0] != before[0]:
            faults.append(f"{where}, not a valid word in both")
        elif old_word ^ new_word != FLAG:
            faults.append(f"{where}, not the ghost flag alone")
        elif old_word >> 46:
            faults.append(f"{where}, core count {old_word >> 46}")
        elif not old_word & FLAG:
            faults.append(f"{where}, the flag is set where the release has it clear")
        elif word_index >= len(old["words.hex"]):
            faults.append(f"{where}, a valid word beyond the {len(old['words.hex'])} of words.hex")
        else:
            origin = old["words.hex"][word_index]
            r = int(origin[0:6], 16) + 1 + 3 * (int(origin[6:8], 16) + 1)
            if explained_flag(r, found, reset_edges):
                flags += 1
            else:
                faults.append(f"{where}, with no commit of bit 11 before the crossing read at core edge {r}")

    # read data: each run of records with rvalid high is one read, and the read data register holds it after
    reads = [int(line[8:10], 16) >> 2 & 0x3F for line in old["reads.hex"]]
    starts = [j for j, line in enumerate(old["axi.hex"])
              if int(line[0:2], 16) & RVALID and (j == 0 or not int(old["axi.hex"][j - 1][0:2], 16) & RVALID)]
    matched = len(starts) == len(reads)
    margin_reads = set()
    margin_records = 0
    for j, (before, after) in enumerate(zip(old["axi.hex"], new["axi.hex"])):
        if before == after:
            continue
        where = f"{name}/axi.hex: axi edge {j} is {after}, {before} in the release"
        old_data = int(before[4:12], 16)
        new_data = int(after[4:12], 16)
        owner = max((k for k, start in enumerate(starts) if start <= j), default=None)
        if before[0:4] != after[0:4]:
            faults.append(f"{where}, not in the read data alone")
        elif old_data ^ new_data != NEEDS_CORE or old_data & NEEDS_CORE:
            faults.append(f"{where}, not bit 11 alone, set where the release reads 0")
        elif not matched:
            faults.append(f"{where}, and {len(starts)} read responses for {len(reads)} reads cannot be matched")
        elif owner is None or reads[owner] != MARGIN:
            faults.append(f"{where}, the data of no MARGIN read")
        else:
            margin_reads.add(owner)
            margin_records += 1
    return faults, len(margin_reads), margin_records, flags


def main():
    parser = argparse.ArgumentParser(
        description="compare the cases that the patched model regenerates with the committed cases of release 2.0")
    parser.add_argument("cases", help="folder of the regenerated cases")
    parser.add_argument("--reference", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder of the committed cases (default tests/cases)")
    args = parser.parse_args()

    for folder in (args.cases, args.reference):
        if not os.path.isdir(folder):
            print(f"FAIL no folder {folder}")
            return 1
    names = sorted(name for name in os.listdir(args.reference)
                   if os.path.isfile(os.path.join(args.reference, name, "meta.hex")))
    if CHANGED not in names:
        print(f"FAIL no case {CHANGED} in {args.reference}")
        return 1

    failed = 0
    for name in names:
        old = load(os.path.join(args.reference, name))
        new = load(os.path.join(args.cases, name))
        if name == CHANGED:
            faults, reads, records_changed, flags = compare_changed(name, old, new)
            if not faults and not (reads and flags):
                faults = [f"{name}: {reads} MARGIN reads and {flags} ghost flags differ, and the patched model "
                          f"must change both"]
            summary = (f"{name}: {reads} MARGIN reads differ in bit 11 alone ({records_changed} records), "
                       f"{flags} valid words of core count 0 lose the ghost flag after a commit with bit 11 set")
        else:
            faults = same_files(name, old, new, FILES)
            summary = f"{name}: every file equal"
        if faults:
            failed += 1
            for line in faults[:5]:
                print(f"FAIL {line}")
            if len(faults) > 5:
                print(f"FAIL {name}: {len(faults) - 5} more differences")
        else:
            print(summary)

    added = sorted(name for name in os.listdir(args.cases)
                   if os.path.isfile(os.path.join(args.cases, name, "meta.hex")) and name not in names)
    if added:
        print(f"{len(added)} new cases not compared: {', '.join(added)}")
    if failed:
        print(f"{failed} of {len(names)} cases differ from release 2.0 beyond the change of MARGIN bit 11")
        return 1
    print(f"all {len(names)} cases of release 2.0 agree with the patched model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
