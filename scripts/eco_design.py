#!/usr/bin/env python3
"""Writes the design description of a patched copy for use from the project root.

usage: eco_design.py COPY_FOLDER > DESIGN.json

Paths into the copied folders are prefixed with the copy's folder, and every bench run reads its cases there.
"""

import json
import sys

COPIED = ('rtl', 'model', 'tb', 'tests', 'doc')

folder = sys.argv[1].rstrip('/')
design = json.load(open(f'{folder}/design.json'))


def moved(path):
    return f'{folder}/{path}' if path.split('/')[0] in COPIED else path


design['files'] = [moved(path) for path in design['files']]
design['inc'] = [moved(path) for path in design['inc']]
design['model'] = moved(design['model'])
design['spec'] = moved(design['spec'])
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = [moved(path) for path in bench[key]]
bench['plusargs'] = [f'{run} +cases={folder}/tests/cases/' for run in bench['plusargs']]
json.dump(design, sys.stdout, indent=2)
print()
