#!/usr/bin/env python3

import argparse
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def banned_list(path):
    match = re.search(r"^\s*set\s+banned_cells\s+\{([^}]*)\}", open(path).read(), flags=re.M)
    if not match or not match.group(1).split():
        raise ValueError(f"{path}: no 'set banned_cells {{...}}' line")
    return match.group(1).split()


def instances(path):
    if path.endswith(".def"):
        text = open(path).read()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        return re.findall(r"^\s*- (\S+) (\S+)", section.group(1), flags=re.M)
    found = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(2).lstrip("\\"), match.group(1)))
    return found


def stop(message):
    # a check that cannot run exits with 2, apart from the 1 of a failed check
    print(message, file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned-from", required=True, help="Tcl file that sets banned_cells")
    parser.add_argument("design", nargs="+", help="netlists (.v) or DEF files")
    args = parser.parse_args()

    try:
        banned = banned_list(args.banned_from)
    except (OSError, ValueError) as error:
        stop(f"banned cells: {error}")

    failed = False
    for path in args.design:
        try:
            cells = instances(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        if not cells:
            print(f"FAIL {path}: no instances found")
            failed = True
            continue
        counts = {name: 0 for name in banned}
        first = {}
        for instance, master in cells:
            if master in counts:
                counts[master] += 1
                first.setdefault(master, instance)
        summary = " ".join(f"{name} {count}" for name, count in counts.items())
        print(f"{path} instances {len(cells)} {summary}")
        for name, count in counts.items():
            if count:
                print(f"FAIL {path}: {count} instances of {name}, first {first[name]}")
                failed = True

    if failed:
        print("banned cells: FAIL")
        sys.exit(1)
    print("banned cells: PASS")


if __name__ == "__main__":
    main()
