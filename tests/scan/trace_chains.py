#!/usr/bin/env python3
"""Scan chains of a flat gate-level netlist, and its copy for simulation."""
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                   re.S)

# cells with no logic function, left out of the simulation
NO_FUNCTION = re.compile(r"sg13g2_(fill|decap|antenna)")

# cells that a scan path may pass, with their polarity
PATH_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate)\w*$"), 0),
    (re.compile(r"sg13g2_inv_\d+$"), 1),
]

SCAN_FLOP = re.compile(r"sg13g2_sdf\w*$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token, match.start(), match.end()


def read_models(paths):
    """Pin directions and the flop masters of the cell models."""
    directions = {}
    flops = set()
    for path in paths:
        text = Path(path).read_text()
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            name, inside = body.groups()
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([^;]+);", inside, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[name] = pins
            if re.search(r"\bihp_dff", inside):
                flops.add(name)
    return directions, flops


class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.top = None
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse()

    def parse(self):
        stream = tokens(self.text)
        buffered = []

        def take():
            if buffered:
                return buffered.pop()
            try:
                return next(stream)
            except StopIteration:
                raise NetlistError("netlist ends inside a statement") from None

        def peek():
            item = take()
            buffered.append(item)
            return item[0]

        def expect(value):
            token, start, _ = take()
            if token != value:
                line = self.text.count("\n", 0, start) + 1
                raise NetlistError(f"line {line}: expected '{value}', found '{token}'")

        def reference():
            token = take()[0]
            if token == "{":
                nets = []
                while True:
                    nets.extend(reference())
                    if take()[0] == "}":
                        return nets
            if token[0].isdigit():
                return ["'" + token]
            if peek() == "[":
                take()
                index = take()[0]
                if peek() == ":":
                    take()
                    low = take()[0]
                    expect("]")
                    high = int(index)
                    return [f"{token}[{bit}]" for bit in range(high, int(low) - 1, -1)]
                expect("]")
                return [f"{token}[{index}]"]
            return [token]

        modules = 0
        for token, start, _ in stream:
            if token != "module":
                raise NetlistError(f"unexpected '{token}' outside a module")
            modules += 1
            if modules > 1:
                raise NetlistError("netlist holds more than one module, expected a flat netlist")
            self.top = take()[0]
            while take()[0] != ";":
                pass
            while True:
                token, start, _ = take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = None
                    if peek() == "[":
                        take()
                        high = int(take()[0])
                        expect(":")
                        low = int(take()[0])
                        expect("]")
                        width = (high, low)
                    while True:
                        name = take()[0]
                        if token != "wire":
                            self.ports[name] = (token, width)
                        if take()[0] == ";":
                            break
                    continue
                if token == "assign":
                    left = reference()
                    expect("=")
                    right = reference()
                    expect(";")
                    if len(left) != len(right):
                        raise NetlistError(f"assign of unequal widths to {left[0]}")
                    self.assigns.extend(zip(left, right))
                    continue
                master = token
                name = take()[0]
                expect("(")
                pins = {}
                while peek() != ")":
                    expect(".")
                    pin = take()[0]
                    expect("(")
                    pins[pin] = [] if peek() == ")" else reference()
                    expect(")")
                    if peek() == ",":
                        take()
                expect(")")
                _, _, end = take()
                if self.text[end - 1] != ";":
                    raise NetlistError(f"instance {name} not closed by ';'")
                self.instances.append((master, name, pins, start, end))
        if self.top is None:
            raise NetlistError("no module in netlist")


def port_nets(netlist, kind):
    nets = []
    for name, (direction, width) in netlist.ports.items():
        if direction != kind:
            continue
        if width is None:
            nets.append(name)
        else:
            high, low = width
            step = 1 if low >= high else -1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
    return nets


def path_polarity(master):
    for pattern, polarity in PATH_CELLS:
        if pattern.match(master):
            return polarity
    return None


def trace(netlist, directions, chains):
    """Follow each chain from scan_in[i]. Returns one entry per chain."""
    loads = {}
    driven = {}
    for index, (master, name, pins, _, _) in enumerate(netlist.instances):
        if NO_FUNCTION.match(master):
            continue
        if master not in directions:
            raise NetlistError(f"no model for cell {master} ({name})")
        for pin, nets in pins.items():
            kind = directions[master].get(pin)
            if kind is None:
                raise NetlistError(f"cell {master} has no pin {pin} ({name})")
            for net in nets:
                if kind == "output":
                    driven[net] = (index, pin)
                else:
                    loads.setdefault(net, []).append((index, pin))

    # an assign is a buffer from right to left
    aliases = {}
    for left, right in netlist.assigns:
        aliases.setdefault(right, []).append(left)

    outputs = set(port_nets(netlist, "output"))
    scan_outs = {f"scan_out[{i}]": i for i in range(chains)}
    for net in scan_outs:
        if net not in outputs:
            raise NetlistError(f"netlist has no output {net}")

    def sinks(net):
        """Scan flop inputs and scan_out ports reached through path cells."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, polarity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for left in aliases.get(net, []):
                pending.append((left, polarity))
            if net in scan_outs:
                found.append(("port", scan_outs[net], polarity))
            for index, pin in loads.get(net, []):
                master, _, pins, _, _ = netlist.instances[index]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", index, polarity))
                    continue
                flip = path_polarity(master)
                if flip is not None:
                    for output in pins.get("X", []) + pins.get("Y", []):
                        pending.append((output, polarity ^ flip))
                elif index in port_gates and pin == "A":
                    pending.append((pins["X"][0], polarity))
        return found

    # The port gate is an and2 on the last flop, with scan_mode on B.
    sources = dict(netlist.assigns)
    port_gates = set()
    for port in scan_outs:
        net = port
        while True:
            if net in sources:
                net = sources[net]
                continue
            if net not in driven:
                break
            index, _ = driven[net]
            master, _, pins, _, _ = netlist.instances[index]
            if path_polarity(master) is not None:
                net = pins["A"][0]
                continue
            if master.startswith("sg13g2_and2"):
                port_gates.add(index)
            break

    results = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        flops = []
        polarity = 0
        net = start
        source = start
        error = None
        visited = set()
        while True:
            found = sinks(net)
            flop_sinks = [entry for entry in found if entry[0] == "flop"]
            port_sinks = [entry for entry in found if entry[0] == "port"]
            if len(found) > 1:
                names = [netlist.instances[entry[1]][1] if entry[0] == "flop" else f"scan_out[{entry[1]}]"
                         for entry in found]
                error = f"{source} forks to {', '.join(names)}"
                break
            if not found:
                error = f"{source} reaches no scan flop and no scan_out"
                break
            if port_sinks:
                _, port, flip = port_sinks[0]
                polarity ^= flip
                if port != chain:
                    error = f"ends at scan_out[{port}]"
                break
            _, index, flip = flop_sinks[0]
            if index in visited:
                error = f"loops back to {netlist.instances[index][1]}"
                break
            visited.add(index)
            polarity ^= flip
            master, name, pins, _, _ = netlist.instances[index]
            flops.append(name)
            if len(pins.get("Q", [])) != 1:
                error = f"{name} has no Q connection"
                break
            net = pins["Q"][0]
            source = f"Q of {name}"
        results.append({"chain": chain, "flops": flops, "inverted": polarity, "error": error})
    return results


def simulation_copy(netlist, flops, out_dir):
    """The netlist without filler cells and with its flops renamed to their
    delayed wrappers. Returns the pins and widths each master is given."""
    kept = []
    position = 0
    masters = {}
    for master, name, pins, start, end in netlist.instances:
        if NO_FUNCTION.match(master):
            kept.append(netlist.text[position:start])
            position = end
            continue
        masters.setdefault(master, {})
        for pin, nets in pins.items():
            masters[master][pin] = max(masters[master].get(pin, 0), len(nets))
        if master in flops:
            kept.append(netlist.text[position:start])
            kept.append("delayed_" + master)
            position = start + len(master)
    kept.append(netlist.text[position:])
    text = "".join(kept)
    text = re.sub(r"\n\s*\n", "\n", text)
    (out_dir / "netlist.v").write_text(text)
    return masters


# The simulator runs the clock tree in zero time, so a flop whose clock comes
# through more buffers would take its neighbour's new Q in the same edge and
# the chain would lose bits. Every flop output is therefore delayed by a
# fraction of a nanosecond, longer than any zero-time clock path.
def wrappers(masters, directions, flops, macros, delay):
    """A clock-to-Q delay around each flop model, and empty macro stubs."""
    lines = ["`timescale 1ns/10ps", ""]
    stubs = []
    for master in sorted(masters):
        if master in flops:
            pins = directions[master]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            inputs = [pin for pin, kind in pins.items() if kind != "output"]
            lines.append(f"module delayed_{master} ({', '.join(outputs + inputs)});")
            lines.append(f"  output {', '.join(outputs)};")
            lines.append(f"  input {', '.join(inputs)};")
            lines.append(f"  wire {', '.join('cell_' + pin for pin in outputs)};")
            connections = [f".{pin}(cell_{pin})" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
            lines.append(f"  {master} u_cell ({', '.join(connections)});")
            for pin in outputs:
                lines.append(f"  assign #{delay} {pin} = cell_{pin};")
            lines.append("endmodule")
            lines.append("")
        elif master in macros:
            stubs.append(master)
            pins = masters[master]
            lines.append(f"module {master} ({', '.join(pins)});")
            for pin, width in pins.items():
                bus = f"[{width - 1}:0] " if width > 1 else ""
                lines.append(f"  {directions[master][pin]} {bus}{pin};")
            lines.append("endmodule")
            lines.append("")
    return "\n".join(lines), stubs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="models read for pin directions only")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--delay", default="0.1")
    args = parser.parse_args()
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    try:
        directions, flops = read_models(args.models)
        macro_directions, _ = read_models(args.macros)
        directions.update(macro_directions)
        netlist = Netlist(args.netlist)
        results = trace(netlist, directions, args.chains)
    except (NetlistError, OSError) as error:
        print(f"trace: {error}")
        return 2

    masters = simulation_copy(netlist, flops, out_dir)
    cells, stubs = wrappers(masters, directions, flops, macro_directions, args.delay)
    (out_dir / "cells.v").write_text(cells + "\n")

    # The trace passes only buffers, inverters, scan flops and the port
    # gates, so a stubbed macro is never on a chain path.
    scan_flops = sum(1 for master, *_ in netlist.instances if SCAN_FLOP.match(master))
    on_chains = sum(len(result["flops"]) for result in results if not result["error"])
    simulated = sum(1 for master, *_ in netlist.instances if not NO_FUNCTION.match(master))
    print(f"trace: {netlist.top}, {simulated} cells without fillers, {scan_flops} scan flops, "
          f"{on_chains} on traced chains")
    if stubs:
        print(f"trace: empty stubs, off every chain path: {', '.join(stubs)}")

    plusargs = []
    broken = 0
    for result in results:
        chain = result["chain"]
        if result["error"]:
            broken += 1
            print(f"trace: chain {chain} broken after {len(result['flops'])} flops: {result['error']}")
            continue
        plusargs.append(f"+length{chain}={len(result['flops'])}")
        if result["inverted"]:
            plusargs.append(f"+inverted{chain}=1")
    (out_dir / "chains.args").write_text("\n".join(plusargs) + "\n")
    with open(out_dir / "chains.txt", "w") as listing:
        for result in results:
            listing.write(f"chain {result['chain']}\n")
            for name in result["flops"]:
                listing.write(f"  {name}\n")
    return 3 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
