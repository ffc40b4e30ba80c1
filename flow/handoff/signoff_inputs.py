#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def fail(text):
    print(f"signoff_inputs: FAIL {text}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, help="sign-off report.json of a level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Sign-off records a checksum of every file that it read. The package stands for the signed-off
    # layouts only where the files in the checkout and the build are still those files.
    lines = []
    changed = 0
    for path in args.report:
        try:
            with open(path) as report_file:
                report = json.load(report_file)
            inputs = report["inputs"]
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the inputs and verdict of {path}: {error}")
        differing = []
        for name, recorded in sorted(inputs.items()):
            current = checksum(name) if os.path.isfile(name) else "missing"
            if current != recorded:
                differing.append(f"{name} ({'missing' if current == 'missing' else 'changed'})")
        changed += len(differing)
        lines.append(f"{path}: verdict {verdict}, {len(inputs)} inputs, {len(differing)} changed since the run")
        lines += [f"  {name}" for name in differing]
    status = "FAIL" if changed else "PASS"
    lines.append(f"signoff_inputs: {status} {changed} inputs of {len(args.report)} sign-off runs differ from the files "
                 f"that the package reads")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if changed else 0)


if __name__ == "__main__":
    main()
