#!/usr/bin/env python3
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []
        self.aliases = []


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, position):
    # returns the bit nets of one connection, most significant first
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    net = name_of(token)
    position += 1
    if position + 1 < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        select = "".join(tokens[position + 1:close])
        position = close + 1
        if ":" in select:
            high, low = (int(value) for value in select.split(":"))
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)], position
        net = f"{net}[{select}]"
    return [net], position


def parse(paths):
    modules = {}
    for path in paths:
        tokens = TOKEN.findall(strip_comments(Path(path).read_text()))
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(name_of(tokens[position + 1]))
                modules[module.name] = module
                position = tokens.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif module is None:
                position += 1
            elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                end = tokens.index(";", position)
                statement = tokens[position + 1:end]
                width = None
                if statement and statement[0] == "[":
                    close = statement.index("]")
                    high, low = int(statement[1]), int(statement[3])
                    width = (high, low)
                    statement = statement[close + 1:]
                if token in ("input", "output", "inout"):
                    for item in statement:
                        if item != ",":
                            module.ports[name_of(item)] = (token, width)
                            module.order.append(name_of(item))
                position = end + 1
            elif token == "assign":
                end = tokens.index(";", position)
                equal = tokens.index("=", position)
                left, _ = parse_expression(tokens, position + 1)
                right, _ = parse_expression(tokens, equal + 1)
                module.aliases.extend(zip(left, right))
                position = end + 1
            else:
                master = name_of(token)
                instance = name_of(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    fail(f"parameterized instance {instance} of {master} in {module.name}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        fail(f"positional connection on {instance} in {module.name}")
                    pin = name_of(tokens[position + 1])
                    nets, position = parse_expression(tokens, position + 3)
                    pins[pin] = nets
                    position += 1
                module.instances.append((master, instance, pins))
                position += 2
    return modules


def port_bits(module, port):
    direction, width = module.ports[port]
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


class Chains:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}

    def trace(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)

        # chain elements: pin in, pin out, inverting, stages
        loads = {}
        scan_flops = set()
        retiming = set()
        for master, instance, pins in module.instances:
            steps = []
            if "SI" in pins:
                scan_flops.add(instance)
                output = "QN" if "QN" in pins else "Q"
                steps.append(("SI", output, int(output == "QN"), 1, instance))
            elif re.match(r"(BUF|HB|CKBUF)", master):
                steps.append(("A", "Y", 0, 0, instance))
            elif re.match(r"(INV|CKINV)", master):
                steps.append(("A", "Y", 1, 0, instance))
            elif re.match(r"(DLL|DHL)", master):
                steps.append(("D", "Q", 0, 0, instance))
            elif re.match(r"DFF", master):
                # a plain flop on a chain net is a retiming stage, such as the top's scan-out registers
                retiming.add(instance)
                output = "QN" if "QN" in pins else "Q"
                steps.append(("D", output, int(output == "QN"), 1, instance))
            elif master in self.modules:
                inner = self.trace(master)
                inner_module = self.modules[master]
                inputs = port_bits(inner_module, "scan_in")
                outputs = port_bits(inner_module, "scan_out")
                for index, (length, inversions) in inner.items():
                    bit_in = f"scan_in[{index}]"
                    bit_out = f"scan_out[{index}]"
                    nets_in = pins.get("scan_in", [])
                    nets_out = pins.get("scan_out", [])
                    if len(nets_in) != len(inputs) or len(nets_out) != len(outputs):
                        fail(f"{instance} in {name} does not connect every scan port of {master}")
                    steps.append((("scan_in", inputs.index(bit_in)), ("scan_out", outputs.index(bit_out)),
                                  inversions, length, f"{instance} chain {index}"))
            for pin_in, pin_out, inverting, stages, element in steps:
                if isinstance(pin_in, tuple):
                    net_in = pins[pin_in[0]][pin_in[1]]
                    net_out = pins[pin_out[0]][pin_out[1]]
                else:
                    if pin_in not in pins or pin_out not in pins or not pins[pin_in] or not pins[pin_out]:
                        continue
                    net_in = pins[pin_in][0]
                    net_out = pins[pin_out][0]
                loads.setdefault(find(net_in), []).append((element, net_out, inverting, stages))

        inputs = port_bits(module, "scan_in")
        outputs = {find(net): net for net in port_bits(module, "scan_out")}
        result = {}
        seen_flops = set()
        for bit in inputs:
            index = int(re.search(r"\[(\d+)\]", bit).group(1))
            net = find(bit)
            length = 0
            inversions = 0
            while True:
                if net in outputs:
                    if outputs[net] != f"scan_out[{index}]":
                        fail(f"{name} chain {index} ends at {outputs[net]}")
                    break
                # breadth-first through buffers and inverters to the next chain element
                frontier = [(net, 0, 0)]
                found = []
                visited = set()
                while frontier:
                    current, count, depth = frontier.pop(0)
                    if current in visited or depth > 64:
                        continue
                    visited.add(current)
                    if current in outputs and current != net:
                        found.append(("port", current, count, 0))
                        continue
                    for instance, net_out, inverting, stages in loads.get(current, []):
                        if stages:
                            found.append((instance, find(net_out), count + inverting, stages))
                        else:
                            frontier.append((find(net_out), count + inverting, depth + 1))
                if len(found) > 1:
                    found = [item for item in found if item[0] not in retiming] or found
                if not found:
                    fail(f"{name} chain {index} breaks after {length} flops at net {net}")
                if len(found) > 1:
                    names = ", ".join(item[0] for item in found[:4])
                    fail(f"{name} chain {index} forks after {length} flops: {names}")
                instance, net, count, stages = found[0]
                inversions += count
                if instance == "port":
                    if outputs[net] != f"scan_out[{index}]":
                        fail(f"{name} chain {index} ends at {outputs[net]}")
                    break
                if instance in seen_flops:
                    fail(f"{name} chain {index} passes {instance} twice")
                seen_flops.add(instance)
                length += stages
            result[index] = (length, inversions)
        missing = scan_flops - seen_flops
        if missing:
            fail(f"{len(missing)} scan flops of {name} lie on no chain, for example {sorted(missing)[0]}")
        self.traced[name] = result
        return result


def main():
    if len(sys.argv) < 4:
        fail("usage: scan_chains.py TOP OUT_DIR NETLIST...")
    top, out = sys.argv[1], Path(sys.argv[2])
    for path in sys.argv[3:]:
        if not Path(path).is_file():
            fail(f"netlist {path} not found")
    modules = parse(sys.argv[3:])
    if top not in modules:
        fail(f"module {top} not in {' '.join(sys.argv[3:])}")
    module = modules[top]
    for port in ("scan_in", "scan_out", "scan_enable", "test_mode"):
        if port not in module.ports:
            fail(f"{top} has no port {port}")
    chains = Chains(modules).trace(top)
    count = len(chains)
    for index in range(count):
        length, inversions = chains[index]
        if length == 0:
            fail(f"chain {index} holds no flop")
        print(f"chain {index}: {length} flops, {inversions} inversions")
    longest = max(length for length, _ in chains.values())
    print(f"{count} chains, longest {longest} flops")

    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.hex", "w") as handle:
        for index in range(count):
            length, inversions = chains[index]
            handle.write(f"{length:05x}{inversions % 2:01x}\n")

    # bench wiring: clocks from the tester clock, resets released, other inputs low
    connections = []
    for port in module.order:
        direction, width = module.ports[port]
        if port in ("scan_in", "scan_out"):
            value = port
        elif port.endswith("_clk"):
            value = "tester_clk"
        elif port.endswith("_rst_n"):
            value = "1'b1"
        elif port in ("scan_enable", "test_mode"):
            value = "1'b1"
        elif direction == "input":
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            value = f"{bits}'d0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    with open(out / "scan_dut.vh", "w") as handle:
        handle.write(f"// written by scripts/scan_chains.py from {' '.join(sys.argv[3:])}\n")
        handle.write(f"localparam CHAINS = {count};\n")
        handle.write(f"localparam LONGEST = {longest};\n")
        handle.write("reg tester_clk = 1'b0;\n")
        handle.write("reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};\n")
        handle.write("wire [CHAINS-1:0] scan_out;\n")
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")

    # The Liberty models leave out the clock gates, whose function is a state table, so every gate master in
    # the netlist gets the project's model under its own name.
    model = (Path(__file__).parent / "icg_model.v").read_text()
    gates = sorted({master for each in modules.values() for master, _, _ in each.instances
                    if re.match(r"ICGx", master)})
    with open(out / "clock_gates.v", "w") as handle:
        handle.write("// written by scripts/scan_chains.py from scripts/icg_model.v\n")
        for master in gates:
            handle.write(model.replace("ICGx1_ASAP7_75t_L", master))

    # physical-only cells (taps, fill) have no model and no pins
    empty = sorted({master for each in modules.values() for master, _, pins in each.instances
                    if not pins and master not in modules})
    with open(out / "physical_cells.v", "w") as handle:
        handle.write("// written by scripts/scan_chains.py\n")
        for master in empty:
            handle.write(f"module {master};\nendmodule\n")


if __name__ == "__main__":
    main()
