# deliberate test bug: the res_pair bus of a copy of the fast timing model is narrowed to two bits
import re
import sys

path = sys.argv[1]
with open(path) as liberty:
    text = liberty.read()

# Narrow res_pair from three bits to two, in its type and its pins
text, types = re.subn(r'(type \("res_pair"\) \{.*?bit_width : )3(;\s*bit_from : )2;', r"\g<1>2\g<2>1;", text, flags=re.S)
start = text.find('pin("res_pair[2]")')
if types != 1 or start < 0:
    sys.exit(f"fault: {path} has no three-bit bus res_pair")
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
text = text[:start] + text[end + 1:]
with open(path, "w") as liberty:
    liberty.write(text)
print(f"fault: narrowed res_pair to two bits in {path}")
