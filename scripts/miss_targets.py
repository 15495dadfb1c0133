#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# miss_targets.py  Miss-stream figures against the targets of ECO 1
# ---------------------------------------------------------------------------
"""Usage: miss_targets.py FIGURES

FIGURES holds the FIGURE lines of the miss streams. Whole-line streams must
reach 95% of their bound, sector streams the shares of release 1.1, and no
stream may cut a whole-line load. Every stream of the table must be there.
"""
import re
import sys

WHOLE_SHARE = 95.0

# Shares of release 1.1 (make miss-streams on the frozen RTL)
SECTOR_SHARES = {
    "present_bank0_L30": 97.9,
    "absent_bank0_L30": 100.0,
    "present_bank7_L30": 97.6,
    "absent_bank7_L30": 100.0,
    "present_bank0_L50": 98.5,
    "absent_bank0_L50": 98.5,
    "absent_bank0_L30_with_bank1": 100.0,
    "absent_bank1_L30_with_bank0": 100.0,
    "absent_bank7_L30_with_bank6": 100.0,
    "absent_bank6_L30_with_bank7": 100.0,
    "absent_bank0_L50_with_bank1": 98.5,
    "absent_bank1_L50_with_bank0": 98.5,
    "absent_bank7_L50_with_bank6": 98.3,
    "absent_bank6_L50_with_bank7": 98.4,
}
WHOLE_STREAMS = ["whole_bank0_L30", "whole_bank7_L30", "whole_bank0_L50"]

RATE = re.compile(r"^FIGURE miss_stream_(\S+)_bytes_per_cycle (\S+) bound=(\S+) share=(\S+)%$")
CUT = re.compile(r"^FIGURE miss_stream_(\S+)_cut_loads (\d+)$")
OTHER = re.compile(r"^FIGURE miss_stream_\S+_entry_cycles held=\S+ idle=\S+$")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    shares, cuts = {}, {}
    with open(sys.argv[1]) as figures:
        for line in figures:
            line = line.strip()
            if not line:
                continue
            if m := RATE.match(line):
                shares[m.group(1)] = float(m.group(4))
            elif m := CUT.match(line):
                cuts[m.group(1)] = int(m.group(2))
            elif not OTHER.match(line):
                sys.exit(f"miss_targets: unparsed line: {line}")

    failed = 0
    for stream in WHOLE_STREAMS + list(SECTOR_SHARES):
        target = WHOLE_SHARE if stream in WHOLE_STREAMS else SECTOR_SHARES[stream]
        if stream not in shares or stream not in cuts:
            print(f"FAIL  {stream}: no rate or no cut count")
            failed += 1
            continue
        verdict = "PASS" if shares[stream] >= target and cuts[stream] == 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {stream}: share {shares[stream]:.1f}% (target {target:.1f}%), cut loads {cuts[stream]}")
    print(f"miss-targets: {'FAIL' if failed else 'PASS'}, {failed} of {len(WHOLE_STREAMS) + len(SECTOR_SHARES)} streams short")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
