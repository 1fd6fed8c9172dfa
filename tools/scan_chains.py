#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"SDFH")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\(\s*(\..*?)?\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_outputs(model_files):
    """Output pins of every cell, from the simulation models."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for match in MODULE.finditer(text):
            body = match.group(2) + ";" + match.group(3)
            pins = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+)", body):
                for name in declaration.group(1).replace("\n", " ").split(","):
                    name = name.strip().split()[0] if name.strip() else ""
                    if name:
                        pins.add(name)
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.unknown = set()
        self.empty = set()
        header = self.text.split(";", 1)[0]
        self.top = header.split()[1]
        for match in INSTANCE.finditer(self.text):
            cell, name, pins = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = bare(name)
            connections = {pin: bare(net.strip()) for pin, net in PIN.findall(pins or "") if net.strip()}
            self.cells[name] = (cell, connections)
            if not pins:
                self.empty.add(cell)
            elif cell not in outputs:
                self.unknown.add(cell)
                continue
            for pin, net in connections.items():
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def flops(self):
        return sorted(name for name, (cell, _) in self.cells.items() if SCAN_FLOP.match(cell))

    def trace_back(self, net, stop=lambda net: False):
        """Follow a net back through buffers and inverters. Returns the net
        reached, its driver and the number of inverters passed."""
        inversions = 0
        for _ in range(1000):
            if stop(net) or net not in self.driver:
                return net, None, inversions
            name, pin = self.driver[net]
            cell, connections = self.cells[name]
            if not PASS_CELL.match(cell):
                return net, (name, pin), inversions
            if cell.startswith("INV"):
                inversions += 1
            net = connections["A"]
        raise RuntimeError(f"buffer loop at {net}")

    def clock_port(self, flop, ports):
        net = self.cells[flop][1]["CLK"]
        for _ in range(64):
            net, driver, _ = self.trace_back(net, lambda net: net in ports)
            if driver is None:
                return net if net in ports else None
            cell, connections = self.cells[driver[0]]
            if not cell.startswith("ICG"):
                return None
            net = connections["CLK"]
        return None


def trace_chain(netlist, chain):
    scan_in = f"scan_in[{chain}]"
    ports = {scan_in}
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while True:
        net, driver, passed = netlist.trace_back(net, lambda net: net in ports)
        inversions += passed
        if driver is None:
            if net != scan_in:
                raise ValueError(f"chain {chain} ends on {net} instead of {scan_in} after {len(flops)} flops")
            break
        name, pin = driver
        cell, connections = netlist.cells[name]
        if not SCAN_FLOP.match(cell) or pin != "QN":
            raise ValueError(f"chain {chain} passes {cell} {name}/{pin} after {len(flops)} flops")
        if name in flops:
            raise ValueError(f"chain {chain} loops at {name}")
        flops.append(name)
        inversions += 1
        net = connections.get("SI", "")
        if not net or re.match(r"\d+'b", net):
            raise ValueError(f"chain {chain}: SI of {name} is tied to '{net}' after {len(flops)} flops")
    flops.reverse()
    return flops, inversions % 2


def break_link(netlist, flop, path):
    """Copy the netlist with the SI pin of one flop tied low."""
    pattern = re.compile(r"(" + re.escape("\\" + flop) + r"\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + "1'b0" + match.group(3), netlist.text, count=1)
    if count != 1:
        raise RuntimeError(f"SI of {flop} not found")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--header", help="testbench parameters to write")
    parser.add_argument("--stubs", help="empty modules for the cells without pins")
    parser.add_argument("--break-chain", type=int, help="chain whose middle link is cut")
    parser.add_argument("--broken-netlist", help="where the cut copy goes")
    args = parser.parse_args()

    outputs = read_outputs(args.models)
    netlist = Netlist(args.netlist, outputs)
    unknown = sorted(netlist.unknown)
    if unknown:
        print(f"FAIL: cells without a model: {' '.join(unknown)}")
        return 1

    if args.stubs:
        with open(args.stubs, "w") as handle:
            for cell in sorted(netlist.empty - set(outputs)):
                handle.write(f"module {cell};\nendmodule\n")

    failures = 0
    lengths = []
    parities = []
    seen = {}
    print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'inverted':>9}  first / last")
    for chain in range(args.chains):
        try:
            flops, parity = trace_chain(netlist, chain)
        except ValueError as error:
            print(f"FAIL: {error}")
            failures += 1
            lengths.append(0)
            parities.append(0)
            continue
        clocks = {netlist.clock_port(flop, {"clk_core", "clk_host"}) for flop in flops}
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        if clock not in ("clk_core", "clk_host"):
            print(f"FAIL: chain {chain} is not on one clock port ({clock})")
            failures += 1
        for flop in flops:
            if flop in seen:
                print(f"FAIL: {flop} is in chains {seen[flop]} and {chain}")
                failures += 1
            seen[flop] = chain
        lengths.append(len(flops))
        parities.append(parity)
        print(f"{chain:5d} {clock:>9} {len(flops):6d} {'yes' if parity else 'no':>9}  {flops[0]} / {flops[-1]}")
        if chain == args.break_chain:
            target = flops[len(flops) // 2]
            break_link(netlist, target, args.broken_netlist)
            print(f"cut: SI of {target} (position {len(flops) // 2} of chain {chain}) tied low in {args.broken_netlist}")

    flops = netlist.flops()
    missing = [flop for flop in flops if flop not in seen]
    print(f"scan flops: {len(flops)} in the netlist, {len(seen)} in chains")
    for flop in missing[:10]:
        print(f"FAIL: {flop} is in no chain")
    failures += len(missing)

    if args.header:
        with open(args.header, "w") as handle:
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            handle.write(f"localparam logic [{32 * args.chains - 1}:0] LENGTHS = {{")
            handle.write(", ".join(f"32'd{length}" for length in reversed(lengths)) + "};\n")
            handle.write(f"localparam logic [{args.chains - 1}:0] INVERSIONS = {args.chains}'b")
            handle.write("".join(str(parity) for parity in reversed(parities)) + ";\n")
            handle.write(f"localparam int LONGEST = {max(lengths)};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
