import re
from pathlib import Path

from damage import rewrite

report = Path("build/power/idle_power.rpt")
text = report.read_text()

# The idle report without its Total row
match = re.search(r"^Total\s.*\n", text, re.M)
if not match:
    raise SystemExit(f"{report}: no Total row")
print(f"{report}: Total row removed")

rewrite(report, text[:match.start()] + text[match.end():])
