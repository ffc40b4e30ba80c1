#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys

GRADE_CLOCKS = re.compile(r"^set grade_clock \{(.*)\}\s*$", re.M)
GRADE_CLOCK = re.compile(r"(\d+) \{(\S+) (\S+)\}")
CORE_CLOCK = re.compile(r"^create_clock -name clk_core -period (\S+) ", re.M)
CORE_SETUP = re.compile(r"^set_clock_uncertainty -setup (\S+) clk_core$", re.M)


def fail(text):
    print(f"manifest: FAIL {text}")
    sys.exit(2)


def commit():
    """HEAD, marked dirty when the work tree differs from it."""
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return head + ("-dirty" if status.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def grade_clock(grade, constraints, effective):
    """The grade's core clock in ps, as the constraints set it and as each level's sign-off run read it.
    Returns the line that the manifest states, and a fault or None."""
    try:
        with open(constraints) as sdc:
            table = GRADE_CLOCKS.search(sdc.read())
    except OSError as error:
        return f"speed grade {grade}: clock not read", f"cannot read {constraints}: {error.strerror}"
    clocks = {name: (float(period), float(setup)) for name, period, setup in GRADE_CLOCK.findall(table.group(1))} \
        if table else {}
    if grade not in clocks:
        return f"speed grade {grade}: clock not read", f"{constraints} sets no clock for grade {grade}"
    period, setup = clocks[grade]
    line = (f"speed grade {grade}: clk_core {period / 1000:.3f} ns ({1e3 / period:.2f} GHz) in func, "
            f"setup uncertainty {setup:g} ps")
    runs = []
    for entry in effective:
        level, _, path = entry.partition("=")
        try:
            with open(path) as sdc:
                text = sdc.read()
        except OSError as error:
            return line, f"cannot read sign-off's constraints of {level} ({path}): {error.strerror}"
        read_period, read_setup = CORE_CLOCK.search(text), CORE_SETUP.search(text)
        if not read_period or not read_setup:
            return line, f"{path} sets no clk_core period or setup uncertainty"
        if abs(float(read_period.group(1)) * 1000 - period) > 0.5 or abs(float(read_setup.group(1)) * 1000 - setup) > 0.05:
            return line, (f"sign-off's run of {level} timed clk_core at {read_period.group(1)} ns with "
                          f"{read_setup.group(1)} ns setup uncertainty, not at grade {grade}")
        runs.append(level)
    return f"{line}, as sign-off's runs {' and '.join(runs)} read it", None


def note_name(package, path):
    return os.path.relpath(path, package).replace(os.sep, "__")


def read_note(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return None
    with open(path) as note:
        return note.read().strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True)
    parser.add_argument("--expected", required=True, help="file listing every file that the package needs")
    parser.add_argument("--notes", required=True, help="folder of the notes that each step leaves")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", required=True, help="speed grade of the package")
    parser.add_argument("--constraints", required=True, help="constraints that set each grade's core clock")
    parser.add_argument("--effective", action="append", required=True,
                        help="LEVEL=PATH, functional constraints as sign-off's run of a level read them")
    args = parser.parse_args()

    try:
        with open(args.expected) as listing:
            expected = [line.strip() for line in listing if line.strip()]
    except OSError as error:
        fail(f"cannot read {args.expected}: {error}")
    if not expected:
        fail(f"{args.expected} lists no file")
    made = os.path.join(args.notes, "made")
    failed = os.path.join(args.notes, "failed")
    revision = commit()

    # FILES
    # Every expected file, then whatever else the package folder holds (logs and step notes aside).
    present = []
    skipped = {os.path.normpath(made), os.path.normpath(failed), os.path.normpath(args.out)}
    for root, folders, files in os.walk(args.package):
        folders[:] = [name for name in folders if os.path.normpath(os.path.join(root, name)) not in skipped]
        present += [os.path.normpath(os.path.join(root, name)) for name in files
                    if os.path.normpath(os.path.join(root, name)) not in skipped]
    listed = [os.path.normpath(path) for path in expected]
    extra = sorted(set(present) - set(listed))

    rows = []
    missing = 0
    for path in listed + extra:
        name = note_name(args.package, path)
        note = read_note(made, name)
        maker, source = note.split("\t", 1) if note and "\t" in note else (note or "log of a step", "-")
        if os.path.isfile(path):
            rows.append([os.path.relpath(path, args.package), str(os.path.getsize(path)), checksum(path), maker, source,
                         revision])
        else:
            reason = read_note(failed, name) or "not made: a step before it failed or was not run (see the make output)"
            rows.append([os.path.relpath(path, args.package), "-", "-", f"MISSING: {reason}", source, revision])
            missing += 1

    clock, clock_fault = grade_clock(args.grade, args.constraints, args.effective)
    with open(args.out, "w") as out:
        out.write(f"# hand-off package of toa_chain and toa_combiner, commit {revision}\n")
        out.write(f"# {clock}\n" if not clock_fault else f"# {clock}; NOT CONFIRMED: {clock_fault}\n")
        out.write("\t".join(["file", "bytes", "sha256", "made by", "source", "commit"]) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    if clock_fault:
        print(f"manifest: FAIL {clock_fault}")
    if missing:
        print(f"manifest: FAIL {missing} of {len(listed)} files of the package missing, listed in {args.out}")
    if clock_fault or missing:
        sys.exit(1)
    print(f"manifest: PASS {len(listed)} files of the package and {len(extra)} logs and reports listed in {args.out}, "
          f"commit {revision}, {clock}")


if __name__ == "__main__":
    main()
