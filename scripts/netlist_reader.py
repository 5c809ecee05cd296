import re
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.buses = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(text, module):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expression_bits(part, module)
        return bits
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", text):
        width, value = text.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        count = int(width) if width else 1
        return [f"1'b{(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
    if text.startswith("\\"):
        return [identifier(text)]
    ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", text)
    if ranged:
        name, msb, lsb = ranged[1], int(ranged[2]), int(ranged[3])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if "[" in text:
        return [text.replace(" ", "")]
    width = module.buses.get(text)
    if width:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{text}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [text]


def read_netlist(path, modules=None):
    modules = {} if modules is None else modules
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for found in re.finditer(r"\bmodule\s+(\S+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
        module = Module(identifier(found[1]))
        header = found[2] or "()"
        module.order = [identifier(name) for name in split_top(header.strip()[1:-1])]
        for statement in found[3].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if declared:
                kind = declared[1]
                width = (int(declared[2]), int(declared[3])) if declared[2] else None
                for name in split_top(declared[4]):
                    name = identifier(name)
                    if width:
                        module.buses[name] = width
                    if kind != "wire":
                        module.ports[name] = (kind, width)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                module.assigns.append((expression_bits(left, module), expression_bits(right, module)))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                pins = {}
                for connection in split_top(instance[3]):
                    pin = re.match(r"\s*\.\s*(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin:
                        pins[pin[1]] = pin[2]
                module.instances.append((identifier(instance[1]), identifier(instance[2]), pins))
        modules[module.name] = module
    return modules
