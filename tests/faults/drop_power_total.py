import os
import re
from pathlib import Path

report = Path("build/power/idle_power.rpt")
text = report.read_text()

# The idle report without its Total row
match = re.search(r"^Total\s.*\n", text, re.M)
if not match:
    raise SystemExit(f"{report}: no Total row")
print(f"{report}: Total row removed")

new = report.with_name(report.name + ".new")
new.write_text(text[:match.start()] + text[match.end():])
os.replace(new, report)
