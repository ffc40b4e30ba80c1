#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAIL = re.compile(r"^BENCH FAIL (\S+): (.*) at core cycle (\d+) fabric cycle (\d+) \(\d+\) "
                  r"after (read|write) ([0-9a-fA-F]{3}) size (\d) at fabric cycle (-?\d+)$")
SUMMARY = re.compile(r"^BENCH FAIL (\S+): (\d+) mismatches$")
COMPARISON = re.compile(r"^ahb_(hreadyout|hresp|hrdata) is ")

# Check messages that each cross-run may fail at: revision 1's new and replaced checks on the base RTL, and
# the checks that the change makes wrong on revision 1's RTL
EXPECTED = {
    "revision1-on-base": [
        r"^CONFIG reads [0-9a-f]{8}$",
        r"^a halfword read of SCALE gives ",
        r"^REVISION: a read of CONFIG ",
        r"^refused transfers: 008 reads [0-9a-f]{8}, expected ",
        r"^sub-word read \d of ",
        r"^sub-word read after a write: ",
        r"^sub-word read after a fabric reset: ",
        r"^sub-word reads behind a stalled CTRL write: read \d ",
        r"^shared bus: a read of CONFIG sampled in the release ERROR's first cycle gives [0-9a-f]{8}, error 0$",
    ],
    "locked-on-revision1": [
        r"^CONFIG reads [0-9a-f]{8}$",
        r"^a halfword read was not refused$",
    ],
}

REGISTER_CONFIG = 2


# A transfer whose response differs between release 1.3 and revision 1
def changed_transfer(write, address, size, taps):
    word = address >> 2
    mapped = word <= 3 or (word >> 6 == 1 and (word & 7) <= taps)
    if write or not mapped or size > 2:
        return False
    if address % (1 << size) != 0:
        return False
    return size < 2 or word == REGISTER_CONFIG


def judge(log, expected, taps):
    problems = []
    allowed = 0
    details = 0
    summary = None
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "BENCH PASS" in line:
            problems.append("the run passed")
        if not line.startswith("BENCH FAIL"):
            continue
        match = SUMMARY.match(line)
        if match:
            summary = int(match.group(2))
            continue
        match = FAIL.match(line)
        if not match:
            problems.append(f"unparsed: {line}")
            continue
        details += 1
        what = match.group(2)
        fabric_cycle = int(match.group(4))
        write = match.group(5) == "write"
        address = int(match.group(6), 16)
        size = int(match.group(7))
        age = fabric_cycle - int(match.group(8))
        if COMPARISON.match(what):
            # The ERROR response is two cycles long, so a comparison may differ up to two edges after the
            # transfer entered its data phase
            if changed_transfer(write, address, size, taps) and 1 <= age <= 2:
                allowed += 1
            else:
                problems.append(f"unexpected: {line}")
        elif any(re.match(pattern, what) for pattern in expected):
            allowed += 1
        else:
            problems.append(f"unexpected: {line}")
    if summary is None:
        problems.append("no mismatch count at the end of the run")
    elif summary != details:
        problems.append(f"{summary} mismatches counted, {details} printed")
    if allowed == 0:
        problems.append("no failure at the changed checks")
    return allowed, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", choices=sorted(EXPECTED), required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("logs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    match = re.search(r"localparam int INTERP_TAPS = (\d+);", pathlib.Path(args.package).read_text())
    if not match:
        print(f"cross-runs: FAIL {args.expect}: no INTERP_TAPS in {args.package}")
        return 1
    taps = int(match.group(1))

    failed = 0
    for log in args.logs:
        allowed, problems = judge(log, EXPECTED[args.expect], taps)
        if problems:
            failed += 1
            print(f"{args.expect} {log.stem}: {allowed} mismatches at the changed checks, {len(problems)} problems")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"{args.expect} {log.stem}: {allowed} mismatches, all at the changed checks")
    verdict = "FAIL" if failed else "PASS"
    print(f"cross-runs: {verdict} {args.expect}, {len(args.logs) - failed} of {len(args.logs)} runs fail where expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
