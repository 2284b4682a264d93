#!/usr/bin/env python3
import re
import sys

USAGE = """usage: def_splice.py splice BASE.def ROUTED.def NETS.txt OUT.def
       def_splice.py compare BEFORE.def AFTER.def NETS.txt

splice writes BASE with the NETS entry of every net in NETS.txt taken from ROUTED. compare fails when a net that is
not in NETS.txt differs or is missing in AFTER, or when the text outside the NETS section differs."""

# the spacing rule that the routing session gives the routed nets, which the stage's database does not define
SESSION_RULE = re.compile(r' *\+ NONDEFAULTRULE metal_fix_spaced\b')


def read_def(path):
    head, entries, tail = [], {}, []
    with open(path) as lines:
        section = head
        entry = None
        for line in lines:
            if section is head and line.startswith('NETS '):
                head.append(line)
                section = entries
            elif section is entries and line.startswith('END NETS'):
                section = tail
                tail.append(line)
            elif section is entries:
                if entry is None:
                    fields = line.split()
                    if len(fields) < 2 or fields[0] != '-':
                        sys.exit('%s: no net begins at %r' % (path, line.strip()))
                    entry = fields[1]
                    entries[entry] = []
                entries[entry].append(line)
                if line.rstrip().endswith(';'):
                    entry = None
            else:
                section.append(line)
    if section is not tail:
        sys.exit('%s has no complete NETS section' % path)
    return head, {name: ''.join(text) for name, text in entries.items()}, tail


def read_names(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip()]


def splice(base_path, routed_path, names_path, out_path):
    head, entries, tail = read_def(base_path)
    routed_head, routed_entries, routed_tail = read_def(routed_path)
    vias = [line for line in head if line.startswith('VIAS')]
    routed_vias = [line for line in routed_head if line.startswith('VIAS')]
    if vias != routed_vias:
        sys.exit('the router changed the via definitions (%s against %s)' % (vias, routed_vias))
    faults = []
    for name in read_names(names_path):
        if name not in entries:
            faults.append('%s is not a net of %s' % (name, base_path))
        elif name not in routed_entries:
            faults.append('%s is not a net of %s' % (name, routed_path))
        elif '+ ROUTED' not in routed_entries[name]:
            faults.append('%s has no wire in %s' % (name, routed_path))
        else:
            lines = [SESSION_RULE.sub('', line) for line in routed_entries[name].splitlines(True)]
            entries[name] = ''.join(line for line in lines if line.strip())
    if faults:
        sys.exit('\n'.join(faults))
    with open(out_path, 'w') as out:
        out.writelines(head)
        out.writelines(entries.values())
        out.writelines(tail)


# a net's pins and the rest of its entry
# Reading a DEF can change the order of the regular pins of a supply net, so they are compared as a set.
def pins_apart(entry):
    parts = re.split(r'\s\+\s', entry, maxsplit=1)
    return sorted(re.findall(r'\( \S+ \S+ \)', parts[0])), parts[1:]


def compare(before_path, after_path, names_path):
    head, before, tail = read_def(before_path)
    after_head, after, after_tail = read_def(after_path)
    routed = set(read_names(names_path))
    differ = [name for name in before if name in after and before[name] != after[name]]
    changed = [name for name in differ if pins_apart(before[name]) != pins_apart(after[name])]
    reordered = [name for name in differ if name not in changed]
    held_changed = [name for name in changed if name not in routed]
    removed = [name for name in before if name not in after]
    added = [name for name in after if name not in before]
    print('nets: %d before, %d after, %d routed' % (len(before), len(after), len(routed)))
    print('entries that differ: %d, of which %d routed and %d held' %
          (len(changed), len(changed) - len(held_changed), len(held_changed)))
    if reordered:
        print('entries with their pins in another order alone: %s' % ' '.join(reordered))
    print('nets only before: %d, only after: %d (%d of them routed)' %
          (len(removed), len(added), len([name for name in added if name in routed])))
    outside = [pair for pair in zip(head + tail, after_head + after_tail) if pair[0] != pair[1]]
    same_outside = not outside and len(head + tail) == len(after_head + after_tail)
    print('text outside NETS: %s' % ('the same' if same_outside else 'differs'))
    for line, after_line in outside[:3]:
        print('  before: %s\n  after:  %s' % (line.rstrip()[:120], after_line.rstrip()[:120]))
    for name in held_changed[:20]:
        print('held net differs: %s' % name)
    return 1 if held_changed or removed or not same_outside else 0


if __name__ == '__main__':
    if len(sys.argv) == 6 and sys.argv[1] == 'splice':
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'compare':
        sys.exit(compare(*sys.argv[2:]))
    else:
        sys.exit(USAGE)
