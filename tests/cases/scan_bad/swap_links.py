#!/usr/bin/env python3
# Swap the last links of two scan chains

import re
import sys
from pathlib import Path

if len(sys.argv) != 6:
    print("swap_links: usage: swap_links.py NETLIST CHAIN_REPORT CHAIN CHAIN OUTPUT")
    sys.exit(2)
netlist, report, first_chain, second_chain, output = sys.argv[1:]

# Find the last flip-flop of each chain in the report
last = {}
for line in Path(report).read_text().splitlines()[1:]:
    fields = line.split()
    if len(fields) == 5:
        last[fields[0]] = fields[4]
names = [last[first_chain], last[second_chain]]

# Find each flip-flop's scan input
text = Path(netlist).read_text()
spans = []
for name in names:
    pattern = r"(?<=\s)\\?" + re.escape(name) + r"\s+\([^;]*?\.SI\(([^()]*)\)"
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        print(f"swap_links: {len(matches)} scan inputs found for {name}")
        sys.exit(1)
    spans.append(matches[0].span(1) + (name,))

# Swap the two nets
(start_a, end_a, name_a), (start_b, end_b, name_b) = sorted(spans)
net_a = text[start_a:end_a]
net_b = text[start_b:end_b]
text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
Path(output).write_text(text)
print(f"swap_links: {name_a} takes {net_b.strip()}, {name_b} takes {net_a.strip()}")
