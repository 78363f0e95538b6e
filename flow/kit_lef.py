#!/usr/bin/env python3
"""Run-time copy of a kit LEF with the antenna values that the flow needs.

    kit_lef.py --gate-area 0.06 INPUT.lef OUTPUT.lef

- Every input pin without an ANTENNAGATEAREA gets one of --gate-area (um2).
  The SRAM's LEF states no antenna values, so without this the nets into
  its pins carry no gate and no check judges them.
- A macro of CLASS CORE ANTENNACELL (the diode) loses its pins'
  ANTENNAGATEAREA and keeps ANTENNADIFFAREA. The kit's LEF gives
  sky130_fd_sc_hd__diode_2 a gate area equal to its diffusion (0.4347 um2),
  but its drawing has no poly over diffusion: no gate. check_antennas adds a
  pin's gate area to the gates it protects, so with the kit's value each
  diode lowered the ratio it was put there to mend, and nets that the GDS
  shows far over the rule passed.

The counts of both changes are printed; a LEF without a macro, or an
antenna cell without a diffusion area, stops the script.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gate-area", type=float, required=True)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.input).read().splitlines(keepends=True)
    out = []
    macro = None
    antenna_cell = False
    pin = None
    pin_lines = []
    macros = 0
    added = []
    removed = []
    diode_diff = 0

    def close_pin(pin_name, body):
        """Edit one pin's lines and hand them on."""
        nonlocal diode_diff
        text = "".join(body)
        is_input = re.search(r"^\s*DIRECTION\s+INPUT\s*;", text, re.M) is not None
        if antenna_cell:
            if re.search(r"^\s*ANTENNADIFFAREA\s", text, re.M):
                diode_diff += 1
            kept = [line for line in body if not re.match(r"\s*ANTENNAGATEAREA\s", line)]
            if len(kept) != len(body):
                removed.append(f"{macro}/{pin_name}")
            return kept
        if is_input and not re.search(r"^\s*ANTENNAGATEAREA\s", text, re.M):
            edited = []
            for line in body:
                edited.append(line)
                match = re.match(r"(\s*)DIRECTION\s+INPUT\s*;", line)
                if match:
                    edited.append(f"{match.group(1)}ANTENNAGATEAREA {args.gate_area:g} ;\n")
            added.append(f"{macro}/{pin_name}")
            return edited
        return body

    for line in lines:
        if pin is not None:
            pin_lines.append(line)
            if re.match(r"\s*END\s+" + re.escape(pin) + r"\s*$", line):
                out.extend(close_pin(pin, pin_lines))
                pin = None
                pin_lines = []
            continue
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
            antenna_cell = False
            macros += 1
        elif macro is not None and re.match(r"\s*CLASS\s+CORE\s+ANTENNACELL\s*;", line):
            antenna_cell = True
        elif macro is not None and re.match(r"\s*END\s+" + re.escape(macro) + r"\s*$", line):
            macro = None
        else:
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match and macro is not None:
                pin = match.group(1)
                pin_lines = [line]
                continue
        out.append(line)

    if pin is not None:
        sys.exit(f"kit_lef: pin {pin} of {macro} has no END in {args.input}")
    if macros == 0:
        sys.exit(f"kit_lef: no MACRO in {args.input}")
    if removed and diode_diff == 0:
        sys.exit("kit_lef: an antenna cell without ANTENNADIFFAREA")
    with open(args.output, "w") as handle:
        handle.write("".join(out))
    print(f"kit_lef: {args.input}: {macros} macros; ANTENNAGATEAREA {args.gate_area:g} added on "
          f"{len(added)} input pins{' (' + ', '.join(added[:4]) + (' ...' if len(added) > 4 else '') + ')' if added else ''}; "
          f"removed from {len(removed)} antenna cell pins{' (' + ', '.join(removed) + ')' if removed else ''}")


if __name__ == "__main__":
    main()
