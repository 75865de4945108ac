#!/usr/bin/env python3
"""Set each committed, unmodified file's time to that of the last commit that changed it.

The flow's make rules and OpenROAD-flow-scripts decide by file dates. A fresh checkout dates every
file at checkout time, which would send every stage of a kept build folder back to synthesis. With
each file dated by its last change, a stage is redone only when one of its committed inputs changed
after it was built. Files with uncommitted changes keep their own dates. Prints one summary line.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    try:
        root = git("rev-parse", "--show-toplevel").strip()
    except (OSError, subprocess.CalledProcessError) as error:
        # Without a repository the dates stay as they are, and the stage digests still decide
        print(f"restore_mtime: no git checkout here ({error}); file dates left as they are")
        return 0
    os.chdir(root)
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    changed = set()
    for line in git("status", "--porcelain", "-z", "--untracked-files=no").split("\0"):
        if len(line) > 3:
            changed.add(line[3:])
    stamp = {}
    when = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames", "HEAD").splitlines():
        if line.startswith("@"):
            when = int(line[1:])
        elif line and line not in stamp:
            stamp[line] = when
    done = kept = 0
    for path in sorted(tracked):
        if path in changed or path not in stamp or not os.path.isfile(path) or os.path.islink(path):
            kept += 1
            continue
        os.utime(path, (stamp[path], stamp[path]))
        done += 1
    print(f"restore_mtime: {done} files dated by their last commit, {kept} left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
