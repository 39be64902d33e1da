#!/usr/bin/env python3
# Time windows cut from a VCD

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class Window:
    def __init__(self, name, start, end, path):
        self.name = name
        self.start = start
        self.end = end
        self.path = path
        self.handle = None
        self.last = None
        self.changes = 0

    def stamp(self, time):
        offset = time - self.start
        if offset != self.last:
            self.handle.write(f"#{offset}\n")
            self.last = offset


def main():
    parser = argparse.ArgumentParser(description="Write each time window of a VCD as a VCD of its own")
    parser.add_argument("vcd")
    parser.add_argument("--window", nargs=4, action="append", metavar=("NAME", "START_NS", "END_NS", "OUT"),
                        required=True)
    arguments = parser.parse_args()

    try:
        source = open(arguments.vcd)
    except OSError as error:
        print(f"vcd_window: {error}")
        return 1

    # Read the header and the time unit
    # Real variables are left out: they belong to the testbench, never to a netlist pin, and OpenSTA's read_vcd
    # stops with 'Error: stoll' at a real value change such as 'r0'.
    header = []
    reals = set()
    for line in source:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "$var" and fields[1] == "real":
            reals.add(fields[3])
            continue
        header.append(line)
        if "$enddefinitions" in line:
            break
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match or "$enddefinitions" not in text:
        print(f"vcd_window: no $timescale or $enddefinitions in {arguments.vcd}")
        return 1
    ns_per_unit = int(match.group(1)) * UNITS[match.group(2)]

    windows = []
    for name, start, end, path in arguments.window:
        start_units = round(float(start) / ns_per_unit)
        end_units = round(float(end) / ns_per_unit)
        if end_units <= start_units:
            print(f"vcd_window: window {name} ends at or before its start")
            return 1
        windows.append(Window(name, start_units, end_units, path))

    # Replay the changes, keeping every signal's value for the window starts
    values = {}
    time = 0
    for line in source:
        if line[0] == "#":
            time = int(line[1:])
            for window in windows:
                if window.handle is None and window.last is None and time >= window.start:
                    window.handle = open(window.path, "w")
                    window.handle.write(text)
                    window.handle.write("#0\n$dumpvars\n")
                    for code, value in values.items():
                        window.handle.write(value + code + "\n" if len(value) == 1 else f"{value} {code}\n")
                    window.handle.write("$end\n")
                    window.last = 0
                if window.handle is not None and time > window.end:
                    window.handle.write(f"#{window.end - window.start}\n")
                    window.handle.close()
                    window.handle = None
            continue
        change = line.strip()
        if not change or change[0] == "$":
            continue
        if change[0] in "bBrR":
            value, code = change.split()
        else:
            value, code = change[0], change[1:]
        if code in reals:
            continue
        values[code] = value
        for window in windows:
            if window.handle is not None:
                window.stamp(time)
                window.handle.write(line)
                window.changes += 1
    source.close()

    # Every window must lie inside the dump
    missing = 0
    for window in windows:
        if window.handle is not None:
            if time < window.end:
                print(f"vcd_window: the dump ends at {time * ns_per_unit} ns, inside window {window.name}")
                missing += 1
            window.handle.write(f"#{window.end - window.start}\n")
            window.handle.close()
        elif window.last is None:
            print(f"vcd_window: the dump ends before window {window.name} starts")
            missing += 1
        print(f"vcd_window: {window.name} {window.start * ns_per_unit:.1f} to {window.end * ns_per_unit:.1f} ns, "
              f"{window.changes} changes, {window.path}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
