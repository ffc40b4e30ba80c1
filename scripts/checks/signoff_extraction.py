#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def fail(text):
    print(f"signoff_extraction: FAIL {text}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="sign-off level that the run must be of")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="layout that the reading links, as sign-off names it")
    parser.add_argument("--design", required=True, help="design name that each parasitics file must carry")
    parser.add_argument("--spef", action="append", required=True, help="sign-off's extraction of one corner")
    args = parser.parse_args()

    # SIGN-OFF RECORD
    # Net names survive most layout changes, so an extraction of an older layout would be read without a
    # warning. The run's record holds a checksum of the layout that it extracted.
    try:
        with open(args.report) as report_file:
            report = json.load(report_file)
        name = report["name"]
        recorded = report["inputs"][args.layout]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.level}: no run name or checksum of {args.layout} in {args.report}: {error!r}")
    if name != args.level:
        fail(f"{args.report} is a run of {name}, not of {args.level}")
    try:
        current = checksum(args.layout)
    except OSError as error:
        fail(f"{args.level}: cannot read {args.layout}: {error}")
    if current != recorded:
        fail(f"{args.report} is a run on another {args.layout} (recorded {recorded[:12]}, now {current[:12]}); "
             f"run sign-off on {args.level} again")

    # PARASITICS
    for path in args.spef:
        try:
            with open(path) as spef:
                header = [spef.readline() for _ in range(20)]
        except OSError as error:
            fail(f"{args.level}: cannot read {path}: {error.strerror}")
        if f'*DESIGN "{args.design}"\n' not in header:
            fail(f"{path} is not an extraction of {args.design}")

    print(f"signoff_extraction: PASS {args.level}, {len(args.spef)} extractions of the run on {args.layout} "
          f"({current[:12]})")


if __name__ == "__main__":
    main()
