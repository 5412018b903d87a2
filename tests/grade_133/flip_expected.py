#!/usr/bin/env python3
"""Copies a vector file with the expected issue_valid of one checked core cycle flipped.

The bad input of the grade's failing case: the bench must stop at that cycle with a MISMATCH of
issue_valid and BENCH FAIL. Records give each field only where it changes, so the flip is made
on a record that sets issue_valid while its check mask holds the issue_valid bit, in the second
half of the run, and the next record is given the old value again so that only that cycle differs.
Prints the mismatch that the bench must report.
"""
import sys

CHECK_ISSUE_VALID = 1 << 2


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flip_expected.py IN.vec OUT.vec")
    lines = open(sys.argv[1]).read().splitlines()
    core_total = sum(1 for line in lines if line.startswith("C"))
    cycle = 0
    check = 0
    chosen = None
    for number, line in enumerate(lines):
        if not line.startswith("C"):
            continue
        cycle += 1
        tokens = line.split()
        fields = dict(zip(tokens[1::2], tokens[2::2]))
        if "k" in fields:
            check = int(fields["k"], 16)
        if cycle > core_total // 2 and "iv" in fields and check & CHECK_ISSUE_VALID:
            chosen = number, cycle, fields["iv"]
            break
    if chosen is None:
        sys.exit("no checked record that sets issue_valid in the second half")
    number, cycle, value = chosen
    flipped = "0" if value == "1" else "1"
    tokens = lines[number].split()
    index = tokens.index("iv", 1)
    tokens[index + 1] = flipped
    lines[number] = " ".join(tokens)
    # the next core record restores the value, unless it sets issue_valid itself
    for later in range(number + 1, len(lines)):
        if lines[later].startswith("C"):
            if "iv" not in lines[later].split()[1::2]:
                lines[later] += f" iv {value}"
            break
    with open(sys.argv[2], "w") as handle:
        handle.write("# copy of %s with the expected issue_valid of core cycle %d flipped\n" % (sys.argv[1], cycle))
        handle.write("\n".join(lines) + "\n")
    print(f"flipped expected issue_valid of core cycle {cycle} from {value} to {flipped}")
    print(f"mismatch expected: core cycle {cycle} issue_valid")


if __name__ == "__main__":
    main()
