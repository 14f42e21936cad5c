# Deliberate test fault, not part of the flow: writes a copy of a placed
# database with one floorplan fault that the floorplan check must find.
#   swap  line_out_data[3] and line_out_data[5] exchange their pins
#   move  line_in_data[0] leaves the north edge for the east edge
#   flip  the first BTB macro of the north row turns its pins away from
#         its channel
import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("fault", choices=["swap", "move", "flip"])
arguments = parser.parse_args()

if not os.path.isfile(arguments.input):
    print(f"no database {arguments.input}", flush=True)
    os._exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.input)
block = db.getChip().getBlock()


def only_box(name):
    term = block.findBTerm(name)
    pin = term.getBPins()[0]
    return term, pin, pin.getBoxes()[0]


def replace_pin(term, layer, x_min, y_min, x_max, y_max):
    status = term.getBPins()[0].getPlacementStatus()
    odb.dbBPin.destroy(term.getBPins()[0])
    pin = odb.dbBPin.create(term)
    odb.dbBox.create(pin, layer, x_min, y_min, x_max, y_max)
    pin.setPlacementStatus(status)


if arguments.fault == "swap":
    first = only_box("line_out_data[3]")
    second = only_box("line_out_data[5]")
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for _, _, box in (first, second)]
    replace_pin(first[0], *shapes[1])
    replace_pin(second[0], *shapes[0])

elif arguments.fault == "move":
    term, pin, box = only_box("line_in_data[0]")
    die = block.getDieArea()
    east, _, east_box = only_box("upd_valid")
    height = box.xMax() - box.xMin()
    y = (die.yMin() + die.yMax()) // 2
    replace_pin(term, east_box.getTechLayer(), die.xMax() - (east_box.xMax() - east_box.xMin()), y,
                die.xMax(), y + height)

else:
    rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) / 2
    first = min((inst for inst in rams if inst.getBBox().yMin() > middle), key=lambda inst: inst.getBBox().xMin())
    status = first.getPlacementStatus()
    first.setPlacementStatus("PLACED")
    first.setOrient("R0" if first.getOrient() == "MY" else "MY")
    first.setPlacementStatus(status)

odb.write_db(db, arguments.output)
print(f"wrote {arguments.output} with the {arguments.fault} fault", flush=True)
os._exit(0)
