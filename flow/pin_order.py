#!/usr/bin/env python3
"""Pin order of rsp_top.

Generates doc/pin_order.csv, the pin table handed to the neighbouring blocks.
flow/pins.tcl places the pins from that table, so the two cannot differ.
Positions follow the die width in the floorplan size file.
"""
import argparse
import csv
import re
import sys

# South edge: M5, four tracks a pin
SOUTH_PITCH_UM = 0.192
# North edge: M5, twenty tracks a pin, over the macro row
NORTH_PITCH_UM = 0.960
M5_PITCH_UM = 0.048
M5_OFFSET_UM = 0.012


def south_pins():
    pins = [("rx_tvalid", "input"), ("rx_tlast", "input"), ("rx_tready", "output"),
            ("tx_tvalid", "output"), ("tx_tlast", "output"), ("tx_tready", "input")]
    for bit in range(32):
        pins += [(f"rx_tuser[{bit}]", "input"), (f"tx_tuser[{bit}]", "output")]
    for byte in range(64):
        pins += [(f"rx_tdata[{8 * byte + bit}]", "input") for bit in range(8)]
        pins += [(f"rx_tkeep[{byte}]", "input")]
        pins += [(f"tx_tdata[{8 * byte + bit}]", "output") for bit in range(8)]
        pins += [(f"tx_tkeep[{byte}]", "output")]
    return pins


def north_pins():
    west = [("test_mode", "input"), ("test_capture_core", "input"), ("test_capture_pkt", "input"),
            ("scan_en", "input")]
    for chain in range(16):
        west += [(f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")]
    west += [("reg_req", "input"), ("reg_write", "input")]
    west += [(f"reg_addr[{bit}]", "input") for bit in range(32)]
    centre = [("core_rst_n", "input"), ("core_clk", "input"), ("scan_clk", "input"),
              ("pkt_clk", "input"), ("pkt_rst_n", "input")]
    east = [(f"reg_wdata[{bit}]", "input") for bit in range(32)]
    east += [("reg_ack", "output")]
    east += [(f"reg_rdata[{bit}]", "output") for bit in range(32)]
    return west + centre + east, len(west) + 2


def die_width(size_file):
    with open(size_file) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                return float(match.group(3)) - float(match.group(1))
    sys.exit(f"pin_order.py: no DIE_AREA in {size_file}")


def on_track(x):
    return round(round((x - M5_OFFSET_UM) / M5_PITCH_UM) * M5_PITCH_UM + M5_OFFSET_UM, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--size", default="flow/floorplan_size.mk")
    parser.add_argument("--out", default="doc/pin_order.csv")
    args = parser.parse_args()

    width = die_width(args.size)
    rows = []

    # Centre the south row on the die
    south = south_pins()
    start = on_track(width / 2 - (len(south) - 1) * SOUTH_PITCH_UM / 2)
    for index, (name, direction) in enumerate(south):
        rows.append(("south", index, name, direction, round(start + index * SOUTH_PITCH_UM, 3)))

    # Put scan_clk, between the two PLL clocks, at the centre of the north row
    north, centre_index = north_pins()
    start = on_track(width / 2 - centre_index * NORTH_PITCH_UM)
    for index, (name, direction) in enumerate(north):
        rows.append(("north", index, name, direction, round(start + index * NORTH_PITCH_UM, 3)))

    for edge in ("south", "north"):
        xs = [row[4] for row in rows if row[0] == edge]
        if min(xs) < 1.0 or max(xs) > width - 1.0:
            sys.exit(f"pin_order.py: {edge} pins span {min(xs)} to {max(xs)} um, beyond the die width {width} um")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["edge", "index", "pin", "direction", "x_um", "layer"])
        for row in rows:
            writer.writerow(list(row) + ["M5"])
    print(f"pin_order.py: wrote {len(rows)} pins to {args.out} "
          f"(south {len(south)}, north {len(north)}, die width {width} um)")


if __name__ == "__main__":
    main()
