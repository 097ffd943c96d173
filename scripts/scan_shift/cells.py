#!/usr/bin/env python3
"""ASAP7 cell models for the scan shift simulation, made from the kit's RVT models."""

import re
import sys
from pathlib import Path

kit, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
if not sources:
    sys.exit(f"no RVT cell models in {kit}")


def strip_timing(module):
    # The timing gates and the specify block drive nothing but the timing
    # checks, which Icarus does not run. They cost a third of the run time, so
    # they go, and the delayed copies of the pins become the pins themselves.
    if "specify" not in module:
        return module
    module, count = re.subn(r"\n[ \t]*// Timing\n.*?\n[ \t]*endspecify[ \t]*\n", "\n", module, flags=re.S)
    if count != 1 or "specify" in module:
        sys.exit("timing section not found in " + module.split("(")[0])
    ports = set()
    for declaration in re.findall(r"^\s*input\s+([^;]*);", module, re.M):
        ports.update(name.strip() for name in declaration.split(","))
    delayed = "|".join(sorted(ports))
    module = re.sub(r"^\s*wire\s+delayed_(%s)(\s*,\s*delayed_(%s))*\s*;\n" % (delayed, delayed), "", module,
                    flags=re.M)
    return re.sub(r"\bdelayed_(%s)\b" % delayed, r"\1", module)


for source in sources:
    text = source.read_text()
    parts = re.split(r"(?<=\nendmodule\n)", text)
    text = "".join(strip_timing(part) if re.search(r"^module ", part, re.M) else part for part in parts)

    # Flop and latch outputs get 50 ps. With zero delay everywhere, whether a
    # flop takes the old or the new value of its predecessor would depend on
    # the order in which the simulator works through the clock tree within
    # one time step.
    text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.05) (\2, ", text, flags=re.M)

    # LVT and SLVT cells have the same function, so their models are renamed
    # copies.
    for vt in ("R", "L", "SL"):
        target = out / f"{source.stem}_{vt}.v"
        target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        print(target)
