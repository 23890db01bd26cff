#!/usr/bin/env python3
"""Source dates by content

A new checkout gives every file the date of the checkout, so make would redo
every stage whose results came back with the build folder. This keeps, in the
build folder, the content hash and date of each committed file. A file whose
content is unchanged gets its recorded date back; a changed file keeps its
new date and is recorded with it. A file seen for the first time is dated by
its last commit when it is unmodified and its own date is later.
"""

import hashlib
import json
import os
import subprocess
import sys


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name and os.path.isfile(name)]


def commit_dates():
    # one pass over the history, newest first
    log = subprocess.run(["git", "log", "--format=@%ct", "--name-only"], capture_output=True, check=True, text=True)
    dates = {}
    current = None
    for line in log.stdout.splitlines():
        if line.startswith("@"):
            current = int(line[1:])
        elif line and line not in dates:
            dates[line] = current
    return dates


def modified_files():
    status = subprocess.run(["git", "status", "--porcelain", "-z"], capture_output=True, check=True)
    return {entry[3:] for entry in status.stdout.decode().split("\0") if len(entry) > 3}


def content_hash(name):
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    record_path = sys.argv[1]
    if not os.path.isdir(os.path.dirname(record_path) or "."):
        return 0
    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError):
        print("keep_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)
    first_dates = None
    modified = None
    restored = changed = 0

    # restore or record each file's date
    for name in files:
        digest = content_hash(name)
        entry = record.get(name)
        if entry and entry["sha256"] == digest:
            if int(os.stat(name).st_mtime) != entry["mtime"]:
                os.utime(name, (entry["mtime"], entry["mtime"]))
                restored += 1
            continue
        mtime = int(os.stat(name).st_mtime)
        if entry is None:
            if first_dates is None:
                first_dates, modified = commit_dates(), modified_files()
            if name not in modified and first_dates.get(name) and first_dates[name] < mtime:
                mtime = first_dates[name]
                os.utime(name, (mtime, mtime))
        record[name] = {"sha256": digest, "mtime": mtime}
        changed += 1

    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    if restored or changed:
        print(f"keep_dates: {restored} dates restored, {changed} files recorded", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
