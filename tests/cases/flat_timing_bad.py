#!/usr/bin/env python3
"""Damaged copies of the top netlist and the slice parasitics for the flat timing check."""

import re
import sys
from pathlib import Path


def main():
    top_netlist, slice_spef, work = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(top_netlist).read_text()

    # One register of the top loses its clock.
    unclocked, count = re.subn(r"(\n\s*(?:SDF|DFF)\w*\s+\S+\s*\(\.CLK\()[^()]*\)", r"\1 1'b0)", netlist, count=1)
    if count != 1:
        sys.exit(f"{top_netlist}: no register with a clock pin")
    (work / "unclocked.v").write_text(unclocked)

    # One slice refers to a module that no netlist holds.
    unlinked, count = re.subn(r"\bfcs_ledger(\s+u_ledger3\b)", r"fcs_ledger_spare\1", netlist)
    if count != 1:
        sys.exit(f"{top_netlist}: no instance u_ledger3")
    (work / "unlinked.v").write_text(unlinked)

    # The first net of the slice loses its parasitics, and the second is
    # renamed so that the reader cannot place it.
    spef = Path(slice_spef).read_text()
    nets = list(re.finditer(r"^\*D_NET (\S+).*?^\*END\n", spef, re.MULTILINE | re.DOTALL))
    if len(nets) < 2:
        sys.exit(f"{slice_spef}: fewer than two nets")
    first, second = nets[0], nets[1]
    name = second.group(1)
    if name.startswith("*"):
        # Extracted SPEF names nets through its name map, so the map entry is renamed.
        damaged, count = re.subn(rf"^(\{name} \S+)$", r"\1_unmatched", spef[:first.start()], count=1,
                                 flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"{slice_spef}: {name} is not in the name map")
        damaged += spef[second.start():]
    else:
        damaged = spef[:first.start()] + second.group(0).replace(name, name + "_unmatched", 1) + spef[second.end():]
    (work / "slice.spef").write_text(damaged)


if __name__ == "__main__":
    main()
