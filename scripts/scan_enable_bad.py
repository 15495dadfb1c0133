#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_enable_bad.py  A DEF whose scan enable reaches its qualifier uninverted
# ---------------------------------------------------------------------------
"""Writes a copy of a DEF in which the scan enable reaches its first
qualifier with the wrong sense, so that the qualifier drives the scan
flip-flops' enables inverted: ahead of a NOR2 qualifier (which synthesis
feeds the inverted enable) the last inverter on the path from the port
becomes a buffer, and ahead of an AND2 qualifier the last buffer becomes an
inverter. The scan chain check must fail on it. Exits 1 when the path has
no such cell or qualifier.
"""

import re
import sys

INVERTERS = re.compile(r"^(INV|CKINVDC)")
BUFFERS = re.compile(r"^(BUF|HB)")
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINVDC)")
INVERTED_QUALIFIER = re.compile(r"^NOR2x")
QUALIFIER = re.compile(r"^AND2x")
BUFFER = "BUFx2_ASAP7_75t_R"
INVERTER = "INVx2_ASAP7_75t_R"


def main(source, target, port="scan_en"):
    text = open(source).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", components, re.M))
    drivers, loads = {}, {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))+)", nets, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        for instance, pin in pins:
            if pin == "Y":
                drivers[instance] = match.group(1)
        loads[match.group(1)] = [(i, p) for i, p in pins if i != "PIN" and p != "Y"]
    net, inverter, buffer = port, None, None
    for _ in range(64):
        cells = loads.get(net, [])
        if len(cells) != 1:
            break
        instance, _pin = cells[0]
        master = masters.get(instance, "")
        if INVERTED_QUALIFIER.match(master) or QUALIFIER.match(master):
            swap, master_new = (inverter, BUFFER) if INVERTED_QUALIFIER.match(master) else (buffer, INVERTER)
            if swap is None:
                break
            line = re.compile(r"^(\s*- " + re.escape(swap) + r" )\S+", re.M)
            text, count = line.subn(r"\g<1>" + master_new, text, count=1)
            if count != 1:
                break
            open(target, "w").write(text)
            print(f"scan_enable_bad: {swap} ({masters[swap]}) made {master_new} ahead of {instance} ({master})")
            return 0
        if not FOLLOWED.match(master):
            break
        if INVERTERS.match(master):
            inverter = instance
        if BUFFERS.match(master):
            buffer = instance
        net = drivers.get(instance)
    print(f"scan_enable_bad: no inverter ahead of a NOR2 qualifier or buffer ahead of an AND2 one on the path from {port}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
