#!/usr/bin/env python3
"""Run-time copies of the SRAM views that the flow reads in place of the kit's own."""

import argparse
import os
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_sram_macros")
ANTENNA_GATE_AREA = 0.06


def copy_lef(source, target):
    # The kit's LEF has no antenna values, so the router cannot protect nets into the SRAM.
    # We give every input pin a gate area and let antenna repair do the rest.
    text = open(source).read()
    pins = 0

    def add_area(match):
        nonlocal pins
        pins += 1
        return f"{match.group(0)}\n      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;"

    text = re.sub(r"^\s*DIRECTION INPUT ;", add_area, text, flags=re.MULTILINE)
    open(target, "w").write(text)
    return pins


def copy_liberty(source, target):
    # The address and mask pins carry a 0.04 ns max_transition that no cell meets, which stops
    # repair_design at the slow corner. The copy drops it and the SDC sets the limit instead.
    text = open(source).read()
    text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\n", "", text, flags=re.MULTILINE)
    open(target, "w").write(text)
    return removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    lef_source = os.path.join(SRAM_DIR, "lef", f"{SRAM}.lef")
    lib_source = os.path.join(SRAM_DIR, "lib", f"{SRAM}_TT_1p8V_25C.lib")
    pins = copy_lef(lef_source, os.path.join(args.out, f"{SRAM}.lef"))
    removed = copy_liberty(lib_source, os.path.join(args.out, f"{SRAM}_TT_1p8V_25C.lib"))
    if pins == 0 or removed == 0:
        sys.exit(f"prepare_macros: nothing changed in the {SRAM} views, check the kit files")
    print(f"{SRAM}: antenna gate area on {pins} input pins, {removed} pin slew limits removed")


if __name__ == "__main__":
    main()
