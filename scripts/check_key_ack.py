#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_key_ack.py  key_ack driven by one flop in a netlist
#------------------------------------------------------------------------------
import argparse
import os
import re
import sys

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS   = "build/flow/orfs/results/asap7/bpu/base"
NETLIST   = os.path.join(RESULTS, "1_2_yosys.v")
BAD_INPUT = "tests/cases/key_ack_and3.v"
TOP       = "bpu"
PORT      = "key_ack"

# ASAP7 masters. Latches and clock gates are left out of FLOP on purpose.
FLOP        = re.compile(r"^(DFF|SDF)")
REPEATER    = re.compile(r"^(BUF|INV)x")
FLOP_PINS   = {"Q", "QN"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{};:,.=\#])
  | (?P<other>\S)
""", re.X | re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*$")


class Unparsed(Exception):
    pass


#------------------------------------------------------------------------------
# Structural Verilog
#------------------------------------------------------------------------------
def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "skip":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise Unparsed(f"line {line}: unexpected '{value}'")
        if kind == "escaped" and SIMPLE.match(value[1:]):
            value = value[1:]
        result.append(value)
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.assigns = []
        self.cells = {}
        self.drivers = None


class Reader:
    def __init__(self, text):
        self.words = tokens(text)
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise Unparsed("ends inside a statement")
        if expected is not None and word != expected:
            context = " ".join(self.words[max(0, self.at - 6):self.at + 2])
            raise Unparsed(f"expected '{expected}' at '{context}'")
        self.at += 1
        return word

    def name(self):
        word = self.peek()
        if word is None or not (SIMPLE.match(word) or word.startswith("\\")):
            raise Unparsed(f"expected a name at '{' '.join(self.words[max(0, self.at - 6):self.at + 2])}'")
        return self.take()

    def modules(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise Unparsed("no module")
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            self.statement(module)
        self.take("endmodule")
        return module

    def statement(self, module):
        word = self.peek()
        if word in ("input", "output", "inout", "wire"):
            self.take()
            if self.peek() == "wire":
                self.take()
            bounds = self.bounds() if self.peek() == "[" else None
            while True:
                net = self.name()
                if word != "wire":
                    module.direction[net] = word
                if bounds:
                    module.range[net] = bounds
                if self.peek() == ";":
                    self.take()
                    return
                self.take(",")
        elif word == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            module.assigns.append((left, self.expression()))
            self.take(";")
        else:
            master = self.name()
            if self.peek() == "#":
                self.take()
                self.skip_group()
            instance = self.name()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.name()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else ("concat", [])
                self.take(")")
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.cells[instance] = (master, pins)

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            word = self.take()
            depth += {"(": 1, ")": -1}.get(word, 0)

    def bounds(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    # Expressions are kept as trees and expanded to bits once every
    # declaration of the module is known
    def expression(self):
        word = self.peek()
        if word == "{":
            self.take()
            count = self.peek()
            if count is not None and count.isdigit() and self.words[self.at + 1:self.at + 2] == ["{"]:
                self.take()
                inner = self.expression()
                self.take("}")
                return ("repeat", int(count), inner)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if word is not None and word[0].isdigit():
            return ("constant", self.take())
        net = self.name()
        if self.peek() == "[":
            return ("select", net, self.bounds())
        return ("net", net)


def constant_bits(text):
    text = text.replace("_", "").replace(" ", "")
    if "'" not in text:
        return list(format(int(text), "032b"))
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = list(format(int(digits), "b"))
    else:
        bits = [bit for digit in digits
                for bit in (digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b"))]
    size = int(size) if size else len(bits)
    return (["0"] * size + bits)[-size:]


# Bits most significant first, as (net, index) or a constant "0", "1", "x"
def expand(module, tree):
    kind = tree[0]
    if kind == "constant":
        return constant_bits(tree[1])
    if kind == "concat":
        return [bit for part in tree[1] for bit in expand(module, part)]
    if kind == "repeat":
        return expand(module, tree[2]) * tree[1]
    net = tree[1]
    high, low = tree[2] if kind == "select" else module.range.get(net, (None, None))
    if high is None:
        return [(net, None)]
    step = -1 if high >= low else 1
    return [(net, index) for index in range(high, low + step, step)]


def port_bits(module, port):
    return expand(module, ("net", port))


def fit(bits, width):
    return (["0"] * width + bits)[-width:]


def find_drivers(module, modules):
    drivers = {}
    for left, right in module.assigns:
        left_bits = expand(module, left)
        for bit, source in zip(left_bits, fit(expand(module, right), len(left_bits))):
            drivers.setdefault(bit, []).append(("assign", source))
    for net, direction in module.direction.items():
        if direction == "input":
            for bit in port_bits(module, net):
                drivers.setdefault(bit, []).append(("input", None))
    for instance, (master, pins) in module.cells.items():
        child = modules.get(master)
        for pin, tree in pins.items():
            bits = expand(module, tree)
            if child is not None and child.direction.get(pin) == "output":
                for bit, child_bit in zip(bits[::-1], port_bits(child, pin)[::-1]):
                    drivers.setdefault(bit, []).append(("down", (instance, child_bit)))
            elif child is None and pin in OUTPUT_PINS:
                for bit in bits:
                    drivers.setdefault(bit, []).append(("cell", (instance, pin)))
    return drivers


#------------------------------------------------------------------------------
# Driver of the port
#------------------------------------------------------------------------------
def bit_name(bit):
    return bit if isinstance(bit, str) else bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


# Walks from the port to its driver, down into submodules and back up
# through their inputs. Returns (verdict, text), verdict pass, driver or error.
def trace(path):
    full_path = os.path.join(ROOT, path)
    if not os.path.isfile(full_path):
        return "error", "no such netlist"
    try:
        with open(full_path, errors="replace") as handle:
            modules = Reader(handle.read()).modules()
    except (Unparsed, ValueError, IndexError) as error:
        return "error", f"unparsed netlist: {error}"

    module = modules.get(TOP)
    if module is None:
        return "error", f"no module {TOP}"
    if PORT not in module.ports or module.direction.get(PORT) != "output":
        return "error", f"no output port {PORT} in module {TOP}"

    bit = (PORT, None)
    above = []
    repeaters = []
    seen = set()
    where = PORT
    while True:
        if isinstance(bit, str):
            return "driver", f"{where} tied to constant {bit}"
        scope = "".join(f"{instance}/" for _, instance in above)
        where = scope + bit_name(bit)
        if where in seen:
            return "driver", f"assign loop at {where}"
        seen.add(where)
        if module.drivers is None:
            module.drivers = find_drivers(module, modules)
        found = module.drivers.get(bit, [])
        if len(found) != 1:
            return "driver", f"{len(found)} drivers on {where}"
        kind, detail = found[0]

        if kind == "assign":
            bit = detail
        elif kind == "input":
            if not above:
                return "driver", f"fed through from input {bit_name(bit)}"
            inner = port_bits(module, bit[0])
            position = len(inner) - 1 - inner.index(bit)
            module, instance = above.pop()
            outer = expand(module, module.cells[instance][1].get(bit[0], ("concat", [])))
            if position >= len(outer):
                return "driver", f"input {where} is not connected"
            bit = outer[len(outer) - 1 - position]
        elif kind == "down":
            instance, bit = detail
            above.append((module, instance))
            module = modules[module.cells[instance][0]]
        else:
            instance, pin = detail
            master, pins = module.cells[instance]
            cell = f"{scope}{instance} ({master} {pin})"
            if FLOP.match(master) and pin in FLOP_PINS:
                return "pass", " -> ".join([cell] + repeaters[::-1] + [PORT])
            if not (REPEATER.match(master) and pin == "Y"):
                return "driver", f"driven by {cell}, not a flop, buffer or inverter"
            source = expand(module, pins.get("A", ("concat", [])))
            if len(source) != 1:
                return "driver", f"{cell} has no single input A"
            repeaters.append(master)
            bit = source[0]


def check(path, prefix=""):
    verdict, text = trace(path)
    status = "PASS" if verdict == "pass" else "FAIL"
    print(f"{prefix}{status:<5} key ack: {PORT} in {path}: {text}")
    return verdict


def main():
    parser = argparse.ArgumentParser(description=f"Fails unless {PORT} of {TOP} comes from a flop "
                                                 f"through buffers and inverters only.")
    parser.add_argument("netlists", nargs="*", default=[NETLIST], help=f"gate-level netlists (default {NETLIST})")
    parser.add_argument("--self-test", action="store_true", help=f"run on {BAD_INPUT}, which must fail")
    args = parser.parse_args()

    # The bad input counts as caught only when its driver is found and
    # rejected, not when it cannot be read
    if args.self_test:
        caught = check(BAD_INPUT, prefix="  bad input: ") == "driver"
        print(f"{'PASS' if caught else 'FAIL':<5} key ack self-test: {BAD_INPUT} "
              f"{'fails on its driver' if caught else 'was not caught'}")
        return 0 if caught else 1

    verdicts = [check(path) for path in args.netlists]
    return 0 if all(verdict == "pass" for verdict in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
