#!/usr/bin/env python3
"""Generated clock outputs of a hand-off timing model"""

import argparse
import re
import sys
from pathlib import Path

from sdc_clocks import read_clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="timing model written by the timer")
    parser.add_argument("--sdc", required=True, help="the mode's constraints as the timer wrote them")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    clocks = read_clocks(Path(args.sdc).read_text())
    cells = re.findall(r'^  cell \("?([^")]+)"?\) \{\n', text, re.M)
    if len(cells) != 1:
        sys.exit(f"handoff_liberty: {args.lib} holds {len(cells)} cells, expected one")

    # Describe each clock that leaves on an output port
    # The model writer marks such a pin as a clock but gives no source, so a generated_clock
    # group names the input pin of its master and the division.
    groups = []
    for clock in clocks.values():
        if not clock.generated or clock.target_kind != "port":
            continue
        root, divide = clock.root(clocks)
        if root is None:
            sys.exit(f"handoff_liberty: {clock.name} does not lead back to a clock port")
        pin = re.search(rf'^    pin\("{re.escape(clock.target)}"\) \{{\n((?:      \w+ : [^\n]*\n)*)', text, re.M)
        if not pin or "direction : output;" not in pin.group(1) or "clock : true;" not in pin.group(1):
            sys.exit(f"handoff_liberty: {clock.target} is not an output clock pin of the model")
        groups.append(f"    generated_clock ({clock.name}) {{\n"
                      f"      clock_pin : \"{clock.target}\";\n"
                      f"      master_pin : {root.target};\n"
                      f"      divided_by : {divide};\n"
                      f"    }}\n")
        print(f"handoff_liberty: {clock.target} generated from {root.target}, divided by {divide}")
    if not groups:
        sys.exit(f"handoff_liberty: {args.sdc} creates no clock on an output port")

    anchor = re.search(r'^  cell \("?[^")]+"?\) \{\n', text, re.M)
    text = text[:anchor.end()] + "".join(groups) + text[anchor.end():]
    Path(args.out).write_text(text)
    print(f"handoff_liberty: wrote {args.out}")


if __name__ == "__main__":
    main()
