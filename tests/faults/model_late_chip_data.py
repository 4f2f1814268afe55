# deliberate test bug: the late clock to output arc of chip_data[0] in a timing model made four tolerances slower
import re
import sys

path, tolerance = sys.argv[1], float(sys.argv[2])
shift = 4 * tolerance
with open(path) as liberty:
    lines = liberty.read().split("\n")

# Find the late arc of the pin, the one without an sdf_cond
start = lines.index('    pin("chip_data[0]") {')
arcs = [index for index in range(start, len(lines)) if lines[index].strip() == "timing() {"]
late = next(index for index in arcs[:2] if not any("sdf_cond" in line for line in lines[index:index + 4]))

# Shift its delay tables
inside = False
for index in range(late, len(lines)):
    line = lines[index]
    if re.match(r"\s*cell_(rise|fall)\(", line):
        inside = True
    elif inside and line.strip() == "}":
        inside = False
    elif inside:
        lines[index] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group()) + shift:g}", line)
    if index > late and line.strip() == "timing() {" or line.startswith("    pin(") and index > start:
        break

with open(path, "w") as liberty:
    liberty.write("\n".join(lines))
print(f"fault: chip_data[0] late arc {shift:g} slower in {path}")
