import argparse
import re
import sys

# The routes of the touched nets are taken from the routed copy, in which every other net was held
# as special wires, into the rewired layout, whose other nets keep their own wires. Vias that the
# router defined for them join the layout's via list.


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"no {name} section")
    return start, end


def entries(body):
    items = {}
    for item in re.split(r"\n(?=    - )", body.strip("\n")):
        if item.strip():
            items[item.split()[1]] = item
    return items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    touched = {name.replace("[", "\\[").replace("]", "\\]") for name in open(args.nets).read().split()}

    start, end = section(base, "NETS")
    base_nets = entries(base[start.end():end.start()])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets = entries(routed[routed_start.end():routed_end.start()])
    missing = sorted(name for name in touched if name not in base_nets or name not in routed_nets)
    if missing:
        raise ValueError(f"touched nets missing: {' '.join(missing)}")
    def pins(item):
        return [token for token in item.split("+ ROUTED")[0].split() if token != ";"]

    for name in touched:
        if pins(base_nets[name]) != pins(routed_nets[name]):
            raise ValueError(f"net {name} has other pins in the routed copy")
        base_nets[name] = routed_nets[name]

    # vias that the touched routes use and the layout lacks
    via_start, via_end = section(base, "VIAS")
    base_vias = entries(base[via_start.end():via_end.start()])
    routed_via_start, routed_via_end = section(routed, "VIAS")
    routed_vias = entries(routed[routed_via_start.end():routed_via_end.start()])
    used = set()
    for name in touched:
        used.update(routed_nets[name].split())
    added = sorted(name for name in used if name in routed_vias and name not in base_vias)
    for name in added:
        base_vias[name] = routed_vias[name]

    nets_text = "\n".join(base_nets.values()) + "\n"
    vias_text = "\n".join(base_vias.values()) + "\n"
    out = (base[:via_start.start()] + f"VIAS {len(base_vias)} ;\n" + vias_text + base[via_end.start():start.start()]
           + f"NETS {len(base_nets)} ;\n" + nets_text + base[end.start():])
    with open(args.out, "w") as handle:
        handle.write(out)
    print(f"splice: {len(touched)} routed nets taken into the layout, {len(added)} vias added")


try:
    main()
except Exception as error:
    print(f"splice: FAIL {error}")
    sys.exit(1)
sys.exit(0)
