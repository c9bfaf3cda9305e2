#!/usr/bin/env python3
"""Flow stage runner that reruns a stage only when its inputs' content changed.

Steps of one stage are separated by a lone && on the command line."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys


def digest(paths, after, command, stamps):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode())
    for name in after:
        stamp = os.path.join(stamps, name)
        if not os.path.exists(stamp):
            sys.exit(f"stage: {name} has not been run")
        hasher.update(open(stamp, "rb").read())
    for pattern in paths:
        matches = sorted(glob.glob(pattern))
        if not matches:
            sys.exit(f"stage: no file matches {pattern}")
        for path in matches:
            hasher.update(path.encode())
            hasher.update(open(path, "rb").read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    if "--" not in sys.argv:
        sys.exit("stage: no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command")

    stamp = os.path.join(args.stamps, args.stage)
    key = digest(args.inputs, args.after, command, args.stamps)
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if outputs_present and os.path.exists(stamp) and open(stamp).read() == key:
        print(f"stage {args.stage}: inputs unchanged, kept")
        return

    print(f"stage {args.stage}: running", flush=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    steps = [[]]
    for word in command:
        if word == "&&":
            steps.append([])
        else:
            steps[-1].append(word)
    for step in steps:
        result = subprocess.run(step)
        if result.returncode != 0:
            sys.exit(f"stage {args.stage}: failed with exit code {result.returncode}")
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {args.stage}: missing {' '.join(missing)}")
    os.makedirs(args.stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key)
    print(f"stage {args.stage}: done")


if __name__ == "__main__":
    main()
