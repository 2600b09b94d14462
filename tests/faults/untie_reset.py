import re
from pathlib import Path

from damage import rewrite

netlist = Path("build/synth/ihp/dar_top/netlist.v")
text = netlist.read_text()

# The APB error flop keeps its cell but loses its reset
match = re.search(r"^\s*\w+\s+\\u_ctrl\.u_apb\.pslverr\$\S*\s+\(.*?\.RESET_B\(([^()]*)\)", text, re.M | re.S)
if not match:
    raise SystemExit(f"{netlist}: no reset on u_ctrl.u_apb.pslverr")
print(f"{netlist}: RESET_B of u_ctrl.u_apb.pslverr from {match.group(1).strip()} to 1'b1")

rewrite(netlist, text[:match.start(1)] + "1'b1" + text[match.end(1):])
