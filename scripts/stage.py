#!/usr/bin/env python3
"""Runs one build stage (stage.py NAME --build DIR --in .. --out .. -- COMMAND) unless the content of its inputs and its command are unchanged.

The stamp of a stage is a SHA-256 over its command, the environment words it names and the
content of every input file, so a stage reruns when an input changes, not when its date does.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command, names):
    total = hashlib.sha256()
    total.update(command.encode())
    for name in names:
        total.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in paths:
        total.update(f"\0{path}\0".encode())
        try:
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
        except OSError as error:
            sys.exit(f"stage: input {path}: {error.strerror}")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name")
    parser.add_argument("--build", required=True, help="folder of stamps and logs")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that count")
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    command = " ".join(words[split + 1:])
    if not command:
        sys.exit("stage: no command")

    stamps = os.path.join(args.build, "stamps")
    logs = os.path.join(args.build, "logs")
    os.makedirs(stamps, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    stamp = os.path.join(stamps, args.name)
    log = os.path.join(logs, args.name + ".log")

    key = digest(args.inputs, command, args.env)
    done = os.path.exists(stamp) and open(stamp).read().strip() == key
    if done and all(os.path.exists(path) for path in args.outputs):
        print(f"{args.name}: unchanged, skipped")
        return

    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.name}: running, log {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    elapsed = time.time() - start
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(log) as handle:
            tail = handle.readlines()[-40:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else f"missing {' '.join(missing)}"
        sys.exit(f"{args.name}: failed ({reason}) after {elapsed:.0f} s")
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
