#!/usr/bin/env python3
"""Copy of a DEF whose NETS section keeps only the nets named in a file, for a picture of an ECO's wiring."""

import re
import sys

source, names_file, target = sys.argv[1:4]
keep = {line.strip().replace("\\", "") for line in open(names_file) if line.strip()}
kept = []
with open(source) as stream, open(target + ".body", "w") as body:
    inside = False
    statement = []
    for line in stream:
        if not inside:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                continue
            body.write(line)
            continue
        if line.startswith("END NETS"):
            body.write(f"NETS {len(kept)} ;\n" + "".join(kept) + line)
            inside = False
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            name = statement[0].split()[1].replace("\\", "")
            if name in keep:
                kept.append("".join(statement))
            statement = []
missing = keep - {statement.split()[1].replace("\\", "") for statement in kept}
if missing:
    sys.exit(f"def_nets_only: nets not found: {' '.join(sorted(missing))}")
import os
os.replace(target + ".body", target)
print(f"def_nets_only: {len(kept)} nets kept")
