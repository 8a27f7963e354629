import argparse
import fnmatch
import os
import subprocess
import sys

# file pattern, corner or mode, contents
ENTRIES = [
    ("taveta_irc.gds", "-", "layout, SRAMs as empty cells"),
    ("taveta_irc.lef", "-", "abstract: pins, supply pins, obstructions"),
    ("taveta_irc.v", "-", "scan-stitched final netlist"),
    ("taveta_irc_ss.lib", "SS, func", "timing model, SS 0.63 V 100 C"),
    ("taveta_irc_ff.lib", "FF, func", "timing model, FF"),
    ("taveta_irc_ss.spef", "SS", "parasitics of the routed block"),
    ("taveta_irc_ff.spef", "FF", "parasitics of the routed block"),
    ("taveta_irc_func.sdc", "func", "constraints, 1.0 GHz, scan_en low"),
    ("taveta_irc_shift.sdc", "shift", "constraints, 100 MHz, scan_en timed as an input"),
    ("taveta_irc_scan_chains.txt", "shift", "scan chains traced in the final database"),
    ("taveta_irc_pins.rst", "-", "pin table: edges, layers and positions of every pin"),
    ("placement/bit_slices.tcl", "-", "bit-slice placement script"),
    ("placement/common.tcl", "-", "procedures that the placement script sources"),
    ("placement/settings.tcl", "-", "flow settings that the placement script sources"),
    ("placement/slices.txt", "-", "slot file written by the placement script"),
    ("model/tests/*.py", "-", "unit tests of the reference model and their helpers"),
    ("model/*.py", "-", "bit-exact reference model and case generator"),
]


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+", help="the files that the folder must hold")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD")
        described = git("describe", "--always", "--dirty")
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    except (subprocess.CalledProcessError, FileNotFoundError) as error:
        print(f"manifest: no commit: {error}", file=sys.stderr)
        return 1

    files = sorted(os.path.relpath(path, args.dir) for path in args.files)
    present = sorted(os.path.relpath(os.path.join(root, name), args.dir)
                     for root, _, names in os.walk(args.dir) for name in names if name != "MANIFEST.txt")
    stale = sorted(set(present) - set(files))
    if stale:
        print(f"manifest: {len(stale)} files are left from an earlier hand-off, remove them: {' '.join(stale[:5])}",
              file=sys.stderr)
        return 1
    rows = []
    for name in files:
        match = [entry for entry in ENTRIES if fnmatch.fnmatch(name, entry[0])]
        if not match:
            print(f"manifest: {name} is no hand-off file", file=sys.stderr)
            return 1
        rows.append((name, match[0][1], match[0][2]))
    for pattern, _, _ in ENTRIES:
        if not any(fnmatch.fnmatch(name, pattern) for name in files):
            print(f"manifest: nothing matches {pattern}", file=sys.stderr)
            return 1

    state = " with local changes" if changed else ""
    width = max(len(row[0]) for row in rows)
    corner = max(len(row[1]) for row in rows)
    lines = [f"# taveta_irc hand-off, built from commit {commit} ({described}){state}"]
    lines += [f"{name.ljust(width)}  {mode.ljust(corner)}  {contents}" for name, mode, contents in rows]
    with open(args.out, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
