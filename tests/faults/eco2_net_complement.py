# deliberate test bug: every base net that the ECO 2 patch reads is recorded with the complement of its function, in a copy of the derivation
import sys

path = sys.argv[1]
with open(path) as script:
    text = script.read()

# Record the complement of each read net's table
original = "nets[net] = (term, base_logic.tables(support)[term], support, readers)"
if text.count(original) != 1:
    sys.exit(f"fault: {path} does not record the tables of the base nets in one place")
text = text.replace(original, "nets[net] = (term, ~base_logic.tables(support)[term] & variable_masks(len(support))[1], "
                              "support, readers)")

with open(path, "w") as script:
    script.write(text)
print(f"fault: {path} records the complement of every base net's function")
