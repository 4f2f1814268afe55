# deliberate test bug: one pin of the abstract moved by one track
"""Move the first shape of one pin of an abstract 0.48 um along its edge."""

import re
import sys

path, pin = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
inside = False
for number, line in enumerate(lines):
    if line.strip() == f"PIN {pin}":
        inside = True
    elif inside and line.strip().startswith("RECT"):
        values = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
        x1, y1, x2, y2 = values[-4:]
        prefix = line[:line.index("RECT")]
        lines[number] = f"{prefix}RECT {x1 + 0.48:.3f} {y1:.3f} {x2 + 0.48:.3f} {y2:.3f} ;"
        print(f"lef fault: moved {pin} from {x1} {y1} {x2} {y2} by 0.48 um")
        break
else:
    sys.exit(f"lef fault: no shape of {pin} in {path}")
open(path, "w").write("\n".join(lines))
