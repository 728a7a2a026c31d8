"""Sorts the violations of a detailed-routing report (detailed_route -output_drc) by whether they touch a tree net
above the leaf buffers, and those by what the tree net meets: a supply net, a cell, another tree net or a signal
net. A diagnostic, not a check. Usage: route_drc_split.py REPORT TREE_NETS, where TREE_NETS is the names file
that make clock-layers-trace writes beside its list. A report line that is not understood stops it."""
import collections
import re
import sys


def main():
    report, names = sys.argv[1], sys.argv[2]
    tree = {line.strip() for line in open(names) if line.strip()}
    if not tree:
        sys.exit(f"route_drc_split: no tree net names in {names}")
    text = open(report).read()
    entry = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = .* on Layer (\S+)\n")
    found = entry.findall(text)
    if len(found) != text.count("violation type:") or not found:
        sys.exit(f"route_drc_split: {text.count('violation type:')} violations in {report}, {len(found)} understood")
    counts = collections.Counter()
    for kind, sources, layer in found:
        sources = sources.split()
        in_tree = [s for s in sources if s.startswith("net:") and s[4:] in tree]
        if not in_tree:
            counts[("no tree net", "", "")] += 1
            continue
        rest = [s for s in sources if s not in in_tree]
        if not rest:
            meets = "tree net"
        elif all(s in ("net:VDD", "net:VSS") for s in rest):
            meets = "supply"
        elif all(s.startswith("inst:") for s in rest):
            meets = "cell"
        else:
            meets = "signal net"
        counts[(f"tree net against {meets}", layer, kind)] += 1
    print(f"route_drc_split: {len(found)} violations in {report}")
    for (group, layer, kind), number in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{number:7d}  {group:30s} {layer:4s} {kind}")


if __name__ == "__main__":
    main()
