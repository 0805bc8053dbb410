#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_trace.py  Scan chains traced backward through a netlist
# ---------------------------------------------------------------
"""Trace every scan chain of a stitched netlist from scan_out back to scan_in.

A hardened block's chains count with the length and parity of the block's own
trace. Inverters and scan flops (QN from SI) each invert once.
"""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
# Spare cells join no chain, and are counted apart
SPARE_PREFIXES = ("spare_cell_", "spare_flop_")


class TraceError(Exception):
    pass


# ---------------------------------------------------------------
# Cell pin directions
# ---------------------------------------------------------------

def read_cell_outputs(paths):
    """Output pins of every cell model in the given files."""
    outputs = {}
    for path in paths:
        module = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(",", " ").replace(";", " ").replace("(", " ").split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1]
                outputs[module] = set()
            elif words[0] == "output" and module:
                outputs[module].update(w for w in words[1:] if w not in ("reg", "wire", "logic")
                                       and not w.startswith("["))
            elif words[0] == "endmodule":
                module = None
    return outputs


def kit_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


# ---------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------

def clean(name):
    """A net or instance name without escapes."""
    return name[1:] if name.startswith("\\") else name


def parse_expr(tokens, widths):
    """Bits of a connection expression, most significant first."""
    bits = []
    i = 0
    while i < len(tokens):
        tok = tokens[i]
        if tok in "{},":
            i += 1
            continue
        if re.match(r"\d+'", tok):
            base = tok.split("'")[1][0].lower()
            digits = tok.split("'")[1][1:].replace("_", "")
            size = int(tok.split("'")[0])
            if base == "b":
                value = digits.rjust(size, "0")
            else:
                value = bin(int(digits, 16 if base == "h" else 10))[2:].rjust(size, "0")
            bits.extend(f"1'b{b}" for b in value[-size:])
            i += 1
            continue
        name = clean(tok)
        if i + 1 < len(tokens) and tokens[i + 1] == "[":
            close = tokens.index("]", i)
            index = "".join(tokens[i + 2:close])
            if ":" in index:
                msb, lsb = (int(x) for x in index.split(":"))
                step = -1 if msb >= lsb else 1
                bits.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
            else:
                bits.append(f"{name}[{index}]")
            i = close + 1
            continue
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{b}]" for b in range(msb, lsb + step, step))
        else:
            bits.append(name)
        i += 1
    return bits


def read_netlist(path, top):
    """Ports, instances and assigns of one module of a netlist."""
    text = Path(path).read_text()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        raise TraceError(f"{path}: no module {top}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    ports, widths, instances, assigns = {}, {}, [], []
    for statement in body.split(";")[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rng = None
            rest = tokens[1:]
            if rest and rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                rng = (msb, lsb)
                rest = rest[close + 1:]
            for name in (clean(t) for t in rest if t != ","):
                if rng:
                    widths[name] = rng
                if head != "wire":
                    ports[name] = head
        elif head == "assign":
            eq = tokens.index("=")
            lhs = parse_expr(tokens[1:eq], widths)
            rhs = parse_expr(tokens[eq + 1:], widths)
            if len(lhs) != len(rhs):
                raise TraceError(f"{path}: assign of unequal widths: {' '.join(tokens)}")
            assigns.extend(zip(lhs, rhs))
        elif len(tokens) > 2 and tokens[2] == "(":
            cell, name = head, clean(tokens[1])
            pins = {}
            i = 3
            while i < len(tokens):
                if tokens[i] == "." and i + 2 < len(tokens) and tokens[i + 2] == "(":
                    pin = tokens[i + 1]
                    depth, j = 0, i + 2
                    while True:
                        if tokens[j] == "(":
                            depth += 1
                        elif tokens[j] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    pins[pin] = parse_expr(tokens[i + 3:j], widths)
                    i = j + 1
                else:
                    i += 1
            instances.append((cell, name, pins))
    return ports, widths, instances, assigns


# ---------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------

class Level:
    def __init__(self, path, top, outputs, blocks):
        self.top = top
        self.ports, self.widths, self.instances, assigns = read_netlist(path, top)
        self.blocks = blocks
        self.driver = {}
        for lhs, rhs in assigns:
            self.drive(lhs, ("assign", None, rhs))
        for cell, name, pins in self.instances:
            if cell in blocks:
                block_outputs = blocks[cell]["outputs"]
                for pin, bits in pins.items():
                    if pin in block_outputs:
                        width = len(bits)
                        for k, net in enumerate(bits):
                            self.drive(net, (cell, name, f"{pin}[{width - 1 - k}]" if width > 1 else pin))
                continue
            model = outputs.get(kit_name(cell))
            if model is None:
                continue
            for pin, bits in pins.items():
                if pin in model:
                    for net in bits:
                        self.drive(net, (cell, name, pin))
        self.pins = {name: pins for cell, name, pins in self.instances}

    def drive(self, net, source):
        if net in self.driver:
            raise TraceError(f"{self.top}: net {net} has two drivers")
        self.driver[net] = source

    def pin_net(self, inst, pin):
        base, _, index = pin.partition("[")
        bits = self.pins[inst].get(base)
        if not bits:
            raise TraceError(f"{inst}: pin {base} is not connected")
        if index:
            bit = int(index.rstrip("]"))
            return bits[len(bits) - 1 - bit]
        return bits[0]

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            return [f"{port}[{b}]" for b in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [port]

    def trace(self, out_net):
        """Elements from scan_in to out_net, the scan_in bit and the parity."""
        elements, inverted, length, net, steps = [], 0, 0, out_net, 0
        while True:
            steps += 1
            if steps > 200000:
                raise TraceError(f"{out_net}: loop in the scan path")
            base = net.split("[")[0]
            if self.ports.get(base) == "input":
                if base != "scan_in":
                    raise TraceError(f"{out_net}: reaches input {net}, not scan_in")
                elements.reverse()
                return elements, net, inverted, length
            source = self.driver.get(net)
            if source is None:
                raise TraceError(f"{out_net}: net {net} has no driver")
            cell, inst, pin = source
            if cell == "assign":
                net = pin
            elif cell in self.blocks:
                if not pin.startswith("scan_out"):
                    raise TraceError(f"{out_net}: reaches {inst}.{pin}, not a scan output")
                chain = int(pin[pin.index("[") + 1:-1]) if "[" in pin else 0
                info = self.blocks[cell]["chains"][chain]
                elements.append(f"{inst} chain {chain}")
                length += info["length"]
                inverted ^= info["inverted"]
                net = self.pin_net(inst, f"scan_in[{chain}]")
            else:
                kind = kit_name(cell)
                if kind.startswith(("SDFH", "SDFL")) and pin == "QN":
                    elements.append(inst)
                    inverted ^= 1
                    length += 1
                    net = self.pin_net(inst, "SI")
                elif kind.startswith(("DLL", "DHL")) and pin == "Q":
                    elements.append(inst)
                    net = self.pin_net(inst, "D")
                elif kind.startswith("INV"):
                    inverted ^= 1
                    net = self.pin_net(inst, "A")
                elif kind.startswith(("BUF", "HB")):
                    net = self.pin_net(inst, "A")
                else:
                    raise TraceError(f"{out_net}: reaches {cell} {inst}.{pin}, not a scan element")

    def chains(self):
        result = []
        for k, out_net in enumerate(self.port_bits("scan_out")):
            elements, scan_in, inverted, length = self.trace(out_net)
            expected = f"scan_in[{k}]" if "scan_out[" in out_net else "scan_in"
            if scan_in != expected:
                raise TraceError(f"{out_net}: starts at {scan_in}, not {expected}")
            result.append({"chain": k, "length": length, "inverted": inverted, "elements": elements})
        return result

    def scan_flops(self):
        return {n for c, n, p in self.instances if kit_name(c).startswith(("SDFH", "SDFL"))}


# ---------------------------------------------------------------
# Chain file of the flow
# ---------------------------------------------------------------

def read_chain_file(path):
    order = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, element = line.split(None, 2)
        order.setdefault(int(chain), []).append((int(position), element.replace("\\", "")))
    return {k: [e for _, e in sorted(v)] for k, v in order.items()}


def compare(chains, order):
    faults = []
    if sorted(order) != [c["chain"] for c in chains]:
        faults.append(f"chain file lists chains {sorted(order)}, netlist has {len(chains)}")
    for c in chains:
        listed = order.get(c["chain"], [])
        if listed != c["elements"]:
            at = next((i for i, (a, b) in enumerate(zip(listed, c["elements"])) if a != b),
                      min(len(listed), len(c["elements"])))
            faults.append(f"chain {c['chain']}: netlist differs from the chain file at position {at} "
                          f"({len(c['elements'])} elements traced, {len(listed)} listed)")
    return faults


# ---------------------------------------------------------------
# Main
# ---------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell model files")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MODULE", "CHAINS_JSON"),
                        help="a hardened block and its traced chains")
    parser.add_argument("--chain-file", help="chain order written by the flow")
    parser.add_argument("--json", required=True, help="traced chains")
    parser.add_argument("--include", help="chain table for the shift bench")
    args = parser.parse_args()

    outputs = read_cell_outputs(args.cells)
    blocks = {}
    for module, path in args.block:
        data = json.loads(Path(path).read_text())
        blocks[module] = {"outputs": set(data["outputs"]), "chains": data["chains"]}
    try:
        level = Level(args.netlist, args.top, outputs, blocks)
        chains = level.chains()
    except TraceError as err:
        print(f"FAIL  trace: {err}")
        return 1

    faults = []
    on_chain = {e for c in chains for e in c["elements"]}
    loose = sorted(level.scan_flops() - on_chain)
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if args.chain_file:
        faults += compare(chains, read_chain_file(args.chain_file))
    spares = [(cell, name) for cell, name, pins in level.instances if name.startswith(SPARE_PREFIXES)]
    spare_flops = [name for cell, name in spares if kit_name(cell).startswith(("DFF", "SDF"))]
    chained = sorted(name for cell, name in spares if name in on_chain)
    if chained:
        faults.append(f"{len(chained)} spare cells on a chain, first {chained[0]}")

    for c in chains:
        print(f"chain {c['chain']}  length {c['length']:5d}  inversions {'odd ' if c['inverted'] else 'even'}  "
              f"elements {len(c['elements'])}")
    block_outputs = sorted(p for p, d in level.ports.items() if d == "output")
    Path(args.json).write_text(json.dumps({"top": args.top, "outputs": block_outputs, "chains": [
        {"chain": c["chain"], "length": c["length"], "inverted": c["inverted"]} for c in chains]}, indent=1))
    if args.include:
        lengths = ", ".join(str(c["length"]) for c in chains)
        parity = ", ".join(str(c["inverted"]) for c in chains)
        Path(args.include).write_text(
            f"// Generated by scripts/scan_trace.py from {args.netlist}\n"
            f"localparam int CHAINS          = {len(chains)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit PARITY [CHAINS] = '{{{parity}}};\n")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    print(f"PASS  {len(chains)} chains traced, {sum(c['length'] for c in chains)} flops; "
          f"{len(spares)} spare cells apart ({len(spare_flops)} flip-flops), on no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
