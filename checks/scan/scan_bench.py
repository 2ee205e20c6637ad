import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
import netlist  # noqa: E402


def read_chains(path):
    chains = []
    current = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|SCANCHAINS|END)\b", line):
                continue
            if line.startswith("- "):
                current = {"name": line[2:].strip(), "start": None, "stop": None, "flops": []}
                chains.append(current)
            elif current is None:
                raise netlist.NetlistError(f"{path}:{number}: line outside a chain: {line}")
            elif m := re.fullmatch(r"\+ START PIN (\S+)", line):
                current["start"] = m.group(1)
            elif m := re.fullmatch(r"\+ STOP PIN (\S+)", line):
                current["stop"] = m.group(1)
            elif line == "+ ORDERED" or line == ";":
                continue
            elif m := re.fullmatch(r"(\S+) \( IN SI \) \( OUT QN \)", line):
                current["flops"].append(m.group(1).replace("\\", ""))
            else:
                raise netlist.NetlistError(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        raise netlist.NetlistError(f"{path}: no scan chains")
    for index, chain in enumerate(chains):
        if chain["start"] != f"scan_in[{index}]" or chain["stop"] != f"scan_out[{index}]":
            raise netlist.NetlistError(f"{path}: {chain['name']} runs {chain['start']} to {chain['stop']}")
        if not chain["flops"]:
            raise netlist.NetlistError(f"{path}: {chain['name']} is empty")
    return chains


def break_chain(source, target, chains):
    """copy of the netlist whose chain 2 skips one flop: flop 100 takes the scan input of flop 99"""
    flops = chains[2]["flops"]
    skipped, victim = flops[99], flops[100]
    text = open(source).read()

    def si_of(name):
        start = text.find("\\" + name + " ")
        if start < 0:
            raise netlist.NetlistError(f"flop {name} not in the netlist")
        end = text.find(";", start)
        match = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", text[start:end])
        return start, match

    start, match = si_of(skipped)
    bypass = match.group(1)
    start, match = si_of(victim)
    text = text[:start + match.start(1)] + bypass + text[start + match.end(1):]
    open(target, "w").write(text)
    return victim


def write_bench(path, chains, cycles):
    lengths = [len(chain["flops"]) for chain in chains]
    lines = [
        "`timescale 1ps/1ps",
        "module tb_scan;",
        f"    localparam CHAINS = {len(chains)};",
        f"    localparam CYCLES = {cycles};",
    ]
    lines.append("    integer lengths [0:CHAINS-1];")
    lines.append("    initial begin")
    for index, length in enumerate(lengths):
        lines.append(f"        lengths[{index}] = {length};")
    lines.append("    end")
    lines.append(open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "tb_scan_body.v")).read())
    lines.append("    // every flop in its place, by the order in the chain file")
    lines.append("    task check_flops;")
    lines.append("        begin")
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"            check_flop({index}, {position}, dut.\\{flop} .QN);")
    lines.append("        end")
    lines.append("    endtask")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("bench")
    parser.add_argument("--break-into", metavar="NETLIST")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    lengths = [len(chain["flops"]) for chain in chains]
    write_bench(args.bench, chains, max(lengths) + 256)
    if args.break_into:
        victim = break_chain(args.netlist, args.break_into, chains)
        print(f"broken: chain 2 bypasses its flop 99, {victim} takes its scan input")
    print(" ".join(str(length) for length in lengths))


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, OSError) as error:
        print(f"scan_bench.py: {error}", file=sys.stderr)
        sys.exit(1)
