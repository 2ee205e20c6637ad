import json
import re
import sys

# icarus cannot parse the COND expressions that opensta writes and ignores path conditions anyway, so
# the conditional paths of an arc become one path with their largest delay. it reads only the typical
# slot of a triple, so each triple becomes its late value.

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
INTERCONNECT = re.compile(r"\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")
IOPATH = re.compile(r"\s*\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+)((?: \([-\d.:]*\))+)\)+\s*$")
UNITS = {"1ps": 1.0, "1.0ps": 1.0, "1ns": 1000.0, "1.0ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split(token, divider):
    for index in range(len(token) - 1, 0, -1):
        if token[index] == divider and token[index - 1] != "\\":
            return unescape(token[:index]), token[index + 1:]
    return None, token


def late(text, scale):
    values = [float(value) for value in TRIPLE.fullmatch(text).groups() if value] if ":" in text else \
        [float(value) for value in text.strip("()").split() if value]
    return max(values) * scale if values else None


def values_of(text, scale):
    return [late(found, scale) for found in re.findall(r"\([-\d.:]*\)", text)]


def fmt(value):
    return "()" if value is None else "(%.3f)" % value


def main():
    source, cone, target = sys.argv[1:4]
    with open(cone) as text:
        kept = json.load(text)
    instances = kept["instances"]
    pins = {tuple(pin) for pin in kept["pins"]}
    ports = set(kept["ports"])

    with open(source) as text:
        whole = text.read()
    match = re.search(r"\(TIMESCALE\s+(\S+)\s*\)", whole)
    unit = match.group(1) if match else "1ns"
    if unit not in UNITS:
        raise ValueError(f"timescale {unit} not handled")
    scale = UNITS[unit]
    match = re.search(r"\(DIVIDER\s+(\S)\s*\)", whole)
    divider = match.group(1) if match else "."
    blocks = re.split(r"\n \(CELL\b", whole)
    design = re.search(r"\(DESIGN \"(\w+)\"\)", blocks[0]).group(1)

    cells = []
    wires = []
    annotated = set()
    wires_seen = 0
    for block in blocks[1:]:
        instance = re.search(r"\(INSTANCE ?([^)]*)\)", block).group(1).strip()
        celltype = re.search(r"\(CELLTYPE \"([^\"]+)\"\)", block).group(1)
        if not instance:
            for line in block.splitlines():
                found = INTERCONNECT.match(line)
                if not found:
                    continue
                wires_seen += 1
                ends = []
                for token in found.group(1, 2):
                    cell, pin = split(token, divider)
                    if cell is None:
                        ends.append(pin if pin in ports else None)
                    elif (cell, pin) in pins:
                        ends.append(f"{instances[cell]}.{pin}")
                    else:
                        ends.append(None)
                if None in ends:
                    continue
                delays = " ".join(fmt(value) for value in values_of(found.group(3), scale))
                wires.append(f"    (INTERCONNECT {ends[0]} {ends[1]} {delays})")
            continue
        name = unescape(instance)
        if name not in instances:
            continue
        delay = block.split("(TIMINGCHECK")[0]
        merged = {}
        order = []
        lines = delay.splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            if re.match(r"\s*\(COND ", line) and index + 1 < len(lines) and "IOPATH" not in line:
                line = lines[index + 1]
                index += 1
            index += 1
            path = IOPATH.search(line[line.find("(IOPATH"):] if "(IOPATH" in line else "")
            if "(IOPATH" in line and path is None:
                raise ValueError(f"{name}: unparsed path {line.strip()}")
            if path is None:
                continue
            key = (path.group(1), path.group(2))
            values = values_of(path.group(3), scale)
            if key not in merged:
                merged[key] = values
                order.append(key)
                continue
            old = merged[key]
            size = max(len(old), len(values))
            old = old + [None] * (size - len(old))
            values = values + [None] * (size - len(values))
            merged[key] = [b if a is None else a if b is None else max(a, b) for a, b in zip(old, values)]
        if not merged:
            continue
        annotated.add(name)
        paths = "\n".join(f"    (IOPATH {start} {end} {' '.join(fmt(value) for value in merged[(start, end)])})"
                          for start, end in order)
        cells.append(f" (CELL\n  (CELLTYPE \"{celltype}\")\n  (INSTANCE {instances[name]})\n  (DELAY\n   (ABSOLUTE\n"
                     f"{paths}\n   )\n  )\n )")

    header = f"(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"{design}\")\n (DIVIDER .)\n (TIMESCALE 1ps)\n"
    top = f" (CELL\n  (CELLTYPE \"{design}\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n" + "\n".join(wires) + \
        "\n   )\n  )\n )\n"
    with open(target, "w") as out:
        out.write(header + (top if wires else "") + "\n".join(cells) + "\n)\n")

    # every kept cell with an arc must carry delays
    missing = sorted(name for name in instances if name not in annotated and not kept["masters"][name].startswith("TIE"))
    print(f"{len(annotated)} of {len(instances)} cells annotated, {len(wires)} of {wires_seen} wires kept")
    return missing


if __name__ == "__main__":
    try:
        missing = main()
    except (ValueError, OSError, KeyError, AttributeError) as error:
        print(f"sdf.py: {error}", file=sys.stderr)
        sys.exit(1)
    if missing:
        print(f"sdf.py: no delays for {len(missing)} kept cells, e.g. {' '.join(missing[:5])}", file=sys.stderr)
        sys.exit(1)
