import re

from .isa import decode, decode_link


class RomImage:
    """Contents of rtl/microcode_rom.v, decoded for the interpreter."""

    def __init__(self, path):
        tables = {}
        current = None
        pattern = re.compile(r"^\s*(\d+)'d(\d+):\s*(\w+)\s*=\s*(\d+)'h([0-9a-fA-F]+);")
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    tables.setdefault(match.group(3), {})[int(match.group(2))] = int(match.group(5), 16)
        self.instructions = {pc: decode(word) for pc, word in tables["instruction"].items()}
        self.links = {a: decode_link(word) for a, word in tables["link_entry"].items()}
        self.order = {(a >> 4, a & 15): rank for a, rank in tables.get("order_rank", {}).items()}
        for kind in (0, 1):
            for n in range(16):
                self.order.setdefault((kind, n), 0)
        constants = tables.get("constant_value", {})
        self.constants = [constants.get(i, 0) - ((constants.get(i, 0) >> 23) << 24) for i in range(16)]
