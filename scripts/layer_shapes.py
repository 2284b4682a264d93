#!/usr/bin/env python3
import argparse
import collections
import os
import sys

FROZEN = ['Via4', 'Metal5', 'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']
TECH_LEF = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/ihp-sg13g2/lef/sg13g2_tech.lef')
STATUS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
PLACEMENT = {'PLACED', 'FIXED', 'COVER'}


class Fault(Exception):
    pass


# via names and their cut layers, from the technology LEF
def read_lef(path):
    cuts = set()
    vias = {}
    layer = via = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == 'LAYER' and len(words) == 2 and via is None:
                layer = words[1]
            elif keyword == 'TYPE' and layer and len(words) > 1 and words[1].upper().startswith('CUT'):
                cuts.add(layer)
            elif keyword == 'VIA' and len(words) > 1:
                via = words[1]
                vias[via] = []
            elif keyword == 'LAYER' and via is not None and len(words) > 1:
                vias[via].append(words[1].rstrip(';'))
            elif keyword == 'END' and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
    return vias, cuts


class Design:
    def __init__(self, path, lef_vias, cuts):
        self.path = path
        self.cuts = cuts
        self.vias = dict(lef_vias)
        self.shapes = {}
        self.read(path)

    def fault(self, text):
        raise Fault('%s: %s' % (self.path, text))

    def read(self, path):
        sections = {'VIAS': self.read_vias, 'NETS': self.read_nets, 'SPECIALNETS': self.read_nets,
                    'PINS': self.read_pins, 'FILLS': self.read_fills}
        seen = set()
        with open(path) as lines:
            section = None
            entry = []
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in sections and len(words) > 1:
                        section = words[0]
                        seen.add(section)
                    continue
                if words[0] == 'END' and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                entry.extend(words)
                if words[-1] == ';':
                    sections[section](entry, section)
                    entry = []
        if 'NETS' not in seen:
            self.fault('no NETS section')

    def add(self, owner, layer, shape):
        self.shapes.setdefault(owner, collections.Counter())[(layer, shape)] += 1

    def via_layers(self, name):
        if name not in self.vias:
            self.fault('via %s is defined neither in the DEF nor in the LEF' % name)
        return self.vias[name]

    def cut_of(self, name):
        cut = [layer for layer in self.via_layers(name) if layer in self.cuts]
        if len(cut) != 1:
            self.fault('via %s has no single cut layer' % name)
        return cut[0]

    def read_vias(self, words, section):
        name = words[1]
        layers = []
        for i, word in enumerate(words):
            if word == 'LAYERS':
                layers = words[i + 1:i + 4]
            elif word in ('RECT', 'POLYGON'):
                layers.append(words[i + 1])
        self.vias[name] = layers

    # routing points after a layer name, as ( x y [ext] ), via names, RECT and VIRTUAL
    def read_path(self, owner, words, start, layer, width):
        i = start
        point = None
        last_point = None
        while i < len(words) and words[i] not in ('NEW', '+', ';'):
            word = words[i]
            if word == '(':
                end = words.index(')', i)
                values = words[i + 1:end]
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                extension = tuple(values[2:])
                new_point = (x, y) + extension
                if last_point is not None:
                    ends = tuple(sorted([last_point, new_point]))
                    self.add(owner, layer, ('wire', width) + ends)
                point = (x, y)
                last_point = new_point
                i = end + 1
            elif word == 'MASK':
                i += 2
            elif word == 'RECT':
                dx1, dy1, dx2, dy2 = (int(value) for value in words[i + 2:i + 6])
                self.add(owner, layer, ('rect', point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                last_point = None
                i += 7
            elif word == 'VIRTUAL':
                end = words.index(')', i)
                point = (int(words[i + 2]), int(words[i + 3]))
                last_point = None
                i = end + 1
            else:
                i += 1
                orient = ''
                if words[i] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    orient = words[i]
                    i += 1
                array = ()
                if words[i] == 'DO':
                    array = tuple(words[i + 1:i + 8])
                    i += 8
                self.add(owner, self.cut_of(word), ('via', word, orient) + point + array)
                others = [other for other in self.via_layers(word) if other not in self.cuts and other != layer]
                if others:
                    layer = others[0]
                last_point = point
        return i

    def read_routing(self, owner, words, i, special):
        while True:
            layer = words[i]
            i += 1
            width = None
            if special and words[i].lstrip('-').isdigit():
                width = int(words[i])
                i += 1
            while True:
                if words[i] == 'TAPER':
                    i += 1
                elif words[i] in ('TAPERRULE', 'STYLE'):
                    i += 2
                elif words[i] == '+' and words[i + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    i += 3
                else:
                    break
            i = self.read_path(owner, words, i, layer, width)
            if words[i] != 'NEW':
                return i
            i += 1

    def read_nets(self, words, section):
        if words[0] != '-':
            self.fault('an entry of %s begins with %s' % (section, words[0]))
        owner = (section, words[1])
        self.shapes.setdefault(owner, collections.Counter())
        special = section == 'SPECIALNETS'
        i = 2
        while i < len(words):
            if words[i] != '+':
                i += 1
                continue
            keyword = words[i + 1]
            if keyword in STATUS or keyword == 'SHIELD':
                i = self.read_routing(owner, words, i + (3 if keyword == 'SHIELD' else 2), special)
            elif keyword == 'RECT':
                values = [int(value) for value in words[i + 4:i + 6] + words[i + 8:i + 10]]
                self.add(owner, words[i + 2], ('rect',) + tuple(values))
                i += 11
            elif keyword == 'POLYGON':
                end = words.index('+', i + 2) if '+' in words[i + 2:] else len(words) - 1
                self.add(owner, words[i + 2], ('polygon',) + tuple(words[i + 3:end]))
                i = end
            elif keyword == 'VIA':
                name = words[i + 2]
                end = words.index('+', i + 2) if '+' in words[i + 2:] else len(words) - 1
                self.add(owner, self.cut_of(name), ('via', name) + tuple(words[i + 3:end]))
                i = end
            else:
                i += 2

    # port shapes stay relative to their placement, which is part of each shape
    def read_pins(self, words, section):
        owner = ('PINS', words[1])
        self.shapes.setdefault(owner, collections.Counter())
        ports = [[]]
        places = [None]
        i = 2
        while i < len(words):
            if words[i] != '+':
                i += 1
                continue
            keyword = words[i + 1]
            if keyword == 'PORT':
                ports.append([])
                places.append(None)
                i += 2
            elif keyword == 'LAYER':
                layer = words[i + 2]
                start = words.index('(', i)
                values = tuple(words[start:start + 8])
                ports[-1].append((layer, ('rect',) + tuple(words[i + 3:start]) + values))
                i = start + 8
            elif keyword == 'POLYGON':
                end = words.index('+', i + 2) if '+' in words[i + 2:] else len(words) - 1
                ports[-1].append((words[i + 2], ('polygon',) + tuple(words[i + 3:end])))
                i = end
            elif keyword == 'VIA':
                end = words.index('+', i + 2) if '+' in words[i + 2:] else len(words) - 1
                ports[-1].append((self.cut_of(words[i + 2]), ('via', words[i + 2]) + tuple(words[i + 3:end])))
                i = end
            elif keyword in PLACEMENT:
                places[-1] = tuple(words[i + 2:i + 7])
                i += 7
            else:
                i += 2
        for shapes, place in zip(ports, places):
            for layer, shape in shapes:
                self.add(owner, layer, shape + (place,))

    def read_fills(self, words, section):
        owner = ('FILLS', '')
        if words[1] == 'LAYER':
            layer = words[2]
            shapes = ' '.join(words[3:-1]).split('RECT')[1:]
            for shape in shapes:
                self.add(owner, layer, ('rect', shape.strip()))
        elif words[1] == 'VIA':
            self.add(owner, self.cut_of(words[2]), ('via', words[2]) + tuple(words[3:-1]))


def layer_order(layers, lef_path):
    order = []
    with open(lef_path) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2 and words[0].upper() == 'LAYER' and words[1] not in order:
                order.append(words[1])
    return sorted(layers, key=lambda layer: (order.index(layer) if layer in order else len(order), layer))


def main():
    parser = argparse.ArgumentParser(description='Shapes per layer of two DEF files, and the nets whose wiring differs.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('--touched', help='file of the nets that may change, one a line; without it every net may')
    parser.add_argument('--frozen', nargs='*', default=FROZEN, help='layers on which no shape may change')
    parser.add_argument('--lef', default=TECH_LEF)
    parser.add_argument('--list', type=int, default=50, help='changed nets to list by name')
    arguments = parser.parse_args()

    try:
        lef_vias, cuts = read_lef(arguments.lef)
        if not cuts:
            raise Fault('%s defines no cut layer' % arguments.lef)
        before = Design(arguments.before, lef_vias, cuts)
        after = Design(arguments.after, lef_vias, cuts)
        touched = None
        if arguments.touched:
            with open(arguments.touched) as lines:
                touched = {line.strip() for line in lines if line.strip()}
    except (OSError, Fault, ValueError, IndexError) as error:
        print('FAIL the shapes could not be read: %s' % error)
        return 1

    totals = {'before': collections.Counter(), 'after': collections.Counter()}
    added = collections.Counter()
    removed = collections.Counter()
    changed = []
    layer_owners = collections.defaultdict(set)
    for owner in sorted(set(before.shapes) | set(after.shapes)):
        old = before.shapes.get(owner, collections.Counter())
        new = after.shapes.get(owner, collections.Counter())
        for (layer, shape), count in old.items():
            totals['before'][layer] += count
        for (layer, shape), count in new.items():
            totals['after'][layer] += count
        if old == new and owner in before.shapes and owner in after.shapes:
            continue
        changed.append(owner)
        for (layer, shape), count in (new - old).items():
            added[layer] += count
            layer_owners[layer].add(owner)
        for (layer, shape), count in (old - new).items():
            removed[layer] += count
            layer_owners[layer].add(owner)

    layers = layer_order(set(totals['before']) | set(totals['after']), arguments.lef)
    print('%-10s %9s %9s %7s %7s' % ('layer', 'before', 'after', 'added', 'removed'))
    for layer in layers:
        print('%-10s %9d %9d %7d %7d' % (layer, totals['before'][layer], totals['after'][layer], added[layer],
                                          removed[layer]))

    names = ['%s%s' % ('' if section == 'NETS' else section.lower() + ' ', name) for section, name in changed]
    print('wiring changed: %d (%s)' % (len(changed), ', '.join(
        '%d %s' % (count, section.lower()) for section, count in sorted(collections.Counter(
            section for section, name in changed).items()))))
    for name in names[:arguments.list]:
        print('  %s' % name)
    if len(names) > arguments.list:
        print('  and %d more' % (len(names) - arguments.list))

    failures = 0
    for layer in arguments.frozen:
        if added[layer] or removed[layer]:
            owners = sorted(layer_owners[layer])
            print('FAIL frozen layer %s: %d shapes added and %d removed, on %s' % (
                layer, added[layer], removed[layer], ', '.join(name for section, name in owners[:5])))
            failures += 1
    if touched is not None:
        outside = [name for section, name in changed if section != 'NETS' or name not in touched]
        if outside:
            print('FAIL %d nets outside the touched list changed: %s' % (len(outside), ', '.join(outside[:10])))
            failures += 1
        print('touched nets: %d listed, %d changed' % (
            len(touched), len([name for section, name in changed if section == 'NETS' and name in touched])))
    if failures:
        return 1
    print('PASS no shape changed on %s%s' % (' '.join(arguments.frozen),
                                             ', and only touched nets changed' if touched is not None else ''))
    return 0


if __name__ == '__main__':
    sys.exit(main())
