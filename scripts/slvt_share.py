#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEF = FLOW_HOME / "platforms" / "asap7" / "lef"
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# fill, decap and taps have no logic and are left out of the count
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "specify", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


class ParseError(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "area": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    if not masters:
        raise ParseError("no MACRO in the LEF files")
    return masters


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [match.group(0) for match in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def skip_to(end):
        nonlocal position
        depth = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == end and depth == 0:
                return
        raise ParseError(f"{path}: no '{end}' before the end of the file")

    while position < len(tokens):
        if tokens[position] != "module":
            raise ParseError(f"{path}: '{tokens[position]}' outside a module")
        name = tokens[position + 1]
        position += 2
        skip_to(";")
        instances = collections.Counter()
        while True:
            if position >= len(tokens):
                raise ParseError(f"{path}: module {name} has no endmodule")
            token = tokens[position]
            if token == "endmodule":
                position += 1
                break
            if token in DECLARATIONS:
                skip_to(";")
                continue
            master = token.lstrip("\\")
            position += 1
            if tokens[position] == "#":
                position += 1
                if tokens[position] != "(":
                    raise ParseError(f"{path}: parameters of {master} are not in parentheses")
                position += 1
                skip_to(")")
            instance = tokens[position]
            if not re.match(r"\\|[A-Za-z_]", instance) or tokens[position + 1] != "(":
                raise ParseError(f"{path}: '{master} {instance}' in module {name} is no instance")
            position += 1
            skip_to(";")
            instances[master] += 1
        if name in modules:
            raise ParseError(f"{path}: module {name} is defined twice")
        modules[name] = instances
    if not modules:
        raise ParseError(f"{path}: no module")
    return modules


def netlist_of(path, work):
    """A database is written out as a netlist first, from a copy, since a flow may rewrite it."""
    path = pathlib.Path(path)
    if path.suffix != ".odb":
        return path
    copy = pathlib.Path(work) / path.name
    shutil.copy(path, copy)
    netlist = copy.with_suffix(".v")
    script = pathlib.Path(work) / "write_netlist.tcl"
    script.write_text(
        "read_db $::env(DB)\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        "write_verilog -remove_cells $physical $::env(NETLIST)\n")
    environment = dict(os.environ, DB=str(copy), NETLIST=str(netlist))
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", str(script)],
                   env=environment, check=True, stdout=subprocess.DEVNULL)
    return netlist


def own_cells(module, modules, masters):
    figures = collections.Counter()
    for master, number in modules[module].items():
        if master in modules:
            continue
        if master not in masters:
            raise ParseError(f"{master} in module {module} is neither a module nor a LEF master")
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            figures["macros"] += number
            continue
        if kind in PHYSICAL:
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if not match or match.group(1) not in THRESHOLDS:
            raise ParseError(f"{master} has no threshold suffix")
        if masters[master]["area"] is None:
            raise ParseError(f"{master} has no SIZE in the LEF")
        threshold = THRESHOLDS[match.group(1)]
        figures["cells"] += number
        figures["area"] += number * masters[master]["area"]
        figures[threshold] += number
        figures[threshold + " area"] += number * masters[master]["area"]
    return figures


def copies_of(module, modules, number=1, found=None, trail=()):
    found = collections.Counter() if found is None else found
    if module in trail:
        raise ParseError(f"module {module} instantiates itself")
    found[module] += number
    for master, count in modules[module].items():
        if master in modules:
            copies_of(master, modules, number * count, found, trail + (module,))
    return found


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of both levels")
    parser.add_argument("--top", default=ROOT / "build/signoff/kiamara_dmm/layout/final.v",
                        help="the top's final netlist or database")
    parser.add_argument("--slice", default=ROOT / "build/signoff/dmm_slice/layout/final.v",
                        help="the slice's final netlist or database")
    parser.add_argument("--top-module", default="kiamara_dmm")
    parser.add_argument("--limit", type=float, default=25.0, help="percent")
    parser.add_argument("--lef", nargs="*", default=[
        KIT_LEF / "asap7sc7p5t_28_L_1x_220121a.lef", KIT_LEF / "asap7sc7p5t_28_R_1x_220121a.lef",
        KIT_LEF / "asap7sc7p5t_28_SL_1x_220121a.lef", KIT_LEF / "fakeram7_256x256.lef",
        KIT_LEF / "fakeregfile_64x64.lef"])
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        modules = {}
        with tempfile.TemporaryDirectory() as work:
            for path in (args.top, args.slice):
                for name, instances in read_netlist(netlist_of(path, work)).items():
                    if name in modules:
                        raise ParseError(f"module {name} is in both netlists")
                    modules[name] = instances
        if args.top_module not in modules:
            raise ParseError(f"no module {args.top_module} in {args.top}")
        copies = copies_of(args.top_module, modules)
        levels = [(module, number, own_cells(module, modules, masters)) for module, number in copies.items()]
        totals = collections.Counter()
        for _, number, figures in levels:
            for key, value in figures.items():
                totals[key] += value * number
    except (OSError, ParseError, subprocess.CalledProcessError) as error:
        print(f"FAIL cannot count: {error}")
        return 1
    if not totals["cells"]:
        print("FAIL no standard cell was found")
        return 1

    print(f"{'level':14} {'copies':>6} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT %':>7} "
          f"{'area um2':>10} {'SLVT um2':>9} {'SLVT area %':>11}")
    for name, number, figures in levels + [("all", "", totals)]:
        cells = figures["cells"] or 1
        area = figures["area"] or 1.0
        print(f"{name:14} {number!s:>6} {figures['cells']:8d} {figures['LVT']:8d} {figures['RVT']:8d} "
              f"{figures['SLVT']:8d} {100 * figures['SLVT'] / cells:7.2f} {figures['area']:10.1f} "
              f"{figures['SLVT area']:9.1f} {100 * figures['SLVT area'] / area:11.2f}")
    print("each slice copy counts once per instance; macros, fill, decap and taps are left out")

    failed = False
    for kind, share in (("count", 100 * totals["SLVT"] / totals["cells"]),
                        ("area", 100 * totals["SLVT area"] / totals["area"])):
        status = "PASS" if share <= args.limit else "FAIL"
        failed |= status == "FAIL"
        print(f"{status} slvt/{kind} {share:.2f}% at most {args.limit:.2f}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
