import gzip
import re
from dataclasses import dataclass


@dataclass
class Master:
    kind: str
    width: float
    height: float


@dataclass
class Component:
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Layout:
    path: str
    die: tuple
    core: tuple
    components: dict


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# class and size in um of every macro, and the size of every site
def read_lef_masters(paths):
    masters = {}
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\s*$", text, re.M | re.S):
            body = match.group(3)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size is None:
                raise ValueError(f"{path}: {match.group(1)} {match.group(2)} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if match.group(1) == "SITE":
                sites[match.group(2)] = (width, height)
                continue
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[match.group(2)] = Master(" ".join(kind.group(1).split()) if kind else "", width, height)
    if not masters:
        raise ValueError("no MACRO in the LEF files")
    return masters, sites


def plain(name):
    return name.replace("\\", "")


# die, core and components in um; the core is the rows' bounding box, as in the database
def read_def(path, sites):
    with open_text(path) as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if die is None:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) / scale for value in die.groups())

    # core as the bounding box of the rows
    row_pattern = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", re.M)
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in row_pattern.findall(text):
        if site not in sites:
            raise ValueError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        count_x, count_y = int(count_x), int(count_y)
        step_x = int(step_x) / scale if step_x else width
        step_y = int(step_y) / scale if step_y else height
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not boxes:
        raise ValueError(f"{path}: no ROW")
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    statements = [part.strip() for part in section.group(2).split(";") if part.strip()]
    placement = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: unparsed component: {statement[:120]}")
        found = placement.search(statement)
        if found:
            status, x, y, orient = found.group(1), int(found.group(2)) / scale, int(found.group(3)) / scale, found.group(4)
        elif re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
            raise ValueError(f"{path}: unparsed component: {statement[:120]}")
        else:
            status, x, y, orient = "UNPLACED", 0.0, 0.0, ""
        components[plain(words[1])] = Component(words[2], status, x, y, orient)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS gives {section.group(1)}, found {len(components)}")
    return Layout(path, die, core, components)
