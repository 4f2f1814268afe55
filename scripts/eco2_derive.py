#!/usr/bin/env python3
# ECO 2 logic from the RTL patch

import argparse
import json
import os
import random
import re
import subprocess
import sys
from collections import Counter

import numpy


def fail(message):
    print(f"eco2 derive: FAIL {message}")
    sys.exit(1)


def run_yosys(commands, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(["yosys", "-q", "-l", log_path + ".full", "-p", "; ".join(commands)],
                                stdout=log, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        fail(f"Yosys stopped, see {log_path}.full")


# Read a copy, keep the top's connections of the instance, and cut the instance's module at its registers
def cut_model(label, files, args):
    folder = args.output
    top_json = os.path.join(folder, f"{label}_top.json")
    cut_json = os.path.join(folder, f"{label}_cut.json")
    libraries = [f"read_liberty -lib {path}" for path in args.liberty]
    commands = libraries + [f"read_slang --best-effort-hierarchy --top {args.top} {' '.join(files)}",
                f"hierarchy -top {args.top}", f"select {args.top}", f"write_json -selected {top_json}", "select -clear"]
    run_yosys(commands, os.path.join(folder, f"{label}_read.log"))
    with open(top_json) as channel:
        top = json.load(channel)["modules"][args.top]
    if args.instance not in top["cells"]:
        fail(f"{args.top} has no instance {args.instance}")
    instance = top["cells"][args.instance]
    module_name = instance["type"]

    commands = libraries + [f"read_slang --best-effort-hierarchy --top {args.top} {' '.join(files)}",
                f"hierarchy -top {module_name}", "proc", "flatten", "opt_clean", "dffunmap", "expose -evert-dff t:$dff",
                "techmap", "opt -fast", "aigmap", "opt_clean -purge", f"write_json {cut_json}"]
    run_yosys(commands, os.path.join(folder, f"{label}_cut.log"))
    with open(cut_json) as channel:
        design = json.load(channel)
    return top, instance, design["modules"][module_name], design


# A module cut at its registers, as an and-inverter graph over named bits
class Model:
    def __init__(self, module):
        self.inputs = {}
        self.outputs = {}
        self.drivers = {}
        self.blackbox_inputs = {}
        for name, port in module["ports"].items():
            if name.endswith(".c"):
                continue
            width = len(port["bits"])
            for index, bit in enumerate(port["bits"]):
                bit_name = name if width == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.inputs[bit_name] = bit
                    self.drivers[bit] = ("input", bit_name)
                else:
                    self.outputs[bit_name] = bit
        public = {}
        for net_name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                public.setdefault(bit, net_name if len(net["bits"]) == 1 else f"{net_name}[{index}]")
        for cell_name, cell in module["cells"].items():
            connections = cell["connections"]
            # A flop that the cut keeps, such as one with an asynchronous reset, takes the name of the net on its
            # output, because its own name is numbered anew in each copy.
            if cell_name.startswith("$") and connections.get("Q", [None])[0] in public:
                cell_name = public[connections["Q"][0]]
            if cell["type"] == "$_AND_":
                self.drivers[connections["Y"][0]] = ("and", connections["A"][0], connections["B"][0])
            elif cell["type"] == "$_NOT_":
                self.drivers[connections["Y"][0]] = ("not", connections["A"][0])
            else:
                directions = cell.get("port_directions", {})
                for pin, bits in connections.items():
                    for index, bit in enumerate(bits):
                        pin_name = f"{cell_name}/{pin}" if len(bits) == 1 else f"{cell_name}/{pin}[{index}]"
                        if directions.get(pin) == "output":
                            self.inputs[pin_name] = bit
                            self.drivers[bit] = ("input", pin_name)
                        else:
                            self.outputs[pin_name] = bit
                            self.blackbox_inputs[pin_name] = bit

    def support(self, bit):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            node = stack.pop()
            if node in seen or isinstance(node, str):
                continue
            seen.add(node)
            driver = self.drivers.get(node)
            if driver is None:
                fail(f"bit {node} has no driver")
            if driver[0] == "input":
                found.add(driver[1])
            else:
                stack.extend(driver[1:])
        return found

    def evaluate(self, bit, values, mask, memo):
        if isinstance(bit, str):
            return mask if bit == "1" else 0
        if bit in memo:
            return memo[bit]
        order = []
        stack = [(bit, False)]
        while stack:
            node, expanded = stack.pop()
            if isinstance(node, str) or node in memo:
                continue
            driver = self.drivers[node]
            if driver[0] == "input":
                memo[node] = values.get(driver[1], 0)
                continue
            if expanded:
                order.append(node)
                continue
            stack.append((node, True))
            for child in driver[1:]:
                stack.append((child, False))
        for node in order:
            if node in memo:
                continue
            driver = self.drivers[node]
            operands = [mask if c == "1" else 0 if isinstance(c, str) else memo[c] for c in driver[1:]]
            memo[node] = (operands[0] & operands[1]) if driver[0] == "and" else (~operands[0] & mask)
        return memo[bit]

    def verilog_cone(self, bit, names, prefix):
        lines = []
        seen = set()
        stack = [(bit, False)]
        while stack:
            node, expanded = stack.pop()
            if isinstance(node, str) or node in seen:
                continue
            driver = self.drivers[node]
            if driver[0] == "input":
                seen.add(node)
                lines.append(f"  wire {prefix}{node} = {names[driver[1]]};")
                continue
            if expanded:
                seen.add(node)
                operands = [f"1'b{c}" if c in ("0", "1") else "1'b0" if isinstance(c, str) else f"{prefix}{c}"
                            for c in driver[1:]]
                if driver[0] == "and":
                    lines.append(f"  wire {prefix}{node} = {operands[0]} & {operands[1]};")
                else:
                    lines.append(f"  wire {prefix}{node} = ~{operands[0]};")
                continue
            stack.append((node, True))
            for child in driver[1:]:
                stack.append((child, False))
        result = f"1'b{bit}" if bit in ("0", "1") else "1'b0" if isinstance(bit, str) else f"{prefix}{bit}"
        return lines, result


def strip_to_ports(module):
    module["netnames"] = {name: net for name, net in module["netnames"].items() if name in module["ports"]}


# Prove every common endpoint unchanged or list it as changed
def changed_endpoints(old_module, new_module, design, args):
    old_module = json.loads(json.dumps(old_module))
    new_module = json.loads(json.dumps(new_module))
    strip_to_ports(old_module)
    strip_to_ports(new_module)
    next_bit = 1 + max(bit for port in old_module["ports"].values() for bit in port["bits"] if isinstance(bit, int))
    next_bit += 1 + max(bit for net in old_module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    for name, port in list(new_module["ports"].items()):
        if name in old_module["ports"]:
            continue
        if port["direction"] == "input":
            old_module["ports"][name] = {"direction": "input", "bits": list(range(next_bit, next_bit + len(port["bits"])))}
            old_module["netnames"][name] = {"bits": old_module["ports"][name]["bits"], "hide_name": 0}
            next_bit += len(port["bits"])
        else:
            del new_module["ports"][name]
            new_module["netnames"].pop(name, None)
    for module in (old_module, new_module):
        for name in [n for n in module["ports"] if n.endswith(".c")]:
            del module["ports"][name]
            module["netnames"].pop(name, None)
    blackboxes = {name: module for name, module in design["modules"].items() if module.get("attributes", {}).get("blackbox")}
    for label, module, extra in (("base", old_module, blackboxes), ("eco", new_module, {})):
        with open(os.path.join(args.output, f"{label}_equiv.json"), "w") as channel:
            json.dump({"modules": {**extra, label: module}}, channel)
    status = os.path.join(args.output, "equiv_status.txt")
    commands = [f"read_json {os.path.join(args.output, 'base_equiv.json')}",
                f"read_json {os.path.join(args.output, 'eco_equiv.json')}",
                "equiv_make base eco equiv", "hierarchy -top equiv", "async2sync", "equiv_simple",
                f"tee -q -o {status} equiv_status"]
    run_yosys(commands, os.path.join(args.output, "equiv.log"))
    with open(status) as channel:
        text = channel.read()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    if not found:
        fail(f"no equivalence status in {status}")
    unproven = []
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)_gold( \[(\d+)\])? ", text):
        name, index = match.group(1), match.group(3)
        width = len(old_module["ports"][name]["bits"]) if name in old_module["ports"] else 1
        unproven.append(name if index is None or width == 1 else f"{name}[{index}]")
    return int(found.group(1)), unproven


# Truth tables over k variables as integers of 2^k bits
def variable_masks(count):
    size = 1 << count
    masks = []
    for index in range(count):
        block = 1 << index
        value = ((1 << block) - 1) << block
        width = 2 * block
        while width < size:
            value |= value << width
            width *= 2
        masks.append(value)
    return masks, (1 << size) - 1


def cofactors(table, index, masks):
    shift = 1 << index
    low = table & ~masks[index]
    high = table & masks[index]
    return low | (low << shift), high | (high >> shift)


def isop(lower, upper, count, masks, full):
    if lower == 0:
        return [], 0
    if upper == full:
        return [{}], full
    index = count - 1
    while index >= 0:
        l0, l1 = cofactors(lower, index, masks)
        u0, u1 = cofactors(upper, index, masks)
        if l0 != l1 or u0 != u1:
            break
        index -= 1
    l0, l1 = cofactors(lower, index, masks)
    u0, u1 = cofactors(upper, index, masks)
    cover0, function0 = isop(l0 & ~u1 & full, u0, index, masks, full)
    cover1, function1 = isop(l1 & ~u0 & full, u1, index, masks, full)
    rest_lower = ((l0 & ~function0) | (l1 & ~function1)) & full
    cover_both, function_both = isop(rest_lower, u0 & u1, index, masks, full)
    function = ((function0 & ~masks[index]) | (function1 & masks[index]) | function_both) & full
    cover = [{**cube, index: 0} for cube in cover0] + [{**cube, index: 1} for cube in cover1] + cover_both
    return cover, function


def identifier(name):
    return "s_" + re.sub(r"[^A-Za-z0-9]", "_", name)


# Structural support of a difference after SAT sweeping, which merges the cones that the two copies share
def swept_support(label, parts, structural, args):
    order = sorted(structural)
    names = {name: identifier(name) for name in order}
    source = [f"module difference({', '.join(f'input {names[n]}' for n in order)}, output y);"]
    terms = []
    for part_number, (model, bit) in enumerate(parts):
        lines, result = model.verilog_cone(bit, names, f"n{part_number}_")
        source.extend(lines)
        terms.append(result)
    source.append(f"  assign y = {' ^ '.join(terms)};")
    source.append("endmodule")
    path = os.path.join(args.output, f"swept_{label}.v")
    with open(path, "w") as channel:
        channel.write("\n".join(source) + "\n")
    swept = os.path.join(args.output, f"swept_{label}.json")
    run_yosys([f"read_verilog {path}", "hierarchy -top difference", "techmap", "opt", "abc -g AND", "opt_clean -purge",
               f"write_json {swept}"], os.path.join(args.output, f"swept_{label}.log"))
    with open(swept) as channel:
        module = json.load(channel)["modules"]["difference"]
    used = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) != "output":
                used.update(bit for bit in bits if isinstance(bit, int))
    used.update(bit for bit in module["ports"]["y"]["bits"] if isinstance(bit, int))
    by_identifier = {identifier(name): name for name in order}
    return sorted(by_identifier[port] for port, record in module["ports"].items()
                  if port != "y" and record["bits"][0] in used)


# Functional support of a difference, proved input by input
def functional_support(label, parts, structural, args):
    order = sorted(structural)
    random.seed(1)
    width = 4096
    mask = (1 << width) - 1
    dependent = set()
    for round_index in range(4):
        values = {name: random.getrandbits(width) for name in order}
        base = combine(parts, values, mask)
        for name in order:
            if name in dependent:
                continue
            flipped = dict(values)
            flipped[name] = ~values[name] & mask
            if combine(parts, flipped, mask) != base:
                dependent.add(name)
    undecided = [name for name in order if name not in dependent]
    if not undecided:
        return sorted(dependent)

    # Prove the rest by SAT: the difference with the input at 0 and at 1 must agree
    names = {name: identifier(name) for name in order}
    source = [f"module difference({', '.join(f'input {names[n]}' for n in order)}, output y);"]
    terms = []
    for part_number, (model, bit) in enumerate(parts):
        lines, result = model.verilog_cone(bit, names, f"n{part_number}_")
        source.extend(lines)
        terms.append(result)
    source.append(f"  assign y = {' ^ '.join(terms)};")
    source.append("endmodule")
    script = ["flatten"]
    for number, name in enumerate(undecided):
        module = f"check_{number}"
        ports = [f"input {names[n]}" for n in order if n != name] + ["output y"]
        source.append(f"module {module}({', '.join(ports)});")
        outputs = []
        for value in (0, 1):
            connections = [f".{names[n]}({names[n]})" for n in order if n != name] + [f".{names[name]}(1'b{value})",
                                                                                      f".y(y{value})"]
            source.append(f"  wire y{value};")
            source.append(f"  difference copy{value}({', '.join(connections)});")
        source.append("  assign y = y0 ^ y1;")
        source.append("endmodule")
        result_path = os.path.join(args.output, f"support_{label}_{number}.txt")
        script.append(f"tee -q -o {result_path} sat -prove y 0 {module}")
    path = os.path.join(args.output, f"support_{label}.v")
    with open(path, "w") as channel:
        channel.write("\n".join(source) + "\n")
    run_yosys([f"read_verilog {path}"] + script, os.path.join(args.output, f"support_{label}.log"))
    for number, name in enumerate(undecided):
        with open(os.path.join(args.output, f"support_{label}_{number}.txt")) as channel:
            text = channel.read()
        if "SUCCESS!" in text:
            continue
        if "FAIL!" in text:
            dependent.add(name)
            continue
        fail(f"no SAT answer for {name} in the support of {label}")
    return sorted(dependent)


def combine(parts, values, mask):
    result = 0
    for model, bit in parts:
        result ^= model.evaluate(bit, values, mask, {})
    return result


def truth_table(parts, support):
    masks, full = variable_masks(len(support))
    values = {name: masks[index] for index, name in enumerate(support)}
    return combine(parts, values, full), masks, full


# Cells that hold state or serve the layout, whose outputs no patch input may be traced through
SEQUENTIAL_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|ICG|FILLER|TAP|DECAP)")


# Logic of the base netlist that the patch inputs alone compute, as an and-inverter graph over those inputs
class BaseLogic:
    def __init__(self, args, sources):
        folder = args.output
        netlist_json = os.path.join(folder, "netlist.json")
        libraries = [f"read_liberty -lib {path}" for path in args.liberty]
        run_yosys(libraries + [f"read_verilog {args.netlist}", f"hierarchy -top {args.top}", f"write_json {netlist_json}"],
                  os.path.join(folder, "netlist_read.log"))
        with open(netlist_json) as channel:
            module = json.load(channel)["modules"][args.top]
        cells = module["cells"]
        self.names = {}
        for name, net in sorted(module["netnames"].items()):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]")
        ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                ports[name if len(port["bits"]) == 1 else f"{name}[{index}]"] = bit

        # Find the net of each patch input in the netlist
        self.sources = {}
        for variable, (kind, name, pin, inverted) in sources.items():
            if kind == "register":
                if name not in cells or pin not in cells[name]["connections"]:
                    fail(f"the netlist has no pin {pin} on {name}")
                bit = cells[name]["connections"][pin][0]
            else:
                if name not in ports:
                    fail(f"the netlist has no port {name}")
                bit = ports[name]
            self.sources[variable] = (bit, inverted)

        # Follow the combinational cells whose every input is known, from the patch inputs on
        known = {bit for bit, _ in self.sources.values()}
        loads = {}
        outputs = {}
        for name, cell in cells.items():
            if SEQUENTIAL_CELLS.match(cell["type"]) or name.startswith("spare_"):
                continue
            directions = cell.get("port_directions", {})
            if not directions:
                fail(f"the netlist cell {name} has no pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "input" and isinstance(bit, int):
                        loads.setdefault(bit, set()).add(name)
            outputs[name] = [bit for pin, bits in cell["connections"].items() if directions[pin] == "output" for bit in bits]
        waiting = {name: sum(1 for pin, bits in cells[name]["connections"].items()
                             if cells[name]["port_directions"][pin] == "input" for bit in bits
                             if isinstance(bit, int)) for name in outputs}
        self.cells = []
        ready = [name for name, count in waiting.items() if count == 0]
        for bit in known:
            for name in loads.get(bit, ()):
                waiting[name] -= 1
                if waiting[name] == 0:
                    ready.append(name)
        while ready:
            name = ready.pop()
            self.cells.append(name)
            for bit in outputs[name]:
                if not isinstance(bit, int) or bit in known:
                    continue
                known.add(bit)
                for load in loads.get(bit, ()):
                    waiting[load] -= 1
                    if waiting[load] == 0:
                        ready.append(load)
        self.load_counts = {bit: len(names) for bit, names in loads.items()}
        self.drivers = {bit: cells[name]["type"] for name in self.cells for bit in outputs[name] if isinstance(bit, int)}

        # Write the traced cells as a module and read it back through the kit's cell functions
        inputs = sorted({bit for bit, _ in self.sources.values()})
        nets = sorted(self.drivers)
        source = [f"module base_logic({', '.join([f'input c{bit}' for bit in inputs] + [f'output n{bit}' for bit in nets])});"]
        source.extend(f"  wire w{bit};" for bit in inputs + nets)
        source.extend(f"  assign w{bit} = c{bit};" for bit in inputs)
        source.extend(f"  assign n{bit} = w{bit};" for bit in nets)
        for name in self.cells:
            cell = cells[name]
            connections = []
            for pin, bits in cell["connections"].items():
                value = bits[0]
                if isinstance(value, str):
                    value = f"1'b{value}" if value in ("0", "1") else "1'bx"
                else:
                    value = f"w{value}"
                connections.append(f".{pin}({value})")
            source.append(f"  {cell['type']} {identifier(name)}({', '.join(connections)});")
        source.append("endmodule")
        self.verilog = os.path.join(folder, "base_logic.v")
        with open(self.verilog, "w") as channel:
            channel.write("// generated by scripts/eco2_derive.py\n" + "\n".join(source) + "\n")
        logic_json = os.path.join(folder, "base_logic.json")
        self.cell_models = [f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {path}"
                            for path in args.liberty]
        run_yosys(self.cell_models + [f"read_verilog {self.verilog}", "hierarchy -top base_logic", "flatten", "techmap",
                                      "aigmap", "opt_clean", f"write_json {logic_json}"],
                  os.path.join(folder, "base_logic.log"))
        with open(logic_json) as channel:
            self.model = Model(json.load(channel)["modules"]["base_logic"])
        self.input_variables = {f"c{bit}": variable for variable, (bit, _) in self.sources.items()}

    def net_name(self, bit):
        names = self.names.get(bit, [f"bit{bit}"])
        return sorted(names, key=lambda name: (not re.fullmatch(r"\w+", name), name))[0]

    # Truth tables over a support of every traced net that depends on no other input
    def tables(self, support):
        masks, full = variable_masks(len(support))
        position = {name: index for index, name in enumerate(support)}
        values = {}
        for port, variable in self.input_variables.items():
            if variable in position:
                bit, inverted = self.sources[variable]
                values[port] = ~masks[position[variable]] & full if inverted else masks[position[variable]]
        found = {}
        for bit in sorted(self.drivers):
            output = self.model.outputs[f"n{bit}"]
            if any(self.input_variables[port] not in position for port in self.model.support(output)):
                continue
            found[bit] = self.model.evaluate(output, values, full, {})
        return found


# Truth tables as arrays of one value per minterm
def table_array(table, count):
    size = 1 << count
    data = table.to_bytes(max(1, size // 8), "little")
    return numpy.unpackbits(numpy.frombuffer(data, dtype=numpy.uint8), bitorder="little")[:size].astype(bool)


def array_table(values):
    return int.from_bytes(numpy.packbits(values, bitorder="little").tobytes(), "little") & ((1 << len(values)) - 1)


# A function over a set of terms, each itself a function of the original inputs, with the unreachable term values left
# free; None when the terms do not determine the function
def over_terms(target, terms):
    code = numpy.zeros(len(target), dtype=numpy.int64)
    for index, term in enumerate(terms):
        code |= term.astype(numpy.int64) << index
    size = 1 << len(terms)
    counts = numpy.bincount(code, minlength=size)
    ones = numpy.bincount(code, weights=target, minlength=size)
    if not numpy.all((ones == 0) | (ones == counts)):
        return None
    return array_table(ones > 0), array_table(counts == 0)


def cover_cost(target, terms):
    found = over_terms(target, terms)
    if found is None:
        return None
    onset, free = found
    masks, full = variable_masks(len(terms))
    cover, _ = isop(onset, onset | free, len(terms), masks, full)
    return sum(len(cube) for cube in cover) + len(cover), cover


# Terms for one function: its inputs, with base nets taken in where they make the cover smaller
def choose_terms(table, support, candidates):
    count = len(support)
    masks, full = variable_masks(count)
    target = table_array(table, count)
    terms = [("input", name, table_array(masks[index], count)) for index, name in enumerate(support)]
    best, cover = cover_cost(target, [term[2] for term in terms])
    improved = True
    while improved:
        improved = False
        for bit, candidate, candidate_support in candidates:
            if any(term[1] == bit for term in terms):
                continue
            trial = terms + [("net", bit, table_array(candidate, count))]
            for term in sorted(terms, key=lambda term: term[1] not in candidate_support):
                rest = [other for other in trial if other is not term]
                if over_terms(target, [other[2] for other in rest]) is not None:
                    trial = rest
            found = cover_cost(target, [term[2] for term in trial])
            if found[0] < best:
                terms, (best, cover) = trial, found
                improved = True
    return terms, cover


def sop_verilog(cover, support, names):
    if not cover:
        return "1'b0"
    products = []
    for cube in cover:
        literals = [names[support[index]] if value else f"~{names[support[index]]}" for index, value in sorted(cube.items())]
        products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
    return " | ".join(products)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs="+", required=True, help="RTL files of the base copy")
    parser.add_argument("--eco", nargs="+", required=True, help="RTL files of the ECO copy")
    parser.add_argument("--top", default="pmcw_top")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--registers", required=True, help="register record of the base synthesis")
    parser.add_argument("--new-register-pin", default="QN")
    parser.add_argument("--new-register-polarity", default="inverted")
    parser.add_argument("--liberty", nargs="*", default=[], help="kit libraries, whose cells the RTL may instantiate")
    parser.add_argument("--netlist", help="signed netlist of the base, whose nets the patch may read")
    parser.add_argument("--gates", default="NAND,NOR,AOI4,OAI4,XOR")
    parser.add_argument("--max-support", type=int, default=20)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    report = []

    def note(line=""):
        print(f"eco2 derive: {line}" if line else "")
        report.append(line)

    # Cut both copies at their registers
    note(f"cutting {args.instance} of the base and the ECO copy at its registers")
    base_top, base_instance, base_module, base_design = cut_model("base", args.base, args)
    eco_top, eco_instance, eco_module, eco_design = cut_model("eco", args.eco, args)
    base = Model(base_module)
    eco = Model(eco_module)
    note(f"base cut: {len(base.inputs)} inputs, {len(base.outputs)} endpoints, {len(base.drivers) - len(base.inputs)} gates")
    note(f"ECO cut: {len(eco.inputs)} inputs, {len(eco.outputs)} endpoints, {len(eco.drivers) - len(eco.inputs)} gates")

    # Sort the endpoints
    new_endpoints = sorted(set(eco.outputs) - set(base.outputs))
    removed_endpoints = sorted(set(base.outputs) - set(eco.outputs))
    new_inputs = sorted(set(eco.inputs) - set(base.inputs))
    if removed_endpoints:
        fail(f"the ECO copy drops endpoints, which a metal change cannot follow: {' '.join(removed_endpoints)}")
    new_registers = sorted({name.split(".")[0] for name in new_endpoints if re.match(r"^[^./]+\.d(\[\d+\])?$", name)})
    for name in new_endpoints:
        if not re.match(r"^[^./]+\.d(\[\d+\])?$", name):
            fail(f"the ECO copy adds the endpoint {name}, which is no register")
    for name in new_inputs:
        if not re.match(r"^[^./]+\.q(\[\d+\])?$", name) or name.split(".")[0] not in new_registers:
            fail(f"the ECO copy adds the input {name}, which is no new register")
    note(f"new registers: {' '.join(new_registers) if new_registers else 'none'}")

    # Prove the common endpoints
    count, changed = changed_endpoints(base_module, eco_module, eco_design, args)
    note(f"{count} common endpoints compared, {count - len(changed)} proved unchanged, {len(changed)} left: {' '.join(changed)}")

    # Compare the kit cells' inputs, which the proof above leaves out
    for name in sorted(set(base.blackbox_inputs) & set(eco.blackbox_inputs)):
        parts = [(base, base.outputs[name]), (eco, eco.outputs[name])]
        structural = base.support(base.outputs[name]) | eco.support(eco.outputs[name])
        if swept_support(identifier(name), parts, structural, args) or combine(parts, {}, 1):
            fail(f"the change reaches the kit cell pin {name}")
        note(f"{name}: unchanged")

    # Read the register record of the base synthesis
    registers = {}
    with open(args.registers) as channel:
        for line in channel:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 5 and fields[1] == "kept":
                registers[fields[0]] = (fields[2], fields[3], fields[4])

    # Name the instance's ports at the top
    top_bits = {}
    for name, port in eco_top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            top_bits[bit] = (name if len(port["bits"]) == 1 else f"{name}[{index}]", port["direction"])

    def top_name(bit_name, instance):
        match = re.match(r"^([^\[]+)(\[(\d+)\])?$", bit_name)
        bits = instance["connections"].get(match.group(1))
        if bits is None:
            fail(f"{args.instance} has no port {match.group(1)}")
        bit = bits[int(match.group(3) or 0)]
        return top_bits.get(bit)

    def register_name(bit_name):
        match = re.match(r"^([^.]+)\.[dq](\[(\d+)\])?$", bit_name)
        name = f"{args.instance}.{match.group(1)}"
        return name if match.group(2) is None else f"{name}[{match.group(3)}]"

    # Classify each cut point of the patch
    points = {}

    def input_point(name):
        if name in points:
            return points[name]["net"]
        if re.match(r"^[^./]+\.q(\[\d+\])?$", name):
            register = register_name(name)
            if name in new_inputs:
                pin, polarity, kind = args.new_register_pin, args.new_register_polarity, "new_register_output"
            else:
                if register not in registers:
                    fail(f"register {register} is not kept in the base synthesis record")
                instance, pin, polarity = registers[register]
                kind = "register_output"
            net = identifier(register) + ("_n" if polarity == "inverted" else "")
            points[name] = {"net": net, "kind": kind, "object": register, "pin": pin, "direction": "input",
                            "value": f"~{net}" if polarity == "inverted" else net}
        elif "/" in name:
            fail(f"the patch reads the kit cell output {name}")
        else:
            port = top_name(name, eco_instance)
            if port is None or port[1] != "input":
                fail(f"the patch reads {args.instance}.{name}, which no top input drives")
            net = identifier(port[0])
            points[name] = {"net": net, "kind": "port_input", "object": port[0], "pin": "-", "direction": "input",
                            "value": net}
        return points[name]["net"]

    def output_point(name, old):
        if re.match(r"^[^./]+\.d(\[\d+\])?$", name):
            register = register_name(name)
            kind = "new_register_data" if old is None else "register_data"
            key = identifier(register)
        else:
            port = top_name(name, eco_instance)
            if port is None or port[1] != "output":
                fail(f"{args.instance}.{name} changes and drives no top output")
            register = port[0]
            kind = "port_output"
            key = identifier(register)
        points[f"new:{name}"] = {"net": key + "_new", "kind": kind, "object": register, "pin": "-",
                                  "direction": "output", "value": key + "_new"}
        if old is not None:
            points[f"old:{name}"] = {"net": key + "_old", "kind": kind, "object": register, "pin": "-",
                                      "direction": "input", "value": key + "_old"}
        return key

    # Derive each difference and each new register's next state
    functions = []
    note()
    note("endpoint differences")
    for name in changed:
        parts = [(base, base.outputs[name]), (eco, eco.outputs[name])]
        structural = base.support(base.outputs[name]) | eco.support(eco.outputs[name])
        support = swept_support(identifier(name), parts, structural, args)
        if len(support) > args.max_support:
            support = functional_support(identifier(name), parts, support, args)
        note(f"{name}: structural support {len(structural)} inputs, {len(support)} after SAT sweeping: {' '.join(support)}")
        if len(support) > args.max_support:
            fail(f"the difference of {name} depends on {len(support)} inputs, more than {args.max_support}: "
                 "rebuild the endpoint's cone instead")
        if not support:
            table = combine(parts, {}, 1)
            if table == 0:
                note(f"{name}: the difference is zero, the endpoint is unchanged")
                continue
        functions.append(("difference", name, parts, support))
    for register in new_registers:
        for name in sorted(n for n in new_endpoints if n.split(".")[0] == register):
            parts = [(eco, eco.outputs[name])]
            structural = eco.support(eco.outputs[name])
            support = swept_support(identifier(name), parts, structural, args)
            if len(support) > args.max_support:
                support = functional_support(identifier(name), parts, support, args)
            note(f"{name}: next state of a new register, support {len(support)}: {' '.join(support)}")
            if len(support) > args.max_support:
                fail(f"the next state of {name} depends on {len(support)} inputs, more than {args.max_support}")
            functions.append(("register", name, parts, support))
    if not functions:
        fail("the patch changes no endpoint")

    # Classify the patch inputs and name the patched endpoints
    tables = {}
    keys = {}
    for kind, name, parts, support in functions:
        for variable in support:
            input_point(variable)
        tables[name] = truth_table(parts, support)[0]
        keys[name] = output_point(name, old=True if kind == "difference" else None)

    # Name for each new register a base register on the same clock, whose clock net the new flop must join
    clocks = {}
    for name, port in eco_module["ports"].items():
        if name.endswith(".c"):
            clocks.setdefault(port["bits"][0], []).append(name[:-2])
    for register in new_registers:
        port = eco_module["ports"].get(f"{register}.c")
        if port is None:
            fail(f"the new register {register} has no clock")
        references = sorted(name for name in clocks.get(port["bits"][0], []) if name not in new_registers)
        if not references:
            fail(f"no base register shares the clock of {register}")
        points[f"clock:{register}"] = {"net": "-", "kind": "reference_register", "object": register_name(f"{register}.q"),
                                        "pin": register_name(f"{references[0]}.q[0]" if f"{references[0]}.q[0]" in eco.inputs
                                                             else f"{references[0]}.q"), "direction": "clock",
                                        "value": "-"}
        note(f"{register} takes the clock of {points[f'clock:{register}']['pin']}")

    # Trace the logic of the base netlist that the patch inputs compute, for nets that the patch can read
    base_logic = None
    if args.netlist:
        sources = {}
        for variable, point in points.items():
            if point["kind"] == "register_output":
                instance, pin, polarity = registers[point["object"]]
                sources[variable] = ("register", instance, pin, polarity == "inverted")
            elif point["kind"] == "port_input":
                sources[variable] = ("port", point["object"], "-", False)
        base_logic = BaseLogic(args, sources)
        note()
        note(f"base netlist: {len(base_logic.cells)} cells computed from the patch inputs alone, "
             f"{len(base_logic.drivers)} nets")

    # Candidate base nets of a function: one net for each function of its inputs that is no input or constant, and the
    # net of its complement where the base has one
    complements = {}

    def candidates(support):
        count = len(support)
        masks, full = variable_masks(count)
        trivial = {0, full} | set(masks) | {~mask & full for mask in masks}
        best = {}
        for bit, table in base_logic.tables(support).items():
            if table in trivial:
                continue
            rank = (re.match(r"^HB", base_logic.drivers[bit]) is not None,
                    not re.fullmatch(r"\w+", base_logic.net_name(bit)), base_logic.load_counts.get(bit, 0), bit)
            if table not in best or rank < best[table][0]:
                best[table] = (rank, bit)
        found = []
        for table, (rank, bit) in best.items():
            complement = best.get(~table & full)
            if complement is not None:
                complements[bit] = complement[1]
                if complement[0] < rank:
                    continue
            dependent = {support[index] for index in range(count) if len(set(cofactors(table, index, masks))) > 1}
            found.append((rank, bit, table, dependent))
        found.sort(key=lambda entry: (-len(entry[3]), entry[0]))
        return [(bit, table, dependent) for rank, bit, table, dependent in found]

    # Write each function as a sum of products over its terms, the patch inputs alone or with base nets
    def patch_assigns(reuse):
        assigns = []
        nets = {}
        for kind, name, parts, support in functions:
            table = tables[name]
            masks, full = variable_masks(len(support))
            cover, function = isop(table, table, len(support), masks, full)
            if function != table:
                fail(f"the cover of {name} differs from its table")
            terms = [("input", variable, None) for variable in support]
            if reuse:
                terms, cover = choose_terms(table, support, candidates(support))

                # Read the complement net where the cover takes a net only inverted
                for index, (term_kind, term, values) in enumerate(terms):
                    inverted_only = all(cube[index] == 0 for cube in cover if index in cube)
                    if term_kind == "net" and term in complements and inverted_only:
                        terms[index] = ("net", complements[term], ~values)
                        cover = [{**cube, index: 1} if index in cube else cube for cube in cover]
            values = {}
            for index, (term_kind, term, _) in enumerate(terms):
                if term_kind == "input":
                    values[index] = f"({points[term]['value']})"
                else:
                    net = "b_" + re.sub(r"[^A-Za-z0-9]", "_", base_logic.net_name(term)).strip("_")
                    values[index] = net
                    readers = nets[net][3] + [name] if net in nets else [name]
                    nets[net] = (term, base_logic.tables(support)[term], support, readers)
            expression = sop_verilog(cover, list(range(len(terms))), values)
            key = keys[name]
            if kind == "difference":
                assigns.append(f"  assign {key}_new = {key}_old ^ ({expression});")
                shape = f"new = old xor ({len(cover)} products over {len(terms)} terms)"
            else:
                assigns.append(f"  assign {key}_new = {expression};")
                shape = f"{len(cover)} products over {len(terms)} terms"
            read = [base_logic.net_name(term) for term_kind, term, _ in terms if term_kind == "net"]
            if reuse:
                note(f"{name}: {shape}" + (f", base nets {' '.join(read)}" if read else ", no base net"))
            else:
                note(f"{name}: {shape}")
        return assigns, nets

    # Map a patch onto the spare functions, logic shared between endpoints
    def map_patch(label, assigns, nets):
        text = "\n".join(assigns)
        inputs = sorted({point["net"] for point in points.values() if point["direction"] == "input"
                         if re.search(rf"\b{re.escape(point['net'])}\b", text)} | set(nets))
        outputs = sorted({point["net"] for point in points.values() if point["direction"] == "output"})
        patch_path = os.path.join(args.output, f"patch_{label}.v")
        with open(patch_path, "w") as channel:
            channel.write("// generated by scripts/eco2_derive.py\n")
            channel.write("module eco2_patch(\n" + ",\n".join([f"  input {net}" for net in inputs] +
                                                           [f"  output {net}" for net in outputs]) + "\n);\n")
            channel.write(text + "\nendmodule\n")
        mapped_path = os.path.join(args.output, f"patch_{label}_mapped.json")
        run_yosys([f"read_verilog {patch_path}", "synth -top eco2_patch -flatten", f"abc -g {args.gates}", "opt_clean -purge",
                   f"tee -q -o {os.path.join(args.output, f'patch_{label}_stat.txt')} stat",
                   f"write_verilog -noattr {os.path.join(args.output, f'patch_{label}_mapped.v')}",
                   f"write_json {mapped_path}"], os.path.join(args.output, f"patch_{label}_map.log"))
        with open(mapped_path) as channel:
            mapped = json.load(channel)["modules"]["eco2_patch"]
        bit_names = {}
        for name, port in mapped["ports"].items():
            if len(port["bits"]) != 1:
                fail(f"patch port {name} is a bus")
            bit_names[port["bits"][0]] = name
        pin_order = {"$_NOT_": ["A"], "$_NAND_": ["A", "B"], "$_NOR_": ["A", "B"], "$_XOR_": ["A", "B"],
                     "$_AOI3_": ["A", "B", "C"], "$_OAI3_": ["A", "B", "C"], "$_AOI4_": ["A", "B", "C", "D"],
                     "$_OAI4_": ["A", "B", "C", "D"]}
        rows = []
        inner = {}

        def net_of(bit):
            if isinstance(bit, str):
                fail(f"the mapped patch ties a gate input to the constant {bit}")
            if bit in bit_names:
                return bit_names[bit]
            if bit not in inner:
                inner[bit] = f"w{len(inner)}"
            return inner[bit]

        driven = set()
        for number, (cell_name, cell) in enumerate(sorted(mapped["cells"].items())):
            if cell["type"] not in pin_order:
                fail(f"the mapped patch holds a {cell['type']} cell")
            connections = cell["connections"]
            output = net_of(connections["Y"][0])
            driven.add(output)
            rows.append((f"g{number}", cell["type"].strip("$_"), output,
                         [net_of(connections[pin][0]) for pin in pin_order[cell["type"]]]))
        for net in outputs:
            if net not in driven:
                fail(f"the patch output {net} is driven by no gate (a wire or a constant)")
        return rows, inputs, outputs

    def gate_counts(rows):
        counts = Counter(function for _, function, _, _ in rows)
        return f"{len(rows)} ({', '.join(f'{count} {function}' for function, count in sorted(counts.items()))})"

    note()
    note("patch functions over the patch inputs")
    plain_assigns, _ = patch_assigns(reuse=False)
    rows, inputs, outputs = map_patch("inputs", plain_assigns, {})
    label = "inputs"
    reused = {}
    note(f"patch cells over the patch inputs: {gate_counts(rows)}")
    if base_logic is not None:
        note()
        note("patch functions with base nets")
        reuse_assigns, nets = patch_assigns(reuse=True)
        reuse_rows, reuse_inputs, reuse_outputs = map_patch("nets", reuse_assigns, nets)
        note(f"patch cells with base nets: {gate_counts(reuse_rows)}")
        if len(reuse_rows) < len(rows):
            rows, inputs, outputs, label, reused = reuse_rows, reuse_inputs, reuse_outputs, "nets", nets
        else:
            note("the base nets make the patch no smaller, so it reads the patch inputs alone")
    for net, (bit, table, support, readers) in reused.items():
        points[f"base:{net}"] = {"net": net, "kind": "base_net", "object": base_logic.net_name(bit), "pin": "-",
                                 "direction": "input", "value": net}
    used_inputs = set(inputs) | set(outputs)
    for key in [key for key, point in points.items() if point["direction"] == "input" and point["net"] not in used_inputs]:
        del points[key]
    for suffix in (".v", "_mapped.v", "_mapped.json", "_stat.txt"):
        with open(os.path.join(args.output, f"patch_{label}{suffix}")) as source, \
                open(os.path.join(args.output, f"patch{suffix}"), "w") as target:
            target.write(source.read())
    with open(os.path.join(args.output, "points.tsv"), "w") as channel:
        channel.write("# generated by scripts/eco2_derive.py\n# net\tdirection\tkind\tobject\tpin\n")
        for point in sorted(points.values(), key=lambda p: (p["direction"], p["net"])):
            channel.write(f"{point['net']}\t{point['direction']}\t{point['kind']}\t{point['object']}\t{point['pin']}\n")
    with open(os.path.join(args.output, "patch_cells.tsv"), "w") as channel:
        channel.write("# generated by scripts/eco2_derive.py\n# gate\tfunction\toutput\tinputs\n")
        for name, function, output, pins in rows:
            channel.write(f"{name}\t{function}\t{output}\t{' '.join(pins)}\n")

    # Prove the mapped patch: each changed endpoint and each new register as the ECO copy has it
    names = {name: identifier(name) for name in eco.inputs}
    source = [f"module verify({', '.join(f'input {names[n]}' for n in sorted(eco.inputs))}, output y);"]
    patch_connections = []
    checks = []
    for key, point in sorted(points.items()):
        net = point["net"]
        if point["direction"] == "clock":
            continue
        if key.startswith("old:"):
            lines, result = base.verilog_cone(base.outputs[key[4:]], names, f"old{len(checks)}_")
            source.extend(lines)
            patch_connections.append(f".{net}({result})")
        elif key.startswith("new:"):
            lines, result = eco.verilog_cone(eco.outputs[key[4:]], names, f"new{len(checks)}_")
            source.extend(lines)
            source.append(f"  wire patch_{net};")
            patch_connections.append(f".{net}(patch_{net})")
            checks.append(f"(patch_{net} ^ {result})")
        elif point["kind"] == "base_net":
            patch_connections.append(f".{net}(base_n{reused[net][0]})")
        else:
            inverted = point["value"].startswith("~")
            patch_connections.append(f".{net}({'~' if inverted else ''}{names[key]})")
    source.append(f"  eco2_patch patch({', '.join(patch_connections)});")
    cell_files = []
    if reused:
        # Take the base nets from the netlist's own cells, fed by the patch inputs as the RTL names them
        bits = sorted({bit for bit, _, _, _ in reused.values()})
        source.extend(f"  wire base_n{bit};" for bit in bits)
        connections = [f".c{bit}({'~' if inverted else ''}{names[variable]})"
                       for variable, (bit, inverted) in sorted(base_logic.sources.items())]
        connections += [f".n{bit}(base_n{bit})" for bit in bits]
        source.append(f"  base_logic base({', '.join(connections)});")
        cell_files = base_logic.cell_models + [f"read_verilog {base_logic.verilog}"]
    source.append(f"  assign y = {' | '.join(checks)};")
    source.append("endmodule")

    # Hold each base net that the patch reads to its function of the patch inputs
    for number, (net, (bit, table, support, readers)) in enumerate(sorted(reused.items())):
        masks, full = variable_masks(len(support))
        cover, _ = isop(table, table, len(support), masks, full)
        source.append(f"module net_{number}({', '.join(f'input {names[n]}' for n in sorted(eco.inputs))}, output y);")
        source.append(f"  wire base_n{bit};")
        connections = [f".c{source_bit}({'~' if inverted else ''}{names[variable]})"
                       for variable, (source_bit, inverted) in sorted(base_logic.sources.items())]
        source.append(f"  base_logic base({', '.join(connections + [f'.n{bit}(base_n{bit})'])});")
        source.append(f"  assign y = base_n{bit} ^ ({sop_verilog(cover, support, names)});")
        source.append("endmodule")
    verify_path = os.path.join(args.output, "verify.v")
    with open(verify_path, "w") as channel:
        channel.write("\n".join(source) + "\n")
    verify_result = os.path.join(args.output, "verify.txt")
    run_yosys(cell_files + [f"read_verilog {os.path.join(args.output, 'patch_mapped.v')}", f"read_verilog {verify_path}",
                            "hierarchy -top verify", "flatten", f"tee -q -o {verify_result} sat -prove y 0 verify"],
              os.path.join(args.output, "verify.log"))
    with open(verify_result) as channel:
        if "SUCCESS!" not in channel.read():
            fail(f"the mapped patch does not give the ECO copy's endpoints, see {verify_result}")
    note()
    note(f"the mapped patch gives every changed endpoint and new register of the ECO copy (SAT proof)")
    for number, (net, (bit, table, support, readers)) in enumerate(sorted(reused.items())):
        net_result = os.path.join(args.output, f"net_{number}.txt")
        run_yosys(cell_files + [f"read_verilog {verify_path}", f"hierarchy -top net_{number}", "flatten",
                                f"tee -q -o {net_result} sat -prove y 0 net_{number}"],
                  os.path.join(args.output, f"net_{number}.log"))
        with open(net_result) as channel:
            if "SUCCESS!" not in channel.read():
                fail(f"the base net {base_logic.net_name(bit)} is not the function that {' '.join(readers)} read, see {net_result}")
        dependent = [variable for index, variable in enumerate(support)
                     if len(set(cofactors(table, index, variable_masks(len(support))[0]))) > 1]
        note(f"base net {base_logic.net_name(bit)} ({base_logic.drivers[bit]}) equals its function of {len(dependent)} "
             f"patch inputs (SAT proof), read by {', '.join(readers)}: {' '.join(dependent)}")

    # Report the derivation
    counts = Counter(function for _, function, _, _ in rows)
    note()
    note(f"patch cells: {len(rows)} ({', '.join(f'{count} {function}' for function, count in sorted(counts.items()))}), "
         f"{len(inputs)} inputs, {len(outputs)} outputs")
    with open(os.path.join(args.output, "derivation.txt"), "w") as channel:
        channel.write("# generated by scripts/eco2_derive.py\n" + "\n".join(report) + "\n")
    print("eco2 derive: PASS")


if __name__ == "__main__":
    main()
