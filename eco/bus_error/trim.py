#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trim.py : cuts the wiring to the pins that the edit took off a net
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HELD_FREE = {"M1", "M2", "M3", "V1", "V2"}

# A cut wire end stands one M2 and M3 pitch off the pin it leaves, which
# clears the 0.031 um end-to-end spacing
CUT_GAP = 45
VIA_NAME = re.compile(r"^VIA(\d)(\d)")


class Statement:
    """One routing statement of a DEF net: a segment, a via or a patch."""

    def __init__(self, text, layer, points, via=None, rect=None):
        self.text = text
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect

    def layers(self):
        if self.via:
            low, high = self.via_layers()
            return {"M%d" % low, "M%d" % high, "V%d" % low}
        return {self.layer}

    def via_layers(self):
        match = VIA_NAME.match(self.via)
        if not match:
            sys.exit("trim: via %s has no layer pair in its name" % self.via)
        return int(match.group(1)), int(match.group(2))

    def metals(self):
        if self.via:
            low, high = self.via_layers()
            return ["M%d" % low, "M%d" % high]
        return [self.layer]

    def on_centreline(self, point):
        """True when point lies on this segment's centreline."""
        if len(self.points) != 2:
            return self.points[0] == point
        (x0, y0), (x1, y1) = self.points
        x, y = point
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and \
            (x0 == x1 == x or y0 == y1 == y)


def parse_statements(routing):
    """Splits '+ ROUTED ... NEW ...' text into statements."""
    body = re.sub(r"^\+ (ROUTED|FIXED|COVER)\s+", "", routing.strip())
    statements = []
    for text in re.split(r"\s+NEW\s+", body):
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        layer = tokens[0]
        index = 1
        points = []
        via = None
        rect = None
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect is not None or (points and tokens[index - 1] == "RECT"):
                    rect = [int(value) for value in values]
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    last = (x, y)
                    points.append(last)
                index = close + 1
            elif token == "RECT":
                rect = []
                index += 1
            elif VIA_NAME.match(token):
                via = token
                index += 1
            else:
                sys.exit("trim: cannot read routing token %s in '%s'" % (token, text))
        statements.append(Statement(text, layer, points, via, rect))
    return statements


def connected(first, second):
    """Statements that touch on a shared metal layer."""
    shared = set(first.metals()) & set(second.metals())
    if not shared or first.rect is not None or second.rect is not None:
        return False
    if first.via and second.via:
        return first.points[0] == second.points[0]
    if first.via or second.via:
        via, other = (first, second) if first.via else (second, first)
        return other.on_centreline(via.points[0])
    return any(first.on_centreline(point) for point in second.points) or \
        any(second.on_centreline(point) for point in first.points)


def patch_touches(patch, statement):
    if patch.layer not in statement.metals() or statement.rect is not None:
        return False
    x, y = patch.points[0]
    x0, y0, x1, y1 = x + patch.rect[0], y + patch.rect[1], x + patch.rect[2], y + patch.rect[3]
    if statement.via:
        px, py = statement.points[0]
        return x0 <= px <= x1 and y0 <= py <= y1
    (sx0, sy0), (sx1, sy1) = statement.points[0], statement.points[-1]
    return max(min(sx0, sx1), x0) <= min(max(sx0, sx1), x1) and \
        max(min(sy0, sy1), y0) <= min(max(sy0, sy1), y1)


def touches(statement, layer, box):
    """True when the statement meets a pin shape on the shape's layer."""
    if layer not in statement.metals() or statement.rect is not None:
        return False
    x0, y0, x1, y1 = box
    if statement.via:
        x, y = statement.points[0]
        return x0 <= x <= x1 and y0 <= y <= y1
    (sx0, sy0), (sx1, sy1) = statement.points[0], statement.points[-1]
    return max(min(sx0, sx1), x0) <= min(max(sx0, sx1), x1) and \
        max(min(sy0, sy1), y0) <= min(max(sy0, sy1), y1)


def shorten(statement, kept_pins, lost_pins):
    """Pulls one end of a straight wire off the lost pins' shapes.

    The spare flops' M2 pins are long bars, and a tie wire from one bar to
    the next touches both. Where the lost pins lie over one end only, that
    end moves to CUT_GAP beyond them. Returns True when it moved.
    """
    if statement.via or statement.rect is not None or len(statement.points) != 2:
        return False
    (x0, y0), (x1, y1) = statement.points
    axis = 0 if y0 == y1 else 1
    low, high = sorted((statement.points[0][axis], statement.points[1][axis]))
    lost = [box for shapes in lost_pins.values() for layer, box in shapes
            if layer == statement.layer and touches(statement, layer, box)]
    kept = [box for shapes in kept_pins.values() for layer, box in shapes
            if layer == statement.layer and touches(statement, layer, box)]
    lost_low = min(box[axis] for box in lost)
    lost_high = max(box[axis + 2] for box in lost)
    if lost_low <= low and lost_high < high:
        low = lost_high + CUT_GAP
    elif lost_high >= high and lost_low > low:
        high = lost_low - CUT_GAP
    else:
        return False
    if low >= high or any(box[axis + 2] < low or box[axis] > high for box in kept):
        return False
    fixed = y0 if axis == 0 else x0
    extension = re.findall(r"\(\s*\S+\s+\S+\s+(\S+)\s*\)", statement.text)
    ends = [(low, fixed), (high, fixed)] if axis == 0 else [(fixed, low), (fixed, high)]
    statement.points = ends
    suffix = " %s" % extension[0] if len(extension) == 2 else ""
    statement.text = "%s ( %d %d%s ) ( %d %d%s )" % (statement.layer, ends[0][0], ends[0][1], suffix,
                                                   ends[1][0], ends[1][1], suffix)
    return True


def trim(statements, kept_pins, lost_pins):
    """Indexes of the statements that lead only to lost pins."""
    wires = [i for i, s in enumerate(statements) if s.rect is None]
    patches = [i for i, s in enumerate(statements) if s.rect is not None]
    links = {i: set() for i in wires}
    for a in wires:
        for b in wires:
            if a < b and connected(statements[a], statements[b]):
                links[a].add(b)
                links[b].add(a)

    # Pins that each statement touches, on the pin's own layers: cell pins
    # are on M1, and the scan flops' pins also on M2
    pins_of = {}
    for i in wires:
        touched = {name for name, shapes in {**kept_pins, **lost_pins}.items()
                   if any(touches(statements[i], layer, box) for layer, box in shapes)}
        if touched & set(kept_pins) and touched & set(lost_pins) and \
                shorten(statements[i], kept_pins, lost_pins):
            print("trim: wire end pulled off %s: %s" % (
                ", ".join(sorted(touched & set(lost_pins))), statements[i].text))
            touched = {name for name, shapes in {**kept_pins, **lost_pins}.items()
                       if any(touches(statements[i], layer, box) for layer, box in shapes)}
        if touched & set(kept_pins) and touched & set(lost_pins):
            sys.exit("trim: '%s' touches kept and lost pins: %s" % (statements[i].text, ", ".join(sorted(touched))))
        if touched:
            pins_of[i] = touched

    # Each statement on a lost pin goes, as long as the kept pins stay
    # joined without it. What is then cut off from the kept pins goes too,
    # and stubs on the kept wiring stay.
    terminals = {i for i, pins in pins_of.items() if pins & set(kept_pins)}

    def piece(start, alive):
        found = set()
        stack = [start]
        while stack:
            i = stack.pop()
            if i not in found:
                found.add(i)
                stack.extend(j for j in links[i] if j in alive and j not in found)
        return found

    def joined(alive):
        members = terminals & alive
        if not members:
            return True
        return members <= piece(next(iter(members)), alive)

    alive = set(wires)
    if not joined(alive):
        sys.exit("trim: the kept pins are not joined before the cut")
    for i in wires:
        if pins_of.get(i, set()) & set(lost_pins):
            if i in terminals:
                sys.exit("trim: '%s' serves kept and lost pins" % statements[i].text)
            alive.discard(i)
            if not joined(alive):
                sys.exit("trim: the kept pins are joined through lost pin %s" % ", ".join(sorted(pins_of[i])))
    if terminals:
        alive = piece(next(iter(terminals)), alive)

    # The wire that led to a cut branch now ends nowhere: its loose ends go,
    # back to the first statement that still joins kept pins, and so does a
    # via with nothing left on one of its layers
    def held_side(i, metal):
        point = statements[i].points[0]
        for j in links[i] & alive:
            other = statements[j]
            if metal in other.metals() and (other.points[0] == point if other.via else other.on_centreline(point)):
                return True
        return any(layer == metal and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                   for shapes in kept_pins.values() for layer, box in shapes)

    loose = True
    while loose:
        loose = False
        for i in list(alive):
            statement = statements[i]
            if statement.via:
                if not all(held_side(i, metal) for metal in statement.metals()):
                    alive.discard(i)
                    loose = True
            elif i not in terminals and len(links[i] & alive) <= 1 and links[i] - alive:
                alive.discard(i)
                loose = True
    removed = set(wires) - alive

    for i in patches:
        if not any(patch_touches(statements[i], statements[j]) for j in wires if j not in removed):
            removed.add(i)

    # Nothing left may touch a lost pin, every kept pin must still be
    # reached, and the kept wiring must be one piece
    for i in wires:
        if i not in removed and pins_of.get(i, set()) & set(lost_pins):
            sys.exit("trim: '%s' is kept but touches %s" % (
                statements[i].text, ", ".join(sorted(pins_of[i] & set(lost_pins)))))
    reached = set()
    for i in wires:
        if i not in removed:
            reached |= pins_of.get(i, set())
    missing = sorted(set(kept_pins) - reached)
    if missing and len(kept_pins) > 1:
        sys.exit("trim: no via found on %s" % ", ".join(missing))
    left = [i for i in wires if i not in removed]
    if left:
        piece = set()
        stack = [left[0]]
        while stack:
            i = stack.pop()
            if i not in piece:
                piece.add(i)
                stack.extend(j for j in links[i] if j not in removed)
        if len(piece) != len(left):
            sys.exit("trim: the wiring left would be in more than one piece")
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit_def")
    parser.add_argument("pins")
    parser.add_argument("out_def")
    parser.add_argument("report")
    parser.add_argument("patches")
    args = parser.parse_args()

    # net -> ({kept pin: [(layer, box)]}, {lost pin: [(layer, box)]})
    nets = {}
    with open(args.pins) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            net, state, pin, layer, *box = line.split()
            nets.setdefault(net, ({}, {}))
            target = nets[net][0] if state == "kept" else nets[net][1]
            if layer.startswith("M"):
                target.setdefault(pin, []).append((layer, [int(value) for value in box]))

    with open(args.edit_def) as handle:
        text = handle.read()

    report = []
    for net, (kept_pins, lost_pins) in sorted(nets.items()):
        entry = re.search(r"^\s*- %s (.*?);\s*$" % re.escape(net), text, re.S | re.M)
        if not entry:
            sys.exit("trim: net %s is not in the DEF" % net)
        routing = re.search(r"\+ (ROUTED|FIXED|COVER)\b.*?(?=\n\s*\+ |\s*;\s*$)", entry.group(0), re.S)
        if not routing:
            report.append("%-34s no routing" % net)
            continue
        statements = parse_statements(routing.group(0))
        removed = trim(statements, kept_pins, lost_pins)
        layers = set()
        for i in removed:
            layers |= statements[i].layers()
        opened = sorted(layers - HELD_FREE)
        if opened:
            sys.exit("trim: cutting %s to %s would change %s" % (net, ", ".join(lost_pins), ", ".join(opened)))
        kept = [s.text for i, s in enumerate(statements) if i not in removed]
        if not kept and len(kept_pins) > 1:
            sys.exit("trim: nothing of %s is left" % net)
        new_routing = "+ %s " % routing.group(1) + "\n      NEW ".join(kept) if kept else ""
        start = entry.start() + routing.start()
        end = entry.start() + routing.end()
        text = text[:start] + new_routing + text[end:]
        report.append("%-34s %3d of %3d statements cut, on %s, to %s" % (
            net, len(removed), len(statements), ",".join(sorted(layers)) or "-", " ".join(sorted(lost_pins))))

    with open(args.out_def, "w") as handle:
        handle.write(text)

    # The router's patches of every net, which the scratch session holds
    # with the wires
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    with open(args.patches, "w") as handle:
        handle.write("# Generated by eco/bus_error/trim.py: net, layer, box in DEF units\n")
        for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
            for patch in re.finditer(r"(M\d) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)",
                                     entry.group(2)):
                layer, x, y, x0, y0, x1, y1 = patch.groups()
                x, y = int(x), int(y)
                name = entry.group(1).replace("\\", "")
                handle.write("%s %s %d %d %d %d\n" % (name, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
