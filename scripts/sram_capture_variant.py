#!/usr/bin/env python3
"""SRAM wrapper whose read data is unknown outside its capture cycles."""

import argparse
import sys
from pathlib import Path

CAPTURE = """  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end
"""

# The capture flop keeps a word only in the cycle after the read's macro edge
VARIANT = """  // Read data is unknown in every cycle that follows no read
  logic rd_taken;
  logic rd_taken_late;

  always_ff @(posedge clk) begin
    rd_taken      <= rd_en;
    rd_taken_late <= rd_taken;
    rd_data       <= {valid} ? dout1 : 'x;
  end
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("wrapper", help="SRAM wrapper of rtl/")
    parser.add_argument("out", help="variant to write")
    parser.add_argument("--late", action="store_true", help="fault: keep the word one cycle late, so the capture cycle sees X")
    args = parser.parse_args()

    text = Path(args.wrapper).read_text()
    if text.count(CAPTURE) != 1:
        print(f"sram_capture_variant: FAIL: {args.wrapper} has no single capture block of the expected form")
        return 1
    variant = VARIANT.format(valid="rd_taken_late" if args.late else "rd_taken")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text.replace(CAPTURE, variant))
    print(f"sram_capture_variant: {args.out} from {args.wrapper}{' with the late fault' if args.late else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
