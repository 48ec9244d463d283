#!/usr/bin/env python3
"""Write the [frozen] except list of the ECO's sign-off configuration.

    scripts/frozen_except.py START.v ECO.v CONFIG.toml

Sign-off's frozen placement check counts a cell of the start database that the
ECO removed. The ECO (eco/eco.tcl) removes the cells that its edits leave
without a load, and the repair stage that follows may remove buffers, so the
list is taken from the two final netlists: every instance of START.v that
ECO.v no longer holds. Fill cells, which neither netlist holds, stay under
their own pattern. The list is written between the two generated-list markers
of CONFIG.toml, which must be present. An instance line that cannot be read
stops the script.
"""
import re
import sys

# an instance line of write_verilog: one space, the cell, the instance name
# (escaped names end with a space) and the first pin
INSTANCE = re.compile(r"^ ([A-Za-z_][A-Za-z0-9_]*) (\\\S+ |[A-Za-z_][A-Za-z0-9_$]*) ?\((\.|$)")
BEGIN = "# generated except list"
END = "# end of generated except list"
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def instances(path):
    names = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.startswith(" ") or line.startswith("  "):
                continue
            first = line.split()[0]
            if first in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if not match:
                sys.exit(f"frozen_except: {path}:{number}: unread instance line: {line.strip()}")
            name = match.group(2).strip()
            if name.startswith("\\"):
                name = name[1:]
            names.add(name)
    if not names:
        sys.exit(f"frozen_except: {path}: no instances read")
    return names


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_path, eco_path, config_path = sys.argv[1:]
    start = instances(start_path)
    eco = instances(eco_path)
    removed = sorted(start - eco)
    with open(config_path) as file:
        lines = file.read().split("\n")
    try:
        begin = lines.index(BEGIN)
        end = lines.index(END)
    except ValueError:
        sys.exit(f"frozen_except: {config_path} lacks the lines '{BEGIN}' and '{END}'")
    if end < begin:
        sys.exit(f"frozen_except: {config_path}: markers out of order")
    quoted = ", ".join('"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"' for name in removed)
    body = [f'except = ["FILLER_*"{", " if removed else ""}{quoted}]']
    lines[begin + 1:end] = body
    with open(config_path, "w") as file:
        file.write("\n".join(lines))
    print(f"frozen_except: {len(start)} start instances, {len(eco)} after the ECO, {len(removed)} removed")


if __name__ == "__main__":
    main()
