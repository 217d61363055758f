#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_gates.py : slack and router gates of a routed stage
# ----------------------------------------------------------------------------
"""Fails on negative slack or router violations that signoff/pending does not list.

Own pending keys have no colon: layout_gates.setup.MODE.CORNER.CLOCK,
layout_gates.hold.MODE.CORNER.CLOCK and layout_gates.router.ITEM.
"""
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith('#'):
            keys.add(words[0])
    return keys


def read_timing(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ['mode', 'corner', 'clock']:
        raise SystemExit(f'FAIL layout_gates: {path} has no timing table')
    header = lines[0].split()
    rows = []
    for line in lines[1:]:
        if not line.strip():
            continue
        words = line.split()
        if len(words) != len(header):
            raise SystemExit(f'FAIL layout_gates: unparsed line in {path}: {line}')
        rows.append(dict(zip(header, words)))
    if not rows:
        raise SystemExit(f'FAIL layout_gates: {path} has no rows')
    return rows


def read_router(path):
    counts = {}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        words = line.rsplit(None, 1)
        if len(words) != 2 or not words[1].isdigit():
            raise SystemExit(f'FAIL layout_gates: unparsed line in {path}: {line}')
        counts[words[0].strip().replace(' ', '_')] = int(words[1])
    for needed in ('overflow_gcell_edges', 'router_violations', 'antenna_violations'):
        if needed not in counts:
            raise SystemExit(f'FAIL layout_gates: {path} lacks {needed}')
    return counts


def main():
    if len(sys.argv) != 4:
        raise SystemExit('usage: layout_gates.py TIMING_RPT ROUTER_RPT PENDING')
    timing, router, pending = (Path(arg) for arg in sys.argv[1:])
    for path in (timing, router):
        if not path.exists():
            raise SystemExit(f'FAIL layout_gates: missing {path}')
    listed = pending_keys(pending)
    misses, waived = [], []

    for row in read_timing(timing):
        for kind in ('setup', 'hold'):
            value = row[f'{kind}_wns']
            if value == 'none':
                continue
            key = f"layout_gates.{kind}.{row['mode']}.{row['corner']}.{row['clock']}"
            if float(value) < 0:
                (waived if key in listed else misses).append(f'{key} {value} ps')

    for item, count in read_router(router).items():
        key = f'layout_gates.router.{item}'
        if count:
            (waived if key in listed else misses).append(f'{key} {count}')

    for line in waived:
        print(f'  listed: {line}')
    for line in misses:
        print(f'  miss: {line}')
    if misses:
        print(f'FAIL layout_gates: {len(misses)} unlisted misses')
        return 1
    print(f'PASS layout_gates: no unlisted miss ({len(waived)} listed)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
