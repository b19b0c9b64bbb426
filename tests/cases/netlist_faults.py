#!/usr/bin/env python3
"""Faulty copies of a simulation netlist for the netlist testbenches."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L"}


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.changed = set()
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, match.span())
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def next_link(self, net):
        """The scan flop fed by a net, through the buffer tree below it.

        Repair may buffer a flop's output into a tree that serves the scan
        link and functional loads alike, so every buffer is followed, and
        the link is the one scan input found below the net."""
        flops = []
        pending = [net]
        seen = set()
        while pending and len(seen) < 64:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if pin == "SI":
                    flops.append(name)
                elif pin == "A" and re.match(r"(BUF|HB)", self.instances[name][0]):
                    pending.append(self.instances[name][1]["Y"])
        return flops[0] if len(flops) == 1 else None

    def chain(self, index):
        """Scan flops of one chain, from scan_in to scan_out."""
        net = f"scan_in[{index}]"
        flops = []
        while True:
            flop = self.next_link(net)
            if flop is None:
                return flops
            flops.append(flop)
            net = self.instances[flop][1]["QN"]

    def connect(self, name, pin, net):
        self.instances[name][1][pin] = net
        self.changed.add(name)

    def write(self, path):
        # Rebuild the changed instances, back to front.
        text = self.text
        for name in sorted(self.changed, key=lambda name: -self.instances[name][2][0]):
            master, pins, (start, end) = self.instances[name]
            body = ",\n    ".join(f".{pin}({self.spell(net)})" for pin, net in pins.items())
            text = text[:start] + f" {master} {name} ({body});" + text[end:]
        open(path, "w").write(text)

    @staticmethod
    def spell(net):
        return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut", "swap", "unreset"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=200)
    parser.add_argument("--distance", type=int, default=100)
    parser.add_argument("--port", default="commit_done")
    parser.add_argument("--register", default="g_port[3].u_port.rsp_data[5]$_DFF_P_")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    print(f"read {len(netlist.instances)} instances from {args.netlist}")

    if args.fault in ("cut", "swap"):
        flops = netlist.chain(args.chain)
        print(f"chain {args.chain} traced through {len(flops)} flops")
        last = args.position + (args.distance if args.fault == "swap" else 0)
        if last >= len(flops):
            sys.exit(f"chain {args.chain} is shorter than {last + 1} flops")
        first = flops[args.position]

    # Leave one scan input open, so that X enters the chain.
    if args.fault == "cut":
        netlist.connect(first, "SI", "")
        print(f"cut SI of {first}, flop {args.position} of chain {args.chain}")

    # Swap two scan inputs in one chain. The flops between them close into
    # a loop and drop off the chain.
    if args.fault == "swap":
        second = flops[last]
        first_net = netlist.instances[first][1]["SI"]
        second_net = netlist.instances[second][1]["SI"]
        netlist.connect(first, "SI", second_net)
        netlist.connect(second, "SI", first_net)
        print(f"swapped SI of {first} and {second}, flops {args.position} and {last} of chain {args.chain}")

    # Drive a control output from a register that has no reset.
    if args.fault == "unreset":
        register = "\\" + args.register
        if register not in netlist.instances:
            sys.exit(f"no register {args.register}")
        driver, pin = netlist.drivers.get(args.port, (None, None))
        if driver is None or "A" not in netlist.instances[driver][1]:
            sys.exit(f"{args.port} has no buffer driver")
        netlist.connect(driver, "A", netlist.instances[register][1]["QN"])
        print(f"{args.port} now follows {args.register} through {driver}")

    netlist.write(args.output)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
