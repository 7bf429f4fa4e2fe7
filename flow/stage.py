#!/usr/bin/env python3
"""Flow stage runner keyed on input content."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path


def digest(inputs, commands):
    hasher = hashlib.sha256()
    for command in commands:
        hasher.update(command.encode() + b"\0")
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        hasher.update(hashlib.sha256(path.read_bytes()).digest())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="file that keeps the hash of the last good run")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--run", action="append", default=[], help="shell command, in order")
    args = parser.parse_args()

    stamp = Path(args.stamp)
    stage = stamp.stem
    current = digest(args.inputs, args.run)
    if stamp.is_file() and stamp.read_text().strip() == current:
        print(f"stage {stage}: inputs unchanged, nothing to do")
        return 0

    # Drop the stamp first so that a failed run is redone next time
    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    for command in args.run:
        print(f"stage {stage}: {command}", flush=True)
        result = subprocess.run(["bash", "-o", "pipefail", "-c", command])
        if result.returncode != 0:
            print(f"stage {stage}: failed with exit code {result.returncode}")
            return result.returncode

    stamp.write_text(current + "\n")
    print(f"stage {stage}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
