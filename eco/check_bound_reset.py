#!/usr/bin/env python3
import argparse
import sys

BOUND = 0x200C
CTRL = 0x2000
BOUND_RESET = 4
ISOLATION = 12
# a word taken in cycle n launches in n+1 at the earliest and can be picked from n+2, five cycles before the port
EARLIEST_PORT = 7

CORE_FIELDS = {"vv", "vd", "fv", "fd", "tv", "ts", "cv", "cs", "cp", "cr", "vr", "fr", "iv", "is", "io", "im", "k"}
FAB_FIELDS = {"hs", "ha", "ht", "hw", "hz", "hd", "hy", "rd", "ro", "re", "k"}
CORE_CHECK = {"vr": 0, "fr": 1, "iv": 2, "is": 3, "io": 4, "im": 5}
FAB_CHECK = {"rd": 0, "ro": 1, "re": 2}

OP_FIRST = 112
OP_QUEUE = 111


class VectorError(Exception):
    pass


def read_vectors(path):
    """Core and fabric records with every field filled in, and the events in file order."""
    core, fab, events = [], [], []
    core_now = {name: 0 for name in CORE_FIELDS}
    fab_now = {name: 0 for name in FAB_FIELDS}
    fab_now["hy"] = 1
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise VectorError(f"{path}:{number}: record after the end line")
            tag = tokens[0]
            if tag in ("C", "F"):
                now, fields = (core_now, CORE_FIELDS) if tag == "C" else (fab_now, FAB_FIELDS)
                if len(tokens) % 2 == 0:
                    raise VectorError(f"{path}:{number}: odd field list")
                for key, value in zip(tokens[1::2], tokens[2::2]):
                    if key not in fields:
                        raise VectorError(f"{path}:{number}: unknown field {key}")
                    try:
                        now[key] = int(value, 16)
                    except ValueError:
                        raise VectorError(f"{path}:{number}: bad number {value}") from None
                if tag == "C":
                    core.append(dict(core_now))
                    events.append(("core", len(core)))
                else:
                    fab.append(dict(fab_now))
                    events.append(("fab", len(fab)))
            elif tag == "R":
                if len(tokens) != 4 or tokens[2] not in ("core", "fab") or tokens[3] not in ("0", "1"):
                    raise VectorError(f"{path}:{number}: bad reset line")
                events.append(("reset", (int(tokens[1]), tokens[2], int(tokens[3]))))
            elif tag == "P" or tag == "M":
                continue
            elif tag == "E":
                if len(tokens) != 3 or int(tokens[1]) != len(core) or int(tokens[2]) != len(fab):
                    raise VectorError(f"{path}:{number}: record count does not match the end line")
                ended = True
            else:
                raise VectorError(f"{path}:{number}: unknown record {tag}")
    if not ended:
        raise VectorError(f"{path}: no end line")
    return core, fab, events


def checked(record, name, table):
    return bool(record["k"] >> table[name] & 1)


def bus_transfers(fab, events):
    """Register transfers as (address cycle, data cycle, write, address, data, data checked)."""
    transfers = []
    pending = None
    fab_low = False
    for kind, value in events:
        if kind == "reset":
            if value[1] == "fab":
                fab_low = value[2] == 0
                pending = None
            continue
        if kind != "fab":
            continue
        cycle = value
        record = fab[cycle - 1]
        if fab_low or not record["hy"]:
            continue
        if pending is not None:
            start, write, address = pending
            data = record["hd"] if write else record["rd"]
            transfers.append((start, cycle, write, address, data, write or checked(record, "rd", FAB_CHECK)))
            pending = None
        if record["hs"] and record["ht"] >> 1 & 1:
            pending = (cycle, record["hw"], record["ha"])
    return transfers


def timeline(events):
    """Position of each core and fabric cycle in file order, for ordering the two clocks' records."""
    order = {}
    for position, (kind, value) in enumerate(events):
        if kind in ("core", "fab"):
            order[(kind, value)] = position
    return order


def word_taken(record):
    vertex = record["vv"] and checked(record, "vr", CORE_CHECK) and record["vr"]
    fragment = record["fv"] and checked(record, "fr", CORE_CHECK) and record["fr"]
    return vertex, fragment


def candidates(core, events, start_position):
    """Isolated vertex words taken after start_position, as (core cycle, position in the file)."""
    taken_last = -ISOLATION - 1
    vertex_taken = 0
    vertex_issued = 0
    for position, (kind, value) in enumerate(events):
        if kind == "reset":
            if value[1] == "core" and value[2] == 1:
                vertex_taken = vertex_issued = 0
            continue
        if kind != "core":
            continue
        cycle = value
        record = core[cycle - 1]
        if checked(record, "iv", CORE_CHECK) and record["iv"]:
            op = record["io"]
            if not op >> OP_QUEUE & 1 and op >> OP_FIRST & 1:
                vertex_issued += 1
        vertex, fragment = word_taken(record)
        if vertex and position > start_position and cycle - taken_last > ISOLATION and vertex_taken == vertex_issued:
            yield cycle, position
        if vertex:
            vertex_taken += 1
        if vertex or fragment:
            taken_last = cycle


def find_probe(core, events, start_position):
    """The first isolated vertex word after start_position that stays alone on the links until it issues."""
    for taken, position in candidates(core, events, start_position):
        issued, fragments = probe_ports(core, taken)
        if issued is None:
            continue
        alone = not word_taken(core[taken - 1])[1]
        if alone and not any(any(word_taken(core[cycle - 1])) for cycle in range(taken + 1, issued + 1)):
            return taken, position, issued, fragments
    return None, None, None, []


def probe_ports(core, taken):
    """First issue of the word taken in cycle taken, and the fragment operations before it; no first issue when
    the port is not compared or another vertex quad issues first."""
    fragments = []
    for cycle in range(taken + 1, len(core) + 1):
        record = core[cycle - 1]
        if not (checked(record, "iv", CORE_CHECK) and checked(record, "io", CORE_CHECK)):
            return None, fragments
        if not record["iv"]:
            continue
        op = record["io"]
        if not op >> OP_QUEUE & 1:
            return (cycle if op >> OP_FIRST & 1 else None), fragments
        if cycle >= taken + EARLIEST_PORT:
            fragments.append(cycle)
    return None, fragments


def check(path):
    core, fab, events = read_vectors(path)
    order = timeline(events)
    transfers = bus_transfers(fab, events)
    releases = [position for position, (kind, value) in enumerate(events)
                if kind == "reset" and value[1] == "fab" and value[2] == 1]
    falls = [position for position, (kind, value) in enumerate(events)
             if kind == "reset" and value[1] == "fab" and value[2] == 0]
    if not releases:
        raise VectorError(f"{path}: no fabric reset")
    failures = []
    first_read = None
    for index, release in enumerate(releases):
        label = f"fabric reset {index + 1} (released at {events[release][1][0]} ps)"
        stop = min([fall for fall in falls if fall > release], default=len(events))
        following = [transfer for transfer in transfers if release < order[("fab", transfer[0])] < stop]
        reads = [transfer for transfer in following if not transfer[2] and transfer[3] == BOUND]
        if not reads:
            failures.append(f"{label}: no read of BOUND")
            continue
        read = reads[0]
        if first_read is None:
            first_read = read
        if not read[5] or read[4] != BOUND_RESET:
            failures.append(f"{label}: BOUND reads {read[4]} in fabric cycle {read[1]}, not {BOUND_RESET}")
            continue
        taken, position, issued, fragments = find_probe(core, events, order[("fab", read[1])])
        if taken is not None and position > stop:
            taken = None
        if taken is None:
            failures.append(f"{label}: no isolated vertex word after the BOUND read")
            continue
        writes = [transfer for transfer in following
                  if transfer[2] and transfer[3] == BOUND and order[("fab", transfer[0])] < order[("core", issued)]]
        enables = [transfer for transfer in following
                   if transfer[2] and transfer[3] == CTRL and transfer[4] & 1 and order[("fab", transfer[1])] < position]
        print(f"{label}: BOUND reads {read[4]} in fabric cycle {read[1]}; vertex word taken in core cycle {taken}, "
              f"first issue in {issued}, fragment operations at {', '.join(str(cycle) for cycle in fragments) or 'none'}")
        if writes:
            failures.append(f"{label}: BOUND written in fabric cycle {writes[0][1]} before the probe issued")
        if not enables:
            failures.append(f"{label}: launches not enabled after the release")
        if issued != taken + EARLIEST_PORT + BOUND_RESET or fragments != list(range(taken + EARLIEST_PORT, issued)):
            failures.append(f"{label}: {len(fragments)} fragment picks passed the vertex quad, "
                            f"which issued {issued - taken} cycles after it was taken")
    return failures, first_read


def check_mismatch(log_path, first_read):
    if first_read is None:
        return [f"{log_path}: no BOUND read to expect a mismatch at"]
    expected = f"MISMATCH fabric cycle {first_read[1]} ahb_hrdata expected {BOUND_RESET:08x} actual 00000000"
    with open(log_path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    mismatches = [line for line in lines if line.startswith("MISMATCH")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    print(f"{log_path}: {mismatches[0] if mismatches else 'no mismatch'}; {verdicts[-1] if verdicts else 'no verdict'}")
    failures = []
    if not verdicts or verdicts[-1] != "BENCH FAIL":
        failures.append(f"{log_path}: the frozen RTL did not fail")
    if not mismatches or mismatches[0] != expected:
        failures.append(f"{log_path}: first mismatch is not '{expected}'")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the BOUND reset value and its four fragment picks in a vector file.")
    parser.add_argument("vectors")
    parser.add_argument("--mismatch", metavar="LOG", help="bench log of these vectors on the frozen RTL")
    arguments = parser.parse_args()
    try:
        failures, first_read = check(arguments.vectors)
        if arguments.mismatch:
            failures += check_mismatch(arguments.mismatch, first_read)
    except (OSError, VectorError, ValueError) as error:
        print(f"cannot check: {error}")
        sys.exit(1)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("BOUND reset checked")


if __name__ == "__main__":
    main()
