#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time


def key(pattern, name):
    # A file's content counts, and where it stands among the inputs, but not
    # the folder that the checkout or the work folder lies in: a copied work
    # folder, or a checkout elsewhere, keeps its stages. A named file is
    # known by its place in the list. The makefiles' patterns reach this
    # script expanded by the shell, so an added file lengthens the list; a
    # pattern passed quoted keeps each match's path below its fixed folder.
    if not glob.has_magic(pattern):
        return ""
    fixed = pattern
    while glob.has_magic(fixed):
        fixed = os.path.dirname(fixed)
    return os.path.relpath(name, fixed or ".")


def digest(patterns, words):
    total = hashlib.sha256()
    for word in words:
        total.update(word.encode() + b"\0")
    for pattern in patterns:
        names = sorted(glob.glob(pattern, recursive=True))
        if not names:
            sys.exit(f"stage: input {pattern} matches nothing")
        total.update(b"\1")
        for name in names:
            if os.path.isdir(name):
                continue
            total.update(key(pattern, name).encode() + b"\0")
            with open(name, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="file that keeps the inputs' hash")
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--words", nargs="*", default=[], help="settings that count as inputs")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command:
        sys.exit("stage: no command")

    wanted = digest(options.inputs, options.words)
    done = os.path.exists(options.stamp) and open(options.stamp).read().strip() == wanted
    # A fresh checkout gives every input a new date, so the flow's own make
    # would redo the stage. Outputs of unchanged inputs are touched in order
    # instead, which makes them current for it.
    if done and all(os.path.exists(name) for name in options.outputs):
        now = time.time()
        for step, name in enumerate(options.outputs):
            os.utime(name, (now + step, now + step))
        print(f"stage: {os.path.basename(options.stamp)} is current")
        return 0

    # The flow's own make goes by dates, so outputs of changed inputs are
    # removed first, or it would find them current and do nothing.
    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    for name in options.outputs:
        if os.path.exists(name):
            os.remove(name)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [name for name in options.outputs if not os.path.exists(name)]
    if missing:
        sys.exit(f"stage: the command left out {' '.join(missing)}")
    os.makedirs(os.path.dirname(options.stamp) or ".", exist_ok=True)
    with open(options.stamp, "w") as handle:
        handle.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
