#!/usr/bin/env python3
# ==========================================================================
# build_hashes.py
# Hashes of a build's stage results, or two builds compared
# ==========================================================================

import argparse
import fnmatch
import hashlib
import re
import struct
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHUNK = 1 << 20

# GDSII records
HEADER = 0x0002
BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# Text lines normalised before hashing
# Only lines that two builds of one commit were seen to write differently
# belong here. The SPEF header's *DATE is the time of extraction, and every
# other line of these files matched.
TEXT_RULES = [
    ("views/*/*.spef", re.compile(rb'^\*DATE "[^"\r\n]*"\r?\n?$'), b'*DATE ""\n', "*DATE line blanked"),
]
TEXT_HEAD_LINES = 20


class Unreadable(Exception):
    pass


# ==========================================================================
# Flow
# ==========================================================================

def read_flow(makefile):
    text = makefile.read_text()
    names = dict(re.findall(r"^(slice|top)\s*:=\s*(\S+)\s*$", text, re.M))
    corners = re.search(r"^abstract_corners\s*:=\s*(.+)$", text, re.M)
    calls = re.findall(r"openroad_stage,\$\((slice|top)\),(\w+),(\w+),", text)
    if set(names) != {"slice", "top"} or not corners or not calls:
        sys.exit(f"build_hashes: {makefile} does not give the levels, stages and abstract corners")

    stages = {names["slice"]: [], names["top"]: []}
    for role, number, stage in calls:
        stages[names[role]].append(f"{number}_{stage}")
    return names["slice"], names["top"], stages, corners.group(1).split()


# ==========================================================================
# Items
# ==========================================================================

class Item:
    def __init__(self, key, name, stage, expected):
        self.key = key
        self.name = name
        self.stage = stage
        self.expected = expected


def stage_of(stem, stages):
    # Longest stage name that the file's name starts with
    owners = [stage for stage in stages if stem == stage or stem.startswith(stage + "_")]
    return max(owners, key=len) if owners else None


def level_items(build, group, level, stages, slice_level, corners):
    folder = build / level
    order = ["1_synth"] + stages
    items = [Item((group, 0, 1, ""), f"{level}/1_synth.v", f"{level} 1_synth", True)]
    for index, stage in enumerate(stages, 1):
        items.append(Item((group, index, 0, ""), f"{level}/{stage}.odb", f"{level} {stage}", True))

    # Netlists and databases that the stages wrote beside their results
    known = {item.name for item in items}
    found = sorted(folder.glob("*.v")) + sorted(folder.glob("*.def")) + sorted(folder.glob("*.odb"))
    for path in found:
        name = f"{level}/{path.name}"
        if name in known:
            continue
        owner = stage_of(path.stem, order)
        index = order.index(owner) if owner else len(order)
        label = f"{level} {owner}" if owner else f"{level} other"
        items.append(Item((group, index, 1, path.name), name, label, False))

    after = len(order) + 1
    items.append(Item((group, after, 0, ""), f"{level}/6_final.gds", f"{level} GDS", True))

    if level == slice_level:
        lef = f"{level}/abstract/{level}.lef"
        items.append(Item((group, after + 1, 0, lef), lef, f"{level} abstract", True))
        for corner in corners:
            lib = f"{level}/abstract/{level}_{corner}.lib"
            items.append(Item((group, after + 1, 1, lib), lib, f"{level} abstract", True))
        for path in sorted((folder / "abstract" / "raw").glob("*.v")):
            name = path.relative_to(build).as_posix()
            items.append(Item((group, after + 1, 2, name), name, f"{level} abstract", False))
    return items


def view_items(build, group, levels):
    items = []
    for index, level in enumerate(levels):
        folder = build / "views" / level
        if not folder.is_dir():
            items.append(Item((group, index, 0, ""), f"views/{level}/", f"views {level}", True))
            continue
        for path in sorted(item for item in folder.rglob("*") if item.is_file()):
            name = path.relative_to(build).as_posix()
            items.append(Item((group, index, 1, name), name, f"views {level}", False))
    return items


def build_items(build, flow):
    slice_level, top_level, stages, corners = flow
    items = []
    for group, level in enumerate((slice_level, top_level)):
        items += level_items(build, group, level, stages[level], slice_level, corners)
    items += view_items(build, 2, (slice_level, top_level))
    return items


# ==========================================================================
# Hashes
# ==========================================================================

def hash_plain(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        while block := file.read(CHUNK):
            digest.update(block)
    return digest.hexdigest(), ""


def hash_gds(path):
    # The twelve date words of BGNLIB and BGNSTR are zeroed, all else is
    # hashed as written. Bytes after ENDLIB may only be zero padding.
    data = bytearray(Path(path).read_bytes())
    size = len(data)
    position = 0
    dated = 0
    ended = False
    while position < size:
        if position + 4 > size:
            raise Unreadable(f"record header cut off at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if position == 0 and record != HEADER:
            raise Unreadable(f"first record is 0x{record:04x}, not HEADER")
        if length < 4 or length % 2:
            raise Unreadable(f"record 0x{record:04x} at byte {position} has length {length}")
        if position + length > size:
            raise Unreadable(f"record 0x{record:04x} at byte {position} runs past the end, the file is truncated")
        if record in DATED:
            if length != 28:
                raise Unreadable(f"{DATED[record]} at byte {position} has length {length}, not 28")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise Unreadable("no ENDLIB record, the file is truncated")
    if any(data[position:]):
        raise Unreadable(f"{size - position} bytes after ENDLIB that are not padding")
    if dated == 0:
        raise Unreadable("no BGNLIB record")
    return hashlib.sha256(data).hexdigest(), f"GDS dates zeroed in {dated} records"


def hash_text(path, pattern, replacement, label):
    digest = hashlib.sha256()
    changed = False
    with open(path, "rb") as file:
        for _ in range(TEXT_HEAD_LINES):
            line = file.readline()
            if not line:
                break
            if not changed and pattern.match(line):
                line = replacement
                changed = True
            digest.update(line)
        while block := file.read(CHUNK):
            digest.update(block)
    return digest.hexdigest(), label if changed else "no date line, hashed as written"


def hash_item(build, item):
    path = build / item.name
    if item.name.endswith("/"):
        return None, "missing folder"
    if not path.is_file():
        return None, "missing"
    try:
        if path.suffix == ".gds":
            return hash_gds(path)
        for glob, pattern, replacement, label in TEXT_RULES:
            if fnmatch.fnmatch(item.name, glob):
                return hash_text(path, pattern, replacement, label)
        return hash_plain(path)
    except Unreadable as error:
        print(f"build_hashes: ERROR {path}: {error}", file=sys.stderr)
        return None, f"unreadable: {error}"
    except OSError as error:
        print(f"build_hashes: ERROR {path}: {error}", file=sys.stderr)
        return None, f"unreadable: {error.strerror}"


# ==========================================================================
# Reports
# ==========================================================================

def print_rules():
    print("Normalised before hashing:")
    print("  every .gds                BGNLIB and BGNSTR date words zeroed")
    for glob, _, _, label in TEXT_RULES:
        print(f"  {glob:<25} {label}")
    print("  views/logs/ holds the view sessions' logs and work files, and is not hashed")
    print()


def list_build(build, flow):
    items = build_items(build, flow)
    width = max(len(item.name) for item in items)
    failed = 0
    print(f"Build {build}")
    print_rules()
    print(f"{'Item':<{width}}  {'SHA-256':<64}  Note")
    for item in items:
        digest, note = hash_item(build, item)
        if digest is None:
            failed += 1
        print(f"{item.name:<{width}}  {digest or '-':<64}  {note}")
    print()
    print(f"{len(items)} items, {failed} missing or unreadable")
    return 1 if failed else 0


def compare_builds(first, second, flow, labels):
    items = {}
    for build in (first, second):
        for item in build_items(build, flow):
            if item.name not in items or item.expected:
                items[item.name] = item
    items = sorted(items.values(), key=lambda item: item.key)

    width = max(len(item.name) for item in items)
    print(f"A  {labels[0]}")
    print(f"B  {labels[1]}")
    print_rules()
    print(f"{'Item':<{width}}  {'Hash A':<16}  {'Hash B':<16}  Result")

    differing = []
    missing = []
    for item in items:
        digest_a, note_a = hash_item(first, item)
        digest_b, note_b = hash_item(second, item)
        if digest_a is None or digest_b is None:
            result = "; ".join(f"{side} {note}" for side, digest, note in (("A", digest_a, note_a), ("B", digest_b, note_b))
                               if digest is None)
            missing.append(item)
            if digest_a or digest_b:
                differing.append(item)
        elif digest_a == digest_b:
            result = "same"
        else:
            result = "differs"
            differing.append(item)
        print(f"{item.name:<{width}}  {(digest_a or '-')[:16]:<16}  {(digest_b or '-')[:16]:<16}  {result}")

    print()
    same = len(items) - len(set(differing) | set(missing))
    print(f"{len(items)} items: {same} same, {len(differing)} differ, {len(missing)} missing or unreadable")
    if differing:
        print(f"First difference in flow order: {differing[0].stage} ({differing[0].name})")
    if missing:
        print(f"First missing or unreadable item: {missing[0].name}")
    return 1 if differing or missing else 0


# ==========================================================================
# Main
# ==========================================================================

parser = argparse.ArgumentParser(description="SHA-256 of every stage result of a build, or two builds compared")
parser.add_argument("build", nargs="?", type=Path)
parser.add_argument("--compare", nargs=2, type=Path, metavar=("A", "B"))
parser.add_argument("--labels", nargs=2, metavar=("A", "B"), default=("build A", "build B"),
                    help="how each build was made, printed in place of its folder")
parser.add_argument("--makefile", type=Path, default=ROOT / "Makefile",
                    help="Makefile that gives the levels and stages (default: the repository's)")
arguments = parser.parse_args()

if bool(arguments.build) == bool(arguments.compare):
    parser.error("give one build folder or --compare A B")
for folder in arguments.compare or [arguments.build]:
    if not folder.is_dir():
        sys.exit(f"build_hashes: no build folder {folder}")

flow = read_flow(arguments.makefile)
if arguments.compare:
    sys.exit(compare_builds(*[folder.resolve() for folder in arguments.compare], flow, arguments.labels))
sys.exit(list_build(arguments.build.resolve(), flow))
