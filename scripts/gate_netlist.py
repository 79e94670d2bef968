import gzip
import itertools
import os
import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
OWN_MODELS = REPOSITORY / "tb" / "models"
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


class GateError(Exception):
    pass


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise GateError("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    path = Path(home) / "platforms" / "asap7"
    if not path.is_dir():
        raise GateError(f"no ASAP7 platform under {path}")
    return path


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """A flat structural netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}              # bit name: "input" or "output"
        self.widths = {}             # declared name: list of bit names
        self.instances = {}          # instance name: (cell, {pin: [bit names]})
        self.aliases = {}            # net bit: the net bit that drives it
        self._parse(self.path.read_text())

    def _parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(wanted):
            token = take()
            if token != wanted:
                raise GateError(f"{self.path}: expected '{wanted}' near token {position}, found '{token}'")

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def bits(declared, low, high):
            step = 1 if high >= low else -1
            return [f"{declared}[{index}]" for index in range(high, low - step, -step)]

        def expression():
            nonlocal position
            token = take()
            if token == "{":
                result = []
                while True:
                    result += expression()
                    token = take()
                    if token == "}":
                        return result
                    if token != ",":
                        raise GateError(f"{self.path}: bad concatenation near token {position}")
            if token == ")":
                position -= 1
                return []
            if "'" in token:
                width, value = token.split("'")
                width, base, digits = int(width), value[0].lower(), value[1:].replace("_", "").lower()
                if re.search("[xz]", digits):
                    return [f"1'b{digits[0]}"] * width
                level = bin(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]))[2:]
                return [f"1'b{digit}" for digit in level.zfill(width)[-width:]]
            net = name(token)
            if tokens[position] == "[":
                take()
                high = int(take())
                if tokens[position] == ":":
                    take()
                    low = int(take())
                    expect("]")
                    return bits(net, low, high)
                expect("]")
                return [f"{net}[{high}]"]
            return list(self.widths.get(net, [net]))

        while position < len(tokens):
            token = take()
            if token == "module":
                self.module = name(take())
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout", "wire"):
                declared = []
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    expect(":")
                    low = int(take())
                    expect("]")
                    declared = (low, high)
                while True:
                    net = name(take())
                    members = bits(net, *declared) if declared else [net]
                    self.widths[net] = members
                    if token != "wire":
                        for member in members:
                            self.ports[member] = token
                    token_after = take()
                    if token_after == ";":
                        break
            elif token == "assign":
                target = expression()
                expect("=")
                source = expression()
                expect(";")
                if len(target) != len(source):
                    raise GateError(f"{self.path}: assign of unequal widths near token {position}")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            elif token == "endmodule":
                continue
            else:
                cell = token
                instance = name(take())
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = take()
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ",":
                        take()
                expect(")")
                expect(";")
                self.instances[instance] = (cell, pins)

    def cells(self):
        return sorted({cell for cell, _ in self.instances.values()})

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


# LIBERTY
GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}               # pin: {attribute: value}
        self.ff = None               # {"states": [...], attributes}
        self.latch = None
        self.gating = None           # clock_gating_integrated_cell kind
        self.memo = {}

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def sequential(self):
        return self.ff is not None or self.latch is not None or self.gating is not None


def liberty_files(vt_tags):
    directory = platform_dir() / "lib" / "NLDM"
    files = []
    for tag in sorted(vt_tags):
        vt = VT_NAMES.get(tag)
        if vt is None:
            raise GateError(f"cells of threshold tag _{tag} have no Liberty in the kit")
        found = sorted(directory.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"))
        if not found:
            raise GateError(f"no {vt} TT Liberty under {directory}")
        files += found
    return files


def read_liberty(wanted):
    """Cells named in wanted, with pins, functions and storage, from the kit's TT Liberty."""
    tags = {match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", cell) for cell in wanted) if match}
    cells = {}
    for path in liberty_files(tags):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" in line:
                    match = GROUP.match(line)
                    kind, argument = (match.group(1), match.group(2).strip()) if match else ("", "")
                    stack.append((kind, argument))
                    if kind == "cell":
                        cell = Cell(argument) if argument in wanted else None
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell.pins[argument] = {}
                        elif kind == "ff":
                            cell.ff = {"states": [state.strip() for state in argument.split(",")]}
                        elif kind == "latch":
                            cell.latch = {"states": [state.strip() for state in argument.split(",")]}
                    if "}" in line:
                        stack.pop()
                    continue
                if "}" in line:
                    if stack:
                        kind, argument = stack.pop()
                        if kind == "cell" and cell is not None:
                            cells[cell.name] = cell
                            cell = None
                    continue
                if cell is None or len(stack) < 2:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                attribute, value = match.group(1), match.group(2).strip()
                kind, argument = stack[-1]
                if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell.gating = value
                elif len(stack) == 3 and kind == "pin":
                    cell.pins[argument][attribute] = value
                elif len(stack) == 3 and kind == "ff":
                    cell.ff[attribute] = value
                elif len(stack) == 3 and kind == "latch":
                    cell.latch[attribute] = value
    return cells


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])")


def function_tokens(function):
    tokens = []
    position = 0
    while position < len(function):
        match = FUNCTION_TOKEN.match(function, position)
        if not match:
            if function[position:].strip():
                raise GateError(f"cannot read Liberty function '{function}'")
            break
        tokens.append(match.group(1))
        position = match.end()
    # juxtaposed operands are an AND
    joined = []
    for token in tokens:
        if joined and (token[0].isalnum() or token in "(!") and (joined[-1][0].isalnum() or joined[-1] in ")'"):
            joined.append("*")
        joined.append(token)
    return joined


def verilog_function(function):
    mapping = {"!": "~", "*": "&", "&": "&", "+": "|", "|": "|", "^": "^", "(": "(", ")": ")",
               "0": "1'b0", "1": "1'b1"}
    out = []
    for token in function_tokens(function):
        if token == "'":
            out.insert(len(out) - 1, "~")
        else:
            out.append(mapping.get(token, token))
    return " ".join(out)


def evaluate(function, values):
    mapping = {"!": " not ", "*": " and ", "&": " and ", "+": " or ", "|": " or ", "^": " != ",
               "0": " False ", "1": " True "}
    text = []
    for token in function_tokens(function):
        if token == "'":
            raise GateError(f"postfix negation in '{function}' is not handled")
        text.append(mapping.get(token, f" bool(values['{token}']) ") if token not in "()" else token)
    return bool(eval("".join(text), {"values": values, "bool": bool}))


def inputs_of(function):
    return sorted({token for token in function_tokens(function) if token[0].isalpha()})


def follower_polarity(cell):
    """For a one-input, one-output combinational cell: 0 if it buffers, 1 if it inverts, else None."""
    if "follower" not in cell.memo:
        cell.memo["follower"] = _follower_polarity(cell)
    return cell.memo["follower"]


def _follower_polarity(cell):
    if cell.sequential() or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    function = cell.pins[cell.outputs()[0]].get("function")
    source = cell.inputs()[0]
    if not function or inputs_of(function) != [source]:
        return None
    low, high = evaluate(function, {source: 0}), evaluate(function, {source: 1})
    if low == high:
        return None
    return int(low)


def scan_polarity(cell):
    """For a flip-flop with SI and SE: 1 if its output inverts SI with SE high, 0 if not, else None."""
    if "scan" not in cell.memo:
        cell.memo["scan"] = _scan_polarity(cell)
    return cell.memo["scan"]


def _scan_polarity(cell):
    if cell.ff is None or not {"SI", "SE"} <= set(cell.inputs()) or len(cell.outputs()) != 1:
        return None
    output = cell.outputs()[0]
    state, state_inverted = (cell.ff["states"] + ["", ""])[:2]
    function = cell.pins[output].get("function", "")
    if function.strip() == state:
        output_inverts = 0
    elif function.strip() == state_inverted:
        output_inverts = 1
    else:
        return None
    others = [pin for pin in cell.inputs() if pin not in ("SI", "SE", cell.ff.get("clocked_on"))]
    results = set()
    for levels in itertools.product((0, 1), repeat=len(others)):
        values = dict(zip(others, levels), SE=1)
        low = evaluate(cell.ff["next_state"], dict(values, SI=0))
        high = evaluate(cell.ff["next_state"], dict(values, SI=1))
        if low == high:
            return None
        results.add(int(low))
    if len(results) != 1:
        return None
    return results.pop() ^ output_inverts


# CELL MODELS
# Flip-flops and clock gates get two bodies. Icarus takes the four-state one,
# in which an edge to or from X or Z keeps the state only where the next
# state equals it. Verilator, which has two states, takes the plain one.
# A clock that a testbench sets before time 0 gives no event, so the level
# seen before the first edge is also taken once at time 0.
def model_text(cell):
    pins = cell.inputs() + cell.outputs()
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell.inputs()]
    lines += [f"  output {pin};" for pin in cell.outputs()]

    if cell.gating is not None:
        roles = {}
        for pin, attributes in cell.pins.items():
            for role in ("clock", "enable", "test", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    roles[role] = pin
        if cell.gating not in ("latch_posedge_precontrol", "latch_posedge") or not {"clock", "enable", "out"} <= set(roles):
            raise GateError(f"clock gate {cell.name} of kind {cell.gating} has no model")
        clock, enable, gated = roles["clock"], roles["enable"], roles["out"]
        opens = f"({enable} | {roles['test']})" if "test" in roles else enable
        lines += [
            "  reg latched;",
            "`ifdef VERILATOR",
            f"  always_latch if (!{clock}) latched = {opens};",
            "`else",
            f"  initial #0 if ({clock} === 1'b0) latched = {opens};",
            f"  always @({clock} or {opens})",
            f"    if ({clock} === 1'b0) latched = {opens};",
            f"    else if ({clock} !== 1'b1 && latched !== {opens}) latched = 1'bx;",
            "`endif",
            f"  assign {gated} = {clock} & latched;",
        ]

    elif cell.ff is not None:
        state = cell.ff["states"][0]
        inverted = cell.ff["states"][1] if len(cell.ff["states"]) > 1 else None
        clock = cell.ff.get("clocked_on", "")
        if inputs_of(clock) != [clock] or "clear" in cell.ff or "preset" in cell.ff:
            raise GateError(f"flip-flop {cell.name} has a clock or reset that has no model")
        lines += [
            f"  reg {state};",
            f"  wire next_state = {verilog_function(cell.ff['next_state'])};",
            "`ifdef VERILATOR",
            f"  always @(posedge {clock}) {state} <= next_state;",
            "`else",
            "  reg clock_before;",
            f"  initial #0 clock_before = {clock};",
            f"  always @({clock}) clock_before <= {clock};",
            f"  always @(posedge {clock})",
            f"    if (clock_before === 1'b0 && {clock} === 1'b1) {state} <= next_state;",
            f"    else if ({state} !== next_state) {state} <= 1'bx;",
            "`endif",
        ]
        if inverted:
            lines.append(f"  wire {inverted} = ~{state};")

    elif cell.latch is not None:
        raise GateError(f"latch {cell.name} has no model")

    for pin in cell.outputs():
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if cell.gating is not None:
            continue
        if not function:
            raise GateError(f"output {pin} of {cell.name} has no function in the Liberty")
        lines.append(f"  assign {pin} = {verilog_function(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def macro_model(name):
    """A behavioural model of a macro: the project's own first, then the kit's."""
    for path in (OWN_MODELS / f"{name}.v", platform_dir() / "verilog" / f"{name}.v"):
        if path.is_file():
            return path
    raise GateError(f"no Verilog model of macro {name} in {OWN_MODELS} or the kit")


# The kit's fakeram models give an edge path without a data source in their
# specify blocks, which Icarus rejects. A copy without the block is compiled,
# since the checks here are untimed anyway.
def macro_copy(path, work):
    copy = Path(work) / path.name
    copy.write_text(re.sub(r"\bspecify\b.*?\bendspecify\b", "", path.read_text(), flags=re.S))
    return copy


def write_models(netlist, work):
    """Cell models for every master in the netlist; returns the files to compile."""
    wanted = set(netlist.cells())
    library = read_liberty({cell for cell in wanted if "_ASAP7_75t_" in cell})
    blocks = []
    macros = []
    for cell in sorted(wanted):
        if cell in library:
            blocks.append(model_text(library[cell]))
        elif "_ASAP7_75t_" in cell:
            used = any(pins for master, pins in netlist.instances.values() if master == cell)
            if used:
                raise GateError(f"standard cell {cell} is not in the kit's Liberty")
            blocks.append(f"module {cell};\nendmodule\n")
        else:
            macros.append(macro_copy(macro_model(cell), work))
    path = Path(work) / "cells.v"
    path.write_text("`timescale 1ps/1ps\n" + "\n".join(blocks))
    return [path] + macros, library


# SCAN CHAINS
def drivers(netlist, library):
    found = {}
    for instance, (cell, pins) in netlist.instances.items():
        outputs = set(library[cell].outputs()) if cell in library else {"rd_out"}    # fakeram read data
        for pin, nets in pins.items():
            if pin in outputs:
                for net in nets:
                    found[net] = (instance, pin)
    return found


def trace_chain(netlist, library, driven_by, chain):
    """Flops of one chain from scan_in to scan_out and its polarity, or a reason it is broken."""
    net = netlist.resolve(f"scan_out[{chain}]")
    flops = []
    polarity = 0
    seen = set()
    while True:
        if netlist.ports.get(net) == "input":
            if net != f"scan_in[{chain}]":
                return None, 0, f"reaches input {net} after {len(flops)} flops from scan_out"
            flops.reverse()
            return flops, polarity, None
        if net not in driven_by:
            return None, 0, f"net {net} has no driver, {len(flops)} flops from scan_out"
        instance, pin = driven_by[net]
        cell = library.get(netlist.instances[instance][0])
        pins = netlist.instances[instance][1]
        step = follower_polarity(cell) if cell else None
        if step is not None:
            if not pins.get(cell.inputs()[0]):
                return None, 0, f"{instance} has no input, {len(flops)} flops from scan_out"
            polarity ^= step
            net = netlist.resolve(pins[cell.inputs()[0]][0])
            continue
        step = scan_polarity(cell) if cell else None
        if step is None:
            return None, 0, f"net {net} is driven by {instance} ({netlist.instances[instance][0]}), " \
                            f"{len(flops)} flops from scan_out"
        if instance in seen:
            return None, 0, f"loops at {instance}"
        seen.add(instance)
        flops.append(instance)
        polarity ^= step
        if not pins.get("SI"):
            return None, 0, f"{instance} has no scan input, {len(flops)} flops from scan_out"
        net = netlist.resolve(pins["SI"][0])


def scan_flops(netlist, library):
    return [instance for instance, (cell, _) in netlist.instances.items()
            if cell in library and scan_polarity(library[cell]) is not None]
