#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# twiddle_table.py : octant tables of the twiddle generator
# ----------------------------------------------------------------------------
"""Print the two octant tables of rtl/twiddle_gen.sv as SystemVerilog functions.

Tw[i] = round(32767 * sin(2 pi i / 1024)) for i = 0 to 256. The generator
holds Tw[i] and Tw[256 - i] for i = 0 to 128 and folds the rest of the
quarter wave onto them. Paste the output over the generated section.
"""

import math

OCTANT = 128
SCALE  = 32767


def quarter_sine(index):
    return math.floor(SCALE * math.sin(2 * math.pi * index / 1024) + 0.5)


def function(name, value_of):
    print(f"    function automatic logic [14:0] {name}(input logic [7:0] index);")
    print("        logic [14:0] value;")
    print("        case (index)")
    for index in range(OCTANT + 1):
        print(f"            8'd{index:<3} : value = 15'd{value_of(index)};")
    print("            default : value = 15'd0;")
    print("        endcase")
    print("        return value;")
    print("    endfunction")


def main():
    function("octant_sine", quarter_sine)
    print()
    function("octant_cosine", lambda index: quarter_sine(256 - index))


if __name__ == "__main__":
    main()
