#!/bin/bash
# Floorplan check on a bad database
#
# Turns the first macro of a placed database R180 and expects
# scripts/check_floorplan.py to fail on it.
#
#   scripts/check_floorplan_bad.sh [LEVEL [DATABASE]]
set -u
level=${1:-rau_lane}
source_db=${2:-build/$level/place.odb}
out=build/check_floorplan
bad_db=$out/${level}_r180.odb
mkdir -p $out

echo "Making $bad_db from $source_db"
cat > $out/turn_macro.py <<PYTHON
import odb
db = odb.dbDatabase.create()
odb.read_db(db, "$source_db")
block = db.getChip().getBlock()
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
box = macro.getBBox()
x, y = box.xMin(), box.yMin()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient("R180")
macro.setLocation(x, y)
macro.setPlacementStatus(status)
print("turned", macro.getName(), "to", macro.getOrient())
odb.write_db(db, "$bad_db")
PYTHON
openroad -python -no_init -exit $out/turn_macro.py | grep '^turned' || exit 1

echo "Checking $bad_db, which must fail"
python3 scripts/check_floorplan.py $level $bad_db | grep -E '^(PASS|FAIL|Checking)'
status=${PIPESTATUS[0]}
if [ $status -eq 1 ]; then
  echo "PASS the check failed on the turned macro, as it must"
  exit 0
fi
echo "FAIL the check returned $status on a turned macro"
exit 1
