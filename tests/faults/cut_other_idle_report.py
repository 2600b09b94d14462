import re
from pathlib import Path

from damage import rewrite

report = Path("build/power/other_idle_power.rpt")
text = report.read_text()

# The other idle report cut off in its power table, before the Macro row
match = re.search(r"^Macro\s", text, re.M)
if not match:
    raise SystemExit(f"{report}: no Macro row")
print(f"{report}: cut before the Macro row")

rewrite(report, text[:match.start()])
