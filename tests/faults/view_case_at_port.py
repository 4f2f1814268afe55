# deliberate test bug: copies of the shift files hold scan_en at the port again, so every register behind a clock gate loses its clock in the timer

import re
import sys


def main():
    for path in sys.argv[1:]:
        with open(path) as sdc:
            text = sdc.read()

        # Put the constant back on the port in place of the list of its loads
        text, count = re.subn(r"^set_case_analysis 1 \[get_pins \{\n.*?\n\}\]$", "set_case_analysis 1 [get_ports scan_en]", text,
                              flags=re.M | re.S)
        if count != 1:
            print(f"fault: {path} has {count} constants on the loads of scan_en, expected 1")
            return 1
        print(f"fault: {path} holds scan_en at the port")
        with open(path, "w") as sdc:
            sdc.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
