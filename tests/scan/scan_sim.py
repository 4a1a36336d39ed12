#!/usr/bin/env python3
"""Trace the scan chains of a netlist and shift a pattern through all of them at once."""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")


class ScanError(Exception):
    pass


def sync_first_stages(design):
    """Paths of the first flip-flop of every sync_2ff instance, from the RTL hierarchy."""
    texts = {}
    for file in design["files"]:
        text = netlist.strip_comments(Path(file).read_text())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
            texts[name] = body
    children = {}
    for name, body in texts.items():
        found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(\w+)\s*\(", body, re.M)
        children[name] = [(module, instance) for module, instance in found if module in texts]

    stages = []

    def walk(module, prefix):
        for child, instance in children[module]:
            path = f"{prefix}{instance}"
            if child == "sync_2ff":
                stages.append(f"{path}.meta")
            else:
                walk(child, f"{path}.")

    walk(design["top"], "")
    return stages


class Tracer:
    def __init__(self, design, outputs):
        self.design = design
        self.driven = design.drivers(outputs)

    def driver(self, net):
        found = self.driven.get(net, [])
        if len(found) > 1:
            raise ScanError(f"net {net} has {len(found)} drivers")
        return found[0] if found else (None, None)

    def chain(self, index):
        """Flip-flops from scan_in to scan_out, the inversions on the way and the port reached."""
        port = f"scan_out[{index}]"
        if port not in self.design.outputs:
            raise ScanError(f"the netlist has no port {port}")
        net = port
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ScanError(f"chain {index} loops at net {net}")
            seen.add(net)
            if net in self.design.inputs:
                flops.reverse()
                return flops, inversions, net
            instance, pin = self.driver(net)
            if instance is None:
                raise ScanError(f"chain {index}: net {net} has no driver")
            master, pins = self.design.instances[instance]
            if SCAN_FLOP.match(master) and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = pins.get("SI")
            elif BUFFER.match(master) or master == netlist.ASSIGN:
                net = pins.get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = pins.get("A")
            else:
                raise ScanError(f"chain {index}: {instance} ({master}, pin {pin}) is not on a scan path")
            if net is None:
                raise ScanError(f"chain {index}: {instance} has an open scan input")

    def clock(self, flop):
        net = self.design.instances[flop][1].get("CLK")
        while net is not None and net not in self.design.inputs:
            instance, pin = self.driver(net)
            if instance is None:
                return None
            master, pins = self.design.instances[instance]
            if BUFFER.match(master) or INVERTER.match(master) or master == netlist.ASSIGN:
                net = pins.get("A")
            elif CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return None
        return net


def trace(args):
    with open(args.design) as handle:
        design_info = json.load(handle)
    design = netlist.Netlist(args.netlist, design_info["top"])
    outputs = netlist.cell_outputs([args.cells] + args.models)
    tracer = Tracer(design, outputs)

    chain_count = len([port for port in design.outputs if port.startswith("scan_out[")])
    if chain_count == 0:
        raise ScanError("the netlist has no scan_out port")
    # a flip-flop whose clock is tied is an unused spare, and stands outside the chains
    tied = {net for name, (master, pins) in design.instances.items() if master.startswith("TIE") for net in pins.values()}
    scan_flops = {name for name, (master, pins) in design.instances.items()
                  if SCAN_FLOP.match(master) and pins.get("CLK") not in tied}
    if not scan_flops:
        raise ScanError("the netlist has no scan flip-flop")

    problems = []
    chains = []
    placed = {}
    for index in range(chain_count):
        flops, inversions, start = tracer.chain(index)
        if start != f"scan_in[{index}]":
            problems.append(f"scan_out[{index}] traces back to {start}, not scan_in[{index}]")
        if not flops:
            problems.append(f"chain {index} holds no flip-flop")
            chains.append((flops, inversions, None))
            continue
        for flop in flops:
            if flop in placed:
                problems.append(f"{flop} is in chains {placed[flop]} and {index}")
            placed[flop] = index
        clocks = {tracer.clock(flop) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} has flip-flops on clocks {sorted(map(str, clocks))}")
        chains.append((flops, inversions, clocks.pop() if len(clocks) == 1 else None))

    missing = scan_flops - placed.keys()
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are in no chain, such as {sorted(missing)[0]}")

    # no chain may end on a synchronizer's first stage
    base = {flop.split("$")[0]: flop for flop in scan_flops}
    stages = sync_first_stages(design_info)
    if not stages:
        problems.append("the RTL has no sync_2ff instance")
    for stage in stages:
        if stage not in base:
            problems.append(f"synchronizer stage {stage} is not in the netlist")
    ends = {stage: index for index, (flops, _, _) in enumerate(chains) for stage in stages
            if flops and flops[-1].split("$")[0] == stage}
    for stage, index in ends.items():
        problems.append(f"chain {index} ends on the synchronizer's first stage {stage}")

    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverts':>7}  last flip-flop")
    for index, (flops, inversions, clock) in enumerate(chains):
        last = flops[-1] if flops else "-"
        print(f"{index:5d} {str(clock):>8} {len(flops):6d} {'yes' if inversions % 2 else 'no':>7}  {last}")
    print(f"{len(placed)} of {len(scan_flops)} scan flip-flops in {chain_count} chains, "
          f"synchronizer first stages: {', '.join(stages)}")
    return chains, problems


def simulate(args, chains):
    out = Path(args.out)
    lengths = ", ".join(str(len(flops)) for flops, _, _ in chains)
    inverts = ", ".join(str(inversions % 2) for _, inversions, _ in chains)
    (out / "chains.svh").write_text(
        f"// written by tests/scan/scan_sim.py from {args.netlist}\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
    here = Path(__file__).resolve().parent
    sources = [f"+incdir+{out.resolve()}", str(here / "scan_tb.sv"), str(Path(args.netlist).resolve())]
    sources += [str(Path(model).resolve()) for model in args.models]
    sources += ["-v", str(Path(args.cells).resolve())]
    (out / "sources.f").write_text("\n".join(sources) + "\n")

    log = out / "sim.log"
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(f"{args.simulator} {out / 'sources.f'}", shell=True, stdout=handle,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("chain ", "SCAN ", "shift:")):
            print(line)
    print(f"simulation: {seconds:.0f} s, log {log}")
    if result.returncode != 0:
        return f"the simulator exited with {result.returncode}"
    if "SCAN PASS" not in text:
        return "the testbench did not report SCAN PASS"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--simulator", required=True, help="command that takes an argument file")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        print(f"scan-sim FAIL: no netlist {args.netlist}")
        return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    try:
        chains, problems = trace(args)
    except (ScanError, ValueError, OSError) as error:
        print(f"scan-sim FAIL: {error}")
        return 1
    for problem in problems:
        print(f"fault: {problem}")

    # the chains are shifted even when their structure is wrong, to show what the fault does
    failure = simulate(args, chains) if all(flops for flops, _, _ in chains) else None
    if problems or failure:
        reason = f"{len(problems)} structural faults" if problems else failure
        if problems and failure:
            reason += f", and {failure}"
        print(f"scan-sim FAIL: {args.netlist}: {reason}")
        return 1
    print(f"scan-sim PASS: {args.netlist}: {len(chains)} chains, "
          f"{sum(len(flops) for flops, _, _ in chains)} flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
