#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# The repair tools name their buffers by purpose. A cell whose name tells nothing is placed by what
# it connects to.
REPAIR_NAMES = [
    (re.compile(r"^hold\d"), "hold"),
    (re.compile(r"^rebuffer\d"), "setup rebuffering"),
    (re.compile(r"^split\d"), "setup rebuffering"),
    (re.compile(r"^(wire|max_length)\d"), "long wires"),
    (re.compile(r"^(load_slew|max_cap|fanout)\d"), "slew, load and fan-out"),
    (re.compile(r"^(input|output)\d|^scan_out_\d+_driver$"), "port buffers"),
]
HOLD_SINKS = [("si", "hold, scan inputs"), ("scan_out", "hold, scan outputs"), ("clock", "hold, clock pins"), ("d", "hold, flop data"),
              ("macro", "hold, tile and SRAM pins"), ("port", "hold, output ports"), ("se", "hold, scan enables"),
              ("reset", "hold, async set and reset"), ("enable", "hold, clock gate enables"), ("logic", "hold, logic")]
STAGES = ["synthesis", "floorplan", "placement", "clock", "route", "ECO"]
FLAVOURS = ["L", "R", "SL", "-"]


def fail(message):
    print(f"SCAN PADDING FAILED: {message}")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in stream]


def def_components(path):
    names = set()
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                return names
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                names.add(match.group(1).replace("\\", ""))
    fail(f"{path} has no complete COMPONENTS section")


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s+(\w+_ASAP7_75t_\w+|jsa_tile|fakeram\w*)\s+\\?(\S+)\s*\($")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                names.add(match.group(2))
    if not names:
        fail(f"no instances read from {path}")
    return names


def read_power(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    power = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {' '.join(header)}")
        for line in stream:
            fields = line.split("\t")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    return power


def flavour(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else "-"


def repair_class(cell):
    sinks = set(cell["sinks"].split(","))
    kind = cell["kind"]
    if kind == "flop":
        return "flops", "flops"
    if kind == "clock_gate":
        return "clock gates", "clock gates"
    if kind == "tie":
        return "combinational logic", "tie cells"
    if kind in ("buffer", "inverter") and "clock" in sinks:
        return "clock network", "clock buffers and inverters"
    if cell["instance"].startswith("remap"):
        return "combinational logic", "gates remapped by repair"
    if kind == "logic":
        if cell["stage"] == "synthesis":
            return "combinational logic", "gates of synthesis"
        return "combinational logic", "gates added by the layout"
    for pattern, label in REPAIR_NAMES:
        if pattern.match(cell["instance"]):
            if label == "hold":
                for sink, hold_label in HOLD_SINKS:
                    if sink in sinks:
                        return "functional hold", hold_label
                return "functional hold", "hold, no load"
            if label == "port buffers":
                return "port buffers", "inputs" if cell["instance"].startswith("input") else "outputs"
            return "setup and design repair", label
    if cell["stage"] == "synthesis":
        return "combinational logic", f"{kind}s of synthesis"
    if cell["input_port"] == "1":
        return "port buffers", "inputs"
    if cell["output_port"] == "1":
        return "port buffers", "outputs"
    return "setup and design repair", f"other {kind}s"


class Table:
    def __init__(self):
        self.rows = collections.OrderedDict()

    def add(self, key, cell):
        row = self.rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        row[1] += cell["area"]
        for index, value in enumerate(cell["power"]):
            row[2 + index] += value

    def write(self, stream, title, heading, sort=False, kinds=False):
        keys = sorted(self.rows, key=lambda key: -self.rows[key][5]) if sort else list(self.rows)
        total = [sum(self.rows[key][index] for key in keys) for index in range(6)]
        print(f"\n{title}", file=stream)
        columns = f"{heading:<44} {'cells':>7} {'um2':>9} {'uW':>9}"
        if kinds:
            columns += f" {'internal':>9} {'switching':>9} {'leakage':>9}"
        print(columns, file=stream)
        for key, row in [(key, self.rows[key]) for key in keys] + [("total", total)]:
            label = key if isinstance(key, str) else ", ".join(key)
            line = f"{label:<44} {row[0]:>7} {row[1]:>9.2f} {row[5] * 1e6:>9.1f}"
            if kinds:
                line += f" {row[2] * 1e6:>9.1f} {row[3] * 1e6:>9.1f} {row[4] * 1e6:>9.2f}"
            print(line, file=stream)


def main():
    parser = argparse.ArgumentParser(description="scan padding, repair buffers and own cells of the top")
    parser.add_argument("padding_dir", help="folder of the walk script's cells.tsv, walks.tsv and physical.tsv")
    parser.add_argument("--power", help="per-instance power of the top, TSV; without it every power is given as 0")
    parser.add_argument("--synth", required=True, help="synthesis netlist of the top")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage DEF, earliest first; a cell belongs to the first stage whose DEF holds it")
    args = parser.parse_args()

    cells = read_tsv(os.path.join(args.padding_dir, "cells.tsv"))
    walks = read_tsv(os.path.join(args.padding_dir, "walks.tsv"))
    physical = read_tsv(os.path.join(args.padding_dir, "physical.tsv"))
    power = read_power(args.power) if args.power else {}
    stages = [("synthesis", netlist_instances(args.synth))]
    for entry in args.stage:
        name, _, path = entry.partition("=")
        if name not in STAGES or not path:
            fail(f"stage {entry}: give NAME=DEF with NAME one of {', '.join(STAGES[1:-1])}")
        if not os.path.isfile(path):
            fail(f"{path} not found")
        stages.append((name, def_components(path)))

    # JOIN
    missing = []
    for cell in cells:
        cell["area"] = float(cell["area_um2"])
        cell["power"] = power.get(cell["instance"])
        if cell["power"] is None:
            missing.append(cell["instance"])
            cell["power"] = [0.0] * 4
        cell["stage"] = next((name for name, names in stages if cell["instance"] in names), "ECO")
    if missing and args.power:
        fail(f"{len(missing)} cells without power, first {missing[0]}")
    known = {cell["instance"] for cell in cells}
    extra = [name for name, values in power.items() if name not in known and values[3] > 0]
    if extra:
        fail(f"{len(extra)} powered instances not in the DEF, first {extra[0]}")

    out = sys.stdout
    if not args.power:
        print("power not read: every power figure below is 0", file=out)
    own = [cell for cell in cells if cell["kind"] != "macro"]
    macros = [cell for cell in cells if cell["kind"] == "macro"]
    total_power = sum(values[3] for values in power.values())
    tile_power = sum(cell["power"][3] for cell in macros if cell["master"] == "jsa_tile")
    sram_power = sum(cell["power"][3] for cell in macros if cell["master"] != "jsa_tile")
    print(f"power in the table: {total_power * 1e3:.3f} mW, tiles {tile_power * 1e3:.3f} mW, "
          f"SRAMs {sram_power * 1e3:.3f} mW, own cells {sum(cell['power'][3] for cell in own) * 1e3:.3f} mW", file=out)
    physical_power = sum(values[3] for name, values in power.items() if name not in known)
    print(f"power of fill, tap and decap cells {physical_power * 1e6:.3f} uW", file=out)

    # AREA
    # LEF sizes of every cell but fill, tap, decap and macros. Tie cells are included.
    ties = [cell for cell in own if cell["kind"] == "tie"]
    core = sum(cell["area"] for cell in own if cell["kind"] != "tie")
    tie_area = sum(cell["area"] for cell in ties)
    print(f"own cell area {core + tie_area:.2f} um2 in {len(own)} cells, of it {tie_area:.2f} um2 in {len(ties)} "
          f"tie cells; without ties {core:.2f} um2", file=out)
    for row in physical:
        print(f"not counted: {row['count']:>8} {row['master']:<32} {float(row['area_um2']):>10.2f} um2", file=out)

    # SCAN PADDING
    walked = [cell for cell in own if cell["chain"] != "-"]
    for cell in walked:
        sinks = set(cell["sinks"].split(","))
        cell["sharing"] = "scan only" if sinks <= {"si", "scan_out"} else "shared"
    padded = collections.Counter((walk["chain"], walk["module"]) for walk in walks if walk["cells"] != "0")
    flops = collections.Counter(walk["chain"] for walk in walks)
    print(f"\nscan flops {len(walks)}, padded SI pins {sum(padded.values())}, cells on the walks {len(walked)} "
          f"({sum(cell['sharing'] == 'scan only' for cell in walked)} scan only)", file=out)
    for title, heading, key in [("SCAN PADDING BY CHAIN", "chain, sharing", lambda cell: (cell["chain"], cell["sharing"])),
                                ("SCAN PADDING BY MODULE OF THE RECEIVING FLOP", "module, sharing",
                                 lambda cell: (cell["module"], cell["sharing"])),
                                ("SCAN PADDING BY STAGE", "stage, sharing", lambda cell: (cell["stage"], cell["sharing"])),
                                ("SCAN PADDING BY NAME", "name, sharing",
                                 lambda cell: (re.sub(r"\d+", "N", cell["instance"]), cell["sharing"]))]:
        table = Table()
        ordered = sorted(walked, key=lambda cell: (STAGES.index(cell["stage"]), cell["chain"], cell["sharing"]))
        for cell in ordered:
            table.add(key(cell), cell)
        table.write(out, title, heading, sort="MODULE" in title or "NAME" in title)
    print("\npadded SI pins by chain: " + ", ".join(
        f"{chain} {sum(count for (walk_chain, _), count in padded.items() if walk_chain == chain)} of {flops[chain]}"
        for chain in sorted(flops)), file=out)
    modules = collections.Counter()
    for (_, module), count in padded.items():
        modules[module] += count
    print("padded SI pins by module: " + ", ".join(f"{module} {count}" for module, count in modules.most_common()),
          file=out)

    # OTHER CELLS
    for cell in own:
        if cell["chain"] != "-":
            cell["class"], cell["detail"] = "scan padding", cell["sharing"]
        else:
            cell["class"], cell["detail"] = repair_class(cell)
    repair = [cell for cell in own if cell["class"] in ("functional hold", "setup and design repair", "port buffers",
                                                        "clock network")]
    table = Table()
    for cell in sorted(repair, key=lambda cell: (cell["class"], cell["detail"])):
        table.add((cell["class"], cell["detail"]), cell)
    table.write(out, "OTHER REPAIR AND CLOCK BUFFERS BY CLASS", "class, detail")
    table = Table()
    for cell in sorted(repair, key=lambda cell: (cell["class"], STAGES.index(cell["stage"]))):
        table.add((cell["class"], cell["stage"]), cell)
    table.write(out, "OTHER REPAIR AND CLOCK BUFFERS BY STAGE", "class, stage")

    order = ["clock network", "clock gates", "flops", "combinational logic", "functional hold",
             "setup and design repair", "port buffers", "scan padding"]
    table = Table()
    for cell in sorted(own, key=lambda cell: order.index(cell["class"])):
        table.add(cell["class"], cell)
    table.write(out, "OWN CELLS BY CLASS", "class", kinds=True)
    table = Table()
    for cell in sorted(own, key=lambda cell: (order.index(cell["class"]), cell["detail"])):
        table.add((cell["class"], cell["detail"]), cell)
    table.write(out, "OWN CELLS BY CLASS AND DETAIL", "class, detail", kinds=True)
    table = Table()
    for cell in sorted(own, key=lambda cell: FLAVOURS.index(flavour(cell["master"]))):
        table.add(flavour(cell["master"]), cell)
    table.write(out, "OWN CELLS BY THRESHOLD FLAVOUR", "flavour", kinds=True)
    table = Table()
    for cell in sorted(own, key=lambda cell: STAGES.index(cell["stage"])):
        table.add(cell["stage"], cell)
    table.write(out, "OWN CELLS BY STAGE", "stage", kinds=True)
    print("\nSCAN PADDING DONE", file=out)


if __name__ == "__main__":
    main()
