# deliberate test bug: the first VDD source of a copy of a sign-off configuration moved 1 um along its strap
import re
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for number, line in enumerate(lines):
    if line.startswith("sources.VDD = ["):
        match = re.search(r'\["([^"]+)", (-?[0-9.]+), (-?[0-9.]+)\]', line)
        if match is None:
            sys.exit(f"feed point fault: no source in the VDD list of {path}")
        layer, x, y = match.group(1), match.group(2), float(match.group(3))
        moved = f'["{layer}", {x}, {y + 1.0:.3f}]'
        lines[number] = line[:match.start()] + moved + line[match.end():]
        print(f"feed point fault: moved the VDD source {match.group(0)} to {moved}")
        break
else:
    sys.exit(f"feed point fault: no sources.VDD list in {path}")
open(path, "w").write("\n".join(lines))
