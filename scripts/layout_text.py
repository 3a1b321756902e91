"""Reader for the parts of LEF and DEF text that the own checks need: macro sizes, rows and placed instances."""

import re


class LayoutError(Exception):
    pass


def read_lef_macros(paths):
    """Size (width, height) and class of every LEF macro in the files."""
    macros = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise LayoutError(f"LEF macro {name} has no SIZE")
    return macros


def read_lef_sites(paths):
    """Size (width, height) of every LEF site in the files."""
    sites = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) > 1 and words[0] == "SITE" and not line.startswith(" "):
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.DOTALL)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Def:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
        if not units or not die:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        # Rows: ROW name site x y orient DO nx BY ny STEP sx sy
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.MULTILINE):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append({"site": site, "x": int(x) / self.dbu, "y": int(y) / self.dbu,
                              "count_x": int(count_x), "count_y": int(count_y),
                              "step_x": int(step_x or 0) / self.dbu, "step_y": int(step_y or 0) / self.dbu})

        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
        if not section:
            raise LayoutError(f"{path}: no COMPONENTS section")
        self.components = []
        for match in COMPONENT.finditer(section.group(2)):
            name, master, rest = match.groups()
            placed = PLACEMENT.search(rest)
            component = {"name": name.replace("\\", ""), "master": master, "status": None}
            if placed:
                component.update(status=placed.group(1), x=int(placed.group(2)) / self.dbu,
                                 y=int(placed.group(3)) / self.dbu, orient=placed.group(4))
            self.components.append(component)
        if len(self.components) != int(section.group(1)):
            raise LayoutError(f"{path}: read {len(self.components)} components of {section.group(1)}")

    def row_box(self, sites):
        """Bounding box of the rows, which is the core."""
        if not self.rows:
            raise LayoutError("the DEF has no rows")
        boxes = []
        for row in self.rows:
            if row["site"] not in sites:
                raise LayoutError(f"no LEF size for the site {row['site']}")
            width, height = sites[row["site"]]
            boxes.append((row["x"], row["y"],
                          row["x"] + max(row["count_x"] - 1, 0) * row["step_x"] + width,
                          row["y"] + max(row["count_y"] - 1, 0) * row["step_y"] + height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def footprint(component, macros):
    """Placed box of a component from its origin, orientation and LEF size."""
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height
