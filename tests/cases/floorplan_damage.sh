#!/bin/bash
# Damages copies of a placed DEF and expects scripts/check_floorplan to fail
# each on the check that the damage breaks.
# usage: tests/cases/floorplan_damage.sh PLATFORM_DIR NETLIST PLACED_DEF

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=$1
netlist=$2
placed=$3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Damages
python3 - "$placed" "$work" <<'EOF'
import re
import sys

placed, work = sys.argv[1], sys.argv[2]
text = open(placed).read()


def damage(name, pattern, replace):
    damaged, count = re.subn(pattern, replace, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("floorplan_damage: no match for %s" % name)
    open("%s/%s.def" % (work, name), "w").write(damaged)


# Weight macro of word 1 moved 3 um east, into its pin channel and off the site grid
damage("moved_macro",
       r"^(\s*- u_wstore\.g_bank\\\[0\\\]\.g_word\\\[1\\\]\.u_sram\.u_macro fakeram_256x64 \+ FIXED \( )(\d+)",
       lambda m: m.group(1) + str(int(m.group(2)) + 3000))

# scan_en moved to the north edge, on M5
damage("north_pin",
       r"^(\s*- scan_en \+ NET scan_en .*\n\s*\+ PORT\n)\s*\+ LAYER M4 \( -42 -12 \) \( 42 12 \)\n\s*\+ FIXED \( \d+ \d+ \) N ;",
       lambda m: m.group(1) + "        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 100044 %d ) N ;"
       % (int(re.search(r"DIEAREA .*\( 0 (\d+) \)", text).group(1)) - 42))

# The notch's west edge moved 2.052 um east, to x = 184.032 um: a notch of
# 39.66% of the width, 1.037 um short of the weight-compute engine's corner
def narrow(m):
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (\d+) (\d+) \)", m.group(0))]
    if len(points) != 6:
        sys.exit("floorplan_damage: the DIEAREA is not an L")
    inner = {x for x, _ in points if 0 < x < max(x for x, _ in points)}
    if len(inner) != 1:
        sys.exit("floorplan_damage: no notch edge in the DIEAREA")
    west = inner.pop()
    points = [(x + 2052 * scale // 1000 if x == west else x, y) for x, y in points]
    return "DIEAREA " + " ".join("( %d %d )" % point for point in points) + " ;"


damage("narrow_notch", r"^DIEAREA .*;", narrow)

# A placed cell moved into the notch
damage("cell_in_notch",
       r"^(\s*- g_lane\\\[3\\\]\.u_lane\.\S+ \S+ \+ PLACED \( )\d+ \d+",
       lambda m: m.group(1) + "260000 150000")
EOF
[ $? -eq 0 ] || exit 1

# Each copy must fail, and on the check its damage breaks
status=0
for case in moved_macro:store_channels north_pin:pin_sides narrow_notch:outline cell_in_notch:notch_empty; do
  name=${case%%:*}
  check=${case##*:}
  "$root/scripts/check_floorplan" --platform "$platform" --netlist "$netlist" \
    --layout "$work/$name.def" > "$work/$name.log" 2>&1
  code=$?
  grep -h "^FAIL" "$work/$name.log" | sed "s/^/$name: /"
  if [ $code -ne 1 ] || ! grep -q "^FAIL  $check " "$work/$name.log"; then
    echo "floorplan_damage: $name was not caught by $check"
    status=1
  fi
done
[ $status -eq 0 ] && echo "floorplan_damage: every damage caught"
exit $status
