#!/usr/bin/env python3
"""Source dates by content."""

# Make decides by dates, and a fresh checkout dates every file at the
# checkout.  Each call puts a tracked file whose content is unchanged back
# to the date recorded for it in the build folder, then records every
# file's content hash and date again.  A stage is then rebuilt only when
# the content of one of its inputs has changed.

import hashlib
import json
import os
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def tracked_files(root):
    listing = subprocess.run(["git", "-C", root, "ls-files", "-z"],
                             check=True, capture_output=True).stdout
    return [name for name in listing.decode().split("\0") if name]


def main():
    root = sys.argv[1] if len(sys.argv) > 1 else "."
    record_path = os.path.join(root, "build", "source_times.json")
    if not os.path.isdir(os.path.join(root, "build")):
        return 0

    # Read the last record
    recorded = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            recorded = json.load(handle)

    # Restore dates of unchanged files
    current = {}
    restored = 0
    for name in tracked_files(root):
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        content = digest(path)
        mtime_ns = os.stat(path).st_mtime_ns
        entry = recorded.get(name)
        if entry and entry["sha256"] == content and entry["mtime_ns"] != mtime_ns:
            os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
            mtime_ns = entry["mtime_ns"]
            restored += 1
        current[name] = {"sha256": content, "mtime_ns": mtime_ns}

    # Record the present state
    changed = sum(1 for name, entry in current.items()
                  if name in recorded and recorded[name]["sha256"] != entry["sha256"])
    with open(record_path + ".partial", "w") as handle:
        json.dump(current, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".partial", record_path)
    print(f"source_times: {len(current)} files, {restored} dates restored, "
          f"{changed} changed since the last record", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
