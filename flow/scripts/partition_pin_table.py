#!/usr/bin/env python3
import argparse
import sys
import textwrap
from decimal import Decimal, InvalidOperation

EDGES = ("north", "east", "south", "west")
MIRRORED = {"north": "north", "east": "west", "south": "south", "west": "east"}
SUPPLY_USES = ("POWER", "GROUND")
PIN_IGNORED = ("PORT", "END", "CLASS", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
               "GROUNDSENSITIVITY", "PROPERTY")


def fail(message):
    sys.exit(f"partition_pin_table: {message}")


def read_abstract(path):
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]

            # outside a pin
            if pin is None:
                if keyword == "MACRO":
                    if macro is not None:
                        fail(f"{where}: second macro {words[1]}, expected one")
                    macro = words[1]
                elif keyword == "SIZE" and macro is not None:
                    try:
                        size = (Decimal(words[1]), Decimal(words[3]))
                    except (IndexError, InvalidOperation):
                        fail(f"{where}: unreadable SIZE")
                elif keyword == "PIN":
                    if macro is None or len(words) != 2:
                        fail(f"{where}: unreadable PIN line")
                    pin = {"name": words[1], "line": number, "direction": "INPUT", "use": "SIGNAL", "shapes": []}
                    layer = None
                continue

            # pin body
            if keyword == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    fail(f"{where}: END {words[1]} inside pin {pin['name']}")
                pins.append(pin)
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                try:
                    x0, y0, x1, y1 = (Decimal(word) for word in words[1:5])
                except (ValueError, InvalidOperation):
                    fail(f"{where}: unreadable RECT of pin {pin['name']}")
                if layer is None:
                    fail(f"{where}: RECT of pin {pin['name']} before any LAYER")
                pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif keyword in ("PIN", "MACRO"):
                fail(f"{where}: pin {pin['name']} is not closed")
            elif keyword not in PIN_IGNORED and not keyword.startswith("ANTENNA"):
                fail(f"{where}: pin {pin['name']} has {keyword}, which is not read")

    if pin is not None:
        fail(f"{path}: pin {pin['name']} is not closed")
    if macro is None or size is None:
        fail(f"{path}: no MACRO with a SIZE")
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    return macro, size, pins


def place_pin(pin, width, height):
    # A signal pin must be one rectangle on the outline, since its position along the edge is its order.
    if len(pin["shapes"]) != 1:
        fail(f"pin {pin['name']} (line {pin['line']}) has {len(pin['shapes'])} shapes, expected one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    touching = [edge for edge, touches in zip(EDGES, (y1 >= height, x1 >= width, y0 <= 0, x0 <= 0)) if touches]
    if len(touching) != 1:
        fail(f"pin {pin['name']} (line {pin['line']}) touches {len(touching)} edges, expected one")
    edge = touching[0]
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    along = y if edge in ("east", "west") else x
    return {"name": pin["name"], "direction": pin["direction"].lower(), "layer": layer, "edge": edge,
            "x": x, "y": y, "along": along}


def microns(value):
    exact = value == value.quantize(Decimal("0.001"))
    return f"{value:.3f}" if exact else f"{value:.4f}"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin order table of the partition from its LEF abstract")
    parser.add_argument("lef")
    parser.add_argument("rst")
    arguments = parser.parse_args()

    macro, (width, height), pins = read_abstract(arguments.lef)
    supplies = [pin["name"] for pin in pins if pin["use"] in SUPPLY_USES]
    signals = [place_pin(pin, width, height) for pin in pins if pin["use"] not in SUPPLY_USES]
    if not signals:
        fail(f"{arguments.lef}: macro {macro} has no signal pins")

    by_edge = {}
    for edge in EDGES:
        on_edge = [pin for pin in signals if pin["edge"] == edge]
        by_edge[edge] = sorted(on_edge, key=lambda pin: (pin["along"], pin["name"]))
    used = [edge for edge in EDGES if by_edge[edge]]
    if len(used) == 1:
        counts = f"all on the {used[0]} edge"
    else:
        counts = ", ".join(f"{len(by_edge[edge])} on the {edge} edge" for edge in used)

    # document
    title = f"Pin order of {macro}"
    outline = (f"The partition ({macro}) is {microns(width)} um wide and {microns(height)} um high. It has"
               f" {len(signals)} signal pins, {counts}.")
    if supplies:
        outline += f" The supply pins ({', '.join(sorted(supplies))}) are not listed."
    placement = ("Every position is the centre of the pin's shape in micrometres from the partition's origin as drawn"
                 " (R0). u_part_nw and u_part_sw are placed in R0, u_part_ne and u_part_se in MY. MY mirrors the"
                 f" partition about its vertical axis, so a pin at x in R0 is at {microns(width)} - x in MY, and the"
                 " east and west edges change places.")
    if any(edge in used for edge in ("east", "west")):
        placement += " Pins on the east and west edges are listed from south to north in both orientations."
    if any(edge in used for edge in ("north", "south")):
        placement += (" Pins on the north and south edges are listed from west to east in R0, which is east to west"
                      " in MY.")
    text = [".. Generated by make partition-pin-table (flow/scripts/partition_pin_table.py) from the partition's"
            " LEF abstract.",
            "", title, "=" * len(title), ""]
    text += textwrap.wrap(outline, 120) + [""] + textwrap.wrap(placement, 120)
    header = ("Order", "Pin", "Direction", "Layer", "x (um)", "y (um)", "x in MY (um)")
    for edge in used:
        heading = f"{edge.capitalize()} edge ({MIRRORED[edge]} in MY)"
        rows = [(str(order), pin["name"], pin["direction"], pin["layer"], microns(pin["x"]), microns(pin["y"]),
                 microns(width - pin["x"])) for order, pin in enumerate(by_edge[edge], 1)]
        text += ["", heading, "-" * len(heading), ""] + simple_table(header, rows)

    with open(arguments.rst, "w") as rst:
        rst.write("\n".join(text) + "\n")
    print(f"partition_pin_table: {len(signals)} signal pins of {macro} written to {arguments.rst}")


if __name__ == "__main__":
    main()
