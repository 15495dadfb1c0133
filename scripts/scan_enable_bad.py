#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_enable_bad.py  A DEF whose scan enable reaches its qualifier uninverted
# ---------------------------------------------------------------------------
"""Writes a copy of a DEF in which the last inverter on the scan enable's
path from its port to the first NOR2 qualifier is a buffer, so that the NOR2
drives the scan flip-flops' enables inverted. The scan chain check must fail
on it. Exits 1 when the path has no such inverter or qualifier.
"""

import re
import sys

INVERTERS = re.compile(r"^(INV|CKINVDC)")
FOLLOWED = re.compile(r"^(BUF|HB|INV|CKINVDC)")
QUALIFIER = re.compile(r"^NOR2x")
BUFFER = "BUFx2_ASAP7_75t_R"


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
    net, inverter = port, None
    for _ in range(64):
        cells = loads.get(net, [])
        if len(cells) != 1:
            break
        instance, _pin = cells[0]
        master = masters.get(instance, "")
        if QUALIFIER.match(master):
            if inverter is None:
                break
            line = re.compile(r"^(\s*- " + re.escape(inverter) + r" )\S+", re.M)
            text, count = line.subn(r"\g<1>" + BUFFER, text, count=1)
            if count != 1:
                break
            open(target, "w").write(text)
            print(f"scan_enable_bad: {inverter} ({masters[inverter]}) made {BUFFER} ahead of {instance} ({master})")
            return 0
        if not FOLLOWED.match(master):
            break
        if INVERTERS.match(master):
            inverter = instance
        net = drivers.get(instance)
    print(f"scan_enable_bad: no inverter ahead of a NOR2 qualifier on the path from {port}")
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
