#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_scan.py  Scan chains of a placed or routed layout
# ---------------------------------------------------------------------------
"""Traces every scan chain of a DEF and holds it to the chain rules.

Exits 1 when a rule is broken, and 2 when an input can't be read in full.
"""

import argparse
import fnmatch
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINVDC)")
SCAN_FLOPS = re.compile(r"^SDF")
PLAIN_FLOPS = re.compile(r"^(DFF|ASYNC)")
LATCHES = re.compile(r"^D[HL]Lx")
LOW_LATCHES = re.compile(r"^DLLx")
QUALIFIERS = re.compile(r"^AND2x")
# A NOR2 of the inverted enable and the inverted test mode is their AND
INVERTED_QUALIFIERS = re.compile(r"^NOR2x")
CLOCK_GATES = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class Unreadable(Exception):
    pass


class ChainError(Exception):
    pass


# ===========================================================================
# DEF reader
# ===========================================================================

def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not re.search(r"^\s*END DESIGN\s*$", text, re.M):
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not design:
        raise Unreadable(f"{path}: no DESIGN statement")

    def section(name):
        match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END {name}\s*$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        statements = [s.strip() for s in match.group(2).split(";") if s.strip()]
        if len(statements) != int(match.group(1)):
            raise Unreadable(f"{path}: {name} declares {match.group(1)} entries and holds {len(statements)}")
        return statements

    model = {"design": design.group(1), "masters": {}, "places": {}, "nets": {}, "pins": {},
             "directions": {}}

    for statement in section("COMPONENTS"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            raise Unreadable(f"{path}: can't read component '{statement[:80]}'")
        model["masters"][fields[1]] = fields[2]
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            model["places"][fields[1]] = (int(place.group(1)), int(place.group(2)))

    for statement in section("PINS"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            raise Unreadable(f"{path}: can't read pin '{statement[:80]}'")
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        model["directions"][fields[1]] = direction.group(1) if direction else "INPUT"

    for statement in section("NETS"):
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            raise Unreadable(f"{path}: can't read net '{statement[:80]}'")
        name = fields[1]
        head = re.split(r"\s\+\s", statement, 1)[0]
        body = head.split(None, 2)[2] if len(head.split(None, 2)) > 2 else ""
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip()
        if leftover:
            raise Unreadable(f"{path}: can't read the connections of net {name}: '{leftover[:60]}'")
        model["nets"][name] = connections
        for instance, pin in connections:
            if instance == "PIN":
                model["pins"][pin] = name
            else:
                model.setdefault("connections", {})[(instance, pin)] = name
    model.setdefault("connections", {})
    for instance, _pin in model["connections"]:
        if instance not in model["masters"]:
            raise Unreadable(f"{path}: a net names the unknown component {instance}")
    return model


# ===========================================================================
# Tracing
# ===========================================================================

def clock_root(model, net, cache):
    """Source of a clock net through buffers, inverters and clock gates."""
    if net in cache:
        return cache[net]
    start, parity = net, 0
    for _ in range(200):
        driver = None
        for instance, pin in model["nets"].get(net, []):
            if instance == "PIN":
                if model["directions"].get(pin) == "INPUT":
                    driver = ("PIN", pin)
            elif pin in OUTPUT_PINS:
                driver = (instance, pin)
        if driver is None:
            root = f"undriven:{net}"
            break
        instance, pin = driver
        if instance == "PIN":
            root = pin
            break
        master = model["masters"][instance]
        if BUFFERS.match(master) or INVERTERS.match(master):
            parity ^= bool(INVERTERS.match(master))
            net = model["connections"].get((instance, "A"))
        elif CLOCK_GATES.match(master):
            net = model["connections"].get((instance, "CLK"))
        else:
            root = instance
            break
        if net is None:
            root = f"open:{instance}"
            break
    else:
        root = f"loop:{start}"
    root += "~" if parity else ""
    cache[start] = root
    return root


def successors(model, net, blocks):
    """Scan pins that a net reaches through buffers and inverters."""
    found, frontier, seen = [], [(net, 0)], set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in model["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, parity))
                continue
            master = model["masters"][instance]
            if master in blocks:
                if pin.startswith("scan_in"):
                    found.append(("block", instance, pin, parity))
            elif SCAN_FLOPS.match(master) and pin == "SI":
                found.append(("flop", instance, pin, parity))
            elif LATCHES.match(master) and pin == "D":
                found.append(("lockup", instance, pin, parity))
            elif (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                output = model["connections"].get((instance, "Y"))
                if output:
                    frontier.append((output, parity ^ bool(INVERTERS.match(master))))
    return found


def trace(model, blocks, clock_pin):
    """Every chain from its scan_in port, as a list of elements."""
    cache = {}
    chains = {}
    errors = {}
    inputs = sorted((int(m.group(1)), port) for port in model["pins"]
                    for m in [re.match(r"^scan_in\[(\d+)\]$", port)] if m)
    for index, port in inputs:
        elements, net, visited = [], model["pins"][port], set()
        try:
            while True:
                found = successors(model, net, blocks)
                if len(found) != 1:
                    raise ChainError(f"{len(found)} successors on net {net} after {len(elements)} elements")
                kind, name, pin, _parity = found[0]
                if kind == "port":
                    elements.append({"kind": "port", "name": name})
                    break
                if name in visited:
                    raise ChainError(f"meets {name} twice")
                visited.add(name)
                master = model["masters"][name]
                if kind == "block":
                    chain = blocks[master].get(pin)
                    if chain is None:
                        raise ChainError(f"{name}/{pin} starts no chain of {master}")
                    clock = clock_root(model, model["connections"].get((name, clock_pin), ""), cache)
                    elements.append({"kind": "block", "name": name, "master": master, "pin": pin,
                                     "length": chain["length"], "clock": clock})
                    net = model["connections"].get((name, chain["output"]))
                else:
                    clock = clock_root(model, model["connections"].get((name, "CLK"), ""), cache)
                    elements.append({"kind": kind, "name": name, "master": master, "clock": clock})
                    net = model["connections"].get((name, "QN" if kind == "flop" else "Q"))
                if net is None:
                    raise ChainError(f"open after {name}")
        except ChainError as error:
            errors[index] = str(error)
            continue
        chains[index] = elements
    return chains, errors


def length(elements):
    return sum(1 if e["kind"] == "flop" else e.get("length", 0) for e in elements)


def block_chains(model):
    """Chain lengths of a hardened block, by scan input pin."""
    chains, errors = trace(model, {}, "clk")
    if errors:
        raise Unreadable(f"{model['design']}: chain {min(errors)} can't be traced: {errors[min(errors)]}")
    if not chains:
        raise Unreadable(f"{model['design']}: no scan chain")
    return {f"scan_in[{i}]": {"length": length(e), "output": e[-1]["name"]} for i, e in chains.items()}


def read_view(path):
    """Cells, lockups and blocks of each chain, in order, from a chain view."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    view = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] in ("design", "chains", "chain"):
            continue
        if fields[0] == "cell" and len(fields) == 7:
            view.setdefault(int(fields[1]), []).append(("flop", fields[3]))
        elif fields[0] == "lockup" and len(fields) == 6:
            view.setdefault(int(fields[1]), []).append(("lockup", fields[3]))
        elif fields[0] == "block" and len(fields) == 10:
            view.setdefault(int(fields[1]), []).append(("block", fields[4]))
        else:
            raise Unreadable(f"{path}:{number}: can't read '{line[:60]}'")
    if not view:
        raise Unreadable(f"{path}: no chains")
    return view


# ===========================================================================
# Rules
# ===========================================================================

def check(arguments):
    results = []

    def result(passed, name, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    blocks = {}
    for entry in arguments.block:
        master, _, path = entry.partition("=")
        blocks[master] = block_chains(read_def(path))
        lengths = [c["length"] for c in blocks[master].values()]
        print(f"NOTE block {master}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops")

    model = read_def(arguments.layout)
    chains, errors = trace(model, blocks, arguments.block_clock)
    view = read_view(arguments.chains) if arguments.chains else None

    # Chains and their ends
    inputs = len(chains) + len(errors)
    result(inputs == arguments.count, "chain_count", f"{inputs} scan inputs, {arguments.count} chains designed")
    for index, error in sorted(errors.items()):
        result(False, "chain_trace", f"chain {index}: {error}")
    wrong_ends = [f"{i}->{e[-1]['name']}" for i, e in sorted(chains.items()) if e[-1]["name"] != f"scan_out[{i}]"]
    result(not wrong_ends and chains, "chain_ends",
           f"{len(chains)} chains end at their own scan output" if not wrong_ends else f"crossed: {' '.join(wrong_ends[:8])}")

    # Coverage
    on_chain = {}
    for index, elements in chains.items():
        for element in elements:
            if element["kind"] == "flop":
                on_chain.setdefault(element["name"], []).append(index)
    scan_flops = [n for n, m in model["masters"].items() if SCAN_FLOPS.match(m)]
    missing = [n for n in scan_flops if n not in on_chain]
    result(not missing and not errors, "scan_coverage",
           f"{len(on_chain)} of {len(scan_flops)} scan flip-flops on the chains"
           + (f", missing {', '.join(missing[:3])}" if missing else ""))
    plain = [n for n, m in model["masters"].items() if PLAIN_FLOPS.match(m)
             and not any(fnmatch.fnmatchcase(n, p) for p in arguments.unscanned)]
    result(not plain, "unscanned", f"{len(plain)} plain flip-flops outside {' '.join(arguments.unscanned)}"
           + (f", such as {', '.join(plain[:3])}" if plain else ""))

    # Balance
    lengths = {i: length(e) for i, e in chains.items()}
    if lengths and min(lengths.values()) > 0:
        shortest, longest = min(lengths.values()), max(lengths.values())
        spread = 100.0 * (longest - shortest) / shortest
        result(spread <= arguments.spread and not errors, "balance",
               f"lengths {shortest} to {longest}, spread {spread:.2f}%, limit {arguments.spread:.1f}%")
        short = [f"{i}:{n}" for i, n in sorted(lengths.items()) if n == shortest]
        print(f"NOTE shortest chains: {' '.join(short[:8])}")
    else:
        result(False, "balance", "no chain to compare")

    # Lockup latches at hand-offs and clock changes
    handoffs = missing_lockups = bad_lockups = changes = extra = 0
    messages = []
    for index, elements in sorted(chains.items()):
        previous = None
        for position, element in enumerate(elements):
            kind = element["kind"]
            if kind == "lockup":
                if previous is None or previous["kind"] == "lockup":
                    bad_lockups += 1
                    messages.append(f"chain {index}: {element['name']} follows no scan cell")
                elif not LOW_LATCHES.match(element["master"]) or element["clock"] != previous["clock"]:
                    bad_lockups += 1
                    messages.append(f"chain {index}: {element['name']} ({element['master']}, {element['clock']})"
                                    f" after a cell on {previous['clock']}")
            if previous is not None and kind in ("flop", "block", "port") and previous["kind"] != "lockup":
                if previous["kind"] == "block":
                    missing_lockups += 1
                    messages.append(f"chain {index}: no lockup latch after {previous['name']}")
                elif kind != "port" and element["clock"] != previous["clock"]:
                    missing_lockups += 1
                    messages.append(f"chain {index}: {previous['name']} ({previous['clock']}) to "
                                    f"{element['name']} ({element['clock']}) without a lockup latch")
            if previous is not None and previous["kind"] == "lockup" and kind in ("flop", "block"):
                before = elements[position - 2]
                if before["kind"] == "block":
                    handoffs += 1
                if before["clock"] != element["clock"]:
                    changes += 1
                elif before["kind"] != "block":
                    extra += 1
            previous = element
    result(missing_lockups == 0 and bad_lockups == 0, "lockups",
           f"{handoffs} bank hand-offs and {changes} clock changes behind lockup latches, "
           f"{missing_lockups} missing, {bad_lockups} of the wrong kind or clock")
    for message in messages[:12]:
        print(f"  {message}")
    if extra:
        print(f"NOTE {extra} lockup latches between flip-flops of one clock")

    # Synchronizer first stages
    endings, followers = [], []
    for index, elements in sorted(chains.items()):
        cells = [e for e in elements if e["kind"] != "port"]
        if cells and cells[-1]["kind"] == "flop" and fnmatch.fnmatchcase(cells[-1]["name"], arguments.first_stage):
            endings.append(f"{index}:{cells[-1]['name']}")
        for element, after in zip(elements, elements[1:]):
            if element["kind"] == "flop" and fnmatch.fnmatchcase(element["name"], arguments.first_stage):
                stem = element["name"].split("$")[0].replace(".meta", ".q", 1)
                if after["kind"] != "flop" or after["name"].split("$")[0] != stem:
                    followers.append(f"{index}:{element['name']} -> {after['name']}")
    result(not endings, "chain_end_stage", f"{len(endings)} chains end on a synchronizer's first stage"
           + (f": {' '.join(endings[:4])}" if endings else ""))
    result(not followers, "first_stage_order",
           f"{len(followers)} first stages not followed by their own second stage"
           + (f": {' '.join(followers[:4])}" if followers else ""))

    # Scan enable
    enable = model["pins"].get(arguments.enable)
    if enable is None:
        result(False, "scan_enable", f"no {arguments.enable} port")
    else:
        tree, frontier, fanout, inverted, qualifiers = set(), [(enable, 0)], 0, 0, 0
        while frontier:
            net, parity = frontier.pop()
            if net is None or net in tree:
                continue
            tree.add(net)
            loads = [(i, p) for i, p in model["nets"][net] if i != "PIN" and p not in OUTPUT_PINS]
            fanout = max(fanout, len(loads))
            for instance, pin in loads:
                master = model["masters"][instance]
                if (BUFFERS.match(master) or INVERTERS.match(master)) and pin == "A":
                    frontier.append((model["connections"].get((instance, "Y")),
                                     parity ^ bool(INVERTERS.match(master))))
                elif QUALIFIERS.match(master) and pin in ("A", "B"):
                    # scan_en qualified by test_mode, which is high in shift
                    qualifiers += 1
                    frontier.append((model["connections"].get((instance, "Y")), parity))
                elif INVERTED_QUALIFIERS.match(master) and pin in ("A", "B") and parity:
                    # the same qualification on the inverted enable; a NOR2
                    # of the enable itself would drive it inverted, and is
                    # not followed
                    qualifiers += 1
                    frontier.append((model["connections"].get((instance, "Y")), False))
                elif SCAN_FLOPS.match(master) and pin == "SE" and parity:
                    inverted += 1
        reached = sum(1 for n in scan_flops if model["connections"].get((n, "SE")) in tree)
        result(reached == len(scan_flops) and not inverted and fanout <= arguments.max_fanout, "scan_enable",
               f"{reached} of {len(scan_flops)} scan enables on {arguments.enable}, {inverted} inverted, "
               f"{len(tree)} nets, {qualifiers} qualifying gates, largest fanout {fanout}, limit {arguments.max_fanout}")

    # Chain view against the layout
    if view is not None:
        differences = []
        for index, elements in sorted(chains.items()):
            traced = [(e["kind"], e["name"]) for e in elements if e["kind"] != "port"]
            if view.get(index) != traced:
                differences.append(index)
        differences += [i for i in view if i not in chains]
        result(not differences, "chain_view",
               f"{arguments.chains} agrees with the layout on {len(chains) - len(differences)} of {len(chains)} chains"
               + (f", differs on {differences[:8]}" if differences else ""))

    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed or routed DEF")
    parser.add_argument("--count", type=int, required=True, help="chains designed")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block on the chains, with its own DEF")
    parser.add_argument("--block-clock", default="clk", help="clock pin of the hardened blocks")
    parser.add_argument("--chains", help="chain view to compare with the layout")
    parser.add_argument("--spread", type=float, default=2.0, help="longest over shortest chain, in percent")
    parser.add_argument("--first-stage", default="*_sync.meta*", help="synchronizer first stages")
    parser.add_argument("--unscanned", nargs="*", default=["u_tap.*", "*_rst_sync.*"],
                        help="flip-flops that stay out of the chains")
    parser.add_argument("--enable", default="scan_en", help="scan enable port")
    parser.add_argument("--max-fanout", type=int, default=64, help="loads of one net in the scan enable tree")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except Unreadable as error:
        print(f"FAIL input: {error}")
        print("CHECK FAILED: an input can't be read")
        return 2
    print("CHECK PASSED" if passed else "CHECK FAILED")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
