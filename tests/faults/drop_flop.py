import re
from pathlib import Path

from damage import rewrite

netlist = Path("build/synth/sky130/dar_part/netlist.v")
text = netlist.read_text()

# First plain data flop of the sky130 partition, as if synthesis had dropped it
match = re.search(r"^\s*sky130_fd_sc_hd__dfxtp_1\s+(\S+)\s*\(.*?\);\n", text, re.M | re.S)
if not match:
    raise SystemExit(f"{netlist}: no sky130_fd_sc_hd__dfxtp_1")
print(f"{netlist}: removed {match.group(1)}")

rewrite(netlist, text[:match.start()] + text[match.end():])
