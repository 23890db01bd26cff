#!/usr/bin/env python3
"""Hand-off package"""

import argparse
import hashlib
import os
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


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
