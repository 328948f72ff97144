# Small antenna test layouts from kit cells: a gate on a long Metal2 wire, with and without a diode
import os

import pya

# The output folder comes as out from klayout -rd
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")

kit = pya.Layout()
kit.read(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

metal1 = kit.layer(8, 0)
via1 = kit.layer(19, 0)
metal2 = kit.layer(10, 0)
via2 = kit.layer(29, 0)
metal3 = kit.layer(30, 0)


def um(value):
    return round(value / kit.dbu)


def square(layer, cell, x, y, size):
    cell.shapes(layer).insert(pya.Box(um(x - size / 2), um(y - size / 2), um(x + size / 2), um(y + size / 2)))


def wire(layer, cell, x1, y1, x2, y2, width=0.2):
    half = width / 2
    cell.shapes(layer).insert(pya.Box(um(min(x1, x2) - half), um(min(y1, y2) - half),
                                      um(max(x1, x2) + half), um(max(y1, y2) + half)))


def pin_centre(name, pin):
    for text in kit.cell(name).shapes(kit.layer(8, 25)).each():
        if text.is_text() and text.text_string == pin:
            return text.text_pos.x * kit.dbu, text.text_pos.y * kit.dbu
    raise RuntimeError(f"no pin {pin} in {name}")


def place(cell, name, x, y):
    cell.insert(pya.CellInstArray(kit.cell(name).cell_index(), pya.Trans(um(x), um(y))))


def via_stack_1(cell, x, y):
    square(metal1, cell, x, y, 0.31)
    square(via1, cell, x, y, 0.19)
    square(metal2, cell, x, y, 0.31)


def via_stack_2(cell, x, y):
    square(metal2, cell, x, y, 0.31)
    square(via2, cell, x, y, 0.19)
    square(metal3, cell, x, y, 0.31)


# One net in a row of its own: the receiving inverter's input on a Metal2 wire of the given length.
# A driver joins the far end only through a Metal3 jumper, and a diode joins at the near end.
def net(cell, row, length, driver, diode):
    y = row * 10.0
    place(cell, "sg13g2_inv_1", 0, y)
    pin_x, pin_y = pin_centre("sg13g2_inv_1", "A")
    start_x, wire_y = pin_x, y + pin_y
    via_stack_1(cell, start_x, wire_y)
    end_x = start_x + length
    wire(metal2, cell, start_x, wire_y, end_x, wire_y)

    if driver:
        driver_x = end_x + 5.0
        place(cell, "sg13g2_inv_1", driver_x, y)
        out_x, _ = pin_centre("sg13g2_inv_1", "Y")
        out_x += driver_x
        via_stack_1(cell, out_x, y + 2.9)
        wire(metal2, cell, out_x, y + 2.9, out_x, wire_y)
        via_stack_2(cell, out_x, wire_y)
        via_stack_2(cell, end_x, wire_y)
        wire(metal3, cell, end_x, wire_y, out_x, wire_y)

    if diode:
        place(cell, "sg13g2_antennanp", -3.0, y)
        diode_x, diode_y = pin_centre("sg13g2_antennanp", "A")
        diode_x -= 3.0
        via_stack_1(cell, diode_x, y + diode_y)
        wire(metal2, cell, diode_x, y + diode_y, diode_x, wire_y)
        wire(metal2, cell, diode_x, wire_y, start_x, wire_y)


# The inverter's gates take 0.24 um2, so 400 um of Metal2 give a ratio of about 330 and 252 um
# one of about 210, which lies inside the allowance of 220
cases = {
    "antenna_bad": [(400.0, True, False), (400.0, False, False)],
    "antenna_control": [(400.0, True, True), (400.0, False, True)],
    "antenna_allowance": [(252.0, True, False)],
}
for top_name, nets in cases.items():
    top = kit.create_cell(top_name)
    for row, (length, driver, diode) in enumerate(nets):
        net(top, row, length, driver, diode)
    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    kit.write(f"{out}/{top_name}.gds", options)
    lengths = ", ".join(f"{length:g}" for length, _, _ in nets)
    print(f"{out}/{top_name}.gds: Metal2 wires of {lengths} um")
