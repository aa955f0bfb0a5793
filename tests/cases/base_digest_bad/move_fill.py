"""Copy of a DEF with its first filler cell moved one site to the east"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
match = re.compile(r"(- \S+ sg13g2_fill_\S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))").search(text, start)
if not match:
    sys.exit("move_fill: no filler cell found")
moved = text[:match.start()] + match.group(1) + str(int(match.group(2)) + 480) + match.group(3) + text[match.end():]
open(target, "w").write(moved)
print(f"move_fill: moved {match.group(0).split()[1]} by 0.48 um into {target}")
