#!/usr/bin/env python3
# Splice ECO routing into a DEF

import argparse
import collections
import os
import re
import sys
import time

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRED = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class SpliceError(Exception):
    pass


def progress(text):
    print(f"splice_def: {text}", flush=True)


def read_lines(path):
    with open(path, encoding="utf-8") as handle:
        return handle.readlines()


def read_net_list(path):
    """Net names, one a line; text after '#' is the reason for listing the net."""
    names = {}
    for number, line in enumerate(read_lines(path), 1):
        name, _, reason = line.partition("#")
        name = name.strip()
        if not name:
            continue
        if len(name.split()) != 1:
            raise SpliceError(f"{path}:{number}: expected one net name, read '{name}'")
        if name in names:
            raise SpliceError(f"{path}:{number}: {name} is listed twice")
        names[name] = reason.strip()
    if not names:
        raise SpliceError(f"{path} lists no net")
    return names


def section(lines, keyword):
    """Index of the section's opening line and of its END line."""
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [keyword]:
            start = index
        elif start is not None and words[:2] == ["END", keyword]:
            end = index
            break
    if start is None or end is None:
        raise SpliceError(f"no complete {keyword} section")
    return start, end


class Net:
    """One statement of the NETS section, split into its header and its wiring on first use."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        words = text.split(None, 2)
        if len(words) < 3 or words[0] != "-":
            raise SpliceError(f"{where}: unreadable net statement '{text[:60]}'")
        self.name = words[1]
        self.parts = None

    def may_have_wiring(self):
        return WIRED.search(self.text) is not None

    @property
    def terminals(self):
        return self.split()[0]

    @property
    def spans(self):
        return self.split()[1]

    @property
    def wiring(self):
        return self.split()[2]

    def split(self):
        """Terminals, character spans of the wiring, and the wiring's tokens."""
        if self.parts is None:
            self.parts = self.parse()
        return self.parts

    def parse(self):
        text = self.text
        where = self.where
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
        if len(tokens) < 3 or tokens[0][0] != "-" or tokens[-1][0] != ";":
            raise SpliceError(f"{where}: unreadable net statement '{text[:60]}'")

        # Terminals, up to the first property
        terminals = []
        index = 2
        while index < len(tokens) and tokens[index][0] == "(":
            close = index
            while close < len(tokens) and tokens[close][0] != ")":
                close += 1
            if close - index < 3:
                raise SpliceError(f"{where}: unreadable terminal of {self.name}")
            terminals.append((tokens[index + 1][0], tokens[index + 2][0]))
            index = close + 1

        # Wiring runs from '+ ROUTED' (or FIXED, COVER, NOSHIELD) to the next '+' or the end
        spans = []
        wiring = []
        while index < len(tokens) - 1:
            word = tokens[index][0]
            if word == "+" and tokens[index + 1][0] in WIRING:
                first = index
                index += 2
                while index < len(tokens) - 1 and tokens[index][0] != "+":
                    index += 1
                spans.append((tokens[first][1], tokens[index - 1][2]))
                wiring.extend(token[0] for token in tokens[first:index])
            elif word == "+" and tokens[index + 1][0] == "SUBNET":
                raise SpliceError(f"{where}: {self.name} has a SUBNET, which this splice does not handle")
            else:
                index += 1
        return terminals, spans, wiring

    def wiring_text(self):
        return " ".join(self.text[start:end] for start, end in self.spans)

    def header_text(self):
        """The statement without its wiring and its closing semicolon."""
        parts = []
        last = 0
        for start, end in self.spans:
            parts.append(self.text[last:start])
            last = end
        parts.append(self.text[last:])
        body = "".join(parts).rstrip()
        if not body.endswith(";"):
            raise SpliceError(f"{self.name}: statement does not end in ';'")
        return body[:-1].rstrip()


def read_nets(lines, path):
    """Net statements of the NETS section, in order, with their line span."""
    start, end = section(lines, "NETS")
    nets = []
    current = []
    first = None
    for index in range(start + 1, end):
        line = lines[index]
        if not current:
            if not line.strip():
                continue
            first = index
        current.append(line)
        ending = line.rstrip()
        if '"' in line:
            words = TOKEN.findall(line)
            ending = words[-1] if words else ""
        if ending.endswith(";"):
            nets.append((Net("".join(current), f"{path}:{first + 1}"), first, index + 1))
            current = []
    if current:
        raise SpliceError(f"{path}:{first + 1}: net statement without ';'")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        raise SpliceError(f"{path}: NETS declares {declared} nets and holds {len(nets)}")
    return start, end, nets


def read_layers(lef_paths):
    """Order and type of each layer of the technology LEF."""
    order = {}
    kinds = {}
    name = None
    for path in lef_paths:
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                order.setdefault(name, len(order))
            elif words[:1] == ["TYPE"] and name is not None:
                kinds[name] = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return order, kinds


def read_lef_vias(lef_paths):
    """Layers of each fixed via of the LEFs."""
    vias = {}
    name = None
    for path in lef_paths:
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name is not None and words[:1] == ["LAYER"] and len(words) >= 2:
                vias[name].append(words[1])
            elif name is not None and words[:2] == ["END", name]:
                name = None
    return vias


def read_def_vias(lines):
    """Layers of each via of a DEF's VIAS section."""
    vias = {}
    try:
        start, end = section(lines, "VIAS")
    except SpliceError:
        return vias
    text = "".join(lines[start + 1:end])
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = []
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.extend(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON") and index + 1 < len(words):
                layers.append(words[index + 1])
        vias[words[1]] = sorted(set(layers))
    return vias


class ViaLayers:
    def __init__(self, lef_paths, def_lines):
        self.order, kinds = read_layers(lef_paths)
        self.routing = {name for name, kind in kinds.items() if kind == "ROUTING"}
        self.layers = read_lef_vias(lef_paths)
        for lines in def_lines:
            self.layers.update(read_def_vias(lines))

    def of(self, via):
        if via not in self.layers:
            raise SpliceError(f"via {via} is defined in no LEF or DEF given")
        layers = sorted(set(self.layers[via]), key=lambda layer: self.order.get(layer, -1))
        if len(layers) != 3 or any(layer not in self.order for layer in layers):
            raise SpliceError(f"via {via} has layers {layers}, not a bottom, a cut and a top layer")
        return layers


def wiring_shapes(net, vias):
    """Shapes of a net's wiring as (layer, key) pairs, with a via on its three layers."""
    tokens = net.wiring
    shapes = []
    index = 0
    layer = None
    point = None
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            index += 2
            layer, point = tokens[index], None
            index += 1
        elif word == "NEW":
            layer, point = tokens[index + 1], None
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2 or point is None and "*" in values[:2]:
                raise SpliceError(f"{net.name}: unreadable point {values}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) > 2 else ""
            if point is not None:
                ends = sorted([(point[0], point[1]), (x, y)])
                shapes.append((layer, ("wire", *ends[0], *ends[1], extension)))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            if point is None:
                raise SpliceError(f"{net.name}: RECT without a point")
            values = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, ("rect", point[0] + values[0], point[1] + values[1],
                                   point[0] + values[2], point[1] + values[3])))
            index += 7
        elif word == "VIRTUAL":
            values = tokens[index + 2:index + 4]
            point = (point[0] if values[0] == "*" else int(values[0]),
                     point[1] if values[1] == "*" else int(values[1]))
            index += 5
        else:
            if point is None:
                raise SpliceError(f"{net.name}: via {word} without a point")
            bottom, cut, top = vias.of(word)
            for via_layer in (bottom, cut, top):
                shapes.append((via_layer, ("via", word, *point)))
            layer = top if layer == bottom else bottom
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    return shapes


def splice(patched, routed, listed):
    """Patched net statements, each listed one with its wiring from the routed DEF."""
    texts = []
    for net, _, _ in patched:
        if net.name not in listed:
            texts.append(net.text)
            continue
        source = routed[net.name]
        body = net.header_text()
        wiring = source.wiring_text()
        texts.append(f"{body}\n      {wiring} ;\n" if wiring else f"{body} ;\n")
    return texts


def check_inputs(patched, routed, listed, vias, known_vias):
    by_name = {net.name: net for net, _, _ in patched}
    missing = [name for name in listed if name not in by_name]
    if missing:
        raise SpliceError(f"listed nets missing from the patched DEF: {missing[:5]}")
    unrouted = [name for name in listed if name not in routed]
    if unrouted:
        raise SpliceError(f"listed nets missing from the routed DEF's NETS: {unrouted[:5]}")

    # The scratch session must route the patched netlist and nothing else
    for name in listed:
        if sorted(by_name[name].terminals) != sorted(routed[name].terminals):
            raise SpliceError(f"{name} has other terminals in the routed DEF than in the patched one")
    # Unlisted nets that the scratch session left ordinary, those with a non-default rule, must
    # come back with the same shapes
    kept = 0
    moved = []
    for name, net in routed.items():
        if name in listed or not net.may_have_wiring() or not net.wiring:
            continue
        kept += 1
        old = collections.Counter(wiring_shapes(by_name[name], vias)) if name in by_name else None
        if old != collections.Counter(wiring_shapes(net, vias)):
            moved.append(name)
    if moved:
        raise SpliceError(f"the router moved {len(moved)} unlisted nets, first: {moved[:5]}")
    if kept:
        progress(f"{kept} unlisted nets with wiring in the routed DEF keep their shapes")

    # A net with two terminals or more must come back routed; one with fewer, empty
    emptied = []
    for name in listed:
        net = routed[name]
        if len(net.terminals) >= 2:
            if not net.wiring or net.wiring[1] != "ROUTED":
                raise SpliceError(f"{name} has {len(net.terminals)} terminals and no routed wiring")
        elif net.wiring:
            raise SpliceError(f"{name} has {len(net.terminals)} terminal and wiring")
        else:
            emptied.append(name)

    # The spliced DEF defines no via of its own, so the new wiring may use only those it has
    for name in listed:
        for _, key in wiring_shapes(routed[name], vias):
            if key[0] == "via" and key[1] not in known_vias:
                raise SpliceError(f"{name} uses via {key[1]}, which the patched DEF and the LEFs lack")
    return emptied


def check_output(path, patched_lines, patched_bounds, patched, routed, listed):
    """Read the written DEF again and compare it with its sources."""
    lines = read_lines(path)
    start, end, nets = read_nets(lines, path)
    patched_start, patched_end = patched_bounds
    if lines[:start + 1] != patched_lines[:patched_start + 1] or lines[end:] != patched_lines[patched_end:]:
        raise SpliceError(f"{path} differs from the patched DEF outside its NETS section")
    if [net.name for net, _, _ in nets] != [net.name for net, _, _ in patched]:
        raise SpliceError(f"{path} does not hold the patched DEF's nets in their order")
    changed = []
    for (net, _, _), (old, _, _) in zip(nets, patched):
        if net.name in listed:
            if net.wiring != routed[net.name].wiring:
                raise SpliceError(f"{net.name} does not carry its routed wiring in {path}")
            if net.header_text().split() != old.header_text().split():
                raise SpliceError(f"{net.name} lost its terminals or properties in {path}")
        elif net.text != old.text:
            changed.append(net.name)
    if changed:
        raise SpliceError(f"{len(changed)} unlisted nets changed their wiring text, first: {changed[:5]}")
    return nets


def mask_changes(reference, result, vias):
    """Shapes removed and added on each layer between two sets of nets."""
    before = {net.name: net for net, _, _ in reference}
    after = {net.name: net for net, _, _ in result}
    removed = collections.Counter()
    added = collections.Counter()
    nets = 0
    for name in before.keys() | after.keys():
        old = before.get(name)
        new = after.get(name)
        if old is not None and new is not None and (old.text == new.text or old.wiring == new.wiring):
            continue
        nets += 1
        old_shapes = collections.Counter(wiring_shapes(old, vias) if old else [])
        new_shapes = collections.Counter(wiring_shapes(new, vias) if new else [])
        for (layer, _), count in (old_shapes - new_shapes).items():
            removed[layer] += count
        for (layer, _), count in (new_shapes - old_shapes).items():
            added[layer] += count
    return nets, removed, added


def main():
    parser = argparse.ArgumentParser(description="Take the wiring of listed nets from a routed DEF into a patched DEF.")
    parser.add_argument("patched", help="patched DEF, the ECO's netlist on the release wiring")
    parser.add_argument("routed", help="DEF of the scratch routing session")
    parser.add_argument("nets", help="listed nets, one a line, '#' before a reason")
    parser.add_argument("output", help="spliced DEF to write")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with layers and vias (default: $TECH_LEF)")
    parser.add_argument("--reference", help="DEF whose wiring the layer report compares against "
                        "(default: the patched DEF)")
    args = parser.parse_args()
    started = time.time()

    try:
        lef_paths = args.lef or ([os.environ["TECH_LEF"]] if os.environ.get("TECH_LEF") else [])
        if not lef_paths:
            raise SpliceError("no LEF for the via layers: give --lef or set TECH_LEF")
        listed = read_net_list(args.nets)
        progress(f"{len(listed)} nets listed in {args.nets}")
        for name, reason in listed.items():
            if reason:
                progress(f"  {name}: {reason}")

        patched_lines = read_lines(args.patched)
        start, end, patched = read_nets(patched_lines, args.patched)
        progress(f"read {len(patched)} nets of {args.patched}")
        routed_lines = read_lines(args.routed)
        _, _, routed_nets = read_nets(routed_lines, args.routed)
        routed = {net.name: net for net, _, _ in routed_nets}
        progress(f"read {len(routed)} nets of {args.routed}")
        vias = ViaLayers(lef_paths, [patched_lines, routed_lines])
        known_vias = set(read_lef_vias(lef_paths)) | set(read_def_vias(patched_lines))
        emptied = check_inputs(patched, routed, listed, vias, known_vias)
        for name in emptied:
            progress(f"{name} has fewer than two terminals and is left without wiring")

        # Write the patched DEF with the listed nets' new wiring
        texts = splice(patched, routed, listed)
        with open(args.output, "w", encoding="utf-8") as handle:
            handle.writelines(patched_lines[:start + 1])
            handle.writelines(texts)
            handle.writelines(patched_lines[end:])
        progress(f"wrote {args.output}")

        # Check what was written against both sources
        result = check_output(args.output, patched_lines, (start, end), patched, routed, listed)
        progress(f"{len(patched) - len(listed)} unlisted nets keep their wiring text exactly")
        progress(f"{len(listed) - len(emptied)} listed nets carry routed wiring")

        # Layers whose shapes changed
        reference = patched
        reference_lines = patched_lines
        if args.reference:
            reference_lines = read_lines(args.reference)
            _, _, reference = read_nets(reference_lines, args.reference)
        vias.layers.update(read_def_vias(reference_lines))
        nets, removed, added = mask_changes(reference, result, vias)
        layers = sorted(removed.keys() | added.keys(), key=lambda layer: vias.order.get(layer, -1))
        progress(f"against {args.reference or args.patched}: {nets} nets changed their wiring")
        print(f"{'layer':<8} {'removed':>8} {'added':>8}")
        for layer in layers:
            print(f"{layer:<8} {removed[layer]:>8} {added[layer]:>8}")
        metal = [layer for layer in layers if layer in vias.routing]
        cut = [layer for layer in layers if layer not in vias.routing]
        print(f"changed metal layers: {' '.join(metal) or 'none'}")
        print(f"changed via layers: {' '.join(cut) or 'none'}")
    except (SpliceError, OSError, ValueError, IndexError, KeyError, TypeError) as error:
        print(f"splice_def: FAIL {error}", file=sys.stderr)
        return 1
    progress(f"passed in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
