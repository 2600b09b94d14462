import re
from pathlib import Path

from damage import rewrite

spef = Path("build/dar_top/final.spef")
text = spef.read_text()

# First net driven by a cell and read by at least one other
for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
    block = match.group(0)
    if re.search(r"^\*I \S+ O ", block, re.M) and re.search(r"^\*I \S+ I ", block, re.M):
        break
else:
    raise SystemExit(f"{spef}: no driven and loaded net")

print(f"{spef}: dropped {block.splitlines()[0]}")
rewrite(spef, text[:match.start()] + text[match.end():])
