"""Trace the stitched scan chains of a flattened netlist (Yosys JSON)."""

import argparse
import json
import re
import sys
from collections import defaultdict

CHAINS = 8
BUFFER = re.compile(r"__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+|bufbuf|probe_p)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_MUX = re.compile(r"__mux2_\d+$")
CLOCK_GATE = re.compile(r"__(sdlclkp|dlclkp)_\d+$")


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sinks = defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                else:
                    self.port_bit.setdefault(bit, []).append(label)

    def tied_low(self, bit):
        if bit == "0":
            return True
        name, pin = self.driver.get(bit, (None, None))
        return name not in (None, "port") and pin == "LO" and "__conb_" in self.kind(name)

    def kind(self, name):
        return self.cells[name]["type"]

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None

    def scan_targets(self, bit, inverted):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found = []
        stack = [(bit, inverted)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for label in self.port_bit.get(bit, []):
                if label.startswith("scan_out"):
                    found.append(("port", label, inverted))
            for name, pin in self.sinks.get(bit, []):
                kind = self.kind(name)
                if pin == "SCD":
                    found.append(("flop", name, inverted))
                elif pin == "A" and BUFFER.search(kind):
                    stack.append((self.pin(name, "X"), inverted))
                elif pin == "A" and INVERTER.search(kind):
                    stack.append((self.pin(name, "Y"), not inverted))
        return found

    def clock_roots(self, bit, memo):
        """Input ports that can reach a clock net through buffers, gates and muxes."""
        if bit in memo:
            return memo[bit]
        memo[bit] = set()
        roots = set()
        name, pin = self.driver.get(bit, (None, None))
        if name == "port":
            roots.add(pin)
        elif name is not None:
            kind = self.kind(name)
            if BUFFER.search(kind) or INVERTER.search(kind):
                inputs = ["A"]
            elif CLOCK_GATE.search(kind):
                inputs = ["CLK"]
            elif CLOCK_MUX.search(kind):
                inputs = ["A0", "A1"]
            else:
                inputs = []
                roots.add("logic")
            for input_pin in inputs:
                source = self.pin(name, input_pin)
                if isinstance(source, int):
                    roots |= self.clock_roots(source, memo)
        memo[bit] = roots
        return roots


def trace(netlist, index):
    """Follow chain INDEX from scan_in to scan_out. Returns (flops, inverted, problem)."""
    start = netlist.ports["scan_in"]["bits"][index]
    want_end = f"scan_out[{index}]"
    flops = []
    visited = set()
    targets = netlist.scan_targets(start, False)
    where = f"scan_in[{index}]"
    while True:
        if not targets:
            return flops, False, f"broken after {where}, which reaches no scan input"
        if len(targets) > 1:
            names = ", ".join(target[1] for target in targets[:3])
            return flops, False, f"{where} fans out to {len(targets)} scan inputs ({names})"
        kind, name, inverted = targets[0]
        if kind == "port":
            if name != want_end:
                return flops, inverted, f"ends on {name}"
            return flops, inverted, None
        if name in visited:
            return flops, inverted, f"loops back to {name}"
        visited.add(name)
        flops.append(name)
        targets = []
        for pin, flip in (("Q", False), ("Q_N", True)):
            bit = netlist.pin(name, pin)
            if isinstance(bit, int):
                targets += netlist.scan_targets(bit, inverted ^ flip)
        where = name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("--top", default="sapote_nfe")
    parser.add_argument("--out", required=True, help="folder for the bench's chain table")
    parser.add_argument("--margin", type=int, default=128)
    args = parser.parse_args()

    with open(args.netlist_json) as handle:
        module = json.load(handle)["modules"][args.top]
    netlist = Netlist(module)

    # A scan flop with its scan enable tied low is kept off the chains on purpose.
    scan_cells = [name for name, cell in netlist.cells.items() if "SCD" in cell["connections"]]
    held = {name for name in scan_cells if netlist.tied_low(netlist.pin(name, "SCE"))}
    scan_flops = [name for name in scan_cells if name not in held]
    plain_flops = [name for name, cell in netlist.cells.items()
                   if re.search(r"__e?df", cell["type"])]
    print(f"{len(scan_flops)} scan flops, {len(held)} with scan enable tied low, {len(plain_flops)} without scan")
    if not scan_flops:
        print("SCAN FAIL no scan flops in the netlist")
        return 1
    for port in ("scan_in", "scan_out"):
        if len(netlist.ports.get(port, {}).get("bits", [])) != CHAINS:
            print(f"SCAN FAIL port {port} is not {CHAINS} bits wide")
            return 1

    failures = []
    lengths = []
    inversions = []
    on_chain = set()
    memo = {}
    for index in range(CHAINS):
        flops, inverted, problem = trace(netlist, index)
        on_chain.update(flops)
        lengths.append(len(flops))
        inversions.append(int(inverted))
        if problem:
            failures.append(f"SCAN FAIL chain {index} {problem} ({len(flops)} flops traced)")
            continue
        if not flops:
            failures.append(f"SCAN FAIL chain {index} has no flops")
            continue
        polarity = ", inverting" if inverted else ""
        print(f"chain {index}: {len(flops)} flops{polarity}, first {flops[0]}, last {flops[-1]}")

        # Flops that scan_clk cannot reach will not shift, so name them here for the log.
        unclocked = [name for name in flops
                     if "scan_clk" not in netlist.clock_roots(netlist.pin(name, "CLK"), memo)]
        if unclocked:
            print(f"  {len(unclocked)} of them not reachable from scan_clk, e.g. {', '.join(unclocked[:3])}")

    orphans = [name for name in scan_flops if name not in on_chain]
    if orphans:
        failures.append(f"SCAN FAIL {len(orphans)} scan flops on no chain, e.g. {', '.join(orphans[:3])}")

    with open(f"{args.out}/chain_lengths.hex", "w") as handle:
        handle.write("".join(f"{length:x}\n" for length in lengths))
    with open(f"{args.out}/chain_inversions.hex", "w") as handle:
        handle.write("".join(f"{flag:x}\n" for flag in inversions))
    with open(f"{args.out}/shift_cycles.txt", "w") as handle:
        handle.write(f"{max(lengths) + args.margin}\n")

    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
