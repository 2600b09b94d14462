import re
import sys
from pathlib import Path

from damage import rewrite

level = sys.argv[1] if len(sys.argv) > 1 else "dar_part"
netlist = Path(f"build/{level}/final.v")
chains = Path(f"build/{level}/scan_chains.tsv")

# Two neighboring flops halfway along chain 1, on one clock branch
rows = [line.split("\t") for line in chains.read_text().splitlines()[1:]]
chain = [row for row in rows if row[0] == "1"]
for index in range(len(chain) // 2, len(chain)):
    before, after = chain[index - 1], chain[index]
    if before[3] == after[3] == "flop" and before[4] == after[4]:
        break
else:
    raise SystemExit(f"{chains}: no two neighboring flops in chain 1")


def scan_input(text, name):
    pattern = r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?\.SCD\(([^()]*?)\s*\)"
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        raise SystemExit(f"{netlist}: no scan input on {name}")
    return match


# The later flop takes the earlier one's scan input, so the chain skips a flop
text = netlist.read_text()
source = scan_input(text, before[2]).group(1)
# An escaped name ends at white space, so it keeps one before the parenthesis
if source.startswith("\\"):
    source += " "
target = scan_input(text, after[2])
print(f"{netlist}: {after[2]} shifts from {source.strip()}, past {before[2]}")

rewrite(netlist, text[:target.start(1)] + source + text[target.end(1):])
