# Wire end fold for the GDS merge

import os
import re
import sys

# The detailed router ends some wires with a stub of a few nm whose far end has no extension, such as
# "( 152760 * ) ( 152757 * 0 )". The database draws the segment before the stub with its default extension of half a
# width, which covers the stub. KLayout's DEF reader joins the stub to that segment and ends the joined path at the
# stub's end without extension, so the GDS lost 3 to 6 nm of wire on 21 nets of route-16 and no longer matched the
# database. Folding each such stub into the point before it leaves the database's geometry and lets KLayout draw it.
HALF_WIDTH = 9

horizontal = re.compile(r"\(\s*(-?\d+)\s+\*\s*\)(\s+)\(\s*(-?\d+)\s+\*\s+0\s*\)")
vertical = re.compile(r"\(\s*\*\s+(-?\d+)\s*\)(\s+)\(\s*\*\s+(-?\d+)\s+0\s*\)")

path = sys.argv[1]
with open(path) as file:
    text = file.read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    sys.exit(f"def wire ends: no NETS section in {path}")

folded = 0


def fold(match, template):
    global folded
    if abs(int(match.group(1)) - int(match.group(3))) > HALF_WIDTH:
        return match.group(0)
    folded += 1
    return template.format(match.group(1))


nets = text[start:end]
nets = horizontal.sub(lambda match: fold(match, "( {} * )"), nets)
nets = vertical.sub(lambda match: fold(match, "( * {} )"), nets)
with open(path + ".tmp", "w") as file:
    file.write(text[:start] + nets + text[end:])
os.replace(path + ".tmp", path)
print(f"def wire ends: {folded} stubs without end extension folded into the wire before them in {path}")
