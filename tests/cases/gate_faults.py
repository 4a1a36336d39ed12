#!/usr/bin/env python3
"""Copy a netlist with the test enable of one clock gate tied low, for the scan simulation's own test.

The first clock gate outside the syndrome register file gets SE tied low, as synthesis leaves the
gates that it infers, so its flip-flops hold while the gate's enable is low instead of shifting.
"""
import re
import sys

GATE = re.compile(r"^\s*ICG\w+\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
TEST_ENABLE = re.compile(r"\.SE\(([^)]*)\)")


def tie_test_enable(text):
    for match in GATE.finditer(text):
        name = match.group(1).lstrip("\\")
        if name.startswith("u_synd."):
            continue
        pin = TEST_ENABLE.search(match.group(2))
        if not pin:
            sys.exit(f"gate_faults: clock gate {name} has no SE pin")
        start = match.start(2) + pin.start(1)
        end = match.start(2) + pin.end(1)
        return text[:start] + "1'b0" + text[end:], name
    sys.exit("gate_faults: no clock gate outside the register file")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gate_faults.py NETLIST OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, name = tie_test_enable(text)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"gate_faults: SE of clock gate {name} tied low")


if __name__ == "__main__":
    main()
