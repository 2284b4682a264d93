import re
import sys

good_file, touched_file, layer, out_file = sys.argv[1:5]

with open(touched_file) as lines:
    touched = {line.strip() for line in lines if line.strip()}

# one horizontal segment of a net that the ECO does not touch, one track (0.42 um) north
segment = re.compile(r'^(\s+(?:NEW|\+ ROUTED) %s \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \).*)$' % re.escape(layer))
moved = None
section = None
net = None
with open(good_file) as lines, open(out_file, 'w') as out:
    for line in lines:
        if line.startswith('NETS '):
            section = 'NETS'
        elif line.startswith('END NETS'):
            section = None
        elif section and line.startswith('    - '):
            net = line.split()[1]
        match = segment.match(line) if section and moved is None and net not in touched else None
        if match:
            line = '%s%d%s\n' % (match.group(1), int(match.group(2)) + 420, match.group(3))
            moved = net
        out.write(line)

if moved is None:
    sys.exit('bad_layers: no %s segment of an untouched net in %s' % (layer, good_file))
print('%s: a %s segment of %s moved one track north' % (out_file, layer, moved))
