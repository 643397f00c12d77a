#!/usr/bin/env python3
"""Check that a speed grade's bench differs from the 1.2 bench by one line only.

Every file under tb/ and tests/cases/ of the old and new source copies is compared. The named file
must differ in exactly one line, which must read as given in the new copy; every other file must be
equal. Prints PASS or a FAIL line for each difference, and exits 1 on any FAIL.
"""
import argparse
import difflib
import os
import sys


def files_under(root, folders):
    found = set()
    for folder in folders:
        base = os.path.join(root, folder)
        if not os.path.isdir(base):
            sys.exit(f"FAIL {base} is missing")
        for path, _, names in os.walk(base):
            for name in names:
                found.add(os.path.relpath(os.path.join(path, name), root))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="copy with the 1.2 bench")
    parser.add_argument("--new", required=True, help="copy with the grade's bench")
    parser.add_argument("--file", required=True, help="the one file allowed to differ")
    parser.add_argument("--line", required=True, help="the one changed line, as the new copy has it")
    args = parser.parse_args()

    folders = ["tb", "tests/cases"]
    old, new = files_under(args.old, folders), files_under(args.new, folders)
    failures = []
    for name in sorted(old ^ new):
        failures.append(f"FAIL {name} is only in {'the old' if name in old else 'the new'} copy")
    compared = 0
    for name in sorted(old & new):
        compared += 1
        with open(os.path.join(args.old, name), "rb") as handle:
            old_text = handle.read()
        with open(os.path.join(args.new, name), "rb") as handle:
            new_text = handle.read()
        if name != args.file:
            if old_text != new_text:
                failures.append(f"FAIL {name} differs from the 1.2 bench")
            continue
        old_lines = old_text.decode().splitlines()
        new_lines = new_text.decode().splitlines()
        changes = [op for op in difflib.SequenceMatcher(a=old_lines, b=new_lines, autojunk=False).get_opcodes()
                   if op[0] != "equal"]
        if len(changes) != 1 or changes[0][0] != "replace" or changes[0][2] - changes[0][1] != 1 \
                or changes[0][4] - changes[0][3] != 1:
            failures.append(f"FAIL {name}: {len(changes)} changed blocks, not one replaced line")
        elif new_lines[changes[0][3]].strip() != args.line.strip():
            failures.append(f"FAIL {name}: the changed line reads '{new_lines[changes[0][3]].strip()}'")
        else:
            print(f"changed {name} line {changes[0][3] + 1}: '{old_lines[changes[0][1]].strip()}' -> "
                  f"'{new_lines[changes[0][3]].strip()}'")
    if args.file not in old & new:
        failures.append(f"FAIL {args.file} is not in both copies")
    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"PASS bench: {compared} files compared, only {args.file} differs, in one line")
    return 0


if __name__ == "__main__":
    sys.exit(main())
