# ==============================================================================
# lef_abstract.py    Size and signal pins of one macro in a LEF abstract
# ==============================================================================
"""Shared by view_pins.py and two_instance_top.py."""


def read_macro(path, macro):
    """Returns (size, pins, supplies) of MACRO in the LEF at PATH, in um.

    size is (width, height) or None if the macro is missing. pins maps each
    signal pin's name to {"name", "direction", "use", "shapes"}, where the
    direction is as the LEF writes it (INPUT, OUTPUT, INOUT) and each shape is
    (layer, x0, y0, x1, y1). supplies holds the names of POWER and GROUND pins.
    """
    size = None
    pins = {}
    supplies = set()
    pin = None
    layer = None
    in_macro = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    supplies.add(pin["name"])
                else:
                    pins[pin["name"]] = pin
                pin = None
    return size, pins, supplies
