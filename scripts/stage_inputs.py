#!/usr/bin/env python3
"""Redo a flow stage when the content of its own inputs changed.

OpenROAD-flow-scripts chains its stages by the dates of their databases, and does not see the
project's hook scripts or settings at all. Before each stage, mk/flow.mk calls this script with the
stage's result files and the files that steer it. It keeps a digest of those files' content beside
the results (STAGE.inputs). When the digest differs, or none was kept, the stage's results are
removed, so that the flow makes them, and every later stage, again.

Usage: stage_inputs.py RESULTS_DIR STAGE 'RESULT_GLOB ...' FILE...
       stage_inputs.py --record RESULTS_DIR STAGE 'RESULT_GLOB ...' FILE...   (keep the results, write the digest)
"""
import glob
import hashlib
import os
import sys


def digest(files):
    sha = hashlib.sha256()
    for path in files:
        with open(path, "rb") as handle:
            content = handle.read()
        sha.update(path.encode() + b"\0" + hashlib.sha256(content).hexdigest().encode() + b"\n")
    return sha.hexdigest()


def main(argv):
    record = argv[:1] == ["--record"]
    if record:
        argv = argv[1:]
    if len(argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    results, stage, patterns, files = argv[0], argv[1], argv[2].split(), argv[3:]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        print(f"stage_inputs: {stage}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(results, exist_ok=True)
    stamp = os.path.join(results, f"{stage}.inputs")
    now = digest(files)
    kept = open(stamp).read().strip() if os.path.isfile(stamp) else None
    if kept == now:
        print(f"stage_inputs: {stage}: inputs unchanged")
        return 0
    removed = []
    if not record:
        for pattern in patterns:
            for path in sorted(glob.glob(os.path.join(results, pattern))):
                os.remove(path)
                removed.append(os.path.basename(path))
    with open(stamp, "w") as handle:
        handle.write(now + "\n")
    why = "no digest kept" if kept is None else "inputs changed"
    action = "digest recorded, results kept" if record else f"removed {len(removed)} result files"
    print(f"stage_inputs: {stage}: {why}; {action}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
