import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


class NetlistError(Exception):
    pass


def platform_dir():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise NetlistError("FLOW_HOME is not set")
    path = os.path.join(flow, "platforms", "asap7")
    if not os.path.isdir(path):
        raise NetlistError(f"no platform folder {path}")
    return path


def read_instances(path):
    """cell instances of a flat netlist as (master, name, {pin: net})"""
    instances = []
    current = None
    text = ""
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if not match or match.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
                    continue
                current = (match.group(1), match.group(2).strip())
                text = match.group(3)
            else:
                text += line
            if text.rstrip().endswith(";"):
                pins = {pin: net.strip() for pin, net in CONNECTION.findall(text)}
                instances.append((current[0], current[1], pins))
                current = None
    if current is not None:
        raise NetlistError(f"{path}: instance {current[1]} is not closed")
    if not instances:
        raise NetlistError(f"{path}: no cell instances found")
    return instances


def kit_modules():
    """module text of each rvt kit cell, and the udp definitions"""
    stdcell = os.path.join(platform_dir(), "verilog", "stdcell")
    modules = {}
    primitives = []
    for name in KIT_FILES:
        path = os.path.join(stdcell, name)
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^`ifdef _udp_def_\w+_.*?^`endif", text, re.S | re.M):
            primitives.append(match.group(0))
    return modules, primitives


def write_models(masters, out_path, flop_delay=0, others=(), timescale="1ns/1ps"):
    """kit models for every master, the lvt and slvt cells as renamed copies of the rvt ones

    The kit ships rvt models only. Delays are 1 ps precision so that sdf values keep their
    picoseconds. Without an sdf every flop output may be given a delay in ps, so that a
    flop behind a deeper clock branch cannot see its neighbour's new value in the same step.
    Masters that the kit lacks must be defined in one of the other model files."""
    modules, primitives = kit_modules()
    defined = set()
    for path in others:
        with open(path) as source:
            defined.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    missing = []
    lines = [f"`timescale {timescale}", "`celldefine"]
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match and match.group(1) in modules:
            text = modules[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", master, 1)
            if flop_delay and re.match(r"(DFF|SDF)", master):
                text = re.sub(r"\bbuf \((QN?),", rf"buf #({flop_delay / 1000.0}) (\1,", text)
            lines.append(text)
        elif master not in defined:
            missing.append(master)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing))
    lines.append("`endcelldefine")
    lines.extend(primitives)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--masters", nargs="*", default=[], metavar="CELL")
    parser.add_argument("--flop-delay", type=float, default=0, metavar="PS")
    parser.add_argument("--others", nargs="*", default=[], metavar="MODELS")
    parser.add_argument("--timescale", default="1ns/1ps")
    args = parser.parse_args()
    masters = set(args.masters)
    for path in args.netlists:
        masters.update(master for master, _, _ in read_instances(path))
    if not masters:
        raise NetlistError("no cells given")
    if args.flop_delay and args.timescale != "1ns/1ps":
        raise NetlistError("--flop-delay needs the 1ns/1ps timescale")
    write_models(masters, args.out, args.flop_delay, args.others, args.timescale)
    print(f"{len(masters)} masters")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"netlist.py: {error}", file=sys.stderr)
        sys.exit(1)
