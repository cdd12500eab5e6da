#!/usr/bin/env python3
"""A level's port budgets as its sign-off configuration sets them, as CSV in ps."""

import csv
import sys
import tomllib


def port_entries(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    entries = config.get("timing", {}).get("port", [])
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        entries += port_entries(include)
    return entries


def picoseconds(window, index):
    return "" if window is None else f"{window[index] * 1000:g}"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: budget_set.py signoff/LEVEL.toml")

    # Entries keep the order in which they are read, the file's own ahead of
    # its includes', because the first entry that names a port binds it.
    entries = port_entries(sys.argv[1])
    if not entries:
        sys.exit(f"{sys.argv[1]}: no [[timing.port]] entry")

    out = csv.writer(sys.stdout, lineterminator="\n")
    out.writerow(["ports", "modes", "input_min_ps", "input_max_ps", "output_min_ps", "output_max_ps",
                  "driver", "load_ff"])
    for entry in entries:
        inputs = entry.get("input_ns")
        outputs = entry.get("output_ns")
        load = entry.get("load_ff")
        out.writerow([" ".join(entry["name"]), " ".join(entry.get("modes", ["all"])),
                      picoseconds(inputs, 0), picoseconds(inputs, 1),
                      picoseconds(outputs, 0), picoseconds(outputs, 1),
                      entry.get("driver", ""), "" if load is None else f"{load:g}"])


if __name__ == "__main__":
    main()
