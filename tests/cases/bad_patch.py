#!/usr/bin/env python3
"""Writes a patch that also removes a live cell: the driver of the first net that a copied cell reads from the
routed design.

usage: bad_patch.py PATCH.tcl ROUTED.v BAD_PATCH.tcl
"""

import re
import sys

patch_path, routed_path, bad_path = sys.argv[1:4]
patch = open(patch_path).read()
added = patch[patch.index('set eco_added {'):patch.index('set eco_reconnect {')]
nets = [net for net in re.findall(r' [A-Z0-9_]+ \{([^{}]+)\}', added) if not net.startswith('eco1_')]
routed = open(routed_path).read()
for net in nets:
    match = re.search(r'\n sg13g2_\w+ (\S+) \(\.(?:X|Y)\(' + re.escape(net) + r'\)', routed)
    if match:
        driver = match.group(1).lstrip('\\')
        break
else:
    sys.exit('no live driver found in the patch')
with open(bad_path, 'w') as out:
    out.write(patch)
    out.write(f'set eco_removed [linsert $eco_removed 0 {{{driver}}}]\n')
print(f'bad patch: {driver}, which drives {net}, removed as well')
