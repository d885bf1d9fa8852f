# Cell count by unit

import gzip
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

root = Path(__file__).resolve().parent.parent
build = Path(os.environ.get("UNIT_CELLS_BUILD", root / "build" / "unit_cells"))
platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
window_bytes = os.environ.get("WINDOW_BYTES", "96")
build.mkdir(parents=True, exist_ok=True)

# Unpack the RVT slow corner of each cell group
libraries = {}
for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
    found = sorted(platform.glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))
    if not found:
        sys.exit(f"unit cells: FAIL, no {group} RVT SS Liberty under {platform}")
    target = build / f"{group}.lib"
    if not target.exists():
        opener = gzip.open if found[0].suffix == ".gz" else open
        with opener(found[0], "rb") as source:
            target.write_bytes(source.read())
    libraries[group] = target
macros = [platform / name for name in ("fakeram_256x128.lib", "fakeram_256x64.lib", "fakeregfile_64x64.lib")]
for macro in macros:
    if not macro.exists():
        sys.exit(f"unit cells: FAIL, missing macro Liberty {macro}")

# Map the RTL with its hierarchy kept
sources = [root / "rtl" / "ogw_pkg.sv"] + sorted(p for p in (root / "rtl").glob("*.sv") if p.name != "ogw_pkg.sv")
mapped = " ".join(f"-liberty {libraries[g]}" for g in ("SIMPLE", "AO", "OA", "INVBUF"))
script = build / "unit_cells.ys"
script.write_text(
    f"read_liberty -lib {libraries['SEQ']} {libraries['INVBUF']} {' '.join(map(str, macros))}\n"
    f"read_slang --keep-hierarchy -D OGW_OPTION_WINDOW_BYTES={window_bytes} {' '.join(map(str, sources))} --top tenon_ogw\n"
    "hierarchy -top tenon_ogw\n"
    "synth -top tenon_ogw\n"
    f"dfflibmap -liberty {libraries['SEQ']}\n"
    f"abc {mapped}\n"
    "stat\n")
log = build / "unit_cells.log"
print(f"unit cells: mapping the RTL with its hierarchy kept, window {window_bytes} bytes, log {log}", flush=True)
result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], env={**os.environ, "TMPDIR": "/tmp"},
                        stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if result.returncode != 0:
    sys.exit(f"unit cells: FAIL, yosys exited with {result.returncode}")

# Sum each module's own cells into the unit under the top
text = log.read_text()
start = text.rfind("Printing statistics")
if start < 0:
    sys.exit("unit cells: FAIL, the log has no statistics")
units = Counter()
module = None
for line in text[start:].splitlines():
    heading = re.match(r"=== (\S+) ===", line)
    if heading:
        module = heading.group(1)
        continue
    count = re.match(r"\s+(\d+) cells$", line)
    if count and module:
        if module != "design":
            path = module.split("$", 1)[1] if "$" in module else module
            parts = path.split(".")
            units[parts[1] if len(parts) > 1 else "top level"] += int(count.group(1))
        module = None
total = re.search(r"=== design hierarchy ===.*?\n\s+(\d+) cells\n", text[start:], re.S)
if not units or not total:
    sys.exit("unit cells: FAIL, no cell counts found in the statistics")
if sum(units.values()) != int(total.group(1)):
    sys.exit(f"unit cells: FAIL, the units add up to {sum(units.values())}, the design to {total.group(1)}")

print(f"{'unit':28s} {'cells':>8s}")
for unit, cells in units.most_common():
    print(f"{unit:28s} {cells:8d}")
print(f"{'all':28s} {int(total.group(1)):8d}")
