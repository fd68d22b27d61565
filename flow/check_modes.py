#!/usr/bin/env python3
"""Hold each mode's constraints to the placed design: every name matches and check_setup is clean."""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift", "capture")
SRAM_LIB = "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CELL_LIB = "sky130_fd_sc_hd__ss_100C_1v60.lib"


def check(mode, odb, macros, log_dir):
    libs = [os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", CELL_LIB),
            os.path.join(macros, SRAM_LIB)]
    environment = dict(os.environ, CHECK_MODE=mode, CHECK_ODB=odb, CHECK_LIBS=" ".join(libs))
    result = subprocess.run(["openroad", "-no_init", "-exit", "flow/check_mode.tcl"],
                            env=environment, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(log_dir, f"check_mode_{mode}.log"), "w") as log:
        log.write(output)

    # Every warning while the SDC is read is a name or an object that matched nothing.
    reading = output.split("reading constraints/", 1)[-1].split("constraints read", 1)[0]
    warnings = re.findall(r"^\[WARNING STA-\d+\].*$", reading, flags=re.MULTILINE)
    summary = re.search(r"^mode \S+: .*$", output, flags=re.MULTILINE)
    findings = output.split("constraints read", 1)[-1].splitlines()
    findings = [line for line in findings if ": " in line and not line.startswith(("[", "mode "))]
    passed = result.returncode == 0 and not warnings and summary is not None
    print(f"{mode:8s} {'PASS' if passed else 'FAIL'}  {summary.group(0) if summary else 'no summary, see the log'}")
    for line in warnings + findings[:20]:
        print(f"         {line}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="placed database")
    parser.add_argument("--macros", default="build/flow/macros", help="folder of the run-time SRAM views")
    parser.add_argument("--logs", default="build/flow/reports", help="folder for the logs")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    results = [check(mode, args.odb, args.macros, args.logs) for mode in MODES]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
