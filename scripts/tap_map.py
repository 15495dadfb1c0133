#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tap_map.py  TAP register map of whelk_l1d from its RTL
# ---------------------------------------------------------------------------
"""Writes the TAP's instructions and data register fields as CSV.

The instruction codes, the register lengths and the order of the BIST
status fields are read from the TAP's RTL, so that the map follows it.
"""

import argparse
import csv
import re
import sys

BANKS = 8
MACROS_PER_BANK = 8
MACRO_NAMES = ["tag way 0", "tag way 1", "tag way 2", "tag way 3",
               "data 0", "data 1", "data 2", "data 3"]

FIELD_TEXT = {
    "bist_run": ("run", "1 runs BIST; captures the current run bit"),
    "done_sync": ("done", "the last run finished and the banks have cleared"),
    "|bist_fail": ("fail_any", "OR of the 64 fail flags"),
}


def fail(message):
    print(f"tap_map: {message}", file=sys.stderr)
    sys.exit(1)


def parse(tap_text, package_text):
    params = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", tap_text))
    for name in ("IR_W", "BIST_W"):
        if name not in params:
            fail(f"no localparam {name} in the TAP's RTL")
    codes = re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*IR_(\w+)\s*=\s*\d+'b([01]+)\s*;", tap_text)
    if not codes:
        fail("no instruction codes in the TAP's RTL")
    idcode = re.search(r"localparam\s+logic\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", package_text)
    if not idcode:
        fail("no IDCODE in the package")
    ports = {name: int(msb) - int(lsb) + 1 for msb, lsb, name in
             re.findall(r"(?:input|output)\s+logic\s*\[(\d+):(\d+)\]\s*(\w+)", tap_text)}
    capture = re.search(r"bist_shift\s*<=\s*\{([^}]*)\}\s*;", tap_text)
    if not capture:
        fail("no capture of the BIST register in the TAP's RTL")
    parts = [part.strip() for part in capture.group(1).split(",")]
    return params, codes, idcode.group(1).replace("_", ""), ports, parts


def bist_fields(parts, ports, length):
    fields = []
    lsb = 0
    for part in reversed(parts):
        if part in FIELD_TEXT:
            name, text = FIELD_TEXT[part]
            fields.append((name, lsb, lsb, text))
            lsb += 1
        elif part == "bist_fail":
            width = ports.get(part)
            if width != BANKS * MACROS_PER_BANK:
                fail(f"bist_fail is {width} bits, not one a macro")
            for macro in range(width):
                fields.append((f"fail[{macro}]", lsb + macro, lsb + macro, f"macro {macro} failed"))
            lsb += width
        elif part == "bist_fail_addr":
            width = ports.get(part)
            macros = BANKS * MACROS_PER_BANK
            if width is None or width % macros:
                fail(f"bist_fail_addr is {width} bits, not a whole field a macro")
            step = width // macros
            for macro in range(macros):
                low = lsb + step * macro
                fields.append((f"first_fail_addr[{macro}]", low + step - 1, low,
                               f"first failing address of macro {macro}"))
            lsb += width
        else:
            fail(f"unknown field '{part}' in the BIST capture")
    if lsb != length:
        fail(f"the BIST fields take {lsb} bits, the register {length}")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tap")
    parser.add_argument("package")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.tap) as handle:
        tap_text = handle.read()
    with open(args.package) as handle:
        package_text = handle.read()
    params, codes, idcode, ports, parts = parse(tap_text, package_text)
    ir_width = int(params["IR_W"])
    lengths = {"IDCODE": 32, "BIST": int(params["BIST_W"]), "SCAN_SETUP": 1}

    rows = [("kind", "register", "code", "field", "msb", "lsb", "meaning")]
    for name, code in codes:
        if len(code) != ir_width:
            fail(f"IR_{name} has {len(code)} bits, the IR {ir_width}")
        if name not in lengths:
            fail(f"no register length known for IR_{name}")
        rows.append(("instruction", name, f"{ir_width}'b{code}", "", lengths[name] - 1, 0, ""))
    rows.append(("instruction", "BYPASS", "all others", "", 0, 0, "captures 0"))
    rows.append(("field", "IDCODE", "", "idcode", 31, 0, f"captures 32'h{idcode}"))
    for field, msb, lsb, text in bist_fields(parts, ports, lengths["BIST"]):
        if field.startswith(("fail[", "first_fail_addr[")):
            macro = int(re.search(r"\[(\d+)\]", field).group(1))
            text += f" (bank {macro // MACROS_PER_BANK}, {MACRO_NAMES[macro % MACROS_PER_BANK]})"
        rows.append(("field", "BIST", "", field, msb, lsb, text))
    rows.append(("field", "SCAN_SETUP", "", "test_mode", 0, 0, "test mode"))

    with open(args.output, "w") as handle:
        handle.write("# Written by scripts/tap_map.py from the TAP's RTL; do not edit.\n")
        csv.writer(handle, lineterminator="\n").writerows(rows)
    fields = sum(1 for row in rows if row[0] == "field")
    print(f"tap_map: {len(codes) + 1} instructions, {fields} fields to {args.output}")


if __name__ == "__main__":
    main()
