#!/usr/bin/env python3
# ==============================================================================
# pins_table.py : pin order document from the final DEF
# ==============================================================================

import re
import sys
import textwrap

SCRIPT = "scripts/pins_table.py"


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
# Only the header and the PINS section are read; the file is streamed, since a
# final DEF holds every wire.
def read_def(path):
    design = None
    units = None
    die = None
    declared = None
    section = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                section.extend(words)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs = points[0::2]
                ys = points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
                in_pins = True
        else:
            raise DefError("no END PINS in " + path)
    for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", declared)):
        if value is None:
            raise DefError("no %s statement in %s" % (name, path))
    pins = [parse_pin(statement) for statement in split_statements(section)]
    if len(pins) != declared:
        raise DefError("PINS declares %d pins, %d read" % (declared, len(pins)))
    return design, units, die, pins


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            if statement:
                yield statement
            statement = []
        elif word.endswith(";"):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise DefError("unterminated pin statement: " + " ".join(statement[:6]))


def take_point(words, index):
    if words[index] != "(" or words[index + 3] != ")":
        raise DefError("expected a point at: " + " ".join(words[index:index + 4]))
    return int(words[index + 1]), int(words[index + 2]), index + 4


# Orientation of a pin's shapes about its placement point.
ORIENT = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def parse_pin(words):
    if words[0] != "-":
        raise DefError("pin statement does not start with '-': " + " ".join(words[:4]))
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL",
           "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise DefError("%s: unexpected word %s" % (pin["name"], words[index]))
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            pin["net"] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = take_point(words, index)
            x1, y1, index = take_point(words, index)
            port["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError("%s: placed before any shape" % pin["name"])
            x, y, index = take_point(words, index)
            orient = words[index]
            index += 1
            if orient not in ORIENT:
                raise DefError("%s: unknown orientation %s" % (pin["name"], orient))
            port["place"] = (x, y, orient)
        else:
            raise DefError("%s: pin keyword %s is not read by %s" % (pin["name"], keyword, SCRIPT))
    return pin


# Absolute rectangles of every placed shape of a pin.
def rectangles(pin):
    boxes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError("pin %s is not placed" % pin["name"])
        x, y, orient = port["place"]
        turn = ORIENT[orient]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    if not boxes:
        raise DefError("pin %s has no shape" % pin["name"])
    return boxes


# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------
CXL_CHANNELS = {"d2h_req": "D2H Req", "d2h_rsp": "D2H Rsp", "d2h_data": "D2H Data",
                "h2d_req": "H2D Req", "h2d_rsp": "H2D Rsp", "h2d_data": "H2D Data"}

AXI_CHANNELS = (("axi_aw", "AW"), ("axi_ar", "AR"), ("axi_w", "W"), ("axi_b", "B"), ("axi_r", "R"))


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


# The group that a pin's table belongs to, and the interface column.
def classify(name):
    base = name.split("[")[0]
    bit = bit_of(name)
    if base.startswith("axi_"):
        channel = next(label for prefix, label in AXI_CHANNELS if base.startswith(prefix))
        if base in ("axi_wdata", "axi_rdata"):
            return "AXI data, lane %d" % (bit // 64), "AXI " + channel
        if base == "axi_wstrb":
            return "AXI data, lane %d" % (bit // 8), "AXI " + channel
        return "AXI control", "AXI " + channel
    if base[:3] in ("d2h", "h2d"):
        channel = CXL_CHANNELS.get("_".join(base.split("_")[:2]))
        if channel is None:
            raise DefError("port %s belongs to no CXL.cache channel" % name)
        if base in ("d2h_data_data", "h2d_data_data"):
            return "CXL.cache data, lane %d" % (bit // 64), channel
        if base.endswith("_crd_rtn"):
            return "CXL.cache control", channel + " credit"
        return "CXL.cache control", channel
    if base.startswith("apb_"):
        return "APB", "APB"
    if base in ("clk", "pclk"):
        return "Clocks and resets", "clock"
    if base in ("rst_n", "presetn"):
        return "Clocks and resets", "reset"
    if base.startswith("test_scan_en") or base == "test_mode":
        return "Test", "scan control"
    if base.startswith("test_scan"):
        return "Test", "scan chain"
    if base.startswith("test_mbist"):
        return "Test", "memory BIST"
    raise DefError("port %s belongs to no interface known to %s" % (name, SCRIPT))


GROUP_TEXT = {
    "AXI control": "the AXI address, ID, handshake and response pins",
    "CXL.cache control": "the CXL.cache request, response and credit pins",
    "APB": "the APB pins",
    "Clocks and resets": "the clock and reset pins",
    "Test": "the scan, test mode and memory BIST pins",
}


def group_text(group):
    if group in GROUP_TEXT:
        return GROUP_TEXT[group]
    kind, lane = group.split(", ")
    if kind == "AXI data":
        return "the AXI write data, strobe and read data pins of %s" % lane
    return "the H2D and D2H data pins of %s" % lane


# ------------------------------------------------------------------------------
# Edges and supplies
# ------------------------------------------------------------------------------
def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touched = [edge for edge, hit in (("west", x0 == die[0]), ("south", y0 == die[1]),
                                      ("east", x1 == die[2]), ("north", y1 == die[3])) if hit]
    if len(touched) != 1:
        raise DefError("pin shape %s touches %d die edges" % (box, len(touched)))
    return touched[0]


# Shapes of one supply net that touch or overlap are joined into one strap.
def straps(boxes):
    groups = [[box] for box in boxes]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if any(a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]
                       for a in groups[i] for b in groups[j]):
                    groups[i].extend(groups.pop(j))
                    merged = True
                    break
            if merged:
                break
    result = []
    for group in groups:
        result.append((group[0][0], min(b[1] for b in group), min(b[2] for b in group),
                       max(b[3] for b in group), max(b[4] for b in group)))
    return result


# ------------------------------------------------------------------------------
# Writing
# ------------------------------------------------------------------------------
def microns(value, units):
    text = "%.4f" % (value / units)
    return text[:-1] if text.endswith("0") else text


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 76) + [""]


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def runs(pins, key):
    grouped = []
    for pin in pins:
        if grouped and grouped[-1][0] == key(pin):
            grouped[-1][1].append(pin)
        else:
            grouped.append((key(pin), [pin]))
    return grouped


EDGE_AXIS = {"north": ("x", "west to east"), "south": ("x", "west to east"),
             "west": ("y", "south to north"), "east": ("y", "south to north")}


def write_document(design, units, die, pins, out, prefix=""):
    width = die[2] - die[0]
    height = die[3] - die[1]

    signals = []
    supplies = {}
    for pin in pins:
        boxes = rectangles(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.setdefault(pin["net"] or pin["name"], []).extend(boxes)
            continue
        if len(boxes) != 1:
            raise DefError("signal pin %s has %d shapes" % (pin["name"], len(boxes)))
        box = boxes[0]
        edge = edge_of(box, die)
        axis = EDGE_AXIS[edge][0]
        along = (box[1] + box[3]) / 2 - die[0] if axis == "x" else (box[2] + box[4]) / 2 - die[1]
        group, interface = classify(pin["name"])
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            raise DefError("pin %s has no direction" % pin["name"])
        signals.append({"name": pin["name"], "edge": edge, "along": along, "layer": box[0],
                        "size": (box[3] - box[1], box[4] - box[2]), "group": group,
                        "interface": interface, "direction": direction})
    if not signals:
        raise DefError("no signal pins")
    if not supplies:
        raise DefError("no supply pins")

    edges = [edge for edge in ("north", "south", "west", "east") if any(s["edge"] == edge for s in signals)]
    empty = [edge for edge in ("north", "south", "west", "east") if edge not in edges]

    # Each block has its own document; a derivative's names its level in the
    # title, and its make targets carry the derivative's prefix.
    title = "Ishigaki-CAB: Pin Order" if design == "ishigaki_cab" else "Ishigaki-CAB: Pin Order of %s" % design
    lines = [".. Generated by %s from the final DEF (make %spins_doc). Do not edit." % (SCRIPT, prefix), ""]
    lines += heading(title, "=", over=True)
    lines += heading("1. Outline", "=")
    edge_text = ", ".join(edges[:-1]) + " and " + edges[-1] + " edges" if len(edges) > 1 else edges[0] + " edge"
    layers = ", ".join(sorted({box[0] for boxes in supplies.values() for box in boxes}))
    lines += paragraph(
        "The block %s has a die of %s by %s um. It has %s signal pins on its %s, and supply straps of %s on %s.%s"
        % (design, microns(width, units), microns(height, units), "{:,}".format(len(signals)), edge_text,
           " and ".join(sorted(supplies)), layers, " No pin lies on the %s edge." % " or ".join(empty) if empty else ""))
    lines += paragraph(
        "Positions are pin centres in um from the die's lower left corner, taken along the edge: from west to east "
        "on the north and south edges, and from south to north on the west and east edges. In a placement "
        "mirrored about the vertical axis (MY), a position x on the north and south edges becomes %s - x, and the "
        "west edge becomes the east edge." % microns(width, units))
    lines += paragraph(
        "This document is generated from the final DEF of the layout by ``%s`` (``make %spins_doc``), and "
        "``make %scheck_pins`` fails when it no longer matches the layout." % (SCRIPT, prefix, prefix))
    lines += paragraph("The table gives the pins of each edge.")
    summary = []
    for edge in edges:
        on_edge = [s for s in signals if s["edge"] == edge]
        groups = [group for group, _ in runs(sorted(on_edge, key=lambda s: (s["along"], s["name"])),
                                             lambda s: s["group"].split(",")[0])]
        interfaces = ", ".join(dict.fromkeys(group.lower() if group in ("Clocks and resets", "Test") else group
                                             for group in groups))
        summary.append([edge, "{:,}".format(len(on_edge)), ", ".join(sorted({s["layer"] for s in on_edge})),
                        interfaces])
    lines += table(["Edge", "Pins", "Layer", "Interfaces"], summary) + [""]

    section = 2
    for edge in edges:
        on_edge = sorted((s for s in signals if s["edge"] == edge), key=lambda s: (s["along"], s["name"]))
        axis, order = EDGE_AXIS[edge]
        lines += heading("%d. %s Edge" % (section, edge.capitalize()), "=")
        sizes = {s["size"] for s in on_edge}
        size_text = ""
        if len(sizes) == 1:
            (w, h), = sizes
            size_text = " Every pin is a rectangle of %s by %s um." % (microns(w, units), microns(h, units))
        lines += paragraph("The %s pins of the %s edge are listed from %s, numbered from 0 along the edge, "
                           "with %s as their position.%s" % ("{:,}".format(len(on_edge)), edge, order, axis, size_text))
        index = 0
        for group, members in runs(on_edge, lambda s: s["group"]):
            first = microns(members[0]["along"], units)
            last = microns(members[-1]["along"], units)
            lines += paragraph("The table gives %s, %d pins from %s = %s to %s um."
                               % (group_text(group), len(members), axis, first, last))
            rows = []
            for member in members:
                row = [str(index), "``%s``" % member["name"], member["direction"], member["interface"],
                       member["layer"], microns(member["along"], units)]
                if len(sizes) > 1:
                    row.append("%s x %s" % (microns(member["size"][0], units), microns(member["size"][1], units)))
                rows.append(row)
                index += 1
            header = ["Index", "Port", "Dir", "Interface", "Layer", axis + " (um)"]
            if len(sizes) > 1:
                header.append("Size (um)")
            lines += table(header, rows) + [""]
        section += 1

    lines += heading("%d. Supply Pins" % section, "=")
    all_straps = []
    for net, boxes in supplies.items():
        for strap in straps(boxes):
            all_straps.append((net,) + strap)
    upright = all(s[5] - s[3] > s[4] - s[2] for s in all_straps)
    flat = all(s[4] - s[2] > s[5] - s[3] for s in all_straps)
    if not (upright or flat):
        raise DefError("supply straps run in both directions")
    axis = "x" if upright else "y"
    if upright:
        all_straps.sort(key=lambda s: (s[2] + s[4], s[0]))
    else:
        all_straps.sort(key=lambda s: (s[3] + s[5], s[0]))
    spans = {(s[3], s[5]) if upright else (s[2], s[4]) for s in all_straps}
    widths = {(s[4] - s[2]) if upright else (s[5] - s[3]) for s in all_straps}
    counts = " and ".join("%d of %s" % (sum(1 for s in all_straps if s[0] == net), net) for net in sorted(supplies))
    layers = " and ".join(sorted({s[1] for s in all_straps}))
    text = "The supplies are %d straps on %s, %s" % (len(all_straps), layers, counts)
    if len(widths) == 1:
        text += ", each %s um wide" % microns(next(iter(widths)), units)
    if len(spans) == 1:
        (a, b), = spans
        text += ", which run %s from %s = %s to %s um" % ("the full height of the block" if upright else
                                                          "the full width of the block",
                                                          "y" if upright else "x", microns(a, units), microns(b, units))
    lines += paragraph(text + ". The tile connects to them from above. The table lists them in order, with %s as "
                       "the strap's centre." % axis)
    rows = []
    for index, (net, layer, x0, y0, x1, y1) in enumerate(all_straps):
        centre = (x0 + x1) / 2 - die[0] if upright else (y0 + y1) / 2 - die[1]
        row = [str(index), net, layer, microns(centre, units)]
        if len(widths) > 1:
            row.append(microns((x1 - x0) if upright else (y1 - y0), units))
        if len(spans) > 1:
            row.append("%s to %s" % (microns(y0 if upright else x0, units), microns(y1 if upright else x1, units)))
        rows.append(row)
    header = ["Index", "Net", "Layer", axis + " (um)"]
    if len(widths) > 1:
        header.append("Width (um)")
    if len(spans) > 1:
        header.append(("y" if upright else "x") + " span (um)")
    lines += table(header, rows)

    with open(out, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")
    return len(signals), len(all_straps)


def main(argv):
    # The third argument, for a derivative, is the prefix of its make targets.
    if len(argv) not in (3, 4):
        sys.stderr.write("usage: %s FINAL.def OUT.rst [MAKE_PREFIX]\n" % SCRIPT)
        return 2
    try:
        design, units, die, pins = read_def(argv[1])
        prefix = argv[3] if len(argv) == 4 else ""
        signals, strap_count = write_document(design, units, die, pins, argv[2], prefix)
    except (DefError, OSError, ValueError, IndexError, StopIteration) as error:
        sys.stderr.write("pins_table: %s\n" % error)
        return 1
    print("pins_table: %d signal pins and %d supply straps written to %s" % (signals, strap_count, argv[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
