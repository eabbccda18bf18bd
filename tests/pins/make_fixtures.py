#!/usr/bin/env python3
"""Write the pin check's test layouts into a folder.

A five-pin partition (DEF and LEF) and a top of eight partitions that would pass the pin
check, then one copy of the top or partition for each fault that the check must find:
a spine pair off level, a lane port off level, a mirrored partition placed unmirrored,
two lane ports wired to each other's pins, a file that ends early, and a partition pin
whose shape lacks a number. Distances are in DEF units (1 nm).
"""
import argparse
import os

HEADER = 'VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n'

# name, direction, layer, x, y of the partition's pins in its own frame (R0)
PORT_PINS = [
    ("egr_data[0]", "INPUT", "M4", 1900, 2412),
    ("ing_data[0]", "OUTPUT", "M6", 1900, 2128),
    ("lane_clk", "INPUT", "M6", 1900, 208),
    ("phy_rx_data[0]", "INPUT", "M4", 100, 2508),
    ("phy_rx_data[1]", "INPUT", "M6", 100, 2320),
]
HALF_HEIGHT = {"M4": 12, "M6": 16}   # half the pin width on each layer
PORT_WIDTH, PORT_HEIGHT = 2000, 3000

# the partitions of the top: west column unmirrored, east column mirrored about the y axis
ROWS = [12288, 8448, 4608, 768]
WEST_X, EAST_X = 1000, 7000


def pin_block(name, direction, layer, x, y, use="SIGNAL", shape=None):
    half = HALF_HEIGHT.get(layer, 12)
    shape = shape or f"( -100 -{half} ) ( 100 {half} )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
            f"      + PORT\n"
            f"        + LAYER {layer} {shape}\n"
            f"        + FIXED ( {x} {y} ) N ;\n")


def port_def(broken_m6=False):
    text = HEADER + "DESIGN lsw_port ;\nUNITS DISTANCE MICRONS 1000 ;\n"
    text += f"DIEAREA ( 0 0 ) ( {PORT_WIDTH} {PORT_HEIGHT} ) ;\n"
    text += f"PINS {len(PORT_PINS)} ;\n"
    for name, direction, layer, x, y in PORT_PINS:
        shape = None
        if broken_m6 and layer == "M6":
            shape = "( -100 -16 ) ( 100 )"
        text += pin_block(name, direction, layer, x, y, shape=shape)
    return text + "END PINS\nEND DESIGN\n"


def port_lef():
    text = ('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\nUNITS\n'
            "    DATABASE MICRONS 1000 ;\nEND UNITS\n\n"
            f"MACRO lsw_port\n  CLASS BLOCK ;\n  SIZE {PORT_WIDTH // 1000} BY {PORT_HEIGHT // 1000} ;\n")
    for name, direction, layer, x, y in PORT_PINS:
        half = HALF_HEIGHT[layer]
        rect = " ".join(f"{value / 1000:g}" for value in (x - 100, y - half, x + 100, y + half))
        text += (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n    PORT\n"
                 f"      LAYER {layer} ;\n        RECT  {rect} ;\n    END\n  END {name}\n")
    return text + "END lsw_port\nEND LIBRARY\n"


def top_def(y_shift=None, lane_shift=None, unmirrored=None, swapped=None, truncate_at=None):
    """The top, with at most one fault of each kind:
    y_shift (port, nm) moves a partition, lane_shift (port, bit, nm) moves a lane port,
    unmirrored names an east partition placed N, swapped names a port whose two lane bits
    go to each other's pins, truncate_at cuts the file after that many nets."""
    components = []
    for column, x, orient in ((0, WEST_X, "N"), (1, EAST_X, "FN")):
        for row, y in enumerate(ROWS):
            port = 4 * column + row
            if y_shift and y_shift[0] == port:
                y += y_shift[1]
            place = "N" if unmirrored == port else orient
            components.append(f"    - u_port{port} lsw_port + FIXED ( {x} {y} ) {place} ;\n")
    components.append("    - input1 BUFx2_ASAP7_75t_R + PLACED ( 500 13000 ) N ;\n")

    pins = []
    for port in range(8):
        x = 100 if port < 4 else 9900
        base = ROWS[port % 4]
        for bit, (layer, y) in enumerate((("M4", base + 2508), ("M6", base + 2320))):
            if lane_shift and lane_shift[:2] == (port, bit):
                y += lane_shift[2]
            pins.append(pin_block(f"phy{port}_rx_data[{bit}]", "INPUT", layer, x, y))
    pins.append(pin_block("lane0_clk", "INPUT", "M5", 3012, 100, shape="( -12 -100 ) ( 12 100 )"))

    nets = []
    for port in range(8):
        for bit in range(2):
            name = f"phy{port}_rx_data[{bit}]"
            target = 1 - bit if swapped == port else bit
            if port == 0 and bit == 1:
                nets.append(f"    - {name} ( PIN {name} ) ( input1 A ) + USE SIGNAL ;\n")
                nets.append("    - net1 ( input1 Y ) ( u_port0 phy_rx_data[1] ) + USE SIGNAL ;\n")
            else:
                nets.append(f"    - {name} ( PIN {name} ) ( u_port{port} phy_rx_data[{target}] ) + USE SIGNAL ;\n")
    nets.append("    - lane0_clk ( PIN lane0_clk ) ( u_port0 lane_clk ) + USE CLOCK ;\n")

    text = HEADER + "DESIGN loden_lsw ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 16000 ) ;\n"
    text += f"COMPONENTS {len(components)} ;\n" + "".join(components) + "END COMPONENTS\n"
    text += f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n"
    text += f"NETS {len(nets)} ;\n"
    if truncate_at is not None:
        return text + "".join(nets[:truncate_at])
    return text + "".join(nets) + "END NETS\nEND DESIGN\n"


FIXTURES = {
    "port.def": lambda: port_def(),
    "port_unparsed.def": lambda: port_def(broken_m6=True),
    "port.lef": port_lef,
    # spine pins of the pair u_port1 and u_port5 one M4 track apart
    "top_pair_offset.def": lambda: top_def(y_shift=(5, 48)),
    # lane port phy2_rx_data[1] one M6 track above its partition pin
    "top_lane_offset.def": lambda: top_def(lane_shift=(2, 1, 64)),
    # u_port6 placed unmirrored in the east column
    "top_orientation.def": lambda: top_def(unmirrored=6),
    # phy3_rx_data[0] and [1] wired to each other's partition pins
    "top_miswired.def": lambda: top_def(swapped=3),
    # the file ends inside NETS
    "top_truncated.def": lambda: top_def(truncate_at=7),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder to write into")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, make in FIXTURES.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(make())


if __name__ == "__main__":
    main()
