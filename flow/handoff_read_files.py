import argparse
import os
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"readback files: FAIL, {message}")
    sys.exit(1)


def read_manifest(folder):
    path = os.path.join(folder, "MANIFEST.txt")
    if not os.path.isfile(path):
        fail(f"no manifest in {folder}")
    listed = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        listed.append(line.split()[0])
    return listed


def instance_names(netlist):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z]\w*\s+\\?(\S+)\s+\(")
    for line in open(netlist):
        match = pattern.match(line)
        if match:
            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()
    folder = args.dir

    # every listed file is there, and every file there is listed
    listed = read_manifest(folder)
    present = sorted(os.path.relpath(os.path.join(root, name), folder)
                     for root, _, names in os.walk(folder) for name in names if name != "MANIFEST.txt")
    for name in listed:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{name} is listed in the manifest but missing or empty")
    unlisted = sorted(set(present) - set(listed))
    if unlisted:
        fail(f"{len(unlisted)} files are not in the manifest: {' '.join(unlisted[:5])}")
    print(f"readback files: {len(listed)} files in the manifest, all present")

    # GDS against the abstract's outline
    lef = open(os.path.join(folder, "taveta_irc.lef")).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
    if not size:
        fail("the LEF gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    layout = kdb.Layout()
    layout.read(os.path.join(folder, "taveta_irc.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["taveta_irc"]:
        fail(f"the GDS has top cells {tops}, not taveta_irc")
    box = layout.top_cell().dbbox()
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        fail(f"the GDS reaches {box} outside the outline of {width} x {height} um")
    empty = sorted(layout.cell(index).name for index in layout.top_cell().called_cells()
                   if layout.cell(index).is_empty())
    print(f"readback files: GDS top cell taveta_irc within {width:.3f} x {height:.3f} um, "
          f"{len(list(layout.top_cell().called_cells()))} cells, empty: {' '.join(empty) or 'none'}")

    # scan chains and slot file against the netlist
    names = instance_names(os.path.join(folder, "taveta_irc.v"))
    chains = {}
    seen = set()
    for line in open(os.path.join(folder, "taveta_irc_scan_chains.txt")):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "chain":
            chains[int(fields[1])] = {"length": int(fields[5]), "registers": []}
            continue
        chain, position, register = int(fields[0]), int(fields[1]), fields[2]
        if len(fields) != 4 or not fields[3].isdigit():
            fail(f"chain {chain} position {position} gives no inversion count")
        if position != len(chains[chain]["registers"]):
            fail(f"chain {chain} skips to position {position}")
        if register not in names:
            fail(f"chain {chain} names {register}, which the netlist lacks")
        if register in seen:
            fail(f"{register} stands in two chains")
        seen.add(register)
        chains[chain]["registers"].append(register)
    if sorted(chains) != list(range(args.chains)):
        fail(f"expected chains 0 to {args.chains - 1}, found {sorted(chains)}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["registers"]):
            fail(f"chain {chain} gives length {entry['length']} but lists {len(entry['registers'])} registers")
    lengths = [entry["length"] for entry in chains.values()]
    print(f"readback files: {len(chains)} scan chains of {min(lengths)} to {max(lengths)} registers, "
          f"{len(seen)} in all, each in the netlist")

    slots = 0
    for line in open(os.path.join(folder, "placement", "slices.txt")):
        if line.startswith("#") or not line.strip():
            continue
        register = line.split()[0]
        if register not in names:
            fail(f"the slot file names {register}, which the netlist lacks")
        slots += 1
    if slots == 0:
        fail("the slot file lists no register")
    print(f"readback files: {slots} slots, each for a register of the netlist")

    # scripts and model compile
    for root, _, files in os.walk(folder):
        for name in files:
            if name.endswith(".py"):
                path = os.path.join(root, name)
                try:
                    compile(open(path).read(), path, "exec")
                except SyntaxError as error:
                    fail(f"{name} does not compile: {error}")
    print("readback files: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
