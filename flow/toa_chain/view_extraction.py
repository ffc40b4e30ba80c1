#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys


def fail(text):
    print(f"view_extraction: FAIL {text}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--layout", required=True, help="layout that the views are written from, as sign-off names it")
    parser.add_argument("--design", required=True, help="design name that each parasitics file must carry")
    parser.add_argument("--spef", action="append", required=True, help="sign-off's extraction of one corner")
    args = parser.parse_args()

    # SIGN-OFF RECORD
    # Sign-off writes its extraction and its record in one run folder, and the record holds a checksum of
    # the layout that it read. Net names survive most layout changes, so a stale extraction would be read
    # without a warning.
    try:
        with open(args.report) as report_file:
            recorded = json.load(report_file)["inputs"][args.layout]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no checksum of {args.layout} in {args.report}: {error!r}")
    try:
        current = checksum(args.layout)
    except OSError as error:
        fail(f"cannot read {args.layout}: {error}")
    if current != recorded:
        fail(f"{args.report} is a run on another {args.layout} (recorded {recorded[:12]}, now {current[:12]}); "
             f"run sign-off on the partition again before its views")

    # PARASITICS
    for path in args.spef:
        try:
            with open(path) as spef:
                header = [spef.readline() for _ in range(20)]
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if f'*DESIGN "{args.design}"\n' not in header:
            fail(f"{path} is not an extraction of {args.design}")

    print(f"view_extraction: PASS {len(args.spef)} extractions of {args.design} from the sign-off run on "
          f"{args.layout} ({current[:12]})")


if __name__ == "__main__":
    main()
