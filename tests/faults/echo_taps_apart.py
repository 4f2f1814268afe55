# deliberate test bug: tx1 moved two chips earlier in the echo frames with equal taps, in a copy of the case generator
import re
import sys

path = sys.argv[1]
with open(path) as generator:
    text = generator.read()

# Find the settings of the echo frames
settings = re.search(r"\ndef case_echo\(.*?\n    settings = \[\n(.*?)\n    \]\n", text, re.S)
if not settings:
    sys.exit(f"fault: {path} has no settings of the echo case")

# Move tx1 two chips earlier where both transmitters have one delay, so that their dumps never fall in one cycle
def apart(match):
    length, gate, delay = int(match.group(1)), int(match.group(2)), int(match.group(3))
    if delay >= 2:
        return f"({length}, {gate}, ({delay}, {delay - 2}))"
    return f"({length}, {gate - 2}, ({delay + 2}, {delay}))"

body, count = re.subn(r"\((\d+), (\d+), \((\d+), \3\)\)", apart, settings.group(1))
if count == 0:
    sys.exit(f"fault: {path} has no echo frame with equal taps")
text = text[:settings.start(1)] + body + text[settings.end(1):]
with open(path, "w") as generator:
    generator.write(text)
print(f"fault: moved tx1 two chips earlier in {count} echo frames of {path}")
