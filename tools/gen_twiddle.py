#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_twiddle.py
# Prints the quarter-wave sine case table of imdc_twiddle_rom
# ----------------------------------------------------------------------------

import math

ENTRIES = 129


# T[i] in Q1.15, with +1.0 stored as 32767
def quarter_wave(i):
    return min(32767, math.floor(32768 * math.sin(2 * math.pi * i / 512) + 0.5))


def main():
    # The last entry is printed as the default item, since no address
    # above 128 is ever applied.
    for i in range(ENTRIES - 1):
        print(f"      8'd{i:<3d} : value = 16'd{quarter_wave(i)};")
    print(f"      default : value = 16'd{quarter_wave(ENTRIES - 1)};")


if __name__ == "__main__":
    main()
