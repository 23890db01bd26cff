#!/usr/bin/env python3
"""Hand-off package"""

import argparse
import hashlib
import os
import re
import shutil
import sys

# Corners of the timing views, fastest first
CORNER_ORDER = ("fast", "typ", "slow")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def output_delays(path):
    """Smallest and largest clock-to-output delay of each output pin of a
    Liberty view, from every value of its cell_rise and cell_fall tables."""
    text = open(path).read()
    delays = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        # the pin's group ends at its matching brace
        depth, end = 1, match.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[match.end():end]
        if not re.search(r"direction\s*:\s*output\s*;", body):
            continue
        values = []
        for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S):
            found = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S)
            if not found:
                raise ValueError(f"{path}: a delay table of pin {name} has no values")
            values += [float(number) for number in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", found.group(1))]
        if values:
            delays[name] = (min(values), max(values))
    return delays


def check_corner_order(pairs):
    """Each corner's timing view must be timed at its own corner: every
    output's clock-to-output delays must rise from the fast view through the
    typical to the slow one. A fast view timed with the slow corner's delays
    would hide hold misses at the top level. Gives the list of faults."""
    views = {}
    for source, name in pairs:
        for corner in CORNER_ORDER:
            if name.endswith(f"_{corner}.lib"):
                views[corner] = source
    if not views:
        return []
    faults = [f"no {corner} timing view" for corner in CORNER_ORDER if corner not in views]
    if faults:
        return faults
    try:
        delays = {corner: output_delays(views[corner]) for corner in CORNER_ORDER}
    except (OSError, ValueError) as error:
        return [str(error)]
    pins = set(delays["slow"])
    if not pins:
        return [f"{views['slow']} gives no clock-to-output delay"]
    for corner in CORNER_ORDER:
        if set(delays[corner]) != pins:
            faults.append(f"the {corner} view's timed outputs differ from the slow view's")
    if faults:
        return faults
    for pin in sorted(pins):
        for index, bound in ((0, "smallest"), (1, "largest")):
            figures = [delays[corner][pin][index] for corner in CORNER_ORDER]
            if not figures[0] < figures[1] < figures[2]:
                faults.append(f"{pin}: {bound} clock-to-output delay fast {figures[0]:.3f}, typ {figures[1]:.3f}, "
                              f"slow {figures[2]:.3f} does not rise from fast to slow")
    if not faults:
        print(f"handoff: clock-to-output delays of {len(pins)} outputs rise from the fast view through the typical "
              f"to the slow one")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views and write their manifest.")
    parser.add_argument("--out", required=True, help="folder to fill, emptied first")
    parser.add_argument("--commit", default="unknown", help="commit that the views come from")
    parser.add_argument("views", nargs="+", metavar="SOURCE=NAME", help="a built view and its name in the package")
    args = parser.parse_args()

    # check every view before anything is copied
    missing = []
    pairs = []
    for entry in args.views:
        source, _, name = entry.partition("=")
        name = name or os.path.basename(source)
        if not os.path.isfile(source):
            missing.append(f"{source} is missing")
        elif os.path.getsize(source) == 0:
            missing.append(f"{source} is empty")
        pairs.append((source, name))
    for line in missing:
        print(f"handoff: {line}")
    if missing:
        print(f"handoff: FAIL {len(missing)} of {len(pairs)} views missing or empty")
        return 1

    # each corner's timing view carries its own corner's delays
    faults = check_corner_order(pairs)
    for line in faults:
        print(f"handoff: {line}")
    if faults:
        print(f"handoff: FAIL {len(faults)} faults in the corner order of the timing views")
        return 1

    # copy and record
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    rows = []
    for source, name in pairs:
        target = os.path.join(args.out, name)
        shutil.copyfile(source, target)
        rows.append((name, os.path.getsize(target), sha256(target)))
        print(f"handoff: {name} from {source}")
    with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
        manifest.write(f"# Tynset-EC hand-off views of commit {args.commit}, written by scripts/handoff.py\n")
        manifest.write("# file bytes sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name} {size} {digest}\n")
    print(f"handoff: PASS {len(rows)} views in {args.out}, listed in MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
