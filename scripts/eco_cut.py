#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_cut.py  Copies of two netlists with one-sided registers cut
# ---------------------------------------------------------------------------
"""Write copies of two synthesized netlists in which each register that only
one of them has is replaced by an input port of the same new name in both,
so that a comparison that pairs registers by name sees the rest.

In the netlist that has the register, the port drives the register's output
net through a buffer; in the other, the port is read by nothing. A point
whose cone reads such a register therefore differs, and the register's own
data cone is left to the ECO, which copies it whole.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s+\($")
REGISTER = re.compile(r"^(DFF|SDF)")


def blocks(text):
    """Instances of a netlist as (master, name, first line, last line)."""
    lines = text.split("\n")
    found = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            end = index
            while not lines[end].strip().endswith(");"):
                end += 1
            found.append((match.group(1), match.group(2).lstrip("\\"), index, end))
            index = end + 1
        else:
            index += 1
    return lines, found


def cut(text, registers, ports, buffer):
    lines, found = blocks(text)
    drop = {}
    for master, name, first, last in found:
        if name in registers:
            block = " ".join(lines[first:last + 1])
            output = re.search(r"\.QN\(\s*(\\\S+\s|[^)\s]+)\s*\)", block)
            if not output:
                raise SystemExit(f"eco_cut: register {name} has no output net")
            drop[first] = (last, output.group(1).strip(), registers[name])
    result = []
    index = 0
    while index < len(lines):
        if index in drop:
            last, net, port = drop[index]
            result.append(f"  {buffer} \\{port}_buffer  (")
            result.append(f"    .A({port}),")
            result.append(f"    .Y({net})")
            result.append("  );")
            index = last + 1
            continue
        result.append(lines[index])
        index += 1
    text = "\n".join(result)
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("eco_cut: no module header")
    names = "".join(f", {port}" for port in ports)
    declarations = "".join(f"\n  input {port};" for port in ports)
    return text[:header.end() - 2] + names + ");" + declarations + text[header.end():]


def register_names(text):
    return {name for master, name, _, _ in blocks(text)[1] if REGISTER.match(master)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-cut", required=True)
    parser.add_argument("--new-cut", required=True)
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    old_text = open(arguments.old).read()
    new_text = open(arguments.new).read()
    old_registers = register_names(old_text)
    new_registers = register_names(new_text)
    one_sided = sorted(old_registers ^ new_registers)
    ports = {name: f"eco_cut_{index}" for index, name in enumerate(one_sided)}
    all_ports = [ports[name] for name in one_sided]
    open(arguments.old_cut, "w").write(cut(old_text, {n: p for n, p in ports.items() if n in old_registers},
                                           all_ports, arguments.buffer))
    open(arguments.new_cut, "w").write(cut(new_text, {n: p for n, p in ports.items() if n in new_registers},
                                           all_ports, arguments.buffer))
    for name in one_sided:
        print(f"{'removed' if name in old_registers else 'new'} register {name} cut as {ports[name]}")


if __name__ == "__main__":
    sys.exit(main())
