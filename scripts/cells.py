"""Instances of a layout by master, for the checks on the cell mix."""

from layout import read_config, read_lefs, unescape

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")


def read_components(path):
    """(instance, master) of each component of a DEF."""
    components = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                return components
            if words[0] == "-" and len(words) >= 3:
                components.append((unescape(words[1]), words[2]))
    raise ValueError(f"{path} has no complete COMPONENTS section")


def standard_cells(def_path, lef_paths):
    """(instance, master, area) of each standard cell, with macros, taps, fill and decaps left out."""
    masters = read_lefs(lef_paths)
    cells = []
    for name, master in read_components(def_path):
        lef = masters.get(master)
        if lef is None:
            raise ValueError(f"no LEF for {master}")
        if lef.kind.startswith("BLOCK") or lef.kind.startswith(LEFT_OUT):
            continue
        cells.append((name, master, lef.width * lef.height))
    if not cells:
        raise ValueError(f"{def_path} holds no standard cells")
    return cells


def lefs_of_settings():
    config = read_config()
    return [config["TECH_LEF"]] + config["CELL_LEFS"].split() + config["MACRO_LEFS"].split()
