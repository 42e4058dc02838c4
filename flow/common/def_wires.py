#!/usr/bin/env python3
"""Wires of a routed DEF, for routing only the nets that a repair changed.

hold:   read a DEF and the technology LEF, and write a Tcl data file that lists, for every
        net in NETS that has routing, its wire as boxes and vias in database units. The
        routing session (flow/eco_route.tcl) turns those nets into special wiring with the
        same shapes, so that the router keeps them as they are. A net named in the
        router's violations from a previous pass, or with a shape near one of them, is
        released instead: its wires are removed, so that it is routed again.
splice: copy the NETS entries of the nets routed in a second DEF into the first one, in
        place of their unrouted entries, and write the result.
encode: write the wiring of the named nets as steps for OpenDB's wire encoder, so that a
        database session can put it on the nets of the database that the repair edited.

Regular wiring is read as the DEF reference defines it: each statement starts on a layer;
a segment between two points has the layer's width (or that of the net's non-default
rule, unless the statement is TAPER) and runs past each end by half its width unless the
point gives its own extension; a via sits at the last point and moves the path to its
other layer; a RECT is a box relative to the last point.
"""
import re
import sys

TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_lef_widths(lef_path):
    """Default widths in microns of the routing layers of the technology LEF."""
    widths = {}
    routing = set()
    layer = None
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if line.startswith('LAYER ') and layer is None:
                layer = words[1]
            elif layer and words[0] == 'TYPE' and words[1].rstrip(';') == 'ROUTING':
                routing.add(layer)
            elif layer and words[0] == 'WIDTH' and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == 'END' and len(words) >= 2 and words[1] == layer:
                layer = None
    return {name: width for name, width in widths.items() if name in routing}


def sections(lines, name):
    """Line range of a DEF section, without its header and END lines."""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + ' '):
            start = index
        elif start is not None and line.startswith('END ' + name):
            end = index
            break
    if start is None or end is None:
        raise SystemExit(f'def_wires: no {name} section')
    return start, end


def entries(lines, start, end):
    """Entries of a section: (first line, last line) of each '- name ... ;'."""
    found = []
    first = None
    for index in range(start + 1, end):
        stripped = lines[index].lstrip()
        if first is None and stripped.startswith('- '):
            first = index
        if first is not None and stripped.rstrip().endswith(';'):
            found.append((first, index))
            first = None
    if first is not None:
        raise SystemExit(f'def_wires: entry from line {first + 1} has no end')
    return found


def read_rules(lines, dbu):
    rules = {}
    try:
        start, end = sections(lines, 'NONDEFAULTRULES')
    except SystemExit:
        return rules
    name = None
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ['-']:
            name = words[1]
            rules[name] = {}
        for position, word in enumerate(words):
            if word == 'LAYER' and 'WIDTH' in words[position:]:
                layer = words[position + 1]
                width = int(words[words.index('WIDTH', position) + 1])
                rules[name][layer] = width
    return rules


def via_definitions(def_lines, lef_path):
    """Bottom and top routing layer of every via, from the LEF and the DEF's VIAS."""
    vias = {}
    name = None
    layers = []
    with open(lef_path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith('VIA ') and len(words) >= 2:
                name = words[1]
                layers = []
            elif name and words[:1] == ['LAYER']:
                layers.append(words[1])
            elif name and words[:2] == ['END', name]:
                vias[name] = layers
                name = None
    try:
        start, end = sections(def_lines, 'VIAS')
        for first, last in entries(def_lines, start, end):
            text = ' '.join(def_lines[first:last + 1])
            words = text.split()
            via = words[1]
            match = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
            if match:
                vias[via] = [match.group(1), match.group(2), match.group(3)]
            else:
                vias[via] = re.findall(r'\+ RECT (\S+)', text)
    except SystemExit:
        pass
    return vias


def decode(text, widths, rules, vias, routing_layers):
    """Boxes and vias of one net's regular wiring."""
    steps = encode_steps(text)
    if not steps:
        return None
    rule = None
    match = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
    if match:
        rule = rules[match.group(1)]
    shapes = []
    for step in steps:
        kind = step[0]
        if kind == 'P':
            layer, taper = step[1], step[2]
            width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
            point = None
        elif kind in ('X', 'E'):
            x, y = step[1], step[2]
            extension = step[3] if kind == 'E' else width // 2
            if point is not None:
                x0, y0, extension0 = point
                half = width // 2
                if y == y0:
                    box = (min(x0 - extension0, x - extension), y - half,
                           max(x0 + extension0, x + extension), y + half)
                elif x == x0:
                    box = (x - half, min(y0 - extension0, y - extension),
                           x + half, max(y0 + extension0, y + extension))
                else:
                    raise SystemExit(f'def_wires: diagonal segment in {text[:80]}')
                shapes.append(('B', layer) + box)
            point = (x, y, extension)
        elif kind == 'R':
            shapes.append(('B', layer, point[0] + step[1], point[1] + step[2], point[0] + step[3], point[1] + step[4]))
        else:
            via = step[1]
            if via not in vias:
                raise SystemExit(f'def_wires: unknown via {via}')
            shapes.append(('V', via, point[0], point[1]))
            metals = [name for name in vias[via] if name in routing_layers]
            if layer not in metals or len(metals) != 2:
                raise SystemExit(f'def_wires: via {via} does not join {layer}')
            layer = metals[1] if metals[0] == layer else metals[0]
            width = widths[layer] if taper or rule is None else rule.get(layer, widths[layer])
            point = (point[0], point[1], width // 2)
    return shapes
def shape_box(shape):
    """Extent of a decoded shape; a via counts as its origin."""
    if shape[0] == 'B':
        return shape[2:6]
    return (shape[2], shape[3], shape[2], shape[3])


def encode_steps(text):
    """A net's regular wiring as wire-encoder steps: path, point, via and rect."""
    match = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD) ', text)
    if not match:
        return None
    body = text[match.end():]
    body = re.split(r'\s\+ (?!ROUTED|FIXED|COVER|NOSHIELD)', body)[0].rstrip(' ;\n')
    steps = []
    for statement in re.split(r'\s(?:NEW|\+ ROUTED|\+ FIXED|\+ COVER)\s', ' ' + body):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        taper = 'TAPER' in tokens[1:3]
        steps.append(('P', tokens[0], 1 if taper else 0))
        position = 1
        while position < len(tokens) and tokens[position] in ('TAPER', 'TAPERRULE', 'STYLE', 'MASK'):
            position += 1 if tokens[position] == 'TAPER' else 2
        point = None
        while position < len(tokens):
            token = tokens[position]
            if token == '(':
                close = tokens.index(')', position)
                values = tokens[position + 1:close]
                position = close + 1
                x = point[0] if values[0] == '*' else int(values[0])
                y = point[1] if values[1] == '*' else int(values[1])
                if len(values) > 2:
                    steps.append(('E', x, y, int(values[2])))
                else:
                    steps.append(('X', x, y))
                point = (x, y)
            elif token == 'RECT':
                steps.append(('R',) + tuple(int(value) for value in tokens[position + 2:position + 6]))
                position += 7
            elif token == 'MASK':
                position += 2
            elif token == 'VIRTUAL':
                raise SystemExit(f'def_wires: virtual wire in {text[:80]}')
            else:
                steps.append(('V', token))
                position += 1
    return steps


def encode(def_path, names_paths, out_path):
    """Write the wiring of the named nets as wire-encoder steps, for a database session."""
    names = set()
    for path in names_paths.split(','):
        with open(path) as stream:
            names |= {line.strip() for line in stream if line.strip()}
    with open(def_path) as stream:
        lines = stream.readlines()
    start, end = sections(lines, 'NETS')
    written = 0
    with open(out_path, 'w') as out:
        out.write('# Generated by flow/common/def_wires.py encode from ' + def_path + '\n')
        for first, last in entries(lines, start, end):
            text = ''.join(lines[first:last + 1])
            name = def_name(text.split()[1])
            if name not in names:
                continue
            steps = encode_steps(text)
            if not steps:
                raise SystemExit(f'def_wires: {name} has no routing in {def_path}')
            match = re.search(r'\+ NONDEFAULTRULE (\S+)', text)
            rule = match.group(1) if match else '-'
            words = ['{' + ' '.join(str(value) for value in step) + '}' for step in steps]
            out.write('encode_net ' + tcl_word(name) + ' ' + rule + ' {' + ' '.join(words) + '}\n')
            written += 1
    if written != len(names):
        raise SystemExit(f'def_wires: {len(names) - written} named nets not found in {def_path}')
    print(f'def_wires: wiring of {written} nets written to {out_path}')


def tcl_word(name):
    return '{' + name + '}' if re.fullmatch(r'[^{}\\\s]+', name) else '"' + re.sub(r'([\\\[\]$"])', r'\\\1', name) + '"'


def def_name(raw):
    """A DEF name as the database holds it, escapes and all."""
    return raw


def read_boxes(path, dbu):
    """Boxes to release around, and nets to release by name.

    Either 'x0 y0 x1 y1' lines in database units, or the router's DRC report, whose
    violations give their boxes and the nets involved."""
    boxes = []
    names = set()
    with open(path) as stream:
        text = stream.read()
    for sources in re.findall(r'srcs:([^\n]*)', text):
        for name in re.findall(r'net:(\S+)', sources):
            if name not in ('VDD', 'VSS'):
                names.add(name)
    if 'violation type' in text or 'bbox' in text:
        found = re.findall(r'bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)', text)
        violations = len(re.findall(r'violation type', text))
        if len(found) != violations:
            raise SystemExit(f'def_wires: {violations} violations but {len(found)} boxes in {path}')
        for values in found:
            boxes.append(tuple(round(float(value) * dbu) for value in values))
    else:
        for line in text.splitlines():
            if line.strip() and not line.startswith('#'):
                boxes.append(tuple(int(value) for value in line.split()[:4]))
    return boxes, names


class BoxGrid:
    """Boxes hashed on a coarse grid, for quick overlap queries."""

    def __init__(self, boxes, margin, pitch):
        self.pitch = pitch
        self.cells = {}
        for x0, y0, x1, y1 in boxes:
            box = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            for gx in range(box[0] // pitch, box[2] // pitch + 1):
                for gy in range(box[1] // pitch, box[3] // pitch + 1):
                    self.cells.setdefault((gx, gy), []).append(box)

    def touches(self, x0, y0, x1, y1):
        for gx in range(x0 // self.pitch, x1 // self.pitch + 1):
            for gy in range(y0 // self.pitch, y1 // self.pitch + 1):
                for bx0, by0, bx1, by1 in self.cells.get((gx, gy), ()):
                    if x0 <= bx1 and bx0 <= x1 and y0 <= by1 and by0 <= y1:
                        return True
        return False


def hold(def_path, lef_path, out_path, release_path=None, margin_um='0'):
    with open(def_path) as stream:
        lines = stream.readlines()
    match = next(re.match(r'UNITS DISTANCE MICRONS (\d+)', line) for line in lines if line.startswith('UNITS'))
    dbu = int(match.group(1))
    lef_widths = read_lef_widths(lef_path)
    widths = {layer: round(width * dbu) for layer, width in lef_widths.items()}
    rules = read_rules(lines, dbu)
    vias = via_definitions(lines, lef_path)
    grid = None
    release_names = set()
    if release_path:
        # Each report may name its own margin as PATH@MICRONS; the others take margin_um
        boxes = []
        for entry in release_path.split(','):
            path, _, own_margin = entry.partition('@')
            margin = round(float(own_margin or margin_um) * dbu)
            found_boxes, found_names = read_boxes(path, dbu)
            boxes.extend((x0 - margin, y0 - margin, x1 + margin, y1 + margin)
                         for x0, y0, x1, y1 in found_boxes)
            release_names |= found_names
        grid = BoxGrid(boxes, 0, 5 * dbu)
    start, end = sections(lines, 'NETS')
    held = released = 0
    with open(out_path, 'w') as out:
        out.write('# Generated by flow/common/def_wires.py hold from ' + def_path + '\n')
        for first, last in entries(lines, start, end):
            text = ''.join(lines[first:last + 1])
            name = def_name(text.split()[1])
            shapes = decode(text, widths, rules, vias, set(widths))
            if not shapes:
                continue
            # A net with a non-default rule (the clock tree's upper nets) is released only when
            # a violation names it: released because its wire touched a violation's box, the
            # clock trunk clknet_1_0_0_clk was rerouted with double spacing through a crowded
            # window and took 25 of the next pass's 36 violations (part-closure-4).
            touched = grid and 'NONDEFAULTRULE' not in text and \
                any(grid.touches(*shape_box(shape)) for shape in shapes)
            if name in release_names or touched:
                out.write('release_net ' + tcl_word(name) + '\n')
                released += 1
                continue
            held += 1
            words = []
            for shape in shapes:
                words.append('{' + ' '.join(str(value) for value in shape) + '}')
            out.write('hold_shapes ' + tcl_word(name) + ' {' + ' '.join(words) + '}\n')
    print(f'def_wires: {held} routed nets held and {released} released, written to {out_path}')


def splice(patched_path, routed_path, names_path, out_path):
    with open(routed_path) as stream:
        routed_lines = stream.readlines()
    start, end = sections(routed_lines, 'NETS')
    routed = {}
    for first, last in entries(routed_lines, start, end):
        text = ''.join(routed_lines[first:last + 1])
        if re.search(r'\+ (ROUTED|FIXED|COVER) ', text):
            routed[def_name(text.split()[1])] = text
    with open(names_path) as stream:
        wanted = [line.strip() for line in stream if line.strip()]
    wanted_set = set(wanted)
    missing = [name for name in wanted if name not in routed]
    if missing:
        raise SystemExit(f'def_wires: {len(missing)} nets have no routing in {routed_path}, first {missing[0]}')
    with open(patched_path) as stream:
        lines = stream.readlines()
    start, end = sections(lines, 'NETS')
    replaced = set()
    output = lines[:start + 1]
    position = start + 1
    for first, last in entries(lines, start, end):
        output.extend(lines[position:first])
        text = ''.join(lines[first:last + 1])
        name = def_name(text.split()[1])
        if name in wanted_set:
            output.append(routed[name])
            replaced.add(name)
        else:
            output.extend(lines[first:last + 1])
        position = last + 1
    output.extend(lines[position:])
    if len(replaced) != len(wanted):
        raise SystemExit(f'def_wires: {len(wanted) - len(replaced)} routed nets not found in {patched_path}')
    with open(out_path, 'w') as out:
        out.writelines(output)
    print(f'def_wires: {len(replaced)} routed nets spliced into {out_path}')


if __name__ == '__main__':
    if len(sys.argv) in (5, 7) and sys.argv[1] == 'hold':
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'splice':
        splice(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == 'encode':
        encode(*sys.argv[2:])
    else:
        raise SystemExit('usage: def_wires.py hold DEF TECH_LEF OUT.tcl [BOXES[,BOXES...] MARGIN_UM] | splice PATCHED ROUTED NAMES OUT | encode DEF NAMES[,NAMES...] OUT.tcl')
