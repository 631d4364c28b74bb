#!/usr/bin/env python3
# ============================================================================
# ci_pending_gate.py
# Fails on slack or router markers not listed as pending
# ============================================================================

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}


class Unreadable(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    return path.read_text()


# Router report: a record per marker, of a type line, a sources line, an
# optional comment line and a box line
MARKER_LINES = [
    re.compile(r"violation type: \S.*"),
    re.compile(r"\s+srcs:.*"),
    re.compile(r"\s+(comment|congestion information): .*"),
    re.compile(r"\s+bbox = \(\s*[-\d.]+,\s*[-\d.]+\s*\) - \(\s*[-\d.]+,\s*[-\d.]+\s*\) on Layer \S+"),
]


def count_markers(path):
    lines = [(number, line) for number, line in enumerate(read_text(path).splitlines(), 1) if line.strip()]
    markers = 0
    position = 0
    while position < len(lines):
        record = [MARKER_LINES[0], MARKER_LINES[1]]
        if position + 2 < len(lines) and MARKER_LINES[2].fullmatch(lines[position + 2][1]):
            record.append(MARKER_LINES[2])
        record.append(MARKER_LINES[3])
        for offset, pattern in enumerate(record):
            if position + offset >= len(lines):
                raise Unreadable(f"{path} ends inside the marker at line {lines[position][0]}")
            number, line = lines[position + offset]
            if not pattern.fullmatch(line):
                raise Unreadable(f"{path} line {number} is not part of a marker: {line.strip()}")
        markers += 1
        position += len(record)
    return markers


# Timing report of one mode and corner: each key once, in this order
TIMING_LINES = [
    ("mode", re.compile(r"mode\s+(\S+)")),
    ("corner", re.compile(r"corner\s+(\S+)")),
    ("def", re.compile(r"def\s+(\S+)")),
    ("spef", re.compile(r"spef\s+(\S+)")),
    ("unannotated", re.compile(r"unannotated\s+(\d+) (\d+)")),
    ("unconstrained", re.compile(r"unconstrained\s+(\d+)")),
    ("setup", re.compile(r"setup_ps\s+(\S+) (\d+) (\S+)")),
    ("hold", re.compile(r"hold_ps\s+(\S+) (\d+) (\S+)")),
]


def read_timing(path):
    lines = [line for line in read_text(path).splitlines() if line.strip()]
    if len(lines) != len(TIMING_LINES):
        raise Unreadable(f"{path} holds {len(lines)} lines, not {len(TIMING_LINES)}")
    figures = {}
    for line, (key, pattern) in zip(lines, TIMING_LINES):
        match = pattern.fullmatch(line.strip())
        if not match:
            raise Unreadable(f"{path}: no {key} figure in '{line.strip()}'")
        figures[key] = match.groups()
    for check in ("setup", "hold"):
        slack, misses, endpoint = figures[check]
        try:
            value = float(slack)
        except ValueError:
            raise Unreadable(f"{path}: {check} has no path ('{slack}')") from None
        if not math.isfinite(value):
            raise Unreadable(f"{path}: {check} slack is {slack}")
        figures[check] = (value, int(misses), endpoint)
    return figures


def pending_keys(path):
    keys = []
    for line in read_text(path).splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


# A row names the whole check, or one item of it as sign-off does
# (setup/func/SS)
def listed(keys, name, check, item=None):
    names = [f"{name}:{check}"] + ([f"{name}:{check}:{item}"] if item else [])
    return any(fnmatch.fnmatchcase(text, key) for text in names for key in keys)


parser = argparse.ArgumentParser()
parser.add_argument("--drc", type=Path, action="append", required=True,
                    help="marker report of a detailed route of the layout, once for each")
parser.add_argument("--pending", type=Path, required=True)
parser.add_argument("--name", default="lebrija_mcr", help="design name of the pending keys")
parser.add_argument("--log", type=Path, help="the stage's log, for the flow's own timing line")
parser.add_argument("timing", type=Path, nargs="+", help="one report per mode and corner")
arguments = parser.parse_args()

failures = []

try:
    keys = pending_keys(arguments.pending)
except Unreadable as error:
    sys.exit(f"pending gate: FAIL {error}")

# Slack in each mode at each corner
scenes = {}
for path in arguments.timing:
    try:
        figures = read_timing(path)
    except Unreadable as error:
        failures.append(str(error))
        continue
    scene = (figures["mode"][0], figures["corner"][0])
    if scene in scenes:
        failures.append(f"{path} repeats {' '.join(scene)}")
    scenes[scene] = figures

spefs = {figures["spef"][0] for figures in scenes.values()}
defs = {figures["def"][0] for figures in scenes.values()}
if len(spefs) > 1 or len(defs) > 1:
    failures.append(f"the reports time different layouts or parasitics: {sorted(defs | spefs)}")

for mode in MODES:
    for corner, short in CORNERS.items():
        figures = scenes.get((mode, corner))
        if figures is None:
            failures.append(f"no timing report of {mode} at {corner}")
            continue
        unannotated, partial = figures["unannotated"]
        if int(unannotated) or int(partial):
            failures.append(f"{mode} {corner}: {unannotated} drivers without parasitics, {partial} partly without")
        if int(figures["unconstrained"][0]):
            failures.append(f"{mode} {corner}: {figures['unconstrained'][0]} endpoints without a check")
        line = f"{mode:<6}{corner:<5}"
        for check in ("setup", "hold"):
            slack, misses, endpoint = figures[check]
            line += f" {check} {slack:+8.1f} ps"
            if slack < 0 or misses > 0:
                line += f" ({misses} endpoints, worst {endpoint})"
                if not listed(keys, arguments.name, "slack", f"{check}/{mode}/{short}"):
                    failures.append(f"{check} slack {slack:+.3f} ps in {mode} at {corner} is not listed as pending")
        print(f"pending gate: {line}")

# Router markers of each detailed route
for path in arguments.drc:
    try:
        markers = count_markers(path)
    except Unreadable as error:
        failures.append(str(error))
        continue
    print(f"pending gate: {markers} router markers in {path}")
    if markers > 0 and not listed(keys, arguments.name, "routing"):
        failures.append(f"{markers} router markers in {path.name} are not listed as pending")

# The flow's own reading is printed beside the gate's figures and not judged.
# It times both corners in one session.
if arguments.log:
    try:
        timing = re.findall(r"^timing \S+: wns .*$", read_text(arguments.log), re.M)
        if not timing:
            raise Unreadable(f"no timing line in {arguments.log}")
        print(f"pending gate: flow's own reading, {timing[-1]}")
    except Unreadable as error:
        failures.append(str(error))

for failure in failures:
    print(f"pending gate: FAIL {failure}")
print(f"pending gate: {'FAIL' if failures else 'pass'}")
sys.exit(1 if failures else 0)
