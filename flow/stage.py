#!/usr/bin/env python3
# =============================================================================
# stage.py  Content stamps of the flow's stages
# =============================================================================

import argparse
import glob
import hashlib
import os
import sys
import time

# The flow under these stages decides by file dates. A checkout laid anew
# dates every source after the results, and copied views date their copies,
# so a stage is judged here by the content of its inputs. A stage whose
# inputs are unchanged gets its results dated again in their first order, so
# that the flow below takes them as made.


def shown(path):
    full = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return full[len(here):] if full.startswith(here) else full


def digest(inputs, values):
    hasher = hashlib.sha256()
    for value in values:
        hasher.update(b"value\0" + value.encode() + b"\0")
    for path in sorted(set(shown(path) for path in inputs)):
        hasher.update(b"file\0" + path.encode() + b"\0")
        if not os.path.isfile(path):
            hasher.update(b"missing\0")
            continue
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                hasher.update(block)
    return hasher.hexdigest()


def matches(folder, patterns):
    found = set()
    for pattern in patterns:
        found.update(path for path in glob.glob(os.path.join(folder, pattern)) if os.path.isfile(path))
    return found


def stamp_path(folder, name):
    return os.path.join(folder, "stamps", name)


def fresh(args):
    path = stamp_path(args.folder, args.name)
    if not os.path.isfile(path):
        print(f"{args.name}: no stamp, the stage runs")
        return 1
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != digest(args.inputs, args.values):
        print(f"{args.name}: inputs changed, the stage runs")
        return 1
    outputs = [os.path.join(args.folder, line) for line in lines[1:]]
    missing = [path for path in outputs if not os.path.isfile(path)]
    if not outputs or missing:
        print(f"{args.name}: {len(missing)} results missing, the stage runs")
        return 1

    # New dates follow the newest input, in the order the stage made them.
    newest = max([os.stat(path).st_mtime_ns for path in args.inputs if os.path.isfile(path)], default=0)
    start = max(time.time_ns(), newest) + 1_000_000
    for index, path in enumerate(outputs):
        when = start + index * 1_000_000
        os.utime(path, ns=(when, when))
    print(f"{args.name}: inputs unchanged, {len(outputs)} results kept")
    return 0


def clear(args):
    path = stamp_path(args.folder, args.name)
    if os.path.exists(path):
        os.remove(path)
    for output in matches(args.folder, args.outputs):
        os.remove(output)
    return 0


def record(args):
    outputs = matches(args.folder, args.outputs)
    if not outputs:
        print(f"{args.name}: the stage left no results matching {' '.join(args.outputs)}", file=sys.stderr)
        return 1
    ordered = sorted(outputs, key=lambda path: (os.stat(path).st_mtime_ns, path))
    path = stamp_path(args.folder, args.name)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(digest(args.inputs, args.values) + "\n")
        for output in ordered:
            stream.write(os.path.relpath(output, args.folder) + "\n")
    print(f"{args.name}: stamp written for {len(ordered)} results")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Content stamps of the flow's stages")
    parser.add_argument("action", choices=["fresh", "clear", "record"])
    parser.add_argument("folder", help="work folder of the level")
    parser.add_argument("name", help="stage name")
    parser.add_argument("--outputs", default="", help="result patterns, relative to the folder")
    parser.add_argument("--values", default="", help="settings that the stage depends on")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()
    args.outputs = args.outputs.split()
    args.values = args.values.split()
    return {"fresh": fresh, "clear": clear, "record": record}[args.action](args)


if __name__ == "__main__":
    sys.exit(main())
