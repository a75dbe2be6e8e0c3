#!/usr/bin/env python3
"""Keep the dates of unchanged sources, so that make rebuilds a stage when its inputs' content changes.

The flow's make (and OpenROAD-flow-scripts under it) compares file dates. A fresh checkout gives every source a new
date, which would make every stage of a kept build folder look out of date. This script keeps a manifest in the
build folder of each source file's checksum and date: a file whose content matches the manifest gets its recorded
date back, and a file that is new or changed keeps its own date and enters the manifest with it.

    keep_dates.py MANIFEST          restore and update (run by flow.mk before any target)
    keep_dates.py MANIFEST --check  exit 1 when any source file differs from the manifest, changing nothing
"""

import argparse
import hashlib
import json
import os
import sys


def source_files(root):
    """Every file of the checkout outside the build folder and hidden folders (git is not needed)."""
    names = []
    for folder, subfolders, files in os.walk(root):
        relative = os.path.relpath(folder, root)
        subfolders[:] = sorted(d for d in subfolders
                               if not d.startswith(".") and d != "__pycache__"
                               and not (relative == "." and d == "build"))
        names.extend(os.path.normpath(os.path.join(relative, name)) for name in files)
    return sorted(names)


def checksum(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("manifest")
    parser.add_argument("--root", default=".")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    old = {}
    if os.path.exists(args.manifest):
        with open(args.manifest) as handle:
            old = json.load(handle)

    new, restored, changed = {}, 0, []
    for name in source_files(args.root):
        path = os.path.join(args.root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        digest = checksum(path)
        entry = old.get(name)
        if entry and entry["sha1"] == digest:
            if not args.check and os.stat(path).st_mtime_ns != entry["mtime_ns"]:
                os.utime(path, ns=(entry["mtime_ns"], entry["mtime_ns"]))
                restored += 1
            new[name] = entry
        else:
            changed.append(name)
            new[name] = {"sha1": digest, "mtime_ns": os.stat(path).st_mtime_ns}

    if args.check:
        for name in changed:
            print(f"keep_dates: {name} is new or changed")
        return 1 if changed else 0

    os.makedirs(os.path.dirname(os.path.abspath(args.manifest)), exist_ok=True)
    temporary = f"{args.manifest}.{os.getpid()}.tmp"
    with open(temporary, "w") as handle:
        json.dump(new, handle, indent=0, sort_keys=True)
    os.replace(temporary, args.manifest)
    print(f"keep_dates: {restored} dates restored, {len(changed)} files new or changed, {len(new)} in all",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
