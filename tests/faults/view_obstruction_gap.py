# deliberate test bug: the Metal3 obstruction is left out of a copy of the abstract
import re
import sys

path = sys.argv[1]
with open(path) as lef:
    text = lef.read()

# Drop the Metal3 layer of the obstruction, so the router may cross the block on it
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not obstruction:
    sys.exit(f"fault: {path} has no obstruction")
body, count = re.subn(r"    LAYER Metal3[^\n]*;\n( +RECT [^\n]*\n?)+", "", obstruction.group(1) + "\n")
if count != 1:
    sys.exit(f"fault: {path} has no Metal3 obstruction")
text = text[:obstruction.start(1)] + body.rstrip("\n") + text[obstruction.end(1):]
with open(path, "w") as lef:
    lef.write(text)
print(f"fault: removed the Metal3 obstruction from {path}")
