#!/usr/bin/env python3
"""Copy a netlist with one scan fault planted, for the scan simulation's own test.

swap: chains 3 and 4 trade their scan_out ports.
scan-enable: the first scan flip-flop of the netlist has its SE pin tied low, so it
captures D instead of shifting.
"""
import re
import sys


def swap(text):
    text = text.replace("scan_out[3]", "scan_out[@]")
    text = text.replace("scan_out[4]", "scan_out[3]")
    return text.replace("scan_out[@]", "scan_out[4]"), "scan_out[3] and scan_out[4] swapped"


def scan_enable(text):
    match = re.search(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(.*?\.SE\(([^)]*)\)", text, re.S | re.M)
    if not match:
        sys.exit("scan_faults: no scan flip-flop")
    start, end = match.span(2)
    return text[:start] + "1'b0" + text[end:], f"SE of {match.group(1).lstrip(chr(92))} tied low"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "scan-enable"):
        sys.exit("usage: scan_faults.py swap|scan-enable NETLIST OUTPUT")
    with open(sys.argv[2]) as handle:
        text = handle.read()
    text, what = swap(text) if sys.argv[1] == "swap" else scan_enable(text)
    with open(sys.argv[3], "w") as handle:
        handle.write(text)
    print(f"scan_faults: {what}")


if __name__ == "__main__":
    main()
