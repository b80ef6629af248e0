"""SPEF by net: an index of an extracted file, estimate fragments and saved fragments."""

import mmap
import re
from pathlib import Path

_HEADER_END = re.compile(rb"^\*(NAME_MAP|PORTS|POWER_NETS|GROUND_NETS|D_NET|R_NET)\b", re.M)
_D_NET = re.compile(rb"^\*D_NET\s+(\S+)\s+(\S+)", re.M)
_END = re.compile(rb"^\*END\b[^\n]*\n?", re.M)
_MAP_LINE = re.compile(rb"^\*(\d+)\s+(\S+)\s*$", re.M)
_REFERENCE = re.compile(r"\*(\d+)")


class SpefError(RuntimeError):
    pass


def divider_for(text):
    """'|' where a flat name in the map holds an unescaped slash, else '/'."""
    head = text[:text.index("*D_NET")] if "*D_NET" in text else text
    return "|" if re.search(r"^\*\d+ \S*[^\\\s]/", head, re.M) else "/"


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


class SpefIndex:
    """Byte offsets of every *D_NET of one SPEF file, by database net name."""

    def __init__(self, path):
        self.path = Path(path)
        with open(self.path, "rb") as stream:
            data = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
            try:
                self._scan(data)
            finally:
                data.close()

    def _scan(self, data):
        first = _HEADER_END.search(data)
        if first is None:
            raise SpefError(f"{self.path}: no *NAME_MAP, *PORTS or *D_NET")
        self.header = data[:first.start()].decode()
        if "*C_UNIT" not in self.header or "*R_UNIT" not in self.header:
            raise SpefError(f"{self.path}: the header has no *C_UNIT or *R_UNIT")
        match = re.search(r"^\*DIVIDER\s+(\S)", self.header, re.M)
        self.divider = match.group(1) if match else "/"

        # name map, up to the first net
        nets_begin = _D_NET.search(data, first.start())
        if nets_begin is None:
            raise SpefError(f"{self.path}: no *D_NET")
        self.names = {}
        self.map_index = {}
        map_begin = data.find(b"*NAME_MAP", first.start(), nets_begin.start())
        if map_begin >= 0:
            ports = data.find(b"\n*PORTS", map_begin, nets_begin.start())
            section_end = ports if ports >= 0 else nets_begin.start()
            for found in _MAP_LINE.finditer(data, map_begin, section_end):
                key = found.group(1).decode()
                spelled = found.group(2).decode()
                self.names[key] = spelled
                self.map_index.setdefault(unescape(spelled), key)

        self.nets = {}
        position = nets_begin.start()
        while True:
            found = _D_NET.search(data, position)
            if found is None:
                break
            end = _END.search(data, found.end())
            if end is None:
                raise SpefError(f"{self.path}: *D_NET {found.group(1).decode()} has no *END")
            self.nets[self.net_name(found.group(1).decode())] = (found.start(), end.end())
            position = end.end()

    def net_name(self, reference):
        if reference.startswith("*") and reference[1:] in self.names:
            return unescape(self.names[reference[1:]])
        return unescape(reference)

    def spelled(self, name):
        """A database name written as this file's map writes it."""
        key = self.map_index.get(name)
        return self.names[key] if key is not None else escape(name)

    def __contains__(self, net):
        return net in self.nets

    def block(self, net):
        begin, end = self.nets[net]
        with open(self.path, "rb") as stream:
            stream.seek(begin)
            return stream.read(end - begin).decode()

    def fragment(self, nets):
        """A SPEF holding only the saved *D_NETs of nets, with this file's own header
        and the map entries that they use. Nets that the file lacks are skipped."""
        blocks = [self.block(net) for net in nets if net in self.nets]
        used = sorted({key for text in blocks for key in _REFERENCE.findall(text) if key in self.names}, key=int)
        lines = [self.header.rstrip("\n"), ""]
        if used:
            lines += ["*NAME_MAP"] + [f"*{key} {self.names[key]}" for key in used] + [""]
        for text in blocks:
            lines.append(text.rstrip("\n"))
            lines.append("")
        return "\n".join(lines)


def _header(divider, design="isonzo"):
    return "\n".join([
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{design}"',
        '*DATE ""',
        '*VENDOR "isonzo"',
        '*PROGRAM "isonzo"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        f"*DIVIDER {divider}",
        "*DELIMITER :",
        "*BUS_DELIMITER []",
        "*T_UNIT 1 NS",
        "*C_UNIT 1 PF",
        "*R_UNIT 1 OHM",
        "*L_UNIT 1 HENRY",
        "",
    ])


def estimate_block(estimate, r_per_um, c_per_um, spell=escape):
    """One *D_NET for a NetEstimate: each edge a resistor, with half its wire
    capacitance at either end. Nodes named NET:K (or unnamed) are inner nodes,
    every other node is a pin (inst/pin) or a port (no slash)."""
    net = estimate.net
    net_word = spell(net)
    words = []
    pins = []
    for index, (name, _x, _y) in enumerate(estimate.nodes):
        if not name or name.startswith(net + ":"):
            words.append(f"{net_word}:{index + 1}")
        else:
            words.append(_pin_word(name, spell))
            pins.append(name)
    if estimate.driver not in pins:
        raise SpefError(f"estimate of {net}: the driver {estimate.driver} is no node")
    capacitance = [0.0] * len(estimate.nodes)
    resistors = []
    for a, b, length in estimate.edges:
        share = c_per_um * length / 2
        capacitance[a] += share
        capacitance[b] += share
        # A zero-length edge still gets a small resistor, to keep the tree connected.
        resistors.append((a, b, max(r_per_um * length, 1e-3)))

    lines = [f"*D_NET {net_word} {sum(capacitance):.6g}", "*CONN"]
    for name in pins:
        driver = name == estimate.driver
        if "/" in name:
            lines.append(f"*I {_pin_word(name, spell)} {'O' if driver else 'I'}")
        else:
            # a port drives its net as an input and loads it as an output
            lines.append(f"*P {name} {'I' if driver else 'O'}")
    lines.append("*CAP")
    lines += [f"{i + 1} {words[i]} {value:.6g}" for i, value in enumerate(capacitance)]
    lines.append("*RES")
    lines += [f"{k + 1} {words[a]} {words[b]} {ohms:.6g}" for k, (a, b, ohms) in enumerate(resistors)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def _pin_word(name, spell):
    cut = name.rfind("/")
    if cut < 0:
        return name
    return f"{spell(name[:cut])}:{name[cut + 1:]}"


def estimate_fragment(estimates, wire, corner, index=None):
    """SPEF text for NetEstimates at one corner. Names are spelled as in the
    corner's extracted file and its divider is kept, so that both read alike.
    The wire figures are used as they are (C_UNIT 1 PF)."""
    divider = index.divider if index is not None else "/"
    spell = index.spelled if index is not None else escape
    blocks = [estimate_block(estimate, wire.r_per_um[corner], wire.c_per_um[corner], spell)
              for estimate in estimates]
    return _header(divider) + "\n" + "\n".join(blocks)


def estimate_tree(estimate, r_per_um, c_per_um):
    """A NetEstimate as the view servers take it: nodes (name, farads, is_pin) with
    the driver first, and resistors (node, node, ohms). Each edge puts half of its
    wire capacitance at either end, as the SPEF fragment does."""
    names = [name for name, _x, _y in estimate.nodes]
    if estimate.driver not in names:
        raise SpefError(f"estimate of {estimate.net}: the driver {estimate.driver} is no node")
    first = names.index(estimate.driver)
    order = [first] + [i for i in range(len(names)) if i != first]
    place = {old: new for new, old in enumerate(order)}
    farads = [0.0] * len(names)
    resistors = []
    for a, b, length in estimate.edges:
        share = c_per_um * length / 2 * 1e-12
        farads[place[a]] += share
        farads[place[b]] += share
        resistors.append((place[a], place[b], max(r_per_um * length, 1e-3)))
    nodes = []
    for old in order:
        name = names[old]
        inner = not name or name.startswith(estimate.net + ":")
        nodes.append((name or f"{estimate.net}:{old + 1}", farads[place[old]], not inner))
    return nodes, resistors


def open_nets(path):
    """Nets of a SPEF whose pins are not all joined by its resistors, each with
    the pins cut off from the first one. A routed net that the extractor saw as
    pieces shows up here."""
    index = SpefIndex(path)
    found = {}
    for net in index.nets:
        text = index.block(net)
        conn = text.split("*CONN", 1)[1].split("*CAP", 1)[0] if "*CONN" in text else ""
        pins = [line.split()[1] for line in conn.splitlines() if line.startswith(("*I ", "*P "))]
        if len(pins) < 2:
            continue
        parent = {}

        def root(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        resistors = text.split("*RES", 1)[1] if "*RES" in text else ""
        for line in resistors.splitlines():
            words = line.split()
            if len(words) >= 4 and words[0].isdigit():
                parent[root(words[1])] = root(words[2])
        cut = [pin for pin in pins[1:] if root(pin) != root(pins[0])]
        if cut:
            found[net] = cut
    return found
