"""Reader for the flat gate-level netlists that the layout writes."""
import re

ASSIGN = "assign"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self._read(path, top)

    def _read(self, path, top):
        text = strip_comments(open(path).read())
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule\b", text, re.S | re.M)
        if not match:
            raise ValueError(f"{path}: no module {top}")
        body = match.group(1)

        for direction, width, names in re.findall(r"\b(input|output)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body):
            target = self.inputs if direction == "input" else self.outputs
            bits = None
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                bits = range(min(high, low), max(high, low) + 1)
            for name in (n.strip() for n in names.split(",")):
                if bits is None:
                    target.add(name)
                else:
                    target.update(f"{name}[{bit}]" for bit in bits)

        # instances: MASTER NAME ( .PIN(NET), ... );
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for master, name, connections in pattern.findall(body):
            if master in ("input", "output", "wire", "assign", "module"):
                continue
            pins = {}
            for pin, value in re.findall(r"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                value = value.strip()
                if value and not value.startswith("{"):
                    pins[pin] = net_name(value)
            self.instances[net_name(name)] = (master, pins)

        # a plain assign joins two nets, and counts as a buffer
        for number, (target, source) in enumerate(re.findall(r"^\s*assign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body, re.M)):
            if not re.fullmatch(r"\\\S+|[\w$]+(\s*\[\s*\d+\s*\])?", source):
                raise ValueError(f"{path}: assign of an expression to {target} is not handled")
            self.instances[f"assign {number}"] = (ASSIGN, {"A": net_name(source), "Y": net_name(target)})

    def drivers(self, output_pins):
        """Map each net to the (instance, pin) that drives it."""
        driven = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in output_pins.get(master, ()) or (master == ASSIGN and pin == "Y"):
                    driven.setdefault(net, []).append((name, pin))
        return driven


def cell_outputs(paths):
    """Output pins of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
            pins = set()
            for names in re.findall(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]", body):
                # in an ANSI header the list runs on into the next direction keyword
                for item in names.split(","):
                    item = item.strip()
                    if not item or re.search(r"\s", item):
                        break
                    pins.add(item)
            outputs[name] = pins
    return outputs
