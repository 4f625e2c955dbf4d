# ----------------------------------------------------------------------------
# damage_floorplan.py
# Copy of a placed database with four floorplan faults
# ----------------------------------------------------------------------------

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

# Macro turned R90, so its M4 pins run north-south
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_avg_odd" in inst.getName())
macro.setPlacementStatus("PLACED")
macro.setOrient("R90")
macro.setPlacementStatus("FIRM")

# Coefficient pin moved to the west edge
bterm = block.findBTerm("coef_valid")
box = bterm.getBPins()[0].getBoxes()[0]
layer = box.getTechLayer()
height = box.yMax() - box.yMin()
length = box.xMax() - box.xMin()
middle = (box.yMin() + box.yMax()) // 2
for pin in list(bterm.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, 0, middle - height // 2, length, middle - height // 2 + height)
pin.setPlacementStatus("FIRM")

# Signal wire on a reserved M7 track
tech = database.getTech()
m7 = tech.findLayer("M7")
tracks = block.findTrackGrid(m7).getGridX()
x = tracks[len(tracks) // 6 * 3]
die = block.getDieArea()
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(block.findNet("scan_en")))
encoder.newPath(m7, "ROUTED")
encoder.addPoint(x, die.yMin() + die.dy() // 3)
encoder.addPoint(x, die.yMin() + die.dy() // 2)
encoder.end()

# Core one site narrower than the frozen outline
core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - round(0.054 * block.getDbUnitsPerMicron()), core.yMax()))

odb.write_db(database, target)
