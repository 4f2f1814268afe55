# deliberate test bug: the first net that lists two input connections loses its parasitics in copies of the SPEF

import re
import sys


def main():
    for path in sys.argv[1:]:
        with open(path) as spef:
            text = spef.read()

        # Drop the first net that lists two input connections, a port that drives it counted
        for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, flags=re.M | re.S):
            block = match.group(0)
            if len(re.findall(r"^\*[IP] \S+ I\b", block, flags=re.M)) >= 2:
                text = text[: match.start()] + text[match.end():]
                print(f"fault: dropped the parasitics of net {match.group(1)} from {path}")
                break
        else:
            print(f"fault: {path} has no net with two input connections")
            return 1
        with open(path, "w") as spef:
            spef.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
