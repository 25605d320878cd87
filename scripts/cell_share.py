#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

# Fill, decap and tap cells carry no logic and are left out of every count. Macros (SRAMs, tiles)
# are no standard cells.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
NETLIST_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s+(\S+)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"CELL SHARE FAILED: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_sizes(lefs):
    """Area in um2 of every macro and site that the LEFs define."""
    sizes = {}
    for lef in lefs:
        name = None
        for line in read_text(lef).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_def(path):
    """Masters of the components, and the rows as (site, site count)."""
    masters = []
    rows = []
    declared = None
    inside = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "ROW":
            match = re.match(r"ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY (\d+)", line.strip())
            if not match:
                fail(f"{path}:{number}: row not understood: {line.strip()}")
            rows.append((match.group(1), int(match.group(2)) * int(match.group(3))))
        elif words[0] == "COMPONENTS":
            declared = int(words[1])
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            inside = False
        elif inside and words[0] == "-":
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}:{number}: component not understood: {line.strip()}")
            masters.append(match.group(2))
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if declared != len(masters):
        fail(f"{path} declares {declared} components and lists {len(masters)}")
    return masters, rows


def read_netlist(path):
    masters = []
    for line in read_text(path).splitlines():
        match = NETLIST_CELL.match(line)
        if match:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a placed or routed DEF, or a netlist (.v)")
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, default=25.0, help="SLVT share in percent")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the utilization")
    args = parser.parse_args()

    if args.layout.endswith(".def"):
        masters, rows = read_def(args.layout)
    else:
        masters, rows = read_netlist(args.layout), []

    counted = [master for master in masters if STANDARD_CELL.match(master) and not PHYSICAL_ONLY.match(master)]
    if not counted:
        fail(f"no standard cells found in {args.layout}")
    flavours = {vt: sum(1 for master in counted if master.endswith("_ASAP7_75t_" + vt)) for vt in ("L", "R", "SL")}
    share = 100.0 * flavours["SL"] / len(counted)
    left_out = sum(1 for master in masters if PHYSICAL_ONLY.match(master))
    print(f"{args.level}: {len(counted)} standard cells ({left_out} fill, decap and tap cells left out), "
          f"LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")

    # Utilization counts the standard cells above, tie cells too, against the area of the rows.
    if rows and args.lef:
        sizes = lef_sizes(args.lef)
        missing = sorted({name for name in counted + [site for site, _ in rows] if name not in sizes})
        if missing:
            fail(f"no LEF size for {', '.join(missing[:5])}")
        row_area = sum(sizes[site] * count for site, count in rows)
        area = sum(sizes[master] for master in counted)
        print(f"{args.level}: cell area {area:.1f} um2 of {row_area:.1f} um2 of rows, utilization {100.0 * area / row_area:.1f}%")

    print(f"{args.level}: SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        fail(f"{args.level} SLVT share {share:.1f}% is over {args.limit:.0f}%")
    print("CELL SHARE PASSED")


if __name__ == "__main__":
    main()
