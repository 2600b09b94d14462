import re
from pathlib import Path

from damage import rewrite

ROTATED = {"N": "S", "S": "N", "E": "W", "W": "E", "FN": "FS", "FS": "FN", "FE": "FW", "FW": "FE"}

placed = Path("build/dar_part/6_place.def")
text = placed.read_text()

# First SRAM turned by 180 degrees in place, so its pins face away from the core
match = re.search(r"^(\s*- \S+ RM_IHPSG13_\w+ \+ FIXED \( -?\d+ -?\d+ \) )(\w+)", text, re.M)
if not match:
    raise SystemExit(f"{placed}: no fixed SRAM")
print(f"{placed}: {match.group(0).split()[1]} from {match.group(2)} to {ROTATED[match.group(2)]}")

rewrite(placed, text[:match.start(2)] + ROTATED[match.group(2)] + text[match.end(2):])
