# =============================================================================
# bump_sources.py  Supply feed points of the top's bump map
# =============================================================================

# openroad -python -exit -no_init scripts/bump_sources.py LAYOUT OUTPUT [LEF ...]
# LAYOUT is the top's .odb, or a .def read over the ASAP7 technology LEF and
# the LEFs named after OUTPUT.

import os
import sys

import odb

# =============================================================================
# Bump map
# =============================================================================

PITCH_UM = 50.0
PAD_UM = 22.0
POINT_OFFSETS_UM = (-8.0, 0.0, 8.0)
LAYER = "M9"
MIN_STRAPS = 2

TECH_LEF = "lef/asap7_tech_1x_201209.lef"


class BumpError(Exception):
    pass


def grid_size(width, height):
    """Columns and rows of the largest centred grid whose pads lie inside the die."""
    columns = int((width - PAD_UM) // PITCH_UM) + 1
    rows = int((height - PAD_UM) // PITCH_UM) + 1
    if columns < 2 or rows < 2:
        raise BumpError(f"die {width:.3f} x {height:.3f} um holds a bump grid of {columns} x {rows}")
    return columns, rows


def bump_sites(width, height):
    """(net, x, y) of every bump, with the die's lower-left corner at the origin."""
    columns, rows = grid_size(width, height)
    sites = []
    for column in range(columns):
        for row in range(rows):
            x = width / 2.0 + PITCH_UM * (column - (columns - 1) / 2.0)
            y = height / 2.0 + PITCH_UM * (row - (rows - 1) / 2.0)
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            sites.append((net, x, y))
    return sites


# =============================================================================
# Layout
# =============================================================================

def read_layout(path, extra_lefs):
    if not os.path.isfile(path):
        raise BumpError(f"{path}: no such layout file")
    database = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(database, path)
    elif path.endswith(".def"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
        for lef in [os.path.join(platform, TECH_LEF)] + list(extra_lefs):
            if not os.path.isfile(lef):
                raise BumpError(f"{lef}: no such LEF file")
            odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        raise BumpError(f"{path}: expected an .odb or a .def file")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise BumpError(f"{path}: holds no design")
    return chip.getBlock()


def straps(block, net_name):
    """Centre line and extent of each strap of a supply net on the bump layer."""
    net = block.findNet(net_name)
    if net is None:
        raise BumpError(f"no supply net {net_name}")
    scale = float(block.getDbUnitsPerMicron())
    found = []
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != LAYER:
                continue
            x0, y0 = shape.xMin() / scale, shape.yMin() / scale
            x1, y1 = shape.xMax() / scale, shape.yMax() / scale
            if y1 - y0 >= x1 - x0:
                found.append(("vertical", (x0 + x1) / 2.0, y0, y1))
            else:
                found.append(("horizontal", (y0 + y1) / 2.0, x0, x1))
    if not found:
        raise BumpError(f"net {net_name} has no straps on {LAYER}")
    return found


def feed_points(block):
    scale = float(block.getDbUnitsPerMicron())
    die = block.getDieArea()
    width = (die.xMax() - die.xMin()) / scale
    height = (die.yMax() - die.yMin()) / scale
    half = PAD_UM / 2.0

    strap_sets = {net: straps(block, net) for net in ("VDD", "VSS")}
    points = {"VDD": [], "VSS": []}
    for net, x, y in bump_sites(width, height):
        if x - half < 0 or y - half < 0 or x + half > width or y + half > height:
            raise BumpError(f"{net} bump at ({x:.3f}, {y:.3f}) lies outside the die {width:.3f} x {height:.3f}")
        covered = 0
        for direction, centre, low, high in strap_sets[net]:
            if direction == "vertical" and abs(centre - x) <= half:
                spots = [(centre, y + offset) for offset in POINT_OFFSETS_UM]
            elif direction == "horizontal" and abs(centre - y) <= half:
                spots = [(x + offset, centre) for offset in POINT_OFFSETS_UM]
            else:
                continue
            along = 1 if direction == "vertical" else 0
            spots = [spot for spot in spots if low <= spot[along] <= high]
            if spots:
                covered += 1
                points[net].extend(spots)
        if covered < MIN_STRAPS:
            raise BumpError(f"{net} bump at ({x:.3f}, {y:.3f}) covers {covered} {LAYER} straps of its net, "
                            f"at least {MIN_STRAPS} are needed")
    return width, height, points


# =============================================================================
# Output
# =============================================================================

def write_sources(path, layout, width, height, points):
    lines = [
        "# " + "=" * 77,
        f"# {os.path.basename(path)}  Supply feed points of the bump map",
        "# " + "=" * 77,
        "",
        "# Generated by scripts/bump_sources.py from the power grid of the top level",
        f"# ({os.path.basename(layout)}, die {width:.3f} x {height:.3f} um). Do not edit.",
        "",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        entries = ",\n  ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [\n  {entries},\n]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main(argv):
    if len(argv) < 3:
        print("usage: bump_sources.py LAYOUT OUTPUT [LEF ...]", file=sys.stderr)
        return 2
    layout, output = argv[1], argv[2]
    try:
        block = read_layout(layout, argv[3:])
        width, height, points = feed_points(block)
    except BumpError as error:
        print(f"FAIL  {error}")
        return 1
    write_sources(output, layout, width, height, points)
    columns, rows = grid_size(width, height)
    print(f"bump grid {columns} x {rows} on a die of {width:.3f} x {height:.3f} um")
    for net in ("VDD", "VSS"):
        print(f"{net}  {len(points[net])} feed points")
    print(f"PASS  feed points written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
