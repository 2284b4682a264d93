#!/usr/bin/env python3
"""Holds the speed grade's design description to the product's.

usage: check_grade_design.py PRODUCT.json GRADE.json

The two must be equal but for the periods of their clocks, and each grade period must be the product's divided by
1.1, to the 0.1 ps that the constraints carry.
"""

import json
import sys

GRADE_FACTOR = 1.1


def main():
    product_path, grade_path = sys.argv[1:3]
    product = json.load(open(product_path))
    grade = json.load(open(grade_path))
    faults = []
    clocks = {clock['port']: clock for clock in product.get('clocks', [])}
    grade_clocks = {clock['port']: clock for clock in grade.get('clocks', [])}
    if sorted(clocks) != sorted(grade_clocks) or not clocks:
        faults.append(f"clocks: {sorted(grade_clocks)} in the grade, {sorted(clocks)} in the product")
    for port in sorted(set(clocks) & set(grade_clocks)):
        for key in ('period_ns', 'target_ns'):
            wanted = round(clocks[port][key] / GRADE_FACTOR, 4)
            if abs(grade_clocks[port][key] - wanted) > 1e-4:
                faults.append(f"{port} {key}: {grade_clocks[port][key]} in the grade, {wanted} wanted")
        rest = {key: value for key, value in clocks[port].items() if key not in ('period_ns', 'target_ns')}
        grade_rest = {key: value for key, value in grade_clocks[port].items() if key not in ('period_ns', 'target_ns')}
        if rest != grade_rest:
            faults.append(f"{port}: {grade_rest} in the grade, {rest} in the product")
    for key in sorted(set(product) | set(grade)):
        if key != 'clocks' and product.get(key) != grade.get(key):
            faults.append(f"{key}: differs from the product's")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"{grade_path} equals {product_path} but for the periods of {', '.join(sorted(clocks))}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
