# deliberate test bug: one pin of a copy of the abstract is moved 5 um inside the block, under the obstruction
import re
import sys

path = sys.argv[1]
with open(path) as lef:
    text = lef.read()

# Move rx_data[40] from the west edge 5 um into the block, under the M4 obstruction
pattern = re.compile(r"(PIN rx_data\[40\]\n.*?RECT\s+)0 ([\d.]+) 0\.084 ([\d.]+)", re.S)
text, count = pattern.subn(r"\g<1>5 \2 5.084 \3", text)
if count != 1:
    sys.exit(f"fault: {path} has no west pin rx_data[40] at x = 0")
with open(path, "w") as lef:
    lef.write(text)
print(f"fault: moved rx_data[40] 5 um inside the block in {path}")
